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

    logic                             start_d1;
    logic                             start_d2;
    logic [1:0][CORESETS-1:0]         owns;
    logic [1:0][CORESETS-1:0]         owns_now;
    logic [1:0][CORESETS-1:0]         ends_now;
    history_tag_t [1:0][CORESETS-1:0] tag;
    history_tag_t [1:0][CORESETS-1:0] tag_now;

    // The symbol's configuration is read one and two cycles after sym_start,
    // when it is certain to have settled. The first RE comes much later.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_d1 <= 1'b0;
            start_d2 <= 1'b0;
        end else begin
            start_d1 <= sym_start;
            start_d2 <= start_d1;
        end
    end

    // GROUP OWNERSHIP
    always_comb begin
        for (int c = 0; c < 2; c++) begin
            logic [MAX_GROUPS-1:0] free;
            free = '1;
            for (int j = 0; j < CORESETS; j++) begin
                coreset_cfg_t          cfg;
                logic                  covers;
                logic [MAX_GROUPS-1:0] span;
                logic [4:0]            span_end;
                logic [4:0]            symbol_end;
                cfg = cur_setup[c].coreset[j];
                symbol_end = 5'(cfg.first) + 5'(cfg.duration);
                covers = cfg.enable && cfg.duration != 2'd0
                         && symbol >= cfg.first && 5'(symbol) < symbol_end;
                span_end = 5'(cfg.start) + 5'(cfg.groups);
                for (int g = 0; g < MAX_GROUPS; g++) begin
                    span[g] = 4'(g) >= cfg.start && 5'(g) < span_end
                              && 4'(g) < cur_setup[c].carrier.groups;
                end
                span = covers ? span & free : '0;
                free = free & ~span;
                owns_now[c][j] = cur_active[c] && |span;
                ends_now[c][j] = 5'(symbol) == symbol_end - 5'd1;
                tag_now[c][j] = '{beam: cfg.beam, panel: panel_map[cfg.beam],
                                  start: cfg.start, groups: cfg.groups};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            owns        <= '0;
            last_symbol <= '0;
        end else if (start_d1) begin
            owns        <= owns_now;
            last_symbol <= owns_now & ends_now;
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
                    end else if (start_d2 && owns[c][j] && tag_now[c][j] != tag[c][j]) begin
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
        .enable      (start_d2 || !rst_n),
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
