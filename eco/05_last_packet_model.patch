--- a/model/check_model.py
+++ b/model/check_model.py
@@ -135,6 +135,52 @@
         expect(all(packet.descriptor >> 40 == 0x80001F for packet in repairs), "32-block window: repair tag is not block 31's")
 
 
+def marks(packets):
+    return [(packet.descriptor >> 39) & 1 for packet in packets]
+
+
+def check_last_packet():
+    # closed by end of message and by the 32nd block, at R = 0, 1 and N_ROWS
+    for count, rows, end_of_message in [
+        (32, 0, False), (32, 0, True), (32, 1, False), (32, 1, True), (32, fec.MAX_ROWS, False), (32, fec.MAX_ROWS, True),
+        (7, 0, True), (7, 1, True), (7, fec.MAX_ROWS, True), (1, 0, True), (1, 1, True), (1, fec.MAX_ROWS, True),
+    ]:
+        label = f"B = {count}, R = {rows}, end of message {int(end_of_message)}"
+        packets = fec.window_packets(np.zeros((count, fec.BEATS, fec.BEAT_BYTES), np.uint8), rows, end_of_message=end_of_message)
+        expect(len(packets) == count + rows, f"{label}: {len(packets)} packets")
+        expect(marks(packets) == [0] * (count + rows - 1) + [1], f"{label}: tx_desc[39] is {marks(packets)}, expected the last packet alone")
+
+        last = fec.unpack_descriptor(packets[-1].descriptor)
+        if rows == 0:
+            expect(last["kind"] == fec.KIND_SOURCE and last["index"] == count - 1, f"{label}: marked packet is not block {count - 1}")
+        else:
+            expect(last["kind"] == fec.KIND_REPAIR and last["index"] == rows - 1, f"{label}: marked packet is not row {rows - 1}")
+
+    # the mark from the other fields of the same descriptor
+    for count, rows in [(32, 0), (1, 0), (12, 0), (32, 4), (1, 9)]:
+        for end_of_message in ((True,) if count < fec.MAX_BLOCKS else (False, True)):
+            for packet in fec.window_packets(np.zeros((count, fec.BEATS, fec.BEAT_BYTES), np.uint8), rows,
+                                             end_of_message=end_of_message):
+                field = fec.unpack_descriptor(packet.descriptor)
+                if field["kind"] == fec.KIND_REPAIR:
+                    rule = field["index"] == field["repair_count"] - 1
+                else:
+                    rule = field["repair_count"] == 0 and (field["end_of_message"] == 1 or field["index"] == fec.MAX_BLOCKS - 1)
+                expect(field["last_packet"] == int(rule),
+                       f"B = {count}, R = {rows}: tx_desc[39] {field['last_packet']} against the field rule on {field}")
+
+    # a receiver refuses a mark on the wrong packet
+    blocks = np.zeros((4, fec.BEATS, fec.BEAT_BYTES), np.uint8)
+    for rows, moved in [(2, 4), (2, 3), (0, 2)]:
+        packets = fec.window_packets(blocks, rows)
+        wrong = packets[moved]._replace(descriptor=packets[moved].descriptor ^ (1 << 39))
+        try:
+            fec.decode_window(packets[:moved] + [wrong] + packets[moved + 1:])
+            expect(False, f"R = {rows}: tx_desc[39] inverted on packet {moved} was accepted")
+        except ValueError:
+            pass
+
+
 def decodes(packets, blocks, label):
     try:
         rebuilt = fec.decode_window(packets)
@@ -200,6 +246,7 @@
         expect([field["tag"] for field in fields[:count]] == tags, f"trial {trial}: source tags differ")
         expect(all(field["tag"] == last_tag and field["end_of_message"] == end_of_message for field in fields[count:]),
                f"trial {trial}: repair tag or end of message differs from the window's last beat")
+        expect([field["last_packet"] for field in fields] == [0] * (total - 1) + [1], f"trial {trial}: tx_desc[39] not on the last packet alone")
 
         # losses up to R, half the trials on source blocks first
         lost_count = rng.randint(0, rows)
@@ -236,6 +283,7 @@
         ("coefficients", check_coefficients),
         ("reference repair", lambda: check_reference_repair(rng)),
         ("descriptor", check_descriptor),
+        ("last packet", check_last_packet),
         ("last block loss", lambda: check_last_block_loss(rng)),
         ("random windows", lambda: check_random_windows(rng, arguments.trials)),
     ]:
--- a/model/fec_model.py
+++ b/model/fec_model.py
@@ -22,6 +22,7 @@
     "last": (32, 1),
     "end_of_message": (33, 1),
     "blocks_minus_one": (34, 5),
+    "last_packet": (39, 1),
     "tag": (40, 24),
 }
 
@@ -126,6 +127,9 @@
     if last_tag is None:
         last_tag = tags[-1]
 
+    # last packet of the window
+    last_block = count - 1 if rows == 0 else None
+
     # every path active, round robin from the last path used
     packets = []
     for block in range(count):
@@ -138,6 +142,7 @@
             repair_count=rows,
             first=1,
             end_of_message=int(end_of_message and block == count - 1),
+            last_packet=int(block == last_block),
             tag=tags[block],
         )
         packets.append(Packet(descriptor, blocks[block]))
@@ -153,6 +158,7 @@
             first=1,
             end_of_message=int(end_of_message),
             blocks_minus_one=count - 1,
+            last_packet=int(row == rows - 1),
             tag=last_tag,
         )
         packets.append(Packet(descriptor, data))
@@ -192,11 +198,15 @@
                 raise ValueError(f"end of message on block {index} of {count}")
             if is_last and count < MAX_BLOCKS and not field["end_of_message"]:
                 raise ValueError(f"last block {index} of a short window without end of message")
+            closes = is_last and field["repair_count"] == 0
         elif kind == KIND_REPAIR:
             if index >= field["repair_count"]:
                 raise ValueError(f"repair row {index} in a window of {field['repair_count']} rows")
+            closes = index == field["repair_count"] - 1
         else:
             raise ValueError(f"packet of kind {kind}")
+        if field["last_packet"] != closes:
+            raise ValueError(f"last packet mark {field['last_packet']} on {'repair row' if kind else 'source block'} {index}")
 
 
 def decode_window(packets):
