// Release 1.1 logic added to the routed 1.0 top: the configuration check, its STATUS bits and the read-back changes.
module spine_regs_eco (
    input  logic                  pclk,
    input  logic                  reset_n,              // synchronized presetn
    input  logic [2:0]            clear_pipe_qn,
    input  logic                  captured_qn,
    input  logic                  psel,
    input  logic                  penable,
    input  logic                  pwrite,
    input  logic [11:0]           paddr,
    input  logic [23:16]          pwdata,
    input  logic [1:0]            commit_state_qn,
    input  logic                  pending_qn,
    input  logic                  ack_seen_qn,
    input  logic                  armed_seen_qn,
    input  logic                  configured_seen_qn,
    input  logic [7:0][4:0]       carrier_qn,           // groups, enable
    input  logic [7:0][2:0][14:0] coreset_qn,           // first, duration, groups, start, enable

    // Next state of the 1.0 read-back registers, before and after the change
    input  logic [8:0]            prdata_d,             // bits 0 and 23:16
    input  logic                  pslverr_d,
    output logic [8:0]            prdata_d_new,
    output logic                  pslverr_d_new
);

    // APB ACCESS
    logic live;
    logic pready;
    logic taking;
    logic write;
    logic in_general;
    logic read_status;
    logic read_version;
    logic write_status;

    assign live = reset_n & ~|clear_pipe_qn;
    assign pready = ~captured_qn & live;
    assign taking = psel & ~(penable & pready);
    assign write = psel & penable & pready & pwrite;
    assign in_general = paddr[1:0] == 2'b00 && paddr[11:5] == 7'h00;
    assign read_status = in_general && paddr[4:2] == 3'd2;
    assign read_version = in_general && paddr[4:2] == 3'd7;
    assign write_status = write && read_status;

    // CONFIGURATION CHECK
    logic raise;
    logic [7:0] config_bad;

    assign raise = &commit_state_qn && (~pending_qn || configured_seen_qn) && ~armed_seen_qn && ack_seen_qn;

    function automatic logic ranges_meet(input logic [3:0] a_first, input logic [3:0] a_count,
                                         input logic [3:0] b_first, input logic [3:0] b_count);
        return {1'b0, a_first} < {1'b0, b_first} + {1'b0, b_count}
            && {1'b0, b_first} < {1'b0, a_first} + {1'b0, a_count};
    endfunction

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            logic [4:0] carrier;
            logic [2:0][14:0] coreset;
            logic [2:0] on;
            logic bad;

            carrier = ~carrier_qn[c];
            coreset = ~coreset_qn[c];
            bad = 1'b0;
            for (int j = 0; j < 3; j++) begin
                on[j] = carrier[0] && carrier[4:1] != 4'd0 && carrier[4:1] <= 4'd11 && coreset[j][0]
                     && coreset[j][10:9] != 2'd0;
                if (on[j] && ({1'b0, coreset[j][4:1]} + {1'b0, coreset[j][8:5]} > {1'b0, carrier[4:1]}
                              || {1'b0, coreset[j][14:11]} + {3'b000, coreset[j][10:9]} > 5'd14)) begin
                    bad = 1'b1;
                end
            end
            for (int j = 0; j < 2; j++) begin
                for (int k = j + 1; k < 3; k++) begin
                    if (on[j] && on[k] && coreset[j][8:5] != 4'd0 && coreset[k][8:5] != 4'd0
                        && ranges_meet(coreset[j][4:1], coreset[j][8:5], coreset[k][4:1], coreset[k][8:5])
                        && ranges_meet(coreset[j][14:11], {2'b00, coreset[j][10:9]},
                                       coreset[k][14:11], {2'b00, coreset[k][10:9]})) begin
                        bad = 1'b1;
                    end
                end
            end
            config_bad[c] = bad;
        end
    end

    // STATUS BITS
    logic       check_q;
    logic [7:0] config_error_q;

    always_ff @(posedge pclk) begin
        if (!reset_n) begin
            check_q <= 1'b0;
            config_error_q <= '0;
        end else begin
            check_q <= raise;
            config_error_q <= (config_error_q & ~(write_status ? pwdata : 8'h00)) | (check_q ? config_bad : 8'h00);
        end
    end

    // READ-BACK
    // The 1.0 read mux gives zero for STATUS 23:16 and for 0x01C, with an error at 0x01C. The new values are
    // ORed into the read registers' next state where they take read data, and the error is masked there.
    logic taking_live;

    assign taking_live = reset_n & taking;
    assign prdata_d_new[0] = prdata_d[0] | (taking_live & read_version);
    assign prdata_d_new[1] = prdata_d[1] | (taking_live & (read_version | (read_status & config_error_q[0])));
    for (genvar b = 1; b < 8; b++) begin : g_status_read
        assign prdata_d_new[b + 1] = prdata_d[b + 1] | (taking_live & read_status & config_error_q[b]);
    end
    assign pslverr_d_new = pslverr_d & ~(taking_live & read_version);

endmodule
