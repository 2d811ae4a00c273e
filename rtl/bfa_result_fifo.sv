// ============================================================================
// bfa_result_fifo.sv
// Sixteen-entry asynchronous result FIFO with drop rule
// ============================================================================

module bfa_result_fifo (
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        wr_req,
    input  logic [31:0] wr_word,
    input  logic        wr_last,
    output logic        drop,

    input  logic        clk_sys,
    input  logic        sys_rst_n,
    output logic        rd_valid,
    output logic [31:0] rd_word,
    output logic        rd_last,
    input  logic        rd_pop,

    input  logic        scan_en
);

    function automatic logic [4:0] bin_to_gray(input logic [4:0] bin);
        return bin ^ (bin >> 1);
    endfunction

    function automatic logic [4:0] gray_to_bin(input logic [4:0] gray);
        logic [4:0] bin;
        bin[4] = gray[4];
        for (int i = 3; i >= 0; i--) begin
            bin[i] = bin[i + 1] ^ gray[i];
        end
        return bin;
    endfunction

    logic [32:0] entry [16];

    logic [4:0]  wr_bin;
    logic [4:0]  wr_gray;
    logic [4:0]  rd_gray_seen;
    logic        sys_up;
    logic        dropped;
    logic [4:0]  used;
    logic        room;
    logic        accept;

    logic [4:0]  rd_bin;
    logic [4:0]  rd_gray;
    logic [4:0]  wr_gray_seen;
    logic        core_up;

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------

    // Foreign resets take two stages against three for the pointers, so
    // each side is stopped before the jump of the other pointer to zero can
    // reach it.
    bfa_sync #(.STAGES(2)) u_sync_sys_rst (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (sys_rst_n),
        .q     (sys_up)
    );

    bfa_sync #(.STAGES(2)) u_sync_core_rst (
        .clk   (clk_sys),
        .rst_n (sys_rst_n),
        .d     (core_rst_n),
        .q     (core_up)
    );

    for (genvar i = 0; i < 5; i++) begin : g_ptr_sync
        bfa_sync #(.STAGES(3)) u_sync_rd (
            .clk   (clk_core),
            .rst_n (core_rst_n),
            .d     (rd_gray[i]),
            .q     (rd_gray_seen[i])
        );

        bfa_sync #(.STAGES(3)) u_sync_wr (
            .clk   (clk_sys),
            .rst_n (sys_rst_n),
            .d     (wr_gray[i]),
            .q     (wr_gray_seen[i])
        );
    end

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    // two free entries, or one for the last position of a trace
    assign used   = wr_bin - gray_to_bin(rd_gray_seen);
    assign room   = sys_up && (used < 5'd15 || (wr_last && used < 5'd16));
    assign accept = wr_req && room;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            wr_bin  <= 5'd0;
            wr_gray <= 5'd0;
            dropped <= 1'b0;
            drop    <= 1'b0;
        end else begin
            drop <= wr_req && !accept;

            if (!sys_up) begin
                wr_bin  <= 5'd0;
                wr_gray <= 5'd0;
            end else if (accept) begin
                wr_bin  <= wr_bin + 5'd1;
                wr_gray <= bin_to_gray(wr_bin + 5'd1);
            end

            // dropped results are flagged in the next written word,
            // including those refused while the read side is in reset
            if (accept) begin
                dropped <= 1'b0;
            end else if (wr_req) begin
                dropped <= 1'b1;
            end
        end
    end

    // one clock gate an entry, open for the write to it
    for (genvar i = 0; i < 16; i++) begin : g_entry
        logic entry_clk;
        logic [32:0] word;

        bfa_clock_gate u_gate (
            .clk     (clk_core),
            .en      (accept && wr_bin[3:0] == 4'(i)),
            .test_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word <= {wr_last, dropped, wr_word[30:0]};
        end

        assign entry[i] = word;
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_sys or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            rd_bin  <= 5'd0;
            rd_gray <= 5'd0;
        end else if (!core_up) begin
            rd_bin  <= 5'd0;
            rd_gray <= 5'd0;
        end else if (rd_pop && rd_valid) begin
            rd_bin  <= rd_bin + 5'd1;
            rd_gray <= bin_to_gray(rd_bin + 5'd1);
        end
    end

    // core_up gates the compare in the same cycle, because the pointer view
    // can change in the edge at which the core reset is first seen
    assign rd_valid = core_up && (rd_gray != wr_gray_seen);
    assign rd_word  = entry[rd_bin[3:0]][31:0];
    assign rd_last  = entry[rd_bin[3:0]][32];

endmodule
