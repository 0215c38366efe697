-- ============================================================================
-- lane_scoreboard.m : lane element scoreboard, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rules
-- ----------------------------------------------------------------------------

-- The model is cut down to finish in under five minutes. It leaves out
-- E3 to E5 of the FMA (an FMA element writes five edges after L2, not
-- eight), lane counts above 2 (every register is one word), registers other
-- than v0 to v2, mask registers other than m1, mask operations, present
-- bits (every load element is present), compares shorter than the lane
-- count, store credits (a store never waits for one), and load beats sent
-- before a load needs them. Operations come from the ten templates further
-- down, and the top names a producer only while it is unfinished.

const
  SLOTS             : 4;
  ELEMENTS          : 2;
  REGISTERS         : 3;
  BANKS             : 2;
  LOAD_ENTRIES      : 2;
  REQUESTERS        : 6;
  TEMPLATES         : 6;
  CHOICES           : 10;
  FMA_STAGES        : 5;      -- L3 L4 E1 E2 W
  ALU_STAGES        : 4;      -- L3 L4 A1 W
  STORE_STAGES      : 2;      -- L3 L4
  CHAIN_BOUND       : 8;

  -- rules under test
  DONE_EARLY        : true;   -- done count rises when the write is scheduled
  COLLISION         : 2;      -- blocked read: 0 loses its turn, 1 idles the port, 2 passes it on
  CLEAR_TAGS        : true;   -- capture clears tags that name the captured slot
  LOAD_TARGET_BEATS : true;   -- a load's done count runs to its beat count
  HALF_RULE         : true;   -- a buffered half serves only if covered when read
  MASK_DONE_EARLY   : false;  -- compares also raise the done count a cycle early

type
  slot_t      : scalarset(SLOTS);
  element_t   : 0..ELEMENTS-1;
  count_t     : 0..ELEMENTS;
  word_t      : 0..(ELEMENTS-1)/2;
  register_t  : 0..REGISTERS-1;
  bank_t      : 0..BANKS-1;
  source_t    : 0..2;
  requester_t : 0..REQUESTERS-1;
  entries_t   : 0..LOAD_ENTRIES;
  age_t       : 0..CHAIN_BOUND;
  template_t  : 0..TEMPLATES-1;
  choice_t    : 0..CHOICES-1;
  unit_t      : enum { FMA, ALU, LOAD, STORE };

  flight_t : record
    slot    : slot_t;
    element : element_t;
  end;

  operation_t : record
    live     : boolean;
    unit     : unit_t;
    to_mask  : boolean;
    dest     : register_t;
    source   : array [source_t] of register_t;
    tag      : array [source_t] of slot_t;
    masked   : boolean;
    mask_tag : slot_t;
    count    : count_t;
    beats    : count_t;
    next     : count_t;
    result   : array [element_t] of boolean;
    -- reference state, never read by the lane
    active   : array [element_t] of boolean;
    written  : array [element_t] of boolean;
    producer : array [source_t] of slot_t;
  end;

  done_t : array [slot_t] of count_t;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  op         : array [slot_t] of operation_t;
  queue      : array [unit_t] of array [0..1] of slot_t;
  issue      : array [unit_t] of flight_t;
  pending    : array [requester_t] of boolean;
  fma        : array [0..FMA_STAGES-1] of flight_t;
  alu        : array [0..ALU_STAGES-1] of flight_t;
  store      : array [0..STORE_STAGES-1] of flight_t;
  load_write : flight_t;
  entries    : entries_t;
  half       : array [requester_t] of flight_t;
  turn       : array [bank_t] of requester_t;
  mask       : array [element_t] of boolean;
  done_count : done_t;

  -- reference and chaining-bound bookkeeping
  golden     : array [element_t] of boolean;
  half_fresh : array [requester_t] of boolean;
  waited     : array [unit_t] of boolean;
  age        : array [requester_t] of age_t;

-- ----------------------------------------------------------------------------
-- Operation templates
-- ----------------------------------------------------------------------------

