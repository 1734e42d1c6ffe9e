-- ============================================================================
-- kvc_messages.m: page-migration messages of Dholak-KVC
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  PAGES     : 4;
  SEQS      : 2;
  LANES     : 2;
  SLOTS     : 2;
  COMMANDS  : 3;
  RESETS    : 1;

type
  page_t    : 0..PAGES-1;
  word_t    : 0..PAGES/2-1;
  half_t    : 0..1;
  seq_t     : 0..SEQS-1;
  lane_t    : 0..LANES-1;
  length_t  : 0..PAGES;
  count_t   : -PAGES..COMMANDS*PAGES;
  number_t  : 0..COMMANDS*PAGES;

  tier_t    : enum { SRAM, HBM, UNMAPPED };
  state_t   : enum { IDLE, RESUMING, OFFLOADING };
  kind_t    : enum { PREFETCH, DEMOTE };
  phase_t   : enum { NONE, QUEUED, ISSUED, DONE };
  opcode_t  : enum { SEQ_DEFINE, RESUME, OFFLOAD };
  step_t    : enum { FREE, WAITING, WALKING, ENDING };

-- ----------------------------------------------------------------------------
-- Tables
-- ----------------------------------------------------------------------------
  entry_t : record
    tier      : tier_t;
    in_flight : boolean;
  end;

  -- One migration a page at most, so the queue, scoreboard and commit path
  -- are kept per page.
  migration_t : record
    phase     : phase_t;
    seq       : seq_t;
    kind      : kind_t;
    good      : boolean;
  end;

  sequence_t : record
    state      : state_t;
    base       : page_t;
    length     : length_t;
    pending    : count_t;
    error_flag : boolean;
    walking    : boolean;
    ready      : boolean;
  end;

  countdown_t : record
    valid     : boolean;
    seq       : seq_t;
    good      : boolean;
  end;

  command_t : record
    opcode    : opcode_t;
    seq       : seq_t;
    base      : page_t;
    length    : length_t;
  end;

  lane_state_t : record
    step      : step_t;
    seq       : seq_t;
    kind      : kind_t;
    word      : word_t;
    marked    : array [page_t] of boolean;
    count     : number_t;
  end;

var
  bank       : array [page_t] of entry_t;
  migration  : array [page_t] of migration_t;
  sequence   : array [seq_t] of sequence_t;
  countdown  : countdown_t;
  intake     : command_t;
  lane       : array [lane_t] of lane_state_t;
  old_work   : array [page_t] of boolean;
  issue_en   : boolean;

  -- Environment budgets
  commands_left : 0..COMMANDS;
  resets_left   : 0..RESETS;
  maps_left     : 0..1;
  defines_left  : 0..1;
  errors_left   : 0..1;
  offloads_left : 0..1;

  -- Ghost state for the properties
  remapped    : array [seq_t] of boolean;
  shared_mark : array [seq_t] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function in_range(s : seq_t; p : page_t) : boolean;
begin
  return sequence[s].length > 0
       & p >= sequence[s].base
       & p < sequence[s].base + sequence[s].length;
end;

function first_word(s : seq_t) : word_t;
begin
  return sequence[s].base / 2;
end;

function last_word(s : seq_t) : word_t;
begin
  return (sequence[s].base + sequence[s].length - 1) / 2;
end;

function needs_move(p : page_t; k : kind_t) : boolean;
begin
  if k = PREFETCH then
    return bank[p].tier != SRAM;
  else
    return bank[p].tier = SRAM;
  endif;
end;

function in_lane(s : seq_t) : boolean;
begin
  return exists l : lane_t do
    lane[l].step != FREE & lane[l].seq = s
  endexists;
end;

function free_lane() : lane_t;
begin
  for l : lane_t do
    if lane[l].step = FREE then
      return l;
    endif;
  endfor;
  error "no free lane";
end;

function issued_count() : number_t;
var n : number_t;
begin
  n := 0;
  for p : page_t do
    if migration[p].phase = ISSUED then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function has_phase(s : seq_t; ph : phase_t) : boolean;
begin
  return exists p : page_t do
    migration[p].phase = ph & migration[p].seq = s
  endexists;
end;

-- A completion still on its way to the count-down is outstanding too, so
-- the wait reads the pending count rather than the queue and scoreboard.
function outstanding(s : seq_t) : boolean;
begin
  return sequence[s].pending != 0;
end;

function walk_count(s : seq_t) : number_t;
begin
  for l : lane_t do
    if lane[l].step != FREE & lane[l].seq = s & !isundefined(lane[l].count) then
      return lane[l].count;
    endif;
  endfor;
  return 0;
end;

function expected_pending(s : seq_t) : number_t;
var n : number_t;
begin
  n := 0;
  if countdown.valid & countdown.seq = s then
    n := 1;
  endif;
  for p : page_t do
    if (migration[p].phase = QUEUED | migration[p].phase = ISSUED)
       & migration[p].seq = s then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function ready_rule(s : seq_t) : boolean;
