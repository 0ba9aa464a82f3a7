-- ----------------------------------------------------------------------------
-- chaining.m
-- Scheduler dependencies and chaining, cycle level
-- ----------------------------------------------------------------------------

const
  MAX_COUNT  : 5;
  SKEW_DEPTH : 3;
  COMMANDS   : 3;

  -- 0 as specified, 1 record kept after its stream ends, 2 passed rule
  -- without the element count clause, 3 stream passes element i when its
  -- next element is i, 4 no bypass in the cycle after the reader's own bank
  -- grant
  VARIANT : 0;

type
  Element   : 0..MAX_COUNT - 1;
  Progress  : 0..MAX_COUNT;
  Count     : 1..MAX_COUNT;
  CommandId : 1..COMMANDS;
  Version   : 0..COMMANDS;
  Kind      : enum { FMA_WRITE, LOAD_WRITE, ALU_READ };
  Context   : enum { FMA_0, FMA_1, LOAD_0, LOAD_1, ALU_GROUP };
  Operand   : enum { OPERAND_A, OPERAND_B };
  Flags     : array [Context] of boolean;

  ContextState : record
    valid   : boolean;
    command : CommandId;
    records : Flags;
  end;

  -- near words enter the entries at the end of this cycle, far words at the
  -- end of the next one
  OperandPort : record
    entries : 0..SKEW_DEPTH + 1;
    near    : 0..2;
    far     : 0..1;
  end;

var
  -- program, fixed at start
  kind  : array [CommandId] of Kind;
  count : array [CommandId] of Count;

  -- scheduler
  next_command : 1..COMMANDS + 1;
  context      : array [Context] of ContextState;
  progress     : array [CommandId] of Progress;
  bank_read_a  : boolean;
  load_release : boolean;

  -- datapath
  delivered : array [CommandId] of Progress;
  port      : array [Operand] of OperandPort;
  memory    : array [Element] of Version;

-- ============================================================================
-- Program and context helpers
-- ============================================================================

function is_write(k : CommandId) : boolean;
begin
  return kind[k] != ALU_READ;
end;

function context_kind(c : Context) : Kind;
begin
  switch c
  case FMA_0, FMA_1:   return FMA_WRITE;
  case LOAD_0, LOAD_1: return LOAD_WRITE;
  else                 return ALU_READ;
  endswitch;
end;

function other_slot(c : Context) : Context;
begin
  switch c
  case FMA_0:  return FMA_1;
  case FMA_1:  return FMA_0;
  case LOAD_0: return LOAD_1;
  case LOAD_1: return LOAD_0;
  else         return c;
  endswitch;
end;

-- the older of the two contexts of a write port is the active one
function is_active(c : Context) : boolean;
var
  partner : Context;
begin
  if !context[c].valid then
    return false;
  endif;
  if c = ALU_GROUP then
    return true;
  endif;
  partner := other_slot(c);
  return !context[partner].valid | context[partner].command > context[c].command;
end;

function next_of(c : Context) : Progress;
begin
  return progress[context[c].command];
end;

function count_of(c : Context) : Count;
begin
  return count[context[c].command];
end;

-- youngest write older than k that covers element i, 0 for the initial value
function expected_version(k : CommandId; i : Element) : Version;
var
  found : Version;
begin
  found := 0;
  for j : CommandId do
    if j < k & is_write(j) & count[j] > i then
      found := j;
    endif;
  endfor;
  return found;
end;

-- words accepted by a write port and not yet written
function occupancy(port_kind : Kind) : 0..MAX_COUNT;
var
  total : 0..MAX_COUNT;
begin
  total := 0;
  for k : CommandId do
    if kind[k] = port_kind then
      total := total + delivered[k] - progress[k];
    endif;
  endfor;
  return total;
end;

function finished() : boolean;
begin
  if next_command <= COMMANDS then
    return false;
  endif;
  for c : Context do
    if context[c].valid then
      return false;
    endif;
  endfor;
  for o : Operand do
    if port[o].entries + port[o].near + port[o].far > 0 then
      return false;
    endif;
  endfor;
  return true;
end;

-- ============================================================================
-- Dependency rules
-- ============================================================================

