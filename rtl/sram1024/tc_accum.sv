// ============================================================================
// tc_accum.sv
// Trace accumulator on two 1024-word sum SRAMs
// ============================================================================

module tc_accum #(
    parameter int OSC_W = 8
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        read_valid,
    input  logic                        read_first_trace,
    input  logic                        read_last_trace,
    input  logic [10:0]                 read_pos,
    input  logic                        power_valid,
    input  logic [23:0]                 power,
    output logic                        amp_valid,
    output logic [31:0]                 amp_data
);

    // ------------------------------------------------------------------------
    // Read two cycles ahead of the power
    // ------------------------------------------------------------------------

    logic [1:0] read_enable;

    for (genvar b = 0; b < 2; b++) begin : g_read
        assign read_enable[b] = read_valid & ~read_first_trace & (read_pos[10] == b);
    end

    logic        first_trace_c9;
    logic        last_trace_c9;
    logic [10:0] pos_c9;
    logic        first_trace_c10;
    logic        last_trace_c10;
    logic [10:0] pos_c10;

    always_ff @(posedge clk) begin
        first_trace_c9  <= read_first_trace;
        last_trace_c9   <= read_last_trace;
        pos_c9          <= read_pos;
        first_trace_c10 <= first_trace_c9;
        last_trace_c10  <= last_trace_c9;
        pos_c10         <= pos_c9;
    end

    // ------------------------------------------------------------------------
    // Saturating add
    // ------------------------------------------------------------------------

    logic [1:0][31:0] read_data;
    logic [31:0]      old_sum;
    logic [32:0]      wide_sum;
    logic [31:0]      new_sum;

    assign old_sum  = read_data[pos_c10[10]];
    assign wide_sum = {1'b0, old_sum} + {9'd0, power};

    always_comb begin
        if (first_trace_c10) begin
            new_sum = {8'd0, power};
        end
        else if (wide_sum[32]) begin
            new_sum = 32'hFFFFFFFF;
        end
        else begin
            new_sum = wide_sum[31:0];
        end
    end

    logic        sum_valid;
    logic        sum_last_trace;
    logic [10:0] sum_pos;
    logic [31:0] sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end
        else begin
            sum_valid <= power_valid;
        end
    end

    always_ff @(posedge clk) begin
        sum_last_trace <= last_trace_c10;
        sum_pos        <= pos_c10;
        sum            <= new_sum;
    end

    // ------------------------------------------------------------------------
    // Write back, three cycles after the read
    // ------------------------------------------------------------------------

    logic [1:0] write_enable;

    for (genvar b = 0; b < 2; b++) begin : g_write
        assign write_enable[b] = sum_valid & (sum_pos[10] == b);
    end

    // The macro has no collision handling, so a read never meets the write
    // of the same position.
    assert property (@(posedge clk) disable iff (!rst_n)
        !(read_valid && sum_valid && (read_pos == sum_pos)));

    bfa_sram_2p1024x32 u_sum0 (
        .clk     (clk),
        .wr_en   (write_enable[0]),
        .wr_addr (sum_pos[9:0]),
        .wr_data (sum),
        .rd_en   (read_enable[0]),
        .rd_addr (read_pos[9:0]),
        .rd_data (read_data[0])
    );

    bfa_sram_2p1024x32 u_sum1 (
        .clk     (clk),
        .wr_en   (write_enable[1]),
        .wr_addr (sum_pos[9:0]),
        .wr_data (sum),
        .rd_en   (read_enable[1]),
        .rd_addr (read_pos[9:0]),
        .rd_data (read_data[1])
    );

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            amp_valid <= 1'b0;
            amp_data  <= 32'd0;
        end
        else begin
            amp_valid <= sum_valid & sum_last_trace;
            if (sum_valid & sum_last_trace) begin
                amp_data <= sum;
            end
        end
    end

endmodule
