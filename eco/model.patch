--- a/model/jd_model.py
+++ b/model/jd_model.py
@@ -21,8 +21,14 @@
     QAM64: (79,  8),
 }
 
+ADDRESS_ID              = 0x0000
 ADDRESS_SCRAMBLING_CODE = 0x0004
 ADDRESS_MODULATION      = 0x0008
+ADDRESS_DROP_COUNT      = 0x0010
+ADDRESS_LAG_COUNT       = 0x0014
+ADDRESS_SYMBOL_COUNT    = 0x0018
+
+ID_VALUE = 0x4A44_0101
 
 GAIN_SHIFT      = 24
 MAX_CROSS_LAG   = 15
@@ -284,6 +290,40 @@
     data:    int
 
 
+# ---------------------------------------------------------------
+# Event counters
+# ---------------------------------------------------------------
+@dataclass
+class Counter:
+    """DROP_COUNT, LAG_COUNT or SYMBOL_COUNT, one clk_core cycle at a time.
+
+    A read returns the count before the cycle and, like a write, clears it;
+    an event in the cycle of the clearing access is the first count of the
+    next period, so no event is lost between two reads.
+    """
+    width: int
+    saturate: bool
+    count: int = 0
+
+    def cycle(self, event, clear=False):
+        value = self.count
+        limit = (1 << self.width) - 1
+        if clear:
+            self.count = int(event)
+        elif event:
+            self.count = value + 1 if value < limit or not self.saturate else value
+            self.count &= limit
+        return value
+
+
+def counter_for(address):
+    if address == ADDRESS_SYMBOL_COUNT:
+        return Counter(32, saturate=False)
+    if address in (ADDRESS_DROP_COUNT, ADDRESS_LAG_COUNT):
+        return Counter(16, saturate=True)
+    raise ValueError(f"{address:#06x} is not a counter")
+
+
 @dataclass
 class SymbolResult:
     index:       int
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -384,6 +384,34 @@
 
 
 # ---------------------------------------------------------------
+# Registers
+# ---------------------------------------------------------------
+def test_counter_clear_on_read():
+    """Reads sum to every event, an event in a read's cycle included."""
+    rng = np.random.default_rng(5)
+    counter = jd_model.counter_for(jd_model.ADDRESS_SYMBOL_COUNT)
+    events = rng.integers(0, 2, size=400).astype(bool)
+    reads = rng.integers(0, 5, size=400) == 0
+    total = 0
+    for event, read in zip(events, reads):
+        value = counter.cycle(event, clear=read)
+        if read:
+            total += value
+    total += counter.cycle(False, clear=True)
+    assert total == int(events.sum())
+    assert counter.count == 0
+
+    counter = jd_model.counter_for(jd_model.ADDRESS_LAG_COUNT)
+    counter.cycle(True)
+    assert counter.cycle(True, clear=True) == 1
+    assert counter.count == 1
+    counter.count = 0xFFFF
+    counter.cycle(True)
+    assert counter.count == 0xFFFF
+    assert jd_model.ID_VALUE == 0x4A44_0101
+
+
+# ---------------------------------------------------------------
 # Plain run
 # ---------------------------------------------------------------
 if __name__ == "__main__":
--- a/model/README.rst
+++ b/model/README.rst
@@ -61,6 +61,9 @@
   before the first word of its frame's first symbol, whether that first
   symbol is stored or abandoned. The test cases send updates and writes early
   enough for this to hold.
+- DROP_COUNT, LAG_COUNT and SYMBOL_COUNT clear on a read as on a write, and
+  an event in the cycle of the clearing access counts 1 in the next period
+  (``Counter``). ID reads 4A440101.
 
 Case files
 ----------
