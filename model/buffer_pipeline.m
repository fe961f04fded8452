-- scaled sizes: the design has 256 crossing IDs, a window of 64, 32 slots and 8 banks.
-- Offsets 4 and 5 lie ahead of the window (64 to 191 in the design) and 6 and 7 behind it.
const
  CROSSINGS: 8;
  BEHIND: 6;
  WINDOW: 4;
  SLOTS: 4;
  BANKS: 4;
  ROWS: 1;
  LATENCY: 2;
  MAX_FRAGMENTS: 4;

type
  crossing_t: 0..CROSSINGS - 1;
  offset_t: 0..WINDOW - 1;
  seen_t: 0..BEHIND - 1;
  boundary_t: 0..WINDOW;
  fill_t: 0..SLOTS;
  slot_t: 0..SLOTS - 1;
  bank_t: 0..BANKS - 1;
  address_t: 0..WINDOW * ROWS - 1;
  count_t: 0..MAX_FRAGMENTS;
  lanes_t: 3..4;
  gap_t: 1..2;
  run_t: 0..3;
  reader_t: enum { READER_IDLE, READER_READING };

var
  lanes: lanes_t;

  -- assembler and lanes output
  held: boolean;
  held_crossing: crossing_t;
  gap: gap_t;
  second_pending: boolean;
  second_crossing: crossing_t;
  second_count: count_t;
  second_accepted: boolean;
  accepted_before: boolean;

  -- fragment_commit registers
  empty: boolean;
  read_pointer: crossing_t;
  high_offset: offset_t;
  seen_offset: seen_t;
  closed_count: boundary_t;
  fill: array [offset_t] of fill_t;
  overflow: array [offset_t] of boolean;
  last_valid: boolean;
  last: crossing_t;

  -- bank port registers, one write per bank and cycle
  write_valid: array [bank_t] of boolean;
  write_address: array [bank_t] of address_t;
  write_crossing: array [bank_t] of crossing_t;

  -- bank contents, kept as the crossing that wrote each word
  bank: array [bank_t] of array [address_t] of crossing_t;

  -- crossing_reader
  reader: reader_t;
  reader_count: fill_t;
  reader_overflow: boolean;
  reader_slot: slot_t;
  blocked_run: run_t;
  prefetch_valid: boolean;
  prefetch_count: fill_t;
  prefetch_overflow: boolean;

  -- checks only
  passed_valid: boolean;
  passed: crossing_t;
  arrived: crossing_t;

function forward(origin: crossing_t; target: crossing_t): crossing_t;
begin
  return (target + CROSSINGS - origin) % CROSSINGS;
end;

function index(c: crossing_t): offset_t;
begin
  return c % WINDOW;
end;

function ahead(o: crossing_t): boolean;
begin
  return o >= WINDOW & o < BEHIND;
end;

function address(c: crossing_t; s: slot_t): address_t;
begin
  return index(c) * ROWS + s / BANKS;
end;

function min(a: 0..2 * CROSSINGS; b: 0..2 * CROSSINGS): 0..2 * CROSSINGS;
begin
  if a < b then return a; else return b; endif;
end;

function reach(c: crossing_t): crossing_t;
var reach_value: 0..CROSSINGS;
begin
  reach_value := LATENCY - 1;
  if last_valid then
    reach_value := min(reach_value, forward(last, c) - 1);
  endif;
  return reach_value;
end;

function closed(c: crossing_t): boolean;
begin
  return !empty & forward(read_pointer, c) < closed_count;
end;

-- closing follows N and never passes H
function latency_boundary(): boundary_t;
begin
  if seen_offset >= LATENCY then
    return min(high_offset + 1, seen_offset - LATENCY + 1);
  else
    return 0;
  endif;
end;

-- newest crossing that has reached the commit, kept apart from N for the checks
procedure note_arrival(c: crossing_t);
begin
  if !empty then
    if isundefined(arrived) then
      arrived := c;
    elsif forward(read_pointer, c) < BEHIND
          & forward(read_pointer, c) > forward(read_pointer, arrived) then
      arrived := c;
    endif;
  endif;
end;

function max_blocked(): run_t;
begin
  if lanes = 3 then return 2; else return 1; endif;
end;

procedure clear_prefetch();
begin
  prefetch_valid := false;
  undefine prefetch_count;
  undefine prefetch_overflow;
end;

procedure clear_reader();
begin
  reader := READER_IDLE;
  undefine reader_count;
  undefine reader_overflow;
  undefine reader_slot;
  blocked_run := 0;
