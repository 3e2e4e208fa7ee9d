// Reference model of the binner, used by the testbench as its scoreboard

package posadas_clb_model_pkg;

  localparam int MAX_RECORDS = 1024;
  localparam int CELLS = 256;

  typedef struct {
    int n_x;
    int n_y;
    int n_z;
    int threshold;
    bit frame_start;
  } grid_config_t;

  // record fields
  function automatic int coord(logic [63:0] record, int axis);
    return int'(record[18*axis +: 18]);
  endfunction

  function automatic int atom_index(logic [63:0] record);
    return int'(record[63:54]);
  endfunction

  function automatic logic [63:0] make_record(int index, int x, int y, int z);
    logic [63:0] record;
    record[17:0] = x[17:0];
    record[35:18] = y[17:0];
    record[53:36] = z[17:0];
    record[63:54] = index[9:0];
    return record;
  endfunction

  // cell hasher
  function automatic int axis_cell(int p, int n);
    longint product;
    product = longint'(p) * longint'(n);
    return int'(product >> 18);
  endfunction

  function automatic int cell_index(grid_config_t cfg, int cx, int cy, int cz);
    return cx + cfg.n_x * (cy + cfg.n_y * cz);
  endfunction

  function automatic int cell_of(grid_config_t cfg, logic [63:0] record);
    return cell_index(cfg, axis_cell(coord(record, 0), cfg.n_x),
                      axis_cell(coord(record, 1), cfg.n_y),
                      axis_cell(coord(record, 2), cfg.n_z));
  endfunction

  // Lowest and highest coordinate that hash into cell c of an axis with n cells.
  function automatic int axis_low(int c, int n);
    return int'((longint'(c) * 262144 + n - 1) / n);
  endfunction

  function automatic int axis_high(int c, int n);
    return axis_low(c + 1, n) - 1;
  endfunction

  function automatic bit config_valid(grid_config_t cfg);
    return cfg.n_x >= 3 && cfg.n_y >= 3 && cfg.n_z >= 2 && cfg.n_x * cfg.n_y * cfg.n_z <= CELLS;
  endfunction

  // match unit arithmetic
  function automatic int quantize(int distance);
    int q;
    q = (distance + 511) >> 9;
    return (q > 511) ? 511 : q;
  endfunction

  function automatic int square_sum(logic [63:0] s, logic [63:0] t);
    int sum;
    int d;
    int q;
    sum = 0;
    for (int axis = 0; axis < 3; axis++) begin
      d = coord(s, axis) - coord(t, axis);
      if (d < 0) d = -d;
      q = quantize(d);
      sum += q * q;
    end
    return sum;
  endfunction

  function automatic int pair_word(bit half, int stationary, int streamed);
    return (int'(half) << 21) | (stationary << 11) | (int'(half) << 10) | streamed;
  endfunction

  class frame_result;
    int number;
    bit half;
    bit bad;
    bit predictable;
    int records;
    longint tests;
    int pairs[$];
    grid_config_t cfg;
  endclass

  class posadas_clb_model;
    int match_units;
    grid_config_t active;
    bit configured;
    bit last_refused;
    int drops;
    int refused;
    int bad_frames;
    int frames;
    bit expect_scatter;
    bit dropping;
    bit half;
    logic [63:0] count_pass[$];
    logic [63:0] pass_records[$];
    int pass_length;
    bit pass_scatter;
    logic [63:0] memory[2][MAX_RECORDS];
    bit known[2][MAX_RECORDS];
    int end_offset[CELLS];

    function new(int units);
      match_units = units;
      active = '{0, 0, 0, 0, 0};
      configured = 0;
      last_refused = 0;
      refused = 0;
      core_reset();
    endfunction

    // Memory is not cleared by a reset, but a scatter cut short leaves it unknown.
    function void core_reset();
      configured = 0;
      last_refused = 0;
      drops = 0;
      refused = 0;
      bad_frames = 0;
      frames = 0;
      expect_scatter = 0;
      dropping = 1;
      half = 0;
      count_pass.delete();
      pass_records.delete();
      pass_length = 0;
      pass_scatter = 0;
      for (int h = 0; h < 2; h++)
        for (int offset = 0; offset < MAX_RECORDS; offset++) begin
          memory[h][offset] = '0;
          known[h][offset] = 0;
        end
    endfunction

    // Only the first set taken after a core reset can say that the source starts at a frame
    // boundary. A refused set is not taken, so it does not count.
    function bit apply(grid_config_t cfg);
      if (config_valid(cfg)) begin
        if (!configured && cfg.frame_start) dropping = 0;
        active = cfg;
        configured = 1;
        last_refused = 0;
        return 1;
      end
      last_refused = 1;
      refused++;
      return 0;
    endfunction

    // One accepted record. Returns the frame when the record ends a scatter pass.
    function frame_result accept(logic [63:0] record, bit last, bit scatter);
      frame_result result;
      result = null;
      if (pass_length == 0) pass_scatter = scatter;
      pass_length++;
      if (pass_records.size() < MAX_RECORDS) pass_records.push_back(record);
      if (!last) return null;

      if (dropping) begin
        drops += pass_length;
        dropping = 0;
      end else if (pass_scatter != expect_scatter) begin
        drops += pass_length;
      end else begin
        drops += pass_length - pass_records.size();
        if (!pass_scatter) begin
          count_pass = pass_records;
          expect_scatter = 1;
        end else begin
          result = make_frame(count_pass, pass_records);
          expect_scatter = 0;
          half = !half;
        end
      end
      pass_records.delete();
      pass_length = 0;
      return result;
    endfunction

    function frame_result make_frame(logic [63:0] counted[$], logic [63:0] scattered[$]);
      frame_result result;
      int count[CELLS];
      int running[CELLS];
      int offset;
      int record_cell;
      bit spilled;

      result = new;
      result.number = frames++;
      result.half = half;
      result.records = counted.size();
      result.cfg = active;
      result.tests = 0;
      result.predictable = 1;

      // count and exclusive prefix sum
      foreach (count[c]) count[c] = 0;
      foreach (counted[i]) count[cell_of(active, counted[i])]++;
      offset = 0;
      foreach (count[c]) begin
        running[c] = offset;
        offset += count[c];
      end

      // scatter: a slot written twice keeps the later record
      spilled = 0;
      foreach (scattered[i]) begin
        record_cell = cell_of(active, scattered[i]);
        offset = running[record_cell];
        running[record_cell]++;
        if (offset < MAX_RECORDS) begin
          memory[half][offset] = scattered[i];
          known[half][offset] = 1;
        end else begin
          spilled = 1;
        end
      end
      if (spilled)
        for (int i = 0; i < MAX_RECORDS; i++) known[half][i] = 0;
      foreach (running[c]) end_offset[c] = running[c];

      // range check
      result.bad = scattered.size() != counted.size();
      for (int c = 1; c < CELLS; c++)
        if (end_offset[c] < end_offset[c-1]) result.bad = 1;
      if (end_offset[CELLS-1] != counted.size()) result.bad = 1;
      if (result.bad) begin
        bad_frames++;
        return result;
      end

      walk(result);
      return result;
    endfunction

    function int range_start(int c);
      return (c == 0) ? 0 : end_offset[c-1];
    endfunction

    // Half-shell walk: each home cell in groups of match_units, against its five rows.
    function void walk(frame_result result);
      grid_config_t cfg;
      int home;
      int home_low;
      int home_high;
      int row_first[5];
      int row_last[5];
      int group_end;
      logic [63:0] s;
      logic [63:0] t;

      cfg = active;
      for (int z = 0; z <= cfg.n_z - 2; z++)
        for (int y = 1; y <= cfg.n_y - 2; y++)
          for (int x = 1; x <= cfg.n_x - 2; x++) begin
            home = cell_index(cfg, x, y, z);
            home_low = range_start(home);
            home_high = end_offset[home];
            row_first[0] = home;
            row_last[0] = home + 1;
            row_first[1] = cell_index(cfg, x - 1, y + 1, z);
            row_last[1] = cell_index(cfg, x + 1, y + 1, z);
            for (int r = 0; r < 3; r++) begin
              row_first[2+r] = cell_index(cfg, x - 1, y - 1 + r, z + 1);
              row_last[2+r] = cell_index(cfg, x + 1, y - 1 + r, z + 1);
            end

            for (int group = home_low; group < home_high; group += match_units) begin
              group_end = group + match_units;
              if (group_end > home_high) group_end = home_high;
              for (int r = 0; r < 5; r++)
                for (int streamed = range_start(row_first[r]); streamed < end_offset[row_last[r]]; streamed++) begin
                  result.tests += group_end - group;
                  if (!known[result.half][streamed]) result.predictable = 0;
                  t = memory[result.half][streamed];
                  for (int stationary = group; stationary < group_end; stationary++) begin
                    if (!known[result.half][stationary]) result.predictable = 0;
                    s = memory[result.half][stationary];
                    if (square_sum(s, t) > cfg.threshold) continue;
                    if (streamed >= home_low && streamed < home_high && atom_index(s) >= atom_index(t)) continue;
                    result.pairs.push_back(pair_word(result.half, stationary, streamed));
                  end
                end
            end
          end
    endfunction

  endclass

endpackage
