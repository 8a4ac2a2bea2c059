#!/bin/sh
# Workload test at the block's ports
#
#   flow/activity/port_vcd.sh SOURCES OUT_DIR

set -eu

sources=$(cd "$1" && pwd)
mkdir -p "$2"
out=$(cd "$2" && pwd)
project=$(cd "$(dirname "$0")/../.." && pwd)

# List the revision's bench and RTL
"$sources/tb/run.sh" --build "$out/tb" --filelist > /dev/null

# Run the workload test with the port dump bound into the bench
echo "activity: workload test of $sources"
cd "$out"
rm -f ports.vcd
if ! "$project/tools/sim.sh" --untimed --top tb_elgafar_cre -f "$out/tb/sim.f" "+incdir+$sources/tb" \
        "$project/flow/activity/port_dump.sv" +test=workload +period_ns=7.5 > workload.log 2>&1; then
    tail -20 workload.log
    echo "activity: workload test failed"
    exit 1
fi
grep -q "^BENCH PASS" workload.log || { echo "activity: no BENCH PASS in workload.log"; exit 1; }
[ -s ports.vcd ] || { echo "activity: no ports.vcd written"; exit 1; }
grep "^FIGURE\|^\[workload\]" workload.log
echo "activity: $out/ports.vcd"