-- v0 and v2 share bank 0, so templates 0, 2, 3 and 5 put six readers on it
procedure shape(t : template_t; var x : operation_t);
begin
  x.to_mask := false;
  switch t
    case 0:
      x.unit := FMA;
      x.dest := 1;
      x.source[0] := 0;
      x.source[1] := 0;
      x.source[2] := 2;
    case 1:
      x.unit := FMA;
      x.dest := 2;
      x.source[0] := 1;
      x.source[1] := 1;
      x.source[2] := 1;
    case 2:
      x.unit := ALU;
      x.dest := 2;
      x.source[0] := 0;
      x.source[1] := 0;
    case 3:
      x.unit := ALU;
      x.to_mask := true;
      x.source[0] := 0;
      x.source[1] := 2;
    case 4:
      x.unit := LOAD;
      x.dest := 0;
    case 5:
      x.unit := STORE;
      x.source[0] := 0;
  end;
end;

function template_unit(t : template_t) : unit_t;
begin
  switch t
    case 0, 1: return FMA;
    case 2, 3: return ALU;
    case 4:    return LOAD;
  end;
  return STORE;
end;

-- ----------------------------------------------------------------------------
-- Requesters and banks
-- ----------------------------------------------------------------------------

function unit_of(k : requester_t) : unit_t;
begin
  if k < 3 then return FMA; end;
  if k < 5 then return ALU; end;
  return STORE;
end;

function source_of(k : requester_t) : source_t;
begin
  if k < 3 then return k; end;
  if k < 5 then return k - 3; end;
  return 0;
end;

function bank_of(r : register_t) : bank_t;
begin
  return r % BANKS;
end;

function requester_reg(k : requester_t) : register_t;
begin
  return op[issue[unit_of(k)].slot].source[source_of(k)];
end;

function uses(s : slot_t; j : source_t) : boolean;
begin
  return !isundefined(op[s].source[j]);
end;

-- ----------------------------------------------------------------------------
-- Done counts
-- ----------------------------------------------------------------------------

function limit(s : slot_t) : count_t;
begin
  if op[s].unit = LOAD then return op[s].beats; end;
  return op[s].count;
end;

function target(s : slot_t) : count_t;
begin
  if op[s].unit = LOAD & LOAD_TARGET_BEATS then return op[s].beats; end;
  return op[s].count;
end;

procedure lower(var d : count_t; f : flight_t; s : slot_t);
begin
  if !isundefined(f.slot) then
    if f.slot = s & f.element < d then
      d := f.element;
    end;
  end;
end;

-- leading elements written, scheduled for writing or skipped
function done(s : slot_t) : count_t;
var d : count_t;
    u : unit_t;
begin
  d := op[s].next;
  u := op[s].unit;
  switch u
    case FMA:
      lower(d, issue[FMA], s);
      for i := 0 to FMA_STAGES - 2 do
        lower(d, fma[i], s);
      end;
      if !DONE_EARLY then
        lower(d, fma[FMA_STAGES-1], s);
      end;
    case ALU:
      lower(d, issue[ALU], s);
      for i := 0 to ALU_STAGES - 3 do
        lower(d, alu[i], s);
      end;
      if !MASK_DONE_EARLY | !op[s].to_mask then
        lower(d, alu[ALU_STAGES-2], s);
      end;
      if !DONE_EARLY then
        lower(d, alu[ALU_STAGES-1], s);
      end;
    case STORE:
      lower(d, issue[STORE], s);
      for i := 0 to STORE_STAGES - 1 do
        lower(d, store[i], s);
      end;
    case LOAD:
      if !DONE_EARLY then
        lower(d, load_write, s);
      end;
      if !LOAD_TARGET_BEATS then
        if d > op[s].count then
          d := op[s].count;
        end;
        if op[s].next < op[s].beats & d = op[s].count & d > 0 then
          d := d - 1;
        end;
      end;
  end;
  return d;
end;

procedure refresh();
begin
  for s : slot_t do
    if op[s].live then
      done_count[s] := done(s);
    else
      undefine done_count[s];
    end;
  end;
end;

function complete(s : slot_t) : boolean;
begin
  if !op[s].live then return true; end;
  return done_count[s] = target(s);
end;

-- the producer in slot p has settled element e
function ready(p : slot_t; e : element_t) : boolean;
begin
  if !op[p].live then return true; end;
  return done_count[p] > e | done_count[p] = target(p);
end;

