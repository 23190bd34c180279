#!/usr/bin/env python3
"""Workload power of a signed-off level in parts, from the sign-off's
report and its power analysis's per-instance table.

Usage: power_parts.py REPORT_JSON INSTANCES_TSV UNGATED_LIST LIMITS_TOML [OUT]

Parts: the memories' clock and data pins (their Liberty's internal and
switching power), the memories' leakage, the drop analysis's memory power
that sign-off adds (its macro figure less the Liberty's), the clock
network (sign-off's clock group, with the clock gates apart), the flops
(sign-off's sequential group, their clock pins included, with the ungated
functional flops and the spare flops apart), other cells (combinational),
and the standard cells' leakage. Fails on a missing figure, a row it
cannot read, parts that do not add up to the sign-off's total, or a drop
analysis part other than the limits' power table over the memories found.
"""
import csv
import json
import sys
import tomllib

FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "leakage_power_mw"]


def main():
    report, table, ungated_list, limits = sys.argv[1:5]
    macro_mw = tomllib.load(open(limits, "rb")).get("power", {}).get("macro_mw", {})
    if not macro_mw:
        raise SystemExit(f"power_parts: {limits} has no macro power table")
    expected_table = 0.0
    figures = json.load(open(report)).get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise SystemExit(f"power_parts: {report} lacks {missing}")
    ungated = {line.strip() for line in open(ungated_list) if line.strip()}
    if not ungated:
        raise SystemExit(f"power_parts: {ungated_list} lists no flop")

    parts = dict.fromkeys(["macro_dynamic", "macro_leakage", "gates", "ungated", "spare", "leakage"], 0.0)
    seen = set()
    with open(table) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            try:
                name = row["instance"].replace("\\", "")
                cell = row["cell"]
                internal, switching, leakage = (1e3 * float(row[k]) for k in ("internal_w", "switching_w", "leakage_w"))
            except (KeyError, TypeError, ValueError):
                raise SystemExit(f"power_parts: unread row {row}")
            dynamic = internal + switching
            if cell.startswith("fakeram"):
                if cell not in macro_mw:
                    raise SystemExit(f"power_parts: {cell} is not in the power table of {limits}")
                expected_table += macro_mw[cell]
                parts["macro_dynamic"] += dynamic
                parts["macro_leakage"] += leakage
                continue
            parts["leakage"] += leakage
            if cell.startswith("ICG"):
                parts["gates"] += dynamic
            if name in ungated:
                seen.add(name)
                parts["spare" if name.startswith("spare_") else "ungated"] += dynamic
    if seen != ungated:
        raise SystemExit(f"power_parts: {len(ungated - seen)} listed flops not in {table}, first {sorted(ungated - seen)[:3]}")

    table_mw = figures["macro_power_mw"] - parts["macro_dynamic"] - parts["macro_leakage"]
    clock = figures["clock_power_mw"]
    rows = [
        ("memory clock and data pins", parts["macro_dynamic"]),
        ("memory leakage", parts["macro_leakage"]),
        ("drop analysis's memory power", table_mw),
        ("clock network", figures["clock_power_mw"]),
        ("  of it clock gates", parts["gates"]),
        ("flops, clock pins included", figures["sequential_power_mw"]),
        ("  of it ungated functional flops", parts["ungated"]),
        ("  of it spare flops", parts["spare"]),
        ("other cells", figures["combinational_power_mw"]),
        ("  cell leakage in the three above", parts["leakage"]),
    ]
    total = figures["power_mw"]
    summed = table_mw + parts["macro_dynamic"] + parts["macro_leakage"] + clock \
        + figures["sequential_power_mw"] + figures["combinational_power_mw"]
    lines = [f"{name:36s} {value:8.2f} mW" for name, value in rows]
    lines.append(f"{'total (sign-off power_mw)':36s} {total:8.2f} mW")
    lines.append(f"ungated functional flops {len([n for n in ungated if not n.startswith('spare_')])}, "
                 f"spare flops {len([n for n in ungated if n.startswith('spare_')])}")
    adds_up = abs(summed - total) < 0.01
    lines.append(("PASS" if adds_up else "FAIL") + f"  parts add up to {summed:.2f} mW against {total:.2f} mW")
    table_ok = abs(table_mw - expected_table) < 0.01
    lines.append(("PASS" if table_ok else "FAIL") + f"  drop analysis part {table_mw:.2f} mW, "
                 f"power table over the memories found {expected_table:.2f} mW")
    ok = adds_up and table_ok
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if len(sys.argv) > 5:
        open(sys.argv[5], "w").write(text)
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
