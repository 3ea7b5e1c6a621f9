const
  ENTRIES: 2;
  ROWS: 3;
  ADDRESSES: 2;
  STORES: 5;
  FLUSHES: 2;
  QUEUE_DEPTH: 2;
  READ_DEPTH: 2;

  -- false lets a flush mark entries closing while entries of an earlier
  -- flush are still closing
  FLUSH_WAITS: true;

type
  entry_t: 0..ENTRIES-1;
  row_t: 0..ROWS-1;
  address_t: scalarset(ADDRESSES);
  store_t: 0..STORES-1;
  half_t: 0..1;
  sequence_t: 0..STORES;
  queue_count_t: 0..QUEUE_DEPTH;
  read_count_t: 0..READ_DEPTH;
  row_count_t: 0..ROWS;

  op_kind_t: enum { OP_STORE, OP_FLUSH };
  op_t: record
    kind: op_kind_t;
    id: store_t;
  end;

  store_status_t: enum { UNSENT, QUEUED, HELD, DELIVERED, DROPPED };
  store_record_t: record
    status: store_status_t;
    address: address_t;
    half: half_t;
    zero: boolean;
  end;

  line_t: record
    address: address_t;
    row: row_t;
    sequence: sequence_t;
    held: array[store_t] of boolean;
  end;

  entry_record_t: record
    valid: boolean;
    closing: boolean;
    aged: boolean;
    written: array[half_t] of boolean;
    line: line_t;
  end;

  lookup_state_t: enum { LOOKUP_IDLE, LOOKUP_WAIT_VICTIM };

var
  store: array[store_t] of store_record_t;
  stores_sent: sequence_t;
  flushes_sent: 0..FLUSHES;

  -- input queue and its credit loop
  credits: queue_count_t;
  credits_returning: queue_count_t;
  queue: array[0..QUEUE_DEPTH-1] of op_t;
  queue_count: queue_count_t;

  -- tag CAM and lookup
  entry: array[entry_t] of entry_record_t;
  lookup_state: lookup_state_t;
  free_rows: array[0..ROWS-1] of row_t;
  free_count: row_count_t;
  allocated: array[address_t] of sequence_t;

  -- victim handshake
  victim_request: boolean;
  victim_grant: entry_t;

  -- eviction side
  read_queue: array[0..READ_DEPTH-1] of line_t;
  read_count: read_count_t;
  row_return: array[0..ROWS-1] of row_t;
  return_count: row_count_t;
  departed: array[address_t] of sequence_t;

function closing_present(): boolean;
begin
  return exists e: entry_t do entry[e].valid & entry[e].closing endexists;
end;

function open_line(a: address_t): boolean;
begin
  return exists e: entry_t do
    entry[e].valid & !entry[e].closing & entry[e].line.address = a
  endexists;
end;

function free_entry_present(): boolean;
begin
  return exists e: entry_t do !entry[e].valid endexists;
end;

function full(e: entry_t): boolean;
begin
  return entry[e].written[0] & entry[e].written[1];
end;

-- selection priority: closing, aged, full, with the lowest index first
function priority_candidate(): boolean;
begin
  return exists e: entry_t do
    entry[e].valid & (entry[e].closing | entry[e].aged | full(e))
  endexists;
end;

function priority_choice(): entry_t;
begin
  for e: entry_t do
    if entry[e].valid & entry[e].closing then return e; endif;
  endfor;
  for e: entry_t do
    if entry[e].valid & entry[e].aged then return e; endif;
  endfor;
  for e: entry_t do
    if entry[e].valid & full(e) then return e; endif;
  endfor;
  error "no candidate";
end;

procedure pop_queue();
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    queue[i] := queue[i + 1];
  endfor;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
  credits_returning := credits_returning + 1;
end;

procedure push_queue(kind: op_kind_t; id: store_t);
begin
  assert queue_count < QUEUE_DEPTH "input queue overrun";
  queue[queue_count].kind := kind;
  if kind = OP_STORE then
    queue[queue_count].id := id;
  endif;
  queue_count := queue_count + 1;
  credits := credits - 1;
end;

procedure invalidate(e: entry_t);
begin
  undefine entry[e];
  entry[e].valid := false;
end;

-- select: hand the line to the read stage and answer a waiting miss
procedure select_entry(e: entry_t);
begin
  assert read_count < READ_DEPTH "read queue overrun";
  read_queue[read_count] := entry[e].line;
  read_count := read_count + 1;
  invalidate(e);
  if victim_request then
    victim_request := false;
    victim_grant := e;
  endif;
end;

