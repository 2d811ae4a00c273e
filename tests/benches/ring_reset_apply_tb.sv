// ============================================================================
// ring_reset_apply_tb.sv
// Ring resets swept across a configuration apply
// ============================================================================

`timescale 1ns / 1ps

module ring_reset_apply_tb;

  // --------------------------------------------------------------------------
  // Sweep settings
  // --------------------------------------------------------------------------

  // Units 0 to COPIES-1 take the ring reset, unit OLD never gets the second
  // update and unit NEW gets it with no ring reset.
  localparam int  COPIES          = 8;
  localparam int  OLD             = COPIES;
  localparam int  NEW             = COPIES + 1;
  localparam int  UNITS           = COPIES + 2;

  localparam int  STEPS_PER_CYCLE = 5;
  localparam int  IDLE_POINTS     = 72;
  localparam int  TRACE_POINTS    = 96;
  localparam int  POINTS_MAX      = 96;
  localparam real FIRST_STEP      = 0.2;
  localparam real TRACE_EARLY     = 10.0;
  localparam real RESET_NS        = 330.0;
  localparam real FULL_RESET_NS   = 400.0;
  localparam real EDGE_MARGIN     = 0.05;
  localparam real NUDGE           = 0.12;

  // Every clock of the bench is back in phase after 17.36 us, so batches
  // that start on a multiple of it run on the same edges.
  localparam real PHASE_PERIOD    = 17360.0;

  localparam int  RING_BITS       = 789;
  localparam int  CONFIG_BITS     = 721;
  localparam int  STATUS_WAIT     = 32;
  localparam int  OLD_LENGTH      = 41;
  localparam int  NEW_LENGTH      = 61;
  localparam int  TRACE_BEATS     = 70;
  localparam int  LATENCY         = 27;
  localparam int  DRAIN           = 32;
  localparam int  QUIET_CYCLES    = 64;

  localparam int  IDLE            = 0;
  localparam int  TRACE           = 1;

  localparam int  OUT_NONE        = 0;
  localparam int  OUT_OLD         = 1;
  localparam int  OUT_NEW         = 2;
  localparam int  OUT_NEITHER     = 3;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic clk_hr   = 1'b0;
  logic clk_lr   = 1'b0;
  logic clk_sys  = 1'b0;
  logic ring_clk = 1'b0;

  localparam real CLOCK_START [4] = '{0.3, 1.1, 2.3, 5.7};
  localparam real CLOCK_HALF  [4] = '{4.34, 8.0, 4.0, 20.0};

  initial begin
    #(CLOCK_START[0]);
    forever #(CLOCK_HALF[0]) clk_hr = ~clk_hr;
  end

  initial begin
    #(CLOCK_START[1]);
    forever #(CLOCK_HALF[1]) clk_lr = ~clk_lr;
  end

  initial begin
    #(CLOCK_START[2]);
    forever #(CLOCK_HALF[2]) clk_sys = ~clk_sys;
  end

  initial begin
    #(CLOCK_START[3]);
    forever #(CLOCK_HALF[3]) ring_clk = ~ring_clk;
  end

  // Distance from a time to the nearest edge of any clock
  function automatic real edge_gap(input real at);
    real gap;
    real phase;
    gap = 1.0e9;
    for (int clock = 0; clock < 4; clock++) begin
      phase = at - CLOCK_START[clock];
      phase = phase - CLOCK_HALF[clock] * $floor(phase / CLOCK_HALF[clock]);
      if (phase < gap) gap = phase;
      if (CLOCK_HALF[clock] - phase < gap) gap = CLOCK_HALF[clock] - phase;
    end
    return gap;
  endfunction

  function automatic real to_ps(input real value);
    return $floor(value * 1000.0 + 0.5) / 1000.0;
  endfunction

  bit lr = 1'b0;

  function automatic real period();
    return lr ? 2.0 * CLOCK_HALF[1] : 2.0 * CLOCK_HALF[0];
  endfunction

  task automatic source_edge();
    if (lr) @(posedge clk_lr);
    else @(posedge clk_hr);
  endtask

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic              core_rst_n   = 1'b1;
  logic              sys_rst_n    = 1'b1;
  logic [UNITS-1:0]  ring_rst_n   = '1;
  logic [UNITS-1:0]  ring_update  = '0;
  logic              ring_si      = 1'b0;
  logic              ring_shift   = 1'b0;
  logic              ring_capture = 1'b0;
  logic              adc_valid    = 1'b0;
  logic              adc_start    = 1'b0;
  logic [47:0]       adc_data     = '0;
  logic [31:0]       res_tdata [UNITS];
  logic [UNITS-1:0]  res_tvalid;
  logic [UNITS-1:0]  res_tlast;
  logic [UNITS-1:0]  ring_so;
  logic [25:0]       scan_out [UNITS];

  for (genvar unit = 0; unit < UNITS; unit++) begin : gen_unit
    deneb_bfa dut (
      .clk_hr       (clk_hr),
      .clk_lr       (clk_lr),
      .clk_sys      (clk_sys),
      .ring_clk     (ring_clk),
      .scan_clk     (1'b0),
      .core_rst_n   (core_rst_n),
      .sys_rst_n    (sys_rst_n),
      .ring_rst_n   (ring_rst_n[unit]),
      .adc_valid    (adc_valid),
      .adc_start    (adc_start),
      .adc_data     (adc_data),
      .res_tdata    (res_tdata[unit]),
      .res_tvalid   (res_tvalid[unit]),
      .res_tlast    (res_tlast[unit]),
      .res_tready   (1'b1),
      .ring_si      (ring_si),
      .ring_shift   (ring_shift),
      .ring_update  (ring_update[unit]),
      .ring_capture (ring_capture),
      .ring_so      (ring_so[unit]),
      .test_mode    (1'b0),
      .scan_en      (1'b0),
      .scan_in      (26'd0),
      .scan_out     (scan_out[unit])
    );
  end

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  int errors = 0;
  bit finished = 1'b0;

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("ring_reset_apply: %0d errors", errors);
    if (errors == 0) begin
      $display("RING APPLY PASS");
    end else begin
      $display("RING APPLY FAIL");
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  // Each result is tagged with the trace that can have given it, by its
  // arrival: 0 before the first trace after the reset can give a result,
  // then 1 until the second can, then 2.
  typedef logic [34:0] entry_t;

  entry_t stream [UNITS][$];
  real    split_at [3];
  bit     collecting = 1'b0;
  int     quiet = 0;

  function automatic logic [1:0] trace_tag(input real at);
    if (at < split_at[1]) return 2'd0;
    if (at < split_at[2]) return 2'd1;
    return 2'd2;
  endfunction

  for (genvar unit = 0; unit < UNITS; unit++) begin : gen_watch
    always @(posedge clk_sys) begin
      if (collecting && res_tvalid[unit]) begin
        stream[unit].push_back({trace_tag($realtime), res_tlast[unit], res_tdata[unit]});
      end
    end
  end

  always @(posedge clk_sys) quiet = res_tvalid != '0 ? 0 : quiet + 1;

  function automatic int tag_count(input int unit, input logic [1:0] tag);
    int count = 0;
    for (int index = 0; index < stream[unit].size(); index++) begin
      if (stream[unit][index][34:33] == tag) count++;
    end
    return count;
  endfunction

  function automatic string shape(input int unit);
    return $sformatf("%0d results (%0d early, %0d from the first trace, %0d from the second)",
                     stream[unit].size(), tag_count(unit, 0), tag_count(unit, 1), tag_count(unit, 2));
  endfunction

  // A reference gives its packets in order: position, res_tlast on the
  // last position and each packet from its own trace
  function automatic string check_reference(input int unit, input int length, input int packets);
    entry_t entry;
    if (stream[unit].size() != length * packets) return shape(unit);
    for (int index = 0; index < stream[unit].size(); index++) begin
      entry = stream[unit][index];
      if (entry[34:33] != 2'(index / length + 1) || entry[26:16] != 11'(index % length)
          || entry[32] != (index % length == length - 1)) begin
        return $sformatf("result %0d is %08h with res_tlast %b from trace %0d", index, entry[31:0],
                         entry[32], entry[34:33]);
      end
    end
    return "";
  endfunction

  function automatic bit same_stream(input int unit, input int reference);
    if (stream[unit].size() != stream[reference].size()) return 1'b0;
    for (int index = 0; index < stream[unit].size(); index++) begin
      if (stream[unit][index] !== stream[reference][index]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit same_entries(input int unit, input entry_t entries [$]);
    if (stream[unit].size() != entries.size()) return 1'b0;
    foreach (entries[index]) if (stream[unit][index] !== entries[index]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string first_difference(input int unit, input int reference);
    int count;
    count = stream[unit].size() < stream[reference].size() ? stream[unit].size()
                                                            : stream[reference].size();
    for (int index = 0; index < count; index++) begin
      if (stream[unit][index] !== stream[reference][index]) begin
        return $sformatf("first difference at result %0d, %09h against %09h", index,
                         stream[unit][index], stream[reference][index]);
      end
    end
    return $sformatf("first difference at result %0d", count);
  endfunction

  // --------------------------------------------------------------------------
  // Configurations
  // --------------------------------------------------------------------------

  // Defaults of the register map, with four distinct tone frequencies so
  // that the estimates depend on the samples of each trace
  function automatic logic [720:0] config_image(input bit mode_lr, input int length_m1,
                                                input int average_m1);
    logic [720:0] image;
    image          = '0;
    image[3:0]     = 4'hF;
    image[4]       = mode_lr;
    image[5]       = 1'b1;
    image[9:6]     = 4'd2;
    image[13:10]   = 4'd6;
    image[24:14]   = 11'(length_m1);
    image[32:25]   = 8'(average_m1);
    image[48:33]   = 16'h8000;
    image[72:49]   = 24'h100000;
    image[96:73]   = 24'h180000;
    image[120:97]  = 24'h200000;
    image[144:121] = 24'h280000;
    image[160:145] = 16'h2000;
    image[176:161] = 16'h6000;
    image[192:177] = 16'hA000;
    image[208:193] = 16'hE000;
    for (int k = 0; k < 16; k++) begin
      image[209 + 32 * k +: 16] = 16'(k * 16'h0400);
      image[225 + 32 * k +: 16] = 16'h0400;
    end
    return image;
  endfunction

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  // Commands go out 2 ns after the rising edge of ring_clk, and ring_so is
  // read at the falling edge.
  task automatic ring_write(input logic [720:0] image, input logic [UNITS-1:0] update);
    @(posedge ring_clk);
    #2.0;
    for (int index = 0; index < RING_BITS; index++) begin
      ring_si = index < CONFIG_BITS ? image[index] : 1'b0;
      ring_shift = 1'b1;
      @(posedge ring_clk);
      #2.0;
    end
    ring_shift = 1'b0;
    ring_si = 1'b0;
    ring_update = update;
    @(posedge ring_clk);
    #2.0;
    ring_update = '0;
  endtask

  // Captures every unit's ring and reads it out while the next image is
  // shifted in
  logic [788:0] readback [UNITS];

  task automatic ring_swap(input logic [720:0] image);
    @(posedge ring_clk);
    #2.0;
    ring_capture = 1'b1;
    @(posedge ring_clk);
    #2.0;
    ring_capture = 1'b0;
    for (int index = 0; index < RING_BITS; index++) begin
      ring_si = index < CONFIG_BITS ? image[index] : 1'b0;
      ring_shift = 1'b1;
      @(negedge ring_clk);
      for (int unit = 0; unit < UNITS; unit++) readback[unit][index] = ring_so[unit];
      @(posedge ring_clk);
      #2.0;
    end
    ring_shift = 1'b0;
    ring_si = 1'b0;
  endtask

  // Returns at the edge that samples the update, so that a ring reset can
  // be placed less than 2 ns after that edge.
  task automatic send_update(input logic [UNITS-1:0] update, output real edge_at);
    @(posedge ring_clk);
    #2.0;
    ring_update = update;
    @(posedge ring_clk);
    edge_at = $realtime;
    fork
      #2.0 ring_update = '0;
    join_none
  endtask

  // --------------------------------------------------------------------------
  // ADC stream
  // --------------------------------------------------------------------------

  int launched = 0;

  function automatic logic [47:0] sample_word(input int trace, input int beat);
    logic [63:0] mix;
    mix = 64'h9E37_79B9_7F4A_7C15 * 64'(trace * 4096 + beat + 1);
    mix = mix ^ (mix >> 29);
    mix = mix * 64'hBF58_476D_1CE4_E5B9;
    mix = mix ^ (mix >> 32);
    return mix[47:0];
  endfunction

  // The ADC launches 1 ns after the rising edge of the running source.
  task automatic send_trace(input int beats, input int trace, output real first_at,
                            output real last_at);
    launched = 0;
    for (int beat = 0; beat < beats; beat++) begin
      source_edge();
      #1.0;
      adc_valid = 1'b1;
      adc_start = beat == 0;
      adc_data  = sample_word(trace, beat);
      if (beat == 0) begin
        first_at = $realtime;
        if (trace > 0) split_at[trace] = $realtime + LATENCY * period();
      end
      last_at = $realtime;
      launched++;
    end
  endtask

  task automatic stop_stream();
    source_edge();
    #1.0;
    adc_valid = 1'b0;
    adc_start = 1'b0;
    adc_data  = '0;
  endtask

  // --------------------------------------------------------------------------
  // Sweeps
  // --------------------------------------------------------------------------

  real    offsets [POINTS_MAX];
  real    fell_at [COPIES];
  int     outcomes [POINTS_MAX];
  int     point_count;
  real    window_cycles;
  real    r0_start;
  real    a1_start;
  entry_t old_first [$];
  entry_t new_first [$];
  string  sweep_name;
  int     points_done = 0;

  function automatic string outcome_name(input int outcome);
    case (outcome)
      OUT_OLD:     return "old";
      OUT_NEW:     return "new";
      OUT_NEITHER: return "neither";
      default:     return "none";
    endcase
  endfunction

  // Offsets from R0, a fifth of a cycle apart. A point whose reset would
  // fall or rise within 50 ps of an edge of any clock moves 120 ps later.
  task automatic plan_sweep(input real r0, input real first_cycle);
    real offset;
    for (int point = 0; point < point_count; point++) begin
      offset = to_ps((first_cycle + real'(point) / STEPS_PER_CYCLE) * period());
      while (edge_gap(r0 + offset) < EDGE_MARGIN
             || edge_gap(r0 + offset + RESET_NS) < EDGE_MARGIN) begin
        offset += NUDGE;
      end
      offsets[point] = offset;
      outcomes[point] = OUT_NONE;
      if (point > 0 && offset - offsets[point - 1] > period() / 4.0) begin
        fail($sformatf("%s d %0.3f ns: step over a quarter cycle", sweep_name, offset));
      end
    end
  endtask

  task automatic full_reset();
    real start;
    start = PHASE_PERIOD * $ceil(($realtime + 1.0) / PHASE_PERIOD);
    #(start - $realtime);
    #0.5;
    collecting = 1'b0;
    core_rst_n = 1'b0;
    sys_rst_n = 1'b0;
    ring_rst_n = '0;
    ring_update = '0;
    for (int unit = 0; unit < UNITS; unit++) stream[unit].delete();
    split_at[1] = 1.0e18;
    split_at[2] = 1.0e18;
    #(FULL_RESET_NS);
    collecting = 1'b1;
    core_rst_n = 1'b1;
    sys_rst_n = 1'b1;
    ring_rst_n = '1;
  endtask

  // The held configuration, no transfer busy or lost and the clock mux on
  // the configured source, in every unit
  function automatic string check_status(input int unit, input logic [720:0] image);
    logic [788:0] seen;
    seen = readback[unit];
    if (seen[720:0] !== image) return "held configuration is not the one written";
    if (seen[788:785] !== {1'b0, 1'b0, 1'b0, lr}) begin
      return $sformatf("update_lost %b, update_busy %b, switching %b, src_lr %b", seen[788],
                       seen[787], seen[786], seen[785]);
    end
    return "";
  endfunction

  task automatic run_batch(input int variant, input int batch);
    logic [720:0] config_old;
    logic [720:0] config_new;
    logic [UNITS-1:0] copies_and_new;
    real batch_start;
    real r0;
    real a1_first;
    real a1_last;
    real t1_first;
    real t2_first;
    real last_at;
    real post_at;
    real apply_cycles;
    real deadline;
    string problem;
    string reference_problem;
    int point;

    config_old = config_image(lr, OLD_LENGTH - 1, 1);
    config_new = config_image(lr, NEW_LENGTH - 1, 0);
    copies_and_new = '0;
    for (int unit = 0; unit < COPIES; unit++) copies_and_new[unit] = 1'b1;
    copies_and_new[NEW] = 1'b1;

    // Every domain reset, then the old configuration written and applied
    full_reset();
    batch_start = $realtime;
    repeat (3) @(posedge ring_clk);
    ring_write(config_old, '1);
    repeat (STATUS_WAIT) @(posedge ring_clk);
    ring_swap(config_new);
    for (int unit = 0; unit < UNITS; unit++) begin
      problem = check_status(unit, config_old);
      if (problem != "") fail($sformatf("%s batch %0d unit %0d before the first trace: %s",
                                        sweep_name, batch, unit, problem));
    end
    repeat (4) @(posedge ring_clk);

    // First trace of the old average, and the update
    if (variant == IDLE) begin
      send_trace(OLD_LENGTH, 0, a1_first, a1_last);
      stop_stream();
      repeat (3 * DRAIN) source_edge();
      send_update(copies_and_new, r0);
      if (r0 < a1_last + (DRAIN + 2) * period()) begin
        fail($sformatf("%s: update before the drain", sweep_name));
      end
    end else begin
      launched = 0;
      fork
        begin
          send_trace(OLD_LENGTH, 0, a1_first, a1_last);
          stop_stream();
        end
        begin
          wait (launched >= 4);
          send_update(copies_and_new, r0);
        end
      join
      if (r0 <= a1_first || r0 >= a1_last) fail($sformatf("%s: update outside the trace", sweep_name));
    end

    // The same edges in every batch, so one plan serves the sweep
    if (batch == 0) begin
      r0_start = r0 - batch_start;
      a1_start = a1_first - batch_start;
      if (variant == IDLE) begin
        window_cycles = FIRST_STEP;
        $display("SWEEP %s: R0 at %0.3f ns, %0.2f cycles after the trace end, stream stopped",
                 sweep_name, r0_start, (r0 - a1_last) / period());
      end else begin
        // The apply follows the drain of 32 cycles after the last position
        // leaves the capture register, two edges after its launch edge.
        apply_cycles = (a1_last - 1.0 + (DRAIN + 2) * period() - r0) / period();
        window_cycles = $floor(apply_cycles - TRACE_EARLY) + FIRST_STEP;
        $display("SWEEP %s: R0 at %0.3f ns, %0.2f cycles into the trace, apply expected at %0.2f cycles",
                 sweep_name, r0_start, (r0 - a1_first) / period(), apply_cycles);
      end
      plan_sweep(r0, window_cycles);
      $display("SWEEP %s: %0d points from %0.3f to %0.3f ns (%0.3f to %0.3f cycles), step %0.3f ns",
               sweep_name, point_count, offsets[0], offsets[point_count - 1],
               offsets[0] / period(), offsets[point_count - 1] / period(), period() / STEPS_PER_CYCLE);
    end else if (to_ps(r0 - batch_start) != to_ps(r0_start)
                 || to_ps(a1_first - batch_start) != to_ps(a1_start)) begin
      fail($sformatf("%s batch %0d: R0 at %0.3f ns and the trace at %0.3f ns, not at %0.3f and %0.3f",
                     sweep_name, batch, r0 - batch_start, a1_first - batch_start, r0_start, a1_start));
    end

    // Ring resets of the copies
    for (int copy = 0; copy < COPIES; copy++) begin
      automatic int unit = copy;
      automatic int index = batch * COPIES + copy;
      fell_at[copy] = 0.0;
      if (index < point_count) begin
        if (r0 + offsets[index] <= $realtime) begin
          fail($sformatf("%s d %0.3f ns: reset in the past", sweep_name, offsets[index]));
        end
        fork
          begin
            #(r0 + offsets[index] - $realtime);
            ring_rst_n[unit] = 1'b0;
            fell_at[unit] = $realtime;
            #(RESET_NS);
            ring_rst_n[unit] = 1'b1;
          end
        join_none
      end
    end

    // Two traces back to back once every ring reset is over
    post_at = r0 + offsets[point_count - 1] + RESET_NS + 40.0 * period();
    #(post_at - $realtime);
    send_trace(TRACE_BEATS, 1, t1_first, last_at);
    send_trace(TRACE_BEATS, 2, t2_first, last_at);
    stop_stream();
    repeat (LATENCY + DRAIN) source_edge();
    deadline = $realtime + 100.0 * period();
    while (quiet < QUIET_CYCLES) begin
      @(posedge clk_sys);
      if ($realtime > deadline) begin
        fail($sformatf("%s batch %0d: results still coming %0.0f ns after the traces",
                       sweep_name, batch, $realtime - last_at));
        break;
      end
    end
    collecting = 1'b0;

    // References
    reference_problem = "";
    problem = check_reference(OLD, OLD_LENGTH, 1);
    if (problem != "") reference_problem = {"old reference ", problem, ". "};
    problem = check_reference(NEW, NEW_LENGTH, 2);
    if (problem != "") reference_problem = {reference_problem, "new reference ", problem, ". "};
    if (reference_problem == "") begin
      if (batch == 0) begin
        old_first = stream[OLD];
        new_first = stream[NEW];
      end else if (!same_entries(OLD, old_first) || !same_entries(NEW, new_first)) begin
        reference_problem = "references differ from the first batch";
      end
    end
    if (reference_problem != "") begin
      fail($sformatf("%s batch %0d: no reference. %s", sweep_name, batch, reference_problem));
    end

    // Outcome of each point
    for (int copy = 0; copy < COPIES; copy++) begin
      point = batch * COPIES + copy;
      if (point >= point_count) break;
      // A ring reset returns ring_so to bit 0 of the defaults (tone_on off),
      // where the second image left it on.
      if ($abs(fell_at[copy] - r0 - offsets[point]) > 0.0005 || ring_so[copy] !== 1'b0
          || ring_so[OLD] !== 1'b1) begin
        fail($sformatf("%s d %0.3f ns: ring reset at %0.3f ns after R0, ring_so %b, reference %b",
                       sweep_name, offsets[point], fell_at[copy] - r0, ring_so[copy], ring_so[OLD]));
        outcomes[point] = OUT_NONE;
      end else if (reference_problem != "") begin
        outcomes[point] = OUT_NONE;
      end else if (same_stream(copy, OLD)) begin
        outcomes[point] = OUT_OLD;
      end else if (same_stream(copy, NEW)) begin
        outcomes[point] = OUT_NEW;
      end else begin
        outcomes[point] = OUT_NEITHER;
      end
      points_done++;
      $display("POINT %s d %9.3f ns %7.3f cycles %s", sweep_name, offsets[point],
               offsets[point] / period(), outcome_name(outcomes[point]));
      if (outcomes[point] == OUT_NEITHER) begin
        fail($sformatf("%s d %0.3f ns: neither outcome, %s. Old reference %s, %s. New reference %s, %s.",
                       sweep_name, offsets[point], shape(copy), shape(OLD), first_difference(copy, OLD),
                       shape(NEW), first_difference(copy, NEW)));
      end else if (outcomes[point] == OUT_NONE) begin
        fail($sformatf("%s d %0.3f ns: no outcome", sweep_name, offsets[point]));
      end
    end
  endtask

  task automatic run_sweep(input bit mode_lr, input int variant);
    int count [4];
    int batches;
    string changes;
    lr = mode_lr;
    sweep_name = $sformatf("%s %s", mode_lr ? "lr" : "hr", variant == IDLE ? "idle" : "trace");
    point_count = variant == IDLE ? IDLE_POINTS : TRACE_POINTS;
    batches = (point_count + COPIES - 1) / COPIES;
    for (int batch = 0; batch < batches; batch++) run_batch(variant, batch);

    count = '{0, 0, 0, 0};
    changes = "";
    for (int point = 0; point < point_count; point++) begin
      count[outcomes[point]]++;
      if (point > 0 && outcomes[point] != outcomes[point - 1]) begin
        changes = {changes, $sformatf("; %s to %s between %0.3f and %0.3f ns (%0.3f and %0.3f cycles)",
                   outcome_name(outcomes[point - 1]), outcome_name(outcomes[point]), offsets[point - 1],
                   offsets[point], offsets[point - 1] / period(), offsets[point] / period())};
      end
    end
    $display("SWEEP %s: %0d old, %0d new, %0d neither, %0d without reference%s", sweep_name,
             count[OUT_OLD], count[OUT_NEW], count[OUT_NEITHER], count[OUT_NONE], changes);
    if (count[OUT_OLD] == 0 || count[OUT_NEW] == 0) begin
      fail($sformatf("%s: the sweep did not cross the apply (%0d old, %0d new)", sweep_name,
                     count[OUT_OLD], count[OUT_NEW]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  // Each batch takes under six phase periods.
  localparam int BATCHES = 2 * ((IDLE_POINTS + COPIES - 1) / COPIES
                                + (TRACE_POINTS + COPIES - 1) / COPIES);

  initial begin : watchdog
    #(PHASE_PERIOD * (6.0 * BATCHES + 2.0));
    fail("watchdog expired");
    finish_run();
  end

  initial begin : sequencer
    // The resets fall after time zero so that every asynchronous reset sees
    // an edge.
    #0.5;
    core_rst_n = 1'b0;
    sys_rst_n = 1'b0;
    ring_rst_n = '0;
    run_sweep(1'b0, IDLE);
    run_sweep(1'b0, TRACE);
    run_sweep(1'b1, IDLE);
    run_sweep(1'b1, TRACE);
    if (points_done != 2 * (IDLE_POINTS + TRACE_POINTS)) begin
      fail($sformatf("%0d points run of %0d", points_done, 2 * (IDLE_POINTS + TRACE_POINTS)));
    end
    finish_run();
  end

endmodule
