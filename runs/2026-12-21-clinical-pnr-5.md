# Fifth full place and route: placement stalls return with the regions

Netlist: `flow/synth.sh 0 3` on the RTL of commit 568411a (merge output spare,
registered coincidence flags, estimator verdicts and register reads, histogram free-entry
choice, list-mode framer descriptor, link gearbox comma test, Ethernet parser pipeline
and PHY management master, link wrap at the low end) with the flow of
`runs/2026-12-21-placement-flow.md` (`dfflegalize -minsrst 8`, Ethernet region without
its core clock logic). nextpnr-ecp5 0.11.1, heap placer, up to six runs side by side on a
machine shared with simulations (load 6 to 13 on 15 cores).

## Placement

With the committed regions none of the four seeds finished the first iteration of the
heap placer's analytical step in 17 minutes, where the twelve runs of the previous
netlist took 33 to 142 s for it. A run of seed 1 with `--debug-placer` for five minutes
made 315,756 legaliser calls, and four flip-flops of one list-mode lane's 8b/10b stage
(`listmode.lanes[1].serializer.precoded`) took 9,600 to 9,900 of them each, ripping each
other up. Their control set is the large one of the link_right clock with no reset, so
the lone-LSR cause of the previous record does not explain this case. With the list-mode
lanes taken out of `links_right`, the Ethernet parser's `destination_mac` flip-flops took
their place (6,900 to 8,000 calls each). The runs below each changed one thing and were
stopped when the first iteration had not finished after the time given.

| Change against the committed flow | Seeds | Result |
|---|---|---|
| none | 1, 2, 3, 4 | no iteration in 17 min |
| link regions widened inward by 8 columns | 1, 2, 3, 4 | no iteration in 8 to 10 min |
| list-mode lanes not in a region | 1, 2 | no iteration in 9 min |
| Ethernet region X34 to X92, Y0 to Y31 | 2 | placed (HeAP 566 s, SA 270 s), routed in 808 s |
| Ethernet region X34 to X92, Y0 to Y31 | 1, 3, 4 | no iteration in 7 to 10 min |
| same, `--placer-heap-beta 0.7` | 1, 3 | no iteration in 8 and 15 min |
| `dfflegalize -minsrst 64` (+4,366 LUT4, 4 lone-LSR sets left) | 1, 2 | no iteration in 10 min |
| simulated annealing placer, committed regions | 1 | initial placement stopped at 86,500 of 96,593 cells for 10 min |
| no regions at all | 3, 4 | iterating after 2 and 4 min (seed 4's second iteration took 347 s) |

The service image of commit 95086c2 (`flow/synth.sh 1 3`, committed regions) ended on
seeds 1 and 2 with `Unable to find legal placement for cell
'link_bus[0].receiver.side.registers.timeout_written_LUT4_Z_6' of type 'TRELLIS_COMB'
after 213988677 attempts`, a LUT in `links_left`, a region whose LUT sites are half free.
A LUT has no control set, so the legaliser never drew a free site of the region for it.

Only the runs without regions iterate on every seed tried, so the stall sits in the
legaliser's handling of region-constrained cells, and the seed and the netlist decide
whether a run falls into it. nextpnr 0.11.1 searches for a legal spot in a box around the
cell's spread position that is clamped to the region; a later change of nextpnr
("placer_heap: fix clamping to region") reports placements that kept trying spots outside
the region box, which fits what is seen here but was not confirmed in the source of the
installed build. The flow keeps its committed regions. The fix expected to hold is the
shell lock: shell cells placed once and fixed to their sites never pass through the
legaliser again.

## Seed 2 with the enlarged Ethernet region

| Clock | Target (MHz) | Fmax (MHz) | Setup slack (ns) | Hold slack (ns) |
|---|---|---|---|---|
| core | 90 | 82.85 | -0.959 | +0.327 |
| sram | 100 | 112.40 | +1.103 | +0.408 |
| eth_tx | 125 | 159.80 | +1.742 | +0.408 |
| eth_rx | 125 | 251.32 | +4.021 | +0.409 |
| link_left | 125 | 146.26 | +1.163 | +0.342 |
| link_right | 125 | 141.92 | +0.954 | +0.342 |

Utilization: 51,308 `TRELLIS_COMB` (61.3%), 44,757 flip-flops, 85 DP16KD, 16 MULT18X18D.
Hold is the summary's figure at zero skew (`tools/timing_summary.py`); nextpnr printed no
hold violation.

The core path runs from the histogram queues' write state through the OR that forms
`sram_in_reset` into the estimator's bank queues and their room flags:

```
clk-to-q  0.40 histogram.queue[5].fifo.write_state_TRELLIS_FF_Q_1
routing   2.27 histogram.queue[5].fifo.write_state[1]
...
routing   1.19 sram_in_reset
routing   1.50 delayed_window.out.bank[0].queue.flush_LUT4_D_Z[2]
routing   2.90 delayed_window.out.room_next[7]
setup     0.00 delayed_window.out.staged_room_TRELLIS_FF_Q
12.07 ns, 9 logic levels
```

`sram_in_reset` must come from registers (the queues' flush state registered on its next
value, so that no increment is offered in the cycle a queue starts to flush). The link
paths are the gearbox's comma test after a realign (7.05 ns, 8 levels), the sram path the
bank's half state after the reset release (8.90 ns).

## Earlier runs of the same day

Two seeds of an intermediate netlist (commit 1804ea8 with the merge spare, the coincidence
flags, the first estimator change and the histogram free-entry choice, and the flow at
its first Ethernet region) placed and routed before these: core 79.25 and 81.76 MHz,
eth_tx 109.90 and 132.89, sram 112.65 and 111.83, link_left 138.72 and 144.82,
link_right 125.63 and 126.18 (seeds 1 and 2). Their logs were not kept. The core paths
were the list-mode framer's close decision (12.6 ns, 8 levels) and the frame
controller's boundary compare into the pulse counter (12.2 ns), both since pipelined or
found to meet out of context.

## Not run

`make pnr` as one target, seeds 1, 3 and 4 of the chosen netlist to the end, and a
routed service image. The runs without regions (seeds 3 and 4) were left to route for
their figures only; placed without the shell regions their estimates after placement
were core 63.1 and 61.7 MHz, link_right 84.0, sram 97.3 and eth_tx 107.8 (seed 3), so the
regions are kept.
