-- ============================================================================
-- kvc_seqcache.m: sequence-table entry cache by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  SEQS        : 6;
  MACROS      : 2;
  FIRST_MACRO : 4;      -- sequences in macro 0, the rest in macro 1
  LINES       : 3;
  SLOTS       : 2;
  COUNT       : 2;
  MODULUS     : 8;
  WRITE_MARK  : 4;      -- added by a walk start or table write

  -- Bounds in cycles, the smallest that pass at these sizes. CTL_LIMIT is a
  -- wait measured on three lines and two control kinds. It is no proof of
  -- the 141 edges derived for the full-size table.
  CD_LIMIT    : 4;
  CTL_LIMIT   : 15;
  DRAIN       : 7;

  -- Seeded faults of the -bad run
  --   0  none
  --   1  a miss does not wait for its own entry in the holding register
  --   2  the victim may be the line of the next count-down
  --   3  a control operation that gave way does not go first
  --   4  a miss does not wait for a write-back that meets a full register
  --   5  the control lane's turn to read ends with any cycle it does not ask
  --   6  a walk end is served ahead of an older walk start or table access
  FAULT       : 0;

type
  seq_t      : scalarset(SEQS);
  macro_t    : 0..MACROS-1;
  line_t     : scalarset(LINES);
  age_t      : 0..LINES-1;
  slot_t     : 0..SLOTS-1;
  count_t    : 1..COUNT;
  value_t    : 0..MODULUS-1;
  cd_wait_t  : 0..CD_LIMIT+1;
  ctl_wait_t : 0..CTL_LIMIT+1;

  -- Control kinds. OTHER stands for a walk start and a table access, with or
  -- without a change of the entry.
  kind_t     : enum { WALK_END, OTHER };
  offer_t    : enum { OFFER_END, OFFER_WRITE, OFFER_READ };

-- ----------------------------------------------------------------------------
-- Lines, buffers and registers
-- ----------------------------------------------------------------------------
-- An entry is reduced to one number: its pending count, plus WRITE_MARK for
-- every walk start or table write, which stands for the other fields they
-- change. Every stored number is kept relative to the reference, the plain
-- sum of the operations accepted so far, so a correct table holds the same
-- values whatever the reference is.
  line_state_t : record
    valid  : boolean;
    tag    : seq_t;
    dirty  : boolean;
    data   : value_t;
    age    : age_t;
  end;

  slot_entry_t : record
    valid  : boolean;
    seq    : seq_t;
    count  : count_t;
  end;

  request_t : record
    valid  : boolean;
    seq    : seq_t;
    modify : boolean;
  end;

  cd_stage_t : record
    valid  : boolean;
    seq    : seq_t;
    count  : count_t;
    line   : line_t;
    fill   : boolean;
    rdata  : value_t;
  end;

  ctl_stage_t : record
    valid  : boolean;
    kind   : kind_t;
    seq    : seq_t;
    modify : boolean;
    line   : line_t;
    fill   : boolean;
    rdata  : value_t;
  end;

  leaving_t : record
    valid  : boolean;
    seq    : seq_t;
    line   : line_t;
  end;

  held_t : record
    valid  : boolean;
    seq    : seq_t;
    data   : value_t;
  end;

  decision_t : record
    c_valid  : boolean;
    c_seq    : seq_t;
    k_valid  : boolean;
    k_kind   : kind_t;
    k_seq    : seq_t;
    gave_way : boolean;
    found    : boolean;
    victim   : line_t;
    c_wants  : boolean;
    k_wants  : boolean;
    c_fill   : boolean;
    k_fill   : boolean;
    c_go     : boolean;
    k_go     : boolean;
    fill     : boolean;
    fill_seq : seq_t;
  end;

  machine_t : record
    home        : array [seq_t] of macro_t;
    line        : array [line_t] of line_state_t;
    slot        : array [slot_t] of slot_entry_t;
    request     : array [kind_t] of request_t;
    cd_stage    : cd_stage_t;
    ctl_stage   : ctl_stage_t;
    leaving     : leaving_t;
    held        : array [macro_t] of held_t;
    memory      : array [seq_t] of value_t;
    fill_first  : boolean;
    gave_way    : boolean;
    end_first   : boolean;    -- age order, defined while both requests are held

    -- Waits for the bounds
    cd_wait     : cd_wait_t;
    ctl_wait    : array [kind_t] of ctl_wait_t;
  end;

