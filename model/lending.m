-- ---------------------------------------------------------------------------
-- lending.m
-- Fabric credit lending to the ports
-- ---------------------------------------------------------------------------

-- Left out at this size: completions, which follow the same rules as
-- non-posted TLPs here, and the two channels, whose credits the top pools
-- per class. A port's window holds two entries, a read never passes an
-- older write and a write never passes an older write. A picked TLP reaches
-- the top in any order and the ring stop returns its credit at any later
-- time. The report of waiting TLPs reaches the top before any first beat
-- picked after it, as the pipeline delays guarantee.

-- ===========================================================================
-- Sizes
-- ===========================================================================

const
  PORTS    : 2;
  WINDOW   : 2;    -- entries per port
  LEND_MAX : 2;    -- credits a port holds per class
  CREDITS  : 3;    -- most credits per class granted by the ring stop

-- ===========================================================================
-- Types
-- ===========================================================================

type
  ClassT  : enum { P, NP };
  PortT   : 0..PORTS-1;
  EntryT  : 0..WINDOW-1;
  CountT  : 0..WINDOW;
  LentT   : 0..LEND_MAX;
  CreditT : 0..CREDITS;

-- ===========================================================================
-- State
-- ===========================================================================

var
  -- window of each port, entry 0 the oldest
  window   : array [PortT] of array [EntryT] of ClassT;
  entries  : array [PortT] of CountT;

  -- credits held by each port, and TLPs picked and not yet at the top
  credit   : array [PortT] of array [ClassT] of LentT;
  flight   : array [PortT] of array [ClassT] of CountT;

  -- the top: spare credits, credits lent and not yet seen used, and the
  -- ports' last reports of waiting TLPs
  spare    : array [ClassT] of CreditT;
  lent     : array [PortT] of array [ClassT] of LentT;
  reported : array [PortT] of array [ClassT] of CountT;
  enabled  : array [PortT] of boolean;

  -- TLPs sent whose credit the ring stop has not returned
  ring     : array [ClassT] of CreditT;
  granted  : array [ClassT] of CreditT;

  -- link partners stopped, so everything stored must leave
  drain    : boolean;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function Waiting(p: PortT; c: ClassT): CountT;
var
  n : CountT;
begin
  n := 0;
  for i: EntryT do
    if i < entries[p] then
      if window[p][i] = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function Reported(p: PortT; c: ClassT): LentT;
begin
  if Waiting(p, c) > LEND_MAX then
    return LEND_MAX;
  endif;
  return Waiting(p, c);
end;

-- Every entry waits for an older posted entry
function Blocked(p: PortT; i: EntryT): boolean;
begin
  for j: EntryT do
    if j < i then
      if window[p][j] = P then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function LentTotal(c: ClassT): 0..PORTS * LEND_MAX;
var
  n : 0..PORTS * LEND_MAX;
begin
  n := 0;
  for p: PortT do
    n := n + lent[p][c];
  endfor;
  return n;
end;

-- Credits held by ports beyond their waiting TLPs
function Unused(c: ClassT): 0..PORTS * LEND_MAX;
var
  n : 0..PORTS * LEND_MAX;
begin
  n := 0;
  for p: PortT do
    if credit[p][c] > Waiting(p, c) then
      n := n + credit[p][c] - Waiting(p, c);
    endif;
  endfor;
  return n;
end;

function Stored(): boolean;
begin
  for p: PortT do
    if entries[p] > 0 then
      return true;
    endif;
    for c: ClassT do
      if flight[p][c] > 0 then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

-- The lending rules of the Design Specification, section 7.2
function MayLend(p: PortT; c: ClassT): boolean;
begin
  if spare[c] = 0 | lent[p][c] = LEND_MAX then
    return false;
  endif;
  return lent[p][c] < reported[p][c]
       | (enabled[p] & spare[c] >= 2);
end;

-- ===========================================================================
-- Rules
-- ===========================================================================

ruleset p: PortT; c: ClassT do
  rule "TLP arrives"
    !drain & entries[p] < WINDOW
  ==>
  begin
    window[p][entries[p]] := c;
    entries[p] := entries[p] + 1;
  end;

  rule "top lends a credit"
    MayLend(p, c)
  ==>
  begin
    spare[c]     := spare[c] - 1;
    lent[p][c]   := lent[p][c] + 1;
    credit[p][c] := credit[p][c] + 1;
  end;

  rule "report reaches the top"
    reported[p][c] != Reported(p, c)
  ==>
  begin
    reported[p][c] := Reported(p, c);
  end;

  -- The first beat is seen only after the report of its pick
  rule "first beat reaches the top"
    flight[p][c] > 0 & reported[p][c] = Reported(p, c)
  ==>
  begin
    flight[p][c] := flight[p][c] - 1;
    if lent[p][c] = 0 then
      error "TLP reached the top on a credit that it was not lent";
    endif;
    lent[p][c] := lent[p][c] - 1;
    ring[c]    := ring[c] + 1;
  end;

  rule "ring stop returns a credit"
    ring[c] > 0
  ==>
  begin
    ring[c]  := ring[c] - 1;
    spare[c] := spare[c] + 1;
  end;
end;

ruleset p: PortT; i: EntryT do
  rule "pick"
    i < entries[p] & !Blocked(p, i) & credit[p][window[p][i]] > 0
  ==>
  var
    c : ClassT;
  begin
    c := window[p][i];
    credit[p][c] := credit[p][c] - 1;
    flight[p][c] := flight[p][c] + 1;
    for j: EntryT do
      if j >= i & j + 1 < entries[p] then
        window[p][j] := window[p][j + 1];
      endif;
    endfor;
    entries[p] := entries[p] - 1;
    undefine window[p][entries[p]];
  end;
end;

rule "link partners stop"
  !drain
==>
begin
  drain := true;
end;

rule "drained"
  drain & !Stored()
==>
begin
  drain := false;
end;

-- ===========================================================================
-- Start states
-- ===========================================================================

-- One class may have every credit count, and the other one fewer than
-- CREDITS, which keeps the run within its time
ruleset many: ClassT; most: 1..CREDITS; fewer: 1..CREDITS-1; off: 0..PORTS do
  startstate "reset"
  begin
    undefine window;
    for p: PortT do
      entries[p] := 0;
      enabled[p] := p != off;
      for c: ClassT do
        credit[p][c]   := 0;
        flight[p][c]   := 0;
        lent[p][c]     := 0;
        reported[p][c] := 0;
      endfor;
    endfor;
    for c: ClassT do
      if c = many then
        granted[c] := most;
      else
        granted[c] := fewer;
      endif;
      spare[c] := granted[c];
      ring[c]  := 0;
    endfor;
    drain := false;
  end;
end;

-- ===========================================================================
-- Invariants
-- ===========================================================================

invariant "fabric credits are conserved"
  forall c: ClassT do
    spare[c] + ring[c] + LentTotal(c) = granted[c]
  endforall;

invariant "the top counts every credit a port holds or has used"
  forall p: PortT do forall c: ClassT do
    lent[p][c] = credit[p][c] + flight[p][c]
  endforall endforall;

invariant "a credit of each class is spare, returning or held for a TLP"
  forall c: ClassT do
    Unused(c) < granted[c]
  endforall;
