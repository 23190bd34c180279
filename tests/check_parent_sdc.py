#!/usr/bin/env python3
"""The parent's constraints, timed afresh on the hand-off views, against the flow and sign-off."""

import hashlib
import json
import math
import os
import re
import shlex
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = {"ss": "SLOW_LIBS", "ff": "FAST_LIBS"}
DESIGN = "npa"
SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "parent_sdc_session.tcl")

# Against the flow's own session on the same netlist, SPEF and Liberty, the
# only difference is where a budget counts from: the registers' mean arrival
# here, and there the one register that sign-off's helper picks. That
# register's early and late arrivals lie off the means by amounts that the
# flow's session records (0.8 ps on release 1.0, 2.27 ps at SS on the speed
# grade), so an input's gap is held to that offset within this tolerance.
TOLERANCE_PS = 2.0

# The recorded figures come from other sessions. The final report reads
# both corners at once and leaves scan_en free, and sign-off extracts the
# wires afresh and times with its own copy of the Liberty. Its setup slack
# was 4.0 ps above the final report's in run 07 and 6.3 ps above in run 08.
REFERENCE_TOLERANCE_PS = 5.0

# Fill, decap and tap cells have no timing view. Any other warning fails.
PHYSICAL_CELL = re.compile(r"^\[WARNING ORD-2011\] LEF master (FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_(L|R|SL) "
                           r"has no liberty cell\.$")
WARNING = re.compile(r"\b(warning|error)", re.IGNORECASE)

failures = 0


def verdict(name, ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {text}")
    failures += not ok


def slack(word):
    return math.inf if word == "INF" else float(word)


def read_figures(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}: unparsed line {line.strip()!r}")
        figures[words[0]] = float(words[1])
    return figures


def read_flow_ports(path):
    lines = open(path).read().splitlines()
    if not lines or lines[0].split() != ["port", "direction", "setup_ps", "hold_ps"]:
        raise ValueError(f"{path}: no header")
    ports = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) != 4 or words[1] not in ("input", "output"):
            raise ValueError(f"{path}: unparsed line {line.strip()!r}")
        ports[words[0]] = (words[1], slack(words[2]), slack(words[3]))
    return ports


