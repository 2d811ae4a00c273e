// ============================================================================
// tc_power.sv
// Power detector with rounding to 24 bits
// ============================================================================

module tc_power #(
    parameter int OSC_W = 8
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        in_valid,
    input  logic [OSC_W+16:0]           in_i,
    input  logic [OSC_W+16:0]           in_q,
    output logic                        out_valid,
    output logic [23:0]                 out_power
);

    localparam int IN_W    = OSC_W + 17;
    localparam int LOW_W   = IN_W / 2;
    localparam int HIGH_W  = IN_W - LOW_W;
    localparam int SUM_W   = 2 * IN_W + 1;
    localparam int SHIFT   = 2 * OSC_W + 9;
    localparam logic signed [SUM_W-1:0] ROUND = SUM_W'(1) << (SHIFT - 1);

    // Each square is split as (H 2^L + L)^2 = H^2 2^2L + 2 H L 2^L + L^2 with a
    // signed high part H and an unsigned low part L. The three partial products
    // are registered and added in the next cycle.

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    logic product_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            out_valid     <= 1'b0;
        end
        else begin
            product_valid <= in_valid;
            out_valid     <= product_valid;
        end
    end

    logic signed [HIGH_W-1:0]        high_i;
    logic signed [HIGH_W-1:0]        high_q;
    logic signed [LOW_W:0]           low_i;
    logic signed [LOW_W:0]           low_q;
    logic signed [2*HIGH_W-1:0]      high_high_i;
    logic signed [2*HIGH_W-1:0]      high_high_q;
    logic signed [HIGH_W+LOW_W:0]    high_low_i;
    logic signed [HIGH_W+LOW_W:0]    high_low_q;
    logic        [2*LOW_W-1:0]       low_low_i;
    logic        [2*LOW_W-1:0]       low_low_q;

    assign high_i = in_i[IN_W-1:LOW_W];
    assign high_q = in_q[IN_W-1:LOW_W];
    assign low_i  = {1'b0, in_i[LOW_W-1:0]};
    assign low_q  = {1'b0, in_q[LOW_W-1:0]};

    always_ff @(posedge clk) begin
        high_high_i <= high_i * high_i;
        high_high_q <= high_q * high_q;
        high_low_i  <= high_i * low_i;
        high_low_q  <= high_q * low_q;
        low_low_i   <= in_i[LOW_W-1:0] * in_i[LOW_W-1:0];
        low_low_q   <= in_q[LOW_W-1:0] * in_q[LOW_W-1:0];
    end

    // ------------------------------------------------------------------------
    // Final sum, rounding and saturation
    // ------------------------------------------------------------------------

    logic signed [SUM_W-1:0] sum_high;
    logic signed [SUM_W-1:0] sum_middle;
    logic signed [SUM_W-1:0] sum_low;
    logic signed [SUM_W-1:0] total;

    assign sum_high   = high_high_i + high_high_q;
    assign sum_middle = high_low_i + high_low_q;
    assign sum_low    = low_low_i + low_low_q;
    assign total      = (sum_high <<< (2 * LOW_W))
                      + (sum_middle <<< (LOW_W + 1))
                      + sum_low
                      + ROUND;

    always_ff @(posedge clk) begin
        if (|total[SUM_W-1:SHIFT+24]) begin
            out_power <= 24'hFFFFFF;
        end
        else begin
            out_power <= total[SHIFT+23:SHIFT];
        end
    end

endmodule
