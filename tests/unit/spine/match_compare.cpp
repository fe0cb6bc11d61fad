// ============================================================================
// match_compare.cpp  Matcher slot records against the reference match
// ============================================================================
#include "fabric_model.hpp"

#include <iostream>
#include <sstream>
#include <string>

using namespace fabmodel;

int main(int argc, char** argv)
{
  // iterations of the aged, full and partial passes, as in fab_pkg
  if (argc < 4 || argc > 5) {
    std::cerr << "usage: match_compare ITER_AGED ITER_FULL ITER_PARTIAL [--no-urgency] < records\n";
    return 2;
  }
  const std::array<int, 3> iterations = {std::stoi(argv[1]), std::stoi(argv[2]), std::stoi(argv[3])};
  MatchOptions options;
  options.urgency = argc != 5;
  MatchOptions rotation;
  rotation.urgency = false;

  std::string line;
  long records = 0;
  long grants = 0;
  long mismatches = 0;
  long urgentRequests = 0;
  long urgentTies = 0;
  long decidedByUrgency = 0;

  // Waits and urgency are carried from record to record, one record a slot from the reset
  // release on. The recorded grants restart the waits, so one mismatch does not spread.
  Requests previous;
  MatchResult previousMatch;
  previousMatch.output.fill(-1);
  int64_t expectedSlot = 0;

  while (std::getline(std::cin, line)) {
    std::istringstream fields(line);
    int64_t slot = 0;
    int rr = 0;
    int acceptRr = 0;
    std::string mask;
    std::string aged;
    std::string weight;
    std::string partial;
    fields >> slot >> rr >> acceptRr >> mask >> aged >> weight >> partial;

    std::array<int, kPorts> granted{};
    for (auto& port : granted) fields >> port;
    std::array<int, 3> counted{};
    for (auto& count : counted) fields >> count;
    ++records;

    // a gap would lose the wait starts, and the rotation must follow the slot number
    if (!fields || slot != expectedSlot || rr != slot % kPorts || acceptRr != slot / kPorts % kPorts) {
      std::cout << "BAD RECORD " << records << ", expected slot " << expectedSlot << ": " << line << "\n";
      return 1;
    }
    ++expectedSlot;

    // requests as the snapshot held them
    Requests requests;
    std::array<bool, kPorts> masked{};
    const int maskBits = std::stoi(mask, nullptr, 16);
    for (int d = 0; d < kPorts; ++d) masked[d] = (maskBits >> d) & 1;
    for (int i = 0; i < kPorts; ++i) {
      for (int d = 0; d < kPorts; ++d) {
        const size_t n = size_t(kPorts * i + d);
        requests.aged[i][d] = uint8_t(aged[n] - '0');
        requests.weight[i][d] = uint8_t(std::stoi(weight.substr(n, 1), nullptr, 16));
        requests.partial[i][d] = uint8_t(partial[n] - '0');
      }
    }

    // the match of slot n uses the snapshot that ends slot n - 1
    startWaits(requests, previous, previousMatch, slot - 1);
    const MatchResult result = match(requests, masked, slot, iterations, options);
    previous = requests;
    previousMatch.output = granted;

    // ties between urgent requests at unmasked outputs, at the outputs and at the inputs
    for (int k = 0; k < kPorts; ++k) {
      int atOutput = 0;
      int atInput = 0;
      for (int j = 0; j < kPorts; ++j) {
        atOutput += requests.urgent[j][k] && !masked[k];
        atInput += requests.urgent[k][j] && !masked[j];
        urgentRequests += requests.urgent[j][k];
      }
      urgentTies += (atOutput > 1) + (atInput > 1);
    }
    if (match(requests, masked, slot, iterations, rotation).output != result.output) ++decidedByUrgency;

    std::array<int, 3> expected{};
    bool same = true;
    for (int i = 0; i < kPorts; ++i) {
      if (result.output[i] != granted[i]) same = false;
      if (result.output[i] >= 0) {
        ++expected[size_t(result.pass[i])];
        ++grants;
      }
    }
    if (expected != counted) same = false;

    if (!same) {
      ++mismatches;
      if (mismatches <= 5) std::cout << "MISMATCH record " << records << ": " << line << "\n";
    }
  }

  std::cout << "records " << records << ", grants " << grants << ", urgent requests " << urgentRequests
            << ", urgent ties " << urgentTies << ", matches changed by urgency " << decidedByUrgency
            << ", mismatches " << mismatches << "\n";
  return (mismatches == 0 && records > 0) ? 0 : 1;
}
