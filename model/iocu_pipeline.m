-- I/O coherency unit: tracker and one filter bank, cycle by cycle

const
  CLUSTERS : 2;
  LINES    : 2;
  WAYS     : 1;
  ENTRIES  : 3;
  CREDITS  : 1;
  STORES   : 1;

  -- 0 is the pipeline as specified. Each other value drops one rule, and
  -- the run is expected to fail:
  --   1 no stall of a filter read behind a filter write in the bank
  --   2 victim entry is ordered by the cycle of its choice, not with its allocate
  --   3 no tracker entry held back for the victim of an allocate
  --   4 writes go to memory while an older allocate of their set has not
  --      yet decided its victim
  --   5 as 3, with reports alone and one more of them, so that every entry
  --      can be an allocate to the full set
  -- Values from 6 on drop a rule of the wide-share fallback and imply ECO:
  --   6 a fallback's memory write does not wait for its inv_done pulses
  --   7 a write taken while WIDE_SHARE is set does not hold its memory
  --     write for its lookup, with the bit set only in its handshake cycle
  --   8 a fallback invalidates only its lowest-numbered holder
  VARIANT : 0;

  -- 1 checks the ECO revision, with WIDE_SHARE clear at reset and set at
  -- most once, while the write is in flight
  ECO : 0;

  WIDE : (ECO = 1 | VARIANT >= 6 ? 1 : 0);

  -- Two clusters cannot show three holders, so a fallback needs both here.
  THRESHOLD : 2;

  -- Bits left by a fallback bring invalidates of lines already dropped, so
  -- a port can have one open invalidate for every entry.
  INV_SLOTS : (WIDE = 1 ? ENTRIES : LINES);

  -- a dirty holder in a shared way takes four reports
  REPORTS  : (VARIANT = 5 | WIDE = 1 ? 4 : 3);
  WRITES   : (WIDE = 1 ? 1 : 2);
  RESERVE  : (VARIANT = 3 | VARIANT = 5 ? 0 : 1);

  SOURCES : CLUSTERS + 1;   -- inbound queue, then report channels

type
  Cluster    : 0..CLUSTERS-1;
  Line       : scalarset(LINES);
  Way        : 0..WAYS-1;
  Value      : 0..WRITES+STORES;
  EntryIndex : 0..ENTRIES-1;
  EntryCount : 0..ENTRIES;
  CreditCount: 0..CREDITS;
  QueueIndex : 0..INV_SLOTS-1;
  QueueCount : 0..INV_SLOTS;
  Source     : 0..SOURCES-1;
  SourceCount: 0..SOURCES;

  ReportOp : enum { Allocate, Evict, Upgrade };
  PortOp   : enum { Update, Invalidate, ReportDone };
  Kind     : enum { WriteEntry, ReportEntry, VictimEntry };
  MemState : enum { MemWait, MemQueued, MemDone };
  Stage    : enum { SWait, SRead, SCompare, SDecode, SWrite, SDone };

  CopyState : enum {
    CInvalid, CAllocWait, CFill, CFillDropped, CShared, CUpgradeWait,
    CUpgradeLost, CModified, CEvictWait, CEvictDirty, CEvictWriteBack,
    CEvictDone, CInvWriteBack,
    CEvictLater       -- ECO runs: clean copy dropped, evict not yet presented
  };

  Message : record
    op    : PortOp;
    line  : Line;
    value : Value;
  end;

  Request : record
    valid   : boolean;
    fresh   : boolean;      -- handshake in the current cycle
    write   : boolean;
    op      : ReportOp;
    line    : Line;
    value   : Value;
  end;

  CopyRecord : record
    state  : CopyState;
    data   : Value;
    store  : Value;
    merged : boolean;
    merge  : Value;
    fillRequest      : boolean;
    writeBackRequest : boolean;
  end;

  InvDone : record
    line  : Line;
    ready : boolean;
  end;

  FilterWay : record
    valid   : boolean;
    line    : Line;
    present : array [Cluster] of boolean;
    unique  : boolean;
  end;

  FilterSet : array [Way] of FilterWay;

  Entry : record
    kind    : Kind;
    line    : Line;
    cluster : Cluster;
    op      : ReportOp;
    value   : Value;
    stage   : Stage;
    word    : FilterSet;    -- read data, then the word to write
    memory  : MemState;
    send    : array [Cluster] of boolean;
    wait    : array [Cluster] of boolean;
    reserve : boolean;
    targets  : array [Cluster] of boolean;   -- reference hit of a write
    expected : FilterSet;                    -- reference set after a report
    hold     : boolean;   -- memory write held for the lookup
    fallback : boolean;
    before   : Value;     -- ordered value ahead of an upgrade's store
  end;

