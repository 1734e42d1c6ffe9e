// ============================================================================
// walkturn_tb.sv: walk and APB waits at a bank under PAGE_MAP streams
// ============================================================================
`timescale 1ns/1ps

module walkturn_tb;
  import kvc_pkg::*;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================
  localparam int STREAM_BANK  = 3;
  localparam int CASE_CYCLES  = 20000;
  localparam int DRAIN_LIMIT  = 4000;
  localparam int RESET_NS     = 32;
  localparam int ERRORS_SHOWN = 20;
  localparam int TAGS         = 16;

  // A walk is granted within 11 loads of its bank while walks and PAGE_MAPs
  // contend there, and each COMMIT or APB load in its wait adds one. An APB
  // request loses at most one load.
  localparam int WALK_LOADS   = 11;
  localparam int APB_LOST     = 1;

  // ==========================================================================
  // Clock, reset and the crossbar with its banks
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   reset_cycles;

  function automatic real clock_period();
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 1.0;
    end
    return period;
  endfunction

  initial begin
    real half;
    half = clock_period() / 2.0;
    forever #(half) clk = ~clk;
  end

  logic      [XBAR_PORTS-1:0] req_valid;
  logic      [XBAR_PORTS-1:0] req_ready;
  bank_req_t [XBAR_PORTS-1:0] req;
  logic      [XBAR_PORTS-1:0] rsp_valid;
  bank_rsp_t [XBAR_PORTS-1:0] rsp;
  logic      [BANKS-1:0]      bank_req_valid;
  logic      [BANKS-1:0]      bank_req_ready;
  bank_req_t [BANKS-1:0]      bank_req;
  logic      [BANKS-1:0]      bank_rsp_valid;
  logic      [BANKS-1:0]      bank_rsp_ready;
  bank_rsp_t [BANKS-1:0]      bank_rsp;
  logic      [BANKS-1:0]      test_fail;

  kvc_xbar u_xbar (
    .clk            (clk),
    .rst            (rst),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req            (req),
    .rsp_valid      (rsp_valid),
    .rsp            (rsp),
    .bank_req_valid (bank_req_valid),
    .bank_req_ready (bank_req_ready),
    .bank_req       (bank_req),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp_ready (bank_rsp_ready),
    .bank_rsp       (bank_rsp)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    kvc_resbank u_resbank (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (1'b0),
      .mem_test  ('0),
      .test_fail (test_fail[b]),
      .req_valid (bank_req_valid[b]),
      .req_ready (bank_req_ready[b]),
      .req       (bank_req[b]),
      .rsp_valid (bank_rsp_valid[b]),
      .rsp_ready (bank_rsp_ready[b]),
      .rsp       (bank_rsp[b])
    );
  end

  // ==========================================================================
  // Case settings
  // ==========================================================================
  // Gaps are core cycles from a grant to the port's next offer; a gap of
  // zero keeps the port's valid high. A negative maximum turns a port off.
  string case_name;
  bit    traffic;
  int    lane_gap_min;
  int    lane_gap_max;
  int    lane_away;
  int    map_gap_max;
  int    apb_gap_max;
  int    commit_gap_max;
  int    walk_loads_limit;
  int    apb_lost_limit;
  int    stream_gap;

  // ==========================================================================
  // Figures
  // ==========================================================================
  int    errors;
  int    cycle;
  int    resets;
  int    turn_checks;

  bit    offering    [XBAR_PORTS];
  int    gap_left    [XBAR_PORTS];
  bit    [TAGS-1:0]  outstanding [XBAR_PORTS];
  int    next_tag    [XBAR_PORTS];

  bit    walk_open   [LANES];
  int    walk_start  [LANES];
  int    walk_bank   [LANES];
  int    walk_loads  [LANES];
  int    walk_extra  [LANES];

  bit    apb_open;
  int    apb_bank;
  int    apb_lost;

  bit    map_ahead   [BANKS];

  int    case_walks;
  int    case_loads  [LANES];
  int    case_cycles [LANES];
  int    case_apbs;
  int    case_apb_lost;
  int    case_commits;
  int    case_maps;
  int    worst_loads  [LANES];
  int    worst_cycles [LANES];
  int    worst_own    [LANES];
  int    worst_apb_lost;
  int    walks;
  int    apbs;

  // Errors are shown up to a count for each check
  int    check_errors [string];

  task automatic error(input string check, input string text);
    errors++;
    if (!check_errors.exists(check)) begin
      check_errors[check] = 0;
    end
    check_errors[check]++;
    if (check_errors[check] <= ERRORS_SHOWN) begin
      $display("ERROR %s at cycle %0d: %s: %s", case_name, cycle, check, text);
    end
  endtask

  function automatic void clear_case(input string name);
    case_name     = name;
    case_walks    = 0;
    case_apbs     = 0;
    case_apb_lost = 0;
    case_commits  = 0;
    case_maps     = 0;
    for (int l = 0; l < LANES; l++) begin
      case_loads[l]  = 0;
      case_cycles[l] = 0;
    end
  endfunction

  // Everything in flight is lost in a reset
  function automatic void clear_flight();
    for (int p = 0; p < XBAR_PORTS; p++) begin
      offering[p]    = 1'b0;
      gap_left[p]    = 0;
      outstanding[p] = '0;
      next_tag[p]    = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      walk_open[l] = 1'b0;
    end
    for (int b = 0; b < BANKS; b++) begin
      map_ahead[b] = 1'b0;
    end
    apb_open = 1'b0;
  endfunction

  // ==========================================================================
  // Turn state after reset
  // ==========================================================================
  // The crossbar of release 2.1 has no turn state, so its build leaves this
  // read out.
  task automatic check_turn_clear();
`ifdef WALK_TURN_STATE
    if (u_xbar.walk_waited !== '0 || u_xbar.walk_chosen !== '0) begin
      error("reset", $sformatf("turn state not clear after reset, walk_waited h%0h, walk_chosen h%0h",
                      u_xbar.walk_waited, u_xbar.walk_chosen));
    end
    turn_checks++;
