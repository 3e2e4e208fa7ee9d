// Scan shift through every chain of the stitched netlist

module posadas_clb_scan_shift_tb #(
  parameter int PORTS = 30
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_LENGTH = 1000;
  localparam int CHECKED_BITS = 800;
  localparam int SHIFTS = MAX_LENGTH + CHECKED_BITS;
  localparam real PERIOD_NS = 10.0;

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
  logic pair_ready = 1'b0;
  logic [43:0] pair_data;
  logic [1:0] pair_mask;
  logic pair_last;
  logic [255:0] fr_in = '0;
  logic [255:0] fr_out;
  logic [47:0] ring_in = '0;
  logic [47:0] ring_out;
  logic scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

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

  // chain table from the layout
  int expected_length[PORTS];
  bit on_ring_clock[PORTS];
  bit listed[PORTS];
  int errors = 0;

  task automatic read_chain_table();
    string path;
    string line;
    string clock_name;
    string port_in;
    string port_out;
    int file;
    int chain;
    int length;
    if (!$value$plusargs("chains=%s", path)) begin
      $error("no chain table given (+chains=FILE)");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("cannot open the chain table %s", path);
      $finish;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 6 || line.substr(0, 5) != "chain ") continue;
      if ($sscanf(line, "chain %d %s %s %s %d", chain, clock_name, port_in, port_out, length) != 5
          || chain < 0 || chain >= PORTS || length < 1 || length > MAX_LENGTH) begin
        $error("chain table line not understood: %s", line);
        errors++;
        continue;
      end
      if (listed[chain]) begin
        $error("chain %0d is listed twice", chain);
        errors++;
      end
      listed[chain] = 1;
      expected_length[chain] = length;
      on_ring_clock[chain] = clock_name == "ring_clk";
    end
    $fclose(file);
  endtask

  // pattern source
  longint unsigned pattern_state = 64'h9E3779B97F4A7C15;

  function automatic bit next_bit();
    pattern_state ^= pattern_state << 13;
    pattern_state ^= pattern_state >> 7;
    pattern_state ^= pattern_state << 17;
    return pattern_state[40];
  endfunction

  // shifted-in bits and scan_out samples of each chain, one entry per edge of its clock
  bit shifted_in[PORTS][$];
  logic sampled_out[PORTS][$];
  logic [PORTS-1:0] held_out;
  bit clk_run;
  bit ring_run;

  function automatic bit chain_moves(int chain);
    return listed[chain] && (on_ring_clock[chain] ? ring_run : clk_run);
  endfunction

  // One shift period. Both clocks run at the same period and phase, and either can be held
  // low, so that every chain is seen to move with its own clock alone. Inputs change on the
  // falling edge and outputs are sampled half-way between the edges.
  task automatic shift_cycle();
    #(PERIOD_NS / 2.0);
    for (int chain = 0; chain < PORTS; chain++)
      if (chain_moves(chain)) shifted_in[chain].push_back(scan_in[chain]);
    clk = clk_run;
    ring_clk = ring_run;

    #(PERIOD_NS / 4.0);
    for (int chain = 0; chain < PORTS; chain++) begin
      if (chain_moves(chain)) begin
        sampled_out[chain].push_back(scan_out[chain]);
      end else if (listed[chain] && scan_out[chain] !== held_out[chain]) begin
        $error("chain %0d: scan_out moved while its clock was stopped", chain);
        errors++;
      end
    end
    held_out = scan_out;

    #(PERIOD_NS / 4.0);
    clk = 1'b0;
    ring_clk = 1'b0;
    for (int chain = 0; chain < PORTS; chain++)
      if (chain_moves(chain)) scan_in[chain] = next_bit();
  endtask

  // After edge t the chain's last flop holds the bit shifted in at edge t - L + 1,
  // inverted once a flop, since every scan flop has only QN. Every length is judged over
  // the same samples, taken once the longest chain allowed has filled.
  function automatic bit delay_fits(int chain, int length, bit inverted);
    for (int t = MAX_LENGTH - 1; t < sampled_out[chain].size(); t++)
      if (sampled_out[chain][t] !== (shifted_in[chain][t - length + 1] ^ inverted)) return 0;
    return 1;
  endfunction

  function automatic int measured_length(int chain, output bit inverted);
    for (int length = 1; length <= MAX_LENGTH; length++)
      for (int polarity = 0; polarity < 2; polarity++)
        if (delay_fits(chain, length, polarity[0])) begin
          inverted = polarity[0];
          return length;
        end
    inverted = 0;
    return 0;
  endfunction

  initial begin
    int chains;
    int total;
    int scan_flops;
    int length;
    bit inverted;
    longint start_ns;

    // A scan port pair without a chain is only noted, since the flop count below
    // shows any chain that the table leaves out.
    read_chain_table();
    chains = 0;
    for (int chain = 0; chain < PORTS; chain++)
      if (listed[chain]) chains++;
      else $display("note: scan port %0d carries no chain", chain);
    if (!listed[0] || !on_ring_clock[0]) begin
      $error("chain 0 is not on ring_clk");
      errors++;
    end
    for (int chain = 1; chain < PORTS; chain++)
      if (listed[chain] && on_ring_clock[chain]) begin
        $error("chain %0d is on ring_clk, where only chain 0 should be", chain);
        errors++;
      end
    total = 0;
    foreach (expected_length[chain]) total += expected_length[chain];
    if ($value$plusargs("scan_flops=%d", scan_flops) && scan_flops != total) begin
      $error("the chains hold %0d flops, the netlist %0d scan flops", total, scan_flops);
      errors++;
    end

    // shift, with each clock stopped for a while
    start_ns = longint'($realtime);
    held_out = scan_out;
    for (int cycle = 0; cycle < SHIFTS + 120; cycle++) begin
      clk_run = !(cycle >= 600 && cycle < 660);
      ring_run = !(cycle >= 700 && cycle < 760);
      shift_cycle();
    end

    // lengths and polarity
    for (int chain = 0; chain < PORTS; chain++) begin
      if (!listed[chain]) continue;
      length = measured_length(chain, inverted);
      if (length == 0) begin
        $error("chain %0d: no delay of scan_in[%0d] up to %0d cycles appears at scan_out[%0d]", chain, chain, MAX_LENGTH, chain);
        errors++;
        continue;
      end
      $display("chain %2d  %s  length %4d  measured %4d  %s", chain, on_ring_clock[chain] ? "ring_clk" : "clk     ",
               expected_length[chain], length, inverted ? "inverted" : "true");
      if (length != expected_length[chain]) begin
        $error("chain %0d shifts through %0d flops, the chain table gives %0d", chain, length, expected_length[chain]);
        errors++;
      end else if (inverted != length[0]) begin
        $error("chain %0d returns the pattern %s after %0d flops", chain, inverted ? "inverted" : "true", length);
        errors++;
      end
    end

    if (errors == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d shift cycles, %0d ns", chains, total, SHIFTS + 120,
               longint'($realtime) - start_ns);
    else
      $error("SCAN SHIFT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
