--- a/rtl/vtx_reorder.sv
+++ b/rtl/vtx_reorder.sv
@@ -245,7 +245,7 @@
   // Permit the first stream beat of the assembler's start packet once every read
   // of it has been counted. Revision B adds the cut-through term for packets that
   // need no checksum.
-  assign start_term = reads_landed[start_packet];
+  assign start_term = reads_landed[start_packet] | ~needs_csum[start_packet];
 
   // Keep the permit without a reset, so that the flop takes the term alone and
   // revision B's ECO can add its term in front of the flop. The assembler reads
