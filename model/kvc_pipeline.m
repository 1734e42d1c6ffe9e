-- ============================================================================
-- kvc_pipeline.m: walk, commit and admission pipeline by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  PAGES     : 4;
  BANKS     : 2;
  SEQS      : 2;
  LANES     : 2;
  SLOTS     : 2;
  DEPTH     : 2;
  PUSH      : 2;
  COMMANDS  : 2;
  ERRORS    : 1;
  DRAIN     : 64;

  -- Schedule commands offered by the clock rule
  CMD_NONE     : 0;
  CMD_RESUME   : 1;    -- 1 to 4: sequence, deadline
  CMD_OFFLOAD  : 5;    -- 5 and 6: sequence
  CMD_DEFINE   : 7;    -- 7 and 8: sequence
  CMD_MAP      : 9;    -- 9 to 12: page
  CMD_LAST     : 12;

type
  page_t     : 0..PAGES-1;
  bank_t     : 0..BANKS-1;
  half_t     : 0..1;
  seq_t      : 0..SEQS-1;
  lane_t     : 0..LANES-1;
  slot_t     : 0..SLOTS-1;
  depth_t    : 0..DEPTH-1;
  push_t     : 0..PUSH-1;
  deadline_t : 0..1;
  count_t    : -PAGES..2*PAGES;
  number_t   : 0..2*PAGES;
  command_t  : 0..CMD_LAST;
  answer_t   : 0..2*SLOTS;

  tier_t     : enum { SRAM, HBM };
  state_t    : enum { IDLE, RESUMING, OFFLOADING };
  kind_t     : enum { PREFETCH, DEMOTE };
  opcode_t   : enum { PAGE_MAP, SEQ_DEFINE, RESUME, OFFLOAD };
  step_t     : enum { FREE, READ, WALK, ENDING };

-- ----------------------------------------------------------------------------
-- Tables and registers
-- ----------------------------------------------------------------------------
  entry_t : record
    tier      : tier_t;
    in_flight : boolean;
  end;

  sequence_t : record
    state      : state_t;
    pending    : count_t;
    error_flag : boolean;
    walking    : boolean;
  end;

  intake_t : record
    valid     : boolean;
    opcode    : opcode_t;
    seq       : seq_t;
    page      : page_t;
    tier      : tier_t;
    deadline  : deadline_t;
  end;

  response_t : record
    valid     : boolean;
    mark      : array [half_t] of boolean;
    foreign   : boolean;
  end;

  push_entry_t : record
    valid     : boolean;
    page      : page_t;
  end;

  lane_state_t : record
    step        : step_t;
    seq         : seq_t;
    kind        : kind_t;
    deadline    : deadline_t;
    word        : bank_t;
    asked       : boolean;
    response    : response_t;
    walked      : boolean;
    marked      : array [page_t] of boolean;
    count       : number_t;
    push        : array [push_t] of push_entry_t;
    map_pending : boolean;
  end;

  migration_t : record
    valid     : boolean;
    page      : page_t;
    seq       : seq_t;
    kind      : kind_t;
    deadline  : deadline_t;
  end;

  slot_entry_t : record
    valid     : boolean;
    page      : page_t;
    seq       : seq_t;
    kind      : kind_t;
    returned  : boolean;
  end;

  completion_t : record
    valid     : boolean;
    slot      : slot_t;
    good      : boolean;
  end;

  result_t : record
    valid     : boolean;
    page      : page_t;
    seq       : seq_t;
    kind      : kind_t;
    good      : boolean;
  end;

  map_t : record
    valid     : boolean;
    page      : page_t;
    tier      : tier_t;
  end;

  countdown_t : record
    valid     : boolean;
    seq       : seq_t;
    good      : boolean;
  end;

  machine_t : record
    shared      : boolean;
    bank        : array [page_t] of entry_t;
    sequence    : array [seq_t] of sequence_t;
    ready       : array [seq_t] of boolean;
    intake      : intake_t;
    lane        : array [lane_t] of lane_state_t;
    first       : lane_t;
    queue       : array [depth_t] of migration_t;
    fifo        : migration_t;
    slot        : array [slot_t] of slot_entry_t;
    cpl_in      : completion_t;
    cpl_match   : result_t;
    commit      : result_t;
    map         : map_t;
    countdown   : countdown_t;

    -- Environment budgets
    commands_left : 0..COMMANDS;
    errors_left   : 0..ERRORS;

    -- Ghost state for the properties
    remapped    : array [seq_t] of boolean;
    shared_mark : array [seq_t] of boolean;
  end;

