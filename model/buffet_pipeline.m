-- Buffet scoreboard pipeline model

const
  -- Set PSUM to false for an input buffet (single-port banks, no update table).
  PSUM: true;
  W: 1;
  ROWS: 3;
  PASSES: 2;
  CAP: 2;
  SLOTS: 2;
  STAGING_DEPTH: 2;
  DRAIN_DEPTH: 1;
  L0_DEPTH: 2;
  DRAIN_FIRST: false;

  -- Set to 1 to count a filled line at its high-half bank write,
  -- 2 to apply an issued command to the scoreboard state one cycle late,
  -- 3 to land the update write one cycle after the slot release assumes.
  BROKEN: 0;

  INPUT_ROWS: ROWS + PASSES - 1;
  LINES: PSUM ? ROWS * W : INPUT_ROWS * W;
  STEPS: ROWS * PASSES * W;
  MAX_CAP: 8;
  MAX_DEPTH: 4;
  MAX_PC: 63;

type
  Dest: enum { L0Input, Staging, Drain };
  Kind: enum { Read, ReadUpdate, Shrink, Finished };
  Entry: 0..MAX_CAP-1;
  Count: 0..MAX_CAP;
  Tag: 0..63;
  Depth: 0..MAX_DEPTH;
  ProgramCounter: 0..MAX_PC;
  Slot: 0..SLOTS-1;
  StagingIndex: 0..STAGING_DEPTH-1;

  Command: record
    kind: Kind;
    offset: Entry;
    count: Count;
    dest: Dest;
    tag: Tag;
  end;

  -- read pipeline register
  Stage: record
    valid: boolean;
    dest: Dest;
    entry: Entry;
    tag: Tag;
  end;

  -- bank write register
  Write: record
    valid: boolean;
    high: boolean;
    entry: Entry;
    tag: Tag;
  end;

  -- issued command waiting to change the scoreboard state (BROKEN = 2)
  Late: record
    valid: boolean;
    kind: Kind;
    dest: Dest;
    entry: Entry;
    count: Count;
  end;

  State: record
    -- command register and scoreboard state
    pc: ProgramCounter;
    head: Entry;
    occ: Count;
    credit: array [Dest] of Depth;
    slots: 0..SLOTS;
    slotEntry: array [Slot] of Entry;
    late: Late;

    -- read pipeline: bank address (cycle 1), SRAM output (2), bank register (3), distribution (4)
    decision: Stage;
    sram: Stage;
    bankData: Stage;
    distribution: Stage;

    -- destinations
    staged: 0..STAGING_DEPTH;
    stagedTag: array [StagingIndex] of Tag;
    drained: 0..DRAIN_DEPTH;
    l0: 0..L0_DEPTH;
    creditReturn: array [Dest] of boolean;

    -- update path and columns
    update: Write;
    delayedUpdate: Write;
    step: 0..STEPS;

    -- fill link register, fill write register and banks
    beat: 0..2 * LINES;
    hold: Write;
    fillWrite: Write;
    low: array [Entry] of Tag;
    high: array [Entry] of Tag;
  end;

var
  s: State;

-- sizes and tags

function DestDepth(d: Dest): Depth;
begin
  switch d
  case L0Input: return L0_DEPTH;
  case Staging: return STAGING_DEPTH;
  else return DRAIN_DEPTH;
  endswitch;
end;

function PsumTag(row: 0..ROWS; passes: 0..PASSES): Tag;
begin
  return row * (PASSES + 1) + passes;
end;

-- Psum lines arrive tagged with their row, input lines with their line number.
function FillTag(n: 0..LINES): Tag;
begin
  if PSUM then
    return PsumTag(n / W, 0);
  endif;
  return n;
end;

-- commands

function MakeRead(kind: Kind; offset: Entry; d: Dest; tag: Tag): Command;
var c: Command;
begin
  c.kind := kind;
  c.offset := offset;
  c.count := 0;
  c.dest := d;
  c.tag := tag;
  return c;
end;

