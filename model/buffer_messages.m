-- scaled sizes: the design has 256 crossing IDs, a window of 64, 32 slots and 4 lanes.
-- Offsets 4 to 7 lie ahead of the window (64 to 191 in the design) and 8 to 11 behind it.
const
  CROSSINGS: 12;
  WINDOW: 4;
  SLOTS: 2;
  LANES: 2;
  MAX_FRAGMENTS: 3;
  MAX_LATENCY: 3;
  MAX_LATE: 3;
  FLIGHT: 1;

type
  crossing_t: 0..CROSSINGS - 1;
  offset_t: 0..WINDOW - 1;
  boundary_t: 0..WINDOW;
  fill_t: 0..SLOTS;
  latency_t: 1..MAX_LATENCY;
  allowance_t: 0..MAX_LATENCY;
  count_t: 0..MAX_FRAGMENTS;
  late_t: 0..MAX_LATE;
  jump_t: 2..CROSSINGS - 1;
  skip_t: 2..MAX_LATENCY;
  step_t: 0..MAX_LATENCY;
  seen_t: 0..CROSSINGS - WINDOW - 1;
  flight_t: 0..FLIGHT - 1;
  flight_count_t: 0..FLIGHT;
  flight_entry_t: record
    crossing: crossing_t;
    count: count_t;
  end;
  quiet_t: enum { QUIET_NONE, QUIET_CLOSED, QUIET_FORGOTTEN };
  reader_t: enum { READER_IDLE, READER_SENDING };

var
  -- link source and assembler
  newest: crossing_t;
  source_started: boolean;
  held: boolean;
  held_crossing: crossing_t;
  held_step: step_t;

  -- accepted clusters between the issue and the commit of their last slice, oldest first
  flight_count: flight_count_t;
  flight: array [flight_t] of flight_entry_t;

  -- fragment_commit
  latency: latency_t;
  empty: boolean;
  read_pointer: crossing_t;
  high_offset: offset_t;
  seen_offset: seen_t;
  closed_count: boundary_t;
  fill: array [offset_t] of fill_t;
  overflow: array [offset_t] of boolean;
  last_valid: boolean;
  last: crossing_t;

  -- crossing_reader
  reader: reader_t;
  reader_count: fill_t;
  reader_overflow: boolean;
  reader_sent: fill_t;
  prefetch_valid: boolean;
  prefetch_count: fill_t;
  prefetch_overflow: boolean;

  -- checks only, where clean holds while the link keeps to the in-window envelope
  owner: array [offset_t] of crossing_t;
  passed_valid: boolean;
  passed: crossing_t;
  arrived: crossing_t;
  clean: boolean;
  allowance: allowance_t;
  quiet: quiet_t;
  reset_used: boolean;

function forward(origin: crossing_t; target: crossing_t): crossing_t;
begin
  return (target + CROSSINGS - origin) % CROSSINGS;
end;

function behind(c: crossing_t; distance: crossing_t): crossing_t;
begin
  return (c + CROSSINGS - distance) % CROSSINGS;
end;

function index(c: crossing_t): offset_t;
begin
  return c % WINDOW;
end;

function ahead(o: crossing_t): boolean;
begin
  return o >= WINDOW & o < CROSSINGS - WINDOW;
end;

function min(a: 0..2 * CROSSINGS; b: 0..2 * CROSSINGS): 0..2 * CROSSINGS;
begin
  if a < b then return a; else return b; endif;
end;

-- window start on reacquisition, never at or before the last crossing passed
function reach(c: crossing_t): crossing_t;
var reach_value: 0..CROSSINGS;
begin
  reach_value := latency - 1;
  if last_valid then
    reach_value := min(reach_value, forward(last, c) - 1);
  endif;
  return reach_value;
end;

-- lowest crossing that an accepted cluster still has to be stored into, as an offset
function flight_floor(): boundary_t;
var floor: boundary_t;
begin
  floor := WINDOW;
  for k: flight_t do
    if k < flight_count then
      floor := min(floor, min(forward(read_pointer, flight[k].crossing), WINDOW));
    endif;
  endfor;
  return floor;
end;

-- closing follows N and never passes H, whatever is still on its way
function latency_boundary(): boundary_t;
begin
  if seen_offset >= latency then
    return min(high_offset + 1, seen_offset - latency + 1);
  else
    return 0;
  endif;
end;

-- the reader waits at a crossing with a store to come, even once it is closed
function reader_blocked(): boolean;
begin
  return flight_floor() = 0;
