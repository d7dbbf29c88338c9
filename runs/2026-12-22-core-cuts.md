# Core clock around the shell lock: register cuts at the long hops

Place and route: nextpnr-ecp5 0.11.1, heap placer, `flow/pnr.sh` with the shell bound to
the sites of `flow/shell_lock.tsv` of commit ffce99c, seeds 1 to 4 of both images side by
side, up to 16 jobs on 15 cores. Step E was run with the same script into folders of its
own (`flow/pnr.sh build/synth/clinical SEED build/pnr/E-clinical-sSEED`), because the runs
of step D still used the usual ones. The shell RTL did not change, so every netlist below
passes the lock check with all 31,627 shell cells bound. Each step changed only core RTL,
found from the worst core path of each routed seed of the step before (the log's critical
path report, read with its tile coordinates). Figures are MHz after routing.

## Cause

Around a shell placed alone, the core's worst paths were chains that cross from one unit
into another within a cycle, and the placement stretches them across the die: 75 to 80%
of every worst path below is routing. Every cut therefore puts a register at the start of
a long hop, beside its loads, with the protocol and the cycle of every visible event
unchanged.

| Step | Commit | Cut |
|---|---|---|
| A | 089b68e | conditioning gives the lane FIFO a registered ready (input spare); every conditioning and merge lane takes its own core reset copy |
| B | 76a6c52 | every register target takes its own address copy, so no decode is shared across the die; the histogram readout output gets a spare, so the Ethernet unit's ready reaches only its output registers |
| C | 2349cc5 | per-half outcome counts of coincidence taken a cycle after the close; the readout's chunk tag moves a cycle after the request |
| D | 3ae20a5 | the first frame boundary summed beside the merged item and scheduled a cycle later; the delay sweep analysis registers both candidate squares of its significance trial; the list-mode crossing increments each lane's read pointer from its own register |
| E | 15343de | the frame controller observes the merged stream a cycle late; the histogram controller takes its own core reset copy and sees the sram reset a cycle late; the list-mode crossing moves a lane's read pointer a cycle after its fetch |

## Results

Clinical image, core clock (target 90 MHz), and the worst core path:

| Step | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst paths |
|---|---|---|---|---|---|
| before (6b6853f, `runs/2026-12-21-shell-lock-2.md`) | 65.89 | 72.51 | 58.67 | 62.89 | merge lane ready through conditioning into the lane FIFO's read side, 13.8 to 17.1 ns |
| A | 71.78 | 83.77 | 76.95 | 77.47 | register decode shared between units (11.9 to 13.0 ns), readout ready from the Ethernet unit through the histogram controller into its ports (13.9 ns) |
| B | 82.77 | 89.07 | 85.45 | 84.19 | readout request acceptance behind the SRAM reset flags (11.2, 11.9 ns), per-half outcome count read-modify-write (11.7 ns), stage 4 of conditioning lane 8 (12.1 ns) |
| C | 87.09 | stopped | 80.13 | 87.95 | boundary schedule: the merged item's handshake selected an operand of an adder shared by the first boundary and the frame-length step (11.4 to 12.5 ns) |
| D | 84.95 | 78.50 | 74.00 | 79.52 | the merged stream's handshake into the frame controller's record enables (11.8, 12.6 ns), readout request acceptance behind the sram reset flags and a reset copy across the die (13.5 ns), stage 4 of conditioning lane 10 (12.7 ns) |
| E | 79.62 | 88.18 | 84.65 | 86.73 | the conditioning lane's handshake with its merge lane, which sits in the link region (11.3, 11.5 ns), stage 4 of conditioning lane 8 (11.8 ns), the histogram unit's one reset copy across the die into the estimator output's queue room (12.6 ns) |

On step B every other clock met on every seed but link_right on seed 2 (119.39 MHz), and
on step C on seed 4 (112.44 MHz), both on the list-mode crossing's read-pointer increment
behind the lane multiplexer (8.4 ns), and on step D on seed 1 (108.51 MHz), on the
crossing's fetch into the pointer enables (9.2 ns). Hold met on every routed seed
(+0.327 ns or more). From step B on, sram, eth_tx, eth_rx and link_left met on every seed
(at least 112.08, 157.36, 160.77 and 156.74 MHz).
Seed 2 of step C was stopped while routing (33,716 overused arcs after 1,951 s) when
step D started.

Service image:

| Netlist | Seed | core | link_right | Worst core path |
|---|---|---|---|---|
| A | 1 to 4 | | | every seed stopped in the heap legaliser: a free core flip-flop of a lane FIFO's read side or of the Ethernet register bridge found no site within 10,000 attempts |
| A, attempt limit removed | 1 | 79.21 | 108.78 | analysis: significance trial's square into the multiplier (12.6 ns) |
| A, attempt limit removed | 3 | 69.84 | 96.11 | analysis: solver's partner lookup (14.3 ns) |
| D | 3 | 74.21 | 153.30 | merge books: the joined lane's seed and open flags into the unjoined record's enable (13.5 ns) |

The legaliser's limit is meant to be the square of the cell count over eight, but the
product overflows a 32-bit integer at this size and leaves the floor of 10,000 attempts,
which grow the search radius to about 44 tiles. `flow/pnr.sh` now removes the limit
(`--placer-heap-cell-placement-timeout 0`). A cell placed within the limit is placed
alike, so the clinical runs are not changed by it. Seeds 2 and 4 of the service image on
netlist A were stopped while routing (65,517 and 16,549 overused arcs after about
4,600 s), and seeds 1, 2 and 4 on netlist D still had 43,778 to 137,009 overused arcs
after more than 3,000 s of routing when this record was written. On service seed 3 of
netlist D every clock but the core met, with sram 122.12, eth_tx 164.69, eth_rx 170.07
and link_left 170.50 MHz.

## Checks on the cuts

Each cut was run against its unit testbench before its place and route: conditioning 16
of 16 on four seeds with new checks of the registered ready and the spare (each seen to
fail on a faulty copy), merge, histogram (151), coincidence (46 of 46 on four seeds),
frame controller (115), list-mode (20 of 20 on four seeds) and delay sweep (the analysis
testbench checks at every significance trial that the loaded square is that of the
trial, 3,680 loads, and fails on a copy with the two squares swapped). `make test`
passed on 089b68e; `top_ci` passed on 76a6c52, 2349cc5 and 15343de.

The input spare costs conditioning area: `make -C tb/cond timing SEEDS="1 2"` on the
conditioning RTL of 089b68e gives 6,407 LUT4 (3,079 logic, 3,328 carry), 10,159
flip-flops, 32 EBR and 16 multipliers, and 144.91 and 145.12 MHz out of context against
the aim of 120 MHz. The budget is 7,200 LUTs.

On step E every other clock met on every seed, hold included:

| Seed | core | sram | eth_tx | eth_rx | link_left | link_right | Hold (ns) |
|---|---|---|---|---|---|---|---|
| 1 | 79.62 | 120.71 | 163.83 | 212.95 | 156.74 | 154.63 | +0.342 |
| 2 | 88.18 | 114.84 | 163.08 | 169.98 | 170.97 | 132.86 | +0.342 |
| 3 | 84.65 | 119.19 | 165.13 | 160.77 | 164.04 | 152.32 | +0.342 |
| 4 | 86.73 | 121.92 | 167.03 | 179.63 | 163.37 | 157.13 | +0.342 |

The worst path of seed 2, from the log:

```
conditioning.lanes[0].conditioning.item (35,56) -> merge lane 0 in_ready (18,11)    3.29 ns
  -> conditioning.lanes[0].conditioning.move (30,68)                                 3.34 ns
  -> item register clear (29,74)                                   11.34 ns, 9.76 ns routing
```

The merge lanes (red below) lie in the upper link regions, probably drawn there by their
receivers' newest times, and the conditioning lanes (orange) below them, so the two
halves of one handshake are 50 tiles apart.

![clinical image, seed 4, step E](2026-12-22-core-cuts.png)

## Failed, open or not run

- No seed meets the core clock. The best figures are 89.07 MHz (step B, seed 2) and
  88.18 MHz (step E, seed 2). Every round moved the worst path into another unit, and
  the remaining paths are spread the same way: a registered ready at the conditioning
  output would cut the handshake, at about 1,100 LUTs that the unit's budget of 7,200
  does not hold with its 6,407, and the histogram unit needs more than one reset copy.
- The service image was routed to the end on three seeds only (A seeds 1 and 3, D seed
  3), and its router did not finish within an hour on the others. No service run was
  made on the netlist of step E.
- The crossing bounds and interface budgets were not evaluated on these runs.
