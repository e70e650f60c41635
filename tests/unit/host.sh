#!/bin/bash
# Host block unit bench

set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/unit/host}
mkdir -p "$build"

sources=(
  rtl/seille_eq_pkg.sv
  rtl/seille_eq_sync.sv
  rtl/seille_eq_reset_sync.sv
  rtl/seille_eq_bridge_reset.sv
  rtl/seille_eq_bridge_fabric.sv
  rtl/seille_eq_bridge_core.sv
  rtl/seille_eq_ahb_slave.sv
  rtl/seille_eq_control.sv
  rtl/seille_eq_clock_gate.sv
  tb/cells/ICGx1_ASAP7_75t_L.v tb/cells/AO22x1_ASAP7_75t_L.v
  rtl/seille_eq_host.sv
  tests/unit/host_tb.sv
)

# Build once, with every signal open to the fault forces
echo "host bench: building"
verilator --binary --timing --timescale 1ns/1ps --public-flat-rw -Wno-fatal -Wno-lint -Wno-style \
  --top-module host_tb -Mdir "$build" -o host_tb -j 4 "${sources[@]}" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; echo "host bench: build failed"; exit 1; }

passed=0
failed=0

# Run the clean bench with a few seeds
for seed in 1 2 3 4; do
  log="$build/seed_$seed.log"
  if timeout 120 "$build/host_tb" +seed=$seed > "$log" 2>&1 && grep -qx "BENCH PASS" "$log" && ! grep -q "FAIL" "$log"; then
    echo "seed $seed: pass"
    passed=$((passed + 1))
  else
    echo "seed $seed: FAIL, see $log"
    failed=$((failed + 1))
  fi
done

# Each fault must be caught by the check named beside it, with seed 1 unless
# another is given
faults=(
  "rdata:read of"
  "error_shape:ERROR ended without its first cycle"
  "error_tail:ERROR not completed in its second cycle"
  "reset_ready:hreadyout low while hresetn is low"
  "reset_quiet:hresp high while hresetn is low"
  "quiet:IDLE, BUSY or unselected"
  "decode:illegal access"
  "illegal:answered ERROR outside a reset"
  "abort:written after it answered ERROR"
  "kernel_store:answered OKAY but not stored"
  "tag:never issued"
  "kernel_address:issued to"
  # A bridge half reset by its own domain alone shows as a replayed write or
  # as a response taken for the next transfer
  "replay:replayed\|answered OKAY but not stored"
  "early:access in the first cycle after a reset answered OKAY"
  "early_release+seed=2:taken while the core half was in reset"
  "hang:never finished"
  "stuck:bridge never became ready"
  "outputs:CTRL outputs"
  "outputs:STEP outputs"
  "outputs:profile table entry"
  "symbols:SYMBOLS read"
  "drop:drop pulses"
  "coverage:reset cases were not all reached"
  # With rst_early held low a short fabric reset leaves the slave in its old
  # data phase, which a shared bus shows in four ways
  "rst_early:first access after a fabric reset answered OKAY"
  "rst_early:first access after a fabric reset answered a one-cycle ERROR"
  "rst_early:write cut by a fabric reset"
  "rst_early:after the fall of hresetn"
  "late_stop:after the fall of hresetn"
  "launch:write cut by a fabric reset"
  "error_priority:first access after a fabric reset answered a one-cycle ERROR"
  "first_write:first access after a fabric reset took effect"
  "shared_coverage:shared-bus cases were not all reached"
  # The raw reset let through the bypass, as test_mode at 1 on one AO22 pin
  # would, ends each reset at its rise and misses pulses within a cycle
  "bypass_core:core reset missing"
  "bypass_fabric:fabric reset missing"
  "align_short:fabric reset acting"
  "reset_length_coverage:fabric reset length cases were not all reached"
  # Loading hrdata in the wait cycles instead of on the response shows at the
  # ports only outside the last cycle of a read
  "hrdata_enable:hrdata changed from .* without a response or fabric_rst"
  "hrdata_value:on a response edge"
  "hrdata_reset:in fabric_rst, not cleared"
  "watchdog:watchdog"
)
for entry in "${faults[@]}"; do
  fault="${entry%%:*}"
  pattern="${entry#*:}"
  seed=1
  if [[ "$fault" == *+seed=* ]]; then
    seed="${fault#*+seed=}"
    fault="${fault%%+*}"
  fi
  log="$build/fault_$fault.log"
  timeout 120 "$build/host_tb" +seed=$seed +fault=$fault > "$log" 2>&1 || true
  if grep -qx "BENCH FAIL" "$log" && grep -q "FAIL.*$pattern" "$log"; then
    echo "fault $fault: caught ($pattern)"
    passed=$((passed + 1))
  else
    echo "fault $fault: NOT caught ($pattern), see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
