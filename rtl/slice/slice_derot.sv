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

    localparam int STAGES = 16;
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

    function automatic rotor_t rotate(input rotor_t value, input int i);
        logic signed [12:0] x;
        logic signed [12:0] y;
        logic signed [13:0] z;
        x = value.x;
        y = value.y;
        z = value.z;
        if (z >= 0) begin
            return '{x: x - (y >>> i), y: y + (x >>> i), z: z - atan_step(i)};
        end
        return '{x: x + (y >>> i), y: y - (x >>> i), z: z + atan_step(i)};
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

        // partial products, cos and sin split at bit 7
        logic signed [19:0] product_ic_low;
        logic signed [17:0] product_ic_high;
        logic signed [19:0] product_qs_low;
        logic signed [17:0] product_qs_high;
        logic signed [19:0] product_qc_low;
        logic signed [17:0] product_qc_high;
        logic signed [19:0] product_is_low;
        logic signed [17:0] product_is_high;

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
            s3_theta <= s2_base + s2_ramp_low + {s2_ramp_high, 5'd0};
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
            logic signed [12:0] x;
            logic signed [12:0] y;
            logic signed [12:0] x_last;
            logic signed [12:0] y_last;
            logic signed [13:0] z;
            x = rotor[10].x;
            y = rotor[10].y;
            z = rotor[10].z;
            if (z >= 0) begin
                x_last = x - (y >>> 11);
                y_last = y + (x >>> 11);
            end else begin
                x_last = x + (y >>> 11);
                y_last = y - (x >>> 11);
            end
            case (quadrant[10])
                2'd0: begin
                    last_cos <= x_last;
                    last_sin <= y_last;
                end
                2'd1: begin
                    last_cos <= -y_last;
                    last_sin <= x_last;
                end
                2'd2: begin
                    last_cos <= -x_last;
                    last_sin <= -y_last;
                end
                default: begin
                    last_cos <= y_last;
                    last_sin <= -x_last;
                end
            endcase
        end

        // COMPLEX PRODUCT
        logic signed [11:0] sample_i;
        logic signed [11:0] sample_q;
        logic signed [7:0]  cos_low;
        logic signed [5:0]  cos_high;
        logic signed [7:0]  sin_low;
        logic signed [5:0]  sin_high;

        assign sample_i = sample_pipe[14][11:0];
        assign sample_q = sample_pipe[14][23:12];
        assign cos_low  = {1'b0, last_cos[6:0]};
        assign cos_high = last_cos[12:7];
        assign sin_low  = {1'b0, last_sin[6:0]};
        assign sin_high = last_sin[12:7];

        always_ff @(posedge clk) begin
            product_ic_low  <= sample_i * cos_low;
            product_ic_high <= sample_i * cos_high;
            product_qs_low  <= sample_q * sin_low;
            product_qs_high <= sample_q * sin_high;
            product_qc_low  <= sample_q * cos_low;
            product_qc_high <= sample_q * cos_high;
            product_is_low  <= sample_i * sin_low;
            product_is_high <= sample_i * sin_high;
        end

        always_ff @(posedge clk) begin
            logic signed [27:0] sum_i;
            logic signed [27:0] sum_q;
            sum_i = ((28'(product_ic_high) + 28'(product_qs_high)) <<< 7) +
                    28'(product_ic_low) + 28'(product_qs_low) + 28'sd1024;
            sum_q = ((28'(product_qc_high) - 28'(product_is_high)) <<< 7) +
                    28'(product_qc_low) - 28'(product_is_low) + 28'sd1024;
            dr_data[lane] <= {sat13(sum_q >>> 11), sat13(sum_i >>> 11)};
        end
    end

endmodule
