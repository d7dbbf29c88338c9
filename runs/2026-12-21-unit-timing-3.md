# Unit out-of-context timing after the timing rework

Same method as `runs/2026-12-20-unit-area-timing-2.md`: each unit synthesized alone with
`synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --out-of-context` on
seeds 1 to 4 side by side, against a target a third faster than its clock. Area is
TRELLIS_COMB after packing. The figures come from the working trees that became the
commits named in each row, on the shared machine.

| Unit | Commit | Aim (MHz) | Seeds 1 / 2 / 3 / 4 (MHz) | Before | Area (budget) |
|---|---|---|---|---|---|
| 8 link receivers | 64138c9 | 167 | 168.1 / 172.9 / 174.9 / 174.1 | 148.8 / 149.5 / 139.8 / 152.5 | 7,130 (5,600) |
| merge | 8b08733 | 120 | 126.6 / 129.8 / 116.9 / 130.4 | 109.1 / 93.7 / 96.2 / 107.1 | 5,801 (6,000) |
| estimator | 1019293 | 120 | 101.7 / 106.5 / 115.3 / 102.0 | 94.4 / 90.6 / 96.0 / 86.0 | 6,615 (6,500) |
| coincidence, heap placer | ae26b33 | 120 | 122.7 / 135.9 / 145.4 / 143.7 | 73.4 / 74.9 / 74.9 / 74.0 | 1,743 (5,000), 8 EBR (4) |
| coincidence, static placer | ae26b33 | 120 | 141.5 / 137.0 / 136.7 / 141.8 | 75.7 on seed 2, others did not converge | |
| list-mode output, core | 4f34c36 | 120 | 139.4 / 135.8 / 139.1 / 140.5 | 144.5 / 132.3 / 144.9 / 131.9 | 2,419 (2,500) |
| list-mode output, lane | 4f34c36 | 167 | 172.6 / 176.9 / 176.1 / 169.1 | 175.6 / 166.1 / 166.7 / 180.6 | |
| histogram unit, sram | d09b4ef | 133 | 133.7 / 143.6 / 119.6 / 137.5 | 142.2 / 138.2 / 124.4 / 142.2 | 7,233 (9,600) |
| histogram unit, core | d09b4ef | 120 | 126.5 / 135.9 / 126.1 / 114.3 | 126.6 / 132.7 / 131.8 / 134.9 | |

The coincidence figures before the change were taken with the 4,096-entry opener queue,
whose block RAM output fed the upper-bit restore's carry chain in the same cycle. The
same path limited the core clock of the first routed image (71.4 MHz,
`runs/2026-12-21-clinical-pnr-2.md`).

## Causes of the remaining misses

- Estimator: the evaluate decision feeds the advance of the opener registers, about
  100 bits of clock enable, in one cycle; 7.6 ns of the path is routing.
- Merge, seed 3: the pop chain from the books' complete request through the output
  accept into node 3's enable, 6.9 ns of routing.
- Histogram unit: the async FIFO read side and the fence accept of `hist_control`,
  neither touched by the ten-cycle schedule.
- Link receivers: area only; the clock is met on all four seeds.

## Not run

The frame controller was timed on seed 1 only (133.7 MHz against 120), and the
conditioning lanes and monitors were not timed again.
