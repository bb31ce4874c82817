-- BERNAU-IOC bank pipeline

const
  ENTRIES: 1;

  -- Deliberately broken variants, switched on by run.sh
  NO_BYPASS: false;
  HIT_IGNORES_ORDER: false;

type
  port_t: 0..1;
  line_t: 0..1;
  way_t: 0..1;
  entry_t: 0..ENTRIES;
  order_t: 0..ENTRIES+1;

  tag_state_t: enum { T_INV, T_UC, T_UD, T_PEND };
  op_kind_t: enum { OP_READ, OP_WRITE, OP_FILL, OP_COMMIT };
  channel_t: enum { CH_IDLE, CH_WAIT, CH_LOOKUP };
  entry_state_t: enum { E_FREE, E_WAIT, E_OWN, E_BUSY };
  result_t: enum { R_DONE, R_REFUSED };
  data_t: enum { OLD, LATEST };

  tag_rec: record
    state: tag_state_t;
    line: line_t;
  end;

  tag_word: array [way_t] of tag_rec;

  way_data: record
    line: line_t;
    age: data_t;
  end;

  op_rec: record
    valid: boolean;
    kind: op_kind_t;
    port: port_t;
    line: line_t;
    entry: entry_t;
  end;

  stage_rec: record
    op: op_rec;
    sampled: tag_word;
  end;

  outcome_rec: record
    valid: boolean;
    port: port_t;
    write: boolean;
    result: result_t;
  end;

  entry_rec: record
    state: entry_state_t;
    write: boolean;
    port: port_t;
    line: line_t;
    way: way_t;
    seq: order_t;
    order: order_t;
    age: data_t;
  end;

  -- grant: 0 none, 1 tracker, 2 + 2 * port + write
  grant_t: 0..5;

var
  -- ports
  rd: array [port_t] of channel_t;
  rd_line: array [port_t] of line_t;
  wr: array [port_t] of channel_t;
  wr_line: array [port_t] of line_t;

  -- bank pipeline
  stage1: op_rec;
  stage2: stage_rec;
  outcome: outcome_rec;
  bypass_valid: boolean;
  bypass_way: way_t;
  bypass: tag_rec;

  -- bank tables
  tags: tag_word;
  data: array [way_t] of way_data;
  plru: way_t;
  in_flight: array [way_t] of boolean;

  -- tracker and memory
  entry: array [entry_t] of entry_rec;
  memory: array [line_t] of data_t;

  -- reference order for the checks
  uncommitted: array [port_t] of order_t;

-- Tracker queries

function write_entries(p: port_t): order_t;
var n: order_t;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state != E_FREE & entry[e].write & entry[e].port = p then
      n := n + 1;
    endif;
  end;
  return n;
end;

function entry_ready(e: entry_t): boolean;
begin
  return entry[e].state = E_OWN & (!entry[e].write | entry[e].order = 0);
end;

function tracker_request(): boolean;
begin
  return exists e: entry_t do entry_ready(e) end;
end;

function quiet(): boolean;
begin
  return (forall p: port_t do rd[p] = CH_IDLE & wr[p] = CH_IDLE end)
    & (forall e: entry_t do entry[e].state = E_FREE end)
    & !stage1.valid & !stage2.op.valid & !outcome.valid;
end;

procedure clear_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := E_FREE;
end;

procedure stale_copies(l: line_t);
begin
  memory[l] := OLD;
  for w: way_t do
    if !isundefined(data[w].line) & data[w].line = l then
      data[w].age := OLD;
    endif;
  end;
  for e: entry_t do
    if entry[e].state != E_FREE & entry[e].line = l & !isundefined(entry[e].age) then
      entry[e].age := OLD;
    endif;
  end;
end;

-- Tag stage: returns the word to write, or leaves write_tag false

procedure tag_stage(var next_tags: tag_word; var write_tag: boolean;
                    var write_way: way_t; var result: result_t);
var op: op_rec;
    word: tag_word;
    hit: boolean;
    hit_way: way_t;
    pending: boolean;
    victim_found: boolean;
    victim: way_t;
    chosen: entry_t;
    found: boolean;
    older: order_t;
    l: line_t;
