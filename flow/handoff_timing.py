#!/usr/bin/env python3
"""Joins the SS and FF timing parts, the stage report and the clock reports into the hand-off timing report."""

import os
import re
import subprocess
import sys

MODES = ("func", "shift")
CLOCKS = ("clk_core", "clk_reg")
KINDS = ("all", "in", "out")
PORT_WAYS = {("smp", "in"), ("llr", "in"), ("llr", "out"), ("mtx", "in"), ("mtx", "out"),
             ("axi", "in"), ("axi", "out"), ("scan", "in"), ("scan", "out"), ("rst", "in")}
STAGES = ("rd", "mq", "al", "ss", "id", "nz", "pr", "ds", "ac", "solver", "macro")
# memory clock pins, each slice counted; MACRO_COUNT gives a level's own
MEMORIES = int(os.environ.get("MACRO_COUNT", "6"))
CORNER_NAMES = {"slow": "SS", "fast": "FF"}

NUMBER = r"-?\d+\.\d"
NAME = r"\S+"
PART_LINES = {
    "corner": re.compile(r"corner (slow|fast) (setup|hold)$"),
    "database": re.compile(r"database (\S+)$"),
    "parasitics": re.compile(r"parasitics (\S+)$"),
    "constraints": re.compile(r"constraints (func|shift) (\S+)$"),
    "summary": re.compile(rf"summary (func|shift) ({NUMBER}) ({NUMBER}) (\d+) (\d+) ({NUMBER}) ({NUMBER}) ({NAME}) ({NAME})$"),
    "pair": re.compile(rf"pair (func|shift) (clk_\w+) (clk_\w+) (all|in|out) (\d+) (\d+) "
                       rf"({NUMBER}|-) ({NUMBER}|-) ({NAME}) ({NAME})$"),
    "untimed": re.compile(r"untimed (func|shift)((?: \S+)*)$"),
    "port": re.compile(rf"port (func|shift) (\w+) (in|out) (clk_\w+) (\d+) (\d+) (\d+) ({NUMBER}) ({NUMBER}) ({NUMBER}) "
                       rf"({NAME}) ({NAME})$"),
    "end": re.compile(r"end$"),
}


class Unreadable(Exception):
    pass


def read_part(path, corner):
    """Rows of one corner's part, by kind; every line must parse."""
    if not os.path.exists(path):
        raise Unreadable(f"{path} missing")
    rows = {kind: [] for kind in PART_LINES}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        for kind, pattern in PART_LINES.items():
            match = pattern.match(line)
            if match:
                rows[kind].append(match.groups())
                break
        else:
            raise Unreadable(f"{path}:{number}: unparsed line {line!r}")
    if rows["corner"] != [(corner, "setup" if corner == "slow" else "hold")]:
        raise Unreadable(f"{path}: corner line {rows['corner']} is not that of {corner}")
    if len(rows["end"]) != 1:
        raise Unreadable(f"{path}: no end line, the part is cut short")
    for kind in ("database", "parasitics"):
        if len(rows[kind]) != 1:
            raise Unreadable(f"{path}: {len(rows[kind])} {kind} lines")
    for mode in MODES:
        for kind in ("constraints", "summary", "untimed"):
            if sum(1 for row in rows[kind] if row[0] == mode) != 1:
                raise Unreadable(f"{path}: no {kind} line for {mode}")
        pairs = {(row[1], row[2], row[3]) for row in rows["pair"] if row[0] == mode}
        wanted = {(launch, capture, kind) for launch in CLOCKS for capture in CLOCKS for kind in KINDS}
        if pairs != wanted or sum(1 for row in rows["pair"] if row[0] == mode) != len(wanted):
            raise Unreadable(f"{path}: clock pairs of {mode} are {sorted(pairs)}, not one row each of {sorted(wanted)}")
        ways = {(row[1], row[2]) for row in rows["port"] if row[0] == mode}
        if ways != PORT_WAYS:
            raise Unreadable(f"{path}: port groups of {mode} lack {sorted(PORT_WAYS - ways)}, add {sorted(ways - PORT_WAYS)}")
    return rows


