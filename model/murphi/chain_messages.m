-- Credit links of an Aletheia-EQ chain, message level.
--
-- Three nodes (head, middle, tail) with two-beat receiver buffers run bursts
-- of three messages, started in any order once every node is out of reset.
-- A beat stands for a whole message and carries its message index, the number
-- of node partials summed into it and the framing bit, so a wrong sum, a lost
-- or doubled partial and a reordering all show up as a wrong index or count.
-- Message k of a node is issued only after the total of message k - LAG has
-- reached that node's update, which is how the global stall couples the links.
--
-- Left out: beats within a message, data values and arithmetic, the pipeline
-- timing (see chain_pipeline.m), the wire delay of credits (a credit owed by a
-- receiver and one on its way count as one), the single role, role changes
-- between bursts, overflow and misframe recovery (both are errors here), and
-- any reset of one node alone. A chain reset is taken at most once, so that a
-- deadlock cannot hide behind it.
--
-- Variants, each of which must fail (run.sh sets them):
--   INIT_AT_START false: receivers send the initial credits at reset end.
--   COUNT_BEFORE_START false: a sender ignores credits until it is started.
--   PASS_IGNORES_STALL false: the pass-through waits while the node stalls.

const
  NODES: 3;
  DEPTH: 2;
  LOCAL: 2;
  MESSAGES: 3;
  LAG: 2;
  INIT_AT_START: true;
  COUNT_BEFORE_START: true;
  PASS_IGNORES_STALL: true;

type
  node_t: 0..NODES-1;
  link_t: 0..NODES-2;
  index_t: 0..MESSAGES-1;
  count_t: 0..DEPTH;
  local_count_t: 0..LOCAL;
  message_count_t: 0..MESSAGES;

  beat_t: record
    index: index_t;
    parts: 1..NODES;
    first: boolean;
  end;

  fifo_t: record
    n: count_t;
    e: array [0..DEPTH-1] of beat_t;
  end;

  local_t: record
    n: local_count_t;
    e: array [0..LOCAL-1] of beat_t;
  end;

  -- return buffer: an entry is freed once it is both forwarded and taken
  return_t: record
    q: fifo_t;
    forwarded: count_t;
    taken: count_t;
  end;

  link_state_t: record
    credits: count_t;
    owed: count_t;
    wire: fifo_t;
    armed: boolean;
    expect: index_t;
  end;

  node_state_t: record
    in_reset: boolean;
    running: boolean;
    role_known: boolean;
    issued: message_count_t;
    totals: message_count_t;
    local: local_t;
  end;

var
  node: array [node_t] of node_state_t;
  reduce_buffer: array [node_t] of fifo_t;
  return_buffer: array [node_t] of return_t;
  reduce_link: array [link_t] of link_state_t;
  return_link: array [link_t] of link_state_t;
  entering_reset: boolean;
  resets_left: 0..1;

-- queues

procedure fifo_clear(var q: fifo_t);
begin
  q.n := 0;
  undefine q.e;
end;

procedure fifo_push(var q: fifo_t; b: beat_t);
begin
  assert q.n < DEPTH "buffer overflow";
  q.e[q.n] := b;
  q.n := q.n + 1;
end;

procedure fifo_pop(var q: fifo_t);
begin
  for i := 1 to DEPTH - 1 do
    if i < q.n then
      q.e[i - 1] := q.e[i];
    end;
  end;
  undefine q.e[q.n - 1];
  q.n := q.n - 1;
end;

procedure local_pop(var q: local_t);
begin
  for i := 1 to LOCAL - 1 do
    if i < q.n then
      q.e[i - 1] := q.e[i];
    end;
  end;
  undefine q.e[q.n - 1];
  q.n := q.n - 1;
end;

procedure return_clear(var r: return_t);
begin
  fifo_clear(r.q);
  r.forwarded := 0;
  r.taken := 0;
end;

