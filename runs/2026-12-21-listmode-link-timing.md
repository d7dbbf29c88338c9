# List-mode framer and link gearbox out of context, before and after the rework

Two routed runs of the clinical image ahead of this change missed the core clock in the
list-mode framer and came close on both link clocks in the gearbox. On seed 1 the core
clock reached 79.25 MHz against 90, on a path from `b_after_new` through the prompt and
room tests into the close decision and the 53-bit descriptor mux ahead of `packet_in`
(12.62 ns, 8 LUT levels, four routing hops of 2.5 to 2.7 ns). Seed 2 reached 81.8 MHz on
the frame controller (`next_boundary` to `pulse_count`, 12.23 ns), which was not changed
here. The links reached 125.6 (right) and 138.7 MHz (left) on seed 1 and 126.2 and
144.8 MHz on seed 2, each on a path from an IDDRX2F output through the comma search into
`comma_misaligned` (7.96 ns, 8 LUT levels, 1.6 to 2.4 ns of it from the I/O cell).

Both units were timed alone as in `runs/2026-12-21-unit-timing-3.md`, on seeds 1 and 2, two
nextpnr runs at a time on the shared machine. "Before" is commit bcaf79c, "after" is the
working tree of commit c2ae215. The list-mode figures come from
`make -C tb/listmode timing SEEDS="1 2"`, the link figures from
`make -C sim/link ooc OOC_SEEDS="1 2"`, with the gearbox of bcaf79c put in `LINK_RTL` for
the run before.

## Changes

The framer now picks the packet descriptor a cycle after the close decision. A packet
closed ahead of its prompt, or left pending by a double close, is copied into `held`, and a
packet closed after its prompt is the packet state by the next cycle, so `packet_in` is a
2:1 mux of registers and the late close decision drives three registers (`packet_write`,
`pending_valid`, `packet_open`) instead of 53. The old `pending` register always held the
same value as the packet state and was removed. The out-of-context path after that change
ran from the event queue's read pointer through the pointer subtraction into
`write_ready`, so both list-mode queues now keep `full` as a register, set from the count
of the next cycle.

The gearbox uses two facts about its own states. Neither comma pattern matches itself or
the other one to three bits along, so at most one of the four windows holds a comma, and a
jump puts `fill_aligned` at 11 to 14, where no comma can end (7 to 10). A comma is therefore
aligned only where it ends at `fill + 4`, and the flags no longer wait for the encoded comma
position and its compare with `fill_aligned`. The sampled word reaches the comma flags
through 5 LUT levels instead of 7 in the synthesized side (counted on the netlist of the
out-of-context run). The alignment rule, the jump and the wrap realignment are unchanged.

The out-of-context link run now puts a fabric register in front of each sampled word,
standing in for the IDDRX2F, because the old run left the sampled word at an untimed port.
The stand-in is placed next to its logic, so the routing from an I/O cell at the die edge
is not modelled.

## Equivalence

`make -C tb/listmode equiv` proves the framer with its queues equal to bcaf79c cycle for
cycle (yosys `equiv_simple -seq 3`, `equiv_induct -seq 4`, 1,637 cells proven), at event and
packet queue depths of 8, with the descriptor write data left out because it may differ on
a cycle without a write. `make -C sim/link equiv` proves the gearbox equal to bcaf79c (65
cells). Each check failed once on a planted fault: with `write_held` set from
`pending_valid` alone the framer check left 424 cells unproven, and with the `!jump` term
removed from `comma_expected` the gearbox check left 2.

A first version of `full` wrote the block RAMs under `write_ready` alone. Synthesis could
then no longer see that a write never meets the read of the same word, and built a
collision bypass around all four block RAMs (208 flip-flops and 67 LUTs more in the framer).
The event queue read then fed the lane crossing through the bypass mux, 8.51 ns, and the
core clock fell to 117.54 / 118.12 MHz. The write enable now repeats the count test, which
removes the bypass.

## Results

| Clock | Aim (MHz) | Before, seeds 1 / 2 | After, seeds 1 / 2 |
|---|---|---|---|
| list-mode core_clock | 120 | 128.24 / 132.77 | 152.25 / 148.32 |
| list-mode lane_clock | 167 | 175.47 / 174.86 | 172.59 / 172.59 |
| link clock (8 receivers) | 166.7 | 161.84 / 167.22 | 181.00 / 178.19 |
| link core_clock | 120 | 155.18 / 159.77 | 162.44 / 155.55 |

| Area after packing | Before | After | Budget |
|---|---|---|---|
| list-mode output, TRELLIS_COMB | 2,434 | 2,398 | 2,500 |
| list-mode output, DP16KD | 6 | 6 | 8 |
| 8 link receivers, TRELLIS_COMB | 7,079 | 7,256 | 5,600 |
| 8 link receivers, DP16KD | 8 | 8 | 8 |
| gearbox alone, LUT4 (synth_ecp5) | 80 | 107 | |

```
list-mode before, seed 1  framer.event_queue.read_pointer -> framer.packet_in DI   7.80 ns, 5 LUT
list-mode after,  seed 1  framer.event_queue.read_pointer -> event_queue.storage CEB  6.57 ns, 4 LUT
list-mode after,  seed 2  framer.event_queue.write_pointer -> events_high_water CE  6.74 ns, 1 LUT
link before, seed 1  lane[3].rx.window.locked -> lane[3].rx.parser.bad CE         6.18 ns, 5 LUT
link after,  seed 1  side.tracker.viewed -> side.tracker.candidate_better         5.53 ns, 2 LUT
link after,  seed 2  lane[3].rx.fifo.write_state -> lane[3].rx.item_data          5.61 ns, 5 LUT
```

With the old recipe (sampled words at ports) the link clock was 162.31 / 168.98 MHz before
the change, on the window mover and on `realign` into `code`.

## Tests

The list-mode testbench passed on seeds 1 to 4 (20 checks each). The link lint, decoder,
FIFO and the 19 runs of `make -C sim/link link`, three at a time, passed, the wander run
with 491,345 checks. `make -C tb/top ci` passed on the same tree: the self-check was clean
(16,398 checks) and caught its planted faults (7 failures), and `top_ci` passed 15,778
checks with 1,682 packets matched and a worst prompt latency of 9.14 us, as before the
change. `make -C tb/listmode area` gives the framer and its queues 1,048 LUTs and 4 block
RAMs of the 2,398 LUTs and 6 block RAMs of the unit. The link four-state runs
(`make -C sim/link icarus`) and the wander seeds (`make -C sim/link wander`) were not run.

## Open

The gearbox grew by 27 LUTs per link, 177 per side after packing, because the mapper
duplicates the comma search for depth. The link receivers were already over their row
before the change (7,079 against 5,600 per side), and are now further over. The image was
not placed and routed again, so the gain at the I/O cell, where 1.6 to 2.4 ns of routing
comes before the first LUT, is not measured. Seeds 3 and 4 were not run out of context. The
framer was proved equal at queue depths of 8 only, and the full-size queues were covered
by the testbenches alone. The frame controller path of seed 2 is still open.
