#!/usr/bin/env bash
# Cancel sweep of a grade's ECO 1 bench at the exact clk period
#
#   tests/grade/run.sh SOURCES BUILD PERIOD_NS
#
# Builds the revision's bench from SOURCES (a revision's copy with rtl/ and
# tb/) with a time precision of 1 fs, and runs the cancel run of the ECO 1
# run list with +period_ns=PERIOD_NS from the project's root. At the bench's
# own precision of 1 ps each half period of a 20/3 ns clock is rounded, clk
# runs at 6.666 ns and drifts from ring_clk by 51 ns over the run, so the
# sweep's planned edges no longer hold. Passes when the run ends with BENCH
# PASS and reports injections_after_cancel 0.
set -u

[ $# -eq 3 ] || { echo "usage: tests/grade/run.sh SOURCES BUILD PERIOD_NS" >&2; exit 2; }
root=$(cd "$(dirname "$0")/../.." && pwd)
sources=$(cd "$1" && pwd)
mkdir -p "$2"
build=$(cd "$2" && pwd)
period=$3
run="+test=errors +seed=6 +then=cancel"

(cd "$sources" && bash tb/run.sh --filelist --build "$build") > /dev/null || { echo "grade bench: no file list"; exit 1; }
grep -v '^--timescale' "$build/sim.f" > "$build/sim_fs.f"
echo "grade bench: building at 1 fs in $build/obj"
if ! verilator --binary --timing -j 4 --top-module tb_elgafar_cre \
     -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --x-assign unique --x-initial unique \
     --timescale-override 1ns/1fs -Mdir "$build/obj" -f "$build/sim_fs.f" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "grade bench: build FAILED"
  exit 1
fi

cd "$root"
log=$build/cancel.log
# shellcheck disable=SC2086
"$build/obj/Vtb_elgafar_cre" $run +period_ns=$period > "$log" 2>&1
status=$?
last=$(grep -v '^- ' "$log" | tail -1)
grep '^FIGURE' "$log" | sed 's/^/    /'
grep -m 3 -E '^ERROR|%Error' "$log" | sed 's/^/    /'
if [ "$last" = "BENCH PASS" ] && [ $status = 0 ] && grep -qx 'FIGURE injections_after_cancel 0' "$log"; then
  echo "GRADE BENCH PASS: ${run# } at $period ns, 1 fs"
  exit 0
fi
echo "GRADE BENCH FAIL: ${run# } at $period ns, 1 fs; see $log"
exit 1
