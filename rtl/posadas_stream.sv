// Stream engine: walks the home cells of a frame and streams each group's half shell.
// A planner reads eleven end offsets a home cell from the range table into a cell
// descriptor (the home range and five row ranges). A load walker copies each group's atoms
// into the stationary register file over the load lane, and over the stream lane when that
// is free, while the stream walker broadcasts the current group's half shell, one atom a
// beat, with no bubble between rows, groups or cells. A marker follows the frame's last beat.
module posadas_stream #(
  parameter int MATCH_UNITS = 8,
  parameter int FIFO_DEPTH = 12
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [7:0]                    cfg_n_x,
  input  logic [7:0]                    cfg_n_y,
  input  logic [7:0]                    cfg_n_z,
  input  logic                          stream_start,
  input  logic                          stream_half,
  input  logic                          stream_bad,
  output logic                          range_free,
  output logic                          stream_idle,
  output logic [7:0]                    rt_rd_cell,
  input  logic [10:0]                   rt_rd_end,
  output logic [7:0]                    bank_rd_en,
  output logic [7:0][7:0]               bank_rd_addr,
  output logic [7:0]                    bank_busy,
  input  logic [7:0][63:0]              bank_rd_data,
  output logic                          beat_valid,
  output logic                          beat_first,
  output logic                          beat_home,
  output logic [10:0]                   beat_slot,
  output logic [63:0]                   beat_atom,
  output logic [9:0]                    beat_base,
  output logic [MATCH_UNITS-1:0]        beat_members,
  output logic [3:0]                    srf_rd_base,
  output logic                          srf_wr_en_a,
  output logic [3:0]                    srf_wr_entry_a,
  output logic [63:0]                   srf_wr_data_a,
  output logic                          srf_wr_en_b,
  output logic [3:0]                    srf_wr_entry_b,
  output logic [63:0]                   srf_wr_data_b,
  input  logic [MATCH_UNITS-1:0][1:0]   credit_return,
  output logic                          frame_end,
  input  logic                          frame_done,
  output logic                          stat_credit_stall
);
  localparam int CREDIT_WIDTH = $clog2(FIFO_DEPTH + 1);
  localparam int SIZE_WIDTH = $clog2(MATCH_UNITS + 1);
  localparam logic [10:0] UNITS = 11'(MATCH_UNITS);

  // Stages from P3 to the match units' M4 output, for the end marker.
  localparam int MATCH_STAGES = 5;

  // grid constants
  logic [7:0] grid_xy;
  logic [7:0] x_limit;
  logic [7:0] y_limit;
  logic [7:0] z_limit;
  logic [7:0] first_home;
  logic [7:0] layer_step;
  logic [7:0] row_offset [8];

  always_ff @(posedge clk) begin
    grid_xy <= 8'(cfg_n_x * cfg_n_y);
    x_limit <= cfg_n_x - 8'd2;
    y_limit <= cfg_n_y - 8'd2;
    z_limit <= cfg_n_z - 8'd2;
    first_home <= cfg_n_x + 8'd1;
    layer_step <= {cfg_n_x[6:0], 1'b0} + 8'd3;
    row_offset[0] <= cfg_n_x - 8'd2;
    row_offset[1] <= cfg_n_x + 8'd1;
    row_offset[2] <= grid_xy - cfg_n_x - 8'd2;
    row_offset[3] <= grid_xy - cfg_n_x + 8'd1;
    row_offset[4] <= grid_xy - 8'd2;
    row_offset[5] <= grid_xy + 8'd1;
    row_offset[6] <= grid_xy + cfg_n_x - 8'd2;
    row_offset[7] <= grid_xy + cfg_n_x + 8'd1;
  end

  // lookup order of a home cell h
  //   step 0: h-1, home start      step 1: h, home end        step 2: h+1, row 0 end
  //   steps 3 and 4: row 1 (y+1)   steps 5 and 6: row 2 (y-1, z+1)
  //   steps 7 and 8: row 3 (z+1)   steps 9 and 10: row 4 (y+1, z+1)
  function automatic logic [7:0] step_offset(input logic [3:0] step);
    case (step)
      4'd0: step_offset = 8'hff;
      4'd1: step_offset = 8'h00;
      4'd2: step_offset = 8'h01;
      default: step_offset = row_offset[3'(step - 4'd3)];
    endcase
  endfunction

  // frame state
  logic frame_active;
  logic frame_half;
  logic end_sent;
  logic frame_open;

  assign frame_open = stream_start && !frame_active;

  // planner
  logic       cell_pending;
  logic [7:0] home_cell;
  logic [7:0] home_x;
  logic [7:0] home_y;
  logic [7:0] home_z;
  logic [3:0] plan_step;
  logic       lookup_valid;
  logic [3:0] lookup_step;
  logic       answer_valid;
  logic [3:0] answer_step;
  logic       plan_go;
  logic       home_empty;
  logic       next_cell;

  // next-cell descriptor, assembled from the answers
  logic        next_valid;
  logic [10:0] next_low [5];
  logic [10:0] next_high [5];
  logic [10:0] next_home_end;
  logic [10:0] next_count;
  logic [4:1]  next_filled;
  logic [4:0]  next_single;

  assign home_empty = answer_valid && answer_step == 4'd1 && rt_rd_end == next_low[0];
  assign plan_go = cell_pending && !home_empty && (plan_step != 4'd0 || (!next_valid && !lookup_valid && !answer_valid));
  assign next_cell = home_empty || (plan_go && plan_step == 4'd10);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_pending <= 1'b0;
      plan_step <= '0;
      lookup_valid <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      lookup_valid <= plan_go;
      answer_valid <= lookup_valid && !home_empty;

      if (frame_open) begin
        cell_pending <= !stream_bad;
        plan_step <= '0;
      end else if (home_empty) begin
        plan_step <= '0;
      end else if (plan_go) begin
        plan_step <= plan_step == 4'd10 ? 4'd0 : plan_step + 4'd1;
      end

      if (next_cell && home_x == x_limit && home_y == y_limit && home_z == z_limit) begin
        cell_pending <= 1'b0;
      end
    end
  end

  // home cell walk, x fastest
  logic home_clock;

  posadas_clock_gate u_home_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (frame_open || next_cell),
    .test_en (scan_en),
    .gclk    (home_clock)
  );

  always_ff @(posedge home_clock) begin
    if (frame_open) begin
      home_cell <= first_home;
      home_x <= 8'd1;
      home_y <= 8'd1;
      home_z <= 8'd0;
    end else if (next_cell) begin
      if (home_x != x_limit) begin
        home_x <= home_x + 8'd1;
        home_cell <= home_cell + 8'd1;
      end else if (home_y != y_limit) begin
        home_x <= 8'd1;
        home_y <= home_y + 8'd1;
        home_cell <= home_cell + 8'd3;
      end else begin
        home_x <= 8'd1;
        home_y <= 8'd1;
        home_z <= home_z + 8'd1;
        home_cell <= home_cell + layer_step;
      end
    end
  end

  // range table lookup
  always_ff @(posedge clk) begin
    if (plan_go) begin
      rt_rd_cell <= home_cell + step_offset(plan_step);
    end
    lookup_step <= plan_step;
    answer_step <= lookup_step;
  end

  // descriptor assembly
  logic next_clock;

  posadas_clock_gate u_next_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (answer_valid),
    .test_en (scan_en),
    .gclk    (next_clock)
  );

  always_ff @(posedge next_clock) begin
    case (answer_step)
      4'd0: next_low[0] <= rt_rd_end;
      4'd1: begin
        next_home_end <= rt_rd_end;
        next_count <= rt_rd_end - next_low[0];
      end
      4'd2: begin
        next_high[0] <= rt_rd_end;
        next_single[0] <= next_low[0] + 11'd1 == rt_rd_end;
      end
      default: begin
        for (int row = 1; row < 5; row++) begin
          if (answer_step == 4'(2 * row + 1)) begin
            next_low[row] <= rt_rd_end;
          end
          if (answer_step == 4'(2 * row + 2)) begin
            next_high[row] <= rt_rd_end;
            next_filled[row] <= next_low[row] != rt_rd_end;
            next_single[row] <= next_low[row] + 11'd1 == rt_rd_end;
          end
        end
      end
    endcase
  end

  // stream walker
  logic        walk_valid;
  logic [9:0]  walk_offset;
  logic [10:0] walk_row_end;
  logic        walk_last;
  logic [2:0]  walk_row;
  logic        walk_first;
  logic [9:0]  group_base;
  logic [10:0] group_left;
  logic [3:0]  entry_base;

  // current-cell descriptor
  logic [10:0] cur_low [5];
  logic [10:0] cur_high [5];
  logic [10:0] cur_home_end;
  logic [10:0] cur_count;
  logic [4:1]  cur_filled;
  logic [4:0]  cur_single;

  logic                   credit_all;
  logic [4:0]             groups_waiting;
  logic                   group_ready;
  logic                   final_row;
  logic                   issue;
  logic [4:0]             rows_after;
  logic [2:0]             following_row;
  logic                   more_groups;
  logic                   cell_done;
  logic                   shift;
  logic [SIZE_WIDTH-1:0]  group_size;

  assign issue = walk_valid && credit_all && (!walk_first || group_ready);

  always_comb begin
    rows_after = {cur_filled, 1'b0};
    for (int row = 1; row < 5; row++) begin
      if (3'(row) <= walk_row) begin
        rows_after[row] = 1'b0;
      end
    end
  end

  // next filled row and its range
  logic [4:0]  following_onehot;
  logic [9:0]  following_low;
  logic [10:0] following_high;
  logic        following_single;

  assign following_onehot = rows_after & ~(rows_after - 5'd1);
  assign following_row = {following_onehot[4], following_onehot[3] | following_onehot[2], following_onehot[3] | following_onehot[1]};

  always_comb begin
    following_low = '0;
    following_high = '0;
    following_single = 1'b0;
    for (int row = 0; row < 5; row++) begin
      following_low = following_low | (cur_low[row][9:0] & {10{following_onehot[row]}});
      following_high = following_high | (cur_high[row] & {11{following_onehot[row]}});
      following_single = following_single | (cur_single[row] & following_onehot[row]);
    end
  end

  assign group_size = more_groups ? SIZE_WIDTH'(MATCH_UNITS) : SIZE_WIDTH'(group_left);
  assign cell_done = walk_last && final_row && !more_groups;
  assign shift = next_valid && (!walk_valid || (issue && cell_done));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
    end else if (shift) begin
      walk_valid <= 1'b1;
    end else if (issue && cell_done) begin
      walk_valid <= 1'b0;
    end
  end

  // descriptor shift
  logic current_clock;

  posadas_clock_gate u_current_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (shift),
    .test_en (scan_en),
    .gclk    (current_clock)
  );

  always_ff @(posedge current_clock) begin
    cur_low <= next_low;
    cur_high <= next_high;
    cur_home_end <= next_home_end;
    cur_count <= next_count;
    cur_filled <= next_filled;
    cur_single <= next_single;
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      walk_offset <= next_low[0][9:0];
      walk_row_end <= next_high[0];
      walk_last <= next_single[0];
      walk_row <= 3'd0;
      walk_first <= 1'b1;
      final_row <= next_filled == '0;
      group_base <= next_low[0][9:0];
      group_left <= next_count;
      more_groups <= next_count > UNITS;
    end else if (issue && !walk_last) begin
      walk_offset <= walk_offset + 10'd1;
      walk_last <= 11'(walk_offset) + 11'd2 == walk_row_end;
      walk_first <= 1'b0;
    end else if (issue && !final_row) begin
      walk_offset <= following_low;
      walk_row_end <= following_high;
      walk_last <= following_single;
      walk_row <= following_row;
      walk_first <= 1'b0;
      final_row <= (rows_after & ~following_onehot) == '0;
    end else if (issue && more_groups) begin
      walk_offset <= cur_low[0][9:0];
      walk_row_end <= cur_high[0];
      walk_last <= cur_single[0];
      walk_row <= 3'd0;
      walk_first <= 1'b1;
      final_row <= cur_filled == '0;
      group_base <= group_base + UNITS[9:0];
      group_left <= group_left - UNITS;
      more_groups <= group_left > 2 * UNITS;
    end
  end

  // load walker
  logic                  load_busy;
  logic                  load_slot;
  logic [9:0]            load_offset;
  logic [SIZE_WIDTH-1:0] load_group_left;
  logic [10:0]           load_cell_left;
  logic                  cur_loaded;
  logic                  next_loaded;
  logic [3:0]            write_entry;
  logic [4:0]            entries_used;
  logic                  load_a;
  logic                  load_b;
  logic                  load_group_done;
  logic                  load_cell_done;
  logic                  load_start_cur;
  logic                  load_start_next;
  logic [9:0]            start_low;
  logic [10:0]           start_count;
  logic [9:0]            load_offset_b;

  assign load_a = load_busy && entries_used != 5'd16 && !(issue && walk_offset[2:0] == load_offset[2:0]);
  assign load_b = load_busy && entries_used < 5'd15 && !issue && load_group_left > SIZE_WIDTH'(1);
  assign load_group_done = (load_a && !load_b && load_group_left == SIZE_WIDTH'(1)) || (load_b && load_group_left == SIZE_WIDTH'(2));
  assign load_cell_done = load_group_done && load_cell_left == '0;
  assign load_offset_b = load_offset + 10'd1;

  // A cell is started only in a cycle without a shift, because a shift renames the slots.
  assign load_start_cur = !load_busy && !shift && walk_valid && !cur_loaded;
  assign load_start_next = !load_busy && !shift && !load_start_cur && next_valid && !next_loaded;
  assign start_low = load_start_cur ? cur_low[0][9:0] : next_low[0][9:0];
  assign start_count = load_start_cur ? cur_count : next_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_busy <= 1'b0;
      load_slot <= 1'b0;
      cur_loaded <= 1'b0;
      next_loaded <= 1'b0;
    end else begin
      if (load_start_cur || load_start_next) begin
        load_busy <= 1'b1;
        load_slot <= load_start_next;
      end else if (load_cell_done) begin
        load_busy <= 1'b0;
      end else if (shift) begin
        load_slot <= 1'b0;
      end

      if (shift) begin
        cur_loaded <= next_loaded || (load_cell_done && load_slot);
        next_loaded <= 1'b0;
      end else if (load_cell_done && !load_slot) begin
        cur_loaded <= 1'b1;
      end else if (load_cell_done) begin
        next_loaded <= 1'b1;
      end
    end
  end

  // A second load and the end of a group both come with load_a.
  logic load_clock;

  posadas_clock_gate u_load_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (load_start_cur || load_start_next || load_a),
    .test_en (scan_en),
    .gclk    (load_clock)
  );

  always_ff @(posedge load_clock) begin
    if (load_start_cur || load_start_next) begin
      load_offset <= start_low;
      load_group_left <= start_count > UNITS ? SIZE_WIDTH'(MATCH_UNITS) : SIZE_WIDTH'(start_count);
      load_cell_left <= start_count > UNITS ? start_count - UNITS : 11'd0;
    end else if (load_group_done) begin
      load_offset <= load_offset + (load_b ? 10'd2 : 10'd1);
      load_group_left <= load_cell_left > UNITS ? SIZE_WIDTH'(MATCH_UNITS) : SIZE_WIDTH'(load_cell_left);
      load_cell_left <= load_cell_left > UNITS ? load_cell_left - UNITS : 11'd0;
    end else if (load_a) begin
      load_offset <= load_offset + (load_b ? 10'd2 : 10'd1);
      load_group_left <= load_group_left - (load_b ? SIZE_WIDTH'(2) : SIZE_WIDTH'(1));
    end
  end

  // register file occupancy and group handover
  logic [4:0] groups_waiting_next;

  assign groups_waiting_next = groups_waiting + 5'(load_group_done) - 5'(issue && walk_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry <= '0;
      entry_base <= '0;
      entries_used <= '0;
      groups_waiting <= '0;
      group_ready <= 1'b0;
    end else begin
      write_entry <= write_entry + 4'(load_a) + 4'(load_b);
      if (issue && walk_first) begin
        entry_base <= entry_base + 4'(group_size);
      end
      entries_used <= entries_used + 5'(load_a) + 5'(load_b) - (issue && walk_first ? 5'(group_size) : 5'd0);
      groups_waiting <= groups_waiting_next;
      group_ready <= groups_waiting_next != '0;
    end
  end

  // pair credit
  logic [MATCH_UNITS-1:0] credit_ok_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_all <= 1'b1;
    end else begin
      credit_all <= &credit_ok_next;
    end
  end

  for (genvar unit = 0; unit < MATCH_UNITS; unit++) begin : g_credit
    logic [CREDIT_WIDTH-1:0] credit;
    logic [CREDIT_WIDTH-1:0] credit_next;

    assign credit_next = credit + CREDIT_WIDTH'(credit_return[unit]) - CREDIT_WIDTH'(issue);
    assign credit_ok_next[unit] = credit_next != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit <= CREDIT_WIDTH'(FIFO_DEPTH);
      end else begin
        credit <= credit_next;
      end
    end
  end

  // frame control
  logic end_issue;

  assign end_issue = frame_active && !end_sent && !cell_pending && !lookup_valid && !answer_valid && !next_valid && !walk_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      end_sent <= 1'b0;
      stat_credit_stall <= 1'b0;
    end else begin
      if (frame_open) begin
        frame_active <= 1'b1;
        end_sent <= 1'b0;
      end else if (frame_done) begin
        frame_active <= 1'b0;
      end else if (end_issue) begin
        end_sent <= 1'b1;
      end
      stat_credit_stall <= walk_valid && (!walk_first || group_ready) && !credit_all;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_open) begin
      frame_half <= stream_half;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (answer_valid && answer_step == 4'd10) begin
      next_valid <= 1'b1;
    end else if (shift) begin
      next_valid <= 1'b0;
    end
  end

  assign range_free = !cell_pending && !lookup_valid;
  assign stream_idle = !frame_active;

  // bank reads
  // The stream lane carries the beat, or a second load when no beat goes out. On a bank
  // that both lanes want, the beat wins and the load lane tries again next cycle.
  logic       stream_lane_read;
  logic [9:0] stream_lane_offset;

  assign stream_lane_read = issue || load_b;
  assign stream_lane_offset = issue ? walk_offset : load_offset_b;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic stream_hit;
    logic load_hit;

    assign stream_hit = stream_lane_read && stream_lane_offset[2:0] == 3'(bank);
    assign load_hit = load_a && load_offset[2:0] == 3'(bank);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_rd_en[bank] <= 1'b0;
      end else begin
        bank_rd_en[bank] <= stream_hit || load_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (stream_hit) begin
        bank_rd_addr[bank] <= {frame_half, stream_lane_offset[9:3]};
      end else begin
        bank_rd_addr[bank] <= {frame_half, load_offset[9:3]};
      end
    end
  end

  assign bank_busy = bank_rd_en;

  // lane pipelines
  // P1 holds the bank address, P2 the macro access, P3 the stream lane register.
  logic [3:1]              stream_beat;
  logic [3:1]              stream_load;
  logic [3:1]              stream_end;
  logic [2:1][2:0]         stream_bank;
  logic [3:1][3:0]         stream_entry;
  logic [3:1]              stream_first;
  logic [3:1]              stream_home;
  logic [3:1][10:0]        stream_slot;
  logic [3:1][9:0]         stream_base;
  logic [3:1][MATCH_UNITS-1:0] stream_members;
  logic [3:1][3:0]         stream_entry_base;
  logic [63:0]             stream_atom;
  logic [3:1]              load_valid;
  logic [2:1][2:0]         load_bank;
  logic [3:1][3:0]         load_entry;
  logic [63:0]             load_atom;
  logic [MATCH_UNITS-1:0]  members;
  logic                    home;

  always_comb begin
    for (int unit = 0; unit < MATCH_UNITS; unit++) begin
      members[unit] = group_left > 11'(unit);
    end
  end

  assign home = walk_row == 3'd0 && 11'(walk_offset) < cur_home_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_beat <= '0;
      stream_load <= '0;
      stream_end <= '0;
      load_valid <= '0;
    end else begin
      stream_beat <= {stream_beat[2:1], issue};
      stream_load <= {stream_load[2:1], load_b};
      stream_end <= {stream_end[2:1], end_issue};
      load_valid <= {load_valid[2:1], load_a};
    end
  end

  always_ff @(posedge clk) begin
    stream_bank <= {stream_bank[1], stream_lane_offset[2:0]};
    stream_entry <= {stream_entry[2:1], write_entry + 4'd1};
    stream_first <= {stream_first[2:1], walk_first};
    stream_home <= {stream_home[2:1], home};
    stream_slot <= {stream_slot[2:1], {frame_half, walk_offset}};
    stream_base <= {stream_base[2:1], group_base};
    stream_members <= {stream_members[2:1], members};
    stream_entry_base <= {stream_entry_base[2:1], entry_base};
    stream_atom <= bank_rd_data[stream_bank[2]];
    load_bank <= {load_bank[1], load_offset[2:0]};
    load_entry <= {load_entry[2:1], write_entry};
    load_atom <= bank_rd_data[load_bank[2]];
  end

  assign beat_valid = stream_beat[3];
  assign beat_first = stream_first[3];
  assign beat_home = stream_home[3];
  assign beat_slot = stream_slot[3];
  assign beat_atom = stream_atom;
  assign beat_base = stream_base[3];
  assign beat_members = stream_members[3];
  assign srf_rd_base = stream_entry_base[3];
  assign srf_wr_en_a = load_valid[3];
  assign srf_wr_entry_a = load_entry[3];
  assign srf_wr_data_a = load_atom;
  assign srf_wr_en_b = stream_load[3];
  assign srf_wr_entry_b = stream_entry[3];
  assign srf_wr_data_b = stream_atom;

  // end marker, delayed to meet the last beat's results at the pair output
  logic [MATCH_STAGES-1:0] end_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_delay <= '0;
    end else begin
      end_delay <= {end_delay[MATCH_STAGES-2:0], stream_end[3]};
    end
  end

  assign frame_end = end_delay[MATCH_STAGES-1];
endmodule
