#!/bin/sh
# Builds and runs the solver unit testbench on the committed vectors.
# RTL_DIR may point at another copy of rtl/, VECTORS at other vectors.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
vectors=${VECTORS:-$here/vectors}
build=${BUILD_DIR:-$root/build/unit_solver}
mkdir -p "$build"
for file in "$rtl"/npa_solver.sv "$rtl"/npa_solver_multiplier.sv "$rtl"/npa_solver_seed_table.sv \
            "$rtl"/npa_solver_log_table.sv "$rtl"/npa_clock_gate.sv "$rtl"/npa_reset_reg.sv \
            "$root"/rtl/models/ICGx1_ASAP7_75t_R.v; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing $file"
    exit 1
  fi
done
for name in cases sums counts config current delivery expect result; do
  if [ ! -f "$vectors/$name.hex" ]; then
    echo "FAIL: missing $vectors/$name.hex"
    exit 1
  fi
done
verilator --binary --timing -j 4 -Wno-fatal -Wno-LATCH --assert \
  --top-module npa_solver_tb -Mdir "$build/obj" -o npa_solver_tb \
  "$root"/rtl/models/ICGx1_ASAP7_75t_R.v "$rtl"/npa_clock_gate.sv "$rtl"/npa_reset_reg.sv \
  "$rtl"/npa_solver_seed_table.sv "$rtl"/npa_solver_log_table.sv "$rtl"/npa_solver_multiplier.sv \
  "$rtl"/npa_solver.sv "$here/npa_solver_tb.sv" > "$build/build.log" 2>&1 \
  || { echo "FAIL: build, see $build/build.log"; exit 1; }
if "$build/obj/npa_solver_tb" +vectors="$vectors" > "$build/run.log" 2>&1 && grep -q "^PASS" "$build/run.log"; then
  grep -E "^(FIGURE|PASS)" "$build/run.log"
else
  grep -E "ERROR|FAIL|Fatal|fatal" "$build/run.log" | head -25
  echo "FAIL: see $build/run.log"
  exit 1
fi
