// Dose updater

module dose_updater
  import pec_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // tiles and their shadow sets
  input  logic [3:0]         tiles_filled,
  input  tile_params_t [1:0] params,

  // exposure window
  input  logic [15:0]        ew_written,
  output logic [15:0]        upd_release,
  output logic [1:0]         ew_rd_valid,
  output logic [1:0][6:0]    ew_rd_addr,
  input  logic [1:0][63:0]   ew_rd_data,

  // shot store reads
  output logic               rd_valid,
  input  logic               rd_ready,
  output logic               rd_bank,
  output logic [11:0]        rd_seq,
  input  logic               rsp_valid,
  output logic               rsp_ready,
  input  shot_record_t       rsp_record,

  // shot store write-back
  output logic               wr_valid,
  input  logic               wr_ready,
  output logic               wr_bank,
  output logic [11:0]        wr_seq,
  output shot_record_t       wr_record,

  // progress for the rasterizer
  output logic [7:0]         upd_job,
  output logic [12:0]        upd_written,

  // dose output
  output logic               out_valid,
  input  logic               out_ready,
  output logic [31:0]        out_word,

  output logic               tile_done,
  output logic               active
);

  localparam int RESULT_SLOTS = 4;

  // where the four samples of a shot sit in the window words
  typedef struct packed {
    logic       lane0;
    logic       lane1;
    logic [1:0] slot0;
    logic [1:0] slot1;
    logic       straddle;
  } sample_select_t;

  function automatic logic [15:0] sample_of(input logic [63:0] word, input logic [1:0] slot);
    return word[16*slot +: 16];
  endfunction

  // carry-save compressors
  function automatic logic [26:0] csa_sum(input logic [26:0] a, input logic [26:0] b, input logic [26:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [26:0] csa_carry(input logic [26:0] a, input logic [26:0] b, input logic [26:0] c);
    logic [26:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[25:0], 1'b0};
  endfunction

  // six terms to two in three levels, carry in [1] and sum in [0]
  function automatic logic [1:0][26:0] reduce_six(input logic [5:0][26:0] term);
    logic [26:0] s1;
    logic [26:0] c1;
    logic [26:0] s2;
    logic [26:0] c2;
    logic [26:0] s3;
    logic [26:0] c3;
    s1 = csa_sum(term[0], term[1], term[2]);
    c1 = csa_carry(term[0], term[1], term[2]);
    s2 = csa_sum(term[3], term[4], term[5]);
    c2 = csa_carry(term[3], term[4], term[5]);
    s3 = csa_sum(s1, c1, s2);
    c3 = csa_carry(s1, c1, s2);
    return {csa_carry(s3, c3, c2), csa_sum(s3, c3, c2)};
  endfunction

  // seven terms to two in four levels
  function automatic logic [1:0][26:0] reduce_seven(input logic [6:0][26:0] term);
    logic [1:0][26:0] partial;
    partial = reduce_six(term[5:0]);
    return {csa_carry(partial[0], partial[1], term[6]), csa_sum(partial[0], partial[1], term[6])};
  endfunction

  // nine terms to two in four levels
  function automatic logic [1:0][26:0] reduce_nine(input logic [8:0][26:0] term);
    logic [26:0] s1;
    logic [26:0] c1;
    logic [26:0] s2;
    logic [26:0] c2;
    logic [26:0] s3;
    logic [26:0] c3;
    logic [26:0] s4;
    logic [26:0] c4;
    logic [26:0] s5;
    logic [26:0] c5;
    logic [26:0] s6;
    logic [26:0] c6;
    s1 = csa_sum(term[0], term[1], term[2]);
    c1 = csa_carry(term[0], term[1], term[2]);
    s2 = csa_sum(term[3], term[4], term[5]);
    c2 = csa_carry(term[3], term[4], term[5]);
    s3 = csa_sum(term[6], term[7], term[8]);
    c3 = csa_carry(term[6], term[7], term[8]);
    s4 = csa_sum(s1, c1, s2);
    c4 = csa_carry(s1, c1, s2);
    s5 = csa_sum(c2, s3, c3);
    c5 = csa_carry(c2, s3, c3);
    s6 = csa_sum(s4, c4, s5);
    c6 = csa_carry(s4, c4, s5);
    return {csa_carry(s6, c6, c5), csa_sum(s6, c6, c5)};
  endfunction

  // job control

  logic        busy;
  logic [3:0]  tile;
  logic [1:0]  pass;
  logic [7:0]  job;
  logic [15:0] ebase;
  logic [15:0] ebase_end;
  logic [15:0] ew_seen;
  logic        empty_pending;
  logic        tile_done_q;
  logic [12:0] request_count;
  logic [12:0] gate_count;
  logic [12:0] exit_count;

  logic [6:0]  job_cols_m1;
  logic [5:0]  job_rows_m1;
  logic [12:0] job_shots;
  logic [11:0] job_last_seq;
  logic        job_discarded;
  logic [7:0]  job_forward;
  logic [8:0]  job_dose_min;
  logic [8:0]  job_dose_max;
  logic [15:0] job_target;

  tile_params_t tile_set;
  logic         final_pass;
  logic         start;
  logic [15:0]  rows_behind;
  logic         rows_complete;
  logic         reads_done;
  logic         finish;
  logic         result_pop;

  assign tile_set      = params[tile[0]];
  assign final_pass    = pass == 2'd2;
  assign start         = ~busy & (tiles_filled != tile);
  assign rows_behind   = ew_seen - ebase_end;
  assign rows_complete = ~rows_behind[15];
  assign reads_done    = gate_count == job_shots;
  assign finish        = busy & (exit_count == job_shots) & ~empty_pending & rows_complete;

  // job, pass and tile numbers
  always_ff @(posedge clk) begin
    if (reset) begin
      busy      <= 1'b0;
      tile      <= '0;
      pass      <= '0;
      job       <= '0;
      ebase     <= '0;
      ebase_end <= '0;
    end else if (start) begin
      busy      <= 1'b1;
      ebase_end <= ebase + 16'(tile_set.rows_m1) + 16'd1;
    end else if (finish) begin
      busy  <= 1'b0;
      job   <= job + 8'd1;
      ebase <= ebase_end;
      if (final_pass) begin
        pass <= '0;
        tile <= tile + 4'd1;
      end else begin
        pass <= pass + 2'd1;
      end
    end
  end

  // copy the fields of the tile's shadow set
  always_ff @(posedge clk) begin
    if (reset) begin
      job_cols_m1   <= '0;
      job_rows_m1   <= '0;
      job_shots     <= '0;
      job_last_seq  <= '0;
      job_discarded <= 1'b0;
      job_forward   <= '0;
      job_dose_min  <= '0;
      job_dose_max  <= '0;
      job_target    <= '0;
    end else if (start) begin
      job_cols_m1   <= tile_set.cols_m1;
      job_rows_m1   <= tile_set.rows_m1;
      job_shots     <= tile_set.shot_count;
      job_last_seq  <= tile_set.shot_count[11:0] - 12'd1;
      job_discarded <= tile_set.discarded;
      job_forward   <= tile_set.forward_weight;
      job_dose_min  <= tile_set.dose_min;
      job_dose_max  <= tile_set.dose_max;
      job_target    <= tile_set.target;
    end
  end

  // empty-tile word and bank release
  always_ff @(posedge clk) begin
    if (reset) begin
      empty_pending <= 1'b0;
      tile_done_q   <= 1'b0;
    end else begin
      tile_done_q <= finish & final_pass;
      if (start) begin
        empty_pending <= final_pass & (tile_set.shot_count == '0);
      end else if (empty_pending & out_ready) begin
        empty_pending <= 1'b0;
      end
    end
  end

  // The written-row count is sampled only during a job. It never decreases,
  // so a sample that is a cycle or two old only delays a shot.
  always_ff @(posedge clk) begin
    if (reset) begin
      ew_seen <= '0;
    end else if (busy) begin
      ew_seen <= ew_written;
    end
  end

  assign tile_done   = tile_done_q;
  assign upd_job     = job;
  assign upd_written = exit_count;

  // store reads, taken straight into the fetch stage

  logic         fetch_valid;
  logic         fetch_take;
  shot_record_t fetch_record;
  logic         offset_take;

  assign rd_valid  = busy & (request_count != job_shots);
  assign rd_bank   = tile[0];
  assign rd_seq    = request_count[11:0];
  assign rsp_ready = fetch_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_count <= '0;
    end else if (start) begin
      request_count <= '0;
    end else if (rd_valid & rd_ready) begin
      request_count <= request_count + 13'd1;
    end
  end

  assign fetch_take = ~fetch_valid | offset_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else if (fetch_take) begin
      fetch_valid <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_take & rsp_valid) begin
      fetch_record <= rsp_record;
    end
  end

  // centre offsets: u = 2x + w - 16 and v = 2y + h - 16, in 1/32 of a sample

  logic         offset_valid;
  shot_record_t offset_record;
  logic [12:0]  offset_x;
  logic [11:0]  offset_y;
  logic         clamp_take;

  assign offset_take = ~offset_valid | clamp_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      offset_valid <= 1'b0;
    end else if (offset_take) begin
      offset_valid <= fetch_valid;
    end
  end

  // Add w - 16 as w_m1 - 15, which is 13'h1ff1 and 12'hff1 in two's complement.
  always_ff @(posedge clk) begin
    if (offset_take & fetch_valid) begin
      offset_record <= fetch_record;
      offset_x      <= {1'b0, fetch_record.x, 1'b0} + {9'd0, fetch_record.w_m1} + 13'h1ff1;
      offset_y      <= {1'b0, fetch_record.y, 1'b0} + {8'd0, fetch_record.h_m1} + 12'hff1;
    end
  end

  // sample indices clamped to the tile, and the rows the shot waits for

  logic         clamp_valid;
  shot_record_t clamp_record;
  logic [4:0]   clamp_frac_x;
  logic [4:0]   clamp_frac_y;
  logic [6:0]   clamp_col0;
  logic [6:0]   clamp_col1;
  logic [5:0]   clamp_row0;
  logic [5:0]   clamp_row1;
  logic [15:0]  clamp_need;
  logic [15:0]  clamp_release;
  logic         gate_take;

  logic [7:0]   col_next;
  logic [6:0]   row_next;
  logic [6:0]   col_first;
  logic [6:0]   col_second;
  logic [5:0]   row_first;
  logic [5:0]   row_second;
  logic [5:0]   grid_row;
  logic [6:0]   grid_row_plus_two;
  logic [5:0]   grid_row_minus_one;
  logic [15:0]  need_next;
  logic [15:0]  release_next;

  assign clamp_take = ~clamp_valid | gate_take;

  // i0 is offset_x[12:5] and j0 is offset_y[11:5], both signed and at least
  // -1. A shot whose cell lies inside the tile has i0 <= C - 1 and j0 <= R - 1,
  // so only i0 + 1 and j0 + 1 need the upper clamp. Excluded shots may give
  // any index, because their result is not used.
  assign col_next   = offset_x[12:5] + 8'd1;
  assign row_next   = offset_y[11:5] + 7'd1;
  assign col_first  = offset_x[12] ? 7'd0 : offset_x[11:5];
  assign col_second = (col_next > {1'b0, job_cols_m1}) ? job_cols_m1 : col_next[6:0];
  assign row_first  = offset_y[11] ? 6'd0 : offset_y[10:5];
  assign row_second = (row_next > {1'b0, job_rows_m1}) ? job_rows_m1 : row_next[5:0];

  // The shot waits for row min(r + 1, R - 1) and still reads row max(r - 1, 0).
  // The waiting row is kept plus one, so that the gate compares with >= 0.
  assign grid_row           = offset_record.y[9:4];
  assign grid_row_plus_two  = {1'b0, grid_row} + 7'd2;
  assign grid_row_minus_one = grid_row - 6'd1;
  assign need_next          = (grid_row_plus_two > {1'b0, job_rows_m1}) ? ebase_end : ebase + 16'(grid_row_plus_two);
  assign release_next       = (grid_row == 6'd0) ? ebase : ebase + 16'(grid_row_minus_one);

  always_ff @(posedge clk) begin
    if (reset) begin
      clamp_valid <= 1'b0;
    end else if (clamp_take) begin
      clamp_valid <= offset_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (clamp_take & offset_valid) begin
      clamp_record  <= offset_record;
      clamp_frac_x  <= offset_x[4:0];
      clamp_frac_y  <= offset_y[4:0];
      clamp_col0    <= col_first;
      clamp_col1    <= col_second;
      clamp_row0    <= row_first;
      clamp_row1    <= row_second;
      clamp_need    <= need_next;
      clamp_release <= release_next;
    end
  end

  // gate: wait for the exposure rows, then issue the window reads

  logic             gate_valid;
  shot_record_t     gate_record;
  logic [4:0]       gate_frac_x;
  logic [4:0]       gate_frac_y;
  sample_select_t   gate_select;
  logic [4:0]       gate_word0;
  logic [4:0]       gate_word1;
  logic [1:0][1:0]  gate_lane_row;
  logic [1:0]       gate_lane_read;
  logic [15:0]      gate_need;
  logic [15:0]      gate_release;
  logic             gate_phase;
  logic             exposure_ready;
  logic             room_ahead;
  logic             gate_reads;
  logic             gate_complete;
  logic             first_issue;
  logic             final_issue;
  logic             gate_leave;
  logic [4:0]       read_word;

  logic [2:0]       row0_low;
  logic [2:0]       row1_low;
  logic [15:0]      clamp_margin;
  logic [15:0]      gate_margin;

  // global row bits 2:0 of both sample rows, for lane and word address
  assign row0_low = ebase[2:0] + clamp_row0[2:0];
  assign row1_low = ebase[2:0] + clamp_row1[2:0];

  assign gate_take = ~gate_valid | gate_leave;

  always_ff @(posedge clk) begin
    if (reset) begin
      gate_valid <= 1'b0;
    end else if (gate_take) begin
      gate_valid <= clamp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (gate_take & clamp_valid) begin
      gate_record          <= clamp_record;
      gate_frac_x          <= clamp_frac_x;
      gate_frac_y          <= clamp_frac_y;
      gate_select.lane0    <= row0_low[0];
      gate_select.lane1    <= row1_low[0];
      gate_select.slot0    <= clamp_col0[1:0];
      gate_select.slot1    <= clamp_col1[1:0];
      gate_select.straddle <= clamp_col0[6:2] != clamp_col1[6:2];
      gate_word0           <= clamp_col0[6:2];
      gate_word1           <= clamp_col1[6:2];
      gate_lane_row[0]     <= row0_low[0] ? row1_low[2:1] : row0_low[2:1];
      gate_lane_row[1]     <= row0_low[0] ? row0_low[2:1] : row1_low[2:1];
      gate_lane_read       <= (clamp_row0 != clamp_row1) ? 2'b11 : {row0_low[0], ~row0_low[0]};
      gate_need            <= clamp_need;
      gate_release         <= clamp_release;
    end
  end

  // A straddling shot reads its left words first and its right words in the
  // next cycle it may, so its phase marks the left reads as done.
  always_ff @(posedge clk) begin
    if (reset) begin
      gate_phase <= 1'b0;
    end else if (gate_take & clamp_valid) begin
      gate_phase <= 1'b0;
    end else if (first_issue) begin
      gate_phase <= 1'b1;
    end
  end

  // Compare the rows for the shot that holds the gate in the next cycle, so
  // that a new shot may issue in its first cycle there.
  assign clamp_margin = ew_seen - clamp_need;
  assign gate_margin  = ew_seen - gate_need;

  always_ff @(posedge clk) begin
    if (reset) begin
      exposure_ready <= 1'b0;
    end else if (busy) begin
      exposure_ready <= gate_take ? ~clamp_margin[15] : ~gate_margin[15];
    end
  end

  // issue
  assign gate_reads    = gate_valid & ~gate_record.excluded;
  assign gate_complete = gate_select.straddle ? gate_phase : exposure_ready;
  assign first_issue   = gate_reads & gate_select.straddle & ~gate_phase & exposure_ready;
  assign final_issue   = gate_reads & room_ahead & gate_complete;
  assign gate_leave    = gate_valid & room_ahead & (gate_record.excluded | gate_complete);
  assign read_word     = (gate_select.straddle & gate_phase) ? gate_word1 : gate_word0;

  assign ew_rd_valid   = (first_issue | final_issue) ? gate_lane_read : 2'b00;
  assign ew_rd_addr[0] = {gate_lane_row[0], read_word};
  assign ew_rd_addr[1] = {gate_lane_row[1], read_word};

  always_ff @(posedge clk) begin
    if (reset) begin
      gate_count <= '0;
    end else if (start) begin
      gate_count <= '0;
    end else if (gate_leave) begin
      gate_count <= gate_count + 13'd1;
    end
  end

  // release: the lowest row that a shot not yet past the gate may read

  logic [15:0] release_candidate;
  logic        release_known;
  logic [15:0] release_gain;
  logic [15:0] release_row;

  // Stage the candidate one cycle and move only forward, with a signed compare
  // because global rows wrap at 16 bits.
  always_ff @(posedge clk) begin
    if (reset) begin
      release_candidate <= '0;
      release_known     <= 1'b0;
    end else if (busy) begin
      release_candidate <= reads_done ? ebase_end : gate_release;
      release_known     <= reads_done | (gate_valid & ~gate_record.excluded);
    end
  end

  assign release_gain = release_candidate - release_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_row <= '0;
    end else if (release_known & ~release_gain[15] & (release_gain != '0)) begin
      release_row <= release_candidate;
    end
  end

  assign upd_release = release_row;

  // window access: two cycles from the read request to the registered words

  logic [1:0]                 access_valid;
  shot_record_t [1:0]         access_record;
  logic [1:0][4:0]            access_frac_x;
  logic [1:0][4:0]            access_frac_y;
  sample_select_t [1:0]       access_select;
  logic [1:0]                 half_valid;
  sample_select_t [1:0]       half_select;
  logic [15:0]                held_e00;
  logic [15:0]                held_e01;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= '0;
      half_valid   <= '0;
    end else begin
      access_valid <= {access_valid[0], gate_leave};
      half_valid   <= {half_valid[0], first_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (gate_leave) begin
      access_record[0] <= gate_record;
      access_frac_x[0] <= gate_frac_x;
      access_frac_y[0] <= gate_frac_y;
      access_select[0] <= gate_select;
    end
    if (access_valid[0]) begin
      access_record[1] <= access_record[0];
      access_frac_x[1] <= access_frac_x[0];
      access_frac_y[1] <= access_frac_y[0];
      access_select[1] <= access_select[0];
    end
    if (first_issue) begin
      half_select[0] <= gate_select;
    end
    if (half_valid[0]) begin
      half_select[1] <= half_select[0];
    end
  end

  // hold the left samples of a straddling shot until its right words arrive
  always_ff @(posedge clk) begin
    if (half_valid[1]) begin
      held_e00 <= sample_of(ew_rd_data[half_select[1].lane0], half_select[1].slot0);
      held_e01 <= sample_of(ew_rd_data[half_select[1].lane1], half_select[1].slot0);
    end
  end

  // arithmetic pipeline, stalled as a whole by advance

  // The window cannot hold a read, so the stall is decided two cycles ahead:
  // the gate issues only while the result queue has room for every shot that
  // can still reach it, and the pipeline sees the same decision two cycles
  // later, when that shot's words arrive.
  logic advance_soon;
  logic advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      advance_soon <= 1'b1;
      advance      <= 1'b1;
    end else begin
      advance_soon <= room_ahead;
      advance      <= advance_soon;
    end
  end

  // samples
  logic         sample_valid;
  logic [15:0]  sample_e00;
  logic [15:0]  sample_e10;
  logic [15:0]  sample_e01;
  logic [15:0]  sample_e11;
  logic [4:0]   sample_frac_x;
  logic [4:0]   sample_frac_y;
  shot_record_t sample_record;
  logic [63:0]  lane0_word;
  logic [63:0]  lane1_word;

  assign lane0_word = ew_rd_data[access_select[1].lane0];
  assign lane1_word = ew_rd_data[access_select[1].lane1];

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
    end else if (advance) begin
      sample_valid <= access_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (advance & access_valid[1]) begin
      sample_e00    <= access_select[1].straddle ? held_e00 : sample_of(lane0_word, access_select[1].slot0);
      sample_e01    <= access_select[1].straddle ? held_e01 : sample_of(lane1_word, access_select[1].slot0);
      sample_e10    <= sample_of(lane0_word, access_select[1].slot1);
      sample_e11    <= sample_of(lane1_word, access_select[1].slot1);
      sample_frac_x <= access_frac_x[1];
      sample_frac_y <= access_frac_y[1];
      sample_record <= access_record[1];
    end
  end

  // Interpolate along each row as (32 - fx) * e0 + fx * e1, which is the sum
  // of e0 and, for each bit b of fx, (bit b ? e1 : e0) << b. Beside it form
  // FORWARD * dose.
  logic [5:0][26:0] top_term;
  logic [5:0][26:0] bottom_term;
  logic [8:0][26:0] forward_term;
  logic [1:0][26:0] top_reduced;
  logic [1:0][26:0] bottom_reduced;
  logic [1:0][26:0] forward_reduced;

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      top_term[b]    = 27'(sample_frac_x[b] ? sample_e10 : sample_e00) << b;
      bottom_term[b] = 27'(sample_frac_x[b] ? sample_e11 : sample_e01) << b;
    end
    top_term[5]    = 27'(sample_e00);
    bottom_term[5] = 27'(sample_e01);
    for (int b = 0; b < 9; b++) begin
      forward_term[b] = sample_record.dose[b] ? 27'(job_forward) << b : 27'd0;
    end
  end

  assign top_reduced     = reduce_six(top_term);
  assign bottom_reduced  = reduce_six(bottom_term);
  assign forward_reduced = reduce_nine(forward_term);

  logic         across_valid;
  logic [20:0]  top_sum;
  logic [20:0]  top_carry;
  logic [20:0]  bottom_sum;
  logic [20:0]  bottom_carry;
  logic [16:0]  forward_sum;
  logic [16:0]  forward_carry;
  logic [4:0]   across_frac_y;
  shot_record_t across_record;

  always_ff @(posedge clk) begin
    if (reset) begin
      across_valid <= 1'b0;
    end else if (advance) begin
      across_valid <= sample_valid;
    end
  end

  // Both sums fit their width, so the carries out of the top bit are dropped.
  always_ff @(posedge clk) begin
    if (advance & sample_valid) begin
      top_sum       <= top_reduced[0][20:0];
      top_carry     <= top_reduced[1][20:0];
      bottom_sum    <= bottom_reduced[0][20:0];
      bottom_carry  <= bottom_reduced[1][20:0];
      forward_sum   <= forward_reduced[0][16:0];
      forward_carry <= forward_reduced[1][16:0];
      across_frac_y <= sample_frac_y;
      across_record <= sample_record;
    end
  end

  // row values and forward term
  logic         lines_valid;
  logic [20:0]  top_line;
  logic [20:0]  bottom_line;
  logic [16:0]  forward_product;
  logic [12:0]  forward_part;
  logic [4:0]   lines_frac_y;
  shot_record_t lines_record;

  assign forward_product = forward_sum + forward_carry;

  always_ff @(posedge clk) begin
    if (reset) begin
      lines_valid <= 1'b0;
    end else if (advance) begin
      lines_valid <= across_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & across_valid) begin
      top_line     <= top_sum + top_carry;
      bottom_line  <= bottom_sum + bottom_carry;
      forward_part <= forward_product[16:4];
      lines_frac_y <= across_frac_y;
      lines_record <= across_record;
    end
  end

  // Blend the rows the same way in fy and add FORWARD * dose / 16 in units of
  // 1/1024, which leaves E = E_i + FORWARD * dose / 16 in bits 26:10. Beside it
  // form dose * target.
  logic [6:0][26:0] blend_term;
  logic [8:0][26:0] product_term;
  logic [1:0][26:0] blend_reduced;
  logic [1:0][26:0] product_reduced;

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      blend_term[b] = 27'(lines_frac_y[b] ? bottom_line : top_line) << b;
    end
    blend_term[5] = 27'(top_line);
    blend_term[6] = {4'd0, forward_part, 10'd0};
    for (int b = 0; b < 9; b++) begin
      product_term[b] = lines_record.dose[b] ? 27'(job_target) << b : 27'd0;
    end
  end

  assign blend_reduced   = reduce_seven(blend_term);
  assign product_reduced = reduce_nine(product_term);

  logic         blend_valid;
  logic [26:0]  exposure_sum;
  logic [26:0]  exposure_carry;
  logic [24:0]  product_sum;
  logic [24:0]  product_carry;
  shot_record_t blend_record;

  always_ff @(posedge clk) begin
    if (reset) begin
      blend_valid <= 1'b0;
    end else if (advance) begin
      blend_valid <= lines_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & lines_valid) begin
      exposure_sum   <= blend_reduced[0];
      exposure_carry <= blend_reduced[1];
      product_sum    <= product_reduced[0][24:0];
      product_carry  <= product_reduced[1][24:0];
      blend_record   <= lines_record;
    end
  end

  // exposure and numerator
  logic         total_valid;
  logic [26:0]  exposure_scaled;
  logic [16:0]  total_exposure;
  logic [24:0]  total_product;
  shot_record_t total_record;

  assign exposure_scaled = exposure_sum + exposure_carry;

  always_ff @(posedge clk) begin
    if (reset) begin
      total_valid <= 1'b0;
    end else if (advance) begin
      total_valid <= blend_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & blend_valid) begin
      total_exposure <= exposure_scaled[26:10];
      total_product  <= product_sum + product_carry;
      total_record   <= blend_record;
    end
  end

  // quotient
  logic         divided_valid;
  logic         divided_saturated;
  logic [8:0]   divided_quotient;
  shot_record_t divided_record;

  dose_divider #(
    .PAYLOAD_WIDTH ($bits(shot_record_t))
  ) u_divider (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .advance       (advance),
    .in_valid      (total_valid),
    .in_numerator  (total_product),
    .in_divisor    (total_exposure),
    .in_payload    (total_record),
    .out_valid     (divided_valid),
    .out_saturated (divided_saturated),
    .out_quotient  (divided_quotient),
    .out_payload   (divided_record)
  );

  // new = min(DOSE_MAX, max(DOSE_MIN, q)), with DOSE_MAX for q >= 512 or E = 0
  logic         below_min;
  logic         above_max;
  logic         limits_crossed;
  logic [8:0]   new_dose;
  shot_record_t result_record;

  assign below_min      = divided_quotient < job_dose_min;
  assign above_max      = divided_quotient > job_dose_max;
  assign limits_crossed = job_dose_min > job_dose_max;
  assign new_dose       = (divided_saturated | above_max | (below_min & limits_crossed)) ? job_dose_max
                        : below_min ? job_dose_min
                        : divided_quotient;

  // an excluded shot keeps its record dose
  always_comb begin
    result_record = divided_record;
    if (!divided_record.excluded) begin
      result_record.dose = new_dose;
    end
  end

  // result queue, emptied into the store or the dose output

  shot_record_t     result_slot [RESULT_SLOTS];
  logic [1:0]       result_head;
  logic [1:0]       result_tail;
  logic [2:0]       result_count;
  logic             result_push;
  shot_record_t     head_record;
  logic             head_present;
  logic             head_write;
  logic             head_skip;
  logic             head_send;
  logic             last_word;
  logic [31:0]      shot_word;
  logic [7:0]       shot_class;
  logic [31:0]      empty_word;

  // Up to three shots may still arrive after the gate sees room, so room
  // means at most one entry in use.
  assign room_ahead  = result_count < 3'd2;
  assign result_push = advance & divided_valid;

  always_ff @(posedge clk) begin
    if (result_push) begin
      result_slot[result_tail] <= result_record;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_head  <= '0;
      result_tail  <= '0;
      result_count <= '0;
    end else begin
      if (result_push) begin
        result_tail <= result_tail + 2'd1;
      end
      if (result_pop) begin
        result_head <= result_head + 2'd1;
      end
      result_count <= result_count + 3'(result_push) - 3'(result_pop);
    end
  end

  assign head_record  = result_slot[result_head];
  assign head_present = result_count != '0;
  assign head_write   = head_present & ~final_pass & ~head_record.excluded;
  assign head_skip    = head_present & ~final_pass & head_record.excluded;
  assign head_send    = head_present & final_pass;
  assign result_pop   = head_skip | (head_write & wr_ready) | (head_send & out_ready);

  // write-back of passes 1 and 2
  assign wr_valid  = head_write;
  assign wr_bank   = tile[0];
  assign wr_seq    = exit_count[11:0];
  assign wr_record = head_record;

  // output words of pass 3, the class rounded to the nearest and held at 255 (ECO 1)
  assign last_word  = exit_count[11:0] == job_last_seq;
  assign shot_class = (&head_record.dose[8:1]) ? 8'hFF : head_record.dose[8:1] + 8'(head_record.dose[0]);
  assign shot_word  = {9'd0, 1'b0, head_record.excluded | (last_word & job_discarded), last_word,
                       shot_class, exit_count[11:0]};
  assign empty_word = {9'd0, 1'b1, job_discarded, 1'b1, 8'd0, 12'd0};
  assign out_valid  = head_send | empty_pending;
  assign out_word   = empty_pending ? empty_word : shot_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      exit_count <= '0;
    end else if (finish) begin
      exit_count <= '0;
    end else if (result_pop) begin
      exit_count <= exit_count + 13'd1;
    end
  end

  // The clock runs during a job and until the stall flops and the bank
  // release have settled, so no flop changes while it is stopped.
  assign active = busy | start | tile_done_q | ~advance | ~advance_soon;

  // checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(access_valid[1] && !advance));
      assert (!(result_push && !result_pop && result_count == 3'(RESULT_SLOTS)));
      assert (!(finish && !reads_done));
    end
  end

endmodule