function source_ready(s : slot_t; j : source_t; e : element_t) : boolean;
begin
  if isundefined(op[s].tag[j]) then return true; end;
  return ready(op[s].tag[j], e);
end;

function mask_known(s : slot_t; e : element_t) : boolean;
begin
  if !op[s].masked then return true; end;
  if isundefined(op[s].mask_tag) then return true; end;
  return ready(op[s].mask_tag, e);
end;

function active_now(s : slot_t; e : element_t) : boolean;
begin
  if !op[s].masked then return true; end;
  return mask[e];
end;

-- ----------------------------------------------------------------------------
-- Reference checks
-- ----------------------------------------------------------------------------

function writes(p : slot_t; e : element_t) : boolean;
begin
  if !op[p].active[e] then return false; end;
  if op[p].unit = LOAD then return op[p].result[e]; end;
  return true;
end;

-- the array holds the producer's value of element e, or the old value
-- where the producer leaves e alone
function fresh(s : slot_t; j : source_t; e : element_t) : boolean;
var p : slot_t;
begin
  if isundefined(op[s].producer[j]) then return true; end;
  p := op[s].producer[j];
  if !op[p].live then return true; end;
  if !writes(p, e) then return true; end;
  return op[p].written[e];
end;

procedure check_write(f : flight_t);
begin
  assert writes(f.slot, f.element) "write to an element that the operation leaves alone";
  assert !op[f.slot].written[f.element] "element written twice";
  for e : element_t do
    if e < f.element & writes(f.slot, e) then
      assert op[f.slot].written[e] "elements written out of order";
    end;
  end;
end;

procedure check_skip(s : slot_t; e : element_t);
begin
  assert active_now(s, e) = op[s].active[e] "skip stage used a stale mask bit";
end;

-- ----------------------------------------------------------------------------
-- Write port
-- ----------------------------------------------------------------------------

function fma_writes_bank(i : 0..FMA_STAGES-1; b : bank_t) : boolean;
begin
  if isundefined(fma[i].slot) then return false; end;
  return bank_of(op[fma[i].slot].dest) = b;
end;

-- an ALU element leaving L2 now writes four edges later
function alu_port_free(s : slot_t) : boolean;
begin
  if op[s].to_mask then return true; end;
  return !fma_writes_bank(FMA_STAGES - ALU_STAGES - 1, bank_of(op[s].dest));
end;

-- a load element entering its write stage now writes one edge later
function load_port_free(s : slot_t) : boolean;
var b : bank_t;
begin
  b := bank_of(op[s].dest);
  if fma_writes_bank(FMA_STAGES - 2, b) then return false; end;
  if !isundefined(alu[ALU_STAGES-2].slot) then
    if !op[alu[ALU_STAGES-2].slot].to_mask & bank_of(op[alu[ALU_STAGES-2].slot].dest) = b then
      return false;
    end;
  end;
  return true;
end;

-- a vector write at the coming edge lands on register r, word w
function written_word(f : flight_t; r : register_t; w : word_t) : boolean;
begin
  if isundefined(f.slot) then return false; end;
  return op[f.slot].dest = r & f.element / 2 = w;
end;

function collides(k : requester_t) : boolean;
var
  r : register_t;
  w : word_t;
begin
  r := requester_reg(k);
  w := issue[unit_of(k)].element / 2;
  return written_word(fma[FMA_STAGES-1], r, w)
       | written_word(alu[ALU_STAGES-1], r, w)
       | written_word(load_write, r, w);
end;

-- ----------------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------------

-- the operation in the skip stage, left undefined when there is none
procedure find_front(u : unit_t; var f : slot_t);
begin
  undefine f;
  for i := 1 to 0 by -1 do
    if !isundefined(queue[u][i]) then
      if op[queue[u][i]].next < limit(queue[u][i]) then
        f := queue[u][i];
      end;
    end;
  end;
end;

function holds(f : flight_t; s : slot_t) : boolean;
begin
  if isundefined(f.slot) then return false; end;
  return f.slot = s;
end;

