// ============================================================================
// seqtab_tb.sv: sequence table unit bench and count-down rates
// ============================================================================

module seqtab_tb;
  import kvc_pkg::*;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================
  localparam int STREAM_COUNTDOWNS = 2400;
  localparam int WARMUP_COUNTDOWNS = 400;
  localparam int DRAIN_CYCLES      = 32;
  localparam int STALL_CYCLES      = 20000;
  localparam int RUN_CYCLES        = 400000;
  localparam int STATE_LIMIT       = 4096;
  localparam int ERRORS_SHOWN      = 20;
  localparam int RETRY_CYCLES      = 32;
  localparam int WALK_SLOTS        = LANES;
  localparam int RANDOM_WALKS      = 4;
  localparam int CONTROL_BOUND     = 25;
  localparam int OFFER_BOUND       = 141;
  localparam int SLOT_COUNT        = 7;
  localparam int CONTROL_PERCENT   = 10;

  // Edges from offer to answer with no stall and nothing ahead
  localparam int ANSWER_EDGES      = 2;

  // A count-down must have left the table once this many later count-downs
  // have been taken. The four count-down tracks show far fewer, and the bound
  // keeps the orders that the model holds open to a few dozen.
  localparam int SETTLED_ACCEPTS   = 64;

  // Walker lanes at their highest rate, for the worst control wait. From
  // its walk-start answer a lane needs setup, four WALKs, the 5-edge round
  // trip of the last and its walk-end register before the table sees the
  // walk end, and its marked pages must have passed the insert port, which
  // takes one page a cycle for all lanes. Marked pages not yet counted down
  // are held to the 64 migrations that can be outstanding. The lane offers
  // its next walk start at least 2 edges after the table takes its walk
  // end, and up to 7 later, one edge later each walk.
  localparam int LANE_WALK_EDGES   = 10;
  localparam int LANE_START_EDGES  = 2;
  localparam int START_PHASES      = 8;
  localparam int LANE_SEQS         = 8;
  localparam int MIGRATIONS        = 64;
  localparam int PHASES_SHOWN      = 8;

  // Owners of a walk start
  localparam int OWNER_SETUP       = 0;
  localparam int OWNER_CONTROL     = 14;
  localparam int OWNER_BACKGROUND  = 15;

  // ==========================================================================
  // Types
  // ==========================================================================
  typedef enum logic [2:0] {
    OP_WALK_START = 3'd0,
    OP_WALK_END   = 3'd1,
    OP_READ       = 3'd2,
    OP_WRITE      = 3'd3,
    OP_DEFINE     = 3'd4
  } op_kind_t;

  typedef struct packed {
    op_kind_t    kind;
    logic        offload;
    logic [1:0]  tier;
    logic [15:0] deadline;
    logic [2:0]  lane;
    logic [12:0] count;
    logic [11:0] base;
    logic [12:0] length;
    seq_entry_t  data;
  } control_op_t;

  // Outputs of one control operation, or as seen for one sequence in a cycle
  typedef struct packed {
    logic        set;
    logic        clear;
    logic        walk_answer;
    logic        walk_wait;
    logic [2:0]  walk_lane;
    logic        table_answer;
    logic        done;
    seq_entry_t  entry;
  } control_out_t;

  // One order of the operations that the outputs seen so far allow
  typedef struct packed {
    seq_entry_t  entry;
    logic        ready;
    logic [15:0] cd_index;
    logic [15:0] op_index;
  } state_t;

  typedef struct packed {
    logic [8:0]  seq;
    logic [3:0]  owner;
    logic        overtakes;
    logic        follows;
    control_op_t op;
  } request_t;

  typedef struct packed {
    logic [31:0] cycle;
    logic [8:0]  seq;
    logic        error;
  } due_t;

  typedef enum int {
    WALK_IDLE,
    WALK_STARTING,
    WALK_RETRY,
    WALK_MARKING,
    WALK_ENDING,
    WALK_DEFINING
  } walk_phase_t;

  typedef enum int {
    SOURCE_NONE,
    SOURCE_PLAN,
    SOURCE_DYNAMIC
  } source_t;

  // ==========================================================================
  // Unit under test
  // ==========================================================================
  logic                     clk;
  logic                     rst;
  logic                     run;
  logic                     scan_en;
  mem_test_t                mem_test;
  logic [SEQ_MEMS-1:0]      test_fail;

  logic                     wst_valid;
  logic                     wst_ready;
  logic [2:0]               wst_lane;
  walk_cmd_t                wst_cmd;
  logic                     wst_rsp_valid;
  logic [2:0]               wst_rsp_lane;
  logic                     wst_rsp_wait;
  seq_entry_t               wst_rsp_entry;

  logic                     wend_valid;
  logic                     wend_ready;
  logic [8:0]               wend_seq;
  logic [12:0]              wend_count;

  logic                     def_valid;
  logic                     def_ready;
  logic [8:0]               def_seq;
  logic [11:0]              def_base;
  logic [12:0]              def_length;
  logic                     def_done;

  logic                     cd_valid;
  logic                     cd_ready;
  logic [8:0]               cd_seq;
  logic                     cd_error;

  logic                     tbl_req_valid;
  logic                     tbl_req_ready;
  logic                     tbl_req_write;
  logic [8:0]               tbl_req_seq;
  seq_entry_t               tbl_req_data;
  logic                     tbl_rsp_valid;
  seq_entry_t               tbl_rsp_data;

  logic [1:0]               rdy_set_valid;
  logic [1:0][8:0]          rdy_set_seq;
  logic [1:0]               rdy_clr_valid;
  logic [1:0][8:0]          rdy_clr_seq;

  logic [SEQ_CD_TRACK-1:0]      cd_track_valid;
  logic [SEQ_CD_TRACK-1:0][8:0] cd_track_seq;

  kvc_seqtab u_seqtab (
    .clk            (clk),
    .rst            (rst),
    .run            (run),
    .scan_en        (scan_en),
    .mem_test       (mem_test),
    .test_fail      (test_fail),
    .wst_valid      (wst_valid),
    .wst_ready      (wst_ready),
    .wst_lane       (wst_lane),
    .wst_cmd        (wst_cmd),
    .wst_rsp_valid  (wst_rsp_valid),
    .wst_rsp_lane   (wst_rsp_lane),
    .wst_rsp_wait   (wst_rsp_wait),
    .wst_rsp_entry  (wst_rsp_entry),
    .wend_valid     (wend_valid),
    .wend_ready     (wend_ready),
    .wend_seq       (wend_seq),
    .wend_count     (wend_count),
    .def_valid      (def_valid),
    .def_ready      (def_ready),
    .def_seq        (def_seq),
    .def_base       (def_base),
    .def_length     (def_length),
    .def_done       (def_done),
    .cd_valid       (cd_valid),
    .cd_ready       (cd_ready),
    .cd_seq         (cd_seq),
    .cd_error       (cd_error),
    .tbl_req_valid  (tbl_req_valid),
    .tbl_req_ready  (tbl_req_ready),
    .tbl_req_write  (tbl_req_write),
    .tbl_req_seq    (tbl_req_seq),
    .tbl_req_data   (tbl_req_data),
    .tbl_rsp_valid  (tbl_rsp_valid),
    .tbl_rsp_data   (tbl_rsp_data),
    .rdy_set_valid  (rdy_set_valid),
    .rdy_set_seq    (rdy_set_seq),
    .rdy_clr_valid  (rdy_clr_valid),
    .rdy_clr_seq    (rdy_clr_seq),
    .cd_track_valid (cd_track_valid),
    .cd_track_seq   (cd_track_seq)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // ==========================================================================
  // Run state and reports
  // ==========================================================================
  int unsigned cycle;
  int unsigned errors;
  bit          stalled;
  string       inject;
  string       only_case;
  bit          inject_model_countdown;
  logic [63:0] random_state;

  int unsigned checked_sets;
  int unsigned checked_clears;
  int unsigned checked_walk_answers;
  int unsigned checked_table_answers;
  int unsigned checked_defines;
  int unsigned checked_waits;
  int unsigned checked_end_sets;
  int unsigned most_orders;

  // Control waits, in the control lane's order of priority
  typedef enum int {
    WAIT_END,
    WAIT_START,
    WAIT_TABLE,
    WAIT_KINDS
  } wait_kind_t;

  bit          from_offer;
  int          wait_bound;
  int unsigned end_since;
  int unsigned table_since;
  int unsigned lane_since [LANES];
  int unsigned table_open_since[$];
  int unsigned end_first;
  int unsigned table_first;
  int unsigned lane_first [LANES];
  int unsigned table_open_first[$];
  bit          end_open;
  int          end_open_seq;
  int unsigned end_open_since;
  int unsigned end_open_first;
  int          case_worst [WAIT_KINDS];
  int          case_answers [WAIT_KINDS];
  bit          answered_now [WAIT_KINDS];

  function automatic void report(string message);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // xorshift64, so that a seed gives the same streams in every simulator
  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'(random_state[47:16] % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================
  // Each sequence keeps the count-downs and control operations taken but not
  // yet known to be done, and every order of them that the outputs seen so
  // far allow. Count-downs stay in order among themselves, and so do control
  // operations. How the two interleave is found from the outputs.
  state_t      states     [SEQS][$];
  logic        cd_errors  [SEQS][$];
  int unsigned cd_serials [SEQS][$];
  control_op_t ops        [SEQS][$];
  bit          lost       [SEQS];
  bit          open_seqs  [int];
  int unsigned cd_accepts;

  function automatic logic ready_rule(seq_entry_t entry);
    return entry.state == SEQ_RESUMING && entry.pending == 13'd0 && !entry.error && !entry.walking;
  endfunction

  function automatic logic silent(control_out_t out);
    return !out.set && !out.clear && !out.walk_answer && !out.table_answer && !out.done;
  endfunction

  // A buffer slot of n count-downs of one sequence executes at once. The
  // pending count drops by n and the ready rule is evaluated on the result
  // only, so a slot that takes the count past 0 sets nothing.
  function automatic state_t count_down(int seq, state_t from, int n, output logic set, output logic clear);
    state_t to;
    logic   error;
    to    = from;
    error = 1'b0;
    set   = 1'b0;
    clear = 1'b0;
    for (int k = int'(from.cd_index); k < int'(from.cd_index) + n; k++) begin
      error = error | cd_errors[seq][k];
      if (inject_model_countdown) begin
        to.entry.pending = to.entry.pending - 13'd2;
      end else begin
        to.entry.pending = to.entry.pending - 13'd1;
      end
    end
    to.cd_index = from.cd_index + 16'(n);
    if (error) begin
      to.entry.error = 1'b1;
      to.ready       = 1'b0;
      clear          = 1'b1;
    end else if (ready_rule(to.entry)) begin
      to.ready = 1'b1;
      set      = 1'b1;
    end
    return to;
  endfunction

  function automatic state_t control(state_t from, control_op_t op, output control_out_t out,
                                     output logic executed);
    state_t to;
    logic   walk_wait;
    to       = from;
    out      = '0;
    executed = 1'b1;
    case (op.kind)
      OP_WALK_END: begin
        to.entry.pending = from.entry.pending + op.count;
        to.entry.walking = 1'b0;
        if (ready_rule(to.entry)) begin
          to.ready = 1'b1;
          out.set  = 1'b1;
        end
      end
      OP_WALK_START: begin
        walk_wait = from.entry.pending != 13'd0 &&
                    (op.offload ? from.entry.state == SEQ_RESUMING : from.entry.state == SEQ_OFFLOADING);
        out.walk_answer = 1'b1;
        out.walk_wait   = walk_wait;
        out.walk_lane   = op.lane;
        if (!walk_wait) begin
          to.entry.state    = op.offload ? SEQ_OFFLOADING : SEQ_RESUMING;
          to.entry.deadline = op.deadline;
          to.entry.walking  = 1'b1;
          to.entry.error    = op.offload && from.entry.error;
          to.ready          = 1'b0;
          out.clear         = 1'b1;
        end
        out.entry = to.entry;
      end
      OP_READ: begin
        out.table_answer = 1'b1;
        out.entry        = from.entry;
      end
      OP_WRITE: begin
        to.entry         = op.data;
        to.entry.zero    = '0;
        out.table_answer = 1'b1;
        out.entry        = to.entry;
      end
      default: begin
        if (from.entry.pending == 13'd0 && !from.entry.walking) begin
          to.entry        = '0;
          to.entry.base   = op.base;
          to.entry.length = op.length;
          to.ready        = 1'b0;
          out.clear       = 1'b1;
          out.done        = 1'b1;
        end else begin
          executed = 1'b0;
        end
      end
    endcase
    if (executed) begin
      to.op_index = from.op_index + 16'd1;
    end
    return to;
  endfunction

  // A wait answer leaves the entry unchanged, and its entry field is not compared
  function automatic logic same_out(control_out_t expected, control_out_t seen);
    if (expected.set != seen.set || expected.clear != seen.clear || expected.done != seen.done ||
        expected.walk_answer != seen.walk_answer || expected.table_answer != seen.table_answer) begin
      return 1'b0;
    end
    if (expected.walk_answer && (expected.walk_wait != seen.walk_wait || expected.walk_lane != seen.walk_lane)) begin
      return 1'b0;
    end
    if ((expected.walk_answer && !expected.walk_wait) || expected.table_answer) begin
      return expected.entry == seen.entry;
    end
    return 1'b1;
  endfunction

  function automatic string describe(int seq);
    state_t first;
    if (states[seq].size() == 0) begin
      return "no order left";
    end
    first = states[seq][0];
    return $sformatf("state %0d pending %0d error %0d walking %0d ready %0d, %0d count-downs and %0d operations open, %0d orders",
                     first.entry.state, $signed(first.entry.pending), first.entry.error, first.entry.walking,
                     first.ready, cd_errors[seq].size() - int'(first.cd_index),
                     ops[seq].size() - int'(first.op_index), states[seq].size());
  endfunction

  function automatic void lose(int seq, string message);
    report($sformatf("sequence %0d: %s (model before: %s)", seq, message, describe(seq)));
    lost[seq] = 1'b1;
    states[seq].delete();
    cd_errors[seq].delete();
    cd_serials[seq].delete();
    ops[seq].delete();
    open_seqs.delete(seq);
  endfunction

  // --------------------------------------------------------------------------
  // Orders that silent operations allow
  // --------------------------------------------------------------------------
  // A count-down that neither sets nor clears, and a walk end that does not
  // set, show nothing, so each may already be done.
  function automatic void close_states(int seq);
    state_t work[$];
    state_t closed[$];
    state_t item;
    state_t next;
    logic   set;
    logic   clear;
    logic   executed;
    bit     known;
    control_out_t out;

    work = states[seq];
    while (work.size() > 0) begin
      item  = work.pop_front();
      known = 1'b0;
      foreach (closed[i]) begin
        if (closed[i] == item) begin
          known = 1'b1;
        end
      end
      if (!known && closed.size() <= STATE_LIMIT) begin
        closed.push_back(item);
        for (int n = 1; n <= SLOT_COUNT && int'(item.cd_index) + n <= cd_errors[seq].size(); n++) begin
          next = count_down(seq, item, n, set, clear);
          if (!set && !clear) begin
            work.push_back(next);
          end
        end
        if (int'(item.op_index) < ops[seq].size()) begin
          next = control(item, ops[seq][item.op_index], out, executed);
          if (executed && silent(out)) begin
            work.push_back(next);
          end
        end
      end
    end
    if (closed.size() > STATE_LIMIT) begin
      lose(seq, $sformatf("more than %0d orders open", STATE_LIMIT));
      return;
    end
    states[seq] = closed;
    if (closed.size() > most_orders) begin
      most_orders = closed.size();
    end
  endfunction

  // Operations done in every order are dropped from the lists
  function automatic void normalize(int seq);
    int low_cd;
    int low_op;

    if (states[seq].size() == 0) begin
      return;
    end
    low_cd = int'(states[seq][0].cd_index);
    low_op = int'(states[seq][0].op_index);
    foreach (states[seq][i]) begin
      if (int'(states[seq][i].cd_index) < low_cd) begin
        low_cd = int'(states[seq][i].cd_index);
      end
      if (int'(states[seq][i].op_index) < low_op) begin
        low_op = int'(states[seq][i].op_index);
      end
    end
    repeat (low_cd) begin
      void'(cd_errors[seq].pop_front());
      void'(cd_serials[seq].pop_front());
    end
    repeat (low_op) begin
      void'(ops[seq].pop_front());
    end
    foreach (states[seq][i]) begin
      states[seq][i].cd_index = states[seq][i].cd_index - 16'(low_cd);
      states[seq][i].op_index = states[seq][i].op_index - 16'(low_op);
    end
    if (cd_errors[seq].size() == 0 && ops[seq].size() == 0) begin
      open_seqs.delete(seq);
    end else begin
      open_seqs[seq] = 1'b1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // One cycle's outputs for one sequence
  // --------------------------------------------------------------------------
  // The count-down lane executes one buffer slot of up to SLOT_COUNT
  // count-downs a cycle.
  state_t step_list[$];

  function automatic void try_countdowns(int seq, state_t from, logic want_set, logic want_clear);
    state_t item;
    logic   set;
    logic   clear;

    for (int n = 1; n <= SLOT_COUNT && int'(from.cd_index) + n <= cd_errors[seq].size(); n++) begin
      item = count_down(seq, from, n, set, clear);
      if (set == want_set && clear == want_clear) begin
        step_list.push_back(item);
      end
    end
  endfunction

  function automatic void try_control(int seq, state_t from, control_out_t seen);
    state_t       item;
    control_out_t out;
    logic         executed;

    if (int'(from.op_index) < ops[seq].size()) begin
      item = control(from, ops[seq][from.op_index], out, executed);
      if (executed && same_out(out, seen)) begin
        step_list.push_back(item);
      end
    end
  endfunction

  function automatic void step(int seq, logic cd_set, logic cd_clear, control_out_t seen);
    state_t from[$];
    state_t middle[$];
    state_t next[$];
    logic   has_cd;
    logic   has_control;
    string  what;

    has_cd      = cd_set || cd_clear;
    has_control = !silent(seen);
    from        = states[seq];
    foreach (from[i]) begin
      step_list.delete();
      if (has_cd && has_control) begin
        // Both lanes on one sequence in one cycle, in either order
        try_countdowns(seq, from[i], cd_set, cd_clear);
        middle = step_list;
        step_list.delete();
        foreach (middle[j]) begin
          try_control(seq, middle[j], seen);
        end
        foreach (step_list[j]) begin
          next.push_back(step_list[j]);
        end
        step_list.delete();
        try_control(seq, from[i], seen);
        middle = step_list;
        step_list.delete();
        foreach (middle[j]) begin
          try_countdowns(seq, middle[j], cd_set, cd_clear);
        end
      end else if (has_cd) begin
        try_countdowns(seq, from[i], cd_set, cd_clear);
      end else begin
        try_control(seq, from[i], seen);
      end
      foreach (step_list[j]) begin
        next.push_back(step_list[j]);
      end
    end
    step_list.delete();
    if (next.size() == 0) begin
      what = "";
      if (cd_set) begin
        what = {what, " a count-down set"};
      end
      if (cd_clear) begin
        what = {what, " a count-down clear"};
      end
      if (seen.set) begin
        what = {what, " a control set"};
      end
      if (seen.clear) begin
        what = {what, " a control clear"};
      end
      if (seen.walk_answer) begin
        what = {what, $sformatf(" a walk-start answer (wait %0d, pending %0d)", seen.walk_wait, $signed(seen.entry.pending))};
      end
      if (seen.table_answer) begin
        what = {what, $sformatf(" a table answer (state %0d, pending %0d, walking %0d, error %0d)", seen.entry.state,
                                $signed(seen.entry.pending), seen.entry.walking, seen.entry.error)};
      end
      if (seen.done) begin
        what = {what, " a define done"};
      end
      lose(seq, {"no order of its operations gives", what});
      return;
    end
    states[seq] = next;
    close_states(seq);
    normalize(seq);
  endfunction

  // --------------------------------------------------------------------------
  // Count-downs known to have left
  // --------------------------------------------------------------------------
  // A sequence missing from the count-down tracks has no count-down left in
  // the table, so any count-down still open must have been silent.
  function automatic logic tracked(int seq);
    for (int i = 0; i < SEQ_CD_TRACK; i++) begin
      if (cd_track_valid[i] && int'(cd_track_seq[i]) == seq) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void prune(int seq);
    int     settled;
    state_t kept[$];

    settled = 0;
    while (settled < cd_serials[seq].size() && cd_serials[seq][settled] + SETTLED_ACCEPTS < cd_accepts) begin
      settled++;
    end
    if (!tracked(seq)) begin
      settled = cd_serials[seq].size();
    end
    if (settled == 0) begin
      return;
    end
    foreach (states[seq][i]) begin
      if (int'(states[seq][i].cd_index) >= settled) begin
        kept.push_back(states[seq][i]);
      end
    end
    if (kept.size() == 0) begin
      lose(seq, tracked(seq) ? $sformatf("a count-down %0d count-downs old has not shown its set or clear", SETTLED_ACCEPTS)
                             : "a count-down left the count-down tracks without its set or clear");
      return;
    end
    states[seq] = kept;
    normalize(seq);
  endfunction

  // After a drain every operation taken must be done
  function automatic void settle_all();
    int     seqs[$];
    state_t kept[$];

    foreach (open_seqs[seq]) begin
      seqs.push_back(seq);
    end
    foreach (seqs[n]) begin
      kept.delete();
      foreach (states[seqs[n]][i]) begin
        if (int'(states[seqs[n]][i].cd_index) == cd_errors[seqs[n]].size() &&
            int'(states[seqs[n]][i].op_index) == ops[seqs[n]].size()) begin
          kept.push_back(states[seqs[n]][i]);
        end
      end
      if (kept.size() == 0) begin
        lose(seqs[n], "operations still open after the drain");
      end else begin
        states[seqs[n]] = kept;
        normalize(seqs[n]);
      end
    end
  endfunction

  function automatic void model_reset();
    state_t clean;
    clean = '0;
    for (int seq = 0; seq < SEQS; seq++) begin
      states[seq].delete();
      states[seq].push_back(clean);
      cd_errors[seq].delete();
      cd_serials[seq].delete();
      ops[seq].delete();
      lost[seq] = 1'b0;
    end
    open_seqs.delete();
    cd_accepts = 0;
  endfunction

  // ==========================================================================
  // Stimulus state
  // ==========================================================================
  request_t    start_queue[$];
  request_t    end_queue[$];
  request_t    table_queue[$];
  request_t    define_queue[$];
  request_t    start_current;
  request_t    end_current;
  request_t    table_current;
  request_t    define_current;
  bit          start_offer;
  bit          end_offer;
  bit          table_offer;
  bit          define_offer;
  bit          cd_offer;
  logic [8:0]  cd_current_seq;
  logic        cd_current_error;

  int          op_outstanding [SEQS];
  bit          end_offered    [SEQS];
  bit          touched        [SEQS];
  int          setup_count    [SEQS];
  int          lane_seq       [LANES];
  int          lane_owner     [LANES];
  int          table_fifo[$];
  bit          starts_beside_define;
  int          define_seq;
  bit          define_busy;
  int unsigned cd_sets_seen;
  seq_entry_t  last_start_entry;
  seq_entry_t  last_table_entry;

  // Count-down source and rate
  source_t     source;
  int          plan[$];
  int          plan_index;
  int          stream_accepts;
  int          stream_total;
  int unsigned warm_cycle;
  int unsigned end_cycle;
  int          phantom_at;

  // Dynamic streams
  bit          generating;
  due_t        due[$];
  int          background[$];
  int          background_given [SEQS];
  int          background_run;
  int          background_index;
  int          pool[$];
  int          scratch[$];
  bit          is_scratch     [SEQS];
  int          scratch_due    [SEQS];
  int unsigned scratch_quiet  [SEQS];
  int          offload_percent;
  int          error_percent;
  int          define_percent;
  int          follow_percent;
  int          empty_percent;
  int          read_percent;
  int          write_percent;
  int          usable_percent;
  int          latency_low;
  int          latency_high;

  walk_phase_t walk_phase     [WALK_SLOTS];
  int          walk_seq       [WALK_SLOTS];
  bit          walk_offload   [WALK_SLOTS];
  bit          walk_follow    [WALK_SLOTS];
  int          walk_pages     [WALK_SLOTS];
  int          walk_marked    [WALK_SLOTS];
  int unsigned walk_wake      [WALK_SLOTS];
  bit          walk_define    [WALK_SLOTS];

  // Worst-case lanes, count-downs in turn, and the phases of walk starts
  bit          worst_lanes;
  bit          background_turn;
  int          lane_pool      [WALK_SLOTS][LANE_SEQS];
  int          walk_turn      [WALK_SLOTS];
  int          walk_count     [WALK_SLOTS];
  bit          next_offload   [SEQS];
  int unsigned end_taken_at;
  bit          end_taken_seen;
  bit          start_first_now;
  int          ends_taken;
  int          worst_cycles;
  int          phase_counts   [PHASES_SHOWN];

  function automatic request_t new_request(op_kind_t kind, int seq, int owner = 0);
    request_t request;
    request         = '0;
    request.seq     = 9'(seq);
    request.owner   = 4'(owner);
    request.op.kind = kind;
    return request;
  endfunction

  function automatic request_t start_request(int seq, int owner, bit offload);
    request_t request;
    request             = new_request(OP_WALK_START, seq, owner);
    request.op.offload  = offload;
    request.op.tier     = offload ? 2'(random_range(1, 2)) : 2'd0;
    request.op.deadline = 16'(random_below(65536));
    return request;
  endfunction

  function automatic request_t end_request(int seq, int owner, int count);
    request_t request;
    request          = new_request(OP_WALK_END, seq, owner);
    request.op.count = 13'(count);
    return request;
  endfunction

  function automatic request_t read_request(int seq);
    return new_request(OP_READ, seq);
  endfunction

  function automatic request_t write_request(int seq, seq_entry_t data);
    request_t request;
    request         = new_request(OP_WRITE, seq);
    request.op.data = data;
    return request;
  endfunction

  function automatic request_t define_request(int seq, int owner);
    request_t request;
    request           = new_request(OP_DEFINE, seq, owner);
    request.op.base   = 12'(random_below(4096));
    request.op.length = 13'(random_range(1, 4096 - int'(request.op.base)));
    return request;
  endfunction

  // Walks on no slot, whose answers start nothing, and table reads
  function automatic void queue_start(int seq);
    start_queue.push_back(start_request(seq, OWNER_BACKGROUND, 1'b0));
  endfunction

  function automatic void queue_end(int seq, int count);
    end_queue.push_back(end_request(seq, OWNER_BACKGROUND, count));
  endfunction

  function automatic void queue_read(int seq);
    table_queue.push_back(read_request(seq));
  endfunction

  function automatic void add_due(int seq, logic error, int unsigned at);
    due_t item;
    int   position;
    item.cycle = at;
    item.seq   = 9'(seq);
    item.error = error;
    position   = due.size();
    while (position > 0 && due[position - 1].cycle > at) begin
      position--;
    end
    due.insert(position, item);
  endfunction

  // ==========================================================================
  // Stream callbacks
  // ==========================================================================
  function automatic void on_walk_answer(int seq, int owner, logic walk_wait);
    int slot;
    if (owner == OWNER_SETUP) begin
      if (walk_wait) begin
        start_queue.push_back(start_request(seq, OWNER_SETUP, 1'b0));
      end else begin
        end_queue.push_back(end_request(seq, OWNER_SETUP, setup_count[seq]));
      end
    end else if (owner == OWNER_CONTROL) begin
      if (!walk_wait) begin
        end_queue.push_back(end_request(seq, OWNER_CONTROL, 0));
      end
    end else if (owner >= 1 && owner <= WALK_SLOTS) begin
      slot = owner - 1;
      if (walk_wait) begin
        walk_phase[slot] = WALK_RETRY;
        walk_wake[slot]  = cycle + RETRY_CYCLES;
      end else if (worst_lanes) begin
        walk_phase[slot]  = WALK_MARKING;
        walk_marked[slot] = 0;
        walk_wake[slot]   = cycle + LANE_WALK_EDGES - 1;
      end else begin
        walk_phase[slot]  = WALK_MARKING;
        walk_marked[slot] = 0;
      end
    end
  endfunction

  function automatic void on_end_accepted(int owner);
    int slot;
    if (owner >= 1 && owner <= WALK_SLOTS) begin
      slot = owner - 1;
      if (worst_lanes) begin
        walk_phase[slot] = WALK_IDLE;
        walk_wake[slot]  = cycle + LANE_START_EDGES + (walk_count[slot] % START_PHASES);
        walk_count[slot]++;
      end else if (walk_define[slot]) begin
        define_queue.push_back(define_request(walk_seq[slot], owner));
        walk_phase[slot] = WALK_DEFINING;
      end else begin
        walk_phase[slot]  = WALK_IDLE;
        walk_follow[slot] = chance(follow_percent);
      end
    end
  endfunction

  function automatic void on_define_done(int owner);
    if (owner >= 1 && owner <= WALK_SLOTS) begin
      walk_phase[owner - 1]  = WALK_IDLE;
      walk_follow[owner - 1] = 1'b0;
    end
  endfunction

  function automatic void on_write_accepted(int seq, seq_entry_t data);
    if (is_scratch[seq] && data.state == SEQ_RESUMING && !data.walking && !data.error) begin
      for (int i = 0; i < int'(data.pending); i++) begin
        add_due(seq, 1'b0, cycle + 32'(random_range(10, 30)));
        scratch_due[seq]++;
      end
    end else begin
      scratch_quiet[seq] = cycle + 20;
    end
  endfunction

  function automatic void on_countdown_accepted(int seq);
    stream_accepts++;
    if (stream_accepts == WARMUP_COUNTDOWNS) begin
      warm_cycle = cycle + 1;
    end
    if (stream_accepts == stream_total) begin
      end_cycle = cycle + 1;
    end
    if (is_scratch[seq]) begin
      scratch_due[seq]--;
      scratch_quiet[seq] = cycle + 20;
    end
  endfunction

  // ==========================================================================
  // Control waits
  // ==========================================================================
  // A wait counts the edges to the answer from the first edge that sees the
  // request offered. A walk end has no answer port, so wend_ready rising
  // again marks the end of its execute cycle. A definition waits for its
  // count-downs by rule and has no bound.
  //
  // With +wait_from=offer every request is held to OFFER_BOUND from its own
  // offer. With +wait_from=ahead, the default, a request counts instead from
  // the answer of the last control operation ahead of it if that is later,
  // and is held to CONTROL_BOUND. Ahead are the request of its own kind
  // before it and those of a kind that the control lane serves first.
  function automatic int wait_of(int unsigned since);
    return int'(cycle - since) - 1;
  endfunction

  function automatic string wait_name(wait_kind_t kind);
    case (kind)
      WAIT_END:   return "walk end";
      WAIT_START: return "walk start";
      default:    return "table access";
    endcase
  endfunction

  function automatic void answered(wait_kind_t kind, int seq, int unsigned since, int unsigned first);
    int waited;
    waited = from_offer ? wait_of(first) : wait_of(since);
    case_answers[kind]++;
    answered_now[kind] = 1'b1;
    if (waited > case_worst[kind]) begin
      case_worst[kind] = waited;
    end
    if (waited > wait_bound) begin
      report($sformatf("%s of sequence %0d answered after %0d edges, bound %0d", wait_name(kind), seq, waited, wait_bound));
    end
  endfunction

  function automatic void restart(inout int unsigned since);
    if (since < cycle - 1) begin
      since = cycle - 1;
    end
  endfunction

  // Requests still open behind this cycle's answers count from them
  function automatic void restart_behind();
    wait_kind_t first;
    first = WAIT_KINDS;
    for (int kind = WAIT_KINDS - 1; kind >= 0; kind--) begin
      if (answered_now[kind]) begin
        first = wait_kind_t'(kind);
      end
      answered_now[kind] = 1'b0;
    end
    if (first <= WAIT_END) begin
      if (end_offer) begin
        restart(end_since);
      end
    end
    if (first <= WAIT_START) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_seq[lane] >= 0) begin
          restart(lane_since[lane]);
        end
      end
    end
    if (first <= WAIT_TABLE) begin
      if (table_offer) begin
        restart(table_since);
      end
      foreach (table_open_since[i]) begin
        restart(table_open_since[i]);
      end
    end
  endfunction

  // Fires once for a request still open, in the cycle its wait passes the
  // bound
  function automatic void late(wait_kind_t kind, int seq, int unsigned since);
    if (wait_of(since) == wait_bound + 1) begin
      report($sformatf("%s of sequence %0d still open after %0d edges", wait_name(kind), seq, wait_bound + 1));
    end
  endfunction

  // From the offer, every open request is checked on its own
  function automatic void check_late_offer();
    if (end_open) begin
      late(WAIT_END, end_open_seq, end_open_first);
    end
    if (end_offer) begin
      late(WAIT_END, int'(end_current.seq), end_first);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_seq[lane] >= 0) begin
        late(WAIT_START, lane_seq[lane], lane_first[lane]);
      end
    end
    foreach (table_open_first[i]) begin
      late(WAIT_TABLE, table_fifo[i], table_open_first[i]);
    end
    if (table_offer) begin
      late(WAIT_TABLE, int'(table_current.seq), table_first);
    end
  endfunction

  // From ahead, a request behind another open one is left to that one's check
  function automatic void check_late();
    int starts_open;
    int waiting_lane;
    if (!run) begin
      return;
    end
    if (from_offer) begin
      check_late_offer();
      return;
    end
    starts_open  = 0;
    waiting_lane = start_offer ? int'(start_current.op.lane) : -1;
    for (int lane = 0; lane < LANES; lane++) begin
      starts_open += (lane_seq[lane] >= 0) ? 1 : 0;
    end

    if (end_open) begin
      late(WAIT_END, end_open_seq, end_open_since);
    end else if (end_offer) begin
      late(WAIT_END, int'(end_current.seq), end_since);
    end
    if (!end_open && !end_offer) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_seq[lane] >= 0 && !(lane == waiting_lane && starts_open > 1)) begin
          late(WAIT_START, lane_seq[lane], lane_since[lane]);
        end
      end
    end
    if (!end_open && !end_offer && starts_open == 0) begin
      if (table_open_since.size() > 0) begin
        late(WAIT_TABLE, table_fifo[0], table_open_since[0]);
      end else if (table_offer) begin
        late(WAIT_TABLE, int'(table_current.seq), table_since);
      end
    end
  endfunction

  function automatic void print_waits(string name);
    string text;
    text = "";
    for (int kind = 0; kind < WAIT_KINDS; kind++) begin
      if (case_answers[kind] == 0) begin
        text = {text, "        -"};
      end else begin
        text = {text, $sformatf(" %8d", case_worst[kind])};
      end
      case_worst[kind]   = 0;
      case_answers[kind] = 0;
    end
    $display("WAIT %-34s%s   bound %0d", name, text, wait_bound);
    check_executed(name);
  endfunction

  // ==========================================================================
  // Control lane and macro ports
  // ==========================================================================
  // Kinds as the table's lookup and execute stages encode them
  localparam logic [1:0] LANE_END    = 2'd0;
  localparam logic [1:0] LANE_START  = 2'd1;
  localparam logic [1:0] LANE_TABLE  = 2'd2;
  localparam logic [1:0] LANE_DEFINE = 2'd3;

  int unsigned unexecuted [3];
  int unsigned case_executes [4];
  int unsigned checked_executes;
  int unsigned checked_reads;
  int unsigned define_yields;
  bit          monitor_fault_done;

  // Longest run of cycles in which one operation holds the lane until it goes
  bit          hold_on;
  logic [1:0]  hold_kind;
  logic [8:0]  hold_seq;
  int          hold_cycles;
  int          case_hold;

  function automatic string lane_name(logic [1:0] kind);
    case (kind)
      LANE_END:   return "walk end";
      LANE_START: return "walk start";
      LANE_TABLE: return "table access";
      default:    return "define";
    endcase
  endfunction

  function automatic bit macro_read(int j);
    case (j)
      0:       return u_seqtab.g_seqmem[0].u_sram.ce && !u_seqtab.g_seqmem[0].u_sram.we;
      1:       return u_seqtab.g_seqmem[1].u_sram.ce && !u_seqtab.g_seqmem[1].u_sram.we;
      2:       return u_seqtab.g_seqmem[2].u_sram.ce && !u_seqtab.g_seqmem[2].u_sram.we;
      default: return u_seqtab.g_seqmem[3].u_sram.ce && !u_seqtab.g_seqmem[3].u_sram.we;
    endcase
  endfunction

  // A taken request executes in exactly one cycle, and the lookup never
  // chooses the request that the execute stage holds. A define retries, so
  // only its completion is counted, at def_done. At most one miss reads the
  // macros in a cycle, and a write-back never meets a full holding register
  // whose macro is read.
  function automatic void check_lane();
    logic       look_valid;
    logic [1:0] look_kind;
    logic [8:0] look_seq;
    logic       exec_valid;
    logic [1:0] exec_kind;
    logic       waits [3];
    bit         first_fault;
    int         reads;
    int         wb_macro;
    bit         read_at [SEQ_MEMS];

    look_valid  = u_seqtab.k_valid;
    look_kind   = 2'(u_seqtab.k_kind);
    look_seq    = u_seqtab.k_seq;
    exec_valid  = u_seqtab.xk_valid;
    exec_kind   = 2'(u_seqtab.xk_kind);
    waits[0]    = u_seqtab.wend_held;
    waits[1]    = u_seqtab.wst_held;
    waits[2]    = u_seqtab.tbl_held;
    first_fault = !monitor_fault_done;

    // Execute once
    if (exec_valid && exec_kind != LANE_DEFINE) begin
      case_executes[exec_kind]++;
      checked_executes++;
      if (inject == "execute_twice" && first_fault && exec_kind == LANE_END) begin
        unexecuted[exec_kind] = 0;
        monitor_fault_done    = 1'b1;
      end
      if (unexecuted[exec_kind] == 0) begin
        report($sformatf("%s executed again, or without a request taken", lane_name(exec_kind)));
      end else begin
        unexecuted[exec_kind]--;
      end
    end

    // The lookup leaves out the execute stage
    if (inject == "lookup_in_execute" && first_fault && exec_valid) begin
      look_valid         = 1'b1;
      look_kind          = exec_kind;
      monitor_fault_done = 1'b1;
    end
    if (look_valid && exec_valid && look_kind == exec_kind) begin
      report($sformatf("the control lookup chose the %s that is in its execute cycle", lane_name(look_kind)));
    end

    // A define only when none of the three waits
    if (look_valid && look_kind == LANE_DEFINE) begin
      if (inject == "define_ahead" && first_fault) begin
        waits[0]           = 1'b1;
        monitor_fault_done = 1'b1;
      end
      for (int kind = 0; kind < 3; kind++) begin
        if (waits[kind] && !(exec_valid && exec_kind == 2'(kind))) begin
          report($sformatf("a define holds the lane while a %s waits", lane_name(2'(kind))));
        end
      end
      if (u_seqtab.c_valid && u_seqtab.c_seq == look_seq) begin
        define_yields++;
      end
    end

    // One macro read a cycle
    reads = 0;
    for (int j = 0; j < SEQ_MEMS; j++) begin
      read_at[j] = macro_read(j);
      reads += read_at[j] ? 1 : 0;
    end
    if (inject == "second_read" && first_fault && reads == 1) begin
      reads++;
      monitor_fault_done = 1'b1;
    end
    checked_reads += reads;
    if (reads > 1) begin
      report($sformatf("%0d macro reads in one cycle", reads));
    end

    // Holding registers
    if (u_seqtab.wb_valid) begin
      wb_macro = int'(u_seqtab.wb_seq[1:0]);
      if (inject == "hold_overflow" && first_fault && u_seqtab.held_valid[wb_macro]) begin
        read_at[wb_macro]  = 1'b1;
        monitor_fault_done = 1'b1;
      end
      if (u_seqtab.held_valid[wb_macro] && read_at[wb_macro]) begin
        report($sformatf("write-back of sequence %0d meets the full holding register of macro %0d in a read",
                         u_seqtab.wb_seq, wb_macro));
      end
    end

    // Lane hold
    if (!look_valid) begin
      hold_on = 1'b0;
    end else begin
      if (!hold_on || hold_kind != look_kind || hold_seq != look_seq) begin
        hold_cycles = 0;
      end
      hold_on   = 1'b1;
      hold_kind = look_kind;
      hold_seq  = look_seq;
      hold_cycles++;
      if (u_seqtab.k_go) begin
        if (look_kind != LANE_DEFINE && hold_cycles > case_hold) begin
          case_hold = hold_cycles;
        end
        hold_on = 1'b0;
      end
    end
  endfunction

  // One fill watched by a directed case, with the line that it takes
  int          fill_watch;
  bit          fill_seen;
  bit          fill_victim_valid;
  logic [8:0]  fill_victim_tag;
  bit          fill_head_valid;
  logic [8:0]  fill_head_seq;

  function automatic void note_fill();
    if (fill_watch >= 0 && !fill_seen && u_seqtab.fill && int'(u_seqtab.fill_seq) == fill_watch) begin
      fill_seen         = 1'b1;
      fill_victim_valid = u_seqtab.line_valid[u_seqtab.victim];
      fill_victim_tag   = u_seqtab.line_tag[u_seqtab.victim];
      fill_head_valid   = u_seqtab.c_valid;
      fill_head_seq     = u_seqtab.c_seq;
    end
  endfunction

  // Every request taken by the end of a case has executed
  function automatic void check_executed(string name);
    for (int kind = 0; kind < 3; kind++) begin
      if (unexecuted[kind] != 0) begin
        report($sformatf("%s: %0d %s taken but never executed", name, unexecuted[kind], lane_name(2'(kind))));
        unexecuted[kind] = 0;
      end
    end
  endfunction

  // Set-up operations of a directed case are left out of its figures
  function automatic void clear_case_figures();
    for (int kind = 0; kind < 4; kind++) begin
      case_executes[kind] = 0;
    end
    for (int kind = 0; kind < WAIT_KINDS; kind++) begin
      case_worst[kind]   = 0;
      case_answers[kind] = 0;
    end
    case_hold     = 0;
    define_yields = 0;
  endfunction

  function automatic void print_figure(string name, string text);
    $display("WAIT %-34s %s", name, text);
  endfunction

  // ==========================================================================
  // Outputs seen in a cycle
  // ==========================================================================
  logic         seen_cd_set   [SEQS];
  logic         seen_cd_clear [SEQS];
  control_out_t seen_control  [SEQS];
  bit           seen_noted    [SEQS];
  int           seen_list[$];

  function automatic void note(int seq);
    if (!seen_noted[seq]) begin
      seen_noted[seq]    = 1'b1;
      seen_cd_set[seq]   = 1'b0;
      seen_cd_clear[seq] = 1'b0;
      seen_control[seq]  = '0;
      seen_list.push_back(seq);
    end
  endfunction

  function automatic void observe();
    int     seq;
    int     lane;
    int     answered_seq[$];
    int     answered_owner[$];
    logic   answered_wait[$];
    int     done_owner;
    int     open[$];

    seen_list.delete();
    done_owner = -1;

    if (end_open && wend_ready) begin
      answered(WAIT_END, end_open_seq, end_open_since, end_open_first);
      end_open = 1'b0;
    end

    if (rdy_set_valid[0]) begin
      cd_sets_seen++;
      if (!(inject == "lost_set" && cd_sets_seen == 2)) begin
        seq = int'(rdy_set_seq[0]);
        note(seq);
        seen_cd_set[seq] = 1'b1;
      end
    end
    if (rdy_clr_valid[0]) begin
      seq = int'(rdy_clr_seq[0]);
      note(seq);
      seen_cd_clear[seq] = 1'b1;
    end
    if (rdy_set_valid[1]) begin
      seq = int'(rdy_set_seq[1]);
      note(seq);
      seen_control[seq].set = 1'b1;
    end
    if (rdy_clr_valid[1]) begin
      seq = int'(rdy_clr_seq[1]);
      note(seq);
      seen_control[seq].clear = 1'b1;
    end

    if (wst_rsp_valid) begin
      lane = int'(wst_rsp_lane);
      if (lane >= LANES || lane_seq[lane] < 0) begin
        report($sformatf("walk-start answer on lane %0d, which has no walk start open", lane));
      end else begin
        seq = lane_seq[lane];
        note(seq);
        seen_control[seq].walk_answer = 1'b1;
        seen_control[seq].walk_wait   = wst_rsp_wait;
        seen_control[seq].walk_lane   = wst_rsp_lane;
        seen_control[seq].entry       = wst_rsp_entry;
        last_start_entry              = wst_rsp_entry;
        checked_waits                += wst_rsp_wait ? 1 : 0;
        answered_seq.push_back(seq);
        answered_owner.push_back(lane_owner[lane]);
        answered_wait.push_back(wst_rsp_wait);
        answered(WAIT_START, seq, lane_since[lane], lane_first[lane]);
        lane_seq[lane] = -1;
        op_outstanding[seq]--;
        checked_walk_answers++;
      end
    end

    if (tbl_rsp_valid) begin
      if (table_fifo.size() == 0) begin
        report("table answer without a table request open");
      end else begin
        seq = table_fifo.pop_front();
        answered(WAIT_TABLE, seq, table_open_since.pop_front(), table_open_first.pop_front());
        note(seq);
        seen_control[seq].table_answer = 1'b1;
        seen_control[seq].entry        = tbl_rsp_data;
        last_table_entry               = tbl_rsp_data;
        op_outstanding[seq]--;
        checked_table_answers++;
      end
    end

    if (def_done) begin
      if (define_seq < 0) begin
        report("def_done without a definition open");
      end else begin
        seq = define_seq;
        note(seq);
        seen_control[seq].done = 1'b1;
        done_owner  = int'(define_current.owner);
        define_seq  = -1;
        define_busy = 1'b0;
        op_outstanding[seq]--;
        checked_defines++;
      end
    end

    foreach (seen_list[i]) begin
      seq = seen_list[i];
      seen_noted[seq] = 1'b0;
      if ((seen_cd_set[seq] || seen_control[seq].set) && (seen_cd_clear[seq] || seen_control[seq].clear)) begin
        report($sformatf("ready set and clear of sequence %0d in one cycle", seq));
      end
      checked_sets     += (seen_cd_set[seq] ? 1 : 0) + (seen_control[seq].set ? 1 : 0);
      checked_end_sets += seen_control[seq].set ? 1 : 0;
      checked_clears   += (seen_cd_clear[seq] ? 1 : 0) + (seen_control[seq].clear ? 1 : 0);
      if (!lost[seq]) begin
        step(seq, seen_cd_set[seq], seen_cd_clear[seq], seen_control[seq]);
      end
    end

    foreach (open_seqs[open_seq]) begin
      open.push_back(open_seq);
    end
    foreach (open[i]) begin
      if (!lost[open[i]]) begin
        prune(open[i]);
      end
    end

    restart_behind();
    check_late();

    foreach (answered_seq[i]) begin
      on_walk_answer(answered_seq[i], answered_owner[i], answered_wait[i]);
    end
    if (done_owner >= 0) begin
      on_define_done(done_owner);
    end
  endfunction

  // ==========================================================================
  // Count-down source
  // ==========================================================================
  function automatic logic next_background(output int seq);
    if (background.size() == 0) begin
      return 1'b0;
    end
    if (background_turn) begin
      background_index = (background_index + 1) % background.size();
      background_run   = 1;
    end else if (background_run == 0) begin
      background_index = (background_index + random_range(1, background.size() - 1)) % background.size();
      background_run   = random_range(1, 6);
    end
    background_run--;
    seq = background[background_index];
    background_given[seq]++;
    return 1'b1;
  endfunction

  function automatic logic next_countdown(output int seq, output logic error);
    error = 1'b0;
    seq   = 0;
    case (source)
      SOURCE_PLAN: begin
        if (plan_index < plan.size()) begin
          seq = plan[plan_index];
          plan_index++;
          return 1'b1;
        end
      end
      SOURCE_DYNAMIC: begin
        if (due.size() > 0 && due[0].cycle <= cycle) begin
          seq   = int'(due[0].seq);
          error = due[0].error;
          void'(due.pop_front());
          return 1'b1;
        end
        if (generating) begin
          return next_background(seq);
        end
      end
      default: begin
      end
    endcase
    return 1'b0;
  endfunction

  // ==========================================================================
  // Walks and table traffic of the dynamic streams
  // ==========================================================================
  function automatic bit seq_in_walk(int seq);
    for (int slot = 0; slot < WALK_SLOTS; slot++) begin
      if (walk_phase[slot] != WALK_IDLE && walk_seq[slot] == seq) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void offer_walk_start(int slot);
    walk_phase[slot] = WALK_STARTING;
    start_queue.push_back(start_request(walk_seq[slot], slot + 1, walk_offload[slot]));
  endfunction

  function automatic void offer_walk_end(int slot);
    walk_phase[slot] = WALK_ENDING;
    end_queue.push_back(end_request(walk_seq[slot], slot + 1, walk_pages[slot]));
  endfunction

  function automatic void retry_walk(int slot);
    if (cycle >= walk_wake[slot]) begin
      offer_walk_start(slot);
    end
  endfunction

  function automatic void start_walk(int slot);
    int seq;
    int tries;
    if (walk_follow[slot] && !seq_in_walk(walk_seq[slot])) begin
      seq = walk_seq[slot];
      walk_offload[slot] = chance(offload_percent / 2);
    end else begin
      seq   = -1;
      tries = 0;
      while (seq < 0 && tries < 8) begin
        seq = pool[random_below(pool.size())];
        if (seq_in_walk(seq)) begin
          seq = -1;
        end
        tries++;
      end
      if (seq < 0) begin
        return;
      end
      walk_offload[slot] = chance(offload_percent);
    end
    walk_seq[slot]    = seq;
    walk_follow[slot] = 1'b0;
    walk_pages[slot]  = chance(empty_percent) ? 0 : random_range(1, 24);
    walk_define[slot] = chance(define_percent);
    offer_walk_start(slot);
  endfunction

  function automatic seq_entry_t scratch_entry(bit usable);
    seq_entry_t data;
    data = {16'(random_below(65536)), 16'(random_below(65536)), 16'(random_below(65536)), 16'(random_below(65536))};
    if (usable) begin
      data.state   = SEQ_RESUMING;
      data.pending = 13'(random_range(1, 6));
      data.walking = 1'b0;
      data.error   = 1'b0;
    end
    return data;
  endfunction

  // A table read of a background, walk or scratch sequence
  function automatic int table_seq();
    int seq;
    case (random_below(3))
      0:       seq = background[random_below(background.size())];
      1:       seq = pool[random_below(pool.size())];
      default: seq = scratch[random_below(scratch.size())];
    endcase
    return seq;
  endfunction

  function automatic bit scratch_free(int seq);
    return scratch_due[seq] == 0 && cycle >= scratch_quiet[seq] && op_outstanding[seq] == 0;
  endfunction

  // No other write until this one is taken
  function automatic void write_scratch(int seq, seq_entry_t data);
    table_queue.push_back(write_request(seq, data));
    scratch_quiet[seq] = 32'hFFFF_FFFF;
  endfunction

  function automatic void dynamic_update();
    int seq;
    for (int slot = 0; slot < RANDOM_WALKS; slot++) begin
      case (walk_phase[slot])
        WALK_IDLE: begin
          if (generating && !define_busy && chance(25)) begin
            start_walk(slot);
          end
        end
        WALK_RETRY: retry_walk(slot);
        WALK_MARKING: begin
          if (walk_marked[slot] < walk_pages[slot] && chance(60)) begin
            add_due(walk_seq[slot], chance(error_percent), cycle + 32'(random_range(latency_low, latency_high)));
            walk_marked[slot]++;
          end
          if (walk_marked[slot] == walk_pages[slot]) begin
            offer_walk_end(slot);
          end
        end
        default: begin
        end
      endcase
    end

    if (generating && table_queue.size() == 0 && chance(read_percent)) begin
      queue_read(table_seq());
    end
    if (generating && table_queue.size() == 0 && chance(write_percent)) begin
      seq = scratch[random_below(scratch.size())];
      if (scratch_free(seq)) begin
        write_scratch(seq, scratch_entry(chance(usable_percent)));
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Worst control wait
  // --------------------------------------------------------------------------
  // Every lane walks its own eight sequences in turn, RESUME and OFFLOAD by
  // turns, each walk marking up to eight pages whose completions come back
  // 16 to 56 cycles after the insert. One table access is kept open and
  // offered again at a random phase after each answer. A table write gives
  // its sequence a few pending count-downs, which then come.
  function automatic void worst_update();
    int seq;
    int slot;
    bit inserted;
    worst_cycles += generating ? 1 : 0;
    inserted      = 1'b0;
    for (int turn = 0; turn < WALK_SLOTS; turn++) begin
      slot = (turn + int'(cycle)) % WALK_SLOTS;
      case (walk_phase[slot])
        WALK_IDLE: begin
          if (generating && cycle >= walk_wake[slot]) begin
            seq                = lane_pool[slot][walk_turn[slot]];
            walk_turn[slot]    = (walk_turn[slot] + 1) % LANE_SEQS;
            walk_seq[slot]     = seq;
            walk_offload[slot] = next_offload[seq];
            next_offload[seq]  = !next_offload[seq];
            walk_pages[slot]   = random_range(0, 8);
            offer_walk_start(slot);
          end
        end
        WALK_RETRY: retry_walk(slot);
        WALK_MARKING: begin
          if (!inserted && walk_marked[slot] < walk_pages[slot] && due.size() < MIGRATIONS) begin
            add_due(walk_seq[slot], 1'b0, cycle + 32'(random_range(latency_low, latency_high)));
            walk_marked[slot]++;
            inserted = 1'b1;
          end
          if (walk_marked[slot] == walk_pages[slot] && cycle >= walk_wake[slot]) begin
            offer_walk_end(slot);
          end
        end
        default: begin
        end
      endcase
    end

    if (generating && table_queue.size() == 0 && !table_offer && table_fifo.size() == 0 && chance(50)) begin
      seq = scratch[random_below(scratch.size())];
      if (chance(30) && scratch_free(seq)) begin
        write_scratch(seq, scratch_entry(1'b1));
      end else begin
        queue_read(table_seq());
      end
    end
  endfunction

  // Walk starts by their first offer, counted in edges after the last walk
  // end taken
  function automatic void note_start_phase();
    int offset;
    if (worst_lanes && end_taken_seen) begin
      offset = int'(cycle - end_taken_at);
      phase_counts[offset < PHASES_SHOWN ? offset : PHASES_SHOWN - 1]++;
    end
  endfunction

  function automatic void print_phases(string name);
    string text;
    text = "";
    for (int phase = 0; phase < PHASES_SHOWN; phase++) begin
      text = {text, $sformatf(" %0d", phase_counts[phase])};
      phase_counts[phase] = 0;
    end
    $display("PHASE %s walk starts 0 to %0d or more edges after a walk end taken:%s", name, PHASES_SHOWN - 1, text);
    $display("PHASE %s %0d walk ends taken in %0d cycles of traffic", name, ends_taken, worst_cycles);
  endfunction

  // --------------------------------------------------------------------------
  // Control traffic beside a planned count-down stream
  // --------------------------------------------------------------------------
  // Walk starts that end with no page marked, and table reads, on sequences
  // of the control pool. One request of a sequence is open at a time.
  int control_pool[$];
  bit control_traffic;

  function automatic bit control_free(int seq);
    return op_outstanding[seq] == 0 && !end_offered[seq];
  endfunction

  function automatic bit control_queued(int seq);
    foreach (start_queue[i]) begin
      if (int'(start_queue[i].seq) == seq) begin
        return 1'b1;
      end
    end
    foreach (end_queue[i]) begin
      if (int'(end_queue[i].seq) == seq) begin
        return 1'b1;
      end
    end
    foreach (table_queue[i]) begin
      if (int'(table_queue[i].seq) == seq) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void control_update();
    int seq;
    if (start_queue.size() == 0 && chance(CONTROL_PERCENT)) begin
      seq = control_pool[random_below(control_pool.size())];
      if (control_free(seq) && !control_queued(seq)) begin
        start_queue.push_back(start_request(seq, OWNER_CONTROL, 1'b0));
      end
    end
    if (table_queue.size() == 0 && chance(CONTROL_PERCENT)) begin
      seq = control_pool[random_below(control_pool.size())];
      if (control_free(seq) && !control_queued(seq)) begin
        queue_read(seq);
      end
    end
  endfunction

  function automatic bit walks_idle();
    for (int slot = 0; slot < WALK_SLOTS; slot++) begin
      if (walk_phase[slot] != WALK_IDLE) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Drive and handshakes
  // ==========================================================================
  // Control operations of one sequence are offered one at a time, so the
  // model keeps them in the order taken. A walk end may be followed at once,
  // because it goes ahead of every later control request.
  function automatic int free_lane();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_seq[lane] < 0) begin
        return lane;
      end
    end
    return -1;
  endfunction

  function automatic bit lanes_open();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_seq[lane] >= 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void drive();
    int       seq;
    int       lane;
    logic     error;
    request_t head;

    if (!end_offer && end_queue.size() > 0) begin
      head = end_queue[0];
      if (op_outstanding[head.seq] == 0 || head.overtakes || head.follows) begin
        end_current = end_queue.pop_front();
        end_offer   = 1'b1;
        end_since   = cycle;
        end_first   = cycle;
        end_offered[head.seq] = 1'b1;
      end
    end

    if (!start_offer && start_queue.size() > 0 && (!define_busy || starts_beside_define)) begin
      head = start_queue[0];
      lane = free_lane();
      if (lane >= 0 && control_free(int'(head.seq))) begin
        start_current         = start_queue.pop_front();
        start_current.op.lane = 3'(lane);
        start_offer           = 1'b1;
        lane_seq[lane]        = int'(head.seq);
        lane_owner[lane]      = int'(head.owner);
        lane_since[lane]      = cycle;
        lane_first[lane]      = cycle;
        start_first_now       = 1'b1;
        op_outstanding[head.seq]++;
      end
    end

    if (!table_offer && table_queue.size() > 0) begin
      head = table_queue[0];
      if (control_free(int'(head.seq))) begin
        table_current = table_queue.pop_front();
        table_offer   = 1'b1;
        table_since   = cycle;
        table_first   = cycle;
        op_outstanding[head.seq]++;
      end
    end

    if (!define_offer && !define_busy && define_queue.size() > 0) begin
      head = define_queue[0];
      if (control_free(int'(head.seq))) begin
        define_current = define_queue.pop_front();
        define_offer   = 1'b1;
        define_busy    = 1'b1;
        op_outstanding[head.seq]++;
      end
    end

    if (!cd_offer && next_countdown(seq, error)) begin
      cd_offer         = 1'b1;
      cd_current_seq   = 9'(seq);
      cd_current_error = error;
    end

    wend_valid            = end_offer;
    wend_seq              = end_current.seq;
    wend_count            = end_current.op.count;
    wst_valid             = start_offer;
    wst_lane              = start_current.op.lane;
    wst_cmd.offload       = start_current.op.offload;
    wst_cmd.dst_tier      = start_current.op.tier;
    wst_cmd.deadline      = start_current.op.deadline;
    wst_cmd.seq           = start_current.seq;
    tbl_req_valid         = table_offer;
    tbl_req_write         = table_current.op.kind == OP_WRITE;
    tbl_req_seq           = table_current.seq;
    tbl_req_data          = table_current.op.data;
    def_valid             = define_offer;
    def_seq               = define_current.seq;
    def_base              = define_current.op.base;
    def_length            = define_current.op.length;
    cd_valid              = cd_offer;
    cd_seq                = cd_current_seq;
    cd_error              = cd_current_error;
  endfunction

  // A walk end that overtakes a held definition goes in front of it. That is
  // the only order when the definition waits for this walk in every state.
  function automatic void take_control(request_t request);
    int seq;
    int last;
    bit blocked;
    seq          = int'(request.seq);
    touched[seq] = 1'b1;
    if (lost[seq]) begin
      return;
    end
    if (request.overtakes) begin
      last    = ops[seq].size() - 1;
      blocked = last >= 0 && ops[seq][last].kind == OP_DEFINE;
      foreach (states[seq][i]) begin
        if (int'(states[seq][i].op_index) != last || !states[seq][i].entry.walking) begin
          blocked = 1'b0;
        end
      end
      if (!blocked) begin
        lose(seq, "a walk end was sent past a definition that need not wait for it");
        return;
      end
      ops[seq].insert(last, request.op);
    end else begin
      ops[seq].push_back(request.op);
    end
    open_seqs[seq] = 1'b1;
    close_states(seq);
  endfunction

  function automatic void take_countdown(int seq, logic error);
    touched[seq] = 1'b1;
    if (!lost[seq]) begin
      cd_errors[seq].push_back(error);
      cd_serials[seq].push_back(cd_accepts);
      open_seqs[seq] = 1'b1;
      close_states(seq);
    end
    cd_accepts++;
  endfunction

  function automatic void handshake();
    int seq;

    if (end_offer && wend_ready) begin
      seq = int'(end_current.seq);
      unexecuted[LANE_END]++;
      take_control(end_current);
      end_offer        = 1'b0;
      end_offered[seq] = 1'b0;
      end_open         = 1'b1;
      end_open_seq     = seq;
      end_open_since   = end_since;
      end_open_first   = end_first;
      end_taken_at     = cycle;
      end_taken_seen   = 1'b1;
      ends_taken += generating ? 1 : 0;
      on_end_accepted(int'(end_current.owner));
    end
    if (start_first_now) begin
      note_start_phase();
      start_first_now = 1'b0;
    end
    if (start_offer && wst_ready) begin
      unexecuted[LANE_START]++;
      take_control(start_current);
      start_offer = 1'b0;
    end
    if (table_offer && tbl_req_ready) begin
      seq = int'(table_current.seq);
      unexecuted[LANE_TABLE]++;
      take_control(table_current);
      table_fifo.push_back(seq);
      table_open_since.push_back(table_since);
      table_open_first.push_back(table_first);
      table_offer = 1'b0;
      if (table_current.op.kind == OP_WRITE) begin
        on_write_accepted(seq, table_current.op.data);
      end
    end
    if (define_offer && def_ready) begin
      take_control(define_current);
      define_seq   = int'(define_current.seq);
      define_offer = 1'b0;
    end
    if (cd_offer && cd_ready) begin
      seq = int'(cd_current_seq);
      take_countdown(seq, cd_current_error);
      cd_offer = 1'b0;
      on_countdown_accepted(seq);
      if (inject == "phantom_countdown" && stream_accepts == phantom_at && phantom_at > 0) begin
        take_countdown(seq, 1'b0);
      end
    end
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================
  // All per-cycle work runs here. The stream procedures wait for cycle_done
  // and change the stimulus state between cycles.
  event cycle_done;
  bit   running;

  always @(negedge clk) begin
    if (running) begin
      cycle++;
      if (cycle > RUN_CYCLES && !stalled) begin
        report($sformatf("run longer than %0d cycles", RUN_CYCLES));
        stalled = 1'b1;
      end
      check_lane();
      note_fill();
      observe();
      if (source == SOURCE_DYNAMIC && worst_lanes) begin
        worst_update();
      end else if (source == SOURCE_DYNAMIC) begin
        dynamic_update();
      end
      if (control_traffic) begin
        control_update();
      end
      drive();
      #0.1;
      handshake();
      ->cycle_done;
    end
  end

  task automatic cycle_step(int count = 1);
    repeat (count) begin
      @(cycle_done);
    end
  endtask

  function automatic bit busy();
    return start_queue.size() > 0 || end_queue.size() > 0 || table_queue.size() > 0 ||
           define_queue.size() > 0 || start_offer || end_offer || table_offer || define_offer ||
           cd_offer || table_fifo.size() > 0 || define_busy || lanes_open() || due.size() > 0 ||
           !walks_idle() ||
           (source == SOURCE_PLAN && plan_index < plan.size());
  endfunction

  task automatic wait_idle();
    int quiet;
    int waited;
    quiet  = 0;
    waited = 0;
    while (quiet < DRAIN_CYCLES && !stalled) begin
      cycle_step();
      waited++;
      quiet = busy() ? 0 : quiet + 1;
      if (waited > STALL_CYCLES) begin
        report($sformatf("no progress in %0d cycles", STALL_CYCLES));
        stalled = 1'b1;
      end
    end
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================
  function automatic string seq_names(int seqs[$]);
    string text;
    text = "";
    foreach (seqs[i]) begin
      text = {text, $sformatf(" %0d", seqs[i])};
    end
    return text;
  endfunction

  function automatic void clear_touched();
    for (int seq = 0; seq < SEQS; seq++) begin
      touched[seq] = 1'b0;
    end
  endfunction

  task automatic read_back(bit every_seq);
    for (int seq = 0; seq < SEQS; seq++) begin
      if ((every_seq || touched[seq]) && !lost[seq]) begin
        queue_read(seq);
      end
    end
    wait_idle();
    settle_all();
  endtask

  task automatic setup_walks(int seqs[$]);
    int counts[int];
    foreach (seqs[i]) begin
      if (counts.exists(seqs[i])) begin
        counts[seqs[i]]++;
      end else begin
        counts[seqs[i]] = 1;
      end
    end
    foreach (counts[seq]) begin
      setup_count[seq] = counts[seq];
      start_queue.push_back(start_request(seq, OWNER_SETUP, 1'b0));
    end
    wait_idle();
    settle_all();
  endtask

  task automatic measure_until_done();
    int waited;
    waited = 0;
    while (stream_accepts < stream_total && !stalled) begin
      cycle_step();
      waited++;
      if (waited > STALL_CYCLES + 4 * stream_total) begin
        report($sformatf("count-down stream stopped after %0d of %0d", stream_accepts, stream_total));
        stalled = 1'b1;
      end
    end
  endtask

  function automatic void print_rate(string name);
    real rate;
    if (end_cycle > warm_cycle) begin
      rate = real'(stream_total - WARMUP_COUNTDOWNS) / real'(end_cycle - warm_cycle);
    end else begin
      rate = 0.0;
    end
    $display("RATE %s %.3f", name, rate);
  endfunction

  function automatic void begin_stream(int total);
    stream_accepts = 0;
    stream_total   = total;
    warm_cycle     = 0;
    end_cycle      = 0;
  endfunction

  // Every sequence of a stream ends with its last count-down, ready
  function automatic void check_ready(string name, int seqs[$]);
    foreach (seqs[i]) begin
      if (!lost[seqs[i]]) begin
        foreach (states[seqs[i]][j]) begin
          if (!states[seqs[i]][j].ready || states[seqs[i]][j].entry.pending != 13'd0) begin
            report($sformatf("%s: sequence %0d not ready after its last count-down", name, seqs[i]));
            break;
          end
        end
      end
    end
  endfunction

  task automatic run_plan(int stream_plan[$]);
    plan       = stream_plan;
    plan_index = 0;
    begin_stream(plan.size());
    source = SOURCE_PLAN;
  endtask

  // Every entry touched is read back once the traffic has drained
  task automatic drain_case();
    wait_idle();
    source = SOURCE_NONE;
    settle_all();
    read_back(1'b0);
  endtask

  task automatic close_case(string name);
    drain_case();
    print_waits(name);
  endtask

  task automatic plan_stream(string name, int stream_plan[$]);
    int seqs[$];
    if (stalled) begin
      return;
    end
    seqs = stream_plan;
    seqs = seqs.unique();
    clear_touched();
    setup_walks(stream_plan);
    run_plan(stream_plan);
    control_traffic = control_pool.size() > 0;
    measure_until_done();
    source          = SOURCE_NONE;
    control_traffic = 1'b0;
    print_rate(name);
    drain_case();
    check_ready(name, seqs);
    print_waits(name);
  endtask

  task automatic dynamic_stream(string name);
    seq_entry_t clean;
    if (stalled) begin
      return;
    end
    clear_touched();
    foreach (background[i]) begin
      background_given[background[i]] = 0;
      queue_start(background[i]);
    end
    for (int i = 0; i < SEQS; i++) begin
      is_scratch[i]  = 1'b0;
      scratch_due[i] = 0;
    end
    foreach (scratch[i]) begin
      is_scratch[scratch[i]]    = 1'b1;
      scratch_quiet[scratch[i]] = 0;
    end
    for (int slot = 0; slot < WALK_SLOTS; slot++) begin
      walk_phase[slot]  = WALK_IDLE;
      walk_follow[slot] = 1'b0;
      walk_seq[slot]    = -1;
    end
    background_run   = 0;
    background_index = 0;
    wait_idle();

    begin_stream(STREAM_COUNTDOWNS);
    generating = 1'b1;
    source     = SOURCE_DYNAMIC;
    measure_until_done();
    generating = 1'b0;
    print_rate(name);

    // Wind down: walks finish, the background walks end, scratch entries cleared
    while (!stalled && !(walks_idle() && due.size() == 0 && !cd_offer && define_queue.size() == 0 && !define_busy)) begin
      cycle_step();
    end
    foreach (background[i]) begin
      queue_end(background[i], background_given[background[i]]);
    end
    clean = '0;
    foreach (scratch[i]) begin
      table_queue.push_back(write_request(scratch[i], clean));
    end
    close_case(name);
  endtask

  // --------------------------------------------------------------------------
  // Steps of a directed case
  // --------------------------------------------------------------------------
  function automatic bit selected(string name);
    return only_case == "" || only_case == name;
  endfunction

  // A case that is selected, with the run not stalled, prints its stream
  // line and starts
  function automatic bit begin_case(string name, string text);
    if (stalled || !selected(name)) begin
      return 1'b0;
    end
    $display("STREAM %s %s", name, text);
    clear_touched();
    return 1'b1;
  endfunction

  // Set-up traffic drains before the case's own figures start
  task automatic finish_setup();
    wait_idle();
    clear_case_figures();
  endtask

  // A walk left open for the case to end
  task automatic open_walk(int seq);
    queue_start(seq);
    finish_setup();
  endtask

  // The end of the open walk, a walk start and a table read, all at once
  function automatic void queue_three(int walked, int started, int read);
    queue_end(walked, 0);
    queue_start(started);
    queue_read(read);
  endfunction

  function automatic seq_entry_t entry_with(seq_state_t state, int pending, bit walking);
    seq_entry_t entry;
    entry         = '0;
    entry.state   = state;
    entry.pending = 13'(pending);
    entry.walking = walking;
    return entry;
  endfunction

  // The walk of an order case must still be open in the answer, with the
  // pending count that the order gives
  task automatic close_order_case(string name, string what, seq_entry_t answer, int pending);
    if (answer.pending != 13'(pending) || !answer.walking) begin
      report($sformatf("%s: %s answered with pending %0d walking %0d, expected %0d and 1", name, what,
                       answer.pending, answer.walking, pending));
    end
    close_case(name);
    print_figure(name, $sformatf("%s answered with pending %0d walking %0d", what, answer.pending, answer.walking));
  endtask

  // --------------------------------------------------------------------------
  // Stream plans
  // --------------------------------------------------------------------------
  function automatic void runs_plan(int seqs[$], int longest, output int result[$]);
    int current;
    int length;
    result.delete();
    current = random_below(seqs.size());
    while (result.size() < STREAM_COUNTDOWNS) begin
      length = random_range(1, longest);
      for (int i = 0; i < length && result.size() < STREAM_COUNTDOWNS; i++) begin
        result.push_back(seqs[current]);
      end
      if (seqs.size() > 1) begin
        current = (current + random_range(1, seqs.size() - 1)) % seqs.size();
      end
    end
  endfunction

  function automatic void turn_plan(int seqs[$], output int result[$]);
    result.delete();
    for (int i = 0; i < STREAM_COUNTDOWNS; i++) begin
      result.push_back(seqs[i % seqs.size()]);
    end
  endfunction

  function automatic void random_plan(output int result[$]);
    result.delete();
    for (int i = 0; i < STREAM_COUNTDOWNS; i++) begin
      result.push_back(random_below(SEQS));
    end
  endfunction

  // Walks of 8 to 32 pages on random sequences issue one page a cycle, and
  // each completion returns 16 to 56 cycles after its issue
  function automatic void copy_plan(output int result[$]);
    longint keys[$];
    int     issued;
    int     seq;
    int     pages;
    issued = 0;
    while (issued < STREAM_COUNTDOWNS) begin
      seq   = random_below(SEQS);
      pages = random_range(8, 32);
      for (int i = 0; i < pages; i++) begin
        keys.push_back({9'd0, 20'(issued + random_range(16, 56)), 20'(issued), 15'(seq)});
        issued++;
      end
    end
    keys.sort();
    result.delete();
    foreach (keys[i]) begin
      result.push_back(int'(keys[i][14:0]));
    end
  endfunction

  function automatic void set_profile(int offload, int error, int define, int follow, int empty,
                                      int read, int write, int usable, int low, int high);
    offload_percent = offload;
    error_percent   = error;
    define_percent  = define;
    follow_percent  = follow;
    empty_percent   = empty;
    read_percent    = read;
    write_percent   = write;
    usable_percent  = usable;
    latency_low     = low;
    latency_high    = high;
  endfunction

  // ==========================================================================
  // Reset and clearing pass
  // ==========================================================================
  task automatic reset_and_clear();
    rst      = 1'b1;
    run      = 1'b0;
    scan_en  = 1'b0;
    mem_test = '0;
    wst_valid     = 1'b0;
    wst_lane      = '0;
    wst_cmd       = '0;
    wend_valid    = 1'b0;
    wend_seq      = '0;
    wend_count    = '0;
    def_valid     = 1'b0;
    def_seq       = '0;
    def_base      = '0;
    def_length    = '0;
    cd_valid      = 1'b0;
    cd_seq        = '0;
    cd_error      = 1'b0;
    tbl_req_valid = 1'b0;
    tbl_req_write = 1'b0;
    tbl_req_seq   = '0;
    tbl_req_data  = '0;
    repeat (4) begin
      @(negedge clk);
    end
    rst = 1'b0;

    // Clearing pass through the test multiplexer, as after every engine reset
    for (int word = 0; word < 256; word++) begin
      @(negedge clk);
      mem_test.sel   = 1'b1;
      mem_test.ce    = 1'b1;
      mem_test.we    = 1'b1;
      mem_test.addr  = 8'(word);
      mem_test.clear = 1'b1;
      if (word > 0 && (wst_ready || wend_ready || def_ready || cd_ready || tbl_req_ready)) begin
        report("a ready output is high while run is low");
      end
      if (rdy_set_valid != '0 || rdy_clr_valid != '0 || wst_rsp_valid || tbl_rsp_valid || def_done) begin
        report("an output is valid while run is low");
      end
    end
    @(negedge clk);
    mem_test = '0;
    run      = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Definition of a sequence whose walk is still open
  // --------------------------------------------------------------------------
  // The walker never sends this, but the table must hold the definition until
  // the walk ends. The walk end is sent 40 cycles later and overtakes it.
  task automatic define_behind_walk(int seq);
    string      name;
    seq_entry_t entry;
    request_t   walk_end;
    name = "define_behind_walk";
    if (!begin_case(name, $sformatf("sequence %0d", seq))) begin
      return;
    end
    entry          = entry_with(SEQ_RESUMING, 0, 1'b1);
    entry.deadline = 16'h1234;
    table_queue.push_back(write_request(seq, entry));
    wait_idle();
    define_queue.push_back(define_request(seq, OWNER_SETUP));
    cycle_step(40);
    walk_end           = end_request(seq, OWNER_SETUP, 0);
    walk_end.overtakes = 1'b1;
    end_queue.push_back(walk_end);
    close_case(name);
  endtask

  // ==========================================================================
  // Directed cases of the control lane
  // ==========================================================================
  function automatic void later(inout int unsigned at);
    if (at < cycle) begin
      at = cycle;
    end
  endfunction

  // Waits count from the later of the offer and the rise of run
  function automatic void restart_at_run();
    later(end_since);
    later(end_first);
    later(end_open_since);
    later(end_open_first);
    later(table_since);
    later(table_first);
    for (int lane = 0; lane < LANES; lane++) begin
      later(lane_since[lane]);
      later(lane_first[lane]);
    end
    foreach (table_open_since[i]) begin
      later(table_open_since[i]);
      later(table_open_first[i]);
    end
  endfunction

  // An engine reset drops every held request and the requesting units' state
  function automatic void drop_requests();
    start_queue.delete();
    end_queue.delete();
    table_queue.delete();
    define_queue.delete();
    start_offer  = 1'b0;
    end_offer    = 1'b0;
    table_offer  = 1'b0;
    define_offer = 1'b0;
    cd_offer     = 1'b0;
    source       = SOURCE_NONE;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_seq[lane] = -1;
    end
    table_fifo.delete();
    table_open_since.delete();
    table_open_first.delete();
    end_open    = 1'b0;
    define_seq  = -1;
    define_busy = 1'b0;
    for (int seq = 0; seq < SEQS; seq++) begin
      op_outstanding[seq] = 0;
      end_offered[seq]    = 1'b0;
    end
    due.delete();
    for (int kind = 0; kind < 3; kind++) begin
      unexecuted[kind] = 0;
    end
    hold_on = 1'b0;
    model_reset();
  endfunction

  function automatic int open_requests();
    int count;
    count = (end_open ? 1 : 0) + table_fifo.size();
    for (int lane = 0; lane < LANES; lane++) begin
      count += (lane_seq[lane] >= 0) ? 1 : 0;
    end
    return count;
  endfunction

  function automatic int executes_so_far();
    return case_executes[LANE_END] + case_executes[LANE_START] + case_executes[LANE_TABLE];
  endfunction

  // --------------------------------------------------------------------------
  // A define never holds the lane
  // --------------------------------------------------------------------------
  // The define waits behind 200 count-downs of its sequence, one a cycle, and
  // gives way to one in every cycle. A walk end of another sequence taken
  // meanwhile is answered as if the lane were free, or one refusal later.
  task automatic define_gives_lane();
    string name;
    int    define_at;
    int    end_at;
    int    stream_plan[$];
    int    yields;
    int    waited;
    name       = "define_gives_lane";
    define_at  = 320;
    end_at     = 324;
    if (!begin_case(name, $sformatf("define of %0d behind 200 count-downs, walk end of %0d", define_at, end_at))) begin
      return;
    end
    table_queue.push_back(write_request(define_at, entry_with(SEQ_IDLE, 200, 1'b0)));
    open_walk(end_at);

    repeat (200) begin
      stream_plan.push_back(define_at);
    end
    run_plan(stream_plan);
    cycle_step(8);
    define_queue.push_back(define_request(define_at, OWNER_SETUP));
    cycle_step(8);
    yields = define_yields;
    queue_end(end_at, 0);
    cycle_step(8);
    waited = case_worst[WAIT_END];
    if (yields == 0) begin
      report($sformatf("%s: the define never gave way before the walk end", name));
    end
    if (case_answers[WAIT_END] != 1 || !define_busy) begin
      report($sformatf("%s: walk end not answered while the define waits", name));
    end else if (waited > ANSWER_EDGES + 1) begin
      report($sformatf("%s: walk end behind a define answered after %0d edges, limit %0d", name, waited, ANSWER_EDGES + 1));
    end
    close_case(name);
    print_figure(name, $sformatf("walk end behind a yielding define %0d edges (limit %0d), define gave way %0d cycles before it",
                                 waited, ANSWER_EDGES + 1, yields));
  endtask

  // --------------------------------------------------------------------------
  // One walk end with nothing else waiting
  // --------------------------------------------------------------------------
  task automatic walk_end_alone();
    string name;
    int    seq;
    int    executes;
    int    waited;
    name = "walk_end_alone";
    seq  = 328;
    if (!begin_case(name, $sformatf("walk end of %0d", seq))) begin
      return;
    end
    open_walk(seq);
    queue_end(seq, 0);
    wait_idle();
    executes = case_executes[LANE_END];
    waited   = case_worst[WAIT_END];
    if (executes != 1) begin
      report($sformatf("%s: walk end executed %0d times", name, executes));
    end
    if (waited != ANSWER_EDGES) begin
      report($sformatf("%s: walk end answered after %0d edges, expected %0d", name, waited, ANSWER_EDGES));
    end
    close_case(name);
    print_figure(name, $sformatf("walk end executed %0d time, answered after %0d edges", executes, waited));
  endtask

  // --------------------------------------------------------------------------
  // Run low during a wait
  // --------------------------------------------------------------------------
  // Three requests are taken, run falls at once and stays low for 16 cycles,
  // and a second table read is offered while it is low. The held requests
  // still execute, and the read counts from the rise of run. The walk end's
  // answer is seen only when wend_ready rises with run.
  task automatic run_low_mid_wait();
    string name;
    int    walked;
    int    served;
    name   = "run_low_mid_wait";
    walked = 332;
    if (!begin_case(name, $sformatf("walk end of %0d, walk start of 336, table reads of 340 and 344, run low 16 cycles",
                                    walked))) begin
      return;
    end
    open_walk(walked);

    queue_three(walked, 336, 340);
    queue_read(344);
    cycle_step();
    run = 1'b0;
    cycle_step(16);
    served = executes_so_far();
    run    = 1'b1;
    restart_at_run();
    if (served != 3) begin
      report($sformatf("%s: %0d of 3 held requests executed while run was low", name, served));
    end
    close_case(name);
    print_figure(name, $sformatf("%0d of 3 held requests executed while run was low, waits from the rise of run above",
                                 served));
  endtask

  // --------------------------------------------------------------------------
  // Engine reset during a wait, and a table access in the first cycle after
  // --------------------------------------------------------------------------
  task automatic reset_mid_wait();
    string name;
    int    walked;
    int    dropped;
    int    first_read;
    name   = "reset_mid_wait";
    walked = 348;
    if (!begin_case(name, $sformatf("walk end of %0d, walk start of 352, table read of 356, engine reset, table read of 360",
                                    walked))) begin
      return;
    end
    open_walk(walked);

    queue_three(walked, 352, 356);
    cycle_step(2);
    dropped = open_requests();
    if (dropped == 0) begin
      report($sformatf("%s: no request held at the engine reset", name));
    end

    running = 1'b0;
    drop_requests();
    queue_read(360);
    reset_and_clear();
    running = 1'b1;
    wait_idle();
    first_read = case_worst[WAIT_TABLE];
    if (case_answers[WAIT_TABLE] != 1) begin
      report($sformatf("%s: %0d table answers after the engine reset, expected 1", name, case_answers[WAIT_TABLE]));
    end
    close_case(name);
    print_figure(name, $sformatf("%0d requests held at the engine reset and dropped, read in the first cycle after it answered after %0d edges",
                                 dropped, first_read));
  endtask

  // --------------------------------------------------------------------------
  // Holding-register waits of one operation
  // --------------------------------------------------------------------------
  // Lines hold K of macro 0, oldest, and seven dirty entries of macro 1.
  // Count-downs of twelve new sequences of macro 0 then miss one a cycle. The
  // first evicts K, and the read of K taken next finds its entry leaving and
  // then held while macro 0 is read, until the count-down misses run out of
  // victims of macro 1. It is then refused once and waits on the register
  // again before it reads.
  task automatic held_entry_chain();
    string name;
    int    held_seq;
    int    stream_plan[$];
    int    waited;
    name     = "held_entry_chain";
    held_seq = 364;
    if (!begin_case(name, $sformatf("table read of %0d, count-downs of 365 to 389 then 368 to 412", held_seq))) begin
      return;
    end
    stream_plan.push_back(held_seq);
    for (int i = 0; i < 7; i++) begin
      stream_plan.push_back(365 + 4 * i);
    end
    run_plan(stream_plan);
    finish_setup();

    stream_plan.delete();
    for (int i = 0; i < 12; i++) begin
      stream_plan.push_back(368 + 4 * i);
    end
    run_plan(stream_plan);
    cycle_step();
    queue_read(held_seq);
    wait_idle();
    waited = case_worst[WAIT_TABLE];
    close_case(name);
    print_figure(name, $sformatf("table read held the lane %0d cycles, answered after %0d edges", case_hold, waited));
  endtask

  // --------------------------------------------------------------------------
  // A define between walk starts and walk ends
  // --------------------------------------------------------------------------
  // Walk starts answered with wait, and walk ends, 48 of each at the rate the
  // request registers take them, with a define of an idle sequence offered
  // among them.
  task automatic define_between_walks();
    string       name;
    int          define_at;
    int unsigned offered_at;
    int unsigned done_at;
    int unsigned traffic_end;
    name      = "define_between_walks";
    define_at = 451;
    if (!begin_case(name, $sformatf("walk starts of 449 453 457 461 (wait), walk ends of 450 454 458 462, define of %0d",
                                    define_at))) begin
      return;
    end
    for (int i = 0; i < 4; i++) begin
      table_queue.push_back(write_request(449 + 4 * i, entry_with(SEQ_OFFLOADING, 5, 1'b0)));
    end
    finish_setup();

    starts_beside_define = 1'b1;
    for (int i = 0; i < 48; i++) begin
      start_queue.push_back(start_request(449 + 4 * (i % 4), OWNER_CONTROL, 1'b0));
      queue_end(450 + 4 * (i % 4), 0);
    end
    cycle_step(6);
    define_queue.push_back(define_request(define_at, OWNER_SETUP));
    offered_at  = cycle + 1;
    done_at     = 0;
    traffic_end = 0;
    while (!stalled && (done_at == 0 || traffic_end == 0)) begin
      cycle_step();
      if (done_at == 0 && !define_busy && define_queue.size() == 0) begin
        done_at = cycle;
      end
      if (traffic_end == 0 && start_queue.size() == 0 && end_queue.size() == 0 && !start_offer && !end_offer &&
          !lanes_open() && !end_open) begin
        traffic_end = cycle;
      end
      if (cycle > offered_at + STALL_CYCLES) begin
        report($sformatf("%s: no def_done in %0d cycles", name, STALL_CYCLES));
        stalled = 1'b1;
      end
    end
    starts_beside_define = 1'b0;
    close_case(name);
    print_figure(name, $sformatf("define answered by def_done after %0d edges, %0d edges %s the last of 96 walk answers",
                                 int'(done_at - offered_at) - 1,
                                 done_at > traffic_end ? int'(done_at - traffic_end) : int'(traffic_end - done_at),
                                 done_at > traffic_end ? "after" : "before"));
  endtask

  // --------------------------------------------------------------------------
  // Order between kinds on one sequence
  // --------------------------------------------------------------------------
  // A walk end of S waits behind a walk start and a table read taken an edge
  // earlier, and the walker's next walk start of S is taken while it waits.
  // The walk end goes first, so the answer carries its count.
  task automatic order_end_then_start();
    string name;
    int    walked;
    name   = "order_end_then_start";
    walked = 464;
    if (!begin_case(name, $sformatf("walk end of %0d (count 3) and its next walk start, behind 468 and 472",
                                    walked))) begin
      return;
    end
    open_walk(walked);

    queue_start(468);
    queue_read(472);
    cycle_step();
    queue_end(walked, 3);
    queue_start(walked);
    wait_idle();
    close_order_case(name, "walk start", last_start_entry, 3);
  endtask

  // A table read of S waits behind a walk start taken at the same edge, and
  // the walk end of S is taken an edge later. The read goes first, so it
  // sees the entry still walking.
  task automatic order_read_then_end();
    string    name;
    int       walked;
    request_t walk_end;
    name   = "order_read_then_end";
    walked = 476;
    if (!begin_case(name, $sformatf("table read of %0d behind a walk start of 480, then its walk end (count 5)",
                                    walked))) begin
      return;
    end
    open_walk(walked);

    queue_start(480);
    queue_read(walked);
    cycle_step();
    walk_end         = end_request(walked, OWNER_BACKGROUND, 5);
    walk_end.follows = 1'b1;
    end_queue.push_back(walk_end);
    wait_idle();
    close_order_case(name, "table read", last_table_entry, 0);
  endtask

  // --------------------------------------------------------------------------
  // Fill after a drain of the count-down buffer
  // --------------------------------------------------------------------------
  // A table read of a sequence that misses fills the oldest line that no
  // lookup hits and no stage uses. With the count-down buffer empty the head
  // slot takes no line out, whatever number it still holds. After count-downs
  // of 5 that go through alone, the head slot holds the number shifted down
  // from the slot above it, which is 0 once four of them have gone. The 2.2
  // table compared that number with every tag, so the line of sequence 0 was
  // never a victim while the buffer stayed empty.
  task automatic expect_fill(string name, int seq, int oldest);
    fill_watch = seq;
    fill_seen  = 1'b0;
    queue_read(seq);
    wait_idle();
    fill_watch = -1;
    if (!fill_seen) begin
      report($sformatf("%s: the read of %0d made no fill", name, seq));
    end else if (fill_head_valid) begin
      report($sformatf("%s: the fill of %0d came with the count-down buffer holding %0d", name, seq, fill_head_seq));
    end else if (!fill_victim_valid || int'(fill_victim_tag) != oldest) begin
      report($sformatf("%s: fill of %0d took the line of sequence %0d (valid %0d), expected the oldest line, of sequence %0d, with the head slot empty and holding %0d",
                       name, seq, fill_victim_tag, fill_victim_valid, oldest, fill_head_seq));
    end
  endtask

  task automatic fill_after_drain();
    string name;
    int    counted;
    int    stale;
    int    stream_plan[$];
    int    countdowns;
    int    head_first;
    int    head_second;
    int    taken_first;
    int    taken_second;
    name       = "fill_after_drain";
    counted    = 5;
    stale      = 0;
    countdowns = 6;
    if (!begin_case(name, $sformatf("%0d count-downs of %0d drain the buffer, then fills of 47 and 54 with the buffer empty",
                                    countdowns, counted))) begin
      return;
    end
    repeat (countdowns) begin
      stream_plan.push_back(counted);
    end

    // Line of 5 the oldest after its count-downs
    table_queue.push_back(write_request(counted, entry_with(SEQ_IDLE, countdowns, 1'b0)));
    wait_idle();
    run_plan(stream_plan);
    wait_idle();
    for (int i = 0; i < 7; i++) begin
      queue_read(40 + i);
    end
    wait_idle();
    expect_fill(name, 47, counted);
    head_first  = int'(fill_head_seq);
    taken_first = int'(fill_victim_tag);

    // Line of 0 the oldest, 0 in the empty head slot
    queue_read(stale);
    wait_idle();
    table_queue.push_back(write_request(counted, entry_with(SEQ_IDLE, countdowns, 1'b0)));
    wait_idle();
    run_plan(stream_plan);
    wait_idle();
    for (int i = 0; i < 6; i++) begin
      queue_read(48 + i);
    end
    wait_idle();
    expect_fill(name, 54, stale);
    head_second  = int'(fill_head_seq);
    taken_second = int'(fill_victim_tag);
    close_case(name);
    print_figure(name, $sformatf("fill of 47 took the line of %0d and fill of 54 the line of %0d, head slot empty holding %0d and %0d",
                                 taken_first, taken_second, head_first, head_second));
  endtask

  // --------------------------------------------------------------------------
  // Five operations ahead of a sixth
  // --------------------------------------------------------------------------
  // Two walk ends, two walk starts and two table reads of macro 0 are queued
  // at once, so that the second read is offered with three requests held and
  // two more taken ahead of it. Count-downs of sixteen sequences of macro 0
  // in turn, mixed with count-downs of the six operations' own sequences,
  // make them miss, be refused, wait on the holding register and give way.
  // The queue is offered at eight phases of the count-down stream.
  task automatic six_deep_queue();
    string name;
    int    own [6];
    int    stream_plan[$];
    int    hold;
    name = "six_deep_queue";
    own  = '{484, 488, 492, 496, 500, 504};
    if (!begin_case(name, {"walk ends of 484 488, walk starts of 492 496, table reads of 500 504, ",
                           "count-downs of 128 to 188"})) begin
      return;
    end
    clear_case_figures();
    for (int phase = 0; phase < START_PHASES && !stalled; phase++) begin
      stream_plan.delete();
      for (int i = 0; i < 160; i++) begin
        stream_plan.push_back(i % 2 == 0 ? 128 + 4 * ((i / 2) % 16) : own[(i / 2) % 6]);
      end
      run_plan(stream_plan);
      cycle_step(24 + phase);
      queue_end(own[0], 0);
      queue_end(own[1], 0);
      queue_start(own[2]);
      queue_start(own[3]);
      queue_read(own[4]);
      queue_read(own[5]);
      wait_idle();
      source = SOURCE_NONE;
    end
    hold = case_hold;
    close_case(name);
    print_figure(name, $sformatf("longest lane hold %0d cycles, worst waits above", hold));
  endtask

  // ==========================================================================
  // Streams in order
  // ==========================================================================
  typedef enum int {
    PLAN_RUNS,
    PLAN_TURN,
    PLAN_RANDOM,
    PLAN_COPY,
    PLAN_MIXED,
    PLAN_WALKS,
    PLAN_HAZARDS,
    PLAN_WORST
  } plan_kind_t;

  typedef struct {
    string      name;
    plan_kind_t kind;
    int         seqs;
    int         longest;
    bit         one_macro;
    bit         control;
  } stream_t;

  stream_t streams[$];

  function automatic void add_stream(string name, plan_kind_t kind, int seqs, int longest, bit one_macro,
                                     bit control = 1'b0);
    stream_t stream;
    stream.name      = name;
    stream.kind      = kind;
    stream.seqs      = seqs;
    stream.longest   = longest;
    stream.one_macro = one_macro;
    stream.control   = control;
    streams.push_back(stream);
  endfunction

  function automatic void list_streams();
    add_stream("one_sequence",                   PLAN_RUNS,    1,  1, 1'b0);
    add_stream("three_runs_1_to_6_consecutive",  PLAN_RUNS,    3,  6, 1'b0);
    add_stream("three_runs_1_to_6_one_macro",    PLAN_RUNS,    3,  6, 1'b1);
    add_stream("control_mixed",                  PLAN_MIXED,   0,  0, 1'b0);
    add_stream("walks_with_completions",         PLAN_WALKS,   0,  0, 1'b0);
    add_stream("eight_runs_1_to_4_consecutive",  PLAN_RUNS,    8,  4, 1'b0);
    add_stream("eight_runs_1_to_4_one_macro",    PLAN_RUNS,    8,  4, 1'b1);
    add_stream("five_in_turn_consecutive",       PLAN_TURN,    5,  1, 1'b0);
    add_stream("five_in_turn_one_macro",         PLAN_TURN,    5,  1, 1'b1);
    add_stream("eight_in_turn_consecutive",      PLAN_TURN,    8,  1, 1'b0);
    add_stream("eight_in_turn_one_macro",        PLAN_TURN,    8,  1, 1'b1);
    add_stream("sixteen_in_turn_consecutive",    PLAN_TURN,    16, 1, 1'b0);
    add_stream("sixteen_in_turn_one_macro",      PLAN_TURN,    16, 1, 1'b1);
    add_stream("random_all_512",                 PLAN_RANDOM,  0,  0, 1'b0);
    add_stream("copy_completions",               PLAN_COPY,    0,  0, 1'b0);
    add_stream("control_hazards",                PLAN_HAZARDS, 0,  0, 1'b0);
    add_stream("sixteen_one_macro_with_control", PLAN_TURN,    16, 1, 1'b1, 1'b1);
    add_stream("random_all_512_with_control",    PLAN_RANDOM,  0,  0, 1'b0, 1'b1);
    add_stream("control_wait_worst",             PLAN_WORST,   0,  0, 1'b0);
  endfunction

  // Consecutive sequences start at 8; one-macro sequences are 128, 132, ...,
  // all in macro 0
  function automatic void stream_seqs(stream_t stream, output int seqs[$]);
    seqs.delete();
    for (int i = 0; i < stream.seqs; i++) begin
      seqs.push_back(stream.one_macro ? 128 + 4 * i : 8 + i);
    end
  endfunction

  // The mixed stream counts down three sequences only, beside walks that mark
  // no page and table accesses. The walk stream adds the completions of its
  // walks and of table-written entries. The hazard stream races walk ends
  // against the last count-downs, answers walk starts with wait, makes
  // definitions wait for count-downs, and has error completions.
  function automatic void dynamic_setup(plan_kind_t kind);
    scratch = '{500, 501, 502, 503};
    case (kind)
      PLAN_MIXED: begin
        background = '{8, 9, 10};
        pool       = '{200, 201, 202, 203, 204, 205, 206, 207};
        set_profile(25, 0, 0, 30, 100, 12, 4, 0, 8, 40);
      end
      PLAN_WALKS: begin
        background = '{8, 9, 10};
        pool       = '{200, 201, 202, 203, 204, 205, 206, 207};
        set_profile(25, 0, 0, 30, 5, 12, 4, 60, 8, 40);
      end
      PLAN_WORST: begin
        // Count-downs of sixteen sequences of macro 0 in turn miss on every
        // one, and the walks and table accesses also fall on macro 0, so
        // that control operations are refused and wait on its holding
        // register.
        background.delete();
        pool.delete();
        for (int i = 0; i < 16; i++) begin
          background.push_back(128 + 4 * i);
        end
        for (int slot = 0; slot < WALK_SLOTS; slot++) begin
          for (int turn = 0; turn < LANE_SEQS; turn++) begin
            lane_pool[slot][turn] = 256 + 4 * (LANE_SEQS * slot + turn);
            pool.push_back(lane_pool[slot][turn]);
          end
        end
        scratch = '{496, 500, 504, 508};
        set_profile(0, 0, 0, 0, 0, 0, 0, 50, 16, 56);
      end
      default: begin
        background = '{11, 12, 13};
        pool       = '{208, 209, 210, 211, 212, 213};
        set_profile(40, 8, 30, 60, 10, 25, 6, 60, 2, 30);
      end
    endcase
  endfunction

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    int    seed;
    int    seqs[$];
    int    stream_plan[$];
    string wait_from;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("inject=%s", inject)) begin
      inject = "";
    end
    if (!$value$plusargs("case=%s", only_case)) begin
      only_case = "";
    end
    if (!$value$plusargs("wait_from=%s", wait_from)) begin
      wait_from = "ahead";
    end
    if (wait_from != "ahead" && wait_from != "offer") begin
      $fatal(1, "+wait_from=%s: expected ahead or offer", wait_from);
    end
    from_offer = wait_from == "offer";
    wait_bound = from_offer ? OFFER_BOUND : CONTROL_BOUND;
    inject_model_countdown = inject == "model_countdown";
    random_state    = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    cycle           = 0;
    errors          = 0;
    stalled         = 1'b0;
    running         = 1'b0;
    source          = SOURCE_NONE;
    generating      = 1'b0;
    define_seq      = -1;
    define_busy     = 1'b0;
    end_open        = 1'b0;
    starts_beside_define = 1'b0;
    monitor_fault_done   = 1'b0;
    hold_on              = 1'b0;
    checked_executes     = 0;
    checked_reads        = 0;
    fill_watch           = -1;
    last_start_entry     = '0;
    last_table_entry     = '0;
    for (int kind = 0; kind < 3; kind++) begin
      unexecuted[kind] = 0;
    end
    clear_case_figures();
    worst_lanes     = 1'b0;
    background_turn = 1'b0;
    end_taken_seen  = 1'b0;
    start_first_now = 1'b0;
    phantom_at      = 0;
    cd_sets_seen    = 0;
    start_current   = '0;
    end_current     = '0;
    table_current   = '0;
    define_current  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_seq[lane] = -1;
    end
    for (int slot = 0; slot < WALK_SLOTS; slot++) begin
      walk_phase[slot] = WALK_IDLE;
    end
    for (int seq = 0; seq < SEQS; seq++) begin
      op_outstanding[seq] = 0;
      end_offered[seq]    = 1'b0;
      seen_noted[seq]     = 1'b0;
      is_scratch[seq]     = 1'b0;
      next_offload[seq]   = 1'b0;
    end
    for (int phase = 0; phase < PHASES_SHOWN; phase++) begin
      phase_counts[phase] = 0;
    end
    for (int kind = 0; kind < WAIT_KINDS; kind++) begin
      case_worst[kind]   = 0;
      case_answers[kind] = 0;
      answered_now[kind] = 1'b0;
    end
    model_reset();
    $display("seed %0d%s%s, control waits from the %s", seed, inject == "" ? "" : {", injected fault ", inject},
             only_case == "" ? "" : {", case ", only_case}, from_offer ? "offer" : "answer ahead");

    reset_and_clear();
    running = 1'b1;
    $display("WAIT %-34s %8s %8s %8s", "case, worst wait in edges", "wend", "wst", "table");
    read_back(1'b1);
    print_waits("read_back_after_reset");

    list_streams();
    foreach (streams[n]) begin
      if (only_case != "" && streams[n].name != only_case) begin
        continue;
      end
      stream_seqs(streams[n], seqs);
      case (streams[n].kind)
        PLAN_RUNS: begin
          runs_plan(seqs, streams[n].longest, stream_plan);
          $display("STREAM %s sequences%s", streams[n].name, seq_names(seqs));
        end
        PLAN_TURN: begin
          turn_plan(seqs, stream_plan);
          $display("STREAM %s sequences%s", streams[n].name, seq_names(seqs));
        end
        PLAN_RANDOM: begin
          random_plan(stream_plan);
          $display("STREAM %s sequences drawn from 0 to 511", streams[n].name);
        end
        PLAN_COPY: begin
          copy_plan(stream_plan);
          $display("STREAM %s %0d completions of walks on random sequences", streams[n].name, stream_plan.size());
        end
        default: begin
          dynamic_setup(streams[n].kind);
          $display("STREAM %s background%s, walks on%s, table writes to%s", streams[n].name,
                   seq_names(background), seq_names(pool), seq_names(scratch));
        end
      endcase

      // Control pool: sequences of the stream's macro, or spread over all four
      control_pool.delete();
      if (streams[n].control) begin
        for (int i = 0; i < 32; i++) begin
          control_pool.push_back(streams[n].one_macro ? 128 + 4 * i : 256 + 7 * i);
        end
        $display("STREAM %s control on%s", streams[n].name, seq_names(control_pool));
      end

      // The phantom fault is put into the first stream only
      phantom_at = (n == 0) ? 100 : 0;
      if (streams[n].kind == PLAN_WORST) begin
        worst_lanes     = 1'b1;
        background_turn = 1'b1;
        end_taken_seen  = 1'b0;
        ends_taken      = 0;
        worst_cycles    = 0;
        for (int slot = 0; slot < WALK_SLOTS; slot++) begin
          walk_wake[slot]  = 0;
          walk_turn[slot]  = 0;
          walk_count[slot] = slot;
        end
        dynamic_stream(streams[n].name);
        print_phases(streams[n].name);
        worst_lanes     = 1'b0;
        background_turn = 1'b0;
      end else if (streams[n].kind == PLAN_MIXED || streams[n].kind == PLAN_WALKS || streams[n].kind == PLAN_HAZARDS) begin
        dynamic_stream(streams[n].name);
      end else begin
        plan_stream(streams[n].name, stream_plan);
      end
    end

    define_behind_walk(505);

    // Directed cases of the control lane. The order of taking between kinds
    // came with the 141-edge rule, so only waits from the offer check it.
    define_gives_lane();
    walk_end_alone();
    run_low_mid_wait();
    reset_mid_wait();
    held_entry_chain();
    define_between_walks();
    order_end_then_start();
    if (from_offer) begin
      order_read_then_end();
    end
    six_deep_queue();
    fill_after_drain();

    // Every entry once more
    if (!stalled) begin
      read_back(1'b1);
      print_waits("read_back_at_end");
    end

    $display("CHECKED %0d ready sets (%0d at a walk end), %0d ready clears, %0d walk-start answers (%0d wait), %0d table answers, %0d definitions in %0d cycles, at most %0d orders open",
             checked_sets, checked_end_sets, checked_clears, checked_walk_answers, checked_waits,
             checked_table_answers, checked_defines, cycle, most_orders);
    $display("CHECKED %0d control executes and %0d macro reads", checked_executes, checked_reads);
    if (errors == 0 && !stalled) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL");
      $fatal(1, "sequence table unit bench failed with %0d errors", errors);
    end
  end

endmodule
