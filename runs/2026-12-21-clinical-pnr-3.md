# Third full place and route of the clinical image

Netlist: `flow/synth.sh 0 3` on commit 8bae9dc, which adds to the second run's netlist a
registered copy of each domain reset per unit, link lane and histogram port, the
registered register-bus fabric, the registered opener-queue output of the coincidence
unit, and the merge fixes found by the protocol model. 32,538 LUT4, 6,085 CCU2C, 427
DPR16X4, 43,323 flip-flops, 85 DP16KD, 16 MULT18X18D. Place and route: `flow/pnr.sh`
(heap placer, shell regions), seed 1, on a lightly loaded machine: placement 11.5 min,
routing 6.1 min. The same run on seed 2 stayed in the heap placer's analytical step for
over 30 min and was not finished when this record was written.

## Result, seed 1

```
Info: Routing complete.
Info: Max frequency for clock              '$glbnet$sram_clock': 109.69 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock        '$glbnet$link_right_clock': 127.50 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock         '$glbnet$link_left_clock': 142.84 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock            '$glbnet$eth_tx_clock': 118.51 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 172.80 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock              '$glbnet$core_clock': 77.07 MHz (FAIL at 90.00 MHz)
```

| Clock | Target (MHz) | Second run | This run |
|---|---|---|---|
| core | 90 | 71.39 | 77.07 |
| sram | 100 | 95.70 | 109.69 |
| link_left | 125 | 118.96 | 142.84 |
| link_right | 125 | 125.91 | 127.50 |
| eth_tx | 125 | 123.58 | 118.51 |
| eth_rx (rgmii_rxc) | 125 | 216.73 | 172.80 |

Utilization: 50,252 TRELLIS_COMB (60%), 43,063 TRELLIS_FF (51%), 427 TRELLIS_RAMW, 85
DP16KD (40%), 16 MULT18X18D, 4 EHXPLLL, 173 I/O.

![placement](2026-12-21-clinical-pnr-3.png)

## Worst paths

| Clock | Delay | Logic / routing | Path |
|---|---|---|---|
| core | 12.98 ns | 2.3 / 10.0 ns | frame controller `next_boundary` register, across the die to conditioning lane 6, its 32-bit boundary compare carry chain, into the single's outcome and item registers |
| eth_tx | 8.44 ns | 0.7 / 7.3 ns | Ethernet's eth_tx reset copy through the readout acknowledge logic into the control's response status |
| sram | 9.12 ns | met | a bank's entry state through the in-flight table hold into the increment queue's head |
| link_right | 7.84 ns | met | IDDRX2F output through the comma search |

The reset copies removed the reset paths that limited the sram and link clocks in the
second run, and the registered queue output removed the coincidence path. The core clock
is now limited by the frame bus: the frame controller drives the boundary time to all
sixteen conditioning lanes, which compare it with each single's corrected time in the
same cycle, and 10 ns of the path is routing. Ethernet transmit is limited by its one
reset copy, which still spans the whole Ethernet unit.

## Fixes that follow

- Register the frame bus at each conditioning lane, with the frame controller announcing
  a boundary one cycle ahead, so that the broadcast has a cycle of its own.
- Give the Ethernet unit's transmit side one reset copy per block.
- Run seeds 2 to 4.

## Not checked

Paths between clocks and at the pins, which nextpnr does not time; the worst in this run
are 7.4 ns from the core clock to the `link_led` pins and 7.2 ns from the board reset
pin into the core reset synchronizer. No crossing list is committed yet.
