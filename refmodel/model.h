#pragma once

#include <array>
#include <climits>
#include <cstdint>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "formats.h"

namespace pet {

enum class Image : uint8_t { clinical, service };

// clear: the rule of the specification. legacy: no clear condition, and the
// denominator counts openers whose delayed interval is empty.
enum class EstimatorRule : uint8_t { clear, legacy };

struct SweepSettings {
  uint32_t start = 0;           // fine units, first delay D_0
  uint32_t step = 32;           // fine units, delay step and test width
  uint32_t count = 64;          // number of delays, at most 2048
  uint64_t dwell = 1250;        // coarse ticks on each delay
  int64_t origin = 0;           // coarse tick at which step 0 begins
  bool operator==(const SweepSettings& other) const {
    return start == other.start && step == other.step && count == other.count && dwell == other.dwell &&
           origin == other.origin;
  }
};

// lag_limit register: 10 us by default, at most 12 us
constexpr uint32_t kLagLimitDefault = 320000;
constexpr uint32_t kLagLimitMax = 384000;

struct LinkRules {
  uint32_t timeout_chars = 75;     // lane_timeout 1.5 us in character times
  uint32_t lock_idles = 8;         // clean idle characters that declare lock
  uint32_t code_error_limit = 8;   // code or disparity errors since the last valid frame
  uint32_t late_lane_fine = kLagLimitDefault;  // lag_limit in fine units
};

struct FrameChange {
  int frame = 0;  // first frame that uses the settings
  Settings settings;
};

// A shadowed setting written while acquire is high goes to the pending copy, and each commit
// copies the pending copy into the frame that its boundary starts. A write made while a
// boundary is committed and not yet retired therefore waits for the commit after it.
struct SettingWrite {
  std::string key;     // tau, delay, nfov, e_low or e_high
  uint32_t value = 0;  // as written, before the register's clamp
  uint32_t frame = 0;  // frame number at the write
  bool armed = false;  // a committed boundary not yet retired at the write
};

int first_frame_of(const SettingWrite& write);

// the settings of frame 0 and their changes with the writes laid over them, as frame changes
std::vector<FrameChange> settings_schedule(const Settings& start, const std::vector<FrameChange>& changes,
                                           const std::vector<SettingWrite>& writes, unsigned nfov_max);

// Lane state events as the hardware reports them. Times are extended fine times
// of the lane's own (corrected) items.
//   leave: the lane's items after its last item with time <= time are excluded; a
//          leave between a join and its complete (a loss, or a cut for lag) drops the
//          items from the join marker up to it as late
//   join: the lane's marker with this time starts its rejoin
//   complete: the lane's first item at or after this time completes the rejoin;
//             items from the join marker up to it are dropped as late
//   flush: the merge was emptied and its front unset (core reset, or no lane in
//          the merge); every lane leaves after its last item with time <= time,
//          lanes come back only through join and complete, and the merged stream
//          is flushed before its next item. No lane number.
enum class LaneEventType : uint8_t { leave, join, complete, flush };

struct LaneEvent {
  LaneEventType type = LaneEventType::leave;
  unsigned lane = 0;
  ExtTime time = 0;
  LossCause cause = LossCause::timeout;  // leave only
};

struct ModelConfig {
  Image image = Image::clinical;
  EstimatorRule rule = EstimatorRule::clear;
  unsigned nfov_max = kNfovRelease;

  Settings settings;                  // frame 0
  std::vector<FrameChange> changes;   // later frames, in frame order

  // Boundaries between frames in coarse ticks, increasing. Frame 0 is
  // everything before the first. Without a list, frame_ticks > 0 predicts
  // them every frame_ticks from frame_origin.
  std::vector<int64_t> boundaries;
  int64_t frame_ticks = 0;
  int64_t frame_origin = 0;
  int64_t acquisition_start = 0;      // coarse tick where dead time of unjoined lanes begins
  int64_t stop_coarse = INT64_MAX;    // merged items at or after this tick are not processed

  std::array<int16_t, kModules> offsets{};
  std::vector<uint32_t> gain;         // kModules * kCrystals, empty means unit gain

  SweepSettings sweep;
  LinkRules link;

