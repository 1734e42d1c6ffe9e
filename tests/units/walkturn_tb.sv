// ============================================================================
// walkturn_tb.sv: crossbar arbitration and waits at one bank
// ============================================================================
`timescale 1ns/1ps

module walkturn_tb;
  import kvc_pkg::*;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================
  localparam int STREAM_BANK  = 3;
  localparam int DRAIN_LIMIT  = 4000;
  localparam int RESET_NS     = 32;
  localparam int ERRORS_SHOWN = 20;
  localparam int TAGS         = 16;
  localparam int REST_MIN     = 20;
  localparam int REST_MAX     = 300;

  // A lane is granted within 10 loads of its bank that go to PAGE_MAPs or to
  // lanes, at most 4 of them to other lanes and 5 to PAGE_MAPs, and every
  // COMMIT or APB load in its wait adds one. A COMMIT loses at most one load,
  // to an APB turn, and an APB request at most one load. A PAGE_MAP loses at
  // most one load to a lane, the one of a walk turn.
  localparam int WALK_LOADS   = 10;
  localparam int OTHER_LANES  = 4;
  localparam int MAP_LOADS    = 5;
  localparam int COMMIT_LOST  = 1;
  localparam int APB_LOST     = 1;
  localparam int MAP_LANES    = 1;

  // A lane's wait in core cycles is at most two for each load of its bound,
  // plus one for the operation in progress when it arrives
  localparam int PROGRESS     = 1;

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
  // Traffic patterns
  // ==========================================================================
  // Gaps are core cycles from a grant to the port's next offer, and a gap of
  // zero keeps the port's valid high. With burst_max set, a port offers 1 to
  // burst_max requests back to back between gaps. A lane rests for REST_MIN
  // to REST_MAX cycles after a grant with the chance given in percent. A
  // negative maximum gap turns a port off.
  typedef struct {
    int gap_min;
    int gap_max;
    int burst_max;
    int rest;
  } pattern_t;

  typedef struct {
    string    name;
    pattern_t lane;
    int       away;
    pattern_t map;
    pattern_t apb;
    pattern_t commit;
    bit       reset_midway;
    int       cycles;
    bit       named_only;
  } case_t;

  function automatic pattern_t pattern(input int gap_min, input int gap_max, input int burst_max = 0,
                                       input int rest = 0);
    pattern_t made;
    made.gap_min   = gap_min;
    made.gap_max   = gap_max;
    made.burst_max = burst_max;
    made.rest      = rest;
    return made;
  endfunction

  function automatic pattern_t off();
    return pattern(0, -1);
  endfunction

  case_t    cases[$];
  case_t    now;
  bit       traffic;
  pattern_t port_pattern [XBAR_PORTS];
  int       burst_left   [XBAR_PORTS];

  // ==========================================================================
  // Limits of the run
  // ==========================================================================
  int    walk_loads_limit;
  int    other_lanes_limit;
  int    map_loads_limit;
  int    commit_lost_limit;
  int    apb_lost_limit;
  int    map_lanes_limit;
  int    progress_cycles;
  int    load_cycles;
  int    stream_gap;
  bit    arbitration_on;
  string only_case;

  // ==========================================================================
  // Figures
  // ==========================================================================
  int    errors;
  int    cycle;
  int    resets;
  int    turn_checks;
  int    loads_checked;

  bit    offering    [XBAR_PORTS];
  int    gap_left    [XBAR_PORTS];
  bit    [TAGS-1:0]  outstanding [XBAR_PORTS];
  int    next_tag    [XBAR_PORTS];

  // Open waits, one per port
  bit    wait_open   [XBAR_PORTS];
  int    wait_start  [XBAR_PORTS];
  int    wait_bank   [XBAR_PORTS];
  int    wait_loads  [XBAR_PORTS];
  int    wait_lost   [XBAR_PORTS];
  int    wait_lanes  [XBAR_PORTS];
  int    wait_maps   [XBAR_PORTS];
  int    wait_extra  [XBAR_PORTS];

  bit    map_ahead   [BANKS];

  // Per case, then over the run
  int    case_walks;
  int    case_loads   [LANES];
  int    case_cycles  [LANES];
  int    case_own;
  int    case_lanes;
  int    case_maps;
  int    case_apbs;
  int    case_apb_lost;
  int    case_commits;
  int    case_commit_lost;
  int    case_map_grants;
  int    case_map_lanes;
  int    worst_loads  [LANES];
  int    worst_cycles [LANES];
  int    worst_own    [LANES];
  int    worst_lanes;
  int    worst_maps;
  int    worst_apb_lost;
  int    worst_commit_lost;
  int    worst_commit_cycles;
  int    worst_map_lanes;
  int    worst_beyond;
  int    walks;
  int    apbs;
  int    commits;
  int    map_grants;

  // Errors are shown up to a count for each check
  int    check_errors [string];

  task automatic error(input string check, input string text);
    errors++;
    if (!check_errors.exists(check)) begin
      check_errors[check] = 0;
    end
    check_errors[check]++;
    if (check_errors[check] <= ERRORS_SHOWN) begin
      $display("ERROR %s at cycle %0d: %s: %s", now.name, cycle, check, text);
    end
  endtask

  function automatic void clear_case();
    case_walks       = 0;
    case_own         = 0;
    case_lanes       = 0;
    case_maps        = 0;
    case_apbs        = 0;
    case_apb_lost    = 0;
    case_commits     = 0;
    case_commit_lost = 0;
    case_map_grants  = 0;
    case_map_lanes   = 0;
    for (int l = 0; l < LANES; l++) begin
      case_loads[l]  = 0;
      case_cycles[l] = 0;
    end
  endfunction

  // ==========================================================================
  // Arbitration model
  // ==========================================================================
  // The order at a load of a bank: a pending APB turn, a COMMIT, a pending
  // walk turn, a PAGE_MAP, an APB request, then the lanes. A load that goes
  // to a lane goes to the first waiting lane after the one last served at
  // the bank, and to the lowest lane when none waits. The state is kept from
  // the grants seen, so that one wrong grant is reported once.
  logic [BANKS-1:0]            model_apb_waited;
  logic [BANKS-1:0]            model_walk_waited;
  logic [BANKS-1:0][LANES-1:0] model_waiting;
  int                          model_last [BANKS];

  function automatic void model_reset();
    model_apb_waited  = '0;
    model_walk_waited = '0;
    model_waiting     = '0;
    for (int b = 0; b < BANKS; b++) begin
      model_last[b] = -1;
    end
  endfunction

  function automatic int model_lane(input int bank, input logic [LANES-1:0] wanting);
    int lane;
    if (model_waiting[bank] != '0) begin
      for (int n = 1; n <= LANES; n++) begin
        lane = (model_last[bank] + n + LANES) % LANES;
        if (model_waiting[bank][lane]) begin
          return lane;
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (wanting[l]) begin
        return l;
      end
    end
    return -1;
  endfunction

  function automatic bit apb_turn(input int bank, input logic [XBAR_PORTS-1:0] wanting);
    return model_apb_waited[bank] && wanting[PORT_APB];
  endfunction

  function automatic bit walk_turn(input int bank, input logic [XBAR_PORTS-1:0] wanting);
    return model_walk_waited[bank] && !apb_turn(bank, wanting) && !wanting[PORT_COMMIT];
  endfunction

  function automatic int model_pick(input int bank, input logic [XBAR_PORTS-1:0] wanting);
    int lane;
    lane = model_lane(bank, wanting[PORT_LANE0 +: LANES]);
    lane = (lane < 0) ? -1 : PORT_LANE0 + lane;
    if (apb_turn(bank, wanting)) begin
      return PORT_APB;
    end else if (wanting[PORT_COMMIT]) begin
      return PORT_COMMIT;
    end else if (walk_turn(bank, wanting)) begin
      return lane;
    end else if (wanting[PORT_MAP]) begin
      return PORT_MAP;
    end else if (wanting[PORT_APB]) begin
      return PORT_APB;
    end
    return lane;
  endfunction

  function automatic string port_name(input int port);
    if (port < 0) begin
      return "none";
    end else if (port >= PORT_LANE0 && port < PORT_LANE0 + LANES) begin
      return $sformatf("lane %0d", port - PORT_LANE0);
    end else if (port == PORT_COMMIT) begin
      return "COMMIT";
    end else if (port == PORT_MAP) begin
      return "PAGE_MAP";
    end
    return "APB";
  endfunction

  // ==========================================================================
  // Turn state after reset
  // ==========================================================================
  // The crossbar of release 2.1 has no walk turn, and that of release 2.2
  // keeps its turn in other registers, so their builds name them.
  task automatic check_turn_clear();
`ifdef XBAR_RELEASE_2_1
    if (u_xbar.apb_waited !== '0) begin
      error("reset", $sformatf("turn state not clear after reset, apb_waited h%0h", u_xbar.apb_waited));
    end
`elsif XBAR_RELEASE_2_2
    if (u_xbar.apb_waited !== '0 || u_xbar.walk_waited !== '0 || u_xbar.walk_chosen !== '0) begin
      error("reset", $sformatf("turn state not clear after reset, apb_waited h%0h, walk_waited h%0h, walk_chosen h%0h",
                      u_xbar.apb_waited, u_xbar.walk_waited, u_xbar.walk_chosen));
    end
`else
    if (u_xbar.apb_waited !== '0 || u_xbar.walk_waited !== '0 || u_xbar.lane_waiting !== '0 ||
        u_xbar.lane_last !== '0) begin
      error("reset", $sformatf("turn state not clear after reset, apb_waited h%0h, walk_waited h%0h, lane_waiting h%0h, lane_last h%0h",
                      u_xbar.apb_waited, u_xbar.walk_waited, u_xbar.lane_waiting, u_xbar.lane_last));
    end
`endif
    turn_checks++;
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
  function automatic int larger(input int first, input int second);
    return (first > second) ? first : second;
  endfunction

  task automatic judge_walk(input int lane);
    int port;
    int own;
    int waited;
    int cycle_limit;
    port        = PORT_LANE0 + lane;
    own         = wait_loads[port] - wait_extra[port];
    waited      = cycle - wait_start[port];
    cycle_limit = load_cycles * (walk_loads_limit + wait_extra[port]) + progress_cycles;
    case_walks++;
    walks++;
    case_loads[lane]   = larger(case_loads[lane], wait_loads[port]);
    case_cycles[lane]  = larger(case_cycles[lane], waited);
    case_own           = larger(case_own, own);
    case_lanes         = larger(case_lanes, wait_lanes[port]);
    case_maps          = larger(case_maps, wait_maps[port]);
    worst_loads[lane]  = larger(worst_loads[lane], wait_loads[port]);
    worst_cycles[lane] = larger(worst_cycles[lane], waited);
    worst_own[lane]    = larger(worst_own[lane], own);
    worst_lanes        = larger(worst_lanes, wait_lanes[port]);
    worst_maps         = larger(worst_maps, wait_maps[port]);
    worst_beyond       = larger(worst_beyond, waited - 2 * wait_loads[port]);
    if (own > walk_loads_limit) begin
      error("walk bound", $sformatf("lane %0d waited %0d loads of bank %0d (%0d core cycles), %0d of them COMMIT or APB loads, so %0d against %0d",
                      lane, wait_loads[port], wait_bank[port], waited, wait_extra[port], own, walk_loads_limit));
    end
    if (waited > cycle_limit) begin
      error("walk cycles", $sformatf("lane %0d waited %0d core cycles at bank %0d, at most %0d with %0d COMMIT or APB loads",
                      lane, waited, wait_bank[port], cycle_limit, wait_extra[port]));
    end
    if (wait_lanes[port] > other_lanes_limit) begin
      error("walk lanes", $sformatf("lane %0d lost %0d loads of bank %0d to other lanes, at most %0d",
                      lane, wait_lanes[port], wait_bank[port], other_lanes_limit));
    end
    if (wait_maps[port] > map_loads_limit) begin
      error("walk maps", $sformatf("lane %0d lost %0d loads of bank %0d to PAGE_MAPs, at most %0d",
                      lane, wait_maps[port], wait_bank[port], map_loads_limit));
    end
    wait_open[port] = 1'b0;
  endtask

  task automatic judge_apb();
    case_apbs++;
    apbs++;
    case_apb_lost  = larger(case_apb_lost, wait_lost[PORT_APB]);
    worst_apb_lost = larger(worst_apb_lost, wait_lost[PORT_APB]);
    if (wait_lost[PORT_APB] > apb_lost_limit) begin
      error("APB bound", $sformatf("request lost %0d loads at bank %0d, at most %0d",
                      wait_lost[PORT_APB], wait_bank[PORT_APB], apb_lost_limit));
    end
    wait_open[PORT_APB] = 1'b0;
  endtask

  task automatic judge_commit();
    case_commits++;
    commits++;
    case_commit_lost    = larger(case_commit_lost, wait_lost[PORT_COMMIT]);
    worst_commit_lost   = larger(worst_commit_lost, wait_lost[PORT_COMMIT]);
    worst_commit_cycles = larger(worst_commit_cycles, cycle - wait_start[PORT_COMMIT]);
    if (wait_lost[PORT_COMMIT] > commit_lost_limit) begin
      error("commit bound", $sformatf("COMMIT lost %0d loads at bank %0d (%0d core cycles), at most %0d",
                      wait_lost[PORT_COMMIT], wait_bank[PORT_COMMIT], cycle - wait_start[PORT_COMMIT],
                      commit_lost_limit));
    end
    wait_open[PORT_COMMIT] = 1'b0;
  endtask

  task automatic judge_map();
    case_map_grants++;
    map_grants++;
    case_map_lanes  = larger(case_map_lanes, wait_lanes[PORT_MAP]);
    worst_map_lanes = larger(worst_map_lanes, wait_lanes[PORT_MAP]);
    if (wait_lanes[PORT_MAP] > map_lanes_limit) begin
      error("map bound", $sformatf("PAGE_MAP lost %0d loads at bank %0d to lanes, at most %0d",
                      wait_lanes[PORT_MAP], wait_bank[PORT_MAP], map_lanes_limit));
    end
    wait_open[PORT_MAP] = 1'b0;
  endtask

  // ==========================================================================
  // Monitor
  // ==========================================================================
  // Values before the edge, so a grant is counted in the cycle it is given.
  // A load of a bank is a cycle in which its request register can be loaded.
  task automatic observe();
    logic [BANKS-1:0]                 load;
    logic [BANKS-1:0][XBAR_PORTS-1:0] wanting;
    logic [BANKS-1:0][XBAR_PORTS-1:0] granted;
    int                               winner [BANKS];
    int                               expected;
    int                               bank;
    logic [LANES-1:0]                 lanes_wanting;
    logic [LANES-1:0]                 lanes_granted;

    load    = ~bank_req_valid | bank_req_ready;
    wanting = '0;
    granted = '0;
    for (int b = 0; b < BANKS; b++) begin
      winner[b] = -1;
    end
    for (int p = 0; p < XBAR_PORTS; p++) begin
      if (req_ready[p] && !req_valid[p]) begin
        error("handshake", $sformatf("port %0d ready without a request", p));
      end
      if (req_valid[p]) begin
        wanting[req[p].bank][p] = 1'b1;
      end
      if (req_valid[p] && req_ready[p]) begin
        granted[req[p].bank][p] = 1'b1;
        winner[req[p].bank]     = p;
        if (!load[req[p].bank]) begin
          error("handshake", $sformatf("port %0d granted at bank %0d without a load", p, req[p].bank));
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if (!$onehot0(granted[b])) begin
        error("handshake", $sformatf("ports h%0h granted at bank %0d in one load", granted[b], b));
      end
    end

    // Order of the grant at every load
    for (int b = 0; b < BANKS; b++) begin
      if (load[b] && wanting[b] != '0) begin
        loads_checked++;
        expected = model_pick(b, wanting[b]);
        if (arbitration_on && expected != winner[b]) begin
          error("arbitration", $sformatf("load of bank %0d went to %s, the order gives %s (wanting h%0h, APB turn %0d, walk turn %0d, waiting h%0h, last %s)",
                          b, port_name(winner[b]), port_name(expected), wanting[b], model_apb_waited[b],
                          model_walk_waited[b], model_waiting[b],
                          port_name((model_last[b] < 0) ? -1 : PORT_LANE0 + model_last[b])));
        end
      end
    end

    // Waits open
    for (int p = 0; p < XBAR_PORTS; p++) begin
      if (req_valid[p] && !wait_open[p]) begin
        wait_open[p]  = 1'b1;
        wait_start[p] = cycle;
        wait_bank[p]  = int'(req[p].bank);
        wait_loads[p] = 0;
        wait_lost[p]  = 0;
        wait_lanes[p] = 0;
        wait_maps[p]  = 0;
        wait_extra[p] = 0;
      end
    end

    // Loads in each wait, by the port that took them
    for (int p = 0; p < XBAR_PORTS; p++) begin
      bank = wait_bank[p];
      if (wait_open[p] && load[bank]) begin
        wait_loads[p]++;
        if (winner[bank] != p) begin
          wait_lost[p]++;
          if (winner[bank] >= PORT_LANE0 && winner[bank] < PORT_LANE0 + LANES) begin
            wait_lanes[p]++;
          end else if (winner[bank] == PORT_MAP) begin
            wait_maps[p]++;
          end
        end
        if (winner[bank] == PORT_COMMIT || winner[bank] == PORT_APB) begin
          wait_extra[p]++;
        end
        if (p == PORT_COMMIT && winner[bank] != p && !(winner[bank] == PORT_APB && model_apb_waited[bank])) begin
          error("commit bound", $sformatf("COMMIT lost a load at bank %0d to %s, which is not an APB turn",
                          bank, port_name(winner[bank])));
        end
      end
    end

    // A walk that lost a load to a PAGE_MAP goes ahead of the next PAGE_MAP
    for (int b = 0; b < BANKS; b++) begin
      lanes_wanting = wanting[b][PORT_LANE0 +: LANES];
      lanes_granted = granted[b][PORT_LANE0 +: LANES];
      if (granted[b][PORT_MAP] && map_ahead[b]) begin
        error("order", $sformatf("PAGE_MAP taken at bank %0d ahead of a walk that lost a load to the previous one", b));
      end
      if (lanes_granted != '0) begin
        map_ahead[b] = 1'b0;
      end else if (granted[b][PORT_MAP] && lanes_wanting != '0) begin
        map_ahead[b] = 1'b1;
      end
    end

    // Model state after the edge
    for (int b = 0; b < BANKS; b++) begin
      lanes_wanting = wanting[b][PORT_LANE0 +: LANES];
      lanes_granted = granted[b][PORT_LANE0 +: LANES];
      if (load[b] && walk_turn(b, wanting[b]) && lanes_granted != '0) begin
        model_walk_waited[b] = 1'b0;
      end else if (load[b] && granted[b][PORT_MAP] && lanes_wanting != '0) begin
        model_walk_waited[b] = 1'b1;
      end
      if (load[b] && wanting[b][PORT_APB]) begin
        model_apb_waited[b] = !granted[b][PORT_APB];
      end
      model_waiting[b] = lanes_wanting & ~lanes_granted;
      if (winner[b] >= PORT_LANE0 && winner[b] < PORT_LANE0 + LANES) begin
        model_last[b] = winner[b] - PORT_LANE0;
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
    if (req_valid[PORT_COMMIT] && req_ready[PORT_COMMIT]) begin
      judge_commit();
    end
    if (req_valid[PORT_MAP] && req_ready[PORT_MAP]) begin
      judge_map();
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
    pattern_t shape;
    shape = port_pattern[port];
    if (port < LANES && shape.rest > 0 && $urandom_range(99, 0) < shape.rest) begin
      return $urandom_range(REST_MAX, REST_MIN);
    end
    if (shape.burst_max > 0) begin
      if (burst_left[port] > 0) begin
        burst_left[port]--;
        return 0;
      end
      burst_left[port] = $urandom_range(shape.burst_max - 1, 0);
    end
    return $urandom_range(shape.gap_max, shape.gap_min);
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
      if ($urandom_range(99, 0) < now.away) begin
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

  // Everything in flight is lost in a reset
  function automatic void clear_flight();
    for (int p = 0; p < XBAR_PORTS; p++) begin
      offering[p]    = 1'b0;
      gap_left[p]    = 0;
      burst_left[p]  = 0;
      outstanding[p] = '0;
      next_tag[p]    = 0;
      wait_open[p]   = 1'b0;
    end
    for (int b = 0; b < BANKS; b++) begin
      map_ahead[b] = 1'b0;
    end
    model_reset();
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
        end else if (traffic && port_pattern[p].gap_max >= 0) begin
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
  function automatic void add_case(input string name, input pattern_t lane, input int away, input pattern_t map,
                                   input pattern_t apb, input pattern_t commit, input bit reset_midway,
                                   input int cycles, input bit named_only = 1'b0);
    case_t made;
    made.name         = name;
    made.lane         = lane;
    made.away         = away;
    made.map          = map;
    made.apb          = apb;
    made.commit       = commit;
    made.reset_midway = reset_midway;
    made.cycles       = cycles;
    made.named_only   = named_only;
    cases.push_back(made);
  endfunction

  // Streams without pauses first, then pauses of 1 to 8 loads after bursts
  // of 1 to 6 PAGE_MAPs, a pause of k loads lasting 2k-1 or 2k cycles, then
  // random pauses, lanes that rest, and COMMITs and APB requests beside.
  function automatic void list_cases();
    //       name            lanes                   away map                  apb             commit               reset  cycles
    add_case("e1_stream",    pattern(8, 11),         0,   pattern(0, 0),       off(),          off(),               1'b0,  12000);
    add_case("quick",        pattern(0, 2),          0,   pattern(0, 0),       off(),          off(),               1'b0,  8000);
    add_case("random",       pattern(0, 16),         25,  pattern(0, 0),       off(),          off(),               1'b0,  8000);
    for (int k = 1; k <= 8; k++) begin
      add_case($sformatf("pause_%0d", k),
                             pattern(0, 11),         0,   pattern(2 * k - 1, 2 * k, 6),
                                                                               off(),          off(),               1'b0,  6000);
    end
    add_case("random_pause", pattern(0, 11),         10,  pattern(0, 24, 8),   off(),          off(),               1'b0,  8000);
    add_case("coming_going", pattern(0, 11, 0, 20),  10,  pattern(0, 16, 8),   pattern(0, 30), pattern(0, 40),      1'b0,  12000);
    add_case("mixed",        pattern(0, 4),          10,  pattern(0, 0),       pattern(0, 20), pattern(0, 12),      1'b0,  10000);
    add_case("mixed_slow",   pattern(6, 12),         0,   pattern(0, 0),       pattern(0, 6),  pattern(0, 40),      1'b0,  10000);
    add_case("apb_turns",    pattern(0, 6),          0,   pattern(0, 4, 4),    pattern(0, 2),  off(),               1'b0,  8000);
    add_case("commit_runs",  pattern(0, 8),          0,   pattern(0, 0),       pattern(0, 10), pattern(20, 200, 32),1'b0,  10000);
    add_case("mixed_pause",  pattern(0, 11, 0, 10),  10,  pattern(1, 12, 6),   pattern(0, 12), pattern(0, 16, 8),   1'b0,  10000);
    add_case("reset_mid",    pattern(0, 4),          10,  pattern(0, 0),       pattern(0, 20), pattern(0, 12),      1'b1,  10000);

    // Lanes that read other banks back to back, so that answers to one lane
    // meet at the crossbar and hold the stream bank's answers back. Its
    // loads then come further apart than two cycles, so this case runs only
    // when named.
    add_case("answer_stall", pattern(0, 0),          90,  pattern(0, 0),       off(),          off(),               1'b0,  20000,
             1'b1);
  endfunction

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

  function automatic string fraction(input int top, input int bottom);
    return $sformatf("%0d/%0d", top, bottom);
  endfunction

  task automatic run_case(input case_t run);
    string figures;
    @(negedge clk);
    now = run;
    clear_case();

    // A stream without pauses takes the gaps of the run, where given
    if (stream_gap > 0 && now.map.gap_max == 0) begin
      now.map = pattern(0, stream_gap);
    end
    for (int l = 0; l < LANES; l++) begin
      port_pattern[PORT_LANE0 + l] = now.lane;
    end
    port_pattern[PORT_MAP]    = now.map;
    port_pattern[PORT_APB]    = now.apb;
    port_pattern[PORT_COMMIT] = now.commit;
    traffic                   = 1'b1;
    if (now.reset_midway) begin
      repeat (now.cycles / 2 + $urandom_range(99, 0)) @(negedge clk);
      reset_block();
      repeat (now.cycles / 2) @(negedge clk);
    end else begin
      repeat (now.cycles) @(negedge clk);
    end
    drain();
    figures = "";
    for (int l = 0; l < LANES; l++) begin
      figures = {figures, $sformatf(" %-7s", fraction(case_loads[l], case_cycles[l]))};
    end
    $display("WAIT %-12s %-6d%s %-4d %-5d %-4d %-10s %-10s %-10s", now.name, case_walks, figures, case_own,
             case_lanes, case_maps, fraction(case_apb_lost, case_apbs), fraction(case_commit_lost, case_commits),
             fraction(case_map_lanes, case_map_grants));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    string figures;
    string order_note;
    int    selected;

    errors              = 0;
    cycle               = 0;
    resets              = 0;
    turn_checks         = 0;
    loads_checked       = 0;
    traffic             = 1'b0;
    worst_lanes         = 0;
    worst_maps          = 0;
    worst_apb_lost      = 0;
    worst_commit_lost   = 0;
    worst_commit_cycles = 0;
    worst_map_lanes     = 0;
    worst_beyond        = 0;
    walks               = 0;
    apbs                = 0;
    commits             = 0;
    map_grants          = 0;
    now.name            = "reset";
    for (int p = 0; p < XBAR_PORTS; p++) begin
      port_pattern[p] = off();
    end
    for (int l = 0; l < LANES; l++) begin
      worst_loads[l]  = 0;
      worst_cycles[l] = 0;
      worst_own[l]    = 0;
    end
    clear_flight();
    clear_case();
    if (!$value$plusargs("walk_loads=%d", walk_loads_limit)) begin
      walk_loads_limit = WALK_LOADS;
    end
    if (!$value$plusargs("other_lanes=%d", other_lanes_limit)) begin
      other_lanes_limit = OTHER_LANES;
    end
    if (!$value$plusargs("map_loads=%d", map_loads_limit)) begin
      map_loads_limit = MAP_LOADS;
    end
    if (!$value$plusargs("commit_lost=%d", commit_lost_limit)) begin
      commit_lost_limit = COMMIT_LOST;
    end
    if (!$value$plusargs("apb_lost=%d", apb_lost_limit)) begin
      apb_lost_limit = APB_LOST;
    end
    if (!$value$plusargs("map_lanes=%d", map_lanes_limit)) begin
      map_lanes_limit = MAP_LANES;
    end
    if (!$value$plusargs("progress=%d", progress_cycles)) begin
      progress_cycles = PROGRESS;
    end
    if (!$value$plusargs("load_cycles=%d", load_cycles)) begin
      load_cycles = 2;
    end
    if (!$value$plusargs("arbitration=%d", arbitration_on)) begin
      arbitration_on = 1'b1;
    end
    if (!$value$plusargs("case=%s", only_case)) begin
      only_case = "";
    end

    // Up to this many cycles from a PAGE_MAP's grant to the next in place of
    // a stream that never pauses
    if (!$value$plusargs("map_gap=%d", stream_gap)) begin
      stream_gap = 0;
    end

    // Reset of the specified length first, from whatever state the flops have
    reset_cycles = int'($ceil(real'(RESET_NS) / clock_period()));
    order_note = arbitration_on ? "" : ", order of grants not checked";
    $display("core period %0.3f ns, reset %0d cycles, stream at bank %0d, stream gaps of up to %0d cycles%s",
             clock_period(), reset_cycles, STREAM_BANK, stream_gap, order_note);
    $display("limits: walk %0d loads (other lanes %0d, PAGE_MAPs %0d) in 2 core cycles a load and %0d more, COMMIT %0d lost, APB %0d lost, PAGE_MAP %0d lost to lanes",
             walk_loads_limit, other_lanes_limit, map_loads_limit, progress_cycles, commit_lost_limit, apb_lost_limit, map_lanes_limit);
    repeat (reset_cycles) @(negedge clk);
    rst = 1'b0;
    resets++;
    check_turn_clear();

    $display("WAIT %-12s %-6s %-7s %-7s %-7s %-7s %-7s %-4s %-5s %-4s %-10s %-10s %-10s", "case", "walks", "lane0",
             "lane1", "lane2", "lane3", "lane4", "own", "lanes", "maps", "APB", "COMMIT", "PAGE_MAP");
    list_cases();
    selected = 0;
    foreach (cases[n]) begin
      if ((only_case == "" && !cases[n].named_only) || only_case == cases[n].name) begin
        run_case(cases[n]);
        selected++;
      end
    end
    if (selected == 0) begin
      error("case", $sformatf("no case named %s", only_case));
    end

    figures = "";
    for (int l = 0; l < LANES; l++) begin
      figures = {figures, $sformatf(" lane%0d %0d/%0d", l, worst_loads[l], worst_cycles[l])};
    end
    $display("WORST walk wait in loads/core cycles:%s", figures);
    figures = "";
    for (int l = 0; l < LANES; l++) begin
      figures = {figures, $sformatf(" lane%0d %0d", l, worst_own[l])};
    end
    $display("WORST walk wait in loads less COMMIT and APB loads:%s (limit %0d)", figures, walk_loads_limit);
    $display("WORST walk wait in core cycles beyond two for each of its loads %0d, limit 2 x (%0d + COMMIT and APB loads) + %0d",
             worst_beyond, walk_loads_limit, progress_cycles);
    $display("WORST walk loads lost to other lanes %0d (limit %0d), to PAGE_MAPs %0d (limit %0d)",
             worst_lanes, other_lanes_limit, worst_maps, map_loads_limit);
    $display("WORST COMMIT loads lost %0d (limit %0d) in %0d core cycles, APB loads lost %0d (limit %0d), PAGE_MAP loads lost to lanes %0d (limit %0d)",
             worst_commit_lost, commit_lost_limit, worst_commit_cycles, worst_apb_lost, apb_lost_limit,
             worst_map_lanes, map_lanes_limit);
    $display("CHECKED %0d walk, %0d APB, %0d COMMIT and %0d PAGE_MAP requests, %0d loads in %0d core cycles, %0d resets, turn state read after %0d",
             walks, apbs, commits, map_grants, loads_checked, cycle, resets, turn_checks);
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