begin
  op := stage2.op;
  l := op.line;
  write_tag := false;
  result := R_DONE;

  -- merge the way written in the previous cycle
  word := stage2.sampled;
  if bypass_valid & !NO_BYPASS then
    word[bypass_way] := bypass;
  endif;
  next_tags := word;

  -- fills and commits already know their way
  if op.kind = OP_FILL | op.kind = OP_COMMIT then
    alias e: entry[op.entry] do
      assert word[e.way].state = T_PEND & word[e.way].line = l "ownership: entry way is not pending for its line";
      if op.kind = OP_FILL then
        assert e.age = LATEST "data: fill carries stale data";
        next_tags[e.way].state := T_UC;
        data[e.way].line := l;
        data[e.way].age := LATEST;
      else
        assert e.seq = 0 "order: a port's writes commit in arrival order";
        assert e.age = LATEST "data: write merged onto stale data";
        uncommitted[e.port] := uncommitted[e.port] - 1;
        for o: entry_t do
          if o != op.entry & entry[o].state != E_FREE & entry[o].write & entry[o].port = e.port then
            entry[o].seq := entry[o].seq - 1;
            entry[o].order := entry[o].order - 1;
          endif;
        end;
        stale_copies(l);
        next_tags[e.way].state := T_UD;
        data[e.way].line := l;
        data[e.way].age := LATEST;
      endif;
      in_flight[e.way] := false;
      write_way := e.way;
    end;
    clear_entry(op.entry);
    write_tag := true;
    return;
  endif;

  -- compare
  hit := false;
  pending := false;
  for w: way_t do
    if word[w].state != T_INV & word[w].line = l then
      if word[w].state = T_PEND then
        pending := true;
      else
        assert !hit "ownership: line in two ways";
        hit := true;
        hit_way := w;
      endif;
    endif;
  end;

  if pending then
    result := R_REFUSED;
    return;
  endif;

  older := write_entries(op.port);

  -- hits
  if hit then
    plru := 1 - hit_way;
    assert data[hit_way].line = l & data[hit_way].age = LATEST "data: hit returns stale or foreign data";
    if op.kind = OP_READ then
      return;
    endif;
    if older = 0 | HIT_IGNORES_ORDER then
      assert uncommitted[op.port] = 0 "order: a port's writes commit in arrival order";
      stale_copies(l);
      next_tags[hit_way].state := T_UD;
      data[hit_way].age := LATEST;
      write_way := hit_way;
      write_tag := true;
      return;
    endif;
  endif;

  -- entry, and a victim way for a miss
  found := false;
  for e: entry_t do
    if !found & e < ENTRIES & entry[e].state = E_FREE then
      chosen := e;
      found := true;
    endif;
  end;
  if !found & op.kind = OP_WRITE & older = 0 & entry[ENTRIES].state = E_FREE then
    chosen := ENTRIES;
    found := true;
  endif;

  if hit then
    victim := hit_way;
    victim_found := true;
  else
    victim_found := false;
    for w: way_t do
      if !victim_found & !in_flight[w] & word[w].state = T_INV then
        victim := w;
        victim_found := true;
      endif;
    end;
    if !victim_found & !in_flight[plru] then
      victim := plru;
      victim_found := true;
    endif;
    if !victim_found & !in_flight[1 - plru] then
      victim := 1 - plru;
      victim_found := true;
    endif;
  endif;

  if !found | !victim_found then
    result := R_REFUSED;
    return;
  endif;

  assert !in_flight[victim] "ownership: victim way is in flight";
  assert word[victim].state != T_PEND "ownership: victim way is pending";
  for o: entry_t do
    if entry[o].state != E_FREE then
      assert entry[o].line != l "ownership: second entry for one line";
    endif;
  end;

  -- a dirty victim goes to a write-back buffer
  if !hit & word[victim].state = T_UD then
    memory[data[victim].line] := data[victim].age;
  endif;

  undefine entry[chosen];
  entry[chosen].write := (op.kind = OP_WRITE);
  entry[chosen].port := op.port;
  entry[chosen].line := l;
  entry[chosen].way := victim;
  if op.kind = OP_WRITE then
    entry[chosen].seq := uncommitted[op.port];
    entry[chosen].order := older;
    uncommitted[op.port] := uncommitted[op.port] + 1;
  endif;
  if hit then
    entry[chosen].state := E_OWN;
    entry[chosen].age := data[victim].age;
  else
    entry[chosen].state := E_WAIT;
  endif;

  next_tags[victim].state := T_PEND;
  next_tags[victim].line := l;
  in_flight[victim] := true;
  plru := 1 - victim;
  write_way := victim;
  write_tag := true;
