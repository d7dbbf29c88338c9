#include "generator.h"

#include <algorithm>
#include <cmath>
#include <deque>
#include <stdexcept>

namespace pet {

namespace {

class Random {
 public:
  explicit Random(uint64_t seed) {
    for (auto& word : state_) {
      seed += 0x9E3779B97F4A7C15ull;
      uint64_t z = seed;
      z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
      z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
      word = z ^ (z >> 31);
    }
  }
  uint64_t next() {
    uint64_t result = rotl(state_[1] * 5, 7) * 9;
    uint64_t t = state_[1] << 17;
    state_[2] ^= state_[0];
    state_[3] ^= state_[1];
    state_[1] ^= state_[2];
    state_[0] ^= state_[3];
    state_[2] ^= t;
    state_[3] = rotl(state_[3], 45);
    return result;
  }
  double uniform() { return static_cast<double>(next() >> 11) * 0x1.0p-53; }
  double exponential() { return -std::log1p(-uniform()); }
  double normal() {
    if (have_spare_) {
      have_spare_ = false;
      return spare_;
    }
    double u = uniform();
    double v = uniform();
    double radius = std::sqrt(-2.0 * std::log1p(-u));
    spare_ = radius * std::sin(2 * M_PI * v);
    have_spare_ = true;
    return radius * std::cos(2 * M_PI * v);
  }

 private:
  static uint64_t rotl(uint64_t x, int k) { return (x << k) | (x >> (64 - k)); }
  uint64_t state_[4];
  bool have_spare_ = false;
  double spare_ = 0;
};

constexpr double kFinePsValue = 31.25;

int64_t floor_div(int64_t value, int64_t divisor) {
  int64_t quotient = value / divisor;
  if ((value % divisor != 0) && ((value < 0) != (divisor < 0))) --quotient;
  return quotient;
}

bool has_comma(uint32_t bits, int width) {
  for (int shift = 0; shift + 7 <= width; ++shift) {
    uint32_t window = (bits >> shift) & 0x7F;
    if (window == 0b0011111 || window == 0b1100000) return true;
  }
  return false;
}

}  // namespace

GenConfig::GenConfig() {
  single_rate.fill(4e6);
  latency_ns.fill(1000);
  phase_ps.fill(-1);
}


struct SortKey {
  uint64_t key;
  uint64_t id;
  uint32_t index;
};

// Stable LSD radix sort on the key. The pending list is in id order within
// equal keys, so the result is ordered on {stamp, module, id}.
void radix_sort(std::vector<SortKey>& keys, std::vector<SortKey>& scratch) {
  if (keys.size() < 2) return;
  uint64_t low = keys[0].key;
  uint64_t high = keys[0].key;
  for (const SortKey& key : keys) {
    low = std::min(low, key.key);
    high = std::max(high, key.key);
  }
  uint64_t range = high - low;
  scratch.resize(keys.size());
  for (unsigned shift = 0; shift < 64 && (range >> shift) != 0; shift += 8) {
    size_t count[257] = {};
    for (const SortKey& key : keys) ++count[((key.key - low) >> shift & 0xFF) + 1];
    for (unsigned i = 0; i < 256; ++i) count[i + 1] += count[i];
    for (const SortKey& key : keys) scratch[count[(key.key - low) >> shift & 0xFF]++] = key;
    keys.swap(scratch);
  }
}

struct Generator::State {
  std::vector<SortKey> scratch;
  GenConfig config;
  std::vector<SortKey> keys;
  std::vector<TruthSingle> sorted;
  ExtTime key_base = 0;
  Random random;
  uint64_t next_id = 1;
  double chunk_start_ps = 0;
  std::array<double, kModules> next_single_ps{};
  double next_pair_ps = 0;
  std::vector<TruthSingle> pending;
  std::vector<uint16_t> energy_table;
  std::array<double, kModules> partner_cumulative{};
  double delta_min_ps = 0;
  double delta_max_ps = 0;
  int64_t origin_fine = 0;
  std::vector<uint16_t> invalid_codes[11];

