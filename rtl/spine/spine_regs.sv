// Registers of the block: APB slave, configuration commit and status, across pclk and clk.
module spine_regs
    import pdcch_pkg::*;
(
    input  logic                clk,
    input  logic                commit_reset_n,    // core, spine stage
    input  logic                status_reset_n,    // core, spine stage, a copy of its own
    input  logic                pclk,
    input  logic                apb_reset_n,       // synchronized presetn
    input  logic                scan_en,

    // APB3
    input  logic [11:0]         apb_paddr,
    input  logic                apb_psel,
    input  logic                apb_penable,
    input  logic                apb_pwrite,
    input  logic [31:0]         apb_pwdata,
    output logic [31:0]         apb_prdata,
    output logic                apb_pready,
    output logic                apb_pslverr,

    // Symbol command unit
    input  logic                slices_idle,
    input  logic                forwarding,
    output logic                broadcast_busy,
    output logic                commit_done,
    output logic                configured,
    output logic [15:0]         shadow_timeout,
    output logic [15:0]         shadow_gain,
    output logic [7:0][13:0]    shadow_symbols,

    // Configuration writes towards the slice repeaters
    output logic                cfg_wr,
    output logic [3:0]          cfg_addr,
    output logic [3:0][31:0]    cfg_wdata,

    // Status sources
    input  logic [3:0]          stat_valid,
    input  logic [3:0][1:0]     stat_addr,
    input  logic [3:0][31:0]    stat_data,
    input  logic                release_valid,
    input  logic [7:0]          release_missing,
    input  logic [7:0][15:0]    beam_theta,
    input  logic [7:0][15:0]    beam_tau,
    input  logic [7:0][15:0]    beam_nu,
    input  logic [7:0][1:0]     beam_cls
);

    // DELAYED CONFIGURATION CLEAR
    // The configuration registers clear on the fourth pclk edge after presetn asserts, while the commit
    // request falls at once. pready stays low until that clear has ended too.
    logic [2:0] clear_pipe_n;
    logic       apb_live;

    always_ff @(posedge pclk) begin
        clear_pipe_n <= {clear_pipe_n[1:0], apb_reset_n};
    end

    assign apb_live = apb_reset_n & (&clear_pipe_n);

    // APB SLAVE
    logic [31:0] read_data;
    logic        read_error;
    logic        write;

    spine_regs_apb u_apb (
        .pclk       (pclk),
        .reset_n    (apb_reset_n),
        .live       (apb_live),
        .psel       (apb_psel),
        .penable    (apb_penable),
        .pwrite     (apb_pwrite),
        .prdata     (apb_prdata),
        .pready     (apb_pready),
        .pslverr    (apb_pslverr),
        .read_data  (read_data),
        .read_error (read_error),
        .write      (write)
    );

    // REGISTER BANK
    logic                 commit_request;
    logic                 commit_ack;
    logic                 commit_armed;
    carrier_setup_t [7:0] setup;
    logic [15:0]          cpe_timeout;
    logic [4:0]           llr_shift;
    logic [15:0]          loop_gain;
    logic                 status_request;
    logic                 status_ack;
    logic [3:0]           snap_mismatch;
    logic [7:0]           snap_timeout;
    logic [31:0]          snap_symbols;
    logic [7:0][23:0]     snap_noise;
    logic [7:0][15:0]     snap_theta;
    logic [7:0][15:0]     snap_tau;
    logic [7:0][15:0]     snap_nu;
    logic [7:0][1:0]      snap_cls;

    spine_regs_bank u_bank (
        .pclk            (pclk),
        .reset_n         (apb_reset_n),
        .config_reset_n  (clear_pipe_n[2]),
        .scan_en         (scan_en),
        .paddr           (apb_paddr),
        .pwdata          (apb_pwdata),
        .write           (write),
        .read_data       (read_data),
        .read_error      (read_error),
        .commit_request  (commit_request),
        .commit_ack      (commit_ack),
        .commit_armed    (commit_armed),
        .core_configured (configured),
        .setup           (setup),
        .cpe_timeout     (cpe_timeout),
        .llr_shift       (llr_shift),
        .loop_gain       (loop_gain),
        .status_request  (status_request),
        .status_ack      (status_ack),
        .snap_mismatch   (snap_mismatch),
        .snap_timeout    (snap_timeout),
        .snap_symbols    (snap_symbols),
        .snap_noise      (snap_noise),
        .snap_theta      (snap_theta),
        .snap_tau        (snap_tau),
        .snap_nu         (snap_nu),
        .snap_cls        (snap_cls)
    );

    // COMMIT, CORE SIDE
    spine_regs_commit u_commit (
        .clk            (clk),
        .reset_n        (commit_reset_n),
        .scan_en        (scan_en),
        .commit_request (commit_request),
        .commit_ack     (commit_ack),
        .commit_armed   (commit_armed),
        .setup          (setup),
        .cpe_timeout    (cpe_timeout),
        .llr_shift      (llr_shift),
        .loop_gain      (loop_gain),
        .slices_idle    (slices_idle),
        .forwarding     (forwarding),
        .broadcast_busy (broadcast_busy),
        .commit_done    (commit_done),
        .configured     (configured),
        .cfg_wr         (cfg_wr),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .shadow_timeout (shadow_timeout),
        .shadow_gain    (shadow_gain),
        .shadow_symbols (shadow_symbols)
    );

    // STATUS, CORE SIDE
    spine_regs_status u_status (
        .clk             (clk),
        .reset_n         (status_reset_n),
        .scan_en         (scan_en),
        .stat_valid      (stat_valid),
        .stat_addr       (stat_addr),
        .stat_data       (stat_data),
        .release_valid   (release_valid),
        .release_missing (release_missing),
        .beam_theta      (beam_theta),
        .beam_tau        (beam_tau),
        .beam_nu         (beam_nu),
        .beam_cls        (beam_cls),
        .status_request  (status_request),
        .status_ack      (status_ack),
        .snap_mismatch   (snap_mismatch),
        .snap_timeout    (snap_timeout),
        .snap_symbols    (snap_symbols),
        .snap_noise      (snap_noise),
        .snap_theta      (snap_theta),
        .snap_tau        (snap_tau),
        .snap_nu         (snap_nu),
        .snap_cls        (snap_cls)
    );

endmodule
