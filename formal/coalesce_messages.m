-- SIZES

const
  CLUSTERS: 4;
  ENTRIES: 2;
  INDICES: 2;
  TAGS: 2;                 -- outstanding requests per cluster
  OPEN_LIMIT: 3;           -- outstanding requests over all clusters
  BEATS: 2;                -- per feature vector and per weight load
  REQUEST_CREDITS: 1;
  RESPONSE_CREDITS: 1;

  -- Set to false to replay a power-up that waits only for the table to empty.
  DRAIN_WAITS_FOR_WEIGHTS: true;

-- TYPES

type
  cluster_t: scalarset(CLUSTERS);
  entry_t: scalarset(ENTRIES);
  index_t: scalarset(INDICES);
  tag_t: scalarset(TAGS);
  beat_t: 0 .. BEATS - 1;
  position_t: 0 .. ENTRIES;
  request_count_t: 0 .. REQUEST_CREDITS;
  response_count_t: 0 .. RESPONSE_CREDITS;

  power_t: enum { POWER_ON, POWER_DRAIN };
  entry_state_t: enum { FREE, WAIT, SEND };

  tag_slot_t: record
    busy: boolean;
    index: index_t;
    next: beat_t;          -- beat the cluster expects next
  end;

  request_t: record
    index: index_t;
    tag: tag_t;
  end;

  response_t: record
    weight: boolean;
    tag: tag_t;
    beat: beat_t;
    index: index_t;        -- address the memory read, standing in for the data
  end;

  entry_record_t: record
    state: entry_state_t;
    index: index_t;
    mask: array [cluster_t] of boolean;
    tag: array [cluster_t] of tag_t;
  end;

-- STATE

var
  power: power_t;
  aborted: boolean;        -- one power-down per run

  -- clusters
  tags: array [cluster_t] of array [tag_t] of tag_slot_t;
  request_credit: array [cluster_t] of request_count_t;
  weight_next: array [cluster_t] of beat_t;

  -- fetch_req channel
  request_buffer: array [cluster_t] of array [0 .. REQUEST_CREDITS - 1] of request_t;
  request_count: array [cluster_t] of request_count_t;

  -- fetch_rsp channel
  response_queue: array [cluster_t] of array [0 .. RESPONSE_CREDITS - 1] of response_t;
  response_count: array [cluster_t] of response_count_t;
  response_credit: array [cluster_t] of response_count_t;

  -- coalescing table
  table: array [entry_t] of entry_record_t;
  read_order: array [0 .. ENTRIES - 1] of entry_t;
  read_count: position_t;
  read_issued: position_t;
  weight_busy: boolean;
  weight_loaded: boolean;  -- one weight load per power-on

  -- memory side of the AXI read channel
  feature_address: array [0 .. ENTRIES - 1] of index_t;
  feature_count: position_t;
  feature_beat: beat_t;
  weight_left: 0 .. BEATS;
  r_valid: boolean;
  r_weight: boolean;
  r_beat: beat_t;
  r_index: index_t;

-- FUNCTIONS

function own_hit(c: cluster_t; i: index_t): boolean;
begin
  return exists e: entry_t do
    table[e].state != FREE & table[e].index = i & table[e].mask[c]
  end;
end;

function wait_hit(i: index_t): boolean;
begin
  return exists e: entry_t do
    table[e].state = WAIT & table[e].index = i
  end;
end;

function send_hit(i: index_t): boolean;
begin
  return exists e: entry_t do
    table[e].state = SEND & table[e].index = i
  end;
end;

function mask_has_credit(e: entry_t): boolean;
begin
  return forall c: cluster_t do
    !table[e].mask[c] | response_credit[c] > 0
  end;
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

function fetch_idle(): boolean;
begin
  return (forall e: entry_t do table[e].state = FREE end)
    & (!DRAIN_WAITS_FOR_WEIGHTS | !weight_busy);
