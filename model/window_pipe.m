-- ---------------------------------------------------------------------------
-- window_pipe.m
-- Order window pick and update pipeline, cycle by cycle
-- ---------------------------------------------------------------------------

-- Left out at this size: the top lends at most one credit a cycle, and it
-- sees the window's entries at once rather than two cycles late. Posted
-- writes carry no attribute and completions no IDO, and arrival stamps are
-- exact ranks rather than a wrapping count. Free entries are taken lowest
-- first rather than from the list of freed entries. An arrival joins its
-- queue at the clock edge and can enter in the next cycle, which is the
-- cycle of its bypass in the window, one cycle later. Header slots, cells
-- and the fabric are outside this model.

-- ===========================================================================
-- Sizes
-- ===========================================================================

const
  DEPTH      : 3;
  NP_CAP     : 1;
  NPCPL_CAP  : 2;    -- DEPTH - 1
  QUEUE      : 2;    -- per class
  CLASS_MAX  : 2;    -- stored TLPs of one class, as header credits allow
  STORE      : 5;    -- stored TLPs of all classes
  LEND_MAX   : 2;    -- fabric credits lent to the port per class

-- ===========================================================================
-- Types
-- ===========================================================================

type
  ClassT  : enum { P, NP, CPL };
  AttrT   : enum { PLAIN, RO, IDO };
  IdT     : enum { ID_A, ID_B };
  EntryT  : 0..DEPTH-1;
  QueueT  : 0..QUEUE-1;
  RankT   : 0..STORE-1;

  -- Posted writes carry only an ID, since a posted TLP always waits for the
  -- same credit and the same older posted TLPs as the one before it. Reads
  -- carry ID-based ordering and the second ID.
  KindT   : enum { NONE, POSTED_A, POSTED_B, READ, COMPLETION, COMPLETION_RO };

  -- rank is the arrival order among stored TLPs, 0 the oldest
  Tlp : record
    class : ClassT;
    attr  : AttrT;
    id    : IdT;
    rank  : RankT;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  -- per-class arrival queues
  queue   : array [ClassT] of array [QueueT] of Tlp;
  queued  : array [ClassT] of 0..QUEUE;
  stored  : 0..STORE;

  -- Entries and pass matrix. A wait bit is set when the entry of the row
  -- may not pass the entry of the column.
  valid   : array [EntryT] of boolean;
  entry   : array [EntryT] of Tlp;
  wait    : array [EntryT] of array [EntryT] of boolean;

  -- fabric credits lent to the port
  credit  : array [ClassT] of 0..LEND_MAX;

  -- The pick of the last cycle, not yet counted. Its entry is free but not
  -- yet on the free list, and the class counts still hold it.
  late_entry : 0..DEPTH;
  late_np    : boolean;
  late_npcpl : boolean;

  -- link partner stopped, so the window must empty
  drain   : boolean;

-- ===========================================================================
-- Ordering table
-- ===========================================================================

function MayPass(var later: Tlp; var earlier: Tlp): boolean;
begin
  if earlier.class = NP then
    return true;
  endif;

  if earlier.class = CPL then
    return later.class != CPL;
  endif;

  if later.class = NP then
    return later.attr = IDO & later.id != earlier.id;
  endif;

  return later.attr = RO | (later.attr = IDO & later.id != earlier.id);
end;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function ClassCount(c: ClassT): 0..STORE;
var
  n : 0..STORE;
begin
  n := queued[c];
  for i: EntryT do
    if valid[i] then
      if entry[i].class = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function EntryCount(c: ClassT): 0..DEPTH;
var
  n : 0..DEPTH;
begin
  n := 0;
  for i: EntryT do
    if valid[i] then
      if entry[i].class = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function Eligible(i: EntryT): boolean;
begin
  if !valid[i] then
    return false;
  endif;

  if credit[entry[i].class] = 0 then
    return false;
  endif;

  for j: EntryT do
    if wait[i][j] then
      return false;
    endif;
  endfor;

  return true;
end;

-- The top lends a credit for a waiting entry of the class, or one ahead of
-- traffic to a port that holds none. Whether a credit is spare for the
-- second rule is decided across ports, so here it may always be.
function NeedsCredit(c: ClassT): boolean;
begin
  return credit[c] < EntryCount(c) & credit[c] < LEND_MAX;
