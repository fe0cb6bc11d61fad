// ============================================================================
// fabric_model.hpp  Cycle-level queueing model of the fabric
// ============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <random>
#include <string>
#include <vector>

namespace fabmodel {

// ----------------------------------------------------------------------------
// Fabric constants
// ----------------------------------------------------------------------------
constexpr int kPorts        = 8;
constexpr int kPlanes       = 4;
constexpr int kSlotCycles   = 16;
constexpr int kStripeSlots  = 4;
constexpr int kWeightMax    = 15;
constexpr int kAgeMax       = 255;
constexpr int kKeyAged      = 16;
constexpr int kPayloadBits  = 56 * 8;
constexpr int kAgedBound    = kPorts * kPorts;   // slots from aged to matched, output unmasked

// slot schedule, phases relative to phase 0 of the match slot S
constexpr int kPhaseSnapshot   = 15;   // of slot S - 1
constexpr int kPhaseGrant      = 10;
constexpr int kPhaseTake       = 11;
constexpr int kPhaseCountPort  = 14;
constexpr int kPhaseFirstRead  = 14;
constexpr int kPhaseFirstWrite = 21;
constexpr int kPhaseArrived    = 34;

// ingress pipeline, cycles after the last beat at the port
constexpr int kAppendDelay  = 2;
constexpr int kCreditDelay  = 2;
constexpr int kReadToEgress = 2;

enum class Pass { Aged = 0, Full = 1, Partial = 2 };

enum class Fault {
  None,
  LatePointerReset,
  DropCell,
  NoOutputMask
};

// ----------------------------------------------------------------------------
// Match
// ----------------------------------------------------------------------------
struct Requests {
  std::array<std::array<uint8_t, kPorts>, kPorts> aged{};
  std::array<std::array<uint8_t, kPorts>, kPorts> weight{};
  std::array<std::array<uint8_t, kPorts>, kPorts> partial{};
  std::array<std::array<int64_t, kPorts>, kPorts> waitStart{};   // snapshot, where aged
  std::array<std::array<uint8_t, kPorts>, kPorts> urgent{};
};

// adopted match by default, the first two off for the match as first specified
struct MatchOptions {
  bool partialByCount = true;
  bool agedInFull = true;
  bool urgency = true;
};

struct MatchResult {
  std::array<int, kPorts> output{};   // per input, -1 when unmatched
  std::array<int, kPorts> pass{};     // counter the match is added to, as Pass
};

// Urgent requests go by waitStart, then by the lower number. Other ties turn the grant orders
// by n mod 8 and the accept orders by n / 8 mod 8 in slot n.
MatchResult match(const Requests& requests, const std::array<bool, kPorts>& masked,
                  int64_t slot, const std::array<int, 3>& iterations,
                  const MatchOptions& options = MatchOptions());

// Wait starts and urgency of a snapshot, from the one before it and the match computed in
// between. Snapshot n ends slot n, so snapshots with n mod 64 = 63 start the 64-slot cycle.
void startWaits(Requests& requests, const Requests& previous, const MatchResult& previousMatch,
                int64_t snapshot);

// ----------------------------------------------------------------------------
// Traffic sources
// ----------------------------------------------------------------------------
enum class Spacing { Off, Fixed, Bernoulli, Script };
enum class Destinations { Uniform, Pattern, Single };

struct ScriptCell {
  int64_t cycle;
  int destination;
};

struct Source {
  Spacing spacing = Spacing::Off;
  Destinations destinations = Destinations::Uniform;
  int gap = 5;
  int64_t offset = 0;
  int64_t start = 0;
  int64_t stop = INT64_MAX;
  uint64_t threshold = 0;           // Bernoulli, probability times 2^64
  int single = 0;
  int patternNext = 0;
  std::vector<ScriptCell> script;
  size_t scriptNext = 0;
};

// ----------------------------------------------------------------------------
// Configuration and results
// ----------------------------------------------------------------------------
// egress peer returns no credit in cycles from to from + cycles - 1 of every period
struct EgressHold {
  int64_t period = 0;
  int64_t from = 0;
  int64_t cycles = 0;
};

struct Config {
  int depth = 32;
  int timeout = 16;                 // as written to TIMEOUT, 0 is stored as 1
  std::array<int, 3> iterations{0, 2, 2};
  int64_t cycles = 100000;
  int64_t warmup = 5000;
  int64_t trafficStart = 48;
  uint64_t seed = 1;
  Fault fault = Fault::None;
  bool trace = false;
  int pressure = 0;                 // occupancy at which every flow of an input requests as aged
  MatchOptions options;
  std::array<int64_t, kPorts> egressCreditFrom{};
  std::array<EgressHold, kPorts> egressHold{};
};

struct EgressRecord {
  int output;
  int input;
  int count;
  int64_t grantSlot;
  int64_t countInRegister;
  int64_t decision;
  int64_t firstRead;
};

struct Cell {
  int input;
  int output;
  uint64_t seq;
  int64_t sop;
  int64_t lastBeat;
  int64_t append;
  int plane;
  int bufferSlot;
  int64_t firstBeat;                // own first egress beat
  int64_t stripeFirstBeat;
};

struct Stripe {
  std::array<int, kPlanes> cells{};
  int64_t index = 0;
  int count = 0;
  int input = 0;
  int output = 0;
  int64_t grantSlot = 0;
  int64_t countVisible = 0;         // at the tile port
  int64_t arrived = 0;
};

struct Stats {
  std::array<int64_t, kPorts> stallCycles{};
  std::array<int, kPorts> occupancyMax{};
  std::array<double, kPorts> occupancySum{};
  int64_t occupancySamples = 0;
  int64_t cellsStarted = 0;
  int64_t cellsDelivered = 0;
  int64_t cellsInWindow = 0;
  std::array<int64_t, 3> stripesByPass{};
  std::array<int64_t, 3> cellsByPass{};
  std::array<int64_t, kPorts> waitMaxByInput{};
  int64_t waitMax = 0;
  double waitSum = 0;
  int64_t stripes = 0;
  int64_t maskedSnapshots = 0;
  std::array<std::array<int64_t, kAgedBound>, kPorts> maskedBySlot{};   // match slot mod 64
  int64_t agedWaitMax = 0;          // unmasked match slots from the start of a wait
  std::array<std::array<int64_t, kPorts>, kPorts> agedWaitByFlow{};
  int64_t urgentWaitMax = 0;        // unmasked match slots from the snapshot that made it urgent
  std::array<std::array<int64_t, kPorts>, kPorts> urgentWaitByFlow{};
  int64_t urgentWaits = 0;
  std::array<std::array<int64_t, kPorts>, kPorts> stripesByFlow{};
  int64_t countStallCycles = 0;
  int64_t countMarginMin = INT64_MAX;
  int64_t plane0MarginMin = INT64_MAX;
  int64_t errors = 0;
  std::vector<std::string> messages;
  std::vector<EgressRecord> egressTrace;

