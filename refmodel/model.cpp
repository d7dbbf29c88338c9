#include "model.h"

#include <algorithm>
#include <cmath>
#include <queue>
#include <stdexcept>

namespace pet {

namespace {

constexpr int64_t kNever = INT64_MAX;

template <typename T>
class Ring {
 public:
  Ring() : data_(1024), mask_(1023) {}
  uint64_t head() const { return head_; }
  uint64_t tail() const { return tail_; }
  bool empty() const { return head_ == tail_; }
  T& at(uint64_t index) { return data_[index & mask_]; }
  const T& at(uint64_t index) const { return data_[index & mask_]; }
  void push_back(const T& value) {
    if (tail_ - head_ == data_.size()) grow();
    data_[tail_ & mask_] = value;
    ++tail_;
  }
  void pop_front() { ++head_; }
  void clear() { head_ = tail_; }

 private:
  void grow() {
    std::vector<T> bigger(data_.size() * 2);
    for (uint64_t i = head_; i < tail_; ++i) bigger[i & (bigger.size() - 1)] = data_[i & mask_];
    data_.swap(bigger);
    mask_ = data_.size() - 1;
  }
  std::vector<T> data_;
  uint64_t mask_;
  uint64_t head_ = 0;
  uint64_t tail_ = 0;
};

// frame boundaries and shadowed settings
class FrameClock {
 public:
  void init(const ModelConfig& config) {
    config_ = &config;
    boundaries_ = config.boundaries;
    for (size_t i = 1; i < boundaries_.size(); ++i)
      if (boundaries_[i] <= boundaries_[i - 1]) throw std::runtime_error("frame boundaries must increase");
    periodic_ = boundaries_.empty() && config.frame_ticks > 0;
    int last_frame = -1;
    for (const FrameChange& change : config.changes) {
      if (change.frame <= last_frame || change.frame < 1)
        throw std::runtime_error("settings changes must name increasing frames from 1");
      last_frame = change.frame;
    }
  }

  // start of frame k + 1, in coarse ticks
  int64_t boundary(size_t k) {
    if (periodic_) {
      while (boundaries_.size() <= k)
        boundaries_.push_back(config_->frame_origin +
                              static_cast<int64_t>(boundaries_.size() + 1) * config_->frame_ticks);
    }
    return k < boundaries_.size() ? boundaries_[k] : kNever;
  }

  int frame_of(ExtTime time) {
    int64_t coarse = coarse_of(time);
    if (periodic_) {
      if (coarse < boundary(0)) return 0;
      int64_t k = (coarse - config_->frame_origin) / config_->frame_ticks;
      boundary(static_cast<size_t>(k));
      return static_cast<int>(k);
    }
    return static_cast<int>(std::upper_bound(boundaries_.begin(), boundaries_.end(), coarse) -
                            boundaries_.begin());
  }

  int64_t start(int frame) { return frame == 0 ? INT64_MIN : boundary(frame - 1); }
  int64_t end(int frame) { return boundary(frame); }

  const Settings& settings(int frame) {
    const Settings* result = &config_->settings;
    for (const FrameChange& change : config_->changes) {
      if (change.frame > frame) break;
      result = &change.settings;
    }
    return *result;
  }

  std::vector<int64_t> used(int frames) {
    std::vector<int64_t> list;
    for (int k = 0; k + 1 < frames; ++k) list.push_back(boundary(k));
    return list;
  }

 private:
  const ModelConfig* config_ = nullptr;
  std::vector<int64_t> boundaries_;
  bool periodic_ = false;
};

struct FrameCursor {
  int frame = 0;
  int64_t next = INT64_MIN;  // start of frame + 1
  bool primed = false;
  int at(FrameClock& clock, ExtTime time) {
    if (!primed) {
      frame = clock.frame_of(time);
      next = clock.end(frame);
      primed = true;
    }
    int64_t coarse = coarse_of(time);
    while (coarse >= next) {
      ++frame;
      next = clock.end(frame);
    }
    return frame;
  }
};

struct LiveEntry {
  ExtTime time = 0;
  uint64_t id = 0;
  int frame = 0;
  uint32_t delay = 0;  // set at release
  uint16_t delayed_tau = 0;
  uint8_t module = 0;
  uint8_t block = 0;
  ExtTime shifted() const { return time + delay; }
};

// a lane item between conditioning and the merge
struct LaneEntry {
  ItemKind kind = ItemKind::single;
  uint8_t module = 0;
  LossCause cause = LossCause::timeout;
  uint16_t crystal = 0;
  uint16_t energy = 0;
  ExtTime time = 0;       // corrected
  ExtTime raw = 0;        // as received
  int64_t arrival_ps = 0;
  uint64_t id = 0;
  bool member = false;
  bool late = false;
  bool tie = false;      // same 32-bit time as the lane's item before it
  uint32_t segment = 0;  // merge front generation, one more after every flush
  // a marker that ties the item before it in the merge is dropped at the lane
  bool repeat_marker() const { return tie && kind == ItemKind::marker; }
};

}  // namespace

struct Model::State {
  ModelConfig config;
  FrameClock clock;
  std::vector<FrameResult> frames;

  // outputs
  std::vector<PromptRecord> prompts;
  std::vector<Packet> packets;
  std::vector<OpenerInfo> openers;
  std::vector<IncrementRecord> increments;
  std::vector<MergedRecord> merged;
  std::vector<DelayedRecord> delayed;
  std::array<LinkMonitors, kModules> links{};
  std::vector<LaneEvent> events_used;
  std::vector<int64_t> boundaries_used;
  std::array<std::vector<FifoRecord>, kModules> fifo;
  uint64_t coarse_hi_mismatches = 0;
  Model* owner = nullptr;

  // link level input
  struct LinkInput {
    bool present = false;
    std::vector<uint16_t> codes;
    int64_t phase_ps = 0;
  };
  std::array<LinkInput, kModules> link_inputs;
  bool injected = false;
  std::vector<LaneEvent> injected_events;

  // data level input
  struct Pending {
    ExtTime time;
    uint64_t sequence;
    MergedItem item;
    uint64_t id;
    bool operator>(const Pending& other) const {
      if (time != other.time) return time > other.time;
      if (item.module != other.item.module) return item.module > other.item.module;
      return sequence > other.sequence;
    }
  };
  std::priority_queue<Pending, std::vector<Pending>, std::greater<Pending>> reorder;
  uint64_t reorder_sequence = 0;
  int32_t min_offset = 0;
  std::array<FrameCursor, kModules> condition_cursor;

  // merged stream
  bool stopped = false;
  bool finished = false;
  bool flush_pending = false;
  ExtTime last_merged = INT64_MIN;
  bool have_last_merged = false;
  FrameCursor merged_cursor;
  bool root_epoch_valid = false;
  int64_t root_epoch = 0;

  // coincidence window
  struct Window {
    bool open = false;
    ExtTime time = 0;
    uint64_t id = 0;
    uint8_t module = 0;
    uint16_t crystal = 0;
    int frame = 0;
    uint16_t tau = 0;
    unsigned members = 0;
    ExtTime member_time = 0;
    uint64_t member_id = 0;
    uint8_t member_module = 0;
    uint16_t member_crystal = 0;
  } window;

  // list-mode packets
  bool packet_open = false;
  Packet packet;
  uint64_t packet_sequence = 0;

  // delay line and estimator: entries below released have left the line, and
  // those below delayed_position have been taken by an opener
  Ring<LiveEntry> line;
  uint64_t released = 0;
  uint64_t delayed_position = 0;
  bool delayed_have = false;
  ExtTime delayed_open = 0;
  uint16_t delayed_tau = 0;
  uint32_t max_delay = 0;
  ExtTime newest_live = INT64_MIN;

  // sweep
  uint64_t sweep_position = 0;
  uint64_t sweep_cursor = 0;
  int64_t sweep_cursor_step = -1;

  // histogram of the frame in progress
  int bin_frame = -1;
  std::vector<uint32_t> dense;
  std::vector<uint32_t> touched;

  // dead time
  std::array<ExtTime, kModules> dead_since{};
  std::array<bool, kModules> dead_open{};

  explicit State(const ModelConfig& model_config);

  FrameResult& frame(int index) {
    if (static_cast<size_t>(index) < frames.size()) return frames[static_cast<size_t>(index)];
    return add_frames(index);
  }
  FrameResult& add_frames(int index);