STAGE_PATTERNS = (
    re.compile(r"corner\s+setup_wns_ps\s+setup_tns_ps\s+hold_wns_ps\s+hold_tns_ps$"),
    re.compile(r"(slow|fast)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+$"),
    re.compile(r"$"),
    re.compile(r"cells \d+\s+LVT [\d.]+%\s+RVT [\d.]+%\s+SLVT [\d.]+%$"),
    # memory clock gates, on levels that have them
    re.compile(r"memory gate\s+enable setup\s+enable hold\s+ce_in setup\s+ce_in hold$"),
    re.compile(r"\S+\.u_clock_gate\.\S+(\s+(-?[\d.]+|unconstrained)){4}$"),
)
STAGE_HEADER = re.compile(r"stage\s+endpoints\s+failing\s+worst_ps\s+tns_ps\s+depth\s+start -> end$")
STAGE_ROW = re.compile(r"(\w+)\s+(\d+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)\s+(\S+) -> (\S+)$")
STAGE_EMPTY = re.compile(r"(\w+)\s+0$")


def read_stages(path):
    """Stage rows of the flow's final timing report."""
    if not os.path.exists(path):
        raise Unreadable(f"{path} missing")
    rows = {}
    header = False
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if STAGE_HEADER.match(line):
            header = True
            continue
        match = STAGE_ROW.match(line)
        if match:
            rows[match.group(1)] = match.groups()
            continue
        match = STAGE_EMPTY.match(line)
        if match:
            rows[match.group(1)] = (match.group(1), "0")
            continue
        if not any(pattern.match(line) for pattern in STAGE_PATTERNS):
            raise Unreadable(f"{path}:{number}: unparsed line {line!r}")
    missing = [tag for tag in STAGES if tag not in rows or len(rows[tag]) < 8]
    if not header or missing:
        raise Unreadable(f"{path}: stage table {'lacks ' + ' '.join(missing) if header else 'missing'}")
    return rows


CLOCK_HEADER = re.compile(r"clock\s+sinks\s+memories\s+insertion_min_ps\s+insertion_mean_ps\s+insertion_max_ps\s+skew_ps")
CLOCK_ROW = re.compile(r"(clk_\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(\S+) -> (\S+)$")
MEMORY_ROW = re.compile(r"\s+(\S+/clk)\s+([\d.]+)$")


def read_clocks(folder, corner):
    """Clock rows and memory clock pins of one corner, held to its figures."""
    path = os.path.join(folder, f"clocks_{corner}.rpt")
    if not os.path.exists(path):
        raise Unreadable(f"{path} missing")
    clocks, memories = {}, []
    header = False
    current = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if CLOCK_HEADER.match(line):
            header = True
        elif CLOCK_ROW.match(line):
            current = CLOCK_ROW.match(line).groups()
            clocks[current[0]] = current
        elif MEMORY_ROW.match(line) and current:
            memories.append((current[0], *MEMORY_ROW.match(line).groups()))
        elif line.strip():
            raise Unreadable(f"{path}:{number}: unparsed line {line!r}")
    counted = sum(int(row[2]) for row in clocks.values())
    if not header or set(clocks) != set(CLOCKS) or len(memories) != MEMORIES or counted != MEMORIES:
        raise Unreadable(f"{path}: clocks {sorted(clocks)}, {len(memories)} memory rows, {counted} memories counted")

    path = os.path.join(folder, f"clocks_{corner}.figures")
    if not os.path.exists(path):
        raise Unreadable(f"{path} missing")
    figures = {}
    for number, line in enumerate(open(path), 1):
        match = re.match(r"(\w+) (-?[\d.]+)$", line.rstrip("\n"))
        if not match:
            raise Unreadable(f"{path}:{number}: unparsed line {line.strip()!r}")
        figures[match.group(1)] = float(match.group(2))
    for clock, row in clocks.items():
        for name, value in ((f"insertion_max_ps_{clock}_{corner}", row[5]), (f"skew_ps_{clock}_{corner}", row[6])):
            if name not in figures or abs(figures[name] - float(value)) > 0.05:
                raise Unreadable(f"{path}: {name} is {figures.get(name)}, the report gives {value}")
    return clocks, memories