end;

function reader_busy(): boolean;
begin
  return !empty & (closed_count > 0 | closed_count < latency_boundary() | reader != READER_IDLE);
end;

-- no core reset follows, because from arbitrary traffic it reaches no state that the
-- traffic cannot reach from the start
procedure spoil();
begin
  clean := false;
  reset_used := true;
  source_started := false;
  undefine newest;
  undefine allowance;
  undefine quiet;
end;

procedure clear_window();
begin
  for i: offset_t do
    fill[i] := 0;
    overflow[i] := false;
    undefine owner[i];
  endfor;
end;

procedure clear_reader();
begin
  reader := READER_IDLE;
  undefine reader_count;
  undefine reader_overflow;
  undefine reader_sent;
  prefetch_valid := false;
  undefine prefetch_count;
  undefine prefetch_overflow;
end;

procedure set_empty();
begin
  empty := true;
  undefine read_pointer;
  undefine high_offset;
  undefine seen_offset;
  undefine closed_count;
  undefine arrived;
end;

procedure clear_held();
begin
  held := false;
  undefine held_crossing;
  undefine held_step;
end;

procedure clear_flight();
begin
  flight_count := 0;
  for k: flight_t do
    undefine flight[k];
  endfor;
end;

-- closing takes the raise at once, as the design closes in the cycle of the raise
procedure raise_seen(c: crossing_t);
begin
  if forward(read_pointer, c) > seen_offset then
    seen_offset := forward(read_pointer, c);
  endif;
  if closed_count < latency_boundary() then
    closed_count := latency_boundary();
  endif;
end;

-- newest crossing that has reached the issue, kept apart from N for the checks
procedure note_arrival(c: crossing_t);
begin
  if !empty then
    if isundefined(arrived) then
      arrived := c;
    elsif forward(read_pointer, c) < CROSSINGS - WINDOW
          & forward(read_pointer, c) > forward(read_pointer, arrived) then
      arrived := c;
    endif;
  endif;
end;

-- Fragments of one slice take the next slots of their crossing. The count fetched ahead for
-- the reader follows a store into its crossing, as the registered head count does.
procedure store(c: crossing_t; count: count_t);
var i: offset_t;
begin
  assert !empty & forward(read_pointer, c) < CROSSINGS - WINDOW
         & !(reader = READER_SENDING & c = read_pointer) "slice stored into a crossing already read";
  assert forward(read_pointer, c) < WINDOW "slice stored outside the window";
  i := index(c);
  for k: 1..MAX_FRAGMENTS do
    if k <= count then
      if fill[i] < SLOTS then
        assert isundefined(owner[i]) | owner[i] = c "slot owned by another crossing";
        owner[i] := c;
        fill[i] := fill[i] + 1;
      else
        overflow[i] := true;
      endif;
    endif;
  endfor;
  if prefetch_valid
     & c = (reader = READER_SENDING ? (read_pointer + 1) % CROSSINGS : read_pointer) then
    prefetch_count := fill[i];
    prefetch_overflow := overflow[i];
  endif;
end;

-- window decision at the issue
function accept(c: crossing_t): boolean;
var o: crossing_t;
begin
  if empty then
    return !(last_valid & forward(c, last) < WINDOW);
  else
    o := forward(read_pointer, c);
    return o < WINDOW & o >= closed_count;
  endif;
end;

-- The verdict travels with the cluster, and only an accepted cluster with fragments has
-- anything left to do at the commit.
procedure issue(c: crossing_t; count: count_t);
var taken: boolean;
begin
  taken := accept(c);
  if taken then
    if empty then
      empty := false;
      read_pointer := behind(c, reach(c));
      high_offset := forward(read_pointer, c);
      seen_offset := high_offset;
      closed_count := 0;
    else
      if forward(read_pointer, c) > high_offset then
        high_offset := forward(read_pointer, c);
      endif;
      raise_seen(c);
    endif;
  elsif !empty & ahead(forward(read_pointer, c)) then
    raise_seen(c);
  endif;
  note_arrival(c);

  if taken & count > 0 then
    flight[flight_count].crossing := c;
    flight[flight_count].count := count;
    flight_count := flight_count + 1;
  endif;
end;

-- a cluster ahead of the window waits at the assembler whether crossing R is open or closed,
-- and fragment_commit takes its crossing as N at once
function waits(c: crossing_t): boolean;
begin
  return !empty & ahead(forward(read_pointer, c));
end;

