// Paihia-PEC dose engine

module pec_engine
  import pec_pkg::*;
#(
  parameter int TAPS = 11
) (
  // core clock and reset, south edge
  input  logic        clk,
  input  logic        rst_n,

  // shot input, west edge
  input  logic        shot_in_valid,
  output logic        shot_in_ready,
  input  logic [63:0] shot_in_data,

  // dose output, east edge
  output logic        dose_out_valid,
  input  logic        dose_out_ready,
  output logic [31:0] dose_out_data,

  // register port, north edge
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // scan, north edge
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // reset synchronizers
  logic core_rst_n;
  logic reg_core_rst_n;
  logic core_reset;
  logic reg_reset;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_core_rst_n)
  );

  assign core_reset = ~core_rst_n;
  assign reg_reset  = ~reg_core_rst_n;

  // unit clocks
  logic intake_active;
  logic raster_active;
  logic row_active;
  logic column_active;
  logic updater_active;
  logic output_active;
  logic intake_clk;
  logic raster_clk;
  logic row_clk;
  logic column_clk;
  logic updater_clk;
  logic output_clk;

  // open every gate while the core is in reset, so synchronous resets reach all flops
  clock_gate u_intake_gate (
    .clk         (clk),
    .enable      (intake_active | core_reset),
    .test_enable (scan_en),
    .gated_clk   (intake_clk)
  );

  clock_gate u_raster_gate (
    .clk         (clk),
    .enable      (raster_active | core_reset),
    .test_enable (scan_en),
    .gated_clk   (raster_clk)
  );

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_active | core_reset),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (column_active | core_reset),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  clock_gate u_updater_gate (
    .clk         (clk),
    .enable      (updater_active | core_reset),
    .test_enable (scan_en),
    .gated_clk   (updater_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_active | core_reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // register port and crossing
  logic        xfer_req;
  logic        xfer_write;
  logic [7:0]  xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;
  logic        reg_ack_q;

  reg_port u_reg_port (
    .reg_clk    (reg_clk),
    .reg_reset  (reg_reset),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack_q),
    .reg_rdata  (reg_rdata),
    .xfer_req   (xfer_req),
    .xfer_write (xfer_write),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata)
  );

  assign reg_ack = reg_ack_q & reg_core_rst_n;

  coef_set_t   live_set;
  logic        hold;
  logic        excluded_event;
  logic        discarded_event;
  logic        protocol_event;
  logic        tile_done;
  logic        engine_idle;
  logic        header_waiting;

  reg_file u_reg_file (
    .clk             (clk),
    .reset           (core_reset),
    .xfer_req        (xfer_req),
    .xfer_write      (xfer_write),
    .xfer_addr       (xfer_addr),
    .xfer_wdata      (xfer_wdata),
    .xfer_ack        (xfer_ack),
    .xfer_rdata      (xfer_rdata),
    .live_set        (live_set),
    .hold            (hold),
    .engine_idle     (engine_idle),
    .header_waiting  (header_waiting),
    .excluded_event  (excluded_event),
    .discarded_event (discarded_event),
    .protocol_event  (protocol_event),
    .tile_done       (tile_done)
  );

  // sequencer
  logic                open_allowed;
  logic                fill_bank;
  logic                open_tile;
  logic [6:0]          open_cols_m1;
  logic [5:0]          open_rows_m1;
  logic [1:0]          open_target_sel;
  logic                close_tile;
  logic [12:0]         close_shot_count;
  logic                close_discarded;
  logic [3:0]          tiles_filled;
  tile_params_t [1:0]  params;

  pec_sequencer u_sequencer (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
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

  // shot intake
  logic         shot_in_ready_q;
  logic         store_wr_valid;
  logic         store_wr_ready;
  logic         store_wr_bank;
  logic [11:0]  store_wr_seq;
  shot_record_t store_wr_record;

  shot_intake u_intake (
    .clk              (intake_clk),
    .reset            (core_reset),
    .shot_in_valid    (shot_in_valid),
    .shot_in_ready    (shot_in_ready_q),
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
    .wr_valid         (store_wr_valid),
    .wr_ready         (store_wr_ready),
    .wr_bank          (store_wr_bank),
    .wr_seq           (store_wr_seq),
    .wr_record        (store_wr_record),
    .excluded_event   (excluded_event),
    .discarded_event  (discarded_event),
    .protocol_event   (protocol_event),
    .header_waiting   (header_waiting),
    .active           (intake_active)
  );

  assign shot_in_ready = shot_in_ready_q & core_rst_n;

  // shot store
  logic         ras_rd_valid;
  logic         ras_rd_ready;
  logic         ras_rd_bank;
  logic [11:0]  ras_rd_seq;
  logic         ras_rsp_valid;
  logic         ras_rsp_ready;
  shot_record_t ras_rsp_record;
  logic         upd_rd_valid;
  logic         upd_rd_ready;
  logic         upd_rd_bank;
  logic [11:0]  upd_rd_seq;
  logic         upd_rsp_valid;
  logic         upd_rsp_ready;
  shot_record_t upd_rsp_record;
  logic         upd_wr_valid;
  logic         upd_wr_ready;
  logic         upd_wr_bank;
  logic [11:0]  upd_wr_seq;
  shot_record_t upd_wr_record;

  shot_store u_store (
    .clk            (clk),
    .reset          (core_reset),
    .wr_valid       (store_wr_valid),
    .wr_ready       (store_wr_ready),
    .wr_bank        (store_wr_bank),
    .wr_seq         (store_wr_seq),
    .wr_record      (store_wr_record),
    .upd_wr_valid   (upd_wr_valid),
    .upd_wr_ready   (upd_wr_ready),
    .upd_wr_bank    (upd_wr_bank),
    .upd_wr_seq     (upd_wr_seq),
    .upd_wr_record  (upd_wr_record),
    .ras_rd_valid   (ras_rd_valid),
    .ras_rd_ready   (ras_rd_ready),
    .ras_rd_bank    (ras_rd_bank),
    .ras_rd_seq     (ras_rd_seq),
    .ras_rsp_valid  (ras_rsp_valid),
    .ras_rsp_ready  (ras_rsp_ready),
    .ras_rsp_record (ras_rsp_record),
    .upd_rd_valid   (upd_rd_valid),
    .upd_rd_ready   (upd_rd_ready),
    .upd_rd_bank    (upd_rd_bank),
    .upd_rd_seq     (upd_rd_seq),
    .upd_rsp_valid  (upd_rsp_valid),
    .upd_rsp_ready  (upd_rsp_ready),
    .upd_rsp_record (upd_rsp_record)
  );

  // rasterizer and row buffer
  logic [1:0]        rb_ras_rd_valid;
  logic [1:0]        rb_ras_rd_ready;
  logic [1:0][5:0]   rb_ras_rd_addr;
  logic [1:0][63:0]  rb_ras_rd_data;
  logic [1:0]        rb_ras_wr_valid;
  logic [1:0][5:0]   rb_ras_wr_addr;
  logic [1:0][63:0]  rb_ras_wr_data;
  logic [1:0]        rb_ras_carry_valid;
  logic [1:0][5:0]   rb_ras_carry_addr;
  logic [1:0][10:0]  rb_ras_carry_data;
  logic              rb_rf_rd_valid;
  logic              rb_rf_rd_lane;
  logic [5:0]        rb_rf_rd_addr;
  logic [63:0]       rb_rf_rd_data;
  logic [15:0]       ras_done_row;
  logic [15:0]       rf_read_row;
  logic [7:0]        upd_job;
  logic [12:0]       upd_written;

  rasterizer u_rasterizer (
    .clk            (raster_clk),
    .reset          (core_reset),
    .tiles_filled   (tiles_filled),
    .params         (params),
    .rd_valid       (ras_rd_valid),
    .rd_ready       (ras_rd_ready),
    .rd_bank        (ras_rd_bank),
    .rd_seq         (ras_rd_seq),
    .rsp_valid      (ras_rsp_valid),
    .rsp_ready      (ras_rsp_ready),
    .rsp_record     (ras_rsp_record),
    .upd_job        (upd_job),
    .upd_written    (upd_written),
    .rb_rd_valid    (rb_ras_rd_valid),
    .rb_rd_ready    (rb_ras_rd_ready),
    .rb_rd_addr     (rb_ras_rd_addr),
    .rb_rd_data     (rb_ras_rd_data),
    .rb_wr_valid    (rb_ras_wr_valid),
    .rb_wr_addr     (rb_ras_wr_addr),
    .rb_wr_data     (rb_ras_wr_data),
    .rb_carry_valid (rb_ras_carry_valid),
    .rb_carry_addr  (rb_ras_carry_addr),
    .rb_carry_data  (rb_ras_carry_data),
    .ras_done_row   (ras_done_row),
    .rf_read_row    (rf_read_row),
    .active         (raster_active)
  );

  row_buffer u_row_buffer (
    .clk         (clk),
    .reset       (core_reset),
    .ras_rd_valid(rb_ras_rd_valid),
    .ras_rd_ready(rb_ras_rd_ready),
    .ras_rd_addr (rb_ras_rd_addr),
    .ras_rd_data (rb_ras_rd_data),
    .ras_wr_valid(rb_ras_wr_valid),
    .ras_wr_addr (rb_ras_wr_addr),
    .ras_wr_data (rb_ras_wr_data),
    .ras_carry_valid(rb_ras_carry_valid),
    .ras_carry_addr (rb_ras_carry_addr),
    .ras_carry_data (rb_ras_carry_data),
    .rf_rd_valid (rb_rf_rd_valid),
    .rf_rd_lane  (rb_rf_rd_lane),
    .rf_rd_addr  (rb_rf_rd_addr),
    .rf_rd_data  (rb_rf_rd_data)
  );

  // row filter
  logic        rf_valid;
  logic        rf_bank;
  logic [6:0]  rf_col;
  logic [6:0]  rf_row;
  logic [15:0] rf_exp_row;
  logic [15:0] rf_back;
  logic [15:0] rf_mid;
  logic        rf_row_begin;
  logic [15:0] upd_release;

  row_filter #(.TAPS(TAPS)) u_row_filter (
    .clk          (row_clk),
    .reset        (core_reset),
    .tiles_filled (tiles_filled),
    .params       (params),
    .ras_done_row (ras_done_row),
    .rf_read_row  (rf_read_row),
    .upd_release  (upd_release),
    .rb_rd_valid  (rb_rf_rd_valid),
    .rb_rd_lane   (rb_rf_rd_lane),
    .rb_rd_addr   (rb_rf_rd_addr),
    .rb_rd_data   (rb_rf_rd_data),
    .out_valid    (rf_valid),
    .out_bank     (rf_bank),
    .out_col      (rf_col),
    .out_row      (rf_row),
    .out_exp_row  (rf_exp_row),
    .out_back     (rf_back),
    .out_mid      (rf_mid),
    .row_begin    (rf_row_begin),
    .active       (row_active)
  );

  // column filter and exposure window
  logic             ew_wr_valid;
  logic             ew_wr_lane;
  logic [6:0]       ew_wr_addr;
  logic [63:0]      ew_wr_data;
  logic [15:0]      ew_written;
  logic [1:0]       ew_rd_valid;
  logic [1:0][6:0]  ew_rd_addr;
  logic [1:0][63:0] ew_rd_data;

  column_filter #(.TAPS(TAPS)) u_column_filter (
    .clk         (clk),
    .logic_clk   (column_clk),
    .reset       (core_reset),
    .params      (params),
    .in_valid    (rf_valid),
    .in_bank     (rf_bank),
    .in_col      (rf_col),
    .in_row      (rf_row),
    .in_exp_row  (rf_exp_row),
    .in_back     (rf_back),
    .in_mid      (rf_mid),
    .ew_wr_valid (ew_wr_valid),
    .ew_wr_lane  (ew_wr_lane),
    .ew_wr_addr  (ew_wr_addr),
    .ew_wr_data  (ew_wr_data),
    .ew_written  (ew_written),
    .active      (column_active)
  );

  exposure_window u_exposure_window (
    .clk      (clk),
    .reset    (core_reset),
    .wr_valid (ew_wr_valid),
    .wr_lane  (ew_wr_lane),
    .wr_addr  (ew_wr_addr),
    .wr_data  (ew_wr_data),
    .rd_valid (ew_rd_valid),
    .rd_addr  (ew_rd_addr),
    .rd_data  (ew_rd_data)
  );

  // updater
  logic        out_valid;
  logic        out_ready;
  logic [31:0] out_word;

  dose_updater u_updater (
    .clk          (updater_clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .tiles_filled (tiles_filled),
    .params       (params),
    .ew_written   (ew_written),
    .upd_release  (upd_release),
    .ew_rd_valid  (ew_rd_valid),
    .ew_rd_addr   (ew_rd_addr),
    .ew_rd_data   (ew_rd_data),
    .rd_valid     (upd_rd_valid),
    .rd_ready     (upd_rd_ready),
    .rd_bank      (upd_rd_bank),
    .rd_seq       (upd_rd_seq),
    .rsp_valid    (upd_rsp_valid),
    .rsp_ready    (upd_rsp_ready),
    .rsp_record   (upd_rsp_record),
    .wr_valid     (upd_wr_valid),
    .wr_ready     (upd_wr_ready),
    .wr_bank      (upd_wr_bank),
    .wr_seq       (upd_wr_seq),
    .wr_record    (upd_wr_record),
    .upd_job      (upd_job),
    .upd_written  (upd_written),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_word     (out_word),
    .tile_done    (tile_done),
    .active       (updater_active)
  );

  // dose output
  logic dose_out_valid_q;

  dose_output u_dose_output (
    .clk            (output_clk),
    .reset          (core_reset),
    .in_valid       (out_valid),
    .in_ready       (out_ready),
    .in_word        (out_word),
    .dose_out_valid (dose_out_valid_q),
    .dose_out_ready (dose_out_ready),
    .dose_out_data  (dose_out_data),
    .active         (output_active)
  );

  assign dose_out_valid = dose_out_valid_q & core_rst_n;

endmodule
