-- Pick pipeline cycle by cycle, two LUNs on one chip enable

const
  DIES: 2;
  DEPTH: 2;
  CODEWORDS: 2;
  CREDITS: 1;
  CMD_SLOTS: 2;
  RSP_SLOTS: 1;
  OPS: 3;
  URGENTS: 2;
  SUSPEND_CYCLES: 3;

type
  Die: scalarset(DIES);
  Page: 0..1;
  Codeword: 0..CODEWORDS-1;
  Kind: enum {RD, PG, ER};
  Value: enum {ERASED, WRITTEN, GARBAGE};
  Result: enum {PASS, FAIL};
  Op: record kind: Kind; page: Page; end;
  Desc: record die: Die; urgent: boolean; op: Op; end;

  CtxState: enum {C_IDLE, C_DIN, C_BUSY, C_POLL, C_SUSPENDING, C_SPOLL, C_SUSPENDED,
                  C_DOUT, C_DLAST};
  -- T_RERUN is a timer re-armed after a busy poll. It expires only once
  -- the LUN is ready, which bounds the wait.
  Timer: enum {T_RUN, T_DUE, T_RERUN};
  Ctx: record
    st: CtxState;
    op: Op;
    urgent: boolean;
    held: Op;
    timer: Timer;
    cw: Codeword;
  end;
  Queue: record count: 0..DEPTH; entry: array[0..DEPTH-1] of Op; end;
  Expect: record count: 0..DEPTH+1; entry: array[0..DEPTH] of Op; end;
  Class: 0..6;

  JobKind: enum {J_READ, J_PROG, J_DIN, J_ERASE, J_POLL, J_DOUT, J_SUSPEND};
  Job: record
    die: Die;
    kind: JobKind;
    page: Page;
    cw: Codeword;
    select: boolean;
    resume: boolean;
  end;
  StatusByte: enum {S_BUSY, S_READY, S_FAIL, S_SUSP};
  Rsp: record die: Die; data: boolean; status: StatusByte; value: Value; cw: Codeword; end;

  NandState: enum {N_IDLE, N_DIN, N_READ, N_PROG, N_ERASE, N_SUSPENDING};
  Lun: record
    st: NandState;
    op: Op;
    held: Op;
    page_data: Value;
    fail: boolean;
  end;

var
  -- core registers
  port: Desc;
  queue: array[Die] of Queue;
  slot: array[Die] of Page;
  ctx: array[Die] of Ctx;
  last: Die;
  pick: Job;
  selected: Die;
  credits: 0..CREDITS;
  decoding: 0..CREDITS;

  -- crossings
  cmd: array[0..CMD_SLOTS-1] of Job;
  cmd_count: 0..CMD_SLOTS;
  rsp: array[0..RSP_SLOTS-1] of Rsp;
  rsp_count: 0..RSP_SLOTS;

  -- NAND target
  lun: array[Die] of Lun;
  cells: array[Die] of array[Page] of Value;
  out_lun: Die;
  out_data: boolean;

  -- host and checks
  expect: array[Die] of Expect;
  urgent_page: array[Die] of Page;
  age: array[Die] of 0..SUSPEND_CYCLES;
  ops_left: 0..OPS;
  urgents_left: 0..URGENTS;
  finished: boolean;

-- Completion port checks

procedure complete(d: Die; op: Op; urgent: boolean; res: Result);
begin
  if urgent then
    if isundefined(urgent_page[d]) | urgent_page[d] != op.page | op.kind != RD then
      error "urgent completion without its urgent read";
    end;
    undefine urgent_page[d];
    undefine slot[d];
  else
    if expect[d].count = 0 | expect[d].entry[0] != op then
      error "completion out of queue order";
    end;
    for i: 0..DEPTH do
      if i < DEPTH then expect[d].entry[i] := expect[d].entry[i + 1]; else undefine expect[d].entry[i]; end;
    end;
    expect[d].count := expect[d].count - 1;
  end;

  if op.kind = RD then
    if res = FAIL then error "read completed with a failure"; end;
  elsif res = PASS then
    if (op.kind = PG & cells[d][op.page] != WRITTEN) | (op.kind = ER & cells[d][op.page] != ERASED) then
      error "pass status before the LUN finished";
    end;
  elsif cells[d][op.page] != GARBAGE then
    error "fail status for a good page";
  end;
end;

-- NAND LUN, as in the message model without reset

