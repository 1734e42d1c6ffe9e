// ==========================================================================
// bist_gate_tb.sv: memory BIST through the TAP, netlist
// ==========================================================================
`timescale 1ns/1ps

module bist_gate_tb;

  localparam logic [31:0] IDCODE         = 32'h6D4C_7001;
  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST        = 4'b1000;
  localparam logic [3:0]  IR_BYPASS      = 4'b1111;
  localparam int          BIST_BITS      = 16;
  localparam int          POLLS          = 20;
  localparam int          BYPASS_BITS    = 16;
  localparam logic [15:0] BYPASS_PATTERN = 16'hB2D3;
  localparam logic [31:0] IDCODE_PATTERN = 32'h5AC3_E14B;

  realtime core_period = 1.0;
  realtime apb_period  = 10.0;
  realtime tck_period  = 40.0;

  logic core_clk    = 1'b0;
  logic apb_pclk    = 1'b0;
  logic tap_tck     = 1'b0;
  logic core_rst_n  = 1'b0;
  logic apb_presetn = 1'b0;
  logic tap_trst_n  = 1'b0;
  logic tap_tms     = 1'b1;
  logic tap_tdi     = 1'b0;
  wire  tap_tdo;
  wire  tap_tdo_en;

  // Core clock of the grade under test, 1.0 ns unless +core_period_ns is given
  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period));
    #0.37;
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  initial begin
    #2.9;
    forever #(apb_period / 2) apb_pclk = ~apb_pclk;
  end

  initial begin
    #11.3;
    forever #(tck_period / 2) tap_tck = ~tap_tck;
  end

  // ========================================================================
  // Design in operation, engine idle
  // ========================================================================
  dholak_kvc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .tap_tck       (tap_tck),
    .tap_trst_n    (tap_trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .tap_tdo_en    (tap_tdo_en),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (),
    .sched_valid   (1'b0),
    .sched_ready   (),
    .sched_data    ('0),
    .adm_req_valid (1'b0),
    .adm_req_ready (),
    .adm_req_seq   ('0),
    .adm_rsp_valid (),
    .adm_rsp_seq   (),
    .adm_rsp_admit (),
    .adm_rsp_busy  (),
    .desc_valid    (),
    .desc_ready    (1'b1),
    .desc_data     (),
    .cpl_valid     (1'b0),
    .cpl_ready     (),
    .cpl_data      ('0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .apb_irq       ()
  );

  // ========================================================================
  // TAP
  // ========================================================================
  // TMS and TDI change on the falling edge of TCK, TDO is taken on the
  // rising one; data registers shift least significant bit first.
  int failures = 0;

  task automatic check(input bit ok, input string what);
    $display("%s  %s", ok ? "PASS" : "FAIL", what);
    if (!ok) begin
      failures++;
    end
  endtask

  task automatic tap_clock(input logic tms, input logic tdi, output logic tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_step(input logic tms);
    logic ignored;
    tap_clock(tms, 1'b0, ignored);
  endtask

  // From and back to Run-Test/Idle
  task automatic scan_ir(input logic [3:0] value, output logic [3:0] captured);
    logic tdo;
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, value[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic scan_dr(input int length, input logic [31:0] value, output logic [31:0] captured);
    logic tdo;
    captured = '0;
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, value[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  // Shift from Capture to Exit1. With pause_at above 0 the shift leaves
  // after bit pause_at - 1 through Pause and Exit2 and then goes on.
  task automatic shift_bits(input int length, input int pause_at, input logic [63:0] value,
                            output logic [63:0] captured);
    logic tdo;
    captured = '0;
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1 || i == pause_at - 1, value[i], tdo);
      captured[i] = tdo;
      if (i == pause_at - 1 && i != length - 1) begin
        tap_step(1'b0);
        tap_step(1'b0);
        tap_step(1'b1);
        tap_step(1'b0);
      end
    end
  endtask

  task automatic shift_ir(input logic [3:0] value, input int pause_at, output logic [3:0] captured);
    logic [63:0] bits;
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    shift_bits(4, pause_at, {60'h0, value}, bits);
    captured = bits[3:0];
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic shift_dr(input int length, input int pause_at, input logic [63:0] value,
                          output logic [63:0] captured);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    shift_bits(length, pause_at, value, captured);
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  // ========================================================================
  // Controller model and TDO enable
  // ========================================================================
  typedef enum {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR_SCAN, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR_SCAN, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(tap_state_t state, logic tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   return tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       return tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         return tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         return tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         return tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         return tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        return tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         return tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         return tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         return tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         return tms ? UPDATE_IR        : SHIFT_IR;
      default:          return tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  endfunction

  // tap_tdo_en is a falling-edge flop, so its value at a rising edge
  // belongs to the state that edge leaves. A bad case can drop Shift-IR
  // from the expected states.
  tap_state_t tap_state             = TEST_LOGIC_RESET;
  bit         tdo_en_in_shift_ir    = 1'b1;
  logic       tdo_en_expected;
  int         tdo_en_edges          = 0;
  int         tdo_en_high           = 0;
  int         tdo_en_errors         = 0;
  string      tdo_en_first_error    = "";

  always @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end
    else begin
      tdo_en_expected = tap_state == SHIFT_DR || (tap_state == SHIFT_IR && tdo_en_in_shift_ir);
      tdo_en_edges++;
      if (tap_tdo_en === 1'b1) begin
        tdo_en_high++;
      end
      if (tap_tdo_en !== tdo_en_expected) begin
        if (tdo_en_errors == 0) begin
          tdo_en_first_error = $sformatf(", first %b in %s at %0.1f ns", tap_tdo_en, tap_state.name(), $realtime);
        end
        tdo_en_errors++;
      end
      tap_state <= tap_next(tap_state, tap_tms);
    end
  end

  // BYPASS shifts TDI out one edge late behind the captured 0. Two scans
  // run for each code, and the pattern ends on a 1, so the second scan's
  // first bit can only be 0 by Capture-DR.
  task automatic check_bypass(input logic [3:0] code, input int delay);
    logic [3:0]  ir;
    logic [63:0] captured;
    logic [15:0] first;
    logic [15:0] second;
    logic [15:0] expected;

    expected = BYPASS_PATTERN << delay;
    shift_ir(code, 0, ir);
    shift_dr(BYPASS_BITS, 0, {48'h0, BYPASS_PATTERN}, captured);
    first = captured[15:0];
    shift_dr(BYPASS_BITS, 0, {48'h0, BYPASS_PATTERN}, captured);
    second = captured[15:0];
    check(first === expected && second === expected,
          $sformatf("BYPASS with IR %b (%s): TDI %h in, %h and %h out (expected %h, 0 captured, %0d-bit delay)",
                    code, code == IR_BYPASS ? "all ones" : "unused", BYPASS_PATTERN, first, second, expected,
                    delay));
  endtask

  // ========================================================================
  // Expected result
  // ========================================================================
  // The macro models take the stuck bit from the same plusargs. Its
  // macro index follows the BIST register's numbering: residency banks
  // 0 to 7, sequence table 8 to 11, descriptor FIFO 12.
  function automatic int macro_index(string path);
    for (int i = 0; i + 3 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_bank[" && i + 7 < path.len()) begin
        return path.substr(i + 7, i + 7).atoi();
      end
      if (path.substr(i, i + 8) == "g_seqmem[" && i + 9 < path.len()) begin
        return 8 + path.substr(i + 9, i + 9).atoi();
      end
      if (path.substr(i, i + 9) == "u_fifo_ram") begin
        return 12;
      end
    end
    return -1;
  endfunction

  initial begin
    string       stuck_macro;
    string       expect_result;
    int          stuck_addr;
    bit          stuck;
    int          expected_macro;
    logic [3:0]  ir;
    logic [31:0] captured;
    logic [15:0] status;
    int          polls;
    realtime     requested;
    logic [31:0] expected_idcode;
    int          bypass_delay;
    string       tdo_en_states;
    logic [63:0] long_captured;

    stuck = $value$plusargs("stuck_macro=%s", stuck_macro) && stuck_macro.len() > 0;
    if (!$value$plusargs("stuck_addr=%d", stuck_addr)) begin
      stuck_addr = 0;
    end
    expected_macro = stuck ? macro_index(stuck_macro) : -1;
    if (stuck && expected_macro < 0) begin
      $error("bist_gate_tb: +stuck_macro=%s names no macro", stuck_macro);
      $finish;
    end

    // The run may be told to expect a clean pass whatever the models hold
    if ($value$plusargs("expect=%s", expect_result) && expect_result == "clean") begin
      stuck = 1'b0;
    end

    // Wrong expectations for the bad cases
    if (!$value$plusargs("expect_idcode=%h", expected_idcode)) begin
      expected_idcode = IDCODE;
    end
    if (!$value$plusargs("expect_bypass_delay=%d", bypass_delay)) begin
      bypass_delay = 1;
    end
    if (!$value$plusargs("expect_tdo_en=%s", tdo_en_states)) begin
      tdo_en_states = "shift";
    end
    if (tdo_en_states == "shift-dr") begin
      tdo_en_in_shift_ir = 1'b0;
    end
    else if (tdo_en_states != "shift") begin
      $error("bist_gate_tb: +expect_tdo_en=%s is neither shift nor shift-dr", tdo_en_states);
      $finish;
    end

    // ======================================================================
    // Resets at their minimum lengths, clearing pass
    // ======================================================================
    fork
      #10.0 tap_trst_n = 1'b1;
      #30.0 apb_presetn = 1'b1;
      #32.0 core_rst_n = 1'b1;
    join
    #400.0;

    // Test-Logic-Reset for five rising edges after TRST, then IDCODE
    repeat (5) tap_step(1'b1);
    tap_step(1'b0);
    scan_dr(32, 32'h0, captured);
    check(captured === expected_idcode, $sformatf("IDCODE reads %h (expected %h)", captured, expected_idcode));

    // ======================================================================
    // BIST run
    // ======================================================================
    scan_ir(IR_BIST, ir);
    check(ir === 4'b0001, $sformatf("Capture-IR shifts out %b (expected 0001)", ir));
    scan_dr(BIST_BITS, 32'h1, captured);
    status    = captured[15:0];
    requested = $realtime;
    check(status[1:0] === 2'b00, $sformatf("status before the request %h: no request, not done", status));

    polls = 0;
    do begin
      scan_dr(BIST_BITS, 32'h1, captured);
      status = captured[15:0];
      polls++;
    end while (status[1] !== 1'b1 && polls < POLLS);
    check(status[1] === 1'b1, $sformatf("done after %0d status reads, %0.0f ns after the request", polls,
                                        $realtime - requested));
    check(status[0] === 1'b1 && status[15] === 1'b0, $sformatf("request bit 1 and bit 15 zero (status %h)", status));

    if (!stuck) begin
      check(status[2] === 1'b1, $sformatf("clean memories pass (status %h: pass %b, macro %0d, address %0d)", status,
                                          status[2], status[6:3], status[14:7]));
    end
    else begin
      check(status[2] === 1'b0, $sformatf("stuck bit in %s reported as a failure (pass %b)", stuck_macro, status[2]));
      check(status[6:3] === expected_macro[3:0], $sformatf("failing macro %0d (expected %0d)", status[6:3],
                                                           expected_macro));
      check(status[14:7] === stuck_addr[7:0], $sformatf("first failing address %0d (expected %0d)", status[14:7],
                                                        stuck_addr));
    end

    // Done stays until the request is written 0
    scan_dr(BIST_BITS, 32'h0, captured);
    scan_dr(BIST_BITS, 32'h0, captured);
    status = captured[15:0];
    check(status[1:0] === 2'b00, $sformatf("request and done low after the request is written 0 (status %h)", status));

    // ======================================================================
    // BYPASS, then IDCODE loaded explicitly
    // ======================================================================
    check_bypass(IR_BYPASS, bypass_delay);
    for (int code = 0; code < 16; code++) begin
      if (code != IR_IDCODE && code != IR_BIST && code != IR_BYPASS) begin
        check_bypass(code[3:0], bypass_delay);
      end
    end

    // Pauses in both scans, for the enable check below
    shift_ir(IR_IDCODE, 2, ir);
    shift_dr(64, 32, {32'h0, IDCODE_PATTERN}, long_captured);
    check(long_captured === {IDCODE_PATTERN, expected_idcode},
          $sformatf("IDCODE instruction loaded after BYPASS: reads %h, then TDI %h after 32 bits (expected %h, %h)",
                    long_captured[31:0], long_captured[63:32], expected_idcode, IDCODE_PATTERN));

    check(tdo_en_errors == 0 && tdo_en_high > 0,
          $sformatf("tap_tdo_en high in %s only: high at %0d of %0d rising edges, %0d wrong%s",
                    tdo_en_in_shift_ir ? "Shift-IR and Shift-DR" : "Shift-DR", tdo_en_high, tdo_en_edges,
                    tdo_en_errors, tdo_en_first_error));

    if (failures > 0) begin
      $error("bist_gate_tb: %0d checks failed", failures);
    end
    else begin
      $display("bist_gate_tb: PASS, BIST %s as expected", stuck ? "reports the stuck bit" : "passes");
    end
    $finish;
  end

endmodule
