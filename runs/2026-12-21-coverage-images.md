# Line coverage of both images on their top-level cases

`make -C tb/top coverage BUILD_JOBS=4 JOBS=4` and `make -C tb/top IMAGE=1 coverage
BUILD_JOBS=4 JOBS=3` were run side by side on commit 6b6853f, whose RTL is that of commit
22f90f6. Each image is built by Verilator 5.046 with `--coverage-line` and runs every case
of its own list: the 31 clinical cases of `make -C tb/top all` and the 12 service cases of
`make -C tb/top IMAGE=1 service`. `tb/top/coverage_summary.py` counts the lines under
`rtl/`, and checks them against the image's elaborated netlist (yosys with read_slang,
`IMAGE` set): every RTL file that the netlist names and that holds procedural code must
have left coverage data, or the target fails.

| Image | Cases | Lines reached | Figure | Target |
|---|---|---|---|---|
| clinical | 31 | 4,679 of 4,858 | 96.3% | 90% |
| service | 12 | 4,919 of 5,188 | 94.8% | 90% |

The earlier figure, 96.0% of 4,632 lines (commit 889995a), counted only the files present
in the coverage data of the clinical cases. The service image, with its sweep, peak finder
and offset solver, had never been measured.

| Unit | Clinical | Service |
|---|---|---|
| coinc | 266 / 266 | 263 / 266 |
| common | 160 / 162 | 160 / 162 |
| cond | 135 / 136 | 135 / 136 |
| estimator | 730 / 742 | 27 / 33 (skid buffer and queue only) |
| eth | 857 / 903 | 831 / 903 |
| frame | 198 / 201 | 178 / 201 |
| hist | 437 / 452 | 436 / 452 |
| link | 599 / 667 | 599 / 667 |
| listmode | 374 / 374 | 374 / 374 |
| merge | 627 / 650 | 620 / 650 |
| monitor | 123 / 125 | 123 / 125 |
| sram | 7 / 7 | 7 / 7 |
| sweep | | 1,000 / 1,039 |
| top | 166 / 173 | 166 / 173 |

Every case passed in both images but `top_frozen_lane`, whose testbench was mended after
this build was made (its frozen link sent a marker without the 8 idle characters that
follow every marker); its coverage data is counted, and the case passes on the mended
testbench.

## Lines not reached in the service image's own unit

| File | Lines | Behaviour |
|---|---|---|
| `sweep_analysis.sv` | 24 | the lost and changed flags of a half log, analysis result 3 (incomplete) and 2 (not ready), a chunk that ends short, module statuses 3 to 5 |
| `sweep_engine.sv` | 10 | the epoch distances after a step of 1 or 2, the read pointer set back at a full line, `default` arms |
| `sweep_output.sv` | 3 | a fence sent again while an sram reset holds it |
| `sweep.sv` | 2 | two counter paths |

The lines of the other units not reached are those of the earlier record
(`runs/2026-12-21-coverage.md`): the link decoder's value tables that Verilator counts as
never hit inside a returning function, the tracker's wrap at the end of the tap range,
fault counters and the Ethernet receive errors that the PHY model never injects.

## Self-check of the target

With the records of `rtl/sweep/sweep.sv` removed from the service image's coverage data,
the summary fails: `rtl/sweep/sweep.sv is elaborated but left no coverage data`.

## Not measured

Packages (their functions are inlined by Verilator and carry no line of their own) and
files without a procedural line (`link_phy`, `listmode_output`, `sram_interface`,
`sram_pins`, `clock_reset`) are listed by the summary and not counted. Branch, toggle and
expression coverage, the unit testbenches and the netlist smoke case are not part of these
figures.
