module pdcch_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int OPS_DEPTH = 1024;
  localparam int RE_DEPTH = 16384;
  localparam int LLR_DEPTH = 2048;
  localparam int CPE_DEPTH = 256;
  localparam int TRK_DEPTH = 2048;
  localparam int STAT_DEPTH = 1024;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int MAX_CYCLES = 500000;
  localparam int DRAIN_CYCLES = 300;
  localparam int POWER_ON_CYCLES = 8;
  localparam int LLR_CREDITS = 8;           // FIFO entries of the spine, held by the slice after reset
  localparam int CREDIT_LATENCY = 6;        // spine cycles from a beat to its credit
  localparam int CORRECTION_DELAY = 16;     // cycles from the partial sums to the correction at the pins

  // OPCODES
  localparam logic [7:0] OP_CFG = 8'h01;
  localparam logic [7:0] OP_SYM = 8'h02;
  localparam logic [7:0] OP_BEAM = 8'h03;
  localparam logic [7:0] OP_WAIT_CORR = 8'h04;
  localparam logic [7:0] OP_WAIT_LLR = 8'h05;
  localparam logic [7:0] OP_WAIT_RE = 8'h06;
  localparam logic [7:0] OP_IDLE = 8'h07;
  localparam logic [7:0] OP_RESET = 8'h08;
  localparam logic [7:0] OP_END = 8'h09;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  logic         re_valid = 1'b0;
  wire          re_ready;
  logic [95:0]  re_data = '0;
  logic         re_last = 1'b0;
  wire          llr_valid;
  wire  [127:0] llr_data;
  wire  [15:0]  llr_keep;
  wire          llr_last;
  wire  [15:0]  llr_user;
  logic         llr_credit = 1'b0;
  logic         sym_valid = 1'b0;
  logic [31:0]  sym_data = '0;
  wire          sym_ready;
  logic         beam_valid = 1'b0;
  logic [1:0]   beam_tag = '0;
  logic [2:0]   beam_index = '0;
  logic [33:0]  beam_state = '0;
  wire          trk_valid;
  wire  [1:0]   trk_tag;
  wire  [2:0]   trk_beam;
  wire  [63:0]  trk_data;
  wire          cpe_sum_valid;
  wire  [1:0]   cpe_sum_tag;
  wire  [191:0] cpe_sum;
  logic         cpe_corr_valid = 1'b0;
  logic [1:0]   cpe_corr_tag = '0;
  logic [31:0]  cpe_corr_phase = '0;
  logic         cfg_wr = 1'b0;
  logic [3:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  wire          cfg_stat_valid;
  wire  [1:0]   cfg_stat_addr;
  wire  [31:0]  cfg_stat_data;

  pdcch_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .re_valid       (re_valid),
    .re_ready       (re_ready),
    .re_data        (re_data),
    .re_last        (re_last),
    .llr_valid      (llr_valid),
    .llr_data       (llr_data),
    .llr_keep       (llr_keep),
    .llr_last       (llr_last),
    .llr_user       (llr_user),
    .llr_credit     (llr_credit),
    .sym_valid      (sym_valid),
    .sym_data       (sym_data),
    .sym_ready      (sym_ready),
    .beam_valid     (beam_valid),
    .beam_tag       (beam_tag),
    .beam_index     (beam_index),
    .beam_state     (beam_state),
    .trk_valid      (trk_valid),
    .trk_tag        (trk_tag),
    .trk_beam       (trk_beam),
    .trk_data       (trk_data),
    .cpe_sum_valid  (cpe_sum_valid),
    .cpe_sum_tag    (cpe_sum_tag),
    .cpe_sum        (cpe_sum),
    .cpe_corr_valid (cpe_corr_valid),
    .cpe_corr_tag   (cpe_corr_tag),
    .cpe_corr_phase (cpe_corr_phase),
    .cfg_wr         (cfg_wr),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_stat_valid (cfg_stat_valid),
    .cfg_stat_addr  (cfg_stat_addr),
    .cfg_stat_data  (cfg_stat_data)
  );

  // CLOCK
  real period_ns;

  initial begin
    period_ns = 0.678;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // CASE DATA
  // Each expected file lists its entries segment by segment, and an entry with the top bit set
  // opens the next segment, which starts at a reset.
  string        case_list;
  string        case_names [$];
  string        case_name;
  bit           case_done;
  logic [63:0]  ops_mem [OPS_DEPTH];
  logic [99:0]  re_mem [RE_DEPTH];
  logic [163:0] llr_mem [LLR_DEPTH];
  logic [227:0] cpe_mem [CPE_DEPTH];
  logic [71:0]  trk_mem [TRK_DEPTH];
  logic [35:0]  stat_mem [STAT_DEPTH];
  int           op_count;
  int           re_count;
  int           llr_count;
  int           cpe_count;
  int           trk_count;
  int           stat_count;

  // RUN STATE
  bit          finished;
  int          cycle;
  int          op_index;
  int          last_progress_cycle;
  int          segment_index;
  logic [1:0]  reset_seen;                 // rst_n at the last two rising edges, newest in bit 0
  logic [31:0] noise_state;                // drives the data inputs while they carry no transfer

  // STREAM POINTERS
  int          re_pointer;
  int          re_taken;
  int          re_gap;
  int          llr_pointer;
  int          llr_taken;
  int          cpe_pointer;
  int          trk_pointer;
  int          stat_pointer;
  bit          trk_running;
  int          checked_sums;
  int          checked_reports;
  int          checked_words;
  int          checked_beats;

  // REQUESTS FROM THE OPS
  logic [35:0] cfg_queue [$];
  logic [38:0] beam_queue [$];
  bit          sym_request;
  logic [31:0] sym_request_data;
  bit          sym_sent;

  // SPINE SIDE
  int          credit_due [$];
  int          credit_hold;
  logic [31:0] credit_state;
  int          outstanding;
  bit          correction_pending;
  int          correction_cycle;
  logic [1:0]  correction_tag;
  logic [31:0] correction_phase;
  int          corrections_sent;

  // NEXT INPUTS
  bit          re_next_valid;
  logic [95:0] re_next_data;
  bit          re_next_last;
  bit          llr_credit_next;
  bit          sym_next_valid;
  logic [31:0] sym_next_data;
  bit          beam_next_valid;
  logic [1:0]  beam_next_tag;
  logic [2:0]  beam_next_index;
  logic [33:0] beam_next_state;
  bit          corr_next_valid;
  logic [1:0]  corr_next_tag;
  logic [31:0] corr_next_phase;
  bit          cfg_next_wr;
  logic [3:0]  cfg_next_addr;
  logic [31:0] cfg_next_wdata;

  // HELPERS
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] noise_word();
    noise_state = xorshift(noise_state);
    return noise_state;
  endfunction

  task automatic fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL at %0.3f ns (clk cycle %0d) %s", $realtime, cycle, message);
      $fatal(1, "stopped at the first failure");
    end
  endtask

  // An entry past the file or past the current segment reads as the next segment's marker.
  function automatic bit re_available(input int index);
    return index <= re_count && !re_mem[index][98];
  endfunction

  function automatic bit llr_available(input int index);
    return index <= llr_count && !llr_mem[index][161];
  endfunction

  function automatic bit cpe_available(input int index);
    return index <= cpe_count && !cpe_mem[index][226];
  endfunction

  function automatic bit trk_available(input int index);
    return index <= trk_count && !trk_mem[index][69];
  endfunction

  function automatic bit stat_available(input int index);
    return index <= stat_count && !stat_mem[index][34];
  endfunction

  // SEGMENTS
  task automatic start_next_segment();
    while (re_available(re_pointer))
      re_pointer++;
    re_pointer++;
    while (llr_available(llr_pointer))
      llr_pointer++;
    llr_pointer++;
    while (cpe_available(cpe_pointer))
      cpe_pointer++;
    cpe_pointer++;
    while (trk_available(trk_pointer))
      trk_pointer++;
    trk_pointer++;
    while (stat_available(stat_pointer))
      stat_pointer++;
    stat_pointer++;
    if (re_pointer > re_count + 1 || llr_pointer > llr_count + 1 || cpe_pointer > cpe_count + 1 ||
        trk_pointer > trk_count + 1 || stat_pointer > stat_count + 1)
      fail($sformatf("RESET in segment %0d, but the case files hold no further segment", segment_index));
    re_taken = 0;
    re_gap = 0;
    llr_taken = 0;
    trk_running = 1'b0;
    cfg_queue.delete();
    beam_queue.delete();
    sym_request = 1'b0;
    credit_due.delete();
    outstanding = 0;
    correction_pending = 1'b0;
    corrections_sent = 0;
    segment_index++;
  endtask

  // LOADING
  task automatic split_case_list();
    int first;
    if (!$value$plusargs("case=%s", case_list))
      fail("no +case=NAME given");
    first = 0;
    for (int index = 0; index <= case_list.len(); index++) begin
      if (index == case_list.len() || case_list[index] == ",") begin
        if (index > first)
          case_names.push_back(case_list.substr(first, index - 1));
        first = index + 1;
      end
    end
    if (case_names.size() == 0)
      fail($sformatf("+case=%s names no case", case_list));
  endtask

  task automatic load_case();
    string folder;
    int    resets;
    int    markers;

    folder = {"tests/cases/", case_name, "/"};
    $readmemh({folder, "ops.hex"}, ops_mem);
    $readmemh({folder, "re.hex"}, re_mem);
    $readmemh({folder, "llr.hex"}, llr_mem);
    $readmemh({folder, "cpe.hex"}, cpe_mem);
    $readmemh({folder, "trk.hex"}, trk_mem);
    $readmemh({folder, "stat.hex"}, stat_mem);
    op_count = int'(ops_mem[0]);
    re_count = int'(re_mem[0]);
    llr_count = int'(llr_mem[0]);
    cpe_count = int'(cpe_mem[0]);
    trk_count = int'(trk_mem[0]);
    stat_count = int'(stat_mem[0]);
    if ($isunknown(ops_mem[0]) || op_count < 1 || op_count >= OPS_DEPTH)
      fail($sformatf("%sops.hex: bad entry count %h", folder, ops_mem[0]));
    if ($isunknown(re_mem[0]) || re_count < 1 || re_count >= RE_DEPTH)
      fail($sformatf("%sre.hex: bad entry count %h", folder, re_mem[0]));
    if ($isunknown(llr_mem[0]) || llr_count < 0 || llr_count >= LLR_DEPTH)
      fail($sformatf("%sllr.hex: bad entry count %h", folder, llr_mem[0]));
    if ($isunknown(cpe_mem[0]) || cpe_count < 0 || cpe_count >= CPE_DEPTH)
      fail($sformatf("%scpe.hex: bad entry count %h", folder, cpe_mem[0]));
    if ($isunknown(trk_mem[0]) || trk_count < 0 || trk_count >= TRK_DEPTH)
      fail($sformatf("%strk.hex: bad entry count %h", folder, trk_mem[0]));
    if ($isunknown(stat_mem[0]) || stat_count < 0 || stat_count >= STAT_DEPTH)
      fail($sformatf("%sstat.hex: bad entry count %h", folder, stat_mem[0]));

    resets = 0;
    for (int index = 1; index <= op_count; index++)
      if (ops_mem[index][63:56] == OP_RESET)
        resets++;
    markers = 0;
    for (int index = 1; index <= re_count; index++)
      markers += int'(re_mem[index][98]);
    if (markers != resets)
      fail($sformatf("%sre.hex opens %0d segments after the first, ops.hex has %0d RESET", folder, markers, resets));
    markers = 0;
    for (int index = 1; index <= llr_count; index++)
      markers += int'(llr_mem[index][161]);
    if (markers != resets)
      fail($sformatf("%sllr.hex opens %0d segments after the first, ops.hex has %0d RESET", folder, markers, resets));

    $display("case %s: %0d ops, %0d segments, %0d RE beats, %0d LLR beats", case_name, op_count, resets + 1,
             re_count - resets, llr_count - resets);
  endtask

  // OUTPUT CHECKS
  // Every slice output is a core register, and rst_n clears them all (interface specification, sections
  // Slice ports and Resets). The unit resets are registered from the pin, so the outputs clear at the second
  // rising edge that sees rst_n low and the readies at the first (microarchitecture note, section Core reset).
  task automatic check_reset_outputs();
    if (cycle <= 2)
      return;
    if (!reset_seen[0] && (re_ready !== 1'b0 || sym_ready !== 1'b0))
      fail($sformatf("ready high a cycle after rst_n was asserted: re_ready %b sym_ready %b", re_ready, sym_ready));
    if (!reset_seen[1]) begin
      if ({llr_valid, trk_valid, cpe_sum_valid, cfg_stat_valid} !== 4'b0000)
        fail($sformatf("valid high in reset: llr_valid %b trk_valid %b cpe_sum_valid %b cfg_stat_valid %b",
                       llr_valid, trk_valid, cpe_sum_valid, cfg_stat_valid));
      if ({llr_data, llr_keep, llr_last, llr_user} !== '0)
        fail($sformatf("LLR port not cleared by reset: data %h keep %h last %b user %h", llr_data, llr_keep,
                       llr_last, llr_user));
      if ({trk_tag, trk_beam, trk_data} !== '0)
        fail($sformatf("tracking port not cleared by reset: tag %0d beam %0d data %h", trk_tag, trk_beam, trk_data));
      if ({cpe_sum_tag, cpe_sum} !== '0)
        fail($sformatf("partial sum port not cleared by reset: tag %0d sums %h", cpe_sum_tag, cpe_sum));
      if ({cfg_stat_addr, cfg_stat_data} !== '0)
        fail($sformatf("status port not cleared by reset: addr %0d data %h", cfg_stat_addr, cfg_stat_data));
    end
    if (reset_seen == 2'b11 && $isunknown({re_ready, sym_ready, llr_valid, trk_valid, cpe_sum_valid, cfg_stat_valid}))
      fail($sformatf("unknown output: re_ready %b sym_ready %b llr_valid %b trk_valid %b cpe_sum_valid %b cfg_stat_valid %b",
                     re_ready, sym_ready, llr_valid, trk_valid, cpe_sum_valid, cfg_stat_valid));
    if (scan_out !== '0)
      fail($sformatf("scan_out %h outside scan", scan_out));
  endtask

  task automatic sample_re();
    logic [99:0] entry;
    if (rst_n && re_valid && re_ready) begin
      last_progress_cycle = cycle;
      re_pointer++;
      re_taken++;
      noise_state = xorshift(noise_state);
      if (noise_state[3:0] == 4'd0)
        re_gap = 1 + int'(noise_state[9:8]);
    end
    else if (re_gap > 0) begin
      re_gap--;
    end

    entry = re_mem[re_pointer];
    re_next_valid = re_gap == 0 && re_available(re_pointer);
    if (re_next_valid) begin
      re_next_data = entry[95:0];
      re_next_last = entry[96];
    end
    else begin
      re_next_data = {noise_word(), noise_word(), noise_word()};
      re_next_last = noise_state[7];
    end
  endtask

  task automatic sample_llr();
    logic [160:0] beat;
    logic [163:0] expected;
    if (!rst_n || !llr_valid)
      return;
    last_progress_cycle = cycle;
    beat = {llr_last, llr_user, llr_keep, llr_data};
    if (!llr_available(llr_pointer))
      fail($sformatf("LLR beat %0d of segment %0d: no beat expected, received data %h keep %h user %h last %b",
                     llr_taken, segment_index, beat[127:0], beat[143:128], beat[159:144], beat[160]));
    expected = llr_mem[llr_pointer];
    if (beat !== expected[160:0])
      fail($sformatf("LLR beat %0d of segment %0d: expected data %h keep %h user %h last %b, received data %h keep %h user %h last %b",
                     llr_taken, segment_index, expected[127:0], expected[143:128], expected[159:144], expected[160],
                     beat[127:0], beat[143:128], beat[159:144], beat[160]));
    llr_pointer++;
    llr_taken++;
    checked_beats++;
    outstanding++;
    if (outstanding > LLR_CREDITS)
      fail($sformatf("LLR beat %0d of segment %0d sent with %0d beats already unanswered by credits", llr_taken - 1,
                     segment_index, outstanding - 1));
    credit_due.push_back(cycle + CREDIT_LATENCY);
  endtask

  // The spine returns a credit for every beat, one a cycle at most, and now and then holds them
  // back to make the slice wait at an owned RB.
  task automatic plan_credit();
    credit_state = xorshift(credit_state);
    if (credit_hold > 0)
      credit_hold--;
    else if (credit_state[8:0] == 9'd0)
      credit_hold = 40 + int'(credit_state[23:16]);
    llr_credit_next = 1'b0;
    if (rst_n && credit_hold == 0 && credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      outstanding--;
      llr_credit_next = 1'b1;
    end
  endtask

  task automatic sample_cpe();
    logic [227:0] expected;
    if (!rst_n || !cpe_sum_valid)
      return;
    last_progress_cycle = cycle;
    if (!cpe_available(cpe_pointer))
      fail($sformatf("partial sums of segment %0d with tag %0d: none expected, received %h", segment_index,
                     cpe_sum_tag, cpe_sum));
    expected = cpe_mem[cpe_pointer];
    if (cpe_sum_tag !== expected[193:192])
      fail($sformatf("partial sums of segment %0d: expected tag %0d, received %0d", segment_index, expected[193:192],
                     cpe_sum_tag));
    for (int word = 0; word < 4; word++)
      if (cpe_sum[48*word +: 48] !== expected[48*word +: 48])
        fail($sformatf("partial sum of carrier %0d panel %0d, tag %0d: expected Q %h I %h, received Q %h I %h",
                       word / 2, word % 2, cpe_sum_tag, expected[48*word+24 +: 24], expected[48*word +: 24],
                       cpe_sum[48*word+24 +: 24], cpe_sum[48*word +: 24]));
    cpe_pointer++;
    checked_sums++;
    if (correction_pending)
      fail("partial sums arrived while the previous correction is still due");
    correction_pending = 1'b1;
    correction_cycle = cycle + CORRECTION_DELAY;
    correction_tag = expected[193:192];
    correction_phase = expected[225:194];
  endtask

  task automatic sample_trk();
    logic [71:0] expected;
    if (!rst_n || !trk_valid) begin
      if (trk_running)
        fail("tracking reports of a symbol stopped before beam 7");
      return;
    end
    last_progress_cycle = cycle;
    if (!trk_available(trk_pointer))
      fail($sformatf("tracking report of segment %0d, beam %0d: none expected, received %h", segment_index,
                     trk_beam, trk_data));
    expected = trk_mem[trk_pointer];
    if ({trk_tag, trk_beam, trk_data} !== expected[68:0])
      fail($sformatf("tracking report of segment %0d: expected tag %0d beam %0d data %h, received tag %0d beam %0d data %h",
                     segment_index, expected[68:67], expected[66:64], expected[63:0], trk_tag, trk_beam, trk_data));
    if (expected[66:64] != 3'd0 && !trk_running)
      fail($sformatf("tracking report of beam %0d without the report of the beam before it in the cycle before",
                     trk_beam));
    trk_running = (trk_beam != 3'd7);
    trk_pointer++;
    checked_reports++;
  endtask

  task automatic sample_stat();
    logic [35:0] expected;
    if (!rst_n || !cfg_stat_valid)
      return;
    last_progress_cycle = cycle;
    if (!stat_available(stat_pointer))
      fail($sformatf("status word of segment %0d: none expected, received addr %0d data %h", segment_index,
                     cfg_stat_addr, cfg_stat_data));
    expected = stat_mem[stat_pointer];
    if ({cfg_stat_addr, cfg_stat_data} !== expected[33:0])
      fail($sformatf("status word of segment %0d: expected addr %0d data %h, received addr %0d data %h", segment_index,
                     expected[33:32], expected[31:0], cfg_stat_addr, cfg_stat_data));
    stat_pointer++;
    checked_words++;
  endtask

  // Data inputs carry noise whenever their valid is low, because only a transfer defines them.
  task automatic plan_requests();
    logic [38:0] beam_entry;
    logic [35:0] cfg_entry;
    logic [31:0] noise;

    noise = noise_word();
    cfg_next_wr = 1'b0;
    cfg_next_addr = noise[3:0];
    cfg_next_wdata = noise_word();
    if (rst_n && cfg_queue.size() > 0) begin
      cfg_entry = cfg_queue.pop_front();
      cfg_next_wr = 1'b1;
      cfg_next_addr = cfg_entry[35:32];
      cfg_next_wdata = cfg_entry[31:0];
    end

    noise = noise_word();
    beam_next_valid = 1'b0;
    beam_next_tag = noise[1:0];
    beam_next_index = noise[4:2];
    beam_next_state = {noise[7:6], noise_word()};
    if (rst_n && beam_queue.size() > 0) begin
      beam_entry = beam_queue.pop_front();
      beam_next_valid = 1'b1;
      {beam_next_tag, beam_next_index, beam_next_state} = beam_entry;
    end

    sym_next_valid = 1'b0;
    sym_next_data = noise_word();
    if (rst_n && sym_request && sym_ready === 1'b1 && cfg_queue.size() == 0 && beam_queue.size() == 0) begin
      sym_next_valid = 1'b1;
      sym_next_data = sym_request_data;
      sym_request = 1'b0;
      sym_sent = 1'b1;
    end

    noise = noise_word();
    corr_next_valid = 1'b0;
    corr_next_tag = noise[1:0];
    corr_next_phase = noise_word();
    if (rst_n && correction_pending && cycle >= correction_cycle) begin
      corr_next_valid = 1'b1;
      corr_next_tag = correction_tag;
      corr_next_phase = correction_phase;
      correction_pending = 1'b0;
      corrections_sent++;
    end
  endtask

  task automatic watchdog();
    if (cycle - last_progress_cycle > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: nothing moved for %0d cycles, at op %0d (opcode %h), segment %0d, RE beats taken %0d, LLR beats %0d",
                     WATCHDOG_CYCLES, op_index, ops_mem[op_index][63:56], segment_index, re_taken, llr_taken));
    if (cycle > MAX_CYCLES)
      fail($sformatf("run longer than %0d cycles", MAX_CYCLES));
  endtask

  always @(posedge clk) begin
    cycle++;
    check_reset_outputs();
    reset_seen = {reset_seen[0], rst_n};
    sample_re();
    sample_llr();
    sample_cpe();
    sample_trk();
    sample_stat();
    plan_credit();
    plan_requests();
    watchdog();
  end

  always @(negedge clk) begin
    re_valid <= re_next_valid;
    re_data <= re_next_data;
    re_last <= re_next_last;
    llr_credit <= llr_credit_next;
    sym_valid <= sym_next_valid;
    sym_data <= sym_next_data;
    beam_valid <= beam_next_valid;
    beam_tag <= beam_next_tag;
    beam_index <= beam_next_index;
    beam_state <= beam_next_state;
    cpe_corr_valid <= corr_next_valid;
    cpe_corr_tag <= corr_next_tag;
    cpe_corr_phase <= corr_next_phase;
    cfg_wr <= cfg_next_wr;
    cfg_addr <= cfg_next_addr;
    cfg_wdata <= cfg_next_wdata;
  end

  // OPS
  task automatic wait_until_started();
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > WATCHDOG_CYCLES)
        fail("the slice has not started the last command");
    end while (sym_ready !== 1'b1);
  endtask

  // A command is sent once the slice shows no pending one. sym_ready is registered, so the bench
  // then waits until it has fallen before it looks at it again.
  task automatic send_command(input logic [31:0] command);
    @(negedge clk);
    sym_request_data = command;
    sym_sent = 1'b0;
    sym_request = 1'b1;
    while (!sym_sent)
      @(negedge clk);
    repeat (3) @(negedge clk);
  endtask

  // The units leave reset one edge after the pin, so a write queued by the next op reaches the pins in
  // the first cycle in which they run.
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    start_next_segment();
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic finish_case();
    while (re_available(re_pointer) || llr_available(llr_pointer) || cpe_available(cpe_pointer) ||
           trk_available(trk_pointer) || stat_available(stat_pointer))
      @(negedge clk);
    repeat (DRAIN_CYCLES) @(negedge clk);
    if (correction_pending)
      fail("a correction is still due at the end of the case");
    if (outstanding != 0)
      fail($sformatf("%0d credits still due at the end of the case", outstanding));
    $display("case %s: %0d LLR beats, %0d partial sums, %0d tracking reports and %0d status words checked",
             case_name, checked_beats, checked_sums, checked_reports, checked_words);
    $display("case %s: %0d clk cycles", case_name, cycle);
    case_done = 1'b1;
  endtask

  task automatic run_op();
    logic [63:0] entry;
    logic [7:0]  opcode;
    logic [7:0]  argument;
    logic [47:0] data;

    entry = ops_mem[op_index];
    opcode = entry[63:56];
    argument = entry[55:48];
    data = entry[47:0];
    last_progress_cycle = cycle;

    case (opcode)
      OP_CFG: cfg_queue.push_back({argument[3:0], data[31:0]});
      OP_SYM: send_command(data[31:0]);
      OP_BEAM: begin
        if (argument[2:0] == 3'd0)
          wait_until_started();
        beam_queue.push_back({argument[4:3], argument[2:0], data[33:0]});
      end
      OP_WAIT_CORR: begin
        while (corrections_sent < int'(data))
          @(negedge clk);
      end
      OP_WAIT_LLR: begin
        while (llr_taken < int'(data))
          @(negedge clk);
      end
      OP_WAIT_RE: begin
        while (re_taken < int'(data))
          @(negedge clk);
      end
      OP_IDLE: repeat (int'(data)) @(negedge clk);
      OP_RESET: core_reset(int'(data));
      OP_END: finish_case();
      default: fail($sformatf("op %0d: unknown opcode %h", op_index, opcode));
    endcase
  endtask

  // MAIN SEQUENCE
  task automatic clear_case_state();
    op_index = 0;
    last_progress_cycle = cycle;
    segment_index = 0;
    case_done = 1'b0;
    re_pointer = 1;
    re_taken = 0;
    re_gap = 0;
    llr_pointer = 1;
    llr_taken = 0;
    cpe_pointer = 1;
    trk_pointer = 1;
    stat_pointer = 1;
    trk_running = 1'b0;
    checked_sums = 0;
    checked_reports = 0;
    checked_words = 0;
    checked_beats = 0;
    cfg_queue.delete();
    beam_queue.delete();
    sym_request = 1'b0;
    sym_sent = 1'b0;
    credit_due.delete();
    credit_hold = 0;
    credit_state = 32'h2545_f491;
    outstanding = 0;
    correction_pending = 1'b0;
    corrections_sent = 0;
    noise_state = 32'h6a09_e667;
  endtask

  // The design's assertions wait for the power-on reset, because a random start leaves each unit's
  // state undefined until the reset has reached it.
  task automatic power_on_reset();
    $assertoff;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (POWER_ON_CYCLES) @(negedge clk);
    $asserton;
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  initial begin
    finished = 1'b0;
    cycle = 0;
    reset_seen = 2'b11;
    split_case_list();

    foreach (case_names[index]) begin
      case_name = case_names[index];
      clear_case_state();
      load_case();
      power_on_reset();
      for (op_index = 1; op_index <= op_count && !finished && !case_done; op_index++)
        run_op();
      if (!case_done)
        fail("ops.hex ends without END");
    end

    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  end

endmodule
