#include <algorithm>
#include <chrono>
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <filesystem>
#include <fstream>
#include <functional>
#include <limits>
#include <map>
#include <memory>
#include <set>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "Vtb_top.h"
#include "Vtb_top__Dpi.h"
#include "svdpi.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include "config.h"
#include "formats.h"
#include "generator.h"
#include "model.h"
#include "registers.h"
#include "rgmii_host.h"
#include "service.h"
#include "streams.h"

namespace {

int g_argc = 0;
char** g_argv = nullptr;

constexpr int64_t kNs = 1000;
constexpr int64_t kUs = 1000 * kNs;
constexpr int64_t kCharPs = pet::kCharPs;
constexpr double kDelayTapPs = 25;  // DELAYF model tap
constexpr double kBitPs = 2000;

// domains in the reset register
const char* const kDomains[] = {"link_left", "link_right", "core", "sram", "eth"};

int domain_bit(const std::string& name) {
  for (int i = 0; i < 5; ++i)
    if (name == kDomains[i]) return i;
  throw std::runtime_error("unknown domain " + name);
}

std::vector<std::string> split(const std::string& text) {
  std::istringstream stream(text);
  std::vector<std::string> words;
  std::string word;
  while (stream >> word) words.push_back(word);
  return words;
}

std::string trim(const std::string& text) {
  size_t begin = text.find_first_not_of(" \t\r");
  if (begin == std::string::npos) return "";
  size_t end = text.find_last_not_of(" \t\r");
  return text.substr(begin, end - begin + 1);
}

std::string hex(uint64_t value) {
  char text[24];
  std::snprintf(text, sizeof text, "0x%" PRIx64, value);
  return text;
}

// a control character by its name, K28.5 for example
uint8_t control_character(const std::string& name) {
  unsigned x = 0;
  unsigned y = 0;
  char extra = 0;
  if (std::sscanf(name.c_str(), "K%u.%u%c", &x, &y, &extra) != 2 || x > 31 || y > 7 ||
      !pet::valid_control(static_cast<uint8_t>(x | y << 5)))
    throw std::runtime_error("not a control character: " + name);
  return static_cast<uint8_t>(x | y << 5);
}

// test settings

struct Action {
  double at_us = 0;
  std::vector<std::string> words;
  bool done = false;
};

struct Options {
  std::string gain_load = "backdoor";  // backdoor, ethernet or none
  std::vector<unsigned> gain_ethernet;  // modules whose whole table goes over Ethernet
  unsigned gain_sample = 32;           // entries also written and read back over Ethernet
  unsigned gain_first = 0;             // crystals of each module loaded by gain_load = ethernet
  unsigned gain_last = pet::kCrystals - 1;
  double drift_ps_per_us = 1;
  double drift_span_ps = 600;
  double preamble_us = 150;
  int jitter_ps = 0;
  int64_t rx_period_ps = 7999;
  unsigned readout_bins = 256;
  double latency_limit_us = 20;
  double tail_us = 25;
  double poll_us = 4;
  double max_us = 20000;
  double trailing_idle_us = 2.4;
  bool hardware_events = true;
  bool wait_initialized = true;
  int sram_seed = 12345;
  std::vector<Action> actions;
  std::map<int, std::vector<std::string>> readout_actions;
  std::map<int, std::vector<std::string>> boundary_actions;
  std::vector<std::vector<std::string>> expects;
  // service image and the service loop
  std::string solved_offsets_out;
  std::string offsets_from;
  unsigned prompt_peak_step = 0;
  int recovery_frame = -1;         // the frame whose analysis must recover the planted offsets
  double acknowledge_delay_us = 0;  // a host slow to acknowledge a half it has read
  double sweep_watch_us = 100;      // period of the sweep's loss and queue level log
  std::vector<unsigned> unsolved;  // modules that the case leaves without a valid pair
  struct Quiet {
    unsigned link;
    double start_us;
    double end_us;
  };
  std::vector<Quiet> quiet;
  // directed checks at the pins, besides the comparison with the model
  std::vector<std::string> directed;
  bool traffic = true;
  double phy_reset_hold_us = 0;
  struct Freeze {
    unsigned link;
    double start_us;
  };
  std::vector<Freeze> freeze;
  struct Cut {
    unsigned link;
    std::string name;
    uint8_t by;
    unsigned count;
  };
  std::vector<Cut> cuts;
  struct RejoinFrozen {
    unsigned link;
    double start_us;
    double gap_us;
  };
  std::vector<RejoinFrozen> rejoin_frozen;
  struct FrameLog {
    uint32_t frame;
    uint32_t flags;
    int64_t start;
  };
  std::vector<FrameLog> frame_logs;
};

struct TopCase {
  std::string name;
  pet::CaseConfig config;
  Options options;
};

void apply_option(Options& options, const std::string& key, const std::string& value) {
  if (key == "gain_load") options.gain_load = value;
  else if (key == "gain_sample") options.gain_sample = static_cast<unsigned>(std::stoul(value));
  else if (key == "gain_crystals") {
    std::vector<std::string> words = split(value);
    if (words.size() != 2) throw std::runtime_error("gain_crystals = FIRST LAST");
    options.gain_first = static_cast<unsigned>(std::stoul(words[0]));
    options.gain_last = static_cast<unsigned>(std::stoul(words[1]));
    if (options.gain_first > options.gain_last || options.gain_last >= pet::kCrystals)
      throw std::runtime_error("gain_crystals needs FIRST <= LAST < 2048");
  } else if (key == "gain_ethernet")
    for (const std::string& word : split(value)) options.gain_ethernet.push_back(static_cast<unsigned>(std::stoul(word)));
  else if (key == "drift_ps_per_us") options.drift_ps_per_us = std::stod(value);
  else if (key == "drift_span_ps") options.drift_span_ps = std::stod(value);
  else if (key == "preamble_us") options.preamble_us = std::stod(value);
  else if (key == "jitter_ps") options.jitter_ps = std::stoi(value);
  else if (key == "rx_period_ps") options.rx_period_ps = std::stoll(value);
  else if (key == "readout_bins") options.readout_bins = static_cast<unsigned>(std::stoul(value));
  else if (key == "latency_limit_us") options.latency_limit_us = std::stod(value);
  else if (key == "tail_us") options.tail_us = std::stod(value);
  else if (key == "poll_us") options.poll_us = std::stod(value);
  else if (key == "max_us") options.max_us = std::stod(value);
  else if (key == "trailing_idle_us") options.trailing_idle_us = std::stod(value);
  else if (key == "events") options.hardware_events = value == "hardware";
  else if (key == "wait_initialized") options.wait_initialized = value == "on";
  else if (key == "sram_seed") options.sram_seed = std::stoi(value);
  else if (key == "at") {
    std::vector<std::string> words = split(value);
    if (words.size() < 2) throw std::runtime_error("at = TIME_US ACTION ...");
    Action action;
    action.at_us = std::stod(words[0]);
    action.words.assign(words.begin() + 1, words.end());
    options.actions.push_back(action);
  } else if (key == "at_readout" || key == "at_boundary") {
    std::vector<std::string> words = split(value);
    if (words.size() < 2) throw std::runtime_error(key + " = INDEX ACTION ...");
    std::vector<std::string> rest(words.begin() + 1, words.end());
    (key == "at_readout" ? options.readout_actions : options.boundary_actions)[std::stoi(words[0])] = rest;
  } else if (key == "quiet") {
    std::vector<std::string> words = split(value);
    if (words.size() != 3) throw std::runtime_error("quiet = LINK START_US END_US");
    options.quiet.push_back({static_cast<unsigned>(std::stoul(words[0])), std::stod(words[1]), std::stod(words[2])});
  } else if (key == "solved_offsets_out") {
    options.solved_offsets_out = value;
  } else if (key == "offsets_from") {
    options.offsets_from = value;
  } else if (key == "recovery_frame") {
    options.recovery_frame = std::stoi(value);
  } else if (key == "sweep_watch_us") {
    options.sweep_watch_us = std::stod(value);
  } else if (key == "acknowledge_delay_us") {
    options.acknowledge_delay_us = std::stod(value);
  } else if (key == "unsolved") {
    for (const std::string& word : split(value)) options.unsolved.push_back(static_cast<unsigned>(std::stoul(word)));
  } else if (key == "prompt_peak_step") {
    options.prompt_peak_step = static_cast<unsigned>(std::stoul(value));
  } else if (key == "directed") {
    for (const std::string& word : split(value)) {
      if (word != "register_decode" && word != "phy_reset" && word != "eth_registers" && word != "sweep_board_reset")
        throw std::runtime_error("unknown directed check " + word);
      options.directed.push_back(word);
    }
  } else if (key == "traffic") {
    if (value != "on" && value != "off") throw std::runtime_error("traffic = on|off");
    options.traffic = value == "on";
  } else if (key == "phy_reset_hold_us") {
    options.phy_reset_hold_us = std::stod(value);
  } else if (key == "freeze") {
    std::vector<std::string> words = split(value);
    if (words.size() != 2) throw std::runtime_error("freeze = LINK START_US");
    options.freeze.push_back({static_cast<unsigned>(std::stoul(words[0])), std::stod(words[1])});
  } else if (key == "cut") {
    std::vector<std::string> words = split(value);
    if (words.size() != 3) throw std::runtime_error("cut = LINK CHARACTER COUNT");
    unsigned link = static_cast<unsigned>(std::stoul(words[0]));
    if (link >= pet::kModules) throw std::runtime_error("cut: no link " + words[0]);
    options.cuts.push_back({link, words[1], control_character(words[1]), static_cast<unsigned>(std::stoul(words[2]))});
  } else if (key == "rejoin_frozen") {
    std::vector<std::string> words = split(value);
    if (words.size() != 3) throw std::runtime_error("rejoin_frozen = LINK START_US GAP_US");
    options.rejoin_frozen.push_back(
        {static_cast<unsigned>(std::stoul(words[0])), std::stod(words[1]), std::stod(words[2])});
  } else if (key == "frame_log") {
    std::vector<std::string> words = split(value);
    if (words.size() != 2 && words.size() != 3) throw std::runtime_error("frame_log = FRAME FLAGS [START]");
    options.frame_logs.push_back({static_cast<uint32_t>(std::stoul(words[0], nullptr, 0)),
                                  static_cast<uint32_t>(std::stoul(words[1], nullptr, 0)),
                                  words.size() == 3 ? std::stoll(words[2], nullptr, 0) : -1});
  } else if (key == "expect") {
    std::vector<std::string> words = split(value);
    if (words.size() != 3) throw std::runtime_error("expect = NAME OP VALUE");
    options.expects.push_back(words);
  } else {
    throw std::runtime_error("unknown testbench key " + key);
  }
}

// CASE.cfg holds the generator and model settings; CASE.bench next to it, when present,
// holds the testbench's own settings as key = value lines
TopCase load_case(const std::string& path, const std::vector<std::string>& overrides) {
  TopCase result;
  result.name = std::filesystem::path(path).stem().string();
  result.config = pet::load_case(path);
  std::string bench = (std::filesystem::path(path).parent_path() / (result.name + ".bench")).string();
  std::ifstream file(bench);
  std::string line;
  int number = 0;
  while (file && std::getline(file, line)) {
    ++number;
    size_t hash = line.find('#');
    if (hash != std::string::npos) line.erase(hash);
    line = trim(line);
    if (line.empty()) continue;
    size_t equal = line.find('=');
    if (equal == std::string::npos) throw std::runtime_error(bench + ":" + std::to_string(number) + ": no '='");
    try {
      apply_option(result.options, trim(line.substr(0, equal)), trim(line.substr(equal + 1)));
    } catch (const std::exception& error) {
      throw std::runtime_error(bench + ":" + std::to_string(number) + ": " + error.what());
    }
  }
  for (const std::string& text : overrides) {
    size_t equal = text.find('=');
    if (equal == std::string::npos) throw std::runtime_error("--set needs key=value");
    std::string key = text.substr(0, equal);
    if (key.compare(0, 6, "bench.") == 0) apply_option(result.options, key.substr(6), text.substr(equal + 1));
    else pet::apply_setting(result.config, key, text.substr(equal + 1));
  }
  // offset registers solved by an earlier service run
  if (!result.options.offsets_from.empty())
    for (const std::string& setting : service::read_solved_offsets(result.options.offsets_from)) {
      size_t equal = setting.find('=');
      pet::apply_setting(result.config, setting.substr(0, equal), setting.substr(equal + 1));
    }
  return result;
}

// results

struct Tally {
  int passed = 0;
  int failed = 0;
  int printed = 0;
  std::vector<std::string> notes;

  void check(bool condition, const std::string& message) {
    if (condition) {
      ++passed;
      return;
    }
    ++failed;
    if (printed++ < 100) std::printf("FAIL %s\n", message.c_str());
  }
  void pass(int count = 1) { passed += count; }
  void note(const std::string& message) {
    std::printf("note %s\n", message.c_str());
    notes.push_back(message);
  }
};

// simulation

class Bench {
 public:
  explicit Bench(const Options& options)
      : context_(std::make_unique<VerilatedContext>()),
        top_(std::make_unique<Vtb_top>(context_.get(), "top")),
        phy({&top_->rgmii_rxc, &top_->rgmii_rx_ctl, &top_->rgmii_rxd, &top_->rgmii_txc, &top_->rgmii_tx_ctl,
             &top_->rgmii_txd},
            options.rx_period_ps, 3100),
        host(phy, [this](int64_t ps) { advance(ps); }) {
    top_->board_reset_n = 0;
    context_->time(0);
    context_->commandArgs(g_argc, g_argv);
    top_->eval();
    svSetScope(svGetScopeFromName("top.tb_top"));
    wall_start_ = std::chrono::steady_clock::now();
  }

  ~Bench() { top_->final(); }

  Vtb_top* top() { return top_.get(); }
  VerilatedContext* context() { return context_.get(); }
  int64_t now() const { return now_; }

  void advance(int64_t duration) {
    int64_t end = now_ + duration;
    for (;;) {
      int64_t next = phy.next_event();
      if (top_->eventsPending()) next = std::min<int64_t>(next, static_cast<int64_t>(top_->nextTimeSlot()));
      if (next > end) break;
      if (next > now_) {
        now_ = next;
        context_->time(static_cast<uint64_t>(now_));
      }
      phy.drive(now_);
      top_->eval();
      phy.sample(now_);
      watch_pins();
      if (context_->gotFinish()) throw std::runtime_error("$finish called");
    }
    now_ = end;
    context_->time(static_cast<uint64_t>(now_));
  }

  // frame_pulse rises at every committed boundary, link_led follows each lane in the merge
  void watch_pins() {
    uint8_t pulse = top_->frame_pulse;
    if (pulse && !last_pulse_) frame_pulses.push_back(now_);
    last_pulse_ = pulse;
    uint8_t error = top_->error_led;
    if (error != last_error_) (error ? error_rises : error_falls).push_back(now_);
    last_error_ = error;
    uint16_t leds = top_->link_led;
    if (leds != last_leds_) {
      for (unsigned link = 0; link < 16; ++link)
        if (((leds ^ last_leds_) >> link) & 1) (((leds >> link) & 1) ? led_rises : led_falls)[link].push_back(now_);
      last_leds_ = leds;
    }
  }

  std::vector<int64_t> frame_pulses;
  std::array<std::vector<int64_t>, 16> led_rises;
  std::array<std::vector<int64_t>, 16> led_falls;
  std::vector<int64_t> error_rises;
  std::vector<int64_t> error_falls;

  double wall_seconds() const {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start_).count();
  }

 private:
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vtb_top> top_;
  int64_t now_ = 0;
  uint8_t last_pulse_ = 0;
  uint16_t last_leds_ = 0;
  uint8_t last_error_ = 0;
  std::chrono::steady_clock::time_point wall_start_;

 public:
  eth_sim::RgmiiPhy phy;
  eth_sim::EthHost host;
};

// register access over Ethernet; a register that pet_top lacks fails the test once

class Device {
 public:
  Device(Bench& bench, Tally& tally) : bench_(bench), tally_(tally) {}

  bool available(const top::Register& reg) {
    if (top::present(reg)) return true;
    if (missing_.insert(reg.name).second) tally_.check(false, std::string("register ") + reg.name + " is not in the map");
    return false;
  }

  bool write(uint32_t address, uint32_t value, const std::string& what) {
    ++writes;
    bool ok = bench_.host.register_write(address, value);
    tally_.check(ok, "write of " + what + " at " + hex(address));
    return ok;
  }

  bool read(uint32_t address, uint32_t& value, const std::string& what) {
    ++reads;
    bool ok = bench_.host.register_read(address, value);
    tally_.check(ok, "read of " + what + " at " + hex(address));
    return ok;
  }

  bool write(const top::Register& reg, uint32_t value) {
    return available(reg) && write(reg.address, value, reg.name);
  }

  bool read(const top::Register& reg, uint32_t& value) { return available(reg) && read(reg.address, value, reg.name); }

  // the word read, or 0xDEADBEEF when the read failed, which the tally has already counted
  uint32_t value(uint32_t address, const std::string& what) {
    uint32_t word = 0xDEADBEEF;
    read(address, word, what);
    return word;
  }

  uint32_t value(const top::Register& reg) {
    uint32_t word = 0xDEADBEEF;
    read(reg, word);
    return word;
  }

  int reads = 0;
  int writes = 0;

 private:
  Bench& bench_;
  Tally& tally_;
  std::set<std::string> missing_;
};

// what the hardware reported

struct HalfRecord {
  int index = 0;
  int half = 0;
  uint32_t frame = 0;
  uint8_t flags = 0;
  uint64_t boundary = 0;
  int64_t ready_ps = 0;
  std::map<uint32_t, uint32_t> bins;  // bin g, count
  int parity_errors = 0;
  int ethernet_mismatches = 0;
  bool reset_in_readout = false;
  std::map<uint32_t, uint32_t> sweep_bins;  // service image, read over Ethernet
  bool sweep_read = false;
  service::HwSolution solution;
  bool analysed = false;
};

struct HwPacket {
  unsigned lane = 0;
  bool good = false;
  unsigned count = 0;
  uint64_t coarse = 0;
  int64_t end_ps = 0;
  unsigned epoch = 0;
  std::vector<uint64_t> events;
};

struct ResetRecord {
  std::string domain;
  int64_t start_ps = 0;
};

struct Truth {
  struct Single {
    int64_t char_index;
    pet::ExtTime stamp;
  };
  // {module, crystal} -> singles of that crystal
  std::map<std::pair<unsigned, unsigned>, std::vector<Single>> singles;
};

std::vector<uint16_t> with_trailing_idles(const std::vector<uint16_t>& codes, unsigned pairs) {
  std::vector<uint16_t> out = codes;
  int disparity = -1;
  for (uint16_t code : codes) pet::decode_8b10b(code, disparity);
  // the driver starts its own idles at negative disparity
  for (unsigned i = 0; i < pairs; ++i) {
    out.push_back(pet::encode_8b10b(pet::kK28_5, true, disparity));
    out.push_back(pet::encode_8b10b(pet::kD16_2, false, disparity));
  }
  if (disparity > 0) out.push_back(pet::encode_8b10b(pet::kK28_5, true, disparity));
  return out;
}

// idle characters that the link format puts after every marker
constexpr unsigned kMarkerIdles = 8;

// every marker from character first on is followed by its idle characters, or by the end
bool marker_idle_kept(const std::vector<uint16_t>& codes, size_t first) {
  std::vector<pet::Decoded> decoded(codes.size());
  int disparity = -1;
  for (size_t i = 0; i < codes.size(); ++i) decoded[i] = pet::decode_8b10b(codes[i], disparity);
  for (size_t i = first; i < codes.size(); ++i) {
    if (!decoded[i].control || decoded[i].value != pet::kK28_2) continue;
    for (size_t k = i + pet::kMarkerChars; k < std::min(codes.size(), i + pet::kMarkerChars + kMarkerIdles); ++k) {
      bool comma = (k - i - pet::kMarkerChars) % 2 == 0;
      if (decoded[k].control != comma || decoded[k].value != (comma ? pet::kK28_5 : pet::kD16_2)) return false;
    }
  }
  return true;
}

// frames that a control character cuts, with the characters of a frame counted as the model
// counts them
unsigned cut_frames_in(const std::vector<uint16_t>& codes) {
  unsigned cuts = 0;
  unsigned remaining = 0;
  int disparity = -1;
  for (uint16_t code : codes) {
    pet::Decoded decoded = pet::decode_8b10b(code, disparity);
    if (decoded.status == pet::DecodeStatus::ok && decoded.control) {
      cuts += remaining > 0;
      remaining = decoded.value == pet::kK28_1 ? pet::kSingleChars - 1
                : decoded.value == pet::kK28_2 ? pet::kMarkerChars - 1
                                               : 0;
    } else if (remaining > 0) {
      --remaining;
    }
  }
  return cuts;
}

// the concentrator sends idle only over [first, last), as when it stops sending frames but
// keeps the line; the span grows by a character when needed to meet the disparity that follows
void quiet_span(std::vector<uint16_t>& codes, size_t first, size_t last) {
  last = std::min(last, codes.size());
  if (first >= last) return;
  std::vector<int> before(codes.size() + 1);
  int disparity = -1;
  for (size_t i = 0; i < codes.size(); ++i) {
    before[i] = disparity;
    pet::decode_8b10b(codes[i], disparity);
  }
  before[codes.size()] = disparity;
  while (last < codes.size() && (((last - first) % 2 == 1) != (before[first] != before[last]))) ++last;
  disparity = before[first];
  for (size_t i = first; i < last; ++i) {
    bool comma = (i - first) % 2 == 0;
    codes[i] = pet::encode_8b10b(comma ? pet::kK28_5 : pet::kD16_2, comma, disparity);
  }
}

class Run {
 public:
  Run(const TopCase& test, const std::string& output, const std::string& self_check)
      : test_(test), options_(test.options), output_(output), self_check_(self_check) {}

  int execute();

 private:
  void prepare_streams();
  void reset_board();
  void configure();
  void load_gains();
  void wait_initialized();
  void start();
  void start_links();
  void sweep_link_status(std::array<bool, pet::kModules>& locked);
  void check_preamble();
  void run_traffic();
  void finish();
  void compare();

  void perform(Action& action);
  void first_cycle(const std::string& domain);
  void raise_reset(const std::string& domain);
  void check_configuration_kept();
  void poll_readout();
  void acknowledge_half();
  void reset_during_readout(const std::vector<std::string>& words, HalfRecord& record);
  void poll_events();
  void poll_books();
  void poll_boundaries();
  void read_half_monitors(const HalfRecord& record);
  void compare_frame_monitors(const pet::Model& model);
  void compare_dead_time(const pet::Model& model);
  std::map<size_t, std::map<unsigned, pet::FrameMonitors>> unseen_singles(const pet::Model& model) const;
  void drain_packets();
  bool read_counters(std::map<std::string, uint64_t>& counters);

