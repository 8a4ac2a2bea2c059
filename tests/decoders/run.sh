#!/usr/bin/env bash
# Restore decoder count test
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

build=$root/build/decoders
bench=$root/tests/decoders/tb_decoders.sv
rtl_args=()
limit=${DECODERS_SECONDS:-600}
jobs=2
counts=()

while [ $# -gt 0 ]; do
    case $1 in
        --rtl)
            shift
            rtl_args=(--rtl "$1")
            ;;
        --bench)
            shift
            bench=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
            ;;
        --build)
            shift
            mkdir -p "$1" || exit 1
            build=$(cd "$1" && pwd)
            ;;
        1|2)
            counts+=("$1")
            ;;
        *)
            echo "decoders: unknown argument $1" >&2
            exit 2
            ;;
    esac
    shift
done
[ ${#counts[@]} -gt 0 ] || counts=(1 2)
[ -f "$bench" ] || { echo "decoders: no bench at $bench"; echo "DECODERS FAIL"; exit 1; }
mkdir -p "$build" || exit 1
start=$(date +%s)

# Take the sign-off bench's sources, without its bench
echo "decoders: collecting sources in $build/files"
if ! tb/run.sh --filelist --build "$build/files" "${rtl_args[@]}" > "$build/filelist.log" 2>&1; then
    cat "$build/filelist.log"
    echo "DECODERS FAIL"
    exit 1
fi
grep -v '/tb/tb_elgafar_cre\.sv$' "$build/files/sim.f" > "$build/sources.f"
if ! grep -q '/elgafar_cre\.v$' "$build/sources.f"; then
    echo "decoders: no elgafar_cre.v in $build/sources.f"
    echo "DECODERS FAIL"
    exit 1
fi
while read -r line; do
    case $line in
        +*|-*) ;;
        *) [ -f "$line" ] || { echo "decoders: missing $line"; echo "DECODERS FAIL"; exit 1; } ;;
    esac
done < "$build/sources.f"

# Build and run one decoder count
run_count() {
    local count=$1 obj=$build/n$count/obj log=$build/n$count/run.log status
    mkdir -p "$build/n$count"
    echo "decoders: RESTORE_DECODERS=$count, building in $obj"
    if ! verilator --binary --timing -j $jobs --top-module tb_decoders \
         -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --x-assign unique --x-initial unique \
         +define+DECODERS=$count -Mdir "$obj" -f "$build/sources.f" "$bench" \
         > "$build/n$count/build.log" 2>&1; then
        tail -30 "$build/n$count/build.log" | sed 's/^/  /'
        echo "  FAIL, build failed (see $build/n$count/build.log)"
        return 1
    fi

    echo "decoders: RESTORE_DECODERS=$count, running"
    timeout "$limit" "$obj/Vtb_decoders" > "$log" 2>&1
    status=$?
    grep -E '^(decoders|FIGURE|ERROR)' "$log" | sed 's/^/  /'
    if [ $status -eq 124 ]; then
        echo "  FAIL, timed out after $limit s"
        return 1
    fi
    if [ $status -ne 0 ] || [ "$(grep -v '^- ' "$log" | tail -1)" != "DECODERS PASS" ]; then
        grep -m 5 '%Error' "$log" | sed 's/^/  /'
        echo "  FAIL (exit $status, see $log)"
        return 1
    fi
    echo "  pass"
}

failed=0
for count in "${counts[@]}"; do
    run_count "$count" || failed=1
done

if [ $failed -ne 0 ]; then
    echo "DECODERS FAIL ($(( $(date +%s) - start )) s)"
    exit 1
fi
echo "DECODERS PASS ($(( $(date +%s) - start )) s)"
