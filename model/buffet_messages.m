-- Buffet message model

const
  W: 3;
  ROWS: 3;
  PASSES: 2;
  INPUT_CAP: 6;
  WEIGHT_CAP: 2;
  PSUM_CAP: 6;
  SLOTS: 2;
  L0_INPUT_DEPTH: 2;
  L0_WEIGHT_DEPTH: 1;
  STAGING_DEPTH: 1;
  DRAIN_DEPTH: 1;
  INPUT_FIRST: false;
  DRAIN_FIRST: false;

  -- Set to 1 to let reads and read+updates ignore outstanding updates.
  BROKEN: 0;

  INPUT_ROWS: ROWS + PASSES - 1;
  LINES: PASSES + ROWS * W + INPUT_ROWS * W;
  STEPS: ROWS * PASSES * W;
  MAX_CAP: 8;
  MAX_DEPTH: 4;
  MAX_PC: 63;

type
  BuffetId: enum { InputBuffet, WeightBuffet, PsumBuffet };
  Dest: enum { L0Input, L0Weight, Staging, Drain };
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

  Line: record
    buffet: BuffetId;
    tag: Tag;
  end;

  Buffet: record
    head: Entry;
    occ: Count;
    low: array [Entry] of Tag;
    high: array [Entry] of Tag;
    pc: ProgramCounter;
  end;

  Destination: record
    credit: Depth;
    inflight: Depth;
    buffered: Depth;
    returning: Depth;
  end;

var
  buffet: array [BuffetId] of Buffet;
  slots: 0..SLOTS;
  slotEntry: array [Slot] of Entry;
  updates: 0..SLOTS;
  updateTag: array [Slot] of Tag;
  dest: array [Dest] of Destination;
  staged: 0..STAGING_DEPTH;
  stagedTag: array [StagingIndex] of Tag;
  beat: 0..2 * LINES;
  step: 0..STEPS;

-- sizes

function Capacity(b: BuffetId): Count;
begin
  switch b
  case InputBuffet: return INPUT_CAP;
  case WeightBuffet: return WEIGHT_CAP;
  else return PSUM_CAP;
  endswitch;
end;

function DestDepth(d: Dest): Depth;
begin
  switch d
  case L0Input: return L0_INPUT_DEPTH;
  case L0Weight: return L0_WEIGHT_DEPTH;
  case Staging: return STAGING_DEPTH;
  else return DRAIN_DEPTH;
  endswitch;
end;

function EntryAt(b: BuffetId; offset: Count): Entry;
begin
  return (buffet[b].head + offset) % Capacity(b);
end;

-- Psum lines are tagged with their output row and the passes already added.
function PsumTag(row: 0..ROWS; passes: 0..PASSES): Tag;
begin
  return row * (PASSES + 1) + passes;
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

-- Pass p of output row y reads input row y + p.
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

function WeightCommand(pc: ProgramCounter): Command;
var k: 0..MAX_PC + 1;
begin
  k := 0;
  for y := 0 to ROWS - 1 do
    for p := 0 to PASSES - 1 do
      if k = pc then return MakeRead(Read, p, L0Weight, p); endif;
      k := k + 1;
    endfor;
  endfor;
  if k = pc then return MakeShrink(PASSES); endif;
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

function CommandAt(b: BuffetId): Command;
begin
  switch b
  case InputBuffet: return InputCommand(buffet[b].pc);
  case WeightBuffet: return WeightCommand(buffet[b].pc);
  else return PsumCommand(buffet[b].pc);
  endswitch;
end;

-- Send order: weights, psum row 0, input rows 0..PASSES-1, then psum row y and input row y+PASSES-1
-- (input row first when INPUT_FIRST is set).
function LinkLine(n: 0..LINES): Line;
var
  k: 0..LINES + 1;
  l: Line;
begin
  k := 0;
  l.buffet := WeightBuffet;
  for p := 0 to PASSES - 1 do
    l.tag := p;
    if k = n then return l; endif;
    k := k + 1;
  endfor;
  l.buffet := PsumBuffet;
  for x := 0 to W - 1 do
    l.tag := PsumTag(0, 0);
    if k = n then return l; endif;
    k := k + 1;
  endfor;
  l.buffet := InputBuffet;
  for r := 0 to PASSES - 1 do
    for x := 0 to W - 1 do
      l.tag := r * W + x;
      if k = n then return l; endif;
      k := k + 1;
    endfor;
  endfor;
  for y := 1 to ROWS - 1 do
    for part := 0 to 1 do
      if (part = 0) = INPUT_FIRST then
        l.buffet := InputBuffet;
      else
        l.buffet := PsumBuffet;
      endif;
      for x := 0 to W - 1 do
        if l.buffet = PsumBuffet then
          l.tag := PsumTag(y, 0);
        else
          l.tag := (y + PASSES - 1) * W + x;
        endif;
        if k = n then return l; endif;
        k := k + 1;
      endfor;
    endfor;
  endfor;
  error "send order has no such line";
  return l;
