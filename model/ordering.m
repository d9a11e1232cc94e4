-- ---------------------------------------------------------------------------
-- ordering.m
-- Receive ordering, credit and fabric message model
-- ---------------------------------------------------------------------------

-- Left out at this size: requests carry no data, so the request data reserve
-- is idle. The ring stop holds one TLP of each class, so it never orders two
-- posted TLPs or two completions against each other. Both fabric channels
-- are one pool that reaches the ring stop in any order. Posted writes carry
-- no RO or IDO and completions no IDO. Dispatch is never busy and the pool
-- grants at once, posted class first. Malformed TLPs, flow-control latency
-- and the per-cycle limits are absent.

-- ===========================================================================
-- Sizes
-- ===========================================================================

const
  -- header credits and slots
  SLOTS        : 6;
  HDR_RESERVE  : 1;    -- every class
  HDR_MAX      : 2;    -- every class, sums to SLOTS
  HDR_OUT      : 1;    -- outstanding cap, every class, as cfg_hdr_cap below 5 sets it

  -- data credits, lanes and rows
  LANES        : 2;
  ROWS         : 4;    -- per lane
  ROW_RES_P    : 2;
  ROW_RES_NP   : 0;
  ROW_RES_CPL  : 1;
  ROW_SHARED   : 1;    -- ROWS less the three reserves
  DATA_OUT_P   : 3;
  DATA_OUT_NP  : 0;
  DATA_OUT_CPL : 2;
  MAX_CELLS    : 3;

  -- window
  DEPTH        : 3;
  NP_CAP       : 1;
  NPCPL_CAP    : 2;    -- DEPTH - 1
  QUEUE        : 2;    -- per class

  -- ring stop buffers, one channel credit each
  FAB_P        : 1;
  FAB_NP       : 1;
  FAB_CPL      : 1;

-- ===========================================================================
-- Types
-- ===========================================================================

type
  ClassT  : enum { P, NP, CPL };
  AttrT   : enum { PLAIN, RO, IDO };
  IdT     : enum { ID_A, ID_B };
  LaneT   : 0..LANES-1;
  RowT    : 0..ROWS-1;
  SlotT   : 0..SLOTS-1;
  CellT   : 0..MAX_CELLS;
  QueueT  : 0..QUEUE-1;
  EntryT  : 0..DEPTH-1;
  FabPT   : 0..FAB_P-1;
  FabNT   : 0..FAB_NP-1;
  FabCT   : 0..FAB_CPL-1;

  -- Age is the rank among stored TLPs in link order. A TLP leaves the window
  -- only if it may pass every older stored TLP, so a TLP in the fabric can
  -- owe order only to the posted TLP picked ahead of it, whose ID it keeps.
  Tlp : record
    class  : ClassT;
    attr   : AttrT;
    id     : IdT;
    cells  : CellT;
    age    : SlotT;
    slot   : SlotT;
    lane   : LaneT;                 -- lane of cell 0
    row    : array [LaneT] of RowT; -- first row in each lane
    last   : 0..FAB_P;              -- posted TLPs sent before it, not gone
    ahead  : IdT;                   -- ID of that posted TLP
    passed : boolean;               -- picked ahead of an older posted TLP
  end;

  Cell : record
    owner : SlotT;
    index : 0..MAX_CELLS-1;
    next  : RowT;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  -- credits held by the link partner
  hdr_out       : array [ClassT] of 0..HDR_OUT;
  data_out      : array [ClassT] of 0..DATA_OUT_P;
  arrival_lane  : array [ClassT] of LaneT;

  -- credit pool usage, stored plus granted
  hdr_use       : array [ClassT] of 0..SLOTS;
  row_use       : array [ClassT] of array [LaneT] of 0..ROWS;

  -- header slots and data lanes
  slot_used     : array [SlotT] of boolean;
  store         : array [LaneT] of array [RowT] of Cell;

  -- arrival queues and window, window kept in age order
  queue         : array [ClassT] of array [QueueT] of Tlp;
  queued        : array [ClassT] of 0..QUEUE;
  window        : array [EntryT] of Tlp;
  entries       : 0..DEPTH;
  stored        : 0..SLOTS;

  -- fabric credits lent to the port, and TLPs on a channel or at the ring
  -- stop, posted and completions in sequence order
  lent          : array [ClassT] of 0..FAB_P;
  fab_p         : array [FabPT] of Tlp;
  fab_p_count   : 0..FAB_P;
  fab_np        : array [FabNT] of Tlp;
  fab_np_count  : 0..FAB_NP;
  fab_cpl       : array [FabCT] of Tlp;
  fab_cpl_count : 0..FAB_CPL;

  -- targets that stop taking a class for good, and a link partner that
  -- stops sending so that what is left must drain
  np_stall      : boolean;
  cpl_stall     : boolean;
  drain         : boolean;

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
-- Credit pool rules
-- ===========================================================================

