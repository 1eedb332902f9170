--- a/rtl/vtx_reorder.sv
+++ b/rtl/vtx_reorder.sv
@@ -227,7 +227,7 @@
 
   // Start a packet once every read of it has landed and left the queues.
   // Revision B adds the cut-through term for packets that need no checksum.
-  assign packet_start = head_all_done;
+  assign packet_start = head_all_done | (head_slot_done & ~head_needs_csum);
 
   assign release_beat = asm_ready && head_slot_done && (!head_at_start || packet_start);
   assign slot_advance = release_beat && head_slot_last;
