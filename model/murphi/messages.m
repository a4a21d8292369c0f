-- Result distribution messages

const
  CLUSTERS: 2;
  TAGS: 2;
  DISPATCH_DEPTH: 2;
  REPORT_DEPTH: 3;

  -- Set to false to let a victim entry close its window as soon as rename has
  -- taken its local report, without waiting for the dispatches already on the way.
  WINDOW_COVERS_DISPATCH: true;

  -- Set to false to keep a victim entry when its tag is allocated again.
  ALLOCATION_DROPS_VICTIM: true;

  -- Set to false to let rename reuse a killed tag before every report of the
  -- killed result has arrived.
  KILLED_REPORTS_DRAIN: true;

type
  cluster_t: scalarset(CLUSTERS);
  tag_t: scalarset(TAGS);
  generation_t: 0..1;
  dispatch_count_t: 0..DISPATCH_DEPTH;
  report_count_t: 0..REPORT_DEPTH;

  rename_state_t: enum { R_FREE, R_ALLOCATED, R_LOCAL, R_GLOBAL, R_KILLED };
  producer_state_t: enum { P_NONE, P_SENT, P_QUEUED, P_DONE };
  consumer_state_t: enum { C_NONE, C_SENT, C_WAITING, C_READY };
  network_state_t: enum { N_IDLE, N_WAITING, N_QUEUED, N_LOCAL, N_GLOBAL };
  live_value_t: enum { LV_LOCAL, LV_BUS, LV_ABSENT };
  reported_t: enum { REPORTED_NONE, REPORTED_LOCAL, REPORTED_GLOBAL, REPORTED_BOTH };

  dispatch_kind_t: enum { D_ALLOCATE, D_CONSUME };
  dispatch_t: record
    kind: dispatch_kind_t;
    tag: tag_t;
    cluster: cluster_t;
    ready: boolean;
    generation: generation_t;
  end;

  report_kind_t: enum { RPT_LOCAL, RPT_GLOBAL };
  report_t: record
    kind: report_kind_t;
    tag: tag_t;
    generation: generation_t;
  end;

  rename_entry_t: record
    state: rename_state_t;
    home: cluster_t;
    generation: generation_t;
    producer: producer_state_t;
  end;

  network_entry_t: record
    state: network_state_t;
    home: cluster_t;
    generation: generation_t;
    demand: array [cluster_t] of boolean;
    reported: reported_t;
  end;

  victim_entry_t: record
    valid: boolean;
    revived: boolean;
    home: cluster_t;
    generation: generation_t;
    seen: boolean;
    ahead: dispatch_count_t;
  end;

  flight_t: record
    valid: boolean;
    home: cluster_t;
    generation: generation_t;
  end;

var
  rename: array [tag_t] of rename_entry_t;
  consumer: array [tag_t] of array [cluster_t] of consumer_state_t;
  network: array [tag_t] of network_entry_t;
  victim: array [tag_t] of victim_entry_t;
  live_value: array [cluster_t] of array [tag_t] of live_value_t;
  fresh: array [cluster_t] of array [tag_t] of boolean;
  result: array [tag_t] of flight_t;
  broadcast: array [tag_t] of flight_t;
  dispatch: array [0..DISPATCH_DEPTH-1] of dispatch_t;
  dispatch_count: dispatch_count_t;
  report: array [0..REPORT_DEPTH-1] of report_t;
  report_count: report_count_t;
  flushing: boolean;
  flushes_left: 0..1;

-- queue helpers

procedure push_dispatch(kind: dispatch_kind_t; tag: tag_t; cluster: cluster_t; ready: boolean; generation: generation_t);
begin
  dispatch[dispatch_count].kind := kind;
  dispatch[dispatch_count].tag := tag;
  dispatch[dispatch_count].cluster := cluster;
  dispatch[dispatch_count].ready := ready;
  dispatch[dispatch_count].generation := generation;
  dispatch_count := dispatch_count + 1;
end;

-- Removing an entry shifts the ones behind it, so the count of dispatches
-- ahead of each open window drops when the removed one was ahead.
procedure remove_dispatch(index: 0..DISPATCH_DEPTH-1);
var
  i: 0..DISPATCH_DEPTH;
begin
  for t: tag_t do
    if victim[t].valid & victim[t].seen & victim[t].ahead > index then
      victim[t].ahead := victim[t].ahead - 1;
    endif;
  endfor;
  i := index;
  while i + 1 < DISPATCH_DEPTH do
    dispatch[i] := dispatch[i + 1];
    i := i + 1;
  endwhile;
  undefine dispatch[DISPATCH_DEPTH - 1];
  dispatch_count := dispatch_count - 1;
end;

