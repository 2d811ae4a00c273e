// ============================================================================
// bfa_seq.sv
// Trace sequencer, configuration apply and status counters
// ============================================================================

module bfa_seq (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cap_valid,
    input  logic        cap_start,
    input  logic        cfg_pending,
    input  logic        mode_lr,
    input  logic        loop_en,
    input  logic [10:0] trace_len_m1,
    input  logic [7:0]  avg_m1,
    input  logic        src_lr,
    input  logic        src_hr,
    input  logic        fifo_drop,
    output logic        dist_valid,
    output logic        dist_first,
    output logic        dist_first_trace,
    output logic        dist_last_trace,
    output logic        dist_run,
    output logic [10:0] dist_pos,
    output logic        cfg_apply,
    input  logic        cfg_loaded,
    output logic        sel_lr,
    output logic        loop_valid,
    output logic        loop_last,
    output logic        loop_close,
    output logic [10:0] loop_pos,
    output logic [15:0] early_starts,
    output logic [15:0] skipped_traces,
    output logic [15:0] fifo_drops,
    output logic [15:0] averages,
    output logic        switching
);

    // ------------------------------------------------------------------------
    // Trace acceptance
    // ------------------------------------------------------------------------

    logic [10:0] last_pos;

    assign last_pos = (trace_len_m1 < 11'd31) ? 11'd31 : trace_len_m1;

    // Beats launched on the other source are dropped here, ahead of every
    // counter, while the running clock differs from the configured mode.
    logic source_ok;
    logic valid;

    assign source_ok = mode_lr ? src_lr : src_hr;
    assign valid     = cap_valid & source_ok;

    // The window counts the beats left in the trace of the latest start,
    // processed or not, so a start inside it is early.
    logic [10:0] window;
    logic        active;
    logic [10:0] pos_next;
    logic [5:0]  idle;
    logic        start;
    logic        early;
    logic        skip;
    logic        accept;

    assign start  = valid & cap_start;
    assign early  = start & (window != 11'd0);
    assign skip   = start & ~early & cfg_pending;
    assign accept = start & ~early & ~cfg_pending;

    // Beat of an accepted trace
    logic        beat;
    logic [10:0] pos;
    logic        trace_end;

    assign beat      = accept | (valid & ~start & active);
    assign pos       = accept ? 11'd0 : pos_next;
    assign trace_end = beat & (pos == last_pos);

    // A pending update cuts a trace whose stream stopped, on the 64th cycle
    // in a row without a valid beat.
    logic idle_cut;
    logic cut;

    assign idle_cut = active & ~valid & cfg_pending & (idle == 6'd63);
    assign cut      = (early & active) | idle_cut;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window   <= '0;
            active   <= 1'b0;
            pos_next <= '0;
            idle     <= '0;
        end else begin
            if (cfg_loaded || idle_cut) begin
                window <= '0;
            end else if (start) begin
                window <= last_pos;
            end else if (valid && window != 11'd0) begin
                window <= window - 11'd1;
            end

            if (accept) begin
                active <= 1'b1;
            end else if (trace_end || cut) begin
                active <= 1'b0;
            end

            if (beat) begin
                pos_next <= pos + 11'd1;
            end

            if (valid || !active) begin
                idle <= '0;
            end else if (idle != 6'd63) begin
                idle <= idle + 6'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Averages
    // ------------------------------------------------------------------------

    logic [7:0] trace_index;
    logic       first_trace_q;
    logic       last_trace_q;
    logic       first_trace;
    logic       last_trace;

    assign first_trace = accept ? (trace_index == 8'd0)   : first_trace_q;
    assign last_trace  = accept ? (trace_index == avg_m1) : last_trace_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trace_index   <= '0;
            first_trace_q <= 1'b0;
            last_trace_q  <= 1'b0;
        end else begin
            if (accept) begin
                first_trace_q <= first_trace;
                last_trace_q  <= last_trace;
            end

            if (early || idle_cut || cfg_loaded) begin
                trace_index <= '0;
            end else if (trace_end) begin
                trace_index <= last_trace ? 8'd0 : trace_index + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Distribution register inputs
    // ------------------------------------------------------------------------

    assign dist_valid       = beat;
    assign dist_first       = accept;
    assign dist_first_trace = first_trace;
    assign dist_last_trace  = last_trace;
    assign dist_run         = accept | active;
    assign dist_pos         = pos;

    // ------------------------------------------------------------------------
    // Drain and apply
    // ------------------------------------------------------------------------

    // The drain counter also restarts at an apply that loads, so that no
    // second apply is issued before the ring has lowered cfg_pending. An
    // apply that meets a ring reset loads nothing and changes no state here.
    logic [5:0] drain;
    logic       applied;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain     <= '0;
            cfg_apply <= 1'b0;
            applied   <= 1'b0;
            sel_lr    <= 1'b0;
        end else begin
            if (trace_end || cut || cfg_loaded) begin
                drain <= 6'd32;
            end else if (drain != 6'd0) begin
                drain <= drain - 6'd1;
            end

            cfg_apply <= cfg_pending && !active && (drain == 6'd0) && !cfg_apply;
            applied   <= cfg_loaded;

            // The working configuration is new in the cycle after the apply.
            if (applied) begin
                sel_lr <= mode_lr;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Loop requests
    // ------------------------------------------------------------------------

    // A cut trace whose results are being sent gets a closing word in the
    // slot of the cut, at the first position that was not processed.
    logic close;

    assign close = cut & last_trace_q & loop_en;

    // Requests wait ten cycles so that the state word is read in cycle 11.
    localparam int DELAY = 10;

    logic [DELAY-1:0]       request_valid_q;
    logic [DELAY-1:0]       request_last_q;
    logic [DELAY-1:0]       request_close_q;
    logic [DELAY-1:0][10:0] request_pos_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid_q <= '0;
        end else begin
            request_valid_q <= {request_valid_q[DELAY-2:0], (beat & last_trace & loop_en) | close};
        end
    end

    always_ff @(posedge clk) begin
        request_last_q  <= {request_last_q[DELAY-2:0], trace_end};
        request_close_q <= {request_close_q[DELAY-2:0], close};
        request_pos_q   <= {request_pos_q[DELAY-2:0], pos};
    end

    assign loop_valid = request_valid_q[DELAY-1];
    assign loop_last  = request_last_q[DELAY-1];
    assign loop_close = request_close_q[DELAY-1];
    assign loop_pos   = request_pos_q[DELAY-1];

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_starts   <= '0;
            skipped_traces <= '0;
            fifo_drops     <= '0;
            averages       <= '0;
            switching      <= 1'b0;
        end else begin
            if (early && early_starts != 16'hffff) begin
                early_starts <= early_starts + 16'd1;
            end
            if (skip && skipped_traces != 16'hffff) begin
                skipped_traces <= skipped_traces + 16'd1;
            end
            if (fifo_drop && fifo_drops != 16'hffff) begin
                fifo_drops <= fifo_drops + 16'd1;
            end
            if (trace_end && last_trace) begin
                averages <= averages + 16'd1;
            end
            switching <= sel_lr ? ~src_lr : ~src_hr;
        end
    end

endmodule
