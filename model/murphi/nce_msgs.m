-- Scheduler, sequencer and NAND LUN messages, two LUNs on one chip enable

const
  DIES: 2;
  DEPTH: 2;
  CODEWORDS: 2;
  CREDITS: 1;
  CMD_SLOTS: 2;
  RSP_SLOTS: 1;
  OPS: 4;
  URGENTS: 1;
  RESETS: 1;

type
  Die: scalarset(DIES);
  Page: 0..1;
  Codeword: 0..CODEWORDS-1;
  Kind: enum {RD, PG, ER};
  Value: enum {ERASED, WRITTEN, GARBAGE};
  Result: enum {PASS, FAIL, ABORTED};
  Op: record kind: Kind; page: Page; end;

  CtxState: enum {C_IDLE, C_RESET_WAIT, C_RESETTING, C_RPOLL, C_DIN, C_BUSY, C_POLL,
                  C_SUSPENDING, C_SPOLL, C_SUSPENDED, C_DOUT, C_DLAST};
  -- T_RERUN is a timer re-armed after a busy poll. It expires only once
  -- the LUN is ready, which bounds the wait and keeps the graph acyclic.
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

  JobKind: enum {J_RESET, J_READ, J_PROG, J_DIN, J_ERASE, J_POLL, J_DOUT, J_SUSPEND};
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

  Bus: enum {B_RESET, B_READ, B_SETUP, B_DATA, B_CONFIRM, B_ERASE, B_STATUS, B_SELECT,
             B_DOUT, B_SUSPEND, B_RESUME};
  NandState: enum {N_IDLE, N_RESET, N_DIN, N_READ, N_PROG, N_ERASE, N_SUSPENDING};
  Lun: record
    st: NandState;
    op: Op;
    held: Op;
    page_data: Value;
    fail: boolean;
  end;

var
  -- engine
  ctx: array[Die] of Ctx;
  queue: array[Die] of Queue;
  slot: array[Die] of Page;
  cmd: array[0..CMD_SLOTS-1] of Job;
  cmd_count: 0..CMD_SLOTS;
  rsp: array[0..RSP_SLOTS-1] of Rsp;
  rsp_count: 0..RSP_SLOTS;
  selected: Die;
  credits: 0..CREDITS;
  decoding: 0..CREDITS;
  phy_reset: boolean;

  -- NAND target
  lun: array[Die] of Lun;
  cells: array[Die] of array[Page] of Value;
  out_lun: Die;
  out_data: boolean;
  ffh_owed: boolean;

  -- host
  expect: array[Die] of Queue;
  urgent_page: array[Die] of Page;
  ops_left: 0..OPS;
  urgents_left: 0..URGENTS;
  resets_left: 0..RESETS;
  finished: boolean;

-- Host checks

procedure complete(d: Die; op: Op; urgent: boolean; res: Result);
begin
  if urgent then
    if isundefined(urgent_page[d]) | urgent_page[d] != op.page | op.kind != RD then
      error "urgent completion without its urgent read";
    end;
    undefine urgent_page[d];
    undefine slot[d];
  else
    if expect[d].count = 0 then
      error "completion without an outstanding operation";
    end;
    if expect[d].entry[0] != op then
      error "completion out of queue order";
    end;
    for i: 0..DEPTH-1 do
      if i < DEPTH-1 then expect[d].entry[i] := expect[d].entry[i + 1]; else undefine expect[d].entry[i]; end;
    end;
    expect[d].count := expect[d].count - 1;
  end;

  if op.kind = RD then
    if res = FAIL then error "read completed with a failure"; end;
  elsif res = PASS then
    if (op.kind = PG & cells[d][op.page] != WRITTEN) | (op.kind = ER & cells[d][op.page] != ERASED) then
      error "pass status before the LUN finished";
    end;
  elsif res = FAIL & cells[d][op.page] != GARBAGE then
    error "fail status for a good page";
  end;
end;

-- NAND LUN

function busy(d: Die): boolean;
begin
  return lun[d].st = N_RESET | lun[d].st = N_READ | lun[d].st = N_PROG
       | lun[d].st = N_ERASE | lun[d].st = N_SUSPENDING;
end;

