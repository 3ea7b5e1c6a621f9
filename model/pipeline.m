const
  ENTRIES: 2;
  ROWS: 3;
  ADDRESSES: 2;
  DESTINATIONS: 3;
  STORES: 3;
  FLUSHES: 2;
  TAG_ROWS: 2;
  TAG_LANES: 2;
  TAG_MODULUS: 4;
  DRAIN_LIMIT: 12;

  -- true gives the header builder with one write-back register
  SINGLE_WRITE_BACK: false;

  -- false lets a store hit the entry in the select register
  LOOKUP_EXCLUDES_SELECT: true;

type
  entry_t: 0..ENTRIES-1;
  row_t: scalarset(ROWS);
  address_t: scalarset(ADDRESSES);
  destination_t: 0..DESTINATIONS-1;

  -- head of another slice at the arbiter, DESTINATIONS for none
  other_t: 0..DESTINATIONS;
  store_t: 0..STORES-1;
  half_t: 0..1;
  sequence_t: 0..STORES;
  aging_t: 0..3;

  -- buffer data: a store id, or ZERO_DATA for an allocation fill
  data_t: 0..STORES;

  tag_t: 0..TAG_MODULUS-1;
  tag_row_t: 0..TAG_ROWS-1;
  lane_t: 0..TAG_LANES-1;
  tag_lanes_t: array[lane_t] of tag_t;

  input_kind_t: enum { IN_STORE, IN_ZERO, IN_FLUSH };
  store_status_t: enum { UNSENT, QUEUED, HELD, DELIVERED, DROPPED };

  store_record_t: record
    status: store_status_t;
    address: address_t;
    half: half_t;
    destination: destination_t;
  end;

  line_t: record
    address: address_t;
    destination: destination_t;
    row: row_t;
    sequence: sequence_t;
    written: array[half_t] of boolean;
    newest: array[half_t] of store_t;
    held: array[store_t] of boolean;
  end;

  entry_record_t: record
    valid: boolean;
    closing: boolean;
    aged: boolean;
    count: 0..2;
    line: line_t;
  end;

  holding_t: record
    valid: boolean;
    pending: boolean;
    row: tag_row_t;
    destination: destination_t;
    lanes: tag_lanes_t;
  end;

var
  store: array[store_t] of store_record_t;
  stores_sent: sequence_t;
  flushes_sent: 0..FLUSHES;

  -- input queue head
  queue_valid: boolean;
  queue_kind: input_kind_t;
  queue_id: store_t;

  -- tag CAM, free list and buffer
  entry: array[entry_t] of entry_record_t;
  free: array[row_t] of boolean;
  taken_valid: boolean;
  taken_row: row_t;
  buffer: array[row_t] of array[half_t] of data_t;
  allocated: array[address_t] of sequence_t;
  departed: array[address_t] of sequence_t;

  -- write stage
  write_valid: boolean;
  write_allocate: boolean;
  write_row: row_t;
  write_half: half_t;
  write_id: store_t;

  -- select register
  select_valid: boolean;
  select_entry: entry_t;

  -- read stage
  read_valid: boolean;
  read_line: line_t;

  -- header builder
  head_valid: boolean;
  head_destination: destination_t;
  stamp_valid: boolean;
  stamp_skipped: boolean;
  stamp_destination: destination_t;
  stamp_lanes: tag_lanes_t;
  hold: array[0..1] of holding_t;
  tag_sram: array[tag_row_t] of tag_lanes_t;
  tag_written: array[destination_t] of boolean;
  expected_tag: array[destination_t] of tag_t;

function tag_row(d: destination_t): tag_row_t;
begin
  return d / TAG_LANES;
end;

function tag_lane(d: destination_t): lane_t;
begin
  return d % TAG_LANES;
end;

function bit(value: aging_t; position: entry_t): boolean;
var
  v: aging_t;
begin
  v := value;
  for e: entry_t do
    if e < position then
      v := v / 2;
    endif;
  endfor;
  return v % 2 = 1;
end;

function selected(e: entry_t): boolean;
begin
  return select_valid & select_entry = e;
end;

-- the entry in the select register takes no hit
function hit_entry(e: entry_t; a: address_t): boolean;
begin
  return entry[e].valid & !entry[e].closing & entry[e].line.address = a &
    !(LOOKUP_EXCLUDES_SELECT & selected(e));
end;

function closing_present(): boolean;
begin
  return exists e: entry_t do entry[e].valid & entry[e].closing endexists;
end;

function free_entry_present(): boolean;
begin
  return exists e: entry_t do !entry[e].valid endexists;
end;