procedure push_report(kind: report_kind_t; tag: tag_t; generation: generation_t);
begin
  report[report_count].kind := kind;
  report[report_count].tag := tag;
  report[report_count].generation := generation;
  report_count := report_count + 1;
end;

procedure pop_report();
begin
  for i := 0 to REPORT_DEPTH - 2 do
    report[i] := report[i + 1];
  endfor;
  undefine report[REPORT_DEPTH - 1];
  report_count := report_count - 1;
end;

function report_pending(t: tag_t): boolean;
begin
  for i := 0 to REPORT_DEPTH - 1 do
    if i < report_count then
      if report[i].tag = t then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function holds_value(c: cluster_t; t: tag_t): boolean;
begin
  return live_value[c][t] != LV_ABSENT & fresh[c][t];
end;

procedure clear_victim(t: tag_t);
begin
  victim[t].valid := false;
  undefine victim[t].revived;
  undefine victim[t].home;
  undefine victim[t].generation;
  undefine victim[t].seen;
  undefine victim[t].ahead;
end;

procedure clear_flight(var f: flight_t);
begin
  f.valid := false;
  undefine f.home;
  undefine f.generation;
end;

procedure wake(c: cluster_t; t: tag_t);
begin
  if consumer[t][c] = C_WAITING then
    consumer[t][c] := C_READY;
  endif;
end;

-- reset: every tag produced, present everywhere and held by rename

startstate "reset"
begin
  for t: tag_t do
    rename[t].state := R_GLOBAL;
    undefine rename[t].home;
    rename[t].generation := 0;
    rename[t].producer := P_DONE;
    network[t].state := N_GLOBAL;
    undefine network[t].home;
    network[t].generation := 0;
    for c: cluster_t do
      network[t].demand[c] := false;
      consumer[t][c] := C_NONE;
      live_value[c][t] := LV_LOCAL;
      fresh[c][t] := true;
    endfor;
    network[t].reported := REPORTED_GLOBAL;
    clear_victim(t);
    clear_flight(result[t]);
    clear_flight(broadcast[t]);
  endfor;
  undefine dispatch;
  dispatch_count := 0;
  undefine report;
  report_count := 0;
  flushing := false;
  flushes_left := 1;
end;

-- rename

-- The last three terms stand for the retirement path, which is longer than
-- the time that a revived result takes to be broadcast and reported.
ruleset t: tag_t do
  rule "rename frees a tag"
    !flushing
    & (rename[t].state = R_LOCAL | rename[t].state = R_GLOBAL)
    & rename[t].producer = P_DONE
    & forall c: cluster_t do consumer[t][c] = C_NONE endforall
    & !report_pending(t)
    & !(victim[t].valid & victim[t].revived)
    & !broadcast[t].valid
  ==>
  begin
    rename[t].state := R_FREE;
    undefine rename[t].home;
    rename[t].producer := P_NONE;
  end;

  -- The wait after a flush outlasts every report of a killed result.
  rule "rename frees a killed tag"
    !flushing & rename[t].state = R_KILLED & (!report_pending(t) | !KILLED_REPORTS_DRAIN)
  ==>
  begin
    rename[t].state := R_FREE;
    undefine rename[t].home;
  end;
end;

ruleset t: tag_t; h: cluster_t do
  rule "rename allocates a tag"
    !flushing & rename[t].state = R_FREE & dispatch_count < DISPATCH_DEPTH
  ==>
  begin
    assert !result[t].valid "stale result after reallocation";
    assert !broadcast[t].valid "stale broadcast after reallocation";
    assert network[t].state != N_WAITING & network[t].state != N_QUEUED
      "tag reallocated while the network still queues its result";
    assert !(victim[t].valid & victim[t].revived) "tag reallocated while its revived result waits";
    rename[t].state := R_ALLOCATED;
    rename[t].home := h;
    rename[t].generation := 1 - rename[t].generation;
    rename[t].producer := P_SENT;
    for c: cluster_t do
      fresh[c][t] := false;
    endfor;
    push_dispatch(D_ALLOCATE, t, h, false, rename[t].generation);
  end;
end;

-- A consumer of a value known to be local goes to its home, ready. One of a
-- value known to be global goes anywhere, ready. Otherwise it is not ready.
ruleset t: tag_t; c: cluster_t do
  rule "rename dispatches a consumer"
    !flushing
    & (rename[t].state = R_ALLOCATED | rename[t].state = R_LOCAL | rename[t].state = R_GLOBAL)
    & consumer[t][c] = C_NONE
    & dispatch_count < DISPATCH_DEPTH
    & (rename[t].state != R_LOCAL | rename[t].home = c)
  ==>
  begin
    consumer[t][c] := C_SENT;
    push_dispatch(D_CONSUME, t, c, rename[t].state != R_ALLOCATED, rename[t].generation);
  end;
end;

