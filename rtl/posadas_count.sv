module posadas_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic        apply_pending,
  output logic        drained,
  output logic        clearing,
  output logic        pass_open,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic        in_scatter,
  input  logic [7:0]  in_cell,
  output logic        cm_rd_en,
  output logic [6:0]  cm_rd_addr,
  input  logic [63:0] cm_rd_data,
  output logic        cm_wr_en,
  output logic [6:0]  cm_wr_addr,
  output logic [63:0] cm_wr_data,
  output logic [63:0] cm_wr_mask,
  output logic        sc_valid,
  input  logic        sc_ready,
  output logic [63:0] sc_data,
  output logic [10:0] sc_slot,
  input  logic        sc_idle,
  output logic        rt_wr_en,
  output logic [5:0]  rt_wr_word,
  output logic [43:0] rt_wr_end,
  output logic        stream_start,
  output logic        stream_half,
  output logic        stream_bad,
  input  logic        range_free,
  input  logic        stream_idle,
  output logic        stat_drop,
  output logic        stat_bad_frame
);
  assign drained = 1'b0;
  assign clearing = 1'b0;
  assign pass_open = 1'b0;
  assign in_ready = 1'b0;
  assign cm_rd_en = 1'b0;
  assign cm_rd_addr = '0;
  assign cm_wr_en = 1'b0;
  assign cm_wr_addr = '0;
  assign cm_wr_data = '0;
  assign cm_wr_mask = '0;
  assign sc_valid = 1'b0;
  assign sc_data = '0;
  assign sc_slot = '0;
  assign rt_wr_en = 1'b0;
  assign rt_wr_word = '0;
  assign rt_wr_end = '0;
  assign stream_start = 1'b0;
  assign stream_half = 1'b0;
  assign stream_bad = 1'b0;
  assign stat_drop = 1'b0;
  assign stat_bad_frame = 1'b0;
endmodule
