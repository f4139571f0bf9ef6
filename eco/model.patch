--- a/model/dic_model.py
+++ b/model/dic_model.py
@@ -1,5 +1,7 @@
 """Reference model of the decoded-instruction cache, as seen at its ports."""
 
+import random
+
 BUNDLE_BITS = 256
 SLOT_BITS = 64
 SLOTS = 8
@@ -149,6 +151,23 @@
     return hits
 
 
+class EventCounter:
+    """One event counter of release 1.2, which a read's capture clears."""
+
+    def __init__(self):
+        self.value = 0
+
+    def edge(self, event, capture):
+        """One core clock edge. Returns the value that a capture takes, or None."""
+        if capture:
+            taken = self.value
+            self.value = 1 if event else 0
+            return taken
+        if event:
+            self.value = (self.value + 1) & 0xFFFFFFFF
+        return None
+
+
 class Program:
     """Architectural path of the front end through a program table.
 
@@ -224,6 +243,24 @@
     slots, valid, bad = expand(encode(past))
     assert bad and valid == 0xFF
 
+    # a read clears its counter, and an event at the capture's edge goes to the next read
+    counter = EventCounter()
+    assert [counter.edge(True, False) for _ in range(3)] == [None] * 3
+    assert counter.edge(True, True) == 3 and counter.value == 1
+    assert counter.edge(False, True) == 1 and counter.edge(False, True) == 0
+
+    # reads in mid-traffic and a last read add up to every event
+    generator = random.Random(5)
+    counter = EventCounter()
+    events = 0
+    total = 0
+    for _ in range(10000):
+        event = generator.random() < 0.6
+        taken = counter.edge(event, generator.random() < 0.01)
+        events += event
+        total += taken or 0
+    assert total + counter.edge(False, True) == events
+
     assert btb_hit_count([(0x100, True), (0x120, False), (0x400, False), (0x420, False)]) == 1
     assert successor(0x100, {0x100: 0x400}, True) == 0x400
     assert successor(0x100, {0x100: 0x400}, False) == 0x120