  bool keep_prompts = true;
  bool keep_packets = true;
  bool keep_merged = false;
  bool keep_openers = false;
  bool keep_increments = false;
  bool keep_delayed = false;
};

struct LinkMonitors {
  uint64_t characters = 0;
  uint64_t frames = 0;          // valid frames
  uint64_t singles = 0;         // forwarded
  uint64_t markers = 0;         // forwarded
  uint64_t crc_errors = 0;
  uint64_t code_errors = 0;     // characters
  uint64_t disparity_errors = 0;  // characters
  uint64_t framing_errors = 0;  // frames cut by a control character
  uint64_t order_errors = 0;
  uint64_t unjoined_drops = 0;  // valid frames between lock and the first marker
  uint64_t locks = 0;
  std::array<uint64_t, 4> losses{};  // by LossCause
};

struct FrameMonitors {
  uint64_t openers = 0;
  uint64_t openers_empty_delayed = 0;
  uint64_t empty_openers = 0;       // live empty-window openers
  uint64_t prompts = 0;
  uint64_t multiples = 0;
  uint64_t acceptance_rejects = 0;
  uint64_t increments = 0;
  uint64_t saturated = 0;
  uint64_t sweep_singles = 0;       // live singles swept, at or after the sweep origin
  std::array<uint64_t, kModules> singles{};      // merged singles
  std::array<uint64_t, kModules> tokens{};
  std::array<uint64_t, kModules> drop_pileup{};
  std::array<uint64_t, kModules> drop_energy_low{};
  std::array<uint64_t, kModules> drop_energy_high{};
  std::array<uint64_t, kModules> late{};
  std::array<uint64_t, kModules> dead_ticks{};
  // flushes booked to the frame of the last item before each
  uint64_t flushes = 0;
  uint64_t delay_line_flushed = 0;  // singles still held in the delay line
};

struct PeakResult {
  unsigned pair = 0;
  bool valid = false;         // the peak passes the significance test
  unsigned significance = 0;  // observed, 0 to 15
  bool sign = false;
  unsigned step = 0;
  uint32_t count = 0;
  int64_t delta = 0;          // fine units, time of second module minus first
  uint64_t sum = 0;           // every bin of the pair
};

// peak word of the sweep's register page
uint32_t peak_word(const PeakResult& peak);

// why a module has no solved offset, as the sweep's module status reports it
enum class SolveStatus : uint8_t {
  solved = 0,
  no_pair = 1,
  not_connected = 2,
  not_converged = 3,
  out_of_range = 4,
  offset_changed = 5,
  flagged = 6
};

// Integer Gauss-Seidel solve of the specification from a breadth-first tree start, x in
// 2^-8 fine units, x of the reference module 0. The double-precision least-squares solve of
// the same pairs over the connected modules is kept beside it as a check.
constexpr unsigned kSolverFraction = 8;
constexpr unsigned kSolverSweepsMax = 4096;
constexpr unsigned kSignificanceDefault = 8;

struct SolverResult {
  bool converged = false;
  unsigned sweeps = 0;
  unsigned pairs_used = 0;
  unsigned reference = 0;
  std::array<bool, kModules> connected{};
  std::array<unsigned, kModules> level{};          // tree round, valid when connected
  std::array<unsigned, kModules> degree{};         // used pairs
  std::array<int64_t, kModules> x{};               // 36-bit signed
  std::array<int64_t, kModules> tree_x{};          // x after the tree start, before the sweeps
  std::array<int32_t, kModules> delay_rounded{};   // 0 when not connected
  std::array<int32_t, kModules> offset_register{}; // solved offset, or the offset in effect when not solved
  std::array<int32_t, kModules> offset_in_effect{};
  std::array<SolveStatus, kModules> status{};
  bool solved(unsigned module) const { return status[module] == SolveStatus::solved; }

  bool reference_valid = false;                    // false when the normal equations are singular
  std::array<double, kModules> delay{};            // double precision, fine units, 0 when not connected
  double rms_residual = 0;                         // of the double-precision solve
};

// The conditions under which a half was taken, written at its frame's commit. After the
// board reset a log holds the default settings, no frame start and the interrupted bit.
struct HalfLog {
  SweepSettings settings;
  bool has_start = false;
  int64_t frame_start = 0;   // coarse ticks, the committed boundary
  std::array<int16_t, kModules> offsets{};
  bool interrupted = true;
  std::array<bool, kModules> offset_changed{};
};

// what the readout headers of the half reported
struct HalfHeader {
  bool invalid = false;
  bool extended = false;
  int64_t end_coarse = 0;    // end boundary of the frame
};

enum class AnalysisCode : uint8_t { none = 0, done = 1, not_ready = 2, incomplete = 3, flagged = 4 };

struct Exposure {
  bool equal = false;
  uint32_t cycles = 0;       // whole step cycles, saturating, 0 when unknown
};

Exposure exposure_of(const HalfLog& log, int64_t end_coarse);

struct Analysis {
  AnalysisCode code = AnalysisCode::none;
  bool invalid = false;
  bool extended = false;
  bool interrupted = false;
  bool unequal = false;
  uint32_t cycles = 0;
  std::vector<PeakResult> peaks;
  SolverResult solver;
  bool flagged() const { return code == AnalysisCode::flagged; }
  // sweep status word bits 11:4 and 28:16, with running, busy, refused and analysing clear
  uint32_t status_word() const;
};

struct FrameResult {
  int index = 0;
  bool parity = false;
  int64_t start_coarse = 0;   // INT64_MIN for frame 0
  int64_t end_coarse = 0;     // INT64_MAX for the last frame
  Settings settings;
  FrameMonitors monitors;
  std::vector<std::pair<uint32_t, uint32_t>> bins;  // {bin g, count}, nonzero, by g
  HalfLog log;                                      // service image, as the model predicts it
  std::vector<PeakResult> peaks;                    // service image, of analysis
  SolverResult solver;                              // service image, of analysis
  Analysis analysis;                                // service image, default z and reference
};

// records with the generator's single ids (0 when unknown)
struct PromptRecord {
  Prompt prompt;
  ExtTime time_a = 0;
  uint64_t id_a = 0;
  uint64_t id_b = 0;
  int frame = 0;
  uint32_t bin = 0;  // clinical bin of the pair in the opener's frame half
};

struct OpenerInfo {
  OpenerRecord record;
  ExtTime time = 0;
  uint64_t id = 0;
  int frame = 0;
  bool clear = false;
  unsigned delayed_count = 0;  // singles in the delayed interval, saturates at 2
};

struct IncrementRecord {
  uint32_t bin = 0;
  int frame = 0;
  ExtTime time_opener = 0;
  uint64_t id_opener = 0;
  uint64_t id_delayed = 0;
};

// a single as it leaves the delay line
struct DelayedRecord {
  ExtTime time = 0;      // live time
  ExtTime shifted = 0;   // time + delay of the releasing frame
  uint64_t id = 0;
  uint8_t module = 0;
  uint8_t block = 0;
  int frame = 0;         // frame of the live key that released it
};

struct FifoRecord {
  FifoItem item;
  int64_t char_index = 0;  // last character of the frame, or the character that declared the loss
};

struct MergedRecord {
  MergedItem item;
  uint64_t id = 0;
};

class Model {
 public:
  explicit Model(const ModelConfig& config);
  ~Model();
  Model(const Model&) = delete;
  Model& operator=(const Model&) = delete;

