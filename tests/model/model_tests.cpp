#include <algorithm>
#include <cstdio>
#include <cstring>
#include <functional>
#include <map>
#include <set>
#include <string>
#include <tuple>
#include <vector>

#include "generator.h"
#include "model.h"

using namespace pet;

namespace {

int passed = 0;
int failed = 0;

bool check(bool ok, const std::string& what) {
  std::printf("%s %s\n", ok ? "PASS" : "FAIL", what.c_str());
  (ok ? passed : failed)++;
  return ok;
}

template <typename A, typename B>
bool check_eq(const A& value, const B& expected, const std::string& what) {
  bool ok = static_cast<long long>(value) == static_cast<long long>(expected);
  if (ok) return check(true, what);
  return check(false, what + " (got " + std::to_string(static_cast<long long>(value)) + ", expected " +
                          std::to_string(static_cast<long long>(expected)) + ")");
}

void section(const char* name) { std::printf("\n%s\n", name); }

// spec arithmetic, written from the formats chapter

bool spec_accepted(unsigned i, unsigned j, unsigned nfov) {
  unsigned d = (j - i) & 15;
  return d >= 8 - nfov && d <= 8 + nfov;
}

struct SpecPair {
  unsigned first;
  unsigned second;
  unsigned index;
};

SpecPair spec_pair(unsigned i, unsigned j) {
  unsigned d = (j - i) & 15;
  unsigned f = 0;
  unsigned span = 0;
  if (d < 8) {
    f = i;
    span = d;
  } else if (d > 8) {
    f = j;
    span = 16 - d;
  } else {
    f = std::min(i, j);
    span = 8;
  }
  unsigned index = span == 8 ? f : 8 + 16 * ((8 - span) - 1) + f;
  return {f, (f + span) & 15, index};
}

uint32_t spec_clinical_bin(unsigned parity, unsigned pair, unsigned block_f, unsigned block_s) {
  return (parity << 19) | (pair << 12) | (block_f << 6) | block_s;
}

uint32_t spec_bin(unsigned parity, unsigned module_a, unsigned crystal_a, unsigned module_b, unsigned crystal_b) {
  SpecPair pair = spec_pair(module_a, module_b);
  unsigned block_a = crystal_a >> 5;
  unsigned block_b = crystal_b >> 5;
  if (pair.first == module_a) return spec_clinical_bin(parity, pair.index, block_a, block_b);
  return spec_clinical_bin(parity, pair.index, block_b, block_a);
}

uint16_t spec_crc(const std::vector<uint8_t>& bytes) {
  uint16_t crc = 0xFFFF;
  for (uint8_t byte : bytes)
    for (int bit = 7; bit >= 0; --bit) {
      bool feedback = ((crc >> 15) ^ (byte >> bit)) & 1;
      crc = static_cast<uint16_t>(crc << 1);
      if (feedback) crc ^= 0x1021;
    }
  return crc;
}

uint64_t spec_event_bits(unsigned module_a, unsigned crystal_a, unsigned delta, unsigned crystal_b, unsigned dt) {
  return (uint64_t(module_a) << 36) | (uint64_t(crystal_a) << 25) | (uint64_t(delta) << 21) |
         (uint64_t(crystal_b) << 10) | dt;
}

// merged-level stream builder

constexpr ExtTime kBase = ExtTime(3) << 32;  // coarse_hi 3

MergedItem single_item(ExtTime time, unsigned module, unsigned crystal = 0) {
  MergedItem item;
  item.single = true;
  item.module = static_cast<uint8_t>(module);
  item.time = low_time(time);
  item.coarse_hi = coarse_hi_of(time);
  item.crystal = static_cast<uint16_t>(crystal);
  item.energy = 511;
  return item;
}

MergedItem token_item(ExtTime time, unsigned module) {
  MergedItem item = single_item(time, module);
  item.single = false;
  item.crystal = 0;
  item.energy = 0;
  return item;
}

struct Push {
  ExtTime time;
  unsigned module;
  bool single;
  unsigned crystal;
  uint64_t id;
};

ModelConfig merged_config(uint16_t tau, uint32_t delay = 1000000) {
  ModelConfig config;
  config.settings.tau = tau;
  config.settings.delay = delay;
  config.keep_openers = true;
  config.keep_increments = true;
  return config;
}

void run(Model& model, std::vector<Push> pushes) {
  std::stable_sort(pushes.begin(), pushes.end(), [](const Push& a, const Push& b) {
    if (a.time != b.time) return a.time < b.time;
    return a.module < b.module;
  });
  for (const Push& push : pushes)
    model.push_merged(push.single ? single_item(push.time, push.module, push.crystal) : token_item(push.time, push.module),
                      push.id);
  model.finish();
}

FrameMonitors total(const Model& model) {
  FrameMonitors sum{};
  for (const FrameResult& frame : model.frames()) {
    const FrameMonitors& m = frame.monitors;
    sum.openers += m.openers;
    sum.openers_empty_delayed += m.openers_empty_delayed;
    sum.empty_openers += m.empty_openers;
    sum.prompts += m.prompts;
    sum.multiples += m.multiples;
    sum.acceptance_rejects += m.acceptance_rejects;
    sum.increments += m.increments;
    for (unsigned i = 0; i < kModules; ++i) {
      sum.singles[i] += m.singles[i];
      sum.tokens[i] += m.tokens[i];
      sum.drop_pileup[i] += m.drop_pileup[i];
      sum.drop_energy_low[i] += m.drop_energy_low[i];
      sum.drop_energy_high[i] += m.drop_energy_high[i];
      sum.late[i] += m.late[i];
      sum.dead_ticks[i] += m.dead_ticks[i];
    }
  }
  return sum;
}

const OpenerInfo* opener(const Model& model, uint64_t id) {
  for (const OpenerInfo& info : model.openers())
    if (info.id == id) return &info;
  return nullptr;
}

// coincidence window

void window_case(const char* name, uint16_t tau, unsigned nfov, const std::vector<Push>& pushes, unsigned openers,
                 unsigned empty, unsigned prompts, unsigned rejects, unsigned multiples,
                 const std::function<void(const Model&)>& more = nullptr) {
  ModelConfig config = merged_config(tau);
  config.settings.nfov = static_cast<uint8_t>(nfov);
  config.nfov_max = std::max(3u, nfov);
  Model model(config);
  run(model, pushes);
  FrameMonitors m = total(model);
  bool ok = m.openers == openers && m.empty_openers == empty && m.prompts == prompts &&
            m.acceptance_rejects == rejects && m.multiples == multiples && model.prompts().size() == prompts;
  char text[300];
  std::snprintf(text, sizeof text,
                "window: %s (openers %llu/%u, empty %llu/%u, prompts %llu/%u, rejected %llu/%u, multiples %llu/%u)", name,
                (unsigned long long)m.openers, openers, (unsigned long long)m.empty_openers, empty,
                (unsigned long long)m.prompts, prompts, (unsigned long long)m.acceptance_rejects, rejects,
                (unsigned long long)m.multiples, multiples);
  check(ok, text);
  if (more) more(model);
}

void test_window() {
  section("coincidence window");
  const ExtTime t = kBase + 5000;
  const uint16_t tau = 128;

  window_case("a lone single stays open without a later item", tau, 3, {{t, 0, true, 0, 1}}, 0, 0, 0, 0, 0);
  window_case("empty window closed by a token beyond tau", tau, 3, {{t, 0, true, 0, 1}, {t + 129, 4, false, 0, 0}},
              1, 1, 0, 0, 0, [](const Model& model) {
                const OpenerInfo* a = opener(model, 1);
                check(a && a->record.empty && a->record.module == 0, "window: empty opener is sent to the estimator");
              });
  window_case("token at exactly tau does not close", tau, 3,
              {{t, 0, true, 0, 1}, {t + 128, 4, false, 0, 0}, {t + 128, 8, true, 0, 2}, {t + 300, 1, false, 0, 0}}, 1,
              0, 1, 0, 0);
  window_case("one accepted member", tau, 3,
              {{t, 0, true, 3 * 32 + 7, 1}, {t + 100, 8, true, 40 * 32 + 1, 2}, {t + 400, 1, false, 0, 0}}, 1, 0, 1, 0, 0,
              [&](const Model& model) {
                if (model.prompts().size() != 1) return;
                const PromptRecord& p = model.prompts()[0];
                check(p.id_a == 1 && p.id_b == 2, "window: prompt joins opener and member");
                check(p.prompt.event.bits() == spec_event_bits(0, 3 * 32 + 7, 8, 40 * 32 + 1, 100),
                      "window: prompt record fields (module_a, crystal_a, delta, crystal_b, dt)");
                check_eq(p.prompt.coarse_time, coarse_of(t), "window: prompt coarse time is the opener's 48-bit coarse time");
                check_eq(p.bin, spec_bin(0, 0, 3 * 32 + 7, 8, 40 * 32 + 1), "window: prompt bin keyed by first module");
              });
  window_case("one member outside the acceptance (d = 1)", tau, 3,
              {{t, 0, true, 0, 1}, {t + 50, 1, true, 0, 2}, {t + 400, 1, false, 0, 0}}, 1, 0, 0, 1, 0);
  window_case("one member of the same module", tau, 3,
              {{t, 5, true, 0, 1}, {t + 50, 5, true, 0, 2}, {t + 400, 1, false, 0, 0}}, 1, 0, 0, 1, 0);
  for (unsigned d : {4u, 5u, 11u, 12u}) {
    bool ok = d >= 5 && d <= 11;
    window_case(("nfov 3, member at distance " + std::to_string(d)).c_str(), tau, 3,
                {{t, 2, true, 0, 1}, {t + 50, (2 + d) & 15, true, 0, 2}, {t + 400, 1, false, 0, 0}}, 1, 0, ok, !ok, 0);
  }
  for (unsigned d : {2u, 3u, 13u, 14u}) {
    bool ok = d >= 3 && d <= 13;
    window_case(("nfov 5, member at distance " + std::to_string(d)).c_str(), tau, 5,
                {{t, 9, true, 0, 1}, {t + 50, (9 + d) & 15, true, 0, 2}, {t + 400, 1, false, 0, 0}}, 1, 0, ok, !ok, 0);
  }
  window_case("two members make a multiple", tau, 3,
              {{t, 0, true, 0, 1}, {t + 10, 8, true, 0, 2}, {t + 20, 9, true, 0, 3}, {t + 400, 1, false, 0, 0}}, 1, 0, 0,
              0, 1);
  window_case("an accepted and a rejected member make a multiple", tau, 3,
              {{t, 0, true, 0, 1}, {t + 10, 8, true, 0, 2}, {t + 20, 0, true, 0, 3}, {t + 400, 1, false, 0, 0}}, 1, 0, 0,
              0, 1);
  window_case("equal stamps: the lower module opens", tau, 3,
              {{t, 8, true, 0, 2}, {t, 0, true, 0, 1}, {t + 400, 1, false, 0, 0}}, 1, 0, 1, 0, 0, [](const Model& model) {
                if (model.prompts().size() != 1) return;
                const PromptEvent& e = model.prompts()[0].prompt.event;
                check(e.module_a == 0 && e.delta == 8 && e.dt == 0, "window: equal stamps give opener 0, delta 8, dt 0");
              });
  window_case("member exactly tau after the opener", tau, 3,
              {{t, 0, true, 0, 1}, {t + 128, 8, true, 0, 2}, {t + 400, 1, false, 0, 0}}, 1, 0, 1, 0, 0,
              [](const Model& model) {
                if (model.prompts().size() == 1) check_eq(model.prompts()[0].prompt.event.dt, 128, "window: dt = tau");
              });
  window_case("single at tau + 1 closes the window and opens the next", tau, 3,
              {{t, 0, true, 0, 1}, {t + 129, 8, true, 0, 2}, {t + 129 + 129, 1, false, 0, 0}}, 2, 2, 0, 0, 0);
  window_case("closing single opens a window that takes a member", tau, 3,
              {{t, 0, true, 0, 1}, {t + 200, 8, true, 0, 2}, {t + 250, 0, true, 0, 3}, {t + 600, 1, false, 0, 0}}, 2, 1, 1,
              0, 0, [](const Model& model) {
                if (model.prompts().size() != 1) return;
                const PromptRecord& p = model.prompts()[0];
                check(p.id_a == 2 && p.id_b == 3 && p.prompt.event.delta == 8 && p.prompt.event.dt == 50,
                      "window: second window's prompt is {2, 3}, delta 8, dt 50");
              });
  window_case("token inside the window is not a member", tau, 3,
              {{t, 0, true, 0, 1}, {t + 30, 7, false, 0, 0}, {t + 60, 8, true, 0, 2}, {t + 400, 1, false, 0, 0}}, 1, 0, 1,
              0, 0);
  window_case("token beyond tau closes, later single opens", tau, 3,
              {{t, 0, true, 0, 1}, {t + 129, 7, false, 0, 0}, {t + 140, 8, true, 0, 2}, {t + 600, 1, false, 0, 0}}, 2, 2,
              0, 0, 0);
  window_case("tau 0 takes only equal stamps", 0, 3,
              {{t, 0, true, 0, 1}, {t, 8, true, 0, 2}, {t + 1, 9, true, 0, 3}, {t + 400, 1, false, 0, 0}}, 2, 1, 1, 0,
              0);

  // data level: the merge orders equal stamps by module
  {
    ModelConfig config = merged_config(tau);
    config.keep_merged = true;
    Model model(config);
    LinkSingle s;
    s.energy = 500;
    s.time = low_time(t);
    model.push_single(8, s, t, 2);
    model.push_single(0, s, t, 1);
    s.time = low_time(t + 500);
    model.push_single(3, s, t + 500, 3);
    model.finish();
    bool ok = model.prompts().size() == 1 && model.prompts()[0].prompt.event.module_a == 0 &&
              model.prompts()[0].prompt.event.delta == 8;
    check(ok, "window: equal raw stamps pushed module 8 first are merged module 0 first");
  }
}

// delayed-window estimator

struct EstimatorCase {
  const char* name;
  std::vector<Push> pushes;  // relative to the segment start
  uint64_t opener_id;
  bool empty;
  bool clear;
  unsigned count;
  bool increment;
  uint32_t bin;  // parity 0
  bool legacy_increment = false;
};

void test_estimator() {
  section("delayed-window estimator");
  const uint16_t tau = 128;
  const uint32_t delay = 10000;
  const ExtTime spacing = 100000;

  // each case sits in its own segment, far from the others in live and delayed time
  std::vector<EstimatorCase> cases = {
      {"one accepted delayed single: increment", {{0, 8, true, 40 * 32, 11}, {delay - 50, 0, true, 3 * 32, 12}},
       12, true, true, 1, true, spec_clinical_bin(0, 0, 3, 40)},
      {"pair (0,8) opened by module 8: blocks still ordered by module 0",
       {{0, 0, true, 40 * 32, 21}, {delay - 50, 8, true, 3 * 32, 22}}, 22, true, true, 1, true,
       spec_clinical_bin(0, 0, 40, 3)},
      {"pair (11,2) opened by module 11: first module 11",
       {{0, 2, true, 10 * 32, 31}, {delay - 50, 11, true, 20 * 32, 32}}, 32, true, true, 1, true,
       spec_clinical_bin(0, spec_pair(11, 2).index, 20, 10)},
      {"pair (11,2) opened by module 2: first module still 11",
       {{0, 11, true, 20 * 32, 36}, {delay - 50, 2, true, 10 * 32, 37}}, 37, true, true, 1, true,
       spec_clinical_bin(0, spec_pair(11, 2).index, 20, 10)},
      {"one delayed single outside the acceptance", {{0, 1, true, 0, 41}, {delay - 50, 0, true, 0, 42}}, 42, true, true,
       1, false, 0},
      {"two delayed singles", {{0, 8, true, 0, 51}, {10, 9, true, 0, 52}, {delay - 50, 0, true, 0, 53}}, 53, true, true,
       2, false, 0},
      {"two delayed singles, one outside the acceptance",
       {{0, 1, true, 0, 56}, {10, 8, true, 0, 57}, {delay - 50, 0, true, 0, 58}}, 58, true, true, 2, false, 0},
      {"empty delayed interval, clear", {{delay, 0, true, 0, 61}}, 61, true, true, 0, false, 0},
      {"delayed single at exactly t_a + tau is in the interval",
       {{0, 8, true, 0, 71}, {delay - tau, 0, true, 0, 72}}, 72, true, true, 1, true, spec_clinical_bin(0, 0, 0, 0)},
      {"delayed single at t_a + tau + 1 is outside", {{0, 8, true, 0, 81}, {delay - tau - 1, 0, true, 0, 82}}, 82, true,
       true, 0, false, 0},
      {"equal shifted time, higher module follows the opener",
       {{0, 8, true, 0, 91}, {delay, 0, true, 0, 92}}, 92, true, true, 1, true, spec_clinical_bin(0, 0, 0, 0)},
      {"equal shifted time, lower module precedes: not clear",
       {{0, 0, true, 0, 101}, {delay, 8, true, 0, 102}}, 102, true, false, 0, false, 0},
      {"equal shifted key of the same module follows the opener (not accepted)",
       {{0, 3, true, 0, 111}, {delay, 3, true, 0, 112}}, 112, true, true, 1, false, 0},
      {"equal shifted key follows the opener, then a second delayed single",
       {{0, 3, true, 0, 116}, {20, 11, true, 0, 117}, {delay, 3, true, 0, 118}}, 118, true, true, 2, false, 0},
      {"delayed window open at the opener: not clear, empty interval",
       {{0, 5, true, 0, 121}, {delay + 100, 0, true, 0, 122}}, 122, true, false, 0, false, 0},
      {"delayed window open at the opener: not clear, one accepted delayed single",
       {{0, 5, true, 0, 131}, {150, 8, true, 0, 132}, {delay + 100, 0, true, 0, 133}}, 133, true, false, 1, false, 0,
       true},
      {"delayed window closed one unit before the opener: clear",
       {{0, 5, true, 0, 141}, {150, 8, true, 0, 142}, {delay + 129, 0, true, 0, 143}}, 143, true, true, 1, true,
       spec_clinical_bin(0, 0, 0, 0)},
      {"opener with a live member and one delayed single: no increment",
       {{0, 8, true, 0, 151}, {delay - 50, 0, true, 0, 152}, {delay - 40, 9, true, 0, 153}}, 152, false, true, 1, false,
       0},
  };

  for (EstimatorRule rule : {EstimatorRule::clear, EstimatorRule::legacy}) {
    ModelConfig config = merged_config(tau, delay);
    config.rule = rule;
    Model model(config);
    std::vector<Push> pushes;
    for (size_t c = 0; c < cases.size(); ++c) {
      ExtTime start = kBase + static_cast<ExtTime>(c + 1) * spacing;
      for (Push push : cases[c].pushes) {
        push.time += start;
        pushes.push_back(push);
      }
      pushes.push_back({start + 2 * delay + 1000, 15, false, 0, 0});
    }
    pushes.push_back({kBase + static_cast<ExtTime>(cases.size() + 2) * spacing, 15, false, 0, 0});
    run(model, pushes);
    const char* label = rule == EstimatorRule::clear ? "estimator" : "estimator, legacy rule";

    for (const EstimatorCase& c : cases) {
      const OpenerInfo* a = opener(model, c.opener_id);
      if (!a) {
        check(false, std::string(label) + ": " + c.name + ": opener not recorded");
        continue;
      }
      bool legacy = rule == EstimatorRule::legacy;
      bool increment = c.increment || (legacy && c.legacy_increment);
      uint32_t bin = c.increment ? c.bin : spec_clinical_bin(0, 0, 0, 0);
      std::vector<uint32_t> bins;
      for (const IncrementRecord& record : model.increments())
        if (record.id_opener == c.opener_id) bins.push_back(record.bin);
      bool ok = a->record.empty == c.empty && a->delayed_count == c.count && (legacy || a->clear == c.clear) &&
                bins.size() == (increment ? 1u : 0u) && (!increment || bins[0] == bin);
      char text[300];
      std::snprintf(text, sizeof text, "%s: %s (empty %d, clear %d, delayed %u, increments %zu)", label, c.name,
                    a->record.empty, a->clear, a->delayed_count, bins.size());
      check(ok, text);
    }

    // monitors against the per-opener outcomes
    FrameMonitors m = total(model);
    uint64_t empty_delayed = 0;
    for (const OpenerInfo& info : model.openers())
      if ((rule == EstimatorRule::legacy || info.clear) && info.delayed_count == 0) ++empty_delayed;
    check_eq(m.openers, model.openers().size(), std::string(label) + ": openers monitor counts every opener");
    check_eq(m.openers_empty_delayed, empty_delayed,
             std::string(label) + ": openers_empty_delayed counts the clear openers with an empty interval");
    check_eq(m.increments, model.increments().size(), std::string(label) + ": increments monitor");
    uint64_t binned = 0;
    for (const FrameResult& frame : model.frames())
      for (const auto& bin : frame.bins) binned += bin.second;
    check_eq(binned, model.increments().size(), std::string(label) + ": histogram holds every increment");
  }
}

// pair index table and bank hash

void test_pairs_and_bins() {
  section("pair index and bin address");
  for (unsigned nfov : {3u, 5u}) {
    std::set<unsigned> indices;
    bool match = true;
    unsigned unordered = 0;
    for (unsigned i = 0; i < kModules; ++i)
      for (unsigned j = 0; j < kModules; ++j) {
        if (accepted(i, j, nfov) != spec_accepted(i, j, nfov)) match = false;
        if (!spec_accepted(i, j, nfov)) continue;
        SpecPair pair = spec_pair(i, j);
        SpecPair reverse = spec_pair(j, i);
        if (pair.index != reverse.index || pair.first != reverse.first) match = false;
        if (pair_index(i, j) != pair.index || first_is_i(i, j) != (pair.first == i)) match = false;
        PairModules modules = pair_modules(pair.index);
        if (modules.first != pair.first || modules.second != pair.second) match = false;
        if (i < j) ++unordered;
        indices.insert(pair.index);
      }
    unsigned expected = nfov == 3 ? 56 : 88;
    check(match, "pairs nfov " + std::to_string(nfov) + ": acceptance, first module, index and inverse match the table");
    check(unordered == expected && indices.size() == expected && *indices.rbegin() == expected - 1 &&
              pair_count(nfov) == expected,
          "pairs nfov " + std::to_string(nfov) + ": " + std::to_string(indices.size()) + " unique indices 0 to " +
              std::to_string(expected - 1));
  }
  check(pair_index(0, 8) == 0 && pair_index(8, 0) == 0 && pair_index(7, 15) == 7 && pair_index(0, 7) == 8 &&
            pair_index(15, 6) == 23 && pair_index(0, 6) == 24 && pair_index(0, 5) == 40 && pair_index(11, 0) == 51,
        "pairs: spot values (0,8)->0 (7,15)->7 (0,7)->8 (15,6)->23 (0,6)->24 (0,5)->40 (11,0)->51");

  bool bins_ok = true;
  for (unsigned parity = 0; parity < 2; ++parity)
    for (unsigned pair = 0; pair < 88; pair += 29)
      for (unsigned f = 0; f < 64; f += 7)
        for (unsigned s = 0; s < 64; s += 5)
          if (clinical_bin(parity, pair, f, s) != spec_clinical_bin(parity, pair, f, s)) bins_ok = false;
  check(bins_ok, "bins: clinical g = {parity, pair, block_f, block_s}");
  check(service_bin(1, 37, true, 1234 & 2047) == ((1u << 19) | (37u << 12) | (1u << 11) | (1234u & 2047)),
        "bins: service g = {parity, pair, sign, k}");
  bool keyed = true;
  for (unsigned a = 0; a < kModules; ++a)
    for (unsigned b = 0; b < kModules; ++b)
      if (spec_accepted(a, b, 5) && coincidence_bin(false, a, 100 + a, b, 1900 - b) != spec_bin(0, a, 100 + a, b, 1900 - b))
        keyed = false;
  check(keyed, "bins: coincidence_bin orders blocks by the pair's first module for both orders");

  std::vector<uint32_t> per_bank(8, 0);
  std::vector<std::vector<uint8_t>> seen(2, std::vector<uint8_t>(1u << 19, 0));
  bool hash_ok = true;
  bool unique = true;
  bool recover = true;
  for (uint32_t g = 0; g < (1u << 20); ++g) {
    unsigned bank = (g & 7) ^ ((g >> 6) & 7) ^ ((g >> 12) & 7);
    uint32_t address = ((g >> 3) << 2) | (g & 3);
    if (bank_index(g) != bank || device_address(g) != address || bank_port(bank) != (bank >> 2)) hash_ok = false;
    ++per_bank[bank];
    uint8_t& used = seen[bank >> 2][address];
    if (used) unique = false;
    used = 1;
    if (bin_from_device(bank, address) != g) recover = false;
  }
  check(hash_ok, "bins: bank = g[2:0] ^ g[8:6] ^ g[14:12], port = bank[2], address = {g[19:3], g[1:0]}");
  check(unique, "bins: no two bins share a device address");
  check(recover, "bins: g (and so g[2]) recovered from bank and address for every bin");
  check(*std::min_element(per_bank.begin(), per_bank.end()) == (1u << 17) &&
            *std::max_element(per_bank.begin(), per_bank.end()) == (1u << 17),
        "bins: all 8 banks used, 131072 bins each");
  std::vector<unsigned> pair_banks(8, 0);
  for (unsigned f = 0; f < 64; ++f)
    for (unsigned s = 0; s < 64; ++s) ++pair_banks[bank_index(clinical_bin(0, 13, f, s))];
  check(*std::min_element(pair_banks.begin(), pair_banks.end()) == 512 &&
            *std::max_element(pair_banks.begin(), pair_banks.end()) == 512,
        "bins: one pair's 4096 block pairs spread 512 to each bank");
  auto parity_bits = [](uint32_t count) {
    uint64_t bits = 0;
    for (unsigned byte = 0; byte < 4; ++byte) bits |= uint64_t(__builtin_popcount((count >> (8 * byte)) & 0xFF) & 1) << byte;
    return bits;
  };
  bool parity_ok = true;
  for (uint32_t count : {0u, 1u, 0x80u, 0x0300u, 0x01020304u, 0xFFFFFFFFu, 0xDEADBEEFu})
    if (sram_word(count) != ((parity_bits(count) << 32) | count) || !sram_parity_ok(sram_word(count)) ||
        sram_parity_ok(sram_word(count) ^ (uint64_t(1) << 33)))
      parity_ok = false;
  check(parity_ok, "bins: word bit 32 + k is even parity of count byte k, a flipped parity bit is detected");
  check(saturating_add(0xFFFFFFFEu, 1) == 0xFFFFFFFFu && saturating_add(0xFFFFFFFFu, 1) == 0xFFFFFFFFu,
        "bins: count saturates at 2^32 - 1");
}

// list-mode packets

struct PacketRun {
  std::vector<Packet> packets;
  std::vector<PromptRecord> prompts;
};

// a prompt from two opposite modules at each opener time, then the extra items
PacketRun packet_run(const std::vector<ExtTime>& openers, const std::vector<Push>& extra) {
  Model model(merged_config(128));
  std::vector<Push> pushes;
  uint64_t id = 1;
  unsigned n = 0;
  for (ExtTime t : openers) {
    pushes.push_back({t, n % 16, true, (n * 37) & 2047, id++});
    pushes.push_back({t + 10 + n % 50, (n % 16 + 8) & 15, true, (n * 53 + 9) & 2047, id++});
    ++n;
  }
  pushes.insert(pushes.end(), extra.begin(), extra.end());
  run(model, pushes);
  return {model.packets(), model.prompts()};
}

void test_packets() {
  section("list-mode packets");
  const ExtTime t = kBase + (ExtTime(0x12345) << 8);
  const ExtTime gap = 1000;  // 31 ns, so a window always closes before the next pair

  {
    std::vector<ExtTime> openers;
    for (int i = 0; i < 17; ++i) openers.push_back(t + i * gap);
    PacketRun r = packet_run(openers, {{t + 17 * gap, 1, false, 0, 0}});
    check(r.packets.size() == 1 && r.packets[0].events.size() == 16,
          "packets: a packet closes when it holds 16 events (" + std::to_string(r.packets.size()) + " closed)");
    if (!r.packets.empty()) {
      check_eq(r.packets[0].coarse_time, coarse_of(t), "packets: packet time is its first event's opener coarse time");
      check_eq(r.packets[0].coarse_time >> 24, 3, "packets: packet time keeps the epoch bits 47:24");
      bool same = r.prompts.size() >= 16;
      for (size_t i = 0; same && i < 16; ++i) same = r.packets[0].events[i] == r.prompts[i].prompt.event;
      check(same, "packets: events in prompt order");
    }
    check(r.prompts.size() == 17, "packets: the 17th prompt waits in the next packet");
  }
  {
    // the closing time is counted in coarse ticks from the first event's opener
    const int64_t c = coarse_of(t);
    const ExtTime first = t;
    const ExtTime tick124 = (c + 124) * 256;
    const ExtTime tick125 = (c + 125) * 256;
    const ExtTime much_later = (c + 400) * 256;
    PacketRun a = packet_run({first, tick124 + 50}, {{tick124 + 180, 1, false, 0, 0}, {much_later, 1, false, 0, 0}});
    check(a.packets.size() == 1 && a.packets[0].events.size() == 2,
          "packets: a prompt whose opener is 124 ticks after the first event joins the packet");
    PacketRun b = packet_run({first, tick125}, {{tick125 + 5000, 1, false, 0, 0}, {much_later, 1, false, 0, 0}});
    check(b.packets.size() == 2 && b.packets[0].events.size() == 1 && b.packets[1].events.size() == 1,
          "packets: a prompt whose opener is 125 ticks after the first event starts the next packet");
    PacketRun d = packet_run({first}, {{tick124 + 255, 3, false, 0, 0}});
    check(d.packets.empty(), "packets: an item 124 ticks after the first event leaves the packet open");
    PacketRun e = packet_run({first}, {{tick124 + 255, 3, false, 0, 0}, {tick125, 3, false, 0, 0}});
    check(e.packets.size() == 1 && e.packets[0].events.size() == 1,
          "packets: any item (a token) 125 ticks after the first event closes the packet");
    PacketRun f = packet_run({first}, {{tick124 + 255, 3, false, 0, 0}, {tick125, 3, true, 0, 99}});
    check(f.packets.size() == 1, "packets: any item (a lone single) 125 ticks after the first event closes the packet");
    PacketRun g = packet_run({first, first + 3 * gap}, {});
    check(g.packets.empty(), "packets: without a later item the last packet stays open at the end");
    PacketRun h = packet_run({first, tick124 + 100}, {{tick125 + 200, 1, false, 0, 0}, {much_later, 1, false, 0, 0}});
    check(h.packets.size() >= 1 && h.packets[0].events.size() == 2,
          "packets: a prompt whose window closes on an item 125 ticks on joins the packet before that item closes it");
  }
  {
    std::vector<ExtTime> openers;
    for (int i = 0; i < 6 * 16; ++i) openers.push_back(t + i * gap);
    PacketRun r = packet_run(openers, {{t + 200 * gap, 1, false, 0, 0}});
    bool rotation = r.packets.size() == 6;
    for (size_t i = 0; rotation && i < r.packets.size(); ++i)
      rotation = r.packets[i].lane == i % 4 && r.packets[i].sequence == i;
    check(rotation, "packets: lanes 0, 1, 2, 3, 0, 1 in turn");

    bool bytes_ok = !r.packets.empty();
    for (const Packet& packet : r.packets) {
      std::vector<uint8_t> body;
      body.push_back(static_cast<uint8_t>(packet.events.size()));
      for (int i = 5; i >= 0; --i) body.push_back(static_cast<uint8_t>(packet.coarse_time >> (8 * i)));
      for (const PromptEvent& e : packet.events) {
        uint64_t bits = spec_event_bits(e.module_a, e.crystal_a, e.delta, e.crystal_b, e.dt);
        for (int i = 4; i >= 0; --i) body.push_back(static_cast<uint8_t>(bits >> (8 * i)));
      }
      uint16_t crc = spec_crc(body);
      std::vector<uint8_t> full = body;
      full.push_back(static_cast<uint8_t>(crc >> 8));
      full.push_back(static_cast<uint8_t>(crc));
      if (packet.body() != body || packet.crc() != crc || packet.bytes() != full) bytes_ok = false;
    }
    check(bytes_ok, "packets: bytes are count, 6-byte time, 5-byte events, CRC-16 over them, most significant first");
  }
  {
    const uint8_t text[] = "123456789";
    check(crc16(text, 9) == 0x29B1 && spec_crc(std::vector<uint8_t>(text, text + 9)) == 0x29B1,
          "packets: CRC-16 0x1021 init 0xFFFF of \"123456789\" is 0x29B1");
  }
}

// conditioning

struct Conditioned {
  std::vector<MergedRecord> merged;
  FrameMonitors monitors;
};

struct RawSingle {
  unsigned module;
  ExtTime time;
  unsigned crystal;
  unsigned energy;
  bool pileup;
};

Conditioned condition_run(const ModelConfig& base, const std::vector<RawSingle>& singles) {
  ModelConfig config = base;
  config.keep_merged = true;
  Model model(config);
  uint64_t id = 1;
  for (const RawSingle& raw : singles) {
    LinkSingle s;
    s.crystal = static_cast<uint16_t>(raw.crystal);
    s.energy = static_cast<uint16_t>(raw.energy);
    s.pileup = raw.pileup;
    s.time = low_time(raw.time);
    model.push_single(raw.module, s, raw.time, id++);
  }
  model.finish();
  return {model.merged(), total(model)};
}

void test_conditioning() {
  section("conditioning");
  const ExtTime t = kBase + 1000000;
  ModelConfig config = merged_config(128);
  config.gain.assign(kModules * kCrystals, kUnitGain);
  config.gain[2 * kCrystals + 5] = 8193;
  config.gain[2 * kCrystals + 6] = 0x3FFFF;
  config.gain[2 * kCrystals + 7] = 16383;
  config.settings.energy_low = 100;
  config.settings.energy_high = 1023;

  Conditioned a = condition_run(config, {{2, t, 5, 301, false},
                                         {2, t + 1000, 6, 4095, false},
                                         {2, t + 2000, 7, 1000, false},
                                         {2, t + 3000, 8, 4095, false},
                                         {2, t + 4000, 8, 1023, false}});
  auto energy_at = [&](ExtTime time) -> int {
    for (const MergedRecord& r : a.merged)
      if (r.item.ext() == time && r.item.single) return r.item.energy;
    return -1;
  };
  check_eq(energy_at(t), (301 * 8193) >> 14, "conditioning: 301 x 8193 >> 14 = 150, truncated (150.5)");
  check_eq(energy_at(t + 1000), 1023, "conditioning: 4095 x (2^18 - 1) saturates at 1023");
  check_eq(energy_at(t + 2000), 999, "conditioning: 1000 x 16383 >> 14 = 999");
  check_eq(energy_at(t + 3000), 1023, "conditioning: raw 4095 at unit gain saturates at 1023");
  check_eq(energy_at(t + 4000), 1023, "conditioning: raw 1023 at unit gain stays 1023");
  bool model_math = corrected_energy(301, 8193) == 150 && corrected_energy(4095, 0x3FFFF) == 1023 &&
                    corrected_energy(0, 0x3FFFF) == 0;
  check(model_math, "conditioning: corrected_energy arithmetic");

  config.gain.clear();
  config.settings.energy_low = 100;
  config.settings.energy_high = 900;
  Conditioned b = condition_run(config, {{4, t, 0, 99, false},
                                         {4, t + 1000, 0, 100, false},
                                         {4, t + 2000, 0, 900, false},
                                         {4, t + 3000, 0, 901, false},
                                         {4, t + 4000, 0, 500, true},
                                         {4, t + 5000, 0, 4095, false}});
  std::vector<std::pair<ExtTime, bool>> kinds;
  for (const MergedRecord& r : b.merged) kinds.push_back({r.item.ext(), r.item.single});
  std::vector<std::pair<ExtTime, bool>> expected = {{t, false},        {t + 1000, true},  {t + 2000, true},
                                                    {t + 3000, false}, {t + 4000, false}, {t + 5000, false}};
  check(kinds == expected, "conditioning: window [e_low, e_high] inclusive, dropped singles and pile-up become tokens "
                           "at their own time");
  check(b.monitors.drop_energy_low[4] == 1 && b.monitors.drop_energy_high[4] == 2 && b.monitors.drop_pileup[4] == 1 &&
            b.monitors.tokens[4] == 4 && b.monitors.singles[4] == 2,
        "conditioning: drops counted by cause (low 1, high 2, pile-up 1, tokens 4, singles 2)");

  // tokens take part in the window test only as closers
  {
    ModelConfig window = config;
    Model model(window);
    auto push = [&](unsigned module, ExtTime time, unsigned energy, uint64_t id) {
      LinkSingle s;
      s.energy = static_cast<uint16_t>(energy);
      s.time = low_time(time);
      model.push_single(module, s, time, id);
    };
    push(0, t, 500, 1);
    push(8, t + 50, 50, 2);
    push(9, t + 60, 500, 3);
    push(1, t + 400, 20, 4);
    push(0, t + 1000, 500, 5);
    push(8, t + 1129, 50, 6);
    push(8, t + 1140, 500, 7);
    push(3, t + 2000, 20, 8);
    model.finish();
    FrameMonitors m = total(model);
    check(m.prompts == 1 && m.multiples == 0 && model.prompts().size() == 1 && model.prompts()[0].id_b == 3,
          "conditioning: a token inside a window is no member");
    check(m.openers == 3 && m.empty_openers == 2, "conditioning: a token beyond tau closes the window");
  }

  // time offsets: 16-bit signed, sign-extended, added modulo 2^32
  ModelConfig offsets = merged_config(128);
  offsets.offsets[1] = -1;
  offsets.offsets[2] = -32768;
  offsets.offsets[3] = 32767;
  offsets.offsets[4] = -32;
  offsets.offsets[5] = 32;
  const ExtTime wrap = ExtTime(5) << 32;
  Conditioned d = condition_run(offsets, {{4, wrap + 10, 0, 500, false},
                                          {5, wrap + 40, 0, 500, false},
                                          {1, wrap + 100000, 0, 500, false},
                                          {2, wrap + 100000, 0, 500, false},
                                          {3, wrap + 100000, 0, 500, false}});
  auto find = [&](unsigned module) -> const MergedItem* {
    for (const MergedRecord& r : d.merged)
      if (r.item.module == module) return &r.item;
    return nullptr;
  };
  const MergedItem* m1 = find(1);
  const MergedItem* m2 = find(2);
  const MergedItem* m3 = find(3);
  const MergedItem* m4 = find(4);
  const MergedItem* m5 = find(5);
  check(m1 && m1->ext() == wrap + 100000 - 1, "conditioning: offset -1 (0xFFFF) subtracts one unit");
  check(m2 && m2->ext() == wrap + 100000 - 32768, "conditioning: offset -32768 sign-extends");
  check(m3 && m3->ext() == wrap + 100000 + 32767, "conditioning: offset +32767");
  check(m4 && m4->time == 0xFFFFFFEAu && m4->coarse_hi == 4 && m4->ext() == wrap - 22,
        "conditioning: 10 - 32 wraps to time 0xFFFFFFEA with the epoch one lower");
  check(m5 && m5->time == 72 && m5->coarse_hi == 5, "conditioning: offset +32");
  bool ordered = true;
  for (size_t i = 1; i < d.merged.size(); ++i)
    if (ext_key_before(d.merged[i].item.ext(), d.merged[i].item.module, d.merged[i - 1].item.ext(),
                       d.merged[i - 1].item.module))
      ordered = false;
  check(ordered && d.merged.size() == 5, "conditioning: singles leave in corrected key order");
}

// link level: hand-made character streams

struct LinkWriter {
  std::vector<uint16_t> codes;
  int rd = -1;
  void control(uint8_t value) { codes.push_back(encode_8b10b(value, true, rd)); }
  void data(uint8_t value) { codes.push_back(encode_8b10b(value, false, rd)); }
  void idles(unsigned pairs) {
    for (unsigned i = 0; i < pairs; ++i) {
      control(kK28_5);
      data(kD16_2);
    }
  }
  void frame(uint8_t kind, const std::vector<uint8_t>& payload, bool bad_crc = false) {
    control(kind);
    for (uint8_t byte : payload) data(byte);
    uint16_t crc = spec_crc(payload);
    if (bad_crc) crc ^= 1;
    data(static_cast<uint8_t>(crc >> 8));
    data(static_cast<uint8_t>(crc));
  }
  void marker(uint64_t coarse) {
    std::vector<uint8_t> payload;
    for (int i = 5; i >= 0; --i) payload.push_back(static_cast<uint8_t>(coarse >> (8 * i)));
    frame(kK28_2, payload);
    idles(4);
  }
  void single(bool pileup, unsigned crystal, unsigned energy, uint32_t time, bool bad_crc = false) {
    uint64_t bits = (uint64_t(pileup) << 55) | (uint64_t(crystal) << 44) | (uint64_t(energy) << 32) | time;
    std::vector<uint8_t> payload;
    for (int i = 6; i >= 0; --i) payload.push_back(static_cast<uint8_t>(bits >> (8 * i)));
    frame(kK28_1, payload, bad_crc);
  }
};

void test_link() {
  section("link level");
  {
    int rd = -1;
    bool ok = encode_8b10b(kK28_5, true, rd) == 0x0FA && rd == 1;
    ok = ok && encode_8b10b(kK28_5, true, rd) == 0x305 && rd == -1;
    ok = ok && encode_8b10b(kD16_2, false, rd) == 0x1B5 && rd == 1;
    ok = ok && encode_8b10b(kD16_2, false, rd) == 0x245 && rd == -1;
    rd = -1;
    ok = ok && encode_8b10b(kK28_1, true, rd) == 0x0F9;
    rd = -1;
    ok = ok && encode_8b10b(kK28_2, true, rd) == 0x0F5;
    rd = -1;
    ok = ok && encode_8b10b(kK28_3, true, rd) == 0x0F3;
    rd = -1;
    ok = ok && encode_8b10b(0x00, false, rd) == 0x274 && encode_8b10b(0xB5, false, rd) == 0x2AA;
    check(ok, "link: 8b/10b code groups with bit a in bit 9 (K28.5 0FA/305, D16.2 1B5/245, K28.1 0F9, K28.2 0F5, "
              "K28.3 0F3, D0.0 274, D21.5 2AA)");
  }

  const uint64_t epoch = (uint64_t(7) << 24) + 1000;  // coarse ticks, above 2^32 fine units
  const uint32_t base = static_cast<uint32_t>(epoch << 8);
  LinkWriter w;
  w.idles(10);
  w.single(false, 5, 600, base - 100);  // before the first marker
  w.idles(2);
  w.marker(epoch);
  w.single(false, 37, 700, base + 10);
  w.idles(2);
  w.single(true, 1234, 4095, base + 20);
  w.idles(2);
  w.single(false, 77, 800, base + 30, true);  // bad CRC
  w.idles(2);
  w.single(false, 78, 800, base + 15);  // older than the last
  w.idles(2);
  w.single(false, 2047, 1, base + 25 + 640);
  w.idles(10);
  w.marker(epoch + 3);
  w.idles(20);

  ModelConfig config = merged_config(128);
  config.keep_merged = true;
  Model model(config);
  model.add_link_stream(6, w.codes, 0);
  model.finish();
  const std::vector<FifoRecord>& fifo = model.fifo_items()[6];
  const LinkMonitors& monitors = model.links()[6];
  std::vector<std::tuple<int, unsigned, unsigned, uint64_t, bool>> got;
  for (const FifoRecord& record : fifo) {
    const FifoItem& item = record.item;
    if (item.kind == FifoKind::marker) got.emplace_back(1, 0, 0, item.marker_coarse, false);
    else if (item.kind == FifoKind::single)
      got.emplace_back(0, item.single.crystal, item.single.energy, item.single.time, item.single.pileup);
    else got.emplace_back(2, 0, 0, 0, false);
  }
  std::vector<std::tuple<int, unsigned, unsigned, uint64_t, bool>> expected = {
      {1, 0, 0, epoch, false},
      {0, 37, 700, base + 10, false},
      {0, 1234, 4095, base + 20, true},
      {0, 2047, 1, base + 25 + 640, false},
      {1, 0, 0, epoch + 3, false}};
  bool prefix = got.size() >= expected.size() && std::equal(expected.begin(), expected.end(), got.begin());
  check(prefix, "link: lane FIFO holds the marker, three good singles and the next marker, fields intact (" +
                    std::to_string(got.size()) + " items)");
  check(monitors.unjoined_drops == 1, "link: a single before the first marker is dropped and counted");
  check(monitors.crc_errors == 1, "link: a single with a bad CRC is discarded and counted");
  check(monitors.order_errors == 1, "link: a single older than the last time is dropped and counted");
  bool extended = false;
  for (const MergedRecord& r : model.merged())
    if (r.item.single && r.item.crystal == 37)
      extended = r.item.ext() == static_cast<ExtTime>(epoch * 256 + 10) && r.item.energy == 700 && r.item.module == 6;
  check(extended, "link: the merged single carries the 48-bit epoch from the marker");
  bool pileup_token = false;
  for (const MergedRecord& r : model.merged())
    if (!r.item.single && r.item.ext() == static_cast<ExtTime>(epoch * 256 + 20)) pileup_token = true;
  check(pileup_token, "link: the pile-up single reaches the merge as a token at its own time");

  // 32-bit time wrap inside the link and through a positive offset
  const uint64_t top = (uint64_t(9) << 24) + 0xFFFFF0;  // (top << 8) wraps 2^32 after 16 ticks
  LinkWriter x;
  x.idles(10);
  x.marker(top);
  x.single(false, 100, 500, static_cast<uint32_t>((top << 8) + 0xF00));
  x.idles(2);
  x.single(false, 101, 500, static_cast<uint32_t>((top << 8) + 0xFE0));
  x.idles(2);
  x.single(false, 102, 500, 0x00000005u);
  x.idles(2);
  x.marker(top + 17);
  x.single(false, 103, 500, static_cast<uint32_t>((top + 17) << 8) + 3);
  x.idles(20);
  ModelConfig wrap_config = merged_config(128);
  wrap_config.keep_merged = true;
  wrap_config.offsets[6] = 40;
  Model wrap(wrap_config);
  wrap.add_link_stream(6, x.codes, 0);
  wrap.finish();
  std::map<unsigned, ExtTime> times;
  for (const MergedRecord& r : wrap.merged())
    if (r.item.single) times[r.item.crystal] = r.item.ext();
  const ExtTime high = static_cast<ExtTime>(top) * 256;
  bool ok = times.size() == 4 && times[100] == high + 0xF00 + 40 && times[101] == high + 0xFE0 + 40 &&
            times[102] == ((high >> 32) + 1) * (ExtTime(1) << 32) + 5 + 40 &&
            times[103] == static_cast<ExtTime>(top + 17) * 256 + 3 + 40;
  check(ok, "link: singles on both sides of the 32-bit wrap keep their 48-bit epoch, offset added after extension");
  bool carried = false;
  for (const MergedRecord& r : wrap.merged())
    if (r.item.single && r.item.crystal == 101) carried = r.item.time == low_time(high + 0xFE0 + 40) && r.item.coarse_hi == coarse_hi_of(high) + 1;
  check(carried, "link: offset +40 carries a time of 0xFFFFFFE0 into the next epoch");
  check(wrap.coarse_hi_mismatches() == 0, "link: root epoch rule holds across the wrap");
}

// merge order with negative offsets and skewed lanes, and dead time per frame

void feed_links(Model& model, const LinkRun& run) {
  for (unsigned l = 0; l < kModules; ++l) model.add_link_stream(l, run.links[l].codes, run.links[l].phase_ps);
  model.finish();
}

void test_merge_order() {
  section("merge order (negative offsets, skewed lanes)");
  GenConfig gen;
  gen.seed = 31;
  gen.duration_ns = 200000;
  gen.pair_rate = 4e6;
  for (unsigned l = 0; l < kModules; ++l) gen.latency_ns[l] = 800 + 150 * (l % 5);
  gen.latency_ns[3] = 3500;
  gen.latency_skew_ns = 300;
  ModelConfig config = merged_config(128);
  config.keep_merged = true;
  config.offsets[3] = -64;
  config.offsets[5] = -2000;
  config.offsets[7] = 1500;
  config.offsets[9] = -32768;
  config.offsets[12] = 32767;
  config.acquisition_start = 0;

  Generator generator(gen);
  LinkRun run = generator.generate_links();
  Model model(config);
  feed_links(model, run);

  bool ordered = true;
  std::multiset<std::tuple<ExtTime, unsigned, unsigned>> merged;
  for (size_t i = 0; i < model.merged().size(); ++i) {
    const MergedItem& item = model.merged()[i].item;
    if (i && ext_key_before(item.ext(), item.module, model.merged()[i - 1].item.ext(), model.merged()[i - 1].item.module))
      ordered = false;
    if (item.single) {
      merged.insert({item.ext(), item.module, item.crystal});
    }
  }
  check(ordered, "merge: " + std::to_string(model.merged().size()) + " merged items in {time, module} order");

  // the first lane to join seeds the front, so singles of later joiners older than
  // it are dropped as late until every lane has completed its join
  ExtTime ready = INT64_MIN;
  std::vector<bool> joined(kModules, false);
  for (const LaneEvent& e : model.lane_events())
    if (e.type == LaneEventType::complete && !joined[e.lane]) {
      joined[e.lane] = true;
      ready = std::max(ready, e.time);
    }
  uint64_t sent = 0;
  uint64_t missing = 0;
  uint64_t missing_after = 0;
  for (const TruthSingle& s : run.singles) {
    if (s.status != SingleStatus::sent) continue;
    ++sent;
    ExtTime corrected = s.stamp + config.offsets[s.module];
    auto found = merged.find({corrected, s.module, s.crystal});
    if (found != merged.end()) {
      merged.erase(found);
      continue;
    }
    ++missing;
    if (corrected >= ready) ++missing_after;
  }
  FrameMonitors m = total(model);
  uint64_t late = 0;
  for (uint64_t count : m.late) late += count;
  check(std::count(joined.begin(), joined.end(), true) == kModules, "merge: every lane joins");
  check(missing_after == 0 && merged.empty(),
        "merge: every sent single after the last join appears once at time + offset (" + std::to_string(sent) +
            " sent, " + std::to_string(missing_after) + " missing, " + std::to_string(merged.size()) + " unexpected)");
  check(missing == late, "merge: singles missing before the last join are exactly those counted late (" +
                             std::to_string(missing) + " missing, " + std::to_string(late) + " late)");
  check(model.coarse_hi_mismatches() == 0, "merge: coarse_hi by the root epoch rule matches every lane's epoch");
}

// expected dead ticks per frame from a dead interval
std::map<int, int64_t> split_dead(int64_t begin, int64_t end, const std::vector<int64_t>& boundaries) {
  std::map<int, int64_t> result;
  for (size_t f = 0; f <= boundaries.size(); ++f) {
    int64_t start = f == 0 ? INT64_MIN : boundaries[f - 1];
    int64_t stop = f == boundaries.size() ? INT64_MAX : boundaries[f];
    int64_t low = std::max(begin, start);
    int64_t high = std::min(end, stop);
    if (high > low) result[static_cast<int>(f)] = high - low;
  }
  return result;
}

void test_dead_time() {
  section("dead time per frame");
  {
    GenConfig gen;
    gen.seed = 41;
    gen.duration_ns = 220000;
    gen.time_origin_ns = 1e6;
    gen.outages.push_back({5, 50000, 120000, OutageMode::silent});
    ModelConfig config = merged_config(128);
    const int64_t origin = 125000;  // 1 ms in coarse ticks
    config.frame_origin = origin;
    config.frame_ticks = 2500;
    config.acquisition_start = origin + 2500;
    Generator generator(gen);
    LinkRun run = generator.generate_links();
    Model model(config);
    feed_links(model, run);

    ExtTime leave = INT64_MIN;
    ExtTime complete = INT64_MIN;
    for (const LaneEvent& e : model.lane_events()) {
      if (e.lane != 5) continue;
      if (e.type == LaneEventType::leave && e.time > static_cast<ExtTime>(origin + 2500) * 256 && leave == INT64_MIN)
        leave = e.time;
      if (e.type == LaneEventType::complete && leave != INT64_MIN && complete == INT64_MIN) complete = e.time;
    }
    if (!check(leave != INT64_MIN && complete != INT64_MIN, "dead time: link 5 leaves and rejoins once")) return;
    // the lane's last watermark is its last delivered item, and it rejoins at its
    // first marker after relock
    ExtTime last_item = INT64_MIN;
    const ExtTime outage_stamp = static_cast<ExtTime>(origin) * 256 + 50000 * 32;
    for (const TruthSingle& single : run.singles)
      if (single.module == 5 && single.status == SingleStatus::sent && single.stamp < outage_stamp)
        last_item = std::max(last_item, single.stamp);
    ExtTime rejoin = INT64_MAX;
    for (const TruthMarker& marker : run.markers)
      if (marker.link == 5 && !marker.lost) {
        ExtTime time = static_cast<ExtTime>(marker.coarse) * 256;
        if (time < outage_stamp) last_item = std::max(last_item, time);
        else rejoin = std::min(rejoin, time);
      }
    int64_t begin = coarse_of(leave);
    int64_t end = coarse_of(complete);
    char text[220];
    std::snprintf(text, sizeof text, "dead time: interval [%lld, %lld) runs from the last delivered item (%lld) to the "
                  "first marker after relock (%lld)", (long long)begin, (long long)end, (long long)coarse_of(last_item),
                  (long long)coarse_of(rejoin));
    check(begin == coarse_of(last_item) && end >= coarse_of(rejoin) && end <= coarse_of(rejoin) + 6000 / 8, text);
    uint64_t losses = 0;
    for (uint64_t count : model.links()[5].losses) losses += count;
    check(losses == 1 && model.links()[5].locks == 2, "dead time: link 5 records one loss and locks twice");

    std::map<int, int64_t> expected = split_dead(begin, end, model.boundaries());
    bool match = true;
    int full = 0;
    int64_t sum = 0;
    for (const FrameResult& frame : model.frames()) {
      int64_t want = expected.count(frame.index) ? expected[frame.index] : 0;
      if (static_cast<int64_t>(frame.monitors.dead_ticks[5]) != want) match = false;
      if (want == 2500) ++full;
      sum += static_cast<int64_t>(frame.monitors.dead_ticks[5]);
    }
    check(match && full >= 2, "dead time: each frame holds its own share of the outage, " + std::to_string(full) +
                                  " whole frames of 2500 ticks");
    check_eq(sum, end - begin, "dead time: shares add up to the interval");
    bool others = true;
    for (const FrameResult& frame : model.frames())
      for (unsigned m = 0; m < kModules; ++m)
        if (m != 5 && frame.index >= 2 && frame.monitors.dead_ticks[m] != 0) others = false;
    check(others, "dead time: live modules book none after acquisition start");
  }
  {
    // every link down across a 100 ms jump of the stamps, 20 ms frames
    GenConfig gen;
    gen.seed = 43;
    gen.duration_ns = 120000;
    gen.time_origin_ns = 1e6;
    gen.single_rate.fill(1e6);
    for (unsigned l = 0; l < kModules; ++l) gen.outages.push_back({l, 40000, 80000, OutageMode::silent});
    gen.jumps.push_back({60000, 100e6});
    ModelConfig config = merged_config(128);
    const int64_t origin = 125000;
    config.frame_origin = origin;
    config.frame_ticks = 2500000;
    config.acquisition_start = origin;
    Generator generator(gen);
    LinkRun run = generator.generate_links();
    Model model(config);
    feed_links(model, run);

    bool all = true;
    unsigned whole = 0;
    for (unsigned m = 0; m < kModules; ++m) {
      ExtTime leave = INT64_MIN;
      ExtTime complete = INT64_MIN;
      for (const LaneEvent& e : model.lane_events()) {
        if (e.lane != m) continue;
        if (e.type == LaneEventType::leave && leave == INT64_MIN) leave = e.time;
        if (e.type == LaneEventType::complete && leave != INT64_MIN && complete == INT64_MIN) complete = e.time;
      }
      if (leave == INT64_MIN || complete == INT64_MIN) {
        all = false;
        continue;
      }
      std::map<int, int64_t> expected = split_dead(coarse_of(leave), coarse_of(complete), model.boundaries());
      int64_t sum = 0;
      for (const FrameResult& frame : model.frames()) {
        int64_t want = expected.count(frame.index) ? expected[frame.index] : 0;
        if (m == 0 && want == 2500000) ++whole;
        sum += static_cast<int64_t>(frame.monitors.dead_ticks[m]);
        if (frame.index >= 1 && static_cast<int64_t>(frame.monitors.dead_ticks[m]) != want) all = false;
      }
      if (m == 0) {
        char text[160];
        std::snprintf(text, sizeof text, "dead time: module 0 down %.1f ms across the jump", (complete - leave) / 32e6);
        check(complete - leave > ExtTime(100) * 32000000 / 1, text);
      }
      if (sum < coarse_of(complete) - coarse_of(leave)) all = false;
    }
    check(all && whole >= 4, "dead time: a 100 ms outage of every link is split into " + std::to_string(whole) +
                                 " whole 20 ms frames per module, beyond the 67 ms reach of a 32-bit difference");
  }
}

}  // namespace

int main() {
  test_window();
  test_estimator();
  test_pairs_and_bins();
  test_packets();
  test_conditioning();
  test_link();
  test_merge_order();
  test_dead_time();
  std::printf("\n%d passed, %d failed\n", passed, failed);
  return failed == 0 && passed > 0 ? 0 : 1;
}
