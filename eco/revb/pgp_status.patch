# ============================================================================
# pgp_status.patch : STATUS.STALL from the tuple input
# ============================================================================

--- a/rtl/pgp_tuple_input.sv
+++ b/rtl/pgp_tuple_input.sv
@@ -23,10 +23,13 @@
   input  logic                  hold,
   output logic [2:0]            accepted_tuples,
   output logic                  credits_full,
-  output logic                  credits_home
+  output logic                  credits_home,
+  output logic                  input_stalled
 );
 
-  localparam int COUNT_BITS = $clog2(LANE_CREDITS + 1);
+  localparam int COUNT_BITS  = $clog2(LANE_CREDITS + 1);
+  localparam int STALL_LIMIT = 15;
+  localparam int STALL_BITS  = $clog2(STALL_LIMIT + 1);
 
   // ==========================================================================
   // Beat register
@@ -141,4 +144,31 @@
     end
   end
 
+  // ==========================================================================
+  // Stall watch
+  // ==========================================================================
+
+  // The count takes tin_ready ahead of the reset gate at the port, so the
+  // asynchronous path from core_rst_n reaches no register. input_stalled
+  // rises after the 16th held cycle in a row and stays high until the beat
+  // is taken.
+  logic                  held_off_q;
+  logic [STALL_BITS-1:0] held_count_q;
+
+  always_ff @(posedge core_clk) begin
+    if (!reset_n) begin
+      held_off_q    <= 1'b0;
+      held_count_q  <= '0;
+      input_stalled <= 1'b0;
+    end else begin
+      held_off_q    <= tin_valid && !tin_ready;
+      input_stalled <= held_off_q && held_count_q == STALL_BITS'(STALL_LIMIT);
+      if (!held_off_q) begin
+        held_count_q <= '0;
+      end else if (held_count_q != STALL_BITS'(STALL_LIMIT)) begin
+        held_count_q <= held_count_q + STALL_BITS'(1);
+      end
+    end
+  end
+
 endmodule
--- a/rtl/pgp_reg_block.sv
+++ b/rtl/pgp_reg_block.sv
@@ -29,6 +29,7 @@
   input  logic [2:0]               accepted_tuples,
   input  logic                     credits_full,
   input  logic                     credits_home,
+  input  logic                     input_stalled,
   input  logic                     pipeline_busy,
   output logic                     hold_input,
 
@@ -45,7 +46,7 @@
 
   localparam logic [31:0] ID_VALUE     = 32'h5047_0100 + 32'(SPLITTERS);
   localparam logic [15:0] WIDTHS_RESET = 16'h2222;
-  localparam int          STATUS_BITS  = 4;
+  localparam int          STATUS_BITS  = 5;
 
   // word addresses, splitters at 0x1000 to 0x13FC
   localparam logic [13:0] ADDRESS_ID        = 14'h0000;
@@ -65,6 +66,7 @@
   logic        line_sent_q;
   logic        credits_full_q;
   logic        credits_home_q;
+  logic        input_stalled_q;
   logic        pipeline_busy_q;
   logic        buffer_draining_q;
   logic        buffer_empty_q;
@@ -77,6 +79,7 @@
       line_sent_q       <= 1'b0;
       credits_full_q    <= 1'b1;
       credits_home_q    <= 1'b0;
+      input_stalled_q   <= 1'b0;
       pipeline_busy_q   <= 1'b0;
       buffer_draining_q <= 1'b0;
       buffer_empty_q    <= 1'b1;
@@ -87,6 +90,7 @@
       line_sent_q       <= line_sent;
       credits_full_q    <= credits_full;
       credits_home_q    <= credits_home;
+      input_stalled_q   <= input_stalled;
       pipeline_busy_q   <= pipeline_busy;
       buffer_draining_q <= sts_draining;
       buffer_empty_q    <= sts_empty;
@@ -283,6 +287,24 @@
   end
 
   // ==========================================================================
+  // Input stall
+  // ==========================================================================
+
+  // Setting wins over a clearing write, so the bit stays set while the
+  // beat is still held.
+  logic stall;
+
+  always_ff @(posedge core_clk) begin
+    if (!reset_n) begin
+      stall <= 1'b0;
+    end else if (input_stalled_q) begin
+      stall <= 1'b1;
+    end else if (write_strobe && select_status && wdata_q[4]) begin
+      stall <= 1'b0;
+    end
+  end
+
+  // ==========================================================================
   // Counters and status
   // ==========================================================================
 
@@ -303,7 +325,7 @@
     end
   end
 
-  assign status = {width_error, drain_done, hold_input, empty};
+  assign status = {stall, width_error, drain_done, hold_input, empty};
 
   // ==========================================================================
   // Read data
--- a/rtl/pgp_top.sv
+++ b/rtl/pgp_top.sv
@@ -98,6 +98,7 @@
   logic [2:0]           accepted_tuples;
   logic                 credits_full;
   logic                 credits_home;
+  logic                 input_stalled;
 
   pgp_tuple_input u_tuple_input (
     .core_clk        (core_clk),
@@ -112,7 +113,8 @@
     .hold            (hold_input),
     .accepted_tuples (accepted_tuples),
     .credits_full    (credits_full),
-    .credits_home    (credits_home)
+    .credits_home    (credits_home),
+    .input_stalled   (input_stalled)
   );
 
   // Timed as an asynchronous path from the reset pin.
@@ -397,6 +399,7 @@
     .accepted_tuples (accepted_tuples),
     .credits_full    (credits_full),
     .credits_home    (credits_home),
+    .input_stalled   (input_stalled),
     .pipeline_busy   (delay_busy || join_busy),
     .hold_input      (hold_input),
     .ctl_drain       (ctl_drain),
