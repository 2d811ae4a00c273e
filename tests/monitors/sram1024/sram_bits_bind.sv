// ============================================================================
// sram_bits_bind.sv
// Bit monitor on every 1024x32 SRAM wrapper
// ============================================================================

bind bfa_sram_2p1024x32 sram_bit_monitor u_bit_monitor (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_data (rd_data)
);
