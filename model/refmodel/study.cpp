// ============================================================================
// study.cpp  Buffer, timeout and iteration study of the fabric
// ============================================================================
#include "commands.hpp"
#include "scenarios.hpp"

#include <atomic>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <string>
#include <sys/stat.h>
#include <thread>

namespace fabmodel {

namespace {

const std::array<Workload, 4> kWorkloads{Workload::FixedUniform, Workload::RandomUniform,
                                         Workload::FixedPattern, Workload::RandomPattern};

struct Summary {
  int64_t stalls = 0;
  int worst = 0;
  double mean = 0;
  double gbps = 0;
  int64_t waitMax = 0;
  int64_t agedWaitMax = 0;
  double cellsPerStripe = 0;
  int64_t errors = 0;
};

struct Setting {
  std::string name;
  Config config;
};

void runParallel(std::vector<std::function<void()>>& tasks, int threads)
{
  std::atomic<size_t> next{0};
  auto worker = [&]() {
    for (size_t k = next++; k < tasks.size(); k = next++) tasks[k]();
  };
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; ++t) pool.emplace_back(worker);
  for (auto& thread : pool) thread.join();
}

// every workload over the seeds, one summary per workload
void sweepSetting(const Config& config, int seeds,
                                    std::vector<std::function<void()>>& tasks,
                                    std::vector<Summary>& runs)
{
  const size_t first = runs.size();
  runs.resize(first + kWorkloads.size() * size_t(seeds));
  for (size_t w = 0; w < kWorkloads.size(); ++w) {
    for (int seed = 1; seed <= seeds; ++seed) {
      const size_t slot = first + w * size_t(seeds) + size_t(seed - 1);
      tasks.push_back([&runs, config, w, seed, slot]() {
        Config local = config;
        local.seed = uint64_t(seed);
        Fabric fabric(local);
        applyWorkload(fabric, local, kWorkloads[w]);
        fabric.run();
        const Stats& stats = fabric.stats();
        Summary summary;
        summary.stalls = stats.totalStalls();
        summary.worst = stats.worstOccupancy();
        summary.mean = stats.meanOccupancy();
        summary.gbps = stats.throughputGbps(local.cycles - local.warmup);
        summary.waitMax = stats.waitMax;
        summary.agedWaitMax = stats.agedWaitMax;
        const int64_t cells = stats.cellsByPass[0] + stats.cellsByPass[1] + stats.cellsByPass[2];
        summary.cellsPerStripe = stats.stripes ? double(cells) / double(stats.stripes) : 0;
        summary.errors = stats.errors;
        runs[slot] = summary;
      });
    }
  }
}

std::array<Summary, 4> collect(const std::vector<Summary>& runs, size_t first, int seeds)
{
  std::array<Summary, 4> result{};
  for (size_t w = 0; w < kWorkloads.size(); ++w) {
    Summary& total = result[w];
    for (int seed = 0; seed < seeds; ++seed) {
      const Summary& run = runs[first + w * size_t(seeds) + size_t(seed)];
      total.stalls += run.stalls;
      total.worst = std::max(total.worst, run.worst);
      total.mean += run.mean / seeds;
      total.gbps += run.gbps / seeds;
      total.waitMax = std::max(total.waitMax, run.waitMax);
      total.agedWaitMax = std::max(total.agedWaitMax, run.agedWaitMax);
      total.cellsPerStripe += run.cellsPerStripe / seeds;
      total.errors += run.errors;
    }
  }
  return result;
}

std::string iterationText(const Config& config)
{
  return std::to_string(config.iterations[0]) + "," + std::to_string(config.iterations[1]) + "," +
         std::to_string(config.iterations[2]);
}

void print(FILE* file, const char* format, ...) __attribute__((format(printf, 2, 3)));
void print(FILE* file, const char* format, ...)
{
  va_list arguments;
  va_start(arguments, format);
  va_list copy;
  va_copy(copy, arguments);
  std::vfprintf(stdout, format, arguments);
  va_end(arguments);
  if (file) std::vfprintf(file, format, copy);
  va_end(copy);
}

}  // namespace

