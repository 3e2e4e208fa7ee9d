module posadas_fr (
  input  logic         clk,
  input  logic [255:0] fr_in,
  output logic [255:0] fr_out
);
  assign fr_out = '0;
endmodule
