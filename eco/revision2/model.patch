diff -ruN a/model/dpe_model.py b/model/dpe_model.py
--- a/model/dpe_model.py
+++ b/model/dpe_model.py
@@ -8,8 +8,11 @@
 OUTPUT_SAT = 1 << 2
 TABLE_DROP = 1 << 3
 MARKER_ERR = 1 << 4
+INPUT_HELD = 1 << 5
 IDLE = 1 << 0
 
+ID = {1: 0x44504501, 2: 0x44504502}
+
 
 def signed(value, bits):
     value &= (1 << bits) - 1
@@ -261,3 +264,16 @@
     if coefficients is None:
         coefficients = [0x8000] * POINTS
     return standard_twiddles() + window_words(coefficients)
+
+
+# STATUS.INPUT_HELD of revision 2, cycle by cycle
+
+def input_held(cycles, held=False):
+    """The bit after each core_clk edge, from (offered, slot_open, clearing, in_reset) at that edge.
+
+    A set and a clear in the same edge leave the bit set."""
+    after = []
+    for offered, slot_open, clearing, in_reset in cycles:
+        held = not in_reset and ((offered and not slot_open) or (held and not clearing))
+        after.append(held)
+    return after
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -106,6 +106,36 @@
     assert model.run_stream(broken, TABLE)[2] == model.MARKER_ERR
 
 
+def test_identity():
+    assert model.ID == {1: 0x44504501, 2: 0x44504502}
+    assert model.INPUT_HELD == 0x20
+
+
+def held(*cycles):
+    """Cycles written as strings of the letters o (offered), s (slot open), c (clearing) and r (in reset)."""
+    return [int(bit) for bit in model.input_held([tuple(letter in cycle for letter in "oscr") for cycle in cycles])]
+
+
+def test_input_held_set_and_kept():
+    assert held("os", "o", "", "s", "") == [0, 1, 1, 1, 1]
+
+
+def test_input_held_needs_a_word_offered():
+    assert held("", "s", "os", "c") == [0, 0, 0, 0]
+
+
+def test_input_held_cleared_by_a_write():
+    assert held("o", "c", "", "o", "", "sc") == [1, 0, 0, 1, 1, 0]
+
+
+def test_input_held_set_wins_over_clear():
+    assert held("o", "oc", "c", "oc", "") == [1, 1, 0, 1, 1]
+
+
+def test_input_held_core_reset():
+    assert held("o", "or", "r", "", "o") == [1, 0, 0, 0, 1]
+
+
 @pytest.mark.parametrize("arguments", [[], ["--self-test"]])
 def test_check_mapping(arguments):
     result = subprocess.run([sys.executable, os.path.join(HERE, "check_mapping.py")] + arguments, capture_output=True, text=True)