end;

-- hazard check

function Outstanding(b: BuffetId; e: Entry): boolean;
begin
  if b != PsumBuffet then return false; endif;
  for i := 0 to SLOTS - 1 do
    if i < slots then
      if slotEntry[i] = e then return true; endif;
    endif;
  endfor;
  return false;
end;

function CanIssue(b: BuffetId): boolean;
var c: Command;
begin
  c := CommandAt(b);
  switch c.kind
  case Read, ReadUpdate:
    if c.offset >= buffet[b].occ then return false; endif;
    if BROKEN != 1 & Outstanding(b, EntryAt(b, c.offset)) then return false; endif;
    if dest[c.dest].credit = 0 then return false; endif;
    if c.kind = ReadUpdate & slots = SLOTS then return false; endif;
    return true;
  case Shrink:
    if c.count > buffet[b].occ then return false; endif;
    for i := 0 to MAX_CAP - 1 do
      if i < c.count then
        if Outstanding(b, EntryAt(b, i)) then return false; endif;
      endif;
    endfor;
    return true;
  else
    return false;
  endswitch;
end;

function LinkHasRoom(): boolean;
var l: Line;
begin
  l := LinkLine(beat / 2);
  return buffet[l.buffet].occ < Capacity(l.buffet);
end;

-- Psum command of this kind whose line is there, held by an update, a full table or no credit.
function Waits(kind: Kind; update: boolean; table: boolean): boolean;
var
  c: Command;
  held: boolean;
begin
  c := CommandAt(PsumBuffet);
  if c.kind != kind | c.offset >= buffet[PsumBuffet].occ then return false; endif;
  held := Outstanding(PsumBuffet, EntryAt(PsumBuffet, c.offset));
  if update then return held; endif;
  if held then return false; endif;
  if table then return slots = SLOTS & dest[c.dest].credit > 0; endif;
  return dest[c.dest].credit = 0;
end;

function Complete(): boolean;
var c: Command;
begin
  for b: BuffetId do
    c := CommandAt(b);
    if c.kind != Finished then return false; endif;
  endfor;
  for d: Dest do
    if dest[d].inflight + dest[d].buffered + dest[d].returning != 0 then return false; endif;
  endfor;
  return beat = 2 * LINES & step = STEPS & slots = 0 & updates = 0;
end;

-- start empty

startstate
begin
  for b: BuffetId do
    buffet[b].head := 0;
    buffet[b].occ := 0;
    buffet[b].pc := 0;
    for e: Entry do
      undefine buffet[b].low[e];
      undefine buffet[b].high[e];
    endfor;
  endfor;
  for d: Dest do
    dest[d].credit := DestDepth(d);
    dest[d].inflight := 0;
    dest[d].buffered := 0;
    dest[d].returning := 0;
  endfor;
  slots := 0;
  updates := 0;
  staged := 0;
  undefine slotEntry;
  undefine updateTag;
  undefine stagedTag;
  beat := 0;
  step := 0;
end;

-- scoreboard issues a command

ruleset b: BuffetId do
  rule "issue command"
    CanIssue(b)
  ==>
  var
    c: Command;
    e: Entry;
  begin
    c := CommandAt(b);
    cover "shrink leaves outstanding updates behind" c.kind = Shrink & b = PsumBuffet & slots > 0;
    alias f: buffet[b] do
      if c.kind = Shrink then
        -- free the head entries
        for i := 0 to MAX_CAP - 1 do
          if i < c.count then
            e := EntryAt(b, i);
            undefine f.low[e];
            undefine f.high[e];
          endif;
        endfor;
        f.head := (f.head + c.count) % Capacity(b);
        f.occ := f.occ - c.count;
      else
        -- Apply every bank access when it is sent, because the bank takes them in
        -- that order. The pipeline model checks the timing that keeps the order.
        e := EntryAt(b, c.offset);
        if isundefined(f.low[e]) | isundefined(f.high[e]) then
          error "read of an entry that holds no line";
        endif;
        if f.low[e] != c.tag | f.high[e] != c.tag then
          error "read returns a stale or torn line";
        endif;
        dest[c.dest].credit := dest[c.dest].credit - 1;
        dest[c.dest].inflight := dest[c.dest].inflight + 1;
        if c.dest = Staging then
          stagedTag[staged] := c.tag;
          staged := staged + 1;
        endif;

        -- record the outstanding update
        if c.kind = ReadUpdate then
          slotEntry[slots] := e;
          slots := slots + 1;
        endif;
      endif;
      f.pc := f.pc + 1;
    endalias;
  end;
endruleset;

-- fill link delivers a half line

rule "fill half"
  beat < 2 * LINES & LinkHasRoom()
==>
var
  l: Line;
  tail: Entry;
