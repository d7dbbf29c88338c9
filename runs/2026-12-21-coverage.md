# Line coverage of the RTL on the top-level cases

`make -C tb/top coverage JOBS=3` was run on the tree of commit d3bb6c9, whose RTL is that
of 889995a. Verilator 5.046 builds `pet_top` with `--coverage-line`, every one of the 24
top-level cases runs in that build, and `tb/top/coverage_summary.py` counts the lines under
`rtl/`. All 24 cases passed, and the RTL reaches 96.0% of its 4,632 lines against the
release bar of 90%.

The target worked, but it merged every `coverage.dat` found in its runs folder, so data
left by an earlier run or a removed case was counted, and a case that stopped before
writing its data lowered the figure without a word. It now empties the folder first,
fails when a case has left no data, and writes every line never reached to
`build/top/coverage_uncovered.txt`. Its Verilator build took every core of the machine
and now takes `JOBS` threads.

The first run on this branch (23 cases) reached 95.6%. Its list showed that no case
wrote an explicit boundary except the frame origin, nor set the frame length to zero, so
the frame controller's paths for an explicit boundary written while armed, in the gate
or with none scheduled, and for a late boundary with no frame length, had never run.
These are host-visible and cost one case, `top_explicit_boundaries`, which passes against
the model. The testbench also reads the control register back after setting acquire.

```
  98.9%    188/190    rtl/frame/frame_controller.sv
  63.9%     76/119    rtl/link/link_decoder.sv
  85.5%     59/69     rtl/eth/eth_rx_mac.sv
  88.6%     31/35     rtl/top/control_regs.sv
total 96.0% of 4632 lines, target 90%
1 passed, 0 failed
```

| Run | Cases | Lines reached | Figure |
|---|---|---|---|
| last figure, before the rework (no record) | | of 4,029 | 96.2% |
| this branch, before `top_explicit_boundaries` | 23 | 4,429 of 4,632 | 95.6% |
| this branch, commit d3bb6c9 | 24 | 4,447 of 4,632 | 96.0% |

| Unit | Reached | Figure |
|---|---|---|
| coinc | 251 / 251 | 100.0% |
| common | 160 / 162 | 98.8% |
| cond | 130 / 131 | 99.2% |
| estimator | 712 / 725 | 98.2% |
| eth | 723 / 769 | 94.0% |
| frame | 188 / 190 | 98.9% |
| hist | 420 / 435 | 96.6% |
| link | 597 / 665 | 89.8% |
| listmode | 372 / 374 | 99.5% |
| merge | 606 / 633 | 95.7% |
| monitor | 123 / 125 | 98.4% |
| sram | 7 / 7 | 100.0% |
| top | 158 / 165 | 95.8% |

## Lines not reached

| Unit | Lines | Behaviour | Why not covered here |
|---|---|---|---|
| link decoder | 43 | 6b and 4b value tables | Run on every character. Verilator counts no hit on a case item that returns from a function: the decoder's own testbench built with `--coverage-line` enters the function 22,529 times and every item reads 0. The same holds for 6 lines of the receive parser and 4 of `link_counters` (a width function used at elaboration only). |
| link tracker, link window | 20 | phase wrap at the end of the tap range, recentring up, loss at the range end | The top-level drift of 1 ps/us never reaches the end of the tap range. Needs a long drifting case. |
| merge | 7 | a rejoin abandoned because the lane is lost again before it completes | No case loses a link during its rejoin. |
| merge books | 20 | boundary arriving while the books wait, event log overflow, an unjoined lane's start, a span split at 2^32, several register reads (late total, dead drops, frames closed, unjoined start) | Log overflow and the split need long or crowded cases. The register reads would need model values to compare. |
| estimator output | 3 | fence sent again after an estimator or sram reset while a fence is pending | `top_sram_reset_at_fence` resets near a commit but never while a fence is pending. |
| estimator, estimator core | 10 | overflow and stall counters, occupancy peak clear, six internal corner cases | The overflow should never occur. The corner cases were not analysed line by line. |
| Ethernet control | 17 | a repeated request answered from the remembered response, writes of the MAC, IP and port registers, bad-FCS count | The host model sends each request once and never writes those registers or a bad frame. |
| Ethernet receive MAC, readout | 22 | preamble errors, frames discarded on RX_ER, readout ended as incomplete | The PHY model injects no errors. |
| histogram bank, control, unit | 15 | fence refused, fence violation and readout parity counters, two register reads | Fault counters, reached only with a fault. |
| lane FIFO (async_fifo) | 2 | flush request seen by the write side | The flush race of the known issues, argued, not tested. |
| others | 16 | `default` arms, the version and reset register reads, two monitor states, a list-mode close with a pending packet, the gate waiting for a moved boundary, the receive parser's bad-frame count, a drop counter, an answer path of the link registers | |

Eight files have no procedural line and are not counted at all: `eth_unit`, `link_phy`,
`link_receiver`, `link_side`, `listmode_output`, `sram_interface`, `sram_pins` and
`clock_reset`. Their continuous assignments are not measured by line coverage.

## Not run

The netlist smoke case and the unit testbenches are not part of this figure, and their
coverage was not merged. The service image was not measured, since its RTL does not
exist. Branch, toggle and expression coverage were not measured.
