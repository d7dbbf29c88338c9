#include "service.h"

#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace service {

namespace {

std::string hex(uint64_t value) {
  char text[24];
  std::snprintf(text, sizeof text, "0x%" PRIx64, value);
  return text;
}

}  // namespace

bool read_sweep_bins(eth_sim::EthHost& host, int half, unsigned pairs, unsigned count,
                     std::map<uint32_t, uint32_t>& bins, const Checks& checks, const std::string& label) {
  bool complete = true;
  for (unsigned pair = 0; pair < pairs; ++pair)
    for (unsigned sign = 0; sign < 2; ++sign) {
      uint32_t first = pet::service_bin(false, pair, sign != 0, 0);
      std::vector<eth_sim::Response> datagrams;
      bool ok = host.readout(half, first, count, datagrams);
      uint32_t received = 0;
      for (const eth_sim::Response& datagram : datagrams) {
        ok &= datagram.status == eth_sim::OK && (datagram.flags & 1);
        for (size_t i = 0; i < datagram.bins.size(); ++i) {
          uint32_t position = datagram.argument0 + static_cast<uint32_t>(i);
          bins[(static_cast<uint32_t>(half) << 19) | position] = datagram.bins[i];
          ++received;
        }
      }
      if (!ok || received != count) {
        complete = false;
        checks.check(false, label + ": readout of pair " + std::to_string(pair) + " sign " + std::to_string(sign) +
                                " gave " + std::to_string(received) + " of " + std::to_string(count) + " bins");
      }
    }
  return complete;
}

int compare_sweep_bins(const std::map<uint32_t, uint32_t>& hardware, const pet::FrameResult& frame, unsigned pairs,
                       unsigned count, const std::string& label, const Checks& checks) {
  std::map<uint32_t, uint32_t> expected(frame.bins.begin(), frame.bins.end());
  int differ = 0;
  int matched = 0;
  int missing = 0;
  for (unsigned pair = 0; pair < pairs; ++pair)
    for (unsigned sign = 0; sign < 2; ++sign)
      for (unsigned step = 0; step < count; ++step) {
        uint32_t bin = pet::service_bin(frame.parity, pair, sign != 0, step);
        auto model = expected.find(bin);
        uint32_t want = model == expected.end() ? 0 : model->second;
        auto found = hardware.find(bin);
        if (found == hardware.end()) {
          ++missing;
          continue;
        }
        if (found->second == want) {
          ++matched;
          continue;
        }
        if (differ++ < 5)
          checks.check(false, label + " sweep bin " + hex(bin) + " (pair " + std::to_string(pair) + ", sign " +
                                  std::to_string(sign) + ", step " + std::to_string(step) + ") reads " +
                                  std::to_string(found->second) + ", model " + std::to_string(want));
      }
  // the model never counts outside the swept range
  for (const auto& bin : expected) {
    unsigned pair = (bin.first >> 12) & 0x7F;
    unsigned step = bin.first & 0x7FF;
    if ((pair >= pairs || step >= count) && differ++ < 5)
      checks.check(false, label + " model bin " + hex(bin.first) + " lies outside the swept range");
  }
  checks.check(missing == 0, label + ": " + std::to_string(missing) + " sweep bins not read");
  if (differ > 5) checks.check(false, label + ": " + std::to_string(differ) + " sweep bins differ in all");
  checks.pass(matched);
  std::printf("%s: %d sweep bins equal to the model, %d differ, %d not read\n", label.c_str(), matched, differ,
              missing);
  return differ;
}

