--- a/model/rfc_model.py
+++ b/model/rfc_model.py
@@ -8,6 +8,7 @@
 WINDOW_HEIGHT = 4
 TILE_WIDTH = 16
 TILE_BYTES = 64
+BURST_BEATS = 4
 MAX_PICTURE = 16384
 ADDRESS_MASK = (1 << 40) - 1
 GENERATOR = "model/rfc_model.py"
@@ -93,6 +94,49 @@
     return bank, set_index, key
 
 
+# FILL FRAMING
+def frame_by_count(beats):
+    """Lines and per-burst framing errors of (data, rlast) beats, every fourth beat completing a line."""
+    lines = []
+    errors = []
+    line = []
+    misframed = False
+    for data, last in beats:
+        line.append(data)
+        fourth = len(line) == BURST_BEATS
+        misframed |= bool(last) != fourth
+        if fourth:
+            lines.append(line)
+            errors.append(misframed)
+            line = []
+            misframed = False
+    return lines, errors
+
+
+def frame_by_last(beats):
+    """Release 1.0's line writes, framed by rlast, as (burst, line) pairs in write order."""
+    # Rows that a short burst does not send keep the previous line's data, a
+    # fourth beat without rlast is dropped, and a line with no beat before its
+    # rlast goes to the slot that the previous line took. None is a register
+    # never written.
+    rows = [None] * (BURST_BEATS - 1)
+    row = 0
+    popped = 0
+    slot = None
+    writes = []
+    for data, last in beats:
+        if last:
+            writes.append((slot, rows + [data]))
+            popped += 1
+            row = 0
+        else:
+            slot = popped
+            if row < len(rows):
+                rows[row] = data
+            row = (row + 1) % BURST_BEATS
+    return writes
+
+
 # CLAMP VECTORS
 def clamp_pictures():
     """References of the clamp run: small, odd, single-sample and maximum pictures."""
@@ -178,6 +222,26 @@
     assert tag_placement(2, 18, 9) == (2, 1, (2 << 15) | (1 << 9) | 1)
     assert signed16(0x8000) == -32768
 
+    # FILL FRAMING
+    # Beat b of burst n carries 10n + b, and burst 2 has m_axi_rlast on the
+    # beats of each key. The values are release 1.0's line writes.
+    bursts = [[10 * burst + beat for beat in range(1, BURST_BEATS + 1)] for burst in range(1, 5)]
+    release_10_writes = {
+        (4,): list(enumerate(bursts)),
+        (1,): [(0, [11, 12, 13, 14]), (0, [11, 12, 13, 21]), (2, [32, 33, 24, 34]), (3, [41, 42, 43, 44])],
+        (2,): [(0, [11, 12, 13, 14]), (1, [21, 12, 13, 22]), (2, [33, 24, 31, 34]), (3, [41, 42, 43, 44])],
+        (3,): [(0, [11, 12, 13, 14]), (1, [21, 22, 13, 23]), (2, [24, 31, 32, 34]), (3, [41, 42, 43, 44])],
+        (): [(0, [11, 12, 13, 14]), (1, [31, 32, 33, 34]), (2, [41, 42, 43, 44])],
+        (2, 4): [(0, [11, 12, 13, 14]), (1, [21, 12, 13, 22]), (2, [23, 12, 13, 24]), (3, [31, 32, 33, 34]), (4, [41, 42, 43, 44])],
+    }
+    for rlast_beats, writes in release_10_writes.items():
+        beats = []
+        for index, burst in enumerate(bursts):
+            last_beats = rlast_beats if index == 1 else (BURST_BEATS,)
+            beats += [(data, beat in last_beats) for beat, data in enumerate(burst, 1)]
+        assert frame_by_count(beats) == (bursts, [False, rlast_beats != (BURST_BEATS,), False, False])
+        assert frame_by_last(beats) == writes
+
 
 def main():
     parser = argparse.ArgumentParser(description="Window reference model and vector generator")
