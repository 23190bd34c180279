#!/bin/sh
# Builds and runs the front-end unit testbench at LANES = 2, 3 and 4.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_front}
rtl=$root/rtl
sources="$rtl/models/ICGx1_ASAP7_75t_R.v $rtl/models/fakeram_256x64.v $rtl/models/fakeram_256x128.v
  $rtl/npa_reset_reg.sv $rtl/npa_clock_gate.sv $rtl/npa_sram_256x64.sv $rtl/npa_sram_256x128.sv
  $rtl/npa_capture.sv $rtl/npa_pass.sv $rtl/npa_align.sv $rtl/npa_llr_window.sv
  $here/front_harness.sv $here/tb_front.sv"
status=0
for lanes in 2 3 4; do
  out=$build/lanes$lanes
  mkdir -p "$out"
  python3 "$here/front_vectors.py" --lanes "$lanes" --out "$out/vectors"
  verilator --binary --timing -j 4 -Wno-LATCH -Wno-fatal --assert \
    -GLANES="$lanes" --top-module tb_front -Mdir "$out/obj" -o tb_front \
    $sources > "$out/build.log" 2>&1 \
    || { echo "LANES=$lanes: build failed, see $out/build.log"; status=1; continue; }
  if "$out/obj/tb_front" +vectors="$out/vectors" > "$out/run.log" 2>&1; then
    grep -E "^(pass|LANES|PASS)" "$out/run.log"
  else
    tail -30 "$out/run.log"
    echo "LANES=$lanes: FAIL"
    status=1
  fi
done
exit $status
