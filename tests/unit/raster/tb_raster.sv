// Rasterizer and row buffer unit testbench

module tb_raster;

  import pec_pkg::*;
  import raster_tb_pkg::*;

  logic   clk;
  logic   reset;
  longint cycle;

  // run options
  string  scenario;
  string  fault;
  int     seed;
  int     tiles;
  int     max_latency;
  int     stall_percent;
  int     read_percent;
  bit     paced;
  int     update_percent;
  int     update_lag;
  longint cycle_limit;

  // sequencer and updater models
  int                 filled;
  int                 fill_wait;
  logic [3:0]         tiles_filled;
  tile_params_t [1:0] params;
  int                 upd_job_abs;
  int                 upd_written_abs;
  int                 upd_job_seen;
  int                 upd_written_seen;
  int                 filled_seen;
  logic [7:0]         upd_job;
  logic [12:0]        upd_written;

  // store
  logic               rd_valid;
  logic               rd_ready;
  logic               rd_bank;
  logic [11:0]        rd_seq;
  logic               rsp_valid;
  logic               rsp_ready;
  shot_record_t       rsp_record;
  int                 store_next_job;

  // row buffer
  logic [1:0]         rb_rd_valid;
  logic [1:0]         rb_rd_ready;
  logic [1:0][5:0]    rb_rd_addr;
  logic [1:0][63:0]   rb_rd_data;
  logic [1:0]         rb_wr_valid;
  logic [1:0][5:0]    rb_wr_addr;
  logic [1:0][63:0]   rb_wr_data;
  logic [1:0]         rb_carry_valid;
  logic [1:0][5:0]    rb_carry_addr;
  logic [1:0][10:0]   rb_carry_data;
  logic [1:0][63:0]   dut_rd_data;
  longint             lane_reads = 0;
  logic               corrupt_read;
  logic               rf_rd_valid;
  logic               rf_rd_lane;
  logic [5:0]         rf_rd_addr;
  logic [63:0]        rf_rd_data;
  logic [15:0]        rf_read_row;
  logic [15:0]        dut_read_row;
  int                 rows_read;
  longint             words_checked;
  longint             dummy_reads;
  logic [15:0]        ras_done_row;

  // clock gate
  logic               active;
  logic               gate_enable;
  logic               gate_drop;
  logic               raster_clk;

  // free-running copy
  logic               free_rd_valid;
  logic               free_rd_bank;
  logic [11:0]        free_rd_seq;
  logic               free_rsp_ready;
  logic [1:0]         free_rb_rd_valid;
  logic [1:0][5:0]    free_rb_rd_addr;
  logic [1:0]         free_rb_wr_valid;
  logic [1:0][5:0]    free_rb_wr_addr;
  logic [1:0][63:0]   free_rb_wr_data;
  logic [1:0]         free_rb_carry_valid;
  logic [1:0][5:0]    free_rb_carry_addr;
  logic [1:0][10:0]   free_rb_carry_data;
  logic [15:0]        free_done_row;
  logic               free_active;

  // monitors
  int                 done_abs;
  logic [15:0]        done_last;
  int                 jobs_finished;
  longint             writes = 0;
  longint             forwarded_writes = 0;
  logic [1:0]         last_wr_valid;
  logic [1:0][5:0]    last_wr_addr;
  longint             active_cycles = 0;
  int                 idle_wait = 0;

  // Options and scenario

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "random";
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    tiles          = 8;
    max_latency    = 4;
    stall_percent  = 10;
    read_percent   = 60;
    paced          = 1'b0;
    update_percent = 50;
    update_lag     = 8;
    cycle_limit    = 2_000_000;
    if (scenario == "rate") begin
      max_latency    = 2;
      stall_percent  = 0;
      paced          = 1'b1;
      update_percent = 100;
      update_lag     = 0;
    end
    void'($value$plusargs("tiles=%d", tiles));
    void'($value$plusargs("latency=%d", max_latency));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("read=%d", read_percent));
    void'($value$plusargs("paced=%d", paced));

    if (scenario == "edges") begin
      build_edges();
    end else if (scenario == "random") begin
      build_random(tiles);
    end else if (scenario == "wrap") begin
      build_wrap(tiles);
      cycle_limit = 10_000_000;
    end else if (scenario == "rate") begin
      build_rate();
    end else begin
      $fatal(1, "unknown scenario %s", scenario);
    end

    $display("tb_raster: scenario %s, seed %0d, fault %s, %0d tiles, %0d jobs, %0d records, %0d density rows",
             scenario, seed, fault, tile_cols.size(), job_total(), records.size(), total_rows);
    $display("tb_raster: store latency 1 to %0d, store stall %0d%%, reader %s, updater %0d%% lag %0d",
             max_latency, stall_percent, paced ? "paced at one read in four cycles" : $sformatf("random at %0d%%", read_percent),
             update_percent, update_lag);
  end

  // Clock and reset

  initial begin
    clk = 1'b0;
    forever begin
      #0.5 clk = ~clk;
    end
  end

  // release the reset after ten edges, from a flop so that it never races the clock
  int reset_edges = 0;

  initial begin
    reset = 1'b1;
  end

  always @(posedge clk) begin
    reset_edges++;
    reset <= reset_edges < 10;
  end

  always @(posedge clk) begin
    cycle <= reset ? 0 : cycle + 1;
  end

  // fill a tile once the updater has released its bank

  function automatic tile_params_t tile_params(int tile);
    tile_params_t value;
    value            = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    value.cols_m1    = 7'(tile_cols[tile] - 1);
    value.rows_m1    = 6'(tile_rows[tile] - 1);
    value.shot_count = 13'(job_count[3 * tile]);
    value.discarded  = 1'b0;
    return value;
  endfunction

  always @(posedge clk) begin
    if (reset) begin
      filled       = 0;
      filled_seen  <= 0;
      fill_wait    = random_range(0, 20);
      tiles_filled <= '0;
      params       <= {tile_params_t'(0), tile_params_t'(0)};
    end else if (filled < tile_cols.size() && (filled < 2 || upd_job_seen >= 3 * (filled - 2) + 3)) begin
      if (fill_wait > 0) begin
        fill_wait--;
      end else begin
        params[filled % 2] <= tile_params(filled);
        tiles_filled       <= 4'(filled + 1);
        filled++;
        filled_seen <= filled;
        fill_wait = paced ? 0 : random_range(0, 300);
      end
    end
  end

  // write back records the rasterizer has taken, then move to the next job

  always @(posedge clk) begin
    if (reset) begin
      upd_job_abs     = 0;
      upd_written_abs = 0;
    end else if (upd_job_abs < job_total() && random_range(0, 99) < update_percent) begin
      if (upd_written_abs < job_count[upd_job_abs]) begin
        if (upd_written_abs + update_lag < job_delivered[upd_job_abs]
            || job_delivered[upd_job_abs] == job_count[upd_job_abs]) begin
          upd_written_abs++;
        end
      end else if (job_finish[upd_job_abs] >= 0) begin
        upd_job_abs++;
        upd_written_abs = 0;
      end
    end

    // publish the position after the edge, as the updater's own flops would
    upd_job_seen     <= upd_job_abs;
    upd_written_seen <= upd_written_abs;
    upd_job          <= 8'(upd_job_abs);
    upd_written      <= (fault == "interlock") ? 13'(upd_written_abs + 2) : 13'(upd_written_abs);
  end

  // Units under test

  always @(posedge clk) begin
    gate_drop <= (fault == "active") && random_range(0, 63) == 0;
  end

  assign gate_enable = (active & ~gate_drop) | reset;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (raster_clk)
  );

  // a wrong read count lets the rasterizer run past the row buffer
  assign dut_read_row = (fault == "window") ? rf_read_row + 16'd1 : rf_read_row;

  rasterizer u_dut (
    .clk          (raster_clk),
    .reset        (reset),
    .tiles_filled (tiles_filled),
    .params       (params),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_bank      (rd_bank),
    .rd_seq       (rd_seq),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_record   (rsp_record),
    .upd_job      (upd_job),
    .upd_written  (upd_written),
    .rb_rd_valid  (rb_rd_valid),
    .rb_rd_ready  (rb_rd_ready),
    .rb_rd_addr   (rb_rd_addr),
    .rb_rd_data   (dut_rd_data),
    .rb_wr_valid  (rb_wr_valid),
    .rb_wr_addr   (rb_wr_addr),
    .rb_wr_data   (rb_wr_data),
    .rb_carry_valid (rb_carry_valid),
    .rb_carry_addr  (rb_carry_addr),
    .rb_carry_data  (rb_carry_data),
    .ras_done_row (ras_done_row),
    .rf_read_row  (dut_read_row),
    .active       (active)
  );

  rasterizer u_free (
    .clk          (clk),
    .reset        (reset),
    .tiles_filled (tiles_filled),
    .params       (params),
    .rd_valid     (free_rd_valid),
    .rd_ready     (rd_ready),
    .rd_bank      (free_rd_bank),
    .rd_seq       (free_rd_seq),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (free_rsp_ready),
    .rsp_record   (rsp_record),
    .upd_job      (upd_job),
    .upd_written  (upd_written),
    .rb_rd_valid  (free_rb_rd_valid),
    .rb_rd_ready  (rb_rd_ready),
    .rb_rd_addr   (free_rb_rd_addr),
    .rb_rd_data   (dut_rd_data),
    .rb_wr_valid  (free_rb_wr_valid),
    .rb_wr_addr   (free_rb_wr_addr),
    .rb_wr_data   (free_rb_wr_data),
    .rb_carry_valid (free_rb_carry_valid),
    .rb_carry_addr  (free_rb_carry_addr),
    .rb_carry_data  (free_rb_carry_data),
    .ras_done_row (free_done_row),
    .rf_read_row  (dut_read_row),
    .active       (free_active)
  );

  // a bit flipped in one word read back must show up in the density check
  always @(posedge clk) begin
    if (rb_rd_valid[0] && rb_rd_ready[0]) begin
      lane_reads++;
    end
    corrupt_read <= (fault == "data") && rb_rd_valid[0] && rb_rd_ready[0] && lane_reads == 5;
  end

  assign dut_rd_data[0] = rb_rd_data[0] ^ (corrupt_read ? 64'h8 : 64'h0);
  assign dut_rd_data[1] = rb_rd_data[1];

  row_buffer u_row_buffer (
    .clk          (clk),
    .reset        (reset),
    .ras_rd_valid (rb_rd_valid),
    .ras_rd_ready (rb_rd_ready),
    .ras_rd_addr  (rb_rd_addr),
    .ras_rd_data  (rb_rd_data),
    .ras_wr_valid (rb_wr_valid),
    .ras_wr_addr  (rb_wr_addr),
    .ras_wr_data  (rb_wr_data),
    .ras_carry_valid (rb_carry_valid),
    .ras_carry_addr  (rb_carry_addr),
    .ras_carry_data  (rb_carry_data),
    .rf_rd_valid  (rf_rd_valid),
    .rf_rd_lane   (rf_rd_lane),
    .rf_rd_addr   (rf_rd_addr),
    .rf_rd_data   (rf_rd_data)
  );

  raster_store_model u_store (
    .clk           (clk),
    .reset         (reset),
    .cycle         (cycle),
    .max_latency   (max_latency),
    .stall_percent (stall_percent),
    .filled        (filled_seen),
    .upd_job       (upd_job_seen),
    .upd_written   (upd_written_seen),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_bank       (rd_bank),
    .rd_seq        (rd_seq),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_record    (rsp_record),
    .next_job      (store_next_job)
  );

  raster_reader_model u_reader (
    .clk           (clk),
    .reset         (reset),
    .cycle         (cycle),
    .paced         (paced),
    .read_percent  (read_percent),
    .ras_done_row  (ras_done_row),
    .rf_rd_valid   (rf_rd_valid),
    .rf_rd_lane    (rf_rd_lane),
    .rf_rd_addr    (rf_rd_addr),
    .rf_rd_data    (rf_rd_data),
    .rf_read_row   (rf_read_row),
    .rows_read     (rows_read),
    .words_checked (words_checked),
    .dummy_reads   (dummy_reads)
  );

  // Checks

  // compare the gated rasterizer with the free-running copy, which catches a low active
  always @(posedge clk) begin
    if (!reset) begin
      bit same;
      same = rd_valid === free_rd_valid
          && (!rd_valid || {rd_bank, rd_seq} === {free_rd_bank, free_rd_seq})
          && rsp_ready === free_rsp_ready
          && rb_rd_valid === free_rb_rd_valid
          && rb_wr_valid === free_rb_wr_valid
          && rb_carry_valid === free_rb_carry_valid
          && ras_done_row === free_done_row
          && active === free_active;
      for (int lane = 0; lane < 2; lane++) begin
        if (rb_rd_valid[lane] && rb_rd_addr[lane] !== free_rb_rd_addr[lane]) begin
          same = 1'b0;
        end
        if (rb_wr_valid[lane] && {rb_wr_addr[lane], rb_wr_data[lane]} !== {free_rb_wr_addr[lane], free_rb_wr_data[lane]}) begin
          same = 1'b0;
        end
        if (rb_carry_valid[lane] && {rb_carry_addr[lane], rb_carry_data[lane]} !== {free_rb_carry_addr[lane], free_rb_carry_data[lane]}) begin
          same = 1'b0;
        end
      end
      if (!same) begin
        $display("tb_raster: gated/free rd_valid %b/%b rd_seq %0d/%0d rsp_ready %b/%b rb_rd_valid %b/%b rb_wr_valid %b/%b ras_done_row %0d/%0d active %b/%b",
                 rd_valid, free_rd_valid, rd_seq, free_rd_seq, rsp_ready, free_rsp_ready, rb_rd_valid, free_rb_rd_valid,
                 rb_wr_valid, free_rb_wr_valid, ras_done_row, free_done_row, active, free_active);
        fail($sformatf("cycle %0d: gated rasterizer differs from the free-running copy", cycle));
      end
      if (active) begin
        active_cycles++;
      end
    end
  end

  // check every write against the claimed rows and the tile's columns, and count forwards
  always @(posedge clk) begin
    if (reset) begin
      done_abs      = 0;
      done_last     = '0;
      jobs_finished = 0;
      last_wr_valid = '0;
    end else begin
      int claimed;
      int delta;
      claimed = done_abs + ((fault == "done") ? 1 : 0);
      for (int lane = 0; lane < 2; lane++) begin
        if (rb_wr_valid[lane]) begin
          int offset;
          int row;
          int job;
          offset = (int'({rb_wr_addr[lane][5], 1'(lane)}) - int'(rf_read_row[1:0])) & 3;
          row    = rows_read + offset;
          job    = job_of_row(row);
          if (row < claimed) begin
            fail($sformatf("cycle %0d: write to density row %0d, but rows below %0d are claimed complete",
                           cycle, row, claimed));
          end
          if (job < 0 || 4 * int'(rb_wr_addr[lane][4:0]) >= tile_cols[job_tile[job]]) begin
            fail($sformatf("cycle %0d: write to word %0d of density row %0d, outside the tile",
                           cycle, rb_wr_addr[lane][4:0], row));
          end
          if (last_wr_valid[lane] && last_wr_addr[lane] == rb_wr_addr[lane]) begin
            forwarded_writes++;
          end
          writes++;
        end
      end
      last_wr_valid = rb_wr_valid;
      last_wr_addr  = rb_wr_addr;

      // follow the claimed rows, which never fall
      delta = int'($signed(ras_done_row - done_last));
      if (delta < 0) begin
        fail($sformatf("cycle %0d: ras_done_row fell from %0d to %0d", cycle, done_last, ras_done_row));
      end
      done_abs += delta;
      done_last = ras_done_row;
      if (done_abs > total_rows) begin
        fail($sformatf("cycle %0d: ras_done_row claims %0d rows of %0d", cycle, done_abs, total_rows));
      end

      // report each job as its last row is claimed
      while (jobs_finished < job_total()
             && done_abs >= job_row_base[jobs_finished] + tile_rows[job_tile[jobs_finished]]) begin
        int     job;
        longint spent;
        job = jobs_finished;
        job_finish[job] = cycle;
        spent = cycle - job_start[job];
        if (job_count[job] > 0 && job_shots[job] > 0) begin
          $display("tb_raster: cycle %0d: job %0d (tile %0d pass %0d, %0d x %0d) done, %0d shots in %0d cycles, %.3f shots a cycle",
                   cycle, job, job_tile[job], job_pass[job] + 1, tile_cols[job_tile[job]], tile_rows[job_tile[job]],
                   job_shots[job], spent, real'(job_shots[job]) / real'(spent));
        end else begin
          $display("tb_raster: cycle %0d: job %0d (tile %0d pass %0d) done, no shots to rasterize",
                   cycle, job, job_tile[job], job_pass[job] + 1);
        end
        jobs_finished++;
      end
    end
  end

  // Finish

  task automatic summary();
    $display("tb_raster: %0d cycles, %0d jobs finished, %0d of %0d rows read, %0d words checked, %0d dummy reads",
             cycle, jobs_finished, rows_read, total_rows, words_checked, dummy_reads);
    $display("tb_raster: %0d word writes, %0d back to back on one word, %0d saturating adds in the model, active in %0d cycles",
             writes, forwarded_writes, saturated_adds, active_cycles);
  endtask

  always @(posedge clk) begin
    if (!reset) begin
      if (rows_read == total_rows && store_next_job == job_total() && !rb_wr_valid && !rf_rd_valid) begin
        idle_wait++;
      end else begin
        idle_wait = 0;
      end
      if (idle_wait == 20) begin
        if (active) begin
          fail("rasterizer still active after the last job");
        end
        if (done_abs != total_rows) begin
          fail($sformatf("ras_done_row ends at %0d of %0d rows", done_abs, total_rows));
        end
        summary();
        if (error_count > 0) begin
          $fatal(1, "tb_raster: FAIL, %0d errors", error_count);
        end
        $display("tb_raster: PASS");
        $finish;
      end
      if (cycle >= cycle_limit) begin
        fail($sformatf("timeout: store at job %0d, rows read %0d, ras_done_row %0d, updater at job %0d written %0d",
                       store_next_job, rows_read, done_abs, upd_job_abs, upd_written_abs));
        summary();
        $fatal(1, "tb_raster: FAIL, %0d errors", error_count);
      end
    end
  end

endmodule
