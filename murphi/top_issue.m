-- ============================================================================
-- top_issue.m : top issue, completion, store window and credit loops
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rules
-- ----------------------------------------------------------------------------

-- The model is cut down to finish in under five minutes. It has three
-- slots instead of four, two lanes, two window entries and two store
-- credits per lane instead of four, two load buffer entries per lane instead
-- of eight, and the seven operations listed further down. Credits return in
-- the step that frees their entry, and a lane's counts reach the top with
-- a delay only across a capture (within one operation the delay only holds
-- completion back). Element chaining, the FMA and ALU pipelines and the bank
-- port belong to the lane model.

const
  LANES             : 2;
  SLOTS             : 3;
  ELEMENTS          : 2;
  WINDOW            : 2;
  LOAD_ENTRIES      : 2;
  OUTPUT_FIFO       : 2;
  REGISTERS         : 2;
  CHOICES           : 7;

  -- rules under test
  PHASE_CHECK       : true;   -- the top uses a slot's counts only at its phase
  LOAD_TARGET_BEATS : true;   -- a load is complete once every beat is taken
  LOAD_TAKES_BEATS  : true;   -- every lane takes every beat of a load
  END_MARK_HOLD     : true;   -- after its end mark a lane waits for the last beat
  CLEAR_TAGS        : true;   -- capture clears tags that name the captured slot

type
  lane_t     : 0..LANES-1;
  slot_t     : 0..SLOTS-1;
  count_t    : 0..ELEMENTS;
  beat_t     : 0..ELEMENTS-1;
  vl_t       : 0..LANES*ELEMENTS;
  register_t : 0..REGISTERS-1;
  pattern_t  : 0..(1 << (LANES*ELEMENTS)) - 1;
  choice_t   : 0..CHOICES-1;
  kind_t     : enum { COMPUTE, LOAD, STORE };
  credit_t   : 0..WINDOW;
  room_t     : 0..LOAD_ENTRIES;

  -- an operation is named by its slot and the slot's phase
  name_t : record
    slot  : slot_t;
    phase : boolean;
  end;

  operation_t : record
    kind    : kind_t;
    dest    : register_t;
    source  : register_t;
    vl      : vl_t;
    pattern : pattern_t;
  end;

  top_slot_t : record
    busy     : boolean;
    phase    : boolean;
    op       : operation_t;
    accepted : boolean;
  end;

  lane_slot_t : record
    held     : boolean;
    phase    : boolean;
    done     : count_t;
    target   : count_t;
    kind     : kind_t;
    count    : count_t;
    beats    : count_t;
    taken    : count_t;
    active   : 0..(1 << ELEMENTS) - 1;
    tag      : slot_t;
  end;

  entry_t : record
    name   : name_t;
    beat   : beat_t;
    active : boolean;
    last   : boolean;
  end;

  beat_record_t : record
    name : name_t;
    beat : beat_t;
    mask : 0..(1 << LANES) - 1;
    last : boolean;
  end;

  load_tag_t : record
    name : name_t;
    beat : beat_t;
  end;

  lsu_load_t : record
    name  : name_t;
    beats : 0..ELEMENTS;
    sent  : 0..ELEMENTS;
  end;

  lsu_store_t : record
    name    : name_t;
    op      : operation_t;
    next    : 0..ELEMENTS;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- sequencer
  pending     : operation_t;

  -- top
  slot        : array [slot_t] of top_slot_t;
  used        : 0..SLOTS;
  stale       : array [lane_t] of array [slot_t] of count_t;
  load_room   : array [lane_t] of room_t;
  window      : array [lane_t] of array [0..WINDOW-1] of entry_t;
  fill        : array [lane_t] of 0..WINDOW;
  ended       : array [lane_t] of boolean;
  output      : array [0..OUTPUT_FIFO-1] of beat_record_t;
  queued      : 0..OUTPUT_FIFO;

  -- lanes
  lane        : array [lane_t] of array [slot_t] of lane_slot_t;
  unit_queue  : array [lane_t] of array [kind_t] of array [0..1] of slot_t;
  buffer      : array [lane_t] of array [0..LOAD_ENTRIES-1] of load_tag_t;
  buffered    : array [lane_t] of 0..LOAD_ENTRIES;
  credits     : array [lane_t] of credit_t;

  -- load/store unit
  lsu_loads   : array [0..2] of lsu_load_t;
  lsu_stores  : array [0..2] of lsu_store_t;