  void compare_packets(const pet::Model& model);
  void compare_bins(const pet::Model& model);
  void check_invalid_flags();
  void compare_counters(const pet::Model& model);
  void check_expectations();
  void measure_events(const pet::Model& model);
  uint64_t joined_singles(const pet::Model& model, unsigned lane) const;
  struct FirstJoin {
    bool in_preamble = false;
    bool exact = false;
    uint64_t frames_before = 0;
  };
  FirstJoin first_join(const pet::Model& model, unsigned lane) const;
  void check_preamble_joins(const pet::Model& model);
  bool in_loss_window(uint64_t coarse) const;

  // directed checks
  bool has_directed(const std::string& name) const {
    return std::find(options_.directed.begin(), options_.directed.end(), name) != options_.directed.end();
  }
  bool board_reset(double low_us);
  void freeze_streams();
  void cut_frames(unsigned pairs);
  void check_cut_frames(const pet::Model& model);
  void rejoin_frozen_streams();
  void check_register_clamps();
  void check_link_page();
  void check_unused_addresses();
  void check_phy_reset();
  uint32_t wait_phy_startup(const std::string& when);
  void check_eth_registers();
  bool read_peak_words(std::vector<uint32_t>& words);
  void check_sweep_board_reset();
  void check_clean_start();
  void check_error_led(bool lit);
  void check_armed(const std::vector<std::string>& words);
  void acknowledge_during_readout(HalfRecord& record);
  void check_frame_log(uint32_t half, const uint32_t (&word)[6]);
  void check_freeze();
  void check_rejoin_frozen();

  // service image
  bool service_image() const { return test_.config.model.image == pet::Image::service; }
  service::Checks checks();
  void configure_sweep();
  void run_sweep(bool run);
  void read_sweep(HalfRecord& record);
  void analyse(HalfRecord& record);
  void read_analysis(HalfRecord& record);
  void watch_sweep();
  void compare_service(const pet::Model& model);
  void check_prompt_peaks();

  void fabricate();
  double stream_start(unsigned link) const {
    return self_check_.empty() ? tb_stream_time_ps(static_cast<int>(link), 0) : 0.0;
  }

  const TopCase& test_;
  const Options& options_;
  std::string output_;
  std::string self_check_;
  Tally tally_;
  std::unique_ptr<Bench> bench_;
  std::unique_ptr<Device> device_;

  pet::LinkRun run_;
  std::array<std::vector<uint16_t>, pet::kModules> sent_;
  Truth truth_;
  std::array<uint64_t, pet::kModules> singles_sent_{};
  int64_t preamble_ps_ = 0;
  int64_t links_on_ps_ = 0;
  int64_t go_ps_ = 0;
  double go_wall_ = 0;
  int64_t streams_end_ps_ = 0;

  int next_half_ = 0;
  bool hold_acknowledge_ = false;
  int64_t acknowledge_due_ps_ = -1;
  int64_t last_watch_ps_ = 0;
  uint32_t watched_drops_ = 0;
  std::set<int> drop_next_readout_;
  std::vector<HalfRecord> halves_;
  std::vector<pet::LaneEvent> events_;
  std::vector<int64_t> boundaries_log_;
  std::map<uint32_t, int64_t> frame_finish_;
  std::map<uint32_t, uint32_t> frame_flags_;
  bool final_poll_ = false;
  bool events_read_ = false;
  bool boundaries_read_ = false;
  std::vector<HwPacket> packets_;
  std::vector<ResetRecord> resets_;
  std::vector<pet::SettingWrite> changes_;
  std::set<int> boundary_done_;
  pet::Settings start_settings_;
  bool start_settings_read_ = false;
  std::map<uint32_t, std::map<std::string, uint64_t>> frame_monitors_;
  uint32_t frames_closed_ = 0;
  std::map<uint32_t, std::array<uint32_t, pet::kModules>> dead_ticks_;  // by frame
  std::map<std::string, uint64_t> baseline_;
  std::map<std::string, uint64_t> final_;
  std::map<std::string, double> measured_;
  struct Tracking {
    bool seen = false;
    double first_phase_ps = 0;
    double phase_ps = 0;
    double eye_ps = 0;
    double eye_low_ps = 0;
    double eye_high_ps = 0;
  };
  std::array<Tracking, pet::kModules> tracking_;
  int64_t last_poll_ps_ = 0;
  std::string packet_file_;
  service::HwSolution solution_;
  int64_t board_release_ps_ = 0;
  std::vector<uint32_t> power_up_peaks_;
  struct Frozen {
    unsigned link;
    size_t first_char;
    uint64_t coarse;
  };
  std::vector<Frozen> frozen_;
  struct CutFrames {
    unsigned total = 0;
    unsigned present = 0;  // cut already in the stream as generated
    std::map<std::string, unsigned> by;
    std::vector<unsigned> bytes;
  };
  std::array<CutFrames, pet::kModules> cuts_;
  struct Rejoining {
    unsigned link;
    size_t quiet_char;
    size_t resume_char;
    uint64_t coarse;
  };
  std::vector<Rejoining> rejoining_;
  std::vector<int> frame_log_reads_;
};

void Run::prepare_streams() {
  pet::GenConfig gen = test_.config.gen;
  gen.preamble_ns = options_.preamble_us * 1000;
  pet::Generator generator(gen);
  run_ = generator.generate_links();
  preamble_ps_ = (run_.links[0].phase_ps % kCharPs + kCharPs) % kCharPs - run_.links[0].phase_ps;
  unsigned pairs = static_cast<unsigned>(std::ceil(options_.trailing_idle_us * kUs / (2.0 * kCharPs)));
  std::filesystem::create_directories(output_ + "/streams");
  for (const Options::Quiet& quiet : options_.quiet) {
    const pet::LinkStream& stream = run_.links[quiet.link];
    auto index = [&](double us) {
      return static_cast<size_t>(std::max(0.0, (us * kUs - static_cast<double>(stream.phase_ps)) / kCharPs));
    };
    quiet_span(run_.links[quiet.link].codes, index(quiet.start_us), index(quiet.end_us));
  }
  freeze_streams();
  rejoin_frozen_streams();
  cut_frames(pairs);
  for (unsigned link = 0; link < pet::kModules; ++link) {
    const pet::LinkStream& stream = run_.links[link];
    sent_[link] = with_trailing_idles(stream.codes, pairs);
    pet::LinkStream copy = stream;
    copy.codes = sent_[link];
    pet::write_link_stream(output_ + "/streams/" + pet::link_stream_name(link), copy);
    for (uint16_t code : sent_[link]) tb_stream_push(static_cast<int>(link), code);
  }
  pet::write_truth(output_ + "/streams/truth.txt", run_, test_.config.gen);
  for (const pet::TruthSingle& single : run_.singles)
    if (single.status == pet::SingleStatus::sent) {
      truth_.singles[{single.module, single.crystal}].push_back({single.char_index, single.stamp});
      ++singles_sent_[single.module];
    }

  // per-link phase, and a slow triangle drift whose slope differs from link to link
  for (unsigned link = 0; link < pet::kModules; ++link) {
    double phase = static_cast<double>((run_.links[link].phase_ps % kCharPs + kCharPs) % kCharPs);
    double slope = options_.drift_ps_per_us * (0.5 + 0.5 * ((link * 7) % 16) / 15.0);
    tb_link_setup(static_cast<int>(link), phase, slope, options_.drift_span_ps, options_.jitter_ps);
  }
}

void Run::reset_board() {
  tb_sram_fill(options_.sram_seed);
  bench_->advance(2 * kUs);
  if (options_.phy_reset_hold_us > 0) tb_phy_reset_hold(static_cast<int>(options_.phy_reset_hold_us * 1000));
  bench_->top()->board_reset_n = 1;
  board_release_ps_ = bench_->now();
  bench_->advance(3 * kUs);

  // the first answer may take a while, the clocks lock after the reset
  uint32_t id = 0;
  bool answered = false;
  for (int attempt = 0; attempt < 20 && !answered; ++attempt) {
    bench_->host.timeout_ps = 20 * kUs;
    answered = bench_->host.register_read(top::kId.address, id);
  }
  bench_->host.timeout_ps = 200 * kUs;
  tally_.check(answered, "no answer to the identification read after the board reset");
  uint32_t image = test_.config.model.image == pet::Image::service ? 1 : 0;
  tally_.check((id >> 16) == 0x5045 && ((id >> 8) & 0xFF) == image && (id & 0xFF) == test_.config.model.nfov_max,
               "identification " + hex(id));
  uint32_t status = 0;
  if (device_->read(top::kStatus, status)) tally_.check((status & 0xF) == 0xF, "pll locks " + hex(status));

  eth_sim::MacAddress mac{};
  bench_->host.send_arp(bench_->host.device_ip);
  tally_.check(bench_->host.wait_arp(mac, 50 * kUs) && mac == bench_->host.device_mac, "arp reply");
  std::printf("reset done at %.1f us\n", bench_->now() / 1e6);
}

void Run::configure() {
  const pet::ModelConfig& model = test_.config.model;
  const pet::Settings& settings = model.settings;
  device_->write(top::kTau, settings.tau);
  device_->write(top::kDelay, settings.delay);
  device_->write(top::kNfov, settings.nfov);
  device_->write(top::kEnergyLow, settings.energy_low);
  device_->write(top::kEnergyHigh, settings.energy_high);
  if (model.frame_ticks > 0) {
    device_->write(top::kFrameTicks, static_cast<uint32_t>(model.frame_ticks));
    device_->write(top::kFrameOriginLow, static_cast<uint32_t>(model.frame_origin));
    device_->write(top::kFrameOriginHigh, static_cast<uint32_t>(model.frame_origin >> 32));
  }
  uint32_t timeout_cycles = static_cast<uint32_t>(std::lround(model.link.timeout_chars * 20.0 / 8.0));
  device_->write(top::kLaneTimeoutLeft, timeout_cycles);
  device_->write(top::kLaneTimeoutRight, timeout_cycles);
  device_->write(top::kLagLimit, model.link.late_lane_fine);
  device_->write(top::kAcquisitionStartLow, static_cast<uint32_t>(model.acquisition_start));
  device_->write(top::kAcquisitionStartHigh, static_cast<uint32_t>(model.acquisition_start >> 32) & 0xFFFF);
  for (unsigned module = 0; module < pet::kModules; ++module) {
    uint32_t address = top::kConditioningBase + 16 * module + top::kOffsetWritten;
    uint32_t value = static_cast<uint32_t>(static_cast<int32_t>(model.offsets[module])) & 0xFFFF;
    device_->write(address, value, "offset." + std::to_string(module));
    uint32_t back = 0;
    if (device_->read(address + (top::kOffsetApplied - top::kOffsetWritten), back, "applied offset"))
      tally_.check(back == static_cast<uint32_t>(static_cast<int32_t>(model.offsets[module])),
                   "applied offset of module " + std::to_string(module) + " reads " + hex(back));
  }
  if (service_image()) configure_sweep();
}

void Run::load_gains() {
  const std::vector<uint32_t>& gains = test_.config.model.gain;
  auto gain_of = [&](unsigned module, unsigned crystal) {
    return gains.empty() ? pet::kUnitGain : gains[module * pet::kCrystals + crystal];
  };

  // measure single-register writes over Ethernet on a sample spread over the tables
  int64_t start = bench_->now();
  double wall = bench_->wall_seconds();
  if (options_.gain_load == "none") return;
  unsigned span = options_.gain_last - options_.gain_first + 1;
  unsigned sample = options_.gain_load == "ethernet" ? pet::kModules * span : options_.gain_sample;
  for (unsigned i = 0; i < sample; ++i) {
    unsigned index = options_.gain_load == "ethernet"
                         ? (i / span) * pet::kCrystals + options_.gain_first + i % span
                         : (i * 7919u) % (pet::kModules * pet::kCrystals);
    device_->write(top::kGainBase + index, gain_of(index / pet::kCrystals, index % pet::kCrystals), "gain");
  }
  if (sample) {
    double per_write_us = (bench_->now() - start) / 1e6 / sample;
    double per_write_wall = (bench_->wall_seconds() - wall) / sample;
    measured_["gain_write_us"] = per_write_us;
    tally_.note("gain load over single-register writes: " + std::to_string(per_write_us) + " us simulated and " +
                std::to_string(per_write_wall * 1e3) + " ms wall per entry, so 32768 entries take " +
                std::to_string(per_write_us * 32768 / 1e3) + " ms simulated and " +
                std::to_string(per_write_wall * 32768 / 60) + " min wall");
  }

  // testbench-only backdoor into the conditioning gain tables, see tb_top.sv, except for
  // modules whose whole table is written over Ethernet
  if (options_.gain_load == "backdoor") {
    for (unsigned module = 0; module < pet::kModules; ++module) {
      bool ethernet = std::find(options_.gain_ethernet.begin(), options_.gain_ethernet.end(), module) !=
                      options_.gain_ethernet.end();
      for (unsigned crystal = 0; crystal < pet::kCrystals; ++crystal)
        if (ethernet)
          device_->write(top::kGainBase + module * pet::kCrystals + crystal, gain_of(module, crystal), "gain");
        else
          tb_gain_backdoor(static_cast<int>(module), static_cast<int>(crystal),
                           static_cast<int>(gain_of(module, crystal)));
    }
  }

  // read back a sample over Ethernet, written either way
  for (unsigned i = 0; i < 16; ++i) {
    unsigned index = (i * 2053u + 11u) % (pet::kModules * pet::kCrystals);
    if (options_.gain_load == "ethernet")
      index = (index / pet::kCrystals) * pet::kCrystals + options_.gain_first + (i * 7u) % span;
    uint32_t value = 0;
    if (device_->read(top::kGainBase + index, value, "gain"))
      tally_.check(value == gain_of(index / pet::kCrystals, index % pet::kCrystals),
                   "gain " + std::to_string(index) + " reads " + hex(value));
  }
}

void Run::wait_initialized() {
  if (!options_.wait_initialized || !device_->available(top::kHistStatus)) return;
  int64_t start = bench_->now();
  uint32_t status = 0;
  while (bench_->now() - start < 10000 * kUs) {
    if (!device_->read(top::kHistStatus, status)) return;
    if (status & 0x80) break;
    bench_->advance(50 * kUs);
  }
  tally_.check(status & 0x80, "histogram halves not initialized after 10 ms");
  measured_["initialized_at_us"] = bench_->now() / 1e6;
  std::printf("histogram ready at %.1f us\n", bench_->now() / 1e6);
}

bool Run::read_counters(std::map<std::string, uint64_t>& counters) {
  bool ok = true;
  uint32_t value = 0;
  for (unsigned module = 0; module < pet::kModules; ++module) {
    const std::pair<const char*, uint32_t> list[] = {{"singles_in", top::kSinglesIn},
                                                     {"pileup_drops", top::kPileupDrops},
                                                     {"energy_low_drops", top::kEnergyLowDrops},
                                                     {"energy_high_drops", top::kEnergyHighDrops}};
    for (const auto& entry : list) {
      ok &= device_->read(top::kMonitorTotalBase + 8 * module + entry.second, value, entry.first);
      counters[std::string(entry.first) + "." + std::to_string(module)] = value;
    }
  }
  const char* coincidence[] = {"openers", "empty_openers", "prompts", "multiples", "acceptance_rejects", "items",
                               "merged_singles"};
  for (unsigned i = 0; i < 7; ++i) {
    ok &= device_->read(top::kCoincidenceBase + i, value, coincidence[i]);
    counters[coincidence[i]] = value;
  }
  const char* list_mode[] = {"prompts_in", "prompts_dropped", "packets_sent", "events_sent", "events_high_water",
                             "packets_high_water", "lane_underrun"};
  for (unsigned i = 0; i < 7; ++i) {
    ok &= device_->read(top::kListBase + i, value, list_mode[i]);
    counters[list_mode[i]] = value;
  }
  const top::Register* single[] = {&top::kHistParityErrors,   &top::kHistFenceViolations,
                                   &top::kIncrements,         &top::kIncrementsDropped,   &top::kDelayOccupancyPeak,
                                   &top::kEstimatorStalls,    &top::kEstimatorFlushes,    &top::kEstimatorOverflows,
                                   &top::kHistParityA,        &top::kHistParityB,         &top::kHistProtocolA,
                                   &top::kHistProtocolB};
  // the service image has the sweep's counters on the estimator's page
  const top::Register* sweep[] = {&top::kHistParityErrors,     &top::kHistFenceViolations,  &top::kHistParityA,
                                  &top::kHistParityB,          &top::kHistProtocolA,        &top::kHistProtocolB,
                                  &top::kSweepWritesIgnored,   &top::kSweepSingles,         &top::kSweepIncrements,
                                  &top::kSweepIncrementsDropped, &top::kSweepFences,        &top::kSweepQueueDrops,
                                  &top::kSweepWindowOverflows, &top::kSweepLineShortfalls,  &top::kSweepStepSearches,
                                  &top::kSweepQueuePeak,       &top::kSweepFlushes};
  if (service_image()) {
    for (const top::Register* reg : sweep)
      if (device_->read(*reg, value)) counters[reg->name] = value;
  } else {
    for (const top::Register* reg : single)
      if (device_->read(*reg, value)) counters[reg->name] = value;
  }
  uint32_t high_water = 0;
  for (unsigned l = 0; l < pet::kModules; ++l) {
    ok &= device_->read(top::link_register(l, top::kLaneFifoHighWater), value, "lane_fifo_high_water");
    counters["lane_fifo_high_water." + std::to_string(l)] = value;
    high_water = std::max(high_water, value);
  }
  counters["lane_fifo_high_water"] = high_water;
  for (unsigned l = 0; l < pet::kModules; ++l)
    for (unsigned i = 0; i < 7; ++i) {
      ok &= device_->read(top::link_register(l, i), value, top::kLinkCounters[i]);
      counters[std::string("link.") + top::kLinkCounters[i] + "." + std::to_string(l)] = value;
    }
  if (device_->read(top::kEventsLost, value)) counters["events_lost"] = value;
  return ok;
}

void Run::start() {
  // the settings written before the start must be those in force for the first frame
  const pet::Settings& wanted = test_.config.model.settings;
  uint32_t value[5] = {};
  bool read = true;
  for (uint32_t i = 0; i < 5; ++i) read &= device_->read(top::kSettingsInForce + i, value[i], "setting in force");
  if (read) {
    start_settings_.tau = static_cast<uint16_t>(value[0]);
    start_settings_.delay = value[1];
    start_settings_.nfov = static_cast<uint8_t>(value[2]);
    start_settings_.energy_low = static_cast<uint16_t>(value[3]);
    start_settings_.energy_high = static_cast<uint16_t>(value[4]);
    start_settings_read_ = true;
    tally_.check(start_settings_ == wanted,
                 "settings in force at the start are tau " + std::to_string(value[0]) + " delay " +
                     std::to_string(value[1]) + " nfov " + std::to_string(value[2]) + " e_low " +
                     std::to_string(value[3]) + " e_high " + std::to_string(value[4]) + ", not those written");
  }
  // counters are taken as a baseline while the link pins are still low
  read_counters(baseline_);
  start_links();
}

// The links send their streams from the first character on. The preamble ahead of data
// time 0 holds markers and idle only, so every receiver locks, joins and follows its
// drifting phase there, and acquisition starts before the first single.
void Run::start_links() {
  tb_links_enable();
  links_on_ps_ = bench_->now();
  go_ps_ = links_on_ps_ + preamble_ps_;
  int64_t longest = 0;
  for (const auto& codes : sent_) longest = std::max<int64_t>(longest, static_cast<int64_t>(codes.size()));
  streams_end_ps_ = links_on_ps_ + (longest + 6) * kCharPs;

  // lock
  bench_->advance(30 * kUs);
  std::array<bool, pet::kModules> locked{};
  for (int attempt = 0; attempt < 10; ++attempt) {
    sweep_link_status(locked);
    if (std::all_of(locked.begin(), locked.end(), [](bool lock) { return lock; })) break;
    bench_->advance(10 * kUs);
  }
  uint32_t unlocked = 0;
  for (unsigned link = 0; link < pet::kModules; ++link) unlocked |= locked[link] ? 0u : 1u << link;
  tally_.check(unlocked == 0, "links " + hex(unlocked) + " not locked in the preamble");

  if (service_image()) run_sweep(true);
  device_->write(top::kControl, 1);
  uint32_t control = 0;
  if (device_->read(top::kControl, control)) tally_.check(control == 1, "control reads " + hex(control) + " after acquire");
  tally_.check(bench_->now() < go_ps_, "acquisition started " + std::to_string((bench_->now() - go_ps_) / 1e6) +
                                           " us after data time 0, so the preamble is too short");
  std::printf("links on at %.1f us, acquisition started %.1f us later\n", links_on_ps_ / 1e6,
              (bench_->now() - links_on_ps_) / 1e6);

  // taps to the end of the preamble, leaving a sweep's time to read the relocks
  int64_t sweep_ps = 0;
  while (bench_->now() + 2 * sweep_ps + 5 * kUs < go_ps_) {
    int64_t before = bench_->now();
    sweep_link_status(locked);
    sweep_ps = bench_->now() - before;
  }
  check_preamble();
  if (bench_->now() < go_ps_) bench_->advance(go_ps_ - bench_->now());
  go_wall_ = bench_->wall_seconds();
  std::printf("data time 0 at %.1f us, %" PRId64 " characters on the longest link\n", go_ps_ / 1e6, longest);
}

// One read of every link's status. For a locked link the edges reach the sampling register
// at the link's phase plus the tap's delay, which is followed from the first read after
// lock and taken modulo a bit period (2 ns), so a wrap of the tap leaves it in place.
void Run::sweep_link_status(std::array<bool, pet::kModules>& locked) {
  for (unsigned link = 0; link < pet::kModules; ++link) {
    uint32_t status = 0;
    if (!device_->read(top::link_register(link, 7), status, "link status")) continue;
    locked[link] = (status >> 23) & 1;
    if (!locked[link]) continue;
    Tracking& tracking = tracking_[link];
    double phase = tb_link_phase_ps(static_cast<int>(link));
    double eye = phase + kDelayTapPs * static_cast<double>((status >> 16) & 0x7F);
    if (tracking.seen) {
      eye -= kBitPs * std::round((eye - tracking.eye_ps) / kBitPs);
    } else {
      tracking.seen = true;
      tracking.first_phase_ps = phase;
      tracking.eye_low_ps = eye;
      tracking.eye_high_ps = eye;
    }
    tracking.phase_ps = phase;
    tracking.eye_ps = eye;
    tracking.eye_low_ps = std::min(tracking.eye_low_ps, eye);
    tracking.eye_high_ps = std::max(tracking.eye_high_ps, eye);
  }
}

