// Subcarrier delay lines of both panels and the interpolated full-pass stream to the combiner.
module slice_chest_delay
  import pdcch_pkg::*;
#(
    parameter int NQ = 2                            // estimation lanes
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,
    input  logic                      sym_start,

    // CHEST INPUT
    input  logic                      dr_valid,
    input  logic [1:0]                dr_slot,
    input  re_ctx_t                   dr_ctx,
    input  logic [LANES-1:0][25:0]    dr_data,

    // FILTERED PILOTS AROUND THE OUTPUT POSITION
    output logic [3:0]                pilot_select,   // one-hot, advances after each pilot
    input  logic [1:0][27:0]          ht_before,
    input  logic [1:0][27:0]          ht_after,

    // STREAM TO THE COMBINER
    output logic                      ch_valid,
    output logic [1:0]                ch_slot,
    output re_ctx_t                   ch_ctx,
    output logic [LANES-1:0][25:0]    ch_d,
    output logic [LANES-1:0][27:0]    ch_h
);

    // A beat is released when the beat LOOKAHEAD places after it comes in, and
    // one a cycle after the last beat of the pass. The farthest input that an
    // interpolation waits for is 11 beats ahead (sc 2 needs sc 1 of the next RB,
    // which the smoother completes with sc 9). A release reaches the filter store
    // four cycles later, as a smoothed pilot does, so the store never runs more
    // than three pilots ahead of the output.
    localparam int LOOKAHEAD = 11;
    localparam int FLUSH = LOOKAHEAD * SLOTS;
    localparam logic [1:0] LAST_SLOT = 2'(SLOTS - 1);

    // beat fields kept in the spare bits of the delay-line words
    typedef struct packed {
        logic       carrier;
        logic       carrier_last;
        logic       pass_last;
        logic       zero;
        logic [4:0] pilot_in_group;
        logic       pilot;
        logic [9:0] k;
        logic [3:0] sc;
    } beat_info_t;

    // RB fields kept in a short queue beside the delay lines
    typedef struct packed {
        logic [2:0] rb_in_group;
        logic [3:0] group;
        logic [6:0] rb;
        logic       last_reg;
        logic [7:0] reg_index;
        logic       panel;
        logic [2:0] beam;
        logic [1:0] coreset;
        logic       owned;
    } rb_info_t;

    // A lane of one slot carries port slot*LANES + lane.
    function automatic logic port_present(input int port, input logic [1:0] slot);
        return (LANES == 4) || (slot == 2'(port / LANES));
    endfunction

    function automatic int lane_of_port(input int port);
        return port % LANES;
    endfunction

    // INPUT SIDE
    logic       full_in;
    logic       last_slot_in;
    logic [5:0] in_beat;
    logic       primed;
    logic [5:0] flush_left;
    beat_info_t beat_in;

    assign full_in = dr_valid && dr_ctx.full;
    assign last_slot_in = dr_slot == LAST_SLOT;
    assign beat_in = '{carrier: dr_ctx.carrier, carrier_last: dr_ctx.carrier_last, pass_last: dr_ctx.pass_last,
                       zero: dr_ctx.zero, pilot_in_group: dr_ctx.pilot_in_group, pilot: dr_ctx.pilot,
                       k: dr_ctx.k, sc: dr_ctx.sc};

    always_ff @(posedge clk) begin
        if (!rst_n || sym_start) begin
            in_beat    <= 6'd0;
            primed     <= 1'b0;
            flush_left <= 6'd0;
        end else if (full_in) begin
            if (last_slot_in) begin
                in_beat <= in_beat + 6'd1;
                if (in_beat == 6'(LOOKAHEAD - 1)) begin
                    primed <= 1'b1;
                end
                if (dr_ctx.pass_last) begin
                    flush_left <= 6'(FLUSH);
                end
            end
        end else if (flush_left != 6'd0) begin
            flush_left <= flush_left - 6'd1;
        end
    end

    // DELAY LINES
    logic [1:0]       read_enable;
    logic [5:0]       read_addr;
    logic [1:0][63:0] line_data;

    for (genvar panel = 0; panel < 2; panel++) begin : g_dline
        logic        first_port;
        logic        second_port;
        logic [63:0] wdata;
        logic [63:0] wmask;

        assign first_port = port_present(2 * panel, dr_slot);
        assign second_port = port_present(2 * panel + 1, dr_slot);
        assign wdata = {beat_in[12 * panel +: 12],
                        dr_data[lane_of_port(2 * panel + 1)],
                        dr_data[lane_of_port(2 * panel)]};
        assign wmask = {{12{first_port}}, {26{second_port}}, {26{first_port}}};

        sram_1r1w_64x64 u_dline (
            .clk   (clk),
            .ren   (read_enable[panel]),
            .raddr (read_addr),
            .rdata (line_data[panel]),
            .wen   (full_in && (first_port || second_port)),
            .waddr (in_beat),
            .wdata (wdata),
            .wmask (wmask)
        );
    end

    // RELEASE
    logic       release_1;
    logic       release_2;
    logic       release_3;
    logic       release_4;
    logic [5:0] out_beat;
    logic [1:0] out_slot;
    logic [1:0] slot_2;
    logic [1:0] slot_3;
    logic [1:0] slot_4;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_1 <= 1'b0;
            release_2 <= 1'b0;
            release_3 <= 1'b0;
            release_4 <= 1'b0;
        end else begin
            release_1 <= (full_in && primed) || (!full_in && flush_left != 6'd0);
            release_2 <= release_1;
            release_3 <= release_2;
            release_4 <= release_3;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || sym_start) begin
            out_beat <= 6'd0;
            out_slot <= 2'd0;
        end else if (release_1) begin
            if (out_slot == LAST_SLOT) begin
                out_slot <= 2'd0;
                out_beat <= out_beat + 6'd1;
            end else begin
                out_slot <= out_slot + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        read_addr <= out_beat;
        slot_2    <= out_slot;
        slot_3    <= slot_2;
        slot_4    <= slot_3;
    end

    assign read_enable = {2{release_2}};

    // Delay-line outputs go straight into these registers.
    logic             line_clk;
    logic [1:0][63:0] line_held;

    clock_gate u_line_gate (
        .clk         (clk),
        .enable      (release_3),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
        line_held <= line_data;
    end

    // RB QUEUE
    rb_info_t [3:0] rb_queue;
    logic     [1:0] queue_write;
    logic     [1:0] queue_read;
    logic           push;
    logic           pop;
    rb_info_t       rb_in;
    rb_info_t       rb_out;
    beat_info_t     beat_out;
    logic           last_slot_out;

    assign push = full_in && dr_slot == 2'd0 && dr_ctx.sc == 4'd0;
    assign rb_in = '{rb_in_group: dr_ctx.rb_in_group, group: dr_ctx.group,
                     rb: dr_ctx.rb, last_reg: dr_ctx.last_reg, reg_index: dr_ctx.reg_index,
                     panel: dr_ctx.panel, beam: dr_ctx.beam, coreset: dr_ctx.coreset,
                     owned: dr_ctx.owned};
    assign beat_out = {line_held[1][63:52], line_held[0][63:52]};
    assign rb_out = rb_queue[queue_read];
    assign last_slot_out = slot_4 == LAST_SLOT;
    assign pop = release_4 && beat_out.sc == 4'd11 && last_slot_out;

    for (genvar i = 0; i < 4; i++) begin : g_queue
        logic     entry_clk;
        rb_info_t entry;

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (push && queue_write == 2'(i)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= rb_in;
        end

        assign rb_queue[i] = entry;
    end

    always_ff @(posedge clk) begin
        if (!rst_n || sym_start) begin
            queue_write <= 2'd0;
            queue_read  <= 2'd0;
        end else begin
            if (push) begin
                queue_write <= queue_write + 2'd1;
            end
            if (pop) begin
                queue_read <= queue_read + 2'd1;
            end
        end
    end

    // PILOT POSITION AT THE OUTPUT
    always_ff @(posedge clk) begin
        if (!rst_n || sym_start) begin
            pilot_select <= 4'b0001;
        end else if (release_4 && beat_out.pilot && last_slot_out) begin
            pilot_select <= {pilot_select[2:0], pilot_select[3]};
        end
    end

    // INTERPOLATION
    typedef enum logic [2:0] {
        W40,
        W31,
        W22,
        W13,
        W04
    } blend_t;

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

    // The weighted pair is three operands chosen by the weights, plus 2 for rounding.
    function automatic value_t blend(input blend_t weights, input value_t a, input value_t b);
        logic [31:0]        wide_a;
        logic [31:0]        wide_b;
        logic [31:0]        first;
        logic [31:0]        second;
        logic [31:0]        third;
        logic [1:0][31:0]   partial;
        logic signed [16:0] sum;
        wide_a = 32'(a);
        wide_b = 32'(b);
        case (weights)
            W40: begin
                first = wide_a << 2;
                second = 32'd0;
                third = 32'd0;
            end
            W31: begin
                first = wide_a << 1;
                second = wide_a;
                third = wide_b;
            end
            W22: begin
                first = wide_a << 1;
                second = wide_b << 1;
                third = 32'd0;
            end
            W13: begin
                first = wide_b << 1;
                second = wide_b;
                third = wide_a;
            end
            default: begin
                first = wide_b << 2;
                second = 32'd0;
                third = 32'd0;
            end
        endcase
        partial = compress(first, second, third);
        partial = compress(partial[0], partial[1], 32'd2);
        sum = 17'(prefix_add(partial[0], partial[1], 1'b0));
        return value_t'(sum >>> 2);
    endfunction

    // Pilots and the sc 0 of a group's first RB take the next pilot alone, sc 10
    // and 11 of its last RB the previous one.
    blend_t weights;

    always_comb begin
        case (beat_out.sc)
            4'd0:       weights = (rb_out.rb_in_group == 3'd0) ? W04 : W13;
            4'd2, 4'd6: weights = W31;
            4'd3, 4'd7: weights = W22;
            4'd4, 4'd8: weights = W13;
            4'd10:      weights = (rb_out.rb_in_group == 3'd5) ? W40 : W31;
            4'd11:      weights = (rb_out.rb_in_group == 3'd5) ? W40 : W22;
            default:    weights = W04;
        endcase
    end

    // OUTPUT
    // The beat, its RB fields and the two filtered pilots are registered before
    // the blend, because the store select and the RB queue read leave no time
    // for the weighted sum in the same cycle.
    re_ctx_t                ctx_out;
    logic [LANES-1:0][25:0] d_out;
    logic [LANES-1:0][27:0] h_out;

    assign ctx_out = '{zero: beat_out.zero, pass_last: beat_out.pass_last,
                       carrier_last: beat_out.carrier_last, last_reg: rb_out.last_reg,
                       reg_index: rb_out.reg_index, panel: rb_out.panel, beam: rb_out.beam,
                       coreset: rb_out.coreset, owned: rb_out.owned,
                       pilot_in_group: beat_out.pilot_in_group, pilot: beat_out.pilot,
                       rb_in_group: rb_out.rb_in_group, group: rb_out.group, sc: beat_out.sc,
                       rb: rb_out.rb, k: beat_out.k, carrier: beat_out.carrier, full: 1'b1};

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            logic [1:0] port;
            port = 2'(int'(slot_4) * LANES + lane);
            d_out[lane] = line_held[port[1]][26 * int'(port[0]) +: 26];
        end
    end

    logic                   release_5;
    logic                   blend_clk;
    logic [1:0]             slot_5;
    re_ctx_t                ctx_5;
    logic [LANES-1:0][25:0] d_5;
    blend_t                 weights_5;
    logic [1:0][27:0]       before_5;
    logic [1:0][27:0]       after_5;

    clock_gate u_blend_gate (
        .clk         (clk),
        .enable      (release_4),
        .test_enable (scan_en),
        .gated_clk   (blend_clk)
    );

    always_ff @(posedge blend_clk) begin
        slot_5    <= slot_4;
        ctx_5     <= ctx_out;
        d_5       <= d_out;
        weights_5 <= weights;
        before_5  <= ht_before;
        after_5   <= ht_after;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_5 <= 1'b0;
        end else begin
            release_5 <= release_4;
        end
    end

    always_comb begin
        h_out = '0;
        for (int e = 0; e < NQ; e++) begin
            logic port;
            int   lane;
            port = (NQ == 2) ? 1'(e) : slot_5[0];
            lane = (LANES == 4) ? 2 * int'(ctx_5.panel) + e : e;
            if (port_present(2 * int'(ctx_5.panel) + int'(port), slot_5)) begin
                h_out[lane] = {blend(weights_5, before_5[port][27:14], after_5[port][27:14]),
                               blend(weights_5, before_5[port][13:0], after_5[port][13:0])};
            end
        end
    end

    logic out_clk;

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (release_5),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
        ch_slot <= slot_5;
        ch_ctx  <= ctx_5;
        ch_d    <= d_5;
        ch_h    <= h_out;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ch_valid <= 1'b0;
        end else begin
            ch_valid <= release_5;
        end
    end

    // CHECKS
    a_queue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        push |-> queue_write + 2'd1 != queue_read)
        else $error("RB queue overflow");

    a_no_input_in_flush: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        flush_left != 6'd0 |-> !full_in)
        else $error("full-pass transfer while the delay line drains");

endmodule