-- ----------------------------------------------------------------------------
-- Operation choices
-- ----------------------------------------------------------------------------

--  0  compute r1 = f(r0), vl 3
--  1  load r0, vl 1 (lane 1 has no element but takes the beat)
--  2  load r0, vl 3
--  3  load r0, vl 3, all-zero mask
--  4  store r0, vl 0 (one zero beat)
--  5  store r0, vl 4, elements 1 and 2 (lane 1 leads lane 0)
--  6  store r0, vl 3, elements 0 and 2 (lane 1 sends only its end mark)
procedure choose(c : choice_t; var x : operation_t);
begin
  undefine x;
  switch c
    case 0:
      x.kind := COMPUTE;
      x.dest := 1;
      x.source := 0;
      x.vl := 3;
      x.pattern := 7;
    case 1, 2, 3:
      x.kind := LOAD;
      x.dest := 0;
      x.vl := (c = 1) ? 1 : 3;
      x.pattern := (c = 1) ? 1 : ((c = 2) ? 7 : 0);
    else
      x.kind := STORE;
      x.source := 0;
      switch c
        case 4: x.vl := 0; x.pattern := 0;
        case 5: x.vl := 4; x.pattern := 6;
        case 6: x.vl := 3; x.pattern := 5;
      end;
  end;
end;

-- element i sits in lane i mod LANES at lane element i / LANES
function lane_count(x : operation_t; l : lane_t) : count_t;
begin
  return (x.vl + LANES - 1 - l) / LANES;
end;

function beats_of(x : operation_t) : count_t;
begin
  return (x.vl + LANES - 1) / LANES;
end;

function lane_active(x : operation_t; l : lane_t) : 0..(1 << ELEMENTS) - 1;
var a : 0..(1 << ELEMENTS) - 1;
begin
  a := 0;
  for e : beat_t do
    if ((x.pattern >> (e * LANES + l)) & 1) = 1 then
      a := a | (1 << e);
    end;
  end;
  return a;
end;

function writes(x : operation_t; r : register_t) : boolean;
begin
  if x.kind = STORE then return false; end;
  return x.dest = r;
end;

function reads(x : operation_t; r : register_t) : boolean;
begin
  if x.kind = LOAD then return false; end;
  return x.source = r;
end;

function next_slot() : slot_t;
begin
  return used % SLOTS;
end;

function name_of_next() : name_t;
var n : name_t;
begin
  n.slot := next_slot();
  n.phase := !slot[next_slot()].phase;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Top view of completion
-- ----------------------------------------------------------------------------

function target_of(x : operation_t; l : lane_t) : count_t;
begin
  if x.kind = LOAD & LOAD_TARGET_BEATS then return beats_of(x); end;
  return lane_count(x, l);
end;

function seen_complete(s : slot_t) : boolean;
begin
  if !slot[s].busy then return true; end;
  for l : lane_t do
    if isundefined(stale[l][s]) then
      if PHASE_CHECK & lane[l][s].phase != slot[s].phase then return false; end;
      if lane[l][s].done != target_of(slot[s].op, l) then return false; end;
    else
      if PHASE_CHECK & lane[l][s].phase = slot[s].phase then return false; end;
      if stale[l][s] != target_of(slot[s].op, l) then return false; end;
    end;
  end;
  return true;
end;

-- every lane has passed the last element of the operation in slot s
function counted(s : slot_t) : boolean;
begin
  for l : lane_t do
    if lane[l][s].phase != slot[s].phase then return false; end;
    if lane[l][s].done != lane[l][s].target then return false; end;
  end;
  return true;
end;

-- the lanes themselves have finished the operation in slot s
function finished(s : slot_t) : boolean;
begin
  for l : lane_t do
    if lane[l][s].phase != slot[s].phase | lane[l][s].held then return false; end;
    if lane[l][s].done != lane[l][s].target then return false; end;
  end;
  return true;
