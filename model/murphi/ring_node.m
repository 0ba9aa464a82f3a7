-- ----------------------------------------------------------------------------
-- ring_node.m
-- Ring node and crossing as built, register level
-- ----------------------------------------------------------------------------

const
  REQUESTS : 2;

  -- The core clock has 8.5 edges per ring cycle (1.176 ns against 10 ns), so
  -- at least 8 core edges fall between two ring edges. More are allowed.
  CORE_STEPS : 8;

  -- 0 as built, 1 without the clock ratio, so that a ring reset can end
  -- before the core synchronizer has settled
  VARIANT : 0;

type
  RequestId    : 1..REQUESTS;
  WordValue    : 0..REQUESTS;
  StepCount    : 0..CORE_STEPS;
  EdgeCount    : 0..2;
  RequestState : enum { NOT_ISSUED, ON_RING, TAKEN, ANSWERED, LOST };

  Word : record
    request    : WordValue;
    error_flag : boolean;
  end;

  -- two-flop synchronizer, moved is set when its input changed after the
  -- last receiving edge, so the first flop may still resolve to the old value
  Synchronizer : record
    first  : boolean;
    second : boolean;
    moved  : boolean;
  end;

var
  -- requests on the ring
  request_state   : array [RequestId] of RequestState;
  request_write   : array [RequestId] of boolean;
  executed        : array [RequestId] of boolean;
  carried_live    : array [RequestId] of boolean;
  core_reset_seen : array [RequestId] of boolean;
  cut_request     : boolean;
  resets_over     : boolean;

  -- core edges since the last ring edge
  core_steps : StepCount;

  -- ring reset pin and its synchronizer
  ring_pin_low  : boolean;
  ring_in_reset : boolean;
  ring_edges    : EdgeCount;
  ring_cleared  : boolean;

  -- ring side, where ring_req is request_q and in_place is taken_q & out_valid_q
  held         : boolean;
  ring_req     : boolean;
  answered     : boolean;
  answer_error : boolean;
  in_place     : boolean;
  request_word : WordValue;
  ack          : Synchronizer;

  -- core side, without reset
  req           : Synchronizer;
  core_ack      : boolean;
  response_word : Word;

  -- core reset pin, its synchronizer and the core flag on ring_clk
  core_pin_low  : boolean;
  core_in_reset : boolean;
  core_edges    : EdgeCount;
  core_flag     : boolean;
  flag_edges    : EdgeCount;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure sample(var sync : Synchronizer; input : boolean; keep_old : boolean);
begin
  sync.second := sync.first;
  if !(keep_old & sync.moved) then
    sync.first := input;
  endif;
  sync.moved := false;
end;

-- The core side starts at the next edge, or the one after, without a new
-- request edge.
function core_may_start() : boolean;
begin
  return (req.second & !core_ack) | (req.first & !req.second);
end;

function core_half_idle() : boolean;
begin
  return !req.first & !req.second & !core_ack & !ack.first & !ack.second;
end;

function node_needs_response() : boolean;
begin
  return held & ((answered & !answer_error) | (ring_req & ack.second));
end;

procedure answer(id : RequestId; error_flag : boolean);
begin
  assert request_state[id] = TAKEN "response for a request the node does not hold";
  if error_flag then
    assert core_reset_seen[id] "error response without a core reset";
    assert !(request_write[id] & carried_live[id]) "error response for a write that changed a register";
  else
    assert executed[id] "good response for a request never carried out";
  endif;
  request_state[id] := ANSWERED;
end;

-- Registers that no side can read before they are loaded again are made
-- undefined, so that stale values do not multiply the states.
procedure forget_idle_fields();
begin
  if !answered then
    undefine answer_error;
  endif;
  if !held & !ring_req & !core_may_start() then
    undefine request_word;
  endif;
  if !(held & (ring_req | answered)) & core_half_idle() then
    undefine response_word;
  endif;
  if cut_request & core_half_idle() then
    cut_request := false;
  endif;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "both domains in reset"
