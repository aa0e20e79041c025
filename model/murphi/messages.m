const
  DIE_COUNT: 2;
  BUFFER_COUNT: 2;
  QUEUE_DEPTH: 2;
  RUN_LENGTH: 2;
  CPL_CREDITS: 1;
  CPL_SLOTS: 2;
  WRITE_SLOTS: 2;
  STUCK_EVENTS: 1;

  -- false leaves the rule out and gives its counterexample
  HOLD_BEHIND_READS: true;
  FEATURES_AFTER_RESET: true;

type
  die_t: 0..DIE_COUNT-1;
  buffer_t: 0..BUFFER_COUNT-1;
  seq_t: 0..RUN_LENGTH-1;
  run_t: 0..RUN_LENGTH;
  depth_t: 0..QUEUE_DEPTH;
  data_t: 0..4;
  op_t: enum { READ, PROGRAM };
  status_t: enum { OK, TIMEOUT, DIE_FAILED };

  descriptor_t: record
    op: op_t;
    seq: seq_t;
    data: data_t;
  end;

  nand_state_t: enum { NAND_READY, NAND_BUSY, NAND_LOADED };
  nand_busy_t: enum { IN_RESET, IN_SET_FEATURES, IN_ARRAY_READ, IN_PROGRAM };
  nand_t: record
    state: nand_state_t;
    busy: nand_busy_t;
    stuck: boolean;
    ddr: boolean;
    page: data_t;
    page_register: data_t;
    owner: seq_t;
  end;

  command_t: enum { CMD_RESET, CMD_SET_FEATURES, CMD_ARRAY_READ, CMD_PROGRAM };

  phase_t: enum {
    BRING_RESET, BRING_RESET_WAIT, BRING_FEATURES, BRING_FEATURES_WAIT,
    IDLE, OWES_DATA_OUT, FETCH, WAIT_READY, RESET_WAIT, REINIT, REINIT_WAIT, FAILED
  };
  control_t: record
    queue: array [0..QUEUE_DEPTH-1] of descriptor_t;
    count: depth_t;
    phase: phase_t;
    current: descriptor_t;
    buffer: buffer_t;
    request_due: boolean;
  end;

  buffer_state_t: enum { FREE, DRAINING, FETCHING, FILLED };
  page_buffer_t: record
    state: buffer_state_t;
    die: die_t;
    seq: seq_t;
    data: data_t;
  end;

  completion_t: record
    die: die_t;
    seq: seq_t;
    status: status_t;
  end;

  write_t: record
    die: die_t;
    seq: seq_t;
    data: data_t;
  end;

  held_t: record
    die: die_t;
    seq: seq_t;
    status: status_t;
    buffer: buffer_t;
    ahead: 0..WRITE_SLOTS;
  end;

  expected_t: record
    op: op_t;
    data: data_t;
    written: boolean;
  end;

var
  -- firmware and top
  issued: array [die_t] of run_t;
  completed: array [die_t] of run_t;
  credits: array [die_t] of depth_t;
  credits_returning: array [die_t] of depth_t;
  expected: array [die_t] of array [seq_t] of expected_t;
  shadow_page: array [die_t] of data_t;
  shadow_buffer: array [die_t] of data_t;
  unknown: array [die_t] of boolean;
  dram: array [die_t] of data_t;
  writes: array [0..WRITE_SLOTS-1] of write_t;
  write_count: 0..WRITE_SLOTS;
  held_cpl: array [0..CPL_CREDITS-1] of held_t;
  held_cpl_count: 0..CPL_CREDITS;
  fetches: array [0..BUFFER_COUNT-1] of held_t;
  fetch_count: 0..BUFFER_COUNT;

  -- channel
  running: boolean;
  phy_ddr: boolean;
  control: array [die_t] of control_t;
  fifo: array [0..DIE_COUNT-1] of die_t;
  fifo_count: 0..DIE_COUNT;
  buffers: array [buffer_t] of page_buffer_t;
  drain_order: array [0..BUFFER_COUNT-1] of buffer_t;
  drain_count: 0..BUFFER_COUNT;
  channel_cpl: array [0..CPL_SLOTS-1] of completion_t;
  channel_cpl_count: 0..CPL_SLOTS;
  cpl_credits: 0..CPL_CREDITS;

  -- dies
  nand: array [die_t] of nand_t;
  stuck_left: 0..STUCK_EVENTS;

