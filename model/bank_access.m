-- CONSTANTS

const
  ROWS: 3;
  ENTRIES: 2;
  MACRO_DEPTH: 2;                                 -- accesses between grant and macro completion
  WRITE_DEPTH: 2;                                 -- update writes on their way to the buffer
  REPORT_DEPTH: 3;                                -- landing and drain reports on their way to the pipes
  LAG_LIMIT: 3;
  WALKERS: 1;
  WALKER_TURN: 0;                                 -- 1 lets walker reads go ahead of a full buffer (ECO 1)

  -- fault switches, all 0 for the specified rules
  FAULT_FREE_AT_COMPLETION: 0;                    -- a draining entry stays until its macro write and takes writes
  FAULT_EARLY_LANDING: 0;                         -- the pipes see a landing at once, ahead of older drain reports

-- TYPES

type
  Row: 0..ROWS - 1;
  EntryIndex: 0..ENTRIES - 1;
  MacroIndex: 0..MACRO_DEPTH - 1;
  WriteIndex: 0..WRITE_DEPTH - 1;
  ReportIndex: 0..REPORT_DEPTH - 1;
  Lag: 0..LAG_LIMIT;                              -- writes landed for the row since this copy was current
  Requester: enum { UPDATE, WALKER0, WALKER1 };
  Phase: enum { IDLE, REQUESTED, GRANTED };
  Holding: enum { FREE, HELD, DRAINING };
  Access: enum { READ, DRAIN };
  Notice: enum { LANDED, DRAINED };

  Port: record
    phase: Phase;
    row: Row;
  end;

  Entry: record
    holding: Holding;
    row: Row;
    data: Lag;
  end;

  Operation: record
    access: Access;
    owner: Requester;
    row: Row;
    data: Lag;                                    -- drain data
    entry: EntryIndex;
  end;

  Report: record
    notice: Notice;
    row: Row;
  end;

-- STATE

var
  port: array [Requester] of Port;
  entry: array [EntryIndex] of Entry;
  memory: array [Row] of Lag;
  macro: array [MacroIndex] of Operation;
  macro_count: 0..MACRO_DEPTH;
  write: array [WriteIndex] of Row;
  write_count: 0..WRITE_DEPTH;
  report: array [ReportIndex] of Report;
  report_count: 0..REPORT_DEPTH;
  copy: array [Row] of boolean;                   -- rows the pipes take as buffered
  unlanded: array [Row] of 0..WRITE_DEPTH + REPORT_DEPTH;  -- writes the pipes have not seen land
  turn: Requester;                                -- walker that goes first

-- HELPERS

function older(x: Lag): Lag;
begin
  if x = LAG_LIMIT then
    return x;
  endif;
  return x + 1;
end;

function buffer_full(): boolean;
begin
  return forall i: EntryIndex do entry[i].holding = HELD end;
end;

function holds(r: Row): boolean;
begin
  return exists i: EntryIndex do entry[i].holding != FREE & entry[i].row = r end;
end;

-- A row stays reserved while the pipes hold it as buffered or have a write to
-- it that they have not seen land.
function reserved_rows(): 0..ROWS;
var
  count: 0..ROWS;
begin
  count := 0;
  for r: Row do
    if copy[r] | unlanded[r] > 0 then
      count := count + 1;
    endif;
  end;
  return count;
end;

function admitted(r: Row): boolean;
begin
  return copy[r] | unlanded[r] > 0 | reserved_rows() < ENTRIES;
end;

procedure send_report(n: Notice; r: Row);
begin
  assert report_count < REPORT_DEPTH "report queue overflow";
  report[report_count].notice := n;
  report[report_count].row := r;
  report_count := report_count + 1;
end;

procedure push_macro(a: Access; owner: Requester; r: Row);
begin
  macro[macro_count].access := a;
  macro[macro_count].owner := owner;
  macro[macro_count].row := r;
  macro_count := macro_count + 1;
