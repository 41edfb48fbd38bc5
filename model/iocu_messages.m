-- I/O coherency unit: messages between the unit, memory and two clusters

const
  CLUSTERS : 2;
  LINES    : 2;
  WAYS     : 1;
  ENTRIES  : 3;
  CREDITS  : 1;
  WRITES   : 2;
  STORES   : 1;
  REPORTS  : 4;

  -- 0 is the protocol as specified. Each other value drops one rule, and
  -- the run is expected to fail:
  --   1 cluster sends its fill read before the allocate's report done
  --   2 cluster stores before the upgrade's report done
  --   3 cluster pulses inv_done for a dirty victim before its write-back
  --   4 cluster ignores updates that arrive while its fill is outstanding
  --   5 unit lets later requests pass a back-invalidated victim at once
  --   6 unit takes the evict of a unique line without an invalidate
  --   7 unit sends report done before older entries of the line retire
  --   8 cluster holds a dirty evicted line until the evict's report done,
  --     and answers an invalidate of it only after that write-back
  --   9 as 8, with the runs in which an evict gets its own invalidate cut
  --     off, so that only a back-invalidation can meet the held line
  -- Values from 10 on drop a rule of the wide-share fallback and imply ECO:
  --  10 a fallback's memory write does not wait for its inv_done pulses
  --  11 a cluster ignores an invalidate of a line that it does not hold
  MUTATION : 0;

  -- 1 checks the ECO revision, with WIDE_SHARE clear at reset and set at
  -- most once
  ECO : 0;

  WIDE : (ECO = 1 | MUTATION >= 10 ? 1 : 0);

  -- Two clusters cannot show three holders, so a fallback needs both here.
  THRESHOLD : 2;

  -- Bits left by a fallback bring invalidates of lines already dropped, so
  -- a port can have one open invalidate for every entry.
  INV_SLOTS : (WIDE = 1 ? ENTRIES : LINES);

type
  Cluster    : scalarset(CLUSTERS);
  Line       : scalarset(LINES);
  Way        : 0..WAYS-1;
  Value      : 0..WRITES+STORES;
  EntryIndex : 0..ENTRIES-1;
  EntryCount : 0..ENTRIES;
  CreditCount: 0..CREDITS;
  QueueIndex : 0..INV_SLOTS-1;
  QueueCount : 0..INV_SLOTS;

  ReportOp : enum { Allocate, Evict, Upgrade };
  PortOp   : enum { Update, Invalidate, ReportDone };
  Kind     : enum { WriteEntry, ReportEntry, VictimEntry };
  MemState : enum { MemWait, MemQueued, MemDone };

  -- cluster view of one line
  CopyState : enum {
    CInvalid,         -- no copy
    CAllocWait,       -- allocate reported, no fill yet
    CFill,            -- fill read outstanding, updates merge into the fill buffer
    CFillDropped,     -- invalidated while the fill is outstanding
    CShared,          -- clean copy
    CUpgradeWait,     -- clean copy, upgrade reported, store held back
    CUpgradeLost,     -- invalidated before the upgrade was done
    CModified,        -- dirty copy
    CEvictWait,       -- clean copy dropped, evict reported
    CEvictDirty,      -- dirty copy in the write-back buffer, evict reported
    CEvictWriteBack,  -- write-back after the evict's invalidate
    CEvictDone,       -- write-back done, report done still to come
    CInvWriteBack,    -- write-back after a back-invalidation
    CLateWriteBack,   -- write-back after report done (mutation 6 only)
    CEvictHeld        -- invalidated dirty evict held for report done (mutations 8 and 9)
  };

  Message : record
    op    : PortOp;
    line  : Line;
    value : Value;
  end;

  Report : record
    op    : ReportOp;
    line  : Line;
    value : Value;
  end;

  CopyRecord : record
    state  : CopyState;
    data   : Value;
    store  : Value;
    merged : boolean;
    merge  : Value;
    fillRequest      : boolean;
    fillReturned     : boolean;
    fillValue        : Value;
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

  Entry : record
    kind    : Kind;
    line    : Line;
    cluster : Cluster;
    value   : Value;
    memory  : MemState;
    send    : array [Cluster] of boolean;
    wait    : array [Cluster] of boolean;
    fallback : boolean;
  end;

