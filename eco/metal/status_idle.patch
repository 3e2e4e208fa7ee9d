diff -ruN metal_base/rtl/posadas_atom_in.sv metal_work/rtl/posadas_atom_in.sv
--- metal_base/rtl/posadas_atom_in.sv	2026-12-21 07:39:19.399033013 +0000
+++ metal_work/rtl/posadas_atom_in.sv	2026-12-21 07:39:27.578573317 +0000
@@ -15,6 +15,7 @@
   input  logic        pass_open,
   input  logic        pass_hold,
   output logic        pass_withdrawn,
+  output logic        pass_waiting,
   output logic        out_valid,
   input  logic        out_ready,
   output logic [63:0] out_data,
@@ -43,6 +44,7 @@
   // skid entry fills only when the head is held
   assign skid_valid_next = head_load ? 1'b0 : (skid_valid | take);
   assign withdraw = pass_active & ~pass_started & pass_hold & ~take;
+  assign pass_waiting = pass_active & ~pass_started;
   assign pass_active_next = pass_open | (pass_active & ~(take & atom_last) & ~withdraw);
 
   always_ff @(posedge clk) begin
diff -ruN metal_base/rtl/posadas_clb.sv metal_work/rtl/posadas_clb.sv
--- metal_base/rtl/posadas_clb.sv	2026-12-21 07:39:19.399512784 +0000
+++ metal_work/rtl/posadas_clb.sv	2026-12-21 07:39:29.914766165 +0000
@@ -64,6 +64,7 @@
   logic        frame_start;
   logic        apply_pending;
   logic        drained;
+  logic        frame_idle;
   logic        clearing;
   logic        stat_frame_end;
   logic        stat_bad_frame;
@@ -91,6 +92,7 @@
     .frame_start       (frame_start),
     .apply_pending     (apply_pending),
     .drained           (drained),
+    .frame_idle        (frame_idle),
     .clearing          (clearing),
     .stat_frame_end    (stat_frame_end),
     .stat_bad_frame    (stat_bad_frame),
@@ -111,6 +113,7 @@
   logic        pass_open;
   logic        pass_hold;
   logic        pass_withdrawn;
+  logic        pass_waiting;
   logic        skid_valid;
   logic        skid_ready;
   logic [63:0] skid_data;
@@ -135,6 +138,7 @@
     .pass_open    (pass_open),
     .pass_hold    (pass_hold),
     .pass_withdrawn(pass_withdrawn),
+    .pass_waiting  (pass_waiting),
     .out_valid    (skid_valid),
     .out_ready    (skid_ready),
     .out_data     (skid_data),
@@ -196,6 +200,8 @@
     .pass_open      (pass_open),
     .pass_hold      (pass_hold),
     .pass_withdrawn (pass_withdrawn),
+    .pass_waiting   (pass_waiting),
+    .frame_idle     (frame_idle),
     .in_valid       (hash_valid),
     .in_ready       (hash_ready),
     .in_data        (hash_data),
diff -ruN metal_base/rtl/posadas_count.sv metal_work/rtl/posadas_count.sv
--- metal_base/rtl/posadas_count.sv	2026-12-21 07:39:19.399575007 +0000
+++ metal_work/rtl/posadas_count.sv	2026-12-21 07:39:27.581463465 +0000
@@ -17,6 +17,8 @@
   output logic        pass_open,
   output logic        pass_hold,
   input  logic        pass_withdrawn,
+  input  logic        pass_waiting,
+  output logic        frame_idle,
   input  logic        in_valid,
   output logic        in_ready,
   input  logic [63:0] in_data,
@@ -618,4 +620,8 @@
   assign clearing = phase == PHASE_CLEAR;
   assign drained = (phase == PHASE_IDLE) & ~settle_wait & stream_idle & ~open_now;
 
+  // No frame in flight: between passes, or in a count pass whose input has taken no record yet.
+  // The stream engine stays active until the frame's pair_last beat has been taken.
+  assign frame_idle = stream_idle & ((phase == PHASE_IDLE) | ((phase == PHASE_PASS) & ~expect_scatter & pass_waiting));
+
 endmodule
diff -ruN metal_base/rtl/posadas_ring.sv metal_work/rtl/posadas_ring.sv
--- metal_base/rtl/posadas_ring.sv	2026-12-21 07:39:19.399643766 +0000
+++ metal_work/rtl/posadas_ring.sv	2026-12-21 07:39:27.581937843 +0000
@@ -22,6 +22,7 @@
   output logic        frame_start,
   output logic        apply_pending,
   input  logic        drained,
+  input  logic        frame_idle,
   input  logic        clearing,
   input  logic        stat_frame_end,
   input  logic        stat_bad_frame,
@@ -72,6 +73,7 @@
   logic                     threshold_clk;
   logic                     status_copy_clk;
   logic                     status_copy_signature;
+  logic                     status_copy_idle;
 
   // core-domain state
   logic                     apply_request_core;
@@ -93,6 +95,7 @@
   logic [SNAPSHOT_BITS-1:0] snapshot_next;
   logic                     snapshot_clk;
   logic                     snapshot_signature;
+  logic                     snapshot_idle;
 
   // status counters
   logic [15:0] frames_ended;
@@ -124,11 +127,11 @@
 
   always_comb begin
     case (flit_address)
-      ADDRESS_ID: read_value = {16'hc1b0, 8'h02, 8'(MATCH_UNITS)};
+      ADDRESS_ID: read_value = {16'hc1b0, 8'h03, 8'(MATCH_UNITS)};
       ADDRESS_GRID: read_value = {7'h00, shadow_grid};
       ADDRESS_THRESHOLD: read_value = {12'h000, shadow_threshold};
       ADDRESS_APPLY: read_value = {29'd0, apply_ack_ring, apply_request, apply_wanted};
-      ADDRESS_STATUS: read_value = {27'd0, status_copy_signature, status_copy[3:0]};
+      ADDRESS_STATUS: read_value = {26'd0, status_copy_idle, status_copy_signature, status_copy[3:0]};
       ADDRESS_ACTIVE_GRID: read_value = {8'h00, status_copy[27:4]};
       ADDRESS_ACTIVE_THRESHOLD: read_value = {12'h000, status_copy[47:28]};
       ADDRESS_FRAMES: read_value = status_copy[79:48];
@@ -431,6 +434,7 @@
   always_ff @(posedge snapshot_clk) begin
     snapshot <= snapshot_next;
     snapshot_signature <= signature_mismatch;
+    snapshot_idle <= frame_idle & ~apply_pending;
   end
 
   //--------------------------------------------------------------------------
@@ -465,9 +469,11 @@
     if (!ring_rst_n) begin
       status_copy <= '0;
       status_copy_signature <= 1'b0;
+      status_copy_idle <= 1'b0;
     end else begin
       status_copy <= snapshot;
       status_copy_signature <= snapshot_signature;
+      status_copy_idle <= snapshot_idle;
     end
   end
 
