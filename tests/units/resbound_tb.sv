// ============================================================================
// resbound_tb.sv: residency-table access wait behind PAGE_MAP streams
// ============================================================================
`timescale 1ns/1ps

module resbound_tb;
  import kvc_pkg::*;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================
  localparam real PCLK_PERIOD    = 10.0;
  localparam real PCLK_OFFSET    = 0.3;
  localparam int  RESET_NS       = 60;
  localparam int  ACCESS_LIMIT   = 4000;
  localparam int  DRAIN_LIMIT    = 2000;
  localparam int  STREAM_WORDS   = 128;
  localparam int  ERRORS_SHOWN   = 1000;
  localparam int  ACCESSES       = 8;

  // Residency-table access bound in pclk cycles, and what a request may meet
  // at its bank: one load lost to a COMMIT or PAGE_MAP, and six operations
  // ahead of it from its arrival (one in the bank's request register, four
  // in its queue and the one that won the load), two core cycles each
  localparam int  BOUND_PCLK     = 11;
  localparam int  LOADS_LOST     = 1;
  localparam int  OPS_AHEAD      = 6;
  localparam int  QUEUE_ENTRIES  = 4;
  localparam int  OP_CYCLES      = 2;

  // Answers of other banks to the same client that a held answer may let pass
  localparam int  ANSWERS_PASSED = 7;

  // PAGE_MAPs taken before the table command starts, so that the stream is
  // running when the APB request reaches the crossbar
  localparam int  LEAD_MAPS      = 16;

  // Pages outside every stream: word 200 and 201 of bank 0
  localparam logic [11:0] READ_PAGE  = 12'hC80;
  localparam logic [11:0] WRITE_PAGE = 12'hC90;

  localparam logic [11:0] ADDR_TBL_ADDR  = 12'h080;
  localparam logic [11:0] ADDR_TBL_CMD   = 12'h084;
  localparam logic [11:0] ADDR_TBL_DATA0 = 12'h088;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================
  real          core_period;
  logic         core_clk    = 1'b0;
  logic         apb_pclk    = 1'b0;
  logic         tap_tck     = 1'b0;
  logic         core_rst_n  = 1'b0;
  logic         apb_presetn = 1'b0;

  logic         sched_valid = 1'b0;
  logic         sched_ready;
  logic [127:0] sched_data  = '0;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         adm_req_ready;
  logic         adm_rsp_valid;
  logic [8:0]   adm_rsp_seq;
  logic         adm_rsp_admit;
  logic         adm_rsp_busy;
  logic         desc_valid;
  logic [127:0] desc_data;
  logic         cpl_ready;
  logic         apb_irq;
  logic         tap_tdo;
  logic         tap_tdo_en;
  logic [15:0]  scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  always #20.0 tap_tck = ~tap_tck;

  // The TAP stays in reset, so that no BIST run can start
  dholak_kvc u_dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .sched_valid   (sched_valid),
    .sched_ready   (sched_ready),
    .sched_data    (sched_data),
    .adm_req_valid (1'b0),
    .adm_req_ready (adm_req_ready),
    .adm_req_seq   (9'd0),
    .adm_rsp_valid (adm_rsp_valid),
    .adm_rsp_seq   (adm_rsp_seq),
    .adm_rsp_admit (adm_rsp_admit),
    .adm_rsp_busy  (adm_rsp_busy),
    .desc_valid    (desc_valid),
    .desc_ready    (1'b0),
    .desc_data     (desc_data),
    .cpl_valid     (1'b0),
    .cpl_ready     (cpl_ready),
    .cpl_data      (32'd0),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .tap_tck       (tap_tck),
    .tap_trst_n    (1'b0),
    .tap_tms       (1'b1),
    .tap_tdi       (1'b0),
    .tap_tdo       (tap_tdo),
    .tap_tdo_en    (tap_tdo_en),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Crossbar probes
  // ==========================================================================
  logic       apb_valid;
  logic       apb_taken;
  logic [2:0] apb_bank;
  logic       map_valid;
  logic       map_taken;
  logic [2:0] map_bank;
  logic       engine_run;
  logic       apb_answer;
  logic [XBAR_PORTS-1:0] port_grant;

  assign apb_valid  = u_dut.xreq_valid[PORT_APB];
  assign apb_taken  = u_dut.xreq_ready[PORT_APB];
  assign apb_bank   = u_dut.xreq[PORT_APB].bank;
  assign map_valid  = u_dut.xreq_valid[PORT_MAP];
  assign map_taken  = u_dut.xreq_ready[PORT_MAP];
  assign map_bank   = u_dut.xreq[PORT_MAP].bank;
  assign engine_run = u_dut.engine_run;
  assign apb_answer = u_dut.xrsp_valid[PORT_APB];

  // Loads of any client at the APB request's bank
  for (genvar port = 0; port < XBAR_PORTS; port++) begin : g_grant
    assign port_grant[port] = u_dut.xreq_valid[port] && u_dut.xreq_ready[port] && u_dut.xreq[port].bank == apb_bank;
  end

  // ==========================================================================
  // Figures of the running case
  // ==========================================================================
  int    errors;
  int    cycle;
  string case_name;
  int    bound_pclk;
  int    loads_lost_limit;
  int    ops_ahead_limit;
  int    idle_wait;

  int    request_cycle;
  int    taken_cycle;
  int    answer_cycle;
  int    entered_cycle;
  bit    request_open;
  bit    request_seen;
  int    request_bank;
  int    loads_lost;
  int    entered_ahead;
  int    last_map_taken;
  int    first_map_taken;
  int    maps_taken;
  int    maps_accepted;
  int    worst_pclk;
  int    worst_core;
  int    worst_lost;
  int    worst_entered;
  int    stream_bank;
  int    accesses;

  int    passed_limit;
  int    passed       [BANKS];
  int    worst_passed;
  int    answers_held;

  task automatic error(input string text);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("ERROR %s at %0.1f ns: %s", case_name, $realtime, text);
    end
  endtask

  // Values before the edge, so a grant is counted in the cycle it is given.
  // Operations entering the bank are counted from the request's arrival to
  // its own entry, which with the queue's four entries bounds those ahead.
  always @(posedge core_clk) begin
    cycle++;
    if (apb_valid && !request_open && !request_seen) begin
      request_open  = 1'b1;
      request_seen  = 1'b1;
      request_cycle = cycle;
      request_bank  = int'(apb_bank);
    end
    if (request_open && !apb_taken && (port_grant & ~(XBAR_PORTS'(1) << PORT_APB)) != '0) begin
      loads_lost++;
    end
    if (request_seen && entered_cycle < 0 && u_dut.breq_valid[request_bank] && u_dut.breq_ready[request_bank]) begin
      if (u_dut.breq[request_bank].port == 3'(PORT_APB)) begin
        entered_cycle = cycle;
      end else begin
        entered_ahead++;
      end
    end
    if (request_seen && taken_cycle >= 0 && answer_cycle < 0 && apb_answer) begin
      answer_cycle = cycle;
    end
    if (map_taken && (stream_bank < 0 || map_bank == 3'(stream_bank))) begin
      if (first_map_taken < 0) begin
        first_map_taken = cycle;
      end
      last_map_taken = cycle;
      maps_taken++;
    end
    if (apb_valid && apb_taken) begin
      request_open = 1'b0;
      taken_cycle  = cycle;
    end
    if (sched_valid && sched_ready) begin
      maps_accepted++;
    end
  end

  // Round robin of answers: while a bank's answer waits, count the answers
  // of other banks that its client takes
  always @(posedge core_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (u_dut.brsp_valid[b] && !u_dut.brsp_ready[b]) begin
        for (int other = 0; other < BANKS; other++) begin
          if (other != b && u_dut.brsp_valid[other] && u_dut.brsp_ready[other] &&
              u_dut.brsp[other].port == u_dut.brsp[b].port) begin
            passed[b]++;
          end
        end
      end
      if (u_dut.brsp_valid[b] && u_dut.brsp_ready[b]) begin
        if (passed[b] > 0) begin
          answers_held++;
        end
        if (passed[b] > worst_passed) begin
          worst_passed = passed[b];
        end
        if (passed[b] > passed_limit) begin
          error($sformatf("derived wait: answer of bank %0d to port %0d passed over by %0d answers of other banks, at most %0d",
                          b, u_dut.brsp[b].port, passed[b], passed_limit));
        end
        passed[b] = 0;
      end
    end
  end

  function automatic void clear_figures(input string name);
    case_name       = name;
    clear_access();
    last_map_taken  = -1;
    first_map_taken = -1;
    maps_taken      = 0;
    maps_accepted   = 0;
  endfunction

  // ==========================================================================
  // Schedule link
  // ==========================================================================
  function automatic logic [127:0] page_map(input logic [11:0] page, input logic [1:0] tier,
                                            input logic dirty, input logic [15:0] frame);
    logic [127:0] command;
    command          = '0;
    command[127:124] = OPC_PAGE_MAP;
    command[11:0]    = page;
    command[17:16]   = tier;
    command[18]      = dirty;
    command[47:32]   = frame;
    return command;
  endfunction

  function automatic logic [31:0] entry_of(input logic [1:0] tier, input logic dirty,
                                           input logic [15:0] frame);
    return {frame, 12'd0, dirty, 1'b0, tier};
  endfunction

  task automatic send(input logic [127:0] command);
    sched_valid <= 1'b1;
    sched_data  <= command;
    do begin
      @(posedge core_clk);
    end while (!sched_ready);
    sched_valid <= 1'b0;
    sched_data  <= '0;
  endtask

  // PAGE_MAPs of one bank, words 0 to 127 in turn, offered at most at
  // maps_per / cycles_per a cycle. A full link holds back later offers.
  // Banks 0 to 6 twice each, then bank 7, so that bank 7's answers meet
  // those of every other bank at the same client
  function automatic int spread_bank(input int n);
    return (n % 15 == 14) ? 7 : (n % 15) / 2;
  endfunction

  task automatic map_stream(input int count, input int bank, input int maps_per, input int cycles_per);
    logic [11:0] page;
    int          start;
    start = cycle;
    for (int n = 0; n < count; n++) begin
      while (cycle < start + (n * cycles_per) / maps_per) begin
        @(posedge core_clk);
      end
      page = {8'((n / 2) % STREAM_WORDS), 3'(bank >= 0 ? bank : spread_bank(n)), 1'(n % 2)};
      send(page_map(page, TIER_HBM, 1'b0, 16'(n)));
    end
  endtask

  // Every PAGE_MAP answered and nothing left in the crossbar or banks
  task automatic drain();
    int waited = 0;
    while (waited < DRAIN_LIMIT && (u_dut.u_intake.map_count != 4'd0 || map_valid ||
           u_dut.u_intake.current_valid || u_dut.u_intake.main_valid || u_dut.breq_valid != '0)) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited == DRAIN_LIMIT) begin
      error("PAGE_MAPs still unanswered after the stream");
    end
    repeat (8) @(posedge core_clk);
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================
  // Access phase cycles: rising pclk edges after the setup phase up to the
  // one that samples pready.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int cycles);
    @(posedge apb_pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= wdata;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    cycles = 0;
    do begin
      @(posedge apb_pclk);
      cycles++;
    end while (!apb_pready && cycles < ACCESS_LIMIT);
    rdata = apb_prdata;
    if (!apb_pready) begin
      error($sformatf("APB access to h%03h not ended after %0d pclk cycles", address, cycles));
    end else if (apb_pslverr) begin
      error($sformatf("APB access to h%03h ended with pslverr", address));
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    int          cycles;
    apb_access(1'b1, address, wdata, unused, cycles);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    int cycles;
    apb_access(1'b0, address, '0, rdata, cycles);
  endtask

  // Table command, measured. TBL_ADDR is written ahead of it.
  task automatic table_command(input bit write, output int cycles);
    logic [31:0] unused;
    string       kind;
    kind = write ? "write" : "read";
    apb_access(1'b1, ADDR_TBL_CMD, write ? 32'd2 : 32'd1, unused, cycles);
    if (cycles > worst_pclk) begin
      worst_pclk = cycles;
    end
    if (cycles > bound_pclk) begin
      error($sformatf("residency-table %s ended %0d pclk cycles after the setup phase, bound %0d",
                      kind, cycles, bound_pclk));
    end
  endtask

  // ==========================================================================
  // Derived wait of one access
  // ==========================================================================
  function automatic void clear_access();
    request_cycle = -1;
    taken_cycle   = -1;
    answer_cycle  = -1;
    entered_cycle = -1;
    request_open  = 1'b0;
    request_seen  = 1'b0;
    request_bank  = 0;
    loads_lost    = 0;
    entered_ahead = 0;
  endfunction

  task automatic judge_access(output int wait_core);
    int wait_limit;
    wait_core = 0;
    if (request_cycle < 0 || taken_cycle < 0 || entered_cycle < 0 || answer_cycle < 0) begin
      error($sformatf("residency request not followed through the crossbar (arrival %0d, load %0d, bank %0d, answer %0d)",
                      request_cycle, taken_cycle, entered_cycle, answer_cycle));
      return;
    end
    wait_core = answer_cycle - request_cycle;
    if (loads_lost > loads_lost_limit) begin
      error($sformatf("derived wait: loads lost by the APB request at bank %0d: %0d, at most %0d", request_bank,
                      loads_lost, loads_lost_limit));
    end
    if (entered_ahead > ops_ahead_limit - QUEUE_ENTRIES) begin
      error($sformatf("derived wait: %0d operations entered bank %0d ahead of the APB request, at most %0d",
                      entered_ahead, request_bank, ops_ahead_limit - QUEUE_ENTRIES));
    end
    wait_limit = idle_wait + OP_CYCLES * ops_ahead_limit;
    if (idle_wait >= 0 && wait_core > wait_limit) begin
      error($sformatf("derived wait: APB request answered %0d core cycles after its arrival, at most %0d (%0d alone and %0d operations ahead)",
                      wait_core, wait_limit, idle_wait, ops_ahead_limit));
    end
    if (wait_core > worst_core) begin
      worst_core = wait_core;
    end
    if (loads_lost > worst_lost) begin
      worst_lost = loads_lost;
    end
    if (entered_ahead > worst_entered) begin
      worst_entered = entered_ahead;
    end
    accesses++;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  logic [31:0] read_entry;

  // Residency accesses of bank 0 while count PAGE_MAPs are sent to bank at
  // the given rate, spread over the stream. With busy the stream is faster
  // than the bank, so each access must be answered while the stream still
  // runs, within the derived wait.
  task automatic stream_case(input string name, input int count, input int bank, input int maps_per,
                             input int cycles_per, input bit write, input int tries, input bit busy);
    int          cycles;
    int          wait_core;
    int          case_core;
    int          case_lost;
    int          case_entered;
    int          case_pclk;
    int          answers [$];
    logic [11:0] page;
    logic [31:0] expected;
    logic [31:0] seen;
    string       kind;

    kind     = write ? "write" : "read";
    page     = write ? WRITE_PAGE : READ_PAGE;
    expected = write ? entry_of(TIER_HOST, 1'b1, 16'(count)) : read_entry;
    apb_write(ADDR_TBL_ADDR, {20'd0, page});
    if (write) begin
      apb_write(ADDR_TBL_DATA0, expected);
    end

    clear_figures(name);
    stream_bank  = bank;
    case_core    = 0;
    case_lost    = 0;
    case_entered = 0;
    case_pclk    = 0;
    fork
      map_stream(count, bank, maps_per, cycles_per);
      for (int n = 0; n < tries; n++) begin
        if (count > 0) begin
          wait (maps_accepted >= LEAD_MAPS + (n * (count - 2 * LEAD_MAPS)) / tries);
        end
        clear_access();
        table_command(write, cycles);
        repeat (2) @(posedge core_clk);
        judge_access(wait_core);
        if (name == "idle" && (idle_wait < 0 || wait_core < idle_wait)) begin
          idle_wait = wait_core;
        end
        answers.push_back(answer_cycle);
        case_core    = (wait_core > case_core) ? wait_core : case_core;
        case_lost    = (loads_lost > case_lost) ? loads_lost : case_lost;
        case_entered = (entered_ahead > case_entered) ? entered_ahead : case_entered;
        case_pclk    = (cycles > case_pclk) ? cycles : case_pclk;
      end
    join
    drain();

    if (busy) begin
      foreach (answers[n]) begin
        if (!(answers[n] < last_map_taken)) begin
          error($sformatf("derived wait: access %0d answered in cycle %0d, after the stream's last PAGE_MAP in cycle %0d",
                          n, answers[n], last_map_taken));
        end
      end
    end

    if (maps_taken != count) begin
      error($sformatf("%0d PAGE_MAPs sent and %0d taken at bank %0d", count, maps_taken, bank));
    end

    apb_write(ADDR_TBL_CMD, 32'd1);
    apb_read(ADDR_TBL_DATA0, seen);
    if (seen !== expected) begin
      error($sformatf("page h%03h reads h%08h, expected h%08h", page, seen, expected));
    end

    $display("WAIT %-14s %-6s %-6s %-6s %-6s %-6s %-6s %-6s %-6s %s", name, $sformatf("%0d", count),
             bank >= 0 ? $sformatf("%0d", bank) : "all", $sformatf("%0d/%0d", maps_per, cycles_per), $sformatf("%0d", tries),
             $sformatf("%0d", case_core), $sformatf("%0d", case_lost), $sformatf("%0d", case_entered),
             $sformatf("%0d", case_pclk), kind);
    if (maps_taken > 1) begin
      $display("RATE %-14s %0d PAGE_MAPs taken at %s in %0d cycles, %0.3f a cycle", name, maps_taken,
               bank >= 0 ? $sformatf("bank %0d", bank) : "all banks", last_map_taken - first_map_taken + 1,
               real'(maps_taken - 1) / real'(last_map_taken - first_map_taken));
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    int run_cycles;

    errors        = 0;
    cycle         = 0;
    worst_pclk    = 0;
    worst_core    = 0;
    worst_lost    = 0;
    worst_entered = 0;
    accesses      = 0;
    idle_wait     = -1;
    clear_figures("reset");
    clear_access();
    if (!$value$plusargs("bound_pclk=%d", bound_pclk)) begin
      bound_pclk = BOUND_PCLK;
    end
    if (!$value$plusargs("loads_lost=%d", loads_lost_limit)) begin
      loads_lost_limit = LOADS_LOST;
    end
    if (!$value$plusargs("ops_ahead=%d", ops_ahead_limit)) begin
      ops_ahead_limit = OPS_AHEAD;
    end
    if (!$value$plusargs("answers_passed=%d", passed_limit)) begin
      passed_limit = ANSWERS_PASSED;
    end
    worst_passed = 0;
    answers_held = 0;
    foreach (passed[b]) begin
      passed[b] = 0;
    end
    $display("core period %0.3f ns, apb_pclk %0.1f ns, bound %0d pclk cycles, %0d load lost, %0d operations ahead",
             core_period, PCLK_PERIOD, bound_pclk, loads_lost_limit, ops_ahead_limit);

    #(RESET_NS);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(posedge apb_pclk);
    apb_presetn <= 1'b1;
    wait (engine_run);
    repeat (8) @(posedge apb_pclk);

    // Entry read by every read case, outside every stream
    read_entry = entry_of(TIER_HBM, 1'b1, 16'hBEEF);
    clear_figures("setup");
    send(page_map(READ_PAGE, TIER_HBM, 1'b1, 16'hBEEF));
    drain();

    $display("WAIT %-14s %-6s %-6s %-6s %-6s %-6s %-6s %-6s %-6s %s", "case", "maps", "bank", "rate", "tries",
             "core", "lost", "ahead", "pclk", "access");
    run_cycles = cycle;
    stream_case("idle",         0,    0, 1, 1, 1'b0, 4,        1'b0);
    stream_case("other_bank",   1024, 1, 1, 1, 1'b0, ACCESSES, 1'b0);
    stream_case("stream_64",    64,   0, 1, 1, 1'b0, 1,        1'b1);
    stream_case("stream_256",   256,  0, 1, 1, 1'b0, 4,        1'b1);
    stream_case("stream_1024",  1024, 0, 1, 1, 1'b0, ACCESSES, 1'b1);
    stream_case("stream_4096",  4096, 0, 1, 1, 1'b0, ACCESSES, 1'b1);
    stream_case("stream_write", 1024, 0, 1, 1, 1'b1, ACCESSES, 1'b1);
    stream_case("rate_2_3",     1024, 0, 2, 3, 1'b0, ACCESSES, 1'b1);
    stream_case("rate_1_2",     1024, 0, 1, 2, 1'b0, ACCESSES, 1'b0);
    stream_case("rate_1_3",     1024, 0, 1, 3, 1'b0, ACCESSES, 1'b0);
    stream_case("all_banks",    4096, -1, 1, 1, 1'b0, ACCESSES, 1'b0);

    $display("CHECKED %0d residency accesses in %0d core cycles, worst wait %0d core cycles (alone %0d), %0d loads lost, %0d operations entered ahead, %0d pclk cycles",
             accesses, cycle - run_cycles, worst_core, idle_wait, worst_lost, worst_entered, worst_pclk);
    $display("CHECKED %0d answers held while other banks answered their client, at most %0d passed over",
             answers_held, worst_passed);
    if (errors == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL");
      $fatal(1, "residency access bench failed with %0d errors", errors);
    end
  end

endmodule
