// ============================================================================
// deneb_bfa.sv
// Deneb-BFA Brillouin frequency-shift analyzer top level
// ============================================================================

module deneb_bfa (
    input  logic        clk_hr,
    input  logic        clk_lr,
    input  logic        clk_sys,
    input  logic        ring_clk,
    input  logic        scan_clk,
    input  logic        core_rst_n,
    input  logic        sys_rst_n,
    input  logic        ring_rst_n,
    input  logic        adc_valid,
    input  logic        adc_start,
    input  logic [47:0] adc_data,
    output logic [31:0] res_tdata,
    output logic        res_tvalid,
    output logic        res_tlast,
    input  logic        res_tready,
    input  logic        ring_si,
    input  logic        ring_shift,
    input  logic        ring_update,
    input  logic        ring_capture,
    output logic        ring_so,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [25:0] scan_in,
    output logic [25:0] scan_out
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic clk_core;
    logic core_rst_sync_n;
    logic sys_rst_sync_n;
    logic ring_rst_sync_n;
    logic sel_lr;
    logic src_lr;
    logic src_hr;

    bfa_clkmux u_clkmux (
        .clk_hr     (clk_hr),
        .clk_lr     (clk_lr),
        .scan_clk   (scan_clk),
        .test_mode  (test_mode),
        .sel_lr     (sel_lr),
        .core_rst_n (core_rst_sync_n),
        .clk_core   (clk_core),
        .src_lr     (src_lr),
        .src_hr     (src_hr)
    );

    bfa_rst_sync u_rst_core (
        .clk       (clk_core),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_sync_n)
    );

    bfa_rst_sync u_rst_sys (
        .clk       (clk_sys),
        .rst_n_in  (sys_rst_n),
        .test_mode (test_mode),
        .rst_n_out (sys_rst_sync_n)
    );

    bfa_rst_sync u_rst_ring (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_rst_sync_n)
    );

    // ------------------------------------------------------------------------
    // Configuration and status
    // ------------------------------------------------------------------------

    logic [720:0] cfg_work;
    logic         cfg_pending;
    logic         cfg_apply;
    logic         cfg_loaded;
    logic [15:0]  early_starts;
    logic [15:0]  skipped_traces;
    logic [15:0]  fifo_drops;
    logic [15:0]  averages;
    logic         switching;

    // Bits 67:66 of the status word belong to the ring's own domain.
    bfa_ring u_ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_sync_n),
        .ring_si        (ring_si),
        .ring_shift     (ring_shift),
        .ring_update    (ring_update),
        .ring_capture   (ring_capture),
        .ring_so        (ring_so),
        .scan_en        (scan_en),
        .clk_core       (clk_core),
        .core_rst_n     (core_rst_sync_n),
        .ring_rst_raw_n (ring_rst_n),
        .cfg_pending    (cfg_pending),
        .cfg_apply      (cfg_apply),
        .cfg_loaded     (cfg_loaded),
        .cfg_work       (cfg_work),
        .status         ({2'b00, switching, src_lr, averages, fifo_drops, skipped_traces, early_starts})
    );

    // Register map fields
    logic [3:0]        tone_on;
    logic              mode_lr;
    logic              loop_en;
    logic [3:0]        kp_shift;
    logic [3:0]        ki_shift;
    logic [10:0]       trace_len_m1;
    logic [7:0]        avg_m1;
    logic [15:0]       start_est;
    logic [3:0][23:0]  tone_freq;
    logic [2:0][15:0]  tone_pos;
    logic [15:0][15:0] pwl_base;
    logic [15:0][15:0] pwl_slope;

    assign tone_on      = cfg_work[3:0];
    assign mode_lr      = cfg_work[4];
    assign loop_en      = cfg_work[5];
    assign kp_shift     = cfg_work[9:6];
    assign ki_shift     = cfg_work[13:10];
    assign trace_len_m1 = cfg_work[24:14];
    assign avg_m1       = cfg_work[32:25];
    assign start_est    = cfg_work[48:33];

    for (genvar t = 0; t < 4; t++) begin : g_tone_field
        assign tone_freq[t] = cfg_work[49+24*t +: 24];
    end

    // tone_pos3 (bits 208:193) has no reader, because pair 2 measures from
    // tone_pos2.
    for (genvar t = 0; t < 3; t++) begin : g_pos_field
        assign tone_pos[t] = cfg_work[145+16*t +: 16];
    end

    for (genvar k = 0; k < 16; k++) begin : g_table_field
        assign pwl_base[k]  = cfg_work[209+32*k +: 16];
        assign pwl_slope[k] = cfg_work[225+32*k +: 16];
    end

    // ------------------------------------------------------------------------
    // Sample capture and sequencer
    // ------------------------------------------------------------------------

    logic             cap_valid;
    logic             cap_start;
    logic [47:0]      cap_data;
    logic             dist_valid;
    logic             dist_first;
    logic             dist_first_trace;
    logic             dist_last_trace;
    logic             dist_run;
    logic [10:0]      dist_pos;
    logic [3:0]       smp_valid;
    logic [3:0][47:0] smp_data;
    logic [3:0]       seq_first;
    logic [3:0]       seq_first_trace;
    logic [3:0]       seq_last_trace;
    logic [3:0]       seq_run;
    logic [3:0][10:0] seq_pos;

    bfa_adc_in u_adc_in (
        .clk_core         (clk_core),
        .rst_n            (core_rst_sync_n),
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

    logic        loop_valid;
    logic        loop_last;
    logic        loop_close;
    logic [10:0] loop_pos;
    logic        fifo_drop;

    bfa_seq u_seq (
        .clk              (clk_core),
        .rst_n            (core_rst_sync_n),
        .cap_valid        (cap_valid),
        .cap_start        (cap_start),
        .cfg_pending      (cfg_pending),
        .mode_lr          (mode_lr),
        .loop_en          (loop_en),
        .trace_len_m1     (trace_len_m1),
        .avg_m1           (avg_m1),
        .src_lr           (src_lr),
        .src_hr           (src_hr),
        .fifo_drop        (fifo_drop),
        .dist_valid       (dist_valid),
        .dist_first       (dist_first),
        .dist_first_trace (dist_first_trace),
        .dist_last_trace  (dist_last_trace),
        .dist_run         (dist_run),
        .dist_pos         (dist_pos),
        .cfg_apply        (cfg_apply),
        .cfg_loaded       (cfg_loaded),
        .sel_lr           (sel_lr),
        .loop_valid       (loop_valid),
        .loop_last        (loop_last),
        .loop_close       (loop_close),
        .loop_pos         (loop_pos),
        .early_starts     (early_starts),
        .skipped_traces   (skipped_traces),
        .fifo_drops       (fifo_drops),
        .averages         (averages),
        .switching        (switching)
    );

    // ------------------------------------------------------------------------
    // Tone channels
    // ------------------------------------------------------------------------

    logic [3:0]       amp_valid;
    logic [3:0][31:0] amp_data;

    tone_chan u_tone0 (
        .clk_core        (clk_core),
        .core_rst_n      (core_rst_sync_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:0]),
        .scan_out        (scan_out[3:0]),
        .smp_valid       (smp_valid[0]),
        .smp_data        (smp_data[0]),
        .seq_run         (seq_run[0]),
        .seq_first       (seq_first[0]),
        .seq_first_trace (seq_first_trace[0]),
        .seq_last_trace  (seq_last_trace[0]),
        .seq_pos         (seq_pos[0]),
        .cfg_tone_on     (tone_on[0]),
        .cfg_tone_freq   (tone_freq[0]),
        .amp_valid       (amp_valid[0]),
        .amp_data        (amp_data[0])
    );

    tone_chan u_tone1 (
        .clk_core        (clk_core),
        .core_rst_n      (core_rst_sync_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:4]),
        .scan_out        (scan_out[7:4]),
        .smp_valid       (smp_valid[1]),
        .smp_data        (smp_data[1]),
        .seq_run         (seq_run[1]),
        .seq_first       (seq_first[1]),
        .seq_first_trace (seq_first_trace[1]),
        .seq_last_trace  (seq_last_trace[1]),
        .seq_pos         (seq_pos[1]),
        .cfg_tone_on     (tone_on[1]),
        .cfg_tone_freq   (tone_freq[1]),
        .amp_valid       (amp_valid[1]),
        .amp_data        (amp_data[1])
    );

    tone_chan u_tone2 (
        .clk_core        (clk_core),
        .core_rst_n      (core_rst_sync_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[11:8]),
        .scan_out        (scan_out[11:8]),
        .smp_valid       (smp_valid[2]),
        .smp_data        (smp_data[2]),
        .seq_run         (seq_run[2]),
        .seq_first       (seq_first[2]),
        .seq_first_trace (seq_first_trace[2]),
        .seq_last_trace  (seq_last_trace[2]),
        .seq_pos         (seq_pos[2]),
        .cfg_tone_on     (tone_on[2]),
        .cfg_tone_freq   (tone_freq[2]),
        .amp_valid       (amp_valid[2]),
        .amp_data        (amp_data[2])
    );

    tone_chan u_tone3 (
        .clk_core        (clk_core),
        .core_rst_n      (core_rst_sync_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:12]),
        .scan_out        (scan_out[15:12]),
        .smp_valid       (smp_valid[3]),
        .smp_data        (smp_data[3]),
        .seq_run         (seq_run[3]),
        .seq_first       (seq_first[3]),
        .seq_first_trace (seq_first_trace[3]),
        .seq_last_trace  (seq_last_trace[3]),
        .seq_pos         (seq_pos[3]),
        .cfg_tone_on     (tone_on[3]),
        .cfg_tone_freq   (tone_freq[3]),
        .amp_valid       (amp_valid[3]),
        .amp_data        (amp_data[3])
    );

    // The top's own chains are stitched after synthesis.
    assign scan_out[25:16] = '0;

    // ------------------------------------------------------------------------
    // Frequency-lock loop
    // ------------------------------------------------------------------------

    logic        state_valid;
    logic        state_last;
    logic        state_close;
    logic        state_first;
    logic [10:0] state_pos;
    logic [15:0] state_est;
    logic [13:0] state_integ;
    logic [1:0]  state_pair;
    logic        update_valid;
    logic        update_write;
    logic        update_last;
    logic [10:0] update_pos;
    logic [31:0] update_word;
    logic [31:0] update_state;

    fll_state u_fll_state (
        .clk          (clk_core),
        .rst_n        (core_rst_sync_n),
        .cfg_loaded   (cfg_loaded),
        .loop_en      (loop_en),
        .trace_len_m1 (trace_len_m1),
        .start_est    (start_est),
        .tone_pos1    (tone_pos[1]),
        .tone_pos2    (tone_pos[2]),
        .req_valid    (loop_valid),
        .req_last     (loop_last),
        .req_close    (loop_close),
        .req_pos      (loop_pos),
        .wb_valid     (update_write),
        .wb_pos       (update_pos),
        .wb_state     (update_state),
        .out_valid    (state_valid),
        .out_last     (state_last),
        .out_close    (state_close),
        .out_first    (state_first),
        .out_pos      (state_pos),
        .out_est      (state_est),
        .out_integ    (state_integ),
        .out_pair     (state_pair)
    );

    logic        pair_valid;
    logic        pair_last;
    logic        pair_close;
    logic        pair_first;
    logic [10:0] pair_pos;
    logic [15:0] pair_est;
    logic [13:0] pair_integ;
    logic [1:0]  pair_select;
    logic        pair_on;
    logic [31:0] pair_sum_a;
    logic [31:0] pair_sum_b;

    fll_pair u_fll_pair (
        .clk         (clk_core),
        .rst_n       (core_rst_sync_n),
        .tone_on     (tone_on),
        .amp_valid   (amp_valid),
        .amp_data    (amp_data),
        .in_valid    (state_valid),
        .in_last     (state_last),
        .in_close    (state_close),
        .in_first    (state_first),
        .in_pos      (state_pos),
        .in_est      (state_est),
        .in_integ    (state_integ),
        .in_pair     (state_pair),
        .out_valid   (pair_valid),
        .out_last    (pair_last),
        .out_close   (pair_close),
        .out_first   (pair_first),
        .out_pos     (pair_pos),
        .out_est     (pair_est),
        .out_integ   (pair_integ),
        .out_pair    (pair_select),
        .out_pair_on (pair_on),
        .out_sum_a   (pair_sum_a),
        .out_sum_b   (pair_sum_b)
    );

    logic        norm_valid;
    logic        norm_last;
    logic        norm_close;
    logic        norm_first;
    logic        norm_held;
    logic [10:0] norm_pos;
    logic [15:0] norm_est;
    logic [13:0] norm_integ;
    logic [1:0]  norm_pair;
    logic [15:0] norm_a;
    logic [15:0] norm_b;

    fll_norm u_fll_norm (
        .clk        (clk_core),
        .rst_n      (core_rst_sync_n),
        .in_valid   (pair_valid),
        .in_last    (pair_last),
        .in_close   (pair_close),
        .in_first   (pair_first),
        .in_pos     (pair_pos),
        .in_est     (pair_est),
        .in_integ   (pair_integ),
        .in_pair    (pair_select),
        .in_pair_on (pair_on),
        .in_sum_a   (pair_sum_a),
        .in_sum_b   (pair_sum_b),
        .out_valid  (norm_valid),
        .out_last   (norm_last),
        .out_close  (norm_close),
        .out_first  (norm_first),
        .out_held   (norm_held),
        .out_pos    (norm_pos),
        .out_est    (norm_est),
        .out_integ  (norm_integ),
        .out_pair   (norm_pair),
        .out_a      (norm_a),
        .out_b      (norm_b)
    );

    logic [15:0] ratio;
    logic [1:0]  ratio_pair;
    logic [15:0] measured;

    fll_div u_fll_div (
        .clk       (clk_core),
        .in_a      (norm_a),
        .in_b      (norm_b),
        .in_pair   (norm_pair),
        .out_ratio (ratio),
        .out_pair  (ratio_pair)
    );

    fll_pwl u_fll_pwl (
        .clk       (clk_core),
        .pwl_base  (pwl_base),
        .pwl_slope (pwl_slope),
        .tone_pos  (tone_pos),
        .in_ratio  (ratio),
        .in_pair   (ratio_pair),
        .out_meas  (measured)
    );

    fll_pi u_fll_pi (
        .clk       (clk_core),
        .rst_n     (core_rst_sync_n),
        .kp_shift  (kp_shift),
        .ki_shift  (ki_shift),
        .tone_pos1 (tone_pos[1]),
        .tone_pos2 (tone_pos[2]),
        .in_valid  (norm_valid),
        .in_last   (norm_last),
        .in_close  (norm_close),
        .in_first  (norm_first),
        .in_held   (norm_held),
        .in_pos    (norm_pos),
        .in_est    (norm_est),
        .in_integ  (norm_integ),
        .in_pair   (norm_pair),
        .in_meas   (measured),
        .out_valid (update_valid),
        .out_write (update_write),
        .out_last  (update_last),
        .out_pos   (update_pos),
        .out_word  (update_word),
        .out_state (update_state)
    );

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    logic        rd_valid;
    logic [31:0] rd_word;
    logic        rd_last;
    logic        rd_pop;

    bfa_result_fifo u_fifo (
        .clk_core   (clk_core),
        .core_rst_n (core_rst_sync_n),
        .wr_req     (update_valid),
        .wr_word    (update_word),
        .wr_last    (update_last),
        .drop       (fifo_drop),
        .clk_sys    (clk_sys),
        .sys_rst_n  (sys_rst_sync_n),
        .rd_valid   (rd_valid),
        .rd_word    (rd_word),
        .rd_last    (rd_last),
        .rd_pop     (rd_pop),
        .scan_en    (scan_en)
    );

    bfa_axis_out u_axis (
        .clk_sys    (clk_sys),
        .sys_rst_n  (sys_rst_sync_n),
        .rd_valid   (rd_valid),
        .rd_word    (rd_word),
        .rd_last    (rd_last),
        .rd_pop     (rd_pop),
        .res_tdata  (res_tdata),
        .res_tvalid (res_tvalid),
        .res_tlast  (res_tlast),
        .res_tready (res_tready)
    );

endmodule
