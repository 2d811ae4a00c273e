// ============================================================================
// sram_reads_monitor.sv
// Reads against writes at every 1024x32 SRAM
// ============================================================================

package sram_reads_pkg;
  int monitors = 0;
endpackage

module sram_reads_monitor (
    input logic clk,
    input logic write_men,
    input logic write_wen,
    input logic read_men,
    input logic read_ren
);

  // Every read of a sum or a loop word is written back, so reads may lead
  // writes only by the accesses in flight between them.
  localparam int IN_FLIGHT = 32;

  int reads  = 0;
  int writes = 0;
  bit failed = 1'b0;

  initial sram_reads_pkg::monitors++;

  always @(posedge clk) begin
    if (write_men === 1'b1 && write_wen === 1'b1) writes++;
    if (read_men === 1'b1 && read_ren === 1'b1) reads++;
    if (!failed && reads > writes + IN_FLIGHT) begin
      failed = 1'b1;
      $error("%m: %0d reads against %0d writes", reads, writes);
    end
  end

  final $display("SRAM READS %m: %0d reads, %0d writes", reads, writes);

endmodule

// Four partitions with two SRAMs each, and the loop's two
module sram_reads_count;

  localparam int SRAMS = 10;

  final begin
    if (sram_reads_pkg::monitors != SRAMS) begin
      $error("%0d SRAM read monitors bound, %0d expected", sram_reads_pkg::monitors, SRAMS);
    end
  end

endmodule

bind RM_IHPSG13_2P_1024x32_c2_bm_bist sram_reads_monitor u_reads_monitor (
    .clk       (B_CLK),
    .write_men (A_MEN),
    .write_wen (A_WEN),
    .read_men  (B_MEN),
    .read_ren  (B_REN)
);

bind deneb_bfa_tb sram_reads_count u_reads_count ();
