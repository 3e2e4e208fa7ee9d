module posadas_scatter (
  input  logic        clk,
  input  logic        rst_n,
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
  assign in_ready = 1'b0;
  assign idle = 1'b1;
  assign bank_wr_en = '0;
  assign bank_wr_addr = '0;
  assign bank_wr_data = '0;
  assign stat_bank_stall = 1'b0;
endmodule
