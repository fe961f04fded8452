-- scaled sizes: the design has 256 crossing IDs, a window of 64, 32 slots, 8 banks, 3 or 4 lanes,
-- a queue of 16 stores to come and about 20 cycles from the issue to the commit. One lane here
-- stands for three, so a cluster of two fragments leaves it as two slices. Offsets 4 and 5 lie
-- ahead of the window (64 to 191 in the design) and 6 and 7 behind it.
-- The model runs twice: as it stands, and with DELAY 2, BANKED 1 and LANES 2 (build target
-- buffer_banks), which adds the banks, the reads slot by slot, the second lane and the FIFO bound.
const
  CROSSINGS: 8;
  BEHIND: 6;
  WINDOW: 4;
  SLOTS: 2;
  BANKS: 2;
  ROWS: 1;
  LATENCY: 2;
  MAX_FRAGMENTS: 2;
  FLIGHT: 2;
  DELAY: 3;
  BANKED: 0;
  LANES: 1;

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
  lanes_t: 1..LANES;
  run_t: 0..3;
  flight_t: 0..FLIGHT - 1;
  flight_count_t: 0..FLIGHT;
  age_t: 0..DELAY;
  reader_t: enum { READER_IDLE, READER_READING };
  entry_t: record
    crossing: crossing_t;
    accepted: boolean;
    two: boolean;
    age: age_t;
    low_valid: boolean;
    low: crossing_t;
  end;

var
  lanes: lanes_t;

  -- cluster assembler, and what the decision registered a cycle ahead needs of that cycle
  held: boolean;
  held_crossing: crossing_t;
  issue_wait: 0..2;
  empty_before: boolean;

  -- stores to come, oldest first, each with the lowest accepted crossing pushed at or after it
  flight_count: flight_count_t;
  flight: array [flight_t] of entry_t;

  -- lanes' output
  second_pending: boolean;
  second_count: count_t;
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

function max(a: 0..2 * CROSSINGS; b: 0..2 * CROSSINGS): 0..2 * CROSSINGS;
begin
  if a > b then return a; else return b; endif;
end;

-- lowest accepted crossing with a store to come, as an offset, or the window size
function protect(): boundary_t;
begin
  if flight_count > 0 & flight[0].low_valid then
    return min(forward(read_pointer, flight[0].low), WINDOW);
  else
    return WINDOW;
  endif;
end;

function lowest_in_flight(): boundary_t;
var lowest: boundary_t;
begin
  lowest := WINDOW;
  for k: flight_t do
    if k < flight_count & flight[k].accepted then
      lowest := min(lowest, min(forward(read_pointer, flight[k].crossing), WINDOW));
    endif;
  endfor;
  return lowest;
end;

-- closing follows N and never passes H
function latency_boundary(newest: seen_t; high: offset_t): boundary_t;
begin
  if newest >= LATENCY then
    return min(high + 1, newest - LATENCY + 1);
  else
    return 0;
  endif;
end;

-- newest crossing that has reached the issue or waits ahead, kept apart from N for the checks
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
  if lanes = 1 then return 2; else return 1; endif;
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

-- One cycle. arrive < CROSSINGS is a cluster whose header the assembler took last cycle, two
-- says it leaves the lanes as two slices, deliver is the fragment count of a first slice that
-- reaches the commit, stall a full record FIFO, expire the idle count at IDLE_LIMIT and full the
-- cluster FIFO at 232 entries.
procedure cycle(arrive: 0..CROSSINGS; two: boolean; deliver: count_t; stall: boolean;
                expire: boolean; full: boolean);
