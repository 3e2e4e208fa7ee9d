// Range table: the end offset of every cell of the streaming frame
module posadas_range (
  input  logic        clk,
  input  logic        rt_wr_en,
  input  logic [5:0]  rt_wr_word,
  input  logic [43:0] rt_wr_end,
  input  logic [7:0]  rd_cell,
  output logic [10:0] rd_end
);
  logic [10:0] end_offset [256];

  // four cells a write
  for (genvar index = 0; index < 256; index++) begin : g_cell
    logic [10:0] stored;

    always_ff @(posedge clk) begin
      if (rt_wr_en && rt_wr_word == 6'(index / 4)) begin
        stored <= rt_wr_end[11 * (index % 4) +: 11];
      end
    end

    assign end_offset[index] = stored;
  end

  // lookup, registered after the select
  always_ff @(posedge clk) begin
    rd_end <= end_offset[rd_cell];
  end
endmodule
