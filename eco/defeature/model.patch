diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -182,7 +182,7 @@
         model = UocModel()
         self.fill(model, address(1, 1))
         model.write(0x004, 0xFFFFFFFF)
-        self.assertEqual(model.read(0x004), (1, False))
+        self.assertEqual(model.read(0x004), (7, False))
         self.assertFalse(self.lookup(model, address(1, 1)))
         model.write(0x004, 0)
         self.assertTrue(self.lookup(model, address(1, 1)))
@@ -251,5 +251,66 @@
         self.assertEqual(model.read(0x028), (6, False))
 
 
+class Defeature(unittest.TestCase):
+    def setUp(self):
+        self.ops = [
+            zero(RCX, SIZE_64),
+            mov(R8, RCX, SIZE_32),
+            mov(R9, RBX, SIZE_64),
+            alu(ADD, R10, R8, R9, flags=True),
+            0, 0, 0, 0,
+        ]
+        self.model = UocModel()
+        self.line = make_line(address(4, 1), 3, self.ops, 0)
+        self.model.edge(fill=self.line)
+
+    def delivered(self):
+        model = self.model
+        model.edge(lookup=address(4, 1))
+        result = model.edge(respond=True)
+        self.assertTrue(result.response[0])
+        return model.lines.pop().tagged
+
+    def test_bits_read_back_and_reset(self):
+        model = self.model
+        model.write(0x004, 0x6)
+        self.assertEqual(model.read(0x004), (6, False))
+        model.reset()
+        self.assertEqual(model.read(0x004), (0, False))
+
+    def test_moves_disabled(self):
+        self.model.write(0x004, 0x2)
+        tagged = self.delivered()
+        self.assertEqual([marks(op)[1] for op in tagged], [0] * 8)
+        self.assertEqual(marks(tagged[0]), (1, 0))
+        source_1 = (tagged[3] >> 64) & 0xFF
+        source_2 = (tagged[3] >> 72) & 0xFF
+        self.assertEqual((source_1 >> 6, source_1 & 0x3F), (PRODUCER, 1))
+        self.assertEqual((source_2 >> 6, source_2 & 0x3F), (PRODUCER, 2))
+
+    def test_zero_idioms_disabled(self):
+        self.model.write(0x004, 0x4)
+        tagged = self.delivered()
+        self.assertEqual([marks(op)[0] for op in tagged], [0] * 8)
+        source = (tagged[1] >> 64) & 0xFF
+        self.assertEqual((source >> 6, source & 0x3F), (PRODUCER, 0))
+        self.assertEqual(marks(tagged[1]), (0, 0))
+        self.assertEqual(marks(tagged[2]), (0, 1))
+
+    def test_stored_line_keeps_its_marks(self):
+        self.model.write(0x004, 0x6)
+        self.assertNotEqual(self.delivered(), self.line.tagged)
+        self.model.write(0x004, 0x0)
+        self.assertEqual(self.delivered(), self.line.tagged)
+        self.assertEqual(marks(self.line.tagged[1]), (0, 1))
+
+    def test_response_at_the_write_edge_sees_the_old_value(self):
+        model = self.model
+        model.edge(lookup=address(4, 1))
+        model.edge(respond=True)
+        model.write(0x004, 0x2)
+        self.assertEqual(model.lines.pop().tagged, self.line.tagged)
+
+
 if __name__ == "__main__":
     unittest.main()
diff -ruN a/model/uoc_model.py b/model/uoc_model.py
--- a/model/uoc_model.py
+++ b/model/uoc_model.py
@@ -1,5 +1,5 @@
 from collections import deque
-from dataclasses import dataclass, field
+from dataclasses import dataclass, field, replace
 
 # OP FORMAT
 MOV = 0x010
@@ -113,14 +113,16 @@
     return [op if slot <= last else 0 for slot, op in enumerate(ops)]
 
 
-def scan_line(ops, last):
+def scan_line(ops, last, zero_idioms=True, moves=True):
     """Tag every op of a line, slot by slot, as the dependence scan rules read.
 
-    Returns the eight 90-bit tagged ops and, for reference, the resolved
-    source tags with their depths.
+    zero_idioms or moves False scans the line as if the recognizers had set no
+    mark of that kind (CTRL bits 2 and 1). Returns the eight 90-bit tagged ops
+    and, for reference, the resolved source tags with their depths.
     """
     ops = clear_above_last(ops, last)
     marks = [recognize(op) for op in ops]
+    marks = [(zero and zero_idioms, move and moves) for zero, move in marks]
     resolved = [[None, None, None] for _ in ops]
     eliminated = [False] * len(ops)
 
@@ -265,6 +267,10 @@
 REGISTER_ID = 0x000
 REGISTER_CTRL = 0x004
 REGISTER_INVALIDATE = 0x008
+CTRL_LOOKUP_DISABLE = 0x1
+CTRL_MOVE_ELIM_DISABLE = 0x2
+CTRL_ZERO_IDIOM_DISABLE = 0x4
+CTRL_BITS = 0x7
 COUNTER_OFFSETS = {
     0x010: "rsp",
     0x014: "hit",
@@ -351,11 +357,17 @@
 
     def lookup(self, address):
         way = self.cache.find(address)
-        if way is None or self.ctrl & 1:
+        if way is None or self.ctrl & CTRL_LOOKUP_DISABLE:
             return False, None
         row = set_index(address)
         self.cache.touch(row, way)
-        return True, self.cache.lines[row][way]
+        line = self.cache.lines[row][way]
+        if self.ctrl & (CTRL_MOVE_ELIM_DISABLE | CTRL_ZERO_IDIOM_DISABLE):
+            tagged, _ = scan_line(line.ops, line.last,
+                                  zero_idioms=not self.ctrl & CTRL_ZERO_IDIOM_DISABLE,
+                                  moves=not self.ctrl & CTRL_MOVE_ELIM_DISABLE)
+            line = replace(line, tagged=tagged)
+        return True, line
 
     def fill(self, line):
         _, evicted = self.cache.write(line)
@@ -370,7 +382,7 @@
         if offset == REGISTER_ID:
             return ID_VALUE, False
         if offset == REGISTER_CTRL:
-            return self.ctrl & 1, False
+            return self.ctrl & CTRL_BITS, False
         if offset == REGISTER_INVALIDATE:
             return 0, False
         if offset in COUNTER_OFFSETS:
@@ -384,7 +396,7 @@
         if offset == REGISTER_ID:
             return False
         if offset == REGISTER_CTRL:
-            self.ctrl = data & 1
+            self.ctrl = data & CTRL_BITS
             return False
         if offset == REGISTER_INVALIDATE:
             if data & 1:
