# Service image at the top level against the reference model

Runs: `make refmodel-test` and `make -C refmodel test-planted cross`, `make -C tests/stats`
with `stats_check short|long tests/cases/stats_sweep.cfg`, `make -C tb/top IMAGE=1
service-ci`, every other service case with `make -C tb/top IMAGE=1 run CASES=...` two at a
time, and `make -C tb/top service-loop`. The RTL is that of the sweep with the revised
analysis rules (merge commit 5b8431b, analysis merge 0c7c2e3), with the testbench, model and
cases of this branch. The testbench drives `pet_top` with `IMAGE = 1` at its pins, reads
every used sweep bin of each readable half over Ethernet, has the sweep analyse the half,
and compares every bin, peak and solver word with the model run in the same process.

## Model

The model's analysis now follows the revised rules of the specification (*Delay sweep*,
*Frames and fences*, *Peak finder* and *Offset solver*). A peak is valid only when it
passes the significance test on the pair's own bins, and the peak word carries the
observed significance. Each frame has a half log. Frame 0 keeps the log of the board
reset (default settings, no frame start, interrupted), and every later frame logs the run's
settings, its start boundary and the offsets in effect. The analysis checks for whole step
cycles, ends with result 4 on an invalid, interrupted or unequally exposed half, and reports
the four flags. The solver starts from the breadth-first tree at the reference module in
partner order, leaves out the pairs of a module whose offset changed, stops after 4,096
sweeps and gives statuses 5 and 6. The double-precision least-squares solve is kept beside
it as the accuracy check.

| Test | Result |
|---|---|
| `refmodel` unit tests | 32 passed, each failing on its planted input (`test-planted`: 0 passed, 32 failed) |
| significance test | 8 counts over an empty pair give exactly z = 8, 7 counts do not |
| tree start | module 13 starts from module 8 of round 1, not from module 5 reached in the same round |
| review chain at 30,000, 33,661 and 196,608 fine units | one sweep each, x exact |
| integer against double, 3,000 random sets, random reference | x within 0.504 fine units, rounded delay within 1.000 (tolerance 1 and 1.5), at most 244 sweeps |
| `make -C refmodel cross`, against `tb/sweep/solver_reference.py` | 2,000 pair sets (at most 414 sweeps) and 2,000 pair histograms, every word equal; the planted run fails 2 of 400 |

The rounded delay was previously held to 1 fine unit of the double solve. With a random
reference the worst case reaches 1.000, so the test states 1.5, the rounding of half a unit
added to the tolerance of x.

The sweep statistics run is one frame, which the hardware would flag as frame 0, so the
check now solves the frame's bins as a clean half of the run's settings. At 10 ms, 52 of 56
pairs passed z = 8 and the check that every pair is used failed, so its short run is now
40 ms, where every pair passes with an observed significance of 15.

| Run | Checks | Worst recovery error | Integer against double |
|---|---|---|---|
| `stats_sweep` short (40 ms) | 20 passed | 5.6 units (0.35 step) | 0.036 fine units |
| `stats_sweep` long (1 s) | 20 passed | 5.8 units (0.36 step) | 0.036 fine units |

## Cases

Frame 0 has no logged start, so it is always flagged and the recovery and loop checks now
use frame 1. Every frame length is a whole number of `count` x `dwell` cycles (10,000 ticks
at 8 steps, 40,000 at 32). A boundary commits only when the other half is free, that is read, analysed, acknowledged
and cleared, some 2 ms after its own boundary, so the next boundary is usually skipped and
frame 1 runs over two or three frame lengths. Such a frame stays whole.
`top_service_ci`, `top_service_loop` and `top_service_recovery` have frames of 200,000
ticks from origin 0, so frame 1 spans 40 cycles (10 at 32 steps) after the extension.
The others keep their layout with frames of 120,000 ticks (12 cycles), and
`top_service_reset_core` runs 5.1 ms, because its frame 1 reaches the fifth boundary.

At the old mix of 3.2 M singles/s and 6.4 M pairs/s, a 1 to 2 ms frame at 8 steps left 20
to 40 of the 49 planted pairs below z = 8. The three cases above therefore take four fifths
of their singles in pairs (0.8 M singles/s and 25.6 M pairs/s), at the same 64 M singles/s.
Longer frames would do the same at several times the simulation time. The testbench now
reads the analysis words after the acknowledge, which spares the next boundary some 270
register reads.

## Top-level result

Every case but `top_service_recovery` now passes bit for bit, bins, peaks and solver words
of both halves. Frame 0 ends with result 4 in every case (no logged start, and the
interrupted bit of the board reset), and frame 1 with result 1 where its half is valid. A half that the headers
report invalid is compared with the analysis of the bins read at its pins.

