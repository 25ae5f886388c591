-- CONSTANTS

const
  READ_STAGE: 1;                                  -- a granted pair passes its banks
  ADJUST_STAGE: 2;
  BUFFER_STAGE: 3;                                -- result enters the write buffer at the end of this stage
  HISTORY: BUFFER_STAGE - READ_STAGE;             -- cycles of results kept for forwarding
  LAST_STAGE: ADJUST_STAGE + HISTORY;
  BUFFER_ENTRIES: 2;
  WALKER_AGE_LIMIT: BUFFER_STAGE - ADJUST_STAGE;
  STALL_LIMIT: BUFFER_STAGE + 1;
  LAG_LIMIT: 2 * LAST_STAGE + 1;
  RANK_LIMIT: 2 * ADJUST_STAGE + 1;
  FOLD_CHOICE: 0;                                 -- 0 for every fold, 1 to 3 for one of them
  WALKER_SIGNATURES: 2;                           -- signatures that walkers read, from S0

  -- walker turn of ECO 1, 0 for release 1.1
  WALKER_TURN: 0;
  LOSS_LIMIT: BUFFER_STAGE;                       -- losses in a row after which two walkers at a bank hold the pipes
  WALKER_WAIT_LIMIT: BUFFER_STAGE + 1;

  -- update-first bit of ECO 2, 0 keeps the bit cleared
  UPDATE_FIRST: 0;
  WALKER_SYMMETRY: 0;                             -- 1 merges states that differ only in the walkers' numbers

  -- fault switches, all 0 for the specified rules
  FAULT_NO_SPLIT: 0;                              -- a pair on one bank with two keys is not split
  FAULT_MATCH_SIGNATURE: 0;                       -- pairing, forwarding and skipping compare signatures
  FAULT_SKIP_ON_HISTORY: 0;                       -- a read is skipped on any history hit
  FAULT_SLOT_GRANT: 0;                            -- a split holds only slot 1 and port 0 refills slot 0
  FAULT_UNCOUNTED_WRITES: 0;                      -- admission ignores writes in flight
  FAULT_TURN_WITHOUT_FORCED: 0;                   -- a forced drain is no loss to an update, for the stall and the count
  FAULT_NO_LONG_WAIT: 0;                          -- both walkers at a bank never hold the pipes
  FAULT_IDLE_DRAIN_ESTIMATE: 0;                   -- admission lets a full buffer drain in every cycle without a read
  FAULT_IDLE_DRAIN_WHILE_SET: 0;                  -- as above, only while the update-first bit is set
  FAULT_BOUND_AT_CLEAR: 0;                        -- the wait after a clear is counted from the clear's own cycle
  FAULT_BOUND_WHILE_SET: 0;                       -- the wait is counted while the update-first bit is set too

-- TYPES

type
  Stage: 0..LAST_STAGE;
  Slot: 0..1;
  Signature: 0..1;
  Event: 0..2;                                    -- 0 is idle, otherwise signature plus one
  Lookups: 0..3;                                  -- walker reads of each signature, one bit each
  Request: 0..WALKER_SIGNATURES;                  -- 0 is none, otherwise signature plus one
  WalkerIndex: 0..1;
  Level: 0..BUFFER_ENTRIES + 2;                   -- buffer entries as the admission estimates them
  Bank: 0..1;
  Row: 0..1;
  EntryIndex: 0..BUFFER_ENTRIES - 1;
  Occupancy: 0..BUFFER_ENTRIES;
  Lag: 0..LAG_LIMIT;                              -- updates applied to the key since this copy was current
  Rank: 0..RANK_LIMIT;                            -- older updates to the key not yet applied
  Fold: enum { SPREAD, ONE_BANK, SHARED_KEY };
  Decision: enum { EMPTY, WHOLE, FIRST, HELD };

  Update: record
    valid: boolean;
    signature: Signature;
    rank: Rank;
    reads: boolean;
    writes: boolean;
    data: Lag;                                    -- read data until the adjust, result after it
  end;

  Entry: record
    valid: boolean;
    row: Row;
    data: Lag;
  end;

  Walker: record
    valid: boolean;                               -- request held at its bank
    signature: Signature;
    wait: 0..WALKER_WAIT_LIMIT + 1;               -- cycles lost at the bank
    losses: 0..LOSS_LIMIT;                        -- cycles in a row lost to an update read or forced drain
  end;