function RowReserve(c: ClassT): 0..ROWS;
begin
  switch c
  case P:   return ROW_RES_P;
  case NP:  return ROW_RES_NP;
  else      return ROW_RES_CPL;
  endswitch;
end;

function DataCap(c: ClassT): 0..DATA_OUT_P;
begin
  switch c
  case P:   return DATA_OUT_P;
  case NP:  return DATA_OUT_NP;
  else      return DATA_OUT_CPL;
  endswitch;
end;

function FabCredits(c: ClassT): 0..FAB_P;
begin
  switch c
  case P:   return FAB_P;
  case NP:  return FAB_NP;
  else      return FAB_CPL;
  endswitch;
end;

function HdrShared(): 0..SLOTS;
var
  used : 0..SLOTS;
begin
  used := 0;
  for c: ClassT do
    if hdr_use[c] > HDR_RESERVE then
      used := used + hdr_use[c] - HDR_RESERVE;
    endif;
  endfor;
  return used;
end;

function RowShared(l: LaneT): 0..ROWS;
var
  used : 0..ROWS;
begin
  used := 0;
  for c: ClassT do
    if row_use[c][l] > RowReserve(c) then
      used := used + row_use[c][l] - RowReserve(c);
    endif;
  endfor;
  return used;
end;

-- the next data credit of a class lands in the lane after its granted ones
function GrantLane(c: ClassT): LaneT;
begin
  return (arrival_lane[c] + data_out[c]) % LANES;
end;

function HdrGrantOk(c: ClassT): boolean;
begin
  return hdr_out[c] < HDR_OUT & hdr_use[c] < HDR_MAX
         & (hdr_use[c] < HDR_RESERVE | HdrShared() < SLOTS - 3 * HDR_RESERVE);
end;

function DataGrantOk(c: ClassT): boolean;
begin
  return data_out[c] < DataCap(c)
         & (row_use[c][GrantLane(c)] < RowReserve(c)
            | RowShared(GrantLane(c)) < ROW_SHARED);
end;

-- ===========================================================================
-- Counting
-- ===========================================================================

function WindowCount(c: ClassT): 0..DEPTH;
var
  n : 0..DEPTH;
begin
  n := 0;
  for e: EntryT do
    if e < entries then
      if window[e].class = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function FabCount(c: ClassT): 0..FAB_P;
begin
  switch c
  case P:   return fab_p_count;
  case NP:  return fab_np_count;
  else      return fab_cpl_count;
  endswitch;
end;

function LiveCount(c: ClassT): 0..SLOTS + FAB_P;
begin
  return queued[c] + WindowCount(c) + FabCount(c);
end;

function Committed(c: ClassT; l: LaneT): 0..DATA_OUT_P;
var
  n : 0..DATA_OUT_P;
begin
  n := 0;
  for k: 0..DATA_OUT_P-1 do
    if k < data_out[c] & (arrival_lane[c] + k) % LANES = l then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- ===========================================================================
-- Window rules
-- ===========================================================================

