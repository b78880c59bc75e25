-- SIZES

const
  QueueCount: 2;
  SlotCount: 3;
  Depth: 2;            -- commands in flight per queue, and counter-store rows per queue
  RingLength: 3;
  MaxCount: 3;
  PageCount: 3;

type
  Queue: 0..QueueCount-1;
  Slot: 0..SlotCount-1;
  Index: 0..RingLength-1;
  Pointer: 0..RingLength;
  Row: 0..Depth-1;
  Count: 0..MaxCount;
  Element: 0..MaxCount-1;
  Page: 0..PageCount-1;
  Choice: 0..Depth;    -- running command the dispatcher works on, Depth for none
  Agent: enum { Silent, Grant, Refuse };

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
    issue: Pointer;          -- next ring index the pick stage takes
    high: Pointer;           -- first ring index never allocated
    oldest: Pointer;         -- next ring index to complete
    fault: FaultState;
    page: Page;
    restart: Index;
    mask: array [Slot] of boolean;
  end;

  Stage: record
    valid: boolean;
    queue: Queue;
    tag: Slot;
    epoch: boolean;
    index: Index;
    reissue: boolean;
    remaining: Count;        -- set from the decode stage on
  end;

  Report: record
    valid: boolean;
    kind: ReportKind;
    tag: Slot;
    remaining: Count;
    page: Page;
  end;

  Select: record
    valid: boolean;
    queue: Queue;
  end;

  Response: record
    valid: boolean;
    queue: Queue;
    success: boolean;
  end;

  Running: record
    tag: Slot;
    index: Index;
    remaining: Count;
  end;

  DispatcherEntry: record
    epoch: boolean;
    next: Pointer;
    count: 0..Depth;
    running: array [0..Depth-1] of Running;
  end;

var
  slots: array [Slot] of SlotEntry;
  queues: array [Queue] of QueueEntry;
  store: array [Queue] of array [Row] of Count;
  priority: Queue;                      -- round-robin pointer of the pick stage
  decode: Stage;
  command: Stage;
  port: Stage;
  reports: array [Queue] of Report;     -- progress port registers, one port per queue
  selected: Select;
  requests: array [Queue] of boolean;   -- page-request table
  response: Response;
  dispatcher: array [Queue] of DispatcherEntry;
  mapped: array [Page] of boolean;
  status: array [Queue] of array [Index] of Status;
  performed: array [Queue] of array [Index] of array [Element] of 0..2;
  faulted: array [Queue] of array [Index] of 0..MaxCount;

-- WORKLOAD

-- Command 0 of queue 0 spans all three pages, so it faults three times.
function ElementCount(q: Queue; i: Index): Count;
begin
  if q = 0 & i = 0 then
    return 3;
  end;
  return 1;
end;

function ElementPage(q: Queue; i: Index; e: Element): Page;
begin
  if q = 0 & i = 0 then
    return e;
  end;
  return (q + i + 1) % PageCount;
end;

function RingEnd(q: Queue): Pointer;
begin
  return (q = 0) ? RingLength : RingLength - 1;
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

function CanReissue(q: Queue): boolean;
begin
  return queues[q].fault = Reissuing & queues[q].issue < queues[q].high;
end;

function CanIssue(q: Queue): boolean;
begin
  return queues[q].mode = Enabled & queues[q].fault = NoFault & queues[q].high < RingEnd(q)
         & InFlight(q) < Depth & FreeSlotExists();
end;