-- STATE

var
  fold: Fold;
  pipe: array [Stage] of array [Slot] of Update;
  memory: array [Bank] of array [Row] of Lag;
  buffer: array [Bank] of array [EntryIndex] of Entry;
  stall: 0..STALL_LIMIT;
  open: array [Slot] of boolean;                  -- ports that take an event this cycle
  walker: array [WalkerIndex] of Walker;
  priority: array [Bank] of WalkerIndex;          -- walker that goes first when both ask
  buffer_seen: array [Bank] of Occupancy;         -- buffer entries a cycle ago, as the pipes see them
  update_first: boolean;                          -- CONTROL bit 1 as the grant stage sees it this cycle

-- SIGNATURE FOLD

function bank_of(s: Signature): Bank;
begin
  if fold = SPREAD & s = 1 then
    return 1;
  endif;
  return 0;
end;

function row_of(s: Signature): Row;
begin
  if fold = ONE_BANK & s = 1 then
    return 1;
  endif;
  return 0;
end;

function same_key(a: Signature; b: Signature): boolean;
begin
  return bank_of(a) = bank_of(b) & row_of(a) = row_of(b);
end;

-- The pipe compares keys. The fault switch makes it compare signatures, which
-- differ for two signatures that share a key.
function matches(a: Signature; b: Signature): boolean;
begin
  if FAULT_MATCH_SIGNATURE = 1 then
    return a = b;
  endif;
  return same_key(a, b);
end;

-- HELPERS

function older(x: Lag): Lag;
begin
  if x = LAG_LIMIT then
    return x;
  endif;
  return x + 1;
end;

function occupancy(b: Bank): Occupancy;
var
  count: Occupancy;
begin
  count := 0;
  for i: EntryIndex do
    if buffer[b][i].valid then
      count := count + 1;
    endif;
  end;
  return count;
end;

function visible(b: Bank; r: Row): Lag;
begin
  for i: EntryIndex do
    if buffer[b][i].valid & buffer[b][i].row = r then
      return buffer[b][i].data;
    endif;
  end;
  return memory[b][r];
end;

-- Skip the read while an older update to the key is between its read and its
-- buffer write, because only then is its result sure to be in the history at
-- this slot's adjust.
function skip_end(): Stage;
begin
  if FAULT_SKIP_ON_HISTORY = 1 then
    return LAST_STAGE;
  endif;
  return BUFFER_STAGE;
end;

function skips(s: Signature): boolean;
begin
  for stage := READ_STAGE + 1 to skip_end() do
    for k: Slot do
      if pipe[stage][k].valid & matches(pipe[stage][k].signature, s) then
        return true;
      endif;
    end;
  end;
  return false;
end;

procedure vacate(var u: Update);
begin
  u.valid := false;
  undefine u.signature;
  undefine u.rank;
  undefine u.reads;
  undefine u.writes;
  undefine u.data;
end;

-- GRANT AT STAGE 0

function split_needed(): boolean;
begin
  return FAULT_NO_SPLIT = 0
       & pipe[0][0].valid & pipe[0][1].valid
       & !matches(pipe[0][0].signature, pipe[0][1].signature)
       & bank_of(pipe[0][0].signature) = bank_of(pipe[0][1].signature);
end;

function same_key_pair(): boolean;
begin
  return pipe[0][0].valid & pipe[0][1].valid
       & matches(pipe[0][0].signature, pipe[0][1].signature);
end;

-- Every row that holds a buffer entry or has a write in flight keeps its entry
-- reserved, so a pair is admitted only while the rows of the bank, its own
-- write included, fit the buffer.
function admitted(first: boolean; second: boolean): boolean;
var
  reserved: array [Row] of boolean;
  count: 0..2;
