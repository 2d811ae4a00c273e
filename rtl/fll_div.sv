// ============================================================================
// fll_div.sv
// Six-cycle ratio divider of the frequency-lock loop
// ============================================================================

module fll_div (
    input  logic        clk,
    input  logic [15:0] in_a,
    input  logic [15:0] in_b,
    input  logic [1:0]  in_pair,
    output logic [15:0] out_ratio,
    output logic [1:0]  out_pair
);

    // The first restoring step only compares b with a, so it runs beside
    // a + b. The other fifteen take three per cycle. The remainder stays
    // below the divisor and fits 17 bits.
    localparam int STAGES = 5;
    localparam int STEPS  = 3;

    // Divisor and first step
    logic [16:0] b_minus_a;
    logic        first_bit;

    assign b_minus_a = {1'b0, in_b} - {1'b0, in_a};
    assign first_bit = ~b_minus_a[16];

    logic [16:0] sum_q;
    logic [16:0] dividend_q;
    logic        first_bit_q;
    logic        a_zero_q;
    logic [1:0]  sum_pair_q;

    always_ff @(posedge clk) begin
        sum_q       <= {1'b0, in_a} + {1'b0, in_b};
        dividend_q  <= first_bit ? b_minus_a : {in_b, 1'b0};
        first_bit_q <= first_bit;
        a_zero_q    <= (in_a == 16'd0);
        sum_pair_q  <= in_pair;
    end

    // Restoring steps
    for (genvar s = 1; s <= STAGES; s++) begin : g_stage
        localparam int WIDTH = 1 + STEPS * s;

        logic [16:0]      divisor_in;
        logic [16:0]      remainder_in;
        logic [WIDTH-1:0] quotient_in;
        logic             saturate_in;
        logic [1:0]       pair_in;

        if (s == 1) begin : g_first
            assign divisor_in   = sum_q;
            assign remainder_in = dividend_q;
            assign quotient_in  = WIDTH'(first_bit_q);
            assign saturate_in  = a_zero_q;
            assign pair_in      = sum_pair_q;
        end else begin : g_next
            assign divisor_in   = g_stage[s-1].g_mid.divisor_q;
            assign remainder_in = g_stage[s-1].g_mid.remainder_q;
            assign quotient_in  = WIDTH'(g_stage[s-1].g_mid.quotient_q);
            assign saturate_in  = g_stage[s-1].g_mid.saturate_q;
            assign pair_in      = g_stage[s-1].g_mid.pair_q;
        end

        logic [16:0]      remainder;
        logic [WIDTH-1:0] quotient;

        always_comb begin
            logic [18:0] trial;

            remainder = remainder_in;
            quotient  = quotient_in;
            for (int i = 0; i < STEPS; i++) begin
                trial    = {1'b0, remainder, 1'b0} - {2'b00, divisor_in};
                quotient = {quotient[WIDTH-2:0], ~trial[18]};
                if (trial[18]) begin
                    remainder = {remainder[15:0], 1'b0};
                end else begin
                    remainder = trial[16:0];
                end
            end
        end

        if (s < STAGES) begin : g_mid
            logic [16:0]      divisor_q;
            logic [16:0]      remainder_q;
            logic [WIDTH-1:0] quotient_q;
            logic             saturate_q;
            logic [1:0]       pair_q;

            always_ff @(posedge clk) begin
                divisor_q   <= divisor_in;
                remainder_q <= remainder;
                quotient_q  <= quotient;
                saturate_q  <= saturate_in;
                pair_q      <= pair_in;
            end
        end else begin : g_last
            logic [15:0] ratio_q;
            logic [1:0]  pair_q;

            // With a = 0 the quotient is exactly 2^16, which the clamp turns
            // into 65535.
            always_ff @(posedge clk) begin
                ratio_q <= saturate_in ? 16'hffff : quotient;
                pair_q  <= pair_in;
            end
        end
    end

    assign out_ratio = g_stage[STAGES].g_last.ratio_q;
    assign out_pair  = g_stage[STAGES].g_last.pair_q;

endmodule
