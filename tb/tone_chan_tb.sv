// ============================================================================
// tone_chan_tb.sv
// Tone-channel partition testbench at its ports
// ============================================================================

`timescale 1ns / 1ps

module tone_chan_tb;

  localparam int  LATENCY      = 10;
  localparam int  DRAIN        = 12;
  localparam int  AVERAGES     = 12;
  localparam int  POSITIONS    = 2048;
  localparam real RESET_NS     = 320.0;
  localparam real DRIVE_NS     = 1.0;
  localparam real WATCHDOG_NS  = 3.0e6;
  localparam int  ERRORS_SHOWN = 40;
  localparam real MARGIN_NS    = 0.5;

  localparam longint POWER_MAX = 64'h0000_0000_00FF_FFFF;
  localparam longint SUM_MAX   = 64'h0000_0000_FFFF_FFFF;

  int errors = 0;

  // --------------------------------------------------------------------------
  // Clock and pins
  // --------------------------------------------------------------------------

  real period_ns = 8.680;

  logic clk_core = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.680;
    #0.5;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  logic        core_rst_n      = 1'b1;
  logic        test_mode       = 1'b0;
  logic        scan_en         = 1'b0;
  logic [3:0]  scan_in         = '0;
  logic [3:0]  scan_out;
  logic        smp_valid       = 1'b0;
  logic [47:0] smp_data        = '0;
  logic        seq_run         = 1'b0;
  logic        seq_first       = 1'b0;
  logic        seq_first_trace = 1'b0;
  logic        seq_last_trace  = 1'b0;
  logic [10:0] seq_pos         = '0;
  logic        cfg_tone_on     = 1'b0;
  logic [23:0] cfg_tone_freq   = '0;
  logic        amp_valid;
  logic [31:0] amp_data;

  tone_chan dut (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .seq_run         (seq_run),
    .seq_first       (seq_first),
    .seq_first_trace (seq_first_trace),
    .seq_last_trace  (seq_last_trace),
    .seq_pos         (seq_pos),
    .cfg_tone_on     (cfg_tone_on),
    .cfg_tone_freq   (cfg_tone_freq),
    .amp_valid       (amp_valid),
    .amp_data        (amp_data)
  );

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  bit finished = 1'b0;
  bit workload = 1'b0;

  int cycles_checked   = 0;
  int results_seen     = 0;
  int values_checked   = 0;
  int values_unknown   = 0;
  int gated_beats      = 0;
  int core_resets      = 0;
  int resets_in_flight = 0;
  int cut_traces       = 0;
  int saturated        = 0;

  task automatic fail(input string message);
    if (finished) return;
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  task automatic finish_run();
    if (finished) return;
    if (values_checked == 0) fail("no amp_data value was checked against the model");
    if (!workload) begin
      if (gated_beats == 0 && test_mode !== 1'b1) fail("no position was sent with the tone off");
      if (resets_in_flight == 0) fail("no core reset met a position in flight");
    end
    if ($test$plusargs("saturate") && saturated == 0) fail("no sum reached 2^32 - 1");
    finished = 1'b1;
    $display("tone_chan_tb: %0d cycles checked, %0d results, %0d values checked, %0d unknown",
             cycles_checked, results_seen, values_checked, values_unknown);
    $display("tone_chan_tb: %0d positions gated off, %0d cut traces, %0d saturated sums",
             gated_beats, cut_traces, saturated);
    $display("tone_chan_tb: %0d core resets, %0d with results in flight", core_resets,
             resets_in_flight);
    $display("tone_chan_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog expired after %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // A local xorshift generator keeps the stimulus of a seed the same in every
  // simulator and in runs that reseed $urandom.
  int unsigned seed = 1;
  int unsigned random_state = 32'h1;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % $unsigned(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  int     sine_table [64];
  int     cic_weight [10] = '{1, 3, 6, 10, 12, 12, 10, 6, 3, 1};
  longint i_history [6];
  longint q_history [6];
  longint sum_model [POSITIONS];
  bit     sum_known [POSITIONS];

  initial begin
    for (int entry = 0; entry < 64; entry++) begin
      sine_table[entry] = int'($floor(127.0 * $sin(3.14159265358979 * (2 * entry + 1) / 256.0)
                                      + 0.5));
    end
  end

  function automatic int sine_word(input int index);
    int offset;
    offset = index % 64;
    case ((index / 64) % 4)
      0:       return sine_table[offset];
      1:       return sine_table[63 - offset];
      2:       return -sine_table[offset];
      default: return -sine_table[63 - offset];
    endcase
  endfunction

  function automatic int cosine_word(input int index);
    return sine_word((index + 64) % 256);
  endfunction

  // W(p) of one position, with the filter history of the trace
  function automatic longint position_power(input int position, input logic [47:0] data);
    longint i_window [10];
    longint q_window [10];
    longint i_value;
    longint q_value;
    longint phase;
    longint exact;
    longint rounded;
    logic signed [11:0] sample;
    int index;

    if (position == 0) begin
      for (int slot = 0; slot < 6; slot++) begin
        i_history[slot] = 0;
        q_history[slot] = 0;
      end
    end

    for (int slot = 0; slot < 6; slot++) begin
      i_window[slot] = i_history[slot];
      q_window[slot] = q_history[slot];
    end
    for (int k = 0; k < 4; k++) begin
      sample = data[12*k +: 12];
      phase  = (longint'(4 * position + k) * longint'(cfg_tone_freq)) % (64'd1 << 24);
      index  = int'(phase >> 16);
      i_window[6 + k] = longint'(sample) * cosine_word(index);
      q_window[6 + k] = -longint'(sample) * sine_word(index);
    end

    i_value = 0;
    q_value = 0;
    for (int slot = 0; slot < 10; slot++) begin
      i_value += cic_weight[slot] * i_window[slot];
      q_value += cic_weight[slot] * q_window[slot];
    end
    for (int slot = 0; slot < 6; slot++) begin
      i_history[slot] = i_window[slot + 4];
      q_history[slot] = q_window[slot + 4];
    end

    exact   = i_value * i_value + q_value * q_value;
    rounded = (exact + (64'd1 << 24)) >>> 25;
    return (rounded > POWER_MAX) ? POWER_MAX : rounded;
  endfunction

  task automatic forget_sums();
    for (int position = 0; position < POSITIONS; position++) sum_known[position] = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Port checks
  // --------------------------------------------------------------------------

  typedef struct {
    bit          valid;
    bit          known;
    logic [31:0] sum;
    int          position;
  } expect_t;

  expect_t     model_entry;
  expect_t     pending [LATENCY];
  logic [31:0] held_data = '0;
  bit          armed = 1'b0;

  function automatic bit gate_open();
    return cfg_tone_on === 1'b1 || test_mode === 1'b1;
  endfunction

  // The ports are sampled at the falling edge, half a cycle away from both
  // the rising edge and the drive, so the checks do not depend on when the
  // simulator raises the gated clock inside the partition.
  task automatic check_ports();
    expect_t head;
    expect_t entry;
    bit      in_flight;

    cycles_checked++;

    if (core_rst_n !== 1'b1) begin
      in_flight = 1'b0;
      for (int stage = 0; stage < LATENCY; stage++) begin
        if (pending[stage].valid) in_flight = 1'b1;
        pending[stage] = '{default: 0};
      end
      if (in_flight) resets_in_flight++;
      if (amp_valid !== 1'b0) fail($sformatf("amp_valid %b during the core reset", amp_valid));
      if (amp_data !== '0) begin
        fail($sformatf("amp_data %08h during the core reset, expected 0", amp_data));
      end
      held_data = '0;
      return;
    end

    head = pending[LATENCY-1];
    if (amp_valid !== head.valid) begin
      if (head.valid) begin
        fail($sformatf("amp_valid %b, expected 1 for position %0d", amp_valid, head.position));
      end else begin
        fail($sformatf("amp_valid %b with no last-trace position %0d cycles before", amp_valid,
                       LATENCY));
      end
    end

    if (amp_valid === 1'b1) begin
      results_seen++;
      if (head.valid && head.known) begin
        values_checked++;
        if (head.sum == 32'hFFFFFFFF) saturated++;
        if (amp_data !== head.sum) begin
          fail($sformatf("amp_data %08h for position %0d, expected %08h", amp_data,
                         head.position, head.sum));
        end
      end else if (head.valid) begin
        values_unknown++;
      end
      held_data = amp_data;
    end else if (amp_data !== held_data) begin
      fail($sformatf("amp_data changed from %08h to %08h with amp_valid low", held_data,
                     amp_data));
      held_data = amp_data;
    end

    // The expected result comes from the ports, its value from the model.
    entry = '{default: 0};
    if (smp_valid === 1'b1 && seq_last_trace === 1'b1 && gate_open()) begin
      entry.valid    = 1'b1;
      entry.position = int'(seq_pos);
      if (model_entry.valid && model_entry.position == int'(seq_pos)) begin
        entry.known = model_entry.known;
        entry.sum   = model_entry.sum;
      end else begin
        fail($sformatf("model holds no sum for position %0d", seq_pos));
      end
    end
    for (int stage = LATENCY - 1; stage > 0; stage--) pending[stage] = pending[stage-1];
    pending[0] = entry;
  endtask

  always @(negedge clk_core) begin
    if (armed && !finished) check_ports();
  end

  // The outputs move only at the rising edge. Sampled again MARGIN_NS before
  // the next one, they must still hold what the falling edge saw, which a
  // partition clocked on the falling edge does not.
  always @(negedge clk_core) begin
    logic        valid_seen;
    logic [31:0] data_seen;

    if (armed && !finished) begin
      valid_seen = amp_valid;
      data_seen  = amp_data;
      #(period_ns / 2.0 - MARGIN_NS);
      if (amp_valid !== valid_seen || amp_data !== data_seen) begin
        fail($sformatf("amp_valid %b, amp_data %08h moved to %b, %08h between the edges",
                       valid_seen, data_seen, amp_valid, amp_data));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  int reset_cycles;
  int fixed_style = -1;
  int trace_style;
  int trace_amplitude;

  // Inputs change 1 ns after the rising edge, as from the top's registers.
  task automatic next_cycle();
    @(posedge clk_core);
    #(DRIVE_NS);
    smp_valid   = 1'b0;
    seq_first   = 1'b0;
    smp_data    = {random_word(), random_word()};
    model_entry = '{default: 0};
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      next_cycle();
      seq_run = 1'b0;
    end
  endtask

  function automatic logic [11:0] make_sample(input int position, input int k);
    real angle;
    int  value;
    case (trace_style)
      0: value = random_range(-2048, 2047);
      1: value = random_range(-8, 7);
      2: value = random_range(0, 1) ? 2047 : -2048;
      3: value = -2048;
      default: begin
        angle = 6.28318530717959 * real'((longint'(4 * position + k) * longint'(cfg_tone_freq))
                                         % (64'd1 << 24)) / 16777216.0;
        value = int'($floor(trace_amplitude * $cos(angle) + 0.5));
      end
    endcase
    if (value > 2047) value = 2047;
    if (value < -2048) value = -2048;
    return 12'(value);
  endfunction

  task automatic beat(input int position, input bit first, input bit last);
    logic [47:0] data;

    for (int k = 0; k < 4; k++) data[12*k +: 12] = make_sample(position, k);
    send_beat(position, first, last, data);
  endtask

  task automatic send_beat(input int position, input bit first, input bit last,
                           input logic [47:0] data);
    longint power;

    next_cycle();
    seq_run   = 1'b1;
    smp_valid = 1'b1;
    seq_first = position == 0;
    seq_pos   = 11'(position);
    smp_data  = data;
    if (position == 0) begin
      seq_first_trace = first;
      seq_last_trace  = last;
    end

    if (!gate_open()) begin
      gated_beats++;
      return;
    end

    // The SRAMs are followed exactly, since their words change only here.
    power = position_power(position, data);
    if (seq_first_trace) begin
      sum_model[position] = power;
      sum_known[position] = 1'b1;
    end else if (sum_known[position]) begin
      sum_model[position] = sum_model[position] + power;
      if (sum_model[position] > SUM_MAX) sum_model[position] = SUM_MAX;
    end
    if (seq_last_trace) begin
      model_entry.valid    = 1'b1;
      model_entry.known    = sum_known[position];
      model_entry.sum      = 32'(sum_model[position]);
      model_entry.position = position;
    end
  endtask

  // The top's distribution registers clear with the reset, so the window and
  // the flags fall with it.
  task automatic core_reset();
    core_rst_n      = 1'b0;
    smp_valid       = 1'b0;
    seq_run         = 1'b0;
    seq_first       = 1'b0;
    seq_first_trace = 1'b0;
    seq_last_trace  = 1'b0;
    model_entry     = '{default: 0};
    core_resets++;

    // Writes in flight are lost, so no sum is trusted until the next first
    // trace.
    forget_sums();
    repeat (reset_cycles) next_cycle();
    next_cycle();
    core_rst_n = 1'b1;
    idle(random_range(2, 10));
  endtask

  // A reset falls a few cycles after the last beat sent. Two cycles leave
  // that beat in the mixer's first register when the gate closes.
  task automatic run_trace(input int length, input bit first, input bit last, input int stop_at,
                           input int reset_delay, output bit stopped);
    int gap;

    trace_style     = (fixed_style >= 0) ? fixed_style : random_range(0, 4);
    trace_amplitude = random_range(64, 2047);
    stopped         = 1'b0;

    for (int position = 0; position < length; position++) begin
      if (position == stop_at) begin
        stopped = 1'b1;
        if (reset_delay > 0) begin
          repeat (reset_delay) next_cycle();
          core_reset();
        end else begin
          cut_traces++;
        end
        return;
      end

      if (position > 0) begin
        gap = 0;
        if (chance(25)) gap = random_range(1, 6);
        if (chance(2)) gap = random_range(20, 70);
        repeat (gap) begin
          next_cycle();
          seq_pos = 11'(position);
        end
      end

      beat(position, first, last);
    end
  endtask

  // A tone or frequency change waits until the pipeline has drained.
  task automatic change_config(input bit tone_on, input bit new_frequency);
    idle(random_range(DRAIN + 1, DRAIN + 6));
    cfg_tone_on = tone_on;
    if (new_frequency) begin
      case (random_range(0, 5))
        0:       cfg_tone_freq = '0;
        1:       cfg_tone_freq = 24'(random_range(1, 65535));
        default: cfg_tone_freq = 24'(random_word());
      endcase
    end
  endtask

  task automatic run_average(input int length, input int count, input bit force_reset);
    int stop_trace;
    int stop_at;
    int reset_delay;
    bit stopped;

    // A reset or a cut ends the average, as the top's sequencer does.
    stop_trace  = -1;
    stop_at     = -1;
    reset_delay = 0;
    if (force_reset || chance(15)) begin
      stop_trace  = count - 1;
      stop_at     = random_range(LATENCY + 1, length - 1);
      reset_delay = force_reset ? 2 : random_range(1, 3);
    end else if (chance(10)) begin
      stop_trace = random_range(0, count - 1);
      stop_at    = random_range(1, length - 1);
    end

    for (int trace = 0; trace < count; trace++) begin
      if (trace > 0) begin
        if (!force_reset && chance(15)) begin
          change_config(!cfg_tone_on, 1'b0);
        end else if (!chance(30)) begin
          idle(random_range(1, 20));
        end
      end
      run_trace(length, trace == 0, trace == count - 1, (trace == stop_trace) ? stop_at : -1,
                reset_delay, stopped);
      if (stopped) return;
    end

    // Results still in flight when the reset falls
    if (chance(10)) begin
      idle(random_range(1, LATENCY - 1));
      core_reset();
    end
  endtask

  // A trace that starts inside the drain window finds the gate still open
  // and the counter loaded again. Short traces follow one another after 1 to
  // DRAIN + 2 idle cycles, so that a start meets every count of the drain
  // and the cycle after it, with the results of the trace before in flight.
  task automatic run_drain_sweep();
    bit stopped;

    change_config(1'b1, 1'b0);
    for (int gap = 1; gap <= DRAIN + 2; gap++) begin
      run_trace(32, 1'b1, 1'b1, -1, 0, stopped);
      idle(gap);
    end
  endtask

  // Three averages of 256 traces on a full-scale constant input at frequency
  // 0. The later two start with the tone off, so that they add to the sums
  // left by the one before and pass 2^32 - 1, which no single average can.
  task automatic run_saturation();
    bit stopped;

    fixed_style = 3;
    for (int average = 0; average < 3; average++) begin
      change_config(average == 0, 1'b0);
      cfg_tone_freq = '0;
      for (int trace = 0; trace < 256; trace++) begin
        if (average > 0 && trace == 1) change_config(1'b1, 1'b0);
        run_trace(32, trace == 0, trace == 255, -1, 0, stopped);
      end
    end
    fixed_style = -1;
  endtask

  // --------------------------------------------------------------------------
  // Workload
  // --------------------------------------------------------------------------

  // The block's workload case as this partition sees it: eight averages of
  // one trace of 512 positions, back to back, with tone 0 on. The beats are
  // the ADC words of that case, {start, valid, data}, followed by an end
  // mark, and the frequency word is the one that its configuration gives
  // tone 0.
  localparam int          WORKLOAD_TRACES = 8;
  localparam int          WORKLOAD_LENGTH = 512;
  localparam int          WORKLOAD_BEATS  = WORKLOAD_TRACES * WORKLOAD_LENGTH;
  localparam logic [23:0] WORKLOAD_FREQ   = 24'h0800A5;
  localparam logic [49:0] WORKLOAD_MARK   = 50'h30bfa0bfa0bfa;
  localparam string       WORKLOAD_FILE   = "tests/cases/workload.adc.hex";

  logic [49:0] workload_beats [WORKLOAD_BEATS + 1];

  task automatic run_workload();
    logic [49:0] word;

    for (int entry = 0; entry <= WORKLOAD_BEATS; entry++) workload_beats[entry] = '0;
    $readmemh(WORKLOAD_FILE, workload_beats);
    if (workload_beats[WORKLOAD_BEATS] !== WORKLOAD_MARK) begin
      fail($sformatf("%s holds no end mark after beat %0d", WORKLOAD_FILE, WORKLOAD_BEATS));
    end

    change_config(1'b1, 1'b0);
    cfg_tone_freq = WORKLOAD_FREQ;
    for (int trace = 0; trace < WORKLOAD_TRACES; trace++) begin
      for (int position = 0; position < WORKLOAD_LENGTH; position++) begin
        word = workload_beats[trace * WORKLOAD_LENGTH + position];
        if (word[48] !== 1'b1 || word[49] !== (position == 0)) begin
          fail($sformatf("%s: beat %0d of trace %0d reads %013h", WORKLOAD_FILE, position, trace,
                         word));
        end
        send_beat(position, 1'b1, 1'b1, word[47:0]);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  // Twelve averages with random lengths, counts, tone changes and resets
  task automatic run_random();
    int long_average;
    int reset_average;
    int off_average;
    int length;
    int count;

    long_average  = random_range(0, AVERAGES - 1);
    off_average   = random_range(1, AVERAGES - 2);
    reset_average = (off_average + random_range(1, AVERAGES - 2)) % (AVERAGES - 1);

    for (int average = 0; average < AVERAGES; average++) begin
      if (average == 0 || average == off_average + 1) begin
        change_config(1'b1, 1'b1);
      end else if (average == off_average) begin
        change_config(1'b0, 1'b1);
      end else if (average == reset_average && !cfg_tone_on) begin
        change_config(1'b1, 1'b1);
      end else if (chance(40)) begin
        change_config(chance(75), 1'b1);
      end else if (!chance(40)) begin
        idle(random_range(1, 20));
      end

      // one average over all four SRAMs
      if (average == long_average) begin
        length = random_range(3 * 512 + 1, POSITIONS);
        count  = 2;
      end else begin
        length = random_range(32, 48);
        count  = random_range(1, 4);
      end
      run_average(length, count, average == reset_average);
    end

    run_drain_sweep();
    if ($test$plusargs("saturate")) run_saturation();
  endtask

  initial begin : stimulus
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = seed * 32'h9E3779B1 + 32'h7F4A7C15;
    if (random_state == 0) random_state = 1;

    // Power-on reset. It must fall after time zero, because a reset that is
    // low from the start has no edge and leaves the registers behind the
    // closed gate at their start values. It falls before the first rising
    // edge, so that no gated edge meets the unknown valids with the reset
    // high. test_mode then holds the gate open, and every register of the
    // partition is clocked in reset.
    reset_cycles = int'($ceil(RESET_NS / period_ns)) + 1;
    forget_sums();
    #(DRIVE_NS);
    core_rst_n = 1'b0;
    test_mode  = 1'b1;
    armed      = 1'b1;
    repeat (reset_cycles - 4) next_cycle();
    test_mode = $test$plusargs("test_mode");
    repeat (4) next_cycle();
    core_rst_n = 1'b1;
    idle(4);

    workload = $test$plusargs("workload");
    if (workload) begin
      run_workload();
    end else begin
      run_random();
    end

    idle(LATENCY + DRAIN + 4);
    finish_run();
  end

endmodule
