module posadas_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n_sync
);
  assign rst_n_sync = arst_n;
endmodule
