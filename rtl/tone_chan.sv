// ============================================================================
// tone_chan.sv
// Tone-channel partition
// ============================================================================

module tone_chan #(
    parameter int OSC_W = 8
) (
    input  logic                        clk_core,
    input  logic                        core_rst_n,
    input  logic                        test_mode,
    input  logic                        scan_en,
    input  logic [3:0]                  scan_in,
    output logic [3:0]                  scan_out,
    input  logic                        smp_valid,
    input  logic [47:0]                 smp_data,
    input  logic                        seq_run,
    input  logic                        seq_first,
    input  logic                        seq_first_trace,
    input  logic                        seq_last_trace,
    input  logic [10:0]                 seq_pos,
    input  logic                        cfg_tone_on,
    input  logic [23:0]                 cfg_tone_freq,
    output logic                        amp_valid,
    output logic [31:0]                 amp_data
);

    // Scan chains are stitched after synthesis
    assign scan_out = 4'b0000;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    logic gclk;

    tc_clock_ctl #(
        .OSC_W       (OSC_W)
    ) u_clock_ctl (
        .clk_core    (clk_core),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .cfg_tone_on (cfg_tone_on),
        .seq_run     (seq_run),
        .gclk        (gclk)
    );

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    logic        in_valid;
    logic        in_first;
    logic        in_first_trace;
    logic        in_last_trace;
    logic [10:0] in_pos;
    logic [47:0] in_data;

    always_ff @(posedge gclk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            in_valid <= 1'b0;
        end
        else begin
            in_valid <= smp_valid;
        end
    end

    always_ff @(posedge gclk) begin
        in_first       <= seq_first;
        in_first_trace <= seq_first_trace;
        in_last_trace  <= seq_last_trace;
        in_pos         <= seq_pos;
        in_data        <= smp_data;
    end

    // ------------------------------------------------------------------------
    // Position tag to the accumulator read
    // ------------------------------------------------------------------------

    // The tag rides beside the data from the input register to the read in
    // cycle 8, five registers later.
    localparam int TAG_STAGES = 5;

    logic [TAG_STAGES-1:0][12:0] tag;

    always_ff @(posedge gclk) begin
        tag[0] <= {in_first_trace, in_last_trace, in_pos};
        for (int stage = 1; stage < TAG_STAGES; stage++) begin
            tag[stage] <= tag[stage-1];
        end
    end

    // ------------------------------------------------------------------------
    // Oscillator and mixer
    // ------------------------------------------------------------------------

    logic [3:0][OSC_W-1:0]  cos_word;
    logic [3:0][OSC_W-1:0]  minus_sin_word;
    logic                   mix_valid;
    logic                   mix_first;
    logic [3:0][OSC_W+10:0] mix_i;
    logic [3:0][OSC_W+10:0] mix_q;

    tc_nco #(
        .OSC_W          (OSC_W)
    ) u_nco (
        .clk            (gclk),
        .rst_n          (core_rst_n),
        .in_valid       (in_valid),
        .in_first       (in_first),
        .freq           (cfg_tone_freq),
        .cos_word       (cos_word),
        .minus_sin_word (minus_sin_word)
    );

    tc_mixer #(
        .OSC_W          (OSC_W)
    ) u_mixer (
        .clk            (gclk),
        .rst_n          (core_rst_n),
        .in_valid       (in_valid),
        .in_first       (in_first),
        .in_data        (in_data),
        .cos_word       (cos_word),
        .minus_sin_word (minus_sin_word),
        .out_valid      (mix_valid),
        .out_first      (mix_first),
        .out_i          (mix_i),
        .out_q          (mix_q)
    );

    // ------------------------------------------------------------------------
    // Filter and power
    // ------------------------------------------------------------------------

    logic                   filter_valid;
    logic [OSC_W+16:0]      filter_i;
    logic [OSC_W+16:0]      filter_q;
    logic                   power_valid;
    logic [23:0]            power;

    tc_cic #(
        .OSC_W     (OSC_W)
    ) u_cic (
        .clk       (gclk),
        .rst_n     (core_rst_n),
        .in_valid  (mix_valid),
        .in_first  (mix_first),
        .in_i      (mix_i),
        .in_q      (mix_q),
        .out_valid (filter_valid),
        .out_i     (filter_i),
        .out_q     (filter_q)
    );

    tc_power #(
        .OSC_W     (OSC_W)
    ) u_power (
        .clk       (gclk),
        .rst_n     (core_rst_n),
        .in_valid  (filter_valid),
        .in_i      (filter_i),
        .in_q      (filter_q),
        .out_valid (power_valid),
        .out_power (power)
    );

    // ------------------------------------------------------------------------
    // Accumulator
    // ------------------------------------------------------------------------

    tc_accum #(
        .OSC_W            (OSC_W)
    ) u_accum (
        .clk              (gclk),
        .rst_n            (core_rst_n),
        .read_valid       (filter_valid),
        .read_first_trace (tag[TAG_STAGES-1][12]),
        .read_last_trace  (tag[TAG_STAGES-1][11]),
        .read_pos         (tag[TAG_STAGES-1][10:0]),
        .power_valid      (power_valid),
        .power            (power),
        .amp_valid        (amp_valid),
        .amp_data         (amp_data)
    );

endmodule
