// ============================================================================
// fll_norm.sv
// Hold decision and normalization of the pair sums
// ============================================================================

module fll_norm (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic        in_last,
    input  logic        in_close,
    input  logic        in_first,
    input  logic [10:0] in_pos,
    input  logic [15:0] in_est,
    input  logic [13:0] in_integ,
    input  logic [1:0]  in_pair,
    input  logic        in_pair_on,
    input  logic [31:0] in_sum_a,
    input  logic [31:0] in_sum_b,
    output logic        out_valid,
    output logic        out_last,
    output logic        out_close,
    output logic        out_first,
    output logic        out_held,
    output logic [10:0] out_pos,
    output logic [15:0] out_est,
    output logic [13:0] out_integ,
    output logic [1:0]  out_pair,
    output logic [15:0] out_a,
    output logic [15:0] out_b
);

    // Leading zeros
    logic [31:0] either;
    logic [4:0]  zeros;

    assign either = in_sum_a | in_sum_b;

    always_comb begin
        zeros = 5'd0;
        for (int i = 0; i < 32; i++) begin
            if (either[i]) begin
                zeros = 5'(31 - i);
            end
        end
    end

    // Both sums zero leave the shift at 0 and both results at 0.
    logic [31:0] shifted_a;
    logic [31:0] shifted_b;

    assign shifted_a = in_sum_a << zeros;
    assign shifted_b = in_sum_b << zeros;

    // Stage register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_last  <= in_last;
        out_close <= in_close;
        out_first <= in_first;
        out_held  <= ~in_pair_on | (either == 32'd0);
        out_pos   <= in_pos;
        out_est   <= in_est;
        out_integ <= in_integ;
        out_pair  <= in_pair;
        out_a     <= shifted_a[31:16];
        out_b     <= shifted_b[31:16];
    end

endmodule
