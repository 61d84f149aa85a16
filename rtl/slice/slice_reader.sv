// Burst reader that takes the RE stream and maps every beat onto the carrier grid.
module slice_reader
  import pdcch_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   port_rst_n,     // reset pin ahead of the slice's reset flop
    input  logic                   scan_en,

    // RE PORT
    input  logic                   re_valid,       // port registers, one cycle behind the pins
    input  logic [95:0]            re_data,
    input  logic                   re_last,
    output logic                   re_ready,

    // CONTROL
    input  logic                   sym_start,
    input  logic [7:0]             cur_panel,
    input  logic [3:0]             cur_symbol,
    input  carrier_setup_t [1:0]   cur_setup,
    input  logic [1:0]             cur_active,
    input  logic                   pilot_go,
    input  logic                   full_go,
    output logic                   pilot_done,
    output logic                   full_done,
    output logic                   mismatch,

    // LLR CREDITS
    input  logic                   llr_credit,
    input  logic                   llr_sent,

    // BEATS
    output logic                   rd_valid,
    output logic [1:0]             rd_slot,
    output re_ctx_t                rd_ctx,
    output logic [LANES-1:0][23:0] rd_data
);

    typedef enum logic [1:0] {
        R_IDLE,
        R_RUN,
        R_DROP,
        R_HOLD
    } reader_state_t;

    localparam int SKID_DEPTH = 3;
    localparam logic [4:0] CREDITS_RESET = 5'(LLR_CREDITS);

    // SKID BUFFER
    // The ready pin is registered and the beat lands in the port register one
    // cycle after the transfer, so up to two beats are under way when the
    // reader stops. Three entries keep the stream running at one beat a cycle.
    logic                             ready_q;
    logic                             ready_d;
    logic                             push;
    logic                             pop;
    logic [SKID_DEPTH-1:0][96:0]      skid_entry;
    logic [1:0]                       skid_wr;
    logic [1:0]                       skid_rd;
    logic [1:0]                       skid_count;
    logic [1:0]                       skid_count_next;
    logic [96:0]                      head;

    assign push = re_valid && ready_d;

    for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
        logic        entry_clk;
        logic [96:0] entry_q;

        clock_gate u_cg_entry (
            .clk         (clk),
            .enable      (push && skid_wr == 2'(i)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_q <= {re_last, re_data};
        end

        assign skid_entry[i] = entry_q;
    end

    always_comb begin
        case (skid_rd)
            2'd1:    head = skid_entry[1];
            2'd2:    head = skid_entry[2];
            default: head = skid_entry[0];
        endcase
    end

    assign skid_count_next = skid_count + 2'(push) - 2'(pop);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_wr    <= 2'd0;
            skid_rd    <= 2'd0;
            skid_count <= 2'd0;
            ready_d    <= 1'b0;
        end else begin
            if (push) begin
                skid_wr <= (skid_wr == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_wr + 2'd1;
            end
            if (pop) begin
                skid_rd <= (skid_rd == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_rd + 2'd1;
            end
            skid_count <= skid_count_next;
            ready_d    <= ready_q;
        end
    end

    // SYMBOL CONSTANTS
    logic [1:0][2:0] covering;
    logic [1:0][3:0] group_max;
    logic [1:0][3:0] owned_max;
    logic [1:0]      owned_any;
    logic            first_carrier;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            covering  <= '0;
            group_max <= '0;
        end else if (sym_start) begin
            for (int c = 0; c < 2; c++) begin
                group_max[c] <= cur_setup[c].carrier.groups - 4'd1;
                for (int j = 0; j < CORESETS; j++) begin
                    covering[c][j] <= cur_setup[c].coreset[j].enable &&
                                      (cur_setup[c].coreset[j].duration != 2'd0) &&
                                      (cur_symbol >= cur_setup[c].coreset[j].first) &&
                                      ({1'b0, cur_symbol} < {1'b0, cur_setup[c].coreset[j].first} +
                                                            {3'b000, cur_setup[c].coreset[j].duration});
                end
            end
        end
    end

    // Highest owned group per carrier, for last_reg. It settles two cycles
    // after sym_start, well before the first beat can be mapped.
    always_ff @(posedge clk) begin
        for (int c = 0; c < 2; c++) begin
            logic [3:0] highest;
            logic       any;

            highest = 4'd0;
            any     = 1'b0;
            for (int j = 0; j < CORESETS; j++) begin
                logic [4:0] end_group;
                logic [3:0] clipped;
                end_group = {1'b0, cur_setup[c].coreset[j].start} +
                            {1'b0, cur_setup[c].coreset[j].groups} - 5'd1;
                clipped   = (end_group > {1'b0, group_max[c]}) ? group_max[c] : end_group[3:0];
                if (covering[c][j] && cur_setup[c].coreset[j].groups != 4'd0 &&
                    cur_setup[c].coreset[j].start <= group_max[c]) begin
                    if (!any || clipped > highest) begin
                        highest = clipped;
                    end
                    any = 1'b1;
                end
            end
            owned_max[c] <= rst_n ? highest : 4'd0;
            owned_any[c] <= rst_n && any;
        end
    end

    assign first_carrier = !cur_active[0];

    // GROUP LOOKAHEAD
    // The owner, beam, panel and REG base of the group after the current one
    // are worked out over two cycles. Groups are at least 18 beats long, so
    // the result is ready long before the boundary is reached.
    logic       ahead_carrier;
    logic [3:0] ahead_group;
    logic [1:0] ahead_age;
    logic       ahead_load;
    logic       ahead_init;
    logic       ahead_next_carrier;
    logic [3:0] ahead_next_group;

    logic       lookup_owned;
    logic [1:0] lookup_coreset;
    logic [2:0] lookup_beam;
    logic [3:0] lookup_start;
    logic [1:0] lookup_duration;
    logic [3:0] lookup_first;

    logic       p1_owned;
    logic [1:0] p1_coreset;
    logic [2:0] p1_beam;
    logic [3:0] p1_start;
    logic [1:0] p1_duration;
    logic [3:0] p1_first;

    logic       ahead_owned;
    logic [1:0] ahead_coreset;
    logic [2:0] ahead_beam;
    logic       ahead_panel;
    logic [1:0] ahead_duration;
    logic [7:0] ahead_reg_base;

    always_comb begin
        lookup_owned    = 1'b0;
        lookup_coreset  = 2'd0;
        lookup_beam     = 3'd0;
        lookup_start    = 4'd0;
        lookup_duration = 2'd0;
        lookup_first    = 4'd0;
        for (int j = CORESETS - 1; j >= 0; j--) begin
            logic [3:0] start;
            logic [3:0] groups;
            start  = cur_setup[ahead_carrier].coreset[j].start;
            groups = cur_setup[ahead_carrier].coreset[j].groups;
            if (covering[ahead_carrier][j] && ahead_group >= start &&
                {1'b0, ahead_group} < {1'b0, start} + {1'b0, groups}) begin
                lookup_owned    = 1'b1;
                lookup_coreset  = 2'(j);
                lookup_beam     = cur_setup[ahead_carrier].coreset[j].beam;
                lookup_start    = start;
                lookup_duration = cur_setup[ahead_carrier].coreset[j].duration;
                lookup_first    = cur_setup[ahead_carrier].coreset[j].first;
            end
        end
    end

    always_ff @(posedge clk) begin
        logic [3:0] group_offset;
        logic [6:0] rb_offset;
        logic [7:0] scaled;

        p1_owned    <= lookup_owned;
        p1_coreset  <= lookup_coreset;
        p1_beam     <= lookup_beam;
        p1_start    <= lookup_start;
        p1_duration <= lookup_duration;
        p1_first    <= lookup_first;

        group_offset = ahead_group - p1_start;
        rb_offset    = {1'b0, group_offset, 2'b00} + {2'b00, group_offset, 1'b0};
        scaled       = (p1_duration[0] ? {1'b0, rb_offset} : 8'd0) +
                       (p1_duration[1] ? {rb_offset, 1'b0} : 8'd0);
        ahead_owned    <= p1_owned;
        ahead_coreset  <= p1_coreset;
        ahead_beam     <= p1_beam;
        ahead_panel    <= cur_panel[p1_beam];
        ahead_duration <= p1_duration;
        ahead_reg_base <= p1_owned ? scaled + 8'(cur_symbol - p1_first) : 8'd0;
    end

    assign ahead_next_carrier = (ahead_group == group_max[ahead_carrier]) ? 1'b1 : ahead_carrier;
    assign ahead_next_group   = (ahead_group == group_max[ahead_carrier]) ? 4'd0 : ahead_group + 4'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ahead_carrier <= 1'b0;
            ahead_group   <= 4'd0;
            ahead_age     <= 2'd0;
        end else if (ahead_init) begin
            ahead_carrier <= first_carrier;
            ahead_group   <= 4'd0;
            ahead_age     <= 2'd0;
        end else if (ahead_load) begin
            ahead_carrier <= ahead_next_carrier;
            ahead_group   <= ahead_next_group;
            ahead_age     <= 2'd0;
        end else if (ahead_age != 2'd2) begin
            ahead_age <= ahead_age + 2'd1;
        end
    end

    // POSITION AND GROUP STATE
    reader_state_t state;
    reader_state_t state_next;
    logic          full_pass;
    logic          fill;
    logic          fill_next;
    logic          need_load;
    logic          pos_carrier;
    logic [3:0]    pos_group;
    logic [2:0]    pos_rb_in_group;
    logic [6:0]    pos_rb;
    logic [3:0]    pos_sc;
    logic [9:0]    pos_k;
    logic [7:0]    pos_reg;
    logic          grp_owned;
    logic [1:0]    grp_coreset;
    logic [2:0]    grp_beam;
    logic          grp_panel;
    logic [1:0]    grp_duration;

    logic          sc_last;
    logic          rb_last;
    logic          group_last;
    logic          carrier_end;
    logic          pass_end;
    logic          boundary;
    logic [3:0]    sc_step;
    logic          need_credit;
    logic          credit_ok;
    logic          hold_free;
    logic          running;
    logic          take;
    logic          take_port;
    logic          drop_pop;
    logic          pass_complete;
    logic          start_pilot;
    logic          start_full;
    logic          init_pass;
    logic          init_full;
    logic [4:0]    credit_count;
    logic          hold_valid;
    logic [1:0]    slot_count;

    assign sc_step     = full_pass ? 4'd1 : 4'd4;
    assign sc_last     = full_pass ? (pos_sc == 4'd11) : (pos_sc == 4'd9);
    assign rb_last     = (pos_rb_in_group == 3'd5);
    assign group_last  = (pos_group == group_max[pos_carrier]);
    assign carrier_end = sc_last && rb_last && group_last;
    assign pass_end    = carrier_end && (pos_carrier || !cur_active[1]);
    assign boundary    = sc_last && rb_last && !pass_end;

    assign need_credit = full_pass && (pos_sc == 4'd0) && grp_owned;
    assign credit_ok   = !need_credit || (credit_count >= 5'd2);
    assign hold_free   = !hold_valid || (slot_count == 2'(SLOTS - 1));

    assign running = (state == R_RUN) || start_full;
    assign take = running && !need_load && hold_free && credit_ok &&
                  (fill || skid_count != 2'd0) && (!boundary || ahead_age == 2'd2);
    assign take_port = take && !fill;
    assign drop_pop  = (state == R_DROP) && (skid_count != 2'd0);
    assign pop       = take_port || drop_pop;

    // A pass is complete when its counted beats are taken and the pins have
    // delivered re_last, whichever order the two come in.
    assign pass_complete = (take && pass_end && (fill || head[96])) || (drop_pop && head[96]);

    assign start_pilot = (state == R_IDLE) && pilot_go;
    assign start_full  = (state == R_HOLD) && full_go;
    assign init_full   = pass_complete && !full_pass;
    assign init_pass   = start_pilot || init_full;
    assign ahead_init  = init_pass;
    assign ahead_load  = (need_load && ahead_age == 2'd2) || (take && boundary);

    always_comb begin
        state_next = state;
        fill_next  = fill;
        case (state)
            R_IDLE: begin
                if (start_pilot) begin
                    state_next = R_RUN;
                    fill_next  = 1'b0;
                end
            end
            R_HOLD: begin
                if (start_full) begin
                    state_next = R_RUN;
                end
            end
            default: begin
            end
        endcase
        if (take && pass_end && !fill && !head[96]) begin
            state_next = R_DROP;
        end else if (take && !pass_end && !fill && head[96]) begin
            fill_next = 1'b1;
        end
        if (pass_complete) begin
            state_next = full_pass ? R_IDLE : R_HOLD;
            fill_next  = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state      <= R_IDLE;
            fill       <= 1'b0;
            full_pass  <= 1'b0;
            need_load  <= 1'b0;
            mismatch   <= 1'b0;
            pilot_done <= 1'b0;
            full_done  <= 1'b0;
        end else begin
            state      <= state_next;
            fill       <= fill_next;
            pilot_done <= pass_complete && !full_pass;
            full_done  <= pass_complete && full_pass;

            if (start_pilot) begin
                full_pass <= 1'b0;
            end else if (pass_complete) begin
                full_pass <= !full_pass;
            end

            if (init_pass) begin
                need_load <= 1'b1;
            end else if (ahead_load) begin
                need_load <= 1'b0;
            end

            if (sym_start) begin
                mismatch <= 1'b0;
            end else if (take && !fill && (pass_end != head[96])) begin
                mismatch <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pos_carrier     <= 1'b0;
            pos_group       <= 4'd0;
            pos_rb_in_group <= 3'd0;
            pos_rb          <= 7'd0;
            pos_sc          <= 4'd0;
            pos_k           <= 10'd0;
        end else if (init_pass) begin
            pos_carrier     <= first_carrier;
            pos_group       <= 4'd0;
            pos_rb_in_group <= 3'd0;
            pos_rb          <= 7'd0;
            pos_sc          <= init_full ? 4'd0 : 4'd1;
            pos_k           <= init_full ? 10'd0 : 10'd1;
        end else if (take) begin
            if (!sc_last) begin
                pos_sc <= pos_sc + sc_step;
                pos_k  <= pos_k + 10'(sc_step);
            end else begin
                pos_sc <= full_pass ? 4'd0 : 4'd1;
                if (!rb_last) begin
                    pos_rb_in_group <= pos_rb_in_group + 3'd1;
                    pos_rb          <= pos_rb + 7'd1;
                    pos_k           <= pos_k + 10'(sc_step);
                end else if (!group_last) begin
                    pos_rb_in_group <= 3'd0;
                    pos_group       <= pos_group + 4'd1;
                    pos_rb          <= pos_rb + 7'd1;
                    pos_k           <= pos_k + 10'(sc_step);
                end else begin
                    pos_rb_in_group <= 3'd0;
                    pos_group       <= 4'd0;
                    pos_rb          <= 7'd0;
                    pos_carrier     <= 1'b1;
                    pos_k           <= full_pass ? 10'd0 : 10'd1;
                end
            end
        end
    end

    // The REG index steps by the CORESET duration from RB to RB and restarts
    // from the looked-up base at every group.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pos_reg <= 8'd0;
        end else if (ahead_load) begin
            pos_reg <= ahead_reg_base;
        end else if (take && sc_last && !rb_last) begin
            pos_reg <= pos_reg + 8'(grp_duration);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grp_owned    <= 1'b0;
            grp_coreset  <= 2'd0;
            grp_beam     <= 3'd0;
            grp_panel    <= 1'b0;
            grp_duration <= 2'd0;
        end else if (ahead_load) begin
            grp_owned    <= ahead_owned;
            grp_coreset  <= ahead_coreset;
            grp_beam     <= ahead_beam;
            grp_panel    <= ahead_panel;
            grp_duration <= ahead_duration;
        end
    end

    // LLR CREDITS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_count <= CREDITS_RESET;
        end else begin
            credit_count <= credit_count + 5'(llr_credit) - ((take && need_credit) ? 5'd2 : 5'd0);
        end
    end

    // READY
    logic accept_next;

    assign accept_next = ((state_next == R_RUN) && !fill_next) || (state_next == R_DROP);

    always_ff @(posedge clk) begin
        ready_q <= port_rst_n && rst_n && accept_next && !(need_credit && !credit_ok) &&
                   ({1'b0, skid_count_next} + {2'b00, ready_q} <= 3'(SKID_DEPTH - 1));
    end

    assign re_ready = ready_q;

    // BEAT HOLD AND SLOTS
    re_ctx_t     hold_ctx;
    logic [95:0] hold_data;
    re_ctx_t     ctx_new;
    logic        hold_clk;

    always_comb begin
        ctx_new                = '0;
        ctx_new.zero           = fill;
        ctx_new.pass_last      = pass_end;
        ctx_new.carrier_last   = carrier_end;
        ctx_new.last_reg       = grp_owned && owned_any[pos_carrier] &&
                                 (pos_group == owned_max[pos_carrier]) && rb_last;
        ctx_new.reg_index      = pos_reg;
        ctx_new.panel          = grp_panel;
        ctx_new.beam           = grp_beam;
        ctx_new.coreset        = grp_coreset;
        ctx_new.owned          = grp_owned;
        ctx_new.pilot_in_group = {pos_rb_in_group, 1'b0} + {2'b00, pos_rb_in_group} + {3'b000, pos_sc[3:2]};
        ctx_new.pilot          = (pos_sc[1:0] == 2'b01);
        ctx_new.rb_in_group    = pos_rb_in_group;
        ctx_new.group          = pos_group;
        ctx_new.sc             = pos_sc;
        ctx_new.rb             = pos_rb;
        ctx_new.k              = pos_k;
        ctx_new.carrier        = pos_carrier;
        ctx_new.full           = full_pass;
    end

    clock_gate u_cg_hold (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_ctx  <= ctx_new;
        hold_data <= fill ? 96'd0 : head[95:0];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
            slot_count <= 2'd0;
        end else if (take) begin
            hold_valid <= 1'b1;
            slot_count <= 2'd0;
        end else if (hold_valid) begin
            if (slot_count == 2'(SLOTS - 1)) begin
                hold_valid <= 1'b0;
            end else begin
                slot_count <= slot_count + 2'd1;
            end
        end
    end

    assign rd_valid = hold_valid;
    assign rd_slot  = slot_count;
    assign rd_ctx   = hold_ctx;

    // The slot is read modulo SLOTS, so that the unused values of slot_count select a defined port.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        if (SLOTS == 1) begin : g_direct
            assign rd_data[lane] = hold_data[24 * lane +: 24];
        end else begin : g_slot
            localparam int SLOT_BITS = $clog2(SLOTS);
            assign rd_data[lane] = hold_data[24 * (int'(slot_count[SLOT_BITS-1:0]) * LANES + lane) +: 24];
        end
    end

    // CHECKS
    logic [4:0] unsent;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            unsent <= 5'd0;
        end else begin
            unsent <= unsent + ((take && need_credit) ? 5'd2 : 5'd0) - 5'(llr_sent);
        end
    end

    a_skid_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        push |-> skid_count != 2'(SKID_DEPTH) || pop)
        else $error("RE skid buffer overflow");

    a_slot_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        int'(slot_count) < SLOTS)
        else $error("slot count past the last slot");

    a_credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        credit_count <= CREDITS_RESET)
        else $error("more LLR credits returned than issued");

    a_sent_reserved: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        llr_sent |-> unsent != 5'd0 || (take && need_credit))
        else $error("LLR beat sent without a reserved credit");

endmodule
