-- BERNAU-IOC coherence messages

const
  ENTRIES: 1;

  -- Deliberately broken variants, switched on by run.sh
  B_AT_ISSUE: false;
  READ_REPLAY: false;
  WB_SNOOP_NOWAIT: false;

type
  port_t: scalarset(2);
  line_t: scalarset(2);
  entry_t: 0..ENTRIES;
  order_t: 0..ENTRIES+1;
  data_t: enum { OLD, LATEST };
  ask_t: 0..2;
  queue_t: 0..1;
  count_t: 0..2;

  cache_state_t: enum { C_INV, C_UC, C_UD, C_PEND };
  cpu_state_t: enum { CPU_I, CPU_UC, CPU_UD };
  entry_state_t: enum { E_FREE, E_WAIT, E_OWN, E_FILLED, E_REPLAY };
  kind_t: enum { K_READ, K_WRITE };
  busy_t: enum { IC_FREE, IC_CPU };
  txn_t: enum { T_NONE, T_READ_UNIQUE, T_READ_ONCE };

  entry_rec: record
    state: entry_state_t;
    kind: kind_t;
    port: port_t;
    line: line_t;
    seq: order_t;
    order: order_t;
    full: boolean;
    make_unique: boolean;
    has_data: boolean;
    value: data_t;
    dirty: boolean;
    asks: ask_t;
    b_sent: boolean;
  end;

  snoop_rec: record
    line: line_t;
    invalidating: boolean;
  end;

var
  -- NoC ports
  wr_busy: array [port_t] of boolean;
  wr_line: array [port_t] of line_t;
  wr_full: array [port_t] of boolean;
  rd_busy: array [port_t] of boolean;
  rd_line: array [port_t] of line_t;

  -- block state
  cache: array [line_t] of cache_state_t;
  cache_value: array [line_t] of data_t;
  entry: array [entry_t] of entry_rec;
  wb_valid: boolean;
  wb_line: line_t;
  wb_value: data_t;
  snoop_queue: array [queue_t] of snoop_rec;
  snoop_count: count_t;

  -- interconnect, memory and the other coherent agent
  busy: array [line_t] of busy_t;
  memory: array [line_t] of data_t;
  cpu: array [line_t] of cpu_state_t;
  cpu_value: array [line_t] of data_t;
  cpu_txn: array [line_t] of txn_t;

  -- reference order for the checks
  uncommitted: array [port_t] of order_t;

-- Entry queries

function write_entries(p: port_t): order_t;
var n: order_t;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state != E_FREE & entry[e].kind = K_WRITE & entry[e].port = p then
      n := n + 1;
    endif;
  end;
  return n;
end;

function blocking_entry(l: line_t): boolean;
begin
  return exists e: entry_t do
    entry[e].state != E_FREE & entry[e].line = l
    & (entry[e].kind = K_WRITE | entry[e].state = E_WAIT)
  end;
end;

function older_all_own(e: entry_t): boolean;
begin
  return forall o: entry_t do
    !(entry[o].state != E_FREE & entry[o].kind = K_WRITE & entry[o].port = entry[e].port
      & entry[o].order < entry[e].order)
    | entry[o].state = E_OWN
  end;
end;

function free_normal_entry(): boolean;
begin
  return exists e: entry_t do e < ENTRIES & entry[e].state = E_FREE end;
end;

function owners(l: line_t): entry_t;
var n: entry_t;
begin
  n := 0;
  if cpu[l] != CPU_I then
    n := n + 1;
  endif;
  if cache[l] = C_UC | cache[l] = C_UD then
    n := n + 1;
  endif;
  for e: entry_t do
    if entry[e].state = E_OWN & entry[e].line = l then
      n := n + 1;
    endif;
  end;
  return n;
end;

function wb_holds(l: line_t): boolean;
begin
  return wb_valid & wb_line = l;
end;

function quiet(): boolean;
begin
  return (forall p: port_t do !wr_busy[p] & !rd_busy[p] end)
    & (forall e: entry_t do entry[e].state = E_FREE end)
    & snoop_count = 0 & !wb_valid
    & (forall l: line_t do cpu_txn[l] = T_NONE end);
end;

procedure clear_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := E_FREE;
end;

procedure take_entry(e: entry_t; k: kind_t; p: port_t; l: line_t);
begin
  undefine entry[e];
  entry[e].state := E_WAIT;
  entry[e].kind := k;
  entry[e].port := p;
  entry[e].line := l;
  entry[e].has_data := false;
  entry[e].dirty := false;