  int64_t totalStalls() const;
  int worstOccupancy() const;
  double meanOccupancy() const;
  double throughputGbps(int64_t window) const;
};

// ----------------------------------------------------------------------------
// Fabric
// ----------------------------------------------------------------------------
class Fabric {
public:
  explicit Fabric(const Config& config);

  Source& source(int port) { return inputs_[port].source; }
  void run();
  void step();

  const Stats& stats() const { return stats_; }
  const std::vector<Cell>& cells() const { return cells_; }
  void finish();

private:
  struct Flow {
    std::array<std::deque<int>, kPlanes> plane;
    int count = 0;
    int pointer = 0;
    int64_t pointerResetAt = -1;
  };

  struct Arrival {
    int64_t cycle;
    int destination;
  };

  struct Input {
    Source source;
    std::deque<Arrival> pending;
    std::array<Flow, kPorts> flows;
    std::vector<int> freeSlots;
    int used = 0;
    std::deque<std::pair<int64_t, int>> allocations;
    std::deque<std::pair<int64_t, int>> appends;
    std::deque<std::pair<int64_t, int>> frees;
    std::deque<int64_t> credits;
    int peerCredits = 0;
    int64_t nextSop = 0;
    std::array<uint64_t, kPorts> nextSeq{};
    int grant = -1;
  };

  struct Output {
    std::deque<Stripe> stripes;
    int64_t lastPopPort = INT64_MIN / 2;
    int64_t lastRead = INT64_MIN / 2;
    int64_t grants = 0;
    int64_t released = 0;
    std::deque<int64_t> releases;
    std::vector<int64_t> releaseOf;
    std::array<uint64_t, kPorts> expectedSeq{};
  };

  void error(const std::string& text);
  int pickDestination(Source& source);
  void generate(Input& input);
  void snapshot();
  void applyGrants();
  void take();
  void ingress(int port);
  void egress(int port);
  int storedTimeout() const;

  Config config_;
  int64_t cycle_ = 0;
  std::mt19937_64 rng_;
  std::array<Input, kPorts> inputs_;
  std::array<Output, kPorts> outputs_;
  std::vector<Cell> cells_;
  std::array<int, kPorts> pendingGrant_{};
  std::array<int, kPorts> pendingPass_{};
  std::array<std::array<int64_t, kPorts>, kPorts> agedRun_{};
  std::array<std::array<int64_t, kPorts>, kPorts> urgentRun_{};
  Requests lastRequests_;
  MatchResult lastMatch_;
  bool grantsPending_ = false;
  Stats stats_;
};

uint64_t probabilityThreshold(double probability);

// three passes (1, 2, 1) with keys 0 in the aged and partial passes
void useFirstSpecifiedMatch(Config& config);

}  // namespace fabmodel
