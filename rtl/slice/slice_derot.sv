// Per-lane derotation of the received samples by the beam phase ramp and the panel correction.
module slice_derot
  import pdcch_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic                   rd_valid,
    input  logic [1:0]             rd_slot,
    input  re_ctx_t                rd_ctx,
    input  logic [LANES-1:0][23:0] rd_data,

    input  beam_state_t [7:0]      cur_beam,
    input  logic [1:0][15:0]       phi,

    output logic                   dr_valid,
    output logic [1:0]             dr_slot,
    output re_ctx_t                dr_ctx,
    output logic [LANES-1:0][25:0] dr_data
);

    localparam int STAGES = 18;
    localparam logic signed [12:0] CORDIC_START = 13'sd1243;

    typedef struct packed {
        logic [12:0] x;
        logic [12:0] y;
        logic [13:0] z;
    } rotor_t;

    function automatic logic signed [13:0] atan_step(input int i);
        case (i)
            0:       return 14'sd8192;
            1:       return 14'sd4836;
            2:       return 14'sd2555;
            3:       return 14'sd1297;
            4:       return 14'sd651;
            5:       return 14'sd326;
            6:       return 14'sd163;
            7:       return 14'sd81;
            8:       return 14'sd41;
            9:       return 14'sd20;
            10:      return 14'sd10;
            default: return 14'sd5;
        endcase
    endfunction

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

    // One iteration. A negative z turns backward, so it adds y and subtracts x
    // and the angle step; each subtraction is an inverted operand and a carry in.
    function automatic logic [1:0][12:0] turn(input logic signed [12:0] x, input logic signed [12:0] y,
                                             input logic back, input int i);
        logic [31:0] x_shift;
        logic [31:0] y_shift;
        x_shift = 32'(x >>> i);
        y_shift = 32'(y >>> i);
        return {13'(prefix_add(32'(x), back ? y_shift : ~y_shift, !back)),
                13'(prefix_add(32'(y), back ? ~x_shift : x_shift, back))};
    endfunction

    function automatic rotor_t rotate(input rotor_t value, input int i);
        logic [1:0][12:0] turned;
        logic [31:0]      angle;
        logic             back;
        back = value.z[13];
        turned = turn(value.x, value.y, back, i);
        angle = 32'(atan_step(i));
        return '{x: turned[1], y: turned[0],
                 z: 14'(prefix_add(32'($signed(value.z)), back ? angle : ~angle, !back))};
    endfunction

    function automatic logic signed [12:0] negate(input logic signed [12:0] value);
        return 13'(prefix_add(~32'(value), 32'd0, 1'b1));
    endfunction

    // Each 12x13 product is split at bits 10 and 5 of the sine or cosine, so
    // that a stage holds 12x5 products and the next one adds them up.
    typedef struct packed {
        logic signed [14:0] top;
        logic signed [17:0] middle;
        logic signed [17:0] bottom;
    } split_product_t;

    function automatic split_product_t multiply(input logic signed [11:0] a, input logic [12:0] b);
        split_product_t result;
        result.top = a * $signed(b[12:10]);
        result.middle = a * $signed({1'b0, b[9:5]});
        result.bottom = a * $signed({1'b0, b[4:0]});
        return result;
    endfunction

    // Real and imaginary parts are first added part by part, so that the next
    // stage joins three words.
    typedef struct packed {
        logic signed [15:0] top;
        logic signed [18:0] middle;
        logic signed [18:0] bottom;
    } split_sum_t;

    function automatic split_sum_t add_parts(input split_product_t a, input split_product_t b,
                                             input logic subtract);
        split_sum_t result;
        if (subtract) begin
            result.top = 16'(a.top) - 16'(b.top);
            result.middle = 19'(a.middle) - 19'(b.middle);
            result.bottom = 19'(a.bottom) - 19'(b.bottom);
        end else begin
            result.top = 16'(a.top) + 16'(b.top);
            result.middle = 19'(a.middle) + 19'(b.middle);
            result.bottom = 19'(a.bottom) + 19'(b.bottom);
        end
        return result;
    endfunction

    function automatic logic [31:0] join_parts(input split_sum_t s, input logic [31:0] constant);
        return sum4(32'(s.top) << 10, 32'(s.middle) << 5, 32'(s.bottom), constant, 1'b0);
    endfunction

    function automatic logic signed [12:0] sat13(input logic signed [27:0] value);
        if (value > 28'sd4095) begin
            return 13'sd4095;
        end
        if (value < -28'sd4096) begin
            return -13'sd4096;
        end
        return value[12:0];
    endfunction

    // BEAT PIPELINE
    logic [STAGES:1]       valid_pipe;
    logic [STAGES:1][1:0]  slot_pipe;
    re_ctx_t [STAGES:1]    ctx_pipe;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[STAGES-1:1], rd_valid};
        end
    end

    always_ff @(posedge clk) begin
        slot_pipe <= {slot_pipe[STAGES-1:1], rd_slot};
        ctx_pipe  <= {ctx_pipe[STAGES-1:1], rd_ctx};
    end

    assign dr_valid = valid_pipe[STAGES];
    assign dr_slot  = slot_pipe[STAGES];
    assign dr_ctx   = ctx_pipe[STAGES];

    // BEAM SELECT
    logic [15:0] theta_sel;
    logic [15:0] tau_sel;

    assign theta_sel = cur_beam[rd_ctx.beam].theta;
    assign tau_sel   = cur_beam[rd_ctx.beam].tau;

    // LANES
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [1:0][15:0] phase_q;

        // beam state and correction
        logic [15:0] s1_base;
        logic [15:0] s1_tau;
        logic [9:0]  s1_k;
        logic [23:0] s1_sample;

        // phase ramp in two halves
        logic [15:0] s2_base;
        logic [15:0] s2_ramp_low;
        logic [10:0] s2_ramp_high;
        logic [23:0] s2_sample;

        // phase, rotation and quadrant map
        logic [15:0]         s3_theta;
        rotor_t [10:1]       rotor;          // after iteration i
        logic [10:1][1:0]    quadrant;
        logic [14:3][23:0]   sample_pipe;
        logic signed [12:0]  last_cos;
        logic signed [12:0]  last_sin;

        // partial products, cos and sin split at bits 10 and 5
        split_product_t product_ic;
        split_product_t product_qs;
        split_product_t product_qc;
        split_product_t product_is;

        // The lane keeps its own copy of both panel corrections, loaded one
        // cycle after the distribution register.
        always_ff @(posedge clk) begin
            phase_q <= phi;
        end

        always_ff @(posedge clk) begin
            s1_base   <= theta_sel + (rd_ctx.full ? phase_q[rd_ctx.panel] : 16'd0);
            s1_tau    <= tau_sel;
            s1_k      <= rd_ctx.k;
            s1_sample <= rd_data[lane];
        end

        always_ff @(posedge clk) begin
            s2_base      <= s1_base;
            s2_ramp_low  <= 16'(s1_k[4:0] * s1_tau);
            s2_ramp_high <= 11'(s1_k[9:5] * s1_tau[10:0]);
            s2_sample    <= s1_sample;
        end

        always_ff @(posedge clk) begin
            logic [1:0][31:0] theta_parts;
            theta_parts = compress(32'(s2_base), 32'(s2_ramp_low), 32'({s2_ramp_high, 5'd0}));
            s3_theta <= 16'(prefix_add(theta_parts[0], theta_parts[1], 1'b0));
        end

        always_ff @(posedge clk) begin
            sample_pipe <= {sample_pipe[13:3], s2_sample};
        end

        // Theta[13:0] is a positive angle below 90 degrees, so the first
        // iteration always turns forward and leaves x = y = 1243. The others
        // take a stage each, because the sign of z steers both adds of x and y.
        always_ff @(posedge clk) begin
            rotor_t start;
            start       = '{x: CORDIC_START, y: CORDIC_START, z: {~s3_theta[13], s3_theta[12:0]}};
            rotor[1]    <= rotate(start, 1);
            quadrant[1] <= s3_theta[15:14];
        end

        for (genvar i = 2; i <= 10; i++) begin : g_iteration
            always_ff @(posedge clk) begin
                rotor[i]    <= rotate(rotor[i - 1], i);
                quadrant[i] <= quadrant[i - 1];
            end
        end

        always_ff @(posedge clk) begin
            logic signed [12:0] x_last;
            logic signed [12:0] y_last;
            {x_last, y_last} = turn(rotor[10].x, rotor[10].y, rotor[10].z[13], 11);
            case (quadrant[10])
                2'd0: begin
                    last_cos <= x_last;
                    last_sin <= y_last;
                end
                2'd1: begin
                    last_cos <= negate(y_last);
                    last_sin <= x_last;
                end
                2'd2: begin
                    last_cos <= negate(x_last);
                    last_sin <= negate(y_last);
                end
                default: begin
                    last_cos <= y_last;
                    last_sin <= negate(x_last);
                end
            endcase
        end

        // COMPLEX PRODUCT
        logic signed [11:0] sample_i;
        logic signed [11:0] sample_q;

        assign sample_i = sample_pipe[14][11:0];
        assign sample_q = sample_pipe[14][23:12];

        always_ff @(posedge clk) begin
            product_ic <= multiply(sample_i, last_cos);
            product_qs <= multiply(sample_q, last_sin);
            product_qc <= multiply(sample_q, last_cos);
            product_is <= multiply(sample_i, last_sin);
        end

        // sums by weight, rounded sums, then saturation
        split_sum_t         pair_i;
        split_sum_t         pair_q;
        logic signed [27:0] sum_i;
        logic signed [27:0] sum_q;

        always_ff @(posedge clk) begin
            pair_i <= add_parts(product_ic, product_qs, 1'b0);
            pair_q <= add_parts(product_qc, product_is, 1'b1);
            sum_i  <= 28'(join_parts(pair_i, 32'd1024));
            sum_q  <= 28'(join_parts(pair_q, 32'd1024));
            dr_data[lane] <= {sat13(sum_q >>> 11), sat13(sum_i >>> 11)};
        end
    end

endmodule
