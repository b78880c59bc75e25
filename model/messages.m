-- SIZES

const
  QueueCount: 2;
  SlotCount: 3;
  Depth: 2;            -- commands in flight per queue, and counter-store rows per queue
  RingLength: 3;
  MaxCount: 3;
  PageCount: 3;
  CommandRoom: 4;
  ReportRoom: 3;

type
  Queue: 0..QueueCount-1;
  Slot: 0..SlotCount-1;
  Index: 0..RingLength-1;
  Pointer: 0..RingLength;
  Row: 0..Depth-1;
  Count: 0..MaxCount;
  Element: 0..MaxCount-1;
  Page: 0..PageCount-1;

  Mode: enum { Enabled, Disabled, InError };
  FaultState: enum { NoFault, Waiting, Requested, Reissuing };
  ReportKind: enum { Progress, Done, Fault };
  Status: enum { Pending, Issued, Completed, Abandoned };

  SlotEntry: record
    busy: boolean;
    queue: Queue;
    index: Index;
    saved: boolean;
  end;

  QueueEntry: record
    mode: Mode;
    epoch: boolean;
    issue: Pointer;
    oldest: Pointer;         -- next ring index to complete
    fault: FaultState;
    page: Page;
    restart: Index;
    mask: array [Slot] of boolean;
    replay: Pointer;
  end;

  Command: record
    tag: Slot;
    epoch: boolean;
    index: Index;           -- not sent, the dispatcher derives it from the addresses
    remaining: Count;
  end;

  CommandChannel: record
    count: 0..CommandRoom;
    entries: array [0..CommandRoom-1] of Command;
  end;

  Report: record
    kind: ReportKind;
    tag: Slot;
    remaining: Count;
    page: Page;
  end;

  ReportChannel: record
    count: 0..ReportRoom;
    entries: array [0..ReportRoom-1] of Report;
  end;

  Running: record
    tag: Slot;
    index: Index;
    remaining: Count;
  end;

  DispatcherEntry: record
    epoch: boolean;
    next: Pointer;          -- ring index expected when nothing of the queue runs
    count: 0..Depth;
    running: array [0..Depth-1] of Running;
  end;

  Response: record
    pending: boolean;
    success: boolean;
  end;

var
  slots: array [Slot] of SlotEntry;
  queues: array [Queue] of QueueEntry;
  store: array [Queue] of array [Row] of Count;
  commands: array [Queue] of CommandChannel;
  reports: array [Queue] of ReportChannel;
  dispatcher: array [Queue] of DispatcherEntry;
  requests: array [Queue] of boolean;
  responses: array [Queue] of Response;
  mapped: array [Page] of boolean;
  status: array [Queue] of array [Index] of Status;
  performed: array [Queue] of array [Index] of array [Element] of 0..2;
  spanning_faults: 0..MaxCount;         -- faults taken by command 0 of queue 0

-- WORKLOAD

-- Command 0 of queue 0 spans all three pages, so it faults three times.
function ElementCount(q: Queue; i: Index): Count;
begin
  if q = 0 & i = 0 then
    return 3;
  end;
  return 1;
end;

function RingEnd(q: Queue): Pointer;
begin
  if q = 0 then
    return RingLength;
  end;
  return RingLength - 1;
end;

function ElementPage(q: Queue; i: Index; e: Element): Page;
begin
  if q = 0 & i = 0 then
    return e;
  end;
  return (q + i) % PageCount;
end;

-- FUNCTIONS

function StoreRow(i: Index): Row;
begin
  return i % Depth;
end;

function InFlight(q: Queue): 0..SlotCount;
var n: 0..SlotCount;
begin
  n := 0;
  for s: Slot do
    if slots[s].busy & slots[s].queue = q then
      n := n + 1;
    end;
  end;
  return n;
end;

function Idle(q: Queue): boolean;
begin
  return InFlight(q) = 0;
end;

function FreeSlotExists(): boolean;
begin
  return exists s: Slot do !slots[s].busy endexists;
end;

procedure SendCommand(q: Queue; tag: Slot; i: Index; remaining: Count);
var n: 0..CommandRoom;
begin
  n := commands[q].count;
  assert n < CommandRoom "command channel overflow";
  commands[q].entries[n].tag := tag;
  commands[q].entries[n].epoch := queues[q].epoch;
  commands[q].entries[n].index := i;
  commands[q].entries[n].remaining := remaining;
  commands[q].count := n + 1;
end;

procedure PopCommand(q: Queue);
begin
  for k: 0..CommandRoom-2 do
    if k + 1 < commands[q].count then
      commands[q].entries[k] := commands[q].entries[k + 1];
    end;
  end;
  commands[q].count := commands[q].count - 1;
  undefine commands[q].entries[commands[q].count];
