// Reset synchronizer: the raw reset clears only the first stage, and the output
// comes from a plain flop, so it changes only at clock edges in both directions
module posadas_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n_sync
);

  logic meta;
  logic settle;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
    end else begin
      meta <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    settle <= meta;
    rst_n_sync <= settle;
  end

endmodule