def commit():
    """The commit and the state of the tree; git must answer."""
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise Unreadable(f"git: {error}")
    if not re.fullmatch(r"[0-9a-f]{40}", head):
        raise Unreadable(f"git rev-parse HEAD gave {head!r}")
    lines = [line for line in status.splitlines() if line.strip()]
    untracked = sum(1 for line in lines if line.startswith("??"))
    changed = len(lines) - untracked
    state = "clean" if not lines else f"modified, {changed} changed and {untracked} untracked files"
    return head, state


def table(rows, header):
    """Columns padded to their widest cell."""
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    return [("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths))).rstrip() for row in [header] + rows]


def main():
    slow_part, fast_part, final, out_file = sys.argv[1:5]
    label = os.environ.get("RUN_LABEL", "unrecorded")
    try:
        parts = {"slow": read_part(slow_part, "slow"), "fast": read_part(fast_part, "fast")}
        stages = read_stages(os.path.join(final, "timing.rpt"))
        trees = {corner: read_clocks(final, corner) for corner in ("slow", "fast")}
        head, state = commit()
    except Unreadable as error:
        print(f"FAIL  {error}")
        return 1

    for kind in ("database", "parasitics", "constraints"):
        if parts["slow"][kind] != parts["fast"][kind]:
            print(f"FAIL  the SS and FF parts differ in {kind}: {parts['slow'][kind]}, {parts['fast'][kind]}")
            return 1

    # The stage table and this report time the same registers at SS.
    worst_setup = float(next(row[1] for row in parts["slow"]["summary"] if row[0] == "func"))
    for tag in STAGES:
        if len(stages[tag]) == 8 and float(stages[tag][3]) < worst_setup - 0.05:
            print(f"FAIL  stage {tag} has {stages[tag][3]} ps, below the worst setup slack {worst_setup} ps at SS")
            return 1

    lines = ["Timing of npa at hand-off", ""]
    lines += table([
        ["run", label],
        ["commit", f"{head} ({state})"],
        ["database", parts["slow"]["database"][0][0]],
        ["parasitics", parts["slow"]["parasitics"][0][0]],
        ["constraints", ", ".join(f"{mode} {path}" for mode, path in parts["slow"]["constraints"])],
        ["corners", "setup at SS, hold at FF, each in a session of its own"],
    ], ["item", "value"])[1:]
    lines += ["", "Times are in ps. scan_en is held at 0 in func and at 1 in shift, so it has no timed path. The wires",
              "come from the flow's extraction, while sign-off extracts its own, so its slacks can differ by a few ps.", ""]

    lines += ["Summary", ""]
    rows = []
    for mode in MODES:
        for corner in ("slow", "fast"):
            check = "setup" if corner == "slow" else "hold"
            summary = next(row for row in parts[corner]["summary"] if row[0] == mode)
            rows.append([mode, check, CORNER_NAMES[corner], summary[1], summary[2], summary[3], summary[4],
                         f"{summary[7]} -> {summary[8]}"])
    lines += table(rows, ["mode", "check", "corner", "worst", "tns", "endpoints", "failing", "worst path"])

    lines += ["", "Clock pairs", "",
              "'all' counts every endpoint that the capture clock checks against the launch clock, 'in' only those",
              "reached from the launch clock's input ports, 'out' only the capture clock's output ports.", ""]
    rows = []
    for mode in MODES:
        for corner in ("slow", "fast"):
            for row in parts[corner]["pair"]:
                if row[0] != mode:
                    continue
                path = f"{row[8]} -> {row[9]}" if row[8] != "-" else "-"
                rows.append([mode, "setup" if corner == "slow" else "hold", row[1], row[2], row[3], row[4], row[5],
                             row[6], row[7], path])
    lines += table(rows, ["mode", "check", "launch", "capture", "paths", "endpoints", "failing", "worst", "tns",
                          "worst path"])

    lines += ["", "Port groups", "",
              "budget is the constraints' external delay (-max for setup, -min for hold). For setup, window is the",
              "time from launch to capture edge less the budget, and used is the part of the window that the block",
              "takes (window less slack).", ""]
    rows = []
    order = ["smp", "llr", "mtx", "axi", "scan", "rst"]
    for mode in MODES:
        for corner in ("slow", "fast"):
            ports = sorted(parts[corner]["port"], key=lambda row: (order.index(row[1]) if row[1] in order else 99,
                                                                   row[2], row[3]))
            for row in ports:
                if row[0] != mode:
                    continue
                _, group, way, clock, count, endpoints, failing, budget, edges, slack, start, end = row
                if corner == "slow":
                    window = float(edges) - float(budget)
                    used = window - float(slack)
                    cells = [f"{window:.1f}", f"{used:.1f}", f"{100 * used / window:.0f}%"]
                else:
                    cells = ["-", "-", "-"]
                rows.append([mode, "setup" if corner == "slow" else "hold", group, way, clock, count, endpoints,
                             failing, budget, *cells, slack, f"{start} -> {end}"])
    lines += table(rows, ["mode", "check", "group", "way", "clock", "ports", "endpoints", "failing", "budget",
                          "window", "used", "share", "slack", "worst path"])
    lines += [""]
    for mode in MODES:
        names = parts["slow"]["untimed"][[row[0] for row in parts["slow"]["untimed"]].index(mode)][1].split()
        lines.append(f"Ports without a timed path in {mode}: {' '.join(names) if names else 'none'}")

    lines += ["", "Pipeline stages", "",
              "Setup at SS by the tag of the capturing register, from the final stage timing report (timing.rpt).", ""]
    rows = []
    for tag in STAGES + tuple(tag for tag in stages if tag not in STAGES):
        row = stages[tag]
        if len(row) == 8:
            rows.append([tag, row[1], row[2], row[3], row[4], row[5], f"{row[6]} -> {row[7]}"])
        else:
            rows.append([tag, "0", "-", "-", "-", "-", "-"])
    lines += table(rows, ["stage", "endpoints", "failing", "worst", "tns", "depth", "worst path"])

    lines += ["", "Clock trees", "",
              "Insertion delay and skew over every sink, the memories' clock pins included, from the final clock",
              "reports (clocks_slow.rpt, clocks_fast.rpt).", ""]
    rows = []
    for corner in ("slow", "fast"):
        clocks, _ = trees[corner]
        for clock in CLOCKS:
            row = clocks[clock]
            rows.append([CORNER_NAMES[corner], clock, row[1], row[2], row[3], row[4], row[5], row[6],
                         f"{row[7]} -> {row[8]}"])
    lines += table(rows, ["corner", "clock", "sinks", "memories", "min", "mean", "max", "skew", "earliest -> latest"])
    lines += [""]
    rows = []
    for corner in ("slow", "fast"):
        for clock, pin, arrival in trees[corner][1]:
            rows.append([CORNER_NAMES[corner], clock, pin, arrival])
    lines += table(rows, ["corner", "clock", "memory clock pin", "insertion"])

    with open(out_file + ".new", "w") as text:
        text.write("\n".join(lines) + "\n")
    os.replace(out_file + ".new", out_file)
    print(f"PASS  {out_file}: {len(lines)} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