function status_of(d: Die): StatusByte;
begin
  if busy(d) then return S_BUSY; end;
  if !isundefined(lun[d].held.kind) then return S_SUSP; end;
  if lun[d].fail then return S_FAIL; end;
  return S_READY;
end;

procedure abort_lun(e: Die);
begin
  if lun[e].st = N_PROG | lun[e].st = N_ERASE | lun[e].st = N_SUSPENDING then
    cells[e][lun[e].op.page] := GARBAGE;
  end;
  lun[e].st := N_RESET;
  undefine lun[e].op;
  undefine lun[e].held;
  undefine lun[e].page_data;
  lun[e].fail := false;
end;

procedure bus(d: Die; b: Bus; page: Page);
begin
  if ffh_owed & b != B_RESET then
    error "command before the reset owed after an engine or PHY reset";
  end;
  if b != B_RESET & exists e: Die do lun[e].st = N_DIN & !(e = d & (b = B_DATA | b = B_CONFIRM)) end then
    error "bus taken during a program data-in";
  end;
  if b != B_STATUS & b != B_RESET & b != B_SUSPEND & busy(d) then
    error "command to a busy LUN";
  end;

  if b = B_STATUS then
    out_lun := d;
    out_data := false;
  elsif b = B_SELECT then
    out_lun := d;
    out_data := true;
  elsif b != B_DOUT & b != B_DATA then
    undefine out_lun;
    undefine out_data;
  end;

  switch b
  case B_RESET:
    for e: Die do abort_lun(e); end;
    ffh_owed := false;
  case B_READ:
    if lun[d].st != N_IDLE then error "read to a LUN that is not ready"; end;
    if !isundefined(lun[d].held.kind) & lun[d].held.page = page then
      error "read of a page whose program or erase is suspended";
    end;
    lun[d].st := N_READ;
    lun[d].op.kind := RD;
    lun[d].op.page := page;
    undefine lun[d].page_data;
  case B_SETUP:
    if lun[d].st != N_IDLE | !isundefined(lun[d].held.kind) then
      error "program to a LUN that is not idle";
    end;
    -- 80h may clear the page registers of the other ready LUN
    for e: Die do
      if e != d & lun[e].st = N_IDLE then
        if !isundefined(lun[e].held.kind) & lun[e].held.kind = PG then
          error "80h cleared the data of a suspended program";
        end;
        undefine lun[e].page_data;
      end;
    end;
    undefine lun[d].page_data;
    lun[d].st := N_DIN;
    lun[d].op.kind := PG;
    lun[d].op.page := page;
  case B_DATA:
    if lun[d].st != N_DIN then error "data-in outside a program"; end;
  case B_CONFIRM:
    if lun[d].st != N_DIN then error "10h outside a program"; end;
    lun[d].st := N_PROG;
    cells[d][lun[d].op.page] := GARBAGE;
  case B_ERASE:
    if lun[d].st != N_IDLE | !isundefined(lun[d].held.kind) then
      error "erase to a LUN that is not idle";
    end;
    lun[d].st := N_ERASE;
    lun[d].op.kind := ER;
    lun[d].op.page := page;
    cells[d][page] := GARBAGE;
  case B_STATUS, B_SELECT:
  case B_DOUT:
    if isundefined(out_lun) | out_lun != d | !out_data then
      error "data-out from a LUN not selected for data output";
    end;
    if isundefined(lun[d].page_data) then
      error "data-out from a cleared page register";
    end;
  case B_SUSPEND:
    if lun[d].st = N_PROG | lun[d].st = N_ERASE then
      lun[d].st := N_SUSPENDING;
    elsif lun[d].st != N_IDLE | !isundefined(lun[d].held.kind) then
      error "suspend to a LUN with nothing to suspend";
    end;
  case B_RESUME:
    if lun[d].st != N_IDLE | isundefined(lun[d].held.kind) then
      error "resume to a LUN that is not suspended";
    end;
    lun[d].op := lun[d].held;
    undefine lun[d].held;
    if lun[d].op.kind = PG then lun[d].st := N_PROG; else lun[d].st := N_ERASE; end;
  end;
end;

-- Scheduler

function reading(d: Die): boolean;
begin
  return !isundefined(ctx[d].op.kind) & ctx[d].op.kind = RD;
end;

