// Boracay-PDCCH top level: four slices around the spine.
module pdcch_top
    import pdcch_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,

    // RE input, slice 0
    input  logic         re0_valid,
    output logic         re0_ready,
    input  logic [95:0]  re0_data,
    input  logic         re0_last,

    // RE input, slice 1
    input  logic         re1_valid,
    output logic         re1_ready,
    input  logic [95:0]  re1_data,
    input  logic         re1_last,

    // RE input, slice 2
    input  logic         re2_valid,
    output logic         re2_ready,
    input  logic [95:0]  re2_data,
    input  logic         re2_last,

    // RE input, slice 3
    input  logic         re3_valid,
    output logic         re3_ready,
    input  logic [95:0]  re3_data,
    input  logic         re3_last,

    // Beam command
    input  logic         beam_valid,
    output logic         beam_ready,
    input  logic [31:0]  beam_data,

    // LLR output
    output logic         llr_tvalid,
    input  logic         llr_tready,
    output logic [127:0] llr_tdata,
    output logic [15:0]  llr_tkeep,
    output logic         llr_tlast,
    output logic [15:0]  llr_tuser,

    // APB3
    input  logic         pclk,
    input  logic         presetn,
    input  logic [11:0]  apb_paddr,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    // Test
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [35:0]  scan_in,
    output logic [35:0]  scan_out
);

    // SLICE BOUNDARY
    logic [3:0]         slice_rst_n;
    logic [3:0]         re_valid;
    logic [3:0]         re_ready;
    logic [3:0][95:0]   re_data;
    logic [3:0]         re_last;
    logic [3:0]         slice_re_valid;
    logic [3:0]         slice_re_ready;
    logic [3:0][95:0]   slice_re_data;
    logic [3:0]         slice_re_last;
    logic [3:0]         slice_llr_valid;
    logic [3:0][127:0]  slice_llr_data;
    logic [3:0][15:0]   slice_llr_keep;
    logic [3:0]         slice_llr_last;
    logic [3:0][15:0]   slice_llr_user;
    logic [3:0]         slice_llr_credit;
    logic [3:0]         slice_sym_valid;
    sym_cmd_t [3:0]     slice_sym_data;
    logic [3:0]         slice_sym_ready;
    logic [3:0]         slice_beam_valid;
    logic [3:0][1:0]    slice_beam_tag;
    logic [3:0][2:0]    slice_beam_index;
    beam_state_t [3:0]  slice_beam_state;
    logic [3:0]         slice_trk_valid;
    logic [3:0][1:0]    slice_trk_tag;
    logic [3:0][2:0]    slice_trk_beam;
    logic [3:0][63:0]   slice_trk_data;
    logic [3:0]         slice_cpe_sum_valid;
    logic [3:0][1:0]    slice_cpe_sum_tag;
    logic [3:0][191:0]  slice_cpe_sum;
    logic [3:0]         slice_cpe_corr_valid;
    logic [3:0][1:0]    slice_cpe_corr_tag;
    logic [3:0][31:0]   slice_cpe_corr_phase;
    logic [3:0]         slice_cfg_wr;
    logic [3:0][3:0]    slice_cfg_addr;
    logic [3:0][31:0]   slice_cfg_wdata;
    logic [3:0]         slice_cfg_stat_valid;
    logic [3:0][1:0]    slice_cfg_stat_addr;
    logic [3:0][31:0]   slice_cfg_stat_data;

    // RE PORTS
    assign re_valid = {re3_valid, re2_valid, re1_valid, re0_valid};
    assign re_data = {re3_data, re2_data, re1_data, re0_data};
    assign re_last = {re3_last, re2_last, re1_last, re0_last};
    assign re0_ready = re_ready[0];
    assign re1_ready = re_ready[1];
    assign re2_ready = re_ready[2];
    assign re3_ready = re_ready[3];

    // SPINE
    pdcch_spine u_spine (
        .clk                  (clk),
        .rst_n                (rst_n),
        .pclk                 (pclk),
        .presetn              (presetn),
        .scan_en              (scan_en),
        .test_mode            (test_mode),
        .scan_in              (scan_in[35:32]),
        .scan_out             (scan_out[35:32]),
        .re_valid             (re_valid),
        .re_ready             (re_ready),
        .re_data              (re_data),
        .re_last              (re_last),
        .beam_valid           (beam_valid),
        .beam_ready           (beam_ready),
        .beam_data            (beam_data),
        .llr_tvalid           (llr_tvalid),
        .llr_tready           (llr_tready),
        .llr_tdata            (llr_tdata),
        .llr_tkeep            (llr_tkeep),
        .llr_tlast            (llr_tlast),
        .llr_tuser            (llr_tuser),
        .apb_paddr            (apb_paddr),
        .apb_psel             (apb_psel),
        .apb_penable          (apb_penable),
        .apb_pwrite           (apb_pwrite),
        .apb_pwdata           (apb_pwdata),
        .apb_prdata           (apb_prdata),
        .apb_pready           (apb_pready),
        .apb_pslverr          (apb_pslverr),
        .slice_rst_n          (slice_rst_n),
        .slice_re_valid       (slice_re_valid),
        .slice_re_ready       (slice_re_ready),
        .slice_re_data        (slice_re_data),
        .slice_re_last        (slice_re_last),
        .slice_llr_valid      (slice_llr_valid),
        .slice_llr_data       (slice_llr_data),
        .slice_llr_keep       (slice_llr_keep),
        .slice_llr_last       (slice_llr_last),
        .slice_llr_user       (slice_llr_user),
        .slice_llr_credit     (slice_llr_credit),
        .slice_sym_valid      (slice_sym_valid),
        .slice_sym_data       (slice_sym_data),
        .slice_sym_ready      (slice_sym_ready),
        .slice_beam_valid     (slice_beam_valid),
        .slice_beam_tag       (slice_beam_tag),
        .slice_beam_index     (slice_beam_index),
        .slice_beam_state     (slice_beam_state),
        .slice_trk_valid      (slice_trk_valid),
        .slice_trk_tag        (slice_trk_tag),
        .slice_trk_beam       (slice_trk_beam),
        .slice_trk_data       (slice_trk_data),
        .slice_cpe_sum_valid  (slice_cpe_sum_valid),
        .slice_cpe_sum_tag    (slice_cpe_sum_tag),
        .slice_cpe_sum        (slice_cpe_sum),
        .slice_cpe_corr_valid (slice_cpe_corr_valid),
        .slice_cpe_corr_tag   (slice_cpe_corr_tag),
        .slice_cpe_corr_phase (slice_cpe_corr_phase),
        .slice_cfg_wr         (slice_cfg_wr),
        .slice_cfg_addr       (slice_cfg_addr),
        .slice_cfg_wdata      (slice_cfg_wdata),
        .slice_cfg_stat_valid (slice_cfg_stat_valid),
        .slice_cfg_stat_addr  (slice_cfg_stat_addr),
        .slice_cfg_stat_data  (slice_cfg_stat_data)
    );

    // SLICE 0, NW
    pdcch_slice u_slice0 (
        .clk            (clk),
        .rst_n          (slice_rst_n[0]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[7:0]),
        .scan_out       (scan_out[7:0]),
        .re_valid       (slice_re_valid[0]),
        .re_ready       (slice_re_ready[0]),
        .re_data        (slice_re_data[0]),
        .re_last        (slice_re_last[0]),
        .llr_valid      (slice_llr_valid[0]),
        .llr_data       (slice_llr_data[0]),
        .llr_keep       (slice_llr_keep[0]),
        .llr_last       (slice_llr_last[0]),
        .llr_user       (slice_llr_user[0]),
        .llr_credit     (slice_llr_credit[0]),
        .sym_valid      (slice_sym_valid[0]),
        .sym_data       (slice_sym_data[0]),
        .sym_ready      (slice_sym_ready[0]),
        .beam_valid     (slice_beam_valid[0]),
        .beam_tag       (slice_beam_tag[0]),
        .beam_index     (slice_beam_index[0]),
        .beam_state     (slice_beam_state[0]),
        .trk_valid      (slice_trk_valid[0]),
        .trk_tag        (slice_trk_tag[0]),
        .trk_beam       (slice_trk_beam[0]),
        .trk_data       (slice_trk_data[0]),
        .cpe_sum_valid  (slice_cpe_sum_valid[0]),
        .cpe_sum_tag    (slice_cpe_sum_tag[0]),
        .cpe_sum        (slice_cpe_sum[0]),
        .cpe_corr_valid (slice_cpe_corr_valid[0]),
        .cpe_corr_tag   (slice_cpe_corr_tag[0]),
        .cpe_corr_phase (slice_cpe_corr_phase[0]),
        .cfg_wr         (slice_cfg_wr[0]),
        .cfg_addr       (slice_cfg_addr[0]),
        .cfg_wdata      (slice_cfg_wdata[0]),
        .cfg_stat_valid (slice_cfg_stat_valid[0]),
        .cfg_stat_addr  (slice_cfg_stat_addr[0]),
        .cfg_stat_data  (slice_cfg_stat_data[0])
    );

    // SLICE 1, NE
    pdcch_slice u_slice1 (
        .clk            (clk),
        .rst_n          (slice_rst_n[1]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[15:8]),
        .scan_out       (scan_out[15:8]),
        .re_valid       (slice_re_valid[1]),
        .re_ready       (slice_re_ready[1]),
        .re_data        (slice_re_data[1]),
        .re_last        (slice_re_last[1]),
        .llr_valid      (slice_llr_valid[1]),
        .llr_data       (slice_llr_data[1]),
        .llr_keep       (slice_llr_keep[1]),
        .llr_last       (slice_llr_last[1]),
        .llr_user       (slice_llr_user[1]),
        .llr_credit     (slice_llr_credit[1]),
        .sym_valid      (slice_sym_valid[1]),
        .sym_data       (slice_sym_data[1]),
        .sym_ready      (slice_sym_ready[1]),
        .beam_valid     (slice_beam_valid[1]),
        .beam_tag       (slice_beam_tag[1]),
        .beam_index     (slice_beam_index[1]),
        .beam_state     (slice_beam_state[1]),
        .trk_valid      (slice_trk_valid[1]),
        .trk_tag        (slice_trk_tag[1]),
        .trk_beam       (slice_trk_beam[1]),
        .trk_data       (slice_trk_data[1]),
        .cpe_sum_valid  (slice_cpe_sum_valid[1]),
        .cpe_sum_tag    (slice_cpe_sum_tag[1]),
        .cpe_sum        (slice_cpe_sum[1]),
        .cpe_corr_valid (slice_cpe_corr_valid[1]),
        .cpe_corr_tag   (slice_cpe_corr_tag[1]),
        .cpe_corr_phase (slice_cpe_corr_phase[1]),
        .cfg_wr         (slice_cfg_wr[1]),
        .cfg_addr       (slice_cfg_addr[1]),
        .cfg_wdata      (slice_cfg_wdata[1]),
        .cfg_stat_valid (slice_cfg_stat_valid[1]),
        .cfg_stat_addr  (slice_cfg_stat_addr[1]),
        .cfg_stat_data  (slice_cfg_stat_data[1])
    );

    // SLICE 2, SW
    pdcch_slice u_slice2 (
        .clk            (clk),
        .rst_n          (slice_rst_n[2]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[23:16]),
        .scan_out       (scan_out[23:16]),
        .re_valid       (slice_re_valid[2]),
        .re_ready       (slice_re_ready[2]),
        .re_data        (slice_re_data[2]),
        .re_last        (slice_re_last[2]),
        .llr_valid      (slice_llr_valid[2]),
        .llr_data       (slice_llr_data[2]),
        .llr_keep       (slice_llr_keep[2]),
        .llr_last       (slice_llr_last[2]),
        .llr_user       (slice_llr_user[2]),
        .llr_credit     (slice_llr_credit[2]),
        .sym_valid      (slice_sym_valid[2]),
        .sym_data       (slice_sym_data[2]),
        .sym_ready      (slice_sym_ready[2]),
        .beam_valid     (slice_beam_valid[2]),
        .beam_tag       (slice_beam_tag[2]),
        .beam_index     (slice_beam_index[2]),
        .beam_state     (slice_beam_state[2]),
        .trk_valid      (slice_trk_valid[2]),
        .trk_tag        (slice_trk_tag[2]),
        .trk_beam       (slice_trk_beam[2]),
        .trk_data       (slice_trk_data[2]),
        .cpe_sum_valid  (slice_cpe_sum_valid[2]),
        .cpe_sum_tag    (slice_cpe_sum_tag[2]),
        .cpe_sum        (slice_cpe_sum[2]),
        .cpe_corr_valid (slice_cpe_corr_valid[2]),
        .cpe_corr_tag   (slice_cpe_corr_tag[2]),
        .cpe_corr_phase (slice_cpe_corr_phase[2]),
        .cfg_wr         (slice_cfg_wr[2]),
        .cfg_addr       (slice_cfg_addr[2]),
        .cfg_wdata      (slice_cfg_wdata[2]),
        .cfg_stat_valid (slice_cfg_stat_valid[2]),
        .cfg_stat_addr  (slice_cfg_stat_addr[2]),
        .cfg_stat_data  (slice_cfg_stat_data[2])
    );

    // SLICE 3, SE
    pdcch_slice u_slice3 (
        .clk            (clk),
        .rst_n          (slice_rst_n[3]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[31:24]),
        .scan_out       (scan_out[31:24]),
        .re_valid       (slice_re_valid[3]),
        .re_ready       (slice_re_ready[3]),
        .re_data        (slice_re_data[3]),
        .re_last        (slice_re_last[3]),
        .llr_valid      (slice_llr_valid[3]),
        .llr_data       (slice_llr_data[3]),
        .llr_keep       (slice_llr_keep[3]),
        .llr_last       (slice_llr_last[3]),
        .llr_user       (slice_llr_user[3]),
        .llr_credit     (slice_llr_credit[3]),
        .sym_valid      (slice_sym_valid[3]),
        .sym_data       (slice_sym_data[3]),
        .sym_ready      (slice_sym_ready[3]),
        .beam_valid     (slice_beam_valid[3]),
        .beam_tag       (slice_beam_tag[3]),
        .beam_index     (slice_beam_index[3]),
        .beam_state     (slice_beam_state[3]),
        .trk_valid      (slice_trk_valid[3]),
        .trk_tag        (slice_trk_tag[3]),
        .trk_beam       (slice_trk_beam[3]),
        .trk_data       (slice_trk_data[3]),
        .cpe_sum_valid  (slice_cpe_sum_valid[3]),
        .cpe_sum_tag    (slice_cpe_sum_tag[3]),
        .cpe_sum        (slice_cpe_sum[3]),
        .cpe_corr_valid (slice_cpe_corr_valid[3]),
        .cpe_corr_tag   (slice_cpe_corr_tag[3]),
        .cpe_corr_phase (slice_cpe_corr_phase[3]),
        .cfg_wr         (slice_cfg_wr[3]),
        .cfg_addr       (slice_cfg_addr[3]),
        .cfg_wdata      (slice_cfg_wdata[3]),
        .cfg_stat_valid (slice_cfg_stat_valid[3]),
        .cfg_stat_addr  (slice_cfg_stat_addr[3]),
        .cfg_stat_data  (slice_cfg_stat_data[3])
    );

endmodule