end;

function owners(c: cluster_t; t: tag_t): 0 .. REQUEST_CREDITS + ENTRIES + RESPONSE_CREDITS;
var
  count: 0 .. REQUEST_CREDITS + ENTRIES + RESPONSE_CREDITS;
begin
  count := 0;
  for p: 0 .. REQUEST_CREDITS - 1 do
    if p < request_count[c] & request_buffer[c][p].tag = t then
      count := count + 1;
    end;
  end;
  for e: entry_t do
    if table[e].state != FREE & table[e].mask[c] & table[e].tag[c] = t then
      count := count + 1;
    end;
  end;
  for p: 0 .. RESPONSE_CREDITS - 1 do
    if p < response_count[c] & !response_queue[c][p].weight
       & response_queue[c][p].tag = t & response_queue[c][p].beat = BEATS - 1 then
      count := count + 1;
    end;
  end;
  return count;
end;

function busy_entries(): position_t;
var
  count: position_t;
begin
  count := 0;
  for e: entry_t do
    if table[e].state != FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function destinations(e: entry_t): 0 .. CLUSTERS;
var
  count: 0 .. CLUSTERS;
begin
  count := 0;
  for c: cluster_t do
    if table[e].mask[c] then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure pop_request(c: cluster_t);
begin
  for p: 0 .. REQUEST_CREDITS - 1 do
    if p + 1 < request_count[c] then
      request_buffer[c][p] := request_buffer[c][p + 1];
    else
      undefine request_buffer[c][p];
    end;
  end;
  request_count[c] := request_count[c] - 1;
  assert request_credit[c] < REQUEST_CREDITS "request credit overflow";
  request_credit[c] := request_credit[c] + 1;
end;

procedure push_response(c: cluster_t; message: response_t);
begin
  assert response_credit[c] > 0 "fetch_rsp beat sent without a credit";
  response_queue[c][response_count[c]] := message;
  response_count[c] := response_count[c] + 1;
  response_credit[c] := response_credit[c] - 1;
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

procedure reset_channels(c: cluster_t);
begin
  for t: tag_t do
    tags[c][t].busy := false;
    undefine tags[c][t].index;
    undefine tags[c][t].next;
  end;
  request_credit[c] := REQUEST_CREDITS;
  weight_next[c] := 0;
  undefine request_buffer[c];
  request_count[c] := 0;
  undefine response_queue[c];
  response_count[c] := 0;
  response_credit[c] := RESPONSE_CREDITS;
end;

-- RESET

startstate "reset"
begin
  power := POWER_ON;
  aborted := false;
  for c: cluster_t do
    reset_channels(c);
  end;
  for e: entry_t do
    release_entry(e);
  end;
  undefine read_order;
  read_count := 0;
  read_issued := 0;
  weight_busy := false;
  weight_loaded := false;
  undefine feature_address;
  feature_count := 0;
  feature_beat := 0;
  weight_left := 0;
  r_valid := false;
  r_weight := false;
  undefine r_beat;
  undefine r_index;
end;

-- CLUSTERS

ruleset c: cluster_t; t: tag_t; i: index_t do
  rule "cluster sends fetch request"
    power = POWER_ON & !tags[c][t].busy & request_credit[c] > 0
    & open_requests() < OPEN_LIMIT
  ==>
  begin
    tags[c][t].busy := true;
    tags[c][t].index := i;
    tags[c][t].next := 0;
    request_credit[c] := request_credit[c] - 1;

    assert request_count[c] < REQUEST_CREDITS "request buffer overflow";
    request_buffer[c][request_count[c]].index := i;
    request_buffer[c][request_count[c]].tag := t;
    request_count[c] := request_count[c] + 1;
  end;
end;