begin
  for bank: Bank do
    for r: Row do
      reserved[r] := false;
    end;
    for i: EntryIndex do
      if buffer[bank][i].valid then
        reserved[buffer[bank][i].row] := true;
      endif;
    end;
    for s := 1 to BUFFER_STAGE do
      for k: Slot do
        if FAULT_UNCOUNTED_WRITES = 0
           & pipe[s][k].valid & pipe[s][k].writes & bank_of(pipe[s][k].signature) = bank then
          reserved[row_of(pipe[s][k].signature)] := true;
        endif;
      end;
    end;
    if first & !(second & same_key_pair()) & bank_of(pipe[0][0].signature) = bank then
      reserved[row_of(pipe[0][0].signature)] := true;
    endif;
    if second & bank_of(pipe[0][1].signature) = bank then
      reserved[row_of(pipe[0][1].signature)] := true;
    endif;
    count := 0;
    for r: Row do
      if reserved[r] then
        count := count + 1;
      endif;
    end;
    if count > BUFFER_ENTRIES then
      return false;
    endif;
  end;
  return true;
end;

-- WALKER TURN

function walker_at(w: WalkerIndex; b: Bank): boolean;
begin
  return walker[w].valid & bank_of(walker[w].signature) = b;
end;

function walker_wants(b: Bank): boolean;
begin
  return walker_at(0, b) | walker_at(1, b);
end;

function buffered(b: Bank; r: Row): boolean;
begin
  return exists i: EntryIndex do buffer[b][i].valid & buffer[b][i].row = r end;
end;

function read_before(b: Bank): boolean;
begin
  return exists k: Slot do
    pipe[READ_STAGE + 1][k].valid & pipe[READ_STAGE + 1][k].reads
    & bank_of(pipe[READ_STAGE + 1][k].signature) = b
  end;
end;

function read_now(b: Bank): boolean;
begin
  return exists k: Slot do
    pipe[READ_STAGE][k].valid & pipe[READ_STAGE][k].reads
    & bank_of(pipe[READ_STAGE][k].signature) = b & !skips(pipe[READ_STAGE][k].signature)
  end;
end;

-- The write flag is gone once the result is in the buffer, so last cycle's
-- write is found from its pair.
function write_before(b: Bank): boolean;
begin
  alias pair: pipe[BUFFER_STAGE + 1] do
    return exists k: Slot do
      pair[k].valid & bank_of(pair[k].signature) = b
      & !(k = 0 & pair[1].valid & matches(pair[0].signature, pair[1].signature))
    end;
  end;
end;

function write_at(stage: Stage; b: Bank): boolean;
begin
  return exists k: Slot do
    pipe[stage][k].valid & pipe[stage][k].writes & bank_of(pipe[stage][k].signature) = b
  end;
end;

-- A write-back arriving at a full buffer with a row it does not hold
function forced(b: Bank): boolean;
begin
  return occupancy(b) = BUFFER_ENTRIES
       & exists k: Slot do
           pipe[BUFFER_STAGE][k].valid & pipe[BUFFER_STAGE][k].writes
           & bank_of(pipe[BUFFER_STAGE][k].signature) = b
           & !buffered(b, row_of(pipe[BUFFER_STAGE][k].signature))
         end;
end;

-- A walker at the bank loses this cycle to an update.
function blocked(b: Bank): boolean;
begin
  return read_now(b) | (FAULT_TURN_WITHOUT_FORCED = 0 & forced(b));
end;

function long_wait(b: Bank): boolean;
begin
  return FAULT_NO_LONG_WAIT = 0 & walker_at(0, b) & walker_at(1, b)
       & (walker[0].losses = LOSS_LIMIT | walker[1].losses = LOSS_LIMIT);
end;

function walker_pick(b: Bank): WalkerIndex;
begin
  if walker_at(0, b) & walker_at(1, b) then
    return priority[b];
  endif;
  if walker_at(1, b) then
    return 1;
  endif;
  return 0;
end;

function walker_wins(w: WalkerIndex): boolean;
var
  b: Bank;
begin
  if !walker[w].valid then
    return false;
  endif;
  b := bank_of(walker[w].signature);
  return !read_now(b) & !forced(b) & walker_pick(b) = w;
end;

function idle_drains(): boolean;
begin
  return FAULT_IDLE_DRAIN_ESTIMATE = 1 | (FAULT_IDLE_DRAIN_WHILE_SET = 1 & update_first);
end;

function buffer_step(level: Level; read: boolean; write: boolean; asked: boolean): Level;
var
  next: Level;
begin
  next := level;
  if level >= BUFFER_ENTRIES & !read & (write | !asked | idle_drains()) then
    next := next - 1;
  endif;
  if write then
    next := next + 1;
  endif;
  return next;
