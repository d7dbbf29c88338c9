# Statistical checks of the reference model, long variant

Run: `make -C tests/stats long` on commit 3be6adf, 1 s of data time per case at
64 M singles/s (4 M/s per module), `nfov` 3, delay 10 us. Wall time 32 s on 15 cores.
Result: 119 passed, 0 failed.

The randoms estimate `E` (sum over bins of count x openers / openers_empty_delayed) is
compared with the random prompts `R` (prompts whose two singles are not a labelled true
pair). The check passes when `|E - R| <= 3 sigma` over all pairs and `3.5 sigma` for each
of the eight orientations, with `var(E - R) = E^2 (1/C + 1/Z) + R (1 - p) + 2 E p`.

| Case | tau | Input | E/R - 1, current rule | z | E/R - 1, rule without the clear condition |
|---|---|---|---|---|---|
| a | 1 ns | uncorrelated | -0.079% +- 0.117% | -0.68 | |
| a | 4 ns | uncorrelated | -0.023% +- 0.080% | -0.29 | |
| b | 1 ns | 30% in pairs, gauss 0 +- 0.4 ns | -0.042% +- 0.158% | -0.26 | +6.08% (z +38.4) |
| b | 4 ns | as above | -0.006% +- 0.106% | -0.06 | +1.65% (z +16.5) |
| c | 4 ns | 20% in pairs, gauss 0.5 +- 0.2 ns | -0.057% +- 0.095% | -0.60 | +1.46% (z +16.3) |

Lines from `stats_randoms_c_tau4.txt`:

```
clear rule: E/R - 1 = -0.057% +- 0.095%
PASS clear rule: estimate E against random prompts R, all pairs: 3.02094e+06 vs 3.02268e+06, sigma 2865, z -0.60 (limit 3.0)
legacy rule bias: E/R - 1 = +1.462% (z +16.29); legacy E / clear E - 1 = +1.520% on the same singles
```

The rule without the clear condition is the one the architecture plan started from.
Case (c) shows the 1.5% bias that motivated the clear condition, and the current rule
removes it. At 20 ms (the short variant in CI) that bias is only about one sigma, so
only the long variant can tell the two rules apart.

Hot block (design review R7): half of module 2's singles in block 17, 10% in pairs.
All 2,319,085 increments are keyed by the pair's first module's block, and the hot row
and the mirrored line hold the expected shares (for pair (2,10): 20,909 against
20,914.5 in the hot row, 707 against 646.6 in the mirrored column, z +2.39).

Sweep: planted offsets of -128 to +128 units on eight modules, step 16 units, 32
delays. Every offset is recovered within one step (worst 5.7 units, 0.35 step). With
the solved registers loaded, a second sweep measures every remaining offset within
5.0 units.

Not run here: the checks on the RTL. These figures are the model's alone.
