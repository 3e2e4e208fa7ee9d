--- a/tb/posadas_clb_tb.sv
+++ b/tb/posadas_clb_tb.sv
@@ -215,6 +215,12 @@
   frame_result expected[$];
   longint expected_start[$];
 
+  // atom_ready, a record taken and a pair_last beat taken, by clk edge, while an apply is timed
+  bit edge_log = 0;
+  bit ready_at[longint];
+  bit taken_at[longint];
+  bit pair_last_at[longint];
+
   // Inside a pass atom_ready stays high, and only a frame that streams can take a bank from
   // the scatter. Dropped passes are left out.
   function automatic bit ready_promised();
@@ -283,6 +289,13 @@
       if (atom_valid && atom_ready === 1'b1) window_records++;
     end
 
+    // port values at this edge while an apply is timed
+    if (edge_log) begin
+      ready_at[cycle] = atom_ready === 1'b1;
+      taken_at[cycle] = core_running() && atom_valid && atom_ready === 1'b1;
+      pair_last_at[cycle] = core_running() && pair_valid === 1'b1 && pair_ready && pair_last === 1'b1;
+    end
+
     // input ready rules
     if (ready_low_next && atom_ready === 1'b1) fail("atom_ready high in the cycle after an accepted atom_last");
     ready_low_next = 0;
@@ -3110,6 +3123,554 @@
   endtask
 
   // ------------------------------------------------------------------
+  // apply boundary
+
+  // Edge c is the clk edge at which a set reaches the core. The APPLY write is executed at one
+  // ring_clk edge and the request rises at the next. The core sees it after two synchronizer
+  // flops and acts on the clk edge after that, so c is the third clk edge after the request
+  // rose. The bench derives c from the ports alone, since it also runs on netlists.
+
+  localparam int APPLY_READS = 16;
+
+  // Returns a quarter period after clk edge n, where cycle reads n.
+  task automatic wait_edge(longint n);
+    if (cycle > n) fail($sformatf("bench: clk edge %0d had passed when it was waited for", n));
+    while (cycle < n) begin
+      @(posedge clk);
+      #(period_ns / 4.0);
+    end
+  endtask
+
+  // Time of a clk edge still to come
+  function automatic realtime edge_time(longint n);
+    return clk_rise + real'(n - cycle) * period_ns;
+  endfunction
+
+  // Edge n can be edge c only when a ring_clk edge falls between clk edges n - 3 and n - 2, so
+  // that the request rises there. The APPLY write is executed one ring_clk edge earlier, and that
+  // edge is returned. It must leave time to post the write.
+  function automatic bit plan_write(longint n, output realtime write_edge);
+    realtime earlier;
+    realtime request;
+    earlier = edge_time(n - 3);
+    request = ring_clk_rise + 10.0 * $ceil((earlier - ring_clk_rise) / 10.0);
+    if (request - earlier < 0.001) request += 10.0;
+    write_edge = request - 10.0;
+    return request < edge_time(n - 2) - 0.001 && write_edge - 14.5 >= $realtime;
+  endfunction
+
+  function automatic string edge_text(longint offset);
+    if (offset == 0) return "c";
+    if (offset > 0) return $sformatf("c + %0d", offset);
+    return $sformatf("c - %0d", -offset);
+  endfunction
+
+  function automatic bit pairs_differ(grid_config_t first, grid_config_t second, record_q records);
+    frame_result one;
+    frame_result other;
+    one = trial_frame(first, records, records);
+    other = trial_frame(second, records, records);
+    $display("the frame passes %0d pairs on one set and %0d on the other", one.pairs.size(), other.pairs.size());
+    return one.pairs.size() != other.pairs.size();
+  endfunction
+
+  task automatic start_log();
+    ready_at.delete();
+    taken_at.delete();
+    pair_last_at.delete();
+    edge_log = 1;
+  endtask
+
+  function automatic longint first_taken(longint after);
+    foreach (taken_at[e]) if (e > after && taken_at[e]) return e;
+    return -1;
+  endfunction
+
+  function automatic longint first_pair_last(longint after);
+    foreach (pair_last_at[e]) if (e > after && pair_last_at[e]) return e;
+    return -1;
+  endfunction
+
+  // The APPLY write, executed at the ring_clk edge write_edge, and reads of STATUS and APPLY
+  // executed at the edges after it, one each. The ring driver puts a posted flit on ring_in at the
+  // next falling edge of ring_clk, so the write is posted just after the falling edge before that.
+  task automatic post_apply(realtime write_edge, output int tickets[$], output logic [7:0] address[$]);
+    if (write_edge - 14.5 < $realtime) fail("bench: the timed APPLY write was planned too late");
+    #(write_edge - 14.5 - $realtime);
+    if (ring_queue.size() != 0 || ring_flight_ticket >= 0) fail("bench: the ring was busy when the timed APPLY write was posted");
+    tickets.delete();
+    address.delete();
+    address.push_back(REG_APPLY);
+    tickets.push_back(ring_post(ring_flit(1, 0, REG_APPLY, 32'h1)));
+    for (int i = 1; i <= APPLY_READS; i++) begin
+      address.push_back((i == 3 || i == 4) ? REG_APPLY : REG_STATUS);
+      tickets.push_back(ring_post(ring_flit(0, 0, address[i], '0)));
+    end
+    #15.0;
+    if (ring_flight_ticket != tickets[0]) fail("bench: the APPLY write was not executed at its planned ring_clk edge");
+  endtask
+
+  task automatic collect_reads(int tickets[$], output logic [31:0] values[$]);
+    logic [47:0] back;
+    bit lost;
+    values.delete();
+    foreach (tickets[i]) begin
+      ring_wait(tickets[i], back, lost);
+      if (lost) fail("a ring access of the timed apply was lost outside a ring reset");
+      values.push_back(back[31:0]);
+    end
+  endtask
+
+  // Checks of one apply whose set reached the core at clk edge c (at time core_edge). 'first' is
+  // the edge that took the first record of the frame sent around the apply. If that is after c,
+  // atom_ready must be low from c + 1 to 'closed'. The frame's own passes are held back after its
+  // count pass, and with 'held' set an earlier frame is held too, so a set that is pending stays
+  // pending through every read here.
+  task automatic check_apply(string what, grid_config_t old_set, grid_config_t new_set, longint c, realtime core_edge,
+                             realtime write_edge, logic [7:0] address[$], logic [31:0] values[$], longint first,
+                             longint closed, bit held, output bit uses_new);
+    realtime executed;
+    realtime acknowledged;
+    logic [31:0] status;
+    logic [31:0] grid;
+    logic [31:0] threshold;
+    bit old_read;
+    bit new_read;
+    logic [1:0] bracket;
+    int late_reads;
+
+    // the pass holds no record at c, so it stays closed
+    if (first > c)
+      for (longint e = c + 1; e <= closed && e <= first; e++)
+        if (ready_at[e])
+          fail($sformatf("%s: atom_ready high at edge %s (cycle %0d) with the set pending and the count pass holding no record",
+                         what, edge_text(e - c), e));
+
+    // The acknowledge rises at c and reaches APPLY[2] after two ring_clk synchronizer flops. A
+    // snapshot taken after c passes the same two flops before the copy takes it, so no read up
+    // to that point can show the set pending.
+    acknowledged = write_edge + 10.0 * ($floor((core_edge - write_edge) / 10.0) + 3.0);
+    if (values[0] !== 32'h1) fail($sformatf("%s: the APPLY write returned %h", what, values[0]));
+    bracket = 0;
+    for (int i = 1; i < address.size(); i++) begin
+      executed = write_edge + 10.0 * i;
+      if (address[i] == REG_APPLY) bracket[executed >= acknowledged - 0.001] = 1'b1;
+      if (address[i] == REG_APPLY && values[i][2] !== (executed >= acknowledged - 0.001))
+        fail($sformatf("%s: APPLY reads %h at the ring_clk edge at %0t, but with edge c at cycle %0d (%0t) its bit 2 is %0d there",
+                       what, values[i], executed, c, core_edge, executed >= acknowledged - 0.001));
+      if (address[i] == REG_STATUS && values[i][2] === 1'b1 && values[i][5] !== 1'b0)
+        fail($sformatf("%s: STATUS reads %h: idle in a snapshot with a set pending", what, values[i]));
+      if (address[i] == REG_STATUS && executed <= acknowledged + 0.001 && values[i][2] !== 1'b0)
+        fail($sformatf("%s: STATUS reads %h at %0t with a set pending, before any snapshot taken after edge c (cycle %0d, %0t) can reach the copy",
+                       what, values[i], executed, c, core_edge));
+    end
+
+    if (bracket != 2'b11) fail($sformatf("bench: %s: the APPLY reads do not fall on both sides of the acknowledge", what));
+
+    // the frame after the apply, read while it is in flight
+    ring_cycles(copy_age_cycles() + 1);
+    ring_read(REG_STATUS, status);
+    ring_read(REG_ACTIVE_GRID, grid);
+    ring_read(REG_ACTIVE_THRESHOLD, threshold);
+    old_read = grid === active_grid_word(old_set) && threshold === old_set.threshold && status[2] === 1'b1;
+    new_read = grid === active_grid_word(new_set) && threshold === new_set.threshold && status[2] === 1'b0;
+    $display("%s: edge c at cycle %0d, first record taken at %s, STATUS %h, ACTIVE_GRID %h, ACTIVE_THRESHOLD %h", what, c,
+             edge_text(first - c), status, grid, threshold);
+    if (first > c && !new_read)
+      fail($sformatf("%s: the first record after edge c was taken at %s, and its frame runs with STATUS %h, ACTIVE_GRID %h and ACTIVE_THRESHOLD %h, not on the new set",
+                     what, edge_text(first - c), status, grid, threshold));
+    if (first < c && !old_read)
+      fail($sformatf("%s: a frame taken at %s, before the set reached the core, runs with STATUS %h, ACTIVE_GRID %h and ACTIVE_THRESHOLD %h, not on the old set with the new one pending",
+                     what, edge_text(first - c), status, grid, threshold));
+
+    // A record taken at c itself may start a frame on either set. The reads above show which
+    // one the block chose, and the model follows them, so the pairs are checked either way.
+    if (first == c && !old_read && !new_read)
+      fail($sformatf("%s: a frame taken at edge c runs with STATUS %h, ACTIVE_GRID %h and ACTIVE_THRESHOLD %h, which is neither set",
+                     what, status, grid, threshold));
+    uses_new = new_read;
+
+    // every read more than the copy's age after c shows a set that is still pending
+    if (held || !uses_new) begin
+      late_reads = 0;
+      for (int i = 1; i < address.size(); i++) begin
+        executed = write_edge + 10.0 * i;
+        if (address[i] != REG_STATUS || executed <= core_edge + copy_age_ns()) continue;
+        late_reads++;
+        if (values[i][2] !== 1'b1)
+          fail($sformatf("%s: STATUS reads %h at %0t, more than the copy's age after edge c (cycle %0d, %0t), while the set is still pending",
+                         what, values[i], executed, c, core_edge));
+      end
+      if (late_reads == 0) fail($sformatf("bench: %s: no STATUS read fell later than the copy's age after edge c", what));
+    end
+  endtask
+
+  // Sends 'frame' with its count pass first offered at edge c + offset, on a block between
+  // frames whose next count pass is open with no record.
+  task automatic apply_at_open_pass(string what, grid_config_t old_set, grid_config_t new_set, record_q frame, int offset);
+    realtime write_edge;
+    realtime core_edge;
+    longint c;
+    longint first;
+    int tickets[$];
+    logic [7:0] address[$];
+    logic [31:0] values[$];
+    bit uses_new;
+
+    write_shadow(new_set);
+    expect_ready({what, ": between frames"}, 1'b1);
+    wait_edge(cycle + 1);
+    c = cycle + 30;
+    while (!plan_write(c, write_edge)) c++;
+    core_edge = edge_time(c);
+    start_log();
+    fork
+      post_apply(write_edge, tickets, address);
+      begin
+        wait_edge(c + offset - 1);
+        push_part(frame, 0, frame.size(), 0);
+      end
+    join
+    collect_reads(tickets, values);
+    wait_taken();
+    first = first_taken(-1);
+    check_apply(what, old_set, new_set, c, core_edge, write_edge, address, values, first, c + 1, 0, uses_new);
+    edge_log = 0;
+
+    if (uses_new) void'(model.apply(new_set));
+    push_part(frame, 0, frame.size(), 1);
+    wait_idle();
+    if (!uses_new) void'(model.apply(new_set));
+    check_status(what);
+  endtask
+
+  // The set reaches the core while the next count pass is open and has no record, and the first
+  // record of a frame is first offered around that edge. Each apply swaps the two
+  // thresholds, and the frame's pairs differ between them.
+  task automatic run_apply_open();
+    grid_config_t sets[2];
+    record_q frame;
+    int offsets[6] = '{-2, -1, 0, 1, 2, 3};
+
+    sets[0] = make_config(4, 4, 2, 4000);
+    sets[0].frame_start = 1;
+    sets[1] = sets[0];
+    sets[1].threshold = 40000;
+    power_up();
+    configure(sets[0]);
+    atom_gap_percent = 0;
+    pair_ready_percent = 100;
+
+    frame.delete();
+    repeat (12) frame.push_back(atom_in_cell(sets[0], cell_index(sets[0], 1, 1, 0), random_index()));
+    repeat (12) frame.push_back(atom_in_cell(sets[0], cell_index(sets[0], 2, 2, 0), random_index()));
+    if (!pairs_differ(sets[0], sets[1], frame)) fail("bench: the frame has the same pairs on both thresholds");
+
+    foreach (offsets[i])
+      apply_at_open_pass($sformatf("apply at an open count pass, record offered at %s", edge_text(offsets[i])),
+                         sets[i % 2], sets[(i + 1) % 2], frame, offsets[i]);
+  endtask
+
+  // Edges from the scatter pass's atom_last to the opening of the next count pass, with the
+  // frame held streaming by a closed pair link. No set is pending.
+  task automatic measure_next_pass(record_q streaming, output longint open_delay);
+    longint last;
+    longint opened;
+    pair_hold = 1;
+    push_part(streaming, 0, streaming.size(), 0);
+    push_part(streaming, 0, streaming.size() - 1, 1);
+    wait_taken();
+    wait_edge(cycle + 1);
+    last = cycle + 2;
+    start_log();
+    wait_edge(last - 1);
+    push_part(streaming, streaming.size() - 1, 1, 1);
+    opened = -1;
+    for (longint e = last + 1; opened < 0; e++) begin
+      wait_edge(e);
+      if (ready_at[e]) opened = e;
+      else if (e > last + 2000) fail("the next count pass did not open while a frame was held streaming");
+    end
+    if (!taken_at[last]) fail($sformatf("bench: the last scatter record was not taken at edge %0d", last));
+    edge_log = 0;
+    pair_hold = 0;
+    wait_idle();
+    open_delay = opened - last;
+    $display("apply at the next count pass: it opens %0d edges after the scatter pass's atom_last", open_delay);
+  endtask
+
+  // Frame 'streaming' is scattered and held streaming, and edge c falls 'offset' edges after the
+  // edge at which atom_ready would rise for the next count pass if no set were pending. The
+  // first record of 'frame' waits from the scatter's atom_last on, or with 'late' set is first
+  // offered at c + 1.
+  task automatic apply_at_next_pass(string what, grid_config_t old_set, grid_config_t new_set, record_q streaming,
+                                    record_q frame, longint open_delay, int offset, bit late);
+    realtime write_edge;
+    realtime core_edge;
+    longint c;
+    longint last;
+    longint first;
+    longint beat;
+    int ended;
+    int tickets[$];
+    logic [7:0] address[$];
+    logic [31:0] values[$];
+    bit uses_new;
+
+    write_shadow(new_set);
+    pair_hold = 1;
+    ended = frames_checked;
+    push_part(streaming, 0, streaming.size(), 0);
+    push_part(streaming, 0, streaming.size() - 1, 1);
+    wait_taken();
+    wait_edge(cycle + 1);
+    last = cycle + 2;
+    while (!plan_write(last + open_delay + offset, write_edge)) last++;
+    c = last + open_delay + offset;
+    core_edge = edge_time(c);
+    start_log();
+    fork
+      begin
+        wait_edge(last - 1);
+        push_part(streaming, streaming.size() - 1, 1, 1);
+      end
+      post_apply(write_edge, tickets, address);
+      begin
+        wait_edge(late ? c : last);
+        push_part(frame, 0, frame.size(), 0);
+      end
+    join
+    collect_reads(tickets, values);
+    if (!taken_at[last]) fail($sformatf("bench: %s: the last scatter record was not taken at edge %0d", what, last));
+    pair_hold = 0;
+    wait_frames(ended + 1, what);
+    wait_taken();
+    first = first_taken(last);
+    beat = first_pair_last(c);
+    if (offset >= 1 && !(ready_at[last + open_delay] && !ready_at[last + open_delay - 1]))
+      fail($sformatf("bench: %s: the count pass did not open %0d edges after the scatter pass's atom_last, as measured",
+                     what, open_delay));
+    check_apply(what, old_set, new_set, c, core_edge, write_edge, address, values, first, beat, 1, uses_new);
+    $display("%s: pair_last beat of the streaming frame at %s", what, edge_text(beat - c));
+    if (first > c && first - beat > PENDING_OPEN_LIMIT)
+      fail($sformatf("%s: the first record of the next frame was taken %0d cycles after the pair_last beat that drained the block, over %0d",
+                     what, first - beat, PENDING_OPEN_LIMIT));
+    edge_log = 0;
+
+    if (uses_new) void'(model.apply(new_set));
+    push_part(frame, 0, frame.size(), 1);
+    wait_idle();
+    if (!uses_new) void'(model.apply(new_set));
+    check_status(what);
+  endtask
+
+  // The set reaches the core around the edge at which the next count pass opens, while the frame
+  // before is held streaming. Each apply swaps two sets that differ in grid and
+  // threshold, and the frame's pairs differ between them.
+  task automatic run_apply_stream();
+    grid_config_t sets[2];
+    record_q streaming;
+    record_q frame;
+    longint open_delay;
+    int offsets[8] = '{-3, -2, -1, 0, 0, 1, 1, 2};
+    bit late[8] = '{0, 0, 0, 0, 1, 0, 1, 1};
+    string offer;
+
+    sets[0] = make_config(4, 4, 2, 4000);
+    sets[0].frame_start = 1;
+    sets[1] = make_config(5, 4, 2, 40000);
+    sets[1].frame_start = 1;
+    power_up();
+    configure(sets[0]);
+    atom_gap_percent = 0;
+    pair_ready_percent = 100;
+
+    streaming.delete();
+    repeat (8) streaming.push_back(atom_in_cell(sets[0], cell_index(sets[0], 2, 1, 0), random_index()));
+    repeat (8) streaming.push_back(atom_in_cell(sets[0], cell_index(sets[0], 1, 2, 0), random_index()));
+    frame.delete();
+    repeat (12) frame.push_back(atom_in_cell(sets[0], cell_index(sets[0], 1, 1, 0), random_index()));
+    repeat (12) frame.push_back(atom_in_cell(sets[0], cell_index(sets[0], 2, 2, 0), random_index()));
+    if (!pairs_differ(sets[0], sets[1], frame)) fail("bench: the frame has the same pairs on both sets");
+
+    measure_next_pass(streaming, open_delay);
+    foreach (offsets[i]) begin
+      offer = late[i] ? "first offered at c + 1" : "waiting";
+      apply_at_next_pass($sformatf("apply as the next count pass opens at %s, record %s", edge_text(-offsets[i]), offer),
+                         sets[i % 2], sets[(i + 1) % 2], streaming, frame, open_delay, offsets[i], late[i]);
+    end
+  endtask
+
+  // ------------------------------------------------------------------
+  // last end offset
+
+  // atom_data bits whose change leaves crc32 as it is, from Pass signature. The CRC is linear, so
+  // the pattern shifted within the 64 bits keeps crc32 too.
+  localparam logic [63:0] CRC_KEEP_PATTERN = 64'h0024_4000_1492_8001;
+
+  // the frame of a record moved out of cell 17 of a 3 x 3 x 2 grid
+  localparam logic [63:0] LAST_CELL_RECORD = 64'h017C_000F_0003_C000;
+  localparam logic [63:0] MOVED_RECORD = 64'h0158_400F_1491_4001;
+
+  // The model's outcome of a frame on a block configured with 'cfg' alone
+  function automatic frame_result trial_frame(grid_config_t cfg, record_q counted, record_q scattered);
+    posadas_clb_model scratch;
+    frame_result result;
+    scratch = new(match_units);
+    cfg.frame_start = 1;
+    void'(scratch.apply(cfg));
+    foreach (counted[i]) void'(scratch.accept(counted[i], i == counted.size() - 1, 0));
+    foreach (scattered[i]) result = scratch.accept(scattered[i], i == scattered.size() - 1, 1);
+    return result;
+  endfunction
+
+  // A record of the grid's last cell and its twin under the pattern shifted by 'shift', which lies
+  // in another cell with the same crc32. With 'into' set the twin goes into the count pass and
+  // the record of the last cell into the scatter pass, else the reverse.
+  function automatic void last_cell_twins(grid_config_t cfg, bit into, int shift_first, output logic [63:0] counted_record,
+                                          output logic [63:0] scattered_record, output int shift);
+    logic [63:0] pattern;
+    logic [63:0] resident;
+    logic [63:0] twin;
+    int last;
+    last = cell_count(cfg) - 1;
+    for (int k = 0; k < 11; k++) begin
+      shift = (shift_first + k) % 11;
+      pattern = CRC_KEEP_PATTERN << shift;
+      if (record_crc::value(pattern) !== record_crc::value(64'h0))
+        fail($sformatf("bench: the pattern shifted by %0d changes crc32", shift));
+      for (int attempt = 0; attempt < 64; attempt++) begin
+        resident = atom_in_cell(cfg, last, random_index());
+        twin = resident ^ pattern;
+        if (cell_of(cfg, twin) == last) continue;
+        if (record_crc::value(twin) !== record_crc::value(resident))
+          fail($sformatf("bench: records %h and %h differ by the pattern but not in crc32", resident, twin));
+        counted_record = into ? twin : resident;
+        scattered_record = into ? resident : twin;
+        return;
+      end
+    end
+    fail($sformatf("bench: no record of cell %0d has a twin of equal crc32 in another cell", last));
+  endfunction
+
+  // With 'good' set a good frame goes first. Then a frame flagged by its signature sets STATUS[4],
+  // and the frame whose last end offset alone differs from the record count must clear it.
+  task automatic last_offset_frames(string what, grid_config_t cfg, record_q counted, record_q scattered, bit good);
+    frame_result trial;
+    record_q changed;
+    int bit_record;
+    int first;
+    trial = trial_frame(cfg, counted, scattered);
+    if (counted.size() != scattered.size() || trial.signature_mismatch || trial.offsets_decrease || !trial.last_offset_mismatch)
+      fail($sformatf("bench: %s: the frame is not flagged by its last end offset alone", what));
+    first = frames_checked;
+    if (good) send_same(counted);
+    changed = counted;
+    bit_record = free_record(cfg, changed, 64'h1, 0);
+    changed[bit_record] = changed[bit_record] ^ 64'h1;
+    send_frame(counted, changed);
+    send_frame(counted, scattered);
+    if (good) expect_frames(what, first, '{0, 1, 1}, '{0, 1, 0});
+    else expect_frames(what, first, '{1, 1}, '{1, 0});
+  endtask
+
+  // A record moved out of the last cell, and one moved into it, between the passes
+  task automatic last_offset_grid(grid_config_t cfg, int shift_first);
+    record_q base;
+    record_q counted;
+    record_q scattered;
+    logic [63:0] counted_record;
+    logic [63:0] scattered_record;
+    string what;
+    int last;
+    int target;
+    int shift;
+    int place;
+    bit filled;
+
+    last = cell_count(cfg) - 1;
+    base.delete();
+    repeat (2) base.push_back(atom_in_cell(cfg, last, random_index()));
+    repeat (4) base.push_back(atom_in_cell(cfg, cell_index(cfg, 1, 1, 0), random_index()));
+    repeat (16) base.push_back(atom_in_cell(cfg, draw(cell_count(cfg)), random_index()));
+
+    // out of the last cell: the cell after the target must hold a record, or end offsets fall
+    last_cell_twins(cfg, 0, shift_first, counted_record, scattered_record, shift);
+    target = cell_of(cfg, scattered_record);
+    filled = 0;
+    foreach (base[i]) if (cell_of(cfg, base[i]) == target + 1) filled = 1;
+    if (!filled) base.push_back(atom_in_cell(cfg, target + 1, random_index()));
+    counted = base;
+    place = draw(counted.size() + 1);
+    counted.insert(place, counted_record);
+    scattered = counted;
+    scattered[place] = scattered_record;
+    shuffle_records(scattered);
+    what = $sformatf("last end offset, grid %0d x %0d x %0d, a record moved out of cell %0d into cell %0d (pattern shifted by %0d)",
+                     cfg.n_x, cfg.n_y, cfg.n_z, last, target, shift);
+    $display("%s", what);
+    last_offset_frames(what, cfg, counted, scattered, 1);
+
+    // into the last cell
+    last_cell_twins(cfg, 1, shift_first + 5, counted_record, scattered_record, shift);
+    counted = base;
+    place = draw(counted.size() + 1);
+    counted.insert(place, counted_record);
+    scattered = counted;
+    scattered[place] = scattered_record;
+    shuffle_records(scattered);
+    what = $sformatf("last end offset, grid %0d x %0d x %0d, a record moved out of cell %0d into cell %0d (pattern shifted by %0d)",
+                     cfg.n_x, cfg.n_y, cfg.n_z, cell_of(cfg, counted_record), last, shift);
+    $display("%s", what);
+    last_offset_frames(what, cfg, counted, scattered, 0);
+  endtask
+
+  // The 256-cell grid comes first as the control. The smaller grids put their last cell in each
+  // field of a count-memory word, and 17 x 5 x 3 puts it in word 63 beside cell 255.
+  task automatic run_last_offset();
+    grid_config_t grids[6];
+    grid_config_t cfg;
+    record_q counted;
+    record_q scattered;
+
+    grids[0] = make_config(8, 8, 4, 20'hFFFFF);
+    grids[0].frame_start = 1;
+    grids[1] = make_config(3, 3, 2, 20'hFFFFF);
+    grids[1].frame_start = 1;
+    grids[2] = make_config(3, 3, 3, 20'hFFFFF);
+    grids[3] = make_config(4, 4, 3, 20'hFFFFF);
+    grids[4] = make_config(5, 5, 5, 20'hFFFFF);
+    grids[5] = make_config(17, 5, 3, 20'hFFFFF);
+    power_up();
+    configure(grids[0]);
+    atom_gap_percent = 0;
+    pair_ready_percent = 100;
+    last_offset_grid(grids[0], 0);
+
+    // Two records in each of the 18 cells, then index 5 at x = y = z = 0x3C000 in cell 17, which
+    // the scatter pass sends as its pattern twin in cell 6.
+    cfg = grids[1];
+    configure(cfg);
+    if ((LAST_CELL_RECORD ^ MOVED_RECORD) !== CRC_KEEP_PATTERN || record_crc::value(LAST_CELL_RECORD) !== record_crc::value(MOVED_RECORD))
+      fail("bench: the two records do not differ by the pattern with equal crc32");
+    if (cell_of(cfg, LAST_CELL_RECORD) != 17 || cell_of(cfg, MOVED_RECORD) != 6)
+      fail("bench: the two records are not in cells 17 and 6");
+    counted.delete();
+    for (int c = 0; c < cell_count(cfg); c++)
+      repeat (2) counted.push_back(atom_in_cell(cfg, c, random_index()));
+    scattered = counted;
+    counted.push_back(LAST_CELL_RECORD);
+    scattered.push_back(MOVED_RECORD);
+    $display("last end offset, grid 3 x 3 x 2, two records a cell and record 5 moved out of cell 17 into cell 6");
+    last_offset_frames("last end offset, grid 3 x 3 x 2, record 5 moved out of cell 17 into cell 6", cfg, counted, scattered, 1);
+
+    for (int g = 1; g < 6; g++) begin
+      if (g > 1) configure(grids[g]);
+      last_offset_grid(grids[g], 4 * g);
+    end
+  endtask
+
+  // ------------------------------------------------------------------
   // main
 
   // A run may hold several tests, such as +test=bypass,neighbours. Each starts from power-up.
@@ -3162,6 +3723,9 @@
         "frame_start": run_frame_start();
         "pending": run_pending();
         "idle": run_idle();
+        "apply_open": run_apply_open();
+        "apply_stream": run_apply_stream();
+        "last_offset": run_last_offset();
         default: fail($sformatf("unknown test %s", tests[i]));
       endcase
       wait_idle();
--- a/tb/posadas_clb_model.sv
+++ b/tb/posadas_clb_model.sv
@@ -162,6 +162,8 @@
     int number;
     bit half;
     bit bad;
+    bit offsets_decrease;
+    bit last_offset_mismatch;
     bit signature_mismatch;
     logic [31:0] count_signature;
     logic [31:0] scatter_signature;
@@ -279,6 +281,7 @@
       int running[CELLS];
       int offset;
       int record_cell;
+      int cells;
       bit spilled;
 
       result = new;
@@ -315,11 +318,14 @@
         for (int i = 0; i < MAX_RECORDS; i++) known[half][i] = 0;
       foreach (running[c]) end_offset[c] = running[c];
 
-      // range check and signatures
-      result.bad = scattered.size() != counted.size();
-      for (int c = 1; c < CELLS; c++)
-        if (end_offset[c] < end_offset[c-1]) result.bad = 1;
-      if (end_offset[CELLS-1] != counted.size()) result.bad = 1;
+      // Range check over the grid's own cells. The last end offset is that of cell
+      // n_x * n_y * n_z - 1, whatever the grid's size.
+      cells = active.n_x * active.n_y * active.n_z;
+      result.offsets_decrease = 0;
+      for (int c = 1; c < cells; c++)
+        if (end_offset[c] < end_offset[c-1]) result.offsets_decrease = 1;
+      result.last_offset_mismatch = end_offset[cells-1] != counted.size();
+      result.bad = scattered.size() != counted.size() || result.offsets_decrease || result.last_offset_mismatch;
       result.count_signature = record_crc::sum(counted);
       result.scatter_signature = record_crc::sum(scattered);
       result.signature_mismatch = result.count_signature != result.scatter_signature;
--- a/design.json
+++ b/design.json
@@ -61,8 +61,8 @@
       "+test=random",
       "+test=bypass,neighbours",
       "+test=backpressure",
-      "+test=config,pending",
-      "+test=sizes,signature",
+      "+test=config,pending,apply_open,apply_stream",
+      "+test=sizes,signature,last_offset",
       "+test=core_reset",
       "+test=ring_reset",
       "+test=frame_start,ring,idle",
