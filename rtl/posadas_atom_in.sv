// Input skid buffer of the atom stream. atom_ready comes from a flop and is gated by the
// synchronized core reset, so no transfer is taken while the core is in reset. An accepted
// atom_last closes the input until the count unit opens the next pass with pass_open. An open
// pass that has taken no record is withdrawn while pass_hold is high, so a pending
// configuration can be applied before the next frame's first record.
module posadas_atom_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        atom_valid,
  output logic        atom_ready,
  input  logic [63:0] atom_data,
  input  logic        atom_last,
  input  logic        atom_scatter,
  input  logic        pass_open,
  input  logic        pass_hold,
  output logic        pass_withdrawn,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic        out_scatter
);

  logic        ready_q;
  logic        pass_active;
  logic        pass_started;
  logic        withdraw;
  logic        take;
  logic        head_load;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_scatter;
  logic        skid_valid_next;
  logic        pass_active_next;
  logic        skid_clock;

  assign atom_ready = ready_q & rst_n;
  assign take = atom_valid & atom_ready;
  assign head_load = ~out_valid | out_ready;

  // skid entry fills only when the head is held
  assign skid_valid_next = head_load ? 1'b0 : (skid_valid | take);
  assign withdraw = pass_active & ~pass_started & pass_hold & ~take;
  assign pass_active_next = pass_open | (pass_active & ~(take & atom_last) & ~withdraw);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      pass_active <= 1'b0;
      pass_started <= 1'b0;
      pass_withdrawn <= 1'b0;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q <= pass_active_next & ~skid_valid_next;
      pass_active <= pass_active_next;
      pass_started <= ~pass_open & ~(take & atom_last) & (pass_started | take);
      pass_withdrawn <= withdraw;
      skid_valid <= skid_valid_next;
      if (head_load) begin
        out_valid <= skid_valid | take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (skid_valid) begin
        out_data <= skid_data;
        out_last <= skid_last;
        out_scatter <= skid_scatter;
      end else begin
        out_data <= atom_data;
        out_last <= atom_last;
        out_scatter <= atom_scatter;
      end
    end
  end

  // skid entry, clocked only while the head is held
  posadas_clock_gate u_skid_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (~head_load & ~skid_valid),
    .test_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= atom_data;
    skid_last <= atom_last;
    skid_scatter <= atom_scatter;
  end

endmodule
