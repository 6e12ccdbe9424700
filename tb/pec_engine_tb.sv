// Paihia-PEC top-level testbench

module pec_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pec_pkg::*;

  localparam int          RESET_CYCLES       = 8;
  localparam int          CHECK_DELAY        = 2;
  localparam longint      WATCHDOG_CYCLES    = 100000;
  localparam longint      RUN_LIMIT_CYCLES   = 2000000;
  localparam int          ACCESS_LIMIT       = 1000;
  localparam int          IDLE_CHECK_CYCLES  = 2000;
  localparam int          GATE_SETTLE_CYCLES = 200;
  localparam int          ERROR_LIMIT        = 8;
  localparam longint      ERROR_TAIL_CYCLES  = 1000;
  localparam int          HOLD_BLOCKED       = 16;
  localparam int          READY_EDGE         = 2;
  localparam real         REG_HALF_PERIOD    = 5.0;
  localparam logic [31:0] EMPTY_TILE_WORD    = 32'h0050_0000;
  localparam logic [63:0] EMPTY_TILE_HEADER  = 64'h4000_0000_0000_0000;
  localparam logic [63:0] TILE_END           = 64'hc000_0000_0000_0000;
  localparam logic [8:0]  DOSE_MAX_RESET     = 9'h1ff;

  typedef enum {
    CMD_REG_WRITE,
    CMD_REG_READ,
    CMD_WORD,
    CMD_IDLE,
    CMD_DRAIN,
    CMD_OUTSTALL,
    CMD_RESET_CORE,
    CMD_RESET_REG,
    CMD_RESET_BOTH,
    CMD_FIGURE,
    CMD_BURST,
    CMD_PASS
  } command_kind_t;

  class Command;
    command_kind_t kind;
    logic [63:0]   word;
    logic [7:0]    addr;
    logic [31:0]   data;
    int            count;
    int            span;
    string         name;
    int            line;
  endclass

  // xorshift32, so that a seed gives the same stalls in every simulator
  class Random;
    bit [31:0] state;

    function new(int seed, int stream);
      state = 32'h9e37_79b9 ^ (seed * 32'h0001_0193) ^ (stream * 32'h2545_f491);
      if (state == 0) begin
        state = 32'h1;
      end
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      int unsigned value;
      value = next();
      return value % limit;
    endfunction
  endclass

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

  // run settings
  string  test_name;
  string  next_test;
  string  case_root;
  string  case_folder;
  real    period_ns;
  real    reg_phase_ns;
  int     seed;
  int     stalls;
  Random  ready_random;
  Random  gap_random;
  Random  junk_random;

  // case contents
  Command      commands[$];
  logic [31:0] expected_word[$];
  bit          expected_flush[$];
  int          expected_line[$];

  // progress and verdict
  longint cycle;
  longint reg_cycle;
  longint last_progress;
  string  waiting_for;
  int     error_count;
  longint first_error_cycle;
  bit     finishing;

  // check enables, set once the first reset has acted
  bit reset_checks;
  bit reg_reset_checks;
  bit stream_checks;
  bit reg_checks;

  // shot input
  logic [63:0] stream_word[$];
  int          stream_idle[$];
  bit          stream_urgent[$];
  int          stream_busy;
  longint      words_in;
  longint      offer_cycle;
  int          blocked_cycles;
  bit          tile_open;
  int          tile_shots;
  longint      tile_offer[$];
  bit          hold_set;

  // dose output
  longint owed;
  longint words_out;
  int     expect_index;
  longint forgiven;
  longint tiles_done;
  longint last_word_cycle[$];
  longint header_offer[$];
  longint out_cycle[$];
  longint outstall_until;
  int     ready_run;
  bit     ready_level;

  // reset bookkeeping
  longint  core_release_cycle;
  bit      first_word_pending;
  bit      ready_pending;
  int      releases_checked;
  realtime reg_released_at;

  // report a failed check and keep count
  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) begin
      first_error_cycle = cycle;
    end
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR at cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    end
  endfunction

  function automatic string describe(logic [31:0] word);
    return $sformatf("%08h (seq %0d, class %02h, last %0b, error %0b, empty %0b, upper %03h)",
                     word, word[11:0], word[19:12], word[20], word[21], word[22], word[31:23]);
  endfunction

  function automatic string access_name(bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  task automatic finish_run();
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    $display("bench: %0d commands, %0d words in, %0d words out, %0d forgiven at resets, %0d tiles done",
             commands.size(), words_in, words_out, forgiven, tiles_done);
    $display("bench: shot_in_ready rose on clk edge %0d after each of %0d core reset releases", READY_EDGE, releases_checked);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors, first at cycle %0d)", error_count, first_error_cycle);
      $error("test %s failed with %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  // Case files

  function automatic bit is_hex(string text);
    if (text.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i < text.len(); i++) begin
      byte character;
      character = text.getc(i);
      if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
            (character >= "A" && character <= "F"))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit is_decimal(string text);
    if (text.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i < text.len(); i++) begin
      byte character;
      character = text.getc(i);
      if (character < "0" || character > "9") begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string strip_line(string text);
    int last;
    last = text.len() - 1;
    while (last >= 0 && (text.getc(last) == "\n" || text.getc(last) == "\r" || text.getc(last) == " ")) begin
      last--;
    end
    return last < 0 ? "" : text.substr(0, last);
  endfunction

  // Split a line at single spaces into at most five tokens and return how many it has.
  function automatic int split_line(string text, output string token[5]);
    int count;
    int first;
    foreach (token[i]) begin
      token[i] = "";
    end
    count = 0;
    first = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == " ") begin
        if (i > first) begin
          if (count < 5) begin
            token[count] = text.substr(first, i - 1);
          end
          count++;
        end
        first = i + 1;
      end
    end
    return count;
  endfunction

  function automatic Command parse_command(string text, int line);
    Command command;
    string  token[5];
    int     count;
    logic [63:0] value;
    logic [63:0] data;
    bit     good;

    command = new();
    command.line = line;
    count = split_line(text, token);
    good = 1'b0;

    if (token[0] == "reg" && count == 4 && (token[1] == "W" || token[1] == "R") && is_hex(token[2]) && is_hex(token[3])) begin
      void'($sscanf(token[2], "%h", value));
      void'($sscanf(token[3], "%h", data));
      command.kind = token[1] == "W" ? CMD_REG_WRITE : CMD_REG_READ;
      command.addr = value[7:0];
      command.data = data[31:0];
      good = value < 256 && data < 64'h1_0000_0000;
    end else if (token[0] == "word" && count == 2 && token[1].len() == 16 && is_hex(token[1])) begin
      void'($sscanf(token[1], "%h", value));
      command.kind = CMD_WORD;
      command.word = value;
      good = 1'b1;
    end else if (token[0] == "idle" && count == 2 && is_decimal(token[1])) begin
      command.kind  = CMD_IDLE;
      command.count = token[1].atoi();
      good = 1'b1;
    end else if (token[0] == "drain" && count == 1) begin
      command.kind = CMD_DRAIN;
      good = 1'b1;
    end else if (token[0] == "outstall" && count == 2 && is_decimal(token[1])) begin
      command.kind  = CMD_OUTSTALL;
      command.count = token[1].atoi();
      good = 1'b1;
    end else if (token[0] == "reset" && count == 3 && is_decimal(token[2])) begin
      command.count = token[2].atoi();
      good = 1'b1;
      if (token[1] == "core") begin
        command.kind = CMD_RESET_CORE;
      end else if (token[1] == "reg") begin
        command.kind = CMD_RESET_REG;
      end else if (token[1] == "both") begin
        command.kind = CMD_RESET_BOTH;
      end else begin
        good = 1'b0;
      end
    end else if (token[0] == "figure" && count == 2) begin
      command.kind = CMD_FIGURE;
      command.name = token[1];
      good = 1'b1;
    end else if (token[0] == "burst" && count == 3 && is_decimal(token[1]) && is_decimal(token[2])) begin
      command.kind  = CMD_BURST;
      command.count = token[1].atoi();
      command.span  = token[2].atoi();
      good = command.count > 0;
    end else if (token[0] == "pass" && count == 1) begin
      command.kind = CMD_PASS;
      good = 1'b1;
    end

    if (!good) begin
      fail($sformatf("%s/commands.txt line %0d cannot be read: '%s'", case_folder, line, text));
      return null;
    end
    return command;
  endfunction

  task automatic read_case();
    int     file;
    int     line;
    string  text;
    Command command;
    logic [63:0] value;

    // read the commands
    file = $fopen({case_folder, "/commands.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/commands.txt", case_folder));
      return;
    end
    line = 0;
    while ($fgets(text, file) > 0) begin
      line++;
      text = strip_line(text);
      if (text.len() == 0 || text.getc(0) == "#") begin
        continue;
      end
      command = parse_command(text, line);
      if (command != null) begin
        commands.push_back(command);
      end
    end
    $fclose(file);

    // read the expected words
    file = $fopen({case_folder, "/expected.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/expected.txt", case_folder));
      return;
    end
    line = 0;
    while ($fgets(text, file) > 0) begin
      line++;
      text = strip_line(text);
      if (text.len() == 0 || text.getc(0) == "#") begin
        continue;
      end
      if (text == "flush") begin
        expected_word.push_back('0);
        expected_flush.push_back(1'b1);
        expected_line.push_back(line);
      end else if (text.len() == 8 && is_hex(text)) begin
        void'($sscanf(text, "%h", value));
        expected_word.push_back(value[31:0]);
        expected_flush.push_back(1'b0);
        expected_line.push_back(line);
      end else begin
        fail($sformatf("%s/expected.txt line %0d cannot be read: '%s'", case_folder, line, text));
      end
    end
    $fclose(file);
  endtask

  // Clocks

  task automatic start_clocks();
    real offset;
    real half;

    // Keep every reg_clk edge at least 50 ps from a clk edge, because a reset of both ports is driven on a clk edge.
    half = period_ns / 2.0;
    reg_phase_ns = 1.0 + real'(junk_random.below(8000)) / 1000.0;
    offset = reg_phase_ns - half * $floor(reg_phase_ns / half);
    if (offset < 0.05 || offset > half - 0.05) begin
      reg_phase_ns += half / 2.0;
    end

    fork
      forever begin
        #(half);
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

  // Shot input

  function automatic int stream_pending();
    return stream_word.size() + stream_busy;
  endfunction

  function automatic void push_word(logic [63:0] word, bit urgent);
    stream_word.push_back(word);
    stream_idle.push_back(0);
    stream_urgent.push_back(urgent);
  endfunction

  function automatic void push_idle(int cycles);
    if (cycles > 0) begin
      stream_word.push_back('0);
      stream_idle.push_back(cycles);
      stream_urgent.push_back(1'b0);
    end
  endfunction

  function automatic logic [63:0] junk64();
    logic [31:0] high;
    logic [31:0] low;
    high = junk_random.next();
    low  = junk_random.next();
    return {high, low};
  endfunction

  task automatic drive_stream();
    logic [63:0] word;
    int          idle;
    bit          urgent;
    longint      taken_mark;
    int          gap;

    @(negedge clk);
    forever begin
      if (stream_word.size() == 0) begin
        @(negedge clk);
        continue;
      end

      stream_busy = 1;
      word   = stream_word.pop_front();
      idle   = stream_idle.pop_front();
      urgent = stream_urgent.pop_front();

      // idle cycles
      if (idle > 0) begin
        repeat (idle) begin
          last_progress = cycle;
          @(negedge clk);
        end
        stream_busy = 0;
        continue;
      end

      // random gap ahead of the word
      if (stalls != 0 && !urgent && gap_random.below(3) == 0) begin
        gap = 1 + gap_random.below(6);
        repeat (gap) begin
          @(negedge clk);
          shot_in_data = junk64();
        end
      end

      // offer the word and hold it until the transfer
      shot_in_valid = 1'b1;
      shot_in_data  = word;
      offer_cycle   = cycle;
      taken_mark    = words_in;
      do begin
        @(negedge clk);
      end while (words_in == taken_mark);
      shot_in_valid = 1'b0;
      shot_in_data  = junk64();
      stream_busy   = 0;
    end
  endtask

  // Follow the tile rules that decide how many words each tile owes.
  function automatic void take_input(logic [63:0] word);
    int stored;
    words_in++;
    last_progress = cycle;
    case (word[63:62])
      WORD_HEADER: begin
        if (!tile_open) begin
          tile_open  = 1'b1;
          tile_shots = 0;
          tile_offer.push_back(offer_cycle);
        end
      end
      WORD_SHOT: begin
        if (tile_open) begin
          tile_shots++;
        end
      end
      WORD_END: begin
        if (tile_open) begin
          tile_open = 1'b0;
          stored = tile_shots > MAX_SHOTS ? MAX_SHOTS : tile_shots;
          owed += stored == 0 ? 64'd1 : longint'(stored);
        end
      end
      default: begin
      end
    endcase
  endfunction

  // Dose output

  function automatic void take_output(logic [31:0] word);
    longint index;
    index = words_out;
    words_out++;
    last_progress = cycle;
    out_cycle.push_back(cycle);

    // compare with the expected sequence
    if (expect_index >= expected_word.size()) begin
      fail($sformatf("output word %0d is not expected, expected.txt has no more words: %s", index, describe(word)));
    end else if (expected_flush[expect_index]) begin
      fail($sformatf("output word %0d is not expected, expected.txt line %0d is a flush: %s", index,
                     expected_line[expect_index], describe(word)));
    end else begin
      if (word !== expected_word[expect_index]) begin
        fail($sformatf("output word %0d (expected.txt line %0d) mismatch: expected %s, got %s", index,
                       expected_line[expect_index], describe(expected_word[expect_index]), describe(word)));
      end
      expect_index++;
    end
    if (owed > 0) begin
      owed--;
    end

    // close the tile on its last word
    if (word[20]) begin
      tiles_done++;
      last_word_cycle.push_back(cycle);
      header_offer.push_back(tile_offer.size() > 0 ? tile_offer.pop_front() : -1);
      $display("bench: tile %0d done at cycle %0d, %0d words out", tiles_done, cycle, words_out);
    end
  endfunction

  task automatic drive_ready();
    forever begin
      @(negedge clk);
      if (stalls != 0) begin
        if (ready_run == 0) begin
          ready_level = !ready_level;
          ready_run   = ready_level ? 1 + int'(ready_random.below(24)) : 1 + int'(ready_random.below(10));
        end
        ready_run--;
      end
      dose_out_ready = cycle >= outstall_until && (stalls == 0 || ready_level);
    end
  endtask

  // Monitors

  always @(posedge clk) begin
    cycle++;

    if (stream_checks && shot_in_valid === 1'b1 && shot_in_ready === 1'b1) begin
      if (first_word_pending) begin
        first_word_pending = 1'b0;
      end
      take_input(shot_in_data);
    end

    // word offered in the first cycle after a core reset
    if (first_word_pending) begin
      if (cycle - core_release_cycle == 1 && shot_in_valid !== 1'b1) begin
        first_word_pending = 1'b0;
      end else if (cycle - core_release_cycle >= longint'(READY_EDGE) + 1) begin
        fail($sformatf("word offered in the first cycle after the core reset was not taken on clk edge %0d after the release",
                       READY_EDGE + 1));
        first_word_pending = 1'b0;
      end
    end

    if (stream_checks && dose_out_valid === 1'b1 && dose_out_ready === 1'b1) begin
      take_output(dose_out_data);
    end

    if (shot_in_valid === 1'b1 && shot_in_ready !== 1'b1) begin
      blocked_cycles++;
    end else begin
      blocked_cycles = 0;
    end

    if (cycle < outstall_until) begin
      last_progress = cycle;
    end

    // watchdog and early end after errors
    if (stream_checks && cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: nothing moved for %0d cycles while waiting for %s", WATCHDOG_CYCLES, waiting_for));
      finish_run();
    end
    if (cycle > RUN_LIMIT_CYCLES) begin
      fail($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT_CYCLES));
      finish_run();
    end
    if (error_count >= ERROR_LIMIT || (error_count > 0 && cycle - first_error_cycle > ERROR_TAIL_CYCLES)) begin
      finish_run();
    end
  end

  // Sample shot_in_ready between edges after a core reset release: low after the first edge, high after the second.
  always @(negedge clk) begin
    if (ready_pending && rst_n === 1'b1) begin
      if (cycle - core_release_cycle < longint'(READY_EDGE)) begin
        if (shot_in_ready !== 1'b0) begin
          fail($sformatf("shot_in_ready rose after clk edge %0d of the core reset release, expected edge %0d",
                         cycle - core_release_cycle, READY_EDGE));
          ready_pending = 1'b0;
        end
      end else begin
        if (shot_in_ready !== 1'b1) begin
          fail($sformatf("shot_in_ready still low after clk edge %0d of the core reset release", READY_EDGE));
        end else begin
          releases_checked++;
        end
        ready_pending = 1'b0;
      end
    end
  end

  always @(posedge reg_clk) begin
    reg_cycle++;
  end

  always @(reg_ack) begin
    if (reg_checks) begin
      last_progress = cycle;
    end
  end

  // Port rules

  // dose output holds its word until taken
  assert property (@(posedge clk) disable iff (!stream_checks || !rst_n)
                   dose_out_valid && !dose_out_ready |=> dose_out_valid)
    else fail("dose_out_valid fell before the word was taken");

  assert property (@(posedge clk) disable iff (!stream_checks || !rst_n)
                   dose_out_valid && !dose_out_ready |=> $stable(dose_out_data))
    else fail($sformatf("dose_out_data changed while waiting for dose_out_ready, now %s", describe(dose_out_data)));

  // no transfer during reset
  assert property (@(posedge clk) reset_checks && !rst_n |-> !shot_in_ready)
    else fail("shot_in_ready high while rst_n is low");

  assert property (@(posedge clk) reset_checks && !rst_n |-> !dose_out_valid)
    else fail("dose_out_valid high while rst_n is low");

  assert property (@(posedge reg_clk) reg_reset_checks && !reg_rst_n |-> !reg_ack)
    else fail("reg_ack high while reg_rst_n is low");

  // four-phase order on the register port
  assert property (@(posedge reg_clk) reg_checks && reg_rst_n && $rose(reg_ack) |-> reg_req && $past(reg_req))
    else fail("reg_ack rose without reg_req");

  assert property (@(posedge reg_clk) reg_checks && reg_rst_n && $past(reg_rst_n) && $fell(reg_ack) |-> !$past(reg_req))
    else fail("reg_ack fell while reg_req was still high");

  assert property (@(posedge reg_clk) reg_checks && reg_rst_n && reg_ack && $past(reg_ack) |-> $stable(reg_rdata))
    else fail("reg_rdata changed while reg_ack was high");

  // known control outputs once out of reset
  assert property (@(posedge clk) stream_checks |-> !$isunknown({shot_in_ready, dose_out_valid}))
    else fail("shot_in_ready or dose_out_valid is unknown");

  assert property (@(posedge clk) stream_checks && dose_out_valid |-> !$isunknown(dose_out_data))
    else fail("dose_out_data is unknown while dose_out_valid is high");

  assert property (@(posedge reg_clk) reg_checks |-> !$isunknown(reg_ack))
    else fail("reg_ack is unknown");

  // Register port

  // Start an access on a falling reg_clk edge, or at once when a register reset has just ended there.
  task automatic reg_align();
    if ($realtime != reg_released_at) begin
      @(negedge reg_clk);
    end
  endtask

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    longint start;

    reg_align();
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = write ? wdata : junk_random.next();
    start     = reg_cycle;
    done      = 1'b0;
    rdata     = 'x;
    waiting_for = $sformatf("reg_ack of the %s at %02h", access_name(write), addr);

    // wait for the acknowledge
    do begin
      @(posedge reg_clk);
      if (reg_cycle - start > longint'(ACCESS_LIMIT)) begin
        fail($sformatf("register %s at %02h had no reg_ack after %0d reg_clk cycles", access_name(write), addr, ACCESS_LIMIT));
        reg_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;

    // drop the request and wait for the acknowledge to fall
    @(negedge reg_clk);
    reg_req   = 1'b0;
    reg_write = junk_random.below(2) == 1;
    reg_addr  = 8'(junk_random.next());
    reg_wdata = junk_random.next();
    start     = reg_cycle;
    do begin
      @(posedge reg_clk);
      if (reg_cycle - start > longint'(ACCESS_LIMIT)) begin
        fail($sformatf("reg_ack stayed high %0d reg_clk cycles after reg_req fell", ACCESS_LIMIT));
        return;
      end
    end while (reg_ack !== 1'b0);
    done = 1'b1;
  endtask

  task automatic reg_write_checked(logic [7:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit          done;
    reg_access(1'b1, addr, data, rdata, done);
    if (done && addr == REG_CONTROL) begin
      hold_set = data[0];
    end
  endtask

  task automatic reg_read_checked(logic [7:0] addr, logic [31:0] data, string where);
    logic [31:0] rdata;
    bit          done;
    reg_access(1'b0, addr, '0, rdata, done);
    if (done && rdata !== data) begin
      fail($sformatf("%s: register %02h read %08h, expected %08h", where, addr, rdata, data));
    end
  endtask

  // Resets

  // Forgive the words that a core reset loses, up to and including their flush line.
  function automatic void core_reset_applied();
    int skipped;
    if (owed > 0) begin
      skipped = 0;
      while (expect_index < expected_word.size() && !expected_flush[expect_index]) begin
        expect_index++;
        skipped++;
      end
      if (expect_index >= expected_word.size()) begin
        fail($sformatf("core reset with %0d words outstanding, but expected.txt has no flush line for it", owed));
      end else begin
        expect_index++;
      end
      forgiven += longint'(skipped);
      $display("bench: core reset at cycle %0d, %0d words outstanding, %0d forgiven", cycle, owed, skipped);
    end else begin
      if (expect_index < expected_word.size() && expected_flush[expect_index]) begin
        expect_index++;
      end
      $display("bench: core reset at cycle %0d, no words outstanding", cycle);
    end
    owed       = 0;
    tile_open  = 1'b0;
    tile_offer.delete();
    hold_set   = 1'b0;
  endfunction

  // A register reset loses no output word, so it only takes a flush line that stands next.
  function automatic void reg_reset_applied();
    if (owed == 0 && expect_index < expected_word.size() && expected_flush[expect_index]) begin
      expect_index++;
    end
    $display("bench: register port reset at cycle %0d", cycle);
  endfunction

  task automatic hold_core_reset(int cycles);
    repeat (cycles) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    first_word_pending = 1'b1;
    ready_pending      = 1'b1;
    last_progress      = cycle;
  endtask

  task automatic hold_reg_reset(int cycles);
    repeat (cycles) begin
      @(posedge reg_clk);
    end
    @(negedge reg_clk);
    reg_rst_n       = 1'b1;
    reg_released_at = $realtime;
    last_progress   = cycle;
  endtask

  task automatic reset_core(int cycles, bit preload, logic [63:0] word);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_applied();
    if (preload) begin
      push_word(word, 1'b1);
    end
    hold_core_reset(cycles);
  endtask

  task automatic reset_reg(int cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    reg_reset_applied();
    hold_reg_reset(cycles);
  endtask

  task automatic reset_both(int cycles, bit preload, logic [63:0] word);
    @(negedge clk);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    core_reset_applied();
    reg_reset_applied();
    if (preload) begin
      push_word(word, 1'b1);
    end
    fork
      hold_core_reset(cycles);
      hold_reg_reset(cycles);
    join
  endtask

  // Waits

  // Commands keep their order with the shot input, except that a header held back by CONTROL.hold lets them pass.
  task automatic wait_stream();
    waiting_for = "the shot input to take its words";
    while (stream_pending() > 0 && !(hold_set && blocked_cycles >= HOLD_BLOCKED)) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_drained();
    waiting_for = "the output words of the tiles sent so far";
    while (owed > 0) begin
      @(negedge clk);
    end
  endtask

  // Check that the latest words left within the given span of clk cycles, first and last included.
  function automatic void check_burst(int words, int cycles);
    longint span;
    if (out_cycle.size() < words) begin
      fail($sformatf("burst of %0d words needs that many output words, only %0d came", words, out_cycle.size()));
      return;
    end
    span = out_cycle[out_cycle.size() - 1] - out_cycle[out_cycle.size() - words] + 1;
    if (span > longint'(cycles)) begin
      fail($sformatf("the last %0d output words took %0d clk cycles, at most %0d allowed", words, span, cycles));
    end else begin
      $display("bench: the last %0d output words took %0d clk cycles (at most %0d)", words, span, cycles);
    end
  endfunction

  // Figures

  // A figure is the steady-state tile time, the clk cycles between the last words of the last two tiles.
  // Each of those tiles must have had its header offered before the tile ahead of it left, or the
  // difference would hold idle time. tile_latency_cycles is the exception: the run's first tile, which
  // meets an idle engine, from the first offer of its header to its last word.
  function automatic void print_figure(string name);
    int last;
    last = last_word_cycle.size() - 1;
    if (name == "tile_latency_cycles") begin
      if (last < 0 || header_offer[0] < 0) begin
        fail("figure tile_latency_cycles needs a finished tile whose header was seen");
      end else begin
        $display("FIGURE %s %0d", name, last_word_cycle[0] - header_offer[0]);
      end
    end else if (last < 2) begin
      fail($sformatf("figure %s needs three finished tiles, %0d finished", name, last + 1));
    end else if (header_offer[last] < 0 || header_offer[last] >= last_word_cycle[last - 1] ||
                 header_offer[last - 1] < 0 || header_offer[last - 1] >= last_word_cycle[last - 2]) begin
      fail($sformatf("figure %s needs its last three tiles back to back, but tile %0d or %0d was offered after the tile ahead had left",
                     name, last, last + 1));
    end else begin
      $display("FIGURE %s %0d", name, last_word_cycle[last] - last_word_cycle[last - 1]);
    end
  endfunction

  // Commands

  task automatic run_commands();
    int     index;
    Command command;
    bit     preload;
    bit     passing;
    logic [63:0] word;

    index   = 0;
    passing = 1'b0;
    while (index < commands.size()) begin
      command = commands[index];
      index++;

      if (command.kind == CMD_WORD) begin
        push_word(command.word, 1'b0);
        continue;
      end
      if (command.kind == CMD_IDLE) begin
        push_idle(command.count);
        continue;
      end

      // After a pass, start the next command while the words sent since are still on their way.
      if (passing) begin
        passing = 1'b0;
      end else begin
        wait_stream();
      end

      // offer the next word during the reset, so that it stands in the first cycle after release
      preload = 1'b0;
      word    = '0;
      if ((command.kind == CMD_RESET_CORE || command.kind == CMD_RESET_BOTH) && index < commands.size() &&
          commands[index].kind == CMD_WORD) begin
        preload = 1'b1;
        word    = commands[index].word;
        index++;
      end

      case (command.kind)
        CMD_REG_WRITE: begin
          reg_write_checked(command.addr, command.data);
        end
        CMD_REG_READ: begin
          reg_read_checked(command.addr, command.data, $sformatf("%s/commands.txt line %0d", case_folder, command.line));
        end
        CMD_DRAIN: begin
          wait_drained();
        end
        CMD_OUTSTALL: begin
          if (cycle + longint'(command.count) > outstall_until) begin
            outstall_until = cycle + longint'(command.count);
          end
        end
        CMD_RESET_CORE: begin
          reset_core(command.count, preload, word);
        end
        CMD_RESET_REG: begin
          reset_reg(command.count);
        end
        CMD_RESET_BOTH: begin
          reset_both(command.count, preload, word);
        end
        CMD_FIGURE: begin
          wait_drained();
          print_figure(command.name);
        end
        CMD_BURST: begin
          wait_drained();
          check_burst(command.count, command.span);
        end
        CMD_PASS: begin
          passing = 1'b1;
        end
        default: begin
        end
      endcase
    end
  endtask

  task automatic wait_end();
    waiting_for = "the shot input to take its last words";
    while (stream_pending() > 0) begin
      @(negedge clk);
    end
    wait_drained();
  endtask

  // Wait a while with nothing sent, then check that every listed word has come.
  task automatic idle_check();
    int words;
    int flushes;

    waiting_for = "the idle check";
    for (int i = 0; i < IDLE_CHECK_CYCLES; i++) begin
`ifdef GATE_WATCH
      if (i == GATE_SETTLE_CYCLES) begin
        open_gate_window();
      end
`endif
      last_progress = cycle;
      @(negedge clk);
    end
`ifdef GATE_WATCH
    close_gate_window();
`endif
    words   = 0;
    flushes = 0;
    for (int i = expect_index; i < expected_word.size(); i++) begin
      if (expected_flush[i]) begin
        flushes++;
      end else begin
        words++;
      end
    end
    if (words > 0) begin
      fail($sformatf("%0d expected words never arrived, the first at expected.txt line %0d", words, expected_line[expect_index]));
    end else if (flushes > 0) begin
      fail($sformatf("%0d flush lines were not used by a reset", flushes));
    end
  endtask

`ifdef GATE_WATCH
  // Unit clocks while idle

  longint gate_window_start;
  bit     gate_window_open;

  // Open the window once the run has drained and the core reset has long been released.
  function automatic void open_gate_window();
    if (rst_n !== 1'b1 || cycle - core_release_cycle < longint'(GATE_SETTLE_CYCLES)) begin
      return;
    end
    gate_activity::pulses     = 0;
    gate_activity::first_gate = "";
    gate_activity::quiet      = 1'b1;
    gate_window_start         = cycle;
    gate_window_open          = 1'b1;
  endfunction

  function automatic void close_gate_window();
    if (!gate_window_open) begin
      return;
    end
    gate_activity::quiet = 1'b0;
    gate_window_open     = 1'b0;
    if (gate_activity::pulses > 0) begin
      fail($sformatf("unit clock gate open while idle: %0d gated clock pulses in the %0d cycles from cycle %0d, the first from %s",
                     gate_activity::pulses, cycle - gate_window_start, gate_window_start, gate_activity::first_gate));
    end else begin
      $display("bench: every unit clock gate stayed closed for %0d idle cycles", cycle - gate_window_start);
    end
  endfunction

  // Every gate opens during a core reset by design, so a reset ends the window unjudged.
  always @(rst_n) begin
    if (rst_n !== 1'b1 && gate_window_open) begin
      gate_activity::quiet = 1'b0;
      gate_window_open     = 1'b0;
    end
  end
`endif

  // Register port reset swept over one crossing

  // Reset the register port 0, 1, 2, ... reg_clk cycles after reg_req rises, until the reset lands after reg_ack.
  task automatic sweep_reg_reset();
    logic [7:0]  addr;
    logic [31:0] rdata;
    logic [31:0] value;
    bit          done;
    bit          acked;
    int          steps;

    // sweep a write, then a read of the value it left
    addr  = REG_TARGET + 8'd3;
    value = '0;
    for (int is_write = 1; is_write >= 0; is_write--) begin
      acked = 1'b0;
      steps = 0;
      for (int delay = 0; !acked && delay <= ACCESS_LIMIT; delay++) begin
        if (is_write != 0) begin
          value = 32'h0000_5a00 + delay;
        end

        // let the last crossing settle, start the access and reset the port after delay cycles
        repeat (4) begin
          @(negedge reg_clk);
        end
        reg_req   = 1'b1;
        reg_write = is_write != 0;
        reg_addr  = addr;
        reg_wdata = value;
        repeat (delay) begin
          @(negedge reg_clk);
        end
        acked     = reg_ack === 1'b1;
        reg_rst_n = 1'b0;
        reg_req   = 1'b0;
        hold_reg_reset(RESET_CYCLES);
        steps++;

        // repeat the access in the first cycle after the reset
        reg_access(is_write != 0, addr, value, rdata, done);
        if (!done) begin
          return;
        end
        if (is_write == 0 && rdata !== value) begin
          fail($sformatf("read repeated after a register port reset %0d cycles into the crossing returned %08h, expected %08h",
                         delay, rdata, value));
        end
        if (is_write != 0) begin
          reg_read_checked(addr, value, $sformatf("write repeated after a register port reset %0d cycles into the crossing", delay));
        end
      end
      $display("bench: register port reset swept from 0 to %0d reg_clk cycles into a %s", steps - 1, access_name(is_write != 0));
    end
  endtask

  // Core reset swept over one crossing

  // Reset the core 0, 1, 2, ... clk cycles after reg_req rises, until the reset lands after reg_ack.
  task automatic sweep_core_reset();
    logic [7:0]  addr;
    logic [31:0] rdata;
    logic [31:0] value;
    bit          done;
    bit          acked;
    int          steps;

    addr  = REG_DOSE_MAX;
    acked = 1'b0;
    steps = 0;
    for (int delay = 0; !acked && delay <= 10 * ACCESS_LIMIT; delay++) begin
      value = 32'h0000_0080 + delay % 128;

      // Write DOSE_MAX and reset the core delay clk cycles after reg_req rises. An empty tile waits through the reset.
      repeat (4) begin
        @(negedge reg_clk);
      end
      fork
        reg_access(1'b1, addr, value, rdata, done);
        begin
          while (reg_req !== 1'b1) begin
            @(negedge clk);
          end
          repeat (delay) begin
            @(negedge clk);
          end
          acked = reg_ack === 1'b1 || reg_req !== 1'b1;
          rst_n = 1'b0;
          core_reset_applied();
          expected_word.push_back(EMPTY_TILE_WORD);
          expected_flush.push_back(1'b0);
          expected_line.push_back(0);
          push_word(EMPTY_TILE_HEADER, 1'b1);
          push_word(TILE_END, 1'b0);
          hold_core_reset(RESET_CYCLES);
        end
      join
      steps++;
      if (!done) begin
        fail($sformatf("write with a core reset %0d clk cycles into the crossing did not complete", delay));
        return;
      end

      // the write either landed after the reset or was cleared by it
      reg_access(1'b0, addr, '0, rdata, done);
      if (done && rdata !== value && rdata !== {23'd0, DOSE_MAX_RESET}) begin
        fail($sformatf("DOSE_MAX read %08h after a core reset %0d clk cycles into its write of %08h, expected that or %08h",
                       rdata, delay, value, {23'd0, DOSE_MAX_RESET}));
      end
      wait_end();
    end
    $display("bench: core reset swept from 0 to %0d clk cycles into a register write", steps - 1);
  endtask

  // Main sequence

  initial begin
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

    cycle              = 0;
    reg_cycle          = 0;
    last_progress      = 0;
    waiting_for        = "the first reset";
    error_count        = 0;
    first_error_cycle  = 0;
    finishing          = 1'b0;
    reset_checks       = 1'b0;
    reg_reset_checks   = 1'b0;
    stream_checks      = 1'b0;
    reg_checks         = 1'b0;
    stream_busy        = 0;
    words_in           = 0;
    offer_cycle        = 0;
    blocked_cycles     = 0;
    tile_open          = 1'b0;
    tile_shots         = 0;
    hold_set           = 1'b0;
    owed               = 0;
    words_out          = 0;
    expect_index       = 0;
    forgiven           = 0;
    tiles_done         = 0;
    outstall_until     = 0;
    ready_run          = 0;
    ready_level        = 1'b0;
    core_release_cycle = 0;
    first_word_pending = 1'b0;
    ready_pending      = 1'b0;
    releases_checked   = 0;
    reg_released_at    = -1.0;

    // Assert both resets with a falling edge, as at power-on, so that the synchronizers
    // clear at once from any start state rather than at the first clock edge.
    #0.1;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;

    // read the run settings
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("then=%s", next_test)) begin
      next_test = "";
    end
    if (!$value$plusargs("cases=%s", case_root)) begin
      case_root = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stalls=%d", stalls)) begin
      stalls = 0;
    end
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      period_ns = 1.0;
    end
    ready_random = new(seed, 1);
    gap_random   = new(seed, 2);
    junk_random  = new(seed, 3);
    case_folder  = {case_root, "/", test_name};
    shot_in_data = junk64();

    start_clocks();
    $display("bench: test %s, clk %0.3f ns, reg_clk 10 ns starting at %0.3f ns, seed %0d, stalls %0d",
             test_name, period_ns, reg_phase_ns, seed, stalls);

    if (test_name == "") begin
      fail("no +test=NAME given");
    end else begin
      read_case();
    end
    $display("bench: %0d commands and %0d expected lines from %s", commands.size(), expected_word.size(), case_folder);
    if (error_count > 0) begin
      finish_run();
    end

    // first reset at its minimum length, judged only once it has acted
    fork
      begin
        repeat (CHECK_DELAY) begin
          @(posedge clk);
        end
        reset_checks = 1'b1;
        hold_core_reset(RESET_CYCLES - CHECK_DELAY);
      end
      begin
        repeat (CHECK_DELAY) begin
          @(posedge reg_clk);
        end
        reg_reset_checks = 1'b1;
        hold_reg_reset(RESET_CYCLES - CHECK_DELAY);
      end
    join
    first_word_pending = 1'b0;
    stream_checks = 1'b1;
    reg_checks    = 1'b1;
    last_progress = cycle;

    fork
      drive_stream();
      drive_ready();
    join_none

    run_commands();
    wait_end();
    $display("bench: commands done at cycle %0d", cycle);
    idle_check();

    if (test_name == "reset_reg") begin
      sweep_reg_reset();
      idle_check();
    end else if (test_name == "reset_core") begin
      sweep_core_reset();
      idle_check();
    end

    // run a second case, from where the first has left the engine
    if (next_test != "") begin
      commands.delete();
      expected_word.delete();
      expected_flush.delete();
      expected_line.delete();
      expect_index = 0;
      case_folder  = {case_root, "/", next_test};
      read_case();
      $display("bench: then %0d commands and %0d expected lines from %s", commands.size(), expected_word.size(), case_folder);
      if (error_count == 0) begin
        run_commands();
        wait_end();
        $display("bench: %s commands done at cycle %0d", next_test, cycle);
        idle_check();
      end
    end

    finish_run();
  end

endmodule