begin
  return sequence[s].state = RESUMING
       & sequence[s].pending = 0
       & !sequence[s].error_flag
       & !sequence[s].walking;
end;

function busy(s : seq_t) : boolean;
begin
  return has_phase(s, ISSUED)
       | (countdown.valid & countdown.seq = s);
end;

-- Data in SRAM with no migration left to run, seen from the copy engines
function resident(p : page_t) : boolean;
begin
  if migration[p].phase = NONE then
    return bank[p].tier = SRAM & !bank[p].in_flight;
  elsif migration[p].phase = DONE then
    return (migration[p].kind = PREFETCH) = migration[p].good;
  else
    return false;
  endif;
end;

procedure clear_migration(p : page_t);
begin
  migration[p].phase := NONE;
  undefine migration[p].seq;
  undefine migration[p].kind;
  undefine migration[p].good;
end;

procedure clear_lane(l : lane_t);
begin
  lane[l].step := FREE;
  undefine lane[l].seq;
  undefine lane[l].kind;
  undefine lane[l].word;
  undefine lane[l].marked;
  undefine lane[l].count;
end;

procedure clear_countdown();
begin
  countdown.valid := false;
  undefine countdown.seq;
  undefine countdown.good;
end;

-- The completion path takes the next completion once the last one has
-- reached both the bank and the sequence table.
function completion_idle() : boolean;
begin
  return !countdown.valid
       & !exists p : page_t do migration[p].phase = DONE endexists;
end;

procedure set_ready(s : seq_t);
begin
  if ready_rule(s) then
    sequence[s].ready := true;
  endif;
end;

procedure clear_engine();
begin
  for p : page_t do
    bank[p].tier := UNMAPPED;
    bank[p].in_flight := false;
    clear_migration(p);
  endfor;
  for s : seq_t do
    sequence[s].state := IDLE;
    sequence[s].base := 0;
    sequence[s].length := 0;
    sequence[s].pending := 0;
    sequence[s].error_flag := false;
    sequence[s].walking := false;
    sequence[s].ready := false;
  endfor;
  clear_countdown();
  for l : lane_t do
    clear_lane(l);
  endfor;
  undefine intake;
  issue_en := false;
end;

-- ----------------------------------------------------------------------------
-- Start: tables configured, issue enabled
-- ----------------------------------------------------------------------------
-- Pages 0 and 1 are alike to both walks, so page 1 is the one in SRAM
-- when only one of them is.
ruleset low : 0..2; high : 0..3; shared : boolean do
  startstate "configured"
  begin
    clear_engine();
    for p : page_t do
      bank[p].tier := HBM;
      old_work[p] := false;
    endfor;
    if low >= 1 then
      bank[1].tier := SRAM;
    endif;
    if low = 2 then
      bank[0].tier := SRAM;
    endif;
    if high = 1 | high = 3 then
      bank[2].tier := SRAM;
    endif;
    if high >= 2 then
      bank[3].tier := SRAM;
    endif;
    sequence[0].base := 0;
    sequence[1].base := 2;
    sequence[1].length := 2;
    if shared then
      sequence[0].length := 3;
    else
      sequence[0].length := 2;
    endif;
    issue_en := true;
    commands_left := COMMANDS;
    resets_left := RESETS;
    maps_left := 1;
    defines_left := 1;
    errors_left := 1;
    offloads_left := 1;
    for s : seq_t do
      remapped[s] := false;
      shared_mark[s] := false;
    endfor;
  endstartstate;
endruleset;

-- ----------------------------------------------------------------------------
-- Scheduler: schedule link
-- ----------------------------------------------------------------------------
-- A PAGE_MAP moves the page to the other of SRAM and HBM. It never waits in
-- the intake, so it takes effect as it is accepted.
ruleset p : page_t do
  rule "PAGE_MAP"
    isundefined(intake.opcode) & commands_left > 0 & maps_left > 0
  ==>
  begin
    commands_left := commands_left - 1;
    maps_left := maps_left - 1;
    if !bank[p].in_flight then
      if bank[p].tier = SRAM then
        bank[p].tier := HBM;
      else
        bank[p].tier := SRAM;
      endif;
      for s : seq_t do
        if in_range(s, p) & (sequence[s].state != IDLE | in_lane(s)) then
          remapped[s] := true;
        endif;
      endfor;
    endif;
  endrule;
endruleset;

-- Sequence 0 is redefined to share page 2 with sequence 1 or not.
ruleset length : 2..3 do
  rule "send SEQ_DEFINE"
    isundefined(intake.opcode) & commands_left > 0 & defines_left > 0
  ==>
  begin
    intake.opcode := SEQ_DEFINE;
    intake.seq := 0;
    intake.base := 0;
    intake.length := length;
    commands_left := commands_left - 1;
    defines_left := defines_left - 1;
  endrule;