  explicit State(const GenConfig& gen_config);
  double delta_ps();
  uint16_t energy() { return energy_table[random.next() >> 48]; }
  uint16_t crystal(unsigned module);
  void add_single(unsigned module, double physical_ps, uint64_t id, uint64_t partner);
  ExtTime stamp_of(unsigned module, double physical_ps) const;
  uint16_t invalid_like(uint16_t code, uint16_t before, uint16_t after);
};

Generator::State::State(const GenConfig& gen_config) : config(gen_config), random(gen_config.seed) {
  if (config.pair_nfov > 7) throw std::runtime_error("pair_nfov above 7");
  if (config.duration_ns <= 0) throw std::runtime_error("duration must be positive");
  origin_fine = static_cast<int64_t>(std::llround(config.time_origin_ns * 1000 / kFinePsValue));
  key_base = origin_fine - (int64_t{1} << 40);

  // raw energy inverse distribution: photopeak and a flat scatter tail below it
  std::vector<double> cdf(4096);
  double low = std::min(config.scatter_low, config.photopeak);
  for (unsigned e = 0; e < 4096; ++e) {
    double x = e + 0.5;
    double peak = 0.5 * std::erfc(-(x - config.photopeak) / (config.photopeak_sigma * std::sqrt(2.0)));
    double tail = config.photopeak > low ? std::clamp((x - low) / (config.photopeak - low), 0.0, 1.0)
                                         : (x >= low ? 1.0 : 0.0);
    cdf[e] = (1 - config.scatter_fraction) * peak + config.scatter_fraction * tail;
  }
  energy_table.resize(65536);
  unsigned e = 0;
  for (unsigned i = 0; i < 65536; ++i) {
    double u = (i + 0.5) / 65536.0 * cdf[4095];
    while (e < 4095 && cdf[e] < u) ++e;
    energy_table[i] = static_cast<uint16_t>(e);
  }

  // partner distances
  std::array<double, kModules> weight{};
  if (config.partner_weight_set) {
    weight = config.partner_weight;
  } else {
    for (unsigned d = 8 - config.pair_nfov; d <= 8 + config.pair_nfov; ++d) weight[d] = 1;
  }
  double sum = 0;
  for (unsigned d = 0; d < kModules; ++d) {
    if (d == 0 && weight[d] > 0) throw std::runtime_error("partner distance 0 is the same module");
    sum += weight[d];
    partner_cumulative[d] = sum;
  }
  if (config.pair_rate > 0 && sum <= 0) throw std::runtime_error("no partner distance has weight");
  for (auto& value : partner_cumulative) value /= (sum > 0 ? sum : 1);

  double mean = config.delta_mean_ns * 1000;
  double spread = config.delta_spread_ns * 1000;
  switch (config.delta_shape) {
    case DeltaShape::gauss:
      delta_min_ps = mean - 8 * spread;
      delta_max_ps = mean + 8 * spread;
      break;
    case DeltaShape::uniform:
      delta_min_ps = mean - spread / 2;
      delta_max_ps = mean + spread / 2;
      break;
    case DeltaShape::fixed:
      delta_min_ps = delta_max_ps = mean;
      break;
  }

  for (unsigned m = 0; m < kModules; ++m)
    next_single_ps[m] = config.single_rate[m] > 0 ? random.exponential() * 1e12 / config.single_rate[m] : 1e300;
  next_pair_ps = config.pair_rate > 0 ? random.exponential() * 1e12 / config.pair_rate : 1e300;

  for (unsigned code = 0; code < 1024; ++code) {
    int rd = -1;
    if (decode_8b10b(static_cast<uint16_t>(code), rd).status != DecodeStatus::code_error) continue;
    rd = 1;
    if (decode_8b10b(static_cast<uint16_t>(code), rd).status != DecodeStatus::code_error) continue;
    invalid_codes[ones_count(static_cast<uint16_t>(code))].push_back(static_cast<uint16_t>(code));
  }
}

double Generator::State::delta_ps() {
  double mean = config.delta_mean_ns * 1000;
  double spread = config.delta_spread_ns * 1000;
  switch (config.delta_shape) {
    case DeltaShape::gauss:
      for (;;) {
        double z = random.normal();
        if (std::fabs(z) <= 8) return mean + spread * z;
      }
    case DeltaShape::uniform:
      return mean + (random.uniform() - 0.5) * spread;
    case DeltaShape::fixed:
      break;
  }
  return mean;
}

uint16_t Generator::State::crystal(unsigned module) {
  uint64_t bits = random.next();
  if (config.crystal_shape == CrystalShape::hot_block &&
      (config.hot_module < 0 || static_cast<unsigned>(config.hot_module) == module) &&
      static_cast<double>(bits >> 11) * 0x1.0p-53 < config.hot_fraction)
    return static_cast<uint16_t>((config.hot_block & 63) * kCrystalsPerBlock + (bits & 31));
  return static_cast<uint16_t>(bits & (kCrystals - 1));
}

ExtTime Generator::State::stamp_of(unsigned module, double physical_ps) const {
  double shifted = physical_ps;
  for (const TimeJump& jump : config.jumps)
    if (physical_ps >= jump.at_ns * 1000) shifted += jump.jump_ns * 1000;
  return static_cast<ExtTime>(std::floor(shifted / kFinePsValue)) + origin_fine + config.offset_fine[module];
}

void Generator::State::add_single(unsigned module, double physical_ps, uint64_t id, uint64_t partner) {
  TruthSingle single;
  single.id = id;
  single.partner = partner;
  single.module = static_cast<uint8_t>(module);
  single.physical_ps = physical_ps;
  single.stamp = stamp_of(module, physical_ps);
  single.crystal = crystal(module);
  single.energy = energy();
  single.pileup = config.pileup_fraction > 0 && random.uniform() < config.pileup_fraction;
  pending.push_back(single);
}

// An invalid code group with the ones count of the original keeps the receiver's
// running disparity in step, and one without a comma across its neighbours
// keeps the link aligned.
uint16_t Generator::State::invalid_like(uint16_t code, uint16_t before, uint16_t after) {
  const std::vector<uint16_t>& list = invalid_codes[ones_count(code)];
  if (list.empty()) return static_cast<uint16_t>(code ^ 0x3FF);
  for (int attempt = 0; attempt < 64; ++attempt) {
    uint16_t candidate = list[random.next() % list.size()];
    uint32_t window = (static_cast<uint32_t>(before) << 20) | (static_cast<uint32_t>(candidate) << 10) | after;
    if (!has_comma(window, 30)) return candidate;
  }
  return list[0];
}

Generator::Generator(const GenConfig& config) : state_(new State(config)) {}
Generator::~Generator() = default;
const GenConfig& Generator::config() const { return state_->config; }
ExtTime Generator::stamp_of(unsigned module, double physical_ps) const {
  return state_->stamp_of(module, physical_ps);
}

bool Generator::next_chunk(std::vector<TruthSingle>& out) {
  State& s = *state_;
  const double duration_ps = s.config.duration_ns * 1000;
  if (s.chunk_start_ps >= duration_ps && s.pending.empty()) return false;
  double chunk_end = std::min(s.chunk_start_ps + s.config.chunk_ns * 1000, duration_ps);
  if (s.chunk_start_ps < duration_ps) {
    // uncorrelated singles
    for (unsigned m = 0; m < kModules; ++m) {
      double rate = s.config.single_rate[m];
      while (s.next_single_ps[m] < chunk_end) {
        s.add_single(m, s.next_single_ps[m], s.next_id++, 0);
        s.next_single_ps[m] += s.random.exponential() * 1e12 / rate;
      }
    }
    // true pairs
    while (s.next_pair_ps < chunk_end) {
      double when = s.next_pair_ps;
      s.next_pair_ps += s.random.exponential() * 1e12 / s.config.pair_rate;
      unsigned module_i = static_cast<unsigned>(s.random.next() >> 60);
      double u = s.random.uniform();
      unsigned distance = 0;
      while (distance < 15 && s.partner_cumulative[distance] <= u) ++distance;
      unsigned module_j = (module_i + distance) & 15;
      unsigned first = first_is_i(module_i, module_j) ? module_i : module_j;
      unsigned second = first == module_i ? module_j : module_i;
      uint64_t id_first = s.next_id++;
      uint64_t id_second = s.next_id++;
      s.add_single(first, when, id_first, id_second);
      s.add_single(second, when + s.delta_ps(), id_second, id_first);
    }
  }
  s.chunk_start_ps = chunk_end;

  // sort on a packed key, then move the records once
  s.keys.resize(s.pending.size());
  for (size_t i = 0; i < s.pending.size(); ++i) {
    const TruthSingle& single = s.pending[i];
    uint64_t key = (static_cast<uint64_t>(single.stamp - s.key_base) << 4) | single.module;
    s.keys[i] = {key, single.id, static_cast<uint32_t>(i)};
  }
  radix_sort(s.keys, s.scratch);
  s.sorted.resize(s.pending.size());
  for (size_t i = 0; i < s.keys.size(); ++i) s.sorted[i] = s.pending[s.keys[i].index];
  s.pending.swap(s.sorted);
  size_t ready = s.pending.size();
  if (chunk_end < duration_ps) {
    double earliest = chunk_end + std::min(0.0, s.delta_min_ps);
    ExtTime bound = INT64_MAX;
    for (unsigned m = 0; m < kModules; ++m) bound = std::min(bound, s.stamp_of(m, earliest));
    ready = static_cast<size_t>(
        std::lower_bound(s.pending.begin(), s.pending.end(), bound,
                         [](const TruthSingle& single, ExtTime value) { return single.stamp < value; }) -
        s.pending.begin());
  }
  out.insert(out.end(), s.pending.begin(), s.pending.begin() + static_cast<std::ptrdiff_t>(ready));
  s.pending.erase(s.pending.begin(), s.pending.begin() + static_cast<std::ptrdiff_t>(ready));
  return true;
}

LinkRun Generator::generate_links() {
  State& s = *state_;
  const GenConfig& config = s.config;
  LinkRun run;
  while (next_chunk(run.singles)) {
  }

  std::array<std::vector<size_t>, kModules> by_module;
  for (size_t i = 0; i < run.singles.size(); ++i) by_module[run.singles[i].module].push_back(i);

  double max_latency = 0;
  std::array<double, kModules> latency_ps{};
  for (unsigned l = 0; l < kModules; ++l) {
    double extra = config.latency_skew_ns > 0 ? s.random.uniform() * config.latency_skew_ns : 0;
    latency_ps[l] = (config.latency_ns[l] + extra) * 1000;
    max_latency = std::max(max_latency, latency_ps[l]);
  }
  const double end_ps = config.duration_ns * 1000 + max_latency + 4e6;
  const double gap_ps = config.marker_gap_ns * 1000;
  const double period_ps = config.marker_period_ns * 1000 - 1e6;

  // The preamble is a whole number of characters ahead of physical time 0. It holds no
  // single, so its markers carry the link's own time, which is older than every stamp.
  const int64_t preamble_ps = static_cast<int64_t>(std::ceil(config.preamble_ns * 1000 / kCharPs)) * kCharPs;
  if (preamble_ps < 0 || static_cast<double>(preamble_ps) + max_latency >= config.time_origin_ns * 1000)
    throw std::runtime_error("the preamble must lie after time 0 of the stamps");

  for (unsigned l = 0; l < kModules; ++l) {
    LinkStream& stream = run.links[l];
    stream.link = l;
    stream.latency_ns = latency_ps[l] / 1000;
    double phase = config.phase_ps[l] >= 0 ? config.phase_ps[l] : std::floor(s.random.uniform() * kCharPs);
    stream.phase_ps = static_cast<int64_t>(phase) - preamble_ps;
    const std::vector<size_t>& order = by_module[l];
    int64_t total = static_cast<int64_t>(std::ceil((end_ps - static_cast<double>(stream.phase_ps)) / kCharPs));
    stream.codes.reserve(static_cast<size_t>(total));

    std::vector<const Outage*> outages;
    for (const Outage& outage : config.outages)
      if (outage.link == l) outages.push_back(&outage);
    auto outage_at = [&](double t) -> const Outage* {
      for (const Outage* outage : outages)
        if (t >= outage->start_ns * 1000 && t < outage->end_ns * 1000) return outage;
      return nullptr;
    };

    int rd = -1;
    std::vector<uint16_t> unit;
    size_t unit_position = 0;
    std::vector<size_t> unit_singles;  // truth index of the single in the unit
    bool unit_marker = false;
    size_t marker_truth = 0;
    std::deque<size_t> queue;
    size_t admitted = 0;
    unsigned idles_owed = 0;
    double last_frame_end = 0;
    double last_marker_start = -1e300;
    bool marker_sent = false;
    bool sent_valid = false;
    ExtTime last_sent = 0;
    bool clean_valid = false;
    ExtTime last_clean = 0;  // newest time the receiver has accepted
    uint64_t frames = 0;
    uint64_t frame_chars = 0;

    auto encode_frame = [&](uint8_t control, const uint8_t* payload, size_t length) {
      unit.clear();
      unit.push_back(encode_8b10b(control, true, rd));
      for (size_t i = 0; i < length; ++i) unit.push_back(encode_8b10b(payload[i], false, rd));
    };
    auto build_payload = [&](std::vector<uint8_t>& bytes) {
      uint16_t check = crc16(bytes.data(), bytes.size());
      bytes.push_back(static_cast<uint8_t>(check >> 8));
      bytes.push_back(static_cast<uint8_t>(check));
    };

    for (int64_t n = 0; n < total; ++n) {
      double t = static_cast<double>(stream.phase_ps) + static_cast<double>(n) * kCharPs;
      if (unit_position >= unit.size()) {
        // close the finished unit
        unit_singles.clear();
        unit_marker = false;

        // admit singles that reached the concentrator output
        while (admitted < order.size() && run.singles[order[admitted]].physical_ps + latency_ps[l] <= t) {
          if (config.queue_limit && queue.size() >= config.queue_limit)
            run.singles[order[admitted]].status = SingleStatus::dropped;
          else
            queue.push_back(order[admitted]);
          ++admitted;
        }
        stream.max_queue = std::max<uint64_t>(stream.max_queue, queue.size());

        bool built = false;
        if (idles_owed == 0 && t + static_cast<double>(preamble_ps) >= config.startup_ns * 1000) {
          bool due = !marker_sent || t - last_frame_end >= gap_ps || t - last_marker_start >= period_ps;
          if (due) {
            ExtTime bound = s.stamp_of(l, t - latency_ps[l]);
            if (!queue.empty()) bound = std::min(bound, run.singles[queue.front()].stamp);
            int64_t coarse = floor_div(bound, kFinePerCoarse);
            if (coarse >= 0 && (!sent_valid || coarse * static_cast<int64_t>(kFinePerCoarse) >= last_sent)) {
              std::array<uint8_t, kMarkerPayloadBytes> payload = marker_bytes(static_cast<uint64_t>(coarse));
              std::vector<uint8_t> bytes(payload.begin(), payload.end());
              build_payload(bytes);
              encode_frame(kK28_2, bytes.data(), bytes.size());
              idles_owed = config.marker_idles;
              last_sent = coarse * static_cast<int64_t>(kFinePerCoarse);
              sent_valid = true;
              last_clean = last_sent;
              clean_valid = true;
              marker_sent = true;
              last_marker_start = t;
              unit_marker = true;
              run.markers.push_back({l, static_cast<uint64_t>(coarse), n, false});
              marker_truth = run.markers.size() - 1;
              built = true;
            }
          }
          if (!built && !queue.empty()) {
            size_t index = queue.front();
            queue.pop_front();
            TruthSingle& single = run.singles[index];
            LinkSingle link = single.link();

            // at most one planted error per frame
            double draw = s.random.uniform();
            SingleStatus error = SingleStatus::sent;
            if (draw < config.order_error_rate && clean_valid)
              error = SingleStatus::order_error;
            else if ((draw -= config.order_error_rate) >= 0 && draw < config.crc_error_rate)
              error = SingleStatus::crc_error;
            else if ((draw -= config.crc_error_rate) >= 0 && draw < config.code_error_rate)
              error = SingleStatus::code_error;

            if (error == SingleStatus::order_error) {
              link.time = low_time(last_clean - 1 - static_cast<ExtTime>(s.random.next() & 255));
            } else {
              last_sent = single.stamp;
              sent_valid = true;
              if (error == SingleStatus::sent) {
                last_clean = single.stamp;
                clean_valid = true;
              }
            }
            std::array<uint8_t, kSinglePayloadBytes> payload = single_bytes(link);
            std::vector<uint8_t> bytes(payload.begin(), payload.end());
            build_payload(bytes);
            if (error == SingleStatus::crc_error) {
              uint64_t bits = s.random.next();
              bytes[bits % kSinglePayloadBytes] ^= static_cast<uint8_t>(1u << ((bits >> 8) & 7));
            }
            encode_frame(kK28_1, bytes.data(), bytes.size());
            if (error == SingleStatus::code_error) {
              size_t position = 1 + s.random.next() % (unit.size() - 2);
              unit[position] = s.invalid_like(unit[position], unit[position - 1], unit[position + 1]);
            }
            single.status = error;
            single.char_index = n;
            unit_singles.push_back(index);
            built = true;
          }
        }
        if (!built) {
          unit.clear();
          unit.push_back(encode_8b10b(kK28_5, true, rd));
          unit.push_back(encode_8b10b(kD16_2, false, rd));
          idles_owed = idles_owed >= 2 ? idles_owed - 2 : 0;
        } else {
          ++frames;
          frame_chars += unit.size();
        }
        unit_position = 0;
      }

      uint16_t code = unit[unit_position++];
      const Outage* outage = outage_at(t);
      if (outage) {
        code = outage->mode == OutageMode::silent ? 0 : static_cast<uint16_t>(s.random.next() & 0x3FF);
        for (size_t index : unit_singles) run.singles[index].status = SingleStatus::lost;
        if (unit_marker) run.markers[marker_truth].lost = true;
      }
      stream.codes.push_back(code);
      if (unit_position == unit.size() && (unit_marker || !unit_singles.empty()))
        last_frame_end = t + kCharPs;
    }
    if (unit_position < unit.size())
      for (size_t index : unit_singles) run.singles[index].status = SingleStatus::queued;
    for (size_t index : queue) run.singles[index].status = SingleStatus::queued;
    for (size_t i = admitted; i < order.size(); ++i) run.singles[order[i]].status = SingleStatus::queued;
    stream.frames_sent = frames;
    stream.utilization = total ? static_cast<double>(frame_chars) / static_cast<double>(total) : 0;
  }
  return run;
}

}  // namespace pet
