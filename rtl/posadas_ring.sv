// Register ring node, configuration and status. On ring_clk the node executes the flit whose
// hop count is zero and forwards the rest, and keeps the shadow GRID and THRESHOLD and a copy of
// the core status. Two four-phase handshakes cross to clk: apply moves the shadow through a
// transfer register into the core's pending set, applied at the next drained frame boundary, and
// snapshot moves the core's counters back, one request after another.
module posadas_ring #(
  parameter int MATCH_UNITS = 8
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [47:0] ring_in,
  output logic [47:0] ring_out,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_rst_core_n,
  input  logic        scan_en,
  output logic [7:0]  cfg_n_x,
  output logic [7:0]  cfg_n_y,
  output logic [7:0]  cfg_n_z,
  output logic [19:0] cfg_threshold,
  output logic        cfg_valid,
  output logic        frame_start,
  output logic        apply_pending,
  input  logic        drained,
  input  logic        clearing,
  input  logic        stat_frame_end,
  input  logic        stat_bad_frame,
  input  logic        stat_drop,
  input  logic        stat_bank_stall,
  input  logic        stat_credit_stall
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_GRID = 8'h01;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDRESS_APPLY = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_ACTIVE_GRID = 8'h05;
  localparam logic [7:0] ADDRESS_ACTIVE_THRESHOLD = 8'h06;
  localparam logic [7:0] ADDRESS_FRAMES = 8'h07;
  localparam logic [7:0] ADDRESS_DROPS = 8'h08;
  localparam logic [7:0] ADDRESS_STALLS = 8'h09;

  localparam int CONFIG_BITS = 45;
  localparam int SNAPSHOT_BITS = 144;

  // ring flit fields
  logic        flit_valid;
  logic        flit_write;
  logic        flit_done;
  logic [4:0]  flit_hop;
  logic [7:0]  flit_address;
  logic [31:0] flit_data;
  logic        execute;
  logic        ring_write;
  logic [31:0] read_value;

  // ring-domain state
  logic [24:0]              shadow_grid;
  logic [19:0]              shadow_threshold;
  logic                     apply_wanted;
  logic                     apply_request;
  logic                     apply_ack_ring;
  logic                     apply_raise;
  logic [CONFIG_BITS-1:0]   apply_transfer;
  logic                     snapshot_request;
  logic                     snapshot_ack_ring;
  logic                     snapshot_copy;
  logic [SNAPSHOT_BITS-1:0] status_copy;
  logic                     grid_clk;
  logic                     threshold_clk;
  logic                     status_copy_clk;

  // core-domain state
  logic                     apply_request_core;
  logic                     apply_ack;
  logic                     apply_take;
  logic [CONFIG_BITS-1:0]   pending;
  logic [1:0]               pending_settled;
  logic                     pending_good;
  logic [15:0]              grid_cells;
  logic [23:0]              grid_volume;
  logic                     apply_now;
  logic                     apply_accept;
  logic                     refused;
  logic                     active_clk;
  logic                     snapshot_request_core;
  logic                     snapshot_ack;
  logic                     snapshot_take;
  logic [SNAPSHOT_BITS-1:0] snapshot;
  logic [SNAPSHOT_BITS-1:0] snapshot_next;
  logic                     snapshot_clk;

  // status counters
  logic [15:0] frames_ended;
  logic [15:0] frames_bad;
  logic [15:0] records_dropped;
  logic [15:0] applies_refused;
  logic [15:0] bank_stalls;
  logic [15:0] credit_stalls;
  logic        frames_ended_clk;
  logic        frames_bad_clk;
  logic        records_dropped_clk;
  logic        applies_refused_clk;
  logic        bank_stalls_clk;
  logic        credit_stalls_clk;

  //--------------------------------------------------------------------------
  // ring node

  assign flit_valid = ring_in[47];
  assign flit_write = ring_in[46];
  assign flit_done = ring_in[45];
  assign flit_hop = ring_in[44:40];
  assign flit_address = ring_in[39:32];
  assign flit_data = ring_in[31:0];

  assign execute = flit_valid & ~flit_done & (flit_hop == 5'd0);
  assign ring_write = execute & flit_write;

  always_comb begin
    case (flit_address)
      ADDRESS_ID: read_value = {16'hc1b0, 8'h01, 8'(MATCH_UNITS)};
      ADDRESS_GRID: read_value = {7'h00, shadow_grid};
      ADDRESS_THRESHOLD: read_value = {12'h000, shadow_threshold};
      ADDRESS_APPLY: read_value = {29'd0, apply_ack_ring, apply_request, apply_wanted};
      ADDRESS_STATUS: read_value = {28'd0, status_copy[3:0]};
      ADDRESS_ACTIVE_GRID: read_value = {8'h00, status_copy[27:4]};
      ADDRESS_ACTIVE_THRESHOLD: read_value = {12'h000, status_copy[47:28]};
      ADDRESS_FRAMES: read_value = status_copy[79:48];
      ADDRESS_DROPS: read_value = status_copy[111:80];
      ADDRESS_STALLS: read_value = status_copy[143:112];
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out <= '0;
    end else if (execute) begin
      ring_out <= {flit_valid, flit_write, 1'b1, flit_hop, flit_address, flit_write ? flit_data : read_value};
    end else if (flit_valid & ~flit_done) begin
      ring_out <= {flit_valid, flit_write, flit_done, flit_hop - 5'd1, flit_address, flit_data};
    end else begin
      ring_out <= ring_in;
    end
  end

  // shadow configuration
  posadas_clock_gate u_grid_gate (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .en(ring_write & (flit_address == ADDRESS_GRID)),
    .test_en(scan_en),
    .gclk(grid_clk)
  );

  posadas_clock_gate u_threshold_gate (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .en(ring_write & (flit_address == ADDRESS_THRESHOLD)),
    .test_en(scan_en),
    .gclk(threshold_clk)
  );

  always_ff @(posedge grid_clk) begin
    if (!ring_rst_n) begin
      shadow_grid <= '0;
    end else begin
      shadow_grid <= flit_data[24:0];
    end
  end

  always_ff @(posedge threshold_clk) begin
    if (!ring_rst_n) begin
      shadow_threshold <= '0;
    end else begin
      shadow_threshold <= flit_data[19:0];
    end
  end

  //--------------------------------------------------------------------------
  // apply handshake, ring half

  posadas_sync u_apply_ack_sync (
    .clk(ring_clk),
    .d(apply_ack),
    .q(apply_ack_ring)
  );

  assign apply_raise = apply_wanted & ~apply_request & ~apply_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      apply_wanted <= 1'b0;
      apply_request <= 1'b0;
    end else begin
      apply_wanted <= (apply_wanted & ~apply_raise) | (ring_write & (flit_address == ADDRESS_APPLY) & flit_data[0]);
      if (apply_raise) begin
        apply_request <= 1'b1;
      end else if (apply_ack_ring) begin
        apply_request <= 1'b0;
      end
    end
  end

  // The transfer register has no reset and loads only as the request rises, so it is
  // stable whenever the core can sample it.
  always_ff @(posedge ring_clk) begin
    if (apply_raise) begin
      apply_transfer <= {shadow_threshold, shadow_grid};
    end
  end

  //--------------------------------------------------------------------------
  // apply handshake, core half

  posadas_sync u_apply_request_sync (
    .clk(clk),
    .d(apply_request),
    .q(apply_request_core)
  );

  assign apply_take = apply_request_core & ~apply_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_ack <= 1'b0;
      apply_pending <= 1'b0;
      pending_settled <= '0;
    end else begin
      apply_ack <= apply_request_core;
      apply_pending <= apply_take | (apply_pending & ~apply_now);
      pending_settled <= {pending_settled[0], apply_pending & ~apply_take} & {2{apply_pending & ~apply_take}};
    end
  end

  always_ff @(posedge clk) begin
    if (apply_take) begin
      pending <= apply_transfer;
    end
  end

  // Validity of the pending set, two cycles behind it because the three-way product does
  // not fit one cycle. pending_settled holds the apply until the check has caught up.
  assign grid_volume = grid_cells * pending[23:16];

  always_ff @(posedge clk) begin
    grid_cells <= pending[7:0] * pending[15:8];
    pending_good <= (pending[7:0] >= 8'd3) & (pending[15:8] >= 8'd3) & (pending[23:16] >= 8'd2) & (grid_volume <= 24'd256);
  end

  assign apply_now = apply_pending & pending_settled[1] & drained & ~apply_take;
  assign apply_accept = apply_now & pending_good;

  // The first set applied after a core reset says whether the source starts at a frame
  // boundary, in which case its first count pass is taken rather than dropped.
  assign frame_start = apply_accept & ~cfg_valid & pending[24];

  // active configuration
  posadas_clock_gate u_active_gate (
    .clk(clk),
    .rst_n(rst_n),
    .en(apply_accept),
    .test_en(scan_en),
    .gclk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      cfg_n_x <= '0;
      cfg_n_y <= '0;
      cfg_n_z <= '0;
      cfg_threshold <= '0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_n_x <= pending[7:0];
      cfg_n_y <= pending[15:8];
      cfg_n_z <= pending[23:16];
      cfg_threshold <= pending[44:25];
      cfg_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else if (apply_now) begin
      refused <= ~pending_good;
    end
  end

  //--------------------------------------------------------------------------
  // status counters

  posadas_clock_gate u_frames_ended_gate (
    .clk(clk),
    .rst_n(rst_n),
    .en(stat_frame_end),
    .test_en(scan_en),
    .gclk(frames_ended_clk)
  );

  posadas_clock_gate u_frames_bad_gate (
    .clk(clk),
    .rst_n(rst_n),
    .en(stat_bad_frame),
    .test_en(scan_en),
    .gclk(frames_bad_clk)
  );

  posadas_clock_gate u_records_dropped_gate (
    .clk(clk),
    .rst_n(rst_n),
    .en(stat_drop),
    .test_en(scan_en),
    .gclk(records_dropped_clk)
  );

  posadas_clock_gate u_applies_refused_gate (
    .clk(clk),
    .rst_n(rst_n),
    .en(apply_now & ~pending_good),
    .test_en(scan_en),
    .gclk(applies_refused_clk)
  );

  posadas_clock_gate u_bank_stalls_gate (
    .clk(clk),
    .rst_n(rst_n),
    .en(stat_bank_stall),
    .test_en(scan_en),
    .gclk(bank_stalls_clk)
  );

  posadas_clock_gate u_credit_stalls_gate (
    .clk(clk),
    .rst_n(rst_n),
    .en(stat_credit_stall),
    .test_en(scan_en),
    .gclk(credit_stalls_clk)
  );

  always_ff @(posedge frames_ended_clk) begin
    if (!rst_n) begin
      frames_ended <= '0;
    end else begin
      frames_ended <= frames_ended + 16'd1;
    end
  end

  always_ff @(posedge frames_bad_clk) begin
    if (!rst_n) begin
      frames_bad <= '0;
    end else begin
      frames_bad <= frames_bad + 16'd1;
    end
  end

  always_ff @(posedge records_dropped_clk) begin
    if (!rst_n) begin
      records_dropped <= '0;
    end else begin
      records_dropped <= records_dropped + 16'd1;
    end
  end

  always_ff @(posedge applies_refused_clk) begin
    if (!rst_n) begin
      applies_refused <= '0;
    end else begin
      applies_refused <= applies_refused + 16'd1;
    end
  end

  always_ff @(posedge bank_stalls_clk) begin
    if (!rst_n) begin
      bank_stalls <= '0;
    end else begin
      bank_stalls <= bank_stalls + 16'd1;
    end
  end

  always_ff @(posedge credit_stalls_clk) begin
    if (!rst_n) begin
      credit_stalls <= '0;
    end else begin
      credit_stalls <= credit_stalls + 16'd1;
    end
  end

  //--------------------------------------------------------------------------
  // snapshot handshake, core half

  posadas_sync u_snapshot_request_sync (
    .clk(clk),
    .d(snapshot_request),
    .q(snapshot_request_core)
  );

  assign snapshot_take = snapshot_request_core & ~snapshot_ack;

  // Reset by the ring reset, so that a core reset never drops the acknowledge under a copy.
  always_ff @(posedge clk) begin
    if (!ring_rst_core_n) begin
      snapshot_ack <= 1'b0;
    end else begin
      snapshot_ack <= snapshot_request_core;
    end
  end

  assign snapshot_next = {credit_stalls, bank_stalls, applies_refused, records_dropped, frames_bad, frames_ended, cfg_threshold, cfg_n_z, cfg_n_y, cfg_n_x, clearing, apply_pending, refused, cfg_valid};

  // The snapshot has no reset of its own. Its gate is also open during the ring reset, when
  // the acknowledge is low and the ring does not read it.
  posadas_clock_gate u_snapshot_gate (
    .clk(clk),
    .rst_n(ring_rst_core_n),
    .en(snapshot_take),
    .test_en(scan_en),
    .gclk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= snapshot_next;
  end

  //--------------------------------------------------------------------------
  // snapshot handshake, ring half

  posadas_sync u_snapshot_ack_sync (
    .clk(ring_clk),
    .d(snapshot_ack),
    .q(snapshot_ack_ring)
  );

  assign snapshot_copy = snapshot_request & snapshot_ack_ring;

  // A new request is raised as soon as the synchronized acknowledge is low.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_request <= 1'b0;
    end else begin
      snapshot_request <= ~snapshot_ack_ring;
    end
  end

  posadas_clock_gate u_status_copy_gate (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .en(snapshot_copy),
    .test_en(scan_en),
    .gclk(status_copy_clk)
  );

  always_ff @(posedge status_copy_clk) begin
    if (!ring_rst_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= snapshot;
    end
  end

endmodule
