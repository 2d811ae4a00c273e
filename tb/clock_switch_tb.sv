// ============================================================================
// clock_switch_tb.sv
// Clock source switch of the block netlist
// ============================================================================

`timescale 1ns/1ps

`include "switch_probes.svh"

module clock_switch_tb;

    localparam real HR_HALF      = 4.340;
    localparam real LR_HALF      = 8.000;
    localparam real MIN_PHASE    = 4.3;
    localparam real MAX_SWITCH   = 8 * 2 * LR_HALF;
    localparam real PERIOD_SLACK = 0.05;
    localparam real TIMEOUT      = 2000.0;

    // ------------------------------------------------------------------------
    // Sources
    // ------------------------------------------------------------------------

    logic clk_hr   = 1'b0;
    logic clk_lr   = 1'b0;
    logic clk_sys  = 1'b0;
    logic ring_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic sys_rst_n  = 1'b0;
    logic ring_rst_n = 1'b0;

    int  offset_ps = 0;
    real lr_offset;

    initial begin
        void'($value$plusargs("offset_ps=%d", offset_ps));
        lr_offset = offset_ps / 1000.0;
        fork
            forever #HR_HALF clk_hr = ~clk_hr;
            begin
                #(lr_offset);
                forever #LR_HALF clk_lr = ~clk_lr;
            end
            forever #4.0 clk_sys = ~clk_sys;
            forever #20.0 ring_clk = ~ring_clk;
        join_none
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    deneb_bfa dut (
        .clk_hr       (clk_hr),
        .clk_lr       (clk_lr),
        .clk_sys      (clk_sys),
        .ring_clk     (ring_clk),
        .scan_clk     (1'b0),
        .core_rst_n   (core_rst_n),
        .sys_rst_n    (sys_rst_n),
        .ring_rst_n   (ring_rst_n),
        .adc_valid    (1'b0),
        .adc_start    (1'b0),
        .adc_data     (48'd0),
        .res_tdata    (),
        .res_tvalid   (),
        .res_tlast    (),
        .res_tready   (1'b1),
        .ring_si      (1'b0),
        .ring_shift   (1'b0),
        .ring_update  (1'b0),
        .ring_capture (1'b0),
        .ring_so      (),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (26'd0),
        .scan_out     ()
    );

    string sdf_file;
    string partition_sdf;

    initial begin
        if ($value$plusargs("sdf=%s", sdf_file)) begin
            $sdf_annotate(sdf_file, dut);
        end
        if ($value$plusargs("sdf_partition=%s", partition_sdf)) begin
            $sdf_annotate(partition_sdf, dut.u_tone0);
            $sdf_annotate(partition_sdf, dut.u_tone1);
            $sdf_annotate(partition_sdf, dut.u_tone2);
            $sdf_annotate(partition_sdf, dut.u_tone3);
        end
    end

    // ------------------------------------------------------------------------
    // Phase monitor
    // ------------------------------------------------------------------------

    wire core_clock = `CORE_CLOCK;

    int  errors       = 0;
    bit  watching     = 0;
    real last_edge    = 0.0;
    real last_rise    = 0.0;
    real shortest_high = 1.0e9;
    real shortest_low  = 1.0e9;
    real rises [$];

    always @(core_clock) begin
        if (watching) begin
            if (core_clock !== 1'b0 && core_clock !== 1'b1) begin
                $display("SWITCH clk_core is %b at %0.3f ns", core_clock, $realtime);
                errors++;
            end else begin
                if (core_clock == 1'b0 && $realtime - last_edge < shortest_high) begin
                    shortest_high = $realtime - last_edge;
                end
                if (core_clock == 1'b1 && $realtime - last_edge < shortest_low) begin
                    shortest_low = $realtime - last_edge;
                end
                if ($realtime - last_edge < MIN_PHASE) begin
                    $display("SWITCH %s phase of %0.3f ns ending at %0.3f ns",
                             core_clock ? "low" : "high", $realtime - last_edge, $realtime);
                    errors++;
                end
            end
        end
        if (core_clock === 1'b1) begin
            rises.push_back($realtime);
        end
        last_edge = $realtime;
    end

    // ------------------------------------------------------------------------
    // Switches
    // ------------------------------------------------------------------------

    real longest_switch = 0.0;

    // The select register is loaded by forcing its D pin for one edge of its
    // own clock. Its next state then holds the new value, as after an apply.
    logic select_value;

    task automatic set_select(input logic value);
        select_value = value;
        @(negedge `SELECT_CLK);
        force `SELECT_D = select_value;
        @(posedge `SELECT_CLK);
        #0.5;
        release `SELECT_D;
        if (`SELECT_Q !== value) begin
            @(`SELECT_Q or posedge `SELECT_CLK);
        end
    endtask

    // From the change of the select register to the first clk_core rise with
    // only the new source enabled, then four periods of the new source.
    task automatic check_switch(input string name, input logic to_lr, input real start);
        real done;
        real half;
        int  first;

        fork : wait_switch
            begin
                wait (`SELECT_Q === to_lr &&
                      `LR_ENABLE_Q === to_lr && `HR_ENABLE_Q === !to_lr);
                @(posedge core_clock);
                done = $realtime;
            end
            begin
                #(TIMEOUT);
                done = -1.0;
            end
        join_any
        disable wait_switch;

        if (done < 0.0) begin
            $display("SWITCH %s from %0.3f ns: no clk_core from the new source within %0.0f ns",
                     name, start, TIMEOUT);
            errors++;
            return;
        end
        if (done - start > longest_switch) begin
            longest_switch = done - start;
        end
        first = rises.size() - 1;
        repeat (4) @(posedge core_clock);
        half = to_lr ? LR_HALF : HR_HALF;
        for (int index = first + 1; index < rises.size(); index++) begin
            if (rises[index] - rises[index - 1] > 2 * half + PERIOD_SLACK ||
                rises[index] - rises[index - 1] < 2 * half - PERIOD_SLACK) begin
                $display("SWITCH %s: clk_core period %0.3f ns after the switch",
                         name, rises[index] - rises[index - 1]);
                errors++;
            end
        end
        $display("SWITCH %s at %0.3f ns: done in %0.3f ns (%0.2f clk_lr cycles)%s", name, start,
                 done - start, (done - start) / (2 * LR_HALF),
                 done - start > MAX_SWITCH ? "  TOO LONG" : "");
        if (done - start > MAX_SWITCH) begin
            errors++;
        end
    endtask

    task automatic switch_to(input logic to_lr);
        real start;
        fork
            set_select(to_lr);
            begin
                @(`SELECT_Q);
                start = $realtime;
            end
        join
        check_switch(to_lr ? "hr->lr" : "lr->hr", to_lr, start);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        #400.0;
        core_rst_n = 1'b1;
        sys_rst_n  = 1'b1;
        ring_rst_n = 1'b1;

        fork : wait_start
            begin
                wait (`HR_ENABLE_Q === 1'b1 && `LR_ENABLE_Q === 1'b0);
                repeat (4) @(posedge core_clock);
            end
            begin
                #(TIMEOUT);
                $error("SWITCH FAIL: clk_core does not run from clk_hr after the reset (en_hr %b, en_lr %b, %0d rises)",
                       `HR_ENABLE_Q, `LR_ENABLE_Q, rises.size());
                $finish;
            end
        join_any
        disable wait_start;
        last_edge = $realtime;
        watching = 1;

        // After a core reset the ring sends its configuration again, and its
        // apply loads the select register. The forced switches start after
        // that apply, so that they are not undone by it.
        #2000.0;

        // Round trips that start at different phases of the two sources
        for (int trip = 0; trip < 4; trip++) begin
            #(37.0 + 3.3 * trip);
            switch_to(1'b1);
            #(29.0 + 5.1 * trip);
            switch_to(1'b0);
        end

        // A core reset returns the mux to clk_hr through the handshake.
        switch_to(1'b1);
        #50.0;
        begin
            real start;
            core_rst_n = 1'b0;
            if (`SELECT_Q !== 1'b0) begin
                @(`SELECT_Q);
            end
            start = $realtime;
            check_switch("reset lr->hr", 1'b0, start);
        end
        #400.0;
        core_rst_n = 1'b1;
        #200.0;

        $display("SWITCH offset %0d ps: shortest high %0.3f ns, shortest low %0.3f ns, longest switch %0.3f ns",
                 offset_ps, shortest_high, shortest_low, longest_switch);
        if (errors != 0) begin
            $error("SWITCH FAIL: %0d errors", errors);
        end else begin
            $display("SWITCH PASS");
        end
        $finish;
    end

    initial begin
        #(100000.0);
        $error("SWITCH FAIL: the run did not end");
        $finish;
    end

endmodule
