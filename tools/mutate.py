#!/usr/bin/env python3
"""Plants drawn faults in copies of the repository and checks that the project's checks catch each one."""
import argparse
import hashlib
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

COLUMNS = ("id", "seed", "file", "line", "hash", "operator", "original", "replacement", "build", "check", "status")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DELETED = "<deleted>"

RTL = (".sv", ".svh", ".v")
CONSTRAINTS = (".lpf",)
FLOW = (".mk", ".tcl", ".ys", ".sh", ".py")

# operators in the order they are drawn from; each applies to one kind of file
OPERATORS = {
    "compare_flip": ("rtl", "turn one comparison into its opposite (== !=, < >=, > <=)"),
    "constant_step": ("rtl", "move one decimal constant up or down by one"),
    "condition_negate": ("rtl", "negate the condition of an if"),
    "bit_invert": ("rtl", "invert a one-bit literal or a fill literal ('0, '1)"),
    "logic_swap": ("rtl", "swap && with ||, binary & with |, or binary + with -"),
    "reset_drop": ("rtl", "drop an assignment made under a reset condition"),
    "iotype_change": ("constraint", "change the IO_TYPE of a port"),
    "frequency_relax": ("constraint", "lower a FREQUENCY constraint by a tenth"),
    "constraint_delete": ("constraint", "delete a LOCATE, IOBUF or FREQUENCY line"),
    "option_drop": ("flow", "drop one command-line option and its value"),
    "number_step": ("flow", "move one number in a flow setting up by one"),
}
# a row in an RTL file without a build command of its own must get through the synthesis
# front end, so that a fault the compiler rejects is never counted as caught
DEFAULT_BUILD = {"rtl": "make elaborate"}
IO_TYPE_SWAP = {"LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25", "LVDS": "LVCMOS25", "LVCMOS18": "LVCMOS25",
                "LVCMOS15": "LVCMOS25", "LVCMOS12": "LVCMOS25", "LVTTL33": "LVCMOS25"}
SV_OPERATORS = sorted(["<<<=", ">>>=", "<<=", ">>=", "===", "!==", "==?", "!=?", "<<<", ">>>", "<->", "|->", "|=>",
                       "->", "<<", ">>", "<=", ">=", "==", "!=", "&&", "||", "+:", "-:", "++", "--", "+=", "-=",
                       "&=", "|=", "^=", "<", ">", "&", "|", "+", "-", "=", "!", "~", "^", "(", ")", "[", "]",
                       "{", "}", ";", ",", "?", ":", "'", "#", "@", "*", "/", "%", "."], key=len, reverse=True)
COMPARE_FLIP = {"==": "!=", "!=": "==", "<": ">=", ">": "<=", ">=": "<", "<=": ">"}


class MutateError(Exception):
    pass


def line_hash(text):
    return hashlib.sha1(text.encode()).hexdigest()[:12]


def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t").replace("\n", "\\n")


def unescape(text):
    return re.sub(r"\\(.)", lambda match: {"t": "\t", "n": "\n"}.get(match.group(1), match.group(1)), text)


def file_kind(path):
    name = os.path.basename(path)
    if name.endswith(RTL):
        return "rtl"
    if name.endswith(CONSTRAINTS):
        return "constraint"
    if name == "Makefile" or name.endswith(FLOW):
        return "flow"
    return None


# table

def read_table(path):
    if not os.path.exists(path):
        raise MutateError(f"{path}: no mutation table")
    with open(path) as handle:
        lines = handle.read().split("\n")
    if not lines or lines[0].split("\t") != list(COLUMNS):
        raise MutateError(f"{path}: first line must be the header {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise MutateError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, (unescape(field) for field in fields)))
        if not row["id"].isdigit() or not row["line"].isdigit():
            raise MutateError(f"{path}:{number}: id and line must be numbers")
        if row["operator"] not in OPERATORS:
            raise MutateError(f"{path}:{number}: unknown operator {row['operator']}")
        if row["status"] != "active" and not row["status"].startswith("equivalent:"):
            raise MutateError(f"{path}:{number}: status must be active or 'equivalent: reason'")
        rows.append(row)
    ids = [row["id"] for row in rows]
    if len(set(ids)) != len(ids):
        raise MutateError(f"{path}: duplicate row ids")
    return rows


def removed_path(table):
    return os.path.join(os.path.dirname(table), "removed.tsv")


def read_removed(table):
    # rows that left the table, each with the reason; their ids are never drawn again
    path = removed_path(table)
    if not os.path.exists(path):
        return []
    with open(path) as handle:
        lines = handle.read().split("\n")
    if not lines or lines[0].split("\t") != list(COLUMNS) + ["reason"]:
        raise MutateError(f"{path}: first line must be the header {' '.join(COLUMNS)} reason")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) + 1 or not fields[0].isdigit():
            raise MutateError(f"{path}:{number}: expected {len(COLUMNS) + 1} fields and a numeric id")
        rows.append(dict(zip(list(COLUMNS) + ["reason"], (unescape(field) for field in fields))))
    return rows


