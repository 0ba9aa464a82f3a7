-- ----------------------------------------------------------------------------
-- ring_crossing.m
-- Ring node and core handshake, message level
-- ----------------------------------------------------------------------------

const
  REQUESTS : 2;

  -- 0 as modeled, 1 response word cleared by the core reset, 2 core half of
  -- the crossing reset by the core reset and the node withdrawing a raised
  -- request on the core flag, 3 core half of the crossing left out of the
  -- ring reset, 4 core half reset by the core reset and armed by a low
  -- request line after it, node withdrawing a raised request on the core
  -- flag, 5 as 4 with both synchronizer flops low to arm
  VARIANT : 0;

type
  RequestId    : 1..REQUESTS;
  WordValue    : 0..REQUESTS;
  NodeState    : enum { NODE_IDLE, NODE_HELD, NODE_WAIT, NODE_RESPOND };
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
  withdrawn       : boolean;
  resets_over     : boolean;

  -- ring half
  ring_in_reset : boolean;
  node          : NodeState;
  held          : RequestId;
  response      : Word;
  ring_req      : boolean;
  request_word  : WordValue;
  ack           : Synchronizer;

  -- core half, on core_clk under the ring reset
  crossing_in_reset : boolean;
  core_armed        : boolean;
  core_ack          : boolean;
  response_word     : Word;
  req               : Synchronizer;

  -- core registers, the core reset pin and its synchronizer on ring_clk
  core_in_reset : boolean;
  core_pin_low  : boolean;
  core_edges    : 0..2;
  core_flag     : boolean;
  flag_edges    : 0..2;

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

procedure node_to_idle();
begin
  node := NODE_IDLE;
  undefine held;
  undefine response;
end;

procedure reset_core_half();
begin
  if core_ack then
    ack.moved := true;
  endif;
  core_ack := false;
  core_armed := false;
  if VARIANT < 4 then
    req.first := false;
    req.second := false;
  endif;
end;

function core_half_idle() : boolean;
begin
  return !core_ack & !req.first & !req.second;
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
  withdrawn := false;
  resets_over := false;

  ring_in_reset := true;
  node_to_idle();
  ring_req := false;
  undefine request_word;
  ack.first := false;
  ack.second := false;
  ack.moved := false;

  crossing_in_reset := VARIANT < 3;
  core_armed := false;
  core_ack := false;
  undefine response_word;
  req.first := false;
  req.second := false;
  req.moved := false;

  core_in_reset := true;
  core_pin_low := true;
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
-- and comes round again. Variants 4 and 5 hold the ring edge until the core
-- side synchronizers have settled, as the core clock is 8.5 times faster.
ruleset arriving : WordValue; slot_empty : boolean; keep_ack : boolean do
  rule "ring edge"
    (VARIANT < 4 | (req.first = ring_req & req.second = ring_req & !req.moved &
                    !(core_in_reset & !core_pin_low))) &
    (arriving = 0 | (!ring_in_reset & request_state[(arriving = 0) ? 1 : arriving] = ON_RING & !slot_empty)) &
    (!keep_ack | ack.moved) & (!ring_in_reset | (!slot_empty & !keep_ack))
  ==>
  var
    ack_seen  : boolean;
    flag_seen : boolean;
    old_req   : boolean;
  begin
    ack_seen := ack.second;
    flag_seen := core_flag;
    old_req := ring_req;

    -- core flag, released at the second edge after the pin rises
    if core_flag & !core_pin_low then
      flag_edges := flag_edges + 1;
      if flag_edges = 2 then
        core_flag := false;
      endif;
    endif;
    if !ring_in_reset then

      -- synchronizers
      sample(ack, core_ack, keep_ack);

      -- node
      switch node
      case NODE_IDLE:
        if arriving != 0 then
          node := NODE_HELD;
          held := arriving;
          request_state[arriving] := TAKEN;
        endif;

      case NODE_HELD:
        if flag_seen then
          response.request := held;
          response.error_flag := true;
          node := NODE_RESPOND;
        elsif !ring_req & !ack_seen then
          assert !(req.first & !req.second) "request word loaded while a request edge is crossing";
          request_word := held;
          ring_req := true;
          withdrawn := false;
          node := NODE_WAIT;
        endif;

      case NODE_WAIT:
        if ack_seen then
          assert !isundefined(response_word.request) "response word sampled before it was loaded";
          response := response_word;
          ring_req := false;
          node := NODE_RESPOND;
        elsif flag_seen & (VARIANT = 2 | VARIANT >= 4) then
          response.request := held;
          response.error_flag := true;
          ring_req := false;
          withdrawn := VARIANT >= 4;
          node := NODE_RESPOND;
        endif;

      case NODE_RESPOND:
        if arriving = 0 & slot_empty then
          assert request_state[held] = TAKEN "response for a request the node does not hold";
          assert response.request = held "response built from the word of another request";
          if response.error_flag then
            assert core_reset_seen[held] "error response without a core reset";
            assert !(request_write[held] & carried_live[held]) "error response for a write that changed a register";
          else
            assert executed[held] "good response for a request never carried out";
          endif;
          request_state[held] := ANSWERED;
          node_to_idle();
        endif;
      endswitch;

      -- unexpected acknowledge
      if ack.second & !ack_seen then
        assert node = NODE_WAIT | withdrawn "acknowledge without a request";
      endif;

      if ring_req != old_req then
        req.moved := true;
      endif;
    endif;
  end;
