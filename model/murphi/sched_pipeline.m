const
  DIE_COUNT: 2;
  BUFFER_COUNT: 2;
  QUEUE_DEPTH: 2;

  -- operation lengths in scheduler cycles, shrunk from the real ones
  ARRAY_READ_CYCLES: 2;
  PROGRAM_CYCLES: 2;
  TRANSFER_CYCLES: 2;
  DRAIN_CYCLES: 7;
  FETCH_CYCLES: 2;

  PROGRAM_WAIT: 2;

  -- cycles a program may still wait for a buffer once program_wait has run out
  STARVE_LIMIT: 16;

type
  die_t: 0..DIE_COUNT-1;
  buffer_t: 0..BUFFER_COUNT-1;
  depth_t: 0..QUEUE_DEPTH;
  op_t: enum { READ, PROGRAM };

  die_state_t: enum { IDLE, OWES, DATA_OUT, PROGRAM_DATA, PROGRAM_BUSY };

  grant_t: enum { NO_GRANT, GRANT_STATUS, GRANT_ARRAY_READ, GRANT_DATA_OUT, GRANT_PROGRAM_DATA, GRANT_ALLOCATE };

  buffer_state_t: enum { FREE, RECEIVING, DRAINING, FETCHING, FILLED, SENDING };
  page_buffer_t: record
    state: buffer_state_t;
    die: die_t;
    age: 0..DRAIN_CYCLES;
    requested: boolean;
  end;

  nand_state_t: enum { NAND_READY, NAND_SETTLING, NAND_BUSY };
  nand_t: record
    state: nand_state_t;
    programming: boolean;
    timer: 0..ARRAY_READ_CYCLES;
    loaded: boolean;
    loaded_read: 0..1;
    pending_read: 0..1;
  end;

var
  -- port register and die queues
  intake_valid: boolean;
  intake_die: die_t;
  intake_op: op_t;
  queue: array [die_t] of array [0..QUEUE_DEPTH-1] of op_t;
  count: array [die_t] of depth_t;

  -- scheduler tables
  die_state: array [die_t] of die_state_t;
  program_buffer: array [die_t] of buffer_t;
  read_number: array [die_t] of 0..1;
  fifo: array [0..DIE_COUNT-1] of die_t;
  fifo_count: 0..DIE_COUNT;
  reserved: array [buffer_t] of boolean;
  busy_mask: array [die_t] of 0..1;
  program_wait: array [die_t] of 0..PROGRAM_WAIT+STARVE_LIMIT;

  -- grant register, seen by the page buffers one cycle later
  grant: grant_t;
  grant_die: die_t;
  grant_buffer: buffer_t;

  -- sequencer and bus
  bus_cycles: 0..TRANSFER_CYCLES;
  bus_op: grant_t;
  bus_die: die_t;

  -- page buffers (chan_page_buf) and dies
  buffers: array [buffer_t] of page_buffer_t;
  nand: array [die_t] of nand_t;

  -- no descriptors arrive while quiet, so every descriptor must complete
  quiet: boolean;

function ready(d: die_t): boolean;
begin
  return nand[d].state != NAND_BUSY & busy_mask[d] = 0;
end;

function seen_free(b: buffer_t): boolean;
begin
  return buffers[b].state = FREE & !reserved[b];
end;

function seen_free_count(): 0..BUFFER_COUNT;
var n: 0..BUFFER_COUNT;
begin
  n := 0;
  for b: buffer_t do
    if seen_free(b) then n := n + 1; endif;
  endfor;
  return n;
end;

function first_seen_free(): buffer_t;
var found: buffer_t;
begin
  for b: buffer_t do
    if isundefined(found) & seen_free(b) then found := b; endif;
  endfor;
  return found;
end;

function die_draining(d: die_t): boolean;
begin
  return exists b: buffer_t do
    (buffers[b].state = RECEIVING | buffers[b].state = DRAINING) & buffers[b].die = d
  endexists;
end;

function oldest(s: buffer_state_t): buffer_t;
var found: buffer_t;
begin
  for b: buffer_t do
    if buffers[b].state = s & !isundefined(buffers[b].age)
       & (isundefined(found) | buffers[b].age > buffers[found].age) then
      found := b;
    endif;
  endfor;
  return found;
end;

