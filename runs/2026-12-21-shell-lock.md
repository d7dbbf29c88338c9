# Shell lock: both images placed around one locked shell

Netlists: `make synth` of commit 49038ca (the RTL of main at 07fe528), with the shell
modules mapped apart (`flow/synth_shell.sh`). Place and route: nextpnr-ecp5 0.11.1, heap
placer, `flow/pnr.sh` with the shell bound by `flow/lock.py` to the sites of
`flow/shell_lock.tsv` of commit 49038ca. Up to four runs side by side on a machine at a
load of 7 to 38 on 15 cores, so every time below is inflated.

## Cause of the legaliser stall

The stall comes from three properties of nextpnr 0.11 that the shell regions combine,
read in `placer_heap.cc`, the ECP5 packer and the ECP5 slice validity check:

- The packer ties every flip-flop to the LUT that drives its DI input (17,368 such pairs
  in the clinical image), and the LUTs of a carry chain to each other. The strict
  legaliser places such a cluster only on free sites or by ripping up single cells. It
  never rips up another cluster, since chain rip-up is off for the ECP5.
- All eight flip-flops of a logic tile must share clock, LSR and their inversions, and the
  two of a slice their CE. A cluster whose control set matches no tile within reach has no
  legal site until the search meets an empty tile.
- The legaliser's search and the cut spreader are both clamped to the region. When the
  spreader's bin for a constrained cell lies outside its region, both bounds of the bin
  are clamped to the same region edge, and the cell lands exactly on it. The solver pulls
  shell cells towards the core, so they reach strict legalisation stacked on the inner
  edges of their regions.

Without regions the search widens until it meets an empty tile, which is why runs without
regions never stalled. Inside a region every tile within reach soon holds a flip-flop of
another control set. A single flip-flop then rips up another on a crowded edge, which
rips up the first in turn (the list-mode and link flip-flops that took 10,000 legaliser
calls each in the fifth run), and a LUT that roots a cluster with a rare control set
finds no site at all (the service image's `timeout_written_LUT4_Z_6`, a cluster root, after
214 million attempts). The fill figures of `flow/regions.py` count perfect packing and
cannot show this. The part that the core plays was seen directly: the clinical image's
shell placed alone into the same regions finished every heap iteration in 7 to 70 s,
while the full netlist with the same regions did not finish its first iteration in 10
minutes on seeds 2 and 4.

## Fix

The shell is bound to fixed sites before placement, so its cells never pass through the
spreader or the strict legaliser, and the core is placed without regions.
`make shell-lock` places the clinical image's shell alone into the shell regions
(`flow/shell_only.py`, `flow/regions.py`, heap density 0.9, no routing), and
`flow/make_lock.py` writes the sites of the shell cells of the full image.
`flow/lock.py` binds them in both images through each cell's `BEL` attribute. A run
fails before placement if a shell cell has no site, a site has no shell cell, a pad or
clock cell sits elsewhere, or a flip-flop that the packer paired with its LUT is not in
that LUT's logic cell. `make lock-check` runs the same check on both netlists without
placing them.

Binding by name needs one shell netlist in both images, which the flat synthesis did not
give:

| Synthesis | Shell cells named alike in both images |
|---|---|
| whole design flattened (before) | 25,915 of 32,385 |
| shell modules kept whole, mapped with the core | all but `link_bus[0].receiver` (9,917 of 12,145) |
| shell modules mapped apart and stitched in (now) | all 31,703 lock cells after packing; a repeated run byte-identical |

The shell modules are mapped on their own from the clinical elaboration, so a core edit
cannot rename them. Mapping them apart costs 295 TRELLIS_COMB and 271 flip-flops in the
clinical image (51,466 and 45,037), as logic no longer merges across the shell ports.
Three kinds of shell cells stay free: those in a cluster with core logic, the LUTs that
feed several flip-flops together with those flip-flops, and the shell units' core clock
logic. Which flip-flop the packer pairs with a LUT of several depends on the order of the
netlist, and the first lock split 12 such pairs in the full clinical image (caught by the
pairing check: `link_bus[0].receiver.side.lane[7].rx.window.locked_TRELLIS_FF_Q from
link_bus[0].receiver.side.lane[3].rx.window.locked_TRELLIS_FF_Q_DI_LUT4_Z`, and ten
`listmode.lanes[3].serializer.pair` flip-flops). 380 cells of the shell units are free in
either image.

The first lock that both images passed also held the shell units' core clock logic
(35,807 sites). With it every seed tried placed, but the shell placed alone had put the
lane FIFO read sides and the register bridges by their shell neighbours, far from the
core logic they meet within one cycle. The estimates after placement were:

| Image, seed | HeAP (s) | SA (s) | core | sram | link_left | link_right | eth_rx | eth_tx |
|---|---|---|---|---|---|---|---|---|
| clinical, 1 | 934 | 457 | 43.16 | 88.77 | 135.56 | 60.31 | 152.04 | 147.02 |
| service, 1 | 1,807 | 260 | 43.15 | 109.06 | 130.09 | 92.65 | 111.31 | 147.02 |
| service, 2 | 967 | 324 | 51.96 | 110.41 | 106.83 | 55.55 | 110.68 | 147.02 |

Router1 still had 178,000 arcs to route after 10 minutes, and the runs were stopped. The
lock now holds only the shell's logic on its own clocks, like the Ethernet region before.

## Results

Both images pass `make lock-check` with the committed lock (31,703 sites, 380 cells of
the shell units free), and every run below bound all 31,703 cells before placement
(`Placed 31703 cells based on constraints`). The shell of the lock, placed alone (the
core clock cells drawn here are free in the full images):

![shell lock](2026-12-21-shell-lock.png)

| Flow | Netlist | Seeds | Placed | Routed | Every clock met |
|---|---|---|---|---|---|
| shell regions (before) | clinical, 29081fb (sixth run) | 1 to 4 | seed 4 | seed 4 | seed 4 (core 90.44 MHz) |
| shell regions (before) | service, 95086c2 (fifth run) | 1, 2 | none (legaliser error) | - | - |
| shell regions | clinical, 49038ca | 2, 4 | none in 10 min | - | - |
| first lock, 35,807 sites | clinical 1, service 1 and 2 | 3 | all 3 | stopped with 178,000 arcs left | no (core 43 to 52 MHz estimated) |
| lock of 49038ca | clinical and service 1 to 4 | 1 to 4 | see below | see below | see below |

Runs of the committed lock at the time of this record (21:20), estimates after placement
in MHz:

| Image, seed | HeAP / of it legaliser (s) | SA (s) | core | sram | link_left | link_right | eth_rx | eth_tx | State |
|---|---|---|---|---|---|---|---|---|---|
| clinical, 1 | 875 / 786 | 216 | 47.31 | 79.54 | 121.20 | 111.17 | 162.13 | 140.61 | routing, 175,154 arcs left after 104,000 iterations |
| clinical, 2 | 900 / 793 | 382 | 61.66 | 85.43 | 121.20 | 123.05 | 180.25 | 140.61 | routing |
| service, 1 | - | - | - | - | - | - | - | - | heap, iteration 13 |
| service, 2 | - | - | - | - | - | - | - | - | heap, iteration 18 |

Every seed tried with a lock has placed, in both images, where the regions stalled. No
clock but eth_tx and eth_rx is estimated to meet, and the core is far from it: the
estimates are no better than those of the runs without regions in
`runs/2026-12-21-placement-flow.md` (core 63.1 and 61.7 MHz). The strict legaliser still
takes 790 s of the heap's 900 s for the core alone. The shell placed alone spreads over
3,900 of the 5,466 logic tiles of its regions (about half full in LUTs), so almost every
tile there holds a shell flip-flop and is closed to core flip-flops of another control
set, and the core that its solver pulls towards the shell is legalised far from it. The
lock must therefore come from a compact shell: smaller regions for the shell placed alone
(by an estimate from the region capacities, 75 to 80% LUT fill shrinks the link regions from 41 to about 27 and 32 columns) or a
placement of the full image with the shell bound at a strength that the annealer may
still move inside its regions. Neither was run.

## Failed, open or not run

- Timing closure: no run of the committed lock meets the clocks. Which path limits the
  core is not known, since nextpnr names the critical paths only after routing.
- The runs of the committed lock were still going when this record was written. Seeds 1
  and 2 of both images write to `build/pnr/{clinical,service}-s{1,2}`, and seeds 3 and 4
  follow each in its slot into `build/pnr/{clinical,service}-s{3,4}`, each with
  `summary.md` (`tools/timing_summary.py` with the Makefile's clocks) and `placement.png`.
- `make pnr`, `make pnr-service` and `make shell-lock` were not run as targets: the runs
  used their commands by hand on one synthesis. The committed lock came from those
  commands on seed 1 of the shell alone.
- The lock check was seen to fail on a real case (the 12 split pairs of the first lock)
  and `flow/stitch_shell.py` on a missing shell netlist, but no run showed the check
  failing on a netlist with renamed shell cells.
- The netlist smoke test on the stitched clinical netlist (`make -C tb/top netlist`) was
  started and had not finished. The stitched netlists pass `tools/io_check.py`. The
  top-level regression, lint and the four-state run were not rerun on the new synthesis.
- The image netlist and the shell netlist are stitched by module name with the ports
  checked, not the parameters. A shell module that took `IMAGE` would get the clinical
  netlist in the service image unnoticed.