var
  m : machine_t;

-- ----------------------------------------------------------------------------
-- Page ranges
-- ----------------------------------------------------------------------------
-- Sequence 0 holds pages 0 and 1, and page 2 too when shared. Sequence 1
-- holds pages 2 and 3.
function in_range(var x : machine_t; s : seq_t; p : page_t) : boolean;
begin
  if s = 0 then
    return p < 2 | (x.shared & p = 2);
  else
    return p >= 2;
  endif;
end;

function first_word(s : seq_t) : bank_t;
begin
  if s = 0 then
    return 0;
  else
    return 1;
  endif;
end;

function last_word(var x : machine_t; s : seq_t) : bank_t;
begin
  if s = 0 & !x.shared then
    return 0;
  else
    return 1;
  endif;
end;

function bank_of(p : page_t) : bank_t;
begin
  return p / 2;
end;

-- ----------------------------------------------------------------------------
-- Queries of the current state
-- ----------------------------------------------------------------------------
function needs_move(var x : machine_t; p : page_t; k : kind_t) : boolean;
begin
  if k = PREFETCH then
    return x.bank[p].tier != SRAM;
  else
    return x.bank[p].tier = SRAM;
  endif;
end;

function in_lane(var x : machine_t; s : seq_t) : boolean;
begin
  return exists l : lane_t do
    x.lane[l].step != FREE & x.lane[l].seq = s
  endexists;
end;

function push_empty(var x : machine_t; l : lane_t) : boolean;
begin
  return forall i : push_t do !x.lane[l].push[i].valid endforall;
end;

-- A RESUME waits for the sequence's demotions and an OFFLOAD for its
-- prefetches, counted down or not.
function must_wait(var x : machine_t; l : lane_t) : boolean;
begin
  alias s : x.lane[l].seq do
    return x.sequence[s].pending != 0
         & ((x.lane[l].kind = PREFETCH & x.sequence[s].state = OFFLOADING)
          | (x.lane[l].kind = DEMOTE & x.sequence[s].state = RESUMING));
  endalias;
end;

function ready_rule(q : sequence_t) : boolean;
begin
  return q.state = RESUMING & q.pending = 0 & !q.error_flag & !q.walking;
end;

function busy(var x : machine_t; s : seq_t) : boolean;
begin
  return (exists i : slot_t do x.slot[i].valid & x.slot[i].seq = s endexists)
       | (x.cpl_match.valid & x.cpl_match.seq = s)
       | (x.countdown.valid & x.countdown.seq = s);
end;

function queued(var x : machine_t; s : seq_t) : boolean;
begin
  return (exists l : lane_t do
            x.lane[l].step = WALK & x.lane[l].seq = s & !push_empty(x, l)
          endexists)
       | (exists i : depth_t do x.queue[i].valid & x.queue[i].seq = s endexists)
       | (x.fifo.valid & x.fifo.seq = s);
end;

function final_tier(t : tier_t; k : kind_t; good : boolean) : tier_t;
begin
  if !good then
    return t;
  elsif k = PREFETCH then
    return SRAM;
  else
    return HBM;
  endif;
end;

