# Both images laid out on the RTL of the last mends

Netlists: `make synth` of commit f868981, whose RTL is that of f92d37b, and for the
service image again of 5e8e3c8, which mends the delay sweep's register bus in a core
reset and leaves the clinical netlist the same file. Place and route: nextpnr-ecp5
0.11.1, heap placer, router1, `make -o synth -o lock-check pnr` and `pnr-service`, seeds
1 to 4 of each image, eight runs at once on 15 cores beside the sign-off simulations of
`runs/2026-12-22-signoff-2.md`. The shell is bound to the sites of `flow/shell_lock.tsv`,
which was made again (be1e5b4) because the link parser's mend is in the shell: the
clinical shell of 39ae571 was placed alone into its regions on seed 1 and all 31,688 shell
cells of both images were bound.

## Cause and change

The last round of `runs/2026-12-22-core-cuts.md` left three kinds of core path: the
conditioning lane's handshake with its merge lane, stage 4 of a conditioning lane (the
frame view's 32-bit boundary compare through the energy window into the item
register's clear), and the histogram unit's one core reset copy across the die. Two cuts
went into this netlist:

- Conditioning decides the boundary and the frame gate for the item that stage 4 will
  hold a cycle ahead, from the frame bus and that item's stamp on the coarse bits, so the
  32-bit compares leave the paths into `move` and the item register (39ae571). The lane
  testbench checks both registered decisions against the full compares in every cycle
  and fails on two planted wrong copies. Out of context (`make -C tb/cond timing SEEDS="1
  2"`) the sixteen lanes take 6,948 LUTs (3,108 logic, 3,840 carry) against a budget of
  7,200, and 9,663 flip-flops, at 130.9 and 129.4 MHz.
- The histogram unit takes twelve core reset copies from the top level, one per
  increment queue, per port, for the controller and for the `sram_in_reset` term
  (90dc130), and the frame controller's first-boundary stage, redundant since the merged
  stream is observed from registers, is removed (558fd02; 150.1, 146.4 and 147.1 MHz out
  of context against 134.8 to 149.8 with the stage).

A third cut, merge lane readies built only from the lane's own registers and selected in
conditioning by the item's kind, so that the handshake is one hop and the tree's pop no
longer reaches `move`, was written and then left out: the merge testbench failed on all
four seeds, partly because its directed phases offer items at the old turnover of every
second cycle, and one seed lost two singles that were not explained.

## Results

Clinical image, MHz after routing:

| Netlist | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 15343de (`runs/2026-12-22-core-cuts.md`) | 79.62 | 88.18 | 84.65 | 86.73 |
| f92d37b, core | 82.22 | 73.05 | 88.75 | 91.93 |

Seed 4 meets every clock, hold included (`tools/timing_summary.py`):

| Clock | Target (MHz) | Fmax (MHz) | Setup slack (ns) | Hold slack (ns) |
|---|---|---|---|---|
| core | 90 | 91.93 | +0.233 | +0.408 |
| sram | 100 | 119.32 | +1.619 | +0.408 |
| eth_tx | 125 | 165.56 | +1.960 | +0.408 |
| eth_rx | 125 | 209.25 | +3.221 | +0.409 |
| link_left | 125 | 164.99 | +1.939 | +0.342 |
| link_right | 125 | 157.53 | +1.652 | +0.342 |

On seeds 1 to 3 every clock but the core meets, hold included (sram 119.82, 117.84 and
121.07, eth_tx 165.18, 168.83 and 162.89, eth_rx 192.16, 199.80 and 185.74, link_left
167.70, 177.75 and 171.76, link_right 156.35, 157.83 and 160.88 MHz, hold +0.327 ns or
more). All three miss on a conditioning lane's energy window into its item register's
clear. Most of each path is routing, because the placer spread the window compare and
the clear logic over distant tiles (coordinates from the log):

