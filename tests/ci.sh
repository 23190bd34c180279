#!/usr/bin/env bash
# The project's CI: function sign-off, own checks, the flow to placement,
# the equivalence proofs and the early sign-off of the placed design, for
# every level, in lanes that run side by side.
set -uo pipefail
cd "$(dirname "$0")/.."

# Every job gets CI_JOBS threads, and as many jobs run at once as the cores
# hold without sharing.
jobs=${CI_JOBS:-4}
slots=$(($(nproc) / jobs))
[ "$slots" -ge 1 ] || slots=1
# a mutant proof runs two engines, so half as many proofs as threads
proof_jobs=$((jobs / 2))
[ "$proof_jobs" -ge 1 ] || proof_jobs=1
# A hung tool ends as a failure with the summary, inside CI's three hours.
limit=${CI_STEP_LIMIT:-7200}

logs=build/ci-logs
rm -rf "$logs"
mkdir -p "$logs"

build=(make -s THREADS="$jobs")
# The patched copies of release 1.1 and the speed grade are made once,
# before the lanes start, and later runs of make must not stamp them again:
# two makes that write one stamp at once can race, and a changed stamp has
# the copy deleted under the lanes that read it.
derived=("${build[@]}" -o build/npa_eco/src.stamp -o build/npa_fast/src.stamp -o build/npa_metal/src.stamp \
    -o build/npa_mem32/src.stamp -o build/npa_lp/src.stamp -o build/npa_lpfix/src.stamp \
    -o build/npa_mem32fix/src.stamp -o build/npa_fastfix/src.stamp)

listing=""
blocked=""

# one step, with its log and result in build/ci-logs
run() {
    local name=$1
    shift
    if [ -n "$listing" ]; then
        echo "$name"
        return 0
    fi
    local log=$logs/$name.log start=$SECONDS status=0 result=pass
    if [ -n "$blocked" ]; then
        echo "not run: $blocked failed" > "$log"
        status=1
    else
        timeout -k 60 "$limit" "$@" < /dev/null > "$log" 2>&1 || status=$?
        [ $((SECONDS - start)) -lt "$limit" ] || echo "timed out after $limit s" >> "$log"
    fi
    [ "$status" -eq 0 ] || result=FAIL
    echo "$result" > "$logs/$name.result"
    echo "=== $name: $result ($((SECONDS - start)) s)"
    return "$status"
}

# shared sources, before the lanes
eco_failed=""
fast_failed=""
metal_failed=""
mem32_failed=""
lp_failed=""
lpfix_failed=""
mem32fix_failed=""
fastfix_failed=""
prologue() {
    run eco-patches "${build[@]}" eco-src || eco_failed=eco-patches
    blocked=$eco_failed
    run fast-source "${build[@]}" fast-src || fast_failed=${eco_failed:-fast-source}
    run metal-patches "${build[@]}" metal-src || metal_failed=${eco_failed:-metal-patches}
    run mem32-source "${build[@]}" mem32-src || mem32_failed=${eco_failed:-mem32-source}
    run lp-source "${build[@]}" lp-src || lp_failed=${eco_failed:-lp-source}
    run lpfix-source "${build[@]}" lpfix-src || lpfix_failed=${eco_failed:-lpfix-source}
    run mem32fix-source "${build[@]}" mem32fix-src || mem32fix_failed=${eco_failed:-mem32fix-source}
    run fastfix-source "${build[@]}" fastfix-src || fastfix_failed=${eco_failed:-fastfix-source}
    blocked=""
}

# release 1.0: model, function sign-off, proofs of the draw's survivors,
# turnaround at LANES = 2, four-state reset and all-ones start; and the
# judge of make signoff's listed misses on its bad inputs
release_function() {
    run model python3 model/test_model.py
    run listed-miss-selftest "${build[@]}" listed-miss-selftest
    run signoff-function signoff run signoff/npa.toml --only lock,design,bench,coverage,mutants \
        --out build/signoff-ci/function -j "$jobs"
    run mutant-proofs "${build[@]}" mutant-proofs
    run turnaround-lanes2 "${build[@]}" sim-lanes2
    run reset-unknowns "${build[@]}" xprop
    run all-ones-start "${build[@]}" sim-ones
}

