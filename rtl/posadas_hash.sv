// Cell hasher, three stages with valid/ready. Stage one scales each coordinate to its cell
// index, c = (p * n) >> 18, stage two forms c_y + n_y * c_z and stage three the cell number
// c_x + n_x * (c_y + n_y * c_z). Only the low eight bits of the last two products are kept,
// which is exact for every applied grid because the grid holds at most 256 cells.
module posadas_hash (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  cfg_n_x,
  input  logic [7:0]  cfg_n_y,
  input  logic [7:0]  cfg_n_z,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic        in_scatter,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic        out_scatter,
  output logic [7:0]  out_cell
);

  logic        scale_valid;
  logic        scale_ready;
  logic [63:0] scale_data;
  logic        scale_last;
  logic        scale_scatter;
  logic [7:0]  scale_x;
  logic [7:0]  scale_y;
  logic [7:0]  scale_z;

  logic        row_valid;
  logic        row_ready;
  logic [63:0] row_data;
  logic        row_last;
  logic        row_scatter;
  logic [7:0]  row_x;
  logic [7:0]  row_index;

  logic        out_load;
  logic        scale_clock;
  logic        row_clock;
  logic        out_clock;

  // only the top eight bits of each scaled coordinate are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] product_x;
  logic [25:0] product_y;
  logic [25:0] product_z;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  plane_product;
  logic [7:0]  cell_product;

  // handshake
  assign out_load = ~out_valid | out_ready;
  assign row_ready = ~row_valid | out_load;
  assign scale_ready = ~scale_valid | row_ready;
  assign in_ready = scale_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      row_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (scale_ready) begin
        scale_valid <= in_valid;
      end
      if (row_ready) begin
        row_valid <= scale_valid;
      end
      if (out_load) begin
        out_valid <= row_valid;
      end
    end
  end

  // stage one, per-axis scaling
  assign product_x = in_data[17:0] * cfg_n_x;
  assign product_y = in_data[35:18] * cfg_n_y;
  assign product_z = in_data[53:36] * cfg_n_z;

  posadas_clock_gate u_scale_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (scale_ready & in_valid),
    .test_en (scan_en),
    .gclk    (scale_clock)
  );

  always_ff @(posedge scale_clock) begin
    scale_data <= in_data;
    scale_last <= in_last;
    scale_scatter <= in_scatter;
    scale_x <= product_x[25:18];
    scale_y <= product_y[25:18];
    scale_z <= product_z[25:18];
  end

  // stage two, row within the grid
  assign plane_product = scale_z * cfg_n_y;

  posadas_clock_gate u_row_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (row_ready & scale_valid),
    .test_en (scan_en),
    .gclk    (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_data <= scale_data;
    row_last <= scale_last;
    row_scatter <= scale_scatter;
    row_x <= scale_x;
    row_index <= scale_y + plane_product;
  end

  // stage three, cell number
  assign cell_product = row_index * cfg_n_x;

  posadas_clock_gate u_out_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (out_load & row_valid),
    .test_en (scan_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= row_data;
    out_last <= row_last;
    out_scatter <= row_scatter;
    out_cell <= row_x + cell_product;
  end

endmodule
