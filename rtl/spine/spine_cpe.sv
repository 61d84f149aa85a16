// Collects the slices' CPE partial sums and returns one phase correction per panel.
module spine_cpe (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    input  logic              open_valid,
    input  logic [1:0]        open_tag,
    input  logic [7:0]        open_active,
    input  logic [15:0]       timeout,
    input  logic              slices_started,     // every slice has started the open symbol

    input  logic [3:0]        sum_valid,
    input  logic [3:0][1:0]   sum_tag,
    input  logic [3:0][191:0] sum,

    output logic              corr_valid,
    output logic [1:0]        corr_tag,
    output logic [31:0]       corr_phase,

    output logic              release_valid,
    output logic [1:0]        release_tag,
    output logic [7:0]        release_missing,
    output logic              busy
);

    localparam int SLICES = 4;
    localparam int PANELS = 2;

    // COLLECTION STATE
    logic        open_q;
    logic [1:0]  tag_q;
    logic [7:0]  active_q;
    logic [3:0]  arrived_q;
    logic [15:0] remaining_q;                // cycles left before the timeout

    logic [3:0]  needed;
    logic [3:0]  accept;
    logic [3:0]  arrived_now;
    logic [7:0]  carrier_arrived;
    logic        expired;
    logic        release_now;

    always_comb begin
        for (int s = 0; s < SLICES; s++) begin
            needed[s] = active_q[2*s] | active_q[2*s+1];
            accept[s] = open_q & sum_valid[s] & (sum_tag[s] == tag_q) & needed[s] & !arrived_q[s];
            carrier_arrived[2*s] = arrived_now[s];
            carrier_arrived[2*s+1] = arrived_now[s];
        end
    end

    assign arrived_now = arrived_q | accept;

    // The timeout counts only once every slice has started the open symbol, so
    // that a slice still draining the previous symbol is not timed out. Expiry
    // is taken two counts early, so that release_valid comes timeout counted
    // cycles after that point (two at least).
    assign expired = remaining_q <= 16'd2;
    assign release_now = open_q & ((&(arrived_now | ~needed)) | expired);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            open_q      <= 1'b0;
            tag_q       <= 2'd0;
            active_q    <= 8'd0;
            arrived_q   <= 4'd0;
            remaining_q <= 16'd0;
        end else if (open_valid) begin
            open_q      <= 1'b1;
            tag_q       <= open_tag;
            active_q    <= open_active;
            arrived_q   <= 4'd0;
            remaining_q <= timeout;
        end else if (open_q) begin
            open_q      <= !release_now;
            arrived_q   <= arrived_now;
            remaining_q <= (expired || !slices_started) ? remaining_q : remaining_q - 16'd1;
        end
    end

    assign busy = open_q;

    // RELEASE, CYCLE 2
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_valid   <= 1'b0;
            release_tag     <= 2'd0;
            release_missing <= 8'd0;
        end else begin
            release_valid <= release_now;
            if (release_now) begin
                release_tag     <= tag_q;
                release_missing <= active_q & ~carrier_arrived;
            end
        end
    end

    // SUM REGISTERS, CYCLE 2
    // Each slice's two carriers are added on the way in, so that cycle 3 has
    // four terms per panel and component. The registers are cleared when a
    // collection opens, so a slice that never sends adds zero. An open in the
    // cycle of release_valid clears them at the edge where cycle 3 takes
    // their old values.
    logic signed [24:0] pair_i [SLICES][PANELS];
    logic signed [24:0] pair_q [SLICES][PANELS];

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
        logic hold_clk;

        clock_gate u_hold_gate (
            .clk         (clk),
            .enable      (accept[s] || open_valid),
            .test_enable (scan_en),
            .gated_clk   (hold_clk)
        );

        for (genvar p = 0; p < PANELS; p++) begin : g_panel
            logic signed [23:0] carrier0_i;
            logic signed [23:0] carrier0_q;
            logic signed [23:0] carrier1_i;
            logic signed [23:0] carrier1_q;
            logic signed [24:0] hold_i;
            logic signed [24:0] hold_q;

            assign carrier0_i = active_q[2*s]   ? sum[s][48*p +: 24]      : 24'sd0;
            assign carrier0_q = active_q[2*s]   ? sum[s][48*p+24 +: 24]   : 24'sd0;
            assign carrier1_i = active_q[2*s+1] ? sum[s][96+48*p +: 24]   : 24'sd0;
            assign carrier1_q = active_q[2*s+1] ? sum[s][96+48*p+24 +: 24] : 24'sd0;

            always_ff @(posedge hold_clk) begin
                if (open_valid) begin
                    hold_i <= 25'sd0;
                    hold_q <= 25'sd0;
                end else begin
                    hold_i <= 25'(carrier0_i) + 25'(carrier1_i);
                    hold_q <= 25'(carrier0_q) + 25'(carrier1_q);
                end
            end

            assign pair_i[s][p] = hold_i;
            assign pair_q[s][p] = hold_q;
        end
    end

    // PANEL TOTALS, CYCLES 3 AND 4
    // The four slices' terms are added in pairs in cycle 3 and the pairs in
    // cycle 4, since one four-term add missed setup at SS on the routed top.
    // The negated total is formed beside the total rather than after it, and
    // the choice between them waits for the next cycle, to keep the magnitude
    // out of the carry chain.
    logic        half_clk;
    logic        half_valid_q;
    logic [1:0]  half_tag_q;
    logic        total_clk;
    logic        total_valid_q;
    logic [1:0]  total_tag_q;
    logic [13:4] stage_valid;
    logic [1:0]  stage_tag [4:13];

    clock_gate u_half_gate (
        .clk         (clk),
        .enable      (release_valid),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
    );

    clock_gate u_total_gate (
        .clk         (clk),
        .enable      (half_valid_q),
        .test_enable (scan_en),
        .gated_clk   (total_clk)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            half_valid_q  <= 1'b0;
            half_tag_q    <= 2'd0;
            total_valid_q <= 1'b0;
            total_tag_q   <= 2'd0;
        end else begin
            half_valid_q  <= release_valid;
            half_tag_q    <= release_tag;
            total_valid_q <= half_valid_q;
            total_tag_q   <= half_tag_q;
        end
    end

    logic signed [26:0] total_i [PANELS];
    logic signed [26:0] total_q [PANELS];
    logic        [26:0] negated_i [PANELS];
    logic        [26:0] negated_q [PANELS];
    logic        [15:0] phase [PANELS];

    for (genvar p = 0; p < PANELS; p++) begin : g_total
        logic signed [26:0] term_i [SLICES];
        logic signed [26:0] term_q [SLICES];
        logic signed [26:0] half_plus_i [2];
        logic signed [26:0] half_plus_q [2];
        logic signed [26:0] half_minus_i [2];
        logic signed [26:0] half_minus_q [2];

        always_comb begin
            for (int s = 0; s < SLICES; s++) begin
                term_i[s] = 27'(pair_i[s][p]);
                term_q[s] = 27'(pair_q[s][p]);
            end
        end

        // PAIR SUMS, CYCLE 3
        always_ff @(posedge half_clk) begin
            for (int h = 0; h < 2; h++) begin
                half_plus_i[h]  <= term_i[2*h] + term_i[2*h+1];
                half_plus_q[h]  <= term_q[2*h] + term_q[2*h+1];
                half_minus_i[h] <= ~term_i[2*h] + ~term_i[2*h+1] + 27'sd2;
                half_minus_q[h] <= ~term_q[2*h] + ~term_q[2*h+1] + 27'sd2;
            end
        end

        // TOTAL AND NEGATION, CYCLE 4
        always_ff @(posedge total_clk) begin
            total_i[p]   <= half_plus_i[0] + half_plus_i[1];
            total_q[p]   <= half_plus_q[0] + half_plus_q[1];
            negated_i[p] <= half_minus_i[0] + half_minus_i[1];
            negated_q[p] <= half_minus_q[0] + half_minus_q[1];
        end

        spine_cpe_cordic u_cordic (
            .clk        (clk),
            .rst_n      (rst_n),
            .total_i    (total_i[p]),
            .total_q    (total_q[p]),
            .negated_i  (negated_i[p]),
            .negated_q  (negated_q[p]),
            .phase_load (stage_valid[13]),
            .phase      (phase[p])
        );
    end

    // VALID AND TAG PIPELINE, CYCLES 5 TO 15
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int c = 4; c <= 13; c++) begin
                stage_valid[c] <= 1'b0;
                stage_tag[c]   <= 2'd0;
            end
            corr_valid <= 1'b0;
            corr_tag   <= 2'd0;
        end else begin
            stage_valid[4] <= total_valid_q;
            stage_tag[4]   <= total_tag_q;
            for (int c = 5; c <= 13; c++) begin
                stage_valid[c] <= stage_valid[c-1];
                stage_tag[c]   <= stage_tag[c-1];
            end
            corr_valid <= stage_valid[13];
            if (stage_valid[13]) begin
                corr_tag <= stage_tag[13];
            end
        end
    end

    assign corr_phase = {phase[1], phase[0]};

    // ASSERTIONS
    a_open_when_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) open_valid |-> !open_q)
        else $error("spine_cpe: open_valid while a collection is open");

    // RELEASE WITHIN THE TIMEOUT
    // Counts the cycles of an open collection in which every slice has started its symbol.
    logic [16:0] started_count_q;

    always_ff @(posedge clk) begin
        if (!rst_n || !open_q || open_valid) begin
            started_count_q <= '0;
        end else if (slices_started) begin
            started_count_q <= started_count_q + 17'd1;
        end
    end

    a_release_in_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        open_q |-> started_count_q <= 17'(timeout))
        else $error("spine_cpe: a collection is still open after its timeout");

endmodule
