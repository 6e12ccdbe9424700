// Shot rasterizer

module rasterizer
  import pec_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic [3:0]            tiles_filled,
  input  tile_params_t [1:0]    params,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic                  rd_bank,
  output logic [11:0]           rd_seq,
  input  logic                  rsp_valid,
  output logic                  rsp_ready,
  input  shot_record_t          rsp_record,
  input  logic [7:0]            upd_job,
  input  logic [12:0]           upd_written,
  output logic [1:0]            rb_rd_valid,
  input  logic [1:0]            rb_rd_ready,
  output logic [1:0][5:0]       rb_rd_addr,
  input  logic [1:0][63:0]      rb_rd_data,
  output logic [1:0]            rb_wr_valid,
  output logic [1:0][5:0]       rb_wr_addr,
  output logic [1:0][63:0]      rb_wr_data,
  output logic [1:0]            rb_carry_valid,
  output logic [1:0][5:0]       rb_carry_addr,
  output logic [1:0][10:0]      rb_carry_data,
  output logic [15:0]           ras_done_row,
  input  logic [15:0]           rf_read_row,
  output logic                  active
);

  localparam int QUEUE_DEPTH = 4;

  // job sequence
  logic         running;
  logic [3:0]   tile;
  logic [1:0]   pass;
  logic [7:0]   job;
  logic [15:0]  dbase;
  logic [15:0]  dbase_next;
  logic [12:0]  req_count;
  logic [12:0]  rsp_count;
  tile_params_t job_params;
  logic [12:0]  shot_count;
  logic [6:0]   cols_m1;
  logic [5:0]   rows_m1;
  logic         job_ready;
  logic         job_end;
  logic         pipe_empty;

  // record requests
  logic [7:0]   upd_lead;
  logic         record_written;

  // record queue
  shot_record_t queue [QUEUE_DEPTH];
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [2:0]   queue_count;
  logic         rsp_take;
  logic         queue_push;
  logic         queue_pop;
  shot_record_t shot;

  // overlaps
  logic [4:0]   x_end;
  logic [4:0]   y_end;
  logic         x_split;
  logic         y_split;
  logic         dec_valid;
  logic         dec_load;
  logic [8:0]   dec_dose;
  logic [4:0]   dec_left_width;
  logic [3:0]   dec_right_width;
  logic [4:0]   dec_top_height;
  logic [3:0]   dec_bottom_height;
  logic [6:0]   dec_col;
  logic         dec_col_next;
  logic [5:0]   dec_row;
  logic         dec_row_next;

  // dose times width
  logic         mul_valid;
  logic         mul_load;
  logic [12:0]  mul_left;
  logic [12:0]  mul_right;
  logic [4:0]   mul_top_height;
  logic [3:0]   mul_bottom_height;
  logic [6:0]   mul_col;
  logic         mul_col_next;
  logic [15:0]  mul_row;
  logic         mul_row_next;
  logic [16:0]  top_left;
  logic [16:0]  top_right;
  logic [16:0]  bottom_left;
  logic [16:0]  bottom_right;

  // word request, one shot a beat
  logic                  req_valid;
  logic                  req_load;
  logic [15:0]           req_row;
  logic [6:0]            req_col;
  logic                  req_col_next;
  logic [4:0]            req_word_next;
  logic                  req_carry;
  logic [1:0]            req_use;
  logic [1:0]            req_slot;
  logic [1:0][10:0]      req_left;
  logic [1:0][10:0]      req_right;
  logic                  window_ok;
  logic                  enter_ok;
  logic                  hold_ok;
  logic                  entered;
  logic [15:0]           read_row;
  logic [15:0]           enter_ahead;
  logic [15:0]           hold_ahead;
  logic [1:0][5:0]       beat_addr;
  logic [1:0][3:0][10:0] beat_add;
  logic [1:0]            forward;
  logic [1:0]            need_read;
  logic [1:0]            lane_free;
  logic                  fire;
  logic [1:0]            carry_write;
  logic [1:0][5:0]       carry_addr;
  logic [1:0][10:0]      carry_add;

  // read-add-write loop
  logic [1:0]            loop_write;
  logic [1:0][5:0]       loop_addr;
  logic [1:0][3:0][10:0] loop_add;
  logic [1:0]            loop_forward;
  logic [1:0][3:0][15:0] loop_base;
  logic [1:0][3:0][15:0] loop_sum;
  logic [1:0][3:0][15:0] last_sum;

  // claim check
  logic [15:0]           claim_margin;

  // select the bank's shadow set
  assign job_params = params[tile[0]];
  assign shot_count = job_params.shot_count;
  assign cols_m1    = job_params.cols_m1;
  assign rows_m1    = job_params.rows_m1;
  assign dbase_next = dbase + 16'(rows_m1) + 16'd1;

  // start a tile once its end word is in, and run its later passes straight after
  assign job_ready  = (pass != 2'd0) | (tiles_filled != tile);
  assign pipe_empty = (queue_count == 3'd0) & ~dec_valid & ~mul_valid & ~req_valid;
  assign job_end    = running & (rsp_count == shot_count) & pipe_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      tile    <= '0;
      pass    <= '0;
      job     <= '0;
      dbase   <= '0;
    end else if (job_end) begin
      running <= 1'b0;
      job     <= job + 8'd1;
      dbase   <= dbase_next;
      if (pass == 2'd2) begin
        pass <= 2'd0;
        tile <= tile + 4'd1;
      end else begin
        pass <= pass + 2'd1;
      end
    end else if (job_ready) begin
      running <= 1'b1;
    end
  end

  // hold a later pass until the updater of the pass before has written the record back
  assign upd_lead       = upd_job - (job - 8'd1);
  assign record_written = (pass == 2'd0)
                        | (~upd_lead[7] & (upd_lead != 8'd0))
                        | ((upd_lead == 8'd0) & (upd_written > req_count));

  // request records in sequence order
  assign rd_valid = running & (req_count != shot_count) & record_written;
  assign rd_bank  = tile[0];
  assign rd_seq   = req_count[11:0];

  always_ff @(posedge clk) begin
    if (reset || job_end) begin
      req_count <= '0;
    end else if (rd_valid && rd_ready) begin
      req_count <= req_count + 13'd1;
    end
  end

  // queue responses, dropping excluded shots
  assign rsp_ready  = queue_count != 3'(QUEUE_DEPTH);
  assign rsp_take   = rsp_valid & rsp_ready;
  assign queue_push = rsp_take & ~rsp_record.excluded;
  assign queue_pop  = dec_load & (queue_count != 3'd0);
  assign shot       = queue[queue_head];

  always_ff @(posedge clk) begin
    if (reset || job_end) begin
      rsp_count <= '0;
    end else if (rsp_take) begin
      rsp_count <= rsp_count + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= rsp_record;
    end
  end

  // split the shot at the sample edge in each direction
  assign x_end   = 5'(shot.x[3:0]) + 5'(shot.w_m1) + 5'd1;
  assign y_end   = 5'(shot.y[3:0]) + 5'(shot.h_m1) + 5'd1;
  assign x_split = x_end > 5'd16;
  assign y_split = y_end > 5'd16;

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid <= 1'b0;
    end else if (dec_load) begin
      dec_valid <= queue_count != 3'd0;
    end
  end

  // drop the second column or row where it falls outside the tile
  always_ff @(posedge clk) begin
    if (dec_load) begin
      dec_dose          <= shot.dose;
      dec_left_width    <= x_split ? 5'd16 - 5'(shot.x[3:0]) : 5'(shot.w_m1) + 5'd1;
      dec_right_width   <= x_split ? x_end[3:0] : 4'd0;
      dec_top_height    <= y_split ? 5'd16 - 5'(shot.y[3:0]) : 5'(shot.h_m1) + 5'd1;
      dec_bottom_height <= y_split ? y_end[3:0] : 4'd0;
      dec_col           <= shot.x[10:4];
      dec_col_next      <= x_split & (shot.x[10:4] < cols_m1);
      dec_row           <= shot.y[9:4];
      dec_row_next      <= y_split & (shot.y[9:4] < rows_m1);
    end
  end

  // weigh the dose by the column overlaps and place the row globally
  always_ff @(posedge clk) begin
    if (reset) begin
      mul_valid <= 1'b0;
    end else if (mul_load) begin
      mul_valid <= dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mul_load) begin
      mul_left          <= 13'(dec_dose) * 13'(dec_left_width);
      mul_right         <= 13'(dec_dose) * 13'(dec_right_width);
      mul_top_height    <= dec_top_height;
      mul_bottom_height <= dec_bottom_height;
      mul_col           <= dec_col;
      mul_col_next      <= dec_col_next;
      mul_row           <= dbase + 16'(dec_row);
      mul_row_next      <= dec_row_next;
    end
  end

  // multiply by the row overlaps, then divide by 64
  assign top_left     = 17'(mul_left) * 17'(mul_top_height);
  assign top_right    = 17'(mul_right) * 17'(mul_top_height);
  assign bottom_left  = 17'(mul_left) * 17'(mul_bottom_height);
  assign bottom_right = 17'(mul_right) * 17'(mul_bottom_height);

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= 1'b0;
    end else if (req_load) begin
      req_valid <= mul_valid;
    end
  end

  // row g goes to lane g[0] and row g + 1 to the other lane
  always_ff @(posedge clk) begin
    if (req_load) begin
      req_row       <= mul_row;
      req_col       <= mul_col;
      req_col_next  <= mul_col_next;
      req_word_next <= mul_col[6:2] + 5'd1;
      req_carry     <= mul_col_next & (mul_col[1:0] == 2'd3);
      for (int lane = 0; lane < 2; lane++) begin
        if (mul_row[0] == 1'(lane)) begin
          req_use[lane]   <= 1'b1;
          req_slot[lane]  <= mul_row[1];
          req_left[lane]  <= top_left[16:6];
          req_right[lane] <= top_right[16:6];
        end else begin
          req_use[lane]   <= mul_row_next;
          req_slot[lane]  <= mul_row[1] ^ mul_row[0];
          req_left[lane]  <= bottom_left[16:6];
          req_right[lane] <= bottom_right[16:6];
        end
      end
    end
  end

  // register the row filter's count
  // A late count can only hold a shot back, because the count never falls.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_row <= '0;
    end else begin
      read_row <= rf_read_row;
    end
  end

  // allow a shot at most two rows past the row filter
  assign enter_ahead = mul_row - read_row;
  assign hold_ahead  = req_row - read_row;

  // test both candidates for the next cycle's shot
  always_ff @(posedge clk) begin
    if (reset) begin
      enter_ok <= 1'b0;
      hold_ok  <= 1'b0;
      entered  <= 1'b0;
    end else begin
      enter_ok <= $signed(enter_ahead) <= 16'sd2;
      hold_ok  <= $signed(hold_ahead) <= 16'sd2;
      entered  <= req_load;
    end
  end

  assign window_ok = entered ? enter_ok : hold_ok;

  // place the overlaps in the shot's word
  // The part that crosses into the next word goes to the row buffer's carry store instead.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      beat_addr[lane] = {req_slot[lane], req_col[6:2]};
      for (int pos = 0; pos < 4; pos++) begin
        if (req_col[1:0] == 2'(pos)) begin
          beat_add[lane][pos] = req_left[lane];
        end else if (req_col_next && 3'(req_col[1:0]) + 3'd1 == 3'(pos)) begin
          beat_add[lane][pos] = req_right[lane];
        end else begin
          beat_add[lane][pos] = 11'd0;
        end
      end
    end
  end

  // forward the word being written instead of reading it again
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      forward[lane]   = loop_write[lane] & (loop_addr[lane] == beat_addr[lane]);
      need_read[lane] = req_use[lane] & ~forward[lane];
      lane_free[lane] = ~need_read[lane] | rb_rd_ready[lane];
    end
  end

  // issue both lanes of a beat together
  assign fire     = req_valid & window_ok & lane_free[0] & lane_free[1];
  assign req_load = ~req_valid | fire;
  assign mul_load = req_load | ~mul_valid;
  assign dec_load = mul_load | ~dec_valid;

  assign rb_rd_valid = {fire & need_read[1], fire & need_read[0]};
  assign rb_rd_addr  = beat_addr;

  always_ff @(posedge clk) begin
    if (reset) begin
      loop_write <= '0;
    end else begin
      loop_write <= {fire & req_use[1], fire & req_use[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      loop_addr    <= beat_addr;
      loop_add     <= beat_add;
      loop_forward <= forward;
    end
  end

  // add into the read word and write it back in the same cycle
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int pos = 0; pos < 4; pos++) begin
        logic [16:0] total;
        loop_base[lane][pos] = loop_forward[lane] ? last_sum[lane][pos] : rb_rd_data[lane][16*pos +: 16];
        total                = 17'(loop_base[lane][pos]) + 17'(loop_add[lane][pos]);
        loop_sum[lane][pos]  = total[16] ? 16'hffff : total[15:0];
      end
    end
  end

  assign rb_wr_valid = loop_write;
  assign rb_wr_addr  = loop_addr;
  assign rb_wr_data  = loop_sum;

  // send the crossing part to the carry store alongside the write
  always_ff @(posedge clk) begin
    if (reset) begin
      carry_write <= '0;
    end else begin
      carry_write <= {fire & req_use[1] & req_carry, fire & req_use[0] & req_carry};
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      for (int lane = 0; lane < 2; lane++) begin
        carry_addr[lane] <= {req_slot[lane], req_word_next};
        carry_add[lane]  <= req_right[lane];
      end
    end
  end

  assign rb_carry_valid = carry_write;
  assign rb_carry_addr  = carry_addr;
  assign rb_carry_data  = carry_add;

  // keep the sum for forwarding
  // It is taken in every cycle without an enable, because a forward only ever follows a write.
  always_ff @(posedge clk) begin
    last_sum <= loop_sum;
  end

  // claim the rows below the next shot, and the whole job at its end
  always_ff @(posedge clk) begin
    if (reset) begin
      ras_done_row <= '0;
    end else if (job_end) begin
      ras_done_row <= dbase_next;
    end else if (req_valid) begin
      ras_done_row <= req_row;
    end
  end

  // shots arrive sorted by row, so no shot lands in a claimed row
  assign claim_margin = req_row - ras_done_row;

  assert property (@(posedge clk) disable iff (reset) !(req_valid && claim_margin[15]));

  // run the clock while a job can start or anything is in flight
  assign active = (~running & job_ready)
                | job_end
                | rd_valid
                | rsp_valid
                | (queue_count != 3'd0)
                | dec_valid
                | mul_valid
                | req_valid
                | (|loop_write)
                | (|carry_write);

endmodule