function busy(d: Die): boolean;
begin
  return lun[d].st = N_READ | lun[d].st = N_PROG | lun[d].st = N_ERASE | lun[d].st = N_SUSPENDING;
end;

function status_of(d: Die): StatusByte;
begin
  if busy(d) then return S_BUSY; end;
  if !isundefined(lun[d].held.kind) then return S_SUSP; end;
  if lun[d].fail then return S_FAIL; end;
  return S_READY;
end;

procedure lun_start(d: Die; st: NandState; kind: Kind; page: Page);
begin
  if lun[d].st != N_IDLE | (kind != RD & !isundefined(lun[d].held.kind)) then
    error "operation to a LUN that is not ready";
  end;
  if kind = RD & !isundefined(lun[d].held.kind) & lun[d].held.page = page then
    error "read of a page whose program or erase is suspended";
  end;
  if kind = PG then
    -- 80h may clear the page registers of the other ready LUN
    for e: Die do
      if e != d & lun[e].st = N_IDLE then
        if !isundefined(lun[e].held.kind) & lun[e].held.kind = PG then
          error "80h cleared the data of a suspended program";
        end;
        undefine lun[e].page_data;
      end;
    end;
  end;
  if kind = ER then cells[d][page] := GARBAGE; end;
  undefine lun[d].page_data;
  lun[d].st := st;
  lun[d].op.kind := kind;
  lun[d].op.page := page;
end;

procedure run_job(j: Job);
begin
  if exists e: Die do lun[e].st = N_DIN & !(e = j.die & j.kind = J_DIN) end then
    error "bus taken during a program data-in";
  end;
  if j.kind != J_POLL & j.kind != J_SUSPEND & busy(j.die) then
    error "command to a busy LUN";
  end;
  if j.kind != J_DOUT | j.select then
    undefine out_lun;
    undefine out_data;
  end;

  switch j.kind
  case J_READ: lun_start(j.die, N_READ, RD, j.page);
  case J_PROG: lun_start(j.die, N_DIN, PG, j.page);
  case J_ERASE: lun_start(j.die, N_ERASE, ER, j.page);
  case J_DIN:
    if lun[j.die].st != N_DIN then error "data-in outside a program"; end;
    lun[j.die].st := N_PROG;
    cells[j.die][lun[j.die].op.page] := GARBAGE;
  case J_SUSPEND:
    if lun[j.die].st = N_PROG | lun[j.die].st = N_ERASE then
      lun[j.die].st := N_SUSPENDING;
    elsif lun[j.die].st != N_IDLE | !isundefined(lun[j.die].held.kind) then
      error "suspend to a LUN with nothing to suspend";
    end;
  case J_POLL:
    out_lun := j.die;
    out_data := false;
    rsp[rsp_count].die := j.die;
    rsp[rsp_count].data := false;
    rsp[rsp_count].status := status_of(j.die);
    rsp_count := rsp_count + 1;
    if !busy(j.die) then lun[j.die].fail := false; end;
  case J_DOUT:
    if j.select then
      out_lun := j.die;
      out_data := true;
    end;
    if isundefined(out_lun) | out_lun != j.die | !out_data then
      error "data-out from a LUN not selected for data output";
    end;
    if isundefined(lun[j.die].page_data) then
      error "data-out from a cleared page register";
    end;
    rsp[rsp_count].die := j.die;
    rsp[rsp_count].data := true;
    rsp[rsp_count].value := lun[j.die].page_data;
    rsp[rsp_count].cw := j.cw;
    rsp_count := rsp_count + 1;
    if j.cw = CODEWORDS-1 then
      undefine lun[j.die].page_data;
      undefine out_lun;
      undefine out_data;
    end;
    if j.resume then
      if lun[j.die].st != N_IDLE | isundefined(lun[j.die].held.kind) then
        error "resume to a LUN that is not suspended";
      end;
      lun[j.die].op := lun[j.die].held;
      undefine lun[j.die].held;
      if lun[j.die].op.kind = PG then lun[j.die].st := N_PROG; else lun[j.die].st := N_ERASE; end;
      undefine out_lun;
      undefine out_data;
    end;
  end;
end;

-- Eligibility as the scheduler reads it from the context flops

function reading(d: Die): boolean;
begin
  return !isundefined(ctx[d].op.kind) & ctx[d].op.kind = RD;
end;

function holding(d: Die): boolean;
begin
  return !isundefined(ctx[d].held.kind);
end;

