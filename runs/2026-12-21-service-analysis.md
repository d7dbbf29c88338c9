# Sweep analysis rules after the service review

The review of the service image found that the peak finder took any pair with a count
as valid, compared steps of unequal exposure, and used settings and offsets that could
differ from those the data were taken with; that the solver could stop short of
convergence and had module 0 as its only anchor; and that a reset in mid-analysis left
a mix of two analyses. The analysis now tests each peak for significance against the
pair's own bins, logs each half's settings, frame start and offsets in effect at the
frame's commit, checks for whole step cycles, flags invalid, interrupted or unequally
exposed halves, starts the solve from a breadth-first tree from a reference-module
register, and publishes every result in one cycle at completion. Settings writes are
also ignored while the sweep is busy.

The rules are written in the specification (*Delay sweep*) and carried by
`tb/sweep/solver_reference.py`, which writes the cases of the analysis testbench with
every register word expected. The testbench drives the whole sweep unit at
`NFOV_MAX = 5`, commits the frames on a modelled frame bus, serves the readout with
random stalls and compares every word.

```
$ make -C tb/sweep analysis
case 0 clean: 371 passed, 0 failed so far
...
case 12 weak peaks, significance 0: 4751 passed, 0 failed so far
4760 passed, 0 failed

$ python3 tb/sweep/solver_reference.py --check        (2 min 39 s)
3000 random pair sets: at most 219 sweeps, rounded delays within 1 fine units of the double-precision solve
chain of the review, every module at 30000: 1 sweeps, converged True, largest error 0
chain of the review, every module at 33661: 1 sweeps, converged True, largest error 0
chain of the review, every module at 196608: 1 sweeps, converged True, largest error 0
3000 chains with up to three closing pairs: at most 584 sweeps at residuals of half a 512 step per pair, at most 1389 at 393216 per pair
module 0 without pairs, reference 3: 1 sweeps, converged True, largest error 0, module 0 connected False with 0 pairs
```

| Case | Before | After |
|---|---|---|
| review chain, every module at 30,000 fine units | 1,014 sweeps | 1 sweep, exact |
| review chain at 33,661 | not converged (1,024) | 1 sweep, exact |
| slowest chain with closing pairs, largest residuals | not run | 1,389 sweeps against 4,096 |
| randoms-only pair | valid | valid only past `z = 8` |
| module 0 without pairs | 15 modules not connected | solved against reference 3 |
| core reset in mid-analysis | peaks of two analyses | previous analysis whole, result 3 |

Each check was seen to fail on a fault planted in a copy of `sweep_analysis.sv`: the
significance compare made strict (2 words wrong), the peak bank not switched (3,363),
the origin test dropped from the exposure check (32), the tree start removed (220) and
the offset-change mark removed (33). A tree parent taken from a module reached in the
same round was not caught, because no case gives two parents of one module different
starting values, so the order within a round is not yet tested.

Out of context at the default `NFOV_MAX = 3`, yosys maps the sweep unit to 10,107
LUT4, 1,911 CCU2C, 7,516 TRELLIS_FF, 48 TRELLIS_DPR16X4 and 20 DP16KD with no
multiplier block, after the trial square was made a table (one MULT18X18D had been
inferred). The analysis as it stood before could not be compared, because read_slang
refuses its use of `x`, `reach` and `used_offset` before their declaration. The unit
stays far above its budget of 6,500 LUTs, which the datapath rework has to recover.

Not run: the top-level service cases and the model, which still apply the old rules
(the service cases' frame of 246,250 ticks is not a whole number of 10,000-tick step
cycles, so their halves will now be flagged); synthesis of the whole service image;
place and route of the sweep. The conditioning path of the offsets in effect is checked
by lint only.