procedure hold(c: crossing_t);
begin
  held := true;
  held_crossing := c;
  raise_seen(c);
  note_arrival(c);
end;

-- crossing IDs matter only relative to each other, so every state is rotated to put
-- the read pointer (or the last crossing, or the newest one) at crossing 0
procedure shift(var c: crossing_t; k: crossing_t);
begin
  if !isundefined(c) then
    c := (c + CROSSINGS - k) % CROSSINGS;
  endif;
end;

procedure normalize();
var k: crossing_t;
var old_fill: array [offset_t] of fill_t;
var old_overflow: array [offset_t] of boolean;
var old_owner: array [offset_t] of crossing_t;
begin
  if !empty then
    k := read_pointer;
  elsif last_valid then
    k := last;
  elsif source_started then
    k := newest;
  elsif held then
    k := held_crossing;
  else
    k := 0;
  endif;

  if k != 0 then
    shift(newest, k);
    shift(held_crossing, k);
    for j: flight_t do
      shift(flight[j].crossing, k);
    endfor;
    shift(read_pointer, k);
    shift(last, k);
    shift(passed, k);
    shift(arrived, k);
    for i: offset_t do
      old_fill[i] := fill[i];
      old_overflow[i] := overflow[i];
      if isundefined(owner[i]) then
        undefine old_owner[i];
      else
        old_owner[i] := owner[i];
      endif;
    endfor;
    for i: offset_t do
      fill[i] := old_fill[(i + k) % WINDOW];
      overflow[i] := old_overflow[(i + k) % WINDOW];
      if isundefined(old_owner[(i + k) % WINDOW]) then
        undefine owner[i];
      else
        owner[i] := (old_owner[(i + k) % WINDOW] + CROSSINGS - k) % CROSSINGS;
      endif;
    endfor;
  endif;
end;

-- link source, with clusters of 0 (marker), 1 or 3 fragments, the last in two slices
procedure after_clean_send(acquired: boolean; grown: allowance_t);
begin
  if acquired then
    allowance := min(forward(read_pointer, newest) + 1, latency);
  else
    allowance := grown;
  endif;
  quiet := QUIET_NONE;
end;

-- a marker for the next crossing may come while the reader is still behind, the other link
-- rules only once it has sent every closed crossing
ruleset count: count_t do
  rule "cluster for the next crossing"
    clean & !held & (count = 0 | flight_count < FLIGHT & !reader_busy()) & count != 2
  ==>
  var taken: boolean;
  var acquired: boolean;
  begin
    if source_started then
      newest := (newest + 1) % CROSSINGS;
    else
      newest := 0;
      source_started := true;
    endif;
    if waits(newest) then
      hold(newest);
      held_step := 1;
    else
      taken := accept(newest);
      acquired := empty & taken;
      assert taken "next crossing dropped";
      issue(newest, count);
      after_clean_send(acquired, min(allowance + 1, latency));
    endif;
    normalize();
  endrule;
endruleset;

ruleset late: late_t; count: count_t do
  rule "cluster for a late crossing"
    clean & source_started & !held & (count = 0 | flight_count < FLIGHT) & !reader_busy() & late < latency & count != 2
  ==>
  var c: crossing_t;
  var taken: boolean;
  var acquired: boolean;
  begin
    c := behind(newest, late);
    if waits(c) then
      hold(c);
      held_step := 0;
    else
      taken := accept(c);
      acquired := empty & taken;
      if late < allowance then
        assert taken "late cluster within the allowance dropped";
      endif;
      issue(c, count);
      after_clean_send(acquired, allowance);
    endif;
    normalize();
  endrule;
endruleset;

-- A marker for a crossing that lies at or below H and L or more behind N meets it closed and is
-- dropped, even while an earlier cluster of that crossing is still on its way. Dropped, it leaves
-- the state as it was.
ruleset o: offset_t do
  rule "cluster beyond the late allowance"
    clean & !held & !empty & o <= high_offset & o + latency <= seen_offset
  ==>
  var c: crossing_t;
  begin
    c := (read_pointer + o) % CROSSINGS;
    assert !accept(c) "late cluster beyond the allowance accepted";
    issue(c, 0);
    normalize();
  endrule;
endruleset;

