-- Result distribution pipeline

const
  -- Network queue of one home cluster, reduced from 12 entries, a hold at 6
  -- and 4 undemanded entries. The differences between the three stay as
  -- they are in the design.
  QUEUE_ENTRIES: 9;
  HOLD_AT: 3;
  UNDEMANDED_MAX: 1;
  VICTIM_ENTRIES: 7;

  -- last cycle, counted from the cycle the local report leaves, in which a
  -- demand still revives an evicted entry
  REVIVAL_CYCLES: 4;

  -- first crossing of a killed tag, counted from the flush
  FLUSH_WAIT: 3;

  -- A flush that killed a consumer killed the operation that overwrites the
  -- register too. Rename sends nothing until the third cycle after the flush,
  -- and that operation completes to the reorder buffer six cycles after it
  -- crosses. Rename frees the tag in that cycle at the earliest.
  RETIRE_CYCLES: 9;

  ISSUE_ENTRIES: 2;
  FORWARDING: true;

  LAST_AGE: REVIVAL_CYCLES + 2;

type
  cluster_t: 0..1;
  bus_t: 0..1;
  bank_t: 0..2;
  count_t: 0..QUEUE_ENTRIES;
  age_t: 1..LAST_AGE;
  victim_age_t: 1..LAST_AGE + 8;
  issue_index_t: 0..ISSUE_ENTRIES - 1;

  live_value_t: enum { LV_LOCAL, LV_BUS0, LV_BUS1, LV_ABSENT };
  word_t: enum { W_STALE, W_CURRENT };
  op_kind_t: enum { OP_NONE, OP_OTHER, OP_PRODUCER, OP_CONSUMER };
  select_t: enum { SEL_TRACKED, SEL_IDLE, SEL_OTHER_UNDEMANDED, SEL_OTHER_DEMANDED };
  pick_t: enum { PICK_TRACKED, PICK_NONE };
  offer_t: enum { OFFER_NONE, OFFER_PRODUCER, OFFER_CONSUMER };
  control_t: enum { CONTROL_NONE, CONTROL_SPECULATE, CONTROL_FLUSH, CONTROL_RETIRE };
  bucket_t: enum { B_NONE, B_DEMANDED_BEFORE, B_TRACKED, B_DEMANDED_AFTER,
                   B_UNDEMANDED_BEFORE, B_UNDEMANDED_AFTER, B_REVIVED, B_REVIVED_OTHER };
  tag_state_t: enum { TAG_WAITING, TAG_QUEUED, TAG_LOCAL, TAG_GLOBAL };
  rename_state_t: enum { R_FREE, R_ALLOCATED, R_LOCAL, R_GLOBAL, R_KILLED };
  report_kind_t: enum { RPT_LOCAL, RPT_GLOBAL };
  world_t: enum { TRACKED_TRAFFIC, OTHER_TRAFFIC };
  revive_t: 0..LAST_AGE;

  issue_entry_t: record
    kind: op_kind_t;
    ready: boolean;
    speculative: boolean;
    value: word_t;
  end;

  stage_t: record
    kind: op_kind_t;
    demanded: boolean;
    speculative: boolean;
    word: array [bank_t] of word_t;
    operand: word_t;
    value: word_t;
  end;

  cluster_state_t: record
    issue: array [issue_index_t] of issue_entry_t;
    read: stage_t;
    execute: stage_t;
    result: stage_t;
    macro: array [bank_t] of word_t;
    live_value: live_value_t;
    hold: boolean;
  end;

  -- Other results are counted by age relative to the tracked entry.
  queue_t: record
    undemanded_before: count_t;
    demanded_before: count_t;
    undemanded_after: count_t;
    demanded_after: count_t;
    tracked: boolean;
    demanded: boolean;
    speculative: boolean;
    value: word_t;
  end;

  victim_t: record
    other: array [age_t] of boolean;
    revived_other: 0..VICTIM_ENTRIES;
    tracked: boolean;
    age: victim_age_t;
    revived: boolean;
    speculative: boolean;
    value: word_t;
  end;

  tag_t: record
    state: tag_state_t;
    home: cluster_t;
    demand: boolean;
  end;

  bus_item_t: record
    valid: boolean;
    home: cluster_t;
    speculative: boolean;
    value: word_t;
  end;

  report_item_t: record
    valid: boolean;
    kind: report_kind_t;
    speculative: boolean;
    value: word_t;
  end;

  dispatch_item_t: record
    kind: op_kind_t;
    ready: boolean;
    speculative: boolean;
    value: word_t;
  end;

  rename_t: record
    state: rename_state_t;
    home: cluster_t;
    producer_speculative: boolean;
    consumer_speculative: boolean;
    wait: 0..FLUSH_WAIT;
    settle: 0..RETIRE_CYCLES;
    report: report_item_t;
    report_dropped: boolean;
  end;

var
  world: world_t;
  cluster: array [cluster_t] of cluster_state_t;
  network_input: array [cluster_t] of stage_t;
  tag: tag_t;
  queue: array [cluster_t] of queue_t;
  victim: array [cluster_t] of victim_t;
  broadcast: array [bus_t] of bus_item_t;
  bus_input: array [bus_t] of bus_item_t;
  grant_delay: report_item_t;
  report_network: report_item_t;
  report_top: report_item_t;
  rename: rename_t;
  dispatch_top: array [cluster_t] of dispatch_item_t;
  dispatch_partition: array [cluster_t] of dispatch_item_t;
  offered: boolean;
  offer: array [cluster_t] of offer_t;
  control: control_t;
  speculating: boolean;
  flush_top: boolean;
  flush_part: boolean;
  flushes_left: 0..1;

-- empty values

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.kind := OP_NONE;
end;