end;

-- A read returns the buffered entry on a hit. On a miss it returns the array
-- as the macro leaves it, after every drain granted ahead of the read.
function read_data(r: Row): Lag;
begin
  for i: EntryIndex do
    if entry[i].holding != FREE & entry[i].row = r then
      return entry[i].data;
    endif;
  end;
  for m := MACRO_DEPTH - 1 to 0 by -1 do
    if m < macro_count & macro[m].access = DRAIN & macro[m].row = r then
      return macro[m].data;
    endif;
  end;
  return memory[r];
end;

procedure grant_read(q: Requester);
begin
  assert read_data(port[q].row) = 0 "read returned stale data";
  push_macro(READ, q, port[q].row);
  port[q].phase := GRANTED;
end;

procedure grant_drain(i: EntryIndex);
begin
  push_macro(DRAIN, UPDATE, entry[i].row);
  undefine macro[macro_count - 1].owner;
  macro[macro_count - 1].data := entry[i].data;
  macro[macro_count - 1].entry := i;
  if FAULT_FREE_AT_COMPLETION = 1 then
    entry[i].holding := DRAINING;
  else
    send_report(DRAINED, entry[i].row);
    entry[i].holding := FREE;
    undefine entry[i].row;
    undefine entry[i].data;
  endif;
end;

function walker_waiting(): boolean;
begin
  return port[WALKER0].phase = REQUESTED | port[WALKER1].phase = REQUESTED;
end;

-- STARTING STATE

startstate "idle"
begin
  for q: Requester do
    port[q].phase := IDLE;
    undefine port[q].row;
  end;
  for i: EntryIndex do
    entry[i].holding := FREE;
    undefine entry[i].row;
    undefine entry[i].data;
  end;
  for r: Row do
    memory[r] := 0;
    copy[r] := false;
    unlanded[r] := 0;
  end;
  undefine macro;
  macro_count := 0;
  undefine write;
  write_count := 0;
  undefine report;
  report_count := 0;
  turn := WALKER0;
end;

-- REQUESTERS

ruleset q: Requester; r: Row do
  rule "read request"
    port[q].phase = IDLE & (q != WALKER1 | WALKERS = 2)
  ==>
  begin
    port[q].phase := REQUESTED;
    port[q].row := r;
  end;
end;

ruleset r: Row do
  rule "update write"
    write_count < WRITE_DEPTH & admitted(r)
  ==>
  begin
    write[write_count] := r;
    write_count := write_count + 1;
    unlanded[r] := unlanded[r] + 1;
  end;
end;

-- ARBITER, ONE GRANT AT A TIME

rule "grant update read"
  macro_count < MACRO_DEPTH & port[UPDATE].phase = REQUESTED
==>
begin
  grant_read(UPDATE);
end;

rule "grant walker read"
  macro_count < MACRO_DEPTH & port[UPDATE].phase != REQUESTED & (WALKER_TURN = 1 | !buffer_full())
  & walker_waiting()
==>
var
  w: Requester;
begin
  w := turn;
  if port[w].phase != REQUESTED then
    if w = WALKER0 then w := WALKER1; else w := WALKER0; endif;
  endif;
  grant_read(w);
  if w = WALKER0 then turn := WALKER1; else turn := WALKER0; endif;
end;

-- Any held entry may go first, which covers every drain order. Admission
-- reserves a row for every write, so no write forces a drain here.
ruleset i: EntryIndex do
  rule "grant drain"
    macro_count < MACRO_DEPTH & port[UPDATE].phase != REQUESTED & entry[i].holding = HELD
    & ((WALKER_TURN = 0 & buffer_full()) | !walker_waiting())
    & report_count < REPORT_DEPTH
  ==>
  begin
    grant_drain(i);
  end;
end;

-- BANK

