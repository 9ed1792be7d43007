-- Babusar-AFE messages between sender, block and data bank

const
  ADDRESS_COUNT: 2;
  INGRESS_DEPTH: 2;       -- request credits
  OP_IDS: 3;
  RETURN_CREDITS: 2;
  SLOT_COUNT: 2;
  FOLD_LIMIT: 2;
  VALUE_COUNT: 3;
  RESET_LIMIT: 1;         -- clk-domain resets in one run

  -- 0 is the design. Every other value is a known-bad variant that must fail.
  --   1 rst_n released while the bank still owes returns
  --   2 sender clears its credit count once when rst_n falls and then counts pulses
  VARIANT: 0;

type
  Address: scalarset(ADDRESS_COUNT);
  OpId: scalarset(OP_IDS);
  SlotIndex: 0..SLOT_COUNT-1;
  Value: 0..VALUE_COUNT-1;
  Kind: enum { ADD, ADD_ORDERED, EXCHANGE };
  LaneIndex: 0..FOLD_LIMIT-1;
  LaneCount: 0..FOLD_LIMIT;
  Count: 0..OP_IDS;
  Phase: enum { RUNNING, RESET_FALLING, IN_RESET };

  OpRecord: record
    busy: boolean;
    address: Address;
    kind: Kind;
    expected: Value;
  end;

  IdQueue: record
    count: Count;
    ids: array [0..OP_IDS-1] of OpId;
  end;

  Group: record
    busy: boolean;
    count: LaneCount;
    ids: array [LaneIndex] of OpId;
    address: Address;
    kind: Kind;
    prefix: array [LaneIndex] of Value;
    generation: boolean;  -- ghost, flips at every allocation
  end;

  Rmw: record
    valid: boolean;
    slot: SlotIndex;
    address: Address;
    kind: Kind;
    folded: Value;
    generation: boolean;
  end;

  ReturnRecord: record
    slot: SlotIndex;
    old: Value;
    generation: boolean;
  end;

  Response: record
    valid: boolean;
    id: OpId;
    value: Value;
  end;

var
  -- sender
  op: array [OpId] of OpRecord;
  order: array [Address] of IdQueue;
  reference: array [Address] of Value;
  credits: 0..INGRESS_DEPTH+1;
  resetLow: boolean;
  resets: 0..RESET_LIMIT;

  -- block
  phase: Phase;
  ingress: IdQueue;
  creditsOwed: 0..INGRESS_DEPTH;
  queue: array [Address] of IdQueue;
  inflight: array [Address] of boolean;
  returnCredits: 0..RETURN_CREDITS;
  slot: array [SlotIndex] of Group;
  rmw: Rmw;
  returnCount: 0..RETURN_CREDITS;
  returnQueue: array [0..RETURN_CREDITS-1] of ReturnRecord;
  rebuildNext: LaneIndex;
  response: Response;

  -- bank
  memory: array [Address] of Value;
  held: array [SlotIndex] of Rmw;

-- DATA

function Operand(kind: Kind): Value;
begin
  if kind = EXCHANGE then return 2; else return 1; end;
end;

function Combine(kind: Kind; x: Value; y: Value): Value;
begin
  if kind = EXCHANGE then return y; else return (x + y) % VALUE_COUNT; end;
end;

function Foldable(kind: Kind): boolean;
begin
  return kind = ADD;
end;

procedure PopQueue(var q: IdQueue);
begin
  for i: 0..OP_IDS-2 do
    if i + 1 < q.count then q.ids[i] := q.ids[i + 1]; end;
  end;
  undefine q.ids[q.count - 1];
  q.count := q.count - 1;
end;

procedure PushQueue(var q: IdQueue; id: OpId);
begin
  q.ids[q.count] := id;
  q.count := q.count + 1;
end;

