#!/usr/bin/env python3
"""Access rates of the six memories on the workload, from the counter
lines of an access-rate run, and the clock-pin power that they give a
memory clocked only when enabled.

Usage: access_rates.py LOG [REPORT]

Fails unless the run passed its bench and every memory reported once.
The fakeram models charge 1.345 pJ on each clock edge, rising and
falling, at clk_core's 1.125 GHz.
"""
import re
import sys

MEMORIES = ["u_smp_a_even", "u_smp_a_odd", "u_smp_b_even", "u_smp_b_odd", "u_llr", "u_mtx"]
EDGE_PJ = 1.345
CLOCK_GHZ = 1.125


def main():
    log = open(sys.argv[1]).read()
    failures = []
    if not re.search(r"^BENCH PASS$", log, re.M):
        failures.append("the workload run did not pass its bench")
    found = {}
    for path, edges, enabled, writes in re.findall(
            r"^ACCESS (\S+) edges (\d+) enabled (\d+) writes (\d+)$", log, re.M):
        memory = path.split(".")[-2]
        if memory in found:
            failures.append(f"{memory} reported twice")
        found[memory] = (int(edges), int(enabled), int(writes))
    lines = ["memory          edges    enabled  writes  rate    clock-pin mW ungated  gated"]
    total_ungated = total_gated = 0.0
    for memory in MEMORIES:
        if memory not in found:
            failures.append(f"{memory} reported no counts")
            continue
        edges, enabled, writes = found[memory]
        if edges == 0:
            failures.append(f"{memory} saw no clock edge")
            continue
        rate = enabled / edges
        ungated = 2 * EDGE_PJ * CLOCK_GHZ
        gated = ungated * rate
        total_ungated += ungated
        total_gated += gated
        lines.append(f"{memory:14s} {edges:7d} {enabled:9d} {writes:7d} {100 * rate:5.1f}%  {ungated:19.2f} {gated:6.2f}")
    lines.append(f"{'all six':14s} {'':7s} {'':9s} {'':7s} {'':6s}  {total_ungated:19.2f} {total_gated:6.2f}")
    extra = sorted(set(found) - set(MEMORIES))
    if extra:
        failures.append(f"counts from unknown memories {extra}")
    report = "\n".join(lines) + "\n"
    for failure in failures:
        report += f"FAIL  {failure}\n"
    if not failures:
        report += "PASS  access rates of the six memories\n"
    sys.stdout.write(report)
    if len(sys.argv) > 2:
        open(sys.argv[2], "w").write(report)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
