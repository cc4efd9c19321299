# ============================================================================
# pgp_allocator.patch : promoted lanes in the bank grant
# ============================================================================

--- a/rtl/pgp_allocator.sv
+++ b/rtl/pgp_allocator.sv
@@ -177,21 +177,62 @@
   // Bank grants
   // ==========================================================================
 
-  // A ready head wins its bank unless a lower lane wants the same bank or a
-  // flush read holds priority there.
-  logic [LANES-1:0] win;
+  // A ready head wins its bank unless a flush read holds priority there or
+  // a ready head ahead of it wants the same bank. A lane that has lost two
+  // cycles in a row is promoted, and promoted lanes go first, most losses
+  // first, then in lane order.
+  localparam int LOSS_BITS  = 3;
+  localparam int PROMOTE_AT = 2;
+
+  logic [LANES-1:0][LOSS_BITS-1:0] loss_count_q;
+  logic [LANES-1:0][LOSS_BITS-1:0] rank;
+  logic [LANES-1:0][LANES-1:0]     ahead;
+  logic [LANES-1:0]                win;
 
+  // The order is formed from the loss counters alone, so it settles while
+  // the head cells are still being read and stays off the grant loop.
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
-      win[lane] = head_ready[lane] && !head_blocked[lane];
+      rank[lane] = '0;
+      if (loss_count_q[lane] >= LOSS_BITS'(PROMOTE_AT)) begin
+        rank[lane] = loss_count_q[lane];
+      end
+    end
+
+    ahead = '0;
+    for (int lane = 0; lane < LANES; lane++) begin
       for (int lower = 0; lower < lane; lower++) begin
-        if (head_ready[lower] && head_bank[lower] == head_bank[lane]) begin
+        ahead[lower][lane] = rank[lower] >= rank[lane];
+        ahead[lane][lower] = !ahead[lower][lane];
+      end
+    end
+  end
+
+  always_comb begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      win[lane] = head_ready[lane] && !head_blocked[lane];
+      for (int other = 0; other < LANES; other++) begin
+        if (ahead[other][lane] && head_ready[other] && head_bank[other] == head_bank[lane]) begin
           win[lane] = 1'b0;
         end
       end
     end
   end
 
+  // A loss is a ready head that is not granted, as CONFLICTS counts it. A
+  // stalled or empty lane keeps its count.
+  always_ff @(posedge core_clk) begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (!reset_n_q) begin
+        loss_count_q[lane] <= '0;
+      end else if (win[lane]) begin
+        loss_count_q[lane] <= '0;
+      end else if (head_ready[lane] && loss_count_q[lane] != '1) begin
+        loss_count_q[lane] <= loss_count_q[lane] + LOSS_BITS'(1);
+      end
+    end
+  end
+
   assign pop = win;
 
   // Any valid head claims its bank, so flush reads do not wait for the
@@ -604,11 +645,13 @@
   // ==========================================================================
 
   // A random start state breaks these invariants until the reset has
-  // reached this unit, so the checks wait for one reset cycle.
+  // reached the buffer. The checks are armed by rst_n, which the lane heads
+  // register at the same edge, because a low reset_n_q from the start state
+  // alone can leave the heads holding random cells.
   logic checks_on = 1'b0;
 
   always_ff @(posedge core_clk) begin
-    if (!reset_n_q) begin
+    if (!rst_n) begin
       checks_on <= 1'b1;
     end
   end
@@ -616,7 +659,13 @@
   always_ff @(posedge core_clk) begin
     if (checks_on && reset_n_q && rst_n) begin
       for (int bank = 0; bank < BANKS; bank++) begin
+        logic [LANES-1:0] winners;
+
+        for (int lane = 0; lane < LANES; lane++) begin
+          winners[lane] = grant[lane][bank];
+        end
         assert (!(bank_written[bank] && read_go[bank]));
+        assert ((winners & (winners - LANES'(1))) == '0);
       end
       for (int number = 0; number < CELLS; number++) begin
         assert (writable_q[number] == !full_q[number][slot_q[number][SLOT_BITS-1]]);
