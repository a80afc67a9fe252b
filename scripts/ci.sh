#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh : checks of every landing
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

CI_DIR=build/ci
rm -rf "$CI_DIR"
mkdir -p "$CI_DIR"
CONFIG=signoff/conger_mpe.toml
PLACED_DEF=build/flow/conger_mpe_place.def
passed=0
failed=0
failures=()

listed=0

# Five layouts are built side by side. Their flows keep only what the next
# stage reads (FLOW_LEAN=1), and each chain removes its results and
# equivalence folder when its last step is done. The free space of build/
# is printed at the start and sampled every 10 s, so that a run that fills
# the disk shows how much it had.
LEAN=FLOW_LEAN=1
free_gb() { df -Pk build/. | awk 'NR == 2 { printf "%.1f", $4 / 1048576 }'; }
echo "disk: $(free_gb) GB free in build/ at the start"
(
    while :; do
        df -Pk build/. | awk 'NR == 2 { print $4 }' >> "$CI_DIR/disk_free.txt"
        sleep 10
    done
) &
disk_job=$!

# A step that fails while signoff/pending lists its name is a listed miss
pending_reason() {
    awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' signoff/pending 2>/dev/null
}

# One named step: its log goes to build/ci/NAME.log, its verdict to stdout
step() {
    local name=$1
    shift
    local start=$SECONDS
    local reason
    if "$@" > "$CI_DIR/$name.log" 2>&1; then
        echo "PASS  $name ($((SECONDS - start)) s)"
        passed=$((passed + 1))
        if [ -n "$(pending_reason "$name")" ]; then
            echo "      signoff/pending still lists $name: remove the row"
            failed=$((failed + 1))
            failures+=("$name")
        fi
    elif reason=$(pending_reason "$name") && [ -n "$reason" ]; then
        echo "MISS  $name ($((SECONDS - start)) s), listed in signoff/pending: $reason"
        listed=$((listed + 1))
    else
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $CI_DIR/$name.log:"
        tail -15 "$CI_DIR/$name.log" | sed 's/^/      /'
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# Sign-off of the sources: lock, design, bench, mutants and coverage, beside
# the flow
signoff run "$CONFIG" --only lock,design,bench,mutants,coverage --out "$CI_DIR/signoff_function" \
    > "$CI_DIR/function.log" 2>&1 &
function_job=$!

# Release 1.3, on ECO 1's patched tree with the patches of
# designs/conger_mpe_1_3/ applied: its bench, mutants and coverage, and its
# flow at full size through detailed routing with its own floorplan, slice
# and pin checks, the early sign-off on its placed DEF and the equivalence
# of its last netlist with its RTL, the chain writing its verdicts to a file
# of its own
REL13_CONFIG=signoff/conger_mpe_1_3.toml
REL13_VERDICTS=$CI_DIR/rel13_verdicts.txt
rel13_job=
rel13_chain=
# The patched trees, made once ahead of the chains that read them
step eco1_tree      make eco1_tree
step trees          make fresh_trees
if [ -f build/conger_mpe_1_3/design.json ]; then
    signoff run "$REL13_CONFIG" --only lock,design,bench,mutants,coverage --out "$CI_DIR/signoff_function_rel13" \
        > "$CI_DIR/function_rel13.log" 2>&1 &
    rel13_job=$!
    (
        step rel13_flow        make rel13_final NUM_CORES=6 $LEAN
        step rel13_floorplan   make rel13_check_floorplan
        step rel13_slices      make rel13_check_slices
        step rel13_lef_pins    make rel13_lef_pins
        step rel13_early       signoff run "$REL13_CONFIG" --early build/conger_mpe_1_3/flow/conger_mpe_place.def \
                                   --out "$CI_DIR/signoff_early_rel13"
        step rel13_equivalence make rel13_equivalence EQUIV_WALL_S=900
        rm -rf build/conger_mpe_1_3/flow/results build/conger_mpe_1_3/equivalence
    ) > "$REL13_VERDICTS" 2>&1 &
    rel13_chain=$!
fi

# The derivative conger_mpe3 beside the rest: its bench, mutants and
# coverage, and its flow at full size through detailed routing with its own
# floorplan, slice and pin checks, the early sign-off on its placed DEF and the
# equivalence of its last netlist with its RTL. The chain writes its
# verdicts to a file of its own, which is read at the end. The layout
# checks of sign-off on the derivative run in make signoff only, since
# beside release 1.0's (685 s) they would take CI past 30 minutes.
MPE3_CONFIG=signoff/conger_mpe3.toml
MPE3_PLACED_DEF=build/conger_mpe3/flow/conger_mpe3_place.def
MPE3_VERDICTS=$CI_DIR/mpe3_verdicts.txt
mpe3_job=
mpe3_chain=
if [ -f build/conger_mpe3/tree/tb/conger_mpe_tb.sv ]; then
    signoff run "$MPE3_CONFIG" --only lock,design,bench,mutants,coverage --out "$CI_DIR/signoff_function_mpe3" \
        > "$CI_DIR/function_mpe3.log" 2>&1 &
    mpe3_job=$!
    (
        step mpe3_flow        make mpe3_final NUM_CORES=8 $LEAN
        step mpe3_floorplan   make mpe3_check_floorplan
        step mpe3_slices      make mpe3_check_slices
        step mpe3_lef_pins    make mpe3_lef_pins
        step mpe3_early       signoff run "$MPE3_CONFIG" --early "$MPE3_PLACED_DEF" --out "$CI_DIR/signoff_early_mpe3"
        step mpe3_equivalence make mpe3_equivalence EQUIV_WALL_S=900
        rm -rf build/conger_mpe3/flow/results build/conger_mpe3/equivalence
    ) > "$MPE3_VERDICTS" 2>&1 &
    mpe3_chain=$!
fi

# The two levels of version 3: their benches, mutants and coverage, and
# their flows at full size through detailed routing with their own floorplan,
# slice and pin checks, the early sign-off on the placed DEF and the
# equivalence of the last netlist with the RTL, each chain writing its
# verdicts to a file of its own
V3_CONFIG=signoff/conger_mpe_v3.toml
V3MPE3_CONFIG=signoff/conger_mpe3_v3.toml
V3_VERDICTS=$CI_DIR/v3_verdicts.txt
V3MPE3_VERDICTS=$CI_DIR/v3mpe3_verdicts.txt
v3_job=
v3mpe3_job=
v3_chain=
v3mpe3_chain=
if [ -f build/v3/tree/tb/conger_mpe_tb.sv ]; then
    signoff run "$V3_CONFIG" --only lock,design,bench,mutants,coverage --out "$CI_DIR/signoff_function_v3" \
        > "$CI_DIR/function_v3.log" 2>&1 &
    v3_job=$!
    (
        step v3_flow          make v3_final NUM_CORES=6 $LEAN
        step v3_floorplan     make v3_check_floorplan
        step v3_slices        make v3_check_slices
        step v3_lef_pins      make v3_lef_pins
        step v3_early         signoff run "$V3_CONFIG" --early build/conger_mpe_v3/flow/conger_mpe_place.def \
                                  --out "$CI_DIR/signoff_early_v3"
        step v3_equivalence   make v3_equivalence EQUIV_WALL_S=900
        rm -rf build/conger_mpe_v3/flow/results build/conger_mpe_v3/equivalence
    ) > "$V3_VERDICTS" 2>&1 &
    v3_chain=$!
fi
if [ -f build/conger_mpe3_v3/tree/tb/conger_mpe_tb.sv ]; then
    signoff run "$V3MPE3_CONFIG" --only lock,design,bench,mutants,coverage --out "$CI_DIR/signoff_function_v3mpe3" \
        > "$CI_DIR/function_v3mpe3.log" 2>&1 &
    v3mpe3_job=$!
    (
        step v3mpe3_flow        make v3mpe3_final NUM_CORES=6 $LEAN
        step v3mpe3_floorplan   make v3mpe3_check_floorplan
        step v3mpe3_slices      make v3mpe3_check_slices
        step v3mpe3_lef_pins    make v3mpe3_lef_pins
        step v3mpe3_early       signoff run "$V3MPE3_CONFIG" --early build/conger_mpe3_v3/flow/conger_mpe3_place.def \
                                    --out "$CI_DIR/signoff_early_v3mpe3"
        step v3mpe3_equivalence make v3mpe3_equivalence EQUIV_WALL_S=900
        rm -rf build/conger_mpe3_v3/flow/results build/conger_mpe3_v3/equivalence
    ) > "$V3MPE3_VERDICTS" 2>&1 &
    v3mpe3_chain=$!
fi

# Model and project simulations
step model          python3 -m pytest -q tests --ignore=tests/test_engine_cases.py
step mpe3_cases     python3 -m pytest -q tests/test_engine_cases.py
step model_rel13    bash -c 'cd build/conger_mpe_1_3/tree && python3 -m pytest -q -p no:cacheprovider tests'
step model_v3       env CONGER_CASES="$PWD/tests/cases" bash -c \
                        'cd build/v3/tree && python3 -m pytest -q -p no:cacheprovider tests -k "not real_bursts"'
step model_v3_real_bursts env CONGER_CASES="$PWD/tests/cases" bash -c \
                        'cd build/v3/tree && python3 -m pytest -q -p no:cacheprovider tests -k "real_bursts"'
step random_start   scripts/random_start.sh
step xcheck         make xcheck

# Release 1.0's flow at full size through detailed routing and the GDS. Its
# inputs are locked, so its placed and final DEFs must equal the recorded
# ones. It is signed off at the commit of release 3.0, and make signoff no
# longer builds it.
step flow           make final NUM_CORES=6 $LEAN
step release_defs   sha256sum -c runs/release_1_0_defs.sha256
step floorplan      make check_floorplan
step slices         make check_slices
step early          signoff run "$CONFIG" --early "$PLACED_DEF" --out "$CI_DIR/signoff_early"
rm -rf build/flow/results

# ECO 1 and ECO 2, whose layouts release 1.3 replaces, run at the commit of
# release 3.0 and stay out of CI and make signoff.

start=$SECONDS
if [ -n "$mpe3_chain" ]; then
    wait "$mpe3_chain"
    cat "$MPE3_VERDICTS"
    passed=$((passed + $(grep -c '^PASS ' "$MPE3_VERDICTS")))
    listed=$((listed + $(grep -c '^MISS ' "$MPE3_VERDICTS")))
    chain_failed=$(grep '^FAIL ' "$MPE3_VERDICTS" | awk '{ print $2 }')
    for name in $chain_failed; do
        failed=$((failed + 1))
        failures+=("$name")
    done
    for name in mpe3_flow mpe3_floorplan mpe3_slices mpe3_lef_pins mpe3_early mpe3_equivalence; do
        grep -Eq "^(PASS|FAIL|MISS)  $name " "$MPE3_VERDICTS" || { echo "FAIL  $name: no verdict"; failed=$((failed + 1)); failures+=("$name"); }
    done
fi

for chain in rel13 v3 v3mpe3; do
    pid_name=${chain}_chain
    verdicts=$CI_DIR/${chain}_verdicts.txt
    if [ -n "${!pid_name}" ]; then
        wait "${!pid_name}"
        cat "$verdicts"
        passed=$((passed + $(grep -c '^PASS ' "$verdicts")))
        listed=$((listed + $(grep -c '^MISS ' "$verdicts")))
        for name in $(grep '^FAIL ' "$verdicts" | awk '{ print $2 }'); do
            failed=$((failed + 1))
            failures+=("$name")
        done
        for name in flow floorplan slices lef_pins early equivalence; do
            grep -Eq "^(PASS|FAIL|MISS)  ${chain}_$name " "$verdicts" || \
                { echo "FAIL  ${chain}_$name: no verdict"; failed=$((failed + 1)); failures+=("${chain}_$name"); }
        done
    else
        echo "FAIL  ${chain}: its tree was not made"
        failed=$((failed + 1))
        failures+=("$chain")
    fi
done

if wait "$function_job"; then
    echo "PASS  function (bench, mutants and coverage)"
    passed=$((passed + 1))
else
    echo "FAIL  function (bench, mutants and coverage), last lines of $CI_DIR/function.log:"
    tail -15 "$CI_DIR/function.log" | sed 's/^/      /'
    failed=$((failed + 1))
    failures+=("function")
fi

if [ -n "$rel13_job" ] && wait "$rel13_job"; then
    echo "PASS  function_rel13 (bench, mutants and coverage of release 1.3)"
    passed=$((passed + 1))
else
    echo "FAIL  function_rel13 (bench, mutants and coverage of release 1.3), last lines of $CI_DIR/function_rel13.log:"
    tail -15 "$CI_DIR/function_rel13.log" 2>/dev/null | sed 's/^/      /'
    failed=$((failed + 1))
    failures+=("function_rel13")
fi

# A run whose failures are all on signoff/pending ends SIGNOFF PARTIAL with
# an open list, which is reported as a listed miss
if [ -n "$mpe3_job" ] && wait "$mpe3_job"; then
    if grep -q '^SIGNOFF PARTIAL.*; open: ' "$CI_DIR/function_mpe3.log"; then
        echo "MISS  function_mpe3 (bench, mutants and coverage of conger_mpe3), listed in signoff/pending:"
        grep '^SIGNOFF PARTIAL' "$CI_DIR/function_mpe3.log" | sed 's/^/      /'
        listed=$((listed + 1))
    else
        echo "PASS  function_mpe3 (bench, mutants and coverage of conger_mpe3)"
        passed=$((passed + 1))
    fi
else
    echo "FAIL  function_mpe3 (bench, mutants and coverage of conger_mpe3), last lines of $CI_DIR/function_mpe3.log:"
    tail -15 "$CI_DIR/function_mpe3.log" 2>/dev/null | sed 's/^/      /'
    failed=$((failed + 1))
    failures+=("function_mpe3")
fi

for job in v3 v3mpe3; do
    pid_name=${job}_job
    log=$CI_DIR/function_$job.log
    if [ -n "${!pid_name}" ] && wait "${!pid_name}"; then
        if grep -q '^SIGNOFF PARTIAL.*; open: ' "$log"; then
            echo "MISS  function_$job (bench, mutants and coverage), listed in signoff/pending:"
            grep '^SIGNOFF PARTIAL' "$log" | sed 's/^/      /'
            listed=$((listed + 1))
        else
            echo "PASS  function_$job (bench, mutants and coverage)"
            passed=$((passed + 1))
        fi
    else
        echo "FAIL  function_$job (bench, mutants and coverage), last lines of $log:"
        tail -15 "$log" 2>/dev/null | sed 's/^/      /'
        failed=$((failed + 1))
        failures+=("function_$job")
    fi
done

kill "$disk_job" 2>/dev/null
echo
echo "disk: $(free_gb) GB free in build/ at the end, least $(sort -n "$CI_DIR/disk_free.txt" | head -1 | \
    awk '{ printf "%.1f", $1 / 1048576 }') GB during the run"
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "listed misses: $listed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
