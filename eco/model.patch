--- a/model/bsd_model.py
+++ b/model/bsd_model.py
@@ -23,6 +23,28 @@
     "bytes_out",
 )
 
+COUNTER_LIMIT = 0xFFFFFFFF
+
+# Error counters that stop at COUNTER_LIMIT from metal revision 1 (B1) on
+STOPPING_COUNTERS = (
+    "streams_failed",
+    "block_crc_errors",
+    "stream_crc_errors",
+    "decode_errors",
+    "format_errors",
+)
+
+# IRQ_STATUS bit of each counted event
+IRQ_BITS = {
+    "streams_ok": 0,
+    "streams_failed": 1,
+    "block_crc_errors": 2,
+    "stream_crc_errors": 3,
+    "decode_errors": 4,
+    "format_errors": 5,
+}
+STOPPED_BIT = 6
+
 # lane error codes
 HEADER_FIELD = 1
 TABLE_COUNT = 2
@@ -423,18 +445,52 @@
 
 
 class Model:
-    """Runs packets through the decoder and keeps the counters as the hardware does."""
+    """Runs packets through the decoder and keeps the counters and interrupt
+    registers as the hardware does.
 
-    def __init__(self):
-        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
+    With metal_revision=1 (B1) the five error counters stop at 0xFFFFFFFF,
+    and IRQ_STATUS bit 6 is set by the event that takes one of them there.
+    A failed stream that finds STREAMS_FAILED stopped is counted by neither
+    stream counter, but it still sets bit 1.
+    """
+
+    def __init__(self, metal_revision=0):
+        self.metal_revision = metal_revision
+        self.irq_mask = 0x7F if metal_revision >= 1 else 0x3F
+        self.irq_enable = 0
+        self.core_reset()
         self.symbols = 0
         self.results = []
 
+    def core_reset(self):
+        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
+        self.irq_status = 0
+
+    def bus_reset(self):
+        self.irq_enable = 0
+
+    def write_irq_enable(self, value):
+        self.irq_enable = value & self.irq_mask
+
+    def clear_irq(self, value):
+        self.irq_status &= ~value
+
+    @property
+    def irq(self):
+        return bool(self.irq_status & self.irq_enable)
+
     def run(self, packet):
         result = decode_stream(packet)
         for name in COUNTER_NAMES:
-            self.counters[name] += result.counters[name]
-        self.counters["bytes_out"] &= 0xFFFFFFFF
+            events = result.counters[name]
+            value = self.counters[name] + events
+            if self.metal_revision >= 1 and name in STOPPING_COUNTERS:
+                if self.counters[name] < COUNTER_LIMIT <= value:
+                    self.irq_status |= 1 << STOPPED_BIT
+                value = min(value, COUNTER_LIMIT)
+            self.counters[name] = value & COUNTER_LIMIT
+            if events and name in IRQ_BITS:
+                self.irq_status |= 1 << IRQ_BITS[name]
         self.symbols += result.symbols
         self.results.append(result)
         return result
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -212,6 +212,150 @@
             self.assertEqual(result.counters["decode_errors"], 1)
 
 