var
  m : machine_t;

-- ----------------------------------------------------------------------------
-- State queries
-- ----------------------------------------------------------------------------
function cached(var x : machine_t; s : seq_t) : boolean;
begin
  return exists i : line_t do x.line[i].valid & x.line[i].tag = s endexists;
end;

function line_of(var x : machine_t; s : seq_t) : line_t;
begin
  for i : line_t do
    if x.line[i].valid & x.line[i].tag = s then
      return i;
    endif;
  endfor;
  error "no line holds the sequence";
end;

function is_held(var x : machine_t; s : seq_t) : boolean;
begin
  return x.held[x.home[s]].valid & x.held[x.home[s]].seq = s;
end;

function is_leaving(var x : machine_t; s : seq_t) : boolean;
begin
  return x.leaving.valid & x.leaving.seq = s;
end;

-- A miss waits while its own entry is leaving its line or is held, and while
-- the entry leaving now goes to its macro and that macro's register is full.
function blocked(var x : machine_t; s : seq_t) : boolean;
begin
  return is_leaving(x, s)
       | (FAULT != 1 & is_held(x, s))
       | (FAULT != 4 & x.leaving.valid & x.home[x.leaving.seq] = x.home[s]
          & x.held[x.home[s]].valid);
end;

-- Control lane: the oldest held kind that is not in execute
function waiting(var x : machine_t; k : kind_t) : boolean;
begin
  return x.request[k].valid & !(x.ctl_stage.valid & x.ctl_stage.kind = k);
end;

function control_valid(var x : machine_t) : boolean;
begin
  return exists k : kind_t do waiting(x, k) endexists;
end;

function control_kind(var x : machine_t) : kind_t;
begin
  if waiting(x, WALK_END) & waiting(x, OTHER) then
    if FAULT = 6 | x.end_first then
      return WALK_END;
    endif;
    return OTHER;
  elsif waiting(x, WALK_END) then
    return WALK_END;
  elsif waiting(x, OTHER) then
    return OTHER;
  endif;
  error "no control request";
end;

function kind_of(offer : offer_t) : kind_t;
begin
  if offer = OFFER_END then
    return WALK_END;
  endif;
  return OTHER;
end;

-- The used line becomes the youngest.
procedure touch(var n : machine_t; used : line_t);
var pivot : age_t;
begin
  pivot := n.line[used].age;
  for i : line_t do
    if n.line[i].age < pivot then
      n.line[i].age := n.line[i].age + 1;
    endif;
  endfor;
  n.line[used].age := 0;
end;

function plus(v : value_t; d : 0..MODULUS) : value_t;
begin
  return (v + d) % MODULUS;
end;

function minus(v : value_t; d : 0..MODULUS) : value_t;
begin
  return (v + MODULUS - d) % MODULUS;
end;

procedure clear_slot(var e : slot_entry_t);
begin
  e.valid := false;
  undefine e.seq;
  undefine e.count;
end;

procedure clear_request(var r : request_t);
begin
  r.valid := false;
  undefine r.seq;
  undefine r.modify;
end;

procedure clear_cd_stage(var e : cd_stage_t);
begin
  e.valid := false;
  undefine e.seq;
  undefine e.count;
  undefine e.line;
  undefine e.fill;
  undefine e.rdata;
end;

procedure clear_ctl_stage(var e : ctl_stage_t);
begin
  e.valid := false;
  undefine e.kind;
  undefine e.seq;
  undefine e.modify;
  undefine e.line;
  undefine e.fill;
  undefine e.rdata;
end;

procedure clear_leaving(var e : leaving_t);
begin
  e.valid := false;
  undefine e.seq;
  undefine e.line;
end;

procedure clear_held(var e : held_t);
begin
  e.valid := false;
  undefine e.seq;
  undefine e.data;