// No receiver may lose its lock in the preamble. A receiver that follows its link keeps
// the edges inside its eye, while with a fixed tap they travel as far as the phase.
void Run::check_preamble() {
  double largest_drift = 0;
  double largest_travel = 0;
  for (unsigned link = 0; link < pet::kModules; ++link) {
    std::string l = std::to_string(link);
    uint32_t relocks = 0;
    if (device_->read(top::link_register(link, 5), relocks, "relocks"))
      tally_.check(relocks == baseline_["link.relocks." + l],
                   "link " + l + " relocked " + std::to_string(relocks - baseline_["link.relocks." + l]) +
                       " times in the preamble");
    const Tracking& tracking = tracking_[link];
    if (!tracking.seen) continue;
    double drift = std::fabs(tracking.phase_ps - tracking.first_phase_ps);
    double travel = tracking.eye_high_ps - tracking.eye_low_ps;
    measured_["preamble_drift_ps." + l] = drift;
    measured_["preamble_edge_travel_ps." + l] = travel;
    largest_drift = std::max(largest_drift, drift);
    largest_travel = std::max(largest_travel, travel);
  }
  measured_["preamble_largest_drift_ps"] = largest_drift;
  measured_["preamble_edge_travel_ps"] = largest_travel;
  std::printf("preamble: phases moved up to %.0f ps, edges at the sampling register up to %.0f ps\n", largest_drift,
              largest_travel);
}

bool Run::in_loss_window(uint64_t coarse) const {
  // items in flight at a core or link reset are lost; a window of data time around it
  int64_t origin_coarse = static_cast<int64_t>(test_.config.gen.time_origin_ns / 8.0);
  for (const ResetRecord& reset : resets_) {
    int64_t at = origin_coarse + (reset.start_ps - go_ps_) / 8000;
    if (static_cast<int64_t>(coarse) >= at - 30 * 125 && static_cast<int64_t>(coarse) <= at + 10 * 125)
      return true;
  }
  return false;
}

void Run::perform(Action& action) {
  const std::vector<std::string>& words = action.words;
  const std::string& verb = words[0];
  std::printf("action at %.2f us: %s\n", (bench_->now() - go_ps_) / 1e6, verb.c_str());
  if (verb == "reset" && words.size() == 2) {
    resets_.push_back({words[1], bench_->now()});
    raise_reset(words[1]);
  } else if (verb == "write" && words.size() == 3) {
    uint32_t value = static_cast<uint32_t>(std::stoul(words[2], nullptr, 0));
    const top::Register* table[] = {&top::kTau, &top::kDelay, &top::kNfov, &top::kEnergyLow, &top::kEnergyHigh};
    bool found = false;
    for (const top::Register* reg : table)
      if (words[1] == reg->name) {
        // The frame number and the armed bit are read before and after the write, in mirrored
        // order, so that equal sums of the two prove that no commit came during the write.
        uint32_t frame_before = 0;
        uint32_t status_before = 0;
        uint32_t status_after = 0;
        uint32_t frame_after = 0;
        bool read = device_->read(top::kFrameNumber, frame_before) && device_->read(top::kFrameStatus, status_before);
        device_->write(*reg, value);
        read = read && device_->read(top::kFrameStatus, status_after) && device_->read(top::kFrameNumber, frame_after);
        bool armed_before = (status_before >> 1) & 1;
        bool armed_after = (status_after >> 1) & 1;
        tally_.check(read && frame_before + armed_before == frame_after + armed_after,
                     "a boundary committed during the write of " + words[1] +
                         ", so its frame is unknown; move the write in the case");
        pet::SettingWrite write{words[1], value, frame_after, armed_after};
        std::printf("write of %s lands in frame %d (frame %u, %s)\n", words[1].c_str(), pet::first_frame_of(write),
                    frame_after, armed_after ? "armed" : "not armed");
        measured_["setting_writes_armed"] += armed_after;
        changes_.push_back(write);
        found = true;
      }
    if (!found) device_->write(static_cast<uint32_t>(std::stoul(words[1], nullptr, 0)), value, words[1]);
  } else if (verb == "first_cycle" && words.size() == 2) {
    first_cycle(words[1]);
  } else if (verb == "drop_datagram" && words.size() == 2) {
    drop_next_readout_.insert(std::stoi(words[1]));
  } else if (verb == "hold_acknowledge" && words.size() == 2) {
    hold_acknowledge_ = words[1] == "on";
  } else if (verb == "check_armed") {
    check_armed(words);
  } else if (verb == "clean_start" && words.size() == 1) {
    check_clean_start();
  } else if (verb == "error_led" && words.size() == 2 && (words[1] == "dark" || words[1] == "lit")) {
    check_error_led(words[1] == "lit");
  } else if (verb == "link_page" && words.size() == 1) {
    check_link_page();
  } else {
    throw std::runtime_error("unknown action");
  }
}

// The specification does not say whether the write that raises a reset is answered when the
// reset takes down the path of its answer, so a missing answer is only recorded.
void Run::raise_reset(const std::string& domain) {
  eth_sim::EthHost& host = bench_->host;
  if (domain == "eth") host.broken_allowed_until_ps = bench_->now() + 30 * kUs;
  uint16_t number = host.sequence++;
  host.send_request(eth_sim::WRITE, 0, number, top::kReset.address, 1u << domain_bit(domain));
  eth_sim::Response response;
  bool answered = false;
  int64_t start = bench_->now();
  while (!answered && bench_->now() - start < 30 * kUs) {
    if (!host.wait_response(response, 30 * kUs)) break;
    answered = response.sequence == number;
  }
  if (!answered) measured_["reset_write_unanswered." + domain] += 1;
  bench_->advance(5 * kUs);
  host.poll();
  host.responses.clear();

  if (domain == "core") {
    check_configuration_kept();
  }
}

// a core reset keeps the configuration registers
void Run::check_configuration_kept() {
  const pet::ModelConfig& model = test_.config.model;
  const std::pair<const top::Register*, uint32_t> kept[] = {
      {&top::kTau, model.settings.tau},           {&top::kDelay, model.settings.delay},
      {&top::kNfov, model.settings.nfov},         {&top::kEnergyLow, model.settings.energy_low},
      {&top::kEnergyHigh, model.settings.energy_high}, {&top::kFrameTicks, static_cast<uint32_t>(model.frame_ticks)},
      {&top::kLagLimit, model.link.late_lane_fine}};
  for (const auto& entry : kept) {
    uint32_t value = 0;
    if (changes_.empty() && device_->read(*entry.first, value))
      tally_.check(value == entry.second, std::string(entry.first->name) + " reads " + std::to_string(value) +
                                              " after a core reset, " + std::to_string(entry.second) + " was written");
  }
  uint32_t value = 0;
  uint32_t offset = static_cast<uint32_t>(static_cast<int32_t>(model.offsets[5])) & 0xFFFF;
  if (device_->read(top::kConditioningBase + 16 * 5 + top::kOffsetWritten, value, "offset.5"))
    tally_.check((value & 0xFFFF) == offset, "offset.5 reads " + hex(value) + " after a core reset");
}

// The reset write is followed on the wire, after a gap, by a request to a port behind the
// domain in reset. The port must hold it until the reset ends and then serve it whole. The
// gap is swept so that one attempt meets the first cycle after the reset.
void Run::first_cycle(const std::string& domain) {
  eth_sim::EthHost& host = bench_->host;
  int bit = domain_bit(domain);
  const uint32_t scratch = 0x5A5A0000u | static_cast<uint32_t>(bit);
  if (domain == "core") device_->write(top::kScratch, scratch);
  uint32_t address = domain == "core" ? top::kScratch.address
                   : domain == "eth"  ? top::kEthMacHigh.address
                   : top::link_register(domain == "link_left" ? 0 : 8, 3);
  double release_offset = -1;
  for (int attempt = 0; attempt < 8; ++attempt) {
    resets_.push_back({domain, bench_->now()});
    host.broken_allowed_until_ps = domain == "eth" ? bench_->now() + 40 * kUs : -1;
    // the first attempt finds how long the reset takes from the write being sent; the others
    // place the request around the end of the reset, a byte time (8 ns) apart
    eth_sim::SendOptions options;
    options.gap = 12;
    if (attempt > 0 && release_offset > 0) {
      double target = domain == "eth" ? release_offset : release_offset - 72.0 * 8000.0;
      options.gap = std::max(12, static_cast<int>(std::lround((target - 72.0 * 8000.0) / 8000.0)) + attempt - 4);
    }
    uint16_t write_number = host.sequence++;
    host.send_request(eth_sim::WRITE, 0, write_number, top::kReset.address, 1u << bit, options);
    uint16_t number = host.sequence++;
    if (domain == "sram") host.send_request(eth_sim::READOUT, static_cast<uint8_t>(next_half_), number, 0, 1);
    else host.send_request(eth_sim::READ, 0, number, address, 0);
    int64_t sent = bench_->now();
    bench_->advance(30 * kUs);
    host.poll();
    bool answered = false;
    int64_t answered_at = 0;
    for (const eth_sim::Response& response : host.responses) {
      if (response.sequence != number) continue;
      answered = true;
      answered_at = response.start_ps;
      if (domain == "sram")
        tally_.check(response.opcode == (eth_sim::READOUT | eth_sim::RESPONSE),
                     "readout behind an sram reset answered with opcode " + hex(response.opcode));
      else
        tally_.check(response.opcode == (eth_sim::READ | eth_sim::RESPONSE) && response.status == eth_sim::OK &&
                         response.argument0 == address &&
                         (domain != "core" || response.argument1 == scratch) &&
                         (domain != "eth" || response.argument1 == 0x0250),
                     "read behind a " + domain + " reset answered " + hex(response.argument1) + " status " +
                         std::to_string(response.status));
    }
    host.responses.clear();
    // an Ethernet reset may drop the request whole, never answer it wrongly
    tally_.check(answered || domain == "eth", "request behind a " + domain + " reset was lost, attempt " +
                                                  std::to_string(attempt));
    measured_["first_cycle_answered"] += answered;

    // The request had arrived and was waiting when the reset ended, or for Ethernet its first
    // byte met the first receive cycles. Both frames are 72 bytes with the gap between them.
    double released = tb_reset_released_ps(bit);
    if (attempt == 0) release_offset = released - static_cast<double>(sent);
    double request_start = static_cast<double>(sent) + (72.0 + options.gap) * 8000.0;
    double request_end = request_start + 72.0 * 8000.0;
    bool met = domain == "eth" ? std::fabs(request_start - released) <= 16000.0
                               : request_end < released && (!answered || static_cast<double>(answered_at) > released);
    measured_["first_cycle_waiting"] += met;

    // each reset of a lane domain or the core logs a few dozen lane events
    poll_events();
    // the attempts take hundreds of microseconds, and a half that became readable meanwhile
    // must be read and acknowledged as it would be without them
    poll_readout();
    drain_packets();
    uint32_t value = 0;
    device_->read(top::kScratch, value);
  }
}

// the half that the next frame closes: readable once its fence has passed every bank
void Run::poll_readout() {
  eth_sim::EthHost& host = bench_->host;
  if (acknowledge_due_ps_ >= 0) {
    if (bench_->now() < acknowledge_due_ps_ && !final_poll_) return;
    acknowledge_due_ps_ = -1;
    acknowledge_half();
  }
  std::vector<eth_sim::Response> datagrams;
  bool done = host.readout(next_half_, 0, 1, datagrams);
  if (!done || datagrams.empty()) {
    tally_.check(done, "readout poll of half " + std::to_string(next_half_) + " got no answer");
    return;
  }
  const eth_sim::Response& header = datagrams.front();
  if (header.status == eth_sim::NOT_READY || !(header.flags & 1)) return;

  HalfRecord record;
  record.index = static_cast<int>(halves_.size());
  record.half = next_half_;
  record.frame = header.frame;
  record.flags = header.flags;
  record.boundary = header.boundary;
  record.ready_ps = bench_->now();
  std::string label = "frame " + std::to_string(record.index);

  std::string dump = output_ + "/half_" + std::to_string(record.index) + ".txt";
  int words = tb_sram_dump(dump.c_str(), next_half_);
  tally_.check(words >= 0, "cannot write " + dump);
  std::ifstream file(dump);
  unsigned port = 0;
  std::string address_text;
  uint32_t value = 0;
  int parity = 0;
  while (file >> port >> address_text >> value >> parity) {
    uint32_t address = static_cast<uint32_t>(std::stoul(address_text, nullptr, 16));
    record.bins[pet::bin_from_device(port << 2, address)] = value;
    if (!parity) ++record.parity_errors;
  }
  auto memory = [&](uint32_t position) {
    auto found = record.bins.find((static_cast<uint32_t>(next_half_) << 19) | position);
    return found == record.bins.end() ? 0u : found->second;
  };

  // bins over Ethernet against the memory, from the first bin in use
  uint32_t first = 0;
  unsigned pairs = pet::pair_count(test_.config.model.nfov_max);
  for (const auto& bin : record.bins)
    if ((bin.first >> 19) == static_cast<uint32_t>(next_half_) && ((bin.first >> 12) & 0x7F) < pairs) {
      first = (bin.first & 0x7FFFF) & ~255u;
      break;
    }
  if (options_.readout_bins) {
    bool ok = host.readout(next_half_, first, options_.readout_bins, datagrams, drop_next_readout_);
    uint32_t expected_datagrams = (options_.readout_bins + 255) / 256 - static_cast<uint32_t>(drop_next_readout_.size());
    tally_.check(ok && datagrams.size() == expected_datagrams,
                 label + ": readout of " + std::to_string(options_.readout_bins) + " bins gave " +
                     std::to_string(datagrams.size()) + " datagrams");
    for (const eth_sim::Response& datagram : datagrams) {
      tally_.check(datagram.status == eth_sim::OK && (datagram.flags & 1) && datagram.frame == record.frame,
                   label + ": readout datagram status " + std::to_string(datagram.status));
      for (size_t i = 0; i < datagram.bins.size(); ++i)
        if (datagram.bins[i] != memory(datagram.argument0 + static_cast<uint32_t>(i)) && record.ethernet_mismatches++ < 4)
          std::printf("bin %s over Ethernet %u, in memory %u\n",
                      hex((static_cast<uint32_t>(next_half_) << 19) | (datagram.argument0 + static_cast<uint32_t>(i))).c_str(),
                      datagram.bins[i], memory(datagram.argument0 + static_cast<uint32_t>(i)));
    }
    // a dropped datagram is asked for again
    for (int index : drop_next_readout_) {
      std::vector<eth_sim::Response> again;
      uint32_t start = first + static_cast<uint32_t>(index) * 256;
      ok = host.readout(next_half_, start, 256, again);
      tally_.check(ok && again.size() == 1 && again[0].status == eth_sim::OK && (again[0].flags & 1),
                   label + ": range of the dropped datagram not sent again");
      if (ok && again.size() == 1)
        for (size_t i = 0; i < again[0].bins.size(); ++i)
          if (again[0].bins[i] != memory(start + static_cast<uint32_t>(i))) ++record.ethernet_mismatches;
      measured_["datagrams_dropped"] += 1;
    }
    drop_next_readout_.clear();
    tally_.check(record.ethernet_mismatches == 0,
                 label + ": " + std::to_string(record.ethernet_mismatches) + " bins over Ethernet differ from the memory");
  }

  if (service_image()) {
    read_sweep(record);
    analyse(record);
  }

  // a reset in the middle of the readout, then the half is read again
  auto action = options_.readout_actions.find(record.index);
  if (action != options_.readout_actions.end()) {
    if (action->second.size() == 1 && action->second[0] == "acknowledge") acknowledge_during_readout(record);
    else reset_during_readout(action->second, record);
  }

  // the record of this frame is closed now, and is kept until the half is cleared
  poll_boundaries();
  read_half_monitors(record);

  std::printf("half %d ready at %.1f us: frame %u flags %x boundary %" PRIu64 ", %zu bins\n", next_half_,
              (bench_->now() - go_ps_) / 1e6, record.frame, record.flags, record.boundary, record.bins.size());
  halves_.push_back(std::move(record));

  // The analysis words stay until the next analysis, so they are read after the acknowledge,
  // which lets the next boundary commit without waiting for some 270 register reads.
  bool acknowledge = !hold_acknowledge_ && !(options_.acknowledge_delay_us > 0 && !final_poll_);
  if (acknowledge) acknowledge_half();
  if (service_image()) read_analysis(halves_.back());
  if (acknowledge || hold_acknowledge_) return;
  acknowledge_due_ps_ = bench_->now() + static_cast<int64_t>(options_.acknowledge_delay_us * kUs);
}

void Run::acknowledge_half() {
  eth_sim::Response response;
  bool ok = bench_->host.acknowledge(next_half_, halves_.back().frame, response);
  tally_.check(ok && response.status == eth_sim::OK,
               "acknowledge of half " + std::to_string(next_half_) + " status " + std::to_string(response.status) +
                   " flags " + hex(response.flags));
  next_half_ ^= 1;
}

// a long readout is started, the reset lands after its first datagram, and the half must
// then report itself invalid
void Run::reset_during_readout(const std::vector<std::string>& words, HalfRecord& record) {
  eth_sim::EthHost& host = bench_->host;
  if (words.size() != 2 || words[0] != "reset") throw std::runtime_error("at_readout takes reset DOMAIN");
  int bit = domain_bit(words[1]);
  uint16_t number = host.sequence++;
  host.send_request(eth_sim::READOUT, static_cast<uint8_t>(record.half), number, 0, 32 * 256);
  eth_sim::Response response;
  bool first = host.wait_response(response, 200 * kUs);
  tally_.check(first && response.sequence == number, "no first datagram of the long readout");
  resets_.push_back({words[1], bench_->now()});
  host.send_request(eth_sim::WRITE, 0, host.sequence++, top::kReset.address, 1u << bit);
  if (words[1] == "eth") host.broken_allowed_until_ps = bench_->now() + 30 * kUs;
  bench_->advance(60 * kUs);
  host.poll();
  host.responses.clear();
  std::printf("%s reset during the readout of frame %d at %.1f us\n", words[1].c_str(), record.index,
              (bench_->now() - go_ps_) / 1e6);

  std::vector<eth_sim::Response> datagrams;
  bool ok = false;
  for (int attempt = 0; attempt < 5 && !ok; ++attempt) ok = host.readout(record.half, 0, 1, datagrams);
  tally_.check(ok && !datagrams.empty(), "no answer after the reset during readout");
  if (ok && !datagrams.empty()) {
    record.flags = datagrams.front().flags;
    tally_.check((record.flags & 3) == 3, "frame " + std::to_string(record.index) + " read across a " + words[1] +
                                              " reset has flags " + hex(record.flags) + ", expected complete and invalid");
  }
  record.reset_in_readout = true;
}

void Run::poll_events() {
  if (!device_->available(top::kEventCount)) return;
  events_read_ = true;
  uint32_t count = 0;
  if (!device_->read(top::kEventCount, count)) return;
  for (uint32_t i = 0; i < count; ++i) {
    uint32_t word0 = 0;
    uint32_t word1 = 0;
    if (!device_->read(top::kEventWord0, word0) || !device_->read(top::kEventWord1, word1)) return;
    pet::LaneEvent event;
    event.type = static_cast<pet::LaneEventType>((word0 >> 30) & 3);
    event.lane = (word0 >> 26) & 15;
    event.cause = static_cast<pet::LossCause>((word0 >> 24) & 3);
    event.time = pet::ext_time(word0 & 0xFFFFFF, word1);
    events_.push_back(event);
  }
}

// the dead time of each frame as its books close; a close during the reads discards them
void Run::poll_books() {
  uint32_t closed = 0;
  if (!device_->read(top::kFramesClosed, closed) || closed == frames_closed_) return;
  std::array<uint32_t, pet::kModules> dead{};
  bool ok = true;
  for (uint32_t m = 0; m < pet::kModules; ++m) ok &= device_->read(top::kDeadTimeBase + m, dead[m], "dead time");
  uint32_t after = 0;
  if (!ok || !device_->read(top::kFramesClosed, after) || after != closed) return;
  frames_closed_ = closed;
  if (closed > 0) dead_ticks_[closed - 1] = dead;
}

// the two frame records; a closed record gives the boundary that ended its frame
void Run::poll_boundaries() {
  boundaries_read_ = true;
  for (uint32_t half = 0; half < 2; ++half) {
    uint32_t word[6] = {};
    bool ok = true;
    for (uint32_t i = 0; i < 6; ++i) ok &= device_->read(top::kFrameRecords + 8 * half + i, word[i], "frame record");
    if (!ok) return;
    check_frame_log(half, word);
    if (!(word[5] & 4)) continue;
    int64_t finish = (static_cast<int64_t>(word[4] & 0xFFFF) << 32) | word[3];
    auto found = frame_finish_.find(word[0]);
    if (found != frame_finish_.end())
      tally_.check(found->second == finish, "frame " + std::to_string(word[0]) + " record changed its boundary");
    frame_finish_[word[0]] = finish;
    frame_flags_[word[0]] = word[5];
  }
}

// the counts of a frame, read from the half registers while its histogram half is readable,
// which is before any boundary can commit into that half again
void Run::read_half_monitors(const HalfRecord& record) {
  std::map<std::string, uint64_t>& counts = frame_monitors_[record.index];
  uint32_t half = static_cast<uint32_t>(record.half);
  uint32_t value = 0;
  if (device_->read(top::kMonitorHalfBase + 256 * half, value, "monitor frame number"))
    tally_.check(value == (record.frame & 0x7FFFF), "frame " + std::to_string(record.index) + " monitors hold frame " +
                                                        std::to_string(value) + ", readout frame " +
                                                        std::to_string(record.frame));
  const std::pair<const char*, uint32_t> frame_list[] = {
      {"openers", top::kCoincidenceHalfBase + 8 * half + 0},
      {"empty_openers", top::kCoincidenceHalfBase + 8 * half + 1},
      {"prompts", top::kCoincidenceHalfBase + 8 * half + 2},
      {"multiples", top::kCoincidenceHalfBase + 8 * half + 3},
      {"acceptance_rejects", top::kCoincidenceHalfBase + 8 * half + 4},
      {"estimator_openers", top::kEstimatorBase + 4 * half + 0},
      {"openers_empty_delayed", top::kEstimatorBase + 4 * half + 1},
      {"increments", top::kEstimatorBase + 4 * half + 2}};
  for (const auto& entry : frame_list) {
    // the service image has no per-half estimator counts
    if (service_image() && (entry.second & 0xFF000) == top::kEstimatorBase) continue;
    if (device_->read(entry.second, value, entry.first)) counts[entry.first] = value;
  }
  const std::pair<const char*, uint32_t> module_list[] = {{"tokens", top::kTokens},
                                                          {"drop_pileup", top::kPileupDrops},
                                                          {"drop_energy_low", top::kEnergyLowDrops},
                                                          {"drop_energy_high", top::kEnergyHighDrops}};
  for (unsigned module = 0; module < pet::kModules; ++module)
    for (const auto& entry : module_list)
      if (device_->read(top::kMonitorHalfBase + 256 * half + 16 + 8 * module + entry.second, value, entry.first))
        counts[std::string(entry.first) + "." + std::to_string(module)] = value;
}

