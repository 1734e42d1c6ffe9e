// ==========================================================================
// xcheck_tb.sv: one-bit outputs known after reset, netlist
// ==========================================================================
`timescale 1ns/1ps

module xcheck_tb;

  localparam int OUTPUTS = 12;

  // Clocks start out of phase, as asynchronous clocks may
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
  logic apb_psel    = 1'b0;
  logic apb_penable = 1'b0;
  logic [11:0] apb_paddr = '0;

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

  wire sched_ready;
  wire adm_req_ready;
  wire adm_rsp_valid;
  wire adm_rsp_admit;
  wire adm_rsp_busy;
  wire desc_valid;
  wire cpl_ready;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;
  wire tap_tdo;
  wire tap_tdo_en;

  // ========================================================================
  // Design at rest in operation
  // ========================================================================
  dholak_kvc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .tap_tck       (tap_tck),
    .tap_trst_n    (tap_trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (1'b0),
    .tap_tdo       (tap_tdo),
    .tap_tdo_en    (tap_tdo_en),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (),
    .sched_valid   (1'b0),
    .sched_ready   (sched_ready),
    .sched_data    ('0),
    .adm_req_valid (1'b0),
    .adm_req_ready (adm_req_ready),
    .adm_req_seq   ('0),
    .adm_rsp_valid (adm_rsp_valid),
    .adm_rsp_seq   (),
    .adm_rsp_admit (adm_rsp_admit),
    .adm_rsp_busy  (adm_rsp_busy),
    .desc_valid    (desc_valid),
    .desc_ready    (1'b1),
    .desc_data     (),
    .cpl_valid     (1'b0),
    .cpl_ready     (cpl_ready),
    .cpl_data      ('0),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (1'b0),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    ('0),
    .apb_prdata    (),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq)
  );

  // ========================================================================
  // Watched outputs by clock domain
  // ========================================================================
  wire [OUTPUTS-1:0] watched = {tap_tdo_en, tap_tdo, apb_irq, apb_pslverr, apb_pready, cpl_ready, desc_valid,
                                adm_rsp_busy, adm_rsp_admit, adm_rsp_valid, adm_req_ready, sched_ready};
  string   names   [OUTPUTS] = '{"sched_ready", "adm_req_ready", "adm_rsp_valid", "adm_rsp_admit", "adm_rsp_busy",
                                 "desc_valid", "cpl_ready", "apb_pready", "apb_pslverr", "apb_irq", "tap_tdo",
                                 "tap_tdo_en"};
  int      domain  [OUTPUTS] = '{0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 2, 2};
  string   clocks  [3]       = '{"core_clk", "apb_pclk", "tap_tck"};
  string   resets  [3]       = '{"core_rst_n", "apb_presetn", "tap_trst_n"};
  realtime periods [3];
  realtime released[3];
  realtime last_unknown [OUTPUTS];
  bit      ever_unknown [OUTPUTS];
  int      rises        [OUTPUTS];
  logic    previous     [OUTPUTS];

  always @(watched) begin
    for (int i = 0; i < OUTPUTS; i++) begin
      if ($isunknown(watched[i])) begin
        last_unknown[i] = $realtime;
        ever_unknown[i] = 1'b1;
      end
      if (previous[i] === 1'b0 && watched[i] === 1'b1) begin
        rises[i]++;
      end
      previous[i] = watched[i];
    end
  end

  function automatic string padded(string text, int width);
    string result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  // ========================================================================
  // Accesses after the clearing pass
  // ========================================================================
  // One APB read of ID and of STATUS, and one IDCODE scan, so that the
  // ready, enable and error outputs also change while they are watched.
  task automatic apb_read(input logic [11:0] address);
    @(posedge apb_pclk);
    #1.0;
    apb_psel  = 1'b1;
    apb_paddr = address;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 50 && apb_pready !== 1'b1; wait_cycles++) begin
      @(posedge apb_pclk);
    end
    #1.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic tap_step(input logic tms);
    @(negedge tap_tck);
    tap_tms = tms;
  endtask

  task automatic accesses();
    apb_read(12'h000);
    apb_read(12'h008);
    repeat (5) tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    repeat (31) tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  // ========================================================================
  // Resets at their minimum lengths, then the clearing pass
  // ========================================================================
  // Every register starts unknown. The three resets fall together at
  // time 0 and each rises after its minimum length, with all clocks
  // running; a length of 0 leaves that reset inactive throughout.
  initial begin
    realtime lengths [3];
    realtime run;
    int      allowed;
    int      failures;

    lengths = '{32.0, 30.0, 10.0};
    void'($value$plusargs("core_reset_ns=%f", lengths[0]));
    void'($value$plusargs("apb_reset_ns=%f", lengths[1]));
    void'($value$plusargs("tap_reset_ns=%f", lengths[2]));
    if (!$value$plusargs("allowed_cycles=%d", allowed)) begin
      allowed = 0;
    end
    if (!$value$plusargs("run_ns=%f", run)) begin
      run = 2400.0;
    end
    periods = '{core_period, apb_period, tck_period};
    for (int i = 0; i < OUTPUTS; i++) begin
      last_unknown[i] = -1.0;
      ever_unknown[i] = 1'b0;
      rises[i]        = 0;
      previous[i]     = 1'bx;
    end

    core_rst_n  = lengths[0] == 0.0;
    apb_presetn = lengths[1] == 0.0;
    tap_trst_n  = lengths[2] == 0.0;
    fork
      begin
        #(lengths[0]);
        core_rst_n = 1'b1;
      end
      begin
        #(lengths[1]);
        apb_presetn = 1'b1;
      end
      begin
        #(lengths[2]);
        tap_trst_n = 1'b1;
      end
    join
    released = lengths;
    fork
      #(run);
      begin
        #400.0;
        accesses();
        wait (0);
      end
    join_any
    disable fork;

    // ======================================================================
    // Verdict by output
    // ======================================================================
    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      int      d;
      realtime limit;
      realtime cycles;
      string   label;
      string   activity;
      d        = domain[i];
      limit    = released[d] + allowed * periods[d];
      cycles   = (last_unknown[i] - released[d]) / periods[d];
      label    = padded(names[i], 14);
      activity = $sformatf("rose %0d times, ends at %b", rises[i], watched[i]);
      if (!ever_unknown[i]) begin
        $display("PASS  %s never unknown, %s", label, activity);
      end
      else if (last_unknown[i] < limit && !$isunknown(watched[i])) begin
        $display("PASS  %s last unknown at %0.3f ns, %0.1f %s cycles after %s rose, %s", label, last_unknown[i],
                 cycles, clocks[d], resets[d], activity);
      end
      else if ($isunknown(watched[i])) begin
        $display("FAIL  %s still unknown at the end of the run, %s", label, activity);
        failures++;
      end
      else begin
        $display("FAIL  %s last unknown at %0.3f ns, %0.1f %s cycles after %s rose (limit %0d), %s", label,
                 last_unknown[i], cycles, clocks[d], resets[d], allowed, activity);
        failures++;
      end
    end
    if (failures > 0) begin
      $error("xcheck_tb: %0d of %0d outputs unknown after reset", failures, OUTPUTS);
    end
    else begin
      $display("xcheck_tb: PASS, all %0d one-bit outputs known from %0d cycles after their reset on, over %0.0f ns",
               OUTPUTS, allowed, run);
    end
    $finish;
  end

endmodule
