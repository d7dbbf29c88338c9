#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "config.h"
#include "report.h"

using namespace pet;

namespace {

constexpr double kSlotSeconds = 31.25e-12;

struct Options {
  std::string variant;
  std::string case_path;
  std::string summary;
  std::string fault;
  int64_t seed = -1;
  double duration_us = 0;
};

struct Case {
  CaseConfig config;
  std::string name;
  std::string check;
  double short_us = 0;
  double long_us = 0;
  bool legacy = false;
};

std::string trim(const std::string& text) {
  size_t begin = text.find_first_not_of(" \t\r");
  if (begin == std::string::npos) return "";
  return text.substr(begin, text.find_last_not_of(" \t\r") - begin + 1);
}

// keys starting with "check" belong to this program, the rest to the case loader
Case load(const std::string& path) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot read " + path);
  Case result;
  std::string base = path.substr(path.find_last_of('/') + 1);
  result.name = base.substr(0, base.find_last_of('.'));
  std::string line;
  int number = 0;
  while (std::getline(file, line)) {
    ++number;
    size_t hash = line.find('#');
    if (hash != std::string::npos) line.erase(hash);
    line = trim(line);
    if (line.empty()) continue;
    size_t equal = line.find('=');
    if (equal == std::string::npos) throw std::runtime_error(path + ":" + std::to_string(number) + ": no '='");
    std::string key = trim(line.substr(0, equal));
    std::string value = trim(line.substr(equal + 1));
    try {
      if (key == "check") result.check = value;
      else if (key == "check_short_us") result.short_us = std::stod(value);
      else if (key == "check_long_us") result.long_us = std::stod(value);
      else if (key == "check_legacy") {
        if (value != "0" && value != "1") throw std::runtime_error("check_legacy is 0 or 1");
        result.legacy = value == "1";
      }
      else apply_setting(result.config, key, value);
    } catch (const std::exception& error) {
      throw std::runtime_error(path + ":" + std::to_string(number) + ": " + error.what());
    }
  }
  if (result.check.empty()) throw std::runtime_error(path + ": no check");
  return result;
}

// truth of recent singles by id
struct TruthEntry {
  uint64_t id = 0;
  uint64_t partner = 0;
  uint16_t crystal = 0;
  uint8_t module = 0;
};

class TruthRing {
 public:
  TruthRing() : data_(kSize) {}
  void put(const TruthSingle& single) {
    TruthEntry& entry = data_[single.id & (kSize - 1)];
    entry.id = single.id;
    entry.partner = single.partner;
    entry.crystal = single.crystal;
    entry.module = single.module;
  }
  const TruthEntry* get(uint64_t id) {
    const TruthEntry& entry = data_[id & (kSize - 1)];
    if (entry.id != id || id == 0) {
      ++misses;
      return nullptr;
    }
    return &entry;
  }
  uint64_t misses = 0;

 private:
  static constexpr size_t kSize = size_t(1) << 22;
  std::vector<TruthEntry> data_;
};

struct RunStats {
  uint64_t singles = 0;
  double seconds = 0;
};

// generator into one or more models, truth recorded before each push
template <typename Each>
RunStats drive(const GenConfig& gen, const std::vector<Model*>& models, TruthRing& truth, Each each) {
  auto start = std::chrono::steady_clock::now();
  Generator generator(gen);
  std::vector<TruthSingle> chunk;
  RunStats stats;
  bool more = true;
  while (more) {
    chunk.clear();
    more = generator.next_chunk(chunk);
    for (const TruthSingle& single : chunk) {
      truth.put(single);
      each(single);
      for (Model* model : models) model->push_single(single.module, single.link(), single.stamp, single.id);
    }
    stats.singles += chunk.size();
  }
  for (Model* model : models) model->finish();
  stats.seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  return stats;
}

