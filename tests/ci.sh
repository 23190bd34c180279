#!/usr/bin/env bash
# The project's CI: function sign-off, own checks, the flow to placement,
# the equivalence proofs and the early sign-off of the placed design, for
# the release, the compact derivative and the speed grade.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# model
step model python3 model/test_model.py

# RTL and testbench
step signoff-function signoff run signoff/npa.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff-ci/function -j "$jobs"
step mutant-proofs make -s mutant-proofs
step turnaround-lanes2 make -s sim-lanes2
step reset-unknowns make -s xprop
step all-ones-start make -s sim-ones

# release 1.1: the ECO's patches applied to a copy, and its function sign-off
step eco-patches make -s eco-src
step mutant-proofs-extra make -s mutant-proofs-extra
step eco-signoff-function signoff run signoff/npa_eco.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff-ci/eco-function -j "$jobs"

# flow through placement, with the floorplan and scan checks
step flow make -s ci-flow
step floorplan-checks make -s check
step equivalence make -s equiv
step copies-proof make -s equiv-clones
step copies-proof-selftest make -s equiv-clones-selftest
step stitch-proof make -s equiv-stitch
step stitch-proof-selftest make -s equiv-stitch-selftest
step netlist-workload make -s sim-netlist
step signoff-early signoff run signoff/npa.toml --early build/npa/3_place/3_4_detail.def \
    --out build/signoff-ci/early -j "$jobs"

# compact derivative: flow to placement with its floorplan and scan checks,
# the utilization bound's own test, the proof of its globally placed netlist
# and its early sign-off
step compact-flow make -s compact-ci-flow
step compact-floorplan-checks make -s compact-check
step compact-utilization-selftest make -s compact-utilization-selftest
step compact-equivalence make -s compact-equiv
step compact-signoff-early signoff run signoff/npa_compact.toml --early build/npa_compact/3_place/3_4_detail.def \
    --out build/signoff-ci/compact-early -j "$jobs"

# speed grade: its source with the function sign-off at its clocks, the
# turnaround at LANES = 2 and the proofs of its surviving mutants, the flow
# to placement with its floorplan and scan
# checks, the proof of its globally placed netlist and its early sign-off
step fast-source make -s fast-src
step fast-signoff-function signoff run signoff/npa_fast.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff-ci/fast-function -j "$jobs"
step fast-turnaround-lanes2 make -s copy-sim-lanes2 SIM_COPY=build/npa_fast/src
step fast-mutant-proofs make -s mutant-proofs-fast
step fast-flow make -s fast-ci-flow
step fast-floorplan-checks make -s fast-check
step fast-equivalence make -s fast-equiv
step fast-signoff-early signoff run signoff/npa_fast.toml --early build/npa_fast/3_place/3_4_detail.def \
    --out build/signoff-ci/fast-early -j "$jobs"

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