function MakeShrink(count: Count): Command;
var c: Command;
begin
  c.kind := Shrink;
  c.offset := 0;
  c.count := count;
  c.dest := Drain;
  c.tag := 0;
  return c;
end;

function MakeFinished(): Command;
var c: Command;
begin
  c := MakeShrink(0);
  c.kind := Finished;
  return c;
end;

function InputCommand(pc: ProgramCounter): Command;
var k: 0..MAX_PC + 1;
begin
  k := 0;
  for y := 0 to ROWS - 1 do
    for p := 0 to PASSES - 1 do
      for x := 0 to W - 1 do
        if k = pc then return MakeRead(Read, p * W + x, L0Input, (y + p) * W + x); endif;
        k := k + 1;
      endfor;
    endfor;
    if k = pc then return MakeShrink(W); endif;
    k := k + 1;
  endfor;
  if PASSES > 1 then
    if k = pc then return MakeShrink((PASSES - 1) * W); endif;
    k := k + 1;
  endif;
  return MakeFinished();
end;

-- Pass 0 of row y > 0 drains row y-1 at offsets 0..W-1 while row y sits at W..2W-1.
-- Each drain read follows the read+update of its pixel, or goes first when DRAIN_FIRST is set.
function PsumCommand(pc: ProgramCounter): Command;
var k: 0..MAX_PC + 1;
begin
  k := 0;
  for y := 0 to ROWS - 1 do
    for p := 0 to PASSES - 1 do
      for x := 0 to W - 1 do
        if y > 0 & p = 0 then
          for part := 0 to 1 do
            if (part = 0) = DRAIN_FIRST then
              if k = pc then return MakeRead(Read, x, Drain, PsumTag(y - 1, PASSES)); endif;
            else
              if k = pc then return MakeRead(ReadUpdate, W + x, Staging, PsumTag(y, 0)); endif;
            endif;
            k := k + 1;
          endfor;
        else
          if k = pc then return MakeRead(ReadUpdate, x, Staging, PsumTag(y, p)); endif;
          k := k + 1;
        endif;
      endfor;
      if y > 0 & p = 0 then
        if k = pc then return MakeShrink(W); endif;
        k := k + 1;
      endif;
    endfor;
  endfor;
  for x := 0 to W - 1 do
    if k = pc then return MakeRead(Read, x, Drain, PsumTag(ROWS - 1, PASSES)); endif;
    k := k + 1;
  endfor;
  if k = pc then return MakeShrink(W); endif;
  return MakeFinished();
end;

function CommandAt(pc: ProgramCounter): Command;
begin
  if PSUM then
    return PsumCommand(pc);
  endif;
  return InputCommand(pc);
end;

-- hazard check on registered state

function Outstanding(e: Entry): boolean;
begin
  for i: Slot do
    if i < s.slots then
      if s.slotEntry[i] = e then return true; endif;
    endif;
  endfor;
  return false;
end;

function CanIssue(c: Command): boolean;
begin
  switch c.kind
  case Read, ReadUpdate:
    if c.offset >= s.occ then return false; endif;
    if Outstanding((s.head + c.offset) % CAP) then return false; endif;
    if s.credit[c.dest] = 0 then return false; endif;
    if c.kind = ReadUpdate & s.slots = SLOTS then return false; endif;
    return true;
  case Shrink:
    if c.count > s.occ then return false; endif;
    for i := 0 to MAX_CAP - 1 do
      if i < c.count then
        if Outstanding((s.head + i) % CAP) then return false; endif;
      endif;
    endfor;
    return true;
  else
    return false;
  endswitch;
end;

function Complete(): boolean;
var c: Command;
begin
  c := CommandAt(s.pc);
  for d: Dest do
    if s.creditReturn[d] then return false; endif;
  endfor;
  return c.kind = Finished & s.beat = 2 * LINES & !s.hold.valid & !s.fillWrite.valid
       & !s.decision.valid & !s.sram.valid & !s.bankData.valid & !s.distribution.valid
       & !s.update.valid & !s.delayedUpdate.valid & !s.late.valid
       & s.slots = 0 & s.staged = 0 & s.drained = 0 & s.l0 = 0
       & (!PSUM | s.step = STEPS);