function receiving(): buffer_t;
var found: buffer_t;
begin
  for b: buffer_t do
    if buffers[b].state = RECEIVING then
      if !isundefined(found) then error "two buffers receiving"; endif;
      found := b;
    endif;
  endfor;
  return found;
end;

function array_read_ready(d: die_t): boolean;
begin
  return count[d] > 0 & queue[d][0] = READ & die_state[d] = IDLE & ready(d)
    & isundefined(program_buffer[d])
    & !exists e: die_t do program_wait[e] >= PROGRAM_WAIT endexists;
end;

function allocate_ready(d: die_t): boolean;
begin
  return count[d] > 0 & queue[d][0] = PROGRAM & die_state[d] = IDLE
    & isundefined(program_buffer[d])
    & seen_free_count() > 0 & (seen_free_count() > 1 | fifo_count = 0);
end;

function data_out_ready(window_out: boolean): boolean;
var h: die_t;
begin
  if fifo_count = 0 then return false; endif;
  h := fifo[0];
  return die_state[h] = OWES & ready(h) & seen_free_count() > 0
    & (!exists e: die_t do array_read_ready(e) endexists
       | count[h] > 0
       | window_out);
end;

procedure pop_head(d: die_t);
begin
  for i := 0 to QUEUE_DEPTH-2 do
    if i + 1 < count[d] then queue[d][i] := queue[d][i+1]; endif;
  endfor;
  undefine queue[d][count[d]-1];
  count[d] := count[d] - 1;
end;

procedure nand_takes_command(d: die_t; is_program: boolean);
begin
  if nand[d].state != NAND_READY then error "command to a busy die"; endif;
  if nand[d].loaded then error "page register overwritten before its data-out"; endif;
  nand[d].state := NAND_SETTLING;
  nand[d].programming := is_program;
end;