function in_flight(s : slot_t) : boolean;
begin
  switch op[s].unit
    case FMA:
      if holds(issue[FMA], s) then return true; end;
      for i := 0 to FMA_STAGES - 1 do
        if holds(fma[i], s) then return true; end;
      end;
    case ALU:
      if holds(issue[ALU], s) then return true; end;
      for i := 0 to ALU_STAGES - 1 do
        if holds(alu[i], s) then return true; end;
      end;
    case STORE:
      if holds(issue[STORE], s) then return true; end;
      for i := 0 to STORE_STAGES - 1 do
        if holds(store[i], s) then return true; end;
      end;
    case LOAD:
      return holds(load_write, s);
  end;
  return false;
end;

function unit_busy(u : unit_t) : 0..2;
var n : 0..2;
begin
  n := 0;
  for i := 0 to 1 do
    if !isundefined(queue[u][i]) then n := n + 1; end;
  end;
  return n;
end;

procedure retire_drained();
var kept : array [0..1] of slot_t;
    n    : 0..2;
begin
  for u : unit_t do
    undefine kept;
    n := 0;
    for i := 0 to 1 do
      if !isundefined(queue[u][i]) then
        if op[queue[u][i]].next = limit(queue[u][i]) & !in_flight(queue[u][i]) then
          for q : requester_t do
            if holds(half[q], queue[u][i]) then
              undefine half[q];
              undefine half_fresh[q];
            end;
          end;
          undefine op[queue[u][i]];
          op[queue[u][i]].live := false;
        else
          kept[n] := queue[u][i];
          n := n + 1;
        end;
      end;
    end;
    queue[u] := kept;
  end;
end;

-- ----------------------------------------------------------------------------
-- Issue (the top, as the environment)
-- ----------------------------------------------------------------------------

function reads(s : slot_t; r : register_t) : boolean;
begin
  for j : source_t do
    if uses(s, j) then
      if op[s].source[j] = r then return true; end;
    end;
  end;
  return false;
end;

function writes_reg(s : slot_t; r : register_t) : boolean;
begin
  if op[s].unit = STORE | op[s].to_mask then return false; end;
  return op[s].dest = r;
end;

-- WAW waits at issue, so at most one unfinished writer exists
function has_writer(r : register_t) : boolean;
begin
  return exists s : slot_t do op[s].live & writes_reg(s, r) & !complete(s) end;
end;

function writer_of(r : register_t) : slot_t;
var p : slot_t;
begin
  undefine p;
  for s : slot_t do
    if op[s].live & writes_reg(s, r) & !complete(s) then p := s; end;
  end;
  return p;
end;

function has_mask_writer() : boolean;
begin
  return exists s : slot_t do op[s].live & op[s].to_mask & !complete(s) end;
end;

function mask_writer() : slot_t;
var p : slot_t;
begin
  undefine p;
  for s : slot_t do
    if op[s].live & op[s].to_mask & !complete(s) then p := s; end;
  end;
  return p;
end;

-- ----------------------------------------------------------------------------
-- Issue choices
-- ----------------------------------------------------------------------------

--  0  FMA v1 = v0 x v0 + v2          5  load v0
--  1  FMA v2 = v1 x v1 + v1          6  load v0 with one beat more
--  2  ALU v2 = v0 + v0               7  load v0, all elements, masked
--  3  compare m1 = v0 < v2, 10       8  store v0
--  4  compare m1 = v0 < v2, 01       9  store v0, masked
function choice_template(c : choice_t) : template_t;
begin
  switch c
    case 0:       return 0;
    case 1:       return 1;
    case 2:       return 2;
    case 3, 4:    return 3;
    case 5, 6, 7: return 4;
  end;
  return 5;
end;

function choice_masked(c : choice_t) : boolean;
begin
  return c = 7 | c = 9;
end;

function choice_legal(c : choice_t; n : count_t) : boolean;
begin
  switch c
    case 3, 4: return n = ELEMENTS;
    case 6:    return n < ELEMENTS;
    case 7:    return n = ELEMENTS;
  end;
  return n >= 1;
end;

