# Fourth full place and route of the clinical image

Netlist: `flow/synth.sh 0 3` on commit a663fbf, which adds to the third run's netlist a
kept registered copy of the frame bus in every conditioning lane and a reset copy per
Ethernet transmit block. 32,687 LUT4, 6,290 CCU2C, 427 DPR16X4, 44,761 flip-flops,
85 DP16KD, 16 MULT18X18D. Place and route: `flow/pnr.sh` (heap placer, shell regions) on
seeds 1, 2 and 3 side by side, with the CI run and simulations sharing the machine.

Seed 3 placed in 20 min and routed in 8.7 min. Seeds 1 and 2 were still in the heap
placer's analytical step after 35 min, as seed 2 of the third run was, and had not
finished when this record was written. Seed 4 was not started.

## Result, seed 3

```
Info: Max frequency for clock              '$glbnet$sram_clock': 106.97 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock        '$glbnet$link_right_clock': 126.63 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock         '$glbnet$link_left_clock': 134.61 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock            '$glbnet$eth_tx_clock': 120.35 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 197.59 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock              '$glbnet$core_clock': 85.11 MHz (FAIL at 90.00 MHz)
```

| Clock | Target (MHz) | Second run | Third run | This run |
|---|---|---|---|---|
| core | 90 | 71.39 | 77.07 | 85.11 |
| sram | 100 | 95.70 | 109.69 | 106.97 |
| link_left | 125 | 118.96 | 142.84 | 134.61 |
| link_right | 125 | 125.91 | 127.50 | 126.63 |
| eth_tx | 125 | 123.58 | 118.51 | 120.35 |
| eth_rx (rgmii_rxc) | 125 | 216.73 | 172.80 | 197.59 |

Utilization: 50,879 TRELLIS_COMB (60%), 44,501 TRELLIS_FF (53%), 427 TRELLIS_RAMW, 85
DP16KD (40%), 16 MULT18X18D. The seeds differ, so part of the change between runs is
placement.

![placement](2026-12-21-clinical-pnr-4.png)

## Worst paths

| Clock | Delay | Logic / routing | Path |
|---|---|---|---|
| core | 11.75 ns | 2.4 / 9.0 ns | coincidence `opener_count` through its ready into the merge root's pop decision (`root_completes`) |
| eth_tx | 8.31 ns | 1.3 / 6.7 ns | receive parser `word` into `ip_fields_ok` |
| sram | 9.35 ns | met | a bank's entry hold into its half state |

The frame bus path is gone from the top of the core list. The core clock is now limited
by the merged stream's ready, which the coincidence unit and the estimator drive into the
merge root's pop in the same cycle. The out-of-context merge runs could not see this path,
because its ready entered at an unconstrained port. A skid register at the merge output
would cut it. The Ethernet transmit path is ordinary logic of the receive parser with
6.7 ns of routing.

## Not checked

Seeds 1, 2 and 4. The paths between clocks and at the pins, which nextpnr does not time;
the worst are 8.0 ns from the board reset pin into the sram reset synchronizer and 7.9 ns
into the core one.
