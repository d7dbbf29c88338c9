#include "formats.h"

#include <stdexcept>

namespace pet {

namespace {

// 5b/6b as abcdei with a in bit 5, RD- column; RD+ is the complement where the
// sub-block is unbalanced, except D.07 whose RD+ form is 000111
constexpr uint8_t kSixMinus[32] = {
    0b100111, 0b011101, 0b101101, 0b110001, 0b110101, 0b101001, 0b011001, 0b111000,
    0b111001, 0b100101, 0b010101, 0b110100, 0b001101, 0b101100, 0b011100, 0b010111,
    0b011011, 0b100011, 0b010011, 0b110010, 0b001011, 0b101010, 0b011010, 0b111010,
    0b110011, 0b100110, 0b010110, 0b110110, 0b001110, 0b101110, 0b011110, 0b101011};

// 3b/4b as fghj with f in bit 3, RD- column; x.7 alternate is 0111
constexpr uint8_t kFourMinus[8] = {0b1011, 0b1001, 0b0101, 0b1100,
                                   0b1101, 0b1010, 0b0110, 0b1110};

constexpr unsigned popcount(unsigned value) {
  unsigned count = 0;
  for (; value; value &= value - 1) ++count;
  return count;
}

uint8_t six_code(unsigned x, int rd) {
  uint8_t code = kSixMinus[x];
  if (rd > 0) {
    if (x == 7)
      code = 0b000111;
    else if (popcount(code) != 3)
      code = static_cast<uint8_t>(~code & 0x3F);
  }
  return code;
}

uint8_t four_code(unsigned y, unsigned x, int rd) {
  if (y == 7) {
    bool alternate = (rd < 0 && (x == 17 || x == 18 || x == 20)) ||
                     (rd > 0 && (x == 11 || x == 13 || x == 14));
    uint8_t code = alternate ? 0b0111 : 0b1110;
    return rd > 0 ? static_cast<uint8_t>(~code & 0xF) : code;
  }
  uint8_t code = kFourMinus[y];
  if (rd > 0) {
    if (y == 3)
      code = 0b0011;
    else if (popcount(code) != 2)
      code = static_cast<uint8_t>(~code & 0xF);
  }
  return code;
}

int next_rd(int rd, unsigned bits, unsigned width) {
  unsigned ones = popcount(bits);
  if (ones * 2 == width) return rd;
  return ones * 2 > width ? 1 : -1;
}

constexpr uint16_t kControlMinus[12][2] = {
    {0x1C, 0b0011110100}, {0x3C, 0b0011111001}, {0x5C, 0b0011110101}, {0x7C, 0b0011110011},
    {0x9C, 0b0011110010}, {0xBC, 0b0011111010}, {0xDC, 0b0011110110}, {0xFC, 0b0011111000},
    {0xF7, 0b1110101000}, {0xFB, 0b1101101000}, {0xFD, 0b1011101000}, {0xFE, 0b0111101000}};

struct DecodeEntry {
  uint8_t value = 0;
  bool control = false;
  bool valid = false;
  int8_t rd_out = 0;
};

struct DecodeTable {
  DecodeEntry entry[2][1024];  // [rd > 0][code]
  DecodeTable() {
    for (int rd_index = 0; rd_index < 2; ++rd_index) {
      for (unsigned value = 0; value < 256; ++value) {
        int rd = rd_index ? 1 : -1;
        uint16_t code = encode_8b10b(static_cast<uint8_t>(value), false, rd);
        entry[rd_index][code] = {static_cast<uint8_t>(value), false, true, static_cast<int8_t>(rd)};
      }
      for (const auto& control : kControlMinus) {
        int rd = rd_index ? 1 : -1;
        uint16_t code = encode_8b10b(static_cast<uint8_t>(control[0]), true, rd);
        entry[rd_index][code] = {static_cast<uint8_t>(control[0]), true, true,
                                 static_cast<int8_t>(rd)};
      }
    }
  }
};

const DecodeTable& decode_table() {
  static const DecodeTable table;
  return table;
}

}  // namespace

unsigned ones_count(uint16_t code) { return popcount(code & 0x3FF); }

bool valid_control(uint8_t value) {
  for (const auto& control : kControlMinus)
    if (control[0] == value) return true;
  return false;
}

uint16_t encode_8b10b(uint8_t value, bool control, int& running_disparity) {
  if (control) {
    for (const auto& entry : kControlMinus) {
      if (entry[0] != value) continue;
      uint16_t code = running_disparity < 0 ? entry[1] : static_cast<uint16_t>(~entry[1] & 0x3FF);
      running_disparity = next_rd(running_disparity, code, 10);
      return code;
    }
    throw std::invalid_argument("not an 8b/10b control character");
  }
  unsigned x = value & 0x1F;
  unsigned y = value >> 5;
  uint8_t six = six_code(x, running_disparity);
  running_disparity = next_rd(running_disparity, six, 6);
  uint8_t four = four_code(y, x, running_disparity);
  running_disparity = next_rd(running_disparity, four, 4);
  return static_cast<uint16_t>((six << 4) | four);
}

// A code valid only under the other disparity decodes with a disparity error and
// takes that disparity. An invalid code sets the disparity from its own balance.
Decoded decode_8b10b(uint16_t code, int& running_disparity) {
  code &= 0x3FF;
  const DecodeTable& table = decode_table();
  int index = running_disparity > 0 ? 1 : 0;
  const DecodeEntry& match = table.entry[index][code];
  Decoded result;
  if (match.valid) {
    result.value = match.value;
    result.control = match.control;
    running_disparity = match.rd_out;
    return result;
  }
  const DecodeEntry& other = table.entry[1 - index][code];
  if (other.valid) {
    result.value = other.value;
    result.control = other.control;
    result.status = DecodeStatus::disparity_error;
    running_disparity = other.rd_out;
    return result;
  }
  result.status = DecodeStatus::code_error;
  running_disparity = next_rd(running_disparity, code, 10);
  return result;
}

uint16_t crc16(const uint8_t* data, size_t length, uint16_t crc) {
  for (size_t i = 0; i < length; ++i) {
    crc ^= static_cast<uint16_t>(data[i]) << 8;
    for (int bit = 0; bit < 8; ++bit)
      crc = (crc & 0x8000) ? static_cast<uint16_t>((crc << 1) ^ 0x1021) : static_cast<uint16_t>(crc << 1);
  }
  return crc;
}

uint64_t single_payload(const LinkSingle& single) {
  return (static_cast<uint64_t>(single.pileup) << 55) |
         (static_cast<uint64_t>(single.crystal & 0x7FF) << 44) |
         (static_cast<uint64_t>(single.energy & 0xFFF) << 32) | single.time;
}

LinkSingle single_from_payload(uint64_t payload) {
  LinkSingle single;
  single.pileup = (payload >> 55) & 1;
  single.crystal = static_cast<uint16_t>((payload >> 44) & 0x7FF);
  single.energy = static_cast<uint16_t>((payload >> 32) & 0xFFF);
  single.time = static_cast<uint32_t>(payload);
  return single;
}

std::array<uint8_t, kSinglePayloadBytes> single_bytes(const LinkSingle& single) {
  uint64_t payload = single_payload(single);
  std::array<uint8_t, kSinglePayloadBytes> bytes{};
  for (unsigned i = 0; i < kSinglePayloadBytes; ++i)
    bytes[i] = static_cast<uint8_t>(payload >> (8 * (kSinglePayloadBytes - 1 - i)));
  return bytes;
}

std::array<uint8_t, kMarkerPayloadBytes> marker_bytes(uint64_t coarse) {
  std::array<uint8_t, kMarkerPayloadBytes> bytes{};
  for (unsigned i = 0; i < kMarkerPayloadBytes; ++i)
    bytes[i] = static_cast<uint8_t>(coarse >> (8 * (kMarkerPayloadBytes - 1 - i)));
  return bytes;
}

uint64_t bytes_to_uint(const uint8_t* bytes, size_t length) {
  uint64_t value = 0;
  for (size_t i = 0; i < length; ++i) value = (value << 8) | bytes[i];
  return value;
}

Word72 fifo_word(const FifoItem& item) {
  uint64_t payload = 0;
  switch (item.kind) {
    case FifoKind::single: payload = single_payload(item.single); break;
    case FifoKind::marker: payload = item.marker_coarse & 0xFFFFFFFFFFFFull; break;
    case FifoKind::loss: payload = static_cast<uint64_t>(item.cause) & 3; break;
  }
  Word72 word;
  word.high = static_cast<uint8_t>(static_cast<unsigned>(item.kind) << 6);
  word.low = payload;
  return word;
}

FifoItem fifo_item(const Word72& word) {
  FifoItem item;
  unsigned kind = word.high >> 6;
  if (kind == 3) throw std::invalid_argument("reserved lane FIFO kind");
  item.kind = static_cast<FifoKind>(kind);
  switch (item.kind) {
    case FifoKind::single: item.single = single_from_payload(word.low); break;
    case FifoKind::marker: item.marker_coarse = word.low & 0xFFFFFFFFFFFFull; break;
    case FifoKind::loss: item.cause = static_cast<LossCause>(word.low & 3); break;
  }
  return item;
}

uint64_t PromptEvent::bits() const {
  return (static_cast<uint64_t>(module_a & 0xF) << 36) |
         (static_cast<uint64_t>(crystal_a & 0x7FF) << 25) |
         (static_cast<uint64_t>(delta & 0xF) << 21) |
         (static_cast<uint64_t>(crystal_b & 0x7FF) << 10) | (dt & 0x3FF);
}

PromptEvent PromptEvent::from_bits(uint64_t bits) {
  PromptEvent event;
  event.module_a = static_cast<uint8_t>((bits >> 36) & 0xF);
  event.crystal_a = static_cast<uint16_t>((bits >> 25) & 0x7FF);
  event.delta = static_cast<uint8_t>((bits >> 21) & 0xF);
  event.crystal_b = static_cast<uint16_t>((bits >> 10) & 0x7FF);
  event.dt = static_cast<uint16_t>(bits & 0x3FF);
  return event;
}

std::vector<uint8_t> Packet::body() const {
  std::vector<uint8_t> bytes;
  bytes.reserve(7 + 5 * events.size());
  bytes.push_back(static_cast<uint8_t>(events.size()));
  for (int i = 5; i >= 0; --i) bytes.push_back(static_cast<uint8_t>(coarse_time >> (8 * i)));
  for (const PromptEvent& event : events) {
    uint64_t bits = event.bits();
    for (int i = 4; i >= 0; --i) bytes.push_back(static_cast<uint8_t>(bits >> (8 * i)));
  }
  return bytes;
}

uint16_t Packet::crc() const {
  std::vector<uint8_t> bytes = body();
  return crc16(bytes.data(), bytes.size());
}

std::vector<uint8_t> Packet::bytes() const {
  std::vector<uint8_t> bytes = body();
  uint16_t check = crc16(bytes.data(), bytes.size());
  bytes.push_back(static_cast<uint8_t>(check >> 8));
  bytes.push_back(static_cast<uint8_t>(check));
  return bytes;
}

bool accepted(unsigned module_i, unsigned module_j, unsigned nfov) {
  unsigned distance = (module_j - module_i) & 15;
  return distance + nfov >= 8 && distance <= 8 + nfov;
}

bool first_is_i(unsigned module_i, unsigned module_j) {
  unsigned distance = (module_j - module_i) & 15;
  if (distance == 8) return module_i < module_j;
  return distance < 8;
}

unsigned pair_index(unsigned module_i, unsigned module_j) {
  unsigned distance = (module_j - module_i) & 15;
  unsigned first = 0;
  unsigned span = 0;
  if (distance < 8) {
    first = module_i;
    span = distance;
  } else if (distance > 8) {
    first = module_j;
    span = 16 - distance;
  } else {
    first = module_i < module_j ? module_i : module_j;
    span = 8;
  }
  if (span == 8) return first;
  return 8 + 16 * (7 - span) + first;
}

PairModules pair_modules(unsigned index) {
  PairModules pair;
  if (index < 8) {
    pair.first = index;
    pair.second = index + 8;
    return pair;
  }
  unsigned k = (index - 8) / 16 + 1;
  pair.first = (index - 8) % 16;
  pair.second = (pair.first + 8 - k) & 15;
  return pair;
}

uint32_t clinical_bin(bool parity, unsigned pair, unsigned block_first, unsigned block_second) {
  return (static_cast<uint32_t>(parity) << 19) | ((pair & 0x7F) << 12) | ((block_first & 0x3F) << 6) |
         (block_second & 0x3F);
}

uint32_t service_bin(bool parity, unsigned pair, bool sign, unsigned step) {
  return (static_cast<uint32_t>(parity) << 19) | ((pair & 0x7F) << 12) |
         (static_cast<uint32_t>(sign) << 11) | (step & 0x7FF);
}

uint32_t bin_from_device(unsigned bank, uint32_t address) {
  uint32_t high = address >> 2;          // g[19:3]
  uint32_t bin = (high << 3) | (address & 3);
  unsigned bit2 = ((bank >> 2) ^ (bin >> 8) ^ (bin >> 14)) & 1;
  return bin | (bit2 << 2);
}

uint32_t coincidence_bin(bool parity, unsigned module_a, unsigned crystal_a, unsigned module_b,
                         unsigned crystal_b) {
  unsigned block_a = (crystal_a >> 5) & 0x3F;
  unsigned block_b = (crystal_b >> 5) & 0x3F;
  unsigned pair = pair_index(module_a, module_b);
  if (first_is_i(module_a, module_b)) return clinical_bin(parity, pair, block_a, block_b);
  return clinical_bin(parity, pair, block_b, block_a);
}

uint64_t sram_word(uint32_t count) {
  uint64_t parity = 0;
  for (unsigned byte = 0; byte < 4; ++byte)
    parity |= static_cast<uint64_t>(popcount((count >> (8 * byte)) & 0xFF) & 1) << byte;
  return (parity << 32) | count;
}

bool sram_parity_ok(uint64_t word) {
  return sram_word(static_cast<uint32_t>(word)) == (word & 0xFFFFFFFFFull);
}

}  // namespace pet