function in_use(d: Die): 0..DEPTH;
begin
  if !isundefined(ctx[d].op.kind) & !ctx[d].urgent then return queue[d].count + 1; end;
  if holding(d) then return queue[d].count + 1; end;
  return queue[d].count;
end;

-- Classes: 2 urgent, 3 page in progress, 4 poll due, 5 read, 6 program
-- or erase, 0 not eligible. Class 1, the reset, is in the message model.

function class_of(d: Die): Class;
begin
  if exists e: Die do e != d & ctx[e].st = C_DIN end then return 0; end;

  if !isundefined(slot[d]) then
    if ctx[d].st = C_IDLE | ctx[d].st = C_SUSPENDED then return 2; end;
    if ctx[d].st = C_BUSY & !ctx[d].urgent & ctx[d].op.kind != RD & ctx[d].op.page != slot[d] then
      return 2;
    end;
  end;

  if ctx[d].st = C_DIN | (ctx[d].st = C_DOUT & credits > 0) then return 3; end;
  if (ctx[d].st = C_BUSY | ctx[d].st = C_SUSPENDING) & ctx[d].timer = T_DUE then return 4; end;

  if ctx[d].st = C_IDLE & isundefined(slot[d]) & queue[d].count > 0 then
    if queue[d].entry[0].kind = RD then return 5; end;
    if queue[d].entry[0].kind = ER | !exists e: Die do e != d & (reading(e) | holding(e)) end then
      return 6;
    end;
  end;
  return 0;
end;

procedure go_idle(d: Die);
begin
  ctx[d].st := C_IDLE;
  undefine ctx[d].op;
  undefine ctx[d].urgent;
  undefine ctx[d].held;
  undefine ctx[d].timer;
  undefine ctx[d].cw;
end;

-- The chosen context is written in the pick cycle, and the job waits
-- in the pick register for the sequencer.

procedure choose(d: Die; class: Class);
begin
  undefine pick;
  pick.die := d;
  alias c: ctx[d] do
  switch class
  case 2:
    if c.st = C_BUSY then
      c.held := c.op;
      undefine c.op;
      undefine c.urgent;
      c.st := C_SUSPENDING;
      c.timer := T_RUN;
      pick.kind := J_SUSPEND;
    else
      c.op.kind := RD;
      c.op.page := slot[d];
      c.urgent := true;
      c.st := C_BUSY;
      c.timer := T_RUN;
      pick.kind := J_READ;
      pick.page := slot[d];
    end;
  case 3:
    if c.st = C_DIN then
      c.st := C_BUSY;
      c.timer := T_RUN;
      pick.kind := J_DIN;
    else
      credits := credits - 1;
      pick.kind := J_DOUT;
      pick.cw := c.cw;
      pick.resume := c.cw = CODEWORDS-1 & holding(d);
      if c.cw = CODEWORDS-1 then
        c.st := C_DLAST;
        undefine c.cw;
      else
        c.cw := c.cw + 1;
      end;
    end;
  case 4:
    if c.st = C_BUSY then c.st := C_POLL; else c.st := C_SPOLL; end;
    undefine c.timer;
    pick.kind := J_POLL;
  else
    c.op := queue[d].entry[0];
    c.urgent := false;
    for i: 0..DEPTH-1 do
      if i < DEPTH-1 then queue[d].entry[i] := queue[d].entry[i + 1]; else undefine queue[d].entry[i]; end;
    end;
    queue[d].count := queue[d].count - 1;
    pick.page := c.op.page;
    switch c.op.kind
    case RD: c.st := C_BUSY; c.timer := T_RUN; pick.kind := J_READ;
    case ER: c.st := C_BUSY; c.timer := T_RUN; pick.kind := J_ERASE;
    case PG: c.st := C_DIN; pick.kind := J_PROG;
    end;
  end;
  end;
  if isundefined(pick.resume) then pick.resume := false; end;
  last := d;
end;

-- Response path, one entry a cycle

