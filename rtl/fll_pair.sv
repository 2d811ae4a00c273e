// ============================================================================
// fll_pair.sv
// Return register of the tone sums and pair select
// ============================================================================

module fll_pair (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [3:0]       tone_on,
    input  logic [3:0]       amp_valid,
    input  logic [3:0][31:0] amp_data,
    input  logic             in_valid,
    input  logic             in_last,
    input  logic             in_close,
    input  logic             in_first,
    input  logic [10:0]      in_pos,
    input  logic [15:0]      in_est,
    input  logic [13:0]      in_integ,
    input  logic [1:0]       in_pair,
    output logic             out_valid,
    output logic             out_last,
    output logic             out_close,
    output logic             out_first,
    output logic [10:0]      out_pos,
    output logic [15:0]      out_est,
    output logic [13:0]      out_integ,
    output logic [1:0]       out_pair,
    output logic             out_pair_on,
    output logic [31:0]      out_sum_a,
    output logic [31:0]      out_sum_b
);

    // Return register
    logic [3:0][31:0] amp_q;

    always_ff @(posedge clk) begin
        amp_q <= amp_data;
    end

    // A partition whose tone is on must return its sum in the cycle before
    // the loop takes it.
    assert property (@(posedge clk) disable iff (!rst_n)
        (in_valid && !in_close) |-> ((tone_on & ~$past(amp_valid)) == 4'b0000));

    // Pair select
    logic [31:0] sum_a;
    logic [31:0] sum_b;
    logic        pair_on;

    always_comb begin
        case (in_pair)
            2'd0: begin
                sum_a   = amp_q[0];
                sum_b   = amp_q[1];
                pair_on = tone_on[0] & tone_on[1];
            end
            2'd1: begin
                sum_a   = amp_q[1];
                sum_b   = amp_q[2];
                pair_on = tone_on[1] & tone_on[2];
            end
            default: begin
                sum_a   = amp_q[2];
                sum_b   = amp_q[3];
                pair_on = tone_on[2] & tone_on[3];
            end
        endcase
    end

    // Stage register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_last    <= in_last;
        out_close   <= in_close;
        out_first   <= in_first;
        out_pos     <= in_pos;
        out_est     <= in_est;
        out_integ   <= in_integ;
        out_pair    <= in_pair;
        out_pair_on <= pair_on;
        out_sum_a   <= sum_a;
        out_sum_b   <= sum_b;
    end

endmodule
