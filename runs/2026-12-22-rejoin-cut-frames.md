# A rejoining lane standing still, a sweep write after a reset, frames cut by a frame start

Three faults of the same causes as the mends of `runs/2026-12-21-pin-faults.md`, each
given a case that was run on the RTL before its mend and fails there, then mended at its
cause. Simulation: Verilator 5.046 for the top-level, merge and sweep testbenches,
rumur for the merge model.

## Cause and fix

| Fault | Cause | Mend | Commit |
|---|---|---|---|
| A link that times out, then sends only markers of its last time from before the outage, rejoins 16 us or more behind the others and holds the merge for as long as it does this | the lag scan compared and cut only live lanes, so a rejoining lane whose join marker and items trail the last key emitted held the tree with its view and never completed its rejoin | the lag scan compares, counts and cuts every lane in the tree, live or rejoining, with the same fresh-sample guard; the cut of a rejoining lane drops its rejoin as late, and waits until a join marker at its head has left, so that every join marker reaches the root | f0c6bd1 |
| A sweep settings write in the first cycle after a core or board reset is lost and counted as ignored | the engine's registered idle flag was `!reset && ...`, so it read busy for one cycle after every reset | the flag reads idle from the reset on, since an engine in reset holds nothing | 1e34113 |
| After the idle mend, a settings write, a start or an analysis start offered in the first cycles of a core reset was taken inside it, and a start checked before a core reset and decided in it was accepted | the sweep's register bus took an access whatever its reset, and the start's decision relied on the idle flag reading busy in reset | the bus takes an access only out of reset, and a start decided in a core reset is refused | 5e8e3c8 |
| A frame cut by the K28.1 or K28.2 of the next frame counts no CRC error | the parser restarted at a frame start without reporting the frame it cut; only other control characters raised the error | a frame start inside a frame raises the CRC error of the cut frame | 1e34113 |

The merge rule was changed in the specification, the interface document, the reference
model (`refmodel/model.cpp`) and the merge's Murphi model (c79a3f1, 66792b7, b6a211e).
The parser mend is in the shell, so the shell lock was made again (be1e5b4).

## Cases

| Case | Before the mend | After |
|---|---|---|
| `top_rejoin_frozen` (seeds 53, 54; link 5 idle for 17 us, then its last marker every 512 ns) | 1,278 and 1,270 passed, 8 failed each: lane 5 stays in the merge to the end and leaves with cause 0, 1 packet in the 40 us after the rejoin, worst latency 61.0 and 59.8 us, 124 and 114 prompts over 20 us | passes in the coverage build of the sign-off (`runs/2026-12-22-signoff-2.md`) |
| `top_cut_frames` (27 cuts: 13 by K28.1, 7 by K28.2, 7 by other characters) | 1,817 passed, 10 failed, for example link 3 counts 0 CRC errors for 7 frames cut by K28.1 | 1,827 passed, 0 failed |
| sweep directed testbench, write, flush and status read in the first cycle after resets of 1 to 40 cycles and a board reset (56 rounds) | 257 passed, 96 failed: each of the 48 writes lost, 0x0500A reads 1 | 353 passed, 0 failed |
| sweep directed testbench, each settings write, a start, an analysis start and a level clear offered the cycle before, the first and the second cycle of core resets of 1, 3 and 16 cycles, then offered again; starts taken 1 to 14 cycles before resets of 1 to 40 cycles | 1,292 passed, 65 failed (30 settings writes, 10 starts, 15 analysis starts taken in the reset, 10 starts decided in the reset and not refused) | 1,317 passed, 0 failed |
| merge testbench, a lane rejoining 16 us behind the output and repeating its marker time, once with the output held | 12 failures on seeds 1 to 3, lane never cut | seeds 1 to 4 pass (620,806 to 651,175 checks), the lane leaves 24 to 30 cycles after its join |

The new checks were each seen to fail on a bad input: the rejoin case on a gap that ends
before the timeout, a second quiet link, a short run and a marker gap without its idles;
the cut-frame case on a whole frame sent where a cut was planned; the sweep check on two
planted copies (a port refusing for a cycle after a reset, a status busy for eight cycles);
the merge testbench on three planted faults (only live lanes cut, a cut that takes a join
marker back, a cut without the fresh sample), 26 of 26 planted faults caught.

A start whose check is decided inside a core reset must read refused; every start taken
across a reset must also leave the run bit and the status in agreement, and a running
sweep must count the singles sent after the reset. Those two consistency checks pass on
the RTL before 5e8e3c8 too and were seen to fail on two planted copies (a start neither
refused nor run, a sweep running while its engine takes no single).

## Merge model

With cuts of rejoining lanes and two items of a lane in flight the rejoin scope took 459 s
(11,580,484 states), above the five-minute limit, so it was split: the rejoin scope keeps
cuts of live lanes (3,329,213 states) and a fourth scope adds cuts of rejoining lanes with
one item in flight (2,146,951 states). Every scope ran clean in 34 to 149 s on three
threads, and the 12 planted faults were each caught on their named property. The merge
out of context went from 121.36 to 125.53 MHz to 122.94 to 130.14 MHz on four seeds
(6,006 and 5,997 LUTs).

## Not run or open

- The reference model predicts a lag cut at once, while the RTL waits for the lane's
  fresh sample, so only a run replayed from the RTL's log is bit for bit; the top-level
  cases replay the log.
- The model replaying a log did not apply a leave with no later item of its lane, which
  held back the other lanes' last items; this was mended with the rule change. The same
  gap for a flush at the very end of a log is left.
- The testbench reads the lane's state from `link_led`, not from the merge status
  register.