end;

function in_flight(k : kind_t) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if slot[s].busy then
      if slot[s].op.kind = k then n := n + 1; end;
    end;
  end;
  return n;
end;

function hazard(x : operation_t; s : slot_t) : boolean;
var y : operation_t;
begin
  y := slot[s].op;
  if x.kind != STORE then
    if writes(y, x.dest) | reads(y, x.dest) then return true; end;
  end;
  return false;
end;

function can_issue(x : operation_t) : boolean;
begin
  if used = SLOTS then return false; end;
  if in_flight(x.kind) >= 2 then return false; end;
  for s : slot_t do
    if slot[s].busy then
      if hazard(x, s) & !seen_complete(s) then return false; end;
    end;
  end;
  return true;
end;

function is_load(c : choice_t) : boolean;
begin
  return c >= 1 & c <= 3;
end;

function can_issue_choice(c : choice_t) : boolean;
var x : operation_t;
begin
  choose(c, x);
  return can_issue(x);
end;

-- ----------------------------------------------------------------------------
-- Lanes
-- ----------------------------------------------------------------------------

function unit_fill(l : lane_t; k : kind_t) : 0..2;
begin
  if isundefined(unit_queue[l][k][0]) then return 0; end;
  if isundefined(unit_queue[l][k][1]) then return 1; end;
  return 2;
end;

procedure capture(l : lane_t; s : slot_t; x : operation_t; p : slot_t);
var r : lane_slot_t;
begin
  assert !lane[l][s].held "slot reissued while a lane still holds its operation";
  assert unit_fill(l, x.kind) < 2 "lane operation queue overrun";
  for q : slot_t do
    if lane[l][q].held & !isundefined(lane[l][q].tag) & CLEAR_TAGS then
      if lane[l][q].tag = s then undefine lane[l][q].tag; end;
    end;
  end;
  undefine r;
  stale[l][s] := lane[l][s].done;
  r.held := true;
  r.phase := !lane[l][s].phase;
  r.kind := x.kind;
  r.count := lane_count(x, l);
  r.active := lane_active(x, l);
  r.done := 0;
  if x.kind = LOAD then
    r.beats := LOAD_TAKES_BEATS ? beats_of(x) : r.count;
    r.taken := 0;
    r.target := LOAD_TARGET_BEATS ? r.beats : r.count;
    if !LOAD_TARGET_BEATS & r.active = 0 then
      r.done := r.count;
    end;
  else
    r.target := r.count;
  end;
  if !isundefined(p) then
    r.tag := p;
  end;
  lane[l][s] := r;
  unit_queue[l][x.kind][unit_fill(l, x.kind)] := s;
end;

-- a finished operation leaves only its count and phase behind
procedure release_unit(l : lane_t; k : kind_t);
var s : slot_t;
    r : lane_slot_t;
begin
  s := unit_queue[l][k][0];
  undefine r;
  r.held := false;
  r.phase := lane[l][s].phase;
  r.done := lane[l][s].done;
  r.target := lane[l][s].target;
  lane[l][s] := r;
  undefine unit_queue[l][k][0];
  if !isundefined(unit_queue[l][k][1]) then
    unit_queue[l][k][0] := unit_queue[l][k][1];
    undefine unit_queue[l][k][1];
  end;
end;

-- the producer in slot p has settled element e in lane l
function settled(l : lane_t; p : slot_t; e : beat_t) : boolean;
begin
  return lane[l][p].done > e | lane[l][p].done = lane[l][p].target;
end;

function source_ready(l : lane_t; s : slot_t; e : beat_t) : boolean;
begin
  if isundefined(lane[l][s].tag) then return true; end;
  return settled(l, lane[l][s].tag, e);
end;

function next_active(a : 0..(1 << ELEMENTS) - 1; from : count_t) : count_t;
var e : count_t;
begin
  e := from;
  while e < ELEMENTS do
    if ((a >> e) & 1) = 1 then return e; end;
    e := e + 1;
  end;
  return ELEMENTS;