end;

-- Every copy of a line goes out of date when the line is written
procedure stale_copies(l: line_t);
begin
  memory[l] := OLD;
  if cache[l] = C_UC | cache[l] = C_UD then
    cache_value[l] := OLD;
  endif;
  if cpu[l] != CPU_I then
    cpu_value[l] := OLD;
  endif;
  if wb_holds(l) then
    wb_value := OLD;
  endif;
  for e: entry_t do
    if entry[e].state = E_OWN & entry[e].line = l & entry[e].has_data then
      entry[e].value := OLD;
    endif;
  end;
end;

-- Commit a write at its port's turn
procedure commit_write(p: port_t; l: line_t; s: order_t; full: boolean; held: data_t; has_data: boolean);
begin
  assert s = 0 "order: a port's writes commit in arrival order";
  if !full then
    assert has_data "data: partial write merged without ownership data";
    assert held = LATEST "data: partial write merged onto stale data";
  endif;
  uncommitted[p] := uncommitted[p] - 1;
  for e: entry_t do
    if entry[e].state != E_FREE & entry[e].kind = K_WRITE & entry[e].port = p then
      entry[e].seq := entry[e].seq - 1;
    endif;
  end;
  stale_copies(l);
  cache[l] := C_UD;
  cache_value[l] := LATEST;
end;

-- Hand data to the other agent's transaction
procedure finish_cpu(l: line_t; has_data: boolean; value: data_t; pass_dirty: boolean);
var data: data_t;
begin
  if has_data then
    data := value;
  else
    data := memory[l];
  endif;
  assert data = LATEST "data: the other agent reads stale data";
  for e: entry_t do
    if entry[e].state != E_FREE & entry[e].kind = K_WRITE & entry[e].line = l & entry[e].b_sent then
      error "order: the other agent reads old data after the B of a write";
    endif;
  end;

  if cpu_txn[l] = T_READ_UNIQUE then
    cpu[l] := pass_dirty ? CPU_UD : CPU_UC;
    cpu_value[l] := data;
  elsif pass_dirty then
    memory[l] := data;
  endif;
  cpu_txn[l] := T_NONE;
  busy[l] := IC_FREE;
end;

startstate "reset"
begin
  for p: port_t do
    wr_busy[p] := false;
    undefine wr_line[p];
    undefine wr_full[p];
    rd_busy[p] := false;
    undefine rd_line[p];
    uncommitted[p] := 0;
  end;
  for l: line_t do
    cache[l] := C_INV;
    undefine cache_value[l];
    busy[l] := IC_FREE;
    memory[l] := LATEST;
    cpu[l] := CPU_I;
    undefine cpu_value[l];
    cpu_txn[l] := T_NONE;
  end;
  for e: entry_t do
    clear_entry(e);
  end;
  wb_valid := false;
  undefine wb_line;
  undefine wb_value;
  undefine snoop_queue;
  snoop_count := 0;
end;

-- Ownership request

procedure ask(e: entry_t);
begin
  if entry[e].kind = K_READ then
    entry[e].asks := entry[e].asks + 1;
    assert entry[e].asks <= 1 "deadlock: a read asks for its line again (bounded replays)";
    entry[e].make_unique := false;
  else
    -- MakeUnique only when every older write of the port holds ownership
    entry[e].make_unique := entry[e].full & older_all_own(e);
  endif;
  entry[e].state := E_WAIT;
end;

-- Write lookup

function write_accepted(p: port_t): boolean;
var l: line_t;
    older: order_t;
begin
  l := wr_line[p];
  older := write_entries(p);
  if blocking_entry(l) | wb_holds(l) then
    return false;
  endif;
  return ((cache[l] = C_UC | cache[l] = C_UD) & older = 0)
    | free_normal_entry()
    | (older = 0 & entry[ENTRIES].state = E_FREE);
end;

procedure write_lookup(p: port_t);
var l: line_t;
    older: order_t;
    chosen: entry_t;
    found: boolean;