ruleset c: cluster_t do
  rule "cluster takes response beat"
    power = POWER_ON & response_count[c] > 0
  ==>
  var
    message: response_t;
  begin
    message := response_queue[c][0];
    for p: 0 .. RESPONSE_CREDITS - 1 do
      if p + 1 < response_count[c] then
        response_queue[c][p] := response_queue[c][p + 1];
      else
        undefine response_queue[c][p];
      end;
    end;
    response_count[c] := response_count[c] - 1;

    if message.weight then
      assert message.beat = weight_next[c] "weight beat out of order";
      if weight_next[c] = BEATS - 1 then
        weight_next[c] := 0;
      else
        weight_next[c] := weight_next[c] + 1;
      end;
    else
      alias slot: tags[c][message.tag] do
        assert slot.busy "feature beat for a tag with no request";
        assert message.beat = slot.next "feature beat out of order";
        assert message.index = slot.index "feature beat for another index";
        if message.beat = BEATS - 1 then
          slot.busy := false;
          undefine slot.index;
          undefine slot.next;
        else
          slot.next := slot.next + 1;
        end;
      end;
    end;

    assert response_credit[c] < RESPONSE_CREDITS "response credit overflow";
    response_credit[c] := response_credit[c] + 1;
  end;
end;

-- COALESCING TABLE

-- A request that matches an entry holding its own cluster's bit stalls, and
-- so does a miss with no free entry. Both stalls leave the rules disabled.
ruleset c: cluster_t; e: entry_t do
  rule "table merges request"
    power = POWER_ON & request_count[c] > 0
    & table[e].state = WAIT
    & table[e].index = request_buffer[c][0].index
    & !own_hit(c, request_buffer[c][0].index)
  ==>
  begin
    table[e].mask[c] := true;
    table[e].tag[c] := request_buffer[c][0].tag;
    pop_request(c);
  end;

  rule "table allocates entry"
    power = POWER_ON & request_count[c] > 0
    & table[e].state = FREE
    & !own_hit(c, request_buffer[c][0].index)
    & !wait_hit(request_buffer[c][0].index)
  ==>
  begin
    cover "entry allocated beside a responding entry" send_hit(request_buffer[c][0].index);
    table[e].state := WAIT;
    table[e].index := request_buffer[c][0].index;
    table[e].mask[c] := true;
    table[e].tag[c] := request_buffer[c][0].tag;
    read_order[read_count] := e;
    read_count := read_count + 1;
    pop_request(c);
  end;
end;

rule "coalesce issues feature read"
  read_issued < read_count
==>
begin
  feature_address[feature_count] := table[read_order[read_issued]].index;
  feature_count := feature_count + 1;
  read_issued := read_issued + 1;
end;

rule "dispatcher starts weight load"
  power = POWER_ON & !weight_loaded
==>
begin
  weight_loaded := true;
  weight_busy := true;
  weight_left := BEATS;
end;

-- AXI READ DATA

rule "memory presents feature beat"
  !r_valid & feature_count > 0
==>
begin
  r_valid := true;
  r_weight := false;
  r_beat := feature_beat;
  r_index := feature_address[0];
  if feature_beat = BEATS - 1 then
    for p: 0 .. ENTRIES - 1 do
      if p + 1 < feature_count then
        feature_address[p] := feature_address[p + 1];
      else
        undefine feature_address[p];
      end;
    end;
    feature_count := feature_count - 1;
    feature_beat := 0;
  else
    feature_beat := feature_beat + 1;
  end;
end;

rule "memory presents weight beat"
  !r_valid & weight_left > 0
==>
begin
  r_valid := true;
  r_weight := true;
  r_beat := BEATS - weight_left;
  weight_left := weight_left - 1;
end;

rule "coalesce forwards feature beat"
  r_valid & !r_weight & read_issued > 0 & mask_has_credit(read_order[0])
==>
var
  message: response_t;
  head: entry_t;
