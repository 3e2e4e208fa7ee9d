// Range table: the end offset of every cell of the streaming frame
module posadas_range (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rt_wr_en,
  input  logic [5:0]  rt_wr_word,
  input  logic [43:0] rt_wr_end,
  input  logic [7:0]  rd_cell,
  output logic [10:0] rd_end
);
  logic [10:0] end_offset [256];

  // four cells a word, each word behind its own clock gate
  for (genvar word = 0; word < 64; word++) begin : g_word
    logic word_clock;

    posadas_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (rt_wr_en && rt_wr_word == 6'(word)),
      .test_en (scan_en),
      .gclk    (word_clock)
    );

    for (genvar field = 0; field < 4; field++) begin : g_cell
      logic [10:0] stored;

      always_ff @(posedge word_clock) begin
        stored <= rt_wr_end[11 * field +: 11];
      end

      assign end_offset[4 * word + field] = stored;
    end
  end

  // lookup, registered after the select
  always_ff @(posedge clk) begin
    rd_end <= end_offset[rd_cell];
  end
endmodule
