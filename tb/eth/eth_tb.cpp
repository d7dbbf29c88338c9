#include <algorithm>
#include <cstdio>
#include <cstring>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "Veth_tb.h"
#include "rgmii_host.h"
#include "verilated.h"

using namespace eth_sim;

namespace {

constexpr int64_t TX_PERIOD = 8000;
constexpr int64_t CORE_PERIOD = 11111;
constexpr int64_t RX_PERIOD = 7999;  // phy clock 125 ppm fast against eth_tx
constexpr int64_t MICROSECOND = 1'000'000;

constexpr uint8_t BUSY = 4;
constexpr uint32_t REMOTE = 0x01234;
constexpr uint32_t PAGE = 0x08000;

uint32_t bin_value(int half, uint32_t frame, uint32_t bin) {
  return (bin * 0x9E3779B1u) ^ (((frame & 0xFFF) << 20) | (uint32_t(half) << 19) | bin);
}

struct Clock {
  uint8_t* pin;
  int64_t next;
  int64_t high;
  int64_t low;
};

class Bench {
 public:
  Bench()
      : top_(std::make_unique<Veth_tb>()),
        phy({&top_->rgmii_rxc, &top_->rgmii_rx_ctl, &top_->rgmii_rxd, &top_->rgmii_txc, &top_->rgmii_tx_ctl,
             &top_->rgmii_txd},
            RX_PERIOD, 1234),
        host(phy, [this](int64_t ps) { advance(ps); }) {
    clocks_ = {{&top_->eth_tx_clock, 0, TX_PERIOD / 2, TX_PERIOD / 2},
               {&top_->eth_tx_clock_90, TX_PERIOD / 4, TX_PERIOD / 2, TX_PERIOD / 2},
               {&top_->core_clock, 3000, CORE_PERIOD / 2 + 1, CORE_PERIOD / 2}};
    for (Clock& clock : clocks_) *clock.pin = 0;
    top_->reset_eth_tx = 1;
    top_->reset_eth_rx = 1;
    top_->reset_core = 1;
    top_->register_latency = 3;
    top_->stall_level = 1;
    top_->half_load = 0;
    top_->readout_freeze = 0;
    top_->eval();
    advance(40 * TX_PERIOD);
    top_->reset_core = 0;
    top_->reset_eth_rx = 0;
    top_->reset_eth_tx = 0;
    advance(10 * TX_PERIOD);
  }

  Veth_tb* top() { return top_.get(); }
  int64_t now() const { return now_; }

  void advance(int64_t duration) {
    int64_t end = now_ + duration;
    for (;;) {
      int64_t next = phy.next_event();
      for (const Clock& clock : clocks_) next = std::min(next, clock.next);
      if (next > end) break;
      now_ = next;
      for (Clock& clock : clocks_) {
        if (clock.next == now_) {
          *clock.pin = !*clock.pin;
          clock.next += *clock.pin ? clock.high : clock.low;
        }
      }
      phy.drive(now_);
      top_->eval();
      phy.sample(now_);
    }
    now_ = end;
  }

  void load_half(int half, bool complete, uint32_t frame, int flags, uint64_t boundary) {
    top_->half_load_index = half;
    top_->half_load_complete = complete;
    top_->half_load_frame = frame;
    top_->half_load_flags = flags;
    top_->half_load_boundary = boundary;
    top_->half_load = 1;
    advance(CORE_PERIOD);
    top_->half_load = 0;
    advance(CORE_PERIOD);
  }

  uint32_t space(int index) {
    top_->debug_address = index;
    top_->eval();
    return top_->debug_data;
  }

  void pulse_reset(uint8_t& line, int64_t duration) {
    line = 1;
    advance(duration);
    line = 0;
  }

 private:
  std::unique_ptr<Veth_tb> top_;
  std::vector<Clock> clocks_;
  int64_t now_ = 0;

