# Service image at the top level against the reference model

Runs: `make -C tb/top IMAGE=1 service JOBS=3`, `make -C tb/top service-loop` and the
short statistics of `make stats-short` and `make stats-long`, on the RTL of commit
6c486ad (the first sweep, peak finder and solver RTL) with the testbench, model and
cases of this branch. The testbench drives `pet_top` with `IMAGE = 1` at its pins,
reads every used sweep bin of each readable half over Ethernet, has the sweep analyse
the half, and compares every bin, peak and solver word with the model run in the same
process.

## Model

The model's offset solver now follows the integer Gauss-Seidel rules of the
specification (x in 2^-8 fine units, 40-bit sums, at most 1,024 sweeps, a status per
module), and its double-precision least-squares solve over the connected modules is
kept as the check. Over 3,000 random pair sets (`refmodel` unit test "integer solver
against double", nfov 1 to 5, 20 to 100% of the pairs valid, delays up to 3,000 fine
units) every solve converged in at most 664 sweeps, and the worst distance to the double
solve was 0.508 fine units in x and 0.909 in the rounded delay, against a stated
tolerance of 1. On 2,000 further random sets (up to 30,000 fine units, offsets near the
16-bit limits) the model's x, rounded delay, solved offset, status and sweep count
equalled those of the integer reference in the sweep testbench (`tb/sweep`) in every
set. That comparison was a one-off script and is not in the repository.

The sweep statistics case now dwells 1,250 ticks (10 us) instead of 125, because the
specification guarantees the sweep without loss at 64 M singles/s only from that dwell
on, and the check uses the integer delays.

| Run | Checks | Worst recovery error | Integer against double |
|---|---|---|---|
| `stats_sweep` short (10 ms) | 20 passed | 6.0 units (0.38 step) | 0.030 fine units |
| `stats_sweep` long (1 s) | 20 passed | 5.8 units (0.36 step) | 0.036 fine units |

## Top-level result

Every service case fails its bit-for-bit comparison. The offsets are still found within
one step, and the service loop passes.

| Case | Passed | Failed | Sweep bins differing | Increments sent, model |
|---|---|---|---|---|
| `top_service_ci` | 21,187 | 40 | 30 of 896 | 3,010, 3,048 |
| `top_service_recovery` | 97,168 | 43 | 136 of 3,584 | 10,641, 10,825 |
| `top_service_link_rejoin` | 42,357 | 51 | 25 and 86 of 896 | 6,562, 6,704 |
| `top_service_settings_write` | 42,671 | 51 | 31 and 71 of 896 | 6,779, 6,904 |
| `top_service_slow_ack` | 51,842 | 51 | 29 and 100 of 896 | 8,118, 8,286 |
| `top_service_reset_link_left` | 37,182 | 51 | 27 and 70 of 896 | 6,110, 6,219 |
| `top_service_reset_link_right` | 36,967 | 51 | 22 and 81 of 896 | 6,210, 6,335 |
| `top_service_reset_core` | 33,877 | 1 | no valid frame | |
| `top_service_reset_sram` | 37,249 | 25 | 79 of 896 | |
| `top_service_reset_eth` | 38,706 | 51 | 35 and 84 of 896 | 6,655, 6,797 |
| `top_service_loop`, service | 22,556 | 41 | 51 of 896 | 3,243, 3,301 |
| `top_service_loop`, clinical | 24,002 | 0 | | |

In the service step of the loop the sweep's own x put every module within 0.38 step of
its planted offset. With its solved offsets written to the clinical image's offset
registers, the clinical run on the same input showed each of the 56 pairs' prompt peak
between -8.8 and +11.2 fine units of zero (225 to 308 prompts a pair), against one step
of 16. The same clinical run without the solved offsets failed that check, as it must.

## Faults found

| Symptom | Where | Evidence |
|---|---|---|
| 1.2 to 2.1% of the sweep's increments are never sent, and no loss counter moves | sweep | every case; the sweep's "increments sent" is below the model's count and every differing bin reads low. In `top_service_ci`, bin 0x0e000 (pair 14, modules 6 and 13, sign 0, step 0) holds 0 against 1: its only pair is the live single of module 6 at fine time 68,074,900 and the single of module 13 at 68,074,895, the item just before it in the merged stream |
| a solved module reads status 1 (no valid pair) | sweep analysis | every analysis; the solved offsets and x are those of solved modules, and the specification gives 0 for solved |
| live queue full at 64 M singles/s inside the guaranteed envelope | sweep | `top_service_recovery` (step 16, dwell 1,250, count 32, nfov 3): 1,180 of 634,588 singles dropped, live queue peak 512 |
| a half with sweep losses is not flagged invalid | sweep or frame controller | the half of `top_service_recovery` reads flags 5 (complete, extended) after those 1,180 drops |
| the frame after nine core resets in a row is flagged invalid too | service image | `top_service_reset_core`: the reset at 303 us and the eight first-cycle attempts up to 430 us all fall in frame 0, frame 1 starts at 1.03 ms and still reads invalid, so no sweep frame is left to compare; the sweep's loss counters read zero. A copy of the case with the single reset at 300 us and no attempts read frame 1 valid |

The missing increments were looked for in the model's records by the increment's step,
its place in the dwell, the singles between the two members, equal times and the gap
to the next item, and none of these sets the lost ones apart. That the partner was the
last or next-to-last single written to the line holds for most increments, lost or not,
so it is not shown to be the cause.

## Not run or not checked

- The loop and the cases above ran once each, on one seed.
- A solve that does not converge was not produced; no pair set found needs more than
  664 sweeps, so status 3 is untested at the top level and in the model tests.
- An acknowledge during an analysis (result 2), a core reset during an analysis
  (result 3), an analyse write while analysing, the start refusal rules and a stop in
  mid-stream have no case.
- A frame whose `nfov` is below `NFOV_MAX`, and pairs beyond `pair_count(NFOV_MAX)`
  reading zero, have no case.
- A sweep with `dwell` below 1,250 ticks at 64 M singles/s loses singles by design; the
  first version of `top_service_ci` (dwell 125) lost 36,329 singles, and no case keeps
  that overload with a check that its frames read invalid.