function PassesStored(var t: Tlp): boolean;
begin
  for c: ClassT do
    for i: QueueT do
      if i < queued[c] then
        if queue[c][i].age < t.age & !MayPass(t, queue[c][i]) then
          return false;
        endif;
      endif;
    endfor;
  endfor;

  for e: EntryT do
    if e < entries then
      if window[e].age < t.age & !MayPass(t, window[e]) then
        return false;
      endif;
    endif;
  endfor;

  return true;
end;

function MayEnter(c: ClassT): boolean;
begin
  if queued[c] = 0 | entries = DEPTH then
    return false;
  endif;

  if c = NP & WindowCount(NP) >= NP_CAP then
    return false;
  endif;

  if c != P & WindowCount(NP) + WindowCount(CPL) >= NPCPL_CAP then
    return false;
  endif;

  -- every older TLP still waiting in another queue, not only the heads
  for o: ClassT do
    if o != c then
      for i: QueueT do
        if i < queued[o] then
          if queue[o][i].age < queue[c][0].age & !MayPass(queue[c][0], queue[o][i]) then
            return false;
          endif;
        endif;
      endfor;
    endif;
  endfor;

  return true;
end;

function Eligible(e: EntryT): boolean;
begin
  if lent[window[e].class] = 0 then
    return false;
  endif;

  for o: EntryT do
    if o < e then
      if !MayPass(window[e], window[o]) then
        return false;
      endif;
    endif;
  endfor;

  return true;
end;

-- entries are kept in age order, so the first eligible one is the oldest
function OldestEligible(): 0..DEPTH;
begin
  for e: EntryT do
    if e < entries then
      if Eligible(e) then
        return e;
      endif;
    endif;
  endfor;
  return DEPTH;
end;

-- ===========================================================================
-- Ring stop rules
-- ===========================================================================

-- Requests and completions wait for the posted TLP picked ahead of them,
-- which a relaxed-order completion need not do.
function RequestReady(k: FabNT): boolean;
begin
  if k >= fab_np_count | np_stall then
    return false;
  endif;
  return fab_np[k].last = 0;
end;

function CompletionReady(): boolean;
begin
  if fab_cpl_count = 0 | cpl_stall then
    return false;
  endif;
  return fab_cpl[0].last = 0 | fab_cpl[0].attr = RO;
end;

-- Posted traffic is gone, completions too unless their targets stopped,
-- requests too unless theirs stopped, and the pool has granted enough again
-- for a full posted write and a completion.
function Drained(): boolean;
begin
  return LiveCount(P) = 0
         & (cpl_stall | LiveCount(CPL) = 0)
         & (np_stall | LiveCount(NP) = 0)
         & hdr_out[P] = HDR_OUT & data_out[P] >= MAX_CELLS
         & (cpl_stall | (hdr_out[CPL] = HDR_OUT & data_out[CPL] >= 1));
end;

-- ===========================================================================
-- Credit grants and renumbering
-- ===========================================================================

procedure GrantAll();
var
  l : LaneT;
begin
  for c: ClassT do
    while HdrGrantOk(c) do
      hdr_out[c] := hdr_out[c] + 1;
      hdr_use[c] := hdr_use[c] + 1;
    endwhile;

    while DataGrantOk(c) do
      l := GrantLane(c);
      row_use[c][l] := row_use[c][l] + 1;
      data_out[c] := data_out[c] + 1;
    endwhile;
  endfor;
end;

procedure MapSlot(var t: Tlp; var slot_map: array [SlotT] of SlotT;
                  var cells: array [SlotT] of CellT;
                  var first: array [SlotT] of LaneT);
begin
  if !isundefined(slot_map[t.slot]) then
    error "slot owned by two TLPs";
  endif;
  slot_map[t.slot] := t.age;
  cells[t.slot] := t.cells;
  first[t.slot] := t.lane;
end;

