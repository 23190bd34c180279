#!/usr/bin/env python3
"""Copy of the RTL with one mutant of the sign-off's draw, or a copy to check.

Usage: mutate.py DRAW OUT_DIR [--csv MUTANTS_CSV] [--check [--mutated]]
       mutate.py SEED-DRAW OUT_DIR --source COPY [--csv MUTANTS_CSV] [--check [--bad]]
       mutate.py f-DRAW OUT_DIR --source COPY [--csv MUTANTS_CSV] [--check [--bad]]
       mutate.py m-DRAW OUT_DIR --source COPY [--csv MUTANTS_CSV] [--check [--bad]]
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


# Extra draws of the release 1.1 copy, made with seeds 1, 2 and 4 and keyed
# by seed and number. Each is checked on its own model: the units it needs
# stay whole and the others are cut out, their outputs free.
#
# A shadow repeats the lines of the mutated logic with the draw's edits and
# with its registers renamed check_mutant_*, so the copy carries both the
# original and the mutant's registers. The claims then compare, after the
# reset, every place that reads a renamed signal. By induction over the
# cycles the mutant's design then behaves exactly as the original: while the
# claims hold, every other register of the mutant takes the original's
# value. Readers lists, per renamed signal, the lines outside the shadow that
# read it, and the copy is refused when the source has another one. A signal
# left out of readers is claimed equal to its shadow, which covers them all.
# A draw that removes a unit's reset gets a miter instead: a second instance
# of the unit with the edit, beside the first and with the same inputs.
#
# Bad is the claim that the job must refute: the mutant's own register equals
# the original's, or, for 4-2, the same claim on a bit that does matter, or,
# for 4-101, the claim without its assumption on the AXI master.
ECO_UNITS = ["u_regs", "u_ctrl", "u_capture", "u_pass", "u_align_a", "u_align_b", "u_smp_a_even",
             "u_smp_a_odd", "u_smp_b_even", "u_smp_b_odd", "u_llr_window", "u_llr", "u_datapath",
             "u_solver", "u_matrix", "u_mtx"]

# the solver's multipliers and the datapath's lanes, cut out of kept units
SOLVER_PARTS = ["u_m0", "u_m1"]
LANE_PARTS = ["u_lane"]

AXI_READ_RULE = """
  // assumption on the AXI master: once ARVALID is high, it and ARADDR hold
  // until the handshake
  logic        check_read_waiting = 1'b0;
  logic [11:0] check_read_address;

  always @(posedge clk_reg) begin
    check_read_waiting <= s_axi_arvalid && !s_axi_arready;
    check_read_address <= s_axi_araddr;
    if (check_read_waiting)
      assume (s_axi_arvalid && s_axi_araddr == check_read_address);
  end
"""

# The odd bank of reader b under draw 2-92. The mutant writes it at every
# capture write and the original only when the bank is enabled, so a word
# whose last write came from the mutant alone may differ. The read register
# of the mutant's macro also changes in cycles the original's holds, so the
# read data is the same only after an enabled cycle that read a clean word
# or wrote one. Both macros start with the same contents.
ODD_BANK_B = """
  // check: odd bank b words that the mutant may hold differently
  logic [255:0] check_dirty = '0;
  logic         check_read_same = 1'b1;

  always @(posedge clk_core) begin
    if (smp_b_odd_write)
      check_dirty[smp_b_odd_address] <= !smp_b_odd_enable;
    check_read_same <= smp_b_odd_enable && (smp_b_odd_write || !check_dirty[smp_b_odd_address]);
  end