-- channel procedures

function free_buffers(): 0..BUFFER_COUNT;
var n: 0..BUFFER_COUNT;
begin
  n := 0;
  for b: buffer_t do
    if buffers[b].state = FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function lowest_free(): buffer_t;
var found: buffer_t;
begin
  for b: buffer_t do
    if isundefined(found) & buffers[b].state = FREE then found := b; endif;
  endfor;
  assert !isundefined(found) "no free buffer";
  return found;
end;

function die_draining(d: die_t): boolean;
begin
  return exists b: buffer_t do buffers[b].state = DRAINING & buffers[b].die = d endexists;
end;

function may_complete(d: die_t): boolean;
begin
  return channel_cpl_count < CPL_SLOTS & (!HOLD_BEHIND_READS | !die_draining(d));
end;

procedure post_completion(d: die_t; seq: seq_t; status: status_t);
begin
  assert channel_cpl_count < CPL_SLOTS "channel completion queue overflow";
  channel_cpl[channel_cpl_count].die := d;
  channel_cpl[channel_cpl_count].seq := seq;
  channel_cpl[channel_cpl_count].status := status;
  channel_cpl_count := channel_cpl_count + 1;
end;

procedure pop_queue(d: die_t);
begin
  for i := 0 to QUEUE_DEPTH-2 do
    if i + 1 < control[d].count then control[d].queue[i] := control[d].queue[i+1]; endif;
  endfor;
  undefine control[d].queue[control[d].count-1];
  control[d].count := control[d].count - 1;
  credits_returning[d] := credits_returning[d] + 1;
end;

procedure remove_from_fifo(d: die_t);
var j: 0..DIE_COUNT;
begin
  j := 0;
  for i := 0 to DIE_COUNT-1 do
    if i < fifo_count & fifo[i] != d then
      fifo[j] := fifo[i];
      j := j + 1;
    endif;
  endfor;
  for i := 0 to DIE_COUNT-1 do
    if i >= j then undefine fifo[i]; endif;
  endfor;
  fifo_count := j;
end;

-- die side of the bus

procedure nand_command(d: die_t; command: command_t; ddr: boolean; seq: seq_t; data: data_t);
begin
  if command != CMD_RESET then
    if ddr != nand[d].ddr then error "command in the wrong interface mode"; endif;
    if nand[d].state = NAND_BUSY then error "command to a busy die"; endif;
    if nand[d].state = NAND_LOADED then error "page register overwritten before its data-out"; endif;
  endif;

  switch command
    case CMD_RESET:
      nand[d].busy := IN_RESET;
      undefine nand[d].page_register;
      undefine nand[d].owner;
    case CMD_SET_FEATURES:
      nand[d].busy := IN_SET_FEATURES;
    case CMD_ARRAY_READ:
      nand[d].busy := IN_ARRAY_READ;
      nand[d].owner := seq;
    case CMD_PROGRAM:
      nand[d].busy := IN_PROGRAM;
      nand[d].page_register := data;
  endswitch;
  nand[d].state := NAND_BUSY;
end;

function nand_data_out(d: die_t; ddr: boolean; seq: seq_t): data_t;
var data: data_t;
begin
  if ddr != nand[d].ddr then error "data-out in the wrong interface mode"; endif;
  if nand[d].state != NAND_LOADED then error "data-out from a die with no page loaded"; endif;
  if nand[d].owner != seq then error "page register read by another read's data-out"; endif;
  data := nand[d].page_register;
  nand[d].state := NAND_READY;
  undefine nand[d].page_register;
  undefine nand[d].owner;
  return data;
end;

-- top side of the partition ports

-- rd_*, cpl_* and wr_req_* cross nfc_slice in the same number of stages, so the
-- top takes them in the order the channel sent them
procedure top_takes_page(d: die_t; seq: seq_t; data: data_t);
begin
  if write_count = WRITE_SLOTS then error "page data without a credit"; endif;
  writes[write_count].die := d;
  writes[write_count].seq := seq;
  writes[write_count].data := data;
  write_count := write_count + 1;
end;