var candidate: boolean;
var x: crossing_t;
var wait: boolean;
var issue: boolean;
var verdict: boolean;
var accepted_issue: boolean;
var reach: crossing_t;
var d: crossing_t;
var stale: boolean;
var slice_valid: boolean;
var slice_crossing: crossing_t;
var slice_count: count_t;
var slice_accepted: boolean;
var slice_last: boolean;
var next_write_valid: array [bank_t] of boolean;
var next_write_address: array [bank_t] of address_t;
var next_write_crossing: array [bank_t] of crossing_t;
var i: offset_t;
var s: 0..SLOTS + MAX_FRAGMENTS;
var b: bank_t;
var finish: boolean;
var advance: boolean;
var count_now: fill_t;
var overflow_now: boolean;
var start_high: offset_t;
var start_closed: boundary_t;
var start_empty: boolean;
var start_fill: array [offset_t] of fill_t;
var start_overflow: array [offset_t] of boolean;
var blocked: boolean;
var prefetch_hit: boolean;
var boundary: boundary_t;
var reads_done: fill_t;
begin
  start_empty := empty;
  if !empty then
    start_closed := closed_count;
    start_high := high_offset;
  else
    start_closed := 0;
  endif;
  for k: offset_t do
    start_fill[k] := fill[k];
    start_overflow[k] := overflow[k];
  endfor;

  -- reader held at a crossing with a store to come, from the kept lowest crossing
  blocked := !empty & protect() = 0;

  -- The distance registered last cycle is the one from the read pointer after that cycle's
  -- advance, and a buffer that emptied in that cycle is still taken as full for the wait.
  candidate := held | arrive < CROSSINGS;
  accepted_issue := false;
  issue := false;
  if candidate then
    if held then
      x := held_crossing;
    else
      x := arrive;
    endif;
    if !empty_before then
      if empty then
        d := forward((last + 1) % CROSSINGS, x);
      else
        d := forward(read_pointer, x);
      endif;
    endif;
    stale := last_valid & forward(x, last) < WINDOW;
    wait := !empty_before & ahead(d) & !full;
    issue := !wait;
  endif;

  if issue then
    assert flight_count < FLIGHT "queue of stores to come overflows";
    if empty then
      verdict := !stale;
    else
      verdict := d < WINDOW & d >= closed_count;
      assert !(verdict & d <= high_offset & d + LATENCY <= seen_offset)
        "late cluster beyond the allowance accepted";
    endif;

    if verdict & empty then
      reach := LATENCY - 1;
      if last_valid & forward(last, x) <= LATENCY - 1 then
        reach := forward(last, x) - 1;
      endif;
      empty := false;
      read_pointer := (x + CROSSINGS - reach) % CROSSINGS;
      high_offset := reach;
      seen_offset := reach;
      closed_count := 0;
    elsif verdict then
      if d > high_offset then
        high_offset := d;
      endif;
      if d > seen_offset then
        seen_offset := d;
      endif;
    elsif !empty & ahead(d) & d > seen_offset then
      seen_offset := d;
    endif;
    note_arrival(x);
    accepted_issue := verdict;

    -- every issued cluster takes a queue entry, and an accepted one lowers the low of each
    for k: flight_t do
      if k < flight_count & verdict then
        if !flight[k].low_valid then
          flight[k].low_valid := true;
          flight[k].low := x;
        elsif forward(read_pointer, x) < forward(read_pointer, flight[k].low) then
          flight[k].low := x;
        endif;
      endif;
    endfor;

    -- a dropped cluster's crossing is never read again
    flight[flight_count].accepted := verdict;
    flight[flight_count].two := two;
    flight[flight_count].age := 0;
    flight[flight_count].low_valid := verdict;
    if verdict then
      flight[flight_count].crossing := x;
      flight[flight_count].low := x;
    else
      undefine flight[flight_count].crossing;
      undefine flight[flight_count].low;
    endif;
    flight_count := flight_count + 1;

    held := false;
    undefine held_crossing;
    if two then
      issue_wait := 2;
    else
      issue_wait := 1;
    endif;
  elsif candidate then
    held := true;
    held_crossing := x;

    -- announce: the waiting cluster is taken as N at once
    if !empty then
      if d > seen_offset then
        seen_offset := d;
      endif;
      note_arrival(x);
    endif;
  endif;

  -- slice at the lanes' output, the verdict taken from the oldest queue entry
  slice_valid := false;
  slice_last := false;
  if second_pending then
    slice_valid := true;
    slice_count := second_count;
    slice_last := true;
    second_pending := false;
    undefine second_count;
  elsif flight_count > 0 & flight[0].age = DELAY then
    slice_valid := true;
    slice_count := min(deliver, lanes);
    if deliver > lanes then
      second_pending := true;
      second_count := deliver - lanes;
    else
      slice_last := true;
    endif;
  endif;
  if slice_valid then
    slice_accepted := flight[0].accepted;
    if slice_accepted then
      slice_crossing := flight[0].crossing;
    endif;
  else
    slice_accepted := false;
  endif;

  -- fill counter read, add and write back, bank port registers load
  for k: bank_t do
    next_write_valid[k] := false;
    undefine next_write_address[k];
    undefine next_write_crossing[k];
  endfor;
  prefetch_hit := false;
  if slice_accepted then
    assert !start_empty & forward(read_pointer, slice_crossing) < BEHIND
      "slice stored into a crossing already read";
    assert forward(read_pointer, slice_crossing) < WINDOW "accepted store outside the window";
    prefetch_hit := prefetch_valid & slice_crossing = read_pointer;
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

  -- reader, from the registers at the start of the cycle
  finish := false;
  if reader = READER_READING then
    reads_done := reader_slot;
  else
    reads_done := 0;
  endif;
  if !start_empty & !stall then
    if reader = READER_IDLE & start_closed > 0 & !blocked then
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
    -- without the banks a crossing's records take one cycle, after any stalls
    elsif reader = READER_READING & BANKED = 0 then
      finish := true;
      if start_high > 0 & start_closed > 1 then
        prefetch_valid := true;
        prefetch_count := fill[index((read_pointer + 1) % CROSSINGS)];
        prefetch_overflow := overflow[index((read_pointer + 1) % CROSSINGS)];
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
          if start_high > 0 & start_closed > 1 then
            prefetch_valid := true;
            prefetch_count := fill[index((read_pointer + 1) % CROSSINGS)];
            prefetch_overflow := overflow[index((read_pointer + 1) % CROSSINGS)];
          endif;
        else
          reader_slot := reader_slot + 1;
        endif;
      endif;
    endif;
  elsif !start_empty & stall & reader = READER_READING then
    blocked_run := 0;
  endif;
  advance := finish;

  -- The count fetched ahead takes this cycle's commit to its crossing, and from the next cycle a
  -- later one, as the registered head count does. A count taken this cycle misses the commit.
  if prefetch_hit & prefetch_valid then
    prefetch_count := fill[index(read_pointer)];
    prefetch_overflow := overflow[index(read_pointer)];
  endif;
  if slice_accepted then
    assert !(slice_crossing = read_pointer & (reader = READER_READING | finish))
      "slice stored into a crossing already read";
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

  -- closing, with this cycle's raises and whatever is still on its way
  if !empty & !start_empty then
    if expire & !accepted_before & !slice_accepted & !issue then
      boundary := start_high + 1;
    else
      boundary := max(closed_count, latency_boundary(seen_offset, high_offset));
    endif;
    closed_count := boundary;

    -- every crossing up to H that lies L or more behind the newest crossing to reach the issue
    -- or wait ahead is closed by the end of the cycle
    assert closed_count >= high_offset + 1
           | closed_count + LATENCY >= forward(read_pointer, arrived) + 1
      "closing follows the newest crossing";
  endif;

  -- clear and advance. The buffer empties if R was H and nothing was accepted at the issue.
  if advance then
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
    if start_high = 0 & !accepted_issue then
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

  if start_empty & empty & expire & !accepted_before & !slice_accepted & last_valid then
    last_valid := false;
    undefine last;
    passed_valid := false;
    undefine passed;
  endif;

  -- the entry leaves with the cluster's last slice
  if slice_last then
    for k: flight_t do
      if k + 1 < flight_count then
        flight[k] := flight[k + 1];
      endif;
    endfor;
    flight_count := flight_count - 1;
    undefine flight[flight_count];
  endif;

  for k: bank_t do
    write_valid[k] := next_write_valid[k] & BANKED = 1;
    if write_valid[k] then
      write_address[k] := next_write_address[k];
      write_crossing[k] := next_write_crossing[k];
    else
      undefine write_address[k];
      undefine write_crossing[k];
    endif;
  endfor;

  for k: flight_t do
    if k < flight_count & flight[k].age < DELAY then
      flight[k].age := flight[k].age + 1;
    endif;
  endfor;
  if !issue & issue_wait > 0 then
    issue_wait := issue_wait - 1;
  endif;
  accepted_before := slice_accepted;
  empty_before := start_empty;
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
    for j: flight_t do
      shift(flight[j].crossing, k);
      shift(flight[j].low, k);
    endfor;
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

