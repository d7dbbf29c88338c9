#include <cstdio>
#include <iostream>
#include <sstream>
#include <string>
#include <vector>

#include "formats.h"
#include "model.h"

using namespace pet;

// Reads solve and peak requests, one a line, and answers each on one line.
//   solve NFOV_MAX REFERENCE CHANGED_MASK PAIRS {pair delta}...
//   peak COUNT START STEP Z {bin}...   (sign 0 steps 0 to COUNT - 1, then sign 1)
int main() {
  std::string line;
  while (std::getline(std::cin, line)) {
    std::istringstream words(line);
    std::string kind;
    words >> kind;
    if (kind == "solve") {
      unsigned nfov_max = 0;
      unsigned reference = 0;
      unsigned changed = 0;
      unsigned used = 0;
      words >> nfov_max >> reference >> changed >> used;
      std::vector<PeakResult> peaks(pair_count(nfov_max));
      for (unsigned p = 0; p < peaks.size(); ++p) peaks[p].pair = p;
      for (unsigned i = 0; i < used; ++i) {
        unsigned pair = 0;
        long long delta = 0;
        words >> pair >> delta;
        peaks.at(pair).valid = true;
        peaks[pair].delta = delta;
      }
      SolveOptions options;
      options.reference = reference;
      options.nfov_max = nfov_max;
      for (unsigned m = 0; m < kModules; ++m) options.offset_changed[m] = (changed >> m) & 1;
      SolverResult result = solve_offsets(peaks, {}, options);
      std::printf("%u %u", result.sweeps, result.converged ? 1 : 0);
      for (unsigned m = 0; m < kModules; ++m)
        std::printf(" %lld %d %u %u", static_cast<long long>(result.x[m]), result.connected[m] ? 1 : 0,
                    result.degree[m], static_cast<unsigned>(result.status[m]));
      std::printf("\n");
    } else if (kind == "peak") {
      SweepSettings sweep;
      unsigned significance = 0;
      words >> sweep.count >> sweep.start >> sweep.step >> significance;
      std::vector<std::pair<uint32_t, uint32_t>> bins;
      for (unsigned sign = 0; sign < 2; ++sign)
        for (unsigned k = 0; k < sweep.count; ++k) {
          uint32_t count = 0;
          words >> count;
          if (count) bins.push_back({service_bin(false, 0, sign != 0, k), count});
        }
      PeakResult peak = find_peaks(bins, sweep, 0, significance).at(0);
      std::printf("%d %u %d %u %u %lld\n", peak.valid ? 1 : 0, peak.significance, peak.sign ? 1 : 0, peak.step,
                  peak.count, static_cast<long long>(peak.delta));
    } else {
      std::fprintf(stderr, "unparsed line: %s\n", line.c_str());
      return 2;
    }
  }
  return 0;
}
