# Sign-off runs on the RTL of the last mends

The clinical runs below are on the RTL of commit f92d37b (the mends of
`runs/2026-12-22-rejoin-cut-frames.md`, the core cuts of `runs/2026-12-22-layout.md`),
with the reference model and documents of f868981, which change no RTL. Commit 5e8e3c8
changes only the delay sweep, which the clinical image does not contain: its synthesized
clinical netlist is the same file, byte for byte, as that of f868981. The service runs are
on the RTL of 5e8e3c8. The machine ran the place and route of both images beside them, so
wall times are inflated.

## Top-level cases and coverage

`make -C tb/top coverage BUILD_JOBS=3 JOBS=3` and `make -C tb/top IMAGE=1 coverage
BUILD_JOBS=3 JOBS=3`. Each image runs every case of its own list in a Verilator build
with `--coverage-line`, and `tb/top/coverage_summary.py` counts every RTL file that the
image's elaborated netlist names.

| Image | Cases | Passed | Lines reached | Figure | Target |
|---|---|---|---|---|---|
| clinical | 35 | 35 | 4,733 of 4,906 | 96.5% | 90% |
| service | 12 | 12 | 4,966 of 5,239 | 94.8% | 90% |

The two new clinical cases pass: `top_cut_frames` (1,827 checks) and `top_rejoin_frozen`
(1,404 checks). The worst prompt latency over the clinical cases is 12.44 us
(`top_hot_block`) against 20 us. At the timeout limit the lanes leave the merge 1.825 to
1.885 us after their last frame (`top_timeout_at_limit`), and a lost link 3 us ahead of
the others leaves the merge after 1.365 us (`top_lost_link_ahead`), against 2 us.

## Rates

`make rates`, the three full-length cases in Verilator, single-threaded:

| Case | Checks | Singles sent | Singles merged | Prompts | Packets | Worst latency |
|---|---|---|---|---|---|---|
| `top_rate_frame` | 212,493 | 1,309,120 | 1,309,120 | 123,158 | 17,675 of 17,675 | 9.76 us |
| `top_rate_prompts` | 742,861 | 1,309,160 | 1,309,160 | 648,642 | 40,543 of 40,543 | 10.52 us |
| `top_rate_relock` | 212,154 | 1,307,320 | 1,307,200 | 122,541 | 17,690 of 17,690 | 8.92 us |

In `top_rate_relock` lane 9 leaves the merge 1.845 us after its last frame. The 121
singles that the summary counts as lost in that case are compared with the model like
every other result, and the case passes.

## Netlist smoke and four-state run

`make -C tb/top synth-netlist` on commit f868981, whose RTL is that of f92d37b: the
clinical image synthesized by `flow/synth.sh` with the shell stitched in, written out as
Verilog and run on the smoke case with the ECP5 cell models of `sim/ecp5`, one gain
table block of every module loaded over Ethernet. `top_netlist_smoke`: 1,515 checks
passed, 0 failed; 18 of 18 list-mode packets received and matched (31 events), worst
latency 2.94 us.

`make -C tb/fourstate test`: 3,804 checks passed, no unknown control output after reset.

## Planted faults of the unit testbenches

These targets are outside `make test`. `make -C tb/cond planted`: both planted faults
(the gate compared with the lane's registered frame view instead of the bus, and the
older-frame choice made from the moving item while the lane holds) fail the lane
testbench, each on the check of the registered frame decisions among others.
`make -C tb/merge planted`: all 26 planted faults fail the merge testbench on both seeds
run (1 and 2).

## Protocol models

`make model` (rumur, four threads, models of commit 66792b7), beside the place and route:

| Model | States | Time | Verdict |
|---|---|---|---|
| merge, rejoin scope | 3,329,213 | 81 s | no error |
| merge, restart scope | 602,751 | 43 s | no error |
| merge, output scope | 614,805 | 21 s | no error |
| merge, cut scope | 2,146,951 | 50 s | no error |
| histogram | 10,091,435 | 162 s | no error |

`make -C formal/murphi planted planted-histogram`: each of the merge model's 12 planted
faults and each of the histogram model's 23 stops on the property named with it.

The merge model without its three changes (`SEED_CHECKED`, `BOOKS_RESET` and
`RESET_FLUSH_FRONT` false), three threads: the rejoin scope stopped on "a lane is in the
merge only while the front is set" after 285,349, 1,189,959, 651,490 and 1,024,108
states (7 to 33 s) in four runs, and the restart scope on its log assertion after 1,399
states.