procedure build(var x : operation_t; c : choice_t; n : count_t);
begin
  undefine x;
  shape(choice_template(c), x);
  x.live := true;
  x.masked := choice_masked(c);
  x.count := n;
  x.next := 0;
  if x.unit = LOAD then
    x.beats := (c = 6) ? n + 1 : n;
  end;
  for e : element_t do
    x.active[e] := e < n & (!x.masked | golden[e]);
    x.written[e] := false;
    if x.to_mask then
      x.result[e] := (e % 2 = 0) = (c = 3);
    elsif x.unit = LOAD then
      x.result[e] := true;
    end;
  end;
  for j : source_t do
    if !isundefined(x.source[j]) then
      if has_writer(x.source[j]) then
        x.tag[j] := writer_of(x.source[j]);
        x.producer[j] := x.tag[j];
      end;
    end;
  end;
  if x.masked then
    if has_mask_writer() then
      x.mask_tag := mask_writer();
    end;
  end;
end;

-- the LSU sends beats only for loads that still need them
function loads_waiting() : boolean;
var need : 0..2*ELEMENTS;
begin
  need := 0;
  for i := 0 to 1 do
    if !isundefined(queue[LOAD][i]) then
      need := need + op[queue[LOAD][i]].beats - op[queue[LOAD][i]].next;
    end;
  end;
  return need > entries;
end;

-- WAR and WAW wait at issue, RAW is chained
function allowed(t : template_t) : boolean;
var r : register_t;
begin
  switch t
    case 0:    r := 1;
    case 1, 2: r := 2;
    case 4:    r := 0;
    case 3:
      return forall s : slot_t do
               !op[s].live | complete(s) | !(op[s].to_mask | op[s].masked)
             end;
    case 5:
      return true;
  end;
  return forall s : slot_t do
           !op[s].live | complete(s) | !(writes_reg(s, r) | reads(s, r))
         end;
end;

function named(s : slot_t) : boolean;
begin
  return exists q : slot_t do
    op[q].live
    & (exists j : source_t do !isundefined(op[q].tag[j]) & op[q].tag[j] = s end
       | (!isundefined(op[q].mask_tag) & op[q].mask_tag = s))
  end;
end;

-- Free slots that no tag names are alike, so only the first one is offered.
function usable(s : slot_t) : boolean;
begin
  if op[s].live then return false; end;
  if named(s) then return true; end;
  for q : slot_t do
    if q = s then return true; end;
    if !op[q].live & !named(q) then return false; end;
  end;
  return true;
end;

procedure capture(s : slot_t; var x : operation_t);
begin
  for q : slot_t do
    if op[q].live then
      for j : source_t do
        if !isundefined(op[q].tag[j]) then
          if op[q].tag[j] = s & CLEAR_TAGS then undefine op[q].tag[j]; end;
        end;
        if !isundefined(op[q].producer[j]) then
          if op[q].producer[j] = s then undefine op[q].producer[j]; end;
        end;
      end;
      if !isundefined(op[q].mask_tag) then
        if op[q].mask_tag = s & CLEAR_TAGS then undefine op[q].mask_tag; end;
      end;
    end;
  end;
  op[s] := x;
  if isundefined(queue[x.unit][0]) then
    queue[x.unit][0] := s;
  else
    queue[x.unit][1] := s;
  end;
  if x.to_mask then
    for e : element_t do
      if x.active[e] then golden[e] := x.result[e]; end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure cycle(issuing : boolean; var free : slot_t; var x : operation_t; push : boolean;
                var moved : boolean);
var
  before   : done_t;
  granted  : array [requester_t] of boolean;
  eligible : array [requester_t] of boolean;
  blocked  : array [requester_t] of boolean;
  bank     : array [requester_t] of bank_t;
  leave    : array [unit_t] of boolean;
  enter    : array [unit_t] of flight_t;
  next_of  : array [unit_t] of count_t;
  front_of : array [unit_t] of slot_t;
  timed    : array [unit_t] of boolean;
  l1_wait  : array [unit_t] of boolean;
  load_in  : flight_t;
  popped   : boolean;
  live     : 0..SLOTS;
  k        : requester_t;
  u        : unit_t;
  s        : slot_t;
  e        : count_t;
  c        : count_t;
  winner   : requester_t;
  found    : boolean;
  passed   : boolean;
  sources  : boolean;
