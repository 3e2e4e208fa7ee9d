module posadas_sync (
  input  logic clk,
  input  logic d,
  output logic q
);
  assign q = d;
endmodule