end;

function MayLend(c: ClassT): boolean;
begin
  return credit[c] = 0 | NeedsCredit(c);
end;

-- oldest eligible entry, DEPTH when none
function OldestEligible(): 0..DEPTH;
var
  best : 0..DEPTH;
begin
  best := DEPTH;
  for i: EntryT do
    if Eligible(i) then
      if best = DEPTH then
        best := i;
      elsif entry[i].rank < entry[best].rank then
        best := i;
      endif;
    endif;
  endfor;
  return best;
end;

-- true when t may pass every older stored TLP
function PassesStored(var t: Tlp): boolean;
begin
  for c: ClassT do
    for k: QueueT do
      if k < queued[c] then
        if queue[c][k].rank < t.rank & !MayPass(t, queue[c][k]) then
          return false;
        endif;
      endif;
    endfor;
  endfor;

  for i: EntryT do
    if valid[i] then
      if entry[i].rank < t.rank & !MayPass(t, entry[i]) then
        return false;
      endif;
    endif;
  endfor;

  return true;
end;

-- The head of queue c may go ahead of every older TLP still waiting. At
-- entry a class passes only where the table lets it whatever the
-- attributes: a posted TLP passes everything, a completion passes requests,
-- and a request passes nothing of another class.
function HeadMayEnter(c: ClassT): boolean;
begin
  for o: ClassT do
    if o != c & queued[o] > 0 then
      if queue[o][0].rank < queue[c][0].rank & !(c = P | (c = CPL & o = NP)) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function KindClass(k: KindT): ClassT;
begin
  switch k
  case POSTED_A, POSTED_B:
    return P;
  case READ:
    return NP;
  else
    return CPL;
  endswitch;
end;

procedure MakeTlp(k: KindT; var t: Tlp);
begin
  undefine t;
  t.class := KindClass(k);
  switch k
  case POSTED_A:
    t.attr := PLAIN;
    t.id := ID_A;
  case POSTED_B:
    t.attr := PLAIN;
    t.id := ID_B;
  case READ:
    t.attr := IDO;
    t.id := ID_B;
  case COMPLETION:
    t.attr := PLAIN;
  case COMPLETION_RO:
    t.attr := RO;
  else
    error "no TLP for an empty arrival";
  endswitch;
end;

-- ===========================================================================
-- One clock cycle
-- ===========================================================================

-- Everything below is computed from the registered state and written at
-- the clock edge, as the window logic would.
procedure Cycle(a0: KindT; a1: KindT; pulse_p: boolean; pulse_np: boolean;
                pulse_cpl: boolean; busy: boolean);
var
  pick          : 0..DEPTH;
  was_eligible  : array [EntryT] of boolean;
  before        : array [EntryT] of RankT;
  np_count      : 0..DEPTH + 1;
  npcpl_count   : 0..DEPTH + 1;
  may           : array [ClassT] of boolean;
  found         : boolean;
  best          : ClassT;
  free          : 0..DEPTH;
  row           : array [EntryT] of boolean;
  t             : Tlp;
  gone          : RankT;
  moved         : boolean;
  before_late   : boolean;