def record_removed(table, row, reason):
    path = removed_path(table)
    read_removed(table)
    if not os.path.exists(path):
        with open(path, "w") as handle:
            handle.write("\t".join(list(COLUMNS) + ["reason"]) + "\n")
    with open(path, "a") as handle:
        handle.write("\t".join(escape(str(row[column])) for column in COLUMNS) + "\t" + escape(reason) + "\n")


def write_table(path, rows):
    text = "\t".join(COLUMNS) + "\n"
    for row in rows:
        text += "\t".join(escape(str(row[column])) for column in COLUMNS) + "\n"
    with open(path + ".new", "w") as handle:
        handle.write(text)
    os.replace(path + ".new", path)


def append_rows(path, rows):
    # draws only ever append, so the lines of rows already committed are never rewritten
    if not os.path.exists(path):
        with open(path, "w") as handle:
            handle.write("\t".join(COLUMNS) + "\n")
    read_table(path)
    with open(path) as handle:
        text = handle.read()
    with open(path, "a") as handle:
        if text and not text.endswith("\n"):
            handle.write("\n")
        for row in rows:
            handle.write("\t".join(escape(str(row[column])) for column in COLUMNS) + "\n")


# systemverilog scanning

def code_spans(lines):
    # per line, the text with comments and strings blanked, so operators never touch them
    in_block = False
    result = []
    for line in lines:
        out = []
        index = 0
        while index < len(line):
            if in_block:
                end = line.find("*/", index)
                if end < 0:
                    out.append(" " * (len(line) - index))
                    index = len(line)
                else:
                    out.append(" " * (end + 2 - index))
                    index = end + 2
                    in_block = False
                continue
            if line.startswith("//", index):
                out.append(" " * (len(line) - index))
                break
            if line.startswith("/*", index):
                in_block = True
                continue
            if line[index] == '"':
                end = index + 1
                while end < len(line) and line[end] != '"':
                    end += 2 if line[end] == "\\" else 1
                out.append(" " * (min(end + 1, len(line)) - index))
                index = end + 1
                continue
            out.append(line[index])
            index += 1
        result.append("".join(out))
    return result


def tokens(code):
    # (start, end, kind, text) with kind word, number, literal, operator
    found = []
    index = 0
    while index < len(code):
        character = code[index]
        if character.isspace():
            index += 1
            continue
        literal = re.compile(r"(\d+)?'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ?_]+|'[01xXzZ]\b").match(code, index)
        if literal:
            found.append((index, literal.end(), "literal", literal.group()))
            index = literal.end()
            continue
        word = re.compile(r"[A-Za-z_$][A-Za-z0-9_$]*").match(code, index)
        if word:
            found.append((index, word.end(), "word", word.group()))
            index = word.end()
            continue
        number = re.compile(r"\d[\d_]*(\.\d+)?").match(code, index)
        if number:
            found.append((index, number.end(), "number", number.group()))
            index = number.end()
            continue
        for operator in SV_OPERATORS:
            if code.startswith(operator, index):
                found.append((index, index + len(operator), "operator", operator))
                index += len(operator)
                break
        else:
            found.append((index, index + 1, "operator", character))
            index += 1
    return found


def depths(items):
    level = 0
    result = []
    for item in items:
        if item[3] == ")":
            level -= 1
        result.append(level)
        if item[3] == "(":
            level += 1
    return result


def binary_position(items, position):
    # an operator is binary when the token before it ends an operand
    if position == 0:
        return False
    before = items[position - 1]
    return before[2] in ("word", "number", "literal") or before[3] in (")", "]", "}")


def replace_span(line, start, end, text):
    return line[:start] + text + line[end:]


