// Normalization, octant fold and nine-step CORDIC vectoring of one panel's CPE total.
module spine_cpe_cordic (
    input  logic               clk,
    input  logic               rst_n,

    input  logic signed [26:0] total_i,      // stage 3 registers
    input  logic signed [26:0] total_q,
    input  logic        [26:0] negated_i,    // -total_i
    input  logic        [26:0] negated_q,

    input  logic               phase_load,   // stage 13 holds a valid result
    output logic        [15:0] phase
);

    localparam int ITERATIONS = 9;

    localparam logic [15:0] ATAN [ITERATIONS] = '{
        16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651,
        16'd326,  16'd163,  16'd81,   16'd41
    };

    // STAGE 4: MAGNITUDE AND NORMALIZATION SHIFT
    logic [26:0]        magnitude_i;
    logic [26:0]        magnitude_q;
    logic [26:0]        magnitude;
    logic [4:0]         shift;
    logic               zero_q;

    assign magnitude_i = total_i[26] ? negated_i : total_i;
    assign magnitude_q = total_q[26] ? negated_q : total_q;
    assign magnitude = magnitude_i | magnitude_q;

    always_comb begin
        shift = 5'd0;
        for (int b = 11; b < 27; b++) begin
            if (magnitude[b]) begin
                shift = 5'(b - 10);
            end
        end
    end

    // The shift leaves at most 11 magnitude bits, so the upper bits of the
    // shifted totals are sign copies.
    logic signed [11:0] short_i;
    logic signed [11:0] short_q;
    logic               negative_i;

    always_ff @(posedge clk) begin
        short_i    <= 12'(total_i >>> shift);
        short_q    <= 12'(total_q >>> shift);
        negative_i <= total_i[26];
        zero_q     <= magnitude == 27'd0;
    end

    // STAGE 5: OCTANT FOLD
    logic [11:0] fold_a;                     // |x| after the shift, 0 to 2048
    logic [11:0] fold_b;                     // |y| after the shift
    logic        fold_o2;
    logic        fold_o1;
    logic        fold_zero;

    always_ff @(posedge clk) begin
        fold_a    <= short_i[11] ? 12'(-short_i) : 12'(short_i);
        fold_b    <= short_q[11] ? 12'(-short_q) : 12'(short_q);
        fold_o2   <= negative_i;
        fold_o1   <= negative_i ? (!short_q[11] && short_q != 12'sd0) : short_q[11];
        fold_zero <= zero_q;
    end

    // STAGE 6: OCTANT SWAP AND ITERATION 0
    // After the fold y is never negative, so iteration 0 always rotates the
    // same way and gives x = a + b, y = min(a, b) - max(a, b) whichever of a
    // and b is larger. The swap flag o0 comes from the same comparison.
    // From here x stays within 0 to 4770 and y within -2048 to 2046.
    logic signed [12:0] a_minus_b;
    logic signed [12:0] b_minus_a;

    assign a_minus_b = $signed({1'b0, fold_a}) - $signed({1'b0, fold_b});
    assign b_minus_a = $signed({1'b0, fold_b}) - $signed({1'b0, fold_a});

    logic        [12:0] x [1:ITERATIONS];
    logic signed [11:0] y [1:ITERATIONS];
    logic        [15:0] z [2:ITERATIONS];
    logic               mirror [1:ITERATIONS];
    logic               zero [1:ITERATIONS];
    logic        [1:0]  octant;

    always_ff @(posedge clk) begin
        x[1]      <= 13'(fold_a) + 13'(fold_b);
        y[1]      <= 12'(b_minus_a[12] ? b_minus_a : a_minus_b);
        octant    <= {fold_o2 ^ fold_o1, fold_o1};
        mirror[1] <= fold_o1 ? b_minus_a[12] : a_minus_b[12];
        zero[1]   <= fold_zero;
    end

    // STAGES 7 TO 13: ITERATIONS 1 TO 7
    // The octant offsets are folded into the start value of z, and a mirrored
    // octant (o0) turns every step round, so stage 14 holds the final phase
    // without a further adder. After iteration 0 the start value is
    // 32768*o2 - 16384*o1 + 8192 modulo 2^16.
    for (genvar i = 1; i < ITERATIONS - 1; i++) begin : g_iteration
        logic               rotate_down;
        logic signed [13:0] x_wide;
        logic signed [13:0] y_wide;
        logic        [15:0] z_in;

        assign rotate_down = !y[i][11];
        assign x_wide = $signed({1'b0, x[i]});
        assign y_wide = 14'(y[i]);

        if (i == 1) begin : g_start
            assign z_in = {octant, 1'b1, 13'd0};
        end else begin : g_next
            assign z_in = z[i];
        end

        always_ff @(posedge clk) begin
            x[i+1]      <= 13'(rotate_down ? x_wide + (y_wide >>> i) : x_wide - (y_wide >>> i));
            y[i+1]      <= 12'(rotate_down ? y_wide - (x_wide >>> i) : y_wide + (x_wide >>> i));
            z[i+1]      <= (rotate_down ^ mirror[i]) ? z_in + ATAN[i] : z_in - ATAN[i];
            mirror[i+1] <= mirror[i];
            zero[i+1]   <= zero[i];
        end
    end

    // STAGE 14: ITERATION 8 INTO THE PHASE REGISTER
    logic        last_up;
    logic [15:1] last_z;

    assign last_up = !y[ITERATIONS-1][11] ^ mirror[ITERATIONS-1];
    assign last_z = 15'((last_up ? z[ITERATIONS-1] + ATAN[ITERATIONS-1] : z[ITERATIONS-1] - ATAN[ITERATIONS-1]) >> 1);

    // Six of the nine arctangent steps are odd, so the phase is always even
    // and bit 0 is tied low.
    logic [15:1] phase_high;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase_high <= 15'd0;
        end else if (phase_load) begin
            phase_high <= zero[ITERATIONS-1] ? 15'd0 : last_z;
        end
    end

    assign phase = {phase_high, 1'b0};

endmodule
