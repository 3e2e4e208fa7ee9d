diff --git a/rtl/posadas_atom_in.sv b/rtl/posadas_atom_in.sv
index 13bf14e..a0b40b5 100644
--- a/rtl/posadas_atom_in.sv
+++ b/rtl/posadas_atom_in.sv
@@ -1,8 +1,8 @@
 // Input skid buffer of the atom stream. atom_ready comes from a flop and is gated by the
 // synchronized core reset, so no transfer is taken while the core is in reset. An accepted
 // atom_last closes the input until the count unit opens the next pass with pass_open. An open
-// pass that has taken no record is withdrawn while pass_hold is high, so a pending
-// configuration can be applied before the next frame's first record.
+// pass that has taken no record is withdrawn while pass_hold is high, and atom_ready stays low for
+// it, so a pending configuration can be applied before the next frame's first record.
 module posadas_atom_in (
   input  logic        clk,
   input  logic        rst_n,
@@ -27,6 +27,7 @@ module posadas_atom_in (
   logic        pass_active;
   logic        pass_started;
   logic        withdraw;
+  logic        pass_started_next;
   logic        take;
   logic        head_load;
   logic        skid_valid;
@@ -46,6 +47,7 @@ module posadas_atom_in (
   assign withdraw = pass_active & ~pass_started & pass_hold & ~take;
   assign pass_waiting = pass_active & ~pass_started;
   assign pass_active_next = pass_open | (pass_active & ~(take & atom_last) & ~withdraw);
+  assign pass_started_next = ~pass_open & ~(take & atom_last) & (pass_started | take);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -56,9 +58,9 @@ module posadas_atom_in (
       out_valid <= 1'b0;
       skid_valid <= 1'b0;
     end else begin
-      ready_q <= pass_active_next & ~skid_valid_next;
+      ready_q <= pass_active_next & ~skid_valid_next & ~(pass_hold & ~pass_started_next);
       pass_active <= pass_active_next;
-      pass_started <= ~pass_open & ~(take & atom_last) & (pass_started | take);
+      pass_started <= pass_started_next;
       pass_withdrawn <= withdraw;
       skid_valid <= skid_valid_next;
       if (head_load) begin
diff --git a/rtl/posadas_clb.sv b/rtl/posadas_clb.sv
index 9b7be2b..ffef087 100644
--- a/rtl/posadas_clb.sv
+++ b/rtl/posadas_clb.sv
@@ -63,6 +63,8 @@ module posadas_clb #(
   logic        cfg_valid;
   logic        frame_start;
   logic        apply_pending;
+  logic        apply_take;
+  logic [7:0]  cfg_last_cell;
   logic        drained;
   logic        frame_idle;
   logic        clearing;
@@ -91,6 +93,8 @@ module posadas_clb #(
     .cfg_valid         (cfg_valid),
     .frame_start       (frame_start),
     .apply_pending     (apply_pending),
+    .apply_take        (apply_take),
+    .cfg_last_cell     (cfg_last_cell),
     .drained           (drained),
     .frame_idle        (frame_idle),
     .clearing          (clearing),
@@ -195,6 +199,8 @@ module posadas_clb #(
     .cfg_valid      (cfg_valid),
     .frame_start    (frame_start),
     .apply_pending  (apply_pending),
+    .apply_take     (apply_take),
+    .cfg_last_cell  (cfg_last_cell),
     .drained        (drained),
     .clearing       (clearing),
     .pass_open      (pass_open),
diff --git a/rtl/posadas_count.sv b/rtl/posadas_count.sv
index 825659c..fffd4cb 100644
--- a/rtl/posadas_count.sv
+++ b/rtl/posadas_count.sv
@@ -12,6 +12,8 @@ module posadas_count (
   input  logic        cfg_valid,
   input  logic        frame_start,
   input  logic        apply_pending,
+  input  logic        apply_take,
+  input  logic [7:0]  cfg_last_cell,
   output logic        drained,
   output logic        clearing,
   output logic        pass_open,
@@ -217,7 +219,7 @@ module posadas_count (
   assign scan_end[3] = scan_sum + (walk_field[0] + walk_field[1] + walk_field[2]);
 
   assign fill_decrease = (walk_field[0] < fill_previous) | (walk_field[1] < walk_field[0]) | (walk_field[2] < walk_field[1]) | (walk_field[3] < walk_field[2]);
-  assign fill_mismatch = (walk_write_word == 6'd63) & (walk_field[3] != {5'b00000, pass_kept});
+  assign fill_mismatch = (walk_write_word == cfg_last_cell[7:2]) & (walk_field[cfg_last_cell[1:0]] != {5'b00000, pass_kept});
 
   assign signatures_differ = count_signature != scatter_signature;
 
@@ -616,7 +618,9 @@ module posadas_count (
     end
   end
 
-  assign pass_hold = (phase == PHASE_PASS) & ~expect_scatter & apply_pending;
+  // The hold starts with the cycle in which the core takes the set, so an open pass is closed
+  // before the edge at which the set reaches the core.
+  assign pass_hold = (phase == PHASE_PASS) & ~expect_scatter & (apply_pending | apply_take);
   assign clearing = phase == PHASE_CLEAR;
   assign drained = (phase == PHASE_IDLE) & ~settle_wait & stream_idle & ~open_now;
 
diff --git a/rtl/posadas_ring.sv b/rtl/posadas_ring.sv
index f36d4a0..c4d8648 100644
--- a/rtl/posadas_ring.sv
+++ b/rtl/posadas_ring.sv
@@ -21,6 +21,8 @@ module posadas_ring #(
   output logic        cfg_valid,
   output logic        frame_start,
   output logic        apply_pending,
+  output logic        apply_take,
+  output logic [7:0]  cfg_last_cell,
   input  logic        drained,
   input  logic        frame_idle,
   input  logic        clearing,
@@ -78,7 +80,6 @@ module posadas_ring #(
   // core-domain state
   logic                     apply_request_core;
   logic                     apply_ack;
-  logic                     apply_take;
   logic [CONFIG_BITS-1:0]   pending;
   logic [1:0]               pending_settled;
   logic                     pending_good;
@@ -278,12 +279,14 @@ module posadas_ring #(
       cfg_n_x <= '0;
       cfg_n_y <= '0;
       cfg_n_z <= '0;
+      cfg_last_cell <= '0;
       cfg_threshold <= '0;
       cfg_valid <= 1'b0;
     end else begin
       cfg_n_x <= pending[7:0];
       cfg_n_y <= pending[15:8];
       cfg_n_z <= pending[23:16];
+      cfg_last_cell <= 8'(grid_volume - 24'd1);
       cfg_threshold <= pending[44:25];
       cfg_valid <= 1'b1;
     end
