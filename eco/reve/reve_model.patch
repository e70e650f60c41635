--- a/model/seille_model.py
+++ b/model/seille_model.py
@@ -56,7 +56,7 @@
 REG_MSE1 = 0x0018
 REG_PROFILE0 = 0x0040
 KERNEL_BASE = 0x1000
-ID_BASE = 0x5E1E0300
+ID_BASE = 0x5E1E0400
 
 CTRL_RESET = 0x00000001
 STEP_RESET = 0x00000F0F
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -216,9 +216,9 @@
 def test_registers():
     for taps in (5, 7, 8):
         model = sm.SeilleEq(taps)
-        assert model.read_reg(sm.REG_ID) == 0x5E1E0300 | taps
+        assert model.read_reg(sm.REG_ID) == 0x5E1E0400 | taps
     model = sm.SeilleEq()
-    assert model.read_reg(sm.REG_ID) == 0x5E1E0300 | sm.LINEAR_TAPS
+    assert model.read_reg(sm.REG_ID) == 0x5E1E0400 | sm.LINEAR_TAPS
     assert model.read_reg(sm.REG_CTRL) == 0x00000001
     assert model.read_reg(sm.REG_STEP) == 0x00000F0F
     assert model.read_reg(sm.REG_STATUS) == 0
@@ -236,7 +236,7 @@
     assert model.read_reg(sm.REG_PROFILE0 + 12) == 0xF07
     model.write_reg(sm.REG_ID, 0)
     model.write_reg(sm.REG_SYMBOLS, 5)
-    assert model.read_reg(sm.REG_ID) == 0x5E1E0300 | sm.LINEAR_TAPS and model.read_reg(sm.REG_SYMBOLS) == 0
+    assert model.read_reg(sm.REG_ID) == 0x5E1E0400 | sm.LINEAR_TAPS and model.read_reg(sm.REG_SYMBOLS) == 0
 
     # Check the decode
     for address in (0x001C, 0x003C, 0x0080, 0x00FC, 0x0100, 0x0FFC, 0x2000, 0xFFFC, 0x0002, 0x1001):
