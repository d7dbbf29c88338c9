#include "rgmii_host.h"

#include <algorithm>
#include <cstdio>

namespace eth_sim {

uint32_t crc32(const uint8_t* data, size_t length) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; i++) {
    crc ^= data[i];
    for (int bit = 0; bit < 8; bit++) crc = (crc & 1) ? (crc >> 1) ^ 0xEDB88320u : crc >> 1;
  }
  return ~crc;
}

namespace {

void put16(std::vector<uint8_t>& out, uint32_t value) {
  out.push_back(uint8_t(value >> 8));
  out.push_back(uint8_t(value));
}

void put32(std::vector<uint8_t>& out, uint32_t value) {
  put16(out, value >> 16);
  put16(out, value & 0xFFFF);
}

uint32_t get16(const std::vector<uint8_t>& in, size_t at) { return (uint32_t(in[at]) << 8) | in[at + 1]; }

uint32_t get32(const std::vector<uint8_t>& in, size_t at) { return (get16(in, at) << 16) | get16(in, at + 2); }

uint16_t ones_complement(const std::vector<uint8_t>& in, size_t at, size_t length) {
  uint32_t sum = 0;
  for (size_t i = 0; i < length; i += 2) sum += get16(in, at + i);
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(sum);
}

}  // namespace

RgmiiPhy::RgmiiPhy(Pins pins, int64_t period_ps, int64_t phase_ps)
    : pins_(pins), period_ps_(period_ps), phase_ps_(phase_ps), next_ps_(phase_ps) {
  *pins_.rxc = 0;
  *pins_.rx_ctl = 0;
  *pins_.rxd = 0;
}

void RgmiiPhy::drive(int64_t now_ps) {
  while (next_ps_ <= now_ps) {
    switch (quarter_) {
      case 0:
        if (queue_.empty()) {
          current_ = {0, false, false};
        } else {
          current_ = queue_.front();
          queue_.pop_front();
        }
        *pins_.rxd = current_.data & 0xF;
        *pins_.rx_ctl = current_.valid;
        break;
      case 1:
        *pins_.rxc = 1;
        break;
      case 2:
        *pins_.rxd = current_.data >> 4;
        *pins_.rx_ctl = current_.valid ^ current_.error;
        break;
      default:
        *pins_.rxc = 0;
        break;
    }
    quarter_ = (quarter_ + 1) & 3;
    if (quarter_ == 0) cycle_++;
    next_ps_ = phase_ps_ + cycle_ * period_ps_ + (quarter_ * period_ps_) / 4;
  }
}

void RgmiiPhy::send(const std::vector<uint8_t>& frame, const SendOptions& options) {
  for (int i = 0; i < options.preamble; i++) queue_.push_back({0x55, true, false});
  queue_.push_back({0xD5, true, false});
  std::vector<uint8_t> bytes = frame;
  uint32_t fcs = crc32(bytes.data(), bytes.size());
  if (options.bad_fcs) fcs ^= 0x00010000u;
  for (int i = 0; i < 4; i++) bytes.push_back(uint8_t(fcs >> (8 * i)));
  for (size_t i = 0; i < bytes.size(); i++)
    queue_.push_back({bytes[i], true, int(i) == options.error_byte});
  for (int i = 0; i < options.gap; i++) queue_.push_back({0, false, false});
}

void RgmiiPhy::sample(int64_t now_ps) {
  uint8_t txc = *pins_.txc;
  if (txc == last_txc_) return;
  last_txc_ = txc;
  if (txc) {
    low_nibble_ = *pins_.txd & 0xF;
    rise_valid_ = *pins_.tx_ctl;
    return;
  }
  uint8_t value = uint8_t(low_nibble_ | ((*pins_.txd & 0xF) << 4));
  bool error = rise_valid_ != bool(*pins_.tx_ctl);
  if (rise_valid_) {
    if (!in_frame_) {
      in_frame_ = true;
      frame_error_ = false;
      raw_.clear();
      frame_start_ps_ = now_ps;
    }
    raw_.push_back(value);
    frame_error_ |= error;
  } else {
    if (in_frame_) finish_byte(now_ps);
    if (idle_bytes_ >= 0) idle_bytes_++;
  }
}

void RgmiiPhy::finish_byte(int64_t now_ps) {
  ReceivedFrame frame;
  size_t at = 0;
  while (at < raw_.size() && raw_[at] == 0x55) at++;
  frame.preamble = int(at);
  frame.sfd = at < raw_.size() && raw_[at] == 0xD5;
  if (frame.sfd) at++;
  frame.bytes.assign(raw_.begin() + long(at), raw_.end());
  if (frame.bytes.size() >= 4) {
    size_t length = frame.bytes.size() - 4;
    uint32_t fcs = 0;
    for (int i = 0; i < 4; i++) fcs |= uint32_t(frame.bytes[length + i]) << (8 * i);
    frame.fcs_ok = crc32(frame.bytes.data(), length) == fcs;
  }
  frame.error = frame_error_;
  frame.gap_before = idle_bytes_;
  frame.start_ps = frame_start_ps_;
  frame.end_ps = now_ps;
  received.push_back(std::move(frame));
  in_frame_ = false;
  idle_bytes_ = 0;
}

