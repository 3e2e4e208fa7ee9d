// Stationary register file: a circular buffer of 16 atoms with one read port a match unit
module posadas_srf #(
  parameter int MATCH_UNITS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          wr_en_a,
  input  logic [3:0]                    wr_entry_a,
  input  logic [63:0]                   wr_data_a,
  input  logic                          wr_en_b,
  input  logic [3:0]                    wr_entry_b,
  input  logic [63:0]                   wr_data_b,
  input  logic [3:0]                    rd_base,
  output logic [MATCH_UNITS-1:0][63:0]  rd_data
);
  logic [63:0] entry [16];

  // entries, each behind its own clock gate
  for (genvar index = 0; index < 16; index++) begin : g_entry
    logic        write_a;
    logic        write_b;
    logic        entry_clock;
    logic [63:0] stored;

    assign write_a = wr_en_a && wr_entry_a == 4'(index);
    assign write_b = wr_en_b && wr_entry_b == 4'(index);

    posadas_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (write_a || write_b),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= write_b ? wr_data_b : wr_data_a;
    end

    assign entry[index] = stored;
  end

  // read ports: unit u sees entry rd_base + u
  for (genvar unit = 0; unit < MATCH_UNITS; unit++) begin : g_port
    assign rd_data[unit] = entry[4'(rd_base + 4'(unit))];
  end
endmodule
