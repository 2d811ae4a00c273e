// ============================================================================
// bfa_clkmux.sv
// Glitch-free core clock mux with test clock bypass
// ============================================================================

module bfa_clkmux (
    input  logic clk_hr,
    input  logic clk_lr,
    input  logic scan_clk,
    input  logic test_mode,
    input  logic sel_lr,
    input  logic core_rst_n,
    output logic clk_core,
    output logic src_lr,
    output logic src_hr
);

    logic request_hr;
    logic request_lr;
    logic synced_hr;
    logic synced_lr;
    logic en_hr;
    logic en_lr;
    logic gated_hr_n;
    logic gated_lr_n;
    logic mux_out;
    logic test_mode_n;
    logic func_n;
    logic scan_n;

    // ------------------------------------------------------------------------
    // Enable handshake
    // ------------------------------------------------------------------------

    // Each source asks for the clock only once the other enable is seen low.
    // The enable flops have no reset, so a core reset returns the mux to
    // clk_hr through the same handshake and never cuts a phase short.
    assign request_hr = ~sel_lr & ~en_lr;
    assign request_lr =  sel_lr & ~en_hr;

    bfa_sync_noreset #(.STAGES(2)) u_sync_hr (
        .clk (clk_hr),
        .d   (request_hr),
        .q   (synced_hr)
    );

    bfa_sync_noreset #(.STAGES(2)) u_sync_lr (
        .clk (clk_lr),
        .d   (request_lr),
        .q   (synced_lr)
    );

    // enables change while their clock is low
    always_ff @(negedge clk_hr) begin
        en_hr <= synced_hr;
    end

    always_ff @(negedge clk_lr) begin
        en_lr <= synced_lr;
    end

    // ------------------------------------------------------------------------
    // NAND-NAND mux and test mux
    // ------------------------------------------------------------------------

    bfa_clock_nand2 u_nand_hr (
        .a (clk_hr),
        .b (en_hr),
        .y (gated_hr_n)
    );

    bfa_clock_nand2 u_nand_lr (
        .a (clk_lr),
        .b (en_lr),
        .y (gated_lr_n)
    );

    bfa_clock_nand2 u_nand_out (
        .a (gated_hr_n),
        .b (gated_lr_n),
        .y (mux_out)
    );

    // The test mux is a second NAND-NAND pair rather than a mux cell, which
    // would take about 46 ps from the clk_hr low phase.
    assign test_mode_n = ~test_mode;

    bfa_clock_nand2 u_test_nand_func (
        .a (mux_out),
        .b (test_mode_n),
        .y (func_n)
    );

    bfa_clock_nand2 u_test_nand_scan (
        .a (scan_clk),
        .b (test_mode),
        .y (scan_n)
    );

    bfa_clock_nand2 u_test_mux (
        .a (func_n),
        .b (scan_n),
        .y (clk_core)
    );

    // ------------------------------------------------------------------------
    // Running source
    // ------------------------------------------------------------------------

    bfa_sync #(.STAGES(2)) u_sync_src_hr (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (en_hr),
        .q     (src_hr)
    );

    bfa_sync #(.STAGES(2)) u_sync_src_lr (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (en_lr),
        .q     (src_lr)
    );

endmodule