end;

-- The pipes see each buffer as it stood a cycle ago. They carry it through
-- that cycle as if a walker asked for the bank, since they no longer know,
-- and through this one with the walkers they see.
function buffer_danger(b: Bank): boolean;
var
  level: Level;
begin
  level := buffer_step(buffer_seen[b], read_before(b), write_before(b), true);
  level := buffer_step(level, read_now(b), write_at(BUFFER_STAGE, b), walker_wants(b));
  return level >= BUFFER_ENTRIES & write_at(BUFFER_STAGE - 1, b);
end;

function would_read(k: Slot): boolean;
begin
  if k = 1 & same_key_pair() then
    return false;
  endif;
  for stage := READ_STAGE to skip_end() - 1 do
    for j: Slot do
      if pipe[stage][j].valid & matches(pipe[stage][j].signature, pipe[0][k].signature) then
        return false;
      endif;
    end;
  end;
  return true;
end;

-- A slot bound for a bank where a walker loses this cycle holds the pair, and
-- so does a read that may meet a write-back at a full buffer.
function turn_holds(first: boolean; second: boolean): boolean;
var
  b: Bank;
begin
  for k: Slot do
    if (k = 0 & first) | (k = 1 & second) then
      b := bank_of(pipe[0][k].signature);
      if !update_first & walker_wants(b) & (blocked(b) | long_wait(b)) then
        return true;
      endif;
      if would_read(k) & buffer_danger(b) then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function allowed(first: boolean; second: boolean): boolean;
begin
  if WALKER_TURN = 1 then
    return !turn_holds(first, second);
  endif;
  return admitted(first, second);
end;

function decision(): Decision;
begin
  if !pipe[0][0].valid & !pipe[0][1].valid then
    return EMPTY;
  endif;
  if split_needed() then
    if allowed(true, false) then
      return FIRST;
    endif;
    return HELD;
  endif;
  if allowed(pipe[0][0].valid, pipe[0][1].valid) then
    return WHOLE;
  endif;
  return HELD;
end;

procedure open_ports();
var
  d: Decision;
begin
  d := decision();
  open[0] := d = EMPTY | d = WHOLE | FAULT_SLOT_GRANT = 1 & d = FIRST;
  open[1] := d = EMPTY | d = WHOLE;
end;

-- BANK ACCESS

-- A walker read misses only results still on their way to the buffer. The
-- first one it misses is one update newer than what it sees.
function walker_age_ok(s: Signature; seen: Lag): boolean;
begin
  if seen = 0 then
    return true;
  endif;
  for stage := ADJUST_STAGE + 1 to BUFFER_STAGE do
    for k: Slot do
      if pipe[stage][k].valid & same_key(pipe[stage][k].signature, s) & pipe[stage][k].data = seen - 1 then
        return stage - ADJUST_STAGE <= WALKER_AGE_LIMIT;
      endif;
    end;
  end;
  return false;
end;

procedure drain(b: Bank);
begin
  memory[b][buffer[b][0].row] := buffer[b][0].data;
  for i: EntryIndex do
    if i < BUFFER_ENTRIES - 1 then
      buffer[b][i] := buffer[b][i + 1];
    endif;
  end;
  buffer[b][BUFFER_ENTRIES - 1].valid := false;
  undefine buffer[b][BUFFER_ENTRIES - 1].row;
  undefine buffer[b][BUFFER_ENTRIES - 1].data;
end;

procedure enter(b: Bank; r: Row; d: Lag);
var
  done: boolean;
begin
  done := false;
  for i: EntryIndex do
    if !done & buffer[b][i].valid & buffer[b][i].row = r then
      assert d <= buffer[b][i].data "older result replaced a buffer entry";
      buffer[b][i].data := d;
      done := true;
    endif;
  end;
  for i: EntryIndex do
    if !done & !buffer[b][i].valid then
      buffer[b][i].valid := true;
      buffer[b][i].row := r;
      buffer[b][i].data := d;
      undefine memory[b][r];
      done := true;
    endif;
  end;
  assert done "write buffer overflow";
end;

-- ADJUST

