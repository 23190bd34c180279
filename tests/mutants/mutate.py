#!/usr/bin/env python3
"""Copy of the RTL with one mutant of the sign-off's draw, or a copy to check.

Usage: mutate.py DRAW OUT_DIR [--csv MUTANTS_CSV] [--check [--mutated]]
       mutate.py --list
"""
import argparse
import csv
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Draw: file, line of the change, text on or below that line, its
# replacement, and the change as the sign-off names it. The sign-off mutates
# the design as Yosys reads it, so each entry repeats that change as an edit
# of the source. With --csv the sign-off's text must match, so that a draw
# that has moved is refused rather than copied wrongly.
DRAWS = {
    90: ("rtl/npa_solver.sv", 961, "l1_valid <= 1'b0;", "l1_valid <= 1'b1;",
         "rtl/npa_solver.sv:961: bit 0 of a constant inverted in 'if (!reset_n || solve_start) begin', "
         "in the logic of u_solver.l1_valid"),
    91: ("rtl/npa_solver.sv", 111, "!(&received)", "!(1'b1)",
         "rtl/npa_solver.sv:111: '&received' stuck at 1, in the logic of u_solver.stall"),
    94: ("rtl/npa_ctrl.sv", 183, "(engine_state == PASS)", "(engine_state == 3'd0)",
         "rtl/npa_ctrl.sv:183: bit 0 of a constant inverted in 'engine_state == PASS', "
         "in the logic of u_ctrl.arm_refuse"),
    97: ("rtl/npa_solver.sv", 113, "(solve_start || accepting)", "(1'b1)",
         "rtl/npa_solver.sv:113: 'solve_start || accepting' stuck at 1, in the logic of u_solver.current_write"),
    109: ("rtl/npa_regs.sv", 389, "if (awvalid || wvalid) begin", "if (!(awvalid || wvalid)) begin",
          "rtl/npa_regs.sv:389: the case match for 'if (awvalid || wvalid) begin' inverted, "
          "in the logic of u_regs.s_axi_wready"),
}

# lines searched below the named one, for a change named by its if
REACH = 3

# A check copy asserts that the signal of the changed assign line equals
# its mutated right-hand side, or, for a draw here, what the draw would
# break. With --mutated the copy carries the mutant and this claim alone,
# which the model checker must refute.
CLAIMS = {
    90: ("rtl/npa_solver.sv", "!check_age_in(8'd1, 8'd100) || saturation_count == 7'd0"),
}

# The claim alone is not inductive, so the check copy also asserts these.
# Timing of a solve, in cycles since the edge that samples solve_start (age
# 1 is the cycle after it). Issue n of the solver, step n / 8 of context
# n % 8, is at age n + 1 and passes the fetch and product registers one age
# apart. The store reads word i at age i and hands it over at age i + 4.
FACTS = {
    "rtl/npa_solver.sv": [
        "busy == check_age_in(8'd1, 8'd176)",
        "!check_age_in(8'd1, 8'd176) || {issue_step, issue_context} == check_age - 8'd1",
        "accepting == check_age_in(8'd1, 8'd121)",
        "f0_valid == check_age_in(8'd2, 8'd177)",
        "!f0_valid || {f0_step, f0_context} == check_age - 8'd2",
        "p1_valid == check_age_in(8'd3, 8'd178)",
        "!p1_valid || {p1_step, p1_context} == check_age - 8'd3",
        "p2_valid == check_age_in(8'd4, 8'd179)",
        "!p2_valid || {p2_step, p2_context} == check_age - 8'd4",
        "p3_valid == check_age_in(8'd5, 8'd180)",
        "!p3_valid || {p3_step, p3_context} == check_age - 8'd5",
        "last_write == check_age_in(8'd181, 8'd181)",
        "solve_done == check_age_in(8'd182, 8'd182)",
        "!check_age_in(8'd1, 8'd4) || received == 16'd0",
        "!check_age_in(8'd4, 8'd20) || received == 16'((17'd1 << (check_age - 8'd4)) - 17'd1)",
        "!check_age_in(8'd20, 8'd255) || &received",
        "!l1_valid || check_age_in(8'd131, 8'd138)",
        "!l2_valid || check_age_in(8'd132, 8'd139)",
        "!log_event || check_age_in(8'd133, 8'd140)",
        "!inverse_event || check_age_in(8'd158, 8'd181)",
    ],
    "rtl/npa_mtx.sv": [
        "current_reading == check_age_in(8'd1, 8'd15)",
        "current_index == (current_reading ? 4'(check_age) : 4'd0)",
        "(pin_kind == KIND_CURRENT) == check_age_in(8'd1, 8'd16)",
        "pin_kind != KIND_CURRENT || pin_index == 4'(check_age - 8'd1)",
        "(macro_kind == KIND_CURRENT) == check_age_in(8'd2, 8'd17)",
        "macro_kind != KIND_CURRENT || macro_index == 4'(check_age - 8'd2)",
        "(read_kind == KIND_CURRENT) == check_age_in(8'd3, 8'd18)",
        "read_kind != KIND_CURRENT || read_index == 4'(check_age - 8'd3)",
        "current_word_valid == check_age_in(8'd4, 8'd19)",
        "!current_word_valid || current_word_index == 4'(check_age - 8'd4)",
    ],
    "rtl/npa_ctrl.sv": [
        "!check_age_in(8'd1, 8'd181) || engine_state == SOLVE",
        "!check_age_in(8'd1, 8'd182) || !solve_start",
        "!solve_start || engine_state == SOLVE",
    ],
}