-- Data in SRAM with no migration left to run, seen from the copy engines:
-- a completion that was accepted counts before its COMMIT reaches the bank.
function resident(var x : machine_t; p : page_t) : boolean;
begin
  for i : slot_t do
    if x.cpl_in.valid & x.cpl_in.slot = i & x.slot[i].valid
       & x.slot[i].page = p then
      return final_tier(x.bank[p].tier, x.slot[i].kind, x.cpl_in.good) = SRAM;
    endif;
  endfor;
  if x.cpl_match.valid & x.cpl_match.page = p then
    return final_tier(x.bank[p].tier, x.cpl_match.kind, x.cpl_match.good) = SRAM;
  endif;
  if x.commit.valid & x.commit.page = p then
    return final_tier(x.bank[p].tier, x.commit.kind, x.commit.good) = SRAM;
  endif;
  return x.bank[p].tier = SRAM & !x.bank[p].in_flight;
end;

function free_slot(var x : machine_t) : slot_t;
begin
  for i : slot_t do
    if !x.slot[i].valid then
      return i;
    endif;
  endfor;
  error "no free scoreboard slot";
end;

procedure clear_lane(var l : lane_state_t);
begin
  l.step := FREE;
  undefine l.seq;
  undefine l.kind;
  undefine l.deadline;
  undefine l.word;
  undefine l.asked;
  undefine l.response;
  undefine l.walked;
  undefine l.marked;
  undefine l.count;
  undefine l.push;
  undefine l.map_pending;
end;

procedure clear_migration(var e : migration_t);
begin
  e.valid := false;
  undefine e.page;
  undefine e.seq;
  undefine e.kind;
  undefine e.deadline;
end;

procedure clear_result(var r : result_t);
begin
  r.valid := false;
  undefine r.page;
  undefine r.seq;
  undefine r.kind;
  undefine r.good;
end;

procedure clear_slot(var e : slot_entry_t);
begin
  e.valid := false;
  undefine e.page;
  undefine e.seq;
  undefine e.kind;
  undefine e.returned;
end;

procedure clear_intake(var c : intake_t);
begin
  c.valid := false;
  undefine c.opcode;
  undefine c.seq;
  undefine c.page;
  undefine c.tier;
  undefine c.deadline;
end;

procedure start_migration(p : page_t; s : seq_t; k : kind_t);
begin
  if k = PREFETCH then
    m.bank[p].tier := HBM;
    m.sequence[s].state := RESUMING;
  else
    m.bank[p].tier := SRAM;
    m.sequence[s].state := OFFLOADING;
  endif;
  m.bank[p].in_flight := true;
  m.sequence[s].pending := 1;
  m.slot[0].valid := true;
  m.slot[0].page := p;
  m.slot[0].seq := s;
  m.slot[0].kind := k;
  m.slot[0].returned := false;
end;

-- ----------------------------------------------------------------------------
-- Start: tables configured and idle
-- ----------------------------------------------------------------------------
-- Pages 0 and 1 are alike to both walks, so page 1 is the one in SRAM
-- when only one of them is. A run can start with one migration of an
-- earlier walk outstanding: a prefetch of page 2 for sequence 1, or a
-- demotion of page 1 for sequence 0.
ruleset low : 0..2; high : 0..3; shared : boolean; earlier : 0..2 do
  startstate "configured"
  begin
    m.shared := shared;
    for p : page_t do
      m.bank[p].tier := HBM;
      m.bank[p].in_flight := false;
    endfor;
    if low >= 1 then
      m.bank[1].tier := SRAM;
    endif;
    if low = 2 then
      m.bank[0].tier := SRAM;
    endif;
    if high = 1 | high = 3 then
      m.bank[2].tier := SRAM;
    endif;
    if high >= 2 then
      m.bank[3].tier := SRAM;
    endif;
    for s : seq_t do
      m.sequence[s].state := IDLE;
      m.sequence[s].pending := 0;
      m.sequence[s].error_flag := false;
      m.sequence[s].walking := false;
      m.ready[s] := false;
      m.remapped[s] := false;
      m.shared_mark[s] := false;
    endfor;
    clear_intake(m.intake);
    for l : lane_t do
      clear_lane(m.lane[l]);
    endfor;
    undefine m.first;
    for i : depth_t do
      clear_migration(m.queue[i]);
    endfor;
    clear_migration(m.fifo);
    for i : slot_t do
      clear_slot(m.slot[i]);
    endfor;
    m.cpl_in.valid := false;
    undefine m.cpl_in.slot;
    undefine m.cpl_in.good;
    clear_result(m.cpl_match);
    clear_result(m.commit);
    m.map.valid := false;
    undefine m.map.page;
    undefine m.map.tier;
    m.countdown.valid := false;
    undefine m.countdown.seq;
    undefine m.countdown.good;
    -- The rest of the earlier walk's range is where that walk left it.
    if earlier = 1 then
      start_migration(2, 1, PREFETCH);
      m.bank[3].tier := SRAM;
    elsif earlier = 2 then
      start_migration(1, 0, DEMOTE);
      m.bank[0].tier := HBM;
      if shared then
        m.bank[2].tier := HBM;
      endif;
    endif;
    m.commands_left := COMMANDS;
    m.errors_left := ERRORS;
  endstartstate;
