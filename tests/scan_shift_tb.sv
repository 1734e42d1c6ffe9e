// ==========================================================================
// scan_shift_tb.sv: scan shift through every chain of the netlist
// ==========================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int      CHAINS = 16;
  localparam int      BITS   = 4096;
  localparam int      MARGIN = 160;
  localparam realtime PERIOD = 10.0;

  logic              shift_clock = 1'b1;
  logic [CHAINS-1:0] scan_in     = '0;
  wire  [CHAINS-1:0] scan_out;

  // ========================================================================
  // Design in scan shift
  // ========================================================================
  // The tester's one shift clock drives all three clock ports, the resets
  // are held inactive and every functional input rests at 0.
  dholak_kvc dut (
    .core_clk      (shift_clock),
    .core_rst_n    (1'b1),
    .apb_pclk      (shift_clock),
    .apb_presetn   (1'b1),
    .tap_tck       (shift_clock),
    .tap_trst_n    (1'b1),
    .tap_tms       (1'b1),
    .tap_tdi       (1'b0),
    .tap_tdo       (),
    .tap_tdo_en    (),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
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
    .desc_ready    (1'b0),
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
  // Expected chains
  // ========================================================================
  int              length  [CHAINS];
  bit              invert  [CHAINS];
  logic [BITS-1:0] pattern [CHAINS];
  logic [BITS-1:0] seen    [CHAINS];
  int              cycles;
  int              failures;
  int              seed;

  function automatic int mismatches(int chain, int delay, bit inverted, int last);
    int count = 0;
    for (int t = delay; t < last; t++) begin
      if (seen[chain][t] !== (pattern[chain][t - delay] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int chains;
    int longest;
    longest  = 0;
    failures = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $error("scan_shift_tb: the chain definitions name %0d chains, the netlist has %0d", chains, CHAINS);
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", i), length[i]) ||
          !$value$plusargs($sformatf("invert_%0d=%%d", i), value)) begin
        $error("scan_shift_tb: no definition of chain %0d", i);
        $finish;
      end
      invert[i] = value[0];
      if (length[i] > longest) begin
        longest = length[i];
      end
    end
    cycles = longest + MARGIN;
    if (cycles > BITS) begin
      $error("scan_shift_tb: chains of %0d flops exceed the bench's %0d bits", longest, BITS);
      $finish;
    end

    // Random bits, different in every chain
    void'($urandom(seed));
    for (int i = 0; i < CHAINS; i++) begin
      for (int t = 0; t < BITS; t++) begin
        pattern[i][t] = $urandom_range(1, 0);
      end
    end

    // ======================================================================
    // Shift
    // ======================================================================
    // Inputs change 1 ns after the rising edge and outputs are strobed
    // 1 ns before the next, so seen[t] follows t rising edges.
    for (int t = 0; t < cycles; t++) begin
      #1.0;
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = pattern[i][t];
      end
      #(PERIOD / 2 - 1.0);
      shift_clock = 1'b0;
      #(PERIOD / 2 - 1.0);
      for (int i = 0; i < CHAINS; i++) begin
        seen[i][t] = scan_out[i];
      end
      #1.0;
      shift_clock = 1'b1;
    end

    // ======================================================================
    // Compare
    // ======================================================================
    for (int i = 0; i < CHAINS; i++) begin
      int wrong;
      wrong = mismatches(i, length[i], invert[i], cycles);
      if (wrong == 0) begin
        $display("PASS  chain %2d: pattern out after %0d shifts, %s, %0d bits compared", i, length[i],
                 invert[i] ? "inverted" : "not inverted", cycles - length[i]);
      end
      else begin
        string found;
        found = "no other length or polarity matches either";
        for (int delay = 0; delay <= cycles - MARGIN; delay++) begin
          for (int polarity = 0; polarity < 2; polarity++) begin
            if (mismatches(i, delay, polarity[0], cycles) == 0) begin
              found = $sformatf("the netlist shifts it out after %0d shifts, %s", delay,
                                polarity ? "inverted" : "not inverted");
            end
          end
        end
        $display("FAIL  chain %2d: %0d of %0d bits differ after %0d shifts, %s; %s", i, wrong,
                 cycles - length[i], length[i], invert[i] ? "inverted" : "not inverted", found);
        failures++;
      end
    end

    if (failures > 0) begin
      $error("scan_shift_tb: %0d of %0d chains failed", failures, CHAINS);
    end
    else begin
      $display("scan_shift_tb: PASS, all %0d chains shift as defined", CHAINS);
    end
    $finish;
  end

endmodule