begin
  head := read_order[0];
  message.weight := false;
  message.beat := r_beat;
  message.index := r_index;
  for c: cluster_t do
    if table[head].mask[c] then
      message.tag := table[head].tag[c];
      push_response(c, message);
    end;
  end;

  if r_beat = 0 then
    assert table[head].state = WAIT "first beat for an entry already responding";
    table[head].state := SEND;
  else
    assert table[head].state = SEND "later beat for an entry still waiting";
  end;

  if r_beat = BEATS - 1 then
    release_entry(head);
    for p: 0 .. ENTRIES - 1 do
      if p + 1 < read_count then
        read_order[p] := read_order[p + 1];
      else
        undefine read_order[p];
      end;
    end;
    read_count := read_count - 1;
    read_issued := read_issued - 1;
  end;

  r_valid := false;
  undefine r_beat;
  undefine r_index;
end;

-- The cluster channels are held in reset during a drain, so weight beats are
-- dropped there instead of waiting for credits.
rule "coalesce forwards weight beat"
  r_valid & r_weight
  & (power = POWER_DRAIN | forall c: cluster_t do response_credit[c] > 0 end)
==>
var
  message: response_t;
begin
  if power = POWER_ON then
    message.weight := true;
    message.beat := r_beat;
    undefine message.tag;
    undefine message.index;
    for c: cluster_t do
      push_response(c, message);
    end;
  else
    cover "weight beat dropped during drain" true;
  end;

  if r_beat = BEATS - 1 then
    weight_busy := false;
  end;

  r_valid := false;
  r_weight := false;
  undefine r_beat;
end;

-- POWER

-- A run takes one power-down. Power-up returns the reset state, so a second one
-- adds nothing, and an abort that could always fire would let a stuck request
-- escape the deadlock and liveness checks.
rule "power-down aborts encode job"
  power = POWER_ON & !aborted
==>
begin
  aborted := true;
  cover "abort with a feature read outstanding" read_count > 0;
  cover "abort inside a weight load" weight_busy & weight_left < BEATS;
  power := POWER_DRAIN;
  for e: entry_t do
    for c: cluster_t do
      table[e].mask[c] := false;
      undefine table[e].tag[c];
    end;
  end;
  for c: cluster_t do
    reset_channels(c);
  end;
end;

rule "power-up after drain"
  power = POWER_DRAIN & fetch_idle()
==>
begin
  power := POWER_ON;
  weight_loaded := false;
end;

-- PROPERTIES

invariant "credits conserved"
  forall c: cluster_t do
    request_credit[c] + request_count[c] = REQUEST_CREDITS
    & response_credit[c] + response_count[c] = RESPONSE_CREDITS
  end;

-- Every open request is held in exactly one place: the top's request buffer,
-- a table entry, or the last beat on its way to the cluster.
invariant "each request owned exactly once"
  forall c: cluster_t do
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

invariant "read order lists the busy entries"
  read_issued <= read_count
  & read_count = busy_entries()
  & forall p: 0 .. ENTRIES - 1 do
      p >= read_count
      | (table[read_order[p]].state != FREE
         & forall q: 0 .. ENTRIES - 1 do
             q <= p | q >= read_count | read_order[q] != read_order[p]
           end)
    end;

invariant "busy entry has a destination while powered"
  power = POWER_DRAIN
  | forall e: entry_t do
      table[e].state = FREE | exists c: cluster_t do table[e].mask[c] end
    end;

invariant "feature beat only for an issued read"
  !r_valid | r_weight | read_issued > 0;

cover "own-bit stall"
  exists c: cluster_t do
    request_count[c] > 0 & own_hit(c, request_buffer[c][0].index)
  end;

cover "merge into waiting entry"
  exists e: entry_t do
    table[e].state = WAIT
    & destinations(e) > 1
  end;

liveness "fetch path can drain"
  power = POWER_ON & !weight_busy
  & (forall e: entry_t do table[e].state = FREE end)
  & (forall c: cluster_t do forall t: tag_t do !tags[c][t].busy end end);