  // The model sweeps from before frame 1's commit to the end and never changes an offset, so
  // every log but frame 0's holds the run's settings. Frame 0 has no commit and keeps the
  // log of the board reset.
  HalfLog half_log(const FrameResult& result) const {
    HalfLog log;
    if (result.index == 0) return log;
    log.settings = config.sweep;
    log.has_start = true;
    log.frame_start = result.start_coarse;
    log.offsets = config.offsets;
    log.interrupted = false;
    return log;
  }
  const Settings& settings(int index) { return clock.settings(index); }
  uint32_t gain(unsigned module, unsigned crystal) const {
    if (config.gain.empty()) return kUnitGain;
    return config.gain[module * kCrystals + crystal];
  }

  // conditioning
  bool condition(unsigned module, const LinkSingle& single, int frame_index, uint16_t& energy);

  // merged stream
  void push_merged(const MergedItem& item, ExtTime time, uint64_t id);
  void root_check(const MergedItem& item, ExtTime time, bool is_marker, ExtTime marker_time);

  // coincidence and list mode
  void close_window();
  void packet_prompt(const Prompt& prompt);
  void packet_item(uint64_t coarse);
  void close_packet();

  // delay line and estimator
  void release(ExtTime time, unsigned module, int frame_index);
  void estimator_opener(const Window& window, bool empty);
  void flush();
  uint64_t trim_counter = 0;
  uint64_t line_lower_bound(ExtTime time);
  void trim_line();
  void increment(uint32_t bin, int frame_index, ExtTime time, uint64_t id_opener, uint64_t id_delayed);
  void flush_bins(int frame_index);

  // sweep
  void sweep_until(ExtTime time, bool all);
  void sweep_single(const LiveEntry& entry);

  // dead time
  void add_dead(unsigned module, ExtTime from, ExtTime to);