void describe(Report& report, const Case& test, const Options& options) {
  const GenConfig& gen = test.config.gen;
  const ModelConfig& model = test.config.model;
  double module_rate = gen.single_rate[0] + 2 * gen.pair_rate / kModules;
  report.line("case %s, variant %s%s%s", test.name.c_str(), options.variant.c_str(),
              options.fault.empty() ? "" : ", planted fault ", options.fault.c_str());
  report.line("seed %llu, data time %.3f ms, singles %.3g /s per module (%.1f%% in true pairs)",
              static_cast<unsigned long long>(gen.seed), gen.duration_ns / 1e6, module_rate,
              100 * 2 * gen.pair_rate / (module_rate * kModules));
  report.line("tau %u units (%.3f ns), delay %u units, nfov %u, pair delta %s mean %.3f ns spread %.3f ns",
              model.settings.tau, model.settings.tau * 0.03125, model.settings.delay, model.settings.nfov,
              gen.delta_shape == DeltaShape::gauss ? "gauss" : gen.delta_shape == DeltaShape::uniform ? "uniform" : "fixed",
              gen.delta_mean_ns, gen.delta_spread_ns);
}

// randoms estimate against labelled random prompts

// orientation groups: partner distance d = (m_b - m_a) mod 16, and d = 8 split by
// whether the opener is the lower module (the pair's first) or the higher
struct Groups {
  unsigned nfov;
  unsigned count() const { return 2 * nfov + 2; }
  unsigned of(unsigned module_a, unsigned module_b) const {
    unsigned d = (module_b - module_a) & 15;
    unsigned low = 8 - nfov;
    if (d < 8) return d - low;
    if (d == 8) return module_a < module_b ? nfov : nfov + 1;
    return d - low + 1;
  }
  std::string name(unsigned group) const {
    char text[64];
    if (group < nfov) std::snprintf(text, sizeof text, "d=%u (opener first)", 8 - nfov + group);
    else if (group == nfov) std::snprintf(text, sizeof text, "d=8 (opener lower, first)");
    else if (group == nfov + 1) std::snprintf(text, sizeof text, "d=8 (opener higher, second)");
    else std::snprintf(text, sizeof text, "d=%u (opener second)", 8 - nfov + group - 1);
    return text;
  }
};

struct RandomsTally {
  Groups groups;
  uint64_t prompts = 0;
  uint64_t true_prompts = 0;
  std::vector<uint64_t> randoms;
  std::map<int, std::vector<uint64_t>> increments;  // frame -> group counts
  uint64_t increment_count = 0;
  uint64_t keying_errors = 0;
  uint64_t unaccepted = 0;

  explicit RandomsTally(unsigned nfov) : groups{nfov}, randoms(groups.count(), 0) {}

  void attach(Model& model, TruthRing& truth) {
    model.on_prompt = [this, &truth](const PromptRecord& record) {
      ++prompts;
      const TruthEntry* a = truth.get(record.id_a);
      const TruthEntry* b = truth.get(record.id_b);
      if (!a || !b) return;
      if (a->partner == record.id_b) {
        ++true_prompts;
        return;
      }
      ++randoms[groups.of(a->module, b->module)];
    };
    model.on_increment = [this, &truth](const IncrementRecord& record) {
      ++increment_count;
      const TruthEntry* a = truth.get(record.id_opener);
      const TruthEntry* d = truth.get(record.id_delayed);
      if (!a || !d) return;
      if (!accepted(a->module, d->module, groups.nfov)) {
        ++unaccepted;
        return;
      }
      std::vector<uint64_t>& counts = increments[record.frame];
      if (counts.empty()) counts.assign(groups.count(), 0);
      ++counts[groups.of(a->module, d->module)];
      if ((record.bin & 0x7FFFF) != (coincidence_bin(false, a->module, a->crystal, d->module, d->crystal) & 0x7FFFF))
        ++keying_errors;
    };
  }
};

struct Estimate {
  double value = 0;
  double variance = 0;
};