procedure Rename(var t: Tlp; var slot_map: array [SlotT] of SlotT;
                 var row_map: array [LaneT] of array [RowT] of RowT);
begin
  t.slot := slot_map[t.slot];
  for l: LaneT do
    if !isundefined(t.row[l]) then
      t.row[l] := row_map[l][t.row[l]];
    endif;
  endfor;
end;

-- Slots take the age of their TLP and rows are sorted by slot and cell.
-- Slot and row numbers carry no meaning, so this only merges equal states,
-- and it checks every row against its TLP on the way.
procedure Renumber();
var
  slot_map : array [SlotT] of SlotT;
  cells    : array [SlotT] of CellT;
  first    : array [SlotT] of LaneT;
  row_map  : array [LaneT] of array [RowT] of RowT;
  lane     : array [RowT] of Cell;
  key      : 0..SLOTS * MAX_CELLS;
  below    : 0..ROWS;
begin
  undefine slot_map;
  undefine cells;
  undefine first;
  for c: ClassT do
    for i: QueueT do
      if i < queued[c] then
        MapSlot(queue[c][i], slot_map, cells, first);
      endif;
    endfor;
  endfor;
  for e: EntryT do
    if e < entries then
      MapSlot(window[e], slot_map, cells, first);
    endif;
  endfor;
  for s: SlotT do
    slot_used[s] := s < stored;
  endfor;

  undefine row_map;
  for l: LaneT do
    -- owners and their cells
    for r: RowT do
      if !isundefined(store[l][r].owner) then
        if isundefined(slot_map[store[l][r].owner]) then
          error "row owned by a TLP that holds no slot";
        endif;
        if store[l][r].index >= cells[store[l][r].owner]
           | (first[store[l][r].owner] + store[l][r].index) % LANES != l then
          error "row holds a cell its TLP does not have";
        endif;
        store[l][r].owner := slot_map[store[l][r].owner];
      endif;
    endfor;

    -- new row numbers
    for r: RowT do
      if !isundefined(store[l][r].owner) then
        key := store[l][r].owner * MAX_CELLS + store[l][r].index;
        below := 0;
        for o: RowT do
          if !isundefined(store[l][o].owner) then
            if store[l][o].owner * MAX_CELLS + store[l][o].index < key then
              below := below + 1;
            endif;
          endif;
        endfor;
        row_map[l][r] := below;
      endif;
    endfor;

    -- rows and chain pointers moved
    undefine lane;
    for r: RowT do
      if !isundefined(store[l][r].owner) then
        if !isundefined(lane[row_map[l][r]].owner) then
          error "two rows hold the same cell";
        endif;
        lane[row_map[l][r]] := store[l][r];
        if !isundefined(store[l][r].next) then
          if isundefined(row_map[l][store[l][r].next]) then
            error "cell chain points to a free row";
          endif;
          lane[row_map[l][r]].next := row_map[l][store[l][r].next];
        endif;
      endif;
    endfor;
    store[l] := lane;
  endfor;

  for c: ClassT do
    for i: QueueT do
      if i < queued[c] then
        Rename(queue[c][i], slot_map, row_map);
      endif;
    endfor;
  endfor;
  for e: EntryT do
    if e < entries then
      Rename(window[e], slot_map, row_map);
    endif;
  endfor;
end;

-- ===========================================================================
-- Arrival
-- ===========================================================================

procedure Arrive(c: ClassT; a: AttrT; d: IdT; n: CellT);
var
  t        : Tlp;
  last_row : array [LaneT] of RowT;
  s        : 0..SLOTS;
  r        : 0..ROWS;
  l        : LaneT;
