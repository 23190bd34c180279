#!/bin/sh
# Builds and runs the control unit testbench. RTL_DIR selects another copy of
# the RTL, for example one with a deliberate fault.
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
BUILD=${BUILD:-$ROOT/build/unit_control/obj}
mkdir -p "$BUILD"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module control_tb --Mdir "$BUILD" -o control_tb \
  "$HERE/control_tb.sv" \
  "$RTL_DIR/npa_regs.sv" "$RTL_DIR/npa_ctrl.sv" "$RTL_DIR/npa_mtx.sv" \
  "$RTL_DIR/npa_reset_reg.sv" "$RTL_DIR/npa_clock_gate.sv" "$RTL_DIR/npa_sram_128x64.sv" \
  "$RTL_DIR/models/fakeram7_128x64.v" "$RTL_DIR/models/ICGx1_ASAP7_75t_R.v" > "$BUILD/build.log" 2>&1 \
  || { tail -40 "$BUILD/build.log"; exit 1; }
"$BUILD/control_tb" +verilator+seed+${SEED:-1}