endruleset;

ruleset s : seq_t; o : opcode_t do
  rule "send RESUME or OFFLOAD"
    isundefined(intake.opcode) & commands_left > 0
    & (o = RESUME | (o = OFFLOAD & offloads_left > 0))
  ==>
  begin
    if o = OFFLOAD then
      offloads_left := offloads_left - 1;
    endif;
    intake.opcode := o;
    intake.seq := s;
    commands_left := commands_left - 1;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Intake
-- ----------------------------------------------------------------------------
-- A RESUME waits for the sequence's demotions and an OFFLOAD for its
-- prefetches.
function must_wait(l : lane_t) : boolean;
begin
  alias s : lane[l].seq do
    return outstanding(s)
         & ((lane[l].kind = PREFETCH & sequence[s].state = OFFLOADING)
          | (lane[l].kind = DEMOTE & sequence[s].state = RESUMING));
  endalias;
end;

procedure start_walk(l : lane_t);
begin
  alias s : lane[l].seq do
    if lane[l].kind = PREFETCH then
      sequence[s].state := RESUMING;
      sequence[s].error_flag := false;
    else
      sequence[s].state := OFFLOADING;
    endif;
    sequence[s].ready := false;
    sequence[s].walking := true;
    remapped[s] := false;
    shared_mark[s] := false;
    for p : page_t do
      lane[l].marked[p] := false;
    endfor;
    lane[l].count := 0;
    if sequence[s].length = 0 then
      lane[l].step := ENDING;
    else
      lane[l].step := WALKING;
      lane[l].word := first_word(s);
    endif;
  endalias;
end;

rule "apply SEQ_DEFINE"
  !isundefined(intake.opcode) & intake.opcode = SEQ_DEFINE
  & !in_lane(intake.seq) & !outstanding(intake.seq)
==>
begin
  alias s : intake.seq do
    sequence[s].base := intake.base;
    sequence[s].length := intake.length;
    sequence[s].state := IDLE;
    sequence[s].pending := 0;
    sequence[s].error_flag := false;
    sequence[s].ready := false;
    remapped[s] := false;
  endalias;
  undefine intake;
endrule;

rule "dispatch to lane"
  !isundefined(intake.opcode)
  & (intake.opcode = RESUME | intake.opcode = OFFLOAD)
  & !in_lane(intake.seq)
  & exists l : lane_t do lane[l].step = FREE endexists
==>
var l : lane_t;
begin
  l := free_lane();
  lane[l].step := WAITING;
  lane[l].seq := intake.seq;
  if intake.opcode = RESUME then
    lane[l].kind := PREFETCH;
  else
    lane[l].kind := DEMOTE;
  endif;
  undefine intake;
  if !must_wait(l) then
    start_walk(l);
  endif;
endrule;

-- ----------------------------------------------------------------------------
-- Walker lanes
-- ----------------------------------------------------------------------------
ruleset l : lane_t do
  rule "walk start"
    lane[l].step = WAITING & !must_wait(l)
  ==>
  begin
    start_walk(l);
  endrule;

  -- WALK: one atomic read-modify-write of a residency word
  rule "walk word"
    lane[l].step = WALKING
  ==>
  var p : page_t;
      foreign : boolean;
  begin
    alias s : lane[l].seq do
      foreign := false;
      for h : half_t do
        p := lane[l].word * 2 + h;
        if in_range(s, p) then
          if bank[p].in_flight then
            if !lane[l].marked[p] then
              foreign := true;
            endif;
          elsif needs_move(p, lane[l].kind) & !lane[l].marked[p] then
            if migration[p].phase != NONE then
              error "page marked with a migration outstanding";
            endif;
            bank[p].in_flight := true;
            migration[p].phase := QUEUED;
            migration[p].seq := s;
            migration[p].kind := lane[l].kind;
            lane[l].marked[p] := true;
            for t : seq_t do
              if t != s & in_range(t, p) then
                shared_mark[t] := true;
              endif;
            endfor;
            lane[l].count := lane[l].count + 1;
          endif;
        endif;
      endfor;
      if !foreign then
        if lane[l].word = last_word(s) then
          lane[l].step := ENDING;
          undefine lane[l].word;
        else
          lane[l].word := lane[l].word + 1;
        endif;
      endif;
    endalias;
  endrule;

  rule "walk end"
    lane[l].step = ENDING
  ==>
  begin
    alias s : lane[l].seq do
      sequence[s].pending := sequence[s].pending + lane[l].count;
      sequence[s].walking := false;
      set_ready(s);
    endalias;
    clear_lane(l);
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Issue: any queued page, in any order
-- ----------------------------------------------------------------------------
ruleset p : page_t do
  rule "issue descriptor"
    migration[p].phase = QUEUED & issue_en & issued_count() < SLOTS
  ==>
  begin
    if !bank[p].in_flight then
      error "descriptor for a page not in flight";
    endif;
    migration[p].phase := ISSUED;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Copy engines and the completion port
