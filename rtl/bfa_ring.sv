// ============================================================================
// bfa_ring.sv
// Register ring with configuration and status crossings
// ============================================================================

module bfa_ring (
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_si,
    input  logic         ring_shift,
    input  logic         ring_update,
    input  logic         ring_capture,
    output logic         ring_so,
    input  logic         scan_en,

    input  logic         clk_core,
    input  logic         core_rst_n,
    input  logic         ring_rst_raw_n,
    output logic         cfg_pending,
    input  logic         cfg_apply,
    output logic         cfg_loaded,
    output logic [720:0] cfg_work,
    input  logic [67:0]  status
);

    // ------------------------------------------------------------------------
    // Register map defaults
    // ------------------------------------------------------------------------

    function automatic logic [720:0] cfg_defaults();
        logic [720:0] cfg;
        cfg = '0;
        cfg[9:6]     = 4'd2;
        cfg[13:10]   = 4'd6;
        cfg[24:14]   = 11'd2047;
        cfg[48:33]   = 16'h8000;
        cfg[160:145] = 16'h2000;
        cfg[176:161] = 16'h6000;
        cfg[192:177] = 16'hA000;
        cfg[208:193] = 16'hE000;
        for (int k = 0; k < 16; k++) begin
            cfg[209 + 32 * k +: 16] = 16'(k * 16'h0400);
            cfg[225 + 32 * k +: 16] = 16'h0400;
        end
        return cfg;
    endfunction

    localparam logic [720:0] CFG_DEFAULT = cfg_defaults();

    // ------------------------------------------------------------------------
    // Ring domain
    // ------------------------------------------------------------------------

    logic [788:0] chain;
    logic [720:0] cfg_held;
    logic [65:0]  status_copy;
    logic         update_req;
    logic         update_lost;
    logic         update_busy;
    logic         ack_seen;
    logic         status_req_seen;

    logic         resend_seen;
    logic         update_ack;
    logic         resend_req;
    logic         status_req;
    logic [65:0]  status_hold;

    bfa_sync #(.STAGES(2)) u_sync_ack (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (update_ack),
        .q     (ack_seen)
    );

    bfa_sync #(.STAGES(2)) u_sync_status_req (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (status_req),
        .q     (status_req_seen)
    );

    bfa_sync #(.STAGES(2)) u_sync_resend (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (resend_req),
        .q     (resend_seen)
    );

    assign update_busy = update_req | ack_seen;

    // Each bank is loaded through a clock gate instead of a mux at every
    // bit. A gate is also open while its bank is in reset, so that the
    // reset takes effect in two-state simulation, where a reset held low
    // from time zero has no falling edge.

    // shift register, capture before shift
    logic chain_clk;

    bfa_clock_gate u_gate_chain (
        .clk     (ring_clk),
        .en      (ring_capture | ring_shift | !ring_rst_n),
        .test_en (scan_en),
        .gclk    (chain_clk)
    );

    always_ff @(posedge chain_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            chain <= {68'd0, CFG_DEFAULT};
        end else if (ring_capture) begin
            chain <= {update_lost, update_busy, status_copy, cfg_held};
        end else begin
            chain <= {ring_si, chain[788:1]};
        end
    end

    assign ring_so = chain[0];

    // held configuration and update request
    logic held_load;
    logic held_clk;

    assign held_load = ring_update && !ring_capture && !ring_shift && !update_busy;

    bfa_clock_gate u_gate_held (
        .clk     (ring_clk),
        .en      (held_load | !ring_rst_n),
        .test_en (scan_en),
        .gclk    (held_clk)
    );

    always_ff @(posedge held_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            cfg_held <= CFG_DEFAULT;
        end else begin
            cfg_held <= chain[720:0];
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            update_req  <= 1'b0;
            update_lost <= 1'b0;
        end else if (ring_update && !ring_capture && !ring_shift) begin
            if (update_busy) begin
                update_lost <= 1'b1;
            end else begin
                update_req  <= 1'b1;
                update_lost <= 1'b0;
            end
        end else if (ack_seen) begin
            update_req <= 1'b0;
        end else if (resend_seen && !update_busy) begin
            update_req <= 1'b1;
        end
    end

    // The status copy reloads for as long as the request is seen. The core
    // holds the status word from raising the request until the
    // acknowledge is low again, which covers every reload.
    logic status_copy_clk;

    bfa_clock_gate u_gate_status_copy (
        .clk     (ring_clk),
        .en      (status_req_seen | !ring_rst_n),
        .test_en (scan_en),
        .gclk    (status_copy_clk)
    );

    always_ff @(posedge status_copy_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            status_copy <= '0;
        end else begin
            status_copy <= status_hold;
        end
    end

    // ------------------------------------------------------------------------
    // Core domain
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        XFER_IDLE,
        XFER_WAIT,
        XFER_HELD
    } xfer_state_t;

    xfer_state_t  xfer_state;
    logic [720:0] cfg_stage;
    logic [1:0]   wait_count;
    logic         initial_pending;
    logic         req_seen;
    logic         ring_up;
    logic         status_ack_seen;
    logic         start_capture;

    bfa_sync #(.STAGES(2)) u_sync_req (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (update_req),
        .q     (req_seen)
    );

    // ring reset pin taken as data to see ring resets
    bfa_sync #(.STAGES(2)) u_sync_ring_rst (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (ring_rst_raw_n),
        .q     (ring_up)
    );

    bfa_sync #(.STAGES(2)) u_sync_status_ack (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (status_req_seen),
        .q     (status_ack_seen)
    );

    // The staging copy is committed four cycles after the capture, one more
    // than the ring-reset synchronizer can take with a metastable first
    // stage. A ring reset seen before then discards the capture.
    assign start_capture = (xfer_state == XFER_IDLE) && ring_up && req_seen && !update_ack;

    logic stage_clk;

    bfa_clock_gate u_gate_stage (
        .clk     (clk_core),
        .en      (start_capture),
        .test_en (scan_en),
        .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        cfg_stage <= cfg_held;
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            xfer_state      <= XFER_IDLE;
            wait_count      <= 2'd0;
            update_ack      <= 1'b0;
            initial_pending <= 1'b1;
        end else begin
            case (xfer_state)
                XFER_IDLE: begin
                    if (start_capture) begin
                        xfer_state <= XFER_WAIT;
                        wait_count <= 2'd0;
                    end
                    if (update_ack && !req_seen) begin
                        update_ack <= 1'b0;
                    end
                end

                XFER_WAIT: begin
                    if (!ring_up || !req_seen) begin
                        xfer_state <= XFER_IDLE;
                    end else if (wait_count == 2'd3) begin
                        xfer_state <= XFER_HELD;
                        update_ack <= 1'b1;
                    end else begin
                        wait_count <= wait_count + 2'd1;
                    end
                end

                XFER_HELD: begin
                    if (!ring_up) begin
                        xfer_state <= XFER_IDLE;
                        update_ack <= 1'b0;
                    end else if (cfg_apply) begin
                        xfer_state      <= XFER_IDLE;
                        initial_pending <= 1'b0;
                    end
                end

                default: begin
                    xfer_state <= XFER_IDLE;
                end
            endcase
        end
    end

    // working configuration
    logic work_load;
    logic work_clk;

    assign work_load = (xfer_state == XFER_HELD) && ring_up && cfg_apply;

    // An apply that meets a ring reset loads nothing, and the core's units
    // act only on an apply that loads.
    assign cfg_loaded = work_load;

    bfa_clock_gate u_gate_work (
        .clk     (clk_core),
        .en      (work_load | !core_rst_n),
        .test_en (scan_en),
        .gclk    (work_clk)
    );

    always_ff @(posedge work_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cfg_work <= CFG_DEFAULT;
        end else begin
            cfg_work <= cfg_stage;
        end
    end

    // After a core reset the ring is asked to send its held configuration
    // again, and asked anew if a ring reset discards that transfer. The
    // request starts after release, so an update written during the reset
    // is taken instead of being lost behind the resend.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            resend_req <= 1'b0;
        end else begin
            resend_req <= initial_pending && (xfer_state == XFER_IDLE) && !req_seen && !update_ack;
        end
    end

    assign cfg_pending = initial_pending || (xfer_state == XFER_HELD);

    // status handshake, reloaded as soon as the last one is complete
    logic [1:0] status_start;
    logic       status_load;

    // The word is frozen during a core reset and for three cycles after it,
    // until status_ack_seen has left its reset value. The ring may still be
    // copying a request that the reset cut short.
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            status_start <= 2'd0;
        end else if (status_start != 2'd3) begin
            status_start <= status_start + 2'd1;
        end
    end

    assign status_load = (status_start == 2'd3) && !status_req && !status_ack_seen;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            status_req <= 1'b0;
        end else if (status_load) begin
            status_req <= 1'b1;
        end else if (status_req && status_ack_seen) begin
            status_req <= 1'b0;
        end
    end

    logic status_hold_clk;

    bfa_clock_gate u_gate_status_hold (
        .clk     (clk_core),
        .en      (status_load),
        .test_en (scan_en),
        .gclk    (status_hold_clk)
    );

    always_ff @(posedge status_hold_clk) begin
        status_hold <= status[65:0];
    end

endmodule
