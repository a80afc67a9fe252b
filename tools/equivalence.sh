#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equivalence.sh : eqcheck of the routed netlist against the RTL
# ----------------------------------------------------------------------------
set -u -o pipefail

top=${SYNTH_TOP:?}
netlist=${EQUIV_NETLIST:?}
synth_netlist=${EQUIV_SYNTH_NETLIST:?}
read -r -a rtl <<< "${SYNTH_RTL:?}"
read -r -a liberty <<< "${SYNTH_LIBERTY:?}"
read -r -a parameters <<< "${SYNTH_PARAMETERS:-}"
read -r -a scan_outputs <<< "${EQUIV_SCAN_OUTPUTS:-scan_out}"
threads=${EQUIV_THREADS:-4}
wall_s=${EQUIV_WALL_S:-900}
rss_gb=${EQUIV_RSS_GB:-16}
tools=$(dirname "$(readlink -f "$0")")

fail() {
    echo "equivalence: FAIL, $*"
    exit 1
}

for file in "$netlist" "$synth_netlist" "${rtl[@]}" "${liberty[@]}" \
            "$tools/equivalence_synthesis.yaml" "$tools/equivalence_layout.yaml"; do
    [ -s "$file" ] || fail "missing input $file"
done

# ============================================================================
# Working folder
# ============================================================================

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs in in/.
mkdir -p "${EQUIV_WORK:?}"
work=$(cd "$EQUIV_WORK" && pwd -P)
rm -rf "$work/in" "$work/synth" "$work"/*.json "$work"/*.log "$work"/*.vcd "$work"/*.yaml
mkdir -p "$work/in" "$work/synth"
start=$SECONDS

# ============================================================================
# Reference from the RTL
# ============================================================================

# The RTL ties the scan outputs low, and the layout stitches the chains to
# them, so they are compared in no design.
ref_args=(--top "$top" -o "$work/in/ref.v" --findings "$work/in/ref.findings")
for file in "${liberty[@]}"; do
    ref_args+=(--lib "$file")
done
for port in "${scan_outputs[@]}"; do
    ref_args+=(--remove-port "$port")
done
for parameter in "${parameters[@]}"; do
    ref_args+=(-G "$parameter")
done
gatesyn ref "${ref_args[@]}" "${rtl[@]}" > "$work/ref.log" 2>&1 \
    || fail "gatesyn ref exited $?, see $work/ref.log"
[ -s "$work/in/ref.v" ] || fail "no reference written, see $work/ref.log"

# ============================================================================
# Synthesis stages as hints
# ============================================================================

# Without the stages the multipliers of the error accumulators stay
# undecided. This run must give the netlist that layout started from, or
# the stages would describe another one.
NUM_CORES=$threads EQUIV_STAGES="$work/in/stages" SYNTH_NETLIST="$work/synth/$top.v" \
SYNTH_REPORTS="$work/synth" gatesyn "$tools/equivalence_synth.tcl" > "$work/synth/synth.log" 2>&1 \
    || fail "synthesis with stages exited $?, see $work/synth/synth.log"
cmp -s "$work/synth/$top.v" "$synth_netlist" \
    || fail "synthesis now gives another netlist than $synth_netlist, so the layout is older than the RTL or the script"

# ============================================================================
# Netlists without the scan outputs
# ============================================================================

# Each scan output becomes an internal wire, and its driver stays.
script=""
for port in "${scan_outputs[@]}"; do
    script+="/^module ${top}[ (]/,/;/{/^ *${port},\$/d;s/, *${port})/)/;s/\\b${port},//};"
    script+="s/^\\( *\\)output\\(.*[] ]${port};\\)/\\1wire\\2/;"
done
sed -e "$script" "$synth_netlist" > "$work/in/synth.v" || fail "cannot copy $synth_netlist"
sed -e "$script" "$netlist" > "$work/in/net.v" || fail "cannot copy $netlist"
for copy in "$work/in/synth.v" "$work/in/net.v"; do
    for port in "${scan_outputs[@]}"; do
        if grep -E -q "^ *output .*[] ]${port};" "$copy" \
            || sed -n "/^module ${top}[ (]/,/;/p" "$copy" | grep -E -q "(^|[ (,])${port}[,)]"; then
            fail "port $port is still on $copy"
        fi
    done
done

# ============================================================================
# Checks
# ============================================================================

# RTL against the synthesized netlist, then that netlist against the routed
# one register by register. Each run passes only on exit 0, since 2 (no
# answer) can hide a real difference.
liberty_list=$(printf '%s, ' "${liberty[@]}")
for step in synthesis layout; do
    sed -e "s|@TOP@|$top|g" \
        -e "s|@LIBERTY@|${liberty_list%, }|" \
        -e "s|@THREADS@|$threads|" \
        -e "s|@WALL_S@|$wall_s|" \
        -e "s|@RSS_GB@|$rss_gb|" \
        "$tools/equivalence_$step.yaml" > "$work/$step.yaml"
    if grep -v '^#' "$work/$step.yaml" | grep -q '@[A-Z_]*@'; then
        fail "unfilled field in $work/$step.yaml"
    fi

    step_start=$SECONDS
    (cd "$work" && eqcheck --config "$step.yaml") > "$work/$step.log" 2>&1
    status=$?
    grep -E 'Verdict:|diagnosis:' "$work/$step.log" | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //'

    case $status in
        0) verdict="equivalent" ;;
        1) verdict="NOT equivalent, differences in $work/$step.json and $work/$step.vcd" ;;
        2) verdict="no answer" ;;
        3) verdict="netlist refused" ;;
        4) verdict="job, library or reference refused" ;;
        5) verdict="eqcheck could not run" ;;
        *) verdict="unexpected exit" ;;
    esac
    if [ $status -ne 0 ]; then
        fail "$step step, eqcheck exit $status ($verdict) after $((SECONDS - step_start)) s, see $work/$step.log"
    fi
    echo "equivalence: $step step equivalent in $((SECONDS - step_start)) s"
done

echo "equivalence: PASS, $netlist equivalent to the RTL in $((SECONDS - start)) s"
