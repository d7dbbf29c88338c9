# Second full place and route of the clinical image

Netlist: `flow/synth.sh 0 3` on commit 4de0e9d (after the area rework), 34,511 LUT4,
5,719 CCU2C, 447 DPR16X4, 40,889 flip-flops, 84 DP16KD, 16 MULT18X18D. Place and route:
nextpnr-ecp5 0.11.1 with the shell regions of `flow/regions.py`, on the shared machine
with other jobs running.

## Runs

| Run | Placer | Router | Regions | Result |
|---|---|---|---|---|
| `make pnr`, seeds 1 to 4 | static | router1 | yes | placed in about 12 min; after 55 min seeds 1 and 3 still had 39,000 and 22,000 of 232,297 arcs to route and seeds 2 and 4 had stalled near 110,000 and 177,000; stopped |
| seed 1 | static | router2 | yes | overuse fell to about 3,000 wires and then grew again (8,563 at iteration 46); stopped |
| seed 1 | static | router1 | no | 200,000 arcs left after 33 min; stopped |
| seed 1 | heap | router1 | yes | routed in 29 min (placement 20 min), the record below |

The static placer left about 10% of its cells overlapping before strict legalisation,
which then added 35% to the wire length (HPWL 324,000 to 438,000). The heap placer's
placement routed.

## Result of the routed run (heap placer, seed 1)

```
Info: Routing complete.
Info: Router1 time 1715.54s
ERROR: Max frequency for clock              '$glbnet$sram_clock': 95.70 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock        '$glbnet$link_right_clock': 125.91 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock         '$glbnet$link_left_clock': 118.96 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock            '$glbnet$eth_tx_clock': 123.58 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 216.73 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock              '$glbnet$core_clock': 71.39 MHz (FAIL at 90.00 MHz)
```

| Resource | Used | Available | % |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 51,385 | 83,640 | 61.4 |
| TRELLIS_FF | 40,629 | 83,640 | 48.6 |
| TRELLIS_RAMW | 447 | 10,455 | 4.3 |
| DP16KD | 84 | 208 | 40.4 |
| MULT18X18D | 16 | 156 | 10.3 |
| EHXPLLL | 4 | 4 | 100 |
| TRELLIS_IO | 173 | 365 | 47.4 |
| IOLOGIC / SIOLOGIC | 135 / 14 | 224 / 141 | |

The lane FIFOs take 16 of the 84 block RAMs, one per link (design review R14). The
shell regions held 13,221 cells (left links), 14,901 (right links and list-mode lanes),
117 each for the SRAM strips and 15 for the Ethernet pins.

![placement](2026-12-21-clinical-pnr-2.png)

## Worst paths

| Clock | Delay | Logic / routing | Path |
|---|---|---|---|
| core | 14.01 ns | 2.7 / 7.1 ns | coincidence opener queue block RAM output, the 32-bit carry chain that restores the opener's upper stamp bits, into the queue head register |
| sram | 10.45 ns | 1.4 / 8.6 ns | sram reset register, through a bank's write-ready logic, into its writes-in-flight count |
| link_left | 8.41 ns | 1.6 / 6.4 ns | link_left reset register, through lane 5's FIFO flush and fill-level carry chain, into `write_count` |
| eth_tx | 8.09 ns | 0.7 / 6.7 ns | eth_tx reset register into the readout FIFO's read pointer |
| link_right | 7.94 ns | met | IDDRX2F output through the comma search |

Three of the four misses start at a domain's reset register, whose single flip-flop fans
out to thousands of loads over most of the die, so most of each path is routing. The core
miss is the block RAM clock-to-output (about 4 ns) of the new opener queue followed by a
carry chain in the same cycle.

## Fixes that follow

- Give each unit its own registered copy of its domain reset, so no reset net crosses the
  die within one cycle, and keep the copies from being merged.
- Register the opener queue's block RAM output before the upper-bit restore in the
  coincidence unit.
- Make the heap placer the flow's placer, since the static placer's placement did not
  route in the time given.
- Paths between clocks and at the pins are not timed by nextpnr. The worst of them in
  this run (6.8 ns from the board reset pin into the core reset synchronizer, 5.9 ns core
  to sram for the histogram's reset release) are listed by `tools/timing_summary.py`,
  and the crossing list that bounds them is not yet written.

## Not run

Seeds 2 to 4 with the heap placer, and the crossing check against a committed list.