var
  -- bank and tracker
  filter    : FilterSet;
  victimWay : Way;
  entries   : array [EntryIndex] of Entry;
  count     : EntryCount;
  credit    : array [Cluster] of CreditCount;
  invSent   : array [Cluster] of record
                lines : array [QueueIndex] of Line;
                count : QueueCount;
              end;

  -- reference: every request applied to the filter at allocation
  reference : FilterSet;
  refVictim : Way;

  -- sources: one skid register each, and their handshake order
  slot      : array [Source] of Request;
  order     : array [Source] of Source;
  waiting   : SourceCount;

  writes    : 0..WRITES;
  stores    : 0..STORES;
  reports   : 0..REPORTS;

  port      : array [Cluster] of record
                messages : array [0..CREDITS-1] of Message;
                count    : CreditCount;
              end;
  returning : array [Cluster] of CreditCount;

  copies    : array [Cluster] of array [Line] of CopyRecord;
  invQueue  : array [Cluster] of record
                items : array [QueueIndex] of InvDone;
                count : QueueCount;
              end;

  memory    : array [Line] of Value;
  memQueue  : array [Line] of record
                values : array [0..WRITES-1] of Value;
                count  : 0..WRITES;
              end;

  truth     : array [Line] of Value;
  idle      : boolean;

  -- FILTER_CONTROL bit 1, and whether it has been written
  wideShare  : boolean;
  configured : boolean;


-- filter functions

function FindIn(s : FilterSet; l : Line) : 0..WAYS;
begin
  for w : Way do
    if s[w].valid & s[w].line = l then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function Holds(c : Cluster; l : Line) : boolean;
var w : 0..WAYS;
begin
  w := FindIn(filter, l);
  if w = WAYS then
    return false;
  endif;
  return filter[w].present[c];
end;

procedure ClearWay(var s : FilterSet; w : Way);
begin
  undefine s[w];
  s[w].valid := false;
end;

-- One report applied to a set. Returns the victim way when the set was
-- full, or WAYS when none was needed.
procedure ApplyReport(var s : FilterSet; var pointer : Way; c : Cluster;
                      op : ReportOp; l : Line;
                      var victim : 0..WAYS; var victimSet : FilterWay;
                      var invalidateSelf : boolean; var upgraded : boolean);
var w : 0..WAYS;
begin
  victim := WAYS;
  undefine victimSet;
  invalidateSelf := false;
  upgraded := false;
  w := FindIn(s, l);

  if op = Allocate then
    if w != WAYS then
      s[w].present[c] := true;
      if WIDE = 1 then
        s[w].unique := false;
      endif;
    else
      for v : Way do
        if w = WAYS & !s[v].valid then
          w := v;
        endif;
      endfor;
      if w = WAYS then
        w := pointer;
        victim := w;
        victimSet := s[w];
        pointer := (pointer + 1) % WAYS;
      endif;
      s[w].valid := true;
      s[w].line := l;
      s[w].unique := false;
      for d : Cluster do
        s[w].present[d] := (d = c);
      endfor;
    endif;

  elsif op = Evict then
    if w != WAYS then
      if s[w].present[c] then
        s[w].present[c] := false;
        if s[w].unique then
          invalidateSelf := true;
          -- With the ECO, a cluster that dropped its copy in an evict may
          -- still show while another holds the line dirty, so the way
          -- stays unique for that one.
          if WIDE = 0 then
            s[w].unique := false;
          endif;
        endif;
        if forall d : Cluster do !s[w].present[d] endforall then
          ClearWay(s, w);
        endif;
      endif;
    endif;

  else
    if w != WAYS then
      if s[w].present[c] then
        s[w].unique := true;
        upgraded := true;
      endif;
    endif;
  endif;
end;


-- tracker functions

function OlderSameLine(i : EntryIndex) : boolean;
begin
  return exists j : EntryIndex do j < i & entries[j].line = entries[i].line endexists;
end;

function Owes(j : EntryIndex; c : Cluster) : boolean;
begin
  return entries[j].send[c] | (entries[j].kind = ReportEntry & entries[j].cluster = c);
end;

function PortBlocked(i : EntryIndex; c : Cluster) : boolean;
begin
  return exists j : EntryIndex do
    j < i & entries[j].line = entries[i].line & Owes(j, c)
  endexists;
end;

function ReportDoneReady(i : EntryIndex) : boolean;
begin
  return entries[i].kind = ReportEntry & entries[i].stage = SDone &
         (forall d : Cluster do !entries[i].send[d] & !entries[i].wait[d] endforall) &
         !OlderSameLine(i);
end;

function Reserved() : EntryCount;
var n : EntryCount;
begin
  n := 0;
  for i : EntryIndex do
    if i < count then
      if entries[i].reserve then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function HolderCount(s : FilterSet; w : Way) : 0..CLUSTERS;
var n : 0..CLUSTERS;
begin
  n := 0;
  for d : Cluster do
    if s[w].present[d] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function Decided(i : EntryIndex) : boolean;
begin
  return entries[i].stage = SWrite | entries[i].stage = SDone;
end;

-- set wait of a new write: an evict of the line still ahead of its lookup
function EvictPending(l : Line) : boolean;
begin
  return exists j : EntryIndex do
    j < count & entries[j].kind = ReportEntry & !Decided(j) &
    entries[j].op = Evict & entries[j].line = l
  endexists;
