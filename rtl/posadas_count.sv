// Counter, prefix scan and range fill of one frame at a time, around the count memory.
// Count and scatter passes share one read-modify-write of the cell's 16-bit field, with exactly
// one cycle from read data to write data; a record that reads the word written on the same edge
// takes it from last_word instead. Between the passes the scan turns counts into start offsets,
// and after the scatter pass the range fill copies the end offsets to the range table, checks
// them and writes the half back to zero.
module posadas_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_valid,
  input  logic        frame_start,
  input  logic        apply_pending,
  output logic        drained,
  output logic        clearing,
  output logic        pass_open,
  output logic        pass_hold,
  input  logic        pass_withdrawn,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic        in_scatter,
  input  logic [7:0]  in_cell,
  output logic        cm_rd_en,
  output logic [6:0]  cm_rd_addr,
  input  logic [63:0] cm_rd_data,
  output logic        cm_wr_en,
  output logic [6:0]  cm_wr_addr,
  output logic [63:0] cm_wr_data,
  output logic [63:0] cm_wr_mask,
  output logic        sc_valid,
  input  logic        sc_ready,
  output logic [63:0] sc_data,
  output logic [10:0] sc_slot,
  input  logic        sc_idle,
  output logic        rt_wr_en,
  output logic [5:0]  rt_wr_word,
  output logic [43:0] rt_wr_end,
  output logic        stream_start,
  output logic        stream_half,
  output logic        stream_bad,
  input  logic        range_free,
  input  logic        stream_idle,
  output logic        stat_drop,
  output logic        stat_bad_frame
);

  localparam int QUEUE_DEPTH = 4;
  localparam logic [10:0] PASS_LIMIT = 11'd1024;

  typedef enum logic [3:0] {
    PHASE_CLEAR,
    PHASE_IDLE,
    PHASE_PASS,
    PHASE_DRAIN,
    PHASE_SCAN,
    PHASE_FILL_WAIT,
    PHASE_FILL,
    PHASE_START_WAIT,
    PHASE_SETTLE
  } phase_t;

  phase_t      phase;
  logic        half;
  logic        resync;
  logic        expect_scatter;
  logic        pass_first;
  logic        pass_drop;
  logic [10:0] pass_kept;
  logic [10:0] count_total;
  logic [6:0]  clear_word;
  logic        settle_wait;

  // input stage
  logic accept;
  logic record_drop;
  logic keep;
  logic open_now;
  logic queue_room;

  // update stage
  logic        update_valid;
  logic        update_scatter;
  logic        update_bypass;
  logic [7:0]  update_cell;
  logic [63:0] update_data;
  logic [63:0] last_word;
  logic [63:0] update_word;
  logic [15:0] update_field;
  logic [15:0] update_next;
  logic [63:0] update_written;
  logic [63:0] field_mask;

  // scan and fill walk
  logic        walk_read;
  logic [5:0]  walk_read_word;
  logic        walk_data_valid;
  logic [5:0]  walk_data_word;
  logic        walk_write_valid;
  logic [5:0]  walk_write_word;
  logic [63:0] walk_word;
  logic        walk_done;
  logic        walk_start;
  logic        count_done;
  logic [15:0] scan_sum;
  logic [15:0] scan_end [4];
  logic [15:0] walk_field [4];
  logic [15:0] fill_previous;
  logic        fill_bad;
  logic        fill_decrease;
  logic        fill_mismatch;

  // scatter queue
  logic [63:0] queue_data [QUEUE_DEPTH];
  logic [10:0] queue_slot [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;

  // record acceptance
  assign queue_room = ({1'b0, queue_count} + {3'b000, update_valid}) < 4'(QUEUE_DEPTH);
  assign in_ready = (phase == PHASE_PASS) & queue_room;
  assign accept = in_valid & in_ready;
  assign record_drop = pass_first ? (resync | (in_scatter != expect_scatter)) : pass_drop;
  assign keep = accept & ~record_drop & (pass_kept != PASS_LIMIT);
  assign open_now = cfg_valid & ~apply_pending;

  // field update, the one-cycle path from read data to write data
  assign update_word = update_bypass ? last_word : cm_rd_data;
  assign update_field = update_word[16 * update_cell[1:0] +: 16];
  assign update_next = update_field + 16'd1;

  // Written as a shift, since an indexed part-select on the left is re-emitted by some
  // netlist writers with a negative start that simulators read as zero.
  assign field_mask = 64'hffff << (16 * update_cell[1:0]);

  assign update_written = (update_word & ~field_mask) | ({4{update_next}} & field_mask);

  // scan sums and fill checks
  assign walk_done = walk_write_valid & (walk_write_word == 6'd63);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      walk_field[k] = walk_word[16 * k +: 16];
    end
  end

  assign scan_end[0] = scan_sum;
  assign scan_end[1] = scan_sum + walk_field[0];
  assign scan_end[2] = scan_sum + (walk_field[0] + walk_field[1]);
  assign scan_end[3] = scan_sum + (walk_field[0] + walk_field[1] + walk_field[2]);

  assign fill_decrease = (walk_field[0] < fill_previous) | (walk_field[1] < walk_field[0]) | (walk_field[2] < walk_field[1]) | (walk_field[3] < walk_field[2]);
  assign fill_mismatch = (walk_write_word == 6'd63) & (walk_field[3] != {5'b00000, pass_kept});

  assign count_done = (phase == PHASE_DRAIN) & ~update_valid & ~pass_drop & ~expect_scatter;
  assign walk_start = count_done | ((phase == PHASE_FILL_WAIT) & range_free);

  // count memory read port
  assign cm_rd_en = walk_read | keep;
  assign cm_rd_addr = walk_read ? {half, walk_read_word} : {half, in_cell[7:2]};

  // count memory write port
  always_comb begin
    cm_wr_en = 1'b0;
    cm_wr_addr = {half, walk_write_word};
    cm_wr_data = '0;
    cm_wr_mask = '1;
    if (phase == PHASE_CLEAR) begin
      cm_wr_en = 1'b1;
      cm_wr_addr = clear_word;
    end else if (update_valid) begin
      cm_wr_en = 1'b1;
      cm_wr_addr = {half, update_cell[7:2]};
      cm_wr_data = {4{update_next}};
      cm_wr_mask = field_mask;
    end else if (walk_write_valid) begin
      cm_wr_en = 1'b1;
      if (phase == PHASE_SCAN) begin
        cm_wr_data = {scan_end[3], scan_end[2], scan_end[1], scan_end[0]};
      end
    end
  end

  // range table
  assign rt_wr_en = walk_write_valid & (phase == PHASE_FILL);
  assign rt_wr_word = walk_write_word;
  assign rt_wr_end = {walk_field[3][10:0], walk_field[2][10:0], walk_field[1][10:0], walk_field[0][10:0]};

  // scatter queue
  assign queue_push = update_valid & update_scatter;
  assign queue_pop = sc_valid & sc_ready;
  assign sc_valid = queue_count != 3'd0;
  assign sc_data = queue_data[queue_head];
  assign sc_slot = queue_slot[queue_head];

  // entries, each behind its own clock gate
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic        entry_clock;
    logic [63:0] stored_data;
    logic [10:0] stored_slot;

    posadas_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (queue_push && queue_tail == 2'(entry)),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_data <= update_data;
      stored_slot <= {half, update_field[9:0]};
    end

    assign queue_data[entry] = stored_data;
    assign queue_slot[entry] = stored_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'b00, queue_push} - {2'b00, queue_pop};
    end
  end

  // update stage registers
  logic accept_clock;
  logic update_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= keep;
    end
  end

  posadas_clock_gate u_accept_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (accept_clock)
  );

  posadas_clock_gate u_update_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (update_valid),
    .test_en (scan_en),
    .gclk    (update_clock)
  );

  always_ff @(posedge accept_clock) begin
    update_cell <= in_cell;
    update_data <= in_data;
    update_scatter <= expect_scatter;
    // The memory read meets the write of the record ahead on the same edge, so the
    // word is taken from last_word when both records hit one word.
    update_bypass <= update_valid & (in_cell[7:2] == update_cell[7:2]);
  end

  always_ff @(posedge update_clock) begin
    last_word <= update_written;
  end

  // walk over the 64 words of the half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_read <= 1'b0;
      walk_data_valid <= 1'b0;
      walk_write_valid <= 1'b0;
    end else begin
      if (walk_read & (walk_read_word == 6'd63)) begin
        walk_read <= 1'b0;
      end
      if (walk_start) begin
        walk_read <= 1'b1;
      end
      walk_data_valid <= walk_read;
      walk_write_valid <= walk_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_read) begin
      walk_read_word <= walk_read_word + 6'd1;
    end else begin
      walk_read_word <= '0;
    end
    walk_data_word <= walk_read_word;
    walk_write_word <= walk_data_word;
    if (count_done) begin
      count_total <= pass_kept;
    end
  end

  // walk read data
  logic walk_clock;

  posadas_clock_gate u_walk_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (walk_data_valid),
    .test_en (scan_en),
    .gclk    (walk_clock)
  );

  always_ff @(posedge walk_clock) begin
    walk_word <= cm_rd_data;
  end

  // frame and pass sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_CLEAR;
      half <= 1'b0;
      resync <= 1'b1;
      expect_scatter <= 1'b0;
      pass_first <= 1'b0;
      pass_drop <= 1'b0;
      pass_kept <= '0;
      clear_word <= '0;
      settle_wait <= 1'b0;
      pass_open <= 1'b0;
      stream_start <= 1'b0;
      stream_half <= 1'b0;
      stream_bad <= 1'b0;
      stat_drop <= 1'b0;
      stat_bad_frame <= 1'b0;
      scan_sum <= '0;
      fill_previous <= '0;
      fill_bad <= 1'b0;
    end else begin
      pass_open <= 1'b0;
      stream_start <= 1'b0;
      stat_bad_frame <= 1'b0;
      stat_drop <= accept & ~keep;

      if (frame_start) begin
        resync <= 1'b0;
      end
      if (accept) begin
        pass_first <= 1'b0;
      end
      if (accept & pass_first) begin
        pass_drop <= record_drop;
      end
      if (keep) begin
        pass_kept <= pass_kept + 11'd1;
      end

      case (phase)
        PHASE_CLEAR: begin
          clear_word <= clear_word + 7'd1;
          if (clear_word == 7'd127) begin
            phase <= PHASE_IDLE;
          end
        end

        PHASE_IDLE: begin
          settle_wait <= 1'b0;
          if (open_now) begin
            pass_open <= 1'b1;
            expect_scatter <= 1'b0;
            pass_first <= 1'b1;
            pass_kept <= '0;
            phase <= PHASE_PASS;
          end
        end

        // A count pass that a pending set has withdrawn before its first record goes back to
        // idle, where the set is applied once the block has drained.
        PHASE_PASS: begin
          if (accept & in_last) begin
            phase <= PHASE_DRAIN;
          end else if (pass_withdrawn) begin
            phase <= PHASE_IDLE;
          end
        end

        // The last update's write has landed once update_valid is low.
        PHASE_DRAIN: begin
          if (~update_valid) begin
            if (pass_drop) begin
              resync <= 1'b0;
              if (expect_scatter) begin
                pass_open <= 1'b1;
                pass_first <= 1'b1;
                pass_kept <= '0;
                phase <= PHASE_PASS;
              end else begin
                phase <= PHASE_IDLE;
              end
            end else if (~expect_scatter) begin
              scan_sum <= '0;
              phase <= PHASE_SCAN;
            end else begin
              phase <= PHASE_FILL_WAIT;
            end
          end
        end

        PHASE_SCAN: begin
          if (walk_write_valid) begin
            scan_sum <= scan_sum + (walk_field[0] + walk_field[1] + walk_field[2] + walk_field[3]);
          end
          if (walk_done) begin
            pass_open <= 1'b1;
            expect_scatter <= 1'b1;
            pass_first <= 1'b1;
            pass_kept <= '0;
            phase <= PHASE_PASS;
          end
        end

        PHASE_FILL_WAIT: begin
          fill_previous <= '0;
          fill_bad <= pass_kept != count_total;
          if (range_free) begin
            phase <= PHASE_FILL;
          end
        end

        PHASE_FILL: begin
          if (walk_write_valid) begin
            fill_previous <= walk_field[3];
            fill_bad <= fill_bad | fill_decrease | fill_mismatch;
          end
          if (walk_done) begin
            phase <= PHASE_START_WAIT;
          end
        end

        PHASE_START_WAIT: begin
          if (stream_idle & sc_idle & (queue_count == 3'd0)) begin
            stream_start <= 1'b1;
            stream_half <= half;
            stream_bad <= fill_bad;
            stat_bad_frame <= fill_bad;
            half <= ~half;
            settle_wait <= 1'b1;
            phase <= PHASE_SETTLE;
          end
        end

        // Give stream_idle time to fall before drained can be asserted again.
        PHASE_SETTLE: begin
          phase <= PHASE_IDLE;
        end

        default: begin
          phase <= PHASE_CLEAR;
        end
      endcase
    end
  end

  assign pass_hold = (phase == PHASE_PASS) & ~expect_scatter & apply_pending;
  assign clearing = phase == PHASE_CLEAR;
  assign drained = (phase == PHASE_IDLE) & ~settle_wait & stream_idle & ~open_now;

endmodule