# module header and instance in npa.sv of each unit that takes the count
UNITS = {
    "rtl/npa_solver.sv": (") (\n", "npa_solver u_solver (\n"),
    "rtl/npa_mtx.sv": ("module npa_mtx (\n", "npa_mtx u_matrix (\n"),
    "rtl/npa_ctrl.sv": ("module npa_ctrl (\n", "npa_ctrl u_ctrl (\n"),
}

PORTS = """  input  logic        check_started,
  input  logic        check_reset_n,
  input  logic        check_reset_seen,
  input  logic        check_solving,
  input  logic [7:0]  check_age,
"""

CONNECTIONS = """    .check_started    (check_started),
    .check_reset_n    (check_reset_n),
    .check_reset_seen (check_reset_seen),
    .check_solving    (check_solving),
    .check_age        (check_age),
"""

# The count starts at the first edge, when every unit's reset register has
# taken the port's value once, and holds from a core reset on.
COUNTER = """
  // check: cycles since the last solve start
  logic       check_started = 1'b0;
  logic       check_reset_seen = 1'b0;
  logic       check_reset_n;
  logic       check_solving;
  logic [7:0] check_age;

  always @(posedge clk_core) begin
    check_reset_n <= core_reset_port_n;
    check_started <= 1'b1;
    if (check_started && !check_reset_n)
      check_reset_seen <= 1'b1;
  end

  always @(posedge clk_core) begin
    if (!check_reset_n) begin
      check_solving <= 1'b0;
      check_age <= 8'd0;
    end else if (solve_start) begin
      check_solving <= 1'b1;
      check_age <= 8'd1;
    end else if (check_solving && check_age != 8'hff) begin
      check_age <= check_age + 8'd1;
    end
  end

  always @* begin
    assert (!check_reset_seen || check_started);
    if (check_reset_seen)
      assert (check_solving == (check_age != 8'd0));
    cover (check_reset_seen && current_word_valid && check_age == 8'd4);
  end

"""

UNIT_CHECKS = """
  // check: the unit's view of the solve
  function automatic logic check_age_in(input logic [7:0] low, input logic [7:0] high);
    return check_solving && check_age >= low && check_age <= high;
  endfunction

  always @* begin
    if (check_started)
      assert (reset_n == check_reset_n);
    if (check_reset_seen) begin
{asserts}    end
  end

"""


def check_csv(path, draw, change):
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["number"] == str(draw):
                if row["change"] != change:
                    sys.exit(f"FAIL: draw {draw} reads '{row['change']}' in {path}, not '{change}'")
                return row["verdict"]
    sys.exit(f"FAIL: draw {draw} is not in {path}")


def read(name):
    with open(os.path.join(ROOT, name)) as handle:
        return handle.read()


