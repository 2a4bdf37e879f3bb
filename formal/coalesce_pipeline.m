-- SIZES

const
  CLUSTERS: 4;
  ENTRIES: 2;
  INDICES: 2;
  TAGS: 2;                 -- outstanding requests per cluster
  OPEN_LIMIT: 3;           -- outstanding requests over all clusters
  BEATS: 2;
  RESPONSE_CREDITS: 1;

  -- Path of a beat from the read port to the clusters:
  --   0 hold register, the mask is read when the beat leaves it
  --   1 no hold register, merges use the registered state only (fails)
  --   2 no hold register, a hit on an entry whose beat 0 is presented
  --     allocates a new entry (fails)
  BEAT_PATH: 0;

  -- Set to true to block a cluster even when an entry releases in the
  -- cycle of its own-bit stall.
  BLOCK_IN_RELEASE: false;

-- TYPES

type
  cluster_t: scalarset(CLUSTERS);
  entry_t: scalarset(ENTRIES);
  index_t: scalarset(INDICES);
  tag_t: scalarset(TAGS);
  beat_t: 0 .. BEATS - 1;
  position_t: 0 .. ENTRIES;
  credit_t: 0 .. RESPONSE_CREDITS;

  power_t: enum { POWER_ON, POWER_DRAIN };
  entry_state_t: enum { FREE, WAIT, SEND };
  action_t: enum { NO_ACTION, MERGE, ALLOCATE };

  tag_slot_t: record
    busy: boolean;
    index: index_t;
    next: beat_t;          -- beat the cluster expects next
  end;

  request_t: record
    valid: boolean;
    index: index_t;
    tag: tag_t;
  end;

  stage_t: record
    valid: boolean;
    cluster: cluster_t;
    index: index_t;
    tag: tag_t;
  end;

  entry_record_t: record
    state: entry_state_t;
    index: index_t;
    mask: array [cluster_t] of boolean;
    tag: array [cluster_t] of tag_t;
  end;

  order_slot_t: record
    entry: entry_t;
    index: index_t;
  end;

  hold_t: record
    valid: boolean;
    entry: entry_t;
    beat: beat_t;
    index: index_t;        -- address of the read, standing in for the data
  end;

-- STATE

var
  power: power_t;
  aborted: boolean;        -- one power-down per run
  closed: boolean;         -- the clusters send no further request

  -- clusters
  tags: array [cluster_t] of array [tag_t] of tag_slot_t;
  held: array [cluster_t] of credit_t;           -- beats in the cluster's input buffer

  -- request side
  request: array [cluster_t] of request_t;       -- request buffer, one slot
  blocked: array [cluster_t] of boolean;
  stage: stage_t;

  -- table
  table: array [entry_t] of entry_record_t;
  push: order_slot_t;                            -- allocation waiting to join the order queue
  push_valid: boolean;
  order: array [0 .. ENTRIES - 1] of order_slot_t;
  order_count: position_t;
  order_issued: position_t;                      -- slots passed to the address registers

  -- feature reads
  issue_valid: boolean;
  issue_index: index_t;
  ar_valid: boolean;
  ar_index: index_t;

  -- memory side of the AXI read channel
  memory_address: array [0 .. ENTRIES - 1] of index_t;
  memory_count: position_t;
  memory_beat: beat_t;
  r_valid: boolean;
  r_beat: beat_t;
  r_index: index_t;

  -- response side
  hold: hold_t;
  credit: array [cluster_t] of credit_t;
  fetch_idle: boolean;

-- FUNCTIONS

function own_hit(c: cluster_t; i: index_t): boolean;
begin
  return exists e: entry_t do
    table[e].state != FREE & table[e].index = i & table[e].mask[c]
  end;
end;

function mask_has_credit(e: entry_t): boolean;
begin
  return forall c: cluster_t do
    !table[e].mask[c] | credit[c] > 0
  end;
end;

function eligible(c: cluster_t): boolean;
begin
  return power = POWER_ON & request[c].valid & !blocked[c]
    & (!stage.valid | stage.cluster != c);