function row_available(r: row_t): boolean;
begin
  return free[r] & !(taken_valid & taken_row = r);
end;

function any_row_available(): boolean;
begin
  return exists r: row_t do row_available(r) endexists;
end;

function priority_candidate(): boolean;
begin
  return exists e: entry_t do
    entry[e].valid & !selected(e) &
    (entry[e].closing | entry[e].aged | entry[e].count = 2)
  endexists;
end;

-- a store that misses with every entry valid, the select register empty, no
-- request waiting, a record slot and a row free takes a victim at lookup
function victim_taken(stall: boolean): boolean;
begin
  return !stall & queue_valid & queue_kind = IN_STORE & !select_valid &
    !free_entry_present() & !priority_candidate() & any_row_available() &
    !(exists e: entry_t do hit_entry(e, store[queue_id].address) endexists);
end;

procedure clear_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].valid := false;
  entry[e].count := 0;
end;

procedure clear_holding(i: 0..1);
begin
  undefine hold[i];
  hold[i].valid := false;
  hold[i].pending := false;
end;

startstate "reset"
begin
  undefine store;
  for s: store_t do
    store[s].status := UNSENT;
  endfor;
  stores_sent := 0;
  flushes_sent := 0;

  queue_valid := false;
  undefine queue_kind;
  undefine queue_id;

  for e: entry_t do
    clear_entry(e);
  endfor;
  for r: row_t do
    free[r] := true;
  endfor;
  taken_valid := false;
  undefine taken_row;
  undefine buffer;
  for a: address_t do
    allocated[a] := 0;
    departed[a] := 0;
  endfor;

  write_valid := false;
  undefine write_allocate;
  undefine write_row;
  undefine write_half;
  undefine write_id;

  select_valid := false;
  undefine select_entry;

  read_valid := false;
  undefine read_line;

  head_valid := false;
  undefine head_destination;
  stamp_valid := false;
  undefine stamp_skipped;
  undefine stamp_destination;
  undefine stamp_lanes;
  clear_holding(0);
  clear_holding(1);
  undefine tag_sram;
  for d: destination_t do
    tag_written[d] := false;
    expected_tag[d] := 0;
  endfor;
end;

procedure cycle(stall: boolean; aging: aging_t; v: entry_t; other: other_t);
var
  r: row_t;
  pick_valid: boolean;
  pick_entry: entry_t;
  victim: boolean;
  popped: boolean;
  hit: boolean;
  allocated_row: boolean;
  refilled: boolean;
  chosen: entry_t;
  next_count: array[entry_t] of 0..2;
  next_write_valid: boolean;
  next_read_line: line_t;
  source_found: boolean;
  lanes: tag_lanes_t;
  tag: tag_t;
  read_row: tag_row_t;
  head_row: tag_row_t;
  skip_read: boolean;