procedure top_takes_completion(d: die_t; seq: seq_t; status: status_t);
begin
  if held_cpl_count = CPL_CREDITS then error "completion without a credit"; endif;
  held_cpl[held_cpl_count].die := d;
  held_cpl[held_cpl_count].seq := seq;
  held_cpl[held_cpl_count].status := status;
  held_cpl[held_cpl_count].ahead := write_count;
  held_cpl_count := held_cpl_count + 1;
end;

procedure top_takes_request(d: die_t; seq: seq_t; b: buffer_t);
begin
  if fetch_count = BUFFER_COUNT then error "page request without a buffer"; endif;
  fetches[fetch_count].die := d;
  fetches[fetch_count].seq := seq;
  fetches[fetch_count].buffer := b;
  fetches[fetch_count].ahead := write_count;
  fetch_count := fetch_count + 1;
end;

-- firmware and top

ruleset d: die_t; op: op_t do
  rule "descriptor"
    credits[d] > 0 & issued[d] < RUN_LENGTH
  ==>
  var seq: seq_t;
  begin
    seq := issued[d];
    expected[d][seq].op := op;
    expected[d][seq].written := false;
    if unknown[d] then
      expected[d][seq].data := 0;
    elsif op = READ then
      expected[d][seq].data := shadow_page[d];
      shadow_buffer[d] := shadow_page[d];
    else
      expected[d][seq].data := shadow_buffer[d];
      shadow_page[d] := shadow_buffer[d];
    endif;
    issued[d] := issued[d] + 1;
    credits[d] := credits[d] - 1;

    if !running then error "descriptor during bring-up"; endif;
    if control[d].count = QUEUE_DEPTH then error "descriptor for a full die queue"; endif;
    control[d].queue[control[d].count].op := op;
    control[d].queue[control[d].count].seq := seq;
    control[d].queue[control[d].count].data := expected[d][seq].data;
    control[d].count := control[d].count + 1;
  end;
endruleset;

ruleset d: die_t do
  rule "command credit"
    credits_returning[d] > 0
  ==>
  begin
    if credits[d] = QUEUE_DEPTH then error "credit beyond the queue depth"; endif;
    credits[d] := credits[d] + 1;
    credits_returning[d] := credits_returning[d] - 1;
  end;

  rule "firmware fills the buffer"
    issued[d] = completed[d] & !unknown[d] & shadow_buffer[d] != d + 3
  ==>
  begin
    dram[d] := d + 3;
    shadow_buffer[d] := d + 3;
  end;
endruleset;

rule "write response"
  write_count > 0
==>
var w: write_t;
begin
  w := writes[0];
  for i := 0 to WRITE_SLOTS-2 do
    if i + 1 < write_count then writes[i] := writes[i+1]; endif;
  endfor;
  undefine writes[write_count-1];
  write_count := write_count - 1;

  dram[w.die] := w.data;
  if w.data != expected[w.die][w.seq].data then
    error "page written to DRAM is not the page read";
  endif;
  expected[w.die][w.seq].written := true;

  for i := 0 to CPL_CREDITS-1 do
    if i < held_cpl_count & held_cpl[i].ahead > 0 then
      held_cpl[i].ahead := held_cpl[i].ahead - 1;
    endif;
  endfor;
  for i := 0 to BUFFER_COUNT-1 do
    if i < fetch_count & fetches[i].ahead > 0 then
      fetches[i].ahead := fetches[i].ahead - 1;
    endif;
  endfor;
end;

rule "completion to firmware"
  held_cpl_count > 0 & held_cpl[0].ahead = 0
==>
var c: held_t;
begin
  c := held_cpl[0];
  for i := 1 to CPL_CREDITS do
    if i < held_cpl_count then held_cpl[i-1] := held_cpl[i]; endif;
  endfor;
  undefine held_cpl[held_cpl_count-1];
  held_cpl_count := held_cpl_count - 1;

  if c.seq != completed[c.die] then error "completions of one die out of order"; endif;
  if c.status = OK & expected[c.die][c.seq].op = READ & !expected[c.die][c.seq].written then
    error "read completed before its page reached DRAM";
  endif;
  undefine expected[c.die][c.seq];
  completed[c.die] := completed[c.die] + 1;
  cpl_credits := cpl_credits + 1;