def insert_once(text, anchor, addition, name):
    if text.count(anchor) != 1:
        sys.exit(f"FAIL: '{anchor.strip()}' not found once in {name}")
    at = text.index(anchor) + len(anchor)
    return text[:at] + addition + text[at:]


def before_end(text, addition, name):
    at = text.rfind("endmodule")
    if at < 0:
        sys.exit(f"FAIL: no endmodule in {name}")
    return text[:at] + addition + text[at:]


def check_copy(texts, path, claim, facts):
    if path not in UNITS:
        sys.exit(f"FAIL: {path} is cut out of the checked model")
    for name, (header, instance) in UNITS.items():
        asserts = ([claim] if name == path else []) + (FACTS[name] if facts else [])
        body = "".join(f"      assert ({line});\n" for line in asserts)
        text = insert_once(texts[name], header, PORTS, name)
        texts[name] = before_end(text, UNIT_CHECKS.format(asserts=body), name)
        texts["rtl/npa.sv"] = insert_once(texts["rtl/npa.sv"], instance, CONNECTIONS, "rtl/npa.sv")
    texts["rtl/npa.sv"] = before_end(texts["rtl/npa.sv"], COUNTER, "rtl/npa.sv")


def assign_claim(path, changed_line, old, new):
    match = re.match(r"\s*assign\s+(\w+)\s*=\s*(.*);\s*$", changed_line)
    if not match:
        sys.exit(f"FAIL: {path}: the change is not on an assign line, so no expression can be compared")
    return f"{match.group(1)} == ({match.group(2).replace(old, new)})"


def main():
    parser = argparse.ArgumentParser(description="Copy of the RTL with one mutant applied or checked")
    parser.add_argument("draw", type=int, nargs="?")
    parser.add_argument("out", nargs="?")
    parser.add_argument("--csv", help="mutants.csv of a sign-off run, to compare the change with")
    parser.add_argument("--check", action="store_true", help="unmutated copy with the assertions")
    parser.add_argument("--mutated", action="store_true", help="with --check: the mutant and its claim alone")
    parser.add_argument("--list", action="store_true")
    arguments = parser.parse_intermixed_args()

    if arguments.list:
        for draw, entry in sorted(DRAWS.items()):
            print(f"{draw}  {entry[4]}")
        return
    if arguments.draw not in DRAWS or not arguments.out:
        sys.exit(f"FAIL: give one of the draws {sorted(DRAWS)} and an output folder")

    path, line, old, new, change = DRAWS[arguments.draw]
    if arguments.csv:
        verdict = check_csv(arguments.csv, arguments.draw, change)
        print(f"draw {arguments.draw} in {arguments.csv}: {verdict}")

    files = json.loads(read("design.json"))["files"]
    if path not in files:
        sys.exit(f"FAIL: {path} is not a design file")
    texts = {name: read(name) for name in files}

    # the changed line
    lines = texts[path].splitlines(keepends=True)
    hits = [n for n in range(line - 1, min(line - 1 + REACH, len(lines))) if old in lines[n]]
    if not hits or lines[hits[0]].count(old) != 1:
        sys.exit(f"FAIL: '{old}' not found once at {path}:{line}")
    index = hits[0]

    if arguments.check:
        claim_path, claim = CLAIMS.get(arguments.draw) or (path, assign_claim(path, lines[index], old, new))
    if arguments.mutated or not arguments.check:
        if arguments.mutated and arguments.draw not in CLAIMS:
            sys.exit(f"FAIL: draw {arguments.draw} has no claim to refute")
        lines[index] = lines[index].replace(old, new)
        texts[path] = "".join(lines)
        print(f"draw {arguments.draw}: {path}:{index + 1}: {lines[index].strip()}")
    if arguments.check:
        check_copy(texts, claim_path, claim, not arguments.mutated)
        print(f"draw {arguments.draw}: {claim_path} asserts {claim}")

    # the copy
    listed = []
    for name in files:
        target = os.path.join(arguments.out, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as handle:
            handle.write(texts[name])
        listed.append(os.path.abspath(target))
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("\n".join(listed) + "\n")


if __name__ == "__main__":
    main()