// E = C * O / Z per frame. Each opener is one trial with exclusive outcomes
// (C needs an empty live window and one delayed single, R one live member, Z no
// delayed single), so to first order var(E) = E^2 (1/C + 1/Z) and
// var(E - R) = var(E) + R (1 - p) + 2 E p with p = R / O.
Estimate estimate_of(uint64_t count, const FrameMonitors& monitors, double scale) {
  Estimate result;
  if (count == 0 || monitors.openers_empty_delayed == 0) return result;
  double c = static_cast<double>(count);
  double o = static_cast<double>(monitors.openers);
  double z = static_cast<double>(monitors.openers_empty_delayed);
  result.value = scale * c * o / z;
  result.variance = result.value * result.value * (1 / c + 1 / z);
  return result;
}

struct RandomsOutcome {
  double estimate = 0;
  double sigma = 0;
  double randoms = 0;
  double z = 0;
};

RandomsOutcome evaluate_randoms(Report& report, const char* label, const Model& model, RandomsTally& tally,
                                double scale, bool counted) {
  auto check = [&](bool ok, const std::string& what) {
    if (counted) return report.check(ok, what);
    report.line("info %s %s", ok ? "holds" : "does not hold", what.c_str());
    return ok;
  };
  auto check_z = [&](const std::string& what, double value, double expected, double sigma, double limit) {
    if (counted) return report.check_z(what, value, expected, sigma, limit);
    double z = sigma > 0 ? (value - expected) / sigma : 0;
    report.line("info %s: %.6g vs %.6g, sigma %.4g, z %+.2f", what.c_str(), value, expected, sigma, z);
    return std::fabs(z) <= limit;
  };

  const Groups& groups = tally.groups;
  FrameMonitors total{};
  uint64_t bin_count = 0;
  double model_estimate = 0;
  Estimate sum;
  std::vector<Estimate> by_group(groups.count());
  for (const FrameResult& frame : model.frames()) {
    const FrameMonitors& m = frame.monitors;
    total.openers += m.openers;
    total.openers_empty_delayed += m.openers_empty_delayed;
    total.empty_openers += m.empty_openers;
    total.prompts += m.prompts;
    total.multiples += m.multiples;
    total.acceptance_rejects += m.acceptance_rejects;
    total.increments += m.increments;
    uint64_t frame_count = 0;
    for (const auto& bin : frame.bins) {
      frame_count += bin.second;
      model_estimate += randoms_estimate(bin.second, m);
    }
    bin_count += frame_count;
    Estimate e = estimate_of(frame_count, m, scale);
    sum.value += e.value;
    sum.variance += e.variance;
    auto found = tally.increments.find(frame.index);
    if (found == tally.increments.end()) continue;
    for (unsigned g = 0; g < groups.count(); ++g) {
      Estimate part = estimate_of(found->second[g], m, scale);
      by_group[g].value += part.value;
      by_group[g].variance += part.variance;
    }
  }
  uint64_t randoms = 0;
  for (uint64_t r : tally.randoms) randoms += r;
  uint64_t grouped = 0;
  for (const auto& frame : tally.increments)
    for (uint64_t c : frame.second) grouped += c;

  report.line("%s: frames %zu, openers %llu, empty-window openers %llu, openers with empty delayed interval %llu",
              label, model.frames().size(), static_cast<unsigned long long>(total.openers),
              static_cast<unsigned long long>(total.empty_openers),
              static_cast<unsigned long long>(total.openers_empty_delayed));
  report.line("%s: prompts %llu (true %llu, random %llu), multiples %llu, rejected by acceptance %llu",
              label, static_cast<unsigned long long>(total.prompts),
              static_cast<unsigned long long>(tally.true_prompts), static_cast<unsigned long long>(randoms),
              static_cast<unsigned long long>(total.multiples),
              static_cast<unsigned long long>(total.acceptance_rejects));
  report.line("%s: delayed coincidences %llu, estimate %.1f (model's randoms_estimate %.1f)", label,
              static_cast<unsigned long long>(bin_count), sum.value, model_estimate * scale);

  check(total.prompts == tally.prompts, std::string(label) + ": prompt monitor equals prompts seen");
  check(bin_count == total.increments && bin_count == tally.increment_count,
        std::string(label) + ": bin total equals increment monitor and increments seen");
  check(grouped == bin_count && tally.unaccepted == 0,
        std::string(label) + ": every increment joins an accepted pair");
  check(tally.keying_errors == 0, std::string(label) + ": every increment's bin is keyed by the pair's first module (" +
                                      std::to_string(tally.keying_errors) + " wrong)");
  check(std::fabs(model_estimate * scale - sum.value) <= 1e-6 * std::max(1.0, sum.value),
        std::string(label) + ": sum of randoms_estimate over bins equals count * openers / openers_empty_delayed");

  RandomsOutcome outcome;
  outcome.estimate = sum.value;
  outcome.randoms = static_cast<double>(randoms);
  double p = outcome.randoms / static_cast<double>(total.openers);
  outcome.sigma = std::sqrt(sum.variance + outcome.randoms * (1 - p) + 2 * outcome.estimate * p);
  outcome.z = outcome.sigma > 0 ? (outcome.estimate - outcome.randoms) / outcome.sigma : 0;
  report.line("%s: E/R - 1 = %+.3f%% +- %.3f%%", label, 100 * (outcome.estimate / outcome.randoms - 1),
              100 * outcome.sigma / outcome.randoms);
  check_z(std::string(label) + ": estimate E against random prompts R, all pairs", outcome.estimate,
          outcome.randoms, outcome.sigma, 3.0);
  for (unsigned g = 0; g < groups.count(); ++g) {
    double r = static_cast<double>(tally.randoms[g]);
    double pg = r / static_cast<double>(total.openers);
    double sigma = std::sqrt(by_group[g].variance + r * (1 - pg) + 2 * by_group[g].value * pg);
    check_z(std::string(label) + ": " + groups.name(g), by_group[g].value, r, sigma, 3.5);
  }
  return outcome;
}