 public:
  RgmiiPhy phy;
  EthHost host;
};

struct Result {
  bool ok = true;
  std::string why;
  void expect(bool condition, const std::string& message) {
    if (!condition && ok) {
      ok = false;
      why = message;
    }
  }
};

std::string hex(uint64_t value) {
  char text[24];
  std::snprintf(text, sizeof text, "0x%llx", static_cast<unsigned long long>(value));
  return text;
}

bool check_datagrams(Result& r, const std::vector<Response>& datagrams, int half, uint32_t frame, uint32_t first,
                     uint32_t count, uint8_t flags, uint64_t boundary) {
  uint32_t at = first;
  for (const Response& d : datagrams) {
    uint32_t length = std::min<uint32_t>(256, first + count - at);
    r.expect(d.status == OK, "datagram status " + std::to_string(d.status));
    r.expect(d.argument0 == at, "datagram first bin " + std::to_string(d.argument0) + ", expected " +
                                    std::to_string(at));
    r.expect(d.argument1 == length && d.bins.size() == length, "datagram length " + std::to_string(d.argument1));
    r.expect(d.frame == frame && d.half == half, "datagram frame or half");
    r.expect(d.flags == flags, "datagram flags " + hex(d.flags));
    r.expect(d.boundary == boundary, "datagram boundary " + hex(d.boundary));
    for (size_t i = 0; i < d.bins.size() && r.ok; i++)
      r.expect(d.bins[i] == bin_value(half, frame, at + uint32_t(i)),
               "bin " + std::to_string(at + i) + " reads " + hex(d.bins[i]));
    at += length;
  }
  return r.ok;
}

// tests

Result test_arp(Bench& b) {
  Result r;
  EthHost& h = b.host;
  MacAddress mac{};
  h.send_arp(h.device_ip);
  r.expect(h.wait_arp(mac, 50 * MICROSECOND), "no arp reply");
  r.expect(mac == h.device_mac, "arp reply carries the wrong address");
  h.send_arp(h.device_ip + 1);
  h.settle();
  r.expect(h.arp_replies.empty() && h.responses.empty(), "answered an arp request for another address");
  return r;
}

Result test_register_remote(Bench& b) {
  Result r;
  EthHost& h = b.host;
  uint32_t writes = b.top()->bus_writes;
  uint32_t data = 0;
  r.expect(h.register_write(REMOTE, 0xDEADBEEF), "write not acknowledged");
  r.expect(b.space(REMOTE & 0xFF) == 0xDEADBEEF, "core register holds " + hex(b.space(REMOTE & 0xFF)));
  r.expect(b.top()->bus_writes == writes + 1, "bus writes " + std::to_string(b.top()->bus_writes - writes));
  r.expect(b.top()->last_write_address == REMOTE, "write went to " + hex(b.top()->last_write_address));
  r.expect(h.register_read(REMOTE, data) && data == 0xDEADBEEF, "read back " + hex(data));
  r.expect(h.register_read(0x00017, data) && data == b.space(0x17), "read of an untouched register " + hex(data));
  return r;
}

Result test_register_local(Bench& b) {
  Result r;
  EthHost& h = b.host;
  uint32_t value = 0;
  r.expect(h.register_read(PAGE + 0, value) && value == 0x0250, "mac high " + hex(value));
  r.expect(h.register_read(PAGE + 1, value) && value == 0x45540001, "mac low " + hex(value));
  r.expect(h.register_read(PAGE + 2, value) && value == 0xC0A80132, "ip " + hex(value));
  r.expect(h.register_read(PAGE + 3, value) && value == 0x5045, "port " + hex(value));
  r.expect(h.register_read(PAGE + 0x123, value) && value == 0, "unused address reads " + hex(value));

  // the acknowledgement of a port change already comes from the new port
  uint32_t writes = b.top()->bus_writes;
  uint16_t number = h.sequence++;
  h.send_request(WRITE, 0, number, PAGE + 3, 0x6000);
  h.device_port = 0x6000;
  Response response;
  r.expect(h.wait_response(response, 50 * MICROSECOND) && response.status == OK, "port write not acknowledged");
  r.expect(h.register_read(PAGE + 3, value) && value == 0x6000, "new port reads " + hex(value));
  number = h.sequence++;
  h.send_request(WRITE, 0, number, PAGE + 3, 0x5045);
  h.device_port = 0x5045;
  r.expect(h.wait_response(response, 50 * MICROSECOND) && response.status == OK, "port not restored");
  r.expect(h.register_read(PAGE + 3, value) && value == 0x5045, "port restore");
  r.expect(b.top()->bus_writes == writes, "a local write reached the core bus");

  uint32_t frames = 0, sent = 0;
  r.expect(h.register_read(PAGE + 4, frames) && frames > 0, "rx frame counter " + hex(frames));
  r.expect(h.register_read(PAGE + 7, sent) && sent > 0, "tx frame counter " + hex(sent));
  return r;
}

void fix_ip_checksum(std::vector<uint8_t>& frame) {
  frame[24] = frame[25] = 0;
  uint32_t sum = 0;
  for (int i = 14; i < 34; i += 2) sum += (uint32_t(frame[i]) << 8) | frame[i + 1];
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  frame[24] = uint8_t(~sum >> 8);
  frame[25] = uint8_t(~sum);
}

// frames that are not a request for this device are counted and otherwise ignored
Result test_filtering(Bench& b) {
  Result r;
  EthHost& h = b.host;
  uint32_t frames_before = 0, frames_after = 0, writes = b.top()->bus_writes;
  r.expect(h.register_read(PAGE + 4, frames_before), "frame counter read");
  std::vector<std::pair<const char*, std::function<void(std::vector<uint8_t>&)>>> cases = {
      {"another mac", [](std::vector<uint8_t>& f) { f[5] ^= 1; }},
      {"broadcast mac", [](std::vector<uint8_t>& f) { std::fill(f.begin(), f.begin() + 6, 0xFF); }},
      {"another ip", [](std::vector<uint8_t>& f) { f[33] ^= 1; fix_ip_checksum(f); }},
      {"another port", [](std::vector<uint8_t>& f) { f[37] ^= 1; }},
      {"bad ip checksum", [](std::vector<uint8_t>& f) { f[25] ^= 1; }},
      {"ip options", [](std::vector<uint8_t>& f) { f[14] = 0x46; fix_ip_checksum(f); }},
      {"fragment", [](std::vector<uint8_t>& f) { f[20] |= 0x20; fix_ip_checksum(f); }},
      {"tcp", [](std::vector<uint8_t>& f) { f[23] = 6; fix_ip_checksum(f); }},
      {"short udp", [](std::vector<uint8_t>& f) { f[39] = 8 + 11; }},
      {"ip longer than the frame", [](std::vector<uint8_t>& f) { f[16] = 0x01; fix_ip_checksum(f); }},
      {"another ethertype", [](std::vector<uint8_t>& f) { f[13] = 0xDD; }},
  };
  for (auto& [name, change] : cases) {
    std::vector<uint8_t> frame = h.request_frame(WRITE, 0, h.sequence++, REMOTE, 0x0BADF00D);
    change(frame);
    b.phy.send(frame);
    h.settle(5 * MICROSECOND);
    r.expect(h.responses.empty(), std::string("answered: ") + name);
    h.responses.clear();
  }
  r.expect(b.top()->bus_writes == writes, "a filtered frame wrote a register");
  r.expect(h.register_read(PAGE + 4, frames_after) && frames_after == frames_before + cases.size() + 1,
           "frames counted " + std::to_string(frames_after - frames_before));
  return r;
}

Result test_readout_range(Bench& b) {
  Result r;
  EthHost& h = b.host;
  b.load_half(1, true, 7, 2, 0x123456789ABCull);
  std::vector<Response> datagrams;
  r.expect(h.readout(1, 1000, 700, datagrams), "readout did not complete");
  r.expect(datagrams.size() == 3, "datagrams " + std::to_string(datagrams.size()));
  check_datagrams(r, datagrams, 1, 7, 1000, 700, 0x05, 0x123456789ABCull);

  // the last bins of the half
  r.expect(h.readout(1, (1u << 19) - 5, 5, datagrams) && datagrams.size() == 1, "readout at the end of the half");
  check_datagrams(r, datagrams, 1, 7, (1u << 19) - 5, 5, 0x05, 0x123456789ABCull);
  return r;
}

Result test_dropped_datagram(Bench& b) {
  Result r;
  EthHost& h = b.host;
  b.load_half(1, true, 9, 0, 0x42);
  std::vector<Response> datagrams;
  r.expect(h.readout(1, 5000, 1024, datagrams, {2}), "readout did not complete");
  r.expect(datagrams.size() == 3, "datagrams kept " + std::to_string(datagrams.size()));
  r.expect(datagrams.size() == 3 && datagrams[2].argument0 == 5768, "third datagram kept is not the fourth sent");
  std::vector<Response> again;
  r.expect(h.readout(1, 5512, 256, again) && again.size() == 1, "range not sent again");
  check_datagrams(r, again, 1, 9, 5512, 256, 0x01, 0x42);
  return r;
}

Result test_crc_errors(Bench& b) {
  Result r;
  EthHost& h = b.host;
  uint32_t before = 0, after = 0, frames_before = 0, frames_after = 0, writes = b.top()->bus_writes;
  r.expect(h.register_read(PAGE + 5, before), "crc counter read");
  r.expect(h.register_read(PAGE + 4, frames_before), "frame counter read");
  SendOptions bad;
  bad.bad_fcs = true;
  for (int i = 0; i < 3; i++) h.send_request(WRITE, 0, h.sequence++, REMOTE, 0x0BAD0000u + i, bad);
  SendOptions coding;
  coding.error_byte = 30;
  h.send_request(WRITE, 0, h.sequence++, REMOTE, 0x0BAD0010u, coding);
  std::vector<uint8_t> runt = h.request_frame(WRITE, 0, h.sequence++, REMOTE, 0x0BAD0020u);
  runt.resize(59);
  b.phy.send(runt);
  h.settle();
  r.expect(h.responses.empty(), "a corrupted frame was answered");
  r.expect(b.top()->bus_writes == writes, "a corrupted frame wrote a register");
  r.expect(h.register_read(PAGE + 5, after) && after == before + 5, "crc errors counted " + std::to_string(after - before));
  r.expect(h.register_read(PAGE + 4, frames_after) && frames_after == frames_before + 2,
           "good frames counted " + std::to_string(frames_after - frames_before));
  return r;
}

// requests that arrive while a readout runs: a register read is served between datagrams,
// a new readout replaces the running one
Result test_requests_during_readout(Bench& b) {
  Result r;
  EthHost& h = b.host;
  b.load_half(1, true, 11, 0, 0x11);
  uint16_t first_job = h.sequence++;
  h.send_request(READOUT, 1, first_job, 0, 8192);
  Response response;
  r.expect(h.wait_response(response, 100 * MICROSECOND) && response.sequence == first_job, "readout did not start");

  uint16_t read = h.sequence++;
  h.send_request(READ, 0, read, REMOTE, 0);
  int datagrams_before = 0;
  bool answered = false;
  while (!answered && r.ok && h.wait_response(response, 100 * MICROSECOND)) {
    if (response.sequence == read) {
      answered = response.status == OK && response.argument1 == b.space(REMOTE & 0xFF);
      r.expect(answered, "register read during a readout");
    } else {
      r.expect(response.sequence == first_job, "unexpected response");
      check_datagrams(r, {response}, 1, 11, response.argument0, response.argument1, 0x01, 0x11);
      datagrams_before++;
    }
  }
  r.expect(answered && datagrams_before < 4, "register read waited " + std::to_string(datagrams_before) +
                                                 " datagrams");

  uint16_t second_job = h.sequence++;
  h.send_request(READOUT, 1, second_job, 100000, 300);
  h.settle();
  int old_after = 0;
  std::vector<Response> second;
  for (Response& d : h.responses) {
    if (d.sequence == first_job) {
      r.expect(second.empty(), "a datagram of the replaced readout after the new one");
      check_datagrams(r, {d}, 1, 11, d.argument0, d.argument1, 0x01, 0x11);
      old_after++;
    } else if (d.sequence == second_job) {
      second.push_back(d);
    }
  }
  h.responses.clear();
  std::printf("  %d datagrams before the register answer, %d of the replaced readout after the new request\n",
              datagrams_before, old_after);
  r.expect(old_after <= 3, "replaced readout went on");
  r.expect(second.size() == 2, "new readout datagrams " + std::to_string(second.size()));
  check_datagrams(r, second, 1, 11, 100000, 300, 0x01, 0x11);
  return r;
}

Result test_not_ready_and_acknowledge(Bench& b) {
  Result r;
  EthHost& h = b.host;
  b.load_half(0, false, 20, 0, 0);
  b.load_half(1, true, 21, 0, 0x777);
  std::vector<Response> datagrams;
  r.expect(h.readout(0, 0, 1000, datagrams) && datagrams.size() == 1, "readout of an open half");
  r.expect(!datagrams.empty() && datagrams[0].status == NOT_READY && datagrams[0].bins.empty(),
           "open half not reported as not ready");

  Response response;
  uint32_t acknowledges = b.top()->acknowledges;
  r.expect(h.acknowledge(1, 19, response) && response.status == NOT_READY, "acknowledge of the wrong frame");
  r.expect(b.top()->half_complete == 2, "wrong frame released the half");
  r.expect(h.acknowledge(1, 21, response) && response.status == OK, "acknowledge refused");
  r.expect(response.frame == 21 && response.half == 1 && response.flags == 1 && response.boundary == 0x777,
           "acknowledge header");
  r.expect(b.top()->half_complete == 0, "half not released");
  r.expect(b.top()->acknowledges == acknowledges + 2, "acknowledges at the histogram side");
  r.expect(h.readout(1, 0, 10, datagrams) && datagrams.size() == 1 && datagrams[0].status == NOT_READY,
           "released half still readable");
  return r;
}

// an acknowledge of the half under readout is refused with status busy and reaches no
// histogram side, and the readout goes on to its last bin; one of the other half is served
Result test_acknowledge_during_readout(Bench& b) {
  Result r;
  EthHost& h = b.host;
  b.load_half(0, true, 70, 0, 0x70);
  b.load_half(1, false, 71, 0, 0);
  uint32_t acknowledges = b.top()->acknowledges;
  uint16_t job = h.sequence++;
  h.send_request(READOUT, 0, job, 0, 4000);
  Response response;
  r.expect(h.wait_response(response, 100 * MICROSECOND) && response.sequence == job, "readout did not start");
  std::vector<Response> datagrams = {response};

  uint16_t refused = h.sequence++;
  h.send_request(ACKNOWLEDGE, 0, refused, 70, 0);
  uint16_t other = 0;
  bool refusal_seen = false, other_seen = false;
  while (r.ok && h.wait_response(response, 200 * MICROSECOND)) {
    if (response.sequence == refused) {
      refusal_seen = true;
      r.expect(response.opcode == (ACKNOWLEDGE | RESPONSE) && response.status == BUSY,
               "acknowledge during the readout answered with status " + std::to_string(response.status));
      r.expect(response.frame == 0 && response.flags == 0 && response.boundary == 0, "refusal header");
      other = h.sequence++;
      h.send_request(ACKNOWLEDGE, 1, other, 71, 0);
    } else if (other != 0 && response.sequence == other) {
      other_seen = true;
      r.expect(response.status == NOT_READY, "acknowledge of the other half " + std::to_string(response.status));
    } else {
      r.expect(response.sequence == job, "unexpected response");
      datagrams.push_back(response);
      if (response.status != OK) break;
    }
  }
  r.expect(refusal_seen && other_seen, "acknowledges not answered");
  r.expect(datagrams.size() == 16, "datagrams " + std::to_string(datagrams.size()));
  check_datagrams(r, datagrams, 0, 70, 0, 4000, 0x01, 0x70);
  r.expect(b.top()->acknowledges == acknowledges + 1, "acknowledges at the histogram side " +
                                                          std::to_string(b.top()->acknowledges - acknowledges));
  r.expect(b.top()->half_complete == 1, "the half under readout was released");

  // once the last datagram has gone, the acknowledge is taken
  r.expect(h.acknowledge(0, 70, response) && response.status == OK, "acknowledge after the readout");
  r.expect(b.top()->half_complete == 0, "half not released after the readout");
  return r;
}

Result test_bad_requests(Bench& b) {
  Result r;
  EthHost& h = b.host;
  Response response;
  uint32_t requests = b.top()->readout_requests;
  auto ask = [&](uint8_t opcode, uint8_t half, uint32_t argument0, uint32_t argument1) {
    uint16_t number = h.sequence++;
    h.send_request(opcode, half, number, argument0, argument1);
    return h.wait_response(response, 50 * MICROSECOND) && response.sequence == number;
  };
  r.expect(ask(0x09, 0, 0, 0) && response.opcode == 0x89 && response.status == BAD_REQUEST, "unknown opcode");
  r.expect(ask(READOUT, 1, 0, 0) && response.status == BAD_REQUEST, "readout of no bins");
  r.expect(ask(READOUT, 1, (1u << 19) - 10, 11) && response.status == BAD_REQUEST, "readout past the half");
  r.expect(ask(READOUT, 2, 0, 1) && response.status == BAD_REQUEST, "readout of half 2");
  r.expect(ask(READOUT, 0, 0x80000000u, 0x80000000u) && response.status == BAD_REQUEST, "readout wrapping");
  r.expect(ask(WRITE, 0, 0x00100000u, 1) && response.status == BAD_REQUEST, "write above the address space");
  r.expect(b.top()->readout_requests == requests, "a bad readout reached the histogram side");
  return r;
}

Result test_duplicate_write(Bench& b) {
  Result r;
  EthHost& h = b.host;
  uint32_t writes = b.top()->bus_writes;
  uint16_t number = h.sequence++;
  Response first, second;
  h.send_request(WRITE, 0, number, REMOTE, 0x11112222);
  r.expect(h.wait_response(first, 50 * MICROSECOND), "first write not answered");
  h.send_request(WRITE, 0, number, REMOTE, 0x11112222);
  r.expect(h.wait_response(second, 50 * MICROSECOND) && second.status == OK && second.sequence == number,
           "repeated write not answered");
  r.expect(b.top()->bus_writes == writes + 1, "repeated write performed again");
  h.send_request(WRITE, 0, h.sequence++, REMOTE, 0x11112222);
  r.expect(h.wait_response(second, 50 * MICROSECOND), "new write not answered");
  r.expect(b.top()->bus_writes == writes + 2, "write with a new sequence number not performed");
  return r;
}

Result test_drops(Bench& b) {
  Result r;
  EthHost& h = b.host;
  uint32_t drops_before = 0, drops_after = 0;
  r.expect(h.register_read(PAGE + 6, drops_before), "drop counter read");
  b.top()->register_latency = 250;
  for (int i = 0; i < 3; i++) h.send_request(READ, 0, h.sequence++, REMOTE + i, 0, {false, 7, 12, -1});
  h.settle();
  b.top()->register_latency = 3;
  r.expect(h.responses.size() == 2, "answers to three requests in a row " + std::to_string(h.responses.size()));
  h.responses.clear();
  r.expect(h.register_read(PAGE + 6, drops_after) && drops_after == drops_before + 1,
           "drops counted " + std::to_string(drops_after - drops_before));
  return r;
}

// reset of eth_tx and eth_rx at a sweep of points through one slow register write
Result test_reset_mid_write(Bench& b) {
  Result r;
  EthHost& h = b.host;
  b.top()->register_latency = 150;
  int performed = 0, aborted = 0;
  for (int step = 0; step < 40 && r.ok; step++) {
    uint32_t old_value = 0x0F000000u + step, new_value = 0x0E000000u + step;
    r.expect(h.register_write(REMOTE, old_value), "setup write");
    uint32_t snapshot[256];
    for (int i = 0; i < 256; i++) snapshot[i] = b.space(i);
    uint32_t writes = b.top()->bus_writes;
    uint32_t reads = b.top()->bus_reads;
    uint32_t errors = b.top()->protocol_errors;

    h.send_request(WRITE, 0, h.sequence++, REMOTE, new_value);
    b.advance(int64_t(h.request_frame(WRITE, 0, 0, 0, 0).size() + 8) * RX_PERIOD + step * 40 * 1000);
    b.top()->reset_eth_tx = 1;
    b.top()->reset_eth_rx = 1;
    b.advance(20 * TX_PERIOD);
    b.top()->reset_eth_tx = 0;
    b.top()->reset_eth_rx = 0;
    h.broken_allowed_until_ps = b.now();

    // the next request follows at once, while the core side may still be busy with the aborted one
    uint16_t next = h.sequence++;
    h.send_request(READ, 0, next, REMOTE + 1, 0);
    Response response;
    bool answered = false;
    while (!answered && h.wait_response(response, 50 * MICROSECOND))
      answered = response.sequence == next;
    r.expect(answered && response.status == OK && response.argument1 == b.space((REMOTE + 1) & 0xFF),
             "read after the reset answered " + hex(response.argument1));
    h.settle();
    h.responses.clear();

    uint32_t value = b.space(REMOTE & 0xFF);
    r.expect(value == old_value || value == new_value, "partial write: register holds " + hex(value));
    r.expect(b.top()->bus_writes - writes <= 1, "write performed twice");
    r.expect(b.top()->bus_reads - reads == 1, "reads performed " + std::to_string(b.top()->bus_reads - reads));
    if (b.top()->bus_writes != writes) {
      performed++;
      r.expect(b.top()->last_write_address == REMOTE && b.top()->last_write_data == new_value,
               "stray write " + hex(b.top()->last_write_address) + " = " + hex(b.top()->last_write_data));
    } else {
      aborted++;
    }
    for (int i = 0; i < 256; i++)
      if (i != int(REMOTE & 0xFF)) r.expect(b.space(i) == snapshot[i], "register " + std::to_string(i) + " changed");
    r.expect(b.top()->protocol_errors == errors, "register bus protocol error");
    uint32_t data = 0;
    r.expect(h.register_read(REMOTE, data) && data == value, "no service after the reset");
  }
  b.top()->register_latency = 3;
  std::printf("  writes performed %d, aborted %d\n", performed, aborted);
  r.expect(performed > 0 && aborted > 0, "the sweep did not reach both outcomes");
  return r;
}

// a request frame sent at a sweep of times around the release of each ethernet reset
Result test_access_after_reset(Bench& b) {
  Result r;
  EthHost& h = b.host;
  const char* modes[] = {"eth_tx", "eth_rx", "both"};
  for (int mode = 0; mode < 3 && r.ok; mode++) {
    int answered = 0, earliest = 1000, latest = -1000;
    for (int offset = -4; offset <= 84 && r.ok; offset += 2) {
      auto hold = [&](uint8_t level) {
        if (mode != 1) b.top()->reset_eth_tx = level;
        if (mode != 0) b.top()->reset_eth_rx = level;
      };
      uint16_t number = h.sequence++;
      hold(1);
      b.advance(20 * TX_PERIOD);
      if (offset < 0) {
        hold(0);
        b.advance(-offset * TX_PERIOD);
        h.send_request(READ, 0, number, REMOTE, 0);
      } else {
        h.send_request(READ, 0, number, REMOTE, 0);
        b.advance(offset * TX_PERIOD);
        hold(0);
      }
      h.broken_allowed_until_ps = b.now();
      h.settle();
      bool got = false;
      while (!h.responses.empty()) {
        Response response = h.responses.front();
        h.responses.pop_front();
        r.expect(response.sequence == number && response.status == OK &&
                     response.argument1 == b.space(REMOTE & 0xFF),
                 std::string("wrong answer after the ") + modes[mode] + " reset");
        got = true;
      }
      if (got) {
        answered++;
        earliest = std::min(earliest, offset);
        latest = std::max(latest, offset);
      }
      uint32_t data = 0;
      r.expect(h.register_read(REMOTE, data),
               std::string("no service after the ") + modes[mode] + " reset at offset " + std::to_string(offset));
    }
    std::printf("  %s reset: %d of 45 answered, release from %d to %d cycles after the frame was queued\n",
                modes[mode], answered, earliest, latest);
    r.expect(answered > 0, std::string("nothing answered around the ") + modes[mode] + " reset");
  }
  return r;
}

Result test_reset_mid_readout(Bench& b) {
  Result r;
  EthHost& h = b.host;
  b.load_half(0, true, 30, 0, 0x99);
  h.send_request(READOUT, 0, h.sequence++, 0, 4096);
  Response response;
  r.expect(h.wait_response(response, 100 * MICROSECOND) && response.status == OK, "readout did not start");
  r.expect(h.wait_response(response, 100 * MICROSECOND) && response.status == OK, "second datagram");
  b.advance(3 * MICROSECOND);
  b.pulse_reset(b.top()->reset_eth_tx, 20 * TX_PERIOD);
  h.broken_allowed_until_ps = b.now();
  h.settle();
  h.responses.clear();
  r.expect(b.top()->half_invalid == 1, "frame under readout not flagged invalid");
  std::vector<Response> datagrams;
  r.expect(h.readout(0, 512, 512, datagrams) && datagrams.size() == 2, "readout after the reset");
  check_datagrams(r, datagrams, 0, 30, 512, 512, 0x03, 0x99);
  return r;
}

Result test_rx_reset_mid_frame(Bench& b) {
  Result r;
  EthHost& h = b.host;
  uint32_t writes = b.top()->bus_writes;
  h.send_request(WRITE, 0, h.sequence++, REMOTE, 0x5A5A5A5A);
  b.advance(40 * RX_PERIOD);
  b.pulse_reset(b.top()->reset_eth_rx, 20 * TX_PERIOD);
  h.settle();
  r.expect(h.responses.empty(), "a frame cut by the receive reset was answered");
  r.expect(b.top()->bus_writes == writes, "a frame cut by the receive reset wrote a register");
  uint32_t data = 0;
  r.expect(h.register_write(REMOTE, 0x3C3C3C3C) && h.register_read(REMOTE, data) && data == 0x3C3C3C3C,
           "no service after the receive reset");
  return r;
}

Result test_core_reset(Bench& b) {
  Result r;
  EthHost& h = b.host;

  // a register access cut by a core reset is answered as incomplete, and the host repeats it
  b.top()->register_latency = 80;
  uint32_t errors = b.top()->protocol_errors;
  uint32_t writes = b.top()->bus_writes;
  uint16_t number = h.sequence++;
  h.send_request(WRITE, 0, number, REMOTE, 0x77778888);
  b.advance(int64_t(h.request_frame(WRITE, 0, 0, 0, 0).size() + 8) * RX_PERIOD + 400 * 1000);
  b.pulse_reset(b.top()->reset_core, 20 * CORE_PERIOD);
  Response response;
  r.expect(h.wait_response(response, 50 * MICROSECOND) && response.sequence == number &&
               response.status == INCOMPLETE,
           "write across a core reset not answered as incomplete");
  r.expect(b.top()->bus_writes == writes, "write cut by the core reset was performed");
  r.expect(b.top()->protocol_errors == errors, "register bus active during the core reset");
  uint32_t data = 0;
  r.expect(h.register_write(REMOTE, 0x77778888) && h.register_read(REMOTE, data) && data == 0x77778888,
           "repeated write after the core reset");
  b.top()->register_latency = 3;

  // a readout cut by a core reset ends with an incomplete datagram
  b.load_half(1, true, 40, 0, 0x5);
  h.send_request(READOUT, 1, h.sequence++, 0, 2048);
  r.expect(h.wait_response(response, 100 * MICROSECOND) && response.status == OK, "readout did not start");
  b.advance(2 * MICROSECOND);
  b.pulse_reset(b.top()->reset_core, 20 * CORE_PERIOD);
  bool incomplete = false;
  for (int i = 0; i < 8 && !incomplete; i++) {
    if (!h.wait_response(response, 1000 * MICROSECOND)) break;
    incomplete = response.status == INCOMPLETE;
    if (response.status == OK) check_datagrams(r, {response}, 1, 40, response.argument0, response.argument1, 0x01, 0x5);
  }
  r.expect(incomplete, "no incomplete datagram after the core reset");
  h.settle();
  h.responses.clear();
  std::vector<Response> datagrams;
  r.expect(h.readout(1, 0, 300, datagrams) && datagrams.size() == 2, "readout after the core reset");
  check_datagrams(r, datagrams, 1, 40, 0, 300, 0x03, 0x5);
  return r;
}

// the histogram side holds a chunk past the timeout, then delivers it late while a new request waits
Result test_late_chunk(Bench& b) {
  Result r;
  EthHost& h = b.host;
  b.load_half(0, true, 60, 0, 0x60);
  b.top()->readout_freeze = 1;
  uint16_t number = h.sequence++;
  h.send_request(READOUT, 0, number, 3000, 256);
  uint32_t data = 0;
  r.expect(h.register_read(REMOTE, data) && data == b.space(REMOTE & 0xFF), "register read while the readout waits");
  Response response;
  r.expect(h.wait_response(response, 1000 * MICROSECOND) && response.sequence == number &&
               response.status == INCOMPLETE && response.bins.empty(),
           "no incomplete datagram after the timeout");
  std::vector<Response> datagrams;
  number = h.sequence++;
  h.send_request(READOUT, 0, number, 7000, 20);
  b.advance(20 * MICROSECOND);
  b.top()->readout_freeze = 0;
  r.expect(h.wait_response(response, 100 * MICROSECOND) && response.sequence == number, "second readout");
  check_datagrams(r, {response}, 0, 60, 7000, 20, 0x01, 0x60);
  return r;
}

Result test_throughput(Bench& b) {
  Result r;
  EthHost& h = b.host;
  const uint32_t bins = 229376;
  b.top()->stall_level = 1;
  b.load_half(0, true, 50, 0, 0xABCDEF);
  std::vector<Response> datagrams;
  r.expect(h.readout(0, 0, bins, datagrams) && datagrams.size() == bins / 256, "full readout incomplete");
  check_datagrams(r, datagrams, 0, 50, 0, bins, 0x01, 0xABCDEF);
  if (datagrams.size() > 1) {
    double seconds = double(datagrams.back().end_ps - datagrams.front().start_ps) * 1e-12;
    double rate = double(bins) * 4 / seconds / 1e6;
    std::printf("  %u bins in %.3f ms, %.1f MB/s of bin payload, shortest gap %d bytes\n", bins, seconds * 1e3, rate,
                h.shortest_gap);
    r.expect(rate >= 110.0, "payload rate below 110 MB/s");
  }
  return r;
}

// phy management through the ethernet registers: start-up, a write and a read, a command while
// busy, and a reset of eth_tx in mid-frame
Result test_mdio(Bench& b) {
  Result r;
  EthHost& h = b.host;
  uint32_t status = 0, value = 0;
  auto wait_idle = [&](int64_t limit) {
    int64_t end = b.now() + limit;
    while (h.register_read(PAGE + 0xB, status) && (status & 1) && b.now() < end) b.advance(5 * MICROSECOND);
    return (status & 1) == 0;
  };

  r.expect(wait_idle(2000 * MICROSECOND), "start-up still busy");
  r.expect((status & 0x701) == 0x100, "start-up status " + hex(status));
  b.top()->mdio_peek_register = 20;
  b.advance(TX_PERIOD);
  r.expect(b.top()->mdio_peek_value == 0x0180, "phy delay register " + hex(b.top()->mdio_peek_value));

  int frames = b.top()->mdio_frames;
  r.expect(h.register_write(PAGE + 0x9, 9) && h.register_write(PAGE + 0xA, 0xBEEF), "address and data writes");
  r.expect(h.register_write(PAGE + 0xB, 2), "write command");
  r.expect(h.register_write(PAGE + 0xB, 1), "command while busy");
  r.expect(h.register_read(PAGE + 0xB, status) && (status & 3) == 3, "command while busy not refused: " + hex(status));
  r.expect(wait_idle(200 * MICROSECOND), "write still busy");
  b.top()->mdio_peek_register = 9;
  b.advance(TX_PERIOD);
  r.expect(b.top()->mdio_peek_value == 0xBEEF, "phy register 9 holds " + hex(b.top()->mdio_peek_value));
  r.expect(b.top()->mdio_frames == frames + 1, "frames for a command and a refused one: " +
                                                   std::to_string(b.top()->mdio_frames - frames));
  r.expect(h.register_write(PAGE + 0xB, 1) && wait_idle(200 * MICROSECOND), "read command");
  r.expect((status & 2) == 0, "refusal not cleared by the next command");
  r.expect(h.register_read(PAGE + 0xC, value) && value == 0xBEEF, "read data " + hex(value));

  // the frame cut by the reset runs to its end, and the start-up runs again
  r.expect(h.register_write(PAGE + 0xA, 0x1357) && h.register_write(PAGE + 0xB, 2), "write before the reset");
  b.advance(10 * MICROSECOND);
  b.pulse_reset(b.top()->reset_eth_tx, 20 * TX_PERIOD);
  h.broken_allowed_until_ps = b.now();
  h.settle();
  h.responses.clear();
  r.expect(h.register_read(PAGE + 0xB, status) && (status & 1), "not busy with the start-up after the reset");
  r.expect(wait_idle(2000 * MICROSECOND) && (status & 0x700) == 0x100, "start-up after the reset " + hex(status));
  b.advance(TX_PERIOD);
  r.expect(b.top()->mdio_peek_value == 0x1357, "frame cut by the reset: register 9 holds " +
                                                   hex(b.top()->mdio_peek_value));
  r.expect(b.top()->mdio_errors == 0 && b.top()->mdio_contention == 0, "mdio bus errors");
  return r;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string only = argc > 1 ? argv[argc - 1] : "";
  if (only.rfind("+", 0) == 0) only.clear();

  Bench bench;
  struct Test {
    const char* name;
    std::function<Result(Bench&)> run;
  };
  std::vector<Test> tests = {
      {"arp", test_arp},
      {"register_remote", test_register_remote},
      {"register_local", test_register_local},
      {"filtering", test_filtering},
      {"readout_range", test_readout_range},
      {"dropped_datagram", test_dropped_datagram},
      {"crc_errors", test_crc_errors},
      {"requests_during_readout", test_requests_during_readout},
      {"not_ready_and_acknowledge", test_not_ready_and_acknowledge},
      {"acknowledge_during_readout", test_acknowledge_during_readout},
      {"bad_requests", test_bad_requests},
      {"duplicate_write", test_duplicate_write},
      {"drops", test_drops},
      {"reset_mid_write", test_reset_mid_write},
      {"access_after_reset", test_access_after_reset},
      {"reset_mid_readout", test_reset_mid_readout},
      {"rx_reset_mid_frame", test_rx_reset_mid_frame},
      {"core_reset", test_core_reset},
      {"late_chunk", test_late_chunk},
      {"throughput", test_throughput},
      {"mdio", test_mdio},
  };

  int passed = 0, failed = 0;
  for (const Test& test : tests) {
    if (!only.empty() && only != test.name) continue;
    size_t errors = bench.host.errors.size();
    uint32_t flag_errors = bench.top()->chunk_flag_errors;
    Result result = test.run(bench);
    bench.host.settle();
    if (bench.host.errors.size() != errors) result.expect(false, "malformed frame: " + bench.host.errors[errors]);
    if (bench.top()->chunk_flag_errors != flag_errors) result.expect(false, "readout chunk flag differs from its count");
    if (!bench.host.responses.empty()) result.expect(false, "unexpected response");
    bench.host.responses.clear();
    bench.host.arp_replies.clear();
    std::printf("%s %s%s%s\n", result.ok ? "PASS" : "FAIL", test.name, result.ok ? "" : ": ", result.why.c_str());
    std::fflush(stdout);
    (result.ok ? passed : failed)++;
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