startstate "reset"
begin
  undefine store;
  for s: store_t do
    store[s].status := UNSENT;
  endfor;
  stores_sent := 0;
  flushes_sent := 0;

  credits := QUEUE_DEPTH;
  credits_returning := 0;
  undefine queue;
  queue_count := 0;

  for e: entry_t do
    invalidate(e);
  endfor;
  lookup_state := LOOKUP_IDLE;
  for r: row_t do
    free_rows[r] := r;
  endfor;
  free_count := ROWS;
  for a: address_t do
    allocated[a] := 0;
    departed[a] := 0;
  endfor;

  victim_request := false;
  undefine victim_grant;

  undefine read_queue;
  read_count := 0;
  undefine row_return;
  return_count := 0;
end;

-- store side

ruleset a: address_t; h: half_t; z: boolean do
  rule "send store"
    stores_sent < STORES & credits > 0 & (!z | h = 0)
  ==>
  begin
    store[stores_sent].status := QUEUED;
    store[stores_sent].address := a;
    store[stores_sent].half := h;
    store[stores_sent].zero := z;
    push_queue(OP_STORE, stores_sent);
    stores_sent := stores_sent + 1;
  end;
endruleset;

rule "send flush"
  flushes_sent < FLUSHES & credits > 0
==>
begin
  push_queue(OP_FLUSH, 0);
  flushes_sent := flushes_sent + 1;
end;

rule "credit returns"
  credits_returning > 0
==>
begin
  credits_returning := credits_returning - 1;
  if credits = QUEUE_DEPTH then
    error "unexpected credit";
  endif;
  credits := credits + 1;
end;

-- lookup

rule "lookup store"
  lookup_state = LOOKUP_IDLE & queue_count > 0 & queue[0].kind = OP_STORE &
  isundefined(victim_grant) &
  (store[queue[0].id].zero | open_line(store[queue[0].id].address) |
   !free_entry_present() | free_count > 0)
==>
var
  id: store_t;
  hit: boolean;
  chosen: entry_t;
begin
  id := queue[0].id;
  alias s: store[id] do
    if s.status != QUEUED then
      error "unexpected store";
    endif;

    if s.zero then
      s.status := DROPPED;
      undefine s.address;
      undefine s.half;
      undefine s.zero;
      pop_queue();

    elsif open_line(s.address) then
      hit := false;
      for e: entry_t do
        if entry[e].valid & !entry[e].closing & entry[e].line.address = s.address then
          assert !hit "two open lines of one address";
          hit := true;
          entry[e].line.held[id] := true;
          entry[e].written[s.half] := true;
          entry[e].aged := false;
        endif;
      endfor;
      s.status := HELD;
      undefine s.half;
      undefine s.zero;
      pop_queue();

    elsif free_entry_present() then
      undefine chosen;
      for e: entry_t do
        if isundefined(chosen) & !entry[e].valid then
          chosen := e;
        endif;
      endfor;
      alias n: entry[chosen] do
        n.valid := true;
        n.closing := false;
        n.aged := false;
        n.written[0] := false;
        n.written[1] := false;
        n.written[s.half] := true;
        n.line.address := s.address;
        n.line.row := free_rows[0];
        n.line.sequence := allocated[s.address];
        for t: store_t do
          n.line.held[t] := (t = id);
        endfor;
      endalias;
      allocated[s.address] := allocated[s.address] + 1;
      free_count := free_count - 1;
      for i := 0 to ROWS - 1 do
        if i < free_count then
          free_rows[i] := free_rows[i + 1];
        else
          undefine free_rows[i];
        endif;
      endfor;
      s.status := HELD;
      undefine s.half;
      undefine s.zero;
      pop_queue();

    else
      if victim_request then
        error "second victim request";
      endif;
      victim_request := true;
      lookup_state := LOOKUP_WAIT_VICTIM;
    endif;
  endalias;
end;

rule "lookup flush"
  lookup_state = LOOKUP_IDLE & queue_count > 0 & queue[0].kind = OP_FLUSH &
  !(FLUSH_WAITS & closing_present())
==>
begin
  for e: entry_t do
    if entry[e].valid then
      entry[e].closing := true;
      entry[e].aged := false;
    endif;
  endfor;
  pop_queue();
end;

rule "lookup takes victim grant"
  !isundefined(victim_grant)
==>
begin
  if lookup_state != LOOKUP_WAIT_VICTIM then
    error "unexpected victim grant";
  endif;
  if entry[victim_grant].valid then
    error "victim grant names a valid entry";
  endif;
  undefine victim_grant;
  lookup_state := LOOKUP_IDLE;
end;

-- age tick reaching AGE_LIMIT on one open entry
ruleset e: entry_t do
  rule "age limit"
    entry[e].valid & !entry[e].closing & !entry[e].aged
  ==>
  begin
    entry[e].aged := true;
  end;