procedure link_clear(var l: link_state_t);
begin
  l.credits := 0;
  l.owed := 0;
  fifo_clear(l.wire);
  l.armed := false;
  l.expect := 0;
end;

procedure owe_credit(var l: link_state_t);
begin
  assert l.owed < DEPTH "more credits owed than the buffer holds";
  l.owed := l.owed + 1;
end;

-- roles

function is_head(i: node_t): boolean;
begin
  return i = 0;
end;

function is_tail(i: node_t): boolean;
begin
  return i = NODES - 1;
end;

function all_out_of_reset(): boolean;
begin
  return forall i: node_t do !node[i].in_reset end;
end;

-- the global stall of a node: it has a message to issue and may not
function stalled(i: node_t): boolean;
begin
  return node[i].running
       & node[i].issued < MESSAGES
       & !(node[i].local.n < LOCAL
           & (node[i].issued < LAG | node[i].totals > node[i].issued - LAG));
end;

function pass_allowed(i: node_t): boolean;
begin
  return PASS_IGNORES_STALL | !stalled(i);
end;

-- return entries leave in order once forwarded (where forwarding applies) and taken
procedure return_free(i: node_t);
begin
  while return_buffer[i].q.n > 0
      & return_buffer[i].taken > 0
      & (is_head(i) | return_buffer[i].forwarded > 0) do
    fifo_pop(return_buffer[i].q);
    return_buffer[i].taken := return_buffer[i].taken - 1;
    if !is_head(i) then
      return_buffer[i].forwarded := return_buffer[i].forwarded - 1;
    end;
    if !is_tail(i) then
      owe_credit(return_link[i]);
    end;
  end;
end;

procedure arm_receivers(i: node_t);
begin
  if !is_head(i) & !reduce_link[i - 1].armed then
    reduce_link[i - 1].owed := DEPTH;
    reduce_link[i - 1].armed := true;
  end;
  if !is_tail(i) & !return_link[i].armed then
    return_link[i].owed := DEPTH;
    return_link[i].armed := true;
  end;
end;

procedure node_reset(i: node_t);
begin
  node[i].in_reset := true;
  node[i].running := false;
  node[i].role_known := false;
  node[i].issued := 0;
  node[i].totals := 0;
  node[i].local.n := 0;
  undefine node[i].local.e;
  fifo_clear(reduce_buffer[i]);
  return_clear(return_buffer[i]);
  if !is_head(i) then
    reduce_link[i - 1].owed := 0;
    reduce_link[i - 1].armed := false;
    reduce_link[i - 1].expect := 0;
    return_link[i - 1].credits := 0;
  end;
  if !is_tail(i) then
    reduce_link[i].credits := 0;
    return_link[i].owed := 0;
    return_link[i].armed := false;
    return_link[i].expect := 0;
  end;
end;

-- a beat reaches a receiver
procedure receive(var l: link_state_t; var q: fifo_t; r: node_t);
var
  b: beat_t;
begin
  b := l.wire.e[0];
  fifo_pop(l.wire);
  if node[r].in_reset then
    assert entering_reset "beat arrived at a node in reset";
  else
    assert l.armed "beat arrived before the receiver granted credits";
    assert q.n < DEPTH "beat arrived at a full buffer";
    assert b.index = l.expect "beat out of order";
    fifo_push(q, b);
    l.expect := (l.expect + 1) % MESSAGES;
  end;
end;

-- a credit pulse reaches a sender
procedure credit_arrives(var l: link_state_t; s: node_t);
begin
  l.owed := l.owed - 1;
  if node[s].in_reset then
    assert entering_reset "credit arrived at a node in reset";
  elsif COUNT_BEFORE_START | node[s].role_known then
    assert l.credits < DEPTH "credits exceed the buffer depth";
    l.credits := l.credits + 1;
  end;
end;

function add(upstream: beat_t; own: beat_t; i: node_t): beat_t;
var
  sum: beat_t;