var
  -- unit
  filter   : array [Way] of FilterWay;
  victimWay: Way;
  entries  : array [EntryIndex] of Entry;
  count    : EntryCount;
  credit   : array [Cluster] of CreditCount;
  invSent  : array [Cluster] of record
               lines : array [QueueIndex] of Line;
               count : QueueCount;
             end;

  -- I/O writer and report channels
  ioValid  : boolean;
  ioLine   : Line;
  ioValue  : Value;
  writes   : 0..WRITES;
  stores   : 0..STORES;
  reports  : 0..REPORTS;
  rptValid : array [Cluster] of boolean;
  rpt      : array [Cluster] of Report;

  -- update ports, in flight or waiting in the cluster
  port      : array [Cluster] of record
                messages : array [0..CREDITS-1] of Message;
                count    : CreditCount;
              end;
  returning : array [Cluster] of CreditCount;

  -- clusters
  copies    : array [Cluster] of array [Line] of CopyRecord;
  invQueue  : array [Cluster] of record
                items : array [QueueIndex] of InvDone;
                count : QueueCount;
              end;

  -- memory: writes of one line keep their order because they share an ID
  memory    : array [Line] of Value;
  memQueue  : array [Line] of record
                values : array [0..WRITES-1] of Value;
                count  : 0..WRITES;
              end;

  -- value of the last write in the order of the unit
  truth     : array [Line] of Value;

  -- FILTER_CONTROL bit 1, and whether it has been written
  wideShare : boolean;
  configured : boolean;


-- common functions

function FindWay(l : Line) : 0..WAYS;
begin
  for w : Way do
    if filter[w].valid & filter[w].line = l then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function Holds(c : Cluster; l : Line) : boolean;
var w : 0..WAYS;
begin
  w := FindWay(l);
  if w = WAYS then
    return false;
  endif;
  return filter[w].present[c];
end;

function HolderCount(w : Way) : 0..CLUSTERS;
var n : 0..CLUSTERS;
begin
  n := 0;
  for d : Cluster do
    if filter[w].present[d] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function NeedsVictim(l : Line) : boolean;
begin
  if FindWay(l) != WAYS then
    return false;
  endif;
  return forall w : Way do filter[w].valid endforall;
end;

-- Does older entry j hold back entry i? Victim entries are ignored by
-- mutation 5, which is the plan before the fix for a dirty victim.
function Blocks(j : EntryIndex; i : EntryIndex) : boolean;
begin
  if entries[j].line != entries[i].line then
    return false;
  endif;
  if MUTATION = 5 & entries[j].kind = VictimEntry then
    return false;
  endif;
  return true;
end;

function OlderBlocks(i : EntryIndex) : boolean;
begin
  return exists j : EntryIndex do j < i & Blocks(j, i) endexists;
end;

-- A message of entry i to port c waits for every message that an older
-- entry of its line owes that port, report done included.
function PortBlocked(i : EntryIndex; c : Cluster) : boolean;
begin
  return exists j : EntryIndex do
    j < i & Blocks(j, i) &
    (entries[j].send[c] | (entries[j].kind = ReportEntry & entries[j].cluster = c))
  endexists;
end;

function UniqueElsewhere(c : Cluster; l : Line) : boolean;
begin
  return exists d : Cluster do
    d != c &
    (copies[d][l].state = CUpgradeWait | copies[d][l].state = CModified |
     copies[d][l].state = CEvictDirty | copies[d][l].state = CEvictWriteBack |
     copies[d][l].state = CEvictDone | copies[d][l].state = CInvWriteBack |
     copies[d][l].state = CLateWriteBack | copies[d][l].state = CUpgradeLost |
     copies[d][l].state = CEvictHeld)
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

-- ECO runs: a state in which the cluster has dropped the line or has not
-- yet got it, although its presence bit may still be set
function NotHeld(c : Cluster; l : Line) : boolean;
begin
  return copies[c][l].state = CInvalid | copies[c][l].state = CAllocWait |
         copies[c][l].state = CFillDropped | copies[c][l].state = CUpgradeLost |
         copies[c][l].state = CEvictWriteBack | copies[c][l].state = CEvictDone |
         copies[c][l].state = CInvWriteBack;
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