-- Reports name a tag only. Rename ignores those of a killed tag until it
-- frees the tag.
rule "rename takes a report"
  !flushing & report_count > 0
==>
var
  t: tag_t;
begin
  t := report[0].tag;
  if rename[t].state != R_KILLED then
    assert rename[t].state != R_FREE "report of a free tag";
    assert report[0].generation = rename[t].generation "stale report after reallocation";
    if report[0].kind = RPT_LOCAL then
      assert rename[t].state = R_ALLOCATED "unexpected local report";
      assert holds_value(rename[t].home, t) "local report without the value at its home";
      rename[t].state := R_LOCAL;
      if victim[t].valid then
        victim[t].seen := true;
        victim[t].ahead := dispatch_count;
      endif;
    else
      assert rename[t].state = R_ALLOCATED | rename[t].state = R_LOCAL "unexpected global report";
      assert forall c: cluster_t do holds_value(c, t) endforall "global report without the value everywhere";
      rename[t].state := R_GLOBAL;
    endif;
  endif;
  pop_report();
end;

-- dispatch, seen by the network and every cluster in one cycle

rule "dispatch arrives"
  !flushing & dispatch_count > 0
==>
var
  t: tag_t;
  c: cluster_t;
begin
  t := dispatch[0].tag;
  c := dispatch[0].cluster;

  if dispatch[0].kind = D_ALLOCATE then
    assert network[t].state != N_WAITING & network[t].state != N_QUEUED
      "allocation of a tag whose result the network still queues";
    network[t].state := N_WAITING;
    network[t].home := c;
    network[t].generation := dispatch[0].generation;
    network[t].reported := REPORTED_NONE;
    for k: cluster_t do
      network[t].demand[k] := false;
      live_value[k][t] := LV_ABSENT;
    endfor;
    if ALLOCATION_DROPS_VICTIM then
      clear_victim(t);
    endif;
    assert rename[t].producer = P_SENT "allocation without its producer";
    rename[t].producer := P_QUEUED;
  else
    assert consumer[t][c] = C_SENT "unexpected consumer";

    -- demand, matched against the victim store by tag
    if !dispatch[0].ready & c != network[t].home then
      if victim[t].valid then
        victim[t].revived := true;
      else
        switch network[t].state
        case N_WAITING, N_QUEUED:
          network[t].demand[c] := true;
        case N_GLOBAL:
        case N_LOCAL:
          error "steering error on a legal dispatch";
        else
          error "demand for a tag that is not allocated";
        endswitch;
      endif;
    endif;

    -- insertion
    if dispatch[0].ready | live_value[c][t] != LV_ABSENT then
      consumer[t][c] := C_READY;
    else
      consumer[t][c] := C_WAITING;
    endif;
  endif;

  remove_dispatch(0);
end;

-- clusters

ruleset t: tag_t do
  rule "producer issues"
    !flushing & rename[t].producer = P_QUEUED
  ==>
  var
    h: cluster_t;
  begin
    h := rename[t].home;
    live_value[h][t] := LV_LOCAL;
    fresh[h][t] := true;
    wake(h, t);
    result[t].valid := true;
    result[t].home := h;
    result[t].generation := rename[t].generation;
    rename[t].producer := P_DONE;
  end;
end;

ruleset t: tag_t; c: cluster_t do
  rule "consumer issues"
    !flushing & consumer[t][c] = C_READY
  ==>
  begin
    assert holds_value(c, t) "consumer reads a value other than its producer's";
    consumer[t][c] := C_NONE;
  end;
end;

-- network