begin
  for id : RequestId do
    request_state[id] := NOT_ISSUED;
    undefine request_write[id];
    executed[id] := false;
    carried_live[id] := false;
    core_reset_seen[id] := false;
  endfor;
  cut_request := false;
  resets_over := false;
  core_steps := 0;

  ring_pin_low := true;
  ring_in_reset := true;
  ring_edges := 0;
  ring_cleared := true;

  held := false;
  ring_req := false;
  answered := false;
  undefine answer_error;
  in_place := false;
  undefine request_word;
  ack.first := false;
  ack.second := false;
  ack.moved := false;

  req.first := false;
  req.second := false;
  req.moved := false;
  core_ack := false;
  undefine response_word;

  core_pin_low := true;
  core_in_reset := true;
  core_edges := 0;
  core_flag := true;
  flag_edges := 0;
end;

-- ============================================================================
-- Ring traffic
-- ============================================================================

-- requests are issued in order of their number
ruleset id : RequestId; write : boolean do
  rule "ring issues request"
    request_state[id] = NOT_ISSUED &
    (id = 1 | request_state[(id = 1) ? 1 : id - 1] != NOT_ISSUED)
  ==>
  begin
    request_state[id] := ON_RING;
    request_write[id] := write;
    core_reset_seen[id] := core_in_reset | core_flag;
  end;
end;

ruleset id : RequestId do
  rule "request lost in ring reset"
    request_state[id] = ON_RING & ring_in_reset
  ==>
  begin
    request_state[id] := LOST;
  end;
end;

-- ============================================================================
-- Ring edge
-- ============================================================================

-- The incoming slot holds a request for this node (arriving), is empty, or
-- holds a packet for another node. A request that meets a busy node passes
-- and comes round again.
ruleset arriving : WordValue; slot_empty : boolean; keep_ack : boolean do
  rule "ring edge"
    (VARIANT = 1 | core_steps = CORE_STEPS) &
    (arriving = 0 | (!ring_in_reset & (!held | in_place) & !slot_empty &
                     request_state[(arriving = 0) ? 1 : arriving] = ON_RING)) &
    (!keep_ack | ack.moved) & (!ring_in_reset | !slot_empty)
  ==>
  var
    flag_seen : boolean;
    ack_seen  : boolean;
    old_req   : boolean;
    live      : boolean;
    send      : boolean;
    take      : boolean;
  begin
    core_steps := 0;
    flag_seen := core_flag;
    ack_seen := ack.second;
    old_req := ring_req;

    -- core flag, released at the second edge after the pin rises
    if core_flag & !core_pin_low then
      flag_edges := flag_edges + 1;
      if flag_edges = 2 then
        core_flag := false;
        flag_edges := 0;
      endif;
    endif;

    -- acknowledge synchronizer, without reset
    sample(ack, core_ack, keep_ack);

    if ring_in_reset then

      -- synchronous clear
      if held & request_state[request_word] = TAKEN then
        request_state[request_word] := LOST;
      endif;
      if ring_req then
        cut_request := true;
      endif;
      held := false;
      ring_req := false;
      answered := false;
      in_place := false;
      ring_cleared := true;

      -- ring reset, released at the second edge after the pin rises
      if !ring_pin_low then
        ring_edges := ring_edges + 1;
        if ring_edges = 2 then
          ring_in_reset := false;
          ring_edges := 0;
          ring_cleared := false;
        endif;
      endif;

    else
      live := held & !in_place & !answered;
      send := held & answered & arriving = 0 & slot_empty;
      take := arriving != 0;

      -- response in a free slot
      if send then
        if answer_error then
          answer(request_word, true);
        else
          assert !isundefined(response_word.request) "response word sampled before it was loaded";
          assert response_word.request = request_word "response built from the word of another request";
          answer(request_word, response_word.error_flag);
        endif;
        undefine response_word;
      endif;

      -- handshake
      ring_req := (live & !ring_req & !ack_seen & !flag_seen) | (ring_req & !ack_seen);
      answered := !send & (answered | (live & old_req & ack_seen) | (live & !old_req & flag_seen));
      if live then
        answer_error := !old_req;
      endif;
      held := take | (held & !send & !in_place);
      in_place := take & flag_seen;

      -- take, with an error answered in place under the core flag
      if take then
        assert !core_may_start() "request word loaded while the core side may still start";
        request_word := arriving;
        request_state[arriving] := TAKEN;
        if flag_seen then
          answer(arriving, true);
        endif;
      endif;

      if ring_req & !old_req then
        assert !core_ack & !cut_request "request raised while an acknowledge is crossing";
      endif;
    endif;

    -- unexpected acknowledge
    if ack.second & !ack_seen then
      assert ring_req | cut_request "acknowledge without a request";
    endif;

    if ring_req != old_req then
      req.moved := true;
    endif;
    forget_idle_fields();
  end;
