// SRAM macro wrapper testbench

// 2048x39 shot store macro against its model on the free-running clock
module ram_check (
  input logic        clk,
  input int unsigned read_percent,
  input int unsigned write_percent
);

  logic        enable = 1'b0;
  logic        write  = 1'b0;
  logic [10:0] addr   = '0;
  logic [38:0] wdata  = '0;
  logic [38:0] rdata;
  logic [38:0] ref_rdata;
  logic        macro_clk;

  sram_2048x39 dut (
    .clk    (clk),
    .enable (enable),
    .write  (write),
    .addr   (addr),
    .wdata  (wdata),
    .rdata  (rdata)
  );

  fakeram7_2048x39 reference (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (ref_rdata)
  );

  assign macro_clk = dut.u_macro.clk;

  // Copy the random start contents into the reference, so that every read can be compared.
  initial reference.mem = dut.u_macro.mem;

  // count checks and failures by kind
  int unsigned checks         = 0;
  int unsigned clock_failures = 0;
  int unsigned data_failures  = 0;

  function automatic void fail(input string message);
    if (clock_failures + data_failures <= 10) begin
      $display("FAIL %0t sram_2048x39: %s", $time, message);
    end
  endfunction

  // pick addresses from a few hot words
  logic [10:0] hot [4];
  int unsigned hot_count;

  function automatic void pick_hot();
    hot_count = $urandom_range(1, 4);
    for (int i = 0; i < 4; i++) begin
      hot[i] = 11'($urandom);
    end
  endfunction

  function automatic logic [10:0] pick_addr();
    if ($urandom_range(99) < 85) begin
      return hot[$urandom_range(hot_count - 1)];
    end
    return 11'($urandom);
  endfunction

  initial pick_hot();

  // Count every rising edge at the pin, glitches included, from one falling edge of clk to the next.
  int unsigned pulses = 0;

  always @(posedge macro_clk) pulses++;

  // note each rising edge
  longint      cycle    = 0;
  bit          opened   = 1'b0;
  bit          defined  = 1'b0;
  int unsigned reads    = 0;
  int unsigned writes   = 0;
  int unsigned edges    = 0;
  int unsigned compared = 0;

  always @(posedge clk) begin
    cycle++;
    opened = enable;
    if (enable) begin
      defined = 1'b1;
      if (write) writes++;
      else reads++;
    end
  end

  // check the cycle just past, then drive the next one
  always @(negedge clk) begin
    checks++;
    if (pulses != (opened ? 1 : 0)) begin
      clock_failures++;
      fail($sformatf("cycle %0d: %0d clk pulses with enable %b", cycle, pulses, opened));
    end
    edges += pulses;
    pulses = 0;

    if (defined) begin
      checks++;
      compared++;
      if (rdata != ref_rdata) begin
        data_failures++;
        fail($sformatf("cycle %0d: rdata %h, reference %h", cycle, rdata, ref_rdata));
      end
    end

    if ($urandom_range(999) == 0) begin
      pick_hot();
    end
    // Drive write in idle cycles too, so that a gate opened by write pulses while the macro is idle.
    enable <= $urandom_range(99) < read_percent;
    write  <= $urandom_range(99) < write_percent;
    addr   <= pick_addr();
    wdata  <= 39'({$urandom, $urandom});
  end

  // print and clear the counts of one phase
  function automatic void report();
    $display("  sram_2048x39    reads %5d  writes %5d                    clk %5d              compared %5d  failed clock %0d rdata %0d",
             reads, writes, edges, compared, clock_failures, data_failures);
    reads    = 0;
    writes   = 0;
    edges    = 0;
    compared = 0;
  endfunction

endmodule