end;

function compute_ready(l : lane_t) : boolean;
var s : slot_t;
begin
  if isundefined(unit_queue[l][COMPUTE][0]) then return false; end;
  s := unit_queue[l][COMPUTE][0];
  if lane[l][s].done = lane[l][s].count then return true; end;
  return source_ready(l, s, lane[l][s].done);
end;

function store_ready(l : lane_t) : boolean;
var s : slot_t;
begin
  if isundefined(unit_queue[l][STORE][0]) then return false; end;
  if credits[l] = 0 then return false; end;
  s := unit_queue[l][STORE][0];
  if lane[l][s].active = 0 then return true; end;
  return source_ready(l, s, next_active(lane[l][s].active, lane[l][s].done));
end;

-- lane outputs write the window directly
procedure deliver(l : lane_t; m : entry_t);
begin
  assert fill[l] < WINDOW "store message into a full window";
  window[l][fill[l]] := m;
  fill[l] := fill[l] + 1;
end;

-- ----------------------------------------------------------------------------
-- Output checks at the load/store unit
-- ----------------------------------------------------------------------------

function beat_mask(x : operation_t; k : beat_t) : 0..(1 << LANES) - 1;
begin
  return (x.pattern >> (k * LANES)) & ((1 << LANES) - 1);
end;

procedure accept_beat(b : beat_record_t);
var x : operation_t;
    k : count_t;
begin
  assert !isundefined(lsu_stores[0].name.slot) "store beat with no store expected";
  assert lsu_stores[0].name = b.name "store beat belongs to another store";
  x := lsu_stores[0].op;
  if x.pattern = 0 then
    assert b.beat = 0 & b.mask = 0 & b.last "empty store must send one zero beat";
  else
    k := lsu_stores[0].next;
    while k < ELEMENTS & beat_mask(x, k) = 0 do
      k := k + 1;
    end;
    assert k < ELEMENTS & b.beat = k "store beat out of order or missing";
    assert b.mask = beat_mask(x, k) "store beat mask differs from the active elements";
    k := k + 1;
    while k < ELEMENTS & beat_mask(x, k) = 0 do
      k := k + 1;
    end;
    assert b.last = (k = ELEMENTS) "last mark on the wrong beat";
    lsu_stores[0].next := b.beat + 1;
  end;
  if b.last then
    assert slot[b.name.slot].busy & slot[b.name.slot].phase = b.name.phase "final beat of a retired store";
    slot[b.name.slot].accepted := true;
    lsu_stores[0] := lsu_stores[1];
    lsu_stores[1] := lsu_stores[2];
    undefine lsu_stores[2];
  end;
end;

-- ----------------------------------------------------------------------------
-- Sequencer and issue
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine pending;
  for s : slot_t do
    undefine slot[s];
    slot[s].busy := false;
    slot[s].phase := false;
  end;
  used := 0;
  for l : lane_t do
    for s : slot_t do
      undefine stale[l][s];
      undefine lane[l][s];
      lane[l][s].held := false;
      lane[l][s].phase := false;
      lane[l][s].done := 0;
      lane[l][s].target := 0;
    end;
    load_room[l] := LOAD_ENTRIES;
    undefine window[l];
    fill[l] := 0;
    ended[l] := false;
    undefine buffer[l];
    buffered[l] := 0;
    credits[l] := WINDOW;
  end;
  undefine unit_queue;
  undefine output;
  queued := 0;
  undefine lsu_loads;
  undefine lsu_stores;
end;

procedure issue_op(x : operation_t);
var s : slot_t;
    p : slot_t;
    i : 0..3;
