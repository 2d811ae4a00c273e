// ============================================================================
// tc_mixer.sv
// Complex mixer, four samples per cycle
// ============================================================================

module tc_mixer #(
    parameter int OSC_W = 8
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        in_valid,
    input  logic                        in_first,
    input  logic [47:0]                 in_data,
    input  logic [3:0][OSC_W-1:0]       cos_word,
    input  logic [3:0][OSC_W-1:0]       minus_sin_word,
    output logic                        out_valid,
    output logic                        out_first,
    output logic [3:0][OSC_W+10:0]      out_i,
    output logic [3:0][OSC_W+10:0]      out_q
);

    localparam int PRODUCT_W = OSC_W + 11;

    // ------------------------------------------------------------------------
    // Samples aligned with the oscillator words
    // ------------------------------------------------------------------------

    logic        valid_d;
    logic        first_d;
    logic [47:0] sample_d;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_d <= 1'b0;
        end
        else begin
            valid_d <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        first_d  <= in_first;
        sample_d <= in_data;
    end

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end
        else begin
            out_valid <= valid_d;
        end
    end

    always_ff @(posedge clk) begin
        out_first <= first_d;
    end

    // The table never reaches 2^(OSC_W-1), so both products fit OSC_W + 11
    // bits.
    for (genvar k = 0; k < 4; k++) begin : g_lane
        logic signed [11:0]          sample;
        logic signed [OSC_W-1:0]     cosine;
        logic signed [OSC_W-1:0]     minus_sine;
        logic signed [PRODUCT_W:0]   product_i;
        logic signed [PRODUCT_W:0]   product_q;

        assign sample     = sample_d[12*k +: 12];
        assign cosine     = cos_word[k];
        assign minus_sine = minus_sin_word[k];
        assign product_i  = sample * cosine;
        assign product_q  = sample * minus_sine;

        always_ff @(posedge clk) begin
            out_i[k] <= product_i[PRODUCT_W-1:0];
            out_q[k] <= product_q[PRODUCT_W-1:0];
        end
    end

endmodule