procedure clear_issue(var e: issue_entry_t);
begin
  undefine e;
  e.kind := OP_NONE;
end;

procedure clear_bus(var b: bus_item_t);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_report(var r: report_item_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_dispatch(var d: dispatch_item_t);
begin
  undefine d;
  d.kind := OP_NONE;
end;

procedure clear_tracked_entry(var q: queue_t);
begin
  q.tracked := false;
  undefine q.demanded;
  undefine q.speculative;
  undefine q.value;
end;

procedure merge_ages(var q: queue_t);
begin
  if !q.tracked then
    q.undemanded_before := q.undemanded_before + q.undemanded_after;
    q.demanded_before := q.demanded_before + q.demanded_after;
    q.undemanded_after := 0;
    q.demanded_after := 0;
  endif;
end;

procedure clear_tracked_victim(var v: victim_t);
begin
  v.tracked := false;
  undefine v.age;
  undefine v.revived;
  undefine v.speculative;
  undefine v.value;
end;

procedure stale(var w: word_t);
begin
  if w = W_CURRENT then
    w := W_STALE;
  endif;
end;

-- queue views

function live_count(q: queue_t): 0..QUEUE_ENTRIES * 4 + 1;
begin
  return q.undemanded_before + q.demanded_before + q.undemanded_after + q.demanded_after
    + (q.tracked ? 1 : 0);
end;

function undemanded_count(q: queue_t): 0..QUEUE_ENTRIES * 4 + 1;
begin
  return q.undemanded_before + q.undemanded_after + ((q.tracked & !q.demanded) ? 1 : 0);
end;

function victim_count(v: victim_t): 0..LAST_AGE + VICTIM_ENTRIES + 1;
var
  n: 0..LAST_AGE + VICTIM_ENTRIES + 1;
begin
  n := (v.tracked ? 1 : 0) + v.revived_other;
  for a: age_t do
    if v.other[a] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- A revived entry goes first, then demanded, then oldest.
function head(c: cluster_t): bucket_t;
var
  q: queue_t;
begin
  q := queue[c];
  if victim[c].tracked then
    if victim[c].revived then
      return B_REVIVED;
    endif;
  endif;
  if victim[c].revived_other > 0 then
    return B_REVIVED_OTHER;
  endif;
  if q.demanded_before > 0 then
    return B_DEMANDED_BEFORE;
  endif;
  if q.tracked then
    if q.demanded then
      return B_TRACKED;
    endif;
  endif;
  if q.demanded_after > 0 then
    return B_DEMANDED_AFTER;
  endif;
  if q.undemanded_before > 0 then
    return B_UNDEMANDED_BEFORE;
  endif;
  if q.tracked then
    return B_TRACKED;
  endif;
  if q.undemanded_after > 0 then
    return B_UNDEMANDED_AFTER;
  endif;
  return B_NONE;
end;

-- The oldest undemanded entry that is not the head, when there are too many.
function eviction(c: cluster_t): bucket_t;
var
  q: queue_t;
  h: bucket_t;
begin
  q := queue[c];
  if undemanded_count(q) <= UNDEMANDED_MAX then
    return B_NONE;
  endif;
  h := head(c);
  if q.undemanded_before > (h = B_UNDEMANDED_BEFORE ? 1 : 0) then
    return B_UNDEMANDED_BEFORE;
  endif;
  if q.tracked then
    if !q.demanded & h != B_TRACKED then
      return B_TRACKED;
    endif;
  endif;
  if q.undemanded_after > (h = B_UNDEMANDED_AFTER ? 1 : 0) then
    return B_UNDEMANDED_AFTER;
  endif;
  return B_NONE;
end;

-- A slot is free from the cycle after its entry leaves, because a demand can
-- still revive an entry in its last cycle.
function victim_room(c: cluster_t): boolean;
begin
  return victim_count(victim[c]) < VICTIM_ENTRIES;
end;

-- Only the other two clusters' heads compete with these two for the buses,
-- and none of them outranks a revived entry.
function granted(c: cluster_t; lose: boolean): boolean;
var
  h: bucket_t;
begin
  h := head(c);
  if h = B_NONE then
    return false;
  endif;
  if flush_part & h = B_TRACKED then
    if queue[c].speculative then
      return false;
    endif;
  endif;
  if flush_part & h = B_REVIVED then
    if victim[c].speculative then
      return false;
    endif;
  endif;
  return h = B_REVIVED | h = B_REVIVED_OTHER | !lose;
end;

function tracked_granted(lose0: boolean; lose1: boolean): boolean;
begin
  for c: cluster_t do
    if granted(c, c = 0 ? lose0 : lose1) & (head(c) = B_TRACKED | head(c) = B_REVIVED) then
      return true;
    endif;
  endfor;
  return false;
end;

-- cluster views

function bank(l: live_value_t): bank_t;
begin
  switch l
  case LV_BUS0:
    return 1;
  case LV_BUS1:
    return 2;
  else
    return 0;
  endswitch;
end;

function holds_value(c: cluster_t): boolean;
begin
  return cluster[c].live_value != LV_ABSENT & cluster[c].macro[bank(cluster[c].live_value)] = W_CURRENT;
end;

-- The bus input registers wake and select a remote consumer in one cycle.
function bus_wakes(c: cluster_t): boolean;
begin
  for b: bus_t do
    if bus_input[b].valid then
      if bus_input[b].home != c & !(flush_part & bus_input[b].speculative) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function eligible(c: cluster_t; i: issue_index_t): boolean;
var
  e: issue_entry_t;
begin
  e := cluster[c].issue[i];
  if e.kind = OP_NONE then
    return false;
  endif;
  if !e.ready & !(e.kind = OP_CONSUMER & bus_wakes(c)) then
    return false;
  endif;
  if e.kind = OP_PRODUCER & cluster[c].hold then
    return false;
  endif;
  if flush_part & e.speculative then
    return false;
  endif;
  return true;
end;

function any_eligible(c: cluster_t): boolean;
begin
  return exists i: issue_index_t do eligible(c, i) endexists;
end;

function issue_count(c: cluster_t): 0..ISSUE_ENTRIES + 2;
var
  n: 0..ISSUE_ENTRIES + 2;
begin
  n := 0;
  for i: issue_index_t do
    if cluster[c].issue[i].kind != OP_NONE then
      n := n + 1;
    endif;
  endfor;
  if dispatch_top[c].kind != OP_NONE then
    n := n + 1;
  endif;
  if dispatch_partition[c].kind != OP_NONE then
    n := n + 1;
  endif;
  return n;
end;

function tracked_in_flight(): boolean;
begin
  for c: cluster_t do
    if dispatch_top[c].kind != OP_NONE | dispatch_partition[c].kind != OP_NONE then
      return true;
    endif;
    for i: issue_index_t do
      if cluster[c].issue[i].kind != OP_NONE then
        return true;
      endif;
    endfor;
    if cluster[c].read.kind = OP_PRODUCER | cluster[c].read.kind = OP_CONSUMER
      | cluster[c].execute.kind = OP_PRODUCER | cluster[c].execute.kind = OP_CONSUMER
      | cluster[c].result.kind = OP_PRODUCER | cluster[c].result.kind = OP_CONSUMER then
      return true;
    endif;
  endfor;
  return false;
end;

function any_speculative(): boolean;
begin
  for c: cluster_t do
    for i: issue_index_t do
      if cluster[c].issue[i].kind != OP_NONE then
        if cluster[c].issue[i].speculative then
          return true;
        endif;
      endif;
    endfor;
    if cluster[c].read.kind != OP_NONE then
      if cluster[c].read.speculative then return true; endif;
    endif;
    if cluster[c].execute.kind != OP_NONE then
      if cluster[c].execute.speculative then return true; endif;
    endif;
    if cluster[c].result.kind != OP_NONE then
      if cluster[c].result.speculative then return true; endif;
    endif;
    if network_input[c].kind != OP_NONE then
      if network_input[c].speculative then return true; endif;
    endif;
    if queue[c].tracked then
      if queue[c].speculative then return true; endif;
    endif;
    if victim[c].tracked then
      if victim[c].speculative then return true; endif;
    endif;
    if dispatch_top[c].kind != OP_NONE then
      if dispatch_top[c].speculative then return true; endif;
    endif;
    if dispatch_partition[c].kind != OP_NONE then
      if dispatch_partition[c].speculative then return true; endif;
    endif;
  endfor;
  for b: bus_t do
    if broadcast[b].valid then
      if broadcast[b].speculative then return true; endif;
    endif;
    if bus_input[b].valid then
      if bus_input[b].speculative then return true; endif;
    endif;
  endfor;
  if grant_delay.valid then
    if grant_delay.speculative then return true; endif;
  endif;
  if report_network.valid then
    if report_network.speculative then return true; endif;
  endif;
  return false;
end;

-- Items of killed operations that this cycle drops do not count. A report
-- on the port still reaches rename, which drops it only while the tag is killed.
function surviving(valid: boolean; speculative: boolean): boolean;
begin
  if !valid then
    return false;
  endif;
  return !(flush_part & speculative);
end;

function last_result_in_flight(): boolean;
begin
  for c: cluster_t do
    if surviving(queue[c].tracked, queue[c].speculative) then
      return true;
    endif;
    if surviving(victim[c].tracked, victim[c].speculative) then
      if victim[c].revived then
        return true;
      endif;
    endif;
  endfor;
  for b: bus_t do
    if surviving(broadcast[b].valid, broadcast[b].speculative) | surviving(bus_input[b].valid, bus_input[b].speculative) then
      return true;
    endif;
  endfor;
  return surviving(grant_delay.valid, grant_delay.speculative) | surviving(report_network.valid, report_network.speculative);
end;

-- A new allocation turns every copy of the last value stale.
procedure retire_values();
begin
  for c: cluster_t do
    for k: bank_t do
      stale(cluster[c].macro[k]);
    endfor;
    for i: issue_index_t do
      if cluster[c].issue[i].kind = OP_PRODUCER then
        stale(cluster[c].issue[i].value);
      endif;
    endfor;
    if cluster[c].read.kind = OP_PRODUCER then stale(cluster[c].read.value); endif;
    if cluster[c].execute.kind = OP_PRODUCER then stale(cluster[c].execute.value); endif;
    if cluster[c].result.kind = OP_PRODUCER then stale(cluster[c].result.value); endif;
    if network_input[c].kind = OP_PRODUCER then stale(network_input[c].value); endif;
    if queue[c].tracked then stale(queue[c].value); endif;
    if victim[c].tracked then stale(victim[c].value); endif;
    if dispatch_top[c].kind = OP_PRODUCER then stale(dispatch_top[c].value); endif;
    if dispatch_partition[c].kind = OP_PRODUCER then stale(dispatch_partition[c].value); endif;
  endfor;
  for b: bus_t do
    if broadcast[b].valid then stale(broadcast[b].value); endif;
    if bus_input[b].valid then stale(bus_input[b].value); endif;
  endfor;
  if grant_delay.valid then stale(grant_delay.value); endif;
  if report_network.valid then stale(report_network.value); endif;
  if report_top.valid then stale(report_top.value); endif;
  if rename.report.valid then stale(rename.report.value); endif;
end;

-- reset: every tag produced, present everywhere and held by rename

ruleset w: world_t do
startstate "reset"
begin
  world := w;
  for c: cluster_t do
    for i: issue_index_t do
      clear_issue(cluster[c].issue[i]);
    endfor;
    clear_stage(cluster[c].read);
    clear_stage(cluster[c].execute);
    clear_stage(cluster[c].result);
    cluster[c].macro[0] := W_CURRENT;
    cluster[c].macro[1] := W_STALE;
    cluster[c].macro[2] := W_STALE;
    cluster[c].live_value := LV_LOCAL;
    cluster[c].hold := false;
    clear_stage(network_input[c]);
    queue[c].undemanded_before := 0;
    queue[c].demanded_before := 0;
    queue[c].undemanded_after := 0;
    queue[c].demanded_after := 0;
    queue[c].tracked := false;
    undefine queue[c].demanded;
    undefine queue[c].speculative;
    undefine queue[c].value;
    for a: age_t do
      victim[c].other[a] := false;
    endfor;
    victim[c].revived_other := 0;
    clear_tracked_victim(victim[c]);
    clear_dispatch(dispatch_top[c]);
    clear_dispatch(dispatch_partition[c]);
    undefine offer[c];
  endfor;
  tag.state := TAG_GLOBAL;
  undefine tag.home;
  tag.demand := false;
  for b: bus_t do
    clear_bus(broadcast[b]);
    clear_bus(bus_input[b]);
  endfor;
  clear_report(grant_delay);
  clear_report(report_network);
  clear_report(report_top);
  rename.state := R_GLOBAL;
  undefine rename.home;
  rename.producer_speculative := false;
  rename.consumer_speculative := false;
  rename.wait := 0;
  rename.settle := 0;
  clear_report(rename.report);
  rename.report_dropped := false;
  offered := false;
  undefine control;
  speculating := false;
  flush_top := false;
  flush_part := false;
  flushes_left := 1;
end;
end;

-- rename offers the next dispatch group

function consumer_allowed(state: rename_state_t; home: cluster_t; c: cluster_t): boolean;
begin
  switch state
  case R_ALLOCATED, R_GLOBAL:
    return true;
  case R_LOCAL:
    return home = c;
  else
    return false;
  endswitch;
end;

function group_legal(slice0: offer_t; slice1: offer_t): boolean;
var
  state: rename_state_t;
  home: cluster_t;
begin
  state := rename.state;
  if !isundefined(rename.home) then
    home := rename.home;
  endif;
  for c: cluster_t do
    switch c = 0 ? slice0 : slice1
    case OFFER_PRODUCER:
      if state != R_FREE | issue_count(c) >= ISSUE_ENTRIES then
        return false;
      endif;
      state := R_ALLOCATED;
      home := c;
    case OFFER_CONSUMER:
      if !consumer_allowed(state, home, c) | issue_count(c) >= ISSUE_ENTRIES then
        return false;
      endif;
    else
    endswitch;
  endfor;
  return true;
end;

-- Retirement of the operation that overwrites the register frees the tag
-- once its first report has arrived.
-- A report taken from the report register this cycle counts.
function retire_legal(): boolean;
var
  reported: boolean;
begin
  reported := rename.state = R_LOCAL | rename.state = R_GLOBAL;
  if rename.state = R_ALLOCATED & rename.report.valid then
    if !rename.report_dropped & rename.report.value = W_CURRENT then
      reported := true;
    endif;
  endif;
  return reported & rename.settle = 0 & !tracked_in_flight()
    & !rename.producer_speculative & !rename.consumer_speculative;
end;

ruleset slice0: offer_t; slice1: offer_t; next_control: control_t do
  rule "rename offers a group"
    world = TRACKED_TRAFFIC & !offered
    & !(slice0 = OFFER_NONE & slice1 = OFFER_NONE & next_control = CONTROL_NONE)
    & (next_control != CONTROL_SPECULATE | (!speculating & !flush_top & !flush_part & flushes_left > 0))
    & (next_control != CONTROL_FLUSH | speculating)
    & (next_control != CONTROL_RETIRE | (slice0 = OFFER_NONE & slice1 = OFFER_NONE & retire_legal()))
    & group_legal(slice0, slice1)
  ==>
  begin
    offered := true;
    offer[0] := slice0;
    offer[1] := slice1;
    control := next_control;
  end;
end;

-- one clock cycle

procedure cycle(select0: select_t; select1: select_t; lose0: boolean; lose1: boolean; tracked_bus: bus_t;
                evict_tracked: boolean; revive_age: revive_t);
var
  kill: boolean;
  crossing: array [cluster_t] of dispatch_item_t;
  allocate: boolean;
  selected: array [cluster_t] of issue_entry_t;
  select_index: array [cluster_t] of issue_index_t;
  bus_wake: array [cluster_t] of boolean;
  bus_bank: array [cluster_t] of bank_t;
  old_cluster: array [cluster_t] of cluster_state_t;
  next_input: array [cluster_t] of stage_t;
  old_lv: live_value_t;
  operand: word_t;
  word: word_t;
  k: bank_t;
  e: issue_entry_t;
  n: 0..ISSUE_ENTRIES;
  heads: array [cluster_t] of bucket_t;
  occupancy: array [cluster_t] of 0..QUEUE_ENTRIES * 4 + 2;
  evict: array [cluster_t] of bucket_t;
  grant: array [cluster_t] of boolean;
  demanded_now: boolean;
  evicted_tracked: boolean;
  granted_tracked: boolean;
  granted_home: cluster_t;
  granted_value: word_t;
  granted_speculative: boolean;
  arrival: stage_t;
  local_report: report_item_t;
  port_report: report_item_t;
  report_state: rename_state_t;
  choice: select_t;
begin
  kill := flush_part;

  -- Take the offered group, or an empty one.
  if !offered then
    offer[0] := OFFER_NONE;
    offer[1] := OFFER_NONE;
    control := CONTROL_NONE;
  endif;
  if control = CONTROL_SPECULATE then
    speculating := true;
    flushes_left := flushes_left - 1;
  endif;

  -- rename: the crossing group, in slice order
  for c: cluster_t do
    clear_dispatch(crossing[c]);
    switch offer[c]
    case OFFER_PRODUCER:
      assert rename.state = R_FREE "allocation of a tag in use";
      assert !last_result_in_flight() "tag reallocated while its last result is on the way";
      retire_values();
      rename.state := R_ALLOCATED;
      rename.home := c;
      rename.producer_speculative := speculating;
      rename.consumer_speculative := false;
      crossing[c].kind := OP_PRODUCER;
      crossing[c].ready := true;
      crossing[c].speculative := speculating;
      crossing[c].value := W_CURRENT;
    case OFFER_CONSUMER:
      crossing[c].kind := OP_CONSUMER;
      crossing[c].ready := rename.state != R_ALLOCATED;
      crossing[c].speculative := speculating;
      if speculating then
        rename.consumer_speculative := true;
      endif;
    else
    endswitch;
  endfor;

  -- rename: a flush kills every speculative operation
  if control = CONTROL_FLUSH then
    if rename.producer_speculative & (rename.state = R_ALLOCATED | rename.state = R_LOCAL | rename.state = R_GLOBAL) then
      rename.state := R_KILLED;
      rename.producer_speculative := false;
      rename.wait := FLUSH_WAIT;
    elsif rename.consumer_speculative then
      rename.settle := RETIRE_CYCLES;
    endif;
    rename.consumer_speculative := false;
    speculating := false;
  endif;

  -- rename: the report register is used a cycle after it is written
  -- Reports name a tag only. Rename ignores those of a killed tag up to the
  -- end of the flush wait.
  if rename.report.valid & !rename.report_dropped & rename.state != R_KILLED then
    assert rename.state != R_FREE "report of a free tag";
    assert rename.report.value = W_CURRENT "stale report after reallocation";
    if rename.report.kind = RPT_LOCAL then
      assert rename.state = R_ALLOCATED "unexpected local report";
      rename.state := R_LOCAL;
    else
      assert rename.state = R_ALLOCATED | rename.state = R_LOCAL "unexpected global report";
      rename.state := R_GLOBAL;
    endif;
  endif;

  -- rename: the report port
  port_report := report_top;
  if port_report.valid & port_report.value = W_CURRENT then
    if port_report.kind = RPT_GLOBAL then
      for c: cluster_t do
        assert holds_value(c) "global report without the value everywhere";
      endfor;
    else
      assert holds_value(tag.home) "local report without the value at its home";
    endif;
  endif;
  report_state := rename.state;
  rename.report := port_report;
  rename.report_dropped := report_state = R_KILLED;

  -- clusters: snapshot, then stage by stage
  old_cluster := cluster;
  allocate := false;
  for c: cluster_t do
    if dispatch_partition[c].kind = OP_PRODUCER & !(kill & dispatch_partition[c].speculative) then
      allocate := true;
    endif;
  endfor;

  for c: cluster_t do
    -- bus wakeup from the bus input registers
    bus_wake[c] := false;
    bus_bank[c] := 0;
    for b: bus_t do
      if bus_input[b].valid & !(kill & bus_input[b].speculative) then
        if bus_input[b].home != c then
          assert !bus_wake[c] "two broadcasts of one tag";
          bus_wake[c] := true;
          bus_bank[c] := b + 1;
        endif;
      endif;
    endfor;

    -- select
    clear_issue(selected[c]);
    select_index[c] := 0;
    choice := c = 0 ? select0 : select1;
    if choice = SEL_TRACKED then
      for i: issue_index_t do
        if selected[c].kind = OP_NONE & eligible(c, i) then
          selected[c] := cluster[c].issue[i];
          select_index[c] := i;
        endif;
      endfor;
    endif;
  endfor;

  for c: cluster_t do
    -- execute, with the result register bypass
    if old_cluster[c].execute.kind = OP_CONSUMER & !(kill & old_cluster[c].execute.speculative) then
      operand := old_cluster[c].execute.operand;
      if old_cluster[c].result.kind = OP_PRODUCER then
        operand := old_cluster[c].result.value;
      endif;
      assert operand = W_CURRENT "consumer reads a value other than its producer's";
    endif;

    -- result register: macro write, network input
    clear_stage(next_input[c]);
    if old_cluster[c].result.kind != OP_NONE & !(kill & old_cluster[c].result.speculative) then
      if old_cluster[c].result.kind = OP_PRODUCER then
        cluster[c].macro[0] := old_cluster[c].result.value;
      endif;
      if old_cluster[c].result.kind = OP_PRODUCER | old_cluster[c].result.kind = OP_OTHER then
        next_input[c] := old_cluster[c].result;
      endif;
    endif;
    clear_stage(cluster[c].result);
    if old_cluster[c].execute.kind != OP_NONE & !(kill & old_cluster[c].execute.speculative) then
      cluster[c].result := old_cluster[c].execute;
      if cluster[c].result.kind = OP_CONSUMER then
        undefine cluster[c].result.operand;
      endif;
    endif;

    -- operand stage: bank select, forwarding, bypass
    -- A forwarding register holds the last write of its source, so a read
    -- that matches its tag gets what the macro holds after that write.
    clear_stage(cluster[c].execute);
    if old_cluster[c].read.kind != OP_NONE & !(kill & old_cluster[c].read.speculative) then
      cluster[c].execute := old_cluster[c].read;
      if old_cluster[c].read.kind = OP_CONSUMER then
        assert old_cluster[c].live_value != LV_ABSENT "operand read of an absent register";
        k := bank(old_cluster[c].live_value);
        if FORWARDING then
          word := old_cluster[c].macro[k];
        else
          word := old_cluster[c].read.word[k];
        endif;
        if old_cluster[c].result.kind = OP_PRODUCER then
          word := old_cluster[c].result.value;
        endif;
        undefine cluster[c].execute.word;
        cluster[c].execute.operand := word;
      endif;
    endif;

    -- read: the macro returns the old word on its write edge
    clear_stage(cluster[c].read);
    if selected[c].kind != OP_NONE then
      cluster[c].read.kind := selected[c].kind;
      cluster[c].read.speculative := selected[c].speculative;
      if selected[c].kind = OP_CONSUMER then
        if !FORWARDING then
          for b: bank_t do
            cluster[c].read.word[b] := old_cluster[c].macro[b];
          endfor;
        endif;
      else
        cluster[c].read.value := selected[c].value;
      endif;
    else
      choice := c = 0 ? select0 : SEL_IDLE;
      if choice = SEL_OTHER_UNDEMANDED | choice = SEL_OTHER_DEMANDED then
        cluster[c].read.kind := OP_OTHER;
        cluster[c].read.demanded := choice = SEL_OTHER_DEMANDED;
        cluster[c].read.speculative := false;
      endif;
    endif;

    -- bus macro write
    if bus_wake[c] then
      for b: bus_t do
        if bus_input[b].valid & bus_input[b].home != c then
          cluster[c].macro[b + 1] := bus_input[b].value;
        endif;
      endfor;
    endif;

    -- live-value table, allocations first
    old_lv := old_cluster[c].live_value;
    if allocate then
      cluster[c].live_value := LV_ABSENT;
    elsif selected[c].kind = OP_PRODUCER then
      cluster[c].live_value := LV_LOCAL;
    elsif bus_wake[c] then
      assert old_lv = LV_ABSENT "unexpected broadcast";
      cluster[c].live_value := bus_bank[c] = 1 ? LV_BUS0 : LV_BUS1;
    endif;

    -- issue queue: remove the selected entry, drop killed ones, wake up
    if selected[c].kind != OP_NONE then
      clear_issue(cluster[c].issue[select_index[c]]);
    endif;
    for i: issue_index_t do
      if cluster[c].issue[i].kind != OP_NONE then
        if kill & cluster[c].issue[i].speculative then
          clear_issue(cluster[c].issue[i]);
        elsif cluster[c].issue[i].kind = OP_CONSUMER & !allocate
          & (selected[c].kind = OP_PRODUCER | bus_wake[c]) then
          cluster[c].issue[i].ready := true;
        endif;
      endif;
    endfor;

    -- issue queue: insert this cycle's dispatch
    if dispatch_partition[c].kind != OP_NONE & !(kill & dispatch_partition[c].speculative) then
      e.kind := dispatch_partition[c].kind;
      e.speculative := dispatch_partition[c].speculative;
      if e.kind = OP_PRODUCER then
        e.ready := true;
        e.value := dispatch_partition[c].value;
      else
        undefine e.value;
        e.ready := dispatch_partition[c].ready
          | (!allocate & (old_lv != LV_ABSENT | selected[c].kind = OP_PRODUCER | bus_wake[c]));
      endif;
      n := 0;
      for i: issue_index_t do
        if cluster[c].issue[i].kind != OP_NONE then
          n := n + 1;
        endif;
      endfor;
      assert n < ISSUE_ENTRIES "issue queue overflow";
      for i: issue_index_t do
        if cluster[c].issue[i].kind = OP_NONE & e.kind != OP_NONE then
          cluster[c].issue[i] := e;
          e.kind := OP_NONE;
        endif;
      endfor;
    endif;

    -- issue queue: keep it in age order
    for i: issue_index_t do
      if i < ISSUE_ENTRIES - 1 then
        if cluster[c].issue[i].kind = OP_NONE & cluster[c].issue[i + 1].kind != OP_NONE then
          cluster[c].issue[i] := cluster[c].issue[i + 1];
          clear_issue(cluster[c].issue[i + 1]);
        endif;
      endif;
    endfor;
  endfor;

  -- network: heads and eviction candidates from the registered queues
  for c: cluster_t do
    occupancy[c] := live_count(queue[c]) + (network_input[c].kind != OP_NONE ? 1 : 0);
    heads[c] := head(c);
    grant[c] := granted(c, c = 0 ? lose0 : lose1);
    evict[c] := eviction(c);
    if evict_tracked & c = tag.home then
      evict[c] := B_TRACKED;
    endif;
    -- A full victim store holds the eviction back.
    if evict[c] != B_NONE & !victim_room(c) then
      evict[c] := B_NONE;
    endif;
  endfor;

  -- network: allocations
  if allocate then
    for c: cluster_t do
      if dispatch_partition[c].kind = OP_PRODUCER then
        tag.state := TAG_WAITING;
        tag.home := c;
        tag.demand := false;
        if victim[c].tracked then
          assert !victim[c].revived "allocation while the last result is revived";
        endif;
      endif;
    endfor;
    for c: cluster_t do
      if victim[c].tracked then
        clear_tracked_victim(victim[c]);
      endif;
    endfor;
  endif;

  -- network: demands, matched against the victim store by tag
  demanded_now := false;
  for c: cluster_t do
    if dispatch_partition[c].kind = OP_CONSUMER & !dispatch_partition[c].ready & !(kill & dispatch_partition[c].speculative) then
      if tag.home != c then
        if victim[tag.home].tracked then
          victim[tag.home].revived := true;
        elsif evict[tag.home] = B_TRACKED then
          demanded_now := true;
        else
          switch tag.state
          case TAG_WAITING:
            tag.demand := true;
          case TAG_QUEUED:
            queue[tag.home].demanded := true;
          case TAG_GLOBAL:
          case TAG_LOCAL:
            error "steering error on a legal dispatch";
          endswitch;
        endif;
      endif;
    endif;
  endfor;

  -- network: grants from the heads
  granted_tracked := false;
  for c: cluster_t do
    if grant[c] then
      switch heads[c]
      case B_REVIVED:
        granted_tracked := true;
        granted_home := c;
        granted_value := victim[c].value;
        granted_speculative := victim[c].speculative;
        clear_tracked_victim(victim[c]);
      case B_TRACKED:
        granted_tracked := true;
        granted_home := c;
        granted_value := queue[c].value;
        granted_speculative := queue[c].speculative;
        clear_tracked_entry(queue[c]);
      case B_REVIVED_OTHER:
        victim[c].revived_other := victim[c].revived_other - 1;
      case B_DEMANDED_BEFORE:
        queue[c].demanded_before := queue[c].demanded_before - 1;
      case B_DEMANDED_AFTER:
        queue[c].demanded_after := queue[c].demanded_after - 1;
      case B_UNDEMANDED_BEFORE:
        queue[c].undemanded_before := queue[c].undemanded_before - 1;
      case B_UNDEMANDED_AFTER:
        queue[c].undemanded_after := queue[c].undemanded_after - 1;
      else
      endswitch;
    endif;
  endfor;
  if granted_tracked then
    if granted_value = W_CURRENT then
      tag.state := TAG_GLOBAL;
    endif;
  endif;

  -- network: evictions, reported as local
  evicted_tracked := false;
  for c: cluster_t do
    switch evict[c]
    case B_TRACKED:
      if kill & queue[c].speculative then
        clear_tracked_entry(queue[c]);
      else
        evicted_tracked := true;
        victim[c].tracked := true;
        victim[c].age := 1;
        victim[c].revived := demanded_now;
        victim[c].speculative := queue[c].speculative;
        victim[c].value := queue[c].value;
        if queue[c].value = W_CURRENT then
          tag.state := TAG_LOCAL;
        endif;
        local_report.valid := true;
        local_report.kind := RPT_LOCAL;
        local_report.speculative := queue[c].speculative;
        local_report.value := queue[c].value;
        clear_tracked_entry(queue[c]);
      endif;
    case B_UNDEMANDED_BEFORE:
      queue[c].undemanded_before := queue[c].undemanded_before - 1;
    case B_UNDEMANDED_AFTER:
      queue[c].undemanded_after := queue[c].undemanded_after - 1;
    else
    endswitch;
  endfor;

  -- network: arriving results
  for c: cluster_t do
    arrival := network_input[c];
    if arrival.kind != OP_NONE & !(kill & arrival.speculative) then
      if arrival.kind = OP_PRODUCER then
        assert tag.state = TAG_WAITING & tag.home = c "unexpected result";
        assert !queue[c].tracked "two entries of one tag";
        queue[c].tracked := true;
        queue[c].demanded := tag.demand;
        queue[c].speculative := arrival.speculative;
        queue[c].value := arrival.value;
        tag.state := TAG_QUEUED;
      elsif queue[c].tracked then
        if arrival.demanded then
          queue[c].demanded_after := queue[c].demanded_after + 1;
        else
          queue[c].undemanded_after := queue[c].undemanded_after + 1;
        endif;
      else
        if arrival.demanded then
          queue[c].demanded_before := queue[c].demanded_before + 1;
        else
          queue[c].undemanded_before := queue[c].undemanded_before + 1;
        endif;
      endif;
    endif;
  endfor;
  for c: cluster_t do
    network_input[c] := next_input[c];
    merge_ages(queue[c]);
  endfor;

  -- network: killed entries are dropped without a report
  for c: cluster_t do
    if kill & queue[c].tracked then
      if queue[c].speculative then
        clear_tracked_entry(queue[c]);
        merge_ages(queue[c]);
      endif;
    endif;
    if kill & victim[c].tracked then
      if victim[c].speculative then
        clear_tracked_victim(victim[c]);
      endif;
    endif;
  endfor;

  -- network: a demand revives another result in its window
  if revive_age > 0 then
    victim[0].other[revive_age] := false;
    victim[0].revived_other := victim[0].revived_other + 1;
  endif;

  -- network: age the victim store, closing revival windows
  for c: cluster_t do
    for a := LAST_AGE to 2 by -1 do
      victim[c].other[a] := victim[c].other[a - 1];
    endfor;
    victim[c].other[1] := evict[c] = B_UNDEMANDED_BEFORE | evict[c] = B_UNDEMANDED_AFTER;
    if victim[c].tracked & evict[c] != B_TRACKED then
      if !victim[c].revived & victim[c].age = LAST_AGE then
        clear_tracked_victim(victim[c]);
      elsif victim[c].age < LAST_AGE + 8 then
        victim[c].age := victim[c].age + 1;
      endif;
    endif;
    assert victim_count(victim[c]) <= VICTIM_ENTRIES "victim store overflow";
    assert live_count(queue[c]) <= QUEUE_ENTRIES "live queue overflow";
    cluster[c].hold := occupancy[c] >= HOLD_AT;
  endfor;

  -- report path: network register, top register, port
  if report_network.valid & !(kill & report_network.speculative) then
    report_top := report_network;
  else
    clear_report(report_top);
  endif;
  clear_report(report_network);
  if grant_delay.valid & !(kill & grant_delay.speculative) then
    report_network := grant_delay;
  endif;
  if evicted_tracked then
    assert !report_network.valid "two reports in one register";
    report_network := local_report;
  endif;
  clear_report(grant_delay);
  if granted_tracked & !(kill & granted_speculative) then
    grant_delay.valid := true;
    grant_delay.kind := RPT_GLOBAL;
    grant_delay.speculative := granted_speculative;
    grant_delay.value := granted_value;
  endif;

  -- broadcast path: top flop stage, cluster input registers
  for b: bus_t do
    if broadcast[b].valid & !(kill & broadcast[b].speculative) then
      bus_input[b] := broadcast[b];
    else
      clear_bus(bus_input[b]);
    endif;
    clear_bus(broadcast[b]);
  endfor;
  if granted_tracked & !(kill & granted_speculative) then
    broadcast[tracked_bus].valid := true;
    broadcast[tracked_bus].home := granted_home;
    broadcast[tracked_bus].speculative := granted_speculative;
    broadcast[tracked_bus].value := granted_value;
  endif;

  -- dispatch registers in the top and the partitions
  for c: cluster_t do
    if dispatch_top[c].kind != OP_NONE & !(kill & dispatch_top[c].speculative) then
      dispatch_partition[c] := dispatch_top[c];
    else
      clear_dispatch(dispatch_partition[c]);
    endif;
    dispatch_top[c] := crossing[c];
  endfor;

  -- flush registers
  flush_part := flush_top;
  flush_top := control = CONTROL_FLUSH;

  -- rename: retirement, and the wait after a flush
  if control = CONTROL_RETIRE then
    rename.state := R_FREE;
    undefine rename.home;
    rename.producer_speculative := false;
    rename.consumer_speculative := false;
  endif;
  if rename.state = R_KILLED then
    rename.wait := rename.wait - 1;
    if rename.wait = 0 then
      rename.state := R_FREE;
      undefine rename.home;
    endif;
  endif;
  if rename.settle > 0 then
    rename.settle := rename.settle - 1;
  endif;
  if !rename.report.valid then
    rename.report_dropped := false;
  endif;

  offered := false;
  undefine offer;
  undefine control;
end;

function evictable(lose0: boolean; lose1: boolean): boolean;
begin
  if isundefined(tag.home) then
  return false;
  endif;
  if !queue[tag.home].tracked then
  return false;
  endif;
  return !queue[tag.home].demanded & (tag.home = 0 ? lose0 : lose1);
end;

-- The tracked tag with its own traffic. Its home queue holds older entries
-- from other clusters' view, so it can be passed over and evicted at any time.
ruleset select0: pick_t; select1: pick_t; lose0: boolean; lose1: boolean;
        tracked_bus: bus_t; evict_tracked: boolean do
  rule "clock with the tracked tag"
    world = TRACKED_TRAFFIC
    & (select0 != PICK_TRACKED | any_eligible(0))
    & (select1 != PICK_TRACKED | any_eligible(1))
    & (!lose0 | head(0) = B_TRACKED)
    & (!lose1 | head(1) = B_TRACKED)
    & (tracked_bus = 0 | tracked_granted(lose0, lose1))
    & (!evict_tracked | evictable(lose0, lose1))
  ==>
  begin
    cycle(select0 = PICK_TRACKED ? SEL_TRACKED : SEL_IDLE, select1 = PICK_TRACKED ? SEL_TRACKED : SEL_IDLE,
          lose0, lose1, tracked_bus, evict_tracked, 0);
  end;
end;

-- Other results of cluster 0 alone, at full rate, to size the queue and the
-- victim store.
ruleset select0: select_t; lose0: boolean; revive_age: revive_t do
  rule "clock with other traffic"
    world = OTHER_TRAFFIC
    & select0 != SEL_TRACKED
    & (select0 = SEL_IDLE | !cluster[0].hold)
    & (!lose0 | (head(0) != B_NONE & head(0) != B_REVIVED_OTHER))
    & (revive_age = 0 | victim[0].other[revive_age])
  ==>
  begin
    cycle(select0, SEL_IDLE, lose0, false, 0, false, revive_age);
  end;
end;

-- properties

invariant "no killed operation survives its flush"
  (speculating | flush_top | flush_part) | !any_speculative();

-- A consumer that waits has its wakeup on the way. In its home cluster that
-- is the producer, elsewhere a demanded result or its broadcast.
function wakeup_on_the_way(c: cluster_t): boolean;
var
  home: cluster_t;
  producing: boolean;
begin
  home := tag.home;
  producing := dispatch_partition[home].kind = OP_PRODUCER | cluster[home].read.kind = OP_PRODUCER
    | cluster[home].execute.kind = OP_PRODUCER | cluster[home].result.kind = OP_PRODUCER
    | network_input[home].kind = OP_PRODUCER;
  for i: issue_index_t do
    if cluster[home].issue[i].kind = OP_PRODUCER then
      producing := true;
    endif;
  endfor;
  if c = home then
    for i: issue_index_t do
      if cluster[home].issue[i].kind = OP_PRODUCER then
        return true;
      endif;
    endfor;
    return false;
  endif;
  if producing & tag.demand then
    return true;
  endif;
  if queue[home].tracked then
    if queue[home].demanded then
      return true;
    endif;
  endif;
  if victim[home].tracked then
    if victim[home].revived then
      return true;
    endif;
  endif;
  return broadcast[0].valid | broadcast[1].valid | bus_input[0].valid | bus_input[1].valid;
end;

invariant "a waiting consumer has its wakeup on the way"
  forall c: cluster_t do
    forall i: issue_index_t do
      (cluster[c].issue[i].kind = OP_CONSUMER & !cluster[c].issue[i].ready
        & !(cluster[c].issue[i].speculative & (flush_top | flush_part)))
      -> wakeup_on_the_way(c)
    endforall
  endforall;