-- Once an update is applied every stored copy of its key is one update older,
-- and every later update to the key has one fewer update ahead of it.
procedure apply(s: Signature);
begin
  if !isundefined(memory[bank_of(s)][row_of(s)]) then
    memory[bank_of(s)][row_of(s)] := older(memory[bank_of(s)][row_of(s)]);
  endif;
  for i: EntryIndex do
    if buffer[bank_of(s)][i].valid & buffer[bank_of(s)][i].row = row_of(s) then
      buffer[bank_of(s)][i].data := older(buffer[bank_of(s)][i].data);
    endif;
  end;
  for stage: Stage do
    for k: Slot do
      alias u: pipe[stage][k] do
        if u.valid & same_key(u.signature, s) then
          if !isundefined(u.data) then
            u.data := older(u.data);
          endif;
          if stage <= ADJUST_STAGE & !isundefined(u.rank) then
            if u.rank > 0 then
              u.rank := u.rank - 1;
            endif;
          endif;
        endif;
      end;
    end;
  end;
end;

procedure adjust(k: Slot);
var
  found: boolean;
  source: Lag;
begin
  alias u: pipe[ADJUST_STAGE][k] do
    assert u.rank = 0 "update applied ahead of an older update to its key";
    found := false;

    -- slot 0 of the same pair
    if k = 1 & pipe[ADJUST_STAGE][0].valid & matches(pipe[ADJUST_STAGE][0].signature, u.signature) then
      source := pipe[ADJUST_STAGE][0].data;
      found := true;
    endif;

    -- history, newest first
    for age := 1 to HISTORY do
      for j := 1 to 0 by -1 do
        alias h: pipe[ADJUST_STAGE + age][j] do
          if !found & h.valid & matches(h.signature, u.signature) then
            source := h.data;
            found := true;
          endif;
        end;
      end;
    end;

    -- read data
    if !found & u.reads then
      source := u.data;
      found := true;
    endif;

    assert found "skipped read found nothing to forward";
    assert source = 0 "update adjusted a stale entry";

    undefine u.rank;
    undefine u.reads;
    undefine u.data;
    apply(u.signature);
    u.data := 0;
  end;
end;

-- SYMMETRY

-- Both walkers follow the same rules and only the priority tells them apart,
-- so swapping them and turning every priority round gives an equivalent state.
function walker_key(w: WalkerIndex): 0..2 * (LOSS_LIMIT + 1) * (WALKER_WAIT_LIMIT + 2);
begin
  if !walker[w].valid then
    return 0;
  endif;
  return 1 + walker[w].signature + 2 * (walker[w].losses + (LOSS_LIMIT + 1) * walker[w].wait);
end;

function walked(b: Bank): boolean;
begin
  return exists s: Signature do s < WALKER_SIGNATURES & bank_of(s) = b end;
end;

procedure order_walkers();
var
  swap: Walker;
begin
  if walker_key(1) < walker_key(0) | (walker_key(1) = walker_key(0) & priority[0] = 1) then
    swap := walker[0];
    walker[0] := walker[1];
    walker[1] := swap;
    for b: Bank do
      priority[b] := 1 - priority[b];
    end;
  endif;
  for b: Bank do
    if !walked(b) then
      priority[b] := 0;
    endif;
  end;
end;

-- STARTING STATE

ruleset f: Fold do
  startstate "fold"
  begin
    fold := f;
    for s: Stage do
      for k: Slot do
        vacate(pipe[s][k]);
      end;
    end;
    for b: Bank do
      for r: Row do
        memory[b][r] := 0;
      end;
      for i: EntryIndex do
        buffer[b][i].valid := false;
        undefine buffer[b][i].row;
        undefine buffer[b][i].data;
      end;
    end;
    stall := 0;
    for w: WalkerIndex do
      walker[w].valid := false;
      undefine walker[w].signature;
      walker[w].wait := 0;
      walker[w].losses := 0;
    end;
    for b: Bank do
      priority[b] := 0;
      buffer_seen[b] := 0;
    end;
    update_first := false;
    if FOLD_CHOICE = 1 then
      fold := SPREAD;
    elsif FOLD_CHOICE = 2 then
      fold := ONE_BANK;
    elsif FOLD_CHOICE = 3 then
      fold := SHARED_KEY;
    endif;
    open_ports();
  end;
end;