rule "macro completes"
  macro_count > 0
  & (macro[0].access = READ | FAULT_FREE_AT_COMPLETION = 0 | report_count < REPORT_DEPTH)
==>
begin
  alias head: macro[0] do
    if head.access = READ then
      assert port[head.owner].phase = GRANTED & port[head.owner].row = head.row "unexpected read data";
      port[head.owner].phase := IDLE;
      undefine port[head.owner].row;
    else
      memory[head.row] := head.data;
      if FAULT_FREE_AT_COMPLETION = 1 then
        assert entry[head.entry].holding = DRAINING & entry[head.entry].row = head.row
          "drain completed for an entry it did not own";
        send_report(DRAINED, head.row);
        entry[head.entry].holding := FREE;
        undefine entry[head.entry].row;
        undefine entry[head.entry].data;
      endif;
      if holds(head.row) then
        undefine memory[head.row];
      endif;
    endif;
  end;
  for m: MacroIndex do
    if m + 1 < macro_count then
      macro[m] := macro[m + 1];
    endif;
  end;
  macro_count := macro_count - 1;
  undefine macro[macro_count];
end;

-- A landing makes every other copy of the row one write older.
rule "write lands"
  write_count > 0 & (report_count < REPORT_DEPTH | FAULT_EARLY_LANDING = 1)
==>
var
  r: Row;
  done: boolean;
begin
  r := write[0];
  for k: WriteIndex do
    if k + 1 < write_count then
      write[k] := write[k + 1];
    endif;
  end;
  write_count := write_count - 1;
  undefine write[write_count];

  if !isundefined(memory[r]) then
    memory[r] := older(memory[r]);
  endif;
  for m: MacroIndex do
    if m < macro_count & macro[m].access = DRAIN & macro[m].row = r then
      macro[m].data := older(macro[m].data);
    endif;
  end;

  done := false;
  for i: EntryIndex do
    if !done & entry[i].holding != FREE & entry[i].row = r then
      entry[i].data := 0;
      done := true;
    endif;
  end;
  for i: EntryIndex do
    if !done & entry[i].holding = FREE then
      entry[i].holding := HELD;
      entry[i].row := r;
      entry[i].data := 0;
      undefine memory[r];
      done := true;
    endif;
  end;
  assert done "write buffer overflow";

  if FAULT_EARLY_LANDING = 1 then
    unlanded[r] := unlanded[r] - 1;
    copy[r] := true;
  else
    send_report(LANDED, r);
  endif;
end;

-- PIPES

rule "report arrives"
  report_count > 0
==>
begin
  alias head: report[0] do
    if head.notice = LANDED then
      assert unlanded[head.row] > 0 "landing report without a write in flight";
      unlanded[head.row] := unlanded[head.row] - 1;
      copy[head.row] := true;
    else
      assert copy[head.row] "drain report for a row the pipes do not hold";
      copy[head.row] := false;
    endif;
  end;
  for k: ReportIndex do
    if k + 1 < report_count then
      report[k] := report[k + 1];
    endif;
  end;
  report_count := report_count - 1;
  undefine report[report_count];
end;

-- PROPERTIES

invariant "buffered rows are reserved"
  forall r: Row do
    holds(r) -> (copy[r] | unlanded[r] > 0)
  end;

invariant "one entry a row"
  forall i: EntryIndex do
    forall j: EntryIndex do
      (i != j & entry[i].holding != FREE & entry[j].holding != FREE) -> entry[i].row != entry[j].row
    end
  end;

invariant "entries hold the newest data"
  forall i: EntryIndex do
    entry[i].holding = HELD -> entry[i].data = 0
  end;

liveness "bank settles"
  write_count = 0 & macro_count = 0 & report_count = 0
  & (forall i: EntryIndex do entry[i].holding = FREE end)
  & (forall r: Row do !copy[r] & !isundefined(memory[r]) & memory[r] = 0 end)
  & (forall q: Requester do port[q].phase = IDLE end);
