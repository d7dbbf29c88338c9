# Core clock paths after the fourth full place and route

The fourth routed image (`runs/2026-12-21-clinical-pnr-4.md`, commit a663fbf, seed 3)
reached 85.1 MHz on the core clock against 90 MHz. Its worst path ran from the
coincidence unit's opener count through the unit's input ready, the AND with the delay
line's ready (`merged_ready` in `pet_top`) and the merge root's pop into the root's
rejoin decision, 11.75 ns with 9.0 ns of routing across the die. The out-of-context merge
runs could not see it, because the ready entered at an unconstrained port.

## Changes

| Commit | Unit | Change |
|---|---|---|
| 7da2e59 | merge | The output holds two items. The root pops while the spare is empty, a registered state, so the consumers' ready reaches only the output registers and the books' close test. |
| 0d3891c | coincidence | The opener queue's full and queued flags are registered from the count of the next cycle, so the input ready comes from registers and the count's carry-chain compare leaves the path. |
| 783a8ee | estimator | The parts of the clear and interval verdicts that do not wait on an incoming single are registered a cycle ahead for both openers that can be held. |
| a801efc | histogram bank | The free table entry of the read slot is chosen in the cycle before, from the hold counts as they will be, so the increment pop no longer runs through the entry retire logic. |
| 27a41f2 | estimator | The held opener's fence test is one register (fence flag AND boundary flag, formed ahead), and the opener queue's count is formed for both outcomes of the pop. |
| 1d6a937 | estimator | Register reads decode a registered copy of the request and answer a cycle later. |

None of the changes alters an item's order, drops an item or adds a cycle at full rate,
and the estimator's register answer comes one core cycle later, which the register fabric
waits for. The merge spare fills only when the presented item waits, and every other new
register equals the value that the cycle itself would form. Each unit testbench checks
its new register against that value in every cycle or slot, and each check was seen to
fail on a planted fault in a copy of the RTL:

| Check | Planted fault | Result |
|---|---|---|
| merge: spare only behind a waiting head | spare set on every emit | fails on seeds 1 and 2 (`tb/merge/planted.py`, `spare_on_every_emit`) |
| merge: order and loss | head loads the root's item over a full spare | fails on seeds 1 and 2 (`spare_not_drained`) |
| coincidence: flags equal the count | full flag on a close compared at 4,095 | queue accounting and `queue full` fail, 4,097 queued |
| estimator: verdicts equal the cycle's own | clear latch of the staying opener left out | 1 or 2 failures on `random` 1, `random` 2 and `flush` 1 |
| histogram: free entry equals the table | hold count compared at 0 instead of 1 | 1,063 choices differ, 797 increments wait |
| estimator: fence register equals the two flags | fence send left out of the register's term | fails on `fence_order` 1 and `random` 1 |
| estimator: existing queue checks | count never decremented on a pop | `queue head register` fails from cycle 18 |

The frame controller needed no change. Its bus reaches every unit through registered
copies since commit a663fbf, and it meets the aim on both seeds below.

## Out of context

Each unit was synthesized alone (`synth_ecp5 -nowidelut`) and placed and routed with the
`timing` targets of its testbench Makefile (`make -C tb/<unit> timing SEEDS=...`, the
histogram unit with `timing-unit-seeds`), two nextpnr runs at a time on the shared
machine, against a third faster than the unit's clock. The merge is now timed inside
`tb/merge/merge_ooc.sv`, which drives its output ready from a register, as the consumers
do in the image. The merge row before the change is the merge of commit a663fbf in the
same wrapper. Area is nextpnr's TRELLIS_COMB count, and for the estimator also its
"Total LUT4s" line, which is the figure the earlier records quote for it.

| Unit | Clock | Aim (MHz) | Seeds | Before (MHz) | After (MHz) | Area before | Area after (budget) |
|---|---|---|---|---|---|---|---|
| merge | core | 120 | 1 / 2 | 125.6 / 118.7 | 126.0 / 131.1 | 5,827 | 5,896 (6,000) |
| merge | core | 120 | 3 / 4 | 129.2 / 131.8 | 128.9 / 127.3 | | |
| coincidence | core | 120 | 1 / 2 | 122.7 / 135.9 (ae26b33) | 136.5 / 135.8 | 1,743 | 1,747 (5,000), 8 EBR (4) |
| estimator, 783a8ee | core | 120 | 1 / 2 / 3 | 101.7 / 106.5 / 115.3 | 117.7 / 116.7 / 114.4 | 7,053 (6,615 LUT4) | 7,086 (6,648 LUT4) (6,500) |
| estimator, 27a41f2 | core | 120 | 1 / 2 / 3 | | 120.2 / 116.1 / 122.4 | | 7,085 (6,647 LUT4) |
| histogram unit | sram | 133 | 3 / 4 | 114.9 / 114.6 | 135.1 / 133.5 | | 7,157 (9,600) |
| histogram unit | core | 120 | 3 / 4 | 131.2 / 106.8 | 134.7 / 123.1 | | |
| frame controller | core | 120 | 1 / 2 | | 133.7 / 126.1 | | 1,901 |

