// ============================================================================
// tc_clock_ctl.sv
// Partition clock gate and drain counter
// ============================================================================

module tc_clock_ctl #(
    parameter int OSC_W = 8
) (
    input  logic                        clk_core,
    input  logic                        rst_n,
    input  logic                        test_mode,
    input  logic                        cfg_tone_on,
    input  logic                        seq_run,
    output logic                        gclk
);

    // Twelve edges after the window closes carry the last position out of the
    // partition pipeline (ten cycles) with two to spare.
    localparam logic [3:0] DRAIN_CYCLES = 4'd12;

    logic [3:0] drain_count;
    logic       enable;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            drain_count <= 4'd0;
        end
        else if (seq_run) begin
            drain_count <= DRAIN_CYCLES;
        end
        else if (drain_count != 4'd0) begin
            drain_count <= drain_count - 4'd1;
        end
    end

    // seq_run reaches the gate without a register so that the edge which loads
    // position 0 into the input register is already passed.
    assign enable = cfg_tone_on & (seq_run | (drain_count != 4'd0));

    bfa_clock_gate u_cg (
        .clk     (clk_core),
        .en      (enable),
        .test_en (test_mode),
        .gclk    (gclk)
    );

endmodule