def rtl_sites(lines):
    codes = code_spans(lines)
    sites = []
    for index, (line, code) in enumerate(zip(lines, codes)):
        items = tokens(code)
        level = depths(items)
        found = {}

        for position, (start, end, kind, text) in enumerate(items):
            if kind == "operator" and text in COMPARE_FLIP:
                # at depth 0, <= is a nonblocking assignment
                if text == "<=" and level[position] == 0:
                    continue
                if not binary_position(items, position):
                    continue
                found.setdefault("compare_flip", []).append(replace_span(line, start, end, COMPARE_FLIP[text]))
            if kind == "number" and "." not in text:
                previous = items[position - 1][3] if position else ""
                if previous in ("#", "'") or (position + 1 < len(items) and items[position + 1][3] == "'"):
                    continue
                value = int(text.replace("_", ""))
                changes = [value + 1] + ([value - 1] if value > 0 else [])
                for new in changes:
                    found.setdefault("constant_step", []).append(replace_span(line, start, end, str(new)))
            if kind == "literal":
                sized = re.fullmatch(r"(\d+)'([sS]?)([dD])(\d+)", text)
                if sized:
                    value = int(sized.group(4))
                    for new in [value + 1] + ([value - 1] if value > 0 else []):
                        found.setdefault("constant_step", []).append(
                            replace_span(line, start, end, f"{sized.group(1)}'{sized.group(2)}{sized.group(3)}{new}"))
                bit = re.fullmatch(r"1'([bBhHdD])([01])", text)
                if bit:
                    flipped = "1" if bit.group(2) == "0" else "0"
                    found.setdefault("bit_invert", []).append(
                        replace_span(line, start, end, f"1'{bit.group(1)}{flipped}"))
                if text in ("'0", "'1"):
                    found.setdefault("bit_invert", []).append(
                        replace_span(line, start, end, "'1" if text == "'0" else "'0"))
            if kind == "operator" and text in ("&&", "||"):
                found.setdefault("logic_swap", []).append(replace_span(line, start, end, "||" if text == "&&" else "&&"))
            if kind == "operator" and text in ("&", "|", "+", "-") and binary_position(items, position):
                swap = {"&": "|", "|": "&", "+": "-", "-": "+"}[text]
                found.setdefault("logic_swap", []).append(replace_span(line, start, end, swap))
            if kind == "word" and text == "if" and position + 1 < len(items) and items[position + 1][3] == "(":
                close = None
                for later in range(position + 2, len(items)):
                    if items[later][3] == ")" and level[later] == level[position + 1]:
                        close = later
                        break
                if close is not None:
                    inner_start = items[position + 1][1]
                    inner_end = items[close][0]
                    condition = line[inner_start:inner_end]
                    found.setdefault("condition_negate", []).append(
                        line[:inner_start] + f"!({condition.strip()})" + line[inner_end:])

        if under_reset(codes, index):
            indent = re.match(r"\s*", line).group()
            found.setdefault("reset_drop", []).append(indent + ";")
        for operator, replacements in found.items():
            unique = [text for text in dict.fromkeys(replacements) if text != line]
            if unique:
                sites.append((index + 1, operator, unique))
    return sites


NONBLOCKING = re.compile(r"\s*[A-Za-z_][\w.]*(\s*\[[^\]]*\])*\s*<=[^;]*;\s*$")


def under_reset(codes, index):
    if not NONBLOCKING.fullmatch(codes[index]):
        return False
    for back in range(index - 1, max(-1, index - 20), -1):
        code = codes[back].strip()
        if not code or code == "begin" or NONBLOCKING.fullmatch(codes[back]):
            continue
        match = re.fullmatch(r"(end\s+)?(else\s+)?if\s*\((.*)\)\s*(begin)?", code)
        if match and not match.group(2) and re.search(r"\b\w*(reset|rst)\w*\b", match.group(3)):
            return True
        return False
    return False