// Uncorrelated singles of equal rate: stamps fall in slots {time, module} of
// mu = rate * 31.25 ps each. A live window opened in module m, and the delayed
// interval of an opener in module m, cover its own slot (an equal key follows) and
// the 16 tau + 15 - m slots after it, of which (2 nfov + 1) tau + #{j > m
// accepted} are accepted. A delayed window covers the slots after its opener.
void analytic_randoms(Report& report, const Case& test, const FrameMonitors& total, uint64_t singles,
                      uint64_t randoms, uint64_t increments) {
  const GenConfig& gen = test.config.gen;
  const Settings& settings = test.config.model.settings;
  double mu = gen.single_rate[0] * kSlotSeconds;
  double tau = settings.tau;
  unsigned nfov = settings.nfov;
  double live_empty = 0;
  double live_one = 0;
  double delayed_empty = 0;
  double live_empty_delayed_one = 0;
  for (unsigned m = 0; m < kModules; ++m) {
    unsigned later = 0;
    for (unsigned j = m + 1; j < kModules; ++j) later += accepted(m, j, nfov);
    double after = 16 * tau + 15 - m;
    double accepted_slots = (2 * nfov + 1) * tau + later;
    live_empty += std::exp(-mu * (after + 1)) / kModules;
    live_one += mu * accepted_slots * std::exp(-mu * (after + 1)) / kModules;
    delayed_empty += std::exp(-mu * (after + 1)) / kModules;
    live_empty_delayed_one += mu * accepted_slots * std::exp(-2 * mu * (after + 1)) / kModules;
  }
  double covered = 16 * tau + 7.5;
  double clear = 1 - covered / (covered + 0.5 + 1 / mu);
  double members = mu * (covered + 1);

  double o = static_cast<double>(total.openers);
  double n = static_cast<double>(singles);
  report.line("analytic, uncorrelated singles: mu %.4g per slot, window %.1f slots, P(clear) %.5f", mu, covered + 1,
              clear);
  report.check_z("analytic: openers = singles / (1 + mu (16 tau + 8.5))", o, n / (1 + members),
                 std::sqrt(o * members) / (1 + members), 3.5);
  auto binomial = [&](const char* what, uint64_t count, double p) {
    double expected = o * p;
    report.check_z(what, static_cast<double>(count), expected, std::sqrt(expected * (1 - p)), 3.5);
  };
  binomial("analytic: empty-window openers", total.empty_openers, live_empty);
  binomial("analytic: random prompts", randoms, live_one);
  binomial("analytic: openers with empty delayed interval", total.openers_empty_delayed, clear * delayed_empty);
  binomial("analytic: delayed coincidences", increments, clear * live_empty_delayed_one);
}