begin
  -- written-byte count from the masks at the start of the cycle
  for e: entry_t do
    if entry[e].valid then
      next_count[e] := (entry[e].line.written[0] ? 1 : 0) +
                       (entry[e].line.written[1] ? 1 : 0);
    else
      next_count[e] := 0;
    endif;
  endfor;

  victim := victim_taken(stall);

  -- decision: closing, aged, full, from the registered flags and never the
  -- entry in the select register
  pick_valid := false;
  undefine pick_entry;
  if !stall then
    for e: entry_t do
      if !pick_valid & entry[e].valid & !selected(e) & entry[e].closing then
        pick_valid := true;
        pick_entry := e;
      endif;
    endfor;
    for e: entry_t do
      if !pick_valid & entry[e].valid & !selected(e) & entry[e].aged then
        pick_valid := true;
        pick_entry := e;
      endif;
    endfor;
    for e: entry_t do
      if !pick_valid & entry[e].valid & !selected(e) & entry[e].count = 2 then
        if !(entry[e].line.written[0] & entry[e].line.written[1]) then
          error "fill select of a line below FILL_LIMIT";
        endif;
        pick_valid := true;
        pick_entry := e;
      endif;
    endfor;
  endif;
  if victim & pick_valid then
    error "victim and decision pick spend one record slot";
  endif;

  -- the read registers take the selected line, or the victim, as it stands
  -- at the start of the cycle
  undefine next_read_line;
  if select_valid then
    if !entry[select_entry].valid then
      error "select register holds a free entry";
    endif;
    next_read_line := entry[select_entry].line;
  endif;
  if victim then
    if select_valid then
      error "victim taken beside the selected entry";
    endif;
    next_read_line := entry[v].line;
  endif;

  -- read stage
  if read_valid then
    alias l: read_line do
      if write_valid then
        if write_row = l.row then
          error "buffer row read and written in one cycle";
        endif;
      endif;

      for x: half_t do
        if isundefined(buffer[l.row][x]) then
          error "record carries unwritten buffer contents";
        endif;
        if l.written[x] then
          if buffer[l.row][x] != l.newest[x] then
            error "record data is not the newest store";
          endif;
        else
          if buffer[l.row][x] != STORES then
            error "unwritten half of a record is not zero";
          endif;
        endif;
      endfor;

      for s: store_t do
        if l.held[s] then
          if store[s].status != HELD | store[s].address != l.address then
            error "record holds a store of another line";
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
          undefine store[s].destination;
        endif;
      endfor;
    endalias;
  endif;

  -- write stage
  if write_valid then
    if write_allocate then
      buffer[write_row][0] := STORES;
      buffer[write_row][1] := STORES;
    endif;
    buffer[write_row][write_half] := write_id;
  endif;

  -- lookup
  popped := false;
  allocated_row := false;
  refilled := false;
  next_write_valid := false;
  if queue_valid then
    if queue_kind = IN_FLUSH then
      if !closing_present() then
        for e: entry_t do
          if entry[e].valid & !selected(e) then
            entry[e].closing := true;
            entry[e].aged := false;
          endif;
        endfor;
        popped := true;
      endif;

    else
      alias s: store[queue_id] do
        if s.status != QUEUED then
          error "unexpected store at lookup";
        endif;

        if queue_kind = IN_ZERO then
          s.status := DROPPED;
          undefine s.address;
          undefine s.half;
          undefine s.destination;
          popped := true;

        else
          hit := false;
          for e: entry_t do
            if hit_entry(e, s.address) then
              if hit then
                error "two open lines of one address";
              endif;
              hit := true;
              entry[e].line.written[s.half] := true;
              entry[e].line.newest[s.half] := queue_id;
              entry[e].line.held[queue_id] := true;
              entry[e].aged := false;
              next_write_valid := true;
              write_allocate := false;
              write_row := entry[e].line.row;
            endif;
          endfor;

          -- a miss takes the lowest free entry, else the selected one, else
          -- the victim
          undefine chosen;
          if !hit then
            for e: entry_t do
              if isundefined(chosen) & !entry[e].valid then
                chosen := e;
              endif;
            endfor;
            if isundefined(chosen) & select_valid then
              chosen := select_entry;
            endif;
            if isundefined(chosen) & victim then
              chosen := v;
            endif;
          endif;

          -- every available row is free of data and reference, so the
          -- first one stands for any of them
          if !hit & !isundefined(chosen) & any_row_available() then
            undefine r;
            for x: row_t do
              if isundefined(r) & row_available(x) then
                r := x;
              endif;
            endfor;
            if selected(chosen) | (victim & chosen = v) then
              refilled := true;
            endif;
            alias n: entry[chosen] do
              undefine n;
              n.valid := true;
              n.closing := false;
              n.aged := false;
              n.line.address := s.address;
              n.line.destination := s.destination;
              n.line.row := r;
              n.line.sequence := allocated[s.address];
              for x: half_t do
                n.line.written[x] := (x = s.half);
              endfor;
              n.line.newest[s.half] := queue_id;
              for t: store_t do
                n.line.held[t] := (t = queue_id);
              endfor;
              write_row := r;
            endalias;
            next_count[chosen] := 0;
            allocated[s.address] := allocated[s.address] + 1;
            allocated_row := true;
            next_write_valid := true;
            write_allocate := true;
            hit := true;
          endif;

          if hit then
            write_half := s.half;
            write_id := queue_id;
            s.status := HELD;
            undefine s.half;
            undefine s.destination;
            popped := true;
          endif;
        endif;
      endalias;
    endif;
  endif;

  if victim & !refilled then
    error "victim not refilled by its miss";
  endif;

  -- the selected entry leaves the CAM at the end of its select cycle
  if select_valid & !refilled then
    clear_entry(select_entry);
    next_count[select_entry] := 0;
  endif;

  write_valid := next_write_valid;
  if !write_valid then
    undefine write_allocate;
    undefine write_row;
    undefine write_half;
    undefine write_id;
  endif;

  -- the row taken at the last edge leaves the free list now, and the row
  -- read in this cycle is back on it from the next cycle
  for x: row_t do
    free[x] := row_available(x);
  endfor;
  if read_valid then
    if free[read_line.row] then
      error "returned row is already free";
    endif;
    free[read_line.row] := true;
    undefine buffer[read_line.row];
  endif;
  taken_valid := allocated_row;
  if allocated_row then
    taken_row := r;
  else
    undefine taken_row;
  endif;

  -- header builder, heads come from the records of the read stage
  if stamp_valid then
    if SINGLE_WRITE_BACK then
      if stamp_skipped |
         (hold[0].pending & hold[0].row = tag_row(stamp_destination)) then
        lanes := hold[0].lanes;
      else
        lanes := stamp_lanes;
      endif;
    else
      source_found := false;
      for i := 0 to 1 do
        if !source_found & hold[i].valid then
          if hold[i].row = tag_row(stamp_destination) then
            lanes := hold[i].lanes;
            source_found := true;
          endif;
        endif;
      endfor;
      if !source_found then
        if stamp_skipped then
          error "skipped tag read without a holding register";
        endif;
        lanes := stamp_lanes;
      endif;
    endif;

    tag := lanes[tag_lane(stamp_destination)];
    if tag != expected_tag[stamp_destination] then
      error "tags of one destination are not consecutive";
    endif;
    expected_tag[stamp_destination] := (tag + 1) % TAG_MODULUS;
    lanes[tag_lane(stamp_destination)] := (tag + 1) % TAG_MODULUS;
  endif;

  -- tag SRAM read of the head that arrives in this cycle
  skip_read := false;
  undefine read_row;
  if head_valid then
    head_row := tag_row(head_destination);
    skip_read := hold[0].pending & hold[0].row = head_row;
    if !skip_read then
      read_row := head_row;
    endif;
  endif;
  if hold[0].pending & !isundefined(read_row) then
    if hold[0].row = read_row then
      error "tag row read and written in one cycle";
    endif;
  endif;
  if !isundefined(read_row) then
    for l: lane_t do
      stamp_lanes[l] := 0;
      if read_row * TAG_LANES + l < DESTINATIONS then
        if tag_written[read_row * TAG_LANES + l] then
          stamp_lanes[l] := tag_sram[read_row][l];
        endif;
      endif;
    endfor;
  else
    undefine stamp_lanes;
  endif;

  -- tag SRAM write-back of the oldest pending row
  if hold[0].pending then
    tag_sram[hold[0].row][tag_lane(hold[0].destination)] :=
      hold[0].lanes[tag_lane(hold[0].destination)];
    tag_written[hold[0].destination] := true;
  endif;

  -- holding registers advance
  if SINGLE_WRITE_BACK then
    if stamp_valid then
      hold[0].valid := true;
      hold[0].pending := true;
      hold[0].row := tag_row(stamp_destination);
      hold[0].destination := stamp_destination;
      hold[0].lanes := lanes;
    else
      hold[0].pending := false;
    endif;
  else
    if hold[0].valid then
      hold[1] := hold[0];
      hold[1].pending := false;
    else
      clear_holding(1);
    endif;
    if stamp_valid then
      hold[0].valid := true;
      hold[0].pending := true;
      hold[0].row := tag_row(stamp_destination);
      hold[0].destination := stamp_destination;
      hold[0].lanes := lanes;
    else
      clear_holding(0);
    endif;
  endif;

  stamp_valid := head_valid;
  if head_valid then
    stamp_skipped := skip_read;
    stamp_destination := head_destination;
  else
    undefine stamp_skipped;
    undefine stamp_destination;
  endif;

  -- the arbiter passes a head of this slice, or one of another slice
  head_valid := read_valid | other < DESTINATIONS;
  if read_valid then
    head_destination := read_line.destination;
  elsif other < DESTINATIONS then
    head_destination := other;
  else
    undefine head_destination;
  endif;

  read_valid := select_valid | victim;
  read_line := next_read_line;

  select_valid := pick_valid;
  if pick_valid then
    select_entry := pick_entry;
  else
    undefine select_entry;
  endif;

  -- age limit reached in this cycle
  for e: entry_t do
    if bit(aging, e) & entry[e].valid & !entry[e].closing then
      entry[e].aged := true;
    endif;
    entry[e].count := next_count[e];
  endfor;

  if popped then
    queue_valid := false;
    undefine queue_kind;
    undefine queue_id;
  endif;
