// Adds the tracking reports per beam and runs the timing, frequency and Doppler loops once per symbol.
module spine_loops
    import pdcch_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             open_valid,
    input  logic [1:0]       open_tag,

    input  logic [3:0]       trk_valid,
    input  logic [3:0][1:0]  trk_tag,
    input  logic [3:0][2:0]  trk_beam,
    input  logic [3:0][63:0] trk_data,

    input  logic             release_valid,
    input  logic [1:0]       release_tag,

    input  logic [3:0]       kt,
    input  logic [3:0]       kf1,
    input  logic [3:0]       kf2,
    input  logic [3:0]       kd,

    output logic             beam_valid,
    output logic [1:0]       beam_tag,
    output logic [2:0]       beam_index,
    output beam_state_t      beam_state,

    output logic [7:0][15:0] beam_theta,
    output logic [7:0][15:0] beam_tau,
    output logic [7:0][15:0] beam_nu,
    output logic [7:0][1:0]  beam_cls
);

    localparam int SLICES = 4;
    localparam int WINDOW = 8;               // cycles from release_valid to the update

    typedef struct packed {
        logic [3:0] kd;
        logic [3:0] kf2;
        logic [3:0] kf1;
        logic [3:0] kt;
    } gains_t;

    typedef struct packed {
        logic        valid;
        logic [1:0]  tag;
        logic        released;
        logic [2:0]  count;                  // cycles left until the update may start
        gains_t      gains;
    } symbol_t;

    typedef struct packed {
        logic signed [17:0] timing_q;
        logic signed [17:0] freq_q;
        logic signed [17:0] doppler;
        logic signed [17:0] energy;
    } totals_t;

    // SYMBOL QUEUE
    // A symbol without active carriers is released two cycles after it opens,
    // so the next symbol can open and be released while the previous one is
    // still in its report window. Two entries cover that case, because a
    // third symbol needs the slices to have taken the first one's beam state.
    symbol_t    queue [2];
    symbol_t    queue_next [2];
    logic       sweep_active;
    logic [2:0] sweep_index;
    logic       start;

    assign start = queue[0].valid && queue[0].released && queue[0].count == 3'd0
                   && (!sweep_active || sweep_index == 3'd7);

    always_comb begin
        queue_next = queue;

        for (int e = 0; e < 2; e++) begin
            if (queue_next[e].released && queue_next[e].count != 3'd0) begin
                queue_next[e].count = queue_next[e].count - 3'd1;
            end
        end

        if (start) begin
            queue_next[0] = queue_next[1];
            queue_next[1] = '0;
        end

        if (release_valid) begin
            if (queue_next[0].valid && !queue_next[0].released && queue_next[0].tag == release_tag) begin
                queue_next[0].released = 1'b1;
                queue_next[0].count = 3'(WINDOW - 1);
                queue_next[0].gains = '{kd: kd, kf2: kf2, kf1: kf1, kt: kt};
            end else if (queue_next[1].valid && !queue_next[1].released && queue_next[1].tag == release_tag) begin
                queue_next[1].released = 1'b1;
                queue_next[1].count = 3'(WINDOW - 1);
                queue_next[1].gains = '{kd: kd, kf2: kf2, kf1: kf1, kt: kt};
            end
        end

        if (open_valid) begin
            if (!queue_next[0].valid) begin
                queue_next[0] = '{valid: 1'b1, tag: open_tag, released: 1'b0, count: 3'd0, gains: '0};
            end else begin
                queue_next[1] = '{valid: 1'b1, tag: open_tag, released: 1'b0, count: 3'd0, gains: '0};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue[0] <= '0;
            queue[1] <= '0;
        end else begin
            queue[0] <= queue_next[0];
            queue[1] <= queue_next[1];
        end
    end

    // SLICES IN TIME
    // A slice sends its partial sums with its first report, through input
    // registers of the same depth. A slice whose first report comes after the
    // release missed the CPE collection as well, so all its reports are
    // dropped and the update sees the same slices as the correction.
    logic       head_released;
    logic [3:0] in_time;
    logic [3:0] accept;

    assign head_released = queue[0].released || (release_valid && release_tag == queue[0].tag);

    always_comb begin
        for (int s = 0; s < SLICES; s++) begin
            accept[s] = trk_valid[s] && queue[0].valid && trk_tag[s] == queue[0].tag && !start
                        && (in_time[s] || !head_released);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            in_time <= 4'd0;
        end else begin
            in_time <= in_time | accept;
        end
    end

    // REPORT REGISTERS
    // The beam number is decoded on the way in to keep the decoder out of the
    // accumulator stage. The figures follow the input registers, which hold
    // each report, because the hit bits alone decide whether they are added.
    logic [7:0]         report_hit [SLICES];
    logic signed [15:0] report_timing_q [SLICES];
    logic signed [15:0] report_freq_q [SLICES];
    logic signed [15:0] report_doppler [SLICES];
    logic signed [15:0] report_energy [SLICES];

    for (genvar s = 0; s < SLICES; s++) begin : g_report
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                report_hit[s] <= 8'd0;
            end else begin
                report_hit[s] <= accept[s] ? 8'd1 << trk_beam[s] : 8'd0;
            end
        end

        always_ff @(posedge clk) begin
            report_timing_q[s] <= trk_data[s][15:0];
            report_freq_q[s]   <= trk_data[s][31:16];
            report_doppler[s]  <= trk_data[s][47:32];
            report_energy[s]   <= trk_data[s][63:48];
        end
    end

    // ACCUMULATORS
    // A beam's reports of one cycle are added first and reach its total a
    // cycle later. The update window leaves eight cycles from the release to
    // the first read, so the extra stage lands every report of a symbol before
    // its beam is read. Slices 0 and 1, and 2 and 3, are added once for all
    // beams, so that each beam picks one term per pair and adds two.
    totals_t    totals [BEAMS];
    logic [7:0] read_select;                 // one-hot copy of sweep_index while reading
    totals_t    report [SLICES];
    totals_t    pair_sum [2];

    always_comb begin
        for (int s = 0; s < SLICES; s++) begin
            report[s].timing_q = 18'(report_timing_q[s]);
            report[s].freq_q   = 18'(report_freq_q[s]);
            report[s].doppler  = 18'(report_doppler[s]);
            report[s].energy   = 18'(report_energy[s]);
        end
        for (int p = 0; p < 2; p++) begin
            pair_sum[p].timing_q = report[2*p].timing_q + report[2*p+1].timing_q;
            pair_sum[p].freq_q   = report[2*p].freq_q + report[2*p+1].freq_q;
            pair_sum[p].doppler  = report[2*p].doppler + report[2*p+1].doppler;
            pair_sum[p].energy   = report[2*p].energy + report[2*p+1].energy;
        end
    end

    for (genvar b = 0; b < BEAMS; b++) begin : g_accumulate
        logic               hit [SLICES];
        logic               restart;
        logic               enable;
        logic               accumulate_clk;
        totals_t            term [2];
        logic               added_valid_q;
        totals_t            added_q;
        totals_t            base;
        totals_t            sum;

        always_comb begin
            for (int s = 0; s < SLICES; s++) begin
                hit[s] = report_hit[s][b];
            end
            for (int p = 0; p < 2; p++) begin
                if (hit[2*p] && hit[2*p+1]) begin
                    term[p] = pair_sum[p];
                end else if (hit[2*p]) begin
                    term[p] = report[2*p];
                end else if (hit[2*p+1]) begin
                    term[p] = report[2*p+1];
                end else begin
                    term[p] = '0;
                end
            end
        end

        // reports of this cycle, zero without a hit
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                added_valid_q <= 1'b0;
            end else begin
                added_valid_q <= hit[0] || hit[1] || hit[2] || hit[3];
            end
        end

        always_ff @(posedge clk) begin
            added_q.timing_q <= term[0].timing_q + term[1].timing_q;
            added_q.freq_q   <= term[0].freq_q + term[1].freq_q;
            added_q.doppler  <= term[0].doppler + term[1].doppler;
            added_q.energy   <= term[0].energy + term[1].energy;
        end

        // The sweep reads a beam and restarts it in the same cycle, keeping any
        // reports that land then.
        assign restart = read_select[b];
        assign enable = restart || added_valid_q || !rst_n;
        assign base = restart ? '0 : sum;

        clock_gate u_accumulate_gate (
            .clk         (clk),
            .enable      (enable),
            .test_enable (scan_en),
            .gated_clk   (accumulate_clk)
        );

        always_ff @(posedge accumulate_clk) begin
            if (!rst_n) begin
                sum <= '0;
            end else begin
                sum.timing_q <= base.timing_q + added_q.timing_q;
                sum.freq_q   <= base.freq_q + added_q.freq_q;
                sum.doppler  <= base.doppler + added_q.doppler;
                sum.energy   <= base.energy + added_q.energy;
            end
        end

        assign totals[b] = sum;
    end

    // SWEEP
    logic [1:0] sweep_tag;
    gains_t     sweep_gains;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sweep_active <= 1'b0;
            sweep_index  <= 3'd0;
            read_select  <= 8'd0;
            sweep_tag    <= 2'd0;
            sweep_gains  <= '0;
        end else begin
            if (start) begin
                sweep_active <= 1'b1;
                sweep_index  <= 3'd0;
                read_select  <= 8'd1;
                sweep_tag    <= queue[0].tag;
                sweep_gains  <= queue[0].gains;
            end else if (sweep_active) begin
                sweep_active <= sweep_index != 3'd7;
                sweep_index  <= sweep_index + 3'd1;
                read_select  <= read_select << 1;
            end
        end
    end

    // BEAM STATE
    logic signed [15:0] theta [BEAMS];
    logic signed [15:0] tau [BEAMS];
    logic signed [15:0] nu [BEAMS];
    logic        [1:0]  cls [BEAMS];
    logic signed [17:0] doppler_mean [BEAMS];
    logic signed [17:0] energy_mean [BEAMS];

    // LOOP STAGE 1: READ
    logic               read_valid;
    logic [2:0]         read_index;
    logic [1:0]         read_tag;
    gains_t             read_gains;
    totals_t            read_totals;
    logic signed [15:0] read_theta;
    logic signed [15:0] read_tau;
    logic signed [15:0] read_nu;
    logic signed [17:0] read_doppler_mean;
    logic signed [17:0] read_energy_mean;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_index <= 3'd0;
            read_tag   <= 2'd0;
        end else begin
            read_valid <= sweep_active;
            read_index <= sweep_index;
            read_tag   <= sweep_tag;
        end
    end

    always_ff @(posedge clk) begin
        if (sweep_active) begin
            read_gains        <= sweep_gains;
            read_totals       <= totals[sweep_index];
            read_theta        <= theta[sweep_index];
            read_tau          <= tau[sweep_index];
            read_nu           <= nu[sweep_index];
            read_doppler_mean <= doppler_mean[sweep_index];
            read_energy_mean  <= energy_mean[sweep_index];
        end
    end

    // LOOP STAGE 2: TIMING RAMP, FREQUENCY, DOPPLER DIFFERENCES
    logic               timing_up;
    logic               timing_down;
    logic               freq_up;
    logic               freq_down;
    logic        [15:0] tau_step;
    logic signed [17:0] nu_step;
    logic signed [17:0] nu_sum;
    logic signed [15:0] nu_saturated;

    assign timing_up = !read_totals.timing_q[17] && read_totals.timing_q != 18'sd0;
    assign timing_down = read_totals.timing_q[17];
    assign freq_up = !read_totals.freq_q[17] && read_totals.freq_q != 18'sd0;
    assign freq_down = read_totals.freq_q[17];

    always_comb begin
        tau_step = 16'd0;
        if (timing_up) begin
            tau_step = 16'd1 << read_gains.kt;
        end else if (timing_down) begin
            tau_step = 16'(-(17'd1 << read_gains.kt));
        end

        nu_step = 18'sd0;
        if (freq_up) begin
            nu_step = 18'sd1 <<< read_gains.kf1;
        end else if (freq_down) begin
            nu_step = -(18'sd1 <<< read_gains.kf1);
        end
    end

    assign nu_sum = 18'(read_nu) + nu_step;
    assign nu_saturated = nu_sum > 18'sd32767 ? 16'sh7fff : nu_sum < -18'sd32768 ? 16'sh8000 : 16'(nu_sum);

    logic               update_valid;
    logic [2:0]         update_index;
    logic [1:0]         update_tag;
    logic [3:0]         update_kf2;
    logic [3:0]         update_kd;
    logic               update_freq_up;
    logic               update_freq_down;
    logic               update_energy_positive;
    logic signed [15:0] update_theta;
    logic signed [15:0] update_tau;
    logic signed [15:0] update_nu;
    logic signed [17:0] update_doppler_mean;
    logic signed [17:0] update_energy_mean;
    logic signed [18:0] update_doppler_error;
    logic signed [18:0] update_energy_error;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
            update_index <= 3'd0;
            update_tag   <= 2'd0;
        end else begin
            update_valid <= read_valid;
            update_index <= read_index;
            update_tag   <= read_tag;
        end
    end

    always_ff @(posedge clk) begin
        if (read_valid) begin
            update_kf2             <= read_gains.kf2;
            update_kd              <= read_gains.kd;
            update_freq_up         <= freq_up;
            update_freq_down       <= freq_down;
            update_energy_positive <= !read_totals.energy[17] && read_totals.energy != 18'sd0;
            update_theta           <= read_theta;
            update_tau             <= read_tau + tau_step;
            update_nu              <= nu_saturated;
            update_doppler_mean    <= read_doppler_mean;
            update_energy_mean     <= read_energy_mean;
            update_doppler_error   <= 19'(read_totals.doppler) - 19'(read_doppler_mean);
            update_energy_error    <= 19'(read_totals.energy) - 19'(read_energy_mean);
        end
    end

    // LOOP STAGE 3: START PHASE, DOPPLER AND ENERGY MEANS
    logic        [15:0] theta_step;
    logic signed [17:0] doppler_next;
    logic signed [17:0] energy_next;

    always_comb begin
        theta_step = 16'd0;
        if (update_freq_up) begin
            theta_step = 16'd1 << update_kf2;
        end else if (update_freq_down) begin
            theta_step = 16'(-(17'd1 << update_kf2));
        end
    end

    // The means stay between their old value and the new total, so 18 bits
    // hold them.
    assign doppler_next = 18'(19'(update_doppler_mean) + (update_doppler_error >>> update_kd));
    assign energy_next = 18'(19'(update_energy_mean) + (update_energy_error >>> update_kd));

    logic               write_valid;
    logic [2:0]         write_index;
    logic [1:0]         write_tag;
    logic signed [15:0] write_theta;
    logic signed [15:0] write_tau;
    logic signed [15:0] write_nu;
    logic signed [17:0] write_doppler_mean;
    logic signed [17:0] write_energy_mean;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_index <= 3'd0;
            write_tag   <= 2'd0;
        end else begin
            write_valid <= update_valid;
            write_index <= update_index;
            write_tag   <= update_tag;
        end
    end

    always_ff @(posedge clk) begin
        if (update_valid) begin
            write_theta        <= update_theta + update_nu + theta_step;
            write_tau          <= update_tau;
            write_nu           <= update_nu;
            write_doppler_mean <= update_energy_positive ? doppler_next : update_doppler_mean;
            write_energy_mean  <= update_energy_positive ? energy_next : update_energy_mean;
        end
    end

    // LOOP STAGE 4: DOPPLER CLASS AND WRITE-BACK
    logic signed [20:0] doppler_wide;
    logic signed [20:0] energy_wide;
    logic        [1:0]  write_cls;

    assign doppler_wide = 21'(write_doppler_mean);
    assign energy_wide = 21'(write_energy_mean);

    always_comb begin
        if ((doppler_wide <<< 3) < energy_wide) begin
            write_cls = 2'd0;
        end else if ((doppler_wide <<< 2) < energy_wide) begin
            write_cls = 2'd1;
        end else if ((doppler_wide <<< 1) < energy_wide) begin
            write_cls = 2'd2;
        end else begin
            write_cls = 2'd3;
        end
    end

    for (genvar b = 0; b < BEAMS; b++) begin : g_beam
        logic               state_clk;
        logic signed [15:0] theta_q;
        logic signed [15:0] tau_q;
        logic signed [15:0] nu_q;
        logic        [1:0]  cls_q;
        logic signed [17:0] doppler_mean_q;
        logic signed [17:0] energy_mean_q;

        clock_gate u_state_gate (
            .clk         (clk),
            .enable      ((write_valid && write_index == 3'(b)) || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (state_clk)
        );

        always_ff @(posedge state_clk) begin
            if (!rst_n) begin
                theta_q        <= 16'sd0;
                tau_q          <= 16'sd0;
                nu_q           <= 16'sd0;
                cls_q          <= 2'd0;
                doppler_mean_q <= 18'sd0;
                energy_mean_q  <= 18'sd0;
            end else begin
                theta_q        <= write_theta;
                tau_q          <= write_tau;
                nu_q           <= write_nu;
                cls_q          <= write_cls;
                doppler_mean_q <= write_doppler_mean;
                energy_mean_q  <= write_energy_mean;
            end
        end

        assign theta[b] = theta_q;
        assign tau[b] = tau_q;
        assign nu[b] = nu_q;
        assign cls[b] = cls_q;
        assign doppler_mean[b] = doppler_mean_q;
        assign energy_mean[b] = energy_mean_q;

        assign beam_theta[b] = theta[b];
        assign beam_tau[b] = tau[b];
        assign beam_nu[b] = nu[b];
        assign beam_cls[b] = cls[b];
    end

    // BROADCAST
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beam_valid <= 1'b0;
            beam_tag   <= 2'd0;
            beam_index <= 3'd0;
            beam_state <= '0;
        end else begin
            beam_valid <= write_valid;
            if (write_valid) begin
                beam_tag   <= write_tag;
                beam_index <= write_index;
                beam_state <= '{cls: write_cls, tau: write_tau, theta: write_theta};
            end
        end
    end

    // ASSERTIONS
    a_release_known : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        release_valid |-> (queue[0].valid && !queue[0].released && queue[0].tag == release_tag)
                          || (queue[1].valid && !queue[1].released && queue[1].tag == release_tag))
        else $error("spine_loops: release of a symbol that was not opened");

    a_queue_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) open_valid |-> !queue[1].valid || start)
        else $error("spine_loops: a third symbol opened before the oldest update started");

endmodule