int run_randoms(const Case& test, const Options& options) {
  Report report;
  describe(report, test, options);
  double scale = options.fault == "scale" ? 1.05 : 1.0;
  if (!options.fault.empty() && options.fault != "scale") throw std::runtime_error("randoms fault is scale");

  ModelConfig config = test.config.model;
  config.keep_prompts = false;
  config.keep_packets = false;
  config.rule = EstimatorRule::clear;
  Model model(config);
  TruthRing truth;
  RandomsTally tally(config.settings.nfov);
  tally.attach(model, truth);
  std::vector<Model*> models{&model};

  std::unique_ptr<Model> legacy;
  std::unique_ptr<RandomsTally> legacy_tally;
  if (test.legacy) {
    ModelConfig legacy_config = config;
    legacy_config.rule = EstimatorRule::legacy;
    legacy.reset(new Model(legacy_config));
    legacy_tally.reset(new RandomsTally(config.settings.nfov));
    legacy_tally->attach(*legacy, truth);
    models.push_back(legacy.get());
  }

  RunStats run = drive(test.config.gen, models, truth, [](const TruthSingle&) {});
  report.line("singles %llu, %.1f s wall (%.2f M singles/s through %zu model%s)",
              static_cast<unsigned long long>(run.singles), run.seconds, run.singles / run.seconds / 1e6,
              models.size(), models.size() > 1 ? "s" : "");
  report.check(truth.misses == 0, "every prompt and increment names singles of the truth (" +
                                      std::to_string(truth.misses) + " unknown)");

  RandomsOutcome current = evaluate_randoms(report, "clear rule", model, tally, scale, true);

  bool uncorrelated = test.config.gen.pair_rate == 0;
  for (unsigned m = 1; m < kModules; ++m)
    if (test.config.gen.single_rate[m] != test.config.gen.single_rate[0]) uncorrelated = false;
  if (uncorrelated) {
    FrameMonitors total{};
    for (const FrameResult& frame : model.frames()) {
      total.openers += frame.monitors.openers;
      total.empty_openers += frame.monitors.empty_openers;
      total.openers_empty_delayed += frame.monitors.openers_empty_delayed;
    }
    uint64_t randoms = 0;
    for (uint64_t r : tally.randoms) randoms += r;
    analytic_randoms(report, test, total, run.singles, randoms, tally.increment_count);
  }

  if (legacy) {
    RandomsOutcome old = evaluate_randoms(report, "legacy rule", *legacy, *legacy_tally, scale, false);
    report.line("legacy rule bias: E/R - 1 = %+.3f%% (z %+.2f); legacy E / clear E - 1 = %+.3f%% on the same singles",
                100 * (old.estimate / old.randoms - 1), old.z, 100 * (old.estimate / current.estimate - 1));
  }
  return report.finish(options.summary);
}

// one hot block: bins keyed by the pair's first module's block

