module posadas_bank_ram (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);
  assign rd_data = '0;
endmodule