end;

-- Every way valid, in the filter or in a report's word about to be written
function SetFull() : boolean;
begin
  return (forall w : Way do filter[w].valid endforall) |
    exists j : EntryIndex do
      j < count & entries[j].stage = SWrite &
      forall w : Way do entries[j].word[w].valid endforall
    endexists;
end;

function WriteMayIssue(i : EntryIndex) : boolean;
var claims : 0..ENTRIES;
begin
  if entries[i].kind != WriteEntry | entries[i].memory != MemWait then
    return false;
  endif;
  if WIDE = 1 & VARIANT != 7 & entries[i].hold & !Decided(i) then
    return false;
  endif;
  if WIDE = 1 & VARIANT != 6 & entries[i].fallback &
     exists d : Cluster do entries[i].send[d] | entries[i].wait[d] endexists then
    return false;
  endif;
  -- same line: only older writes, which share the memory ID
  if exists j : EntryIndex do
       j < i & entries[j].line = entries[i].line &
       (entries[j].kind != WriteEntry | entries[j].memory = MemWait)
     endexists then
    return false;
  endif;
  -- same set: an older allocate may still make this line its victim, if the
  -- set is full or a second older allocate can fill it first
  if VARIANT != 4 then
    claims := 0;
    for j : EntryIndex do
      if j < i & entries[j].kind = ReportEntry & entries[j].op = Allocate &
         entries[j].stage != SWrite & entries[j].stage != SDone then
        claims := claims + 1;
      endif;
    endfor;
    if claims > 1 | (claims = 1 & SetFull()) then
      return false;
    endif;
  endif;
  return true;
end;

function ReportInBank() : boolean;
begin
  return exists j : EntryIndex do
    j < count & entries[j].kind = ReportEntry &
    (entries[j].stage = SRead | entries[j].stage = SCompare |
     entries[j].stage = SDecode | entries[j].stage = SWrite)
  endexists;
end;

-- WIDE_SHARE is read only at a write's allocation and decode.
function WriteToCome() : boolean;
begin
  return writes < WRITES | slot[0].valid |
    exists i : EntryIndex do
      i < count & entries[i].kind = WriteEntry & !Decided(i)
    endexists;
end;

function UniqueElsewhere(c : Cluster; l : Line) : boolean;
begin
  return exists d : Cluster do
    d != c &
    (copies[d][l].state = CUpgradeWait | copies[d][l].state = CModified |
     copies[d][l].state = CEvictDirty | copies[d][l].state = CEvictWriteBack |
     copies[d][l].state = CEvictDone | copies[d][l].state = CInvWriteBack |
     copies[d][l].state = CUpgradeLost)
  endexists;
end;

function InvalidatePending(c : Cluster; l : Line) : boolean;
begin
  return (exists i : EntryIndex do
            i < count & entries[i].line = l & entries[i].send[c]
          endexists) |
         (exists k : 0..CREDITS-1 do
            k < port[c].count & port[c].messages[k].op = Invalidate &
            port[c].messages[k].line = l
          endexists);
end;

-- an invalidate of l on its way to c, not yet taken by the cluster
function InvalidateOwed(c : Cluster; l : Line) : boolean;
begin
  return (exists i : EntryIndex do
            i < count & entries[i].line = l & entries[i].send[c] &
            (entries[i].kind != WriteEntry | entries[i].fallback)
          endexists) |
         (exists k : 0..CREDITS-1 do
            k < port[c].count & port[c].messages[k].op = Invalidate &
            port[c].messages[k].line = l
          endexists);
end;

-- ECO runs: a state in which the cluster has dropped the line or has not
-- yet got it, although its presence bit may still be set
function NotHeld(c : Cluster; l : Line) : boolean;
begin
  return copies[c][l].state = CInvalid | copies[c][l].state = CAllocWait |
         copies[c][l].state = CFillDropped | copies[c][l].state = CUpgradeLost |
         copies[c][l].state = CEvictWriteBack | copies[c][l].state = CEvictDone |
         copies[c][l].state = CInvWriteBack;
end;

function Quiet() : boolean;
begin
  return count = 0 & waiting = 0 &
    (forall s : Source do !slot[s].valid endforall) &
    (forall c : Cluster do
       port[c].count = 0 & invQueue[c].count = 0 &
       forall l : Line do
         copies[c][l].state = CInvalid | copies[c][l].state = CShared |
         copies[c][l].state = CModified
       endforall
     endforall) &
    (forall l : Line do memQueue[l].count = 0 endforall);
end;

procedure RemoveEntry(i : EntryIndex);
begin
  for j : EntryIndex do
    if j >= i & j < count - 1 then
      entries[j] := entries[j + 1];
    endif;
  endfor;
  undefine entries[count - 1];
  count := count - 1;
end;