# release 1.0: flow through placement with the floorplan and scan checks,
# the proofs of the placed netlist, the copies and the stitching, the
# workload on the stitched netlist and the early sign-off
release_flow() {
    run flow "${build[@]}" ci-flow
    run floorplan-checks "${build[@]}" check
    run equivalence "${build[@]}" equiv
    run copies-proof "${build[@]}" equiv-clones
    run copies-proof-selftest "${build[@]}" equiv-clones-selftest
    run stitch-proof "${build[@]}" equiv-stitch
    run stitch-proof-selftest "${build[@]}" equiv-stitch-selftest
    run netlist-workload "${build[@]}" sim-netlist
    run signoff-early signoff run signoff/npa.toml --early build/npa/3_place/3_4_detail.def \
        --out build/signoff-ci/early -j "$jobs"
}

# release 1.1: proofs of the extra draws' survivors
eco_mutants() {
    blocked=$eco_failed
    run mutant-proofs-extra "${derived[@]}" -j "$proof_jobs" mutant-proofs-extra
}

# release 1.1: function sign-off, and the early sign-off on its
# synthesized netlist, as CI does not place the level
eco_function() {
    blocked=$eco_failed
    run eco-signoff-function signoff run signoff/npa_eco.toml --only lock,design,bench,coverage,mutants \
        --out build/signoff-ci/eco-function -j "$jobs"
    run eco-synthesis "${derived[@]}" eco-synth
    run eco-signoff-early signoff run signoff/npa_eco.toml --early build/npa_eco/1_synth/npa.v \
        --out build/signoff-ci/eco-early -j "$jobs"
}

# release 1.5 (metal-only ECO 2): function sign-off on the patched copy, the
# acknowledge's own mutants with their self-test, and the early sign-off on
# its synthesized netlist, as CI does not place the level; the stage on
# release 1.4's routed database runs in make signoff
metal() {
    blocked=$metal_failed
    run metal-signoff-function signoff run signoff/npa_metal.toml --only lock,design,bench,coverage,mutants \
        --out build/signoff-ci/metal-function -j "$jobs"
    run metal-mutants "${derived[@]}" metal-mutants
    run metal-mutants-selftest "${derived[@]}" metal-mutants-selftest
    run metal-synthesis "${derived[@]}" metal-synth
    run metal-signoff-early signoff run signoff/npa_metal.toml --early build/npa_metal/1_synth/npa.v \
        --out build/signoff-ci/metal-early -j "$jobs"
}

# compact derivative: flow to placement with its floorplan and scan checks,
# the utilization bound's own test, the proof of its globally placed
# netlist and its early sign-off
compact() {
    blocked=$eco_failed
    run compact-flow "${derived[@]}" compact-ci-flow
    run compact-floorplan-checks "${derived[@]}" compact-check
    run compact-utilization-selftest "${derived[@]}" compact-utilization-selftest
    run compact-equivalence "${derived[@]}" compact-equiv
    run compact-signoff-early signoff run signoff/npa_compact.toml --early build/npa_compact/3_place/3_4_detail.def \
        --out build/signoff-ci/compact-early -j "$jobs"
}

# speed grade with the port mends (release 1.3.1): function sign-off at its
# clocks, its survivors checked to be the speed grade's draw, their proofs,
# and the turnaround at LANES = 2. Release 1.3's own function sign-off and
# proofs run in make signoff since release 1.3.1: the level is released and
# no job edits its RTL, bench or configuration.
fastfix_function() {
    blocked=$fastfix_failed
    run fastfix-signoff-function signoff run signoff/npa_fastfix.toml --only lock,design,bench,coverage,mutants \
        --out build/signoff-ci/fastfix-function -j "$jobs"
    run fastfix-mutant-draw "${derived[@]}" mutant-fastfix-csv
    run fastfix-mutant-proofs "${derived[@]}" -j "$proof_jobs" mutant-proofs-fastfix
    run fastfix-turnaround-lanes2 "${build[@]}" copy-sim-lanes2 SIM_COPY=build/npa_fastfix/src
}