end;

-- ============================================================================
-- Core edge
-- ============================================================================

-- The register access, the response word and the acknowledge share one edge.
-- A request seen while the core is in reset gets an error word and changes
-- nothing.
ruleset keep_req : boolean do
  rule "core edge"
    !keep_req | req.moved
  ==>
  var
    req_seen : boolean;
    old_ack  : boolean;
    frozen   : boolean;
    id       : RequestId;
  begin
    req_seen := req.second;
    old_ack := core_ack;
    frozen := crossing_in_reset | ((VARIANT = 2 | VARIANT >= 4) & core_in_reset);

    -- reset synchronizer, released at the second edge with the pin high
    if core_in_reset & !core_pin_low & core_edges < 2 then
      core_edges := core_edges + 1;
    endif;

    -- request synchronizer
    if !crossing_in_reset & !(VARIANT = 2 & core_in_reset) then
      sample(req, ring_req, keep_req);
      if req.second & !req_seen then
        assert !core_ack "request rose while the acknowledge was high";
      endif;
    endif;

    -- register access, response word and acknowledge at one edge
    if !frozen & req_seen & !core_ack & (VARIANT < 4 | core_armed) then
      assert !isundefined(request_word) "core took a word never loaded";
      id := request_word;
      assert request_state[id] != ANSWERED "core took a request after its response";
      assert request_state[id] = TAKEN | request_state[id] = LOST "core took a request the node never held";
      assert !(ack.second & node = NODE_WAIT) "response word loaded while the node samples it";
      response_word.request := id;
      response_word.error_flag := core_in_reset;
      if !core_in_reset then
        assert !carried_live[id] "request carried out twice";
        executed[id] := true;
        carried_live[id] := true;
      endif;
      core_ack := true;
    elsif !frozen & !req_seen & core_ack then
      core_ack := false;
    endif;
    if !frozen & !req_seen & (VARIANT != 5 | !req.second) then
      core_armed := true;
    endif;

    if core_ack != old_ack then
      ack.moved := true;
    endif;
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
  core_edges := 0;
  core_flag := true;
  flag_edges := 0;
  core_in_reset := true;
  for id : RequestId do
    carried_live[id] := false;
    if request_state[id] = ON_RING | request_state[id] = TAKEN then
      core_reset_seen[id] := true;
    endif;
  endfor;
  if VARIANT = 1 then
    response_word.request := 0;
    response_word.error_flag := false;
  endif;
  if VARIANT = 2 | VARIANT >= 4 then
    reset_core_half();
  endif;
end;

rule "core reset pin rises"
  core_pin_low
==>
begin
  core_pin_low := false;
end;

rule "core reset releases"
  core_in_reset & !core_pin_low & core_edges = 2
==>
begin
  core_in_reset := false;
end;

-- both halves of the crossing enter the ring reset at once
rule "ring reset asserts"
  !resets_over & !ring_in_reset
==>
begin
  ring_in_reset := true;
  if node != NODE_IDLE then
    request_state[held] := LOST;
  endif;
  node_to_idle();
  if ring_req then
    req.moved := true;
  endif;
  ring_req := false;
  ack.first := false;
  ack.second := false;
  if VARIANT < 3 then
    crossing_in_reset := true;
    reset_core_half();
  endif;
end;

-- Variants 4 and 5 let the ring reset last until the core half has seen the
-- request fall, as one ring cycle against two core cycles ensures.
rule "ring reset releases in the ring domain"
  ring_in_reset &
  (VARIANT < 4 | (!req.first & !req.second & !core_ack))
==>
begin
  ring_in_reset := false;
end;

rule "ring reset releases in the core domain"
  crossing_in_reset
==>
begin
  crossing_in_reset := false;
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

invariant "ring half holds nothing in reset"
  ring_in_reset -> (node = NODE_IDLE & !ring_req);

invariant "core half acknowledges nothing in reset"
  crossing_in_reset -> core_half_idle();

invariant "held request is defined exactly when the node is busy"
  (node = NODE_IDLE) = isundefined(held);

invariant "live request was carried out"
  forall id : RequestId do
    carried_live[id] -> executed[id]
  endforall;

liveness "crossing returns to idle with every request resolved"
  resets_over & !ring_in_reset & !crossing_in_reset & !core_in_reset &
  node = NODE_IDLE & !ring_req & core_half_idle() &
  !ack.first & !ack.second & !core_flag &
  forall id : RequestId do
    request_state[id] != ON_RING & request_state[id] != TAKEN
  endforall;