procedure respond(r: Rsp);
begin
  alias c: ctx[r.die] do
  if r.data then
    if c.st != C_DOUT & c.st != C_DLAST then error "data for a die that is not reading out"; end;
    decoding := decoding + 1;
    if r.value != cells[r.die][c.op.page] then
      error "read returned data other than the page contents";
    end;
    if r.cw = CODEWORDS-1 then
      if c.st != C_DLAST then error "last codeword before its pick"; end;
      complete(r.die, c.op, c.urgent, PASS);
      if holding(r.die) then
        c.op := c.held;
        undefine c.held;
        c.urgent := false;
        c.st := C_BUSY;
        c.timer := T_RUN;
      else
        go_idle(r.die);
      end;
    end;
  elsif c.st = C_POLL then
    if r.status = S_BUSY then
      c.st := C_BUSY;
      c.timer := T_RERUN;
    elsif c.op.kind = RD then
      if (!holding(r.die) & r.status = S_READY) | (holding(r.die) & r.status = S_SUSP) then
        c.st := C_DOUT;
        c.cw := 0;
      else
        error "unexpected status after a read";
      end;
    elsif r.status = S_READY | r.status = S_FAIL then
      complete(r.die, c.op, false, (r.status = S_READY ? PASS : FAIL));
      go_idle(r.die);
    else
      error "suspend bit without a suspend";
    end;
  elsif c.st = C_SPOLL then
    if r.status = S_BUSY then
      c.st := C_SUSPENDING;
      c.timer := T_RERUN;
    elsif r.status = S_SUSP then
      c.st := C_SUSPENDED;
    else
      complete(r.die, c.held, false, (r.status = S_READY ? PASS : FAIL));
      go_idle(r.die);
    end;
  else
    error "status for a die without a poll in flight";
  end;
  end;
end;

-- One core clock edge. Every unit reads the flops as they were before the
-- edge, so a unit that runs later here sees only what no earlier unit wrote.

ruleset tie: Die do
  rule "core cycle"
    isundefined(last) | tie = last
  ==>
  var
    old_slot: array[Die] of Page;
    old_used: array[Die] of 0..DEPTH;
    pick_free: boolean;
    best: Class;
    chosen: Die;
    r: Rsp;
  begin
    old_slot := slot;
    for d: Die do old_used[d] := in_use(d); end;
    undefine chosen;

    -- suspend latency, one more cycle for each waiting urgent read
    for d: Die do
      if !isundefined(age[d]) then
        if age[d] = SUSPEND_CYCLES then error "suspend entry later than the pipeline allows"; end;
        age[d] := age[d] + 1;
      end;
    end;

    -- sequencer writes last cycle's pick
    pick_free := isundefined(pick.kind);
    if !pick_free & cmd_count < CMD_SLOTS then
      pick.select := pick.kind = J_DOUT & (isundefined(selected) | selected != pick.die);
      if pick.kind = J_DOUT & !pick.resume then selected := pick.die; else undefine selected; end;
      if pick.kind = J_SUSPEND then undefine age[pick.die]; end;
      cmd[cmd_count] := pick;
      cmd_count := cmd_count + 1;
      undefine pick;
    end;

    -- pick, with round robin between the two dies of a class
    if pick_free then
      best := 0;
      for d: Die do
        if class_of(d) != 0 & (best = 0 | class_of(d) < best) then best := class_of(d); end;
      end;
      if best != 0 then
        for d: Die do
          if class_of(d) = best & (isundefined(chosen) | (!isundefined(last) & d != last)) then chosen := d; end;
        end;
        if isundefined(last) & class_of(tie) = best then chosen := tie; end;
        choose(chosen, best);
      end;
    end;

    -- response path
    if rsp_count > 0 then
      r := rsp[0];
      for i: 0..RSP_SLOTS-1 do
        if i < RSP_SLOTS-1 then rsp[i] := rsp[i + 1]; else undefine rsp[i]; end;
      end;
      rsp_count := rsp_count - 1;
      if !isundefined(chosen) & r.die = chosen & !(r.data & r.cw != CODEWORDS-1) then
        error "pick and response write one context in the same cycle";
      end;
      respond(r);
    end;

    -- command port writes the queue or the urgent slot
    if !isundefined(port.die) then
      if port.urgent & isundefined(old_slot[port.die]) then
        slot[port.die] := port.op.page;
        undefine port;
      elsif !port.urgent & old_used[port.die] < DEPTH then
        queue[port.die].entry[queue[port.die].count] := port.op;
        queue[port.die].count := queue[port.die].count + 1;
        undefine port;
      end;
    end;

    -- an urgent read that met a busy bus is not timed
    for d: Die do
      if !isundefined(age[d]) then
        if (!isundefined(pick.kind) & pick.die != d) | cmd_count = CMD_SLOTS
         | (!isundefined(slot[d]) & !(ctx[d].st = C_BUSY | ctx[d].st = C_SUSPENDING)) then
          undefine age[d];
        end;
      end;
    end;
  end;
