// ==========================================================================
// bist_gate_tb.sv: memory BIST through the TAP, netlist
// ==========================================================================
`timescale 1ns/1ps

module bist_gate_tb;

  localparam logic [31:0] IDCODE    = 32'h1D4C_7001;
  localparam logic [3:0]  IR_BIST   = 4'b1000;
  localparam int          BIST_BITS = 16;
  localparam int          POLLS     = 20;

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

  initial begin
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
    check(captured === IDCODE, $sformatf("IDCODE reads %h (expected %h)", captured, IDCODE));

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

    if (failures > 0) begin
      $error("bist_gate_tb: %0d checks failed", failures);
    end
    else begin
      $display("bist_gate_tb: PASS, BIST %s as expected", stuck ? "reports the stuck bit" : "passes");
    end
    $finish;
  end

endmodule