procedure clock(arrival: 0..2*DIE_COUNT; drain_now: boolean; fetch_now: boolean; window_out: boolean);
var g: grant_t;
var gd: die_t;
var gb: buffer_t;
var b: buffer_t;
var was_free: array [buffer_t] of boolean;
var head_program: array [die_t] of boolean;
begin
  -- grant, from the tables before the edge
  g := NO_GRANT;
  if bus_cycles = 0 then
    for d: die_t do
      if g = NO_GRANT & die_state[d] = PROGRAM_BUSY & ready(d) then
        g := GRANT_STATUS;
        gd := d;
      endif;
    endfor;
    for d: die_t do
      if g = NO_GRANT & array_read_ready(d) then
        g := GRANT_ARRAY_READ;
        gd := d;
      endif;
    endfor;
    if g = NO_GRANT & data_out_ready(window_out) then
      g := GRANT_DATA_OUT;
      gd := fifo[0];
      gb := first_seen_free();
    endif;
    for d: die_t do
      if g = NO_GRANT & die_state[d] = IDLE & !isundefined(program_buffer[d]) & ready(d) then
        if buffers[program_buffer[d]].state = FILLED then
          g := GRANT_PROGRAM_DATA;
          gd := d;
          gb := program_buffer[d];
        endif;
      endif;
    endfor;
  endif;
  for d: die_t do
    if g = NO_GRANT & allocate_ready(d) then
      g := GRANT_ALLOCATE;
      gd := d;
      gb := first_seen_free();
    endif;
  endfor;
  for d: die_t do
    head_program[d] := count[d] > 0 & queue[d][0] = PROGRAM & die_state[d] = IDLE
      & isundefined(program_buffer[d]);
  endfor;

  -- counters that look at the state before the edge
  for d: die_t do
    if head_program[d] & !(g = GRANT_ALLOCATE & gd = d) then
      if program_wait[d] = PROGRAM_WAIT + STARVE_LIMIT - 1 then
        error "program starved of a page buffer";
      endif;
      program_wait[d] := program_wait[d] + 1;
    else
      program_wait[d] := 0;
    endif;
    if busy_mask[d] > 0 then busy_mask[d] := busy_mask[d] - 1; endif;
  endfor;
  for c: buffer_t do
    was_free[c] := buffers[c].state = FREE;
    if reserved[c] & !was_free[c] then reserved[c] := false; endif;
  endfor;

  -- dies
  for d: die_t do
    switch nand[d].state
      case NAND_SETTLING:
        nand[d].state := NAND_BUSY;
        if nand[d].programming then
          nand[d].timer := PROGRAM_CYCLES;
        else
          nand[d].timer := ARRAY_READ_CYCLES;
        endif;
      case NAND_BUSY:
        nand[d].timer := nand[d].timer - 1;
        if nand[d].timer = 0 then
          nand[d].state := NAND_READY;
          if !nand[d].programming then
            nand[d].loaded := true;
            nand[d].loaded_read := nand[d].pending_read;
          endif;
          undefine nand[d].timer;
          undefine nand[d].programming;
        endif;
    else
    endswitch;
  endfor;

  -- drain and fetch, one at a time in age order
  for c: buffer_t do
    if buffers[c].state = DRAINING | (buffers[c].state = FETCHING & buffers[c].requested) then
      if buffers[c].age < DRAIN_CYCLES then buffers[c].age := buffers[c].age + 1; endif;
    endif;
  endfor;
  if drain_now then
    b := oldest(DRAINING);
    undefine buffers[b];
    buffers[b].state := FREE;
  endif;
  if fetch_now then
    b := oldest(FETCHING);
    buffers[b].state := FILLED;
    undefine buffers[b].age;
    undefine buffers[b].requested;
  endif;
  for c: buffer_t do
    if buffers[c].state = FETCHING & !buffers[c].requested & !die_draining(buffers[c].die) then
      buffers[c].requested := true;
      buffers[c].age := 0;
    endif;
  endfor;

  -- page buffers take last cycle's grant
  switch grant
    case GRANT_DATA_OUT:
      if !was_free[grant_buffer] then error "buffer given to a data-out while owned"; endif;
      buffers[grant_buffer].state := RECEIVING;
      buffers[grant_buffer].die := grant_die;
    case GRANT_ALLOCATE:
      if !was_free[grant_buffer] then error "buffer given to a program while owned"; endif;
      buffers[grant_buffer].state := FETCHING;
      buffers[grant_buffer].die := grant_die;
      buffers[grant_buffer].requested := false;
    case GRANT_PROGRAM_DATA:
      if buffers[grant_buffer].state != FILLED | buffers[grant_buffer].die != grant_die then
        error "program sent from a buffer it does not own";
      endif;
      buffers[grant_buffer].state := SENDING;
  else
  endswitch;

  -- end of a bus operation
  if bus_cycles > 0 then
    bus_cycles := bus_cycles - 1;
    if bus_cycles = 0 then
      switch bus_op
        case GRANT_ARRAY_READ:
          nand_takes_command(bus_die, false);
          nand[bus_die].pending_read := read_number[bus_die];
          busy_mask[bus_die] := 1;
        case GRANT_DATA_OUT:
          b := receiving();
          if buffers[b].die != bus_die then error "page landed in another die's buffer"; endif;
          buffers[b].state := DRAINING;
          buffers[b].age := 0;
          nand[bus_die].loaded := false;
          undefine nand[bus_die].loaded_read;
          die_state[bus_die] := IDLE;
        case GRANT_PROGRAM_DATA:
          b := program_buffer[bus_die];
          if buffers[b].state != SENDING then error "program data from a buffer not sending"; endif;
          undefine buffers[b];
          buffers[b].state := FREE;
          undefine program_buffer[bus_die];
          nand_takes_command(bus_die, true);
          busy_mask[bus_die] := 1;
          die_state[bus_die] := PROGRAM_BUSY;
        case GRANT_STATUS:
          die_state[bus_die] := IDLE;
      else
      endswitch;
      undefine bus_op;
      undefine bus_die;
    endif;
  endif;

  -- this cycle's grant into the tables and the grant register
  grant := g;
  undefine grant_die;
  undefine grant_buffer;
  switch g
    case GRANT_STATUS:
      if nand[gd].state != NAND_READY then error "status read of a busy die"; endif;
      bus_cycles := 1;
    case GRANT_ARRAY_READ:
      pop_head(gd);
      read_number[gd] := 1 - read_number[gd];
      die_state[gd] := OWES;
      fifo[fifo_count] := gd;
      fifo_count := fifo_count + 1;
      bus_cycles := 1;
    case GRANT_DATA_OUT:
      if nand[gd].state != NAND_READY | !nand[gd].loaded then
        error "data-out before the page was loaded";
      endif;
      if nand[gd].loaded_read != read_number[gd] then
        error "page register read by another read's data-out";
      endif;
      for i := 0 to DIE_COUNT-2 do
        if i + 1 < fifo_count then fifo[i] := fifo[i+1]; endif;
      endfor;
      undefine fifo[fifo_count-1];
      fifo_count := fifo_count - 1;
      die_state[gd] := DATA_OUT;
      reserved[gb] := true;
      grant_die := gd;
      grant_buffer := gb;
      bus_cycles := TRANSFER_CYCLES;
    case GRANT_PROGRAM_DATA:
      die_state[gd] := PROGRAM_DATA;
      grant_die := gd;
      grant_buffer := gb;
      bus_cycles := TRANSFER_CYCLES;
    case GRANT_ALLOCATE:
      pop_head(gd);
      program_buffer[gd] := gb;
      reserved[gb] := true;
      grant_die := gd;
      grant_buffer := gb;
  else
  endswitch;
  if g != NO_GRANT & g != GRANT_ALLOCATE then
    bus_op := g;
    bus_die := gd;
  endif;

  -- queue write from the port register, then the port register
  if intake_valid then
    if count[intake_die] = QUEUE_DEPTH then error "descriptor for a full die queue"; endif;
    queue[intake_die][count[intake_die]] := intake_op;
    count[intake_die] := count[intake_die] + 1;
  endif;
  undefine intake_die;
  undefine intake_op;
  intake_valid := arrival > 0;
  if arrival > 0 then
    intake_die := (arrival - 1) / 2;
    if (arrival - 1) % 2 = 0 then intake_op := READ; else intake_op := PROGRAM; endif;
  endif;
