# Faults at the pins of both images: regression cases before and after the mends

Thirteen faults found at the pins of `pet_top` were mended at their cause, and each has a
case that failed on the RTL before the mends (commit 07fe528) and passes on the RTL of
commit 22f90f6. The cases were written from the fault descriptions and the documents, on
a branch that held the old RTL, and were run there first. The mends were made on their
own branches and merged; the cases were then run on the merged tree.

## Mends

| Fault | Cause | Mend |
|---|---|---|
| A lane standing still on repeated markers is never cut for lag | the lane kept a head of equal time in the tree while a cut waited, and the cut waited for a strictly newer head | while a cut waits the lane takes nothing but a loss; with no head it leaves at its view (event code 6); a marker equal to the item before it is dropped at the lane |
| A lost link ahead of the others leaves late | its loss item waits behind its own last singles | `link_led` and the live bit of 0x03001 follow the receiver's `rx_valid`; the queued singles still leave in key order and the loss item ends the lane as before |
| Sweep: first single after a step search loses its window | `line_read_out` registered from the pointer before the search | the flag is held low while a search runs |
| Sweep: two flushes pair singles across them | one-bit generation | a new generation clears the window |
| Sweep: ready high in reset, `ignored` kept through a core reset | ready not masked by the reset, counter on the board reset | readies masked, counter cleared by the core reset |
| Sweep: result words kept through the board reset | peak store not gated by `published_present` | gated; 0x05007 also resets |
| Register decode and clamps | partial decode in `pet_top` and `link_registers`, truncated write data before the clamps | every unit selected only inside its decoded range, the fabric answers the rest with zero; clamps see the whole word |
| PHY start-up after a reset during a management frame | start-up steps acted on every `finished` | a step acts only on the end of a frame it issued |
| `error_led` lit after every start-up | set by `sram_in_reset` | set by the error events of every unit, cleared by the board and the core reset |
| Acknowledge taken during its half's readout | nobody checked the running readout | the Ethernet unit refuses it with status 4 (busy) |
| A core reset after a commit flags the next frame | the newer half marked whenever a boundary was armed | marked only once a single at or after the boundary has entered a conditioning lane |
| PLL locks read without a synchronizer | direct load of `LOCK` | `sync_bits`, crossing listed |
| Blanket BLOCK preferences in the LPF | written by `tools/pinplan.py` | removed |

## Before and after

| Case | Command | Before (07fe528) | After (22f90f6) |
|---|---|---|---|
| `top_frozen_lane` | `make -C tb/top case CASE=...` | no leave with cause 2, lane left 81.68 us late, 1 packet after the freeze, 159 prompts over 20 us | 1,443 passed: cut 0.42 us after another link passed it by `lag_limit`, 48 packets after the freeze, worst latency 5.40 us |
| `case_lag_frozen`, `case_stuck_lane` | `make -C tb/merge test` | never cut on seeds 1 to 4 | 4 seeds, 0 failed |
| `top_lost_link_ahead` | `make -C tb/top case CASE=...` | lane 5 out 5.49 us after its last frame | out after 1.365 us |
| `case_lead_timeout` | `make -C tb/merge test` | out 3.60 to 4.70 us after the last frame | within 1.90 us at 88, 188 and 212 |
| sweep `directed` | `make -C tb/sweep directed` | 12 failed (0 increments at a new step, 1 across 2 and 4 flushes, ready high in 8 of 8 reset cycles, 0x0500A reads 6) | 70 passed, 0 failed |
| sweep `analysis`, board reset | `make -C tb/sweep analysis` | 264 failed | 5,515 passed, 0 failed |
| `top_register_decode` | `make -C tb/top case CASE=...` | 40 failed (read of 0x00200 never answered, 0x01100 reads 88 after 256, `e_low` 976 after 2,000, 0x01181 sets `lane_timeout`) | 1,482 passed, 0 failed |
| `top_phy_reset_in_frame` | `make -C tb/top ci` | start-up ends at 0x500 with the PHY still in its reset | 63 passed, 0 failed |
| `top_error_led` | `make -C tb/top case CASE=...` | lit 0.232 us after the board reset with nothing counted | 2,613 passed, 0 failed |
| `top_acknowledge_in_readout` | `make -C tb/top case CASE=...` | status 0, readout ended after 1,024 of 4,000 bins | 6,488 passed: status 4, 4,000 bins, half held |
| `top_reset_core_after_commit` | `make -C tb/top case CASE=...` | half 1 frame 1 flags 0x2 | 1,160 passed, frame 1 flags 0x0 |
| `top_service_core_after_commit` | `make -C tb/top IMAGE=1 case CASE=...` | half 1 frame 1 flags 0x2 | 1,675 passed, frame 1 flags 0x0 |
| `top_service_board_reset` | `make -C tb/top IMAGE=1 case CASE=...` | 147 peak words kept, 49 peaks still valid | 81,566 passed, 0 failed |
| `tools/sync_check.py` | `make sync-check` | 4 problems, `control.reg_rdata` takes `LOCK` through no synchronizer | both images pass, 187 synchronizer first stages |
| BLOCK preferences | `make tools-test`, `make pack` | `constraints/pins.lpf` lines 2 and 3 | pass |

