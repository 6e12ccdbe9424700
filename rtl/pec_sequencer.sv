// Tile sequencer

module pec_sequencer
  import pec_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // registers
  input  logic               hold,
  input  coef_set_t          live_set,

  // intake
  input  logic               open_tile,
  input  logic [6:0]         open_cols_m1,
  input  logic [5:0]         open_rows_m1,
  input  logic [1:0]         open_target_sel,
  input  logic               close_tile,
  input  logic [12:0]        close_shot_count,
  input  logic               close_discarded,

  // updater
  input  logic               tile_done,

  output logic               open_allowed,
  output logic               fill_bank,
  output logic [3:0]         tiles_filled,

  // The shadow sets are written on their bank clocks and the shot counts on
  // clk, so lint is told to expect several clocked drivers.
  /* verilator lint_off MULTIDRIVEN */
  output tile_params_t [1:0] params,
  /* verilator lint_on MULTIDRIVEN */

  output logic               engine_idle
);

  logic [3:0] tiles_opened;
  logic [3:0] tiles_released;
  logic [1:0] in_flight;

  // count tiles
  always_ff @(posedge clk) begin
    if (reset) begin
      tiles_opened   <= '0;
      tiles_filled   <= '0;
      tiles_released <= '0;
    end else begin
      tiles_opened   <= tiles_opened + 4'(open_tile);
      tiles_filled   <= tiles_filled + 4'(close_tile);
      tiles_released <= tiles_released + 4'(tile_done);
    end
  end

  // Keep tiles_opened - tiles_released (0 to 2) in its own register, so that
  // the header decision does not wait for a subtractor.
  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
    end else begin
      unique case ({open_tile, tile_done})
        2'b10:   in_flight <= in_flight + 1'b1;
        2'b01:   in_flight <= in_flight - 1'b1;
        default: in_flight <= in_flight;
      endcase
    end
  end

  assign open_allowed = ~in_flight[1] & ~hold;
  assign fill_bank    = tiles_filled[0];
  assign engine_idle  = in_flight == 2'd0;

  // shadow set clocks
  logic [1:0] bank_load;
  logic [1:0] bank_clk;

  // Open a bank gate in reset as well, because the shadow sets reset synchronously.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_load[b] = open_tile && fill_bank == 1'(b);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_load[b] | reset),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[b])
    );

    // fill the shadow set
    always_ff @(posedge bank_clk[b]) begin
      if (reset) begin
        params[b].back_coef      <= '0;
        params[b].mid_coef       <= '0;
        params[b].back_weight    <= '0;
        params[b].mid_weight     <= '0;
        params[b].forward_weight <= '0;
        params[b].dose_min       <= '0;
        params[b].dose_max       <= '0;
        params[b].target         <= '0;
        params[b].cols_m1        <= '0;
        params[b].rows_m1        <= '0;
      end else begin
        params[b].back_coef      <= live_set.back_coef;
        params[b].mid_coef       <= live_set.mid_coef;
        params[b].back_weight    <= live_set.back_weight;
        params[b].mid_weight     <= live_set.mid_weight;
        params[b].forward_weight <= live_set.forward_weight;
        params[b].dose_min       <= live_set.dose_min;
        params[b].dose_max       <= live_set.dose_max;
        params[b].target         <= live_set.target[open_target_sel];
        params[b].cols_m1        <= open_cols_m1;
        params[b].rows_m1        <= open_rows_m1;
      end
    end
  end

  // The shot count and discard flag are also written at close_tile, so they
  // stay on clk.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int b = 0; b < 2; b++) begin
        params[b].shot_count <= '0;
        params[b].discarded  <= 1'b0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (bank_load[b]) begin
          params[b].shot_count <= '0;
          params[b].discarded  <= 1'b0;
        end
        if (close_tile && fill_bank == 1'(b)) begin
          params[b].shot_count <= close_shot_count;
          params[b].discarded  <= close_discarded;
        end
      end
    end
  end

  // check the tile order
  always_ff @(posedge clk) begin
    if ($past(reset) == 1'b1) begin
      assert (params == '0);
    end
    if (!reset) begin
      assert (in_flight == 2'(tiles_opened - tiles_released));
      assert (!(open_tile && !open_allowed));
      assert (!(open_tile && close_tile));
      assert (!(tile_done && tiles_released == tiles_filled));
    end
  end

endmodule