end;

-- one cycle of the buffer, where cluster says whether the lanes present a first slice
procedure cycle(cluster: boolean; c: crossing_t; count: count_t; stall: boolean; expire: boolean);
var slice_valid: boolean;
var slice_crossing: crossing_t;
var slice_count: count_t;
var slice_accepted: boolean;
var next_write_valid: array [bank_t] of boolean;
var next_write_address: array [bank_t] of address_t;
var next_write_crossing: array [bank_t] of crossing_t;
var o: crossing_t;
var i: offset_t;
var s: 0..SLOTS + MAX_FRAGMENTS;
var b: bank_t;
var finish: boolean;
var count_now: fill_t;
var overflow_now: boolean;
var old_high: crossing_t;
var start_closed: boundary_t;
var start_empty: boolean;
var start_fill: array [offset_t] of fill_t;
var start_overflow: array [offset_t] of boolean;
var accepted_now: boolean;
var reads_done: fill_t;
begin
  start_empty := empty;
  if !empty then
    start_closed := closed_count;
  else
    start_closed := 0;
  endif;
  for k: offset_t do
    start_fill[k] := fill[k];
    start_overflow[k] := overflow[k];
  endfor;
  if !empty then
    old_high := (read_pointer + high_offset) % CROSSINGS;
  endif;

  -- slice at the lanes' output
  slice_valid := false;
  if second_pending then
    slice_valid := true;
    slice_crossing := second_crossing;
    slice_count := second_count;
    slice_accepted := second_accepted;
    second_pending := false;
    undefine second_crossing;
    undefine second_count;
    undefine second_accepted;
  elsif cluster & !start_empty & start_closed = 0 & ahead(forward(read_pointer, c)) then
    -- Waits at the assembler while crossing R is open, and is taken as N at once. The model
    -- decides this where the slice meets the commit, after every earlier cluster has committed,
    -- so the wait while the buffer restarts is always met.
    held := true;
    held_crossing := c;
    if forward(read_pointer, c) > seen_offset then
      seen_offset := forward(read_pointer, c);
    endif;
  elsif cluster then
    slice_valid := true;
    slice_crossing := c;
    slice_count := min(count, lanes);
    if empty then
      slice_accepted := !(last_valid & forward(c, last) < WINDOW);
    else
      o := forward(read_pointer, c);
      slice_accepted := o < WINDOW & o >= closed_count;
      if !slice_accepted & ahead(o) & o > seen_offset then
        seen_offset := o;
      endif;
    endif;
    if count > lanes then
      second_pending := true;
      second_crossing := c;
      second_count := count - lanes;
      second_accepted := slice_accepted;
    endif;
  endif;
  accepted_now := slice_valid & slice_accepted;

  -- fill counter read, add and write back, bank port registers load
  for k: bank_t do
    next_write_valid[k] := false;
    undefine next_write_address[k];
    undefine next_write_crossing[k];
  endfor;
  if accepted_now then
    if empty then
      empty := false;
      read_pointer := (slice_crossing + CROSSINGS - reach(slice_crossing)) % CROSSINGS;
      high_offset := forward(read_pointer, slice_crossing);
      seen_offset := high_offset;
      closed_count := 0;
    else
      if forward(read_pointer, slice_crossing) > high_offset then
        high_offset := forward(read_pointer, slice_crossing);
      endif;
      if forward(read_pointer, slice_crossing) > seen_offset then
        seen_offset := forward(read_pointer, slice_crossing);
      endif;
    endif;
    i := index(slice_crossing);
    for k: 0..MAX_FRAGMENTS - 1 do
      if k < slice_count then
        s := fill[i] + k;
        if s < SLOTS then
          b := s % BANKS;
          assert !next_write_valid[b] "two fragments of a slice in one bank";
          next_write_valid[b] := true;
          next_write_address[b] := address(slice_crossing, s);
          next_write_crossing[b] := slice_crossing;
        else
          overflow[i] := true;
        endif;
      endif;
    endfor;
    fill[i] := min(fill[i] + slice_count, SLOTS);
  endif;

  if cluster then
    note_arrival(c);
  endif;

  -- reader, from the registers at the start of the cycle
  -- (stall stands for a full record FIFO)
  finish := false;
  if reader = READER_READING then
    reads_done := reader_slot;
  else
    reads_done := 0;
  endif;
  if !start_empty & !stall then
    if reader = READER_IDLE & start_closed > 0 then
      if passed_valid then
        assert forward(passed, read_pointer) >= 1
               & forward(passed, read_pointer) <= CROSSINGS - WINDOW "crossing passed out of order";
      endif;
      if prefetch_valid then
        count_now := prefetch_count;
        overflow_now := prefetch_overflow;
        clear_prefetch();
      else
        count_now := start_fill[index(read_pointer)];
        overflow_now := start_overflow[index(read_pointer)];
      endif;
      if count_now = 0 then
        finish := true;
      else
        reader := READER_READING;
        reader_count := count_now;
        reader_overflow := overflow_now;
        reader_slot := 0;
        blocked_run := 0;
      endif;
    elsif reader = READER_READING then
      b := reader_slot % BANKS;
      if write_valid[b] then
        blocked_run := blocked_run + 1;
        assert blocked_run <= max_blocked() "bank read blocked too often in a row";
      else
        blocked_run := 0;
        assert !isundefined(bank[b][address(read_pointer, reader_slot)])
               & bank[b][address(read_pointer, reader_slot)] = read_pointer
          "reader read a word its write had not reached";
        undefine bank[b][address(read_pointer, reader_slot)];
        reads_done := reader_slot + 1;
        if reader_slot + 1 = reader_count then
          finish := true;
          if high_offset > 0 & start_closed > 1 then
            prefetch_valid := true;
            prefetch_count := start_fill[index((read_pointer + 1) % CROSSINGS)];
            prefetch_overflow := start_overflow[index((read_pointer + 1) % CROSSINGS)];
          endif;
        else
          reader_slot := reader_slot + 1;
        endif;
      endif;
    endif;
  elsif !start_empty & stall & reader = READER_READING then
    blocked_run := 0;
  endif;

  -- bank writes of the slice committed last cycle land, after any read of another bank
  for k: bank_t do
    if write_valid[k] then
      assert !empty & forward(read_pointer, write_crossing[k]) <= high_offset
             & (write_crossing[k] != read_pointer | (write_address[k] % ROWS) * BANKS + k >= reads_done)
        "bank write lands in a slot already read or cleared";
      bank[k][write_address[k]] := write_crossing[k];
    endif;
  endfor;

  -- clear and advance. The buffer empties only if this cycle's commit left H where it was.
  if finish then
    i := index(read_pointer);
    assert fill[i] = start_fill[i] & start_fill[i] = (reader = READER_READING ? reader_count : 0)
           & overflow[i] = (reader = READER_READING ? reader_overflow : false)
      "fragments committed after the count was read";
    fill[i] := 0;
    overflow[i] := false;
    clear_reader();
    passed_valid := true;
    passed := read_pointer;
    last_valid := true;
    last := read_pointer;
    if high_offset = 0 then
      empty := true;
      undefine read_pointer;
      undefine high_offset;
      undefine seen_offset;
      undefine closed_count;
      undefine arrived;
      clear_prefetch();
    else
      read_pointer := (read_pointer + 1) % CROSSINGS;
      high_offset := high_offset - 1;
      seen_offset := seen_offset - 1;
      closed_count := closed_count - 1;
    endif;
  endif;

  -- closing. An expired idle count closes nothing in a cycle that accepts a slice,
  -- because that slice's crossing may be the one the reader fetches next cycle. The latency
  -- close holds in the cycle of an accepted first slice whose second slice follows, since a
  -- raised N could otherwise close its crossing between the two.
  if !empty then
    if !(accepted_now & second_pending) & closed_count < latency_boundary() then
      closed_count := latency_boundary();
    endif;
    if expire & !accepted_before & !accepted_now then
      if !start_empty then
        closed_count := forward(read_pointer, old_high) + 1;
      endif;
    endif;
  elsif expire & !accepted_before & !accepted_now & last_valid then
    last_valid := false;
    undefine last;
    passed_valid := false;
    undefine passed;
  endif;

  for k: bank_t do
    write_valid[k] := next_write_valid[k];
    if next_write_valid[k] then
      write_address[k] := next_write_address[k];
      write_crossing[k] := next_write_crossing[k];
    else
      undefine write_address[k];
      undefine write_crossing[k];
    endif;
  endfor;

  if cluster & !held then
    gap := 1;
  else
    gap := 2;
  endif;
  accepted_before := accepted_now;