int run_hotblock(const Case& test, const Options& options) {
  Report report;
  describe(report, test, options);
  if (!options.fault.empty() && options.fault != "mirror") throw std::runtime_error("hotblock fault is mirror");
  const GenConfig& gen = test.config.gen;
  if (gen.crystal_shape != CrystalShape::hot_block || gen.hot_module < 0)
    throw std::runtime_error("hotblock needs crystal_shape = hot_block and one hot_module");
  const unsigned hot_module = static_cast<unsigned>(gen.hot_module);
  const unsigned hot_block = gen.hot_block;
  report.line("hot block %u of module %u, fraction %.3f of the module's singles", hot_block, hot_module,
              gen.hot_fraction);

  ModelConfig config = test.config.model;
  config.keep_prompts = false;
  config.keep_packets = false;
  const unsigned nfov = config.settings.nfov;
  const unsigned pairs = pair_count(nfov);
  Model model(config);
  TruthRing truth;
  RandomsTally tally(nfov);
  tally.attach(model, truth);

  // bins as an opener-keyed histogram would hold them
  std::vector<uint64_t> opener_keyed(static_cast<size_t>(pairs) * 4096, 0);
  auto counting = model.on_increment;
  model.on_increment = [&](const IncrementRecord& record) {
    counting(record);
    const TruthEntry* a = truth.get(record.id_opener);
    const TruthEntry* d = truth.get(record.id_delayed);
    if (!a || !d || !accepted(a->module, d->module, nfov)) return;
    unsigned pair = pair_index(a->module, d->module);
    ++opener_keyed[static_cast<size_t>(pair) * 4096 + (a->crystal >> 5) * 64 + (d->crystal >> 5)];
  };

  std::vector<std::array<uint64_t, kBlocks>> singles(kModules);
  for (auto& row : singles) row.fill(0);
  RunStats run = drive(gen, {&model}, truth,
                       [&](const TruthSingle& single) { ++singles[single.module][single.crystal >> 5]; });
  report.line("singles %llu, %.1f s wall", static_cast<unsigned long long>(run.singles), run.seconds);
  report.check(truth.misses == 0, "every increment names singles of the truth");
  report.check(tally.keying_errors == 0,
               "every increment's bin is keyed by the pair's first module (" + std::to_string(tally.keying_errors) +
                   " wrong of " + std::to_string(tally.increment_count) + ")");

  std::vector<uint64_t> histogram(static_cast<size_t>(pairs) * 4096, 0);
  for (const FrameResult& frame : model.frames())
    for (const auto& bin : frame.bins) {
      unsigned pair = (bin.first >> 12) & 0x7F;
      if (pair >= pairs) {
        report.check(false, "bin with pair index " + std::to_string(pair));
        continue;
      }
      histogram[static_cast<size_t>(pair) * 4096 + (bin.first & 0xFFF)] += bin.second;
    }
  if (options.fault == "mirror") histogram = opener_keyed;

  auto share = [&](unsigned module, unsigned block) {
    uint64_t sum = 0;
    for (uint64_t count : singles[module]) sum += count;
    return static_cast<double>(singles[module][block]) / static_cast<double>(sum);
  };

  for (unsigned pair = 0; pair < pairs; ++pair) {
    PairModules modules = pair_modules(pair);
    if (modules.first != hot_module && modules.second != hot_module) continue;
    const uint64_t* h = &histogram[static_cast<size_t>(pair) * 4096];
    uint64_t n = 0;
    uint64_t row = 0;
    uint64_t column = 0;
    for (unsigned f = 0; f < 64; ++f)
      for (unsigned s = 0; s < 64; ++s) {
        n += h[f * 64 + s];
        if (f == hot_block) row += h[f * 64 + s];
        if (s == hot_block) column += h[f * 64 + s];
      }
    double p_row = share(modules.first, hot_block);
    double p_column = share(modules.second, hot_block);
    double total = static_cast<double>(n);
    char what[200];
    bool hot_first = modules.first == hot_module;
    std::snprintf(what, sizeof what, "pair %u (%u,%u), %s row block_f=%u", pair, modules.first, modules.second,
                  hot_first ? "hot" : "mirrored", hot_block);
    report.check_z(what, static_cast<double>(row), total * p_row, std::sqrt(total * p_row * (1 - p_row)), 3.5);
    std::snprintf(what, sizeof what, "pair %u (%u,%u), %s column block_s=%u", pair, modules.first, modules.second,
                  hot_first ? "mirrored" : "hot", hot_block);
    report.check_z(what, static_cast<double>(column), total * p_column,
                   std::sqrt(total * p_column * (1 - p_column)), 3.5);
  }
  return report.finish(options.summary);
}

