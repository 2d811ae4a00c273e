// ============================================================================
// scan_shift_tb.sv
// Scan shift of every chain of a stitched netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam real PERIOD   = 40.0;
    localparam int  MAX_CHAINS = 32;
    localparam int  EXTRA_BITS = 64;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic scan_clk = 1'b0;
    logic clk_sys  = 1'b0;
    logic ring_clk = 1'b0;
    logic clk_core = 1'b0;

`ifdef SCAN_BLOCK
    localparam int WIDTH = 26;

    logic [WIDTH-1:0] scan_in = '0;
    wire  [WIDTH-1:0] scan_out;

    deneb_bfa dut (
        .clk_hr       (1'b0),
        .clk_lr       (1'b0),
        .clk_sys      (clk_sys),
        .ring_clk     (ring_clk),
        .scan_clk     (scan_clk),
        .core_rst_n   (1'b1),
        .sys_rst_n    (1'b1),
        .ring_rst_n   (1'b1),
        .adc_valid    (1'b0),
        .adc_start    (1'b0),
        .adc_data     (48'd0),
        .res_tdata    (),
        .res_tvalid   (),
        .res_tlast    (),
        .res_tready   (1'b0),
        .ring_si      (1'b0),
        .ring_shift   (1'b0),
        .ring_update  (1'b0),
        .ring_capture (1'b0),
        .ring_so      (),
        .test_mode    (1'b1),
        .scan_en      (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );
`else
    localparam int WIDTH = 4;

    logic [WIDTH-1:0] scan_in = '0;
    wire  [WIDTH-1:0] scan_out;

    tone_chan dut (
        .clk_core        (clk_core),
        .core_rst_n      (1'b1),
        .test_mode       (1'b1),
        .scan_en         (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .cfg_tone_on     (1'b0),
        .cfg_tone_freq   (24'd0),
        .seq_first       (1'b0),
        .seq_first_trace (1'b0),
        .seq_last_trace  (1'b0),
        .seq_run         (1'b0),
        .seq_pos         (11'd0),
        .smp_valid       (1'b0),
        .smp_data        (48'd0),
        .amp_valid       (),
        .amp_data        ()
    );
`endif

    // ------------------------------------------------------------------------
    // Delays
    // ------------------------------------------------------------------------

    string sdf_file;
    string partition_sdf;

    initial begin
        if ($value$plusargs("sdf=%s", sdf_file)) begin
            $sdf_annotate(sdf_file, dut);
        end
`ifdef SCAN_BLOCK
        if ($value$plusargs("sdf_partition=%s", partition_sdf)) begin
            $sdf_annotate(partition_sdf, dut.u_tone0);
            $sdf_annotate(partition_sdf, dut.u_tone1);
            $sdf_annotate(partition_sdf, dut.u_tone2);
            $sdf_annotate(partition_sdf, dut.u_tone3);
        end
`endif
    end

    // ------------------------------------------------------------------------
    // Chain table
    // ------------------------------------------------------------------------

    int    chain_count = 0;
    int    chain_in     [MAX_CHAINS];
    int    chain_out    [MAX_CHAINS];
    int    chain_length [MAX_CHAINS];
    int    chain_invert [MAX_CHAINS];
    string chain_clock  [MAX_CHAINS];

    task automatic read_chains();
        string path, line;
        int    file, fields;
        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "no +chains=FILE");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        while ($fgets(line, file)) begin
            if (line.len() < 2 || line[0] == "#") begin
                continue;
            end
            fields = $sscanf(line, "%d %d %d %d %s", chain_in[chain_count], chain_out[chain_count],
                             chain_length[chain_count], chain_invert[chain_count],
                             chain_clock[chain_count]);
            if (fields != 5) begin
                $fatal(1, "line of %s not understood: %s", path, line);
            end
            if (chain_in[chain_count] >= WIDTH || chain_out[chain_count] >= WIDTH) begin
                $fatal(1, "chain %0d lies outside the scan ports", chain_in[chain_count]);
            end
            chain_count++;
        end
        $fclose(file);
        if (chain_count != WIDTH) begin
            $fatal(1, "%0d chains in %s for %0d scan ports", chain_count, path, WIDTH);
        end
    endtask

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    int errors = 0;

    task automatic pulse(input string clock);
        case (clock)
            "scan_clk": scan_clk = 1'b1;
            "clk_sys":  clk_sys  = 1'b1;
            "ring_clk": ring_clk = 1'b1;
            "clk_core": clk_core = 1'b1;
            default:    $fatal(1, "no clock %s in the testbench", clock);
        endcase
        #(PERIOD / 2);
        scan_clk = 1'b0;
        clk_sys  = 1'b0;
        ring_clk = 1'b0;
        clk_core = 1'b0;
    endtask

    // Only the chains of one clock shift, and every other chain must hold
    // its output, so that a chain that leaves its domain is caught.
    task automatic shift_clock(input string clock);
        int    longest = 0;
        int    bits;
        int    mismatches [MAX_CHAINS];
        logic  pattern    [MAX_CHAINS][$];
        logic  held       [MAX_CHAINS];
        logic  expected;

        for (int chain = 0; chain < chain_count; chain++) begin
            mismatches[chain] = 0;
            held[chain] = scan_out[chain_out[chain]];
            if (chain_clock[chain] == clock && chain_length[chain] > longest) begin
                longest = chain_length[chain];
            end
        end
        bits = longest + EXTRA_BITS;
        for (int chain = 0; chain < chain_count; chain++) begin
            for (int bit_index = 0; bit_index < bits; bit_index++) begin
                pattern[chain].push_back(1'($urandom));
            end
        end

        for (int cycle = 0; cycle < bits; cycle++) begin
            #(PERIOD / 8);
            for (int chain = 0; chain < chain_count; chain++) begin
                if (chain_clock[chain] == clock) begin
                    scan_in[chain_in[chain]] = pattern[chain][cycle];
                end
            end
            #(PERIOD / 4);
            for (int chain = 0; chain < chain_count; chain++) begin
                if (chain_clock[chain] != clock) begin
                    if (scan_out[chain_out[chain]] !== held[chain]) begin
                        mismatches[chain]++;
                    end
                end else if (cycle >= chain_length[chain]) begin
                    expected = pattern[chain][cycle - chain_length[chain]] ^ 1'(chain_invert[chain]);
                    if (scan_out[chain_out[chain]] !== expected) begin
                        mismatches[chain]++;
                    end
                end
            end
            #(PERIOD / 8);
            pulse(clock);
        end

        for (int chain = 0; chain < chain_count; chain++) begin
            if (chain_clock[chain] == clock) begin
                $display("SCAN chain %0d -> %0d  %0d flops on %s, %0d bits out, %0d wrong",
                         chain_in[chain], chain_out[chain], chain_length[chain], clock,
                         bits - chain_length[chain], mismatches[chain]);
            end else if (mismatches[chain] != 0) begin
                $display("SCAN chain %0d (%s) moved while %s shifted, %0d times",
                         chain_in[chain], chain_clock[chain], clock, mismatches[chain]);
            end
            errors += mismatches[chain];
        end
    endtask

    initial begin
        string clocks [$];
        bit    listed;

        read_chains();
        #(PERIOD * 4);
        for (int chain = 0; chain < chain_count; chain++) begin
            listed = 0;
            foreach (clocks[index]) begin
                listed |= clocks[index] == chain_clock[chain];
            end
            if (!listed) begin
                clocks.push_back(chain_clock[chain]);
            end
        end
        foreach (clocks[index]) begin
            shift_clock(clocks[index]);
        end
        if (errors != 0) begin
            $error("SCAN FAIL: %0d wrong or moving bits", errors);
        end else begin
            $display("SCAN PASS: %0d chains", chain_count);
        end
        $finish;
    end

endmodule