begin
  -- eligibility and pick
  undefine before;
  for i: EntryT do
    was_eligible[i] := Eligible(i);
    if valid[i] then
      before[i] := entry[i].rank;
    endif;
  endfor;
  pick := DEPTH;
  if !busy then
    pick := OldestEligible();
  endif;
  if pick < DEPTH then
    if !PassesStored(entry[pick]) then
      error "pick breaks the ordering table";
    endif;
  endif;

  -- One entry a cycle, the oldest head that may enter. The class counts
  -- take the last cycle's pick only now, so they are one high for a cycle
  -- after a pick, and the entry that pick freed is not yet free to take.
  free := DEPTH;
  for i: EntryT do
    if free = DEPTH & !valid[i] & i != late_entry then
      free := i;
    endif;
  endfor;
  np_count    := EntryCount(NP);
  npcpl_count := EntryCount(NP) + EntryCount(CPL);
  if late_np then
    np_count := np_count + 1;
  endif;
  if late_npcpl then
    npcpl_count := npcpl_count + 1;
  endif;
  for c: ClassT do
    may[c] := false;
    if free < DEPTH & queued[c] > 0 then
      may[c] := (c != NP | np_count < NP_CAP)
                & (c = P | npcpl_count < NPCPL_CAP)
                & HeadMayEnter(c);
    endif;
  endfor;
  found := false;
  for c: ClassT do
    if may[c] then
      if !found then
        best := c;
        found := true;
      elsif queue[c][0].rank < queue[best][0].rank then
        best := c;
      endif;
    endif;
  endfor;

  -- The row of the entering TLP is set against the registered entries less
  -- the one picked in this cycle. Without that bypass the new row keeps a
  -- bit on an entry that is already free, and the TLP waits for nothing.
  undefine row;
  if found then
    for j: EntryT do
      row[j] := false;
      if valid[j] & j != pick then
        if entry[j].rank < queue[best][0].rank & !MayPass(queue[best][0], entry[j]) then
          row[j] := true;
        endif;
      endif;
    endfor;
  endif;

  -- clock edge: last cycle's pick is counted
  before_late := late_entry < DEPTH;
  late_entry := DEPTH;
  late_np    := false;
  late_npcpl := false;

  -- clock edge: pick leaves and clears its column
  if pick < DEPTH then
    gone := entry[pick].rank;
    credit[entry[pick].class] := credit[entry[pick].class] - 1;
    late_entry := pick;
    late_np    := entry[pick].class = NP;
    late_npcpl := entry[pick].class != P;
    valid[pick] := false;
    undefine entry[pick];
    for i: EntryT do
      wait[i][pick] := false;
    endfor;
  endif;

  -- clock edge: the entering TLP takes its entry, with the new row written
  -- after the column clear of the pick
  if found then
    entry[free] := queue[best][0];
    valid[free] := true;
    for j: EntryT do
      wait[free][j] := row[j];
      wait[j][free] := false;
    endfor;
    for k: QueueT do
      if k + 1 < queued[best] then
        queue[best][k] := queue[best][k + 1];
      endif;
    endfor;
    queued[best] := queued[best] - 1;
    undefine queue[best][queued[best]];
  endif;

  -- ranks close up behind the picked TLP
  if pick < DEPTH then
    stored := stored - 1;
    for i: EntryT do
      if valid[i] then
        if entry[i].rank > gone then
          entry[i].rank := entry[i].rank - 1;
        endif;
      endif;
    endfor;
    for c: ClassT do
      for k: QueueT do
        if k < queued[c] then
          if queue[c][k].rank > gone then
            queue[c][k].rank := queue[c][k].rank - 1;
          endif;
        endif;
      endfor;
    endfor;
  endif;

  -- arrivals, index 0 older
  if a0 != NONE then
    MakeTlp(a0, t);
    t.rank := stored;
    queue[t.class][queued[t.class]] := t;
    queued[t.class] := queued[t.class] + 1;
    stored := stored + 1;
  endif;
  if a1 != NONE then
    MakeTlp(a1, t);
    t.rank := stored;
    queue[t.class][queued[t.class]] := t;
    queued[t.class] := queued[t.class] + 1;
    stored := stored + 1;
  endif;

  -- credits lent by the top
  if pulse_p then
    credit[P] := credit[P] + 1;
  endif;
  if pulse_np then
    credit[NP] := credit[NP] + 1;
  endif;
  if pulse_cpl then
    credit[CPL] := credit[CPL] + 1;
  endif;

  -- An entry that stays behind may lose eligibility only to the credit an
  -- older pick took, and is passed over only by an older TLP, whose leaving
  -- moves it up. It therefore waits for fewer picks than there were TLPs
  -- ahead of it.
  for i: EntryT do
    if was_eligible[i] & i != pick & valid[i] then
      if !Eligible(i) & credit[entry[i].class] > 0 then
        error "eligible entry lost eligibility with credit in hand";
      endif;
      if pick < DEPTH & entry[i].rank >= before[i] then
        error "eligible entry passed over by a younger one";
      endif;
    endif;
  endfor;

  -- While draining, every cycle must move something until all is gone. A
  -- pick in the last cycle counts, since its entry and counts come free only
  -- in this one.
  if drain then
    moved := pick < DEPTH | found | pulse_p | pulse_np | pulse_cpl | before_late;
    if !moved & stored > 0 then
      error "window stuck while draining";
    endif;
  endif;
end;

-- ===========================================================================
-- Start state
-- ===========================================================================