end;

-- PHY side, decoder, timers and array time run between core edges

rule "PHY runs a command entry"
  cmd_count > 0 & rsp_count < RSP_SLOTS
==>
  run_job(cmd[0]);
  for i: 0..CMD_SLOTS-1 do
    if i < CMD_SLOTS-1 then cmd[i] := cmd[i + 1]; else undefine cmd[i]; end;
  end;
  cmd_count := cmd_count - 1;
end;

rule "decoder returns a credit"
  decoding > 0
==>
  decoding := decoding - 1;
  credits := credits + 1;
end;

ruleset d: Die do
  rule "timer expires"
    (ctx[d].st = C_BUSY | ctx[d].st = C_SUSPENDING)
    & (ctx[d].timer = T_RUN | (ctx[d].timer = T_RERUN & !busy(d)))
  ==>
    ctx[d].timer := T_DUE;
  end;

  rule "LUN finishes a read"
    lun[d].st = N_READ
  ==>
    lun[d].page_data := cells[d][lun[d].op.page];
    lun[d].st := N_IDLE;
    undefine lun[d].op;
  end;

  rule "LUN suspends"
    lun[d].st = N_SUSPENDING
  ==>
    lun[d].held := lun[d].op;
    undefine lun[d].op;
    lun[d].st := N_IDLE;
  end;

  ruleset pass: boolean do
    rule "LUN finishes a program or erase"
      (lun[d].st = N_PROG | lun[d].st = N_ERASE | lun[d].st = N_SUSPENDING)
      & (pass | lun[d].op.kind = PG)
    ==>
      if !pass then
        cells[d][lun[d].op.page] := GARBAGE;
      elsif lun[d].op.kind = PG then
        cells[d][lun[d].op.page] := WRITTEN;
      else
        cells[d][lun[d].op.page] := ERASED;
      end;
      lun[d].fail := !pass;
      lun[d].st := N_IDLE;
      undefine lun[d].op;
    end;
  end;
end;

-- Host handshakes. The port register takes one descriptor and holds it
-- while its queue is full or its urgent slot is taken.

ruleset d: Die; k: Kind; p: Page do
  rule "host sends an operation"
    isundefined(port.die) & ops_left > 0 & expect[d].count <= DEPTH
    & ((k = RD & p = 0) | (k = PG & p = 0) | (k = ER & p = 1))
  ==>
    ops_left := ops_left - 1;
    port.die := d;
    port.urgent := false;
    port.op.kind := k;
    port.op.page := p;
    expect[d].entry[expect[d].count] := port.op;
    expect[d].count := expect[d].count + 1;
  end;
end;

ruleset d: Die; p: Page do
  rule "host sends an urgent read"
    isundefined(port.die) & urgents_left > 0 & isundefined(urgent_page[d])
  ==>
    urgents_left := urgents_left - 1;
    port.die := d;
    port.urgent := true;
    port.op.kind := RD;
    port.op.page := p;
    urgent_page[d] := p;
    -- time the suspend when the bus is idle and the die can be suspended
    if isundefined(pick.kind) & cmd_count = 0 & ctx[d].st = C_BUSY & !ctx[d].urgent
     & ctx[d].op.kind != RD & ctx[d].op.page != p then
      age[d] := 0;
    end;
  end;
end;

rule "all work done"
  forall d: Die do
    expect[d].count = 0 & isundefined(urgent_page[d]) & ctx[d].st = C_IDLE & !busy(d)
  end
  & isundefined(port.die) & isundefined(pick.kind) & cmd_count = 0 & rsp_count = 0 & credits = CREDITS
  & ops_left = 0 & urgents_left = 0
==>
  finished := !finished;
end;

startstate
begin
  undefine port;
  undefine queue;
  undefine slot;
  undefine ctx;
  undefine last;
  undefine pick;
  undefine selected;
  undefine cmd;
  undefine rsp;
  undefine lun;
  undefine out_lun;
  undefine out_data;
  undefine expect;
  undefine urgent_page;
  undefine age;
  for d: Die do
    go_idle(d);
    queue[d].count := 0;
    expect[d].count := 0;
    lun[d].st := N_IDLE;
    lun[d].fail := false;
    for p: Page do cells[d][p] := ERASED; end;
  end;
  credits := CREDITS;
  decoding := 0;
  cmd_count := 0;
  rsp_count := 0;
  ops_left := OPS;
  urgents_left := URGENTS;
  finished := false;
end;