begin
  s := next_slot();

  -- hazards cleared on the counts must be real
  for q : slot_t do
    if slot[q].busy then
      if hazard(x, q) then
        assert counted(q) "hazard cleared before the older operation finished";
      end;
    end;
  end;

  -- producer of the source, the youngest writer still in a slot
  undefine p;
  if x.kind != LOAD then
    for a : slot_t do
      if slot[a].busy then
        if writes(slot[a].op, x.source) then
          p := a;
        end;
      end;
    end;
  end;

  slot[s].busy := true;
  slot[s].phase := !slot[s].phase;
  slot[s].op := x;
  slot[s].accepted := false;
  used := used + 1;

  for l : lane_t do
    capture(l, s, x, p);
  end;

  if x.kind = STORE then
    i := 0;
    while !isundefined(lsu_stores[i].name.slot) do
      i := i + 1;
    end;
    assert i <= 2 "store list of the load/store unit overflows";
    lsu_stores[i].name.slot := s;
    lsu_stores[i].name.phase := slot[s].phase;
    lsu_stores[i].op := x;
    lsu_stores[i].next := 0;
  end;
end;

-- A load is offered ahead of its issue, so the load/store unit may send its
-- beats early. Other operations are offered and issued in one step.
ruleset c : choice_t do
  rule "sequencer offers a load"
    isundefined(pending.kind) & is_load(c)
  ==>
  var i : 0..3;
  begin
    choose(c, pending);
    i := 0;
    while !isundefined(lsu_loads[i].name.slot) do
      i := i + 1;
    end;
    assert i <= 2 "load list of the load/store unit overflows";
    lsu_loads[i].name := name_of_next();
    lsu_loads[i].beats := beats_of(pending);
    lsu_loads[i].sent := 0;
  end;

  rule "sequencer issues an operation"
    isundefined(pending.kind) & !is_load(c) & can_issue_choice(c)
  ==>
  var x : operation_t;
  begin
    choose(c, x);
    issue_op(x);
  end;
end;

rule "issue the offered load"
  !isundefined(pending.kind) & can_issue(pending)
==>
begin
  issue_op(pending);
  undefine pending;
end;

-- Renaming a free slot's phase everywhere changes nothing, so free slots are
-- kept at phase 0 to keep the state space small.
procedure flip_name(var n : name_t; s : slot_t);
begin
  if !isundefined(n.slot) then
    if n.slot = s then n.phase := !n.phase; end;
  end;
end;

procedure flip(s : slot_t);
begin
  slot[s].phase := !slot[s].phase;
  for l : lane_t do
    lane[l][s].phase := !lane[l][s].phase;
    for i := 0 to LOAD_ENTRIES - 1 do
      flip_name(buffer[l][i].name, s);
    end;
    for i := 0 to WINDOW - 1 do
      flip_name(window[l][i].name, s);
    end;
  end;
  for i := 0 to 2 do
    flip_name(lsu_loads[i].name, s);
    flip_name(lsu_stores[i].name, s);
  end;
  for i := 0 to OUTPUT_FIFO - 1 do
    flip_name(output[i].name, s);
  end;
end;

-- Slots are allocated in circular order and retire in order. The model
-- renames them after each retirement so that the oldest operation always
-- sits in slot 0, which changes nothing but the names.
function down(s : slot_t) : slot_t;
begin
  return (s + SLOTS - 1) % SLOTS;
end;

procedure rename(var n : name_t);
begin
  if !isundefined(n.slot) then n.slot := down(n.slot); end;
end;

procedure rename_slot(var s : slot_t);
begin
  if !isundefined(s) then s := down(s); end;
end;

procedure rotate();
var first_slot  : top_slot_t;
    first_lane  : array [lane_t] of lane_slot_t;
    first_stale : array [lane_t] of count_t;
begin
  first_slot := slot[0];
  for l : lane_t do
    first_lane[l] := lane[l][0];
    undefine first_stale[l];
    if !isundefined(stale[l][0]) then first_stale[l] := stale[l][0]; end;
  end;
  for i := 0 to SLOTS - 2 do
    slot[i] := slot[i+1];
    for l : lane_t do
      lane[l][i] := lane[l][i+1];
      undefine stale[l][i];
      if !isundefined(stale[l][i+1]) then stale[l][i] := stale[l][i+1]; end;
    end;
  end;
  slot[SLOTS-1] := first_slot;
  for l : lane_t do
    lane[l][SLOTS-1] := first_lane[l];
    undefine stale[l][SLOTS-1];
    if !isundefined(first_stale[l]) then stale[l][SLOTS-1] := first_stale[l]; end;
  end;

  for s : slot_t do
    for l : lane_t do
      rename_slot(lane[l][s].tag);
    end;
  end;
  for l : lane_t do
    for k : kind_t do
      for i := 0 to 1 do
        rename_slot(unit_queue[l][k][i]);
      end;
    end;
    for i := 0 to LOAD_ENTRIES - 1 do
      rename(buffer[l][i].name);
    end;
    for i := 0 to WINDOW - 1 do
      rename(window[l][i].name);
    end;
  end;
  for i := 0 to 2 do
    rename(lsu_loads[i].name);
    rename(lsu_stores[i].name);
  end;
  for i := 0 to OUTPUT_FIFO - 1 do
    rename(output[i].name);
  end;
