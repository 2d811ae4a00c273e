// ============================================================================
// deneb_bfa_xcheck_tb.sv
// Four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module deneb_bfa_xcheck_tb;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    logic clk_hr = 1'b0;
    logic clk_lr = 1'b0;
    logic clk_sys = 1'b0;
    logic ring_clk = 1'b0;
    logic scan_clk = 1'b0;

    always #4.340 clk_hr = ~clk_hr;
    always #8.000 clk_lr = ~clk_lr;
    always #4.000 clk_sys = ~clk_sys;
    always #20.000 ring_clk = ~ring_clk;

    // ------------------------------------------------------------------------
    // Block
    // ------------------------------------------------------------------------

    logic        core_rst_n;
    logic        sys_rst_n;
    logic        ring_rst_n;
    logic        adc_valid;
    logic        adc_start;
    logic [47:0] adc_data;
    logic [31:0] res_tdata;
    logic        res_tvalid;
    logic        res_tlast;
    logic        res_tready;
    logic        ring_si;
    logic        ring_shift;
    logic        ring_update;
    logic        ring_capture;
    logic        ring_so;
    logic        test_mode;
    logic        scan_en;
    logic [25:0] scan_in;
    logic [25:0] scan_out;

    deneb_bfa dut (
        .clk_hr       (clk_hr),
        .clk_lr       (clk_lr),
        .clk_sys      (clk_sys),
        .ring_clk     (ring_clk),
        .scan_clk     (scan_clk),
        .core_rst_n   (core_rst_n),
        .sys_rst_n    (sys_rst_n),
        .ring_rst_n   (ring_rst_n),
        .adc_valid    (adc_valid),
        .adc_start    (adc_start),
        .adc_data     (adc_data),
        .res_tdata    (res_tdata),
        .res_tvalid   (res_tvalid),
        .res_tlast    (res_tlast),
        .res_tready   (res_tready),
        .ring_si      (ring_si),
        .ring_shift   (ring_shift),
        .ring_update  (ring_update),
        .ring_capture (ring_capture),
        .ring_so      (ring_so),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    // Four tones on, loop on, 32 positions, one trace an average. The words
    // are the ring's configuration segment of the reference model for these
    // fields, bit 0 first out.
    localparam int RING_BITS = 789;
    localparam logic [720:0] CONFIG = 721'h8007800080070000800680008006000080058000800500008004800080040000800380008003000080028000800200008001800080010000800080008000001c0014000c000400050000040000030000020000100000007d8af;
    localparam int POSITIONS = 32;

    // ------------------------------------------------------------------------
    // Watch the control outputs
    // ------------------------------------------------------------------------

    logic watching = 1'b0;
    int   unknowns = 0;
    int   results = 0;
    int   lasts = 0;

    always @(posedge clk_sys) begin
        if (watching) begin
            if ($isunknown({res_tvalid, res_tlast, ring_so, scan_out})) begin
                unknowns++;
                $error("control output unknown at %0t: tvalid=%b tlast=%b ring_so=%b", $time, res_tvalid, res_tlast, ring_so);
            end
            if (res_tvalid === 1'b1 && $isunknown(res_tdata)) begin
                unknowns++;
                $error("result word unknown at %0t: %h", $time, res_tdata);
            end
            if (res_tvalid === 1'b1 && res_tready === 1'b1) begin
                results++;
                if (res_tlast === 1'b1) begin
                    lasts++;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    task automatic ring_write(input logic [RING_BITS-1:0] bits);
        for (int index = 0; index < RING_BITS; index++) begin
            @(negedge ring_clk);
            ring_si = bits[index];
            ring_shift = 1'b1;
        end
        @(negedge ring_clk);
        ring_shift = 1'b0;
        ring_update = 1'b1;
        @(negedge ring_clk);
        ring_update = 1'b0;
    endtask

    initial begin
        core_rst_n = 1'b0;
        sys_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        adc_valid = 1'b0;
        adc_start = 1'b0;
        adc_data = '0;
        res_tready = 1'b1;
        ring_si = 1'b0;
        ring_shift = 1'b0;
        ring_update = 1'b0;
        ring_capture = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;

        // Resets at their minimum length. +skip_reset leaves them high, which
        // must make this check fail.
        if ($test$plusargs("skip_reset")) begin
            core_rst_n = 1'b1;
            sys_rst_n = 1'b1;
            ring_rst_n = 1'b1;
        end
        #320;
        core_rst_n = 1'b1;
        sys_rst_n = 1'b1;
        ring_rst_n = 1'b1;

        // Outputs settle within three cycles of the slowest clock
        #120;
        watching = 1'b1;

        ring_write({68'd0, CONFIG});
        #2000;

        // One trace of samples
        @(negedge clk_hr);
        for (int position = 0; position < POSITIONS; position++) begin
            adc_valid = 1'b1;
            adc_start = (position == 0);
            for (int sample = 0; sample < 4; sample++) begin
                adc_data[12*sample +: 12] = 12'($urandom_range(0, 4095));
            end
            @(negedge clk_hr);
        end
        adc_valid = 1'b0;
        adc_start = 1'b0;
        #3000;

        if (results != POSITIONS || lasts != 1) begin
            $error("expected %0d results with one tlast, got %0d and %0d", POSITIONS, results, lasts);
        end
        if (unknowns == 0 && results == POSITIONS && lasts == 1) begin
            $display("XCHECK PASS: %0d results, no unknown control output after reset", results);
        end else begin
            $display("XCHECK FAIL");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #200000;
        $error("watchdog");
        $finish;
    end

endmodule
