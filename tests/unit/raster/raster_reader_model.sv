// Behavioural row-filter reader for the rasterizer testbench

module raster_reader_model
  import raster_tb_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  longint      cycle,
  input  bit          paced,
  input  int          read_percent,
  input  logic [15:0] ras_done_row,
  output logic        rf_rd_valid,
  output logic        rf_rd_lane,
  output logic [5:0]  rf_rd_addr,
  input  logic [63:0] rf_rd_data,
  output logic [15:0] rf_read_row,
  output int          rows_read,
  output longint      words_checked,
  output longint      dummy_reads
);

  typedef struct packed {
    logic        valid;
    logic        dummy;
    logic [31:0] job;
    logic [31:0] row;
    logic [31:0] word;
  } read_t;

  read_t flight [4];
  int    job;
  int    row;
  int    word;
  int    rows_next;

  always @(posedge clk) begin
    if (reset) begin
      job       = 0;
      row       = 0;
      word      = 0;
      rows_next = 0;
      foreach (flight[i]) begin
        flight[i] = '0;
      end
      rf_rd_valid <= 1'b0;
      rf_read_row <= '0;
      rows_read   <= 0;
      words_checked <= 0;
      dummy_reads   <= 0;
    end else begin
      read_t issued;
      int    global_row;
      bit    turn;
      bit    row_ready;

      // check the word requested four edges ago, now on rf_rd_data
      if (flight[3].valid && !flight[3].dummy) begin
        for (int pos = 0; pos < 4; pos++) begin
          int unsigned expected;
          int unsigned actual;
          expected = expected_sample(flight[3].job, flight[3].row, 4 * flight[3].word + pos);
          actual   = rf_rd_data[16 * pos +: 16];
          if (actual != expected) begin
            fail($sformatf("density job %0d row %0d col %0d is %0d, expected %0d",
                           flight[3].job, flight[3].row, 4 * flight[3].word + pos, actual, expected));
          end
        end
        words_checked <= words_checked + 1;
      end
      flight[3] = flight[2];
      flight[2] = flight[1];
      flight[1] = flight[0];

      // the count of read rows rises at the edge that takes the row's last read
      rf_read_row <= 16'(rows_next);
      rows_read   <= rows_next;

      // read the next word once the rasterizer has finished its row
      issued = '0;
      if (job < job_total()) begin
        global_row = job_row_base[job] + row;
        row_ready  = $signed(16'(ras_done_row - 16'(global_row))) > 0;
        turn       = paced ? (cycle % 4 == 0) : (random_range(0, 99) < read_percent);
        if (turn && row_ready) begin
          issued = '{valid: 1'b1, dummy: 1'b0, job: job, row: row, word: word};
        end else if (turn && paced && tile_cols[job_tile[job]] <= 124) begin
          // take the slot anyway with word 31 of the row's slot, which this tile never writes
          issued = '{valid: 1'b1, dummy: 1'b1, job: job, row: row, word: 31};
          dummy_reads <= dummy_reads + 1;
        end
        rf_rd_valid <= issued.valid;
        rf_rd_lane  <= 1'(global_row);
        rf_rd_addr  <= {1'(global_row >> 1), 5'(issued.word)};
      end else begin
        rf_rd_valid <= 1'b0;
      end
      flight[0] = issued;

      // step to the next word, row and job
      if (issued.valid && !issued.dummy) begin
        word++;
        if (4 * word >= tile_cols[job_tile[job]]) begin
          word = 0;
          row++;
          rows_next++;
          if (row == tile_rows[job_tile[job]]) begin
            row = 0;
            job++;
          end
        end
      end
    end
  end

endmodule
