// ============================================================================
// fll_pi.sv
// Proportional-integral update and result word
// ============================================================================

module fll_pi (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [3:0]  kp_shift,
    input  logic [3:0]  ki_shift,
    input  logic [15:0] tone_pos1,
    input  logic [15:0] tone_pos2,
    input  logic        in_valid,
    input  logic        in_last,
    input  logic        in_close,
    input  logic        in_first,
    input  logic        in_held,
    input  logic [10:0] in_pos,
    input  logic [15:0] in_est,
    input  logic [13:0] in_integ,
    input  logic [1:0]  in_pair,
    input  logic [15:0] in_meas,
    output logic        out_valid,
    output logic        out_write,
    output logic        out_last,
    output logic [10:0] out_pos,
    output logic [31:0] out_word,
    output logic [31:0] out_state
);

    // ------------------------------------------------------------------------
    // Update context
    // ------------------------------------------------------------------------

    // The context enters with the normalized sums and waits nine cycles for
    // the measured shift.
    localparam int DELAY = 9;

    typedef struct packed {
        logic        last;
        logic        close;
        logic        first;
        logic        held;
        logic [10:0] pos;
        logic [15:0] est;
        logic [13:0] integ;
        logic [1:0]  pair;
    } context_t;

    context_t             context_in;
    context_t [DELAY-1:0] context_q;
    logic     [DELAY-1:0] valid_q;

    assign context_in = {in_last, in_close, in_first, in_held, in_pos, in_est, in_integ, in_pair};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= '0;
        end else begin
            valid_q <= {valid_q[DELAY-2:0], in_valid};
        end
    end

    always_ff @(posedge clk) begin
        context_q <= {context_q[DELAY-2:0], context_in};
    end

    context_t context_24;

    assign context_24 = context_q[DELAY-1];

    // ------------------------------------------------------------------------
    // Error and shifts
    // ------------------------------------------------------------------------

    logic signed [16:0] error;
    logic signed [16:0] error_i;
    logic signed [16:0] error_p;

    assign error   = $signed({1'b0, in_meas}) - $signed({1'b0, context_24.est});
    assign error_i = error >>> ki_shift;
    assign error_p = error >>> kp_shift;

    logic               valid_25;
    context_t           context_25;
    logic signed [16:0] error_i_25;
    logic signed [16:0] error_p_25;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_25 <= 1'b0;
        end else begin
            valid_25 <= valid_q[DELAY-1];
        end
    end

    always_ff @(posedge clk) begin
        context_25 <= context_24;
        error_i_25 <= error_i;
        error_p_25 <= error_p;
    end

    // ------------------------------------------------------------------------
    // Integrator and proportional term
    // ------------------------------------------------------------------------

    logic signed [17:0] integ_sum;
    logic signed [13:0] integ_new;
    logic signed [17:0] est_part;

    assign integ_sum = $signed(context_25.integ) + error_i_25;
    assign est_part  = $signed({2'b00, context_25.est}) + error_p_25;

    always_comb begin
        if (integ_sum < -18'sd8192) begin
            integ_new = -14'sd8192;
        end else if (integ_sum > 18'sd8191) begin
            integ_new = 14'sd8191;
        end else begin
            integ_new = integ_sum[13:0];
        end
    end

    logic               valid_26;
    context_t           context_26;
    logic signed [13:0] integ_26;
    logic signed [17:0] est_part_26;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_26 <= 1'b0;
        end else begin
            valid_26 <= valid_25;
        end
    end

    // Freeze: both shifts at 15 hold every update. The configuration
    // changes only with the pipeline drained, so sampling it here is safe.
    logic freeze;

    assign freeze = (kp_shift == 4'd15) && (ki_shift == 4'd15);

    always_ff @(posedge clk) begin
        context_26      <= context_25;
        context_26.held <= context_25.held | freeze;
        integ_26        <= integ_new;
        est_part_26     <= est_part;
    end

    // ------------------------------------------------------------------------
    // Estimate, pair and write-back word
    // ------------------------------------------------------------------------

    logic signed [18:0] est_sum;
    logic [15:0]        est_new;
    logic [1:0]         pair_new;

    assign est_sum = est_part_26 + integ_26;

    always_comb begin
        if (est_sum < 0) begin
            est_new = 16'h0000;
        end else if (est_sum > 19'sd65535) begin
            est_new = 16'hffff;
        end else begin
            est_new = est_sum[15:0];
        end
    end

    always_comb begin
        if (est_new < tone_pos1) begin
            pair_new = 2'd0;
        end else if (est_new < tone_pos2) begin
            pair_new = 2'd1;
        end else begin
            pair_new = 2'd2;
        end
    end

    // A held update writes its own state back unchanged.
    logic [15:0] est_out;
    logic [13:0] integ_out;
    logic [1:0]  pair_out;

    assign est_out   = context_26.held ? context_26.est   : est_new;
    assign integ_out = context_26.held ? context_26.integ : integ_26;
    assign pair_out  = context_26.held ? context_26.pair  : pair_new;

    // The closing word of a cut trace carries no estimate and writes no
    // state.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_write <= 1'b0;
        end else begin
            out_valid <= valid_26;
            out_write <= valid_26 & ~context_26.close;
        end
    end

    always_ff @(posedge clk) begin
        out_last  <= context_26.last | context_26.close;
        out_pos   <= context_26.pos;
        out_state <= {pair_out, integ_out, est_out};
        if (context_26.close) begin
            out_word <= {1'b0, 1'b0, 1'b1, 2'd3, context_26.pos, 16'h0000};
        end else begin
            out_word <= {1'b0, context_26.first, context_26.held, context_26.pair, context_26.pos, est_out};
        end
    end

endmodule
