// Density row buffer

module row_buffer (
  input  logic             clk,
  input  logic             reset,
  input  logic [1:0]       ras_rd_valid,
  output logic [1:0]       ras_rd_ready,
  input  logic [1:0][5:0]  ras_rd_addr,
  output logic [1:0][63:0] ras_rd_data,
  input  logic [1:0]       ras_wr_valid,
  input  logic [1:0][5:0]  ras_wr_addr,
  input  logic [1:0][63:0] ras_wr_data,
  input  logic [1:0]       ras_carry_valid,
  input  logic [1:0][5:0]  ras_carry_addr,
  input  logic [1:0][10:0] ras_carry_data,
  input  logic             rf_rd_valid,
  input  logic             rf_rd_lane,
  input  logic [5:0]       rf_rd_addr,
  output logic [63:0]      rf_rd_data
);

  logic [1:0]       rf_take;
  logic [1:0]       read;
  logic [1:0][5:0]  read_addr;
  logic [1:0][63:0] macro_data;
  logic [1:0][63:0] cleared;
  logic [1:0]       read_cleared;
  logic [1:0][63:0] masked;
  logic [1:0][63:0][15:0] carry;
  logic [1:0][15:0]  carry_sum;
  logic [1:0][15:0]  carry_out;
  logic [15:0]       carry_q;
  logic [15:0]       carry_word_q;
  logic [16:0]       head_total;
  logic [15:0]       head_sum;
  logic              rf_pending;
  logic              rf_word_pending;
  logic              rf_lane_q;
  logic [63:0]       rf_data_q;
  logic [63:0]       rf_sum_q;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    // give the row filter the read port ahead of the rasterizer
    assign rf_take[lane]      = rf_rd_valid & (rf_rd_lane == 1'(lane));
    assign ras_rd_ready[lane] = ~rf_take[lane];
    assign read[lane]         = rf_take[lane] | ras_rd_valid[lane];
    assign read_addr[lane]    = rf_take[lane] ? rf_rd_addr : ras_rd_addr[lane];

    sram_2p_64x64 u_macro (
      .clk   (clk),
      .read  (read[lane]),
      .raddr (read_addr[lane]),
      .rdata (macro_data[lane]),
      .write (ras_wr_valid[lane]),
      .waddr (ras_wr_addr[lane]),
      .wdata (ras_wr_data[lane]),
      .wmask ({64{1'b1}})
    );

    // sample the flag of the word being read, ahead of this cycle's update
    // The sample is taken in every cycle, so the rasterizer's late request stays out of this path.
    // A word read out without a request is never used.
    always_ff @(posedge clk) begin
      if (reset) begin
        read_cleared[lane] <= 1'b1;
      end else if (rf_take[lane]) begin
        read_cleared[lane] <= cleared[lane][rf_rd_addr];
      end else begin
        read_cleared[lane] <= cleared[lane][ras_rd_addr[lane]];
      end
    end

    // clear on a rasterizer write, set behind a row-filter read
    always_ff @(posedge clk) begin
      for (int word = 0; word < 64; word++) begin
        if (reset) begin
          cleared[lane][word] <= 1'b1;
        end else if (ras_wr_valid[lane] && ras_wr_addr[lane] == 6'(word)) begin
          cleared[lane][word] <= 1'b0;
        end else if (rf_take[lane] && rf_rd_addr == 6'(word)) begin
          cleared[lane][word] <= 1'b1;
        end
      end
    end

    // mask a cleared word to zero
    assign masked[lane] = macro_data[lane] & ~{64{read_cleared[lane]}};

    // add a crossing part into its carry entry, saturating
    always_comb begin
      logic [16:0] total;
      total            = 17'(carry[lane][ras_carry_addr[lane]]) + 17'(ras_carry_data[lane]);
      carry_sum[lane]  = total[16] ? 16'hffff : total[15:0];
      carry_out[lane]  = carry[lane][rf_rd_addr];
    end

    // Sample 0 of a word collects the parts of shots that start in the word before,
    // so the word 0 entries are never written and stay zero.
    for (genvar word = 0; word < 64; word++) begin : g_carry
      if (word % 32 == 0) begin : g_edge
        assign carry[lane][word] = '0;
      end else begin : g_entry
        always_ff @(posedge clk) begin
          if (reset) begin
            carry[lane][word] <= '0;
          end else if (ras_carry_valid[lane] && ras_carry_addr[lane] == 6'(word)) begin
            carry[lane][word] <= carry_sum[lane];
          end else if (rf_take[lane] && rf_rd_addr == 6'(word)) begin
            carry[lane][word] <= '0;
          end
        end
      end
    end

  end

  // rasterizer data goes straight from the macro into its add loop
  assign ras_rd_data = masked;

  // register the row-filter word
  always_ff @(posedge clk) begin
    if (reset) begin
      rf_pending      <= 1'b0;
      rf_word_pending <= 1'b0;
    end else begin
      rf_pending      <= rf_rd_valid;
      rf_word_pending <= rf_pending;
    end
  end

  // take the read word's carry with the read
  always_ff @(posedge clk) begin
    rf_lane_q <= rf_rd_lane;
    if (rf_rd_valid) begin
      carry_q <= carry_out[rf_rd_lane];
    end
  end

  always_ff @(posedge clk) begin
    if (rf_pending) begin
      rf_data_q    <= masked[rf_lane_q];
      carry_word_q <= carry_q;
    end
  end

  // add the carry into sample 0 in a stage of its own, saturating
  assign head_total = 17'(rf_data_q[15:0]) + 17'(carry_word_q);
  assign head_sum   = head_total[16] ? 16'hffff : head_total[15:0];

  always_ff @(posedge clk) begin
    if (rf_word_pending) begin
      rf_sum_q <= {rf_data_q[63:16], head_sum};
    end
  end

  assign rf_rd_data = rf_sum_q;

  // the row filter only reads rows that the rasterizer has finished
  assert property (@(posedge clk) disable iff (reset)
    !(rf_rd_valid && ras_wr_valid[rf_rd_lane] && ras_wr_addr[rf_rd_lane] == rf_rd_addr));

  assert property (@(posedge clk) disable iff (reset)
    !(rf_rd_valid && ras_carry_valid[rf_rd_lane] && ras_carry_addr[rf_rd_lane] == rf_rd_addr));

endmodule