end;

startstate "reset"
begin
  for p: port_t do
    rd[p] := CH_IDLE;
    undefine rd_line[p];
    wr[p] := CH_IDLE;
    undefine wr_line[p];
    uncommitted[p] := 0;
  end;
  undefine stage1;
  stage1.valid := false;
  undefine stage2;
  stage2.op.valid := false;
  undefine outcome;
  outcome.valid := false;
  bypass_valid := false;
  undefine bypass_way;
  undefine bypass;
  for w: way_t do
    tags[w].state := T_INV;
    undefine tags[w].line;
    undefine data[w];
    in_flight[w] := false;
  end;
  plru := 0;
  for e: entry_t do
    clear_entry(e);
  end;
  for l: line_t do
    memory[l] := LATEST;
  end;
end;

-- Inputs between two edges: pieces that the ports present and ownership
-- responses. They are sampled at the next edge.

ruleset p: port_t; l: line_t do
  rule "port presents a read piece"
    rd[p] = CH_IDLE
  ==>
  begin
    rd[p] := CH_WAIT;
    rd_line[p] := l;
  end;
end;

ruleset p: port_t; l: line_t do
  rule "port presents a write piece"
    wr[p] = CH_IDLE
  ==>
  begin
    wr[p] := CH_WAIT;
    wr_line[p] := l;
  end;
end;

ruleset e: entry_t do
  rule "ownership response arrives"
    entry[e].state = E_WAIT
  ==>
  begin
    entry[e].state := E_OWN;
    entry[e].age := memory[entry[e].line];
  end;
end;

-- One clock edge, with the requester that the bank arbiter grants

function requests(): boolean;
begin
  return tracker_request() | exists p: port_t do rd[p] = CH_WAIT | wr[p] = CH_WAIT end;
end;

function grant_legal(grant: grant_t): boolean;
begin
  if grant = 0 then
    return !requests();
  elsif grant = 1 then
    return tracker_request();
  elsif grant % 2 = 0 then
    return rd[(grant - 2) / 2] = CH_WAIT;
  else
    return wr[(grant - 2) / 2] = CH_WAIT;
  endif;
end;

