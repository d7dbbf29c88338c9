#include "config.h"

#include <algorithm>
#include <cmath>
#include <cstdint>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace pet {

namespace {

std::string trim(const std::string& text) {
  size_t begin = text.find_first_not_of(" \t\r");
  if (begin == std::string::npos) return "";
  size_t end = text.find_last_not_of(" \t\r");
  return text.substr(begin, end - begin + 1);
}

std::vector<std::string> words(const std::string& text) {
  std::istringstream stream(text);
  std::vector<std::string> list;
  std::string word;
  while (stream >> word) list.push_back(word);
  return list;
}

double to_double(const std::string& text) {
  size_t used = 0;
  double value = std::stod(text, &used);
  if (used != text.size()) throw std::runtime_error("not a number: " + text);
  return value;
}

int64_t to_int(const std::string& text) {
  size_t used = 0;
  long long value = std::stoll(text, &used, 0);
  if (used != text.size()) throw std::runtime_error("not an integer: " + text);
  return value;
}

uint64_t to_unsigned(const std::string& text, uint64_t limit) {
  int64_t value = to_int(text);
  if (value < 0 || static_cast<uint64_t>(value) > limit) throw std::runtime_error("out of range: " + text);
  return static_cast<uint64_t>(value);
}

// key.N splits into key and module N
bool indexed(const std::string& key, const std::string& base, unsigned& index) {
  if (key.size() <= base.size() + 1 || key.compare(0, base.size() + 1, base + ".") != 0) return false;
  uint64_t value = to_unsigned(key.substr(base.size() + 1), kModules - 1);
  index = static_cast<unsigned>(value);
  return true;
}

void apply_frame_setting(Settings& settings, const std::string& key, const std::string& value) {
  if (key == "tau") settings.tau = static_cast<uint16_t>(to_unsigned(value, 1023));
  else if (key == "delay") settings.delay = static_cast<uint32_t>(to_unsigned(value, 0x1FFFFF));
  else if (key == "nfov") settings.nfov = static_cast<uint8_t>(to_unsigned(value, 7));
  else if (key == "e_low") settings.energy_low = static_cast<uint16_t>(to_unsigned(value, 1023));
  else if (key == "e_high") settings.energy_high = static_cast<uint16_t>(to_unsigned(value, 1023));
  else throw std::runtime_error("unknown frame setting " + key);
}

}  // namespace