-- the crossings skipped are sent later as late clusters
ruleset skip: skip_t; count: count_t do
  rule "cluster ahead of late crossings"
    clean & source_started & !held & (count = 0 | flight_count < FLIGHT) & !reader_busy() & skip <= latency & count != 2
  ==>
  var taken: boolean;
  var acquired: boolean;
  begin
    newest := (newest + skip) % CROSSINGS;
    if waits(newest) then
      hold(newest);
      held_step := skip;
    else
      taken := accept(newest);
      acquired := empty & taken;
      assert taken "cluster ahead of late crossings dropped";
      issue(newest, count);
      after_clean_send(acquired, min(allowance + skip, latency));
    endif;
    normalize();
  endrule;
endruleset;

-- the link resumes after a pause only into an empty buffer, so this cluster never waits
ruleset jump: jump_t; count: count_t do
  rule "cluster after a pause"
    clean & source_started & !held & (count = 0 | flight_count < FLIGHT) & !reader_busy() & count != 2
    & ((quiet = QUIET_CLOSED & jump + latency - 1 <= CROSSINGS - WINDOW) | quiet = QUIET_FORGOTTEN)
  ==>
  var taken: boolean;
  var acquired: boolean;
  begin
    newest := (newest + jump) % CROSSINGS;
    taken := accept(newest);
    acquired := empty & taken;
    assert taken "cluster after a pause dropped";
    issue(newest, count);
    after_clean_send(acquired, 1);
    normalize();
  endrule;
endruleset;

-- Traffic outside the envelope: any crossing, any time nothing is in flight. At the FIFO bound a
-- cluster ahead of the window goes on at once and is dropped at its issue. A cluster released
-- there after waiting reaches the same state, since its wait has already taken it as N.
ruleset c: crossing_t; count: count_t; bound: boolean do
  rule "cluster for any crossing"
    !held & flight_count < FLIGHT & count != 2 & (!bound | waits(c) & count = 0)
  ==>
  begin
    spoil();
    if waits(c) & !bound then
      hold(c);
    else
      issue(c, count);
    endif;
    normalize();
  endrule;
endruleset;

-- the held cluster's size is chosen when it goes on, since nothing depends on it before
ruleset count: count_t do
  rule "held cluster goes on"
    held & (count = 0 | flight_count < FLIGHT) & (empty | forward(read_pointer, held_crossing) < WINDOW) & count != 2
  ==>
  var taken: boolean;
  begin
    taken := accept(held_crossing);
    assert taken "held cluster dropped";
    issue(held_crossing, count);

    -- a restart here keeps the allowance, since the skipped crossings may still come late
    if clean then
      after_clean_send(false, min(allowance + held_step, latency));
    endif;
    clear_held();
    normalize();
  endrule;
endruleset;

-- a cluster of three fragments commits as two slices, one after the other
rule "slice at the commit"
  flight_count > 0
==>
begin
  if flight[0].count > LANES then
    store(flight[0].crossing, LANES);
    flight[0].count := flight[0].count - LANES;
  else
    store(flight[0].crossing, flight[0].count);
    for k: flight_t do
      if k + 1 < flight_count then
        flight[k] := flight[k + 1];
      endif;
    endfor;
    flight_count := flight_count - 1;
    undefine flight[flight_count];
  endif;
  normalize();
endrule;

-- closing catches up after a LATENCY write, and otherwise comes with the raise
rule "latency close"
  !empty & closed_count < latency_boundary()
==>
begin
  closed_count := latency_boundary();
  normalize();
endrule;

rule "idle close"
  !empty & closed_count < high_offset + 1
==>
begin
  closed_count := high_offset + 1;
  if clean then
    allowance := 0;
    if quiet = QUIET_NONE & closed_count = high_offset + 1 then
      quiet := QUIET_CLOSED;
    endif;
  endif;
  normalize();
endrule;

rule "idle forget"
  empty & last_valid
==>
begin
  last_valid := false;
  undefine last;
  passed_valid := false;
  undefine passed;
  if clean then
    quiet := QUIET_FORGOTTEN;
  endif;
  normalize();
endrule;

ruleset value: latency_t do
  rule "latency write"
    value != latency
  ==>
  begin
    latency := value;
    spoil();
    normalize();
  endrule;
endruleset;

-- crossing_reader
procedure pass_crossing();
var i: offset_t;
begin
  if passed_valid then
    assert forward(passed, read_pointer) >= 1
           & forward(passed, read_pointer) <= CROSSINGS - WINDOW "crossing passed out of order";
  endif;
  passed_valid := true;
  passed := read_pointer;

  i := index(read_pointer);
  fill[i] := 0;
  overflow[i] := false;
  undefine owner[i];
  last_valid := true;
  last := read_pointer;

  if high_offset = 0 then
    set_empty();
  else
    read_pointer := (read_pointer + 1) % CROSSINGS;
    high_offset := high_offset - 1;
    seen_offset := seen_offset - 1;
    closed_count := closed_count - 1;
  endif;