end;

rule "program fetch"
  fetch_count > 0 & fetches[0].ahead = 0
==>
var f: held_t;
begin
  f := fetches[0];
  for i := 0 to BUFFER_COUNT-2 do
    if i + 1 < fetch_count then fetches[i] := fetches[i+1]; endif;
  endfor;
  undefine fetches[fetch_count-1];
  fetch_count := fetch_count - 1;

  if buffers[f.buffer].state != FETCHING | buffers[f.buffer].die != f.die then
    error "program data for a buffer that is not fetching";
  endif;
  if dram[f.die] != expected[f.die][f.seq].data then
    error "program fetched the buffer before the earlier read wrote it";
  endif;
  buffers[f.buffer].state := FILLED;
  buffers[f.buffer].data := dram[f.die];
end;

rule "next run"
  forall d: die_t do issued[d] = RUN_LENGTH & completed[d] = RUN_LENGTH endforall
==>
begin
  for d: die_t do
    issued[d] := 0;
    completed[d] := 0;
  endfor;
end;

-- channel bring-up

ruleset d: die_t do
  rule "bring-up reset"
    control[d].phase = BRING_RESET
    & forall e: die_t do e >= d | control[e].phase != BRING_RESET endforall
  ==>
  begin
    nand_command(d, CMD_RESET, false, 0, 0);
    control[d].phase := BRING_RESET_WAIT;
  end;

  rule "bring-up reset done"
    control[d].phase = BRING_RESET_WAIT & nand[d].state != NAND_BUSY
  ==>
  begin
    control[d].phase := BRING_FEATURES;
  end;

  rule "bring-up set features"
    control[d].phase = BRING_FEATURES
    & forall e: die_t do
        control[e].phase != BRING_RESET & control[e].phase != BRING_RESET_WAIT
        & (e >= d | control[e].phase != BRING_FEATURES)
      endforall
  ==>
  begin
    nand_command(d, CMD_SET_FEATURES, false, 0, 0);
    control[d].phase := BRING_FEATURES_WAIT;
  end;

  rule "bring-up set features done"
    control[d].phase = BRING_FEATURES_WAIT & nand[d].state != NAND_BUSY
  ==>
  begin
    control[d].phase := IDLE;
  end;

  rule "bring-up timeout"
    (control[d].phase = BRING_RESET_WAIT | control[d].phase = BRING_FEATURES_WAIT)
    & nand[d].state = NAND_BUSY & nand[d].stuck
  ==>
  begin
    control[d].phase := FAILED;
  end;
endruleset;

rule "bring-up end"
  !running & forall d: die_t do control[d].phase = IDLE | control[d].phase = FAILED endforall
==>
begin
  running := true;
  phy_ddr := true;
  for d: die_t do
    credits_returning[d] := QUEUE_DEPTH;
  endfor;
end;

-- channel operations