bool read_solution(const RegisterRead& read, unsigned pairs, HwSolution& solution, const Checks& checks,
                   const std::string& label) {
  bool ok = read(top::kSweepStatus.address, solution.status, "sweep status");
  ok &= read(top::kSweepAnalysedFrame.address, solution.frame, "analysed frame");
  ok &= read(top::kSweepCycles.address, solution.cycles, "analysed cycles");
  solution.peaks.assign(pairs, HwPeak());
  for (unsigned pair = 0; pair < pairs && ok; ++pair) {
    uint32_t word = 0;
    uint32_t count = 0;
    uint32_t delta = 0;
    ok &= read(top::kPeakBase + pair, word, "peak") && read(top::kPeakCountBase + pair, count, "peak count") &&
          read(top::kPeakDeltaBase + pair, delta, "peak delta");
    HwPeak& peak = solution.peaks[pair];
    peak.valid = (word >> 31) & 1;
    peak.significance = (word >> 12) & 15;
    peak.sign = (word >> 11) & 1;
    peak.step = word & 0x7FF;
    peak.count = count;
    peak.delta = static_cast<int32_t>(delta);
    checks.check((word & 0x7FFF0000u) == 0, label + " pair " + std::to_string(pair) + " peak word " + hex(word) +
                                                " has bits outside valid, significance, sign and step");
  }
  for (unsigned m = 0; m < pet::kModules && ok; ++m) {
    uint32_t offset = 0;
    uint32_t status = 0;
    uint32_t rounded = 0;
    uint32_t low = 0;
    uint32_t high = 0;
    uint32_t copy = 0;
    ok &= read(top::kSolvedOffsetBase + m, offset, "solved offset") &&
          read(top::kModuleStatusBase + m, status, "module status") &&
          read(top::kRoundedDelayBase + m, rounded, "rounded delay") && read(top::kSolverXLowBase + m, low, "x low") &&
          read(top::kSolverXHighBase + m, high, "x high") && read(top::kOffsetCopyBase + m, copy, "offset in effect");
    // the solved offset has the clinical offset register's format
    int32_t extended = static_cast<int16_t>(offset & 0xFFFF);
    checks.check(static_cast<uint32_t>(extended) == offset,
                 label + " module " + std::to_string(m) + " solved offset " + hex(offset) + " is not sign-extended");
    checks.check(static_cast<uint32_t>(static_cast<int32_t>(static_cast<int16_t>(copy & 0xFFFF))) == copy,
                 label + " module " + std::to_string(m) + " offset in effect " + hex(copy) + " is not sign-extended");
    int32_t upper = static_cast<int32_t>(high);
    checks.check(upper >= -8 && upper <= 7, label + " module " + std::to_string(m) + " x high word " + hex(high) +
                                                " is not a sign-extended 4-bit value");
    solution.offset_register[m] = extended;
    solution.module_status[m] = status;
    solution.delay_rounded[m] = static_cast<int32_t>(rounded);
    solution.x[m] = static_cast<int64_t>(static_cast<uint64_t>(static_cast<int64_t>(upper)) << 32 | low);
    solution.offset_in_effect[m] = static_cast<int32_t>(static_cast<int16_t>(copy & 0xFFFF));
  }
  solution.read = ok;
  checks.check(ok, label + ": peaks and solved offsets not read in full");
  return ok;
}

HwSolution expected_solution(const pet::Analysis& analysis, uint32_t frame) {
  HwSolution solution;
  const pet::SolverResult& solver = analysis.solver;
  solution.read = true;
  solution.status = analysis.status_word();
  solution.frame = frame;
  solution.cycles = analysis.cycles;
  for (const pet::PeakResult& peak : analysis.peaks)
    solution.peaks.push_back({peak.valid, peak.significance, peak.sign, peak.step, peak.count, peak.delta});
  for (unsigned m = 0; m < pet::kModules; ++m) {
    solution.offset_register[m] = solver.offset_register[m];
    solution.module_status[m] = static_cast<uint32_t>(solver.status[m]);
    solution.delay_rounded[m] = solver.delay_rounded[m];
    solution.x[m] = solver.x[m];
    solution.offset_in_effect[m] = solver.offset_in_effect[m];
  }
  return solution;
}