void apply_setting(CaseConfig& config, const std::string& key, const std::string& value) {
  GenConfig& gen = config.gen;
  ModelConfig& model = config.model;
  unsigned index = 0;

  // keys of the statistical checks and of the top-level testbench are kept for them
  if (key.compare(0, 5, "check") == 0 || key.compare(0, 4, "top.") == 0) {
    config.checks.emplace_back(key, value);
    return;
  }

  // generator
  if (key == "seed") gen.seed = to_unsigned(value, UINT64_MAX);
  else if (key == "duration_us") gen.duration_ns = to_double(value) * 1000;
  else if (key == "time_origin_ns") gen.time_origin_ns = to_double(value);
  else if (key == "single_rate") gen.single_rate.fill(to_double(value));
  else if (indexed(key, "single_rate", index)) gen.single_rate[index] = to_double(value);
  else if (key == "pair_rate") gen.pair_rate = to_double(value);
  else if (key == "pair_nfov") gen.pair_nfov = static_cast<unsigned>(to_unsigned(value, 7));
  else if (indexed(key, "partner_weight", index)) {
    gen.partner_weight[index] = to_double(value);
    gen.partner_weight_set = true;
  } else if (key == "delta_shape") {
    if (value == "gauss") gen.delta_shape = DeltaShape::gauss;
    else if (value == "uniform") gen.delta_shape = DeltaShape::uniform;
    else if (value == "fixed") gen.delta_shape = DeltaShape::fixed;
    else throw std::runtime_error("delta_shape is gauss, uniform or fixed");
  } else if (key == "delta_mean_ns") gen.delta_mean_ns = to_double(value);
  else if (key == "delta_spread_ns") gen.delta_spread_ns = to_double(value);
  else if (indexed(key, "planted_offset", index)) gen.offset_fine[index] = static_cast<int32_t>(to_int(value));
  else if (key == "photopeak") gen.photopeak = to_double(value);
  else if (key == "photopeak_sigma") gen.photopeak_sigma = to_double(value);
  else if (key == "scatter_fraction") gen.scatter_fraction = to_double(value);
  else if (key == "scatter_low") gen.scatter_low = to_double(value);
  else if (key == "pileup_fraction") gen.pileup_fraction = to_double(value);
  else if (key == "crystal_shape") {
    if (value == "uniform") gen.crystal_shape = CrystalShape::uniform;
    else if (value == "hot_block") gen.crystal_shape = CrystalShape::hot_block;
    else throw std::runtime_error("crystal_shape is uniform or hot_block");
  } else if (key == "hot_module") gen.hot_module = static_cast<int>(to_int(value));
  else if (key == "hot_block") gen.hot_block = static_cast<unsigned>(to_unsigned(value, 63));
  else if (key == "hot_fraction") gen.hot_fraction = to_double(value);
  else if (key == "latency_ns") gen.latency_ns.fill(to_double(value));
  else if (indexed(key, "latency_ns", index)) gen.latency_ns[index] = to_double(value);
  else if (key == "latency_skew_ns") gen.latency_skew_ns = to_double(value);
  else if (indexed(key, "phase_ps", index)) gen.phase_ps[index] = to_double(value);
  else if (key == "startup_ns") gen.startup_ns = to_double(value);
  else if (key == "marker_gap_ns") gen.marker_gap_ns = to_double(value);
  else if (key == "marker_period_us") gen.marker_period_ns = to_double(value) * 1000;
  else if (key == "marker_idles") gen.marker_idles = static_cast<unsigned>(to_unsigned(value, 1000));
  else if (key == "queue_limit") gen.queue_limit = static_cast<unsigned>(to_unsigned(value, 1u << 30));
  else if (key == "crc_error_rate") gen.crc_error_rate = to_double(value);
  else if (key == "code_error_rate") gen.code_error_rate = to_double(value);
  else if (key == "order_error_rate") gen.order_error_rate = to_double(value);
  else if (key == "outage") {
    std::vector<std::string> list = words(value);
    if (list.size() != 4) throw std::runtime_error("outage = link start_us end_us silent|garbage");
    Outage outage;
    outage.link = static_cast<unsigned>(to_unsigned(list[0], kModules - 1));
    outage.start_ns = to_double(list[1]) * 1000;
    outage.end_ns = to_double(list[2]) * 1000;
    if (list[3] == "silent") outage.mode = OutageMode::silent;
    else if (list[3] == "garbage") outage.mode = OutageMode::garbage;
    else throw std::runtime_error("outage mode is silent or garbage");
    gen.outages.push_back(outage);
  } else if (key == "jump") {
    std::vector<std::string> list = words(value);
    if (list.size() != 2) throw std::runtime_error("jump = at_us jump_us");
    gen.jumps.push_back({to_double(list[0]) * 1000, to_double(list[1]) * 1000});
  } else if (key == "chunk_us") gen.chunk_ns = to_double(value) * 1000;

  // model
  else if (key == "image") {
    if (value == "clinical") model.image = Image::clinical;
    else if (value == "service") model.image = Image::service;
    else throw std::runtime_error("image is clinical or service");
  } else if (key == "estimator_rule") {
    if (value == "clear") model.rule = EstimatorRule::clear;
    else if (value == "legacy") model.rule = EstimatorRule::legacy;
    else throw std::runtime_error("estimator_rule is clear or legacy");
  } else if (key == "nfov_max") model.nfov_max = static_cast<unsigned>(to_unsigned(value, 7));
  else if (key == "tau" || key == "delay" || key == "nfov" || key == "e_low" || key == "e_high")
    apply_frame_setting(model.settings, key, value);
  else if (key == "change") {
    std::vector<std::string> list = words(value);
    if (list.empty()) throw std::runtime_error("change = frame key=value ...");
    FrameChange change;
    change.frame = static_cast<int>(to_unsigned(list[0], 1u << 30));
    change.settings = model.changes.empty() ? model.settings : model.changes.back().settings;
    for (size_t i = 1; i < list.size(); ++i) {
      size_t equal = list[i].find('=');
      if (equal == std::string::npos) throw std::runtime_error("change item without '='");
      apply_frame_setting(change.settings, list[i].substr(0, equal), list[i].substr(equal + 1));
    }
    model.changes.push_back(change);
  } else if (key == "boundary") model.boundaries.push_back(to_int(value));
  else if (key == "frame_ticks") model.frame_ticks = to_int(value);
  else if (key == "frame_origin") model.frame_origin = to_int(value);
  else if (key == "acquisition_start") model.acquisition_start = to_int(value);
  else if (key == "stop_coarse") model.stop_coarse = to_int(value);
  else if (indexed(key, "offset", index)) {
    int64_t offset = to_int(value);
    if (offset < -32768 || offset > 32767) throw std::runtime_error("offset is 16-bit signed");
    model.offsets[index] = static_cast<int16_t>(offset);
  } else if (key == "gain" || key.compare(0, 5, "gain.") == 0) {
    uint32_t gain = static_cast<uint32_t>(to_unsigned(value, 0x3FFFF));
    if (model.gain.empty()) model.gain.assign(kModules * kCrystals, kUnitGain);
    if (key == "gain") {
      std::fill(model.gain.begin(), model.gain.end(), gain);
    } else if (indexed(key, "gain", index)) {
      std::fill(model.gain.begin() + index * kCrystals, model.gain.begin() + (index + 1) * kCrystals, gain);
    }
  } else if (key == "sweep_start") model.sweep.start = static_cast<uint32_t>(to_unsigned(value, 0x1FFFFF));
  else if (key == "sweep_step") model.sweep.step = static_cast<uint32_t>(to_unsigned(value, 0x1FFFFF));
  else if (key == "sweep_count") model.sweep.count = static_cast<uint32_t>(to_unsigned(value, 2048));
  else if (key == "sweep_dwell") model.sweep.dwell = to_unsigned(value, UINT32_MAX);
  else if (key == "sweep_origin") model.sweep.origin = to_int(value);
  else if (key == "lane_timeout_ns") {
    double ns = to_double(value);
    if (ns > 1696) throw std::runtime_error("lane_timeout is limited to 1696 ns");
    model.link.timeout_chars = static_cast<uint32_t>(std::ceil(ns / 20.0));
  } else if (key == "lock_idles") model.link.lock_idles = static_cast<uint32_t>(to_unsigned(value, 1000));
  else if (key == "code_error_limit") model.link.code_error_limit = static_cast<uint32_t>(to_unsigned(value, 1000));
  else if (key == "lag_limit_ns" || key == "late_lane_ns") {
    double ns = to_double(value);
    if (ns < 0 || ns > 12000) throw std::runtime_error("lag_limit is limited to 12000 ns");
    model.link.late_lane_fine = static_cast<uint32_t>(std::llround(ns * 32));
  } else if (key == "lag_limit") {
    int64_t fine = to_int(value);
    if (fine < 0 || fine > kLagLimitMax) throw std::runtime_error("lag_limit is limited to 384000 fine units (12 us)");
    model.link.late_lane_fine = static_cast<uint32_t>(fine);
  }
  else throw std::runtime_error("unknown key " + key);
}

CaseConfig parse_case(const std::string& text, const std::string& name) {
  CaseConfig config;
  std::istringstream stream(text);
  std::string line;
  int number = 0;
  while (std::getline(stream, line)) {
    ++number;
    size_t hash = line.find('#');
    if (hash != std::string::npos) line.erase(hash);
    line = trim(line);
    if (line.empty()) continue;
    size_t equal = line.find('=');
    if (equal == std::string::npos) throw std::runtime_error(name + ":" + std::to_string(number) + ": no '='");
    std::string key = trim(line.substr(0, equal));
    std::string value = trim(line.substr(equal + 1));
    try {
      apply_setting(config, key, value);
    } catch (const std::exception& error) {
      throw std::runtime_error(name + ":" + std::to_string(number) + ": " + error.what());
    }
  }
  return config;
}

CaseConfig load_case(const std::string& path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot read " + path);
  std::ostringstream text;
  text << file.rdbuf();
  return parse_case(text.str(), path);
}

}  // namespace pet