Out of context the merge changes little, because the wrapper's ready register is placed
next to the output registers. Before the change seed 2 was limited by a first-level
node's pop through lane 11's join decision into the unset decision (8.43 ns) and seed 1
by the books' late-count EBR output (7.96 ns). The gain that matters is in the image,
where the ready comes from the coincidence unit across the die.

The histogram unit's core clock was not changed, and its seed 4 figures before and after
differ by placement alone. Its worst core path runs from the controller's state through
the fence accept into the 96 enables of the two boundary registers, with 4.6 ns of routing.

The estimator's seed 3 figure before the change is the one recorded at commit 1019293
(`runs/2026-12-21-unit-timing-3.md`). Its RTL differs from that of a663fbf only in how
one index select is written, and seeds 1 and 2 gave the same figures on both. The worst
paths, by commit:

```
783a8ee seed 1  core.held_reached -> fence_due, evaluate, held_advance -> relation_next[1] CE   8.49 ns
783a8ee seed 2  core.opener_held -> gather, slot_shift, prefix choice -> clear_settled         8.57 ns
783a8ee seed 3  core.held_reached -> evaluate, held_advance, queue_pop -> queue_count           8.74 ns
27a41f2 seed 2  core.slot_valid -> front_drain, prefix choice -> interval_settled               8.62 ns
27a41f2 seed 3  out.bank[6].queue.out_valid -> room_next -> out.staged_room                     8.17 ns
```