end;

procedure SendReport(q: Queue; kind: ReportKind; tag: Slot; remaining: Count; page: Page);
var n: 0..ReportRoom;
begin
  n := reports[q].count;
  reports[q].entries[n].kind := kind;
  reports[q].entries[n].tag := tag;
  reports[q].entries[n].remaining := remaining;
  if kind = Fault then
    reports[q].entries[n].page := page;
  end;
  reports[q].count := n + 1;
end;

procedure PopReport(q: Queue);
begin
  for k: 0..ReportRoom-2 do
    if k + 1 < reports[q].count then
      reports[q].entries[k] := reports[q].entries[k + 1];
    end;
  end;
  reports[q].count := reports[q].count - 1;
  undefine reports[q].entries[reports[q].count];
end;

procedure FreeSlot(s: Slot);
begin
  slots[s].busy := false;
  undefine slots[s].queue;
  undefine slots[s].index;
  undefine slots[s].saved;
end;

procedure RemoveRunning(q: Queue; k: 0..Depth-1);
begin
  for j: 0..Depth-2 do
    if j >= k & j + 1 < dispatcher[q].count then
      dispatcher[q].running[j] := dispatcher[q].running[j + 1];
    end;
  end;
  dispatcher[q].count := dispatcher[q].count - 1;
  undefine dispatcher[q].running[dispatcher[q].count];
end;

-- RESET

startstate "reset"
begin
  for s: Slot do
    slots[s].busy := false;
  end;
  for q: Queue do
    queues[q].mode := Enabled;
    queues[q].epoch := false;
    queues[q].issue := 0;
    queues[q].oldest := 0;
    queues[q].fault := NoFault;
    for s: Slot do
      queues[q].mask[s] := false;
    end;
    commands[q].count := 0;
    reports[q].count := 0;
    dispatcher[q].epoch := false;
    dispatcher[q].next := 0;
    dispatcher[q].count := 0;
    requests[q] := false;
    responses[q].pending := false;
    for i: Index do
      status[q][i] := Pending;
      for e: Element do
        performed[q][i][e] := 0;
      end;
    end;
  end;
  for p: Page do
    mapped[p] := false;
  end;
  spanning_faults := 0;
end;

-- ENGINE