# the port bench on the three mended levels, in the simulator and in
# Verilator, and its failing runs on every earlier release; the sign case
# with its self-test
ports() {
    blocked="$lpfix_failed$mem32fix_failed$fastfix_failed$fast_failed$metal_failed$mem32_failed$lp_failed"
    run port-benches "${derived[@]}" port-benches
    run sign-cases "${derived[@]}" sign-cases
}

# speed grade: flow to placement with its floorplan and scan checks, the
# proof of its globally placed netlist and its early sign-off
fast_flow() {
    blocked=$fast_failed
    run fast-flow "${derived[@]}" fast-ci-flow
    run fast-floorplan-checks "${derived[@]}" fast-check
    run fast-equivalence "${derived[@]}" fast-equiv
    run fast-signoff-early signoff run signoff/npa_fast.toml --early build/npa_fast/3_place/3_4_detail.def \
        --out build/signoff-ci/fast-early -j "$jobs"
}

# spare cells: flow through detailed placement with its checks, the
# floorplan and placed checks, the proofs of the globally placed netlist,
# the copies with the spare stage and the stitching, the spare census at
# each placement stage with its self-test, and the early sign-off
spare() {
    blocked=$eco_failed
    run spare-flow "${derived[@]}" spare-ci-flow-placed
    run spare-floorplan-checks "${derived[@]}" spare-check
    run spare-equivalence "${derived[@]}" spare-equiv
    run spare-copies-proof "${derived[@]}" spare-equiv-clones
    run spare-copies-proof-selftest "${derived[@]}" spare-equiv-clones-selftest
    run spare-stitch-proof "${derived[@]}" spare-equiv-stitch
    run spare-census "${derived[@]}" spare-census-placed
    run spare-census-selftest "${derived[@]}" spare-census-selftest
    run spare-signoff-early signoff run signoff/npa_spare.toml --early build/npa_spare/3_place/3_4_detail.def \
        --out build/signoff-ci/spare-early -j "$jobs"
}

# memory derivative (release 1.6): function sign-off on its copy, its
# survivors checked to be the release's draw, and their proofs there. Not
# among the lanes since release 1.7: the level is released and no job edits
# its RTL, bench or configuration, so make signoff runs them (its full
# sign-off holds bench, coverage and mutants), which keeps CI near 20 minutes.
mem32_function() {
    blocked=$mem32_failed
    run mem32-signoff-function signoff run signoff/npa_mem32.toml --only lock,design,bench,coverage,mutants \
        --out build/signoff-ci/mem32-function -j "$jobs"
    run mem32-mutant-draw "${derived[@]}" mutant-mem32-csv MUTANT_MEM32_CSV=build/signoff-ci/mem32-function/mutants/mutants.csv
    run mem32-mutant-proofs "${derived[@]}" -j "$proof_jobs" mutant-proofs-mem32
}

# memory derivative: as the spare level, the flow through detailed
# placement with its checks, the floorplan and placed checks with the
# floorplan check's own tests, the proofs of the globally placed netlist,
# the copies with the spare stage and the stitching, the spare census at
# each placement stage with its self-test, and the early sign-off
mem32_flow() {
    blocked=$mem32_failed
    run mem32-flow "${derived[@]}" mem32-ci-flow-placed
    run mem32-floorplan-checks "${derived[@]}" mem32-check
    run mem32-utilization-selftest "${derived[@]}" mem32-utilization-selftest
    run mem32-equivalence "${derived[@]}" mem32-equiv
    run mem32-copies-proof "${derived[@]}" mem32-equiv-clones
    run mem32-copies-proof-selftest "${derived[@]}" mem32-equiv-clones-selftest
    run mem32-stitch-proof "${derived[@]}" mem32-equiv-stitch
    run mem32-census "${derived[@]}" mem32-census-placed
    run mem32-census-selftest "${derived[@]}" mem32-census-selftest
    run mem32-signoff-early signoff run signoff/npa_mem32.toml --early build/npa_mem32/3_place/3_4_detail.def \
        --out build/signoff-ci/mem32-early -j "$jobs"
}

