--- a/model/case_rails.py
+++ b/model/case_rails.py
@@ -0,0 +1,60 @@
+#!/usr/bin/env python3
+# Rails in the testbench's case files
+
+import os
+import pathlib
+import sys
+
+os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
+os.environ.setdefault("OMP_NUM_THREADS", "1")
+
+import gen_cases
+import seille_model
+
+# The cases of the testbench's runs
+CASES = ("workload", "readback", "adaptation", "profile_switch", "resets", "host_writes", "drops",
+         "gaps", "rounding", "kernel_map")
+
+counts = {"clamped": 0, "exact": 0}
+model_merge = seille_model.merge
+
+
+# Count the parts that the model clamps, and those that round exactly onto a rail
+def counting_merge(partials):
+    for k in range(2):
+        rounded = (sum(p[k] for p in partials) + 4) >> 3
+        if not -8192 <= rounded <= 8191:
+            counts["clamped"] += 1
+        elif rounded in (-8192, 8191):
+            counts["exact"] += 1
+    return model_merge(partials)
+
+
+def committed_words(path):
+    return [int(line, 16) for line in path.read_text().split("\n")
+            if line.strip() and not line.startswith("//")]
+
+
+def main():
+    root = pathlib.Path(sys.argv[1])
+    seille_model.merge = counting_merge
+    failed = 0
+    for name in CASES:
+        print(f"case {name}", flush=True)
+        counts["clamped"] = 0
+        counts["exact"] = 0
+        case = gen_cases.CASES[name]()
+
+        # Check that the committed outputs are the model's, with no part exactly on a rail
+        same = committed_words(root / name / "expected.hex") == case.expected
+        passed = same and counts["exact"] == 0
+        failed += not passed
+        print(f"{'PASS' if passed else 'FAIL'} {name}: {counts['clamped']} parts clamped, "
+              f"{counts['exact']} exactly on a rail, expected.hex "
+              f"{'equal to' if same else 'unlike'} the model's outputs", flush=True)
+    print(f"{len(CASES) - failed} passed, {failed} failed")
+    return 1 if failed else 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
--- a/model/seille_model.py
+++ b/model/seille_model.py
@@ -53,7 +53,7 @@
 REG_SYMBOLS = 0x0010
 REG_PROFILE0 = 0x0040
 KERNEL_BASE = 0x1000
-ID_BASE = 0x5E1E0100
+ID_BASE = 0x5E1E0200
 
 CTRL_RESET = 0x00000001
 STEP_RESET = 0x00000F0F
@@ -190,6 +190,15 @@
     return saturate((total_i + 4) >> 3, 14), saturate((total_q + 4) >> 3, 14)
 
 
+def merge_clamps(partials):
+    """True when merge() saturates the I or the Q part of an output."""
+    for k in range(2):
+        rounded = (sum(p[k] for p in partials) + 4) >> 3
+        if not -8192 <= rounded <= 8191:
+            return True
+    return False
+
+
 def level(index, shift):
     return (2 * index + 1) << shift
 
@@ -238,6 +247,7 @@
     decisions: tuple
     errors: tuple
     adapted: bool
+    clipped: bool
     kernel_sram: int
     defined: bool
 
@@ -275,6 +285,7 @@
         self.step_nonlinear = (STEP_RESET >> 8) & 0xF
         self.update_steps = (self.step_linear, self.step_nonlinear)
         self.drop = 0
+        self.clip = 0
         self.adapting = 0
         self.count = 0
         self.power = 0
@@ -343,8 +354,10 @@
             if write:
                 if data & 1:
                     self.drop = 0
+                if data & 4:
+                    self.clip = 0
                 return True, 0
-            return True, self.drop | (self.adapting << 1)
+            return True, self.drop | (self.adapting << 1) | (self.clip << 2)
         if address == REG_SYMBOLS:
             return True, 0 if write else self.count & 0xFFFFFFFF
         if REG_PROFILE0 <= address < REG_PROFILE0 + 4 * PROFILES:
@@ -418,6 +431,7 @@
         # Filter with the kernels before this symbol's update
         words = self.kernels[profile]
         outputs = []
+        clipped = False
         for output in range(2):
             partials = []
             for k in range(self.taps):
@@ -431,6 +445,7 @@
                     terms[2 * k], rounded_kernel(words[slot]),
                     terms[2 * k + 1], rounded_kernel(words[slot + 1])))
             outputs.append(merge(partials))