end;

-- ----------------------------------------------------------------------------
-- Copies of an entry
-- ----------------------------------------------------------------------------
-- A line filled in the lookup cycle gets its data at the end of the execute
-- cycle, and until then it holds the leaving entry or nothing.
function filling(var x : machine_t; i : line_t) : boolean;
begin
  return (x.cd_stage.valid & x.cd_stage.fill & x.cd_stage.line = i)
       | (x.ctl_stage.valid & x.ctl_stage.fill & x.ctl_stage.line = i);
end;

function defined_value(var v : value_t) : 0..MODULUS;
begin
  if isundefined(v) then
    return MODULUS;
  endif;
  return v;
end;

-- The copy that the next operation of a sequence must see: its line, the
-- macro word read for a fill in execute, the line it is leaving, the holding
-- register, or the macro. A copy with no value gives MODULUS.
function current(var x : machine_t; s : seq_t) : 0..MODULUS;
var i : line_t;
begin
  if cached(x, s) then
    i := line_of(x, s);
    if x.cd_stage.valid & x.cd_stage.fill & x.cd_stage.line = i then
      return defined_value(x.cd_stage.rdata);
    elsif x.ctl_stage.valid & x.ctl_stage.fill & x.ctl_stage.line = i then
      return defined_value(x.ctl_stage.rdata);
    endif;
    return defined_value(x.line[i].data);
  elsif is_leaving(x, s) then
    return defined_value(x.line[x.leaving.line].data);
  elsif is_held(x, s) then
    return defined_value(x.held[x.home[s]].data);
  endif;
  return defined_value(x.memory[s]);
end;

-- Operations accepted and not yet written to a line
function outstanding(var x : machine_t; s : seq_t) : value_t;
var total : 0..MODULUS*3;
begin
  total := 0;
  for i : slot_t do
    if x.slot[i].valid & x.slot[i].seq = s then
      total := total + x.slot[i].count;
    endif;
  endfor;
  if x.cd_stage.valid & x.cd_stage.seq = s then
    total := total + x.cd_stage.count;
  endif;
  if x.request[WALK_END].valid & x.request[WALK_END].seq = s then
    total := total + MODULUS - 1;
  endif;
  if x.request[OTHER].valid & x.request[OTHER].seq = s & x.request[OTHER].modify then
    total := total + MODULUS - WRITE_MARK;
  endif;
  return total % MODULUS;
end;

-- An accepted operation moves the reference, so every live copy of its
-- sequence moves the other way. A copy that no operation may read
-- again (a clean victim, the macro word under a dirty line) is undefined.
procedure shift(var n : machine_t; s : seq_t; d : 0..MODULUS);
begin
  for i : line_t do
    if n.leaving.valid & n.leaving.line = i then
      if n.leaving.seq = s & !isundefined(n.line[i].data) then
        n.line[i].data := plus(n.line[i].data, d);
      endif;
    elsif n.line[i].valid & n.line[i].tag = s & !filling(n, i)
          & !isundefined(n.line[i].data) then
      n.line[i].data := plus(n.line[i].data, d);
    endif;
  endfor;
  if n.cd_stage.valid & n.cd_stage.fill & n.cd_stage.seq = s
     & !isundefined(n.cd_stage.rdata) then
    n.cd_stage.rdata := plus(n.cd_stage.rdata, d);
  endif;
  if n.ctl_stage.valid & n.ctl_stage.fill & n.ctl_stage.seq = s
     & !isundefined(n.ctl_stage.rdata) then
    n.ctl_stage.rdata := plus(n.ctl_stage.rdata, d);
  endif;
  if is_held(n, s) then
    n.held[n.home[s]].data := plus(n.held[n.home[s]].data, d);
  endif;
  if !isundefined(n.memory[s]) then
    n.memory[s] := plus(n.memory[s], d);
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start: after the engine reset and the clearing pass
-- ----------------------------------------------------------------------------
-- A miss held up by a write-back that meets a full register needs four
-- sequences of one macro besides the other lines' two, so the macros are
-- shared unevenly.
startstate "cleared"
var number : 0..SEQS;
begin
  number := 0;
  for s : seq_t do
    m.home[s] := number / FIRST_MACRO;
    m.memory[s] := 0;
    number := number + 1;
  endfor;
  number := 0;
  for i : line_t do
    m.line[i].valid := false;
    undefine m.line[i].tag;
    m.line[i].dirty := false;
    undefine m.line[i].data;
    m.line[i].age := number;
    number := number + 1;
  endfor;
  for i : slot_t do
    clear_slot(m.slot[i]);
  endfor;
  for k : kind_t do
    clear_request(m.request[k]);
  endfor;
  clear_cd_stage(m.cd_stage);
  clear_ctl_stage(m.ctl_stage);
  clear_leaving(m.leaving);
  for j : macro_t do
    clear_held(m.held[j]);
  endfor;
  m.fill_first := false;
  m.gave_way := false;
  undefine m.end_first;
  m.cd_wait := 0;
  for k : kind_t do
    m.ctl_wait[k] := 0;
  endfor;
