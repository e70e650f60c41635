#!/usr/bin/env bash
# Four-state simulation without timing

set -euo pipefail
top=$1
shift
threads=${THREADS:-4}

# Run from X in four states, without specify blocks
exec poppy sim --threads "$threads" --build-threads "$threads" --seed 1 \
    --timescale 1ns/1ps -nospecify --top "$top" "$@"