endruleset;

-- eviction side

rule "select by priority"
  read_count < READ_DEPTH & priority_candidate()
==>
begin
  select_entry(priority_choice());
end;

ruleset e: entry_t do
  rule "select age victim"
    read_count < READ_DEPTH & victim_request & !priority_candidate() &
    entry[e].valid
  ==>
  begin
    select_entry(e);
  end;
endruleset;

rule "read and send record"
  read_count > 0
==>
begin
  alias l: read_queue[0] do
    for s: store_t do
      if l.held[s] then
        if store[s].status != HELD then
          error "record holds a store that is not held";
        endif;
        if store[s].address != l.address then
          error "store merged into a line of another address";
        endif;
        for t: store_t do
          if t < s & store[t].status = HELD & !l.held[t] then
            if store[t].address = l.address then
              error "later store of one address leaves first";
            endif;
          endif;
        endfor;
      endif;
    endfor;
    if l.sequence != departed[l.address] then
      error "lines of one address leave out of allocation order";
    endif;
    departed[l.address] := departed[l.address] + 1;

    for s: store_t do
      if l.held[s] then
        store[s].status := DELIVERED;
        undefine store[s].address;
      endif;
    endfor;

    assert return_count < ROWS "row return overrun";
    row_return[return_count] := l.row;
    return_count := return_count + 1;
  endalias;

  for i := 0 to READ_DEPTH - 2 do
    read_queue[i] := read_queue[i + 1];
  endfor;
  undefine read_queue[READ_DEPTH - 1];
  read_count := read_count - 1;
end;

rule "free list takes row"
  return_count > 0
==>
begin
  for i := 0 to ROWS - 1 do
    if i < free_count then
      if free_rows[i] = row_return[0] then
        error "unexpected row return, row already free";
      endif;
    endif;
  endfor;
  for e: entry_t do
    if entry[e].valid then
      if entry[e].line.row = row_return[0] then
        error "unexpected row return, row held by an entry";
      endif;
    endif;
  endfor;
  free_rows[free_count] := row_return[0];
  free_count := free_count + 1;

  return_count := return_count - 1;
  for i := 0 to ROWS - 1 do
    if i < return_count then
      row_return[i] := row_return[i + 1];
    else
      undefine row_return[i];
    endif;
  endfor;
end;

-- properties

invariant "a row is held by exactly one owner"
  forall r: row_t do
    (exists i: 0..ROWS-1 do i < free_count & free_rows[i] = r endexists ? 1 : 0) +
    (exists i: 0..ROWS-1 do i < return_count & row_return[i] = r endexists ? 1 : 0) +
    (exists i: 0..READ_DEPTH-1 do i < read_count & read_queue[i].row = r endexists ? 1 : 0) +
    (exists e: entry_t do entry[e].valid & entry[e].line.row = r endexists ? 1 : 0) = 1
    &
    (forall e: entry_t do forall f: entry_t do
       (e < f & entry[e].valid & entry[f].valid) -> entry[e].line.row != entry[f].line.row
     endforall endforall)
    &
    (forall i: 0..READ_DEPTH-1 do forall e: entry_t do
       (i < read_count & entry[e].valid) -> read_queue[i].row != entry[e].line.row
     endforall endforall)
  endforall;

invariant "every held store is in exactly one line"
  forall s: store_t do
    store[s].status = HELD ->
      (exists e: entry_t do entry[e].valid & entry[e].line.held[s] endexists |
       exists i: 0..READ_DEPTH-1 do i < read_count & read_queue[i].held[s] endexists)
      &
      !(exists e: entry_t do exists i: 0..READ_DEPTH-1 do
          entry[e].valid & entry[e].line.held[s] & i < read_count & read_queue[i].held[s]
        endexists endexists)
      &
      !(exists e: entry_t do exists f: entry_t do
          e < f & entry[e].valid & entry[f].valid & entry[e].line.held[s] & entry[f].line.held[s]
        endexists endexists)
  endforall;

invariant "at most one open line per address"
  forall e: entry_t do forall f: entry_t do
    (e < f & entry[e].valid & entry[f].valid & !entry[e].closing & !entry[f].closing)
      -> entry[e].line.address != entry[f].line.address
  endforall endforall;

invariant "input queue credits are conserved"
  credits + credits_returning + queue_count = QUEUE_DEPTH;

liveness "every store and flush taken so far leaves"
  queue_count = 0 & lookup_state = LOOKUP_IDLE & read_count = 0 & return_count = 0 &
  (forall e: entry_t do !entry[e].valid endforall) &
  (forall s: store_t do store[s].status != QUEUED & store[s].status != HELD endforall);
