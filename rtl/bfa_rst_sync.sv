// ============================================================================
// bfa_rst_sync.sv
// Reset synchronizer with test-mode bypass
// ============================================================================

module bfa_rst_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic released;

    // asserted at once, released on the second edge
    bfa_sync #(.STAGES(2)) u_sync (
        .clk   (clk),
        .rst_n (rst_n_in),
        .d     (1'b1),
        .q     (released)
    );

    // The pin passes straight through in test mode so that scan shift
    // cannot reset the domain.
    assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