function holding(d: Die): boolean;
begin
  return !isundefined(ctx[d].held.kind);
end;

-- Classes: 1 reset, 2 urgent, 3 page in progress, 4 poll due, 5 read,
-- 6 program or erase, 0 not eligible

function class_of(d: Die): 0..6;
begin
  if exists e: Die do e != d & ctx[e].st = C_DIN end then return 0; end;
  if ctx[d].st = C_RESET_WAIT then return 1; end;

  if !isundefined(slot[d]) then
    if ctx[d].st = C_IDLE | ctx[d].st = C_SUSPENDED then return 2; end;
    if ctx[d].st = C_BUSY & !ctx[d].urgent & ctx[d].op.kind != RD & ctx[d].op.page != slot[d] then
      return 2;
    end;
  end;

  if ctx[d].st = C_DIN | (ctx[d].st = C_DOUT & credits > 0) then return 3; end;
  if (ctx[d].st = C_BUSY | ctx[d].st = C_SUSPENDING | ctx[d].st = C_RESETTING) & ctx[d].timer = T_DUE then
    return 4;
  end;

  if ctx[d].st = C_IDLE & isundefined(slot[d]) & queue[d].count > 0 then
    if queue[d].entry[0].kind = RD then return 5; end;
    -- 80h may clear the other LUN's page registers, so a program waits
    -- while that LUN has a read or a suspended operation in hand
    if queue[d].entry[0].kind = ER | !exists e: Die do e != d & (reading(e) | holding(e)) end then
      return 6;
    end;
  end;
  return 0;
end;

function best_class(): 0..6;
var best: 0..6;
begin
  best := 0;
  for e: Die do
    if class_of(e) != 0 & (best = 0 | class_of(e) < best) then best := class_of(e); end;
  end;
  return best;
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

-- Sequencer, command side. A DOUT entry selects its LUN with 06h-E0h
-- unless that LUN's data output is still selected from its last codeword.

procedure sequence(var j: Job);
begin
  j.select := j.kind = J_DOUT & (isundefined(selected) | selected != j.die);
  if isundefined(j.resume) then j.resume := false; end;
  if j.kind = J_DOUT & !j.resume then
    selected := j.die;
  else
    undefine selected;
  end;
  cmd[cmd_count] := j;
  cmd_count := cmd_count + 1;
end;

procedure do_pick(d: Die; class: 0..6);
var j: Job;
begin
  undefine j;
  j.die := d;
  alias c: ctx[d] do
  switch class
  case 1:
    for e: Die do
      if ctx[e].st = C_RESET_WAIT then
        ctx[e].st := C_RESETTING;
        ctx[e].timer := T_RUN;
      end;
    end;
    j.kind := J_RESET;
  case 2:
    if c.st = C_BUSY then
      c.held := c.op;
      undefine c.op;
      undefine c.urgent;
      c.st := C_SUSPENDING;
      c.timer := T_RUN;
      j.kind := J_SUSPEND;
    else
      c.op.kind := RD;
      c.op.page := slot[d];
      c.urgent := true;
      c.st := C_BUSY;
      c.timer := T_RUN;
      j.kind := J_READ;
      j.page := slot[d];
    end;
  case 3:
    if c.st = C_DIN then
      c.st := C_BUSY;
      c.timer := T_RUN;
      j.kind := J_DIN;
    else
      credits := credits - 1;
      j.kind := J_DOUT;
      j.cw := c.cw;
      j.resume := c.cw = CODEWORDS-1 & holding(d);
      if c.cw = CODEWORDS-1 then
        c.st := C_DLAST;
        undefine c.cw;
      else
        c.cw := c.cw + 1;
      end;
    end;
  case 4:
    switch c.st
    case C_BUSY: c.st := C_POLL;
    case C_SUSPENDING: c.st := C_SPOLL;
    else c.st := C_RPOLL;
    end;
    undefine c.timer;
    j.kind := J_POLL;
  else
    c.op := queue[d].entry[0];
    c.urgent := false;
    for i: 0..DEPTH-1 do
      if i < DEPTH-1 then queue[d].entry[i] := queue[d].entry[i + 1]; else undefine queue[d].entry[i]; end;
    end;
    queue[d].count := queue[d].count - 1;
    j.page := c.op.page;
    switch c.op.kind
    case RD: c.st := C_BUSY; c.timer := T_RUN; j.kind := J_READ;
    case ER: c.st := C_BUSY; c.timer := T_RUN; j.kind := J_ERASE;
    case PG: c.st := C_DIN; j.kind := J_PROG;
    end;
  end;
  end;
  sequence(j);
