module no_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 0.678;
  localparam int RUN_CYCLES = 3000;            // clk cycles checked after the power-on release
  localparam int POLL_LIMIT = 200;
  localparam int APB_WAIT_LIMIT = 100;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_COMMIT = 12'h004;
  localparam logic [11:0] ADDR_LLR_SHIFT = 12'h010;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [3:0]   re_valid = '0;
  wire  [3:0]   re_ready;
  logic [95:0]  re_data = '0;
  logic [3:0]   re_last = '0;
  logic         beam_valid = 1'b0;
  wire          beam_ready;
  logic [31:0]  beam_data = '0;
  wire          llr_tvalid;
  logic         llr_tready = 1'b1;
  wire  [127:0] llr_tdata;
  wire  [15:0]  llr_tkeep;
  wire          llr_tlast;
  wire  [15:0]  llr_tuser;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [35:0]  scan_out;

  pdcch_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .re0_valid   (re_valid[0]),
    .re0_ready   (re_ready[0]),
    .re0_data    (re_data),
    .re0_last    (re_last[0]),
    .re1_valid   (re_valid[1]),
    .re1_ready   (re_ready[1]),
    .re1_data    (re_data),
    .re1_last    (re_last[1]),
    .re2_valid   (re_valid[2]),
    .re2_ready   (re_ready[2]),
    .re2_data    (re_data),
    .re2_last    (re_last[2]),
    .re3_valid   (re_valid[3]),
    .re3_ready   (re_ready[3]),
    .re3_data    (re_data),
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
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (36'd0),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // Rising edges of the two clocks never meet: clk rises on odd picoseconds, pclk on even ones.
  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #1.37;
    forever #5 pclk = ~pclk;
  end

  // CHECKS
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;
  int core_samples = 0;
  int apb_samples = 0;
  int unknown_samples = 0;
  bit sequence_done = 1'b0;

  task automatic judge(input string port, input string value, input bit unknown);
    if (unknown) begin
      if (unknown_samples == 0)
        $display("no_x_first_unknown %s %s at %0.3f ns", port, value, $realtime);
      unknown_samples++;
    end
  endtask

  always @(posedge clk) begin
    if (core_checking) begin
      core_samples++;
      judge("re0_ready", $sformatf("%b", re_ready[0]), $isunknown(re_ready[0]));
      judge("re1_ready", $sformatf("%b", re_ready[1]), $isunknown(re_ready[1]));
      judge("re2_ready", $sformatf("%b", re_ready[2]), $isunknown(re_ready[2]));
      judge("re3_ready", $sformatf("%b", re_ready[3]), $isunknown(re_ready[3]));
      judge("beam_ready", $sformatf("%b", beam_ready), $isunknown(beam_ready));
      judge("llr_tvalid", $sformatf("%b", llr_tvalid), $isunknown(llr_tvalid));
      judge("llr_tlast", $sformatf("%b", llr_tlast), $isunknown(llr_tlast));
      judge("llr_tkeep", $sformatf("%b", llr_tkeep), $isunknown(llr_tkeep));
    end
  end

  always @(posedge pclk) begin
    if (apb_checking) begin
      apb_samples++;
      judge("apb_pready", $sformatf("%b", apb_pready), $isunknown(apb_pready));
      judge("apb_pslverr", $sformatf("%b", apb_pslverr), $isunknown(apb_pslverr));
    end
  end

  // APB ACCESSES
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < APB_WAIT_LIMIT);
    read_data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic wait_configured();
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      apb_access(1'b0, ADDR_COMMIT, 32'h0, value);
      polls++;
    end while (value[1] !== 1'b1 && polls < POLL_LIMIT);
  endtask

  // SEQUENCE
  // Power-on reset of both domains, the automatic commit, one beam command and a commit, then each
  // domain's reset alone while the other runs. The RE and beam data stay at zero.
  logic [31:0] ignored;

  initial begin
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    apb_checking = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    core_checking = 1'b1;

    apb_access(1'b0, ADDR_ID, 32'h0, ignored);
    wait_configured();

    @(negedge clk);
    beam_valid = 1'b1;
    do @(posedge clk); while (beam_ready !== 1'b1);
    @(negedge clk);
    beam_valid = 1'b0;
    apb_access(1'b1, ADDR_LLR_SHIFT, 32'd13, ignored);
    apb_access(1'b1, ADDR_COMMIT, 32'd1, ignored);

    repeat (100) @(negedge clk);
    rst_n = 1'b0;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    wait_configured();

    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    apb_access(1'b0, ADDR_ID, 32'h0, ignored);
    sequence_done = 1'b1;
  end

  initial begin
    wait (core_checking);
    repeat (RUN_CYCLES) @(posedge clk);
    #0.1;
    $display("no_x_clk_samples %0d", core_samples);
    $display("no_x_pclk_samples %0d", apb_samples);
    $display("no_x_unknown_samples %0d", unknown_samples);
    $display("no_x_sequence_done %0d", sequence_done);
    if (unknown_samples != 0 || !sequence_done) begin
      $display("NO_X FAIL");
      $error("a control output was unknown, or the sequence did not finish");
    end
    else begin
      $display("NO_X PASS");
    end
    $finish;
  end

endmodule
