// ============================================================================
// tone_chan_upper_sums_tb.sv
// Large and saturating sums in the upper three sum SRAMs
// ============================================================================

`timescale 1ns / 1ps

module tone_chan_upper_sums_tb;

  localparam int     OSC_W        = 8;
  localparam int     LATENCY      = 10;
  localparam int     POSITIONS    = 2048;
  localparam int     SAMPLES      = 4 * POSITIONS;
  localparam int     RESET_CYCLES = 8;
  localparam int     ERROR_LIMIT  = 10;
  localparam int     WATCHDOG     = 1500000;
  localparam longint POWER_MAX    = 64'h0000_0000_00FF_FFFF;
  localparam longint SUM_MAX      = 64'h0000_0000_FFFF_FFFF;
  localparam longint BIT_28       = 64'h0000_0000_1000_0000;
  localparam longint BIT_31       = 64'h0000_0000_8000_0000;
  localparam int     BANK_WORDS   = 512;
  localparam int     BANKS        = POSITIONS / BANK_WORDS;
  localparam logic [23:0] TONE_FREQ = 24'h000000;

  // Average lengths
  // The long average runs past the 256 traces that the sequencer allows,
  // because a full-scale sum only saturates after about 520 traces.
  localparam int SHORT_TRACES = 40;
  localparam int LONG_TRACES  = 560;
  localparam int AFTER_TRACES = 2;

  // --------------------------------------------------------------------------
  // Clock and pins
  // --------------------------------------------------------------------------

  real period_ns = 8.68;

  logic clk_core = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.68;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  logic        core_rst_n      = 1'b1;
  logic        smp_valid       = 1'b0;
  logic [47:0] smp_data        = '0;
  logic        seq_run         = 1'b0;
  logic        seq_first       = 1'b0;
  logic        seq_first_trace = 1'b0;
  logic        seq_last_trace  = 1'b0;
  logic [10:0] seq_pos         = '0;
  logic [3:0]  scan_out;
  logic        amp_valid;
  logic [31:0] amp_data;

  tone_chan dut (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (4'b0000),
    .scan_out        (scan_out),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .seq_run         (seq_run),
    .seq_first       (seq_first),
    .seq_first_trace (seq_first_trace),
    .seq_last_trace  (seq_last_trace),
    .seq_pos         (seq_pos),
    .cfg_tone_on     (1'b1),
    .cfg_tone_freq   (TONE_FREQ),
    .amp_valid       (amp_valid),
    .amp_data        (amp_data)
  );

  // --------------------------------------------------------------------------
  // Reference data path
  // --------------------------------------------------------------------------

  int     quarter_table [2**(OSC_W-2)];
  int     weights       [10] = '{1, 3, 6, 10, 12, 12, 10, 6, 3, 1};
  int     samples       [SAMPLES];
  longint powers        [POSITIONS];
  longint sums          [POSITIONS];

  function automatic void build_table();
    real amplitude = real'(2**(OSC_W-1) - 1);
    for (int a = 0; a < 2**(OSC_W-2); a++) begin
      quarter_table[a] = int'($floor(amplitude * $sin(3.141592653589793 * real'(2*a + 1)
                                                      / real'(2**OSC_W)) + 0.5));
    end
  endfunction

  function automatic int sine_word(input int index);
    int quarter = 2**(OSC_W-2);
    int a       = index % quarter;
    case (index / quarter)
      0:       return  quarter_table[a];
      1:       return  quarter_table[quarter-1-a];
      2:       return -quarter_table[a];
      default: return -quarter_table[quarter-1-a];
    endcase
  endfunction

  function automatic int phase_index(input int n);
    logic [23:0] phase = 24'(longint'(n) * longint'(TONE_FREQ));
    return int'(phase[23:24-OSC_W]);
  endfunction

  function automatic void model_powers();
    longint mixed_i [SAMPLES];
    longint mixed_q [SAMPLES];
    longint filter_i;
    longint filter_q;
    longint exact;

    for (int n = 0; n < SAMPLES; n++) begin
      int index = phase_index(n);
      mixed_i[n] =  longint'(samples[n]) * sine_word((index + 2**(OSC_W-2)) % 2**OSC_W);
      mixed_q[n] = -longint'(samples[n]) * sine_word(index);
    end

    for (int p = 0; p < POSITIONS; p++) begin
      filter_i = 0;
      filter_q = 0;
      for (int j = 0; j < 10; j++) begin
        if (4*p + 3 - j >= 0) begin
          filter_i += weights[j] * mixed_i[4*p + 3 - j];
          filter_q += weights[j] * mixed_q[4*p + 3 - j];
        end
      end
      exact     = filter_i * filter_i + filter_q * filter_q;
      powers[p] = (exact + (64'd1 << (2*OSC_W + 8))) >>> (2*OSC_W + 9);
      if (powers[p] > POWER_MAX) powers[p] = POWER_MAX;
    end
  endfunction

  // Runs of eight positions get one of seven levels between 848 and full
  // scale, so that some saturate in the long average and the rest stay
  // between 2^28 and 2^32. The filter reaches back two positions, so the
  // runs keep most powers at their own level.
  function automatic void make_trace();
    for (int p = 0; p < POSITIONS; p++) begin
      int level = 2048 - 200 * ((5 * (p / 8)) % 7);
      for (int k = 0; k < 4; k++) begin
        samples[4*p + k] = -level + int'($urandom_range(7));
      end
    end
    model_powers();
  endfunction

  // --------------------------------------------------------------------------
  // Output check in every cycle
  // --------------------------------------------------------------------------

  int     cycle        = 0;
  bit     checking     = 1'b0;
  bit     due_valid [16];
  longint due_sum   [16];
  longint held_sum     = 0;
  int     errors       = 0;
  int     results      = 0;
  int     bit_28_reads [BANKS];
  int     bit_31_reads [BANKS];
  int     full_results [BANKS];

  always @(posedge clk_core) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
    if (errors == ERROR_LIMIT) $fatal(1, "BENCH FAIL after %0d mismatches", errors);
  endtask

  task automatic check_outputs();
    int slot = cycle % 16;

    if (checking) begin
      if (amp_valid !== due_valid[slot]) begin
        fail($sformatf("amp_valid %b, expected %b", amp_valid, due_valid[slot]));
      end
      if (due_valid[slot]) held_sum = due_sum[slot];
      if (amp_data !== held_sum[31:0]) begin
        fail($sformatf("amp_data 0x%08h, expected 0x%08h", amp_data, held_sum[31:0]));
      end
    end

    due_valid[slot] = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic next_cycle();
    @(negedge clk_core);
    check_outputs();
  endtask

  task automatic idle_beat();
    smp_valid       = 1'b0;
    smp_data        = {$urandom, $urandom};
    seq_first       = 1'($urandom);
    seq_first_trace = 1'($urandom);
    seq_last_trace  = 1'($urandom);
    seq_pos         = 11'($urandom);
  endtask

  task automatic run_trace(input bit first_trace, input bit last_trace);
    int slot;

    make_trace();

    for (int p = 0; p < POSITIONS; p++) begin
      // short valid-low gaps inside the trace
      while ($urandom_range(31) == 0) begin
        next_cycle();
        seq_run = 1'b1;
        idle_beat();
      end

      next_cycle();
      seq_run         = 1'b1;
      smp_valid       = 1'b1;
      seq_first       = (p == 0);
      seq_first_trace = first_trace;
      seq_last_trace  = last_trace;
      seq_pos         = 11'(p);
      for (int k = 0; k < 4; k++) smp_data[12*k +: 12] = 12'(samples[4*p + k]);

      if (first_trace) begin
        sums[p] = powers[p];
      end
      else begin
        if ((sums[p] & BIT_28) != 0) bit_28_reads[p / BANK_WORDS]++;
        if ((sums[p] & BIT_31) != 0) bit_31_reads[p / BANK_WORDS]++;
        sums[p] = sums[p] + powers[p];
        if (sums[p] > SUM_MAX) sums[p] = SUM_MAX;
      end

      if (last_trace) begin
        slot            = (cycle + LATENCY) % 16;
        due_valid[slot] = 1'b1;
        due_sum[slot]   = sums[p];
        results++;
        if (sums[p] == SUM_MAX) full_results[p / BANK_WORDS]++;
      end
    end

    // back-to-back or a short pause before the next start
    repeat ($urandom_range(3)) begin
      next_cycle();
      seq_run = 1'b0;
      idle_beat();
    end
  endtask

  task automatic run_average(input int traces);
    for (int trace = 0; trace < traces; trace++) begin
      run_trace(trace == 0, trace == traces - 1);
    end
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  initial begin
    repeat (WATCHDOG) @(posedge clk_core);
    $fatal(1, "BENCH FAIL: watchdog at cycle %0d", cycle);
  end

  initial begin
    build_table();
    for (int bank = 0; bank < BANKS; bank++) begin
      bit_28_reads[bank] = 0;
      bit_31_reads[bank] = 0;
      full_results[bank] = 0;
    end
    for (int slot = 0; slot < 16; slot++) begin
      due_valid[slot] = 1'b0;
      due_sum[slot]   = 0;
    end

    // The reset falls before the first clock edge, so that no register
    // starting with ones meets the collision assertion unreset.
    #(period_ns / 8.0);
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) next_cycle();
    core_rst_n = 1'b1;
    checking   = 1'b1;
    repeat (4) next_cycle();

    run_average(SHORT_TRACES);
    run_average(LONG_TRACES);
    run_average(AFTER_TRACES);

    // drain
    next_cycle();
    seq_run = 1'b0;
    idle_beat();
    repeat (2 * LATENCY) next_cycle();

    // Bank 0 is left to the partition's own bench, whose saturation run
    // stays below position 512.
    for (int bank = 1; bank < BANKS; bank++) begin
      $display("tone_chan_upper_sums_tb: u_sum%0d: %0d additions to a sum with bit 28 set, %0d with bit 31 set, %0d saturated results",
               bank, bit_28_reads[bank], bit_31_reads[bank], full_results[bank]);
      if (bit_28_reads[bank] == 0) fail($sformatf("no addition in u_sum%0d met a sum with bit 28 set", bank));
      if (bit_31_reads[bank] == 0) fail($sformatf("no addition in u_sum%0d met a sum with bit 31 set", bank));
      if (full_results[bank] == 0) fail($sformatf("no result of u_sum%0d saturated", bank));
    end
    $display("tone_chan_upper_sums_tb: %0d results", results);

    if (errors != 0) $fatal(1, "BENCH FAIL with %0d mismatches", errors);
    $display("BENCH PASS");
    $finish;
  end

endmodule