// The model conditions every single after its link's first marker. The receiver forwards
// none between a link reset and the lane's next join, nor before a first join later than
// the model's first marker, so those singles are in the model's counts only. They are
// classified here as the model classifies them, by frame and module.
std::map<size_t, std::map<unsigned, pet::FrameMonitors>> Run::unseen_singles(const pet::Model& model) const {
  std::map<size_t, std::map<unsigned, pet::FrameMonitors>> result;
  const pet::ModelConfig& config = test_.config.model;
  const pet::ExtTime never = std::numeric_limits<pet::ExtTime>::max();
  for (unsigned link = 0; link < pet::kModules; ++link) {
    pet::ExtTime first_marker = -1;
    for (const pet::FifoRecord& record : model.fifo_items()[link])
      if (record.item.kind == pet::FifoKind::marker) {
        first_marker = static_cast<pet::ExtTime>(record.item.marker_coarse) * pet::kFinePerCoarse + config.offsets[link];
        break;
      }

    // spans of data time without forwarding, the first one closed at its start
    std::vector<std::pair<pet::ExtTime, pet::ExtTime>> spans;
    bool first = true;
    bool open = false;
    pet::ExtTime since = 0;
    for (const pet::LaneEvent& event : events_) {
      if (event.lane != link) continue;
      if (event.type == pet::LaneEventType::join) {
        if (first && first_marker >= 0 && event.time > first_marker) spans.push_back({first_marker - 1, event.time});
        if (open) spans.push_back({since, event.time});
        first = false;
        open = false;
      } else if (event.type == pet::LaneEventType::leave && event.cause == pet::LossCause::link_reset) {
        open = true;
        since = event.time;
      }
    }
    if (open) spans.push_back({since, never});
    if (spans.empty()) continue;

    bool epoch_valid = false;
    pet::ExtTime epoch = 0;
    for (const pet::FifoRecord& record : model.fifo_items()[link]) {
      const pet::FifoItem& item = record.item;
      if (item.kind == pet::FifoKind::marker) {
        epoch = static_cast<pet::ExtTime>(item.marker_coarse) * pet::kFinePerCoarse;
        epoch_valid = true;
        continue;
      }
      if (item.kind == pet::FifoKind::loss) epoch_valid = false;
      if (item.kind != pet::FifoKind::single || !epoch_valid) continue;
      pet::ExtTime time = epoch + static_cast<int32_t>(item.single.time - static_cast<uint32_t>(epoch)) +
                          config.offsets[link];
      int64_t coarse = time / pet::kFinePerCoarse;
      if (coarse >= config.stop_coarse) continue;
      bool hidden = false;
      for (const auto& span : spans) hidden |= time > span.first && time < span.second;
      if (!hidden) continue;
      for (size_t f = 0; f < model.frames().size(); ++f) {
        const pet::FrameResult& frame = model.frames()[f];
        if (coarse < frame.start_coarse || coarse >= frame.end_coarse) continue;
        pet::FrameMonitors& counts = result[f][link];
        uint32_t gain = config.gain.empty() ? pet::kUnitGain : config.gain[link * pet::kCrystals + item.single.crystal];
        uint16_t energy = pet::corrected_energy(item.single.energy, gain);
        bool token = true;
        if (item.single.pileup)
          ++counts.drop_pileup[link];
        else if (energy < frame.settings.energy_low)
          ++counts.drop_energy_low[link];
        else if (energy > frame.settings.energy_high)
          ++counts.drop_energy_high[link];
        else
          token = false;
        if (token) ++counts.tokens[link];
        break;
      }
    }
  }
  return result;
}

// Frames count from the board reset here, so a core reset ends the comparison.
void Run::compare_dead_time(const pet::Model& model) {
  if (std::any_of(resets_.begin(), resets_.end(), [](const ResetRecord& r) { return r.domain == "core"; })) return;
  for (const auto& entry : dead_ticks_) {
    std::string label = "frame " + std::to_string(entry.first);
    if (entry.first >= model.frames().size()) {
      tally_.check(false, label + " dead time has no model frame");
      continue;
    }
    const pet::FrameMonitors& m = model.frames()[entry.first].monitors;
    for (unsigned module = 0; module < pet::kModules; ++module) {
      uint32_t got = entry.second[module];
      tally_.check(got == static_cast<uint32_t>(m.dead_ticks[module]),
                   label + " dead time of module " + std::to_string(module) + " is " + std::to_string(got) +
                       " ticks, model " + std::to_string(m.dead_ticks[module]));
      if (got) measured_["dead_us." + std::to_string(entry.first) + "." + std::to_string(module)] = got * 0.008;
    }
  }
  measured_["frames_dead_time_read"] = static_cast<double>(dead_ticks_.size());
}

void Run::compare_frame_monitors(const pet::Model& model) {
  std::map<size_t, std::map<unsigned, pet::FrameMonitors>> unseen = unseen_singles(model);
  for (const auto& entry : frame_monitors_) {
    std::string label = "frame " + std::to_string(entry.first);
    if (entry.first >= model.frames().size()) {
      tally_.check(false, label + " monitors have no model frame");
      continue;
    }
    bool reset_overlap = false;
    for (const HalfRecord& record : halves_)
      if (record.index == static_cast<int>(entry.first) && (record.flags & 2)) reset_overlap = true;
    if (reset_overlap) continue;
    const pet::FrameMonitors& m = model.frames()[entry.first].monitors;
    const std::map<unsigned, pet::FrameMonitors>& frame_unseen = unseen[entry.first];
    std::map<std::string, uint64_t> expected = {
        {"openers", m.openers}, {"empty_openers", m.empty_openers},
        {"prompts", m.prompts}, {"multiples", m.multiples}, {"acceptance_rejects", m.acceptance_rejects},
        {"estimator_openers", m.openers}, {"openers_empty_delayed", m.openers_empty_delayed},
        {"increments", m.increments}};
    for (unsigned module = 0; module < pet::kModules; ++module) {
      std::string suffix = "." + std::to_string(module);
      expected["tokens" + suffix] = m.tokens[module];
      expected["drop_pileup" + suffix] = m.drop_pileup[module];
      expected["drop_energy_low" + suffix] = m.drop_energy_low[module];
      expected["drop_energy_high" + suffix] = m.drop_energy_high[module];
      auto missing = frame_unseen.find(module);
      if (missing == frame_unseen.end()) continue;
      expected["tokens" + suffix] -= missing->second.tokens[module];
      expected["drop_pileup" + suffix] -= missing->second.drop_pileup[module];
      expected["drop_energy_low" + suffix] -= missing->second.drop_energy_low[module];
      expected["drop_energy_high" + suffix] -= missing->second.drop_energy_high[module];
    }
    for (const auto& count : entry.second) {
      auto found = expected.find(count.first);
      if (found == expected.end()) {
        tally_.check(false, label + " monitor " + count.first + " has no model count");
        continue;
      }
      tally_.check(count.second == (found->second & 0xFFFFFFFF), label + " " + count.first + " is " +
                                                                     std::to_string(count.second) + ", model " +
                                                                     std::to_string(found->second));
    }
  }
}

void Run::drain_packets() {
  int count = tb_packets_drain(packet_file_.c_str());
  tally_.check(count >= 0, "cannot append to " + packet_file_);
}

void Run::run_traffic() {
  packet_file_ = output_ + "/packets_hw.txt";
  std::filesystem::remove(packet_file_);
  start();
  std::vector<Action> actions = options_.actions;
  last_poll_ps_ = bench_->now();
  int64_t limit = go_ps_ + static_cast<int64_t>(options_.max_us * kUs);
  for (;;) {
    double elapsed_us = (bench_->now() - go_ps_) / 1e6;
    for (Action& action : actions)
      if (!action.done && elapsed_us >= action.at_us) {
        action.done = true;
        perform(action);
      }
    for (auto& entry : options_.boundary_actions)
      if (!boundary_done_.count(entry.first) && bench_->frame_pulses.size() > static_cast<size_t>(entry.first)) {
        boundary_done_.insert(entry.first);
        Action action;
        action.words = entry.second;
        perform(action);
      }
    if (bench_->now() - last_poll_ps_ >= static_cast<int64_t>(options_.poll_us * kUs)) {
      last_poll_ps_ = bench_->now();
      poll_readout();
      poll_events();
      poll_books();
      drain_packets();
    }
    if (service_image() && options_.sweep_watch_us > 0 &&
        bench_->now() - last_watch_ps_ >= static_cast<int64_t>(options_.sweep_watch_us * kUs)) {
      last_watch_ps_ = bench_->now();
      watch_sweep();
    }
    bench_->advance(kUs / 4);
    bool streams_done = true;
    for (unsigned link = 0; link < pet::kModules; ++link)
      streams_done &= tb_stream_time_ps(static_cast<int>(link), 1) >= 0;
    if (streams_done && bench_->now() >= streams_end_ps_ + static_cast<int64_t>(options_.tail_us * kUs)) break;
    if (bench_->now() > limit) {
      tally_.check(false, "run longer than max_us");
      break;
    }
  }
}

void Run::finish() {
  if (bench_->now() > go_ps_) {
    measured_["traffic_us_per_wall_s"] = (bench_->now() - go_ps_) / 1e6 / (bench_->wall_seconds() - go_wall_);
    std::printf("traffic phase: %.1f us in %.1f s wall, %.2f us per wall second\n", (bench_->now() - go_ps_) / 1e6,
                bench_->wall_seconds() - go_wall_, measured_["traffic_us_per_wall_s"]);
  }
  final_poll_ = true;
  uint32_t frame_status = 0;
  uint32_t frame_number = 0;
  uint32_t hist_status = 0;
  uint32_t words[4] = {};
  if (device_->read(top::kFrameStatus, frame_status) && device_->read(top::kFrameNumber, frame_number) &&
      device_->read(top::kHistStatus, hist_status) && device_->read(top::kFrameStatus.address + 1, words[0], "newest") &&
      device_->read(top::kFrameStatus.address + 2, words[1], "newest") &&
      device_->read(top::kFrameStatus.address + 3, words[2], "next boundary") &&
      device_->read(top::kFrameStatus.address + 4, words[3], "next boundary"))
    std::printf("at the end: frame status %s, frame number %u, histogram status %s, %zu boundaries committed, "
                "newest coarse %" PRIu64 ", next boundary %" PRIu64 "\n",
                hex(frame_status).c_str(), frame_number, hex(hist_status).c_str(), bench_->frame_pulses.size(),
                (static_cast<uint64_t>(words[1] & 0xFFFF) << 32) | words[0],
                (static_cast<uint64_t>(words[3] & 0xFFFF) << 32) | words[2]);
  poll_readout();
  poll_events();
  poll_books();
  poll_boundaries();
  if (service_image()) run_sweep(false);
  device_->write(top::kControl, 0);
  read_counters(final_);
  drain_packets();

  // packets as the receiver saw them
  std::ifstream file(packet_file_);
  std::string line;
  while (std::getline(file, line)) {
    std::istringstream words(line);
    HwPacket packet;
    int good = 0;
    std::string coarse;
    words >> packet.lane >> good >> packet.count >> coarse >> packet.end_ps >> packet.epoch;
    packet.good = good != 0;
    packet.coarse = std::stoull(coarse, nullptr, 16);
    std::string event;
    while (words >> event) packet.events.push_back(std::stoull(event, nullptr, 16));
    if (packet.good) {
      packets_.push_back(std::move(packet));
      continue;
    }
    // a packet cut short is allowed only while a reset takes down its lane or its queue
    bool in_reset = false;
    for (const ResetRecord& reset : resets_)
      in_reset |= (reset.domain == "core" || reset.domain == "link_right") && packet.end_ps >= reset.start_ps &&
                  packet.end_ps <= reset.start_ps + 10 * kUs;
    tally_.check(in_reset, "damaged packet on lane " + std::to_string(packet.lane) + " ended " +
                               std::to_string((packet.end_ps - go_ps_) / 1e6) + " us after the start");
  }

  // Packets go to the lanes in rotation and start with their first event's time, which never
  // goes back, so the lanes' lists merge by that time into the order they were sent in.
  std::stable_sort(packets_.begin(), packets_.end(), [](const HwPacket& a, const HwPacket& b) {
    return a.coarse != b.coarse ? a.coarse < b.coarse : a.end_ps < b.end_ps;
  });
  // within one reset epoch the rotation is unbroken; a new epoch starts at lane 0, one
  // epoch later, and only around a core or link_right reset
  int rotation_breaks = 0;
  for (size_t i = 1; i < packets_.size(); ++i) {
    const HwPacket& previous = packets_[i - 1];
    const HwPacket& packet = packets_[i];
    std::string where = "packet on lane " + std::to_string(packet.lane) + " epoch " + std::to_string(packet.epoch) +
                        " after lane " + std::to_string(previous.lane) + " epoch " + std::to_string(previous.epoch) +
                        ", coarse " + std::to_string(packet.coarse);
    if (packet.epoch == previous.epoch) {
      if (packet.lane != (previous.lane + 1) % 4 && rotation_breaks++ < 3) tally_.check(false, where);
      continue;
    }
    bool in_reset = false;
    for (const ResetRecord& reset : resets_)
      in_reset |= (reset.domain == "core" || reset.domain == "link_right") && packet.end_ps >= reset.start_ps &&
                  previous.end_ps <= reset.start_ps + 30 * kUs;
    tally_.check(in_reset && packet.lane == 0 && packet.epoch == (previous.epoch + 1) % 8, "epoch change: " + where);
  }
  tally_.check(rotation_breaks == 0, std::to_string(rotation_breaks) + " breaks of the lane rotation in all");
  const char* names[] = {"crc", "code", "disparity", "framing", "idle", "realignment"};
  for (int i = 0; i < 6; ++i) measured_[std::string("lane_") + names[i] + "_errors"] = tb_lane_errors(i);
  measured_["sram_coherence_reads"] = tb_sram_coherence_reads();
  measured_["sram_timing_violations"] = tb_sram_timing_violations();
  measured_["sram_reset_flag_errors"] = tb_sram_reset_flag_errors();

}

void Run::compare_packets(const pet::Model& model) {
  const std::vector<pet::Packet>& expected = model.packets();
  const std::vector<pet::PromptRecord>& prompts = model.prompts();

  // prompt records by packet, in order
  std::vector<size_t> first_prompt(expected.size() + 1, 0);
  for (size_t i = 0; i < expected.size(); ++i) first_prompt[i + 1] = first_prompt[i] + expected[i].events.size();

  auto same = [](const HwPacket& hw, const pet::Packet& packet) {
    if (!hw.good || hw.count != packet.events.size() || hw.coarse != packet.coarse_time) return false;
    for (size_t e = 0; e < packet.events.size(); ++e)
      if (hw.events[e] != packet.events[e].bits()) return false;
    return true;
  };

  size_t j = 0;
  int matched = 0;
  int events = 0;
  int lost = 0;
  int mismatched = 0;
  double worst_latency = 0;
  int latency_checked = 0;
  int latency_unmatched = 0;
  int latency_failures = 0;
  int partial = 0;
  for (size_t i = 0; i < packets_.size(); ++i) {
    // two packets that start at the same time may have been merged the other way round
    if (j + 1 < expected.size() && i + 1 < packets_.size() && !same(packets_[i], expected[j]) &&
        same(packets_[i + 1], expected[j]) && same(packets_[i], expected[j + 1]))
      std::swap(packets_[i], packets_[i + 1]);
    const HwPacket& hw = packets_[i];
    if (j < expected.size() && same(hw, expected[j])) {
      ++matched;
      events += static_cast<int>(hw.count);
      if (resets_.empty()) tally_.check(hw.lane == expected[j].lane, "packet " + std::to_string(i) + " on lane " +
                                                                         std::to_string(hw.lane));
      // latency from the later single's last character at the pin to the packet's end at the lane pins
      for (size_t e = 0; e < expected[j].events.size(); ++e) {
        const pet::PromptRecord& record = prompts[first_prompt[j] + e];
        const pet::PromptEvent& event = record.prompt.event;
        unsigned module_b = (event.module_a + event.delta) & 15;
        pet::ExtTime time_b = record.time_a + event.dt;
        int64_t arrival = -1;
        bool found_both = true;
        for (int side = 0; side < 2; ++side) {
          unsigned module = side ? module_b : event.module_a;
          unsigned crystal = side ? event.crystal_b : event.crystal_a;
          pet::ExtTime time = side ? time_b : record.time_a;
          auto list = truth_.singles.find({module, crystal});
          bool found = false;
          if (list != truth_.singles.end())
            for (const Truth::Single& single : list->second)
              if (single.stamp + test_.config.model.offsets[module] == time) {
                double start = stream_start(module);
                arrival = std::max<int64_t>(arrival, static_cast<int64_t>(start) + 2000 +
                                                         (single.char_index + pet::kSingleChars) * kCharPs);
                found = true;
                break;
              }
          found_both &= found;
        }
        if (!found_both) {
          ++latency_unmatched;
          continue;
        }
        double latency_us = (hw.end_ps - arrival) / 1e6;
        worst_latency = std::max(worst_latency, latency_us);
        ++latency_checked;
        bool ok = latency_us <= options_.latency_limit_us && latency_us > 0;
        if (ok) {
          tally_.pass();
        } else if (latency_failures++ < 3) {
          tally_.check(false, "prompt latency " + std::to_string(latency_us) + " us in packet " + std::to_string(i) +
                                  " (coarse " + std::to_string(hw.coarse) + ", ended " +
                                  std::to_string((hw.end_ps - go_ps_) / 1e6) + " us after the start)");
        }
      }
      ++j;
      continue;
    }
    // a packet the model has that the hardware lost in a reset
    size_t k = j;
    while (k < expected.size() && !same(hw, expected[k]) && in_loss_window(expected[k].coarse_time)) ++k;
    if (k < expected.size() && k > j && same(hw, expected[k])) {
      lost += static_cast<int>(k - j);
      j = k;
      --i;
      continue;
    }
    // a packet closed early by the flush of a core reset holds only part of the model's
    if (in_loss_window(hw.coarse)) {
      ++partial;
      continue;
    }
    ++mismatched;
    tally_.check(false, "packet " + std::to_string(i) + " (coarse " + std::to_string(hw.coarse) + ", " +
                            std::to_string(hw.count) + " events, good " + std::to_string(hw.good) +
                            ") differs from model packet " + std::to_string(j) +
                            (j < expected.size() ? " (coarse " + std::to_string(expected[j].coarse_time) + ", " +
                                                       std::to_string(expected[j].events.size()) + " events)"
                                                 : " (none left)"));
    // resynchronize on the next model packet with this start time
    size_t look = j;
    while (look < expected.size() && look < j + 64 && expected[look].coarse_time != hw.coarse) ++look;
    if (look < expected.size() && look < j + 64) j = look + 1;
  }
  while (j < expected.size() && in_loss_window(expected[j].coarse_time)) {
    ++lost;
    ++j;
  }
  tally_.check(j == expected.size(), std::to_string(expected.size() - j) + " model packets never arrived, first coarse " +
                                         (j < expected.size() ? std::to_string(expected[j].coarse_time) : "-"));
  tally_.pass(matched);
  tally_.check(latency_unmatched == 0, std::to_string(latency_unmatched) + " prompts without both singles in the truth");
  tally_.check(latency_failures <= 3, std::to_string(latency_failures) + " prompts over the latency limit in all");
  measured_["packets_matched"] = matched;
  measured_["events_matched"] = events;
  measured_["packets_lost_in_resets"] = lost;
  measured_["packets_partial_in_resets"] = partial;
  measured_["packets_model"] = static_cast<double>(expected.size());
  measured_["worst_latency_us"] = worst_latency;
  measured_["latency_checked"] = latency_checked;
  std::printf("packets: %zu received, %zu expected, %d matched (%d events), %d lost in resets, %d differ; worst "
              "latency %.2f us over %d prompts\n",
              packets_.size(), expected.size(), matched, events, lost, mismatched, worst_latency, latency_checked);
}

// A core reset flags the header and the log of a frame by the same rule. The header alone
// also takes an sram reset from the frame's start to its readout, any reset during its
// readout, and a core reset after its end boundary, while the frame is drained or read.
// The end is taken 2 us before the boundary's frame pulse, because the fence can reach the
// histogram unit before a reset sent a little ahead of the pulse takes effect.
void Run::check_invalid_flags() {
  const std::vector<int64_t>& pulses = bench_->frame_pulses;
  for (const HalfRecord& record : halves_) {
    std::string label = "frame " + std::to_string(record.frame);
    auto log = frame_flags_.find(record.frame);
    tally_.check(log != frame_flags_.end(), label + " has no closed log record");
    if (log == frame_flags_.end()) continue;
    bool header_invalid = record.flags & 2;
    bool log_invalid = log->second & 2;
    int64_t start = record.frame == 0 ? 0 : record.frame <= pulses.size() ? pulses[record.frame - 1] : INT64_MAX;
    int64_t end = record.frame < pulses.size() ? pulses[record.frame] : INT64_MAX;
    bool header_only = record.reset_in_readout;
    for (const ResetRecord& reset : resets_) {
      bool before_readout = reset.start_ps <= record.ready_ps;
      header_only |= reset.domain == "sram" && reset.start_ps >= start && before_readout;
      header_only |= reset.domain == "core" && reset.start_ps + 2 * kUs >= end && before_readout;
    }
    tally_.check(header_invalid == log_invalid || (header_invalid && header_only),
                 label + (header_invalid ? " header" : " log") + " flagged invalid, its " +
                     (header_invalid ? "log" : "header") + " not");
  }
}

void Run::compare_bins(const pet::Model& model) {
  const std::vector<pet::FrameResult>& frames = model.frames();
  int compared = 0;
  for (const HalfRecord& record : halves_) {
    std::string label = "frame " + std::to_string(record.frame);
    tally_.check(record.frame == static_cast<uint32_t>(record.index),
                 "readout " + std::to_string(record.index) + " is of frame " + std::to_string(record.frame));
    tally_.check(record.parity_errors == 0, label + ": " + std::to_string(record.parity_errors) + " words with bad parity");
    if (record.frame >= frames.size()) {
      tally_.check(false, label + " has no model frame");
      continue;
    }
    const pet::FrameResult& frame = frames[record.frame];
    tally_.check(frame.parity == (record.half != 0), label + " half " + std::to_string(record.half) + " against parity " +
                                                         std::to_string(frame.parity));
    bool invalid = record.flags & 2;
    if (invalid) {
      tally_.check(!resets_.empty(), label + " flagged invalid without a reset");
      continue;
    }
    std::map<uint32_t, uint32_t> expected(frame.bins.begin(), frame.bins.end());
    int differ = 0;
    int matched = 0;
    // words of pairs beyond NFOV_MAX are never cleared or written and keep their power-up contents
    unsigned pairs = pet::pair_count(test_.config.model.nfov_max);
    auto in_use = [&](uint32_t bin) { return ((bin >> 12) & 0x7F) < pairs; };
    for (const auto& bin : expected) {
      auto found = record.bins.find(bin.first);
      uint32_t got = found == record.bins.end() ? 0 : found->second;
      if (got != bin.second) {
        if (differ++ < 5)
          tally_.check(false, label + " bin " + hex(bin.first) + " holds " + std::to_string(got) + ", model " +
                                  std::to_string(bin.second));
      } else {
        ++matched;
      }
    }
    for (const auto& bin : record.bins)
      if (in_use(bin.first) && !expected.count(bin.first) && differ++ < 5)
        tally_.check(false, label + " bin " + hex(bin.first) + " holds " + std::to_string(bin.second) + ", model 0");
    if (differ > 5) tally_.check(false, label + ": " + std::to_string(differ) + " bins differ in all");
    tally_.pass(matched);
    ++compared;
    size_t held = std::count_if(record.bins.begin(), record.bins.end(), [&](const auto& bin) { return in_use(bin.first); });
    std::printf("%s: %zu bins expected, %zu held, %d differ\n", label.c_str(), expected.size(), held, differ);
  }
  measured_["frames_compared"] = compared;
}

