# Placement flow: heap legaliser stall, Ethernet region, hold report

Netlist: `flow/synth.sh 0 3` on commit 889995a, before and after the synthesis change
below. Place and route: nextpnr-ecp5 0.11.1, `flow/pnr.sh` (heap placer, shell regions of
`flow/regions.py`), up to four runs side by side on the shared machine (load average 20
to 28 on 15 cores, so every time below is inflated).

## Heap placer stall

Seeds 1 and 2 of the fourth full run never left the heap placer's analytical step. Both
reproduced on the current netlist with `--debug-placer`, which logs every call of the
strict legaliser. Seed 1 made 313,325 calls in 7 min, five for each of the 61,471
cells, without finishing its first iteration. Seed 2 finished iterations 1 to 3 in 43, 50
and 51 s and then made 282,000 calls in 2.5 min of iteration 4, when both runs were
stopped. The same few cells were legalised again and again (seed 1):

```
  10508 link_bus[1].receiver.side.lane[7].rx.gearbox.history_TRELLIS_FF_Q_6 (TRELLIS_FF)
  10242 link_bus[1].receiver.side.registers.reg_rdata_TRELLIS_FF_Q_22 (TRELLIS_FF)
  10112 link_bus[1].receiver.side.lane[7].rx.window.lock_lost_TRELLIS_FF_Q (TRELLIS_FF)
  10072 link_bus[1].receiver.side.registers.waiting_counter_TRELLIS_FF_Q (TRELLIS_FF)
   9430 link_bus[1].receiver.side.lane[7].rx.fifo.fifo.write_flag_TRELLIS_FF_Q (TRELLIS_FF)
```

Each of `lock_lost`, `write_flag`, `waiting_counter` and the list-mode `ending` flags has
an LSR net that drives that one flip-flop: yosys maps every synchronous clear that the
RTL derives from logic onto the slice LSR. nextpnr's ECP5 validity check gives all eight
flip-flops of a logic tile one clock and one LSR net, so such a flip-flop needs a tile with
no other flip-flop in it. Once the legaliser's search radius passes its rip-up radius, it
takes a tile by ripping up a lone flip-flop there, which goes back on the queue and takes
another tile the same way. In the link regions the cells cannot leave the region, and the
lone-reset flip-flops of one lane ripped each other up in turn.

| Netlist | LSR nets driven by LUTs | of which under 8 flip-flops | Flip-flops on them | LUT4 | CCU2C |
|---|---|---|---|---|---|
| before | 894 | 559 | 6,984 | 32,687 | 6,290 |
| `dfflegalize -minsrst 8` | 443 | 108 | 6,155 | 32,720 | 6,279 |

`flow/synth.sh` now runs `dfflegalize -minsrst 8` between the flip-flop and LUT stages of
`synth_ecp5`, so a synchronous reset shared by fewer than eight flip-flops goes into the
LUT in front of the flip-flop. It cost 33 LUT4. The 108 sets still under eight are
resets that reach eight flip-flops in yosys but are split by clock or set/reset mode
after mapping. The reset copies of each unit (99 LSR nets driven by flip-flops) keep the
LSR.

The other candidates were tested as follows. `--placer-heap-no-ctrl-set` gave the same
wire length as the default through two iterations on seed 3 (1,478,564 and 1,038,042),
so the ECP5 placer of 0.11.1 does not use the control-set search and the option changes
nothing. No region was over its capacity for any bel type or for flip-flop tiles counted
by control set (table below), and the carry chains are at most seven tiles long against
regions 40 tiles wide. Beta and the placement timeout were not varied: the timeout
(84 million attempts per cell) only turns the stall into an error.

## Ethernet region

Only the RGMII registers were in `ethernet_top`, and the rest of the unit was placed at
the left edge below the links. The region now spans X41 to X85 and Y0 to Y23 above the
RGMII pins (X49 to X64 on the top edge) and reaches the first block RAM row (Y22). It holds
the whole unit except its core clock logic: flip-flops on the core clock, and LUTs whose
outputs reach only such flip-flops, stay free (430 cells, all in the register bridge, the
readout bridge and the readout FIFO). Two earlier versions were measured and dropped:

- With the whole unit in the region, the worst core paths of seeds 1 and 2 ran from the
  histogram controller through the readout bridge's core side by the pins and back (13.8
  and 12.4 ns, of which 12.2 and 10.4 ns routing).
- With the three crossing blocks wholly free, their eth_tx side drifted towards the core,
  and eth_tx missed on seeds 2, 3 and 4 (115.7, 123.8 and 124.0 MHz) on the path from the
  readout request into the bridge's hold enable (8.1 to 8.6 ns, 7.7 ns routing).

`flow/regions.py` prints the fill of each region per bel type, and in flip-flop tiles
counted by control set, and stops the run above 75%:

| Region | LUT and carry cells | Flip-flops | RAMW | EBR | FF tiles by control set |
|---|---|---|---|---|---|
| links_left | 6,616 / 13,104 (50%) | 6,019 / 13,104 (46%) | 55 / 1,638 | 8 / 34 | 816 / 1,638 (50%) |
| links_right | 7,602 / 13,104 (58%) | 6,718 / 13,104 (51%) | 55 / 1,638 | 8 / 32 | 904 / 1,638 (55%) |
| sram_left | 5 / 5,160 | 112 / 5,160 | 0 / 645 | 0 / 12 | 16 / 645 |
| sram_right | 5 / 5,160 | 112 / 5,160 | 0 / 645 | 0 / 10 | 16 / 645 |
| ethernet_top | 3,063 / 7,200 (43%) | 3,253 / 7,200 (45%) | 40 / 900 | 1 / 19 | 425 / 900 (47%) |

The Ethernet region leaves room for the 3,500 LUTs and 8 block RAMs that the
specification allots to the unit. Neither the links nor the Ethernet region holds a
multiplier cell.

## Hold

nextpnr 0.11.1 computes hold slack but prints it only as a list of violations
(`N Hold/min time violations (showing 10 worst paths)`), so a clean run has no hold line
at all. `tools/timing_summary.py` derives a hold slack per clock from the routed run: the
least arrival time that `--detailed-timing-report` gives for each clocked endpoint, less
that endpoint's hold time from the Trellis cell timing database of the speed grade (the
largest of its three figures). nextpnr models no clock skew for the ECP5 primary clocks,
so the figure is at zero skew. Arrivals launched by another clock are not told apart in
the report and are included, which can only lower the figure. The delay-line controls
of the input registers (`DIRECTION`, `LOADN`, `MOVE`) have no hold time in the database
and are taken as zero. An endpoint type without a hold time, a clock without endpoints
and any nextpnr hold line fail the summary. The worst derived hold slack of every run
below is +0.327 ns (core) and the least per clock +0.342 ns (link clocks) to +0.408 ns.

## Static placer

The static placer's placements of the fourth run's netlist did not route in an hour with
router1 or router2, with the shell regions or without them (records of the second run).
On the new netlist (seed 1, regions, router2) it gives 8 to 14% less wire than the heap placer
after refinement (448,574 against 485,109 to 521,401 for the heap placer on the same netlist), but strict legalisation adds 45%
(HPWL 342,116 to 494,909). Its global placement has no term for region constraints, and
its legaliser tests the region bel by bel in a search around the global spot without
clamping the search to the region, so the 30,000 constrained cells are piled onto the
nearest region edge. Router2's overuse fell to 798 wires at iteration 25 and then grew
again (4,263 at iteration 50, stopped). Its congestion map at iteration 49 puts 80% of
the overuse in four 16-tile squares: X48 to X63 by Y0 to Y15 (Ethernet, by the pins), and
X32 to X63 by Y32 to Y63 (the east edge of `links_left` and the merge tree). The run
without regions on the new netlist was stopped before routing for want of a slot, so
whether the regions alone make the difference on this netlist is open. No setting of the
static placer is exposed by nextpnr-ecp5 apart from the seed, so the flow keeps the heap
placer.

## Results

Fmax in MHz from each routed run, placement and routing times in seconds as nextpnr
reports them (wall clock, with the machine at a load of 11 to 28). Every run met hold
by the summary's figure, and nextpnr printed no hold violation.