end;

-- crossing IDs matter only relative to each other, so every state is rotated to put
-- the read pointer (or the last crossing) at crossing 0
procedure shift(var c: crossing_t; k: crossing_t);
begin
  if !isundefined(c) then
    c := (c + CROSSINGS - k) % CROSSINGS;
  endif;
end;

function moved(a: address_t; k: crossing_t): address_t;
begin
  return ((a / ROWS + WINDOW - k % WINDOW) % WINDOW) * ROWS + a % ROWS;
end;

procedure normalize();
var k: crossing_t;
var old_fill: array [offset_t] of fill_t;
var old_overflow: array [offset_t] of boolean;
var old_bank: array [bank_t] of array [address_t] of crossing_t;
begin
  if !empty then
    k := read_pointer;
  elsif last_valid then
    k := last;
  elsif held then
    k := held_crossing;
  else
    k := 0;
  endif;

  if k != 0 then
    shift(read_pointer, k);
    shift(last, k);
    shift(passed, k);
    shift(arrived, k);
    shift(held_crossing, k);
    shift(second_crossing, k);
    for i: offset_t do
      old_fill[i] := fill[i];
      old_overflow[i] := overflow[i];
    endfor;
    for i: offset_t do
      fill[(i + WINDOW - k % WINDOW) % WINDOW] := old_fill[i];
      overflow[(i + WINDOW - k % WINDOW) % WINDOW] := old_overflow[i];
    endfor;
    for b: bank_t do
      if write_valid[b] then
        write_address[b] := moved(write_address[b], k);
        shift(write_crossing[b], k);
      endif;
      for a: address_t do
        if isundefined(bank[b][a]) then
          undefine old_bank[b][a];
        else
          old_bank[b][a] := bank[b][a];
        endif;
      endfor;
      for a: address_t do
        if isundefined(old_bank[b][a]) then
          undefine bank[b][moved(a, k)];
        else
          bank[b][moved(a, k)] := (old_bank[b][a] + CROSSINGS - k) % CROSSINGS;
        endif;
      endfor;
    endfor;
  endif;