+class RevisionTest(unittest.TestCase):
+    """Counters started near 0xFFFFFFFF, in the base revision and in B1."""
+
+    LIMIT = bsd_model.COUNTER_LIMIT
+
+    @classmethod
+    def setUpClass(cls):
+        stream = bsd_encode.encode(text(3000, 8), block_limit=1000)
+        good = bsd_model.decode_stream(stream)
+        blocks = good.blocks
+        planted, _ = bsd_encode.encode_planted(text(900, 6), [("block-pass", 5), ("block-pass", 63)],
+                                               text(900, 7), seed=9)
+        cls.good = stream
+        cls.planted = planted
+        cls.two_block_crcs = flip(flip(stream, blocks[0].start + 60), blocks[1].start + 60)
+        cls.failing = {
+            "block_crc_errors": flip(stream, blocks[1].start + 60),
+            "stream_crc_errors": flip(stream, good.end_at + 70),
+            "decode_errors": stream[:(blocks[2].start + 400) // 8],
+            "format_errors": b"BZh0" + stream[4:],
+        }
+
+    def model(self, revision, **counters):
+        model = bsd_model.Model(metal_revision=revision)
+        model.counters.update(counters)
+        return model
+
+    def stopped(self, model):
+        return model.irq_status >> bsd_model.STOPPED_BIT & 1
+
+    def event_bits(self, packet):
+        counts = bsd_model.decode_stream(packet).counters
+        return sum(1 << bit for name, bit in bsd_model.IRQ_BITS.items() if counts[name])
+
+    def test_failing_packets_count_their_error(self):
+        for name, packet in self.failing.items():
+            with self.subTest(counter=name):
+                result = bsd_model.decode_stream(packet)
+                self.assertEqual(result.counters[name], 1)
+                self.assertEqual(result.counters["streams_failed"], 1)
+                self.assertEqual(result.counters["streams_ok"], 0)
+
+    def test_error_counters_stop(self):
+        packets = dict(self.failing, streams_failed=self.failing["format_errors"])
+        for name, packet in packets.items():
+            with self.subTest(counter=name):
+                model = self.model(1, **{name: self.LIMIT - 1})
+                model.run(packet)
+                self.assertEqual(model.counters[name], self.LIMIT)
+                self.assertEqual(self.stopped(model), 1)
+
+                # an event that finds the counter stopped leaves it and sets no bit 6
+                model.clear_irq(1 << bsd_model.STOPPED_BIT)
+                model.run(packet)
+                self.assertEqual(model.counters[name], self.LIMIT)
+                self.assertEqual(self.stopped(model), 0)
+                self.assertEqual(model.irq_status, self.event_bits(packet))
+
+    def test_other_counters_wrap(self):
+        model = self.model(1, streams_ok=self.LIMIT, blocks_ok=self.LIMIT - 1,
+                           candidates_discarded=self.LIMIT, bytes_out=self.LIMIT - 9)
+        model.run(self.good)
+        model.run(self.planted)
+        self.assertEqual(model.counters["streams_ok"], 1)
+        self.assertEqual(model.counters["blocks_ok"], 3 + 3 - 2)
+        self.assertEqual(model.counters["candidates_discarded"], 1)
+        planted_bytes = len(model.results[1].output)
+        self.assertEqual(model.counters["bytes_out"], 3000 + planted_bytes - 10)
+        self.assertEqual(self.stopped(model), 0)
+
+    def test_failed_stream_with_streams_failed_stopped(self):
+        for name, packet in self.failing.items():
+            with self.subTest(counter=name):
+                model = self.model(1, streams_ok=7, streams_failed=self.LIMIT)
+                model.run(packet)
+                self.assertEqual(model.counters["streams_ok"], 7)
+                self.assertEqual(model.counters["streams_failed"], self.LIMIT)
+                self.assertEqual(model.counters[name], 1)
+                self.assertEqual(model.irq_status, self.event_bits(packet))
+                self.assertEqual(self.stopped(model), 0)
+        model = self.model(1, streams_ok=7, streams_failed=self.LIMIT)
+        model.run(self.good)
+        self.assertEqual(model.counters["streams_ok"], 8)
+        self.assertEqual(model.counters["streams_failed"], self.LIMIT)
+
+    def test_two_counters_stop_in_one_stream(self):
+        model = self.model(1, streams_failed=self.LIMIT - 1, block_crc_errors=self.LIMIT - 1)
+        model.run(self.failing["block_crc_errors"])
+        self.assertEqual(model.counters["streams_failed"], self.LIMIT)
+        self.assertEqual(model.counters["block_crc_errors"], self.LIMIT)
+        self.assertEqual(self.stopped(model), 1)
+
+    def test_two_events_across_the_limit(self):
+        model = self.model(1, block_crc_errors=self.LIMIT - 1)
+        model.run(self.two_block_crcs)
+        self.assertEqual(model.results[0].counters["block_crc_errors"], 2)
+        self.assertEqual(model.counters["block_crc_errors"], self.LIMIT)
+        self.assertEqual(self.stopped(model), 1)
+
+    def test_stopped_bit_enable_and_resets(self):
+        model = self.model(1, decode_errors=self.LIMIT - 1)
+        model.write_irq_enable(0xFFFFFFFF)
+        self.assertEqual(model.irq_enable, 0x7F)
+        model.run(self.failing["decode_errors"])
+        model.write_irq_enable(1 << bsd_model.STOPPED_BIT)
+        self.assertTrue(model.irq)
+        model.bus_reset()
+        self.assertFalse(model.irq)
+        self.assertEqual(self.stopped(model), 1)
+        model.write_irq_enable(1 << bsd_model.STOPPED_BIT)
+        model.core_reset()
+        self.assertEqual(model.irq_status, 0)
+        self.assertEqual(model.counters["decode_errors"], 0)
+        self.assertEqual(model.irq_enable, 1 << bsd_model.STOPPED_BIT)
+
+    def test_base_revision_unchanged(self):
+        model = self.model(0, **{name: self.LIMIT - 1 for name in bsd_model.STOPPING_COUNTERS})
+        model.write_irq_enable(0xFFFFFFFF)
+        self.assertEqual(model.irq_enable, 0x3F)
+        model.run(self.failing["format_errors"])
+        self.assertEqual(model.counters["streams_failed"], self.LIMIT)
+        self.assertEqual(model.counters["format_errors"], self.LIMIT)
+        self.assertEqual(self.stopped(model), 0)
+        model.run(self.failing["format_errors"])
+        self.assertEqual(model.counters["streams_failed"], 0)
+        self.assertEqual(model.counters["format_errors"], 0)
+        self.assertEqual(model.irq_status, 1 << 1 | 1 << 5)
+
+    def test_revisions_agree_below_the_limit(self):
+        packets = [self.good, self.planted, self.two_block_crcs, *self.failing.values()]
+        base = bsd_model.Model()
+        revised = bsd_model.Model(metal_revision=1)
+        sums = dict.fromkeys(bsd_model.COUNTER_NAMES, 0)
+        for packet in packets:
+            result = base.run(packet)
+            revised.run(packet)
+            for name in bsd_model.COUNTER_NAMES:
+                sums[name] += result.counters[name]
+        self.assertEqual(base.counters, sums)
+        self.assertEqual(revised.counters, sums)
+        self.assertEqual(base.irq_status, 0x3F)
+        self.assertEqual(revised.irq_status, 0x3F)
+
+
 class BeatTest(unittest.TestCase):
     def test_packets_round_trip(self):
         packets = [b"", b"x", bytes(range(8)), bytes(range(21))]