endruleset;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------
-- Every register is written from the state before the edge (x) into the
-- state after it (n). The inputs of the cycle are a schedule command, a
-- completion (slot and status) and desc_ready.
function inputs_allowed(var x : machine_t; command : command_t;
                        answer : answer_t; take : boolean) : boolean;
begin
  return (command = CMD_NONE | (!x.intake.valid & x.commands_left > 0))
       & (answer = 0
          | (!x.cpl_in.valid
             & x.slot[(answer - 1) / 2].valid
             & !x.slot[(answer - 1) / 2].returned
             & ((answer - 1) % 2 = 0 | x.errors_left > 0)))
       & (!take
          | (x.fifo.valid & exists i : slot_t do !x.slot[i].valid endexists));
end;

procedure clock(var x : machine_t; var n : machine_t; command : command_t;
                answer : answer_t; take : boolean);
  var s            : seq_t;
      p            : page_t;
      i            : slot_t;
      l            : lane_t;
      winner       : 0..LANES+2;
      commit_grant : boolean;
      map_grant    : boolean;
      bypass       : array [seq_t] of boolean;
      admit        : boolean;
      ended        : array [seq_t] of boolean;
      counted      : array [seq_t] of boolean;
      dispatched   : boolean;
      defined      : boolean;
      match_moves  : boolean;
      pick         : 0..LANES;
      at           : 0..DEPTH;
      entry        : migration_t;
      target       : lane_t;
  begin
    -- ------------------------------------------------------------------------
    -- Crossbar and residency banks
    -- ------------------------------------------------------------------------
    -- Fixed priority at every bank: COMMIT, then PAGE_MAP, then the walker
    -- lanes in order.
    commit_grant := false;
    map_grant := false;
    for b : bank_t do
      winner := 0;
      if x.commit.valid & bank_of(x.commit.page) = b then
        winner := LANES + 1;
      elsif x.map.valid & bank_of(x.map.page) = b then
        winner := LANES + 2;
      else
        for l2 : lane_t do
          if winner = 0 & x.lane[l2].step = WALK & x.lane[l2].asked
             & x.lane[l2].word = b then
            winner := l2 + 1;
          endif;
        endfor;
      endif;

      if winner >= 1 & winner <= LANES then
        l := winner - 1;
        alias ln : x.lane[l] do
          if ln.map_pending & x.map.valid & bank_of(x.map.page) = b then
            error "WALK overtook an earlier PAGE_MAP";
          endif;
          n.lane[l].asked := false;
          n.lane[l].response.valid := true;
          n.lane[l].response.foreign := false;
          for h : half_t do
            n.lane[l].response.mark[h] := false;
            p := b * 2 + h;
            if in_range(x, ln.seq, p) then
              if x.bank[p].in_flight then
                if !ln.marked[p] then
                  n.lane[l].response.foreign := true;
                endif;
              elsif needs_move(x, p, ln.kind) & !ln.marked[p] then
                n.bank[p].in_flight := true;
                n.lane[l].response.mark[h] := true;
                for t : seq_t do
                  if t != ln.seq & in_range(x, t, p) then
                    n.shared_mark[t] := true;
                  endif;
                endfor;
              endif;
            endif;
          endfor;
        endalias;
      elsif winner = LANES + 1 then
        commit_grant := true;
        p := x.commit.page;
        if !x.bank[p].in_flight then
          error "COMMIT to a page not in flight";
        endif;
        n.bank[p].tier := final_tier(x.bank[p].tier, x.commit.kind, x.commit.good);
        n.bank[p].in_flight := false;
        clear_result(n.commit);
      elsif winner = LANES + 2 then
        map_grant := true;
        p := x.map.page;
        if !x.bank[p].in_flight then
          n.bank[p].tier := x.map.tier;
          for t : seq_t do
            if in_range(x, t, p) & (x.sequence[t].state != IDLE | in_lane(x, t)) then
              n.remapped[t] := true;
            endif;
          endfor;
        endif;
        n.map.valid := false;
        undefine n.map.page;
        undefine n.map.tier;
        for l2 : lane_t do
          if x.lane[l2].step != FREE then
            n.lane[l2].map_pending := false;
          endif;
        endfor;
      endif;
    endfor;

    -- ------------------------------------------------------------------------
    -- Sequence table and ready vector
    -- ------------------------------------------------------------------------
    -- All operations on one sequence in one cycle are one read-modify-write:
    -- SEQ_DEFINE, walk start, count-down, walk end, then the ready rule.
    defined := false;
    for t : seq_t do
      ended[t] := false;
      counted[t] := false;
      bypass[t] := false;
    endfor;

    if x.intake.valid & x.intake.opcode = SEQ_DEFINE
       & !in_lane(x, x.intake.seq) & x.sequence[x.intake.seq].pending = 0 then
      defined := true;
      s := x.intake.seq;
      n.sequence[s].state := IDLE;
      n.sequence[s].pending := 0;
      n.sequence[s].error_flag := false;
      n.ready[s] := false;
      n.remapped[s] := false;
      n.shared_mark[s] := false;
    endif;

    for l2 : lane_t do
      if x.lane[l2].step = READ & !must_wait(x, l2) then
        s := x.lane[l2].seq;
        if x.lane[l2].kind = PREFETCH then
          n.sequence[s].state := RESUMING;
          n.sequence[s].error_flag := false;
        else
          n.sequence[s].state := OFFLOADING;
        endif;
        n.sequence[s].walking := true;
        n.ready[s] := false;
        n.remapped[s] := false;
        n.shared_mark[s] := false;
        n.lane[l2].step := WALK;
        n.lane[l2].word := first_word(s);
        n.lane[l2].asked := false;
        n.lane[l2].response.valid := false;
        n.lane[l2].response.foreign := false;
        for h : half_t do
          n.lane[l2].response.mark[h] := false;
        endfor;
        n.lane[l2].walked := false;
        for q : page_t do
          n.lane[l2].marked[q] := false;
        endfor;
        n.lane[l2].count := 0;
        for k : push_t do
          n.lane[l2].push[k].valid := false;
          undefine n.lane[l2].push[k].page;
        endfor;
        if x.lane[1 - l2].step = WALK | x.lane[1 - l2].step = ENDING then
          n.first := 1 - l2;
        endif;
      endif;
    endfor;

    if x.countdown.valid then
      s := x.countdown.seq;
      counted[s] := true;
      if x.sequence[s].state = IDLE then
        error "count-down for an idle sequence";
      endif;
      if defined & x.intake.seq = s then
        error "count-down in the cycle of SEQ_DEFINE";
      endif;
      n.sequence[s].pending := n.sequence[s].pending - 1;
      if !x.countdown.good then
        n.sequence[s].error_flag := true;
        n.ready[s] := false;
      endif;
    endif;

    for l2 : lane_t do
      if x.lane[l2].step = ENDING then
        s := x.lane[l2].seq;
        ended[s] := true;
        n.sequence[s].pending := n.sequence[s].pending + x.lane[l2].count;
        n.sequence[s].walking := false;
        clear_lane(n.lane[l2]);
        undefine n.first;
      endif;
    endfor;

    for t : seq_t do
      if (counted[t] | ended[t]) & ready_rule(n.sequence[t]) then
        n.ready[t] := true;
        bypass[t] := counted[t];
      endif;
    endfor;

    -- ------------------------------------------------------------------------
    -- Admission read: ready bit with the commit bypass, and busy
    -- ------------------------------------------------------------------------
    for t : seq_t do
      admit := x.ready[t] | bypass[t];
      if admit & !x.remapped[t] & !x.shared_mark[t] then
        for q : page_t do
          if in_range(x, t, q) & !resident(x, q) then
            error "admitted with a page not in SRAM or in flight";
          endif;
        endfor;
      endif;
      if x.sequence[t].state = RESUMING & !x.sequence[t].error_flag
         & (x.sequence[t].walking | x.sequence[t].pending != 0)
         & !(admit | busy(x, t) | queued(x, t) | x.sequence[t].walking) then
        error "admit and busy both low with the sequence's work outstanding";
      endif;
    endfor;

    -- ------------------------------------------------------------------------
    -- Walker lanes
    -- ------------------------------------------------------------------------
    for l2 : lane_t do
      if x.lane[l2].step = WALK then
        alias ln : x.lane[l2] do
          if ln.response.valid then
            n.lane[l2].response.valid := false;
            n.lane[l2].response.foreign := false;
            for h : half_t do
              n.lane[l2].response.mark[h] := false;
              if ln.response.mark[h] then
                p := ln.word * 2 + h;
                n.lane[l2].marked[p] := true;
                n.lane[l2].count := n.lane[l2].count + 1;
                if !n.lane[l2].push[0].valid then
                  n.lane[l2].push[0].valid := true;
                  n.lane[l2].push[0].page := p;
                else
                  n.lane[l2].push[1].valid := true;
                  n.lane[l2].push[1].page := p;
                endif;
              endif;
            endfor;
            if !ln.response.foreign then
              if ln.word = last_word(x, ln.seq) then
                n.lane[l2].walked := true;
                undefine n.lane[l2].word;
              else
                n.lane[l2].word := ln.word + 1;
              endif;
            endif;
          elsif !ln.asked & !ln.walked & push_empty(x, l2) then
            -- Push-buffer credit: room for two pages per WALK in flight
            n.lane[l2].asked := true;
          elsif !ln.asked & ln.walked & push_empty(x, l2) then
            n.lane[l2].step := ENDING;
          endif;
        endalias;
      endif;
    endfor;

    -- ------------------------------------------------------------------------
    -- Prefetch queue, descriptor FIFO and scoreboard
    -- ------------------------------------------------------------------------
    -- The high-water mark of the FIFO is one descriptor.
    if take then
      i := free_slot(x);
      n.slot[i].valid := true;
      n.slot[i].page := x.fifo.page;
      n.slot[i].seq := x.fifo.seq;
      n.slot[i].kind := x.fifo.kind;
      n.slot[i].returned := false;
      clear_migration(n.fifo);
    elsif !x.fifo.valid & x.queue[0].valid then
      n.fifo := x.queue[0];
      n.queue[0] := x.queue[1];
      clear_migration(n.queue[1]);
    endif;

    -- Insert: earliest deadline among waiting lanes, then the oldest walk
    pick := 0;
    for l2 : lane_t do
      if x.lane[l2].step = WALK & x.lane[l2].push[0].valid then
        if pick = 0 then
          pick := l2 + 1;
        elsif x.lane[l2].deadline < x.lane[pick - 1].deadline then
          pick := l2 + 1;
        elsif x.lane[l2].deadline = x.lane[pick - 1].deadline
              & !isundefined(x.first) & x.first = l2 then
          pick := l2 + 1;
        endif;
      endif;
    endfor;
    if pick > 0 & !n.queue[DEPTH - 1].valid then
      target := pick - 1;
      entry.valid := true;
      entry.page := x.lane[target].push[0].page;
      entry.seq := x.lane[target].seq;
      entry.kind := x.lane[target].kind;
      entry.deadline := x.lane[target].deadline;
      n.lane[target].push[0] := n.lane[target].push[1];
      n.lane[target].push[1].valid := false;
      undefine n.lane[target].push[1].page;
      at := 0;
      for j : depth_t do
        if n.queue[j].valid & n.queue[j].deadline <= entry.deadline then
          at := j + 1;
        endif;
      endfor;
      if at = 0 then
        n.queue[1] := n.queue[0];
      endif;
      n.queue[at] := entry;
    endif;

    -- ------------------------------------------------------------------------
    -- Completion path
    -- ------------------------------------------------------------------------
    match_moves := false;
    if x.cpl_match.valid & (!x.commit.valid | commit_grant) then
      match_moves := true;
      n.commit := x.cpl_match;
      n.countdown.valid := true;
      n.countdown.seq := x.cpl_match.seq;
      n.countdown.good := x.cpl_match.good;
      clear_result(n.cpl_match);
    elsif x.countdown.valid then
      n.countdown.valid := false;
      undefine n.countdown.seq;
      undefine n.countdown.good;
    endif;

    if x.cpl_in.valid & (!x.cpl_match.valid | match_moves) then
      i := x.cpl_in.slot;
      n.cpl_match.valid := true;
      n.cpl_match.page := x.slot[i].page;
      n.cpl_match.seq := x.slot[i].seq;
      n.cpl_match.kind := x.slot[i].kind;
      n.cpl_match.good := x.cpl_in.good;
      clear_slot(n.slot[i]);
      n.cpl_in.valid := false;
      undefine n.cpl_in.slot;
      undefine n.cpl_in.good;
    endif;

    if answer > 0 then
      i := (answer - 1) / 2;
      n.cpl_in.valid := true;
      n.cpl_in.slot := i;
      n.cpl_in.good := (answer - 1) % 2 = 0;
      n.slot[i].returned := true;
      if !n.cpl_in.good then
        n.errors_left := x.errors_left - 1;
      endif;
    endif;

    -- ------------------------------------------------------------------------
    -- Intake
    -- ------------------------------------------------------------------------
    dispatched := defined;
    if x.intake.valid & x.intake.opcode = PAGE_MAP & !x.map.valid then
      dispatched := true;
      n.map.valid := true;
      n.map.page := x.intake.page;
      n.map.tier := x.intake.tier;
    elsif x.intake.valid
          & (x.intake.opcode = RESUME | x.intake.opcode = OFFLOAD)
          & !in_lane(x, x.intake.seq)
          & exists l2 : lane_t do x.lane[l2].step = FREE endexists then
      dispatched := true;
      if x.lane[0].step = FREE then
        l := 0;
      else
        l := 1;
      endif;
      n.lane[l].step := READ;
      n.lane[l].seq := x.intake.seq;
      if x.intake.opcode = RESUME then
        n.lane[l].kind := PREFETCH;
      else
        n.lane[l].kind := DEMOTE;
      endif;
      n.lane[l].deadline := x.intake.deadline;
      n.lane[l].map_pending := x.map.valid & !map_grant;
    endif;
    if dispatched then
      clear_intake(n.intake);
    endif;

    if command != CMD_NONE then
      n.commands_left := x.commands_left - 1;
      n.intake.valid := true;
      if command < CMD_OFFLOAD then
        n.intake.opcode := RESUME;
        n.intake.seq := (command - CMD_RESUME) / 2;
        n.intake.deadline := (command - CMD_RESUME) % 2;
      elsif command < CMD_DEFINE then
        n.intake.opcode := OFFLOAD;
        n.intake.seq := command - CMD_OFFLOAD;
        n.intake.deadline := 1;
      elsif command < CMD_MAP then
        n.intake.opcode := SEQ_DEFINE;
        n.intake.seq := command - CMD_DEFINE;
      else
        -- A PAGE_MAP moves the page to the other of SRAM and HBM.
        n.intake.opcode := PAGE_MAP;
        n.intake.page := command - CMD_MAP;
        if x.bank[command - CMD_MAP].tier = SRAM then
          n.intake.tier := HBM;
        else
          n.intake.tier := SRAM;
        endif;
      endif;
    endif;

  end;

