// Beam command intake and its forwarding to the slices as the symbol command.
module spine_beam
    import pdcch_pkg::*;
(
    input  logic             clk,
    input  logic             reset_n,
    input  logic             input_reset_n,    // a copy of reset_n beside the input register
    input  logic             scan_en,
    input  logic             port_rst_n,       // core reset port, for the ready's own synchronizer
    input  logic             test_mode,

    // Beam command port
    input  logic             beam_valid,
    output logic             beam_ready,
    input  logic [18:0]      beam_data,

    // Slices, through the repeaters beside them
    input  logic [3:0]       sym_ready,         // registered beside each slice
    output logic             sym_valid,
    output sym_cmd_t         sym_data,

    // Configuration
    input  logic             configured,
    input  logic             broadcast_busy,
    input  logic             commit_done,
    input  logic [15:0]      shadow_timeout,
    input  logic [15:0]      shadow_gain,
    input  logic [7:0][13:0] shadow_symbols,
    output logic             slices_idle,
    output logic             forwarding,

    // Round-trip and loop units
    input  logic             cpe_busy,
    output logic             open_valid,
    output logic [1:0]       open_tag,
    output logic [7:0]       open_active,
    output logic [15:0]      timeout,
    output logic [3:0]       kt,
    output logic [3:0]       kf1,
    output logic [3:0]       kf2,
    output logic [3:0]       kd
);

    // INPUT REGISTER
    logic        command_valid;
    logic [18:0] command_data;
    logic [13:0] command_symbols;
    logic        forward;

    spine_beam_input u_input (
        .clk             (clk),
        .reset_n         (input_reset_n),
        .port_rst_n      (port_rst_n),
        .test_mode       (test_mode),
        .configured      (configured),
        .beam_valid      (beam_valid),
        .beam_ready      (beam_ready),
        .beam_data       (beam_data),
        .command_valid   (command_valid),
        .command_data    (command_data),
        .command_symbols (command_symbols),
        .forward         (forward)
    );

    logic [7:0] command_panel;
    logic [3:0] command_symbol;
    logic [6:0] command_slot;

    assign command_panel = command_data[7:0];
    assign command_symbol = command_data[11:8];
    assign command_slot = command_data[18:12];

    // SLICE OCCUPANCY
    // sym_ready comes back several cycles after a forward, so each slice counts as busy from the forward
    // until its sym_ready has been seen low and then high again.
    logic [3:0] outstanding_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            outstanding_q <= '0;
        end else if (forward) begin
            outstanding_q <= '1;
        end else begin
            outstanding_q <= outstanding_q & sym_ready;
        end
    end

    assign slices_idle = &(sym_ready & ~outstanding_q);

    // FORWARDING
    logic [1:0] tag_q;
    logic       apply_pending_q;
    logic       apply;

    assign forward = command_valid && slices_idle && !cpe_busy && !broadcast_busy && configured;
    assign forwarding = forward;

    // The first command after a completed broadcast carries apply, also in the cycle the broadcast ends.
    assign apply = apply_pending_q | commit_done;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            tag_q <= '0;
            apply_pending_q <= 1'b0;
        end else begin
            if (forward) begin
                tag_q <= tag_q + 2'd1;
            end
            apply_pending_q <= apply && !forward;
        end
    end

    // ACTIVE COPY
    logic             active_clk;
    logic [15:0]      active_timeout_q;
    logic [15:0]      active_gain_q;
    logic [7:0][13:0] active_symbols_q;

    clock_gate u_active_gate (
        .clk         (clk),
        .enable      ((forward & apply) | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk) begin
        if (!reset_n) begin
            active_timeout_q <= '0;
            active_gain_q <= '0;
            active_symbols_q <= '0;
        end else begin
            active_timeout_q <= shadow_timeout;
            active_gain_q <= shadow_gain;
            active_symbols_q <= shadow_symbols;
        end
    end

    assign timeout = active_timeout_q;
    assign kt = active_gain_q[3:0];
    assign kf1 = active_gain_q[7:4];
    assign kf2 = active_gain_q[11:8];
    assign kd = active_gain_q[15:12];

    // ACTIVE CARRIERS
    // A command with apply already uses the copy that it switches to. Symbols 14 and 15 match no CORESET.
    logic [7:0] active_now;

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            if (apply) begin
                active_now[c] = |(shadow_symbols[c] & command_symbols);
            end else begin
                active_now[c] = |(active_symbols_q[c] & command_symbols);
            end
        end
    end

    // SYMBOL COMMAND AND COLLECTION OPEN
    sym_cmd_t   sym_data_q;
    logic       sym_valid_q;
    logic       open_valid_q;
    logic [1:0] open_tag_q;
    logic [7:0] open_active_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            sym_valid_q <= 1'b0;
            sym_data_q <= '0;
            open_valid_q <= 1'b0;
            open_tag_q <= '0;
            open_active_q <= '0;
        end else begin
            sym_valid_q <= forward;
            open_valid_q <= forward;
            if (forward) begin
                sym_data_q <= '{
                    reserved: '0,
                    tag: tag_q,
                    apply: apply,
                    slot: command_slot,
                    symbol: command_symbol,
                    panel: command_panel
                };
                open_tag_q <= tag_q;
                open_active_q <= active_now;
            end
        end
    end

    assign sym_valid = sym_valid_q;
    assign sym_data = sym_data_q;
    assign open_valid = open_valid_q;
    assign open_tag = open_tag_q;
    assign open_active = open_active_q;

endmodule