-- ONE CLOCK CYCLE

procedure clock(e0: Event; e1: Event; lookups: Lookups; requests: array [WalkerIndex] of Request);
var
  grant: Decision;
  shared: boolean;
  busy: array [Bank] of boolean;
  wrote: array [Bank] of boolean;
  b: Bank;
  r: Row;
  pending: Rank;
  arrival: array [Slot] of Event;
  lookup: array [Signature] of boolean;
  forced_now: array [Bank] of boolean;
  lost_to_update: array [Bank] of boolean;
  level_now: array [Bank] of Occupancy;
  wins: array [WalkerIndex] of boolean;
begin
  grant := decision();
  if WALKER_TURN = 1 then
    for bank: Bank do
      forced_now[bank] := forced(bank);
      lost_to_update[bank] := blocked(bank);
      level_now[bank] := occupancy(bank);
    end;
    for w: WalkerIndex do
      wins[w] := walker_wins(w);
    end;
  endif;

  -- update reads
  for bank: Bank do
    busy[bank] := false;
  end;
  for k: Slot do
    alias u: pipe[READ_STAGE][k] do
      if u.valid & u.reads then
        if skips(u.signature) then
          u.reads := false;
        else
          b := bank_of(u.signature);
          assert !busy[b] "two update reads at one bank in a cycle";
          busy[b] := true;
          u.data := visible(b, row_of(u.signature));
        endif;
      endif;
    end;
  end;

  -- walker reads and drains
  if WALKER_TURN = 1 then
    for bank: Bank do
      if !busy[bank] & forced_now[bank] then
        drain(bank);
        busy[bank] := true;
      endif;
    end;
    for w: WalkerIndex do
      alias v: walker[w] do
        if wins[w] then
          b := bank_of(v.signature);
          assert !busy[b] "walker granted a busy bank";
          assert walker_age_ok(v.signature, visible(b, row_of(v.signature))) "walker read older than the stated bound";
          busy[b] := true;
          priority[b] := 1 - w;
          v.valid := false;
          undefine v.signature;
          v.wait := 0;
          v.losses := 0;
        elsif v.valid then
          -- The bit set bounds no wait, so the count starts again in the
          -- cycle after the clear, the first whose decisions see the bit at 0.
          if update_first & FAULT_BOUND_WHILE_SET = 0 then
            v.wait := FAULT_BOUND_AT_CLEAR;
          elsif v.wait <= WALKER_WAIT_LIMIT then
            v.wait := v.wait + 1;
          endif;
          if !lost_to_update[bank_of(v.signature)] then
            v.losses := 0;
          elsif v.losses < LOSS_LIMIT then
            v.losses := v.losses + 1;
          endif;
        endif;
      end;
    end;
  else
    lookup[0] := lookups = 1 | lookups = 3;
    lookup[1] := lookups >= 2;
    for bank: Bank do
      if !busy[bank] & occupancy(bank) = BUFFER_ENTRIES then
        drain(bank);
        busy[bank] := true;
      endif;
    end;
    for s: Signature do
      b := bank_of(s);
      r := row_of(s);
      if lookup[s] & !busy[b] then
        assert walker_age_ok(s, visible(b, r)) "walker read older than the stated bound";
        busy[b] := true;
      endif;
    end;
  endif;
  for bank: Bank do
    if !busy[bank] & occupancy(bank) > 0 then
      drain(bank);
    endif;
  end;

  -- adjust
  for k: Slot do
    if pipe[ADJUST_STAGE][k].valid then
      adjust(k);
    endif;
  end;

  -- buffer writes
  for bank: Bank do
    wrote[bank] := false;
  end;
  for k: Slot do
    alias u: pipe[BUFFER_STAGE][k] do
      if u.valid & u.writes then
        b := bank_of(u.signature);
        assert !wrote[b] "two writes into one write buffer in a cycle";
        wrote[b] := true;
        enter(b, row_of(u.signature), u.data);
      endif;
      undefine u.writes;
    end;
  end;

  -- advance
  for s := LAST_STAGE to 2 by -1 do
    pipe[s] := pipe[s - 1];
  end;
  for k: Slot do
    vacate(pipe[1][k]);
  end;
  if grant = WHOLE then
    shared := same_key_pair();
    pipe[1] := pipe[0];
    for k: Slot do
      if pipe[1][k].valid then
        pipe[1][k].reads := !(k = 1 & shared);
        pipe[1][k].writes := !(k = 0 & shared);
      endif;
      vacate(pipe[0][k]);
    end;
  elsif grant = FIRST then
    pipe[1][0] := pipe[0][0];
    pipe[1][0].reads := true;
    pipe[1][0].writes := true;
    vacate(pipe[0][0]);
  endif;
  if grant = HELD then
    assert stall < STALL_LIMIT "pair held too long";
    stall := stall + 1;
  else
    stall := 0;
  endif;

  -- arrivals, port 0 first
  arrival[0] := e0;
  arrival[1] := e1;
  for k: Slot do
    if arrival[k] > 0 then
      pending := 0;
      for s := 0 to ADJUST_STAGE do
        for j: Slot do
          if pipe[s][j].valid & same_key(pipe[s][j].signature, arrival[k] - 1) then
            pending := pending + 1;
          endif;
        end;
      end;
      pipe[0][k].valid := true;
      pipe[0][k].signature := arrival[k] - 1;
      pipe[0][k].rank := pending;
    endif;
  end;

  -- walker requests for the next cycle
  if WALKER_TURN = 1 then
    for bank: Bank do
      buffer_seen[bank] := level_now[bank];
    end;
    for w: WalkerIndex do
      if requests[w] > 0 then
        walker[w].valid := true;
        walker[w].signature := requests[w] - 1;
      endif;
    end;
  endif;

  -- The bit acts only through waiting walkers, so without one it is kept at 0
  -- to merge states. The faulty estimate reads it directly.
  if FAULT_IDLE_DRAIN_WHILE_SET = 0 & !walker[0].valid & !walker[1].valid then
    update_first := false;
  endif;
  if WALKER_SYMMETRY = 1 then
    order_walkers();
  endif;

  open_ports();