end;

rule "retire oldest"
  used > 0 & seen_complete(0)
  & (slot[0].op.kind != STORE | slot[0].accepted)
==>
begin
  assert finished(0) "operation retired before every lane finished it";

  -- The old count only matters to a top that ignores the phase, so a retired
  -- slot's count is set to one value to keep the state space small.
  for l : lane_t do
    lane[l][0].done := ELEMENTS;
    lane[l][0].target := ELEMENTS;
  end;
  slot[0].busy := false;
  undefine slot[0].op;
  undefine slot[0].accepted;
  if slot[0].phase then
    flip(0);
  end;
  used := used - 1;
  rotate();
end;

-- The count registers show a lane's counts a few cycles late. Within one
-- operation the lag only delays completion, so it is left out. After a
-- capture the top keeps seeing the old operation's count and phase until
-- this rule fires.
ruleset l : lane_t do
  rule "scoreboard report"
    exists s : slot_t do !isundefined(stale[l][s]) end
  ==>
  begin
    undefine stale[l];
  end;
end;

-- ----------------------------------------------------------------------------
-- Lane units
-- ----------------------------------------------------------------------------

ruleset l : lane_t do

  rule "lane computes an element"
    compute_ready(l)
  ==>
  var s : slot_t;
  begin
    s := unit_queue[l][COMPUTE][0];
    if lane[l][s].done < lane[l][s].count then
      lane[l][s].done := lane[l][s].done + 1;
    end;
    if lane[l][s].done = lane[l][s].count then
      release_unit(l, COMPUTE);
    end;
  end;

  rule "lane takes a load entry"
    !isundefined(unit_queue[l][LOAD][0]) & buffered[l] > 0
  ==>
  var s : slot_t;
      i : 0..LOAD_ENTRIES;
  begin
    s := unit_queue[l][LOAD][0];
    assert buffer[l][0].name.slot = s & buffer[l][0].name.phase = lane[l][s].phase
           & buffer[l][0].beat = lane[l][s].taken "load entry belongs to another load";
    i := 1;
    while i < LOAD_ENTRIES do
      buffer[l][i-1] := buffer[l][i];
      i := i + 1;
    end;
    undefine buffer[l][LOAD_ENTRIES-1];
    buffered[l] := buffered[l] - 1;
    assert load_room[l] < LOAD_ENTRIES "load credit beyond the buffer size";
    load_room[l] := load_room[l] + 1;
    lane[l][s].taken := lane[l][s].taken + 1;
    if LOAD_TARGET_BEATS then
      lane[l][s].done := lane[l][s].taken;
    elsif lane[l][s].done < lane[l][s].taken & lane[l][s].taken <= lane[l][s].count then
      lane[l][s].done := lane[l][s].taken;
    end;
    if lane[l][s].taken = lane[l][s].beats then
      release_unit(l, LOAD);
    end;
  end;

  rule "lane sends a store message"
    store_ready(l)
  ==>
  var s       : slot_t;
      e       : count_t;
      n       : count_t;
      message : entry_t;
  begin
    s := unit_queue[l][STORE][0];
    e := next_active(lane[l][s].active, lane[l][s].done);
    if lane[l][s].active = 0 then
      message.name.slot := s;
      message.name.phase := lane[l][s].phase;
      message.beat := 0;
      message.active := false;
      message.last := true;
      credits[l] := credits[l] - 1;
      lane[l][s].done := lane[l][s].count;
      release_unit(l, STORE);
      deliver(l, message);
    elsif source_ready(l, s, e) then
      n := next_active(lane[l][s].active, e + 1);
      message.name.slot := s;
      message.name.phase := lane[l][s].phase;
      message.beat := e;
      message.active := true;
      message.last := n = ELEMENTS;
      credits[l] := credits[l] - 1;
      if n = ELEMENTS then
        lane[l][s].done := lane[l][s].count;
        lane[l][s].held := false;
        release_unit(l, STORE);
      else
        lane[l][s].done := n;
      end;
      deliver(l, message);
    end;
  end;

