// Self-checking testbench of the beam combiner top level.
`timescale 1ns/1ps

module ulc_tb;

  import ulc_pkg::*;

  // SIZES
  localparam int BEAT_CAPACITY = 32768;
  localparam int SUBCARRIER_CAPACITY = BEAT_CAPACITY / 8;
  localparam int SECTION_CAPACITY = 16;
  localparam int TABLE_WORDS = 2048;
  localparam int LATENCY_LIMIT = (LANES == 4) ? 24 : 27;
  localparam int CREDIT_BEATS = 32;
  localparam int MESSAGE_LIMIT = 12;
  localparam int PRB_BEATS = 96;
  localparam int SYMBOL_SUBCARRIERS = 3276;
  localparam int SYMBOL_BEATS = SYMBOL_SUBCARRIERS * 8;
  localparam int WAIT_LIMIT = 4000;
  localparam int TIMING_CAPACITY = 32;
  localparam int TIMED_SETTLE = 120;
  localparam int SWEEP_CAPACITY = 16;
  localparam int PLAN_CAPACITY = 64;
  localparam int GATE_CAPACITY = 128;
  localparam int SCAN_CYCLES = 24;

  // HELD BEAT MODES
  localparam int GATE_FROM = 0;
  localparam int GATE_AT = 1;
  localparam int GATE_WAITS = 2;

  // REGISTERS
  localparam logic [15:0] REG_CTRL = 16'd0;
  localparam logic [15:0] REG_SHIFT = 16'd1;
  localparam logic [15:0] REG_TABLE_SELECT = 16'd2;
  localparam logic [15:0] REG_STATUS = 16'd3;
  localparam logic [15:0] REG_SYM_ERRORS = 16'd4;
  localparam logic [15:0] REG_PRB_ERRORS = 16'd5;
  localparam logic [15:0] REG_ALIGN_ERRORS = 16'd6;
  localparam logic [15:0] REG_SUBCARRIERS = 16'd7;

  // OPCODES
  localparam logic [3:0] OPCODE_REG_WRITE = 4'h1;
  localparam logic [3:0] OPCODE_REG_READ = 4'h2;
  localparam logic [3:0] OPCODE_TABLE_WRITE = 4'h3;
  localparam logic [3:0] OPCODE_TABLE_READ = 4'h4;

  // ANSWER STATUS
  localparam logic [3:0] ANSWER_OK = 4'd0;
  localparam logic [3:0] ANSWER_BAD_OPCODE = 4'd1;
  localparam logic [3:0] ANSWER_BAD_LENGTH = 4'd2;
  localparam logic [3:0] ANSWER_BAD_ADDRESS = 4'd3;
  localparam logic [3:0] ANSWER_BAD_VALUE = 4'd4;
  localparam logic [3:0] ANSWER_TABLE_IN_USE = 4'd5;

  // STATUS FIELDS
  localparam int STATUS_IN_USE = 0;
  localparam int STATUS_ENABLED = 1;
  localparam int STATUS_READY = 2;
  localparam int STATUS_ALIGNED = 3;

  // FILE FLAGS
  localparam int FLAG_SYM = 0;
  localparam int FLAG_PRB = 1;
  localparam int FLAG_SENTINEL = 2;
  localparam int FLAG_ADMITS = 3;

  // TIMED BEAT KINDS
  localparam int TIMING_AFTER_PRB = 0;
  localparam int TIMING_WRITE_ANSWERED = 1;
  localparam int TIMING_WRITE_LAST = 2;
  localparam int TIMING_READ_ANSWERED = 3;
  localparam int TIMING_READ_LAST = 4;
  localparam int TIMING_WRITE = 5;

  // CLOCK
  real period_ns = 0.943;
  real low_ns = 0.471;
  real high_ns = 0.472;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    high_ns = period_ns - low_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // DUT PORTS
  logic rst_n = 1'b0;
  logic ant_valid = 1'b0;
  wire ant_ready;
  logic [191:0] ant_data = '0;
  logic ant_sym = 1'b0;
  logic ant_prb = 1'b0;
  wire beam_valid;
  logic beam_ready = 1'b0;
  wire [63:0] beam_data;
  wire beam_sym;
  wire beam_prb;
  logic cfg_valid = 1'b0;
  wire cfg_ready;
  logic [31:0] cfg_data = '0;
  logic cfg_last = 1'b0;
  wire rsp_valid;
  logic rsp_ready = 1'b0;
  wire [31:0] rsp_data;
  wire rsp_last;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  ulc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ant_valid(ant_valid),
    .ant_ready(ant_ready),
    .ant_data(ant_data),
    .ant_sym(ant_sym),
    .ant_prb(ant_prb),
    .beam_valid(beam_valid),
    .beam_ready(beam_ready),
    .beam_data(beam_data),
    .beam_sym(beam_sym),
    .beam_prb(beam_prb),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .cfg_data(cfg_data),
    .cfg_last(cfg_last),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .rsp_last(rsp_last),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CASE MEMORIES
  logic [195:0] beat_memory [BEAT_CAPACITY];
  logic [67:0] beam_memory [BEAT_CAPACITY];
  logic [38:0] table_memory [TABLE_WORDS];
  logic [107:0] section_memory [SECTION_CAPACITY];
  int beat_subcarrier [BEAT_CAPACITY];
  int beat_cycle [BEAT_CAPACITY];
  int admission_cycle [SUBCARRIER_CAPACITY];
  int section_count = 0;
  logic [67:0] timing_memory [TIMING_CAPACITY];
  int timing_count = 0;

  // RUN STATE
  string test_name = "";
  int trace_from = -1;
  int trace_to = -1;
  int errors = 0;
  int watchdog_cycles = 20000;
  int cycle = 0;
  logic [31:0] random_state = 32'h2545_f491;

  // EDGE SAMPLES OF BENCH INPUTS
  logic ant_valid_edge = 1'b0;
  logic beam_ready_edge = 1'b0;
  logic cfg_valid_edge = 1'b0;
  logic cfg_last_edge = 1'b0;
  logic rsp_ready_edge = 1'b0;
  logic reset_edge = 1'b0;
  int reset_last_edge = 0;

  // SHIFT SINCE RESET
  // The interface specification (section Requests that meet, scan_en high
  // during traffic) gives the ports no meaning from a shift until the next
  // reset, since the shift loads every flop of the netlist from its chain.
  // The port monitors below are off in that window; the run's own checks
  // after the reset are not, and a run that ends in the window fails.
  bit shifted = 1'b0;

  // DUT OUTPUTS BEFORE THE LAST EDGE
  logic ant_ready_seen = 1'b0;
  logic beam_valid_seen = 1'b0;
  logic [63:0] beam_data_seen = '0;
  logic beam_sym_seen = 1'b0;
  logic beam_prb_seen = 1'b0;
  logic cfg_ready_seen = 1'b0;
  logic rsp_valid_seen = 1'b0;
  logic [31:0] rsp_data_seen = '0;
  logic rsp_last_seen = 1'b0;

  // ANT SOURCE
  int ant_next = 0;
  int ant_end = 0;
  bit ant_expect = 1'b0;
  int ant_gap_percent = 0;
  int ant_offer_index = 0;
  bit ant_offer_expect = 1'b0;
  bit ant_quiet = 1'b1;
  bit ant_open = 1'b0;
  bit ctrl_written = 1'b0;
  int last_sym_cycle = -1;
  int ant_last_taken = -1;
  int last_prb_admit_cycle = -1;

  // TIMED BEATS
  bit timing_holds = 1'b0;
  int timing_next = 0;
  int release_edge = -1;

  // HELD BEATS AND PLANNED PACKETS
  logic [51:0] gate_memory [GATE_CAPACITY];
  int gate_count = 0;
  int gate_next = 0;
  logic [99:0] plan_memory [PLAN_CAPACITY];
  int plan_count = 0;
  logic [38:0] final_table [TABLE_WORDS];

  // BEAM SINK AND SCOREBOARD
  int beam_ready_percent = 100;
  bit beam_stall = 1'b0;
  bit beam_toggle = 1'b0;
  int expected_queue [$];
  int admit_queue [$];
  int beam_beat = 0;
  longint expected_beams = 0;
  longint received_beams = 0;
  int admitted_since_reset = 0;
  int first_admit_cycle = -1;
  int last_admit_cycle = -1;
  int last_admit_subcarrier = -1;
  int steady_admissions = 0;
  bit steady_check = 1'b0;
  bit latency_checked = 1'b1;
  int worst_latency = 0;

  // CONFIGURATION PORTS
  typedef struct packed {
    logic [31:0] cycle;
    logic last;
    logic [31:0] data;
  } answer_word_t;

  answer_word_t answer_queue [$];
  answer_word_t answer_log [$];
  int answers_ready = 0;
  bit answer_pending = 1'b0;
  int rsp_ready_percent = 100;
  int cfg_gap_percent = 0;
  int header_cycle = 0;
  int answer_cycle = 0;
  int last_word_cycle = 0;
  int offer_cycle = 0;
  bit answer_offered = 1'b0;
  int answer_latency [16] = '{default: 0};

  // MESSAGES
  function automatic void fail(input string message);
    errors++;
    if (errors <= MESSAGE_LIMIT) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
    if (errors == MESSAGE_LIMIT) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic stop(input string message);
    fail(message);
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // RANDOM
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (random_word() % 100) < percent;
  endfunction

  // EDGE SAMPLING
  always @(posedge clk) begin
    cycle <= cycle + 1;
    ant_valid_edge <= ant_valid;
    beam_ready_edge <= beam_ready;
    cfg_valid_edge <= cfg_valid;
    cfg_last_edge <= cfg_last;
    rsp_ready_edge <= rsp_ready;
    reset_edge <= !rst_n;
    if (!rst_n) begin
      reset_last_edge <= cycle + 1;
    end
    if (scan_en) begin
      shifted <= 1'b1;
    end else if (!rst_n) begin
      shifted <= 1'b0;
    end
  end

  // WATCHDOG
  always @(negedge clk) begin
    if (cycle > watchdog_cycles) begin
      stop($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
    end
  end

  // PORT TRACE
  always @(negedge clk) begin
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("trace %0d: rst_n %b ant %b%b sym %b prb %b beat %0d | beam %b%b %h %b%b | cfg %b%b%b %h | rsp %b%b%b %h",
               cycle, rst_n, ant_valid, ant_ready, ant_sym, ant_prb, ant_offer_index, beam_valid, beam_ready,
               beam_data, beam_sym, beam_prb, cfg_valid, cfg_ready, cfg_last, cfg_data, rsp_valid, rsp_ready,
               rsp_last, rsp_data);
    end
  end

  // RESET AND QUIET PORTS
  always @(negedge clk) begin
    if (reset_edge && !shifted && (ant_ready || beam_valid || cfg_ready || rsp_valid)) begin
      fail($sformatf("port active in reset: ant_ready %b beam_valid %b cfg_ready %b rsp_valid %b",
                     ant_ready, beam_valid, cfg_ready, rsp_valid));
    end
    if (ant_quiet && ant_ready && !shifted) begin
      fail("ant_ready high while the block is in reset or disabled");
    end
    if (ant_open && !ant_ready && !shifted) begin
      fail("ant_ready low while the block is enabled and not aligned");
    end
  end

  // BEAM CHECK
  task automatic check_beam();
    int subcarrier;
    int index;
    logic [67:0] expected;
    int latency;
    received_beams++;
    if (expected_queue.size() == 0) begin
      fail($sformatf("beam transferred with nothing expected: data %h sym %b prb %b",
                     beam_data_seen, beam_sym_seen, beam_prb_seen));
      return;
    end
    subcarrier = expected_queue[0];
    index = subcarrier * 8 + beam_beat;
    expected = beam_memory[index];
    if (beam_data_seen !== expected[63:0] || beam_sym_seen !== expected[64 + FLAG_SYM]
        || beam_prb_seen !== expected[64 + FLAG_PRB]) begin
      fail($sformatf("subcarrier %0d beam %0d: expected data %h sym %b prb %b, seen data %h sym %b prb %b",
                     subcarrier, beam_beat, expected[63:0], expected[64 + FLAG_SYM], expected[64 + FLAG_PRB],
                     beam_data_seen, beam_sym_seen, beam_prb_seen));
    end
    beam_beat++;
    if (beam_beat == 8) begin
      latency = cycle - admit_queue[0];
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (latency_checked && latency > LATENCY_LIMIT) begin
        fail($sformatf("subcarrier %0d latency %0d cycles, limit %0d", subcarrier, latency, LATENCY_LIMIT));
      end
      void'(expected_queue.pop_front());
      void'(admit_queue.pop_front());
      beam_beat = 0;
    end
  endtask

  // BEAT TRANSFER
  task automatic take_beat();
    logic [3:0] flags;
    int subcarrier;
    flags = beat_memory[ant_offer_index][195:192];
    beat_cycle[ant_offer_index] = cycle;
    ant_last_taken = ant_offer_index;
    if (flags[FLAG_SYM]) begin
      last_sym_cycle = cycle;
      ant_open = 1'b0;
    end
    if (gate_next < gate_count && ant_offer_index == gate_beat(gate_next)) begin
      if (gate_mode(gate_next) != GATE_FROM && cycle != gate_due(gate_next)) begin
        fail($sformatf("held beat %0d transferred at edge %0d, planned %0d", ant_offer_index, cycle,
                       gate_due(gate_next)));
      end
      gate_next++;
    end
    if (timed_beat()) begin
      if (timing_kind(timing_next) == TIMING_AFTER_PRB
          && cycle != last_prb_admit_cycle + timing_offset(timing_next)) begin
        fail($sformatf("beat %0d transferred %0d edges after the PRB-first admission, planned %0d", ant_offer_index,
                       cycle - last_prb_admit_cycle, timing_offset(timing_next)));
      end
      timing_next++;
      release_edge = -1;
    end
    if (flags[FLAG_ADMITS] && ant_offer_index >= 7 && (beat_memory[ant_offer_index - 7][192 + FLAG_SYM]
                                                       || beat_memory[ant_offer_index - 7][192 + FLAG_PRB])) begin
      last_prb_admit_cycle = cycle;
    end
    if (!(ant_offer_expect && flags[FLAG_ADMITS])) begin
      return;
    end
    subcarrier = beat_subcarrier[ant_offer_index];
    expected_queue.push_back(subcarrier);
    admit_queue.push_back(cycle);
    admission_cycle[subcarrier] = cycle;
    expected_beams += 8;
    admitted_since_reset++;

    // admission spacing
    if (last_admit_cycle >= 0 && cycle - last_admit_cycle < SUBCARRIER_CYCLES) begin
      fail($sformatf("subcarrier %0d admitted %0d cycles after the previous one", subcarrier,
                     cycle - last_admit_cycle));
    end
    if (steady_check && last_admit_cycle >= 0 && cycle - last_admit_cycle != SUBCARRIER_CYCLES) begin
      fail($sformatf("throughput: subcarrier %0d (PRB %0d, subcarrier %0d) admitted %0d cycles after the previous one",
                     subcarrier, (subcarrier % SYMBOL_SUBCARRIERS) / 12, subcarrier % 12, cycle - last_admit_cycle));
    end

    // credit
    if (expected_beams - received_beams > CREDIT_BEATS) begin
      fail($sformatf("subcarrier %0d admitted with %0d beams outstanding", subcarrier,
                     expected_beams - received_beams));
    end

    if (first_admit_cycle < 0) begin
      first_admit_cycle = cycle;
    end
    last_admit_cycle = cycle;
    last_admit_subcarrier = subcarrier;
    steady_admissions++;
  endtask

  // ANT DRIVER
  task automatic drive_ant();
    logic [195:0] beat;
    if (ant_valid && !ant_ready_seen) begin
      return;
    end
    if (ant_next < ant_end && (beat_released() || (!beat_held() && !gate_holds() && !chance(ant_gap_percent)))) begin
      beat = beat_memory[ant_next];
      ant_valid = 1'b1;
      ant_data = beat[191:0];
      ant_sym = beat[192 + FLAG_SYM];
      ant_prb = beat[192 + FLAG_PRB];
      ant_offer_index = ant_next;
      ant_offer_expect = ant_expect;
      ant_next++;
    end else begin
      ant_valid = 1'b0;
      ant_data = {random_word(), random_word(), random_word(), random_word(), random_word(), random_word()};
      ant_sym = random_word() % 2;
      ant_prb = random_word() % 2;
    end
  endtask

  // STREAM PROCESS
  always @(negedge clk) begin
    // transfers at the last edge
    if (beam_valid_seen && beam_ready_edge && !shifted) begin
      check_beam();
    end
    if (beam_valid_seen && !beam_ready_edge && !reset_edge && !shifted) begin
      if (!beam_valid || beam_data !== beam_data_seen || beam_sym !== beam_sym_seen || beam_prb !== beam_prb_seen) begin
        fail("beam port changed while stalled");
      end
    end
    if (ant_valid_edge && ant_ready_seen && !shifted) begin
      take_beat();
    end

    // stray beams
    if (beam_valid && expected_queue.size() == 0 && !reset_edge && !shifted) begin
      fail($sformatf("beam_valid with nothing expected: data %h", beam_data));
    end

    // next inputs
    drive_ant();
    if (beam_stall) begin
      beam_ready = 1'b0;
    end else if (beam_toggle) begin
      beam_ready = !beam_ready;
    end else begin
      beam_ready = chance(beam_ready_percent);
    end

    // steady state
    if (steady_check && LANES == 4 && first_admit_cycle >= 0 && ant_valid && !ant_ready && !shifted) begin
      fail($sformatf("ant_ready low in steady state at beat %0d", ant_offer_index));
    end

    ant_ready_seen = ant_ready;
    beam_valid_seen = beam_valid;
    beam_data_seen = beam_data;
    beam_sym_seen = beam_sym;
    beam_prb_seen = beam_prb;
  end

  // CONFIGURATION PROCESS
  always @(negedge clk) begin
    answer_word_t word;
    if (cfg_valid_edge && cfg_ready_seen && !shifted) begin
      if (answer_pending) begin
        fail("cfg word accepted while an answer is pending");
      end
      if (cfg_last_edge) begin
        answer_pending = 1'b1;
      end
    end
    if (rsp_valid_seen && rsp_ready_edge && !shifted) begin
      if (!answer_pending) begin
        fail($sformatf("answer word %h with no packet pending", rsp_data_seen));
      end
      word.cycle = cycle;
      word.last = rsp_last_seen;
      word.data = rsp_data_seen;
      answer_queue.push_back(word);
      answer_log.push_back(word);
      if (rsp_last_seen) begin
        answers_ready++;
        answer_pending = 1'b0;
        answer_offered = 1'b0;
      end
    end
    if (rsp_valid && !rsp_valid_seen && !answer_offered && !shifted) begin
      offer_cycle = cycle;
      answer_offered = 1'b1;
    end
    if (rsp_valid_seen && !rsp_ready_edge && !reset_edge && !shifted) begin
      if (!rsp_valid || rsp_data !== rsp_data_seen || rsp_last !== rsp_last_seen) begin
        fail("rsp port changed while stalled");
      end
    end
    if (rsp_valid && !answer_pending && !reset_edge && !shifted) begin
      fail($sformatf("rsp_valid with no packet pending: data %h", rsp_data));
    end

    if (answer_pending && cfg_ready && !shifted) begin
      fail("cfg_ready high while an answer is pending");
    end

    // cfg_ready is high whenever no answer is pending, from the third cycle after reset
    if (cycle >= reset_last_edge + 3 && !answer_pending && !cfg_ready && !shifted) begin
      fail("cfg_ready low with no answer pending");
    end

    rsp_ready = chance(rsp_ready_percent);

    cfg_ready_seen = cfg_ready;
    rsp_valid_seen = rsp_valid;
    rsp_data_seen = rsp_data;
    rsp_last_seen = rsp_last;
  end

  // PACKETS
  task automatic cfg_word(input logic [31:0] word, input bit last);
    int waited;
    while (chance(cfg_gap_percent)) begin
      @(negedge clk);
    end
    cfg_valid = 1'b1;
    cfg_data = word;
    cfg_last = last;
    waited = 0;
    while (!cfg_ready) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        stop($sformatf("cfg_ready low for %0d cycles", waited));
      end
    end
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_data = random_word();
    cfg_last = random_word() % 2;
  endtask

  task automatic send_packet(input logic [31:0] words [16], input int length);
    for (int i = 0; i < length; i++) begin
      cfg_word(words[i], i == length - 1);
      if (i == 0) begin
        header_cycle = cycle;
      end
    end
    last_word_cycle = cycle;
  endtask

  task automatic take_answer(output logic [31:0] words [4], output int length);
    int waited;
    answer_word_t word;
    waited = 0;
    while (answers_ready == 0) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        stop("no answer");
      end
    end
    length = 0;
    do begin
      word = answer_queue.pop_front();
      if (length < 4) begin
        words[length] = word.data;
      end
      length++;
    end while (!word.last);
    answers_ready--;
    answer_cycle = word.cycle;
  endtask

  function automatic logic [31:0] header(input logic [3:0] opcode, input logic [15:0] address);
    return {opcode, 12'h000, address};
  endfunction

  function automatic int answer_length(input logic [3:0] opcode, input logic [3:0] status);
    if (status != ANSWER_OK) begin
      return 1;
    end
    if (opcode == OPCODE_REG_READ) begin
      return 2;
    end
    if (opcode == OPCODE_TABLE_READ) begin
      return 3;
    end
    return 1;
  endfunction

  task automatic check_answer(input logic [31:0] request, input logic [3:0] status, input logic [31:0] words [4],
                              input int length, input string what);
    logic [3:0] opcode;
    opcode = request[31:28];
    if (words[0][31:28] !== opcode || words[0][27:24] !== status || words[0][23:16] !== 8'h00
        || words[0][15:0] !== request[15:0]) begin
      fail($sformatf("%s: answer header %h, expected opcode %h status %0d address %h", what, words[0], opcode,
                     status, request[15:0]));
    end
    if (length != answer_length(opcode, status)) begin
      fail($sformatf("%s: answer of %0d words, expected %0d", what, length, answer_length(opcode, status)));
    end
  endtask

  // full exchange of one packet, checked against the expected status
  task automatic exchange(input logic [31:0] words [16], input int length, input logic [3:0] status,
                          input string what, output logic [31:0] answer [4]);
    int answer_words;
    send_packet(words, length);
    take_answer(answer, answer_words);
    check_answer(words[0], status, answer, answer_words, what);
    if (status == ANSWER_OK && (words[0][31:28] == OPCODE_REG_WRITE || words[0][31:28] == OPCODE_REG_READ)) begin
      answer_latency[words[0][31:28]] = offer_cycle - last_word_cycle;
    end
  endtask

  task automatic reg_write(input logic [15:0] index, input logic [31:0] value, input logic [3:0] status);
    logic [31:0] words [16];
    logic [31:0] answer [4];
    bit ant_enable_rises;
    int sym_before;
    words[0] = header(OPCODE_REG_WRITE, index);
    words[1] = value;
    ant_enable_rises = index == REG_CTRL && value[0] && !ctrl_written;
    if (index == REG_CTRL && status == ANSWER_OK) begin
      ctrl_written = value[0];
    end
    if (index == REG_CTRL && value[0]) begin
      ant_quiet = 1'b0;
    end
    if (index == REG_CTRL && !value[0]) begin
      ant_open = 1'b0;
    end
    sym_before = last_sym_cycle;
    exchange(words, 2, status, $sformatf("REG_WRITE %0d = %h", index, value), answer);
    if (index == REG_CTRL && !value[0] && status == ANSWER_OK) begin
      repeat (2) @(negedge clk);
      ant_quiet = 1'b1;
    end
    if (index == REG_CTRL && value[0] && status == ANSWER_OK && ant_enable_rises && last_sym_cycle == sym_before) begin
      ant_open = 1'b1;
    end
  endtask

  task automatic reg_read(input logic [15:0] index, output logic [31:0] value);
    logic [31:0] words [16];
    logic [31:0] answer [4];
    words[0] = header(OPCODE_REG_READ, index);
    exchange(words, 1, ANSWER_OK, $sformatf("REG_READ %0d", index), answer);
    value = answer[1];
  endtask

  task automatic reg_expect(input logic [15:0] index, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(index, value);
    if (value !== expected) begin
      fail($sformatf("register %0d reads %h, expected %h", index, value, expected));
    end
  endtask

  task automatic table_write(input logic [15:0] address, input logic [38:0] word, input logic [3:0] status);
    logic [31:0] words [16];
    logic [31:0] answer [4];
    words[0] = header(OPCODE_TABLE_WRITE, address);
    words[1] = word[31:0];
    words[2] = random_word();
    words[2][6:0] = word[38:32];
    exchange(words, 3, status, $sformatf("TABLE_WRITE %0d", address), answer);
  endtask

  task automatic table_read(input logic [15:0] address, output logic [38:0] word);
    logic [31:0] words [16];
    logic [31:0] answer [4];
    words[0] = header(OPCODE_TABLE_READ, address);
    exchange(words, 1, ANSWER_OK, $sformatf("TABLE_READ %0d", address), answer);
    if (answer[2][31:7] !== '0) begin
      fail($sformatf("TABLE_READ %0d: second word %h has bits above 6", address, answer[2]));
    end
    word = {answer[2][6:0], answer[1]};
  endtask

  task automatic table_expect(input logic [15:0] address, input logic [38:0] expected);
    logic [38:0] word;
    table_read(address, word);
    if (word !== expected) begin
      fail($sformatf("table word %0d reads %h, expected %h", address, word, expected));
    end
  endtask

  function automatic logic [15:0] table_address(input int table_index, input int prb, input int half);
    return 16'((table_index << 10) | (prb << 1) | half);
  endfunction

  task automatic load_prbs(input int table_index, input int first, input int last);
    logic [15:0] address;
    for (int prb = first; prb <= last; prb++) begin
      for (int half = 0; half < 2; half++) begin
        address = table_address(table_index, prb, half);
        table_write(address, table_memory[address], ANSWER_OK);
      end
    end
  endtask

  task automatic check_prbs(input int table_index, input int first, input int last);
    logic [15:0] address;
    for (int prb = first; prb <= last; prb++) begin
      for (int half = 0; half < 2; half++) begin
        address = table_address(table_index, prb, half);
        table_expect(address, table_memory[address]);
      end
    end
  endtask

  task automatic check_counters(input int sym, input int prb, input int align, input int subcarriers);
    reg_expect(REG_SYM_ERRORS, 32'(sym));
    reg_expect(REG_PRB_ERRORS, 32'(prb));
    reg_expect(REG_ALIGN_ERRORS, 32'(align));
    reg_expect(REG_SUBCARRIERS, 32'(subcarriers & 16'hFFFF));
  endtask

  // CASE FILES
  task automatic load_cases(input string scenario, input string table_file);
    int subcarrier;
    for (int i = 0; i < BEAT_CAPACITY; i++) begin
      beat_memory[i] = '1;
      beam_memory[i] = '1;
    end
    for (int i = 0; i < SECTION_CAPACITY; i++) begin
      section_memory[i] = '1;
    end
    $readmemh({"tests/cases/", scenario, "_beats.hex"}, beat_memory);
    $readmemh({"tests/cases/", scenario, "_beams.hex"}, beam_memory);
    $readmemh({"tests/cases/", scenario, "_sections.hex"}, section_memory);
    $readmemh({"tests/cases/", table_file}, table_memory);
    if (beat_memory[0][192 + FLAG_SENTINEL] || beam_memory[0][64 + FLAG_SENTINEL] || &section_memory[0]) begin
      stop($sformatf("case files of %s are missing or empty", scenario));
    end
    subcarrier = 0;
    for (int i = 0; i < BEAT_CAPACITY; i++) begin
      beat_subcarrier[i] = subcarrier;
      if (!beat_memory[i][192 + FLAG_SENTINEL] && beat_memory[i][192 + FLAG_ADMITS]) begin
        subcarrier++;
      end
    end
    section_count = 0;
    while (section_count < SECTION_CAPACITY && !(&section_memory[section_count])) begin
      section_count++;
    end
  endtask

  function automatic int section_start(input int section);
    return int'(section_memory[section][107:88]);
  endfunction

  function automatic int section_end(input int section);
    return int'(section_memory[section][87:68]);
  endfunction

  function automatic logic [3:0] section_shift(input int section);
    return section_memory[section][67:64];
  endfunction

  task automatic check_section_counters(input int section);
    logic [63:0] counters;
    counters = section_memory[section][63:0];
    check_counters(int'(counters[63:48]), int'(counters[47:32]), int'(counters[31:16]), int'(counters[15:0]));
  endtask

  // TIMED BEATS
  task automatic clear_timing();
    for (int i = 0; i < TIMING_CAPACITY; i++) begin
      timing_memory[i] = '1;
    end
    timing_count = 0;
    timing_next = 0;
    release_edge = -1;
  endtask

  task automatic load_timing(input string scenario);
    clear_timing();
    $readmemh({"tests/cases/", scenario, "_timing.hex"}, timing_memory);
    while (timing_count < TIMING_CAPACITY && !(&timing_memory[timing_count])) begin
      timing_count++;
    end
    if (timing_count == 0) begin
      stop($sformatf("timing file of %s is missing or empty", scenario));
    end
  endtask

  task automatic add_timing(input int beat, input int kind, input int offset, input logic [15:0] index,
                            input logic [31:0] value);
    timing_memory[timing_count] = {20'(beat), 4'(kind), 8'(offset), index[3:0], value};
    timing_count++;
  endtask

  function automatic int timing_beat(input int index);
    return int'(timing_memory[index][67:48]);
  endfunction

  function automatic int timing_kind(input int index);
    return int'(timing_memory[index][47:44]);
  endfunction

  function automatic int timing_offset(input int index);
    return int'($signed(timing_memory[index][43:36]));
  endfunction

  function automatic logic [15:0] timing_register(input int index);
    return 16'(timing_memory[index][35:32]);
  endfunction

  function automatic logic [31:0] timing_value(input int index);
    return timing_memory[index][31:0];
  endfunction

  function automatic bit timed_beat();
    return timing_holds && timing_next < timing_count && ant_offer_index == timing_beat(timing_next);
  endfunction

  function automatic bit beat_held();
    return timing_holds && timing_next < timing_count && ant_next == timing_beat(timing_next);
  endfunction

  // A held beat is offered in the cycle before its edge, once the beat before it has gone.
  function automatic bit beat_released();
    int due;
    if (!beat_held() || ant_last_taken != ant_next - 1) begin
      return 1'b0;
    end
    if (timing_kind(timing_next) == TIMING_AFTER_PRB) begin
      due = last_prb_admit_cycle + timing_offset(timing_next);
    end else begin
      due = release_edge;
    end
    if (due >= 0 && due <= cycle) begin
      fail($sformatf("beat %0d missed its planned edge %0d", ant_next, due));
      return 1'b1;
    end
    return due == cycle + 1;
  endfunction

  // HELD BEATS
  // A held beat is transferred a set number of edges after the transfer of an earlier beat of the stream. It is
  // offered for that edge (GATE_AT), from it on (GATE_FROM), or at once so that it waits for ant_ready (GATE_WAITS).
  task automatic load_plan(input string scenario);
    for (int i = 0; i < GATE_CAPACITY; i++) begin
      gate_memory[i] = '1;
    end
    for (int i = 0; i < PLAN_CAPACITY; i++) begin
      plan_memory[i] = '1;
    end
    $readmemh({"tests/cases/", scenario, "_gates.hex"}, gate_memory);
    $readmemh({"tests/cases/", scenario, "_plan.hex"}, plan_memory);
    $readmemh({"tests/cases/", scenario, "_table.hex"}, final_table);
    gate_count = 0;
    while (gate_count < GATE_CAPACITY && !(&gate_memory[gate_count])) begin
      gate_count++;
    end
    plan_count = 0;
    while (plan_count < PLAN_CAPACITY && !(&plan_memory[plan_count])) begin
      plan_count++;
    end
    gate_next = 0;
    if (gate_count == 0 || plan_count == 0) begin
      stop($sformatf("plan files of %s are missing or empty", scenario));
    end
  endtask

  function automatic int gate_beat(input int index);
    return int'(gate_memory[index][51:32]);
  endfunction

  function automatic int gate_reference(input int index);
    return int'(gate_memory[index][31:12]);
  endfunction

  function automatic int gate_offset(input int index);
    return int'(gate_memory[index][11:4]);
  endfunction

  function automatic int gate_mode(input int index);
    return int'(gate_memory[index][3:0]);
  endfunction

  // planned edge of a held beat, -1 while its reference beat is still to come
  function automatic int gate_due(input int index);
    if (ant_last_taken < gate_reference(index)) begin
      return -1;
    end
    return beat_cycle[gate_reference(index)] + gate_offset(index);
  endfunction

  function automatic bit gate_holds();
    int due;
    if (gate_next >= gate_count || ant_next != gate_beat(gate_next) || gate_mode(gate_next) == GATE_WAITS) begin
      return 1'b0;
    end
    due = gate_due(gate_next);
    if (due < 0) begin
      return 1'b1;
    end
    if (due <= cycle && gate_mode(gate_next) == GATE_AT) begin
      fail($sformatf("held beat %0d missed its planned edge %0d", ant_next, due));
      return 1'b0;
    end
    return due > cycle + 1;
  endfunction

  // edge of a beat once it is known, from its transfer or from its gate
  function automatic int beat_edge(input int beat);
    if (beat <= ant_last_taken) begin
      return beat_cycle[beat];
    end
    for (int index = gate_next; index < gate_count; index++) begin
      if (gate_beat(index) == beat && gate_mode(index) != GATE_FROM) begin
        return gate_due(index);
      end
    end
    return -1;
  endfunction

  // A register packet timed against a beat. The beat is either held back until its planned edge or, for the
  // last beat of a subcarrier in a stream at full rate, its edge is predicted from the latest admission.
  task automatic timed_packet(input int index, input bit hold);
    int kind;
    int beat;
    int offset;
    int latency;
    int sample_edge;
    int planned_last;
    int waited;
    int saved_gap;
    int length;
    bit answered;
    logic [3:0] opcode;
    logic [15:0] register;
    logic [31:0] value;
    logic [31:0] seen;
    logic [31:0] words [16];
    logic [31:0] answer [4];
    string what;

    kind = timing_kind(index);
    beat = timing_beat(index);
    offset = timing_offset(index);
    register = timing_register(index);
    value = timing_value(index);
    answered = kind == TIMING_WRITE_ANSWERED || kind == TIMING_READ_ANSWERED;
    opcode = (kind == TIMING_READ_ANSWERED || kind == TIMING_READ_LAST) ? OPCODE_REG_READ : OPCODE_REG_WRITE;
    what = $sformatf("register %0d packet timed against beat %0d (kind %0d, offset %0d)", register, beat, kind,
                     offset);

    // beat in place
    waited = 0;
    if (hold) begin
      while (ant_next != beat || ant_last_taken != beat - 1 || ant_valid) begin
        @(negedge clk);
        waited++;
        if (waited > 40 * WAIT_LIMIT) begin
          stop($sformatf("%s: the stream never reached the beat", what));
        end
      end
      if (kind == TIMING_WRITE) begin
        reg_write(register, value, ANSWER_OK);
        timing_next++;
        return;
      end
      idle(TIMED_SETTLE);
    end else begin
      while (beat - ant_next > 48) begin
        @(negedge clk);
      end
      if (beat - ant_next < 12 || !beat_memory[beat][192 + FLAG_ADMITS] || last_admit_cycle < 0) begin
        stop($sformatf("%s: no admission to predict from", what));
      end
    end

    // header of a write, untimed
    saved_gap = cfg_gap_percent;
    cfg_gap_percent = 0;
    words[0] = header(opcode, register);
    words[1] = value;
    if (opcode == OPCODE_REG_WRITE) begin
      cfg_word(words[0], 1'b0);
    end
    header_cycle = cycle;
    latency = 0;
    if (answered) begin
      latency = answer_latency[opcode];
      if (latency <= 0) begin
        stop($sformatf("%s: no answer latency measured", what));
      end
    end

    // plan: the last word at planned_last, the beat at sample_edge
    if (hold) begin
      sample_edge = cycle + 2 + ((latency > offset) ? latency - offset : 0);
      release_edge = sample_edge;
    end else begin
      sample_edge = last_admit_cycle + (beat_subcarrier[beat] - last_admit_subcarrier) * SUBCARRIER_CYCLES;
    end
    planned_last = sample_edge + offset - latency;
    if (planned_last < cycle + 1) begin
      stop($sformatf("%s: too late to plan", what));
    end
    while (cycle < planned_last - 1) begin
      @(negedge clk);
    end
    if (!cfg_ready) begin
      fail($sformatf("%s: cfg_ready low at the planned edge", what));
    end
    cfg_valid = 1'b1;
    cfg_data = (opcode == OPCODE_REG_WRITE) ? words[1] : words[0];
    cfg_last = 1'b1;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_data = random_word();
    cfg_last = random_word() % 2;
    last_word_cycle = cycle;
    cfg_gap_percent = saved_gap;
    take_answer(answer, length);
    check_answer(words[0], ANSWER_OK, answer, length, what);
    wait_taken(beat);
    if (!hold) begin
      timing_next++;
    end

    // the plan held
    if (beat_cycle[beat] != sample_edge) begin
      fail($sformatf("%s: beat transferred at edge %0d, planned %0d", what, beat_cycle[beat], sample_edge));
    end
    if (answered && offer_cycle != sample_edge + offset) begin
      fail($sformatf("%s: answer offered at edge %0d, planned %0d", what, offer_cycle, sample_edge + offset));
    end
    if (!answered && last_word_cycle != sample_edge + offset) begin
      fail($sformatf("%s: last word at edge %0d, planned %0d", what, last_word_cycle, sample_edge + offset));
    end
    if (opcode == OPCODE_REG_READ) begin
      seen = answer[1];
      if (register == REG_STATUS) begin
        seen[STATUS_READY] = 1'b0;
      end
      if (seen !== value) begin
        fail($sformatf("%s: reads %h, expected %h", what, seen, value));
      end
    end
  endtask

  // timed beats of the stream up to the given beat, with their beats held back
  task automatic run_timed(input int last);
    while (timing_next < timing_count && timing_beat(timing_next) < last) begin
      if (timing_kind(timing_next) == TIMING_AFTER_PRB) begin
        wait_taken(timing_beat(timing_next));
      end else begin
        timed_packet(timing_next, 1'b1);
      end
    end
  endtask

  // STREAM CONTROL
  task automatic start_stream(input int first, input int last, input bit expect_beams, input int gap_percent);
    ant_last_taken = first - 1;
    ant_next = first;
    ant_end = last;
    ant_expect = expect_beams;
    ant_gap_percent = gap_percent;
  endtask

  task automatic wait_beats(input int index);
    int waited;
    waited = 0;
    while (ant_next <= index) begin
      @(negedge clk);
      waited++;
      if (waited > 40 * WAIT_LIMIT) begin
        stop($sformatf("stream stuck before beat %0d at beat %0d", index, ant_next));
      end
    end
  endtask

  task automatic wait_taken(input int index);
    int waited;
    waited = 0;
    while (ant_last_taken < index) begin
      @(negedge clk);
      waited++;
      if (waited > 40 * WAIT_LIMIT) begin
        stop($sformatf("beat %0d never transferred", index));
      end
    end
  endtask

  task automatic wait_drain();
    int waited;
    waited = 0;
    while (ant_next < ant_end || ant_valid || expected_queue.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > 40 * WAIT_LIMIT) begin
        stop($sformatf("stream does not drain: beat %0d of %0d, %0d subcarriers outstanding", ant_next, ant_end,
                       expected_queue.size()));
      end
    end
    repeat (8) @(negedge clk);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // RESET
  task automatic apply_reset(input int cycles);
    rst_n = 1'b0;
    @(negedge clk);
    ant_quiet = 1'b1;
    ant_open = 1'b0;
    ctrl_written = 1'b0;
    if (cycles == 1) begin
      rst_n = 1'b1;
    end
    @(negedge clk);
    expected_queue.delete();
    admit_queue.delete();
    beam_beat = 0;
    received_beams = expected_beams;
    ant_expect = 1'b0;
    ant_offer_expect = 1'b0;
    admitted_since_reset = 0;
    last_admit_cycle = -1;
    answer_queue.delete();
    answers_ready = 0;
    answer_pending = 1'b0;
    answer_offered = 1'b0;
    repeat (cycles - 2) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic configure(input logic [3:0] shift, input logic table_select);
    reg_write(REG_SHIFT, 32'(shift), ANSWER_OK);
    reg_write(REG_TABLE_SELECT, 32'(table_select), ANSWER_OK);
    reg_write(REG_CTRL, 32'h1, ANSWER_OK);
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    logic [31:0] value;
    int polls_before;
    int polls_after;
    int switch_subcarrier;
    real cycles_per_subcarrier;

    load_cases("workload", "workload_table.hex");
    load_timing("workload");
    timing_holds = 1'b0;
    watchdog_cycles = 12000 + section_end(0) / 8 * (SUBCARRIER_CYCLES + 1);
    apply_reset(4);
    load_prbs(0, 0, 272);
    steady_check = 1'b1;
    configure(4'd9, 1'b0);
    start_stream(0, section_end(0), 1'b1, 0);

    // other table rewritten in traffic
    wait_beats(20 * PRB_BEATS);
    load_prbs(1, 0, 8);
    check_prbs(1, 0, 8);

    wait_beats(100 * PRB_BEATS);
    reg_write(REG_TABLE_SELECT, 32'h1, ANSWER_OK);
    reg_expect(REG_TABLE_SELECT, 32'h1);

    // shift written mid-symbol
    wait_beats(150 * PRB_BEATS + 5 * 8 + 3);
    reg_write(REG_SHIFT, 32'd5, ANSWER_OK);

    // table in use across the symbol boundary, between the packets timed by the case
    wait_beats(250 * PRB_BEATS);
    switch_subcarrier = 272 * 12;
    polls_before = 0;
    polls_after = 0;
    while (ant_next < SYMBOL_BEATS + 3 * PRB_BEATS) begin
      if (timing_next < timing_count && timing_beat(timing_next) - ant_next < 48) begin
        timed_packet(timing_next, 1'b0);
        continue;
      end
      reg_read(REG_STATUS, value);
      if (value[STATUS_ENABLED] !== 1'b1 || value[STATUS_ALIGNED] !== 1'b1 || value[31:4] !== '0) begin
        fail($sformatf("STATUS %h in traffic", value));
      end
      if (answer_cycle < admission_cycle[switch_subcarrier] || steady_admissions <= switch_subcarrier) begin
        polls_before++;
        if (value[STATUS_IN_USE] !== 1'b0) begin
          fail($sformatf("STATUS shows table 1 in use before PRB 272 of table 0 started: %h", value));
        end
      end else if (steady_admissions > switch_subcarrier + 2
                   && header_cycle > admission_cycle[switch_subcarrier + 2]) begin
        polls_after++;
        if (value[STATUS_IN_USE] !== 1'b1) begin
          fail($sformatf("STATUS still shows table 0 in use after PRB 0 of table 1 started: %h", value));
        end
      end
    end
    if (polls_before == 0 || polls_after == 0) begin
      fail($sformatf("table-in-use polls: %0d before and %0d after the switch", polls_before, polls_after));
    end
    if (timing_next != timing_count) begin
      fail($sformatf("%0d of %0d timed packets made", timing_next, timing_count));
    end

    wait_drain();
    steady_check = 1'b0;
    check_section_counters(0);
    reg_expect(REG_STATUS, 32'hF);

    if (steady_admissions != section_end(0) / 8) begin
      fail($sformatf("%0d subcarriers admitted, expected %0d", steady_admissions, section_end(0) / 8));
    end
    cycles_per_subcarrier = real'(last_admit_cycle - first_admit_cycle) / real'(steady_admissions - 1);
    $display("FIGURE cycles_per_subcarrier %0.3f", cycles_per_subcarrier);
    if (cycles_per_subcarrier > real'(SUBCARRIER_CYCLES)) begin
      fail($sformatf("sustained %0.3f cycles a subcarrier, expected %0d", cycles_per_subcarrier, SUBCARRIER_CYCLES));
    end
  endtask

  // RUN: BACKPRESSURE
  task automatic run_backpressure();
    logic [31:0] seed;
    load_cases("workload", "workload_table.hex");
    watchdog_cycles = 80000;
    latency_checked = 1'b0;
    seed = random_state;
    apply_reset(4);
    load_prbs(0, 0, 26);
    for (int pass = 0; pass < 3; pass++) begin
      random_state = seed + 32'(pass) * 32'h9E37_79B9;
      backpressure_pass();
    end
  endtask

  task automatic backpressure_pass();
    int stall_start;
    apply_reset(4);
    configure(4'd9, 1'b0);

    beam_ready_percent = 50;
    start_stream(0, 300 * 8, 1'b1, 25);
    wait_beats(60 * 8);
    beam_ready_percent = 90;
    ant_gap_percent = 0;
    wait_beats(120 * 8);

    // long stall then release
    beam_stall = 1'b1;
    stall_start = ant_next;
    idle(600);
    if (ant_ready) begin
      fail("ant_ready high at the end of a 600-cycle beam stall");
    end
    if (ant_next - stall_start > CREDIT_BEATS + 16) begin
      fail($sformatf("%0d beats taken during a beam stall", ant_next - stall_start));
    end
    beam_stall = 1'b0;
    beam_ready_percent = 30;
    ant_gap_percent = 10;
    wait_beats(240 * 8);
    beam_toggle = 1'b1;
    ant_gap_percent = 0;
    wait_drain();
    beam_toggle = 1'b0;
    beam_ready_percent = 100;
    check_counters(0, 0, 0, 300);
  endtask

  // RUN: RESETS
  task automatic run_resets();
    logic [31:0] words [16];
    logic [31:0] answer [4];
    logic [38:0] original;
    logic [38:0] old_word;
    logic [38:0] new_word;
    logic [38:0] word;
    logic [15:0] index;
    logic [15:0] address;
    bit answered;
    load_cases("workload", "workload_table.hex");
    watchdog_cycles = 20000;

    // reset alone, with a beat and a packet offered in the first cycle after it
    start_stream(8, 16, 1'b0, 0);
    apply_reset(6);
    words[0] = header(OPCODE_REG_READ, REG_CTRL);
    exchange(words, 1, ANSWER_OK, "REG_READ CTRL after reset", answer);
    if (answer[1] !== 32'h0) begin
      fail($sformatf("CTRL reads %h after reset", answer[1]));
    end
    for (int i = 0; i < 8; i++) begin
      index = 16'(i);
      reg_expect(index, 32'h0);
    end
    if (ant_next != 9) begin
      fail($sformatf("beats taken while disabled: %0d", ant_next - 9));
    end

    // reset while an answer waits for rsp_ready
    rsp_ready_percent = 0;
    words[0] = header(OPCODE_REG_READ, REG_CTRL);
    send_packet(words, 1);
    for (int i = 0; i < 40 && !rsp_valid; i++) begin
      @(negedge clk);
    end
    if (!rsp_valid) begin
      fail("no answer offered");
    end
    idle(3);
    apply_reset(3);
    rsp_ready_percent = 100;
    idle(20);

    // short reset pulse clears the registers
    reg_write(REG_SHIFT, 32'd5, ANSWER_OK);
    reg_write(REG_TABLE_SELECT, 32'd1, ANSWER_OK);
    apply_reset(1);
    reg_expect(REG_SHIFT, 32'h0);
    reg_expect(REG_TABLE_SELECT, 32'h0);
    reg_expect(REG_STATUS, 32'h0);

    // reset at each edge from a TABLE_WRITE's last word to past its answer: old or new word, new once answered
    for (int delay = 1; delay <= 8; delay++) begin
      address = 16'(1800 + delay);
      old_word = {7'(delay), random_word()};
      new_word = ~old_word;
      table_write(address, old_word, ANSWER_OK);
      words[0] = header(OPCODE_TABLE_WRITE, address);
      words[1] = new_word[31:0];
      words[2] = {25'(random_word()), new_word[38:32]};
      send_packet(words, 3);
      while (cycle < last_word_cycle + delay - 1) begin
        @(negedge clk);
      end
      answered = offer_cycle > last_word_cycle;
      apply_reset((delay % 2 == 0) ? 3 : 1);
      table_read(address, word);
      if (word !== old_word && word !== new_word) begin
        fail($sformatf("TABLE_WRITE cut by reset %0d edges after its last word: word %h, old %h, new %h", delay, word,
                       old_word, new_word));
      end
      if (answered && word !== new_word) begin
        fail($sformatf("TABLE_WRITE answered before a reset %0d edges after its last word was not written", delay));
      end
      $display("resets: reset %0d edges after a TABLE_WRITE's last word leaves the %s word", delay,
               (word === new_word) ? "new" : "old");
    end

    // reset while the enable's preparation of table 1 runs, then the earliest enable: PRB 0 of table 0 must be
    // prepared afresh, with no row steps left over from the first preparation
    load_prbs(0, 0, 1);
    load_prbs(1, 0, 0);
    for (int delay = 4; delay <= 14; delay++) begin
      reg_write(REG_TABLE_SELECT, 32'h1, ANSWER_OK);
      reg_write(REG_CTRL, 32'h1, ANSWER_OK);
      while (cycle < offer_cycle + delay - 1) begin
        @(negedge clk);
      end
      apply_reset(1);
      reg_write(REG_CTRL, 32'h1, ANSWER_OK);
      reg_write(REG_SHIFT, 32'd9, ANSWER_OK);
      start_stream(0, PRB_BEATS, 1'b1, 0);
      wait_drain();
      apply_reset(1);
    end

    // reset in mid-traffic with a packet half sent
    load_prbs(0, 0, 8);
    configure(4'd9, 1'b0);
    start_stream(0, 6 * PRB_BEATS, 1'b1, 0);
    wait_beats(3 * PRB_BEATS + 10 * 8 + 3);
    original = table_memory[table_address(0, 5, 0)];
    cfg_word(header(OPCODE_TABLE_WRITE, table_address(0, 5, 0)), 1'b0);
    cfg_word(~original[31:0], 1'b0);
    apply_reset(5);
    words[0] = header(OPCODE_REG_READ, REG_SHIFT);
    exchange(words, 1, ANSWER_OK, "REG_READ SHIFT after reset in traffic", answer);
    if (answer[1] !== 32'h0) begin
      fail($sformatf("SHIFT reads %h after reset", answer[1]));
    end
    reg_expect(REG_SUBCARRIERS, 32'h0);
    reg_expect(REG_CTRL, 32'h0);
    table_expect(table_address(0, 5, 0), original);
    idle(40);

    // the front end goes on mid-subcarrier, the table is kept through reset
    reg_write(REG_SHIFT, 32'd9, ANSWER_OK);
    reg_write(REG_CTRL, 32'h1, ANSWER_OK);
    wait_beats(ant_next + 20);
    start_stream(0, 5 * PRB_BEATS, 1'b1, 0);

    // disable and enable in mid-PRB
    wait_beats(2 * PRB_BEATS + 6 * 8 + 4);
    reg_write(REG_CTRL, 32'h0, ANSWER_OK);
    wait_drain_admitted();
    ant_expect = 1'b0;
    ant_offer_expect = 1'b0;
    reg_write(REG_CTRL, 32'h1, ANSWER_OK);
    wait_beats(ant_next + 20);
    start_stream(0, 4 * PRB_BEATS, 1'b1, 0);
    wait_drain();
    check_counters(0, 0, 0, admitted_since_reset);
  endtask

  // wait for every admitted subcarrier while the source is held off
  task automatic wait_drain_admitted();
    int waited;
    waited = 0;
    while (expected_queue.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        stop("admitted subcarriers do not leave after disable");
      end
    end
    idle(20);
  endtask

  // RUN: MARKERS
  task automatic run_markers();
    load_cases("markers", "workload_table.hex");
    load_timing("markers");
    timing_holds = 1'b1;
    watchdog_cycles = 40000;
    apply_reset(4);
    load_prbs(0, 0, 12);
    configure(4'd9, 1'b0);
    for (int section = 0; section < section_count; section++) begin
      start_stream(section_start(section), section_end(section), 1'b1, 0);
      run_timed(section_end(section));
      wait_drain();
      check_section_counters(section);
    end
    if (timing_next != timing_count) begin
      fail($sformatf("%0d of %0d timed beats taken", timing_next, timing_count));
    end
    for (int index = 4; index < 8; index++) begin
      reg_write(16'(index), 32'hFFFF_FFFF, ANSWER_OK);
      reg_expect(16'(index), 32'h0);
    end
  endtask

  // RUN: CONFIGURATION
  task automatic run_configuration();
    logic [31:0] words [16];
    logic [31:0] answer [4];
    logic [31:0] value;
    logic [38:0] word;
    logic [38:0] spare_words [8];
    logic [15:0] addresses [8];
    int polls_before;
    int polls_after;
    int switch_cycle;
    int prb;
    int offset;
    int length;
    logic [15:0] address;

    load_cases("workload", "workload_table.hex");
    watchdog_cycles = 40000;
    rsp_ready_percent = 60;
    cfg_gap_percent = 10;
    apply_reset(4);

    // defaults and bad addresses
    for (int i = 0; i < 8; i++) begin
      reg_expect(16'(i), 32'h0);
    end
    words[0] = header(OPCODE_REG_READ, 16'd8);
    exchange(words, 1, ANSWER_BAD_ADDRESS, "REG_READ 8", answer);
    words[0] = header(OPCODE_REG_READ, 16'hFFFF);
    exchange(words, 1, ANSWER_BAD_ADDRESS, "REG_READ 65535", answer);
    words[0] = {OPCODE_REG_READ, 12'h001, REG_SHIFT};
    exchange(words, 1, ANSWER_BAD_ADDRESS, "REG_READ with bits 27:16 set", answer);
    words[0] = {OPCODE_REG_WRITE, 12'h800, REG_SHIFT};
    words[1] = 32'd3;
    exchange(words, 2, ANSWER_BAD_ADDRESS, "REG_WRITE with bit 27 set", answer);
    words[0] = header(OPCODE_REG_WRITE, 16'd9);
    exchange(words, 2, ANSWER_BAD_ADDRESS, "REG_WRITE 9", answer);
    reg_expect(REG_SHIFT, 32'h0);

    // table words while disabled
    addresses = '{16'd0, 16'd1, 16'd545, 16'd546, 16'd1023, 16'd1024, 16'd1569, 16'd2047};
    for (int i = 0; i < 8; i++) begin
      value = random_word();
      spare_words[i] = {value[6:0], random_word()};
      table_write(addresses[i], spare_words[i], ANSWER_OK);
    end
    for (int i = 0; i < 8; i++) begin
      table_expect(addresses[i], spare_words[i]);
    end
    words[0] = header(OPCODE_TABLE_WRITE, 16'd2048);
    words[1] = 32'h1;
    words[2] = 32'h0;
    exchange(words, 3, ANSWER_BAD_ADDRESS, "TABLE_WRITE 2048", answer);
    words[0] = header(OPCODE_TABLE_READ, 16'hFFFF);
    exchange(words, 1, ANSWER_BAD_ADDRESS, "TABLE_READ 65535", answer);
    words[0] = {OPCODE_TABLE_READ, 12'h010, 16'd1};
    exchange(words, 1, ANSWER_BAD_ADDRESS, "TABLE_READ with bits 27:16 set", answer);

    // bad values
    words[0] = header(OPCODE_REG_WRITE, REG_STATUS);
    words[1] = 32'hF;
    exchange(words, 2, ANSWER_BAD_VALUE, "REG_WRITE STATUS", answer);
    reg_write(REG_SHIFT, 32'd12, ANSWER_OK);
    reg_write(REG_SHIFT, 32'd13, ANSWER_BAD_VALUE);
    reg_write(REG_SHIFT, 32'd15, ANSWER_BAD_VALUE);
    reg_expect(REG_SHIFT, 32'd12);
    reg_write(REG_TABLE_SELECT, 32'hFFFF_FFFF, ANSWER_OK);
    reg_expect(REG_TABLE_SELECT, 32'h1);
    reg_write(REG_TABLE_SELECT, 32'h0, ANSWER_OK);
    reg_expect(REG_TABLE_SELECT, 32'h0);

    // short and long packets
    words[0] = header(OPCODE_REG_WRITE, REG_SHIFT);
    words[1] = 32'd3;
    words[2] = 32'd4;
    exchange(words, 1, ANSWER_BAD_LENGTH, "REG_WRITE of one word", answer);
    exchange(words, 3, ANSWER_BAD_LENGTH, "REG_WRITE of three words", answer);
    reg_expect(REG_SHIFT, 32'd12);
    words[0] = header(OPCODE_REG_READ, REG_SHIFT);
    exchange(words, 2, ANSWER_BAD_LENGTH, "REG_READ of two words", answer);
    words[0] = header(OPCODE_TABLE_WRITE, addresses[2]);
    words[1] = 32'h1234_5678;
    words[2] = 32'h55;
    words[3] = 32'h9999_9999;
    exchange(words, 2, ANSWER_BAD_LENGTH, "TABLE_WRITE of two words", answer);
    exchange(words, 4, ANSWER_BAD_LENGTH, "TABLE_WRITE of four words", answer);
    for (int i = 1; i < 16; i++) begin
      words[i] = random_word();
    end
    exchange(words, 11, ANSWER_BAD_LENGTH, "TABLE_WRITE of eleven words", answer);
    words[0] = header(OPCODE_TABLE_READ, addresses[2]);
    exchange(words, 3, ANSWER_BAD_LENGTH, "TABLE_READ of three words", answer);
    table_expect(addresses[2], spare_words[2]);

    // the first failing check sets the status
    words[0] = header(OPCODE_REG_READ, 16'd9);
    exchange(words, 2, ANSWER_BAD_LENGTH, "REG_READ 9 of two words", answer);
    words[0] = {OPCODE_REG_WRITE, 12'h100, REG_SHIFT};
    words[1] = 32'd13;
    exchange(words, 2, ANSWER_BAD_ADDRESS, "REG_WRITE SHIFT = 13 with bit 24 set", answer);
    words[0] = header(4'h7, 16'd9);
    exchange(words, 3, ANSWER_BAD_OPCODE, "opcode 7 of three words", answer);
    reg_expect(REG_SHIFT, 32'd12);

    // unknown opcodes
    words[0] = header(4'h0, 16'h0001);
    exchange(words, 1, ANSWER_BAD_OPCODE, "opcode 0", answer);
    words[0] = header(4'h5, 16'h0402);
    exchange(words, 2, ANSWER_BAD_OPCODE, "opcode 5", answer);
    words[0] = header(4'hF, 16'hFFFF);
    exchange(words, 4, ANSWER_BAD_OPCODE, "opcode 15", answer);
    words[0] = header(4'h9, REG_SHIFT);
    words[1] = 32'd2;
    exchange(words, 2, ANSWER_BAD_OPCODE, "opcode 9", answer);
    reg_expect(REG_SHIFT, 32'd12);

    // back-to-back packets
    words[0] = header(OPCODE_REG_READ, REG_SHIFT);
    words[1] = header(OPCODE_REG_READ, REG_TABLE_SELECT);
    words[2] = header(OPCODE_TABLE_READ, addresses[7]);
    words[3] = header(OPCODE_REG_READ, REG_CTRL);
    back_to_back(words, 4);

    // traffic with collisions on the table
    load_prbs(0, 0, 40);
    reg_write(REG_SHIFT, 32'd9, ANSWER_OK);
    reg_write(REG_CTRL, 32'h1, ANSWER_OK);
    reg_read(REG_STATUS, value);
    if (value !== 32'h2) begin
      fail($sformatf("STATUS %h just after enable, expected 2", value));
    end
    wait_status_ready();
    reg_read(REG_STATUS, value);
    if (value !== 32'h6) begin
      fail($sformatf("STATUS %h after enable with no beat, expected 6", value));
    end
    rsp_ready_percent = 100;
    cfg_gap_percent = 0;
    start_stream(0, 40 * PRB_BEATS, 1'b1, 0);

    // The generator reads the table just after each PRB's first admission, 7 cycles after its beat 0 at
    // full rate, so the last word of a packet is swept across that window by one cycle a PRB.
    for (prb = 1; prb < 39; prb++) begin
      offset = (prb < 20) ? prb - 5 : prb - 24;
      length = (prb < 20) ? 3 : 1;
      wait_taken(prb * PRB_BEATS);
      while (cycle < beat_cycle[prb * PRB_BEATS] + 7 + offset - length) begin
        @(negedge clk);
      end
      if (prb < 20) begin
        table_write(table_address(1, 100 + prb, 0), {7'(prb), 32'(prb * 3)}, ANSWER_OK);
      end else begin
        address = table_address(0, prb, 1);
        table_expect(address, table_memory[address]);
      end
    end
    for (prb = 1; prb < 20; prb++) begin
      table_expect(table_address(1, 100 + prb, 0), {7'(prb), 32'(prb * 3)});
    end
    reg_write(REG_CTRL, 32'h1, ANSWER_OK);
    table_write(table_address(0, 3, 1), 39'h12_3456_789A, ANSWER_TABLE_IN_USE);
    table_expect(table_address(0, 3, 1), table_memory[table_address(0, 3, 1)]);
    load_prbs(1, 0, 4);
    reg_write(REG_SHIFT, 32'd8, ANSWER_OK);
    reg_write(REG_TABLE_SELECT, 32'h1, ANSWER_OK);
    wait_drain();
    reg_expect(REG_STATUS, 32'hE);
    rsp_ready_percent = 60;
    cfg_gap_percent = 10;

    // switch by a symbol start, polled on STATUS
    polls_before = 0;
    polls_after = 0;
    last_sym_cycle = -1;
    for (int i = 0; i < 3; i++) begin
      reg_read(REG_STATUS, value);
      polls_before++;
      if (value !== 32'hE) begin
        fail($sformatf("STATUS %h before the symbol start, expected e", value));
      end
    end
    start_stream(SYMBOL_BEATS, SYMBOL_BEATS + 4 * PRB_BEATS, 1'b1, 0);
    while (ant_next < SYMBOL_BEATS + 2 * PRB_BEATS) begin
      reg_read(REG_STATUS, value);
      switch_cycle = last_sym_cycle;
      if (switch_cycle < 0 || answer_cycle < switch_cycle) begin
        polls_before++;
        if (value[STATUS_IN_USE] !== 1'b0) begin
          fail($sformatf("STATUS %h shows table 1 in use before the symbol start", value));
        end
      end else if (header_cycle > switch_cycle + 16) begin
        polls_after++;
        if (value[STATUS_IN_USE] !== 1'b1) begin
          fail($sformatf("STATUS %h shows table 0 in use after PRB 0 of table 1 started", value));
        end
      end
    end
    if (polls_before == 0 || polls_after == 0) begin
      fail($sformatf("table-in-use polls: %0d before and %0d after the switch", polls_before, polls_after));
    end
    table_write(table_address(1, 200, 0), 39'h1, ANSWER_TABLE_IN_USE);
    table_write(table_address(0, 200, 0), 39'h7F_0000_0001, ANSWER_OK);
    table_expect(table_address(0, 200, 0), 39'h7F_0000_0001);
    wait_drain();
    check_counters(1, 0, 0, 40 * 12 + 4 * 12);

    // counters cleared by any write
    reg_write(REG_SYM_ERRORS, 32'h5A5A, ANSWER_OK);
    reg_expect(REG_SYM_ERRORS, 32'h0);
    reg_write(REG_SUBCARRIERS, 32'h1, ANSWER_OK);
    reg_expect(REG_SUBCARRIERS, 32'h0);

    // disabled: the table in use may be written
    reg_write(REG_CTRL, 32'h0, ANSWER_OK);
    reg_read(REG_STATUS, value);
    if (value !== 32'h9) begin
      fail($sformatf("STATUS %h after disable, expected 9", value));
    end
    table_write(table_address(1, 200, 1), 39'h40_0000_0002, ANSWER_OK);
    table_expect(table_address(1, 200, 1), 39'h40_0000_0002);
    rsp_ready_percent = 100;
    cfg_gap_percent = 0;

    run_races();
    clear_sweep();
  endtask

  // Packets timed against the edges at which SHIFT and TABLE_SELECT are sampled and STATUS[0] changes
  task automatic run_races();
    load_cases("races", "workload_table.hex");
    load_timing("races");
    timing_holds = 1'b1;
    rsp_ready_percent = 60;
    load_prbs(0, 0, 1);
    load_prbs(1, 0, 1);
    configure(4'd9, 1'b0);
    reg_expect(REG_CTRL, 32'h1);
    start_stream(section_start(0), section_end(0), 1'b1, 0);
    run_timed(section_end(0));
    wait_drain();
    check_section_counters(0);
    if (timing_next != timing_count) begin
      fail($sformatf("%0d of %0d timed packets made", timing_next, timing_count));
    end
    rsp_ready_percent = 100;
  endtask

  // A SUBCARRIERS clear swept across an admission, one edge a trial. Every trial must end with 1 or 0 and one
  // cutoff must separate them, so the clear is never lost and no admission is lost or counted twice.
  task automatic clear_sweep();
    int counts [SWEEP_CAPACITY];
    int offsets [SWEEP_CAPACITY];
    int trials;
    int cutoff;
    bit found;
    string list;
    logic [31:0] value;

    load_cases("workload", "workload_table.hex");
    clear_timing();
    timing_holds = 1'b1;
    reg_write(REG_CTRL, 32'h0, ANSWER_OK);
    load_prbs(0, 0, 3);
    configure(4'd9, 1'b0);
    trials = 0;
    for (int offset = -8; offset <= 4; offset++) begin
      add_timing(16 * trials + 15, TIMING_WRITE_LAST, offset, REG_SUBCARRIERS, 32'h0);
      start_stream(16 * trials, 16 * trials + 16, 1'b1, 0);
      run_timed(16 * trials + 16);
      wait_drain();
      reg_read(REG_SUBCARRIERS, value);
      offsets[trials] = offset;
      counts[trials] = int'(value);
      trials++;
    end

    found = 1'b0;
    for (cutoff = -9; cutoff <= 5 && !found; cutoff++) begin
      found = 1'b1;
      for (int i = 0; i < trials; i++) begin
        if (counts[i] != ((offsets[i] < cutoff) ? 1 : 0)) begin
          found = 1'b0;
        end
      end
    end
    list = "";
    for (int i = 0; i < trials; i++) begin
      list = {list, $sformatf(" %0d:%0d", offsets[i], counts[i])};
      if (offsets[i] + answer_latency[OPCODE_REG_WRITE] <= 0 && counts[i] != 1) begin
        fail($sformatf("SUBCARRIERS clear answered before an admission lost it (last word at %0d)", offsets[i]));
      end
    end
    $display("configuration: SUBCARRIERS after a clear whose last word is at each edge from an admission:%s", list);
    if (!found) begin
      fail("SUBCARRIERS counts after the clears have no single cutoff");
    end
  endtask

  task automatic wait_status_ready();
    logic [31:0] value;
    for (int i = 0; i < 60; i++) begin
      reg_read(REG_STATUS, value);
      if (value[STATUS_READY]) begin
        return;
      end
    end
    fail("weights never ready after enable");
  endtask

  // packets offered back to back, answers taken after all were sent
  task automatic back_to_back(input logic [31:0] headers [16], input int count);
    logic [31:0] words [16];
    logic [31:0] answer [4];
    int length;
    for (int i = 0; i < count; i++) begin
      words[0] = headers[i];
      send_packet(words, 1);
      if (i > 0 && answers_ready == 0) begin
        fail("a packet was taken before the previous answer had left");
      end
      if (i > 0) begin
        take_answer(answer, length);
        check_answer(headers[i - 1], ANSWER_OK, answer, length, "back-to-back packet");
      end
    end
    take_answer(answer, length);
    check_answer(headers[count - 1], ANSWER_OK, answer, length, "back-to-back packet");
  endtask

  // CTRL WRITES
  // The source checks follow CTRL as in reg_write: ant_ready low once a disable is answered, and high while
  // enabled and not aligned.
  task automatic ctrl_before(input logic [31:0] value, output bit rises, output int sym_before);
    rises = value[0] && !ctrl_written;
    ctrl_written = value[0];
    if (value[0]) begin
      ant_quiet = 1'b0;
    end else begin
      ant_open = 1'b0;
    end
    sym_before = last_sym_cycle;
  endtask

  task automatic ctrl_after(input logic [31:0] value, input bit rises, input int sym_before);
    if (!value[0]) begin
      repeat (2) @(negedge clk);
      ant_quiet = 1'b1;
    end
    if (value[0] && rises && last_sym_cycle == sym_before) begin
      ant_open = 1'b1;
    end
  endtask

  // A packet whose last word is transferred at edge last, with its answer header checked at last + answer_offset
  task automatic timed_exchange(input logic [31:0] words [16], input int length, input int last,
                                input logic [3:0] status, input int answer_offset, input string what,
                                output logic [31:0] answer [4]);
    int answer_words;
    for (int i = 0; i < length - 1; i++) begin
      cfg_word(words[i], 1'b0);
    end
    if (cycle > last - 1) begin
      stop($sformatf("%s: too late to plan, cycle %0d for edge %0d", what, cycle, last));
    end
    while (cycle < last - 1) begin
      @(negedge clk);
    end
    if (!cfg_ready) begin
      fail($sformatf("%s: cfg_ready low at the planned edge", what));
    end
    cfg_valid = 1'b1;
    cfg_data = words[length - 1];
    cfg_last = 1'b1;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_data = random_word();
    cfg_last = random_word() % 2;
    last_word_cycle = cycle;
    take_answer(answer, answer_words);
    check_answer(words[0], status, answer, answer_words, what);
    if (offer_cycle - last != answer_offset) begin
      fail($sformatf("%s: answer header offered %0d edges after the last word, expected %0d", what,
                     offer_cycle - last, answer_offset));
    end
  endtask

  // PLANNED PACKETS
  task automatic plan_packet(input int index);
    logic [99:0] line;
    int reference;
    int offset;
    int reference_edge;
    int last;
    int length;
    int waited;
    int sym_before;
    bit rises;
    logic [3:0] opcode;
    logic [3:0] status;
    logic [15:0] address;
    logic [38:0] value;
    logic [38:0] seen;
    logic [31:0] words [16];
    logic [31:0] answer [4];
    string what;

    line = plan_memory[index];
    reference = int'(line[99:80]);
    offset = int'($signed(line[79:72]));
    opcode = line[71:68];
    status = line[67:64];
    address = line[63:48];
    value = line[46:8];
    what = $sformatf("packet %0d (opcode %0d, address %0d, last word %0d edges from beat %0d)", index, opcode,
                     address, offset, reference);

    // edge of the reference beat
    waited = 0;
    reference_edge = beat_edge(reference);
    while (reference_edge < 0) begin
      @(negedge clk);
      waited++;
      if (waited > 40 * WAIT_LIMIT) begin
        stop($sformatf("%s: the reference beat never came", what));
      end
      reference_edge = beat_edge(reference);
    end
    last = reference_edge + offset;

    // words
    words[0] = header(opcode, address);
    length = 1;
    if (opcode == OPCODE_REG_WRITE) begin
      words[1] = value[31:0];
      length = 2;
    end
    if (opcode == OPCODE_TABLE_WRITE) begin
      words[1] = value[31:0];
      words[2] = random_word();
      words[2][6:0] = value[38:32];
      length = 3;
    end

    if (opcode == OPCODE_REG_WRITE && address == REG_CTRL) begin
      ctrl_before(value[31:0], rises, sym_before);
    end
    timed_exchange(words, length, last, status, int'($signed(line[7:0])), what, answer);
    if (opcode == OPCODE_REG_WRITE && address == REG_CTRL) begin
      ctrl_after(value[31:0], rises, sym_before);
    end

    // read values
    if (status == ANSWER_OK && opcode == OPCODE_REG_READ) begin
      seen = {7'd0, answer[1]};
      if (address == REG_STATUS) begin
        seen[STATUS_READY] = 1'b0;
      end
      if (seen !== value) begin
        fail($sformatf("%s: reads %h, expected %h", what, seen, value));
      end
    end
    if (status == ANSWER_OK && opcode == OPCODE_TABLE_READ) begin
      seen = {answer[2][6:0], answer[1]};
      if (seen !== value || answer[2][31:7] !== '0) begin
        fail($sformatf("%s: reads %h %h, expected %h", what, answer[2], answer[1], value));
      end
    end
  endtask

  // RUN: MEETINGS
  task automatic run_meetings();
    logic [31:0] value;
    logic [15:0] address;
    logic [38:0] word;
    logic in_use;

    load_cases("meetings", "workload_table.hex");
    load_plan("meetings");
    watchdog_cycles = 20000;
    apply_reset(4);
    load_prbs(0, 0, 1);
    load_prbs(1, 0, 1);
    configure(4'd9, 1'b0);
    start_stream(section_start(0), section_end(0), 1'b1, 0);
    for (int index = 0; index < plan_count; index++) begin
      plan_packet(index);
    end
    wait_drain();
    if (gate_next != gate_count) begin
      fail($sformatf("%0d of %0d held beats transferred", gate_next, gate_count));
    end
    check_section_counters(0);

    // table words after the plan
    for (int index = 0; index < plan_count; index++) begin
      if (plan_memory[index][71:68] == OPCODE_TABLE_WRITE) begin
        address = plan_memory[index][63:48];
        table_expect(address, final_table[address]);
      end
    end

    // words beyond the 273 PRBs belong to the table of their address bit 10
    reg_read(REG_STATUS, value);
    in_use = value[STATUS_IN_USE];
    for (int table_index = 0; table_index < 2; table_index++) begin
      address = table_address(table_index, 300, table_index);
      word = {7'(random_word()), random_word()};
      if (1'(table_index) == in_use) begin
        table_write(address, word, ANSWER_TABLE_IN_USE);
      end else begin
        table_write(address, word, ANSWER_OK);
        table_expect(address, word);
      end
    end
  endtask

  // RUN: RESET AGAINST ANSWERS
  // A packet whose last word is transferred at edge last, then a reset sampled low at edge last + delay only.
  task automatic cut_packet(input logic [31:0] words [16], input int length, input int delay, output int last,
                            output int reset_at);
    for (int i = 0; i < length - 1; i++) begin
      cfg_word(words[i], 1'b0);
    end
    while (!cfg_ready) begin
      @(negedge clk);
    end
    cfg_valid = 1'b1;
    cfg_data = words[length - 1];
    cfg_last = 1'b1;
    if (delay == 0) begin
      apply_reset(1);
      last = reset_last_edge;
    end else begin
      @(negedge clk);
      cfg_valid = 1'b0;
      last = cycle;
      while (cycle < last + delay - 1) begin
        @(negedge clk);
      end
      apply_reset(1);
    end
    cfg_valid = 1'b0;
    cfg_data = random_word();
    cfg_last = random_word() % 2;
    reset_at = reset_last_edge;
    if (cfg_ready || rsp_valid) begin
      fail($sformatf("cfg_ready %b rsp_valid %b in the cycle after reset edge %0d", cfg_ready, rsp_valid, reset_at));
    end
    @(negedge clk);
    if (cfg_ready || rsp_valid) begin
      fail($sformatf("cfg_ready %b rsp_valid %b two cycles after reset edge %0d", cfg_ready, rsp_valid, reset_at));
    end
    @(negedge clk);
    if (!cfg_ready) begin
      fail($sformatf("cfg_ready low three cycles after reset edge %0d", reset_at));
    end
  endtask

  // answer words seen from log entry first on: a prefix of the expected ones, all at or before the reset edge
  task automatic check_cut_answer(input int first, input logic [31:0] expected [4], input int delivered,
                                  input int reset_at, input string what);
    int count;
    count = answer_log.size() - first;
    if (count != delivered) begin
      fail($sformatf("%s: %0d answer words transferred, expected %0d", what, count, delivered));
    end
    for (int i = 0; i < count && i < 4; i++) begin
      if (answer_log[first + i].data !== expected[i] || answer_log[first + i].cycle > reset_at) begin
        fail($sformatf("%s: answer word %0d is %h at edge %0d, expected %h by edge %0d", what, i,
                       answer_log[first + i].data, answer_log[first + i].cycle, expected[i], reset_at));
      end
    end
  endtask

  task automatic run_reset_answers();
    logic [31:0] words [16];
    logic [31:0] answer [4];
    logic [31:0] expected [4];
    logic [38:0] stored;
    logic [38:0] old_word;
    logic [38:0] new_word;
    logic [38:0] word;
    logic [15:0] address;
    int first;
    int last;
    int reset_at;
    int delivered;

    watchdog_cycles = 20000;
    latency_checked = 1'b0;
    apply_reset(4);

    // TABLE_READ answer cut at each edge: header from G + 5 = L + 8, words taken at L + 9, L + 11 and L + 13
    address = 16'd1900;
    stored = {7'h5A, random_word()};
    table_write(address, stored, ANSWER_OK);
    expected[0] = header(OPCODE_TABLE_READ, address);
    expected[1] = stored[31:0];
    expected[2] = {25'd0, stored[38:32]};
    for (int delay = 0; delay <= 15; delay++) begin
      first = answer_log.size();
      words[0] = header(OPCODE_TABLE_READ, address);
      cut_packet(words, 1, delay, last, reset_at);
      idle(20);
      delivered = (reset_at >= last + 9) + (reset_at >= last + 11) + (reset_at >= last + 13);
      check_cut_answer(first, expected, delivered, reset_at, $sformatf("TABLE_READ cut %0d edges after its last word",
                                                                         delay));
      table_expect(address, stored);
    end

    // a packet's first word at the reset edge is dropped, so the next word starts a packet
    first = answer_log.size();
    words[0] = header(OPCODE_REG_WRITE, REG_SHIFT);
    while (!cfg_ready) begin
      @(negedge clk);
    end
    cfg_valid = 1'b1;
    cfg_data = words[0];
    cfg_last = 1'b0;
    apply_reset(1);
    cfg_valid = 1'b0;
    idle(4);
    check_cut_answer(first, expected, 0, reset_last_edge, "REG_WRITE header at the reset edge");
    words[0] = header(OPCODE_REG_READ, REG_SHIFT);
    exchange(words, 1, ANSWER_OK, "REG_READ SHIFT after a header at the reset edge", answer);
    if (answer[1] !== 32'h0) begin
      fail($sformatf("SHIFT reads %h after a reset", answer[1]));
    end

    // TABLE_WRITE cut at each edge: written when G = L + 3 is at or before the reset edge, header from G + 3
    for (int delay = 0; delay <= 9; delay++) begin
      address = 16'(1910 + delay);
      old_word = {7'(delay), random_word()};
      new_word = ~old_word;
      table_write(address, old_word, ANSWER_OK);
      first = answer_log.size();
      words[0] = header(OPCODE_TABLE_WRITE, address);
      words[1] = new_word[31:0];
      words[2] = {25'(random_word()), new_word[38:32]};
      cut_packet(words, 3, delay, last, reset_at);
      idle(20);
      expected[0] = header(OPCODE_TABLE_WRITE, address);
      delivered = (reset_at >= last + 7);
      check_cut_answer(first, expected, delivered, reset_at,
                       $sformatf("TABLE_WRITE cut %0d edges after its last word", delay));
      table_read(address, word);
      if (word !== ((reset_at >= last + 3) ? new_word : old_word)) begin
        fail($sformatf("TABLE_WRITE cut %0d edges after its last word leaves %h, expected the %s word", delay, word,
                       (reset_at >= last + 3) ? "new" : "old"));
      end
    end
  endtask

  // RUN: SCAN SHIFT IN TRAFFIC
  task automatic run_scan_traffic();
    logic [31:0] value;
    load_cases("workload", "workload_table.hex");
    watchdog_cycles = 20000;
    apply_reset(4);
    load_prbs(0, 0, 8);
    configure(4'd9, 1'b0);
    start_stream(0, 6 * PRB_BEATS, 1'b1, 0);

    // shift across admissions and a PRB change, with the beam port held
    wait_beats(2 * PRB_BEATS - 12);
    beam_stall = 1'b1;
    idle(2);
    scan_en = 1'b1;
    idle(SCAN_CYCLES);
    scan_en = 1'b0;
    idle(4);

    // reset, table written again, enable, and a checked stream
    apply_reset(3);
    beam_stall = 1'b0;
    for (int i = 0; i < 8; i++) begin
      reg_expect(16'(i), 32'h0);
    end
    load_prbs(0, 0, 8);
    configure(4'd9, 1'b0);
    wait_beats(ant_next + 20);
    start_stream(0, 4 * PRB_BEATS, 1'b1, 0);
    wait_drain();
    check_counters(0, 0, 0, 4 * 12);
    reg_read(REG_STATUS, value);
    if (value !== 32'hE) begin
      fail($sformatf("STATUS %h after the stream, expected e", value));
    end
  endtask

  // RUN: WEIGHTS READY AFTER A DISABLE
  // STATUS[2] rises at X + 71 of the enable X and must read 0 after any disable, here one applied near that edge.
  task automatic run_ready_disable();
    logic [31:0] words [16];
    logic [31:0] answer [4];
    logic [31:0] value;
    int enable_edge;
    int sym_before;
    bit rises;
    string list;

    load_cases("workload", "workload_table.hex");
    watchdog_cycles = 20000;
    latency_checked = 1'b0;
    apply_reset(4);
    load_prbs(0, 0, 0);
    list = "";
    for (int distance = 64; distance <= 72; distance++) begin
      reg_write(REG_CTRL, 32'h1, ANSWER_OK);
      enable_edge = last_word_cycle + 3;
      words[0] = header(OPCODE_REG_WRITE, REG_CTRL);
      words[1] = 32'h0;
      ctrl_before(32'h0, rises, sym_before);
      timed_exchange(words, 2, enable_edge + distance - 3, ANSWER_OK, 4,
                     $sformatf("disable %0d edges after the enable", distance), answer);
      ctrl_after(32'h0, rises, sym_before);
      reg_read(REG_STATUS, value);
      list = {list, $sformatf(" %0d:%h", distance, value)};
      if (value[STATUS_READY] !== 1'b0 || value[STATUS_ENABLED] !== 1'b0) begin
        fail($sformatf("STATUS %h after a disable applied %0d edges after the enable", value, distance));
      end
    end
    $display("ready_disable: STATUS after a disable at each distance from the enable:%s", list);
  endtask

  // RUN: ARITHMETIC
  task automatic run_arithmetic();
    load_cases("arithmetic", "arithmetic_table.hex");
    watchdog_cycles = 20000;
    apply_reset(4);
    load_prbs(0, 0, 5);
    for (int section = 0; section < section_count; section++) begin
      reg_write(REG_CTRL, 32'h0, ANSWER_OK);
      configure(section_shift(section), 1'b0);
      start_stream(section_start(section), section_end(section), 1'b1, 0);
      wait_drain();
      check_section_counters(section);
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", random_state));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    if (random_state == 0) begin
      random_state = 32'h2545_f491;
    end
    @(negedge clk);
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "resets": run_resets();
      "markers": run_markers();
      "configuration": run_configuration();
      "arithmetic": run_arithmetic();
      "meetings": run_meetings();
      "reset_answers": run_reset_answers();
      "scan_traffic": run_scan_traffic();
      "ready_disable": run_ready_disable();
      default: stop($sformatf("unknown run '%s'", test_name));
    endcase

    // end of run
    idle(20);
    if (shifted) begin
      fail("run ended after a shift with no reset since");
    end
    if (expected_queue.size() != 0) begin
      fail($sformatf("%0d subcarriers never left", expected_queue.size()));
    end
    if (answer_pending || answers_ready != 0) begin
      fail("an answer is left over");
    end
    if (latency_checked) begin
      $display("FIGURE latency_cycles %0d", worst_latency);
    end
    $display("run %s: %0d cycles, %0d subcarriers checked, worst latency %0d", test_name, cycle,
             received_beams / 8, worst_latency);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
