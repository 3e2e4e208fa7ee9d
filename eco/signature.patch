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
 
diff --git a/design.json b/design.json
index 819aa8a..278f6e6 100644
--- a/design.json
+++ b/design.json
@@ -62,7 +62,7 @@
       "+test=bypass,neighbours",
       "+test=backpressure",
       "+test=config,pending",
-      "+test=sizes",
+      "+test=sizes,signature",
       "+test=core_reset",
       "+test=ring_reset",
       "+test=frame_start,ring",
diff --git a/tb/posadas_clb_model.sv b/tb/posadas_clb_model.sv
index 292a134..cb0b711 100644
--- a/tb/posadas_clb_model.sv
+++ b/tb/posadas_clb_model.sv
@@ -5,6 +5,13 @@ package posadas_clb_model_pkg;
   localparam int MAX_RECORDS = 1024;
   localparam int CELLS = 256;
 
+  // Pattern of atom_data bits that changes crc32 in bit 31 alone, from any record
+  localparam logic [63:0] TOP_BIT_PATTERN = 64'h00C0_0010_0918_0020;
+
+  // ID register: device, then revision
+  localparam logic [15:0] ID_DEVICE = 16'hC1B0;
+  localparam logic [7:0] ID_REVISION = 8'h02;
+
   typedef struct {
     int n_x;
     int n_y;
@@ -31,6 +38,71 @@ package posadas_clb_model_pkg;
     return record;
   endfunction
 
+  function automatic logic [31:0] id_word(int units);
+    return {ID_DEVICE, ID_REVISION, units[7:0]};
+  endfunction
+
+  // crc32 of records and its sums. These are class methods because the simulator inlines a
+  // package function at every call, which made the testbench too large to compile.
+  class record_crc;
+
+    // crc32 of zlib over the eight bytes of a record, atom_data[7:0] first
+    static function logic [31:0] value(logic [63:0] record);
+      logic [31:0] crc;
+      crc = 32'hFFFF_FFFF;
+      for (int i = 0; i < 64; i++)
+        crc = (crc[0] ^ record[i]) ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
+      return ~crc;
+    endfunction
+
+    static function logic [31:0] sum(logic [63:0] records[$]);
+      logic [31:0] total;
+      total = '0;
+      foreach (records[i]) total += value(records[i]);
+      return total;
+    endfunction
+
+    // Flips bits of 'free' in 'base' until crc32 is 'target'. The change that a bit makes does
+    // not depend on the other bits, so this is a linear system over GF(2), solved with a basis
+    // kept by leading bit. Returns 0 when the free bits do not reach every value.
+    static function bit find_record(logic [63:0] base, logic [63:0] free, logic [31:0] target, output logic [63:0] record);
+      logic [31:0] basis[32];
+      logic [63:0] basis_bits[32];
+      bit have[32];
+      logic [31:0] change;
+      logic [63:0] bits;
+      foreach (have[p]) have[p] = 0;
+      record = base;
+      for (int i = 0; i < 64; i++) begin
+        if (!free[i]) continue;
+        change = value(64'd1 << i) ^ value(64'd0);
+        bits = 64'd1 << i;
+        for (int p = 31; p >= 0; p--) begin
+          if (!change[p]) continue;
+          if (!have[p]) begin
+            basis[p] = change;
+            basis_bits[p] = bits;
+            have[p] = 1;
+            break;
+          end
+          change ^= basis[p];
+          bits ^= basis_bits[p];
+        end
+      end
+      change = value(base) ^ target;
+      bits = '0;
+      for (int p = 31; p >= 0; p--) begin
+        if (!change[p]) continue;
+        if (!have[p]) return 0;
+        change ^= basis[p];
+        bits ^= basis_bits[p];
+      end
+      record = base ^ bits;
+      return 1;
+    endfunction
+
+  endclass
+
   // cell hasher
   function automatic int axis_cell(int p, int n);
     longint product;
@@ -90,6 +162,9 @@ package posadas_clb_model_pkg;
     int number;
     bit half;
     bit bad;
+    bit signature_mismatch;
+    logic [31:0] count_signature;
+    logic [31:0] scatter_signature;
     bit predictable;
     int records;
     longint tests;
@@ -105,6 +180,7 @@ package posadas_clb_model_pkg;
     int drops;
     int refused;
     int bad_frames;
+    bit signature_cause;
     int frames;
     bit expect_scatter;
     bit dropping;
@@ -133,6 +209,7 @@ package posadas_clb_model_pkg;
       drops = 0;
       refused = 0;
       bad_frames = 0;
+      signature_cause = 0;
       frames = 0;
       expect_scatter = 0;
       dropping = 1;
@@ -235,13 +312,18 @@ package posadas_clb_model_pkg;
         for (int i = 0; i < MAX_RECORDS; i++) known[half][i] = 0;
       foreach (running[c]) end_offset[c] = running[c];
 
-      // range check
+      // range check and signatures
       result.bad = scattered.size() != counted.size();
       for (int c = 1; c < CELLS; c++)
         if (end_offset[c] < end_offset[c-1]) result.bad = 1;
       if (end_offset[CELLS-1] != counted.size()) result.bad = 1;
+      result.count_signature = record_crc::sum(counted);
+      result.scatter_signature = record_crc::sum(scattered);
+      result.signature_mismatch = result.count_signature != result.scatter_signature;
+      if (result.signature_mismatch) result.bad = 1;
       if (result.bad) begin
         bad_frames++;
+        signature_cause = result.signature_mismatch;
         return result;
       end
 
@@ -249,6 +331,34 @@ package posadas_clb_model_pkg;
       return result;
     endfunction
 
+    // Bits that can change without moving a record to another cell: the index, and on each
+    // axis the low bits of the largest aligned block around the coordinate inside its cell.
+    static function logic [63:0] free_bits(grid_config_t cfg, logic [63:0] record);
+      logic [63:0] free;
+      int n[3];
+      int p;
+      int c;
+      int block;
+      n = '{cfg.n_x, cfg.n_y, cfg.n_z};
+      free = '0;
+      free[63:54] = '1;
+      for (int axis = 0; axis < 3; axis++) begin
+        p = coord(record, axis);
+        c = axis_cell(p, n[axis]);
+        for (int k = 1; k <= 18; k++) begin
+          block = p & ~((1 << k) - 1);
+          if (block < axis_low(c, n[axis]) || block + (1 << k) - 1 > axis_high(c, n[axis])) break;
+          free[18 * axis + k - 1] = 1'b1;
+        end
+      end
+      return free;
+    endfunction
+
+    // STATUS once the block has settled: nothing pending, count memory clear
+    function logic [31:0] settled_status();
+      return {27'h0, signature_cause, 2'b00, last_refused, configured};
+    endfunction
+
     function int range_start(int c);
       return (c == 0) ? 0 : end_offset[c-1];
     endfunction
diff --git a/tb/posadas_clb_tb.sv b/tb/posadas_clb_tb.sv
index 8b174f9..7eadd1f 100644
--- a/tb/posadas_clb_tb.sv
+++ b/tb/posadas_clb_tb.sv
@@ -347,6 +347,8 @@ module posadas_clb_tb;
   longint frame_tests[$];
   longint frame_latency[$];
   bit frame_bad[$];
+  bit frame_mismatch[$];
+  int frame_pairs[$];
   longint pairs_total = 0;
   longint tests_total = 0;
 
@@ -408,6 +410,8 @@ module posadas_clb_tb;
     pair_last_cycle.push_back(cycle);
     frame_tests.push_back(want.tests);
     frame_bad.push_back(want.bad);
+    frame_mismatch.push_back(want.signature_mismatch);
+    frame_pairs.push_back(want.pairs.size());
     pairs_total += want.pairs.size();
     tests_total += want.tests;
     frames_checked++;
@@ -751,7 +755,7 @@ module posadas_clb_tb;
     repeat (6) tickets.push_back(ring_post(ring_flit(0, 0, REG_ID, '0)));
     foreach (tickets[i]) begin
       ring_wait(tickets[i], back, lost);
-      if (!lost && back[31:8] !== 24'hC1B001) fail($sformatf("ID read after the ring reset returned %h", back[31:0]));
+      if (!lost && back[31:0] !== id_word(match_units)) fail($sformatf("ID read after the ring reset returned %h", back[31:0]));
     end
     if (ring_first_access == first_access) fail("bench: no flit was taken at the first edge after the ring reset");
   endtask
@@ -844,9 +848,9 @@ module posadas_clb_tb;
       fail($sformatf("%s: DROPS reads %0d dropped, %0d refused; expected %0d, %0d",
                      where, value[15:0], value[31:16], model.drops, model.refused));
     ring_read(REG_STATUS, value);
-    if (value !== {30'h0, model.last_refused, model.configured})
-      fail($sformatf("%s: STATUS reads %h; expected configured %0d, refused %0d, nothing pending",
-                     where, value, model.configured, model.last_refused));
+    if (value !== model.settled_status())
+      fail($sformatf("%s: STATUS reads %h; expected configured %0d, refused %0d, nothing pending, signature cause %0d",
+                     where, value, model.configured, model.last_refused, model.signature_cause));
     if (model.configured) begin
       ring_read(REG_ACTIVE_GRID, value);
       if (value !== active_grid_word(model.active)) fail($sformatf("%s: ACTIVE_GRID reads %h", where, value));
@@ -1081,7 +1085,7 @@ module posadas_clb_tb;
     #17.3;
     rst_n = 1'b1;
     ring_read(REG_ID, value);
-    if (value[31:8] !== 24'hC1B001) fail($sformatf("ID reads %h", value));
+    if ({value[31:8], 8'h00} !== id_word(0)) fail($sformatf("ID reads %h", value));
     match_units = value[7:0];
     if (match_units < 6 || match_units > 12) fail($sformatf("ID gives %0d match units", match_units));
     model.match_units = match_units;
@@ -1585,8 +1589,9 @@ module posadas_clb_tb;
     send_frame(base, moved);
     wait_idle();
 
-    // One atom into a cell whose next cell is full: no flag, a slot written twice and one
-    // left from the frame before on this half. Two frames later the same half is used.
+    // One atom into a cell whose next cell is full: a slot written twice and one left from the
+    // frame before on this half. Two frames later the same half is used. Another record of
+    // the pass is changed inside its cell so that the signature is kept and nothing flags the frame.
     send_same(base);
     uniform_frame(cfg, 20, records);
     send_same(records);
@@ -1594,6 +1599,7 @@ module posadas_clb_tb;
     for (int i = 0; i < moved.size(); i++)
       if (cell_of(cfg, moved[i]) == row + 1) begin
         move_atom(cfg, moved, i, row + 3);
+        cancel_signature(cfg, base, moved, (i + 1) % moved.size());
         break;
       end
     send_frame(base, moved);
@@ -1602,6 +1608,325 @@ module posadas_clb_tb;
     check_status("sizes end");
   endtask
 
+  // ------------------------------------------------------------------
+  // pass signature
+
+  // Index of the first record from 'start' on whose free bits hold all of 'bits'.
+  function automatic int free_record(grid_config_t cfg, record_q records, logic [63:0] bits, int start);
+    for (int i = start; i < records.size(); i++)
+      if ((posadas_clb_model::free_bits(cfg, records[i]) & bits) == bits) return i;
+    fail("bench: no record can take the change inside its cell");
+    return 0;
+  endfunction
+
+  // Changes records[which] inside its cell until its crc32 is 'crc'.
+  function automatic void set_crc(grid_config_t cfg, ref record_q records, input int which, input logic [31:0] crc);
+    logic [63:0] solved;
+    if (!record_crc::find_record(records[which], posadas_clb_model::free_bits(cfg, records[which]), crc, solved))
+      fail($sformatf("bench: the free bits of record %h do not reach every crc32", records[which]));
+    if (cell_of(cfg, solved) != cell_of(cfg, records[which])) fail("bench: a record left its cell when its crc32 was set");
+    records[which] = solved;
+  endfunction
+
+  // Brings the signature of 'changed' back to that of 'original' through record 'which'.
+  function automatic void cancel_signature(grid_config_t cfg, record_q original, ref record_q changed, input int which);
+    set_crc(cfg, changed, which, record_crc::value(changed[which]) + record_crc::sum(original) - record_crc::sum(changed));
+  endfunction
+
+  function automatic logic [63:0] atom_with_crc(grid_config_t cfg, int cell_id, logic [31:0] crc);
+    record_q records;
+    records.push_back(atom_in_cell(cfg, cell_id, random_index()));
+    set_crc(cfg, records, 0, crc);
+    return records[0];
+  endfunction
+
+  // Moves 'count' atoms of cell a into cell b and as many of b into a, so the cell totals stay.
+  function automatic void swap_cells(grid_config_t cfg, ref record_q records, input int a, input int b, input int count);
+    int from_a[$];
+    int from_b[$];
+    foreach (records[i]) begin
+      if (cell_of(cfg, records[i]) == a && from_a.size() < count) from_a.push_back(i);
+      if (cell_of(cfg, records[i]) == b && from_b.size() < count) from_b.push_back(i);
+    end
+    if (from_a.size() < count || from_b.size() < count) fail("bench: too few atoms to swap between two cells");
+    foreach (from_a[k]) move_atom(cfg, records, from_a[k], b);
+    foreach (from_b[k]) move_atom(cfg, records, from_b[k], a);
+  endfunction
+
+  function automatic int first_in_cell(grid_config_t cfg, record_q records, int cell_id, int start);
+    for (int i = start; i < records.size(); i++)
+      if (cell_of(cfg, records[i]) == cell_id) return i;
+    fail($sformatf("bench: no atom in cell %0d", cell_id));
+    return 0;
+  endfunction
+
+  // Frames from 'first' on against the intended outcome, so that a case which the model
+  // does not see as meant fails here. Good frames must give pairs, or a false flag would
+  // show only in FRAMES.
+  task automatic expect_frames(string what, int first, bit bad[$], bit mismatch[$]);
+    logic [31:0] value;
+    wait_idle();
+    if (frames_checked != first + bad.size())
+      fail($sformatf("bench: %s: %0d frames ended, not %0d", what, frames_checked - first, bad.size()));
+    foreach (bad[k]) begin
+      if (frame_bad[first + k] != bad[k] || frame_mismatch[first + k] != mismatch[k])
+        fail($sformatf("bench: %s: case %0d is bad %0d with signature mismatch %0d in the model", what, k,
+                       frame_bad[first + k], frame_mismatch[first + k]));
+      if (!bad[k] && frame_pairs[first + k] == 0) fail($sformatf("bench: %s: case %0d passes no pair", what, k));
+    end
+    check_status(what);
+    ring_read(REG_ID, value);
+    if (value !== id_word(match_units)) fail($sformatf("%s: ID reads %h", what, value));
+  endtask
+
+  // The x axis has six cells, so cell edges are not aligned to a power of two and x[5] of the
+  // pattern can cross one. Each segment sends its frames and is then checked in one place,
+  // with STATUS and ID read back.
+  task automatic run_signature();
+    grid_config_t cfg;
+    record_q base;
+    record_q changed;
+    record_q other;
+    record_q records;
+    bit bad[$];
+    bit mismatch[$];
+    string what;
+    logic [31:0] difference;
+    int row;
+    int far;
+    int spare;
+    int first;
+    int i;
+    int j;
+    int k;
+    int x;
+
+    cfg = make_config(6, 8, 4, 0);
+    cfg.threshold = typical_threshold(cfg) * 2;
+    start_up(cfg);
+    atom_gap_percent = 0;
+    pair_ready_percent = 100;
+    if (record_crc::value(64'h0) !== 32'h6522_DF69 || record_crc::value(64'h0123_4567_89AB_CDEF) !== 32'h443B_E247)
+      fail("bench: crc32 of the model differs from the table");
+
+    // Three atoms in each of four home cells along a row and in a far home cell, and atoms
+    // elsewhere. The cell after the row and cell (1, 5, 1) stay empty.
+    row = cell_index(cfg, 1, 3, 1);
+    far = cell_index(cfg, 4, 4, 2);
+    spare = cell_index(cfg, 1, 5, 1);
+    base.delete();
+    for (int c = 0; c < 4; c++)
+      repeat (3) base.push_back(atom_in_cell(cfg, row + c, random_index()));
+    repeat (3) base.push_back(atom_in_cell(cfg, far, random_index()));
+    while (base.size() < 52) begin
+      k = draw(cell_count(cfg));
+      if (k != spare && k != row + 4) base.push_back(atom_in_cell(cfg, k, random_index()));
+    end
+    shuffle_records(base);
+    if ((record_crc::value(base[0]) ^ record_crc::value(base[0] ^ TOP_BIT_PATTERN)) !== 32'h8000_0000)
+      fail("bench: the pattern does not change crc32 in bit 31 alone");
+
+    for (int segment = 0; segment < 9; segment++) begin
+      first = frames_checked;
+      case (segment)
+
+        // Equal counts and end offsets, other records: x[0] inside a cell, the index, one atom
+        // each way between neighbouring cells, two each way between cells apart, coordinates
+        // traded, one record copied over another of its cell. The signature alone flags them.
+        0: begin
+          what = "signature mismatches";
+          changed = base;
+          i = free_record(cfg, changed, 64'h1, 0);
+          changed[i] = changed[i] ^ 64'h1;
+          send_frame(base, changed);
+          changed = base;
+          changed[5] = changed[5] ^ (64'(1 + draw(1023)) << 54);
+          send_frame(base, changed);
+          changed = base;
+          swap_cells(cfg, changed, row + 1, row + 2, 1);
+          send_frame(base, changed);
+          changed = base;
+          swap_cells(cfg, changed, row, row + 3, 2);
+          send_frame(base, changed);
+          changed = base;
+          i = first_in_cell(cfg, changed, row, 0);
+          j = first_in_cell(cfg, changed, row + 2, 0);
+          changed[i] = {base[i][63:54], base[j][53:0]};
+          changed[j] = {base[j][63:54], base[i][53:0]};
+          send_frame(base, changed);
+          changed = base;
+          i = first_in_cell(cfg, changed, row + 1, 0);
+          j = first_in_cell(cfg, changed, row + 1, i + 1);
+          changed[j] = changed[i];
+          send_frame(base, changed);
+          bad = '{1, 1, 1, 1, 1, 1};
+          mismatch = '{1, 1, 1, 1, 1, 1};
+        end
+
+        // Passes that must pass: shuffled, with passes of the wrong kind between and before
+        // them, and with other records beyond the 1,024th. STATUS[4] keeps its 1.
+        1: begin
+          what = "signature passes";
+          changed = base;
+          shuffle_records(changed);
+          send_frame(base, changed);
+          uniform_frame(cfg, 30, other);
+          push_pass(base, 0);
+          push_pass(other, 0);
+          push_pass(changed, 1);
+          push_pass(other, 1);
+          push_pass(changed, 0);
+          push_pass(base, 1);
+          records.delete();
+          foreach (base[n])
+            if (cell_of(cfg, base[n]) >= row && cell_of(cfg, base[n]) < row + 4) records.push_back(base[n]);
+          while (records.size() < MAX_RECORDS) records.push_back(atom_in_cell(cfg, 0, random_index()));
+          shuffle_records(records);
+          changed = records;
+          shuffle_records(changed);
+          repeat (3) records.push_back(atom_in_cell(cfg, draw(cell_count(cfg)), random_index()));
+          repeat (5) changed.push_back(atom_in_cell(cfg, row, random_index()));
+          send_frame(records, changed);
+          bad = '{0, 0, 0, 0};
+          mismatch = '{0, 0, 0, 0};
+        end
+
+        // Changes whose crc32 differences cancel in the sum, streamed as scattered: the
+        // pattern on two atoms, atoms swapped between cells with a record of a third cell set
+        // to cancel, records changed inside their cells with one set to cancel, and crc32
+        // values 0xFFFFFFFF and 1 against 0 and 0, which carry through every bit of the sum.
+        2: begin
+          what = "cancelling changes";
+          changed = base;
+          i = free_record(cfg, changed, TOP_BIT_PATTERN, 0);
+          j = free_record(cfg, changed, TOP_BIT_PATTERN, i + 1);
+          changed[i] = changed[i] ^ TOP_BIT_PATTERN;
+          changed[j] = changed[j] ^ TOP_BIT_PATTERN;
+          send_frame(base, changed);
+          for (int swap = 0; swap < 3; swap++) begin
+            changed = base;
+            case (swap)
+              0: swap_cells(cfg, changed, row, row + 1, 1);
+              1: swap_cells(cfg, changed, row, far, 1);
+              default: swap_cells(cfg, changed, row + 1, far, 2);
+            endcase
+            cancel_signature(cfg, base, changed, first_in_cell(cfg, changed, row + 2 + swap % 2, 0));
+            send_frame(base, changed);
+          end
+          changed = base;
+          repeat (6) begin
+            k = draw(changed.size() - 1);
+            changed[k] = changed[k] ^ (((64'(draw(1 << 30)) << 34) | 64'(draw(1 << 30))) &
+                                       posadas_clb_model::free_bits(cfg, changed[k]));
+          end
+          cancel_signature(cfg, base, changed, changed.size() - 1);
+          send_frame(base, changed);
+          records = base;
+          changed = base;
+          shuffle_records(changed);
+          records.push_back(atom_with_crc(cfg, row, 32'hFFFF_FFFF));
+          records.push_back(atom_with_crc(cfg, row + 2, 32'h0000_0001));
+          changed.push_back(atom_with_crc(cfg, row, 32'h0000_0000));
+          changed.push_back(atom_with_crc(cfg, row + 2, 32'h0000_0000));
+          send_frame(records, changed);
+          bad = '{0, 0, 0, 0, 0, 0};
+          mismatch = '{0, 0, 0, 0, 0, 0};
+        end
+
+        // The pattern on two atoms that it moves from cell (1, 5, 1) to (0, 5, 1): the range
+        // check flags the frame and STATUS[4] falls to 0.
+        3: begin
+          what = "cancelling pattern across a cell edge";
+          x = axis_low(1, cfg.n_x);
+          while (!(x[5] && (x ^ 32) < axis_low(1, cfg.n_x))) x++;
+          records = base;
+          repeat (2)
+            records.push_back(make_record(random_index(), x, axis_low(5, cfg.n_y) + 1024 * (1 + draw(8)),
+                                          axis_low(1, cfg.n_z) + 2 * draw(1000)));
+          changed = records;
+          for (int n = base.size(); n < records.size(); n++) begin
+            changed[n] = changed[n] ^ TOP_BIT_PATTERN;
+            if (cell_of(cfg, records[n]) != spare || cell_of(cfg, changed[n]) != spare - 1)
+              fail("bench: the pattern did not move the atom from cell (1, 5, 1) to (0, 5, 1)");
+          end
+          send_frame(records, changed);
+          bad = '{1};
+          mismatch = '{0};
+        end
+
+        // Signature and record count together, after a good frame that leaves STATUS[4] at 0:
+        // one bad frame, STATUS[4] 1.
+        4: begin
+          what = "signature and record count";
+          send_same(base);
+          changed = base;
+          i = free_record(cfg, changed, 64'h1, 0);
+          changed[i] = changed[i] ^ 64'h1;
+          void'(changed.pop_back());
+          send_frame(base, changed);
+          bad = '{0, 1};
+          mismatch = '{0, 1};
+        end
+
+        // Flagged without the signature: an extra record whose crc32 is 0, which only the
+        // record count sees, and an atom into the last cell of the row, whose next cell is
+        // empty, with the signature kept. Then the same move with the signature changed.
+        5: begin
+          what = "record count or range check alone";
+          changed = base;
+          changed.push_back(atom_with_crc(cfg, row + 1, 32'h0));
+          send_frame(base, changed);
+          changed = base;
+          move_atom(cfg, changed, first_in_cell(cfg, changed, row + 1, 0), row + 3);
+          other = changed;
+          cancel_signature(cfg, base, changed, first_in_cell(cfg, changed, row, 0));
+          send_frame(base, changed);
+          bad = '{1, 1};
+          mismatch = '{0, 0};
+        end
+        6: begin
+          what = "range check and signature";
+          send_frame(base, other);
+          bad = '{1};
+          mismatch = '{1};
+        end
+
+        // Signatures one bit apart: bits 0 and 16 through a record set inside its cell, bit
+        // 31 through the pattern on one atom.
+        7: begin
+          what = "signatures one bit apart";
+          for (int bit_number = 0; bit_number <= 16; bit_number += 16) begin
+            changed = base;
+            difference = (record_crc::sum(base) ^ (32'h1 << bit_number)) - record_crc::sum(base);
+            set_crc(cfg, changed, bit_number + 1, record_crc::value(changed[bit_number + 1]) + difference);
+            if ((record_crc::sum(changed) ^ record_crc::sum(base)) !== (32'h1 << bit_number))
+              fail("bench: the signatures differ in other bits");
+            send_frame(base, changed);
+          end
+          changed = base;
+          i = free_record(cfg, changed, TOP_BIT_PATTERN, 0);
+          changed[i] = changed[i] ^ TOP_BIT_PATTERN;
+          send_frame(base, changed);
+          bad = '{1, 1, 1};
+          mismatch = '{1, 1, 1};
+        end
+
+        // A core reset clears STATUS[4] with the counters.
+        default: begin
+          what = "signature after a core reset";
+          core_reset_pulse(3);
+          flush_pass();
+          apply_shadow_after_reset();
+          first = frames_checked;
+          send_same(base);
+          bad = '{0};
+          mismatch = '{0};
+        end
+      endcase
+      expect_frames(what, first, bad, mismatch);
+    end
+  endtask
+
   task automatic run_core_reset();
     grid_config_t cfg;
     grid_config_t other;
@@ -1745,7 +2070,7 @@ module posadas_clb_tb;
     ring_reset_pulse(4);
     ticket = ring_post(ring_flit(0, 0, REG_ID, '0));
     ring_wait(ticket, back, lost);
-    if (!lost && back[31:8] !== 24'hC1B001) fail("ID read just after the ring reset returned other data");
+    if (!lost && back[31:0] !== id_word(match_units)) fail("ID read just after the ring reset returned other data");
     ring_read(REG_GRID, value);
     if (value !== '0) fail("GRID survived the ring reset");
     ring_read(REG_THRESHOLD, value);
@@ -1833,7 +2158,7 @@ module posadas_clb_tb;
     ring_reset_pulse(3, 0.010);
     foreach (tickets[i]) begin
       ring_wait(tickets[i], back, lost);
-      if (!lost && back[31:8] !== 24'hC1B001) fail("ID read around the ring reset returned other data");
+      if (!lost && back[31:0] !== id_word(match_units)) fail("ID read around the ring reset returned other data");
     end
     write_shadow(model.active);
     wait_idle();
@@ -1904,7 +2229,7 @@ module posadas_clb_tb;
       ring_wait(tickets[i], back, lost);
       if (lost) continue;
       if (address[i] == REG_FRAMES) want = {model.bad_frames[15:0], frames_ended[15:0]};
-      else want = {30'h0, model.last_refused, model.configured};
+      else want = model.settled_status();
       if (back[31:0] === want) begin
         copied = 1;
       end else if (back[31:0] !== '0 || copied) begin
@@ -1969,7 +2294,7 @@ module posadas_clb_tb;
         ring_read(a[7:0], value);
         if (value !== original[a]) fail($sformatf("register %0d changed from %h to %h after a write", a, original[a], value));
       end
-    if (original[REG_ID] !== {24'hC1B001, match_units[7:0]}) fail("ID changed");
+    if (original[REG_ID] !== id_word(match_units)) fail("ID changed");
 
     // unused addresses
     for (int i = 0; i < 24; i++) begin
@@ -2330,6 +2655,7 @@ module posadas_clb_tb;
         "backpressure": run_backpressure();
         "config": run_config();
         "sizes": run_sizes();
+        "signature": run_signature();
         "core_reset": run_core_reset();
         "ring_reset": run_ring_reset();
         "ring": run_ring();