end;

-- ----------------------------------------------------------------------------
-- Reorder window and output FIFO
-- ----------------------------------------------------------------------------

function head_counts(l : lane_t) : boolean;
begin
  if fill[l] = 0 then return false; end;
  return !(END_MARK_HOLD & ended[l]);
end;

function window_ready() : boolean;
begin
  if queued = OUTPUT_FIFO then return false; end;
  if !exists l : lane_t do head_counts(l) end then return false; end;
  return forall l : lane_t do head_counts(l) | ended[l] end;
end;

rule "window releases a beat"
  window_ready()
==>
var k    : beat_t;
    b    : beat_record_t;
    have : boolean;
    i    : 0..WINDOW;
begin
  have := false;
  for l : lane_t do
    if head_counts(l) then
      if !have then
        k := window[l][0].beat;
        have := true;
      elsif window[l][0].beat < k then
        k := window[l][0].beat;
      end;
    end;
  end;
  undefine b;
  b.beat := k;
  b.mask := 0;
  for l : lane_t do
    if head_counts(l) then
      if window[l][0].beat = k then
        if isundefined(b.name.slot) then
          b.name := window[l][0].name;
        else
          assert b.name = window[l][0].name "one beat mixes two stores";
        end;
        if window[l][0].active then
          b.mask := b.mask | (1 << l);
        end;
        if window[l][0].last then
          ended[l] := true;
        end;
        i := 1;
        while i < WINDOW do
          window[l][i-1] := window[l][i];
          i := i + 1;
        end;
        undefine window[l][WINDOW-1];
        fill[l] := fill[l] - 1;
        assert credits[l] < WINDOW "store credit beyond the window size";
        credits[l] := credits[l] + 1;
      end;
    end;
  end;
  b.last := forall l : lane_t do ended[l] end;
  if b.last then
    for l : lane_t do
      ended[l] := false;
    end;
  end;
  output[queued] := b;
  queued := queued + 1;
end;

-- ----------------------------------------------------------------------------
-- Load/store unit
-- ----------------------------------------------------------------------------

rule "LSU sends a load beat"
  !isundefined(lsu_loads[0].name.slot)
  & forall l : lane_t do load_room[l] > 0 end
==>
var t : load_tag_t;
begin
  t.name := lsu_loads[0].name;
  t.beat := lsu_loads[0].sent;
  for l : lane_t do
    assert buffered[l] < LOAD_ENTRIES "load beat into a full lane buffer";
    buffer[l][buffered[l]] := t;
    buffered[l] := buffered[l] + 1;
    load_room[l] := load_room[l] - 1;
  end;
  lsu_loads[0].sent := lsu_loads[0].sent + 1;
  if lsu_loads[0].sent = lsu_loads[0].beats then
    lsu_loads[0] := lsu_loads[1];
    lsu_loads[1] := lsu_loads[2];
    undefine lsu_loads[2];
  end;
end;

rule "LSU takes a store beat"
  queued > 0
==>
var i : 0..OUTPUT_FIFO;
begin
  accept_beat(output[0]);
  i := 1;
  while i < OUTPUT_FIFO do
    output[i-1] := output[i];
    i := i + 1;
  end;
  undefine output[OUTPUT_FIFO-1];
  queued := queued - 1;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "a slot never holds two operations in a lane"
  forall l : lane_t do forall s : slot_t do
    lane[l][s].held -> (slot[s].busy & lane[l][s].phase = slot[s].phase)
  end end;
