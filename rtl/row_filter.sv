// Row filter

module row_filter
  import pec_pkg::*;
#(
  parameter int TAPS = 11
) (
  input  logic               clk,
  input  logic               reset,
  input  logic [3:0]         tiles_filled,
  input  tile_params_t [1:0] params,
  input  logic [15:0]        ras_done_row,
  output logic [15:0]        rf_read_row,
  input  logic [15:0]        upd_release,
  output logic               rb_rd_valid,
  output logic               rb_rd_lane,
  output logic [5:0]         rb_rd_addr,
  input  logic [63:0]        rb_rd_data,
  output logic               out_valid,
  output logic               out_bank,
  output logic [6:0]         out_col,
  output logic [6:0]         out_row,
  output logic [15:0]        out_exp_row,
  output logic [15:0]        out_back,
  output logic [15:0]        out_mid,
  output logic               row_begin,
  output logic               active
);

  localparam int H = (TAPS - 1) / 2;

  // Stages are counted from a column's read request. The sample arrives at FEED, the
  // window holds its last partner at CENTRE, and out_* carry the result at DEPTH.
  localparam int FEED   = 3;
  localparam int CENTRE = FEED + H;
  localparam int DEPTH  = CENTRE + 4;

  // window stages
  typedef struct packed {
    logic       first;
    logic       bank;
    logic [6:0] col;
    logic [2:0] room;
  } lead_t;

  // multiply stages
  typedef struct packed {
    logic       first;
    logic       bank;
    logic [6:0] col;
  } tail_t;

  // job pointer
  logic [3:0]  tile;
  logic [1:0]  pass;
  logic [6:0]  next_row;
  logic [15:0] next_density;
  logic [15:0] next_exposure;

  // row being issued
  logic        row_active;
  logic [6:0]  col_count;
  logic [6:0]  row_cols_m1;
  logic [6:0]  row_period_m1;
  logic        row_density;
  logic        row_bank;
  logic [1:0]  row_slot;
  logic [6:0]  row_index;
  logic [15:0] row_exposure;

  // row start
  tile_params_t job;
  logic [6:0]   job_last_row;
  logic [6:0]   job_period_m1;
  logic         job_ready;
  logic         density_row;
  logic         exposure_row;
  logic [15:0]  density_gap;
  logic [15:0]  exposure_gap;
  logic         density_ok;
  logic         exposure_ok;
  logic         start_row;

  assign job           = params[tile[0]];
  assign job_last_row  = job.rows_m1 + 7'(H);
  assign job_period_m1 = (job.cols_m1 < 7'(CMIN - 1)) ? 7'(CMIN - 1) : job.cols_m1;
  assign job_ready     = tiles_filled != tile;
  assign density_row   = next_row <= 7'(job.rows_m1);
  assign exposure_row  = next_row >= 7'(H);
  assign density_gap   = ras_done_row - next_density;
  assign exposure_gap  = next_exposure - upd_release;
  assign density_ok    = !density_row || ($signed(density_gap) > 0);
  assign exposure_ok   = !exposure_row || ($signed(exposure_gap) < 8);
  assign start_row     = job_ready && !row_active && density_ok && exposure_ok;

  // advance the job pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      tile          <= '0;
      pass          <= '0;
      next_row      <= '0;
      next_density  <= '0;
      next_exposure <= '0;
    end else if (start_row) begin
      if (next_row == job_last_row) begin
        next_row <= '0;
        if (pass == 2'd2) begin
          pass <= '0;
          tile <= tile + 4'd1;
        end else begin
          pass <= pass + 2'd1;
        end
      end else begin
        next_row <= next_row + 7'd1;
      end

      if (density_row) begin
        next_density <= next_density + 16'd1;
      end

      if (exposure_row) begin
        next_exposure <= next_exposure + 16'd1;
      end
    end
  end

  // count the row period
  always_ff @(posedge clk) begin
    if (reset) begin
      row_active <= 1'b0;
      col_count  <= '0;
    end else if (start_row) begin
      row_active <= 1'b1;
      col_count  <= 7'd1;
    end else if (row_active) begin
      col_count <= col_count + 7'd1;
      if (col_count == row_period_m1) begin
        row_active <= 1'b0;
      end
    end
  end

  // hold the row constants
  always_ff @(posedge clk) begin
    if (start_row) begin
      row_cols_m1   <= job.cols_m1;
      row_period_m1 <= job_period_m1;
      row_density   <= density_row;
      row_bank      <= tile[0];
      row_slot      <= next_density[1:0];
      row_index     <= next_row;
      row_exposure  <= next_exposure;
    end
  end

  // Column 0 of a starting row is worked out from the job and later columns from the
  // row registers. start_row only picks between them, which keeps it off the subtractors.
  logic [6:0] cols_left;
  logic [2:0] continue_room;
  logic [2:0] start_room;
  logic       issue_valid;
  logic       issue_read;
  logic       issue_density;
  lead_t      issue;

  assign cols_left     = row_cols_m1 - col_count;
  assign continue_room = (cols_left >= 7'(H)) ? 3'(H) : cols_left[2:0];
  assign start_room    = (job.cols_m1 >= 7'(H)) ? 3'(H) : job.cols_m1[2:0];

  always_comb begin
    if (start_row) begin
      issue_valid   = 1'b1;
      issue_read    = density_row;
      issue_density = density_row;
      issue.first   = 1'b1;
      issue.bank    = tile[0];
      issue.col     = '0;
      issue.room    = start_room;
    end else begin
      issue_valid   = row_active && (col_count <= row_cols_m1);
      issue_read    = issue_valid && row_density && (col_count[1:0] == 2'd0);
      issue_density = row_density;
      issue.first   = 1'b0;
      issue.bank    = row_bank;
      issue.col     = col_count;
      issue.room    = continue_room;
    end
  end

  // read requests and row begin
  logic       read_last;
  logic [1:0] issue_slot;
  logic [6:0] issue_cols_m1;

  assign issue_slot    = start_row ? next_density[1:0] : row_slot;
  assign issue_cols_m1 = start_row ? job.cols_m1 : row_cols_m1;

  always_ff @(posedge clk) begin
    if (reset) begin
      rb_rd_valid <= 1'b0;
      row_begin   <= 1'b0;
      rf_read_row <= '0;
    end else begin
      rb_rd_valid <= issue_read;
      row_begin   <= start_row;
      if (rb_rd_valid && read_last) begin
        rf_read_row <= rf_read_row + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    rb_rd_lane <= issue_slot[0];
    rb_rd_addr <= {issue_slot[1], issue.col[6:2]};
    read_last  <= issue.col[6:2] == issue_cols_m1[6:2];
  end

  // window stage tokens
  logic [CENTRE:0] lead_valid;
  lead_t           lead [0:CENTRE];
  logic [FEED:0]   lead_density;

  always_ff @(posedge clk) begin
    if (reset) begin
      lead_valid <= '0;
    end else begin
      lead_valid <= {lead_valid[CENTRE-1:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    lead[0] <= issue;
    for (int s = 1; s <= CENTRE; s++) begin
      lead[s] <= lead[s-1];
    end
    lead_density <= {lead_density[FEED-1:0], issue_density};
  end

  // Feed one sample a cycle. Lane 0 is taken straight from the row buffer's output
  // register, lanes 1 to 3 from a copy of the rest of the word.
  logic [47:0] word_rest;
  logic [15:0] lane;
  logic [15:0] head;

  always_ff @(posedge clk) begin
    if (lead_valid[FEED] && lead[FEED].col[1:0] == 2'd0) begin
      word_rest <= rb_rd_data[63:16];
    end
  end

  always_comb begin
    case (lead[FEED].col[1:0])
      2'd0:    lane = rb_rd_data[15:0];
      2'd1:    lane = word_rest[15:0];
      2'd2:    lane = word_rest[31:16];
      default: lane = word_rest[47:32];
    endcase
  end

  // zeros for drain rows and idle cycles
  assign head = (lead_valid[FEED] && lead_density[FEED]) ? lane : '0;

  // sample window, newest first
  logic [15:0] window [1:2*H];

  always_ff @(posedge clk) begin
    window[1] <= head;
    for (int j = 2; j <= 2 * H; j++) begin
      window[j] <= window[j-1];
    end
  end

  // Pre-add the symmetric pairs. A partner outside columns 0 to C - 1 is zero, which
  // also masks the neighbouring row and the unused lanes of a last partial word.
  lead_t       centre;
  logic [15:0] left_sample [1:H];
  logic [15:0] right_sample [1:H];
  logic [16:0] pair [1:H];

  assign centre = lead[CENTRE];

  always_comb begin
    for (int i = 1; i <= H; i++) begin
      left_sample[i] = (centre.col >= 7'(i)) ? window[H+i] : '0;
    end

    for (int i = 1; i < H; i++) begin
      right_sample[i] = (centre.room >= 3'(i)) ? window[H-i] : '0;
    end
    right_sample[H] = (centre.room == 3'(H)) ? head : '0;

    for (int i = 1; i <= H; i++) begin
      pair[i] = {1'b0, left_sample[i]} + {1'b0, right_sample[i]};
    end
  end

  logic [15:0] centre_q;
  logic [16:0] pair_q [1:H];

  always_ff @(posedge clk) begin
    centre_q <= window[H];
    for (int i = 1; i <= H; i++) begin
      pair_q[i] <= pair[i];
    end
  end

  // multiply stage tokens
  logic [2:0] tail_valid;
  tail_t      tail [0:2];
  tail_t      centre_tail;

  assign centre_tail.first = centre.first;
  assign centre_tail.bank  = centre.bank;
  assign centre_tail.col   = centre.col;

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_valid <= '0;
    end else begin
      tail_valid <= {tail_valid[1:0], lead_valid[CENTRE]};
    end
  end

  always_ff @(posedge clk) begin
    tail[0] <= centre_tail;
    tail[1] <= tail[0];
    tail[2] <= tail[1];
  end

  // Local copy of the coefficient halves that the multiplies read, selected from the
  // centre token's bank and loaded on the edge that moves it into tail[0], so the far
  // params flops and the bank mux sit in the cycle before the multiply instead of in
  // it. The copy equals params[tail[0].bank] at the use because a bank is never
  // rewritten while a valid token of it is in the filters: the sequencer writes
  // params[b] only when it opens the tile after next into b, which open_allowed
  // permits only after tile_done released the tile now in b, and the updater raises
  // tile_done only after the column filter wrote the last exposure row of that tile's
  // final pass, that is after all its tokens left both filters. The new tile of b
  // starts here only after close_tile raised tiles_filled, after that write
  // (close_tile itself writes only shot_count and discarded, which are not copied).
  // Products of an invalid token leave only on out_back and out_mid with out_valid
  // low, which the column filter drops, so the check below looks at valid tokens only.
  tile_params_t     tap_next;
  logic [H:0][11:0] tap_back_coef;
  logic [H:0][11:0] tap_mid_coef;

  assign tap_next = params[centre.bank];

  always_ff @(posedge clk) begin
    tap_back_coef <= tap_next.back_coef[H:0];
    tap_mid_coef  <= tap_next.mid_coef[H:0];
  end

  // multiply by coefficient halves
  tile_params_t tap_set;
  logic [21:0]  back_centre_lo;
  logic [21:0]  back_centre_hi;
  logic [21:0]  mid_centre_lo;
  logic [21:0]  mid_centre_hi;
  logic [22:0]  back_pair_lo [1:H];
  logic [22:0]  back_pair_hi [1:H];
  logic [22:0]  mid_pair_lo [1:H];
  logic [22:0]  mid_pair_hi [1:H];

  // the bank's set at the multiply, for the check of the local copy only
  assign tap_set = params[tail[0].bank];

  always_ff @(posedge clk) begin
    back_centre_lo <= 22'(centre_q) * 22'(tap_back_coef[0][5:0]);
    back_centre_hi <= 22'(centre_q) * 22'(tap_back_coef[0][11:6]);
    mid_centre_lo  <= 22'(centre_q) * 22'(tap_mid_coef[0][5:0]);
    mid_centre_hi  <= 22'(centre_q) * 22'(tap_mid_coef[0][11:6]);
    for (int i = 1; i <= H; i++) begin
      back_pair_lo[i] <= 23'(pair_q[i]) * 23'(tap_back_coef[i][5:0]);
      back_pair_hi[i] <= 23'(pair_q[i]) * 23'(tap_back_coef[i][11:6]);
      mid_pair_lo[i]  <= 23'(pair_q[i]) * 23'(tap_mid_coef[i][5:0]);
      mid_pair_hi[i]  <= 23'(pair_q[i]) * 23'(tap_mid_coef[i][11:6]);
    end
  end

  // sum halves over taps
  logic [25:0] back_lo_sum;
  logic [25:0] back_hi_sum;
  logic [25:0] mid_lo_sum;
  logic [25:0] mid_hi_sum;

  always_comb begin
    back_lo_sum = 26'(back_centre_lo);
    back_hi_sum = 26'(back_centre_hi);
    mid_lo_sum  = 26'(mid_centre_lo);
    mid_hi_sum  = 26'(mid_centre_hi);
    for (int i = 1; i <= H; i++) begin
      back_lo_sum = back_lo_sum + 26'(back_pair_lo[i]);
      back_hi_sum = back_hi_sum + 26'(back_pair_hi[i]);
      mid_lo_sum  = mid_lo_sum + 26'(mid_pair_lo[i]);
      mid_hi_sum  = mid_hi_sum + 26'(mid_pair_hi[i]);
    end
  end

  logic [25:0] back_lo_q;
  logic [25:0] back_hi_q;
  logic [25:0] mid_lo_q;
  logic [25:0] mid_hi_q;

  always_ff @(posedge clk) begin
    back_lo_q <= back_lo_sum;
    back_hi_q <= back_hi_sum;
    mid_lo_q  <= mid_lo_sum;
    mid_hi_q  <= mid_hi_sum;
  end

  // join the halves, divide by 4096 and saturate
  logic [31:0] back_total;
  logic [31:0] mid_total;
  logic [15:0] back_value;
  logic [15:0] mid_value;

  assign back_total = {back_hi_q, 6'b0} + 32'(back_lo_q);
  assign mid_total  = {mid_hi_q, 6'b0} + 32'(mid_lo_q);
  assign back_value = (|back_total[31:28]) ? 16'hffff : back_total[27:12];
  assign mid_value  = (|mid_total[31:28]) ? 16'hffff : mid_total[27:12];

  // output stream
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= tail_valid[2];
    end
  end

  // Column 0 takes the row fields from the row registers. They still hold this row,
  // because rows start at least CMIN cycles apart, more than DEPTH.
  always_ff @(posedge clk) begin
    out_bank <= tail[2].bank;
    out_col  <= tail[2].col;
    out_back <= back_value;
    out_mid  <= mid_value;
    if (tail_valid[2] && tail[2].first) begin
      out_row     <= row_index;
      out_exp_row <= row_exposure;
    end
  end

  assign active = job_ready || row_active || (|lead_valid) || (|tail_valid) || out_valid;

  // count cycles since reset for the latency check
  logic [4:0] check_age;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_age <= '0;
    end else if (check_age != 5'd31) begin
      check_age <= check_age + 5'd1;
    end
  end

  // Column 0 of every row leaves DEPTH cycles after its row begins. The check waits
  // DEPTH cycles after a reset, because a row begun before the reset never leaves.
  assert property (@(posedge clk) disable iff (reset || check_age < 5'(DEPTH))
    !$past(row_begin, DEPTH) || (out_valid && out_col == '0));

  // A valid token multiplies by its bank's current set: the local copy equals the
  // shadow parameters of the bank at tail[0].
  always_ff @(posedge clk) begin
    if (!reset && tail_valid[0]) begin
      assert (tap_back_coef == tap_set.back_coef[H:0] && tap_mid_coef == tap_set.mid_coef[H:0]);
    end
  end

endmodule