end;

function open_requests(): 0 .. CLUSTERS * TAGS;
var
  count: 0 .. CLUSTERS * TAGS;
begin
  count := 0;
  for c: cluster_t do
    for t: tag_t do
      if tags[c][t].busy then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function owners(c: cluster_t; t: tag_t): 0 .. ENTRIES + 1;
var
  count: 0 .. ENTRIES + 1;
begin
  count := 0;
  if request[c].valid & request[c].tag = t then
    count := count + 1;
  end;
  for e: entry_t do
    if table[e].state != FREE & table[e].mask[c] & table[e].tag[c] = t then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Places that list entry e for the read side: the push register, the order
-- queue, and the hold register while it carries the last beat.
function listings(e: entry_t): 0 .. ENTRIES + 2;
var
  count: 0 .. ENTRIES + 2;
begin
  count := 0;
  if push_valid & push.entry = e then
    count := count + 1;
  end;
  for p: 0 .. ENTRIES - 1 do
    if p < order_count & order[p].entry = e then
      count := count + 1;
    end;
  end;
  if hold.valid & hold.beat = BEATS - 1 & hold.entry = e then
    count := count + 1;
  end;
  return count;
end;

function pipeline_empty(): boolean;
begin
  return (forall e: entry_t do table[e].state = FREE end)
    & (forall c: cluster_t do !request[c].valid & !blocked[c] end)
    & !stage.valid & !push_valid & order_count = 0 & !issue_valid & !ar_valid
    & memory_count = 0 & !r_valid & !hold.valid;
end;

function fetch_idle_now(): boolean;
begin
  return (forall e: entry_t do table[e].state = FREE end)
    & !hold.valid & !stage.valid
    & forall c: cluster_t do !request[c].valid end;
end;

procedure release_entry(e: entry_t);
begin
  table[e].state := FREE;
  undefine table[e].index;
  for c: cluster_t do
    table[e].mask[c] := false;
    undefine table[e].tag[c];
  end;
end;

procedure reset_cluster(c: cluster_t);
begin
  for t: tag_t do
    tags[c][t].busy := false;
    undefine tags[c][t].index;
    undefine tags[c][t].next;
  end;
  held[c] := 0;
  credit[c] := RESPONSE_CREDITS;
end;

procedure deliver(c: cluster_t; t: tag_t; beat: beat_t; i: index_t);
begin
  assert credit[c] > 0 "fetch_rsp beat sent without a credit";
  credit[c] := credit[c] - 1;
  held[c] := held[c] + 1;

  alias slot: tags[c][t] do
    assert slot.busy "feature beat for a tag with no request";
    assert beat = slot.next "feature beat out of order";
    assert i = slot.index "feature beat for another index";
    if beat = BEATS - 1 then
      slot.busy := false;
      undefine slot.index;
      undefine slot.next;
    else
      slot.next := slot.next + 1;
    end;
  end;
end;

procedure send_beat(e: entry_t; beat: beat_t; i: index_t);
begin
  for k: cluster_t do
    if table[e].mask[k] then
      deliver(k, table[e].tag[k], beat, i);
    end;
  end;
end;

procedure pop_order();
begin
  for p: 0 .. ENTRIES - 1 do
    if p + 1 < order_count then
      order[p] := order[p + 1];
    else
      undefine order[p];
    end;
  end;
  order_count := order_count - 1;
  assert order_issued > 0 "beat for a read not yet requested";
  order_issued := order_issued - 1;
end;

-- CLOCK

-- One rule firing is one clock edge. The arbiter pick, arready and the abort
-- are inputs of the cycle, and every other input is a register written by
-- the rules between edges. Encode abort and chan_rst are both high while
-- the power is in DRAIN, and the feature path sees no difference between
-- DRAIN and the later states that hold chan_rst.
procedure clock(g: cluster_t; ready: boolean; abort: boolean);
var
  draining: boolean;
  idle_next: boolean;
  head: entry_t;
  first: boolean;
  last: boolean;
  capture: boolean;
  hold_fire: boolean;
  release_any: boolean;
  request_present: boolean;
  conflict: boolean;
  presented: boolean;
  action: action_t;
  target: entry_t;
  grant_valid: boolean;
  granted: stage_t;
  address_free: boolean;
  issue_load: boolean;
