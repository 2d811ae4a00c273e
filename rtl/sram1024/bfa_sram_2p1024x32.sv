// ============================================================================
// bfa_sram_2p1024x32.sv
// Two-port 1024x32 SRAM with registered read data
// ============================================================================

module bfa_sram_2p1024x32 (
    input  logic        clk,
    input  logic        wr_en,
    input  logic [9:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic        rd_en,
    input  logic [9:0]  rd_addr,
    output logic [31:0] rd_data
);

    logic [31:0] macro_dout;
    logic [31:0] rd_data_q;

    // port A writes, port B reads
    RM_IHPSG13_2P_1024x32_c2_bm_bist u_mem (
        .A_CLK       (clk),
        .A_MEN       (wr_en),
        .A_WEN       (wr_en),
        .A_REN       (1'b0),
        .A_ADDR      (wr_addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (rd_en),
        .B_WEN       (1'b0),
        .B_REN       (rd_en),
        .B_ADDR      (rd_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (10'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // The capture register loads every cycle with nothing before its D pins,
    // because the macro's clock-to-output leaves about 1.3 ns of the period
    // at the slow corner.
    // The macro holds its output between reads, so the word stays until the
    // next read.
    always_ff @(posedge clk) begin
        rd_data_q <= macro_dout;
    end

    assign rd_data = rd_data_q;

endmodule
