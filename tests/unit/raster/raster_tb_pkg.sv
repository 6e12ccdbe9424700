// Rasterizer testbench scenarios

package raster_tb_pkg;

  import pec_pkg::*;

  // tiles
  int tile_cols [$];
  int tile_rows [$];

  // jobs, three a tile
  int job_tile [$];
  int job_pass [$];
  int job_first [$];
  int job_count [$];
  int job_shots [$];
  int job_row_base [$];
  int job_density [$];
  int job_delivered [$];
  longint job_start [$];
  longint job_finish [$];

  // records of every job, back to back, and the expected density of every job
  shot_record_t records [$];
  int unsigned  golden [$];

  // tile under construction
  int           build_cols;
  int           build_rows;
  shot_record_t build_shots [$];
  int           total_rows = 0;
  int           saturated_adds = 0;

  // errors
  int error_count = 0;
  int error_shown = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_shown < 12) begin
      error_shown++;
      $error("%s", message);
    end
    if (error_count == 1000) begin
      $fatal(1, "tb_raster: FAIL, stopped after %0d errors", error_count);
    end
  endfunction

  function automatic int random_range(int low, int high);
    return int'($urandom_range(high, low));
  endfunction

  // Tile construction

  function automatic void begin_tile(int cols, int rows);
    build_cols = cols;
    build_rows = rows;
    build_shots.delete();
  endfunction

  // add a shot with x and y in sixteenths and width and height in sixteenths (1 to 16)
  function automatic void add_shot(int x, int y, int width, int height, int dose, bit excluded = 1'b0);
    shot_record_t shot;
    shot.x        = 11'(x);
    shot.y        = 10'(y);
    shot.w_m1     = 4'(width - 1);
    shot.h_m1     = 4'(height - 1);
    shot.dose     = 9'(dose);
    shot.excluded = excluded;
    build_shots.push_back(shot);
  endfunction

  function automatic void add_random_shot(int row);
    add_shot(random_range(0, build_cols * 16 - 1), row * 16 + random_range(0, 15),
             random_range(1, 16), random_range(1, 16), random_range(0, 511));
  endfunction

  // add an excluded shot with fields that would hit the tile if it were rasterized
  function automatic void add_excluded_shot();
    add_shot(random_range(0, 2047), random_range(0, 1023), random_range(1, 16),
             random_range(1, 16), random_range(0, 511), 1'b1);
  endfunction

  // add a run of shots inside one word of a row
  function automatic void add_word_run(int row, int length);
    int word;
    word = random_range(0, (build_cols - 1) / 4);
    for (int i = 0; i < length; i++) begin
      int col;
      col = word * 4 + random_range(0, 3);
      if (col >= build_cols) begin
        col = build_cols - 1;
      end
      add_shot(col * 16 + random_range(0, 15), row * 16 + random_range(0, 15),
               random_range(1, 16), random_range(1, 16), random_range(0, 511));
    end
  endfunction

  // Golden density

  function automatic void add_sample(int base, int cols, int row, int col, int value);
    int unsigned sum;
    sum = golden[base + row * cols + col] + int'(value);
    if (sum > 65535) begin
      sum = 65535;
      saturated_adds++;
    end
    golden[base + row * cols + col] = sum;
  endfunction

  function automatic void rasterize(int base, int cols, int rows, shot_record_t shot);
    int col_of   [2];
    int width_of [2];
    int row_of   [2];
    int height_of[2];
    int fx;
    int fy;
    int w;
    int h;
    fx = int'(shot.x[3:0]);
    fy = int'(shot.y[3:0]);
    w  = int'(shot.w_m1) + 1;
    h  = int'(shot.h_m1) + 1;
    col_of[0] = int'(shot.x[10:4]);
    col_of[1] = col_of[0] + 1;
    row_of[0] = int'(shot.y[9:4]);
    row_of[1] = row_of[0] + 1;
    if (fx + w <= 16) begin
      width_of[0] = w;
      width_of[1] = 0;
    end else begin
      width_of[0] = 16 - fx;
      width_of[1] = fx + w - 16;
    end
    if (fy + h <= 16) begin
      height_of[0] = h;
      height_of[1] = 0;
    end else begin
      height_of[0] = 16 - fy;
      height_of[1] = fy + h - 16;
    end
    for (int j = 0; j < 2; j++) begin
      for (int i = 0; i < 2; i++) begin
        if (width_of[i] > 0 && height_of[j] > 0 && col_of[i] < cols && row_of[j] < rows) begin
          add_sample(base, cols, row_of[j], col_of[i], int'(shot.dose) * width_of[i] * height_of[j] / 64);
        end
      end
    end
  endfunction

  // close the tile as three jobs, with new doses for the second and third passes
  function automatic void end_tile();
    int tile;
    tile = tile_cols.size();
    tile_cols.push_back(build_cols);
    tile_rows.push_back(build_rows);
    for (int pass = 0; pass < 3; pass++) begin
      int base;
      int shots;
      base = golden.size();
      shots = 0;
      job_tile.push_back(tile);
      job_pass.push_back(pass);
      job_first.push_back(records.size());
      job_count.push_back(build_shots.size());
      job_row_base.push_back(total_rows);
      job_density.push_back(base);
      job_delivered.push_back(0);
      job_start.push_back(-1);
      job_finish.push_back(-1);
      total_rows += build_rows;
      for (int i = 0; i < build_cols * build_rows; i++) begin
        golden.push_back(0);
      end
      foreach (build_shots[s]) begin
        shot_record_t shot;
        shot = build_shots[s];
        if (pass > 0) begin
          shot.dose = 9'($urandom_range(511, 0));
        end
        records.push_back(shot);
        if (!shot.excluded) begin
          shots++;
          rasterize(base, build_cols, build_rows, shot);
        end
      end
      job_shots.push_back(shots);
    end
  endfunction

  function automatic int job_total();
    return job_tile.size();
  endfunction

  function automatic int unsigned expected_sample(int job, int row, int col);
    if (col >= tile_cols[job_tile[job]]) begin
      return 0;
    end
    return golden[job_density[job] + row * tile_cols[job_tile[job]] + col];
  endfunction

  // find the job that holds an absolute density row
  function automatic int job_of_row(int row);
    for (int j = 0; j < job_total(); j++) begin
      if (row >= job_row_base[j] && row < job_row_base[j] + tile_rows[job_tile[j]]) begin
        return j;
      end
    end
    return -1;
  endfunction

  // Scenarios

  // directed shots at the tile and word edges, forwarding runs and saturation
  function automatic void build_edges();
    begin_tile(128, 64);
    add_shot(127 * 16 + 8, 0, 16, 16, 511);
    add_shot(127 * 16 + 8, 8, 1, 16, 300);
    add_shot(0, 0, 1, 1, 511);
    add_shot(0, 0, 1, 1, 63);
    add_shot(3 * 16 + 8, 16 + 10, 16, 16, 400);
    add_shot(3 * 16 + 15, 16 + 15, 2, 2, 511);
    add_shot(7 * 16 + 12, 16 + 12, 8, 8, 200);
    add_shot(8 * 16, 16 + 12, 16, 8, 200);
    add_excluded_shot();
    for (int i = 0; i < 20; i++) begin
      add_shot(40 * 16 + 4, 2 * 16 + 4, 8, 8, 511 - i);
    end
    for (int i = 0; i < 12; i++) begin
      add_shot((40 + i % 4) * 16 + 9, 2 * 16 + 9, 10, 10, 100 + i);
    end
    for (int i = 0; i < 16; i++) begin
      add_shot((11 + 4 * (i % 2)) * 16 + 8, 3 * 16 + 8, 16, 16, 511);
    end
    for (int i = 0; i < 40; i++) begin
      add_shot(20 * 16, 4 * 16, 16, 16, 511);
    end
    for (int i = 0; i < 140; i++) begin
      add_shot(23 * 16 + 8, 4 * 16 + 8, 16, 16, 511);
      if (i % 37 == 5) begin
        add_excluded_shot();
      end
    end
    add_shot(5 * 16, 5 * 16, 16, 16, 256);
    add_excluded_shot();
    add_shot(9 * 16, 40 * 16 + 3, 16, 16, 256);
    add_shot(9 * 16, 41 * 16 + 15, 16, 16, 256);
    add_shot(127 * 16, 42 * 16 + 15, 16, 16, 511);
    for (int i = 0; i < 8; i++) begin
      add_shot(127 * 16 + 8, 62 * 16 + 8, 16, 16, 511);
    end
    add_shot(0, 63 * 16 + 8, 16, 16, 511);
    add_shot(63 * 16 + 8, 63 * 16 + 8, 16, 16, 511);
    add_shot(127 * 16 + 15, 63 * 16 + 15, 16, 16, 511);
    end_tile();

    // drop spills past column 4 and row 2 of a narrow tile
    begin_tile(5, 3);
    add_shot(4 * 16 + 8, 0, 16, 16, 511);
    add_shot(3 * 16 + 8, 8, 16, 16, 511);
    add_shot(3 * 16 + 8, 8, 16, 16, 511);
    add_shot(0, 1 * 16 + 8, 16, 16, 300);
    add_shot(4 * 16 + 15, 2 * 16 + 15, 16, 16, 511);
    add_excluded_shot();
    end_tile();

    // drop the carry past the last column word of a 100-column tile, then read
    // the same slots at full width
    begin_tile(100, 4);
    for (int row = 0; row < 4; row++) begin
      add_shot(99 * 16 + 8, row * 16 + 8, 16, 16, 511);
      add_shot(95 * 16 + 8, row * 16 + 8, 16, 16, 400);
    end
    end_tile();
    begin_tile(128, 8);
    for (int row = 0; row < 8; row += 2) begin
      add_shot(99 * 16, row * 16, 16, 16, 200);
      add_shot(103 * 16 + 8, row * 16 + 8, 16, 16, 300);
    end
    end_tile();

    // single sample
    begin_tile(1, 1);
    add_shot(8, 8, 16, 16, 511);
    add_shot(0, 0, 16, 16, 511);
    end_tile();

    // empty tile, then a tile of excluded shots
    begin_tile(128, 64);
    end_tile();
    begin_tile(64, 8);
    for (int i = 0; i < 5; i++) begin
      add_excluded_shot();
    end
    end_tile();

    // one row, and one column
    begin_tile(128, 1);
    for (int i = 0; i < 64; i++) begin
      add_random_shot(0);
    end
    end_tile();
    begin_tile(1, 64);
    for (int row = 0; row < 64; row += 3) begin
      add_random_shot(row);
      add_random_shot(row);
    end
    end_tile();
  endfunction

  // random tiles with sorted rows, clusters, same-word runs and excluded shots
  function automatic void build_random(int tiles);
    for (int t = 0; t < tiles; t++) begin
      int cols;
      int rows;
      int budget;
      cols = ($urandom_range(3, 0) == 0) ? 128 : random_range(1, 128);
      rows = ($urandom_range(3, 0) == 0) ? 64 : random_range(1, 64);
      budget = random_range(0, 4096);
      begin_tile(cols, rows);
      for (int row = 0; row < rows && build_shots.size() < budget; row++) begin
        int kind;
        int count;
        kind = random_range(0, 9);
        if (kind == 0) begin
          count = 0;
        end else if (kind < 3) begin
          count = random_range(80, 200);
        end else begin
          count = random_range(1, 2 * budget / rows + 1);
        end
        for (int i = 0; i < count && build_shots.size() < budget; i++) begin
          int pick;
          pick = random_range(0, 19);
          if (pick == 0) begin
            add_excluded_shot();
          end else if (pick < 3) begin
            add_word_run(row, random_range(2, 12));
          end else begin
            add_random_shot(row);
          end
        end
      end
      end_tile();
    end
  endfunction

  // many small tiles, so the job, tile and row counters wrap
  function automatic void build_wrap(int tiles);
    for (int t = 0; t < tiles; t++) begin
      int count;
      begin_tile(random_range(1, 8), 64);
      count = random_range(0, 3);
      for (int i = 0; i < count; i++) begin
        add_random_shot(60 + i);
      end
      end_tile();
    end
  endfunction

  // steady workloads for the shot rate, at 64 shots a row
  function automatic void build_rate();
    begin_tile(64, 64);
    for (int row = 0; row < 64; row++) begin
      for (int i = 0; i < 64; i++) begin
        add_random_shot(row);
      end
    end
    end_tile();
    begin_tile(128, 64);
    for (int row = 0; row < 64; row++) begin
      for (int i = 0; i < 64; i++) begin
        add_random_shot(row);
      end
    end
    end_tile();
    begin_tile(128, 64);
    for (int row = 0; row < 64; row++) begin
      for (int i = 0; i < 64; i++) begin
        add_shot((random_range(0, 30) * 4 + 3) * 16 + 8, row * 16 + random_range(0, 15), 16,
                 random_range(1, 16), random_range(0, 511));
      end
    end
    end_tile();
  endfunction

endpackage
