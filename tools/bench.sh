#!/usr/bin/env bash
# Testbench runs in Verilator and in Poppy
#
# Usage: tools/bench.sh [verilator|poppy|both] [RUN ...]
# A run is a plusargs entry such as "+test=gaps +seed=2"; without runs, the
# entries of design.json are taken. Run from the project root.

set -u
cd "$(dirname "$0")/.."

simulators=${1:-both}
shift || true
build=build/bench
threads=4
mkdir -p "$build"

# Sources and runs from design.json
python3 - "$build" "$@" <<'EOF'
import json, pathlib, sys
build = pathlib.Path(sys.argv[1])
design = json.load(open("design.json"))
bench = design["bench"]
files = design["files"] + ["tb/fakeregfile_64x64.v", "tb/seille_eq_sram_monitor.sv"] + sorted(str(p) for p in pathlib.Path("tb/cells").glob("*.v")) + bench["files"]
(build / "files.f").write_text("\n".join(files) + "\n")
runs = sys.argv[2:] or bench["plusargs"]
(build / "runs.txt").write_text("\n".join(runs) + "\n")
(build / "period.txt").write_text(str(design["clocks"][0]["period_ns"]) + "\n")
EOF
period=$(cat "$build/period.txt")
mapfile -t runs < "$build/runs.txt"

passed=0
failed=0

judge() {
  local name=$1 log=$2 status=$3
  if [ "$status" -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (see $log)"
  fi
}

# Verilator, two-state, as the sign-off check builds it
if [ "$simulators" != poppy ]; then
  echo "building the bench in Verilator"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
      --top-module seille_eq_tb -Mdir "$build/verilator" -o bench \
      --timescale 1ns/1ps -f "$build/files.f" > "$build/verilator.log" 2>&1; then
    echo "FAIL Verilator build (see $build/verilator.log)"
    failed=$((failed + ${#runs[@]}))
  else
    total=0
    for run in "${runs[@]}"; do
      name="verilator ${run}"
      log="$build/verilator_$(echo "$run" | tr -c 'a-z0-9=_\n' '_').log"
      start=$(date +%s.%N)
      # shellcheck disable=SC2086
      timeout 300 "$build/verilator/bench" $run "+period_ns=$period" > "$log" 2>&1
      status=$?
      seconds=$(echo "$(date +%s.%N) - $start" | bc)
      total=$(echo "$total + $seconds" | bc)
      judge "$name, $(printf '%.2f' "$seconds") s" "$log" "$status"
    done
    echo "Verilator runs took $(printf '%.2f' "$total") s together"
  fi
fi

# Poppy, four-state
if [ "$simulators" != verilator ]; then
  seed=1
  for run in "${runs[@]}"; do
    name="poppy ${run}"
    log="$build/poppy_$(echo "$run" | tr -c 'a-z0-9=_\n' '_').log"
    # shellcheck disable=SC2086
    timeout 600 poppy sim -f "$build/files.f" --top seille_eq_tb --seed "$seed" \
      --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" \
      $run > "$log" 2>&1
    judge "$name" "$log" $?
    seed=$((seed + 1))
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