EthHost::EthHost(RgmiiPhy& phy, std::function<void(int64_t)> advance) : phy_(phy), advance_(std::move(advance)) {}

std::vector<uint8_t> EthHost::request_frame(uint8_t opcode, uint8_t half, uint16_t sequence, uint32_t argument0,
                                            uint32_t argument1) const {
  std::vector<uint8_t> frame(device_mac.begin(), device_mac.end());
  frame.insert(frame.end(), host_mac.begin(), host_mac.end());
  put16(frame, 0x0800);
  size_t ip = frame.size();
  put16(frame, 0x4500);
  put16(frame, 20 + 8 + 12);
  put16(frame, sequence);
  put16(frame, 0x4000);
  put16(frame, 0x4011);
  put16(frame, 0);
  put32(frame, host_ip);
  put32(frame, device_ip);
  uint16_t checksum = uint16_t(~ones_complement(frame, ip, 20));
  frame[ip + 10] = uint8_t(checksum >> 8);
  frame[ip + 11] = uint8_t(checksum);
  put16(frame, host_port);
  put16(frame, device_port);
  put16(frame, 8 + 12);
  put16(frame, 0);
  frame.push_back(opcode);
  frame.push_back(half);
  put16(frame, sequence);
  put32(frame, argument0);
  put32(frame, argument1);
  while (frame.size() < 60) frame.push_back(0);
  return frame;
}

std::vector<uint8_t> EthHost::arp_frame(uint32_t target_ip) const {
  std::vector<uint8_t> frame(6, 0xFF);
  frame.insert(frame.end(), host_mac.begin(), host_mac.end());
  put16(frame, 0x0806);
  put16(frame, 1);
  put16(frame, 0x0800);
  frame.push_back(6);
  frame.push_back(4);
  put16(frame, 1);
  frame.insert(frame.end(), host_mac.begin(), host_mac.end());
  put32(frame, host_ip);
  for (int i = 0; i < 6; i++) frame.push_back(0);
  put32(frame, target_ip);
  while (frame.size() < 60) frame.push_back(0);
  return frame;
}

void EthHost::send_request(uint8_t opcode, uint8_t half, uint16_t sequence, uint32_t argument0, uint32_t argument1,
                           const SendOptions& options) {
  phy_.send(request_frame(opcode, half, sequence, argument0, argument1), options);
}

void EthHost::send_arp(uint32_t target_ip, const SendOptions& options) { phy_.send(arp_frame(target_ip), options); }

void EthHost::fail(const std::string& message) {
  if (errors.size() < 50) std::printf("  device frame: %s\n", message.c_str());
  errors.push_back(message);
}

void EthHost::check(const ReceivedFrame& frame) {
  frames_seen++;
  const std::vector<uint8_t>& b = frame.bytes;
  if (!frame.fcs_ok && frame.end_ps <= broken_allowed_until_ps) {
    broken_frames++;
    return;
  }
  if (frame.preamble != 7 || !frame.sfd) return fail("preamble of " + std::to_string(frame.preamble) + " bytes");
  if (!frame.fcs_ok) return fail("bad fcs");
  if (frame.error) return fail("tx_er asserted");
  if (b.size() < 64) return fail("short frame of " + std::to_string(b.size()) + " bytes");
  if (frame.gap_before >= 0 && frame.gap_before < 12) return fail("gap of " + std::to_string(frame.gap_before));
  if (frame.gap_before >= 0) shortest_gap = std::min(shortest_gap, frame.gap_before);
  if (!std::equal(host_mac.begin(), host_mac.end(), b.begin())) return fail("destination address");
  if (!std::equal(device_mac.begin(), device_mac.end(), b.begin() + 6)) return fail("source address");
  uint32_t type = get16(b, 12);

  if (type == 0x0806) {
    if (get16(b, 14) != 1 || get16(b, 16) != 0x0800 || b[18] != 6 || b[19] != 4 || get16(b, 20) != 2)
      return fail("arp fields");
    if (!std::equal(device_mac.begin(), device_mac.end(), b.begin() + 22) || get32(b, 28) != device_ip)
      return fail("arp sender");
    if (!std::equal(host_mac.begin(), host_mac.end(), b.begin() + 32) || get32(b, 38) != host_ip)
      return fail("arp target");
    if (b.size() != 64) return fail("arp reply not padded to 64 bytes");
    MacAddress mac;
    std::copy(b.begin() + 22, b.begin() + 28, mac.begin());
    arp_replies.push_back(mac);
    return;
  }
  if (type != 0x0800) return fail("ethertype");

  uint32_t total = get16(b, 16);
  if (b[14] != 0x45 || get16(b, 20) != 0x4000 || b[22] != 64 || b[23] != 17) return fail("ipv4 fields");
  if (ones_complement(b, 14, 20) != 0xFFFF) return fail("ipv4 header checksum");
  if (get32(b, 26) != device_ip || get32(b, 30) != host_ip) return fail("ipv4 addresses");
  if (14 + total + 4 != b.size()) return fail("ipv4 total length " + std::to_string(total));
  if (get16(b, 34) != device_port || get16(b, 36) != host_port) return fail("udp ports");
  if (get16(b, 38) != total - 20) return fail("udp length");
  if (get16(b, 40) != 0) return fail("udp checksum is not zero");
  if (total < 20 + 8 + 24) return fail("short response");

  Response response;
  response.opcode = b[42];
  response.status = b[43];
  response.sequence = uint16_t(get16(b, 44));
  response.argument0 = get32(b, 46);
  response.argument1 = get32(b, 50);
  response.frame = get32(b, 54);
  response.half = b[58];
  response.flags = b[59];
  response.boundary = (uint64_t(get16(b, 60)) << 32) | get32(b, 62);
  response.start_ps = frame.start_ps;
  response.end_ps = frame.end_ps;
  size_t payload = total - 20 - 8 - 24;
  if (response.opcode == (READOUT | RESPONSE)) {
    if (payload != 4 * size_t(response.argument1)) return fail("readout payload does not match its bin count");
    for (size_t i = 0; i < payload; i += 4) response.bins.push_back(get32(b, 66 + i));
  } else if (payload != 0) {
    return fail("payload after a response header");
  }
  responses.push_back(std::move(response));
}