// sweep: planted module offsets recovered within one delay step

int run_sweep(const Case& test, const Options& options) {
  Report report;
  describe(report, test, options);
  if (!options.fault.empty() && options.fault != "shift") throw std::runtime_error("sweep fault is shift");
  const GenConfig& gen = test.config.gen;
  ModelConfig config = test.config.model;
  if (config.image != Image::service) throw std::runtime_error("sweep needs image = service");
  config.keep_prompts = false;
  config.keep_packets = false;
  const SweepSettings& sweep = config.sweep;
  const double step = sweep.step;
  report.line("sweep start %u, step %u, count %u, dwell %llu ticks", sweep.start, sweep.step, sweep.count,
              static_cast<unsigned long long>(sweep.dwell));

  // the fault claims a planted offset two steps away from the real one
  std::array<int64_t, kModules> planted{};
  for (unsigned m = 0; m < kModules; ++m) planted[m] = gen.offset_fine[m];
  if (options.fault == "shift") {
    unsigned m = 1;
    while (m + 1 < kModules && planted[m] == 0) ++m;
    planted[m] += 2 * static_cast<int64_t>(sweep.step);
    report.line("planted fault: module %u expected at %lld", m, static_cast<long long>(planted[m]));
  }

  auto solve = [&](const ModelConfig& run_config, const char* label, SolverResult& solver) {
    Model model(run_config);
    TruthRing truth;
    RunStats run = drive(gen, {&model}, truth, [](const TruthSingle&) {});
    report.line("%s: singles %llu, %.1f s wall, frames %zu", label, static_cast<unsigned long long>(run.singles),
                run.seconds, model.frames().size());
    if (model.frames().size() != 1) return report.check(false, std::string(label) + ": one frame");
    // The run is one frame, which the hardware would flag since frame 0 has no logged start,
    // so the peaks and the solve are taken here as for a clean half of the run's settings.
    const FrameResult& frame = model.frames()[0];
    uint64_t counts = 0;
    for (const auto& bin : frame.bins) counts += bin.second;
    std::vector<PeakResult> peaks = find_peaks(frame.bins, run_config.sweep, run_config.nfov_max, kSignificanceDefault);
    unsigned valid = 0;
    unsigned weakest = 15;
    for (const PeakResult& peak : peaks) {
      valid += peak.valid;
      if (peak.count) weakest = std::min(weakest, peak.significance);
    }
    report.line("%s: sweep counts %llu in %zu bins, %u of %zu pairs valid at z = %u, weakest observed significance %u",
                label, static_cast<unsigned long long>(counts), frame.bins.size(), valid, peaks.size(),
                kSignificanceDefault, weakest);
    SolveOptions options;
    options.nfov_max = run_config.nfov_max;
    solver = solve_offsets(peaks, run_config.offsets, options);
    unsigned solved = 0;
    double apart = 0;
    for (unsigned m = 0; m < kModules; ++m) {
      solved += solver.solved(m);
      apart = std::max(apart, std::fabs(static_cast<double>(solver.x[m]) / 256 - solver.delay[m]));
    }
    report.check(solver.converged && solved == kModules && solver.pairs_used == pair_count(run_config.settings.nfov),
                 std::string(label) + ": " + std::to_string(solved) + " modules solved on " +
                     std::to_string(solver.pairs_used) + " pairs in " + std::to_string(solver.sweeps) + " sweeps");
    report.line("%s: rms residual %.1f units", label, solver.rms_residual);
    char what[160];
    std::snprintf(what, sizeof what, "%s: integer solve within 1 fine unit of the double-precision solve (%.3f)", label,
                  apart);
    report.check(solver.reference_valid && apart <= 1, what);
    return solver.converged && solved == kModules;
  };
  auto recovered = [](const SolverResult& solver, unsigned m) { return static_cast<double>(solver.x[m]) / 256; };

  SolverResult first;
  if (solve(config, "sweep", first)) {
    report.line("module  planted  expected delay  recovered  error (steps)");
    for (unsigned m = 1; m < kModules; ++m) {
      double expected = static_cast<double>((planted[m] + config.offsets[m]) - (planted[0] + config.offsets[0]));
      double error = recovered(first, m) - expected;
      report.line("%6u  %7lld  %14.0f  %9.1f  %+.2f", m, static_cast<long long>(planted[m]), expected,
                  recovered(first, m), error / step);
      char what[120];
      std::snprintf(what, sizeof what, "module %u offset recovered within one step (error %+.1f units)", m, error);
      report.check(std::fabs(error) <= step, what);
    }

    // load the solver's registers and measure what remains
    ModelConfig corrected = config;
    for (unsigned m = 0; m < kModules; ++m) {
      int32_t value = first.offset_register[m];
      if (value < -32768 || value > 32767) {
        report.check(false, "offset register of module " + std::to_string(m) + " fits 16 bits");
        value = 0;
      }
      corrected.offsets[m] = static_cast<int16_t>(value);
    }
    SolverResult second;
    if (solve(corrected, "sweep with solved offsets loaded", second)) {
      report.line("loaded offset registers:%s", [&] {
        std::string registers;
        for (unsigned m = 0; m < kModules; ++m) registers += " " + std::to_string(corrected.offsets[m]);
        return registers;
      }().c_str());
      report.line("module  remaining offset  measured  error (steps)");
      double worst = 0;
      for (unsigned m = 1; m < kModules; ++m) {
        double remaining = static_cast<double>((gen.offset_fine[m] + corrected.offsets[m]) -
                                               (gen.offset_fine[0] + corrected.offsets[0]));
        double error = recovered(second, m) - remaining;
        worst = std::max(worst, std::fabs(error));
        report.line("%6u  %16.0f  %8.1f  %+.2f", m, remaining, recovered(second, m), error / step);
      }
      char what[160];
      std::snprintf(what, sizeof what,
                    "with the solved registers loaded, every remaining module offset is measured within one step "
                    "(worst %.1f units)", worst);
      report.check(worst <= step, what);
    }
  }
  return report.finish(options.summary);
}

