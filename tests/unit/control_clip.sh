#!/bin/bash
# STATUS clip unit bench on the rev C1 control block

set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/unit/control_clip}
mkdir -p "$build"

# Make the patched copy
echo "clip bench: patching the sources"
make --no-print-directory revc1-sources > "$build/sources.log" 2>&1 \
  || { cat "$build/sources.log"; echo "clip bench: the patched copy could not be made"; exit 1; }
patched=build/revc1/src
for file in rtl/seille_eq_pkg.sv rtl/seille_eq_clock_gate.sv rtl/seille_eq_control.sv tb/cells/ICGx1_ASAP7_75t_L.v; do
  test -f "$patched/$file" || { echo "clip bench: $patched/$file is missing"; exit 1; }
done

# Copy the patched files, so that a later patch run cannot change them under the build
rm -rf "$build/clean" "$build/swapped"
mkdir -p "$build/clean" "$build/swapped"
cp "$patched/rtl/seille_eq_pkg.sv" "$patched/rtl/seille_eq_clock_gate.sv" "$patched/rtl/seille_eq_control.sv" \
  "$patched/tb/cells/ICGx1_ASAP7_75t_L.v" "$build/clean/"
cp "$build"/clean/* "$build/swapped/"

# Let the clearing write win over a clip in its own cycle
set_line='    end else if (clip_set) begin'
if [ "$(grep -cxF "$set_line" "$build/clean/seille_eq_control.sv")" -ne 1 ]; then
  echo "clip bench: the set line of clip is not found exactly once in the patched control block"
  exit 1
fi
sed -i "s/^$set_line\$/    end else if (clip_set \&\& !(register_write \&\& select_status \&\& wdata[2])) begin/" \
  "$build/swapped/seille_eq_control.sv"
if diff -q "$build/clean/seille_eq_control.sv" "$build/swapped/seille_eq_control.sv" > /dev/null; then
  echo "clip bench: the swapped copy is unchanged"
  exit 1
fi

build_bench() {
  local flavour=$1
  local folder="$build/$flavour"
  echo "clip bench: building the $flavour control block"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module control_clip_tb -Mdir "$folder/objects" -o control_clip_tb -j 2 \
    "$folder/seille_eq_pkg.sv" "$folder/ICGx1_ASAP7_75t_L.v" "$folder/seille_eq_clock_gate.sv" \
    "$folder/seille_eq_control.sv" tests/unit/control_clip_tb.sv > "$folder/build.log" 2>&1 \
    || { cat "$folder/build.log"; echo "clip bench: $flavour build failed"; exit 1; }
}

# Build both copies at once
build_bench clean &
clean_build=$!
build_bench swapped &
swapped_build=$!
wait $clean_build
wait $swapped_build

failed=0

# Run the patched block, which must pass
log="$build/clean/run.log"
timeout 60 "$build/clean/objects/control_clip_tb" > "$log" 2>&1 || true
grep -v '^- ' "$log" | sed 's/^/  /' || true
if grep -qx "BENCH PASS" "$log" && ! grep -q "FAIL" "$log"; then
  echo "clean run: pass"
else
  echo "clean run: FAIL, see $log"
  failed=1
fi

# Run the swapped block, which must fail at the same-cycle case alone
log="$build/swapped/run.log"
timeout 60 "$build/swapped/objects/control_clip_tb" > "$log" 2>&1 || true
grep "FAIL" "$log" | sed 's/^/  /' || true
others=$(grep "^FAIL " "$log" | grep -vc "^FAIL \[clear meets clip\] " || true)
if grep -qx "BENCH FAIL" "$log" && grep -q "^FAIL \[clear meets clip\] " "$log" && [ "$others" -eq 0 ]; then
  echo "swapped run: failed as expected (clear meets clip)"
else
  echo "swapped run: NOT caught as expected (clear meets clip), see $log"
  failed=1
fi

[ "$failed" -eq 0 ] && echo "clip bench: pass" || { echo "clip bench: FAIL"; exit 1; }
