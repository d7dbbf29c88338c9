# Out-of-context timing of each unit

Each unit was synthesized alone (`synth_ecp5 -nowidelut`) and placed and routed with
`nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8`, four seeds side by
side, against a target a third faster than its clock (120 MHz for core logic, 133 MHz
for sram, 167 MHz for the 125 MHz link and Ethernet domains). The commands are the
`timing` targets of each unit's testbench Makefile. The figures are from the runs made
while each unit was written, before the commit that added it.

| Unit | Target | Fmax, seeds 1 / 2 / 3 / 4 (MHz) | Size | Verdict |
|---|---|---|---|---|
| link receiver, one | 167 | 173.6 / 171.7 / 159.0 / 166.4 | 1,293 LUT4, 847 FF, 1 EBR | met on 2 of 4 |
| link receivers, eight on one clock | 167 | 136.3 / 146.8 / 143.1 / 156.1 | 10,126 LUT4, 6,776 FF, 8 EBR | missed (meets 125) |
| conditioning, one lane | 120 | 169.0 / 165.2 / 169.6 / 169.5 | 583 COMB, 609 FF, 2 EBR, 1 DSP | met |
| conditioning, 16 lanes | 120 | 126.4 (seed 1 only) | 9,565 COMB, 9,758 FF, 32 EBR, 16 DSP | met, one seed |
| coincidence, NFOV_MAX 3 | 120 | 182.9 to 191.9 | 1,043 LUT, 788 FF | met |
| coincidence, NFOV_MAX 5 | 120 | 175.0 to 192.5 | 1,023 LUT, 788 FF | met |
| list-mode framer | 120 | 136.9 / 140.4 / 138.7 / 140.2 | 1,208 COMB, 566 FF, 4 EBR | met |
| list-mode lane serializer | 167 | 216.7 / 218.0 / 218.3 / 220.5 | 388 COMB, 218 FF | met |
| estimator | 120 | 93.9 / 96.7 / 96.1 / 98.4 | 6,414 cells, 3,492 FF, 16 EBR | missed (meets 90) |
| frame controller | 120 | 135.5 / 148.8 / 136.1 / 132.3 | 1,720 COMB, 761 FF | met |
| histogram port with 4 banks | 133 | 140.0 / 143.1 / 134.1 / 136.6 | 2,119 LUT, 1,509 FF | met |
| histogram unit, sram clock | 133 | 118.8 / 121.5 / 133.7 / 117.2 | 6,832 LUT, 4,412 FF | met on 1 of 4 (meets 100) |
| histogram unit, core clock | 120 | 117.2 / 114.7 / 119.3 / 108.6 | same run | missed (meets 90) |
| Ethernet, eth_rx | 167 | 249.2 / 220.3 / 240.0 / 247.7 | 3,320 COMB, 3,534 FF, 1 EBR | met |
| Ethernet, eth_tx | 167 | 165.4 / 169.7 / 167.6 / 170.1 | same run | met on 3 of 4 |
| Ethernet, core side | 120 | 242.1 / 210.6 / 208.8 / 228.8 | same run | met |

Causes of the misses, from the critical paths that nextpnr reported:

- Link receivers: the first decoder stage (6-bit decode), the phase tracker's move logic
  and the loss and live logic. Area is also 1.8 times the 700-LUT budget, mostly the
  tracker (469 LUT-equivalents) and the per-link counters (210).
- Estimator: the one-cycle loop that compares, evaluates, loads the next opener and
  shifts the comparison slots. Keeping the slots' relation to the next opener in
  registers would start the look-ahead from flip-flops.
- Histogram unit: the write-back selection into the bank access register and the
  readout merge into the readout queue, with about 7 ns of each path in routing.
- Ethernet transmit: block RAM clock-to-output into a fabric register. Yosys maps the
  datagram buffer without the EBR output register.

Not run: the merge, timed alone, has no record here yet.
