# Protocol models after the rework

Run: `make -C formal/murphi` on the models of commit 2076434 (rumur from the Debian
package, C compiled with `-O2 -mcx16`, 4 threads) on the shared machine.

| Model | Scope | States | Time | Verdict |
|---|---|---|---|---|
| `histogram.m` | one port, banks 0 and 1, ten-cycle schedule | 10,091,435 | 137 to 165 s | No error found |
| `merge.m` | rejoin (lag cuts, two items per lane in flight) | 2,802,138 | 65 s | No error found |
| `merge.m` | restart (full outages, seeds, core resets, event log) | 601,376 | 50 s | No error found |
| `merge.m` | output (output stalls) | 617,699 | 21 s | No error found |

Each run is under the five-minute limit. What each scope leaves out is written in the
protocol-models section of the specification.

The merge model, rewritten for the rejoin rule at the root, first found three faults in
the merge RTL: a lane made live by a seed grant after its request had fallen, the books
waiting through a core reset for a seed reference that the reset had removed, and a join
logged before its seed across a core reset. Before the fixes the rejoin scope stopped at
1,767,908 states ("a lane is in the merge only while the front is set") and the restart
scope at 65,655 states ("lane seeds in the log while in"). Each fault is now a merge
testbench case that failed on the old RTL (commit 8b08733).

Planted faults: `make -C formal/murphi planted` catches all 10 merge faults and
`make -C formal/murphi planted-histogram` all 23 histogram faults (8.4 min), each on the
property named for it. Four histogram checks have no planted fault and were never seen to
fail: one old half per bank, no write into a half under readout, no read while a write to
its word is in flight, and no increment behind its half's fence.

A separate histogram run with an entry hold of 4 and the look-ahead comparison switched
off also passes (10,086,205 states), so the hold of 5 in the RTL is needed only to keep
the look-ahead choices equal to the live ones.