| Netlist and regions | Seed | HeAP / of it legaliser / SA | Router1 | core | sram | eth_tx | eth_rx | link_left | link_right |
|---|---|---|---|---|---|---|---|---|---|
| fourth run (a663fbf) | 1, 2 | stalled over 35 min | - | - | - | - | - | - | - |
| fourth run (a663fbf) | 3 | 952 / 883 / 273 | 522 | 85.11 | 106.97 | 120.35 | 197.59 | 134.61 | 126.63 |
| minsrst, whole Ethernet unit in region | 1 | 759 / 598 / 205 | 620 | 72.43 | 120.99 | 143.06 | 208.51 | 142.98 | 116.90 |
| minsrst, whole Ethernet unit in region | 2 | 509 / 353 / 295 | 431 | 80.76 | 115.59 | 141.52 | 216.40 | 144.20 | 121.74 |
| minsrst, whole Ethernet unit in region | 3 | 794 / 619 / 230 | 678 | 74.48 | 118.98 | 151.42 | 195.89 | 142.47 | 124.84 |
| minsrst, whole Ethernet unit in region | 4 | 811 / 632 / 275 | 1,132 | 81.56 | 114.08 | 153.21 | 187.93 | 144.51 | 130.38 |
| minsrst, Ethernet crossings free | 1 | 1,425 / 1,015 / 360 | 518 | 85.98 | 119.27 | 142.21 | 211.33 | 131.58 | 132.36 |
| minsrst, Ethernet crossings free | 2 | 1,121 / 763 / 536 | 615 | 80.57 | 113.87 | 115.70 | 199.44 | 143.31 | 121.14 |
| minsrst, Ethernet crossings free | 3 | 1,431 / 1,170 / 346 | 566 | 88.23 | 116.71 | 123.84 | 191.98 | 138.05 | 130.43 |
| minsrst, Ethernet crossings free | 4 | 1,360 / 1,108 / 396 | 496 | 77.98 | 108.48 | 123.98 | 197.20 | 136.50 | 129.00 |
| minsrst, Ethernet core logic free (dbaff41) | 1 | 680 / 558 / 268 | 737 | 79.37 | 108.53 | 152.95 | 209.64 | 142.69 | 130.89 |
| minsrst, Ethernet core logic free (dbaff41) | 2 | 858 / 728 / 252 | 1,249 | 82.88 | 114.04 | 128.01 | 191.31 | 143.18 | 134.03 |
| minsrst, Ethernet core logic free (dbaff41) | 3 | 530 / 433 / 269 | 410 | 78.53 | 107.01 | 148.32 | 223.86 | 138.03 | 125.61 |
| minsrst, Ethernet core logic free (dbaff41) | 4 | 553 / 467 / 310 | 910 | 79.91 | 109.49 | 151.49 | 210.53 | 135.17 | 129.38 |

All twelve runs of the new netlist placed and routed, against two stalled seeds of four
before. The legaliser still takes most of the placement time, and some of its iterations
took 130 to 280 s, so contention for tiles by control set is not gone. With the Ethernet
unit by its pins, eth_tx passes on every seed where the unit's eth_tx side stays in the
region (128.0 to 153.2 MHz against 120.4 before). The core clock misses on every seed, now
on paths inside the core that move from seed to seed (the list-mode framer, the merge
root's ready, a core reset copy into the estimator, and the histogram controller's
handshake with the readout bridge). With the committed regions every clock but the core
passes on all four seeds. link_right passed there (125.6 to 134.0 MHz) but missed in four
earlier runs (116.9 to 124.8 MHz) through the comma search of lanes 4 and 5, whose logic
was placed up to 27 rows from its pins inside `links_right`.

## Failed, open or not run

- The core clock misses on every seed (78.0 to 88.2 MHz against 90, 78.5 to 82.9 with
  the committed regions).
- `make pnr` itself was not run: the four seeds ran with its commands by hand, side by
  side with the other runs, and the summaries were made with its `timing_summary.py`
  line.
- A higher `-minsrst` was synthesized once: at 32 it leaves 150 control sets but costs
  3,374 LUT4 (36,094), and was not placed.
- The static placer without regions on the new netlist, beta, and the placement timeout
  were not run. Hold slack is at zero clock skew, and paths between clocks and at the pins
  are still not timed by nextpnr.
- The gate-level smoke case passed on the new netlist (`make -C tb/top netlist`, 886
  checks); the full top-level regression was not rerun on it.