`endif
  endtask

  task automatic reset_block();
    @(negedge clk);
    rst = 1'b1;
    repeat (reset_cycles) @(negedge clk);
    rst = 1'b0;
    resets++;
    check_turn_clear();
  endtask

  // ==========================================================================
  // Judging
  // ==========================================================================
  task automatic judge_walk(input int lane);
    int limit;
    int waited;
    limit  = walk_loads_limit + walk_extra[lane];
    waited = cycle - walk_start[lane];
    case_walks++;
    walks++;
    if (walk_loads[lane] > case_loads[lane]) begin
      case_loads[lane] = walk_loads[lane];
    end
    if (waited > case_cycles[lane]) begin
      case_cycles[lane] = waited;
    end
    if (walk_loads[lane] > worst_loads[lane]) begin
      worst_loads[lane] = walk_loads[lane];
    end
    if (waited > worst_cycles[lane]) begin
      worst_cycles[lane] = waited;
    end
    if (walk_loads[lane] - walk_extra[lane] > worst_own[lane]) begin
      worst_own[lane] = walk_loads[lane] - walk_extra[lane];
    end
    if (walk_loads[lane] > limit) begin
      error("walk bound", $sformatf("lane %0d waited %0d loads of bank %0d (%0d core cycles), at most %0d with %0d COMMIT or APB loads",
                      lane, walk_loads[lane], walk_bank[lane], waited, limit, walk_extra[lane]));
    end
    walk_open[lane] = 1'b0;
  endtask

  task automatic judge_apb();
    case_apbs++;
    apbs++;
    if (apb_lost > case_apb_lost) begin
      case_apb_lost = apb_lost;
    end
    if (apb_lost > worst_apb_lost) begin
      worst_apb_lost = apb_lost;
    end
    if (apb_lost > apb_lost_limit) begin
      error("APB bound", $sformatf("request lost %0d loads at bank %0d, at most %0d", apb_lost, apb_bank, apb_lost_limit));
    end
    apb_open = 1'b0;
  endtask

  // ==========================================================================
  // Monitor
  // ==========================================================================
  // Values before the edge, so a grant is counted in the cycle it is given.
  // A load of a bank is a cycle in which its request register can be loaded.
  task automatic observe();
    logic [BANKS-1:0]                 load;
    logic [BANKS-1:0][XBAR_PORTS-1:0] granted;
    logic [BANKS-1:0]                 walk_wanted;
    logic [BANKS-1:0]                 walk_granted;
    int                               bank;

    load         = ~bank_req_valid | bank_req_ready;
    granted      = '0;
    walk_wanted  = '0;
    walk_granted = '0;
    for (int p = 0; p < XBAR_PORTS; p++) begin
      if (req_ready[p] && !req_valid[p]) begin
        error("handshake", $sformatf("port %0d ready without a request", p));
      end
      if (req_valid[p] && req_ready[p]) begin
        granted[req[p].bank][p] = 1'b1;
        if (!load[req[p].bank]) begin
          error("handshake", $sformatf("port %0d granted at bank %0d without a load", p, req[p].bank));
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (req_valid[PORT_LANE0 + l]) begin
        walk_wanted[req[PORT_LANE0 + l].bank] = 1'b1;
      end
      if (req_valid[PORT_LANE0 + l] && req_ready[PORT_LANE0 + l]) begin
        walk_granted[req[PORT_LANE0 + l].bank] = 1'b1;
      end
    end

    // Waits open
    for (int l = 0; l < LANES; l++) begin
      if (req_valid[PORT_LANE0 + l] && !walk_open[l]) begin
        walk_open[l]  = 1'b1;
        walk_start[l] = cycle;
        walk_bank[l]  = int'(req[PORT_LANE0 + l].bank);
        walk_loads[l] = 0;
        walk_extra[l] = 0;
      end
    end
    if (req_valid[PORT_APB] && !apb_open) begin
      apb_open = 1'b1;
      apb_bank = int'(req[PORT_APB].bank);
      apb_lost = 0;
    end

    // Loads in each wait
    for (int l = 0; l < LANES; l++) begin
      bank = walk_bank[l];
      if (walk_open[l] && load[bank]) begin
        walk_loads[l]++;
        if (granted[bank][PORT_COMMIT] || granted[bank][PORT_APB]) begin
          walk_extra[l]++;
        end
      end
    end
    if (apb_open && load[apb_bank] && !req_ready[PORT_APB]) begin
      apb_lost++;
    end

    // A walk that lost a load to a PAGE_MAP goes ahead of the next PAGE_MAP
    for (int b = 0; b < BANKS; b++) begin
      if (granted[b][PORT_MAP] && map_ahead[b]) begin
        error("order", $sformatf("PAGE_MAP taken at bank %0d ahead of a walk that lost a load to the previous one", b));
      end
      if (walk_granted[b]) begin
        map_ahead[b] = 1'b0;
      end else if (granted[b][PORT_MAP] && walk_wanted[b]) begin
        map_ahead[b] = 1'b1;
      end
    end

    // Waits closed
    for (int l = 0; l < LANES; l++) begin
      if (req_valid[PORT_LANE0 + l] && req_ready[PORT_LANE0 + l]) begin
        judge_walk(l);
      end
    end
    if (req_valid[PORT_APB] && req_ready[PORT_APB]) begin
      judge_apb();
    end
    if (granted[STREAM_BANK][PORT_MAP]) begin
      case_maps++;
    end
    if (granted[STREAM_BANK][PORT_COMMIT]) begin
      case_commits++;
    end

    // Answers, one for every request but a COMMIT
    for (int p = 0; p < XBAR_PORTS; p++) begin
      if (rsp_valid[p]) begin
        if (p == PORT_COMMIT || rsp[p].port != 3'(p) || !outstanding[p][rsp[p].tag]) begin
          error("answer", $sformatf("answer to port %0d with port %0d tag %0d, not outstanding", p, rsp[p].port, rsp[p].tag));
        end
        outstanding[p][rsp[p].tag] = 1'b0;
      end
    end
    for (int p = 0; p < XBAR_PORTS; p++) begin
      if (req_valid[p] && req_ready[p] && p != PORT_COMMIT) begin
        outstanding[p][req[p].tag] = 1'b1;
      end
    end
  endtask

  // ==========================================================================
  // Clients
  // ==========================================================================
  function automatic int next_gap(input int port);
    if (port < LANES) begin
      return $urandom_range(lane_gap_max, lane_gap_min);
    end else if (port == PORT_MAP) begin
      return $urandom_range(map_gap_max, 0);
    end else if (port == PORT_APB) begin
      return $urandom_range(apb_gap_max, 0);
    end
    return $urandom_range(commit_gap_max, 0);
  endfunction

  function automatic bit port_on(input int port);
    if (port < LANES) begin
      return 1'b1;
    end else if (port == PORT_MAP) begin
      return map_gap_max >= 0;
    end else if (port == PORT_APB) begin
      return apb_gap_max >= 0;
    end
    return commit_gap_max >= 0;
  endfunction

  // Lowest free tag from the port's next one, or -1. APB keeps one request
  // outstanding at a time, as the slave does.
  function automatic int free_tag(input int port);
    int tag;
    if (port == PORT_APB && outstanding[port] != '0) begin
      return -1;
    end
    for (int n = 0; n < TAGS; n++) begin
      tag = (next_tag[port] + n) % TAGS;
      if (!outstanding[port][tag]) begin
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic bank_req_t request_of(input int port, input int tag);
    bank_req_t request;
    int        bank;
    request      = '0;
    request.port = 3'(port);
    request.tag  = 4'(tag);
    request.word = 8'($urandom_range(255, 0));
    bank         = STREAM_BANK;
    if (port < LANES) begin
      if ($urandom_range(99, 0) < lane_away) begin
        bank = (STREAM_BANK + 1 + $urandom_range(BANKS - 2, 0)) % BANKS;
      end
      request.op   = BANK_WALK_RESUME;
      request.mask = 2'b11;
      request.step = 12'(cycle);
    end else if (port == PORT_MAP) begin
      request.op    = BANK_MAP;
      request.mask  = 2'($urandom_range(3, 1));
      request.entry = {16'(cycle), 12'd0, 1'b0, 1'b0, TIER_HBM};
    end else if (port == PORT_APB) begin
      request.op    = $urandom_range(1, 0) ? BANK_WRITE : BANK_READ;
      request.mask  = $urandom_range(1, 0) ? 2'b01 : 2'b10;
      request.entry = {16'(cycle), 12'd0, 1'b1, 1'b0, TIER_HOST};
    end else begin
      request.op    = BANK_COMMIT;
      request.mask  = 2'($urandom_range(3, 1));
      request.tier  = TIER_SRAM;
      request.frame = 16'(cycle);
    end
    request.bank = 3'(bank);
    return request;
  endfunction

  // A client holds its request until it is taken
  task automatic drive();
    int tag;
    for (int p = 0; p < XBAR_PORTS; p++) begin
      if (req_valid[p] && req_ready[p]) begin
        req_valid[p] <= 1'b0;
        offering[p]  = 1'b0;
        gap_left[p]  = next_gap(p);
      end
      if (!offering[p]) begin
        if (gap_left[p] > 0) begin
          gap_left[p]--;
        end else if (traffic && port_on(p)) begin
          tag = free_tag(p);
          if (tag >= 0) begin
            req[p]       <= request_of(p, tag);
            req_valid[p] <= 1'b1;
            offering[p]  = 1'b1;
            next_tag[p]  = (tag + 1) % TAGS;
          end
        end
      end
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      req_valid <= '0;
      req       <= '0;
      clear_flight();
    end else begin
      observe();
      drive();
    end
  end

  // ==========================================================================
  // Cases
  // ==========================================================================
  function automatic bit settled();
    if (req_valid != '0) begin
      return 1'b0;
    end
    for (int p = 0; p < XBAR_PORTS; p++) begin
      if (outstanding[p] != '0) begin
        return 1'b0;
      end
    end
    return bank_req_valid == '0;
  endfunction

  task automatic drain();
    int waited;
    @(negedge clk);
    traffic = 1'b0;
    waited  = 0;
    while (waited < DRAIN_LIMIT && !settled()) begin
      @(negedge clk);
      waited++;
    end
    if (!settled()) begin
      error("drain", $sformatf("requests or answers still open %0d cycles after the traffic stopped", DRAIN_LIMIT));
    end
    repeat (8) @(negedge clk);
  endtask

  task automatic run_case(input string name, input int gap_min, input int gap_max, input int away,
                          input int map_gap, input int apb_gap, input int commit_gap, input bit reset_midway);
    string figures;
    @(negedge clk);
    clear_case(name);
    lane_gap_min   = gap_min;
    lane_gap_max   = gap_max;
    lane_away      = away;
    map_gap_max    = (map_gap == 0) ? stream_gap : map_gap;
    apb_gap_max    = apb_gap;
    commit_gap_max = commit_gap;
    traffic        = 1'b1;
    if (reset_midway) begin
      repeat (CASE_CYCLES / 2 + $urandom_range(99, 0)) @(negedge clk);
      reset_block();
      repeat (CASE_CYCLES / 2) @(negedge clk);
    end else begin
      repeat (CASE_CYCLES) @(negedge clk);
    end
    drain();
    figures = "";
    for (int l = 0; l < LANES; l++) begin
      figures = {figures, $sformatf(" %-11s", $sformatf("%0d/%0d", case_loads[l], case_cycles[l]))};
    end
    $display("WAIT %-12s %-6s%s %-6s %-4s %-6s %-6s", name, $sformatf("%0d", case_walks), figures,
             $sformatf("%0d", case_apbs), $sformatf("%0d", case_apb_lost), $sformatf("%0d", case_commits),
             $sformatf("%0d", case_maps));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    string figures;

    errors         = 0;
    cycle          = 0;
    resets         = 0;
    turn_checks    = 0;
    traffic        = 1'b0;
    lane_gap_min   = 0;
    lane_gap_max   = 0;
    lane_away      = 0;
    map_gap_max    = -1;
    apb_gap_max    = -1;
    commit_gap_max = -1;
    worst_apb_lost = 0;
    walks          = 0;
    apbs           = 0;
    for (int l = 0; l < LANES; l++) begin
      worst_loads[l]  = 0;
      worst_cycles[l] = 0;
      worst_own[l]    = 0;
    end
    clear_flight();
    clear_case("reset");
    if (!$value$plusargs("walk_loads=%d", walk_loads_limit)) begin
      walk_loads_limit = WALK_LOADS;
    end
    if (!$value$plusargs("apb_lost=%d", apb_lost_limit)) begin
      apb_lost_limit = APB_LOST;
    end

    // Up to this many cycles from a PAGE_MAP's grant to the next in place of
    // a stream that is never idle
    if (!$value$plusargs("map_gap=%d", stream_gap)) begin
      stream_gap = 0;
    end

    // Reset of the specified length first, from whatever state the flops have
    reset_cycles = int'($ceil(real'(RESET_NS) / clock_period()));
    $display("core period %0.3f ns, reset %0d cycles, stream at bank %0d with gaps of up to %0d cycles, walk bound %0d loads, APB loss bound %0d",
             clock_period(), reset_cycles, STREAM_BANK, stream_gap, walk_loads_limit, apb_lost_limit);
    repeat (reset_cycles) @(negedge clk);
    rst = 1'b0;
    resets++;
    check_turn_clear();

    $display("WAIT %-12s %-6s %-11s %-11s %-11s %-11s %-11s %-6s %-4s %-6s %-6s", "case", "walks", "lane0", "lane1", "lane2",
             "lane3", "lane4", "apb", "lost", "commit", "map");
    //       name          lane gaps  away  map  apb  commit  reset
    run_case("e1_stream",  8,  11,    0,    0,   -1,  -1,     1'b0);
    run_case("quick",      0,  2,     0,    0,   -1,  -1,     1'b0);
    run_case("random",     0,  16,    25,   0,   -1,  -1,     1'b0);
    run_case("mixed",      0,  4,     10,   0,   20,  12,     1'b0);
    run_case("mixed_slow", 6,  12,    0,    0,   6,   40,     1'b0);
    run_case("reset_mid",  0,  4,     10,   0,   20,  12,     1'b1);

    figures = "";
    for (int l = 0; l < LANES; l++) begin
      figures = {figures, $sformatf(" lane%0d %0d/%0d", l, worst_loads[l], worst_cycles[l])};
    end
    $display("WORST walk wait in loads/core cycles:%s, APB loads lost %0d", figures, worst_apb_lost);
    figures = "";
    for (int l = 0; l < LANES; l++) begin
      figures = {figures, $sformatf(" lane%0d %0d", l, worst_own[l])};
    end
    $display("WORST walk wait in loads less COMMIT and APB loads:%s", figures);
    $display("CHECKED %0d walk requests and %0d APB requests in %0d core cycles, %0d resets, turn state read after %0d",
             walks, apbs, cycle, resets, turn_checks);
    foreach (check_errors[check]) begin
      $display("ERRORS %0d of the %s check", check_errors[check], check);
    end
    if (errors == 0) begin
      $display("walkturn_tb: PASS");
      $finish;
    end else begin
      $display("walkturn_tb: FAIL");
      $fatal(1, "walk turn bench failed with %0d errors", errors);
    end
  end

endmodule