end;

-- one firing is one clk cycle. window_out is the window running out for the data-out
-- at the head of the FIFO; leaving it free covers every setting of the window
-- register, a large one included
ruleset arrival: 0..2*DIE_COUNT; drain_now: boolean; fetch_now: boolean; window_out: boolean do
  rule "clock"
    (arrival = 0
     | !quiet & count[(arrival - 1) / 2] + (intake_valid & intake_die = (arrival - 1) / 2 ? 1 : 0) < QUEUE_DEPTH)
    & (drain_now
       ? exists c: buffer_t do buffers[c].state = DRAINING endexists
       : !exists c: buffer_t do buffers[c].state = DRAINING & buffers[c].age = DRAIN_CYCLES endexists)
    & (fetch_now
       ? exists c: buffer_t do buffers[c].state = FETCHING & buffers[c].requested endexists
       : !exists c: buffer_t do
           buffers[c].state = FETCHING & buffers[c].requested & buffers[c].age = FETCH_CYCLES
         endexists)
    & (!window_out | fifo_count > 0 & die_state[fifo[0]] = OWES & ready(fifo[0]))
  ==>
  begin
    clock(arrival, drain_now, fetch_now, window_out);
  end;
endruleset;

function all_done(): boolean;
begin
  return !intake_valid & fifo_count = 0 & bus_cycles = 0
    & forall d: die_t do
        count[d] = 0 & die_state[d] = IDLE & isundefined(program_buffer[d])
      endforall
    & forall b: buffer_t do buffers[b].state = FREE endforall;
end;

-- a deadlock shows as a quiet state that no longer changes
rule "arrivals stop"
  !quiet & !all_done()
==>
begin
  quiet := true;
end;

rule "arrivals resume"
  quiet & all_done()
==>
begin
  quiet := false;
end;

startstate "reset"
begin
  intake_valid := false;
  for d: die_t do
    count[d] := 0;
    die_state[d] := IDLE;
    read_number[d] := 0;
    busy_mask[d] := 0;
    program_wait[d] := 0;
    nand[d].state := NAND_READY;
    nand[d].loaded := false;
    nand[d].pending_read := 0;
  endfor;
  fifo_count := 0;
  for b: buffer_t do
    reserved[b] := false;
    buffers[b].state := FREE;
  endfor;
  grant := NO_GRANT;
  bus_cycles := 0;
  quiet := false;
end;

invariant "data-out owed exactly while queued"
  forall d: die_t do
    (die_state[d] = OWES) = (exists i: 0..DIE_COUNT-1 do i < fifo_count & fifo[i] = d endexists)
  endforall;

invariant "one owner per page buffer"
  forall d: die_t do
    isundefined(program_buffer[d])
    | (buffers[program_buffer[d]].state = FREE & reserved[program_buffer[d]])
    | (buffers[program_buffer[d]].state != FREE & buffers[program_buffer[d]].die = d)
  endforall;

