# First full place and route of the clinical image

Netlist: `flow/synth.sh 0 3` (clinical image, `NFOV_MAX` 3), synthesized at 17:46 from
the working tree of commit 2d4eae2 plus the merge RTL as it stood then (committed later
in 5efa8f4) and the earlier frame controller interface. Synthesis took 3 min 48 s.
Place and route: `flow/pnr.sh` (nextpnr-ecp5 0.11.1, `--placer static`, seed 1, shell
regions from `flow/regions.py`), and the same netlist with the heap placer, with and
without the regions.

## Result

No run placed the design. The static placer reached its strict legalisation step after
about 13 minutes and had not finished it 45 minutes later, when this record was written.
The heap placer stopped at once, with and without the shell regions:

```
ERROR: Unable to find legal placement for cell 'link_rx[11].receiver.rx.counters.pending[1]_TRELLIS_FF_Q_DI_LUT4_Z_1' of type 'TRELLIS_COMB' after 10001 attempts, check constraints and utilisation.
ERROR: Unable to find legal placement for cell 'link_rx[12].receiver.rx.tracker.verdict_pending_TRELLIS_FF_Q' of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
```

Utilization after packing:

```
Info: 	          TRELLIS_IO:     173/    365    47%
Info: 	              DP16KD:      73/    208    35%
Info: 	          MULT18X18D:      16/    156    10%
Info: 	             EHXPLLL:       4/      4   100%
Info: 	          TRELLIS_FF:   45790/  83640    54%
Info: 	        TRELLIS_COMB:   66339/  83640    79%
Info: 	        TRELLIS_RAMW:     476/  10455     4%
```

Synthesis: 43,053 LUT4, 8,149 CCU2C, 476 TRELLIS_DPR16X4, 46,050 flip-flops, 73 DP16KD
(16 of them the lane FIFOs, one per link, as design review R14 requires), 16 MULT18X18D.
Every clock was derived from the reference by nextpnr (link_left, link_right 125 MHz,
core 90 MHz, sram 100 MHz, eth_tx 125 MHz, edge clocks 250 MHz), and `tools/io_check.py`
found all 173 port bits with a pin and an I/O type.

The shell regions held 17,280 cells (left links), 21,782 (right links and list-mode
lanes), 117 each for the SRAM strips and 18 for the Ethernet strip.

## Cause

The logic is at 79% of the device's LUT sites against the 65% that the requirements'
estimate of 54,000 LUTs implies. The largest overruns, from the unit runs:

| Unit | Budget | Synthesized |
|---|---|---|
| 16 link receivers | 11,200 | about 20,300 |
| 16 conditioning lanes | 7,200 | 9,565 |
| merge | 6,000 | 11,478 |
| 8 histogram banks | 9,600 | 6,832 |

Both heap failures are in the right-hand link receivers, whose distributed-RAM counters
and phase trackers sit in the densest region.

## Next

Move the per-link and per-module counters (link receivers, conditioning, merge books)
into block RAM in the monitors unit, share one phase acquisition engine per side, and
rebuild the decoder from equations. That should bring the image near its estimate.
Then place again with the regions, on four seeds.

Not run: routing, timing, the crossing check and the placement picture, since no
placement was reached.
