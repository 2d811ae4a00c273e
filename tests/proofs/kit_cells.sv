// ============================================================================
// kit_cells.sv
// Kit clock gate for the mutant proof
// ============================================================================

// Function of the kit's Liberty statetable: the latch is open while CLK is
// low and the gated clock is CLK and the latch.
module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);

    logic enable;

    always_latch begin
        if (!CLK) enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;

endmodule
