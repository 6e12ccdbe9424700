// Register file

module reg_file
  import pec_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // crossing from the front end
  input  logic        xfer_req,
  input  logic        xfer_write,
  input  logic [7:0]  xfer_addr,
  input  logic [31:0] xfer_wdata,
  output logic        xfer_ack,
  output logic [31:0] xfer_rdata,

  // registers
  output coef_set_t   live_set,
  output logic        hold,

  // status and events
  input  logic        engine_idle,
  input  logic        header_waiting,
  input  logic        excluded_event,
  input  logic        discarded_event,
  input  logic        protocol_event,
  input  logic        tile_done
);

  logic req_sync;

  // synchronize the request
  sync_cell u_req_sync (
    .clk (clk),
    .d   (xfer_req),
    .q   (req_sync)
  );

  // After a core reset, serve no request for 31 cycles. An acknowledge that
  // the reset cut short can still reach the front end, which then samples
  // xfer_rdata, so a repeated access must not change it before then.
  logic [4:0] settle_count;
  logic       settled;

  assign settled = &settle_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  // answer the request
  logic access;
  logic write_access;

  assign access       = req_sync & ~xfer_ack & settled;
  assign write_access = access & xfer_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      xfer_ack <= 1'b0;
    end else if (access) begin
      xfer_ack <= 1'b1;
    end else if (!req_sync) begin
      xfer_ack <= 1'b0;
    end
  end

  // write the registers
  always_ff @(posedge clk) begin
    if (reset) begin
      hold              <= 1'b0;
      live_set          <= '0;
      live_set.dose_max <= 9'd511;
    end else if (write_access) begin
      if (xfer_addr == REG_CONTROL) begin
        hold <= xfer_wdata[0];
      end
      for (int i = 0; i < COEF_SLOTS; i++) begin
        if (xfer_addr == REG_BACK_COEF + 8'(i)) begin
          live_set.back_coef[i] <= xfer_wdata[11:0];
        end
        if (xfer_addr == REG_MID_COEF + 8'(i)) begin
          live_set.mid_coef[i] <= xfer_wdata[11:0];
        end
      end
      if (xfer_addr == REG_BACK_WEIGHT) begin
        live_set.back_weight <= xfer_wdata[15:0];
      end
      if (xfer_addr == REG_MID_WEIGHT) begin
        live_set.mid_weight <= xfer_wdata[15:0];
      end
      if (xfer_addr == REG_FORWARD) begin
        live_set.forward_weight <= xfer_wdata[7:0];
      end
      if (xfer_addr == REG_DOSE_MIN) begin
        live_set.dose_min <= xfer_wdata[8:0];
      end
      if (xfer_addr == REG_DOSE_MAX) begin
        live_set.dose_max <= xfer_wdata[8:0];
      end
      for (int i = 0; i < 4; i++) begin
        if (xfer_addr == REG_TARGET + 8'(i)) begin
          live_set.target[i] <= xfer_wdata[15:0];
        end
      end
    end
  end

  // count events
  logic [15:0] excluded_count;
  logic [15:0] discarded_count;
  logic [15:0] protocol_count;
  logic [15:0] tiles_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      excluded_count  <= '0;
      discarded_count <= '0;
      protocol_count  <= '0;
      tiles_count     <= '0;
    end else begin
      excluded_count  <= excluded_count + 16'(excluded_event);
      discarded_count <= discarded_count + 16'(discarded_event);
      protocol_count  <= protocol_count + 16'(protocol_event);
      tiles_count     <= tiles_count + 16'(tile_done);
    end
  end

  // select the read value
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (xfer_addr)
      REG_CONTROL:     read_value[0]    = hold;
      REG_STATUS:      read_value[1:0]  = {header_waiting, engine_idle};
      REG_EXCLUDED:    read_value[15:0] = excluded_count;
      REG_DISCARDED:   read_value[15:0] = discarded_count;
      REG_PROTOCOL:    read_value[15:0] = protocol_count;
      REG_TILES:       read_value[15:0] = tiles_count;
      REG_BACK_WEIGHT: read_value[15:0] = live_set.back_weight;
      REG_MID_WEIGHT:  read_value[15:0] = live_set.mid_weight;
      REG_FORWARD:     read_value[7:0]  = live_set.forward_weight;
      REG_DOSE_MIN:    read_value[8:0]  = live_set.dose_min;
      REG_DOSE_MAX:    read_value[8:0]  = live_set.dose_max;
      default:         read_value       = '0;
    endcase
    for (int i = 0; i < COEF_SLOTS; i++) begin
      if (xfer_addr == REG_BACK_COEF + 8'(i)) begin
        read_value[11:0] = live_set.back_coef[i];
      end
      if (xfer_addr == REG_MID_COEF + 8'(i)) begin
        read_value[11:0] = live_set.mid_coef[i];
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (xfer_addr == REG_TARGET + 8'(i)) begin
        read_value[15:0] = live_set.target[i];
      end
    end
  end

  // Keep the read data through a core reset, because the front end may still
  // take it after an acknowledge that the reset cut short.
  always_ff @(posedge clk) begin
    if (access && !xfer_write) begin
      xfer_rdata <= read_value;
    end
  end

endmodule
