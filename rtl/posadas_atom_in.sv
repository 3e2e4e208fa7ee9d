module posadas_atom_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_rst_n,
  input  logic        atom_valid,
  output logic        atom_ready,
  input  logic [63:0] atom_data,
  input  logic        atom_last,
  input  logic        atom_scatter,
  input  logic        pass_open,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic        out_scatter
);
  assign atom_ready = 1'b0;
  assign out_valid = 1'b0;
  assign out_data = '0;
  assign out_last = 1'b0;
  assign out_scatter = 1'b0;
endmodule
