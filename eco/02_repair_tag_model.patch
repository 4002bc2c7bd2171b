--- a/model/check_model.py
+++ b/model/check_model.py
@@ -115,6 +115,24 @@
     expect((source >> 34) & 0x1F == 0, "source tx_desc[38:34] is not 0")
     expect(source >> 40 == 19, "source tx_desc[63:40] does not hold the tag")
     expect((packets[18].descriptor >> 33) & 1 == 0, "end of message set on a block before the last")
+    expect(all(packet.descriptor >> 40 == 19 for packet in packets[20:]), "repair tx_desc[63:40] is not the last block's tag")
+    expect(all((packet.descriptor >> 33) & 1 == 1 for packet in packets[20:]), "repair tx_desc[33] is not the last block's end of message")
+
+    # the tag of beat 63 where it differs from that of the last block's first beat
+    packets = fec.window_packets(np.zeros((3, fec.BEATS, fec.BEAT_BYTES), np.uint8), 2, tags=[0x111111, 0x222222, 0x333333],
+                                 last_tag=0xABCDEF)
+    expect(packets[2].descriptor >> 40 == 0x333333, "source tag replaced by the window's last tag")
+    expect(all(packet.descriptor >> 40 == 0xABCDEF for packet in packets[3:]), "repair tag is not that of the window's last beat")
+
+    # windows closed by their 32nd block, without and with the mark
+    tags = [0x800000 | block for block in range(fec.MAX_BLOCKS)]
+    for end_of_message in (False, True):
+        packets = fec.window_packets(np.zeros((fec.MAX_BLOCKS, fec.BEATS, fec.BEAT_BYTES), np.uint8), 3,
+                                     end_of_message=end_of_message, tags=tags)
+        repairs = packets[fec.MAX_BLOCKS:]
+        expect(all((packet.descriptor >> 33) & 1 == end_of_message for packet in repairs),
+               f"32-block window with end of message {int(end_of_message)}: repair tx_desc[33] differs")
+        expect(all(packet.descriptor >> 40 == 0x80001F for packet in repairs), "32-block window: repair tag is not block 31's")
 
 
 def decodes(packets, blocks, label):
@@ -166,15 +184,22 @@
         rows = rng.randint(0, fec.MAX_ROWS)
         blocks = random_blocks(rng, count)
         end_of_message = count < fec.MAX_BLOCKS or rng.random() < 0.5
+        tags = [rng.randrange(1 << 24) for _ in range(count)]
+        last_tag = rng.randrange(1 << 24)
         packets = fec.window_packets(
             blocks,
             rows,
             window=rng.randrange(1 << 16),
             last_path=rng.randrange(16),
             end_of_message=end_of_message,
-            tags=[rng.randrange(1 << 24) for _ in range(count)],
+            tags=tags,
+            last_tag=last_tag,
         )
         total = count + rows
+        fields = [fec.unpack_descriptor(packet.descriptor) for packet in packets]
+        expect([field["tag"] for field in fields[:count]] == tags, f"trial {trial}: source tags differ")
+        expect(all(field["tag"] == last_tag and field["end_of_message"] == end_of_message for field in fields[count:]),
+               f"trial {trial}: repair tag or end of message differs from the window's last beat")
 
         # losses up to R, half the trials on source blocks first
         lost_count = rng.randint(0, rows)
--- a/model/fec_model.py
+++ b/model/fec_model.py
@@ -111,7 +111,7 @@
     return repairs
 
 
-def window_packets(blocks, rows, window=0, last_path=15, end_of_message=True, tags=None):
+def window_packets(blocks, rows, window=0, last_path=15, end_of_message=True, tags=None, last_tag=None):
     blocks = np.asarray(blocks, dtype=np.uint8)
     count = len(blocks)
     check_window_size(count, rows)
@@ -120,6 +120,12 @@
     if tags is None:
         tags = [0] * count
 
+    # A source packet holds the tag of its first beat. The repair packets take
+    # that of beat 63 of the last block, which is the last block's own tag
+    # unless the caller gives another.
+    if last_tag is None:
+        last_tag = tags[-1]
+
     # every path active, round robin from the last path used
     packets = []
     for block in range(count):
@@ -145,7 +151,9 @@
             index=row,
             repair_count=rows,
             first=1,
+            end_of_message=int(end_of_message),
             blocks_minus_one=count - 1,
+            tag=last_tag,
         )
         packets.append(Packet(descriptor, data))
     return packets
