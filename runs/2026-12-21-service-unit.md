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

# Analysis rules on the reworked unit, and the faults of the top-level service cases

The revised analysis rules of the service review (significance test, half logs with the
offsets in effect, exposure check, tree start from a reference module, published results)
were merged onto the reworked unit. The figures below are from the tree of the last commit
of this record.

## Merge

The rules were kept as the specification states them, on the reworked structure: the
delays `x` and the offset copies sit in LUT RAM of two banks like the peak store, the
work bank cleared and its offsets taken from the half's log in the 16 cycles after the
start, and the publication switches the banks. One in-place restoring divider of 48 by 44
bits serves the solver and the exposure check. The register words take one stage more than
before, as in the reworked unit. The analysis testbench of the rules replaces the one of
the first rules, whose expected words no longer hold.

## Faults and fixes

Live queue full inside the guaranteed envelope. An entry could enter the window only up
to the `upper` of the live single in the match stage or of the next one, so at any delay
above a few hundred fine units the Poisson number of entries between two live singles held
the match for a cycle each beyond the first. A cycle count gives 1.37 cycles per live
single and 1.44 with the step searches, against 1.41 at 64 M/s and 90 MHz. The new steady
runs of the unit testbench (200,000 singles at 64 M/s at data time) reproduced it: at
step 16, dwell 1,250 and count 32 the live queue reached 512 and 97 to 211 singles were
lost on four seeds. Entries now enter up to 2^12 fine units ahead of the match, and each
slot's beyond mark is kept by a 14-bit compare with the new `upper` at every live single.

Sweep losses not flagging the half. A loss marked the frame controller's record invalid
but not the histogram header that the analysis reads. Each half log now has a lost bit,
set by a loss while the half is open. A new check of the analysis testbench overflows the
live queue with 520 singles of one time while the half is open and reads result 4, flag
invalid and module status 6. Without the bit it read result 1 and a module status other than 6 (2 checks
failed).

Lost increments. The steady runs with a fifth of the singles in true pairs 0 to 12 fine
units apart make the first sweep RTL (commit 6c486ad) read 109 and 76 bins low with no
drop counted, and the present unit none. The short top-level service case
(`make -C tb/top IMAGE=1 case CASE=top_service_ci`), run on the merged RTL before the
look-ahead with the top-level testbench that came with the merge, read its 896 sweep bins
equal to the model (0 differ). Its 53 failed checks are the analysis words, which that
testbench still reads in the layout of the first rules.

Solved modules reading status 1. The analysis testbench reads status 0 for every solved
module of its clean case. The first RTL had returned a bit mask.

Timing. The merged analysis held the unit at 76.7 and 76.3 MHz on two paths: the 90-bit
square compare into the next multiplier load, and the partner's pair index into the
128-to-1 multiplexer of the used pairs. The excess and the square compare are registered,
with a wait of one cycle after each product, the partner's flags are taken in its wait
state, the emitter keeps its pending mask's empty and last flags in registers, and the
multiplier bit is taken a cycle ahead of the product adder.

## Results

    $ make -C tb/sweep test
    stream seed 1: 1273 passed, 0 failed   ... seed 8: 1031 passed, 0 failed
    steady 0:16:32: 3966 passed, 0 failed, live queue peak 63
    steady 100000:512:32: 7176 passed, 0 failed, live queue peak 62
    steady 2000000:16:32: 3800 passed, 0 failed, live queue peak 62
    steady 0:512:64: 14344 passed, 0 failed, live queue peak 64
    steady 0:16:8:pairs: 1738 passed, 0 failed, live queue peak 56
    steady 100:32:8:pairs: 1800 passed, 0 failed, live queue peak 55
    steady 0:512:64:single:5: 22536 passed, 0 failed, live queue peak 103
    steady 100:512:32:pairs:5: 11272 passed, 0 failed, live queue peak 130
    steady 0:16:32:resets: 2451 passed, 0 failed, live queue peak 65
    4765 passed, 0 failed        (analysis, 13 cases and the lost-singles check)
    3000 random pair sets: at most 219 sweeps, ...

    $ make -C tb/sweep timing FREQ=120 TIMING_SEEDS="1 2"
    seed 1: ERROR: Max frequency for clock 'clock': 95.17 MHz (FAIL at 120.00 MHz)
    seed 2: ERROR: Max frequency for clock 'clock': 96.28 MHz (FAIL at 120.00 MHz)
      Total LUT4s:      9778/83640    11%
      DP16KD:      20/    208     9%