  // link level
  void run_links();
  void finish();
};

Model::State::State(const ModelConfig& model_config) : config(model_config) {
  if (config.nfov_max > 7) throw std::runtime_error("nfov_max above 7");
  if (!config.gain.empty() && config.gain.size() != kModules * kCrystals)
    throw std::runtime_error("gain table must hold 16 x 2048 entries");
  if (config.link.late_lane_fine > kLagLimitMax)
    throw std::runtime_error("lag_limit " + std::to_string(config.link.late_lane_fine) +
                             " fine units is above the 12 us limit (384000)");
  auto check = [&](const Settings& s) {
    if (s.nfov > config.nfov_max) throw std::runtime_error("nfov above nfov_max");
    if (s.tau > 1023) throw std::runtime_error("tau above 1023");
    if (s.delay > 0x1FFFFF) throw std::runtime_error("delay above 21 bits");
    max_delay = std::max(max_delay, s.delay);
  };
  check(config.settings);
  for (const FrameChange& change : config.changes) check(change.settings);
  if (config.image == Image::service) {
    if (config.sweep.count == 0 || config.sweep.count > 2048)
      throw std::runtime_error("sweep_count must be 1 to 2048");
    if (config.sweep.step == 0 || config.sweep.dwell == 0)
      throw std::runtime_error("sweep_step and sweep_dwell must be positive");
    uint64_t last = config.sweep.start + static_cast<uint64_t>(config.sweep.count - 1) * config.sweep.step;
    if (last > 0x1FFFFF) throw std::runtime_error("sweep delays exceed 21 bits");
    max_delay = std::max<uint32_t>(max_delay, static_cast<uint32_t>(last + config.sweep.step));
  }
  clock.init(config);
  dense.assign(1u << kBinBits, 0);
  min_offset = config.offsets[0];
  for (unsigned m = 0; m < kModules; ++m) min_offset = std::min<int32_t>(min_offset, config.offsets[m]);
}

FrameResult& Model::State::add_frames(int index) {
  while (static_cast<int>(frames.size()) <= index) {
    FrameResult result;
    result.index = static_cast<int>(frames.size());
    result.parity = result.index & 1;
    result.start_coarse = clock.start(result.index);
    result.end_coarse = clock.end(result.index);
    result.settings = clock.settings(result.index);
    frames.push_back(std::move(result));
  }
  return frames[index];
}

inline bool Model::State::condition(unsigned module, const LinkSingle& single, int frame_index,
                                    uint16_t& energy) {
  const Settings& s = settings(frame_index);
  FrameMonitors& monitors = frame(frame_index).monitors;
  energy = corrected_energy(single.energy, gain(module, single.crystal));
  if (single.pileup)
    ++monitors.drop_pileup[module];
  else if (energy < s.energy_low)
    ++monitors.drop_energy_low[module];
  else if (energy > s.energy_high)
    ++monitors.drop_energy_high[module];
  else
    return true;
  ++monitors.tokens[module];
  return false;
}

// root epoch rule: coarse_hi is the newest marker's bits 47:24, plus one when the
// item's coarse bits 23:0 fell below the marker's (the low part wrapped)
void Model::State::root_check(const MergedItem& item, ExtTime time, bool is_marker, ExtTime marker_time) {
  if (is_marker) {
    root_epoch = coarse_of(marker_time);
    root_epoch_valid = true;
  }
  if (!root_epoch_valid) return;
  uint32_t hi = static_cast<uint32_t>(root_epoch >> 24) & 0xFFFFFF;
  uint32_t low = static_cast<uint32_t>(root_epoch) & 0xFFFFFF;
  if ((item.time >> 8) < low) hi = (hi + 1) & 0xFFFFFF;
  if (hi != coarse_hi_of(time)) ++coarse_hi_mismatches;
}

void Model::State::push_merged(const MergedItem& item, ExtTime time, uint64_t id) {
  if (stopped) return;
  if (coarse_of(time) >= config.stop_coarse) {
    stopped = true;
    return;
  }
  if (flush_pending) flush();
  if (have_last_merged && time < last_merged) throw std::runtime_error("merged items out of time order");
  last_merged = time;
  have_last_merged = true;
  newest_live = time;
  int frame_index = merged_cursor.at(clock, time);
  if (config.keep_merged) merged.push_back({item, id});

  // delayed singles due at this key leave before the window test, so an opener
  // closed by this item sees them
  if (config.image == Image::clinical) release(time, item.module, frame_index);
  FrameMonitors& monitors = frame(frame_index).monitors;

  // coincidence window
  if (window.open && time - window.time > window.tau) close_window();
  if (item.single) {
    ++monitors.singles[item.module];
    if (window.open) {
      if (++window.members == 1) {
        window.member_time = time;
        window.member_id = id;
        window.member_module = item.module;
        window.member_crystal = item.crystal;
      }
    } else {
      window.open = true;
      window.time = time;
      window.id = id;
      window.module = item.module;
      window.crystal = item.crystal;
      window.frame = frame_index;
      window.tau = settings(frame_index).tau;
      window.members = 0;
    }
  }
  packet_item(static_cast<uint64_t>(coarse_of(time)));

  // delay line
  if (config.image == Image::service) sweep_until(time, false);
  if (item.single) {
    LiveEntry entry;
    entry.time = time;
    entry.id = id;
    entry.module = item.module;
    entry.block = static_cast<uint8_t>((item.crystal >> 5) & 0x3F);
    entry.frame = frame_index;
    line.push_back(entry);
  }
  trim_line();
}

void Model::State::close_window() {
  Window w = window;
  window.open = false;
  const Settings& s = settings(w.frame);
  FrameMonitors& monitors = frame(w.frame).monitors;
  ++monitors.openers;
  bool empty = w.members == 0;
  if (empty) {
    ++monitors.empty_openers;
  } else if (w.members == 1) {
    if (accepted(w.module, w.member_module, s.nfov)) {
      ++monitors.prompts;
      PromptRecord record;
      record.prompt.event.module_a = w.module;
      record.prompt.event.crystal_a = w.crystal;
      record.prompt.event.delta = static_cast<uint8_t>((w.member_module - w.module) & 15);
      record.prompt.event.crystal_b = w.member_crystal;
      record.prompt.event.dt = static_cast<uint16_t>(w.member_time - w.time);
      record.prompt.coarse_time = static_cast<uint64_t>(coarse_of(w.time)) & 0xFFFFFFFFFFFFull;
      record.time_a = w.time;
      record.id_a = w.id;
      record.id_b = w.member_id;
      record.frame = w.frame;
      record.bin = coincidence_bin(w.frame & 1, w.module, w.crystal, w.member_module, w.member_crystal);
      if (owner->on_prompt) owner->on_prompt(record);
      packet_prompt(record.prompt);
      if (config.keep_prompts) prompts.push_back(record);
    } else {
      ++monitors.acceptance_rejects;
    }
  } else {
    ++monitors.multiples;
  }
  if (config.image == Image::clinical) {
    estimator_opener(w, empty);
  } else if (owner->on_opener || config.keep_openers) {
    OpenerInfo info;
    info.record = {low_time(w.time), w.module, static_cast<uint8_t>((w.crystal >> 5) & 0x3F), empty,
                   coarse_hi_of(w.time)};
    info.time = w.time;
    info.id = w.id;
    info.frame = w.frame;
    if (owner->on_opener) owner->on_opener(info);
    if (config.keep_openers) openers.push_back(info);
  }
}

// A prompt is handled before the time test of the item that closed its window.
void Model::State::packet_prompt(const Prompt& prompt) {
  if (packet_open && prompt.coarse_time >= packet.coarse_time + kPacketTimeoutTicks) close_packet();
  if (!packet_open) {
    packet_open = true;
    packet.coarse_time = prompt.coarse_time;
    packet.events.clear();
  }
  packet.events.push_back(prompt.event);
  if (packet.events.size() == kPacketEvents) close_packet();
}

void Model::State::packet_item(uint64_t coarse) {
  if (packet_open && coarse >= packet.coarse_time + kPacketTimeoutTicks) close_packet();
}

void Model::State::close_packet() {
  packet.sequence = packet_sequence;
  packet.lane = static_cast<unsigned>(packet_sequence % kListLanes);
  ++packet_sequence;
  if (config.keep_packets) packets.push_back(packet);
  packet_open = false;
  packet.events.clear();
}

// Each single leaves once, at the first live key that passes its key shifted by
// the delay of that live key's frame, and keeps that shift.
void Model::State::release(ExtTime time, unsigned module, int frame_index) {
  const Settings& s = settings(frame_index);
  while (released < line.tail()) {
    LiveEntry& entry = line.at(released);
    ExtTime shifted = entry.time + s.delay;
    if (!ext_key_before(shifted, entry.module, time, module)) break;
    entry.delay = s.delay;
    entry.delayed_tau = s.tau;
    ++released;
    if (owner->on_delayed || config.keep_delayed) {
      DelayedRecord record{entry.time, shifted, entry.id, entry.module, entry.block, frame_index};
      if (owner->on_delayed) owner->on_delayed(record);
      if (config.keep_delayed) delayed.push_back(record);
    }
  }
}

uint64_t Model::State::line_lower_bound(ExtTime time) {
  uint64_t low = line.head();
  uint64_t high = line.tail();
  while (low < high) {
    uint64_t middle = low + (high - low) / 2;
    if (line.at(middle).time < time)
      low = middle + 1;
    else
      high = middle;
  }
  return low;
}

void Model::State::trim_line() {
  if ((++trim_counter & 63) != 0) return;
  if (config.image == Image::clinical) {
    while (line.head() < delayed_position) line.pop_front();
    return;
  }
  ExtTime keep = newest_live - static_cast<ExtTime>(max_delay) - 4096;
  uint64_t limit = std::min(sweep_position, sweep_cursor);
  while (!line.empty() && line.head() < limit && line.at(line.head()).time < keep) line.pop_front();
}

// Applied before the first item after the merge front was seeded again, so that
// no time is compared across the point where the front was unset.
void Model::State::flush() {
  flush_pending = false;
  if (!have_last_merged) return;
  int frame_index = merged_cursor.frame;
  if (window.open) close_window();
  if (packet_open) close_packet();
  uint64_t dropped = 0;
  if (config.image == Image::clinical) {
    dropped = line.tail() - released;
  } else {
    // the sweep still holds the singles within its longest delay
    sweep_until(0, true);
    ExtTime oldest = last_merged - static_cast<ExtTime>(max_delay);
    for (uint64_t position = line.head(); position < line.tail(); ++position)
      if (line.at(position).time >= oldest) ++dropped;
  }
  FrameMonitors& monitors = frame(frame_index).monitors;
  ++monitors.flushes;
  monitors.delay_line_flushed += dropped;
  line.clear();
  released = line.tail();
  delayed_position = line.tail();
  sweep_position = line.tail();
  sweep_cursor = line.tail();
  sweep_cursor_step = -1;
  delayed_have = false;
  have_last_merged = false;
}

void Model::State::estimator_opener(const Window& w, bool empty) {
  const Settings& s = settings(w.frame);
  ExtTime time_a = w.time;
  unsigned module_a = w.module;

  // delayed window process over the delayed singles before the opener
  while (delayed_position < released) {
    const LiveEntry& entry = line.at(delayed_position);
    if (!ext_key_before(entry.shifted(), entry.module, time_a, module_a)) break;
    if (!delayed_have || entry.shifted() - delayed_open > delayed_tau) {
      delayed_have = true;
      delayed_open = entry.shifted();
      delayed_tau = entry.delayed_tau;
    }
    ++delayed_position;
  }
  bool clear = !(delayed_have && time_a - delayed_open <= delayed_tau);

  // delayed interval, a delayed single with the opener's key included; one that
  // lies before the opener can follow here only after a delay decrease, and is skipped
  unsigned count = 0;
  const LiveEntry* partner = nullptr;
  for (uint64_t position = delayed_position; count < 2 && position < released; ++position) {
    const LiveEntry& entry = line.at(position);
    if (entry.shifted() - time_a > s.tau) break;
    if (ext_key_before(entry.shifted(), entry.module, time_a, module_a)) continue;
    if (++count == 1) partner = &entry;
  }

  FrameMonitors& monitors = frame(w.frame).monitors;
  bool legacy = config.rule == EstimatorRule::legacy;
  if ((legacy || clear) && count == 0) ++monitors.openers_empty_delayed;
  if (empty && (legacy || clear) && count == 1 && accepted(module_a, partner->module, s.nfov)) {
    unsigned block_a = (w.crystal >> 5) & 0x3F;
    unsigned pair = pair_index(module_a, partner->module);
    uint32_t bin = first_is_i(module_a, partner->module)
                       ? clinical_bin(w.frame & 1, pair, block_a, partner->block)
                       : clinical_bin(w.frame & 1, pair, partner->block, block_a);
    increment(bin, w.frame, time_a, w.id, partner->id);
  }

  if (owner->on_opener || config.keep_openers) {
    OpenerInfo info;
    info.record = {low_time(time_a), w.module, static_cast<uint8_t>((w.crystal >> 5) & 0x3F), empty,
                   coarse_hi_of(time_a)};
    info.time = time_a;
    info.id = w.id;
    info.frame = w.frame;
    info.clear = clear;
    info.delayed_count = count;
    if (owner->on_opener) owner->on_opener(info);
    if (config.keep_openers) openers.push_back(info);
  }
}

void Model::State::increment(uint32_t bin, int frame_index, ExtTime time, uint64_t id_opener,
                             uint64_t id_delayed) {
  if (frame_index != bin_frame) {
    if (bin_frame >= 0) flush_bins(bin_frame);
    bin_frame = frame_index;
  }
  FrameMonitors& monitors = frame(frame_index).monitors;
  ++monitors.increments;
  uint32_t& count = dense[bin];
  if (count == 0) touched.push_back(bin);
  if (count == 0xFFFFFFFFu)
    ++monitors.saturated;
  else
    ++count;
  if (owner->on_increment || config.keep_increments) {
    IncrementRecord record{bin, frame_index, time, id_opener, id_delayed};
    if (owner->on_increment) owner->on_increment(record);
    if (config.keep_increments) increments.push_back(record);
  }
}

void Model::State::flush_bins(int frame_index) {
  FrameResult& result = frame(frame_index);
  std::sort(touched.begin(), touched.end());
  result.bins.reserve(result.bins.size() + touched.size());
  for (uint32_t bin : touched) {
    result.bins.push_back({bin, dense[bin]});
    dense[bin] = 0;
  }
  touched.clear();
  std::sort(result.bins.begin(), result.bins.end());
}

// A live single is tested once the live stream has passed its time, so that
// every delayed single up to t_a - D_k is in the line.
void Model::State::sweep_until(ExtTime time, bool all) {
  while (sweep_position < line.tail()) {
    const LiveEntry& entry = line.at(sweep_position);
    if (!all && entry.time >= time) break;
    LiveEntry copy = entry;
    sweep_single(copy);
    ++sweep_position;
  }
}

// service sweep: live a and delayed d coincide at step k when
// 0 <= t_a - (t_d + D_k) < sweep_step
void Model::State::sweep_single(const LiveEntry& entry) {
  const SweepSettings& sweep = config.sweep;
  int64_t coarse = coarse_of(entry.time);
  if (coarse < sweep.origin) return;
  ++frame(entry.frame).monitors.sweep_singles;
  uint64_t k = (static_cast<uint64_t>(coarse - sweep.origin) / sweep.dwell) % sweep.count;
  ExtTime delay = static_cast<ExtTime>(sweep.start) + static_cast<ExtTime>(k) * sweep.step;
  ExtTime upper = entry.time - delay;  // inclusive
  ExtTime lower = upper - sweep.step;  // exclusive
  if (static_cast<int64_t>(k) != sweep_cursor_step || sweep_cursor < line.head()) {
    sweep_cursor = line_lower_bound(lower + 1);
    sweep_cursor_step = static_cast<int64_t>(k);
  }
  while (sweep_cursor < line.tail() && line.at(sweep_cursor).time <= lower) ++sweep_cursor;
  const Settings& s = settings(entry.frame);
  for (uint64_t position = sweep_cursor; position < line.tail(); ++position) {
    const LiveEntry& earlier = line.at(position);
    if (earlier.time > upper) break;
    if (!accepted(entry.module, earlier.module, s.nfov)) continue;
    bool sign = !first_is_i(entry.module, earlier.module);
    uint32_t bin = service_bin(entry.frame & 1, pair_index(entry.module, earlier.module), sign,
                               static_cast<unsigned>(k));
    increment(bin, entry.frame, entry.time, entry.id, earlier.id);
  }
}

void Model::State::add_dead(unsigned module, ExtTime from, ExtTime to) {
  int64_t begin = coarse_of(from);
  int64_t end = coarse_of(to);
  if (end <= begin) return;
  for (int f = clock.frame_of(static_cast<ExtTime>(begin) * kFinePerCoarse);; ++f) {
    int64_t frame_start = std::max(begin, clock.start(f));
    int64_t frame_end = std::min(end, clock.end(f));
    if (frame_end > frame_start) frame(f).monitors.dead_ticks[module] += static_cast<uint64_t>(frame_end - frame_start);
    if (clock.end(f) >= end) break;
  }
}


namespace {

// link receiver on one character stream
void receive(const std::vector<uint16_t>& codes, const LinkRules& rules, std::vector<FifoRecord>& out,
             LinkMonitors& monitors) {
  int rd = -1;
  bool locked = false;
  uint32_t idle_run = 0;
  bool joined = false;
  int64_t last_valid = 0;
  uint32_t errors = 0;
  bool time_valid = false;
  uint32_t last_time = 0;
  unsigned frame_kind = 0;  // 0 none, 1 single, 2 marker
  unsigned frame_length = 0;
  unsigned filled = 0;
  bool frame_bad = false;
  uint8_t bytes[9] = {};

  auto forward = [&](const FifoItem& item, int64_t n) { out.push_back({item, n}); };

  for (size_t index = 0; index < codes.size(); ++index) {
    int64_t n = static_cast<int64_t>(index);
    Decoded decoded = decode_8b10b(codes[index], rd);
    ++monitors.characters;
    bool error = decoded.status != DecodeStatus::ok;
    if (decoded.status == DecodeStatus::code_error) ++monitors.code_errors;
    if (decoded.status == DecodeStatus::disparity_error) ++monitors.disparity_errors;

    // lock on a run of clean idle characters
    if (!locked) {
      bool idle = !error && ((decoded.control && decoded.value == kK28_5) ||
                             (!decoded.control && decoded.value == kD16_2));
      idle_run = idle ? idle_run + 1 : 0;
      if (idle_run >= rules.lock_idles) {
        locked = true;
        ++monitors.locks;
        joined = false;
        last_valid = n;
        errors = 0;
        frame_kind = 0;
      }
      continue;
    }

    // framing
    if (error) ++errors;
    if (!error && decoded.control) {
      if (frame_kind) {
        ++monitors.framing_errors;
        frame_kind = 0;
      }
      if (decoded.value == kK28_1 || decoded.value == kK28_2) {
        frame_kind = decoded.value == kK28_1 ? 1 : 2;
        frame_length = frame_kind == 1 ? kSinglePayloadBytes + 2 : kMarkerPayloadBytes + 2;
        filled = 0;
        frame_bad = false;
      }
    } else if (frame_kind) {
      bytes[filled++] = decoded.value;
      if (error) frame_bad = true;
      if (filled == frame_length) {
        unsigned payload = frame_length - 2;
        uint16_t received = static_cast<uint16_t>((bytes[payload] << 8) | bytes[payload + 1]);
        if (frame_bad) {
        } else if (crc16(bytes, payload) != received) {
          ++monitors.crc_errors;
        } else {
          ++monitors.frames;
          last_valid = n;
          errors = 0;
          FifoItem item;
          if (frame_kind == 1) {
            item.kind = FifoKind::single;
            item.single = single_from_payload(bytes_to_uint(bytes, kSinglePayloadBytes));
            if (!joined) {
              ++monitors.unjoined_drops;
            } else if (time_valid && time_before(item.single.time, last_time)) {
              ++monitors.order_errors;
            } else {
              last_time = item.single.time;
              ++monitors.singles;
              forward(item, n);
            }
          } else {
            item.kind = FifoKind::marker;
            item.marker_coarse = bytes_to_uint(bytes, kMarkerPayloadBytes);
            uint32_t marker_time = static_cast<uint32_t>(item.marker_coarse << 8);
            if (joined && time_valid && time_before(marker_time, last_time)) {
              ++monitors.order_errors;
            } else {
              joined = true;
              time_valid = true;
              last_time = marker_time;
              ++monitors.markers;
              forward(item, n);
            }
          }
        }
        frame_kind = 0;
      }
    }

    // loss by code errors or by timeout since the last valid frame
    bool code_loss = errors >= rules.code_error_limit;
    if (code_loss || (joined && n - last_valid >= static_cast<int64_t>(rules.timeout_chars))) {
      LossCause cause = code_loss ? LossCause::code_errors : LossCause::timeout;
      if (joined) {
        FifoItem item;
        item.kind = FifoKind::loss;
        item.cause = cause;
        forward(item, n);
        ++monitors.losses[static_cast<unsigned>(cause)];
      }
      locked = false;
      idle_run = 0;
      joined = false;
      time_valid = false;
      frame_kind = 0;
      errors = 0;
    }
  }
}

bool entry_before(const LaneEntry& entry, ExtTime time, unsigned module) {
  return ext_key_before(entry.time, entry.module, time, module);
}

}  // namespace

void Model::State::run_links() {
  std::array<std::vector<LaneEntry>, kModules> lanes;
  std::array<int64_t, kModules> phase{};
  bool any = false;

  // receivers and conditioning
  for (unsigned l = 0; l < kModules; ++l) {
    if (!link_inputs[l].present) continue;
    any = true;
    phase[l] = link_inputs[l].phase_ps;
    receive(link_inputs[l].codes, config.link, fifo[l], links[l]);
    bool epoch_valid = false;
    ExtTime epoch_raw = 0;
    ExtTime last_time = 0;
    bool have_previous = false;
    uint32_t previous = 0;
    for (const FifoRecord& record : fifo[l]) {
      LaneEntry entry;
      entry.module = static_cast<uint8_t>(l);
      entry.arrival_ps = phase[l] + (record.char_index + 1) * kCharPs;
      const FifoItem& item = record.item;
      if (item.kind == FifoKind::marker) {
        entry.kind = ItemKind::marker;
        entry.raw = static_cast<ExtTime>(item.marker_coarse) * kFinePerCoarse;
        entry.time = entry.raw + config.offsets[l];
        epoch_raw = entry.raw;
        epoch_valid = true;
      } else if (item.kind == FifoKind::single) {
        if (!epoch_valid) continue;
        entry.raw = epoch_raw + static_cast<int32_t>(item.single.time - low_time(epoch_raw));
        entry.time = entry.raw + config.offsets[l];
        entry.crystal = item.single.crystal;
        if (coarse_of(entry.time) < config.stop_coarse) {
          int frame_index = clock.frame_of(entry.time);
          bool keep = condition(l, item.single, frame_index, entry.energy);
          entry.kind = keep ? ItemKind::single : ItemKind::token;
        }
      } else {
        entry.kind = ItemKind::loss;
        entry.cause = item.cause;
        entry.time = last_time;
        entry.raw = last_time;
        epoch_valid = false;
      }
      if (entry.kind != ItemKind::loss) {
        entry.tie = have_previous && low_time(entry.time) == previous;
        have_previous = true;
        previous = low_time(entry.time);
      }
      last_time = entry.time;
      lanes[l].push_back(entry);
    }
  }
  if (!any) return;

  for (unsigned m = 0; m < kModules; ++m) {
    dead_open[m] = true;
    dead_since[m] = static_cast<ExtTime>(config.acquisition_start) * kFinePerCoarse;
  }
  auto count_late = [&](LaneEntry& entry) {
    entry.late = true;
    if (entry.kind == ItemKind::single && coarse_of(entry.time) < config.stop_coarse)
      ++frame(clock.frame_of(entry.time)).monitors.late[entry.module];
  };
  auto complete = [&](unsigned l, ExtTime time) {
    if (dead_open[l]) add_dead(l, dead_since[l], time);
    dead_open[l] = false;
  };
  auto leave = [&](unsigned l, ExtTime time) {
    if (!dead_open[l]) {
      dead_open[l] = true;
      dead_since[l] = time;
    }
  };

  if (injected) {
    // membership from the reported lane events
    events_used = injected_events;

    // the front is unset whenever every lane is out of the merge, and the items
    // after it is seeded again form the next segment
    std::vector<uint32_t> event_segment(injected_events.size(), 0);
    {
      std::array<bool, kModules> in{};
      bool front_set = false;
      uint32_t segment = 0;
      for (size_t i = 0; i < injected_events.size(); ++i) {
        const LaneEvent& event = injected_events[i];
        if (event.type == LaneEventType::flush) {
          in.fill(false);
        } else {
          if (event.lane >= kModules) throw std::runtime_error("lane event names a lane above 15");
          in[event.lane] = event.type != LaneEventType::leave;
          if (event.type == LaneEventType::complete) front_set = true;
        }
        event_segment[i] = segment;
        if (front_set && std::none_of(in.begin(), in.end(), [](bool lane_in) { return lane_in; })) {
          front_set = false;
          ++segment;
        }
      }
    }

    std::array<bool, kModules> in_at_end{};
    std::array<ExtTime, kModules> last_at_end{};
    for (unsigned l = 0; l < kModules; ++l) {
      struct Event {
        LaneEvent event;
        uint32_t segment;
      };
      std::vector<Event> events;
      for (size_t i = 0; i < injected_events.size(); ++i) {
        const LaneEvent& event = injected_events[i];
        if (event.type == LaneEventType::flush || event.lane == l) events.push_back({event, event_segment[i]});
      }
      size_t next = 0;
      enum { dead, joining, live } state = dead;
      ExtTime watermark = 0;
      uint32_t segment = 0;
      for (LaneEntry& entry : lanes[l]) {
        bool join_marker = false;
        for (;;) {
          const LaneEvent* event = next < events.size() ? &events[next].event : nullptr;
          bool out = event && (event->type == LaneEventType::leave || event->type == LaneEventType::flush);
          if (state != dead && entry.repeat_marker() && !join_marker) break;
          // A cut for lag at the lane's view passes the items taken before it and drops
          // those after, so a run of equal times across the cut cannot be split from the
          // log, and the model refuses it. A rejoining lane's join marker always passes.
          if (state != dead && !join_marker && event && event->type == LaneEventType::leave &&
              event->cause == LossCause::late_lane && entry.kind != ItemKind::loss && entry.tie &&
              entry.time == event->time)
            throw std::runtime_error("lane " + std::to_string(l) +
                                     " is cut for lag inside a run of items of one time; membership is undecided");
          if (state == live) {
            if (out && entry.time > event->time) {
              leave(l, event->time);
              ++next;
              state = dead;
              continue;
            }
            if (entry.kind == ItemKind::loss) {
              ExtTime from = watermark;
              if (event && event->type == LaneEventType::leave) {
                from = event->time;
                ++next;
              }
              leave(l, from);
              state = dead;
              break;
            }
            entry.member = true;
            entry.segment = segment;
            watermark = entry.time;
            break;
          }
          if (state == dead) {
            if (event && event->type == LaneEventType::flush) {
              ++next;
              continue;
            }
            if (event && event->type == LaneEventType::join && entry.kind == ItemKind::marker &&
                entry.time == event->time) {
              ++next;
              state = joining;
              join_marker = true;
              continue;
            }
            break;
          }
          if (event && event->type == LaneEventType::complete) {
            if (entry.kind != ItemKind::loss && entry.time >= event->time) {
              complete(l, event->time);
              segment = events[next].segment;
              ++next;
              state = live;
              continue;
            }
            if (entry.kind == ItemKind::loss) {
              state = dead;
              break;
            }
            count_late(entry);
            break;
          }
          if (out) {
            if (entry.kind == ItemKind::loss || entry.time > event->time) {
              ++next;
              state = dead;
              if (entry.kind == ItemKind::loss) break;
              continue;
            }
            count_late(entry);
            break;
          }
          if (entry.kind == ItemKind::loss) {
            state = dead;
            break;
          }
          count_late(entry);
          break;
        }
        if (entry.kind != ItemKind::loss) last_at_end[l] = entry.time;
      }
      // A lane cut for lag at its view that then only repeats that time has no item
      // after its leave, which is logged all the same.
      if (state != dead && next < events.size() && events[next].event.type == LaneEventType::leave) {
        leave(l, events[next].event.time);
        ++next;
        state = dead;
      }
      in_at_end[l] = state != dead;
    }

    // The merge still holds the items of the last segment that some other lane
    // in the merge has not passed, as the hardware does when the input ends.
    uint32_t last_segment = 0;
    for (unsigned l = 0; l < kModules; ++l)
      for (const LaneEntry& entry : lanes[l])
        if (entry.member) last_segment = std::max(last_segment, entry.segment);
    for (unsigned l = 0; l < kModules; ++l)
      for (LaneEntry& entry : lanes[l]) {
        if (!entry.member || entry.segment != last_segment) continue;
        for (unsigned other = 0; other < kModules; ++other)
          if (other != l && in_at_end[other] && !entry_before(entry, last_at_end[other], other)) entry.member = false;
      }
  } else {
    // membership predicted from character times
    struct Arrival {
      int64_t time;
      unsigned lane;
      size_t index;
    };
    std::vector<Arrival> arrivals;
    for (unsigned l = 0; l < kModules; ++l)
      for (size_t i = 0; i < lanes[l].size(); ++i) arrivals.push_back({lanes[l][i].arrival_ps, l, i});
    std::stable_sort(arrivals.begin(), arrivals.end(), [](const Arrival& a, const Arrival& b) {
      if (a.time != b.time) return a.time < b.time;
      return a.lane < b.lane;
    });

    enum LaneState { dead, joining, live };
    struct Sim {
      LaneState state = dead;
      size_t arrived = 0;
      size_t head = 0;
      ExtTime watermark = 0;
      ExtTime front_time = 0;
      unsigned front_module = 0;
      bool late_cut = false;
      bool rx_valid = false;
      ExtTime rx_newest = 0;
      size_t join_index = SIZE_MAX;  // the marker that took the lane into the merge
    };
    std::array<Sim, kModules> sims;
    unsigned live_count = 0;
    bool emitted_any = false;
    ExtTime emitted_time = 0;
    unsigned emitted_module = 0;
    bool front_set = false;
    uint32_t segment = 0;
    const int64_t late_limit = config.link.late_lane_fine;

    // the lag rule compares the lanes in the merge, live or rejoining
    auto newest_rx = [&](bool& found) {
      ExtTime newest = INT64_MIN;
      found = false;
      for (unsigned l = 0; l < kModules; ++l)
        if (sims[l].state != dead && sims[l].rx_valid) {
          newest = std::max(newest, sims[l].rx_newest);
          found = true;
        }
      return newest;
    };
    auto front = [&](ExtTime& time, unsigned& module) {
      bool have = emitted_any;
      time = emitted_time;
      module = emitted_module;
      for (unsigned l = 0; l < kModules; ++l) {
        if (sims[l].state != live) continue;
        ExtTime t = sims[l].head < sims[l].arrived ? lanes[l][sims[l].head].time : sims[l].watermark;
        if (!have || ext_key_before(time, module, t, l)) {
          time = t;
          module = l;
          have = true;
        }
      }
    };
    auto emit_event = [&](LaneEventType type, unsigned l, ExtTime time, LossCause cause) {
      LaneEvent event;
      event.type = type;
      event.lane = l;
      event.time = time;
      event.cause = cause;
      events_used.push_back(event);
    };

    // A lane that is rejoining keeps the front, as the merge protocol model has it.
    auto unset_front_if_empty = [&]() {
      if (!front_set) return;
      for (const Sim& sim : sims)
        if (sim.state != dead) return;
      front_set = false;
      if (emitted_any) {
        emit_event(LaneEventType::flush, 0, emitted_time, LossCause::timeout);
        ++segment;
      }
      emitted_any = false;
    };
    std::function<void(unsigned)> handle_dead = [&](unsigned l) {
      Sim& sim = sims[l];
      while (sim.state == dead && sim.head < sim.arrived) {
        LaneEntry& entry = lanes[l][sim.head];
        if (entry.kind == ItemKind::marker) {
          bool found = false;
          ExtTime newest = newest_rx(found);
          if (!(sim.late_cut && (entry.tie || (found && newest - entry.raw > late_limit)))) {
            sim.late_cut = false;
            sim.join_index = sim.head;
            emit_event(LaneEventType::join, l, entry.time, LossCause::timeout);
            if (!front_set) {
              front_set = true;
              emit_event(LaneEventType::complete, l, entry.time, LossCause::timeout);
              complete(l, entry.time);
              sim.state = live;
              sim.watermark = entry.time;
              ++live_count;
            } else {
              front(sim.front_time, sim.front_module);
              sim.state = joining;
              sim.watermark = entry.time;
            }
            return;
          }
        }
        ++sim.head;
      }
    };
    auto cut = [&](unsigned l, LossCause cause) {
      Sim& sim = sims[l];
      emit_event(LaneEventType::leave, l, sim.watermark, cause);
      leave(l, sim.watermark);
      if (sim.state == live) --live_count;
      sim.state = dead;
      unset_front_if_empty();
    };
    auto skip_repeats = [&](unsigned l) {
      Sim& sim = sims[l];
      while (sim.state != dead && sim.head < sim.arrived && sim.head != sim.join_index &&
             lanes[l][sim.head].repeat_marker())
        ++sim.head;
    };
    auto pump = [&]() {
      for (;;) {
        bool progress = false;
        for (unsigned l = 0; l < kModules; ++l) {
          Sim& sim = sims[l];
          skip_repeats(l);
          while (sim.state == joining && sim.head < sim.arrived) {
            skip_repeats(l);
            if (sim.head >= sim.arrived) break;
            LaneEntry& entry = lanes[l][sim.head];
            if (entry.kind == ItemKind::loss) {
              emit_event(LaneEventType::leave, l, sim.watermark, entry.cause);
              sim.state = dead;
              ++sim.head;
              unset_front_if_empty();
              handle_dead(l);
              progress = true;
              break;
            }
            if (entry_before(entry, sim.front_time, sim.front_module)) {
              count_late(entry);
              sim.watermark = entry.time;
              ++sim.head;
              continue;
            }
            emit_event(LaneEventType::complete, l, entry.time, LossCause::timeout);
            complete(l, entry.time);
            sim.state = live;
            sim.watermark = entry.time;
            ++live_count;
            progress = true;
          }
          if (sim.state == live && sim.head < sim.arrived && lanes[l][sim.head].kind == ItemKind::loss) {
            LossCause cause = lanes[l][sim.head].cause;
            ++sim.head;
            cut(l, cause);
            handle_dead(l);
            progress = true;
          }
        }
        int candidate = -1;
        for (unsigned l = 0; l < kModules; ++l) skip_repeats(l);
        for (unsigned l = 0; l < kModules; ++l) {
          const Sim& sim = sims[l];
          if (sim.state != live || sim.head >= sim.arrived) continue;
          const LaneEntry& entry = lanes[l][sim.head];
          if (candidate < 0 || entry_before(entry, lanes[candidate][sims[candidate].head].time,
                                            static_cast<unsigned>(candidate)))
            candidate = static_cast<int>(l);
        }
        if (candidate >= 0) {
          Sim& sim = sims[candidate];
          LaneEntry& entry = lanes[candidate][sim.head];
          bool safe = true;
          for (unsigned l = 0; l < kModules && safe; ++l) {
            if (static_cast<int>(l) == candidate) continue;
            const Sim& other = sims[l];
            if (other.state == dead) continue;
            ExtTime mark = other.head < other.arrived ? lanes[l][other.head].time : other.watermark;
            if (!entry_before(entry, mark, l)) safe = false;
          }
          if (safe) {
            entry.member = true;
            entry.segment = segment;
            emitted_any = true;
            emitted_time = entry.time;
            emitted_module = static_cast<unsigned>(candidate);
            sim.watermark = entry.time;
            ++sim.head;
            progress = true;
          }
        }
        if (!progress) break;
      }
    };

    for (const Arrival& arrival : arrivals) {
      unsigned l = arrival.lane;
      Sim& sim = sims[l];
      sim.arrived = arrival.index + 1;
      const LaneEntry& entry = lanes[l][arrival.index];
      if (entry.kind == ItemKind::loss) {
        sim.rx_valid = false;
      } else {
        sim.rx_valid = true;
        sim.rx_newest = entry.raw;
      }
      if (sim.state == dead) handle_dead(l);
      if (entry.kind != ItemKind::loss) {
        bool found = false;
        ExtTime newest = newest_rx(found);
        for (unsigned other = 0; other < kModules && found; ++other) {
          Sim& trailing = sims[other];
          if (trailing.state != dead && trailing.rx_valid && newest - trailing.rx_newest > late_limit) {
            cut(other, LossCause::late_lane);
            trailing.late_cut = true;
            trailing.head = trailing.arrived;
          }
        }
      }
      pump();
    }
  }

  // members in key order
  struct Head {
    uint32_t segment;
    ExtTime time;
    unsigned lane;
    size_t index;
    bool operator>(const Head& other) const {
      if (segment != other.segment) return segment > other.segment;
      if (time != other.time) return time > other.time;
      return lane > other.lane;
    }
  };
  std::priority_queue<Head, std::vector<Head>, std::greater<Head>> heads;
  std::array<size_t, kModules> cursor{};
  auto advance = [&](unsigned l) {
    while (cursor[l] < lanes[l].size() && !lanes[l][cursor[l]].member) ++cursor[l];
    if (cursor[l] < lanes[l].size())
      heads.push({lanes[l][cursor[l]].segment, lanes[l][cursor[l]].time, l, cursor[l]});
  };
  for (unsigned l = 0; l < kModules; ++l) advance(l);
  uint32_t segment = 0;
  while (!heads.empty() && !stopped) {
    Head head = heads.top();
    heads.pop();
    if (head.segment != segment) {
      segment = head.segment;
      flush_pending = true;
    }
    const LaneEntry& entry = lanes[head.lane][head.index];
    MergedItem item;
    item.single = entry.kind == ItemKind::single;
    item.module = entry.module;
    item.time = low_time(entry.time);
    if (item.single) {
      item.crystal = entry.crystal;
      item.energy = entry.energy;
    }
    item.coarse_hi = coarse_hi_of(entry.time);
    root_check(item, entry.time, entry.kind == ItemKind::marker, entry.time);
    push_merged(item, entry.time, entry.id);
    ++cursor[head.lane];
    advance(head.lane);
  }
}

void Model::State::finish() {
  if (finished) return;
  finished = true;
  while (!reorder.empty()) {
    Pending pending = reorder.top();
    reorder.pop();
    push_merged(pending.item, pending.time, pending.id);
  }
  run_links();
  if (config.image == Image::service) sweep_until(0, true);
  if (have_last_merged) {
    for (unsigned m = 0; m < kModules; ++m)
      if (dead_open[m]) add_dead(m, dead_since[m], last_merged + 1);
    frame(clock.frame_of(last_merged));
  }
  if (bin_frame >= 0) flush_bins(bin_frame);
  boundaries_used = clock.used(static_cast<int>(frames.size()));
  if (config.image == Image::service) {
    for (FrameResult& result : frames) {
      result.log = half_log(result);
      // the last frame never ends, whether its boundary is predicted or listed
      HalfHeader header;
      header.end_coarse = &result == &frames.back() ? INT64_MAX : result.end_coarse;
      result.analysis = analyse_half(result.bins, result.log, header, kSignificanceDefault, 0, config.nfov_max);
      result.peaks = result.analysis.peaks;
      result.solver = result.analysis.solver;
    }
  }
}

Model::Model(const ModelConfig& config) : state_(new State(config)) { state_->owner = this; }
Model::~Model() = default;

void Model::add_link_stream(unsigned link, std::vector<uint16_t> codes, int64_t phase_ps) {
  if (link >= kModules) throw std::invalid_argument("link number above 15");
  State::LinkInput& input = state_->link_inputs[link];
  input.present = true;
  input.codes = std::move(codes);
  input.phase_ps = phase_ps;
}

void Model::set_lane_events(const std::vector<LaneEvent>& events) {
  state_->injected = true;
  state_->injected_events = events;
}

void Model::push_single(unsigned module, const LinkSingle& single, ExtTime raw_time, uint64_t id) {
  State& s = *state_;
  if (module >= kModules) throw std::invalid_argument("module number above 15");
  ExtTime corrected = raw_time + s.config.offsets[module];
  MergedItem item;
  item.module = static_cast<uint8_t>(module);
  item.time = low_time(corrected);
  item.coarse_hi = coarse_hi_of(corrected);
  if (coarse_of(corrected) < s.config.stop_coarse) {
    int frame_index = s.condition_cursor[module].at(s.clock, corrected);
    uint16_t energy = 0;
    item.single = s.condition(module, single, frame_index, energy);
    if (item.single) {
      item.crystal = single.crystal;
      item.energy = energy;
    }
  }
  // equal stamps wait for a later one, so that the module decides their order
  s.reorder.push({corrected, s.reorder_sequence++, item, id});
  ExtTime bound = raw_time + s.min_offset;
  while (!s.reorder.empty() && s.reorder.top().time < bound) {
    State::Pending pending = s.reorder.top();
    s.reorder.pop();
    s.push_merged(pending.item, pending.time, pending.id);
  }
}

void Model::push_merged(const MergedItem& item, uint64_t id) { state_->push_merged(item, item.ext(), id); }

void Model::push_flush() {
  State& s = *state_;
  while (!s.reorder.empty()) {
    State::Pending pending = s.reorder.top();
    s.reorder.pop();
    s.push_merged(pending.item, pending.time, pending.id);
  }
  s.flush_pending = true;
}

void Model::finish() { state_->finish(); }

const ModelConfig& Model::config() const { return state_->config; }
const std::vector<PromptRecord>& Model::prompts() const { return state_->prompts; }
const std::vector<Packet>& Model::packets() const { return state_->packets; }
const std::vector<FrameResult>& Model::frames() const { return state_->frames; }
const std::vector<OpenerInfo>& Model::openers() const { return state_->openers; }
const std::vector<IncrementRecord>& Model::increments() const { return state_->increments; }
const std::vector<MergedRecord>& Model::merged() const { return state_->merged; }
const std::vector<DelayedRecord>& Model::delayed() const { return state_->delayed; }
const std::array<LinkMonitors, kModules>& Model::links() const { return state_->links; }
const std::vector<LaneEvent>& Model::lane_events() const { return state_->events_used; }
const std::vector<int64_t>& Model::boundaries() const { return state_->boundaries_used; }
const std::array<std::vector<FifoRecord>, kModules>& Model::fifo_items() const { return state_->fifo; }
uint64_t Model::coarse_hi_mismatches() const { return state_->coarse_hi_mismatches; }

__extension__ typedef unsigned __int128 Wide;

uint32_t peak_word(const PeakResult& peak) {
  return (peak.valid ? 1u << 31 : 0u) | (peak.significance & 15) << 12 | (peak.sign ? 1u << 11 : 0u) |
         (peak.step & 0x7FF);
}

std::vector<PeakResult> find_peaks(const std::vector<std::pair<uint32_t, uint32_t>>& bins,
                                   const SweepSettings& sweep, unsigned nfov_max, unsigned significance) {
  unsigned pairs = pair_count(nfov_max);
  std::vector<uint32_t> counts(static_cast<size_t>(pairs) * 2 * sweep.count, 0);
  for (const auto& bin : bins) {
    unsigned pair = (bin.first >> 12) & 0x7F;
    unsigned sign = (bin.first >> 11) & 1;
    unsigned step = bin.first & 0x7FF;
    if (pair >= pairs || step >= sweep.count) continue;
    counts[(static_cast<size_t>(pair) * 2 + sign) * sweep.count + step] = bin.second;
  }
  std::vector<PeakResult> peaks;
  for (unsigned pair = 0; pair < pairs; ++pair) {
    PeakResult peak;
    peak.pair = pair;

    // scan from the most negative difference up, so a tie goes to the lowest
    for (unsigned i = 0; i < 2 * sweep.count; ++i) {
      bool sign = i >= sweep.count;
      unsigned step = sign ? i - sweep.count : sweep.count - 1 - i;
      uint32_t count = counts[(static_cast<size_t>(pair) * 2 + sign) * sweep.count + step];
      peak.sum += count;
      if (count > peak.count) {
        peak.count = count;
        peak.sign = sign;
        peak.step = step;
      }
    }
    if (peak.count) {
      int64_t magnitude = static_cast<int64_t>(sweep.start) + static_cast<int64_t>(peak.step) * sweep.step +
                          sweep.step / 2;
      peak.delta = peak.sign ? magnitude : -magnitude;
    }

    // significance: E = P M - B against V = M (B + M)
    int64_t others = static_cast<int64_t>(2 * sweep.count) - 1;
    uint64_t background = peak.sum - peak.count;
    Wide excess_plus = static_cast<Wide>(peak.count) * static_cast<Wide>(others);
    if (excess_plus > background) {
      Wide excess = excess_plus - background;
      Wide spread = static_cast<Wide>(others) * (static_cast<Wide>(background) + static_cast<Wide>(others));
      unsigned observed = 0;
      for (unsigned z = 1; z <= 15; ++z)
        if (excess * excess >= static_cast<Wide>(z * z) * spread) observed = z;
      peak.significance = observed;
      peak.valid = observed >= significance;
    }
    peaks.push_back(peak);
  }
  return peaks;
}

namespace {

int64_t floor_divide(int64_t numerator, int64_t denominator) {
  int64_t quotient = numerator / denominator;
  if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0))) --quotient;
  return quotient;
}