begin
  assert upstream.index = own.index "partials of different messages added";
  assert upstream.first = own.first "reduce framing bit differs from the local partial";
  assert upstream.parts = i "upstream sum lacks or repeats a partial";
  sum.index := own.index;
  sum.parts := upstream.parts + 1;
  sum.first := own.first;
  return sum;
end;

startstate "power up"
begin
  for i: node_t do
    node[i].in_reset := true;
    node[i].running := false;
    node[i].role_known := false;
    node[i].issued := 0;
    node[i].totals := 0;
    node[i].local.n := 0;
    undefine node[i].local.e;
    fifo_clear(reduce_buffer[i]);
    return_clear(return_buffer[i]);
  end;
  for l: link_t do
    link_clear(reduce_link[l]);
    link_clear(return_link[l]);
  end;
  entering_reset := false;
  resets_left := 1;
end;

-- chain reset

rule "chain reset begins"
  !entering_reset & resets_left > 0 & all_out_of_reset()
==>
begin
  entering_reset := true;
  resets_left := resets_left - 1;
end;

ruleset i: node_t do

  rule "node enters reset"
    entering_reset & !node[i].in_reset
  ==>
  begin
    node_reset(i);
    -- link registers sit in the nodes, so nothing is left in flight
    if forall j: node_t do node[j].in_reset end then
      for l: link_t do
        link_clear(reduce_link[l]);
        link_clear(return_link[l]);
      end;
      entering_reset := false;
    end;
  end;

  rule "node leaves reset"
    !entering_reset & node[i].in_reset
  ==>
  begin
    node[i].in_reset := false;
    if !INIT_AT_START then
      arm_receivers(i);
    end;
  end;

  rule "start"
    !entering_reset & all_out_of_reset() & !node[i].running
  ==>
  begin
    node[i].running := true;
    node[i].role_known := true;
    node[i].issued := 0;
    node[i].totals := 0;
    if INIT_AT_START then
      arm_receivers(i);
    end;
  end;

  -- sequencer side

  rule "issue"
    !node[i].in_reset & node[i].running & node[i].issued < MESSAGES & !stalled(i)
  ==>
  var
    b: beat_t;
  begin
    b.index := node[i].issued;
    b.parts := 1;
    b.first := node[i].issued = 0;
    node[i].local.e[node[i].local.n] := b;
    node[i].local.n := node[i].local.n + 1;
    node[i].issued := node[i].issued + 1;
  end;

  rule "burst ends"
    !node[i].in_reset & node[i].running
    & node[i].issued = MESSAGES & node[i].totals = MESSAGES
  ==>
  begin
    node[i].running := false;
  end;

  -- reduce

  rule "head sends a partial"
    is_head(i) & !node[i].in_reset & !is_tail(i)
    & node[i].local.n > 0 & reduce_link[i].credits > 0
  ==>
  begin
    fifo_push(reduce_link[i].wire, node[i].local.e[0]);
    local_pop(node[i].local);
    reduce_link[i].credits := reduce_link[i].credits - 1;
  end;

  rule "middle adds and passes on"
    !is_head(i) & !is_tail(i) & !node[i].in_reset
    & reduce_buffer[i].n > 0 & node[i].local.n > 0
    & reduce_link[i].credits > 0 & pass_allowed(i)
  ==>
  begin
    fifo_push(reduce_link[i].wire, add(reduce_buffer[i].e[0], node[i].local.e[0], i));
    fifo_pop(reduce_buffer[i]);
    local_pop(node[i].local);
    reduce_link[i].credits := reduce_link[i].credits - 1;
    owe_credit(reduce_link[i - 1]);
  end;

  rule "tail adds and turns the total"
    is_tail(i) & !is_head(i) & !node[i].in_reset
    & reduce_buffer[i].n > 0 & node[i].local.n > 0
    & return_buffer[i].q.n < DEPTH
  ==>
  begin
    fifo_push(return_buffer[i].q, add(reduce_buffer[i].e[0], node[i].local.e[0], i));
    fifo_pop(reduce_buffer[i]);
    local_pop(node[i].local);
    owe_credit(reduce_link[i - 1]);
  end;

  -- return

  rule "forward a total"
    !is_head(i) & !node[i].in_reset
    & return_buffer[i].forwarded < return_buffer[i].q.n
    & return_link[i - 1].credits > 0
    & (is_tail(i) | pass_allowed(i))
  ==>
  begin
    fifo_push(return_link[i - 1].wire, return_buffer[i].q.e[return_buffer[i].forwarded]);
    return_buffer[i].forwarded := return_buffer[i].forwarded + 1;
    return_link[i - 1].credits := return_link[i - 1].credits - 1;
    return_free(i);
  end;

  rule "update takes a total"
    !node[i].in_reset & return_buffer[i].taken < return_buffer[i].q.n
  ==>
  var
    b: beat_t;
  begin
    b := return_buffer[i].q.e[return_buffer[i].taken];
    assert node[i].running & node[i].totals < node[i].issued "total that the update does not expect";
    assert b.index = node[i].totals "total out of order at the update";
    assert b.parts = NODES "total lacks or repeats a partial";
    assert b.first = (b.index = 0) "return framing bit wrong";
    node[i].totals := node[i].totals + 1;
    return_buffer[i].taken := return_buffer[i].taken + 1;
    return_free(i);
  end;