end;

ruleset d: Die do
  rule "pick"
    !phy_reset & cmd_count < CMD_SLOTS & class_of(d) != 0 & class_of(d) = best_class()
  ==>
    do_pick(d, class_of(d));
  end;
end;

-- PHY and bus

rule "PHY runs a command entry"
  !phy_reset & cmd_count > 0 & rsp_count < RSP_SLOTS
==>
begin
  alias j: cmd[0] do
  switch j.kind
  case J_RESET: bus(j.die, B_RESET, 0);
  case J_READ: bus(j.die, B_READ, j.page);
  case J_PROG: bus(j.die, B_SETUP, j.page);
  case J_DIN: bus(j.die, B_DATA, 0); bus(j.die, B_CONFIRM, 0);
  case J_ERASE: bus(j.die, B_ERASE, j.page);
  case J_SUSPEND: bus(j.die, B_SUSPEND, 0);
  case J_POLL:
    bus(j.die, B_STATUS, 0);
    rsp[rsp_count].die := j.die;
    rsp[rsp_count].data := false;
    rsp[rsp_count].status := status_of(j.die);
    rsp_count := rsp_count + 1;
    -- forget the FAIL bit once it has been read
    if !busy(j.die) then lun[j.die].fail := false; end;
  case J_DOUT:
    if j.select then bus(j.die, B_SELECT, 0); end;
    bus(j.die, B_DOUT, 0);
    rsp[rsp_count].die := j.die;
    rsp[rsp_count].data := true;
    rsp[rsp_count].value := lun[j.die].page_data;
    rsp[rsp_count].cw := j.cw;
    rsp_count := rsp_count + 1;
    -- forget the page register after its last codeword
    if j.cw = CODEWORDS-1 then
      undefine lun[j.die].page_data;
      undefine out_lun;
      undefine out_data;
    end;
    if j.resume then bus(j.die, B_RESUME, 0); end;
  end;
  end;
  for i: 0..CMD_SLOTS-1 do
    if i < CMD_SLOTS-1 then cmd[i] := cmd[i + 1]; else undefine cmd[i]; end;
  end;
  cmd_count := cmd_count - 1;
end;

-- Sequencer, response side

rule "sequencer takes a response"
  !phy_reset & rsp_count > 0
==>
var r: Rsp;
begin
  r := rsp[0];
  for i: 0..RSP_SLOTS-1 do
    if i < RSP_SLOTS-1 then rsp[i] := rsp[i + 1]; else undefine rsp[i]; end;
  end;
  rsp_count := rsp_count - 1;

  alias c: ctx[r.die] do
  if r.data then
    if c.st != C_DOUT & c.st != C_DLAST then error "data for a die that is not reading out"; end;
    decoding := decoding + 1;
    -- nothing may change the page between its sensing and its last codeword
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
  else
    switch c.st
    case C_RPOLL:
      if r.status = S_BUSY then
        c.st := C_RESETTING;
        c.timer := T_RERUN;
      elsif r.status = S_READY then
        go_idle(r.die);
      else
        error "unexpected status after reset";
      end;
    case C_POLL:
      if r.status = S_BUSY then
        c.st := C_BUSY;
        c.timer := T_RERUN;
      elsif c.op.kind = RD then
        -- the suspend bit stays set while the urgent read runs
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
    case C_SPOLL:
      if r.status = S_BUSY then
        c.st := C_SUSPENDING;
        c.timer := T_RERUN;
      elsif r.status = S_SUSP then
        c.st := C_SUSPENDED;
      else
        -- the operation ended before the suspend took effect
        complete(r.die, c.held, false, (r.status = S_READY ? PASS : FAIL));
        go_idle(r.die);
      end;
    else
      error "status for a die without a poll in flight";
    end;
  end;
  end;
end;

rule "decoder returns a credit"
  decoding > 0
==>
  decoding := decoding - 1;
  credits := credits + 1;
end;

-- Timers and LUN array time