// least squares x_second - x_first = delta over the connected modules, x of the reference 0
void solve_reference(const std::vector<PeakResult>& peaks, const std::vector<bool>& used, SolverResult& result) {
  std::vector<unsigned> modules;
  std::array<int, kModules> row{};
  row.fill(-1);
  for (unsigned m = 0; m < kModules; ++m)
    if (result.connected[m] && m != result.reference) {
      row[m] = static_cast<int>(modules.size());
      modules.push_back(m);
    }
  size_t n = modules.size();
  std::vector<std::vector<double>> matrix(n, std::vector<double>(n + 1, 0.0));
  for (size_t p = 0; p < peaks.size(); ++p) {
    if (!used[p]) continue;
    PairModules pair = pair_modules(peaks[p].pair);
    int first = row[pair.first];
    int second = row[pair.second];
    double delta = static_cast<double>(peaks[p].delta);
    if (second >= 0) {
      matrix[second][second] += 1;
      if (first >= 0) matrix[second][first] -= 1;
      matrix[second][n] += delta;
    }
    if (first >= 0) {
      matrix[first][first] += 1;
      if (second >= 0) matrix[first][second] -= 1;
      matrix[first][n] -= delta;
    }
  }
  for (size_t column = 0; column < n; ++column) {
    size_t pivot = column;
    for (size_t r = column + 1; r < n; ++r)
      if (std::fabs(matrix[r][column]) > std::fabs(matrix[pivot][column])) pivot = r;
    if (std::fabs(matrix[pivot][column]) < 1e-9) return;
    std::swap(matrix[pivot], matrix[column]);
    for (size_t r = 0; r < n; ++r) {
      if (r == column) continue;
      double factor = matrix[r][column] / matrix[column][column];
      if (factor == 0) continue;
      for (size_t k = column; k <= n; ++k) matrix[r][k] -= factor * matrix[column][k];
    }
  }
  result.reference_valid = true;
  for (size_t i = 0; i < n; ++i) result.delay[modules[i]] = matrix[i][n] / matrix[i][i];
  double sum = 0;
  for (size_t p = 0; p < peaks.size(); ++p) {
    if (!used[p]) continue;
    PairModules pair = pair_modules(peaks[p].pair);
    double residual = result.delay[pair.second] - result.delay[pair.first] - static_cast<double>(peaks[p].delta);
    sum += residual * residual;
  }
  if (result.pairs_used) result.rms_residual = std::sqrt(sum / result.pairs_used);
}

}  // namespace

