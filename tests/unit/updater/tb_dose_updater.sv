// Dose updater unit test

`timescale 1ps / 1ps

module tb_dose_updater;
  import pec_pkg::*;

  localparam int RESET_CYCLES = 10;
  localparam int LONG_STALL   = 1200;
  localparam int IDLE_LIMIT   = 100000;
  localparam int FAIL_LIMIT   = 20;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #500 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // updater and output clocks, gated as in the engine
  logic updater_active;
  logic output_active;
  logic updater_clk;
  logic output_clk;

  clock_gate u_updater_gate (
    .clk         (clk),
    .enable      (updater_active | reset),
    .test_enable (1'b0),
    .gated_clk   (updater_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_active | reset),
    .test_enable (1'b0),
    .gated_clk   (output_clk)
  );

  // units under test
  logic [3:0]         tiles_filled;
  tile_params_t [1:0] params;
  logic               ew_wr_valid;
  logic               ew_wr_lane;
  logic [6:0]         ew_wr_addr;
  logic [63:0]        ew_wr_data;
  logic [15:0]        ew_written;
  logic [15:0]        upd_release;
  logic [1:0]         ew_rd_valid;
  logic [1:0][6:0]    ew_rd_addr;
  logic [1:0][63:0]   ew_rd_data;
  logic               rd_valid;
  logic               rd_ready;
  logic               rd_bank;
  logic [11:0]        rd_seq;
  logic               rsp_valid;
  logic               rsp_ready;
  shot_record_t       rsp_record;
  logic               wr_valid;
  logic               wr_ready;
  logic               wr_bank;
  logic [11:0]        wr_seq;
  shot_record_t       wr_record;
  logic [7:0]         upd_job;
  logic [12:0]        upd_written;
  logic               out_valid;
  logic               out_ready;
  logic [31:0]        out_word;
  logic               tile_done;
  logic               dose_out_valid;
  logic               dose_out_ready;
  logic [31:0]        dose_out_data;

  exposure_window u_window (
    .clk      (clk),
    .reset    (reset),
    .wr_valid (ew_wr_valid),
    .wr_lane  (ew_wr_lane),
    .wr_addr  (ew_wr_addr),
    .wr_data  (ew_wr_data),
    .rd_valid (ew_rd_valid),
    .rd_addr  (ew_rd_addr),
    .rd_data  (ew_rd_data)
  );

  dose_updater u_updater (
    .clk          (updater_clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .tiles_filled (tiles_filled),
    .params       (params),
    .ew_written   (ew_written),
    .upd_release  (upd_release),
    .ew_rd_valid  (ew_rd_valid),
    .ew_rd_addr   (ew_rd_addr),
    .ew_rd_data   (ew_rd_data),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_bank      (rd_bank),
    .rd_seq       (rd_seq),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_record   (rsp_record),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_bank      (wr_bank),
    .wr_seq       (wr_seq),
    .wr_record    (wr_record),
    .upd_job      (upd_job),
    .upd_written  (upd_written),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_word     (out_word),
    .tile_done    (tile_done),
    .active       (updater_active)
  );

  dose_output u_output (
    .clk            (output_clk),
    .reset          (reset),
    .in_valid       (out_valid),
    .in_ready       (out_ready),
    .in_word        (out_word),
    .dose_out_valid (dose_out_valid),
    .dose_out_ready (dose_out_ready),
    .dose_out_data  (dose_out_data),
    .active         (output_active)
  );

  // Ungated copies of both units see the same inputs and must match the gated
  // ones in every cycle. A flop that should have changed while a clock was
  // stopped shows up as a difference.
  logic [15:0]        free_release;
  logic [1:0]         free_rd_valid_window;
  logic [1:0][6:0]    free_rd_addr_window;
  logic               free_rd_valid;
  logic               free_rd_bank;
  logic [11:0]        free_rd_seq;
  logic               free_rsp_ready;
  logic               free_wr_valid;
  logic               free_wr_bank;
  logic [11:0]        free_wr_seq;
  shot_record_t       free_wr_record;
  logic [7:0]         free_job;
  logic [12:0]        free_written;
  logic               free_out_valid;
  logic               free_out_ready;
  logic [31:0]        free_out_word;
  logic               free_tile_done;
  logic               free_updater_active;
  logic               free_dose_valid;
  logic [31:0]        free_dose_data;
  logic               free_output_active;

  dose_updater u_free_updater (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .tiles_filled (tiles_filled),
    .params       (params),
    .ew_written   (ew_written),
    .upd_release  (free_release),
    .ew_rd_valid  (free_rd_valid_window),
    .ew_rd_addr   (free_rd_addr_window),
    .ew_rd_data   (ew_rd_data),
    .rd_valid     (free_rd_valid),
    .rd_ready     (rd_ready),
    .rd_bank      (free_rd_bank),
    .rd_seq       (free_rd_seq),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (free_rsp_ready),
    .rsp_record   (rsp_record),
    .wr_valid     (free_wr_valid),
    .wr_ready     (wr_ready),
    .wr_bank      (free_wr_bank),
    .wr_seq       (free_wr_seq),
    .wr_record    (free_wr_record),
    .upd_job      (free_job),
    .upd_written  (free_written),
    .out_valid    (free_out_valid),
    .out_ready    (free_out_ready),
    .out_word     (free_out_word),
    .tile_done    (free_tile_done),
    .active       (free_updater_active)
  );

  dose_output u_free_output (
    .clk            (clk),
    .reset          (reset),
    .in_valid       (free_out_valid),
    .in_ready       (free_out_ready),
    .in_word        (free_out_word),
    .dose_out_valid (free_dose_valid),
    .dose_out_ready (dose_out_ready),
    .dose_out_data  (free_dose_data),
    .active         (free_output_active)
  );

  // one tile and what its three passes must give
  class tile_case;
    int           index;
    int           cols;
    int           rows;
    int           shots;
    bit           discarded;
    int           forward;
    int           dose_min;
    int           dose_max;
    int           target;
    int           style;
    int           row_gap;
    bit           ideal;
    bit           long_stall;
    int           ebase [3];
    int           straddles;
    shot_record_t start_records [];
    shot_record_t pass_records [3][];
  endclass

  tile_case tiles [$];

  // expected window reads, one entry per cycle of reads
  typedef struct {
    int lanes;
    int addr0;
    int addr1;
    int row0;
    int row1;
    int need;
    bit first;
  } read_group_t;

  typedef struct {
    int           job;
    int           bank;
    int           seq;
    shot_record_t record;
  } write_t;

  typedef struct {
    int job;
    int bank;
    int seq;
  } request_t;

  typedef struct {
    int          tile;
    logic [31:0] word;
  } word_t;

  typedef struct {
    shot_record_t record;
    int           due;
  } response_t;

  read_group_t read_plan [$];
  write_t      write_plan [$];
  request_t    request_plan [$];
  word_t       handoff_plan [$];
  word_t       port_plan [$];
  response_t   responses [$];

  int          job_shots [$];
  int          job_eligible [$];
  int          job_end [$];

  int failures = 0;
  int checks = 0;

  // how often the golden model met each special case
  int seen_zero_exposure = 0;
  int seen_saturated = 0;
  int seen_below_min = 0;
  int seen_above_max = 0;
  int seen_crossed = 0;
  int seen_excluded = 0;
  int longest_hold = 0;
  int hold_run = 0;

  task automatic fail(input string message);
    failures++;
    $display("FAIL cycle %0d: %s", cycle, message);
    if (failures >= FAIL_LIMIT) begin
      $display("updater: stopping after %0d failures", failures);
      $fatal(1, "too many failures");
    end
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  function automatic int signed16(input int value);
    logic [15:0] bits;
    bits = 16'(value);
    return int'($signed(bits));
  endfunction

  // exposure pattern, the same for the writer and the golden model
  function automatic logic [31:0] mix(input int job, input int row, input int col, input int salt);
    logic [31:0] h;
    h = 32'(job) * 32'h9e3779b1 ^ 32'(row) * 32'h85ebca77 ^ 32'(col) * 32'hc2b2ae3d ^ 32'(salt);
    h = h ^ (h >> 15);
    h = h * 32'h2c1b3c6d;
    h = h ^ (h >> 12);
    h = h * 32'h297a2d39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  int exposure_salt;

  function automatic int exposure_value(input tile_case t, input int job, input int row, input int col);
    logic [31:0] h;
    h = mix(job, row, col, exposure_salt);
    case (t.style)
      0: return int'(h[15:0]);
      1: return int'(h[4:0]);
      2: return 0;
      3: return (h[17:16] == 2'd0) ? int'(h[15:0]) : 0;
      4: return 65535 - int'(h[7:0]);
      default: return int'(h[11:0]);
    endcase
  endfunction

  function automatic int clamp_index(input int value, input int limit);
    if (value < 0) begin
      return 0;
    end
    if (value > limit) begin
      return limit;
    end
    return value;
  endfunction

  function automatic int floor32(input int value);
    if (value < 0) begin
      return -((31 - value) / 32);
    end
    return value / 32;
  endfunction

  // golden model of the update, written from the formulas
  function automatic int golden_dose(input tile_case t, input int job, input shot_record_t record);
    int     u;
    int     v;
    int     i0;
    int     j0;
    int     fraction_x;
    int     fraction_y;
    longint fx;
    longint fy;
    int     left;
    int     right;
    int     top;
    int     bottom;
    longint e00;
    longint e10;
    longint e01;
    longint e11;
    longint interpolated;
    longint exposure;
    longint quotient;
    longint dose;
    u = 2 * int'(record.x) + int'(record.w_m1) + 1 - 16;
    v = 2 * int'(record.y) + int'(record.h_m1) + 1 - 16;
    i0 = floor32(u);
    j0 = floor32(v);
    fraction_x = u - 32 * i0;
    fraction_y = v - 32 * j0;
    fx = longint'(fraction_x);
    fy = longint'(fraction_y);
    left = clamp_index(i0, t.cols - 1);
    right = clamp_index(i0 + 1, t.cols - 1);
    top = clamp_index(j0, t.rows - 1);
    bottom = clamp_index(j0 + 1, t.rows - 1);
    e00 = longint'(exposure_value(t, job, top, left));
    e10 = longint'(exposure_value(t, job, top, right));
    e01 = longint'(exposure_value(t, job, bottom, left));
    e11 = longint'(exposure_value(t, job, bottom, right));
    interpolated = ((32 - fy) * ((32 - fx) * e00 + fx * e10) + fy * ((32 - fx) * e01 + fx * e11)) / 1024;
    dose = longint'(record.dose);
    exposure = interpolated + (longint'(t.forward) * dose) / 16;
    if (exposure == 0) begin
      quotient = longint'(t.dose_max);
      seen_zero_exposure++;
    end else begin
      quotient = (dose * longint'(t.target)) / exposure;
    end
    if (quotient >= 512) begin
      seen_saturated++;
    end
    if (t.dose_min > t.dose_max) begin
      seen_crossed++;
    end
    if (quotient < longint'(t.dose_min)) begin
      quotient = longint'(t.dose_min);
      seen_below_min++;
    end
    if (quotient > longint'(t.dose_max)) begin
      quotient = longint'(t.dose_max);
      seen_above_max++;
    end
    return int'(quotient);
  endfunction

  // the window reads that a shot must make
  task automatic plan_reads(input tile_case t, input int pass, input shot_record_t record);
    int          u;
    int          v;
    int          i0;
    int          j0;
    int          left;
    int          right;
    int          top;
    int          bottom;
    int          row0;
    int          row1;
    int          need;
    read_group_t group;
    u = 2 * int'(record.x) + int'(record.w_m1) + 1 - 16;
    v = 2 * int'(record.y) + int'(record.h_m1) + 1 - 16;
    i0 = floor32(u);
    j0 = floor32(v);
    left = clamp_index(i0, t.cols - 1);
    right = clamp_index(i0 + 1, t.cols - 1);
    top = clamp_index(j0, t.rows - 1);
    bottom = clamp_index(j0 + 1, t.rows - 1);
    row0 = (t.ebase[pass] + top) & 32'hffff;
    row1 = (t.ebase[pass] + bottom) & 32'hffff;
    need = (t.ebase[pass] + ((int'(record.y[9:4]) + 1 < t.rows - 1) ? int'(record.y[9:4]) + 1 : t.rows - 1)) & 32'hffff;
    group.lanes = (1 << (row0 & 1)) | (1 << (row1 & 1));
    group.row0 = (row0 & 1) == 0 ? row0 : row1;
    group.row1 = (row0 & 1) == 1 ? row0 : row1;
    group.need = need;
    group.first = 1'b1;
    group.addr0 = ((group.row0 >> 1) & 3) * 32 + left / 4;
    group.addr1 = ((group.row1 >> 1) & 3) * 32 + left / 4;
    read_plan.push_back(group);
    if (left / 4 != right / 4) begin
      group.first = 1'b0;
      group.addr0 = ((group.row0 >> 1) & 3) * 32 + right / 4;
      group.addr1 = ((group.row1 >> 1) & 3) * 32 + right / 4;
      read_plan.push_back(group);
      t.straddles++;
    end
  endtask

  // tile generation
  function automatic int pick(input int choices [$]);
    return choices[$urandom_range(0, choices.size() - 1)];
  endfunction

  task automatic make_shots(input tile_case t, input int excluded_percent);
    int           grid_rows [$];
    int           next_row;
    int           edge_kind;
    int           col;
    int           row;
    int           fraction_x;
    int           fraction_y;
    shot_record_t record;
    for (int s = 0; s < t.shots; s++) begin
      grid_rows.push_back($urandom_range(0, t.rows - 1));
    end
    // force some shots onto the first and last rows
    if (t.shots > 4) begin
      grid_rows[0] = 0;
      grid_rows[1] = 0;
      grid_rows[t.shots - 1] = t.rows - 1;
      grid_rows[t.shots - 2] = t.rows - 1;
    end
    grid_rows.sort();
    t.start_records = new[t.shots];
    next_row = 0;
    for (int s = 0; s < t.shots; s++) begin
      record.w_m1 = 4'($urandom_range(0, 15));
      record.h_m1 = 4'($urandom_range(0, 15));
      record.dose = ($urandom_range(0, 9) == 0) ? 9'($urandom_range(0, 511)) : 9'(2 * $urandom_range(0, 255));
      if (int'($urandom_range(0, 99)) < excluded_percent) begin
        record.excluded = 1'b1;
        record.x = 11'($urandom);
        record.y = 10'($urandom);
      end else begin
        record.excluded = 1'b0;
        row = grid_rows[s];
        col = $urandom_range(0, t.cols - 1);
        fraction_x = $urandom_range(0, 15);
        fraction_y = $urandom_range(0, 15);
        edge_kind = $urandom_range(0, 7);
        // centres at the tile edges, in both halves of the edge cells
        if (edge_kind == 0) begin
          col = 0;
          fraction_x = $urandom_range(0, 3);
          record.w_m1 = 4'($urandom_range(0, 7));
        end else if (edge_kind == 1) begin
          col = t.cols - 1;
          fraction_x = $urandom_range(8, 15);
          record.w_m1 = 4'($urandom_range(8, 15));
        end
        if (row == 0 && $urandom_range(0, 1) == 0) begin
          fraction_y = $urandom_range(0, 3);
          record.h_m1 = 4'($urandom_range(0, 7));
        end else if (row == t.rows - 1 && $urandom_range(0, 1) == 0) begin
          fraction_y = $urandom_range(8, 15);
          record.h_m1 = 4'($urandom_range(8, 15));
        end
        record.x = 11'(16 * col + fraction_x);
        record.y = 10'(16 * row + fraction_y);
      end
      t.start_records[s] = record;
    end
  endtask

  int ebase_total = 0;

  // run the golden model over the three passes and fill the plans
  task automatic add_tile(input tile_case t);
    shot_record_t records [];
    int           job;
    int           eligible;
    logic [31:0]  word;
    t.index = tiles.size();
    records = new[t.shots];
    foreach (records[s]) begin
      records[s] = t.start_records[s];
    end
    for (int p = 0; p < 3; p++) begin
      job = 3 * t.index + p;
      t.ebase[p] = ebase_total & 32'hffff;
      ebase_total = ebase_total + t.rows;
      t.pass_records[p] = new[t.shots];
      eligible = 0;
      for (int s = 0; s < t.shots; s++) begin
        request_plan.push_back('{job: job, bank: t.index % 2, seq: s});
        if (records[s].excluded) begin
          seen_excluded++;
        end else begin
          plan_reads(t, p, records[s]);
          records[s].dose = 9'(golden_dose(t, job, records[s]));
          if (p < 2) begin
            write_plan.push_back('{job: job, bank: t.index % 2, seq: s, record: records[s]});
          end
          eligible++;
        end
        t.pass_records[p][s] = records[s];
      end
      job_shots.push_back(t.shots);
      job_eligible.push_back(eligible);
      job_end.push_back((t.ebase[p] + t.rows) & 32'hffff);
    end
    if (t.shots == 0) begin
      word = {9'd0, 1'b1, t.discarded, 1'b1, 8'd0, 12'd0};
      handoff_plan.push_back('{tile: t.index, word: word});
      port_plan.push_back('{tile: t.index, word: word});
    end
    // ECO 1: class rounded to the nearest and held at 255
    for (int s = 0; s < t.shots; s++) begin
      word = {9'd0, 1'b0, records[s].excluded | (s == t.shots - 1 && t.discarded), s == t.shots - 1,
              (&records[s].dose[8:1]) ? 8'hff : records[s].dose[8:1] + 8'(records[s].dose[0]), 12'(s)};
      handoff_plan.push_back('{tile: t.index, word: word});
      port_plan.push_back('{tile: t.index, word: word});
    end
    tiles.push_back(t);
  endtask

  task automatic random_tile(output tile_case t);
    t = new;
    t.cols = pick('{1, 2, 3, 4, 5, 7, 8, 16, 31, 64, 100, 127, 128, int'($urandom_range(1, 128))});
    t.rows = pick('{1, 2, 3, 9, 10, 32, 63, 64, int'($urandom_range(1, 64))});
    t.shots = pick('{0, 1, 2, int'($urandom_range(3, 80)), int'($urandom_range(3, 400))});
    t.discarded = 1'($urandom_range(0, 1));
    t.forward = pick('{0, 255, int'($urandom_range(0, 255))});
    t.target = pick('{0, 65535, int'($urandom_range(1, 200)), int'($urandom_range(0, 65535))});
    t.dose_min = pick('{0, int'($urandom_range(0, 200))});
    t.dose_max = pick('{511, int'($urandom_range(200, 511)), int'($urandom_range(0, 511))});
    t.style = $urandom_range(0, 5);
    t.row_gap = pick('{0, int'($urandom_range(0, 40)), int'($urandom_range(100, 300))});
    make_shots(t, pick('{0, 10, 30}));
  endtask

  // directed tiles, then random ones
  task automatic build_mixed(input int random_tiles);
    tile_case t;

    // full tile with the store always ready, for the throughput figure
    t = new;
    t.cols = 128;
    t.rows = 64;
    t.shots = 4096;
    t.forward = 40;
    t.target = 20000;
    t.dose_min = 10;
    t.dose_max = 500;
    t.style = 0;
    t.ideal = 1'b1;
    make_shots(t, 0);
    add_tile(t);

    // empty tile with the discard flag
    t = new;
    t.cols = 16;
    t.rows = 4;
    t.discarded = 1'b1;
    t.dose_max = 511;
    add_tile(t);

    // single sample
    t = new;
    t.cols = 1;
    t.rows = 1;
    t.shots = 12;
    t.forward = 16;
    t.target = 3000;
    t.dose_max = 511;
    t.style = 5;
    make_shots(t, 20);
    add_tile(t);

    // zero exposure and no forward term
    t = new;
    t.cols = 5;
    t.rows = 3;
    t.shots = 60;
    t.forward = 0;
    t.target = 4000;
    t.dose_min = 3;
    t.dose_max = 300;
    t.style = 2;
    make_shots(t, 10);
    add_tile(t);

    // low exposure and a high target, so that q is often 512 or more
    t = new;
    t.cols = 128;
    t.rows = 3;
    t.shots = 300;
    t.forward = 1;
    t.target = 65535;
    t.dose_min = 0;
    t.dose_max = 511;
    t.style = 1;
    t.row_gap = 200;
    make_shots(t, 10);
    add_tile(t);

    // Exposure below 32 and a small target put q in 0 to 511 with many exact
    // divisions, so that every quotient and numerator bit matters.
    t = new;
    t.cols = 64;
    t.rows = 16;
    t.shots = 600;
    t.forward = 0;
    t.target = 7;
    t.dose_min = 0;
    t.dose_max = 511;
    t.style = 1;
    make_shots(t, 5);
    add_tile(t);

    // crossed dose limits, high exposure, and a 1,200-cycle output stall
    t = new;
    t.cols = 2;
    t.rows = 64;
    t.shots = 200;
    t.forward = 255;
    t.target = 300;
    t.dose_min = 400;
    t.dose_max = 100;
    t.style = 4;
    t.long_stall = 1'b1;
    make_shots(t, 10);
    add_tile(t);

    for (int k = 0; k < random_tiles; k++) begin
      random_tile(t);
      if (k == 3) begin
        t.long_stall = 1'b1;
      end
      add_tile(t);
    end
  endtask

  // small tiles until the tile, job and row numbers have all wrapped
  task automatic build_wrap(input int count);
    tile_case t;
    for (int k = 0; k < count; k++) begin
      t = new;
      t.cols = 4;
      t.rows = 64;
      t.shots = pick('{0, 1, int'($urandom_range(2, 6))});
      t.discarded = 1'($urandom_range(0, 1));
      t.forward = $urandom_range(0, 255);
      t.target = $urandom_range(0, 65535);
      t.dose_max = 511;
      t.style = $urandom_range(0, 5);
      make_shots(t, 20);
      add_tile(t);
    end
  endtask

  // store, exposure writer and output port state
  shot_record_t store [2][4096];
  int           slot_row [2][4][32];
  int           filled = 0;
  int           released = 0;
  int           release_cycle = 0;
  int           fill_wait = 0;
  int           writer_job = 0;
  int           writer_row = 0;
  int           writer_word = 0;
  int           writer_wait = 0;
  int           pending_written = -1;
  int           stall_left = 0;
  int           job_seen = 0;
  int           job_writes = 0;
  int           tile_handoffs = 0;
  int           last_progress = 0;
  logic [15:0]  release_before = '0;
  int           stall_tile = -1;
  int           rd_percent = 100;
  int           wr_percent = 100;
  int           out_percent = 100;
  int           latency_max = 0;
  bit           ready_was_high = 1'b0;
  int           first_request_cycle = -1;
  int           last_write_cycle = -1;
  int           written_floor = 0;
  int           written_floor_next = 0;
  int           written_before = 0;

  // apply the tile to its bank as the intake and sequencer would
  task automatic fill_step();
    tile_case t;
    int       bank;
    if (fill_wait > 0) begin
      fill_wait--;
      return;
    end
    if (filled >= tiles.size()) begin
      return;
    end
    if (filled >= 2 && (released < filled - 1 || cycle < release_cycle + 2)) begin
      return;
    end
    t = tiles[filled];
    bank = filled % 2;
    foreach (t.start_records[s]) begin
      store[bank][s] = t.start_records[s];
    end
    params[bank] = '0;
    params[bank].forward_weight = 8'(t.forward);
    params[bank].dose_min = 9'(t.dose_min);
    params[bank].dose_max = 9'(t.dose_max);
    params[bank].target = 16'(t.target);
    params[bank].cols_m1 = 7'(t.cols - 1);
    params[bank].rows_m1 = 6'(t.rows - 1);
    params[bank].shot_count = 13'(t.shots);
    params[bank].discarded = t.discarded;
    tiles_filled = tiles_filled + 4'd1;
    $display("tile %0d filled: %0d x %0d, %0d shots, style %0d, cycle %0d", t.index, t.cols, t.rows, t.shots, t.style, cycle);
    filled++;
    fill_wait = pick('{0, 0, int'($urandom_range(1, 50)), int'($urandom_range(200, 2000))});
  endtask

  // write exposure rows as the column filter would, never more than 8 rows past the release
  task automatic writer_step();
    tile_case t;
    int       pass;
    int       row;
    int       words;
    int       value;
    if (pending_written >= 0) begin
      ew_written = 16'(pending_written);
      pending_written = -1;
    end
    ew_wr_valid = 1'b0;
    if (writer_job >= 3 * tiles.size() || writer_job / 3 >= filled) begin
      return;
    end
    if (writer_wait > 0) begin
      writer_wait--;
      return;
    end
    t = tiles[writer_job / 3];
    pass = writer_job % 3;
    row = (t.ebase[pass] + writer_row) & 32'hffff;
    words = (t.cols + 3) / 4;
    if (writer_word == 0 && signed16(row - int'(upd_release)) >= 8) begin
      return;
    end
    ew_wr_valid = 1'b1;
    ew_wr_lane = 1'(row);
    ew_wr_addr = 7'(((row >> 1) & 3) * 32 + writer_word);
    for (int k = 0; k < 4; k++) begin
      value = exposure_value(t, writer_job, writer_row, 4 * writer_word + k);
      ew_wr_data[16*k +: 16] = 16'(value);
    end
    slot_row[row & 1][(row >> 1) & 3][writer_word] = row;
    writer_word++;
    if (writer_word == words) begin
      writer_word = 0;
      pending_written = (row + 1) & 32'hffff;
      writer_row++;
      writer_wait = t.ideal ? 0 : (t.row_gap == 0 ? 0 : int'($urandom_range(0, t.row_gap)));
      if (writer_row == t.rows) begin
        writer_row = 0;
        writer_job++;
      end
    end else begin
      writer_wait = (t.ideal || $urandom_range(0, 3) != 0) ? 0 : int'($urandom_range(1, 3));
    end
  endtask

  // check every window read against the plan and the rows in the window
  task automatic read_step();
    read_group_t group;
    int          held;
    if (ew_rd_valid == 2'b00) begin
      return;
    end
    if (read_plan.size() == 0) begin
      fail("window read with none expected");
      return;
    end
    group = read_plan.pop_front();
    check(int'(ew_rd_valid) == group.lanes, $sformatf("read lanes %b, expected %b", ew_rd_valid, group.lanes[1:0]));
    if (group.first) begin
      check(signed16(int'(ew_written) - group.need) > 0,
            $sformatf("read before row %0d was written (written %0d)", group.need, ew_written));
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (ew_rd_valid[lane]) begin
        check(int'(ew_rd_addr[lane]) == (lane == 0 ? group.addr0 : group.addr1),
              $sformatf("lane %0d address %0d, expected %0d", lane, ew_rd_addr[lane], lane == 0 ? group.addr0 : group.addr1));
        held = slot_row[lane][ew_rd_addr[lane][6:5]][ew_rd_addr[lane][4:0]];
        check(held == (lane == 0 ? group.row0 : group.row1),
              $sformatf("lane %0d word holds row %0d, expected row %0d", lane, held, lane == 0 ? group.row0 : group.row1));
        check(signed16(held - int'(upd_release)) >= 0,
              $sformatf("row %0d read below the release %0d", held, upd_release));
      end
    end
  endtask

  // store requests, responses and write-back
  task automatic store_step();
    request_t  request;
    write_t    expected;
    response_t response;
    tile_case  t;
    bit        ideal;
    ideal = (job_seen / 3 < tiles.size()) && tiles[job_seen / 3].ideal;
    rd_ready = ideal || int'($urandom_range(0, 99)) < rd_percent;
    wr_ready = ideal || int'($urandom_range(0, 99)) < wr_percent;
    if (!ideal && $urandom_range(0, 999) == 0) begin
      wr_percent = pick('{20, 60, 100});
      rd_percent = pick('{20, 60, 100});
    end
    rsp_valid = responses.size() > 0 && responses[0].due <= cycle;
    rsp_record = rsp_valid ? responses[0].record : shot_record_t'($urandom);

    if (rd_valid && rd_ready) begin
      if (request_plan.size() == 0) begin
        fail("store read with none expected");
      end else begin
        request = request_plan.pop_front();
        check(int'(rd_bank) == request.bank && int'(rd_seq) == request.seq,
              $sformatf("store read bank %0d seq %0d, expected bank %0d seq %0d", rd_bank, rd_seq, request.bank, request.seq));
        check(int'(upd_job) == (request.job & 255), $sformatf("store read for job %0d during job %0d", request.job, upd_job));
        if (first_request_cycle < 0 && tiles[request.job / 3].ideal) begin
          first_request_cycle = cycle;
        end
      end
      response.record = store[rd_bank][rd_seq];
      response.due = cycle + 1 + (ideal ? 0 : int'($urandom_range(0, latency_max)));
      responses.push_back(response);
    end
    if (rsp_valid && rsp_ready) begin
      void'(responses.pop_front());
    end

    if (wr_valid && wr_ready) begin
      if (write_plan.size() == 0) begin
        fail("write-back with none expected");
      end else begin
        expected = write_plan.pop_front();
        check(int'(wr_bank) == expected.bank && int'(wr_seq) == expected.seq,
              $sformatf("write bank %0d seq %0d, expected bank %0d seq %0d", wr_bank, wr_seq, expected.bank, expected.seq));
        check(wr_record == expected.record,
              $sformatf("write seq %0d record %h, expected %h (dose %0d, expected %0d)", wr_seq, wr_record, expected.record, wr_record.dose, expected.record.dose));
        check((expected.job & 255) == int'(upd_job), $sformatf("write for job %0d during job %0d", expected.job, upd_job));
        t = tiles[expected.job / 3];
        if (t.ideal && expected.job % 3 == 0) begin
          last_write_cycle = cycle;
        end
        job_writes++;
        written_floor_next = expected.seq + 1;
      end
      store[wr_bank][wr_seq] = wr_record;
      last_progress = cycle;
    end
  endtask

  // handoff to the output stage and the output port
  task automatic output_step();
    word_t    expected;
    tile_case t;
    if (stall_left > 0) begin
      dose_out_ready = 1'b0;
      stall_left--;
    end else begin
      dose_out_ready = int'($urandom_range(0, 99)) < out_percent;
      if ($urandom_range(0, 499) == 0) begin
        out_percent = pick('{30, 80, 100});
      end
    end

    hold_run = (out_valid && !out_ready) ? hold_run + 1 : 0;
    longest_hold = (hold_run > longest_hold) ? hold_run : longest_hold;

    if (out_valid && out_ready) begin
      if (handoff_plan.size() == 0) begin
        fail("output word with none expected");
      end else begin
        expected = handoff_plan.pop_front();
        check(out_word == expected.word, $sformatf("handoff word %h, expected %h", out_word, expected.word));
        tile_handoffs++;
        t = tiles[expected.tile];
        if (t.long_stall && stall_tile != expected.tile) begin
          stall_tile = expected.tile;
          stall_left = LONG_STALL;
          $display("tile %0d: output held off for %0d cycles, cycle %0d", expected.tile, LONG_STALL, cycle);
        end
      end
    end

    if (ready_was_high) begin
      check(out_ready, "output stage not ready after a cycle with dose_out_ready high");
    end
    ready_was_high = dose_out_ready;

    if (dose_out_valid && dose_out_ready) begin
      if (port_plan.size() == 0) begin
        fail("port word with none expected");
      end else begin
        expected = port_plan.pop_front();
        check(dose_out_data == expected.word, $sformatf("port word %h, expected %h (tile %0d)", dose_out_data, expected.word, expected.tile));
      end
      last_progress = cycle;
    end
  endtask

  // job numbers, progress counters, release and bank release
  task automatic progress_step();
    int       job;
    int       next_unwritten;
    tile_case t;

    check(!$isunknown({rd_valid, wr_valid, out_valid, tile_done, updater_active, output_active, upd_release,
                       upd_job, upd_written, ew_rd_valid, rsp_ready, out_ready, dose_out_valid}),
          "control output unknown after reset");

    check({upd_release, ew_rd_valid, rd_valid, rsp_ready, wr_valid, upd_job, upd_written, out_valid, out_ready,
           tile_done, updater_active}
          === {free_release, free_rd_valid_window, free_rd_valid, free_rsp_ready, free_wr_valid, free_job, free_written,
           free_out_valid, free_out_ready, free_tile_done, free_updater_active},
          "gated updater control differs from the ungated copy");
    for (int lane = 0; lane < 2; lane++) begin
      if (ew_rd_valid[lane]) begin
        check(ew_rd_addr[lane] === free_rd_addr_window[lane], "gated updater window address differs from the ungated copy");
      end
    end
    if (rd_valid) begin
      check({rd_bank, rd_seq} === {free_rd_bank, free_rd_seq}, "gated updater store read differs from the ungated copy");
    end
    if (wr_valid) begin
      check({wr_bank, wr_seq, wr_record} === {free_wr_bank, free_wr_seq, free_wr_record},
            "gated updater write-back differs from the ungated copy");
    end
    if (out_valid) begin
      check(out_word === free_out_word, "gated updater output word differs from the ungated copy");
    end
    check({dose_out_valid, dose_out_data, output_active} === {free_dose_valid, free_dose_data, free_output_active},
          "gated output stage differs from the ungated copy");

    check(signed16(int'(upd_release) - int'(release_before)) >= 0,
          $sformatf("release fell from %0d to %0d", release_before, upd_release));
    release_before = upd_release;

    if (int'(upd_job) != (job_seen & 255)) begin
      check(int'(upd_job) == ((job_seen + 1) & 255), $sformatf("job number %0d after %0d", upd_job, job_seen));
      check(written_before == job_shots[job_seen],
            $sformatf("job %0d ended with %0d of %0d shots reported written", job_seen, written_before, job_shots[job_seen]));
      check(upd_written == '0, $sformatf("job %0d starts with %0d shots reported written", job_seen + 1, upd_written));
      written_floor = 0;
      written_floor_next = 0;
      check(job_writes == job_eligible[job_seen] || job_seen % 3 == 2,
            $sformatf("job %0d ended after %0d of %0d writes", job_seen, job_writes, job_eligible[job_seen]));
      check(signed16(int'(ew_written) - job_end[job_seen]) >= 0, $sformatf("job %0d ended before its rows were written", job_seen));
      job_seen++;
      job_writes = 0;
      last_progress = cycle;
    end

    // every shot below upd_written must have been written back
    job = job_seen;
    if (job < job_shots.size()) begin
      if (job % 3 == 2) begin
        next_unwritten = job_shots[job];
      end else if (write_plan.size() > 0 && write_plan[0].job == job) begin
        next_unwritten = write_plan[0].seq;
      end else begin
        next_unwritten = job_shots[job];
      end
      check(int'(upd_written) <= next_unwritten,
            $sformatf("job %0d reports %0d written, first unwritten %0d", job, upd_written, next_unwritten));
    end

    // a write must be counted from the cycle after it was taken
    check(int'(upd_written) >= written_floor,
          $sformatf("job %0d reports %0d written after the write of seq %0d", job_seen, upd_written, written_floor - 1));
    written_floor = written_floor_next;
    written_before = int'(upd_written);

    if (tile_done) begin
      check(released < tiles.size(), "bank released with no tile left");
      if (released < tiles.size()) begin
        t = tiles[released];
        check(tile_handoffs == (t.shots == 0 ? 1 : t.shots),
              $sformatf("tile %0d released after %0d words", released, tile_handoffs));
        check(job_seen == 3 * released + 3, $sformatf("tile %0d released with %0d jobs done", released, job_seen));
        $display("tile %0d done: %0d straddling shots of %0d a pass, cycle %0d", released, t.straddles / 3, t.shots, cycle);
      end
      released++;
      release_cycle = cycle;
      tile_handoffs = 0;
    end
  endtask

  // test sequence
  initial begin
    int   random_tiles;
    int   wrap_tiles;
    real  rate;
    tile_case t;

    exposure_salt = $urandom;
    if (!$value$plusargs("tiles=%d", random_tiles)) begin
      random_tiles = 14;
    end
    if (!$value$plusargs("latency=%d", latency_max)) begin
      latency_max = 4;
    end
    for (int lane = 0; lane < 2; lane++) begin
      for (int r = 0; r < 4; r++) begin
        for (int w = 0; w < 32; w++) begin
          slot_row[lane][r][w] = -1;
        end
      end
    end
    if ($value$plusargs("wrap=%d", wrap_tiles)) begin
      $display("scenario wrap: %0d small tiles", wrap_tiles);
      build_wrap(wrap_tiles);
    end else begin
      $display("scenario mixed: 7 directed and %0d random tiles", random_tiles);
      build_mixed(random_tiles);
    end
    $display("plan: %0d tiles, %0d window read cycles, %0d write-backs, %0d output words",
             tiles.size(), read_plan.size(), write_plan.size(), port_plan.size());
    $display("plan: updates with E = 0 %0d, q >= 512 %0d, below DOSE_MIN %0d, above DOSE_MAX %0d, crossed limits %0d, excluded %0d",
             seen_zero_exposure, seen_saturated, seen_below_min, seen_above_max, seen_crossed, seen_excluded);

    tiles_filled = '0;
    params = '0;
    ew_written = '0;
    ew_wr_valid = 1'b0;
    ew_wr_lane = 1'b0;
    ew_wr_addr = '0;
    ew_wr_data = '0;
    rd_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_record = '0;
    wr_ready = 1'b0;
    dose_out_ready = 1'b0;

    repeat (RESET_CYCLES) @(negedge clk);
    reset = 1'b0;
    last_progress = cycle;

    while (released < tiles.size() || port_plan.size() > 0) begin
      @(negedge clk);
      store_step();
      output_step();
      read_step();
      writer_step();
      fill_step();
      progress_step();
      if (cycle - last_progress > IDLE_LIMIT) begin
        fail($sformatf("no progress for %0d cycles: job %0d, %0d tiles released", IDLE_LIMIT, job_seen, released));
        break;
      end
    end

    // the clocks must stop once the work is done
    repeat (20) @(negedge clk);
    check(!updater_active && !output_active, "unit clocks still enabled when idle");
    check(read_plan.size() == 0 && write_plan.size() == 0 && request_plan.size() == 0 && handoff_plan.size() == 0,
          $sformatf("plans left over: %0d reads, %0d writes, %0d requests, %0d words",
                    read_plan.size(), write_plan.size(), request_plan.size(), handoff_plan.size()));

    t = tiles[0];
    if (t.ideal && last_write_cycle > first_request_cycle && first_request_cycle >= 0) begin
      rate = real'(t.shots) / real'(last_write_cycle - first_request_cycle + 1);
      $display("FIGURE updater_shots_per_cycle %0.3f (%0d shots in %0d cycles, %0d straddling)",
               rate, t.shots, last_write_cycle - first_request_cycle + 1, t.straddles / 3);
    end

    $display("updater: longest hold-off of the updater by the output stage %0d cycles", longest_hold);
    $display("updater: %0d checks, %0d failures, %0d cycles", checks, failures, cycle);
    if (failures > 0) begin
      $fatal(1, "updater test failed");
    end
    $display("updater: PASS");
    $finish;
  end

endmodule