begin
  l := wr_line[p];
  older := write_entries(p);
  found := false;

  if (cache[l] = C_UC | cache[l] = C_UD) & older = 0 then
    uncommitted[p] := uncommitted[p] + 1;
    commit_write(p, l, uncommitted[p] - 1, wr_full[p], cache_value[l], true);
  else
    -- take a normal entry, or the reserve for the port's oldest write
    for e: entry_t do
      if !found & e < ENTRIES & entry[e].state = E_FREE then
        chosen := e;
        found := true;
      endif;
    end;
    if !found then
      assert older = 0 "order: reserve entry taken by a younger write";
      chosen := ENTRIES;
    endif;

    take_entry(chosen, K_WRITE, p, l);
    entry[chosen].seq := uncommitted[p];
    uncommitted[p] := uncommitted[p] + 1;
    entry[chosen].order := older;
    entry[chosen].full := wr_full[p];
    entry[chosen].b_sent := B_AT_ISSUE;
    if cache[l] = C_INV then
      ask(chosen);
    else
      entry[chosen].state := E_OWN;
      entry[chosen].has_data := true;
      entry[chosen].value := cache_value[l];
      entry[chosen].dirty := (cache[l] = C_UD);
    endif;
    cache[l] := C_PEND;
    undefine cache_value[l];
  endif;

  wr_busy[p] := false;
  undefine wr_line[p];
  undefine wr_full[p];
end;

-- Read lookup, where a miss needs a normal entry

function read_accepted(p: port_t): boolean;
var l: line_t;
begin
  l := rd_line[p];
  return !blocking_entry(l) & !wb_holds(l)
    & (cache[l] = C_UC | cache[l] = C_UD | free_normal_entry());
end;

procedure read_lookup(p: port_t);
var l: line_t;
    done: boolean;
begin
  l := rd_line[p];
  if cache[l] = C_UC | cache[l] = C_UD then
    assert cache_value[l] = LATEST "data: read hit returns stale data";
  else
    done := false;
    for e: entry_t do
      if !done & e < ENTRIES & entry[e].state = E_FREE then
        take_entry(e, K_READ, p, l);
        undefine entry[e].seq;
        undefine entry[e].order;
        undefine entry[e].full;
        entry[e].asks := 0;
        ask(e);
        done := true;
      endif;
    end;
    cache[l] := C_PEND;
    undefine cache_value[l];
  endif;
  rd_busy[p] := false;
  undefine rd_line[p];
end;

-- Ports present pieces, looked up at once. A refused piece stays in place and
-- is presented again, with nothing younger of its channel ahead of it.

ruleset p: port_t; l: line_t; f: boolean do
  rule "port presents a write piece"
    !wr_busy[p]
  ==>
  begin
    wr_busy[p] := true;
    wr_line[p] := l;
    wr_full[p] := f;
    if write_accepted(p) then
      write_lookup(p);
    endif;
  end;
end;

ruleset p: port_t do
  rule "refused write piece is presented again"
    wr_busy[p] & write_accepted(p)
  ==>
  begin
    write_lookup(p);
  end;
end;

ruleset p: port_t; l: line_t do
  rule "port presents a read piece"
    !rd_busy[p]
  ==>
  begin
    rd_busy[p] := true;
    rd_line[p] := l;
    if read_accepted(p) then
      read_lookup(p);
    endif;
  end;
end;

ruleset p: port_t do
  rule "refused read piece is presented again"
    rd_busy[p] & read_accepted(p)
  ==>
  begin
    read_lookup(p);
  end;
end;

-- The interconnect orders the request, takes the line from the other agent and
-- sends R. The block writes the fill and sends RACK in the same step, which hides
-- no interleaving because the interconnect keeps the line until RACK.
ruleset e: entry_t do
  rule "ownership response, R and RACK"
    entry[e].state = E_WAIT & busy[entry[e].line] = IC_FREE
  ==>
  var l: line_t;
  begin
    l := entry[e].line;
    if cpu[l] != CPU_I then
      entry[e].value := cpu_value[l];
      entry[e].dirty := (cpu[l] = CPU_UD);
      cpu[l] := CPU_I;
      undefine cpu_value[l];
    else
      entry[e].value := memory[l];
      entry[e].dirty := false;
    endif;

    -- MakeUnique returns no data and drops a dirty copy elsewhere
    if entry[e].make_unique then
      undefine entry[e].value;
      entry[e].dirty := false;
      entry[e].has_data := false;
    else
      entry[e].has_data := true;
    endif;

    if entry[e].kind = K_READ then
      assert entry[e].value = LATEST "data: fill carries stale data";
      cache[l] := entry[e].dirty ? C_UD : C_UC;
      cache_value[l] := entry[e].value;
      entry[e].dirty := false;
      if READ_REPLAY then
        -- broken variant: the fill goes to the line and the read is looked up again
        entry[e].state := E_REPLAY;
        undefine entry[e].value;
        entry[e].has_data := false;
      else
        entry[e].state := E_FILLED;
        undefine entry[e].value;
      endif;
    else
      entry[e].state := E_OWN;
    endif;
  end;