begin
  undefine t;
  t.class := c;
  t.attr  := a;
  if !isundefined(d) then
    t.id := d;
  endif;
  t.cells := n;
  t.age   := stored;
  t.lane  := arrival_lane[c];

  -- credits consumed
  if hdr_out[c] = 0 | data_out[c] < n then
    error "TLP arrives beyond its credits";
  endif;
  hdr_out[c]  := hdr_out[c] - 1;
  data_out[c] := data_out[c] - n;

  -- header slot
  s := SLOTS;
  for i: SlotT do
    if s = SLOTS & !slot_used[i] then
      s := i;
    endif;
  endfor;
  if s = SLOTS then
    error "header arrives with every slot owned";
  endif;
  slot_used[s] := true;
  t.slot := s;

  -- data cells in class rotation, chained per lane
  undefine last_row;
  for k: 0..MAX_CELLS-1 do
    if k < n then
      l := (arrival_lane[c] + k) % LANES;
      r := ROWS;
      for i: RowT do
        if r = ROWS & isundefined(store[l][i].owner) then
          r := i;
        endif;
      endfor;
      if r = ROWS then
        error "cell arrives with every row of its lane owned";
      endif;
      store[l][r].owner := s;
      store[l][r].index := k;
      if isundefined(last_row[l]) then
        t.row[l] := r;
      else
        store[l][last_row[l]].next := r;
      endif;
      last_row[l] := r;
    endif;
  endfor;
  arrival_lane[c] := (arrival_lane[c] + n) % LANES;

  -- arrival queue
  if queued[c] = QUEUE then
    error "arrival queue overflow";
  endif;
  queue[c][queued[c]] := t;
  queued[c] := queued[c] + 1;
  stored := stored + 1;
end;

-- ===========================================================================
-- Window entry
-- ===========================================================================

procedure Enter(c: ClassT);
var
  t   : Tlp;
  pos : 0..DEPTH;
begin
  t := queue[c][0];
  for i: QueueT do
    if i + 1 < queued[c] then
      queue[c][i] := queue[c][i + 1];
    endif;
  endfor;
  queued[c] := queued[c] - 1;
  undefine queue[c][queued[c]];

  pos := entries;
  for e: EntryT do
    if pos = entries & e < entries then
      if window[e].age > t.age then
        pos := e;
      endif;
    endif;
  endfor;
  for e := DEPTH-1 to 1 by -1 do
    if e > pos & e <= entries then
      window[e] := window[e - 1];
    endif;
  endfor;
  window[pos] := t;
  entries := entries + 1;
end;

-- heads enter as soon as the rules let them, oldest first
procedure EnterAll();
var
  found : boolean;
  best  : ClassT;
begin
  found := true;
  while found do
    found := false;
    for c: ClassT do
      if MayEnter(c) then
        if !found then
          best := c;
          found := true;
        elsif queue[c][0].age < queue[best][0].age then
          best := c;
        endif;
      endif;
    endfor;
    if found then
      Enter(best);
    endif;
  endwhile;
end;

-- ===========================================================================
-- Pick and dispatch
-- ===========================================================================

procedure Younger(var t: Tlp; age: SlotT);
begin
  if t.age > age then
    t.age := t.age - 1;
  endif;
end;

procedure Dispatch(e: EntryT);
var
  t        : Tlp;
  next_row : array [LaneT] of RowT;
  l        : LaneT;
  r        : RowT;
  passed   : boolean;
