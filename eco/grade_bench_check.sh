#!/usr/bin/env bash
# Grade bench patch check
set -u

[ $# -ge 2 ] || { echo "usage: eco/grade_bench_check.sh OUT PATCH..." >&2; exit 2; }
out=$1
shift
grade_patch=${GRADE_PATCH:-grade-bench}
cancel="+test=errors +seed=6 +then=cancel"
status=0

check() {
    if [ "$2" = 0 ]; then echo "grade patch: pass: $1"; else echo "grade patch: FAIL: $1"; status=1; fi
}

# Build the revision's sources without and with the grade's patch
rm -rf "$out"
mkdir -p "$out"
eco/apply.sh "$out/without" "$@" > /dev/null || { echo "grade patch: FAIL: sources without the patch"; exit 1; }
eco/apply.sh "$out/with" "$@" "$grade_patch" > /dev/null || { echo "grade patch: FAIL: $grade_patch does not apply"; exit 1; }

# Build and run every run at 7.5 ns in both copies, side by side
for side in without with; do
    (cd "$out/$side" && bash tb/run.sh --build "$out/$side-build" > "$out/$side-runs.log" 2>&1) &
done
wait
for side in without with; do
    [ -x "$out/$side-build/obj/Vtb_elgafar_cre" ] || { echo "grade patch: FAIL: bench $side the patch did not build"; tail -5 "$out/$side-runs.log"; exit 1; }
    # Verdicts and FIGURE lines, without run times
    grep -v '^total ' "$out/$side-runs.log" | grep -v '^building ' | sed -E 's/ +[0-9]+\.[0-9]+ s$//' > "$out/$side-runs.txt"
done
runs=$(grep -c -E ' (PASS|FAIL)$' "$out/with-runs.txt")
if [ "$runs" -gt 0 ] && diff "$out/without-runs.txt" "$out/with-runs.txt" > "$out/runs.diff"; then
    check "$runs runs at 7.5 ns: verdicts and FIGURE lines equal with and without the patch" 0
else
    cat "$out/runs.diff"
    check "runs at 7.5 ns differ with the patch, or none ran ($runs)" 1
fi

# One cancel run: SIDE PERIOD; prints its verdict, figure and period lines
cancel_run() {
    local log=$out/$1-cancel-$2.log
    # shellcheck disable=SC2086
    (cd "$out/$1" && "$out/$1-build/obj/Vtb_elgafar_cre" $cancel +period_ns=$2 > "$log" 2>&1)
    local last
    last=$(grep -v '^- ' "$log" | tail -1)
    grep -E '^clk period given|^FIGURE injections_after_cancel|never return to the same phase' "$log" | sed 's/^/    /'
    [ "$last" = "BENCH PASS" ]
}

# Expect the cancel run at sign-off's period to fail without the patch
if cancel_run without 6.66667; then
    check "the cancel run at 6.66667 ns passes without the patch, so the check cannot tell" 1
else
    check "the cancel run at 6.66667 ns fails without the patch" 0
fi
# Expect it to pass with the patch, at sign-off's period and at 20/3 ns
for period in 6.66667 6.666667; do
    log=$out/with-cancel-$period.log
    cancel_run with $period
    ran=$?
    grep -qx 'FIGURE injections_after_cancel 0' "$log"; zero=$?
    grep -qx "clk period given $period.* ns, used 6.666666667 ns" "$log"; used=$?
    [ $ran = 0 ] && [ $zero = 0 ] && [ $used = 0 ]
    check "the cancel run at $period ns with the patch: BENCH PASS, injections_after_cancel 0, period used 20/3 ns" $?
done
# Expect 6.66 ns to stop, since it is near no fraction 40 ns x k / n
cancel_run with 6.66
log=$out/with-cancel-6.66.log
grep -q 'ring_clk and clk at 6.660 ns never return to the same phase' "$log" && ! grep -qx 'BENCH PASS' "$log" \
    && grep -qx 'clk period given 6.660000 ns, used 6.660000000 ns' "$log"
check "the cancel run at 6.66 ns with the patch stops with the bench's own message" $?

exit $status
