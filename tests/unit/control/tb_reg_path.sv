// Register path test

module tb_reg_path;
  import pec_pkg::*;

  localparam int CLK_PERIOD     = 1000;
  localparam int REG_CLK_PERIOD = 10000;

  // start reg_clk at a random phase
  logic        clk     = 1'b0;
  logic        reg_clk = 1'b0;
  int unsigned reg_phase;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    reg_phase = $urandom_range(REG_CLK_PERIOD - 1);
    #(reg_phase);
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // synchronize the resets
  logic rst_n;
  logic reg_rst_n;
  logic core_rst_n;
  logic reg_core_rst_n;
  logic core_reset;
  logic reg_reset;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .scan_mode (1'b0),
    .rst_out_n (reg_core_rst_n)
  );

  assign core_reset = ~core_rst_n;
  assign reg_reset  = ~reg_core_rst_n;

  // connect port and file
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack_q;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        xfer_req;
  logic        xfer_write;
  logic [7:0]  xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;
  coef_set_t   live_set;
  logic        hold;
  logic        engine_idle;
  logic        header_waiting;
  logic        excluded_event;
  logic        discarded_event;
  logic        protocol_event;
  logic        tile_done;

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

  // count checks
  int unsigned failures = 0;
  int unsigned checks   = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 40) begin
        $display("FAIL %0t: %s", $time, message);
      end
    end
  endtask

  // describe the register map
  function automatic logic [31:0] write_mask(input logic [7:0] addr);
    if (addr == REG_CONTROL) return 32'h1;
    if (addr >= REG_BACK_COEF && addr < REG_BACK_COEF + 8'd6) return 32'hfff;
    if (addr >= REG_MID_COEF && addr < REG_MID_COEF + 8'd6) return 32'hfff;
    if (addr == REG_BACK_WEIGHT || addr == REG_MID_WEIGHT) return 32'hffff;
    if (addr == REG_FORWARD) return 32'hff;
    if (addr == REG_DOSE_MIN || addr == REG_DOSE_MAX) return 32'h1ff;
    if (addr >= REG_TARGET && addr < REG_TARGET + 8'd4) return 32'hffff;
    return 32'h0;
  endfunction

  function automatic logic [31:0] reset_value(input logic [7:0] addr);
    return addr == REG_DOSE_MAX ? 32'd511 : 32'd0;
  endfunction

  function automatic bit is_counter(input logic [7:0] addr);
    return addr >= REG_EXCLUDED && addr <= REG_TILES;
  endfunction

  logic [31:0] model [256];

  function automatic void model_reset();
    for (int a = 0; a < 256; a++) begin
      model[a] = reset_value(8'(a));
    end
  endfunction

  // pulse the events
  int unsigned event_percent = 0;
  logic [3:0]  event_pulse;
  int unsigned event_count [4];
  int unsigned access_count [4];
  logic        access_idle;
  logic        access_waiting;

  assign excluded_event  = event_pulse[0];
  assign discarded_event = event_pulse[1];
  assign protocol_event  = event_pulse[2];
  assign tile_done       = event_pulse[3];

  always @(negedge clk) begin
    for (int e = 0; e < 4; e++) begin
      event_pulse[e] <= $urandom_range(99) < event_percent;
    end
    if ($urandom_range(99) < 5) begin
      engine_idle <= ~engine_idle;
    end
    if ($urandom_range(99) < 5) begin
      header_waiting <= ~header_waiting;
    end
  end

  // take counts when the core reads
  always @(posedge clk) begin
    if (core_reset) begin
      event_count = '{default: 0};
    end else begin
      if (u_reg_file.access) begin
        access_count = event_count;
        access_idle  = engine_idle;
        access_waiting = header_waiting;
      end
      for (int e = 0; e < 4; e++) begin
        if (event_pulse[e]) event_count[e]++;
      end
    end
  end

  function automatic logic [31:0] expected_read(input logic [7:0] addr);
    if (addr == REG_STATUS) return {30'b0, access_waiting, access_idle};
    if (is_counter(addr)) return access_count[addr - REG_EXCLUDED] & 32'hffff;
    return model[addr];
  endfunction

  function automatic coef_set_t model_set();
    coef_set_t value;
    for (int i = 0; i < COEF_SLOTS; i++) begin
      value.back_coef[i] = model[REG_BACK_COEF + 8'(i)][11:0];
      value.mid_coef[i]  = model[REG_MID_COEF + 8'(i)][11:0];
    end
    value.back_weight    = model[REG_BACK_WEIGHT][15:0];
    value.mid_weight     = model[REG_MID_WEIGHT][15:0];
    value.forward_weight = model[REG_FORWARD][7:0];
    value.dose_min       = model[REG_DOSE_MIN][8:0];
    value.dose_max       = model[REG_DOSE_MAX][8:0];
    for (int i = 0; i < 4; i++) begin
      value.target[i] = model[REG_TARGET + 8'(i)][15:0];
    end
    return value;
  endfunction

  // watch the crossing
  time         held_change  = 0;
  time         rdata_change = 0;
  bit          monitors_on = 1'b0;
  logic [40:0] held_at_clk;
  logic        req_sync_before;
  logic        ack_before;
  logic [31:0] rdata_at_clk;
  logic [40:0] held_at_reg;
  logic        req_before;
  logic [31:0] reg_rdata_before;
  logic        capture_before;

  // Event loops are used because Verilator runs always @(...) as combinational logic.
  initial forever begin
    @(xfer_write or xfer_addr or xfer_wdata);
    held_change = $time;
  end

  initial forever begin
    @(xfer_rdata);
    rdata_change = $time;
  end

  always @(posedge clk) begin
    if (monitors_on && u_reg_file.access) begin
      check($time - held_change >= 2 * CLK_PERIOD, "core served a request whose fields had just moved");
    end
    if (monitors_on && u_reg_file.req_sync && req_sync_before) begin
      check({xfer_write, xfer_addr, xfer_wdata} == held_at_clk, "held request moved while the core saw it");
    end
    if (monitors_on && xfer_ack && ack_before) begin
      check(xfer_rdata == rdata_at_clk, "read data moved under the acknowledge");
    end
    held_at_clk     = {xfer_write, xfer_addr, xfer_wdata};
    req_sync_before = u_reg_file.req_sync;
    ack_before      = xfer_ack;
    rdata_at_clk    = xfer_rdata;
  end

  always @(posedge reg_clk) begin
    logic capture;
    capture = !reg_reset && u_reg_port.state == 2'b10 && u_reg_port.ack_sync && !xfer_write;
    if (monitors_on && capture) begin
      check($time - rdata_change >= 2 * REG_CLK_PERIOD, "front end took read data that had just moved");
    end
    if (monitors_on && xfer_req && req_before) begin
      check({xfer_write, xfer_addr, xfer_wdata} == held_at_reg, "held request moved while requesting");
    end
    if (monitors_on && reg_rdata !== reg_rdata_before) begin
      check(capture_before, "reg_rdata changed without a completed read");
    end
    held_at_reg      = {xfer_write, xfer_addr, xfer_wdata};
    req_before       = xfer_req;
    reg_rdata_before = reg_rdata;
    capture_before   = capture;
  end

  // A new request waits for the old acknowledge, and reg_ack outlasts it.
  // After a core reset the port may leave an acknowledge of a repeated
  // access in flight, which only the idle state has to wait out.
  time ack_fall = 0;
  bit  ack_order_on = 1'b1;

  always @(negedge xfer_ack) ack_fall = $time;

  always @(posedge xfer_req) begin
    if (monitors_on) begin
      check(!xfer_ack, "request raised while the core still acknowledges");
    end
  end

  always @(negedge reg_ack_q) begin
    if (monitors_on && ack_order_on && !reg_reset) begin
      check(!xfer_ack && $time - ack_fall >= REG_CLK_PERIOD,
            $sformatf("reg_ack dropped before the crossing was idle (ack %0b, fell %0t ago)", xfer_ack, $time - ack_fall));
    end
  end

  // measure access times
  time         xfer_rise;
  int unsigned forward_clk;
  int unsigned return_reg;
  int unsigned min_forward = 1000;
  int unsigned max_forward = 0;
  int unsigned min_return  = 1000;
  int unsigned max_return  = 0;
  int unsigned min_total   = 1000;
  int unsigned max_total   = 0;
  int unsigned port_cycles;
  int unsigned min_port    = 1000;
  int unsigned max_port    = 0;
  int unsigned min_release = 1000;
  int unsigned max_release = 0;
  bit          timing_on;

  time ack_rise;

  always @(posedge xfer_req) xfer_rise = $time;
  always @(posedge xfer_ack) ack_rise = $time;

  always @(posedge reg_ack_q) begin
    if (timing_on) begin
      return_reg = ($time - ack_rise + REG_CLK_PERIOD - 1) / REG_CLK_PERIOD;
      port_cycles = ($time - xfer_rise) / REG_CLK_PERIOD;
    end
  end

  always @(posedge clk) begin
    if (u_reg_file.access && timing_on) begin
      forward_clk = ($time - xfer_rise + CLK_PERIOD - 1) / CLK_PERIOD;
    end
  end

  // drive the host side
  bit          host_abort;
  int unsigned host_cycles;
  int unsigned release_cycles;

  // The host drives 1 ps after its clock edge and samples at the edge.
  task automatic host_request(input bit write, input logic [7:0] addr, input logic [31:0] wdata);
    @(posedge reg_clk);
    #1;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = write ? wdata : 32'($urandom);
  endtask

  task automatic host_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit completed);
    host_request(write, addr, wdata);
    host_complete(rdata, completed);
  endtask

  task automatic host_complete(output logic [31:0] rdata, output bit completed);
    completed   = 1'b0;
    host_cycles = 0;
    while (!completed && !host_abort && host_cycles < 1000) begin
      @(posedge reg_clk);
      host_cycles++;
      if (reg_ack && !host_abort) begin
        completed = 1'b1;
      end
    end
    check(completed || host_abort, $sformatf("access to %h never acknowledged", reg_addr));
    rdata = reg_rdata;
    #1;
    reg_req   = 1'b0;
    reg_write = 1'($urandom);
    reg_addr  = 8'($urandom);
    reg_wdata = 32'($urandom);
    release_cycles = 0;
    while (completed && reg_ack && !host_abort && release_cycles < 1000) begin
      @(posedge reg_clk);
      release_cycles++;
    end
    check(!completed || !reg_ack || host_abort, "reg_ack never dropped");
  endtask

  task automatic timed_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    bit completed;
    timing_on = 1'b1;
    host_access(write, addr, wdata, rdata, completed);
    timing_on = 1'b0;
    if (host_cycles < min_total) min_total = host_cycles;
    if (host_cycles > max_total) max_total = host_cycles;
    if (forward_clk < min_forward) min_forward = forward_clk;
    if (forward_clk > max_forward) max_forward = forward_clk;
    if (port_cycles < min_port) min_port = port_cycles;
    if (port_cycles > max_port) max_port = port_cycles;
    if (return_reg < min_return) min_return = return_reg;
    if (return_reg > max_return) max_return = return_reg;
    if (release_cycles < min_release) min_release = release_cycles;
    if (release_cycles > max_release) max_release = release_cycles;
  endtask

  // write or read one address
  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    timed_access(1'b1, addr, data, unused);
    model[addr] = data & write_mask(addr) | (write_mask(addr) == 0 ? model[addr] : 32'h0);
    check(live_set == model_set() && hold == model[REG_CONTROL][0],
          $sformatf("register outputs after write of %h to %h", data, addr));
  endtask

  task automatic read_reg(input logic [7:0] addr);
    logic [31:0] data;
    timed_access(1'b0, addr, 32'h0, data);
    check(data == expected_read(addr), $sformatf("read %h gave %h, expected %h", addr, data, expected_read(addr)));
  endtask

  // pulse resets at their minimum
  task automatic pulse_core_reset();
    rst_n = 1'b0;
    #(8 * CLK_PERIOD);
    rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset();
    reg_rst_n  = 1'b0;
    host_abort = 1'b1;
    #1;
    check(!reg_ack, "reg_ack not low at once in front-end reset");
    #(8 * REG_CLK_PERIOD - 1);
    reg_rst_n = 1'b1;
  endtask

  // Start an access at the first reg_clk edge after the front-end reset, or
  // finish one that the host raised during the reset.
  task automatic access_after_reg_reset(input logic [7:0] addr, input bit pending, output logic [31:0] data);
    bit          completed;
    int unsigned edges;
    host_abort = 1'b0;
    fork
      if (pending) begin
        host_complete(data, completed);
      end else begin
        host_access(1'b0, addr, 32'h0, data, completed);
      end
      begin
        edges = 0;
        while (!xfer_req && edges < 10) begin
          @(posedge reg_clk);
          #1;
          edges++;
        end
      end
    join
    check(completed, "access after front-end reset not completed");
    check(edges <= 4, $sformatf("access after front-end reset taken after %0d edges", edges));
  endtask

  int unsigned groups_passed = 0;
  int unsigned groups_failed = 0;
  int unsigned group_start;

  task automatic begin_group(input string name);
    group_start = failures;
    $display("group %s", name);
  endtask

  task automatic end_group(input string name);
    if (failures == group_start) begin
      groups_passed++;
      $display("group %s passed", name);
    end else begin
      groups_failed++;
      $display("group %s FAILED with %0d failures", name, failures - group_start);
    end
  endtask

  // pick listed addresses
  function automatic logic [7:0] pick_addr();
    logic [7:0] addr;
    addr = 8'($urandom);
    if ($urandom_range(9) != 0) begin
      while (write_mask(addr) == 0 && addr != REG_STATUS && !is_counter(addr)) begin
        addr = 8'($urandom);
      end
    end
    return addr;
  endfunction

  function automatic logic [7:0] pick_writable();
    logic [7:0] addr;
    do begin
      addr = 8'($urandom);
    end while (write_mask(addr) == 0);
    return addr;
  endfunction

  initial begin
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] wdata;
    logic [7:0]  addr;
    bit          write;
    bit          completed;
    int unsigned offset;
    int unsigned phase;
    bit          new_issue;
    logic [7:0]  new_addr;
    bit          new_write;
    logic [31:0] new_wdata;

    $display("register path test, reg_clk phase %0d ps", reg_phase);
    reg_req     = 1'b0;
    reg_write   = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;
    host_abort  = 1'b0;
    timing_on   = 1'b0;
    engine_idle = 1'b1;
    header_waiting = 1'b0;
    event_pulse = '0;
    rst_n       = 1'b0;
    reg_rst_n   = 1'b0;
    model_reset();
    #(8 * REG_CLK_PERIOD);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    #(5 * REG_CLK_PERIOD);
    monitors_on = 1'b1;

    // read reset values
    begin_group("reset values");
    for (int a = 0; a < 256; a++) begin
      read_reg(8'(a));
    end
    end_group("reset values");

    // write and read every address
    begin_group("write and read");
    for (int a = 0; a < 256; a++) begin
      write_reg(8'(a), $urandom);
    end
    for (int a = 0; a < 256; a++) begin
      read_reg(8'(a));
    end
    for (int a = 0; a < 256; a++) begin
      write_reg(8'(a), 32'hffff_ffff);
    end
    for (int a = 0; a < 256; a++) begin
      read_reg(8'(a));
    end
    end_group("write and read");

    // read counters under events
    begin_group("counters");
    event_percent = 30;
    repeat (200) begin
      addr = $urandom_range(REG_TILES, REG_STATUS);
      read_reg(addr);
    end
    event_percent = 100;
    #(50000 * CLK_PERIOD);
    event_percent = 0;
    #(10 * CLK_PERIOD);
    for (int a = REG_EXCLUDED; a <= REG_TILES; a++) begin
      read_reg(8'(a));
    end
    event_percent = 100;
    #(20000 * CLK_PERIOD);
    event_percent = 0;
    #(10 * CLK_PERIOD);
    for (int a = REG_EXCLUDED; a <= REG_TILES; a++) begin
      read_reg(8'(a));
      check(event_count[a - REG_EXCLUDED] > 65536, "counter did not wrap");
    end
    end_group("counters");

    // run random traffic
    begin_group("random");
    repeat (500) begin
      addr = pick_addr();
      if ($urandom_range(1) == 1) begin
        write_reg(addr, $urandom);
      end else begin
        read_reg(addr);
      end
      repeat ($urandom_range(3)) @(posedge reg_clk);
    end
    end_group("random");
    $display("access: %0d to %0d reg_clk cycles from xfer_req to reg_ack", min_port, max_port);
    $display("access: %0d to %0d reg_clk edges from driving reg_req to seeing reg_ack", min_total, max_total);
    $display("access: %0d to %0d clk cycles from xfer_req to the core's access", min_forward, max_forward);
    $display("access: %0d to %0d reg_clk cycles from xfer_ack to reg_ack", min_return, max_return);
    $display("access: %0d to %0d reg_clk cycles from request release to acknowledge release",
             min_release, max_release);

    // Reset the core at each clk cycle of a crossing. A value other than the
    // reset value is written first, so that a repeated read returns new data.
    begin_group("core reset");
    ack_order_on = 1'b0;
    for (offset = 0; offset < 80; offset++) begin
      addr  = $urandom_range(9) == 0 ? pick_addr() : pick_writable();
      write = $urandom_range(1);
      wdata = $urandom;
      if (write_mask(addr) != 0) begin
        write_reg(addr, ~reset_value(addr));
      end
      previous = expected_read(addr);
      phase = $urandom_range(CLK_PERIOD - 1);
      fork
        host_access(write, addr, wdata, data, completed);
        begin
          @(posedge xfer_req);
          #(offset * CLK_PERIOD + phase);
          pulse_core_reset();
        end
      join
      check(completed, $sformatf("access across core reset at %0d not completed", offset));
      if (!write && !is_counter(addr) && addr != REG_STATUS) begin
        check(data == previous || data == reset_value(addr),
              $sformatf("read across core reset at %0d gave %h", offset, data));
      end
      wait (xfer_ack == 1'b0);
      model_reset();
      if (write && write_mask(addr) != 0) begin
        host_access(1'b0, addr, 32'h0, data, completed);
        check(data == reset_value(addr) || data == (wdata & write_mask(addr)),
              $sformatf("write across core reset at %0d left %h", offset, data));
        model[addr] = data;
      end
      check(live_set == model_set() && hold == model[REG_CONTROL][0], "registers after core reset");
    end
    end_group("core reset");

    // access right after a core reset
    begin_group("access after core reset");
    repeat (20) begin
      addr = pick_addr();
      wdata = $urandom;
      #($urandom_range(REG_CLK_PERIOD));
      pulse_core_reset();
      model_reset();
      write_reg(addr, wdata);
      read_reg(addr);
    end
    end_group("access after core reset");

    // Reset the front end at each reg_clk cycle of a crossing. The host drops
    // its request or raises a new one while the reset is held.
    ack_order_on = 1'b1;
    begin_group("front-end reset");
    for (offset = 0; offset < 10; offset++) begin
      repeat (4) begin
        addr      = pick_addr();
        write     = $urandom_range(1);
        wdata     = $urandom;
        previous  = model[addr];
        phase     = $urandom_range(REG_CLK_PERIOD - 1);
        new_issue = $urandom_range(1);
        do begin
          new_addr = pick_addr();
        end while (new_addr == addr);
        new_write = $urandom_range(1);
        new_wdata = $urandom;
        fork
          host_access(write, addr, wdata, data, completed);
          begin
            @(posedge xfer_req);
            #(offset * REG_CLK_PERIOD + phase);
            fork
              pulse_reg_reset();
              if (new_issue) begin
                #(3 * REG_CLK_PERIOD);
                host_request(new_write, new_addr, new_wdata);
              end
            join
          end
        join
        check(xfer_ack == 1'b0, "core kept its acknowledge through a front-end reset");
        if (new_issue) begin
          access_after_reg_reset(new_addr, 1'b1, data);
          if (new_write && write_mask(new_addr) != 0) begin
            model[new_addr] = new_wdata & write_mask(new_addr);
          end else if (!new_write) begin
            check(data == expected_read(new_addr), $sformatf("read raised in front-end reset gave %h", data));
          end
          host_access(1'b0, addr, 32'h0, data, completed);
        end else begin
          access_after_reg_reset(addr, 1'b0, data);
        end
        if (write && write_mask(addr) != 0) begin
          check(data == previous || data == (wdata & write_mask(addr)),
                $sformatf("write across front-end reset at %0d left %h", offset, data));
          model[addr] = data;
        end else begin
          check(data == expected_read(addr), $sformatf("read after front-end reset gave %h", data));
        end
        check(live_set == model_set() && hold == model[REG_CONTROL][0], "registers after front-end reset");
      end
    end
    end_group("front-end reset");

    // reset both domains
    ack_order_on = 1'b0;
    begin_group("both resets");
    for (offset = 0; offset < 60; offset += 3) begin
      addr  = pick_addr();
      write = $urandom_range(1);
      wdata = $urandom;
      phase = $urandom_range(CLK_PERIOD - 1);
      fork
        host_access(write, addr, wdata, data, completed);
        begin
          @(posedge xfer_req);
          #(offset * CLK_PERIOD + phase);
          fork
            pulse_core_reset();
            pulse_reg_reset();
          join
        end
      join
      model_reset();
      access_after_reg_reset(addr, 1'b0, data);
      if (write && write_mask(addr) != 0) begin
        check(data == reset_value(addr) || data == (wdata & write_mask(addr)),
              $sformatf("write across both resets at %0d left %h", offset, data));
        model[addr] = data;
      end else begin
        check(data == expected_read(addr), $sformatf("read after both resets gave %h", data));
      end
      check(live_set == model_set() && hold == model[REG_CONTROL][0], "registers after both resets");
    end
    end_group("both resets");

    // run traffic after resets
    ack_order_on = 1'b1;
    begin_group("after resets");
    repeat (100) begin
      addr = pick_addr();
      if ($urandom_range(1) == 1) begin
        write_reg(addr, $urandom);
      end else begin
        read_reg(addr);
      end
    end
    end_group("after resets");

    $display("%0d checks", checks);
    $display("reg_path: %0d passed, %0d failed", groups_passed, groups_failed);
    if (failures != 0) begin
      $fatal(1, "register path test failed");
    end
    $finish;
  end

endmodule
