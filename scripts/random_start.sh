#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# random_start.sh : testbench runs from random start states
# ----------------------------------------------------------------------------

set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT"

WORK=${WORK:-$ROOT/build/random_start}
DESIGN=${DESIGN:-design.json}
JOBS=${JOBS:-4}
SEEDS=${SEEDS:-$(shuf -i 1-999999 -n 3 | tr '\n' ' ')}
PERIOD_NS=${PERIOD_NS:-7.692}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref

mkdir -p "$WORK"

# Sources, defines and runs, as the design file lists them for the bench
BENCH_TOP=$(python3 - "$WORK" "$DESIGN" <<'PYTHON'
import json, sys
design = json.load(open(sys.argv[2]))
bench = design["bench"]
with open(sys.argv[1] + "/sources.f", "w") as handle:
    handle.write("\n".join(design["files"] + bench["files"]) + "\n")
with open(sys.argv[1] + "/defines.f", "w") as handle:
    handle.write("".join("+define+%s\n" % define for define in bench.get("defines") or []))
with open(sys.argv[1] + "/runs.txt", "w") as handle:
    handle.write("\n".join(bench["plusargs"]) + "\n")
print(bench["top"])
PYTHON
) || exit 1

# Kit models of both SRAM masters, and the project's clock gate cell model
cat > "$WORK/models.f" <<EOF
$ROOT/tests/sg13g2_slgcp_1.sv
$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v
EOF

# ============================================================================
# Build
# ============================================================================

echo "building $BENCH_TOP in $WORK/obj with $JOBS jobs"
start=$(date +%s)
verilator --binary --timing -j "$JOBS" --build-jobs "$JOBS" \
    --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
    --timescale 1ns/1ps --top-module "$BENCH_TOP" \
    --Mdir "$WORK/obj" -o bench \
    -f "$WORK/defines.f" -f "$WORK/models.f" -f "$WORK/sources.f" > "$WORK/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$WORK/obj/bench" ]; then
    echo "build failed, see $WORK/build.log"
    tail -n 20 "$WORK/build.log"
    exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# ============================================================================
# Runs
# ============================================================================

# Every flop, memory and uninitialized bench variable starts at a value
# drawn from the seed (+verilator+rand+reset+2).
echo "seeds: $SEEDS"
passed=0
failed=0
while read -r plusargs; do
    [ -n "$plusargs" ] || continue
    name=$(echo "$plusargs" | tr -d '+' | tr ' /' ',_')
    for seed in $SEEDS; do
        log="$WORK/run.$name.seed$seed.log"
        command="$WORK/obj/bench +verilator+rand+reset+2 +verilator+seed+$seed $plusargs +period_ns=$PERIOD_NS"
        echo "cd $ROOT && $command" > "$log.cmd"
        timeout 300 $command > "$log" 2>&1
        status=$?
        last=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
        if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE '^BENCH FAIL|^%Error|Assertion failed' "$log"; then
            verdict="pass"
            passed=$((passed + 1))
        else
            verdict="FAIL (exit $status, ${last:-no verdict}), see $log"
            failed=$((failed + 1))
        fi
        printf '%-24s seed %-7s %s\n' "$name" "$seed" "$verdict"
    done
done < "$WORK/runs.txt"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
