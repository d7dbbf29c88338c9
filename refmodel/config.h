#pragma once

#include <string>
#include <utility>
#include <vector>

#include "generator.h"
#include "model.h"

namespace pet {

// One test case file drives both the generator and the model. Lines are
// key = value; '#' starts a comment. Keys that begin with "check" or "top." belong to the
// statistical checks or the top-level testbench and are kept, in file order, in checks. Any other unknown
// key or a bad value throws std::runtime_error with the file and line.
struct CaseConfig {
  GenConfig gen;
  ModelConfig model;
  std::vector<std::pair<std::string, std::string>> checks;
};

CaseConfig load_case(const std::string& path);
CaseConfig parse_case(const std::string& text, const std::string& name = "<text>");
void apply_setting(CaseConfig& config, const std::string& key, const std::string& value);

}  // namespace pet