ruleset q: Queue do

  -- Slots are taken lowest first, as the free-vector priority encoder does.
  rule "issue"
    queues[q].mode = Enabled & queues[q].fault = NoFault & queues[q].issue < RingEnd(q)
    & InFlight(q) < Depth & FreeSlotExists() & commands[q].count < CommandRoom
  ==>
  var tag: Slot;
      i: Index;
  begin
    tag := 0;
    while slots[tag].busy do
      tag := tag + 1;
    end;
    i := queues[q].issue;
    slots[tag].busy := true;
    slots[tag].queue := q;
    slots[tag].index := i;
    slots[tag].saved := false;
    status[q][i] := Issued;
    SendCommand(q, tag, i, ElementCount(q, i));
    queues[q].issue := i + 1;
  end;

  rule "report"
    reports[q].count > 0
  ==>
  var r: Report;
      s: SlotEntry;
  begin
    r := reports[q].entries[0];
    s := slots[r.tag];
    PopReport(q);
    assert s.busy & s.queue = q "report for a slot that the queue does not hold";

    switch r.kind
    case Progress:
      assert queues[q].fault = NoFault | queues[q].fault = Reissuing "PROGRESS while the queue waits for its page";
      store[q][StoreRow(s.index)] := r.remaining;
      slots[r.tag].saved := true;

    case Done:
      assert queues[q].fault = NoFault | queues[q].fault = Reissuing "DONE while the queue waits for its page";
      assert s.index = queues[q].oldest "DONE out of ring order";
      for e: Element do
        if e < ElementCount(q, s.index) then
          assert performed[q][s.index][e] = 1 "DONE with an element not performed";
        end;
      end;
      status[q][s.index] := Completed;
      queues[q].oldest := s.index + 1;
      FreeSlot(r.tag);

    case Fault:
      assert queues[q].fault = NoFault | queues[q].fault = Reissuing "second FAULT before the page response";
      store[q][StoreRow(s.index)] := r.remaining;
      slots[r.tag].saved := true;
      queues[q].fault := Waiting;
      queues[q].page := r.page;
      undefine queues[q].replay;
    endswitch;
  end;

  -- The select takes one waiting queue at a time.
  rule "restart select"
    queues[q].fault = Waiting & !requests[q] & !responses[q].pending
  ==>
  var first: Pointer;
  begin
    first := RingLength;
    for s: Slot do
      queues[q].mask[s] := slots[s].busy & slots[s].queue = q;
      if queues[q].mask[s] & slots[s].index < first then
        first := slots[s].index;
      end;
    end;
    assert first = queues[q].oldest "restart point is not the oldest command in flight";
    queues[q].restart := first;
    queues[q].fault := Requested;
    requests[q] := true;
  end;

  rule "page response"
    responses[q].pending
  ==>
  begin
    assert queues[q].fault = Requested "page response without a request";
    responses[q].pending := false;
    queues[q].epoch := !queues[q].epoch;
    if responses[q].success then
      queues[q].fault := Reissuing;
      queues[q].replay := queues[q].restart;
    else
      for s: Slot do
        if queues[q].mask[s] then
          status[q][slots[s].index] := Abandoned;
          FreeSlot(s);
        end;
        queues[q].mask[s] := false;
      end;
      queues[q].oldest := queues[q].issue;
      queues[q].mode := InError;
      queues[q].fault := NoFault;
      undefine queues[q].restart;
      undefine queues[q].page;
    end;
  end;

  rule "reissue"
    queues[q].fault = Reissuing & commands[q].count < CommandRoom
  ==>
  var i: Index;
      tag: Slot;
      found: boolean;
      progress: Count;
  begin
    i := queues[q].replay;
    found := false;
    for s: Slot do
      if queues[q].mask[s] & slots[s].busy & slots[s].queue = q & slots[s].index = i then
        tag := s;
        found := true;
      end;
    end;
    assert found "reissue finds no slot for the ring index";
    if slots[tag].saved then
      progress := ElementCount(q, i) - store[q][StoreRow(i)];
    else
      progress := 0;
    end;
    SendCommand(q, tag, i, ElementCount(q, i) - progress);
    queues[q].replay := i + 1;
    if queues[q].replay = queues[q].issue then
      queues[q].fault := NoFault;
      undefine queues[q].replay;
      undefine queues[q].restart;
      undefine queues[q].page;
      for s: Slot do
        queues[q].mask[s] := false;
      end;
    end;
  end;

  rule "disable"
    queues[q].mode = Enabled
  ==>
  begin
    queues[q].mode := Disabled;
  end;

  rule "enable"
    queues[q].mode != Enabled & Idle(q)
  ==>
  begin
    queues[q].mode := Enabled;
  end;

end;

-- DISPATCHER

ruleset q: Queue do

  rule "accept command"
    commands[q].count > 0
  ==>
  var c: Command;
      expected: Pointer;
  begin
    c := commands[q].entries[0];
    PopCommand(q);
    if c.epoch = dispatcher[q].epoch then
      if dispatcher[q].count > 0 then
        expected := dispatcher[q].running[dispatcher[q].count - 1].index + 1;
      else
        expected := dispatcher[q].next;
        while expected < c.index & status[q][expected] = Abandoned do
          expected := expected + 1;
        end;
      end;
      assert c.index = expected "command out of ring order";
      assert dispatcher[q].count < Depth "more than the queue's commands in flight";
      for p: Queue do
        for k: 0..Depth-1 do
          if k < dispatcher[p].count then
            assert dispatcher[p].running[k].tag != c.tag "tag live twice";
          end;
        end;
      end;
      dispatcher[q].running[dispatcher[q].count].tag := c.tag;
      dispatcher[q].running[dispatcher[q].count].index := c.index;
      dispatcher[q].running[dispatcher[q].count].remaining := c.remaining;
      dispatcher[q].count := dispatcher[q].count + 1;
    end;
  end;

  -- Every performed element is followed by a report, so no work is unreported at a fault.
  ruleset k: 0..Depth-1 do
    rule "perform element"
      k < dispatcher[q].count & dispatcher[q].running[k].remaining > 0
      & reports[q].count < ReportRoom
      & mapped[ElementPage(q, dispatcher[q].running[k].index,
                           ElementCount(q, dispatcher[q].running[k].index) - dispatcher[q].running[k].remaining)]
    ==>
    var r: Running;
        e: Element;
    begin
      r := dispatcher[q].running[k];
      e := ElementCount(q, r.index) - r.remaining;
      assert performed[q][r.index][e] = 0 "element performed twice";
      performed[q][r.index][e] := 1;
      r.remaining := r.remaining - 1;
      if r.remaining = 0 & k = 0 then
        SendReport(q, Done, r.tag, 0, 0);
        dispatcher[q].next := r.index + 1;
        RemoveRunning(q, 0);
      else
        dispatcher[q].running[k].remaining := r.remaining;
        SendReport(q, Progress, r.tag, r.remaining, 0);
      end;
    end;

    rule "page fault"
      k < dispatcher[q].count & dispatcher[q].running[k].remaining > 0
      & reports[q].count < ReportRoom
      & !mapped[ElementPage(q, dispatcher[q].running[k].index,
                            ElementCount(q, dispatcher[q].running[k].index) - dispatcher[q].running[k].remaining)]
    ==>
    var r: Running;
    begin
      r := dispatcher[q].running[k];
      if q = 0 & r.index = 0 then
        spanning_faults := spanning_faults + 1;
      end;
      SendReport(q, Fault, r.tag, r.remaining,
                 ElementPage(q, r.index, ElementCount(q, r.index) - r.remaining));
      dispatcher[q].next := dispatcher[q].running[0].index;
      while dispatcher[q].count > 0 do
        RemoveRunning(q, dispatcher[q].count - 1);
      end;
      dispatcher[q].epoch := !dispatcher[q].epoch;
    end;
  end;

  rule "complete"
    dispatcher[q].count > 0 & dispatcher[q].running[0].remaining = 0
    & reports[q].count < ReportRoom
  ==>
  begin
    SendReport(q, Done, dispatcher[q].running[0].tag, 0, 0);
    dispatcher[q].next := dispatcher[q].running[0].index + 1;
    RemoveRunning(q, 0);
  end;

