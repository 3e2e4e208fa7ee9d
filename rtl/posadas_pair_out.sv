// Pair output: compacts the passing pairs of the match units onto the pair link.
// Each unit writes its passes into its own FIFO. Every cycle a round-robin pick takes the
// heads of up to two FIFOs, and an output register with a skid register behind it holds
// the beat for the link. The frame's end marker arrives together with the results of the
// frame's last beat, and the beat that leaves every FIFO empty carries pair_last.
module posadas_pair_out #(
  parameter int MATCH_UNITS = 8,
  parameter int FIFO_DEPTH = 12
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [MATCH_UNITS-1:0]        in_valid,
  input  logic [MATCH_UNITS-1:0]        in_pass,
  input  logic [MATCH_UNITS-1:0][21:0]  in_slots,
  input  logic                          frame_end,
  output logic [MATCH_UNITS-1:0][1:0]   credit_return,
  output logic                          pair_valid,
  input  logic                          pair_ready,
  output logic [43:0]                   pair_data,
  output logic [1:0]                    pair_mask,
  output logic                          pair_last,
  output logic                          stat_frame_end
);
  localparam int POINTER_WIDTH = $clog2(FIFO_DEPTH);
  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(FIFO_DEPTH - 1);

  logic [MATCH_UNITS-1:0]       filled;
  logic [MATCH_UNITS-1:0]       single;
  logic [MATCH_UNITS-1:0][21:0] head;
  logic [MATCH_UNITS-1:0]       grant_first;
  logic [MATCH_UNITS-1:0]       grant_second;
  logic                         pick_enable;

  // one FIFO a unit
  for (genvar unit = 0; unit < MATCH_UNITS; unit++) begin : g_fifo
    logic [21:0]              storage [FIFO_DEPTH];
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [COUNT_WIDTH-1:0]   count;
    logic                     push;
    logic                     pop;

    assign push = in_valid[unit] && in_pass[unit];
    assign pop = pick_enable && (grant_first[unit] || grant_second[unit]);

    // entries, each behind its own clock gate
    for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
      logic        entry_clock;
      logic [21:0] stored;

      posadas_clock_gate u_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .en      (push && write_pointer == POINTER_WIDTH'(entry)),
        .test_en (scan_en),
        .gclk    (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored <= in_slots[unit];
      end

      assign storage[entry] = stored;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        credit_return[unit] <= '0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 1'b1;
        end
        if (pop) begin
          read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;
        end
        count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
        credit_return[unit] <= 2'(in_valid[unit] && !in_pass[unit]) + 2'(pop);
      end
    end

    // fill flags kept beside the count, to keep its compare out of the pick
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filled[unit] <= 1'b0;
        single[unit] <= 1'b0;
      end else begin
        filled[unit] <= push || (filled[unit] && !(pop && single[unit]));
        if (push && !pop) begin
          single[unit] <= !filled[unit];
        end else if (pop && !push) begin
          single[unit] <= count == COUNT_WIDTH'(2);
        end
      end
    end

    always_comb begin
      head[unit] = '0;
      for (int index = 0; index < FIFO_DEPTH; index++) begin
        if (read_pointer == POINTER_WIDTH'(index)) begin
          head[unit] = storage[index];
        end
      end
    end
  end

  // round-robin pick of two
  // The requests are laid out twice, units at or above the pointer first, so that the
  // first two set bits of the doubled vector are the two grants in round-robin order.
  logic [MATCH_UNITS-1:0]     above_pointer;
  logic [2*MATCH_UNITS-1:0]   request;
  logic [2*MATCH_UNITS-1:0]   seen_one;
  logic [2*MATCH_UNITS-1:0]   seen_two;
  logic [2*MATCH_UNITS-1:0]   first_bit;
  logic [2*MATCH_UNITS-1:0]   second_bit;

  assign request = {filled & ~above_pointer, filled & above_pointer};

  always_comb begin
    for (int position = 0; position < 2 * MATCH_UNITS; position++) begin
      seen_one[position] = 1'b0;
      for (int lower = 0; lower < position; lower++) begin
        seen_one[position] = seen_one[position] | request[lower];
      end
    end
    for (int position = 0; position < 2 * MATCH_UNITS; position++) begin
      seen_two[position] = 1'b0;
      for (int lower = 0; lower < position; lower++) begin
        seen_two[position] = seen_two[position] | (request[lower] & seen_one[lower]);
      end
    end
  end

  assign first_bit = request & ~seen_one;
  assign second_bit = request & seen_one & ~seen_two;
  assign grant_first = first_bit[MATCH_UNITS-1:0] | first_bit[2*MATCH_UNITS-1:MATCH_UNITS];
  assign grant_second = second_bit[MATCH_UNITS-1:0] | second_bit[2*MATCH_UNITS-1:MATCH_UNITS];

  // next pointer: just above the last unit granted
  logic [MATCH_UNITS-1:0] last_grant;
  logic [MATCH_UNITS-1:0] next_above;

  assign last_grant = grant_second != '0 ? grant_second : grant_first;

  always_comb begin
    for (int unit = 0; unit < MATCH_UNITS; unit++) begin
      next_above[unit] = 1'b0;
      for (int lower = 0; lower < unit; lower++) begin
        next_above[unit] = next_above[unit] | last_grant[lower];
      end
    end
  end

  // beat from the pick
  logic [21:0] lane_first;
  logic [21:0] lane_second;
  logic        empty_after;
  logic        end_seen;
  logic        close_frame;
  logic        new_beat;

  always_comb begin
    lane_first = '0;
    lane_second = '0;
    empty_after = 1'b1;
    for (int unit = 0; unit < MATCH_UNITS; unit++) begin
      lane_first = lane_first | (head[unit] & {22{grant_first[unit]}});
      lane_second = lane_second | (head[unit] & {22{grant_second[unit]}});
      empty_after = empty_after & (!filled[unit] | (single[unit] & (grant_first[unit] | grant_second[unit])));
    end
  end

  assign close_frame = end_seen && empty_after;
  assign new_beat = pick_enable && (grant_first != '0 || close_frame);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_pointer <= '1;
      end_seen <= 1'b0;
    end else begin
      if (pick_enable && grant_first != '0) begin
        above_pointer <= next_above;
      end
      if (frame_end) begin
        end_seen <= 1'b1;
      end else if (pick_enable && close_frame) begin
        end_seen <= 1'b0;
      end
    end
  end

  // output register and skid
  // The pick never waits on pair_ready. Every new beat is also written into the skid
  // register, and pair_ready only decides whether the output register loads, from the skid
  // when it holds a beat and from the pick otherwise.
  logic        out_valid;
  logic [43:0] out_data;
  logic [1:0]  out_mask;
  logic        out_last;
  logic        skid_valid;
  logic [43:0] skid_data;
  logic [1:0]  skid_mask;
  logic        skid_last;
  logic [43:0] beat_data;
  logic [1:0]  beat_mask;
  logic        take;
  logic        out_load;

  assign pick_enable = !skid_valid;
  assign take = pair_valid && pair_ready;
  assign out_load = !out_valid || take;
  assign beat_data = {lane_second, lane_first};
  assign beat_mask = {grant_second != '0, grant_first != '0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_mask <= '0;
      out_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_mask <= '0;
      skid_last <= 1'b0;
      stat_frame_end <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid || new_beat;
        out_mask <= skid_valid ? skid_mask : beat_mask;
        out_last <= skid_valid ? skid_last : close_frame;
      end
      skid_valid <= !out_load && (skid_valid || new_beat);
      if (new_beat) begin
        skid_mask <= beat_mask;
        skid_last <= close_frame;
      end
      stat_frame_end <= take && out_last;
    end
  end

  // pair data carries no reset
  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= skid_valid ? skid_data : beat_data;
    end
    if (new_beat) begin
      skid_data <= beat_data;
    end
  end

  assign pair_valid = out_valid && rst_n;
  assign pair_data = out_data;
  assign pair_mask = out_mask;
  assign pair_last = out_last;
endmodule