+            clipped = clipped or merge_clamps(partials)
 
         # Slice both outputs
         decisions = []
@@ -493,10 +508,12 @@
         self.run += 1
         self.run_profile = profile
         self.adapting = int(allowed)
+        if clipped:
+            self.clip = 1
 
         outputs = tuple(outputs)
         self.trace = SymbolTrace(
             index=n, profile=profile, freeze=freeze, outputs=outputs,
             decisions=tuple(decisions), errors=tuple(errors), adapted=allowed,
-            kernel_sram=sram, defined=self.settled >= max(self.taps, 4))
+            clipped=clipped, kernel_sram=sram, defined=self.settled >= max(self.taps, 4))
         return outputs
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -216,9 +216,9 @@
 def test_registers():
     for taps in (5, 7, 8):
         model = sm.SeilleEq(taps)
-        assert model.read_reg(sm.REG_ID) == 0x5E1E0100 | taps
+        assert model.read_reg(sm.REG_ID) == 0x5E1E0200 | taps
     model = sm.SeilleEq()
-    assert model.read_reg(sm.REG_ID) == 0x5E1E0100 | sm.LINEAR_TAPS
+    assert model.read_reg(sm.REG_ID) == 0x5E1E0200 | sm.LINEAR_TAPS
     assert model.read_reg(sm.REG_CTRL) == 0x00000001
     assert model.read_reg(sm.REG_STEP) == 0x00000F0F
     assert model.read_reg(sm.REG_STATUS) == 0
@@ -236,7 +236,7 @@
     assert model.read_reg(sm.REG_PROFILE0 + 12) == 0xF07
     model.write_reg(sm.REG_ID, 0)
     model.write_reg(sm.REG_SYMBOLS, 5)
-    assert model.read_reg(sm.REG_ID) == 0x5E1E0100 | sm.LINEAR_TAPS and model.read_reg(sm.REG_SYMBOLS) == 0
+    assert model.read_reg(sm.REG_ID) == 0x5E1E0200 | sm.LINEAR_TAPS and model.read_reg(sm.REG_SYMBOLS) == 0
 
     # Check the decode
     for address in (0x0014, 0x003C, 0x0080, 0x00FC, 0x0100, 0x0FFC, 0x2000, 0xFFFC, 0x0002, 0x1001):
@@ -457,6 +457,36 @@
     assert checked == 28
 
 
+def test_clipped_outputs():
+    # One linear tap per output, at the gains that put each rail just inside or just out
+    cases = ((16390, 2047, 8191, False), (16392, 2047, 8191, True),
+             (16384, -2048, -8192, False), (16386, -2048, -8192, True))
+    for output in range(2):
+        for part in range(2):
+            for gain, level, rail, clipped in cases:
+                model = sm.SeilleEq()
+                model.write_kernel(0, 3 * output, sm.pack(gain, 0))
+                x = [(0, 0), (0, 0)]
+                x[output] = (level, 0) if part == 0 else (0, level)
+                y = model.symbol(*x)
+                assert y[output][part] == rail and y[output][1 - part] == 0
+                assert y[1 - output] == (0, 0)
+                assert model.trace.clipped == clipped
+                assert model.read_reg(sm.REG_STATUS) == int(clipped) << 2
+
+    # Check that only a write of 1 to bit 2 or a core reset clears the bit
+    model.write_reg(sm.REG_STATUS, 0xFFFFFFFB)
+    assert model.read_reg(sm.REG_STATUS) == 4
+    model.symbol((0, 0), (0, 0))
+    assert model.read_reg(sm.REG_STATUS) == 4
+    model.write_reg(sm.REG_STATUS, 4)
+    assert model.read_reg(sm.REG_STATUS) == 0
+    model.symbol((0, 0), (0, -2048))
+    assert model.read_reg(sm.REG_STATUS) == 4
+    model.core_reset()
+    assert model.read_reg(sm.REG_STATUS) == 0
+
+
 def test_core_reset():
     reference = sm.SeilleEq()
     model = sm.SeilleEq()
@@ -553,6 +583,7 @@
     test_kernel_map,
     test_hold_off_and_schedule,
     test_update_arithmetic,
+    test_clipped_outputs,
     test_core_reset,
     test_dropped_samples,
     test_adaptation,