endstartstate;

-- ----------------------------------------------------------------------------
-- Lookup
-- ----------------------------------------------------------------------------
-- The lookup cycle's decisions, from the registers alone
procedure lookup(var x : machine_t; var d : decision_t);
var same      : boolean;
    k_first   : boolean;
    c_try     : boolean;
    k_try     : boolean;
    c_hit     : boolean;
    k_hit     : boolean;
    candidate : array [line_t] of boolean;
begin
  -- Lane requests
  d.c_valid := x.slot[0].valid;
  if d.c_valid then
    d.c_seq := x.slot[0].seq;
  endif;
  d.k_valid := control_valid(x);
  if d.k_valid then
    d.k_kind := control_kind(x);
    d.k_seq := x.request[d.k_kind].seq;
  endif;

  -- Meet rule and hits
  same    := d.c_valid & d.k_valid & d.c_seq = d.k_seq;
  k_first := d.k_valid & x.gave_way & FAULT != 3;
  c_try   := d.c_valid & !(same & k_first);
  k_try   := d.k_valid & !(same & !k_first);
  c_hit   := d.c_valid & cached(x, d.c_seq);
  k_hit   := d.k_valid & cached(x, d.k_seq);
  d.gave_way := same & !k_first;

  -- Victim line
  for i : line_t do
    candidate[i] := true;
  endfor;
  if c_hit then
    candidate[line_of(x, d.c_seq)] := false;
  endif;
  if k_hit then
    candidate[line_of(x, d.k_seq)] := false;
  endif;
  if x.cd_stage.valid then
    candidate[x.cd_stage.line] := false;
  endif;
  if x.ctl_stage.valid then
    candidate[x.ctl_stage.line] := false;
  endif;
  if FAULT != 2 & x.slot[1].valid & cached(x, x.slot[1].seq) then
    candidate[line_of(x, x.slot[1].seq)] := false;
  endif;

  -- The lowest empty line is the youngest empty line, because empty lines
  -- keep their order of age from the reset.
  d.found := false;
  for i : line_t do
    if candidate[i] & !x.line[i].valid
       & (!d.found | x.line[i].age < x.line[d.victim].age) then
      d.found := true;
      d.victim := i;
    endif;
  endfor;
  for i : line_t do
    if !d.found & candidate[i] then
      d.found := true;
      d.victim := i;
    elsif candidate[i] & x.line[i].valid & x.line[d.victim].valid
          & x.line[i].age > x.line[d.victim].age then
      d.victim := i;
    endif;
  endfor;

  -- Macro read: one a cycle, count-down lane first
  d.c_wants := c_try & !c_hit & !blocked(x, d.c_seq);
  d.k_wants := k_try & !k_hit & !blocked(x, d.k_seq);
  d.c_fill  := d.c_wants & d.found & !(x.fill_first & d.k_wants);
  d.k_fill  := d.k_wants & d.found & !d.c_fill;
  d.c_go    := c_try & (c_hit | d.c_fill);
  d.k_go    := k_try & (k_hit | d.k_fill);
  d.fill    := d.c_fill | d.k_fill;
  if d.c_fill then
    d.fill_seq := d.c_seq;
  elsif d.k_fill then
    d.fill_seq := d.k_seq;
  endif;
