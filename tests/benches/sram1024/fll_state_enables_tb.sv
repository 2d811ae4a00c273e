// ============================================================================
// fll_state_enables_tb.sv
// Loop state SRAM enables, read count and read words
// ============================================================================

`timescale 1ns / 1ps

module fll_state_enables_tb;

  localparam int          CYCLES       = 40000;
  localparam int          RESET_CYCLES = 8;
  localparam int          ERROR_LIMIT  = 10;
  localparam logic [10:0] LENGTH_M1    = 11'd1500;
  localparam int          LENGTH       = 1501;
  localparam logic [15:0] START_EST    = 16'h5a00;
  localparam logic [15:0] TONE_POS1    = 16'h4000;
  localparam logic [15:0] TONE_POS2    = 16'h8000;

  // --------------------------------------------------------------------------
  // Clock and unit
  // --------------------------------------------------------------------------

  real period_ns = 8.68;

  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.68;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  logic        rst_n     = 1'b1;
  logic        req_valid = 1'b0;
  logic        req_last  = 1'b0;
  logic        req_close = 1'b0;
  logic [10:0] req_pos   = '0;
  logic        wb_valid  = 1'b0;
  logic [10:0] wb_pos    = '0;
  logic [31:0] wb_state  = '0;
  logic        out_valid;
  logic        out_last;
  logic        out_close;
  logic        out_first;
  logic [10:0] out_pos;
  logic [15:0] out_est;
  logic [13:0] out_integ;
  logic [1:0]  out_pair;

  fll_state dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_loaded   (1'b0),
    .loop_en      (1'b1),
    .trace_len_m1 (LENGTH_M1),
    .start_est    (START_EST),
    .tone_pos1    (TONE_POS1),
    .tone_pos2    (TONE_POS2),
    .req_valid    (req_valid),
    .req_last     (req_last),
    .req_close    (req_close),
    .req_pos      (req_pos),
    .wb_valid     (wb_valid),
    .wb_pos       (wb_pos),
    .wb_state     (wb_state),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_close    (out_close),
    .out_first    (out_first),
    .out_pos      (out_pos),
    .out_est      (out_est),
    .out_integ    (out_integ),
    .out_pair     (out_pair)
  );

  // Macro pins of both state SRAMs, bank 0 first
  logic [1:0] pin_a_men;
  logic [1:0] pin_a_wen;
  logic [1:0] pin_b_men;
  logic [1:0] pin_b_ren;

  assign pin_a_men = {dut.u_state1.u_mem.A_MEN, dut.u_state0.u_mem.A_MEN};
  assign pin_a_wen = {dut.u_state1.u_mem.A_WEN, dut.u_state0.u_mem.A_WEN};
  assign pin_b_men = {dut.u_state1.u_mem.B_MEN, dut.u_state0.u_mem.B_MEN};
  assign pin_b_ren = {dut.u_state1.u_mem.B_REN, dut.u_state0.u_mem.B_REN};

  // --------------------------------------------------------------------------
  // Reference state
  // --------------------------------------------------------------------------

  logic [31:0] memory  [2048];
  bit          written [2048];
  int          primed  = 0;

  typedef struct {
    bit          valid;
    bit          last;
    bit          close;
    bit          stored;
    bit          known;
    logic [10:0] pos;
    logic [31:0] word;
  } request_t;

  request_t pipe [1:2];

  function automatic logic [1:0] start_pair();
    if (START_EST < TONE_POS1) return 2'd0;
    if (START_EST < TONE_POS2) return 2'd1;
    return 2'd2;
  endfunction

  // --------------------------------------------------------------------------
  // Checks at every edge
  // --------------------------------------------------------------------------

  int cycle    = 0;
  bit checking = 1'b0;
  int errors   = 0;
  int updates  [2] = '{0, 0};
  int reads    [2] = '{0, 0};
  int writes   [2] = '{0, 0};
  int idle     = 0;
  int closing  = 0;
  int compared = 0;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
    if (errors == ERROR_LIMIT) $fatal(1, "BENCH FAIL after %0d mismatches", errors);
  endtask

  // An SRAM is enabled only in a cycle that reads or writes it, and a closing
  // word reads no state.
  task automatic check_enables();
    for (int bank = 0; bank < 2; bank++) begin
      bit read  = req_valid && !req_close && (req_pos[10] == bank);
      bit write = wb_valid && (wb_pos[10] == bank);

      if (pin_b_men[bank] !== read || pin_b_ren[bank] !== read) begin
        fail($sformatf("u_state%0d B_MEN %b B_REN %b, expected %b", bank, pin_b_men[bank], pin_b_ren[bank], read));
      end
      if (pin_a_men[bank] !== write || pin_a_wen[bank] !== write) begin
        fail($sformatf("u_state%0d A_MEN %b A_WEN %b, expected %b", bank, pin_a_men[bank], pin_a_wen[bank], write));
      end

      if (pin_b_ren[bank] === 1'b1) reads[bank]++;
      if (read) updates[bank]++;
      if (write) writes[bank]++;
    end
  endtask

  task automatic check_outputs();
    request_t due = pipe[2];

    if (out_valid !== due.valid) fail($sformatf("out_valid %b, expected %b", out_valid, due.valid));
    if (!due.valid) return;

    if (out_pos !== due.pos) fail($sformatf("out_pos %0d, expected %0d", out_pos, due.pos));
    if (out_last !== due.last || out_close !== due.close) begin
      fail($sformatf("out_last %b out_close %b, expected %b %b", out_last, out_close, due.last, due.close));
    end
    if (due.close) return;

    if (out_first !== !due.stored) fail($sformatf("position %0d: out_first %b, expected %b", due.pos, out_first, !due.stored));
    if (!due.stored) begin
      if (out_est !== START_EST || out_integ !== 14'd0 || out_pair !== start_pair()) begin
        fail($sformatf("position %0d: start state %h %h %h", due.pos, out_est, out_integ, out_pair));
      end
    end
    else if (due.known) begin
      compared++;
      if ({out_pair, out_integ, out_est} !== due.word) begin
        fail($sformatf("position %0d: word %h, expected %h", due.pos, {out_pair, out_integ, out_est}, due.word));
      end
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      request_t now;

      check_enables();
      check_outputs();

      now.valid  = req_valid;
      now.last   = req_last;
      now.close  = req_close;
      now.pos    = req_pos;
      now.stored = req_pos < primed;
      now.known  = written[req_pos];
      now.word   = memory[req_pos];
      pipe[2] = pipe[1];
      pipe[1] = now;

      if (req_valid && req_last) primed = LENGTH;
      if (wb_valid) begin
        memory[wb_pos]  = wb_state;
        written[wb_pos] = 1'b1;
      end
      if (!req_valid) idle++;
      if (req_valid && req_close) closing++;
    end
    cycle++;
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Positions beyond the length go to the upper bank and take the start state.
  task automatic drive_cycle();
    int kind = $urandom_range(15);

    req_valid = kind >= 4;
    req_close = kind == 4;
    req_pos   = ($urandom_range(7) == 0) ? 11'($urandom) : 11'($urandom_range(LENGTH - 1));
    req_last  = req_valid && !req_close && ($urandom_range(63) == 0);
    if (req_last) req_pos = LENGTH_M1;

    wb_valid = $urandom_range(2) != 0;
    wb_state = $urandom;
    do wb_pos = 11'($urandom); while (req_valid && !req_close && wb_valid && wb_pos == req_pos);
  endtask

  initial begin
    for (int p = 0; p < 2048; p++) written[p] = 1'b0;
    for (int stage = 1; stage <= 2; stage++) pipe[stage] = '{default: '0};

    // reset before the first edge
    #(period_ns / 8.0);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n    = 1'b1;
    checking = 1'b1;

    repeat (CYCLES) begin
      @(negedge clk);
      drive_cycle();
    end

    @(negedge clk);
    req_valid = 1'b0;
    wb_valid  = 1'b0;
    repeat (4) @(negedge clk);

    $display("fll_state_enables_tb: %0d and %0d state reads, %0d and %0d at B_REN, %0d and %0d writes, %0d idle, %0d closing, %0d words compared",
             updates[0], updates[1], reads[0], reads[1], writes[0], writes[1], idle, closing, compared);
    for (int bank = 0; bank < 2; bank++) begin
      if (reads[bank] != updates[bank]) fail($sformatf("u_state%0d read %0d times for %0d state reads", bank, reads[bank], updates[bank]));
      if (updates[bank] == 0 || writes[bank] == 0) fail($sformatf("u_state%0d was never read or never written", bank));
    end
    if (idle == 0 || closing == 0 || compared == 0) fail("no idle cycle, closing word or stored word was seen");

    if (errors != 0) $fatal(1, "BENCH FAIL with %0d mismatches", errors);
    $display("BENCH PASS");
    $finish;
  end

endmodule
