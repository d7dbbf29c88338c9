# Service unit: first build of the delay sweep

The delay sweep, peak finder and offset solver were written to the specification's
*Delay sweep* section and placed in `pet_top` by `IMAGE`. This record holds the first
figures of the unit and of the synthesized service image, from the working tree of
commit 5142791.

## Unit testbench

`make -C tb/sweep test` runs the solver reference check and eight random streams of
about 2,700 singles each (near 64 M singles/s in data time, equal stamps, gaps longer
than a dwell), within the specification's limits (step 32 to 512, dwell 1,250 to 2,500
ticks). Every bin is compared with a direct evaluation of the sweep rule.

    stream seed 1: 1343 passed, 0 failed
    ...
    stream seed 8: 1195 passed, 0 failed
    3000 pair sets: at most 562 sweeps, rounded delays within 1 fine units of the double-precision solve

The check failed before the window fix: the slot ring compared its places in five bits,
so every slot behind the wrap read as empty and its pairs were lost (seed 3, 226 of 455
checks failed). Runs with dwells of 14 to 400 ticks, far below the limit, lost singles
to the full live queue (906 of 2,692 on one seed), and the loss counter showed each one.

## Out of context

`make -C tb/sweep timing FREQ=120 TIMING_SEEDS="1 2"`:

    seed 1: Max frequency for clock 'clock': 67.96 MHz (FAIL at 120.00 MHz)
    seed 2: Max frequency for clock 'clock': 67.67 MHz (FAIL at 120.00 MHz)
    Total LUT4s: 10023/83640, DP16KD: 20, MULT18X18D: 0, TRELLIS_FF: 4907

| Figure | Budget or aim | Measured |
|---|---|---|
| LUT4 | 6,500 (estimate 4,500) | 10,023 |
| EBR | 20 | 20 |
| Multipliers | 0 | 0 |
| Fmax | 90 MHz, aim 120 | 68.0, 67.7 |

The worst path runs from the prefetch queue's head through the due compare, the enter
and match decisions and the live single's hand-over into the step tracker, 3.4 ns of
logic and 11.3 ns of routing. Those decisions must be registered a cycle ahead before
the unit meets 90 MHz. The area is over the row's budget and was not analysed further.

## Service image

`flow/synth.sh 1 3 build/synth/service` followed by the pack step of `make pack`:
35,299 LUT4, 6,452 CCU2C, 398 TRELLIS_DPR16X4, 45,673 TRELLIS_FF, 89 DP16KD and
16 MULT18X18D. The image packs and `tools/io_check.py` finds every port with its pin
and I/O standard.

## Not run

Place and route of the service image, the top-level service cases, the analysis engine
(peak finder and solver in RTL) in any testbench, and the clinical `make test` as a
whole. The clinical short top-level case `top_ci` passed on commit 6c486ad (15,691
checks).

# Rework to the core clock and the area row

The unit was reworked on branch `svcdesign` up to commit 7cf6daf. The figures below are
from that commit's tree.

## Cause and fix

Area. `make -C tb/sweep area` (hierarchy kept) showed the engine at 4,819 LUT4 and the
analysis at 3,042. In the analysis, `x` sat in 576 registers behind three 16-way
multiplexers. It now sits in LUT RAM with one read port that the solver takes only
while no register read is in progress, and the connectivity pass writes it to zero. In
the engine, every window slot was compared with both bounds, and the head slot was read
through a 32-bit multiplexer for the leave decision. The slots are in time order, so a
slot after `upper` can only have entered for the next live single: it is now marked
when it enters, and only the comparison with `lower` remains, which also gives the
leave decision. The live singles are read straight into the step tracker against credit
in a LUT RAM bounded queue, which removed the four-entry register queue in front of the
tracker. One division with the quotient reduced modulo `count` as its bits appear
replaces the second division, and the dwell arithmetic shares one adder over three
cycles. Smaller savings came from the offset copies in LUT RAM, the prefetch queue in
LUT RAM behind a candidate register, 15-bit line pointers, and narrower rounding, range
and peak compares in the analysis.

