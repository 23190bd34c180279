#!/usr/bin/env python3
"""Mutants of the interrupt acknowledge (ECO 2), each run against the bench.

Usage: irq_ack_mutants.py COPY OUT_DIR [--selftest]

COPY is the level's patched source copy with its design.json. Each mutant
edits one statement of the acknowledge in a copy of it, and the bench's runs
go until one fails. Every mutant must be caught, and the copy itself must
pass every run. With --selftest, a mutant that changes nothing is added,
which must survive, so the script must fail. SIMULATOR names the simulator.
"""
import json
import os
import shutil
import subprocess
import sys

# file, text, replacement, what the mutant does
MUTANTS = [
    ("rtl/npa_regs.sv", "write_acknowledge = write_strobes[0];", "write_acknowledge = 1'b1;",
     "WSTRB[0] ignored"),
    ("rtl/npa_regs.sv", "write_acknowledge = write_strobes[0];", "write_acknowledge = 1'b0;",
     "no acknowledge"),
    ("rtl/npa_regs.sv", "IRQ_STATUS: begin\n          if (core_in_reset) begin", "IRQ_STATUS: begin\n          if (1'b0) begin",
     "OKAY and acknowledge in core reset"),
    ("rtl/npa_regs.sv", "irq_ack_toggle <= irq_ack_toggle ^ write_acknowledge;", "irq_ack_toggle <= write_acknowledge;",
     "toggle follows the write instead of flipping"),
    ("rtl/npa_regs.sv", "assign irq_ack_bits = write_data[2:0];", "assign irq_ack_bits = {write_data[1:0], write_data[2]};",
     "bits to clear rotated"),
    ("rtl/npa_regs.sv", "{16'h4e50, 8'h03, 8'(LANES)}", "{16'h4e50, 8'h02, 8'(LANES)}",
     "ID version 2"),
    ("rtl/npa_ctrl.sv", "acknowledge <= ack_sample ^ ack_seen;", "acknowledge <= ack_sample;",
     "a level in place of a pulse"),
    ("rtl/npa_ctrl.sv", "ack_seen <= ack_sample;", "ack_seen <= irq_ack_toggle;",
     "one copy of the toggle fewer"),
    ("rtl/npa_ctrl.sv", "if (toggle_quiet) begin\n      acknowledge <= 1'b0;", "if (1'b0) begin\n      acknowledge <= 1'b0;",
     "no quiet time"),
    ("rtl/npa_ctrl.sv",
     "irq_status <= ((event_clear ? 3'd0 : irq_status) & ~(acknowledge ? irq_ack_bits : 3'd0)) | event_irq;",
     "irq_status <= ((event_clear ? 3'd0 : irq_status) | event_irq) & ~(acknowledge ? irq_ack_bits : 3'd0);",
     "the clear wins over an event in its cycle"),
    ("rtl/npa_ctrl.sv", "~(acknowledge ? irq_ack_bits : 3'd0)", "~(acknowledge ? 3'd7 : 3'd0)",
     "every bit cleared"),
]
UNCHANGED = ("rtl/npa_ctrl.sv", "ack_seen <= ack_sample;", "ack_seen <= ack_sample; // unchanged",
             "a comment only (self-test)")


def bench_list(copy, out_dir):
    design = json.load(open(os.path.join(copy, "design.json")))
    models = sorted(os.path.join(copy, "rtl/models", name) for name in os.listdir(os.path.join(copy, "rtl/models")))
    path = os.path.join(out_dir, "bench.f")
    with open(path, "w") as out:
        out.write("\n".join(design["files"] + models + design["bench"]["files"]) + "\n")
    runs = [entry.split("=", 1)[1] for entry in design["bench"]["plusargs"]]
    return path, runs, design["clocks"][0]["period_ns"]


def run_bench(copy, out_dir, simulator):
    """The first failing run, or None when every run passes."""
    os.makedirs(out_dir, exist_ok=True)
    files, runs, period = bench_list(copy, out_dir)
    for name in runs:
        log = os.path.join(out_dir, name + ".log")
        with open(log, "w") as out:
            subprocess.run(simulator.split() + ["sim", "-f", files, "--top", "npa_tb", f"+test={name}",
                                                f"+period_ns={period}"], stdout=out, stderr=subprocess.STDOUT,
                           timeout=300)
        lines = open(log).read().splitlines()
        if not lines or lines[-1] != "BENCH PASS":
            return name
    return None


def main():
    if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] != "--selftest"):
        sys.exit(__doc__)
    copy, out_dir = os.path.abspath(sys.argv[1]), os.path.abspath(sys.argv[2])
    simulator = os.environ.get("SIMULATOR")
    if not simulator:
        sys.exit("SIMULATOR is not set")
    mutants = MUTANTS + ([UNCHANGED] if len(sys.argv) == 4 else [])
    shutil.rmtree(out_dir, ignore_errors=True)
    os.makedirs(out_dir)

    failed = run_bench(copy, os.path.join(out_dir, "original"), simulator)
    if failed:
        print(f"FAIL  the unmutated copy fails run {failed}")
        return 1
    print("PASS  the unmutated copy passes every run")

    survivors = 0
    for number, (name, text, replacement, what) in enumerate(mutants):
        work = os.path.join(out_dir, f"m{number}")
        source = os.path.join(work, "src")
        shutil.copytree(copy, source)
        design = json.load(open(os.path.join(copy, "design.json")))
        moved = [os.path.abspath(path).replace(copy, source) for path in design["files"] + design["bench"]["files"]]
        if any(not path.startswith(source) for path in moved):
            sys.exit(f"the copy's design.json names files outside {copy}")
        design["files"] = moved[:len(design["files"])]
        design["bench"]["files"] = moved[len(design["files"]):]
        json.dump(design, open(os.path.join(source, "design.json"), "w"), indent=2)
        path = os.path.join(source, name)
        body = open(path).read()
        if body.count(text) != 1:
            print(f"FAIL  mutant {number} ({what}): its text is found {body.count(text)} times in {name}")
            survivors += 1
            continue
        open(path, "w").write(body.replace(text, replacement))
        failed = run_bench(source, os.path.join(work, "runs"), simulator)
        if failed:
            print(f"PASS  mutant {number} ({what}) caught by run {failed}")
        else:
            print(f"FAIL  mutant {number} ({what}) survives every run")
            survivors += 1
        shutil.rmtree(source)
    print(f"{len(mutants) - survivors} of {len(mutants)} mutants caught")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
