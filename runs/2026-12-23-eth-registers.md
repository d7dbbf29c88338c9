# Ethernet registers read back at the pins

A one-line fault in the Ethernet unit's register read decode, `{27'd1, mdio_number}` in
place of `{27'd0, mdio_number}` in `rtl/eth/eth_control.sv`, passed every check of
`make test` on commit 296166c: no case read `mdio_number` back, and none checked the bits
outside a field of the Ethernet page. The new clinical case `top_eth_registers`
(`directed = eth_registers`, no traffic) reads every register of the page at the pins of
`pet_top` (`IMAGE=0`, `NFOV_MAX=3`) once the PHY start-up has ended:

- `mac_high` and `udp_port` read with bits 31:16 zero, then written with bits 31:16 set
  and their own field, and read back as the field alone;
- `mdio_phy`, `mdio_number` and `mdio_data` written with 0xFFFFFFFF, the complement of
  their field, 0xA5A5A5A5, 0x5A5A5A5A and 0, each read back as the written value masked
  to the field (bits 4:0, 4:0 and 15:0);
- `mdio_command` reads exactly 0x100 (start-up done, PHY present, delay check passed,
  not busy, not refused), and `mdio_read` reads bits 31:16 zero;
- the words 0x0800D, 0x0800E, 0x0800F, 0x08010, 0x08019, 0x08100 and 0x08FFF read zero,
  and writes of 0xFFFFFFFF to them leave the management registers, `mac_high`, `udp_port`
  and the status unchanged.

The case runs in `make test` (`CI_CASES` of `tb/top/Makefile`). The interface document's
Ethernet registers section now states that bits outside the fields read zero and ignore
writes, as the RTL does.

## Planted faults

Each row is one line of `rtl/eth/eth_control.sv` changed in a copy of `rtl/`, built and
run with `make -C tb/top case CASE=top_eth_registers RTL_DIR=<copy>/rtl BUILD=<copy>/build`
(Verilator 5.046). The unmodified RTL gives 114 passed, 0 failed.

| Line | Fault | Result | First failure |
|---|---|---|---|
| 179 | `{27'd1, mdio_number}` | 108 passed, 6 failed | mdio_number reads 0x3f after a write of 0xffffffff, expected 0x1f |
| 178 | `{27'd1, mdio_phy}` | 108 passed, 6 failed | mdio_phy reads 0x3f after a write of 0xffffffff, expected 0x1f |
| 170 | `{16'd1, mac_address[47:32]}` | 112 passed, 2 failed | eth_mac_high reads 0x10250, expected bits 31:16 zero |
| 173 | `{16'd1, udp_port}` | 112 passed, 2 failed | udp_port reads 0x15045, expected bits 31:16 zero |
| 180 | `{16'd1, mdio_data}` | 108 passed, 6 failed | mdio_data reads 0x1ffff after a write of 0xffffffff, expected 0xffff |
| 181 | `{21'd1, mdio_delay_failed, ...}` | 112 passed, 2 failed | mdio_command reads 0x900 after the start-up, expected 0x100 |
| 181 | `..., mdio_startup_done, 6'd1, ...` | 112 passed, 2 failed | mdio_command reads 0x104 after the start-up, expected 0x100 |
| 183 | `{16'd1, mdio_read_data}` | 113 passed, 1 failed | mdio_read reads 0x10180, expected bits 31:16 zero |
| 184 | `default: local_data = '1;` | 111 passed, 3 failed | unused Ethernet word 0x800d reads 0xffffffff |
| 187 | `local_data = '1;` (outside the first 16 words) | 110 passed, 4 failed | unused Ethernet word 0x8010 reads 0xffffffff |

The first row is the fault of the read decode that CI missed; the others are the same
change on the other zero fills of that decode. These copies are not part of the planted
fault table, whose rows are drawn by `tools/mutate.py`.

Not run: the other top-level cases of either image, since only the testbench changed and
`check_phy_reset` now calls the start-up wait that it held before as a local function;
`top_phy_reset_in_frame` and `top_ci` run in `make test`.
