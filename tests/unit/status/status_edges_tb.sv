// STATUS edge testbench

module status_edges_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pec_pkg::*;

  localparam int          RESET_CYCLES    = 8;
  localparam int          SETTLE_CYCLES   = 40;
  localparam int          STALL_CYCLES    = 4000;
  localparam int          WAIT_LIMIT      = 20000;
  localparam int          ACCESS_LIMIT    = 100;
  localparam longint      RUN_LIMIT       = 1000000;
  localparam real         CLK_HALF_PERIOD = 0.5;
  localparam real         REG_HALF_PERIOD = 5.0;
  localparam longint      REG_RATIO       = 10;
  localparam int          TILE_ROWS       = 4;
  localparam int          ROW_SHOTS       = 6;
  localparam int          TILE_WORDS      = TILE_ROWS * ROW_SHOTS;
  localparam logic [63:0] TILE_HEADER     = 64'h4000_0000_0000_030f;
  localparam logic [63:0] TILE_END        = 64'hc000_0000_0000_0000;

  // workload coefficient set of the release cases
  localparam int BACK_COEF[6] = '{582, 551, 467, 354, 240, 145};
  localparam int MID_COEF[6]  = '{1636, 991, 221, 18, 0, 0};
  localparam int TARGET[4]    = '{400, 300, 520, 250};

  // design ports
  logic        clk;
  logic        rst_n;
  logic        shot_in_valid;
  logic        shot_in_ready;
  logic [63:0] shot_in_data;
  logic        dose_out_valid;
  logic        dose_out_ready;
  logic [31:0] dose_out_data;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  pec_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .shot_in_valid  (shot_in_valid),
    .shot_in_ready  (shot_in_ready),
    .shot_in_data   (shot_in_data),
    .dose_out_valid (dose_out_valid),
    .dose_out_ready (dose_out_ready),
    .dose_out_data  (dose_out_data),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run state
  real         reg_phase_ns;
  longint      cycle;
  bit          running;
  int          errors;
  int          case_number;
  string       case_title;
  int          case_errors;
  string       failed_cases;
  logic [63:0] stream[$];
  int          tiles_sent;
  int          tiles_out;
  int          words_out;

  // crossing and release latencies in clk cycles, measured during the run
  longint request_latency;
  longint free_latency;

  function automatic void fail(string message);
    errors++;
    case_errors++;
    $display("status_edges: ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // Internal view

  // Bit 1 is rebuilt from nets that revision B has too, so that the bench also builds on it.
  logic waiting_now;

  assign waiting_now = dut.u_intake.head_header & ~dut.u_intake.in_tile & ~dut.open_allowed;

  typedef struct {
    longint     cycle;
    bit         write;
    logic [7:0] addr;
    bit         taken;
    bit         freed;
    bit         waiting;
    bit         header;
    bit         hold;
    logic [1:0] in_flight;
  } access_record_t;

  access_record_t served;
  int     served_count;
  longint freed_cycle;
  longint taken_cycle;

  // Sample at the rising edge, so that every value is the one of the cycle that the edge closes.
  always @(posedge clk) begin
    if (dut.u_reg_file.access === 1'b1) begin
      served.cycle     = cycle;
      served.write     = dut.u_reg_file.xfer_write;
      served.addr      = dut.u_reg_file.xfer_addr;
      served.taken     = dut.u_intake.take_header;
      served.freed     = dut.tile_done;
      served.waiting   = waiting_now;
      served.header    = dut.u_intake.head_header;
      served.hold      = dut.hold;
      served.in_flight = dut.u_sequencer.in_flight;
      served_count++;
    end
    if (dut.tile_done === 1'b1) begin
      freed_cycle = cycle;
    end
    if (dut.u_intake.take_header === 1'b1) begin
      taken_cycle = cycle;
    end

    if (dose_out_valid === 1'b1 && dose_out_ready === 1'b1) begin
      words_out++;
      if (dose_out_data[20]) begin
        tiles_out++;
      end
    end

    if (running && dut.core_reset !== 1'b0) begin
      fail("the core went into reset");
    end
    if (cycle > RUN_LIMIT) begin
      fail($sformatf("run longer than %0d cycles", RUN_LIMIT));
      $fatal(1, "status_edges: run limit");
    end
    cycle++;
  end

  // Stimulus

  task automatic start_clocks();
    fork
      forever begin
        #(CLK_HALF_PERIOD);
        clk = ~clk;
      end
      begin
        #(reg_phase_ns);
        forever begin
          reg_clk = ~reg_clk;
          #(REG_HALF_PERIOD);
        end
      end
    join_none
  endtask

  task automatic drive_stream();
    forever begin
      @(negedge clk);
      shot_in_valid = stream.size() > 0;
      shot_in_data  = shot_in_valid ? stream[0] : '0;
      @(posedge clk);
      if (shot_in_valid && shot_in_ready === 1'b1) begin
        void'(stream.pop_front());
      end
    end
  endtask

  function automatic logic [63:0] shot_word(int row, int index);
    logic [63:0] word;
    word        = '0;
    word[63:62] = WORD_SHOT;
    word[55:48] = 8'(64 + 20 * index + 10 * row);
    word[39:36] = 4'(3 * index);
    word[35:32] = 4'(index + row);
    word[25:16] = 10'(16 * row + (5 * index) % 16);
    word[10:0]  = 11'(40 * index + 7 * row);
    return word;
  endfunction

  function automatic void send_header();
    stream.push_back(TILE_HEADER);
    tiles_sent++;
  endfunction

  function automatic void send_body();
    for (int row = 0; row < TILE_ROWS; row++) begin
      for (int index = 0; index < ROW_SHOTS; index++) begin
        stream.push_back(shot_word(row, index));
      end
    end
    stream.push_back(TILE_END);
  endfunction

  task automatic set_output(bit ready);
    @(negedge clk);
    dose_out_ready = ready;
  endtask

  // Register port

  // Start on a falling reg_clk edge. A timed access must reach the core after the measured latency.
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit timed = 1'b1);
    longint raised;
    int     count;
    int     waited;

    @(negedge reg_clk);
    raised    = cycle;
    count     = served_count;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    rdata     = 'x;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for the access at %02h", addr));
      reg_req = 1'b0;
      return;
    end
    rdata = reg_rdata;

    @(negedge reg_clk);
    reg_req = 1'b0;
    waited  = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT);

    // check that the core served it once, at the expected cycle
    if (served_count != count + 1 || served.addr !== addr || served.write !== write) begin
      fail($sformatf("the access at %02h was served %0d times", addr, served_count - count));
    end else if (timed) begin
      if (request_latency < 0) begin
        request_latency = served.cycle - raised;
      end else if (served.cycle - raised != request_latency) begin
        fail($sformatf("the access at %02h reached the core %0d cycles after reg_req, not %0d",
                       addr, served.cycle - raised, request_latency));
      end
    end
  endtask

  task automatic reg_write_value(logic [7:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, addr, data, ignored);
  endtask

  task automatic read_status(output logic [31:0] value);
    reg_access(1'b0, REG_STATUS, '0, value);
  endtask

  function automatic void check_status(logic [31:0] value, logic [31:0] expected, string what);
    if (value !== expected) begin
      fail($sformatf("%s: STATUS read %08h, expected %08h", what, value, expected));
    end
  endfunction

  task automatic program_set();
    for (int slot = 0; slot < 6; slot++) begin
      reg_write_value(REG_BACK_COEF + 8'(slot), BACK_COEF[slot]);
      reg_write_value(REG_MID_COEF + 8'(slot), MID_COEF[slot]);
    end
    reg_write_value(REG_BACK_WEIGHT, 2458);
    reg_write_value(REG_MID_WEIGHT, 1024);
    reg_write_value(REG_FORWARD, 16);
    reg_write_value(REG_DOSE_MIN, 32);
    reg_write_value(REG_DOSE_MAX, 496);
    for (int slot = 0; slot < 4; slot++) begin
      reg_write_value(REG_TARGET + 8'(slot), TARGET[slot]);
    end
  endtask

  // Waits

  task automatic wait_waiting();
    int waited;
    waited = 0;
    while (waiting_now !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waiting_now !== 1'b1) begin
      fail("no header came to wait at the head");
    end
  endtask

  task automatic wait_in_flight(int tiles);
    int waited;
    waited = 0;
    while ((stream.size() > 0 || dut.u_intake.in_tile !== 1'b0 || dut.u_sequencer.in_flight !== 2'(tiles))
           && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= WAIT_LIMIT) begin
      fail($sformatf("the input did not settle with %0d tiles in flight", tiles));
    end
  endtask

  task automatic wait_drained();
    int waited;
    waited = 0;
    while ((tiles_out < tiles_sent || stream.size() > 0) && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (tiles_out < tiles_sent) begin
      fail($sformatf("%0d of %0d tiles came out", tiles_out, tiles_sent));
    end else if (words_out != tiles_out * TILE_WORDS) begin
      fail($sformatf("%0d words came out for %0d tiles", words_out, tiles_out));
    end
    repeat (SETTLE_CYCLES) begin
      @(negedge clk);
    end
  endtask

  // Cases

  function automatic void begin_case(int number, string title);
    case_number = number;
    case_title  = title;
    case_errors = 0;
    $display("status_edges: case %0d %s", number, title);
  endfunction

  function automatic void end_case();
    if (case_errors == 0) begin
      $display("status_edges: case %0d %s: pass", case_number, case_title);
    end else begin
      $display("status_edges: case %0d %s: FAIL (%0d errors)", case_number, case_title, case_errors);
      failed_cases = $sformatf("%s %0d", failed_cases, case_number);
    end
    case_number = 0;
    case_errors = 0;
  endfunction

  // Stall the output, send two tiles and a third header, and let everything that can move settle.
  // The rounds send the same words, so each one stops in the same state.
  task automatic stall_two_tiles();
    set_output(1'b0);
    repeat (2) begin
      send_header();
      send_body();
    end
    send_header();
    send_body();
    wait_waiting();
    repeat (STALL_CYCLES) begin
      @(negedge clk);
    end
    if (dut.u_sequencer.in_flight !== 2'd2 || waiting_now !== 1'b1) begin
      fail($sformatf("stalled with %0d tiles in flight and waiting %b, expected 2 and 1",
                     dut.u_sequencer.in_flight, waiting_now));
    end
  endtask

  // measure the cycles from the output release to the freed bank
  task automatic measure_free_latency();
    longint released;
    longint last_freed;

    stall_two_tiles();
    last_freed = freed_cycle;
    @(negedge clk);
    released       = cycle;
    dose_out_ready = 1'b1;
    while (freed_cycle == last_freed && cycle - released < longint'(WAIT_LIMIT)) begin
      @(negedge clk);
    end
    if (freed_cycle == last_freed) begin
      fail("no bank was freed after the output was released");
      return;
    end
    free_latency = freed_cycle - released;

    // the header goes one cycle after the freed bank
    @(negedge clk);
    if (taken_cycle != freed_cycle + 1) begin
      fail($sformatf("bank freed in cycle %0d, header taken in cycle %0d", freed_cycle, taken_cycle));
    end
    $display("status_edges: bank freed %0d cycles after the output release, header taken one cycle later",
             free_latency);
    wait_drained();
  endtask

  // Release the stalled output so that a bank is freed offset cycles before the core serves a STATUS read.
  // The read starts on a reg_clk edge, so the release is placed around it.
  task automatic read_on_free(longint offset, output logic [31:0] value);
    longint first;
    longint request;
    longint released;
    int     edges;

    @(negedge reg_clk);
    first   = cycle;
    edges   = 1;
    request = first + REG_RATIO;
    while (request + request_latency - free_latency - offset < first + 2) begin
      request += REG_RATIO;
      edges++;
    end
    released = request + request_latency - free_latency - offset;

    fork
      begin
        while (cycle < released) begin
          @(negedge clk);
        end
        dose_out_ready = 1'b1;
      end
      begin
        repeat (edges - 1) begin
          @(negedge reg_clk);
        end
        read_status(value);
      end
    join
    $display("status_edges: output released in cycle %0d, read served in cycle %0d, bank freed in cycle %0d, header taken in cycle %0d",
             released, served.cycle, freed_cycle, taken_cycle);
  endtask

  // Main sequence

  initial begin
    logic [31:0] value;

    clk            = 1'b0;
    reg_clk        = 1'b0;
    rst_n          = 1'b1;
    reg_rst_n      = 1'b1;
    shot_in_valid  = 1'b0;
    shot_in_data   = '0;
    dose_out_ready = 1'b1;
    reg_req        = 1'b0;
    reg_write      = 1'b0;
    reg_addr       = '0;
    reg_wdata      = '0;
    scan_en        = 1'b0;
    scan_mode      = 1'b0;
    scan_in        = '0;

    cycle           = 0;
    running         = 1'b0;
    errors          = 0;
    case_number     = 0;
    case_errors     = 0;
    failed_cases    = "";
    tiles_sent      = 0;
    tiles_out       = 0;
    words_out       = 0;
    served_count    = 0;
    freed_cycle     = -1;
    taken_cycle     = -1;
    request_latency = -1;
    free_latency    = -1;

    // Keep reg_clk edges away from clk edges, so that the crossing takes the same cycles every time.
    if (!$value$plusargs("reg_phase_ns=%f", reg_phase_ns)) begin
      reg_phase_ns = 0.3;
    end
    if (reg_phase_ns - CLK_HALF_PERIOD * $floor(reg_phase_ns / CLK_HALF_PERIOD) < 0.05 ||
        reg_phase_ns - CLK_HALF_PERIOD * $floor(reg_phase_ns / CLK_HALF_PERIOD) > CLK_HALF_PERIOD - 0.05) begin
      $fatal(1, "status_edges: reg_phase_ns %0.3f lies within 50 ps of a clk edge", reg_phase_ns);
    end

    // assert both resets with a falling edge, as at power-on
    #0.1;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    start_clocks();
    $display("status_edges: clk 1 ns, reg_clk 10 ns from %0.3f ns", reg_phase_ns);
    repeat (RESET_CYCLES) begin
      @(posedge reg_clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) begin
      @(negedge clk);
    end
    running = 1'b1;

    fork
      drive_stream();
    join_none

    // program the workload set, which also times the crossing
    program_set();
    $display("status_edges: register accesses reach the core %0d clk cycles after reg_req", request_latency);
    measure_free_latency();
    if (errors > 0 || free_latency < 0) begin
      $fatal(1, "status_edges: the set-up failed, no case was run");
    end

    begin_case(1, "read served in the cycle a waiting header is taken");
    stall_two_tiles();
    read_on_free(1, value);
    assert (served.taken && served.cycle == freed_cycle + 1)
      else fail($sformatf("read served in cycle %0d, header taken in cycle %0d", served.cycle, taken_cycle));
    check_status(value, 32'h0, "header taken");
    wait_drained();
    end_case();

    begin_case(2, "read served in the cycle a bank is freed");
    stall_two_tiles();
    read_on_free(0, value);
    assert (served.freed && !served.taken && served.waiting)
      else fail($sformatf("read served in cycle %0d, bank freed in cycle %0d", served.cycle, freed_cycle));
    check_status(value, 32'h2, "bank freed");
    @(negedge clk);
    assert (taken_cycle == served.cycle + 1)
      else fail($sformatf("header taken in cycle %0d, expected %0d", taken_cycle, served.cycle + 1));
    wait_drained();
    end_case();

    begin_case(3, "register port reset while a header waits on hold");
    reg_write_value(REG_CONTROL, 1);
    send_header();
    wait_waiting();

    // start a read and reset the port while its request crosses
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = REG_STATUS;
    @(negedge reg_clk);
    assert (dut.xfer_req === 1'b1) else fail("the read had not reached the crossing");
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    repeat (RESET_CYCLES) begin
      @(posedge reg_clk);
    end
    assert (dut.reg_reset === 1'b1 && reg_ack === 1'b0) else fail("the register port was not in reset");
    @(negedge reg_clk);
    reg_rst_n = 1'b1;

    // The first read after the release waits for the port to leave reset, so it is not timed.
    reg_access(1'b0, REG_STATUS, '0, value, 1'b0);
    assert (served.waiting && served.hold && served.in_flight == 2'd0)
      else fail("the header did not wait on hold through the port reset");
    check_status(value, 32'h3, "after the port reset");
    end_case();

    reg_write_value(REG_CONTROL, 0);
    send_body();
    wait_drained();

    begin_case(4, "header on hold with one tile in flight");
    set_output(1'b0);
    send_header();
    send_body();
    wait_in_flight(1);
    reg_write_value(REG_CONTROL, 1);
    send_header();
    wait_waiting();
    read_status(value);
    assert (served.waiting && served.hold && served.in_flight == 2'd1 && !served.freed)
      else fail($sformatf("read served with %0d tiles in flight, hold %b, waiting %b",
                          served.in_flight, served.hold, served.waiting));
    check_status(value, 32'h2, "hold, one tile in flight");
    end_case();

    reg_write_value(REG_CONTROL, 0);
    send_body();
    set_output(1'b1);
    wait_drained();

    begin_case(5, "header on hold, engine idle");
    reg_write_value(REG_CONTROL, 1);
    send_header();
    wait_waiting();
    read_status(value);
    assert (served.waiting && served.hold && served.in_flight == 2'd0)
      else fail("the header was not waiting on hold on an idle engine");
    check_status(value, 32'h3, "hold, engine idle");
    end_case();

    reg_write_value(REG_CONTROL, 0);
    send_body();
    wait_drained();

    begin_case(6, "no header at the head");
    read_status(value);
    assert (!served.header && served.in_flight == 2'd0) else fail("the engine was not idle and empty");
    check_status(value, 32'h1, "idle");
    reg_write_value(REG_CONTROL, 1);
    read_status(value);
    assert (!served.header && served.hold) else fail("hold was not set");
    check_status(value, 32'h1, "idle, hold set");
    reg_write_value(REG_CONTROL, 0);
    set_output(1'b0);
    send_header();
    send_body();
    wait_in_flight(1);
    read_status(value);
    assert (!served.header && served.in_flight == 2'd1) else fail("no tile was in flight");
    check_status(value, 32'h0, "one tile in flight");
    set_output(1'b1);
    wait_drained();
    end_case();

    $display("status_edges: %0d tiles, %0d words out, %0d register accesses", tiles_out, words_out, served_count);
    if (errors == 0) begin
      $display("STATUS EDGES PASS");
    end else begin
      $display("STATUS EDGES FAIL: %0d errors, failing cases:%s", errors, failed_cases);
      $error("status_edges: %0d errors", errors);
    end
    $finish;
  end

endmodule
