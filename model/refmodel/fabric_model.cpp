// ============================================================================
// fabric_model.cpp  Cycle-level queueing model of the fabric
// ============================================================================
#include "fabric_model.hpp"

#include <algorithm>
#include <sstream>

namespace fabmodel {

// ----------------------------------------------------------------------------
// Match
// ----------------------------------------------------------------------------
namespace {

bool waitBefore(int64_t start, int port, int64_t otherStart, int otherPort)
{
  return start != otherStart ? start < otherStart : port < otherPort;
}

}  // namespace

void startWaits(Requests& requests, const Requests& previous, const MatchResult& previousMatch,
                int64_t snapshot)
{
  for (int i = 0; i < kPorts; ++i) {
    for (int d = 0; d < kPorts; ++d) {
      const bool restart = !previous.aged[i][d] || previousMatch.output[i] == d;
      requests.waitStart[i][d] = restart ? snapshot : previous.waitStart[i][d];

      // urgent after two starts of the 64-slot cycle within the wait
      const int64_t cycles = (snapshot + 1) / kAgedBound - (requests.waitStart[i][d] + 1) / kAgedBound;
      requests.urgent[i][d] = requests.aged[i][d] && cycles >= 2;
    }
  }
}

MatchResult match(const Requests& requests, const std::array<bool, kPorts>& masked,
                  int64_t slot, const std::array<int, 3>& iterations, const MatchOptions& options)
{
  const int grantStart = int(slot % kPorts);
  const int acceptStart = int(slot / kPorts % kPorts);
  MatchResult result;
  result.output.fill(-1);
  result.pass.fill(-1);
  std::array<bool, kPorts> inputMatched{};
  std::array<bool, kPorts> outputMatched{};

  for (int pass = 0; pass < 3; ++pass) {
    auto eligible = [&](int i, int d) {
      if (pass == 0) return requests.aged[i][d] != 0;
      if (pass == 1) return requests.weight[i][d] != 0 || (options.agedInFull && requests.aged[i][d]);
      return requests.partial[i][d] != 0;
    };
    const bool agedKeys = pass == 0 || (pass == 1 && options.agedInFull);
    auto urgent = [&](int i, int d) {
      return agedKeys && options.urgency && requests.aged[i][d] && requests.urgent[i][d];
    };
    auto key = [&](int i, int d) {
      if (urgent(i, d)) return kKeyAged + 1;
      if (agedKeys && requests.aged[i][d]) return kKeyAged;
      if (pass == 1) return int(requests.weight[i][d]);
      if (pass == 2 && options.partialByCount) return int(requests.partial[i][d]);
      return 0;
    };

    for (int iteration = 0; iteration < iterations[pass]; ++iteration) {

      // grant
      std::array<int, kPorts> grantTo;
      grantTo.fill(-1);
      for (int d = 0; d < kPorts; ++d) {
        if (outputMatched[d] || masked[d]) continue;
        int best = -1;
        int bestKey = -1;
        for (int k = 0; k < kPorts; ++k) {
          int i = (grantStart + d + k) % kPorts;
          if (inputMatched[i] || !eligible(i, d)) continue;
          // two urgent requests tie on their key and go by their wait
          const bool older = key(i, d) == bestKey && urgent(i, d) &&
                             waitBefore(requests.waitStart[i][d], i, requests.waitStart[best][d], best);
          if (key(i, d) > bestKey || older) {
            best = i;
            bestKey = key(i, d);
          }
        }
        grantTo[d] = best;
      }

      // accept
      for (int i = 0; i < kPorts; ++i) {
        if (inputMatched[i]) continue;
        int best = -1;
        int bestKey = -1;
        for (int k = 0; k < kPorts; ++k) {
          int d = (acceptStart + i + k) % kPorts;
          if (grantTo[d] != i) continue;
          const bool older = key(i, d) == bestKey && urgent(i, d) &&
                             waitBefore(requests.waitStart[i][d], d, requests.waitStart[i][best], best);
          if (key(i, d) > bestKey || older) {
            best = d;
            bestKey = key(i, d);
          }
        }
        if (best < 0) continue;
        inputMatched[i] = true;
        outputMatched[best] = true;
        result.output[i] = best;

        // an aged match of the full pass counts as aged, like MATCH_AGED
        const bool aged = pass == 1 && options.agedInFull && requests.aged[i][best];
        result.pass[i] = aged ? int(Pass::Aged) : pass;
      }
    }
  }
  return result;
}

// ----------------------------------------------------------------------------
// Results
// ----------------------------------------------------------------------------
int64_t Stats::totalStalls() const
{
  int64_t total = 0;
  for (auto s : stallCycles) total += s;
  return total;
}

int Stats::worstOccupancy() const
{
  return *std::max_element(occupancyMax.begin(), occupancyMax.end());
}

double Stats::meanOccupancy() const
{
  if (occupancySamples == 0) return 0;
  double sum = 0;
  for (auto s : occupancySum) sum += s;
  return sum / (double(occupancySamples) * kPorts);
}

double Stats::throughputGbps(int64_t window) const
{
  return window > 0 ? double(cellsInWindow) * kPayloadBits / double(window) : 0;
}

uint64_t probabilityThreshold(double probability)
{
  return uint64_t(probability * 18446744073709551616.0);
}

void useFirstSpecifiedMatch(Config& config)
{
  config.iterations = {1, 2, 1};
  config.options.partialByCount = false;
  config.options.agedInFull = false;
}

// ----------------------------------------------------------------------------
// Fabric
// ----------------------------------------------------------------------------
Fabric::Fabric(const Config& config) : config_(config), rng_(config.seed)
{
  for (auto& input : inputs_) {
    for (int s = 0; s < config_.depth; ++s) {
      input.freeSlots.push_back(s);
      input.credits.push_back(1);
    }
  }
  cells_.reserve(size_t(config_.cycles / 4) + 64);
  lastMatch_.output.fill(-1);
}

int Fabric::storedTimeout() const
{
  int value = config_.timeout & 0xff;
  return value == 0 ? 1 : value;
}

void Fabric::error(const std::string& text)
{
  ++stats_.errors;
  if (stats_.messages.size() < 20) {
    std::ostringstream line;
    line << "cycle " << cycle_ << ": " << text;
    stats_.messages.push_back(line.str());
  }
}

void Fabric::run()
{
  while (cycle_ < config_.cycles) step();
  finish();
}

void Fabric::step()
{
  const int phase = int(cycle_ % kSlotCycles);

  // releases seen by the spine
  for (auto& output : outputs_) {
    while (!output.releases.empty() && output.releases.front() <= cycle_ - 1) {
      output.releases.pop_front();
      ++output.released;
    }
  }

  if (phase == kPhaseSnapshot) snapshot();
  if (phase == kPhaseGrant) applyGrants();
  if (phase == kPhaseTake) take();

  for (int port = 0; port < kPorts; ++port) ingress(port);
  for (int port = 0; port < kPorts; ++port) egress(port);

  // occupancy
  if (cycle_ >= config_.trafficStart) {
    for (int port = 0; port < kPorts; ++port) {
      const int used = inputs_[port].used;
      stats_.occupancySum[port] += used;
      stats_.occupancyMax[port] = std::max(stats_.occupancyMax[port], used);
    }
    ++stats_.occupancySamples;
  }
  ++cycle_;
}

// ----------------------------------------------------------------------------
// Snapshot and match
// ----------------------------------------------------------------------------
void Fabric::snapshot()
{
  Requests requests;
  const int timeout = storedTimeout();
  const int64_t slotNow = cycle_ / kSlotCycles;

  for (int i = 0; i < kPorts; ++i) {
    for (int d = 0; d < kPorts; ++d) {
      const Flow& flow = inputs_[i].flows[d];
      if (flow.count == 0) continue;
      if (flow.plane[0].empty()) {
        error("flow holds cells but no plane 0 head");
        continue;
      }
      const Cell& head = cells_[size_t(flow.plane[0].front())];
      const int64_t age = std::min<int64_t>(kAgeMax, slotNow - head.append / kSlotCycles);
      requests.aged[i][d] = age >= timeout;
      requests.weight[i][d] = uint8_t(std::min(kWeightMax, flow.count / 4));
      requests.partial[i][d] = flow.count < 4 ? uint8_t(flow.count) : 0;
      if (config_.pressure > 0 && inputs_[i].used >= config_.pressure) requests.aged[i][d] = 1;
    }
  }

  std::array<bool, kPorts> masked{};
  for (int d = 0; d < kPorts; ++d) {
    const int64_t inFlight = outputs_[d].grants - outputs_[d].released;
    if (inFlight > kStripeSlots) error("more stripes in flight than stripe slots");
    masked[d] = inFlight >= kStripeSlots && config_.fault != Fault::NoOutputMask;
    stats_.maskedSnapshots += masked[d];
    stats_.maskedBySlot[d][size_t((slotNow + 1) % kAgedBound)] += masked[d];
  }

  startWaits(requests, lastRequests_, lastMatch_, slotNow);
  MatchResult result = match(requests, masked, slotNow + 1, config_.iterations, config_.options);
  const auto wasUrgent = lastRequests_.urgent;
  lastRequests_ = requests;
  lastMatch_ = result;

  // aged wait, unmasked slots from the start of the wait
  for (int i = 0; i < kPorts; ++i) {
    for (int d = 0; d < kPorts; ++d) {
      int64_t& run = agedRun_[i][d];
      if (!requests.aged[i][d] || requests.waitStart[i][d] == slotNow) run = 0;
      if (!requests.aged[i][d] || masked[d]) continue;

      // a request still waiting is matched in the next slot at the earliest
      const bool matched = result.output[i] == d;
      ++run;
      stats_.agedWaitByFlow[i][d] = std::max(stats_.agedWaitByFlow[i][d], matched ? run : run + 1);
      stats_.agedWaitMax = std::max(stats_.agedWaitMax, stats_.agedWaitByFlow[i][d]);
    }
  }

  // urgent wait, unmasked slots from the snapshot that made the request urgent
  for (int i = 0; i < kPorts; ++i) {
    for (int d = 0; d < kPorts; ++d) {
      int64_t& run = urgentRun_[i][d];
      if (!requests.urgent[i][d] || !wasUrgent[i][d]) run = 0;
      if (requests.urgent[i][d] && !wasUrgent[i][d]) ++stats_.urgentWaits;
      if (!requests.urgent[i][d] || masked[d]) continue;

      const bool matched = result.output[i] == d;
      ++run;
      stats_.urgentWaitByFlow[i][d] = std::max(stats_.urgentWaitByFlow[i][d], matched ? run : run + 1);
      stats_.urgentWaitMax = std::max(stats_.urgentWaitMax, stats_.urgentWaitByFlow[i][d]);
    }
  }

  pendingGrant_ = result.output;
  pendingPass_ = result.pass;
  grantsPending_ = true;
}

void Fabric::applyGrants()
{
  if (!grantsPending_) return;
  grantsPending_ = false;
  for (int i = 0; i < kPorts; ++i) {
    inputs_[i].grant = -1;
    if (pendingGrant_[i] < 0) continue;
    inputs_[i].grant = pendingGrant_[i];
    ++outputs_[pendingGrant_[i]].grants;
  }
}

// ----------------------------------------------------------------------------
// Stripe take in the cycle after the grant register
// ----------------------------------------------------------------------------
void Fabric::take()
{
  const int64_t slot = cycle_ / kSlotCycles;
  const int64_t base = slot * kSlotCycles;
  std::array<bool, kPorts> pushed{};
  std::vector<Stripe> taken;

  for (int i = 0; i < kPorts; ++i) {
    Input& input = inputs_[i];
    const int d = input.grant;
    if (d < 0) continue;
    input.grant = -1;
    Flow& flow = input.flows[d];
    if (flow.count == 0) {
      error("grant to an empty flow");
      continue;
    }

    Stripe stripe;
    stripe.count = std::min(kPlanes, flow.count);
    stripe.input = i;
    stripe.output = d;
    stripe.grantSlot = slot;
    stripe.arrived = base + kPhaseArrived;

    for (int p = 0; p < stripe.count; ++p) {
      if (flow.plane[p].empty()) {
        error("stripe has a hole in plane " + std::to_string(p));
        stripe.count = p;
        break;
      }
      stripe.cells[p] = flow.plane[p].front();
      flow.plane[p].pop_front();
    }
    if (stripe.count == 0) continue;
    flow.count -= stripe.count;

    const Cell& oldest = cells_[size_t(stripe.cells[0])];
    for (int p = 1; p < stripe.count; ++p) {
      if (cells_[size_t(stripe.cells[p])].seq != oldest.seq + uint64_t(p)) {
        error("stripe cells out of flow order");
        break;
      }
    }

    if (stripe.count < kPlanes) {
      if (config_.fault == Fault::LatePointerReset)
        flow.pointerResetAt = cycle_ + 4;
      else
        flow.pointer = 0;
    }

    // cell slots free as the sender reads word 3 of each plane
    for (int p = 0; p < stripe.count; ++p) {
      const Cell& cell = cells_[size_t(stripe.cells[p])];
      input.frees.emplace_back(base + kPhaseFirstRead + 12 + p, cell.bufferSlot);
    }
    if (config_.fault == Fault::DropCell && stripe.count >= 2 && stats_.stripes == 0)
      --stripe.count;

    const int64_t wait = cycle_ - oldest.append;
    stats_.waitMax = std::max(stats_.waitMax, wait);
    stats_.waitMaxByInput[i] = std::max(stats_.waitMaxByInput[i], wait);
    stats_.waitSum += double(wait);
    ++stats_.stripes;
    ++stats_.stripesByFlow[i][d];
    stats_.stripesByPass[pendingPass_[i]] += 1;
    stats_.cellsByPass[pendingPass_[i]] += stripe.count;

    pushed[d] = true;
    taken.push_back(stripe);
  }

  // count FIFO push, the odd output of a pair one cycle behind the even one
  for (Stripe& stripe : taken) {
    const int d = stripe.output;
    const bool partnerPushed = (d & 1) && pushed[d - 1];
    stripe.countVisible = base + kPhaseCountPort + (partnerPushed ? 1 : 0);
    Output& output = outputs_[d];
    stripe.index = int64_t(output.releaseOf.size());
    output.releaseOf.push_back(INT64_MAX);
    output.stripes.push_back(stripe);
  }
}

// ----------------------------------------------------------------------------
// Ingress port and input buffer
// ----------------------------------------------------------------------------
int Fabric::pickDestination(Source& source)
{
  switch (source.destinations) {
  case Destinations::Uniform:
    return int(rng_() >> 61);
  case Destinations::Pattern: {
    const int d = source.patternNext;
    source.patternNext = (source.patternNext + 1) % kPorts;
    return d;
  }
  case Destinations::Single:
    return source.single;
  }
  return 0;
}

void Fabric::generate(Input& input)
{
  Source& source = input.source;
  if (cycle_ < source.start || cycle_ >= source.stop) {
    if (source.spacing != Spacing::Script) return;
  }
  switch (source.spacing) {
  case Spacing::Off:
    break;
  case Spacing::Fixed: {
    const int64_t since = cycle_ - source.start - source.offset;
    if (since >= 0 && since % source.gap == 0)
      input.pending.push_back({cycle_, pickDestination(source)});
    break;
  }
  case Spacing::Bernoulli:
    if (rng_() < source.threshold)
      input.pending.push_back({cycle_, pickDestination(source)});
    break;
  case Spacing::Script:
    while (source.scriptNext < source.script.size() &&
           source.script[source.scriptNext].cycle <= cycle_) {
      const ScriptCell& cell = source.script[source.scriptNext++];
      input.pending.push_back({cell.cycle, cell.destination});
    }
    break;
  }
}

void Fabric::ingress(int port)
{
  Input& input = inputs_[port];

  // buffer slot taken with the first beat
  while (!input.allocations.empty() && input.allocations.front().first == cycle_) {
    const int id = input.allocations.front().second;
    input.allocations.pop_front();
    if (input.freeSlots.empty()) {
      error("cell arrived with no free cell slot");
      cells_[size_t(id)].bufferSlot = -1;
      continue;
    }
    cells_[size_t(id)].bufferSlot = input.freeSlots.back();
    input.freeSlots.pop_back();
    ++input.used;
  }

  // deferred pointer reset, fault injection only
  for (auto& flow : input.flows) {
    if (flow.pointerResetAt == cycle_) {
      flow.pointer = 0;
      flow.pointerResetAt = -1;
    }
  }

  // list append, after any take in this cycle
  while (!input.appends.empty() && input.appends.front().first == cycle_) {
    const int id = input.appends.front().second;
    input.appends.pop_front();
    Cell& cell = cells_[size_t(id)];
    Flow& flow = input.flows[cell.output];
    cell.append = cycle_;
    cell.plane = flow.pointer;
    flow.plane[flow.pointer].push_back(id);
    flow.pointer = (flow.pointer + 1) % kPlanes;
    ++flow.count;
  }

  // cell slots freed at their last read
  while (!input.frees.empty() && input.frees.front().first == cycle_) {
    const int slot = input.frees.front().second;
    input.frees.pop_front();
    input.freeSlots.push_back(slot);
    --input.used;
    input.credits.push_back(cycle_ + kCreditDelay);
  }

  // peer: start a cell when one is waiting, the port is idle and a credit is held
  generate(input);
  const bool ready = !input.pending.empty() && input.pending.front().cycle <= cycle_ &&
                     cycle_ >= input.nextSop;
  if (ready) {
    if (input.peerCredits == 0) {
      ++stats_.stallCycles[port];
    } else {
      --input.peerCredits;
      const int destination = input.pending.front().destination;
      input.pending.pop_front();
      Cell cell{};
      cell.input = port;
      cell.output = destination;
      cell.seq = input.nextSeq[destination]++;
      cell.sop = cycle_;
      cell.lastBeat = cycle_ + 3;
      cell.append = -1;
      cell.plane = -1;
      cell.bufferSlot = -1;
      cell.firstBeat = -1;
      cell.stripeFirstBeat = -1;
      const int id = int(cells_.size());
      cells_.push_back(cell);
      input.allocations.emplace_back(cycle_ + 1, id);
      input.appends.emplace_back(cell.lastBeat + kAppendDelay, id);
      input.nextSop = cycle_ + 4;
      ++stats_.cellsStarted;
    }
  }

  // one credit pulse per cycle, usable by the peer from the next cycle
  if (!input.credits.empty() && input.credits.front() <= cycle_) {
    input.credits.pop_front();
    ++input.peerCredits;
  }
}

// ----------------------------------------------------------------------------
// Output queue and reassembler
// ----------------------------------------------------------------------------
void Fabric::egress(int port)
{
  Output& output = outputs_[port];

  // no stripe slot may be written before its last occupant has released it
  for (const Stripe& stripe : output.stripes) {
    if (stripe.grantSlot * kSlotCycles + kPhaseFirstWrite != cycle_) continue;
    if (stripe.index < kStripeSlots) continue;
    if (output.releaseOf[size_t(stripe.index - kStripeSlots)] >= cycle_)
      error("stripe slot written while still held on output " + std::to_string(port));
  }

  if (output.stripes.empty()) return;
  Stripe& head = output.stripes.front();

  const int64_t countVisible = std::max(head.countVisible, output.lastPopPort + 2);
  const bool arrived = cycle_ >= head.arrived;
  const bool idle = cycle_ >= output.lastRead;
  const EgressHold& hold = config_.egressHold[port];
  const int64_t held = hold.period > 0 ? (cycle_ + 1) % hold.period - hold.from : -1;
  const bool credit = cycle_ + 1 >= config_.egressCreditFrom[port] && !(held >= 0 && held < hold.cycles);
  const bool countReady = countVisible <= cycle_ - 1;
  if (arrived && idle && credit && !countReady) ++stats_.countStallCycles;
  if (!(arrived && idle && credit && countReady)) return;

  // decision in this cycle, first read and cnt_pop in the next
  const int64_t firstRead = cycle_ + 1;
  stats_.countMarginMin = std::min(stats_.countMarginMin, cycle_ - (countVisible + 1));
  stats_.plane0MarginMin = std::min(stats_.plane0MarginMin, firstRead + 3 - (countVisible + 1));
  if (config_.trace)
    stats_.egressTrace.push_back({port, head.input, head.count, head.grantSlot, countVisible + 1,
                                  cycle_, firstRead});
  output.lastPopPort = firstRead;
  output.lastRead = firstRead + 4 * head.count - 1;
  const int64_t release = firstRead + 4 * head.count;
  output.releases.push_back(release);
  output.releaseOf[size_t(head.index)] = release;

  for (int p = 0; p < head.count; ++p) {
    if (firstRead + 4 * p + 3 <= head.arrived + p) error("plane word read before it was written");
    Cell& cell = cells_[size_t(head.cells[p])];
    cell.firstBeat = firstRead + 4 * p + kReadToEgress;
    cell.stripeFirstBeat = firstRead + kReadToEgress;
    if (cell.output != port) error("cell delivered to the wrong output");
    uint64_t& expected = output.expectedSeq[cell.input];
    if (cell.seq != expected) {
      std::ostringstream text;
      text << "flow " << cell.input << "->" << port << " order: got cell " << cell.seq
           << ", expected " << expected;
      error(text.str());
    }
    expected = cell.seq + 1;
    ++stats_.cellsDelivered;
    if (cell.firstBeat >= config_.warmup && cell.firstBeat < config_.cycles)
      ++stats_.cellsInWindow;
  }
  output.stripes.pop_front();
}

// ----------------------------------------------------------------------------
// End of run accounting
// ----------------------------------------------------------------------------
void Fabric::finish()
{
  // every started cell is delivered once or is still inside
  int64_t inside = 0;
  for (const auto& input : inputs_) {
    inside += int64_t(input.appends.size());
    for (const auto& flow : input.flows) inside += flow.count;
  }
  for (const auto& output : outputs_)
    for (const auto& stripe : output.stripes) inside += stripe.count;

  if (stats_.cellsDelivered + inside != stats_.cellsStarted) {
    std::ostringstream text;
    text << "cells lost or duplicated: started " << stats_.cellsStarted << ", delivered "
         << stats_.cellsDelivered << ", inside " << inside;
    error(text.str());
  }

  for (int i = 0; i < kPorts; ++i) {
    for (int d = 0; d < kPorts; ++d) {
      const uint64_t delivered = outputs_[d].expectedSeq[i];
      const uint64_t started = inputs_[i].nextSeq[d];
      if (delivered > started) error("flow delivered more cells than it sent");
    }
  }
}

}  // namespace fabmodel