// Two-port register file against its model on the free-running clock
module regfile_check #(
  parameter int ADDR_BITS = 7
) (
  input logic        clk,
  input int unsigned read_percent,
  input int unsigned write_percent
);

  localparam int WORDS = 1 << ADDR_BITS;

  logic                 read  = 1'b0;
  logic [ADDR_BITS-1:0] raddr = '0;
  logic                 write = 1'b0;
  logic [ADDR_BITS-1:0] waddr = '0;
  logic [63:0]          wdata = '0;
  logic [63:0]          wmask = '0;
  logic [63:0]          rdata;
  logic [63:0]          ref_rdata;
  logic                 read_pin;
  logic                 write_pin;

  // The two sizes differ only in depth, so one checker serves both.
  if (ADDR_BITS == 7) begin : g_macro
    sram_2p_128x64 dut (
      .clk   (clk),
      .read  (read),
      .raddr (raddr),
      .rdata (rdata),
      .write (write),
      .waddr (waddr),
      .wdata (wdata),
      .wmask (wmask)
    );

    fakeregfile_128x64 reference (
      .rclk      (clk),
      .ren_in    (read),
      .raddr_in  (raddr),
      .rdata_out (ref_rdata),
      .wclk      (clk),
      .wen_in    (write),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  (wmask)
    );

    assign read_pin  = dut.u_macro.rclk;
    assign write_pin = dut.u_macro.wclk;

    initial reference.mem = dut.u_macro.mem;
  end else if (ADDR_BITS == 6) begin : g_macro
    sram_2p_64x64 dut (
      .clk   (clk),
      .read  (read),
      .raddr (raddr),
      .rdata (rdata),
      .write (write),
      .waddr (waddr),
      .wdata (wdata),
      .wmask (wmask)
    );

    fakeregfile_64x64 reference (
      .rclk      (clk),
      .ren_in    (read),
      .raddr_in  (raddr),
      .rdata_out (ref_rdata),
      .wclk      (clk),
      .wen_in    (write),
      .waddr_in  (waddr),
      .wdata_in  (wdata),
      .wmask_in  (wmask)
    );

    assign read_pin  = dut.u_macro.rclk;
    assign write_pin = dut.u_macro.wclk;

    initial reference.mem = dut.u_macro.mem;
  end

  // count checks and failures by kind
  int unsigned checks         = 0;
  int unsigned clock_failures = 0;
  int unsigned data_failures  = 0;

  function automatic void fail(input string message);
    if (clock_failures + data_failures <= 10) begin
      $display("FAIL %0t sram_2p_%0dx64: %s", $time, WORDS, message);
    end
  endfunction

  // pick addresses from a few hot words
  logic [ADDR_BITS-1:0] hot [4];
  int unsigned          hot_count;

  function automatic void pick_hot();
    hot_count = $urandom_range(1, 4);
    for (int i = 0; i < 4; i++) begin
      hot[i] = ADDR_BITS'($urandom);
    end
  endfunction

  function automatic logic [ADDR_BITS-1:0] pick_addr();
    if ($urandom_range(99) < 85) begin
      return hot[$urandom_range(hot_count - 1)];
    end
    return ADDR_BITS'($urandom);
  endfunction

  // pick whole-word, random, single-byte or empty masks
  function automatic logic [63:0] pick_mask();
    int unsigned kind;
    kind = $urandom_range(9);
    if (kind < 3) return '1;
    if (kind < 7) return {$urandom, $urandom};
    if (kind < 9) return 64'hff << (8 * $urandom_range(7));
    return '0;
  endfunction

  initial pick_hot();

  // Count every rising edge at the pins, glitches included, from one falling edge of clk to the next.
  int unsigned read_pulses  = 0;
  int unsigned write_pulses = 0;

  always @(posedge read_pin) read_pulses++;
  always @(posedge write_pin) write_pulses++;

  // note each rising edge
  longint      cycle       = 0;
  bit          read_open   = 1'b0;
  bit          write_open  = 1'b0;
  bit          defined     = 1'b0;
  int unsigned reads       = 0;
  int unsigned writes      = 0;
  int unsigned same_word   = 0;
  int unsigned read_edges  = 0;
  int unsigned write_edges = 0;
  int unsigned compared    = 0;

  always @(posedge clk) begin
    cycle++;
    read_open  = read;
    write_open = write;
    if (read) begin
      defined = 1'b1;
      reads++;
    end
    if (write) writes++;
    if (read && write && raddr == waddr) same_word++;
  end

  // check the cycle just past, then drive the next one
  always @(negedge clk) begin
    checks += 2;
    if (read_pulses != (read_open ? 1 : 0)) begin
      clock_failures++;
      fail($sformatf("cycle %0d: %0d rclk pulses with read %b", cycle, read_pulses, read_open));
    end
    if (write_pulses != (write_open ? 1 : 0)) begin
      clock_failures++;
      fail($sformatf("cycle %0d: %0d wclk pulses with write %b", cycle, write_pulses, write_open));
    end
    read_edges  += read_pulses;
    write_edges += write_pulses;
    read_pulses  = 0;
    write_pulses = 0;

    if (defined) begin
      checks++;
      compared++;
      if (rdata != ref_rdata) begin
        data_failures++;
        fail($sformatf("cycle %0d: rdata %h, reference %h", cycle, rdata, ref_rdata));
      end
    end

    if ($urandom_range(999) == 0) begin
      pick_hot();
    end
    read  <= $urandom_range(99) < read_percent;
    raddr <= pick_addr();
    write <= $urandom_range(99) < write_percent;
    waddr <= pick_addr();
    wdata <= {$urandom, $urandom};
    wmask <= pick_mask();
  end

  // print and clear the counts of one phase
  function automatic void report();
    $display("  %s  reads %5d  writes %5d  same word %5d  rclk %5d  wclk %5d  compared %5d  failed clock %0d rdata %0d",
             WORDS == 64 ? "sram_2p_64x64 " : "sram_2p_128x64", reads, writes, same_word, read_edges, write_edges,
             compared, clock_failures, data_failures);
    reads       = 0;
    writes      = 0;
    same_word   = 0;
    read_edges  = 0;
    write_edges = 0;
    compared    = 0;
  endfunction