  // Link level, batch: give every link's character stream (one code group per
  // character time, character n at phase_ps + n * 20 ns), then finish().
  void add_link_stream(unsigned link, std::vector<uint16_t> codes, int64_t phase_ps = 0);
  void set_lane_events(const std::vector<LaneEvent>& events);  // replaces the prediction

  // Data level, streaming: raw singles of every module in non-decreasing raw
  // time, with all lanes live. Conditioning, offsets and tokens apply.
  void push_single(unsigned module, const LinkSingle& single, ExtTime raw_time, uint64_t id = 0);

  // Merged level, streaming: items in key order.
  void push_merged(const MergedItem& item, uint64_t id = 0);

  // The merge front was unset: the next item pushed is preceded by a flush, and
  // its time need not follow the items before. At the data level the items
  // pushed so far are merged first.
  void push_flush();

  // Resolves everything that the input decides. Windows still open and the
  // last packet stay unresolved, as in hardware.
  void finish();

  // hooks, called as results appear
  std::function<void(const PromptRecord&)> on_prompt;
  std::function<void(const OpenerInfo&)> on_opener;
  std::function<void(const IncrementRecord&)> on_increment;
  std::function<void(const DelayedRecord&)> on_delayed;

  const ModelConfig& config() const;
  const std::vector<PromptRecord>& prompts() const;
  const std::vector<Packet>& packets() const;
  const std::vector<FrameResult>& frames() const;
  const std::vector<OpenerInfo>& openers() const;
  const std::vector<IncrementRecord>& increments() const;
  const std::vector<MergedRecord>& merged() const;
  const std::vector<DelayedRecord>& delayed() const;
  const std::array<LinkMonitors, kModules>& links() const;
  const std::vector<LaneEvent>& lane_events() const;   // used: predicted or injected
  const std::vector<int64_t>& boundaries() const;      // used
  const std::array<std::vector<FifoRecord>, kModules>& fifo_items() const;  // link level
  uint64_t coarse_hi_mismatches() const;  // root epoch rule against lane epochs

 private:
  struct State;
  std::unique_ptr<State> state_;
};

// service image, on one frame's histogram: peaks of pairs 0 to pair_count(nfov_max) - 1
std::vector<PeakResult> find_peaks(const std::vector<std::pair<uint32_t, uint32_t>>& bins,
                                   const SweepSettings& sweep, unsigned nfov_max,
                                   unsigned significance = kSignificanceDefault);

struct SolveOptions {
  unsigned reference = 0;
  unsigned nfov_max = kNfovRelease;
  std::array<bool, kModules> offset_changed{};
  bool flagged = false;
};

SolverResult solve_offsets(const std::vector<PeakResult>& peaks, const std::array<int16_t, kModules>& offsets,
                           const SolveOptions& options = SolveOptions());

// the analysis of one half from its bins, log and headers
Analysis analyse_half(const std::vector<std::pair<uint32_t, uint32_t>>& bins, const HalfLog& log,
                      const HalfHeader& header, unsigned significance, unsigned reference, unsigned nfov_max);

// randoms estimate of a bin: count * openers / openers_empty_delayed
double randoms_estimate(uint32_t count, const FrameMonitors& monitors);

}  // namespace pet