begin
  draining := power = POWER_DRAIN;
  idle_next := fetch_idle_now();

  -- READ PORT AND HOLD REGISTER
  capture := false;
  hold_fire := false;
  if r_valid then
    head := order[0].entry;
    first := r_beat = 0;
    last := r_beat = BEATS - 1;
  end;
  if BEAT_PATH = 0 then
    if hold.valid then
      hold_fire := draining | mask_has_credit(hold.entry);
    end;
    capture := r_valid & (!hold.valid | hold_fire);
    release_any := hold_fire & hold.beat = BEATS - 1;
  else
    capture := r_valid & (draining | mask_has_credit(head));
    release_any := capture & last;
  end;

  -- LOOKUP
  action := NO_ACTION;
  request_present := stage.valid & !draining;
  conflict := request_present & own_hit(stage.cluster, stage.index);
  if request_present & !conflict then
    for e: entry_t do
      presented := BEAT_PATH = 2 & r_valid & first & e = head;
      if table[e].state = WAIT & table[e].index = stage.index & !presented then
        action := MERGE;
        target := e;
      end;
    end;
    if action = NO_ACTION then
      for e: entry_t do
        if action = NO_ACTION & table[e].state = FREE then
          action := ALLOCATE;
          target := e;
        end;
      end;
    end;
  end;

  -- covers
  if conflict then
    cover "own-bit stall" true;
    cover "own-bit stall in a release cycle" release_any;
  end;
  if request_present & !conflict & action = NO_ACTION then
    cover "stall on a full table" true;
  end;
  if action = MERGE then
    cover "merge in the cycle that takes beat 0"
      capture & first & target = head;
    cover "merge into the entry allocated the cycle before"
      push_valid & target = push.entry;
  end;
  if action = ALLOCATE then
    cover "allocate beside a responding entry"
      exists e: entry_t do
        table[e].state = SEND & table[e].index = stage.index
      end;
    cover "allocate in the release cycle of the same index"
      BEAT_PATH = 0 & release_any & table[hold.entry].index = stage.index;
  end;
  if abort then
    cover "request taken in the cycle before the abort" action != NO_ACTION;
  end;
  if BEAT_PATH = 0 & hold.valid & !hold_fire then
    cover "beat held for a credit" true;
  end;
  if draining & release_any then
    cover "entry released during the drain" true;
  end;

  -- ARBITER
  grant_valid := eligible(g);

  -- FEATURE READS
  address_free := !ar_valid | ready;
  if ar_valid & ready then
    memory_address[memory_count] := ar_index;
    memory_count := memory_count + 1;
  end;
  issue_load := order_issued < order_count & (!issue_valid | address_free);
  if address_free then
    ar_valid := issue_valid;
    if issue_valid then
      ar_index := issue_index;
    else
      undefine ar_index;
    end;
  end;
  if !issue_valid | address_free then
    issue_valid := issue_load;
    if issue_load then
      issue_index := order[order_issued].index;
      order_issued := order_issued + 1;
    else
      undefine issue_index;
    end;
  end;

  -- BEAT OUT
  if BEAT_PATH = 0 & hold_fire then
    if !draining then
      send_beat(hold.entry, hold.beat, hold.index);
    end;
    if hold.beat = BEATS - 1 then
      assert table[hold.entry].state = SEND "release of an entry still waiting";
      release_entry(hold.entry);
    end;
    hold.valid := false;
    undefine hold.entry;
    undefine hold.beat;
    undefine hold.index;
  end;

  -- BEAT IN
  if capture then
    if BEAT_PATH = 0 then
      hold.valid := true;
      hold.entry := head;
      hold.beat := r_beat;
      hold.index := r_index;
    elsif !draining then
      send_beat(head, r_beat, r_index);
    end;

    if first then
      assert table[head].state = WAIT "first beat for an entry already responding";
      table[head].state := SEND;
    else
      assert table[head].state = SEND "later beat for an entry still waiting";
    end;
    if last then
      if BEAT_PATH != 0 then
        release_entry(head);
      end;
      pop_order();
    end;

    r_valid := false;
    undefine r_beat;
    undefine r_index;
  end;

  -- TABLE WRITE
  -- A merge into an entry that releases at the same edge leaves its mask bit
  -- set, as the mask update of the RTL would.
  if action = MERGE then
    table[target].mask[stage.cluster] := true;
    table[target].tag[stage.cluster] := stage.tag;
  end;
  if push_valid then
    order[order_count] := push;
    order_count := order_count + 1;
  end;
  push_valid := action = ALLOCATE;
  if action = ALLOCATE then
    table[target].state := WAIT;
    table[target].index := stage.index;
    table[target].mask[stage.cluster] := true;
    table[target].tag[stage.cluster] := stage.tag;
    push.entry := target;
    push.index := stage.index;
  else
    undefine push;
  end;
  if draining then
    for e: entry_t do
      for k: cluster_t do
        table[e].mask[k] := false;
        undefine table[e].tag[k];
      end;
    end;
  end;

  -- STALLED CLUSTERS
  if release_any then
    for k: cluster_t do
      blocked[k] := false;
    end;
  end;
  if conflict & (!release_any | BLOCK_IN_RELEASE) then
    blocked[stage.cluster] := true;
  end;

  -- STAGE REGISTER AND BUFFERS
  granted := stage;
  granted.valid := grant_valid;
  if grant_valid then
    granted.cluster := g;
    granted.index := request[g].index;
    granted.tag := request[g].tag;
  else
    undefine granted.cluster;
    undefine granted.index;
    undefine granted.tag;
  end;
  if action != NO_ACTION then
    request[stage.cluster].valid := false;
    undefine request[stage.cluster].index;
    undefine request[stage.cluster].tag;
  end;
  stage := granted;
  if draining then
    for k: cluster_t do
      request[k].valid := false;
      undefine request[k].index;
      undefine request[k].tag;
      blocked[k] := false;
    end;
  end;

  -- POWER
  if draining & fetch_idle then
    assert pipeline_empty() "power-up with the fetch path busy";
    power := POWER_ON;
  end;
  fetch_idle := idle_next;
  if abort then
    power := POWER_DRAIN;
    aborted := true;
    for k: cluster_t do
      reset_cluster(k);
    end;
  end;
