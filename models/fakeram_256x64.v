// Simulation model of the 256x64 single-port bank memory. A write stores wd_in and the read
// data of that cycle is the old word; the output is undefined after a cycle without ce_in.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] memory [0:255];
  integer    word;

  // An unknown enable or address spoils the whole array.
  always @(posedge clk) begin
    if ((ce_in === 1'bx) || (ce_in && ((we_in === 1'bx) || (^addr_in === 1'bx)))) begin
      rd_out <= 64'bx;
      for (word = 0; word < 256; word = word + 1) begin
        memory[word] <= 64'bx;
      end
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
