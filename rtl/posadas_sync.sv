// Two-flop synchronizer for a level that crosses between clk and ring_clk
module posadas_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
