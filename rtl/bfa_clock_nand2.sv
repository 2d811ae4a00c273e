// ============================================================================
// bfa_clock_nand2.sv
// Two-input NAND for clock paths from the kit
// ============================================================================

module bfa_clock_nand2 (
    input  logic a,
    input  logic b,
    output logic y
);

    sg13g2_nand2_2 u_cell (
        .A (a),
        .B (b),
        .Y (y)
    );

endmodule