-- room at position at + 1, younger entries move up
procedure MakeRoom(at : EntryIndex; var remove : array [EntryIndex] of boolean);
var t : EntryIndex;
begin
  for k : EntryIndex do
    t := ENTRIES - 1 - k;
    if t > at & t <= count then
      entries[t] := entries[t - 1];
      remove[t] := remove[t - 1];
    endif;
  endfor;
end;

procedure PortPush(c : Cluster; op : PortOp; l : Line; v : Value);
begin
  assert credit[c] > 0 "message sent without a credit";
  credit[c] := credit[c] - 1;
  undefine port[c].messages[port[c].count];
  port[c].messages[port[c].count].op := op;
  port[c].messages[port[c].count].line := l;
  if op = Update then
    port[c].messages[port[c].count].value := v;
  endif;
  port[c].count := port[c].count + 1;
end;

procedure InvPush(c : Cluster; l : Line; ready : boolean);
begin
  assert invQueue[c].count < INV_SLOTS "inv_done queue overflow";
  invQueue[c].items[invQueue[c].count].line := l;
  invQueue[c].items[invQueue[c].count].ready := ready;
  invQueue[c].count := invQueue[c].count + 1;
end;

procedure InvReady(c : Cluster; l : Line);
var found : boolean;
begin
  found := false;
  for k : QueueIndex do
    if !found & k < invQueue[c].count then
      if invQueue[c].items[k].line = l & !invQueue[c].items[k].ready then
        invQueue[c].items[k].ready := true;
        found := true;
      endif;
    endif;
  endfor;
end;

procedure ClearCopy(c : Cluster; l : Line; s : CopyState);
begin
  undefine copies[c][l];
  copies[c][l].state := s;
  copies[c][l].merged := false;
  copies[c][l].fillRequest := false;
  copies[c][l].writeBackRequest := false;
end;

procedure ClearSlot(s : Source);
begin
  undefine slot[s];
  slot[s].valid := false;
  slot[s].fresh := false;
end;

procedure PresentReport(c : Cluster; op : ReportOp; l : Line);
begin
  slot[c + 1].valid := true;
  slot[c + 1].fresh := true;
  slot[c + 1].write := false;
  slot[c + 1].op := op;
  slot[c + 1].line := l;
end;

procedure SendReport(c : Cluster; op : ReportOp; l : Line);
begin
  reports := reports + 1;
  PresentReport(c, op, l);
end;


-- one clock cycle of the unit

procedure AllocateEntry(s : Source);
var me : EntryIndex;
    victim : 0..WAYS;
    victimSet : FilterWay;
    invalidateSelf : boolean;
    upgraded : boolean;
    w : 0..WAYS;
