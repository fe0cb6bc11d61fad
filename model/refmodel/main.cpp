// ============================================================================
// main.cpp  Command line of the fabric model
// ============================================================================
#include "commands.hpp"
#include "scenarios.hpp"

#include <cstdio>
#include <cstdlib>
#include <iostream>
#include <sstream>

namespace fabmodel {

namespace {

bool parseIterations(const std::string& text, std::array<int, 3>& iterations)
{
  std::istringstream stream(text);
  char comma1 = 0;
  char comma2 = 0;
  stream >> iterations[0] >> comma1 >> iterations[1] >> comma2 >> iterations[2];
  return !stream.fail() && comma1 == ',' && comma2 == ',';
}

void usage()
{
  std::cerr << "usage: fabmodel run [--match adopted|first] [--depth N] [--timeout N] [--iter A,F,P]\n"
               "                    [--workload NAME] [--seed N] [--cycles N]\n"
               "       fabmodel study [--threads N] [--cycles N] [--seeds N] [--out DIR]\n"
               "       fabmodel check\n"
               "workloads: fixed-uniform random-uniform fixed-pattern random-pattern\n";
}

}  // namespace

// ----------------------------------------------------------------------------
// One sustained run
// ----------------------------------------------------------------------------
int runCommand(const std::vector<std::string>& arguments)
{
  Config config;
  Workload workload = Workload::FixedUniform;

  for (size_t k = 0; k < arguments.size(); ++k) {
    const std::string& name = arguments[k];
    if (k + 1 >= arguments.size()) {
      usage();
      return 2;
    }
    const std::string& value = arguments[++k];
    if (name == "--depth") {
      config.depth = std::atoi(value.c_str());
    } else if (name == "--timeout") {
      config.timeout = std::atoi(value.c_str());
    } else if (name == "--iter") {
      if (!parseIterations(value, config.iterations)) {
        usage();
        return 2;
      }
    } else if (name == "--workload") {
      if (!parseWorkload(value, workload)) {
        usage();
        return 2;
      }
    } else if (name == "--seed") {
      config.seed = std::strtoull(value.c_str(), nullptr, 10);
    } else if (name == "--pressure") {
      config.pressure = std::atoi(value.c_str());
    } else if (name == "--partial-by-count") {
      config.options.partialByCount = value == "1";
    } else if (name == "--aged-in-full") {
      config.options.agedInFull = value == "1";
    } else if (name == "--match") {
      if (value == "first") {
        useFirstSpecifiedMatch(config);
      } else if (value != "adopted") {
        usage();
        return 2;
      }
    } else if (name == "--cycles") {
      config.cycles = std::atoll(value.c_str());
    } else {
      usage();
      return 2;
    }
  }

  Fabric fabric(config);
  applyWorkload(fabric, config, workload);
  fabric.run();
  const Stats& stats = fabric.stats();

  std::printf("workload            %s\n", workloadName(workload));
  std::printf("depth               %d\n", config.depth);
  std::printf("timeout             %d\n", config.timeout);
  std::printf("iterations          %d,%d,%d\n", config.iterations[0], config.iterations[1],
              config.iterations[2]);
  std::printf("cycles              %lld\n", (long long)config.cycles);
  std::printf("stall cycles        %lld\n", (long long)stats.totalStalls());
  std::printf("occupancy mean      %.2f\n", stats.meanOccupancy());
  std::printf("occupancy worst     %d\n", stats.worstOccupancy());
  std::printf("throughput          %.1f Gb/s\n", stats.throughputGbps(config.cycles - config.warmup));
  std::printf("match               %s\n", config.options.agedInFull ? "aged in full pass" : "three passes");
  std::printf("stripes             %lld (aged %lld, full %lld, partial %lld)\n",
              (long long)stats.stripes, (long long)stats.stripesByPass[0],
              (long long)stats.stripesByPass[1], (long long)stats.stripesByPass[2]);
  const int64_t cellsTaken = stats.cellsByPass[0] + stats.cellsByPass[1] + stats.cellsByPass[2];
  std::printf("cells per stripe    %.2f\n", stats.stripes ? double(cellsTaken) / double(stats.stripes) : 0.0);
  std::printf("stripe wait         mean %.1f, worst %lld cycles\n",
              stats.stripes ? stats.waitSum / double(stats.stripes) : 0.0, (long long)stats.waitMax);
  std::printf("aged wait           worst %lld slots\n", (long long)stats.agedWaitMax);
  std::printf("masked snapshots    %lld\n", (long long)stats.maskedSnapshots);
  std::printf("count stall cycles  %lld\n", (long long)stats.countStallCycles);
  std::printf("count margin        %lld cycles, %lld to the end of plane 0\n",
              (long long)stats.countMarginMin, (long long)stats.plane0MarginMin);
  std::printf("errors              %lld\n", (long long)stats.errors);
  for (const auto& message : stats.messages) std::printf("  %s\n", message.c_str());
  return stats.errors == 0 ? 0 : 1;
}

}  // namespace fabmodel

int main(int argc, char** argv)
{
  if (argc < 2) {
    fabmodel::usage();
    return 2;
  }
  const std::string command = argv[1];
  std::vector<std::string> arguments(argv + 2, argv + argc);
  if (command == "run") return fabmodel::runCommand(arguments);
  if (command == "study") return fabmodel::studyCommand(arguments);
  if (command == "check") return fabmodel::checkCommand(arguments);
  fabmodel::usage();
  return 2;
}
