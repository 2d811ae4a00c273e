// ============================================================================
// fll_state.sv
// Loop state memories, primed length and start state
// ============================================================================

module fll_state (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_loaded,
    input  logic        loop_en,
    input  logic [10:0] trace_len_m1,
    input  logic [15:0] start_est,
    input  logic [15:0] tone_pos1,
    input  logic [15:0] tone_pos2,
    input  logic        req_valid,
    input  logic        req_last,
    input  logic        req_close,
    input  logic [10:0] req_pos,
    input  logic        wb_valid,
    input  logic [10:0] wb_pos,
    input  logic [31:0] wb_state,
    output logic        out_valid,
    output logic        out_last,
    output logic        out_close,
    output logic        out_first,
    output logic [10:0] out_pos,
    output logic [15:0] out_est,
    output logic [13:0] out_integ,
    output logic [1:0]  out_pair
);

    // ------------------------------------------------------------------------
    // Primed length
    // ------------------------------------------------------------------------

    logic [11:0] trace_len;

    assign trace_len = (trace_len_m1 < 11'd31) ? 12'd32 : {1'b0, trace_len_m1} + 12'd1;

    // The working configuration changes on the edge that ends the apply
    // pulse, so the new values are taken one cycle later, next to the old
    // loop_en.
    logic        applied;
    logic        loop_en_q;
    logic [11:0] primed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            applied   <= 1'b0;
            loop_en_q <= 1'b0;
            primed    <= '0;
        end else begin
            applied   <= cfg_loaded;
            loop_en_q <= loop_en;
            if (applied) begin
                if (loop_en && !loop_en_q) begin
                    primed <= '0;
                end else if (primed > trace_len) begin
                    primed <= trace_len;
                end
            end else if (req_valid && req_last) begin
                primed <= trace_len;
            end
        end
    end

    // ------------------------------------------------------------------------
    // State memories
    // ------------------------------------------------------------------------

    logic [3:0]       read_en;
    logic [3:0]       write_en;
    logic [3:0][31:0] read_data;

    // A closing word has no state.
    for (genvar i = 0; i < 4; i++) begin : g_bank
        assign read_en[i]  = req_valid && !req_close && (req_pos[10:9] == i);
        assign write_en[i] = wb_valid && (wb_pos[10:9] == i);
    end

    bfa_sram_2p512x32 u_state0 (
        .clk     (clk),
        .wr_en   (write_en[0]),
        .wr_addr (wb_pos[8:0]),
        .wr_data (wb_state),
        .rd_en   (read_en[0]),
        .rd_addr (req_pos[8:0]),
        .rd_data (read_data[0])
    );

    bfa_sram_2p512x32 u_state1 (
        .clk     (clk),
        .wr_en   (write_en[1]),
        .wr_addr (wb_pos[8:0]),
        .wr_data (wb_state),
        .rd_en   (read_en[1]),
        .rd_addr (req_pos[8:0]),
        .rd_data (read_data[1])
    );

    bfa_sram_2p512x32 u_state2 (
        .clk     (clk),
        .wr_en   (write_en[2]),
        .wr_addr (wb_pos[8:0]),
        .wr_data (wb_state),
        .rd_en   (read_en[2]),
        .rd_addr (req_pos[8:0]),
        .rd_data (read_data[2])
    );

    bfa_sram_2p512x32 u_state3 (
        .clk     (clk),
        .wr_en   (write_en[3]),
        .wr_addr (wb_pos[8:0]),
        .wr_data (wb_state),
        .rd_en   (read_en[3]),
        .rd_addr (req_pos[8:0]),
        .rd_data (read_data[3])
    );

    // The macro has no collision handling, so a read never meets the write
    // of the same position.
    assert property (@(posedge clk) disable iff (!rst_n)
        !(req_valid && !req_close && wb_valid && (req_pos == wb_pos)));

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------

    logic [1:0]  valid_q;
    logic [1:0]  last_q;
    logic [1:0]  close_q;
    logic [1:0]  stored_q;
    logic [10:0] pos_12;
    logic [10:0] pos_13;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= '0;
        end else begin
            valid_q <= {valid_q[0], req_valid};
        end
    end

    always_ff @(posedge clk) begin
        last_q   <= {last_q[0], req_last};
        close_q  <= {close_q[0], req_close};
        stored_q <= {stored_q[0], ({1'b0, req_pos} < primed)};
        pos_12   <= req_pos;
        pos_13   <= pos_12;
    end

    // ------------------------------------------------------------------------
    // Stored or start state
    // ------------------------------------------------------------------------

    logic [31:0] word;
    logic [1:0]  start_pair;

    assign word = read_data[pos_13[10:9]];

    always_comb begin
        if (start_est < tone_pos1) begin
            start_pair = 2'd0;
        end else if (start_est < tone_pos2) begin
            start_pair = 2'd1;
        end else begin
            start_pair = 2'd2;
        end
    end

    assign out_valid = valid_q[1];
    assign out_last  = last_q[1];
    assign out_close = close_q[1];
    assign out_first = ~stored_q[1];
    assign out_pos   = pos_13;
    assign out_est   = stored_q[1] ? word[15:0]  : start_est;
    assign out_integ = stored_q[1] ? word[29:16] : 14'd0;
    assign out_pair  = stored_q[1] ? word[31:30] : start_pair;

endmodule
