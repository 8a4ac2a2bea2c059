#!/usr/bin/env bash
# Stuck-at equivalence proof
#
#   proof/run.sh --rtl DIR --top NAME --path INST.PORT --value 0|1 --build DIR --libs "LIB ..."
#
# Proves that the RTL with one instance's output port stuck at a constant
# gives the same outputs as the RTL as written, from a start of zeros and
# under any inputs. Every clock is an input of its own and every register
# keeps its asynchronous reset (clk2fflogic); the SRAM macros and the clock
# gate cells are cut out: their inputs are compared like outputs and their
# outputs are inputs shared by both sides. Ends in PROOF EQUIVALENT (exit
# 0), PROOF DIFFERENT or PROOF UNDECIDED (exit 1): a time-out, a crash or
# an unread log is never a pass.
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
rtl= top= path= value= build= libs=
cpu_limit=${PROOF_CPU_LIMIT:-1800}
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl) rtl="$2"; shift 2 ;;
        --top) top="$2"; shift 2 ;;
        --path) path="$2"; shift 2 ;;
        --value) value="$2"; shift 2 ;;
        --build) build="$2"; shift 2 ;;
        --libs) libs="$2"; shift 2 ;;
        *) echo "run.sh: unknown argument $1" >&2; exit 2 ;;
    esac
done
for v in rtl top path value build libs; do
    if [ -z "${!v}" ]; then echo "run.sh: --$v is missing" >&2; exit 2; fi
done
command -v yosys >/dev/null || { echo "PROOF UNDECIDED: no yosys"; exit 1; }
command -v yosys-abc >/dev/null || { echo "PROOF UNDECIDED: no yosys-abc"; exit 1; }

rm -rf "$build"
mkdir -p "$build"
build="$(cd "$build" && pwd)"
rtl="$(cd "$rtl" && pwd)"

# The mutated copy of the RTL
python3 "$here/stuck_at.py" --rtl "$rtl" --top "$top" --path "$path" --value "$value" \
    --out "$build/stuck" | tee "$build/stuck_at.log"

# Both sides, cut at the macros, as one miter in AIGER
{
    for lib in $libs; do echo "read_liberty -lib $lib"; done
    echo "read_slang --top $top $rtl/*.v"
    echo "rename $top gold"
    echo "read_slang --top $top $build/stuck/*.v"
    echo "rename $top gate"
    cat <<'YS'
proc
memory -nomap
memory_map
opt_clean
expose -evert t:RM_IHPSG13_* t:sg13g2_*
opt_clean
miter -equiv -flatten gold gate miter
hierarchy -top miter
clk2fflogic
opt -fast
techmap
opt -fast
setundef -undriven -init -zero
dffunmap
aigmap
opt_clean
stat
YS
    echo "write_aiger -zinit $build/miter.aig"
} > "$build/miter.ys"
if ! yosys -q -l "$build/miter.log" "$build/miter.ys" > /dev/null 2>&1 || [ ! -s "$build/miter.aig" ]; then
    echo "PROOF UNDECIDED: the miter was not built, see $build/miter.log"
    exit 1
fi
if ! grep -q '\$_FF_' "$build/miter.log"; then
    echo "PROOF UNDECIDED: the miter has no registers, see $build/miter.log"
    exit 1
fi

# Signal correspondence, then bounded search, retiming and induction
start=$(date +%s)
set +e
prlimit --cpu="$cpu_limit" yosys-abc -c "read_aiger $build/miter.aig; print_stats; &get; &scorr; &put; print_stats; dprove" \
    > "$build/proof.log" 2>&1
rc=$?
set -e
seconds=$(( $(date +%s) - start ))
if [ $rc -eq 0 ] && grep -q '^Networks are equivalent\|^UNSATISFIABLE' "$build/proof.log"; then
    echo "PROOF EQUIVALENT: $path stuck at $value changes no output of $top ($seconds s, $build/proof.log)"
    exit 0
elif grep -q '^Networks are not equivalent' "$build/proof.log"; then
    grep -m1 'was asserted in frame' "$build/proof.log" || true
    echo "PROOF DIFFERENT: $path stuck at $value changes an output of $top ($seconds s, $build/proof.log)"
    exit 1
fi
echo "PROOF UNDECIDED: $path stuck at $value, exit $rc after $seconds s (CPU limit $cpu_limit s), see $build/proof.log"
exit 1