end;

rule "read crossing"
  !empty & reader = READER_IDLE & closed_count > 0 & !reader_blocked()
==>
var i: offset_t;
var count: fill_t;
var flag: boolean;
begin
  i := index(read_pointer);
  if prefetch_valid then
    count := prefetch_count;
    flag := prefetch_overflow;
    prefetch_valid := false;
    undefine prefetch_count;
    undefine prefetch_overflow;
  else
    count := fill[i];
    flag := overflow[i];
  endif;

  if count = 0 then
    assert fill[i] = 0 "fragments of a skipped crossing lost";
    pass_crossing();
  else
    reader := READER_SENDING;
    reader_count := count;
    reader_overflow := flag;
    reader_sent := 0;
  endif;
  normalize();
endrule;

rule "fragment record"
  reader = READER_SENDING
==>
var i: offset_t;
begin
  i := index(read_pointer);
  assert owner[i] = read_pointer "fragment record of another crossing";
  reader_sent := reader_sent + 1;

  if reader_sent = reader_count then
    assert fill[i] = reader_count & overflow[i] = reader_overflow "fragments lost uncounted";
    reader := READER_IDLE;
    undefine reader_count;
    undefine reader_overflow;
    undefine reader_sent;
    pass_crossing();
  endif;
  normalize();
endrule;

-- next count is fetched while the last record goes out, only for a crossing already closed
rule "prefetch next count"
  reader = READER_SENDING & reader_sent + 1 = reader_count & !prefetch_valid
  & high_offset > 0 & closed_count > 1
==>
var i: offset_t;
begin
  i := index((read_pointer + 1) % CROSSINGS);
  prefetch_valid := true;
  prefetch_count := fill[i];
  prefetch_overflow := overflow[i];
  normalize();
endrule;

-- core reset of the assembler, lanes, buffer and reader, once on a path so that the
-- liveness checks cannot reach an empty buffer through it alone
rule "core reset"
  !reset_used
==>
begin
  reset_used := true;
  clear_held();
  clear_flight();
  set_empty();
  clear_window();
  last_valid := false;
  undefine last;
  clear_reader();
  passed_valid := false;
  undefine passed;
  if clean then
    allowance := 0;
    quiet := QUIET_FORGOTTEN;
  endif;
  normalize();
endrule;

-- L = 1 comes only through a LATENCY write, outside the envelope, to stay within the time limit
ruleset value: 2..MAX_LATENCY do
  startstate
  begin
    undefine newest;
    source_started := false;
    clear_held();
    clear_flight();
    latency := value;
    set_empty();
    clear_window();
    last_valid := false;
    undefine last;
    clear_reader();
    passed_valid := false;
    undefine passed;
    reset_used := false;
    clean := true;
    allowance := 0;
    quiet := QUIET_FORGOTTEN;
  endstartstate;
endruleset;

invariant "closing never passes the high crossing"
  empty | closed_count <= high_offset + 1;

invariant "N never below H"
  empty | seen_offset >= high_offset;

-- once the latency close has run, every crossing up to H that lies L or more behind the
-- newest crossing to reach the issue is closed
invariant "closing follows the newest crossing"
  empty | closed_count < latency_boundary()
  | closed_count >= high_offset + 1
  | closed_count + latency >= forward(read_pointer, arrived) + 1;

-- an accepted cluster on its way lies at or after R, in a crossing whose count is not yet taken
invariant "accepted cluster not sent with its crossing"
  forall k: flight_t do
    k < flight_count
    -> !empty & forward(read_pointer, flight[k].crossing) < WINDOW
       & !(reader = READER_SENDING & flight[k].crossing = read_pointer)
  endforall;

invariant "stored fragments belong to open window crossings"
  forall i: offset_t do
    fill[i] > 0 | overflow[i]
    -> !empty & index(owner[i]) = i & forward(read_pointer, owner[i]) <= high_offset
  endforall;

invariant "reader sends only closed crossings"
  reader = READER_IDLE | (!empty & closed_count > 0);

invariant "prefetched count belongs to a closed crossing"
  !prefetch_valid
  | (!empty & reader = READER_SENDING & high_offset > 0 & closed_count > 1)
  | (!empty & reader = READER_IDLE & closed_count > 0);

liveness "buffer returns to empty"
  empty;

liveness "held cluster goes on"
  !held;
