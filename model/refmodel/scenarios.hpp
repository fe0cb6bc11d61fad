// ============================================================================
// scenarios.hpp  Workloads and directed cases for the fabric model
// ============================================================================
#pragma once

#include "fabric_model.hpp"

#include <string>
#include <vector>

namespace fabmodel {

enum class Workload { FixedUniform, RandomUniform, FixedPattern, RandomPattern };

const char* workloadName(Workload workload);
bool parseWorkload(const std::string& text, Workload& workload);

// one cell every 5 cycles per port on average, from trafficStart on
void applyWorkload(Fabric& fabric, const Config& config, Workload workload);

// full stripe into an empty fabric, last ingress beat at the given phase
struct LatencyResult {
  int phase;
  int64_t stripeLatency;            // last ingress beat to first beat of its stripe
  int64_t cellLatency;              // last ingress beat to that cell's own first beat
  int64_t errors;
};
LatencyResult runLatency(const Config& base, int phase);

// trickle of seven inputs to output 3 against full stripes of input 1
struct TrickleResult {
  int timeout;
  int gap;
  int64_t port1Stalls;
  int port1Occupancy;
  int64_t port1WaitMax;
  int64_t waitMax;
  int64_t trickleWaitMax;
  double output3Gbps;
  int64_t errors;
};
TrickleResult runTrickle(const Config& base, int timeout, int gap);

// counts 1 then 4 to output 2 and 4 then 1 to output 3 in consecutive slots
struct CountResult {
  bool backlogged;
  Stats stats;
};
CountResult runCounts(const Config& base, bool backlogged);

// two cells served as a partial stripe, a third appended right after the take
Stats runPointerCase(const Config& base);

// flows fed at fixed spacing, egress credits of their outputs held until creditFrom
struct Feed {
  int input;
  int output;
  double gap;                       // cycles between cells
  int64_t first;                    // cycle of the first cell
};
Stats runFeeds(const Config& base, const std::vector<Feed>& feeds, int64_t creditFrom);

}  // namespace fabmodel