void usage() {
  std::fprintf(stderr,
               "usage: stats_check short|long CASE.cfg [--summary FILE] [--fault scale|mirror|shift] [--seed N] "
               "[--duration-us T]\n");
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  std::vector<std::string> positional;
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) throw std::runtime_error(arg + " needs a value");
      return argv[++i];
    };
    try {
      if (arg == "--summary") options.summary = value();
      else if (arg == "--fault") options.fault = value();
      else if (arg == "--seed") options.seed = std::stoll(value());
      else if (arg == "--duration-us") options.duration_us = std::stod(value());
      else if (arg.size() > 1 && arg[0] == '-') throw std::runtime_error("unknown option " + arg);
      else positional.push_back(arg);
    } catch (const std::exception& error) {
      std::fprintf(stderr, "%s\n", error.what());
      usage();
      return 2;
    }
  }
  if (positional.size() != 2 || (positional[0] != "short" && positional[0] != "long")) {
    usage();
    return 2;
  }
  options.variant = positional[0];
  options.case_path = positional[1];

  try {
    Case test = load(options.case_path);
    double duration = options.variant == "short" ? test.short_us : test.long_us;
    if (options.duration_us > 0) duration = options.duration_us;
    if (duration <= 0) throw std::runtime_error("no duration for variant " + options.variant);
    test.config.gen.duration_ns = duration * 1000;
    if (options.seed >= 0) test.config.gen.seed = static_cast<uint64_t>(options.seed);
    if (test.check == "randoms") return run_randoms(test, options);
    if (test.check == "hotblock") return run_hotblock(test, options);
    if (test.check == "sweep") return run_sweep(test, options);
    throw std::runtime_error("unknown check " + test.check);
  } catch (const std::exception& error) {
    std::printf("error: %s\n0 passed, 1 failed\n", error.what());
    if (!options.summary.empty()) std::ofstream(options.summary) << "error: " << error.what() << "\n0 passed, 1 failed\n";
    return 1;
  }
}