begin
  t := window[e];
  if !PassesStored(t) then
    error "pick breaks the ordering table";
  endif;

  passed := false;
  for i: QueueT do
    if i < queued[P] then
      passed := passed | (queue[P][i].age < t.age);
    endif;
  endfor;
  for i: EntryT do
    if i < entries then
      passed := passed | (window[i].class = P & window[i].age < t.age);
    endif;
  endfor;

  for i: EntryT do
    if i >= e & i + 1 < entries then
      window[i] := window[i + 1];
    endif;
  endfor;
  entries := entries - 1;
  undefine window[entries];

  -- header read frees the slot
  if !slot_used[t.slot] then
    error "header read from a free slot";
  endif;
  slot_used[t.slot] := false;

  -- cells read through the lane chains, rows freed and released
  undefine next_row;
  for l: LaneT do
    if !isundefined(t.row[l]) then
      next_row[l] := t.row[l];
    endif;
  endfor;
  for k: 0..MAX_CELLS-1 do
    if k < t.cells then
      l := (t.lane + k) % LANES;
      if isundefined(next_row[l]) then
        error "cell chain ends early";
      endif;
      r := next_row[l];
      if isundefined(store[l][r].owner) then
        error "cell read from a free row";
      endif;
      if store[l][r].owner != t.slot | store[l][r].index != k then
        error "cell read belongs to another TLP";
      endif;
      if isundefined(store[l][r].next) then
        undefine next_row[l];
      else
        next_row[l] := store[l][r].next;
      endif;
      undefine store[l][r];
      row_use[t.class][l] := row_use[t.class][l] - 1;
    endif;
  endfor;
  for l: LaneT do
    if !isundefined(next_row[l]) then
      error "cell chain longer than the TLP";
    endif;
  endfor;
  hdr_use[t.class] := hdr_use[t.class] - 1;

  -- ages of the TLPs still stored
  stored := stored - 1;
  for c: ClassT do
    for i: QueueT do
      if i < queued[c] then
        Younger(queue[c][i], t.age);
      endif;
    endfor;
  endfor;
  for i: EntryT do
    if i < entries then
      Younger(window[i], t.age);
    endif;
  endfor;

  -- fabric credit, and the posted TLP sent before this one
  if lent[t.class] = 0 then
    error "picked TLP has no fabric credit";
  endif;
  lent[t.class] := lent[t.class] - 1;
  undefine t.age;
  undefine t.slot;
  undefine t.lane;
  undefine t.row;
  if t.class != P & fab_p_count > 0 then
    t.ahead := fab_p[fab_p_count - 1].id;
  endif;
  if t.class = NP then
    t.passed := passed;
  endif;
  switch t.class
  case P:
    fab_p[fab_p_count] := t;
    fab_p_count := fab_p_count + 1;
  case NP:
    t.last := fab_p_count;
    fab_np[fab_np_count] := t;
    fab_np_count := fab_np_count + 1;
  else
    t.last := fab_p_count;
    fab_cpl[fab_cpl_count] := t;
    fab_cpl_count := fab_cpl_count + 1;
  endswitch;
end;

-- Entry and pick run until nothing more can move, then the pool tops up
-- every limit as far as its rules allow.
procedure Settle(stored_changed: boolean);
var
  renumber : boolean;
begin
  renumber := stored_changed;
  EnterAll();
  while OldestEligible() < DEPTH do
    Dispatch(OldestEligible());
    EnterAll();
    renumber := true;
  endwhile;
  if renumber then
    Renumber();
  endif;
  GrantAll();
end;

-- ===========================================================================
-- Ring stop delivery
-- ===========================================================================

-- The posted TLP picked ahead of t, while still in the fabric, must be one
-- that t may pass.
procedure Delivered(var t: Tlp);
var
  owed : Tlp;
begin
  if !isundefined(t.ahead) & fab_p_count > 0 then
    undefine owed;
    owed.class := P;
    owed.id := t.ahead;
    if !MayPass(t, owed) then
      error "delivery breaks the ordering table";
    endif;
  endif;

  lent[t.class] := lent[t.class] + 1;
end;

procedure DeliverPosted();
var
  t : Tlp;
begin
  t := fab_p[0];
  for i: FabPT do
    if i + 1 < fab_p_count then
      fab_p[i] := fab_p[i + 1];
    endif;
  endfor;
  fab_p_count := fab_p_count - 1;
  undefine fab_p[fab_p_count];

  Delivered(t);

  for i: FabNT do
    if i < fab_np_count then
      if fab_np[i].last > 0 then
        fab_np[i].last := fab_np[i].last - 1;
      endif;
      undefine fab_np[i].ahead;
    endif;
  endfor;
  for i: FabCT do
    if i < fab_cpl_count then
      if fab_cpl[i].last > 0 then
        fab_cpl[i].last := fab_cpl[i].last - 1;
      endif;
      undefine fab_cpl[i].ahead;
    endif;
  endfor;
