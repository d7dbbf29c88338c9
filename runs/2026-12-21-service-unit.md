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