-- A recorded stream has passed element i when its next element is above i,
-- or when i is at or above its own count. Registers are read at the start of
-- the cycle, so a pass counts from the cycle after the grant.
function passed(c : Context; i : Element) : boolean;
begin
  if !context[c].valid then
    return true;
  endif;
  if next_of(c) > i | (VARIANT = 3 & next_of(c) = i) then
    return true;
  endif;
  return VARIANT != 2 & i >= count_of(c);
end;

-- a follower of the load is released by whole groups of four
function load_passed(c : Context; i : Element) : boolean;
var
  last : Element;
begin
  if !context[c].valid then
    return true;
  endif;
  if VARIANT != 2 & i >= count_of(c) then
    return true;
  endif;
  last := (i / 4) * 4 + 3 > MAX_COUNT - 1 ? MAX_COUNT - 1 : (i / 4) * 4 + 3;
  if VARIANT != 2 & last > count_of(c) - 1 then
    last := count_of(c) - 1;
  endif;
  return next_of(c) > last;
end;

function reader_passed(c : Context; i : Element) : boolean;
begin
  if context_kind(c) = LOAD_WRITE then
    return load_passed(c, i);
  endif;
  return passed(c, i);
end;

function write_ready(c : Context) : boolean;
var
  i : Progress;
begin
  if c = ALU_GROUP | !is_active(c) then
    return false;
  endif;
  i := next_of(c);
  if delivered[context[c].command] <= i then
    return false;
  endif;
  for r : Context do
    if context[c].records[r] & !passed(r, i) then
      return false;
    endif;
  endfor;
  return true;
end;

-- youngest write stream that the group recorded and that is still valid
function followed_writer() : Context;
var
  best : Context;
begin
  best := ALU_GROUP;
  for c : Context do
    if context[ALU_GROUP].records[c] & context[c].valid then
      if best = ALU_GROUP then
        best := c;
      elsif context[c].command > context[best].command then
        best := c;
      endif;
    endif;
  endfor;
  return best;
end;

function credit(o : Operand) : boolean;
begin
  return port[o].entries + port[o].near + port[o].far < SKEW_DEPTH + 1;
end;

-- ============================================================================
-- Start
-- ============================================================================

-- Three commands on register v0: a writer, a reader that follows it and a
-- second writer, or two writers and then the reader. Operand b of the reader
-- reads v1, whose element e sits in the bank of element e + 1 of v0.
ruleset reader_last : boolean; first_load : boolean; second_load : boolean;
        first_count : Count; reader_count : Count; second_count : Count do
  startstate "program"
  var
    reader_index : CommandId;
    second_index : CommandId;
  begin
    if reader_last then
      reader_index := 3;
      second_index := 2;
    else
      reader_index := 2;
      second_index := 3;
    endif;
    kind[1] := first_load ? LOAD_WRITE : FMA_WRITE;
    count[1] := first_count;
    kind[reader_index] := ALU_READ;
    count[reader_index] := reader_count;
    kind[second_index] := second_load ? LOAD_WRITE : FMA_WRITE;
    count[second_index] := second_count;

    next_command := 1;
    for c : Context do
      context[c].valid := false;
      undefine context[c].command;
      undefine context[c].records;
    endfor;
    bank_read_a := false;
    load_release := false;

    for k : CommandId do
      progress[k] := 0;
      if is_write(k) then
        delivered[k] := 0;
      else
        undefine delivered[k];
      endif;
    endfor;
    for o : Operand do
      port[o].entries := 0;
      port[o].near := 0;
      port[o].far := 0;
    endfor;
    for i : Element do
      memory[i] := 0;
    endfor;
  end;
end;

-- ============================================================================
-- Cycle
-- ============================================================================

