# Sign-off runs on the RTL of the core cuts

Every run below is on commit 15343de (the core cuts of `runs/2026-12-22-core-cuts.md`),
on a machine that ran place and route beside them, so the wall times are inflated.

## Top-level cases and coverage

`make -C tb/top coverage BUILD_JOBS=3 JOBS=3` and `make -C tb/top IMAGE=1 coverage
BUILD_JOBS=3 JOBS=3`, side by side. Each image runs every case of its own list in a
Verilator build with `--coverage-line`, and `tb/top/coverage_summary.py` counts every RTL
file that the image's elaborated netlist names.

| Image | Cases | Passed | Lines reached | Figure | Target |
|---|---|---|---|---|---|
| clinical | 33 | 33 | 4,732 of 4,911 | 96.4% | 90% |
| service | 12 | 12 | 4,976 of 5,245 | 94.9% | 90% |

| Unit | Clinical | Service |
|---|---|---|
| coinc | 271 / 271 | 268 / 271 |
| common | 160 / 162 | 160 / 162 |
| cond | 141 / 142 | 141 / 142 |
| estimator | 730 / 742 | 27 / 33 |
| eth | 857 / 903 | 831 / 903 |
| frame | 207 / 209 | 190 / 209 |
| hist | 461 / 479 | 459 / 479 |
| link | 599 / 667 | 599 / 667 |
| listmode | 378 / 378 | 378 / 378 |
| merge | 629 / 650 | 620 / 650 |
| monitor | 123 / 125 | 123 / 125 |
| sram | 7 / 7 | 7 / 7 |
| sweep | | 1,004 / 1,043 |
| top | 169 / 176 | 169 / 176 |

The worst prompt latency over the clinical cases is 12.44 us against 20 us. At the
timeout limit the lanes leave the merge 1.825 to 1.885 us after their last frame, and a
lost link 3 us ahead of the others leaves the merge after 1.365 us, against 2 us.

`top_service_reset_link_left` runs 5.1 ms instead of 4.1 ms since commit 000904d. With
the conditioning spare a link reset loses fewer singles, frame 0's solve took 113 sweeps
instead of 34, and its clear ended after the last boundary that the 4.1 ms data could
close (`runs/2026-12-22-service-reset-link-left.md`). The other 4.1 ms service cases had
123 to 391 us of the same margin on commit 93d6def.

## Rates

`make rates`: all three full-length cases pass.

| Case | Checks | Singles sent | Singles merged | Prompts | Worst latency |
|---|---|---|---|---|---|
| `top_rate_frame` | 212,493 | 1,309,120 | 1,309,120 | 123,158 | 9.76 us |
| `top_rate_prompts` | 742,861 | 1,309,160 | 1,309,160 | 648,642 | 10.52 us |
| `top_rate_relock` | 212,154 | 1,307,320 | 1,307,200 | 122,541 | 8.92 us |

In `top_rate_relock` lane 9 leaves the merge 1.845 us after its last frame, and its dead
time in frame 1 is 127.264 us. The lane FIFO high water of the relock case is 11 to 35
of 256.

## Netlist smoke case

`make -C tb/top netlist NETLIST=<stitched clinical netlist of make synth>`: 1,515 passed,
0 failed, 18 of 18 packets matched (31 events).

## Not run

The four-state run and `make test` run in the CI of the landing, not here. The service
loop and the Murphi models were not run again on this RTL.