Clock. The first path (prefetch head, due compare, enter and match decisions, step
tracker) was cut by the credit scheme, which leaves the tracker with no dependence on the
match. The paths that followed were cut one at a time: the fence offered from registers
with retirements counted a cycle late, the emitter split into a pick stage and a
registered bin, the idle flag and the counters' event strobes registered, the window
overflow decided from a registered full-and-held flag, `next_same` and `window_current`
kept as registers, and the bounded count and chunk end formed from registers and only
selected by the handshakes of the cycle. Each step was checked with the stream
testbench before its timing run.

## Results

`make -C tb/sweep timing FREQ=120 TIMING_SEEDS="1 2"`:

    seed 1: ERROR: Max frequency for clock 'clock': 100.56 MHz (FAIL at 120.00 MHz)
    seed 2: ERROR: Max frequency for clock 'clock': 112.33 MHz (FAIL at 120.00 MHz)
      Total LUT4s:      6488/83640     7%
      DP16KD:      20/    208     9%

| Figure | Budget or aim | First build | Reworked |
|---|---|---|---|
| LUT4 (flat, placed) | 6,500 | 10,023 | 6,488 |
| EBR | 20 | 20 | 20 |
| Registers | | 4,907 | 3,690 |
| Fmax seed 1 | 90, aim 120 MHz | 67.96 | 100.56 |
| Fmax seed 2 | 90, aim 120 MHz | 67.67 | 112.33 |
| Solver sweep, 15 modules | | 961 cycles | 946 cycles |

The aim of 120 MHz is not reached. The worst path on seed 1 runs from the window's
candidate register through the comparison with the next single's `upper`, the enter
decision and the candidate's pop into the prefetch queue's count (9.94 ns, of which
2.18 ns is the routed pop). On seed 2 it runs from the line search's probe arithmetic
into the line's 16 block RAMs and their output multiplexer (8.90 ns). Both are single
decisions per cycle that the throughput rule needs; a further step would compare the
queue's second entry a cycle ahead, at about 100 LUT4 that the row no longer has.

`make -C tb/sweep area` (hierarchy kept, 6,561 in all): engine 2,922, its divider 129,
analysis 1,450, registers and counters 1,102, input skid 90, bank queues 592, output
198, arbiter 78.

`make -C tb/sweep test` passes: the solver reference, eight streams (for example seed 1
with 1,273 checks and seed 4 with 1,281, all with 0 failed), and four analysis runs:

    analysis mixed full: 577 passed, 0 failed
    analysis mixed reset: 856 passed, 0 failed
    analysis mixed acknowledge: 573 passed, 0 failed
    analysis chain full: 577 passed, 0 failed
      full half 0: 1025550 cycles, of which the solve took 968731 for 1024 sweeps

The analysis runs read both halves of generated histograms (count 300, so every sign
takes two requests) through a readout model that also serves random Ethernet readouts,
and compare every peak, count, delta, solved offset, status, delay, `x` and offset copy
with the rules evaluated by `tb/sweep/analysis_cases.py` on `solver_reference.py`. They
found three faults in the first build, each fixed: the module status read as a bit
mask instead of the code of the interface, and a cut analysis changed the module status,
which followed the pairs being read, and the offset copies, which were taken when the
analysis started. The streams now include
gaps of several dwells, which make the division pass `count`; a tracker without the
reduction fails seven of eight seeds, and a window without the beyond marks fails two of
three. The first build passes the new streams as well.

`make lint` passes for both images, and `make -C tb/top ci` (clinical, with Verilator
at three jobs) passes with 15,691 checks. `flow/synth.sh 1 3 build/synth/service`:
32,358 LUT4, 6,048 CCU2C, 437 TRELLIS_DPR16X4, 44,456 TRELLIS_FF, 89 DP16KD and 16
MULT18X18D, against 35,299, 6,452, 398, 45,673, 89 and 16 before. `tools/io_check.py`
finds every port with its pin and I/O standard, and the image packs
(`nextpnr-ecp5 --pack-only`).

## Not run or not covered

The 120 MHz aim is missed on both seeds. Place and route of the service image and the
top-level service cases were not run. The unit testbenches do not exercise frame
boundaries and fences, window overflows (the reference does not model drops), an sram
reset, a board reset of the offset copies, or a core reset during the solve, which
leaves the solved words partly updated as the interface now says.