end;

-- Replay of a filled read, broken variant only
ruleset e: entry_t do
  rule "replayed read looks up its line"
    entry[e].state = E_REPLAY & !blocking_entry(entry[e].line) & !wb_holds(entry[e].line)
  ==>
  var l: line_t;
  begin
    l := entry[e].line;
    if cache[l] = C_UC | cache[l] = C_UD then
      assert cache_value[l] = LATEST "data: replayed read returns stale data";
      entry[e].state := E_FILLED;
    else
      cache[l] := C_PEND;
      undefine cache_value[l];
      ask(e);
    endif;
  end;
end;

-- Commit of a write entry

ruleset e: entry_t do
  rule "write entry commits"
    entry[e].state = E_OWN & entry[e].kind = K_WRITE & entry[e].order = 0
  ==>
  var done: entry_rec;
  begin
    done := entry[e];
    clear_entry(e);
    commit_write(done.port, done.line, done.seq, done.full, done.value, done.has_data);
    for o: entry_t do
      if entry[o].state != E_FREE & entry[o].kind = K_WRITE & entry[o].port = done.port then
        entry[o].order := entry[o].order - 1;
      endif;
    end;
  end;
end;

-- Read data leaves an entry only while the port takes R, which a copy engine may hold
-- off until its writes have drained
ruleset e: entry_t do
  rule "port takes read data from an entry"
    entry[e].state = E_FILLED
    & !wr_busy[entry[e].port] & write_entries(entry[e].port) = 0
  ==>
  begin
    clear_entry(e);
  end;
end;

-- Eviction and WriteBack

ruleset l: line_t do
  rule "clean line evicted"
    cache[l] = C_UC
  ==>
  begin
    cache[l] := C_INV;
    undefine cache_value[l];
  end;
end;

ruleset l: line_t do
  rule "dirty line evicted to the write-back buffer"
    cache[l] = C_UD & !wb_valid
  ==>
  begin
    wb_valid := true;
    wb_line := l;
    wb_value := cache_value[l];
    cache[l] := C_INV;
    undefine cache_value[l];
  end;
end;

-- The interconnect completes a WriteBack without waiting for a snoop response of the block
rule "interconnect completes the WriteBack, B and WACK"
  wb_valid
==>
begin
  assert wb_value = LATEST "data: WriteBack writes stale data";
  memory[wb_line] := wb_value;
  wb_valid := false;
  undefine wb_line;
  undefine wb_value;
end;

-- The other coherent agent

ruleset l: line_t; inv: boolean do
  rule "other agent starts a read"
    cpu[l] = CPU_I & cpu_txn[l] = T_NONE & busy[l] = IC_FREE & snoop_count < 2
  ==>
  begin
    cpu_txn[l] := inv ? T_READ_UNIQUE : T_READ_ONCE;
    busy[l] := IC_CPU;
    snoop_queue[snoop_count].line := l;
    snoop_queue[snoop_count].invalidating := inv;
    snoop_count := snoop_count + 1;
  end;
end;

ruleset l: line_t do
  rule "other agent writes its line"
    cpu[l] != CPU_I
  ==>
  begin
    assert cpu_value[l] = LATEST "data: the other agent writes onto stale data";
    stale_copies(l);
    cpu_value[l] := LATEST;
    cpu[l] := CPU_UD;
  end;
end;

-- Snoops, taken one at a time in order

function snoop_waits(): boolean;
var l: line_t;
begin
  l := snoop_queue[0].line;
  if wb_holds(l) then
    return snoop_queue[0].invalidating & !WB_SNOOP_NOWAIT;
  endif;
  return exists e: entry_t do
    entry[e].state = E_OWN & entry[e].kind = K_WRITE & entry[e].line = l & older_all_own(e)
  end;
end;

rule "block answers the oldest snoop"
  snoop_count > 0 & !snoop_waits()
==>
var l: line_t;
    has_data: boolean;
    value: data_t;
    pass_dirty: boolean;
    handled: boolean;
