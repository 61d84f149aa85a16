module pdcch_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int OPS_DEPTH = 4096;
  localparam int RE_DEPTH = 65536;          // entries per slice file
  localparam int LLR_DEPTH = 16384;         // entries per carrier file
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int MAX_CYCLES = 2000000;
  localparam int POLL_LIMIT = 2000;
  localparam int APB_WAIT_LIMIT = 1000;
  localparam int DRAIN_CYCLES = 300;
  localparam int RESET_SETTLE_EDGES = 3;    // edges before outputs are judged
  localparam int APB_RELEASE_EDGES = 2;     // pclk edges of the presetn synchronizer

  // OPCODES
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_COMMIT = 8'h03;
  localparam logic [7:0] OP_BEAM = 8'h04;
  localparam logic [7:0] OP_BEAM_EMPTY = 8'h05;
  localparam logic [7:0] OP_WAIT_LLR = 8'h06;
  localparam logic [7:0] OP_IDLE = 8'h07;
  localparam logic [7:0] OP_RE_HOLD = 8'h08;
  localparam logic [7:0] OP_RE_RELEASE = 8'h09;
  localparam logic [7:0] OP_CORE_RESET = 8'h0A;
  localparam logic [7:0] OP_APB_RESET = 8'h0B;
  localparam logic [7:0] OP_TREADY_LOW = 8'h0C;
  localparam logic [7:0] OP_SEGMENT = 8'h0D;
  localparam logic [7:0] OP_COMMIT_NOWAIT = 8'h0E;
  localparam logic [7:0] OP_BEAM_NOWAIT = 8'h0F;
  localparam logic [7:0] OP_END = 8'h10;
  localparam logic [7:0] OP_CLOCK = 8'h11;

  // REGISTERS
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_COMMIT = 12'h004;
  localparam logic [31:0] ID_VALUE = 32'h5044_4343;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [3:0]   re_valid = '0;
  wire  [3:0]   re_ready;
  logic [95:0]  re_data [4];
  logic [3:0]   re_last = '0;
  logic         beam_valid = 1'b0;
  wire          beam_ready;
  logic [31:0]  beam_data;
  wire          llr_tvalid;
  logic         llr_tready = 1'b1;
  wire  [127:0] llr_tdata;
  wire  [15:0]  llr_tkeep;
  wire          llr_tlast;
  wire  [15:0]  llr_tuser;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic [11:0]  apb_paddr;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [35:0]  scan_in = '0;
  wire  [35:0]  scan_out;

  pdcch_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .re0_valid   (re_valid[0]),
    .re0_ready   (re_ready[0]),
    .re0_data    (re_data[0]),
    .re0_last    (re_last[0]),
    .re1_valid   (re_valid[1]),
    .re1_ready   (re_ready[1]),
    .re1_data    (re_data[1]),
    .re1_last    (re_last[1]),
    .re2_valid   (re_valid[2]),
    .re2_ready   (re_ready[2]),
    .re2_data    (re_data[2]),
    .re2_last    (re_last[2]),
    .re3_valid   (re_valid[3]),
    .re3_ready   (re_ready[3]),
    .re3_data    (re_data[3]),
    .re3_last    (re_last[3]),
    .beam_valid  (beam_valid),
    .beam_ready  (beam_ready),
    .beam_data   (beam_data),
    .llr_tvalid  (llr_tvalid),
    .llr_tready  (llr_tready),
    .llr_tdata   (llr_tdata),
    .llr_tkeep   (llr_tkeep),
    .llr_tlast   (llr_tlast),
    .llr_tuser   (llr_tuser),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // FUNCTIONAL MODE
  // The functional SDC takes the scan flops' SI inputs out of setup, which holds because a scan flop takes SI
  // only while scan_en is high; every run of this bench is functional.
  a_functional_mode: assert property (@(posedge clk) scan_en == 1'b0 && test_mode == 1'b0)
    else $error("scan_en or test_mode high in a functional run");

  // CLOCKS
  real period_ns;
  real run_period_ns;                     // the run's own clk period, restored after a CLOCK op

  initial begin
    run_period_ns = 0.678;
    void'($value$plusargs("period_ns=%f", run_period_ns));
    period_ns = run_period_ns;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The pclk edges fall on even picoseconds and the clk rising edges on odd
  // ones at 678 ps, so the two domains of the bench never act in one step.
  initial begin
    #1.37;
    forever #5 pclk = ~pclk;
  end

  // CASE DATA
  string        case_list;
  string        case_names [$];
  string        case_name;
  bit           case_done;
  logic [63:0]  ops_mem [OPS_DEPTH];
  logic [99:0]  re_mem [4*RE_DEPTH];
  logic [163:0] llr_mem [8*LLR_DEPTH];
  int           op_count;
  int           re_count [4];
  int           llr_count [8];
  bit           pressure;
  bit           workload;

  // RUN STATE
  bit          finished;
  int          cycle;
  int          pclk_cycle;
  int          op_index;
  int          ops_progress;
  int          ops_progress_seen;
  int          last_progress_cycle;
  int          segment_index;
  int          segments_to_skip;

  // CORE RESET TRACKING
  bit          core_blocked;              // readies and llr_tvalid must stay low
  realtime     core_release_time;
  int          core_release_edges;

  // RE SOURCES
  int          re_pointer [4];
  int          re_segment_first [4];
  int          re_shown [4];
  bit          re_hold [4];
  int          re_gap [4];
  logic [3:0]  re_next_valid = '0;
  logic [95:0] re_next_data [4];
  logic [3:0]  re_next_last;
  logic [31:0] re_random [4];
  int          burst_starts;
  int          burst_cycle_third;
  int          burst_cycle_last;

  // BEAM COMMANDS
  bit          beam_request_valid;
  logic [31:0] beam_request_data;
  bit          beam_next_valid = 1'b0;
  logic [31:0] beam_next_data;
  int          beam_presented_op;

  // LLR SINK
  int          llr_pointer [8];
  int          llr_segment_first [8];
  int          llr_segment_end [8];
  int          llr_expected_regs [8];
  int          llr_done_regs [8];
  int          segment_beats;
  bit          llr_pending;
  int          llr_last_cycle;
  logic [160:0] llr_pending_beat;
  int          tready_hold;
  int          pressure_hold;
  bit          tready_next = 1'b1;
  logic [31:0] tready_random;

  // REG ASSEMBLY
  bit          reg_open [8];
  logic [9:0]  reg_key [8];
  logic [17:0] reg_filled [8];
  logic [7:0]  reg_llr [8][18];
  logic [7:0]  reg_expected_llr [8][18];

  // OPS RANDOM
  logic [31:0] ops_random;

  // HELPERS
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic string where_now();
    return $sformatf("at %0.3f ns (clk cycle %0d)", $realtime, cycle);
  endfunction

  task automatic fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s %s", where_now(), message);
      $fatal(1, "stopped at the first failure");
    end
  endtask

  function automatic logic [99:0] re_entry(input int slice, input int index);
    if (index < 0 || index >= RE_DEPTH) return '0;
    return re_mem[slice*RE_DEPTH + index];
  endfunction

  function automatic logic [163:0] llr_entry(input int carrier, input int index);
    if (index < 0 || index >= LLR_DEPTH) return '0;
    return llr_mem[carrier*LLR_DEPTH + index];
  endfunction

  function automatic bit re_sendable(input int slice, input int index);
    logic [99:0] entry;
    if (index > re_count[slice]) return 1'b0;
    entry = re_entry(slice, index);
    if (entry[99]) return 1'b0;
    if (entry[98] && index != re_segment_first[slice]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit apb_mapped(input logic [11:0] address);
    if (address[1:0] != 2'b00) return 1'b0;
    if (address <= 12'h018) return 1'b1;
    if (address >= 12'h100 && address <= 12'h19C) return 1'b1;
    if (address >= 12'h200 && address <= 12'h23C) return 1'b1;
    return 1'b0;
  endfunction

  // SEGMENTS
  task automatic llr_find_segment_end(input int carrier);
    int           index;
    logic [163:0] entry;
    index = llr_segment_first[carrier];
    llr_expected_regs[carrier] = 0;
    while (index <= llr_count[carrier]) begin
      entry = llr_entry(carrier, index);
      if (entry[161])
        break;
      if (entry[157])
        llr_expected_regs[carrier]++;
      index++;
    end
    llr_segment_end[carrier] = index;
  endtask

  task automatic start_next_segment();
    int          index;
    logic [99:0] entry;
    for (int slice = 0; slice < 4; slice++) begin
      index = re_segment_first[slice] + 1;
      while (index <= re_count[slice]) begin
        entry = re_entry(slice, index);
        if (entry[99] || entry[98])
          break;
        index++;
      end
      re_segment_first[slice] = index;
      re_pointer[slice] = index;
      re_gap[slice] = 0;
    end
    for (int carrier = 0; carrier < 8; carrier++) begin
      llr_segment_first[carrier] = llr_segment_end[carrier] + 1;
      llr_pointer[carrier] = llr_segment_first[carrier];
      llr_find_segment_end(carrier);
      llr_done_regs[carrier] = 0;
      reg_open[carrier] = 1'b0;
    end
    segment_beats = 0;
    segment_index++;
  endtask

  // LOADING
  // A run may name several cases, separated by commas, which run one after the other from a power-on reset.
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
    int           segment_ops;
    int           starts;
    int           markers;
    logic [99:0]  re_word;
    logic [163:0] llr_word;

    folder = {"tests/cases/", case_name, "/"};
    pressure = (case_name == "pressure");
    workload = (case_name == "workload");

    $readmemh({folder, "ops.hex"}, ops_mem);
    op_count = int'(ops_mem[0]);
    if ($isunknown(ops_mem[0]) || op_count < 1 || op_count >= OPS_DEPTH)
      fail($sformatf("%sops.hex: bad entry count %h", folder, ops_mem[0]));

    segment_ops = 0;
    for (int index = 1; index <= op_count; index++)
      if (ops_mem[index][63:56] == OP_SEGMENT)
        segment_ops++;

    for (int slice = 0; slice < 4; slice++) begin
      $readmemh($sformatf("%sre%0d.hex", folder, slice), re_mem, slice*RE_DEPTH);
      re_count[slice] = int'(re_mem[slice*RE_DEPTH]);
      if ($isunknown(re_mem[slice*RE_DEPTH]) || re_count[slice] < 1 || re_count[slice] >= RE_DEPTH)
        fail($sformatf("%sre%0d.hex: bad entry count %h", folder, slice, re_mem[slice*RE_DEPTH]));
      starts = 0;
      for (int index = 2; index <= re_count[slice]; index++) begin
        re_word = re_entry(slice, index);
        if (re_word[99] || re_word[98])
          starts++;
      end
      if (starts != segment_ops)
        fail($sformatf("%sre%0d.hex holds %0d segments, ops.hex starts %0d", folder, slice, starts + 1,
                       segment_ops + 1));
    end

    for (int carrier = 0; carrier < 8; carrier++) begin
      $readmemh($sformatf("%sllr%0d.hex", folder, carrier), llr_mem, carrier*LLR_DEPTH);
      llr_count[carrier] = int'(llr_mem[carrier*LLR_DEPTH]);
      if ($isunknown(llr_mem[carrier*LLR_DEPTH]) || llr_count[carrier] < 0 || llr_count[carrier] >= LLR_DEPTH)
        fail($sformatf("%sllr%0d.hex: bad entry count %h", folder, carrier, llr_mem[carrier*LLR_DEPTH]));
      markers = 0;
      for (int index = 1; index <= llr_count[carrier]; index++) begin
        llr_word = llr_entry(carrier, index);
        if (llr_word[161])
          markers++;
      end
      if (markers != segment_ops)
        fail($sformatf("%sllr%0d.hex holds %0d segment markers, ops.hex has %0d SEGMENT", folder, carrier,
                       markers, segment_ops));
    end

    for (int slice = 0; slice < 4; slice++) begin
      re_segment_first[slice] = 1;
      re_pointer[slice] = 1;
    end
    for (int carrier = 0; carrier < 8; carrier++) begin
      llr_segment_first[carrier] = 1;
      llr_pointer[carrier] = 1;
      llr_find_segment_end(carrier);
    end

    $display("case %s: %0d ops, %0d segments, RE entries %0d %0d %0d %0d", case_name, op_count, segment_ops + 1,
             re_count[0], re_count[1], re_count[2], re_count[3]);
  endtask

  // CORE DOMAIN SAMPLING
  task automatic check_core_ports();
    if (cycle <= RESET_SETTLE_EDGES)
      return;
    if (!rst_n) begin
      if (re_ready !== 4'b0000 || beam_ready !== 1'b0)
        fail($sformatf("ready high while rst_n is asserted: re_ready %b beam_ready %b", re_ready, beam_ready));
      if (llr_tvalid !== 1'b0)
        fail($sformatf("llr_tvalid %b while rst_n is asserted", llr_tvalid));
      return;
    end
    if ($isunknown({re_ready, beam_ready, llr_tvalid}))
      fail($sformatf("unknown output: re_ready %b beam_ready %b llr_tvalid %b", re_ready, beam_ready, llr_tvalid));
    if (core_blocked && (re_ready != 4'b0000 || beam_ready))
      fail($sformatf("ready high %0d pclk edges after the core reset, before the automatic commit can have passed: re_ready %b beam_ready %b",
                     core_release_edges, re_ready, beam_ready));
    if (core_blocked && llr_tvalid)
      fail($sformatf("llr_tvalid high %0d pclk edges after the core reset, before any command can have been taken",
                     core_release_edges));
  endtask

  task automatic sample_beam();
    if (beam_valid && beam_ready) begin
      beam_request_valid = 1'b0;
      last_progress_cycle = cycle;
    end
    beam_next_valid = beam_request_valid;
    beam_next_data = beam_request_data;
  endtask

  task automatic sample_re();
    logic [99:0] entry;
    for (int slice = 0; slice < 4; slice++) begin
      if (re_valid[slice] && re_ready[slice]) begin
        last_progress_cycle = cycle;
        if (re_pointer[slice] == re_shown[slice])
          re_pointer[slice]++;
        entry = re_entry(slice, re_shown[slice]);
        if (slice == 0 && entry[97]) begin
          if (burst_starts == 2)
            burst_cycle_third = cycle;
          burst_cycle_last = cycle;
          burst_starts++;
        end
        if (pressure) begin
          re_random[slice] = xorshift(re_random[slice]);
          if (re_random[slice][3:0] == 4'd0)
            re_gap[slice] = 1 + int'(re_random[slice][9:8]);
        end
      end
      else if (re_gap[slice] > 0) begin
        re_gap[slice]--;
      end

      entry = re_entry(slice, re_pointer[slice]);
      if (re_gap[slice] == 0 && re_sendable(slice, re_pointer[slice]) && !(re_hold[slice] && entry[97])) begin
        re_shown[slice] = re_pointer[slice];
        re_next_valid[slice] = 1'b1;
        re_next_data[slice] = entry[95:0];
        re_next_last[slice] = entry[96];
      end
      else begin
        re_shown[slice] = 0;
        re_next_valid[slice] = 1'b0;
        re_next_data[slice] = '0;
        re_next_last[slice] = 1'b0;
      end
    end
  endtask

  task automatic place_llrs(input int carrier, input logic [160:0] beat, input logic [160:0] expected);
    logic [15:0] keep;
    logic [15:0] user;
    logic [9:0]  key;
    int          slot;

    keep = beat[143:128];
    user = beat[159:144];
    key = user[12:3];
    if (!user[13]) begin
      if (reg_open[carrier])
        fail($sformatf("carrier %0d: REG %0d of CORESET %0d starts before REG %0d of CORESET %0d has its second beat",
                       carrier, key[9:2], key[1:0], reg_key[carrier][9:2], reg_key[carrier][1:0]));
      reg_open[carrier] = 1'b1;
      reg_key[carrier] = key;
      reg_filled[carrier] = '0;
    end
    else if (!reg_open[carrier] || reg_key[carrier] != key) begin
      fail($sformatf("carrier %0d: second beat of REG %0d of CORESET %0d without its first beat", carrier, key[9:2],
                     key[1:0]));
    end

    for (int lane = 0; lane < 16; lane++) begin
      if (keep[lane]) begin
        slot = user[13] ? 16 + lane : lane;
        if (slot >= 18)
          fail($sformatf("carrier %0d REG %0d: kept byte %0d places LLR %0d beyond the 18 of a REG", carrier,
                         key[9:2], lane, slot));
        if (reg_filled[carrier][slot])
          fail($sformatf("carrier %0d REG %0d: LLR %0d placed twice", carrier, key[9:2], slot));
        reg_filled[carrier][slot] = 1'b1;
        reg_llr[carrier][slot] = beat[8*lane +: 8];
      end
      if (expected[128 + lane]) begin
        slot = expected[157] ? 16 + lane : lane;
        if (slot < 18)
          reg_expected_llr[carrier][slot] = expected[8*lane +: 8];
      end
    end

    if (user[13]) begin
      if (reg_filled[carrier] != '1)
        fail($sformatf("carrier %0d REG %0d of CORESET %0d closed with LLRs %b", carrier, key[9:2], key[1:0],
                       reg_filled[carrier]));
      for (int index = 0; index < 18; index++)
        if (reg_llr[carrier][index] !== reg_expected_llr[carrier][index])
          fail($sformatf("carrier %0d REG %0d of CORESET %0d: LLR %0d expected %h, received %h", carrier, key[9:2],
                         key[1:0], index, reg_expected_llr[carrier][index], reg_llr[carrier][index]));
      reg_open[carrier] = 1'b0;
      llr_done_regs[carrier]++;
    end
  endtask

  task automatic take_llr_beat(input logic [160:0] beat);
    int          carrier;
    int          number;
    logic [163:0] expected;

    if ($isunknown(beat[159:144]))
      fail($sformatf("llr_tuser unknown: %h", beat[159:144]));
    carrier = int'(beat[146:144]);
    number = llr_pointer[carrier] - llr_segment_first[carrier];
    if (llr_pointer[carrier] >= llr_segment_end[carrier])
      fail($sformatf("carrier %0d beat %0d of segment %0d: no beat expected, received tdata %h tkeep %h tuser %h tlast %b",
                     carrier, number, segment_index, beat[127:0], beat[143:128], beat[159:144], beat[160]));
    expected = llr_entry(carrier, llr_pointer[carrier]);
    if (beat !== expected[160:0])
      fail($sformatf("carrier %0d beat %0d of segment %0d: expected tdata %h tkeep %h tuser %h tlast %b, received tdata %h tkeep %h tuser %h tlast %b",
                     carrier, number, segment_index, expected[127:0], expected[143:128], expected[159:144], expected[160],
                     beat[127:0], beat[143:128], beat[159:144], beat[160]));
    place_llrs(carrier, beat, expected[160:0]);
    llr_pointer[carrier]++;
    segment_beats++;
  endtask

  task automatic sample_llr();
    logic [160:0] beat;
    beat = {llr_tlast, llr_tuser, llr_tkeep, llr_tdata};
    if (!rst_n || core_blocked) begin
      llr_pending = 1'b0;
      return;
    end
    if (cycle <= RESET_SETTLE_EDGES)
      return;
    if (llr_pending && (!llr_tvalid || beat !== llr_pending_beat))
      fail($sformatf("LLR beat changed before llr_tready: held tvalid 1 tuser %h tdata %h, now tvalid %b tuser %h tdata %h",
                     llr_pending_beat[159:144], llr_pending_beat[127:0], llr_tvalid, beat[159:144], beat[127:0]));
    if (llr_tvalid && llr_tready) begin
      last_progress_cycle = cycle;
      llr_last_cycle = cycle;
      take_llr_beat(beat);
      llr_pending = 1'b0;
    end
    else begin
      llr_pending = llr_tvalid;
      llr_pending_beat = beat;
    end
  endtask

  task automatic plan_tready();
    if (tready_hold > 0) begin
      tready_hold--;
      last_progress_cycle = cycle;
    end
    if (pressure) begin
      tready_random = xorshift(tready_random);
      if (pressure_hold > 0)
        pressure_hold--;
      else if (tready_random[9:0] == 10'd0)
        pressure_hold = 32 + int'(tready_random[23:16]);
    end
    tready_next = (tready_hold == 0) && (pressure_hold == 0);
  endtask

  task automatic watchdog();
    if (ops_progress != ops_progress_seen) begin
      ops_progress_seen = ops_progress;
      last_progress_cycle = cycle;
    end
    if (cycle - last_progress_cycle > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: no transfer and no step for %0d cycles, at op %0d (opcode %h), LLR beats %0d in segment %0d, RE entries next %0d %0d %0d %0d",
                     WATCHDOG_CYCLES, op_index, ops_mem[op_index][63:56], segment_beats, segment_index,
                     re_pointer[0], re_pointer[1], re_pointer[2], re_pointer[3]));
    if (cycle > MAX_CYCLES)
      fail($sformatf("run longer than %0d cycles", MAX_CYCLES));
  endtask

  always @(posedge clk) begin
    cycle++;
    check_core_ports();
    sample_beam();
    sample_re();
    sample_llr();
    plan_tready();
    watchdog();
  end

  // CORE DOMAIN DRIVING
  always @(negedge clk) begin
    re_valid <= re_next_valid;
    re_last <= re_next_last;
    for (int slice = 0; slice < 4; slice++)
      re_data[slice] <= re_next_data[slice];
    beam_valid <= beam_next_valid;
    beam_data <= beam_next_data;
    llr_tready <= tready_next;
  end

  // APB DOMAIN SAMPLING
  int apb_release_edges;

  always @(posedge pclk) begin
    pclk_cycle++;
    if (pclk_cycle > RESET_SETTLE_EDGES && !presetn && apb_pready !== 1'b0)
      fail($sformatf("apb_pready %b while presetn is asserted", apb_pready));
    apb_release_edges = presetn ? apb_release_edges + 1 : 0;
    if (pclk_cycle > RESET_SETTLE_EDGES && apb_release_edges > 0 && apb_release_edges <= APB_RELEASE_EDGES &&
        apb_pready !== 1'b0)
      fail($sformatf("apb_pready %b at pclk edge %0d after presetn rose, before its synchronizer can have released",
                     apb_pready, apb_release_edges));
    if (core_blocked && rst_n && $realtime > core_release_time) begin
      core_release_edges++;
      if (core_release_edges >= 2)
        core_blocked = 1'b0;
    end
  end

  // APB TRANSFERS
  realtime apb_idle_time;                 // when the last transfer left the bus

  // A transfer that follows another in the same time step goes straight into
  // its setup phase, as AMBA 3 APB allows, so the bus sees no idle cycle.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, input bit aligned);
    int waits;
    if (!aligned && $realtime != apb_idle_time)
      @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if ($isunknown(apb_pready))
        fail($sformatf("apb_pready unknown during the access to 0x%03h", address));
      if (apb_pready)
        break;
      waits++;
      if (waits > APB_WAIT_LIMIT)
        fail($sformatf("APB access to 0x%03h not answered after %0d pclk cycles", address, APB_WAIT_LIMIT));
    end
    read_data = apb_prdata;
    if (apb_pslverr !== !apb_mapped(address))
      fail($sformatf("apb_pslverr %b on the access to 0x%03h", apb_pslverr, address));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_idle_time = $realtime;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    apb_access(1'b1, address, value, ignored, 1'b0);
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input bit aligned);
    logic [31:0] value;
    apb_access(1'b0, address, 32'h0, value, aligned);
    if (value !== expected)
      fail($sformatf("read of 0x%03h: expected %08h, received %08h", address, expected, value));
  endtask

  task automatic poll_commit(input int bit_index, input logic level, input bit aligned);
    logic [31:0] value;
    int          polls;
    polls = 0;
    apb_access(1'b0, ADDR_COMMIT, 32'h0, value, aligned);
    while (value[bit_index] !== level) begin
      polls++;
      if (polls > POLL_LIMIT)
        fail($sformatf("COMMIT bit %0d still %b after %0d reads", bit_index, value[bit_index], POLL_LIMIT));
      apb_access(1'b0, ADDR_COMMIT, 32'h0, value, 1'b0);
    end
  endtask

  // OPS
  function automatic int beam_after_reset(input int from);
    for (int index = from + 1; index <= op_count; index++) begin
      case (ops_mem[index][63:56])
        OP_SEGMENT, OP_IDLE: ;
        OP_BEAM, OP_BEAM_NOWAIT: return index;
        default: return 0;
      endcase
    end
    return 0;
  endfunction

  task automatic late_beam();
    if (pressure) begin
      ops_random = xorshift(ops_random);
      repeat (int'(ops_random[7:0])) @(negedge clk);
    end
  endtask

  task automatic send_beam(input logic [31:0] command);
    @(negedge clk);
    while (beam_request_valid)
      @(negedge clk);
    beam_request_data = command;
    beam_request_valid = 1'b1;
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_blocked = 1'b1;
    core_release_edges = 0;
    start_next_segment();
    segments_to_skip++;
  endtask

  // Readies and llr_tvalid are checked low from the assertion until the
  // automatic commit has had two pclk edges to cross, which no design can beat.
  task automatic core_reset(input int cycles);
    int  lookahead;
    bit  placeholder;

    // A command is held on beam_valid through the reset. It is the next
    // segment's first command when nothing else comes before it, and
    // otherwise a placeholder that is withdrawn before the release.
    lookahead = beam_after_reset(op_index);
    placeholder = (lookahead == 0);

    // SHORTER THAN A PERIOD
    // The pulse starts at a falling edge and ends a quarter period later, so no rising edge sees rst_n low. Its
    // command goes up a cycle ahead, so that it reaches beam_valid as the reset asserts.
    if (cycles == 0) begin
      @(negedge clk);
      if (!placeholder) begin
        beam_request_data = ops_mem[lookahead][31:0];
        beam_request_valid = 1'b1;
        beam_presented_op = lookahead;
      end
      @(negedge clk);
      assert_core_reset();
      #(period_ns / 4.0);
      rst_n = 1'b1;
      core_release_time = $realtime;
      poll_commit(1, 1'b1, 1'b0);
      return;
    end

    @(negedge clk);
    assert_core_reset();
    beam_request_data = placeholder ? 32'h0 : ops_mem[lookahead][31:0];
    beam_request_valid = 1'b1;
    beam_presented_op = lookahead;

    repeat (cycles - 1) @(negedge clk);
    if (placeholder)
      beam_request_valid = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    core_release_time = $realtime;

    poll_commit(1, 1'b1, 1'b0);
  endtask

  // A commit request written just before rises on the next pclk edge, so a
  // nonzero request_clocks asserts presetn while the core may be taking it.
  task automatic apb_reset(input int cycles, input int request_clocks, input bit access_next);
    logic [7:0] next_opcode;

    if (request_clocks == 0) begin
      @(negedge pclk);
    end
    else begin
      @(posedge pclk);
      repeat (request_clocks) @(posedge clk);
      @(negedge clk);
    end
    presetn = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_ID;
    for (int count = 0; count < cycles; count++) begin
      @(negedge pclk);
      apb_penable = 1'b1;
    end
    presetn = 1'b1;

    if (!access_next) begin
      apb_check(ADDR_ID, ID_VALUE, 1'b1);
      return;
    end
    next_opcode = op_index < op_count ? ops_mem[op_index + 1][63:56] : 8'h00;
    if (next_opcode != OP_WRITE && next_opcode != OP_READ)
      fail($sformatf("op %0d: APB_RESET hands the bus to op %0d, which is no APB access (opcode %h)", op_index,
                     op_index + 1, next_opcode));
    apb_idle_time = $realtime;
  endtask

  task automatic finish_case();
    while (1) begin
      bit complete;
      complete = 1'b1;
      for (int carrier = 0; carrier < 8; carrier++)
        if (llr_pointer[carrier] < llr_segment_end[carrier])
          complete = 1'b0;
      if (complete)
        break;
      @(negedge clk);
    end

    while (cycle - llr_last_cycle < DRAIN_CYCLES) begin
      @(negedge clk);
      ops_progress++;
    end

    for (int carrier = 0; carrier < 8; carrier++) begin
      if (reg_open[carrier])
        fail($sformatf("carrier %0d: REG %0d has no second beat at the end", carrier, reg_key[carrier][9:2]));
      if (llr_done_regs[carrier] != llr_expected_regs[carrier])
        fail($sformatf("carrier %0d: %0d REGs complete, %0d expected", carrier, llr_done_regs[carrier],
                       llr_expected_regs[carrier]));
    end
    for (int slice = 0; slice < 4; slice++)
      if (re_sendable(slice, re_pointer[slice]))
        fail($sformatf("slice %0d: RE entry %0d and on never accepted", slice, re_pointer[slice]));

    if (workload) begin
      if (burst_starts < 4)
        fail($sformatf("workload: only %0d bursts on re0", burst_starts));
      $display("FIGURE symbol_cycles %0d",
               (burst_cycle_last - burst_cycle_third + (burst_starts - 3) / 2) / (burst_starts - 3));
      $display("FIGURE lanes %0d", pdcch_pkg::LANES);
    end
    $display("case %s: %0d clk cycles", case_name, cycle);
    case_done = 1'b1;
  endtask

  task automatic run_op();
    logic [63:0] entry;
    logic [7:0]  opcode;
    logic [7:0]  argument;
    logic [11:0] address;
    logic [31:0] data;

    entry = ops_mem[op_index];
    opcode = entry[63:56];
    argument = entry[55:48];
    address = entry[43:32];
    data = entry[31:0];

    case (opcode)
      OP_WRITE: apb_write(address, data);
      OP_READ: apb_check(address, data, 1'b0);
      OP_COMMIT: begin
        apb_write(ADDR_COMMIT, 32'h1);
        poll_commit(0, 1'b0, 1'b0);
      end
      OP_COMMIT_NOWAIT: apb_write(ADDR_COMMIT, 32'h1);
      OP_BEAM, OP_BEAM_NOWAIT: begin
        if (beam_presented_op == op_index) begin
          beam_presented_op = 0;
        end
        else begin
          late_beam();
          send_beam(data);
        end
        if (opcode == OP_BEAM) begin
          @(negedge clk);
          while (beam_request_valid)
            @(negedge clk);
        end
      end
      OP_BEAM_EMPTY: begin
        do
          @(posedge clk);
        while (beam_ready !== 1'b1);
        @(negedge clk);
      end
      OP_WAIT_LLR: begin
        @(negedge clk);
        while (segment_beats < int'(data))
          @(negedge clk);
      end
      OP_IDLE: begin
        for (int count = 0; count < int'(data); count++) begin
          @(negedge clk);
          ops_progress++;
        end
      end
      OP_RE_HOLD, OP_RE_RELEASE: begin
        if (argument > 3)
          fail($sformatf("op %0d: slice %0d out of range", op_index, argument));
        @(negedge clk);
        re_hold[argument[1:0]] = (opcode == OP_RE_HOLD);
      end
      OP_CORE_RESET: core_reset(int'(data));
      OP_APB_RESET: apb_reset(int'(data), int'(argument[6:0]), argument[7]);
      OP_TREADY_LOW: begin
        @(negedge clk);
        if (int'(data) > tready_hold)
          tready_hold = int'(data);
      end
      OP_SEGMENT: begin
        @(negedge clk);
        if (segments_to_skip > 0)
          segments_to_skip--;
        else
          start_next_segment();
      end
      OP_CLOCK: begin
        @(negedge clk);
        period_ns = (data == 0) ? run_period_ns : real'(data) / 1000.0;
      end
      OP_END: finish_case();
      default: fail($sformatf("op %0d: unknown opcode %h", op_index, opcode));
    endcase
  endtask

  // MAIN SEQUENCE
  task automatic clear_case_state();
    period_ns = run_period_ns;
    op_index = 0;
    ops_progress = 0;
    ops_progress_seen = 0;
    last_progress_cycle = cycle;
    segment_index = 0;
    segments_to_skip = 0;
    core_release_time = 0.0;
    core_release_edges = 0;
    burst_starts = 0;
    burst_cycle_third = 0;
    burst_cycle_last = 0;
    beam_request_valid = 1'b0;
    beam_request_data = '0;
    beam_next_valid = 1'b0;
    beam_next_data = '0;
    beam_presented_op = 0;
    segment_beats = 0;
    llr_pending = 1'b0;
    llr_pending_beat = '0;
    llr_last_cycle = cycle;
    apb_idle_time = -1.0;
    case_done = 1'b0;
    tready_hold = 0;
    pressure_hold = 0;
    tready_next = 1'b1;
    re_next_valid = '0;
    re_next_last = '0;
    for (int slice = 0; slice < 4; slice++) begin
      re_pointer[slice] = 1;
      re_segment_first[slice] = 1;
      re_shown[slice] = 0;
      re_hold[slice] = 1'b0;
      re_gap[slice] = 0;
      re_next_data[slice] = '0;
      re_random[slice] = 32'h1234_5677 + 32'(slice) * 32'h0101_0101;
      re_count[slice] = 0;
    end
    for (int carrier = 0; carrier < 8; carrier++) begin
      llr_pointer[carrier] = 1;
      llr_segment_first[carrier] = 1;
      llr_segment_end[carrier] = 1;
      llr_expected_regs[carrier] = 0;
      llr_done_regs[carrier] = 0;
      llr_count[carrier] = 0;
      reg_open[carrier] = 1'b0;
      reg_key[carrier] = '0;
      reg_filled[carrier] = '0;
    end
    tready_random = 32'h9e37_79b9;
    ops_random = 32'h7f4a_7c15;

    rst_n = 1'b1;
    presetn = 1'b1;
    re_valid = '0;
    re_last = '0;
    for (int slice = 0; slice < 4; slice++)
      re_data[slice] = '0;
    beam_valid = 1'b0;
    beam_data = '0;
    llr_tready = 1'b1;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  endtask

  // The design's assertions wait for the power-on reset, because a random start leaves each unit's state
  // undefined until the reset pipeline has reached it.
  task automatic power_on_reset();
    $assertoff;
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    core_blocked = 1'b1;
    core_release_edges = 0;
    repeat (4) @(negedge clk);
    beam_request_data = 32'h0;
    beam_request_valid = 1'b1;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    apb_check(ADDR_ID, ID_VALUE, 1'b1);
    @(negedge clk);
    beam_request_valid = 1'b0;
    @(negedge clk);
    $asserton;
    rst_n = 1'b1;
    core_release_time = $realtime;
    poll_commit(1, 1'b1, 1'b0);
  endtask

  initial begin
    finished = 1'b0;
    cycle = 0;
    pclk_cycle = 0;
    apb_release_edges = 0;
    split_case_list();

    foreach (case_names[index]) begin
      case_name = case_names[index];
      clear_case_state();
      load_case();
      power_on_reset();
      for (op_index = 1; op_index <= op_count && !finished && !case_done; op_index++) begin
        run_op();
        ops_progress++;
      end
      if (!case_done)
        fail("ops.hex ends without END");
    end

    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  end

endmodule