end;

-- The design's eight lines always leave a victim, because at most four are
-- excluded. The model's lines can all be excluded. The search leaves out the
-- states in which a miss would then need a victim, and the drain below lets
-- such a miss wait.
function victim_missing(var x : machine_t) : boolean;
var d : decision_t;
begin
  lookup(x, d);
  return (d.c_wants | d.k_wants) & !d.found;
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------
-- Every register is written from the state before the edge (x) into the
-- state after it (n). The inputs of the cycle are a count-down and at most
-- one control request.
procedure clock(var x : machine_t; var n : machine_t;
                cd_on : boolean; var cd_seq : seq_t;
                ctl_on : boolean; offer : offer_t; var ctl_seq : seq_t);
  var d            : decision_t;
      seen         : value_t;
      evict_here   : boolean;
      read_here    : boolean;
      write_held   : boolean;
      write_evict  : boolean;
      hold_evict   : boolean;
      joins        : 0..SLOTS;
      placed       : boolean;
  begin
    lookup(x, d);
    if x.fill_first & d.k_wants & d.found & !d.k_fill then
      error "control lane refused the read twice";
    endif;
    if FAULT = 5 then
      n.fill_first := d.k_wants & !d.k_fill;
    else
      n.fill_first := d.k_valid & !d.k_go & (x.fill_first | d.k_wants);
    endif;
    n.gave_way   := d.gave_way;

    -- ------------------------------------------------------------------------
    -- Tag replaced at the end of the lookup cycle
    -- ------------------------------------------------------------------------
    if d.fill then
      n.line[d.victim].valid := true;
      n.line[d.victim].tag := d.fill_seq;
      n.line[d.victim].dirty := false;
      if x.line[d.victim].valid & x.line[d.victim].dirty then
        n.leaving.valid := true;
        n.leaving.seq := x.line[d.victim].tag;
        n.leaving.line := d.victim;
      else
        clear_leaving(n.leaving);
        undefine n.line[d.victim].data;
      endif;
    else
      clear_leaving(n.leaving);
    endif;

    -- ------------------------------------------------------------------------
    -- Execute: count-down lane
    -- ------------------------------------------------------------------------
    if x.cd_stage.valid then
      alias e : x.cd_stage do
        if e.fill then
          seen := e.rdata;
        else
          seen := x.line[e.line].data;
        endif;
        n.line[e.line].data := minus(seen, e.count);
        n.line[e.line].dirty := true;
        undefine n.memory[e.seq];
      endalias;
    endif;

    -- ------------------------------------------------------------------------
    -- Execute: control lane, request released as the cycle ends
    -- ------------------------------------------------------------------------
    if x.ctl_stage.valid then
      alias e : x.ctl_stage do
        if e.fill then
          seen := e.rdata;
        else
          seen := x.line[e.line].data;
        endif;
        if e.kind = WALK_END then
          n.line[e.line].data := plus(seen, 1);
        elsif e.modify then
          n.line[e.line].data := plus(seen, WRITE_MARK);
        else
          n.line[e.line].data := seen;
        endif;
        if e.kind = WALK_END | e.modify then
          n.line[e.line].dirty := true;
          undefine n.memory[e.seq];
        endif;
        clear_request(n.request[e.kind]);
      endalias;
    endif;

    if x.ctl_stage.valid then
      touch(n, x.ctl_stage.line);
    endif;
    if x.cd_stage.valid then
      touch(n, x.cd_stage.line);
    endif;

    -- ------------------------------------------------------------------------
    -- Macros and holding registers
    -- ------------------------------------------------------------------------
    for j : macro_t do
      evict_here  := x.leaving.valid & x.home[x.leaving.seq] = j;
      read_here   := d.fill & x.home[d.fill_seq] = j;
      write_held  := x.held[j].valid & !read_here;
      write_evict := evict_here & !x.held[j].valid & !read_here;
      hold_evict  := evict_here & (x.held[j].valid | read_here);

      if evict_here & read_here & x.held[j].valid then
        error "holding register overflow";
      endif;

      if write_held then
        n.memory[x.held[j].seq] := x.held[j].data;
        clear_held(n.held[j]);
      endif;
      if write_evict then
        n.memory[x.leaving.seq] := x.line[x.leaving.line].data;
      endif;
      if hold_evict then
        n.held[j].valid := true;
        n.held[j].seq := x.leaving.seq;
        n.held[j].data := x.line[x.leaving.line].data;
      endif;
    endfor;

    -- ------------------------------------------------------------------------
    -- Execute stage registers
    -- ------------------------------------------------------------------------
    if d.c_go then
      n.cd_stage.valid := true;
      n.cd_stage.seq := d.c_seq;
      n.cd_stage.count := x.slot[0].count;
      n.cd_stage.fill := d.c_fill;
      if d.c_fill then
        n.cd_stage.line := d.victim;
        if isundefined(x.memory[d.c_seq]) then
          error "a miss read a stale macro word";
        endif;
        n.cd_stage.rdata := x.memory[d.c_seq];
      else
        n.cd_stage.line := line_of(x, d.c_seq);
        undefine n.cd_stage.rdata;
      endif;
    else
      clear_cd_stage(n.cd_stage);
    endif;

    if d.k_go then
      n.ctl_stage.valid := true;
      n.ctl_stage.kind := d.k_kind;
      n.ctl_stage.seq := d.k_seq;
      if d.k_kind = OTHER then
        n.ctl_stage.modify := x.request[OTHER].modify;
      else
        undefine n.ctl_stage.modify;
      endif;
      n.ctl_stage.fill := d.k_fill;
      if d.k_fill then
        n.ctl_stage.line := d.victim;
        if isundefined(x.memory[d.k_seq]) then
          error "a miss read a stale macro word";
        endif;
        n.ctl_stage.rdata := x.memory[d.k_seq];
      else
        n.ctl_stage.line := line_of(x, d.k_seq);
        undefine n.ctl_stage.rdata;
      endif;
    else
      clear_ctl_stage(n.ctl_stage);
    endif;

    -- ------------------------------------------------------------------------
    -- Count-down buffer
    -- ------------------------------------------------------------------------
    -- An arrival joins every slot of its sequence that has room and is not
    -- leaving now, and takes the next free slot when it joins none. The
    -- design relies on there being at most one such slot.
    joins := 0;
    if cd_on then
      for i : slot_t do
        if x.slot[i].valid & x.slot[i].seq = cd_seq & x.slot[i].count < COUNT
           & !(d.c_go & i = 0) then
          joins := joins + 1;
          n.slot[i].count := x.slot[i].count + 1;
        endif;
      endfor;
      if joins > 1 then
        error "count-down joined two slots";
      endif;
    endif;
    if d.c_go then
      for i : slot_t do
        if i < SLOTS - 1 then
          n.slot[i] := n.slot[i + 1];
        endif;
      endfor;
      clear_slot(n.slot[SLOTS - 1]);
    endif;
    if cd_on & joins = 0 then
      placed := false;
      for i : slot_t do
        if !placed & !n.slot[i].valid then
          placed := true;
          n.slot[i].valid := true;
          n.slot[i].seq := cd_seq;
          n.slot[i].count := 1;
        endif;
      endfor;
      if !placed then
        error "count-down buffer overflow";
      endif;
    endif;

    -- ------------------------------------------------------------------------
    -- Control request registers
    -- ------------------------------------------------------------------------
    if ctl_on then
      n.request[kind_of(offer)].valid := true;
      n.request[kind_of(offer)].seq := ctl_seq;
      if offer = OFFER_WRITE | offer = OFFER_READ then
        n.request[OTHER].modify := offer = OFFER_WRITE;
      endif;
    endif;

    -- A request taken at this edge is younger than one still held.
    if !(n.request[WALK_END].valid & n.request[OTHER].valid) then
      undefine n.end_first;
    elsif !(x.request[WALK_END].valid & x.request[OTHER].valid) then
      n.end_first := x.request[WALK_END].valid;
    endif;

    -- ------------------------------------------------------------------------
    -- Waits
    -- ------------------------------------------------------------------------
    -- A control operation's wait counts the edges from its own offer, which
    -- is taken at once, to its answer, whatever is served ahead of it. A
    -- count-down's wait counts the cycles that the head slot does not leave.
    for k : kind_t do
      if !n.request[k].valid then
        n.ctl_wait[k] := 0;
      elsif !x.request[k].valid then
        n.ctl_wait[k] := 1;
      elsif x.ctl_wait[k] <= CTL_LIMIT then
        n.ctl_wait[k] := x.ctl_wait[k] + 1;
      endif;
    endfor;
    if d.c_valid & !d.c_go then
      if x.cd_wait <= CD_LIMIT then
        n.cd_wait := x.cd_wait + 1;
      endif;
    else
      n.cd_wait := 0;
    endif;

    -- ------------------------------------------------------------------------
    -- Reference counts
    -- ------------------------------------------------------------------------
    if cd_on then
      shift(n, cd_seq, 1);
    endif;
    if ctl_on & offer = OFFER_END then
      shift(n, ctl_seq, MODULUS - 1);
    endif;
    if ctl_on & offer = OFFER_WRITE then
      shift(n, ctl_seq, MODULUS - WRITE_MARK);
    endif;
  end;

