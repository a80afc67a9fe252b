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
wall_s=${EQUIV_WALL_S:-1800}
rss_gb=${EQUIV_RSS_GB:-16}
tools=$(dirname "$(readlink -f "$0")")
template=$tools/equivalence.yaml
fail() {
    echo "equivalence: FAIL, $*"
    exit 1
}

[ -s "$netlist" ] || fail "no netlist $netlist"
for file in "${rtl[@]}" "${liberty[@]}" "$template"; do
    [ -s "$file" ] || fail "missing input $file"
done

# ============================================================================
# Working folder
# ============================================================================

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs in in/.
mkdir -p "${EQUIV_WORK:?}"
work=$(cd "$EQUIV_WORK" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/difference.vcd"
mkdir -p "$work/in"
start=$SECONDS

# ============================================================================
# Reference from the RTL
# ============================================================================

# The RTL ties the scan outputs low, and the layout stitches the chains to
# them, so they are compared in neither design.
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

# The large multipliers stay undecided without the stages of the synthesis
# run. The netlist of this run must match the flow's, or the stages would
# describe another netlist.
mkdir -p "$work/synth"
NUM_CORES=$threads EQUIV_STAGES="$work/in/stages" SYNTH_NETLIST="$work/synth/$top.v" \
SYNTH_REPORTS="$work/synth" gatesyn "$tools/equivalence_synth.tcl" > "$work/synth/synth.log" 2>&1 \
    || fail "synthesis with stages exited $?, see $work/synth/synth.log"
cmp -s "$work/synth/$top.v" "$synth_netlist" \
    || fail "synthesis gives another netlist than $synth_netlist, so the flow is older than the RTL or the script"

# ============================================================================
# Netlist without the scan outputs
# ============================================================================

# Each scan output becomes an internal wire, so its buffer stays and drives
# nothing.
script=""
for port in "${scan_outputs[@]}"; do
    script+="/^module ${top}[ (]/,/;/{/^ *${port},\$/d;s/, *${port})/)/;s/\\b${port},//};"
    script+="s/^\\( *\\)output\\(.*[] ]${port};\\)/\\1wire\\2/;"
done
sed -e "$script" "$netlist" > "$work/in/net.v" || fail "cannot copy $netlist"
for port in "${scan_outputs[@]}"; do
    if grep -E -q "^ *output .*[] ]${port};" "$work/in/net.v" \
        || sed -n "/^module ${top}[ (]/,/;/p" "$work/in/net.v" | grep -E -q "(^|[ (,])${port}[,)]"; then
        fail "port $port is still on the netlist copy"
    fi
done

# ============================================================================
# Job
# ============================================================================

liberty_list=$(printf '%s, ' "${liberty[@]}")
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBERTY@|${liberty_list%, }|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@WALL_S@|$wall_s|" \
    -e "s|@RSS_GB@|$rss_gb|" \
    "$template" > "$work/job.yaml"
if grep -v '^#' "$work/job.yaml" | grep -q '@[A-Z_]*@'; then
    fail "unfilled field in $work/job.yaml"
fi

# ============================================================================
# Check
# ============================================================================

# Only exit 0 is a proof. 2 (no answer) can hide a real difference.
(cd "$work" && eqcheck --config job.yaml) > "$work/run.log" 2>&1
status=$?
elapsed=$((SECONDS - start))
tail -n 25 "$work/run.log"

case $status in
    0) verdict="equivalent" ;;
    1) verdict="NOT equivalent, differences in $work/report.json and $work/difference.vcd" ;;
    2) verdict="no answer" ;;
    3) verdict="netlist refused" ;;
    4) verdict="job, library or reference refused" ;;
    5) verdict="eqcheck could not run" ;;
    *) verdict="unexpected exit" ;;
esac

if [ $status -ne 0 ]; then
    fail "eqcheck exit $status ($verdict) after $elapsed s, see $work/run.log"
fi
echo "equivalence: PASS, $netlist equivalent to the RTL in $elapsed s"