end;

-- ============================================================================
-- Core edge
-- ============================================================================

-- The register access and the response word load at the edge where the core
-- side sees the request rise. In core reset the word carries an error and no
-- register changes.
ruleset keep_req : boolean do
  rule "core edge"
    !keep_req | req.moved
  ==>
  var
    req_seen : boolean;
    in_reset : boolean;
    start    : boolean;
    old_ack  : boolean;
    id       : RequestId;
  begin
    req_seen := req.second;
    in_reset := core_in_reset;
    old_ack := core_ack;
    start := req_seen & !core_ack;

    if VARIANT = 0 & core_steps < CORE_STEPS then
      core_steps := core_steps + 1;
    endif;

    -- reset synchronizer, released at the second edge with the pin high
    if core_in_reset & !core_pin_low then
      core_edges := core_edges + 1;
      if core_edges = 2 then
        core_in_reset := false;
        core_edges := 0;
      endif;
    endif;

    -- request synchronizer, without reset
    sample(req, ring_req, keep_req);
    if req.second & !req_seen then
      assert !core_ack "request rose while the acknowledge was high";
    endif;

    -- register access
    if start then
      assert !isundefined(request_word) "core took a word never loaded";
      id := request_word;
      assert request_state[id] != ANSWERED "core took a request after its response";
      assert request_state[id] = TAKEN | request_state[id] = LOST "core took a request the node never held";
      assert !node_needs_response() "response word loaded while the node samples it";
      response_word.request := id;
      response_word.error_flag := in_reset;
      if !in_reset then
        assert !carried_live[id] "request carried out twice";
        executed[id] := true;
        carried_live[id] := true;
      endif;
    endif;

    -- acknowledge follows the synchronized request
    core_ack := start | (core_ack & req_seen);
    if core_ack != old_ack then
      ack.moved := true;
    endif;
    forget_idle_fields();
  end;
end;

-- ============================================================================
-- Resets
-- ============================================================================

rule "core reset asserts"
  !resets_over & !core_pin_low
==>
begin
  core_pin_low := true;
  core_in_reset := true;
  core_edges := 0;
  core_flag := true;
  flag_edges := 0;
  for id : RequestId do
    carried_live[id] := false;
    if request_state[id] = ON_RING | request_state[id] = TAKEN then
      core_reset_seen[id] := true;
    endif;
  endfor;
end;

rule "core reset pin rises"
  core_pin_low
==>
begin
  core_pin_low := false;
end;

-- The ring side is cleared at the next ring edge, not at once.
rule "ring reset asserts"
  !resets_over & !ring_pin_low
==>
begin
  ring_pin_low := true;
  ring_in_reset := true;
  ring_edges := 0;
end;

rule "ring reset pin rises"
  ring_pin_low
==>
begin
  ring_pin_low := false;
end;

rule "resets stop"
  !resets_over
==>
begin
  resets_over := true;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "ring side holds nothing once the ring reset has reached it"
  ring_cleared -> (!held & !ring_req & !answered);

invariant "live request was carried out"
  forall id : RequestId do
    carried_live[id] -> executed[id]
  endforall;

liveness "crossing returns to idle with every request resolved"
  resets_over & !ring_in_reset & !core_in_reset & !core_flag &
  !held & !ring_req & core_half_idle() &
  forall id : RequestId do
    request_state[id] != ON_RING & request_state[id] != TAKEN
  endforall;
