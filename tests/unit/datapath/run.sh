#!/usr/bin/env bash
# Datapath unit test at LANES 2, 3 and 4
#
#   tests/unit/datapath/run.sh [--seed N] [--passes N] [--lanes "2 3 4"]
#
# RTL_DIR may point at another copy of rtl/ (a mutant, for instance).

set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
rtl="${RTL_DIR:-$root/rtl}"
build="${BUILD_DIR:-$root/build/unit_datapath}"

seed=1
passes=4
lanes_list="2 3 4"
while [ $# -gt 0 ]; do
  case "$1" in
    --seed) seed="$2"; shift 2 ;;
    --passes) passes="$2"; shift 2 ;;
    --lanes) lanes_list="$2"; shift 2 ;;
    *) echo "run.sh: unknown option $1" >&2; exit 2 ;;
  esac
done

sources=(
  "$rtl/npa_datapath.sv"
  "$rtl/npa_softsym.sv"
  "$rtl/npa_lane.sv"
  "$rtl/npa_accum.sv"
  "$rtl/npa_clock_gate.sv"
  "$rtl/npa_reset_reg.sv"
  "$rtl/models/ICGx1_ASAP7_75t_R.v"
)
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: missing source $file" >&2
    exit 1
  fi
done

status=0
for lanes in $lanes_list; do
  work="$build/lanes$lanes"
  mkdir -p "$work"
  python3 "$here/gen_vectors.py" --lanes "$lanes" --seed "$seed" --passes "$passes" --out "$work"

  verilator --binary --timing -Wno-fatal -Wno-LATCH -Wno-MULTIDRIVEN \
    --top-module tb_npa_datapath -GLANES="$lanes" \
    --Mdir "$work/obj" -o tb \
    "$here/tb_npa_datapath.sv" "${sources[@]}" > "$work/build.log" 2>&1 || {
      echo "FAIL: LANES $lanes does not build, see $work/build.log" >&2
      status=1
      continue
    }

  if "$work/obj/tb" +stimulus="$work/stimulus.txt" +expected="$work/expected.txt" \
       +passes="$passes" > "$work/sim.log" 2>&1; then
    grep -E "first token|^PASS" "$work/sim.log" | sed "s/^/LANES $lanes: /"
  else
    echo "FAIL: LANES $lanes, see $work/sim.log" >&2
    grep -E "Error|differ|got|FAIL" "$work/sim.log" | head -20 >&2 || true
    status=1
  fi
done
exit $status