-- ----------------------------------------------------------------------------
-- Clock rules
-- ----------------------------------------------------------------------------
-- Every ready output is a flop equal to the room left after the edge, so an
-- input is offered only while its buffer or request register has room. A
-- count-down and a control request arrive in one cycle only for one
-- sequence, where they collide. Other pairs arrive a cycle apart.
function cd_room(var x : machine_t) : boolean;
begin
  return !x.slot[SLOTS - 1].valid;
end;

function ctl_room(var x : machine_t; offer : offer_t) : boolean;
begin
  return !x.request[kind_of(offer)].valid;
end;

procedure step(cd_on : boolean; var cd_seq : seq_t;
               ctl_on : boolean; offer : offer_t; var ctl_seq : seq_t);
var n : machine_t;
begin
  n := m;
  clock(m, n, cd_on, cd_seq, ctl_on, offer, ctl_seq);
  m := n;
end;

rule "idle"
  true
==>
var none : seq_t;
begin
  step(false, none, false, OFFER_END, none);
endrule;

ruleset c : seq_t do
  rule "count-down"
    cd_room(m)
  ==>
  var none : seq_t;
  begin
    step(true, c, false, OFFER_END, none);
  endrule;
endruleset;

ruleset offer : offer_t; q : seq_t do
  rule "control"
    ctl_room(m, offer)
  ==>
  var none : seq_t;
  begin
    step(false, none, true, offer, q);
  endrule;

  rule "count-down and control of one sequence"
    cd_room(m) & ctl_room(m, offer)
  ==>
  begin
    step(true, q, true, offer, q);
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Drain
-- ----------------------------------------------------------------------------
-- With no new input the lanes, the write-backs and the holding registers
-- must empty within DRAIN cycles.
function busy(var x : machine_t) : boolean;
begin
  return x.slot[0].valid | x.cd_stage.valid | x.ctl_stage.valid
       | x.leaving.valid
       | (exists k : kind_t do x.request[k].valid endexists)
       | (exists j : macro_t do x.held[j].valid endexists);