begin
  l := LinkLine(beat / 2);
  alias f: buffet[l.buffet] do
    tail := EntryAt(l.buffet, f.occ);
    if beat % 2 = 0 then
      if !isundefined(f.low[tail]) then
        error "fill writes over a line";
      endif;
      f.low[tail] := l.tag;
    else
      if isundefined(f.low[tail]) then
        error "high half without its low half";
      endif;
      if f.low[tail] != l.tag then
        error "high half without its low half";
      endif;
      f.high[tail] := l.tag;
      f.occ := f.occ + 1;
    endif;
  endalias;
  beat := beat + 1;
end;

-- read data reaches its destination

ruleset d: Dest do
  rule "read data arrives"
    dest[d].inflight > 0
  ==>
  begin
    if dest[d].buffered = DestDepth(d) then
      error "destination written while full";
    endif;
    dest[d].inflight := dest[d].inflight - 1;
    dest[d].buffered := dest[d].buffered + 1;
  end;
endruleset;

ruleset d: Dest do
  rule "credit returns"
    dest[d].returning > 0
  ==>
  begin
    if dest[d].credit = DestDepth(d) then
      error "credit return that no read took";
    endif;
    dest[d].returning := dest[d].returning - 1;
    dest[d].credit := dest[d].credit + 1;
  end;
endruleset;

-- columns finish one pixel of a pass

rule "column step"
  step < STEPS & dest[L0Input].buffered > 0 & dest[L0Weight].buffered > 0 & dest[Staging].buffered > 0
==>
var
  y: 0..ROWS;
  p: 0..PASSES;
  x: 0..W;
begin
  y := step / (PASSES * W);
  p := (step / W) % PASSES;
  x := step % W;

  -- check the psum line against the pixel
  if stagedTag[0] != PsumTag(y, p) then
    error "psum line does not belong to the pixel";
  endif;

  -- consume the operands
  dest[L0Input].buffered := dest[L0Input].buffered - 1;
  dest[L0Input].returning := dest[L0Input].returning + 1;
  if x = W - 1 then
    dest[L0Weight].buffered := dest[L0Weight].buffered - 1;
    dest[L0Weight].returning := dest[L0Weight].returning + 1;
  endif;
  dest[Staging].buffered := dest[Staging].buffered - 1;
  dest[Staging].returning := dest[Staging].returning + 1;
  for i: StagingIndex do
    if i + 1 < staged then
      stagedTag[i] := stagedTag[i + 1];
    else
      undefine stagedTag[i];
    endif;
  endfor;
  staged := staged - 1;

  -- send the update
  if updates = slots then
    error "update with no outstanding read+update";
  endif;
  updateTag[updates] := PsumTag(y, p + 1);
  updates := updates + 1;
  step := step + 1;
end;

-- update is written back

rule "update write"
  updates > 0
==>
var e: Entry;
begin
  e := slotEntry[0];
  alias f: buffet[PsumBuffet] do
    if isundefined(f.low[e]) | isundefined(f.high[e]) then
      error "update lands on a freed entry";
    endif;
    if f.low[e] + 1 != updateTag[0] | f.high[e] + 1 != updateTag[0] then
      error "update lands on a line it did not read";
    endif;
    f.low[e] := updateTag[0];
    f.high[e] := updateTag[0];
  endalias;

  -- release the slot
  for i: Slot do
    if i + 1 < slots then
      slotEntry[i] := slotEntry[i + 1];
    else
      undefine slotEntry[i];
    endif;
    if i + 1 < updates then
      updateTag[i] := updateTag[i + 1];
    else
      undefine updateTag[i];
    endif;
  endfor;
  slots := slots - 1;
  updates := updates - 1;
end;

-- drain link takes a line

rule "drain line sent"
  dest[Drain].buffered > 0
==>
begin
  dest[Drain].buffered := dest[Drain].buffered - 1;
  dest[Drain].returning := dest[Drain].returning + 1;
end;

rule "job complete"
  Complete()
==>
begin
end;

-- properties

cover "read waits for an outstanding update" Waits(Read, true, false);
cover "read+update waits for a free slot" Waits(ReadUpdate, false, true);
cover "read waits for a credit" Waits(Read, false, false);
cover "fill link holds a beat for a full buffet" beat < 2 * LINES & !LinkHasRoom();

invariant "occupancy within capacity"
  forall b: BuffetId do buffet[b].occ <= Capacity(b) endforall;

invariant "credits account for every destination entry"
  forall d: Dest do
    dest[d].credit + dest[d].inflight + dest[d].buffered + dest[d].returning = DestDepth(d)
  endforall;

invariant "outstanding updates lie in occupied entries"
  forall i: Slot do
    i < slots ->
      (slotEntry[i] + PSUM_CAP - buffet[PsumBuffet].head) % PSUM_CAP < buffet[PsumBuffet].occ
  endforall;

invariant "finished job leaves every buffet empty"
  Complete() -> forall b: BuffetId do buffet[b].occ = 0 endforall;

liveness "job completes"
  Complete();