ruleset grant: grant_t do
  rule "clock edge"
    grant_legal(grant) & !(grant = 0 & quiet())
  ==>
  var next_tags: tag_word;
      write_tag: boolean;
      write_way: way_t;
      result: result_t;
      next_stage2: stage_rec;
      next_outcome: outcome_rec;
      granted: op_rec;
      first: boolean;
      gp: port_t;
  begin
    -- arbiter grant, registered in stage 1
    undefine granted;
    granted.valid := false;
    if grant = 1 then
      first := true;
      for e: entry_t do
        if first & entry_ready(e) then
          granted.valid := true;
          granted.kind := entry[e].write ? OP_COMMIT : OP_FILL;
          granted.line := entry[e].line;
          granted.entry := e;
          entry[e].state := E_BUSY;
          first := false;
        endif;
      end;
    elsif grant >= 2 then
      gp := (grant - 2) / 2;
      granted.valid := true;
      granted.port := gp;
      if grant % 2 = 0 then
        granted.kind := OP_READ;
        granted.line := rd_line[gp];
        rd[gp] := CH_LOOKUP;
      else
        granted.kind := OP_WRITE;
        granted.line := wr_line[gp];
        wr[gp] := CH_LOOKUP;
      endif;
    endif;

    -- tag stage of the op in stage 2, outcome registered at this edge
    write_tag := false;
    undefine next_outcome;
    next_outcome.valid := false;
    if stage2.op.valid then
      tag_stage(next_tags, write_tag, write_way, result);
      if stage2.op.kind = OP_READ | stage2.op.kind = OP_WRITE then
        next_outcome.valid := true;
        next_outcome.port := stage2.op.port;
        next_outcome.write := (stage2.op.kind = OP_WRITE);
        next_outcome.result := result;
      endif;
    endif;

    -- stage 1 samples the macro, which returns the old word on a same-cycle write
    undefine next_stage2;
    next_stage2.op := stage1;
    if stage1.valid then
      next_stage2.sampled := tags;
    endif;
    -- the tag macro writes one way under its bit mask
    if write_tag then
      tags[write_way] := next_tags[write_way];
      bypass_valid := true;
      bypass_way := write_way;
      bypass := next_tags[write_way];
    else
      bypass_valid := false;
      undefine bypass_way;
      undefine bypass;
    endif;
    stage2 := next_stage2;
    stage1 := granted;

    -- the port takes the outcome registered one edge earlier
    if outcome.valid then
      if outcome.write then
        if outcome.result = R_REFUSED then
          wr[outcome.port] := CH_WAIT;
        else
          wr[outcome.port] := CH_IDLE;
          undefine wr_line[outcome.port];
        endif;
      else
        if outcome.result = R_REFUSED then
          rd[outcome.port] := CH_WAIT;
        else
          rd[outcome.port] := CH_IDLE;
          undefine rd_line[outcome.port];
        endif;
      endif;
    endif;
    outcome := next_outcome;
  end;
end;

-- Properties

invariant "ownership: a line in one way at most"
  forall v: way_t do
    forall w: way_t do
      v = w | tags[v].state = T_INV | tags[w].state = T_INV | tags[v].line != tags[w].line
    end
  end;

invariant "ownership: one entry per line and per way"
  forall e: entry_t do
    forall o: entry_t do
      e = o | entry[e].state = E_FREE | entry[o].state = E_FREE
      | (entry[e].line != entry[o].line & entry[e].way != entry[o].way)
    end
  end;

invariant "ownership: in-flight table matches the tracker"
  forall w: way_t do
    in_flight[w] = exists e: entry_t do entry[e].state != E_FREE & entry[e].way = w end
  end;

invariant "ownership: an entry's way is pending for its line"
  forall e: entry_t do
    entry[e].state = E_FREE | (tags[entry[e].way].state = T_PEND & tags[entry[e].way].line = entry[e].line)
    | (entry[e].state = E_BUSY & stage2.op.valid & stage2.op.entry = e)
  end;

invariant "data: held lines are current"
  forall w: way_t do
    (tags[w].state != T_UC & tags[w].state != T_UD) | (data[w].line = tags[w].line & data[w].age = LATEST)
  end;

invariant "order: the reserve entry holds its port's oldest write"
  entry[ENTRIES].state = E_FREE | (entry[ENTRIES].write & entry[ENTRIES].seq = 0);

liveness "deadlock: every piece and entry can complete"
  quiet();

-- Cases that the run must reach

cover "lookup meets the tag way written in the previous cycle"
  bypass_valid & stage2.op.valid & stage2.sampled[bypass_way].state != bypass.state;

cover "each port holds an entry and has a refused write to the other port's line"
  (forall p: port_t do wr[p] = CH_WAIT end)
  & forall p: port_t do
    exists e: entry_t do
      entry[e].state != E_FREE & entry[e].write & entry[e].port = p & entry[e].line != wr_line[p]
      & entry[e].line = wr_line[1 - p]
    end
  end;

cover "write hit takes an entry behind an older write of its port"
  exists e: entry_t do entry[e].state != E_FREE & entry[e].write & entry[e].order > 0 end;

cover "both ways in flight"
  in_flight[0] & in_flight[1];