// service image

service::Checks Run::checks() {
  return {[this](bool ok, const std::string& message) { tally_.check(ok, message); },
          [this](int count) { tally_.pass(count); }};
}

// the sweep settings, each read back
void Run::configure_sweep() {
  const pet::SweepSettings& sweep = test_.config.model.sweep;
  const std::pair<const top::Register*, uint32_t> settings[] = {
      {&top::kSweepStart, sweep.start},
      {&top::kSweepStep, sweep.step},
      {&top::kSweepCount, sweep.count},
      {&top::kSweepDwell, static_cast<uint32_t>(sweep.dwell)},
      {&top::kSweepOriginLow, static_cast<uint32_t>(sweep.origin)},
      {&top::kSweepOriginHigh, static_cast<uint32_t>(sweep.origin >> 32) & 0xFFFF}};
  for (const auto& setting : settings) {
    uint32_t value = 0;
    if (device_->write(*setting.first, setting.second) && device_->read(*setting.first, value))
      tally_.check(value == setting.second, std::string(setting.first->name) + " reads " + std::to_string(value) +
                                                ", " + std::to_string(setting.second) + " was written");
  }

  // the analysis runs at the significance and reference of the board reset
  uint32_t significance = 0;
  uint32_t reference = 0;
  if (device_->read(top::kSweepSignificance, significance))
    tally_.check(significance == pet::kSignificanceDefault, "sweep significance reads " + std::to_string(significance));
  if (device_->read(top::kSweepReference, reference))
    tally_.check(reference == 0, "sweep reference module reads " + std::to_string(reference));
}

// The sweep is started before the streams and stopped after them, so that it takes exactly
// the singles that the model sweeps.
void Run::run_sweep(bool run) {
  uint32_t status = 0;
  device_->write(top::kSweepControl, run ? 1 : 0);
  if (!device_->read(top::kSweepStatus, status)) return;
  tally_.check((status & 1) == (run ? 1u : 0u) && !(status & 4),
               std::string(run ? "start" : "stop") + " of the sweep gives status " + hex(status));
  if (run) return;
  int64_t start = bench_->now();
  while ((status & 2) && bench_->now() - start < 1000 * kUs) {
    bench_->advance(10 * kUs);
    if (!device_->read(top::kSweepStatus, status)) return;
  }
  tally_.check(!(status & 2), "sweep still busy 1 ms after its stop, status " + hex(status));
}

// every used sweep bin of a readable half over Ethernet
void Run::read_sweep(HalfRecord& record) {
  const pet::ModelConfig& model = test_.config.model;
  unsigned pairs = pet::pair_count(model.nfov_max);
  record.sweep_read = service::read_sweep_bins(bench_->host, record.half, pairs, model.sweep.count, record.sweep_bins,
                                               checks(), "frame " + std::to_string(record.index));
}

// the live queue's peak level since the last look, and any new drops, with the data time
void Run::watch_sweep() {
  uint32_t peak = 0;
  uint32_t drops = 0;
  if (!device_->read(top::kSweepQueuePeak, peak) || !device_->read(top::kSweepQueueDrops, drops)) return;
  device_->write(top::kSweepQueuePeak, 0);
  measured_["sweep_queue_peak_watched"] = std::max<double>(measured_["sweep_queue_peak_watched"], peak);
  if (drops != watched_drops_ || peak >= 256)
    std::printf("sweep watch at %.1f us: live queue peak %u, %u singles dropped\n", (bench_->now() - go_ps_) / 1e6,
                peak, drops - watched_drops_);
  watched_drops_ = drops;
}

// peaks and solved offsets of a readable half, before it is acknowledged
void Run::analyse(HalfRecord& record) {
  std::string label = "frame " + std::to_string(record.index);
  uint32_t status = 0;
  if (!device_->write(top::kSweepAnalyse, static_cast<uint32_t>(record.half))) return;
  int64_t start = bench_->now();
  bool done = false;
  while (bench_->now() - start < 20000 * kUs) {
    if (!device_->read(top::kSweepStatus, status)) return;
    if (!(status & 8) && ((status >> 4) & 7)) {
      done = true;
      break;
    }
    bench_->advance(20 * kUs);
  }
  measured_["analysis_us"] = std::max(measured_["analysis_us"], (bench_->now() - start) / 1e6);
  tally_.check(done, label + ": analysis not finished after 20 ms, status " + hex(status));
  // which of results 1 and 4 is right is checked against the model after the run
  unsigned result = (status >> 4) & 7;
  tally_.check(result == 1 || result == 4,
               label + ": analysis result " + std::to_string(result) + ", status " + hex(status));
  uint32_t half = 0;
  if (device_->read(top::kSweepAnalyse, half)) tally_.check((half & 1) == static_cast<uint32_t>(record.half),
                                                             label + ": analysed half reads " + std::to_string(half));
  record.analysed = done;
}

// the words of the last analysis
void Run::read_analysis(HalfRecord& record) {
  if (!record.analysed) return;
  std::string label = "frame " + std::to_string(record.index);
  auto read = [this](uint32_t address, uint32_t& value, const std::string& what) {
    return device_->read(address, value, what);
  };
  unsigned pairs = pet::pair_count(test_.config.model.nfov_max);
  record.analysed = service::read_solution(read, pairs, record.solution, checks(), label);
  tally_.check(record.solution.frame == (record.frame & 0x7FFFF),
               label + ": analysis reports frame " + std::to_string(record.solution.frame));
  std::printf("%s analysed: status %s, %u sweeps\n", label.c_str(), hex(record.solution.status).c_str(),
              record.solution.sweeps());
  service::write_solution(output_ + "/solution_" + std::to_string(record.index) + ".txt", record.solution);
}

void Run::compare_service(const pet::Model& model) {
  const pet::ModelConfig& config = test_.config.model;
  unsigned pairs = pet::pair_count(config.nfov_max);
  const std::vector<pet::FrameResult>& frames = model.frames();
  int compared = 0;
  bool recovery_checked = false;
  int flagged_compared = 0;
  for (const HalfRecord& record : halves_) {
    std::string label = "frame " + std::to_string(record.frame);
    if (record.frame >= frames.size()) continue;
    const pet::FrameResult& frame = frames[record.frame];
    bool invalid = record.flags & 2;
    tally_.check(record.sweep_read, label + ": sweep bins not read in full over Ethernet");
    int differ = 0;
    if (!invalid) {
      differ = service::compare_sweep_bins(record.sweep_bins, frame, pairs, config.sweep.count, label, checks());
      measured_["sweep_bins_differ"] += differ;
    }
    tally_.check(record.analysed, label + ": no analysis read");
    if (record.analysed) {
      // An invalid half holds what the sweep kept, so its analysis is predicted from the bins
      // read at the pins. Every other half is predicted from the model's bins.
      std::vector<std::pair<uint32_t, uint32_t>> bins(frame.bins.begin(), frame.bins.end());
      if (invalid) bins.assign(record.sweep_bins.begin(), record.sweep_bins.end());
      pet::HalfHeader header;
      header.invalid = invalid;
      header.extended = record.flags & 4;
      header.end_coarse = static_cast<int64_t>(record.boundary);
      pet::Analysis expected =
          pet::analyse_half(bins, frame.log, header, pet::kSignificanceDefault, 0, config.nfov_max);
      int bins_differ = differ;
      differ = service::compare_solution(record.solution, expected, label, checks());
      measured_["solution_words_differ"] += differ;

      // with bins that differ, the analysis is also held against the bins read at the pins,
      // which tells a fault of the analysis from one of the sweep
      if (bins_differ && !invalid) {
        std::vector<std::pair<uint32_t, uint32_t>> read(record.sweep_bins.begin(), record.sweep_bins.end());
        pet::Analysis own = pet::analyse_half(read, frame.log, header, pet::kSignificanceDefault, 0, config.nfov_max);
        measured_["solution_words_differ_own_bins"] +=
            service::compare_solution(record.solution, own, label + " (bins read at the pins)", checks());
      }
      flagged_compared += expected.flagged();
      int recovery_frame = options_.recovery_frame;
      if (static_cast<int>(record.frame) == recovery_frame) {
        tally_.check(!expected.flagged(), label + ": the recovery frame is flagged (result " +
                                              std::to_string(static_cast<unsigned>(expected.code)) + ")");
        measured_["recovery_worst_steps"] =
            service::check_recovery(test_.config.gen, config, record.solution, options_.unsolved, label, checks());
        recovery_checked = true;
      }
      // the last analysis gives the offsets that a host would load
      service::write_solved_offsets(output_ + "/solved_offsets.txt", record.solution.offset_register);
    }
    ++compared;
  }
  measured_["sweep_frames_compared"] = compared;
  measured_["sweep_frames_flagged"] = flagged_compared;
  tally_.check(compared > 0, "no sweep frame compared");

  // the sweep's loss counters, which restart at a core reset, stay at zero
  if (self_check_.empty()) {
    bool sram_reset = std::any_of(resets_.begin(), resets_.end(), [](const ResetRecord& r) { return r.domain == "sram"; });
    for (const char* name : {"sweep_queue_drops", "sweep_window_overflows", "sweep_line_shortfalls",
                             "sweep_increments_dropped"}) {
      tally_.check(final_.count(name) != 0, std::string(name) + " was not read");
      if (!final_.count(name)) continue;
      measured_[name] = static_cast<double>(final_[name]);
      if (!(sram_reset && std::string(name) == "sweep_increments_dropped"))
        tally_.check(final_[name] == 0, std::string(name) + " " + std::to_string(final_[name]));
    }
    for (const char* name : {"sweep_writes_ignored", "sweep_step_searches", "sweep_queue_peak", "sweep_fences",
                             "sweep_singles", "sweep_increments", "sweep_flushes"})
      if (final_.count(name)) measured_[name] = static_cast<double>(final_[name]);
  }
  tally_.check(options_.recovery_frame < 0 || recovery_checked,
               "frame " + std::to_string(options_.recovery_frame) + " was not analysed, so no offset was checked");

  // settings written while the sweep ran are ignored
  if (!self_check_.empty()) return;
  const pet::SweepSettings& sweep = config.sweep;
  const std::pair<const top::Register*, uint32_t> settings[] = {
      {&top::kSweepStart, sweep.start},
      {&top::kSweepStep, sweep.step},
      {&top::kSweepCount, sweep.count},
      {&top::kSweepDwell, static_cast<uint32_t>(sweep.dwell)},
      {&top::kSweepOriginLow, static_cast<uint32_t>(sweep.origin)},
      {&top::kSweepOriginHigh, static_cast<uint32_t>(sweep.origin >> 32) & 0xFFFF}};
  for (const auto& setting : settings) {
    uint32_t value = 0;
    if (device_->read(*setting.first, value))
      tally_.check(value == setting.second, std::string(setting.first->name) + " reads " + std::to_string(value) +
                                                " after the run, " + std::to_string(setting.second) + " in force");
  }
}

// prompts at the lane pins, pair by pair, after the solved offsets were loaded
void Run::check_prompt_peaks() {
  std::vector<pet::PromptEvent> events;
  for (const HwPacket& packet : packets_)
    for (uint64_t bits : packet.events) events.push_back(pet::PromptEvent::from_bits(bits));
  unsigned step = options_.prompt_peak_step;
  std::vector<service::PromptPeak> peaks = service::prompt_peaks(events, test_.config.model.settings.nfov, step);
  double worst = 0;
  for (const service::PromptPeak& peak : peaks) {
    pet::PairModules modules = pet::pair_modules(peak.pair);
    std::printf("pair %2u (%2u,%2u): %6" PRIu64 " prompts, mode bin %+d, centroid %+.1f units\n", peak.pair,
                modules.first, modules.second, peak.prompts, peak.mode_bin, peak.centroid);
    worst = std::max(worst, std::fabs(peak.centroid) / step);
    tally_.check(peak.prompts >= 20 && std::fabs(peak.centroid) <= step,
                 "pair " + std::to_string(peak.pair) + ": true-coincidence peak at " + std::to_string(peak.centroid) +
                     " units on " + std::to_string(peak.prompts) + " prompts, not within one step of zero");
  }
  measured_["prompt_peak_worst_steps"] = worst;
}

// Singles the receiver forwards to conditioning: from a marker at which the lane joined
// after a loss of the link, up to the next such loss. A late lane is cut in the merge, so
// its receiver goes on forwarding.
uint64_t Run::joined_singles(const pet::Model& model, unsigned lane) const {
  std::vector<pet::LaneEvent> events;
  for (const pet::LaneEvent& event : events_)
    if (event.lane == lane &&
        (event.type == pet::LaneEventType::join ||
         (event.type == pet::LaneEventType::leave && event.cause != pet::LossCause::late_lane)))
      events.push_back(event);
  size_t next = 0;
  uint64_t count = 0;
  bool joined = false;
  pet::ExtTime epoch = 0;
  for (const pet::FifoRecord& record : model.fifo_items()[lane]) {
    pet::ExtTime time = 0;
    if (record.item.kind == pet::FifoKind::marker) {
      epoch = static_cast<pet::ExtTime>(record.item.marker_coarse) * pet::kFinePerCoarse;
      time = epoch + test_.config.model.offsets[lane];
    } else if (record.item.kind == pet::FifoKind::single) {
      time = epoch + static_cast<int32_t>(record.item.single.time - pet::low_time(epoch)) +
             test_.config.model.offsets[lane];
    } else {
      joined = false;
      continue;
    }
    while (next < events.size() && (events[next].type == pet::LaneEventType::leave ? time > events[next].time
                                                                                     : joined && time >= events[next].time)) {
      joined = events[next].type == pet::LaneEventType::join && joined;
      ++next;
    }
    if (!joined && record.item.kind == pet::FifoKind::marker && next < events.size() &&
        events[next].type == pet::LaneEventType::join && events[next].time == time) {
      joined = true;
      ++next;
    }
    if (joined && record.item.kind == pet::FifoKind::single) ++count;
  }
  return count;
}

// The lane's first join against the model's forwarded items. The model forwards every
// marker from its own lock on, the receiver from its first join. The preamble holds
// markers and idle only, so a receiver that joined there has counted as frames exactly
// the model's frames from its join marker on.
Run::FirstJoin Run::first_join(const pet::Model& model, unsigned lane) const {
  FirstJoin result;
  const std::vector<pet::FifoRecord>& records = model.fifo_items()[lane];
  auto join = std::find_if(events_.begin(), events_.end(), [&](const pet::LaneEvent& event) {
    return event.type == pet::LaneEventType::join && event.lane == lane;
  });
  if (join == events_.end()) {
    result.exact = std::none_of(records.begin(), records.end(),
                                [](const pet::FifoRecord& record) { return record.item.kind == pet::FifoKind::marker; });
    return result;
  }
  bool markers_only = true;
  for (const pet::FifoRecord& record : records) {
    pet::ExtTime time = static_cast<pet::ExtTime>(record.item.marker_coarse) * pet::kFinePerCoarse +
                        test_.config.model.offsets[lane];
    if (record.item.kind == pet::FifoKind::marker && time == join->time) {
      result.in_preamble = markers_only && run_.links[lane].phase_ps + record.char_index * kCharPs < 0;
      result.exact = result.frames_before == 0 || result.in_preamble;
      break;
    }
    markers_only &= record.item.kind == pet::FifoKind::marker;
    ++result.frames_before;
  }
  return result;
}

void Run::check_preamble_joins(const pet::Model& model) {
  if (preamble_ps_ == 0) return;
  for (unsigned lane = 0; lane < pet::kModules; ++lane)
    tally_.check(first_join(model, lane).in_preamble,
                 "lane " + std::to_string(lane) + " did not first join at a marker of the preamble");
}

void Run::compare_counters(const pet::Model& model) {
  auto delta = [&](const std::string& name) -> int64_t {
    if (!final_.count(name)) return -1;
    return static_cast<int64_t>(final_[name]) - static_cast<int64_t>(baseline_.count(name) ? baseline_[name] : 0);
  };
  bool core_reset = std::any_of(resets_.begin(), resets_.end(), [](const ResetRecord& r) { return r.domain == "core"; });

  pet::FrameMonitors total;
  for (const pet::FrameResult& frame : model.frames()) {
    const pet::FrameMonitors& m = frame.monitors;
    total.openers += m.openers;
    total.empty_openers += m.empty_openers;
    total.prompts += m.prompts;
    total.multiples += m.multiples;
    total.acceptance_rejects += m.acceptance_rejects;
    for (unsigned module = 0; module < pet::kModules; ++module) {
      total.singles[module] += m.singles[module];
      total.tokens[module] += m.tokens[module];
      total.drop_pileup[module] += m.drop_pileup[module];
      total.drop_energy_low[module] += m.drop_energy_low[module];
      total.drop_energy_high[module] += m.drop_energy_high[module];
      total.late[module] += m.late[module];
    }
  }
  if (final_.count("events_lost")) {
    measured_["events_lost"] = static_cast<double>(final_["events_lost"]);
    tally_.check(final_["events_lost"] == 0, "lane event log lost " + std::to_string(final_["events_lost"]));
  }
  if (core_reset) {
    tally_.note("cumulative core counters are not compared across a core reset");
    return;
  }
  auto expect = [&](const std::string& name, uint64_t value) {
    int64_t got = delta(name);
    tally_.check(got == static_cast<int64_t>(value),
                 "counter " + name + " is " + std::to_string(got) + ", model " + std::to_string(value));
  };
  uint64_t increments = 0;
  uint64_t flushes = 0;
  for (const pet::FrameResult& frame : model.frames()) {
    increments += frame.monitors.increments;
    flushes += frame.monitors.flushes;
  }
  bool sram_reset = std::any_of(resets_.begin(), resets_.end(), [](const ResetRecord& r) { return r.domain == "sram"; });
  if (service_image()) {
    uint64_t swept = 0;
    for (const pet::FrameResult& frame : model.frames()) swept += frame.monitors.sweep_singles;
    // the sweep counts every flush that the merge reports, also one before any item
    uint64_t reported = std::count_if(events_.begin(), events_.end(),
                                      [](const pet::LaneEvent& event) { return event.type == pet::LaneEventType::flush; });
    if (!sram_reset) expect("sweep_increments", increments);
    expect("sweep_flushes", reported);
    expect("sweep_singles", swept);
  } else {
    if (!sram_reset) expect("increments", increments);
    expect("estimator_flushes", flushes);
  }
  expect("openers", total.openers);
  expect("empty_openers", total.empty_openers);
  expect("prompts", total.prompts);
  expect("multiples", total.multiples);
  expect("acceptance_rejects", total.acceptance_rejects);
  uint64_t singles = 0;
  for (unsigned module = 0; module < pet::kModules; ++module) singles += total.singles[module];
  expect("merged_singles", singles);
  expect("prompts_in", model.prompts().size());
  expect("packets_sent", model.packets().size());
  expect("prompts_dropped", 0);
  // link receivers, from the baseline taken on idle just before the streams
  bool link_reset = std::any_of(resets_.begin(), resets_.end(), [](const ResetRecord& r) {
    return r.domain == "link_left" || r.domain == "link_right";
  });
  for (unsigned link = 0; link < pet::kModules && !link_reset; ++link) {
    const pet::LinkMonitors& m = model.links()[link];
    std::string l = "." + std::to_string(link);
    uint64_t losses = m.losses[0] + m.losses[1] + m.losses[2] + m.losses[3];
    expect("link.losses" + l, losses);
    measured_["link.code_errors" + l] = static_cast<double>(delta("link.code_errors" + l));
    measured_["model.code_errors" + l] = static_cast<double>(m.code_errors + m.disparity_errors);
    // the receiver counts a frame cut by a control character as a CRC error
    uint64_t crc_errors = m.crc_errors + m.framing_errors;
    // a link that joined after the preamble, at a later marker than the model's first, had
    // to search its phase again
    FirstJoin join = first_join(model, link);
    if (!join.exact) measured_["late_first_join." + std::to_string(link)] = 1;
    if (losses <= 1 && join.exact) {
      expect("link.crc_errors" + l, crc_errors);
      expect("link.order_errors" + l, m.order_errors);
      expect("link.frames" + l, m.frames - join.frames_before);
      continue;
    }
    // After a loss the model locks on its eighth clean idle, the receiver only once its
    // phase search is done, so frames in between are counted by the model alone.
    auto at_most = [&](const std::string& name, uint64_t value) {
      int64_t got = delta(name);
      tally_.check(got >= 0 && got <= static_cast<int64_t>(value),
                   "counter " + name + " is " + std::to_string(got) + ", model at most " + std::to_string(value));
      measured_[name + "_short"] = static_cast<double>(static_cast<int64_t>(value) - got);
    };
    at_most("link.crc_errors" + l, crc_errors);
    at_most("link.order_errors" + l, m.order_errors);
    at_most("link.frames" + l, m.frames);
  }
  for (unsigned module = 0; module < pet::kModules; ++module) {
    std::string m = "." + std::to_string(module);
    // a link-domain reset is not in the streams, and its losses may be reported as late lanes
    bool side_reset = std::any_of(resets_.begin(), resets_.end(), [&](const ResetRecord& r) {
      return r.domain == (module < 8 ? "link_left" : "link_right");
    });
    if (!side_reset) expect("singles_in" + m, joined_singles(model, module));

    // The model conditions every single after its first marker, the hardware only those that
    // its receiver forwards, which differ on a lane that had to search its phase again.
    bool exact = !side_reset && !measured_.count("late_first_join." + std::to_string(module)) &&
                 !measured_.count("link.frames." + std::to_string(module) + "_short");
    auto drops = [&](const std::string& name, uint64_t value) {
      if (exact) {
        expect(name, value);
        return;
      }
      int64_t got = delta(name);
      tally_.check(got >= 0 && got <= static_cast<int64_t>(value),
                   "counter " + name + " is " + std::to_string(got) + ", model at most " + std::to_string(value));
    };
    drops("pileup_drops" + m, total.drop_pileup[module]);
    drops("energy_low_drops" + m, total.drop_energy_low[module]);
    drops("energy_high_drops" + m, total.drop_energy_high[module]);
    measured_["energy_low_drops"] += static_cast<double>(std::max<int64_t>(0, delta("energy_low_drops" + m)));
    measured_["energy_high_drops"] += static_cast<double>(std::max<int64_t>(0, delta("energy_high_drops" + m)));
    measured_["energy_modules_exact"] += exact;
  }
  if (!sram_reset && final_.count("increments_dropped"))
    tally_.check(final_["increments_dropped"] == 0, "increments_dropped " + std::to_string(final_["increments_dropped"]));
  for (const char* name : {"hist_parity_errors", "hist_fence_violations", "estimator_overflows",
                           "hist_parity_a", "hist_parity_b", "hist_protocol_a", "hist_protocol_b"})
    if (final_.count(name)) tally_.check(final_[name] == 0, std::string(name) + " " + std::to_string(final_[name]));
  for (const char* name : {"delay_occupancy_peak", "estimator_stalls"})
    if (final_.count(name)) measured_[name] = static_cast<double>(final_[name]);
  if (final_.count("lane_fifo_high_water")) measured_["lane_fifo_high_water"] = static_cast<double>(final_["lane_fifo_high_water"]);

  // singles sent on each link against those conditioning took in, and the merged total
  uint64_t sent = 0;
  uint64_t conditioned = 0;
  for (unsigned link = 0; link < pet::kModules; ++link) {
    std::string l = "." + std::to_string(link);
    measured_["singles_sent" + l] = static_cast<double>(singles_sent_[link]);
    measured_["singles_in" + l] = static_cast<double>(delta("singles_in" + l));
    measured_["link.drops" + l] = static_cast<double>(delta("link.drops" + l));
    measured_["link.losses" + l] = static_cast<double>(delta("link.losses" + l));
    measured_["link.relocks" + l] = static_cast<double>(delta("link.relocks" + l));
    if (final_.count("lane_fifo_high_water" + l))
      measured_["lane_fifo_high_water" + l] = static_cast<double>(final_["lane_fifo_high_water" + l]);
    sent += singles_sent_[link];
    conditioned += static_cast<uint64_t>(std::max<int64_t>(0, delta("singles_in" + l)));
  }
  measured_["singles_sent"] = static_cast<double>(sent);
  measured_["singles_conditioned"] = static_cast<double>(conditioned);
  measured_["singles_merged"] = static_cast<double>(delta("merged_singles"));
  measured_["singles_lost"] = static_cast<double>(static_cast<int64_t>(sent) - delta("merged_singles"));
  measured_["prompts_dropped"] = static_cast<double>(delta("prompts_dropped"));
  measured_["events_high_water"] = static_cast<double>(final_["events_high_water"]);
  measured_["packets_high_water"] = static_cast<double>(final_["packets_high_water"]);
}

