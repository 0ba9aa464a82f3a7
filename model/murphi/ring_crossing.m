-- ----------------------------------------------------------------------------
-- ring_crossing.m
-- Ring node and core handshake, message level
-- ----------------------------------------------------------------------------

const
  REQUESTS : 2;

  -- 0 as modeled, 1 response word cleared by the core reset, 2 core half of
  -- the crossing reset by the core reset and the node withdrawing a raised
  -- request on the core flag, 3 core half of the crossing left out of the
  -- ring reset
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
  resets_over     : boolean;

  -- ring half
  ring_in_reset : boolean;
  node          : NodeState;
  held          : RequestId;
  response      : Word;
  ring_req      : boolean;
  request_word  : WordValue;
  ack           : Synchronizer;
  flag          : Synchronizer;

  -- core half, on core_clk under the ring reset
  crossing_in_reset : boolean;
  core_ack          : boolean;
  response_word     : Word;
  req               : Synchronizer;

  -- core registers
  core_in_reset : boolean;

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
  req.first := false;
  req.second := false;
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
  resets_over := false;

  ring_in_reset := true;
  node_to_idle();
  ring_req := false;
  undefine request_word;
  ack.first := false;
  ack.second := false;
  ack.moved := false;
  flag.first := false;
  flag.second := false;
  flag.moved := true;

  crossing_in_reset := true;
  core_ack := false;
  undefine response_word;
  req.first := false;
  req.second := false;
  req.moved := false;

  core_in_reset := true;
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
    core_reset_seen[id] := core_in_reset | flag.first | flag.second;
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
ruleset arriving : WordValue; slot_empty : boolean; keep_ack : boolean; keep_flag : boolean do
  rule "ring edge"
    !ring_in_reset &
    (arriving = 0 | (request_state[(arriving = 0) ? 1 : arriving] = ON_RING & !slot_empty)) &
    (!keep_ack | ack.moved) & (!keep_flag | flag.moved)
  ==>
  var
    ack_seen  : boolean;
    flag_seen : boolean;
    old_req   : boolean;
  begin
    ack_seen := ack.second;
    flag_seen := flag.second;
    old_req := ring_req;

    -- synchronizers
    sample(ack, core_ack, keep_ack);
    sample(flag, core_in_reset, keep_flag);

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
        node := NODE_WAIT;
      endif;

    case NODE_WAIT:
      if ack_seen then
        assert !isundefined(response_word.request) "response word sampled before it was loaded";
        response := response_word;
        ring_req := false;
        node := NODE_RESPOND;
      elsif flag_seen & VARIANT = 2 then
        response.request := held;
        response.error_flag := true;
        ring_req := false;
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
      assert node = NODE_WAIT "acknowledge without a request";
    endif;

    if ring_req != old_req then
      req.moved := true;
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
    !crossing_in_reset & !(VARIANT = 2 & core_in_reset) & (!keep_req | req.moved)
  ==>
  var
    req_seen : boolean;
    old_ack  : boolean;
    id       : RequestId;
  begin
    req_seen := req.second;
    old_ack := core_ack;

    sample(req, ring_req, keep_req);
    if req.second & !req_seen then
      assert !core_ack "request rose while the acknowledge was high";
    endif;

    if req_seen & !core_ack then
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
    elsif !req_seen & core_ack then
      core_ack := false;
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
  !resets_over & !core_in_reset
==>
begin
  core_in_reset := true;
  flag.moved := true;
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
  if VARIANT = 2 then
    reset_core_half();
  endif;
end;

rule "core reset releases"
  core_in_reset
==>
begin
  core_in_reset := false;
  flag.moved := true;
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
  flag.first := false;
  flag.second := false;
  if VARIANT != 3 then
    crossing_in_reset := true;
    reset_core_half();
  endif;
end;

rule "ring reset releases in the ring domain"
  ring_in_reset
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
  !ack.first & !ack.second & !flag.first & !flag.second &
  forall id : RequestId do
    request_state[id] != ON_RING & request_state[id] != TAKEN
  endforall;