begin
  l := snoop_queue[0].line;
  has_data := false;
  pass_dirty := false;
  undefine value;
  handled := false;

  -- line in the write-back buffer
  if wb_holds(l) then
    has_data := true;
    value := wb_value;
    pass_dirty := WB_SNOOP_NOWAIT & snoop_queue[0].invalidating;
    handled := true;
  endif;

  -- entry that holds the line, or waits for it
  for e: entry_t do
    if !handled & entry[e].state != E_FREE & entry[e].line = l then
      if entry[e].state = E_WAIT then
        handled := true;
      elsif entry[e].state = E_OWN then
        -- give the line up as it stands and ask again
        if !entry[e].has_data then
          error "data: snoop meets a MakeUnique entry that has no data";
        endif;
        if entry[e].dirty then
          has_data := true;
          value := entry[e].value;
          pass_dirty := true;
        endif;
        entry[e].has_data := false;
        entry[e].dirty := false;
        undefine entry[e].value;
        ask(e);
        handled := true;
      endif;
    endif;
  end;

  -- held line
  if !handled & (cache[l] = C_UC | cache[l] = C_UD) then
    if cache[l] = C_UD then
      has_data := true;
      value := cache_value[l];
      pass_dirty := true;
    endif;
    cache[l] := C_INV;
    undefine cache_value[l];
  endif;

  if has_data then
    assert value = LATEST "data: snoop returns stale data";
  endif;
  finish_cpu(l, has_data, value, pass_dirty);

  snoop_queue[0] := snoop_queue[1];
  undefine snoop_queue[1];
  snoop_count := snoop_count - 1;
end;

-- Properties

invariant "ownership: single owner per line"
  forall l: line_t do
    owners(l) <= 1
    & (cache[l] = C_PEND) = blocking_entry(l)
  end;

invariant "ownership: one pending entry per line"
  forall e: entry_t do
    forall o: entry_t do
      e = o | entry[e].state = E_FREE | entry[o].state = E_FREE | entry[e].line != entry[o].line
      | entry[e].state = E_FILLED | entry[o].state = E_FILLED
      | entry[e].state = E_REPLAY | entry[o].state = E_REPLAY
    end
  end;

invariant "data: every held copy is current"
  forall l: line_t do
    (cpu[l] = CPU_I | cpu_value[l] = LATEST)
    & ((cache[l] != C_UC & cache[l] != C_UD) | cache_value[l] = LATEST)
    & forall e: entry_t do
        !(entry[e].state = E_OWN & entry[e].line = l & entry[e].has_data) | entry[e].value = LATEST
      end
  end;

invariant "order: the reserve entry holds its port's oldest write"
  entry[ENTRIES].state = E_FREE
  | (entry[ENTRIES].kind = K_WRITE & entry[ENTRIES].seq = 0);

liveness "deadlock: every request, snoop and WriteBack can complete"
  quiet();

-- Cases that the run must reach

cover "reserve entry holds a write while a filled read waits for R"
  entry[ENTRIES].state != E_FREE
  & exists e: entry_t do entry[e].state = E_FILLED & entry[e].port = entry[ENTRIES].port end;

cover "snoop waits for a write that is next to commit"
  snoop_count > 0 & snoop_waits() & !wb_holds(snoop_queue[0].line);

cover "invalidating snoop waits for the WriteBack"
  snoop_count > 0 & wb_holds(snoop_queue[0].line) & snoop_queue[0].invalidating;

cover "non-invalidating snoop meets the WriteBack"
  snoop_count > 0 & wb_holds(snoop_queue[0].line) & !snoop_queue[0].invalidating;

cover "second snoop queued behind a waiting one"
  snoop_count = 2 & snoop_waits();

cover "MakeUnique outstanding behind an older write"
  exists e: entry_t do
    entry[e].state = E_WAIT & entry[e].kind = K_WRITE & entry[e].make_unique & entry[e].order > 0
  end;

cover "write that holds ownership is snooped and asks again"
  exists e: entry_t do
    entry[e].state = E_WAIT & entry[e].kind = K_WRITE & entry[e].order > 0
    & exists o: entry_t do
        entry[o].state = E_WAIT & entry[o].kind = K_WRITE & entry[o].port = entry[e].port & entry[o].order = 0
      end
  end;

cover "read served from its entry after the line was taken"
  exists e: entry_t do entry[e].state = E_FILLED & cache[entry[e].line] = C_INV end;
