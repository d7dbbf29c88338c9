#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

namespace pet {

// scanner
constexpr unsigned kModules = 16;
constexpr unsigned kBlocks = 64;
constexpr unsigned kCrystalsPerBlock = 32;
constexpr unsigned kCrystals = 2048;
constexpr unsigned kFinePerCoarse = 256;
constexpr double kFinePs = 31.25;
constexpr double kCoarseNs = 8.0;
constexpr unsigned kNfovRelease = 3;
constexpr unsigned kNfovWidened = 5;

// link line
constexpr int64_t kCharPs = 20000;
constexpr unsigned kFinePerChar = 640;

constexpr uint8_t kK28_1 = 0x3C;
constexpr uint8_t kK28_2 = 0x5C;
constexpr uint8_t kK28_3 = 0x7C;
constexpr uint8_t kK28_5 = 0xBC;
constexpr uint8_t kD16_2 = 0x50;

constexpr unsigned kSinglePayloadBytes = 7;
constexpr unsigned kMarkerPayloadBytes = 6;
constexpr unsigned kSingleChars = 10;
constexpr unsigned kMarkerChars = 9;

// Extended time is the 48-bit coarse epoch and the 8 fine bits in one integer
// (fine units). Its low 32 bits are the hardware time field.
using ExtTime = int64_t;

inline uint32_t low_time(ExtTime t) { return static_cast<uint32_t>(t); }
inline int64_t coarse_of(ExtTime t) { return t >> 8; }
inline uint32_t coarse_hi_of(ExtTime t) { return static_cast<uint32_t>((t >> 32) & 0xFFFFFF); }
inline ExtTime ext_time(uint32_t coarse_hi, uint32_t time) {
  return (static_cast<int64_t>(coarse_hi) << 32) | time;
}

// modulo 2^32 compare and the total order on {time, module}
inline bool time_before(uint32_t a, uint32_t b) { return static_cast<int32_t>(a - b) < 0; }
inline bool key_before(uint32_t time_a, unsigned module_a, uint32_t time_b, unsigned module_b) {
  if (time_a == time_b) return module_a < module_b;
  return time_before(time_a, time_b);
}
inline bool ext_key_before(ExtTime time_a, unsigned module_a, ExtTime time_b, unsigned module_b) {
  if (time_a == time_b) return module_a < module_b;
  return time_a < time_b;
}

// 8b/10b: a 10-bit code group holds bit a in bit 9 and bit j in bit 0, so
// sending bit 9 first puts bit a first on the line. A running disparity is
// -1 or +1.
enum class DecodeStatus : uint8_t { ok, code_error, disparity_error };

struct Decoded {
  uint8_t value = 0;
  bool control = false;
  DecodeStatus status = DecodeStatus::ok;
};

uint16_t encode_8b10b(uint8_t value, bool control, int& running_disparity);
Decoded decode_8b10b(uint16_t code, int& running_disparity);
bool valid_control(uint8_t value);
unsigned ones_count(uint16_t code);

// link CRC and list-mode CRC: 0x1021, init 0xFFFF, no reflection, no final xor
uint16_t crc16(const uint8_t* data, size_t length, uint16_t crc = 0xFFFF);

// link frames
struct LinkSingle {
  bool pileup = false;
  uint16_t crystal = 0;  // 11 bits
  uint16_t energy = 0;   // raw, 12 bits
  uint32_t time = 0;
};

uint64_t single_payload(const LinkSingle& single);  // 56 bits
LinkSingle single_from_payload(uint64_t payload);
std::array<uint8_t, kSinglePayloadBytes> single_bytes(const LinkSingle& single);
std::array<uint8_t, kMarkerPayloadBytes> marker_bytes(uint64_t coarse);
uint64_t bytes_to_uint(const uint8_t* bytes, size_t length);  // most significant first

// lane FIFO word (link to core), 72 bits as {bits 71:64, bits 63:0}
enum class FifoKind : uint8_t { single = 0, marker = 1, loss = 2 };
enum class LossCause : uint8_t { timeout = 0, link_reset = 1, late_lane = 2, code_errors = 3 };

struct FifoItem {
  FifoKind kind = FifoKind::single;
  LinkSingle single;
  uint64_t marker_coarse = 0;  // 48 bits
  LossCause cause = LossCause::timeout;
};

struct Word72 {
  uint8_t high = 0;
  uint64_t low = 0;
  bool operator==(const Word72& other) const { return high == other.high && low == other.low; }
};

Word72 fifo_word(const FifoItem& item);
FifoItem fifo_item(const Word72& word);

// conditioned lane item
enum class ItemKind : uint8_t { single = 0, token = 1, marker = 2, loss = 3 };

struct LaneItem {
  ItemKind kind = ItemKind::single;
  uint8_t module = 0;
  uint32_t time = 0;
  uint16_t crystal = 0;
  uint16_t energy = 0;    // corrected, 10 bits
  uint32_t epoch_hi = 0;  // marker only, bits 47:24 of its corrected coarse time
};

// merged item (merge to coincidence and delay line)
struct MergedItem {
  bool single = false;
  uint8_t module = 0;
  uint32_t time = 0;
  uint16_t crystal = 0;
  uint16_t energy = 0;
  uint32_t coarse_hi = 0;  // 24 bits
  ExtTime ext() const { return ext_time(coarse_hi, time); }
};

struct OpenerRecord {
  uint32_t time = 0;
  uint8_t module = 0;
  uint8_t block = 0;
  bool empty = false;
  uint32_t coarse_hi = 0;
};

// list-mode event and packet
struct PromptEvent {
  uint8_t module_a = 0;
  uint16_t crystal_a = 0;
  uint8_t delta = 0;  // (module_b - module_a) mod 16
  uint16_t crystal_b = 0;
  uint16_t dt = 0;    // time_b - time_a, fine units
  uint64_t bits() const;  // 40 bits
  static PromptEvent from_bits(uint64_t bits);
  bool operator==(const PromptEvent& other) const { return bits() == other.bits(); }
};

struct Prompt {
  PromptEvent event;
  uint64_t coarse_time = 0;  // opener, 48 bits
};

constexpr unsigned kPacketEvents = 16;
constexpr unsigned kPacketTimeoutTicks = 125;
constexpr unsigned kListLanes = 4;

struct Packet {
  unsigned lane = 0;
  uint64_t sequence = 0;
  uint64_t coarse_time = 0;
  std::vector<PromptEvent> events;
  std::vector<uint8_t> body() const;  // count, time and events: the CRC input
  uint16_t crc() const;
  std::vector<uint8_t> bytes() const;  // body and CRC, without the K28.3
};

// pair acceptance and pair index
bool accepted(unsigned module_i, unsigned module_j, unsigned nfov);
bool first_is_i(unsigned module_i, unsigned module_j);
unsigned pair_index(unsigned module_i, unsigned module_j);
inline unsigned pair_count(unsigned nfov) { return 8 + 16 * nfov; }

struct PairModules {
  unsigned first = 0;
  unsigned second = 0;
};
PairModules pair_modules(unsigned index);

// histogram bins
constexpr unsigned kBinBits = 20;
constexpr unsigned kBanks = 8;

uint32_t clinical_bin(bool parity, unsigned pair, unsigned block_first, unsigned block_second);
uint32_t service_bin(bool parity, unsigned pair, bool sign, unsigned step);
inline unsigned bank_index(uint32_t bin) { return (bin ^ (bin >> 6) ^ (bin >> 12)) & 7; }
inline unsigned bank_port(unsigned bank) { return bank >> 2; }
inline uint32_t device_address(uint32_t bin) { return ((bin >> 3) << 2) | (bin & 3); }
uint32_t bin_from_device(unsigned bank, uint32_t address);

// bin of a coincidence between two singles, blocks ordered by the pair's first module
uint32_t coincidence_bin(bool parity, unsigned module_a, unsigned crystal_a, unsigned module_b,
                         unsigned crystal_b);

inline uint32_t saturating_add(uint32_t count, uint32_t increment) {
  uint64_t sum = static_cast<uint64_t>(count) + increment;
  return sum > 0xFFFFFFFFull ? 0xFFFFFFFFu : static_cast<uint32_t>(sum);
}
uint64_t sram_word(uint32_t count);  // 36 bits, byte parity in 35:32
bool sram_parity_ok(uint64_t word);

// frame settings (shadowed, change only at a frame boundary)
struct Settings {
  uint16_t tau = 128;          // fine units, 10 bits
  uint32_t delay = 320000;     // fine units, 21 bits (10 us)
  uint8_t nfov = 3;
  uint16_t energy_low = 0;     // corrected energy, 10 bits
  uint16_t energy_high = 1023;
  bool operator==(const Settings& other) const {
    return tau == other.tau && delay == other.delay && nfov == other.nfov &&
           energy_low == other.energy_low && energy_high == other.energy_high;
  }
};

// conditioning arithmetic
inline uint16_t corrected_energy(uint16_t raw, uint32_t gain) {
  uint64_t product = (static_cast<uint64_t>(raw) * gain) >> 14;
  return product > 1023 ? 1023 : static_cast<uint16_t>(product);
}
constexpr uint32_t kUnitGain = 16384;

}  // namespace pet
