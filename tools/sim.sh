#!/bin/sh
# Four-state simulation with poppy

set -u

# Turn the specify blocks of the kit's models off with --untimed
# Their zero-delay timing checks would otherwise fire at every macro edge.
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

# Simulate, exiting with 1 on $error, $fatal or a failed assertion
# shellcheck disable=SC2086
exec poppy sim $specify --threads "${SIM_THREADS:-2}" --build-threads "${SIM_THREADS:-2}" \
    --seed "${SIM_SEED:-1}" --timescale 1ns/1ps "$@"
