// DMRS sequence set-up for the pending command and the pilot bit source of the running symbol.
module slice_chest_dmrs (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // SET-UP FOR THE PENDING COMMAND
    input  logic             next_valid,
    input  logic [6:0]       next_slot,
    input  logic [3:0]       next_symbol,
    input  logic [1:0][15:0] next_nid,
    output logic             dmrs_ready,

    // RUNNING SEQUENCE
    input  logic             sym_start,
    input  logic             pilot_carrier,   // carrier of the pilot at the chest input
    input  logic             pilot_advance,   // last transfer of a pilot beat
    input  logic             pilot_pass_end,  // that beat ends the pilot pass
    output logic [1:0]       pilot_bits       // c(2m) in bit 0, c(2m+1) in bit 1
);

    // x1 after 1600 steps from x1(0) = 1, bit i = x1(1600 + i)
    localparam logic [30:0] X1_START = 31'h5E48_5840;

    // SET-UP TIMING
    localparam int JUMP_STEPS = 100;                // x2 steps a cycle
    localparam int JUMPS = 1600 / JUMP_STEPS;
    localparam int PRODUCT_BITS = 11;

    // Row i holds the state bits that XOR into bit i after the given steps of x2.
    function automatic logic [30:0][30:0] x2_jump(input int steps);
        logic [30:0][30:0] rows;
        logic [30:0]       feedback;
        for (int i = 0; i < 31; i++) begin
            rows[i] = 31'(1) << i;
        end
        for (int n = 0; n < steps; n++) begin
            feedback = rows[0] ^ rows[1] ^ rows[2] ^ rows[3];
            for (int i = 0; i < 30; i++) begin
                rows[i] = rows[i + 1];
            end
            rows[30] = feedback;
        end
        return rows;
    endfunction

    localparam logic [30:0][30:0] X2_JUMP = x2_jump(JUMP_STEPS);

    function automatic logic [30:0] x2_advance(input logic [30:0] state);
        logic [30:0] next;
        for (int i = 0; i < 31; i++) begin
            next[i] = ^(state & X2_JUMP[i]);
        end
        return next;
    endfunction

    // two steps a pilot
    function automatic logic [30:0] x1_step2(input logic [30:0] state);
        return {state[4] ^ state[1], state[3] ^ state[0], state[30:2]};
    endfunction

    function automatic logic [30:0] x2_step2(input logic [30:0] state);
        return {state[4] ^ state[3] ^ state[2] ^ state[1],
                state[3] ^ state[2] ^ state[1] ^ state[0],
                state[30:2]};
    endfunction

    // SET-UP STATE
    typedef enum logic [1:0] {
        IDLE,
        MULTIPLY,
        JUMP
    } setup_state_t;

    setup_state_t     state;
    logic             carrier;
    logic [3:0]       step;
    logic [10:0]      multiplier;
    logic [13:0]      multiplicand;
    logic [13:0]      product;
    logic [30:0]      x2;
    logic             done;
    logic [6:0]       held_slot;
    logic [3:0]       held_symbol;
    logic [1:0][15:0] held_nid;
    logic [1:0][30:0] result_x2;           // x2 after 1600 steps for the pending command
    logic [1:0][30:0] start_x2;            // the same for the running symbol

    logic             held_matches;
    logic             begin_setup;
    logic [13:0]      product_next;
    logic [10:0]      symbol_count;
    logic [15:0]      carrier_nid;

    // The pending command is set up when the held copy equals it. The set-up
    // starts from a registered copy of the comparison, because its start loads
    // wide registers; ready follows the comparison itself, so a stale copy can
    // only start a needless set-up.
    logic held_differs;

    logic held_equal;

    assign held_equal = held_slot == next_slot && held_symbol == next_symbol && held_nid == next_nid;
    assign held_matches = done && held_equal;
    assign begin_setup = state == IDLE && next_valid && (!done || held_differs);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            held_differs <= 1'b1;
        end else begin
            held_differs <= !held_equal;
        end
    end

    // Only the low 14 bits of (14*ns + l + 1)*(2*NID + 1) reach cinit.
    assign symbol_count = 11'(14 * held_slot) + 11'(held_symbol) + 11'd1;
    assign carrier_nid = held_nid[carrier];
    assign product_next = product + (multiplier[0] ? multiplicand : 14'd0);

    // SET-UP SEQUENCER
    // dmrs_ready lags the command by a cycle. It cannot start a symbol by a
    // stale value because the command that a sym_start takes is no longer pending.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state      <= IDLE;
            carrier    <= 1'b0;
            step       <= 4'd0;
            done       <= 1'b0;
            dmrs_ready <= 1'b0;
        end else begin
            dmrs_ready <= next_valid && held_matches && !sym_start;
            case (state)
                IDLE: begin
                    if (begin_setup) begin
                        state   <= MULTIPLY;
                        carrier <= 1'b0;
                        step    <= 4'd0;
                        done    <= 1'b0;
                    end
                end
                MULTIPLY: begin
                    if (step == 4'(PRODUCT_BITS - 1)) begin
                        state <= JUMP;
                        step  <= 4'd0;
                    end else begin
                        step <= step + 4'd1;
                    end
                end
                default: begin
                    if (step == 4'(JUMPS - 1)) begin
                        step <= 4'd0;
                        if (carrier) begin
                            state <= IDLE;
                            done  <= 1'b1;
                        end else begin
                            state   <= MULTIPLY;
                            carrier <= 1'b1;
                        end
                    end else begin
                        step <= step + 4'd1;
                    end
                end
            endcase
        end
    end

    // SET-UP DATAPATH
    always_ff @(posedge clk) begin
        if (begin_setup) begin
            held_slot   <= next_slot;
            held_symbol <= next_symbol;
            held_nid    <= next_nid;
        end
    end

    always_ff @(posedge clk) begin
        case (state)
            IDLE: begin
                if (begin_setup) begin
                    product      <= 14'd0;
                    multiplier   <= 11'(14 * next_slot) + 11'(next_symbol) + 11'd1;
                    multiplicand <= {next_nid[0][12:0], 1'b1};
                end
            end
            MULTIPLY: begin
                multiplier   <= multiplier >> 1;
                multiplicand <= multiplicand << 1;
                product      <= product_next;
                if (step == 4'(PRODUCT_BITS - 1)) begin
                    x2 <= {product_next, carrier_nid, 1'b0};
                end
            end
            default: begin
                x2 <= x2_advance(x2);
                if (step == 4'(JUMPS - 1)) begin
                    product      <= 14'd0;
                    multiplier   <= symbol_count;
                    multiplicand <= {held_nid[1][12:0], 1'b1};
                end
            end
        endcase
    end

    // RESULT AND RUNNING BANKS
    logic start_clk;

    for (genvar c = 0; c < 2; c++) begin : g_result
        logic        load;
        logic        bank_clk;
        logic [30:0] bank;

        assign load = state == JUMP && step == 4'(JUMPS - 1) && carrier == 1'(c);

        clock_gate u_result_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (bank_clk)
        );

        always_ff @(posedge bank_clk) begin
            bank <= x2_advance(x2);
        end

        assign result_x2[c] = bank;
    end

    // The pending command's result moves to the running bank when its symbol starts.
    clock_gate u_start_gate (
        .clk         (clk),
        .enable      (sym_start),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
        start_x2 <= result_x2;
    end

    // PILOT BITS
    logic        rearm;                    // next pilot starts its carrier's sequence over
    logic        run_carrier;
    logic [30:0] run_x1;
    logic [30:0] run_x2;
    logic        fresh;
    logic [30:0] base_x1;
    logic [30:0] base_x2;

    // Carriers follow each other in a pass, so one running pair serves both.
    assign fresh = rearm || pilot_carrier != run_carrier;
    assign base_x1 = fresh ? X1_START : run_x1;
    assign base_x2 = fresh ? start_x2[pilot_carrier] : run_x2;
    assign pilot_bits = base_x1[1:0] ^ base_x2[1:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rearm       <= 1'b1;
            run_carrier <= 1'b0;
        end else if (sym_start) begin
            rearm <= 1'b1;
        end else if (pilot_advance) begin
            rearm       <= pilot_pass_end;
            run_carrier <= pilot_carrier;
        end
    end

    always_ff @(posedge clk) begin
        if (pilot_advance) begin
            run_x1 <= x1_step2(base_x1);
            run_x2 <= x2_step2(base_x2);
        end
    end

endmodule
