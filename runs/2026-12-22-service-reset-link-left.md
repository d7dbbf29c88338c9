# Service link_left reset case after the conditioning spare

Runs: `make -C tb/top IMAGE=1 case CASE=top_service_reset_link_left BUILD_JOBS=3` on main
(93d6def) before and after the case change. The same case was also run, before and after
the change, on binaries of main and of 0cd4f46 whose testbench carried a local probe. The
probe printed every change of `swap_ready`, the histogram control state, `clear_owed`, the
frame controller's boundary state and `next_boundary`, with the newest coarse time. The
probe was not committed. Times below are from data time 0 (2,849.7 us after the board
reset), and coarse times are in 8 ns ticks.

On 0cd4f46 the case passed (37,378 checks). On main it failed with `FAIL frames_read is
1.000000, expected >= 2`. Both runs agreed with the model in every comparison.

## Cause

Frame 0's data differ because a link lane now holds more of its items beyond the lane
FIFO. A link reset flushes the FIFO, and the items that conditioning has already taken
pass ahead of the loss item. Since conditioning has had its input spare and registered
ready, the lane FIFO high-water mark is 4 words (two items) lower on every link (26 before
and 22 now at most). In the seven resets that fall in frame 0, the 56 lane leaves come 0
to 1.47 us later (0.42 us on average), never earlier. Over the run, 219 fewer singles are
lost (13,608 before, 13,389 now). The model reads the leave times from the hardware's
event log, so it follows both runs. Frame 0 then has 21 valid pairs of 56 instead of 19,
and its solve takes 113 sweeps instead of 34. That is 842 us more of analysis (1,492
against 650 us, about 10.7 us a sweep).

The testbench acknowledges a half only after its analysis, because an acknowledge during
the analysis clears the half and ends the analysis with result 2 (interface, *Requests
that meet*). The clear of half 0 took 1,184 to 1,187 us in both runs. A boundary commits
only while the histogram unit reports the other half free (`swap_ready`) and the newest
time is more than 2^23 fine units (32,768 ticks) before the boundary. Otherwise it moves
on by one frame length. With frames of 120,000 ticks from 128,750, the decisions come as
follows.

| Event | 0cd4f46 | main |
|---|---|---|
| frame 0 ends at 248,750, half 0 opens for readout | 995.8 us | 995.8 us |
| 368,750 too close, moved on | 1,692.3 us | 1,692.3 us |
| 488,750 too close, moved on | 2,653.5 us | 2,653.5 us |
| half 0 acknowledged, clear starts | 2,114.2 us | 2,956.7 us |
| `swap_ready` rises | 3,300.8 us | 4,140.9 us |
| 608,750 | committed at 3,300.8 us, 312 us before its limit | too close at 3,612.7 us, moved on to 728,750 |
| newest coarse time at the end of the data | 638,206 | 638,206 |

On main, 728,750 commits at 4,140.9 us, but the data end at coarse 638,206, so frame 1
never closes and only frame 0 is read.

The traffic phase ends at the first loop check after every link has sent its last
character (4,109.4 us) plus the 25 us tail. The readout of a half blocks the loop while it
reads the sweep bins, waits for the analysis and reads about 270 analysis words. On
0cd4f46, half 1 opened at 3,876.1 us and its readout held the loop until 5,371.6 us, so
the phase ended there. On main no half opened after frame 0, so the phase ended at 4,169.6
us, after the poll in progress, which read the lane events of the 16 leaves at the end of
the streams. The streams are the same in both runs.

The first-cycle attempts poll the readout between attempts. The readout of half 0 took
place during the seventh attempt and delayed the last two link resets by the length of
that readout. They came at 2,541 and 2,650 us on 0cd4f46 and at 3,384 and 3,505 us on
main. Both times fall in frame 1.

## Decision

The RTL keeps the rules. A link reset flushes the lane FIFO, and its core side inserts a
loss item (*Resets*). No rule fixes how many items a lane holds beyond its FIFO, so the
singles that a reset loses may change with the lane's depth. The solver's sweep count
depends on the data, up to 4,096 sweeps (about 50 ms), and the acknowledge must wait for
it, so nothing bounds the time from a frame's end to the clear of its half. The case
relied on frame 0 being read, analysed and cleared before the limit of the fourth boundary
at 3,612.7 us. On 0cd4f46 that margin was 312 us, about 29 solver sweeps.

The case now runs 5.1 ms, as `top_service_reset_core` does, so that frame 1 can close at
the fifth boundary (728,750, limit at about 4,573 us). Its purpose is unchanged. A
link_left reset still lands in mid-sweep, the first-cycle attempts still meet the end of
the reset, and a later frame is still read and analysed against the model. The generator
draws each link's latency after the singles, so the longer run has other link skews and a
different frame 0 (22 valid pairs, 66 sweeps). In that run the clear still ended 36 us
after the limit of the fourth boundary on both RTL versions, so the old duration was
already marginal on 0cd4f46. At the fifth boundary the margin is 923 us,
about 85 sweeps.

| Run | Checks | Frames read | Frame 0 sweeps | `swap_ready` | Frame 1 ends at |
|---|---|---|---|---|---|
| 4.1 ms, 0cd4f46 | 37,378 passed | 2 | 34 | 3,300.8 us | 608,750 |
| 4.1 ms, main | 34,651 passed, 1 failed | 1 | 113 | 4,140.9 us | never |
| 5.1 ms, 0cd4f46 | 45,860 passed | 2 | 66 | 3,649.3 us | 728,750 |
| 5.1 ms, main | 45,884 passed | 2 | 66 | 3,649.3 us | 728,750 |

## Other cases with the same margin

The other service cases of 4.1 ms with frames of 120,000 ticks rely on the same limit of
about 3,613 us. Each passed on main with the probe, with the following margins.

| Case | Checks | Frame 0 sweeps | `swap_ready` | Margin |
|---|---|---|---|---|
| `top_service_reset_link_right` | 37,240 | 28 | 3,221.3 us | 391 us |
| `top_service_settings_write` | 43,131 | 33 | 3,249.3 us | 363 us |
| `top_service_reset_eth` | 39,208 | 45 | 3,379.1 us | 234 us |
| `top_service_link_rejoin` | 42,793 | 46 | 3,396.2 us | 217 us |
| `top_service_reset_sram` | 37,592 | 54 | 3,489.8 us | 123 us |

## Not run or not checked

- Only this case was run after the change, once, on one seed. The other service cases were
  run on main with the probe only, and `top_service_ci`, `top_service_recovery`,
  `top_service_slow_ack`, `top_service_board_reset`, `top_service_core_after_commit`,
  `top_service_reset_core`, the service loop and the coverage build were not run.
- The five cases above were left at 4.1 ms. `top_service_reset_sram` has 123 us to spare,
  about 11 sweeps, so a change that moves which singles its resets lose can fail it in the
  same way.
