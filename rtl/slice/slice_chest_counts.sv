// Valid-occasion counts and history tags of every CORESET of both carriers.
module slice_chest_counts
  import pdcch_pkg::*;
(
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          scan_en,
    input  logic                          sym_start,
    input  logic [3:0]                    symbol,
    input  logic [7:0]                    panel_map,
    input  carrier_setup_t [1:0]          cur_setup,
    input  logic [1:0]                    cur_active,
    input  logic [1:0][CORESETS-1:0]      enable_changed,
    input  logic                          full_pass_done,
    output logic [1:0][CORESETS-1:0][1:0] count,
    output logic [1:0][CORESETS-1:0]      last_symbol      // owns groups and ends in this symbol
);

    typedef struct packed {
        logic [2:0] beam;
        logic       panel;
        logic [3:0] start;
        logic [3:0] groups;
    } history_tag_t;

    logic                                    start_d1;
    logic                                    start_d2;
    logic                                    start_d3;
    logic [1:0][CORESETS-1:0][MAX_GROUPS-1:0] span;
    logic [1:0][CORESETS-1:0]                ends;
    logic [1:0][CORESETS-1:0]                owns;
    logic [1:0][CORESETS-1:0]                owns_now;
    history_tag_t [1:0][CORESETS-1:0]        tag;
    history_tag_t [1:0][CORESETS-1:0]        tag_now;

    // The symbol's configuration is read one cycle after sym_start, when it is
    // certain to have settled, and ownership follows over two more cycles. The
    // first RE comes much later.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_d1 <= 1'b0;
            start_d2 <= 1'b0;
            start_d3 <= 1'b0;
        end else begin
            start_d1 <= sym_start;
            start_d2 <= start_d1;
            start_d3 <= start_d2;
        end
    end

    // GROUP SPANS
    always_ff @(posedge clk) begin
        if (start_d1) begin
            for (int c = 0; c < 2; c++) begin
                for (int j = 0; j < CORESETS; j++) begin
                    logic [3:0] first;
                    logic [3:0] start;
                    logic       covers;
                    logic [4:0] span_end;
                    logic [4:0] symbol_end;
                    first = cur_setup[c].coreset[j].first;
                    start = cur_setup[c].coreset[j].start;
                    symbol_end = 5'(first) + 5'(cur_setup[c].coreset[j].duration);
                    covers = cur_active[c] && cur_setup[c].coreset[j].enable
                             && cur_setup[c].coreset[j].duration != 2'd0
                             && symbol >= first && 5'(symbol) < symbol_end;
                    span_end = 5'(start) + 5'(cur_setup[c].coreset[j].groups);
                    for (int g = 0; g < MAX_GROUPS; g++) begin
                        span[c][j][g] <= covers && 4'(g) >= start && 5'(g) < span_end
                                         && 4'(g) < cur_setup[c].carrier.groups;
                    end
                    ends[c][j] <= 5'(symbol) == symbol_end - 5'd1;
                end
            end
        end
    end

    // GROUP OWNERSHIP
    always_comb begin
        for (int c = 0; c < 2; c++) begin
            logic [MAX_GROUPS-1:0] free;
            free = '1;
            for (int j = 0; j < CORESETS; j++) begin
                logic [2:0] beam;
                beam = cur_setup[c].coreset[j].beam;
                owns_now[c][j] = |(span[c][j] & free);
                free = free & ~span[c][j];
                tag_now[c][j] = '{beam: beam, panel: panel_map[beam],
                                  start: cur_setup[c].coreset[j].start,
                                  groups: cur_setup[c].coreset[j].groups};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            owns        <= '0;
            last_symbol <= '0;
        end else if (start_d2) begin
            owns        <= owns_now;
            last_symbol <= owns_now & ends;
        end
    end

    // COUNTS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= '0;
        end else begin
            for (int c = 0; c < 2; c++) begin
                for (int j = 0; j < CORESETS; j++) begin
                    if (sym_start && enable_changed[c][j]) begin
                        count[c][j] <= 2'd0;
                    end else if (start_d3 && owns[c][j] && tag_now[c][j] != tag[c][j]) begin
                        count[c][j] <= 2'd0;
                    end else if (full_pass_done && last_symbol[c][j] && count[c][j] != 2'd2) begin
                        count[c][j] <= count[c][j] + 2'd1;
                    end
                end
            end
        end
    end

    // TAGS
    logic tag_clk;

    clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (start_d3 || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
        if (!rst_n) begin
            tag <= '0;
        end else begin
            for (int c = 0; c < 2; c++) begin
                for (int j = 0; j < CORESETS; j++) begin
                    if (owns[c][j]) begin
                        tag[c][j] <= tag_now[c][j];
                    end
                end
            end
        end
    end

endmodule