startstate "reset"
begin
  undefine queue;
  undefine entry;
  for c: ClassT do
    queued[c] := 0;
    credit[c] := 0;
  endfor;
  for i: EntryT do
    valid[i] := false;
    for j: EntryT do
      wait[i][j] := false;
    endfor;
  endfor;
  stored := 0;
  drain := false;
  late_entry := DEPTH;
  late_np := false;
  late_npcpl := false;
end;

-- ===========================================================================
-- Rules
-- ===========================================================================

function ArrivalsFit(a0: KindT; a1: KindT): boolean;
var
  n : array [ClassT] of 0..STORE + 2;
  m : 0..STORE + 2;
begin
  if a0 = NONE & a1 != NONE then
    return false;
  endif;

  for c: ClassT do
    n[c] := ClassCount(c);
  endfor;
  m := stored;
  if a0 != NONE then
    n[KindClass(a0)] := n[KindClass(a0)] + 1;
    m := m + 1;
  endif;
  if a1 != NONE then
    n[KindClass(a1)] := n[KindClass(a1)] + 1;
    m := m + 1;
  endif;

  for c: ClassT do
    if n[c] > CLASS_MAX then
      return false;
    endif;
  endfor;
  return m <= STORE;
end;

-- The top lends at most one credit a cycle here. A credit gates only its
-- own class and a cycle picks once, so lending in turn reaches the same
-- picks, a cycle later.
ruleset a0: KindT; a1: KindT; lend: 0..3; busy: boolean do
  rule "cycle"
    !drain
    & (a0 != NONE | a1 = NONE)
    & (lend != 0 | MayLend(P))
    & (lend != 1 | MayLend(NP))
    & (lend != 2 | MayLend(CPL))
    & ArrivalsFit(a0, a1)
    & (!busy | OldestEligible() < DEPTH)
  ==>
  begin
    Cycle(a0, a1, lend = 0, lend = 1, lend = 2, busy);
  end;
end;

rule "link partner stops sending"
  !drain
==>
begin
  drain := true;
end;

-- With no arrivals, dispatch never busy and credits lent only for waiting
-- entries, the window must empty.
rule "drain cycle"
  drain & stored > 0
==>
begin
  Cycle(NONE, NONE, NeedsCredit(P), NeedsCredit(NP), NeedsCredit(CPL), false);
end;

rule "drained"
  drain & stored = 0
==>
begin
  drain := false;
end;

-- ===========================================================================
-- Invariants
-- ===========================================================================

-- Every pass bit between live entries says what the ordering table says for
-- their arrival order, and no bit points at a free entry.
function MatrixAgrees(): boolean;
begin
  for i: EntryT do
    for j: EntryT do
      if wait[i][j] & !(valid[i] & valid[j]) then
        return false;
      endif;
      if valid[i] & valid[j] then
        if wait[i][j] != (entry[j].rank < entry[i].rank & !MayPass(entry[i], entry[j])) then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

invariant "pass matrix agrees with arrival order"
  MatrixAgrees();

invariant "window caps hold"
  EntryCount(NP) <= NP_CAP & EntryCount(NP) + EntryCount(CPL) <= NPCPL_CAP;

invariant "stored count matches"
  stored = queued[P] + queued[NP] + queued[CPL]
           + EntryCount(P) + EntryCount(NP) + EntryCount(CPL);

-- ===========================================================================
-- Cases that must be reached
-- ===========================================================================

cover "full store with a waiting entry"
  exists i: EntryT do
    exists j: EntryT do
      i != j & valid[i] & valid[j] & wait[j][i]
    endexists
  endexists
  & stored = STORE;

cover "completion enters ahead of a capped request"
  queued[NP] > 0
  & exists i: EntryT do
      valid[i] & entry[i].class = CPL & entry[i].rank > queue[NP][0].rank
    endexists;

cover "read waits in the window for a posted write of its own ID"
  exists i: EntryT do
    exists j: EntryT do
      valid[i] & valid[j] & wait[i][j] & entry[i].class = NP
    endexists
  endexists;

cover "window full of requests and completions with a posted write"
  EntryCount(NP) = NP_CAP & EntryCount(NP) + EntryCount(CPL) = NPCPL_CAP
  & EntryCount(P) = DEPTH - NPCPL_CAP;