end;

function cycle_allowed(stall: boolean; aging: aging_t; v: entry_t; other: other_t): boolean;
begin
  return
    (stall -> (priority_candidate() | victim_taken(false))) &
    (forall e: entry_t do
       bit(aging, e) ->
         (entry[e].valid & !entry[e].closing & !entry[e].aged & !selected(e) &
          !(victim_taken(stall) & e = v))
     endforall) &
    (!victim_taken(stall) -> v = 0) &
    (other < DESTINATIONS -> (!read_valid & stores_sent < STORES));
end;

procedure take_store(kind: input_kind_t; a: address_t; h: half_t; d: destination_t);
begin
  queue_valid := true;
  queue_kind := kind;
  queue_id := stores_sent;
  store[stores_sent].status := QUEUED;
  store[stores_sent].address := a;
  if kind = IN_STORE then
    store[stores_sent].half := h;
    store[stores_sent].destination := d;
  endif;
  stores_sent := stores_sent + 1;
end;

function idle(): boolean;
begin
  return !queue_valid & !write_valid & !select_valid & !read_valid & !head_valid & !stamp_valid &
    (forall e: entry_t do !entry[e].valid endforall) &
    (forall s: store_t do store[s].status != QUEUED & store[s].status != HELD endforall);
end;

function aging_all(): aging_t;
var
  mask: aging_t;
  weight: aging_t;
