# ============================================================================
# grant_keep.patch : grant nets kept for the ECO 1 patch search
# ============================================================================

--- a/rtl/pgp_allocator.sv
+++ b/rtl/pgp_allocator.sv
@@ -118,9 +118,9 @@
   logic [LANES-1:0][ROW_BITS-1:0]  head_row;
   logic [LANES-1:0][SLOT_BITS-1:0] head_slot;
   logic [LANES-1:0][1:0]           head_full;
-  logic [LANES-1:0]                head_ready;
+  (* keep *) logic [LANES-1:0]     head_ready;
   logic [LANES-1:0]                head_stalled;
-  logic [LANES-1:0]                head_blocked;
+  (* keep *) logic [LANES-1:0]     head_blocked;
 
   // The head's slot and flags, by the decoded row and then the bank
   always_comb begin
@@ -187,7 +187,7 @@
   logic [LANES-1:0][LOSS_BITS-1:0] loss_count_q;
   logic [LANES-1:0][LOSS_BITS-1:0] rank;
   logic [LANES-1:0][LANES-1:0]     ahead;
-  logic [LANES-1:0]                win;
+  (* keep *) logic [LANES-1:0]     win;
 
   // The order is formed from the loss counters alone, so it settles while
   // the head cells are still being read and stays off the grant loop.