ruleset d: Die do
  rule "timer expires"
    (ctx[d].st = C_BUSY | ctx[d].st = C_SUSPENDING | ctx[d].st = C_RESETTING)
    & (ctx[d].timer = T_RUN | (ctx[d].timer = T_RERUN & !busy(d)))
  ==>
    ctx[d].timer := T_DUE;
  end;

  rule "LUN finishes a read or reset"
    lun[d].st = N_READ | lun[d].st = N_RESET
  ==>
    if lun[d].st = N_READ then
      lun[d].page_data := cells[d][lun[d].op.page];
    end;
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

-- Host. Programs go to page 0 and erases to the block of page 1, so an
-- urgent read of either page meets both a hit and a miss.

ruleset d: Die; k: Kind; p: Page do
  rule "host queues an operation"
    !phy_reset & ops_left > 0 & expect[d].count < DEPTH
    & (k = RD | (k = PG & p = 0) | (k = ER & p = 1))
  ==>
    ops_left := ops_left - 1;
    queue[d].entry[queue[d].count].kind := k;
    queue[d].entry[queue[d].count].page := p;
    queue[d].count := queue[d].count + 1;
    expect[d].entry[expect[d].count].kind := k;
    expect[d].entry[expect[d].count].page := p;
    expect[d].count := expect[d].count + 1;
  end;
end;

ruleset d: Die; p: Page do
  rule "host sends an urgent read"
    !phy_reset & urgents_left > 0 & isundefined(slot[d])
  ==>
    urgents_left := urgents_left - 1;
    slot[d] := p;
    urgent_page[d] := p;
  end;
end;

-- Every path ends here. The toggle keeps this state from reading as a
-- deadlock, while any other state that cannot move is one.
rule "all work done"
  forall d: Die do
    expect[d].count = 0 & isundefined(urgent_page[d]) & ctx[d].st = C_IDLE & !busy(d)
  end
  & cmd_count = 0 & rsp_count = 0 & credits = CREDITS & !phy_reset
  & ops_left = 0 & urgents_left = 0 & resets_left = 0
==>
  finished := !finished;
end;

-- Resets of one domain

procedure flush_channels();
begin
  undefine cmd;
  cmd_count := 0;
  undefine rsp;
  rsp_count := 0;
  undefine selected;
  ffh_owed := true;
end;

rule "PHY reset asserted"
  resets_left > 0 & !phy_reset
==>
  resets_left := resets_left - 1;
  phy_reset := true;
  for d: Die do
    if !isundefined(ctx[d].op.kind) then
      complete(d, ctx[d].op, ctx[d].urgent, ABORTED);
    end;
    if holding(d) then
      complete(d, ctx[d].held, false, ABORTED);
    end;
    go_idle(d);
    ctx[d].st := C_RESET_WAIT;
  end;
  flush_channels();
  credits := CREDITS - decoding;
end;

rule "PHY reset released"
  phy_reset
==>
  phy_reset := false;
end;

rule "core reset"
  resets_left > 0 & !phy_reset
==>
  resets_left := resets_left - 1;
  for d: Die do
    undefine expect[d];
    expect[d].count := 0;
    undefine urgent_page[d];
    undefine slot[d];
    undefine queue[d];
    queue[d].count := 0;
    go_idle(d);
    ctx[d].st := C_RESET_WAIT;
  end;
  flush_channels();
  -- the ECC codec shares the core reset
  credits := CREDITS;
  decoding := 0;
end;

startstate
begin
  undefine ctx;
  undefine queue;
  undefine slot;
  undefine cmd;
  undefine rsp;
  undefine selected;
  undefine lun;
  undefine out_lun;
  undefine out_data;
  undefine expect;
  undefine urgent_page;
  for d: Die do
    go_idle(d);
    queue[d].count := 0;
    expect[d].count := 0;
    lun[d].st := N_IDLE;
    lun[d].fail := false;
    for p: Page do
      cells[d][p] := ERASED;
    end;
  end;
  cmd_count := 0;
  rsp_count := 0;
  credits := CREDITS;
  decoding := 0;
  phy_reset := false;
  ffh_owed := false;
  ops_left := OPS;
  urgents_left := URGENTS;
  resets_left := RESETS;
  finished := false;
end;
