#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "generator.h"
#include "model.h"
#include "registers.h"
#include "rgmii_host.h"

namespace service {

// the testbench's tally, seen from here
struct Checks {
  std::function<void(bool, const std::string&)> check;
  std::function<void(int)> pass;
};

// register reads over Ethernet, false when unanswered or missing from the map
using RegisterRead = std::function<bool(uint32_t address, uint32_t& value, const std::string& what)>;

// peak and solver results of the sweep unit, as read at the pins
struct HwPeak {
  bool valid = false;
  unsigned significance = 0;
  bool sign = false;
  unsigned step = 0;
  uint32_t count = 0;
  int64_t delta = 0;
};

struct HwSolution {
  bool read = false;
  uint32_t status = 0;          // sweep status word after the analysis
  uint32_t frame = 0;           // frame number of the analysed half
  uint32_t cycles = 0;          // whole step cycles of the analysed frame
  std::vector<HwPeak> peaks;
  std::array<int32_t, pet::kModules> offset_register{};  // solved offset, sign-extended 16 bits
  std::array<uint32_t, pet::kModules> module_status{};
  std::array<int32_t, pet::kModules> delay_rounded{};
  std::array<int64_t, pet::kModules> x{};                // 36 bits, 2^-8 fine units
  std::array<int32_t, pet::kModules> offset_in_effect{};  // from the half's log
  bool converged() const { return (status >> 7) & 1; }
  unsigned sweeps() const { return (status >> 16) & 0x1FFF; }
  unsigned result() const { return (status >> 4) & 7; }
};

// the status word's analysis fields: result, converged, the four flags and the sweeps
constexpr uint32_t kAnalysisStatusMask = 0x1FFF0000u | 0xFF0u;

// the analysis of a half: its peaks and solved offsets read over Ethernet
bool read_solution(const RegisterRead& read, unsigned pairs, HwSolution& solution, const Checks& checks,
                   const std::string& label);

// the words of the model's analysis, as the registers show them
HwSolution expected_solution(const pet::Analysis& analysis, uint32_t frame);

// every peak and solver word against the model's analysis; returns the differing count
int compare_solution(const HwSolution& hardware, const pet::Analysis& model, const std::string& label,
                     const Checks& checks);

// every bin of the used sweep range of one half, asked for pair by pair and sign by sign
bool read_sweep_bins(eth_sim::EthHost& host, int half, unsigned pairs, unsigned count,
                     std::map<uint32_t, uint32_t>& bins, const Checks& checks, const std::string& label);

// bins read at the pins against the model's frame, every used bin; returns the differing count
int compare_sweep_bins(const std::map<uint32_t, uint32_t>& hardware, const pet::FrameResult& frame, unsigned pairs,
                       unsigned count, const std::string& label, const Checks& checks);

// The planted offsets, relative to module 0, less the offsets already loaded, must be found by
// the solver within one delay step. Returns the worst error in steps.
double check_recovery(const pet::GenConfig& gen, const pet::ModelConfig& config, const HwSolution& solution,
                      const std::vector<unsigned>& unsolved, const std::string& label, const Checks& checks);

// Clinical run on corrected offsets: for each pair the prompts' time differences, oriented from
// the pair's first module to its second, peak within one delay step of zero.
struct PromptPeak {
  unsigned pair = 0;
  uint64_t prompts = 0;
  int mode_bin = 0;
  double centroid = 0;
};

std::vector<PromptPeak> prompt_peaks(const std::vector<pet::PromptEvent>& events, unsigned nfov, unsigned step);

// the words read, for the run folder
void write_solution(const std::string& path, const HwSolution& solution);

// solved offset registers as "offset.M = value" lines, read back by the clinical case
void write_solved_offsets(const std::string& path, const std::array<int32_t, pet::kModules>& registers);
std::vector<std::string> read_solved_offsets(const std::string& path);

}  // namespace service
