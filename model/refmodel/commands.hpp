// ============================================================================
// commands.hpp  Entry points of the fabmodel program
// ============================================================================
#pragma once

#include <string>
#include <vector>

namespace fabmodel {

int runCommand(const std::vector<std::string>& arguments);
int studyCommand(const std::vector<std::string>& arguments);
int checkCommand(const std::vector<std::string>& arguments);

}  // namespace fabmodel