-- ----------------------------------------------------------------------------
procedure accept_completion(p : page_t; good : boolean);
begin
  if !issue_en then
    return;
  endif;
  switch migration[p].phase
  case ISSUED:
    migration[p].phase := DONE;
    migration[p].good := good;
    countdown.valid := true;
    countdown.seq := migration[p].seq;
    countdown.good := good;
  case NONE, QUEUED, DONE:
  endswitch;
end;

ruleset p : page_t; good : boolean do
  rule "copy engine completes"
    completion_idle() & migration[p].phase = ISSUED & !old_work[p]
    & (good -> bank[p].tier != UNMAPPED)
    & (!good -> (bank[p].tier = UNMAPPED | errors_left > 0))
  ==>
  begin
    if !good & bank[p].tier != UNMAPPED then
      errors_left := errors_left - 1;
    endif;
    accept_completion(p, good);
  endrule;

  rule "copy engine completes pre-reset work"
    completion_idle() & old_work[p]
  ==>
  begin
    if issue_en then
      error "pre-reset completion after ISSUE_EN";
    endif;
    old_work[p] := false;
    accept_completion(p, good);
  endrule;

  -- A stray completion for a page with a descriptor out would match it,
  -- which the copy engines must never cause.
  rule "stray completion"
    completion_idle() & migration[p].phase != ISSUED
  ==>
  begin
    accept_completion(p, good);
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Commit to the bank and count-down in the sequence table
-- ----------------------------------------------------------------------------
ruleset p : page_t do
  rule "COMMIT"
    migration[p].phase = DONE
  ==>
  begin
    if !bank[p].in_flight then
      error "COMMIT to a page not in flight";
    endif;
    if migration[p].good then
      if migration[p].kind = PREFETCH then
        bank[p].tier := SRAM;
      else
        bank[p].tier := HBM;
      endif;
    endif;
    bank[p].in_flight := false;
    clear_migration(p);
  endrule;
endruleset;

rule "count-down"
  countdown.valid
==>
begin
  alias s : countdown.seq do
    if sequence[s].state = IDLE then
      error "count-down for an idle sequence";
    endif;
    if !countdown.good then
      sequence[s].error_flag := true;
      sequence[s].ready := false;
    endif;
    sequence[s].pending := sequence[s].pending - 1;
    set_ready(s);
  endalias;
  clear_countdown();
endrule;

-- ----------------------------------------------------------------------------
-- Core reset and ISSUE_EN
-- ----------------------------------------------------------------------------
-- The copy engines keep every descriptor they were given and answer it
-- after the reset.
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for p : page_t do
    if migration[p].phase = ISSUED then
      old_work[p] := true;
    endif;
  endfor;
  clear_engine();
  for s : seq_t do
    remapped[s] := false;
    shared_mark[s] := false;
  endfor;
endrule;

rule "set ISSUE_EN"
  !issue_en & !exists p : page_t do old_work[p] endexists
==>
begin
  issue_en := true;
endrule;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "ownership: one migration a page"
  forall p : page_t do
    migration[p].phase != NONE -> bank[p].in_flight
  endforall;

invariant "scoreboard within its slots"
  issued_count() <= SLOTS;

invariant "pending count matches the migrations"
  forall s : seq_t do
    sequence[s].pending + walk_count(s) = expected_pending(s)
  endforall;

invariant "order: one command a sequence past the intake"
  forall l : lane_t do forall m : lane_t do
    (l != m & lane[l].step != FREE & lane[m].step != FREE)
    -> lane[l].seq != lane[m].seq
  endforall endforall;

invariant "ready bit follows the ready rule"
  forall s : seq_t do
    sequence[s].ready = ready_rule(s)
  endforall;

invariant "data: admit only with the range in SRAM"
    forall s : seq_t do
      sequence[s].ready & !remapped[s] & !shared_mark[s] ->
        forall p : page_t do in_range(s, p) -> resident(p) endforall
    endforall;

invariant "admit, busy, walk or queue until the last completion"
    forall s : seq_t do
      (sequence[s].state = RESUMING & !sequence[s].error_flag
       & (sequence[s].walking | expected_pending(s) != 0))
      -> (sequence[s].ready | busy(s) | sequence[s].walking | has_phase(s, QUEUED))
    endforall;

liveness "every walk ends and every migration completes"
  isundefined(intake.opcode)
  & forall l : lane_t do lane[l].step = FREE endforall
  & forall p : page_t do migration[p].phase = NONE & !old_work[p] endforall
  & !countdown.valid;