end;

function drains(var x : machine_t) : boolean;
var y : machine_t;
    z : machine_t;
    none : seq_t;
begin
  y := x;
  for cycle : 0..DRAIN do
    if !busy(y) then
      return true;
    endif;
    z := y;
    clock(y, z, false, none, false, OFFER_END, none);
    y := z;
  endfor;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
-- The count of every sequence, wherever its current copy is, equals the
-- reference count less the count-downs and plus the walk ends still on their
-- way. A count-down lost, applied twice, applied to another sequence or to a
-- stale copy, and a write-back lost, all break it.
assume "a miss finds a victim line"
  !victim_missing(m);

-- The verifier checks an invariant on every successor that a rule makes,
-- before it looks the state up, but a rule guard only once for each state it
-- expands. The checks other than the waits are therefore rules that stop the
-- search, which keeps the run within its time limit.
rule "entry: every current copy equals the reference"
  exists s : seq_t do current(m, s) != outstanding(m, s) endexists
==>
begin
  error "entry: a current copy differs from the reference";
endrule;

rule "tags: one line a sequence"
  exists i : line_t do
    exists j : line_t do
      i != j & m.line[i].valid & m.line[j].valid & m.line[i].tag = m.line[j].tag
    endexists
  endexists
==>
begin
  error "tags: two lines hold one sequence";
