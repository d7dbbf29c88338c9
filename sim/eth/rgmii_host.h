#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <set>
#include <string>
#include <vector>

namespace eth_sim {

using MacAddress = std::array<uint8_t, 6>;

uint32_t crc32(const uint8_t* data, size_t length);

// a frame as the phy saw it on the transmit pins
struct ReceivedFrame {
  std::vector<uint8_t> bytes;  // destination address to the end of the fcs
  int preamble = 0;            // 0x55 bytes before the sfd
  bool sfd = false;
  bool fcs_ok = false;
  bool error = false;
  int gap_before = -1;         // idle byte times since the previous frame, -1 for the first
  int64_t start_ps = 0;
  int64_t end_ps = 0;
};

struct SendOptions {
  bool bad_fcs = false;
  int preamble = 7;
  int gap = 12;
  int error_byte = -1;  // rx_er with rx_dv on this byte of the frame
};

// rgmii phy with internal clock delay: data changes a quarter period before each rxc edge
class RgmiiPhy {
 public:
  struct Pins {
    uint8_t* rxc;
    uint8_t* rx_ctl;
    uint8_t* rxd;
    const uint8_t* txc;
    const uint8_t* tx_ctl;
    const uint8_t* txd;
  };

  RgmiiPhy(Pins pins, int64_t period_ps, int64_t phase_ps);

  int64_t next_event() const { return next_ps_; }
  void drive(int64_t now_ps);
  void sample(int64_t now_ps);

  // queue a frame given without its fcs; preamble, sfd, fcs and gap are added
  void send(const std::vector<uint8_t>& frame, const SendOptions& options = {});
  size_t queued_bytes() const { return queue_.size(); }
  int64_t period() const { return period_ps_; }

  std::deque<ReceivedFrame> received;

 private:
  struct Symbol {
    uint8_t data;
    bool valid;
    bool error;
  };

  void finish_byte(int64_t now_ps);

  Pins pins_;
  int64_t period_ps_;
  int64_t phase_ps_;
  int64_t cycle_ = 0;
  int quarter_ = 0;
  int64_t next_ps_;
  std::deque<Symbol> queue_;
  Symbol current_{0, false, false};

  uint8_t last_txc_ = 0;
  uint8_t low_nibble_ = 0;
  bool rise_valid_ = false;
  bool in_frame_ = false;
  bool frame_error_ = false;
  int idle_bytes_ = -1;
  int64_t frame_start_ps_ = 0;
  std::vector<uint8_t> raw_;
};

struct Response {
  uint8_t opcode = 0;
  uint8_t status = 0;
  uint16_t sequence = 0;
  uint32_t argument0 = 0;
  uint32_t argument1 = 0;
  uint32_t frame = 0;
  uint8_t half = 0;
  uint8_t flags = 0;
  uint64_t boundary = 0;
  std::vector<uint32_t> bins;
  int64_t start_ps = 0;
  int64_t end_ps = 0;
};

enum Opcode : uint8_t { READ = 0x01, WRITE = 0x02, READOUT = 0x03, ACKNOWLEDGE = 0x04, RESPONSE = 0x80 };
enum Status : uint8_t { OK = 0, NOT_READY = 1, BAD_REQUEST = 2, INCOMPLETE = 3 };

// host side of the udp protocol; every frame from the device is checked as it arrives
class EthHost {
 public:
  EthHost(RgmiiPhy& phy, std::function<void(int64_t)> advance);

  MacAddress host_mac{0x02, 0x00, 0x00, 0x00, 0x00, 0x01};
  uint32_t host_ip = 0xC0A80101;
  uint16_t host_port = 40000;
  MacAddress device_mac{0x02, 0x50, 0x45, 0x54, 0x00, 0x01};
  uint32_t device_ip = 0xC0A80132;
  uint16_t device_port = 0x5045;
  uint16_t sequence = 1;
  int64_t timeout_ps = 200'000'000;

  std::vector<uint8_t> request_frame(uint8_t opcode, uint8_t half, uint16_t sequence, uint32_t argument0,
                                     uint32_t argument1) const;
  std::vector<uint8_t> arp_frame(uint32_t target_ip) const;
  void send_request(uint8_t opcode, uint8_t half, uint16_t sequence, uint32_t argument0, uint32_t argument1,
                    const SendOptions& options = {});
  void send_arp(uint32_t target_ip, const SendOptions& options = {});

  void poll();
  bool wait_response(Response& response, int64_t timeout_ps);
  bool wait_arp(MacAddress& mac, int64_t timeout_ps);
  // run until nothing arrives for quiet_ps
  void settle(int64_t quiet_ps = 20'000'000);

  bool register_write(uint32_t address, uint32_t data, Response* response = nullptr);
  bool register_read(uint32_t address, uint32_t& data, Response* response = nullptr);
  // datagrams whose index (in arrival order) is in drop are discarded as if lost on the way
  bool readout(int half, uint32_t first, uint32_t count, std::vector<Response>& datagrams,
               const std::set<int>& drop = {});
  bool acknowledge(int half, uint32_t frame, Response& response);

  std::deque<Response> responses;
  std::deque<MacAddress> arp_replies;
  std::vector<std::string> errors;
  int frames_seen = 0;
  int shortest_gap = 1 << 30;
  // frames cut short by a reset of the device end before this time and are only counted
  int64_t broken_allowed_until_ps = -1;
  int broken_frames = 0;

 private:
  void check(const ReceivedFrame& frame);
  void fail(const std::string& message);

  RgmiiPhy& phy_;
  std::function<void(int64_t)> advance_;
};

}  // namespace eth_sim
