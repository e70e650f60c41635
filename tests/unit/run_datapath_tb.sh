#!/bin/bash
# Datapath unit bench runs

set -u
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/unit/datapath}
jobs=${JOBS:-4}
passed=0
failed=0
mkdir -p "$build"

datapath=(
  rtl/seille_eq_pkg.sv
  tb/cells/ICGx1_ASAP7_75t_L.v tb/cells/AO22x1_ASAP7_75t_L.v
  rtl/seille_eq_clock_gate.sv
  rtl/seille_eq_capture.sv
  rtl/seille_eq_delay_line.sv
  rtl/seille_eq_complex_multiplier.sv
  rtl/seille_eq_product_generator.sv
  rtl/seille_eq_two_term_rounding.sv
  rtl/seille_eq_linear_unit.sv
  rtl/seille_eq_nonlinear_unit.sv
  rtl/seille_eq_merge_tree.sv
  rtl/seille_eq_slicer.sv
  rtl/seille_eq_datapath.sv
)

record() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
    echo "datapath benches: $2 passed"
  else
    failed=$((failed + 1))
    echo "datapath benches: $2 FAILED, see $3"
  fi
}

# Build one bench and run it once: name, top, parameters, sources
run_bench() {
  local name=$1
  local top=$2
  local parameters=$3
  shift 3
  echo "datapath benches: building $name"
  # Keep loops with more than 1000 statements rolled. Unrolled, the model's
  # two-term search is copied into every call and gives 30 MB of C++ per tap
  # count. At -O1 the C++ builds almost as fast as at -O0, and the slicer
  # bench then runs in seconds instead of a minute.
  if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --unroll-stmts 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" $parameters \
      --top-module "$top" -Mdir "$build/$name" -o "$top" "$@" > "$build/$name.build.log" 2>&1; then
    record fail "$name, build" "$build/$name.build.log"
    return
  fi
  if timeout 600 "$build/$name/$top" > "$build/$name.log" 2>&1 \
      && grep -q "^$top: PASS" "$build/$name.log" && ! grep -q '%Error' "$build/$name.log"; then
    record pass "$name"
  else
    record fail "$name" "$build/$name.log"
  fi
}

# Check the rounding on every kernel part and the slicer on chosen and random samples
run_bench two_term_rounding tb_two_term_rounding "" rtl/seille_eq_pkg.sv tb/cells/ICGx1_ASAP7_75t_L.v tb/cells/AO22x1_ASAP7_75t_L.v \
  rtl/seille_eq_clock_gate.sv rtl/seille_eq_two_term_rounding.sv rtl/seille_eq_nonlinear_unit.sv \
  tests/unit/tb_two_term_rounding.sv
run_bench slicer tb_slicer "" rtl/seille_eq_pkg.sv tb/cells/ICGx1_ASAP7_75t_L.v tb/cells/AO22x1_ASAP7_75t_L.v \
  rtl/seille_eq_clock_gate.sv rtl/seille_eq_slicer.sv tests/unit/tb_slicer.sv

# Run the datapath against its model at the smallest, planned and largest tap count
for taps in 5 7 8; do
  run_bench "datapath_taps$taps" tb_datapath "-GLINEAR_TAPS=$taps -GSEED=$taps" "${datapath[@]}" \
    tests/unit/tb_datapath.sv
done

# Open the output gate in reset, which the hold check must report
echo "datapath benches: running datapath_taps7 with the output gate open in reset"
fault_log="$build/gate_fault_taps7.log"
if timeout 600 "$build/datapath_taps7/tb_datapath" +out_gate_without_reset > "$fault_log" 2>&1 \
    && grep -q "^tb_datapath: output gate forced open in reset" "$fault_log" \
    && grep -q "^tb_datapath: FAIL at cycle [0-9]*: outputs changed without out_valid" "$fault_log" \
    && ! grep -q "^tb_datapath: PASS" "$fault_log"; then
  record pass gate_fault_taps7
else
  record fail gate_fault_taps7 "$fault_log"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
