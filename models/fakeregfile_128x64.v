// Simulation model of the 128x64 register file, 1R1W with a bit write mask.
// The same-edge check assumes rclk and wclk are one clock, as in the count memory wrapper.
module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire        wclk,
  input  wire        rclk
);

  reg [63:0] memory [0:127];
  integer    word;

  // An unknown enable or address spoils the whole array.
  always @(posedge wclk) begin
    if ((wen_in === 1'bx) || (wen_in && (^waddr_in === 1'bx))) begin
      for (word = 0; word < 128; word = word + 1) begin
        memory[word] <= 64'bx;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the word being written on the same edge is undefined, and so is the
  // output after a cycle without a read.
  always @(posedge rclk) begin
    if (ren_in !== 1'b1) begin
      rdata_out <= 64'bx;
    end else if (wen_in && (waddr_in == raddr_in)) begin
      rdata_out <= 64'bx;
    end else begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
