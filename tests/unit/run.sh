#!/bin/sh
# Run the codec unit tests

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

build=${UNIT_BUILD:-build/unit}
cases=${UNIT_CASES:-tests/cases}
benches=${*:-"bch secded crc32 seq_reset"}
mkdir -p "$build" || exit 1

# Sources of each bench
sources() {
    case $1 in
        bch)    echo rtl/cre_bch_enc.v rtl/cre_bch_dec.v tests/unit/tb_bch.sv ;;
        secded) echo rtl/cre_secded_enc.v rtl/cre_secded_dec.v tests/unit/tb_secded.sv ;;
        crc32)  echo rtl/cre_crc32.v tests/unit/tb_crc32.sv ;;
        seq_reset) echo rtl/cre_reset_sync.v rtl/cre_seq_copy.v rtl/cre_seq.v tests/unit/tb_seq_reset.sv ;;
        *)      return 1 ;;
    esac
}

# Build and run one bench, in Verilator unless UNIT_SIMULATOR names another
run_bench() {
    name=$1
    top=tb_$name
    log=$build/$name.log
    files=$(sources "$name") || { echo "unknown bench $name"; return 1; }
    for file in $files "$cases"; do
        [ -e "$file" ] || { echo "$name: missing $file"; return 1; }
    done
    echo "== $name"
    if [ -n "${UNIT_SIMULATOR:-}" ]; then
        $UNIT_SIMULATOR --top "$top" $files "+cases=$cases" >"$log" 2>&1
        status=$?
    else
        verilator --binary --timing --timescale 1ns/1ps -j 2 --top "$top" \
            -Mdir "$build/$name.obj" $files >"$log" 2>&1 &&
            "$build/$name.obj/V$top" "+cases=$cases" >>"$log" 2>&1
        status=$?
    fi
    grep "^$name: " "$log" | sed 's/^/   /'
    if [ $status -ne 0 ] || ! grep -qx 'UNIT PASS' "$log" || grep -q 'UNIT FAIL' "$log"; then
        echo "   FAIL (exit $status, see $log)"
        grep -E 'Error|error|FATAL|Fatal' "$log" | head -20 | sed 's/^/   /'
        return 1
    fi
    echo "   pass"
}

failed=0
for bench in $benches; do
    run_bench "$bench" || failed=1
done

if [ $failed -ne 0 ]; then
    echo "UNIT TESTS FAILED"
    exit 1
fi
echo "UNIT TESTS PASSED"
