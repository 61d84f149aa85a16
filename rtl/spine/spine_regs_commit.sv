// Core side of the configuration commit: capture, broadcast to the slices and the spine's shadow copy.
module spine_regs_commit
    import pdcch_pkg::*;
(
    input  logic                  clk,
    input  logic                  reset_n,
    input  logic                  scan_en,

    // Crossing from the pclk side
    input  logic                  commit_request,   // pclk domain
    output logic                  commit_ack,
    output logic                  commit_armed,
    input  carrier_setup_t [7:0]  setup,            // pclk domain, held while the request is high
    input  logic [15:0]           cpe_timeout,
    input  logic [4:0]            llr_shift,
    input  logic [15:0]           loop_gain,

    // Broadcast window
    input  logic                  slices_idle,
    input  logic                  forwarding,
    output logic                  broadcast_busy,
    output logic                  commit_done,
    output logic                  configured,

    // Configuration writes towards the slices
    output logic                  cfg_wr,
    output logic [3:0]            cfg_addr,
    output logic [3:0][31:0]      cfg_wdata,

    // Shadow copy for the spine
    output logic [15:0]           shadow_timeout,
    output logic [15:0]           shadow_gain,
    output logic [7:0][13:0]      shadow_symbols    // carrier c active in symbol l
);

    typedef enum logic [1:0] {
        IDLE,
        HELD,
        BROADCAST,
        ACKNOWLEDGE
    } state_t;

    state_t     state_q;
    logic [3:0] count_q;
    logic       request_seen;
    logic       low_seen_q;
    logic       armed_q;
    logic       ack_q;
    logic       configured_q;
    logic       done_q;
    logic       take;
    logic       start;
    logic       last;

    sync_2ff u_request_sync (
        .clk (clk),
        .d   (commit_request),
        .q   (request_seen)
    );

    // HANDSHAKE
    // Only a rising request is taken: after a core reset, and after each commit, the request must be seen
    // low first. low_seen_q also marks a request that fell while its commit was held or broadcast.
    assign take = state_q == IDLE && request_seen && low_seen_q;
    assign start = state_q == HELD && request_seen && slices_idle && !forwarding;
    assign last = state_q == BROADCAST && count_q == 4'd8;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            state_q <= IDLE;
            count_q <= '0;
            low_seen_q <= 1'b0;
            armed_q <= 1'b0;
            ack_q <= 1'b0;
            configured_q <= 1'b0;
            done_q <= 1'b0;
        end else begin
            low_seen_q <= !request_seen || (low_seen_q && !take);
            armed_q <= armed_q || !request_seen;
            done_q <= last;
            if (last) begin
                configured_q <= 1'b1;
            end
            case (state_q)
                IDLE: begin
                    if (take) begin
                        state_q <= HELD;
                    end
                end
                HELD: begin
                    // A commit whose broadcast has not started is dropped when its request falls.
                    if (!request_seen) begin
                        state_q <= IDLE;
                    end else if (start) begin
                        state_q <= BROADCAST;
                        count_q <= '0;
                    end
                end
                BROADCAST: begin
                    count_q <= count_q + 4'd1;
                    if (last) begin
                        // A broadcast always completes, but it is acknowledged only if its request stayed up.
                        if (low_seen_q || !request_seen) begin
                            state_q <= IDLE;
                        end else begin
                            state_q <= ACKNOWLEDGE;
                            ack_q <= 1'b1;
                        end
                    end
                end
                default: begin
                    if (!request_seen) begin
                        state_q <= IDLE;
                        ack_q <= 1'b0;
                    end
                end
            endcase
        end
    end

    assign commit_ack = ack_q;
    assign commit_armed = armed_q;
    assign configured = configured_q;
    assign commit_done = done_q;
    assign broadcast_busy = state_q == BROADCAST;

    // CAPTURE BUFFER
    logic                 buffer_clk;
    carrier_setup_t [7:0] buffer_setup_q;
    logic [15:0]          buffer_timeout_q;
    logic [4:0]           buffer_shift_q;
    logic [15:0]          buffer_gain_q;

    clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (take | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
        if (!reset_n) begin
            buffer_setup_q <= '0;
            buffer_timeout_q <= '0;
            buffer_shift_q <= '0;
            buffer_gain_q <= '0;
        end else begin
            buffer_setup_q <= setup;
            buffer_timeout_q <= cpe_timeout;
            buffer_shift_q <= llr_shift;
            buffer_gain_q <= loop_gain;
        end
    end

    // BROADCAST
    // Nine writes per slice, one a cycle: carrier 2s and its CORESETs, carrier 2s+1 and its CORESETs,
    // then the LLR shift, each in its APB register layout. The word is registered here, because the
    // select fans out to all 128 data bits and the repeaters beside the slices are a long wire away.
    // Address and word change only with a write, so the repeaters need no enable.
    function automatic logic [31:0] carrier_word(input carrier_cfg_t value);
        return {value.nid, 8'd0, value.groups, 3'd0, value.enable};
    endfunction

    logic [3:0][31:0] word;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            case (count_q)
                4'd0: word[s] = carrier_word(buffer_setup_q[2 * s].carrier);
                4'd1: word[s] = {14'd0, buffer_setup_q[2 * s].coreset[0]};
                4'd2: word[s] = {14'd0, buffer_setup_q[2 * s].coreset[1]};
                4'd3: word[s] = {14'd0, buffer_setup_q[2 * s].coreset[2]};
                4'd4: word[s] = carrier_word(buffer_setup_q[2 * s + 1].carrier);
                4'd5: word[s] = {14'd0, buffer_setup_q[2 * s + 1].coreset[0]};
                4'd6: word[s] = {14'd0, buffer_setup_q[2 * s + 1].coreset[1]};
                4'd7: word[s] = {14'd0, buffer_setup_q[2 * s + 1].coreset[2]};
                default: word[s] = {27'd0, buffer_shift_q};
            endcase
        end
    end

    logic             cfg_wr_q;
    logic [3:0]       cfg_addr_q;
    logic [3:0][31:0] cfg_wdata_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            cfg_wr_q <= 1'b0;
            cfg_addr_q <= '0;
            cfg_wdata_q <= '0;
        end else begin
            cfg_wr_q <= state_q == BROADCAST;
            if (state_q == BROADCAST) begin
                cfg_addr_q <= count_q;
                cfg_wdata_q <= word;
            end
        end
    end

    assign cfg_wr = cfg_wr_q;
    assign cfg_addr = cfg_addr_q;
    assign cfg_wdata = cfg_wdata_q;

    // SHADOW COPY
    // The spine only needs to know which carriers are active in each symbol, so the CORESET fields are
    // reduced to a 14-symbol map per carrier when the broadcast ends. A group count above 11 disables the
    // carrier, as it does in the slices.
    function automatic logic covers(input logic enable, input logic [3:0] first, input logic [1:0] duration,
                                    input logic [3:0] symbol);
        logic [4:0] after;
        after = {1'b0, first} + {3'd0, duration};
        return enable && first <= symbol && {1'b0, symbol} < after;
    endfunction

    logic [7:0][13:0] symbols_next;
    logic [7:0]       carrier_on;

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            carrier_on[c] = buffer_setup_q[c].carrier.enable
                          && buffer_setup_q[c].carrier.groups != 4'd0
                          && buffer_setup_q[c].carrier.groups <= 4'd11;
            for (int l = 0; l < 14; l++) begin
                symbols_next[c][l] = 1'b0;
                for (int j = 0; j < 3; j++) begin
                    if (carrier_on[c] && covers(buffer_setup_q[c].coreset[j].enable, buffer_setup_q[c].coreset[j].first,
                                                buffer_setup_q[c].coreset[j].duration, 4'(l))) begin
                        symbols_next[c][l] = 1'b1;
                    end
                end
            end
        end
    end

    logic shadow_clk;

    clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (last | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
        if (!reset_n) begin
            shadow_timeout <= '0;
            shadow_gain <= '0;
            shadow_symbols <= '0;
        end else begin
            shadow_timeout <= buffer_timeout_q;
            shadow_gain <= buffer_gain_q;
            shadow_symbols <= symbols_next;
        end
    end

    // CHECKS
    a_broadcast_alone: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) broadcast_busy |-> slices_idle)
        else $error("a slice took a symbol command during the configuration broadcast");

endmodule
