#!/usr/bin/env bash
# Four-state simulation without timing

set -euo pipefail
top=$1
shift
threads=${THREADS:-4}
# Time unit of the files that set none, such as the SRAM model
timescale=${SIM_TIMESCALE:-1ns/1ps}

# Run from X in four states, without specify blocks
exec poppy sim --threads "$threads" --build-threads "$threads" --seed 1 \
    --timescale "$timescale" -nospecify --top "$top" "$@"