The merge's Murphi model follows the new cut rule and ran clean on its merge scopes (`make
model`, two threads, on the merge branch before it was merged): rejoin 3,403,835 states in
156 s, restart 601,376 in 60 s, output 617,699 in 47 s. The histogram model and the planted
runs of the models were not run again.

The unit cases of the merge and the sweep and the two flow checks run in `make test`, as do
`top_ci` and `top_phy_reset_in_frame`. The other top-level cases run in `make -C tb/top
all` and `make -C tb/top IMAGE=1 service`.

## The readout flag after a core reset

`top_reset_core` and `top_service_reset_core` read frame 1 flagged invalid after their
core reset in frame 0. A trace showed that the cases raise further core resets (their
`first_cycle core` action) and that most of them fall in frame 1, whose log record is
flagged too, so header and log agree. The trace found the opposite case instead: a core
reset between the live stream crossing a committed boundary and that boundary's fence
reaching the histogram unit (about 1.4 us) flagged the frame in the log but not in the
readout header. The frame controller now gives its decision (`newer_exposed`) to the
histogram unit, which keeps such a reset for the new half until the fence. The testbench
compares every header's invalid flag with its frame's log record.

| Case | Before (22f90f6) | After (3a08c76) |
|---|---|---|
| `top_reset_core_at_crossing` | 34,771 passed, 1 failed: frame 1 log flagged, header not | 30,411 passed, 0 failed |
| `top_reset_core`, `top_service_reset_core` | frame 1 flags 7 in header and log | the same, 14,097 and 42,424 passed |

The figures of the other sections come from the RTL of 22f90f6; this mend changes the
histogram unit and the frame controller by one register and a few gates and was run on
the cases above, `top_ci`, `top_service_ci`, `top_reset_sram`, `top_sram_reset_at_fence`,
`top_reset_during_readout`, `top_reset_core_after_commit` and the frame and histogram
unit testbenches, not on the full case lists, the rates or the coverage.

## Whole suites on the mended RTL

| Run | Commit | Result |
|---|---|---|
| `make -C tb/top coverage`, both images | 6b6853f | 31 clinical and 12 service cases pass (`top_frozen_lane` on its mended testbench of a2f30a5), `runs/2026-12-21-coverage-images.md` |
| `make -C tb/top netlist` on the stitched clinical netlist | 6b6853f | 1,515 checks, 18 of 18 packets, one gain table block of every module loaded over Ethernet |
| `make -C tb/top service-loop` | abc6337 | service run 90,262 checks, clinical run with the solved offsets 87,904 checks, and the run without them fails its peak check as it must |
| `make test` | abc6337 | every check passed, four-state run 3,804 checks |
| `.ci/run` from a clean clone, empty HOME | abc6337 | passed in 21 min 33 s |
| `make rates` | abc6337 | all three pass: `top_rate_frame` 1,309,120 singles sent and merged, worst latency 9.76 us, lane FIFO high water 15 to 40 of 256; `top_rate_prompts` 648,642 prompts, none dropped, worst latency 10.52 us; `top_rate_relock` lane 9 out 1.845 us after its last frame, where it failed its 2 us check before the mends (4.41 us) |

## Testbench fault found on the way

`top_frozen_lane` first failed one counter (link 3 frames, 401 against the model's 402).
The testbench wrote the first repeated marker straight after the frozen marker, without
the 8 idle characters that every marker must have, and the receiver's probe window
rightly ignored it while the model counted it. The testbench now keeps the idle and fails
any frozen span whose markers lack it (seen to fail on the old rewrite).

## Not run or open

- A first `make rates` on the same commit overlapped stray simulations of an earlier,
  stopped run that wrote into the same folder; its corrupted logs are not counted, and
  the run in the table went to a folder of its own.

- A frame cut by K28.1 or K28.2 counts no CRC error in `link_parser`, against the
  specification's rule (found by a document review and confirmed on the parser alone in
  Icarus). No case covers it, and it is listed in the README.
- A settings write in the first cycle after a core reset is lost in the sweep (its idle
  flag reads busy for one cycle), seen in a throwaway simulation only.
- A rejoining lane is never cut for lag, so a link that relocks and then stands still
  behind the front can still stop the merge.
