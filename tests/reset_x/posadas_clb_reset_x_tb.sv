// Four-state reset check: no control output is unknown once both resets have acted

module posadas_clb_reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic atom_valid = 1'b0;
  logic atom_ready;
  logic [63:0] atom_data = '0;
  logic atom_last = 1'b0;
  logic atom_scatter = 1'b0;
  logic pair_valid;
  logic pair_ready = 1'b1;
  logic [43:0] pair_data;
  logic [1:0] pair_mask;
  logic pair_last;
  logic [255:0] fr_in = '0;
  logic [255:0] fr_out;
  logic [47:0] ring_in = '0;
  logic [47:0] ring_out;
  logic scan_en = 1'b0;
  logic [29:0] scan_in = '0;
  logic [29:0] scan_out;

  posadas_clb dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .atom_valid(atom_valid),
    .atom_ready(atom_ready),
    .atom_data(atom_data),
    .atom_last(atom_last),
    .atom_scatter(atom_scatter),
    .pair_valid(pair_valid),
    .pair_ready(pair_ready),
    .pair_data(pair_data),
    .pair_mask(pair_mask),
    .pair_last(pair_last),
    .fr_in(fr_in),
    .fr_out(fr_out),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  initial begin
    #3.1;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Core outputs count from the fourth clk edge of a reset, ring outputs from the
  // fourth ring_clk edge, and both stay checked from then on.
  int core_edges = 0;
  int ring_edges = 0;
  int checks = 0;
  int errors = 0;
  int frames = 0;

  always @(posedge clk) begin
    if (!rst_n && core_edges < 4) core_edges++;
    if (core_edges >= 4 && ring_edges >= 4) begin
      checks++;
      if ($isunknown({atom_ready, pair_valid, pair_mask, pair_last})) begin
        errors++;
        $error("unknown core control output at %0t: atom_ready %b pair_valid %b pair_mask %b pair_last %b",
               $time, atom_ready, pair_valid, pair_mask, pair_last);
      end
      if (pair_valid === 1'b1 && pair_ready && pair_last === 1'b1) frames++;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n && ring_edges < 4) ring_edges++;
    if (core_edges >= 4 && ring_edges >= 4 && $isunknown(ring_out[47:45])) begin
      errors++;
      $error("unknown ring_out[47:45] at %0t: %b", $time, ring_out[47:45]);
    end
  end

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    @(negedge ring_clk);
    ring_in = {3'b110, 5'd0, address, data};
    @(negedge ring_clk);
    ring_in = '0;
  endtask

  task automatic send(logic [63:0] data, logic last, logic scatter);
    int waited;
    @(negedge clk);
    atom_valid = 1'b1;
    atom_data = data;
    atom_last = last;
    atom_scatter = scatter;
    waited = 0;
    @(posedge clk);
    while (atom_ready !== 1'b1 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (atom_ready !== 1'b1) begin
      errors++;
      $error("atom_ready stayed low");
    end
    @(negedge clk);
    atom_valid = 1'b0;
  endtask

  // One atom in each of two neighbouring home cells of a 4 x 4 x 2 grid.
  task automatic frame();
    logic [63:0] first;
    logic [63:0] second;
    first = {10'd1, 18'd1000, 18'd100000, 18'd100000};
    second = {10'd2, 18'd1000, 18'd100000, 18'd140000};
    send(first, 1'b0, 1'b0);
    send(second, 1'b1, 1'b0);
    send(first, 1'b0, 1'b1);
    send(second, 1'b1, 1'b1);
  endtask

  task automatic configure();
    ring_write(8'h01, 32'h0002_0404);
    ring_write(8'h02, 32'd200000);
    ring_write(8'h03, 32'h1);
  endtask

  task automatic wait_frames(int count);
    int waited;
    waited = 0;
    while (frames < count && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (frames < count) begin
      errors++;
      $error("frame %0d never ended", count);
    end
  endtask

  initial begin
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #60.0;
    ring_rst_n = 1'b1;
    #17.3;
    rst_n = 1'b1;

    // Flits reach the node from the fourth ring_clk edge after ring_rst_n rises.
    repeat (4) @(posedge ring_clk);

    // a frame after start-up; the first pass after a reset is dropped
    configure();
    send('0, 1'b1, 1'b0);
    frame();
    wait_frames(1);

    // each reset alone, then another frame
    #3.3;
    rst_n = 1'b0;
    #10.0;
    rst_n = 1'b1;
    configure();
    send('0, 1'b1, 1'b0);
    frame();
    wait_frames(2);
    #4.4;
    ring_rst_n = 1'b0;
    #40.0;
    ring_rst_n = 1'b1;
    #200.0;

    if (errors == 0 && checks > 0) $display("RESET X PASS: %0d core cycles checked, %0d frames", checks, frames);
    else $error("RESET X FAIL: %0d unknown outputs", errors);
    $finish;
  end

endmodule
