// ============================================================================
// bfa_axis_out.sv
// AXI4-Stream result output register
// ============================================================================

module bfa_axis_out (
    input  logic        clk_sys,
    input  logic        sys_rst_n,

    input  logic        rd_valid,
    input  logic [31:0] rd_word,
    input  logic        rd_last,
    output logic        rd_pop,

    output logic [31:0] res_tdata,
    output logic        res_tvalid,
    output logic        res_tlast,
    input  logic        res_tready
);

    // loads when empty or when the beat leaves in this cycle
    assign rd_pop = rd_valid && (!res_tvalid || res_tready);

    // Only sys_rst_n clears the register, so an offered beat survives a
    // core reset.
    always_ff @(posedge clk_sys or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            res_tvalid <= 1'b0;
            res_tdata  <= 32'd0;
            res_tlast  <= 1'b0;
        end else if (!res_tvalid || res_tready) begin
            res_tvalid <= rd_valid;
            if (rd_valid) begin
                res_tdata <= rd_word;
                res_tlast <= rd_last;
            end
        end
    end

endmodule
