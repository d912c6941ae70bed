--- a/model/fme_model.py
+++ b/model/fme_model.py
@@ -32,6 +32,15 @@
 OUTPUT_BEATS = 20
 CLASS_COUNT = 56
 
+# Register map of release 1.2
+REVISION = 1
+ID_BASE = 0x464D05
+STATUS_CORE_RESET = 1 << 1
+STATUS_SATURATED = 1 << 2
+STATUS_DONE = 1 << 3
+STATUS_FRAMING = 1 << 4
+STATUS_ILLEGAL_OP = 1 << 5
+
 
 def to_signed(value, bits):
     value &= (1 << bits) - 1
@@ -463,6 +472,48 @@
         return sum(sum(row) for row in self.saturated)
 
 
+def register_map_id(lanes):
+    """ID register: LANES in bits 7:0, the same in every release."""
+    return (ID_BASE << 8) | (lanes & 255)
+
+
+def status_revision(revision=REVISION):
+    """STATUS bits 31:28: the map revision, 0 before release 1.2."""
+    return (revision & 15) << 28
+
+
+def undefined_op(op):
+    """OP 6 to 15 completes at once and sets ILLEGAL_OP."""
+    return op not in (OP_LOAD,) + OPERATORS
+
+
+def completion_flags(op, revision=REVISION):
+    """STATUS flags set when a descriptor completes, apart from SATURATED and FRAMING."""
+    flags = STATUS_DONE
+    if revision >= 1 and undefined_op(op):
+        flags |= STATUS_ILLEGAL_OP
+    return flags
+
+
+def flag_mask(revision=REVISION):
+    """STATUS flags (RW1C) and their IRQ_ENABLE bits."""
+    mask = STATUS_CORE_RESET | STATUS_SATURATED | STATUS_DONE | STATUS_FRAMING
+    if revision >= 1:
+        mask |= STATUS_ILLEGAL_OP
+    return mask
+
+
+def interrupt(status, enable, revision=REVISION):
+    """Level of axil_irq."""
+    return bool(status & enable & flag_mask(revision))
+
+
+def status_after_write(status, data, set_flags, revision=REVISION):
+    """Flags after a STATUS write of data in the cycle that sets set_flags; a set wins."""
+    mask = flag_mask(revision)
+    return ((status & ~(data & mask)) | (set_flags & mask)) & mask
+
+
 def translations(op):
     """Translations a descriptor issues (BATCHES)."""
     return {OP_P2M: 8, OP_M2M: 8, OP_M2L: 189, OP_L2L: 1, OP_L2P: 8}.get(op, 0)
@@ -537,6 +588,7 @@
         self.batches = 0
         self.saturated = False
         self.framing = False
+        self.illegal_op = False
 
     def _take(self, stream, beats):
         """The next input transfer of the given length, checking in_last."""
@@ -565,6 +617,8 @@
                 self.transfers.append(result)
                 self.batches += translations(desc.op)
                 self.saturated |= result.saturated_count > 0
+            elif undefined_op(desc.op):
+                self.illegal_op = True
             self.completed += 1
         remaining = list(stream)
         return remaining
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -356,6 +356,60 @@
 
 
 # ----------------------------------------------------------------------------
+# Register map of release 1.2
+# ----------------------------------------------------------------------------
+
+class RegisterMap(unittest.TestCase):
+
+    def test_id_values(self):
+        self.assertEqual(model.register_map_id(5), 0x464D0505)
+        self.assertEqual(model.register_map_id(2), 0x464D0502)
+
+    def test_revision_in_status(self):
+        self.assertEqual(model.status_revision(), 0x10000000)
+        self.assertEqual(model.status_revision(0), 0)
+        flags = model.STATUS_CORE_RESET | model.STATUS_SATURATED | model.STATUS_DONE
+        flags |= model.STATUS_FRAMING | model.STATUS_ILLEGAL_OP
+        self.assertEqual(model.status_revision() & (flags | 0xF01), 0)
+
+    def test_undefined_codes(self):
+        self.assertEqual([op for op in range(16) if model.undefined_op(op)], list(range(6, 16)))
+
+    def test_completion_flags(self):
+        for op in range(16):
+            flags = model.completion_flags(op)
+            self.assertEqual(flags & model.STATUS_DONE, model.STATUS_DONE)
+            self.assertEqual(bool(flags & model.STATUS_ILLEGAL_OP), op >= 6)
+            self.assertEqual(model.completion_flags(op, revision=0), model.STATUS_DONE)
+
+    def test_interrupt(self):
+        self.assertTrue(model.interrupt(model.STATUS_ILLEGAL_OP, 0x20))
+        self.assertFalse(model.interrupt(model.STATUS_ILLEGAL_OP, 0x1E))
+        self.assertFalse(model.interrupt(model.STATUS_ILLEGAL_OP, 0x20, revision=0))
+        self.assertFalse(model.interrupt(0x1E, 0x21))
+        for bit in range(1, 5):
+            self.assertTrue(model.interrupt(1 << bit, 1 << bit))
+
+    def test_clear_and_set(self):
+        flags = model.STATUS_ILLEGAL_OP | model.STATUS_DONE
+        self.assertEqual(model.status_after_write(flags, 0, 0), flags)
+        self.assertEqual(model.status_after_write(flags, 0xFFFFFFDF, 0), model.STATUS_ILLEGAL_OP)
+        self.assertEqual(model.status_after_write(flags, 0x20, 0), model.STATUS_DONE)
+        self.assertEqual(model.status_after_write(flags, 0x28, model.STATUS_ILLEGAL_OP | model.STATUS_DONE), flags)
+
+    def test_engine_flag(self):
+        engine = model.Engine(5)
+        engine.run([model.descriptor(model.OP_LOAD, count=0), model.descriptor(model.OP_LOAD, count=300)], [])
+        self.assertFalse(engine.illegal_op)
+        self.assertEqual(engine.completed, 2)
+        for op in range(6, 16):
+            engine = model.Engine(5)
+            engine.run([model.descriptor(op, level=op, target=op % 4)], [])
+            self.assertTrue(engine.illegal_op)
+            self.assertEqual((engine.completed, engine.batches, len(engine.transfers)), (1, 0, 0))
+
+
+# ----------------------------------------------------------------------------
 # Generated operators
 # ----------------------------------------------------------------------------
 