ruleset command : command_t; answer : answer_t; take : boolean do
  rule "clock"
    inputs_allowed(m, command, answer, take)
  ==>
  var n : machine_t;
  begin
    n := m;
    clock(m, n, command, answer, take);
    m := n;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
-- Migration records of a page: marked in a WALK answer, pushed, queued, in
-- the FIFO, in a scoreboard slot, matched or on its way to the bank.
function records(var x : machine_t; p : page_t) : number_t;
var n : number_t;
begin
  n := 0;
  for l : lane_t do
    if x.lane[l].step = WALK then
      if x.lane[l].response.valid & bank_of(p) = x.lane[l].word
         & x.lane[l].response.mark[p % 2] then
        n := n + 1;
      endif;
      for k : push_t do
        if x.lane[l].push[k].valid & x.lane[l].push[k].page = p then
          n := n + 1;
        endif;
      endfor;
    endif;
  endfor;
  for i : depth_t do
    if x.queue[i].valid & x.queue[i].page = p then
      n := n + 1;
    endif;
  endfor;
  if x.fifo.valid & x.fifo.page = p then
    n := n + 1;
  endif;
  for i : slot_t do
    if x.slot[i].valid & x.slot[i].page = p then
      n := n + 1;
    endif;
  endfor;
  if x.cpl_match.valid & x.cpl_match.page = p then
    n := n + 1;
  endif;
  if x.commit.valid & x.commit.page = p then
    n := n + 1;
  endif;
  return n;