endrule;

rule "copies: a cached entry is neither leaving nor held"
  exists s : seq_t do
    cached(m, s) & (is_leaving(m, s) | is_held(m, s))
  endexists
==>
begin
  error "copies: a cached entry is leaving or held";
endrule;

rule "stages: every execute stage works on the line of its sequence"
  (m.cd_stage.valid & !(m.line[m.cd_stage.line].valid
                        & m.line[m.cd_stage.line].tag = m.cd_stage.seq))
  | (m.ctl_stage.valid & !(m.line[m.ctl_stage.line].valid
                           & m.line[m.ctl_stage.line].tag = m.ctl_stage.seq))
==>
begin
  error "stages: an execute stage works on another line";
endrule;

rule "lanes: two executions on two sequences and two lines"
  m.cd_stage.valid & m.ctl_stage.valid
  & (m.cd_stage.seq = m.ctl_stage.seq | m.cd_stage.line = m.ctl_stage.line)
==>
begin
  error "lanes: two executions share a sequence or a line";
endrule;

rule "deadlock: the lanes drain within DRAIN cycles"
  !drains(m)
==>
begin
  error "deadlock: the lanes do not drain within DRAIN cycles";
endrule;

invariant "wait: the count-down lane waits at most CD_LIMIT cycles"
  m.cd_wait <= CD_LIMIT;

invariant "wait: a control operation is answered within CTL_LIMIT edges"
  forall k : kind_t do m.ctl_wait[k] <= CTL_LIMIT endforall;

-- ----------------------------------------------------------------------------
-- Cover
-- ----------------------------------------------------------------------------
cover "write-back held"
  exists j : macro_t do m.held[j].valid endexists;

cover "write-back meets a full holding register"
  m.leaving.valid & m.held[m.home[m.leaving.seq]].valid;

cover "count-down waits for its own entry"
  m.slot[0].valid & (is_leaving(m, m.slot[0].seq) | is_held(m, m.slot[0].seq));

function waits_for_register(var x : machine_t; s : seq_t) : boolean;
begin
  return !cached(x, s) & !is_leaving(x, s) & !is_held(x, s)
       & x.leaving.valid & x.home[x.leaving.seq] = x.home[s]
       & x.held[x.home[s]].valid;
end;

cover "miss waits for a write-back that meets a full register"
  (m.slot[0].valid & waits_for_register(m, m.slot[0].seq))
  | (control_valid(m) & waits_for_register(m, m.request[control_kind(m)].seq));

cover "control operation waits for its own entry"
  control_valid(m)
  & (is_leaving(m, m.request[control_kind(m)].seq)
     | is_held(m, m.request[control_kind(m)].seq));

cover "lanes meet on one sequence"
  m.slot[0].valid & control_valid(m)
  & m.slot[0].seq = m.request[control_kind(m)].seq;

cover "both lanes execute a fill"
  m.cd_stage.valid & m.ctl_stage.valid & (m.cd_stage.fill | m.ctl_stage.fill);

cover "control lane has the read first"
  m.fill_first;

cover "older request served ahead of a walk end"
  control_valid(m) & control_kind(m) = OTHER & waiting(m, WALK_END);

cover "count-down slot full and a second slot of its sequence"
  m.slot[0].valid & m.slot[0].count = COUNT & m.slot[1].valid
  & m.slot[1].seq = m.slot[0].seq;