ruleset d: die_t do
  rule "array read"
    running & control[d].phase = IDLE & control[d].count > 0 & control[d].queue[0].op = READ
    & channel_cpl_count < CPL_SLOTS
  ==>
  begin
    control[d].current := control[d].queue[0];
    pop_queue(d);
    nand_command(d, CMD_ARRAY_READ, phy_ddr, control[d].current.seq, 0);
    control[d].phase := OWES_DATA_OUT;
    fifo[fifo_count] := d;
    fifo_count := fifo_count + 1;
  end;

  rule "program takes a buffer"
    running & control[d].phase = IDLE & control[d].count > 0 & control[d].queue[0].op = PROGRAM
    & channel_cpl_count < CPL_SLOTS
    & free_buffers() > 0 & (free_buffers() > 1 | fifo_count = 0)
  ==>
  var b: buffer_t;
  begin
    b := lowest_free();
    control[d].current := control[d].queue[0];
    pop_queue(d);
    buffers[b].state := FETCHING;
    buffers[b].die := d;
    buffers[b].seq := control[d].current.seq;
    control[d].buffer := b;
    control[d].request_due := true;
    control[d].phase := FETCH;
  end;

  rule "page request"
    control[d].phase = FETCH & control[d].request_due & !die_draining(d)
  ==>
  begin
    top_takes_request(d, control[d].current.seq, control[d].buffer);
    control[d].request_due := false;
  end;

  rule "program"
    control[d].phase = FETCH & buffers[control[d].buffer].state = FILLED
  ==>
  var b: buffer_t;
  begin
    b := control[d].buffer;
    if buffers[b].data != control[d].current.data then
      error "program data is not the fetched page";
    endif;
    nand_command(d, CMD_PROGRAM, phy_ddr, control[d].current.seq, buffers[b].data);
    undefine buffers[b];
    buffers[b].state := FREE;
    undefine control[d].buffer;
    control[d].phase := WAIT_READY;
  end;

  rule "status"
    control[d].phase = WAIT_READY & nand[d].state != NAND_BUSY & may_complete(d)
  ==>
  begin
    post_completion(d, control[d].current.seq, OK);
    undefine control[d].current;
    control[d].phase := IDLE;
  end;

  rule "descriptor for a failed die"
    control[d].phase = FAILED & control[d].count > 0 & may_complete(d)
  ==>
  begin
    post_completion(d, control[d].queue[0].seq, DIE_FAILED);
    pop_queue(d);
  end;

  rule "busy timeout"
    (control[d].phase = OWES_DATA_OUT | control[d].phase = WAIT_READY)
    & nand[d].state = NAND_BUSY & nand[d].stuck & may_complete(d)
  ==>
  begin
    post_completion(d, control[d].current.seq, TIMEOUT);
    if control[d].phase = OWES_DATA_OUT then remove_from_fifo(d); endif;
    undefine control[d].current;
    nand_command(d, CMD_RESET, phy_ddr, 0, 0);
    control[d].phase := RESET_WAIT;
  end;

  rule "reset timeout"
    (control[d].phase = RESET_WAIT | control[d].phase = REINIT_WAIT)
    & nand[d].state = NAND_BUSY & nand[d].stuck
  ==>
  begin
    control[d].phase := FAILED;
  end;

  rule "reset done"
    control[d].phase = RESET_WAIT & nand[d].state != NAND_BUSY
  ==>
  begin
    if FEATURES_AFTER_RESET then
      control[d].phase := REINIT;
    else
      control[d].phase := IDLE;
    endif;
  end;

  -- phy_ddr is low for this one operation
  rule "set features after reset"
    control[d].phase = REINIT
  ==>
  begin
    nand_command(d, CMD_SET_FEATURES, false, 0, 0);
    control[d].phase := REINIT_WAIT;
  end;

  rule "set features after reset done"
    control[d].phase = REINIT_WAIT & nand[d].state != NAND_BUSY
  ==>
  begin
    control[d].phase := IDLE;
  end;
endruleset;

rule "data-out"
  fifo_count > 0 & control[fifo[0]].phase = OWES_DATA_OUT & nand[fifo[0]].state != NAND_BUSY
  & free_buffers() > 0
==>
var d: die_t;
var b: buffer_t;
begin
  d := fifo[0];
  b := lowest_free();
  remove_from_fifo(d);
  buffers[b].state := DRAINING;
  buffers[b].die := d;
  buffers[b].seq := control[d].current.seq;
  buffers[b].data := nand_data_out(d, phy_ddr, control[d].current.seq);
  drain_order[drain_count] := b;
  drain_count := drain_count + 1;
  undefine control[d].current;
  control[d].phase := IDLE;
end;

rule "drain"
  drain_count > 0 & write_count < WRITE_SLOTS & channel_cpl_count < CPL_SLOTS
==>
var b: buffer_t;
begin
  b := drain_order[0];
  for i := 0 to BUFFER_COUNT-2 do
    if i + 1 < drain_count then drain_order[i] := drain_order[i+1]; endif;
  endfor;
  undefine drain_order[drain_count-1];
  drain_count := drain_count - 1;

  top_takes_page(buffers[b].die, buffers[b].seq, buffers[b].data);
  post_completion(buffers[b].die, buffers[b].seq, OK);
  undefine buffers[b];
  buffers[b].state := FREE;
end;

rule "completion to top"
  channel_cpl_count > 0 & cpl_credits > 0