begin
  before := done_count;
  moved := false;
  for i := 0 to FMA_STAGES - 1 do
    if !isundefined(fma[i].slot) then moved := true; end;
  end;
  for i := 0 to ALU_STAGES - 1 do
    if !isundefined(alu[i].slot) then moved := true; end;
  end;
  for i := 0 to STORE_STAGES - 1 do
    if !isundefined(store[i].slot) then moved := true; end;
  end;
  if !isundefined(load_write.slot) then moved := true; end;
  for v : unit_t do
    find_front(v, front_of[v]);
  end;

  -- writes at the coming edge
  for b : bank_t do
    c := 0;
    if fma_writes_bank(FMA_STAGES-1, b) then c := c + 1; end;
    if !isundefined(alu[ALU_STAGES-1].slot) then
      if bank_of(op[alu[ALU_STAGES-1].slot].dest) = b then c := c + 1; end;
    end;
    if !isundefined(load_write.slot) then
      if bank_of(op[load_write.slot].dest) = b then c := c + 1; end;
    end;
    assert c <= 1 "two writes to one bank in one cycle";
  end;
  if !isundefined(fma[FMA_STAGES-1].slot) then check_write(fma[FMA_STAGES-1]); end;
  if !isundefined(alu[ALU_STAGES-1].slot) then check_write(alu[ALU_STAGES-1]); end;
  if !isundefined(load_write.slot) then check_write(load_write); end;
  if !isundefined(alu[ALU_STAGES-2].slot) then
    if op[alu[ALU_STAGES-2].slot].to_mask then check_write(alu[ALU_STAGES-2]); end;
  end;

  -- buffered halves
  for q : requester_t do
    granted[q] := false;
    if !isundefined(pending[q]) then
      if pending[q] & !isundefined(half[q].slot) then
        if half[q] = issue[unit_of(q)] then
          assert half_fresh[q] "buffered half served a stale element";
          moved := true;
          pending[q] := false;
          undefine half[q];
          undefine half_fresh[q];
          undefine age[q];
        end;
      end;
    end;
  end;

  -- bank arbitration, round robin from each bank's turn
  for q : requester_t do
    eligible[q] := false;
    if !isundefined(pending[q]) then
      if pending[q] then
        bank[q] := bank_of(requester_reg(q));
        blocked[q] := collides(q);
        eligible[q] := (unit_of(q) != ALU | alu_port_free(issue[ALU].slot))
                       & (COLLISION != 0 | !blocked[q]);
      end;
    end;
  end;
  -- A read blocked by a collision keeps its turn. Rule 1 leaves the port
  -- idle for that cycle, rule 2 passes it to the next requester in turn.
  for b : bank_t do
    found := false;
    passed := false;
    for i := 0 to REQUESTERS - 1 do
      k := (turn[b] + i) % REQUESTERS;
      if eligible[k] then
        if bank[k] = b then
          if !found then
            found := true;
            winner := k;
          elsif COLLISION = 2 & blocked[winner] & !passed & !blocked[k] then
            passed := true;
            granted[k] := true;
          end;
        end;
      end;
    end;
    if found then
      moved := true;
      if blocked[winner] then
        turn[b] := winner;
      else
        granted[winner] := true;
        turn[b] := (winner + 1) % REQUESTERS;
      end;
    end;
  end;

  -- Only FMA sources read bank 1 in these templates, so turns past them
  -- act like turn 0 there and are folded onto it.
  if turn[1] >= 3 then
    turn[1] := 0;
  end;

  -- reads at the coming edge
  for q : requester_t do
    if granted[q] then
      u := unit_of(q);
      s := issue[u].slot;
      e := issue[u].element;
      assert !collides(q) "read of the word being written";
      assert fresh(s, source_of(q), e) "read before the producer's write";
      pending[q] := false;
      undefine half[q];
      undefine half_fresh[q];
      if e % 2 = 0 & e + 1 < op[s].count & !isundefined(front_of[u]) & front_of[u] = s then
        if !HALF_RULE | source_ready(s, source_of(q), e + 1) then
          half[q].slot := s;
          half[q].element := e + 1;
          half_fresh[q] := fresh(s, source_of(q), e + 1);
        end;
      end;
      if !isundefined(age[q]) then
        assert age[q] + (DONE_EARLY ? 1 : 2) <= CHAIN_BOUND "chained read later than the bound";
        undefine age[q];
      end;
    elsif !isundefined(pending[q]) then
      if pending[q] & !isundefined(age[q]) then
        assert age[q] + 1 + (DONE_EARLY ? 1 : 2) <= CHAIN_BOUND "chained read later than the bound";
        age[q] := age[q] + 1;
      end;
    end;
  end;

  -- L2 leaves when every source is staged
  for v : unit_t do
    leave[v] := false;
    if v != LOAD & !isundefined(issue[v].slot) then
      leave[v] := true;
      for q : requester_t do
        if unit_of(q) = v & !isundefined(pending[q]) then
          if pending[q] then leave[v] := false; end;
        end;
      end;
      if v = ALU & !alu_port_free(issue[v].slot) then leave[v] := false; end;
    end;
  end;

  -- skip stage
  for v : unit_t do
    undefine enter[v];
    timed[v] := false;
    l1_wait[v] := false;
    if v != LOAD & !isundefined(front_of[v]) then
      s := front_of[v];
      e := op[s].next;
      found := false;
      while !found & e < op[s].count do
        if !mask_known(s, e) then
          found := true;
        else
          check_skip(s, e);
          if active_now(s, e) then
            found := true;
          else
            e := e + 1;
          end;
        end;
      end;
      next_of[v] := e;
      if e < op[s].count then
        if mask_known(s, e) then
          sources := true;
          for j : source_t do
            if uses(s, j) then
              if !source_ready(s, j, e) then sources := false; end;
            end;
          end;
          if !sources then
            l1_wait[v] := true;
          elsif isundefined(issue[v].slot) | leave[v] then
            enter[v].slot := s;
            enter[v].element := e;
            timed[v] := waited[v];
            c := e + 1;
            while c < op[s].count & mask_known(s, c) & !active_now(s, c) do
              check_skip(s, c);
              c := c + 1;
            end;
            next_of[v] := c;
          end;
        end;
      end;
    end;
  end;

  -- load unit: one buffer entry per cycle
  undefine load_in;
  popped := false;
  if !isundefined(front_of[LOAD]) & entries > 0 then
    s := front_of[LOAD];
    e := op[s].next;
    if e >= op[s].count then
      popped := true;
    elsif mask_known(s, e) then
      check_skip(s, e);
      if !active_now(s, e) | !op[s].result[e] then
        popped := true;
      elsif load_port_free(s) then
        popped := true;
        load_in.slot := s;
        load_in.element := e;
      end;
    end;
  end;

  -- register and mask writes
  if !isundefined(fma[FMA_STAGES-1].slot) then
    op[fma[FMA_STAGES-1].slot].written[fma[FMA_STAGES-1].element] := true;
  end;
  if !isundefined(alu[ALU_STAGES-1].slot) then
    op[alu[ALU_STAGES-1].slot].written[alu[ALU_STAGES-1].element] := true;
  end;
  if !isundefined(load_write.slot) then
    op[load_write.slot].written[load_write.element] := true;
  end;
  if !isundefined(alu[ALU_STAGES-2].slot) then
    if op[alu[ALU_STAGES-2].slot].to_mask then
      s := alu[ALU_STAGES-2].slot;
      mask[alu[ALU_STAGES-2].element] := op[s].result[alu[ALU_STAGES-2].element];
      op[s].written[alu[ALU_STAGES-2].element] := true;
    end;
  end;

  -- store messages leave L4
  if !isundefined(store[STORE_STAGES-1].slot) then
    check_write(store[STORE_STAGES-1]);
    op[store[STORE_STAGES-1].slot].written[store[STORE_STAGES-1].element] := true;
  end;

  -- pipelines advance
  for i := FMA_STAGES - 1 to 1 by -1 do
    fma[i] := fma[i-1];
  end;
  undefine fma[0];
  if leave[FMA] then fma[0] := issue[FMA]; end;

  alu[ALU_STAGES-1] := alu[ALU_STAGES-2];
  if !isundefined(alu[ALU_STAGES-1].slot) then
    if op[alu[ALU_STAGES-1].slot].to_mask then undefine alu[ALU_STAGES-1]; end;
  end;
  for i := ALU_STAGES - 2 to 1 by -1 do
    alu[i] := alu[i-1];
  end;
  undefine alu[0];
  if leave[ALU] then alu[0] := issue[ALU]; end;

  for i := STORE_STAGES - 1 to 1 by -1 do
    store[i] := store[i-1];
  end;
  undefine store[0];
  if leave[STORE] then store[0] := issue[STORE]; end;

  load_write := load_in;
  if popped then
    moved := true;
    op[front_of[LOAD]].next := op[front_of[LOAD]].next + 1;
    entries := entries - 1;
  end;

  -- L1 to L2
  for v : unit_t do
    if v != LOAD then
      if leave[v] then
        moved := true;
        undefine issue[v];
      end;
      if !isundefined(front_of[v]) then
        if op[front_of[v]].next != next_of[v] then moved := true; end;
        op[front_of[v]].next := next_of[v];
      end;
      if !isundefined(enter[v].slot) then
        moved := true;
        issue[v] := enter[v];
        for q : requester_t do
          if unit_of(q) = v then
            if uses(enter[v].slot, source_of(q)) then
              pending[q] := true;
              if timed[v] then
                age[q] := 1;
              else
                undefine age[q];
              end;
            else
              undefine pending[q];
              undefine age[q];
            end;
          end;
        end;
      elsif leave[v] then
        for q : requester_t do
          if unit_of(q) = v then
            undefine pending[q];
            undefine age[q];
          end;
        end;
      end;
      waited[v] := l1_wait[v];
    end;
  end;

  live := 0;
  for q : slot_t do
    if op[q].live then live := live + 1; end;
  end;
  retire_drained();
  for q : slot_t do
    if op[q].live then live := live - 1; end;
  end;
  if live != 0 then moved := true; end;

  if issuing then
    capture(free, x);
  end;

  -- done counts never fall
  refresh();
  for q : slot_t do
    if op[q].live & !isundefined(before[q]) & (!issuing | q != free) then
      assert done_count[q] >= before[q] "done count fell";
    end;
  end;
  if push & entries < LOAD_ENTRIES then
    moved := true;
    entries := entries + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