"""

# Tokens of a pass from the read to the accumulators, first stage in bit 0,
# and those that carry the pass's last mark. No token may follow a last one,
# so the lowest token bit is at or above the highest last bit.
PASS_TOKENS = """
  // check: tokens of the pass by stage
  logic [10:0] check_tokens;
  logic [10:0] check_lasts;

  assign check_tokens = {1'b0, check_datapath_valids, al_valid, mq_valid, rd_return_valid, read_enable};
  assign check_lasts = {acc_last_update, check_datapath_lasts, al_valid && al_last, check_pass_lasts, 1'b0};
"""

# Registers of the datapath and the LLR window, brought out by ports named
# probe_* so that both copies of a miter can be compared stage by stage, with
# the operands and results of the lanes' multipliers and of the accumulators.
LANE_PROBE_PORTS = """  output logic [68:0] probe_partial_in,
  output logic [83:0] probe_partial_next,
  output logic [31:0] probe_raw_in,
  output logic [111:0] probe_raw_next,
  output logic [99:0] probe_partial,
  output logic [3:0]  probe_partial_mark,
  output logic [35:0] probe_ideal,
  output logic [3:0]  probe_ideal_mark,
  output logic [3:0]  probe_noise_mark,
  output logic [38:0] probe_raw_own,
  output logic [51:0] probe_raw_previous,
  output logic [3:0]  probe_raw_mark,
"""

LANE_PROBE_TEXT = """
  // check: stage registers, the products 3 to 6 apart as they use position k-1
  assign probe_partial = {id_partial_a[0], id_partial_a[1], id_partial_a[2], id_partial_b[0], id_partial_b[1],
                          id_partial_b[2], id_partial_sample_a, id_partial_sample_b};
  assign probe_partial_mark = {id_partial_context, id_partial_counted};
  assign probe_ideal = {id_ideal_a, id_ideal_b, id_ideal_sample_a, id_ideal_sample_b};
  assign probe_ideal_mark = {id_ideal_context, id_ideal_counted};
  assign probe_noise_mark = {nz_context, nz_counted};
  assign probe_raw_own = {pr_raw_product[6], pr_raw_product[5], pr_raw_product[4]};
  assign probe_raw_previous = {pr_raw_product[3], pr_raw_product[2], pr_raw_product[1], pr_raw_product[0]};
  assign probe_raw_mark = {pr_raw_context, pr_raw_counted};
  assign probe_partial_in = {tap_a, tap_b, ss_soft};
  assign probe_partial_next = {check_partial_a[0], check_partial_a[1], check_partial_a[2], check_partial_b[0],
                               check_partial_b[1], check_partial_b[2]};
  assign probe_raw_in = {noise_a, noise_b, before_a, before_b};
  assign probe_raw_next = {raw[6], raw[5], raw[4], raw[3], raw[2], raw[1], raw[0]};
"""

# The products that the partial registers take, as named values, so that the
# copies can be given the multipliers' own rule: equal operands, equal product.
LANE_PARTIAL = """  // check: partial products as the registers take them
  logic signed [13:0] check_partial_a [3];
  logic signed [13:0] check_partial_b [3];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      check_partial_a[j] = signed'(tap_a[8*j +: 8]) * signed'(ss_soft[7*(2-j) +: 7]);
      check_partial_b[j] = signed'(tap_b[8*j +: 8]) * signed'(ss_soft[7*(2-j) +: 7]);
    end
  end

"""

LANE_EDITS = [("id_partial_a[j] <= signed'(tap_a[8*j +: 8]) * signed'(ss_soft[7*(2-j) +: 7]);",
               "id_partial_a[j] <= check_partial_a[j];"),
              ("id_partial_b[j] <= signed'(tap_b[8*j +: 8]) * signed'(ss_soft[7*(2-j) +: 7]);",
               "id_partial_b[j] <= check_partial_b[j];"),
              ("  // Target partial products", LANE_PARTIAL + "  // Target partial products")]

ACCUM_PROBE_PORTS = """  output logic [1919:0]       probe_totals,
  output logic [84*LANES-1:0] probe_ds_product,
  output logic [35:0]         probe_ds_previous,
  output logic [8*LANES-1:0]  probe_ds_match,
"""

ACCUM_PROBE_TEXT = """
  // check: distribution registers
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int p = 0; p < 7; p++)
        probe_ds_product[84*lane + 12*p +: 12] = ds_product[lane][p];
      probe_ds_match[8*lane +: 8] = ds_match[lane];
    end
    for (int p = 0; p < 3; p++)
      probe_ds_previous[12*p +: 12] = ds_previous[p];
  end
"""

ACCUM_SUM = "      assign acc_sum[(c*10 + i)*24 +: 24] = ac_sum;\n"
ACCUM_TOTAL = "      assign probe_totals[(c*10 + i)*24 +: 24] = total;\n"

# lane fields by stage: name, bits per lane
LANE_FIELDS = [("partial_in", 69), ("partial_next", 84), ("raw_in", 32), ("raw_next", 112), ("partial", 100), ("partial_mark", 4), ("ideal", 36), ("ideal_mark", 4), ("noise_mark", 4),
               ("raw_own", 39), ("raw_previous", 52), ("raw_mark", 4)]

DATAPATH_PROBE_PORTS = "".join(f"  output logic [{width}*LANES-1:0] probe_lane_{name},\n" for name, width in LANE_FIELDS) + """\
  output logic [1919:0]       probe_totals,
  output logic [84*LANES-1:0] probe_ds_product,
  output logic [35:0]         probe_ds_previous,
  output logic [8*LANES-1:0]  probe_ds_match,
  output logic                probe_reset_n,
  output logic [6:0]          probe_valids,
  output logic [5:0]          probe_firsts,
  output logic [5:0]          probe_lasts,
  output logic [7*(LANES+2)-1:0] probe_ss_soft,
  output logic [3*LANES-1:0]  probe_ss_context,
  output logic [LANES-1:0]    probe_ss_counted,
  output logic [16*LANES-1:0] probe_ss_samples,
  output logic [16*LANES-1:0] probe_noise,
  output logic [84*LANES-1:0] probe_product,
  output logic [4*LANES-1:0]  probe_product_mark,
  output logic [51:0]         probe_seam,
  output logic [2:0]          probe_fresh,
"""

# The flags say that the seams hold a token's values: the noise after a token
# has left nz, the product register after one has reached pr, and the product
# seam after a second one has. probe_valids[6] is the ds stage, which the
# design marks only by its match bits.
DATAPATH_PROBE_TEXT = """
  // check: stage registers and seam flags
  logic check_ds_valid;
  logic check_noise_fresh;
  logic check_product_loaded;
  logic check_product_fresh;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_ds_valid <= 1'b0;
      check_noise_fresh <= 1'b0;
      check_product_loaded <= 1'b0;
      check_product_fresh <= 1'b0;
    end else begin
      check_ds_valid <= pr_valid;
      if (nz_valid)
        check_noise_fresh <= 1'b1;
      if (pr_raw_valid)
        check_product_loaded <= 1'b1;
      if (pr_raw_valid && check_product_loaded)
        check_product_fresh <= 1'b1;
    end
  end

  assign probe_reset_n = reset_n;
  assign probe_valids = {check_ds_valid, pr_valid, pr_raw_valid, nz_valid, id_ideal_valid, id_partial_valid, ss_valid};
  assign probe_firsts = {pr_first, pr_raw_first, nz_first, id_ideal_first, id_partial_first, ss_first};
  assign probe_lasts = {pr_last, pr_raw_last, nz_last, id_ideal_last, id_partial_last, ss_last};
  assign probe_ss_soft = ss_soft;
  assign probe_ss_context = ss_context;
  assign probe_ss_counted = ss_counted;
  assign probe_ss_samples = {ss_sample_b, ss_sample_a};
  assign probe_noise = {nz_noise_b, nz_noise_a};
  assign probe_product = pr_product;
  for (genvar lane = 0; lane < LANES; lane++) begin : check_mark
    assign probe_product_mark[4*lane +: 4] = {pr_context[3*lane +: 3], pr_counted[lane]};
  end
  assign probe_seam = {pr_previous_product, pr_previous_noise_b, pr_previous_noise_a};
  assign probe_fresh = {check_product_fresh, check_product_loaded, check_noise_fresh};
"""

DATAPATH_LANE_CONNECTIONS = "".join(f"      .probe_{name} (probe_lane_{name}[{width}*lane +: {width}]),\n"
                                    for name, width in LANE_FIELDS)

DATAPATH_ACCUM_CONNECTIONS = """    .probe_totals        (probe_totals),
    .probe_ds_product    (probe_ds_product),
    .probe_ds_previous   (probe_ds_previous),
    .probe_ds_match      (probe_ds_match),
"""

WINDOW_PROBE_PORTS = """  output logic         probe_window_reset_n,
  output logic [1:0]   probe_window_return,
  output logic [127:0] probe_mq_llr,
  output logic [47:0]  probe_mq_tail,
  output logic [1:0]   probe_window_loaded,
"""

# The flags say that the mq word and the tail hold words read since the reset.
WINDOW_PROBE_TEXT = """
  // check: word registers and their flags
  logic check_mq_loaded;
  logic check_tail_loaded;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_mq_loaded <= 1'b0;
      check_tail_loaded <= 1'b0;
    end else begin
      if (rd_return_read)
        check_mq_loaded <= 1'b1;
      if (rd_return_step && check_mq_loaded)
        check_tail_loaded <= 1'b1;
    end
  end

  assign probe_window_reset_n = reset_n;
  assign probe_window_return = {rd_return_step, rd_return_read};
  assign probe_mq_llr = mq_llr;
  assign probe_mq_tail = mq_tail;
  assign probe_window_loaded = {check_tail_loaded, check_mq_loaded};
"""


def probe_module(path, text):
    """A unit's text with its probe ports, for either copy of a miter."""
    if path == "rtl/npa_datapath.sv":
        text = insert_once(text, "    npa_lane u_lane (\n", DATAPATH_LANE_CONNECTIONS, path)
        text = insert_once(text, ") u_accum (\n", DATAPATH_ACCUM_CONNECTIONS, path)
        text = module_ports(text, "npa_datapath", DATAPATH_PROBE_PORTS, path)
        return before_end(text, DATAPATH_PROBE_TEXT + "\n", path)
    if path == "rtl/npa_llr_window.sv":
        text = module_ports(text, "npa_llr_window", WINDOW_PROBE_PORTS, path)
        return before_end(text, WINDOW_PROBE_TEXT + "\n", path)
    sys.exit(f"FAIL: {path} has no probes")


def probe_units(texts, spec):
    """Probe ports on the miter's units, wired to probe_* nets in npa.sv."""
    declarations = ""
    for path, instance in spec.get("miter", []):
        if path == "rtl/npa_datapath.sv":
            texts["rtl/npa_accum.sv"] = insert_once(texts["rtl/npa_accum.sv"], ACCUM_SUM, ACCUM_TOTAL,
                                                    "rtl/npa_accum.sv")
            for old, new in LANE_EDITS:
                if texts["rtl/npa_lane.sv"].count(old) != 1:
                    sys.exit(f"FAIL: '{old.strip()}' not found once in rtl/npa_lane.sv")
                texts["rtl/npa_lane.sv"] = texts["rtl/npa_lane.sv"].replace(old, new)
            texts["rtl/npa_lane.sv"] = before_end(module_ports(texts["rtl/npa_lane.sv"], "npa_lane",
                                                               LANE_PROBE_PORTS, "rtl/npa_lane.sv"),
                                                  LANE_PROBE_TEXT + "\n", "rtl/npa_lane.sv")
            texts["rtl/npa_accum.sv"] = before_end(module_ports(texts["rtl/npa_accum.sv"], "npa_accum",
                                                                ACCUM_PROBE_PORTS, "rtl/npa_accum.sv"),
                                                   ACCUM_PROBE_TEXT + "\n", "rtl/npa_accum.sv")
            ports = DATAPATH_PROBE_PORTS
        else:
            ports = WINDOW_PROBE_PORTS
        texts[path] = probe_module(path, texts[path])
        found = re.findall(r"output logic (\[[^\]]*\])?\s*(\w+),", ports)
        connections = "".join(f"    .{name} ({name}),\n" for _, name in found)
        texts["rtl/npa.sv"] = insert_once(texts["rtl/npa.sv"], f") {instance} (\n", connections, "rtl/npa.sv")
        declarations += "".join(f"  logic {width} {name};\n".replace("logic  ", "logic ") for width, name in found)
    return declarations


def same(net, low=None, width=None):
    if low is None:
        return f"{net} == check_mutant_{net}"
    return f"{net}[{low} +: {width}] == check_mutant_{net}[{low} +: {width}]"


def every(terms):
    return "(" + " && ".join(terms) + ")"


# Lane fields of the stages from id_partial to pr, numbered as in
# probe_valids: the mark (context, counted), and the fields that use no
# position below the lane's own and those that use position k-1.
STAGES = {
    1: ("probe_lane_partial_mark", [("probe_lane_partial", 0, 100)], []),
    2: ("probe_lane_ideal_mark", [("probe_lane_ideal", 0, 36)], []),
    3: ("probe_lane_noise_mark", [("probe_noise", 0, 8), ("probe_noise", 32, 8)], []),
    4: ("probe_lane_raw_mark", [("probe_lane_raw_own", 0, 39)], [("probe_lane_raw_previous", 0, 52)]),
    5: ("probe_product_mark", [("probe_product", 48, 36)], [("probe_product", 0, 48)]),
}

# stride of a lane in each field
STRIDES = {"probe_lane_partial": 100, "probe_lane_ideal": 36, "probe_noise": 8, "probe_lane_raw_own": 39,
           "probe_lane_raw_previous": 52, "probe_product": 84}


def lane_terms(fields, lanes):
    return [same(net, STRIDES[net] * lane + low, width) for net, low, width in fields for lane in lanes]


def datapath_facts(mutant_reset):
    """Invariant of a datapath miter: the same tokens carry the same values,
    except in lanes 0 to 2 of a pass's first token, which counts none of
    them. Stage n of probe_valids is n cycles behind al."""
    facts = [
        "check_started",
        f"check_mutant_probe_reset_n == {mutant_reset}",
        # nothing of a pass before the window can fill
        "check_age == 4'd15 || (!pass_start && !read_enable && !rd_return_valid && !mq_valid && !al_valid "
        "&& !llr_read_enable && !llr_read_step && !check_latency_running && !check_cleared "
        "&& (engine_state == 3'd0 || engine_state == 3'd4) && window_state != 2'd3 "
        "&& probe_valids == '0 && probe_fresh == '0)",
        "check_age == 4'd15 || window_state != 2'd2 || check_beat_count <= 10'(check_age)",
        "window_state == 2'd2 || check_beat_count == 10'd0",
        "engine_state != 3'd2 || check_cleared",
        "engine_state != 3'd1 || pass_start || check_cleared",
        # a token other than the first has its predecessor one stage ahead
        "!read_enable || check_pass_first[0] || rd_return_valid",
        "!rd_return_valid || check_pass_first[1] || mq_valid",
        "!mq_valid || check_pass_first[2] || al_valid",
        "!al_valid || al_first || probe_valids[0]",
    ]
    facts += [f"!probe_valids[{stage}] || probe_firsts[{stage}] || probe_valids[{stage + 1}]" for stage in range(5)]

    # the first token counts no position below 3
    facts += [
        "!check_pass_first[0] || (read_enable && check_pass_position == 13'd0 && check_pass_count_low >= 6'd3)",
        "!check_pass_first[1] || (rd_return_valid && check_pass_counted[2:0] == 3'd0)",
        "!check_pass_first[2] || (mq_valid && check_pass_counted[6:4] == 3'd0)",
        "!(al_valid && al_first) || al_counted[2:0] == 3'd0",
        "!(probe_valids[0] && probe_firsts[0]) || probe_ss_counted[2:0] == 3'd0",
    ]
    for stage, (mark, _, _) in STAGES.items():
        facts.append(f"!(probe_valids[{stage}] && probe_firsts[{stage}]) || "
                     f"{every([f'!{mark}[{4 * lane}]' for lane in range(3)])}")
    facts += [
        "!(probe_valids[6] && acc_first_update) || probe_ds_match[23:0] == 24'd0",
        "probe_ds_match == '0 || probe_valids[6]",
    ]

    # seams
    facts += [
        "!probe_fresh[2] || probe_fresh[1]",
        "!probe_valids[4] || probe_fresh[0]",
        "!probe_valids[5] || probe_fresh[1]",
        "!(probe_valids[5] && !probe_firsts[5]) || probe_fresh[2]",
        f"!probe_fresh[0] || {same('probe_seam', 0, 16)}",
        f"!probe_fresh[1] || {same('probe_product', 84 * 3 + 48, 36)}",
        f"!probe_fresh[2] || {same('probe_seam', 16, 36)}",
    ]

    # the copies' token marks
    facts += [f"check_age < 4'd{stage + 1} || {same(f'probe_valids[{stage}]')}" for stage in range(7)]
    facts += [
        f"check_age < 4'd7 || {every([same('acc_first_update'), same('acc_last_update'), same('probe_ds_match')])}",
    ]
    facts += [f"check_age < 4'd{stage} || {every([same(f'probe_firsts[{stage}]'), same(f'probe_lasts[{stage}]')])}"
              for stage in range(6)]

    # token values
    facts += [
        "!probe_valids[0] || " + every([same("probe_ss_soft", 14, 28), same("probe_ss_context", 3, 9),
                                        same("probe_ss_counted"), same("probe_ss_samples")]),
        "!(probe_valids[0] && !probe_firsts[0]) || " + every([same("probe_ss_soft"), same("probe_ss_context")]),
    ]
    for stage, (mark, own, previous) in STAGES.items():
        kept = ([same(mark, 4 * lane, 1) for lane in range(4)] + [same(mark, 4 * lane, 4) for lane in (2, 3)] +
                lane_terms(own, (2, 3)) + lane_terms(previous, (3,)))
        facts.append(f"!probe_valids[{stage}] || {every(kept)}")
        facts.append(f"!(probe_valids[{stage}] && !probe_firsts[{stage}]) || "
                     f"{every([same(mark)] + lane_terms(own + previous, range(4)))}")
    facts += [
        f"!probe_valids[6] || {every([same('probe_ds_product', 84 * 3, 84), same('probe_ds_product', 84 * 2 + 48, 36)])}",
        f"!(probe_valids[6] && !acc_first_update) || {every([same('probe_ds_product'), same('probe_ds_previous')])}",
        f"!check_cleared || {every([same('acc_sum'), same('acc_count')])}",
    ]
    return facts


def multiplier_rules():
    """Equal operands give equal products, in both copies of a lane. These
    hold for any multiplier, so assuming them removes no behaviour, and they
    spare the solver from proving it anew in every step."""
    rules = []
    for lane in range(4):
        rules += [f"!({same('probe_lane_partial_in', 69 * lane, 69)}) || {same('probe_lane_partial_next', 84 * lane, 84)}",
                  f"!({same('probe_lane_raw_in', 32 * lane + 16, 16)}) || "
                  f"{same('probe_lane_raw_next', 112 * lane + 64, 48)}",
                  f"!({same('probe_lane_raw_in', 32 * lane, 32)}) || {same('probe_lane_raw_next', 112 * lane, 112)}"]
    # the next sum of a context, from its match bits, the products of the
    # lanes that match it and its sum
    for context in range(8):
        terms = [same("acc_sum", 240 * context, 240)]
        for lane in range(4):
            match = f"probe_ds_match[{8 * lane + context}]"
            products = [same("probe_ds_product", 84 * lane, 84)]
            products.append(same("probe_ds_previous") if lane == 0 else same("probe_ds_product", 84 * (lane - 1) + 48, 36))
            terms += [same(match), f"(!{match} || {every(products)})"]
        rules.append(f"!{every(terms)} || {same('probe_totals', 240 * context, 240)}")
    return rules


def select_of(position):
    return f"(({position} >= 4'd12) ? 5'({position}) - 5'd12 : 5'({position}) + 5'd4)"


# Invariant of a window miter: the mq word is the same once a word has been
# read since the reset, and the tail once a step has followed. Until then
# only the first group takes tail LLRs, which reach al as entries 0 and 1.
WINDOW_FACTS = [
    "check_mutant_probe_window_reset_n == 1'b1",
    "check_age == 4'd15 || (probe_window_loaded == '0 && probe_window_return == '0)",
    "check_age == 4'd0 || " + same("probe_window_return"),
    "!probe_window_loaded[1] || probe_window_loaded[0]",
    f"!probe_window_loaded[0] || {same('probe_mq_llr')}",
    f"!probe_window_loaded[1] || {same('probe_mq_tail')}",
    "!check_pass_first[0] || (llr_read_enable && llr_read_step)",
    "!check_pass_first[1] || (probe_window_return == 2'b11 && check_pass_select == 5'd4)",
    "!read_enable || check_pass_position[1:0] == 2'd0",
    "!(read_enable && !check_pass_first[0]) || check_pass_select == " +
    select_of("4'(check_pass_position[3:0] - 4'd4)"),
    "!(read_enable && check_pass_position[3:0] == 4'd12) || llr_read_step",
    "!rd_return_valid || (check_pass_select[1:0] == 2'd0 && check_pass_select <= 5'd12)",
    "!(rd_return_valid && check_pass_select == 5'd0) || probe_window_return[1]",
    "!rd_return_valid || probe_window_loaded[0] || probe_window_return[0]",
    "!(rd_return_valid && !check_pass_first[1]) || probe_window_loaded[0]",
    "!(rd_return_valid && !check_pass_first[1] && check_pass_select == 5'd4) || probe_window_loaded[1]",
    "!mq_valid || probe_window_loaded[0]",
    "!mq_valid || probe_window_loaded[1] || (check_pass_first[2] && mq_llr_select == 5'd4) "
    "|| mq_llr_select == 5'd8 || mq_llr_select == 5'd12",
    f"!al_valid || {same('al_llr', 16, 40)}",
    f"!(al_valid && !al_first) || {same('al_llr')}",
]

# where the miter's facts look into the pass, the capture and the control
MITER_EXPORTS = {
    "rtl/npa_pass.sv": [("check_pass_first", 3, "{mq_first, rd_return_first, rd_first}"),
                        ("check_pass_position", 13, "rd_position"),
                        ("check_pass_count_low", 6, "count_low"),
                        ("check_pass_counted", 8, "{mq_counted, rd_return_counted}"),
                        ("check_pass_select", 5, "rd_return_llr_select")],
    "rtl/npa_capture.sv": [("check_beat_count", 10, "beat_count")],
    "rtl/npa_ctrl.sv": [("check_latency_running", 1, "latency_running")],
}

AGE = """
  // check: edges since the units left reset, to 15, and a pass start since
  logic [3:0] check_age;
  logic       check_cleared;

  always @(posedge clk_core) begin
    if (!check_reset_n) begin
      check_age <= 4'd0;
      check_cleared <= 1'b0;
    end else begin
      if (check_age != 4'd15)
        check_age <= check_age + 4'd1;
      if (pass_start)
        check_cleared <= 1'b1;
    end
  end
"""

EXTRA = {
    "s1-8": {
        "change": "rtl/npa_reset_reg.sv:9: u_llr_window.u_reset.reset_n stuck at 1",
        # The reset register is shared by every unit, so the mutated copy
        # feeds the window's own instance a constant 1.
        "edits": [("rtl/npa_llr_window.sv", 53, ".reset_in_n (reset_in_n)", ".reset_in_n (1'b1)")],
        "miter": [("rtl/npa_llr_window.sv", "u_llr_window"), ("rtl/npa_datapath.sv", "u_datapath")],
        "exports": MITER_EXPORTS,
        "text": {"rtl/npa.sv": AGE},
        "claims": {"rtl/npa.sv": [
            "llr_macro_enable == check_mutant_llr_macro_enable",
            "llr_macro_write == check_mutant_llr_macro_write",
            "llr_macro_address == check_mutant_llr_macro_address",
            "llr_macro_write_data == check_mutant_llr_macro_write_data",
            "!(check_reset_n && !first_read && check_latency_running) "
            "|| acc_first_update == check_mutant_acc_first_update",
            "!(check_reset_n && engine_state == 3'd1) || acc_last_update == check_mutant_acc_last_update",
            "engine_state != 3'd2 || (acc_sum == check_mutant_acc_sum && acc_count == check_mutant_acc_count)"]},
        "facts": {"rtl/npa.sv": WINDOW_FACTS + datapath_facts("check_reset_n")},
        "rules": multiplier_rules(),
        "bad": {"rtl/npa.sv": ["probe_window_return == check_mutant_probe_window_return"]},
        "keep": ["u_ctrl", "u_capture", "u_pass", "u_datapath", "u_llr_window"],
        "after": "core",
    },
    "s1-92": {
        "change": "rtl/npa_solver.sv:124: u_solver.issue stuck at 1 as the condition of 'end else if (issue) begin', "
                  "in the logic of u_solver.issue_context",
        "edits": [("rtl/npa_solver.sv", 124, "end else if (issue) begin", "end else if (1'b1) begin"),
                  ("rtl/npa_solver.sv", 126, "if (issue_context == 3'd7) begin", "if (issue && issue_context == 3'd7) begin")],
        "shadow": [("rtl/npa_solver.sv", 115, 132)],
        "names": ["busy", "issue_step", "issue_context"],
        "readers": {"issue_context": [111, 201, 250, 262, 347]},
        "claims": {"rtl/npa_solver.sv": [
            "busy == check_mutant_busy",
            "issue_step == check_mutant_issue_step",
            "stall == (issue_step == 5'(WAIT_STEP) && check_mutant_issue_context == 3'd0 && !(&received))",
            "!issue || issue_context == check_mutant_issue_context"]},
        "facts": {"rtl/npa_solver.sv": [
            "!busy || issue_context == check_mutant_issue_context",
            "busy || issue_step == 5'd0 || issue_step == 5'd22"]},
        "bad": {"rtl/npa_solver.sv": ["issue_context == check_mutant_issue_context"]},
        "model": "solve",
    },
    "s1-98": {
        "change": "rtl/npa_solver.sv:144: u_solver.current_write stuck at 1 as the condition of "
                  "'received[current_word_index] <= 1'b1;', in the logic of u_solver.received",
        "edits": [("rtl/npa_solver.sv", 143, "if (current_write)", "if (1'b1)")],
        "shadow": [("rtl/npa_solver.sv", 135, 148)],
        "names": ["accepting", "received"],
        "readers": {"received": [111]},
        "claims": {"rtl/npa_solver.sv": [
            "accepting == check_mutant_accepting",
            "stall == (issue_step == 5'(WAIT_STEP) && issue_context == 3'd0 && !(&check_mutant_received))"]},
        "facts": {"rtl/npa_solver.sv": [
            "(received & check_mutant_received) == received",
            "busy || issue_step == 5'd0 || issue_step == 5'd22"]},
        "bad": {"rtl/npa_solver.sv": ["received == check_mutant_received"]},
        "model": "solve",
    },
    "s2-92": {
        "change": "rtl/npa_align.sv:50: 'capture_write && capture_odd' stuck at 1, in the logic of u_align_b.odd_enable",
        # The module is shared by both readers, so the mutated copy holds the
        # enable of reader b's odd bank high where npa.sv connects it.
        "edits": [("rtl/npa.sv", 429, ".enable     (smp_b_odd_enable)", ".enable     (1'b1)")],
        "text": {"rtl/npa.sv": ODD_BANK_B + PASS_TOKENS},
        "exports": {"rtl/npa_capture.sv": [("check_beat_count", 10, "beat_count")],
                    "rtl/npa_pass.sv": [("check_pass_lasts", 2,
                                         "{mq_valid && mq_last, rd_return_valid && rd_return_last}")],
                    "rtl/npa_datapath.sv": [
                        ("check_datapath_valids", 6,
                         "{pr_valid, pr_raw_valid, nz_valid, id_ideal_valid, id_partial_valid, ss_valid}"),
                        ("check_datapath_lasts", 6,
                         "{pr_valid && pr_last, pr_raw_valid && pr_raw_last, nz_valid && nz_last, "
                         "id_ideal_valid && id_ideal_last, id_partial_valid && id_partial_last, ss_valid && ss_last}")]},
        "claims": {"rtl/npa.sv": ["!rd_return_valid || check_read_same"]},
        # A pass reads a full window in the pass state only, its last token
        # ends that state, and a capture leaves no changed word below the
        # words it has completed.
        "facts": {"rtl/npa.sv": [
            "!read_enable || engine_state == 3'd1",
            "engine_state == 3'd1 || check_tokens == '0",
            "check_tokens == '0 || (12'(check_tokens & (~check_tokens + 11'd1)) << 1) > 12'(check_lasts)",
            "engine_state != 3'd1 || !arm",
            "engine_state != 3'd1 || (window_state == 2'd3 && !capture_write && check_dirty == '0)",
            "window_state != 2'd3 || (check_dirty & ~((capture_write && capture_odd) ? "
            "(256'd1 << capture_address) : 256'd0)) == '0",
            "window_state == 2'd2 || check_beat_count == '0",
            "window_state != 2'd2 || !capture_write || capture_address == check_beat_count[9:2] - 8'(capture_odd)",
            "window_state != 2'd2 || (check_dirty & ((256'd1 << (check_beat_count[9:2] "
            "- 8'(capture_write && capture_odd))) - 256'd1)) == '0"]},
        "bad": {"rtl/npa.sv": ["check_dirty == '0"]},
        "keep": ["u_ctrl", "u_capture", "u_pass", "u_datapath", "u_align_b"],
        "parts": LANE_PARTS,
        "after": "core",
    },
    "s2-97": {
        "change": "rtl/npa_ctrl.sv:139: '!register_running' stuck at 0 in '!reset_n || !register_running', "
                  "in the logic of u_ctrl.settle",
        "edits": [("rtl/npa_ctrl.sv", 139, "!reset_n || !register_running", "!reset_n || 1'b0")],
        "shadow": [("rtl/npa_ctrl.sv", 138, 156)],
        "names": ["settle", "toggle_quiet", "command"],
        "readers": {"settle": [], "toggle_quiet": []},
        "exports": {"rtl/npa_ctrl.sv": [("check_toggle_quiet_mutant", 1, "check_mutant_toggle_quiet")],
                    "rtl/npa_mtx.sv": [("check_access_idle", 1,
                                        "access_sample == access_done_toggle && !access_busy")]},
        "claims": {"rtl/npa_ctrl.sv": ["command == check_mutant_command"],
                   "rtl/npa.sv": ["toggle_quiet == check_toggle_quiet_mutant || check_access_idle"]},
        "bad": {"rtl/npa_ctrl.sv": ["toggle_quiet == check_mutant_toggle_quiet"]},
        "keep": ["u_regs", "u_ctrl", "u_matrix"],
        "after": "both",
    },
    "s2-106": {
        "change": "rtl/npa_datapath.sv:103: u_datapath.id_partial_first stuck at 1",
        "edits": [("rtl/npa_datapath.sv", 104, "id_partial_first <= ss_first;", "id_partial_first <= 1'b1;")],
        "shadow": [("rtl/npa_datapath.sv", 104, 108)],
        "names": ["id_partial_first", "id_ideal_first", "nz_first", "pr_raw_first", "pr_first"],
        "readers": {"id_partial_first": [], "id_ideal_first": [], "nz_first": [], "pr_raw_first": [],
                    "pr_first": [195]},
        "text": {"rtl/npa_datapath.sv": """
  // check: ds_first of the accumulators, taken from the mutant's pr_first
  logic check_mutant_ds_first;

  always_ff @(posedge clk) begin
    if (!reset_n)
      check_mutant_ds_first <= 1'b0;
    else
      check_mutant_ds_first <= pr_valid & check_mutant_pr_first;
  end
"""},
        "exports": {"rtl/npa_datapath.sv": [("check_first_update_mutant", 1, "check_mutant_ds_first")],
                    "rtl/npa_ctrl.sv": [("check_latency_running", 1, "latency_running")]},
        "claims": {"rtl/npa.sv": ["!(check_reset_n && !first_read && check_latency_running) "
                                  "|| acc_first_update == check_first_update_mutant"]},
        "bad": {"rtl/npa.sv": ["acc_first_update == check_first_update_mutant"]},
        "keep": ["u_ctrl", "u_pass", "u_datapath"],
        "parts": LANE_PARTS,
        "after": "core",
    },
    "s4-2": {
        "change": "rtl/npa_pass.sv:125: u_pass.start_high_a[11] stuck at 1 in 'start_high_a < start_high', "
                  "in the logic of u_pass.start_high (Yosys's $lt, pin A, bit 11 of 14)",
        "edits": [("rtl/npa_pass.sv", 125, "if (start_high_a < start_high)",
                   "if ({start_high_a[13:12], 1'b1, start_high_a[10:0]} < start_high)")],
        "claims": {"rtl/npa_pass.sv": [
            "(start_high_a < 14'd4094) == ({start_high_a[13:12], 1'b1, start_high_a[10:0]} < 14'd4094)"]},
        "bad": {"rtl/npa_pass.sv": [
            "(start_high_a < 14'd4094) == ({start_high_a[13], 1'b1, start_high_a[11:0]} < 14'd4094)"]},
        "keep": ["u_pass"],
        "after": "always",
    },
    "s4-6": {
        "change": "rtl/npa_ctrl.sv:284: the value after 'command_held <= 1'b0;' stuck at 1 in 'if (!reset_n) begin', "
                  "in the logic of u_ctrl.held_is_rollback",
        "edits": [("rtl/npa_ctrl.sv", 286, "held_is_rollback <= 1'b0;", "held_is_rollback <= 1'b1;")],
        "shadow": [("rtl/npa_ctrl.sv", 283, 293)],
        "names": ["command_held", "held_is_rollback"],
        "readers": {"held_is_rollback": [215]},
        "claims": {"rtl/npa_ctrl.sv": [
            "command_held == check_mutant_command_held",
            "pending_rollback == (check_mutant_command_held ? check_mutant_held_is_rollback : command[ROLLBACK])"]},
        "bad": {"rtl/npa_ctrl.sv": ["held_is_rollback == check_mutant_held_is_rollback"]},
        "keep": ["u_ctrl"],
        "after": "core",
    },
    "s4-12": {
        "change": "rtl/npa_reset_reg.sv:9: u_datapath.u_reset_reg.reset_n stuck at 1",
        # The reset register is shared by every unit, so the mutated copy
        # feeds the datapath's own instance a constant 1.
        "edits": [("rtl/npa_datapath.sv", 33, ".reset_in_n (reset_in_n)", ".reset_in_n (1'b1)")],
        "miter": [("rtl/npa_datapath.sv", "u_datapath")],
        "exports": MITER_EXPORTS,
        "text": {"rtl/npa.sv": AGE},
        "claims": {"rtl/npa.sv": [
            "!(check_reset_n && !first_read && check_latency_running) "
            "|| acc_first_update == check_mutant_acc_first_update",
            "!(check_reset_n && engine_state == 3'd1) || acc_last_update == check_mutant_acc_last_update",
            "engine_state != 3'd2 || (acc_sum == check_mutant_acc_sum && acc_count == check_mutant_acc_count)"]},
        "facts": {"rtl/npa.sv": datapath_facts("1'b1")},
        "rules": multiplier_rules(),
        "bad": {"rtl/npa.sv": ["acc_last_update == check_mutant_acc_last_update"]},
        "keep": ["u_ctrl", "u_capture", "u_pass", "u_datapath"],
        "after": "core",
    },
    "s4-23": {
        "change": "rtl/npa_mtx.sv:347: '!access_write' stuck at 1 in 'issue_access && !access_write', "
                  "in the logic of u_matrix.issue_access_read",
        "edits": [("rtl/npa_mtx.sv", 347, "!access_write", "1'b1")],
        "shadow": [("rtl/npa_mtx.sv", 347, 347), ("rtl/npa_mtx.sv", 201, 219)],
        "names": ["issue_access_read", "pin_kind", "macro_kind", "read_kind"],
        "readers": {"issue_access_read": [360], "pin_kind": [], "macro_kind": [],
                    "read_kind": [248, 294, 362, 369]},
        "claims": {"rtl/npa_mtx.sv": [
            "(read_kind == KIND_CURRENT) == (check_mutant_read_kind == KIND_CURRENT)",
            "(read_kind == KIND_RESEND) == (check_mutant_read_kind == KIND_RESEND)",
            "(access_busy && read_kind == KIND_ACCESS) == (access_busy && check_mutant_read_kind == KIND_ACCESS)",
            "!reset_n || toggle_quiet || issue_access_write || issue_access_read == check_mutant_issue_access_read"]},
        # The mutant only adds ACCESS tags where the store has none, which a
        # core reset alone clears from both pipelines.
        "core_claims": {"rtl/npa_mtx.sv": [
            "pin_kind == check_mutant_pin_kind || (pin_kind == KIND_NONE && check_mutant_pin_kind == KIND_ACCESS)",
            "macro_kind == check_mutant_macro_kind || (macro_kind == KIND_NONE && check_mutant_macro_kind == KIND_ACCESS)",
            "read_kind == check_mutant_read_kind || (read_kind == KIND_NONE && check_mutant_read_kind == KIND_ACCESS)"]},
        # After a write is issued its answer toggle equals the request until
        # the tag has passed, or a register reset holds the store access
        # quiet, so no read can start behind it.
        "exports": {"rtl/npa_mtx.sv": [("check_write_tag", 1,
                                        "(check_mutant_pin_kind == KIND_ACCESS && pin_kind != KIND_ACCESS) || "
                                        "(check_mutant_macro_kind == KIND_ACCESS && macro_kind != KIND_ACCESS)"),
                                       ("check_access_quiet", 1,
                                        "!access_busy && (access_sample == access_done_toggle || toggle_quiet)"),
                                       ("check_access_idle", 1,
                                        "toggle_quiet || (!access_busy && access_sample == access_done_toggle "
                                        "&& access_toggle == access_done_toggle)")],
                    "rtl/npa_regs.sv": [("check_regs_outside", 1, "state != STORE_WAIT")]},
        # Outside STORE_WAIT the register file has no request out, so the
        # store has none pending or busy, but while the quiet time copies
        # the toggles after a reset of either domain.
        "facts": {"rtl/npa.sv": ["!check_write_tag || check_access_quiet",
                                 "!check_regs_outside || check_access_idle"]},
        "bad": {"rtl/npa_mtx.sv": ["read_kind == check_mutant_read_kind"]},
        "keep": ["u_regs", "u_ctrl", "u_matrix"],
        "after": "both",
    },
    "s4-101": {
        "change": "rtl/npa_regs.sv:513: 'state == READ_ACCEPT' inverted, in the logic of u_regs.read_address",
        "edits": [("rtl/npa_regs.sv", 513, "if (state == READ_ACCEPT) begin", "if (!(state == READ_ACCEPT)) begin")],
        "shadow": [("rtl/npa_regs.sv", 513, 515)],
        "names": ["read_address"],
        "readers": {"read_address": [348, 355, 522, 523]},
        "claims": {"rtl/npa_regs.sv": ["state != READ_EXECUTE || read_address == check_mutant_read_address"]},
        "assume": AXI_READ_RULE,
        "keep": ["u_regs"],
        "after": "reg",
    },
}

# The speed grade's draw, on the copy that make fast-src writes, keyed f-N.
# Its solver has the p1b stage, so a solve runs one cycle longer than the
# release's: issue n at age n + 1 passes f0, p1, p1b, p2 and p3 one age
# apart, the last slot write is in age 181 and solve_done in age 183. The
# log-determinant also takes one more register (l3). The store and the
# engine control are the release 1.1 units.
GRADE_FACTS = {
    "rtl/npa_solver.sv": [
        "busy == check_age_in(8'd1, 8'd176)",
        "!check_age_in(8'd1, 8'd176) || {issue_step, issue_context} == check_age - 8'd1",
        "accepting == check_age_in(8'd1, 8'd121)",
        "f0_valid == check_age_in(8'd2, 8'd177)",
        "!f0_valid || {f0_step, f0_context} == check_age - 8'd2",
        "p1_valid == check_age_in(8'd3, 8'd178)",
        "!p1_valid || {p1_step, p1_context} == check_age - 8'd3",
        "p1b_valid == check_age_in(8'd4, 8'd179)",
        "!p1b_valid || {p1b_step, p1b_context} == check_age - 8'd4",
        "p2_valid == check_age_in(8'd5, 8'd180)",
        "!p2_valid || {p2_step, p2_context} == check_age - 8'd5",
        "p3_valid == check_age_in(8'd6, 8'd181)",
        "!p3_valid || {p3_step, p3_context} == check_age - 8'd6",
        "last_write == check_age_in(8'd182, 8'd182)",
        "solve_done == check_age_in(8'd183, 8'd183)",
        "!check_age_in(8'd1, 8'd4) || received == 16'd0",
        "!check_age_in(8'd4, 8'd20) || received == 16'((17'd1 << (check_age - 8'd4)) - 17'd1)",
        "!check_age_in(8'd20, 8'd255) || &received",
        "!l1_valid || check_age_in(8'd131, 8'd138)",
        "!l2_valid || check_age_in(8'd132, 8'd139)",
        "!l3_valid || check_age_in(8'd133, 8'd140)",
        "!log_event || check_age_in(8'd134, 8'd141)",
        "!inverse_event || check_age_in(8'd159, 8'd182)",
    ],
    "rtl/npa_mtx.sv": FACTS["rtl/npa_mtx.sv"],
    "rtl/npa_ctrl.sv": [
        "!check_age_in(8'd1, 8'd182) || engine_state == SOLVE",
        "!check_age_in(8'd1, 8'd183) || !solve_start",
        "!solve_start || engine_state == SOLVE",
    ],
}

# Draw 97 changes uses_m1 where it gives M1's tree enable, so that the tree
# register also takes the rows of step 0. The flag is set while the mutant's
# tree holds a row that the original's did not take, and the claim is that
# the partial registers never load it. Both copies load the same operands,
# and the netlist checks below make sure that the rows reach nothing else.
M1_TREE_MUTANT = "((p1_step >= 5'd0 && p1_step <= 5'd8) || (p1_step >= 5'd11 && p1_step <= 5'd18))"

M1_TREE = f"""
  // check: rows of M1's tree that only the mutant takes
  logic check_tree_load;
  logic check_mutant_tree_load;
  logic check_mutant_tree_stale = 1'b0;

  assign check_tree_load = p1_valid && uses_m1(p1_step);
  assign check_mutant_tree_load = p1_valid && {M1_TREE_MUTANT};

  always @(posedge clk) begin
    if (check_tree_load || check_mutant_tree_load)
      check_mutant_tree_stale <= !(check_tree_load && check_mutant_tree_load);
  end
"""

# Netlist checks of the multiplier alone, with M1's sizes, run before the
# model is written: tree_enable reaches no register but tree_q, the rows in
# tree_q reach none but partial_sum and partial_carry and no output, and
# partial_enable reaches both of those. Every register must be a $dff, since
# the cones stop at $dff outputs.
M1_TREE_NETLIST = [
    "design -stash model",
    "read_slang --top npa_solver_multiplier -G A_WIDTH=20 -G B_WIDTH=20 -G PRODUCT_WIDTH=41 "
    "npa_solver_multiplier.sv npa_clock_gate.sv ICGx1_ASAP7_75t_R.v",
    "hierarchy -top npa_solver_multiplier",
    "flatten",
    "prep -top npa_solver_multiplier",
    "select -assert-none t:$*ff* t:$dff %d",
    "select -assert-min 1 w:tree_enable %co*:-$dff[Q] t:$dff %i w:tree_q %ci1 %i",
    "select -assert-none w:tree_enable %co*:-$dff[Q] t:$dff %i w:tree_q %ci1 %d",
    "select -assert-min 1 w:tree_q %co*:-$dff[Q] t:$dff %i w:partial_sum w:partial_carry %u %ci1 %i",
    "select -assert-none w:tree_q %co*:-$dff[Q] t:$dff %i w:partial_sum w:partial_carry %u %ci1 %d",
    "select -assert-none w:tree_q %co*:-$dff[Q] o:* %i",
    "select -assert-none w:partial_sum w:partial_carry %u %ci1 t:$dff %i w:partial_enable %co*:-$dff[Q] %d",
    "design -load model",
]

GRADE = {
    "f-90": {
        "change": "rtl/npa_solver.sv:1006: bit 0 of a constant inverted in 'if (!reset_n || solve_start) begin', "
                  "in the logic of u_solver.l1_valid",
        "edits": [("rtl/npa_solver.sv", 1007, "l1_valid <= 1'b0;", "l1_valid <= 1'b1;")],
        "claims": {"rtl/npa_solver.sv": ["!check_age_in(8'd1, 8'd100) || saturation_count == 7'd0"]},
        "refute": True,
    },
    "f-91": {
        "change": "rtl/npa_solver.sv:111: '&received' stuck at 1, in the logic of u_solver.stall",
        "edits": [("rtl/npa_solver.sv", 111, "!(&received)", "!(1'b1)")],
        "claims": {"rtl/npa_solver.sv": [
            "stall == (issue_step == 5'(WAIT_STEP) && issue_context == 3'd0 && !(1'b1))"]},
        # A stall in step 15 would first be refuted after 121 cycles, too deep for
        # the budget, so the bad claim moves the stuck-at test to step 1 (ages 9
        # to 16), while the current words still arrive.
        "bad": {"rtl/npa_solver.sv": [
            "(issue_step == 5'd1 && issue_context == 3'd0 && !(&received)) == "
            "(issue_step == 5'd1 && issue_context == 3'd0 && !(1'b1))"]},
    },
    "f-97": {
        "change": "rtl/npa_solver.sv:53: bit 0 of a constant inverted in 'step >= 5'd1', "
                  "in the logic of u_solver.u_m1.tree_enable",
        "edits": [("rtl/npa_solver.sv", 714, "uses_m1(p1_step)", M1_TREE_MUTANT)],
        "anchors": [("rtl/npa_solver.sv", 53,
                     "return (step >= 5'd1 && step <= 5'd8) || (step >= 5'd11 && step <= 5'd18);"),
                    ("rtl/npa_solver.sv", 714, ".tree_enable    (p1_valid && uses_m1(p1_step)),"),
                    ("rtl/npa_solver.sv", 715, ".partial_enable (p1b_valid && uses_m1(p1b_step)),"),
                    ("rtl/npa_solver.sv", 707, ".A_WIDTH       (20),"),
                    ("rtl/npa_solver.sv", 708, ".B_WIDTH       (20),"),
                    ("rtl/npa_solver.sv", 709, ".PRODUCT_WIDTH (41)"),
                    ("rtl/npa_solver.sv", 710, ") u_m1 (")],
        "script": M1_TREE_NETLIST,
        "text": {"rtl/npa_solver.sv": M1_TREE},
        "claims": {"rtl/npa_solver.sv": ["!(p1b_valid && uses_m1(p1b_step)) || !check_mutant_tree_stale"]},
        # a reset in ages 4 to 11 leaves the flag set into the next solve
        "facts": {"rtl/npa_solver.sv": ["!check_mutant_tree_stale || !check_solving || check_age <= 8'd11"]},
        "bad": {"rtl/npa_solver.sv": ["check_tree_load == check_mutant_tree_load"]},
    },
    "f-98": {
        "change": "rtl/npa_solver.sv:113: 'solve_start || accepting' stuck at 1, in the logic of u_solver.current_write",
        "edits": [("rtl/npa_solver.sv", 113, "(solve_start || accepting)", "(1'b1)")],
        "claims": {"rtl/npa_solver.sv": ["current_write == (current_word_valid && (1'b1))"]},
        "bad": {"rtl/npa_solver.sv": ["current_write == (current_word_valid && (solve_start || 1'b0))"]},
    },
}

# The grade's norm_top array is read as a memory, whose bits the PDR engine's
# counterexample cannot name, so the models map memories to registers.
for spec in GRADE.values():
    spec.update(model="solve", timing=GRADE_FACTS, map_memories=True)
EXTRA.update(GRADE)

# The memory derivative's draw, on the copy that make mem32-src writes, keyed
# m-N. Its solver is the release's, and its store and engine control time a
# solve as the release's do, so the draws make the release's changes and
# keep its claims and solve timing. Draws 91 and 97 sit on the same lines as
# the grade's 91 and 98 and take their bad claims.
MEM32 = {
    "m-90": {**GRADE["f-90"], "change": DRAWS[90][4],
             "edits": [("rtl/npa_solver.sv", 962, DRAWS[90][2], DRAWS[90][3])]},
    "m-91": dict(GRADE["f-91"]),
    "m-97": dict(GRADE["f-98"]),
}

for spec in MEM32.values():
    spec.update(timing=FACTS, map_memories=False)
EXTRA.update(MEM32)

# module header and instance in npa.sv of the units that a check reaches
INSTANCES = {
    "rtl/npa_regs.sv": ("npa_regs", ") u_regs (\n"),
    "rtl/npa_ctrl.sv": ("npa_ctrl", "npa_ctrl u_ctrl (\n"),
    "rtl/npa_pass.sv": ("npa_pass", ") u_pass (\n"),
    "rtl/npa_datapath.sv": ("npa_datapath", ") u_datapath (\n"),
    "rtl/npa_llr_window.sv": ("npa_llr_window", ") u_llr_window (\n"),
    "rtl/npa_capture.sv": ("npa_capture", "npa_capture u_capture (\n"),
    "rtl/npa_solver.sv": ("npa_solver", "npa_solver u_solver (\n"),
    "rtl/npa_mtx.sv": ("npa_mtx", "npa_mtx u_matrix (\n"),
}

RESETS = """
  // check: resets seen by the units
  logic check_started = 1'b0;
  logic check_reset_n;
  logic check_reset_seen = 1'b0;
  logic check_reg_started = 1'b0;
  logic check_reg_reset_n;
  logic check_reg_reset_seen = 1'b0;

  always @(posedge clk_core) begin
    check_reset_n <= core_reset_port_n;
    check_started <= 1'b1;
    if (check_started && !check_reset_n)
      check_reset_seen <= 1'b1;
  end

  always @(posedge clk_reg) begin
    check_reg_reset_n <= reg_reset_port_n;
    check_reg_started <= 1'b1;
    if (check_reg_started && !check_reg_reset_n)
      check_reg_reset_seen <= 1'b1;
  end
"""

AFTER = {
    "core": "check_reset_seen",
    "reg": "check_reg_reset_seen",
    "both": "check_reset_seen && check_reg_reset_seen",
    "always": "1'b1",
}


def code(line):
    return line.split("//")[0]


def declaration(text, name, path):
    found = [line for line in text.splitlines()
             if re.match(rf"\s*(input|output)?\s*logic\b[^;]*\b{name}\b", code(line))]
    if len(found) != 1:
        sys.exit(f"FAIL: no single declaration of {name} in {path}")
    match = re.match(r"\s*(input|output)?\s*logic\s*(\[[^\]]*\])?", found[0])
    return f"  logic {match.group(2) or ''} check_mutant_{name};\n".replace("logic  ", "logic ")


def rename(line, names):
    for name in names:
        line = re.sub(rf"\b{name}\b", f"check_mutant_{name}", line)
    return line


def shadow_text(texts, spec):
    """The draw's lines with its edits, registers renamed, per unit."""
    added = {}
    names = spec.get("names", [])
    for path, first, last in spec.get("shadow", []):
        lines = texts[path].splitlines(keepends=True)
        block = lines[first - 1:last]
        for edit_path, line, old, new in spec["edits"]:
            if edit_path == path and first <= line <= last:
                if block[line - first].count(old) != 1:
                    sys.exit(f"FAIL: '{old}' not found once at {path}:{line}")
                block[line - first] = block[line - first].replace(old, new)
        block = [rename(line, names) for line in block]
        if not block[0].lstrip().startswith(("always", "assign")):
            block = ["  always_ff @(posedge clk) begin\n"] + block + ["  end\n"]
        added[path] = added.get(path, "") + "\n  // check: the mutant's logic\n" + "".join(block)

    for path in added:
        text = texts[path]
        used = [name for name in names if re.search(rf"\bcheck_mutant_{name}\b", added[path])]
        added[path] = "".join(declaration(text, name, path) for name in used) + added[path]

        # every other line that reads a renamed signal must be listed
        inside = set()
        for shadow_path, first, last in spec["shadow"]:
            if shadow_path == path:
                inside.update(range(first, last + 1))
        for name in used:
            listed = spec["readers"].get(name)
            if listed is None:
                continue
            lines = [number for number, line in enumerate(text.splitlines(), 1)
                     if number not in inside and re.search(rf"\b{name}\b", code(line))
                     and not re.match(rf"\s*(input|output)?\s*logic\b[^;]*\b{name}\b", code(line))]
            if lines != listed:
                sys.exit(f"FAIL: {path}: {name} is read on lines {lines}, the table lists {listed}")
    return added


def module_ports(text, module, addition, path):
    at = text.find(f"module {module} ")
    if at < 0:
        sys.exit(f"FAIL: no module {module} in {path}")
    if text.startswith(f"module {module} #(", at):
        at = text.index(") (\n", at) + 4
    else:
        at = text.index("(\n", at) + 2
    return text[:at] + addition + text[at:]


def export(texts, path, signals):
    """Output ports of a unit, wired to same-named nets in npa.sv."""
    module, instance = INSTANCES[path]
    ports = "".join(f"  output logic [{width - 1}:0] {name},\n" for name, width, _ in signals)
    assigns = "".join(f"  assign {name} = {expression};\n" for name, _, expression in signals)
    texts[path] = before_end(module_ports(texts[path], module, ports, path),
                             "\n  // check: exported to the top\n" + assigns + "\n", path)
    connections = "".join(f"    .{name} ({name}),\n" for name, _, _ in signals)
    texts["rtl/npa.sv"] = insert_once(texts["rtl/npa.sv"], instance, connections, "rtl/npa.sv")
    return "".join(f"  logic [{width - 1}:0] {name};\n" for name, width, _ in signals)


def miter(texts, originals, spec):
    """A second instance of each listed unit, with the draw's edits, beside the first."""
    units = spec.get("miter", [])
    top = texts["rtl/npa.sv"]
    blocks = {}
    driven = {}
    for path, instance in units:
        module = INSTANCES[path][0]
        ports = dict((name, width) for width, name in
                     re.findall(r"^\s*output\s+logic\s*(\[[^\]]*\])?\s*(\w+)", texts[path], re.M))
        start = top.index(f" {instance} (\n")
        start = top.rindex(f"\n  {module} ", 0, start) + 1
        end = top.index("\n  );\n", start) + 6
        blocks[instance] = (path, module, start, end)
        for port, net in re.findall(r"\.(\w+)\s*\((\w+)\)", top[start:end]):
            if port in ports:
                driven[net] = ports[port]

    declarations = "".join(f"  logic {width} check_mutant_{net};\n".replace("logic  ", "logic ")
                           for net, width in driven.items())
    for instance, (path, module, start, end) in sorted(blocks.items(), key=lambda item: -item[1][2]):
        lines = originals[path].splitlines(keepends=True)
        for edit_path, line, old, new in spec["edits"]:
            if edit_path == path:
                if lines[line - 1].count(old) != 1:
                    sys.exit(f"FAIL: '{old}' not found once at {path}:{line}")
                lines[line - 1] = lines[line - 1].replace(old, new)
        mutant = probe_module(path, "".join(lines))
        texts[path] = texts[path] + "\n" + mutant.replace(f"module {module} ", f"module {module}_mutant ", 1)

        # the mutant's probes go to check_mutant_probe_* nets, and other checks stay on the original
        block = re.sub(r"\n\s*\.check_\w+\s*\(\w+\),", "", top[start:end])
        block = block.replace(f"{module} ", f"{module}_mutant ", 1)
        block = block.replace(f" {instance} (", f" {instance}_mutant (", 1)
        block = re.sub(r"\((\w+)\)", lambda match: f"(check_mutant_{match.group(1)})"
                       if match.group(1) in driven else match.group(0), block)
        top = top[:end] + "\n" + block + top[end:]
    texts["rtl/npa.sv"] = top
    return declarations


def extra_check(texts, spec, bad):
    originals = dict(texts)
    claims = {**spec.get("bad", spec["claims"])} if bad else {**spec["claims"]}
    if not bad:
        for path, lines in spec.get("facts", {}).items():
            claims[path] = claims.get(path, []) + lines
    for path, text in shadow_text(texts, spec).items():
        texts[path] = before_end(texts[path], text + "\n", path)
    for path, text in spec.get("text", {}).items():
        texts[path] = before_end(texts[path], text + "\n", path)
    probes = probe_units(texts, spec)

    if spec.get("model") == "solve":
        check_copy(texts, claims, {} if bad else spec.get("timing", FACTS))
        return

    exports = {path: list(signals) for path, signals in spec.get("exports", {}).items()}
    top_claims = list(claims.pop("rtl/npa.sv", []))
    for path, lines in claims.items():
        for number, claim in enumerate(lines):
            name = f"check_claim_{INSTANCES[path][0][4:]}_{number}"
            exports.setdefault(path, []).append((name, 1, f"({claim})"))
            top_claims.append(name)
    core_claims = []
    for path, lines in spec.get("core_claims", {}).items():
        for number, claim in enumerate(lines):
            name = f"check_core_claim_{INSTANCES[path][0][4:]}_{number}"
            exports.setdefault(path, []).append((name, 1, f"({claim})"))
            core_claims.append(name)
    # every kept unit leaves reset with the count, as the induction must know
    resets = []
    for path, (module, anchor) in INSTANCES.items():
        instance = anchor.split()[-2]
        if instance in spec.get("keep", []) and re.search(r"^\s*logic\s+reset_n;", texts[path], re.M):
            name = f"check_reset_n_{module[4:]}"
            domain = "check_reg" if instance == "u_regs" else "check"
            exports.setdefault(path, []).append((name, 1, "reset_n"))
            resets.append(f"    if ({domain}_started)\n      assert ({name} == {domain}_reset_n);\n")

    wires = "".join(export(texts, path, signals) for path, signals in exports.items())
    asserts = "".join(f"      assert ({claim});\n" for claim in top_claims)
    assume = "" if bad and "bad" not in spec else spec.get("assume", "")
    if spec.get("rules"):
        assume += ("\n  // check: rules that every multiplier keeps\n  always @* begin\n" +
                   "".join(f"    assume ({rule});\n" for rule in spec["rules"]) + "  end\n")
    block = ("\n" + wires + RESETS + assume + "\n  always @* begin\n" + "".join(resets) +
             f"    if ({AFTER[spec['after']]}) begin\n" + asserts + "    end\n" +
             (f"    if ({AFTER['core']}) begin\n" + "".join(f"      assert ({claim});\n" for claim in core_claims) +
              "    end\n" if core_claims else "") + "  end\n\n")
    texts["rtl/npa.sv"] = before_end(texts["rtl/npa.sv"], block, "rtl/npa.sv")
    declarations = probes + miter(texts, originals, spec)
    texts["rtl/npa.sv"] = before_end(texts["rtl/npa.sv"], declarations, "rtl/npa.sv")


def extra_model(spec):
    """Formal top and the units cut out of the model."""
    if spec.get("model") == "solve":
        keep = ["u_solver", "u_matrix", "u_ctrl"]
        parts = SOLVER_PARTS + ["u_mtx"]
    else:
        keep = spec["keep"]
        parts = spec.get("parts", [])
    cuts = [unit for unit in ECO_UNITS if unit not in keep] + [part for part in parts if part not in ECO_UNITS]
    top = "npa_formal_top" if "u_regs" not in keep else "npa_formal_reg_top"
    return top, cuts


def check_csv(path, draw, change):
    number = str(draw).split("-")[-1]
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["number"] == number:
                # a copy's run names the copy's files by a path ending in theirs
                if row["change"] != change and not row["change"].endswith("/" + change):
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


def check_copy(texts, claims, facts):
    for path in claims:
        if path not in UNITS:
            sys.exit(f"FAIL: {path} is cut out of the checked model")
    for name, (header, instance) in UNITS.items():
        asserts = claims.get(name, []) + facts.get(name, [])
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


def write_copy(out, texts, files):
    listed = []
    for name in files:
        target = os.path.join(out, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as handle:
            handle.write(texts[name])
        listed.append(os.path.abspath(target))
    with open(os.path.join(out, "files.f"), "w") as handle:
        handle.write("\n".join(listed) + "\n")


def extra_main(arguments):
    spec = EXTRA[arguments.draw]
    if arguments.csv:
        verdict = check_csv(arguments.csv, arguments.draw, spec["change"])
        print(f"draw {arguments.draw} in {arguments.csv}: {verdict}")
    if not arguments.source:
        sys.exit(f"FAIL: draw {arguments.draw} is of a copy of the release, so give --source")

    # the copy's files, by their names in the release
    source = os.path.abspath(arguments.source)
    with open(os.path.join(source, "design.json")) as handle:
        paths = json.load(handle)["files"]
    files = [os.path.relpath(os.path.join(ROOT, name), source) for name in paths]
    texts = {}
    for name in files:
        with open(os.path.join(source, name)) as handle:
            texts[name] = handle.read()

    # source lines that the draw's model rests on
    for path, line, text in spec.get("anchors", []):
        if texts[path].splitlines()[line - 1].count(text) != 1:
            sys.exit(f"FAIL: '{text}' not found once at {path}:{line}")

    # a refuted draw's bad job carries the mutant and the claim alone
    if not arguments.check or (arguments.bad and spec.get("refute")):
        for path, line, old, new in spec["edits"]:
            lines = texts[path].splitlines(keepends=True)
            if lines[line - 1].count(old) != 1:
                sys.exit(f"FAIL: '{old}' not found once at {path}:{line}")
            lines[line - 1] = lines[line - 1].replace(old, new)
            texts[path] = "".join(lines)
            print(f"draw {arguments.draw}: {path}:{line}: {lines[line - 1].strip()}")
    if arguments.check:
        extra_check(texts, spec, arguments.bad)
        claims = spec.get("bad", spec["claims"]) if arguments.bad else spec["claims"]
        for path, lines in claims.items():
            for claim in lines:
                print(f"draw {arguments.draw}: {path} asserts {claim}")
        if arguments.bad and "bad" not in spec and not spec.get("refute"):
            print(f"draw {arguments.draw}: without the assumption")

    write_copy(arguments.out, texts, files)
    top, cuts = extra_model(spec)
    with open(os.path.join(arguments.out, "top"), "w") as handle:
        handle.write(top + "\n")
    # A miter's invariant holds over one core cycle, and its unpacked arrays
    # become registers, which the solver takes far faster than arrays. Its
    # bad job keeps two cycles, in which BMC finds the counterexample.
    with open(os.path.join(arguments.out, "depth"), "w") as handle:
        handle.write("2\n" if "miter" in spec and arguments.check and not arguments.bad else "4\n")
    with open(os.path.join(arguments.out, "script"), "w") as handle:
        handle.write("memory_map\nopt_clean\n" if "miter" in spec or spec.get("map_memories") else "")
        handle.write("".join(line + "\n" for line in spec.get("script", [])))
    with open(os.path.join(arguments.out, "cuts"), "w") as handle:
        handle.write(" ".join(cuts) + "\n")
    # the design's files by their paths in the copy, not all of them in rtl/
    with open(os.path.join(arguments.out, "sources"), "w") as handle:
        handle.write(" ".join(files) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Copy of the RTL with one mutant applied or checked")
    parser.add_argument("draw", nargs="?")
    parser.add_argument("out", nargs="?")
    parser.add_argument("--csv", help="mutants.csv of a sign-off run, to compare the change with")
    parser.add_argument("--source", help="folder of the copy that an extra draw was made on")
    parser.add_argument("--check", action="store_true", help="unmutated copy with the assertions")
    parser.add_argument("--mutated", action="store_true", help="with --check: the mutant and its claim alone")
    parser.add_argument("--bad", action="store_true", help="with --check: the claim to refute, of an extra draw")
    parser.add_argument("--list", action="store_true")
    arguments = parser.parse_intermixed_args()

    if arguments.list:
        for draw, entry in sorted(DRAWS.items()):
            print(f"{draw}  {entry[4]}")
        for draw, spec in EXTRA.items():
            print(f"{draw}  {spec['change']}")
        return
    if arguments.draw in EXTRA and arguments.out:
        extra_main(arguments)
        return
    if not (arguments.draw or "").isdigit() or int(arguments.draw) not in DRAWS or not arguments.out:
        sys.exit(f"FAIL: give one of the draws {sorted(DRAWS) + list(EXTRA)} and an output folder")
    arguments.draw = int(arguments.draw)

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
        check_copy(texts, {claim_path: [claim]}, {} if arguments.mutated else FACTS)
        print(f"draw {arguments.draw}: {claim_path} asserts {claim}")

    write_copy(arguments.out, texts, files)


if __name__ == "__main__":
    main()