ruleset t: tag_t do
  rule "result arrives at the network"
    !flushing & result[t].valid
  ==>
  begin
    assert network[t].state = N_WAITING & network[t].generation = result[t].generation
      & network[t].home = result[t].home "unexpected result";
    network[t].state := N_QUEUED;
    clear_flight(result[t]);
  end;

  rule "network evicts an undemanded entry"
    !flushing
    & network[t].state = N_QUEUED
    & forall c: cluster_t do !network[t].demand[c] endforall
    & !victim[t].valid
    & report_count < REPORT_DEPTH
  ==>
  begin
    assert network[t].reported = REPORTED_NONE "second local report";
    network[t].state := N_LOCAL;
    network[t].reported := REPORTED_LOCAL;
    victim[t].valid := true;
    victim[t].revived := false;
    victim[t].home := network[t].home;
    victim[t].generation := network[t].generation;
    victim[t].seen := false;
    victim[t].ahead := 0;
    push_report(RPT_LOCAL, t, network[t].generation);
  end;

  rule "network grants a live entry"
    !flushing & network[t].state = N_QUEUED & !broadcast[t].valid
  ==>
  begin
    network[t].state := N_GLOBAL;
    broadcast[t].valid := true;
    broadcast[t].home := network[t].home;
    broadcast[t].generation := network[t].generation;
  end;

  rule "network grants a revived entry"
    !flushing & victim[t].valid & victim[t].revived & !broadcast[t].valid
  ==>
  begin
    if victim[t].generation = network[t].generation then
      network[t].state := N_GLOBAL;
    endif;
    broadcast[t].valid := true;
    broadcast[t].home := victim[t].home;
    broadcast[t].generation := victim[t].generation;
    clear_victim(t);
  end;

  -- The window stays open until every dispatch that left rename before it took
  -- the local report has reached the network.
  rule "revival window closes"
    !flushing
    & victim[t].valid & !victim[t].revived
    & victim[t].seen & (victim[t].ahead = 0 | !WINDOW_COVERS_DISPATCH)
  ==>
  begin
    clear_victim(t);
  end;

  -- The broadcast is written at every cluster in one cycle and reported in the next.
  rule "broadcast arrives at every cluster"
    !flushing & broadcast[t].valid & report_count < REPORT_DEPTH
  ==>
  begin
    assert broadcast[t].generation = rename[t].generation "stale broadcast after reallocation";
    for c: cluster_t do
      if c != broadcast[t].home then
        assert live_value[c][t] = LV_ABSENT "unexpected broadcast";
        live_value[c][t] := LV_BUS;
        fresh[c][t] := true;
        wake(c, t);
      endif;
    endfor;
    assert forall c: cluster_t do holds_value(c, t) endforall "global report without the value everywhere";
    assert network[t].reported = REPORTED_NONE | network[t].reported = REPORTED_LOCAL "second global report";
    if network[t].reported = REPORTED_NONE then
      network[t].reported := REPORTED_GLOBAL;
    else
      network[t].reported := REPORTED_BOTH;
    endif;
    push_report(RPT_GLOBAL, t, broadcast[t].generation);
    clear_flight(broadcast[t]);
  end;
end;

-- flush

-- A flush kills a suffix of program order, and every stage applies it in the
-- same cycle. The killed set is chosen one item at a time while everything
-- else stands still. Values held since reset belong to retired operations.
-- One flush a run, because a flush could otherwise rescue any consumer that
-- waits for ever and hide it from the liveness check.
rule "flush starts"
  !flushing & flushes_left > 0
==>
begin
  flushing := true;
  flushes_left := flushes_left - 1;
end;

ruleset t: tag_t do
  rule "flush kills a producer and its consumers"
    flushing
    & (rename[t].state = R_ALLOCATED | rename[t].state = R_LOCAL | rename[t].state = R_GLOBAL)
    & !isundefined(rename[t].home)
  ==>
  var
    i: 0..DISPATCH_DEPTH;
  begin
    rename[t].state := R_KILLED;
    rename[t].producer := P_NONE;
    for c: cluster_t do
      consumer[t][c] := C_NONE;
    endfor;
    i := 0;
    while i < dispatch_count do
      if dispatch[i].tag = t then
        remove_dispatch(i);
      else
        i := i + 1;
      endif;
    endwhile;
    network[t].state := N_IDLE;
    undefine network[t].home;
    undefine network[t].generation;
    undefine network[t].reported;
    for c: cluster_t do
      network[t].demand[c] := false;
    endfor;
    clear_victim(t);
    clear_flight(result[t]);
    clear_flight(broadcast[t]);
  end;
end;

ruleset t: tag_t; c: cluster_t do
  rule "flush kills a consumer"
    flushing & consumer[t][c] != C_NONE
  ==>
  var
    i: 0..DISPATCH_DEPTH;
  begin
    if consumer[t][c] = C_SENT then
      i := 0;
      while i < dispatch_count do
        if dispatch[i].kind = D_CONSUME & dispatch[i].tag = t & dispatch[i].cluster = c then
          remove_dispatch(i);
        else
          i := i + 1;
        endif;
      endwhile;
    endif;
    consumer[t][c] := C_NONE;
  end;
end;

rule "flush ends"
  flushing
==>
begin
  flushing := false;
end;

-- properties

invariant "global in rename means present everywhere"
  forall t: tag_t do
    rename[t].state = R_GLOBAL -> forall c: cluster_t do holds_value(c, t) endforall
  endforall;

invariant "local in rename means present at home"
  forall t: tag_t do
    rename[t].state = R_LOCAL -> holds_value(rename[t].home, t)
  endforall;

invariant "a local entry in the network was reported local"
  forall t: tag_t do
    network[t].state = N_LOCAL -> network[t].reported = REPORTED_LOCAL | network[t].reported = REPORTED_BOTH
  endforall;

liveness "every operation completes"
  forall t: tag_t do
    rename[t].producer != P_QUEUED & rename[t].producer != P_SENT
    & forall c: cluster_t do consumer[t][c] = C_NONE endforall
  endforall;