-- A lane left to itself, with beats supplied as loads ask for them, must
-- make progress while it holds an operation. A cycle without any event leaves
-- the lane where it was, so the check needs no extra state.
procedure idle_progress();
var
  x     : operation_t;
  none  : slot_t;
  busy  : boolean;
  moved : boolean;
begin
  undefine x;
  undefine none;
  busy := exists s : slot_t do op[s].live end;
  cycle(false, none, x, loads_waiting(), moved);
  assert !busy | moved "lane stuck with an operation in flight";
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for s : slot_t do
    undefine op[s];
    op[s].live := false;
  end;
  undefine queue;
  undefine issue;
  undefine pending;
  undefine fma;
  undefine alu;
  undefine store;
  undefine load_write;
  entries := 0;
  undefine half;
  undefine half_fresh;
  for b : bank_t do
    turn[b] := 0;
  end;
  for e : element_t do
    mask[e] := false;
    golden[e] := false;
  end;
  for u : unit_t do
    waited[u] := false;
  end;
  undefine age;
  undefine done_count;
end;

ruleset push : boolean do
  rule "idle"
    !push | loads_waiting()
  ==>
  var x     : operation_t;
      none  : slot_t;
      moved : boolean;
  begin
    undefine x;
    undefine none;
    if push = loads_waiting() then
      idle_progress();
    else
      cycle(false, none, x, push, moved);
    end;
  end;

  ruleset c : choice_t; n : count_t; s : slot_t do
    rule "issue"
      choice_legal(c, n)
      & !op[s].live
      & unit_busy(template_unit(choice_template(c))) < 2
      & (!push | loads_waiting())
      & allowed(choice_template(c))
      & usable(s)
    ==>
    var x     : operation_t;
        slot  : slot_t;
        moved : boolean;
    begin
      build(x, c, n);
      slot := s;
      cycle(true, slot, x, push, moved);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- a slot that reads complete has nothing left but writes at the coming edge
invariant "complete means finished"
  forall s : slot_t do
    op[s].live & done_count[s] = target(s)
    ->
    op[s].next = limit(s)
    & forall u : unit_t do !holds(issue[u], s) end
    & forall i : 0..FMA_STAGES-2 do !holds(fma[i], s) end
    & forall i : 0..ALU_STAGES-3 do !holds(alu[i], s) end
    & (!holds(alu[ALU_STAGES-2], s) | op[s].to_mask)
    & forall i : 0..STORE_STAGES-1 do !holds(store[i], s) end
  end;
