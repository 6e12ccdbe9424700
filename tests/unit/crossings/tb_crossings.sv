// Register crossing bench

module tb_crossings;
  import pec_pkg::*;

  localparam int REG_CLK_PERIOD = 10000;

  // read the grade, the margin and the access count
  int clk_period = 1000;
  int margin     = 150;
  int accesses   = 3000;
  int seed       = 1;

  initial begin
    void'($value$plusargs("clk_period=%d", clk_period));
    void'($value$plusargs("margin=%d", margin));
    void'($value$plusargs("accesses=%d", accesses));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
  end

  // budgets in ps
  real core_budget;
  real front_budget;

  always_comb begin
    core_budget  = 2.0 * clk_period - margin;
    front_budget = 2.0 * REG_CLK_PERIOD - margin;
  end

  // report failures, the first 20 in full
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %0.1f ps: %s", $realtime, message);
    end
  endfunction

  // Clocks. clk edges fall on whole picoseconds and reg_clk edges half a picosecond after, so no two edges coincide
  // and neither clock's flops see the other's update in the same time step. Both start at random phases. While the
  // crossing is idle the host may stretch one low phase of clk, which moves the phase between the clocks.
  logic clk     = 1'b0;
  logic reg_clk = 1'b0;
  int   clk_stretch = 0;
  int   stretches   = 0;

  initial begin
    #1;
    #($urandom_range(clk_period - 1));
    forever begin
      clk = 1'b1;
      #(clk_period / 2);
      clk = 1'b0;
      #(clk_period - clk_period / 2);
      if (clk_stretch > 0) begin
        #(clk_stretch);
        clk_stretch = 0;
        stretches++;
      end
    end
  end

  initial begin
    #1.5;
    #($urandom_range(REG_CLK_PERIOD - 1));
    forever begin
      reg_clk = 1'b1;
      #(REG_CLK_PERIOD / 2);
      reg_clk = 1'b0;
      #(REG_CLK_PERIOD / 2);
    end
  end

  // engine with the shot and dose ports idle
  logic        rst_n     = 1'b1;
  logic        reg_rst_n = 1'b1;

  // assert both resets before the first clock edge, with an edge that the reset synchronizers see
  initial begin
    #0.5;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
  end
  logic        reg_req   = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        shot_in_ready;
  logic        dose_out_valid;
  logic [31:0] dose_out_data;
  logic [7:0]  scan_out;

  pec_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .shot_in_valid  (1'b0),
    .shot_in_ready  (shot_in_ready),
    .shot_in_data   (64'd0),
    .dose_out_valid (dose_out_valid),
    .dose_out_ready (1'b1),
    .dose_out_data  (dose_out_data),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------------------------------------------
  // watch the crossing

  logic watching = 1'b0;

  // last change of each held value and of the read data
  real addr_change  = 0.0;
  real write_change = 0.0;
  real wdata_change = 0.0;
  real rdata_change = 0.0;

  // last capture on each side
  real core_capture  = -1.0;
  real front_capture = -1.0;

  // figures
  int  core_captures  = 0;
  int  front_captures = 0;
  int  held_changes   = 0;
  int  rdata_changes  = 0;
  real core_min       = 1.0e12;
  real front_min      = 1.0e12;
  real held_after_min = 1.0e12;
  real rdata_after_min = 1.0e12;

  // The held values may change only while the core cannot take them: its request synchronizer empty and its
  // acknowledge low.
  task automatic held_changed(string name);
    if (!watching) begin
      return;
    end
    held_changes++;
    if (dut.u_reg_file.u_req_sync.meta || dut.u_reg_file.u_req_sync.stable || dut.xfer_ack) begin
      fail($sformatf("%s changed while the core holds the request (meta %0b, req_sync %0b, xfer_ack %0b)", name,
                     dut.u_reg_file.u_req_sync.meta, dut.u_reg_file.u_req_sync.stable, dut.xfer_ack));
    end
    if (core_capture >= 0.0 && $realtime - core_capture < held_after_min) begin
      held_after_min = $realtime - core_capture;
    end
  endtask

  always @(dut.u_reg_port.xfer_addr) begin
    held_changed("xfer_addr");
    addr_change = $realtime;
  end

  always @(dut.u_reg_port.xfer_write) begin
    held_changed("xfer_write");
    write_change = $realtime;
  end

  always @(dut.u_reg_port.xfer_wdata) begin
    held_changed("xfer_wdata");
    wdata_change = $realtime;
  end

  function automatic string kind(logic write);
    return write ? "write" : "read";
  endfunction

  // The core takes the held values on each clk edge at which its access term is high: the address and write flag
  // into xfer_rdata or the registers, the write data on a write.
  always @(posedge clk) begin
    if (watching && dut.u_reg_file.access) begin
      real stable_for;
      core_captures++;
      core_capture = $realtime;
      stable_for = $realtime - addr_change;
      if ($realtime - write_change < stable_for) begin
        stable_for = $realtime - write_change;
      end
      if (dut.u_reg_port.xfer_write && $realtime - wdata_change < stable_for) begin
        stable_for = $realtime - wdata_change;
      end
      if (stable_for < core_min) begin
        core_min = stable_for;
      end
      if (stable_for < core_budget) begin
        fail($sformatf("core took the %0s of %02h with held values stable for %0.1f ps, budget %0.1f ps",
                       kind(dut.u_reg_port.xfer_write), dut.u_reg_port.xfer_addr, stable_for, core_budget));
      end
      if (stable_for >= core_budget && (dut.u_reg_file.xfer_addr !== dut.u_reg_port.xfer_addr
          || dut.u_reg_file.xfer_write !== dut.u_reg_port.xfer_write
          || (dut.u_reg_port.xfer_write && dut.u_reg_file.xfer_wdata !== dut.u_reg_port.xfer_wdata))) begin
        fail("core still sees garbage on held values older than the budget");
      end
    end
  end

  // The read data may change only on a clk edge at which the core has not yet raised xfer_ack, and only while the
  // front end cannot take them: it waits for the acknowledge and its synchronizer has not yet caught it.
  logic ack_before_edge = 1'b0;

  always @(posedge clk) begin
    ack_before_edge = dut.xfer_ack;
  end

  always @(dut.u_reg_file.xfer_rdata) begin
    if (watching) begin
      rdata_changes++;
      if (ack_before_edge) begin
        fail("xfer_rdata changed after the core had raised xfer_ack");
      end
      if (dut.u_reg_port.state != 2'b10 || dut.u_reg_port.u_ack_sync.meta || dut.u_reg_port.ack_sync) begin
        fail($sformatf("xfer_rdata changed while the front end may take it (state %02b, ack meta %0b, ack_sync %0b)",
                       dut.u_reg_port.state, dut.u_reg_port.u_ack_sync.meta, dut.u_reg_port.ack_sync));
      end
      if (front_capture >= 0.0 && $realtime - front_capture < rdata_after_min) begin
        rdata_after_min = $realtime - front_capture;
      end
    end
    rdata_change = $realtime;
  end

  // The front end takes the read data when reg_rdata loads. The host reads addresses that it has written with
  // random values, so nearly every read changes reg_rdata.
  always @(reg_rdata) begin
    if (watching) begin
      front_captures++;
      front_capture = $realtime;
      if ($realtime - rdata_change < front_min) begin
        front_min = $realtime - rdata_change;
      end
      if ($realtime - rdata_change < front_budget) begin
        fail($sformatf("front end took read data %08h stable for %0.1f ps, budget %0.1f ps",
                       reg_rdata, $realtime - rdata_change, front_budget));
      end
      if ($realtime - rdata_change >= front_budget && dut.u_reg_port.xfer_rdata !== dut.u_reg_file.xfer_rdata) begin
        fail("front end still sees garbage on read data older than the budget");
      end
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // delay the crossing

  // Each receiving port sees random values from a change of its held value until the change plus the budget, and the
  // true value after that. The random value is renewed on every edge of the capturing clock, so a flop that samples
  // the held values before the budget has passed takes garbage. A port is released only when none of its windows is
  // open, so a second change inside a window extends it. Open windows are counted rather than compared with
  // $realtime, whose scaling to picoseconds rounds.
  //
  // A released input port can keep its forced value in Verilator until the driver changes again, so each port is forced
  // to the true value just before it is released.
  int addr_windows  = 0;
  int write_windows = 0;
  int wdata_windows = 0;
  int rdata_windows = 0;

  // figures
  int core_edges_hidden  = 0;
  int front_edges_hidden = 0;

  // hide the address from the core
  always @(dut.u_reg_port.xfer_addr) begin
    addr_windows++;
    force dut.u_reg_file.xfer_addr = 8'($urandom);
    fork
      begin
        #(core_budget);
        addr_windows--;
        if (addr_windows == 0) begin
          force dut.u_reg_file.xfer_addr = dut.u_reg_port.xfer_addr;
          release dut.u_reg_file.xfer_addr;
        end
      end
    join_none
  end

  // hide the write flag from the core
  always @(dut.u_reg_port.xfer_write) begin
    write_windows++;
    force dut.u_reg_file.xfer_write = 1'($urandom);
    fork
      begin
        #(core_budget);
        write_windows--;
        if (write_windows == 0) begin
          force dut.u_reg_file.xfer_write = dut.u_reg_port.xfer_write;
          release dut.u_reg_file.xfer_write;
        end
      end
    join_none
  end

  // hide the write data from the core
  always @(dut.u_reg_port.xfer_wdata) begin
    wdata_windows++;
    force dut.u_reg_file.xfer_wdata = $urandom;
    fork
      begin
        #(core_budget);
        wdata_windows--;
        if (wdata_windows == 0) begin
          force dut.u_reg_file.xfer_wdata = dut.u_reg_port.xfer_wdata;
          release dut.u_reg_file.xfer_wdata;
        end
      end
    join_none
  end

  // renew the core's garbage on every clk edge
  always @(posedge clk) begin
    if (addr_windows > 0 || write_windows > 0 || wdata_windows > 0) begin
      core_edges_hidden++;
    end
    if (addr_windows > 0) begin
      force dut.u_reg_file.xfer_addr = 8'($urandom);
    end
    if (write_windows > 0) begin
      force dut.u_reg_file.xfer_write = 1'($urandom);
    end
    if (wdata_windows > 0) begin
      force dut.u_reg_file.xfer_wdata = $urandom;
    end
  end

  // hide the read data from the front end
  always @(dut.u_reg_file.xfer_rdata) begin
    rdata_windows++;
    force dut.u_reg_port.xfer_rdata = $urandom;
    fork
      begin
        #(front_budget);
        rdata_windows--;
        if (rdata_windows == 0) begin
          force dut.u_reg_port.xfer_rdata = dut.u_reg_file.xfer_rdata;
          release dut.u_reg_port.xfer_rdata;
        end
      end
    join_none
  end

  // renew the front end's garbage on every reg_clk edge
  always @(posedge reg_clk) begin
    if (rdata_windows > 0) begin
      front_edges_hidden++;
      force dut.u_reg_port.xfer_rdata = $urandom;
    end
  end

  // ---------------------------------------------------------------------------------------------------------------
  // host

  // model of the registers' read values after reset, with the engine idle
  logic [31:0] model [256];

  function automatic logic [31:0] write_mask(logic [7:0] addr);
    if (addr == REG_CONTROL) return 32'h1;
    if (addr >= REG_BACK_COEF && addr < REG_BACK_COEF + COEF_SLOTS) return 32'hfff;
    if (addr >= REG_MID_COEF && addr < REG_MID_COEF + COEF_SLOTS) return 32'hfff;
    if (addr == REG_BACK_WEIGHT || addr == REG_MID_WEIGHT) return 32'hffff;
    if (addr == REG_FORWARD) return 32'hff;
    if (addr == REG_DOSE_MIN || addr == REG_DOSE_MAX) return 32'h1ff;
    if (addr >= REG_TARGET && addr < REG_TARGET + 4) return 32'hffff;
    return 32'h0;
  endfunction

  function automatic logic [7:0] pick_addr();
    int unsigned kind = $urandom_range(9);
    if (kind < 7) begin
      logic [7:0] writable [24] = '{8'h00, 8'h08, 8'h09, 8'h0a, 8'h0b, 8'h0c, 8'h0d, 8'h10, 8'h11, 8'h12, 8'h13,
                                    8'h14, 8'h15, 8'h18, 8'h19, 8'h1a, 8'h1b, 8'h1c, 8'h20, 8'h21, 8'h22, 8'h23,
                                    8'h1b, 8'h1c};
      return writable[$urandom_range(23)];
    end
    return 8'($urandom);
  endfunction

  // drive random values on the inputs that the port does not need
  task automatic scramble();
    reg_write = 1'($urandom);
    reg_addr  = 8'($urandom);
    reg_wdata = $urandom;
  endtask

  // wait for reg_ack to reach a level
  task automatic wait_ack(logic level, string what);
    int cycles = 0;
    while (reg_ack !== level) begin
      @(negedge reg_clk);
      scramble_if_free(level);
      cycles++;
      if (cycles > 400) begin
        fail($sformatf("reg_ack did not go to %0b (%s)", level, what));
        $display("crossings: FAIL, %0d errors, access hung", errors);
        $fatal(1, "access hung");
      end
    end
  endtask

  // The inputs must stay stable only from the rise of reg_req to the rise of reg_ack.
  bit inputs_free = 1'b1;

  task automatic scramble_if_free(logic level);
    if (inputs_free) begin
      scramble();
    end
  endtask

  int reads  = 0;
  int writes = 0;
  int read_checks = 0;

  // one access, driven half a reg_clk period before the edge that takes it
  task automatic access(bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge reg_clk);
    inputs_free = 1'b0;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    wait_ack(1'b1, $sformatf("%s %02h", write ? "write" : "read", addr));
    rdata = reg_rdata;
    inputs_free = 1'b1;
    scramble();
    repeat ($urandom_range(3)) begin
      @(negedge reg_clk);
      scramble();
    end
    reg_req = 1'b0;
    wait_ack(1'b0, "release");
  endtask

  initial begin
    logic [31:0] rdata;
    int          done = 0;

    #2;
    for (int a = 0; a < 256; a++) begin
      model[a] = '0;
    end
    model[REG_STATUS]   = 32'h1;
    model[REG_DOSE_MAX] = 32'd511;

    // reset both sides for longer than their minimum lengths, releasing at random times
    repeat (10 + $urandom_range(5)) @(posedge reg_clk);
    #($urandom_range(REG_CLK_PERIOD - 1));
    reg_rst_n = 1'b1;
    #($urandom_range(20 * clk_period));
    rst_n = 1'b1;
    $display("phase clk %0d ps, reg_clk %0d ps, margin %0d ps: core budget %0.1f ps, front-end budget %0.1f ps",
             clk_period, REG_CLK_PERIOD, margin, core_budget, front_budget);
    repeat (4) @(posedge reg_clk);
    watching = 1'b1;

    while (done < accesses) begin
      bit          write;
      logic [7:0]  addr;
      logic [31:0] wdata;

      write = $urandom_range(1);
      addr  = pick_addr();
      wdata = $urandom;
      access(write, addr, wdata, rdata);
      if (write) begin
        writes++;
        model[addr] = (model[addr] & ~write_mask(addr)) | (wdata & write_mask(addr));
      end else begin
        reads++;
        read_checks++;
        if (rdata !== model[addr]) begin
          fail($sformatf("read of %02h gave %08h, model %08h", addr, rdata, model[addr]));
        end
      end
      done++;

      // idle a little, sometimes moving the clk phase while nothing crosses
      repeat ($urandom_range(3)) begin
        @(negedge reg_clk);
        scramble();
      end
      if ($urandom_range(3) == 0) begin
        clk_stretch = 1 + $urandom_range(clk_period - 2);
        wait (clk_stretch == 0);
      end

      if (done % 1000 == 0) begin
        $display("access %0d: %0d reads, %0d writes, %0d errors, held stable at least %0.1f ps at the core, read data %0.1f ps at the front end",
                 done, reads, writes, errors, core_min, front_min);
      end
    end

    watching = 1'b0;
    $display("figure core captures %0d, stable at least %0.1f ps (%0.3f clk periods), budget %0.1f ps",
             core_captures, core_min, core_min / clk_period, core_budget);
    $display("figure front-end captures %0d of %0d reads, stable at least %0.1f ps (%0.3f reg_clk periods), budget %0.1f ps",
             front_captures, reads, front_min, front_min / REG_CLK_PERIOD, front_budget);
    $display("figure held values changed %0d times, at least %0.1f ps (%0.1f clk periods) after the core's last capture",
             held_changes, held_after_min, held_after_min / clk_period);
    $display("figure read data changed %0d times, at least %0.1f ps (%0.2f reg_clk periods) after the front end's last capture",
             rdata_changes, rdata_after_min, rdata_after_min / REG_CLK_PERIOD);
    $display("figure clk phase moved %0d times", stretches);
    $display("figure garbage on %0d clk edges at the core and %0d reg_clk edges at the front end", core_edges_hidden,
             front_edges_hidden);
    if (core_edges_hidden == 0 || front_edges_hidden == 0) begin
      fail("the crossing delay hid no held value");
    end
    if (core_captures != accesses) begin
      fail($sformatf("core took %0d accesses, the host made %0d", core_captures, accesses));
    end
    if (front_captures < reads / 2) begin
      fail($sformatf("front end loaded reg_rdata %0d times in %0d reads", front_captures, reads));
    end
    if (errors == 0) begin
      $display("crossings: PASS, clk %0d ps, %0d accesses (%0d reads, %0d writes), %0d errors", clk_period, accesses,
               reads, writes, errors);
      $finish;
    end else begin
      $display("crossings: FAIL, clk %0d ps, %0d accesses (%0d reads, %0d writes), %0d errors", clk_period, accesses,
               reads, writes, errors);
      $fatal(1, "crossing checks failed");
    end
  end

  // stop a run that hangs
  initial begin
    #(64'd200_000_000_000);
    $display("crossings: FAIL, time out");
    $fatal(1, "time out");
  end

endmodule