end;

-- Reads in flight to d that hold a credit, plus credits on their way back.
function CreditsHeld(d: Dest): 0..4 * MAX_DEPTH;
var n: 0..4 * MAX_DEPTH;
begin
  n := 0;
  if s.decision.valid & s.decision.dest = d then n := n + 1; endif;
  if s.sram.valid & s.sram.dest = d then n := n + 1; endif;
  if s.bankData.valid & s.bankData.dest = d then n := n + 1; endif;
  if s.distribution.valid & s.distribution.dest = d then n := n + 1; endif;
  if s.creditReturn[d] then n := n + 1; endif;
  if s.late.valid & s.late.kind != Shrink & s.late.dest = d then n := n - 1; endif;
  switch d
  case L0Input: n := n + s.l0;
  case Staging: n := n + s.staged;
  else n := n + s.drained;
  endswitch;
  return n;
end;

-- Apply an issued command to head, occupancy, credits and the update table.
procedure Apply(var n: State; kind: Kind; d: Dest; e: Entry; count: Count);
begin
  if kind = Shrink then
    n.head := (n.head + count) % CAP;
    n.occ := n.occ - count;
  else
    if n.credit[d] = 0 then
      error "credit below zero";
    endif;
    n.credit[d] := n.credit[d] - 1;
    if kind = ReadUpdate then
      if n.slots = SLOTS then
        error "update table overflow";
      endif;
      n.slotEntry[n.slots] := e;
      n.slots := n.slots + 1;
    endif;
  endif;
end;

-- Freed lines are undefined, so a read or a write that reaches one is caught.
procedure Free(var n: State; first: Entry; count: Count);
begin
  for i := 0 to MAX_CAP - 1 do
    if i < count then
      undefine n.low[(first + i) % CAP];
      undefine n.high[(first + i) % CAP];
    endif;
  endfor;
end;

procedure WriteBank(var n: State; w: Write; both: boolean);
begin
  if both | !w.high then n.low[w.entry] := w.tag; endif;
  if both | w.high then n.high[w.entry] := w.tag; endif;
end;

-- start empty

startstate
begin
  s.pc := 0;
  s.head := 0;
  s.occ := 0;
  for d: Dest do
    s.credit[d] := DestDepth(d);
    s.creditReturn[d] := false;
  endfor;
  s.slots := 0;
  undefine s.slotEntry;
  undefine s.late;
  s.late.valid := false;
  undefine s.decision;
  s.decision.valid := false;
  undefine s.sram;
  s.sram.valid := false;
  undefine s.bankData;
  s.bankData.valid := false;
  undefine s.distribution;
  s.distribution.valid := false;
  s.staged := 0;
  undefine s.stagedTag;
  s.drained := 0;
  s.l0 := 0;
  undefine s.update;
  s.update.valid := false;
  undefine s.delayedUpdate;
  s.delayedUpdate.valid := false;
  s.step := 0;
  s.beat := 0;
  undefine s.hold;
  s.hold.valid := false;
  undefine s.fillWrite;
  s.fillWrite.valid := false;
  undefine s.low;
  undefine s.high;
end;

-- One rule firing is one core clock edge. The router may offer the next
-- beat, the columns may take the oldest staged line (psum) or free an L0
-- entry (input), and the drain link may take a line.

