# Top-level links send markers from their first character

Run: the 22 cases of `make -C tb/top all` and the new `top_preamble_drift`, two at a time,
on the working tree of commit fda7724, 25 min wall. `make -C tb/top ci` passed on the same
tree (self-check clean 16,398 checks, planted faults caught with 7 failures, `top_ci`
15,578 checks).

## Cause and fix

The drivers sent idle without markers from the moment the links were turned on until
the streams began, about 50 us later. A receiver follows its phase only in the idle
window after a marker, so for that time it sampled at the tap it had locked on while the
testbench drifted the phase at 0.5 to 1 ps/us. Markers sent there by the driver alone
would have made the lanes join before the characters that the model was given.

The generator now writes a preamble ahead of data time 0 (150 us unless a case sets
`preamble_us`), in which each link sends idle and a marker after every 512 ns without a
frame, with the link's own time. The driver sends the stream from its first character,
and the model is given the same characters. The receivers lock and join in the preamble,
and acquisition starts there. The model forwards every preamble marker from its own lock,
the receiver from its first join, so the frame counters are compared exactly once the
model's markers ahead of the join marker are taken off. The rule is in the testbench's
README under *Preamble*.

## Results

All 23 cases pass. No lane had a late first join, so every link counter of a link with
at most one loss was compared exactly.

| Case | Checks | Packets | Worst prompt latency |
|---|---|---|---|
| `top_ci` | 15,578 | 1,680 | 9.14 us |
| `top_negative_offsets` | 2,128 | 129 | 7.00 us |
| `top_relock_slowest_lane` | 2,063 | 128 | 7.70 us |
| `top_closed_energy_window` | 1,970 | 124 | 8.02 us |
| `top_full_outage` | 1,503 | 43 | 3.80 us |
| `top_timeout_at_limit` | 1,755 | 99 | 5.40 us |
| `top_outage_across_frames` | 34,161 | 2,989 | 6.72 us |
| `top_register_write_mid_frame` | 28,320 | 2,913 | 8.44 us |
| `top_short_frames` | 30,642 | 2,890 | 8.42 us |
| `top_dropped_datagram` | 22,478 | 1,807 | 8.48 us |
| `top_reset_during_readout` | 46,483 | 5,711 | 9.54 us |
| `top_late_lane` | 1,984 | 122 | 4.82 us |
| `top_sram_reset_at_fence` | 27,579 | 3,247 | 8.86 us |
| `top_marker_order` | 2,030 | 124 | 7.60 us |
| `top_swap_wait` | 17,985 | 1,688 | 8.16 us |
| `top_hot_block` | 22,980 | 1,841 | 12.56 us |
| `top_reset_link_left` | 18,204 | 1,707 | 7.96 us |
| `top_reset_link_right` | 18,099 | 1,708 | 7.93 us |
| `top_reset_core` | 14,146 | 1,698 | 8.00 us |
| `top_reset_sram` | 15,341 | 1,806 | 8.00 us |
| `top_reset_eth` | 20,362 | 1,806 | 8.00 us |
| `top_gain_tables` | 9,172 | 487 | 7.66 us |
| `top_preamble_drift` | 1,993 | 41 | 3.18 us |

In every case acquisition started 58.8 us after the links were turned on. Before the
change `top_ci` passed with 15,716 checks and 1,686 packets; its frame 0 now ends at
coarse 151,250 instead of 158,750, because the first item after `acquire` is a preamble
marker.

`top_preamble_drift` drifts every link one way over a 1.5 ms preamble. It was run once
more with the generator's rule changed back so that the preamble held idle only, which
is what the drivers sent before:

| Preamble | Relocks in the preamble | Lanes first joined in the preamble | Edge travel, largest | Result |
|---|---|---|---|---|
| idle only | 12 of 16 links | 0 of 16 | 1,027 ps | 28 failed |
| idle and markers | 0 | 16 of 16 | 949 ps | 1,993 passed |

```
preamble: phases moved up to 1389 ps, edges at the sampling register up to 949 ps
```

The four links that kept their lock with idle only moved 708 to 897 ps, and their edges
travelled exactly as far, while link 14 already lost its lock after 802 ps. In an earlier
run of the same case with markers and a temporary print of every tap read, the taps of
links 2, 5, 9 and 14 stood still until the edge came within the probe's reach and then
stepped back by 19 to 27 taps.

The exact frame comparison was also run with the model's preamble markers left in
(`top_relock_slowest_lane`): 15 links failed by 24 or 25 frames, for example
`counter link.frames.0 is 835, model 860`.

## Not run

Line coverage, the netlist smoke test and the four-state run were not run on this commit.
The idle after each stream still carries no markers, so the drivers stop drifting there.