void Run::measure_events(const pet::Model& model) {
  for (const pet::LaneEvent& event : model.lane_events()) {
    std::string name = std::string("event_") + pet::event_name(event.type);
    measured_[name] += 1;
    if (event.type != pet::LaneEventType::flush) measured_[name + "." + std::to_string(event.lane)] += 1;
    if (event.type == pet::LaneEventType::leave) measured_[name + "_" + pet::cause_name(event.cause)] += 1;
  }
  uint64_t late = 0;
  for (const pet::FrameResult& frame : model.frames())
    for (uint64_t count : frame.monitors.late) late += count;
  measured_["model_late"] = static_cast<double>(late);
  measured_["frame_pulses"] = static_cast<double>(bench_->frame_pulses.size());
  for (int64_t pulse : bench_->frame_pulses) std::printf("frame_pulse at %.2f us\n", (pulse - go_ps_) / 1e6);
  for (unsigned link = 0; link < 16; ++link) {
    measured_["led_falls." + std::to_string(link)] = static_cast<double>(bench_->led_falls[link].size());
    if (!bench_->led_falls[link].empty())
      std::printf("link %u left the merge %zu times, first at %.2f us\n", link, bench_->led_falls[link].size(),
                  (bench_->led_falls[link].front() - go_ps_) / 1e6);
  }
  int extended = 0;
  int invalid = 0;
  for (const HalfRecord& record : halves_) {
    extended += (record.flags >> 2) & 1;
    invalid += (record.flags >> 1) & 1;
  }
  measured_["frames_read"] = static_cast<double>(halves_.size());
  measured_["frames_extended"] = extended;
  measured_["frames_invalid"] = invalid;

  // cut to exclusion: from the end of the last frame before the quiet span to link_led
  // falling; a span in which the receiver does not time out must leave the lane in the
  // merge. The frames cut at the edges of the span lengthen it, so the model's receiver
  // decides, by whether the next lane FIFO item after the last frame is a loss.
  for (const Options::Quiet& quiet : options_.quiet) {
    if (!self_check_.empty()) break;
    const pet::LinkStream& stream = run_.links[quiet.link];
    int64_t first = static_cast<int64_t>(std::max(0.0, (quiet.start_us * kUs - static_cast<double>(stream.phase_ps)) / kCharPs));
    int64_t last_frame = -1;
    for (const pet::FifoRecord& record : model.fifo_items()[quiet.link])
      if (record.char_index < first && record.item.kind != pet::FifoKind::loss) last_frame = record.char_index;
    bool short_span = true;
    for (const pet::FifoRecord& record : model.fifo_items()[quiet.link])
      if (record.char_index > last_frame) {
        short_span = record.item.kind != pet::FifoKind::loss;
        break;
      }
    double start = stream_start(quiet.link) + 2000;
    int64_t cut = static_cast<int64_t>(start) + (last_frame + 1) * kCharPs;
    int64_t fall = -1;
    for (int64_t time : bench_->led_falls[quiet.link])
      if (time >= cut) {
        fall = time;
        break;
      }
    double exclusion = fall < 0 ? 1e9 : (fall - cut) / 1e6;
    if (short_span) {
      tally_.check(exclusion > (quiet.end_us - quiet.start_us) + 2.0,
                   "lane " + std::to_string(quiet.link) + " left the merge in a gap shorter than the timeout");
      continue;
    }
    std::string name = "exclusion_us." + std::to_string(quiet.link);
    measured_[name] = exclusion;
    tally_.check(fall >= 0 && exclusion <= 2.0, "lane " + std::to_string(quiet.link) + " left the merge " +
                                                    std::to_string(exclusion) + " us after its last frame");
    std::printf("lane %u: cut to exclusion %.3f us\n", quiet.link, exclusion);
  }
}

void Run::check_expectations() {
  if (!self_check_.empty()) return;
  for (const std::vector<std::string>& expect : options_.expects) {
    auto found = measured_.find(expect[0]);
    if (found == measured_.end()) {
      tally_.check(false, "expectation on unknown measure " + expect[0]);
      continue;
    }
    double value = std::stod(expect[2]);
    double got = found->second;
    bool ok = expect[1] == "<=" ? got <= value
            : expect[1] == ">=" ? got >= value
            : expect[1] == "==" ? got == value
            : expect[1] == "<"  ? got < value
            : expect[1] == ">"  ? got > value
                                : false;
    tally_.check(ok, expect[0] + " is " + std::to_string(got) + ", expected " + expect[1] + " " + expect[2]);
  }
}

// Self-check of the comparisons without a simulation: the hardware results are taken from
// the model itself, and with "planted" four of them are spoiled, each of which must fail.
void Run::fabricate() {
  pet::Model model(test_.config.model);
  for (unsigned link = 0; link < pet::kModules; ++link)
    model.add_link_stream(link, sent_[link], run_.links[link].phase_ps);
  model.finish();
  events_ = model.lane_events();
  events_read_ = true;
  boundaries_log_ = model.boundaries();
  boundaries_read_ = true;

  const std::vector<pet::Packet>& packets = model.packets();
  const std::vector<pet::PromptRecord>& prompts = model.prompts();
  size_t prompt = 0;
  for (const pet::Packet& packet : packets) {
    HwPacket hw;
    hw.lane = packet.lane;
    hw.good = true;
    hw.count = static_cast<unsigned>(packet.events.size());
    hw.coarse = packet.coarse_time;
    int64_t latest = 0;
    for (const pet::PromptEvent& event : packet.events) {
      hw.events.push_back(event.bits());
      const pet::PromptRecord& record = prompts[prompt++];
      for (int side = 0; side < 2; ++side) {
        unsigned module = side ? (event.module_a + event.delta) & 15 : event.module_a;
        unsigned crystal = side ? event.crystal_b : event.crystal_a;
        pet::ExtTime time = side ? record.time_a + event.dt : record.time_a;
        for (const Truth::Single& single : truth_.singles[{module, crystal}])
          if (single.stamp + test_.config.model.offsets[module] == time)
            latest = std::max<int64_t>(latest, 2000 + (single.char_index + pet::kSingleChars) * kCharPs);
      }
    }
    hw.end_ps = latest + 5 * kUs;
    packets_.push_back(hw);
  }
  const std::vector<pet::FrameResult>& frames = model.frames();
  for (size_t i = 0; i + 1 < frames.size(); ++i) {
    HalfRecord record;
    record.index = static_cast<int>(i);
    record.frame = static_cast<uint32_t>(i);
    record.half = frames[i].parity ? 1 : 0;
    record.flags = 1;
    record.boundary = static_cast<uint64_t>(boundaries_log_[i]);
    record.bins.insert(frames[i].bins.begin(), frames[i].bins.end());
    if (service_image()) {
      // every used bin, as the readout over Ethernet gives it
      for (unsigned pair = 0; pair < pet::pair_count(test_.config.model.nfov_max); ++pair)
        for (unsigned sign = 0; sign < 2; ++sign)
          for (unsigned step = 0; step < test_.config.model.sweep.count; ++step)
            record.sweep_bins[pet::service_bin(frames[i].parity, pair, sign != 0, step)] = 0;
      for (const auto& bin : frames[i].bins) record.sweep_bins[bin.first] = bin.second;
      record.sweep_read = true;
      record.solution = service::expected_solution(frames[i].analysis, record.frame);
      record.analysed = true;
    }
    halves_.push_back(record);
  }
  measured_["sram_coherence_reads"] = 0;
  measured_["sram_timing_violations"] = 0;
  measured_["sram_reset_flag_errors"] = 0;
  if (self_check_ != "planted") return;

  // a lost packet, a wrong event, a wrong bin and a late packet
  if (packets_.size() > 8) {
    packets_.erase(packets_.begin() + static_cast<long>(packets_.size() / 2));
    packets_[packets_.size() / 3].events[0] ^= 1;
    packets_[1].end_ps += 30 * kUs;
  }
  for (HalfRecord& record : halves_)
    if (!record.bins.empty()) {
      record.bins.begin()->second += 1;
      break;
    }
  // and in the service image a sweep bin read over Ethernet, a peak, a solved delay, a delay
  // two steps from its planted offset, the whole cycles, an offset in effect and the
  // interrupted flag, in the recovery frame
  for (HalfRecord& record : halves_)
    if (!record.sweep_bins.empty() && static_cast<int>(record.frame) == std::max(options_.recovery_frame, 0)) {
      record.sweep_bins.rbegin()->second += 1;
      record.solution.peaks.at(3).step ^= 1;
      record.solution.x[5] += 1;
      record.solution.x[9] += 2 * static_cast<int64_t>(test_.config.model.sweep.step) * 256;
      record.solution.cycles += 1;
      record.solution.offset_in_effect[3] += 1;
      record.solution.status ^= 1u << 10;
      break;
    }
}

// directed checks at the pins

// A board reset of low_us, then the first answer over UDP; frames cut by the reset are
// only counted.
bool Run::board_reset(double low_us) {
  eth_sim::EthHost& host = bench_->host;
  host.broken_allowed_until_ps = bench_->now() + static_cast<int64_t>((low_us + 30) * kUs);
  bench_->top()->board_reset_n = 0;
  bench_->advance(static_cast<int64_t>(low_us * kUs));
  bench_->top()->board_reset_n = 1;
  board_release_ps_ = bench_->now();
  bench_->advance(3 * kUs);
  host.poll();
  host.responses.clear();
  uint32_t id = 0;
  bool answered = false;
  for (int attempt = 0; attempt < 20 && !answered; ++attempt) {
    host.timeout_ps = 20 * kUs;
    answered = host.register_read(top::kId.address, id);
  }
  host.timeout_ps = 200 * kUs;
  tally_.check(answered, "no answer to the identification read after a board reset of " + std::to_string(low_us) + " us");
  host.poll();
  host.responses.clear();
  return answered;
}

// From the idle after its first marker past the start to the end of the stream, the
// concentrator holds its singles and repeats that marker every 660 ns (the marker frame and
// 12 idle pairs). No single follows the marker, so the repeats are not older than the
// link's newest time and are forwarded. The marker keeps its own 12 idle pairs ahead of the
// first repeat, because the receiver moves its tap in the idle after every marker and takes
// no frame there.
void Run::freeze_streams() {
  for (const Options::Freeze& freeze : options_.freeze) {
    pet::LinkStream& stream = run_.links[freeze.link];
    std::vector<uint16_t>& codes = stream.codes;
    int64_t first = static_cast<int64_t>(
        std::max(0.0, (freeze.start_us * kUs - static_cast<double>(stream.phase_ps)) / kCharPs));
    const pet::TruthMarker* last = nullptr;
    for (const pet::TruthMarker& marker : run_.markers)
      if (marker.link == freeze.link && !marker.lost && marker.char_index >= first) {
        last = &marker;
        break;
      }
    int disparity = -1;
    size_t at = codes.size();
    for (size_t i = 0; i < codes.size() && last != nullptr; ++i) {
      int before = disparity;
      pet::Decoded decoded = pet::decode_8b10b(codes[i], disparity);
      if (static_cast<int64_t>(i) >= last->char_index + pet::kMarkerChars && decoded.control &&
          decoded.value == pet::kK28_5) {
        at = i;
        disparity = before;
        break;
      }
    }
    if (at == codes.size() || last == nullptr)
      throw std::runtime_error("freeze: link " + std::to_string(freeze.link) + " has no marker and idle to freeze at");

    std::array<uint8_t, pet::kMarkerPayloadBytes> payload = pet::marker_bytes(last->coarse);
    std::vector<uint8_t> bytes(payload.begin(), payload.end());
    uint16_t check = pet::crc16(bytes.data(), bytes.size());
    bytes.push_back(static_cast<uint8_t>(check >> 8));
    bytes.push_back(static_cast<uint8_t>(check));
    auto idle = [&] {
      for (int pair = 0; pair < 12; ++pair) {
        codes.push_back(pet::encode_8b10b(pet::kK28_5, true, disparity));
        codes.push_back(pet::encode_8b10b(pet::kD16_2, false, disparity));
      }
    };
    size_t length = codes.size();
    codes.resize(at);
    idle();
    while (codes.size() + 33 <= length) {
      codes.push_back(pet::encode_8b10b(pet::kK28_2, true, disparity));
      for (uint8_t byte : bytes) codes.push_back(pet::encode_8b10b(byte, false, disparity));
      idle();
    }
    tally_.check(marker_idle_kept(codes, static_cast<size_t>(last->char_index)),
                 "frozen link " + std::to_string(freeze.link) + " sends a marker without " +
                     std::to_string(kMarkerIdles) + " idle characters after it");

    // singles held by the concentrator are never sent
    for (pet::TruthSingle& single : run_.singles)
      if (single.module == freeze.link && single.char_index >= static_cast<int64_t>(at))
        single.status = pet::SingleStatus::queued;
    frozen_.push_back({freeze.link, at, last->coarse});
    std::printf("link %u frozen at coarse %" PRIu64 " from character %zu\n", freeze.link, last->coarse, at);
  }
}

// A frame of a single is cut after 1 to 7 payload bytes by the start of that frame sent
// whole, by a marker or by another control character followed by idle, so the receiver
// sees one cut frame and then the single once. The cut takes the place of idle characters
// and no character of the stream moves, so every index of the truth still holds.
void Run::cut_frames(unsigned pairs) {
  for (const Options::Cut& cut : options_.cuts)
    cuts_[cut.link].present = cut_frames_in(with_trailing_idles(run_.links[cut.link].codes, pairs));
  for (const Options::Cut& cut : options_.cuts) {
    pet::LinkStream& stream = run_.links[cut.link];
    std::vector<uint16_t>& codes = stream.codes;
    std::string link = "link " + std::to_string(cut.link);
    bool frame_start = cut.by == pet::kK28_1 || cut.by == pet::kK28_2;

    // decoded characters, the disparity ahead of each, and the characters that a cut must
    // leave alone: markers with their idle, and earlier cuts
    std::vector<pet::Decoded> decoded;
    std::vector<int> disparity;
    std::vector<bool> kept(codes.size(), false);
    uint64_t errors = 0;
    auto scan = [&] {
      decoded.assign(codes.size(), {});
      disparity.assign(codes.size() + 1, -1);
      errors = 0;
      int running = -1;
      for (size_t i = 0; i < codes.size(); ++i) {
        disparity[i] = running;
        decoded[i] = pet::decode_8b10b(codes[i], running);
        errors += decoded[i].status != pet::DecodeStatus::ok;
      }
      disparity[codes.size()] = running;
      for (size_t i = 0; i < codes.size(); ++i)
        if (decoded[i].control && decoded[i].value == pet::kK28_2)
          for (size_t k = i; k < std::min(codes.size(), i + pet::kMarkerChars + kMarkerIdles); ++k) kept[k] = true;
    };
    auto is = [&](size_t i, uint8_t value, bool control) {
      return i < codes.size() && decoded[i].status == pet::DecodeStatus::ok && decoded[i].control == control &&
             decoded[i].value == value;
    };
    auto idle = [&](size_t first, size_t last) {
      for (size_t i = first; i < last; ++i)
        if (kept[i] || !(is(i, pet::kK28_5, true) || is(i, pet::kD16_2, false))) return false;
      return true;
    };
    scan();
    uint64_t errors_before = errors;

    auto index = [&](double us) {
      return static_cast<size_t>(std::max(0.0, (us * kUs - static_cast<double>(stream.phase_ps)) / kCharPs));
    };
    size_t first = index(5);
    size_t last = std::min(codes.size(), index(test_.config.gen.duration_ns / 1000 - 5));
    unsigned made = 0;
    for (unsigned k = 0; k < cut.count; ++k) {
      bool done = false;
      for (size_t f = first + (last - first) * (2 * k + 1) / (2 * cut.count); f < last && !done; ++f) {
        // the frame whose bytes the cut frame carries
        size_t single = f;
        if (cut.by == pet::kK28_2) {
          if (!is(f, pet::kK28_2, true)) continue;
          while (single < std::min(last, f + 64) && !is(single, pet::kK28_1, true)) ++single;
        }
        if (single + pet::kSingleChars > codes.size() || !is(single, pet::kK28_1, true)) continue;

        // payload bytes 1 to 7 in turn, and for a cut by another character 0 to 3 idle
        // characters after it, until the disparity meets that of the frame that follows
        for (unsigned attempt = 0; attempt < pet::kSinglePayloadBytes && !done; ++attempt) {
          unsigned bytes = 1 + (cuts_[cut.link].total + attempt) % pet::kSinglePayloadBytes;
          for (unsigned fill = frame_start ? 0 : 1; fill <= (frame_start ? 0u : 4u) && !done; ++fill) {
            if (f < bytes + 1 + fill) continue;
            size_t p = f - bytes - 1 - fill;
            if (p < first || !idle(p, f)) continue;
            int running = disparity[p];
            std::vector<uint16_t> text;
            text.push_back(pet::encode_8b10b(pet::kK28_1, true, running));
            for (unsigned b = 1; b <= bytes; ++b) text.push_back(pet::encode_8b10b(decoded[single + b].value, false, running));
            for (unsigned j = 0; j < fill; ++j) {
              bool control = j == 0 || (cut.by == pet::kK28_5) == (j % 2 == 0);
              uint8_t value = j == 0 ? cut.by : control ? pet::kK28_5 : pet::kD16_2;
              text.push_back(pet::encode_8b10b(value, control, running));
            }
            if (running != disparity[f]) continue;
            std::copy(text.begin(), text.end(), codes.begin() + static_cast<long>(p));
            scan();
            for (size_t i = p; i < f; ++i) kept[i] = true;
            ++cuts_[cut.link].total;
            ++cuts_[cut.link].by[cut.name];
            cuts_[cut.link].bytes.push_back(bytes);
            done = true;
          }
        }
      }
      made += done;
    }
    tally_.check(made == cut.count, link + ": room for " + std::to_string(made) + " of " +
                                        std::to_string(cut.count) + " frames cut by " + cut.name);
    tally_.check(errors == errors_before, link + ": the cuts add " + std::to_string(errors - errors_before) +
                                              " code or disparity errors");
    tally_.check(marker_idle_kept(codes, 0), link + ": a cut takes the idle characters after a marker");
    tally_.check(cut_frames_in(with_trailing_idles(codes, pairs)) == cuts_[cut.link].present + cuts_[cut.link].total,
                 link + ": the stream does not hold the frames cut");
  }
  for (unsigned link = 0; link < pet::kModules; ++link) {
    const CutFrames& cuts = cuts_[link];
    if (cuts.total == 0) continue;
    std::string text;
    for (const auto& entry : cuts.by) text += ", " + std::to_string(entry.second) + " by " + entry.first;
    if (cuts.present) text += ", " + std::to_string(cuts.present) + " already in the stream";
    text += ", after payload bytes";
    for (unsigned bytes : cuts.bytes) text += " " + std::to_string(bytes);
    std::printf("link %u: %u frames cut%s\n", link, cuts.total, text.c_str());
    measured_["cut_frames." + std::to_string(link)] = cuts.total;
  }
}