| Figure | Budget or aim | Reworked | Merged, first timing run | Now |
|---|---|---|---|---|
| LUT4 (flat, placed) | 6,500 | 6,488 | 9,773 | 9,778 |
| EBR | 20 | 20 | 20 | 20 |
| Registers | | 3,690 | 5,658 | 5,710 |
| Fmax seed 1 | 90, aim 120 MHz | 100.56 | 76.72 | 95.17 |
| Fmax seed 2 | 90, aim 120 MHz | 112.33 | 76.28 | 96.28 |
| Live queue peak, step 16, 64 M/s | 512 entries | 512, singles lost | | 63 |

`make -C tb/sweep area`: engine 3,260, its divider 129, analysis 4,479, registers and
counters 1,071, skid 90, bank queues 592, output 198, arbiter 78 (9,897 in all). The
engine grew by 325 with the look-ahead. Runs of the analysis alone with single features
removed attribute about 1,190 LUT4 to the significance test, 440 to the copy of the
logged offsets, 340 to the per-cycle offset compare, 210 to the half log copy and 315 to
the register word multiplexer.

Service image, `flow/synth.sh 1 3 build/synth/service`: 35,247 LUT4, 6,486 CCU2C, 446
TRELLIS_DPR16X4, 46,730 TRELLIS_FF, 89 DP16KD and 16 MULT18X18D, against 32,358, 6,048,
437, 44,456, 89 and 16 for the reworked unit. `tools/io_check.py` finds every port with
its pin and I/O standard, and the image packs (`nextpnr-ecp5 --pack-only`, 50,895 LUT4
of 83,640). `make lint` passes for both images.

Top level, with the testbench, model and cases of the revised rules taken from their
branch into the build folder and the RTL of this tree (`make -C <that tree>/tb/top
IMAGE=1 case CASE=<case> RTL_DIR=rtl`, one seed each):

| Case | Passed | Failed | Sweep bins against the model | Peaks and solver |
|---|---|---|---|---|
| `top_service_ci` | 81,060 | 0 | 896 and 896 equal | frames 0 and 1 equal |
| `top_service_recovery` | 86,501 | 0 | 3,584 and 3,584 equal | frames 0 and 1 equal |
| `top_service_reset_sram` | 37,587 | 0 | frame 1's 896 equal | frames 0 and 1 equal |
| `top_service_settings_write` | 43,126 | 0 | 896 and 896 equal | frames 0 and 1 equal |
| `top_service_reset_core` | 33,410 | 1 | | frame 0 equal |

In `top_service_ci` every module of frame 1 is recovered within 0.39 step of its planted
offset. The failed check of `top_service_reset_core` is `frames_read >= 2`: the read of
half 0 over Ethernet ends after the commit time of frame 1's end, frame 1 is extended,
and the case ends with that boundary armed, so whether frame 1 reads invalid after the
nine core resets was not observed. The other service cases (link rejoin, slow host,
link, Ethernet resets and the loop) were not run, nor the clinical top-level cases after
the merge of `main`. These cases run at lower single rates than the 64 M/s of the
steady unit runs.

## Not met, not run or not covered

The unit is 3,278 LUT4 over its row, and the rules cannot be cut to fit. Logging the
offsets into LUT RAM from one snapshot register over the 16 cycles after the commit saved
130 LUT4 of the analysis, but a second commit within those cycles cut the copy short, and
the analysis testbench, whose commits are 10 cycles apart, failed 32 words of its first
case, so it was not kept. Scanning the offsets one module per cycle for the change marks
would save about 300 more, at a detection delay of up to 16 cycles that the rules do not
allow now. The significance test would need a narrower multiplier to shrink. The 120 MHz aim is
missed on both seeds, by the analysis state register's enables on seed 1 and the
candidate's due compare into the beyond marks on seed 2.

With two thirds of the singles in true pairs at `nfov = 5` and step 512, two of eight
steady runs still filled the live queue and lost 83 and 104 singles, so the guarantee
holds for the pair fraction of the review's mix (a fifth) and not beyond it.

The frame after nine core resets reading invalid was not reproduced: the unit passes a
steady run with nine core resets in a row and a register read in the first cycle after
each (no loss pulse, every later bin exact), and the top-level case did not reach the
read of frame 1 (above). The frame controller and the histogram unit, which set the
invalid flags on a core reset, were not examined further.

The analysis testbench does not exercise a commit of the analysed half during an
analysis, nor an offset change within the 16 cycles after the start. The cause of the
lost increments in the first RTL was not isolated.