==>
begin
  top_takes_completion(channel_cpl[0].die, channel_cpl[0].seq, channel_cpl[0].status);
  for i := 0 to CPL_SLOTS-2 do
    if i + 1 < channel_cpl_count then channel_cpl[i] := channel_cpl[i+1]; endif;
  endfor;
  undefine channel_cpl[channel_cpl_count-1];
  channel_cpl_count := channel_cpl_count - 1;
  cpl_credits := cpl_credits - 1;
end;

-- dies

ruleset d: die_t do
  rule "die ready"
    nand[d].state = NAND_BUSY & !nand[d].stuck
  ==>
  begin
    switch nand[d].busy
      case IN_RESET:
        nand[d].ddr := false;
        nand[d].state := NAND_READY;
      case IN_SET_FEATURES:
        nand[d].ddr := true;
        nand[d].state := NAND_READY;
      case IN_ARRAY_READ:
        nand[d].page_register := nand[d].page;
        nand[d].state := NAND_LOADED;
      case IN_PROGRAM:
        nand[d].page := nand[d].page_register;
        undefine nand[d].page_register;
        nand[d].state := NAND_READY;
    endswitch;
    undefine nand[d].busy;
  end;

  -- the die's data is no longer predictable, so every copy of it is set to 0 and
  -- its checks compare against 0
  rule "die sticks busy"
    nand[d].state = NAND_BUSY & !nand[d].stuck & stuck_left > 0
  ==>
  begin
    nand[d].stuck := true;
    stuck_left := stuck_left - 1;
    unknown[d] := true;
    nand[d].page := 0;
    if !isundefined(nand[d].page_register) then nand[d].page_register := 0; endif;
    dram[d] := 0;
    undefine shadow_page[d];
    undefine shadow_buffer[d];
    for s: seq_t do
      if !isundefined(expected[d][s].op) then expected[d][s].data := 0; endif;
    endfor;
    for i := 0 to QUEUE_DEPTH-1 do
      if i < control[d].count then control[d].queue[i].data := 0; endif;
    endfor;
    if !isundefined(control[d].current.op) then control[d].current.data := 0; endif;
    for b: buffer_t do
      if buffers[b].state != FREE & buffers[b].die = d & !isundefined(buffers[b].data) then
        buffers[b].data := 0;
      endif;
    endfor;
    for i := 0 to WRITE_SLOTS-1 do
      if i < write_count & writes[i].die = d then writes[i].data := 0; endif;
    endfor;
  end;

  rule "reset frees a stuck die"
    nand[d].state = NAND_BUSY & nand[d].stuck & nand[d].busy = IN_RESET
  ==>
  begin
    nand[d].stuck := false;
  end;
endruleset;

startstate "power on"
begin
  for d: die_t do
    issued[d] := 0;
    completed[d] := 0;
    credits[d] := 0;
    credits_returning[d] := 0;
    shadow_page[d] := d + 1;
    shadow_buffer[d] := 0;
    unknown[d] := false;
    dram[d] := 0;

    control[d].count := 0;
    control[d].phase := BRING_RESET;
    control[d].request_due := false;

    nand[d].state := NAND_READY;
    nand[d].stuck := false;
    nand[d].ddr := false;
    nand[d].page := d + 1;
  endfor;
  write_count := 0;
  held_cpl_count := 0;
  fetch_count := 0;
  running := false;
  phy_ddr := false;
  fifo_count := 0;
  for b: buffer_t do
    buffers[b].state := FREE;
  endfor;
  drain_count := 0;
  channel_cpl_count := 0;
  cpl_credits := CPL_CREDITS;
  stuck_left := STUCK_EVENTS;
end;

-- properties

invariant "command credits conserved"
  forall d: die_t do
    !running | credits[d] + credits_returning[d] + control[d].count = QUEUE_DEPTH
  endforall;

invariant "data-out owed exactly while queued"
  forall d: die_t do
    (control[d].phase = OWES_DATA_OUT)
    = (exists i: 0..DIE_COUNT-1 do i < fifo_count & fifo[i] = d endexists)
  endforall;

invariant "one page buffer per program"
  forall d: die_t do
    control[d].phase != FETCH
    | (buffers[control[d].buffer].die = d
       & (buffers[control[d].buffer].state = FETCHING | buffers[control[d].buffer].state = FILLED))
  endforall;