int compare_solution(const HwSolution& hardware, const pet::Analysis& model, const std::string& label,
                     const Checks& checks) {
  HwSolution want = expected_solution(model, hardware.frame);
  int differ = 0;
  auto expect = [&](bool same, const std::string& what) {
    if (same) {
      checks.pass(1);
      return;
    }
    if (differ++ < 12) checks.check(false, label + " " + what);
  };

  expect((hardware.status & kAnalysisStatusMask) == want.status,
         "status " + hex(hardware.status & kAnalysisStatusMask) + " (result " + std::to_string(hardware.result()) +
             ", converged " + std::to_string(hardware.converged()) + " in " + std::to_string(hardware.sweeps()) +
             " sweeps), model " + hex(want.status) + " (result " + std::to_string(want.result()) + ", converged " +
             std::to_string(want.converged()) + " in " + std::to_string(want.sweeps()) + " sweeps)");
  expect(hardware.cycles == want.cycles,
         "whole step cycles " + std::to_string(hardware.cycles) + ", model " + std::to_string(want.cycles));
  expect(hardware.peaks.size() == want.peaks.size(),
         std::to_string(hardware.peaks.size()) + " peaks read, model " + std::to_string(want.peaks.size()));
  for (size_t pair = 0; pair < std::min(hardware.peaks.size(), want.peaks.size()); ++pair) {
    const HwPeak& got = hardware.peaks[pair];
    const HwPeak& peak = want.peaks[pair];
    bool same = got.valid == peak.valid && got.significance == peak.significance && got.sign == peak.sign &&
                got.step == peak.step && got.count == peak.count && got.delta == peak.delta;
    auto text = [](const HwPeak& p) {
      return "valid " + std::to_string(p.valid) + " z " + std::to_string(p.significance) + " sign " +
             std::to_string(p.sign) + " step " + std::to_string(p.step) + " count " + std::to_string(p.count) +
             " delta " + std::to_string(p.delta);
    };
    expect(same, "pair " + std::to_string(pair) + " peak " + text(got) + ", model " + text(peak));
  }

  for (unsigned m = 0; m < pet::kModules; ++m) {
    std::string module = "module " + std::to_string(m);
    expect(hardware.module_status[m] == want.module_status[m],
           module + " status " + std::to_string(hardware.module_status[m]) + ", model " +
               std::to_string(want.module_status[m]));
    expect(hardware.x[m] == want.x[m], module + " x " + std::to_string(hardware.x[m]) + ", model " +
                                           std::to_string(want.x[m]));
    expect(hardware.delay_rounded[m] == want.delay_rounded[m],
           module + " rounded delay " + std::to_string(hardware.delay_rounded[m]) + ", model " +
               std::to_string(want.delay_rounded[m]));
    expect(hardware.offset_register[m] == want.offset_register[m],
           module + " solved offset " + std::to_string(hardware.offset_register[m]) + ", model " +
               std::to_string(want.offset_register[m]));
    expect(hardware.offset_in_effect[m] == want.offset_in_effect[m],
           module + " offset in effect " + std::to_string(hardware.offset_in_effect[m]) + ", model " +
               std::to_string(want.offset_in_effect[m]));
  }
  if (differ > 12) checks.check(false, label + ": " + std::to_string(differ) + " peak and solver words differ in all");
  unsigned valid = 0;
  for (const HwPeak& peak : want.peaks) valid += peak.valid;
  std::printf("%s: peaks and solver against the model, %d differ; model result %u, %u of %zu pairs valid, "
              "%u whole cycles, solve %s in %u sweeps\n",
              label.c_str(), differ, want.result(), valid, want.peaks.size(), want.cycles,
              want.converged() ? "converged" : "not converged", want.sweeps());
  return differ;
}

double check_recovery(const pet::GenConfig& gen, const pet::ModelConfig& config, const HwSolution& solution,
                      const std::vector<unsigned>& unsolved, const std::string& label, const Checks& checks) {
  double step = config.sweep.step;
  double worst = 0;
  std::printf("%s: module  planted  expected delay  recovered  error (steps)\n", label.c_str());
  for (unsigned m = 1; m < pet::kModules; ++m) {
    bool expected_unsolved = std::find(unsolved.begin(), unsolved.end(), m) != unsolved.end();
    bool solved = solution.module_status[m] == 0;
    if (expected_unsolved || !solved)
      checks.check(expected_unsolved && !solved, label + ": module " + std::to_string(m) + " status " +
                                                      std::to_string(solution.module_status[m]) +
                                                      (expected_unsolved ? ", the case leaves it without pairs"
                                                                         : ", the case expects it solved"));
    if (expected_unsolved) continue;
    double expected = static_cast<double>((gen.offset_fine[m] + config.offsets[m]) -
                                          (gen.offset_fine[0] + config.offsets[0]));
    double recovered = static_cast<double>(solution.x[m]) / 256;
    double error = recovered - expected;
    worst = std::max(worst, std::fabs(error) / step);
    std::printf("%s: %6u  %7d  %14.0f  %9.2f  %+.2f\n", label.c_str(), m, gen.offset_fine[m], expected, recovered,
                error / step);
    char what[160];
    std::snprintf(what, sizeof what, "%s: module %u offset recovered within one step (error %+.1f units)",
                  label.c_str(), m, error);
    checks.check(std::fabs(error) <= step, what);
  }
  return worst;
}

