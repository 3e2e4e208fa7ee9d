module posadas_ring #(
  parameter int MATCH_UNITS = 8
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [47:0] ring_in,
  output logic [47:0] ring_out,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_core_n,
  input  logic        scan_en,
  output logic [7:0]  cfg_n_x,
  output logic [7:0]  cfg_n_y,
  output logic [7:0]  cfg_n_z,
  output logic [19:0] cfg_threshold,
  output logic        cfg_valid,
  output logic        apply_pending,
  input  logic        drained,
  input  logic        clearing,
  input  logic        stat_frame_end,
  input  logic        stat_bad_frame,
  input  logic        stat_drop,
  input  logic        stat_bank_stall,
  input  logic        stat_credit_stall
);
  assign ring_out = '0;
  assign cfg_n_x = '0;
  assign cfg_n_y = '0;
  assign cfg_n_z = '0;
  assign cfg_threshold = '0;
  assign cfg_valid = 1'b0;
  assign apply_pending = 1'b0;
endmodule
