// ============================================================================
// adc_in_partitions.sv
// ADC distribution registers with the four partitions
// ============================================================================

// The last-trace flags of u_adc_in are read only inside the partitions, so
// a change to them can be proved against this unit with its inputs free.
// Scan is held off inside, as in the block's own equivalence check.
module adc_in_partitions (
    input  logic              clk_core,
    input  logic              rst_n,
    input  logic              test_mode,
    input  logic              adc_valid,
    input  logic              adc_start,
    input  logic [47:0]       adc_data,
    output logic              cap_valid,
    output logic              cap_start,
    output logic [47:0]       cap_data,
    input  logic              dist_valid,
    input  logic              dist_first,
    input  logic              dist_first_trace,
    input  logic              dist_last_trace,
    input  logic              dist_run,
    input  logic [10:0]       dist_pos,
    input  logic [3:0]        cfg_tone_on,
    input  logic [3:0][23:0]  cfg_tone_freq,
    output logic [3:0]        amp_valid,
    output logic [3:0][31:0]  amp_data
);

    logic [3:0]       smp_valid;
    logic [3:0][47:0] smp_data;
    logic [3:0]       seq_first;
    logic [3:0]       seq_first_trace;
    logic [3:0]       seq_last_trace;
    logic [3:0]       seq_run;
    logic [3:0][10:0] seq_pos;

    bfa_adc_in u_adc_in (
        .clk_core         (clk_core),
        .rst_n            (rst_n),
        .adc_valid        (adc_valid),
        .adc_start        (adc_start),
        .adc_data         (adc_data),
        .cap_valid        (cap_valid),
        .cap_start        (cap_start),
        .cap_data         (cap_data),
        .dist_valid       (dist_valid),
        .dist_first       (dist_first),
        .dist_first_trace (dist_first_trace),
        .dist_last_trace  (dist_last_trace),
        .dist_run         (dist_run),
        .dist_pos         (dist_pos),
        .smp_valid        (smp_valid),
        .smp_data         (smp_data),
        .seq_first        (seq_first),
        .seq_first_trace  (seq_first_trace),
        .seq_last_trace   (seq_last_trace),
        .seq_run          (seq_run),
        .seq_pos          (seq_pos)
    );

    for (genvar t = 0; t < 4; t++) begin : g_tone
        tone_chan u_tone (
            .clk_core        (clk_core),
            .core_rst_n      (rst_n),
            .test_mode       (test_mode),
            .scan_en         (1'b0),
            .scan_in         (4'b0000),
            .scan_out        (),
            .smp_valid       (smp_valid[t]),
            .smp_data        (smp_data[t]),
            .seq_run         (seq_run[t]),
            .seq_first       (seq_first[t]),
            .seq_first_trace (seq_first_trace[t]),
            .seq_last_trace  (seq_last_trace[t]),
            .seq_pos         (seq_pos[t]),
            .cfg_tone_on     (cfg_tone_on[t]),
            .cfg_tone_freq   (cfg_tone_freq[t]),
            .amp_valid       (amp_valid[t]),
            .amp_data        (amp_data[t])
        );
    end

endmodule