end;

-- The arbiter must grant when any cluster is eligible and may grant any of
-- them, which covers round-robin. With none eligible, g is unused.
ruleset g: cluster_t; ready: boolean; abort: boolean do
  rule "clock"
    (eligible(g) | forall k: cluster_t do !eligible(k) end)
    & (!ready | ar_valid)
    & (!abort | power = POWER_ON & !aborted)
  ==>
  begin
    clock(g, ready, abort);
  end;
end;

-- INPUTS BETWEEN EDGES

ruleset c: cluster_t; t: tag_t; i: index_t do
  rule "cluster sends fetch request"
    power = POWER_ON & !closed & !request[c].valid & !tags[c][t].busy
    & open_requests() < OPEN_LIMIT
  ==>
  begin
    tags[c][t].busy := true;
    tags[c][t].index := i;
    tags[c][t].next := 0;
    request[c].valid := true;
    request[c].index := i;
    request[c].tag := t;
  end;
end;

ruleset c: cluster_t do
  rule "cluster frees response buffer"
    power = POWER_ON & held[c] > 0
  ==>
  begin
    held[c] := held[c] - 1;
    assert credit[c] < RESPONSE_CREDITS "response credit overflow";
    credit[c] := credit[c] + 1;
  end;
end;

-- Without these rules a request that waits for a release could always be
-- rescued by another cluster's request, and the liveness check would miss
-- it. Power-up returns the reset state, so closing after the abort is enough.
rule "clusters stop sending"
  aborted & !closed
