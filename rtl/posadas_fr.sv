// Force-return bus, two register stages
module posadas_fr (
  input  logic         clk,
  input  logic [255:0] fr_in,
  output logic [255:0] fr_out
);

  logic [255:0] first_stage;

  always_ff @(posedge clk) begin
    first_stage <= fr_in;
    fr_out <= first_stage;
  end

endmodule
