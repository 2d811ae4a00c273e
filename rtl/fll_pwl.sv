// ============================================================================
// fll_pwl.sv
// Piecewise-linear table from ratio to measured shift
// ============================================================================

module fll_pwl (
    input  logic              clk,
    input  logic [15:0][15:0] pwl_base,
    input  logic [15:0][15:0] pwl_slope,
    input  logic [2:0][15:0]  tone_pos,
    input  logic [15:0]       in_ratio,
    input  logic [1:0]        in_pair,
    output logic [15:0]       out_meas
);

    // ------------------------------------------------------------------------
    // Segment select
    // ------------------------------------------------------------------------

    // The tone position is added to the base here, next to the multiply,
    // so that the last cycle holds one addition and the clamp.
    logic [3:0]  segment;
    logic [15:0] tone;
    logic [16:0] anchor;

    assign segment = in_ratio[15:12];
    assign tone    = (in_pair == 2'd0) ? tone_pos[0] : (in_pair == 2'd1) ? tone_pos[1] : tone_pos[2];
    assign anchor  = {1'b0, tone} + {1'b0, pwl_base[segment]};

    logic [11:0] fraction_22;
    logic [15:0] slope_22;
    logic [16:0] anchor_22;

    always_ff @(posedge clk) begin
        fraction_22 <= in_ratio[11:0];
        slope_22    <= pwl_slope[segment];
        anchor_22   <= anchor;
    end

    // ------------------------------------------------------------------------
    // Slope times fraction
    // ------------------------------------------------------------------------

    // Dropping the low 12 bits of the signed product is the floor division
    // by 4096.
    logic signed [28:0] product;

    assign product = $signed(slope_22) * $signed({1'b0, fraction_22});

    logic [15:0] step_23;
    logic [16:0] anchor_23;

    always_ff @(posedge clk) begin
        step_23     <= product[27:12];
        anchor_23 <= anchor_22;
    end

    // ------------------------------------------------------------------------
    // Offset and clamp
    // ------------------------------------------------------------------------

    logic signed [18:0] measured;

    assign measured = $signed({2'b00, anchor_23}) + $signed({{3{step_23[15]}}, step_23});

    always_ff @(posedge clk) begin
        if (measured < 0) begin
            out_meas <= 16'h0000;
        end else if (measured > 19'sd65535) begin
            out_meas <= 16'hffff;
        end else begin
            out_meas <= measured[15:0];
        end
    end

endmodule