end;

-- Walker reads carry no state here. A read that loses its bank is simply
-- offered again, in any later cycle or never.
ruleset e0: Event; e1: Event; lookups: Lookups do
  rule "cycle"
    WALKER_TURN = 0 & (e0 = 0 | open[0]) & (e1 = 0 | open[1])
  ==>
  var
    none: array [WalkerIndex] of Request;
  begin
    for w: WalkerIndex do
      none[w] := 0;
    end;
    clock(e0, e1, lookups, none);
  end;
end;

-- A walker holds its request until the bank grants it, and may ask again in
-- the cycle after the grant.
ruleset e0: Event; e1: Event; n0: Request; n1: Request do
  rule "cycle with walker requests"
    WALKER_TURN = 1 & (e0 = 0 | open[0]) & (e1 = 0 | open[1])
    & (n0 = 0 | !walker[0].valid | walker_wins(0))
    & (n1 = 0 | !walker[1].valid | walker_wins(1))
  ==>
  var
    requests: array [WalkerIndex] of Request;
  begin
    requests[0] := n0;
    requests[1] := n1;
    clock(e0, e1, 0, requests);
  end;
end;

-- A CONTROL write executed in the cycle just taken sets or clears the bit for
-- the decisions of the next one.
rule "update-first bit changes"
  UPDATE_FIRST = 1 & (FAULT_IDLE_DRAIN_WHILE_SET = 1 | walker[0].valid | walker[1].valid)
==>
begin
  update_first := !update_first;
  open_ports();
end;

-- PROPERTIES

invariant "every entry equals its updates applied in order"
  forall s: Signature do
    (!exists stage: Stage do
       exists k: Slot do
         (stage > ADJUST_STAGE & stage <= BUFFER_STAGE)
         & pipe[stage][k].valid & same_key(pipe[stage][k].signature, s)
       end
     end)
    -> visible(bank_of(s), row_of(s)) = 0
  end;

invariant "one buffer entry a row"
  forall b: Bank do
    forall i: EntryIndex do
      forall j: EntryIndex do
        (i != j & buffer[b][i].valid & buffer[b][j].valid) -> buffer[b][i].row != buffer[b][j].row
      end
    end
  end;

invariant "a walker waits at most the stated bound at its bank"
  forall w: WalkerIndex do
    walker[w].wait <= WALKER_WAIT_LIMIT
  end;
