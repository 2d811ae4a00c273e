// ============================================================================
// tc_cic.sv
// Third-order decimate-by-4 integrator-comb filter
// ============================================================================

module tc_cic #(
    parameter int OSC_W = 8
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        in_valid,
    input  logic                        in_first,
    input  logic [3:0][OSC_W+10:0]      in_i,
    input  logic [3:0][OSC_W+10:0]      in_q,
    output logic                        out_valid,
    output logic [OSC_W+16:0]           out_i,
    output logic [OSC_W+16:0]           out_q
);

    // The filter runs in polyphase form. With X0 .. X3 the four products of a
    // position, Y(p) = A(p) + B(p-1) + C(p-2) where
    //   A = X3 + 3 X2 + 6 X1 + 10 X0
    //   B = 12 X3 + 12 X2 + 10 X1 + 6 X0
    //   C = 3 X3 + X2
    localparam int OUT_W = OSC_W + 17;

    // ------------------------------------------------------------------------
    // Valid and first flags
    // ------------------------------------------------------------------------

    logic phase_valid;
    logic sum_valid;
    logic phase_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_valid <= 1'b0;
            sum_valid   <= 1'b0;
            out_valid   <= 1'b0;
        end
        else begin
            phase_valid <= in_valid;
            sum_valid   <= phase_valid;
            out_valid   <= sum_valid;
        end
    end

    always_ff @(posedge clk) begin
        phase_first <= in_first;
    end

    // ------------------------------------------------------------------------
    // One filter per rail
    // ------------------------------------------------------------------------

    logic [1:0][OUT_W-1:0] result_rail;

    for (genvar rail = 0; rail < 2; rail++) begin : g_rail
        logic [3:0][OSC_W+10:0]   product;
        logic signed [OUT_W-1:0]  x [4];
        logic signed [OUT_W-1:0]  a_high;
        logic signed [OUT_W-1:0]  a_low;
        logic signed [OUT_W-1:0]  b_high;
        logic signed [OUT_W-1:0]  b_low;
        logic signed [OUT_W-1:0]  c_sum;
        logic signed [OUT_W-1:0]  history_b;
        logic signed [OUT_W-1:0]  history_c1;
        logic signed [OUT_W-1:0]  history_c2;
        logic signed [OUT_W-1:0]  sum_ab;
        logic signed [OUT_W-1:0]  delayed_c;
        logic signed [OUT_W-1:0]  result;

        assign product = (rail == 0) ? in_i : in_q;

        for (genvar k = 0; k < 4; k++) begin : g_extend
            assign x[k] = {{6{product[k][OSC_W+10]}}, product[k]};
        end

        // Phase sums, each split in two to keep the adder trees short
        always_ff @(posedge clk) begin
            a_high <= x[3] + (x[2] <<< 1) + x[2];
            a_low  <= (x[1] <<< 2) + (x[1] <<< 1) + (x[0] <<< 3) + (x[0] <<< 1);
            b_high <= (x[3] <<< 3) + (x[3] <<< 2) + (x[2] <<< 3) + (x[2] <<< 2);
            b_low  <= (x[1] <<< 3) + (x[1] <<< 1) + (x[0] <<< 2) + (x[0] <<< 1);
            c_sum  <= (x[3] <<< 1) + x[3] + x[2];
        end

        // Earlier positions, cleared at the start of a trace
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                history_b  <= '0;
                history_c1 <= '0;
                history_c2 <= '0;
            end
            else if (phase_valid) begin
                history_b  <= b_high + b_low;
                history_c1 <= c_sum;
                history_c2 <= phase_first ? '0 : history_c1;
            end
        end

        always_ff @(posedge clk) begin
            sum_ab    <= a_high + a_low + (phase_first ? '0 : history_b);
            delayed_c <= phase_first ? '0 : history_c2;
            result    <= sum_ab + delayed_c;
        end

        assign result_rail[rail] = result;
    end

    assign out_i = result_rail[0];
    assign out_q = result_rail[1];

endmodule