end;

-- first slices at least two cycles apart, with clusters of 0, 1, 3 or 4 fragments
ruleset c: crossing_t; count: count_t; stall: boolean; expire: boolean do
  rule "cycle with a new cluster"
    !held & !second_pending & gap = 2 & count != 2
  ==>
  begin
    cycle(true, c, count, stall, expire);
    normalize();
  endrule;
endruleset;

ruleset count: count_t; stall: boolean; expire: boolean do
  rule "cycle with the held cluster"
    held & gap = 2 & count != 2 & (empty | forward(read_pointer, held_crossing) < WINDOW)
  ==>
  var c: crossing_t;
  begin
    c := held_crossing;
    held := false;
    undefine held_crossing;
    cycle(true, c, count, stall, expire);
    normalize();
  endrule;
endruleset;

ruleset stall: boolean; expire: boolean do
  rule "cycle without a new cluster"
    true
  ==>
  begin
    cycle(false, 0, 0, stall, expire);
    normalize();
  endrule;
endruleset;

ruleset value: lanes_t do
  startstate
  begin
    lanes := value;
    held := false;
    undefine held_crossing;
    gap := 2;
    second_pending := false;
    undefine second_crossing;
    undefine second_count;
    undefine second_accepted;
    accepted_before := false;
    empty := true;
    undefine read_pointer;
    undefine high_offset;
    undefine seen_offset;
    undefine closed_count;
    for i: offset_t do
      fill[i] := 0;
      overflow[i] := false;
    endfor;
    last_valid := false;
    undefine last;
    for k: bank_t do
      write_valid[k] := false;
      undefine write_address[k];
      undefine write_crossing[k];
      for a: address_t do
        undefine bank[k][a];
      endfor;
    endfor;
    clear_reader();
    clear_prefetch();
    passed_valid := false;
    undefine passed;
    undefine arrived;
  endstartstate;
endruleset;

invariant "closing never passes the high crossing"
  empty | closed_count <= high_offset + 1;

invariant "N never below H"
  empty | seen_offset >= high_offset;

-- every crossing up to H that lies L or more behind the newest crossing to reach the
-- commit is closed by the end of the cycle
invariant "closing follows the newest crossing"
  empty | second_pending
  | closed_count >= high_offset + 1
  | closed_count + LATENCY >= forward(read_pointer, arrived) + 1;

invariant "reader works only on a closed crossing"
  reader = READER_IDLE | (!empty & closed_count > 0);

invariant "empty buffer holds nothing"
  empty -> forall i: offset_t do fill[i] = 0 & !overflow[i] endforall;