procedure ClearBlock();
begin
  ingress.count := 0;
  undefine ingress.ids;
  creditsOwed := 0;
  for a: Address do
    queue[a].count := 0;
    undefine queue[a].ids;
    inflight[a] := false;
  end;
  returnCredits := RETURN_CREDITS;
  for t: SlotIndex do
    slot[t].busy := false;
    undefine slot[t].count;
    undefine slot[t].ids;
    undefine slot[t].address;
    undefine slot[t].kind;
    undefine slot[t].prefix;
  end;
  rmw.valid := false;
  undefine rmw.slot;
  undefine rmw.address;
  undefine rmw.kind;
  undefine rmw.folded;
  undefine rmw.generation;
  returnCount := 0;
  undefine returnQueue;
  undefine rebuildNext;
  response.valid := false;
  undefine response.id;
  undefine response.value;
end;

-- SENDER

ruleset id: OpId; address: Address; kind: Kind do
  rule "sender: request"
    credits > 0 & !op[id].busy
  ==>
  begin
    assert phase != IN_RESET "request while the block is in reset";
    assert ingress.count < INGRESS_DEPTH "request without a free ingress entry";
    credits := credits - 1;
    op[id].busy := true;
    op[id].address := address;
    op[id].kind := kind;
    op[id].expected := reference[address];
    reference[address] := Combine(kind, reference[address], Operand(kind));
    PushQueue(order[address], id);
    PushQueue(ingress, id);
  end;
end;

rule "block: response"
  response.valid
==>
var id: OpId;
begin
  id := response.id;
  assert op[id].busy "response for an op not outstanding";
  assert order[op[id].address].ids[0] = id "response out of request order";
  assert response.value = op[id].expected "response value differs from one-by-one order";
  PopQueue(order[op[id].address]);
  undefine op[id];
  op[id].busy := false;
  response.valid := false;
  undefine response.id;
  undefine response.value;
end;

rule "block: credit pulse"
  creditsOwed > 0 & phase != IN_RESET
==>
begin
  creditsOwed := creditsOwed - 1;
  if !resetLow | VARIANT = 2 then
    assert credits < INGRESS_DEPTH "credit count above the ingress depth";
    credits := credits + 1;
  end;
end;

-- BLOCK

rule "block: ingress to address queue"
  ingress.count > 0 & phase != IN_RESET
==>
var id: OpId;
begin
  id := ingress.ids[0];
  PopQueue(ingress);
  PushQueue(queue[op[id].address], id);
  creditsOwed := creditsOwed + 1;
end;

ruleset address: Address; lanes: 1..FOLD_LIMIT; t: SlotIndex do
  rule "block: pick and issue"
    phase != IN_RESET & queue[address].count >= lanes & !inflight[address]
    & returnCredits > 0 & !slot[t].busy & !rmw.valid
  ==>
  var kind: Kind;
      folded: Value;
      id: OpId;
      legal: boolean;
      prefix: array [LaneIndex] of Value;
  begin
    undefine prefix;
    kind := op[queue[address].ids[0]].kind;
    folded := Operand(kind);
    legal := true;
    for i: LaneIndex do
      if i >= 1 & i < lanes then
        prefix[i] := folded;
        id := queue[address].ids[i];
        legal := legal & Foldable(kind) & op[id].kind = kind;
        folded := Combine(kind, folded, Operand(op[id].kind));
      end;
    end;
    if legal then
      slot[t].busy := true;
      slot[t].count := lanes;
      slot[t].address := address;
      slot[t].kind := kind;
      slot[t].prefix := prefix;
      slot[t].generation := !slot[t].generation;
      undefine slot[t].ids;
      for i: LaneIndex do
        if i < lanes then
          slot[t].ids[i] := queue[address].ids[0];
          PopQueue(queue[address]);
        end;
      end;
      inflight[address] := true;
      returnCredits := returnCredits - 1;
      rmw.valid := true;
      rmw.slot := t;
      rmw.address := address;
      rmw.kind := kind;
      rmw.folded := folded;
      rmw.generation := slot[t].generation;
    end;
  end;
end;

rule "bank: take RMW"
  rmw.valid
==>
begin
  for t: SlotIndex do
    assert !(held[t].valid & held[t].address = rmw.address) "two RMWs to one address at the bank";
  end;
  assert !held[rmw.slot].valid "bank holds two RMWs of one group slot";
  held[rmw.slot] := rmw;
  held[rmw.slot].folded := memory[rmw.address];  -- old value travels back
  memory[rmw.address] := Combine(rmw.kind, memory[rmw.address], rmw.folded);
  rmw.valid := false;
  undefine rmw.slot;
  undefine rmw.address;
  undefine rmw.kind;
  undefine rmw.folded;
  undefine rmw.generation;