// ----------------------------------------------------------------------------
// Study
// ----------------------------------------------------------------------------
int studyCommand(const std::vector<std::string>& arguments)
{
  int threads = 4;
  int seeds = 5;
  int64_t cycles = 100000;
  std::string out = "build/refmodel/r1";
  for (size_t k = 0; k + 1 < arguments.size(); k += 2) {
    if (arguments[k] == "--threads") threads = std::max(1, std::atoi(arguments[k + 1].c_str()));
    else if (arguments[k] == "--seeds") seeds = std::max(1, std::atoi(arguments[k + 1].c_str()));
    else if (arguments[k] == "--cycles") cycles = std::atoll(arguments[k + 1].c_str());
    else if (arguments[k] == "--out") out = arguments[k + 1];
  }
  mkdir(out.c_str(), 0755);
  FILE* report = std::fopen((out + "/study.txt").c_str(), "w");
  FILE* csv = std::fopen((out + "/sweep.csv").c_str(), "w");
  if (!report || !csv) {
    std::fprintf(stderr, "cannot write to %s\n", out.c_str());
    return 2;
  }

  Config base;
  base.cycles = cycles;

  // timeout and iteration sweep, first for the match as first specified, then the adopted one
  const std::vector<std::array<int, 3>> iterationSets{{1, 2, 1}, {1, 3, 0}, {0, 3, 1}, {2, 1, 1}, {1, 1, 2}};
  const std::vector<int> timeouts{1, 2, 4, 8, 16, 32};
  const std::vector<int> depths{32, 24};
  std::vector<Setting> sweep;
  for (bool adopted : {false, true}) {
    for (int depth : depths) {
      for (const auto& iterations : iterationSets) {
        if (adopted && iterations != iterationSets.front()) continue;
        for (int timeout : timeouts) {
          Config config = base;
          config.depth = depth;
          config.timeout = timeout;
          if (!adopted) {
            useFirstSpecifiedMatch(config);
            config.iterations = iterations;
          }
          sweep.push_back({adopted ? "adopted" : "first", config});
        }
      }
    }
  }

  // variants of the match at timeout 16
  std::vector<Setting> attempts;
  auto attempt = [&](const std::string& name, std::array<int, 3> iterations, bool byCount,
                     bool agedInFull, int pressure, int depth) {
    Config config = base;
    config.iterations = iterations;
    config.options.partialByCount = byCount;
    config.options.agedInFull = agedInFull;
    config.pressure = pressure;
    config.depth = depth;
    attempts.push_back({name, config});
  };
  attempt("as first specified",      {1, 2, 1}, false, false, 0,  32);
  attempt("pressure aging at 28",    {1, 2, 1}, false, false, 28, 32);
  attempt("partial key = count",     {1, 2, 1}, true,  false, 0,  32);
  attempt("aged in full pass",       {0, 2, 2}, false, true,  0,  32);
  attempt("adopted",                 {0, 2, 2}, true,  true,  0,  32);
  attempt("as first specified",      {1, 2, 1}, false, false, 0,  24);
  attempt("aged in full pass",       {0, 2, 2}, false, true,  0,  24);
  attempt("adopted",                 {0, 2, 2}, true,  true,  0,  24);

  std::vector<std::function<void()>> tasks;
  std::vector<Summary> runs;
  runs.reserve((sweep.size() + attempts.size()) * kWorkloads.size() * size_t(seeds));
  std::vector<size_t> sweepFirst;
  for (const auto& setting : sweep) {
    sweepFirst.push_back(runs.size());
    sweepSetting(setting.config, seeds, tasks, runs);
  }
  std::vector<size_t> attemptFirst;
  for (const auto& setting : attempts) {
    attemptFirst.push_back(runs.size());
    sweepSetting(setting.config, seeds, tasks, runs);
  }

  // trickle against full stripes, both matches
  const std::vector<int> trickleTimeouts{0, 1, 16, 32, 255};
  const std::vector<int> trickleGaps{5, 8, 16, 32};
  std::vector<std::pair<std::string, Config>> trickleMatches;
  {
    Config first = base;
    useFirstSpecifiedMatch(first);
    trickleMatches.push_back({"first 1,2,1", first});
    trickleMatches.push_back({"adopted 0,2,2", base});
  }
  std::vector<TrickleResult> trickles(trickleMatches.size() * trickleTimeouts.size() * trickleGaps.size());
  {
    size_t slot = 0;
    for (const auto& entry : trickleMatches) {
      for (int timeout : trickleTimeouts) {
        for (int gap : trickleGaps) {
          const Config config = entry.second;
          tasks.push_back([&trickles, config, timeout, gap, slot]() {
            trickles[slot] = runTrickle(config, timeout, gap);
          });
          ++slot;
        }
      }
    }
  }

  runParallel(tasks, threads);

  // ----------------------------------------------------------------------------
  // Sweep tables
  // ----------------------------------------------------------------------------
  std::fprintf(csv, "match,depth,iterations,timeout,workload,stalls,worst,mean,gbps,wait_max,aged_wait_max,cells_per_stripe,errors\n");
  int64_t totalErrors = 0;
  for (const char* match : {"first", "adopted"}) {
    print(report, "R1 sweep, %s match: stall cycles over %d seeds x %lld cycles x 8 ports / worst occupancy\n",
          match, seeds, (long long)cycles);
    for (int depth : depths) {
      print(report, "\ndepth %d\n", depth);
      print(report, "%-8s %-7s", "iter", "timeout");
      for (Workload w : kWorkloads) print(report, " %16s", workloadName(w));
      print(report, " %8s\n", "wait");
      for (size_t k = 0; k < sweep.size(); ++k) {
        const Config& config = sweep[k].config;
        if (config.depth != depth || sweep[k].name != match) continue;
        const auto result = collect(runs, sweepFirst[k], seeds);
        print(report, "%-8s %-7d", iterationText(config).c_str(), config.timeout);
        int64_t waitMax = 0;
        for (size_t w = 0; w < kWorkloads.size(); ++w) {
          print(report, " %10lld / %3d", (long long)result[w].stalls, result[w].worst);
          waitMax = std::max(waitMax, result[w].waitMax);
          totalErrors += result[w].errors;
          std::fprintf(csv, "%s,%d,\"%s\",%d,%s,%lld,%d,%.2f,%.1f,%lld,%lld,%.3f,%lld\n", match, depth,
                       iterationText(config).c_str(), config.timeout, workloadName(kWorkloads[w]),
                       (long long)result[w].stalls, result[w].worst, result[w].mean, result[w].gbps,
                       (long long)result[w].waitMax, (long long)result[w].agedWaitMax,
                       result[w].cellsPerStripe,
                       (long long)result[w].errors);
        }
        print(report, " %8lld\n", (long long)waitMax);
      }
    }
    print(report, "\n");
  }

  // ----------------------------------------------------------------------------
  // Match variants
  // ----------------------------------------------------------------------------
  print(report, "Match variants at timeout 16: stall cycles / worst occupancy / mean occupancy, worst stripe wait in cycles, "
                "worst aged wait in slots\n");
  print(report, "%-24s %-5s %-6s %-7s", "setting", "depth", "iter", "timeout");
  for (Workload w : kWorkloads) print(report, " %22s", workloadName(w));
  print(report, " %6s %5s %7s\n", "wait", "aged", "Gb/s");
  for (size_t k = 0; k < attempts.size(); ++k) {
    const Config& config = attempts[k].config;
    const auto result = collect(runs, attemptFirst[k], seeds);
    print(report, "%-24s %-5d %-6s %-7d", attempts[k].name.c_str(), config.depth,
          iterationText(config).c_str(), config.timeout);
    int64_t waitMax = 0;
    int64_t agedWaitMax = 0;
    for (size_t w = 0; w < kWorkloads.size(); ++w) {
      print(report, " %10lld / %2d / %4.1f", (long long)result[w].stalls, result[w].worst, result[w].mean);
      waitMax = std::max(waitMax, result[w].waitMax);
      agedWaitMax = std::max(agedWaitMax, result[w].agedWaitMax);
      totalErrors += result[w].errors;
    }
    print(report, " %6lld %5lld %7.1f\n", (long long)waitMax, (long long)agedWaitMax, result[0].gbps);
  }

  // ----------------------------------------------------------------------------
  // Trickle
  // ----------------------------------------------------------------------------
  print(report, "\nR4 trickle: 7 inputs 1 cell to output 3 every 7 slots, input 1 one cell every GAP cycles "
                "to output 3, depth 32\n");
  print(report, "%-20s %-7s %-4s %12s %10s %13s %13s %14s %8s\n", "match", "timeout", "gap",
        "port1 stalls", "port1 occ", "port1 wait", "trickle wait", "worst wait", "Gb/s");
  {
    size_t slot = 0;
    for (const auto& entry : trickleMatches) {
      for (size_t t = 0; t < trickleTimeouts.size(); ++t) {
        for (size_t g = 0; g < trickleGaps.size(); ++g) {
          const TrickleResult& r = trickles[slot++];
          print(report, "%-20s %-7d %-4d %12lld %10d %13lld %13lld %14lld %8.1f\n", entry.first.c_str(),
                r.timeout, r.gap, (long long)r.port1Stalls, r.port1Occupancy, (long long)r.port1WaitMax,
                (long long)r.trickleWaitMax, (long long)r.waitMax, r.output3Gbps);
          totalErrors += r.errors;
        }
      }
    }
  }

  // ----------------------------------------------------------------------------
  // Count FIFO arrival
  // ----------------------------------------------------------------------------
  print(report, "\nR5 counts: output 2 gets 1 then 4 cells, output 3 gets 4 then 1, in consecutive slots\n");
  for (bool backlogged : {false, true}) {
    const CountResult result = runCounts(base, backlogged);
    print(report, "%s\n", backlogged ? "egress credits held until cycle 400 (stripes back to back)"
                                     : "egress credits free");
    print(report, "  %-6s %-5s %-5s %-10s %-16s %-9s %-10s %-7s %-13s\n", "output", "input", "count",
          "grant slot", "count in reg", "decision", "first read", "margin", "plane 0 margin");
    for (const auto& record : result.stats.egressTrace) {
      print(report, "  %-6d %-5d %-5d %-10lld %-16lld %-9lld %-10lld %-7lld %-13lld\n", record.output,
            record.input, record.count, (long long)record.grantSlot, (long long)record.countInRegister,
            (long long)record.decision, (long long)record.firstRead,
            (long long)(record.decision - record.countInRegister),
            (long long)(record.firstRead + 3 - record.countInRegister));
    }
    print(report, "  count stall cycles %lld, errors %lld\n", (long long)result.stats.countStallCycles,
          (long long)result.stats.errors);
    totalErrors += result.stats.errors;
  }

  // ----------------------------------------------------------------------------
  // Latency
  // ----------------------------------------------------------------------------
  print(report, "\nStripe latency, one full stripe into an empty fabric, last ingress beat to first egress beat\n");
  print(report, "%-6s %-22s %-22s %-22s\n", "phase", "0,2,2 stripe / cell", "0,2,0 stripe / cell",
        "first 1,2,1 stripe / cell");
  int64_t worst = 0;
  int64_t worstFullOnly = 0;
  int64_t worstFirst = 0;
  Config fullOnly = base;
  fullOnly.iterations = {0, 2, 0};
  Config first = base;
  useFirstSpecifiedMatch(first);
  for (int phase = 0; phase < kSlotCycles; ++phase) {
    const LatencyResult r = runLatency(base, phase);
    const LatencyResult f = runLatency(fullOnly, phase);
    const LatencyResult original = runLatency(first, phase);
    print(report, "%-6d %9lld / %-10lld %9lld / %-10lld %9lld / %-10lld\n", r.phase,
          (long long)r.stripeLatency, (long long)r.cellLatency, (long long)f.stripeLatency,
          (long long)f.cellLatency, (long long)original.stripeLatency, (long long)original.cellLatency);
    worst = std::max(worst, r.stripeLatency);
    worstFullOnly = std::max(worstFullOnly, f.stripeLatency);
    worstFirst = std::max(worstFirst, original.stripeLatency);
    totalErrors += r.errors + f.errors + original.errors;
  }
  print(report, "FIGURE stripe_latency_cycles %lld\n", (long long)worst);
  print(report, "worst with full stripes only: %lld\n", (long long)worstFullOnly);
  print(report, "worst with the first match: %lld\n", (long long)worstFirst);
  print(report, "\nmodel errors over the study: %lld\n", (long long)totalErrors);

  std::fclose(report);
  std::fclose(csv);
  return totalErrors == 0 ? 0 : 1;
}

}  // namespace fabmodel
