#!/bin/bash
# Storage unit bench runs

set -u
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/unit/storage}
passed=0
failed=0

sources=(
  rtl/seille_eq_pkg.sv
  tb/cells/ICGx1_ASAP7_75t_L.v tb/cells/AO22x1_ASAP7_75t_L.v
  tb/fakeregfile_64x64.v
  rtl/seille_eq_clock_gate.sv
  rtl/seille_eq_sram.sv
  rtl/seille_eq_kernel_rmw.sv
  rtl/seille_eq_kernel_store.sv
  rtl/seille_eq_history.sv
  rtl/seille_eq_update.sv
  rtl/seille_eq_storage.sv
  tests/unit/storage_tb.sv
)

record() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
    echo "storage_tb: $2 passed"
  else
    failed=$((failed + 1))
    echo "storage_tb: $2 FAILED, see $3"
  fi
}

# Build and run every test at the smallest, planned and largest tap count
for taps in 5 7 8; do
  echo "storage_tb: building with LINEAR_TAPS $taps"
  mkdir -p "$build"
  # Build the C++ without optimization, because every run takes under a second
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -GT=$taps \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module storage_tb -Mdir "$build/taps$taps" -o storage_tb "${sources[@]}" \
      > "$build/build_taps$taps.log" 2>&1; then
    record fail "build with LINEAR_TAPS $taps" "$build/build_taps$taps.log"
    continue
  fi
  for test in idle traffic update reset; do
    log="$build/taps${taps}_$test.log"
    if timeout 300 "$build/taps$taps/storage_tb" +test=$test > "$log" 2>&1 \
        && grep -q '^BENCH PASS' "$log" && ! grep -q '%Error' "$log"; then
      record pass "$test, LINEAR_TAPS $taps"
    else
      record fail "$test, LINEAR_TAPS $taps" "$log"
    fi
  done
done

# Check that the negative test fails on exactly one collision. The second run
# goes on past the first error to show that no other collision follows.
log="$build/taps7_collision.log"
full="$build/taps7_collision_full.log"
if [ -x "$build/taps7/storage_tb" ]; then
  timeout 60 "$build/taps7/storage_tb" +test=collision > "$log" 2>&1
  status=$?
  timeout 60 "$build/taps7/storage_tb" +test=collision +verilator+error+limit+100 > "$full" 2>&1
  count=$(grep -c 'read and written in one cycle' "$full")
  if [ $status -ne 0 ] && grep -q 'read and written in one cycle' "$log" && [ "$count" -eq 1 ]; then
    record pass "collision, expected to fail, failed on one collision"
  else
    record fail "collision, expected to fail (exit $status, $count collisions)" "$log"
  fi
else
  record fail "collision, no bench built" "$build"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