def run_session(mode, corner, handoff, out_dir):
    """Figures, port slacks and faults of one fresh session."""
    timer = shlex.split(os.environ.get("TIMER", ""))
    settings = ["TECH_LEF", "CELL_LEFS", "MACRO_LEFS", CORNERS[corner], "MACRO_LIBS"]
    unset = [name for name in settings if not os.environ.get(name)]
    if not timer or unset:
        return {}, {}, [f"not set: {' '.join(['TIMER'] * (not timer) + unset)}"]
    libraries = os.environ[CORNERS[corner]].split() + os.environ["MACRO_LIBS"].split()
    netlist = os.path.join(handoff, f"{DESIGN}.v")
    spef = os.path.join(handoff, f"{DESIGN}.spef")
    sdc = os.path.join(handoff, f"{DESIGN}_{mode}_{corner}.sdc")
    missing = [path for path in [sdc, netlist, spef] + libraries if not os.path.exists(path)]
    if missing:
        return {}, {}, [f"missing {path}" for path in missing]

    log = os.path.join(out_dir, f"session_{mode}_{corner}.log")
    report = os.path.join(out_dir, f"session_{mode}_{corner}.rpt")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, LIBERTY=" ".join(libraries), NETLIST=netlist, SPEF=spef, SDC=sdc,
                       DESIGN=DESIGN, REPORT=report)
    try:
        result = subprocess.run(timer + [SESSION], env=environment, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        return {}, {}, [f"the timer did not run: {error}"]
    open(log, "w").write(result.stdout)

    faults = []
    if result.returncode != 0:
        faults.append(f"the timer ended with {result.returncode}, see {log}")
    constraints = False
    cells = 0
    for line in result.stdout.splitlines():
        if line == "step constraints":
            constraints = True
        elif WARNING.search(line):
            if not constraints and PHYSICAL_CELL.match(line):
                cells += 1
            else:
                faults.append(line.strip())
    if not constraints:
        faults.append("the constraints were not reached")
    print(f"note  session_{mode}_{corner}: {cells} physical-only masters without timing views")

    figures = {}
    ports = {}
    lines = open(report).read().splitlines() if os.path.exists(report) else []
    for line in lines:
        if match := re.match(r"^figure (\w+) (-?[0-9.]+)$", line):
            figures[match.group(1)] = float(match.group(2))
        elif match := re.match(r"^port (\S+) (input|output) (INF|-?[0-9.]+) (INF|-?[0-9.]+)$", line):
            ports[match.group(1)] = (match.group(2), slack(match.group(3)), slack(match.group(4)))
        elif line != "done":
            faults.append(f"unparsed line in {report}: {line!r}")
    if lines[-1:] != ["done"]:
        faults.append(f"{report} is incomplete")
    return figures, ports, faults


def compare_ports(name, ports, flow_ports, clocks, spread, offsets):
    """Each port's slack against the flow's. An input's setup gap is the
    late offset of its clock's reference register and its hold gap the early
    offset with its sign turned, for one of the clocks (offsets). An output
    captured at the flow's reference register gets credit for the clock
    path that it shares with the launching register, which a delay at the
    pin cannot carry, so an output may read worse by up to the clock's
    early-to-late spread. The clock ports carry no budget, and their slack
    is that of every path that they launch, outputs among them."""
    missing = sorted(set(flow_ports) ^ set(ports))
    verdict(f"ports:{name}", ports and not missing, f"{len(ports)} ports, in one session only: {missing[:4]}")
    worst = {}
    for port, (direction, flow_setup, flow_hold) in flow_ports.items():
        if port not in ports or port in clocks:
            continue
        _, setup, hold = ports[port]
        for kind, here, there in (("setup", setup, flow_setup), ("hold", hold, flow_hold)):
            gap = 0.0 if here == there else here - there
            if direction == "input":
                expected = [late if kind == "setup" else -early for early, late in offsets.values()]
                shift = min(expected, key=lambda value: abs(gap - value))
                low, high = shift - TOLERANCE_PS, shift + TOLERANCE_PS
            else:
                low, high = -TOLERANCE_PS - spread, TOLERANCE_PS
            ok = low <= gap <= high
            key = (direction, kind)
            if key not in worst or (not ok, abs(gap)) > (not worst[key][0], abs(worst[key][1])):
                worst[key] = (ok, gap, port, here, there, low, high)
    for (direction, kind), (ok, gap, port, here, there, low, high) in sorted(worst.items()):
        verdict(f"port_{kind}:{name}_{direction}s", ok, f"widest gap {gap:+.2f} ps (bounds {low:+.2f}, "
                f"{high:+.2f}) at {port}: {here:.2f} here, {there:.2f} in the flow")


def main():
    if len(sys.argv) != 6:
        raise SystemExit("usage: check_parent_sdc.py HANDOFF_DIR REFERENCE_DIR OUT_DIR FINAL_DIR|FINAL_DEF SIGNOFF_REPORT")
    handoff, reference_dir, out_dir, final, signoff_report = sys.argv[1:6]
    os.makedirs(out_dir, exist_ok=True)
    layout = os.path.join(final, "6_final.def")
    if final.endswith(".def"):
        layout, final = final, os.path.dirname(final)

    # recorded figures of this layout
    try:
        final_figures = read_figures(os.path.join(final, "timing.figures"))
    except (OSError, ValueError) as error:
        verdict("final_report", False, str(error))
        final_figures = {}
    signoff = {}
    try:
        report = json.load(open(signoff_report))
        recorded = [digest for path, digest in report["inputs"].items()
                    if path.endswith("/" + os.path.basename(layout))]
        current = hashlib.sha256(open(layout, "rb").read()).hexdigest()
        verdict("signoff_report", recorded == [current], f"{signoff_report} judged {recorded and 'a' or 'no'} DEF "
                f"{'equal to' if recorded == [current] else 'other than'} {layout}")
        if recorded == [current]:
            signoff = report["figures"]
    except (OSError, ValueError, KeyError) as error:
        verdict("signoff_report", False, f"{signoff_report}: {error}")

    worst = {"setup": [], "hold": []}
    for mode in MODES:
        sessions = {}
        for corner in CORNERS:
            name = f"{mode}_{corner}"
            figures, ports, faults = run_session(mode, corner, handoff, out_dir)
            verdict(f"session:{name}", not faults, "; ".join(faults[:6]) or "constraints read without a warning")
            try:
                flow_figures = read_figures(os.path.join(reference_dir, f"parent_sdc_{name}.figures"))
                flow_ports = read_flow_ports(os.path.join(reference_dir, f"parent_sdc_{name}_ports.rpt"))
                spread = max(flow_figures[f"arrival_late_ps_{clock}"] - flow_figures[f"arrival_early_ps_{clock}"]
                             for clock in ("clk_core", "clk_reg"))
                offsets = {clock: (flow_figures[f"reference_early_ps_{clock}"], flow_figures[f"reference_late_ps_{clock}"])
                           for clock in ("clk_core", "clk_reg")}
                clocks = re.findall(r"^create_clock .*\[get_ports \{?([^\]{}]+)\}?\]$",
                                    open(os.path.join(handoff, f"{DESIGN}_{name}.sdc")).read(), re.MULTILINE)
            except (OSError, ValueError, KeyError) as error:
                verdict(f"flow:{name}", False, f"{error}")
                continue
            sessions[corner] = (figures, flow_figures)

            if "unannotated_loaded_drivers" in figures:
                verdict(f"parasitics:{name}", figures["unannotated_loaded_drivers"] == 0,
                        f"{figures['unannotated_loaded_drivers']:.0f} drivers with loads and no parasitics, "
                        f"{figures.get('unannotated_drivers', math.nan):.0f} without parasitics in all")
            else:
                verdict(f"parasitics:{name}", False, "figure missing")
            verdict(f"clocks:{name}", sorted(clocks) == ["clk_core", "clk_reg"], f"clock ports {clocks}")
            compare_ports(name, ports, flow_ports, clocks, spread, offsets)

        # setup at SS and hold at FF, against the flow's session and, in
        # function mode, the final report
        for kind, corner, final_name in (("setup", "ss", "setup_wns_ps_slow"), ("hold", "ff", "hold_wns_ps_fast")):
            figures, flow_figures = sessions.get(corner, ({}, {}))
            here = figures.get(f"{kind}_wns_ps")
            references = {"flow": (flow_figures.get(f"{kind}_wns_ps"), TOLERANCE_PS)}
            if mode == "func":
                references["final report"] = (final_figures.get(final_name), REFERENCE_TOLERANCE_PS)
            recorded = signoff.get(f"{kind}_slack_{mode}_{corner.upper()}_ns")
            if here is None or any(value is None for value, _ in references.values()):
                verdict(f"{kind}:{mode}", False, f"figure missing: {here} here, {references}")
                continue
            worst[kind].append(here)
            verdict(f"{kind}:{mode}", all(abs(here - value) <= bound for value, bound in references.values()),
                    f"{here:.2f} ps at {corner.upper()}; " + ", ".join(
                        f"{source} {value:.2f} ({here - value:+.2f}, bound {bound:g})"
                        for source, (value, bound) in references.items()))
            if recorded is not None:
                print(f"note  {kind}:{mode}: sign-off {recorded * 1000:.2f} ps ({here - recorded * 1000:+.2f})")

    # The design's worst slack against sign-off's. The hand-off SPEF is the
    # flow's extraction, which reads setup several ps worse than sign-off's
    # own, so only a reading better than sign-off's by more than the bound
    # fails.
    for kind in worst:
        recorded = signoff.get(f"{kind}_slack_ns")
        if len(worst[kind]) != len(MODES) or recorded is None:
            verdict(f"{kind}:signoff", False, f"figure missing: {worst[kind]} here, sign-off {recorded}")
            continue
        here = min(worst[kind])
        verdict(f"{kind}:signoff", here - recorded * 1000 <= REFERENCE_TOLERANCE_PS,
                f"{here:.2f} ps, sign-off {recorded * 1000:.2f} ps ({here - recorded * 1000:+.2f}, "
                f"at most {REFERENCE_TOLERANCE_PS:+g})")


if __name__ == "__main__":
    main()
    print(f"{failures} failed")
    sys.exit(1 if failures else 0)
