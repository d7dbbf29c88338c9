#pragma once

#include <array>
#include <cstdint>
#include <memory>
#include <string>
#include <vector>

#include "formats.h"

namespace pet {

enum class DeltaShape : uint8_t { gauss, uniform, fixed };
enum class CrystalShape : uint8_t { uniform, hot_block };
enum class OutageMode : uint8_t { silent, garbage };

struct Outage {
  unsigned link = 0;
  double start_ns = 0;
  double end_ns = 0;
  OutageMode mode = OutageMode::silent;
};

// From physical time at_ns on, every stamp is later by jump_ns. A testbench uses
// it inside a full outage to cover more than 67 ms of data time in a few
// microseconds of character time.
struct TimeJump {
  double at_ns = 0;
  double jump_ns = 0;
};

struct GenConfig {
  uint64_t seed = 1;
  double duration_ns = 100000;
  double time_origin_ns = 1e6;  // stamp of physical time 0 before offsets, keeps marker times positive

  // uncorrelated singles per module, per second
  std::array<double, kModules> single_rate;

  // true pairs per second on the whole ring; partner distance d = (j - i) mod 16
  // weighted by partner_weight[d] (uniform over the pair_nfov acceptance by default)
  double pair_rate = 0;
  unsigned pair_nfov = 3;
  std::array<double, kModules> partner_weight{};
  bool partner_weight_set = false;

  // time of the pair's second module less its first
  DeltaShape delta_shape = DeltaShape::gauss;
  double delta_mean_ns = 0;
  double delta_spread_ns = 0.2;  // sigma, or full width when uniform

  std::array<int32_t, kModules> offset_fine{};  // planted, added to the stamp

  // raw energy (12 bits)
  double photopeak = 2000;
  double photopeak_sigma = 120;
  double scatter_fraction = 0.3;
  double scatter_low = 300;
  double pileup_fraction = 0;

  CrystalShape crystal_shape = CrystalShape::uniform;
  int hot_module = -1;  // -1 for every module
  unsigned hot_block = 0;
  double hot_fraction = 0.5;

  // link level
  std::array<double, kModules> latency_ns;   // event to ready at the concentrator output
  double latency_skew_ns = 0;                // random extra latency per link, below this
  std::array<double, kModules> phase_ps;     // character phase, -1 draws one
  double startup_ns = 400;                   // idles before the first marker
  double preamble_ns = 0;                    // markers and idle before physical time 0
  double marker_gap_ns = 512;
  double marker_period_ns = 64000;
  unsigned marker_idles = 8;
  unsigned queue_limit = 0;                  // frames, 0 for unbounded
  double crc_error_rate = 0;                 // per frame
  double code_error_rate = 0;                // per frame
  double order_error_rate = 0;               // per single
  std::vector<Outage> outages;
  std::vector<TimeJump> jumps;

  double chunk_ns = 16000;  // data-level generation step

  GenConfig();
};

enum class SingleStatus : uint8_t { sent, crc_error, code_error, order_error, lost, queued, dropped };

struct TruthSingle {
  uint64_t id = 0;       // from 1
  uint64_t partner = 0;  // 0 for an uncorrelated single
  ExtTime stamp = 0;     // stamped time, offset included
  double physical_ps = 0;
  uint8_t module = 0;
  uint16_t crystal = 0;
  uint16_t energy = 0;   // raw
  bool pileup = false;
  SingleStatus status = SingleStatus::sent;
  int64_t char_index = -1;  // first character of its frame
  LinkSingle link() const {
    LinkSingle single;
    single.pileup = pileup;
    single.crystal = crystal;
    single.energy = energy;
    single.time = low_time(stamp);
    return single;
  }
};

struct TruthMarker {
  unsigned link = 0;
  uint64_t coarse = 0;
  int64_t char_index = 0;
  bool lost = false;
};

struct LinkStream {
  unsigned link = 0;
  int64_t phase_ps = 0;  // physical time of character 0, negative with a preamble
  double latency_ns = 0;
  std::vector<uint16_t> codes;
  uint64_t frames_sent = 0;
  uint64_t max_queue = 0;
  double utilization = 0;
};

struct LinkRun {
  std::array<LinkStream, kModules> links;
  std::vector<TruthSingle> singles;  // stamp order
  std::vector<TruthMarker> markers;
};

class Generator {
 public:
  explicit Generator(const GenConfig& config);
  ~Generator();
  Generator(const Generator&) = delete;
  Generator& operator=(const Generator&) = delete;

  // Data level: appends the next chunk of singles of all modules in
  // non-decreasing stamp order (module breaks ties). False once the run is over.
  bool next_chunk(std::vector<TruthSingle>& out);

  // Link level: the whole run as character streams with truth.
  LinkRun generate_links();

  const GenConfig& config() const;
  // stamp of a physical time on a module, jumps and offset included (fine units)
  ExtTime stamp_of(unsigned module, double physical_ps) const;

 private:
  struct State;
  std::unique_ptr<State> state_;
};

}  // namespace pet