-- Clusters issue at least two cycles apart, three after a cluster of two slices. A cluster of
-- 0, 1 or 2 fragments reaches the commit DELAY cycles after its issue, with one lane as two
-- slices in consecutive cycles. The FIFO bound comes only with the banks, to stay within the
-- time limit.
ruleset arrive: 0..CROSSINGS; two: boolean; deliver: count_t; stall: boolean; expire: boolean;
        full: boolean do
  rule "cycle"
    (arrive = CROSSINGS | !held & issue_wait = 0)
    & (!two | (arrive < CROSSINGS | held) & lanes = 1)
    & (flight_count > 0 & flight[0].age = DELAY & !second_pending
       ? flight[0].two = (deliver > lanes)
       : deliver = 0)
    & (!expire | !accepted_before & (!empty | last_valid))
    & (!stall | !empty & (reader = READER_READING | closed_count > 0))
    & (!full | BANKED = 1 & (held | arrive < CROSSINGS) & !empty_before)
  ==>
  begin
    cycle(arrive, two, deliver, stall, expire, full);
    normalize();
  endrule;
endruleset;

ruleset value: lanes_t do
  startstate
  begin
    lanes := value;
    held := false;
    undefine held_crossing;
    issue_wait := 0;
    empty_before := true;
    flight_count := 0;
    for k: flight_t do
      undefine flight[k];
    endfor;
    second_pending := false;
    undefine second_count;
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

-- an accepted cluster on its way lies at or after R, in a crossing whose count is not yet taken
invariant "accepted cluster not sent with its crossing"
  forall k: flight_t do
    k < flight_count & flight[k].accepted
    -> !empty & forward(read_pointer, flight[k].crossing) < WINDOW
       & !(reader = READER_READING & flight[k].crossing = read_pointer)
  endforall;

invariant "protection differs from the lowest store to come"
  empty | protect() = lowest_in_flight();

invariant "reader works only on a closed crossing"
  reader = READER_IDLE | (!empty & closed_count > 0);

invariant "empty buffer holds nothing"
  empty -> forall i: offset_t do fill[i] = 0 & !overflow[i] endforall;
