// Row and column filter testbench

`timescale 1ps / 1ps

module filters_tb;
  import pec_pkg::*;
  import filters_model_pkg::*;

  parameter int TAPS = 11;

  localparam int H             = (TAPS - 1) / 2;
  localparam int LATENCY_LIMIT = 22;
  localparam int MAX_TILES     = 400;
  localparam int MAX_JOBS      = 3 * MAX_TILES;
  localparam int RING          = 8;
  localparam int BEGIN_RING    = 1024;
  localparam int SILENT_LIMIT  = 200000;

  // clock and reset
  logic clk = 1'b0;
  logic reset = 1'b1;

  always #500 clk = ~clk;

  // units under test
  logic [3:0]         tiles_filled = '0;
  tile_params_t [1:0] params = '0;
  logic [15:0]        ras_done_row = '0;
  logic [15:0]        rf_read_row;
  logic [15:0]        upd_release = '0;
  logic               rb_rd_valid;
  logic               rb_rd_lane;
  logic [5:0]         rb_rd_addr;
  logic [63:0]        rb_rd_data;
  logic               rf_valid;
  logic               rf_bank;
  logic [6:0]         rf_col;
  logic [6:0]         rf_row;
  logic [15:0]        rf_exp_row;
  logic [15:0]        rf_back;
  logic [15:0]        rf_mid;
  logic               rf_row_begin;
  logic               row_active;
  logic               column_active;
  logic               row_clk;
  logic               column_clk;
  logic               ew_wr_valid;
  logic               ew_wr_lane;
  logic [6:0]         ew_wr_addr;
  logic [63:0]        ew_wr_data;
  logic [15:0]        ew_written;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_active | reset),
    .test_enable (1'b0),
    .gated_clk   (row_clk)
  );

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (column_active | reset),
    .test_enable (1'b0),
    .gated_clk   (column_clk)
  );

  row_filter #(.TAPS(TAPS)) u_row_filter (
    .clk          (row_clk),
    .reset        (reset),
    .tiles_filled (tiles_filled),
    .params       (params),
    .ras_done_row (ras_done_row),
    .rf_read_row  (rf_read_row),
    .upd_release  (upd_release),
    .rb_rd_valid  (rb_rd_valid),
    .rb_rd_lane   (rb_rd_lane),
    .rb_rd_addr   (rb_rd_addr),
    .rb_rd_data   (rb_rd_data),
    .out_valid    (rf_valid),
    .out_bank     (rf_bank),
    .out_col      (rf_col),
    .out_row      (rf_row),
    .out_exp_row  (rf_exp_row),
    .out_back     (rf_back),
    .out_mid      (rf_mid),
    .row_begin    (rf_row_begin),
    .active       (row_active)
  );

  column_filter #(.TAPS(TAPS)) u_column_filter (
    .clk         (clk),
    .logic_clk   (column_clk),
    .reset       (reset),
    .params      (params),
    .in_valid    (rf_valid),
    .in_bank     (rf_bank),
    .in_col      (rf_col),
    .in_row      (rf_row),
    .in_exp_row  (rf_exp_row),
    .in_back     (rf_back),
    .in_mid      (rf_mid),
    .ew_wr_valid (ew_wr_valid),
    .ew_wr_lane  (ew_wr_lane),
    .ew_wr_addr  (ew_wr_addr),
    .ew_wr_data  (ew_wr_data),
    .ew_written  (ew_written),
    .active      (column_active)
  );

  // tile plan
  string        test_name;
  int           seed;
  int           tile_count;
  int           job_count;
  int           tile_cols [MAX_TILES];
  int           tile_rows [MAX_TILES];
  int           tile_ras_mode [MAX_TILES];
  int           tile_upd_mode [MAX_TILES];
  int           tile_fill_gap [MAX_TILES];
  tile_params_t tile_set [MAX_TILES];
  bit           tile_done [MAX_TILES];
  bit           check_pass_time;

  // job bases, unwrapped
  int job_dbase [MAX_JOBS];
  int job_ebase [MAX_JOBS];
  int job_row_offset [MAX_JOBS];

  // grids of the jobs in flight, by job mod RING
  grid_t density_ring [RING];
  grid_t back_ring [RING];
  grid_t mid_ring [RING];
  grid_t exposure_ring [RING];

  // results
  int cycle;
  int checks;
  int failures;
  int latency_min;
  int latency_max;
  int saturated_rows;
  int saturated_exposure;
  int zero_exposure;
  int exposure_samples;
  int stalled_rows;
  int pass_figures;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int words_of(input int cols);
    return (cols + 3) / 4;
  endfunction

  function automatic int period_of(input int cols);
    return (cols < CMIN) ? CMIN : cols;
  endfunction

  function automatic int random_below(input int limit);
    return int'($urandom % limit);
  endfunction

  // Coefficient sets of several shapes. A kernel sums to at most 4096, so that it never
  // saturates, and the other shapes mostly do.
  task automatic make_coefficients(input bit kernel, output logic [COEF_SLOTS-1:0][11:0] coef);
    int shape;
    int budget;
    shape = kernel ? 3 : random_below(4);
    for (int i = 0; i < COEF_SLOTS; i++) begin
      case (shape)
        0: coef[i] = 12'($urandom);
        1: coef[i] = 12'hfff;
        2: coef[i] = (random_below(3) == 0) ? 12'd0 : 12'($urandom);
        default: coef[i] = 12'd0;
      endcase
    end

    if (shape >= 3) begin
      budget = 4096;
      coef[0] = 12'(512 + random_below(1536));
      budget -= int'(coef[0]);
      for (int i = 1; i <= H; i++) begin
        coef[i] = 12'(random_below(budget / 2 + 1));
        budget -= 2 * int'(coef[i]);
      end
    end
  endtask

  task automatic make_tile(input int n, input int cols, input int rows);
    tile_params_t set;
    logic [319:0] noise;
    bit           linear;
    noise = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    set = noise[$bits(tile_params_t)-1:0];
    linear = random_below(2) == 0;
    make_coefficients(linear, set.back_coef);
    make_coefficients(linear, set.mid_coef);
    if (linear) begin
      set.back_weight = 16'(random_below(4097));
      set.mid_weight  = 16'(random_below(4097 - int'(set.back_weight)));
    end else begin
      set.back_weight = 16'($urandom);
      set.mid_weight  = 16'($urandom);
    end
    set.cols_m1 = 7'(cols - 1);
    set.rows_m1 = 6'(rows - 1);
    tile_set[n]  = set;
    tile_cols[n] = cols;
    tile_rows[n] = rows;
  endtask

  // Fill the grid beyond the tile with noise, which the filters must never use.
  task automatic make_job(input int job);
    int          slot;
    int          tile;
    int          shape;
    coef_t       back_coef;
    coef_t       mid_coef;
    grid_t       back_column;
    grid_t       mid_column;
    int unsigned value;
    slot  = job % RING;
    tile  = job / 3;
    shape = random_below(6);
    density_ring[slot] = new[GRID_SIZE];
    for (int r = 0; r < 64; r++) begin
      for (int c = 0; c < 128; c++) begin
        case (shape)
          0: value = $urandom & 32'hffff;
          1: value = $urandom & 32'hff;
          2: value = $urandom & 32'hfff;
          3: value = (random_below(16) == 0) ? ($urandom & 32'hffff) : 0;
          4: value = 32'hffff;
          default: value = $urandom & 32'h3fff;
        endcase
        if (r >= tile_rows[tile] || c >= tile_cols[tile]) begin
          value = $urandom & 32'hffff;
        end
        density_ring[slot][r * GRID_COLS + c] = value;
      end
    end

    for (int i = 0; i < 6; i++) begin
      back_coef[i] = tile_set[tile].back_coef[i];
      mid_coef[i]  = tile_set[tile].mid_coef[i];
    end
    back_ring[slot]     = row_pass(density_ring[slot], tile_rows[tile], tile_cols[tile], back_coef, H);
    mid_ring[slot]      = row_pass(density_ring[slot], tile_rows[tile], tile_cols[tile], mid_coef, H);
    back_column         = column_pass(back_ring[slot], tile_rows[tile], tile_cols[tile], back_coef, H);
    mid_column          = column_pass(mid_ring[slot], tile_rows[tile], tile_cols[tile], mid_coef, H);
    exposure_ring[slot] = exposure_pass(back_column, mid_column, tile_rows[tile], tile_cols[tile],
                                        tile_set[tile].back_weight, tile_set[tile].mid_weight);
  endtask

  // plans
  task automatic plan_tiles();
    int sizes [6][2] = '{'{1, 1}, '{1, 64}, '{128, 1}, '{128, 3}, '{3, 5}, '{128, 64}};
    int stream_sizes [7][2] = '{'{128, 64}, '{128, 64}, '{16, 64}, '{17, 10}, '{15, 7}, '{4, 2}, '{128, 64}};
    tile_count = 0;
    check_pass_time = 1'b0;
    if (test_name == "sizes") begin
      for (int n = 0; n < 6; n++) begin
        make_tile(n, sizes[n][0], sizes[n][1]);
        tile_ras_mode[n] = n % 3;
        tile_upd_mode[n] = (n + 1) % 3;
        tile_fill_gap[n] = random_below(300);
      end
      for (int n = 6; n < 16; n++) begin
        make_tile(n, 1 + random_below(128), 1 + random_below(64));
        tile_ras_mode[n] = random_below(3);
        tile_upd_mode[n] = random_below(3);
        tile_fill_gap[n] = random_below(2) * random_below(3000);
      end
      tile_count = 16;
    end else if (test_name == "stream") begin
      for (int n = 0; n < 7; n++) begin
        make_tile(n, stream_sizes[n][0], stream_sizes[n][1]);
        tile_ras_mode[n] = 0;
        tile_upd_mode[n] = 0;
        tile_fill_gap[n] = 0;
      end
      tile_count = 7;
      check_pass_time = 1'b1;
    end else if (test_name == "stalls") begin
      for (int n = 0; n < 10; n++) begin
        make_tile(n, 1 + random_below(128), 1 + random_below(64));
        tile_ras_mode[n] = 2;
        tile_upd_mode[n] = 2;
        tile_fill_gap[n] = random_below(5000);
      end
      tile_count = 10;
    end else if (test_name == "wrap") begin
      // more than 65,536 density and exposure rows, so that every global counter wraps
      for (int n = 0; n < 350; n++) begin
        make_tile(n, 1 + random_below(3), 64);
        tile_ras_mode[n] = (n % 50 == 7) ? 1 : 0;
        tile_upd_mode[n] = (n % 50 == 23) ? 1 : 0;
        tile_fill_gap[n] = 0;
      end
      tile_count = 350;
    end else begin
      $display("unknown test %s", test_name);
      $fatal(1);
    end

    job_count = 3 * tile_count;
    job_dbase[0] = 0;
    job_ebase[0] = 0;
    job_row_offset[0] = 0;
    for (int j = 1; j < job_count; j++) begin
      job_dbase[j] = job_dbase[j-1] + tile_rows[(j-1) / 3];
      job_ebase[j] = job_ebase[j-1] + tile_rows[(j-1) / 3];
      job_row_offset[j] = job_row_offset[j-1] + tile_rows[(j-1) / 3] + H;
    end
  endtask

  // intake: mark tiles filled in order, once the other tile of the bank is done
  int filled_count;
  int fill_wait;
  bit fill_started;

  always @(posedge clk) begin
    if (!reset && filled_count < tile_count) begin
      if (!fill_started) begin
        if (filled_count < 2 || tile_done[filled_count-2]) begin
          if (fill_wait > 0) begin
            fill_wait--;
          end else begin
            make_job(3 * filled_count);
            make_job(3 * filled_count + 1);
            make_job(3 * filled_count + 2);
            params[filled_count % 2] <= tile_set[filled_count];
            fill_started = 1'b1;
            fill_wait = 1 + random_below(40);
          end
        end
      end else if (fill_wait > 0) begin
        fill_wait--;
      end else begin
        tiles_filled <= tiles_filled + 4'd1;
        filled_count++;
        fill_started = 1'b0;
        if (filled_count < tile_count) begin
          fill_wait = tile_fill_gap[filled_count];
        end
      end
    end
  end

  // row buffer: four rolling rows, data three cycles after the request
  logic [63:0] rb_mem [2][64];
  logic        rb_req_q;
  logic        rb_lane_q;
  logic [5:0]  rb_addr_q;
  logic        rb_data_pending;
  logic [63:0] rb_data_q;

  always @(posedge clk) begin
    rb_req_q        <= rb_rd_valid;
    rb_lane_q       <= rb_rd_lane;
    rb_addr_q       <= rb_rd_addr;
    rb_data_pending <= rb_req_q;
    if (rb_req_q) begin
      rb_data_q <= rb_mem[rb_lane_q][rb_addr_q];
    end
    if (rb_data_pending) begin
      rb_rd_data <= rb_data_q;
    end
  end

  // rasterizer: write row g once row g - 4 has been read, then mark it done after a delay
  int ras_job;
  int ras_row;
  int ras_global;
  int ras_wait;
  bit ras_pending;

  function automatic int ras_delay(input int mode);
    case (mode)
      0: return 0;
      1: return random_below(24);
      default: return (random_below(8) == 0) ? random_below(600) : random_below(60);
    endcase
  endfunction

  always @(posedge clk) begin
    int          slot;
    int          cols;
    logic [63:0] word;
    if (!reset && ras_job < job_count) begin
      if (ras_pending) begin
        if (ras_wait > 0) begin
          ras_wait--;
        end else begin
          ras_done_row <= 16'(ras_global + 1);
          ras_pending = 1'b0;
          ras_global++;
          ras_row++;
          if (ras_row == tile_rows[ras_job / 3]) begin
            ras_row = 0;
            ras_job++;
          end
        end
      end else if (ras_job / 3 < filled_count && $signed(16'(ras_global) - rf_read_row) <= 3) begin
        slot = ras_job % RING;
        cols = tile_cols[ras_job / 3];
        for (int w = 0; w < 32; w++) begin
          for (int lane = 0; lane < 4; lane++) begin
            word[16*lane +: 16] = 16'(density_ring[slot][ras_row * GRID_COLS + 4 * w + lane]);
          end
          rb_mem[ras_global % 2][{ras_global[1], 5'(w)}] <= word;
        end
        ras_pending = 1'b1;
        ras_wait = ras_delay(tile_ras_mode[ras_job / 3]);
      end
    end
  end

  // updater: release rows behind the written ones, with holds
  int upd_count;
  int upd_freeze;
  int rows_written;
  int ew_job;

  always @(posedge clk) begin
    int target;
    int mode;
    if (!reset) begin
      target = rows_written - 2;
      mode = tile_upd_mode[(ew_job < job_count ? ew_job : job_count - 1) / 3];
      if (upd_freeze > 0) begin
        upd_freeze--;
      end else if (upd_count < target) begin
        case (mode)
          0: upd_count = target;
          1: begin
            if (random_below(4) == 0) begin
              upd_count++;
            end
          end
          default: begin
            if (random_below(400) == 0) begin
              upd_freeze = random_below(2500);
            end else if (random_below(3) == 0) begin
              upd_count++;
            end
          end
        endcase
      end
      upd_release <= 16'(upd_count);
    end
  end

  // checks of the read side and of row starts
  int  read_job;
  int  read_row;
  int  read_word;
  int  rows_read;
  int  begin_job;
  int  begin_row;
  int  rows_begun;
  int  last_begin;
  int  last_period;
  bit  start_due;
  int  row_begin_time [BEGIN_RING];

  always @(posedge clk) begin
    int   g;
    int   x;
    int   tile;
    logic ready;
    if (!reset) begin
      if ($isunknown({row_active, column_active, rb_rd_valid, rf_valid, rf_row_begin, ew_wr_valid,
                      rf_read_row, ew_written})) begin
        fail("unknown control output");
      end

      // rf_read_row counts the rows whose last word was requested in an earlier cycle
      checks++;
      if (rf_read_row != 16'(rows_read)) begin
        fail($sformatf("rf_read_row %0d, expected %0d", rf_read_row, 16'(rows_read)));
      end

      if (rb_rd_valid) begin
        checks++;
        if (read_job >= job_count) begin
          fail("read request after the last job");
        end else begin
          g = job_dbase[read_job] + read_row;
          if ($isunknown({rb_rd_lane, rb_rd_addr}) || rb_rd_lane != g[0] || rb_rd_addr != {g[1], 5'(read_word)}) begin
            fail($sformatf("read lane %0d address %0d, expected row %0d word %0d", rb_rd_lane, rb_rd_addr, g, read_word));
          end
          if ($signed(ras_done_row - 16'(g)) <= 0) begin
            fail($sformatf("density row %0d read before the rasterizer finished it", g));
          end
          read_word++;
          if (read_word == words_of(tile_cols[read_job / 3])) begin
            read_word = 0;
            rows_read++;
            read_row++;
            if (read_row == tile_rows[read_job / 3]) begin
              read_row = 0;
              read_job++;
            end
          end
        end
      end

      // a row begins in exactly the cycle after the one in which it was allowed to start
      checks++;
      if (rf_row_begin != start_due) begin
        fail($sformatf("row_begin %0d, expected %0d (job %0d row %0d)", rf_row_begin, start_due, begin_job, begin_row));
      end

      if (rf_row_begin && begin_job < job_count) begin
        row_begin_time[rows_begun % BEGIN_RING] = cycle;
        if (rows_begun > 0 && cycle - last_begin > last_period) begin
          stalled_rows++;
        end
        rows_begun++;
        last_begin = cycle;
        last_period = period_of(tile_cols[begin_job / 3]);
        begin_row++;
        if (begin_row == tile_rows[begin_job / 3] + H) begin
          begin_row = 0;
          begin_job++;
        end
      end

      // start condition of the next row, as the row filter sees it this cycle
      ready = 1'b0;
      if (begin_job < job_count && (rows_begun == 0 || cycle + 1 >= last_begin + last_period)) begin
        tile = begin_job / 3;
        g = job_dbase[begin_job] + begin_row;
        x = job_ebase[begin_job] + begin_row - H;
        ready = tiles_filled != 4'(tile);
        if (begin_row < tile_rows[tile] && $signed(ras_done_row - 16'(g)) <= 0) begin
          ready = 1'b0;
        end
        if (begin_row >= H && $signed(16'(x) - upd_release) >= 8) begin
          ready = 1'b0;
        end
      end
      start_due = ready;
    end
  end

  // checks of the row filter stream
  int stream_job;
  int stream_row;
  int stream_col;

  always @(posedge clk) begin
    int          slot;
    int          tile;
    logic [15:0] back;
    logic [15:0] mid;
    if (!reset && rf_valid) begin
      checks++;
      if (stream_job >= job_count) begin
        fail("row filter output after the last job");
      end else begin
        slot = stream_job % RING;
        tile = stream_job / 3;
        back = (stream_row < tile_rows[tile]) ? 16'(back_ring[slot][stream_row * GRID_COLS + stream_col]) : 16'd0;
        mid  = (stream_row < tile_rows[tile]) ? 16'(mid_ring[slot][stream_row * GRID_COLS + stream_col]) : 16'd0;
        if ($isunknown({rf_col, rf_row, rf_bank, rf_back, rf_mid})
            || rf_col != 7'(stream_col) || rf_row != 7'(stream_row) || rf_bank != tile[0]) begin
          fail($sformatf("row filter gave column %0d row %0d bank %0d, expected %0d %0d %0d",
                         rf_col, rf_row, rf_bank, stream_col, stream_row, tile % 2));
        end
        if (stream_row >= H && rf_exp_row != 16'(job_ebase[stream_job] + stream_row - H)) begin
          fail($sformatf("row filter exposure row %0d, expected %0d", rf_exp_row,
                         16'(job_ebase[stream_job] + stream_row - H)));
        end
        if (rf_back != back || rf_mid != mid) begin
          fail($sformatf("row filter job %0d row %0d column %0d: back %0d mid %0d, expected %0d %0d",
                         stream_job, stream_row, stream_col, rf_back, rf_mid, back, mid));
        end
        if (back == 16'hffff || mid == 16'hffff) begin
          saturated_rows++;
        end
        stream_col++;
        if (stream_col == tile_cols[tile]) begin
          stream_col = 0;
          stream_row++;
          if (stream_row == tile_rows[tile] + H) begin
            stream_row = 0;
            stream_job++;
          end
        end
      end
    end
  end

  // checks of the exposure writes, their latency and ew_written
  int ew_row;
  int ew_word;
  int last_progress;

  always @(posedge clk) begin
    int          slot;
    int          tile;
    int          cols;
    int          x;
    int          t;
    int          column;
    int          latency;
    int          first_begin;
    int          budget;
    logic [63:0] expected;
    if (!reset) begin
      checks++;
      if (ew_written != 16'(rows_written)) begin
        fail($sformatf("ew_written %0d, expected %0d", ew_written, 16'(rows_written)));
      end

      if (ew_wr_valid) begin
        checks++;
        last_progress = cycle;
        if (ew_job >= job_count) begin
          fail("exposure write after the last job");
        end else begin
          slot = ew_job % RING;
          tile = ew_job / 3;
          cols = tile_cols[tile];
          x = job_ebase[ew_job] + ew_row;
          for (int lane = 0; lane < 4; lane++) begin
            column = 4 * ew_word + lane;
            expected[16*lane +: 16] = (column < cols) ? 16'(exposure_ring[slot][ew_row * GRID_COLS + column]) : 16'd0;
            if (column < cols && exposure_ring[slot][ew_row * GRID_COLS + column] == 65535) begin
              saturated_exposure++;
            end
            if (column < cols && exposure_ring[slot][ew_row * GRID_COLS + column] == 0) begin
              zero_exposure++;
            end
            if (column < cols) begin
              exposure_samples++;
            end
          end
          if ($isunknown({ew_wr_lane, ew_wr_addr, ew_wr_data}) || ew_wr_lane != x[0]
              || ew_wr_addr != {x[2:1], 5'(ew_word)} || ew_wr_data != expected) begin
            fail($sformatf("exposure job %0d row %0d word %0d: lane %0d address %0d data %h, expected %0d %0d %h",
                           ew_job, ew_row, ew_word, ew_wr_lane, ew_wr_addr, ew_wr_data,
                           x % 2, {x[2:1], 5'(ew_word)}, expected));
          end
          if ($signed(16'(x) - upd_release) >= 8) begin
            fail($sformatf("exposure row %0d written while the updater still needs row %0d", x, upd_release));
          end

          // latency from row_begin plus the word's last column
          t = ew_row + H;
          column = (4 * ew_word + 3 < cols) ? 4 * ew_word + 3 : cols - 1;
          latency = cycle - (row_begin_time[(job_row_offset[ew_job] + t) % BEGIN_RING] + column);
          if (latency < latency_min) begin
            latency_min = latency;
          end
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (latency > LATENCY_LIMIT) begin
            fail($sformatf("exposure row %0d word %0d written %0d cycles after its row began", x, ew_word, latency));
          end

          ew_word++;
          if (ew_word == words_of(cols)) begin
            ew_word = 0;
            rows_written++;
            ew_row++;
            if (ew_row == tile_rows[tile]) begin
              if (check_pass_time) begin
                first_begin = row_begin_time[job_row_offset[ew_job] % BEGIN_RING];
                budget = (tile_rows[tile] + H) * period_of(cols) + LATENCY_LIMIT;
                if (ew_job % 3 == 0 && pass_figures < 8) begin
                  $display("pass %0d x %0d: %0d cycles from the first row_begin to the last exposure write, budget %0d",
                           cols, tile_rows[tile], cycle + 1 - first_begin, budget);
                  pass_figures++;
                end
                if (cycle + 1 - first_begin > budget) begin
                  fail($sformatf("pass of job %0d took %0d cycles, budget %0d", ew_job, cycle + 1 - first_begin, budget));
                end
              end
              ew_row = 0;
              if (ew_job % 3 == 2) begin
                tile_done[tile] = 1'b1;
                if (tile_count <= 20 || tile % 50 == 0) begin
                  $display("tile %0d (%0d x %0d) done at cycle %0d", tile, cols, tile_rows[tile], cycle);
                end
              end
              ew_job++;
            end
          end
        end
      end
    end
  end

  // cycle count
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "sizes";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("filters_tb: TAPS %0d, test %s, seed %0d", TAPS, test_name, seed);

    latency_min = 1000;
    latency_max = 0;
    plan_tiles();
    fill_wait = tile_fill_gap[0];
    $display("%0d tiles, %0d jobs", tile_count, job_count);

    repeat (12) @(posedge clk);
    reset <= 1'b0;

    // run until every exposure row is written, or nothing moves for too long
    last_progress = 0;
    while (ew_job < job_count && cycle - last_progress < SILENT_LIMIT) begin
      @(posedge clk);
    end
    if (ew_job < job_count) begin
      fail($sformatf("no exposure write for %0d cycles, job %0d of %0d", SILENT_LIMIT, ew_job, job_count));
    end

    // both units go idle and stay quiet
    repeat (64) @(posedge clk);
    checks++;
    if (row_active || column_active) begin
      fail("a unit is still active after the last job");
    end
    checks++;
    if (rows_read != job_dbase[job_count-1] + tile_rows[tile_count-1]) begin
      fail($sformatf("%0d density rows read, expected %0d", rows_read, job_dbase[job_count-1] + tile_rows[tile_count-1]));
    end

    $display("latency from row_begin plus column to the exposure write: %0d to %0d cycles, limit %0d",
             latency_min, latency_max, LATENCY_LIMIT);
    $display("rows started late by a stall: %0d of %0d", stalled_rows, rows_begun);
    $display("exposure samples %0d: %0d saturated, %0d zero, %0d in range; row-filter samples saturated %0d",
             exposure_samples, saturated_exposure, zero_exposure,
             exposure_samples - saturated_exposure - zero_exposure, saturated_rows);
    $display("%0d cycles", cycle);
    $display("filters: %0d passed, %0d failed", checks - failures, failures);
    if (failures > 0) begin
      $error("filters_tb failed");
    end
    $finish;
  end

endmodule
