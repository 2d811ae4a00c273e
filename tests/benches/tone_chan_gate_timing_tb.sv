// ============================================================================
// tone_chan_gate_timing_tb.sv
// Cycles in which the partition clock gate opens and closes
// ============================================================================

`timescale 1ns / 1ps

module tone_chan_gate_timing_tb;

  localparam int  DRAIN         = 12;
  localparam int  TRACE_LENGTH  = 32;
  localparam int  SWEEP_LAST    = DRAIN + 4;
  localparam int  FLUSH_CYCLES  = 30;
  localparam int  RANDOM_TRACES = 60;
  localparam int  RESET_CYCLES  = 8;
  localparam int  ERROR_LIMIT   = 20;
  localparam int  WATCHDOG      = 40000;
  localparam real DRIVE_NS      = 1.0;

  // Registers from the input register to the one before amp_valid
  localparam int  STAGES        = 9;

  localparam longint POWER_MAX = 64'h0000_0000_00FF_FFFF;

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
  logic        test_mode       = 1'b0;
  logic        smp_valid       = 1'b0;
  logic [47:0] smp_data        = '0;
  logic        seq_run         = 1'b0;
  logic        seq_first       = 1'b0;
  logic [10:0] seq_pos         = '0;
  logic        cfg_tone_on     = 1'b0;
  logic [3:0]  scan_out;
  logic        amp_valid;
  logic [31:0] amp_data;

  // Every beat is position 0 of the first and last trace of an average. Its
  // sum is then its own power, with no filter history and no SRAM read, so
  // the result at the port names the beat that made it.
  tone_chan dut (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (1'b0),
    .scan_in         (4'b0000),
    .scan_out        (scan_out),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .seq_run         (seq_run),
    .seq_first       (seq_first),
    .seq_first_trace (seq_first),
    .seq_last_trace  (seq_first),
    .seq_pos         (seq_pos),
    .cfg_tone_on     (cfg_tone_on),
    .cfg_tone_freq   (24'h000000),
    .amp_valid       (amp_valid),
    .amp_data        (amp_data)
  );

  // --------------------------------------------------------------------------
  // Power of a lone beat at frequency 0
  // --------------------------------------------------------------------------

  int cosine_word;
  int sine_word;

  initial begin
    cosine_word = int'($floor(127.0 * $sin(3.141592653589793 * 127.0 / 256.0) + 0.5));
    sine_word   = int'($floor(127.0 * $sin(3.141592653589793 / 256.0) + 0.5));
  end

  function automatic longint beat_power(input logic [47:0] data);
    int     weights [4] = '{10, 6, 3, 1};
    longint filter_i = 0;
    longint filter_q = 0;
    longint exact;
    longint rounded;
    logic signed [11:0] sample;

    for (int k = 0; k < 4; k++) begin
      sample    = data[12*k +: 12];
      filter_i += weights[k] * longint'(sample) * cosine_word;
      filter_q -= weights[k] * longint'(sample) * sine_word;
    end
    exact   = filter_i * filter_i + filter_q * filter_q;
    rounded = (exact + (64'd1 << 24)) >>> 25;
    return (rounded > POWER_MAX) ? POWER_MAX : rounded;
  endfunction

  // --------------------------------------------------------------------------
  // Gate and pipeline model
  // --------------------------------------------------------------------------

  // The gate passes an edge while seq_run is high and on the DRAIN edges
  // after the last such edge, with the tone on, and every edge in
  // test_mode. A reset clears the drain.
  typedef struct {
    bit          valid;
    logic [31:0] sum;
  } beat_t;

  int          edge_count     = 0;
  int          last_run_edge  = -1000;
  int          open_edges     = 0;
  bit          gate_expected  = 1'b0;
  beat_t       pipe [STAGES];
  beat_t       offered        = '{valid: 1'b0, sum: '0};
  logic        model_valid    = 1'b0;
  logic [31:0] model_data     = '0;

  function automatic bit gate_open_at(input int edge_index);
    if (test_mode === 1'b1) return 1'b1;
    if (cfg_tone_on !== 1'b1) return 1'b0;
    if (seq_run === 1'b1) return 1'b1;
    return edge_index - last_run_edge <= DRAIN;
  endfunction

  // The valid registers, the output and the drain count clear as the reset
  // falls, between the edges.
  task automatic reset_model();
    last_run_edge = -1000;
    gate_expected = 1'b0;
    for (int stage = 0; stage < STAGES; stage++) pipe[stage] = '{valid: 1'b0, sum: '0};
    model_valid = 1'b0;
    model_data  = '0;
  endtask

  always @(negedge core_rst_n) reset_model();

  always @(posedge clk_core) begin
    edge_count++;
    if (core_rst_n !== 1'b1) begin
      reset_model();
    end
    else begin
      gate_expected = gate_open_at(edge_count);
      if (gate_expected) begin
        open_edges++;
        model_valid = pipe[STAGES-1].valid;
        if (pipe[STAGES-1].valid) model_data = pipe[STAGES-1].sum;
        for (int stage = STAGES - 1; stage > 0; stage--) pipe[stage] = pipe[stage-1];
        pipe[0] = (smp_valid === 1'b1) ? offered : '{valid: 1'b0, sum: '0};
      end
      if (seq_run === 1'b1) last_run_edge = edge_count;
    end
  end

  // --------------------------------------------------------------------------
  // Port check in every cycle
  // --------------------------------------------------------------------------

  int cycle    = 0;
  int errors   = 0;
  int results  = 0;
  bit checking = 1'b0;

  // Results that a sweep looks for, by the power of their probe beat
  localparam int PROBES = 24;

  logic [31:0] probe_sum  [PROBES];
  bit          probe_seen [PROBES];

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
    if (errors == ERROR_LIMIT) $fatal(1, "BENCH FAIL after %0d mismatches", errors);
  endtask

  always @(negedge clk_core) begin
    cycle++;
    if (checking) begin
      if (amp_valid !== model_valid) begin
        fail($sformatf("amp_valid %b, expected %b (gate %s at the last edge)", amp_valid,
                       model_valid, gate_expected ? "open" : "closed"));
      end
      if (amp_data !== model_data) begin
        fail($sformatf("amp_data 0x%08h, expected 0x%08h (gate %s at the last edge)", amp_data,
                       model_data, gate_expected ? "open" : "closed"));
      end
      if (amp_valid === 1'b1) begin
        results++;
        for (int probe = 0; probe < PROBES; probe++) begin
          if (amp_data === probe_sum[probe]) probe_seen[probe] = 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  int position = 0;

  task automatic next_cycle();
    @(posedge clk_core);
    #(DRIVE_NS);
    smp_valid = 1'b0;
    seq_first = 1'b0;
    smp_data  = {$urandom, $urandom};
    offered   = '{valid: 1'b0, sum: '0};
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      next_cycle();
      seq_run = 1'b0;
    end
  endtask

  // Small samples keep the beats of a trace far below the probes' powers.
  task automatic send_beat(input logic [47:0] data);
    smp_valid = 1'b1;
    seq_first = 1'b1;
    seq_pos   = 11'(position);
    smp_data  = data;
    offered   = '{valid: 1'b1, sum: 32'(beat_power(data))};
    position  = (position + 1) % 2048;
  endtask

  function automatic logic [47:0] small_data();
    logic [47:0] data;
    for (int k = 0; k < 4; k++) data[12*k +: 12] = 12'(int'($urandom_range(127)) - 64);
    return data;
  endfunction

  function automatic logic [47:0] probe_data(input int probe);
    return {4{12'(400 + 60 * probe)}};
  endfunction

  task automatic clear_probes();
    for (int probe = 0; probe < PROBES; probe++) begin
      probe_sum[probe]  = 32'(beat_power(probe_data(probe)));
      probe_seen[probe] = 1'b0;
    end
  endtask

  // A window of beats with seq_run high from the first beat to the last.
  // Beats after the window are test stimulus only. The top never sends them,
  // but a beat is the only thing at the ports that shows whether the gate
  // passed an edge.
  task automatic run_window(input int length);
    for (int beat = 0; beat < length; beat++) begin
      next_cycle();
      seq_run = 1'b1;
      send_beat(small_data());
    end
  endtask

  // An empty window opens the gate for 1 + DRAIN edges, which carries any
  // result held behind the closed gate out to the port.
  task automatic flush();
    idle(FLUSH_CYCLES);
    next_cycle();
    seq_run = 1'b1;
    idle(FLUSH_CYCLES);
  endtask

  // --------------------------------------------------------------------------
  // Measurements
  // --------------------------------------------------------------------------

  int taken_after_window [SWEEP_LAST+1];
  int taken_after_tone   [DRAIN+2];

  // One probe at edge k after the window's last beat
  task automatic sweep_window_close();
    for (int k = 1; k <= SWEEP_LAST; k++) begin
      clear_probes();
      run_window(TRACE_LENGTH);
      idle(k - 1);
      next_cycle();
      seq_run = 1'b0;
      send_beat(probe_data(0));
      flush();
      taken_after_window[k] = probe_seen[0];
    end
  endtask

  // The tone falls before edge j after the window's last beat, with a probe
  // at every edge from the first after the window. The tone comes back on
  // once the drain has run out, so the gate stays shut until the flush.
  task automatic sweep_tone_off();
    for (int j = 1; j <= DRAIN + 1; j++) begin
      clear_probes();
      run_window(TRACE_LENGTH);
      for (int k = 1; k <= DRAIN + 2; k++) begin
        next_cycle();
        seq_run = 1'b0;
        if (k == j) cfg_tone_on = 1'b0;
        send_beat(probe_data(k));
      end
      idle(4);
      cfg_tone_on = 1'b1;
      flush();
      taken_after_tone[j] = 0;
      for (int k = 1; k <= DRAIN + 2; k++) taken_after_tone[j] += probe_seen[k];
    end
  endtask

  // The first beat of a window rides on the edge at which seq_run rises,
  // and a beat one edge before the window finds the gate shut.
  int window_first_taken = 0;
  int before_window_taken = 0;
  int windows_opened = 0;

  task automatic check_opening();
    for (int trial = 0; trial < 4; trial++) begin
      clear_probes();
      idle(DRAIN + 8);
      next_cycle();
      seq_run = 1'b0;
      send_beat(probe_data(1));
      next_cycle();
      seq_run = 1'b1;
      send_beat(probe_data(2));
      run_window(TRACE_LENGTH - 1);
      flush();
      windows_opened++;
      before_window_taken += probe_seen[1];
      window_first_taken  += probe_seen[2];
    end
  endtask

  // test_mode holds the gate open with the tone off and no window.
  int test_mode_taken = 0;
  int tone_off_taken  = 0;

  task automatic check_test_mode();
    clear_probes();
    cfg_tone_on = 1'b0;
    idle(DRAIN + 8);
    for (int probe = 0; probe < 4; probe++) begin
      next_cycle();
      send_beat(probe_data(probe));
    end
    idle(DRAIN + 8);
    next_cycle();
    test_mode = 1'b1;
    for (int probe = 4; probe < 8; probe++) begin
      next_cycle();
      send_beat(probe_data(probe));
    end
    idle(DRAIN + 8);
    test_mode = 1'b0;
    cfg_tone_on = 1'b1;
    flush();
    for (int probe = 0; probe < 4; probe++) tone_off_taken += probe_seen[probe];
    for (int probe = 4; probe < 8; probe++) test_mode_taken += probe_seen[probe];
  endtask

  // Windows, gaps, stray beats, tone changes and resets at random, checked
  // against the model in every cycle
  task automatic run_random();
    for (int trace = 0; trace < RANDOM_TRACES; trace++) begin
      case ($urandom_range(9))
        0: cfg_tone_on = ~cfg_tone_on;
        1: begin
          idle($urandom_range(1, 3));
          core_rst_n = 1'b0;
          idle($urandom_range(1, 3));
          core_rst_n = 1'b1;
        end
        default: ;
      endcase
      for (int beat = 0; beat < TRACE_LENGTH; beat++) begin
        next_cycle();
        seq_run = 1'b1;
        if ($urandom_range(3) != 0) send_beat(small_data());
      end
      for (int gap = $urandom_range(DRAIN + 4); gap > 0; gap--) begin
        next_cycle();
        seq_run = 1'b0;
        if ($urandom_range(2) == 0) send_beat(small_data());
        if ($urandom_range(15) == 0) cfg_tone_on = ~cfg_tone_on;
      end
    end
    cfg_tone_on = 1'b1;
    flush();
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  initial begin
    repeat (WATCHDOG) @(posedge clk_core);
    $fatal(1, "BENCH FAIL: watchdog at cycle %0d", cycle);
  end

  initial begin
    // The reset falls before the first clock edge, so that the valid
    // registers never hold their unknown start values with the reset high.
    #(period_ns / 8.0);
    core_rst_n = 1'b0;
    idle(RESET_CYCLES);
    core_rst_n = 1'b1;
    checking   = 1'b1;
    idle(4);

    cfg_tone_on = 1'b1;
    check_opening();
    sweep_window_close();
    sweep_tone_off();
    check_test_mode();
    run_random();

    // Sweep results
    for (int k = 1; k <= SWEEP_LAST; k++) begin
      if (taken_after_window[k] != (k <= DRAIN)) begin
        fail($sformatf("probe at edge %0d after the window %s, expected %s", k,
                       taken_after_window[k] ? "taken" : "ignored",
                       (k <= DRAIN) ? "taken" : "ignored"));
      end
    end
    for (int j = 1; j <= DRAIN + 1; j++) begin
      if (taken_after_tone[j] != j - 1) begin
        fail($sformatf("tone off at edge %0d after the window: %0d probes taken, expected %0d", j,
                       taken_after_tone[j], j - 1));
      end
    end
    if (window_first_taken != windows_opened) begin
      fail($sformatf("first beat of the window taken in %0d of %0d windows", window_first_taken,
                     windows_opened));
    end
    if (before_window_taken != 0) begin
      fail($sformatf("beat one edge before the window taken in %0d windows", before_window_taken));
    end
    if (test_mode_taken != 4) fail($sformatf("%0d of 4 beats taken in test_mode", test_mode_taken));
    if (tone_off_taken != 0) fail($sformatf("%0d beats taken with the tone off", tone_off_taken));

    $display("tone_chan_gate_timing_tb: gate open on %0d of %0d edges, %0d results checked",
             open_edges, edge_count, results);
    for (int k = 1; k <= SWEEP_LAST; k++) begin
      $display("tone_chan_gate_timing_tb: probe at edge %2d after the window: %s", k,
               taken_after_window[k] ? "taken" : "ignored");
    end
    for (int j = 1; j <= DRAIN + 1; j++) begin
      $display("tone_chan_gate_timing_tb: tone off at edge %2d after the window: %2d probes taken",
               j, taken_after_tone[j]);
    end

    if (errors != 0) $fatal(1, "BENCH FAIL with %0d mismatches", errors);
    $display("BENCH PASS");
    $finish;
  end

endmodule
