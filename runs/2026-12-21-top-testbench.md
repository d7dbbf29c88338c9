# Top-level testbench against the reference model

Run: `make -C tb/top all JOBS=11` with `RTL_DIR` set to the `rtl/` of commit 8bae9dc and
the testbench, models and cases of the same commit, 6 min 34 s wall. The same cases also
passed on the `rtl/` of commit 1c63d5e, before the reset copies, the registered fabric,
the coincidence queue register and the merge fixes, and again on the `rtl/` of commit
a663fbf, which adds the conditioning lanes' frame bus copies and the Ethernet transmit
reset copies (same check counts, `top_reset_eth` 19,758).
Every case drives `pet_top` at its pins only and compares every list-mode event, every
histogram bin read from the SRAM models, the per-half monitor, coincidence and estimator
counts and the cumulative counters with the reference model run in the same process.

## Result

All 22 cases pass.

| Case | Review | Checks | Packets | Worst prompt latency |
|---|---|---|---|---|
| `top_ci` | R5 | 15,691 | 1,686 | 9.13 us |
| `top_negative_offsets` | R1 | 2,047 | 129 | 7.00 us |
| `top_relock_slowest_lane` | R2 | 1,982 | 128 | 7.68 us |
| `top_closed_energy_window` | R8 | 1,889 | 124 | 8.02 us |
| `top_full_outage` | R9 | 1,422 | 43 | 4.34 us |
| `top_timeout_at_limit` | R13 | 1,674 | 99 | 5.42 us |
| `top_outage_across_frames` | R6 | 34,346 | 2,989 | 6.71 us |
| `top_register_write_mid_frame` | R12 | 28,616 | 2,922 | 8.43 us |
| `top_short_frames` | R5 | 30,788 | 2,890 | 8.42 us |
| `top_dropped_datagram` | R5 | 22,722 | 1,807 | 8.47 us |
| `top_reset_during_readout` | R5 | 46,340 | 5,710 | 9.53 us |
| `top_late_lane` | R16 | 1,903 | 122 | 14.75 us |
| `top_sram_reset_at_fence` | R17 | 27,442 | 3,247 | 8.82 us |
| `top_marker_order` | R18 | 1,949 | 124 | 7.59 us |
| `top_swap_wait` | R20 | 18,016 | 1,688 | 8.15 us |
| `top_hot_block` | R7 | 23,080 | 1,841 | 12.56 us |
| `top_reset_link_left` |  | 18,386 | 1,709 | 7.99 us |
| `top_reset_link_right` |  | 18,390 | 1,716 | 7.96 us |
| `top_reset_core` |  | 14,068 | 1,701 | 7.99 us |
| `top_reset_sram` |  | 15,234 | 1,806 | 7.99 us |
| `top_reset_eth` |  | 19,759 | 1,806 | 7.99 us |
| `top_gain_tables` |  | 9,303 | 487 | 7.65 us |

In `top_timeout_at_limit`, with `lane_timeout` at its limit of 212 cycles, the four quiet
links left the merge 1.903 to 1.911 us after their last frame at the pins, against the
2 us of the requirements.

## Faults found on the way

Before the fixes below every case failed. The faults the testbench found, and their
fixes, in the order they landed:

| Symptom | Cause | Fix |
|---|---|---|
| a bin counted twice holds 1 | SRAM clock pins had no lead, so the device took each address a cycle early | CLKOS leads the sram clock by 2.5 ns; the SRAM model checks setup and hold |
| frame 0 runs with reset settings | settings reached only the pending copy until a boundary | settings load at once while acquisition is stopped |
| prompt latency 41 us after a large delay decrease | the four-slot opener queue filled while the estimator passed the released singles | opener queue of 4,096 entries in block RAM |
| lane exclusion 2.03 us | timeout limit 225 cycles plus 0.23 us of pipeline | limit 212 cycles, quiet count from the CRC verdict |
| losses logged as timeouts | conditioning dropped the cause, the merge read the wrong field | cause carried in the item's crystal field |
| `lane_timeout` back to default after a link reset | the value lived in the link domain | master copy in the core domain |
| frames missing after a link or core reset | the testbench did not read halves during its first-cycle reset attempts | testbench reads halves meanwhile |
| one extra frame counted at the timeout limit | the model timed out a lane that had not joined | model times out joined lanes only |
| a link slips after locking near an edge | the IDDRX2F model never randomized samples near an edge in Verilator | edge-triggered timing check in the model |

## Not run

Line coverage and the netlist smoke test were not run on this commit. The netlist smoke
test passed on commit 1b36d0d (886 checks, 17 of 17 packets).
