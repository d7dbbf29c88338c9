# Shell lock from compact regions, and the shell regions on the released netlist

Netlists: `make synth` of commit 6b6853f, whose RTL is that of commit 22f90f6 (the mends
of the faults at the pins). Place and route: nextpnr-ecp5 0.11.1, heap placer,
`flow/pnr.sh` with the shell bound to the sites of `flow/shell_lock.tsv` of commit ffce99c.
Eight runs side by side (both images, seeds 1 to 4) on a machine also running the
top-level coverage, `make test` and the netlist smoke case, so the times are inflated.

## Cause and change

The first record of the lock (`runs/2026-12-21-shell-lock.md`) found the core estimated at
47 to 62 MHz around a lock whose shell, placed alone, spread over 3,900 of the 5,466 logic
tiles of its regions. The regions of `flow/shell.py` were therefore cut to about 70% of
their LUT sites (links 31 and 37 columns wide instead of 41, the Ethernet region 33
columns), and the lock was made again from the shell of 22f90f6 placed alone into them on
seed 1 (`flow/make_lock.py`, 31,627 sites, 380 cells of the shell units free). Both images
pass the lock check. The shell still fills its whole regions, now 3,677 tiles (the upper
left and right blocks and the Ethernet block at the top of the picture below).

## Results

Every run bound all 31,627 shell cells, placed, and went on to route. Estimates after
placement, in MHz:

| Image, seed | HeAP (s) | SA (s) | core | sram | link_left | link_right | eth_rx | eth_tx |
|---|---|---|---|---|---|---|---|---|
| clinical, 1 | 1,149 | 355 | 41.83 | 95.45 | 128.95 | 112.73 | 136.13 | 144.15 |
| clinical, 2 | 1,501 | 383 | 47.74 | 92.80 | 128.95 | 104.68 | 157.38 | 144.15 |
| clinical, 3 | 954 | 354 | 38.60 | 87.24 | 128.95 | 108.19 | 254.07 | 144.15 |
| clinical, 4 | 1,134 | 315 | 42.49 | 95.50 | 128.95 | 106.06 | 154.37 | 144.15 |
| service, 1 | 1,408 | 391 | 47.24 | 97.29 | 128.95 | 78.97 | 118.18 | 144.15 |
| service, 2 | 1,381 | 370 | 44.95 | 94.83 | 128.95 | 75.92 | 108.62 | 144.15 |
| service, 3 | 1,458 | 456 | 47.04 | 91.18 | 128.95 | 70.72 | 128.53 | 144.15 |
| service, 4 | 1,236 | 384 | 41.74 | 100.76 | 128.95 | 115.97 | 130.62 | 114.25 |

link_left is the same on every run of both images, since its paths lie in the locked
shell. The core is worse than around the first lock (38.6 to 47.7 MHz against 47 to 62),
so the shell's footprint is not what limits it. The router of the clinical runs needed
400,000 to 500,000 iterations to bring the overused arcs below 60,000, which points to the
core packed below the shell: the shell's tiles are closed to core flip-flops of other
control sets, and the shell's core-facing cells sit where the shell alone put them, not
where the core meets them.

Routed, clinical seed 3 (router1 3,375 s), from `tools/timing_summary.py`:

| Clock | Target (MHz) | Fmax (MHz) | Setup slack (ns) | Hold slack (ns) |
|---|---|---|---|---|
| core | 90 | 58.67 | -5.934 | +0.408 |
| sram | 100 | 118.78 | +1.581 | +0.408 |
| eth_tx | 125 | 164.28 | +1.913 | +0.408 |
| eth_rx | 125 | 209.51 | +3.227 | +0.409 |
| link_left | 125 | 171.44 | +2.167 | +0.342 |
| link_right | 125 | 147.41 | +1.216 | +0.342 |

Every clock but the core meets, hold included. The core path is a ready chain through
three units in one cycle, 17.05 ns with 15.21 ns of routing:

```
core_reset[4] (101,59) -> merge_tree.lanes[0].lane.load (24,27)
  -> conditioning.lanes[0].conditioning.output_free -> move (31,62)
  -> conditioning.lanes[0].conditioning.word_ready (8,23) -> lane_ready[0]
  -> link_bus[0].receiver.side.lane[0].rx.fifo.fifo.read_empty (18,7)
  -> storage_read (36,12) -> read_assembled.fetch_part CE (18,7)
```

The lane FIFO's read side is placed by its storage in the locked shell, the conditioning
lane and the merge lane far from it, and the FIFO's read enable waits on the merge lane's
load within the cycle. The cut is a register between the lane FIFO and conditioning (a
spare entry at the conditioning input, as at the merge output), so that the FIFO reads on
a registered ready. Around the regions of the sixth run the same chain was short because
the shell was placed next to the core.

![clinical image, seed 3](2026-12-21-shell-lock-2.png)

The other clinical seeds, routed the same way (the service runs were stopped after
placement to free the machine):

| Seed | Router1 (s) | core | sram | eth_tx | eth_rx | link_left | link_right | Hold (ns) | Core path |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 6,940 | 65.89 | 123.76 | 162.13 | 170.04 | 161.21 | 151.68 | +0.342 | `core_reset[4]` to lane 0's FIFO `fetch_part` CE, 15.18 ns |
| 2 | 3,496 | 72.51 | 122.77 | 165.32 | 195.35 | 164.96 | 147.45 | +0.342 | `core_reset[4]` to lane 0's FIFO storage CEB, 13.79 ns |
| 3 | 3,375 | 58.67 | 118.78 | 164.28 | 209.51 | 171.44 | 147.41 | +0.342 | above, 17.05 ns |
| 4 | 5,232 | 62.89 | 125.90 | 162.55 | 194.33 | 164.50 | 145.20 | +0.342 | `core_reset[4]` to lane 15's FIFO `fetch_active`, 15.90 ns |

On every routed seed the core's worst path is the same ready chain from the merge lane
through conditioning into a lane FIFO's read side, and every other clock meets with hold.


The shell regions were also tried once more on the released netlist, the full clinical
image placed with the original regions and no lock, for a lock taken from a full
placement: seeds 1 to 6 with routing and 7 to 14 placement only. None of the fourteen
finished the heap placer's first iteration in 13 to 16 minutes, and they were stopped.

## Closure attempts so far

| Attempt | Shell | Runs | Core (MHz) |
|---|---|---|---|
| shell regions, flat netlist of 29081fb | placed with the core | 1 of 4 placed | 90.44 routed, every clock met (`runs/2026-12-21-clinical-pnr-6.md`) |
| shell regions, released netlist | placed with the core | 0 of 14 placed | - |
| lock of the shell alone, core clock logic locked | alone, regions of 41 columns | 3 placed | 43 to 52 estimated |
| lock of the shell alone, core clock logic free | alone, regions of 41 columns | 2 placed | 47 and 62 estimated |
| lock of the shell alone, compact regions | alone, regions of 31 and 37 columns | 8 of 8 placed | 38.6 to 47.7 estimated |

## Failed, open or not run

- No run meets the core clock, and none of the service image has met any clock but
  link_left and eth_tx. The lock places on every seed, so the flow no longer stalls, but
  a shell placed without the core cannot know where the core meets it.
- What the next attempt needs is a shell placement made with the core present: a full
  placement whose shell sites are then locked for both images. With nextpnr 0.11.1 that
  full placement stalls in the heap legaliser whenever the shell is held in regions.
- Hold, the crossing bounds and the interface budgets were not evaluated on these runs.
