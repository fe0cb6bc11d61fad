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
  if (argc != 4) {
    std::cerr << "usage: match_compare ITER_AGED ITER_FULL ITER_PARTIAL < records\n";
    return 2;
  }
  const std::array<int, 3> iterations = {std::stoi(argv[1]), std::stoi(argv[2]), std::stoi(argv[3])};
  std::string line;
  long slots = 0;
  long grants = 0;
  long mismatches = 0;

  while (std::getline(std::cin, line)) {
    std::istringstream fields(line);
    int rr = 0;
    int acceptRr = 0;
    std::string mask;
    std::string aged;
    std::string weight;
    std::string partial;
    fields >> rr >> acceptRr >> mask >> aged >> weight >> partial;

    std::array<int, kPorts> granted{};
    for (auto& port : granted) fields >> port;
    std::array<int, 3> counted{};
    for (auto& count : counted) fields >> count;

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

    // reference match and its counts, in a slot with the same rr and accept_rr
    const int64_t slot = int64_t(kPorts) * acceptRr + rr;
    const MatchResult result = match(requests, masked, slot, iterations);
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

    ++slots;
    if (!same) {
      ++mismatches;
      if (mismatches <= 5) std::cout << "MISMATCH record " << slots << ": " << line << "\n";
    }
  }

  std::cout << "records " << slots << ", grants " << grants << ", mismatches " << mismatches << "\n";
  return (mismatches == 0 && slots > 0) ? 0 : 1;
}