function Quiet() : boolean;
begin
  return count = 0 & !ioValid &
    (forall c : Cluster do
       !rptValid[c] & port[c].count = 0 & invQueue[c].count = 0 &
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

procedure NewEntry(k : Kind; l : Line);
begin
  undefine entries[count];
  entries[count].kind := k;
  entries[count].line := l;
  entries[count].fallback := false;
  for d : Cluster do
    entries[count].send[d] := false;
    entries[count].wait[d] := false;
  endfor;
  count := count + 1;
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
  copies[c][l].fillReturned := false;
  copies[c][l].writeBackRequest := false;
end;

procedure SendReport(c : Cluster; op : ReportOp; l : Line);
begin
  reports := reports + 1;
  rptValid[c] := true;
  undefine rpt[c];
  rpt[c].op := op;
  rpt[c].line := l;
end;


-- I/O writer and configuration write

rule "configuration write sets WIDE_SHARE"
  WIDE = 1 & !configured
==>
begin
  wideShare := true;
  configured := true;
end;

ruleset l : Line do
  rule "io write"
    !ioValid & writes < WRITES
  ==>
  begin
    writes := writes + 1;
    ioValid := true;
    ioLine := l;
    ioValue := writes;
  end;
end;


-- tracker: allocation in arrival order, filter access folded in

rule "allocate write"
  ioValid & count < ENTRIES
==>
var w : 0..WAYS;
begin
  NewEntry(WriteEntry, ioLine);
  entries[count - 1].value := ioValue;
  entries[count - 1].memory := MemWait;
  w := FindWay(ioLine);
  if w != WAYS then
    for d : Cluster do
      entries[count - 1].send[d] := filter[w].present[d];
    endfor;
    -- the fallback leaves the way and its presence bits as they are
    if WIDE = 1 & wideShare & HolderCount(w) >= THRESHOLD then
      entries[count - 1].fallback := true;
    endif;
  endif;
  truth[ioLine] := ioValue;
  ioValid := false;
  undefine ioLine;
  undefine ioValue;
end;

ruleset c : Cluster do
  rule "allocate report"
    rptValid[c] &
    count + (rpt[c].op = Allocate & NeedsVictim(rpt[c].line) ? 2 : 1) <= ENTRIES
  ==>
  var l : Line;
      w : 0..WAYS;
      me : EntryIndex;
  begin
    l := rpt[c].line;
    NewEntry(ReportEntry, l);
    me := count - 1;
    entries[me].cluster := c;
    w := FindWay(l);

    if rpt[c].op = Allocate then
      if w != WAYS then
        filter[w].present[c] := true;
        if WIDE = 1 then
          filter[w].unique := false;
        endif;
      else
        if exists v : Way do !filter[v].valid endexists then
          for v : Way do
            if w = WAYS & !filter[v].valid then
              w := v;
            endif;
          endfor;
        else
          -- back-invalidation of the victim's holders
          w := victimWay;
          NewEntry(VictimEntry, filter[w].line);
          for d : Cluster do
            entries[count - 1].send[d] := filter[w].present[d];
          endfor;
          victimWay := (victimWay + 1) % WAYS;
        endif;
        filter[w].valid := true;
        filter[w].line := l;
        filter[w].unique := false;
        for d : Cluster do
          filter[w].present[d] := (d = c);
        endfor;
      endif;

    elsif rpt[c].op = Evict then
      if w != WAYS then
        if filter[w].present[c] then
          filter[w].present[c] := false;
          if filter[w].unique then
            -- the evicting cluster may hold it dirty: make it write back
            -- and answer with inv_done before later requests go on
            if MUTATION != 6 then
              entries[me].send[c] := true;
            endif;
            -- With the ECO, a cluster that dropped its copy in an evict
            -- may still show while another holds the line dirty, so the
            -- way stays unique for that one.
            if WIDE = 0 then
              filter[w].unique := false;
            endif;
          endif;
          if forall d : Cluster do !filter[w].present[d] endforall then
            undefine filter[w];
            filter[w].valid := false;
          endif;
        endif;
      endif;

    else
      if w != WAYS then
        if filter[w].present[c] then
          filter[w].unique := true;
          -- A bit left by a fallback makes a failed upgrade look like a
          -- good one to the unit. The store counts only when no
          -- invalidate reaches the cluster ahead of the report done.
          if WIDE = 0 |
             (copies[c][l].state = CUpgradeWait & !InvalidateOwed(c, l)) then
            truth[l] := rpt[c].value;
          endif;
        endif;
      endif;
    endif;

    rptValid[c] := false;
    undefine rpt[c];
  end;
end;


-- tracker: memory, updates, invalidates, retirement

ruleset i : EntryIndex do
  rule "memory issue"
    i < count & entries[i].kind = WriteEntry & entries[i].memory = MemWait &
    !(exists j : EntryIndex do
        j < i & Blocks(j, i) &
        (entries[j].kind != WriteEntry | entries[j].memory = MemWait)
      endexists) &
    !(entries[i].fallback & MUTATION != 10 &
      exists d : Cluster do entries[i].send[d] | entries[i].wait[d] endexists)
  ==>
  var l : Line;
  begin
    l := entries[i].line;
    memQueue[l].values[memQueue[l].count] := entries[i].value;
    memQueue[l].count := memQueue[l].count + 1;
    entries[i].memory := MemQueued;
  end;

  ruleset c : Cluster do
    rule "send update or invalidate"
      i < count & entries[i].send[c] & credit[c] > 0 & !PortBlocked(i, c)
    ==>
    begin
      if entries[i].kind = WriteEntry & !entries[i].fallback then
        PortPush(c, Update, entries[i].line, entries[i].value);
      else
        PortPush(c, Invalidate, entries[i].line, 0);
        entries[i].wait[c] := true;
        invSent[c].lines[invSent[c].count] := entries[i].line;
        invSent[c].count := invSent[c].count + 1;
      endif;
      entries[i].send[c] := false;
    end;
  end;

  rule "retire"
    i < count &
    (forall d : Cluster do !entries[i].send[d] & !entries[i].wait[d] endforall) &
    (entries[i].kind != WriteEntry | entries[i].memory = MemDone) &
    (entries[i].kind != ReportEntry | credit[entries[i].cluster] > 0) &
    (!OlderBlocks(i) | (MUTATION = 7 & entries[i].kind = ReportEntry))
  ==>
  begin
    if entries[i].kind = ReportEntry then
      PortPush(entries[i].cluster, ReportDone, entries[i].line, 0);
    endif;
    RemoveEntry(i);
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
        elsif x.state = CAllocWait then
          x.fillReturned := true;
          x.fillValue := memory[l];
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
        elsif x.state = CLateWriteBack then
          ClearCopy(c, l, CInvalid);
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
    copies[c][l].state = CInvalid & !rptValid[c] & reports < REPORTS & !UniqueElsewhere(c, l)
  ==>
  begin
    SendReport(c, Allocate, l);
    copies[c][l].state := CAllocWait;
    if MUTATION = 1 then
      copies[c][l].fillRequest := true;
    endif;
  end;

  rule "cluster evicts"
    (copies[c][l].state = CShared | copies[c][l].state = CModified) & !rptValid[c] & reports < REPORTS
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
    copies[c][l].state = CShared & !rptValid[c] & reports < REPORTS & stores < STORES &
    (forall d : Cluster do
       d = c | copies[d][l].state = CInvalid |
       (WIDE = 1 & copies[d][l].state = CEvictWait)
     endforall)
  ==>
  begin
    stores := stores + 1;
    SendReport(c, Upgrade, l);
    rpt[c].value := WRITES + stores;
    copies[c][l].store := WRITES + stores;
    copies[c][l].state := CUpgradeWait;
    if MUTATION = 2 then
      copies[c][l].data := WRITES + stores;
    endif;
  end;
end;


-- clusters: update port, one message a step, every state answers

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
          if MUTATION != 4 then
            x.merged := true;
            x.merge := m.value;
          endif;
        elsif x.state = CShared | x.state = CModified | x.state = CUpgradeWait |
              x.state = CEvictDirty then
          x.data := m.value;
        elsif x.state = CEvictWait then
          -- ordered before the evict, and memory gets it from the unit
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
          ClearCopy(c, m.line, CUpgradeLost);
          InvPush(c, m.line, true);
        elsif x.state = CEvictWait then
          InvPush(c, m.line, true);
        elsif x.state = CModified then
          x.state := CInvWriteBack;
          x.writeBackRequest := true;
          InvPush(c, m.line, MUTATION = 3);
        elsif x.state = CEvictDirty & (MUTATION = 8 | MUTATION = 9) then
          x.state := CEvictHeld;
          InvPush(c, m.line, false);
        elsif x.state = CEvictDirty then
          x.state := CEvictWriteBack;
          x.writeBackRequest := true;
          InvPush(c, m.line, false);
        elsif WIDE = 1 & NotHeld(c, m.line) then
          -- Pulses leave in order, so one behind a write-back still waits
          -- for it.
          if MUTATION != 11 then
            InvPush(c, m.line, true);
          endif;
        else
          error "invalidate in an unexpected state";
        endif;

      else
        if x.state = CAllocWait then
          if x.fillReturned then
            x.data := x.fillValue;
            x.fillReturned := false;
            undefine x.fillValue;
            x.state := CShared;
          else
            x.state := CFill;
            x.fillRequest := true;
          endif;
        elsif x.state = CUpgradeWait then
          if MUTATION != 2 then
            x.data := x.store;
          endif;
          undefine x.store;
          x.state := CModified;
        elsif x.state = CUpgradeLost | x.state = CEvictWait | x.state = CEvictDone then
          ClearCopy(c, m.line, CInvalid);
        elsif x.state = CEvictDirty & MUTATION = 6 then
          x.state := CLateWriteBack;
          x.writeBackRequest := true;
        elsif x.state = CEvictHeld then
          x.state := CInvWriteBack;
          x.writeBackRequest := true;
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

    -- the unit matches inv_done to its oldest invalidate on the port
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
    undefine filter[w];
    filter[w].valid := false;
  endfor;
  victimWay := 0;
  undefine entries;
  count := 0;
  ioValid := false;
  undefine ioLine;
  undefine ioValue;
  writes := 0;
  stores := 0;
  reports := 0;
  undefine rpt;
  for c : Cluster do
    rptValid[c] := false;
    -- credits start with the cluster, which may keep them back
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
  forall c : Cluster do
    forall l : Line do
      (copies[c][l].state != CInvalid -> Holds(c, l)) &
      (WIDE = 0 -> (Holds(c, l) -> copies[c][l].state != CInvalid)) &
      ((Holds(c, l) & copies[c][l].state != CInvalid) ->
       filter[FindWay(l)].unique = (copies[c][l].state = CModified))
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

invariant "credits are conserved"
  forall c : Cluster do
    credit[c] + port[c].count + returning[c] = CREDITS
  endforall;

-- Mutation 9 explores only the runs where no evict is answered with an
-- invalidate of its own, which would deadlock sooner under the same rule.
assume "mutation 9: an evict gets no invalidate of its own"
  MUTATION != 9 |
  forall i : EntryIndex do
    i < count -> (entries[i].kind != ReportEntry |
      forall c : Cluster do !entries[i].send[c] & !entries[i].wait[c] endforall)
  endforall;

-- A back-invalidation meets a cluster that is evicting the victim line
-- dirty, its evict report sent before the invalidate arrives. A run that
-- misses this fails.
cover "back-invalidation crosses a dirty evict"
  exists c : Cluster do
    exists i : EntryIndex do
      i < count & entries[i].kind = VictimEntry &
      (entries[i].send[c] | entries[i].wait[c]) &
      (copies[c][entries[i].line].state = CEvictDirty |
       copies[c][entries[i].line].state = CEvictWriteBack)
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

-- Every run is finite, so a state with no rule enabled is a deadlock
-- unless it is quiet.
rule "quiet"
  Quiet()
==>
begin
end;
