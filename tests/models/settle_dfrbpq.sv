// ============================================================================
// settle_dfrbpq.sv
// Kit reset flop that settles late inside its window
// ============================================================================

`timescale 1ns/1ps
`celldefine

module settle_dfrbpq (Q, CLK, D, RESET_B);

    output Q;
    input  CLK, D, RESET_B;

    // ------------------------------------------------------------------------
    // Kit function
    // ------------------------------------------------------------------------

    // The kit's own table holds the state. Width, recovery and removal
    // faults make it unknown as in the kit cell, while setup and hold faults
    // go to the settling below instead.
    reg  notifier;
    reg  window = 1'b0;
    wire delayed_D, delayed_RESET_B, delayed_CLK;
    wire reset, kit_q, settled_q;

    not (reset, delayed_RESET_B);
    ihp_dff_r u_state (kit_q, notifier, delayed_CLK, delayed_D, reset, 1'b0);
    buf (Q, settled_q);

    specify
        (negedge RESET_B => (Q : 1'b0)) = (0.0, 0.0);
        (posedge CLK => (Q : D)) = (0.0, 0.0);
        (negedge CLK => (Q : D)) = (0.0, 0.0);
        $setuphold (posedge CLK, posedge D, 0.0, 0.0, window,,, delayed_CLK, delayed_D);
        $setuphold (posedge CLK, negedge D, 0.0, 0.0, window,,, delayed_CLK, delayed_D);
        $recrem (posedge RESET_B, posedge CLK, 0.0, 0.0, notifier,,, delayed_RESET_B, delayed_CLK);
        $width (negedge RESET_B, 0.0, 0, notifier);
        $width (posedge CLK, 0.0, 0, notifier);
        $width (negedge CLK, 0.0, 0, notifier);
    endspecify

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    integer seed;
    integer margin_ps;
    string  name;

    initial begin
        if (!$value$plusargs("settle_seed=%d", seed)) begin
            $fatal(1, "SETTLE %m: no +settle_seed");
        end
        if (!$value$plusargs("settle_margin_ps=%d", margin_ps)) begin
            $fatal(1, "SETTLE %m: no +settle_margin_ps");
        end
        name = $sformatf("%m");
        for (int index = 0; index < name.len(); index++) begin
            seed = seed * 31 + name[index];
        end
    end

    // ------------------------------------------------------------------------
    // Edges and data changes
    // ------------------------------------------------------------------------

    reg  holding = 1'b0;
    reg  held;
    reg  before_edge;
    real last_rise   = -1.0;
    real held_rise   = -1.0;
    real period      = 0.0;
    real last_change = -1.0;

    assign settled_q = holding ? held : kit_q;

    // The output as it was just before a clock edge, whatever order the
    // edge's own events run in
    wire #0.001 lagging_q = settled_q;

    always @(delayed_D) begin
        last_change = $realtime;
    end

    always @(posedge delayed_CLK) begin
        if (last_rise >= 0.0) begin
            period = $realtime - last_rise;
            if (last_change > last_rise) begin
                $display("SETTLE phase %0.3f of %0.3f ns in %s", $realtime - last_change, period, name);
            end
        end
        last_rise   = $realtime;
        before_edge = lagging_q;
        if (holding && held_rise < last_rise) begin
            holding = 1'b0;
        end
    end

    always @(reset or notifier) begin
        holding = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Settling
    // ------------------------------------------------------------------------

    // A data change inside the window keeps the old value, takes the new one,
    // or leaves the output unknown until it resolves to either of them. The
    // resolution comes at most margin_ps before the next edge, so that the
    // next stage samples a settled value.
    reg     old_value;
    reg     new_value;
    reg     resolved;
    integer choice;
    real    delay;
    real    edge_time;

    // The draw takes in the times of the edge and of the data change, so
    // that every offset of a sweep draws afresh under one seed.
    always @(window) begin
        #0;
        if (reset === 1'b0) begin
            edge_time = last_rise;
            seed      = seed ^ $rtoi(edge_time * 1000.0) ^ ($rtoi(last_change * 1000.0) << 11);
            old_value = before_edge;
            new_value = delayed_D;
            choice    = (period > margin_ps / 1000.0) ? ($random(seed) & 32'h7fff_ffff) % 3 : ($random(seed) & 1);
            holding   = 1'b1;
            held_rise = edge_time;
            case (choice)
                0: begin
                    held = old_value;
                    $display("SETTLE hit at %0.3f ns, D %b to %b %0.3f ns before the edge: old in %s",
                             edge_time, old_value, new_value, edge_time - last_change, name);
                end
                1: begin
                    held = new_value;
                    $display("SETTLE hit at %0.3f ns, D %b to %b %0.3f ns before the edge: new in %s",
                             edge_time, old_value, new_value, edge_time - last_change, name);
                end
                default: begin
                    resolved = ($random(seed) & 1) ? new_value : old_value;
                    delay    = (($random(seed) & 32'h7fff_ffff) + 1.0) / 2147483648.0 * (period - margin_ps / 1000.0);
                    held     = 1'bx;
                    held    <= #(edge_time + delay - $realtime) resolved;
                    $display("SETTLE hit at %0.3f ns, D %b to %b %0.3f ns before the edge: late %b after %0.3f ns in %s",
                             edge_time, old_value, new_value, edge_time - last_change, resolved, delay, name);
                end
            endcase
        end
    end

endmodule

`endcelldefine
