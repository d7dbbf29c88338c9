# Protocol models

Run: `make -B model` on commit 5efa8f4 (rumur 2025.02.02, C compiled with `-O2 -mcx16`,
15 threads), 2 min 33 s wall.

| Model | States | Rules fired | Time | Verdict |
|---|---|---|---|---|
| `formal/murphi/histogram.m` | 17,387,623 | 82,575,772 | 122 s | No error found |
| `formal/murphi/merge.m` | 4,370,389 | 36,563,463 | 19 s | No error found |

Both are under the five-minute limit. What each model leaves out is written at the top of
its file. In short, the histogram model has two banks on one port (banks 2 and 3 absent),
two bins in bank 0 and one in bank 1, a one-place queue per bank, counts saturating at 2,
and instant resets, and it omits the frame-number compares, the start-up clear, the
readout data path and byte parity. The merge model has three lanes in a two-level tree,
times 0 to 1 with a stalling output and 0 to 2 without, and leaves out frames, the books,
the event log and the RTL's registered pops and front compare.

Counterexamples found while the models were written, each a directed test candidate:

| Model variant | Failing property | Case |
|---|---|---|
| histogram, fence not resent after an sram reset | every bank gets the fence, liveness | the fence sits in both queues when the sram reset flushes them, and no bank ever reads its half |
| histogram, clear not resent | every bank gets the clear | the clear command is dropped by an sram reset after the acknowledge |
| histogram, no forwarding, or an entry held 3 cycles instead of 4 | one current value per bin | two increments of one bin in consecutive read slots; the second read returns before the first write lands |
| histogram, forwarding ignores the bin | same | increments to bins 1 and 0 of one bank in consecutive slots |
| histogram, table of one entry | increment waits for an entry | two increments to a bank 8 cycles apart |
| histogram, clear done before its last write lands | swap into a half that is not clear | a swap within 6 cycles of the last clear write |
| histogram, readout before the table drains | readout sees an incomplete count | a host read in a free slot before the last write lands |
| merge, front unset while no lane is live | output order | an item of a lost lane still in the tree when another lane reseeds older |
| merge, dead interval closed at the front | dead interval ends before it starts | a late cut drops the head, and the lane rejoins at once |
| merge, rejoin guard of 1 or 0 | output order | a lane compares against a front that an item in flight has not yet reached |
| merge, node watermark from the newest buffered item | output order | lane 2's (0,2) overtakes lane 1's (0,1) waiting in node A |
| merge, no front check on rejoin | output order | design review R2 |
| merge, rejoining lane presents the front | rejoin holds the tree | the tree runs ahead of a slow lane, which never rejoins |

Not run here: the counterexample variants themselves; they were run while the models
were written and are not kept as files.