end;

function quiescent(var x : machine_t) : boolean;
begin
  return !x.intake.valid
       & (forall l : lane_t do x.lane[l].step = FREE endforall)
       & (forall p : page_t do !x.bank[p].in_flight endforall)
       & !x.cpl_in.valid & !x.cpl_match.valid & !x.commit.valid
       & !x.map.valid & !x.countdown.valid;
end;

-- Bounded progress: from any state, with no new command, desc_ready high
-- and every descriptor answered good at once in slot order, the engine
-- must be idle within DRAIN cycles.
function drains() : boolean;
var now   : machine_t;
    after : machine_t;
    answer : answer_t;
begin
  now := m;
  for cycle := 1 to DRAIN do
    if quiescent(now) then
      return true;
    endif;
    answer := 0;
    if !now.cpl_in.valid then
      for i : slot_t do
        if answer = 0 & now.slot[i].valid & !now.slot[i].returned then
          answer := i * 2 + 1;
        endif;
      endfor;
    endif;
    after := now;
    clock(now, after, CMD_NONE, answer,
          now.fifo.valid & exists i : slot_t do !now.slot[i].valid endexists);
    now := after;
  endfor;
  return quiescent(now);
end;

invariant "ownership: one migration a page"
  forall p : page_t do
    records(m, p) <= 1 & (m.bank[p].in_flight = (records(m, p) = 1))
  endforall;

invariant "order: one command a sequence past the intake"
  forall l : lane_t do
    (m.lane[l].step != FREE & m.lane[1 - l].step != FREE)
    -> m.lane[l].seq != m.lane[1 - l].seq
  endforall;

invariant "order: queue held by deadline"
  (m.queue[0].valid & m.queue[1].valid)
  -> m.queue[0].deadline <= m.queue[1].deadline;

invariant "ready bit follows the ready rule"
  forall s : seq_t do
    m.ready[s] = ready_rule(m.sequence[s])
  endforall;

invariant "deadlock: every walk ends and every migration completes"
  drains();
