// ============================================================================
// check.cpp  Self-test of the fabric model and its checkers
// ============================================================================
#include "commands.hpp"
#include "scenarios.hpp"

#include <algorithm>
#include <cstdio>
#include <random>
#include <vector>

namespace fabmodel {

namespace {

int failures = 0;

void expect(bool condition, const std::string& name, const std::string& detail = "")
{
  std::printf("%-4s %s%s%s\n", condition ? "ok" : "FAIL", name.c_str(), detail.empty() ? "" : ": ",
              detail.c_str());
  if (!condition) ++failures;
}

bool mentions(const Stats& stats, const std::string& text)
{
  for (const auto& message : stats.messages)
    if (message.find(text) != std::string::npos) return true;
  return false;
}

std::string firstMessage(const Stats& stats)
{
  return stats.messages.empty() ? "no error reported" : stats.messages.front();
}

// ----------------------------------------------------------------------------
// Match cases
// ----------------------------------------------------------------------------
void checkMatch()
{
  const std::array<bool, kPorts> open{};
  const Config adopted;
  const std::array<int, 3> iterations = adopted.iterations;

  {
    Requests requests;
    requests.weight[1][0] = 3;
    requests.weight[2][0] = 5;
    const MatchResult result = match(requests, open, 0, iterations);
    expect(result.output[2] == 0 && result.output[1] == -1, "match grants the longest queue");
  }
  {
    // input 4 comes first in the rotation
    Requests requests;
    requests.aged[3][0] = 1;
    requests.aged[5][0] = 1;
    requests.waitStart[3][0] = 4;
    requests.waitStart[5][0] = 7;
    const MatchResult result = match(requests, open, 4, iterations);
    expect(result.output[5] == 0 && result.pass[5] == int(Pass::Aged), "aged tie goes to the grant order, not the wait");
  }
  {
    // output 1 comes first in the accept rotation
    Requests requests;
    requests.aged[0][1] = 1;
    requests.aged[0][2] = 1;
    requests.waitStart[0][1] = 9;
    requests.waitStart[0][2] = 6;
    const MatchResult result = match(requests, open, 8, iterations);
    expect(result.output[0] == 1, "aged tie goes to the accept order, not the wait");
  }
  {
    // input 2 comes first in the rotation, so a key of 16 plus the weight would pick input 1
    Requests requests;
    requests.aged[1][0] = 1;
    requests.weight[1][0] = 9;
    requests.aged[2][0] = 1;
    requests.weight[2][0] = 1;
    const MatchResult result = match(requests, open, 2, iterations);
    expect(result.output[2] == 0 && result.output[1] == -1, "aged key ignores the weight");
  }
  {
    // input 3 comes first in the rotation
    Requests requests;
    requests.aged[3][0] = 1;
    requests.aged[5][0] = 1;
    requests.urgent[3][0] = 1;
    requests.urgent[5][0] = 1;
    requests.waitStart[3][0] = 7;
    requests.waitStart[5][0] = 4;
    const MatchResult result = match(requests, open, 3, iterations);
    expect(result.output[5] == 0 && result.pass[5] == int(Pass::Aged), "output grants the earlier urgent wait");
  }
  {
    // input 5 comes first in the rotation
    Requests requests;
    requests.aged[3][0] = 1;
    requests.aged[5][0] = 1;
    requests.urgent[3][0] = 1;
    requests.urgent[5][0] = 1;
    requests.waitStart[3][0] = 4;
    requests.waitStart[5][0] = 4;
    const MatchResult result = match(requests, open, 5, iterations);
    expect(result.output[3] == 0, "urgent waits of one snapshot go to the lower input");
  }
  {
    // output 1 comes first in the accept rotation
    Requests requests;
    requests.aged[0][1] = 1;
    requests.aged[0][2] = 1;
    requests.urgent[0][1] = 1;
    requests.urgent[0][2] = 1;
    requests.waitStart[0][1] = 9;
    requests.waitStart[0][2] = 6;
    const MatchResult early = match(requests, open, 8, iterations);
    requests.waitStart[0][2] = 9;
    const MatchResult tied = match(requests, open, 16, iterations);
    expect(early.output[0] == 2 && tied.output[0] == 1, "input accepts the earlier urgent wait, then the lower output");
  }
  {
    // the aged requests started their waits first and come first in both rotations
    Requests requests;
    requests.aged[3][0] = 1;
    requests.aged[5][0] = 1;
    requests.urgent[5][0] = 1;
    requests.waitStart[5][0] = 6;
    requests.aged[5][1] = 1;
    requests.waitStart[5][1] = 2;
    const MatchResult result = match(requests, open, 35, iterations);
    expect(result.output[5] == 0 && result.output[3] == -1, "urgent request goes ahead of aged requests");
  }
  {
    Requests requests;
    requests.aged[3][0] = 1;
    requests.aged[5][0] = 1;
    requests.urgent[5][0] = 1;
    MatchOptions rotation;
    rotation.urgency = false;
    const MatchResult result = match(requests, open, 3, iterations, rotation);
    expect(result.output[3] == 0, "urgency off leaves the rotation");
  }
  {
    Requests requests;
    requests.aged[0][1] = 1;
    requests.weight[0][2] = 15;
    const MatchResult result = match(requests, open, 0, iterations);
    expect(result.output[0] == 1, "input accepts an aged request over weight 15");
  }
  {
    // input 4 comes first in the rotation and holds the largest weight
    Requests requests;
    requests.aged[3][0] = 1;
    requests.weight[4][0] = 15;
    const MatchResult result = match(requests, open, 4, iterations);
    expect(result.output[3] == 0 && result.pass[3] == int(Pass::Aged),
           "output grants an aged request over weight 15");
  }
  {
    Requests requests;
    requests.weight[0][3] = 4;
    std::array<bool, kPorts> masked{};
    masked[3] = true;
    const MatchResult result = match(requests, masked, 0, iterations);
    expect(result.output[0] == -1, "masked output is never granted");
  }
  {
    Requests requests;
    requests.weight[0][0] = 2;
    requests.weight[0][1] = 2;
    requests.weight[1][1] = 1;
    const MatchResult one = match(requests, open, 0, {0, 1, 0});
    const MatchResult two = match(requests, open, 0, {0, 2, 0});
    expect(one.output[1] == -1 && two.output[1] == 1, "second iteration matches the loser");
  }
  {
    Requests requests;
    requests.weight[0][0] = 1;
    requests.weight[0][1] = 3;
    const MatchResult result = match(requests, open, 0, iterations);
    expect(result.output[0] == 1, "input accepts the highest key");
  }
  {
    Requests requests;
    requests.partial[2][6] = 1;
    requests.weight[2][5] = 1;
    requests.weight[3][5] = 2;
    const MatchResult result = match(requests, open, 0, iterations);
    expect(result.output[3] == 5 && result.output[2] == 6 && result.pass[2] == int(Pass::Partial),
           "partial pass fills an idle pair");
  }
  {
    Requests requests;
    requests.partial[1][4] = 1;
    requests.partial[2][4] = 3;
    const MatchResult result = match(requests, open, 0, iterations);
    expect(result.output[2] == 4 && result.output[1] == -1, "partial pass grants the most cells");
  }
  {
    Requests requests;
    requests.partial[0][0] = 3;
    requests.partial[0][1] = 2;
    requests.partial[1][1] = 1;
    const MatchResult one = match(requests, open, 0, {0, 2, 1});
    const MatchResult two = match(requests, open, 0, iterations);
    expect(one.output[1] == -1 && two.output[1] == 1, "second partial iteration matches the loser");
  }

  // match as first specified
  Config first;
  useFirstSpecifiedMatch(first);
  {
    Requests requests;
    requests.aged[3][0] = 1;
    requests.weight[4][0] = 15;
    const MatchResult result = match(requests, open, 4, first.iterations, first.options);
    expect(result.output[3] == 0 && result.pass[3] == int(Pass::Aged), "first match serves aged in its own pass");
  }
  {
    Requests requests;
    requests.partial[1][4] = 1;
    requests.partial[2][4] = 3;
    const MatchResult result = match(requests, open, 0, first.iterations, first.options);
    expect(result.output[1] == 4, "first match ranks partial stripes by rr only");
  }
}

// ----------------------------------------------------------------------------
// Match rotation
// ----------------------------------------------------------------------------
void checkRotation()
{
  const std::array<bool, kPorts> open{};
  const std::array<int, 3> iterations = Config().iterations;

  // flows (0, 4), (0, 6) and (4, 6) of equal weight: the grant and accept orders turn apart
  Requests requests;
  requests.weight[0][4] = 2;
  requests.weight[0][6] = 2;
  requests.weight[4][6] = 2;
  const MatchResult early = match(requests, open, 2, iterations);
  const MatchResult late = match(requests, open, 50, iterations);
  expect(early.output[0] == 4 && late.output[0] == 6, "accept order turns every eight slots");

  // weight 15 wins its own slot of 64 against any other full stripes
  std::mt19937 random(7);
  int missed = 0;
  int trials = 0;
  for (int i = 0; i < kPorts; ++i) {
    for (int d = 0; d < kPorts; ++d) {
      const int64_t slot = kPorts * ((d - i + kPorts) % kPorts) + (i - d + kPorts) % kPorts;
      for (int trial = 0; trial < 50; ++trial) {
        Requests requests;
        for (int a = 0; a < kPorts; ++a) {
          for (int b = 0; b < kPorts; ++b) {
            requests.weight[a][b] = uint8_t(random() % 16);
            requests.partial[a][b] = uint8_t(random() % 4);
          }
        }
        requests.weight[i][d] = kWeightMax;
        if (match(requests, open, slot, iterations).output[i] != d) ++missed;
        ++trials;
      }
    }
  }
  expect(missed == 0, "full stripe wins its slot of 64",
         std::to_string(missed) + " of " + std::to_string(trials) + " request sets missed");

  // Urgency is a prefix of the wait order, so the first urgent request at an unmasked output
  // is the first flow of the earliest wait, by input and then by output.
  missed = 0;
  trials = 0;
  for (int trial = 0; trial < 4000; ++trial) {
    Requests requests;
    std::array<bool, kPorts> masked{};
    for (int d = 0; d < kPorts; ++d) masked[d] = random() % 4 == 0;
    const int64_t urgentBefore = int64_t(random() % 7);
    for (int a = 0; a < kPorts; ++a) {
      for (int b = 0; b < kPorts; ++b) {
        requests.aged[a][b] = random() % 3 != 0;
        requests.weight[a][b] = uint8_t(random() % 16);
        requests.partial[a][b] = uint8_t(random() % 4);
        requests.waitStart[a][b] = int64_t(random() % 6);
        requests.urgent[a][b] = requests.aged[a][b] && requests.waitStart[a][b] < urgentBefore;
      }
    }
    int first = -1;
    for (int f = 0; f < kPorts * kPorts; ++f) {
      const int a = f / kPorts;
      const int b = f % kPorts;
      if (!requests.urgent[a][b] || masked[b]) continue;
      if (first < 0 || requests.waitStart[a][b] < requests.waitStart[first / kPorts][first % kPorts]) first = f;
    }
    if (first < 0) continue;
    const int64_t slot = int64_t(random() % kAgedBound);
    if (match(requests, masked, slot, {0, 1, 0}).output[first / kPorts] != first % kPorts) ++missed;
    ++trials;
  }
  expect(missed == 0, "first urgent wait is matched in one iteration",
         std::to_string(missed) + " of " + std::to_string(trials) + " request sets missed");
}

// ----------------------------------------------------------------------------
// Urgency
// ----------------------------------------------------------------------------
// urgency at every snapshot of a request held aged from snapshot begin, with a match of
// the flow computed at snapshot matchedAt and the request cleared at snapshot clearedAt
std::vector<bool> urgentFrom(int64_t begin, int64_t end, int64_t matchedAt = -1, int64_t clearedAt = -1)
{
  std::vector<bool> urgent;
  Requests previous;
  MatchResult previousMatch;
  previousMatch.output.fill(-1);
  for (int64_t snapshot = begin; snapshot < end; ++snapshot) {
    Requests requests;
    requests.aged[2][5] = snapshot != clearedAt;
    startWaits(requests, previous, previousMatch, snapshot);
    urgent.push_back(requests.urgent[2][5]);
    previous = requests;
    previousMatch.output.fill(-1);
    if (snapshot == matchedAt) previousMatch.output[2] = 5;
  }
  return urgent;
}

int64_t firstUrgent(const std::vector<bool>& urgent, int64_t begin, int64_t from)
{
  for (int64_t snapshot = from; snapshot < begin + int64_t(urgent.size()); ++snapshot)
    if (urgent[size_t(snapshot - begin)]) return snapshot;
  return -1;
}

void checkUrgency()
{
  // snapshot 63 starts a cycle but not within the wait it starts
  const std::vector<bool> fromCycleStart = urgentFrom(63, 400);
  expect(firstUrgent(fromCycleStart, 63, 63) == 191, "wait from snapshot 63 turns urgent at 191, not 127",
         "first urgent at " + std::to_string(firstUrgent(fromCycleStart, 63, 63)));

  const std::vector<bool> fromMiddle = urgentFrom(100, 400);
  expect(firstUrgent(fromMiddle, 100, 100) == 191, "wait from snapshot 100 turns urgent at 191, not 127",
         "first urgent at " + std::to_string(firstUrgent(fromMiddle, 100, 100)));

  // a match computed at 200 restarts the wait at 201, a clear at 260 restarts it at 261
  const std::vector<bool> matched = urgentFrom(100, 600, 200);
  expect(matched[200 - 100] && !matched[201 - 100] && firstUrgent(matched, 100, 201) == 319,
         "restart by a match clears urgency until the second cycle start after it",
         "urgent again at " + std::to_string(firstUrgent(matched, 100, 201)));
  const std::vector<bool> cleared = urgentFrom(100, 600, -1, 260);
  expect(cleared[259 - 100] && !cleared[260 - 100] && firstUrgent(cleared, 100, 260) == 383,
         "cleared request loses urgency and restarts its wait",
         "urgent again at " + std::to_string(firstUrgent(cleared, 100, 260)));

  int64_t shortest = INT64_MAX;
  int64_t longest = 0;
  for (int64_t begin = 0; begin < kAgedBound; ++begin) {
    const int64_t onset = firstUrgent(urgentFrom(begin, begin + 3 * kAgedBound), begin, begin);
    shortest = std::min(shortest, onset - begin);
    longest = std::max(longest, onset - begin);
  }
  expect(shortest == kAgedBound + 1 && longest == 2 * kAgedBound, "urgent 65 to 128 snapshots after the wait starts",
         std::to_string(shortest) + " to " + std::to_string(longest) + " snapshots");
}

// ----------------------------------------------------------------------------
// Aged wait bound
// ----------------------------------------------------------------------------
// An aged head stripe is matched within 64 unmasked slots of turning urgent, which is at most
// 128 slots after the start of its wait.
bool withinBound(const Stats& stats)
{
  return stats.urgentWaitMax <= kAgedBound && stats.agedWaitMax <= 3 * kAgedBound;
}

std::string boundDetail(const Stats& stats, int input, int output)
{
  return "worst " + std::to_string(stats.urgentWaitMax) + " slots urgent (" +
         std::to_string(stats.urgentWaits) + " urgent waits), " + std::to_string(stats.agedWaitMax) +
         " aged, flow " + std::to_string(input) + "->" + std::to_string(output) + " " +
         std::to_string(stats.urgentWaitByFlow[input][output]) + " urgent and " +
         std::to_string(stats.agedWaitByFlow[input][output]) + " aged in " +
         std::to_string(stats.stripesByFlow[input][output]) + " stripes";
}

void expectBound(const std::string& name, const Stats& stats, int input, int output,
                 bool setting = true)
{
  const std::string detail = boundDetail(stats, input, output) + (setting ? "" : ", output not masked as intended");
  expect(stats.errors == 0 && setting && withinBound(stats) && stats.stripesByFlow[input][output] > 0,
         name, stats.errors ? firstMessage(stats) : detail);
}

// the same case with the rotation alone must break the bound, or the case proves nothing
void expectBroken(const std::string& name, const Stats& stats, int input, int output)
{
  expect(stats.errors == 0 && !withinBound(stats), name, boundDetail(stats, input, output));
}

void checkAgedBound()
{
  // Hold the egress credits for the first 800 cycles, so the two full-rate flows keep a
  // backlog that stays aged at timeouts up to 4.
  struct Triple {
    int i, e, d, j, timeout;
  };
  const std::vector<Triple> triples{{0, 4, 6, 4, 1}, {0, 4, 6, 4, 2}, {0, 4, 6, 4, 3},
                                    {0, 4, 6, 4, 4}, {2, 2, 3, 1, 2}, {5, 0, 2, 1, 3},
                                    {3, 5, 2, 1, 1}, {7, 6, 1, 3, 4}, {6, 3, 1, 5, 2}};
  for (const Triple& t : triples) {
    Config config;
    config.cycles = 30000;
    config.timeout = t.timeout;
    const std::vector<Feed> feeds{{t.i, t.d, 2400, 48}, {t.i, t.e, 4, 52}, {t.j, t.d, 4, 48}};
    const Stats stats = runFeeds(config, feeds, 800);
    const std::string name = "aged bound, " + std::to_string(t.i) + "->" + std::to_string(t.e) + " " +
                             std::to_string(t.i) + "->" + std::to_string(t.d) + " " +
                             std::to_string(t.j) + "->" + std::to_string(t.d) + " at timeout " +
                             std::to_string(t.timeout);
    expectBound(name, stats, t.i, t.d);
  }

  // seven flows at 1.25 times their share of an all-aged match, in cells per 1,024 cycles
  {
    Config config;
    config.cycles = 60000;
    config.timeout = 16;
    struct Flow {
      int input, output, cells;
    };
    const std::vector<Flow> flows{{0, 4, 120}, {1, 3, 115}, {1, 4, 5},  {3, 4, 115},
                                  {4, 3, 125}, {5, 4, 80},  {6, 3, 80}};
    std::vector<Feed> feeds;
    for (const Flow& flow : flows)
      feeds.push_back({flow.input, flow.output, 1024.0 / flow.cells, 48 + 3 * flow.input + flow.output});
    const Stats stats = runFeeds(config, feeds, 0);
    expectBound("aged bound, seven flows into outputs 3 and 4 at timeout 16", stats, 1, 4);
  }

  // Design review R17. Output 0 reaches input 3 first only at r = 3, and input 3 puts output 0
  // ahead of its backlogged flow to output 7 only at q = 5, so the rotation serves flow 3 to 0
  // in slot 43 of 64 alone. The egress peer of port 0 masks that slot.
  {
    Config config;
    config.cycles = 30000;
    config.timeout = 1;
    config.egressHold[0] = {1024, 640, 40};
    const std::vector<Feed> feeds{{0, 0, 8, 48}, {1, 0, 8, 49}, {2, 0, 8, 50}, {3, 0, 2400, 48},
                                  {3, 7, 4, 50}, {4, 1, 8, 48}, {4, 2, 8, 52}, {5, 2, 8, 49},
                                  {5, 3, 8, 53}, {6, 4, 8, 50}, {6, 5, 8, 54}};
    const Stats stats = runFeeds(config, feeds, 0);
    const bool maskedInPlace = stats.maskedBySlot[0][43] > 0;
    expectBound("aged bound, R17 flow 3->0 against a peer masking slot 43", stats, 3, 0, maskedInPlace);

    config.options.urgency = false;
    expectBroken("R17 flow 3->0 breaks the bound with the rotation alone", runFeeds(config, feeds, 0), 3, 0);
  }

  // five flows at 1.25 times their all-aged share, then one cell of flow 3 to 3, whose slot
  // of the rotation is 0 of 64 and is masked by the egress peer of port 3
  {
    Config config;
    config.cycles = 30000;
    config.timeout = 1;
    config.egressHold[3] = {1024, 976, 40};
    struct Flow {
      int input, output;
      double gap;
    };
    const std::vector<Flow> flows{{1, 2, 6.4}, {2, 3, 8.5}, {3, 2, 13.7}, {5, 2, 12.0}, {7, 3, 5.3}};
    std::vector<Feed> feeds;
    for (const Flow& flow : flows) feeds.push_back({flow.input, flow.output, flow.gap, 48 + 3 * flow.input + flow.output});
    feeds.push_back({3, 3, 1e9, 3000});
    const Stats stats = runFeeds(config, feeds, 0);
    const bool maskedInPlace = stats.maskedBySlot[3][63] > 0 && stats.maskedBySlot[3][0] > 0;
    expectBound("aged bound, lone cell 3->3 against a peer masking slots 63 and 0", stats, 3, 3, maskedInPlace);

    config.options.urgency = false;
    expectBroken("lone cell 3->3 breaks the bound with the rotation alone", runFeeds(config, feeds, 0), 3, 3);
  }
}

// ----------------------------------------------------------------------------
// Whole-fabric cases
// ----------------------------------------------------------------------------
void checkWorkload()
{
  Config config;
  config.cycles = 20000;
  Fabric fabric(config);
  applyWorkload(fabric, config, Workload::FixedUniform);
  fabric.run();
  const Stats& stats = fabric.stats();
  const double gbps = stats.throughputGbps(config.cycles - config.warmup);
  expect(stats.errors == 0, "sustained workload keeps order and counts", firstMessage(stats));
  expect(gbps > 0.99 * 716.8 && gbps < 1.01 * 716.8, "sustained workload delivers the offered load",
         std::to_string(gbps) + " Gb/s");
}

void checkLatency()
{
  // full stripes requested only when complete: snapshot wait 0 to 15 plus 41 cycles of pipeline
  // with the partial pass: the first cell's request lets the take collect all four
  for (bool partialPass : {false, true}) {
    Config config;
    if (!partialPass) config.iterations = {0, 2, 0};
    int64_t worst = 0;
    int64_t best = INT64_MAX;
    int64_t errors = 0;
    for (int phase = 0; phase < kSlotCycles; ++phase) {
      const LatencyResult result = runLatency(config, phase);
      worst = std::max(worst, result.stripeLatency);
      best = std::min(best, result.stripeLatency);
      errors += result.errors;
    }
    const bool expected = partialPass ? (best == 29 && worst == 44) : (best == 41 && worst == 56);
    expect(errors == 0 && expected && worst <= 68,
           partialPass ? "stripe latency, partial pass on" : "stripe latency, full stripes only",
           std::to_string(best) + " to " + std::to_string(worst) + " cycles");
  }
}

void checkPointerReset()
{
  Config config;
  const Stats clean = runPointerCase(config);
  expect(clean.errors == 0, "partial take then append keeps order", firstMessage(clean));

  config.fault = Fault::LatePointerReset;
  const Stats faulty = runPointerCase(config);
  expect(mentions(faulty, "order"), "late pointer reset is caught", firstMessage(faulty));
}

void checkDropCell()
{
  Config config;
  config.cycles = 5000;
  config.fault = Fault::DropCell;
  Fabric fabric(config);
  applyWorkload(fabric, config, Workload::FixedUniform);
  fabric.run();
  const Stats& stats = fabric.stats();
  expect(mentions(stats, "lost") || mentions(stats, "order"), "lost cell is caught", firstMessage(stats));
}

void checkOutputMask()
{
  for (Fault fault : {Fault::None, Fault::NoOutputMask}) {
    Config config;
    config.cycles = 6000;
    config.fault = fault;
    config.egressCreditFrom[2] = 3000;
    Fabric fabric(config);
    for (int port = 0; port < kPorts; ++port) {
      Source& source = fabric.source(port);
      source.spacing = Spacing::Fixed;
      source.gap = 8;
      source.start = config.trafficStart;
      source.stop = 2000;
      source.destinations = Destinations::Single;
      source.single = 2;
    }
    fabric.run();
    const Stats& stats = fabric.stats();
    if (fault == Fault::None)
      expect(stats.errors == 0 && stats.maskedSnapshots > 0, "full output is masked",
             firstMessage(stats));
    else
      expect(mentions(stats, "still held"), "missing mask is caught", firstMessage(stats));
  }
}

}  // namespace

int checkCommand(const std::vector<std::string>&)
{
  checkMatch();
  checkRotation();
  checkUrgency();
  checkAgedBound();
  checkWorkload();
  checkLatency();
  checkPointerReset();
  checkDropCell();
  checkOutputMask();
  std::printf("%s\n", failures == 0 ? "CHECK PASS" : "CHECK FAIL");
  return failures == 0 ? 0 : 1;
}

}  // namespace fabmodel