# power recovery with the port mends (release 1.7.1): function sign-off on
# its copy, its survivors checked to be the power recovery's draw, and their
# proofs. Release 1.7's lanes run in make signoff since release 1.7.1: the
# level is released and no job edits its RTL, bench or configuration.
lpfix_function() {
    blocked=$lpfix_failed
    run lpfix-signoff-function signoff run signoff/npa_lpfix.toml --only lock,design,bench,coverage,mutants \
        --out build/signoff-ci/lpfix-function -j "$jobs"
    run lpfix-mutant-draw "${derived[@]}" mutant-lpfix-csv
    run lpfix-mutant-proofs "${derived[@]}" -j "$proof_jobs" mutant-proofs-lpfix
}

# power recovery with the port mends: as release 1.7, the flow through detailed
# placement with its checks, the floorplan and placed checks (each memory
# at release 1.4's place, pin sides, gates beside their memories) with
# their own tests, the proofs of the globally placed netlist, the copies
# with the spare stage and the stitching, the spare census at each
# placement stage with its self-test, and the early sign-off
lpfix_flow() {
    blocked=$lpfix_failed
    run lpfix-flow "${derived[@]}" lpfix-ci-flow-placed
    run lpfix-floorplan-checks "${derived[@]}" lpfix-check
    run lpfix-floorplan-checks-selftest "${derived[@]}" lpfix-places-selftest lpfix-gate-reach-selftest
    run lpfix-equivalence "${derived[@]}" lpfix-equiv
    run lpfix-copies-proof "${derived[@]}" lpfix-equiv-clones
    run lpfix-copies-proof-selftest "${derived[@]}" lpfix-equiv-clones-selftest
    run lpfix-stitch-proof "${derived[@]}" lpfix-equiv-stitch
    run lpfix-census "${derived[@]}" lpfix-census-placed
    run lpfix-census-selftest "${derived[@]}" lpfix-census-selftest
    run lpfix-signoff-early signoff run signoff/npa_lpfix.toml --early build/npa_lpfix/3_place/3_4_detail.def \
        --out build/signoff-ci/lpfix-early -j "$jobs"
}

# longest first, so that the last lanes to start are short ones
lanes=(eco_mutants spare mem32_flow lpfix_flow fastfix_function release_flow release_function lpfix_function eco_function metal fast_flow compact ports)

echo "CI: ${#lanes[@]} lanes, $slots at a time, $jobs threads each"
prologue

running=0
for lane in "${lanes[@]}"; do
    if [ "$running" -ge "$slots" ]; then
        wait -n
        running=$((running - 1))
    fi
    "$lane" &
    running=$((running + 1))
done
wait

# summary, in the order of the lanes
steps=$(
    listing=1
    prologue
    for lane in "${lanes[@]}"; do "$lane"; done
)
passed=0
failures=()
for name in $steps; do
    if [ "$(cat "$logs/$name.result" 2>/dev/null)" = pass ]; then
        passed=$((passed + 1))
    else
        failures+=("$name")
    fi
done

for name in "${failures[@]}"; do
    echo "--- $name, end of $logs/$name.log"
    tail -n 15 "$logs/$name.log" 2>/dev/null || echo "no log"
done
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "wall time: $SECONDS s"
echo "$passed passed, ${#failures[@]} failed"
[ "${#failures[@]}" -eq 0 ]