```
seed 1  s4_energy (35,77) -> window compare (11,52)..(13,52) -> item clear (52,44) -> (52,65)
        12.16 ns, 9.50 ns routing
seed 2  s4_energy (12,50) -> window compare (21,2) -> (8,21)..(14,45) -> item clear (26,45) -> (48,45)
        13.69 ns, 11.39 ns routing
seed 3  frame_view (21,52) -> window compare (10,51)..(23,57) -> item clear (37,48)
        11.27 ns, 8.61 ns routing
```

The worst path of seed 4 (10.88 ns) is the frame controller's next boundary into the
merge books' boundary enable. The clinical image uses 53,501 of 83,640 LUT and carry
halves (64.0%), 46,078 flip-flops, 85 block RAMs and 16 multipliers. Router1 took 2,003
to 3,574 s. The clinical runs were made twice on the same netlist, and seeds 1, 3 and 4
gave the same figures both times.

Service image (the netlist of 5e8e3c8 is the one of record, f868981 the one before the
sweep's reset mend):

| Netlist | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| f868981, core | 65.90 | 73.63 | 72.40 | 66.93 |
| f868981, link_right | 153.73 | 128.47 | 133.39 | 139.76 |
| f868981, router1 time | 6,182 s | 4,842 s | 6,929 s | 5,303 s |
| 5e8e3c8, core | 67.88 | 67.65 | 61.82 | 63.33 |
| 5e8e3c8, link_right | 148.04 | 151.29 | 155.64 | 154.80 |
| 5e8e3c8, router1 time | 5,692 s | 5,365 s | 9,358 s | 11,188 s |

On every routed service seed every clock but the core meets, hold included. On
5e8e3c8: sram 106.61 to 117.43, eth_tx 165.89 to 170.44, eth_rx 162.02 to 198.97,
link_left 173.28 to 176.12 MHz, hold +0.327 ns or more. On f868981: sram 113.80 to
123.30, eth_tx 164.26 to 165.73, eth_rx 177.34 to 187.69, link_left 168.15 to
173.28 MHz. Each seed misses on the delay sweep analysis's tree
search, from `module_id` through the pair and level lookups of its partner into the
state register, 11.4 to 14.2 ns of it routing:

```
5e8e3c8 seed 1  module_id -> state, 14.73 ns, 12.18 ns routing
5e8e3c8 seed 2  module_id -> state, 14.78 ns, 12.59 ns routing
5e8e3c8 seed 3  module_id -> state, 16.18 ns, 14.16 ns routing
5e8e3c8 seed 4  module_id -> state, 15.79 ns, 13.24 ns routing
f868981 seed 2  module_id (20,31) -> (58,50) -> (8,18) .. partner_done (7,21) -> state (20,30)
                13.58 ns, 11.39 ns routing
f868981 seed 4  module_id -> degree clear, 14.94 ns, 13.18 ns routing
```

![clinical image, seed 4](2026-12-22-layout.png)

## Failed, open or not run

- The committed seed (1) misses the core clock, so the release's rule of the committed
  seed and one of three others is not met, although seed 4 meets every clock. The next
  cut is the energy window: its two compares can be decided a cycle ahead like the
  boundary, or the item's fields kept and only its kind changed, so that no compare
  reaches the register's clear.
- No service seed meets the core clock: 61.82 to 67.88 MHz on 5e8e3c8, and 65.90 to
  73.63 MHz on f868981, whose sweep differs only in two terms of its register bus. The
  worst path is the same on both, so the difference is probably placement. The
  analysis's tree search would need its partner lookups registered ahead of the state
  decision, which was not tried, and the sweep is already over its area budget.
- The service image's router needs 4,842 to 11,188 s, against 2,003 to 3,574 s for the
  clinical image. The service image uses 56,661 of 83,640 LUT and carry halves (67.7%),
  47,800 flip-flops, 89 block RAMs and 16 multipliers (5e8e3c8, seed 1).
- No ECO was used; every figure is from a full placement.
- The crossing bounds and interface budgets were not evaluated on these runs.
