// Top-level testbench of the binner

module posadas_clb_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import posadas_clb_model_pkg::*;

  // ring register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_GRID = 8'h01;
  localparam logic [7:0] REG_THRESHOLD = 8'h02;
  localparam logic [7:0] REG_APPLY = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_ACTIVE_GRID = 8'h05;
  localparam logic [7:0] REG_ACTIVE_THRESHOLD = 8'h06;
  localparam logic [7:0] REG_FRAMES = 8'h07;
  localparam logic [7:0] REG_DROPS = 8'h08;
  localparam logic [7:0] REG_STALLS = 8'h09;

  localparam longint CYCLE_LIMIT = 600000;
  localparam int STALL_LIMIT = 40000;

  typedef logic [63:0] record_q[$];

  typedef struct packed {
    logic [63:0] data;
    logic last;
    logic scatter;
  } atom_beat_t;

  typedef struct packed {
    logic [47:0] flit;
    int ticket;
  } ring_request_t;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic atom_valid = 1'b0;
  logic atom_ready;
  logic [63:0] atom_data = '0;
  logic atom_last = 1'b0;
  logic atom_scatter = 1'b0;
  logic pair_valid;
  logic pair_ready = 1'b0;
  logic [43:0] pair_data;
  logic [1:0] pair_mask;
  logic pair_last;
  logic [255:0] fr_in = '0;
  logic [255:0] fr_out;
  logic [47:0] ring_in = '0;
  logic [47:0] ring_out;
  logic scan_en = 1'b0;
  logic [29:0] scan_in = '0;
  logic [29:0] scan_out;

  posadas_clb dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .atom_valid(atom_valid),
    .atom_ready(atom_ready),
    .atom_data(atom_data),
    .atom_last(atom_last),
    .atom_scatter(atom_scatter),
    .pair_valid(pair_valid),
    .pair_ready(pair_ready),
    .pair_data(pair_data),
    .pair_mask(pair_mask),
    .pair_last(pair_last),
    .fr_in(fr_in),
    .fr_out(fr_out),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // random sources: test content, bus data and handshake timing are kept apart
  longint unsigned content_state = 64'h2545F4914F6CDD1D;
  longint unsigned bus_state = 64'h9E3779B97F4A7C15;
  longint unsigned timing_state = 64'hD1B54A32D192ED03;
  longint unsigned index_state = 64'h94D049BB133111EB;

  function automatic longint unsigned xorshift(longint unsigned value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  function automatic int draw(int range);
    content_state = xorshift(content_state);
    return int'(content_state % longint'(range));
  endfunction

  function automatic int timing_below(int range);
    timing_state = xorshift(timing_state);
    return int'(timing_state % longint'(range));
  endfunction

  // bench state
  longint cycle = 0;
  longint last_progress = 0;
  posadas_clb_model model;
  int match_units = 8;
  grid_config_t shadow = '{0, 0, 0, 0, 0};

  function automatic void fail(string message);
    $display("BENCH FAIL: cycle %0d (%0t): %s", cycle, $time, message);
    $error("bench failed");
    $finish;
  endfunction

  // ------------------------------------------------------------------
  // core reset as the block takes it

  // rst_n clears the first of three flops at once, and the other two follow on clk edges, so the
  // core takes its reset values at the third edge after rst_n falls. Until the first reset the
  // state is unknown and nothing is judged.
  bit core_meta = 0;
  bit core_settle = 0;
  bit core_sync = 0;
  bit core_armed = 0;
  int core_known = 0;
  bit core_held = 0;
  int core_releases = 0;
  bit release_offered = 0;

  always @(negedge rst_n) core_armed = 1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_meta <= 1'b0;
    else core_meta <= 1'b1;
  end

  always @(posedge clk) begin
    core_settle <= core_meta;
    core_sync <= core_settle;
    if (core_armed && core_known < 2) core_known <= core_known + 1;
  end

  // Both read the values from before the edge.
  function automatic bit core_running();
    return core_known >= 2 && core_sync;
  endfunction

  function automatic bit core_in_reset();
    return core_known >= 2 && !core_sync;
  endfunction

  // 1 or 2 at the two edges after rst_n falls, where the core still runs and transfers
  // complete as usual, else 0. Read between edges, it names the coming edge.
  function automatic int core_reset_edge();
    if (core_known < 2 || !core_sync) return 0;
    if (!core_settle) return 2;
    if (!core_meta) return 1;
    return 0;
  endfunction

  // transfers at edges 1 and 2
  int window_records = 0;
  int window_beats = 0;
  int window_ready_checks = 0;

  // ------------------------------------------------------------------
  // atom input

  atom_beat_t atom_queue[$];
  bit atom_fired = 0;
  int atom_gap_percent = 0;
  bit ready_low_next = 0;
  longint scan_end_cycle = -1000;
  bit hold_ready_low = 0;
  longint core_release_cycle = -1000;
  bit gapless_passes = 0;

  // A set that the model takes with the next accepted record, which may come only once
  // deferred_frames frames have ended.
  grid_config_t deferred_set;
  bit deferred_apply = 0;
  int deferred_frames = 0;
  longint deferred_cycle = -1;

  longint pass_first_cycle = 0;
  int pass_count = 0;
  longint records_total = 0;
  longint count_records_total = 0;
  longint count_span_total = 0;
  longint scatter_span_total = 0;
  int scatter_passes = 0;

  frame_result expected[$];
  longint expected_start[$];

  // Inside a pass atom_ready stays high, and only a frame that streams can take a bank from
  // the scatter. Dropped passes are left out.
  function automatic bit ready_promised();
    if (model == null || model.pass_length == 0 || model.dropping) return 0;
    if (model.pass_scatter != model.expect_scatter) return 0;
    return !model.pass_scatter || expected.size() == 0;
  endfunction

  function automatic void push_pass(record_q records, bit scatter);
    foreach (records[i]) atom_queue.push_back('{records[i], i == records.size() - 1, scatter});
  endfunction

  task automatic send_frame(record_q counted, record_q scattered);
    push_pass(counted, 0);
    push_pass(scattered, 1);
  endtask

  always @(negedge clk) begin
    if (!(atom_valid && !atom_fired)) begin
      if (atom_queue.size() > 0 && timing_below(100) >= atom_gap_percent) begin
        atom_valid = 1'b1;
        atom_data = atom_queue[0].data;
        atom_last = atom_queue[0].last;
        atom_scatter = atom_queue[0].scatter;
      end else begin
        atom_valid = 1'b0;
      end
    end
    atom_fired = 0;
  end

  always @(posedge clk) begin
    frame_result result;
    atom_beat_t beat;
    bit was_counting;
    int reset_edge;
    cycle++;
    if (cycle > CYCLE_LIMIT) fail("watchdog: cycle limit reached");
    if ((atom_queue.size() > 0 || expected.size() > 0) && cycle - last_progress > STALL_LIMIT)
      fail($sformatf("watchdog: no progress for %0d cycles (%0d records queued, %0d frames expected)",
                     STALL_LIMIT, atom_queue.size(), expected.size()));

    // No transfer at an edge where the core is in reset. Transfers at the two edges before
    // the first such edge belong to the frames that the reset abandons.
    if (core_in_reset()) begin
      if (atom_ready !== 1'b0) fail("atom_ready high at an edge where the core is in reset");
      if (pair_valid !== 1'b0) fail("pair_valid high at an edge where the core is in reset");
      if (!core_held) begin
        core_held = 1;
        abandon_frames();
      end
    end else if (core_running() && core_held) begin
      core_held = 0;
      core_releases++;
      core_release_cycle = cycle;
      release_offered = atom_valid && pair_ready;
    end

    // edges 1 and 2 of a core reset
    reset_edge = core_reset_edge();
    if (reset_edge != 0) begin
      if (ready_promised()) begin
        window_ready_checks++;
        if (atom_ready !== 1'b1) fail($sformatf("atom_ready low at edge %0d of a core reset, inside a pass", reset_edge));
      end
      if (atom_valid && atom_ready === 1'b1) window_records++;
    end

    // input ready rules
    if (ready_low_next && atom_ready === 1'b1) fail("atom_ready high in the cycle after an accepted atom_last");
    ready_low_next = 0;
    if (core_running() && atom_ready === 1'b1 && cycle <= scan_end_cycle)
      fail("the scatter pass opened before the scan of 64 words can have finished");
    if (core_running() && hold_ready_low && atom_ready === 1'b1) fail("atom_ready high before a configuration was applied");
    if (core_running() && atom_ready === 1'b1 && cycle - core_release_cycle < 128)
      fail("atom_ready high before the count memory can have been cleared");

    if (core_running() && atom_valid && atom_ready === 1'b1) begin
      if (atom_queue.size() == 0) fail("bench: record accepted from an empty queue");
      beat = atom_queue.pop_front();
      if (beat.data !== atom_data || beat.last !== atom_last || beat.scatter !== atom_scatter)
        fail("bench: driven record differs from the queue");
      atom_fired = 1;
      last_progress = cycle;
      if (deferred_apply) begin
        if (frames_checked < deferred_frames)
          fail($sformatf("a record was accepted with a set pending, when %0d of the %0d frames before it had ended",
                         frames_checked, deferred_frames));
        void'(model.apply(deferred_set));
        deferred_apply = 0;
        deferred_cycle = cycle;
      end
      if (pass_count == 0) pass_first_cycle = cycle;
      pass_count++;
      was_counting = !model.expect_scatter;
      result = model.accept(beat.data, beat.last, beat.scatter);
      if (beat.last) begin
        ready_low_next = 1;
        if (was_counting && model.expect_scatter) scan_end_cycle = cycle + 64;
        if (gapless_passes && cycle - pass_first_cycle + 1 != pass_count)
          fail($sformatf("a pass of %0d records took %0d cycles with atom_valid held high and no stream running",
                         pass_count, cycle - pass_first_cycle + 1));
        records_total += pass_count;
        if (beat.scatter) begin
          scatter_span_total += cycle - pass_first_cycle + 1;
          scatter_passes++;
        end else begin
          count_span_total += cycle - pass_first_cycle + 1;
          count_records_total += pass_count;
        end
        pass_count = 0;
      end
      if (result != null) begin
        if (!result.predictable) fail($sformatf("bench: frame %0d reads bank slots that the bench cannot know", result.number));
        expected.push_back(result);
        expected_start.push_back(cycle);
      end
    end
  end

  // ------------------------------------------------------------------
  // pair output

  int pair_ready_percent = 100;
  int pair_burst_percent = 0;
  int pair_burst_length = 0;
  int pair_low_left = 0;

  int got_pairs[int];
  int got_beats = 0;
  int single_beats = 0;
  int frames_ended = 0;
  int frames_checked = 0;
  longint pair_last_cycle[$];
  longint frame_tests[$];
  longint frame_latency[$];
  bit frame_bad[$];
  longint pairs_total = 0;
  longint tests_total = 0;

  bit pair_stalled = 0;
  logic [43:0] stalled_data = '0;
  logic [1:0] stalled_mask = '0;
  logic stalled_last = 1'b0;

  // pair_hold keeps the link closed. With reset_beat set, the beat on offer when rst_n falls
  // is held at edge 1 and taken at edge 2.
  bit pair_hold = 0;
  bit reset_beat = 0;

  always @(negedge clk) begin
    if (reset_beat && core_reset_edge() != 0) begin
      pair_ready = core_reset_edge() == 2;
    end else if (pair_hold) begin
      pair_ready = 1'b0;
    end else if (pair_low_left > 0) begin
      pair_ready = 1'b0;
      pair_low_left--;
    end else if (pair_burst_percent > 0 && timing_below(1000) < pair_burst_percent) begin
      pair_ready = 1'b0;
      pair_low_left = timing_below(pair_burst_length);
    end else begin
      pair_ready = timing_below(100) < pair_ready_percent;
    end
  end

  function automatic string pair_text(int word);
    return $sformatf("{%0d:%0d, %0d:%0d}", word[21], word[20:11], word[10], word[9:0]);
  endfunction

  function automatic void finish_frame();
    frame_result want;
    int want_pairs[int];
    string detail;
    int shown;
    want = expected.pop_front();
    frame_latency.push_back(cycle - expected_start.pop_front());
    foreach (want.pairs[i]) want_pairs[want.pairs[i]]++;
    detail = "";
    shown = 0;
    foreach (want_pairs[word])
      if (!got_pairs.exists(word) || got_pairs[word] != want_pairs[word]) begin
        if (shown < 4) detail = {detail, " missing ", pair_text(word)};
        shown++;
      end
    foreach (got_pairs[word])
      if (!want_pairs.exists(word) || got_pairs[word] > want_pairs[word]) begin
        if (shown < 8) detail = {detail, " extra ", pair_text(word)};
        shown++;
      end
    if (shown > 0)
      fail($sformatf("frame %0d (number %0d since reset, half %0d, %0d records): %0d pairs expected, %0d differ:%s",
                     frames_checked, want.number, want.half, want.records, want.pairs.size(), shown, detail));
    if (want.bad && got_beats != 1)
      fail($sformatf("frame %0d is flagged bad but took %0d beats", frames_checked, got_beats));
    pair_last_cycle.push_back(cycle);
    frame_tests.push_back(want.tests);
    frame_bad.push_back(want.bad);
    pairs_total += want.pairs.size();
    tests_total += want.tests;
    frames_checked++;
    frames_ended++;
    got_pairs.delete();
    got_beats = 0;
  endfunction

  always @(posedge clk) begin
    logic [21:0] lane;
    // Held while stalled, and at edge 2 of a core reset too.
    if (pair_stalled && core_running()) begin
      if (pair_valid !== 1'b1 && core_reset_edge() != 0)
        fail($sformatf("pair_valid fell before edge %0d of a core reset while its beat was held", core_reset_edge()));
      if (pair_valid !== 1'b1) fail("pair_valid fell while pair_ready was low");
      if (pair_mask !== stalled_mask || pair_last !== stalled_last)
        fail("pair_mask or pair_last changed while pair_ready was low");
      for (int k = 0; k < 2; k++)
        if (stalled_mask[k] && pair_data[22*k +: 22] !== stalled_data[22*k +: 22])
          fail("pair_data changed while pair_ready was low");
    end
    pair_stalled = core_running() && pair_valid === 1'b1 && !pair_ready;
    stalled_data = pair_data;
    stalled_mask = pair_mask;
    stalled_last = pair_last;

    if (core_running() && pair_valid === 1'b1 && pair_ready) begin
      if (expected.size() == 0) fail("pair beat with no frame in flight");
      last_progress = cycle;
      for (int k = 0; k < 2; k++)
        if (pair_mask[k]) begin
          lane = pair_data[22*k +: 22];
          got_pairs[int'(lane)]++;
        end
      got_beats++;
      if (core_reset_edge() != 0) window_beats++;
      if (^pair_mask) single_beats++;
      if (pair_last) finish_frame();
    end
  end

  // ------------------------------------------------------------------
  // output timing

  // Every output may change only in the time step of a rising edge of its clock, in reset as in
  // operation. Changes before the first edge are the start-up's own. Scan chain 0 runs on
  // ring_clk and the others on clk, and with scan_en low each scan_out is the last flop of its
  // chain.
  realtime clk_rise = -1.0;
  realtime ring_clk_rise = -1.0;

  always @(posedge clk) clk_rise = $realtime;
  always @(posedge ring_clk) ring_clk_rise = $realtime;

  function automatic bit at_edge(realtime rise);
    return rise < 0.0 || $realtime == rise;
  endfunction

  function automatic void off_edge(string port, string value, string clock, realtime rise);
    fail($sformatf("%s changed to %s between %s edges (last edge at %0t)", port, value, clock, rise));
  endfunction

  // clk outputs
  always @(atom_ready) if (!at_edge(clk_rise)) off_edge("atom_ready", $sformatf("%b", atom_ready), "clk", clk_rise);
  always @(pair_valid) if (!at_edge(clk_rise)) off_edge("pair_valid", $sformatf("%b", pair_valid), "clk", clk_rise);
  always @(pair_data) if (!at_edge(clk_rise)) off_edge("pair_data", $sformatf("%h", pair_data), "clk", clk_rise);
  always @(pair_mask) if (!at_edge(clk_rise)) off_edge("pair_mask", $sformatf("%b", pair_mask), "clk", clk_rise);
  always @(pair_last) if (!at_edge(clk_rise)) off_edge("pair_last", $sformatf("%b", pair_last), "clk", clk_rise);
  always @(fr_out) if (!at_edge(clk_rise)) off_edge("fr_out", $sformatf("%h", fr_out), "clk", clk_rise);
  always @(scan_out[29:1]) if (!at_edge(clk_rise)) off_edge("scan_out[29:1]", $sformatf("%h", scan_out[29:1]), "clk", clk_rise);

  // ring_clk outputs
  always @(ring_out) if (!at_edge(ring_clk_rise)) off_edge("ring_out", $sformatf("%h", ring_out), "ring_clk", ring_clk_rise);
  always @(scan_out[0]) if (!at_edge(ring_clk_rise)) off_edge("scan_out[0]", $sformatf("%b", scan_out[0]), "ring_clk", ring_clk_rise);

  // ------------------------------------------------------------------
  // force-return bus

  logic [255:0] fr_seen [2];
  int fr_edges = 0;

  always @(negedge clk) begin
    for (int k = 0; k < 4; k++) begin
      bus_state = xorshift(bus_state);
      fr_in[64*k +: 64] = bus_state;
    end
  end

  always @(posedge clk) begin
    if (fr_edges >= 2 && fr_out !== fr_seen[1])
      fail($sformatf("fr_out differs from fr_in of two cycles earlier (bits %h)", fr_out ^ fr_seen[1]));
    fr_seen[1] = fr_seen[0];
    fr_seen[0] = fr_in;
    if (fr_edges < 2) fr_edges++;
  end

  // ------------------------------------------------------------------
  // core reset

  // At the edge where the core takes its reset values.
  function automatic void abandon_frames();
    hold_ready_low = 1;
    pair_stalled = 0;
    if (model != null) model.core_reset();
    expected.delete();
    expected_start.delete();
    got_pairs.delete();
    got_beats = 0;
    frames_ended = 0;
    pass_count = 0;
  endfunction

  // With before_ns set, rst_n falls and rises that long before a clk edge, inside its setup
  // window, and falls only in a cycle where atom_ready and pair_valid are both high. With
  // hold_beat set, rst_n falls early in a cycle where pair_valid is high, and the beat is held
  // at edge 1 and taken at edge 2. Returns once the core runs again.
  task automatic core_reset_pulse(int cycles, real before_ns = -1.0, bit hold_beat = 0);
    int releases;
    longint start;
    releases = core_releases;
    start = cycle;
    if (before_ns >= 0.0) begin
      do begin
        @(negedge clk);
        if (cycle - start > 20000) fail("bench: atom_ready and pair_valid were never high together");
      end while (!(atom_ready === 1'b1 && pair_valid === 1'b1));
      #(period_ns / 2.0 - before_ns);
    end else if (hold_beat) begin
      do begin
        @(posedge clk);
        #(period_ns * 0.2);
        if (cycle - start > 20000) fail("bench: pair_valid was never high before the reset");
      end while (pair_valid !== 1'b1);
      reset_beat = 1;
    end else begin
      @(posedge clk);
      #(period_ns * (0.1 + 0.8 * real'(timing_below(100)) / 100.0));
    end
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    if (before_ns >= 0.0) #(period_ns - before_ns);
    else #(period_ns * 0.3);
    rst_n = 1'b1;
    wait (core_releases > releases);
    reset_beat = 0;
  endtask

  // Fails when no record or no beat crossed at edge 1 or 2 of a core reset since the counts
  // were taken, or when atom_ready was never due high there.
  function automatic void check_window(string where, int records, int beats, int ready_checks, bit need_beat);
    $display("%s: %0d records and %0d beats at edges 1 and 2 of core resets, atom_ready due high at %0d of them",
             where, window_records - records, window_beats - beats, window_ready_checks - ready_checks);
    if (window_records == records) fail($sformatf("%s: no record was accepted at edge 1 or 2 of a core reset", where));
    if (need_beat && window_beats == beats) fail($sformatf("%s: no pair beat was taken at edge 1 or 2 of a core reset", where));
    if (window_ready_checks == ready_checks) fail($sformatf("%s: atom_ready was never due high at edge 1 or 2 of a core reset", where));
  endfunction

  // A sender that starts again from a frame boundary forgets what it had queued. This runs
  // while atom_ready is still held low for the clearing of the count memory.
  task automatic restart_sender();
    @(negedge clk);
    if (atom_ready !== 1'b0) fail("bench: the sender restarted while atom_ready was high");
    atom_queue.delete();
    atom_valid = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // ring

  ring_request_t ring_queue[$];
  logic [47:0] ring_flight = '0;
  int ring_flight_ticket = -1;
  int ring_next_ticket = 0;
  int ring_completed = 0;
  logic [47:0] ring_result[int];
  bit ring_lost[int];

  // The ring reset as the node takes it, on the same three flops as the core's. An edge is
  // 0 before the first ring reset has settled, 1 in reset and 2 in operation.
  bit ring_meta = 0;
  bit ring_settle = 0;
  bit ring_sync = 0;
  bit ring_armed = 0;
  int ring_known = 0;
  int ring_edge = 0;
  bit ring_edge_first = 0;
  int ring_first_access = 0;
  int ring_window = 0;
  int window_flits = 0;

  always @(negedge ring_rst_n) ring_armed = 1;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) ring_meta <= 1'b0;
    else ring_meta <= 1'b1;
  end

  // 1 or 2 at the two edges after ring_rst_n falls, where the node still runs, else 0.
  function automatic int ring_reset_edge();
    if (ring_known < 2 || !ring_sync) return 0;
    if (!ring_settle) return 2;
    if (!ring_meta) return 1;
    return 0;
  endfunction

  always @(posedge ring_clk) begin
    ring_window = ring_reset_edge();
    ring_edge_first = ring_edge == 1 && ring_known >= 2 && ring_sync;
    ring_edge = (ring_known < 2) ? 0 : ring_sync ? 2 : 1;
    ring_settle <= ring_meta;
    ring_sync <= ring_settle;
    if (ring_armed && ring_known < 2) ring_known <= ring_known + 1;
  end

  function automatic logic [47:0] ring_forward(logic [47:0] flit);
    logic [47:0] out;
    out = flit;
    if (flit[47] && !flit[45]) begin
      if (flit[44:40] != 0) out[44:40] = flit[44:40] - 1;
      else out[45] = 1'b1;
    end
    return out;
  endfunction

  function automatic bit ring_is_read(logic [47:0] flit);
    return flit[47] && !flit[45] && flit[44:40] == 0 && !flit[46];
  endfunction

  function automatic bit ring_matches(logic [47:0] sent, logic [47:0] seen);
    logic [47:0] want;
    want = ring_forward(sent);
    if (ring_is_read(sent)) return seen[47:32] === want[47:32];
    return seen === want;
  endfunction

  function automatic void ring_complete(bit lost);
    if (ring_flight_ticket < 0) return;
    ring_result[ring_flight_ticket] = ring_out;
    ring_lost[ring_flight_ticket] = lost;
    ring_completed++;
    ring_flight_ticket = -1;
  endfunction

  // The flit returned at a falling edge was taken at the rising edge before it.
  always @(negedge ring_clk) begin
    ring_request_t request;
    if (ring_edge == 0) begin
      ring_complete(1);
    end else if (ring_edge == 1) begin
      if (ring_out !== '0) fail($sformatf("ring_out %h after an edge where the ring node is in reset", ring_out));
      ring_complete(1);
    end else begin
      if (ring_window != 0 && !ring_matches(ring_flight, ring_out))
        fail($sformatf("ring returned %h for %h, taken at edge %0d of a ring reset", ring_out, ring_flight, ring_window));
      if (!ring_matches(ring_flight, ring_out)) fail($sformatf("ring returned %h for %h", ring_out, ring_flight));
      if (ring_window != 0 && ring_flight_ticket >= 0 && ring_flight[47]) window_flits++;
      if (ring_edge_first && ring_flight_ticket >= 0) ring_first_access++;
      ring_complete(0);
    end

    // The node runs for two edges after ring_rst_n falls, so flits go on until then.
    if ((ring_rst_n || ring_reset_edge() != 0) && ring_queue.size() > 0) begin
      request = ring_queue.pop_front();
      ring_flight = request.flit;
      ring_flight_ticket = request.ticket;
    end else begin
      ring_flight = '0;
      ring_flight_ticket = -1;
    end
    ring_in = ring_flight;
  end

  function automatic logic [47:0] ring_flit(bit write, int hop, logic [7:0] address, logic [31:0] data);
    return {1'b1, write, 1'b0, hop[4:0], address, data};
  endfunction

  function automatic int ring_post(logic [47:0] flit);
    ring_queue.push_back('{flit, ring_next_ticket});
    ring_next_ticket++;
    return ring_next_ticket - 1;
  endfunction

  task automatic ring_wait(int ticket, output logic [47:0] back, output bit lost);
    int waited;
    waited = 0;
    while (ring_completed <= ticket) begin
      @(negedge ring_clk);
      #0.5;
      waited++;
      if (waited > 1000) fail("ring request never returned");
    end
    back = ring_result[ticket];
    lost = ring_lost[ticket];
    ring_result.delete(ticket);
    ring_lost.delete(ticket);
  endtask

  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] value);
    logic [47:0] back;
    bit lost;
    lost = 1;
    for (int attempt = 0; attempt < 8 && lost; attempt++)
      ring_wait(ring_post(ring_flit(write, 0, address, data)), back, lost);
    if (lost) fail($sformatf("ring access to %h lost eight times", address));
    value = back[31:0];
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] value);
    ring_access(0, address, '0, value);
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] value;
    ring_access(1, address, data, value);
    if (value !== data) fail("ring write returned other data");
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // With before_ns set, ring_rst_n falls and rises that long before a ring_clk edge. Reads of ID
  // follow the release back to back, so that one is taken at the first edge after the ring
  // reset ends, where it must be executed.
  task automatic ring_reset_pulse(int cycles, real before_ns = -1.0);
    int first_access;
    int tickets[$];
    logic [47:0] back;
    bit lost;
    @(posedge ring_clk);
    if (before_ns >= 0.0) #(10.0 - before_ns);
    else #(1.0 + real'(timing_below(80)) / 10.0);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    if (before_ns >= 0.0) #(10.0 - before_ns);
    else #2.5;
    ring_rst_n = 1'b1;
    shadow = '{0, 0, 0, 0, 0};

    first_access = ring_first_access;
    repeat (6) tickets.push_back(ring_post(ring_flit(0, 0, REG_ID, '0)));
    foreach (tickets[i]) begin
      ring_wait(tickets[i], back, lost);
      if (!lost && back[31:8] !== 24'hC1B001) fail($sformatf("ID read after the ring reset returned %h", back[31:0]));
    end
    if (ring_first_access == first_access) fail("bench: no flit was taken at the first edge after the ring reset");
  endtask

  // ------------------------------------------------------------------
  // configuration and status

  function automatic logic [31:0] grid_word(grid_config_t cfg);
    return {7'h00, cfg.frame_start, cfg.n_z[7:0], cfg.n_y[7:0], cfg.n_x[7:0]};
  endfunction

  // ACTIVE_GRID leaves out frame start.
  function automatic logic [31:0] active_grid_word(grid_config_t cfg);
    return {8'h00, cfg.n_z[7:0], cfg.n_y[7:0], cfg.n_x[7:0]};
  endfunction

  function automatic grid_config_t make_config(int n_x, int n_y, int n_z, int threshold);
    grid_config_t cfg;
    cfg.n_x = n_x;
    cfg.n_y = n_y;
    cfg.n_z = n_z;
    cfg.threshold = threshold;
    return cfg;
  endfunction

  task automatic write_shadow(grid_config_t cfg);
    ring_write(REG_GRID, grid_word(cfg));
    ring_write(REG_THRESHOLD, cfg.threshold);
    shadow = cfg;
  endtask

  // Returns once the core holds the set. Frames pushed afterwards use it.
  task automatic request_apply();
    logic [31:0] value;
    ring_write(REG_APPLY, 32'h1);
    hold_ready_low = 0;
    ring_read(REG_APPLY, value);
    if (value[2:0] == 3'b000) fail("APPLY reads idle right after a request");
    for (int poll = 0; poll < 400; poll++) begin
      ring_read(REG_APPLY, value);
      if (value[2:0] == 3'b000) break;
    end
    if (value !== 32'h0) fail($sformatf("apply handshake did not finish (APPLY reads %h)", value));
  endtask

  task automatic apply_shadow();
    if (atom_queue.size() != 0 || model.expect_scatter) fail("bench: configuration change inside a frame");
    request_apply();
    void'(model.apply(shadow));
  endtask

  // With nothing in flight the set must take effect as soon as the count memory is clear.
  task automatic configure(grid_config_t cfg);
    logic [31:0] status;
    write_shadow(cfg);
    apply_shadow();
    if (expected.size() != 0 || atom_queue.size() != 0) return;
    for (int poll = 0; poll < 40; poll++) begin
      read_settled(REG_STATUS, status);
      if (status[3:2] == 2'b00) break;
    end
    check_status("apply while drained");
  endtask

  task automatic wait_idle();
    longint start;
    start = cycle;
    while (atom_queue.size() != 0 || expected.size() != 0) begin
      @(posedge clk);
      if (cycle - start > 300000) fail("frames did not complete");
    end
    repeat (30) @(posedge clk);
  endtask

  task automatic read_settled(logic [7:0] address, output logic [31:0] value);
    ring_cycles(12);
    ring_read(address, value);
  endtask

  // Counters and status against the model, once traffic has stopped.
  task automatic check_status(string where);
    logic [31:0] value;
    ring_cycles(14);
    ring_read(REG_FRAMES, value);
    if (value[15:0] != frames_ended[15:0] || value[31:16] != model.bad_frames[15:0])
      fail($sformatf("%s: FRAMES reads %0d ended, %0d bad; expected %0d, %0d",
                     where, value[15:0], value[31:16], frames_ended, model.bad_frames));
    ring_read(REG_DROPS, value);
    if (value[15:0] != model.drops[15:0] || value[31:16] != model.refused[15:0])
      fail($sformatf("%s: DROPS reads %0d dropped, %0d refused; expected %0d, %0d",
                     where, value[15:0], value[31:16], model.drops, model.refused));
    ring_read(REG_STATUS, value);
    if (value !== {30'h0, model.last_refused, model.configured})
      fail($sformatf("%s: STATUS reads %h; expected configured %0d, refused %0d, nothing pending",
                     where, value, model.configured, model.last_refused));
    if (model.configured) begin
      ring_read(REG_ACTIVE_GRID, value);
      if (value !== active_grid_word(model.active)) fail($sformatf("%s: ACTIVE_GRID reads %h", where, value));
      ring_read(REG_ACTIVE_THRESHOLD, value);
      if (value !== model.active.threshold) fail($sformatf("%s: ACTIVE_THRESHOLD reads %h", where, value));
    end
  endtask

  task automatic read_stalls(output int bank, output int credit);
    logic [31:0] value;
    read_settled(REG_STALLS, value);
    bank = value[15:0];
    credit = value[31:16];
  endtask

  // ------------------------------------------------------------------
  // frame generators

  function automatic int cell_count(grid_config_t cfg);
    return cfg.n_x * cfg.n_y * cfg.n_z;
  endfunction

  function automatic logic [63:0] atom_in_cell(grid_config_t cfg, int cell_id, int index);
    int n[3];
    int c[3];
    int p[3];
    n = '{cfg.n_x, cfg.n_y, cfg.n_z};
    c[0] = cell_id % cfg.n_x;
    c[1] = (cell_id / cfg.n_x) % cfg.n_y;
    c[2] = cell_id / (cfg.n_x * cfg.n_y);
    for (int axis = 0; axis < 3; axis++) begin
      int low;
      int high;
      low = axis_low(c[axis], n[axis]);
      high = axis_high(c[axis], n[axis]);
      case (draw(8))
        0: p[axis] = low;
        1: p[axis] = high;
        default: p[axis] = low + draw(high - low + 1);
      endcase
    end
    return make_record(index, p[0], p[1], p[2]);
  endfunction

  // Indices come from their own sequence, so that argument order cannot change a frame.
  function automatic int random_index();
    index_state = xorshift(index_state);
    return int'(index_state % 1024);
  endfunction

  function automatic void shuffle_records(ref record_q records);
    logic [63:0] swap;
    int j;
    for (int i = records.size() - 1; i > 0; i--) begin
      j = draw(i + 1);
      swap = records[i];
      records[i] = records[j];
      records[j] = swap;
    end
  endfunction

  function automatic bit is_home(grid_config_t cfg, int cell_id);
    int x;
    int y;
    int z;
    x = cell_id % cfg.n_x;
    y = (cell_id / cfg.n_x) % cfg.n_y;
    z = cell_id / (cfg.n_x * cfg.n_y);
    return x >= 1 && x <= cfg.n_x - 2 && y >= 1 && y <= cfg.n_y - 2 && z <= cfg.n_z - 2;
  endfunction

  function automatic int random_home(grid_config_t cfg);
    int cell_id;
    do cell_id = draw(cell_count(cfg)); while (!is_home(cfg, cell_id));
    return cell_id;
  endfunction

  function automatic void full_frame(grid_config_t cfg, int per_cell, ref record_q records);
    records.delete();
    for (int c = 0; c < cell_count(cfg); c++)
      repeat (per_cell) records.push_back(atom_in_cell(cfg, c, random_index()));
    shuffle_records(records);
  endfunction

  function automatic int poisson(real mean);
    real limit;
    real product;
    int k;
    limit = $exp(-mean);
    product = 1.0;
    k = 0;
    do begin
      k++;
      product = product * (real'(draw(1 << 24)) + 0.5) / real'(1 << 24);
    end while (product > limit);
    return k - 1;
  endfunction

  function automatic void poisson_frame(grid_config_t cfg, real mean, ref record_q records);
    int count;
    records.delete();
    for (int c = 0; c < cell_count(cfg); c++) begin
      count = poisson(mean);
      repeat (count)
        if (records.size() < MAX_RECORDS) records.push_back(atom_in_cell(cfg, c, random_index()));
    end
    if (records.size() == 0) records.push_back(atom_in_cell(cfg, random_home(cfg), 0));
    shuffle_records(records);
  endfunction

  function automatic void uniform_frame(grid_config_t cfg, int count, ref record_q records);
    records.delete();
    repeat (count) records.push_back(atom_in_cell(cfg, draw(cell_count(cfg)), random_index()));
  endfunction

  // a few dense home cells, each over one group, and sparse atoms elsewhere
  function automatic void cluster_frame(grid_config_t cfg, int dense_cells, int per_dense, int sparse, ref record_q records);
    int cell_id;
    records.delete();
    repeat (dense_cells) begin
      cell_id = random_home(cfg);
      repeat (per_dense) records.push_back(atom_in_cell(cfg, cell_id, random_index()));
    end
    repeat (sparse) records.push_back(atom_in_cell(cfg, draw(cell_count(cfg)), random_index()));
    shuffle_records(records);
  endfunction

  // one cell, indices drawn from a few values so that equal indices meet
  function automatic void one_cell_frame(grid_config_t cfg, int count, ref record_q records);
    int cell_id;
    cell_id = random_home(cfg);
    records.delete();
    repeat (count) records.push_back(atom_in_cell(cfg, cell_id, draw(6)));
  endfunction

  // coordinates at the ends of the axis and on cell edges
  function automatic void edge_frame(grid_config_t cfg, int count, ref record_q records);
    int p[3];
    int n[3];
    n = '{cfg.n_x, cfg.n_y, cfg.n_z};
    records.delete();
    repeat (count) begin
      for (int axis = 0; axis < 3; axis++) begin
        int c;
        c = draw(n[axis]);
        case (draw(4))
          0: p[axis] = 0;
          1: p[axis] = 262143;
          2: p[axis] = axis_low(c, n[axis]);
          default: p[axis] = axis_high(c, n[axis]);
        endcase
      end
      records.push_back(make_record(random_index(), p[0], p[1], p[2]));
    end
  endfunction

  // Runs of one cell, and cells that share a count-memory word, back to back.
  function automatic void run_frame(grid_config_t cfg, int count, ref record_q records);
    int cell_id;
    int other;
    int third;
    records.delete();
    while (records.size() < count) begin
      cell_id = draw(cell_count(cfg));
      other = cell_id ^ 1;
      if (other >= cell_count(cfg)) other = cell_id;
      third = (cell_id + 4) % cell_count(cfg);
      case (draw(5))
        0: repeat (2 + draw(6)) records.push_back(atom_in_cell(cfg, cell_id, random_index()));
        1: repeat (2 + draw(4)) begin
          records.push_back(atom_in_cell(cfg, cell_id, random_index()));
          records.push_back(atom_in_cell(cfg, other, random_index()));
        end
        2: repeat (2 + draw(3)) begin
          records.push_back(atom_in_cell(cfg, cell_id, random_index()));
          records.push_back(atom_in_cell(cfg, third, random_index()));
          records.push_back(atom_in_cell(cfg, other, random_index()));
        end
        3: repeat (2 + draw(3)) begin
          records.push_back(atom_in_cell(cfg, cell_id, random_index()));
          records.push_back(atom_in_cell(cfg, third, random_index()));
        end
        default: records.push_back(atom_in_cell(cfg, cell_id, random_index()));
      endcase
    end
    while (records.size() > count) void'(records.pop_back());
  endfunction

  function automatic int typical_threshold(grid_config_t cfg);
    int largest;
    int side;
    largest = cfg.n_x;
    if (cfg.n_y > largest) largest = cfg.n_y;
    if (cfg.n_z > largest) largest = cfg.n_z;
    side = 262144 / largest / 512;
    return side * side;
  endfunction

  function automatic grid_config_t random_grid();
    grid_config_t cfg;
    do begin
      cfg.n_x = 4 + draw(4);
      cfg.n_y = 3 + draw(4);
      cfg.n_z = 2 + draw(3);
    end while (cell_count(cfg) > CELLS);
    cfg.threshold = typical_threshold(cfg) / 2 + draw(typical_threshold(cfg));
    return cfg;
  endfunction

  task automatic send_same(record_q records);
    send_frame(records, records);
  endtask

  // ------------------------------------------------------------------
  // start-up

  task automatic start_up(grid_config_t cfg);
    power_up();
    configure(cfg);
    flush_pass();
  endtask

  // Resets both domains and reads the unit count from the ID register.
  task automatic power_up();
    logic [31:0] value;
    shadow = '{0, 0, 0, 0, 0};
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #60.0;
    ring_rst_n = 1'b1;
    #17.3;
    rst_n = 1'b1;
    ring_read(REG_ID, value);
    if (value[31:8] !== 24'hC1B001) fail($sformatf("ID reads %h", value));
    match_units = value[7:0];
    if (match_units < 6 || match_units > 12) fail($sformatf("ID gives %0d match units", match_units));
    model.match_units = match_units;
    $display("match units %0d", match_units);
  endtask

  // The block drops the first pass after a core reset.
  task automatic flush_pass();
    record_q records;
    records.delete();
    records.push_back(make_record(0, 0, 0, 0));
    push_pass(records, 0);
  endtask

  // ------------------------------------------------------------------
  // runs

  function automatic int per_kcycle(longint amount, longint cycles);
    if (cycles <= 0) return 0;
    return int'((amount * 1000) / cycles);
  endfunction

  // Steady-state pair tests between the pair_last beats of frames first..last.
  function automatic int tests_per_kcycle(int first, int last);
    longint tests;
    tests = 0;
    for (int f = first + 1; f <= last; f++) tests += frame_tests[f];
    return per_kcycle(tests, pair_last_cycle[last] - pair_last_cycle[first]);
  endfunction

  task automatic run_workload();
    grid_config_t cfg;
    grid_config_t zero;
    record_q records;
    int first;
    int bank_stalls;
    int credit_stalls;
    int credit_before;
    int full_rate;
    int zero_rate;
    int poisson_rate;
    longint share;

    // The grid depends on the unit count, so it is chosen after the ID register is read.
    power_up();
    if (125 * match_units <= MAX_RECORDS) cfg = make_config(5, 5, 5, 0);
    else cfg = make_config(4, 4, 5, 0);
    cfg.threshold = typical_threshold(cfg);
    configure(cfg);
    flush_pass();
    atom_gap_percent = 0;
    pair_ready_percent = 100;

    // full groups at the typical threshold
    first = frames_checked;
    repeat (4) begin
      full_frame(cfg, match_units, records);
      if (records.size() > MAX_RECORDS)
        fail($sformatf("workload: %0d records in a full frame, so records are dropped and cells are not full", records.size()));
      send_same(records);
    end
    wait_idle();
    full_rate = tests_per_kcycle(first, first + 3);
    share = 0;
    for (int f = first; f < first + 4; f++) share += frame_tests[f];
    $display("pairs passing: %0d of %0d tests", pairs_total, share);
    read_stalls(bank_stalls, credit_before);
    check_bank_stalls(bank_stalls);
    print_throughput(bank_stalls, credit_before);
    $display("FIGURE pair_tests_per_kcycle %0d", full_rate);

    // full groups at threshold 0
    zero = cfg;
    zero.threshold = 0;
    configure(zero);
    first = frames_checked;
    repeat (2) begin
      full_frame(zero, match_units, records);
      send_same(records);
    end
    wait_idle();
    zero_rate = tests_per_kcycle(first, first + 1);

    // Poisson-filled cells, half a group on average
    configure(cfg);
    first = frames_checked;
    repeat (3) begin
      poisson_frame(cfg, real'(match_units) / 2.0, records);
      send_same(records);
    end
    wait_idle();
    poisson_rate = tests_per_kcycle(first, first + 2);

    read_stalls(bank_stalls, credit_stalls);
    check_status("workload");
    $display("credit stalls %0d at the typical threshold", credit_before);
    print_throughput(bank_stalls, credit_stalls);
    $display("FIGURE pair_tests_per_kcycle %0d", full_rate);
    $display("FIGURE pair_tests_threshold0_per_kcycle %0d", zero_rate);
    $display("FIGURE pair_tests_poisson_per_kcycle %0d", poisson_rate);
  endtask

  // With atom_valid held high, a scatter pass loses an input cycle only to a bank stall.
  // Stalls while the last records drain after atom_last are counted but cost no input
  // cycle, so some slack is allowed at the end of each pass.
  function automatic void check_bank_stalls(int bank_stalls);
    longint lost;
    lost = scatter_span_total - (records_total - count_records_total);
    if (bank_stalls < lost - 2 * scatter_passes || bank_stalls > lost + 16 * scatter_passes)
      fail($sformatf("%0d bank stalls counted, but the scatter passes lost %0d cycles", bank_stalls, lost));
  endfunction

  // Input figures over all passes so far. They are printed again at the end of the
  // run, where the last value counts.
  function automatic void print_throughput(int bank_stalls, int credit_stalls);
    $display("count passes %0d cycles, scatter passes %0d cycles, %0d records, %0d bank stalls, %0d credit stalls",
             count_span_total, scatter_span_total, records_total, bank_stalls, credit_stalls);
    $display("FIGURE records_per_kcycle %0d", per_kcycle(records_total, count_span_total + scatter_span_total - bank_stalls));
    $display("FIGURE count_records_per_kcycle %0d", per_kcycle(count_records_total, count_span_total));
    $display("FIGURE scatter_records_per_kcycle %0d", per_kcycle(records_total - count_records_total, scatter_span_total - bank_stalls));
    $display("FIGURE scatter_stall_permille %0d", per_kcycle(bank_stalls, scatter_span_total));
    $display("FIGURE credit_stall_cycles %0d", credit_stalls);
  endfunction

  task automatic run_random();
    grid_config_t cfg;
    record_q records;
    record_q reordered;
    cfg = random_grid();
    start_up(cfg);
    $display("grid %0d x %0d x %0d, threshold %0d", cfg.n_x, cfg.n_y, cfg.n_z, cfg.threshold);
    atom_gap_percent = 20;
    pair_ready_percent = 90;

    // back to back, each with its own distribution
    uniform_frame(cfg, 180, records);
    send_same(records);
    cluster_frame(cfg, 3, 2 * match_units + 3, 20, records);
    send_same(records);
    uniform_frame(cfg, 9, records);
    send_same(records);
    one_cell_frame(cfg, 3 * match_units + 1, records);
    send_same(records);
    edge_frame(cfg, 90, records);
    send_same(records);
    uniform_frame(cfg, 120, records);
    reordered = records;
    shuffle_records(reordered);
    send_frame(records, reordered);

    // no home cell at all, then two atoms, then Poisson cells
    records.delete();
    repeat (40) records.push_back(atom_in_cell(cfg, cell_index(cfg, cfg.n_x - 1, draw(cfg.n_y), draw(cfg.n_z)), random_index()));
    send_same(records);
    records.delete();
    records.push_back(atom_in_cell(cfg, cell_index(cfg, 1, 1, 0), random_index()));
    records.push_back(atom_in_cell(cfg, cell_index(cfg, 2, 1, 0), random_index()));
    send_same(records);
    poisson_frame(cfg, 2.0, records);
    send_same(records);
    wait_idle();
    check_status("random");
  endtask

  task automatic run_bypass();
    grid_config_t cfg;
    record_q records;
    int bank_stalls;
    int credit_stalls;
    cfg = make_config(4, 4, 4, 0);
    cfg.threshold = typical_threshold(cfg);
    start_up(cfg);
    atom_gap_percent = 0;
    pair_ready_percent = 100;

    // The first frame streams long enough for the next two to scatter under it.
    run_frame(cfg, 12 * match_units * 6, records);
    send_same(records);
    run_frame(cfg, 300, records);
    send_same(records);
    run_frame(cfg, 200, records);
    send_same(records);
    wait_idle();
    read_stalls(bank_stalls, credit_stalls);
    $display("bank stalls %0d", bank_stalls);
    if (bank_stalls == 0) fail("no bank conflict happened, so the bypass run missed its point");
    check_bank_stalls(bank_stalls);
    check_status("bypass");
  endtask

  // One group in home cell (2, 1, 0) of a 4 x 4 x 3 grid at threshold 2, streamed against
  // atoms in cell (3, 1, 0), which is no home cell. The atoms of the near units lie 200 below
  // the x boundary and 512 from every streamed atom in z, so they pass against each of them,
  // and lie 1,024 apart in z so that they fail against each other. The other units' atoms
  // sit at the far side of the cell, 3,000 apart in y, and no pair of theirs passes.
  function automatic void unit_frame(int near_units[$], int streamed, ref record_q records);
    int near;
    records.delete();
    for (int unit = 0; unit < match_units; unit++) begin
      near = -1;
      foreach (near_units[k]) if (near_units[k] == unit) near = k;
      if (near >= 0) records.push_back(make_record(unit + 1, 196407, 98304, 40000 + 1024 * near));
      else records.push_back(make_record(unit + 1, 131172, 68000 + 3000 * unit, 10000));
    end
    for (int k = 0; k < streamed; k++) records.push_back(make_record(100 + k, 196708, 98304, 40512));
  endfunction

  // Units 0 and 4 push their pairs on the same cycles, so the pick must always find both
  // FIFOs filled or both empty, and every beat carries two pairs or none. The round-robin
  // pointer is set before each such frame by a frame whose passing atom sits at one unit
  // alone: the first frame starts from reset, the others from just above every third unit.
  task automatic check_pick_pairs();
    record_q records;
    int singles;
    longint pairs;
    atom_gap_percent = 0;
    pair_ready_percent = 100;
    pair_burst_percent = 0;
    for (int prime = -1; prime < match_units; prime += (prime < 0) ? 1 : 3) begin
      if (prime >= 0) begin
        unit_frame('{prime}, 4, records);
        send_same(records);
        wait_idle();
      end
      singles = single_beats;
      pairs = pairs_total;
      unit_frame('{0, 4}, 24, records);
      send_same(records);
      wait_idle();
      if (pairs_total - pairs != 48) fail($sformatf("bench: the pick frame gave %0d pairs, not 48", pairs_total - pairs));
      if (single_beats != singles)
        fail($sformatf("%0d beats carried one pair while units 0 and 4 held pairs together (pointer set by unit %0d)",
                       single_beats - singles, prime));
    end
  endtask

  // Match units are alike, so a frame whose passing atom sits at unit 1 must stall for credit
  // exactly as long as the same frame at unit 5. The link is held low long enough for the
  // passing unit's FIFO to fill and the stream to wait for its credit.
  task automatic check_credit_symmetry();
    record_q records;
    int bank_stalls;
    int credit_before;
    int credit_after;
    int credit[2];
    atom_gap_percent = 0;
    pair_burst_percent = 0;
    for (int k = 0; k < 2; k++) begin
      read_stalls(bank_stalls, credit_before);
      unit_frame('{k == 0 ? 1 : 5}, 40, records);
      pair_ready_percent = 0;
      send_same(records);
      while (atom_queue.size() != 0) @(posedge clk);
      repeat (600) @(posedge clk);
      pair_ready_percent = 100;
      wait_idle();
      read_stalls(bank_stalls, credit_after);
      credit[k] = (credit_after - credit_before) & 32'hFFFF;
    end
    $display("credit stalls %0d with the passing atom at unit 1, %0d at unit 5", credit[0], credit[1]);
    if (credit[0] == 0) fail("bench: the credit frame did not stall the stream");
    if (credit[0] != credit[1]) fail($sformatf("credit stalls differ between unit 1 (%0d) and unit 5 (%0d)", credit[0], credit[1]));
  endtask

  task automatic run_backpressure();
    grid_config_t cfg;
    record_q records;
    int bank_stalls;
    int credit_stalls;
    int credit_start;
    cfg = make_config(4, 4, 3, 20'hFFFFF);
    start_up(make_config(4, 4, 3, 2));
    check_pick_pairs();
    check_credit_symmetry();
    configure(cfg);
    read_stalls(bank_stalls, credit_start);
    atom_gap_percent = 10;

    // every test passes: the link, not the array, sets the pace
    pair_ready_percent = 60;
    pair_burst_percent = 10;
    pair_burst_length = 40;
    for (int f = 0; f < 2; f++) begin
      records.delete();
      for (int c = 0; c < cell_count(cfg); c++)
        repeat (is_home(cfg, c) ? match_units : 2) records.push_back(atom_in_cell(cfg, c, random_index()));
      shuffle_records(records);
      send_same(records);
    end
    wait_idle();
    read_stalls(bank_stalls, credit_stalls);
    credit_stalls = (credit_stalls - credit_start) & 32'hFFFF;
    $display("credit stalls %0d", credit_stalls);
    if (credit_stalls == 0) fail("no credit stall at the wide threshold");

    // no test passes
    cfg.threshold = 0;
    configure(cfg);
    pair_ready_percent = 30;
    pair_burst_percent = 20;
    pair_burst_length = 100;
    full_frame(cfg, match_units, records);
    send_same(records);
    uniform_frame(cfg, 60, records);
    send_same(records);
    wait_idle();

    // typical threshold with long pauses of the link
    cfg.threshold = typical_threshold(cfg) * 2;
    configure(cfg);
    pair_ready_percent = 80;
    pair_burst_percent = 30;
    pair_burst_length = 200;
    cluster_frame(cfg, 4, 2 * match_units, 40, records);
    send_same(records);
    uniform_frame(cfg, 100, records);
    send_same(records);
    wait_idle();
    pair_burst_percent = 0;
    pair_ready_percent = 100;
    check_status("backpressure");
  endtask

  task automatic run_config();
    grid_config_t first;
    grid_config_t second;
    grid_config_t third;
    grid_config_t refused[5];
    record_q records;
    logic [31:0] value;
    logic [31:0] status;

    first = make_config(5, 4, 3, 0);
    first.threshold = typical_threshold(first);
    second = make_config(6, 5, 4, 0);
    second.threshold = typical_threshold(second) * 2;
    third = make_config(4, 6, 2, second.threshold);
    start_up(first);
    atom_gap_percent = 5;
    pair_ready_percent = 95;

    // A set requested during a long frame waits for the drain, and a later
    // write to the shadow does not reach it.
    uniform_frame(first, 700, records);
    send_same(records);
    while (atom_queue.size() != 0) @(posedge clk);
    write_shadow(second);
    request_apply();
    void'(model.apply(second));
    read_settled(REG_STATUS, status);
    ring_read(REG_ACTIVE_GRID, value);
    if (expected.size() != 0) begin
      if (status[2] !== 1'b1) fail("STATUS shows no pending set while a frame is still out");
      if (value !== active_grid_word(first)) fail("the set was applied before the frame drained");
    end else begin
      $display("note: the long frame drained before the pending set could be seen");
    end
    ring_write(REG_GRID, grid_word(third));
    shadow.n_x = third.n_x;
    shadow.n_y = third.n_y;
    shadow.n_z = third.n_z;
    uniform_frame(second, 150, records);
    send_same(records);
    wait_idle();
    check_status("config after the pending set");

    // the shadow kept the later write
    apply_shadow();
    uniform_frame(third, 120, records);
    send_same(records);
    wait_idle();
    check_status("config third set");

    // refused sets leave the active one
    refused[0] = make_config(2, 5, 4, 100);
    refused[1] = make_config(5, 2, 4, 100);
    refused[2] = make_config(5, 5, 1, 100);
    refused[3] = make_config(8, 8, 5, 100);
    refused[4] = make_config(0, 0, 0, 100);
    foreach (refused[i]) begin
      configure(refused[i]);
      if (!model.configured || grid_word(model.active) != grid_word(third)) fail("bench: refused set taken by the model");
      check_status($sformatf("refused set %0d", i));
    end
    uniform_frame(third, 60, records);
    send_same(records);
    wait_idle();

    // the largest grid, with atoms in cell 255, and the smallest
    configure(make_config(8, 8, 4, 9000));
    uniform_frame(model.active, 200, records);
    records.push_back(atom_in_cell(model.active, 255, random_index()));
    records.push_back(make_record(random_index(), 262143, 262143, 262143));
    send_same(records);
    while (atom_queue.size() != 0) @(posedge clk);
    configure(make_config(16, 4, 4, 3000));
    uniform_frame(model.active, 100, records);
    send_same(records);
    wait_idle();
    configure(make_config(3, 3, 2, 60000));
    uniform_frame(model.active, 80, records);
    send_same(records);
    wait_idle();
    check_status("config end");
  endtask

  // Moves atom 'which' of records into the cell 'target'.
  function automatic void move_atom(grid_config_t cfg, ref record_q records, input int which, input int target);
    records[which] = atom_in_cell(cfg, target, atom_index(records[which]));
  endfunction

  task automatic run_sizes();
    grid_config_t cfg;
    record_q base;
    record_q moved;
    record_q records;
    longint good_latency;
    int row;
    int count;

    cfg = make_config(8, 8, 4, 0);
    cfg.threshold = typical_threshold(cfg) * 2;
    start_up(cfg);
    atom_gap_percent = 0;
    pair_ready_percent = 100;

    // one record
    records.delete();
    records.push_back(atom_in_cell(cfg, random_home(cfg), 5));
    send_same(records);

    // 1,024 and 1,025 records; the corner cell 0 is in no half shell, so the stream stays short
    records.delete();
    repeat (1000) records.push_back(atom_in_cell(cfg, 0, random_index()));
    while (records.size() < 1024) records.push_back(atom_in_cell(cfg, draw(cell_count(cfg)), random_index()));
    shuffle_records(records);
    send_same(records);
    records.push_back(atom_in_cell(cfg, random_home(cfg), random_index()));
    send_same(records);
    wait_idle();
    check_status("sizes 1024");

    // passes of the wrong kind: a scatter pass first, then a second count pass
    uniform_frame(cfg, 40, records);
    push_pass(records, 1);
    push_pass(records, 0);
    uniform_frame(cfg, 30, moved);
    push_pass(moved, 0);
    push_pass(records, 1);
    wait_idle();
    check_status("sizes wrong kind");

    // Base frame: three atoms in each of six cells along one row, so moves are easy to place.
    row = cell_index(cfg, 1, 3, 1);
    base.delete();
    for (int c = 0; c < 6; c++)
      repeat (3) base.push_back(atom_in_cell(cfg, row + c, random_index()));
    repeat (60) base.push_back(atom_in_cell(cfg, draw(cell_index(cfg, 0, 0, 1)), random_index()));
    shuffle_records(base);

    // a good frame alone, for its latency
    send_same(base);
    wait_idle();
    good_latency = frame_latency[frame_latency.size() - 1];

    // Record counts differ: one fewer, one more.
    moved = base;
    void'(moved.pop_back());
    send_frame(base, moved);
    moved = base;
    moved.push_back(atom_in_cell(cfg, row, random_index()));
    send_frame(base, moved);
    wait_idle();

    // One atom into the last cell of the row, whose next cell is empty: end offsets decrease.
    moved = base;
    for (int i = 0; i < moved.size(); i++)
      if (cell_of(cfg, moved[i]) == row + 1) begin
        move_atom(cfg, moved, i, row + 5);
        break;
      end
    send_frame(base, moved);
    wait_idle();
    if (!frame_bad[frame_bad.size() - 1]) fail("bench: the moved atom did not make a bad frame");
    if (frame_latency[frame_latency.size() - 1] > good_latency)
      fail($sformatf("a bad frame took %0d cycles, a good one %0d", frame_latency[frame_latency.size() - 1], good_latency));

    // two atoms moved
    moved = base;
    count = 0;
    for (int i = 0; i < moved.size() && count < 2; i++)
      if (cell_of(cfg, moved[i]) == row) begin
        move_atom(cfg, moved, i, row + 5);
        count++;
      end
    send_frame(base, moved);

    // one atom into cell 255: only the last end offset shows it
    moved = base;
    move_atom(cfg, moved, 0, 255);
    send_frame(base, moved);
    wait_idle();

    // One atom into a cell whose next cell is full: no flag, a slot written twice and one
    // left from the frame before on this half. Two frames later the same half is used.
    send_same(base);
    uniform_frame(cfg, 20, records);
    send_same(records);
    moved = base;
    for (int i = 0; i < moved.size(); i++)
      if (cell_of(cfg, moved[i]) == row + 1) begin
        move_atom(cfg, moved, i, row + 3);
        break;
      end
    send_frame(base, moved);
    wait_idle();
    if (frame_bad[frame_bad.size() - 1]) fail("bench: the unflagged move made a bad frame");
    check_status("sizes end");
  endtask

  task automatic run_core_reset();
    grid_config_t cfg;
    grid_config_t other;
    record_q records;
    record_q filler;
    int made;
    int records_before;
    int beats_before;
    int ready_before;
    records_before = window_records;
    beats_before = window_beats;
    ready_before = window_ready_checks;
    cfg = make_config(5, 5, 3, 0);
    cfg.threshold = typical_threshold(cfg);
    start_up(cfg);
    atom_gap_percent = 0;
    pair_ready_percent = 100;

    // in the count pass
    uniform_frame(cfg, 200, records);
    send_same(records);
    uniform_frame(cfg, 150, records);
    send_same(records);
    while (model.frames < 1 || model.expect_scatter || model.pass_length < 40) @(posedge clk);
    core_reset_pulse(3);
    apply_shadow_after_reset();
    uniform_frame(cfg, 100, records);
    send_same(records);
    wait_idle();
    check_status("reset in a count pass");

    // Record 300 of a scatter pass; the sender finishes it, then three frames.
    uniform_frame(cfg, 500, records);
    send_same(records);
    while (!(model.expect_scatter && model.pass_length >= 300)) @(posedge clk);
    core_reset_pulse(5);
    apply_shadow_after_reset();
    for (int f = 0; f < 3; f++) begin
      uniform_frame(cfg, 150 + 50 * f, records);
      send_same(records);
    end
    wait_idle();
    check_status("reset in a scatter pass");

    // In the stream, with pairs out. The beat on offer as rst_n falls is held at edge 1.
    cluster_frame(cfg, 6, 2 * match_units, 100, records);
    send_same(records);
    while (expected.size() == 0) @(posedge clk);
    while (got_beats <= 20 && expected.size() != 0) @(posedge clk);
    if (expected.size() == 0) fail("bench: the frame ended before the reset in its stream");
    core_reset_pulse(2, -1.0, 1);
    uniform_frame(cfg, 3, filler);
    push_pass(filler, 0);
    apply_shadow_after_reset();
    uniform_frame(cfg, 120, records);
    send_same(records);
    wait_idle();
    check_status("reset in the stream");

    // again while the count memory is cleared
    core_reset_pulse(4);
    repeat (40) @(posedge clk);
    core_reset_pulse(1);
    push_pass(filler, 1);
    apply_shadow_after_reset();
    uniform_frame(cfg, 100, records);
    send_same(records);
    wait_idle();
    check_status("reset while clearing");

    // inside the apply handshake, at three points
    for (int k = 0; k < 3; k++) begin
      other = make_config(4 + k, 5, 3, typical_threshold(cfg) + k);
      write_shadow(other);
      ring_write(REG_APPLY, 32'h1);
      repeat (3 + 25 * k) @(posedge clk);
      core_reset_pulse(3);
      hold_ready_low = 0;
      push_pass(filler, 0);
      apply_shadow_after_reset();
      uniform_frame(other, 90, records);
      send_same(records);
      wait_idle();
      check_status($sformatf("reset in the apply handshake %0d", k));
    end

    // 10 ps ahead of an edge, in a scatter pass while the frame before streams its pairs. The
    // sender keeps the rest of the pass queued, so a record and pair_ready are offered in the
    // first cycle after the reset ends.
    made = model.frames;
    full_frame(other, 8, records);
    send_same(records);
    uniform_frame(other, 200, records);
    send_same(records);
    while (!(model.frames == made + 1 && model.expect_scatter && model.pass_length >= 60)) @(posedge clk);
    if (expected.size() == 0 || got_beats == 0) fail("bench: the first frame was not streaming when the reset came");
    core_reset_pulse(3, 0.010);
    if (!release_offered) fail("bench: no record or no pair_ready was offered as the core left reset");
    apply_shadow_after_reset();
    uniform_frame(other, 120, records);
    send_same(records);
    wait_idle();
    check_status("reset 10 ps ahead of an edge");
    check_window("core reset", records_before, beats_before, ready_before, 1);
  endtask

  // After a core reset: the drop-through pass may still be queued, so this does not
  // wait for the queue to empty.
  task automatic apply_shadow_after_reset();
    request_apply();
    void'(model.apply(shadow));
  endtask

  task automatic run_ring_reset();
    grid_config_t cfg;
    grid_config_t other;
    record_q records;
    logic [31:0] value;
    logic [31:0] active_grid;
    logic [31:0] active_threshold;
    logic [47:0] back;
    bit lost;
    int ticket;
    int tickets[$];
    int checked;
    int flits_before;

    flits_before = window_flits;
    cfg = make_config(5, 4, 3, 0);
    cfg.threshold = typical_threshold(cfg);
    start_up(cfg);
    atom_gap_percent = 5;
    pair_ready_percent = 95;

    // in mid-traffic; the core goes on
    for (int f = 0; f < 3; f++) begin
      uniform_frame(cfg, 200, records);
      send_same(records);
    end
    while (frames_checked == 0 && got_beats < 10) @(posedge clk);
    ring_reset_pulse(4);
    ticket = ring_post(ring_flit(0, 0, REG_ID, '0));
    ring_wait(ticket, back, lost);
    if (!lost && back[31:8] !== 24'hC1B001) fail("ID read just after the ring reset returned other data");
    ring_read(REG_GRID, value);
    if (value !== '0) fail("GRID survived the ring reset");
    ring_read(REG_THRESHOLD, value);
    if (value !== '0) fail("THRESHOLD survived the ring reset");
    ring_read(REG_APPLY, value);
    if (value !== '0) fail("APPLY survived the ring reset");
    write_shadow(cfg);
    wait_idle();
    check_status("ring reset in traffic");

    // Inside the apply handshake, from the edge that takes the write on: the set is
    // applied whole or not at all.
    for (int k = 0; k < 6; k++) begin
      other = make_config(model.active.n_x == 5 ? 6 : 5, model.active.n_y == 4 ? 5 : 4,
                          model.active.n_z == 3 ? 2 : 3, model.active.threshold + 1000 + k);
      write_shadow(other);
      ticket = ring_post(ring_flit(1, 0, REG_APPLY, 32'h1));
      while (ring_flight_ticket != ticket) @(negedge ring_clk);
      @(posedge ring_clk);
      repeat (k) @(posedge ring_clk);
      #(1.0 + real'(timing_below(80)) / 10.0);
      ring_rst_n = 1'b0;
      repeat (2 + k % 2) @(posedge ring_clk);
      #2.5;
      ring_rst_n = 1'b1;
      shadow = '{0, 0, 0, 0, 0};
      ring_wait(ticket, back, lost);
      ring_cycles(20);
      for (int poll = 0; poll < 50; poll++) begin
        read_settled(REG_STATUS, value);
        if (value[2] == 1'b0) break;
      end
      if (value[2] !== 1'b0) fail("a set stays pending after the ring reset");
      ring_read(REG_ACTIVE_GRID, active_grid);
      ring_read(REG_ACTIVE_THRESHOLD, active_threshold);
      if (active_grid === active_grid_word(other) && active_threshold === other.threshold) begin
        void'(model.apply(other));
        $display("ring reset %0d ring cycles after the apply: the new set was applied", k);
      end else if (active_grid === active_grid_word(model.active) && active_threshold === model.active.threshold) begin
        $display("ring reset %0d ring cycles after the apply: the set was withdrawn", k);
      end else begin
        fail($sformatf("the active set (%h, %h) is neither the old nor the new one", active_grid, active_threshold));
      end
      write_shadow(model.active);
      uniform_frame(model.active, 80, records);
      send_same(records);
      wait_idle();
      check_status($sformatf("ring reset in the apply handshake %0d", k));
    end

    // snapshot copy after a ring reset during a core reset
    uniform_frame(model.active, 60, records);
    send_same(records);
    wait_idle();
    fork
      core_reset_pulse(30);
      begin
        repeat (5) @(posedge clk);
        ring_reset_pulse(2);
      end
    join
    write_shadow(model.active);
    apply_shadow_after_reset();
    uniform_frame(model.active, 3, records);
    push_pass(records, 0);
    uniform_frame(model.active, 70, records);
    send_same(records);
    wait_idle();
    check_status("ring reset inside a core reset");

    // 10 ps ahead of a ring_clk edge, with flits in flight and the core streaming. The first
    // read is taken at the edge before the reset, so ring_out is not 0 when it comes.
    checked = frames_checked;
    for (int f = 0; f < 2; f++) begin
      uniform_frame(model.active, 150, records);
      send_same(records);
    end
    while (frames_checked == checked && got_beats < 4) @(negedge clk);
    tickets.delete();
    repeat (4) tickets.push_back(ring_post(ring_flit(0, 0, REG_ID, '0)));
    do begin
      @(negedge ring_clk);
      #0.5;
    end while (ring_flight_ticket != tickets[0]);
    ring_reset_pulse(3, 0.010);
    foreach (tickets[i]) begin
      ring_wait(tickets[i], back, lost);
      if (!lost && back[31:8] !== 24'hC1B001) fail("ID read around the ring reset returned other data");
    end
    write_shadow(model.active);
    wait_idle();
    check_status("ring reset 10 ps ahead of an edge");

    check_copy_after_ring_reset();
    $display("%0d flits taken at edges 1 and 2 of ring resets", window_flits - flits_before);
    if (window_flits == flits_before) fail("no flit was taken at edge 1 or 2 of a ring reset");
  endtask

  // A ring reset in a snapshot handshake while the last beat of a frame is held at the pair
  // output. The beat is taken inside the reset, so every snapshot after the reset counts the
  // frame and one from before it does not. From the first edge after the reset the copy reads
  // 0 until the first snapshot lands, and the whole status from then on.
  task automatic check_copy_after_ring_reset();
    record_q records;
    logic [31:0] value;
    logic [31:0] want;
    logic [47:0] back;
    bit lost;
    bit copied;
    int ended;
    int executed;
    int first_access;
    int tickets[$];
    logic [7:0] address[$];

    // a frame with no home atom sends a single beat
    records.delete();
    repeat (40)
      records.push_back(atom_in_cell(model.active, cell_index(model.active, model.active.n_x - 1, draw(model.active.n_y),
                                                              draw(model.active.n_z)), random_index()));
    pair_hold = 1;
    send_same(records);
    do @(posedge clk); while (pair_valid !== 1'b1);
    read_settled(REG_FRAMES, value);
    if (value[15:0] != frames_ended[15:0]) fail($sformatf("FRAMES reads %0d ended with the last beat held, not %0d", value[15:0], frames_ended));

    // Reads at the edge before the fall and at edges 1 and 2.
    repeat (3) tickets.push_back(ring_post(ring_flit(0, 0, REG_FRAMES, '0)));
    do begin
      @(negedge ring_clk);
      #0.5;
    end while (ring_flight_ticket != tickets[0]);
    @(posedge ring_clk);
    #(1.0 + real'(timing_below(80)) / 10.0);
    ring_rst_n = 1'b0;
    ended = frames_ended;
    repeat (5) @(posedge clk);
    pair_hold = 0;
    repeat (2) @(posedge ring_clk);
    #2.5;
    if (frames_ended != ended + 1) fail("bench: the held frame did not end inside the ring reset");
    ring_rst_n = 1'b1;
    shadow = '{0, 0, 0, 0, 0};
    foreach (tickets[i]) ring_wait(tickets[i], back, lost);

    // FRAMES and STATUS by turns, the first taken at the first edge after the reset
    first_access = ring_first_access;
    tickets.delete();
    for (int i = 0; i < 24; i++) begin
      address.push_back(i % 2 == 0 ? REG_FRAMES : REG_STATUS);
      tickets.push_back(ring_post(ring_flit(0, 0, address[i], '0)));
    end
    copied = 0;
    executed = 0;
    foreach (tickets[i]) begin
      ring_wait(tickets[i], back, lost);
      if (lost) continue;
      if (address[i] == REG_FRAMES) want = {model.bad_frames[15:0], frames_ended[15:0]};
      else want = {30'h0, model.last_refused, model.configured};
      if (back[31:0] === want) begin
        copied = 1;
      end else if (back[31:0] !== '0 || copied) begin
        fail($sformatf("register %0d read %h %0d ring cycles after the ring reset, expected 0 or %h",
                       address[i], back[31:0], executed, want));
      end else if (executed >= 16) begin
        fail($sformatf("the status copy still read 0 %0d ring cycles after the ring reset", executed));
      end
      if (executed == 0 && copied) fail("the status copy was not 0 at the first edge after the ring reset");
      executed++;
    end
    if (ring_first_access == first_access) fail("bench: no read was taken at the first edge after the ring reset");
    if (!copied) fail("no snapshot reached the status copy after the ring reset");

    write_shadow(model.active);
    wait_idle();
    check_status("status copy after a ring reset");
  endtask

  task automatic run_ring();
    grid_config_t cfg;
    record_q records;
    logic [31:0] value;
    logic [31:0] data;
    logic [47:0] flit;
    logic [47:0] back;
    logic [31:0] original[10];
    bit lost;
    int tickets[$];
    logic [47:0] sent[$];

    cfg = make_config(4, 4, 3, 0);
    cfg.threshold = typical_threshold(cfg);
    start_up(cfg);
    uniform_frame(cfg, 50, records);
    send_same(records);
    wait_idle();

    // read and write back
    for (int i = 0; i < 6; i++) begin
      data[31:16] = 16'(draw(1 << 16));
      data[15:0] = 16'(draw(1 << 16));
      ring_write(REG_GRID, data);
      ring_read(REG_GRID, value);
      if (value !== {7'h00, data[24:0]}) fail($sformatf("GRID reads %h after writing %h", value, data));
      ring_write(REG_THRESHOLD, data);
      ring_read(REG_THRESHOLD, value);
      if (value !== {12'h000, data[19:0]}) fail($sformatf("THRESHOLD reads %h after writing %h", value, data));
    end
    ring_write(REG_APPLY, 32'h0);
    ring_read(REG_APPLY, value);
    if (value !== '0) fail("APPLY written with bit 0 clear started a request");
    write_shadow(cfg);

    // read-only registers ignore writes
    ring_cycles(12);
    for (int a = 0; a < 10; a++) if (a != REG_GRID && a != REG_THRESHOLD && a != REG_APPLY) ring_read(a[7:0], original[a]);
    for (int a = 0; a < 10; a++) if (a != REG_GRID && a != REG_THRESHOLD && a != REG_APPLY) ring_write(a[7:0], 32'hFFFF_FFFF);
    ring_cycles(12);
    for (int a = 0; a < 10; a++)
      if (a != REG_GRID && a != REG_THRESHOLD && a != REG_APPLY) begin
        ring_read(a[7:0], value);
        if (value !== original[a]) fail($sformatf("register %0d changed from %h to %h after a write", a, original[a], value));
      end
    if (original[REG_ID] !== {24'hC1B001, match_units[7:0]}) fail("ID changed");

    // unused addresses
    for (int i = 0; i < 24; i++) begin
      int address;
      address = (i < 6) ? 10 + i : (i < 10) ? 252 + i - 6 : 16 + draw(236);
      ring_write(address[7:0], 32'hA5A5_0000 | i);
      ring_read(address[7:0], value);
      if (value !== '0) fail($sformatf("unused address %h reads %h", address, value));
    end
    ring_read(REG_GRID, value);
    if (value !== grid_word(cfg)) fail("a write to an unused address reached GRID");

    // Hop counts, done flits and invalid flits, back to back.
    for (int i = 0; i < 120; i++) begin
      flit[47:32] = 16'(draw(1 << 16));
      flit[31:0] = 32'(draw(1 << 30));
      case (draw(5))
        0: begin
          flit[47] = 1'b1;
          flit[45] = 1'b0;
          if (flit[44:40] == 0) flit[44:40] = 5'd1;
        end
        1: begin
          flit[47] = 1'b1;
          flit[45] = 1'b1;
        end
        2: flit[47] = 1'b0;
        3: flit = ring_flit(0, 0, 8'(draw(10)), flit[31:0]);
        default: flit = ring_flit(0, 0, 8'(16 + draw(200)), 32'h0);
      endcase
      sent.push_back(flit);
      tickets.push_back(ring_post(flit));
    end
    foreach (tickets[i]) begin
      ring_wait(tickets[i], back, lost);
      if (lost) fail("a flit was lost outside a ring reset");
      if (ring_is_read(sent[i]) && sent[i][39:32] >= 10 && back[31:0] !== '0)
        fail($sformatf("unused address %h reads %h", sent[i][39:32], back[31:0]));
      if (ring_is_read(sent[i]) && sent[i][39:32] == REG_ID && back[31:0] !== original[REG_ID])
        fail("ID read in a stream of flits returned other data");
    end
    ring_read(REG_GRID, value);
    if (value !== grid_word(cfg)) fail("a forwarded flit changed GRID");
    uniform_frame(cfg, 60, records);
    send_same(records);
    wait_idle();
    check_status("ring");
  endtask

  // Records in the given cells of count-memory word 'word', back to back.
  function automatic void word_cells(grid_config_t cfg, int word, int fields[$], ref record_q records);
    foreach (fields[i]) records.push_back(atom_in_cell(cfg, 4 * word + fields[i], random_index()));
  endfunction

  // A 4 x 4 x 4 grid puts each x row in one count-memory word, so neighbouring cells of a
  // row share a word. Every frame drains before the next, so no stream takes a bank from
  // the scatter and both passes run one record a cycle.
  task automatic run_neighbours();
    grid_config_t cfg;
    record_q runs;
    record_q shuffled;
    record_q reversed;
    int words[4] = '{1, 6, 9, 2};

    cfg = make_config(4, 4, 4, 0);
    cfg.threshold = typical_threshold(cfg) * 3;
    start_up(cfg);
    atom_gap_percent = 0;
    pair_ready_percent = 100;
    wait_idle();
    gapless_passes = 1;

    runs.delete();
    foreach (words[k]) begin
      word_cells(cfg, words[k], '{0, 1}, runs);
      word_cells(cfg, words[k], '{0, 1, 2, 3}, runs);
      word_cells(cfg, words[k], '{0, 1, 0, 1}, runs);
      word_cells(cfg, words[k], '{1, 0, 2, 3, 0}, runs);
      word_cells(cfg, words[k], '{3, 2, 1, 0}, runs);
      word_cells(cfg, words[k], '{2, 2, 3, 3, 2}, runs);
      word_cells(cfg, words[k], '{1, 2, 1, 2, 1}, runs);
      word_cells(cfg, words[k], '{3, 4, 5, 4}, runs);
      word_cells(cfg, words[k], '{0, 4, 1, 5, 0}, runs);
    end
    shuffled = runs;
    shuffle_records(shuffled);
    reversed.delete();
    foreach (runs[i]) reversed.push_front(runs[i]);

    // in both passes, in the count pass alone, in the scatter pass alone, then backwards
    send_frame(runs, runs);
    wait_idle();
    send_frame(runs, shuffled);
    wait_idle();
    send_frame(shuffled, runs);
    wait_idle();
    send_frame(reversed, reversed);
    wait_idle();
    gapless_passes = 0;
    check_status("neighbours");
  endtask

  // Waits until 'count' frames in all have ended with their pair_last.
  task automatic wait_frames(int count, string what);
    longint start;
    start = cycle;
    while (frames_checked < count) begin
      @(posedge clk);
      if (cycle - start > 20000) fail($sformatf("%s: no pair_last within 20,000 cycles", what));
    end
  endtask

  task automatic run_frame_start();
    grid_config_t cfg;
    grid_config_t plain;
    grid_config_t refused;
    record_q records;
    logic [31:0] value;
    int first;
    int records_before;
    int beats_before;
    int ready_before;

    cfg = make_config(5, 5, 3, 0);
    cfg.threshold = typical_threshold(cfg);
    cfg.frame_start = 1;
    plain = cfg;
    plain.frame_start = 0;
    refused = make_config(2, 5, 4, 100);
    atom_gap_percent = 0;
    pair_ready_percent = 100;

    // Frame 0 straight after power-up, sent whole with no pass to flush.
    power_up();
    configure(cfg);
    first = frames_checked;
    uniform_frame(cfg, 200, records);
    send_same(records);
    wait_frames(first + 1, "frame 0 after power-up with frame start");
    wait_idle();
    if (model.drops != 0) fail("bench: the model dropped records with frame start");
    check_status("frame 0 after power-up");
    ring_read(REG_GRID, value);
    if (value !== grid_word(cfg)) fail($sformatf("GRID reads %h after writing %h", value, grid_word(cfg)));

    // A core reset between frames, then two frames back to back.
    uniform_frame(cfg, 120, records);
    send_same(records);
    wait_idle();
    core_reset_pulse(3);
    configure(cfg);
    first = frames_checked;
    uniform_frame(cfg, 150, records);
    send_same(records);
    uniform_frame(cfg, 100, records);
    send_same(records);
    wait_frames(first + 2, "the first frames after a core reset with frame start");
    wait_idle();
    check_status("frame start after a core reset");

    // A core reset in a scatter pass. The sender starts again from a frame boundary.
    uniform_frame(cfg, 400, records);
    send_same(records);
    while (!(model.expect_scatter && model.pass_length >= 150)) @(posedge clk);
    records_before = window_records;
    beats_before = window_beats;
    ready_before = window_ready_checks;
    core_reset_pulse(2);
    check_window("frame start", records_before, beats_before, ready_before, 0);
    restart_sender();
    configure(cfg);
    first = frames_checked;
    uniform_frame(cfg, 130, records);
    send_same(records);
    wait_frames(first + 1, "a restarted frame with frame start");
    wait_idle();
    check_status("frame start after a reset in a scatter pass");

    // Frame start clear: the sender that starts afresh loses its first frame.
    core_reset_pulse(3);
    configure(plain);
    uniform_frame(plain, 90, records);
    send_same(records);
    uniform_frame(plain, 110, records);
    send_same(records);
    wait_idle();
    if (model.drops != 180) fail($sformatf("bench: the model dropped %0d records, not 180", model.drops));
    check_status("frame start clear");

    // Frame start in a later set changes nothing.
    core_reset_pulse(3);
    configure(plain);
    configure(cfg);
    uniform_frame(cfg, 70, records);
    send_same(records);
    uniform_frame(cfg, 80, records);
    send_same(records);
    wait_idle();
    if (model.drops != 140) fail($sformatf("bench: the model dropped %0d records, not 140", model.drops));
    check_status("frame start in the second set");

    // A refused set is not applied, so the first valid set still decides, either way.
    core_reset_pulse(3);
    refused.frame_start = 0;
    configure(refused);
    if (model.configured) fail("bench: the model took the refused set");
    configure(cfg);
    first = frames_checked;
    uniform_frame(cfg, 60, records);
    send_same(records);
    wait_frames(first + 1, "frame start after a refused set");
    wait_idle();
    check_status("frame start after a refused set");

    core_reset_pulse(3);
    refused.frame_start = 1;
    configure(refused);
    configure(plain);
    uniform_frame(plain, 50, records);
    send_same(records);
    uniform_frame(plain, 40, records);
    send_same(records);
    wait_idle();
    if (model.drops != 100) fail($sformatf("bench: the model dropped %0d records, not 100", model.drops));
    check_status("frame start clear after a refused set with it");
  endtask

  // The set waits for the drain, which needs the pair_last beat of frame f+1. The stream goes
  // idle at the edge after that beat and the set is taken at the next one, and the count pass
  // opens and raises atom_ready at the two edges after that. The first record of f+2 is
  // therefore accepted five cycles after the beat, and we allow eight.
  localparam int PENDING_OPEN_LIMIT = 8;

  // Frames f to f+3 are queued back to back. An apply is requested while f streams and f+1 has
  // been scattered, so f and f+1 keep the old set and f+2 and f+3 use the new one.
  task automatic run_pending();
    grid_config_t old_set;
    grid_config_t new_set;
    record_q records;
    int first;
    int made;
    longint drain_cycle;
    longint open_cycle;
    longint read_cycle[$];
    bit read_pending[$];
    bit polling;
    bit seen;
    logic [31:0] value;

    old_set = make_config(5, 4, 4, 0);
    old_set.threshold = typical_threshold(old_set);
    new_set = make_config(4, 5, 4, 0);
    new_set.threshold = typical_threshold(new_set) * 2;
    start_up(old_set);
    atom_gap_percent = 0;
    pair_ready_percent = 100;
    write_shadow(new_set);
    wait_idle();

    first = frames_checked;
    made = model.frames;
    full_frame(old_set, match_units, records);
    while (records.size() > MAX_RECORDS) void'(records.pop_back());
    send_same(records);
    uniform_frame(old_set, 60, records);
    send_same(records);
    uniform_frame(new_set, 150, records);
    send_same(records);
    uniform_frame(new_set, 120, records);
    send_same(records);

    while (model.frames < made + 2) @(posedge clk);
    if (frames_checked != first) fail("bench: frame f ended before f+1 was scattered");
    deferred_set = new_set;
    deferred_frames = first + 2;
    deferred_apply = 1;
    deferred_cycle = -1;
    ring_write(REG_APPLY, 32'h1);

    // STATUS while the set waits and after it is applied
    polling = 1;
    fork
      while (polling) begin
        ring_read(REG_STATUS, value);
        read_cycle.push_back(cycle);
        read_pending.push_back(value[2]);
      end
      begin
        while (deferred_apply) @(posedge clk);
        ring_cycles(24);
        polling = 0;
      end
    join
    wait_idle();

    drain_cycle = pair_last_cycle[first + 1];
    open_cycle = deferred_cycle;
    $display("pending set: f+1 ended at cycle %0d, first record of f+2 at cycle %0d", drain_cycle, open_cycle);
    if (open_cycle - drain_cycle > PENDING_OPEN_LIMIT)
      fail($sformatf("frame f+2 was taken %0d cycles after f+1 ended, over %0d", open_cycle - drain_cycle, PENDING_OPEN_LIMIT));

    // A read shows the status of a snapshot at most 16 ring_clk cycles old when it is executed,
    // one ring_clk cycle before it returns.
    seen = 0;
    foreach (read_cycle[i]) begin
      if (read_cycle[i] < drain_cycle && read_pending[i]) seen = 1;
      if (seen && read_cycle[i] < drain_cycle && !read_pending[i])
        fail($sformatf("STATUS showed no pending set at cycle %0d, before f+1 ended", read_cycle[i]));
      if (read_cycle[i] > open_cycle + longint'(170.0 / period_ns) && read_pending[i])
        fail($sformatf("STATUS still showed the set pending at cycle %0d, after f+2 was taken at %0d", read_cycle[i], open_cycle));
    end
    if (!seen) fail("STATUS never showed the set pending while f and f+1 ran");
    check_status("pending set");
  endtask

  // ------------------------------------------------------------------
  // main

  // A run may hold several tests, such as +test=bypass,neighbours. Each starts from power-up.
  initial begin
    string test;
    string tests[$];
    string name;
    int seed;
    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    content_state = content_state ^ (longint'(seed) * 64'h9E3779B97F4A7C15);
    timing_state = timing_state ^ (longint'(seed) * 64'hBF58476D1CE4E5B9);
    index_state = index_state ^ (longint'(seed) * 64'h2545F4914F6CDD1D);
    content_state = xorshift(content_state);
    timing_state = xorshift(timing_state);
    index_state = xorshift(index_state);
    model = new(8);
    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);

    name = "";
    for (int i = 0; i < test.len(); i++) begin
      if (test[i] == ",") begin
        tests.push_back(name);
        name = "";
      end else begin
        name = {name, test.substr(i, i)};
      end
    end
    tests.push_back(name);

    foreach (tests[i]) begin
      atom_gap_percent = 0;
      pair_ready_percent = 100;
      pair_burst_percent = 0;
      pair_burst_length = 0;
      gapless_passes = 0;
      case (tests[i])
        "workload": run_workload();
        "random": run_random();
        "bypass": run_bypass();
        "backpressure": run_backpressure();
        "config": run_config();
        "sizes": run_sizes();
        "core_reset": run_core_reset();
        "ring_reset": run_ring_reset();
        "ring": run_ring();
        "neighbours": run_neighbours();
        "frame_start": run_frame_start();
        "pending": run_pending();
        default: fail($sformatf("unknown test %s", tests[i]));
      endcase
      wait_idle();
      if (atom_queue.size() != 0 || expected.size() != 0) fail($sformatf("traffic left over at the end of %s", tests[i]));
    end
    $display("%0d frames checked, %0d pairs, %0d pair tests, %0d cycles", frames_checked, pairs_total, tests_total, cycle);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