begin
  me := count;
  undefine entries[me];
  entries[me].line := slot[s].line;
  entries[me].stage := SWait;
  entries[me].reserve := false;
  entries[me].hold := false;
  entries[me].fallback := false;
  for d : Cluster do
    entries[me].send[d] := false;
    entries[me].wait[d] := false;
  endfor;
  count := count + 1;

  if slot[s].write then
    entries[me].kind := WriteEntry;
    entries[me].value := slot[s].value;
    entries[me].memory := MemWait;
    w := FindIn(reference, slot[s].line);
    for d : Cluster do
      entries[me].targets[d] := w != WAYS & reference[w].present[d];
    endfor;
    truth[slot[s].line] := slot[s].value;
    if WIDE = 1 then
      entries[me].hold := wideShare | EvictPending(slot[s].line);
    endif;
  else
    entries[me].kind := ReportEntry;
    entries[me].cluster := s - 1;
    entries[me].op := slot[s].op;
    entries[me].reserve := RESERVE = 1 & slot[s].op = Allocate;
    ApplyReport(reference, refVictim, s - 1, slot[s].op, slot[s].line,
                victim, victimSet, invalidateSelf, upgraded);
    entries[me].expected := reference;
    -- A bit left by a fallback makes a failed upgrade look like a good one
    -- to the unit. The store counts unless an invalidate reaches the
    -- cluster ahead of the report done, and an older write that falls back
    -- later takes it back (see the cluster's invalidate).
    if upgraded &
       (WIDE = 0 |
        (copies[s - 1][slot[s].line].state = CUpgradeWait &
         !InvalidateOwed(s - 1, slot[s].line))) then
      if WIDE = 1 then
        entries[me].before := truth[slot[s].line];
      endif;
      truth[slot[s].line] := slot[s].value;
    endif;
  endif;

  ClearSlot(s);
end;

rule "clock"
  !Quiet()
==>
var remove : array [EntryIndex] of boolean;
    i : 0..ENTRIES;
    found : boolean;
    stall : boolean;
    victim : 0..WAYS;
    victimSet : FilterWay;
    invalidateSelf : boolean;
    upgraded : boolean;
    pointer : Way;
    w : 0..WAYS;
    free : boolean;
    head : Source;
    start : FilterSet;
    word : FilterSet;
begin
  start := filter;
  for j : EntryIndex do
    remove[j] := false;
  endfor;

  -- memory AW, one a cycle, oldest first
  found := false;
  for j : EntryIndex do
    if !found & j < count then
      if WriteMayIssue(j) then
        memQueue[entries[j].line].values[memQueue[entries[j].line].count] := entries[j].value;
        memQueue[entries[j].line].count := memQueue[entries[j].line].count + 1;
        entries[j].memory := MemQueued;
        found := true;
      endif;
    endif;
  endfor;

  -- update ports, one message a port a cycle, oldest first
  for c : Cluster do
    found := false;
    for j : EntryIndex do
      if !found & j < count & credit[c] > 0 then
        if entries[j].send[c] & !PortBlocked(j, c) then
          if entries[j].kind = WriteEntry & !entries[j].fallback then
            PortPush(c, Update, entries[j].line, entries[j].value);
          else
            PortPush(c, Invalidate, entries[j].line, 0);
            entries[j].wait[c] := true;
            invSent[c].lines[invSent[c].count] := entries[j].line;
            invSent[c].count := invSent[c].count + 1;
          endif;
          entries[j].send[c] := false;
          found := true;
        elsif entries[j].kind = ReportEntry & entries[j].cluster = c &
              ReportDoneReady(j) then
          PortPush(c, ReportDone, entries[j].line, 0);
          remove[j] := true;
          found := true;
        endif;
      endif;
    endfor;
  endfor;

  -- retirement of writes and victims
  for j : EntryIndex do
    if j < count then
      if !remove[j] & entries[j].kind != ReportEntry & !OlderSameLine(j) &
         (forall d : Cluster do !entries[j].send[d] & !entries[j].wait[d] endforall) &
         (entries[j].kind = VictimEntry |
          (entries[j].memory = MemDone & entries[j].stage = SDone)) then
        remove[j] := true;
      endif;
    endif;
  endfor;

  -- filter write of the report in the last stage
  for j : EntryIndex do
    if j < count then
      if entries[j].stage = SWrite then
        filter := entries[j].word;
        assert filter = entries[j].expected "filter differs from the reference after a write";
        undefine entries[j].word;
        if WIDE = 1 then
          undefine entries[j].expected;
        endif;
        entries[j].stage := SDone;
      endif;
    endif;
  endfor;

  -- decode: hit vector of a write, new word of a report
  stall := false;
  for j : EntryIndex do
    if j < count then
      if entries[j].stage = SDecode then
        if entries[j].kind = WriteEntry then
          w := FindIn(entries[j].word, entries[j].line);
          for d : Cluster do
            entries[j].send[d] := w != WAYS & entries[j].word[w].present[d];
          endfor;
          assert forall d : Cluster do entries[j].send[d] = entries[j].targets[d] endforall
            "write hit differs from the reference";
          undefine entries[j].targets;
          -- fallback: invalidates in place of the updates, and no filter
          -- write
          if WIDE = 1 & w != WAYS & wideShare & entries[j].hold &
             HolderCount(entries[j].word, w) >= THRESHOLD then
            entries[j].fallback := true;
            if VARIANT = 8 then
              for d : Cluster do
                if exists e : Cluster do e < d & entries[j].send[e] endexists then
                  entries[j].send[d] := false;
                endif;
              endfor;
            endif;
          endif;
          entries[j].hold := false;
          undefine entries[j].word;
          entries[j].stage := SDone;
        else
          pointer := victimWay;
          word := entries[j].word;
          ApplyReport(word, pointer, entries[j].cluster, entries[j].op,
                      entries[j].line, victim, victimSet, invalidateSelf, upgraded);
          if victim != WAYS & count >= ENTRIES then
            -- no entry for the victim: the decode holds, and the bank with it
            stall := true;
          else
            entries[j].word := word;
            victimWay := pointer;
            entries[j].reserve := false;
            if invalidateSelf then
              entries[j].send[entries[j].cluster] := true;
            endif;
            if victim != WAYS then
              if VARIANT = 2 then
                i := count;
              else
                -- the victim entry is ordered with the allocate that chose it
                MakeRoom(j, remove);
                i := j + 1;
              endif;
              undefine entries[i];
              entries[i].kind := VictimEntry;
              entries[i].line := victimSet.line;
              entries[i].stage := SDone;
              entries[i].reserve := false;
              entries[i].hold := false;
              entries[i].fallback := false;
              for d : Cluster do
                entries[i].send[d] := victimSet.present[d];
                entries[i].wait[d] := false;
              endfor;
              remove[i] := false;
              count := count + 1;
            endif;
            entries[j].stage := SWrite;
          endif;
        endif;
      endif;
    endif;
  endfor;

  -- read and compare stages
  if !stall then
    for j : EntryIndex do
      if j < count then
        if entries[j].stage = SCompare then
          entries[j].stage := SDecode;
        elsif entries[j].stage = SRead then
          entries[j].word := start;
          entries[j].stage := SCompare;
        endif;
      endif;
    endfor;
  endif;

  -- filter issue: oldest waiting entry, behind any filter write in the bank
  if !stall & (VARIANT = 1 | !ReportInBank()) then
    found := false;
    for j : EntryIndex do
      if !found & j < count then
        if entries[j].stage = SWait then
          found := true;
          entries[j].stage := SRead;
        endif;
      endif;
    endfor;
  endif;

  -- retired entries leave
  for k : EntryIndex do
    i := ENTRIES - 1 - k;
    if i < count then
      if remove[i] then
        RemoveEntry(i);
      endif;
    endif;
  endfor;

  -- allocation: oldest waiting request of the sources
  if waiting > 0 then
    head := order[0];
    free := count + Reserved() + ((!slot[head].write & slot[head].op = Allocate) ? RESERVE : 0) < ENTRIES;
    if free then
      AllocateEntry(head);
      for k : Source do
        if k < waiting - 1 then
          order[k] := order[k + 1];
        endif;
      endfor;
      undefine order[waiting - 1];
      waiting := waiting - 1;
    endif;
  endif;

  -- handshakes of this cycle join the order, inbound first
  for s : Source do
    if slot[s].valid & slot[s].fresh then
      slot[s].fresh := false;
      order[waiting] := s;
      waiting := waiting + 1;
    endif;
  endfor;

  -- Once no write can read it, the bit is set to one value, so that runs
  -- which differ in it alone meet.
  if WIDE = 1 & !WriteToCome() then
    wideShare := false;
    configured := true;
  endif;
end;


-- A quiet unit has no clock rule, and the toggle keeps a quiet state from
-- counting as a deadlock once the writer and the clusters are done.
rule "quiet"
  Quiet()
==>
begin
  idle := !idle;
end;


-- I/O writer and configuration write

-- The bit is read only at the write's allocation and decode, so setting
-- it in the handshake cycle or just before the decode gives every pair of
-- values. Other times would only repeat those runs. Variant 7 sets it only
-- in the handshake cycle, which is the case it breaks, to fail in time.
rule "configuration write sets WIDE_SHARE"
  WIDE = 1 & !configured &
  ((slot[0].valid & slot[0].fresh) |
   (VARIANT != 7 &
    exists i : EntryIndex do
      i < count & entries[i].kind = WriteEntry & entries[i].stage = SDecode
    endexists))
==>
begin
  wideShare := true;
  configured := true;
end;

ruleset l : Line do
  rule "io write"
    !slot[0].valid & writes < WRITES & VARIANT != 5
  ==>
  begin
    writes := writes + 1;
    slot[0].valid := true;
    slot[0].fresh := true;
    slot[0].write := true;
    slot[0].line := l;
    slot[0].value := writes;
  end;
end;


-- memory

ruleset l : Line do
  rule "memory takes unit write"
    memQueue[l].count > 0
  ==>
  var found : boolean;
  begin
    memory[l] := memQueue[l].values[0];
    for k : 0..WRITES-1 do
      if k < memQueue[l].count - 1 then
        memQueue[l].values[k] := memQueue[l].values[k + 1];
      endif;
    endfor;
    undefine memQueue[l].values[memQueue[l].count - 1];
    memQueue[l].count := memQueue[l].count - 1;

    found := false;
    for i : EntryIndex do
      if !found & i < count then
        if entries[i].kind = WriteEntry & entries[i].line = l &
           entries[i].memory = MemQueued then
          entries[i].memory := MemDone;
          found := true;
        endif;
      endif;
    endfor;
    assert found "memory response without a write";
  end;

  ruleset c : Cluster do
    rule "memory answers fill"
      copies[c][l].fillRequest
    ==>
    begin
      alias x : copies[c][l] do
        x.fillRequest := false;
        if x.state = CFill then
          if x.merged then
            x.data := x.merge;
          else
            x.data := memory[l];
          endif;
          x.merged := false;
          undefine x.merge;
          x.state := CShared;
        elsif x.state = CFillDropped then
          ClearCopy(c, l, CInvalid);
        else
          error "fill data in an unexpected state";
        endif;
      endalias;
    end;

    rule "memory takes write-back"
      copies[c][l].writeBackRequest
    ==>
    begin
      alias x : copies[c][l] do
        memory[l] := x.data;
        x.writeBackRequest := false;
        if x.state = CInvWriteBack then
          InvReady(c, l);
          ClearCopy(c, l, CInvalid);
        elsif x.state = CEvictWriteBack then
          InvReady(c, l);
          ClearCopy(c, l, CEvictDone);
        else
          error "write-back response in an unexpected state";
        endif;
      endalias;
    end;
  end;
end;


-- clusters: own actions

ruleset c : Cluster; l : Line do
  rule "cluster allocates"
    copies[c][l].state = CInvalid & !slot[c + 1].valid & reports < REPORTS &
    !UniqueElsewhere(c, l)
  ==>
  begin
    SendReport(c, Allocate, l);
    copies[c][l].state := CAllocWait;
  end;

  rule "cluster evicts"
    (copies[c][l].state = CShared | copies[c][l].state = CModified) &
    !slot[c + 1].valid & reports < REPORTS &
    !(WIDE = 1 & copies[c][l].state = CShared &
      exists d : Cluster do d != c & copies[d][l].state = CShared endexists)
  ==>
  begin
    SendReport(c, Evict, l);
    if copies[c][l].state = CShared then
      ClearCopy(c, l, CEvictWait);
    else
      copies[c][l].state := CEvictDirty;
    endif;
  end;

  rule "cluster upgrades for a store"
    copies[c][l].state = CShared & !slot[c + 1].valid & reports < REPORTS &
    stores < STORES &
    (forall d : Cluster do
       d = c | copies[d][l].state = CInvalid |
       (WIDE = 1 & (copies[d][l].state = CEvictWait | copies[d][l].state = CEvictLater))
     endforall)
  ==>
  begin
    stores := stores + 1;
    SendReport(c, Upgrade, l);
    slot[c + 1].value := WRITES + stores;
    copies[c][l].store := WRITES + stores;
    copies[c][l].state := CUpgradeWait;
  end;

  -- ECO runs: a cluster may drop a clean line that another cluster shares
  -- and present its evict later, so that the other can upgrade and store
  -- while the dropped copy still shows in the filter. Such a line is never
  -- evicted in one step, which is the same as presenting at once.
  rule "cluster drops a shared line"
    WIDE = 1 & copies[c][l].state = CShared & reports < REPORTS &
    (exists d : Cluster do d != c & copies[d][l].state = CShared endexists)
  ==>
  begin
    reports := reports + 1;
    ClearCopy(c, l, CEvictLater);
  end;

  rule "cluster presents its evict"
    copies[c][l].state = CEvictLater & !slot[c + 1].valid
  ==>
  begin
    PresentReport(c, Evict, l);
    copies[c][l].state := CEvictWait;
  end;
end;


-- clusters: update port

ruleset c : Cluster do
  rule "cluster takes a message"
    port[c].count > 0
  ==>
  var m : Message;
  begin
    m := port[c].messages[0];
    for k : 0..CREDITS-1 do
      if k < port[c].count - 1 then
        port[c].messages[k] := port[c].messages[k + 1];
      endif;
    endfor;
    undefine port[c].messages[port[c].count - 1];
    port[c].count := port[c].count - 1;
    returning[c] := returning[c] + 1;

    alias x : copies[c][m.line] do
      if m.op = Update then
        if x.state = CFill then
          x.merged := true;
          x.merge := m.value;
        elsif x.state = CShared | x.state = CModified | x.state = CUpgradeWait |
              x.state = CEvictDirty then
          x.data := m.value;
        elsif x.state = CEvictWait | x.state = CEvictLater then
        elsif WIDE = 1 & NotHeld(c, m.line) then
          -- presence bit left by a fallback or a failed upgrade
        else
          error "update in an unexpected state";
        endif;

      elsif m.op = Invalidate then
        if x.state = CFill then
          x.state := CFillDropped;
          x.merged := false;
          undefine x.merge;
          InvPush(c, m.line, true);
        elsif x.state = CShared then
          ClearCopy(c, m.line, CInvalid);
          InvPush(c, m.line, true);
        elsif x.state = CUpgradeWait then
          -- An older write that fell back after the upgrade was taken
          -- turns the store back.
          if WIDE = 1 & truth[m.line] = x.store then
            for i : EntryIndex do
              if i < count then
                if entries[i].kind = ReportEntry & entries[i].cluster = c &
                   entries[i].op = Upgrade & entries[i].line = m.line then
                  truth[m.line] := entries[i].before;
                endif;
              endif;
            endfor;
          endif;
          ClearCopy(c, m.line, CUpgradeLost);
          InvPush(c, m.line, true);
        elsif x.state = CEvictWait | x.state = CEvictLater then
          InvPush(c, m.line, true);
        elsif x.state = CModified then
          x.state := CInvWriteBack;
          x.writeBackRequest := true;
          InvPush(c, m.line, false);
        elsif x.state = CEvictDirty then
          x.state := CEvictWriteBack;
          x.writeBackRequest := true;
          InvPush(c, m.line, false);
        elsif WIDE = 1 & NotHeld(c, m.line) then
          -- Pulses leave in order, so one behind a write-back still waits
          -- for it.
          InvPush(c, m.line, true);
        else
          error "invalidate in an unexpected state";
        endif;

      else
        if x.state = CAllocWait then
          x.state := CFill;
          x.fillRequest := true;
        elsif x.state = CUpgradeWait then
          x.data := x.store;
          undefine x.store;
          x.state := CModified;
        elsif x.state = CUpgradeLost | x.state = CEvictWait | x.state = CEvictDone then
          ClearCopy(c, m.line, CInvalid);
        else
          error "report done in an unexpected state";
        endif;
      endif;
    endalias;
  end;

  rule "cluster returns a credit"
    returning[c] > 0
  ==>
  begin
    returning[c] := returning[c] - 1;
    credit[c] := credit[c] + 1;
  end;

  rule "cluster pulses inv_done"
    invQueue[c].count > 0 & invQueue[c].items[0].ready
  ==>
  var l : Line;
      found : boolean;
  begin
    l := invQueue[c].items[0].line;
    for k : QueueIndex do
      if k < invQueue[c].count - 1 then
        invQueue[c].items[k] := invQueue[c].items[k + 1];
      endif;
    endfor;
    undefine invQueue[c].items[invQueue[c].count - 1];
    invQueue[c].count := invQueue[c].count - 1;

    assert invSent[c].count > 0 "inv_done without an invalidate";
    assert invSent[c].lines[0] = l "inv_done out of order";
    for k : QueueIndex do
      if k < invSent[c].count - 1 then
        invSent[c].lines[k] := invSent[c].lines[k + 1];
      endif;
    endfor;
    undefine invSent[c].lines[invSent[c].count - 1];
    invSent[c].count := invSent[c].count - 1;

    found := false;
    for i : EntryIndex do
      if !found & i < count then
        if entries[i].line = l & entries[i].wait[c] then
          entries[i].wait[c] := false;
          found := true;
        endif;
      endif;
    endfor;
    assert found "inv_done matches no entry";
  end;
end;


startstate
begin
  wideShare := false;
  configured := false;
  for w : Way do
    ClearWay(filter, w);
    ClearWay(reference, w);
  endfor;
  victimWay := 0;
  refVictim := 0;
  undefine entries;
  count := 0;
  for s : Source do
    ClearSlot(s);
  endfor;
  undefine order;
  waiting := 0;
  writes := 0;
  stores := 0;
  reports := 0;
  idle := false;
  for c : Cluster do
    credit[c] := 0;
    returning[c] := CREDITS;
    undefine port[c].messages;
    port[c].count := 0;
    undefine invQueue[c].items;
    invQueue[c].count := 0;
    undefine invSent[c].lines;
    invSent[c].count := 0;
    for l : Line do
      ClearCopy(c, l, CInvalid);
    endfor;
  endfor;
  for l : Line do
    memory[l] := 0;
    truth[l] := 0;
    undefine memQueue[l].values;
    memQueue[l].count := 0;
  endfor;
end;


-- properties

invariant "data: copies and memory hold the last ordered write"
  Quiet() ->
  forall l : Line do
    (forall c : Cluster do
       (copies[c][l].state = CInvalid) | copies[c][l].data = truth[l]
     endforall) &
    ((exists c : Cluster do copies[c][l].state = CModified endexists) |
     memory[l] = truth[l])
  endforall;

-- With the ECO a presence bit may outlive its copy.
invariant "ownership: filter equals the clusters' copies when quiet"
  Quiet() ->
  filter = reference &
  forall c : Cluster do
    forall l : Line do
      (copies[c][l].state != CInvalid -> Holds(c, l)) &
      (WIDE = 0 -> (Holds(c, l) -> copies[c][l].state != CInvalid)) &
      ((Holds(c, l) & copies[c][l].state != CInvalid) ->
       filter[FindIn(filter, l)].unique = (copies[c][l].state = CModified))
    endforall
  endforall;

invariant "ownership: a held copy is in the filter unless invalidated"
  forall c : Cluster do
    forall l : Line do
      ((copies[c][l].state = CShared | copies[c][l].state = CModified |
        copies[c][l].state = CUpgradeWait) & !InvalidatePending(c, l)) ->
      Holds(c, l)
    endforall
  endforall;

invariant "tracker: reservations fit"
  count + Reserved() <= ENTRIES;

invariant "credits are conserved"
  forall c : Cluster do
    credit[c] + port[c].count + returning[c] = CREDITS
  endforall;

-- A write to the line that an older, undecided allocate will pick as its
-- victim, while a cluster holds that line dirty or is about to store to
-- it. A run that misses this fails.
cover "write to the coming victim behind an undecided allocate"
  exists i : EntryIndex do
    exists j : EntryIndex do
      i < count & j < i &
      entries[i].kind = WriteEntry & entries[i].memory = MemWait &
      entries[j].kind = ReportEntry & entries[j].op = Allocate &
      entries[j].stage != SWrite & entries[j].stage != SDone &
      entries[j].line != entries[i].line &
      (forall w : Way do filter[w].valid endforall) &
      FindIn(filter, entries[i].line) != WAYS &
      (exists c : Cluster do
         copies[c][entries[i].line].state = CModified |
         copies[c][entries[i].line].state = CUpgradeWait
       endexists)
    endexists
  endexists;

-- A fallback invalidates a cluster that holds the line dirty, so its
-- memory write must wait for the write-back. The base revision has nothing
-- to reach here.
cover "wide-share fallback meets a dirty holder"
  WIDE = 0 |
  exists c : Cluster do
    exists i : EntryIndex do
      i < count & entries[i].fallback &
      (entries[i].send[c] | entries[i].wait[c]) &
      (copies[c][entries[i].line].state = CModified |
       copies[c][entries[i].line].state = CInvWriteBack)
    endexists
  endexists;