void EthHost::poll() {
  while (!phy_.received.empty()) {
    ReceivedFrame frame = std::move(phy_.received.front());
    phy_.received.pop_front();
    check(frame);
  }
}

bool EthHost::wait_response(Response& response, int64_t timeout) {
  for (int64_t waited = 0; waited <= timeout; waited += 100'000) {
    poll();
    if (!responses.empty()) {
      response = std::move(responses.front());
      responses.pop_front();
      return true;
    }
    advance_(100'000);
  }
  return false;
}

bool EthHost::wait_arp(MacAddress& mac, int64_t timeout) {
  for (int64_t waited = 0; waited <= timeout; waited += 100'000) {
    poll();
    if (!arp_replies.empty()) {
      mac = arp_replies.front();
      arp_replies.pop_front();
      return true;
    }
    advance_(100'000);
  }
  return false;
}

void EthHost::settle(int64_t quiet_ps) {
  int64_t quiet = 0;
  while (quiet < quiet_ps) {
    size_t before = phy_.received.size() + phy_.queued_bytes();
    advance_(100'000);
    quiet = (phy_.received.size() + phy_.queued_bytes() == before && phy_.queued_bytes() == 0) ? quiet + 100'000 : 0;
  }
  poll();
}

bool EthHost::register_write(uint32_t address, uint32_t data, Response* out) {
  uint16_t number = sequence++;
  send_request(WRITE, 0, number, address, data);
  Response response;
  if (!wait_response(response, timeout_ps)) return false;
  if (out) *out = response;
  return response.opcode == (WRITE | RESPONSE) && response.sequence == number && response.status == OK &&
         response.argument0 == address && response.argument1 == data;
}

bool EthHost::register_read(uint32_t address, uint32_t& data, Response* out) {
  uint16_t number = sequence++;
  send_request(READ, 0, number, address, 0);
  Response response;
  if (!wait_response(response, timeout_ps)) return false;
  if (out) *out = response;
  data = response.argument1;
  return response.opcode == (READ | RESPONSE) && response.sequence == number && response.status == OK &&
         response.argument0 == address;
}

bool EthHost::readout(int half, uint32_t first, uint32_t count, std::vector<Response>& datagrams,
                      const std::set<int>& drop) {
  uint16_t number = sequence++;
  send_request(READOUT, uint8_t(half), number, first, count);
  datagrams.clear();
  uint32_t expected = (count + 255) / 256;
  for (uint32_t index = 0; index < expected; index++) {
    Response response;
    if (!wait_response(response, timeout_ps)) return false;
    if (response.opcode != (READOUT | RESPONSE) || response.sequence != number) return false;
    bool stop = response.status != OK;
    if (!drop.count(int(index))) datagrams.push_back(std::move(response));
    if (stop) break;
  }
  return true;
}

bool EthHost::acknowledge(int half, uint32_t frame, Response& response) {
  uint16_t number = sequence++;
  send_request(ACKNOWLEDGE, uint8_t(half), number, frame, 0);
  if (!wait_response(response, timeout_ps)) return false;
  return response.opcode == (ACKNOWLEDGE | RESPONSE) && response.sequence == number;
}

}  // namespace eth_sim