endmodule


module macros_tb;

  localparam int CLK_PERIOD = 1000;

  logic clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // set the access densities
  int unsigned read_percent  = 0;
  int unsigned write_percent = 0;

  ram_check u_ram (
    .clk           (clk),
    .read_percent  (read_percent),
    .write_percent (write_percent)
  );

  regfile_check #(.ADDR_BITS(7)) u_regfile_128 (
    .clk           (clk),
    .read_percent  (read_percent),
    .write_percent (write_percent)
  );

  regfile_check #(.ADDR_BITS(6)) u_regfile_64 (
    .clk           (clk),
    .read_percent  (read_percent),
    .write_percent (write_percent)
  );

  int unsigned checks         = 0;
  int unsigned clock_failures = 0;
  int unsigned data_failures  = 0;

  task automatic report(input string name, input int unsigned cycles);
    $display("phase %s: %0d cycles", name, cycles);
    u_ram.report();
    u_regfile_128.report();
    u_regfile_64.report();
  endtask

  // Densities change at a rising edge, because the checkers draw their next access at the falling edge.
  task automatic run_phase(input string name, input int unsigned reads, input int unsigned writes,
                           input int unsigned cycles);
    @(posedge clk);
    read_percent  = reads;
    write_percent = writes;
    repeat (cycles) @(posedge clk);
    report(name, cycles);
  endtask

  // alternate long idle stretches with short bursts
  task automatic run_bursts(input int unsigned cycles);
    time         start       = $time;
    int unsigned done        = 0;
    int unsigned idle_cycles = 0;
    int unsigned stretches   = 0;
    int unsigned length;

    while (done < cycles) begin
      length = $urandom_range(100, 600);
      @(posedge clk);
      read_percent  = 0;
      write_percent = 0;

      // The accesses drawn before this falling edge have had their rising edge.
      @(negedge clk);
      gate_activity::quiet = 1'b1;
      repeat (length) @(posedge clk);
      @(negedge clk);
      gate_activity::quiet = 1'b0;
      idle_cycles += length;
      stretches++;

      @(posedge clk);
      read_percent  = 60;
      write_percent = 60;
      repeat ($urandom_range(1, 20)) @(posedge clk);
      done = int'(($time - start) / time'(CLK_PERIOD));
    end

    checks++;
    if (gate_activity::pulses != 0) begin
      clock_failures++;
      $display("FAIL %0t: %0d gated clock pulses in idle stretches, the first from %s",
               $time, gate_activity::pulses, gate_activity::first_gate);
    end
    report("bursts", done);
    $display("  idle stretches  %0d of %0d cycles in all, %0d gated clock pulses in them",
             stretches, idle_cycles, gate_activity::pulses);
  endtask

  int unsigned seed;

  initial begin
    if ($value$plusargs("verilator+seed+%d", seed)) begin
      $display("macros_tb: seed %0d", seed);
    end

    // clear the gate counters, which start random like every flop
    gate_activity::quiet      = 1'b0;
    gate_activity::pulses     = 0;
    gate_activity::first_gate = "";

    run_phase("full", 100, 100, 2000);
    run_phase("dense", 80, 80, 4000);
    run_phase("half", 50, 50, 4000);
    run_phase("reads", 90, 10, 3000);
    run_phase("writes", 10, 90, 3000);
    run_phase("sparse", 5, 5, 4000);
    run_bursts(12000);
    run_phase("dense", 80, 80, 1000);

    checks         += u_ram.checks + u_regfile_128.checks + u_regfile_64.checks;
    clock_failures += u_ram.clock_failures + u_regfile_128.clock_failures + u_regfile_64.clock_failures;
    data_failures  += u_ram.data_failures + u_regfile_128.data_failures + u_regfile_64.data_failures;
    if (clock_failures + data_failures != 0) begin
      $display("macros_tb: FAIL, %0d clock pulse and %0d rdata failures in %0d checks",
               clock_failures, data_failures, checks);
      $fatal(1, "macro wrapper test failed");
    end
    $display("macros_tb: PASS, %0d checks", checks);
    $finish;
  end

endmodule
