# Full-length rate runs of the clinical image

Command: `make rates` (three cases side by side, one core each), on commit 9b60691, with
other jobs sharing the machine (load about 20 on 15 cores). The same cases with 3 us of
link skew and link 5 as the lost link ran on commit 4169d46. Every case drives `pet_top`
at its pins in Verilator and compares every list-mode event, every histogram bin, the
frame and cumulative counters and now each frame's dead time per module with the
reference model run in the same process on the characters that were sent.

| Case | Traffic |
|---|---|
| `top_rate_frame` | 64 M singles/s (3.5 M/s uncorrelated and 0.5 M/s in true pairs per link), a whole 20 ms frame (frame 1, 175,000 to 2,675,000 coarse ticks), link latencies spread over 4 us |
| `top_rate_prompts` | trues only at 64 M singles/s, partners within the acceptance and 0.1 ns, `tau` 0.125 ns, so that nearly every pair is a prompt (design review R11) |
| `top_rate_relock` | the traffic of `top_rate_frame` with `lane_timeout` at its 1.696 us limit; link 9 sends idle only from 10,000 to 10,003 us, then garbage until 10,100 us, then locks again |

## Speed

The speed was measured first on 400 and 600 us slices of `top_rate_frame` and
`top_rate_prompts`. Traffic at 64 M singles/s simulated at 26.6 to 37.4 us per wall
second single-threaded, depending on the load of the machine, and the 2.8 ms of reset,
configuration and histogram clear before the streams at about 60 us per wall second. A
build with `--threads 4` ran a 400 us slice of the same traffic at 16.8 us per wall
second on four cores, against 26.6 single-threaded a few minutes before (0.63 of it), so
the rate cases run single-threaded, one core each. A whole case, 20.66 ms of traffic, then takes 10 to 15
minutes, so the cases run at full length and nothing was shortened.

```
traffic phase: 20661.4 us in 830.2 s wall, 24.89 us per wall second
simulated 23863.3 us in 903.4 s wall, 26.41 us per wall second; 8746 register reads, 63 writes
212519 passed, 0 failed
```

`make rates` took 15 min 12 s of wall time. On commit 4169d46, with less load, each case
took 635 to 651 s (traffic at 35.7 to 36.7 us per wall second).

## Result

`top_rate_frame` and `top_rate_prompts` pass. `top_rate_relock` fails on the lane
exclusion of link 9 (4.41 us against 2 us), see below; all its other checks pass.

| Case | Checks | Singles sent | Singles merged | Prompts (packets) | Prompts dropped | Worst latency |
|---|---|---|---|---|---|---|
| `top_rate_frame` | 212,519 passed | 1,309,120 | 1,309,120 | 123,158 (17,675) | 0 | 9.75 us |
| `top_rate_prompts` | 742,887 passed | 1,309,160 | 1,309,160 | 648,642 (40,543) | 0 | 10.50 us |
| `top_rate_relock` | 212,178 passed, 2 failed | 1,307,320 | 1,307,200 | 122,541 (17,690) | 0 | 8.91 us |

Every packet of the model arrived and matched, and the worst latency is against the limit
of 20 us. In frame 1 of `top_rate_prompts` (20 ms) the model and the hardware counted
634,259 prompts and 2,915 multiples, 31.7 M prompts/s against the 32 M/s at which list
mode is sized. The framer's event queue peaked at 17 of 512 and its packet queue at 1 of
64 in every case, since no merge hold occurred. Frame 1 of `top_rate_frame` had 967,384
openers, 120,361 prompts, 47,399 multiples and 43,843 increments, and its 39,919 bins
matched the model.

Singles per link, sent on the link and taken in by conditioning, with the lane FIFO high
water (read from link register 8 at the end, since the read before the streams) against
the FIFO depth of 256 and the bound of 74 that the specification derives:

