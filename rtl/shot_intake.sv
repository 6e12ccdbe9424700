// Shot intake

module shot_intake
  import pec_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // shot input
  input  logic         shot_in_valid,
  output logic         shot_in_ready,
  input  logic [63:0]  shot_in_data,

  // sequencer
  input  logic         open_allowed,
  input  logic         fill_bank,
  output logic         open_tile,
  output logic [6:0]   open_cols_m1,
  output logic [5:0]   open_rows_m1,
  output logic [1:0]   open_target_sel,
  output logic         close_tile,
  output logic [12:0]  close_shot_count,
  output logic         close_discarded,

  // shot store
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic         wr_bank,
  output logic [11:0]  wr_seq,
  output shot_record_t wr_record,

  // event counters
  output logic         excluded_event,
  output logic         discarded_event,
  output logic         protocol_event,

  // status
  output logic         header_waiting,

  output logic         active
);

  // keep the fields in use
  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  dose;
    logic [3:0]  h_m1;
    logic [3:0]  w_m1;
    logic [9:0]  y;
    logic [13:0] low;
  } in_word_t;

  in_word_t incoming;

  assign incoming.kind = shot_in_data[63:62];
  assign incoming.dose = shot_in_data[55:48];
  assign incoming.h_m1 = shot_in_data[39:36];
  assign incoming.w_m1 = shot_in_data[35:32];
  assign incoming.y    = shot_in_data[25:16];
  assign incoming.low  = shot_in_data[13:0];

  // buffer two input words
  in_word_t head;
  in_word_t second;
  logic     head_valid;
  logic     second_valid;
  logic     ready;
  logic     push;
  logic     pop;
  logic     next_head_valid;
  logic     next_second_valid;

  assign push = shot_in_valid & ready;

  // find the next occupancy
  always_comb begin
    next_head_valid   = head_valid;
    next_second_valid = second_valid;
    if (!head_valid || pop) begin
      next_head_valid   = second_valid | push;
      next_second_valid = second_valid & push;
    end else if (push) begin
      next_second_valid = 1'b1;
    end
  end

  // register occupancy and ready
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
      ready        <= 1'b1;
    end else begin
      head_valid   <= next_head_valid;
      second_valid <= next_second_valid;
      ready        <= ~(next_head_valid & next_second_valid);
    end
  end

  // move words toward the head
  always_ff @(posedge clk) begin
    if (!head_valid || pop) begin
      if (second_valid) begin
        head <= second;
      end else if (push) begin
        head <= incoming;
      end
    end
    if (push) begin
      second <= incoming;
    end
  end

  assign shot_in_ready = ready;

  // track the open tile
  logic        in_tile;
  logic [12:0] shot_count;
  logic        discarded;
  logic [5:0]  last_row;
  logic [6:0]  cols_m1;
  logic [5:0]  rows_m1;

  // decode the head word
  logic        head_header;
  logic        head_shot;
  logic        head_end;
  logic        write_free;
  logic [6:0]  grid_col;
  logic [5:0]  grid_row;
  logic        excluded;
  logic        take_header;
  logic        store_shot;
  logic        discard_shot;
  logic        protocol_error;
  logic        take_end;

  assign head_header = head_valid && head.kind == WORD_HEADER;
  assign head_shot   = head_valid && head.kind == WORD_SHOT;
  assign head_end    = head_valid && head.kind == WORD_END;
  assign write_free  = ~wr_valid | wr_ready;

  assign grid_col = head.low[10:4];
  assign grid_row = head.y[9:4];
  assign excluded = grid_col > cols_m1 || grid_row > rows_m1 || grid_row < last_row;

  assign take_header    = head_header & ~in_tile & open_allowed;
  assign store_shot     = head_shot & in_tile & ~shot_count[12] & write_free;
  assign discard_shot   = head_shot & in_tile & shot_count[12];
  assign take_end       = head_end & in_tile & write_free;
  assign protocol_error = (head_header & in_tile) | ((head_shot | head_end) & ~in_tile);

  // ECO 2: a header at the head that the sequencer does not let open
  assign header_waiting = head_header & ~in_tile & ~open_allowed;

  // A waiting header, a shot with the write slot full and a tile end with a
  // write pending stay at the head.
  assign pop = (head_valid && head.kind == WORD_IDLE)
             | take_header
             | store_shot
             | discard_shot
             | take_end
             | protocol_error;

  // count shots and follow the row order
  always_ff @(posedge clk) begin
    if (reset) begin
      in_tile    <= 1'b0;
      shot_count <= '0;
      discarded  <= 1'b0;
      last_row   <= '0;
    end else begin
      if (take_header) begin
        in_tile    <= 1'b1;
        shot_count <= '0;
        discarded  <= 1'b0;
        last_row   <= '0;
      end
      if (store_shot) begin
        shot_count <= shot_count + 1'b1;
        if (!excluded) begin
          last_row <= grid_row;
        end
      end
      if (discard_shot) begin
        discarded <= 1'b1;
      end
      if (take_end) begin
        in_tile <= 1'b0;
      end
    end
  end

  // keep the tile size
  always_ff @(posedge clk) begin
    if (take_header) begin
      cols_m1 <= head.low[6:0];
      rows_m1 <= head.low[13:8];
    end
  end

  // report headers and tile ends
  assign open_tile        = take_header;
  assign open_cols_m1     = head.low[6:0];
  assign open_rows_m1     = head.low[13:8];
  assign open_target_sel  = head.y[1:0];
  assign close_tile       = take_end;
  assign close_shot_count = shot_count;
  assign close_discarded  = discarded;

  // register the store write
  logic write_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else if (store_shot) begin
      write_valid <= 1'b1;
    end else if (wr_ready) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (store_shot) begin
      wr_bank            <= fill_bank;
      wr_seq             <= shot_count[11:0];
      wr_record.excluded <= excluded;
      wr_record.dose     <= {head.dose, 1'b0};
      wr_record.h_m1     <= head.h_m1;
      wr_record.w_m1     <= head.w_m1;
      wr_record.y        <= head.y;
      wr_record.x        <= head.low[10:0];
    end
  end

  assign wr_valid = write_valid;

  // pulse the event counters
  logic excluded_pulse;
  logic discarded_pulse;
  logic protocol_pulse;

  always_ff @(posedge clk) begin
    if (reset) begin
      excluded_pulse  <= 1'b0;
      discarded_pulse <= 1'b0;
      protocol_pulse  <= 1'b0;
    end else begin
      excluded_pulse  <= store_shot & excluded;
      discarded_pulse <= discard_shot;
      protocol_pulse  <= protocol_error;
    end
  end

  assign excluded_event  = excluded_pulse;
  assign discarded_event = discarded_pulse;
  assign protocol_event  = protocol_pulse;

  // Keep the clock running while a word can arrive, a word waits, a write is
  // pending or a pulse must be cleared. An excluded pulse always comes with a
  // pending write.
  assign active = push
                | head_valid
                | write_valid
                | discarded_pulse
                | protocol_pulse;

endmodule