ruleset offer: boolean; consume: boolean; send: boolean do
  rule "clock"
    (PSUM | !send) & (s.beat < 2 * LINES | !offer)
  ==>
  var
    n: State;
    c: Command;
    issue: boolean;
    reads: boolean;
    updating: boolean;
    filling: boolean;
    e: Entry;
    tail: Entry;
    landing: Write;
    y: 0..ROWS;
    p: 0..PASSES;
  begin
    n := s;
    c := CommandAt(s.pc);

    -- decide the command on registered state
    issue := CanIssue(c);
    reads := issue & (c.kind = Read | c.kind = ReadUpdate);

    -- register the oldest update when the columns have its sum
    updating := PSUM & consume & s.staged > 0;

    -- arbitrate the fill half against reads (single port) or updates (1R1W)
    filling := s.hold.valid & s.occ < CAP;
    if !PSUM & reads then filling := false; endif;
    if PSUM & updating then filling := false; endif;
    if PSUM & BROKEN = 3 & s.update.valid then filling := false; endif;

    -- show that the collisions occur
    e := (s.head + c.offset) % CAP;
    cover "fill half waits for the bank" s.hold.valid & s.occ < CAP & !filling;
    cover "low half follows the high half of the line before" filling & !s.hold.high & s.fillWrite.valid & s.fillWrite.high;
    cover "read issues the cycle after its line was counted" reads & s.fillWrite.valid & s.fillWrite.high & s.fillWrite.entry = e;
    cover "command waits for a credit" !issue & (c.kind = Read | c.kind = ReadUpdate) & c.offset < s.occ & !Outstanding(e) & s.credit[c.dest] = 0;
    cover "read issues the cycle after the update of its entry" !PSUM | (reads & s.update.valid & s.update.entry = e);
    cover "command waits behind a read+update of its entry issued the cycle before" !PSUM | W > 1 | (!issue & s.decision.valid & s.decision.dest = Staging & s.decision.entry = e & c.kind != Shrink);
    cover "read+update waits for a free slot" !PSUM | W <= SLOTS | (!issue & c.kind = ReadUpdate & c.offset < s.occ & !Outstanding(e) & s.slots = SLOTS);
    cover "shrink frees the entry read the cycle before" (!PSUM & PASSES > 1) | (issue & c.kind = Shrink & s.decision.valid & (s.decision.entry + CAP - s.head) % CAP < c.count);

    -- sample the bank for the read in cycle 1
    if s.decision.valid then
      if !PSUM & s.fillWrite.valid then
        error "read and fill half on a single-port bank in one cycle";
      endif;
      e := s.decision.entry;
      if isundefined(s.low[e]) | isundefined(s.high[e]) then
        error "read of a freed or unfilled entry";
      endif;
      if s.low[e] != s.decision.tag | s.high[e] != s.decision.tag then
        error "read returns a stale or torn line";
      endif;
    endif;
    n.sram := s.decision;
    n.bankData := s.sram;
    n.distribution := s.bankData;

    -- write the fill half
    if s.fillWrite.valid then
      e := s.fillWrite.entry;
      if !isundefined(s.high[e]) | (!s.fillWrite.high & !isundefined(s.low[e])) then
        error "fill overwrites a line";
      endif;
      WriteBank(n, s.fillWrite, false);
      if BROKEN = 1 & s.fillWrite.high then
        n.occ := n.occ + 1;
      endif;
    endif;

    -- write the update
    if BROKEN = 3 then
      landing := s.delayedUpdate;
      n.delayedUpdate := s.update;
    else
      landing := s.update;
    endif;
    if landing.valid then
      if PSUM & s.fillWrite.valid then
        error "fill half and update on one write port";
      endif;
      e := landing.entry;
      if isundefined(s.low[e]) | isundefined(s.high[e]) then
        error "update lands on a freed entry";
      endif;
      if s.low[e] + 1 != landing.tag | s.high[e] + 1 != landing.tag then
        error "update lands on a line it did not read";
      endif;
      WriteBank(n, landing, true);
    endif;

    -- write the destination in cycle 4
    if s.distribution.valid then
      switch s.distribution.dest
      case L0Input:
        if s.l0 = L0_DEPTH then error "L0 buffet written while full"; endif;
        n.l0 := n.l0 + 1;
      case Staging:
        if s.staged = STAGING_DEPTH then error "psum staging written while full"; endif;
        n.stagedTag[n.staged] := s.distribution.tag;
        n.staged := n.staged + 1;
      else
        if s.drained = DRAIN_DEPTH then error "drain line buffer written while full"; endif;
        n.drained := n.drained + 1;
      endswitch;
    endif;

    -- free destination entries and return their credits
    for d: Dest do
      n.creditReturn[d] := false;
      if s.creditReturn[d] then
        if n.credit[d] = DestDepth(d) then
          error "credit return that no read took";
        endif;
        n.credit[d] := n.credit[d] + 1;
      endif;
    endfor;
    if !PSUM & consume & s.l0 > 0 then
      n.l0 := n.l0 - 1;
      n.creditReturn[L0Input] := true;
    endif;
    if PSUM & send & s.drained > 0 then
      n.drained := n.drained - 1;
      n.creditReturn[Drain] := true;
    endif;

    -- form the update from the staged line and release its slot
    undefine n.update;
    n.update.valid := false;
    if updating then
      if s.slots = 0 then
        error "staged line with no outstanding update";
      endif;
      y := s.step / (PASSES * W);
      p := (s.step / W) % PASSES;
      if s.stagedTag[0] != PsumTag(y, p) then
        error "psum line does not belong to the pixel";
      endif;
      n.update.valid := true;
      n.update.high := true;
      n.update.entry := s.slotEntry[0];
      n.update.tag := s.stagedTag[0] + 1;
      n.step := s.step + 1;
      for i: StagingIndex do
        if i + 1 < n.staged then
          n.stagedTag[i] := n.stagedTag[i + 1];
        else
          undefine n.stagedTag[i];
        endif;
      endfor;
      n.staged := n.staged - 1;
      n.creditReturn[Staging] := true;
      for i: Slot do
        if i + 1 < s.slots then
          n.slotEntry[i] := s.slotEntry[i + 1];
        else
          undefine n.slotEntry[i];
        endif;
      endfor;
      n.slots := s.slots - 1;
    endif;

    -- load the fill write register and count the line at its high half
    undefine n.fillWrite;
    n.fillWrite.valid := false;
    if filling then
      tail := (s.head + s.occ) % CAP;
      n.fillWrite := s.hold;
      n.fillWrite.entry := tail;
      if BROKEN != 1 & s.hold.high then
        n.occ := n.occ + 1;
      endif;
    endif;

    -- take the next beat from the router
    if !s.hold.valid | filling then
      undefine n.hold;
      n.hold.valid := false;
      if offer then
        n.hold.valid := true;
        n.hold.high := s.beat % 2 = 1;
        n.hold.entry := 0;
        n.hold.tag := FillTag(s.beat / 2);
        n.beat := s.beat + 1;
      endif;
    endif;

    -- apply the command issued in the previous cycle (BROKEN = 2)
    if s.late.valid then
      Apply(n, s.late.kind, s.late.dest, s.late.entry, s.late.count);
      if s.late.kind = Shrink then
        Free(n, s.late.entry, s.late.count);
      endif;
      undefine n.late;
      n.late.valid := false;
    endif;

    -- issue the command
    undefine n.decision;
    n.decision.valid := false;
    if issue then
      e := (s.head + c.offset) % CAP;
      if c.kind = Shrink then
        e := s.head;
      endif;
      if reads then
        n.decision.valid := true;
        n.decision.dest := c.dest;
        n.decision.entry := e;
        n.decision.tag := c.tag;
      endif;
      if BROKEN = 2 then
        n.late.valid := true;
        n.late.kind := c.kind;
        n.late.dest := c.dest;
        n.late.entry := e;
        n.late.count := c.count;
      else
        Apply(n, c.kind, c.dest, e, c.count);
        if c.kind = Shrink then
          Free(n, e, c.count);
        endif;
      endif;
      n.pc := s.pc + 1;
    endif;

    s := n;
  end;
endruleset;

-- properties

invariant "occupancy within capacity"
  s.occ <= CAP;

invariant "credits account for every destination entry"
  forall d: Dest do s.credit[d] + CreditsHeld(d) = DestDepth(d) endforall;

invariant "outstanding updates lie in occupied entries"
  forall i: Slot do
    i < s.slots -> (s.slotEntry[i] + CAP - s.head) % CAP < s.occ
  endforall;

liveness "job completes"
  Complete();