SolverResult solve_offsets(const std::vector<PeakResult>& peaks, const std::array<int16_t, kModules>& offsets,
                           const SolveOptions& options) {
  if (options.reference >= kModules) throw std::invalid_argument("reference module above 15");
  if (options.nfov_max > 7) throw std::invalid_argument("NFOV_MAX above 7");
  if (peaks.size() != pair_count(options.nfov_max)) throw std::invalid_argument("peaks do not cover pair_count(NFOV_MAX)");
  SolverResult result;
  result.reference = options.reference;

  // used pairs, by module and partner order n = (m + 8 - NFOV_MAX + i) mod 16
  std::vector<bool> used(peaks.size(), false);
  std::array<int, kModules * kModules> pair_of{};
  pair_of.fill(-1);
  for (size_t p = 0; p < peaks.size(); ++p) {
    const PeakResult& peak = peaks[p];
    PairModules pair = pair_modules(peak.pair);
    if (!peak.valid || options.offset_changed[pair.first] || options.offset_changed[pair.second]) continue;
    used[p] = true;
    ++result.pairs_used;
    pair_of[pair.first * kModules + pair.second] = static_cast<int>(p);
    pair_of[pair.second * kModules + pair.first] = static_cast<int>(p);
    ++result.degree[pair.first];
    ++result.degree[pair.second];
  }
  unsigned partners = 2 * options.nfov_max + 1;
  auto partner = [&](unsigned m, unsigned i) { return (m + 8 + kModules - options.nfov_max + i) % kModules; };
  auto term = [&](unsigned m, unsigned n) {
    const PeakResult& peak = peaks[static_cast<size_t>(pair_of[m * kModules + n])];
    int64_t scaled = peak.delta * (int64_t{1} << kSolverFraction);
    return pair_modules(peak.pair).second == m ? result.x[n] + scaled : result.x[n] - scaled;
  };

  // breadth-first tree from the reference, parents from earlier rounds only
  result.connected[options.reference] = true;
  for (unsigned round = 1;; ++round) {
    std::array<bool, kModules> reached{};
    bool assigned = false;
    for (unsigned m = 0; m < kModules; ++m) {
      if (result.connected[m]) continue;
      for (unsigned i = 0; i < partners; ++i) {
        unsigned n = partner(m, i);
        if (pair_of[m * kModules + n] < 0 || !result.connected[n] || result.level[n] >= round) continue;
        result.x[m] = term(m, n);
        result.level[m] = round;
        reached[m] = assigned = true;
        break;
      }
    }
    for (unsigned m = 0; m < kModules; ++m) result.connected[m] = result.connected[m] || reached[m];
    if (!assigned) break;
  }

  result.tree_x = result.x;

  // Gauss-Seidel sweeps over the connected modules other than the reference
  bool active = false;
  for (unsigned m = 0; m < kModules; ++m) active |= result.connected[m] && m != options.reference;
  result.converged = !active;
  while (active && result.sweeps < kSolverSweepsMax) {
    ++result.sweeps;
    int64_t largest = 0;
    for (unsigned m = 0; m < kModules; ++m) {
      if (!result.connected[m] || m == options.reference) continue;
      int64_t sum = 0;
      for (unsigned i = 0; i < partners; ++i) {
        unsigned n = partner(m, i);
        if (pair_of[m * kModules + n] >= 0) sum += term(m, n);
      }
      if (sum < -(int64_t{1} << 39) || sum >= (int64_t{1} << 39))
        throw std::runtime_error("solver sum leaves 40 bits");
      int64_t degree = static_cast<int64_t>(result.degree[m]);
      int64_t value = floor_divide(2 * sum + degree, 2 * degree);
      if (value < -(int64_t{1} << 35) || value >= (int64_t{1} << 35))
        throw std::runtime_error("solver value leaves 36 bits");
      largest = std::max<int64_t>(largest, value > result.x[m] ? value - result.x[m] : result.x[m] - value);
      result.x[m] = value;
    }
    if (largest <= 1) {
      result.converged = true;
      break;
    }
  }

  // rounded delays, solved offsets and module status
  for (unsigned m = 0; m < kModules; ++m) {
    int32_t current = offsets[m];
    int64_t rounded = result.connected[m] ? floor_divide(result.x[m] + 128, 256) : 0;
    int64_t offset = current - rounded;
    bool in_range = offset >= -32768 && offset <= 32767;
    result.delay_rounded[m] = static_cast<int32_t>(rounded);
    result.offset_in_effect[m] = current;
    SolveStatus status = SolveStatus::solved;
    if (options.flagged) status = SolveStatus::flagged;
    else if (options.offset_changed[m]) status = SolveStatus::offset_changed;
    else if (!result.connected[m]) status = result.degree[m] == 0 ? SolveStatus::no_pair : SolveStatus::not_connected;
    else if (!result.converged) status = SolveStatus::not_converged;
    else if (!in_range) status = SolveStatus::out_of_range;
    result.status[m] = status;
    result.offset_register[m] = status == SolveStatus::solved ? static_cast<int32_t>(offset) : current;
  }

  solve_reference(peaks, used, result);
  return result;
}