The fence register alone, without the count change, gave 113.97 MHz on seed 2, limited by
a delay-line path (write pointer compare into the watermark's enable, 8.77 ns), and the
static placer did not converge on seed 1 within 21 min. That run was stopped and the
count change added before the next one.

## Full image

Netlist: `flow/synth.sh 0 3` on commit a801efc (32,668 LUT4, 6,277 CCU2C, 44,852
flip-flops, 85 DP16KD). Place and route: `flow/pnr.sh` on seeds 3 and 1 side by side.
The later commits (the estimator's fence test, opener count and register reads, and the
way one merge expression is written) are not in this netlist. Seed 3 was still in the
heap placer's first analytical iteration after 51 min and was stopped. Seed 1 placed in
10.1 min and routed in 9.9 min.

```
Info: Max frequency for clock              '$glbnet$sram_clock': 121.12 MHz (PASS at 100.00 MHz)
ERROR: Max frequency for clock        '$glbnet$link_right_clock': 123.72 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock         '$glbnet$link_left_clock': 141.04 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock            '$glbnet$eth_tx_clock': 131.23 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 160.98 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock              '$glbnet$core_clock': 90.83 MHz (PASS at 90.00 MHz)
```

| Clock | Target (MHz) | Fourth run, seed 3 | This run, seed 1 |
|---|---|---|---|
| core | 90 | 85.11 | 90.83 |
| sram | 100 | 106.97 | 121.12 |
| link_left | 125 | 134.61 | 141.04 |
| link_right | 125 | 126.63 | 123.72 |
| eth_tx | 125 | 120.35 | 131.23 |
| eth_rx (rgmii_rxc) | 125 | 197.59 | 160.98 |

The seeds differ, so part of every change is placement. The merged stream's ready is no
longer the worst core path. The core clock now meets 90 MHz by 0.10 ns, limited by a
register read: the fabric's `target_address` through the monitors' and frame
controller's decode into the estimator's `reg_rdata` reset, 11.01 ns with 8.7 ns of
routing. The estimator now registers the request before that decode (see the changes
above), which was tested in simulation but not routed. The link_right miss is the gearbox's comma search from the input register of
`link_in[10]`, 8.08 ns, in a unit that this work did not touch. Utilization: 50,830
TRELLIS_COMB (60%), 44,592 TRELLIS_FF, 85 DP16KD.

## Not run or still open

- The estimator meets the 120 MHz aim on seeds 1 and 3 and misses it on seed 2 (116.1
  MHz). It misses its area row by 585 TRELLIS_COMB (147 by the LUT4 count, which the
  earlier records quote although they name TRELLIS_COMB). Its remaining paths are spread
  over the slot look-ahead, the opener advance and the delay line's watermark, each near
  8.5 ns with two thirds of it routing.
- Seed 4 of the estimator, seeds 3 and 4 of the coincidence unit and the frame controller,
  and seeds 1 and 2 of the histogram unit were not run. The conditioning lanes and
  monitors were not timed again.
- The full image was routed on seed 1 only, from a netlist two estimator commits behind
  the branch. Its core margin is 0.10 ns, on the register read path above, and link_right
  misses by 1.3 MHz. The paths between clocks and at the pins were not looked at.
- The merge's planted-fault script (`make -C tb/merge planted`) was not run in full. The
  two new faults were run by hand.

# The sram reset flag after the fifth full place and route

The fifth routed image (`runs/2026-12-21-clinical-pnr-5.md`, seed 2) reached 82.85 MHz on
the core clock. Its worst path, 12.07 ns with 2.02 ns of logic, started at the write state
of increment queue 5, ran through the OR of 26 register bits that forms `sram_in_reset`
(eight write states of two bits, eight peer reset synchronizers, the core reset copy and
the synchronized sram reset) and went on through the estimator output's queue flush,
`room_next` and bank select into `staged_room`:

```
clk-to-q  0.40  0.40 Source histogram.queue[5].fifo.write_state_TRELLIS_FF_Q_1.Q
routing   2.27  2.66 Net histogram.queue[5].fifo.write_state[1] (97,87) -> (52,87)
logic     0.18  4.69 Source delayed_window.out.bank[0].queue.flush_LUT4_Z.F
routing   1.19  5.88 Net sram_in_reset (50,87) -> (61,88)
routing   2.90 10.64 Net delayed_window.out.room_next[7] (91,89) -> (31,89)
setup     0.00 12.07 Source delayed_window.out.staged_room_TRELLIS_FF_Q.DI
```

## Change

Each async FIFO now also gives `write_flushing_next`, which is true when its next write
state is not the run state. The histogram unit ORs the eight into one register, so the
sixteen state bits and their decode leave the path, and `sram_in_reset` is the OR of
eleven register outputs: that register, the core reset copy, the synchronized sram reset
and the eight peer reset synchronizers. A FIFO's own `write_flushing` is its write reset
or a state other than run, so the register together with the reset copy gives exactly the
old value in every cycle, and no port accepts or drops anything in a different cycle. The
reset copy is kept as its own term, because loading it a cycle ahead would need the copy's
input as a new port of the unit.

The nine synchronizer outputs cannot be registered a cycle ahead. That would take the
value of each first synchronizer stage into logic, which the crossing check rejects
(`tools/crossings.py`, a first stage that feeds more than a second stage), and a second
flip-flop loaded from a first stage may resolve a metastable value differently from the
synchronizer's own second stage, so the two could disagree anyway. A flag one cycle late
would not be safe either. In the first cycle in which a FIFO sees the peer reset, it can
still take one item, because its room is registered, and the estimator today drops and
counts its staged increment in that cycle. A late flag would instead push that increment
into a bank queue, count it as taken and flush it a cycle later.

## Checks

`tb/hist` compares `sram_in_reset` with `sram_reset_core`, the peer reset bits and the
eight FIFOs' `write_flushing` at every falling core clock edge, and fails unless the run
also contains cycles of queue flush outside a core reset. With the FIFO output planted one
cycle late in a copy of the RTL (`write_flushing_next` taken from the present state), the
run fails with 7 differing cycles, each at the end of a flush, and the check of unknown
control outputs after the resets fails as well (149 passed, 2 failed). The clean run passes
151 checks. The top-level testbench makes the same comparison in every core cycle and
reports the count of differing cycles. On the planted copy `top_reset_sram` fails with 10
cycles and `top_sram_reset_at_fence` with 3, and in both runs every other check passes, so
only this comparison sees a flag that drops a cycle late.

| Run | Command | Result |
|---|---|---|
| histogram unit | `make -C tb/hist test` | 151 passed, 0 failed |
| histogram lint | `make -C tb/hist lint`, `make lint`, `make -C sim/link lint`, `make -C tb/eth lint` | clean |
| estimator | the 31 runs of `make -C tb/estimator test`, three at a time | all pass |
| four-state | `make -C tb/fourstate test` | 3,804 passed, 0 failed |
| top_ci | `make -C tb/top case` | 15,781 passed, 0 failed |
| top_reset_sram | same | 15,524 passed, 0 failed |
| top_sram_reset_at_fence | same | 27,916 passed, 0 failed |
| top_reset_core | same | 14,093 passed, 0 failed |

## Timing

Out of context the flag is an output port, which nextpnr does not time, so the unit runs
only show that the rest of the unit is unharmed. The cone of `sram_in_reset` in the
unit's netlist (`synth_ecp5 -nowidelut` of `hist_unit`, counted by walking the netlist
back from the port) went from 3 LUT levels over 26 sources to 2 levels over 11.

| Histogram unit (`make -C tb/hist timing-unit-seeds SEEDS="3 4"`) | Before (MHz) | After (MHz) |
|---|---|---|
| core, aim 120, seed 3 / 4 | 134.72 / 123.14 | 120.83 / 126.61 |
| sram, aim 133, seed 3 / 4 | 135.14 / 133.53 | 135.63 / 142.71 |
| LUT4 / flip-flops (yosys) | 5,493 / 6,172 | 5,510 / 6,181 |

The "before" figures are those of the parent commit built from an exported copy of its
RTL, and they repeat the earlier record's 134.7 and 123.1 MHz. The seed 3 core path after
the change is the controller's swap state through `swap_ready` into the enables of the
boundary registers (8.28 ns, 6.98 ns of routing), which does not involve the flag. The
estimator RTL did not change, so it was not timed again.

## Not run or still open

- The full image was not placed and routed again, so the gain on the routed path is not
  measured. Two LUT levels and the long route from a queue's write state leave the path,
  and the estimator's part (flush, `room_next`, bank select, 7.4 ns of the 12.07 ns) is
  unchanged.
- The async FIFO's own testbench does not check `write_flushing_next`; it is checked only
  through the histogram unit's eight increment queues.
