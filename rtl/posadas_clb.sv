// Posadas-CLB cell-list binner and pair filter
module posadas_clb #(
  parameter int MATCH_UNITS = 12,
  parameter int SCAN_CHAINS = 30
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   atom_valid,
  output logic                   atom_ready,
  input  logic [63:0]            atom_data,
  input  logic                   atom_last,
  input  logic                   atom_scatter,
  output logic                   pair_valid,
  input  logic                   pair_ready,
  output logic [43:0]            pair_data,
  output logic [1:0]             pair_mask,
  output logic                   pair_last,
  input  logic [255:0]           fr_in,
  output logic [255:0]           fr_out,
  input  logic [47:0]            ring_in,
  output logic [47:0]            ring_out,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);
  localparam int FIFO_DEPTH = 16;

  // Chains are stitched after placement and drive scan_out from then on.
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic ring_rst_sync_n;
  logic ring_rst_core_n;

  posadas_reset_sync u_rst_core (
    .clk        (clk),
    .arst_n     (rst_n),
    .rst_n_sync (core_rst_n)
  );

  posadas_reset_sync u_rst_ring (
    .clk        (ring_clk),
    .arst_n     (ring_rst_n),
    .rst_n_sync (ring_rst_sync_n)
  );

  posadas_reset_sync u_rst_ring_core (
    .clk        (clk),
    .arst_n     (ring_rst_n),
    .rst_n_sync (ring_rst_core_n)
  );

  // configuration and status
  logic [7:0]  cfg_n_x;
  logic [7:0]  cfg_n_y;
  logic [7:0]  cfg_n_z;
  logic [19:0] cfg_threshold;
  logic        cfg_valid;
  logic        frame_start;
  logic        apply_pending;
  logic        drained;
  logic        clearing;
  logic        stat_frame_end;
  logic        stat_bad_frame;
  logic        stat_drop;
  logic        stat_bank_stall;
  logic        stat_credit_stall;

  posadas_ring #(
    .MATCH_UNITS (MATCH_UNITS)
  ) u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_sync_n),
    .ring_in           (ring_in),
    .ring_out          (ring_out),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ring_rst_core_n   (ring_rst_core_n),
    .scan_en           (scan_en),
    .cfg_n_x           (cfg_n_x),
    .cfg_n_y           (cfg_n_y),
    .cfg_n_z           (cfg_n_z),
    .cfg_threshold     (cfg_threshold),
    .cfg_valid         (cfg_valid),
    .frame_start       (frame_start),
    .apply_pending     (apply_pending),
    .drained           (drained),
    .clearing          (clearing),
    .stat_frame_end    (stat_frame_end),
    .stat_bad_frame    (stat_bad_frame),
    .stat_drop         (stat_drop),
    .stat_bank_stall   (stat_bank_stall),
    .stat_credit_stall (stat_credit_stall)
  );

  // force-return bus
  posadas_fr u_fr (
    .clk    (clk),
    .fr_in  (fr_in),
    .fr_out (fr_out)
  );

  // input skid and hasher
  logic        pass_open;
  logic        pass_hold;
  logic        pass_withdrawn;
  logic        skid_valid;
  logic        skid_ready;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_scatter;
  logic        hash_valid;
  logic        hash_ready;
  logic [63:0] hash_data;
  logic        hash_last;
  logic        hash_scatter;
  logic [7:0]  hash_cell;

  posadas_atom_in u_atom_in (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .atom_valid   (atom_valid),
    .atom_ready   (atom_ready),
    .atom_data    (atom_data),
    .atom_last    (atom_last),
    .atom_scatter (atom_scatter),
    .pass_open    (pass_open),
    .pass_hold    (pass_hold),
    .pass_withdrawn(pass_withdrawn),
    .out_valid    (skid_valid),
    .out_ready    (skid_ready),
    .out_data     (skid_data),
    .out_last     (skid_last),
    .out_scatter  (skid_scatter)
  );

  posadas_hash u_hash (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cfg_n_x     (cfg_n_x),
    .cfg_n_y     (cfg_n_y),
    .cfg_n_z     (cfg_n_z),
    .in_valid    (skid_valid),
    .in_ready    (skid_ready),
    .in_data     (skid_data),
    .in_last     (skid_last),
    .in_scatter  (skid_scatter),
    .out_valid   (hash_valid),
    .out_ready   (hash_ready),
    .out_data    (hash_data),
    .out_last    (hash_last),
    .out_scatter (hash_scatter),
    .out_cell    (hash_cell)
  );

  // count, scan and range fill
  logic        cm_rd_en;
  logic [6:0]  cm_rd_addr;
  logic [63:0] cm_rd_data;
  logic        cm_wr_en;
  logic [6:0]  cm_wr_addr;
  logic [63:0] cm_wr_data;
  logic [63:0] cm_wr_mask;
  logic        sc_valid;
  logic        sc_ready;
  logic [63:0] sc_data;
  logic [10:0] sc_slot;
  logic        sc_idle;
  logic        rt_wr_en;
  logic [5:0]  rt_wr_word;
  logic [43:0] rt_wr_end;
  logic        stream_start;
  logic        stream_half;
  logic        stream_bad;
  logic        range_free;
  logic        stream_idle;

  posadas_count u_count (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cfg_valid      (cfg_valid),
    .frame_start    (frame_start),
    .apply_pending  (apply_pending),
    .drained        (drained),
    .clearing       (clearing),
    .pass_open      (pass_open),
    .pass_hold      (pass_hold),
    .pass_withdrawn (pass_withdrawn),
    .in_valid       (hash_valid),
    .in_ready       (hash_ready),
    .in_data        (hash_data),
    .in_last        (hash_last),
    .in_scatter     (hash_scatter),
    .in_cell        (hash_cell),
    .cm_rd_en       (cm_rd_en),
    .cm_rd_addr     (cm_rd_addr),
    .cm_rd_data     (cm_rd_data),
    .cm_wr_en       (cm_wr_en),
    .cm_wr_addr     (cm_wr_addr),
    .cm_wr_data     (cm_wr_data),
    .cm_wr_mask     (cm_wr_mask),
    .sc_valid       (sc_valid),
    .sc_ready       (sc_ready),
    .sc_data        (sc_data),
    .sc_slot        (sc_slot),
    .sc_idle        (sc_idle),
    .rt_wr_en       (rt_wr_en),
    .rt_wr_word     (rt_wr_word),
    .rt_wr_end      (rt_wr_end),
    .stream_start   (stream_start),
    .stream_half    (stream_half),
    .stream_bad     (stream_bad),
    .range_free     (range_free),
    .stream_idle    (stream_idle),
    .stat_drop      (stat_drop),
    .stat_bad_frame (stat_bad_frame)
  );

  posadas_count_ram u_count_ram (
    .clk     (clk),
    .rd_en   (cm_rd_en),
    .rd_addr (cm_rd_addr),
    .wr_en   (cm_wr_en),
    .wr_addr (cm_wr_addr),
    .wr_data (cm_wr_data),
    .wr_mask (cm_wr_mask),
    .rd_data (cm_rd_data)
  );

  // scatter and cell-memory banks
  logic [7:0]       bank_busy;
  logic [7:0]       bank_wr_en;
  logic [7:0]       bank_wr_addr;
  logic [63:0]      bank_wr_data;
  logic [7:0]       bank_rd_en;
  logic [7:0][7:0]  bank_rd_addr;
  logic [7:0][63:0] bank_rd_data;

  posadas_scatter u_scatter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .in_valid        (sc_valid),
    .in_ready        (sc_ready),
    .in_data         (sc_data),
    .in_slot         (sc_slot),
    .idle            (sc_idle),
    .bank_busy       (bank_busy),
    .bank_wr_en      (bank_wr_en),
    .bank_wr_addr    (bank_wr_addr),
    .bank_wr_data    (bank_wr_data),
    .stat_bank_stall (stat_bank_stall)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : u_bank
    posadas_bank_ram u_ram (
      .clk     (clk),
      .rd_en   (bank_rd_en[bank]),
      .rd_addr (bank_rd_addr[bank]),
      .wr_en   (bank_wr_en[bank]),
      .wr_addr (bank_wr_addr),
      .wr_data (bank_wr_data),
      .rd_data (bank_rd_data[bank])
    );
  end

  // range table and stream engine
  logic [7:0]                   rt_rd_cell;
  logic [10:0]                  rt_rd_end;
  logic                         beat_valid;
  logic                         beat_first;
  logic                         beat_home;
  logic [10:0]                  beat_slot;
  logic [63:0]                  beat_atom;
  logic [9:0]                   beat_base;
  logic [MATCH_UNITS-1:0]       beat_members;
  logic [3:0]                   srf_rd_base;
  logic                         srf_wr_en_a;
  logic [3:0]                   srf_wr_entry_a;
  logic [63:0]                  srf_wr_data_a;
  logic                         srf_wr_en_b;
  logic [3:0]                   srf_wr_entry_b;
  logic [63:0]                  srf_wr_data_b;
  logic [MATCH_UNITS-1:0][1:0]  credit_return;
  logic                         frame_end;

  posadas_range u_range (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .rt_wr_en   (rt_wr_en),
    .rt_wr_word (rt_wr_word),
    .rt_wr_end  (rt_wr_end),
    .rd_cell    (rt_rd_cell),
    .rd_end     (rt_rd_end)
  );

  posadas_stream #(
    .MATCH_UNITS (MATCH_UNITS),
    .FIFO_DEPTH  (FIFO_DEPTH)
  ) u_stream (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cfg_n_x           (cfg_n_x),
    .cfg_n_y           (cfg_n_y),
    .cfg_n_z           (cfg_n_z),
    .stream_start      (stream_start),
    .stream_half       (stream_half),
    .stream_bad        (stream_bad),
    .range_free        (range_free),
    .stream_idle       (stream_idle),
    .rt_rd_cell        (rt_rd_cell),
    .rt_rd_end         (rt_rd_end),
    .bank_rd_en        (bank_rd_en),
    .bank_rd_addr      (bank_rd_addr),
    .bank_busy         (bank_busy),
    .bank_rd_data      (bank_rd_data),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_home         (beat_home),
    .beat_slot         (beat_slot),
    .beat_atom         (beat_atom),
    .beat_base         (beat_base),
    .beat_members      (beat_members),
    .srf_rd_base       (srf_rd_base),
    .srf_wr_en_a       (srf_wr_en_a),
    .srf_wr_entry_a    (srf_wr_entry_a),
    .srf_wr_data_a     (srf_wr_data_a),
    .srf_wr_en_b       (srf_wr_en_b),
    .srf_wr_entry_b    (srf_wr_entry_b),
    .srf_wr_data_b     (srf_wr_data_b),
    .credit_return     (credit_return),
    .frame_end         (frame_end),
    .frame_done        (stat_frame_end),
    .stat_credit_stall (stat_credit_stall)
  );

  // stationary register file
  logic [MATCH_UNITS-1:0][63:0] stationary_atom;

  posadas_srf #(
    .MATCH_UNITS (MATCH_UNITS)
  ) u_srf (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .wr_en_a    (srf_wr_en_a),
    .wr_entry_a (srf_wr_entry_a),
    .wr_data_a  (srf_wr_data_a),
    .wr_en_b    (srf_wr_en_b),
    .wr_entry_b (srf_wr_entry_b),
    .wr_data_b  (srf_wr_data_b),
    .rd_base    (srf_rd_base),
    .rd_data    (stationary_atom)
  );

  // match array
  logic [MATCH_UNITS-1:0]       match_valid;
  logic [MATCH_UNITS-1:0]       match_pass;
  logic [MATCH_UNITS-1:0][21:0] match_slots;

  for (genvar unit = 0; unit < MATCH_UNITS; unit++) begin : u_match
    posadas_match #(
      .UNIT (unit)
    ) u_unit (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .cfg_threshold   (cfg_threshold),
      .beat_valid      (beat_valid),
      .beat_first      (beat_first),
      .beat_home       (beat_home),
      .beat_slot       (beat_slot),
      .beat_atom       (beat_atom),
      .beat_base       (beat_base),
      .beat_member     (beat_members[unit]),
      .stationary_atom (stationary_atom[unit]),
      .pair_valid      (match_valid[unit]),
      .pair_pass       (match_pass[unit]),
      .pair_slots      (match_slots[unit])
    );
  end

  // pair output
  posadas_pair_out #(
    .MATCH_UNITS (MATCH_UNITS),
    .FIFO_DEPTH  (FIFO_DEPTH)
  ) u_pair_out (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .in_valid       (match_valid),
    .in_pass        (match_pass),
    .in_slots       (match_slots),
    .frame_end      (frame_end),
    .credit_return  (credit_return),
    .pair_valid     (pair_valid),
    .pair_ready     (pair_ready),
    .pair_data      (pair_data),
    .pair_mask      (pair_mask),
    .pair_last      (pair_last),
    .stat_frame_end (stat_frame_end)
  );
endmodule
