#!/usr/bin/env python3
"""Unit tests of the flow tools: each tool passes its fixture and fails on every planted fault."""
import argparse
import json
import os
import re
import shutil
import struct
import subprocess
import sys
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TOOLS = os.path.join(ROOT, "tools")
CASES = os.path.join(ROOT, "tests", "cases")
TESTS = []
sys.dont_write_bytecode = True


def test(function):
    TESTS.append(function)
    return function


def tool(name, *arguments, cwd=None):
    result = subprocess.run([sys.executable, os.path.join(TOOLS, name), *arguments], cwd=cwd,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    return result.returncode, result.stdout


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def passes(name, *arguments):
    code, output = tool(name, *arguments)
    expect(code == 0, f"{name} should pass, exit {code}:\n{output}")
    return output


def fails(name, *arguments, saying):
    code, output = tool(name, *arguments)
    expect(code != 0, f"{name} should fail:\n{output}")
    expect(re.search(saying, output), f"{name} failed without '{saying}':\n{output}")
    return output


def scratch(name):
    folder = os.path.join(BUILD, name)
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    return folder


def variant(source, folder, name, edit):
    with open(source) as handle:
        text = handle.read()
    changed = edit(text)
    expect(changed != text, f"variant {name} changed nothing")
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(changed)
    return path


def json_variant(source, folder, name, edit):
    with open(source) as handle:
        data = json.load(handle)
    edit(data)
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        json.dump(data, handle)
    return path


# io_check

IO = os.path.join(CASES, "tools_io")
IO_NETLIST = os.path.join(IO, "top.json")
IO_PINS = os.path.join(IO, "pins.lpf")
IO_CLOCKS = os.path.join(IO, "clocks.lpf")


@test
def io_check_passes():
    output = passes("io_check.py", IO_NETLIST, IO_PINS, IO_CLOCKS)
    expect("8 port bits" in output, output)


@test
def io_check_faults():
    folder = scratch("io_check")
    cases = [
        ("no_locate.lpf", lambda text: text.replace('LOCATE COMP "led" SITE "B13";\n', ""), r"led: no LOCATE"),
        ("no_iobuf.lpf", lambda text: text.replace('IOBUF PORT "led" IO_TYPE=LVCMOS25 DRIVE=8;\n', ""),
         r"led: no IOBUF"),
        ("no_type.lpf", lambda text: text.replace('"led" IO_TYPE=LVCMOS25 DRIVE=8', '"led" DRIVE=8'),
         r"without IO_TYPE"),
        ("bad_type.lpf", lambda text: text.replace('"led" IO_TYPE=LVCMOS25', '"led" IO_TYPE=LVCMOS26'),
         r"unknown IO_TYPE LVCMOS26"),
        ("bad_site.lpf", lambda text: text.replace('SITE "B13"', 'SITE "Z99"'), r"Z99 is not a pin"),
        ("taken.lpf", lambda text: text.replace('SITE "B13"', 'SITE "C14"'), r"already taken"),
        ("ghost.lpf", lambda text: text + 'LOCATE COMP "ghost" SITE "A13";\n', r"ghost, which is not a top-level"),
        ("ghost_buffer.lpf", lambda text: text + 'IOBUF PORT "ghost" IO_TYPE=LVCMOS25;\n',
         r"IOBUF names ghost"),
        ("pio_b.lpf", lambda text: text.replace('"link_in" SITE "C2"', '"link_in" SITE "C1"'),
         r"must sit on pio A or C"),
        ("complement.lpf", lambda text: text.replace('SITE "B13"', 'SITE "C1"'), r"complement pin"),
        ("top_lvds.lpf", lambda text: text.replace('"clock" IO_TYPE=LVCMOS25', '"clock" IO_TYPE=LVDS'),
         r"differential LVDS on the top side"),
        ("mixed.lpf", lambda text: text.replace('"led" IO_TYPE=LVCMOS25', '"led" IO_TYPE=LVCMOS33'),
         r"bank 1: mixed VCCIO"),
        ("unknown.lpf", lambda text: text + "PROHIBIT SITE \"A2\";\n", r"unknown LPF command"),
        ("unterminated.lpf", lambda text: text + 'LOCATE COMP "led" SITE "B13"\n', r"without a closing semicolon"),
        ("blanket_reset.lpf", lambda text: text + "BLOCK RESETPATHS; # resets are synchronized\n",
         r"blanket BLOCK RESETPATHS"),
        ("blanket_async.lpf", lambda text: text + "BLOCK ASYNCPATHS;\n", r"blanket BLOCK ASYNCPATHS"),
        ("blanket_domains.lpf", lambda text: text + "# every crossing is synchronized\nBLOCK INTERCLOCKDOMAIN PATHS;\n",
         r"blanket BLOCK INTERCLOCKDOMAIN PATHS"),
        ("no_reason.lpf", lambda text: text.replace(
            '# the led is a static status output with no timing relation to the clock\n', ''),
         r'BLOCK NET "led" without a written reason'),
    ]
    for name, edit, saying in cases:
        fails("io_check.py", IO_NETLIST, variant(IO_PINS, folder, name, edit), IO_CLOCKS, saying=saying)
    fails("io_check.py", os.path.join(folder, "missing.json"), IO_PINS, saying=r"No such file")
    fails("io_check.py", IO_NETLIST, IO_PINS, variant(IO_CLOCKS, folder, "clock.lpf", lambda text: text.replace(
        '"clock"', '"clk"')), saying=r"FREQUENCY names clk")
    fails("io_check.py", IO_NETLIST, IO_PINS, variant(IO_CLOCKS, folder, "hertz.lpf", lambda text: text.replace(
        "100 MHZ", "100 HZ")), saying=r"cannot parse FREQUENCY")
    two_tops = json_variant(IO_NETLIST, folder, "two_tops.json",
                            lambda data: data["modules"]["helper"]["attributes"].update(top="1"))
    fails("io_check.py", two_tops, IO_PINS, IO_CLOCKS, saying=r"give --top")
    passes("io_check.py", two_tops, IO_PINS, IO_CLOCKS, "--top", "sensor_top")
    fails("io_check.py", IO_NETLIST, IO_PINS, "--package", "CABGA999", saying=r"no package CABGA999")


@test
def project_constraints_block_nothing_blindly():
    sys.path.insert(0, TOOLS)
    try:
        import io_check
    finally:
        sys.path.pop(0)
    constraints = os.path.join(ROOT, "constraints")
    paths = [os.path.join(constraints, name) for name in sorted(os.listdir(constraints)) if name.endswith(".lpf")]
    expect(paths, "no LPF file in constraints/")
    problems = [problem for problem in io_check.parse_lpf(paths)[3] if "BLOCK" in problem]
    expect(not problems, "\n".join(problems))


# sync_check

SYNC = os.path.join(CASES, "tools_sync")
SYNC_SOURCES = [os.path.join(ROOT, "rtl", "common", name) for name in ("sync_bits.sv", "reset_sync.sv",
                                                                        "handshake_word.sv")]


def synthesize_sync(folder, source):
    cells = subprocess.run(["yosys-config", "--datdir"], stdout=subprocess.PIPE, text=True,
                           check=True).stdout.strip() + "/ecp5/cells_bb.v"
    netlist = os.path.join(folder, os.path.basename(source).replace(".sv", ".json"))
    scopes = os.path.join(folder, os.path.basename(source).replace(".sv", "_scopes.json"))
    script = (f"read_slang -v {cells} {' '.join(SYNC_SOURCES)} {source} --top sync_top --keep-hierarchy; "
              f"hierarchy -top sync_top; design -save elaborated; flatten -scopename; select -none; "
              f"delete t:$scopeinfo %n; write_json {scopes}; design -load elaborated; "
              f"synth_ecp5 -top sync_top -nowidelut -json {netlist}")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(folder, "yosys.log"), "-p", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    expect(result.returncode == 0, f"yosys failed on {source}:\n{result.stdout}")
    return netlist, scopes


@test
def sync_check_passes():
    netlist, scopes = synthesize_sync(scratch("sync_check_pass"), os.path.join(SYNC, "sync_top.sv"))
    output = passes("sync_check.py", netlist, "--scopes", scopes)
    expect("3 synchronizer first stages" in output, output)


@test
def sync_check_faults():
    folder = scratch("sync_check")
    source = os.path.join(SYNC, "sync_top.sv")
    cases = [
        ("lock_direct.sv", "assign lock_level = lock_synced;", "assign lock_level = locked;",
         r"status \(sync_top\) on clock_a takes asynchronous pll\.LOCK through no synchronizer"),
        ("register_direct.sv", "assign toggle_level = toggle_synced;", "assign toggle_level = toggle_b;",
         r"status \(sync_top\) on clock_a takes clock clock_b through no synchronizer"),
        ("pin_direct.sv", "assign pin_level = pin_synced;", "assign pin_level = level_in;",
         r"status \(sync_top\) on clock_a takes asynchronous pin level_in through no synchronizer"),
        ("held_bypass.sv", "status[6:3] <= count_a;", "status[6:3] <= count_b;",
         r"status \(sync_top\) on clock_a takes clock clock_b through no synchronizer"),
    ]
    for name, old, new, saying in cases:
        case = scratch(os.path.join("sync_check", name[:-3]))
        netlist, scopes = synthesize_sync(case, variant(source, case, name, lambda text: text.replace(old, new)))
        fails("sync_check.py", netlist, "--scopes", scopes, saying=saying)
    inline = scratch(os.path.join("sync_check", "inline"))
    netlist, scopes = synthesize_sync(inline, variant(source, inline, "inline.sv", lambda text: text.replace(
        "assign lock_level = lock_synced;",
        "(* async_reg = \"true\" *) logic [1:0] lock_stages;\n"
        "  always_ff @(posedge clock_a) lock_stages <= {lock_stages[0], locked};\n"
        "  assign lock_level = lock_stages[1];")))
    passes("sync_check.py", netlist, "--scopes", scopes)
    netlist, scopes = synthesize_sync(scratch(os.path.join("sync_check", "unchanged")), source)
    fails("sync_check.py", netlist, "--scopes", os.path.join(folder, "missing.json"), saying=r"No such file")
    fails("sync_check.py", netlist, "--scopes", IO_NETLIST, saying=r"no instance scopes")

    def unknown_cell(data):
        cells = data["modules"]["sync_top"]["cells"]
        for cell in cells.values():
            if cell["type"] == "LUT4":
                cell["type"] = "FANCY_PRIMITIVE"

    odd = json_variant(netlist, folder, "unknown.json", unknown_cell)
    fails("sync_check.py", odd, "--scopes", scopes, saying=r"FANCY_PRIMITIVE is not modelled")


# timing_summary

TIMING = os.path.join(CASES, "tools_timing")
REPORT = os.path.join(TIMING, "report.json")
LOG = os.path.join(TIMING, "pnr.log")
SETTINGS = os.path.join(TIMING, "settings.json")
CELLS = os.path.join(TIMING, "cells.json")
CLOCKS = ["--clock", "fast=200", "--clock", "slow=100"]
DESIGN = ["--routed", SETTINGS, "--cell-timing", CELLS]


@test
def timing_summary_passes():
    output = passes("timing_summary.py", "--report", REPORT, "--log", LOG, *DESIGN, *CLOCKS)
    expect("| fast | `fast_clock` | 200 | 200.00 | 212.50 | +0.294 | +0.490 | PASS |" in output, output)
    expect("| slow | `slow_clock` | 100 | 100.00 | 131.20 | +2.378 | +0.769 | PASS |" in output, output)
    expect("Total DFFs 96" in output, output)
    expect("fast_clock to slow_clock 1.00 ns" in output, output)
    expect("routed design: placer heap, placerHeap/timingWeight 10." in output, output)

    # nextpnr pads the clock name with spaces, and the placer's estimate may fail where
    # the routed figure passes
    folder = scratch("timing_summary_passes")
    padded = variant(LOG, folder, "padded.log", lambda text: text.replace(
        "Max frequency for clock '", "Max frequency for clock        '"))
    passes("timing_summary.py", "--report", REPORT, "--log", padded, *DESIGN, *CLOCKS)
    estimate = variant(LOG, folder, "estimate.log", lambda text: text.replace(
        "190.10 MHz (PASS at 200.00 MHz)", "190.10 MHz (FAIL at 200.00 MHz)", 1))
    passes("timing_summary.py", "--report", REPORT, "--log", estimate, *DESIGN, *CLOCKS)


@test
def timing_summary_hold_faults():
    folder = scratch("timing_summary_hold")
    base = ["--log", LOG, *DESIGN, *CLOCKS]

    def endpoint(data, net):
        return next(item for item in data["detailed_net_timings"] if item["net"] == net)["endpoints"][0]

    early = json_variant(REPORT, folder, "early.json", lambda data: endpoint(data, "next").update(delay=[0.1, 4.68]))
    fails("timing_summary.py", "--report", early, *base, saying=r"fast: hold slack -0.132 ns at total_TRELLIS_FF_Q.DI")
    silent = json_variant(REPORT, folder, "silent.json", lambda data: [
        item.update(endpoints=[]) for item in data["detailed_net_timings"] if "slow" in item["endpoints"][0]["event"]])
    fails("timing_summary.py", "--report", silent, *base, saying=r"slow: no clocked endpoint, so no hold figure")
    odd = json_variant(REPORT, folder, "odd_port.json", lambda data: endpoint(data, "word").update(port="XYZ"))
    fails("timing_summary.py", "--report", odd, *base, saying=r"no hold time for TRELLIS_FF port XYZ")
    bare = json_variant(REPORT, folder, "bare.json", lambda data: endpoint(data, "word").pop("delay"))
    fails("timing_summary.py", "--report", bare, *base, saying=r"copy_TRELLIS_FF_Q.M has no arrival pair")
    logged = variant(LOG, folder, "hold_lines.log", lambda text: text.replace(
        "0 warnings", "Info: 1 Hold/min time violations (showing 10 worst paths):\n"
        "ERROR: Hold/min time violation for clock 'posedge $glbnet$slow_clock$TRELLIS_IO_IN':\n0 warnings"))
    fails("timing_summary.py", "--report", REPORT, "--log", logged, *DESIGN, *CLOCKS,
          saying=r"slow: nextpnr reports 1 hold violations")
    fails("timing_summary.py", "--report", REPORT, "--log", LOG, "--routed", SETTINGS, "--cell-timing",
          os.path.join(folder, "none.json"), *CLOCKS, saying=r"No such file")
    fails("timing_summary.py", "--report", REPORT, "--log", LOG, *CLOCKS, saying=r"--routed")
    speedless = variant(SETTINGS, folder, "speedless.json", lambda text: text.replace('"arch.speed": "8"', '"x": "8"'))
    fails("timing_summary.py", "--report", REPORT, "--log", LOG, "--routed", speedless, *CLOCKS,
          saying=r"records no arch.speed")


@test
def timing_summary_faults():
    folder = scratch("timing_summary")
    base = ["--report", REPORT, "--log", LOG, *DESIGN]
    fails("timing_summary.py", *base, "--clock", "fast=220", "--clock", "slow=100", saying=r"fast: fail")
    fails("timing_summary.py", *base, "--clock", "fast=200", "--clock", "slow=125",
          saying=r"constraint below target")
    fails("timing_summary.py", *base, "--clock", "fast=200", saying=r"slow_clock is in the report but not expected")
    fails("timing_summary.py", *base, *CLOCKS, "--clock", "core=90", saying=r"core: missing")
    fails("timing_summary.py", *base, saying=r"give every expected clock")
    fails("timing_summary.py", *base, "--clock", "fast", saying=r"expected NAME=MHZ")
    for section in ("fmax", "utilization", "critical_paths", "detailed_net_timings"):
        report = json_variant(REPORT, folder, f"no_{section}.json", lambda data: data.pop(section))
        fails("timing_summary.py", "--report", report, "--log", LOG, *DESIGN, *CLOCKS,
              saying=rf"report lacks {section}")
    report = json_variant(REPORT, folder, "no_pll.json", lambda data: data["utilization"].pop("EHXPLLL"))
    fails("timing_summary.py", "--report", report, "--log", LOG, *DESIGN, *CLOCKS,
          saying=r"utilization lacks EHXPLLL")
    logs = [
        ("hold.log", lambda text: text.replace("0 warnings", "Info: 2 Hold/min time violations (showing 10 worst "
                                               "paths):\nERROR: Hold/min time violation for clock "
                                               "'$glbnet$fast_clock':\n0 warnings"), r"hold violation"),
        ("unconstrained.log", lambda text: "Warning: IO 'led' is unconstrained in LPF and will be automatically "
                                           "placed\n" + text, r"an I/O has no LOCATE"),
        ("allow.log", lambda text: "nextpnr-ecp5 --timing-allow-fail --json top.json\n" + text,
         r"timing failure was allowed"),
        ("fail.log", lambda text: text.replace("212.50 MHz (PASS", "212.50 MHz (FAIL"),
         r"a clock misses its constraint"),
        ("stale.log", lambda text: text.replace("212.50 MHz", "205.00 MHz"), r"log says 205.00 MHz"),
        ("unrouted.log", lambda text: text.replace("Info: Routing complete.\nInfo: Router1 time 0.50s\n", ""),
         r"does not show a finished routing"),
        ("error.log", lambda text: text + "ERROR: Unable to route\n", r"nextpnr reported an error"),
        ("loops.log", lambda text: text + "Info: Found 2 combinational loops:\n", r"combinational loop"),
        ("unpacked.log", lambda text: text.replace("Logic utilisation before packing", "Logic use"),
         r"lacks the utilisation before packing"),
    ]
    for name, edit, saying in logs:
        fails("timing_summary.py", "--report", REPORT, "--log", variant(LOG, folder, name, edit), *DESIGN, *CLOCKS,
              saying=saying)
    routed = json_variant(SETTINGS, folder, "allow_fail.json",
                          lambda data: data["modules"]["top"]["settings"].update({"timing/allowFail": "1"}))
    fails("timing_summary.py", "--report", REPORT, "--log", LOG, "--routed", routed, "--cell-timing", CELLS, *CLOCKS,
          saying=r"records timing/allowFail")
    fails("timing_summary.py", "--report", os.path.join(folder, "none.json"), "--log", LOG, *DESIGN, *CLOCKS,
          saying=r"No such file")


# crossings

CROSSINGS = os.path.join(CASES, "tools_crossings")
LIST = os.path.join(CROSSINGS, "crossings.txt")
ROUTED = os.path.join(CROSSINGS, "routed.json")
DETAILED = os.path.join(CROSSINGS, "report.json")


@test
def crossings_passes():
    output = passes("crossings.py", "--list", LIST, "--routed", ROUTED, "--report", DETAILED)
    expect("| write_pointer | fast | slow | gray | 2 | 1.100 | 0.180 | 2 | PASS |" in output, output)
    expect("| status_word | fast | slow | handshake | 1 | 2.100 |" in output, output)
    expect("| history_ram | fast | slow | memory | 1 | in block RAM | - | 1 | PASS |" in output, output)
    expect("6 crossing paths found" in output, output)


@test
def crossings_faults():
    folder = scratch("crossings")
    lists = [
        ("unlisted.txt", lambda text: re.sub(r"crossing status_word.*\n", "", text), r"`status` \| `mixed` \| 1 \| 1"),
        ("bound.txt", lambda text: text.replace("fifo.read_side.stage  2.0", "fifo.read_side.stage  1.0"),
         r"write_pointer: routed delay 1.100 ns exceeds the bound 1 ns"),
        ("logic.txt", lambda text: text.replace("status_word   fast slow handshake", "status_word   fast slow sync     "),
         r"through 1 logic levels"),
        ("stale.txt", lambda text: text + "crossing ghost fast slow sync nothing* nothing* 1.0\n",
         r"ghost: no such crossing"),
        ("wrong_way.txt", lambda text: text.replace("core_reset    slow fast", "core_reset    fast slow"),
         r"core_reset: no such crossing"),
        ("not_reset.txt", lambda text: text.replace("fifo_data     fast slow memory", "fifo_data     fast slow reset "),
         r"is not an asynchronous reset input"),
        ("not_memory.txt", lambda text: text.replace("status_word   fast slow handshake", "status_word   fast slow memory   "),
         r"status_TRELLIS_FF_Q is not a RAM"),
        ("unmapped.txt", lambda text: text.replace("clock slow slow_clock", "clock slow other_clock"),
         r"clock nets in no domain: slow_clock"),
        ("overlap.txt", lambda text: text + "crossing copy fast slow gray fifo.write_gray* fifo.read_side* 2.0\n",
         r"matches write_pointer, copy"),
        ("unlisted_ram.txt", lambda text: re.sub(r"crossing history_ram.*\n", "", text),
         r"`history.ram` \| `history.ram` \| 1 \| inside block RAM"),
        ("ram_as_sync.txt", lambda text: text.replace("history_ram   fast slow memory ", "history_ram   fast slow sync   "),
         r"crosses inside a block RAM, which only a memory row can cover"),
        ("bad_structure.txt", lambda text: text.replace("handshake", "mailbox"), r"structure mailbox is not one of"),
        ("bad_bound.txt", lambda text: text.replace("sync.chain            2.0", "sync.chain            soon"),
         r"bound soon is not a number"),
        ("no_domain.txt", lambda text: text.replace("clock fast fast_clock\n", ""), r"domain fast has no clock line"),
        ("bad_line.txt", lambda text: text + "path a b\n", r"unknown line kind path"),
    ]
    for name, edit, saying in lists:
        fails("crossings.py", "--list", variant(LIST, folder, name, edit), "--routed", ROUTED, "--report", DETAILED,
              saying=saying)

    def second_stage_fanout(data):
        cells = data["modules"]["top"]["cells"]
        cells["peek_LUT4_Z"] = {"type": "TRELLIS_COMB", "parameters": {}, "attributes": {"NEXTPNR_BEL": "X12/Y11/SLICEA.K0"},
                                "port_directions": {"A": "input", "F": "output"}, "connections": {"A": [12], "F": [70]}}

    def unknown_cell(data):
        data["modules"]["top"]["cells"]["odd"] = {"type": "FANCY_BLOCK", "parameters": {}, "attributes": {},
                                                  "port_directions": {}, "connections": {}}

    routed_cases = [
        ("fanout.json", second_stage_fanout, r"feeds more than a second synchronizer stage"),
        ("unknown.json", unknown_cell, r"cell type FANCY_BLOCK is not modelled"),
    ]
    for name, edit, saying in routed_cases:
        fails("crossings.py", "--list", LIST, "--routed", json_variant(ROUTED, folder, name, edit),
              "--report", DETAILED, saying=saying)

    def drop_endpoint(data):
        data["detailed_net_timings"] = [net for net in data["detailed_net_timings"] if net["net"] != "fifo.write_gray[1]"]

    def extra_arc(data):
        data["detailed_net_timings"].append({
            "net": "status", "driver": "status_TRELLIS_FF_Q", "port": "Q", "event": "posedge $glbnet$fast_clock",
            "endpoints": [{"cell": "local_TRELLIS_FF_Q", "port": "M", "event": "posedge $glbnet$slow_clock",
                           "delay": [0.5, 0.6]}]})

    report_cases = [
        ("no_endpoint.json", drop_endpoint, r"no routed delay for fifo.read_side.stage_TRELLIS_FF_Q_1.M"),
        ("extra_arc.json", extra_arc, r"which the netlist trace did not find"),
        ("no_detail.json", lambda data: data.pop("detailed_net_timings"), r"no detailed_net_timings"),
    ]
    for name, edit, saying in report_cases:
        fails("crossings.py", "--list", LIST, "--routed", ROUTED, "--report", json_variant(DETAILED, folder, name, edit),
              saying=saying)


# placement_png

def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    expect(data[:8] == b"\x89PNG\r\n\x1a\n", "no PNG signature")
    position = 8
    chunks = {}
    while position < len(data):
        length, = struct.unpack(">I", data[position:position + 4])
        kind = data[position + 4:position + 8]
        body = data[position + 8:position + 8 + length]
        crc, = struct.unpack(">I", data[position + 8 + length:position + 12 + length])
        expect(zlib.crc32(kind + body) & 0xFFFFFFFF == crc, f"bad CRC in {kind}")
        chunks[kind] = chunks.get(kind, b"") + body
        position += 12 + length
    width, height = struct.unpack(">II", chunks[b"IHDR"][:8])
    raw = zlib.decompress(chunks[b"IDAT"])
    palette = [tuple(chunks[b"PLTE"][index:index + 3]) for index in range(0, len(chunks[b"PLTE"]), 3)]
    rows = [raw[row * (width + 1) + 1:(row + 1) * (width + 1)] for row in range(height)]
    return width, height, palette, rows, len(data)


@test
def placement_png_draws():
    folder = scratch("placement_png")
    output = os.path.join(folder, "placement.png")

    # unnamed packer cells outnumber the fifo cells in X12/Y10 but never own a tile with named cells
    def crowd(data):
        cells = data["modules"]["top"]["cells"]
        for index in range(6):
            cells[f"$nextpnr_filler_{index}"] = {"type": "TRELLIS_COMB", "parameters": {},
                                                 "attributes": {"NEXTPNR_BEL": f"X12/Y10/SLICEC.K{index % 2}"},
                                                 "port_directions": {}, "connections": {}}

    routed = json_variant(ROUTED, folder, "crowded.json", crowd)
    passes("placement_png.py", routed, output, "--unit", "fifo.*=fifo#ff0000", "--title", "fixture")
    width, height, palette, rows, size = read_png(output)
    expect(width == 127 * 4, f"width {width}")
    expect(size < 100000, f"size {size}")
    # tile X12/Y10 holds only fifo cells, X20/Y31 a majority of top-level cells, X50/Y50 nothing
    expect(palette[rows[10 * 4 + 1][12 * 4 + 1]] == (255, 0, 0), "X12/Y10 is not drawn in the fifo colour")
    top_colour = palette[rows[31 * 4 + 1][20 * 4 + 1]]
    expect(top_colour not in ((255, 0, 0), (232, 232, 232)), "X20/Y31 is not drawn in a unit colour")
    expect(palette[rows[50 * 4][50 * 4]] == (232, 232, 232), "an empty tile is not grey")
    ink = sum(row.count(palette.index((0, 0, 0))) for row in rows[96 * 4:])
    expect(ink > 100, "the legend has no text")


@test
def placement_png_faults():
    folder = scratch("placement_png_faults")
    output = os.path.join(folder, "placement.png")

    def unplaced(data):
        del data["modules"]["top"]["cells"]["status_TRELLIS_FF_Q"]["attributes"]["NEXTPNR_BEL"]

    def outside(data):
        data["modules"]["top"]["cells"]["status_TRELLIS_FF_Q"]["attributes"]["NEXTPNR_BEL"] = "X130/Y2/SLICEA.FF0"

    fails("placement_png.py", json_variant(ROUTED, folder, "unplaced.json", unplaced), output, "--title", "t",
          saying=r"status_TRELLIS_FF_Q is not placed")
    fails("placement_png.py", json_variant(ROUTED, folder, "outside.json", outside), output, "--title", "t",
          saying=r"outside the 127 x 96 grid")
    fails("placement_png.py", ROUTED, output, saying=r"--title")
    fails("placement_png.py", ROUTED, output, "--title", " ", saying=r"must name the design and the seed")
    fails("placement_png.py", ROUTED, output, "--title", "t", "--unit", "fifo.*", saying=r"expected GLOB=UNIT")
    fails("placement_png.py", ROUTED, output, "--title", "t", "--unit", "fifo.*=fifo#12345", saying=r"expected GLOB=UNIT")
    fails("placement_png.py", ROUTED, output, "--title", "t", "--limit", "100", saying=r"larger than 100 bytes")
    units = os.path.join(folder, "units.txt")
    with open(units, "w") as handle:
        handle.write("# glob unit colour\nfifo.*\n")
    fails("placement_png.py", ROUTED, output, "--title", "t", "--units", units, saying=r"expected GLOB UNIT")


# mutate

PROJECT = os.path.join(CASES, "tools_mutate", "project")
BUILD_STEP = "make -s compile"
CHECK_STEP = "make -s run"


def mutate(folder, *arguments):
    return tool("mutate.py", "--table", os.path.join(folder, "table.tsv"), "--root", PROJECT,
                "--scratch", os.path.join(folder, "scratch"), "--timeout", "120", *arguments)


def write_rows(folder, rows):
    import importlib.util
    specification = importlib.util.spec_from_file_location("mutate", os.path.join(TOOLS, "mutate.py"))
    module = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(module)
    full = []
    for number, (relative, line, operator, replacement, build, check) in enumerate(rows, 1):
        with open(os.path.join(PROJECT, relative)) as handle:
            original = handle.read().split("\n")[line - 1]
        full.append({"id": number, "seed": 0, "file": relative, "line": line, "hash": module.line_hash(original),
                     "operator": operator, "original": original.strip(), "replacement": replacement,
                     "build": build, "check": check, "status": "active"})
    module.write_table(os.path.join(folder, "table.tsv"), full)
    return module


@test
def mutate_operators():
    import importlib.util
    specification = importlib.util.spec_from_file_location("mutate", os.path.join(TOOLS, "mutate.py"))
    module = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(module)
    lines = [
        "always_ff @(posedge clock) begin",
        "  if (reset) begin",
        "    count <= '0;  // a <= b in a comment stays",
        "    wrap <= 1'b0;",
        "  end else if (count <= limit) begin",
        "    word <= data[base +: 8];",
        "    total <= 32'(part) + extra;",
        "    flag <= a & b;",
        "    bits <= &vector;",
        "  end",
        "end",
    ]
    sites = {(number, operator): replacements for number, operator, replacements in module.rtl_sites(lines)}
    expect((3, "reset_drop") in sites and (4, "reset_drop") in sites, f"reset lines not found: {sorted(sites)}")
    expect((7, "reset_drop") not in sites, "an assignment outside reset was taken for one")
    expect(sites[(5, "compare_flip")] == ["  end else if (count > limit) begin"], str(sites.get((5, "compare_flip"))))
    expect((3, "compare_flip") not in sites, "a nonblocking assignment or a comment was flipped")
    expect(sites[(4, "bit_invert")] == ["    wrap <= 1'b1;"], str(sites.get((4, "bit_invert"))))
    expect(sites[(3, "bit_invert")] == ["    count <= '1;  // a <= b in a comment stays"], "fill literal")
    expect(all("+:" in text for text in sites.get((6, "logic_swap"), ["+:"])), "an indexed part select was swapped")
    expect("32'(part) - extra" in sites[(7, "logic_swap")][0], str(sites.get((7, "logic_swap"))))
    expect(not any("33'" in text or "31'" in text for text in sites.get((7, "constant_step"), [])), "a cast width moved")
    expect(sites[(8, "logic_swap")] == ["    flag <= a | b;"], str(sites.get((8, "logic_swap"))))
    expect((9, "logic_swap") not in sites, "a reduction operator was swapped")
    expect(sites[(2, "condition_negate")] == ["  if (!(reset)) begin"], str(sites.get((2, "condition_negate"))))

    lpf = ['LOCATE COMP "clock" SITE "A12";', 'IOBUF PORT "clock" IO_TYPE=LVCMOS25;', 'FREQUENCY PORT "clock" 90 MHZ;']
    sites = {(number, operator): replacements for number, operator, replacements in module.constraint_sites(lpf)}
    expect(sites[(2, "iotype_change")] == ['IOBUF PORT "clock" IO_TYPE=LVCMOS33;'], str(sites))
    expect(sites[(3, "frequency_relax")] == ['FREQUENCY PORT "clock" 81.00 MHZ;'], str(sites))
    expect(sites[(1, "constraint_delete")] == [module.DELETED], str(sites))

    flow = ["\tnextpnr-ecp5 --85k --seed 1 --json top.json --timing-allow-fail"]
    sites = {(number, operator): replacements for number, operator, replacements in module.flow_sites(flow)}
    expect("\tnextpnr-ecp5 --85k --json top.json --timing-allow-fail" in sites[(1, "option_drop")], str(sites))
    expect("\tnextpnr-ecp5 --85k --seed 2 --json top.json --timing-allow-fail" in sites[(1, "number_step")], str(sites))
    expect(not any("86k" in text for text in sites[(1, "number_step")]), "a number inside a word moved")


@test
def mutate_draw():
    first = scratch("mutate_draw_a")
    second = scratch("mutate_draw_b")
    files = [os.path.join(PROJECT, "rtl", "counter.sv"), os.path.join(PROJECT, "constraints", "board.lpf")]
    for folder in (first, second):
        code, output = mutate(folder, "draw", "--seed", "11", "--count", "4", "--files", *files,
                              "--build", BUILD_STEP, "--check", CHECK_STEP)
        expect(code == 0, output)
    with open(os.path.join(first, "table.tsv")) as handle:
        table = handle.read()
    with open(os.path.join(second, "table.tsv")) as handle:
        expect(handle.read() == table, "the same seed drew different rows")
    expect(len(table.strip().split("\n")) == 5, table)

    code, output = mutate(first, "draw", "--seed", "12", "--count", "3", "--files", *files, "--check", CHECK_STEP)
    expect(code == 0, output)
    with open(os.path.join(first, "table.tsv")) as handle:
        grown = handle.read()
    expect(grown.startswith(table), "a later draw rewrote earlier rows")
    rows = [line.split("\t") for line in grown.strip().split("\n")[1:]]
    expect([row[0] for row in rows] == ["1", "2", "3", "4", "5", "6", "7"], str([row[0] for row in rows]))
    expect(len({(row[2], row[4]) for row in rows}) == 7, "a line was drawn twice")

    code, output = mutate(first, "draw", "--seed", "1", "--count", "500", "--files", *files, "--check", CHECK_STEP)
    expect(code != 0 and "can take a fault" in output, output)
    code, output = mutate(first, "draw", "--seed", "1", "--count", "1", "--files", os.path.join(PROJECT, "netlist.json"),
                          "--check", CHECK_STEP)
    expect(code != 0 and "no operator applies" in output, output)
    with open(os.path.join(first, "table.tsv")) as handle:
        expect(handle.read() == grown, "a failed draw changed the table")


@test
def mutate_runs():
    folder = scratch("mutate_runs")
    io_check = f"{sys.executable} {os.path.join(TOOLS, 'io_check.py')} netlist.json constraints/board.lpf"
    rows = [
        ("rtl/counter.sv", 18, "compare_flip", "      if (count < 4'(LIMIT))", BUILD_STEP, CHECK_STEP),
        ("rtl/counter.sv", 2, "constant_step", "  parameter int LIMIT = 10", BUILD_STEP, CHECK_STEP),
        ("constraints/board.lpf", 8, "iotype_change", 'IOBUF PORT "count[0]" IO_TYPE=LVCMOS33;', "-", io_check),
        ("constraints/board.lpf", 17, "constraint_delete", "<deleted>", "-", io_check),
    ]
    write_rows(folder, rows)
    code, output = mutate(folder, "run", "--row", "1")
    expect(code == 0 and "row 1: killed" in output, output)
    code, output = mutate(folder, "run", "--row", "2")
    expect(code != 0 and "row 2: survived" in output, output)
    code, output = mutate(folder, "run", "--row", "3")
    expect(code == 0 and "row 3: killed" in output, output)

    # row 4 deletes the FREQUENCY line, which io_check does not read, so it survives
    code, output = mutate(folder, "ci", "--results", os.path.join(folder, "results.tsv"))
    expect(code != 0 and "row 2 survived" in output and "row 4 survived" in output, output)
    expect(re.search(r"^2 passed, 2 failed$", output, re.M), output)
    with open(os.path.join(folder, "results.tsv")) as handle:
        expect("4\tsurvived" in handle.read(), "results file")

    code, output = mutate(folder, "mark", "--row", "2", "--equivalent",
                          "the testbench sets LIMIT itself, so the default is never used")
    expect(code == 0, output)
    code, output = mutate(folder, "ci")
    expect(code != 0 and "row 4 survived" in output and "row 2 survived" not in output, output)

    folder = scratch("mutate_runs_caught")
    write_rows(folder, rows[:3])
    code, output = mutate(folder, "mark", "--row", "2", "--equivalent", "the testbench sets LIMIT itself")
    expect(code == 0, output)
    code, output = mutate(folder, "ci")
    expect(code != 0 and "2 active rows, at least 3 needed" in output, output)
    code, output = mutate(folder, "ci", "--minimum", "2")
    expect(code == 0 and re.search(r"^3 passed, 0 failed$", output, re.M), output)
    write_rows(folder, rows[:2])
    code, output = mutate(folder, "ci", "--minimum", "2")
    expect(code != 0 and "no active row in constraints or flow settings" in output, output)


@test
def mutate_unusable_rows():
    folder = scratch("mutate_unusable")
    module = write_rows(folder, [
        ("rtl/counter.sv", 18, "condition_negate", "      if (!(count >= 4'(LIMIT))", BUILD_STEP, CHECK_STEP),
        ("rtl/counter.sv", 21, "bit_invert", "        count <= count + 1'b0;", BUILD_STEP, CHECK_STEP),
        ("rtl/counter.sv", 17, "compare_flip", "      wrap <= count != 4'(LIMIT);", BUILD_STEP, CHECK_STEP),
        ("rtl/counter.sv", 19, "constant_step", "        count <= '0", "-", CHECK_STEP),
    ])
    rows = module.read_table(os.path.join(folder, "table.tsv"))
    rows[1]["hash"] = "000000000000"
    module.write_table(os.path.join(folder, "table.tsv"), rows)

    code, output = mutate(folder, "run", "--row", "1")
    expect(code != 0 and "build-fail" in output, output)
    code, output = mutate(folder, "run", "--row", "2")
    expect(code != 0 and "line-gone" in output, output)
    # an RTL row without a build command is elaborated first, so a syntax error is no catch
    code, output = mutate(folder, "run", "--row", "4")
    expect(code != 0 and "build-fail" in output, output)
    code, output = mutate(folder, "ci", "--no-setting-row", "--minimum", "1")
    expect(code != 0 and "row 1 is build-fail" in output and "row 2 is line-gone" in output and
           "row 4 is build-fail" in output, output)

    code, output = mutate(folder, "prune", "--row", "3")
    expect(code != 0 and "so it stays" in output, output)
    for row in ("1", "2", "4"):
        code, output = mutate(folder, "prune", "--row", row)
        expect(code == 0 and f"row {row} removed" in output, output)
    remaining = module.read_table(os.path.join(folder, "table.tsv"))
    expect([row["id"] for row in remaining] == ["3"], str(remaining))
    removed = module.read_removed(os.path.join(folder, "table.tsv"))
    expect([(row["id"], row["reason"].split(":")[0]) for row in removed] ==
           [("1", "build-fail"), ("2", "line-gone"), ("4", "build-fail")], str(removed))
    code, output = mutate(folder, "ci", "--no-setting-row", "--minimum", "1")
    expect(code == 0, output)

    # a later draw takes the id after every removed one and none of their lines
    code, output = mutate(folder, "draw", "--seed", "3", "--count", "7", "--files",
                          os.path.join(PROJECT, "rtl", "counter.sv"), "--check", CHECK_STEP)
    expect(code == 0 and output.startswith("row 5:"), output)
    lines = [row["line"] for row in module.read_table(os.path.join(folder, "table.tsv"))]
    expect(len(lines) == 8 and not {"17", "18", "19"} & set(lines[1:]), f"a taken line was drawn again: {lines}")


@test
def mutate_faults():
    folder = scratch("mutate_faults")
    write_rows(folder, [
        ("rtl/counter.sv", 18, "compare_flip", "      if (count < 4'(LIMIT))", BUILD_STEP, "false"),
    ])
    code, output = mutate(folder, "ci", "--no-setting-row", "--minimum", "1")
    expect(code != 0 and "the unmutated tree fails" in output, output)

    table = os.path.join(folder, "table.tsv")
    with open(table) as handle:
        text = handle.read()
    for name, broken, saying in [
        ("header", text.replace("operator", "op", 1), r"first line must be the header"),
        ("fields", text.rstrip("\n") + "\textra\n", r"expected 11"),
        ("operator", text.replace("\tcompare_flip\t", "\tbreak_it\t"), r"unknown operator break_it"),
        ("status", text.replace("\tactive", "\tmaybe"), r"status must be active"),
    ]:
        with open(table, "w") as handle:
            handle.write(broken)
        code, output = mutate(folder, "show")
        expect(code != 0 and re.search(saying, output), f"{name}: {output}")
    code, output = tool("mutate.py", "--table", os.path.join(folder, "none.tsv"), "ci")
    expect(code != 0 and "no mutation table" in output, output)


@test
def doc_check_passes():
    passes("doc_check.py", os.path.join(CASES, "tools_docs", "good.rst"))


@test
def doc_check_faults():
    fails("doc_check.py", os.path.join(CASES, "tools_docs", "bad_table.rst"), saying="Malformed table")
    fails("doc_check.py", os.path.join(CASES, "tools_docs", "bad_literal.rst"), saying="Inline literal")
    fails("doc_check.py", os.path.join(CASES, "tools_docs", "missing.rst"), saying="FAILED")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "tools", "tests"))
    parser.add_argument("names", nargs="*", help="run only these tests")
    args = parser.parse_args()
    global BUILD
    BUILD = os.path.abspath(args.build)
    os.makedirs(BUILD, exist_ok=True)

    passed = failed = 0
    for function in TESTS:
        if args.names and function.__name__ not in args.names:
            continue
        try:
            function()
            passed += 1
            print(f"PASS {function.__name__}")
        except Exception as error:
            failed += 1
            print(f"FAIL {function.__name__}: {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