Exposure exposure_of(const HalfLog& log, int64_t end_coarse) {
  Exposure exposure;
  uint64_t cycle = static_cast<uint64_t>(log.settings.count) * log.settings.dwell;
  if (!log.has_start || end_coarse <= log.frame_start || cycle == 0) return exposure;
  uint64_t length = static_cast<uint64_t>(end_coarse - log.frame_start);
  exposure.cycles = static_cast<uint32_t>(std::min<uint64_t>(length / cycle, 0xFFFFFFFFu));
  exposure.equal = length % cycle == 0 && log.settings.origin <= log.frame_start;
  return exposure;
}

uint32_t Analysis::status_word() const {
  return (static_cast<uint32_t>(code) & 7) << 4 | (solver.converged ? 1u << 7 : 0u) | (invalid ? 1u << 8 : 0u) |
         (extended ? 1u << 9 : 0u) | (interrupted ? 1u << 10 : 0u) | (unequal ? 1u << 11 : 0u) |
         (solver.sweeps & 0x1FFF) << 16;
}

Analysis analyse_half(const std::vector<std::pair<uint32_t, uint32_t>>& bins, const HalfLog& log,
                      const HalfHeader& header, unsigned significance, unsigned reference, unsigned nfov_max) {
  Analysis analysis;
  Exposure exposure = exposure_of(log, header.end_coarse);
  analysis.invalid = header.invalid;
  analysis.extended = header.extended;
  analysis.interrupted = log.interrupted;
  analysis.unequal = !exposure.equal;
  analysis.cycles = exposure.cycles;
  bool flagged = analysis.invalid || analysis.interrupted || analysis.unequal;
  analysis.code = flagged ? AnalysisCode::flagged : AnalysisCode::done;
  analysis.peaks = find_peaks(bins, log.settings, nfov_max, significance);
  SolveOptions options;
  options.reference = reference;
  options.nfov_max = nfov_max;
  options.offset_changed = log.offset_changed;
  options.flagged = flagged;
  analysis.solver = solve_offsets(analysis.peaks, log.offsets, options);
  return analysis;
}

