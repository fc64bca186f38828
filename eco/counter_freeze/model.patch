diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -182,7 +182,7 @@
         model = UocModel()
         self.fill(model, address(1, 1))
         model.write(0x004, 0xFFFFFFFF)
-        self.assertEqual(model.read(0x004), (7, False))
+        self.assertEqual(model.read(0x004), (0xF, False))
         self.assertFalse(self.lookup(model, address(1, 1)))
         model.write(0x004, 0)
         self.assertTrue(self.lookup(model, address(1, 1)))
@@ -193,7 +193,7 @@
         self.assertEqual(model.read(0x008), (0, False))
         self.assertEqual(model.read(0x00C), (0, True))
         self.assertTrue(model.write(0x104, 1))
-        self.assertEqual(model.read(0x001), (0x554F4301, False))
+        self.assertEqual(model.read(0x001), (0x554F4302, False))
 
 
 class Ordering(unittest.TestCase):
@@ -312,5 +312,96 @@
         self.assertEqual(model.lines.pop().tagged, self.line.tagged)
 
 
+COUNTERS = (0x010, 0x014, 0x018, 0x01C, 0x020, 0x024, 0x028)
+
+
+class CounterFreeze(unittest.TestCase):
+    def setUp(self):
+        self.model = UocModel()
+        for tag in range(1, 9):
+            self.model.edge(fill=line(address(6, tag), last=tag - 1, seed=tag))
+        self.new_tag = 100
+
+    def counters(self):
+        return [self.model.read(offset)[0] for offset in COUNTERS]
+
+    def traffic(self):
+        """Every kind of event: a hit delivered, a miss, an eviction and a flush."""
+        model = self.model
+        model.edge(lookup=address(6, 3))
+        model.edge(respond=True, lookup=address(6, 99))
+        model.edge(respond=True, transfer=True)
+        model.edge(fill=line(address(6, self.new_tag)))
+        model.edge(flush=True)
+        self.new_tag += 1
+
+    def test_id_and_ctrl_read_back(self):
+        model = self.model
+        self.assertEqual(model.read(0x000), (0x554F4302, False))
+        for value in range(16):
+            model.write(0x004, 0xABCDE0 << 4 | value)
+            self.assertEqual(model.read(0x004), (value, False))
+
+    def test_frozen_counters_hold_and_traffic_goes_on(self):
+        model = self.model
+        self.traffic()
+        before = self.counters()
+        self.assertEqual(before, [2, 1, 9, 1, 1, 1, 3])
+        model.write(0x004, 0x8)
+        self.traffic()
+        self.assertEqual(self.counters(), before)
+        self.assertIsNotNone(model.cache.find(address(6, 101)))
+        model.edge(lookup=address(6, 3))
+        self.assertEqual(model.edge(respond=True).response, (True, address(6, 3)))
+        model.edge(transfer=True)
+        model.write(0x004, 0x0)
+        self.traffic()
+        self.assertEqual(self.counters(), [value + step for value, step in zip(before, [2, 1, 1, 1, 1, 1, 3])])
+
+    def test_event_at_the_write_edge_follows_the_old_bit(self):
+        model = self.model
+        model.edge(lookup=address(6, 2))
+        model.edge(respond=True)
+        model.write(0x004, 0x8)
+        model.edge(transfer=True)
+        self.assertEqual(self.counters()[0:2], [1, 1])
+        self.assertEqual(self.counters()[5:7], [0, 0])
+        model.edge(flush=True)
+        model.write(0x004, 0x0)
+        model.edge(flush=True)
+        self.assertEqual(self.counters()[4], 1)
+
+    def test_op_count_follows_line_count(self):
+        model = self.model
+        for tag, freeze in ((4, 0x8), (6, 0x0)):
+            model.write(0x004, freeze)
+            model.edge(lookup=address(6, tag))
+            model.edge(respond=True)
+            model.edge(transfer=True)
+        self.assertEqual(self.counters()[5:7], [1, 6])
+
+    def test_counter_written_while_frozen(self):
+        model = self.model
+        model.write(0x004, 0x8)
+        for offset in COUNTERS:
+            model.write(offset, 0xFFFFFFFF - offset)
+        self.traffic()
+        self.assertEqual(self.counters(), [0xFFFFFFFF - offset for offset in COUNTERS])
+        model.write(0x004, 0x0)
+        self.traffic()
+        self.assertEqual(self.counters(), [(0xFFFFFFFF - offset + step) & 0xFFFFFFFF
+                                           for offset, step in zip(COUNTERS, [2, 1, 1, 1, 1, 1, 3])])
+
+    def test_core_reset_clears_the_bit(self):
+        model = self.model
+        model.write(0x004, 0xE)
+        self.traffic()
+        model.reset()
+        self.assertEqual(model.read(0x004), (0, False))
+        self.assertEqual(self.counters(), [0] * 7)
+        model.edge(flush=True)
+        self.assertEqual(model.read(0x020), (1, False))
+
+
 if __name__ == "__main__":
     unittest.main()
diff -ruN a/model/uoc_model.py b/model/uoc_model.py
--- a/model/uoc_model.py
+++ b/model/uoc_model.py
@@ -263,14 +263,15 @@
 
 
 # REGISTERS
-ID_VALUE = 0x554F4301
+ID_VALUE = 0x554F4302
 REGISTER_ID = 0x000
 REGISTER_CTRL = 0x004
 REGISTER_INVALIDATE = 0x008
 CTRL_LOOKUP_DISABLE = 0x1
 CTRL_MOVE_ELIM_DISABLE = 0x2
 CTRL_ZERO_IDIOM_DISABLE = 0x4
-CTRL_BITS = 0x7
+CTRL_COUNT_FREEZE = 0x8
+CTRL_BITS = 0xF
 COUNTER_OFFSETS = {
     0x010: "rsp",
     0x014: "hit",
@@ -308,7 +309,11 @@
         self.pending = deque()
         self.lines = deque()
 
+    # An event is counted at the edge() call in which it happens, and a write made after
+    # that call is performed at the same edge, so the event sees the old COUNT_FREEZE.
     def count(self, name, amount=1):
+        if self.ctrl & CTRL_COUNT_FREEZE:
+            return
         self.counters[name] = (self.counters[name] + amount) & MASK32
 
     # PORT EDGE
