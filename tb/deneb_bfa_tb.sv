// ============================================================================
// deneb_bfa_tb.sv
// Self-checking testbench of the Deneb-BFA block
// ============================================================================

`timescale 1ns / 1ps

module deneb_bfa_tb;

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  localparam logic [7:0] OP_HEAD       = 8'h01;
  localparam logic [7:0] OP_SIZES      = 8'h02;
  localparam logic [7:0] OP_PLAY       = 8'h03;
  localparam logic [7:0] OP_WAIT_BEATS = 8'h04;
  localparam logic [7:0] OP_WAIT_ADC   = 8'h05;
  localparam logic [7:0] OP_IDLE       = 8'h06;
  localparam logic [7:0] OP_CYCLES     = 8'h07;
  localparam logic [7:0] OP_SOURCE     = 8'h08;
  localparam logic [7:0] OP_RING       = 8'h09;
  localparam logic [7:0] OP_RESET      = 8'h0A;
  localparam logic [7:0] OP_EXPECT     = 8'h0B;
  localparam logic [7:0] OP_DRAIN      = 8'h0D;
  localparam logic [7:0] OP_READY      = 8'h0E;
  localparam logic [7:0] OP_RATE       = 8'h0F;
  localparam logic [7:0] OP_LATENCY    = 8'h10;
  localparam logic [7:0] OP_FLUSH      = 8'h11;
  localparam logic [7:0] OP_COMPARE    = 8'h12;
  localparam logic [7:0] OP_INIT       = 8'h13;
  localparam logic [7:0] OP_TEST       = 8'h14;
  localparam logic [7:0] OP_RELEASE    = 8'h15;
  localparam logic [7:0] OP_POLL       = 8'h16;
  localparam logic [7:0] OP_END        = 8'hFF;

  localparam int RING_CAPTURE     = 1;
  localparam int RING_SHIFT       = 2;
  localparam int RING_UPDATE      = 4;
  localparam int RING_PAD         = 8;
  localparam int RING_CHECK       = 16;
  localparam int RING_BENCH_DROPS = 32;
  localparam int RING_COLLIDE     = 64;
  localparam int RING_DROPS_RANGE = 128;

  localparam int EXACT  = 0;
  localparam int PREFIX = 1;
  localparam int LOSSY  = 2;
  localparam int ANY    = 3;

  localparam int OPS_MAX = 4096;
  localparam int ADC_MAX = 1 << 17;
  localparam int EXP_MAX = 1 << 17;
  localparam int CFG_MAX = 256;
  localparam int STS_MAX = 256;
  localparam int STAMP_MASK = 32'hFFFF;
  localparam int NO_BEAT = 32'hFFFFFF;

  localparam logic [49:0]  MARK_ADC = 50'h3_0BFA_0BFA_0BFA;
  localparam logic [63:0]  MARK_EXP = 64'h0BFA_0BFA_0BFA_0BFA;
  localparam logic [735:0] MARK_CFG = {46{16'h0BFA}};
  localparam logic [143:0] MARK_STS = {9{16'h0BFA}};

  localparam int RING_BITS   = 789;
  localparam int CONFIG_BITS = 721;
  localparam real SYS_PERIOD = 8.0;
  localparam int ERRORS_SHOWN = 40;

  // Results lost at a system reset without being counted: the FIFO's
  // entries, the output register and up to three writes in flight
  localparam int UNCOUNTED_MAX = 20;

  logic [63:0]  ops_mem [OPS_MAX];
  logic [49:0]  adc_mem [ADC_MAX];
  logic [63:0]  exp_mem [EXP_MAX];
  logic [720:0] cfg_mem [CFG_MAX];
  logic [135:0] sts_mem [STS_MAX];

  string test = "";
  int op_count = 0;
  int adc_count = 0;
  int exp_count = 0;
  int cfg_count = 0;
  int sts_count = 0;
  int step = 0;
  int errors = 0;

  // --------------------------------------------------------------------------
  // Clocks and pins
  // --------------------------------------------------------------------------

  real hr_period = 8.680;

  logic clk_hr   = 1'b0;
  logic clk_lr   = 1'b0;
  logic clk_sys  = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;

  // The sources are asynchronous, so their first edges are spread apart.
  initial begin
    if (!$value$plusargs("period_ns=%f", hr_period)) hr_period = 8.680;
    #0.3;
    forever #(hr_period / 2.0) clk_hr = ~clk_hr;
  end

  initial begin
    #1.1;
    forever #8.0 clk_lr = ~clk_lr;
  end

  initial begin
    #2.3;
    forever #4.0 clk_sys = ~clk_sys;
  end

  initial begin
    #5.7;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // scan_clk runs only in test mode
  bit scan_run = 1'b0;

  initial begin
    #3.9;
    forever begin
      #20.0;
      scan_clk = scan_run ? ~scan_clk : 1'b0;
    end
  end

  logic        core_rst_n   = 1'b1;
  logic        sys_rst_n    = 1'b1;
  logic        ring_rst_n   = 1'b1;

  // The resets fall just after time zero so that every asynchronous reset
  // sees an edge. Held low from time zero, they would leave flops at their
  // random start values until the first clock edge.
  initial begin
    #0.5;
    core_rst_n = 1'b0;
    sys_rst_n  = 1'b0;
    ring_rst_n = 1'b0;
  end
  logic        adc_valid    = 1'b0;
  logic        adc_start    = 1'b0;
  logic [47:0] adc_data     = '0;
  logic [31:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic        res_tready   = 1'b1;
  logic        ring_si      = 1'b0;
  logic        ring_shift   = 1'b0;
  logic        ring_update  = 1'b0;
  logic        ring_capture = 1'b0;
  logic        ring_so;
  logic        test_mode    = 1'b0;
  logic        scan_en      = 1'b0;
  logic [25:0] scan_in      = '0;
  logic [25:0] scan_out;

  deneb_bfa dut (
    .clk_hr       (clk_hr),
    .clk_lr       (clk_lr),
    .clk_sys      (clk_sys),
    .ring_clk     (ring_clk),
    .scan_clk     (scan_clk),
    .core_rst_n   (core_rst_n),
    .sys_rst_n    (sys_rst_n),
    .ring_rst_n   (ring_rst_n),
    .adc_valid    (adc_valid),
    .adc_start    (adc_start),
    .adc_data     (adc_data),
    .res_tdata    (res_tdata),
    .res_tvalid   (res_tvalid),
    .res_tlast    (res_tlast),
    .res_tready   (res_tready),
    .ring_si      (ring_si),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture),
    .ring_so      (ring_so),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  task automatic fail(input string message);
    if (finished) return;
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("ERROR %s step %0d at %0.3f ns: %s", test, step, $realtime, message);
    end
  endtask

  bit finished = 1'b0;

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("%s: %0d errors", test, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  real watchdog_ns = 10.0e6;

  initial begin : watchdog
    #1000.0;
    while ($realtime < watchdog_ns) #1000.0;
    fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // --------------------------------------------------------------------------
  // ADC stream
  // --------------------------------------------------------------------------

  typedef struct {
    int index;
    int count;
  } play_t;

  play_t play_queue [$];
  int    play_index = 0;
  int    play_left  = 0;
  int    played     = 0;
  int    adc_source = 0;
  real   adc_edge   = 0.0;
  real   cap_time [STAMP_MASK + 1];
  event  adc_tick;

  function automatic real core_period();
    case (adc_source)
      1:       return 16.0;
      2:       return 40.0;
      default: return hr_period;
    endcase
  endfunction

  // The running source's edge, so that a change of source never leaves a
  // waiting process on a clock that has stopped
  event source_edge;

  always @(posedge clk_hr) if (adc_source == 0) -> source_edge;
  always @(posedge clk_lr) if (adc_source == 1) -> source_edge;
  always @(posedge scan_clk) if (adc_source == 2) -> source_edge;

  task automatic core_edge();
    @(source_edge);
  endtask

  function automatic bit adc_busy();
    return play_left > 0 || play_queue.size() > 0;
  endfunction

  // The ADC launches 1 ns after the rising edge of the running source, inside
  // the input budget. The core captures the beat on the following edge.
  initial begin : adc_driver
    logic [49:0] beat;
    forever begin
      core_edge();
      adc_edge = $realtime;
      #1.0;
      if (play_left == 0 && play_queue.size() > 0) begin
        play_index = play_queue[0].index;
        play_left  = play_queue[0].count;
        void'(play_queue.pop_front());
      end
      if (play_left > 0) begin
        beat = adc_mem[play_index];
        adc_start = beat[49];
        adc_valid = beat[48];
        adc_data  = beat[47:0];
        cap_time[played & STAMP_MASK] = adc_edge + core_period();
        played++;
        play_index++;
        play_left--;
      end else begin
        adc_valid = 1'b0;
        adc_start = 1'b0;
      end
      -> adc_tick;
    end
  end

  // --------------------------------------------------------------------------
  // Result port
  // --------------------------------------------------------------------------

  int ready_mode = 1;
  int ready_duty = 100;

  always @(posedge clk_sys) begin
    #1.0;
    case (ready_mode)
      0:       res_tready <= 1'b0;
      1:       res_tready <= 1'b1;
      default: res_tready <= ($urandom_range(99) < ready_duty);
    endcase
  end

  typedef struct {
    real         at;
    logic [31:0] word;
    logic        last;
  } beat_t;

  typedef struct {
    int first;
    int count;
    int ptr;
    int mode;
    int slot;
  } segment_t;

  beat_t    received [$];
  segment_t segments [$];
  int       exp_next = 0;
  int       results_checked = 0;
  int       results_lost = 0;
  int       drops_seen = 0;
  int       any_lost = 0;
  logic [31:0] slot_words [16][$];

  bit  latency_on = 1'b0;
  real latency_max = 0.0;
  real latency_min = 1.0e9;
  int  latency_count = 0;

  int  correct_beats [$];

  function automatic string describe(input logic [63:0] entry);
    return $sformatf("pos %0d word %08h%s (beat %0d)", entry[26:16], entry[31:0],
                     entry[32] ? " tlast" : "", entry[63:40]);
  endfunction

  function automatic string describe_seen(input beat_t seen);
    return $sformatf("pos %0d word %08h%s at %0.3f ns", seen.word[26:16], seen.word,
                     seen.last ? " tlast" : "", seen.at);
  endfunction

  task automatic account(input beat_t seen, input logic [63:0] entry, input int mode,
                         input int slot);
    int beat_number;
    real latency;
    results_checked++;
    if (slot > 0) slot_words[slot].push_back(seen.word);
    beat_number = int'(entry[63:40]);
    if (beat_number == NO_BEAT) return;
    if (mode == EXACT) correct_beats.push_back(beat_number);
    if (latency_on) begin
      latency = seen.at - cap_time[beat_number & STAMP_MASK];
      latency_count++;
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
      if (latency > 27.0 * core_period() + 6.0 * SYS_PERIOD) begin
        fail($sformatf("latency %0.3f ns over 27 clk_core and 6 clk_sys cycles: %s",
                       latency, describe(entry)));
      end
    end
  endtask

  // Entries left in a segment that is closed
  task automatic close_segment(input segment_t segment);
    if (segment.mode == EXACT && segment.ptr < segment.first + segment.count) begin
      fail($sformatf("%0d results missing, the first expected is %s",
                     segment.first + segment.count - segment.ptr, describe(exp_mem[segment.ptr])));
    end
    for (int index = segment.ptr; index < segment.first + segment.count; index++) begin
      case (segment.mode)
        LOSSY: begin
          drops_seen++;
          if (exp_mem[index][33]) begin
            fail($sformatf("result dropped that the FIFO must keep: %s", describe(exp_mem[index])));
          end
        end
        ANY: any_lost++;
        default: ;
      endcase
      results_lost++;
    end
  endtask

  // Pairs received beats with expected segments in order
  task automatic match();
    segment_t segment;
    beat_t seen;
    int found;
    logic [63:0] entry;
    while (received.size() > 0 && segments.size() > 0) begin
      segment = segments[0];
      seen = received[0];
      if (segment.ptr >= segment.first + segment.count) begin
        void'(segments.pop_front());
        continue;
      end
      entry = exp_mem[segment.ptr];
      case (segment.mode)
        EXACT: begin
          if ({seen.last, seen.word} !== entry[32:0]) begin
            fail($sformatf("result mismatch: expected %s, seen %s", describe(entry),
                           describe_seen(seen)));
          end else begin
            account(seen, entry, EXACT, segment.slot);
          end
          segments[0].ptr++;
          void'(received.pop_front());
        end
        PREFIX: begin
          if ({seen.last, seen.word} === entry[32:0]) begin
            account(seen, entry, PREFIX, segment.slot);
            segments[0].ptr++;
            void'(received.pop_front());
          end else begin
            close_segment(segment);
            void'(segments.pop_front());
          end
        end
        default: begin
          found = -1;
          for (int index = segment.ptr; index < segment.first + segment.count; index++) begin
            if ({exp_mem[index][32], exp_mem[index][30:0]} === {seen.last, seen.word[30:0]}) begin
              found = index;
              break;
            end
          end
          if (found < 0) begin
            close_segment(segment);
            void'(segments.pop_front());
          end else begin
            if (segment.mode == LOSSY
                && seen.word[31] !== (found > segment.ptr || exp_mem[found][31])) begin
              fail($sformatf("dropped flag %0d after %0d lost results: %s", seen.word[31],
                             found - segment.ptr, describe_seen(seen)));
            end
            segment.count = found - segment.ptr;
            segment.first = segment.ptr;
            close_segment(segment);
            account(seen, exp_mem[found], segment.mode, segment.slot);
            segments[0].ptr = found + 1;
            void'(received.pop_front());
          end
        end
      endcase
    end
  endtask

  function automatic int exact_left();
    int left = 0;
    foreach (segments[index]) begin
      if (segments[index].mode == EXACT) begin
        left += segments[index].first + segments[index].count - segments[index].ptr;
      end
    end
    return left;
  endfunction

  task automatic close_all();
    match();
    while (segments.size() > 0) begin
      close_segment(segments[0]);
      void'(segments.pop_front());
    end
    while (received.size() > 0) begin
      fail($sformatf("unexpected result %s", describe_seen(received[0])));
      void'(received.pop_front());
    end
  endtask

  // --------------------------------------------------------------------------
  // Port rules
  // --------------------------------------------------------------------------

  bit          monitor_on = 1'b0;
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [31:0] last_data = '0;
  logic        last_tlast = 1'b0;
  bit          sys_reset_seen = 1'b0;
  bit          sys_low_before = 1'b0;
  // The read side sees a core reset through two clk_sys stages, so the
  // output register may load a new beat on the first two clk_sys edges after
  // core_rst_n falls and never later. A beat loaded on edge N is seen here
  // on edge N + 1, when core_reset_age is N.
  int          core_reset_age = 0;
  int          quiet = 0;

  always @(negedge sys_rst_n) sys_reset_seen = 1'b1;

  always @(posedge clk_sys) begin
    beat_t seen;
    if (monitor_on) begin
      if (!sys_rst_n && sys_low_before && res_tvalid) begin
        fail("res_tvalid high during the system reset");
      end else if (!sys_reset_seen && last_valid && !last_ready) begin
        if (!res_tvalid) begin
          fail($sformatf("offered beat %08h withdrawn before it was accepted", last_data));
        end else if (res_tdata !== last_data || res_tlast !== last_tlast) begin
          fail($sformatf("offered beat changed from %08h to %08h before it was accepted",
                         last_data, res_tdata));
        end
      end
      if (res_tvalid && (!last_valid || last_ready || sys_reset_seen) && core_reset_age > 2) begin
        fail($sformatf("new beat %08h offered during the core reset", res_tdata));
      end
      if (res_tvalid && res_tready) begin
        seen.at = $realtime;
        seen.word = res_tdata;
        seen.last = res_tlast;
        received.push_back(seen);
        match();
      end
    end
    quiet = res_tvalid ? 0 : quiet + 1;
    last_valid = res_tvalid;
    last_ready = res_tready;
    last_data = res_tdata;
    last_tlast = res_tlast;
    sys_reset_seen = !sys_rst_n;
    sys_low_before = !sys_rst_n;
    core_reset_age = core_rst_n ? 0 : core_reset_age + 1;
  end

  logic ring_so_before = 1'b0;
  bit   ring_moved = 1'b1;
  bit   ring_reset_seen = 1'b1;

  always @(negedge ring_rst_n) ring_reset_seen = 1'b1;

  // ring_so may change only on the edge after a capture or a shift
  always @(posedge ring_clk) begin
    if (monitor_on && !ring_reset_seen && !ring_moved && ring_so !== ring_so_before) begin
      fail("ring_so changed without a capture or a shift");
    end
    ring_so_before = ring_so;
    ring_moved = ring_capture || ring_shift;
    ring_reset_seen = !ring_rst_n;
  end

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  function automatic string status_name(input int field);
    case (field)
      0: return "early_starts";
      1: return "skipped_traces";
      2: return "fifo_drops";
      3: return "averages";
      4: return "src_lr";
      5: return "switching";
      6: return "update_busy";
      default: return "update_lost";
    endcase
  endfunction

  task automatic check_readback(input logic [788:0] readback, input int held, input int status,
                                input bit bench_drops, input bit drops_range);
    logic [67:0] seen;
    logic [67:0] mask;
    logic [67:0] value;
    int lsb;
    int width;
    if (readback[720:0] !== cfg_mem[held]) begin
      for (int bit_index = 0; bit_index < CONFIG_BITS; bit_index++) begin
        if (readback[bit_index] !== cfg_mem[held][bit_index]) begin
          fail($sformatf("held configuration differs from entry %0d, first at R[%0d]",
                         held, bit_index));
          break;
        end
      end
    end
    seen = readback[788:721];
    mask = sts_mem[status][135:68];
    value = sts_mem[status][67:0];
    if (bench_drops) begin
      mask[47:32] = 16'hFFFF;
      value[47:32] = 16'(drops_seen);
    end
    if (drops_range) begin
      mask[47:32] = 16'h0000;
      if (int'(seen[47:32]) > drops_seen + any_lost
          || int'(seen[47:32]) < drops_seen + any_lost - UNCOUNTED_MAX) begin
        fail($sformatf("status fifo_drops: seen %0d, expected %0d to %0d", seen[47:32],
                       drops_seen + any_lost - UNCOUNTED_MAX, drops_seen + any_lost));
      end
    end
    for (int field = 0; field < 8; field++) begin
      lsb = field < 4 ? 16 * field : 60 + field;
      width = field < 4 ? 16 : 1;
      for (int bit_index = lsb; bit_index < lsb + width; bit_index++) begin
        if (mask[bit_index] && seen[bit_index] !== value[bit_index]) begin
          fail($sformatf("status %s: expected %0d, seen %0d", status_name(field),
                         (value >> lsb) & ((68'd1 << width) - 1),
                         (seen >> lsb) & ((68'd1 << width) - 1)));
          break;
        end
      end
    end
  endtask

  // Commands go out 2 ns after the rising edge of ring_clk and ring_so is
  // read at the falling edge, so both stay inside the port budget.
  task automatic ring_access(input int flags, input int write, input int held, input int status);
    logic [788:0] readback;
    logic [720:0] image;
    int shifts;
    int position;
    readback = '0;
    image = cfg_mem[write];
    shifts = (flags & RING_PAD) != 0 && (flags & RING_CAPTURE) == 0 ? RING_BITS + 2 : RING_BITS;

    // A padded access starts at once, so that its first command is sampled
    // on the first ring_clk edge after a ring reset ends. The ring ignores
    // the first two edges, which a padded capture is held over and a padded
    // write fills with two spare shifts.
    if ((flags & RING_PAD) == 0) begin
      @(posedge ring_clk);
      #2.0;
    end
    // With RING_COLLIDE the capture comes with a shift and an update, and the
    // last shift with an update, so that only the command of highest
    // priority may act.
    if ((flags & RING_CAPTURE) != 0) begin
      ring_capture = 1'b1;
      ring_shift = (flags & RING_COLLIDE) != 0;
      ring_update = (flags & RING_COLLIDE) != 0;
      repeat ((flags & RING_PAD) != 0 ? 3 : 1) @(posedge ring_clk);
      #2.0;
      ring_capture = 1'b0;
      ring_shift = 1'b0;
      ring_update = 1'b0;
    end
    if ((flags & RING_SHIFT) != 0) begin
      for (int index = 0; index < shifts; index++) begin
        position = index - (shifts - RING_BITS);
        ring_si = position >= 0 && position < CONFIG_BITS ? image[position] : 1'b0;
        ring_shift = 1'b1;
        ring_update = (flags & RING_COLLIDE) != 0 && index == shifts - 1;
        @(negedge ring_clk);
        if (index < RING_BITS) readback[index] = ring_so;
        @(posedge ring_clk);
        #2.0;
      end
      ring_shift = 1'b0;
      ring_si = 1'b0;
      ring_update = 1'b0;
    end
    if ((flags & RING_UPDATE) != 0) begin
      ring_update = 1'b1;
      @(posedge ring_clk);
      #2.0;
      ring_update = 1'b0;
    end
    if ((flags & RING_CHECK) != 0) begin
      check_readback(readback, held, status, (flags & RING_BENCH_DROPS) != 0,
                     (flags & RING_DROPS_RANGE) != 0);
    end
  endtask

  // Captures and shifts out the whole ring, with zeros shifted in
  task automatic ring_read(output logic [788:0] readback);
    readback = '0;
    @(posedge ring_clk);
    #2.0;
    ring_capture = 1'b1;
    @(posedge ring_clk);
    #2.0;
    ring_capture = 1'b0;
    for (int index = 0; index < RING_BITS; index++) begin
      ring_si = 1'b0;
      ring_shift = 1'b1;
      @(negedge ring_clk);
      readback[index] = ring_so;
      @(posedge ring_clk);
      #2.0;
    end
    ring_shift = 1'b0;
  endtask

  // Reads the status until the mux reports the configured source
  task automatic poll_source(input logic lr, input int tries);
    logic [788:0] readback;
    for (int attempt = 0; attempt < tries; attempt++) begin
      ring_read(readback);
      if (readback[786] === 1'b0 && readback[785] === lr) return;
    end
    fail($sformatf("switching %0d, src_lr %0d after %0d status reads, expected src_lr %0d",
                   readback[786], readback[785], tries, lr));
  endtask

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  // A patched copy of the project keeps its cases in a folder of its own.
  task automatic load_case();
    string folder;
    string base;
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
    base = {folder, "/", test};
    for (int index = 0; index < OPS_MAX; index++) ops_mem[index] = '0;
    $readmemh({base, ".ops.hex"}, ops_mem);
    $readmemh({base, ".adc.hex"}, adc_mem);
    $readmemh({base, ".exp.hex"}, exp_mem);
    $readmemh({base, ".cfg.hex"}, cfg_mem);
    $readmemh({base, ".sts.hex"}, sts_mem);

    if (ops_mem[0][63:56] != OP_HEAD || ops_mem[1][63:56] != OP_SIZES) begin
      fail({"no case header in ", base, ".ops.hex"});
      finish_run();
    end
    op_count = int'(ops_mem[0][23:0]);
    watchdog_ns = real'(ops_mem[0][47:24]) * 1000.0;
    cfg_count = int'(ops_mem[1][55:48]);
    sts_count = int'(ops_mem[1][47:40]);
    adc_count = int'(ops_mem[1][39:20]);
    exp_count = int'(ops_mem[1][19:0]);
    if (op_count > OPS_MAX || adc_count >= ADC_MAX || exp_count >= EXP_MAX
        || cfg_count >= CFG_MAX || sts_count >= STS_MAX) begin
      fail("case larger than the testbench memories");
      finish_run();
    end
    if (ops_mem[op_count - 1][63:56] != OP_END) fail("operations file cut short");
    if (adc_mem[adc_count] !== MARK_ADC) fail("beat file cut short");
    if (exp_mem[exp_count] !== MARK_EXP) fail("result file cut short");
    if (cfg_mem[cfg_count] !== MARK_CFG[720:0]) fail("configuration file cut short");
    if (sts_mem[sts_count] !== MARK_STS[135:0]) fail("status file cut short");
    if (errors > 0) finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Operations
  // --------------------------------------------------------------------------

  task automatic do_reset(input logic [55:0] args);
    real length;
    length = real'(args[31:8]);
    if (args[3] && !(res_tvalid && !res_tready)) begin
      fail("no beat was offered when the core reset was asserted");
    end
    // Sink ready from the first clk_sys edge that can see the reset
    if (args[4]) begin
      @(posedge clk_sys);
      #0.5;
      ready_mode = 1;
    end
    if (args[0]) begin
      core_rst_n = 1'b0;
      drops_seen = 0;
      any_lost = 0;
    end
    if (args[1]) sys_rst_n = 1'b0;
    if (args[2]) ring_rst_n = 1'b0;
    if (length == 0.0) return;
    #(length);
    if (args[0]) core_rst_n = 1'b1;
    if (args[1]) sys_rst_n = 1'b1;
    if (args[2]) ring_rst_n = 1'b1;
  endtask

  task automatic do_drain(input real timeout);
    real deadline;
    deadline = $realtime + timeout;
    forever begin
      @(posedge clk_sys);
      match();
      if (exact_left() == 0 && received.size() == 0 && quiet >= 64) break;
      if ($realtime > deadline) begin
        fail($sformatf("%0d results still missing after %0.0f ns", exact_left(), timeout));
        break;
      end
    end
    close_all();
  endtask

  // Positions whose correct result left res_, over the time of the beats
  // from first to last at the pins
  task automatic do_rate(input logic [55:0] args);
    real span;
    real rate;
    int first;
    int last;
    int count;
    first = int'(args[31:8]);
    last = int'(args[55:32]);
    count = 0;
    foreach (correct_beats[index]) begin
      if (correct_beats[index] >= first && correct_beats[index] <= last) count++;
    end
    span = cap_time[last & STAMP_MASK] - cap_time[first & STAMP_MASK] + core_period();
    if (last <= first || last - first > STAMP_MASK || span <= 0.0) begin
      fail("sample rate window holds no beats");
      return;
    end
    rate = 4.0 * real'(count) * 1000.0 / span;
    $display("%s: %0d correct results from beats %0d to %0d in %0.3f ns", test, count,
             first, last, span);
    $display("FIGURE %s %0.3f", args[0] ? "msps_lr" : "msps_hr", rate);
  endtask

  task automatic do_compare(input int slot_a, input int slot_b);
    if (slot_words[slot_a].size() != slot_words[slot_b].size()) begin
      fail($sformatf("slots %0d and %0d hold %0d and %0d results", slot_a, slot_b,
                     slot_words[slot_a].size(), slot_words[slot_b].size()));
      return;
    end
    if (slot_words[slot_a].size() == 0) fail("compared slots are empty");
    foreach (slot_words[slot_a][index]) begin
      if (slot_words[slot_a][index] !== slot_words[slot_b][index]) begin
        fail($sformatf("result %0d differs between slots: %08h and %08h", index,
                       slot_words[slot_a][index], slot_words[slot_b][index]));
        break;
      end
    end
  endtask

  task automatic do_expect(input logic [55:0] args);
    segment_t segment;
    segment.first = exp_next;
    segment.count = int'(args[23:0]);
    segment.ptr = exp_next;
    segment.mode = int'(args[27:24]);
    segment.slot = int'(args[31:28]);
    exp_next += segment.count;
    if (exp_next > exp_count) begin
      fail("expected results run past the result file");
      return;
    end
    if (segment.count > 0) segments.push_back(segment);
    match();
  endtask

  initial begin : sequencer
    logic [63:0] word;
    logic [55:0] args;
    int target;

    if (!$value$plusargs("test=%s", test)) begin
      test = "none";
      fail("no +test= given");
      finish_run();
    end
    load_case();

    for (step = 2; step < op_count && !finished; step++) begin
      word = ops_mem[step];
      args = word[55:0];
      case (word[63:56])
        OP_INIT: begin
          #(real'(args[31:0]));
          core_rst_n = 1'b1;
          sys_rst_n = 1'b1;
          ring_rst_n = 1'b1;
          monitor_on = 1'b1;
        end
        OP_PLAY: begin
          play_queue.push_back('{index: int'(args[47:24]), count: int'(args[23:0])});
        end
        OP_WAIT_BEATS: begin
          target = int'(args[31:0]);
          if (played > target + 4) begin
            fail($sformatf("script late: beat %0d already played, waiting for %0d", played, target));
          end
          wait (played >= target);
          if (played == target) @(adc_tick);
        end
        OP_WAIT_ADC: begin
          while (adc_busy()) @(adc_tick);
          @(adc_tick);
        end
        OP_IDLE: #(real'(args[31:0]));
        OP_CYCLES: begin
          repeat (int'(args[15:0])) core_edge();
          if (args[15:0] != 0) #1.0;
        end
        OP_SOURCE: begin
          if (adc_busy()) fail("ADC source changed with beats queued");
          adc_source = int'(args[1:0]);
        end
        OP_RING: ring_access(int'(args[7:0]), int'(args[23:8]), int'(args[39:24]),
                             int'(args[55:40]));
        OP_RESET: do_reset(args);
        OP_RELEASE: begin
          if (args[0]) core_rst_n = 1'b1;
          if (args[1]) sys_rst_n = 1'b1;
          if (args[2]) ring_rst_n = 1'b1;
        end
        OP_POLL: poll_source(args[0], int'(args[15:8]));
        OP_EXPECT: do_expect(args);
        OP_DRAIN: do_drain(real'(args[31:0]));
        OP_READY: begin
          ready_mode = int'(args[1:0]);
          ready_duty = int'(args[15:8]);
        end
        OP_RATE: do_rate(args);
        OP_LATENCY: latency_on = args[0];
        OP_FLUSH: begin
          played += play_left;
          foreach (play_queue[index]) played += play_queue[index].count;
          play_left = 0;
          play_queue.delete();
        end
        OP_COMPARE: do_compare(int'(args[3:0]), int'(args[7:4]));
        OP_TEST: begin
          core_rst_n = 1'b0;
          drops_seen = 0;
          any_lost = 0;
          #(real'(args[31:8]) / 2.0);
          test_mode = args[0];
          scan_en = args[1];
          scan_run = args[0];
          #(real'(args[31:8]) / 2.0);
          core_rst_n = 1'b1;
        end
        OP_END: begin
          do_drain(5000.0);
          if (latency_count > 0) begin
            $display("%s: latency from the pins to res_ %0.3f to %0.3f ns over %0d results",
                     test, latency_min, latency_max, latency_count);
            $display("FIGURE latency_ns %0.3f", latency_max);
          end
          $display("%s: %0d results checked, %0d lost as allowed, %0d counted as drops",
                   test, results_checked, results_lost, drops_seen);
          finish_run();
          break;
        end
        default: begin
          fail($sformatf("unknown operation %02h", word[63:56]));
          finish_run();
        end
      endcase
    end
    fail("operations ran out before the end mark");
    finish_run();
  end

endmodule