std::vector<PromptPeak> prompt_peaks(const std::vector<pet::PromptEvent>& events, unsigned nfov, unsigned step) {
  unsigned pairs = pet::pair_count(nfov);
  std::vector<std::map<int, uint64_t>> histogram(pairs);
  std::vector<std::vector<int>> differences(pairs);
  for (const pet::PromptEvent& event : events) {
    unsigned module_b = (event.module_a + event.delta) & 15;
    if (!pet::accepted(event.module_a, module_b, nfov)) continue;
    unsigned pair = pet::pair_index(event.module_a, module_b);
    if (pair >= pairs) continue;
    int difference = pet::pair_modules(pair).first == event.module_a ? event.dt : -static_cast<int>(event.dt);
    differences[pair].push_back(difference);
    int bin = static_cast<int>(std::floor(static_cast<double>(difference) / step));
    ++histogram[pair][bin];
  }
  std::vector<PromptPeak> peaks;
  for (unsigned pair = 0; pair < pairs; ++pair) {
    PromptPeak peak;
    peak.pair = pair;
    peak.prompts = differences[pair].size();
    uint64_t best = 0;
    for (const auto& entry : histogram[pair])
      if (entry.second > best) {
        best = entry.second;
        peak.mode_bin = entry.first;
      }
    // centroid of the mode bin and its two neighbours
    double sum = 0;
    uint64_t used = 0;
    double low = static_cast<double>(peak.mode_bin - 1) * step;
    double high = static_cast<double>(peak.mode_bin + 2) * step;
    for (int difference : differences[pair])
      if (difference >= low && difference < high) {
        sum += difference;
        ++used;
      }
    peak.centroid = used ? sum / static_cast<double>(used) : 0;
    peaks.push_back(peak);
  }
  return peaks;
}

void write_solution(const std::string& path, const HwSolution& solution) {
  std::ofstream file(path);
  if (!file) throw std::runtime_error("cannot write " + path);
  file << "status " << hex(solution.status) << " frame " << solution.frame << " cycles " << solution.cycles << '\n';
  for (size_t pair = 0; pair < solution.peaks.size(); ++pair) {
    const HwPeak& peak = solution.peaks[pair];
    file << "pair " << pair << " valid " << peak.valid << " significance " << peak.significance << " sign "
         << peak.sign << " step " << peak.step << " count " << peak.count << " delta " << peak.delta << '\n';
  }
  for (unsigned m = 0; m < pet::kModules; ++m)
    file << "module " << m << " status " << solution.module_status[m] << " x " << solution.x[m] << " rounded "
         << solution.delay_rounded[m] << " offset " << solution.offset_register[m] << " in effect "
         << solution.offset_in_effect[m] << '\n';
}

void write_solved_offsets(const std::string& path, const std::array<int32_t, pet::kModules>& registers) {
  std::ofstream file(path);
  if (!file) throw std::runtime_error("cannot write " + path);
  for (unsigned m = 0; m < pet::kModules; ++m) file << "offset." << m << " = " << registers[m] << '\n';
}

std::vector<std::string> read_solved_offsets(const std::string& path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot read the solved offsets " + path);
  std::vector<std::string> settings;
  std::string line;
  while (std::getline(file, line)) {
    std::istringstream words(line);
    std::string key;
    std::string equal;
    std::string value;
    if (!(words >> key >> equal >> value) || equal != "=" || key.compare(0, 7, "offset.") != 0)
      throw std::runtime_error(path + ": unparsed line '" + line + "'");
    settings.push_back(key + "=" + value);
  }
  if (settings.size() != pet::kModules)
    throw std::runtime_error(path + " holds " + std::to_string(settings.size()) + " offsets, not 16");
  return settings;
}

}  // namespace service