| Case | Passed | Failed | Halves (flags) | Results | Sweep bins differing | Worst recovery |
|---|---|---|---|---|---|---|
| `top_service_ci` (`service-ci`) | 81,060 | 0 | 2 (5, 5) | 4, 1 | 0 of 1,792 | 0.66 step |
| `top_service_recovery` | 86,125 | 53 | 2 (5, 5) | 4, 1 | 295 of 7,168 | 0.41 step |
| `top_service_link_rejoin` | 42,801 | 0 | 2 (5, 5) | 4, 1 | 0 of 1,792 | |
| `top_service_settings_write` | 43,126 | 0 | 2 (5, 5) | 4, 1 | 0 of 1,792 | |
| `top_service_slow_ack` | 52,469 | 0 | 2 (5, 5) | 4, 1 | 0 of 1,792 | |
| `top_service_reset_link_left` | 37,372 | 0 | 2 (5, 5) | 4, 1 | 0 of 1,792 | |
| `top_service_reset_link_right` | 37,272 | 0 | 2 (5, 5) | 4, 1 | 0 of 1,792 | |
| `top_service_reset_core` | 42,419 | 0 | 2 (7, 7) | 4, 4 | both invalid, not compared | |
| `top_service_reset_sram` | 37,601 | 0 | 2 (7, 5) | 4, 1 | 0 of 896 | |
| `top_service_reset_eth` | 39,202 | 0 | 2 (5, 5) | 4, 1 | 0 of 1,792 | |
| `top_service_loop`, service | 90,261 | 0 | 2 (5, 5) | 4, 1 | 0 of 1,792 | 0.44 step |
| `top_service_loop`, clinical | 87,903 | 0 | | | | |

Flags 5 are complete and extended, 7 complete, invalid and extended. In the loop, the
clinical run with the solved offsets of frame 1 put every one of the 56 pairs' prompt peaks
between -6.9 and +7.0 fine units of zero (1,247 to 1,396 prompts a pair), against one step
of 16, and the same run without them failed that check, as it must. The longest analysis
took 1.06 ms. The self-check of `service-ci` passes clean (79,176 checks) and catches every
planted fault (21 failures), now including the whole cycles, an offset in effect and the
interrupted flag.

| Case | Before (first sweep RTL, old rules) | After |
|---|---|---|
| `top_service_ci` | 40 failed, 30 of 896 bins low | passes |
| the other cases with valid halves | 25 to 51 failed each | pass |
| `top_service_reset_core` | no valid frame | passes, both halves invalid |
| `top_service_recovery` | 43 failed, 1,180 singles dropped | 53 failed, 12,187 singles dropped |

## Findings against the RTL

| Symptom | Where | Evidence |
|---|---|---|
| live queue full at 64 M singles/s inside the guaranteed envelope | sweep | `top_service_recovery` (step 16, dwell 1,250, count 32, nfov 3, four fifths of the singles in pairs): 12,187 singles dropped, live queue peak 512, 6,450 increments sent against the model's 6,881. The same drops at the old mix were 1,180, which fits the paired stream of review row R33 |
| a half with sweep losses is not flagged invalid, so its analysis ends with result 1 | sweep or frame controller | both halves of `top_service_recovery` read flags 5 after the drops. Each analysis equals the rules on the bins read at the pins (0 words differ), so the analysis itself is right |
| the frame after the core resets is flagged invalid | service image | `top_service_reset_core`: the resets at 302 to 434 us fall in frame 0, which ends at 0.99 ms, yet frame 1 (0.99 to 4.83 ms) reads invalid. Its analysis equals the rules on its own bins |

The increments lost without a count in the first sweep RTL are gone: every valid half of
the other cases holds exactly the model's bins.

## Questions of the specification

- The board-reset values of the sweep settings (0x05000 to 0x05005) are not given in the
  interface, yet frame 0 is analysed with them. The model takes start 0, step 32, count 64,
  dwell 1,250 and origin 0, and every frame 0 analysis matched the RTL word for word, so
  both agree. Frame 0's deltas are then computed with step 32 from bins swept at 16.
- A first boundary less than 2^23 fine units after the first item is skipped, so frame 0
  reads extended in every case. The headers report it, but the exposure rule does not use
  it.

## Not run or not checked

- Each case ran once, on one seed.
- A solve that does not converge (status 3), a significance or reference register other
  than the board-reset value, an offset change in mid-frame (status 5), a start or stop in
  an open half and results 2 and 3 have no top-level case. The model tests cover statuses
  3 to 6 except 3.
- The half logs are predicted from the run's settings (unit test "half logs of the model's
  frames"). The model does not follow a settings write, an offset change or a run-bit
  change through the frames.
- The statistics cases other than `stats_sweep` were not rerun.
- Bits 3:0 of the sweep status (running, busy, refused, analysing) are not part of the
  comparison of an analysis, and only `NFOV_MAX = 3` with `nfov = 3` was run.
