diff --git a/rtl/posadas_clb.sv b/rtl/posadas_clb.sv
index f6e421d..72ebdd9 100644
--- a/rtl/posadas_clb.sv
+++ b/rtl/posadas_clb.sv
@@ -67,6 +67,7 @@ module posadas_clb #(
   logic        clearing;
   logic        stat_frame_end;
   logic        stat_bad_frame;
+  logic        stat_signature;
   logic        stat_drop;
   logic        stat_bank_stall;
   logic        stat_credit_stall;
@@ -93,6 +94,7 @@ module posadas_clb #(
     .clearing          (clearing),
     .stat_frame_end    (stat_frame_end),
     .stat_bad_frame    (stat_bad_frame),
+    .stat_signature    (stat_signature),
     .stat_drop         (stat_drop),
     .stat_bank_stall   (stat_bank_stall),
     .stat_credit_stall (stat_credit_stall)
@@ -221,7 +223,8 @@ module posadas_clb #(
     .range_free     (range_free),
     .stream_idle    (stream_idle),
     .stat_drop      (stat_drop),
-    .stat_bad_frame (stat_bad_frame)
+    .stat_bad_frame (stat_bad_frame),
+    .stat_signature (stat_signature)
   );
 
   posadas_count_ram u_count_ram (
diff --git a/rtl/posadas_count.sv b/rtl/posadas_count.sv
index 94e1f09..294e4da 100644
--- a/rtl/posadas_count.sv
+++ b/rtl/posadas_count.sv
@@ -3,7 +3,8 @@
 // one cycle from read data to write data; a record that reads the word written on the same edge
 // takes it from last_word instead. Between the passes the scan turns counts into start offsets,
 // and after the scatter pass the range fill copies the end offsets to the range table, checks
-// them and writes the half back to zero.
+// them and writes the half back to zero. Each pass also sums the crc32 of the records it keeps
+// into its own signature, and a frame whose two signatures differ is flagged like a failed check.
 module posadas_count (
   input  logic        clk,
   input  logic        rst_n,
@@ -43,11 +44,46 @@ module posadas_count (
   input  logic        range_free,
   input  logic        stream_idle,
   output logic        stat_drop,
-  output logic        stat_bad_frame
+  output logic        stat_bad_frame,
+  output logic        stat_signature
 );
 
   localparam int QUEUE_DEPTH = 4;
   localparam logic [10:0] PASS_LIMIT = 11'd1024;
+  localparam logic [31:0] CRC_POLYNOMIAL = 32'hedb88320;
+
+  // One step of the reflected CRC-32 with a zero data bit
+  function automatic logic [31:0] crc_step(input logic [31:0] state);
+    return (state >> 1) ^ (CRC_POLYNOMIAL & {32{state[0]}});
+  endfunction
+
+  // Row k holds the data bits whose XOR gives bit k of the CRC. Data bit b enters at step b and
+  // turns a zero state into the polynomial, which then shifts through the remaining 63 - b steps.
+  function automatic logic [31:0][63:0] crc_matrix();
+    logic [31:0][63:0] taps;
+    logic [31:0]       column;
+    column = CRC_POLYNOMIAL;
+    for (int b = 63; b >= 0; b--) begin
+      for (int k = 0; k < 32; k++) begin
+        taps[k][b] = column[k];
+      end
+      column = crc_step(column);
+    end
+    return taps;
+  endfunction
+
+  // CRC of an all-zero record, the initial and final XOR folded together
+  function automatic logic [31:0] crc_constant();
+    logic [31:0] state;
+    state = '1;
+    for (int b = 0; b < 64; b++) begin
+      state = crc_step(state);
+    end
+    return ~state;
+  endfunction
+
+  localparam logic [31:0][63:0] CRC_TAPS = crc_matrix();
+  localparam logic [31:0] CRC_ZERO = crc_constant();
 
   typedef enum logic [3:0] {
     PHASE_CLEAR,
@@ -120,6 +156,31 @@ module posadas_count (
   logic        queue_push;
   logic        queue_pop;
 
+  // pass signature
+  logic [31:0] crc_next;
+  logic [31:0] crc_value;
+  logic        crc_valid;
+  logic        crc_scatter;
+  logic [31:0] count_signature;
+  logic [31:0] scatter_signature;
+  logic [11:0] count_low;
+  logic [11:0] scatter_low;
+  logic [11:0] count_middle;
+  logic [11:0] scatter_middle;
+  logic [9:0]  count_high;
+  logic [9:0]  scatter_high;
+  logic        middle_valid;
+  logic        middle_scatter;
+  logic [10:0] middle_term;
+  logic        middle_carry;
+  logic [9:0]  upper_term;
+  logic        high_valid;
+  logic        high_scatter;
+  logic [9:0]  high_term;
+  logic        high_carry;
+  logic        signatures_differ;
+  logic        signature_bad;
+
   // record acceptance
   assign queue_room = ({1'b0, queue_count} + {3'b000, update_valid}) < 4'(QUEUE_DEPTH);
   assign in_ready = (phase == PHASE_PASS) & queue_room;
@@ -156,6 +217,8 @@ module posadas_count (
   assign fill_decrease = (walk_field[0] < fill_previous) | (walk_field[1] < walk_field[0]) | (walk_field[2] < walk_field[1]) | (walk_field[3] < walk_field[2]);
   assign fill_mismatch = (walk_write_word == 6'd63) & (walk_field[3] != {5'b00000, pass_kept});
 
+  assign signatures_differ = count_signature != scatter_signature;
+
   assign count_done = (phase == PHASE_DRAIN) & ~update_valid & ~pass_drop & ~expect_scatter;
   assign walk_start = count_done | ((phase == PHASE_FILL_WAIT) & range_free);
 
@@ -243,8 +306,10 @@ module posadas_count (
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       update_valid <= 1'b0;
+      crc_valid <= 1'b0;
     end else begin
       update_valid <= keep;
+      crc_valid <= update_valid;
     end
   end
 
@@ -275,6 +340,82 @@ module posadas_count (
 
   always_ff @(posedge update_clock) begin
     last_word <= update_written;
+    crc_value <= crc_next;
+    crc_scatter <= update_scatter;
+  end
+
+  // crc32 of the kept record
+  always_comb begin
+    for (int k = 0; k < 32; k++) begin
+      crc_next[k] = CRC_ZERO[k] ^ (^(update_data & CRC_TAPS[k]));
+    end
+  end
+
+  // Signatures, cleared as a pass of their kind opens
+  // A 32-bit add in one cycle does not meet the clock once placed, and neither does a 16-bit
+  // ripple with the clock skew of a frozen tree, so the sum is built in three segments of 11,
+  // 11 and 10 bits, each a cycle after the one below it and taking its registered carry. The
+  // last term of a pass is complete five edges after its record was accepted, long before
+  // the range fill ends and the check reads it.
+  assign count_low = {1'b0, count_signature[10:0]} + {1'b0, crc_value[10:0]};
+  assign scatter_low = {1'b0, scatter_signature[10:0]} + {1'b0, crc_value[10:0]};
+  assign count_middle = {1'b0, count_signature[21:11]} + {1'b0, middle_term} + 12'(middle_carry);
+  assign scatter_middle = {1'b0, scatter_signature[21:11]} + {1'b0, middle_term} + 12'(middle_carry);
+  assign count_high = count_signature[31:22] + high_term + 10'(high_carry);
+  assign scatter_high = scatter_signature[31:22] + high_term + 10'(high_carry);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      middle_valid <= 1'b0;
+      high_valid <= 1'b0;
+    end else begin
+      middle_valid <= crc_valid;
+      high_valid <= middle_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    middle_scatter <= crc_scatter;
+    middle_term <= crc_value[21:11];
+    middle_carry <= crc_scatter ? scatter_low[11] : count_low[11];
+    upper_term <= crc_value[31:22];
+    high_scatter <= middle_scatter;
+    high_term <= upper_term;
+    high_carry <= middle_scatter ? scatter_middle[11] : count_middle[11];
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      count_signature <= '0;
+      scatter_signature <= '0;
+    end else begin
+      if (pass_open & ~expect_scatter) begin
+        count_signature <= '0;
+      end else begin
+        if (crc_valid & ~crc_scatter) begin
+          count_signature[10:0] <= count_low[10:0];
+        end
+        if (middle_valid & ~middle_scatter) begin
+          count_signature[21:11] <= count_middle[10:0];
+        end
+        if (high_valid & ~high_scatter) begin
+          count_signature[31:22] <= count_high;
+        end
+      end
+      if (pass_open & expect_scatter) begin
+        scatter_signature <= '0;
+      end else begin
+        if (crc_valid & crc_scatter) begin
+          scatter_signature[10:0] <= scatter_low[10:0];
+        end
+        if (middle_valid & middle_scatter) begin
+          scatter_signature[21:11] <= scatter_middle[10:0];
+        end
+        if (high_valid & high_scatter) begin
+          scatter_signature[31:22] <= scatter_high;
+        end
+      end
+    end
   end
 
   // walk over the 64 words of the half
@@ -341,9 +482,11 @@ module posadas_count (
       stream_bad <= 1'b0;
       stat_drop <= 1'b0;
       stat_bad_frame <= 1'b0;
+      stat_signature <= 1'b0;
       scan_sum <= '0;
       fill_previous <= '0;
       fill_bad <= 1'b0;
+      signature_bad <= 1'b0;
     end else begin
       pass_open <= 1'b0;
       stream_start <= 1'b0;
@@ -438,9 +581,10 @@ module posadas_count (
         PHASE_FILL: begin
           if (walk_write_valid) begin
             fill_previous <= walk_field[3];
-            fill_bad <= fill_bad | fill_decrease | fill_mismatch;
+            fill_bad <= fill_bad | fill_decrease | fill_mismatch | (walk_done & signatures_differ);
           end
           if (walk_done) begin
+            signature_bad <= signatures_differ;
             phase <= PHASE_START_WAIT;
           end
         end
@@ -451,6 +595,7 @@ module posadas_count (
             stream_half <= half;
             stream_bad <= fill_bad;
             stat_bad_frame <= fill_bad;
+            stat_signature <= signature_bad;
             half <= ~half;
             settle_wait <= 1'b1;
             phase <= PHASE_SETTLE;
diff --git a/rtl/posadas_ring.sv b/rtl/posadas_ring.sv
index 2815c53..ce58d4c 100644
--- a/rtl/posadas_ring.sv
+++ b/rtl/posadas_ring.sv
@@ -25,6 +25,7 @@ module posadas_ring #(
   input  logic        clearing,
   input  logic        stat_frame_end,
   input  logic        stat_bad_frame,
+  input  logic        stat_signature,
   input  logic        stat_drop,
   input  logic        stat_bank_stall,
   input  logic        stat_credit_stall
@@ -70,6 +71,7 @@ module posadas_ring #(
   logic                     grid_clk;
   logic                     threshold_clk;
   logic                     status_copy_clk;
+  logic                     status_copy_signature;
 
   // core-domain state
   logic                     apply_request_core;
@@ -90,6 +92,7 @@ module posadas_ring #(
   logic [SNAPSHOT_BITS-1:0] snapshot;
   logic [SNAPSHOT_BITS-1:0] snapshot_next;
   logic                     snapshot_clk;
+  logic                     snapshot_signature;
 
   // status counters
   logic [15:0] frames_ended;
@@ -104,6 +107,7 @@ module posadas_ring #(
   logic        applies_refused_clk;
   logic        bank_stalls_clk;
   logic        credit_stalls_clk;
+  logic        signature_mismatch;
 
   //--------------------------------------------------------------------------
   // ring node
@@ -120,11 +124,11 @@ module posadas_ring #(
 
   always_comb begin
     case (flit_address)
-      ADDRESS_ID: read_value = {16'hc1b0, 8'h01, 8'(MATCH_UNITS)};
+      ADDRESS_ID: read_value = {16'hc1b0, 8'h02, 8'(MATCH_UNITS)};
       ADDRESS_GRID: read_value = {7'h00, shadow_grid};
       ADDRESS_THRESHOLD: read_value = {12'h000, shadow_threshold};
       ADDRESS_APPLY: read_value = {29'd0, apply_ack_ring, apply_request, apply_wanted};
-      ADDRESS_STATUS: read_value = {28'd0, status_copy[3:0]};
+      ADDRESS_STATUS: read_value = {27'd0, status_copy_signature, status_copy[3:0]};
       ADDRESS_ACTIVE_GRID: read_value = {8'h00, status_copy[27:4]};
       ADDRESS_ACTIVE_THRESHOLD: read_value = {12'h000, status_copy[47:28]};
       ADDRESS_FRAMES: read_value = status_copy[79:48];
@@ -349,11 +353,14 @@ module posadas_ring #(
     end
   end
 
+  // The cause of the last bad frame changes on the edge that counts it.
   always_ff @(posedge frames_bad_clk) begin
     if (!rst_n) begin
       frames_bad <= '0;
+      signature_mismatch <= 1'b0;
     end else begin
       frames_bad <= frames_bad + 16'd1;
+      signature_mismatch <= stat_signature;
     end
   end
 
@@ -423,6 +430,7 @@ module posadas_ring #(
 
   always_ff @(posedge snapshot_clk) begin
     snapshot <= snapshot_next;
+    snapshot_signature <= signature_mismatch;
   end
 
   //--------------------------------------------------------------------------
@@ -456,8 +464,10 @@ module posadas_ring #(
   always_ff @(posedge status_copy_clk) begin
     if (!ring_rst_n) begin
       status_copy <= '0;
+      status_copy_signature <= 1'b0;
     end else begin
       status_copy <= snapshot;
+      status_copy_signature <= snapshot_signature;
     end
   end
 