begin
  mask := 0;
  weight := 1;
  for e: entry_t do
    if entry[e].valid & !entry[e].closing & !entry[e].aged & !selected(e) &
       !(victim_taken(false) & e = 0) then
      mask := mask + weight;
    endif;
    if e < ENTRIES - 1 then
      weight := weight * 2;
    endif;
  endfor;
  return mask;
end;

-- no input, no stall and every open entry at AGE_LIMIT, so every store and
-- flush taken so far must leave within DRAIN_LIMIT cycles. The cycles run
-- in one rule, because each of them is also a cycle rule. Every entry is
-- valid when a victim is taken, so entry 0 stands for the victim.
rule "drain"
  !idle()
==>
begin
  for i := 1 to DRAIN_LIMIT do
    if !idle() then
      cycle(false, aging_all(), 0, DESTINATIONS);
    endif;
  endfor;
  if !idle() then
    error "pipeline does not drain";
  endif;
end;

-- one clock cycle, with the beat that arrives at the input queue in it
ruleset stall: boolean; aging: aging_t; v: entry_t do
  rule "cycle"
    cycle_allowed(stall, aging, v, DESTINATIONS)
  ==>
  begin
    cycle(stall, aging, v, DESTINATIONS);
  end;

  -- a head of another slice takes one beat of the budget
  ruleset other: destination_t do
    rule "cycle with head of another slice"
      cycle_allowed(stall, aging, v, other)
    ==>
    begin
      cycle(stall, aging, v, other);
      stores_sent := stores_sent + 1;
    end;
  endruleset;

  rule "cycle with flush"
    cycle_allowed(stall, aging, v, DESTINATIONS) & flushes_sent < FLUSHES
  ==>
  begin
    cycle(stall, aging, v, DESTINATIONS);
    if !queue_valid then
      queue_valid := true;
      queue_kind := IN_FLUSH;
      flushes_sent := flushes_sent + 1;
    endif;
  end;

  ruleset a: address_t do
    rule "cycle with all-zero-mask store"
      cycle_allowed(stall, aging, v, DESTINATIONS) & stores_sent < STORES
    ==>
    begin
      cycle(stall, aging, v, DESTINATIONS);
      if !queue_valid then
        take_store(IN_ZERO, a, 0, 0);
      endif;
    end;

    ruleset h: half_t; d: destination_t do
      rule "cycle with store"
        cycle_allowed(stall, aging, v, DESTINATIONS) & stores_sent < STORES
      ==>
      begin
        cycle(stall, aging, v, DESTINATIONS);
        if !queue_valid then
          take_store(IN_STORE, a, h, d);
        endif;
      end;
    endruleset;
  endruleset;
endruleset;

invariant "a row is held by exactly one owner"
  forall r: row_t do
    (row_available(r) ? 1 : 0) +
    (read_valid & read_line.row = r ? 1 : 0) +
    (exists e: entry_t do entry[e].valid & entry[e].line.row = r endexists ? 1 : 0) = 1
    &
    (forall e: entry_t do forall f: entry_t do
       (e < f & entry[e].valid & entry[f].valid) -> entry[e].line.row != entry[f].line.row
     endforall endforall)
    &
    ((taken_valid & taken_row = r) ->
       (free[r] & exists e: entry_t do entry[e].valid & entry[e].line.row = r endexists))
  endforall;

invariant "every held store is in exactly one line"
  forall s: store_t do
    store[s].status = HELD ->
      ((exists e: entry_t do entry[e].valid & entry[e].line.held[s] endexists) !=
       (read_valid & read_line.held[s]))
      &
      !(exists e: entry_t do exists f: entry_t do
          e < f & entry[e].valid & entry[f].valid & entry[e].line.held[s] & entry[f].line.held[s]
        endexists endexists)
  endforall;

