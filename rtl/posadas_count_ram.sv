// Count memory around the 128x64 register-file macro, both clock pins on clk
module posadas_count_ram (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  output logic [63:0] rd_data
);

  fakeregfile_128x64 u_ram (
    .rclk(clk),
    .wclk(clk),
    .ren_in(rd_en),
    .raddr_in(rd_addr),
    .wen_in(wr_en),
    .waddr_in(wr_addr),
    .wdata_in(wr_data),
    .wmask_in(wr_mask),
    .rdata_out(rd_data)
  );

endmodule
