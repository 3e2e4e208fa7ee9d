// Cell-memory bank around the 256x64 single-port macro. A read wins over a write in the same cycle.
module posadas_bank_ram (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  fakeram_256x64 u_ram (
    .clk(clk),
    .ce_in(rd_en | wr_en),
    .we_in(wr_en & ~rd_en),
    .addr_in(rd_en ? rd_addr : wr_addr),
    .wd_in(wr_data),
    .rd_out(rd_data)
  );

endmodule