==>
begin
  closed := true;
end;

rule "clusters resume when idle"
  closed & power = POWER_ON & pipeline_empty()
  & forall c: cluster_t do forall t: tag_t do !tags[c][t].busy end end
==>
begin
  closed := false;
end;

rule "memory presents beat"
  !r_valid & memory_count > 0
==>
begin
  r_valid := true;
  r_beat := memory_beat;
  r_index := memory_address[0];
  if memory_beat = BEATS - 1 then
    for p: 0 .. ENTRIES - 1 do
      if p + 1 < memory_count then
        memory_address[p] := memory_address[p + 1];
      else
        undefine memory_address[p];
      end;
    end;
    memory_count := memory_count - 1;
    memory_beat := 0;
  else
    memory_beat := memory_beat + 1;
  end;
end;

-- RESET

startstate "reset"
begin
  power := POWER_ON;
  aborted := false;
  closed := false;
  for c: cluster_t do
    reset_cluster(c);
    request[c].valid := false;
    undefine request[c].index;
    undefine request[c].tag;
    blocked[c] := false;
  end;
  stage.valid := false;
  undefine stage.cluster;
  undefine stage.index;
  undefine stage.tag;
  for e: entry_t do
    release_entry(e);
  end;
  push_valid := false;
  undefine push;
  undefine order;
  order_count := 0;
  order_issued := 0;
  issue_valid := false;
  undefine issue_index;
  ar_valid := false;
  undefine ar_index;
  undefine memory_address;
  memory_count := 0;
  memory_beat := 0;
  r_valid := false;
  undefine r_beat;
  undefine r_index;
  hold.valid := false;
  undefine hold.entry;
  undefine hold.beat;
  undefine hold.index;
  fetch_idle := true;
end;

-- PROPERTIES

invariant "credits conserved"
  forall c: cluster_t do
    credit[c] + held[c] = RESPONSE_CREDITS
  end;

invariant "each request owned exactly once"
  power = POWER_DRAIN
  | forall c: cluster_t do
      forall t: tag_t do
        owners(c, t) = (tags[c][t].busy ? 1 : 0)
      end
    end;

invariant "one waiting entry per index"
  forall e: entry_t do
    forall f: entry_t do
      e = f | table[e].state != WAIT | table[f].state != WAIT
      | table[e].index != table[f].index
    end
  end;

invariant "read side lists every busy entry once"
  order_issued <= order_count
  & forall e: entry_t do
      listings(e) = (table[e].state = FREE ? 0 : 1)
    end
  & forall p: 0 .. ENTRIES - 1 do
      p >= order_count | order[p].index = table[order[p].entry].index
    end;

invariant "free entry has no mask bit"
  forall e: entry_t do
    table[e].state != FREE | forall c: cluster_t do !table[e].mask[c] end
  end;

invariant "busy entry has a destination while powered"
  power = POWER_DRAIN
  | forall e: entry_t do
      table[e].state = FREE | exists c: cluster_t do table[e].mask[c] end
    end;

invariant "stage holds the head of its buffer"
  !stage.valid
  | (request[stage.cluster].valid
     & request[stage.cluster].index = stage.index
     & request[stage.cluster].tag = stage.tag);

invariant "hold register holds a responding entry"
  !hold.valid
  | (table[hold.entry].state = SEND & table[hold.entry].index = hold.index);

invariant "every beat belongs to a requested read"
  order_issued = (issue_valid ? 1 : 0) + (ar_valid ? 1 : 0) + memory_count
    + (r_valid & r_beat = BEATS - 1 ? 1 : 0);

liveness "fetch path can drain"
  power = POWER_ON
  & (forall e: entry_t do table[e].state = FREE end)
  & (forall c: cluster_t do forall t: tag_t do !tags[c][t].busy end end);
