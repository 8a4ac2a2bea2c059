#!/usr/bin/env bash
# Top-level testbench runner
#
#   tb/run.sh                 build, then run every run
#   tb/run.sh basic errors    build, then run the runs whose test name is given
#   tb/run.sh --list          print the runs
#   tb/run.sh --filelist      write build/tb/sim.f for another simulator, and stop
#   tb/run.sh --rtl DIR       take the RTL from DIR instead of rtl/
#   tb/run.sh --build DIR     build and log in DIR instead of build/tb
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/tb
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
rtl_dir=$root/rtl
jobs=2

# Runs, one plusargs line each; the first word names the test
runs=(
  "+test=basic +seed=1"
  "+test=workload"
  "+test=upsets +seed=3"
  "+test=commit +seed=4"
  "+test=log +seed=5"
  "+test=errors +seed=6"
  "+test=logerr +seed=7"
  "+test=reset +seed=8"
  "+test=ringreset +seed=9 +verilator+rand+reset+2 +verilator+seed+9"
  "+test=tag +seed=10"
  "+test=ring +seed=11"
  "+test=ecc +seed=12"
)

only=()
filelist_only=0
while [ $# -gt 0 ]; do
  case $1 in
    --list)
      printf '%s\n' "${runs[@]}"
      exit 0
      ;;
    --filelist)
      filelist_only=1
      ;;
    --rtl)
      shift
      rtl_dir=$(cd "$1" && pwd)
      ;;
    --build)
      shift
      mkdir -p "$1"
      build=$(cd "$1" && pwd)
      ;;
    -*)
      echo "unknown option $1" >&2
      exit 2
      ;;
    *)
      only+=("$1")
      ;;
  esac
  shift
done

mkdir -p "$build/logs" "$build/cells"

# Simulation sources: RTL, the kit SRAM models it uses and the clock-gate cell
sources=("$rtl_dir"/*.v)
for macro in $(grep -ho 'RM_IHPSG13_[A-Za-z0-9_]*' "$rtl_dir"/*.v | sort -u); do
  sources+=("$pdk/sg13g2_sram/verilog/$macro.v")
done
sources+=("$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
sources+=("$pdk/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# Take the gate cell and its latch primitive out of the kit's library, outside the checkout
cells=$build/cells/sg13g2_slgcp_1.v
awk '/^primitive ihp_latch/,/^endprimitive/' "$pdk/sg13g2_stdcell/verilog/sg13g2_udp.v" > "$cells"
awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v" >> "$cells"
if ! grep -q 'module sg13g2_slgcp_1' "$cells"; then
  echo "clock-gate cell model not found in the kit" >&2
  exit 1
fi
sources+=("$cells")

{
  echo "+define+FUNCTIONAL"
  echo "--timescale 1ns/1ps"
  printf '%s\n' "$root/tb/tb_elgafar_cre.sv" "${sources[@]}"
} > "$build/sim.f"
if [ $filelist_only = 1 ]; then
  echo "wrote $build/sim.f"
  exit 0
fi

# Build
echo "building the testbench in $build/obj"
if ! verilator --binary --timing -j $jobs --top-module tb_elgafar_cre \
     -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --x-assign unique --x-initial unique \
     +define+FUNCTIONAL --timescale 1ns/1ps -Mdir "$build/obj" \
     "$root/tb/tb_elgafar_cre.sv" "${sources[@]}" > "$build/logs/build.log" 2>&1; then
  tail -30 "$build/logs/build.log"
  echo "build FAILED"
  exit 1
fi

# Run from the project's root, as sign-off does
cd "$root"
total_start=$(date +%s%N)
failed=0
count=0
for plusargs in "${runs[@]}"; do
  test=${plusargs%% *}
  test=${test#+test=}
  if [ ${#only[@]} -gt 0 ] && ! printf '%s\n' "${only[@]}" | grep -qx "$test"; then
    continue
  fi
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$build/logs/$test.log
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$build/obj/Vtb_elgafar_cre" $plusargs +period_ns=7.5 > "$log" 2>&1
  status=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s%N)" 'BEGIN { printf "%.2f", (b - a) / 1e9 }')
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && [ $status = 0 ]; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  count=$((count + 1))
  printf '%-60s %s %6.2f s\n' "$name" "$verdict" "$seconds"
  grep '^FIGURE' "$log" | sed 's/^/    /'
  if [ $verdict = FAIL ]; then
    grep -m 5 -E '^ERROR|%Error' "$log" | sed 's/^/    /'
  fi
done
total=$(awk -v a="$total_start" -v b="$(date +%s%N)" 'BEGIN { printf "%.2f", (b - a) / 1e9 }')
printf 'total %.2f s, %d runs, %d failed\n' "$total" "$count" "$failed"
[ $failed = 0 ]