| Link | `top_rate_frame` sent = in | FIFO | `top_rate_prompts` sent = in | FIFO | `top_rate_relock` sent / in | FIFO |
|---|---|---|---|---|---|---|
| 0 | 81,536 | 17 | 81,261 | 40 | 81,776 / 81,776 | 29 |
| 1 | 81,366 | 23 | 81,957 | 31 | 81,408 / 81,408 | 17 |
| 2 | 81,918 | 24 | 82,196 | 34 | 81,277 / 81,277 | 23 |
| 3 | 82,222 | 27 | 81,939 | 18 | 82,205 / 82,205 | 27 |
| 4 | 81,318 | 27 | 81,896 | 25 | 81,761 / 81,761 | 25 |
| 5 | 81,768 | 22 | 81,760 | 27 | 81,309 / 81,309 | 21 |
| 6 | 82,283 | 33 | 81,252 | 34 | 81,471 / 81,471 | 15 |
| 7 | 82,308 | 33 | 81,818 | 26 | 81,963 / 81,963 | 26 |
| 8 | 81,575 | 18 | 81,983 | 28 | 81,799 / 81,799 | 17 |
| 9 | 82,112 | 32 | 81,248 | 28 | 81,371 / 81,250 | 34 |
| 10 | 81,934 | 33 | 82,107 | 28 | 81,656 / 81,656 | 22 |
| 11 | 81,693 | 24 | 82,022 | 15 | 82,222 / 82,222 | 24 |
| 12 | 81,700 | 21 | 82,026 | 29 | 81,366 / 81,366 | 20 |
| 13 | 81,884 | 19 | 82,528 | 38 | 82,072 / 82,072 | 28 |
| 14 | 81,541 | 33 | 81,635 | 36 | 81,761 / 81,761 | 28 |
| 15 | 81,962 | 35 | 81,536 | 39 | 81,907 / 81,907 | 22 |

No receiver dropped a frame and no link lost lock in the first two cases. The one loss per
link that every case counts is the timeout after the streams end. In `top_rate_relock`
the 121 singles of link 9 that conditioning did not take are those of the 3 us idle span
and of the frames between the end of the garbage and the rejoin at the next marker, and
the count taken in equals the model's.

## Lost and relocked link

Link 9 left the merge on a timeout, lost lock in the garbage (2 losses and 1 relock in its
counters, the second loss being the end of the streams) and rejoined at the next marker.
Its dead time in frame 1 read 127.264 us from the merge (0x03029), equal to the model's
15,908 ticks, from the leave at data time 351,934,308 to the complete at 356,006,656 fine
units. Every other module had no dead time in frames 0 and 1, and the hardware agreed.
Frame 2 did not close before the streams ended, so its dead time was not read.

The lane left the merge 4.409 us after the end of the link's last frame at the pins,
against the 2 us of the requirements. The receiver's timeout fires as the specification
budgets it, but the loss item enters the lane FIFO behind the link's last singles, which
wait in the merge until every other lane has passed their time. Link 9 runs 3.46 us ahead
of link 6 (latencies of 1.22 and 4.68 us), so its loss reached the lane head about that
much later. The budget in the specification (*Sizes and margins*, lane timeout,
1.93 us at the limit) counts the receiver and the pipeline only. The same check passed on
commit 4169d46, where the lost link (5) ran 0.55 us ahead of the slowest link:

| Run | Skew | Lost link ahead of the slowest by | `lane_timeout` | Lane exclusion |
|---|---|---|---|---|
| commit 4169d46, `top_rate_relock` | 3 us | 0.55 us (link 5) | 1.696 us | 1.904 us |
| slice of `top_rate_frame` with link 3 idle for 10 us | 3 us | 2.11 us (link 3) | 1.504 us | 2.521 us |
| commit 9b60691, `top_rate_relock` | 4 us | 3.46 us (link 9) | 1.696 us | 4.409 us |

With the 4 us of skew that the concentrators are specified for, a lost link that is ahead
of the others therefore leaves the merge up to about 4.5 us after its last frame. No fix is
made here. The failing check stays in the case. Dead time is unaffected,
since it is taken from the data times of the last passed item and the rejoin.

## Checks seen to fail

| Check | Bad input | Result |
|---|---|---|
| dead time per module and frame | `rtl/` copy whose merge books add one tick to every account write, `top_outage_across_frames` | 48 failures (16 modules in 3 frames); 34,762 passed, 0 failed on the clean RTL |
| `singles_lost == 0` | 400 us slice of `top_rate_frame` with `--set "bench.quiet=3 100 110"` | `singles_lost is 84`, failed |
| `frames_read`, `frames_dead_time_read` | 400 and 600 us slices, too short to close frame 1 | failed |
| `rate_summary.py` | a missing case log, and a `measured.txt` without `lane_fifo_high_water.7` | exit status 1 with the missing file or figure named |

The testbench now reads the dead time of each frame as the merge closes its books and
records singles, losses and relocks per link. With it, all 22 short cases of
`make -C tb/top all` pass on commit 9b60691 (run as two `run` lists of 11, one job and
three jobs), `top_outage_across_frames` among them with its dead time compared in three
frames, and `make -C tb/top self-check` passes.

## Not run or not checked

Each case ran on one seed. `--threads 2` was not tried. The slices of the thread
comparison ran at different moments of a shared machine. The lane FIFOs stayed below 41
entries because no case stalls the merge output or sets the lag limit to 12 us, so the
derived bound of 74 was not approached, and the 155-event list-mode backlog after a merge
hold was not provoked. `top_rate_prompts` has no uncorrelated singles, so its histogram
halves hold no increments. Line coverage and the netlist smoke test were not run.
