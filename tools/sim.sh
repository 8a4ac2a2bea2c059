#!/bin/sh
# Four-state simulation with poppy
#
#   tools/sim.sh [--untimed] --top TOP [-f FILELIST] [FILES...] [+PLUSARGS...]
#
# --untimed turns the specify blocks of the kit's cell and SRAM models off.
# Their zero-delay timing checks would otherwise fire at every macro edge.
# SIM_THREADS (default 2) caps the threads and SIM_SEED sets the seed. The
# exit code is 1 on $error, $fatal or a failed assertion.

set -u

specify=
case ${1:-} in
    --untimed)
        specify=-nospecify
        shift
        ;;
    --version)
        exec poppy --version
        ;;
esac

command -v poppy >/dev/null 2>&1 || { echo "sim: poppy not found" >&2; exit 127; }

# shellcheck disable=SC2086
exec poppy sim $specify --threads "${SIM_THREADS:-2}" --build-threads "${SIM_THREADS:-2}" \
    --seed "${SIM_SEED:-1}" --timescale 1ns/1ps "$@"
