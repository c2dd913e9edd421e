-- One node's chain interface, cycle by cycle, as rtl/aeq_chain.sv builds it.
--
-- Every rule firing is one clock edge. The registers are those of the RTL
-- (pin registers, receiver buffers, local partial buffer, descriptor queue,
-- credit counters, owed credits, output registers, the update's register),
-- with buffers reduced to counts because no data passes through. The
-- neighbours, the sequencer and the update are free environments that only
-- keep their own side of each protocol. A tagged beat that enters with nothing
-- ahead of it, its local partial waiting and a credit held must be on the
-- output pins three cycles after it was on the input pins: reduce_out for a
-- middle node, return_out for a tail, which also needs room in its return
-- buffer.
--
-- Left out: data, framing and the adders (see chain_messages.m), the banks
-- and head registers of the buffers, which only move data, reset (the start
-- state is the end of a core reset), role changes, and buffer sizes:
-- DEPTH and LOCAL are 3 and 10 here against 16 and 52 in the design, which
-- changes no rule of the pipeline. ROLE is set by run.sh (0 single, 1 head,
-- 2 middle, 3 tail). SIDES limits the run to the reduce side (1) or the
-- return side (2). A middle node is checked one side at a time, because its
-- two sides share no register and their product is too large to explore.

const
  ROLE: 2;
  SIDES: 0;
  DEPTH: 3;
  LOCAL: 10;
  LANES: 2;
  DESCRIPTORS: 4;
  CYCLE_BEATS_VECTOR: 4;
  CYCLE_BEATS_DIAG: 2;

type
  count_t: 0..DEPTH;
  local_count_t: 0..LOCAL;
  lane_t: 0..LANES-1;
  descriptor_count_t: 0..DESCRIPTORS;
  age_t: 0..3;
  push_t: 0..2;   -- none, vector, diagonal
  beat_in_t: 0..2;   -- none, beat, tagged beat
  result_in_t: 0..2; -- none, taken, held by the stall

var
  -- configuration
  role_loaded: boolean;
  starts: 0..2;
  init_request: boolean;
  armed: boolean;

  -- reduce side
  reduce_in_q: boolean;
  reduce_count: count_t;
  reduce_credits: count_t;
  reduce_credit_in_q: boolean;
  reduce_out_q: boolean;
  reduce_owed: count_t;
  reduce_credit_out_q: boolean;

  -- local partials
  descriptor_count: descriptor_count_t;
  descriptor_diag: array [0..DESCRIPTORS-1] of boolean;
  lane: lane_t;
  result_q: boolean;
  result_q_beats: 0..CYCLE_BEATS_VECTOR;
  local_count: local_count_t;
  freed_q: boolean;

  -- return side
  return_in_q: boolean;
  forward_count: count_t;
  update_count: count_t;
  held_count: count_t;
  return_credits: count_t;
  return_credit_in_q: boolean;
  return_out_q: boolean;
  return_owed: count_t;
  return_credit_out_q: boolean;
  total_q: boolean;

  -- environment
  upstream_credits: count_t;      -- reduce_in sender
  downstream_back: count_t;       -- reduce_out receiver: beats held plus credits owed
  return_sender_credits: count_t; -- return_in sender
  return_receiver_back: count_t;  -- return_out receiver
  reserved: local_count_t;        -- sequencer's reservation of the local buffer
  result_offered: boolean;

  -- tagged beats
  reduce_tag: age_t;
  return_tag: age_t;

function is_role(r: 0..3): boolean;
begin
  return role_loaded & ROLE = r;
end;

function uses_reduce_in(): boolean;
begin
  return is_role(2) | is_role(3);
end;

function uses_reduce_out(): boolean;
begin
  return is_role(1) | is_role(2);
end;

function uses_return_in(): boolean;
begin
  return is_role(1) | is_role(2);
end;

function uses_return_out(): boolean;
begin
  return is_role(2) | is_role(3);
end;

-- environment views of the static role, valid before the node loads it
function port_exists_reduce_out(): boolean;
begin
  return ROLE = 1 | ROLE = 2;
end;

function port_exists_return_out(): boolean;
begin
  return ROLE = 2 | ROLE = 3;
end;

function larger(a: count_t; b: count_t): count_t;
begin
  if a > b then
    return a;
  end;
  return b;
end;

-- local beats that the sequencer has reserved and the tiles have not delivered
function undelivered_beats(): 0..LOCAL;
var
  n: 0..LOCAL;
begin
  n := 0;
  for i := 0 to DESCRIPTORS - 1 do
    if i < descriptor_count then
      if descriptor_diag[i] then
        n := n + CYCLE_BEATS_DIAG;
      elsif i = 0 then
        n := n + CYCLE_BEATS_VECTOR * (LANES - lane);
      else
        n := n + CYCLE_BEATS_VECTOR * LANES;
      end;
    end;
  end;
  return n;
end;

startstate "end of core reset"
begin
  role_loaded := false;
  starts := 0;
  init_request := false;
  armed := false;

  reduce_in_q := false;
  reduce_count := 0;
  reduce_credits := 0;
  reduce_credit_in_q := false;
  reduce_out_q := false;
  reduce_owed := 0;
  reduce_credit_out_q := false;

  descriptor_count := 0;
  undefine descriptor_diag;
  lane := 0;
  result_q := false;
  result_q_beats := 0;
  local_count := 0;
  freed_q := false;

  return_in_q := false;
  forward_count := 0;
  update_count := 0;
  held_count := 0;
  return_credits := 0;
  return_credit_in_q := false;
  return_out_q := false;
  return_owed := 0;
  return_credit_out_q := false;
  total_q := false;

  upstream_credits := 0;
  -- a neighbour may grant its credits before this node is started
  downstream_back := port_exists_reduce_out() ? DEPTH : 0;
  return_sender_credits := 0;
  return_receiver_back := port_exists_return_out() ? DEPTH : 0;
  reserved := 0;
  result_offered := false;

  reduce_tag := 0;
  return_tag := 0;
end;

ruleset
  reduce_in: beat_in_t;
  return_in: beat_in_t;
  reduce_credit_pin: boolean;
  return_credit_pin: boolean;
  start: boolean;
  push: push_t;
  result: result_in_t;
  total_ready: boolean
do
  rule "clock"
    -- senders need credits, and a tag needs an empty path and a clear way out
    (reduce_in = 0 | upstream_credits > 0)
    & (return_in = 0 | return_sender_credits > 0)
    & (!reduce_credit_pin | downstream_back > 0)
    & (!return_credit_pin | return_receiver_back > 0)
    & (!start | starts < 2)
    & (push = 0 | (role_loaded & descriptor_count < DESCRIPTORS
                   & reserved + (push = 1 ? CYCLE_BEATS_VECTOR * LANES : CYCLE_BEATS_DIAG) <= LOCAL))
    & (result = 0 | descriptor_count > 0)
    & (result > 0 | !result_offered)
    & (total_q | !total_ready)
    & (SIDES != 1 | (return_in = 0 & !return_credit_pin))
    & (SIDES != 2 | (reduce_in = 0 & !reduce_credit_pin & push = 0))
    & (reduce_in != 2 | (reduce_tag = 0 & !reduce_in_q & reduce_count = 0
                         & (local_count > 0 | result_q | result = 1)
                         & (is_role(2) & (reduce_credits > 0 | reduce_credit_in_q | reduce_credit_pin)
                            | is_role(3) & forward_count = 0 & held_count < DEPTH
                              & (return_credits > 0 | return_credit_in_q | return_credit_pin))))
    & (return_in != 2 | (return_tag = 0 & is_role(2) & !return_in_q & forward_count = 0
                         & held_count < DEPTH
                         & (return_credits > 0 | return_credit_in_q | return_credit_pin)))
  ==>
  var
    reduce_avail: boolean;
    return_avail: boolean;
    adds: boolean;
    reduce_fire: boolean;
    reduce_send: boolean;
    reduce_free: boolean;
    return_accept: boolean;
    return_push: boolean;
    forwarding: boolean;
    forward_fire: boolean;
    turn_direct: boolean;
    update_load: boolean;
    held_free: boolean;
    init: boolean;
    reduce_pulse: boolean;
    return_pulse: boolean;
    return_free: boolean;
    take: boolean;
    take_beats: 0..CYCLE_BEATS_VECTOR;
    pop: boolean;
    next_forward: count_t;
    next_update: count_t;
  begin
    -- decisions of this cycle, from the registers
    reduce_avail := reduce_credits > 0 | reduce_credit_in_q;
    return_avail := return_credits > 0 | return_credit_in_q;
    adds := uses_reduce_in();
    reduce_send := uses_reduce_out();
    reduce_fire := local_count > 0
                 & (!adds | reduce_count > 0)
                 & (reduce_send ? reduce_avail : held_count < DEPTH);
    reduce_free := reduce_fire & adds;

    return_accept := return_in_q;
    return_push := return_accept | (reduce_fire & !reduce_send);
    assert !(return_push & held_count = DEPTH) "return buffer overflow";
    forwarding := uses_return_out();
    forward_fire := forwarding & forward_count > 0 & return_avail;
    turn_direct := forwarding & reduce_fire & !reduce_send & forward_count = 0 & return_avail;
    update_load := update_count > 0 & (!total_q | total_ready);
    if !forwarding then
      held_free := update_load;
    elsif forward_count > update_count then
      held_free := forward_fire;
    elsif update_count > forward_count then
      held_free := update_load;
    else
      held_free := forward_fire & update_load;
    end;
    return_free := held_free & uses_return_in();

    init := init_request & !armed;
    reduce_pulse := reduce_owed > 0 | reduce_free | (init & uses_reduce_in());
    return_pulse := return_owed > 0 | return_free | (init & uses_return_in());

    take := result = 1;
    take_beats := 0;
    pop := false;
    if take then
      if descriptor_diag[0] then
        take_beats := CYCLE_BEATS_DIAG;
        pop := true;
      else
        take_beats := CYCLE_BEATS_VECTOR;
        pop := lane = LANES - 1;
      end;
    end;

    -- tags: the tagged beat must be decided two cycles after its pin cycle
    if reduce_tag = 2 then
      assert reduce_fire & (reduce_send | turn_direct) "reduce pass-through takes more than 3 cycles";
      reduce_tag := 0;
    elsif reduce_tag = 1 then
      reduce_tag := 2;
    end;
    if return_tag = 2 then
      assert forward_fire "return pass-through takes more than 3 cycles";
      return_tag := 0;
    elsif return_tag = 1 then
      return_tag := 2;
    end;
    if reduce_in = 2 then
      reduce_tag := 1;
    end;
    if return_in = 2 then
      return_tag := 1;
    end;

    -- environment side of the pins
    if reduce_in > 0 then
      upstream_credits := upstream_credits - 1;
    end;
    if reduce_credit_out_q then
      assert upstream_credits < DEPTH "upstream gets more credits than the buffer holds";
      upstream_credits := upstream_credits + 1;
    end;
    if reduce_out_q then
      assert downstream_back < DEPTH "downstream buffer overflow";
      downstream_back := downstream_back + 1;
    end;
    if reduce_credit_pin then
      downstream_back := downstream_back - 1;
    end;
    if return_in > 0 then
      return_sender_credits := return_sender_credits - 1;
    end;
    if return_credit_out_q then
      assert return_sender_credits < DEPTH "return sender gets more credits than the buffer holds";
      return_sender_credits := return_sender_credits + 1;
    end;
    if return_out_q then
      assert return_receiver_back < DEPTH "upstream return buffer overflow";
      return_receiver_back := return_receiver_back + 1;
    end;
    if return_credit_pin then
      return_receiver_back := return_receiver_back - 1;
    end;
    if freed_q then
      reserved := reserved - 1;
    end;
    if push > 0 then
      reserved := reserved + (push = 1 ? CYCLE_BEATS_VECTOR * LANES : CYCLE_BEATS_DIAG);
    end;
    result_offered := result = 2;

    -- reduce registers
    if reduce_in_q then
      assert reduce_count < DEPTH "reduce buffer overflow";
    end;
    reduce_count := reduce_count + (reduce_in_q ? 1 : 0) - (reduce_free ? 1 : 0);
    reduce_in_q := reduce_in > 0 & uses_reduce_in();
    reduce_credits := reduce_credits + (reduce_credit_in_q ? 1 : 0) - (reduce_fire & reduce_send ? 1 : 0);
    reduce_credit_in_q := reduce_credit_pin;
    reduce_out_q := reduce_fire & reduce_send;
    reduce_owed := reduce_owed + (reduce_free ? 1 : 0) + (init & uses_reduce_in() ? DEPTH : 0)
                 - (reduce_pulse ? 1 : 0);
    reduce_credit_out_q := reduce_pulse;

    -- local registers
    assert local_count + (result_q ? result_q_beats : 0) <= LOCAL "local buffer overflow";
    local_count := local_count + (result_q ? result_q_beats : 0) - (reduce_fire ? 1 : 0);
    result_q := take;
    result_q_beats := take_beats;
    freed_q := reduce_fire;
    if take & !descriptor_diag[0] then
      lane := pop ? 0 : lane + 1;
    end;
    if pop then
      for i := 1 to DESCRIPTORS - 1 do
        if i < descriptor_count then
          descriptor_diag[i - 1] := descriptor_diag[i];
        end;
      end;
      undefine descriptor_diag[descriptor_count - 1];
      descriptor_count := descriptor_count - 1;
    end;
    if push > 0 then
      descriptor_diag[descriptor_count] := push = 2;
      descriptor_count := descriptor_count + 1;
    end;

    -- return registers
    next_forward := forward_count + (forwarding & return_push & !turn_direct ? 1 : 0) - (forward_fire ? 1 : 0);
    next_update := update_count + (return_push ? 1 : 0) - (update_load ? 1 : 0);
    held_count := held_count + (return_push ? 1 : 0) - (held_free ? 1 : 0);
    forward_count := next_forward;
    update_count := next_update;
    assert held_count = larger(forward_count, update_count) "return entry freed too early or too late";
    return_in_q := return_in > 0 & uses_return_in();
    return_credits := return_credits + (return_credit_in_q ? 1 : 0) - (forward_fire | turn_direct ? 1 : 0);
    return_credit_in_q := return_credit_pin;
    return_out_q := forward_fire | turn_direct;
    return_owed := return_owed + (return_free ? 1 : 0) + (init & uses_return_in() ? DEPTH : 0)
                 - (return_pulse ? 1 : 0);
    return_credit_out_q := return_pulse;
    total_q := update_load | (total_q & !total_ready);

    -- configuration
    if init then
      armed := true;
    end;
    init_request := start;
    if start then
      role_loaded := true;
      starts := starts + 1;
    end;
  end;
end;

-- ownership of every credit, one place each
invariant "reduce_in credits conserved"
  upstream_credits + (reduce_credit_out_q ? 1 : 0) + reduce_owed
  + (reduce_in_q ? 1 : 0) + reduce_count
  = (armed & uses_reduce_in() ? DEPTH : 0);

invariant "reduce_out credits conserved"
  !port_exists_reduce_out()
  | reduce_credits + (reduce_credit_in_q ? 1 : 0) + (reduce_out_q ? 1 : 0) + downstream_back = DEPTH;

invariant "return_in credits conserved"
  return_sender_credits + (return_credit_out_q ? 1 : 0) + return_owed
  + (return_in_q ? 1 : 0) + (uses_return_in() ? held_count : 0)
  = (armed & uses_return_in() ? DEPTH : 0);

invariant "return_out credits conserved"
  !port_exists_return_out()
  | return_credits + (return_credit_in_q ? 1 : 0) + (return_out_q ? 1 : 0) + return_receiver_back = DEPTH;

invariant "local reservation matches the buffer"
  reserved = local_count + (result_q ? result_q_beats : 0) + (freed_q ? 1 : 0) + undelivered_beats();

invariant "unused outputs stay low"
  (uses_reduce_out() | !reduce_out_q)
  & (uses_return_out() | !return_out_q)
  & (uses_reduce_in() | !reduce_credit_out_q)
  & (uses_return_in() | !return_credit_out_q);

cover "reduce tag passed" ROLE < 2 | SIDES = 2 | reduce_tag = 2;
cover "return tag passed" ROLE != 2 | SIDES = 1 | return_tag = 2;
cover "reduce buffer full" ROLE < 2 | SIDES = 2 | reduce_count = DEPTH;
cover "return buffer full" SIDES = 1 | held_count = DEPTH;
cover "local buffer full" SIDES = 2 | local_count = LOCAL;
cover "update held off" SIDES = 1 | (total_q & update_count > 0);