def constraint_sites(lines):
    sites = []
    for index, line in enumerate(lines):
        code = line.split("#", 1)[0]
        found = {}
        io_type = re.search(r"IO_TYPE\s*=\s*(\w+)", code)
        if io_type:
            new = IO_TYPE_SWAP.get(io_type.group(1).upper(), "LVCMOS25")
            found["iotype_change"] = [line[:io_type.start(1)] + new + line[io_type.end(1):]]
        frequency = re.search(r"FREQUENCY\s+(PORT|NET)\s+\"[^\"]+\"\s+([0-9.]+)\s*MHZ", code, re.I)
        if frequency:
            value = float(frequency.group(2)) * 0.9
            found["frequency_relax"] = [line[:frequency.start(2)] + f"{value:.2f}" + line[frequency.end(2):]]
        if re.match(r"\s*(LOCATE|IOBUF|FREQUENCY)\b", code, re.I):
            found["constraint_delete"] = [DELETED]
        for operator, replacements in found.items():
            sites.append((index + 1, operator, replacements))
    return sites


def flow_sites(lines):
    sites = []
    for index, line in enumerate(lines):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        code = line.split(" #", 1)[0]
        found = {}
        argument = r"""(=("[^"]*"|'[^']*'|\S+)|\s+("[^"]*"|'[^']*'|(?![-\\|;&>"'])\S+))?"""
        for match in re.finditer(r"(?<![\w-])(--[A-Za-z0-9][\w-]*|-[A-Za-z][\w-]*)" + argument, code):
            before, after = line[:match.start()], line[match.end():]
            joined = before + after.lstrip() if not before.strip() else before.rstrip() + " " + after.lstrip()
            found.setdefault("option_drop", []).append(joined.rstrip())
        for match in re.finditer(r"(?<![\w.$-])(\d+)(?![\w.])", code):
            value = int(match.group(1))
            found.setdefault("number_step", []).append(line[:match.start()] + str(value + 1) + line[match.end():])
        for operator, replacements in found.items():
            unique = [text for text in dict.fromkeys(replacements) if text != line]
            if unique:
                sites.append((index + 1, operator, unique))
    return sites


def sites_of(root, relative):
    path = os.path.join(root, relative)
    kind = file_kind(relative)
    if kind is None:
        raise MutateError(f"{relative}: no operator applies to this kind of file")
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise MutateError(f"{relative}: {error}")
    if kind == "rtl":
        return lines, rtl_sites(lines)
    if kind == "constraint":
        return lines, constraint_sites(lines)
    return lines, flow_sites(lines)


# draw

def draw(args):
    rows = read_table(args.table) if os.path.exists(args.table) else []
    removed = read_removed(args.table)
    taken = {(row["file"], row["hash"]) for row in rows + removed}
    candidates = {}
    texts = {}
    if not args.check.strip():
        raise MutateError("the check command is empty")
    for given in sorted(set(args.files)):
        relative = os.path.relpath(os.path.abspath(given), args.root)
        if relative.startswith(".."):
            raise MutateError(f"{given} lies outside {args.root}")
        lines, sites = sites_of(args.root, relative)
        texts[relative] = lines
        for number, operator, replacements in sites:
            if (relative, line_hash(lines[number - 1])) in taken:
                continue
            candidates.setdefault((relative, number), []).append((operator, replacements))
    keys = sorted(candidates)
    if len(keys) < args.count:
        raise MutateError(f"only {len(keys)} lines can take a fault, {args.count} asked for")

    # lines first, then one operator per line, then one site on the line
    generator = random.Random(args.seed)
    chosen = generator.sample(keys, args.count)
    next_id = max([int(row["id"]) for row in rows + removed], default=0) + 1
    new_rows = []
    for relative, number in chosen:
        options = sorted(candidates[(relative, number)])
        operator, replacements = options[generator.randrange(len(options))]
        replacement = replacements[generator.randrange(len(replacements))]
        original = texts[relative][number - 1]
        new_rows.append({
            "id": next_id, "seed": args.seed, "file": relative, "line": number, "hash": line_hash(original),
            "operator": operator, "original": original.strip(), "replacement": replacement,
            "build": args.build or "-", "check": args.check, "status": "active",
        })
        next_id += 1
    append_rows(args.table, new_rows)
    for row in new_rows:
        print(f"row {row['id']}: {row['file']}:{row['line']} {row['operator']}: {row['replacement'].strip()}")
    return 0


# run

def copy_tree(root, target):
    def ignore(folder, names):
        skipped = {"__pycache__"}
        if os.path.abspath(folder) == os.path.abspath(root):
            skipped |= {".git", "build"}
        return [name for name in names if name in skipped]

    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(root, target, symlinks=True, ignore=ignore)
    os.makedirs(os.path.join(target, "build"), exist_ok=True)