-- Inputs of the cycle: write-back valid of the FMA port and of the load port,
-- ready of the ALU pipe for its operand ports, and whether the head command
-- may dispatch, which stands for a late command and for the slot test.
ruleset fma_valid : boolean; load_valid : boolean; alu_ready : boolean; dispatch_open : boolean do
  rule "cycle"
    !finished()
  ==>
  var
    write_request : Flags;
    write_go      : Flags;
    ended         : Flags;
    group_valid   : boolean;
    group_command : CommandId;
    element       : Progress;
    followed      : Context;
    bank_ok       : boolean;
    bypass_ok     : boolean;
    group_request : boolean;
    use_bypass    : boolean;
    group_wins    : boolean;
    group_go      : boolean;
    supplier      : Version;
    waits_only    : boolean;
    value         : Version;
    last          : Element;
    fma_room      : boolean;
    load_room     : boolean;
    group_free    : boolean;
    chosen        : Context;
    found         : boolean;
    h             : CommandId;
  begin
    -- write requests
    for c : Context do
      write_request[c] := write_ready(c);
      write_go[c] := false;
      ended[c] := false;
    endfor;

    -- read group request
    group_valid := context[ALU_GROUP].valid;
    group_request := false;
    use_bypass := false;
    followed := ALU_GROUP;
    if group_valid then
      group_command := context[ALU_GROUP].command;
      element := progress[group_command];
      followed := followed_writer();

      bank_ok := true;
      for r : Context do
        if context[ALU_GROUP].records[r] & !reader_passed(r, element) then
          bank_ok := false;
        endif;
      endfor;

      bypass_ok := false;
      if followed != ALU_GROUP then
        if context_kind(followed) != LOAD_WRITE & next_of(followed) = element & write_request[followed] then
          bypass_ok := true;
          for r : Context do
            if context[ALU_GROUP].records[r] & r != followed & !reader_passed(r, element) then
              bypass_ok := false;
            endif;
          endfor;
        endif;
      endif;
      if VARIANT = 4 & bank_read_a then
        bypass_ok := false;
      endif;

      group_request := credit(OPERAND_A) & credit(OPERAND_B) & (bank_ok | bypass_ok);
      use_bypass := !bank_ok;
    endif;

    -- oldest-first grant, v0 element i in bank i and v1 element e in bank e + 1
    for c : Context do
      if write_request[c] then
        write_go[c] := true;
        for other : Context do
          if other != c & write_request[other] & context[other].command < context[c].command &
             next_of(other) = next_of(c) then
            write_go[c] := false;
          endif;
        endfor;
        if group_request & group_command < context[c].command &
           ((!use_bypass & element = next_of(c)) | element + 1 = next_of(c)) then
          write_go[c] := false;
        endif;
      endif;
    endfor;

    group_wins := group_request;
    if group_request then
      for c : Context do
        if write_request[c] & context[c].command < group_command &
           ((!use_bypass & element = next_of(c)) | element + 1 = next_of(c)) then
          group_wins := false;
        endif;
      endfor;
    endif;
    group_go := group_wins & (!use_bypass | write_go[followed]);

    -- chained reader latency, bypass in the grant cycle of the write
    if group_valid & credit(OPERAND_A) & credit(OPERAND_B) then
      supplier := expected_version(group_command, element);
      if supplier != 0 then
        if kind[supplier] = FMA_WRITE then
          waits_only := false;
          for c : Context do
            if context[c].valid & context[c].command = supplier & next_of(c) = element & write_go[c] then
              waits_only := true;
            endif;
          endfor;
          for r : Context do
            if context[ALU_GROUP].records[r] & context[r].valid then
              if context[r].command != supplier & !reader_passed(r, element) then
                waits_only := false;
              endif;
            endif;
          endfor;
          for c : Context do
            if write_request[c] & context[c].command < group_command & element + 1 = next_of(c) then
              waits_only := false;
            endif;
          endfor;
          if waits_only then
            assert group_go & use_bypass "chained reader missed the bypass of its element";
          endif;
        endif;
      endif;
    endif;

    -- follower of the load, bank read in the cycle after the group completes
    if load_release & group_valid & credit(OPERAND_A) & credit(OPERAND_B) & bank_ok then
      waits_only := true;
      for c : Context do
        if write_request[c] & context[c].command < group_command &
           (element = next_of(c) | element + 1 = next_of(c)) then
          waits_only := false;
        endif;
      endfor;
      if waits_only then
        assert group_go "load follower missed the cycle after its group of four";
      endif;
    endif;
    load_release := false;
    if group_valid then
      supplier := expected_version(group_command, element);
      if supplier != 0 then
        if kind[supplier] = LOAD_WRITE then
          last := (element / 4) * 4 + 3 > count[supplier] - 1 ? count[supplier] - 1 : (element / 4) * 4 + 3;
          for c : Context do
            if context[c].valid & context[c].command = supplier & next_of(c) = last & write_go[c] then
              load_release := true;
              for r : Context do
                if context[ALU_GROUP].records[r] & r != c & !reader_passed(r, element) then
                  load_release := false;
                endif;
              endfor;
            endif;
          endfor;
        endif;
      endif;
    endif;

    -- read data, checked before this cycle's writes land
    if group_go then
      if use_bypass then
        value := context[followed].command;
      else
        value := memory[element];
      endif;
      assert value = expected_version(group_command, element) "read returned a value other than the youngest older write";
    endif;

    -- room in the write port buffers, from the registered ready
    fma_room := occupancy(FMA_WRITE) < 2;
    load_room := occupancy(LOAD_WRITE) < 2;

    -- bank writes
    for c : Context do
      if write_go[c] then
        h := context[c].command;
        assert memory[progress[h]] = expected_version(h, progress[h]) "writes of one element out of command order";
        memory[progress[h]] := h;
        progress[h] := progress[h] + 1;
        if progress[h] = count[h] then
          ended[c] := true;
        endif;
      endif;
    endfor;

    -- group advance
    if group_go then
      progress[group_command] := progress[group_command] + 1;
      if progress[group_command] = count[group_command] then
        ended[ALU_GROUP] := true;
      endif;
    endif;
    bank_read_a := group_go & !use_bypass;

    -- operand ports, a take in this cycle frees its credit for the next
    for o : Operand do
      if alu_ready & port[o].entries > 0 then
        port[o].entries := port[o].entries - 1;
      endif;
      port[o].entries := port[o].entries + port[o].near;
      port[o].near := port[o].far;
      port[o].far := 0;
      if group_go then
        if o = OPERAND_A & use_bypass then
          port[o].near := port[o].near + 1;
        else
          port[o].far := 1;
        endif;
      endif;
    endfor;

    -- end of streams, records cleared in the same cycle
    group_free := !group_valid | ended[ALU_GROUP];
    for c : Context do
      if ended[c] then
        context[c].valid := false;
        undefine context[c].command;
        undefine context[c].records;
        if VARIANT != 1 then
          for other : Context do
            if context[other].valid then
              context[other].records[c] := false;
            endif;
          endfor;
        endif;
      endif;
    endfor;

    -- write-back and load data
    for k : CommandId do
      if kind[k] = FMA_WRITE & fma_valid & fma_room & next_command > k & delivered[k] < count[k] then
        found := false;
        for j : CommandId do
          if j < k & kind[j] = FMA_WRITE & delivered[j] < count[j] then
            found := true;
          endif;
        endfor;
        if !found then
          delivered[k] := delivered[k] + 1;
          fma_room := false;
        endif;
      endif;
      if kind[k] = LOAD_WRITE & load_valid & load_room & next_command >= k & delivered[k] < count[k] then
        found := false;
        for j : CommandId do
          if j < k & kind[j] = LOAD_WRITE & delivered[j] < count[j] then
            found := true;
          endif;
        endfor;
        if !found then
          delivered[k] := delivered[k] + 1;
          load_room := false;
        endif;
      endif;
    endfor;

    -- dispatch of the head command, tested on the registers of this cycle
    if dispatch_open & next_command <= COMMANDS then
      h := next_command;
      found := false;
      if kind[h] = ALU_READ then
        if group_free then
          chosen := ALU_GROUP;
          found := true;
        endif;
      else
        for c : Context do
          if !found & context_kind(c) = kind[h] & !context[c].valid & !ended[c] then
            chosen := c;
            found := true;
          endif;
        endfor;
      endif;
      if found then
        context[chosen].valid := true;
        context[chosen].command := h;
        for r : Context do
          context[chosen].records[r] := r != chosen & context[r].valid &
                                        (is_write(h) | context_kind(r) != ALU_READ);
        endfor;
        next_command := next_command + 1;
      endif;
    endif;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "records point only at older streams"
  forall c : Context do
    forall r : Context do
      (context[c].valid & context[r].valid & context[c].records[r]) ->
      context[r].command < context[c].command
    endforall
  endforall;

invariant "write buffers hold at most two words"
  occupancy(FMA_WRITE) <= 2 & occupancy(LOAD_WRITE) <= 2;

liveness "every command finishes"
  finished();
