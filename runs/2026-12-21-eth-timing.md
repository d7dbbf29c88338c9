# Ethernet unit out of context, before and after the pipelining and the PHY management master

The fourth routed image (`runs/2026-12-21-clinical-pnr-4.md`) missed eth_tx at 120.35 MHz
on the receive parser, `word` into `ip_fields_ok`, with 6.7 ns of routing. The unit was
timed alone as in `runs/2026-12-21-unit-timing-3.md`: `make -C tb/eth timing` (yosys
`synth_ecp5 -nowidelut`, `nextpnr-ecp5 --out-of-context`, default placer) on seeds 1 to 4,
two at a time on the shared machine, against 167 MHz for eth_tx and eth_rx and 120 MHz for
the core side. "Before" is commit 889995a, "after" is the working tree of commit f0e53e5.

## Changes

The parser now decodes the word kind and makes the fixed-value checks of the ARP and IPv4
headers in the stage that registers the byte, so the received byte, which fans out to
every captured field, feeds only registers, and `ip_fields_ok` is one LUT from its
inputs. The length checks run as free-running compares that settle long before the end
of a frame. The readout starts a job, issues a request and writes a finished chunk's
description from its channel state alone, one cycle after each decision. The control
engine loads a datagram's header fields one cycle after deciding to send it, and decodes
the PHY management command in its decode step. The clause 22 master added 136 LUTs, and
the readout rework gave back about 90.

## Results

| Clock | Aim (MHz) | Before, seeds 1 / 2 / 3 / 4 | After, seeds 1 / 2 / 3 / 4 |
|---|---|---|---|
| eth_tx | 167 | 166.72 / 171.64 / 169.43 / 168.83 | 170.07 / 155.52 / 164.55 / 183.52 |
| eth_rx | 167 | 251.07 / 241.08 / 241.84 / 235.18 | 244.74 / 257.33 / 250.63 / 249.44 |
| core side | 120 | 257.47 / 246.85 / 238.38 / 286.62 | 229.89 / 213.63 / 216.40 / 260.08 |

| Area | Before | After | Budget |
|---|---|---|---|
| TRELLIS_COMB after packing | 3,385 | 3,500 | 3,500 |
| DP16KD | 1 | 1 | 8 |

```
seed 2  Info:   clk-to-q  0.40  0.40 Source control.engine_TRELLIS_FF_Q_3.Q
        Info: 1.22 ns logic, 5.21 ns routing        (engine -> tx_bins LSR, 155.52 MHz)
seed 3  Info:   clk-to-q  4.26  4.26 Source readout.memory.0.0.DOB8
        Info: 4.26 ns logic, 1.81 ns routing        (buffer RAM read, 164.55 MHz)
```

eth_tx meets its aim on seeds 1 and 4 and misses it on seeds 2 and 3. Every seed meets
125 MHz with at least 30 MHz to spare. Before the change every seed was limited by the
buffer RAM read (4.26 ns clock-to-output, since yosys maps the RAM without its output
register), and the readout and control decisions stood just behind it
in a trial run with that RAM path removed (154 to 162 MHz). After the change the remaining eth_tx paths
are three LUTs deep and mostly routing across a unit that the out-of-context placer
spreads over about 40 columns.

## Not done or not checked

The aim of 167 MHz is missed on seeds 2 and 3, and the area sits exactly at its budget.
The parser path that limited the routed image was not timed in context, since the image
was not placed and routed again. A hand-placed DP16KD with its output register was tried
in a scratch copy, but nextpnr gives it a 4.10 ns clock-to-output, so it would not help,
and a declaration of the cell in the flow's cell file would be needed for read_slang.
