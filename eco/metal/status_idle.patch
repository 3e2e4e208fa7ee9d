diff -ruN metal_base/design.json metal_work/design.json
--- metal_base/design.json	2026-12-21 07:39:19.400247107 +0000
+++ metal_work/design.json	2026-12-21 08:19:22.330258457 +0000
@@ -65,7 +65,7 @@
       "+test=sizes,signature",
       "+test=core_reset",
       "+test=ring_reset",
-      "+test=frame_start,ring",
+      "+test=frame_start,ring,idle",
       "+test=random +seed=2",
       "+test=random +seed=3",
       "+test=core_reset +seed=2"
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
 
diff -ruN metal_base/tb/posadas_clb_model.sv metal_work/tb/posadas_clb_model.sv
--- metal_base/tb/posadas_clb_model.sv	2026-12-21 07:39:19.399883539 +0000
+++ metal_work/tb/posadas_clb_model.sv	2026-12-21 08:18:01.550648558 +0000
@@ -10,7 +10,7 @@
 
   // ID register: device, then revision
   localparam logic [15:0] ID_DEVICE = 16'hC1B0;
-  localparam logic [7:0] ID_REVISION = 8'h02;
+  localparam logic [7:0] ID_REVISION = 8'h03;
 
   typedef struct {
     int n_x;
@@ -182,6 +182,7 @@
     int bad_frames;
     bit signature_cause;
     int frames;
+    int frames_out;
     bit expect_scatter;
     bit dropping;
     bit half;
@@ -211,6 +212,7 @@
       bad_frames = 0;
       signature_cause = 0;
       frames = 0;
+      frames_out = 0;
       expect_scatter = 0;
       dropping = 1;
       half = 0;
@@ -261,6 +263,7 @@
           expect_scatter = 1;
         end else begin
           result = make_frame(count_pass, pass_records);
+          frames_out++;
           expect_scatter = 0;
           half = !half;
         end
@@ -354,9 +357,20 @@
       return free;
     endfunction
 
+    // The testbench calls this as a frame's pair_last beat is accepted.
+    function void frame_ended();
+      frames_out--;
+    endfunction
+
+    // STATUS[5] with no set pending and the count memory clear: no record taken in the current
+    // pass, no count pass waiting for its scatter pass, and every frame's pair_last beat taken
+    function bit idle();
+      return pass_length == 0 && !expect_scatter && frames_out == 0;
+    endfunction
+
     // STATUS once the block has settled: nothing pending, count memory clear
     function logic [31:0] settled_status();
-      return {27'h0, signature_cause, 2'b00, last_refused, configured};
+      return {26'h0, idle(), signature_cause, 2'b00, last_refused, configured};
     endfunction
 
     function int range_start(int c);
diff -ruN metal_base/tb/posadas_clb_tb.sv metal_work/tb/posadas_clb_tb.sv
--- metal_base/tb/posadas_clb_tb.sv	2026-12-21 07:39:19.399959044 +0000
+++ metal_work/tb/posadas_clb_tb.sv	2026-12-21 10:49:17.976371010 +0000
@@ -82,10 +82,15 @@
 
   // clocks
   real period_ns = 1.0;
+  bit clock_stopped = 0;
 
+  // clk stops low while clock_stopped is set
   initial begin
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
-    forever #(period_ns / 2.0) clk = ~clk;
+    forever begin
+      #(period_ns / 2.0);
+      if (clk || !clock_stopped) clk = ~clk;
+    end
   end
 
   initial begin
@@ -416,6 +421,7 @@
     tests_total += want.tests;
     frames_checked++;
     frames_ended++;
+    model.frame_ended();
     got_pairs.delete();
     got_beats = 0;
   endfunction
@@ -719,8 +725,11 @@
     value = back[31:0];
   endtask
 
+  // Every STATUS read: one snapshot never shows idle beside a pending set or the clear.
   task automatic ring_read(logic [7:0] address, output logic [31:0] value);
     ring_access(0, address, '0, value);
+    if (address == REG_STATUS && value[3:2] != 2'b00 && value[5] !== 1'b0)
+      fail($sformatf("STATUS reads %h: idle in a snapshot with a set pending or the count memory clearing", value));
   endtask
 
   task automatic ring_write(logic [7:0] address, logic [31:0] data);
@@ -794,6 +803,11 @@
     hold_ready_low = 0;
     ring_read(REG_APPLY, value);
     if (value[2:0] == 3'b000) fail("APPLY reads idle right after a request");
+    wait_apply_done();
+  endtask
+
+  task automatic wait_apply_done();
+    logic [31:0] value;
     for (int poll = 0; poll < 400; poll++) begin
       ring_read(REG_APPLY, value);
       if (value[2:0] == 3'b000) break;
@@ -2611,6 +2625,491 @@
   endtask
 
   // ------------------------------------------------------------------
+  // idle
+
+  // A read shows a snapshot at most 9 ring_clk cycles and 6 clk cycles old. The idle test runs
+  // the core clock at 6 ns, so that the clear, the scan and the range fill outlast that age and
+  // a snapshot can fall inside the few core cycles for which a set stays pending.
+  localparam real IDLE_PERIOD_NS = 6.0;
+  localparam real WINDOW_PERIOD_NS = 60.0;
+
+  function automatic real copy_age_ns();
+    return 9 * 10.0 + 6 * period_ns;
+  endfunction
+
+  function automatic int copy_age_cycles();
+    return int'($ceil(copy_age_ns() / 10.0));
+  endfunction
+
+  realtime poll_time[$];
+  logic [31:0] poll_value[$];
+  bit polling = 0;
+
+  function automatic void push_part(record_q records, int first, int count, bit scatter);
+    for (int i = first; i < first + count; i++) atom_queue.push_back('{records[i], i == records.size() - 1, scatter});
+  endfunction
+
+  task automatic wait_taken();
+    while (atom_queue.size() != 0) @(posedge clk);
+  endtask
+
+  // STATUS of a block with nothing pending and the count memory clear, with idle as given
+  function automatic logic [31:0] status_with_idle(bit want);
+    logic [31:0] status;
+    status = model.settled_status();
+    status[5] = want;
+    return status;
+  endfunction
+
+  // Nothing may change in the block from the call until the read. The read is executed at
+  // least the copy's age later, so it shows a snapshot taken after the call.
+  task automatic expect_status(string what, logic [31:0] want);
+    logic [31:0] value;
+    ring_cycles(copy_age_cycles() + 1);
+    ring_read(REG_STATUS, value);
+    if (value !== want) fail($sformatf("%s: STATUS reads %h; expected %h", what, value, want));
+  endtask
+
+  task automatic expect_idle(string what, bit want);
+    if (model.idle() != want) fail($sformatf("bench: %s: the model predicts idle %0d", what, model.idle()));
+    expect_status(what, status_with_idle(want));
+  endtask
+
+  task automatic expect_ready(string what, logic want);
+    @(negedge clk);
+    if (atom_ready !== want) fail($sformatf("%s: atom_ready is %b", what, atom_ready));
+  endtask
+
+  // STATUS over and over, each read with the time of the ring_clk edge that executed it, half a
+  // cycle before the falling edge that returned it.
+  task automatic poll_status();
+    logic [31:0] value;
+    poll_time.delete();
+    poll_value.delete();
+    while (polling) begin
+      ring_read(REG_STATUS, value);
+      poll_time.push_back($realtime - 5.5);
+      poll_value.push_back(value);
+    end
+  endtask
+
+  // Every read of the poll shows 'want'. Returns how many of them have their snapshot between
+  // 'start' and 'stop' for certain.
+  function automatic int check_polls(string what, realtime start, realtime stop, logic [31:0] want);
+    int counted;
+    counted = 0;
+    foreach (poll_time[i]) begin
+      if (poll_value[i] !== want) fail($sformatf("%s: STATUS reads %h at %0t; expected %h", what, poll_value[i], poll_time[i], want));
+      if (poll_time[i] - copy_age_ns() > start && poll_time[i] < stop) counted++;
+    end
+    $display("idle: %0d of %0d reads fall inside %s", counted, poll_time.size(), what);
+    return counted;
+  endfunction
+
+  // Applies until a read shows the set pending in the core. Each apply waits for its handshake
+  // to finish and starts one ring_clk cycle later than the one before, so that the snapshot
+  // handshake is met at every phase. A snapshot on the edge where the count pass opens again
+  // may show neither idle nor the pending set, and a later read of the same apply must then
+  // show idle.
+  task automatic catch_pending(string what);
+    logic [31:0] value;
+    bit seen;
+    bit neither;
+    int attempt;
+    seen = 0;
+    for (attempt = 0; attempt < 40 && !seen; attempt++) begin
+      ring_cycles(attempt % 10);
+      ring_write(REG_APPLY, 32'h1);
+      neither = 0;
+      repeat (10) begin
+        ring_read(REG_STATUS, value);
+        if (value[2]) seen = 1;
+        if (value[5] === value[2]) neither = 1;
+        if (value[5]) neither = 0;
+      end
+      if (neither) fail($sformatf("%s: STATUS reads %h at the end of an apply, neither idle nor holding a pending set", what, value));
+      wait_apply_done();
+      void'(model.apply(shadow));
+    end
+    $display("idle: %s seen pending after %0d applies", what, attempt);
+    if (!seen) fail($sformatf("%s: no STATUS read showed the set pending in %0d applies", what, attempt));
+  endtask
+
+  // A ring reset alone: the copy reads 0 at the first edge after it and until the first
+  // snapshot, then the status with idle as given, within the copy's age.
+  task automatic check_copy_reset(string what, bit want_idle);
+    logic [31:0] want;
+    logic [47:0] back;
+    bit lost;
+    bit copied;
+    int executed;
+    int first_access;
+    int tickets[$];
+    want = status_with_idle(want_idle);
+    @(posedge ring_clk);
+    #(1.0 + real'(timing_below(80)) / 10.0);
+    ring_rst_n = 1'b0;
+    repeat (3) @(posedge ring_clk);
+    #2.5;
+    ring_rst_n = 1'b1;
+    shadow = '{0, 0, 0, 0, 0};
+    first_access = ring_first_access;
+    repeat (copy_age_cycles() + 4) tickets.push_back(ring_post(ring_flit(0, 0, REG_STATUS, '0)));
+    copied = 0;
+    executed = 0;
+    foreach (tickets[i]) begin
+      ring_wait(tickets[i], back, lost);
+      if (lost) continue;
+      if (back[31:0] === want) copied = 1;
+      else if (back[31:0] !== '0 || copied)
+        fail($sformatf("%s: STATUS read %h %0d ring cycles after the ring reset, expected 0 or %h", what, back[31:0], executed, want));
+      else if (executed >= copy_age_cycles())
+        fail($sformatf("%s: the status copy still read 0 %0d ring cycles after the ring reset", what, executed));
+      if (executed == 0 && copied) fail($sformatf("%s: STATUS read %h at the first edge after the ring reset", what, back[31:0]));
+      executed++;
+    end
+    if (ring_first_access == first_access) fail($sformatf("bench: %s: no read was taken at the first edge after the ring reset", what));
+    if (!copied) fail($sformatf("%s: no snapshot reached the status copy after the ring reset", what));
+  endtask
+
+
+  // The controller's order: atom_valid low, one read of STATUS at least the copy's age later,
+  // then clk stops. With ring_reset set, the ring is reset while clk is stopped, and the copy
+  // reads 0 until clk runs again.
+  task automatic stop_clock(string what, int cycles, bit ring_reset);
+    logic [31:0] value;
+    logic [31:0] want;
+    realtime stopped;
+    realtime restart;
+    bit copied;
+    want = status_with_idle(1);
+    wait_taken();
+    expect_idle(what, 1);
+    @(negedge clk);
+    clock_stopped = 1;
+    stopped = $realtime;
+    if (ring_reset) begin
+      #(cycles * period_ns / 2.0);
+      @(posedge ring_clk);
+      #2.5;
+      ring_rst_n = 1'b0;
+      repeat (3) @(posedge ring_clk);
+      #2.5;
+      ring_rst_n = 1'b1;
+      shadow = '{0, 0, 0, 0, 0};
+    end
+    while ($realtime < stopped + cycles * period_ns) begin
+      ring_read(REG_STATUS, value);
+      if (ring_reset && value !== '0)
+        fail($sformatf("%s: STATUS reads %h after a ring reset with clk stopped", what, value));
+      if (!ring_reset && value !== want)
+        fail($sformatf("%s: STATUS reads %h with clk stopped; expected %h", what, value, want));
+    end
+    clock_stopped = 0;
+    restart = $realtime;
+
+    // The copy catches up within its age once clk runs. After a ring reset the core half of
+    // the snapshot handshake first takes the reset through its synchronizer, 6 clk edges more.
+    copied = 0;
+    while (!copied && $realtime < restart + copy_age_ns() + 6 * period_ns) begin
+      ring_read(REG_STATUS, value);
+      if (value === want) copied = 1;
+      else if (!ring_reset || value !== '0)
+        fail($sformatf("%s: STATUS reads %h after clk restarts; expected %h", what, value, want));
+    end
+    if (!copied) fail($sformatf("%s: STATUS did not read %h after clk restarted", what, want));
+  endtask
+
+  // A count pass of one record, taken at take_edge. Between the input closing the pass and the
+  // record reaching the count unit the block must read busy.
+  task automatic one_record_frame(grid_config_t cfg, longint take_edge, output longint done_edge);
+    record_q single;
+    realtime taken;
+    int frames_before;
+    single.delete();
+    single.push_back(atom_in_cell(cfg, cell_index(cfg, 1, 1, 0), random_index()));
+    while (cycle < take_edge - 1) begin
+      @(posedge clk);
+      #1;
+    end
+    if (atom_ready !== 1'b1) fail("atom_ready low between frames with the count pass open");
+    push_part(single, 0, 1, 0);
+    @(posedge clk);
+    taken = $realtime;
+    #1;
+    if (atom_queue.size() != 0) fail($sformatf("the one-record count pass was not taken at edge %0d", take_edge));
+    polling = 1;
+    fork
+      poll_status();
+      begin
+        #(copy_age_ns() + 12 * period_ns);
+        polling = 0;
+      end
+    join
+    foreach (poll_time[i])
+      if (poll_time[i] - copy_age_ns() > taken && poll_value[i] !== model.settled_status())
+        fail($sformatf("one-record count pass taken at %0t: STATUS reads %h at %0t; expected %h",
+                       taken, poll_value[i], poll_time[i], model.settled_status()));
+    frames_before = frames_checked;
+    push_part(single, 0, 1, 1);
+    wait_frames(frames_before + 1, "the one-record frame");
+    done_edge = cycle;
+  endtask
+
+  // At 60 ns a snapshot falls on every sixth clk edge, so two one-record passes taken 6m + 3
+  // edges apart put one inside the few cycles before the record reaches the count unit.
+  task automatic one_record_frames(grid_config_t cfg);
+    longint first_edge;
+    longint second_edge;
+    longint done_edge;
+    real saved_period;
+    saved_period = period_ns;
+    period_ns = WINDOW_PERIOD_NS;
+    repeat (4) @(posedge clk);
+    #1;
+    first_edge = cycle + 10;
+    one_record_frame(cfg, first_edge, done_edge);
+    second_edge = first_edge + 3;
+    while (second_edge < done_edge + 20) second_edge += 6;
+    one_record_frame(cfg, second_edge, done_edge);
+    period_ns = saved_period;
+  endtask
+
+  // A set stays pending for three clk edges on an idle block, and the last of them is already
+  // drained. At 60 ns, six applies started 6m + 1 edges apart meet the snapshot at each of the
+  // six phases, so some snapshot falls on each of the three edges.
+  task automatic pending_at_every_phase(grid_config_t cfg);
+    logic [31:0] value;
+    longint start_edge;
+    real saved_period;
+    int seen;
+    saved_period = period_ns;
+    write_shadow(cfg);
+    period_ns = WINDOW_PERIOD_NS;
+    repeat (4) @(posedge clk);
+    #1;
+    start_edge = cycle + 2;
+    seen = 0;
+    for (int phase = 0; phase < 6; phase++) begin
+      while (cycle < start_edge + phase * 49) begin
+        @(posedge clk);
+        #1;
+      end
+      ring_write(REG_APPLY, 32'h1);
+      repeat (copy_age_cycles() + 6) begin
+        ring_read(REG_STATUS, value);
+        if (value[2]) seen++;
+      end
+      wait_apply_done();
+      void'(model.apply(shadow));
+    end
+    period_ns = saved_period;
+    $display("idle: the set seen pending in %0d reads over six applies", seen);
+    if (seen == 0) fail("no STATUS read showed the set pending in six applies");
+  endtask
+
+  // STATUS[5] in each state of the block, and ID. Frame A has two atoms in every cell and
+  // passes every pair test, so that its pairs fill the pair FIFOs while the link is held.
+  // Frame B has no home atom and sends a single beat.
+  task automatic run_idle();
+    grid_config_t cfg;
+    grid_config_t plain;
+    grid_config_t refused;
+    record_q frame_a;
+    record_q frame_b;
+    record_q dropped;
+    logic [31:0] value;
+    realtime start;
+    realtime stop;
+    int frames_before;
+    int bank_stalls;
+    int credit_stalls;
+    int credit_later;
+    real saved_period;
+
+    saved_period = period_ns;
+    period_ns = IDLE_PERIOD_NS;
+    cfg = make_config(5, 5, 3, 783363);
+    cfg.frame_start = 1;
+    plain = cfg;
+    plain.frame_start = 0;
+    refused = make_config(2, 5, 4, 100);
+    atom_gap_percent = 0;
+    pair_ready_percent = 100;
+    full_frame(cfg, 2, frame_a);
+    frame_b.delete();
+    repeat (30) frame_b.push_back(atom_in_cell(cfg, cell_index(cfg, cfg.n_x - 1, draw(cfg.n_y), draw(cfg.n_z)), random_index()));
+
+    // unconfigured after the clear, then a refused set
+    power_up();
+    ring_read(REG_ID, value);
+    if (value !== id_word(match_units)) fail($sformatf("ID reads %h", value));
+    repeat (140) @(posedge clk);
+    expect_idle("unconfigured after the clear", 1);
+    expect_ready("unconfigured", 1'b0);
+    configure(refused);
+    expect_idle("a refused set on an unconfigured block", 1);
+
+    // configured, between frames: the count pass is open, so the block is not drained
+    configure(cfg);
+    expect_idle("configured with the count pass open", 1);
+    expect_ready("configured with the count pass open", 1'b1);
+
+    // frame A, pass by pass
+    push_part(frame_a, 0, 5, 0);
+    wait_taken();
+    expect_idle("count pass after its first records", 0);
+    expect_ready("count pass after its first records", 1'b1);
+
+    push_part(frame_a, 5, frame_a.size() - 5, 0);
+    wait_taken();
+    start = $realtime;
+    polling = 1;
+    fork
+      poll_status();
+      begin
+        do @(negedge clk); while (atom_ready !== 1'b1);
+        stop = $realtime - period_ns;
+        ring_cycles(2);
+        polling = 0;
+      end
+    join
+    if (check_polls("the drain and scan of the count pass", start, stop, status_with_idle(0)) == 0)
+      fail("no STATUS read fell inside the scan");
+    expect_idle("scatter pass open before its first record", 0);
+    expect_ready("scatter pass open before its first record", 1'b1);
+
+    // a count pass where the scatter pass is expected is dropped, and the frame stays in flight
+    uniform_frame(cfg, 3, dropped);
+    push_part(dropped, 0, 2, 0);
+    wait_taken();
+    expect_idle("count pass dropped while the scatter pass is expected", 0);
+    push_part(dropped, 2, 1, 0);
+    wait_taken();
+    expect_idle("after a count pass dropped while the scatter pass is expected", 0);
+    expect_ready("after a count pass dropped while the scatter pass is expected", 1'b1);
+
+    push_part(frame_a, 0, 5, 1);
+    wait_taken();
+    expect_idle("scatter pass after its first records", 0);
+
+    pair_hold = 1;
+    push_part(frame_a, 5, frame_a.size() - 5, 1);
+    wait_taken();
+    start = $realtime;
+    polling = 1;
+    fork
+      poll_status();
+      begin
+        do @(negedge clk); while (pair_valid !== 1'b1);
+        stop = $realtime - period_ns;
+        ring_cycles(2);
+        polling = 0;
+      end
+    join
+    if (check_polls("the scatter's end, the range fill and the stream's start", start, stop, status_with_idle(0)) == 0)
+      fail("no STATUS read fell inside the range fill");
+
+    // streaming, held for pair credit while the link is closed
+    read_stalls(bank_stalls, credit_stalls);
+    expect_idle("streaming, held for pair credit", 0);
+    read_stalls(bank_stalls, credit_later);
+    if (credit_later == credit_stalls || got_beats != 0) fail("bench: the stream of frame A was not held for credit");
+    frames_before = frames_checked;
+    pair_hold = 0;
+    wait_frames(frames_before + 1, "frame A");
+    expect_idle("between frames after frame A", 1);
+    expect_ready("between frames after frame A", 1'b1);
+
+    // only the pair_last beat left at the pair output
+    pair_hold = 1;
+    send_same(frame_b);
+    do @(posedge clk); while (pair_valid !== 1'b1);
+    expect_idle("the pair_last beat waiting at the pair output", 0);
+    if (pair_valid !== 1'b1 || pair_last !== 1'b1 || pair_mask !== 2'b00) fail("bench: frame B's single beat is not on offer");
+
+    // a ring reset alone, with that beat still held and then between frames
+    check_copy_reset("ring reset with a beat held", 0);
+    frames_before = frames_checked;
+    pair_hold = 0;
+    wait_frames(frames_before + 1, "frame B");
+    expect_idle("after the pair_last beat", 1);
+    check_copy_reset("ring reset between frames", 1);
+    write_shadow(cfg);
+
+    // a set pending in the core, and a refused one, on a block that is otherwise idle
+    catch_pending("a set");
+    expect_idle("after the pending sets", 1);
+    write_shadow(refused);
+    catch_pending("a refused set");
+    expect_idle("once the set is refused", 1);
+    write_shadow(cfg);
+    configure(cfg);
+
+    // A core reset alone while frame B waits at the pair output: in reset, while the count
+    // memory is cleared, then unconfigured.
+    pair_hold = 1;
+    send_same(frame_b);
+    do @(posedge clk); while (pair_valid !== 1'b1);
+    fork
+      core_reset_pulse(60);
+      begin
+        do @(posedge clk); while (!core_in_reset());
+        pair_hold = 0;
+        expect_status("in a core reset", 32'h08);
+        if (!core_in_reset()) fail("bench: the core left reset before STATUS was read");
+      end
+    join
+    // The copy shows 0x08 from the reset through the clear of 128 cycles, and the poll stops
+    // before the clear ends.
+    start = $realtime;
+    polling = 1;
+    fork
+      poll_status();
+      begin
+        repeat (100) @(posedge clk);
+        polling = 0;
+      end
+    join
+    if (check_polls("the clear after a core reset", start, start + 112 * period_ns, 32'h08) == 0)
+      fail("no STATUS read fell inside the clear");
+    repeat (40) @(posedge clk);
+    expect_idle("unconfigured after a core reset", 1);
+    expect_ready("unconfigured after a core reset", 1'b0);
+
+    // records dropped after a core reset, up to the next atom_last
+    configure(plain);
+    uniform_frame(plain, 4, dropped);
+    push_part(dropped, 0, 3, 0);
+    wait_taken();
+    expect_idle("records dropped after a core reset", 0);
+    push_part(dropped, 3, 1, 0);
+    wait_taken();
+    expect_idle("after the dropped pass", 1);
+
+    // clk stopped on an idle block, then a frame of many pairs
+    stop_clock("clk stopped between frames", 100, 0);
+    frames_before = frames_checked;
+    send_same(frame_a);
+    wait_frames(frames_before + 1, "frame A after clk restarts");
+    expect_idle("after frame A", 1);
+
+    // a ring reset while clk is stopped
+    stop_clock("ring reset with clk stopped", 100, 1);
+    frames_before = frames_checked;
+    send_same(frame_a);
+    wait_frames(frames_before + 1, "frame A after the ring reset");
+    expect_idle("after frame A", 1);
+
+    one_record_frames(plain);
+    pending_at_every_phase(plain);
+    expect_idle("after the one-record frames and applies", 1);
+    check_status("idle");
+
+    period_ns = saved_period;
+  endtask
+
+  // ------------------------------------------------------------------
   // main
 
   // A run may hold several tests, such as +test=bypass,neighbours. Each starts from power-up.
@@ -2662,6 +3161,7 @@
         "neighbours": run_neighbours();
         "frame_start": run_frame_start();
         "pending": run_pending();
+        "idle": run_idle();
         default: fail($sformatf("unknown test %s", tests[i]));
       endcase
       wait_idle();
