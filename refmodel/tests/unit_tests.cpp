#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <filesystem>
#include <fstream>
#include <functional>
#include <set>
#include <string>
#include <vector>

#include "config.h"
#include "formats.h"
#include "generator.h"
#include "model.h"
#include "streams.h"

using namespace pet;

namespace {

// Each test takes planted = true to run on a deliberately bad input, and must
// then fail.
struct Test {
  const char* name;
  std::function<bool(bool planted, std::string& why)> run;
};

#define CHECK(condition)                                                   \
  do {                                                                     \
    if (!(condition)) {                                                    \
      why = std::string(#condition) + " at line " + std::to_string(__LINE__); \
      return false;                                                        \
    }                                                                      \
  } while (0)

MergedItem live_single(ExtTime time, unsigned module, unsigned crystal = 0) {
  MergedItem item;
  item.single = true;
  item.module = static_cast<uint8_t>(module);
  item.time = low_time(time);
  item.coarse_hi = coarse_hi_of(time);
  item.crystal = static_cast<uint16_t>(crystal);
  item.energy = 500;
  return item;
}

MergedItem token(ExtTime time, unsigned module) {
  MergedItem item = live_single(time, module);
  item.single = false;
  item.crystal = 0;
  item.energy = 0;
  return item;
}

ModelConfig window_config(uint16_t tau) {
  ModelConfig config;
  config.settings.tau = tau;
  config.settings.delay = 1000000;
  config.keep_openers = true;
  config.keep_increments = true;
  return config;
}

struct Step {
  ExtTime time;
  unsigned module;
  bool single;
  unsigned crystal;
};

void run_steps(Model& model, const std::vector<Step>& steps) {
  for (const Step& step : steps)
    model.push_merged(step.single ? live_single(step.time, step.module, step.crystal) : token(step.time, step.module));
  model.finish();
}

const FrameMonitors& monitors(const Model& model) { return model.frames().at(0).monitors; }

// 8b/10b
bool test_8b10b(bool planted, std::string& why) {
  int rd = -1;
  CHECK(encode_8b10b(kK28_5, true, rd) == 0b0011111010 && rd == 1);
  CHECK(encode_8b10b(kK28_5, true, rd) == 0b1100000101 && rd == -1);
  rd = -1;
  CHECK(encode_8b10b(0xB5, false, rd) == 0b1010101010 && rd == -1);  // D21.5
  rd = -1;
  CHECK(encode_8b10b(0xF1, false, rd) == 0b1000110111);  // D17.7 takes the alternate A7 at RD-
  for (int start : {-1, 1}) {
    for (unsigned value = 0; value < 256 + 12; ++value) {
      static const uint8_t controls[12] = {0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE};
      bool control = value >= 256;
      uint8_t byte = control ? controls[value - 256] : static_cast<uint8_t>(value);
      int tx = start;
      int rx = start;
      uint16_t code = encode_8b10b(byte, control, tx);
      unsigned ones = ones_count(code);
      CHECK(ones >= 4 && ones <= 6);
      if (planted && value == 77) code ^= 0x010;
      Decoded decoded = decode_8b10b(code, rx);
      CHECK(decoded.status == DecodeStatus::ok);
      CHECK(decoded.value == byte && decoded.control == control);
      CHECK(rx == tx);
    }
  }
  // a long random stream keeps every 20-character running sum bounded
  rd = -1;
  int sum = 0;
  for (unsigned i = 0; i < 10000; ++i) {
    uint16_t code = encode_8b10b(static_cast<uint8_t>(i * 37 + (i >> 3)), false, rd);
    sum += 2 * static_cast<int>(ones_count(code)) - 10;
    CHECK(sum >= -2 && sum <= 2);
  }
  // a flipped bit decodes with an error
  rd = -1;
  uint16_t code = encode_8b10b(0x00, false, rd);
  rd = -1;
  CHECK(decode_8b10b(static_cast<uint16_t>(code ^ 0x200), rd).status != DecodeStatus::ok);
  return true;
}

// CRC
bool test_crc(bool planted, std::string& why) {
  const char* check = planted ? "123456780" : "123456789";
  CHECK(crc16(reinterpret_cast<const uint8_t*>(check), 9) == 0x29B1);
  uint8_t zero[2] = {0, 0};
  CHECK(crc16(zero, 0) == 0xFFFF);
  CHECK(crc16(zero, 2) == 0x1D0F);
  // a frame with its CRC appended leaves a zero remainder
  LinkSingle single{true, 1234, 3000, 0xDEADBEEF};
  auto bytes = single_bytes(single);
  uint16_t value = crc16(bytes.data(), bytes.size());
  std::vector<uint8_t> frame(bytes.begin(), bytes.end());
  frame.push_back(static_cast<uint8_t>(value >> 8));
  frame.push_back(static_cast<uint8_t>(value));
  CHECK(crc16(frame.data(), frame.size()) == 0);
  return true;
}

// payload and word packing
bool test_packing(bool planted, std::string& why) {
  LinkSingle single{true, 0x5A5, 0xABC, 0x12345678};
  uint64_t payload = single_payload(single);
  CHECK(payload == ((1ull << 55) | (0x5A5ull << 44) | (0xABCull << 32) | 0x12345678ull));
  auto bytes = single_bytes(single);
  CHECK(bytes[0] == 0xDA && bytes[6] == 0x78);
  LinkSingle back = single_from_payload(payload ^ (planted ? 1ull << 40 : 0));
  CHECK(back.pileup == single.pileup && back.crystal == single.crystal && back.energy == single.energy &&
        back.time == single.time);
  FifoItem item;
  item.kind = FifoKind::marker;
  item.marker_coarse = 0xFEDCBA987654ull;
  Word72 word = fifo_word(item);
  CHECK(word.high == 0x40 && word.low == 0xFEDCBA987654ull);
  CHECK(fifo_item(word).marker_coarse == item.marker_coarse);
  PromptEvent event{15, 2047, 8, 1, 1023};
  CHECK(event.bits() == ((15ull << 36) | (2047ull << 25) | (8ull << 21) | (1ull << 10) | 1023ull));
  CHECK(PromptEvent::from_bits(event.bits()) == event);
  return true;
}

// total order and modulo compare
bool test_order(bool planted, std::string& why) {
  CHECK(time_before(0xFFFFFFF0u, 0x00000010u));
  CHECK(!time_before(0x00000010u, 0xFFFFFFF0u));
  CHECK(key_before(100, 3, 100, 4));
  CHECK(!key_before(100, 4, 100, 3));
  CHECK(key_before(99, 15, 100, 0));
  CHECK(!key_before(100, 3, 100, 3));
  CHECK(key_before(0xFFFFFFFFu, 9, planted ? 0xFFFFFFFEu : 0u, 0));
  return true;
}

// pair index table
bool test_pairs(bool planted, std::string& why) {
  for (unsigned nfov : {3u, 5u}) {
    unsigned expected = nfov == 3 ? 56 : 88;
    CHECK(pair_count(nfov) == expected);
    std::set<unsigned> seen;
    unsigned accepted_ordered = 0;
    for (unsigned i = 0; i < 16; ++i) {
      unsigned partners = 0;
      for (unsigned j = 0; j < 16; ++j) {
        if (!accepted(i, j, planted && nfov == 3 ? 4 : nfov)) continue;
        ++partners;
        ++accepted_ordered;
        CHECK(accepted(j, i, nfov));
        unsigned index = pair_index(i, j);
        CHECK(index == pair_index(j, i));
        CHECK(index < expected);
        seen.insert(index);
        PairModules pair = pair_modules(index);
        CHECK((pair.first == i && pair.second == j) || (pair.first == j && pair.second == i));
        CHECK(first_is_i(i, j) == (pair.first == i));
        CHECK(first_is_i(i, j) != first_is_i(j, i));
      }
      CHECK(partners == 2 * nfov + 1);
    }
    CHECK(seen.size() == expected);
    CHECK(accepted_ordered == 2 * expected);
  }
  // first module: difference below 8 from i, above 8 from j, exactly 8 the lower
  CHECK(first_is_i(2, 7) && !first_is_i(2, 11) && first_is_i(3, 11) && !first_is_i(11, 3));
  CHECK(pair_index(3, 11) == 3 && pair_index(0, 7) == 8 + 16 * 0 + 0 && pair_index(15, 6) == 8 + 15 && pair_index(15, 4) == 8 + 16 * 2 + 15);
  return true;
}

// bin map and bank hash
bool test_banks(bool planted, std::string& why) {
  auto bank_of = [&](uint32_t bin) { return planted ? (bin & 3) : bank_index(bin); };
  std::vector<unsigned> per_bank(8, 0);
  std::vector<uint8_t> used(2u << 19, 0);
  for (uint32_t bin = 0; bin < (1u << 20); ++bin) {
    unsigned bank = bank_of(bin);
    CHECK(bank < 8);
    ++per_bank[bank];
    uint32_t address = device_address(bin);
    CHECK(address < (1u << 19));
    uint32_t slot = (bank_port(bank) << 19) | address;
    CHECK(!used[slot]);
    used[slot] = 1;
    CHECK(bin_from_device(bank, address) == bin);
  }
  for (unsigned bank = 0; bank < 8; ++bank) CHECK(per_bank[bank] == (1u << 17));
  // one pair's block pairs use all eight banks evenly
  std::vector<unsigned> pair_banks(8, 0);
  for (unsigned f = 0; f < 64; ++f)
    for (unsigned s = 0; s < 64; ++s) ++pair_banks[bank_of(clinical_bin(false, 17, f, s))];
  for (unsigned bank = 0; bank < 8; ++bank) CHECK(pair_banks[bank] == 512);
  CHECK(clinical_bin(true, 0x55, 0x2A, 0x15) == ((1u << 19) | (0x55u << 12) | (0x2Au << 6) | 0x15u));
  CHECK(service_bin(true, 3, true, 0x7FF) == ((1u << 19) | (3u << 12) | (1u << 11) | 0x7FFu));
  // blocks ordered by the pair's first module, whichever single opened
  CHECK(coincidence_bin(false, 0, 3 * 32, 8, 40 * 32) == clinical_bin(false, 0, 3, 40));
  CHECK(coincidence_bin(false, 8, 40 * 32, 0, 3 * 32) == clinical_bin(false, 0, 3, 40));
  CHECK(sram_parity_ok(sram_word(0x01020304)) && !sram_parity_ok(sram_word(0x01020304) ^ 1));
  CHECK(saturating_add(0xFFFFFFFFu, 1) == 0xFFFFFFFFu);
  return true;
}

// coincidence window rules
bool test_window(bool planted, std::string& why) {
  const uint16_t tau = 128;
  ExtTime t0 = 1000000;
  {
    // member at exactly tau, then the closing item opens the next window
    Model model(window_config(tau));
    run_steps(model, {{t0, 0, true, 5},
                      {t0 + tau + (planted ? 1 : 0), 8, true, 6},
                      {t0 + tau + 1, 1, true, 7},
                      {t0 + 10000, 2, false, 0}});
    CHECK(monitors(model).prompts == 1);
    const Prompt& prompt = model.prompts().at(0).prompt;
    CHECK(prompt.event.module_a == 0 && prompt.event.delta == 8 && prompt.event.dt == tau);
    CHECK(prompt.event.crystal_a == 5 && prompt.event.crystal_b == 6);
    CHECK(prompt.coarse_time == static_cast<uint64_t>(t0 >> 8));
    CHECK(monitors(model).openers == 2 && monitors(model).empty_openers == 1);
  }
  {
    // equal times: module order decides the opener
    Model model(window_config(tau));
    run_steps(model, {{t0, 3, true, 0}, {t0, 11, true, 0}, {t0 + 1000, 0, false, 0}});
    CHECK(model.prompts().size() == 1);
    CHECK(model.prompts()[0].prompt.event.module_a == 3 && model.prompts()[0].prompt.event.dt == 0);
  }
  {
    // data level: equal stamps pushed module 8 first still merge module 0 first
    Model model(window_config(tau));
    LinkSingle single{false, 0, 500, low_time(t0)};
    model.push_single(8, single, t0);
    model.push_single(0, single, t0);
    single.time = low_time(t0 + 1000);
    model.push_single(3, single, t0 + 1000);
    model.finish();
    CHECK(model.prompts().size() == 1 && model.prompts()[0].prompt.event.module_a == 0);
  }
  {
    // two members: a multiple; unaccepted member: a rejection
    Model model(window_config(tau));
    run_steps(model, {{t0, 0, true, 0}, {t0 + 10, 8, true, 0}, {t0 + 20, 9, true, 0},
                      {t0 + 1000, 0, true, 0}, {t0 + 1010, 1, true, 0}, {t0 + 5000, 0, false, 0}});
    CHECK(monitors(model).multiples == 1 && monitors(model).acceptance_rejects == 1);
    CHECK(monitors(model).prompts == 0 && monitors(model).openers == 2);
  }
  {
    // tokens close a window beyond tau but never join it
    Model model(window_config(tau));
    run_steps(model, {{t0, 0, true, 0}, {t0 + 50, 8, false, 0}, {t0 + 129, 8, false, 0},
                      {t0 + 130, 8, true, 0}, {t0 + 5000, 0, false, 0}});
    CHECK(monitors(model).prompts == 0 && monitors(model).openers == 2 && monitors(model).empty_openers == 2);
  }
  {
    // nfov: difference 8 - nfov accepted, 8 - nfov - 1 rejected
    ModelConfig config = window_config(tau);
    Model model(config);
    run_steps(model, {{t0, 0, true, 0}, {t0 + 1, 5, true, 0}, {t0 + 1000, 0, true, 0},
                      {t0 + 1001, 4, true, 0}, {t0 + 5000, 0, false, 0}});
    CHECK(monitors(model).prompts == 1 && monitors(model).acceptance_rejects == 1);
  }
  return true;
}

// delayed-window estimator, clear rule and legacy rule
bool test_estimator(bool planted, std::string& why) {
  const uint16_t tau = 128;
  const uint32_t delay = 10000;
  auto make = [&](EstimatorRule rule) {
    ModelConfig config = window_config(tau);
    config.settings.delay = delay;
    config.rule = rule;
    return config;
  };
  ExtTime ta = 200000;
  {
    // delayed single at t_a + tau counts, at t_a + tau + 1 does not
    for (int extra : {0, 1}) {
      Model model(make(EstimatorRule::clear));
      run_steps(model, {{ta - delay + tau + extra, 8, true, 40 * 32}, {ta, 0, true, 3 * 32}, {ta + 5000, 0, false, 0}});
      const OpenerInfo& opener = model.openers().at(1);
      CHECK(opener.time == ta && opener.record.empty && opener.clear);
      CHECK(opener.delayed_count == (extra ? 0u : 1u));
      CHECK(monitors(model).increments == (extra ? 0u : 1u));
      if (!extra) CHECK(model.frames()[0].bins.at(0).first == clinical_bin(false, 0, 3, 40));
    }
  }
  {
    // a delayed window open at the opener makes it not clear; legacy ignores it
    std::vector<Step> steps = {{ta - delay - 10 + (planted ? -200 : 0), 5, true, 0},
                               {ta - delay + 60, 8, true, 0},
                               {ta, 0, true, 0},
                               {ta + 5000, 0, false, 0}};
    Model clear_model(make(EstimatorRule::clear));
    run_steps(clear_model, steps);
    Model legacy_model(make(EstimatorRule::legacy));
    run_steps(legacy_model, steps);
    const OpenerInfo& opener = clear_model.openers().back();
    CHECK(opener.time == ta && !opener.clear && opener.delayed_count == 1);
    CHECK(monitors(clear_model).increments == 0);
    CHECK(monitors(legacy_model).increments == 1);
    // the two early singles form one live window, so openers: {5-window, ta}
    CHECK(monitors(clear_model).openers == 2);
    CHECK(monitors(clear_model).openers_empty_delayed == 1);
    CHECK(monitors(legacy_model).openers_empty_delayed == 1);
  }
  {
    // two singles in the delayed interval: no increment, not empty
    Model model(make(EstimatorRule::clear));
    run_steps(model, {{ta - delay + 10, 8, true, 0}, {ta - delay + 20, 9, true, 0}, {ta, 0, true, 0},
                      {ta + 5000, 0, false, 0}});
    CHECK(model.openers().back().delayed_count == 2 && monitors(model).increments == 0);
  }
  return true;
}

// list-mode packetization
bool test_packets(bool planted, std::string& why) {
  ModelConfig config = window_config(16);
  Model model(config);
  std::vector<Step> steps;
  ExtTime t = 256 * 1000;
  for (unsigned i = 0; i < 17; ++i) {
    steps.push_back({t + i * 100, 0, true, i});
    steps.push_back({t + i * 100 + 5, 8, true, i});
  }
  // a prompt 125 ticks after the first event starts a new packet
  ExtTime late = t + 1600 + 125 * 256 - (planted ? 256 : 0);
  steps.push_back({late, 1, true, 0});
  steps.push_back({late + 5, 9, true, 0});
  steps.push_back({late + 100000, 0, false, 0});
  run_steps(model, steps);
  CHECK(model.prompts().size() == 18);
  CHECK(model.packets().size() == 3);
  CHECK(model.packets()[0].events.size() == 16 && model.packets()[0].lane == 0);
  CHECK(model.packets()[1].events.size() == 1 && model.packets()[1].lane == 1);
  CHECK(model.packets()[2].events.size() == 1 && model.packets()[2].lane == 2);
  CHECK(model.packets()[2].coarse_time == static_cast<uint64_t>(late >> 8));
  std::vector<uint8_t> bytes = model.packets()[0].bytes();
  CHECK(bytes.size() == 1 + 6 + 16 * 5 + 2 && bytes[0] == 16);
  CHECK(crc16(bytes.data(), bytes.size()) == 0);
  return true;
}

// sweep bins, peak finder and offset solver
bool test_sweep(bool planted, std::string& why) {
  ModelConfig config = window_config(16);
  config.image = Image::service;
  config.sweep = {0, 32, 16, 1500, 0};
  {
    // live module 8 at t, delayed module 0 at t - 70: delay 64 step 2, sign 1
    Model model(config);
    ExtTime t = 1000000;
    run_steps(model, {{t - 70 - (planted ? 40 : 0), 0, true, 0}, {t, 8, true, 0}, {t + 50000, 1, false, 0}});
    CHECK(model.frames().at(0).bins.size() == 1);
    CHECK(model.frames()[0].bins[0].first == service_bin(false, 0, true, 2));
  }
  // peaks placed at planted module delays give those delays back
  std::array<int32_t, kModules> planted_delay{};
  for (unsigned m = 0; m < kModules; ++m) planted_delay[m] = static_cast<int32_t>((m * 37) % 200) - 100;
  SweepSettings sweep{0, 8, 64, 1000, 0};
  std::vector<std::pair<uint32_t, uint32_t>> bins;
  for (unsigned pair = 0; pair < pair_count(3); ++pair) {
    PairModules modules = pair_modules(pair);
    int32_t delta = planted_delay[modules.second] - planted_delay[modules.first];
    bool sign = delta >= 0;
    unsigned step = static_cast<unsigned>((sign ? delta : -delta) / 8);
    bins.push_back({service_bin(false, pair, sign, step), 1000});
    bins.push_back({service_bin(false, pair, !sign, 3), 10});
  }
  std::sort(bins.begin(), bins.end());
  std::vector<PeakResult> peaks = find_peaks(bins, sweep, 3);
  CHECK(peaks.size() == 56);
  if (planted) peaks[5].delta += 400;
  std::array<int16_t, kModules> current{};
  SolverResult result = solve_offsets(peaks, current);
  CHECK(result.converged && result.pairs_used == 56);
  for (const PeakResult& peak : peaks) CHECK(peak.valid && peak.significance == 15);
  for (unsigned m = 0; m < kModules; ++m) {
    double expected = planted_delay[m] - planted_delay[0];
    CHECK(result.solved(m));
    CHECK(std::abs(static_cast<double>(result.x[m]) / 256 - expected) <= 8);
    CHECK(result.offset_register[m] == -result.delay_rounded[m]);
  }
  return true;
}

// peak order, ties and pairs without counts, at a significance of 0
bool test_peak_rules(bool planted, std::string& why) {
  SweepSettings sweep{100, 16, 8, 1000, 0};
  std::vector<std::pair<uint32_t, uint32_t>> bins = {
      {service_bin(false, 2, false, 2), 10}, {service_bin(false, 2, true, 1), 10},  // tie
      {service_bin(false, 3, true, 7), 5},   {service_bin(false, 3, true, 6), 4},
      {service_bin(false, 80, false, 0), 3}};
  if (planted) bins[1].second = 11;
  std::sort(bins.begin(), bins.end());
  std::vector<PeakResult> peaks = find_peaks(bins, sweep, 5, 0);
  CHECK(peaks.size() == 88);
  // the tie goes to the lower difference t_second - t_first, sign 0 step 2
  CHECK(peaks[2].valid && !peaks[2].sign && peaks[2].step == 2 && peaks[2].count == 10);
  CHECK(peaks[2].delta == -(100 + 2 * 16 + 8));
  CHECK(peaks[3].valid && peaks[3].sign && peaks[3].step == 7 && peaks[3].delta == 100 + 7 * 16 + 8);
  CHECK(peaks[80].valid && peaks[80].delta == -108);
  CHECK(!peaks[0].valid && peaks[0].count == 0 && peaks[0].delta == 0 && peaks[0].step == 0 && !peaks[0].sign);
  CHECK(peaks[0].significance == 0 && peak_word(peaks[0]) == 0);
  CHECK(find_peaks(bins, sweep, 3, 0).size() == 56);

  // the peak word: 31 valid, 15:12 observed significance, 11 sign, 10:0 step
  CHECK(peak_word(peaks[3]) == (0x80000000u | peaks[3].significance << 12 | 0x800u | 7u));
  return true;
}

// Significance test with count 8 (N = 16, M = 15). One bin of P over an empty pair gives
// E = 15 P and V = 225, so E^2 >= z^2 V holds exactly from P = z on: 8 counts alone pass z = 8
// with an observed significance of exactly 8, and 7 do not.
bool test_significance(bool planted, std::string& why) {
  SweepSettings sweep{0, 16, 8, 1000, 0};
  std::vector<std::pair<uint32_t, uint32_t>> bins = {{service_bin(false, 1, true, 3), planted ? 7u : 8u},
                                                     {service_bin(false, 4, false, 5), 7}};
  // pair 5: 5 in every bin, E = 0, never valid, peak fields kept at the first bin in order
  for (unsigned sign = 0; sign < 2; ++sign)
    for (unsigned step = 0; step < 8; ++step) bins.push_back({service_bin(false, 5, sign != 0, step), 5});
  // pair 6: peak 40 over 15 bins of 10, E = 600 - 150 = 450, V = 15 x 165 = 2475, z' = 9
  for (unsigned sign = 0; sign < 2; ++sign)
    for (unsigned step = 0; step < 8; ++step)
      bins.push_back({service_bin(false, 6, sign != 0, step), sign == 1 && step == 4 ? 40u : 10u});
  // pair 7: a large peak saturates the observed significance at 15
  bins.push_back({service_bin(false, 7, false, 0), 100000});
  std::sort(bins.begin(), bins.end());

  std::vector<PeakResult> peaks = find_peaks(bins, sweep, 3, 8);
  CHECK(peaks[1].valid && peaks[1].significance == 8 && peaks[1].count == 8 && peaks[1].sum == 8);
  CHECK(!peaks[4].valid && peaks[4].significance == 7 && peaks[4].count == 7 && peaks[4].delta == -(5 * 16 + 8));
  CHECK(!peaks[5].valid && peaks[5].significance == 0 && peaks[5].count == 5 && !peaks[5].sign &&
        peaks[5].step == 7 && peaks[5].sum == 80);
  CHECK(peaks[6].valid && peaks[6].significance == 9 && peaks[6].sign && peaks[6].step == 4);
  CHECK(peaks[7].valid && peaks[7].significance == 15);
  CHECK(!find_peaks(bins, sweep, 3, 10)[6].valid && find_peaks(bins, sweep, 3, 9)[6].valid);

  // z = 0 takes any positive excess, but never a flat pair
  std::vector<PeakResult> any = find_peaks(bins, sweep, 3, 0);
  CHECK(any[4].valid && !any[5].valid && !any[0].valid);
  return true;
}

std::vector<PeakResult> peaks_of(const std::vector<std::pair<unsigned, int64_t>>& pairs, unsigned nfov_max = 3) {
  std::vector<PeakResult> peaks(pair_count(nfov_max));
  for (unsigned p = 0; p < peaks.size(); ++p) peaks[p].pair = p;
  for (const auto& entry : pairs) {
    peaks[entry.first].valid = true;
    peaks[entry.first].delta = entry.second;
  }
  return peaks;
}

// pairs with deltas of planted module delays
std::vector<std::pair<unsigned, int64_t>> pairs_of(const std::array<int64_t, kModules>& delay,
                                                   const std::vector<std::pair<unsigned, unsigned>>& modules) {
  std::vector<std::pair<unsigned, int64_t>> pairs;
  for (const auto& entry : modules) {
    unsigned p = pair_index(entry.first, entry.second);
    PairModules pair = pair_modules(p);
    pairs.push_back({p, delay[pair.second] - delay[pair.first]});
  }
  return pairs;
}

// integer arithmetic and module status of the solver
bool test_solver_rules(bool planted, std::string& why) {
  std::array<int16_t, kModules> current{};
  current[8] = 5;

  // modules 0 and 8 alone: the tree puts x_8 at 256 x 100 and one sweep leaves it
  SolverResult two = solve_offsets(peaks_of({{0, planted ? 101 : 100}}), current);
  CHECK(two.converged && two.sweeps == 1 && two.pairs_used == 1 && two.level[8] == 1);
  CHECK(two.tree_x[8] == 25600 && two.x[8] == 25600 && two.delay_rounded[8] == 100 && two.offset_register[8] == -95);
  CHECK(two.solved(0) && two.solved(8));
  CHECK(two.status[1] == SolveStatus::no_pair && two.offset_register[1] == 0 && two.delay_rounded[1] == 0);

  // triangle 0, 5, 10 by hand: the tree gives x_5 = 2560 and x_10 = 5376, the first sweep
  // x_5 = floor((2 x (2560 + (5376 - 2560)) + 2) / 4) = 2688 and x_10 = 5312
  unsigned p05 = pair_index(0, 5);
  unsigned p510 = pair_index(5, 10);
  unsigned p100 = pair_index(10, 0);
  CHECK(pair_modules(p05).first == 0 && pair_modules(p510).first == 5 && pair_modules(p100).first == 10);
  std::vector<PeakResult> triangle = peaks_of({{p05, 10}, {p510, 10}, {p100, -21}});
  SolverResult three = solve_offsets(triangle, current);
  CHECK(three.converged && three.degree[5] == 2 && three.degree[10] == 2);
  CHECK(three.tree_x[5] == 2560 && three.tree_x[10] == 5376);
  {
    // the same sweeps worked out step by step
    int64_t x5 = 2560;
    int64_t x10 = 5376;
    unsigned sweeps = 0;
    for (;;) {
      ++sweeps;
      int64_t n5 = (2 * ((0 + 2560) + (x10 - 2560)) + 2);
      n5 = n5 >= 0 ? n5 / 4 : -((-n5 + 3) / 4);
      int64_t n10 = (2 * ((n5 + 2560) + (0 + 5376)) + 2);
      n10 = n10 >= 0 ? n10 / 4 : -((-n10 + 3) / 4);
      if (sweeps == 1) CHECK(n5 == 2688 && n10 == 5312);
      int64_t change = std::max(std::llabs(n5 - x5), std::llabs(n10 - x10));
      x5 = n5;
      x10 = n10;
      if (change <= 1) break;
    }
    CHECK(three.sweeps == sweeps && three.x[5] == x5 && three.x[10] == x10);
  }

  // an island (1, 9) apart from module 0, and a module whose offset would leave 16 bits
  current[3] = 32700;
  std::vector<PeakResult> island = peaks_of({{0, 100}, {1, 40}, {pair_index(0, 11), 300}, {pair_index(3, 11), -200}});
  SolverResult split = solve_offsets(island, current);
  CHECK(split.converged);
  CHECK(split.status[1] == SolveStatus::not_connected && split.status[9] == SolveStatus::not_connected);
  CHECK(split.x[1] == 0 && split.delay_rounded[9] == 0 && split.offset_register[9] == current[9]);
  CHECK(pair_modules(pair_index(0, 11)).first == 11 && pair_modules(pair_index(3, 11)).first == 3);
  CHECK(split.status[3] == SolveStatus::out_of_range && split.delay_rounded[3] == -100);
  CHECK(split.offset_register[3] == current[3]);
  CHECK(split.solved(11) && split.delay_rounded[11] == -300 && split.solved(8));
  CHECK(split.status[2] == SolveStatus::no_pair);

  // no valid pair at all: no sweep, converged, module 0 solved
  SolverResult none = solve_offsets(peaks_of({}), current);
  CHECK(none.converged && none.sweeps == 0 && none.solved(0) && none.status[4] == SolveStatus::no_pair);
  return true;
}

// The tree start at NFOV_MAX = 3, where the partners of m are m + 5 to m + 11. Pairs (0, 8),
// (0, 10), (10, 5), (8, 13) and (5, 13), with (5, 13) 100 units off: round 1 reaches 8 and 10,
// round 2 reaches 5 from 10 and then 13. Module 5 comes first in 13's partner order but was
// reached in the same round, so 13 must start from 8, on its exact pair.
bool test_solver_tree(bool planted, std::string& why) {
  std::array<int64_t, kModules> delay{};
  delay[5] = 700;
  delay[8] = -300;
  delay[10] = 1200;
  delay[13] = 450;
  std::vector<std::pair<unsigned, int64_t>> pairs = pairs_of(delay, {{0, 8}, {0, 10}, {10, 5}, {8, 13}, {5, 13}});
  pairs.back().second += pair_modules(pairs.back().first).second == 13 ? 100 : -100;
  if (planted) pairs[3].second += 1;
  SolverResult tree = solve_offsets(peaks_of(pairs), {});
  CHECK(tree.level[8] == 1 && tree.level[10] == 1 && tree.level[5] == 2 && tree.level[13] == 2);
  for (unsigned m : {5u, 8u, 10u, 13u}) CHECK(tree.tree_x[m] == 256 * delay[m]);
  CHECK(tree.converged && tree.connected[13] && !tree.connected[1]);

  // the chain of the review at NFOV_MAX = 5 converges in one sweep at any delay
  const unsigned chain[] = {0, 10, 1, 7, 14, 5, 8, 13, 4, 11, 15, 3, 12, 2, 6, 9};
  for (int64_t at : {int64_t{30000}, int64_t{33661}, int64_t{196608}}) {
    std::array<int64_t, kModules> far{};
    for (unsigned m = 1; m < kModules; ++m) far[m] = at;
    std::vector<std::pair<unsigned, unsigned>> links;
    for (unsigned i = 0; i + 1 < 16; ++i) links.push_back({chain[i], chain[i + 1]});
    SolverResult result = solve_offsets(peaks_of(pairs_of(far, links), 5), {}, {0, 5, {}, false});
    CHECK(result.converged && result.sweeps == 1);
    for (unsigned m = 0; m < kModules; ++m)
      CHECK(result.x[m] == 256 * far[m] &&
            result.status[m] == (at > 32768 && m ? SolveStatus::out_of_range : SolveStatus::solved));
  }

  // module 0 without pairs: reference 0 leaves every other module not connected, and
  // reference 3 solves them with x_3 = 0
  std::array<int64_t, kModules> spread{};
  for (unsigned m = 0; m < kModules; ++m) spread[m] = static_cast<int64_t>(m * 53 % 400);
  std::vector<std::pair<unsigned, unsigned>> links;
  for (unsigned p = 0; p < pair_count(3); ++p) {
    PairModules pair = pair_modules(p);
    if (pair.first != 0 && pair.second != 0) links.push_back({pair.first, pair.second});
  }
  std::vector<PeakResult> without = peaks_of(pairs_of(spread, links));
  SolverResult zero = solve_offsets(without, {});
  CHECK(zero.status[0] == SolveStatus::solved && zero.converged && zero.sweeps == 0);
  for (unsigned m = 1; m < kModules; ++m) CHECK(zero.status[m] == SolveStatus::not_connected);
  SolverResult three = solve_offsets(without, {}, {3, 3, {}, false});
  CHECK(three.converged && three.x[3] == 0 && three.status[0] == SolveStatus::no_pair && !three.connected[0]);
  for (unsigned m = 1; m < kModules; ++m)
    CHECK(three.solved(m) && three.delay_rounded[m] == spread[m] - spread[3] && three.tree_x[m] == three.x[m]);
  return true;
}

// offset changed in the half, and a flagged half
bool test_solver_marks(bool planted, std::string& why) {
  std::array<int64_t, kModules> delay{};
  for (unsigned m = 0; m < kModules; ++m) delay[m] = static_cast<int64_t>(m * 29 % 150) - 60;
  std::vector<std::pair<unsigned, unsigned>> links;
  for (unsigned p = 0; p < pair_count(3); ++p) links.push_back({pair_modules(p).first, pair_modules(p).second});
  std::vector<std::pair<unsigned, int64_t>> pairs = pairs_of(delay, links);
  // the pairs of module 6 are 300 units off, as after an offset change in mid-frame
  for (auto& pair : pairs) {
    PairModules modules = pair_modules(pair.first);
    if (modules.first == 6) pair.second -= 300;
    if (modules.second == 6) pair.second += 300;
  }
  std::array<int16_t, kModules> offsets{};
  for (unsigned m = 0; m < kModules; ++m) offsets[m] = static_cast<int16_t>(1000 + m);
  SolveOptions options;
  options.offset_changed[6] = !planted;
  SolverResult marked = solve_offsets(peaks_of(pairs), offsets, options);
  CHECK(marked.pairs_used == 56 - 7 && marked.degree[6] == 0 && !marked.connected[6]);
  CHECK(marked.status[6] == SolveStatus::offset_changed && marked.offset_register[6] == 1006);
  for (unsigned m = 0; m < kModules; ++m)
    if (m != 6) CHECK(marked.solved(m) && marked.delay_rounded[m] == delay[m] - delay[0] &&
                      marked.offset_register[m] == offsets[m] - marked.delay_rounded[m]);

  // a flagged half solves but reads every module at status 6 with its offset in effect
  options.flagged = true;
  SolverResult flagged = solve_offsets(peaks_of(pairs), offsets, options);
  CHECK(flagged.x == marked.x && flagged.converged);
  for (unsigned m = 0; m < kModules; ++m)
    CHECK(flagged.status[m] == SolveStatus::flagged && flagged.offset_register[m] == offsets[m]);
  return true;
}

// whole step cycles, result codes and the status word
bool test_exposure(bool planted, std::string& why) {
  HalfLog log;
  log.settings = {0, 16, 8, 1250, 125000};
  log.has_start = true;
  log.frame_start = 128750;
  log.interrupted = false;
  Exposure whole = exposure_of(log, 128750 + 25 * 10000);
  CHECK(whole.equal && whole.cycles == 25);
  Exposure part = exposure_of(log, 128750 + 245000 + (planted ? 5000 : 0));
  CHECK(!part.equal && part.cycles == 24);
  HalfLog late = log;
  late.settings.origin = 128751;
  CHECK(!exposure_of(late, 128750 + 250000).equal);
  HalfLog none;
  none.settings = log.settings;
  CHECK(!exposure_of(none, 500000).equal && exposure_of(none, 500000).cycles == 0);
  CHECK(exposure_of(log, 128750).cycles == 0 && !exposure_of(log, 128750).equal);
  HalfLog wide = log;
  wide.settings.count = 1;
  wide.settings.dwell = 1;
  wide.frame_start = 0;
  wide.settings.origin = 0;
  CHECK(exposure_of(wide, int64_t{1} << 40).cycles == 0xFFFFFFFFu && exposure_of(wide, int64_t{1} << 40).equal);

  // a clean half ends with result 1, an extended one too, an interrupted one with result 4
  std::vector<std::pair<uint32_t, uint32_t>> bins = {{service_bin(false, 0, true, 2), 50}};
  HalfHeader header;
  header.end_coarse = 128750 + 250000;
  Analysis clean = analyse_half(bins, log, header, 8, 0, 3);
  CHECK(clean.code == AnalysisCode::done && clean.cycles == 25 && clean.solver.solved(8));
  CHECK(clean.status_word() == (1u << 4 | 1u << 7 | 1u << 16));
  header.extended = true;
  CHECK(analyse_half(bins, log, header, 8, 0, 3).code == AnalysisCode::done);
  HalfLog stopped = log;
  stopped.interrupted = true;
  Analysis flagged = analyse_half(bins, stopped, header, 8, 0, 3);
  CHECK(flagged.code == AnalysisCode::flagged && flagged.solver.status[8] == SolveStatus::flagged);
  CHECK(flagged.status_word() == (4u << 4 | 1u << 7 | 1u << 9 | 1u << 10 | 1u << 16));
  header.extended = false;
  header.invalid = true;
  CHECK(analyse_half(bins, log, header, 8, 0, 3).status_word() == (4u << 4 | 1u << 7 | 1u << 8 | 1u << 16));
  return true;
}

// Half logs as the model predicts them: frame 0 keeps the board-reset log, every later frame
// logs the run's settings, its start boundary and the offsets, and the last never ends.
bool test_half_logs(bool planted, std::string& why) {
  ModelConfig config;
  config.image = Image::service;
  config.sweep = {0, 16, 8, 1250, 0};
  config.offsets[4] = -7;
  config.boundaries = {20000, 30000, planted ? 50001 : 50000};
  Model model(config);
  std::vector<Step> steps;
  for (int64_t coarse : {1000, 25000, 40000, 60000}) steps.push_back({coarse * 256, 0, false, 0});
  run_steps(model, steps);
  const std::vector<FrameResult>& frames = model.frames();
  CHECK(frames.size() == 4);

  const HalfLog& first = frames[0].log;
  CHECK(first.interrupted && !first.has_start && first.settings == SweepSettings() && first.offsets[4] == 0);
  CHECK(frames[0].analysis.code == AnalysisCode::flagged && frames[0].analysis.unequal);
  CHECK(frames[0].solver.status[4] == SolveStatus::flagged && frames[0].solver.offset_register[4] == 0);

  const HalfLog& second = frames[1].log;
  CHECK(!second.interrupted && second.has_start && second.frame_start == 20000);
  CHECK(second.settings == config.sweep && second.offsets[4] == -7);
  CHECK(frames[1].analysis.code == AnalysisCode::done && frames[1].analysis.cycles == 1);
  CHECK(frames[1].solver.status[4] == SolveStatus::no_pair && frames[1].solver.offset_register[4] == -7);
  CHECK(frames[2].analysis.code == AnalysisCode::done && frames[2].analysis.cycles == 2);
  CHECK(frames[3].analysis.code == AnalysisCode::flagged && frames[3].analysis.unequal);
  return true;
}

// The integer solve against the double-precision least squares of the same pairs: on 3,000
// random pair sets (nfov 1 to 5, 20 to 100% of the pairs valid, delays up to 3,000 fine units
// and peak errors up to half of a 64-unit step) every solve converges, and both x / 256 and
// the rounded delay lie within 1 fine unit of the double solve.
bool test_solver_against_double(bool planted, std::string& why) {
  uint64_t state = 12345;
  auto next = [&]() {
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  };
  double worst_x = 0;
  double worst_rounded = 0;
  unsigned most_sweeps = 0;
  SolveOptions options;
  options.nfov_max = 5;
  for (unsigned trial = 0; trial < 3000; ++trial) {
    unsigned nfov = 1 + static_cast<unsigned>(next() % 5);
    unsigned fraction = 20 + static_cast<unsigned>(next() % 81);
    std::array<int64_t, kModules> delay{};
    for (unsigned m = 1; m < kModules; ++m) delay[m] = static_cast<int64_t>(next() % 6001) - 3000;
    std::vector<std::pair<unsigned, int64_t>> pairs;
    for (unsigned p = 0; p < pair_count(nfov); ++p) {
      if (next() % 100 >= fraction) continue;
      PairModules modules = pair_modules(p);
      int64_t error = static_cast<int64_t>(next() % 65) - 32;
      pairs.push_back({p, delay[modules.second] - delay[modules.first] + error});
    }
    std::vector<PeakResult> peaks = peaks_of(pairs, 5);
    options.reference = static_cast<unsigned>(next() % kModules);
    SolverResult result = solve_offsets(peaks, {}, options);
    if (planted && trial == 7) {
      for (PeakResult& peak : peaks)
        if (peak.valid) {
          peak.delta += 64;
          break;
        }
      result.delay = solve_offsets(peaks, {}, options).delay;
    }
    CHECK(result.converged && result.reference_valid);
    most_sweeps = std::max(most_sweeps, result.sweeps);
    for (unsigned m = 0; m < kModules; ++m) {
      if (!result.connected[m]) continue;
      worst_x = std::max(worst_x, std::fabs(static_cast<double>(result.x[m]) / 256 - result.delay[m]));
      worst_rounded = std::max(worst_rounded, std::fabs(result.delay_rounded[m] - result.delay[m]));
    }
  }
  std::printf("      integer against double solve: worst %.4f fine units in x, %.4f rounded, %u sweeps at most\n",
              worst_x, worst_rounded, most_sweeps);
  CHECK(worst_x <= 1 && worst_rounded <= 1.5);
  return true;
}

// merge membership from injected lane events, with late drops and dead time
bool test_lane_events(bool planted, std::string& why) {
  GenConfig gen;
  gen.duration_ns = 60000;
  gen.single_rate.fill(2e6);
  gen.latency_ns.fill(800);
  gen.outages.push_back({3, 20000, 24000, OutageMode::silent});
  for (unsigned l = 0; l < kModules; ++l) gen.phase_ps[l] = 1000.0 * l;
  Generator generator(gen);
  LinkRun run = generator.generate_links();

  ModelConfig config;
  config.acquisition_start = static_cast<int64_t>(gen.time_origin_ns / 8);
  Model predicted(config);
  for (const LinkStream& stream : run.links) predicted.add_link_stream(stream.link, stream.codes, stream.phase_ps);
  predicted.finish();
  CHECK(predicted.links()[3].losses[static_cast<unsigned>(LossCause::code_errors)] +
            predicted.links()[3].losses[static_cast<unsigned>(LossCause::timeout)] == 1);
  unsigned leaves = 0;
  unsigned completes = 0;
  for (const LaneEvent& event : predicted.lane_events()) {
    if (event.lane != 3) continue;
    leaves += event.type == LaneEventType::leave;
    completes += event.type == LaneEventType::complete;
  }
  CHECK(leaves == 1 && completes == 2);

  // the same events injected give the same result
  std::vector<LaneEvent> events = predicted.lane_events();
  if (planted)
    for (LaneEvent& event : events)
      if (event.lane == 3 && event.type == LaneEventType::complete) event.time += 20000;
  Model injected(config);
  for (const LinkStream& stream : run.links) injected.add_link_stream(stream.link, stream.codes, stream.phase_ps);
  injected.set_lane_events(events);
  injected.finish();
  CHECK(injected.frames().size() == predicted.frames().size());
  for (size_t f = 0; f < predicted.frames().size(); ++f) {
    const FrameMonitors& a = predicted.frames()[f].monitors;
    const FrameMonitors& b = injected.frames()[f].monitors;
    CHECK(a.singles == b.singles && a.late == b.late && a.dead_ticks == b.dead_ticks && a.prompts == b.prompts);
  }
  // dead time on lane 3 covers the outage and no other lane has any after start
  uint64_t dead = predicted.frames()[0].monitors.dead_ticks[3];
  CHECK(dead * 8 >= 3900 && dead * 8 < 4000 + 80000);
  return true;
}

// link level end to end: every sent single is merged once with its own fields
bool test_link_path(bool planted, std::string& why) {
  GenConfig gen;
  gen.duration_ns = 40000;
  gen.single_rate.fill(4e6);
  gen.pair_rate = 2e6;
  gen.crc_error_rate = 0.01;
  gen.code_error_rate = 0.01;
  gen.order_error_rate = 0.005;
  gen.latency_skew_ns = 3000;
  for (unsigned m = 0; m < kModules; ++m) gen.offset_fine[m] = static_cast<int32_t>(m * 100) - 700;
  Generator generator(gen);
  LinkRun run = generator.generate_links();
  if (planted) {
    // one bit of a payload byte in a single frame past the middle of link 6
    std::vector<uint16_t>& codes = run.links[6].codes;
    int rd = -1;
    for (size_t i = 0; i + 3 < codes.size(); ++i) {
      Decoded decoded = decode_8b10b(codes[i], rd);
      if (i > codes.size() / 2 && decoded.control && decoded.value == kK28_1) {
        codes[i + 3] ^= 0x001;
        break;
      }
    }
  }

  ModelConfig config;
  config.keep_merged = true;
  config.acquisition_start = 0;
  for (unsigned m = 0; m < kModules; ++m) config.offsets[m] = static_cast<int16_t>(-gen.offset_fine[m]);
  Model model(config);
  for (const LinkStream& stream : run.links) model.add_link_stream(stream.link, stream.codes, stream.phase_ps);
  model.finish();
  CHECK(model.coarse_hi_mismatches() == 0);

  uint64_t crc = 0;
  uint64_t code = 0;
  uint64_t order = 0;
  uint64_t sent = 0;
  for (const TruthSingle& single : run.singles) {
    crc += single.status == SingleStatus::crc_error;
    code += single.status == SingleStatus::code_error;
    order += single.status == SingleStatus::order_error;
    sent += single.status == SingleStatus::sent;
  }
  uint64_t crc_seen = 0;
  uint64_t code_seen = 0;
  uint64_t order_seen = 0;
  uint64_t singles_seen = 0;
  for (const LinkMonitors& link : model.links()) {
    crc_seen += link.crc_errors;
    code_seen += link.code_errors + link.disparity_errors;
    order_seen += link.order_errors;
    singles_seen += link.singles;
    CHECK(link.losses[0] + link.losses[1] + link.losses[2] + link.losses[3] == 0);
  }
  CHECK(crc > 0 && code > 0 && order > 0);
  CHECK(crc_seen == crc && code_seen == code && order_seen == order);
  CHECK(singles_seen == sent);

  // merged singles carry the stamps less the planted offsets
  std::multiset<std::pair<ExtTime, unsigned>> expected;
  for (const TruthSingle& single : run.singles)
    if (single.status == SingleStatus::sent) expected.insert({single.stamp - gen.offset_fine[single.module], single.module});
  uint64_t merged = 0;
  ExtTime last = INT64_MIN;
  for (const MergedRecord& record : model.merged()) {
    ExtTime time = record.item.ext();
    CHECK(time >= last);
    last = time;
    if (!record.item.single) continue;
    ++merged;
    auto found = expected.find({time, record.item.module});
    CHECK(found != expected.end());
    expected.erase(found);
  }
  // only the tail that the merge still holds at the end is missing
  for (const auto& left : expected) CHECK(left.first > last - 200000);
  CHECK(merged + expected.size() == sent);
  return true;
}


// character stream written frame by frame
struct LinkBuilder {
  std::vector<uint16_t> codes;
  int rd = -1;
  void idles(size_t count) {
    for (size_t i = 0; i < count; ++i) codes.push_back(encode_8b10b(i % 2 ? kD16_2 : kK28_5, i % 2 == 0, rd));
  }
  void frame(uint8_t control, std::vector<uint8_t> bytes) {
    uint16_t check = crc16(bytes.data(), bytes.size());
    bytes.push_back(static_cast<uint8_t>(check >> 8));
    bytes.push_back(static_cast<uint8_t>(check));
    codes.push_back(encode_8b10b(control, true, rd));
    for (uint8_t byte : bytes) codes.push_back(encode_8b10b(byte, false, rd));
  }
  void single(uint32_t time) {
    auto bytes = single_bytes(LinkSingle{false, 100, 2000, time});
    frame(kK28_1, std::vector<uint8_t>(bytes.begin(), bytes.end()));
  }
  void marker(uint64_t coarse) {
    auto bytes = marker_bytes(coarse);
    frame(kK28_2, std::vector<uint8_t>(bytes.begin(), bytes.end()));
  }
  void idles_to(size_t length) { idles(length - codes.size()); }
};

// receiver: lock on idles, nothing before the first marker, loss by timeout
bool test_receiver(bool planted, std::string& why) {
  LinkBuilder stream;
  std::vector<uint16_t>& codes = stream.codes;
  auto idles = [&](size_t count) { stream.idles(count); };
  auto single = [&](uint32_t time) { stream.single(time); };
  auto marker = [&](uint64_t coarse) { stream.marker(coarse); };
  idles(8);
  single(5000);  // before the first marker
  idles(8);
  marker(20);
  idles(8);
  single(5200);
  single(5100);  // order error
  single(5300);
  size_t last_valid = codes.size() - 1;
  // the next frame ends 74 characters after the last valid one, so no timeout
  idles(planted ? 67 : 65);
  marker(21);
  idles(80);
  size_t timeout_at = codes.size() - 80 - 1 + 75;
  idles(20);

  ModelConfig config;
  Model model(config);
  model.add_link_stream(4, codes, 0);
  model.finish();
  const LinkMonitors& link = model.links()[4];
  CHECK(link.locks == 2 && link.unjoined_drops == 1 && link.order_errors == 1);
  const std::vector<FifoRecord>& fifo = model.fifo_items()[4];
  CHECK(fifo.size() == 5);
  CHECK(fifo[0].item.kind == FifoKind::marker && fifo[0].item.marker_coarse == 20);
  CHECK(fifo[1].item.single.time == 5200 && fifo[2].item.single.time == 5300);
  CHECK(fifo[2].char_index == static_cast<int64_t>(last_valid));
  CHECK(fifo[3].item.kind == FifoKind::marker && fifo[3].item.marker_coarse == 21);
  CHECK(fifo[4].item.kind == FifoKind::loss && fifo[4].item.cause == LossCause::timeout);
  CHECK(fifo[4].char_index == static_cast<int64_t>(timeout_at));
  CHECK(link.losses[0] == 1 && link.crc_errors == 0 && link.code_errors == 0);
  return true;
}

// generator framing: marker gaps, marker period, idles after markers, order
bool test_generator_framing(bool planted, std::string& why) {
  GenConfig gen;
  gen.duration_ns = 150000;
  gen.single_rate.fill(4e6);
  gen.pair_rate = 1e6;
  gen.marker_period_ns = 20000;
  if (planted) gen.marker_idles = 6;
  Generator generator(gen);
  LinkRun run = generator.generate_links();
  for (const LinkStream& stream : run.links) {
    int rd = -1;
    int64_t last_frame_end = -1;
    int64_t last_marker = -1;
    int64_t idles_after_marker = -1;
    uint32_t last_time = 0;
    bool have_time = false;
    size_t n = 0;
    while (n < stream.codes.size()) {
      Decoded decoded = decode_8b10b(stream.codes[n], rd);
      CHECK(decoded.status == DecodeStatus::ok);
      if (decoded.control && (decoded.value == kK28_1 || decoded.value == kK28_2)) {
        bool is_marker = decoded.value == kK28_2;
        size_t length = is_marker ? kMarkerChars : kSingleChars;
        if (n + length > stream.codes.size()) break;
        std::vector<uint8_t> bytes;
        for (size_t i = 1; i < length; ++i) {
          Decoded byte = decode_8b10b(stream.codes[n + i], rd);
          CHECK(byte.status == DecodeStatus::ok && !byte.control);
          bytes.push_back(byte.value);
        }
        CHECK(crc16(bytes.data(), bytes.size()) == 0);
        if (idles_after_marker >= 0) CHECK(idles_after_marker >= 8);
        int64_t start = static_cast<int64_t>(n);
        // 512 ns rounded up to the next idle pair and one marker frame
        if (last_frame_end >= 0) CHECK((start - last_frame_end) * 20 <= 512 + 40 + 180);
        uint32_t time = is_marker ? static_cast<uint32_t>(bytes_to_uint(bytes.data(), 6) << 8)
                                  : static_cast<uint32_t>(bytes_to_uint(bytes.data() + 3, 4));
        if (have_time) CHECK(!time_before(time, last_time));
        last_time = time;
        have_time = true;
        if (is_marker) {
          if (last_marker >= 0) CHECK((start - last_marker) * 20 <= 20000);
          last_marker = start;
          idles_after_marker = 0;
        } else {
          idles_after_marker = -1;
        }
        n += length;
        last_frame_end = static_cast<int64_t>(n);
        continue;
      }
      CHECK(decoded.control ? decoded.value == kK28_5 : decoded.value == kD16_2);
      if (idles_after_marker >= 0) ++idles_after_marker;
      ++n;
    }
    CHECK(stream.utilization > 0.7 && stream.utilization < 0.9);
  }
  return true;
}

// conditioning: gain, window, pile-up and offsets
bool test_conditioning(bool planted, std::string& why) {
  ModelConfig config;
  config.keep_merged = true;
  config.gain.assign(kModules * kCrystals, kUnitGain);
  config.gain[2 * kCrystals + 7] = 8192;
  config.gain[3 * kCrystals + 1] = 0x3FFFF;
  config.settings.energy_low = 100;
  config.settings.energy_high = 900;
  config.offsets[2] = -5;
  config.offsets[3] = 7;
  Model model(config);
  ExtTime t = (ExtTime{1} << 32) - 2;  // the corrected time of module 3 wraps
  model.push_single(2, LinkSingle{false, 7, 1000, low_time(t)}, t);           // 500, kept
  model.push_single(3, LinkSingle{false, 1, 100, low_time(t)}, t);            // saturates at 1023, high
  model.push_single(2, LinkSingle{false, 7, static_cast<uint16_t>(planted ? 200 : 150), low_time(t + 10)}, t + 10);  // 75, low
  model.push_single(2, LinkSingle{true, 8, 500, low_time(t + 20)}, t + 20);   // pile-up
  model.push_single(5, LinkSingle{false, 9, 900, low_time(t + 30)}, t + 30);  // 900, kept
  model.finish();
  const FrameMonitors& m = monitors(model);
  CHECK(m.drop_energy_high[3] == 1 && m.drop_energy_low[2] == 1 && m.drop_pileup[2] == 1);
  CHECK(m.singles[2] == 1 && m.singles[5] == 1 && m.tokens[2] == 2 && m.tokens[3] == 1);
  const std::vector<MergedRecord>& merged = model.merged();
  CHECK(merged.size() == 5);
  CHECK(merged[0].item.single && merged[0].item.module == 2 && merged[0].item.energy == 500);
  CHECK(merged[0].item.ext() == t - 5);
  CHECK(!merged[2].item.single && merged[2].item.module == 3 && merged[2].item.time == 5);
  CHECK(merged[2].item.coarse_hi == coarse_hi_of(t) + 1);
  CHECK(merged[4].item.single && merged[4].item.energy == 900);
  CHECK(corrected_energy(4095, 0x3FFFF) == 1023 && corrected_energy(3, 5461) == 0);
  return true;
}

// delayed key equal to the opener's key: the delayed single follows the opener
bool test_delayed_tie(bool planted, std::string& why) {
  const uint16_t tau = 128;
  const uint32_t delay = 10000;
  ModelConfig config = window_config(tau);
  config.settings.delay = delay;
  ExtTime ta = 200000;
  {
    // same module and time: in the interval, and the pair (0, 0) is not accepted
    Model model(config);
    run_steps(model, {{ta - delay - (planted ? 1 : 0), 0, true, 0}, {ta, 0, true, 0}, {ta + 5000, 0, false, 0}});
    const OpenerInfo& opener = model.openers().at(1);
    CHECK(opener.time == ta && opener.clear && opener.delayed_count == 1);
    // only the first opener's interval is empty
    CHECK(monitors(model).increments == 0 && monitors(model).openers_empty_delayed == 1);
  }
  {
    // equal time, higher module: follows, so an increment
    Model model(config);
    run_steps(model, {{ta - delay, 8, true, 7 * 32}, {ta, 0, true, 2 * 32}, {ta + 5000, 0, false, 0}});
    const OpenerInfo& opener = model.openers().at(1);
    CHECK(opener.clear && opener.delayed_count == 1);
    CHECK(model.increments().size() == 1 && model.increments()[0].bin == clinical_bin(false, 0, 2, 7));
  }
  {
    // equal time, lower module: before the opener, so its delayed window is open there
    Model model(config);
    run_steps(model, {{ta - delay, 0, true, 0}, {ta, 8, true, 0}, {ta + 5000, 0, false, 0}});
    const OpenerInfo& opener = model.openers().at(1);
    CHECK(!opener.clear && opener.delayed_count == 0);
  }
  return true;
}

// delay change: each single leaves the delay line once, shifted by the delay of
// the frame of the live key that releases it
bool test_delay_change(bool planted, std::string& why) {
  ModelConfig config = window_config(32);
  config.keep_delayed = true;
  config.frame_ticks = 100;
  config.settings.delay = 3000;
  Settings longer = config.settings;
  longer.delay = 6000;
  Settings shorter = config.settings;
  shorter.delay = 1000;
  config.changes = {{1, longer}, {2, shorter}};
  auto delay_of = [&](ExtTime time) {
    int64_t frame = (time >> 8) / 100;
    return frame >= 2 ? 1000 : frame == 1 ? 6000 : 3000;
  };

  std::vector<Step> steps;
  for (ExtTime t = 500; t < 3 * 25600 + 9000; t += 100) steps.push_back({t, static_cast<unsigned>(t / 100) % 16, true, 0});
  steps.push_back({steps.back().time + 20000, 0, false, 0});
  Model model(config);
  for (size_t i = 0; i < steps.size(); ++i)
    model.push_merged(steps[i].single ? live_single(steps[i].time, steps[i].module) : token(steps[i].time, steps[i].module),
                      i + 1);
  model.finish();

  const std::vector<DelayedRecord>& delayed = model.delayed();
  CHECK(delayed.size() > 700 && delayed.size() < steps.size());
  bool gap = false;
  bool step_back = false;
  for (size_t k = 0; k < delayed.size(); ++k) {
    // every single once, in live order
    CHECK(delayed[k].id == k + 1);
    const Step& single = steps[k];
    CHECK(delayed[k].time == single.time);

    // released by the first live key that passes it with that key's delay
    size_t release = k + 1;
    while (!ext_key_before(single.time + delay_of(steps[release].time), single.module, steps[release].time,
                           steps[release].module))
      ++release;
    ExtTime rule_key = planted ? single.time : steps[release].time;
    CHECK(delayed[k].shifted == single.time + delay_of(rule_key));
    CHECK(delayed[k].frame == static_cast<int>((steps[release].time >> 8) / 100));
    if (k > 0 && delayed[k].shifted - delayed[k - 1].shifted > 2000) gap = true;
    if (k > 0 && delayed[k].shifted < delayed[k - 1].shifted) step_back = true;
  }
  // the increase leaves a stretch of delayed time without singles, the decrease steps back
  CHECK(gap && step_back);
  return true;
}

// settings schedule: a write lands in the frame after the first boundary committed after it
bool test_settings_schedule(bool planted, std::string& why) {
  Settings start;
  start.energy_low = 350;
  start.energy_high = 700;
  Settings case_change = start;
  case_change.delay = 64000;
  std::vector<SettingWrite> writes = {
      {"e_low", 300, 0, true},    // boundary 1 committed, so it waits for boundary 2
      {"tau", 900, 0, false},     // boundary 1 not yet committed, clamped to 512
      {"e_high", 0x7FF, 1, true}, // bits 9:0 only
      {"nfov", 2, 3, false},
  };
  if (planted) writes[0].armed = false;
  std::vector<FrameChange> schedule = settings_schedule(start, {{3, case_change}}, writes, 3);

  CHECK(first_frame_of(writes[1]) == 1 && first_frame_of({"tau", 0, 5, true}) == 7);
  CHECK(schedule.size() == 4);
  CHECK(schedule[0].frame == 1 && schedule[0].settings.tau == 512 && schedule[0].settings.energy_low == 350);
  CHECK(schedule[1].frame == 2 && schedule[1].settings.energy_low == 300);
  CHECK(schedule[2].frame == 3 && schedule[2].settings.energy_high == 1023 && schedule[2].settings.delay == 64000 &&
        schedule[2].settings.energy_low == 300 && schedule[2].settings.tau == 512);
  CHECK(schedule[3].frame == 4 && schedule[3].settings.nfov == 2);
  return true;
}

// estimator against a direct reading of the rules, with settings changing
// at frame boundaries (delay both up and down)
bool test_estimator_reference(bool planted, std::string& why) {
  ModelConfig config;
  config.keep_openers = true;
  config.keep_increments = true;
  config.keep_delayed = true;
  config.frame_ticks = 1000;
  config.frame_origin = 0;
  config.settings.tau = 128;
  config.settings.delay = 3000;
  Settings second = config.settings;
  second.delay = 4500;
  second.tau = 200;
  Settings third = second;
  third.delay = 2000;
  third.tau = 64;
  third.nfov = 2;
  config.changes = {{2, second}, {4, third}};

  // singles at about 160 M/s over 16 modules, some at equal times
  struct Live {
    ExtTime time;
    unsigned module;
    unsigned crystal;
  };
  std::vector<Live> live;
  uint64_t seed = 12345;
  auto next = [&]() {
    seed ^= seed << 13;
    seed ^= seed >> 7;
    seed ^= seed << 17;
    return seed;
  };
  ExtTime t = 1000;
  while (t < 1000 * 256 * 7 - 20000) {
    t += static_cast<ExtTime>(next() % 400);
    live.push_back({t, static_cast<unsigned>(next() % 16), static_cast<unsigned>(next() % 2048)});
  }
  std::stable_sort(live.begin(), live.end(), [](const Live& a, const Live& b) {
    return ext_key_before(a.time, a.module, b.time, b.module);
  });
  const size_t n = live.size();

  Model model(config);
  for (size_t i = 0; i < n; ++i) model.push_merged(live_single(live[i].time, live[i].module, live[i].crystal), i + 1);
  model.push_merged(token(live.back().time + 100000, 0), 0);
  model.finish();

  auto frame_of = [&](ExtTime time) { return static_cast<int>(std::max<ExtTime>(0, (time >> 8) / 1000)); };
  auto settings_of = [&](int frame) { return frame >= 4 ? third : frame >= 2 ? second : config.settings; };

  // live keys: the singles and the closing token
  auto key_time = [&](size_t j) { return j < n ? live[j].time : live.back().time + 100000; };
  auto key_module = [&](size_t j) { return j < n ? live[j].module : 0u; };

  // release: the first later live key that passes the single's key shifted by that key's delay
  std::vector<size_t> release(n, SIZE_MAX);
  std::vector<ExtTime> shifted(n, 0);
  std::vector<uint16_t> shifted_tau(n, 0);
  for (size_t i = 0; i < n; ++i)
    for (size_t j = i + 1; j <= n; ++j) {
      Settings s = settings_of(frame_of(key_time(j)));
      if (ext_key_before(live[i].time + s.delay, live[i].module, key_time(j), key_module(j))) {
        release[i] = j;
        shifted[i] = live[i].time + s.delay;
        shifted_tau[i] = s.tau;
        break;
      }
    }
  size_t released = 0;
  while (released < n && release[released] != SIZE_MAX) ++released;
  for (size_t i = released; i < n; ++i) CHECK(release[i] == SIZE_MAX);
  for (size_t i = 1; i < released; ++i) CHECK(release[i] >= release[i - 1]);
  CHECK(model.delayed().size() == released);
  for (size_t i = 0; i < released; ++i) CHECK(model.delayed()[i].id == i + 1 && model.delayed()[i].shifted == shifted[i]);

  // live openers and the item that closes each window
  struct Opener {
    size_t index;
    bool empty;
    size_t close;
  };
  std::vector<Opener> openers;
  for (size_t i = 0; i < n;) {
    Settings s = settings_of(frame_of(live[i].time));
    size_t j = i + 1;
    while (j < n && live[j].time - live[i].time <= s.tau) ++j;
    openers.push_back({i, j == i + 1, j});
    i = j;
  }

  // delayed window process over the delayed stream in release order
  std::vector<bool> delayed_opener(released, false);
  {
    ExtTime open = 0;
    uint16_t open_tau = 0;
    for (size_t d = 0; d < released; ++d) {
      if (d == 0 || shifted[d] - open > open_tau) {
        delayed_opener[d] = true;
        open = shifted[d];
        open_tau = shifted_tau[d];
      }
    }
  }

  // An opener sees the delayed singles released up to the item that closes its
  // window. Delayed singles before it in key order are taken from the head of
  // the stream; its interval is the run after them up to t_a + tau, counting
  // those whose key is not before the opener's.
  const std::vector<OpenerInfo>& model_openers = model.openers();
  CHECK(model_openers.size() == openers.size());
  uint64_t increments = 0;
  size_t taken = 0;
  size_t last_opener = SIZE_MAX;
  size_t in_order = 0;
  for (size_t k = 0; k < openers.size(); ++k) {
    const Live& a = live[openers[k].index];
    Settings s = settings_of(frame_of(a.time));
    if (planted) s.tau = static_cast<uint16_t>(s.tau + 1);
    size_t visible = taken;
    while (visible < released && release[visible] <= openers[k].close) ++visible;
    while (taken < visible && ext_key_before(shifted[taken], live[taken].module, a.time, a.module)) {
      if (delayed_opener[taken]) last_opener = taken;
      ++taken;
    }
    bool clear = !(last_opener != SIZE_MAX && a.time - shifted[last_opener] <= shifted_tau[last_opener]);
    unsigned count = 0;
    size_t partner = 0;
    for (size_t d = taken; d < visible && count < 2; ++d) {
      if (shifted[d] - a.time > s.tau) break;
      if (ext_key_before(shifted[d], live[d].module, a.time, a.module)) continue;
      if (++count == 1) partner = d;
    }

    // where the delayed stream runs in key order, the same outcome from the
    // definitions as sets
    bool ordered = true;
    for (size_t d = visible; d-- > 1;) {
      if (shifted[d] < a.time - 8192) break;
      if (ext_key_before(shifted[d], live[d].module, shifted[d - 1], live[d - 1].module)) ordered = false;
    }
    if (ordered) {
      ++in_order;
      bool set_clear = true;
      unsigned set_count = 0;
      for (size_t d = visible; d-- > 0;) {
        if (shifted[d] < a.time - 8192) break;
        if (ext_key_before(shifted[d], live[d].module, a.time, a.module)) {
          if (delayed_opener[d] && a.time - shifted[d] <= shifted_tau[d]) set_clear = false;
        } else if (shifted[d] - a.time <= s.tau) {
          ++set_count;
        }
      }
      CHECK(set_clear == clear && std::min(set_count, 2u) == count);
    }

    const OpenerInfo& info = model_openers[k];
    CHECK(info.time == a.time && info.record.empty == openers[k].empty);
    CHECK(info.clear == clear);
    CHECK(info.delayed_count == count);
    if (openers[k].empty && clear && count == 1 && accepted(a.module, live[partner].module, s.nfov)) {
      const IncrementRecord& record = model.increments().at(increments++);
      CHECK(record.id_opener == openers[k].index + 1 && record.id_delayed == partner + 1);
      CHECK(record.bin == coincidence_bin(frame_of(a.time) & 1, a.module, a.crystal, live[partner].module,
                                          live[partner].crystal));
    }
  }
  CHECK(increments == model.increments().size() && increments > 100);
  CHECK(in_order > openers.size() / 2 && in_order < openers.size());
  return true;
}

// late lane: cut when it trails the newest live lane by more than lag_limit,
// back at its first marker that no longer does
// a cut for lag at the lane's view inside a run of items of one time: the log cannot
// tell which of them were merged, so the model refuses it
bool test_cut_at_view(bool planted, std::string& why) {
  LinkBuilder fast;
  LinkBuilder trailing;
  fast.idles(8);
  trailing.idles(8);
  fast.marker(100);
  trailing.marker(100);
  fast.idles(8);
  trailing.idles(8);
  trailing.single(100 * 256 + (planted ? 1 : 0));
  for (unsigned slot = 1; slot < 8; ++slot) {
    fast.idles(8);
    trailing.idles(8);
    fast.marker(100 + 20 * slot);
    trailing.marker(160);
  }
  fast.idles(20);
  trailing.idles(20);

  auto event = [](LaneEventType type, unsigned lane, ExtTime time, LossCause cause) {
    LaneEvent made;
    made.type = type;
    made.lane = lane;
    made.time = time;
    made.cause = cause;
    return made;
  };
  const ExtTime view = 100 * 256;
  std::vector<LaneEvent> events = {event(LaneEventType::join, 0, view, LossCause::timeout),
                                   event(LaneEventType::complete, 0, view, LossCause::timeout),
                                   event(LaneEventType::join, 1, view, LossCause::timeout),
                                   event(LaneEventType::complete, 1, view, LossCause::timeout),
                                   event(LaneEventType::leave, 1, view, LossCause::late_lane)};
  ModelConfig config;
  Model model(config);
  model.add_link_stream(0, fast.codes, 0);
  model.add_link_stream(1, trailing.codes, 0);
  model.set_lane_events(events);
  bool refused = false;
  try {
    model.finish();
  } catch (const std::runtime_error&) {
    refused = true;
  }
  CHECK(refused);
  return true;
}

bool test_lag_limit(bool planted, std::string& why) {
  const uint64_t base = 10000;
  const uint64_t frozen = base + 200;
  const uint64_t after = frozen + 1252;  // coarse, just past the cutting single
  LinkBuilder fast;
  LinkBuilder slow;
  fast.idles(8);
  slow.idles(8);
  for (unsigned slot = 0; slot < 25; ++slot) {
    size_t start = 8 + 40 * slot;
    fast.idles_to(start);
    slow.idles_to(start);
    uint32_t limit_time = static_cast<uint32_t>(frozen * 256 + kLagLimitDefault);
    if (slot < 15)
      fast.marker(base + 100 * slot);
    else if (slot == 15)
      fast.single(limit_time + (planted ? 1 : 0));  // trails by exactly the limit
    else if (slot == 16)
      fast.single(limit_time + 256 + 1);  // trails slot 16's newer marker by one more than the limit
    else
      fast.marker(slot <= 20 ? after : after + 10);
    uint64_t coarse = slot <= 2    ? base + 100 * slot
                      : slot < 16  ? frozen
                      : slot < 19  ? frozen + 1
                      : slot == 19 ? frozen + 2
                                   : after;
    slow.marker(coarse);
  }
  fast.idles(20);
  slow.idles(20);

  ModelConfig config;
  config.keep_merged = true;
  Model model(config);
  model.add_link_stream(0, fast.codes, 0);
  model.add_link_stream(1, slow.codes, 0);
  model.finish();

  std::vector<LaneEvent> lane_one;
  for (const LaneEvent& event : model.lane_events())
    if (event.lane == 1 && event.type != LaneEventType::flush) lane_one.push_back(event);
  CHECK(lane_one.size() == 5);
  CHECK(lane_one[2].type == LaneEventType::leave && lane_one[2].cause == LossCause::late_lane);
  CHECK(lane_one[3].type == LaneEventType::join && lane_one[3].time == static_cast<ExtTime>((frozen + 2) * 256));
  CHECK(lane_one[4].type == LaneEventType::complete && lane_one[4].time == static_cast<ExtTime>(after * 256));

  // lane 1 merged its markers of slots 0 to 2 and 16 (the marker ends before the
  // cutting single) and the completing one of slot 20; the markers that repeat the time
  // of the one before are dropped at the lane
  unsigned merged = 0;
  for (const MergedRecord& record : model.merged()) merged += record.item.module == 1;
  CHECK(merged == 3 + 1 + 1);

  // register limit
  ModelConfig high;
  high.link.late_lane_fine = kLagLimitMax + 1;
  bool refused = false;
  try {
    Model rejected(high);
  } catch (const std::runtime_error&) {
    refused = true;
  }
  CHECK(refused);
  high.link.late_lane_fine = kLagLimitMax;
  Model accepted_model(high);
  CaseConfig case_config;
  apply_setting(case_config, "lag_limit_ns", "12000");
  CHECK(case_config.model.link.late_lane_fine == kLagLimitMax);
  refused = false;
  try {
    apply_setting(case_config, "lag_limit_ns", "12001");
  } catch (const std::runtime_error&) {
    refused = true;
  }
  CHECK(refused);
  return true;
}

// markers and tokens close windows as singles do
bool test_marker_closes(bool planted, std::string& why) {
  const uint16_t tau = 128;
  {
    Model model(window_config(tau));
    ExtTime t0 = 1000000;
    run_steps(model, {{t0, 0, true, 0}, {t0 + tau, 3, false, 0}, {t0 + tau + (planted ? 0 : 1), 8, false, 0}});
    CHECK(monitors(model).openers == 1 && monitors(model).empty_openers == 1);
  }

  // at the link level the item that closes a window is its first item beyond
  // tau, and at a low rate that is mostly a marker
  GenConfig gen;
  gen.duration_ns = 40000;
  gen.single_rate.fill(2e5);
  gen.pair_rate = 2e5;
  Generator generator(gen);
  LinkRun run = generator.generate_links();
  ModelConfig config = window_config(tau);
  config.keep_merged = true;
  Model model(config);
  std::vector<std::pair<ExtTime, size_t>> closes;
  model.on_opener = [&](const OpenerInfo& info) { closes.push_back({info.time, model.merged().size() - 1}); };
  for (const LinkStream& stream : run.links) model.add_link_stream(stream.link, stream.codes, stream.phase_ps);
  model.finish();
  const std::vector<MergedRecord>& merged = model.merged();
  size_t by_marker = 0;
  size_t position = 0;
  for (const auto& close : closes) {
    while (position < merged.size() && !(merged[position].item.single && merged[position].item.ext() == close.first))
      ++position;
    CHECK(position < close.second);
    for (size_t i = position + 1; i < close.second; ++i) CHECK(merged[i].item.ext() - close.first <= tau);
    const MergedItem& closer = merged[close.second].item;
    CHECK(closer.ext() - close.first > tau);
    if (!closer.single) {
      // no energy window, so every item that is not a single is a marker
      CHECK(closer.ext() % 256 == 0);
      ++by_marker;
    }
  }
  CHECK(closes.size() > 100 && by_marker > closes.size() / 2);
  return true;
}

// flush at the merged level: the window closes with the members it has, the
// packet closes, the delay line and the delayed window state are dropped
bool test_flush_merged(bool planted, std::string& why) {
  const uint16_t tau = 128;
  const uint32_t delay = 10000;
  ModelConfig config = window_config(tau);
  config.settings.delay = delay;
  ExtTime t0 = 1000000;
  {
    Model model(config);
    model.push_merged(live_single(t0, 5));
    model.push_merged(token(t0 + 5000, 5));
    model.push_merged(live_single(t0 + delay + 10, 0));
    if (!planted) model.push_flush();
    model.push_merged(live_single(t0 + delay + 60, 3));
    model.push_merged(token(t0 + delay + 5000, 3));
    model.finish();
    const std::vector<OpenerInfo>& openers = model.openers();
    CHECK(openers.size() == 3);
    CHECK(openers[1].time == t0 + delay + 10 && openers[1].record.empty && !openers[1].clear);
    CHECK(openers[2].time == t0 + delay + 60 && openers[2].clear && openers[2].delayed_count == 0);
    CHECK(monitors(model).flushes == 1 && monitors(model).delay_line_flushed == 1);
  }
  {
    // without the flush the four singles would form one multiple
    Model model(config);
    model.push_merged(live_single(t0, 0, 1));
    model.push_merged(live_single(t0 + 10, 8, 2));
    model.push_flush();
    model.push_merged(live_single(t0 + 20, 9, 3));
    model.push_merged(live_single(t0 + 25, 1, 4));
    model.push_merged(token(t0 + 100000, 0));
    model.finish();
    CHECK(monitors(model).prompts == 2 && monitors(model).multiples == 0);
    CHECK(model.packets().size() == 2 && model.packets()[0].events.size() == 1);
    CHECK(monitors(model).delay_line_flushed == 2);
  }
  return true;
}

// delay line entries not released by the last item before a flush
uint64_t held_at(const std::vector<MergedRecord>& merged, size_t end, uint32_t delay) {
  const MergedItem& last = merged[end - 1].item;
  uint64_t held = 0;
  for (size_t i = 0; i < end; ++i) {
    const MergedItem& item = merged[i].item;
    if (item.single && !ext_key_before(item.ext() + delay, item.module, last.ext(), last.module)) ++held;
  }
  return held;
}

FrameMonitors sum_monitors(const Model& model) {
  FrameMonitors sum;
  for (const FrameResult& frame : model.frames()) {
    const FrameMonitors& m = frame.monitors;
    sum.openers += m.openers;
    sum.prompts += m.prompts;
    sum.increments += m.increments;
    sum.flushes += m.flushes;
    sum.delay_line_flushed += m.delay_line_flushed;
    for (unsigned l = 0; l < kModules; ++l) {
      sum.singles[l] += m.singles[l];
      sum.late[l] += m.late[l];
      sum.dead_ticks[l] += m.dead_ticks[l];
    }
  }
  return sum;
}

// every link lost: the front is unset and the next items follow a flush, for a
// short outage and for one across a 100 ms jump of data time
bool test_full_outage(bool planted, std::string& why) {
  for (bool jump : {false, true}) {
    GenConfig gen;
    gen.duration_ns = 50000;
    gen.single_rate.fill(2e6);
    gen.pair_rate = 1e6;
    for (unsigned l = 0; l < kModules; ++l)
      if (!(planted && l == 7)) gen.outages.push_back({l, 20000, 24000, OutageMode::silent});
    if (jump) gen.jumps.push_back({22000, 1e8});
    Generator generator(gen);
    LinkRun run = generator.generate_links();

    ModelConfig config;
    config.settings.delay = 32000;
    config.keep_merged = true;
    config.acquisition_start = static_cast<int64_t>(gen.time_origin_ns / 8);
    Model predicted(config);
    for (const LinkStream& stream : run.links) predicted.add_link_stream(stream.link, stream.codes, stream.phase_ps);
    predicted.finish();

    // one flush, after every lane has left and before any lane is back
    const std::vector<LaneEvent>& events = predicted.lane_events();
    size_t flush = SIZE_MAX;
    for (size_t i = 0; i < events.size(); ++i)
      if (events[i].type == LaneEventType::flush) {
        CHECK(flush == SIZE_MAX);
        flush = i;
      }
    CHECK(flush != SIZE_MAX);
    unsigned leaves = 0;
    for (size_t i = 0; i < flush; ++i) leaves += events[i].type == LaneEventType::leave;
    CHECK(leaves == kModules && events[flush + 1].type == LaneEventType::join);

    // the flush drops what the delay line held after the last item before it
    const std::vector<MergedRecord>& merged = predicted.merged();
    size_t end = 0;
    while (end < merged.size() && merged[end].item.ext() <= events[flush].time) ++end;
    CHECK(end > 0 && end < merged.size() && merged[end - 1].item.ext() == events[flush].time);
    FrameMonitors sum = sum_monitors(predicted);
    CHECK(sum.flushes == 1 && sum.delay_line_flushed == held_at(merged, end, config.settings.delay));
    CHECK(sum.delay_line_flushed > 10);
    if (jump) CHECK(merged[end].item.ext() - merged[end - 1].item.ext() > (ExtTime{1} << 31));

    // the reported events give the same result
    Model injected(config);
    for (const LinkStream& stream : run.links) injected.add_link_stream(stream.link, stream.codes, stream.phase_ps);
    injected.set_lane_events(events);
    injected.finish();
    FrameMonitors other = sum_monitors(injected);
    CHECK(other.flushes == 1 && other.delay_line_flushed == sum.delay_line_flushed);
    CHECK(other.singles == sum.singles && other.dead_ticks == sum.dead_ticks && other.late == sum.late);
    CHECK(injected.prompts().size() == predicted.prompts().size());
    for (size_t i = 0; i < predicted.prompts().size(); ++i)
      CHECK(injected.prompts()[i].prompt.event == predicted.prompts()[i].prompt.event);
  }
  return true;
}

// an injected flush replays a core reset: the lanes leave at its time and come
// back through join and complete events
bool test_flush_event(bool planted, std::string& why) {
  GenConfig gen;
  gen.duration_ns = 60000;
  gen.single_rate.fill(2e6);
  gen.pair_rate = 1e6;
  Generator generator(gen);
  LinkRun run = generator.generate_links();
  ModelConfig config;
  config.settings.delay = 32000;
  config.keep_merged = true;
  config.acquisition_start = static_cast<int64_t>(gen.time_origin_ns / 8);
  Model clean(config);
  for (const LinkStream& stream : run.links) clean.add_link_stream(stream.link, stream.codes, stream.phase_ps);
  clean.finish();
  const std::vector<MergedRecord>& reference = clean.merged();
  ExtTime reset = reference[reference.size() / 2].item.ext();

  // every lane rejoins at its first marker 2 us after the reset and completes
  // at the last of those markers
  std::vector<LaneEvent> events = clean.lane_events();
  LaneEvent flush_event;
  flush_event.type = LaneEventType::flush;
  flush_event.time = reset;
  if (!planted) events.push_back(flush_event);
  std::vector<std::pair<ExtTime, unsigned>> rejoin;
  for (unsigned l = 0; l < kModules; ++l)
    for (const FifoRecord& record : clean.fifo_items()[l])
      if (record.item.kind == FifoKind::marker &&
          static_cast<ExtTime>(record.item.marker_coarse) * 256 > reset + 64000) {
        rejoin.push_back({static_cast<ExtTime>(record.item.marker_coarse) * 256, l});
        break;
      }
  CHECK(rejoin.size() == kModules);
  std::sort(rejoin.begin(), rejoin.end());
  ExtTime back = rejoin.back().first;
  for (const auto& lane : rejoin) events.push_back({LaneEventType::join, lane.second, lane.first, LossCause::timeout});
  for (const auto& lane : rejoin) events.push_back({LaneEventType::complete, lane.second, back, LossCause::timeout});

  // through the events file
  std::string path = (std::filesystem::temp_directory_path() / "unit_tests_flush_events.txt").string();
  {
    std::ofstream file(path);
    write_lane_events(file, events);
  }
  std::vector<LaneEvent> read = read_lane_events(path);
  std::filesystem::remove(path);
  CHECK(read.size() == events.size());

  Model model(config);
  for (const LinkStream& stream : run.links) model.add_link_stream(stream.link, stream.codes, stream.phase_ps);
  model.set_lane_events(read);
  model.finish();

  // the items up to the reset as before, then nothing until every lane is back
  const std::vector<MergedRecord>& merged = model.merged();
  size_t end = 0;
  while (end < merged.size() && merged[end].item.ext() <= reset) {
    CHECK(merged[end].item.ext() == reference[end].item.ext() && merged[end].item.module == reference[end].item.module);
    ++end;
  }
  CHECK(end == reference.size() / 2 + 1 || reference[end].item.ext() == reset);
  CHECK(end < merged.size() && merged[end].item.ext() >= back);
  size_t same = 0;
  while (same < reference.size() && reference[same].item.ext() < back) ++same;
  for (size_t i = end; i < merged.size() && same < reference.size(); ++i, ++same)
    CHECK(merged[i].item.ext() == reference[same].item.ext() && merged[i].item.module == reference[same].item.module);

  FrameMonitors sum = sum_monitors(model);
  FrameMonitors before = sum_monitors(clean);
  CHECK(sum.flushes == 1 && sum.delay_line_flushed == held_at(merged, end, config.settings.delay));
  for (unsigned l = 0; l < kModules; ++l)
    CHECK(sum.dead_ticks[l] - before.dead_ticks[l] == static_cast<uint64_t>(coarse_of(back) - coarse_of(reset)));
  return true;
}

}  // namespace

int main(int argc, char** argv) {
  bool planted = argc > 1 && std::strcmp(argv[1], "--planted") == 0;
  std::vector<Test> tests = {
      {"8b10b round trip", test_8b10b},     {"crc check values", test_crc},
      {"payload packing", test_packing},    {"time order", test_order},
      {"pair index table", test_pairs},     {"bin map and bank hash", test_banks},
      {"coincidence window", test_window},  {"delayed-window estimator", test_estimator},
      {"list-mode packets", test_packets},  {"sweep, peaks and solver", test_sweep},
      {"peak order and ties", test_peak_rules}, {"solver arithmetic and status", test_solver_rules},
      {"significance test", test_significance}, {"solver tree start and reference", test_solver_tree},
      {"solver offset change and flag", test_solver_marks}, {"exposure and result codes", test_exposure},
      {"half logs of the model's frames", test_half_logs},
      {"integer solver against double", test_solver_against_double},
      {"injected lane events", test_lane_events}, {"link level path", test_link_path},
      {"link receiver", test_receiver},     {"generator framing", test_generator_framing},
      {"conditioning", test_conditioning},  {"estimator against the rules", test_estimator_reference},
      {"delayed key tie", test_delayed_tie}, {"delay change", test_delay_change},
      {"late lane and lag limit", test_lag_limit}, {"cut for lag at the view", test_cut_at_view}, {"markers close windows", test_marker_closes},
      {"flush at the merged level", test_flush_merged}, {"flush after a full outage", test_full_outage},
      {"injected flush event", test_flush_event}, {"settings schedule", test_settings_schedule},
  };
  unsigned passed = 0;
  unsigned failed = 0;
  for (const Test& test : tests) {
    std::string why;
    bool ok = false;
    try {
      ok = test.run(planted, why);
    } catch (const std::exception& error) {
      why = std::string("exception: ") + error.what();
    }
    if (ok) {
      ++passed;
      std::printf("pass  %s\n", test.name);
    } else {
      ++failed;
      std::printf("FAIL  %s: %s\n", test.name, why.c_str());
    }
  }
  std::printf("%u passed, %u failed\n", passed, failed);
  return failed ? 1 : 0;
}
