#!/usr/bin/env bash
# Scan shift check
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

netlist=${1:-${SCAN_NETLIST:-build/orfs/results/ihp-sg13g2/elgafar_cre/base/3_place.v}}
build=${SCAN_BUILD:-build/simchecks/scan}
limit=${SCAN_SECONDS:-300}
extra=${SCAN_EXTRA:-600}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
macros=$kit/sg13g2_sram/verilog
start=$(date +%s)

fail() {
    echo "scan: $*"
    echo "SCAN CHECK FAIL ($(( $(date +%s) - start )) s)"
    exit 1
}

# Inputs
[ -f "$netlist" ] || fail "no netlist at $netlist"
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
            "$macros/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            "$macros/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
    [ -f "$file" ] || fail "missing kit model $file"
done
models=("$cells/sg13g2_stdcell.v")
for macro in $(grep -o 'RM_IHPSG13_[A-Za-z0-9_]*' "$netlist" | sort -u); do
    [ -f "$macros/$macro.v" ] || fail "missing macro model $macro"
    models+=("$macros/$macro.v")
done
mkdir -p "$build" || fail "cannot make $build"
echo "scan: netlist $netlist, ${#models[@]} model files"

# Trace the chains
table=$build/chains.json
traced=0
if python3 tests/scan/scan_chains.py "$netlist" --models "${models[@]}" --json "$table" \
        > "$build/trace.log" 2>&1; then
    traced=1
fi
sed 's/^/  /' "$build/trace.log"
[ -s "$table" ] || fail "chain trace did not finish"
if [ -n "${SCAN_TABLE:-}" ]; then
    table=$SCAN_TABLE
    echo "scan: simulating the chains of $table"
fi

# Simulate the shift
plusargs=$(python3 -c '
import json, sys
for row in json.load(open(sys.argv[1]))["chains"]:
    print("+length%d=%d +invert%d=%d" % (row["chain"], row["length"], row["chain"], row["inverting"]))
' "$table") || fail "cannot read $table"
{
    echo "$root/tests/scan/tb_scan.sv"
    echo "$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")"
    printf '%s\n' "${models[@]}" "$cells/sg13g2_udp.v" \
        "$macros/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$macros/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
} > "$build/sim.f"
echo "scan: shifting all chains at 40 ns, $extra bits compared on each"
# shellcheck disable=SC2086
timeout "$limit" tools/sim.sh --untimed --top tb_scan -f "$build/sim.f" $plusargs "+extra=$extra" \
    > "$build/shift.log" 2>&1
status=$?
grep '^scan: chain .* \(ok\|FAIL\)' "$build/shift.log" | sed 's/^/  /'
if [ $status -eq 124 ]; then
    fail "shift simulation timed out after $limit s"
fi
shifted=0
if [ $status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' "$build/shift.log"; then
    shifted=1
else
    grep -m 10 -iE 'error|fatal' "$build/shift.log" | sed 's/^/  /'
fi

# Verdict
[ $traced = 1 ] || fail "chain trace failed, see $build/trace.log"
[ $shifted = 1 ] || fail "shift simulation failed (exit $status), see $build/shift.log"
echo "SCAN CHECK PASS ($(( $(date +%s) - start )) s)"
