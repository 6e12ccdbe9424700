// Column filter

module column_filter
  import pec_pkg::*;
#(
  parameter int TAPS = 11
) (
  input  logic               clk,
  input  logic               logic_clk,
  input  logic               reset,
  input  tile_params_t [1:0] params,
  input  logic               in_valid,
  input  logic               in_bank,
  input  logic [6:0]         in_col,
  input  logic [6:0]         in_row,
  input  logic [15:0]        in_exp_row,
  input  logic [15:0]        in_back,
  input  logic [15:0]        in_mid,
  output logic               ew_wr_valid,
  output logic               ew_wr_lane,
  output logic [6:0]         ew_wr_addr,
  output logic [63:0]        ew_wr_data,
  output logic [15:0]        ew_written,
  output logic               active
);

  localparam int H         = (TAPS - 1) / 2;
  localparam int SLOTS     = 2 * H;
  localparam int SLOT_BITS = $clog2(SLOTS);

  // Stages are counted from the arrival of a sample (stage 0): line-buffer data 1,
  // pre-add 2, half products 3, half sums 4, column result 5, weight products 6,
  // exposure 7, and the window write request at WRITE_DEPTH.
  localparam int WRITE_DEPTH = 8;

  typedef struct packed {
    logic       last;
    logic       write;
    logic [2:0] exp_row;
    logic [6:0] col;
  } token_t;

  // arriving sample
  tile_params_t in_set;
  logic         arrival_first;
  token_t       arrival;

  assign in_set          = params[in_bank];
  assign arrival_first   = in_col == '0;
  assign arrival.last    = in_col == in_set.cols_m1;
  assign arrival.write   = in_row >= 7'(H);
  assign arrival.exp_row = in_exp_row[2:0];
  assign arrival.col     = in_col;

  // Stage tokens. The bank is needed up to the weights, the first flag only at stage 1.
  logic [WRITE_DEPTH-1:1] token_valid;
  token_t                 token [1:WRITE_DEPTH-1];
  logic [WRITE_DEPTH-2:1] token_bank;
  logic                   token_first;

  always_ff @(posedge logic_clk) begin
    if (reset) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[WRITE_DEPTH-2:1], in_valid};
    end
  end

  always_ff @(posedge logic_clk) begin
    token[1] <= arrival;
    for (int s = 2; s < WRITE_DEPTH; s++) begin
      token[s] <= token[s-1];
    end
    token_bank  <= {token_bank[WRITE_DEPTH-3:1], in_bank};
    token_first <= arrival_first;
  end

  // Find the slot that this row overwrites and the slot of its centre row t - H.
  logic [3:0] arrival_slot;
  logic [4:0] centre_sum;
  logic [3:0] arrival_centre;

  assign arrival_slot   = 4'(in_row % 7'(SLOTS));
  assign centre_sum     = 5'(arrival_slot) + 5'(H);
  assign arrival_centre = (centre_sum >= 5'(SLOTS)) ? 4'(centre_sum - 5'(SLOTS)) : 4'(centre_sum);

  // row constants at stage 1
  logic [3:0] row_slot;
  logic [3:0] row_centre;
  logic [6:0] row_index;
  logic [5:0] tile_rows_m1;

  always_ff @(posedge logic_clk) begin
    if (in_valid && arrival_first) begin
      row_slot     <= arrival_slot;
      row_centre   <= arrival_centre;
      row_index    <= in_row;
      tile_rows_m1 <= in_set.rows_m1;
    end
  end

  // Read all line buffers at the arriving column. The write of this row into the slot
  // of row t - 2H lands one edge later, so the read still returns row t - 2H. The next
  // row reads the slot at least CMIN cycles later, 14 more than the write needs.
  logic [63:0] line_rdata [H];
  logic [31:0] sample_q;
  logic [H-1:0] line_write;
  logic [63:0] line_wdata;
  logic [63:0] line_wmask;

  always_ff @(posedge logic_clk) begin
    sample_q <= {in_mid, in_back};
  end

  // Write the new row one cycle after its read, into half slot % 2 of macro slot / 2.
  always_comb begin
    for (int m = 0; m < H; m++) begin
      line_write[m] = token_valid[1] && (row_slot[3:1] == 3'(m));
    end
  end

  assign line_wdata = {sample_q, sample_q};
  assign line_wmask = row_slot[0] ? {{32{1'b1}}, 32'b0} : {32'b0, {32{1'b1}}};

  for (genvar m = 0; m < H; m++) begin : g_line
    sram_2p_128x64 u_line (
      .clk   (clk),
      .read  (in_valid),
      .raddr (in_col),
      .rdata (line_rdata[m]),
      .write (line_write[m]),
      .waddr (token[1].col),
      .wdata (line_wdata),
      .wmask (line_wmask)
    );
  end

  // register the line buffers before any arithmetic
  logic [63:0] line_q [H];
  logic [31:0] sample_q2;

  always_ff @(posedge logic_clk) begin
    for (int m = 0; m < H; m++) begin
      line_q[m] <= line_rdata[m];
    end
    sample_q2 <= sample_q;
  end

  // Rows outside 0 to R - 1 read as zero. Row e + i (i = 1 to H) exists while
  // t + i <= R - 1 + H, and row e - i while t >= H + i.
  logic [H:1] below_ok;
  logic [H:1] above_ok;
  logic [3:0] centre_slot;

  always_ff @(posedge logic_clk) begin
    if (token_valid[1] && token_first) begin
      for (int i = 1; i <= H; i++) begin
        below_ok[i] <= 8'(row_index) + 8'(i) <= 8'(tile_rows_m1) + 8'(H);
        above_ok[i] <= 8'(row_index) >= 8'(H + i);
      end
      centre_slot <= row_centre;
    end
  end

  // Turn the slots so that rotated[0] is the centre row e, rotated[i] row e + i,
  // rotated[SLOTS - i] row e - i and rotated[H] row e - H.
  logic [31:0] slot_word [SLOTS];
  logic [31:0] rotated [SLOTS];
  logic [4:0]  slot_sum;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      slot_word[j] = line_q[j/2][32*(j%2) +: 32];
    end

    for (int m = 0; m < SLOTS; m++) begin
      slot_sum = 5'(centre_slot) + 5'(m);
      if (slot_sum >= 5'(SLOTS)) begin
        slot_sum = slot_sum - 5'(SLOTS);
      end
      rotated[m] = slot_word[SLOT_BITS'(slot_sum)];
    end
  end

  // pre-add the symmetric rows of both terms
  logic [31:0] below_word [1:H];
  logic [31:0] above_word [1:H];
  logic [16:0] back_pair [1:H];
  logic [16:0] mid_pair [1:H];

  always_comb begin
    for (int i = 1; i < H; i++) begin
      below_word[i] = below_ok[i] ? rotated[i] : '0;
      above_word[i] = above_ok[i] ? rotated[SLOTS-i] : '0;
    end
    below_word[H] = below_ok[H] ? sample_q2 : '0;
    above_word[H] = above_ok[H] ? rotated[H] : '0;

    for (int i = 1; i <= H; i++) begin
      back_pair[i] = {1'b0, below_word[i][15:0]} + {1'b0, above_word[i][15:0]};
      mid_pair[i]  = {1'b0, below_word[i][31:16]} + {1'b0, above_word[i][31:16]};
    end
  end

  logic [15:0] back_centre_q;
  logic [15:0] mid_centre_q;
  logic [16:0] back_pair_q [1:H];
  logic [16:0] mid_pair_q [1:H];

  always_ff @(posedge logic_clk) begin
    back_centre_q <= rotated[0][15:0];
    mid_centre_q  <= rotated[0][31:16];
    for (int i = 1; i <= H; i++) begin
      back_pair_q[i] <= back_pair[i];
      mid_pair_q[i]  <= mid_pair[i];
    end
  end

  // Local copies of the shadow parameters that the multiplies read. Each is selected
  // from the token's bank one stage before its use and loaded on the edge that moves
  // that bank on, so the far params flops and the bank mux sit in the cycle before the
  // multiply instead of in it. The copy equals params[bank] at the use because a bank
  // is never rewritten while a valid token of it is in this filter: the sequencer
  // writes params[b] only when it opens the tile after next into b, which open_allowed
  // permits only after tile_done released the tile now in b, and the updater raises
  // tile_done only after ew_written counted the last exposure row of that tile's final
  // pass, that is after its last token left stage WRITE_DEPTH - 1. The new tile of b
  // enters the row filter only after close_tile raised tiles_filled, after that write
  // (close_tile itself writes only shot_count and discarded, which are not copied).
  // An invalid token's products reach neither the window nor the line buffers, so
  // only valid tokens need the copy, and the checks below look at valid ones only.
  tile_params_t     tap_next;
  logic [H:0][11:0] tap_back_coef;
  logic [H:0][11:0] tap_mid_coef;

  assign tap_next = params[token_bank[2]];

  always_ff @(posedge logic_clk) begin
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

  // the bank's set at the multiply, for the checks of the local copies only
  assign tap_set = params[token_bank[3]];

  always_ff @(posedge logic_clk) begin
    back_centre_lo <= 22'(back_centre_q) * 22'(tap_back_coef[0][5:0]);
    back_centre_hi <= 22'(back_centre_q) * 22'(tap_back_coef[0][11:6]);
    mid_centre_lo  <= 22'(mid_centre_q) * 22'(tap_mid_coef[0][5:0]);
    mid_centre_hi  <= 22'(mid_centre_q) * 22'(tap_mid_coef[0][11:6]);
    for (int i = 1; i <= H; i++) begin
      back_pair_lo[i] <= 23'(back_pair_q[i]) * 23'(tap_back_coef[i][5:0]);
      back_pair_hi[i] <= 23'(back_pair_q[i]) * 23'(tap_back_coef[i][11:6]);
      mid_pair_lo[i]  <= 23'(mid_pair_q[i]) * 23'(tap_mid_coef[i][5:0]);
      mid_pair_hi[i]  <= 23'(mid_pair_q[i]) * 23'(tap_mid_coef[i][11:6]);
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

  always_ff @(posedge logic_clk) begin
    back_lo_q <= back_lo_sum;
    back_hi_q <= back_hi_sum;
    mid_lo_q  <= mid_lo_sum;
    mid_hi_q  <= mid_hi_sum;
  end

  // join the halves, divide by 4096 and saturate
  logic [31:0] back_total;
  logic [31:0] mid_total;
  logic [15:0] back_column;
  logic [15:0] mid_column;

  assign back_total = {back_hi_q, 6'b0} + 32'(back_lo_q);
  assign mid_total  = {mid_hi_q, 6'b0} + 32'(mid_lo_q);

  always_ff @(posedge logic_clk) begin
    back_column <= (|back_total[31:28]) ? 16'hffff : back_total[27:12];
    mid_column  <= (|mid_total[31:28]) ? 16'hffff : mid_total[27:12];
  end

  // local copy of the weights, selected at stage 5 like the coefficients above
  tile_params_t weight_next;
  logic [15:0]  weight_back;
  logic [15:0]  weight_mid;

  assign weight_next = params[token_bank[5]];

  always_ff @(posedge logic_clk) begin
    weight_back <= weight_next.back_weight;
    weight_mid  <= weight_next.mid_weight;
  end

  // multiply by weight bytes
  tile_params_t weight_set;
  logic [23:0]  back_weighted_lo;
  logic [23:0]  back_weighted_hi;
  logic [23:0]  mid_weighted_lo;
  logic [23:0]  mid_weighted_hi;

  assign weight_set = params[token_bank[6]];

  always_ff @(posedge logic_clk) begin
    back_weighted_lo <= 24'(back_column) * 24'(weight_back[7:0]);
    back_weighted_hi <= 24'(back_column) * 24'(weight_back[15:8]);
    mid_weighted_lo  <= 24'(mid_column) * 24'(weight_mid[7:0]);
    mid_weighted_hi  <= 24'(mid_column) * 24'(weight_mid[15:8]);
  end

  // sum the terms, divide by 4096 and saturate
  logic [24:0] weighted_hi;
  logic [32:0] exposure_total;
  logic [15:0] exposure;
  token_t      last_stage;

  assign weighted_hi    = 25'(back_weighted_hi) + 25'(mid_weighted_hi);
  assign exposure_total = {weighted_hi, 8'b0} + 33'(back_weighted_lo) + 33'(mid_weighted_lo);
  assign exposure       = (|exposure_total[32:28]) ? 16'hffff : exposure_total[27:12];
  assign last_stage     = token[WRITE_DEPTH-1];

  // Collect four samples a word. Lane 0 clears the word, so a last partial word has
  // zeros in its unused lanes.
  logic ew_row_done;

  always_ff @(posedge logic_clk) begin
    if (reset) begin
      ew_wr_valid <= 1'b0;
      ew_row_done <= 1'b0;
      ew_written  <= '0;
    end else begin
      ew_wr_valid <= token_valid[WRITE_DEPTH-1] && last_stage.write
                     && (last_stage.last || last_stage.col[1:0] == 2'd3);
      ew_row_done <= last_stage.last;
      if (ew_wr_valid && ew_row_done) begin
        ew_written <= ew_written + 16'd1;
      end
    end
  end

  always_ff @(posedge logic_clk) begin
    if (token_valid[WRITE_DEPTH-1]) begin
      ew_wr_lane <= last_stage.exp_row[0];
      ew_wr_addr <= {last_stage.exp_row[2:1], last_stage.col[6:2]};
      // Each lane is written by a case of its own: the synthesis front end dropped lanes
      // 1 to 3 when they were written through one indexed part-select.
      case (last_stage.col[1:0])
        2'd0: ew_wr_data <= {48'b0, exposure};
        2'd1: ew_wr_data[31:16] <= exposure;
        2'd2: ew_wr_data[47:32] <= exposure;
        default: ew_wr_data[63:48] <= exposure;
      endcase
    end
  end

  assign active = in_valid || (|token_valid) || ew_wr_valid;

  // count cycles since reset for the latency check
  logic [4:0] check_age;

  always_ff @(posedge logic_clk) begin
    if (reset) begin
      check_age <= '0;
    end else if (check_age != 5'd31) begin
      check_age <= check_age + 5'd1;
    end
  end

  // Each exposure word goes to the window WRITE_DEPTH cycles after its last column
  // arrives. The row filter adds H + 6 cycles, so the write comes H + 14 cycles after
  // row_begin plus that column, within the 22 allowed. The check waits WRITE_DEPTH
  // cycles after a reset, because a word begun before the reset is never written.
  assert property (@(posedge logic_clk) disable iff (reset || check_age < 5'(WRITE_DEPTH))
    !$past(in_valid && arrival.write && (arrival.last || in_col[1:0] == 2'd3), WRITE_DEPTH)
    || (ew_wr_valid && ew_wr_addr[4:0] == $past(in_col[6:2], WRITE_DEPTH)));

  // A valid token multiplies by its bank's current set: the local copies equal the
  // shadow parameters of the bank at stages 3 and 6.
  always_ff @(posedge logic_clk) begin
    if (!reset) begin
      if (token_valid[3]) begin
        assert (tap_back_coef == tap_set.back_coef[H:0] && tap_mid_coef == tap_set.mid_coef[H:0]);
      end
      if (token_valid[6]) begin
        assert (weight_back == weight_set.back_weight && weight_mid == weight_set.mid_weight);
      end
    end
  end

endmodule