procedure Empty(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure FreeSlot(s: Slot);
begin
  undefine slots[s];
  slots[s].busy := false;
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
    queues[q].high := 0;
    queues[q].oldest := 0;
    queues[q].fault := NoFault;
    for s: Slot do
      queues[q].mask[s] := false;
    end;
    reports[q].valid := false;
    requests[q] := false;
    dispatcher[q].epoch := false;
    dispatcher[q].next := 0;
    dispatcher[q].count := 0;
    for i: Index do
      status[q][i] := Pending;
      faulted[q][i] := 0;
      for e: Element do
        performed[q][i][e] := 0;
      end;
    end;
  end;
  priority := 0;
  decode.valid := false;
  command.valid := false;
  port.valid := false;
  selected.valid := false;
  response.valid := false;
  for p: Page do
    mapped[p] := false;
  end;
end;

-- CLOCK EDGE

-- Every register takes its next value from the values of the cycle before, so each
-- block below reads the old copies and writes the new ones.
ruleset ready: boolean; work0: Choice; work1: Choice; answer: Agent; asked: Queue do
  rule "cycle"
    (answer = Silent | requests[asked])
    & (answer != Silent | asked = 0)
    & (work0 = Depth | work0 < dispatcher[0].count)
    & (work1 = Depth | work1 < dispatcher[1].count)
  ==>
  var
    old_slots: array [Slot] of SlotEntry;
    old_queues: array [Queue] of QueueEntry;
    old_store: array [Queue] of array [Row] of Count;
    old_decode: Stage;
    old_command: Stage;
    old_port: Stage;
    old_reports: array [Queue] of Report;
    old_selected: Select;
    old_response: Response;
    new_decode: Stage;
    new_command: Stage;
    new_port: Stage;
    transfer: boolean;
    port_moves: boolean;
    command_moves: boolean;
    decode_moves: boolean;
    squash: boolean;
    squash_queue: Queue;
    r: Report;
    s: SlotEntry;
    work: Choice;
    run: Running;
    e: Element;
    picked: boolean;
    q: Queue;
    tag: Slot;
    first: Pointer;
    progress: Count;
    stopped: array [Queue] of boolean;
  begin
    old_slots := slots;
    old_queues := queues;
    old_store := store;
    old_decode := decode;
    old_command := command;
    old_port := port;
    old_reports := reports;
    old_selected := selected;
    old_response := response;

    -- SQUASH FROM THE REGISTERED SELECT
    squash := old_selected.valid;
    if squash then
      squash_queue := old_selected.queue;
    end;

    -- COMMAND PORT
    transfer := old_port.valid & ready;
    port_moves := !old_port.valid | ready;
    command_moves := old_command.valid & port_moves;
    decode_moves := old_decode.valid & (!old_command.valid | command_moves);

    if command_moves & !(squash & old_command.queue = squash_queue) then
      new_port := old_command;
    elsif port_moves then
      Empty(new_port);
    else
      -- A port register that offers its command keeps it, squash or not, and the
      -- dispatcher drops it by its old epoch.
      new_port := old_port;
    end;

    if decode_moves & !(squash & old_decode.queue = squash_queue) then
      new_command := old_decode;
      if old_decode.reissue & old_slots[old_decode.tag].saved then
        progress := ElementCount(old_decode.queue, old_decode.index)
                    - old_store[old_decode.queue][StoreRow(old_decode.index)];
      else
        progress := 0;
      end;
      new_command.remaining := ElementCount(old_decode.queue, old_decode.index) - progress;
    elsif command_moves | !old_command.valid then
      Empty(new_command);
    elsif squash & old_command.queue = squash_queue then
      Empty(new_command);
    else
      new_command := old_command;
    end;

    if decode_moves | !old_decode.valid then
      Empty(new_decode);
    elsif squash & old_decode.queue = squash_queue then
      Empty(new_decode);
    else
      new_decode := old_decode;
    end;

    -- PICK STAGE
    picked := false;
    if !new_decode.valid then
      for offset: Queue do
        q := (priority + offset) % QueueCount;
        if !picked & (CanReissue(q) | CanIssue(q)) then
          picked := true;
          new_decode.valid := true;
          new_decode.queue := q;
          new_decode.epoch := old_queues[q].epoch;
          new_decode.index := old_queues[q].issue;
          if CanReissue(q) then
            new_decode.reissue := true;
            for t: Slot do
              if old_queues[q].mask[t] & old_slots[t].busy & old_slots[t].queue = q
                 & old_slots[t].index = old_queues[q].issue then
                new_decode.tag := t;
              end;
            end;
            assert !isundefined(new_decode.tag) "reissue finds no slot for the ring index";
            queues[q].issue := old_queues[q].issue + 1;
            if queues[q].issue = old_queues[q].high then
              queues[q].fault := NoFault;
              for t: Slot do
                queues[q].mask[t] := false;
              end;
              undefine queues[q].restart;
              undefine queues[q].page;
            end;
          else
            new_decode.reissue := false;
            tag := 0;
            while old_slots[tag].busy do
              tag := tag + 1;
            end;
            new_decode.tag := tag;
            slots[tag].busy := true;
            slots[tag].queue := q;
            slots[tag].index := old_queues[q].issue;
            slots[tag].saved := false;
            status[q][old_queues[q].issue] := Issued;
            queues[q].issue := old_queues[q].issue + 1;
            queues[q].high := old_queues[q].issue + 1;
          end;
          priority := (q + 1) % QueueCount;
        end;
      end;
    end;

    -- PROGRESS PORTS
    for p: Queue do
      r := old_reports[p];
      if r.valid then
        s := old_slots[r.tag];
        assert s.busy & s.queue = p "report for a slot that the queue does not hold";
        switch r.kind
        case Progress:
          assert old_queues[p].fault = NoFault | old_queues[p].fault = Reissuing "PROGRESS while the queue waits for its page";
          store[p][StoreRow(s.index)] := r.remaining;
          slots[r.tag].saved := true;
        case Done:
          assert old_queues[p].fault = NoFault | old_queues[p].fault = Reissuing "DONE while the queue waits for its page";
          assert s.index = old_queues[p].oldest "DONE out of ring order";
          for x: Element do
            if x < ElementCount(p, s.index) then
              assert performed[p][s.index][x] = 1 "DONE with an element not performed";
            end;
          end;
          status[p][s.index] := Completed;
          queues[p].oldest := s.index + 1;
          FreeSlot(r.tag);
        case Fault:
          assert old_queues[p].fault = NoFault | old_queues[p].fault = Reissuing "second FAULT before the page response";
          store[p][StoreRow(s.index)] := r.remaining;
          slots[r.tag].saved := true;
          queues[p].fault := Waiting;
          queues[p].page := r.page;
          queues[p].issue := queues[p].high;
        endswitch;
      end;
    end;

    -- RESTART SELECT
    undefine selected;
    selected.valid := false;
    for p: Queue do
      if !selected.valid & old_queues[p].fault = Waiting then
        selected.valid := true;
        selected.queue := p;
        first := RingLength;
        for t: Slot do
          queues[p].mask[t] := old_slots[t].busy & old_slots[t].queue = p;
          if queues[p].mask[t] & old_slots[t].index < first then
            first := old_slots[t].index;
          end;
        end;
        assert first = old_queues[p].oldest "restart point is not the oldest command in flight";
        queues[p].restart := first;
        queues[p].fault := Requested;
        requests[p] := true;
      end;
    end;

    -- PAGE RESPONSE
    if old_response.valid then
      q := old_response.queue;
      assert old_queues[q].fault = Requested "page response without a request";
      queues[q].epoch := !old_queues[q].epoch;
      if old_response.success then
        queues[q].fault := Reissuing;
        queues[q].issue := old_queues[q].restart;
      else
        for t: Slot do
          if old_queues[q].mask[t] then
            status[q][old_slots[t].index] := Abandoned;
            FreeSlot(t);
          end;
          queues[q].mask[t] := false;
        end;
        queues[q].oldest := old_queues[q].high;
        queues[q].issue := old_queues[q].high;
        queues[q].mode := InError;
        queues[q].fault := NoFault;
        undefine queues[q].restart;
        undefine queues[q].page;
      end;
    end;

    -- TRANSLATION AGENT
    undefine response;
    response.valid := false;
    if answer != Silent then
      requests[asked] := false;
      response.valid := true;
      response.queue := asked;
      response.success := answer = Grant;
      if answer = Grant then
        mapped[queues[asked].page] := true;
      end;
    end;

    -- DISPATCHER
    for p: Queue do
      stopped[p] := false;
      undefine reports[p];
      reports[p].valid := false;
      work := (p = 0) ? work0 : work1;
      if work < Depth then
        run := dispatcher[p].running[work];
        if run.remaining = 0 then
          if work = 0 then
            reports[p].valid := true;
            reports[p].kind := Done;
            reports[p].tag := run.tag;
            reports[p].remaining := 0;
            dispatcher[p].next := run.index + 1;
            RemoveRunning(p, 0);
          end;
        else
          e := ElementCount(p, run.index) - run.remaining;
          reports[p].valid := true;
          reports[p].tag := run.tag;
          if mapped[ElementPage(p, run.index, e)] then
            assert performed[p][run.index][e] = 0 "element performed twice";
            performed[p][run.index][e] := 1;
            run.remaining := run.remaining - 1;
            reports[p].remaining := run.remaining;
            if run.remaining = 0 & work = 0 then
              reports[p].kind := Done;
              dispatcher[p].next := run.index + 1;
              RemoveRunning(p, 0);
            else
              reports[p].kind := Progress;
              dispatcher[p].running[work].remaining := run.remaining;
            end;
          else
            -- Every command of the queue stops here, one accepted at this edge too.
            reports[p].kind := Fault;
            faulted[p][run.index] := faulted[p][run.index] + 1;
            reports[p].remaining := run.remaining;
            reports[p].page := ElementPage(p, run.index, e);
            dispatcher[p].next := dispatcher[p].running[0].index;
            while dispatcher[p].count > 0 do
              RemoveRunning(p, dispatcher[p].count - 1);
            end;
            dispatcher[p].epoch := !dispatcher[p].epoch;
            stopped[p] := true;
          end;
        end;
      end;
    end;

    if transfer & !stopped[old_port.queue] & old_port.epoch = dispatcher[old_port.queue].epoch then
      q := old_port.queue;
      if dispatcher[q].count > 0 then
        first := dispatcher[q].running[dispatcher[q].count - 1].index + 1;
      else
        first := dispatcher[q].next;
        while first < old_port.index & status[q][first] = Abandoned do
          first := first + 1;
        end;
      end;
      assert old_port.index = first "command out of ring order";
      assert dispatcher[q].count < Depth "more than the queue's commands in flight";
      for p: Queue do
        for k: 0..Depth-1 do
          if k < dispatcher[p].count then
            assert dispatcher[p].running[k].tag != old_port.tag "tag live twice";
          end;
        end;
      end;
      dispatcher[q].running[dispatcher[q].count].tag := old_port.tag;
      dispatcher[q].running[dispatcher[q].count].index := old_port.index;
      dispatcher[q].running[dispatcher[q].count].remaining := old_port.remaining;
      dispatcher[q].count := dispatcher[q].count + 1;
    end;

    -- LANE REGISTERS
    assert !(old_port.valid & !ready) | new_port = old_port "command withdrawn from the port";
    decode := new_decode;
    command := new_command;
    port := new_port;
  end;
end;

-- QUEUE CONTROL

ruleset q: Queue do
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

invariant "lane stages hold live slots"
  (decode.valid -> (slots[decode.tag].busy & slots[decode.tag].queue = decode.queue
                    & slots[decode.tag].index = decode.index))
  & (command.valid -> (slots[command.tag].busy & slots[command.tag].queue = command.queue
                       & slots[command.tag].index = command.index));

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
      & (i >= queues[q].oldest & i < queues[q].high -> status[q][i] = Issued)
      & (i >= queues[q].high -> status[q][i] = Pending)
    endforall
  endforall;

-- DEADLOCK

invariant "an idle queue has no fault"
  forall q: Queue do Idle(q) -> queues[q].fault = NoFault endforall;

liveness "every queue drains"
  forall q: Queue do
    Idle(q) & !reports[q].valid & dispatcher[q].count = 0
  endforall
  & !decode.valid & !command.valid & !port.valid
  & forall s: Slot do !slots[s].busy endforall;

liveness "every command ends"
  forall q: Queue do
    forall i: Index do
      i >= RingEnd(q) | status[q][i] = Completed | status[q][i] = Abandoned
    endforall
  endforall;

-- SCENARIOS REACHED

cover "squash meets an offering port register"
  selected.valid & port.valid & port.queue = selected.queue;

cover "fault while reissued commands are in the lane"
  exists q: Queue do
    reports[q].valid & reports[q].kind = Fault
    & ((decode.valid & decode.queue = q & decode.reissue)
       | (command.valid & command.queue = q & command.reissue)
       | (port.valid & port.queue = q & port.reissue))
  endexists;

cover "both queues wait for the select"
  queues[0].fault = Waiting & queues[1].fault = Waiting;

cover "queue disabled during a fault"
  exists q: Queue do queues[q].mode = Disabled & queues[q].fault != NoFault endexists;

cover "reissue resumes from a saved count"
  command.valid & command.reissue & command.remaining < ElementCount(command.queue, command.index)
  & command.remaining > 0;

cover "command spanning three pages completes"
  faulted[0][0] = 3 & status[0][0] = Completed;

cover "reissue with no report on a written counter row"
  decode.valid & decode.reissue & decode.queue = 0 & decode.index = 2
  & !slots[decode.tag].saved & !isundefined(store[0][0]);

cover "failed response"
  exists q: Queue do exists i: Index do status[q][i] = Abandoned endexists endexists;
