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

    // FAST SUMS
    // Wide sums go through carry-save steps and a prefix adder written out here,
    // because synthesis builds ripple carries for them that miss the period once
    // placed. Operands are sign-extended to 32 bits and the result is truncated.
    function automatic logic [31:0] prefix_add(input logic [31:0] a, input logic [31:0] b,
                                               input logic carry_in);
        logic [31:0] propagate;
        logic [31:0] group_generate;
        logic [31:0] group_propagate;
        logic [4:0]  j;
        propagate = a ^ b;
        group_generate = a & b;
        group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
        group_propagate = propagate;
        for (int level = 0; level < 5; level++) begin
            for (int i = 0; i < 32; i++) begin
                if (((i >> level) & 1) == 1) begin
                    j = 5'(((i >> (level + 1)) << (level + 1)) + (1 << level) - 1);
                    group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[j]);
                    group_propagate[i] = group_propagate[i] & group_propagate[j];
                end
            end
        end
        return propagate ^ {group_generate[30:0], carry_in};
    endfunction

    // three operands to a sum and a carry word
    function automatic logic [1:0][31:0] compress(input logic [31:0] a, input logic [31:0] b,
                                                  input logic [31:0] c);
        return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
    endfunction

    function automatic logic [31:0] sum4(input logic [31:0] a, input logic [31:0] b,
                                         input logic [31:0] c, input logic [31:0] d,
                                         input logic carry_in);
        logic [1:0][31:0] first;
        logic [1:0][31:0] second;
        first = compress(a, b, c);
        second = compress(first[0], first[1], d);
        return prefix_add(second[0], second[1], carry_in);
    endfunction

    function automatic logic [31:0] sum8(input logic [7:0][31:0] operand, input logic carry_in);
        logic [1:0][31:0] a;
        logic [1:0][31:0] b;
        logic [1:0][31:0] c;
        logic [1:0][31:0] d;
        logic [1:0][31:0] e;
        logic [1:0][31:0] f;
        a = compress(operand[0], operand[1], operand[2]);
        b = compress(operand[3], operand[4], operand[5]);
        c = compress(a[0], a[1], b[0]);
        d = compress(b[1], operand[6], operand[7]);
        e = compress(c[0], c[1], d[0]);
        f = compress(e[0], e[1], d[1]);
        return prefix_add(f[0], f[1], carry_in);
    endfunction

    function automatic value_t smooth(input value_t w1, input value_t w2, input value_t w3,
                                      input value_t w4, input value_t fresh);
        logic signed [16:0] sum;
        sum = 17'(sum8({32'd0, 32'd0, 32'd4, 32'(fresh), 32'(w4) << 1, 32'(w3) << 1,
                        32'(w2) << 1, 32'(w1)}, 1'b0));
        return value_t'(sum >>> 3);
    endfunction

    // |a - b| from both differences, to keep the negation off the path
    function automatic logic [14:0] distance(input value_t a, input value_t b);
        logic signed [14:0] forward;
        logic signed [14:0] backward;
        forward = 15'(prefix_add(32'(a), ~32'(b), 1'b1));
        backward = 15'(prefix_add(32'(b), ~32'(a), 1'b1));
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
            total_i = 16'(sum4(32'(rb_sum_i[port_2[e]]), 32'(value_t'(hs[e][13:0])), 32'd2, 32'd0, 1'b0));
            total_q = 16'(sum4(32'(rb_sum_q[port_2[e]]), 32'(value_t'(hs[e][27:14])), 32'd2, 32'd0, 1'b0));
            rb_value[e] = {14'(total_q >>> 2), 14'(total_i >>> 2)};
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < NQ; e++) begin
            if (smoothed && phase_2 == 2'd0) begin
                rb_sum_i[port_2[e]] <= 16'(value_t'(hs[e][13:0]));
                rb_sum_q[port_2[e]] <= 16'(value_t'(hs[e][27:14]));
            end else if (smoothed && phase_2 == 2'd1) begin
                rb_sum_i[port_2[e]] <= 16'(prefix_add(32'(rb_sum_i[port_2[e]]), 32'(value_t'(hs[e][13:0])) << 1, 1'b0));
                rb_sum_q[port_2[e]] <= 16'(prefix_add(32'(rb_sum_q[port_2[e]]), 32'(value_t'(hs[e][27:14])) << 1, 1'b0));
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
            noise_term[e] <= 16'(prefix_add(32'(distance(center_i[e], hs[e][13:0])),
                                            32'(distance(center_q[e], hs[e][27:14])), 1'b0));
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
            noise_sum[carrier_3] <= 24'(sum4(32'(noise_sum[carrier_3]), 32'(noise_term[0]),
                                             (NQ == 2) ? 32'(noise_term[NQ-1]) : 32'd0, 32'd0, 1'b0));
        end
    end

    for (genvar c = 0; c < 2; c++) begin : g_noise
        assign noise[c] = noise_sum[c][23] ? 24'h7F_FFFF : noise_sum[c];
    end

endmodule