end;

-- TRANSLATION AGENT

ruleset q: Queue; success: boolean do
  rule "translate"
    requests[q]
  ==>
  begin
    requests[q] := false;
    if success then
      mapped[queues[q].page] := true;
    end;
    responses[q].pending := true;
    responses[q].success := success;
  end;
end;

-- OWNERSHIP

invariant "a slot holds one command"
  forall s: Slot do
    slots[s].busy ->
      (status[slots[s].queue][slots[s].index] = Issued
       & !exists t: Slot do
            t != s & slots[t].busy & slots[t].queue = slots[s].queue & slots[t].index = slots[s].index
          endexists)
  endforall;

invariant "an issued command holds a slot"
  forall q: Queue do
    forall i: Index do
      status[q][i] = Issued ->
        exists s: Slot do slots[s].busy & slots[s].queue = q & slots[s].index = i endexists
    endforall
  endforall;

invariant "queue depth"
  forall q: Queue do InFlight(q) <= Depth endforall;

-- DATA

invariant "completed commands performed every element once"
  forall q: Queue do
    forall i: Index do
      forall e: Element do
        (status[q][i] = Completed & e < ElementCount(q, i)) -> performed[q][i][e] = 1
      endforall
    endforall
  endforall;

-- ORDER

invariant "ring order of completion"
  forall q: Queue do
    forall i: Index do
      (i < queues[q].oldest -> (status[q][i] = Completed | status[q][i] = Abandoned))
      & (i >= queues[q].oldest & i < queues[q].issue -> status[q][i] = Issued)
      & (i >= queues[q].issue -> status[q][i] = Pending)
    endforall
  endforall;

-- DEADLOCK

invariant "an idle queue has no fault"
  forall q: Queue do Idle(q) -> queues[q].fault = NoFault endforall;

liveness "every queue drains"
  forall q: Queue do
    Idle(q) & commands[q].count = 0 & reports[q].count = 0 & dispatcher[q].count = 0
  endforall
  & forall s: Slot do !slots[s].busy endforall;

liveness "every command ends"
  forall q: Queue do
    forall i: Index do
      i >= RingEnd(q) | status[q][i] = Completed | status[q][i] = Abandoned
    endforall
  endforall;

-- SCENARIOS REACHED

cover "fault during reissue"
  exists q: Queue do
    queues[q].fault = Reissuing & reports[q].count > 0 & reports[q].entries[0].kind = Fault
  endexists;

cover "both queues wait for the select"
  queues[0].fault = Waiting & queues[1].fault = Waiting;

cover "queue disabled during a fault"
  exists q: Queue do queues[q].mode = Disabled & queues[q].fault != NoFault endexists;

cover "stale command waits behind a fault"
  exists q: Queue do
    commands[q].count > 0 & commands[q].entries[0].epoch != queues[q].epoch & queues[q].fault = Reissuing
  endexists;

cover "reissue without a report reads no counter"
  queues[0].fault = Reissuing & queues[0].replay = 2 & !isundefined(store[0][0])
  & exists s: Slot do slots[s].busy & slots[s].queue = 0 & slots[s].index = 2 & !slots[s].saved endexists;

cover "command spanning three pages completes"
  status[0][0] = Completed & spanning_faults = 3;

cover "failed response"
  exists q: Queue do exists i: Index do status[q][i] = Abandoned endexists endexists;