end;

procedure DeliverRequest(k: FabNT);
var
  t : Tlp;
begin
  t := fab_np[k];
  for i: FabNT do
    if i >= k & i + 1 < fab_np_count then
      fab_np[i] := fab_np[i + 1];
    endif;
  endfor;
  fab_np_count := fab_np_count - 1;
  undefine fab_np[fab_np_count];

  Delivered(t);
end;

procedure DeliverCompletion();
var
  t : Tlp;
begin
  t := fab_cpl[0];
  for i: FabCT do
    if i + 1 < fab_cpl_count then
      fab_cpl[i] := fab_cpl[i + 1];
    endif;
  endfor;
  fab_cpl_count := fab_cpl_count - 1;
  undefine fab_cpl[fab_cpl_count];

  Delivered(t);
end;

-- ===========================================================================
-- Start state
-- ===========================================================================

startstate "reset"
begin
  for c: ClassT do
    hdr_out[c]  := 0;
    data_out[c] := 0;
    arrival_lane[c] := 0;
    hdr_use[c]  := 0;
    queued[c]     := 0;
    lent[c]     := FabCredits(c);
    for l: LaneT do
      row_use[c][l] := 0;
    endfor;
  endfor;

  for s: SlotT do
    slot_used[s] := false;
  endfor;

  undefine store;
  undefine queue;
  undefine window;
  undefine fab_p;
  undefine fab_np;
  undefine fab_cpl;
  entries      := 0;
  stored    := 0;
  fab_p_count    := 0;
  fab_np_count   := 0;
  fab_cpl_count  := 0;
  np_stall  := false;
  cpl_stall := false;
  drain     := false;
  GrantAll();
end;

-- ===========================================================================
-- Rules
-- ===========================================================================

-- Posted writes carry an ID but no attribute, since a posted TLP waits only
-- for posted credit and older posted TLPs, so it always leaves in order.
-- Requests are reads with ID-based ordering and the second ID; against a
-- posted write of the same ID a read orders as one without the attribute.
ruleset d: IdT do
  rule "send posted write"
    !drain & hdr_out[P] > 0 & data_out[P] >= MAX_CELLS
  ==>
  begin
    Arrive(P, PLAIN, d, MAX_CELLS);
    Settle(true);
  end;
end;

rule "send read"
  !drain & hdr_out[NP] > 0
==>
begin
  Arrive(NP, IDO, ID_B, 0);
  Settle(true);
end;

ruleset a: AttrT do
  rule "send completion"
    !drain & a != IDO & hdr_out[CPL] > 0 & data_out[CPL] >= 1
  ==>
  var
    d : IdT;
  begin
    undefine d;
    Arrive(CPL, a, d, 1);
    Settle(true);
  end;
end;

rule "ring stop delivers posted"
  fab_p_count > 0
==>
begin
  DeliverPosted();
  Settle(false);
end;

ruleset k: FabNT do
  rule "ring stop delivers request"
    RequestReady(k)
  ==>
  begin
    DeliverRequest(k);
    Settle(false);
  end;
end;

rule "ring stop delivers completion"
  CompletionReady()
==>
begin
  DeliverCompletion();
  Settle(false);
end;

rule "request targets stop"
  !drain & !np_stall
==>
begin
  np_stall := true;
end;

-- A completion stall alone is covered by the stall of both classes, since a
-- request stall only removes deliveries.
rule "completion targets stop"
  !drain & np_stall & !cpl_stall
==>
begin
  cpl_stall := true;
end;

rule "link partner stops sending"
  !drain
==>
begin
  drain := true;
end;

-- Once the partner stops, every step moves a TLP on, so a state where
-- nothing can move and this rule is off is a deadlock.
rule "traffic has drained"
  drain & Drained()
==>
begin
end;

-- ===========================================================================
-- Ownership and accounting
-- ===========================================================================

