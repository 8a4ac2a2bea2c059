#!/usr/bin/env bash
# Four-state reset check
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

rtl_dir=${XPROP_RTL:-rtl}
build=${XPROP_BUILD:-build/simchecks/xprop}
limit=${XPROP_SECONDS:-300}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
macros=$kit/sg13g2_sram/verilog
designs=("$@")
[ ${#designs[@]} -gt 0 ] || designs=(rtl "${XPROP_NETLIST:-build/synth/base/elgafar_cre.v}")
mkdir -p "$build" || exit 1
start=$(date +%s)

# Simulate one design, the RTL or a netlist
run_design() {
    local design=$1 name sources=() macro
    if [ "$design" = rtl ]; then
        name=rtl
        sources=("$rtl_dir"/*.v)
        [ -f "${sources[0]}" ] || { echo "xprop: no RTL in $rtl_dir"; return 1; }
    else
        name=$(basename "$design" .v)
        [ -f "$design" ] || { echo "xprop: no netlist at $design"; return 1; }
        sources=("$design")
    fi
    for macro in $(grep -ho 'RM_IHPSG13_[A-Za-z0-9_]*' "${sources[@]}" | sort -u); do
        [ -f "$macros/$macro.v" ] || { echo "xprop: missing macro model $macro"; return 1; }
        sources+=("$macros/$macro.v")
    done
    sources+=("$macros/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
              "$macros/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
              "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
    for file in "${sources[@]}"; do
        [ -f "$file" ] || { echo "xprop: missing $file"; return 1; }
    done
    printf '%s\n' "$root/tests/xprop/tb_xprop.sv" "${sources[@]}" > "$build/$name.f"

    echo "xprop: $design"
    timeout "$limit" tools/sim.sh --untimed --top tb_xprop -f "$build/$name.f" > "$build/$name.log" 2>&1
    local status=$?
    grep '^xprop: ' "$build/$name.log" | sed 's/^/  /'
    if [ $status -eq 124 ]; then
        echo "  FAIL, timed out after $limit s"
        return 1
    fi
    if [ $status -ne 0 ] || ! grep -qx 'XPROP PASS' "$build/$name.log"; then
        grep -m 10 -iE 'error|fatal' "$build/$name.log" | sed 's/^/  /'
        echo "  FAIL (exit $status, see $build/$name.log)"
        return 1
    fi
    echo "  pass"
}

failed=0
for design in "${designs[@]}"; do
    run_design "$design" || failed=1
done

if [ $failed -ne 0 ]; then
    echo "XPROP CHECK FAIL ($(( $(date +%s) - start )) s)"
    exit 1
fi
echo "XPROP CHECK PASS ($(( $(date +%s) - start )) s)"
