// Scatter writer. One record is held until its bank (offset[2:0]) is free of stream reads,
// then written at row {half, offset[9:3]}; every held cycle is counted as a bank stall.
module posadas_scatter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [10:0] in_slot,
  output logic        idle,
  input  logic [7:0]  bank_busy,
  output logic [7:0]  bank_wr_en,
  output logic [7:0]  bank_wr_addr,
  output logic [63:0] bank_wr_data,
  output logic        stat_bank_stall
);

  logic        held_valid;
  logic [10:0] held_slot;
  logic        blocked;
  logic [7:0]  bank_select;
  logic        held_clock;

  assign bank_select = 8'b1 << held_slot[2:0];
  assign blocked = |(bank_select & bank_busy);
  assign in_ready = ~held_valid | ~blocked;
  assign idle = ~held_valid;

  assign bank_wr_en = held_valid ? (bank_select & ~bank_busy) : 8'h00;
  assign bank_wr_addr = {held_slot[10], held_slot[9:3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      stat_bank_stall <= 1'b0;
    end else begin
      stat_bank_stall <= held_valid & blocked;
      if (in_ready) begin
        held_valid <= in_valid;
      end
    end
  end

  posadas_clock_gate u_held_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (in_ready & in_valid),
    .test_en (scan_en),
    .gclk    (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_slot <= in_slot;
    bank_wr_data <= in_data;
  end

endmodule
