// ============================================================================
// check.cpp  Self-test of the fabric model and its checkers
// ============================================================================
#include "commands.hpp"
#include "scenarios.hpp"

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
    Requests requests;
    requests.aged[3][0] = 1;
    requests.aged[5][0] = 1;
    const MatchResult result = match(requests, open, 4, iterations);
    expect(result.output[5] == 0 && result.pass[5] == int(Pass::Aged), "aged tie goes to the grant order");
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

  // aged flows (0, 4), (0, 6) and (4, 6): the grant and accept orders turn apart
  Requests requests;
  requests.aged[0][4] = 1;
  requests.aged[0][6] = 1;
  requests.aged[4][6] = 1;
  const MatchResult early = match(requests, open, 2, iterations);
  const MatchResult late = match(requests, open, 50, iterations);
  expect(early.output[0] == 4 && late.output[0] == 6, "accept order turns every eight slots");

  // every aged flow wins its own slot of 64, whatever the other requests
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
            requests.aged[a][b] = random() % 2;
            requests.weight[a][b] = uint8_t(random() % 16);
            requests.partial[a][b] = uint8_t(random() % 4);
          }
        }
        requests.aged[i][d] = 1;
        if (match(requests, open, slot, iterations).output[i] != d) ++missed;
        ++trials;
      }
    }
  }
  expect(missed == 0, "aged flow wins its slot of 64",
         std::to_string(missed) + " of " + std::to_string(trials) + " request sets missed");
}

// ----------------------------------------------------------------------------
// Aged wait bound
// ----------------------------------------------------------------------------
void expectBound(const std::string& name, const Stats& stats, int input, int output)
{
  const std::string detail = "worst " + std::to_string(stats.agedWaitMax) + " slots, flow " +
                             std::to_string(input) + "->" + std::to_string(output) + " " +
                             std::to_string(stats.agedWaitByFlow[input][output]) + " slots in " +
                             std::to_string(stats.stripesByFlow[input][output]) + " stripes";
  expect(stats.errors == 0 && stats.agedWaitMax <= kAgedBound && stats.stripesByFlow[input][output] > 0,
         name, stats.errors ? firstMessage(stats) : detail);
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