end;

-- wires

ruleset l: link_t do

  rule "reduce beat arrives"
    reduce_link[l].wire.n > 0
  ==>
  begin
    receive(reduce_link[l], reduce_buffer[l + 1], l + 1);
  end;

  rule "return beat arrives"
    return_link[l].wire.n > 0
  ==>
  begin
    receive(return_link[l], return_buffer[l].q, l);
  end;

  rule "reduce credit arrives"
    reduce_link[l].owed > 0
  ==>
  begin
    credit_arrives(reduce_link[l], l);
  end;

  rule "return credit arrives"
    return_link[l].owed > 0
  ==>
  begin
    credit_arrives(return_link[l], l + 1);
  end;

end;

-- ownership: every credit of an armed receiver is in exactly one place
invariant "reduce credits conserved"
  entering_reset
  | forall l: link_t do
      reduce_link[l].credits + reduce_link[l].owed
      + reduce_link[l].wire.n + reduce_buffer[l + 1].n
      = (reduce_link[l].armed ? DEPTH : 0)
    end;

invariant "return credits conserved"
  entering_reset
  | forall l: link_t do
      return_link[l].credits + return_link[l].owed
      + return_link[l].wire.n + return_buffer[l].q.n
      = (return_link[l].armed ? DEPTH : 0)
    end;

-- a chain at rest holds every credit at its senders
invariant "credits home at rest"
  entering_reset
  | (exists i: node_t do node[i].running | node[i].local.n > 0
     | reduce_buffer[i].n > 0 | return_buffer[i].q.n > 0 end
   | exists l: link_t do reduce_link[l].wire.n > 0 | return_link[l].wire.n > 0
     | reduce_link[l].owed > 0 | return_link[l].owed > 0 end)
  | forall l: link_t do
      (!reduce_link[l].armed | reduce_link[l].credits = DEPTH)
      & (!return_link[l].armed | return_link[l].credits = DEPTH)
    end;

-- deadlock freedom: every burst can always finish and the links drain
liveness "chain drains"
  forall i: node_t do
    !node[i].running & node[i].local.n = 0
    & reduce_buffer[i].n = 0 & return_buffer[i].q.n = 0
  end
  & forall l: link_t do
    reduce_link[l].wire.n = 0 & return_link[l].wire.n = 0
    & reduce_link[l].owed = 0 & return_link[l].owed = 0
  end;

-- the chain really completes bursts after a reset
cover "burst done after the chain reset"
  resets_left = 0 & all_out_of_reset()
  & forall i: node_t do node[i].totals = MESSAGES end;
