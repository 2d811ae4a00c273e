// ============================================================================
// tc_nco.sv
// Phase accumulator and quarter-wave oscillator
// ============================================================================

module tc_nco #(
    parameter int OSC_W = 8
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        in_valid,
    input  logic                        in_first,
    input  logic [23:0]                 freq,
    output logic [3:0][OSC_W-1:0]       cos_word,
    output logic [3:0][OSC_W-1:0]       minus_sin_word
);

    localparam int ADDR_W = OSC_W - 2;

    // ------------------------------------------------------------------------
    // Phase of each sample
    // ------------------------------------------------------------------------

    // The frequency word and its triple are registered so that every phase
    // path starts at a flop. They reload on every gated edge, including the
    // one that loads position 0 of a trace, and the configuration is steady
    // between traces.
    logic [23:0] freq_q;
    logic [23:0] triple_freq;

    always_ff @(posedge clk) begin
        freq_q      <= freq;
        triple_freq <= freq + {freq[22:0], 1'b0};
    end

    logic [3:0][23:0] start_phase;
    logic [3:0][23:0] next_phase;
    logic [3:0][23:0] phase;

    assign start_phase[0] = 24'd0;
    assign start_phase[1] = freq_q;
    assign start_phase[2] = {freq_q[22:0], 1'b0};
    assign start_phase[3] = triple_freq;

    // One phase lane per sample
    for (genvar k = 0; k < 4; k++) begin : g_phase
        assign phase[k] = in_first ? start_phase[k] : next_phase[k];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                next_phase[k] <= 24'd0;
            end
            else if (in_valid) begin
                next_phase[k] <= phase[k] + {freq_q[21:0], 2'b00};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Table lookup and quadrant sign
    // ------------------------------------------------------------------------

    for (genvar k = 0; k < 4; k++) begin : g_word
        logic [OSC_W-1:0]  index;
        logic [1:0]        quadrant;
        logic [ADDR_W-1:0] offset;
        logic [ADDR_W-1:0] sin_addr;
        logic [ADDR_W-1:0] cos_addr;
        logic [OSC_W-2:0]  sin_magnitude;
        logic [OSC_W-2:0]  cos_magnitude;
        logic              minus_sin_negative;
        logic              cos_negative;

        assign index    = phase[k][23 -: OSC_W];
        assign quadrant = index[OSC_W-1 -: 2];
        assign offset   = index[ADDR_W-1:0];

        // Cosine is the sine a quarter turn later. The mixer takes the negated
        // sine, so its sign is flipped here rather than by an adder there.
        assign sin_addr           = quadrant[0] ? ~offset : offset;
        assign cos_addr           = quadrant[0] ? offset : ~offset;
        assign minus_sin_negative = ~quadrant[1];
        assign cos_negative       = quadrant[1] ^ quadrant[0];

        tc_sine_rom #(
            .OSC_W (OSC_W)
        ) u_sin (
            .addr  (sin_addr),
            .value (sin_magnitude)
        );

        tc_sine_rom #(
            .OSC_W (OSC_W)
        ) u_cos (
            .addr  (cos_addr),
            .value (cos_magnitude)
        );

        logic [OSC_W-1:0] sin_positive;
        logic [OSC_W-1:0] cos_positive;

        assign sin_positive = {1'b0, sin_magnitude};
        assign cos_positive = {1'b0, cos_magnitude};

        always_ff @(posedge clk) begin
            minus_sin_word[k] <= minus_sin_negative ? -sin_positive : sin_positive;
            cos_word[k]       <= cos_negative ? -cos_positive : cos_positive;
        end
    end

endmodule
