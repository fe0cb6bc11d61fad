// ============================================================================
// scenarios.cpp  Workloads and directed cases for the fabric model
// ============================================================================
#include "scenarios.hpp"

#include <algorithm>
#include <random>

namespace fabmodel {

const char* workloadName(Workload workload)
{
  switch (workload) {
  case Workload::FixedUniform:  return "fixed-uniform";
  case Workload::RandomUniform: return "random-uniform";
  case Workload::FixedPattern:  return "fixed-pattern";
  case Workload::RandomPattern: return "random-pattern";
  }
  return "?";
}

bool parseWorkload(const std::string& text, Workload& workload)
{
  for (Workload w : {Workload::FixedUniform, Workload::RandomUniform, Workload::FixedPattern,
                     Workload::RandomPattern}) {
    if (text == workloadName(w)) {
      workload = w;
      return true;
    }
  }
  return false;
}

// ----------------------------------------------------------------------------
// Sustained workload
// ----------------------------------------------------------------------------
void applyWorkload(Fabric& fabric, const Config& config, Workload workload)
{
  // port offsets from their own generator, so the cell stream stays the same across settings
  std::mt19937_64 offsets(config.seed * 0x9e3779b97f4a7c15ULL + 17);
  const bool random = workload == Workload::RandomUniform || workload == Workload::RandomPattern;
  const bool pattern = workload == Workload::FixedPattern || workload == Workload::RandomPattern;

  for (int port = 0; port < kPorts; ++port) {
    Source& source = fabric.source(port);
    source.start = config.trafficStart;
    source.spacing = random ? Spacing::Bernoulli : Spacing::Fixed;
    source.gap = 5;
    source.offset = int64_t(offsets() % 5);
    source.threshold = probabilityThreshold(0.2);
    source.destinations = pattern ? Destinations::Pattern : Destinations::Uniform;
    source.patternNext = port;
  }
}

// ----------------------------------------------------------------------------
// Stripe latency
// ----------------------------------------------------------------------------
LatencyResult runLatency(const Config& base, int phase)
{
  Config config = base;
  config.cycles = 512;
  Fabric fabric(config);

  // four back-to-back cells of flow 0 -> 5, the last beat in the given phase
  const int64_t lastBeat = 10 * kSlotCycles + phase;
  const int64_t firstSop = lastBeat - 15;
  Source& source = fabric.source(0);
  source.spacing = Spacing::Script;
  for (int k = 0; k < 4; ++k) source.script.push_back({firstSop + 4 * k, 5});
  fabric.run();

  LatencyResult result{phase, -1, -1, fabric.stats().errors};
  const auto& cells = fabric.cells();
  if (cells.size() == 4 && cells[3].stripeFirstBeat >= 0) {
    result.stripeLatency = cells[3].stripeFirstBeat - cells[3].lastBeat;
    result.cellLatency = cells[3].firstBeat - cells[3].lastBeat;
  }
  return result;
}

// ----------------------------------------------------------------------------
// Aged trickle against full stripes
// ----------------------------------------------------------------------------
TrickleResult runTrickle(const Config& base, int timeout, int gap)
{
  Config config = base;
  config.timeout = timeout;
  Fabric fabric(config);

  // seven inputs, one cell each to output 3 every 7 slots, one input per slot
  int stagger = 0;
  for (int port = 0; port < kPorts; ++port) {
    if (port == 1) continue;
    Source& source = fabric.source(port);
    source.spacing = Spacing::Fixed;
    source.gap = 7 * kSlotCycles;
    source.start = config.trafficStart;
    source.offset = int64_t(stagger++) * kSlotCycles;
    source.destinations = Destinations::Single;
    source.single = 3;
  }

  Source& full = fabric.source(1);
  full.spacing = Spacing::Fixed;
  full.gap = gap;
  full.start = config.trafficStart;
  full.destinations = Destinations::Single;
  full.single = 3;
  fabric.run();

  const Stats& stats = fabric.stats();
  TrickleResult result{};
  result.timeout = timeout;
  result.gap = gap;
  result.port1Stalls = stats.stallCycles[1];
  result.port1Occupancy = stats.occupancyMax[1];
  result.port1WaitMax = stats.waitMaxByInput[1];
  result.waitMax = stats.waitMax;
  for (int port = 0; port < kPorts; ++port)
    if (port != 1) result.trickleWaitMax = std::max(result.trickleWaitMax, stats.waitMaxByInput[port]);
  result.output3Gbps = stats.throughputGbps(config.cycles - config.warmup);
  result.errors = stats.errors;
  return result;
}

// ----------------------------------------------------------------------------
// Count FIFO arrival
// ----------------------------------------------------------------------------
CountResult runCounts(const Config& base, bool backlogged)
{
  Config config = base;
  config.cycles = 1024;
  config.trace = true;
  if (backlogged) {
    config.egressCreditFrom[2] = 400;
    config.egressCreditFrom[3] = 400;
  }
  Fabric fabric(config);

  // all cells of a slot's stripes appended between two snapshots
  auto stripe = [&](int port, int destination, int cells, int64_t firstSop) {
    Source& source = fabric.source(port);
    source.spacing = Spacing::Script;
    for (int k = 0; k < cells; ++k) source.script.push_back({firstSop + 4 * k, destination});
  };
  const int64_t window = 10 * kSlotCycles - 5;
  stripe(0, 2, 1, window);
  stripe(1, 3, 4, window);
  stripe(4, 2, 4, window + kSlotCycles);
  stripe(5, 3, 1, window + kSlotCycles);
  fabric.run();

  return {backlogged, fabric.stats()};
}

// ----------------------------------------------------------------------------
// Partial take followed by an append
// ----------------------------------------------------------------------------
Stats runPointerCase(const Config& base)
{
  Config config = base;
  config.cycles = 400;
  Fabric fabric(config);

  // cells A and B are taken at cycle 75, C is appended at 76, D and E after it
  Source& source = fabric.source(0);
  source.spacing = Spacing::Script;
  for (int64_t sop : {44, 48, 71, 75, 79}) source.script.push_back({sop, 5});
  fabric.run();
  return fabric.stats();
}

// ----------------------------------------------------------------------------
// Flows at fixed rates
// ----------------------------------------------------------------------------
Stats runFeeds(const Config& base, const std::vector<Feed>& feeds, int64_t creditFrom)
{
  Config config = base;
  for (const Feed& feed : feeds) config.egressCreditFrom[size_t(feed.output)] = creditFrom;
  Fabric fabric(config);

  for (int port = 0; port < kPorts; ++port) {
    std::vector<ScriptCell> script;
    for (const Feed& feed : feeds) {
      if (feed.input != port) continue;
      for (int64_t k = 0;; ++k) {
        const int64_t cycle = feed.first + int64_t(double(k) * feed.gap);
        if (cycle >= config.cycles) break;
        script.push_back({cycle, feed.output});
      }
    }
    if (script.empty()) continue;
    std::stable_sort(script.begin(), script.end(),
                     [](const ScriptCell& a, const ScriptCell& b) { return a.cycle < b.cycle; });
    Source& source = fabric.source(port);
    source.spacing = Spacing::Script;
    source.script = script;
  }
  fabric.run();
  return fabric.stats();
}

}  // namespace fabmodel
