// Intake, sequencer and store test

module tb_shot_path;
  import pec_pkg::*;

  // expect one tile
  class tile_expect;
    logic [6:0]   cols_m1;
    logic [5:0]   rows_m1;
    logic [1:0]   target_sel;
    shot_record_t records [$];
    bit           discarded;
    bit           closed;
    bit           opened;
    coef_set_t    coefs;
  endclass

  logic clk = 1'b0;
  logic reset;

  always #500 clk = ~clk;

  // gate the intake clock
  logic intake_active;
  logic intake_clk;

  clock_gate u_intake_gate (
    .clk         (clk),
    .enable      (intake_active | reset),
    .test_enable (1'b0),
    .gated_clk   (intake_clk)
  );

  logic         shot_in_valid;
  logic         shot_in_ready;
  logic [63:0]  shot_in_data;
  logic         open_allowed;
  logic         fill_bank;
  logic         open_tile;
  logic [6:0]   open_cols_m1;
  logic [5:0]   open_rows_m1;
  logic [1:0]   open_target_sel;
  logic         close_tile;
  logic [12:0]  close_shot_count;
  logic         close_discarded;
  logic         intake_wr_valid;
  logic         intake_wr_ready;
  logic         store_wr_valid;
  logic         store_wr_ready;
  logic         wr_bank;
  logic [11:0]  wr_seq;
  shot_record_t wr_record;
  logic         excluded_event;
  logic         discarded_event;
  logic         protocol_event;
  logic         hold;
  coef_set_t    live_set;
  logic         tile_done;
  logic [3:0]   tiles_filled;
  tile_params_t [1:0] params;
  logic         engine_idle;

  shot_intake u_intake (
    .clk              (intake_clk),
    .reset            (reset),
    .shot_in_valid    (shot_in_valid),
    .shot_in_ready    (shot_in_ready),
    .shot_in_data     (shot_in_data),
    .open_allowed     (open_allowed),
    .fill_bank        (fill_bank),
    .open_tile        (open_tile),
    .open_cols_m1     (open_cols_m1),
    .open_rows_m1     (open_rows_m1),
    .open_target_sel  (open_target_sel),
    .close_tile       (close_tile),
    .close_shot_count (close_shot_count),
    .close_discarded  (close_discarded),
    .wr_valid         (intake_wr_valid),
    .wr_ready         (intake_wr_ready),
    .wr_bank          (wr_bank),
    .wr_seq           (wr_seq),
    .wr_record        (wr_record),
    .excluded_event   (excluded_event),
    .discarded_event  (discarded_event),
    .protocol_event   (protocol_event),
    .active           (intake_active)
  );

  pec_sequencer u_sequencer (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .hold             (hold),
    .live_set         (live_set),
    .open_tile        (open_tile),
    .open_cols_m1     (open_cols_m1),
    .open_rows_m1     (open_rows_m1),
    .open_target_sel  (open_target_sel),
    .close_tile       (close_tile),
    .close_shot_count (close_shot_count),
    .close_discarded  (close_discarded),
    .tile_done        (tile_done),
    .open_allowed     (open_allowed),
    .fill_bank        (fill_bank),
    .tiles_filled     (tiles_filled),
    .params           (params),
    .engine_idle      (engine_idle)
  );

  // stall the write channel
  logic write_pass;

  assign store_wr_valid  = intake_wr_valid & write_pass;
  assign intake_wr_ready = store_wr_ready & write_pass;

  logic         ras_rd_valid;
  logic         ras_rd_ready;
  logic [11:0]  ras_rd_seq;
  logic         ras_rsp_valid;
  logic         ras_rsp_ready;
  shot_record_t ras_rsp_record;
  logic         upd_rd_valid;
  logic         upd_rd_ready;
  logic [11:0]  upd_rd_seq;
  logic         upd_rsp_valid;
  logic         upd_rsp_ready;
  shot_record_t upd_rsp_record;
  logic         upd_wr_valid;
  logic         upd_wr_ready;
  logic [11:0]  upd_wr_seq;
  shot_record_t upd_wr_record;
  logic         job_bank;

  shot_store u_store (
    .clk            (clk),
    .reset          (reset),
    .wr_valid       (store_wr_valid),
    .wr_ready       (store_wr_ready),
    .wr_bank        (wr_bank),
    .wr_seq         (wr_seq),
    .wr_record      (wr_record),
    .upd_wr_valid   (upd_wr_valid),
    .upd_wr_ready   (upd_wr_ready),
    .upd_wr_bank    (job_bank),
    .upd_wr_seq     (upd_wr_seq),
    .upd_wr_record  (upd_wr_record),
    .ras_rd_valid   (ras_rd_valid),
    .ras_rd_ready   (ras_rd_ready),
    .ras_rd_bank    (job_bank),
    .ras_rd_seq     (ras_rd_seq),
    .ras_rsp_valid  (ras_rsp_valid),
    .ras_rsp_ready  (ras_rsp_ready),
    .ras_rsp_record (ras_rsp_record),
    .upd_rd_valid   (upd_rd_valid),
    .upd_rd_ready   (upd_rd_ready),
    .upd_rd_bank    (job_bank),
    .upd_rd_seq     (upd_rd_seq),
    .upd_rsp_valid  (upd_rsp_valid),
    .upd_rsp_ready  (upd_rsp_ready),
    .upd_rsp_record (upd_rsp_record)
  );

  // count checks
  int unsigned failures = 0;
  int unsigned checks   = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 40) begin
        $display("FAIL %0t: %s", $time, message);
      end
    end
  endtask

  // model the intake word by word
  logic [63:0] send_queue [$];
  tile_expect  tiles [$];
  tile_expect  model_tile;
  bit          model_in_tile;
  int unsigned model_count;
  logic [5:0]  model_last_row;
  int unsigned model_excluded;
  int unsigned model_discarded;
  int unsigned model_protocol;

  function automatic void model_word(input logic [63:0] word);
    unique case (word[63:62])
      WORD_IDLE: begin
      end
      WORD_HEADER: begin
        if (model_in_tile) begin
          model_protocol++;
        end else begin
          model_tile = new();
          model_tile.cols_m1    = word[6:0];
          model_tile.rows_m1    = word[13:8];
          model_tile.target_sel = word[17:16];
          model_tile.discarded  = 1'b0;
          model_tile.closed     = 1'b0;
          model_tile.opened     = 1'b0;
          tiles.push_back(model_tile);
          model_in_tile  = 1'b1;
          model_count    = 0;
          model_last_row = '0;
        end
      end
      WORD_SHOT: begin
        if (!model_in_tile) begin
          model_protocol++;
        end else if (model_count >= MAX_SHOTS) begin
          model_discarded++;
          model_tile.discarded = 1'b1;
        end else begin
          shot_record_t record;
          logic [6:0]   grid_col;
          logic [5:0]   grid_row;
          grid_col        = word[10:4];
          grid_row        = word[25:20];
          record.x        = word[10:0];
          record.y        = word[25:16];
          record.w_m1     = word[35:32];
          record.h_m1     = word[39:36];
          record.dose     = {word[55:48], 1'b0};
          record.excluded = grid_col > model_tile.cols_m1
                          || grid_row > model_tile.rows_m1
                          || grid_row < model_last_row;
          if (record.excluded) begin
            model_excluded++;
          end else begin
            model_last_row = grid_row;
          end
          model_tile.records.push_back(record);
          model_count++;
        end
      end
      WORD_END: begin
        if (!model_in_tile) begin
          model_protocol++;
        end else begin
          model_tile.closed = 1'b1;
          model_in_tile     = 1'b0;
        end
      end
    endcase
  endfunction

  function automatic void send(input logic [63:0] word);
    send_queue.push_back(word);
    model_word(word);
  endfunction

  // build words with random ignored bits
  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic void send_header(input int cols, input int rows, input int target_sel);
    logic [63:0] word;
    word        = random_word();
    word[63:62] = WORD_HEADER;
    word[6:0]   = 7'(cols - 1);
    word[13:8]  = 6'(rows - 1);
    word[17:16] = 2'(target_sel);
    send(word);
  endfunction

  function automatic void send_shot(input int col, input int row);
    logic [63:0] word;
    word        = random_word();
    word[63:62] = WORD_SHOT;
    word[10:4]  = 7'(col);
    word[25:20] = 6'(row);
    send(word);
  endfunction

  function automatic void send_end();
    logic [63:0] word;
    word        = random_word();
    word[63:62] = WORD_END;
    send(word);
  endfunction

  function automatic void send_idle();
    logic [63:0] word;
    word        = random_word();
    word[63:62] = WORD_IDLE;
    send(word);
  endfunction

  // send a mostly ordered tile
  function automatic void send_random_tile(input int shots, input int odd_percent);
    int cols;
    int rows;
    int row;
    cols = $urandom_range(128, 1);
    rows = $urandom_range(64, 1);
    send_header(cols, rows, $urandom_range(3));
    row = 0;
    for (int s = 0; s < shots; s++) begin
      if ($urandom_range(99) < 3) begin
        send_idle();
      end
      if ($urandom_range(99) < odd_percent) begin
        send_shot($urandom_range(127), $urandom_range(63));
      end else begin
        if (row < rows - 1 && $urandom_range(99) < 10) begin
          row++;
        end
        send_shot($urandom_range(cols - 1), row);
      end
    end
    send_end();
  endfunction

  // drive the stream
  int unsigned send_percent;
  bit          shot_sent;

  always @(negedge clk) begin
    if (reset) begin
      shot_in_valid <= 1'b0;
    end else if (!shot_in_valid || shot_sent) begin
      if (send_queue.size() > 0 && $urandom_range(99) < send_percent) begin
        shot_in_valid <= 1'b1;
        shot_in_data  <= send_queue.pop_front();
      end else begin
        shot_in_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    shot_sent <= !reset && shot_in_valid && shot_in_ready;
  end

  // pick write stalls
  int unsigned write_percent;

  always @(negedge clk) begin
    write_pass <= $urandom_range(99) < write_percent;
  end

  // change the live set at edges
  int unsigned set_change_percent;

  function automatic coef_set_t random_set();
    logic [$bits(coef_set_t)-1:0] bits;
    for (int i = 0; i < $bits(coef_set_t); i += 32) begin
      bits = {bits, $urandom};
    end
    return coef_set_t'(bits);
  endfunction

  always @(posedge clk) begin
    if (reset) begin
      live_set <= random_set();
    end else if ($urandom_range(99) < set_change_percent || (open_tile && $urandom_range(1) == 1)) begin
      live_set <= random_set();
    end
  end

  // follow each tile
  int unsigned opened;
  int unsigned closed;
  int unsigned released;
  int unsigned tile_writes;
  int unsigned seen_excluded;
  int unsigned seen_discarded;
  int unsigned seen_protocol;
  int unsigned longest_ready_low;
  int unsigned ready_low;

  function automatic tile_params_t expected_params(input tile_expect tile, input bit with_close);
    tile_params_t expect_value;
    expect_value.back_coef      = tile.coefs.back_coef;
    expect_value.mid_coef       = tile.coefs.mid_coef;
    expect_value.back_weight    = tile.coefs.back_weight;
    expect_value.mid_weight     = tile.coefs.mid_weight;
    expect_value.forward_weight = tile.coefs.forward_weight;
    expect_value.dose_min       = tile.coefs.dose_min;
    expect_value.dose_max       = tile.coefs.dose_max;
    expect_value.target         = tile.coefs.target[tile.target_sel];
    expect_value.cols_m1        = tile.cols_m1;
    expect_value.rows_m1        = tile.rows_m1;
    expect_value.shot_count     = with_close ? 13'(tile.records.size()) : '0;
    expect_value.discarded      = with_close ? tile.discarded : 1'b0;
    return expect_value;
  endfunction

  always @(posedge clk) begin
    if (reset) begin
      opened         <= 0;
      closed         <= 0;
      tile_writes    <= 0;
      seen_excluded  <= 0;
      seen_discarded <= 0;
      seen_protocol  <= 0;
      ready_low      <= 0;
    end else begin
      if (excluded_event) seen_excluded <= seen_excluded + 1;
      if (discarded_event) seen_discarded <= seen_discarded + 1;
      if (protocol_event) seen_protocol <= seen_protocol + 1;

      // check accepted headers
      if (open_tile) begin
        check(!hold, "header accepted while hold is set");
        check(opened - released < 2, "header accepted with both banks in use");
        check(fill_bank == opened[0], "fill bank is not the tile's bank");
        check(opened < tiles.size(), "header accepted that the model did not open");
        if (opened < tiles.size()) begin
          check(open_cols_m1 == tiles[opened].cols_m1 && open_rows_m1 == tiles[opened].rows_m1
                && open_target_sel == tiles[opened].target_sel,
                $sformatf("tile %0d header fields", opened));
          tiles[opened].coefs  = live_set;
          tiles[opened].opened = 1'b1;
        end
        opened <= opened + 1;
      end

      // check store writes
      if (store_wr_valid && store_wr_ready) begin
        check(opened == closed + 1, "store write outside an open tile");
        check(wr_bank == closed[0], "store write to another bank");
        check(wr_seq == 12'(tile_writes), $sformatf("store write seq %0d, expected %0d", wr_seq, tile_writes));
        if (closed < tiles.size() && tile_writes < tiles[closed].records.size()) begin
          check(wr_record == tiles[closed].records[tile_writes],
                $sformatf("tile %0d record %0d written as %h, expected %h", closed, tile_writes,
                          wr_record, tiles[closed].records[tile_writes]));
        end
        tile_writes <= tile_writes + 1;
      end

      // check tile ends
      if (close_tile) begin
        check(!(intake_wr_valid && !intake_wr_ready), "tile closed with a write pending");
        if (closed < tiles.size()) begin
          check(tiles[closed].closed, "tile closed that the model keeps open");
          check(close_shot_count == 13'(tiles[closed].records.size()),
                $sformatf("tile %0d closed with %0d shots, expected %0d", closed, close_shot_count,
                          tiles[closed].records.size()));
          check(close_discarded == tiles[closed].discarded, $sformatf("tile %0d discard flag", closed));
          check(tile_writes + ((store_wr_valid && store_wr_ready) ? 1 : 0) == tiles[closed].records.size(),
                $sformatf("tile %0d closed after %0d writes", closed, tile_writes));
        end
        closed      <= closed + 1;
        tile_writes <= 0;
      end

      // check shadow sets in flight
      for (int t = int'(released); t < int'(opened); t++) begin
        if (t < tiles.size()) begin
          check(params[t % 2] == expected_params(tiles[t], t < int'(closed)),
                $sformatf("tile %0d shadow set changed or wrong", t));
        end
      end

      check(tiles_filled == 4'(closed), "tiles_filled differs from the closed tiles");
      check(engine_idle == (opened == released), "engine_idle wrong");
      check(open_allowed == (opened - released < 2 && !hold), "open_allowed wrong");

      if (!shot_in_ready) begin
        ready_low <= ready_low + 1;
        if (ready_low + 1 > longest_ready_low) longest_ready_low = ready_low + 1;
      end else begin
        ready_low <= 0;
      end
    end
  end

  // run passes over filled tiles
  int unsigned consumed;
  bit          job_active;
  int unsigned job_tile;
  int unsigned job_shots;
  int unsigned job_passes;
  int unsigned ras_pass;
  int unsigned ras_next;
  int unsigned upd_pass;
  int unsigned upd_next;
  int unsigned ras_answers;
  int unsigned upd_answers;
  int unsigned written [4];
  int unsigned writes_total;
  int unsigned release_wait;
  bit          consumer_pause;
  int unsigned read_percent;
  int unsigned answer_percent;

  typedef struct {
    int unsigned  pass;
    int unsigned  seq;
    shot_record_t record;
  } store_read_t;

  shot_record_t store_model [2][4096];
  store_read_t  ras_expect [$];
  store_read_t  upd_expect [$];
  store_read_t  write_queue [$];
  bit           ras_sent;
  bit           upd_sent;
  bit           upd_wr_sent;

  // wait for the previous pass
  function automatic bit may_read(input int unsigned pass, input int unsigned seq);
    return pass == 1 || written[pass - 1] > seq;
  endfunction

  // keep the updater behind
  function automatic bit updater_behind(input int unsigned pass, input int unsigned seq);
    return ras_pass > pass || (ras_pass == pass && ras_next > seq);
  endfunction

  // drive reads and write-backs
  always @(negedge clk) begin
    if (reset || !job_active) begin
      ras_rd_valid  <= 1'b0;
      upd_rd_valid  <= 1'b0;
      upd_wr_valid  <= 1'b0;
      ras_rsp_ready <= 1'b0;
      upd_rsp_ready <= 1'b0;
    end else begin
      if (!ras_rd_valid || ras_sent) begin
        ras_rd_valid <= job_shots > 0 && ras_pass <= job_passes && may_read(ras_pass, ras_next)
                        && $urandom_range(99) < read_percent;
        ras_rd_seq   <= 12'(ras_next);
      end
      if (!upd_rd_valid || upd_sent) begin
        upd_rd_valid <= job_shots > 0 && upd_pass <= job_passes && may_read(upd_pass, upd_next)
                        && updater_behind(upd_pass, upd_next) && $urandom_range(99) < read_percent;
        upd_rd_seq   <= 12'(upd_next);
      end
      if (!upd_wr_valid || upd_wr_sent) begin
        if (write_queue.size() > 0 && $urandom_range(99) < read_percent) begin
          upd_wr_valid  <= 1'b1;
          upd_wr_seq    <= 12'(write_queue[0].seq);
          upd_wr_record <= write_queue[0].record;
        end else begin
          upd_wr_valid <= 1'b0;
        end
      end
      ras_rsp_ready <= $urandom_range(99) < answer_percent;
      upd_rsp_ready <= $urandom_range(99) < answer_percent;
    end
  end

  // check accesses and responses
  always @(posedge clk) begin
    if (reset) begin
      ras_sent    <= 1'b0;
      upd_sent    <= 1'b0;
      upd_wr_sent <= 1'b0;
      job_active  <= 1'b0;
      consumed    <= 0;
      released    <= 0;
      tile_done   <= 1'b0;
      ras_expect.delete();
      upd_expect.delete();
      write_queue.delete();
    end else begin
      // start and release jobs
      tile_done <= 1'b0;
      if (tile_done) begin
        released <= released + 1;
      end
      if (!job_active && consumed < closed && !consumer_pause && !tile_done) begin
        job_active   <= 1'b1;
        job_tile     <= consumed;
        job_bank     <= consumed[0];
        job_shots    <= (consumed < tiles.size()) ? tiles[consumed].records.size() : 0;
        job_passes   <= $urandom_range(3, 1);
        ras_pass     <= 1;
        ras_next     <= 0;
        upd_pass     <= 1;
        upd_next     <= 0;
        ras_answers  <= 0;
        upd_answers  <= 0;
        written      <= '{default: 0};
        writes_total <= 0;
        release_wait <= $urandom_range(40);
      end else if (job_active && ras_answers == job_shots * job_passes
                   && upd_answers == job_shots * job_passes
                   && writes_total == job_shots * (job_passes - 1)) begin
        if (consumer_pause) begin
          release_wait <= release_wait;
        end else if (release_wait > 0) begin
          release_wait <= release_wait - 1;
        end else begin
          job_active <= 1'b0;
          tile_done  <= 1'b1;
          consumed   <= consumed + 1;
        end
      end

      ras_sent    <= ras_rd_valid && ras_rd_ready;
      upd_sent    <= upd_rd_valid && upd_rd_ready;
      upd_wr_sent <= upd_wr_valid && upd_wr_ready;

      if (ras_rd_valid && ras_rd_ready) begin
        store_read_t access;
        access.pass   = ras_pass;
        access.seq    = ras_next;
        access.record = store_model[job_bank][ras_next];
        ras_expect.push_back(access);
        if (ras_next + 1 == job_shots) begin
          ras_pass <= ras_pass + 1;
          ras_next <= 0;
        end else begin
          ras_next <= ras_next + 1;
        end
      end

      if (upd_rd_valid && upd_rd_ready) begin
        store_read_t access;
        access.pass   = upd_pass;
        access.seq    = upd_next;
        access.record = store_model[job_bank][upd_next];
        upd_expect.push_back(access);
        if (upd_next + 1 == job_shots) begin
          upd_pass <= upd_pass + 1;
          upd_next <= 0;
        end else begin
          upd_next <= upd_next + 1;
        end
      end

      if (store_wr_valid && store_wr_ready) begin
        store_model[wr_bank][wr_seq] = wr_record;
      end

      if (upd_wr_valid && upd_wr_ready) begin
        store_model[job_bank][upd_wr_seq] = upd_wr_record;
        written[write_queue[0].pass] <= written[write_queue[0].pass] + 1;
        writes_total <= writes_total + 1;
        void'(write_queue.pop_front());
      end

      if (ras_rsp_valid && ras_rsp_ready) begin
        check(ras_expect.size() > 0, "rasterizer response without a request");
        if (ras_expect.size() > 0) begin
          check(ras_rsp_record == ras_expect[0].record,
                $sformatf("tile %0d pass %0d rasterizer seq %0d read %h, expected %h", job_tile,
                          ras_expect[0].pass, ras_expect[0].seq, ras_rsp_record, ras_expect[0].record));
          if (ras_expect[0].pass == 1 && job_tile < tiles.size()) begin
            check(ras_rsp_record == tiles[job_tile].records[ras_expect[0].seq],
                  $sformatf("tile %0d seq %0d stored as %h, expected %h", job_tile, ras_expect[0].seq,
                            ras_rsp_record, tiles[job_tile].records[ras_expect[0].seq]));
          end
          void'(ras_expect.pop_front());
        end
        ras_answers <= ras_answers + 1;
      end

      if (upd_rsp_valid && upd_rsp_ready) begin
        check(upd_expect.size() > 0, "updater response without a request");
        if (upd_expect.size() > 0) begin
          check(upd_rsp_record == upd_expect[0].record,
                $sformatf("tile %0d pass %0d updater seq %0d read %h, expected %h", job_tile,
                          upd_expect[0].pass, upd_expect[0].seq, upd_rsp_record, upd_expect[0].record));
          if (upd_expect[0].pass < job_passes) begin
            store_read_t update;
            update             = upd_expect[0];
            update.record      = upd_rsp_record;
            update.record.dose = 9'($urandom);
            write_queue.push_back(update);
          end
          void'(upd_expect.pop_front());
        end
        upd_answers <= upd_answers + 1;
      end
    end
  end

  // reset for 8 cycles and restart the model
  task automatic assert_reset();
    @(negedge clk);
    reset = 1'b1;
    repeat (8) @(negedge clk);
    send_queue.delete();
    tiles.delete();
    model_in_tile   = 1'b0;
    model_excluded  = 0;
    model_discarded = 0;
    model_protocol  = 0;
  endtask

  // Release just after an edge, so that the next edge is the first out of reset.
  task automatic release_reset();
    @(posedge clk);
    #1;
    reset = 1'b0;
  endtask

  task automatic wait_quiet(input string name, input int unsigned limit);
    int unsigned cycles;
    cycles = 0;
    while ((send_queue.size() > 0 || shot_in_valid || released < opened || !engine_idle
            || opened < tiles.size()) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    repeat (4) @(posedge clk);
    check(cycles < limit, $sformatf("%s did not finish in %0d cycles", name, limit));
    check(opened == tiles.size(), $sformatf("%s opened %0d tiles, model %0d", name, opened, tiles.size()));
    check(seen_excluded == model_excluded, $sformatf("%s excluded %0d, model %0d", name, seen_excluded, model_excluded));
    check(seen_discarded == model_discarded, $sformatf("%s discarded %0d, model %0d", name, seen_discarded, model_discarded));
    check(seen_protocol == model_protocol, $sformatf("%s protocol %0d, model %0d", name, seen_protocol, model_protocol));
  endtask

  int unsigned scenarios_passed = 0;
  int unsigned scenarios_failed = 0;
  int unsigned scenario_start;

  task automatic begin_scenario(input string name);
    scenario_start = failures;
    $display("scenario %s", name);
  endtask

  task automatic end_scenario(input string name);
    if (failures == scenario_start) begin
      scenarios_passed++;
      $display("scenario %s passed (%0d tiles, %0d excluded, %0d discarded, %0d protocol)", name, opened,
               seen_excluded, seen_discarded, seen_protocol);
    end else begin
      scenarios_failed++;
      $display("scenario %s FAILED with %0d failures", name, failures - scenario_start);
    end
  endtask

  task automatic traffic_defaults();
    send_percent       = 100;
    write_percent      = 100;
    read_percent       = 100;
    answer_percent     = 100;
    set_change_percent = 1;
    consumer_pause     = 1'b0;
    hold               = 1'b0;
  endtask

  initial begin
    int unsigned start_cycle;
    int unsigned opened_before;
    int unsigned first_tile;

    $display("intake, sequencer and store test");
    traffic_defaults();
    reset         = 1'b1;
    shot_in_valid = 1'b0;
    upd_wr_valid  = 1'b0;
    ras_rd_valid  = 1'b0;
    upd_rd_valid  = 1'b0;
    assert_reset();
    release_reset();

    // send small tiles
    begin_scenario("basic");
    send_percent   = 70;
    read_percent   = 80;
    answer_percent = 80;
    send_header(128, 64, 0);
    send_end();
    send_header(1, 1, 1);
    send_shot(0, 0);
    send_end();
    for (int t = 0; t < 6; t++) begin
      send_random_tile($urandom_range(40), 0);
      send_idle();
    end
    wait_quiet("basic", 20000);
    end_scenario("basic");

    // exclude shots
    begin_scenario("exclusion");
    traffic_defaults();
    first_tile = tiles.size();
    send_header(128, 64, 2);
    send_shot(3, 5);
    send_shot(3, 30);
    send_shot(3, 6);
    send_shot(3, 7);
    send_shot(3, 30);
    send_shot(3, 31);
    send_end();
    send_header(100, 40, 3);
    send_shot(10, 20);
    send_shot(10, 60);
    send_shot(10, 31);
    send_shot(100, 31);
    send_shot(99, 31);
    send_shot(127, 63);
    send_shot(0, 39);
    send_shot(0, 40);
    send_end();
    send_header(16, 8, 1);
    send_shot(16, 0);
    send_shot(15, 7);
    send_shot(0, 6);
    send_end();
    wait_quiet("exclusion", 5000);
    check(tiles[first_tile].records[2].excluded && tiles[first_tile].records[3].excluded
          && !tiles[first_tile].records[4].excluded && !tiles[first_tile].records[5].excluded,
          "model: rows 5, 30, 6, 7 pattern");
    check(tiles[first_tile + 1].records[1].excluded && !tiles[first_tile + 1].records[2].excluded,
          "model: row 60 then row 31");
    end_scenario("exclusion");

    // break the tile protocol
    begin_scenario("protocol");
    send_shot(1, 1);
    send_end();
    send_idle();
    send_header(8, 8, 0);
    send_shot(1, 1);
    send_header(4, 4, 1);
    send_shot(2, 2);
    send_end();
    send_end();
    send_shot(3, 3);
    send_idle();
    send_header(2, 2, 0);
    send_end();
    send_end();
    wait_quiet("protocol", 5000);
    end_scenario("protocol");

    // fill to and past 4096
    begin_scenario("counts");
    first_tile     = tiles.size();
    send_percent   = 50;
    read_percent   = 90;
    answer_percent = 90;
    send_random_tile(0, 5);
    send_random_tile(1, 5);
    send_random_tile(4096, 5);
    send_random_tile(4097, 5);
    send_random_tile(4200, 5);
    wait_quiet("counts", 200000);
    check(tiles[first_tile].records.size() == 0 && tiles[first_tile + 1].records.size() == 1,
          "model: empty and single-shot tiles");
    check(tiles[first_tile + 2].records.size() == 4096 && !tiles[first_tile + 2].discarded, "model: 4096-shot tile");
    check(tiles[first_tile + 3].records.size() == 4096 && tiles[first_tile + 3].discarded, "model: 4097-shot tile");
    check(tiles[first_tile + 4].records.size() == 4096 && tiles[first_tile + 4].discarded, "model: 4200-shot tile");
    end_scenario("counts");

    // hold the next header
    begin_scenario("hold");
    traffic_defaults();
    @(negedge clk);
    hold = 1'b1;
    opened_before = opened;
    send_random_tile(10, 0);
    send_random_tile(10, 0);
    repeat (300) @(posedge clk);
    check(opened == opened_before, "header taken while hold was set");
    check(!shot_in_ready, "input still ready behind a held header");
    @(negedge clk);
    hold = 1'b0;
    wait_quiet("hold", 5000);
    end_scenario("hold");

    // fill both banks
    begin_scenario("two banks");
    traffic_defaults();
    @(negedge clk);
    consumer_pause = 1'b1;
    opened_before  = opened;
    send_random_tile(30, 5);
    send_random_tile(30, 5);
    send_random_tile(30, 5);
    start_cycle = 0;
    while (closed < opened_before + 2 && start_cycle < 2000) begin
      @(posedge clk);
      start_cycle++;
    end
    repeat (300) @(posedge clk);
    check(closed == opened_before + 2 && opened == opened_before + 2, "two tiles not filled while held");
    check(!open_allowed, "open allowed with both banks in use");
    check(!shot_in_ready, "input still ready behind the third header");
    @(negedge clk);
    consumer_pause = 1'b0;
    wait_quiet("two banks", 10000);
    end_scenario("two banks");

    // stall every channel
    begin_scenario("stalls");
    send_percent   = 60;
    write_percent  = 40;
    read_percent   = 50;
    answer_percent = 30;
    set_change_percent = 10;
    for (int t = 0; t < 8; t++) begin
      send_random_tile($urandom_range(300), 10);
    end
    wait_quiet("stalls", 100000);
    end_scenario("stalls");

    // reset in mid-traffic
    begin_scenario("reset");
    traffic_defaults();
    send_random_tile(500, 5);
    send_random_tile(500, 5);
    send_random_tile(500, 5);
    repeat ($urandom_range(1200, 300)) @(posedge clk);
    $display("reset with %0d tiles opened and %0d released", opened, released);
    assert_reset();
    send_random_tile(20, 5);
    send_random_tile(0, 0);
    send_random_tile(20, 5);
    release_reset();
    @(posedge clk);
    check(shot_in_valid && shot_in_ready, "first word after reset not taken in the first cycle");
    check(engine_idle && tiles_filled == 0 && !intake_wr_valid, "state after reset");
    wait_quiet("reset", 10000);
    end_scenario("reset");

    // run random tiles
    begin_scenario("random");
    send_percent   = 90;
    read_percent   = 90;
    answer_percent = 90;
    write_percent  = 90;
    set_change_percent = 5;
    for (int t = 0; t < 30; t++) begin
      if ($urandom_range(9) == 0) begin
        send_shot($urandom_range(127), $urandom_range(63));
      end
      if ($urandom_range(9) == 0) begin
        send_end();
      end
      send_random_tile($urandom_range(600), 8);
    end
    wait_quiet("random", 400000);
    end_scenario("random");

    $display("longest stretch with shot_in_ready low: %0d cycles", longest_ready_low);
    $display("%0d checks", checks);
    $display("shot_path: %0d passed, %0d failed", scenarios_passed, scenarios_failed);
    if (failures != 0) begin
      $fatal(1, "intake, sequencer and store test failed");
    end
    $finish;
  end

endmodule