procedure Count(var t: Tlp; var owners: array [SlotT] of 0..SLOTS;
                var held: array [ClassT] of array [LaneT] of 0..SLOTS * MAX_CELLS);
begin
  owners[t.slot] := owners[t.slot] + 1;
  for k: 0..MAX_CELLS-1 do
    if k < t.cells then
      held[t.class][(t.lane + k) % LANES] := held[t.class][(t.lane + k) % LANES] + 1;
    endif;
  endfor;
end;

-- Every slot in use belongs to exactly one stored TLP, every lane holds
-- exactly the stored cells that rotate into it, and the pool counts what is
-- stored and granted.
function Accounts(): boolean;
var
  owners : array [SlotT] of 0..SLOTS;
  held   : array [ClassT] of array [LaneT] of 0..SLOTS * MAX_CELLS;
  used   : 0..ROWS;
begin
  for s: SlotT do
    owners[s] := 0;
  endfor;
  for c: ClassT do
    for l: LaneT do
      held[c][l] := 0;
    endfor;
  endfor;
  for c: ClassT do
    for i: QueueT do
      if i < queued[c] then
        Count(queue[c][i], owners, held);
      endif;
    endfor;
  endfor;
  for e: EntryT do
    if e < entries then
      Count(window[e], owners, held);
    endif;
  endfor;

  for s: SlotT do
    if owners[s] != (slot_used[s] ? 1 : 0) then
      return false;
    endif;
  endfor;

  for l: LaneT do
    used := 0;
    for r: RowT do
      if !isundefined(store[l][r].owner) then
        used := used + 1;
      endif;
    endfor;
    if used != held[P][l] + held[NP][l] + held[CPL][l] then
      return false;
    endif;
  endfor;

  for c: ClassT do
    if hdr_use[c] != queued[c] + WindowCount(c) + hdr_out[c] then
      return false;
    endif;
    for l: LaneT do
      if row_use[c][l] != held[c][l] + Committed(c, l) then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

invariant "slots, rows and pool counters agree with the stored TLPs"
  Accounts();

invariant "window caps hold"
  WindowCount(NP) <= NP_CAP & WindowCount(NP) + WindowCount(CPL) <= NPCPL_CAP;

invariant "fabric credits are conserved"
  forall c: ClassT do
    lent[c] + FabCount(c) = FabCredits(c)
  endforall;

-- ===========================================================================
-- Cases that must be reached
-- ===========================================================================

cover "posted write enters a window of stalled requests and completions"
  np_stall & cpl_stall
  & WindowCount(NP) = NP_CAP & WindowCount(NP) + WindowCount(CPL) = NPCPL_CAP
  & WindowCount(P) = 1;

cover "reads wait while a posted write and a completion leave"
  np_stall & WindowCount(NP) = NP_CAP & queued[NP] > 0
  & fab_p_count > 0 & fab_cpl_count > 0;

cover "posted write waits for a full window"
  entries = DEPTH & queued[P] > 0;

cover "completion enters ahead of a request held by its cap"
  exists e: EntryT do
    e < entries & window[e].class = CPL
    & exists i: QueueT do
        i < queued[NP] & queue[NP][i].age < window[e].age
      endexists
  endexists;

cover "read leaves the window ahead of an older posted write"
  exists k: FabNT do
    k < fab_np_count & fab_np[k].passed
  endexists;

cover "stalled completions use up the shared rows of a lane"
  cpl_stall
  & exists l: LaneT do
      RowShared(l) = ROW_SHARED & row_use[CPL][l] > ROW_RES_CPL
      & row_use[P][l] > 0
    endexists;

cover "posted write may pass an older request at the ring stop"
  fab_np_count > 0 & fab_p_count > 0 & fab_np[0].last < fab_p_count;

cover "completion waits at the ring stop for a posted write"
  fab_cpl_count > 0 & fab_cpl[0].last > 0 & fab_cpl[0].attr != RO;