// every cut frame is one CRC error, and each single on the link reaches conditioning once
void Run::check_cut_frames(const pet::Model& model) {
  auto delta = [&](const std::string& name) -> int64_t {
    if (!final_.count(name)) return -1;
    return static_cast<int64_t>(final_[name]) - static_cast<int64_t>(baseline_.count(name) ? baseline_[name] : 0);
  };
  bool link_reset = std::any_of(resets_.begin(), resets_.end(), [](const ResetRecord& r) {
    return r.domain == "link_left" || r.domain == "link_right";
  });
  for (unsigned link = 0; link < pet::kModules; ++link) {
    const CutFrames& cuts = cuts_[link];
    if (cuts.total == 0) continue;
    const pet::LinkMonitors& m = model.links()[link];
    std::string l = std::to_string(link);
    unsigned all = cuts.total + cuts.present;
    std::string kinds;
    for (const auto& entry : cuts.by) kinds += (kinds.empty() ? "" : ", ") + std::to_string(entry.second) + " by " + entry.first;
    if (cuts.present) kinds += ", " + std::to_string(cuts.present) + " already in the stream";
    tally_.check(m.framing_errors == all, "link " + l + ": the model finds " + std::to_string(m.framing_errors) +
                                              " cut frames, the stream holds " + std::to_string(all));
    tally_.check(m.singles == singles_sent_[link], "link " + l + ": the model forwards " + std::to_string(m.singles) +
                                                       " singles of " + std::to_string(singles_sent_[link]) + " sent");
    if (link_reset) {
      tally_.note("link " + l + ": cut frames not counted across a link reset");
      continue;
    }
    int64_t crc = delta("link.crc_errors." + l);
    tally_.check(crc == static_cast<int64_t>(all + m.crc_errors),
                 "link " + l + " counts " + std::to_string(crc) + " CRC errors for " + std::to_string(all) +
                     " cut frames (" + kinds + ") and " + std::to_string(m.crc_errors) + " bad CRCs");
    int64_t singles = delta("singles_in." + l);
    tally_.check(singles == static_cast<int64_t>(singles_sent_[link]),
                 "link " + l + ": " + std::to_string(singles) + " singles into conditioning, " +
                     std::to_string(singles_sent_[link]) + " sent");
  }
}

// A frozen lane must leave with loss cause 2 once another link's time passes its own by
// more than lag_limit, within a scan and the receiver's latency, and the rest go on.
void Run::check_freeze() {
  const pet::ExtTime lag = test_.config.model.link.late_lane_fine;
  const int64_t never = std::numeric_limits<int64_t>::max();
  for (const Frozen& frozen : frozen_) {
    std::string lane = "lane " + std::to_string(frozen.link);
    int64_t freeze_ps = static_cast<int64_t>(stream_start(frozen.link)) + 2000 +
                        static_cast<int64_t>(frozen.first_char) * kCharPs;
    pet::ExtTime threshold = static_cast<pet::ExtTime>(frozen.coarse) * pet::kFinePerCoarse + lag;
    auto pin_end = [&](unsigned link, int64_t char_index, unsigned chars) {
      return static_cast<int64_t>(stream_start(link)) + 2000 + (char_index + chars) * kCharPs;
    };
    int64_t trigger = never;
    for (const pet::TruthSingle& single : run_.singles)
      if (single.module != frozen.link && single.status == pet::SingleStatus::sent && single.stamp > threshold)
        trigger = std::min(trigger, pin_end(single.module, single.char_index, pet::kSingleChars));
    for (const pet::TruthMarker& marker : run_.markers)
      if (marker.link != frozen.link && !marker.lost &&
          static_cast<pet::ExtTime>(marker.coarse) * pet::kFinePerCoarse > threshold)
        trigger = std::min(trigger, pin_end(marker.link, marker.char_index, pet::kMarkerChars));
    tally_.check(trigger != never, lane + ": no other link passes the frozen time by lag_limit, extend the case");
    if (trigger == never) continue;

    int late_leaves = 0;
    for (const pet::LaneEvent& event : events_)
      late_leaves += event.lane == frozen.link && event.type == pet::LaneEventType::leave &&
                     event.cause == pet::LossCause::late_lane;
    tally_.check(late_leaves > 0, lane + " never logged a leave with loss cause 2 after its time stood still");

    int64_t fall = -1;
    for (int64_t time : bench_->led_falls[frozen.link])
      if (time >= freeze_ps) {
        fall = time;
        break;
      }
    double leave_us = fall < 0 ? 1e9 : (fall - trigger) / 1e6;
    measured_["freeze_leave_us." + std::to_string(frozen.link)] = leave_us;
    tally_.check(fall >= 0 && leave_us >= -0.2 && leave_us <= 2.0,
                 lane + " left the merge " + (fall < 0 ? std::string("never") : std::to_string(leave_us) + " us") +
                     " after another link passed its frozen time by lag_limit, expected within 2 us");

    // every other lane stays in the merge until its stream ends
    int64_t end = never;
    for (unsigned link = 0; link < pet::kModules; ++link)
      if (link != frozen.link) end = std::min<int64_t>(end, static_cast<int64_t>(tb_stream_time_ps(static_cast<int>(link), 1)));
    for (unsigned link = 0; link < pet::kModules; ++link) {
      if (link == frozen.link) continue;
      for (int64_t time : bench_->led_falls[link])
        tally_.check(time < freeze_ps || time > end - 5 * kUs,
                     "lane " + std::to_string(link) + " left the merge " + std::to_string((time - freeze_ps) / 1e6) +
                         " us after lane " + std::to_string(frozen.link) + " froze");
    }
    int packets = 0;
    for (const HwPacket& packet : packets_)
      packets += packet.end_ps >= freeze_ps + 10 * kUs && packet.end_ps <= end;
    measured_["packets_after_freeze"] = packets;
    std::printf("%s frozen at %.2f us, another link passed it by lag_limit at %.2f us, link_led fell at %s; %d "
                "packets from 10 us after the freeze\n",
                lane.c_str(), (freeze_ps - go_ps_) / 1e6, (trigger - go_ps_) / 1e6,
                fall < 0 ? "never" : (std::to_string((fall - go_ps_) / 1e6) + " us").c_str(), packets);
  }
}

// From the idle after its first marker past the start, the concentrator holds its singles
// and keeps the line in idle for the gap, so that the lane times out with its lock kept.
// It then sends nothing but that marker again, after every marker gap without a frame, to
// the end of the stream. The receiver takes the first of these as the lane's rejoin point,
// although its time trails every other link.
void Run::rejoin_frozen_streams() {
  for (const Options::RejoinFrozen& rejoin : options_.rejoin_frozen) {
    std::string name = "rejoin_frozen: link " + std::to_string(rejoin.link);
    pet::LinkStream& stream = run_.links[rejoin.link];
    std::vector<uint16_t>& codes = stream.codes;
    int64_t first = static_cast<int64_t>(
        std::max(0.0, (rejoin.start_us * kUs - static_cast<double>(stream.phase_ps)) / kCharPs));
    const pet::TruthMarker* last = nullptr;
    for (const pet::TruthMarker& marker : run_.markers)
      if (marker.link == rejoin.link && !marker.lost && marker.char_index >= first) {
        last = &marker;
        break;
      }
    if (last == nullptr) throw std::runtime_error(name + " has no marker after " + std::to_string(rejoin.start_us) + " us");

    // a marker is always followed by its own idle, where the gap starts
    size_t quiet = static_cast<size_t>(last->char_index) + pet::kMarkerChars;
    if (quiet >= codes.size()) throw std::runtime_error(name + " ends at its last marker");
    int disparity = -1;
    for (size_t i = 0; i < quiet; ++i) pet::decode_8b10b(codes[i], disparity);
    uint64_t coarse = last->coarse;

    std::array<uint8_t, pet::kMarkerPayloadBytes> payload = pet::marker_bytes(coarse);
    std::vector<uint8_t> bytes(payload.begin(), payload.end());
    uint16_t check = pet::crc16(bytes.data(), bytes.size());
    bytes.push_back(static_cast<uint8_t>(check >> 8));
    bytes.push_back(static_cast<uint8_t>(check));
    auto idle = [&](size_t pairs) {
      for (size_t pair = 0; pair < pairs; ++pair) {
        codes.push_back(pet::encode_8b10b(pet::kK28_5, true, disparity));
        codes.push_back(pet::encode_8b10b(pet::kD16_2, false, disparity));
      }
    };
    auto pairs_of = [](double ps) { return static_cast<size_t>(std::ceil(ps / (2.0 * kCharPs))); };
    size_t gap_pairs = pairs_of(rejoin.gap_us * kUs);
    size_t marker_pairs = pairs_of(test_.config.gen.marker_gap_ns * 1000);

    size_t length = codes.size();
    codes.resize(quiet);
    idle(gap_pairs);
    size_t resume = codes.size();
    while (codes.size() + pet::kMarkerChars + 2 * marker_pairs <= length) {
      codes.push_back(pet::encode_8b10b(pet::kK28_2, true, disparity));
      for (uint8_t byte : bytes) codes.push_back(pet::encode_8b10b(byte, false, disparity));
      idle(marker_pairs);
    }
    if (codes.size() == resume) throw std::runtime_error(name + " ends within its gap");
    tally_.check(marker_idle_kept(codes, resume),
                 name + " sends a marker without " + std::to_string(kMarkerIdles) + " idle characters after it");

    // frames after the last marker are held by the concentrator and never sent
    for (pet::TruthSingle& single : run_.singles)
      if (single.module == rejoin.link && single.char_index >= static_cast<int64_t>(quiet))
        single.status = pet::SingleStatus::queued;
    for (pet::TruthMarker& marker : run_.markers)
      if (marker.link == rejoin.link && marker.char_index >= static_cast<int64_t>(quiet)) marker.lost = true;
    rejoining_.push_back({rejoin.link, quiet, resume, coarse});
    std::printf("link %u idle from character %zu, then markers at coarse %" PRIu64 " from character %zu\n",
                rejoin.link, quiet, coarse, resume);
  }
}

// The link times out in its gap, within 2 us of its last frame. From its first marker after
// the gap the lane trails the others by more than lag_limit, so it must be out of the merge
// within lag_limit and 2 us (scan, receiver and delivery, as for a frozen lane), after a
// leave with loss cause 2 if it joined. A lane cut for lag does not rejoin while its markers
// still trail. No other lane may leave, and packets must go on leaving after the rejoin.
void Run::check_rejoin_frozen() {
  const double lag_us = test_.config.model.link.late_lane_fine / (32.0 * 1000);
  const int64_t never = std::numeric_limits<int64_t>::max();
  auto pin_end = [&](unsigned link, int64_t char_index, unsigned chars) {
    return static_cast<int64_t>(stream_start(link)) + 2000 + (char_index + chars) * kCharPs;
  };
  for (const Rejoining& rejoining : rejoining_) {
    unsigned link = rejoining.link;
    std::string lane = "lane " + std::to_string(link);
    std::string suffix = "." + std::to_string(link);
    int64_t quiet_ps = pin_end(link, static_cast<int64_t>(rejoining.quiet_char), 0);
    int64_t resume_ps = pin_end(link, static_cast<int64_t>(rejoining.resume_char), pet::kMarkerChars);
    int64_t end = never;
    for (unsigned other = 0; other < pet::kModules; ++other)
      if (other != link) end = std::min<int64_t>(end, static_cast<int64_t>(tb_stream_time_ps(static_cast<int>(other), 1)));
    int64_t window_end = end - 5 * kUs;

    // timeout in the gap
    int64_t timeout = -1;
    for (int64_t time : bench_->led_falls[link])
      if (time >= quiet_ps) {
        timeout = time;
        break;
      }
    double timeout_us = timeout < 0 ? 1e9 : (timeout - quiet_ps) / 1e6;
    measured_["rejoin_timeout_us" + suffix] = timeout_us;
    tally_.check(timeout >= 0 && timeout_us <= 2.0 && timeout < resume_ps,
                 lane + " left the merge " + (timeout < 0 ? std::string("never") : std::to_string(timeout_us) + " us") +
                     " after its last frame before the gap, expected within 2 us and before its markers resume");
    if (timeout >= 0) measured_["rejoin_margin_us"] = (resume_ps - timeout) / 1e6 - lag_us;

    // how far the rejoin marker trails the newest time of the other links at the pins
    pet::ExtTime frozen = static_cast<pet::ExtTime>(rejoining.coarse) * pet::kFinePerCoarse;
    pet::ExtTime newest = frozen;
    for (const pet::TruthSingle& single : run_.singles)
      if (single.module != link && single.status == pet::SingleStatus::sent &&
          pin_end(single.module, single.char_index, pet::kSingleChars) <= resume_ps)
        newest = std::max(newest, single.stamp);
    for (const pet::TruthMarker& marker : run_.markers)
      if (marker.link != link && !marker.lost && pin_end(marker.link, marker.char_index, pet::kMarkerChars) <= resume_ps)
        newest = std::max(newest, static_cast<pet::ExtTime>(marker.coarse) * pet::kFinePerCoarse);
    measured_["rejoin_trail_us"] = static_cast<double>(newest - frozen) / (32.0 * 1000);

    // the lane in the merge after its markers resume, by link_led to the end of the window
    std::vector<std::pair<int64_t, bool>> changes;
    for (int64_t time : bench_->led_rises[link])
      if (timeout >= 0 && time > timeout && time <= window_end) changes.push_back({time, true});
    for (int64_t time : bench_->led_falls[link])
      if (timeout >= 0 && time > timeout && time <= window_end) changes.push_back({time, false});
    std::sort(changes.begin(), changes.end());
    bool shown = timeout < 0;
    int64_t out_since = timeout;
    for (const auto& change : changes) {
      shown = change.second;
      if (!shown) out_since = change.first;
    }
    double held_us = shown ? 1e9 : std::max(0.0, (out_since - resume_ps) / 1e6);
    std::string held =
        shown ? std::string("to the end") : "until " + std::to_string(held_us) + " us after its rejoin marker";
    measured_["rejoin_held_us" + suffix] = held_us;
    tally_.check(held_us <= lag_us + 2.0, lane + " showed in the merge " + held + ", expected out within " +
                                              std::to_string(lag_us + 2.0) + " us (lag_limit and 2 us) and to stay out");

    // the log: the timeout, and after a join a leave with loss cause 2
    bool left = false;
    bool joined = false;
    pet::LossCause left_cause = pet::LossCause::timeout;
    int cut_cause = -1;
    for (const pet::LaneEvent& event : events_) {
      if (event.lane != link || event.type == pet::LaneEventType::flush) continue;
      if (!left) {
        left = event.type == pet::LaneEventType::leave;
        left_cause = event.cause;
      } else if (!joined) {
        joined = event.type == pet::LaneEventType::join;
      } else if (event.type == pet::LaneEventType::leave) {
        cut_cause = static_cast<int>(event.cause);
        break;
      }
    }
    tally_.check(left && left_cause == pet::LossCause::timeout,
                 lane + (left ? " first left with loss cause " + std::to_string(static_cast<int>(left_cause)) +
                                    ", expected 0 (timeout)"
                              : std::string(" never logged its timeout")));
    measured_["rejoin_joined" + suffix] = joined;
    if (joined)
      tally_.check(cut_cause == static_cast<int>(pet::LossCause::late_lane),
                   lane + " joined behind the others and " +
                       (cut_cause < 0 ? std::string("never left") : "left with loss cause " + std::to_string(cut_cause)) +
                       ", expected a leave with loss cause 2");

    // every other lane stays in the merge until its stream ends
    for (unsigned other = 0; other < pet::kModules; ++other) {
      if (other == link) continue;
      for (int64_t time : bench_->led_falls[other])
        tally_.check(time < quiet_ps || time > window_end,
                     "lane " + std::to_string(other) + " left the merge " + std::to_string((time - quiet_ps) / 1e6) +
                         " us after lane " + std::to_string(link) + " went idle");
    }

    // list mode in the 40 us after the rejoin marker
    int64_t count_end = resume_ps + 40 * kUs;
    tally_.check(count_end <= window_end, lane + ": the other streams end " + std::to_string((end - resume_ps) / 1e6) +
                                              " us after the rejoin marker, extend the case");
    int packets = 0;
    for (const HwPacket& packet : packets_) packets += packet.end_ps >= resume_ps && packet.end_ps <= count_end;
    measured_["packets_after_rejoin"] = packets;
    std::printf("%s idle at %.2f us, timed out at %.2f us, markers at coarse %" PRIu64 " from %.2f us, %.2f us "
                "behind the others; in the merge %s; %d packets in the 40 us after the rejoin marker\n",
                lane.c_str(), (quiet_ps - go_ps_) / 1e6, timeout < 0 ? -1.0 : (timeout - go_ps_) / 1e6,
                rejoining.coarse, (resume_ps - go_ps_) / 1e6, measured_["rejoin_trail_us"], held.c_str(), packets);
  }
}

// lane_timeout and the energy window written beyond their limits, before acquisition
void Run::check_register_clamps() {
  eth_sim::EthHost& host = bench_->host;
  auto write = [&](uint32_t address, uint32_t value) {
    eth_sim::Response response;
    bool ok = host.register_write(address, value, &response) || (response.sequence != 0 && response.status == eth_sim::OK);
    tally_.check(ok, "write of " + hex(value) + " to " + hex(address) + " not answered with status 0");
  };
  auto read = [&](uint32_t address) { return device_->value(address, hex(address)); };

  uint32_t timeout = static_cast<uint32_t>(std::lround(test_.config.model.link.timeout_chars * 20.0 / 8.0));
  const std::pair<uint32_t, uint32_t> timeouts[] = {{256, 212}, {300, 212}, {343, 212}, {65536, 212}, {10, 88}};
  for (uint32_t address : {top::kLaneTimeoutLeft.address, top::kLaneTimeoutRight.address}) {
    for (const auto& entry : timeouts) {
      write(address, entry.first);
      uint32_t value = read(address);
      tally_.check(value == entry.second, "lane_timeout at " + hex(address) + " reads " + std::to_string(value) +
                                              " after a write of " + std::to_string(entry.first) + ", expected " +
                                              std::to_string(entry.second));
    }
    write(address, timeout);
  }

  const pet::Settings& settings = test_.config.model.settings;
  const std::pair<const top::Register*, uint32_t> window[] = {{&top::kEnergyLow, settings.energy_low},
                                                              {&top::kEnergyHigh, settings.energy_high}};
  for (const auto& entry : window) {
    uint32_t in_force = top::kSettingsInForce + (entry.first->address - top::kTau.address);
    for (uint32_t value : {1024u, 2000u, 0x200000u}) {
      write(entry.first->address, value);
      uint32_t pending = read(entry.first->address);
      uint32_t now = read(in_force);
      tally_.check(pending == 1023 && now == 1023, std::string(entry.first->name) + " reads " + std::to_string(pending) +
                                                      " pending and " + std::to_string(now) + " in force after a write of " +
                                                      hex(value) + ", expected 1023");
    }
    write(entry.first->address, entry.second);
    tally_.check(read(in_force) == entry.second, std::string(entry.first->name) + " not restored");
  }
}

// unused words of the link page, and the counter words' range beyond the sixteen links
void Run::check_link_page() {
  uint32_t left = 0;
  uint32_t right = 0;
  if (!device_->read(top::kLaneTimeoutLeft, left) || !device_->read(top::kLaneTimeoutRight, right)) return;
  uint32_t probe = left == 200 ? 190 : 200;
  for (uint32_t address : {0x01101u, 0x01140u, 0x0117Fu, 0x01181u, 0x011FFu, 0x01300u}) {
    uint32_t value = 0;
    if (device_->read(address, value, "unused link word"))
      tally_.check(value == 0, "unused link word " + hex(address) + " reads " + std::to_string(value));
    device_->write(address, probe, "unused link word");
    uint32_t left_after = 0;
    uint32_t right_after = 0;
    if (!device_->read(top::kLaneTimeoutLeft, left_after) || !device_->read(top::kLaneTimeoutRight, right_after)) return;
    tally_.check(left_after == left && right_after == right,
                 "write of " + std::to_string(probe) + " to unused link word " + hex(address) +
                     " changed lane_timeout to " + std::to_string(left_after) + " (links 0 to 7) and " +
                     std::to_string(right_after) + " (links 8 to 15)");
    if (left_after != left) device_->write(top::kLaneTimeoutLeft, left);
    if (right_after != right) device_->write(top::kLaneTimeoutRight, right);
  }
  for (uint32_t address : {0x01200u, 0x01203u, 0x01283u, 0x01407u, 0x01A03u, 0x01F83u, 0x01FFFu}) {
    uint32_t value = 0;
    if (device_->read(address, value, "unused link word"))
      tally_.check(value == 0, "unused link word " + hex(address) + " reads " + std::to_string(value));
  }
}

// Reads of addresses no unit decodes; each must be answered, and so must the next request.
void Run::check_unused_addresses() {
  eth_sim::EthHost& host = bench_->host;
  host.poll();
  host.responses.clear();
  host.timeout_ps = 50 * kUs;
  for (uint32_t address : {0x00200u, 0x00FFFu, 0x18000u, 0x1FFFFu}) {
    eth_sim::Response response;
    uint32_t value = 0;
    bool answered = host.register_read(address, value, &response) || response.opcode != 0;
    tally_.check(answered && response.status == eth_sim::OK && value == 0,
                 "read of unused address " + hex(address) +
                     (answered ? " answered with status " + std::to_string(response.status) + " and " + hex(value)
                               : std::string(" never answered")));
    uint32_t id = 0;
    bool later = host.register_read(top::kId.address, id);
    tally_.check(later, "read of id after the read of " + hex(address) + " never answered");
    host.poll();
    host.responses.clear();
  }
  host.timeout_ps = 200 * kUs;
}

// the management status once the PHY start-up has ended (start-up done or no PHY), or
// after 3 ms
uint32_t Run::wait_phy_startup(const std::string& when) {
  uint32_t status = 0;
  int64_t start = bench_->now();
  while (bench_->now() - start < 3000 * kUs) {
    if (!device_->read(top::kMdioCommand, status)) return status;
    if (status & 0x300) break;
    bench_->advance(20 * kUs);
  }
  std::printf("PHY start-up %s: status %s after %.1f us, delay register %s\n", when.c_str(), hex(status).c_str(),
              (bench_->now() - board_release_ps_) / 1e6, hex(static_cast<uint32_t>(tb_phy_state(2))).c_str());
  return status;
}

// The management status after each start-up, and the start-up after a board reset that
// comes during a write frame.
void Run::check_phy_reset() {
  uint32_t status = wait_phy_startup("after the power-on reset");
  tally_.check(status == 0x100, "PHY start-up after the power-on reset ends with status " + hex(status));
  tally_.check((tb_phy_state(2) & 0x82) == 0x80, "PHY delay register " + hex(static_cast<uint32_t>(tb_phy_state(2))) +
                                                    " after the power-on start-up");

  // a write frame to a register without side effects
  int resets = tb_phy_state(1);
  device_->write(top::kMdioPhy, 0);
  device_->write(top::kMdioNumber, 25);
  device_->write(top::kMdioData, 0x5A3C);
  int64_t sent = bench_->now();
  device_->write(top::kMdioCommand, 2);
  while (tb_mdio_frame_start_ps() < static_cast<double>(sent) && bench_->now() - sent < 20 * kUs)
    bench_->advance(kUs / 10);
  double frame_start = tb_mdio_frame_start_ps();
  tally_.check(frame_start >= static_cast<double>(sent), "no management frame after the write command");
  int64_t cut = static_cast<int64_t>(frame_start) + 10 * kUs;
  if (bench_->now() < cut) bench_->advance(cut - bench_->now());
  std::printf("board reset %.1f us into the write frame\n", (bench_->now() - frame_start) / 1e6);
  if (!board_reset(2.0)) return;
  tally_.check(tb_phy_state(1) == resets + 1, "phy_reset_n did not follow the board reset");

  status = wait_phy_startup("after the board reset in a write frame");
  tally_.check(status == 0x100, "PHY start-up after a board reset during a write frame ends with status " + hex(status) +
                                    ", expected 0x100");
  tally_.check((tb_phy_state(2) & 0x82) == 0x80,
               "PHY delay register " + hex(static_cast<uint32_t>(tb_phy_state(2))) +
                   " after that start-up, receive delay control not set or transmit delay control not cleared");
  tally_.check(tb_phy_state(0) == 0, "the start-up ended while the PHY was still in its own reset");
  measured_["phy_errors"] = tb_phy_state(5);
}

