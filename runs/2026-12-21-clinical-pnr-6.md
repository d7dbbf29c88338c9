# Sixth full place and route: every clock of the clinical image met on seed 4

Netlist: `flow/synth.sh 0 3` on the RTL of commit 29081fb, which adds to the fifth run's
netlist the histogram unit's `sram_in_reset` formed from register outputs (the OR of eleven
registers, among them one register that takes the eight increment queues' next flush
state, against a 26-term OR that reached into every queue's write state). Later commits
change only the sweep RTL, which the clinical image does not contain, and testbenches; the
clinical netlist of commit d4d7536 has the same 84,955 cells with the same connections.
Flow as committed (`flow/pnr.sh`: heap placer, shell regions of `flow/regions.py`),
four seeds side by side with the CI run and simulations on the machine.

## Result

Seed 4 placed (HeAP 511 s, SA refinement 319 s) and routed (router1 438 s), and every
clock meets its target with positive hold slack:

| Clock | Target (MHz) | Fmax (MHz) | Setup slack (ns) | Hold slack (ns) |
|---|---|---|---|---|
| core | 90 | 90.44 | +0.054 | +0.408 |
| sram | 100 | 111.87 | +1.061 | +0.408 |
| eth_tx | 125 | 152.14 | +1.427 | +0.408 |
| eth_rx | 125 | 204.42 | +3.108 | +0.408 |
| link_left | 125 | 147.84 | +1.236 | +0.342 |
| link_right | 125 | 138.33 | +0.771 | +0.342 |

Utilization: 51,171 `TRELLIS_COMB` (61.2%), 44,766 flip-flops (53.5%), 85 DP16KD,
16 MULT18X18D, 4 PLLs, 173 I/O pads. The summary (`tools/timing_summary.py`) found no
nextpnr warning and no hold violation.

Seeds 1, 2 and 3 never finished the first iteration of the heap placer's analytical
step and were stopped after 20 minutes, as on the fifth run's netlist
(`runs/2026-12-21-clinical-pnr-5.md`). So one seed of four meets every clock, against
the two of four that closure needs.

## Worst paths

| Clock | From | To | Delay (ns) | Logic levels |
|---|---|---|---|---|
| core | `frames.next_boundary` | `frames.record_start[1]` (enable) | 11.06 | 10 |
| sram | `histogram.sram_reset[1].copy.reset_out` | `histogram.port[1].device.bank[0].unit.half_state[0]` | 8.94 | 9 |
| link_right | `link_in[12]` input register | `lane[4].rx.gearbox.comma_fill_held` | 7.23 | 6 |
| link_left | `lane[3].rx.gearbox.code` | `lane[3].rx.decoder.control_seven` | 6.76 | 8 |
| eth_tx | `ethernet.management.step_write` | `ethernet.management.shift` (enable) | 6.57 | 5 |

The core path, 0.054 ns inside its period, is the frame controller's boundary compare
into the enables of the frame records, ten levels deep. It is the next to pipeline, with
the sram clock's half-state update after the reset copy.

## Not run

Seeds 1 to 3 to the end, the service image, and the crossing and interface budgets on
this placement.
