// ============================================================================
// settle_dfrbpq_tb.sv
// Settling flop model against the kit flop
// ============================================================================

`timescale 1ns/1ps

`ifndef SETTLE_MODEL
`define SETTLE_MODEL settle_dfrbpq
`endif

module settle_dfrbpq_tb;

    localparam real PERIOD     = 10.0;
    localparam real MARGIN     = 0.6;
    localparam real CLOCK_TO_Q = 0.3;
    localparam int  CYCLES     = 4000;

    logic clk     = 1'b0;
    logic d       = 1'b0;
    logic reset_n = 1'b0;
    wire  model_q;
    wire  kit_q;

    `SETTLE_MODEL u_model (.Q(model_q), .CLK(clk), .D(d), .RESET_B(reset_n));
    sg13g2_dfrbpq_2 u_kit (.Q(kit_q), .CLK(clk), .D(d), .RESET_B(reset_n));

    string sdf_file;

    initial begin
        if (!$value$plusargs("sdf=%s", sdf_file)) begin
            $fatal(1, "SETTLE MODEL: no +sdf");
        end
        $sdf_annotate(sdf_file, settle_dfrbpq_tb);
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    // Rising edges at 5 ns + k * PERIOD. D changes once a cycle, from 0.5 ns
    // before the edge to 0.5 ns after it in 1 ps steps, then at random
    // within the same span.
    real change [CYCLES];

    always #(PERIOD / 2) clk = ~clk;

    initial begin
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            change[cycle] = cycle < 1000 ? -0.5 + 0.001 * cycle : ($urandom % 1000) / 1000.0 - 0.5;
        end
        #(2 * PERIOD);
        reset_n = 1'b1;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            #(5.0 + (cycle + 3) * PERIOD + change[cycle] - $realtime);
            d = ~d;
        end
        #(2 * PERIOD);
        finish_run();
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int  errors      = 0;
    int  violations  = 0;
    int  hits        = 0;
    int  unknown     = 0;
    int  outcome_old = 0;
    int  outcome_new = 0;
    real edge_time;
    logic old_value;

    real resolved_at = 0.0;

    always @(u_model.window) begin
        hits++;
    end

    always @(model_q) begin
        if (model_q !== 1'bx) begin
            resolved_at = $realtime;
        end
    end

    always @(posedge clk) begin
        if (reset_n) begin
            int hits_before;
            logic new_value;
            edge_time   = $realtime;
            old_value   = kit_q === 1'bx ? model_q : kit_q;
            hits_before = hits;
            #(CLOCK_TO_Q + 0.1);
            if (kit_q === 1'bx) begin
                violations++;
            end else if (hits == hits_before && model_q !== kit_q) begin
                $display("SETTLE MODEL edge at %0.3f ns: model %b, kit %b after the edge", edge_time,
                         model_q, kit_q);
                errors++;
            end
            new_value = d;
            if (model_q === 1'bx) begin
                unknown++;
            end
            #(PERIOD - CLOCK_TO_Q - 0.1 - 0.2);
            if ((kit_q === 1'bx) != (hits != hits_before)) begin
                $display("SETTLE MODEL edge at %0.3f ns: kit %b, %0d model hits", edge_time, kit_q,
                         hits - hits_before);
                errors++;
            end else if (kit_q !== 1'bx && model_q !== kit_q) begin
                $display("SETTLE MODEL edge at %0.3f ns: model %b, kit %b outside the window", edge_time,
                         model_q, kit_q);
                errors++;
            end else if (kit_q === 1'bx && model_q !== old_value && model_q !== new_value) begin
                $display("SETTLE MODEL edge at %0.3f ns: model %b 0.2 ns before the next edge", edge_time, model_q);
                errors++;
            end else if (resolved_at - edge_time > PERIOD - MARGIN + CLOCK_TO_Q) begin
                $display("SETTLE MODEL edge at %0.3f ns: model resolved %0.3f ns after the edge, %0.3f ns before the next",
                         edge_time, resolved_at - edge_time, PERIOD - resolved_at + edge_time);
                errors++;
            end else if (kit_q === 1'bx) begin
                outcome_old += model_q === old_value && old_value !== new_value;
                outcome_new += model_q === new_value && old_value !== new_value;
            end
        end
    end

    task automatic finish_run();
        $display("SETTLE MODEL %0d edges in the window, %0d kept, %0d taken, %0d unknown after the edge",
                 violations, outcome_old, outcome_new, unknown);
        if (violations < 50 || outcome_old == 0 || outcome_new == 0 || unknown == 0) begin
            $display("SETTLE MODEL too few outcomes of each kind");
            errors++;
        end
        if (errors != 0) begin
            $error("SETTLE MODEL FAIL: %0d errors", errors);
        end else begin
            $display("SETTLE MODEL PASS");
        end
        $finish;
    endtask

endmodule
