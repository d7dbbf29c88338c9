#pragma once

#include <cstdint>
#include <string>

namespace top {

// word addresses on the register bus; kMissing marks a register that pet_top does not
// have yet, and any test that needs one fails on it
constexpr uint32_t kMissing = 0xFFFFFFFF;

struct Register {
  const char* name;
  uint32_t address;
};

// control
constexpr Register kId{"id", 0x00000};
constexpr Register kVersion{"version", 0x00001};
constexpr Register kControl{"control", 0x00002};  // bit 0 acquire
constexpr Register kReset{"reset", 0x00003};      // link_left, link_right, core, sram, eth
constexpr Register kStatus{"status", 0x00004};    // pll locks
constexpr Register kScratch{"scratch", 0x00005};

// frame controller: frame length in coarse ticks, an explicit boundary (taken when its high
// half is written), and the pending copies of the shadowed settings
constexpr Register kFrameTicks{"frame_ticks", 0x00100};
constexpr Register kFrameOriginLow{"frame_origin_low", 0x00101};
constexpr Register kFrameOriginHigh{"frame_origin_high", 0x00102};
constexpr Register kTau{"tau", 0x00103};
constexpr Register kDelay{"delay", 0x00104};
constexpr Register kNfov{"nfov", 0x00105};
constexpr Register kEnergyLow{"e_low", 0x00106};
constexpr Register kEnergyHigh{"e_high", 0x00107};
constexpr Register kFrameStatus{"frame_status", 0x00109};
constexpr Register kFrameNumber{"frame_number", 0x0010E};
constexpr uint32_t kSettingsInForce = 0x00120;  // tau, delay, nfov, e_low, e_high

// frame records, one per half at 0x00110 and 0x00118: number, start low and high, finish
// low and high (coarse ticks), flags (extended, invalid, closed)
constexpr uint32_t kFrameRecords = 0x00110;

// link receivers: 0x01000, then 0x80 for the right side, 16 * link within the side, and
// counters crc, code, order, frames, losses, relocks, drops, then the status word;
// lane_timeout at 0x01100 and 0x01180, in link clock cycles
constexpr uint32_t kLinkBase = 0x01000;
inline uint32_t link_register(unsigned link, unsigned index) {
  return kLinkBase + (link / 8) * 0x80 + (link % 8) * 16 + index;
}
constexpr Register kLaneTimeoutLeft{"lane_timeout_left", 0x01100};
constexpr Register kLaneTimeoutRight{"lane_timeout_right", 0x01180};
constexpr const char* kLinkCounters[] = {"crc_errors", "code_errors", "order_errors", "frames", "losses",
                                         "relocks", "drops"};

// merge: lag limit in fine units, status, then the lane event log
constexpr Register kLagLimit{"lag_limit", 0x03000};
// coarse tick from which every lane not yet joined counts dead time; the high half sets it
constexpr Register kAcquisitionStartLow{"acquisition_start_low", 0x03009};
constexpr Register kAcquisitionStartHigh{"acquisition_start_high", 0x0300A};

// conditioning: 0x02000 + 16 * module + register, gains at 0x10000 + 2048 * module + crystal
constexpr uint32_t kConditioningBase = 0x02000;
constexpr uint32_t kOffsetWritten = 0;
constexpr uint32_t kOffsetApplied = 1;

// monitors: per-module counts of each half at 0x09000 + 256 * half (word 0 the frame number,
// 0x10 + 8 * module + count), and since the core reset at 0x09200 + 8 * module + count
constexpr uint32_t kMonitorHalfBase = 0x09000;
constexpr uint32_t kMonitorTotalBase = 0x09200;
constexpr uint32_t kSinglesIn = 0;
constexpr uint32_t kTokens = 1;
constexpr uint32_t kPileupDrops = 2;
constexpr uint32_t kEnergyLowDrops = 3;
constexpr uint32_t kEnergyHighDrops = 4;
constexpr uint32_t kGainBase = 0x10000;

// lane event log: entries waiting, then word 0 (type, lane, cause, coarse_hi) and word 1
// (time), whose read pops the entry
constexpr Register kEventCount{"event_count", 0x03002};
constexpr Register kEventWord0{"event_word0", 0x03003};
constexpr Register kEventWord1{"event_word1", 0x03004};
constexpr Register kEventsLost{"events_lost", 0x03005};
constexpr Register kLateDrops{"late_drops", 0x03006};
constexpr Register kOutOfMergeDrops{"out_of_merge_drops", 0x03007};

// merge books: frames closed, then the dead time per module of the last closed frame
constexpr Register kFramesClosed{"frames_closed", 0x03008};
constexpr uint32_t kDeadTimeBase = 0x03020;

// coincidence, cumulative since the core reset
constexpr uint32_t kCoincidenceBase = 0x04000;  // openers, empty, prompts, multiples, rejects, items, singles
// per half at 0x04010 + 8 * half: openers, empty, prompts, multiples, rejects
constexpr uint32_t kCoincidenceHalfBase = 0x04010;

// estimator per half at 0x05000 + 4 * half: openers, openers with an empty delayed window,
// increments; then, cumulative: increments, dropped increments, fences, flushed delay-line
// entries, occupancy peak, input stalls, flushes, overflows
constexpr uint32_t kEstimatorBase = 0x05000;
constexpr Register kIncrements{"increments", 0x05008};
constexpr Register kIncrementsDropped{"increments_dropped", 0x05009};
constexpr Register kFlushDrops{"flush_drops", 0x0500B};
constexpr Register kDelayOccupancyPeak{"delay_occupancy_peak", 0x0500C};
constexpr Register kEstimatorStalls{"estimator_stalls", 0x0500D};
constexpr Register kEstimatorFlushes{"estimator_flushes", 0x0500F};
constexpr Register kEstimatorOverflows{"estimator_overflows", 0x05010};

// sweep (service image, on the estimator's page): settings, control, analysis and counters
constexpr Register kSweepStart{"sweep_start", 0x05000};
constexpr Register kSweepStep{"sweep_step", 0x05001};
constexpr Register kSweepCount{"sweep_count", 0x05002};
constexpr Register kSweepDwell{"sweep_dwell", 0x05003};
constexpr Register kSweepOriginLow{"sweep_origin_low", 0x05004};
constexpr Register kSweepOriginHigh{"sweep_origin_high", 0x05005};
constexpr Register kSweepControl{"sweep_control", 0x05006};  // bit 0 run
constexpr Register kSweepAnalyse{"sweep_analyse", 0x05007};  // bit 0 the half
// status: 0 running, 1 busy, 2 start refused, 3 analysing, 6:4 result (1 done, 2 not ready,
// 3 incomplete, 4 done on a flagged half), 7 converged, 8 invalid, 9 extended, 10 interrupted,
// 11 exposure unequal, 28:16 sweeps of the last solve
constexpr Register kSweepStatus{"sweep_status", 0x05008};
constexpr Register kSweepAnalysedFrame{"sweep_analysed_frame", 0x05009};
constexpr Register kSweepWritesIgnored{"sweep_writes_ignored", 0x0500A};
constexpr Register kSweepSingles{"sweep_singles", 0x0500B};
constexpr Register kSweepIncrements{"sweep_increments", 0x0500C};
constexpr Register kSweepIncrementsDropped{"sweep_increments_dropped", 0x0500D};
constexpr Register kSweepFences{"sweep_fences", 0x0500E};
constexpr Register kSweepQueueDrops{"sweep_queue_drops", 0x0500F};
constexpr Register kSweepWindowOverflows{"sweep_window_overflows", 0x05010};
constexpr Register kSweepLineShortfalls{"sweep_line_shortfalls", 0x05011};
constexpr Register kSweepStepSearches{"sweep_step_searches", 0x05012};
constexpr Register kSweepQueuePeak{"sweep_queue_peak", 0x05013};
constexpr Register kSweepFlushes{"sweep_flushes", 0x05014};
constexpr Register kSweepSignificance{"sweep_significance", 0x05015};
constexpr Register kSweepReference{"sweep_reference", 0x05016};
constexpr Register kSweepCycles{"sweep_cycles", 0x05017};
// per pair p: peak (31 valid, 15:12 observed significance, 11 sign, 10:0 step), its count and
// delta; per module m: solved offset, status, rounded delay, x low and high (2^-8 fine units),
// offset in effect from the half's log
constexpr uint32_t kPeakBase = 0x05100;
constexpr uint32_t kPeakCountBase = 0x05180;
constexpr uint32_t kPeakDeltaBase = 0x05200;
constexpr uint32_t kSolvedOffsetBase = 0x05300;
constexpr uint32_t kModuleStatusBase = 0x05310;
constexpr uint32_t kRoundedDelayBase = 0x05320;
constexpr uint32_t kSolverXLowBase = 0x05330;
constexpr uint32_t kSolverXHighBase = 0x05340;
constexpr uint32_t kOffsetCopyBase = 0x05350;

// histogram device errors: parity and protocol errors of ports A and B
constexpr Register kHistParityA{"hist_parity_a", 0x06003};
constexpr Register kHistParityB{"hist_parity_b", 0x06004};
constexpr Register kHistProtocolA{"hist_protocol_a", 0x06005};
constexpr Register kHistProtocolB{"hist_protocol_b", 0x06006};

// histogram unit: status bit 7 every bank initialized, then readout parity errors and
// refused fences
constexpr Register kHistStatus{"hist_status", 0x06000};
constexpr Register kHistParityErrors{"hist_parity_errors", 0x06007};
constexpr Register kHistFenceViolations{"hist_fence_violations", 0x06008};

// highest lane FIFO level since the last read, per link
constexpr uint32_t kLaneFifoHighWater = 8;

// Ethernet unit
constexpr Register kEthMacHigh{"eth_mac_high", 0x08000};
constexpr Register kEthPort{"udp_port", 0x08003};
constexpr Register kEthRxCrcErrors{"rx_crc_errors", 0x08005};
constexpr Register kEthRxDrops{"rx_drops", 0x08006};

// PHY management: address, register number, write data, then the command, whose read gives
// the status (0 busy, 1 refused, 8 start-up done, 9 no PHY, 10 delay check failed)
constexpr Register kMdioPhy{"mdio_phy", 0x08008};
constexpr Register kMdioNumber{"mdio_number", 0x08009};
constexpr Register kMdioData{"mdio_data", 0x0800A};
constexpr Register kMdioCommand{"mdio_command", 0x0800B};
constexpr Register kMdioRead{"mdio_read", 0x0800C};

// list-mode framer
constexpr uint32_t kListBase = 0x07000;  // prompts in, dropped, packets, events, event and packet high water
constexpr Register kPromptsDropped{"prompts_dropped", 0x07001};
constexpr Register kLaneUnderruns{"lane_underruns", 0x07006};

inline bool present(const Register& reg) { return reg.address != kMissing; }

}  // namespace top