// Every register of the Ethernet page read back alone after the PHY start-up: the bits
// outside each field read zero, a write sets the field alone, and the words past the last
// register read zero and change nothing when written.
void Run::check_eth_registers() {
  auto read = [&](const top::Register& reg) { return device_->value(reg); };
  uint32_t status = wait_phy_startup("before the register checks");
  tally_.check(status == 0x100, "mdio_command reads " + hex(status) + " after the start-up, expected 0x100");

  // the MAC's high half and the port keep their value in the field, so that the host still
  // reaches the unit after each write
  for (const top::Register* reg : {&top::kEthMacHigh, &top::kEthPort}) {
    uint32_t value = read(*reg);
    tally_.check(value >> 16 == 0, std::string(reg->name) + " reads " + hex(value) + ", expected bits 31:16 zero");
    device_->write(*reg, value | 0xFFFF0000);
    uint32_t after = read(*reg);
    tally_.check(after == (value & 0xFFFF), std::string(reg->name) + " reads " + hex(after) + " after a write of " +
                                                hex(value | 0xFFFF0000) + ", expected " + hex(value & 0xFFFF));
  }

  const std::pair<const top::Register*, uint32_t> fields[] = {
      {&top::kMdioPhy, 0x1F}, {&top::kMdioNumber, 0x1F}, {&top::kMdioData, 0xFFFF}};
  for (const auto& [reg, mask] : fields) {
    for (uint32_t value : {0xFFFFFFFFu, ~mask, 0xA5A5A5A5u, 0x5A5A5A5Au, 0u}) {
      device_->write(*reg, value);
      uint32_t after = read(*reg);
      tally_.check(after == (value & mask), std::string(reg->name) + " reads " + hex(after) + " after a write of " +
                                                hex(value) + ", expected " + hex(value & mask));
    }
  }
  uint32_t data = read(top::kMdioRead);
  tally_.check(data >> 16 == 0, "mdio_read reads " + hex(data) + ", expected bits 31:16 zero");

  // the words past the last register, read and then written with every bit set
  device_->write(top::kMdioPhy, 0x15);
  device_->write(top::kMdioNumber, 0x0A);
  device_->write(top::kMdioData, 0x5A3C);
  uint32_t mac_high = read(top::kEthMacHigh);
  uint32_t port = read(top::kEthPort);
  for (uint32_t address : {0x0800Du, 0x0800Eu, 0x0800Fu, 0x08010u, 0x08019u, 0x08100u, 0x08FFFu}) {
    uint32_t value = 0xDEADBEEF;
    if (device_->read(address, value, "unused Ethernet word"))
      tally_.check(value == 0, "unused Ethernet word " + hex(address) + " reads " + hex(value));
    device_->write(address, 0xFFFFFFFF, "unused Ethernet word");
  }
  const std::pair<const top::Register*, uint32_t> kept[] = {{&top::kMdioPhy, 0x15},  {&top::kMdioNumber, 0x0A},
                                                            {&top::kMdioData, 0x5A3C}, {&top::kEthMacHigh, mac_high},
                                                            {&top::kEthPort, port},    {&top::kMdioCommand, 0x100}};
  for (const auto& [reg, value] : kept) {
    uint32_t after = read(*reg);
    tally_.check(after == value, std::string(reg->name) + " reads " + hex(after) +
                                     " after writes to the unused Ethernet words, expected " + hex(value));
  }
  for (const top::Register* reg : {&top::kMdioPhy, &top::kMdioNumber, &top::kMdioData}) device_->write(*reg, 0);
}

// peak, count and delta of every pair in use
bool Run::read_peak_words(std::vector<uint32_t>& words) {
  words.clear();
  unsigned pairs = pet::pair_count(test_.config.model.nfov_max);
  for (unsigned pair = 0; pair < pairs; ++pair)
    for (uint32_t base : {top::kPeakBase, top::kPeakCountBase, top::kPeakDeltaBase}) {
      uint32_t value = 0;
      if (!device_->read(base + pair, value, "peak word")) return false;
      words.push_back(value);
    }
  return true;
}

// the results of the last analysis return to their power-up values at a board reset
void Run::check_sweep_board_reset() {
  uint32_t status = 0;
  std::vector<uint32_t> before;
  if (!device_->read(top::kSweepStatus, status) || !read_peak_words(before)) return;
  int valid = 0;
  for (size_t i = 0; i < before.size(); i += 3) valid += before[i] >> 31;
  tally_.check(((status >> 4) & 7) == 1 && valid > 0, "the last analysis has result " + std::to_string((status >> 4) & 7) +
                                                          " and " + std::to_string(valid) +
                                                          " valid peaks, the case needs result 1 with valid peaks");
  if (!board_reset(2.0)) return;
  std::vector<uint32_t> after;
  if (!read_peak_words(after)) return;
  int differ = 0;
  int still_valid = 0;
  const char* names[] = {"peak", "peak count", "peak delta"};
  const uint32_t bases[] = {top::kPeakBase, top::kPeakCountBase, top::kPeakDeltaBase};
  for (size_t i = 0; i < after.size() && i < power_up_peaks_.size(); ++i) {
    still_valid += i % 3 == 0 && (after[i] >> 31);
    if (after[i] != power_up_peaks_[i] && differ++ < 8)
      tally_.check(false, std::string(names[i % 3]) + " word " + hex(bases[i % 3] + i / 3) + " reads " + hex(after[i]) +
                              " after the board reset, " + hex(power_up_peaks_[i]) + " at power-up");
  }
  tally_.check(power_up_peaks_.size() == after.size(), "peak words not read at power-up");
  tally_.check(differ == 0, std::to_string(differ) + " peak words differ from their power-up values after the board reset");
  tally_.check(still_valid == 0, std::to_string(still_valid) + " peaks still valid after the board reset");
}

// every loss, drop, error and overflow count is zero, the links live and the halves cleared
void Run::check_clean_start() {
  std::vector<std::pair<std::string, uint32_t>> counts;
  for (unsigned link = 0; link < pet::kModules; ++link)
    for (unsigned index : {0u, 1u, 2u, 4u, 6u})
      counts.push_back({std::string(top::kLinkCounters[index]) + "." + std::to_string(link), top::link_register(link, index)});
  const top::Register* words[] = {&top::kEventsLost,        &top::kLateDrops,          &top::kOutOfMergeDrops,
                                  &top::kIncrementsDropped, &top::kFlushDrops,         &top::kEstimatorOverflows,
                                  &top::kHistParityA,       &top::kHistParityB,        &top::kHistProtocolA,
                                  &top::kHistProtocolB,     &top::kHistParityErrors,   &top::kHistFenceViolations,
                                  &top::kPromptsDropped,    &top::kLaneUnderruns,      &top::kEthRxCrcErrors,
                                  &top::kEthRxDrops};
  for (const top::Register* word : words) counts.push_back({word->name, word->address});
  int nonzero = 0;
  for (const auto& count : counts) {
    uint32_t value = 0;
    if (device_->read(count.second, value, count.first)) nonzero += value != 0;
    if (value != 0) std::printf("at the start %s reads %u\n", count.first.c_str(), value);
  }
  uint32_t hist = 0;
  device_->read(top::kHistStatus, hist);
  uint16_t leds = bench_->top()->link_led;
  tally_.check(nonzero == 0 && leds == 0xFFFF && (hist & 0x80),
               "start not clean: " + std::to_string(nonzero) + " error counts not zero, link_led " + hex(leds) +
                   ", histogram status " + hex(hist));
  check_error_led(false);
}

void Run::check_error_led(bool lit) {
  bool on = bench_->top()->error_led != 0;
  int64_t first_rise = -1;
  for (int64_t time : bench_->error_rises)
    if (time > board_release_ps_) {
      first_rise = time;
      break;
    }
  if (lit) {
    tally_.check(on, "error_led dark at " + std::to_string((bench_->now() - go_ps_) / 1e6) + " us after an error event");
    return;
  }
  tally_.check(!on && first_rise < 0,
               std::string("error_led ") + (on ? "lit" : "dark") + " at " + std::to_string((bench_->now() - go_ps_) / 1e6) +
                   " us, lit since " + (first_rise < 0 ? std::string("never") :
                   std::to_string((first_rise - board_release_ps_) / 1e6) + " us after the board reset") +
                   ", with no error counted");
  measured_["error_led_clean_rises"] = first_rise < 0 ? 0 : 1;
}

// the boundary written last is committed: armed, and scheduled at the value given
void Run::check_armed(const std::vector<std::string>& words) {
  uint32_t status = 0;
  uint32_t low = 0;
  uint32_t high = 0;
  if (!device_->read(top::kFrameStatus, status) || !device_->read(top::kFrameStatus.address + 3, low, "scheduled") ||
      !device_->read(top::kFrameStatus.address + 4, high, "scheduled"))
    return;
  int64_t scheduled = (static_cast<int64_t>(high & 0xFFFF) << 32) | low;
  std::printf("frame status %s, scheduled boundary %" PRId64 "\n", hex(status).c_str(), scheduled);
  tally_.check((status >> 1) & 1, "boundary not committed, frame status " + hex(status));
  if (words.size() == 2)
    tally_.check(scheduled == std::stoll(words[1], nullptr, 0), "scheduled boundary " + std::to_string(scheduled));
}

// An acknowledge of the half sent while a long readout of it runs must be refused as busy,
// and the readout must go on to its end with the half still held.
void Run::acknowledge_during_readout(HalfRecord& record) {
  eth_sim::EthHost& host = bench_->host;
  std::string label = "frame " + std::to_string(record.index);
  const uint32_t count = 4000;
  host.poll();
  host.responses.clear();
  uint16_t readout = host.sequence++;
  host.send_request(eth_sim::READOUT, static_cast<uint8_t>(record.half), readout, 0, count);
  std::vector<eth_sim::Response> datagrams;
  eth_sim::Response response;
  bool first = host.wait_response(response, 200 * kUs) && response.sequence == readout;
  tally_.check(first, label + ": no first datagram of the readout of " + std::to_string(count) + " bins");
  if (!first) return;
  datagrams.push_back(response);

  uint16_t number = host.sequence++;
  host.send_request(eth_sim::ACKNOWLEDGE, static_cast<uint8_t>(record.half), number, record.frame, 0);
  bool acknowledged = false;
  unsigned acknowledge_status = 0;
  uint32_t bins = static_cast<uint32_t>(response.bins.size());
  bool stopped = response.status != eth_sim::OK;
  while (!(acknowledged && (bins >= count || stopped))) {
    if (!host.wait_response(response, 200 * kUs)) break;
    if (response.sequence == number && response.opcode == (eth_sim::ACKNOWLEDGE | eth_sim::RESPONSE)) {
      acknowledged = true;
      acknowledge_status = response.status;
    } else if (response.sequence == readout) {
      bins += static_cast<uint32_t>(response.bins.size());
      stopped |= response.status != eth_sim::OK;
      datagrams.push_back(response);
    }
  }
  tally_.check(acknowledged && acknowledge_status == 4,
               label + ": acknowledge during the readout " +
                   (acknowledged ? "answered with status " + std::to_string(acknowledge_status) : std::string("never answered")) +
                   ", expected 4 (busy)");
  int differ = 0;
  for (const eth_sim::Response& datagram : datagrams) {
    tally_.check(datagram.status == eth_sim::OK && (datagram.flags & 1) && datagram.frame == record.frame,
                 label + ": readout datagram at bin " + std::to_string(datagram.argument0) + " status " +
                     std::to_string(datagram.status) + " flags " + hex(datagram.flags));
    for (size_t i = 0; i < datagram.bins.size(); ++i) {
      uint32_t bin = (static_cast<uint32_t>(record.half) << 19) | (datagram.argument0 + static_cast<uint32_t>(i));
      auto found = record.bins.find(bin);
      differ += datagram.bins[i] != (found == record.bins.end() ? 0u : found->second);
    }
  }
  tally_.check(bins == count && datagrams.size() == (count + 255) / 256,
               label + ": readout of " + std::to_string(count) + " bins ended after " + std::to_string(datagrams.size()) +
                   " datagrams and " + std::to_string(bins) + " bins");
  tally_.check(differ == 0, label + ": " + std::to_string(differ) + " bins of the readout differ from the memory");
  measured_["acknowledge_refused"] += acknowledged && acknowledge_status == 4;

  std::vector<eth_sim::Response> header;
  bool ok = host.readout(record.half, 0, 1, header);
  tally_.check(ok && !header.empty() && header[0].status == eth_sim::OK && (header[0].flags & 1) &&
                   header[0].frame == record.frame,
               label + ": half " + std::to_string(record.half) + " no longer holds its frame after the refused acknowledge" +
                   (ok && !header.empty() ? ", status " + std::to_string(header[0].status) + " flags " +
                                                hex(header[0].flags) + " frame " + std::to_string(header[0].frame)
                                          : std::string()));
}

// a half's log holding a frame named by frame_log must read the flags and start given
void Run::check_frame_log(uint32_t half, const uint32_t (&word)[6]) {
  frame_log_reads_.resize(options_.frame_logs.size());
  for (size_t i = 0; i < options_.frame_logs.size(); ++i) {
    const Options::FrameLog& expected = options_.frame_logs[i];
    if (word[0] != expected.frame || half != (expected.frame & 1)) continue;
    ++frame_log_reads_[i];
    int64_t start = (static_cast<int64_t>(word[2] & 0xFFFF) << 32) | word[1];
    tally_.check(word[5] == expected.flags && (expected.start < 0 || start == expected.start),
                 "log of half " + std::to_string(half) + " reads frame " + std::to_string(word[0]) + " from " +
                     std::to_string(start) + " with flags " + hex(word[5]) + ", expected flags " + hex(expected.flags) +
                     (expected.start < 0 ? std::string() : " from " + std::to_string(expected.start)));
  }
}

void Run::compare() {
  pet::ModelConfig config = test_.config.model;
  // boundaries in frame order, each from its frame's record; every committed one must be known
  std::vector<int64_t> boundaries = boundaries_log_;
  if (self_check_.empty()) {
    boundaries.clear();
    for (uint32_t frame = 0; frame_finish_.count(frame); ++frame) boundaries.push_back(frame_finish_[frame]);
    tally_.check(boundaries.size() == frame_finish_.size(), "frame records do not run from frame 0 without a gap");
    tally_.check(boundaries.size() + 1 >= bench_->frame_pulses.size(),
                 std::to_string(bench_->frame_pulses.size()) + " boundaries committed, " +
                     std::to_string(boundaries.size()) + " known");
    for (const HalfRecord& record : halves_)
      if (record.frame < boundaries.size())
        tally_.check(static_cast<int64_t>(record.boundary) == boundaries[record.frame],
                     "readout of frame " + std::to_string(record.frame) + " gives boundary " +
                         std::to_string(record.boundary) + ", its record " + std::to_string(boundaries[record.frame]));
  }
  if (boundaries_read_) {
    config.boundaries = boundaries;
    config.frame_ticks = 0;
  }
  if (start_settings_read_ && !(start_settings_ == config.settings)) {
    // follow the hardware so that the rest can still be compared; the check above has failed
    pet::Settings written = config.settings;
    config.settings = start_settings_;
    if (config.changes.empty() || config.changes.front().frame != 1)
      config.changes.insert(config.changes.begin(), pet::FrameChange{1, written});
  }
  if (!changes_.empty()) config.changes = pet::settings_schedule(config.settings, config.changes, changes_, config.nfov_max);
  config.keep_merged = std::getenv("TOP_KEEP_MERGED") != nullptr;
  pet::Model model(config);
  for (unsigned link = 0; link < pet::kModules; ++link)
    model.add_link_stream(link, sent_[link], run_.links[link].phase_ps);
  if (options_.hardware_events) {
    tally_.check(events_read_, "lane events were not read from the hardware");
    if (events_read_) model.set_lane_events(events_);
  }
  model.finish();
  std::filesystem::create_directories(output_ + "/model");
  pet::write_model_outputs(output_ + "/model", model);
  {
    std::ofstream file(output_ + "/events_hw.txt");
    pet::write_lane_events(file, events_);
  }
  {
    std::ofstream file(output_ + "/boundaries_hw.txt");
    pet::write_boundaries(file, boundaries);
  }

  check_preamble_joins(model);
  compare_packets(model);
  compare_bins(model);
  if (self_check_.empty()) check_invalid_flags();
  if (service_image()) compare_service(model);
  if (options_.prompt_peak_step) check_prompt_peaks();
  if (self_check_.empty()) compare_counters(model);
  if (self_check_.empty()) check_cut_frames(model);
  compare_frame_monitors(model);
  if (self_check_.empty()) compare_dead_time(model);
  measure_events(model);
  if (self_check_.empty()) check_freeze();
  if (self_check_.empty()) check_rejoin_frozen();
  for (size_t i = 0; i < options_.frame_logs.size() && self_check_.empty(); ++i) {
    const Options::FrameLog& log = options_.frame_logs[i];
    tally_.check(i < frame_log_reads_.size() && frame_log_reads_[i] > 0,
                 "the log of frame " + std::to_string(log.frame) + " was never read");
    // how long before a logged start each core reset came, at the pins
    if (log.start < 0) continue;
    int64_t origin_coarse = static_cast<int64_t>(test_.config.gen.time_origin_ns / 8.0);
    int64_t start_ps = go_ps_ + (log.start - origin_coarse) * 8000;
    for (const ResetRecord& reset : resets_) {
      if (reset.domain != "core") continue;
      double lead = (start_ps - reset.start_ps) / 1e6;
      std::string name = "core_reset_lead_us.frame" + std::to_string(log.frame);
      measured_[name + "_least"] = measured_.count(name + "_least") ? std::min(measured_[name + "_least"], lead) : lead;
      measured_[name + "_most"] = std::max(measured_[name + "_most"], lead);
      std::printf("core reset %.2f us before the start of frame %u\n", lead, log.frame);
    }
  }

  tally_.check(measured_["sram_coherence_reads"] == 0,
               std::to_string(measured_["sram_coherence_reads"]) + " SRAM reads depended on a write still in flight");
  tally_.check(measured_["sram_timing_violations"] == 0,
               std::to_string(measured_["sram_timing_violations"]) + " setup or hold violations at the SRAM pins");
  tally_.check(measured_["sram_reset_flag_errors"] == 0,
               std::to_string(measured_["sram_reset_flag_errors"]) + " core cycles in which sram_in_reset differs from its terms");
  bool lane_reset = std::any_of(resets_.begin(), resets_.end(),
                                [](const ResetRecord& r) { return r.domain == "link_right" || r.domain == "core"; });
  if (!lane_reset) {
    for (const char* name : {"lane_crc_errors", "lane_code_errors", "lane_disparity_errors", "lane_framing_errors",
                             "lane_idle_errors", "lane_realignment_errors"})
      tally_.check(measured_[name] == 0, std::string(name) + " " + std::to_string(measured_[name]));
  }
  tally_.check(bench_->host.errors.empty(), std::to_string(bench_->host.errors.size()) + " malformed Ethernet frames");
  check_expectations();
}

int Run::execute() {
  std::filesystem::create_directories(output_);
  bench_ = std::make_unique<Bench>(options_);
  device_ = std::make_unique<Device>(*bench_, tally_);
  try {
    prepare_streams();
    if (!self_check_.empty()) {
      fabricate();
      compare();
      throw std::runtime_error("");
    }
    reset_board();
    if (has_directed("sweep_board_reset")) read_peak_words(power_up_peaks_);
    if (has_directed("phy_reset")) check_phy_reset();
    if (has_directed("eth_registers")) check_eth_registers();
    if (options_.traffic) {
      configure();
      if (has_directed("register_decode")) check_register_clamps();
      load_gains();
      wait_initialized();
      run_traffic();
      finish();
      compare();
    }
    if (has_directed("register_decode")) check_unused_addresses();
    if (has_directed("sweep_board_reset")) check_sweep_board_reset();
  } catch (const std::exception& error) {
    if (self_check_.empty() || std::strlen(error.what()) != 0) tally_.check(false, std::string("aborted: ") + error.what());
  }

  double simulated_us = bench_->now() / 1e6;
  double wall = bench_->wall_seconds();
  measured_["simulated_us"] = simulated_us;
  measured_["wall_s"] = wall;
  std::printf("simulated %.1f us in %.1f s wall, %.2f us per wall second; %d register reads, %d writes\n",
              simulated_us, wall, simulated_us / wall, device_->reads, device_->writes);
  {
    std::ofstream file(output_ + "/measured.txt");
    for (const auto& entry : measured_) file << entry.first << ' ' << entry.second << '\n';
  }
#if VM_COVERAGE
  bench_->context()->coveragep()->write((output_ + "/coverage.dat").c_str());
#endif
  std::printf("%d passed, %d failed\n", tally_.passed, tally_.failed);
  return tally_.failed ? 1 : 0;
}

}  // namespace

int main(int argc, char** argv) {
  g_argc = argc;
  g_argv = argv;
  std::setvbuf(stdout, nullptr, _IOLBF, 0);
  std::vector<std::string> positional;
  std::vector<std::string> overrides;
  for (int i = 1; i < argc; ++i) {
    if (std::strcmp(argv[i], "--set") == 0 && i + 1 < argc) overrides.push_back(argv[++i]);
    else if (argv[i][0] != '+') positional.push_back(argv[i]);
  }
  std::string self_check;
  for (size_t i = 0; i + 1 < positional.size(); ++i)
    if (positional[i] == "--self-check") {
      self_check = positional[i + 1];
      positional.erase(positional.begin() + static_cast<long>(i), positional.begin() + static_cast<long>(i) + 2);
      break;
    }
  if (positional.size() != 2 || (!self_check.empty() && self_check != "clean" && self_check != "planted")) {
    std::fprintf(stderr, "usage: tb_top CASE.cfg OUTPUT_DIRECTORY [--set key=value]... [--self-check clean|planted]"
                         " [+plusargs]\n");
    std::printf("0 passed, 1 failed\n");
    return 2;
  }
  try {
    TopCase test = load_case(positional[0], overrides);
    std::printf("case %s\n", test.name.c_str());
    Run run(test, positional[1], self_check);
    return run.execute();
  } catch (const std::exception& error) {
    std::printf("tb_top: %s\n0 passed, 1 failed\n", error.what());
    return 1;
  }
}