end;

ruleset t: SlotIndex do
  rule "bank: return"
    held[t].valid
  ==>
  begin
    if phase != IN_RESET then
      assert slot[t].busy & slot[t].generation = held[t].generation "return for a group slot not outstanding";
      assert returnCount < RETURN_CREDITS "return queue overflows";
      returnQueue[returnCount].slot := t;
      returnQueue[returnCount].old := held[t].folded;
      returnQueue[returnCount].generation := held[t].generation;
      returnCount := returnCount + 1;
      inflight[slot[t].address] := false;
    end;
    held[t].valid := false;
    undefine held[t].slot;
    undefine held[t].address;
    undefine held[t].kind;
    undefine held[t].folded;
    undefine held[t].generation;
  end;
end;

-- Op k of a group returns f(old, f(a0 .. ak-1)), op 0 the old value.
rule "block: rebuild"
  returnCount > 0 & !response.valid & phase != IN_RESET
==>
var t: SlotIndex;
    k: LaneIndex;
begin
  t := returnQueue[0].slot;
  if isundefined(rebuildNext) then k := 0; else k := rebuildNext; end;
  response.valid := true;
  response.id := slot[t].ids[k];
  if k = 0 then
    response.value := returnQueue[0].old;
  else
    response.value := Combine(slot[t].kind, returnQueue[0].old, slot[t].prefix[k]);
  end;
  if k + 1 = slot[t].count then
    undefine rebuildNext;
    for i: 0..RETURN_CREDITS-2 do
      if i + 1 < returnCount then returnQueue[i] := returnQueue[i + 1]; end;
    end;
    undefine returnQueue[returnCount - 1];
    returnCount := returnCount - 1;
    returnCredits := returnCredits + 1;
    slot[t].busy := false;
    undefine slot[t].count;
    undefine slot[t].ids;
    undefine slot[t].address;
    undefine slot[t].kind;
    undefine slot[t].prefix;
  else
    rebuildNext := k + 1;
  end;
end;

-- RESET

-- The sender clears its count when rst_n falls. The block still runs for two
-- edges after that, so a credit pulse, a request or a response may still pass.
rule "rst_n falls"
  phase = RUNNING & resets < RESET_LIMIT
==>
begin
  resets := resets + 1;
  resetLow := true;
  credits := 0;
  phase := RESET_FALLING;
end;

rule "clk domain enters reset"
  phase = RESET_FALLING
==>
begin
  phase := IN_RESET;
  ClearBlock();
end;

-- The minimum reset length covers the bank's return bound.
rule "rst_n rises"
  phase = IN_RESET & (VARIANT = 1 | forall t: SlotIndex do !held[t].valid end)
==>
begin
  phase := RUNNING;
  resetLow := false;
  creditsOwed := INGRESS_DEPTH;
  for id: OpId do
    undefine op[id];
    op[id].busy := false;
  end;
  for a: Address do
    order[a].count := 0;
    undefine order[a].ids;
    reference[a] := memory[a];
  end;
end;

startstate
begin
  undefine op;
  for id: OpId do op[id].busy := false; end;
  undefine order;
  undefine queue;
  undefine held;
  undefine slot;
  for a: Address do
    order[a].count := 0;
    reference[a] := 0;
    memory[a] := 0;
  end;
  for t: SlotIndex do
    held[t].valid := false;
    slot[t].generation := false;
  end;
  credits := 0;
  resetLow := false;
  resets := 0;
  phase := RUNNING;
  ClearBlock();
  creditsOwed := INGRESS_DEPTH;
end;

-- PROPERTIES

invariant "one RMW per address in flight"
  forall a: Address do
    inflight[a] -> (exists t: SlotIndex do slot[t].busy & slot[t].address = a end)
  end;

invariant "memory matches one-by-one order when idle"
  (forall id: OpId do !op[id].busy end) & (forall t: SlotIndex do !held[t].valid end) ->
    forall a: Address do memory[a] = reference[a] end;

liveness "every op is answered or dropped by a reset"
  forall id: OpId do !op[id].busy end;
