--- a/model/fec_model.py
+++ b/model/fec_model.py
@@ -6,7 +6,9 @@
 BEATS = 64
 BEAT_BYTES = 64
 MAX_BLOCKS = 32
-MAX_ROWS = 10
+# rows of the code, and the repair rows of the part (Interface, Eight-row part)
+CODE_ROWS = 10
+MAX_ROWS = 8
 ROW_BASE = 32
 
 KIND_SOURCE = 0
@@ -76,7 +78,7 @@
 
 
 COEFFICIENT = np.array(
-    [[coefficient(row, block) for block in range(MAX_BLOCKS)] for row in range(MAX_ROWS)],
+    [[coefficient(row, block) for block in range(MAX_BLOCKS)] for row in range(CODE_ROWS)],
     dtype=np.uint8,
 )
 
@@ -103,8 +105,11 @@
 
 
 def repair_packets(blocks, rows):
+    # rows of the code, of which a window of the part sends at most MAX_ROWS
     blocks = np.asarray(blocks, dtype=np.uint8)
-    check_window_size(len(blocks), rows)
+    check_window_size(len(blocks), 0)
+    if not 0 <= rows <= CODE_ROWS:
+        raise ValueError(f"the code has 0 to {CODE_ROWS} repair rows, not {rows}")
     repairs = np.zeros((rows, BEATS, BEAT_BYTES), dtype=np.uint8)
     for row in range(rows):
         for block in range(len(blocks)):
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -157,7 +157,7 @@
             expect(last["kind"] == fec.KIND_REPAIR and last["index"] == rows - 1, f"{label}: marked packet is not row {rows - 1}")
 
     # the mark from the other fields of the same descriptor
-    for count, rows in [(32, 0), (1, 0), (12, 0), (32, 4), (1, 9)]:
+    for count, rows in [(32, 0), (1, 0), (12, 0), (32, 4), (1, fec.MAX_ROWS - 1)]:
         for end_of_message in ((True,) if count < fec.MAX_BLOCKS else (False, True)):
             for packet in fec.window_packets(np.zeros((count, fec.BEATS, fec.BEAT_BYTES), np.uint8), rows,
                                              end_of_message=end_of_message):
