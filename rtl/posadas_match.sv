// Match unit: tests its stationary atom against every streamed atom of the group.
// M0 takes the stationary atom from its register file port on the group's first beat and
// holds it, and takes the streamed atom on every beat. M1 forms |s - t| per axis, M2 drops
// the low 9 bits rounding up and saturating at 511, M3 squares, and M4 sums the squares and
// compares with the threshold. Each stage has its own clock gate, enabled by the stage before,
// and the stationary atom has one of its own that opens on the group's first beat.
module posadas_match #(
  parameter int UNIT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [19:0] cfg_threshold,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic        beat_home,
  input  logic [10:0] beat_slot,
  input  logic [63:0] beat_atom,
  input  logic [9:0]  beat_base,
  input  logic        beat_member,
  input  logic [63:0] stationary_atom,
  output logic        pair_valid,
  output logic        pair_pass,
  output logic [21:0] pair_slots
);
  logic [4:0] valid;
  logic [4:0] stage_enable;
  logic [4:0] stage_clock;

  // stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:0], beat_valid};
    end
  end

  // stage clock gates
  assign stage_enable = {valid[3:0], beat_valid};

  for (genvar stage = 0; stage < 5; stage++) begin : g_gate
    posadas_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .en      (stage_enable[stage]),
      .test_en (scan_en),
      .gclk    (stage_clock[stage])
    );
  end

  // M0: input registers
  logic [63:0] stationary_0;
  logic [10:0] stationary_slot_0;
  logic        member_0;
  logic [63:0] streamed_0;
  logic [10:0] streamed_slot_0;
  logic        home_0;
  logic        stationary_clock;

  // stationary atom, clocked on the group's first beat only
  posadas_clock_gate u_stationary_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .en      (beat_valid && beat_first),
    .test_en (scan_en),
    .gclk    (stationary_clock)
  );

  always_ff @(posedge stationary_clock) begin
    stationary_0 <= stationary_atom;
    stationary_slot_0 <= {beat_slot[10], beat_base + 10'(UNIT)};
    member_0 <= beat_member;
  end

  always_ff @(posedge stage_clock[0]) begin
    streamed_0 <= beat_atom;
    streamed_slot_0 <= beat_slot;
    home_0 <= beat_home;
  end

  // M1: distance per axis and the home-cell index rule
  logic [2:0][17:0] distance_1;
  logic             keep_1;
  logic [21:0]      slots_1;

  always_ff @(posedge stage_clock[1]) begin
    for (int axis = 0; axis < 3; axis++) begin
      if (stationary_0[18 * axis +: 18] < streamed_0[18 * axis +: 18]) begin
        distance_1[axis] <= streamed_0[18 * axis +: 18] - stationary_0[18 * axis +: 18];
      end else begin
        distance_1[axis] <= stationary_0[18 * axis +: 18] - streamed_0[18 * axis +: 18];
      end
    end
    keep_1 <= member_0 && (!home_0 || stationary_0[63:54] < streamed_0[63:54]);
    slots_1 <= {stationary_slot_0, streamed_slot_0};
  end

  // M2: drop 9 bits, round up, saturate at 511, and start the square
  // A 9 x 9 square after the round-up missed the clock at SS, so the square of
  // q = h + c (h the upper 9 bits, c the round-up) is formed as h^2 + c(2h + 1), and h^2 as
  // 1024a^2 + 64ab + b^2 with h = 32a + b. The products start straight from M1's register
  // and M3 adds the three terms. At h = 511 the round-up is dropped, which saturates q.
  logic [2:0][8:0]  upper;
  logic [2:0][17:0] outer_2;
  logic [2:0][8:0]  cross_2;
  logic [2:0][9:0]  round_2;
  logic             keep_2;
  logic [21:0]      slots_2;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      upper[axis] = distance_1[axis][17:9];
    end
  end

  always_ff @(posedge stage_clock[2]) begin
    for (int axis = 0; axis < 3; axis++) begin
      outer_2[axis] <= {8'(upper[axis][8:5] * upper[axis][8:5]), 10'(upper[axis][4:0] * upper[axis][4:0])};
      cross_2[axis] <= 9'(upper[axis][8:5] * upper[axis][4:0]);
      if (distance_1[axis][8:0] != '0 && upper[axis] != 9'd511) begin
        round_2[axis] <= {upper[axis], 1'b1};
      end else begin
        round_2[axis] <= '0;
      end
    end
    keep_2 <= keep_1;
    slots_2 <= slots_1;
  end

  // M3: squares
  logic [2:0][17:0] square_3;
  logic             keep_3;
  logic [21:0]      slots_3;

  always_ff @(posedge stage_clock[3]) begin
    for (int axis = 0; axis < 3; axis++) begin
      square_3[axis] <= outer_2[axis] + {3'b000, cross_2[axis], 6'b000000} + 18'(round_2[axis]);
    end
    keep_3 <= keep_2;
    slots_3 <= slots_2;
  end

  // M4: sum and compare
  logic [19:0] sum_3;

  assign sum_3 = 20'(square_3[0]) + 20'(square_3[1]) + 20'(square_3[2]);

  always_ff @(posedge stage_clock[4]) begin
    pair_pass <= keep_3 && sum_3 <= cfg_threshold;
    pair_slots <= slots_3;
  end

  assign pair_valid = valid[4];
endmodule
