# Unit area and out-of-context timing after the area rework

The first full place and route (`runs/2026-12-20-clinical-pnr-1.md`) stopped at 79% of the
LUT sites. The link receivers, conditioning, the merge and the list-mode output were
rebuilt for area, and several units were changed for faults that the top-level
testbench found. Each unit was then synthesized alone (`synth_ecp5 -nowidelut`) and
placed and routed with `nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8
--placer static` on seeds 1 to 4 side by side. The aim is a third faster than the
unit's clock. Area is TRELLIS_COMB after packing (LUT4 plus two per CCU2C). The figures
come from the working trees that became commits c403f33 (link), b9c069c (conditioning,
monitors), 93321e2 (histogram), ff09d49 (coincidence, estimator), de3b4ea (list mode,
Ethernet) and 4de0e9d (merge). The commands are the `timing` or `ooc` targets of each
unit's testbench Makefile.

## Area

| Unit | Budget (LUT / RAM) | Before | After | RAM after |
|---|---|---|---|---|
| 8 link receivers, one side | 5,600 / 8 | 11,060 | 7,762 | 8 EBR, 57 RAMW |
| 16 conditioning lanes | 7,200 / 32 | 9,565 | 5,485 | 32 EBR, 16 MULT18X18D |
| monitors | 2,500 / 2 | not built | 1,766 | 2 EBR |
| merge | 6,000 / 8 | 11,478 | 6,364 | 3 EBR, 16 RAMW |
| coincidence | 5,000 / 4 | 1,043 | 1,660 | 8 EBR |
| list-mode output | 2,500 / 8 | 4,057 | 2,369 | 6 EBR |
| Ethernet | 3,500 / 8 | 3,320 | 3,409 | 1 EBR |
| histogram unit (8 banks, 2 ports) | 9,600 / 32 | 6,832 | 7,109 | none |

The link receivers share one phase-tracking engine and one counter store per side. Of
the 970 LUTs per link, about 680 are per link (lane FIFO 167, probe window 127) and the
rest is the shared engine (654 per side), counter store (721) and register bridge (290).
The coincidence unit grew by its opener queue of 4,096 entries, which holds the openers
that arrive while the estimator passes the singles released by a large delay decrease.
It uses 8 EBR against a budget of 4.

## Timing

| Unit | Aim (MHz) | Seeds 1 / 2 / 3 / 4 (MHz) | Before | Verdict |
|---|---|---|---|---|
| 8 link receivers, link clock | 167 | 148.8 / 149.5 / 139.8 / 152.5 | 136.3 / 146.8 / 143.1 / 156.1 | missed |
| 16 conditioning lanes | 120 | 134 to 149 | 126.4 (one seed) | met |
| monitors | 120 | 161 to 167 | | met |
| merge | 120 | 109.1 / 93.7 / 96.2 / 107.1 | 118 to 123 | missed (meets 90) |
| estimator | 120 | 91.3 / 95.8 / 90.1 / 97.8 | 93.9 / 96.7 / 96.1 / 98.4 | missed (meets 90) |
| histogram unit, sram clock | 133 | 142.2 / 138.2 / 124.4 / 142.2 | 118.8 / 121.5 / 133.7 / 117.2 | met on 3 of 4 |
| histogram unit, core clock | 120 | 126.6 / 132.7 / 131.8 / 134.9 | 117.2 / 114.7 / 119.3 / 108.6 | met |
| list-mode output, core clock | 120 | 144.5 / 132.3 / 144.9 / 131.9 | 136.9 to 140.4 | met |
| list-mode output, lane clock | 167 | 175.6 / 166.1 / 166.7 / 180.6 | 216.7 to 220.5 (serializer alone) | met on 2 of 4 |
| Ethernet transmit | 167 | 173.9 / 173.9 / 168.0 / 172.8 | 165.4 / 169.7 / 167.6 / 170.1 | met |
| Ethernet receive | 167 | 227.8 / 227.9 / 227.0 / 243.1 | 249.2 / 220.3 / 240.0 / 247.7 | met |

Critical paths and causes:

- Link receivers: the register bridge's 8:1 status multiplexer, mostly routing. The
  decoder and tracker paths left the top of the list once they were pipelined.
- Merge: the per-lane rejoin state looked up at the root (root item, 16-way lookup, pop).
  The area rework moved the rejoin check from the lanes to the root, and this lookup is
  its cost.
- Estimator: the loop from the comparison slots through the clear decision and the
  opener queue pop to the load of the next opener. A look-ahead that registered the
  evaluation inputs moved the limit to the delay-line release compare and did not gain.
- Histogram unit, seed 3 on the sram clock: the read side of increment queue 7 in
  `rtl/common/async_fifo.sv`.
- List-mode lane clock: block RAM clock-to-output (4.26 ns, yosys maps the RAM without
  its output register) and the six-bit code-table lookup.

## Not run

The frame controller and the coincidence unit were not timed again after their changes.
