module posadas_hash (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  cfg_n_x,
  input  logic [7:0]  cfg_n_y,
  input  logic [7:0]  cfg_n_z,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic        in_scatter,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic        out_scatter,
  output logic [7:0]  out_cell
);
  assign in_ready = 1'b0;
  assign out_valid = 1'b0;
  assign out_data = '0;
  assign out_last = 1'b0;
  assign out_scatter = 1'b0;
  assign out_cell = '0;
endmodule