double randoms_estimate(uint32_t count, const FrameMonitors& monitors) {
  if (monitors.openers_empty_delayed == 0) return 0;
  return static_cast<double>(count) * static_cast<double>(monitors.openers) /
         static_cast<double>(monitors.openers_empty_delayed);
}

int first_frame_of(const SettingWrite& write) {
  return static_cast<int>(write.frame) + (write.armed ? 2 : 1);
}

std::vector<FrameChange> settings_schedule(const Settings& start, const std::vector<FrameChange>& changes,
                                           const std::vector<SettingWrite>& writes, unsigned nfov_max) {
  int last_frame = 0;
  for (const FrameChange& change : changes) last_frame = std::max(last_frame, change.frame);
  for (const SettingWrite& write : writes) last_frame = std::max(last_frame, first_frame_of(write));

  std::vector<Settings> per_frame(static_cast<size_t>(last_frame) + 1, start);
  for (const FrameChange& change : changes)
    for (int f = change.frame; f <= last_frame; ++f) per_frame[static_cast<size_t>(f)] = change.settings;

  // writes in the order made, each clamped as the register clamps it
  for (const SettingWrite& write : writes) {
    uint32_t value = write.value;
    for (int f = first_frame_of(write); f <= last_frame; ++f) {
      Settings& settings = per_frame[static_cast<size_t>(f)];
      if (write.key == "tau") settings.tau = static_cast<uint16_t>(std::min<uint32_t>(value, 512));
      else if (write.key == "delay") settings.delay = std::min<uint32_t>(value, 1600000);
      else if (write.key == "nfov") settings.nfov = static_cast<uint8_t>(std::min<uint32_t>(value, nfov_max));
      else if (write.key == "e_low") settings.energy_low = static_cast<uint16_t>(value & 0x3FF);
      else if (write.key == "e_high") settings.energy_high = static_cast<uint16_t>(value & 0x3FF);
      else throw std::runtime_error("unknown frame setting " + write.key);
    }
  }

  std::vector<FrameChange> schedule;
  for (int f = 1; f <= last_frame; ++f)
    if (!(per_frame[static_cast<size_t>(f)] == per_frame[static_cast<size_t>(f) - 1]))
      schedule.push_back({f, per_frame[static_cast<size_t>(f)]});
  return schedule;
}

}  // namespace pet
