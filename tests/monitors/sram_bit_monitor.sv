// ============================================================================
// sram_bit_monitor.sv
// Values seen at each bit of an SRAM's words
// ============================================================================

module sram_bit_monitor #(
    parameter int WIDTH = 32
) (
    input logic             clk,
    input logic             wr_en,
    input logic [WIDTH-1:0] wr_data,
    input logic             rd_en,
    input logic [WIDTH-1:0] rd_data
);

    logic [WIDTH-1:0] write_zero = '0;
    logic [WIDTH-1:0] write_one  = '0;
    logic [WIDTH-1:0] read_zero  = '0;
    logic [WIDTH-1:0] read_one   = '0;
    int               writes     = 0;
    int               reads      = 0;

    // The read word reaches rd_data through the wrapper's capture register,
    // two edges after the read enable.
    logic [1:0] read_due = '0;

    always @(posedge clk) begin
        read_due <= {read_due[0], rd_en === 1'b1};

        if (wr_en === 1'b1) begin
            writes++;
            for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
                if (wr_data[bit_index] === 1'b0) write_zero[bit_index] = 1'b1;
                if (wr_data[bit_index] === 1'b1) write_one[bit_index]  = 1'b1;
            end
        end

        if (read_due[1]) begin
            reads++;
            for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
                if (rd_data[bit_index] === 1'b0) read_zero[bit_index] = 1'b1;
                if (rd_data[bit_index] === 1'b1) read_one[bit_index]  = 1'b1;
            end
        end
    end

    final begin
        $display("SRAM BITS %m writes %0d zero %h one %h reads %0d zero %h one %h",
                 writes, write_zero, write_one, reads, read_zero, read_one);
    end

endmodule