def apply(row, tree):
    path = os.path.join(tree, row["file"])
    if not os.path.exists(path):
        return "line-gone", "file is gone"
    with open(path) as handle:
        lines = handle.read().split("\n")
    number = int(row["line"])
    note = ""
    if number > len(lines) or line_hash(lines[number - 1]) != row["hash"]:
        matches = [index + 1 for index, line in enumerate(lines) if line_hash(line) == row["hash"]]
        if len(matches) != 1:
            return "line-gone", f"{len(matches)} lines match the recorded text"
        note = f"line moved from {number} to {matches[0]}"
        number = matches[0]
    if row["replacement"] == DELETED:
        del lines[number - 1]
    else:
        lines[number - 1] = row["replacement"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return None, note


def run_command(command, tree, timeout, log):
    if command in ("", "-"):
        return 0
    log.write(f"$ {command}\n")
    log.flush()
    process = subprocess.Popen(command, shell=True, cwd=tree, stdout=log, stderr=subprocess.STDOUT,
                               start_new_session=True)
    try:
        return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return None


def build_of(row):
    if row["build"] in ("", "-"):
        return DEFAULT_BUILD.get(file_kind(row["file"]), "-")
    return row["build"]


def run_row(row, args, build=None, check=None):
    tree = os.path.join(args.scratch, f"row-{row['id']}")
    copy_tree(args.root, tree)
    outcome, note = apply(row, tree)
    log_path = tree + ".log"
    if outcome:
        return outcome, note, log_path
    build = build if build is not None else build_of(row)
    check = check if check is not None else row["check"]
    started = time.time()
    with open(log_path, "w") as log:
        code = run_command(build, tree, args.timeout, log)
        if code is None:
            return "timeout", "build timed out", log_path
        if code != 0:
            return "build-fail", f"build exit {code}", log_path
        code = run_command(check, tree, args.timeout, log)
    if code is None:
        return "timeout", "check timed out", log_path
    elapsed = f"{time.time() - started:.0f} s"
    if code == 0:
        return "survived", ", ".join(filter(None, [note, elapsed])), log_path
    if not args.keep:
        shutil.rmtree(tree, ignore_errors=True)
    return "killed", ", ".join(filter(None, [note, f"check exit {code}", elapsed])), log_path


def find_row(rows, number):
    for row in rows:
        if row["id"] == str(number):
            return row
    raise MutateError(f"no row {number}")


def run(args):
    rows = read_table(args.table)
    row = find_row(rows, args.row)
    outcome, note, log_path = run_row(row, args, args.build, args.check)
    print(f"row {row['id']}: {outcome} ({note}), log {log_path}")
    return 0 if outcome == "killed" else 1


def baseline(args, pairs):
    failures = []
    for build, check in sorted(pairs):
        tree = os.path.join(args.scratch, "baseline")
        copy_tree(args.root, tree)
        with open(tree + ".log", "a") as log:
            code = run_command(build, tree, args.timeout, log)
            if code == 0:
                code = run_command(check, tree, args.timeout, log)
        if code != 0:
            failures.append(f"the unmutated tree fails '{build}' then '{check}' (exit {code}), log {tree}.log")
    return failures


def ci(args):
    rows = read_table(args.table)
    os.makedirs(args.scratch, exist_ok=True)
    active = [row for row in rows if row["status"] == "active"]
    failures = []
    if len(active) < args.minimum:
        failures.append(f"{len(active)} active rows, at least {args.minimum} needed")
    if args.need_setting and not any(file_kind(row["file"]) in ("constraint", "flow") for row in active):
        failures.append("no active row in constraints or flow settings")
    failures += baseline(args, {(build_of(row), row["check"]) for row in active})

    passed = 0
    results = []
    for row in rows:
        if row["status"] != "active":
            results.append((row, "equivalent", row["status"].split(":", 1)[1].strip(), ""))
            passed += 1
            continue
        outcome, note, log_path = run_row(row, args)
        results.append((row, outcome, note, log_path))
        if outcome == "killed":
            passed += 1
        elif outcome in ("build-fail", "line-gone"):
            failures.append(f"row {row['id']} is {outcome}; remove it with 'mutate.py prune --row {row['id']}' "
                            "and draw another")
        else:
            failures.append(f"row {row['id']} {outcome}: {row['file']}:{row['line']} {row['operator']} "
                            f"is not caught by '{row['check']}'")

    print("| Row | File | Line | Operator | Result | Note |")
    print("|---|---|---|---|---|---|")
    for row, outcome, note, _ in results:
        print(f"| {row['id']} | {row['file']} | {row['line']} | {row['operator']} | {outcome} | {note} |")
    if args.results:
        with open(args.results, "w") as handle:
            handle.write("id\tresult\tnote\tlog\n")
            for row, outcome, note, log_path in results:
                handle.write(f"{row['id']}\t{outcome}\t{note}\t{log_path}\n")
    for failure in failures:
        print(f"mutate: FAIL {failure}")
    print(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


def mark(args):
    rows = read_table(args.table)
    row = find_row(rows, args.row)
    if not args.equivalent.strip():
        raise MutateError("give the reason the fault is equivalent")
    row["status"] = "equivalent: " + " ".join(args.equivalent.split())
    write_table(args.table, rows)
    print(f"row {row['id']}: {row['status']}")
    return 0


def prune(args):
    rows = read_table(args.table)
    row = find_row(rows, args.row)
    outcome, note, _ = run_row(row, args, check="-")
    if outcome not in ("build-fail", "line-gone"):
        raise MutateError(f"row {row['id']} builds and its line is present ({outcome}), so it stays")
    record_removed(args.table, row, f"{outcome}: {note}")
    write_table(args.table, [other for other in rows if other is not row])
    print(f"row {row['id']} removed: {outcome} ({note})")
    return 0


def show(args):
    rows = read_table(args.table)
    selected = [find_row(rows, args.row)] if args.row else rows
    for row in selected:
        print(f"row {row['id']} [{row['status']}] seed {row['seed']} {row['file']}:{row['line']} {row['operator']}")
        print(f"  - {row['original']}")
        print(f"  + {row['replacement'].strip() if row['replacement'] != DELETED else DELETED}")
        print(f"  build: {build_of(row)}  check: {row['check']}")
    return 0


def operators(args):
    for name, (kind, meaning) in OPERATORS.items():
        print(f"{name:18} {kind:11} {meaning}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default=os.path.join(ROOT, "tests", "mutations", "table.tsv"))
    parser.add_argument("--root", default=ROOT, help="tree that is copied for each run")
    parser.add_argument("--scratch", default=os.path.join(ROOT, "build", "mutations"))
    parser.add_argument("--timeout", type=float, default=1800, help="seconds per build or check")
    parser.add_argument("--keep", action="store_true", help="keep the copies of killed rows")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("draw", help="append rows drawn from the given files")
    command.add_argument("--seed", type=int, required=True)
    command.add_argument("--count", type=int, required=True)
    command.add_argument("--files", nargs="+", required=True, help="files inside the root")
    command.add_argument("--check", required=True, help="command that must fail on the fault")
    command.add_argument("--build", help="command that must pass for the fault to count")
    command.set_defaults(handler=draw)

    command = commands.add_parser("run", help="plant one row's fault and run its check")
    command.add_argument("--row", type=int, required=True)
    command.add_argument("--check", help="override the row's check")
    command.add_argument("--build", help="override the row's build")
    command.set_defaults(handler=run)

    command = commands.add_parser("ci", help="run every row; fail unless each active one is killed")
    command.add_argument("--minimum", type=int, default=3)
    command.add_argument("--no-setting-row", dest="need_setting", action="store_false",
                         help="do not require a row in constraints or flow settings")
    command.add_argument("--results", help="write the outcome of every row here")
    command.set_defaults(handler=ci)

    command = commands.add_parser("mark", help="mark a row equivalent, with the reason")
    command.add_argument("--row", type=int, required=True)
    command.add_argument("--equivalent", required=True)
    command.set_defaults(handler=mark)

    command = commands.add_parser("prune", help="remove a row that does not build or whose line is gone")
    command.add_argument("--row", type=int, required=True)
    command.set_defaults(handler=prune)

    command = commands.add_parser("show", help="print rows")
    command.add_argument("--row", type=int)
    command.set_defaults(handler=show)

    command = commands.add_parser("operators", help="print the operator list")
    command.set_defaults(handler=operators)

    args = parser.parse_args()
    args.root = os.path.abspath(args.root)
    args.table = os.path.abspath(args.table)
    args.scratch = os.path.abspath(args.scratch)
    try:
        return args.handler(args)
    except MutateError as error:
        print(f"mutate: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
