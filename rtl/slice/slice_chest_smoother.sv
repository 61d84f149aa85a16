// Five-tap smoother over the pilots of each group, with the RB history value and the noise sums.
module slice_chest_smoother #(
    parameter int NQ = 2                        // estimation lanes
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                sym_start,

    // FULL-PASS TRANSFER CARRYING THE OWNER PANEL'S PORTS
    input  logic                step,
    input  logic                pilot,
    input  logic [4:0]          pilot_in_group,
    input  logic [3:0]          sc,
    input  logic [2:0]          rb_in_group,
    input  logic                second_port,    // one lane: the transfer holds the panel's second port
    input  logic                carrier,
    input  logic                owned,
    input  logic                pass_end,       // last transfer of the full pass
    input  logic [NQ-1:0][27:0] h,

    // SMOOTHED PILOTS, ONE STAGE LATER
    output logic                smoothed,
    output logic [NQ-1:0][27:0] hs,
    output logic                rb_done,        // hs is the last pilot of its RB
    output logic [NQ-1:0][27:0] rb_value,       // Hrb of that RB

    output logic                noise_done,
    output logic [1:0][23:0]    noise
);

    typedef logic signed [13:0] value_t;

    function automatic value_t smooth(input value_t w1, input value_t w2, input value_t w3,
                                      input value_t w4, input value_t fresh);
        logic signed [16:0] sum;
        sum = 17'(w1) + 17'(w2) * 17'sd2 + 17'(w3) * 17'sd2 + 17'(w4) * 17'sd2 + 17'(fresh) + 17'sd4;
        return value_t'(sum >>> 3);
    endfunction

    // |a - b| from both differences, to keep the negation off the path
    function automatic logic [14:0] distance(input value_t a, input value_t b);
        logic signed [14:0] forward;
        logic signed [14:0] backward;
        forward = 15'(a) - 15'(b);
        backward = 15'(b) - 15'(a);
        return forward[14] ? backward : forward;
    endfunction

    // TRIGGERS
    // The window is fed h[0] three times at the group's first pilot and h[17]
    // again at sc 10 and 11 of its last RB, which gives the edge clamping.
    logic preload;
    logic produce;
    logic flush;
    logic advance;
    logic [1:0] phase;

    assign flush = rb_in_group == 3'd5 && (sc == 4'd10 || sc == 4'd11);
    assign preload = step && pilot && pilot_in_group == 5'd0;
    assign produce = step && ((pilot && pilot_in_group >= 5'd2) || flush);
    assign advance = step && (pilot || flush);
    assign phase = (sc == 4'd9) ? 2'd0 : (sc == 4'd1 || sc == 4'd10) ? 2'd1 : 2'd2;

    // WINDOWS, ONE PER PORT OF THE PANEL
    value_t [1:0][3:0] window_i;                 // oldest in entry 0
    value_t [1:0][3:0] window_q;
    logic   [NQ-1:0]   port;
    value_t [NQ-1:0]   fresh_i;
    value_t [NQ-1:0]   fresh_q;

    always_comb begin
        for (int e = 0; e < NQ; e++) begin
            port[e] = (NQ == 2) ? 1'(e) : second_port;
            fresh_i[e] = flush ? window_i[port[e]][3] : h[e][13:0];
            fresh_q[e] = flush ? window_q[port[e]][3] : h[e][27:14];
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < NQ; e++) begin
            if (preload) begin
                window_i[port[e]] <= {4{fresh_i[e]}};
                window_q[port[e]] <= {4{fresh_q[e]}};
            end else if (advance) begin
                window_i[port[e]] <= {fresh_i[e], window_i[port[e]][3:1]};
                window_q[port[e]] <= {fresh_q[e], window_q[port[e]][3:1]};
            end
        end
    end

    // SMOOTHED VALUES
    logic [NQ-1:0]       port_2;
    logic [1:0]          phase_2;
    logic                carrier_2;
    logic                owned_2;
    logic                end_2;
    value_t [NQ-1:0]     center_i;
    value_t [NQ-1:0]     center_q;

    always_ff @(posedge clk) begin
        for (int e = 0; e < NQ; e++) begin
            hs[e] <= {smooth(window_q[port[e]][0], window_q[port[e]][1], window_q[port[e]][2],
                             window_q[port[e]][3], fresh_q[e]),
                      smooth(window_i[port[e]][0], window_i[port[e]][1], window_i[port[e]][2],
                             window_i[port[e]][3], fresh_i[e])};
            center_i[e] <= window_i[port[e]][2];
            center_q[e] <= window_q[port[e]][2];
        end
        port_2    <= port;
        phase_2   <= phase;
        carrier_2 <= carrier;
        owned_2   <= owned;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            smoothed <= 1'b0;
            end_2    <= 1'b0;
        end else begin
            smoothed <= produce;
            end_2    <= pass_end;
        end
    end

    // RB VALUE FOR HISTORY
    logic signed [15:0] rb_sum_i [2];            // hs[3r] + 2*hs[3r+1]
    logic signed [15:0] rb_sum_q [2];

    assign rb_done = smoothed && phase_2 == 2'd2;

    always_comb begin
        for (int e = 0; e < NQ; e++) begin
            logic signed [15:0] total_i;
            logic signed [15:0] total_q;
            total_i = rb_sum_i[port_2[e]] + 16'(value_t'(hs[e][13:0])) + 16'sd2;
            total_q = rb_sum_q[port_2[e]] + 16'(value_t'(hs[e][27:14])) + 16'sd2;
            rb_value[e] = {14'(total_q >>> 2), 14'(total_i >>> 2)};
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < NQ; e++) begin
            if (smoothed && phase_2 == 2'd0) begin
                rb_sum_i[port_2[e]] <= 16'(value_t'(hs[e][13:0]));
                rb_sum_q[port_2[e]] <= 16'(value_t'(hs[e][27:14]));
            end else if (smoothed && phase_2 == 2'd1) begin
                rb_sum_i[port_2[e]] <= rb_sum_i[port_2[e]] + 16'(value_t'(hs[e][13:0])) * 16'sd2;
                rb_sum_q[port_2[e]] <= rb_sum_q[port_2[e]] + 16'(value_t'(hs[e][27:14])) * 16'sd2;
            end
        end
    end

    // NOISE
    logic [NQ-1:0][15:0] noise_term;
    logic                add_3;
    logic                carrier_3;
    logic                end_3;
    logic [1:0][23:0]    noise_sum;

    always_ff @(posedge clk) begin
        for (int e = 0; e < NQ; e++) begin
            noise_term[e] <= 16'(distance(center_i[e], hs[e][13:0]))
                             + 16'(distance(center_q[e], hs[e][27:14]));
        end
        carrier_3 <= carrier_2;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            add_3      <= 1'b0;
            end_3      <= 1'b0;
            noise_done <= 1'b0;
        end else begin
            add_3      <= smoothed && owned_2;
            end_3      <= end_2;
            noise_done <= end_3;
        end
    end

    // At most 396 terms of 2^15 each, so the unsigned sums cannot wrap in 24 bits.
    always_ff @(posedge clk) begin
        if (!rst_n || sym_start) begin
            noise_sum <= '0;
        end else if (add_3) begin
            logic [23:0] total;
            total = noise_sum[carrier_3];
            for (int e = 0; e < NQ; e++) begin
                total = total + 24'(noise_term[e]);
            end
            noise_sum[carrier_3] <= total;
        end
    end

    for (genvar c = 0; c < 2; c++) begin : g_noise
        assign noise[c] = noise_sum[c][23] ? 24'h7F_FFFF : noise_sum[c];
    end

endmodule
