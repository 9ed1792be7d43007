-- Babusar-AFE ordering pipeline, one rule firing per clk edge

const
  ADDRESS_COUNT: 2;
  ENTRY_COUNT: 2;         -- address table
  NODE_COUNT: 4;          -- two per bank
  WINDOW_SIZE: 3;
  ADDRESS_DEPTH: 2;       -- ops of one address in the window, ranks 0..1
  FOLD_LIMIT: 2;
  RESERVED_ENTRIES: 1;    -- window entries kept for an idle address
  SLOT_COUNT: 2;          -- one per group store macro
  RETURN_CREDITS: 2;
  OUTPUT_CREDITS: 2;      -- RMW output queue
  SKID_DEPTH: 2;
  OP_IDS: 3;              -- ops the sender can have outstanding
  VALUE_COUNT: 3;
  RMW_BACKPRESSURE: true;  -- rmw_ready may be low
  RSP_BACKPRESSURE: true;  -- rsp_ready may be low

  -- 0 is the design. Every other value is a known-bad variant that must fail.
  --   1 entry freed in a cycle in which the lookup hits it
  --   2 rank counts an older entry picked in the same cycle
  --   3 window count taken at the window write instead of at the read
  --   4 no wait for free sequence queue nodes
  --   5 window entries freed at the pick instead of after the operand read
  VARIANT: 0;

type
  Address: scalarset(ADDRESS_COUNT);
  EntryIndex: 0..ENTRY_COUNT-1;
  NodeIndex: 0..NODE_COUNT-1;
  BankIndex: 0..1;
  WindowIndex: 0..WINDOW_SIZE-1;
  Age: 0..WINDOW_SIZE;
  Rank: 0..WINDOW_SIZE;
  SlotIndex: 0..SLOT_COUNT-1;
  OpId: scalarset(OP_IDS);
  Value: 0..VALUE_COUNT-1;
  Kind: enum { ADD, EXCHANGE };
  LaneIndex: 0..FOLD_LIMIT-1;
  LaneCount: 0..FOLD_LIMIT;
  Count: 0..7;

  OpRecord: record
    busy: boolean;
    address: Address;
    kind: Kind;
    expected: Value;
  end;

  AddressOrder: record
    count: Count;
    ids: array [0..OP_IDS-1] of OpId;
  end;

  TableEntry: record
    valid: boolean;
    address: Address;
    head: NodeIndex;
    tail: NodeIndex;
    pending: Count;
    queued: Count;
    window: Count;
    inflight: boolean;
  end;

  NodeState: enum { NODE_FREE, NODE_TAIL, NODE_FULL };
  Node: record
    state: NodeState;
    id: OpId;
    link: NodeIndex;
  end;

  WindowState: enum { WINDOW_EMPTY, WINDOW_WAITING, WINDOW_PICKED };
  WindowEntry: record
    state: WindowState;
    id: OpId;
    entry: EntryIndex;
    rank: Rank;
    fold: boolean;
    age: Age;
  end;

  StageOp: record
    valid: boolean;
    id: OpId;
    entry: EntryIndex;
    miss: boolean;
    link: NodeIndex;
  end;

  OperandStage: record
    valid: boolean;
    count: LaneCount;
    lane: array [LaneIndex] of WindowIndex;
    entry: EntryIndex;
  end;

  GroupStage: record
    valid: boolean;
    count: LaneCount;
    ids: array [LaneIndex] of OpId;
    entry: EntryIndex;
    address: Address;
  end;

  ReturnRecord: record
    valid: boolean;
    slot: SlotIndex;
    old: Value;
  end;

  RebuildStage: record
    valid: boolean;
    count: LaneCount;
    next: LaneIndex;
    ids: array [LaneIndex] of OpId;
    old: Value;
  end;

  Response: record
    id: OpId;
    value: Value;
  end;

  State: record
    -- sender and reference
    op: array [OpId] of OpRecord;
    order: array [Address] of AddressOrder;
    reference: array [Address] of Value;

    -- bank
    memory: array [Address] of Value;
    held: array [SlotIndex] of ReturnRecord;

    -- front pipeline
    lookup: StageOp;
    push: StageOp;
    read: StageOp;
    table: array [EntryIndex] of TableEntry;
    node: array [NodeIndex] of Node;
    lastPushBank: BankIndex;
    window: array [WindowIndex] of WindowEntry;

    -- pick to issue
    operand: OperandStage;
    fold: GroupStage;
    issue: GroupStage;
    returnCredits: 0..RETURN_CREDITS;
    outputCredits: 0..OUTPUT_CREDITS;
    outputCount: 0..OUTPUT_CREDITS;
    outputQueue: array [0..OUTPUT_CREDITS-1] of SlotIndex;
    slot: array [SlotIndex] of GroupStage;

    -- return side
    returnRegister: ReturnRecord;
    returnCount: 0..RETURN_CREDITS;
    returnQueue: array [0..RETURN_CREDITS-1] of ReturnRecord;
    slotRead: ReturnRecord;
    rebuild: RebuildStage;
    skidCount: 0..SKID_DEPTH;
    skid: array [0..SKID_DEPTH-1] of Response;
  end;

var
  s: State;

-- DATA

function Operand(kind: Kind): Value;
begin
  if kind = ADD then return 1; else return 0; end;
end;

function Combine(kind: Kind; x: Value; y: Value): Value;
begin
  if kind = ADD then return (x + y) % VALUE_COUNT; else return y; end;
end;

function Foldable(kind: Kind): boolean;
begin
  return kind = ADD;
end;

function NodeBank(n: NodeIndex): BankIndex;
begin
  return n / (NODE_COUNT / 2);
end;

function SlotMacro(slot: SlotIndex): BankIndex;
begin
  return slot / (SLOT_COUNT / 2);
end;

-- LOOKUP

function LookupHit(e: EntryIndex): boolean;
begin
  return s.lookup.valid & s.table[e].valid & s.table[e].address = s.op[s.lookup.id].address;
end;

function LookupHitsAny(): boolean;
begin
  return exists e: EntryIndex do LookupHit(e) end;
end;

function FreeNodes(b: BankIndex): Count;
var n: Count;
begin
  n := 0;
  for i: NodeIndex do
    if s.node[i].state = NODE_FREE & NodeBank(i) = b then n := n + 1; end;
  end;
  return n;
end;

-- Bank of the node the push stage writes in this cycle.
function PushBank(): BankIndex;
begin
  if s.push.miss then
    return 1 - s.lastPushBank;
  else
    return NodeBank(s.table[s.push.entry].tail);
  end;
end;

-- Nodes the push stage takes from bank b in this cycle.
function PushTakes(b: BankIndex): Count;
begin
  if !s.push.valid then return 0; end;
  if s.push.miss then return 1; end;
  if b != PushBank() then return 1; end;
  return 0;
end;

-- A request waits in the ingress queue when it misses a full table, or when
-- either bank would be left without a free node after this cycle's push.
function LookupStalls(): boolean;
begin
  if !s.lookup.valid then return false; end;
  if !LookupHitsAny() & forall e: EntryIndex do s.table[e].valid end then return true; end;
  if VARIANT != 4 then
    for b: BankIndex do
      if FreeNodes(b) <= PushTakes(b) then return true; end;
    end;
  end;
  return false;
end;

-- READ SELECT

function WindowOccupied(): Count;
var n: Count;
begin
  n := 0;
  for w: WindowIndex do
    if s.window[w].state = WINDOW_WAITING then n := n + 1; end;
  end;
  return n;
end;

-- Window entries free at the write that follows a read in this cycle.
function WindowRoom(): Count;
var n: Count;
begin
  n := WINDOW_SIZE - WindowOccupied();
  if s.read.valid then n := n - 1; end;
  return n;
end;

function WindowOfEntry(e: EntryIndex): Count;
var n: Count;
begin
  n := 0;
  for w: WindowIndex do
    if s.window[w].state = WINDOW_WAITING & s.window[w].entry = e then n := n + 1; end;
  end;
  if s.read.valid & s.read.entry = e then n := n + 1; end;
  return n;
end;

function Fresh(e: EntryIndex): boolean;
begin
  return WindowOfEntry(e) = 0 & !s.table[e].inflight;
end;

function Readable(e: EntryIndex): boolean;
begin
  if !s.table[e].valid | s.table[e].queued = 0 then return false; end;
  if s.read.valid & s.read.entry = e then return false; end;
  if s.push.valid & NodeBank(s.table[e].head) = PushBank() then return false; end;
  if WindowOfEntry(e) >= ADDRESS_DEPTH then return false; end;
  if Fresh(e) then
    return WindowRoom() > 0;
  else
    return WindowRoom() > RESERVED_ENTRIES;
  end;
end;

-- The scheduler takes a fresh address first, then the lowest entry.
function ReadChoice(): 0..ENTRY_COUNT;
begin
  for e: EntryIndex do
    if Readable(e) & Fresh(e) then return e + 1; end;
  end;
  for e: EntryIndex do
    if Readable(e) then return e + 1; end;
  end;
  return 0;
end;

-- PICK

function PickReady(w: WindowIndex): boolean;
begin
  return s.window[w].state = WINDOW_WAITING & s.window[w].rank = 0
       & !s.table[s.window[w].entry].inflight
       & s.returnCredits > 0 & s.outputCredits > 0;
end;

function Older(v: WindowIndex; w: WindowIndex): boolean;
begin
  return s.window[v].age < s.window[w].age;
end;

-- RESPONSE VALUE

function ResponseValue(k: LaneIndex): Value;
var prefix: Value;
    kind: Kind;
begin
  kind := s.op[s.rebuild.ids[0]].kind;
  if k = 0 then return s.rebuild.old; end;
  prefix := Operand(s.op[s.rebuild.ids[0]].kind);
  for i: LaneIndex do
    if i >= 1 & i < k then
      prefix := Combine(kind, prefix, Operand(s.op[s.rebuild.ids[i]].kind));
    end;
  end;
  return Combine(kind, s.rebuild.old, prefix);
end;

-- CYCLE

procedure Cycle(returnChoice: 0..SLOT_COUNT;
                rspReady: boolean; rmwReady: boolean);
var n: State;
    readChoice: 0..ENTRY_COUNT;
    id: OpId;
    found: boolean;
    e: EntryIndex;
    h: NodeIndex;
    opNode: NodeIndex;
    tailNode: NodeIndex;
    b: BankIndex;
    pickFound: boolean;
    pickHead: WindowIndex;
    pickEntry: EntryIndex;
    lanes: LaneCount;
    laneAt: array [LaneIndex] of WindowIndex;
    picked: array [WindowIndex] of boolean;
    laneFound: boolean;
    rank: Rank;
    predecessorFound: boolean;
    predecessor: WindowIndex;
    target: WindowIndex;
    readMacro: 0..2;
    folded: Value;
    groupKind: Kind;
    skidPop: boolean;
    rebuildDone: boolean;
    slotReadMoves: boolean;
    popReturn: boolean;
    slotFound: boolean;
    s0: SlotIndex;
    r: ReturnRecord;
    response: Response;
begin
  n := s;
  readChoice := ReadChoice();

  -- response out
  skidPop := rspReady & s.skidCount > 0;
  if skidPop then
    response := s.skid[0];
    id := response.id;
    assert s.op[id].busy "response for an op not outstanding";
    assert s.order[s.op[id].address].ids[0] = id "response out of request order";
    assert response.value = s.op[id].expected "response value differs from one-by-one order";
    for i: 0..OP_IDS-2 do
      if i + 1 < s.order[s.op[id].address].count then
        n.order[s.op[id].address].ids[i] := s.order[s.op[id].address].ids[i + 1];
      end;
    end;
    undefine n.order[s.op[id].address].ids[s.order[s.op[id].address].count - 1];
    n.order[s.op[id].address].count := s.order[s.op[id].address].count - 1;
    n.op[id].busy := false;
    undefine n.op[id].address;
    undefine n.op[id].kind;
    undefine n.op[id].expected;
    for i: 0..SKID_DEPTH-2 do
      if i + 1 < s.skidCount then n.skid[i] := s.skid[i + 1]; end;
    end;
    undefine n.skid[s.skidCount - 1];
    n.skidCount := s.skidCount - 1;
  end;

  -- rebuild, one response per cycle
  rebuildDone := false;
  if s.rebuild.valid & (s.skidCount < SKID_DEPTH | skidPop) then
    response.id := s.rebuild.ids[s.rebuild.next];
    response.value := ResponseValue(s.rebuild.next);
    n.skid[n.skidCount] := response;
    n.skidCount := n.skidCount + 1;
    if s.rebuild.next + 1 = s.rebuild.count then
      rebuildDone := true;
      n.rebuild.valid := false;
      undefine n.rebuild.count;
      undefine n.rebuild.next;
      undefine n.rebuild.ids;
      undefine n.rebuild.old;
    else
      n.rebuild.next := s.rebuild.next + 1;
    end;
  end;

  -- group slot read
  slotReadMoves := s.slotRead.valid & (!s.rebuild.valid | rebuildDone);
  if slotReadMoves then
    s0 := s.slotRead.slot;
    assert s.slot[s0].valid "slot read of a free slot";
    n.rebuild.valid := true;
    n.rebuild.count := s.slot[s0].count;
    n.rebuild.next := 0;
    n.rebuild.ids := s.slot[s0].ids;
    n.rebuild.old := s.slotRead.old;
    n.slot[s0].valid := false;
    undefine n.slot[s0].count;
    undefine n.slot[s0].ids;
    undefine n.slot[s0].entry;
    undefine n.slot[s0].address;
    n.slotRead.valid := false;
    undefine n.slotRead.slot;
    undefine n.slotRead.old;
  end;

  -- return queue pop, credit back
  popReturn := s.returnCount > 0 & (!s.slotRead.valid | slotReadMoves);
  if popReturn then
    n.slotRead := s.returnQueue[0];
    for i: 0..RETURN_CREDITS-2 do
      if i + 1 < s.returnCount then n.returnQueue[i] := s.returnQueue[i + 1]; end;
    end;
    undefine n.returnQueue[s.returnCount - 1];
    n.returnCount := n.returnCount - 1;
    assert s.returnCredits < RETURN_CREDITS "return credit count overflows";
    n.returnCredits := n.returnCredits + 1;
  end;

  -- return register to queue, RMW no longer in flight
  if s.returnRegister.valid then
    assert n.returnCount < RETURN_CREDITS "return queue overflows";
    n.returnQueue[n.returnCount] := s.returnRegister;
    n.returnCount := n.returnCount + 1;
    e := s.slot[s.returnRegister.slot].entry;
    assert s.table[e].valid & s.table[e].inflight "return for an entry without an RMW in flight";
    n.table[e].inflight := false;
    n.returnRegister.valid := false;
    undefine n.returnRegister.slot;
    undefine n.returnRegister.old;
  end;

  -- bank return
  if returnChoice > 0 then
    s0 := returnChoice - 1;
    n.returnRegister := s.held[s0];
    n.held[s0].valid := false;
    undefine n.held[s0].slot;
    undefine n.held[s0].old;
  end;

  -- bank takes an RMW
  if rmwReady & s.outputCount > 0 then
    s0 := s.outputQueue[0];
    assert s.slot[s0].valid "RMW for a free slot";
    for t: SlotIndex do
      assert !(s.held[t].valid & s.slot[t].address = s.slot[s0].address)
        "two RMWs to one address at the bank";
    end;
    groupKind := s.op[s.slot[s0].ids[0]].kind;
    folded := Operand(groupKind);
    for i: LaneIndex do
      if i >= 1 & i < s.slot[s0].count then
        id := s.slot[s0].ids[i];
        assert Foldable(groupKind) & s.op[id].kind = groupKind "illegal fold";
        folded := Combine(groupKind, folded, Operand(s.op[id].kind));
      end;
    end;
    n.held[s0].valid := true;
    n.held[s0].slot := s0;
    n.held[s0].old := s.memory[s.slot[s0].address];
    n.memory[s.slot[s0].address] := Combine(groupKind, s.memory[s.slot[s0].address], folded);
    for i: 0..OUTPUT_CREDITS-2 do
      if i + 1 < s.outputCount then n.outputQueue[i] := s.outputQueue[i + 1]; end;
    end;
    undefine n.outputQueue[s.outputCount - 1];
    n.outputCount := n.outputCount - 1;
    n.outputCredits := n.outputCredits + 1;
  end;

  -- issue: group slot write in the macro the rebuild is not reading
  if s.issue.valid then
    if s.slotRead.valid then readMacro := SlotMacro(s.slotRead.slot); else readMacro := 2; end;
    slotFound := false;
    for t: SlotIndex do
      if !slotFound & !s.slot[t].valid & SlotMacro(t) != readMacro then
        slotFound := true;
        s0 := t;
      end;
    end;
    assert slotFound "issue finds no free group slot";
    n.slot[s0] := s.issue;
    assert n.outputCount < OUTPUT_CREDITS "RMW output queue overflows";
    n.outputQueue[n.outputCount] := s0;
    n.outputCount := n.outputCount + 1;
  end;

  -- fold to issue
  n.issue := s.fold;

  -- operand: lane operands from the window, word address from the table
  if s.operand.valid then
    e := s.operand.entry;
    assert s.table[e].valid & s.table[e].inflight "operand stage finds its entry freed";
    n.fold.valid := true;
    n.fold.count := s.operand.count;
    n.fold.entry := e;
    n.fold.address := s.table[e].address;
    undefine n.fold.ids;
    for i: LaneIndex do
      if i < s.operand.count then
        n.fold.ids[i] := s.window[s.operand.lane[i]].id;
        if VARIANT != 5 then
          assert s.window[s.operand.lane[i]].state = WINDOW_PICKED "operand read of a reused window entry";
          n.window[s.operand.lane[i]].state := WINDOW_EMPTY;
          undefine n.window[s.operand.lane[i]].id;
          undefine n.window[s.operand.lane[i]].entry;
          undefine n.window[s.operand.lane[i]].rank;
          undefine n.window[s.operand.lane[i]].fold;
          undefine n.window[s.operand.lane[i]].age;
        end;
      end;
    end;
  else
    n.fold.valid := false;
    undefine n.fold.count;
    undefine n.fold.ids;
    undefine n.fold.entry;
    undefine n.fold.address;
  end;

  -- pick: oldest ready entry, then its fold lanes
  pickFound := false;
  for w: WindowIndex do
    if PickReady(w) then
      if !pickFound then
        pickFound := true;
        pickHead := w;
      elsif Older(w, pickHead) then
        pickHead := w;
      end;
    end;
  end;
  for w: WindowIndex do picked[w] := false; end;
  n.operand.valid := false;
  undefine n.operand.count;
  undefine n.operand.lane;
  undefine n.operand.entry;
  if pickFound then
    pickEntry := s.window[pickHead].entry;
    assert s.table[pickEntry].valid "pick of an entry whose address was freed";
    lanes := 1;
    laneAt[0] := pickHead;
    picked[pickHead] := true;
    laneFound := Foldable(s.op[s.window[pickHead].id].kind);
    for k: LaneIndex do
      if k >= 1 & laneFound then
        laneFound := false;
        for w: WindowIndex do
          if s.window[w].state = WINDOW_WAITING & s.window[w].entry = pickEntry
             & s.window[w].rank = k & s.window[w].fold then
            laneFound := true;
            laneAt[k] := w;
          end;
        end;
        if laneFound then
          picked[laneAt[k]] := true;
          lanes := lanes + 1;
        end;
      end;
    end;
    n.operand.valid := true;
    n.operand.count := lanes;
    n.operand.entry := pickEntry;
    for k: LaneIndex do
      if k < lanes then
        n.operand.lane[k] := laneAt[k];
        n.window[laneAt[k]].state := WINDOW_PICKED;
        undefine n.window[laneAt[k]].rank;
        undefine n.window[laneAt[k]].fold;
        if VARIANT = 5 then
          n.window[laneAt[k]].state := WINDOW_EMPTY;
          undefine n.window[laneAt[k]].entry;
          undefine n.window[laneAt[k]].age;
        end;
      end;
    end;
    for w: WindowIndex do
      if s.window[w].state = WINDOW_WAITING & s.window[w].entry = pickEntry & !picked[w] then
        assert s.window[w].rank >= lanes "rank below the picked lanes";
        n.window[w].rank := s.window[w].rank - lanes;
      end;
    end;
    n.table[pickEntry].window := n.table[pickEntry].window - lanes;
    n.table[pickEntry].inflight := true;
    n.returnCredits := n.returnCredits - 1;
    n.outputCredits := n.outputCredits - 1;
  end;

  -- payload read: window write with rank over the entries that stay
  if s.read.valid then
    e := s.read.entry;
    id := s.read.id;
    assert s.table[e].valid & s.table[e].address = s.op[id].address "window write for a freed entry";
    found := false;
    for w: WindowIndex do
      if !found & n.window[w].state = WINDOW_EMPTY then
        found := true;
        target := w;
      end;
    end;
    assert found "window overflows";
    rank := 0;
    predecessorFound := false;
    for w: WindowIndex do
      if s.window[w].state = WINDOW_WAITING & s.window[w].entry = e
         & (!picked[w] | VARIANT = 2) then
        rank := rank + 1;
        if !predecessorFound then
          predecessorFound := true;
          predecessor := w;
        elsif Older(predecessor, w) then
          predecessor := w;
        end;
      end;
    end;
    n.window[target].state := WINDOW_WAITING;
    n.window[target].id := id;
    n.window[target].entry := e;
    n.window[target].rank := rank;
    n.window[target].age := WINDOW_SIZE;
    if predecessorFound then
      n.window[target].fold := Foldable(s.op[id].kind) & s.op[s.window[predecessor].id].kind = s.op[id].kind;
    else
      n.window[target].fold := false;
    end;
    n.table[e].head := s.read.link;
    if VARIANT = 3 then
      n.table[e].window := n.table[e].window + 1;
    end;
    n.read.valid := false;
    undefine n.read.id;
    undefine n.read.entry;
    undefine n.read.link;
  end;

  -- window ages, oldest first
  for w: WindowIndex do
    if n.window[w].state != WINDOW_EMPTY then
      rank := 0;
      for v: WindowIndex do
        if n.window[v].state != WINDOW_EMPTY & v != w then
          if n.window[v].age < n.window[w].age | (n.window[v].age = n.window[w].age & v < w) then
            rank := rank + 1;
          end;
        end;
      end;
      n.window[w].age := rank;
    end;
  end;

  -- read select: head node outside the push bank, node freed at the read
  if readChoice > 0 then
    e := readChoice - 1;
    h := s.table[e].head;
    assert s.node[h].state = NODE_FULL "read of a node without an op";
    n.read.valid := true;
    n.read.id := s.node[h].id;
    n.read.entry := e;
    n.read.link := s.node[h].link;
    n.node[h].state := NODE_FREE;
    undefine n.node[h].id;
    undefine n.node[h].link;
    n.table[e].queued := n.table[e].queued - 1;
    if VARIANT != 3 then
      n.table[e].window := n.table[e].window + 1;
    end;
  end;

  -- push: op into its node, new tail in the other bank
  if s.push.valid then
    e := s.push.entry;
    id := s.push.id;
    assert s.table[e].valid & s.table[e].address = s.op[id].address "push to a freed entry";
    b := PushBank();
    if s.push.miss then
      found := false;
      for i: NodeIndex do
        if !found & s.node[i].state = NODE_FREE & NodeBank(i) = b then
          found := true;
          opNode := i;
        end;
      end;
      assert found "push finds no free node";
      n.table[e].head := opNode;
    else
      opNode := s.table[e].tail;
      assert s.node[opNode].state = NODE_TAIL "hit push into a node that is not a reserved tail";
      if s.table[e].queued = 0 & !(s.read.valid & s.read.entry = e) then
        n.table[e].head := opNode;
      end;
    end;
    found := false;
    for i: NodeIndex do
      if !found & s.node[i].state = NODE_FREE & NodeBank(i) = 1 - b then
        found := true;
        tailNode := i;
      end;
    end;
    assert found "push finds no free node";
    n.node[opNode].state := NODE_FULL;
    n.node[opNode].id := id;
    n.node[opNode].link := tailNode;
    n.node[tailNode].state := NODE_TAIL;
    undefine n.node[tailNode].id;
    undefine n.node[tailNode].link;
    n.table[e].tail := tailNode;
    n.table[e].pending := n.table[e].pending - 1;
    n.table[e].queued := n.table[e].queued + 1;
    n.lastPushBank := b;
  end;

  -- lookup: hit holds the entry through its pending count, miss allocates
  n.push.valid := false;
  undefine n.push.id;
  undefine n.push.entry;
  undefine n.push.miss;
  undefine n.push.link;
  if s.lookup.valid & !LookupStalls() then
    id := s.lookup.id;
    found := false;
    for i: EntryIndex do
      if LookupHit(i) then
        found := true;
        e := i;
      end;
    end;
    n.push.valid := true;
    n.push.id := id;
    n.push.miss := !found;
    if !found then
      for i: EntryIndex do
        if !found & !s.table[i].valid then
          found := true;
          e := i;
        end;
      end;
      n.table[e].valid := true;
      n.table[e].address := s.op[id].address;
      n.table[e].pending := 0;
      n.table[e].queued := 0;
      n.table[e].window := 0;
      n.table[e].inflight := false;
    end;
    n.push.entry := e;
    n.table[e].pending := n.table[e].pending + 1;
    n.lookup.valid := false;
    undefine n.lookup.id;
  end;

  -- table entry free: every count zero, no RMW in flight, no lookup hit
  for i: EntryIndex do
    if s.table[i].valid & s.table[i].pending = 0 & s.table[i].queued = 0
       & s.table[i].window = 0 & !s.table[i].inflight
       & (!LookupHit(i) | VARIANT = 1) then
      assert s.table[i].head = s.table[i].tail "free of an entry with a queue";
      n.node[s.table[i].tail].state := NODE_FREE;
      undefine n.node[s.table[i].tail].id;
      undefine n.node[s.table[i].tail].link;
      n.table[i].valid := false;
      undefine n.table[i].address;
      undefine n.table[i].head;
      undefine n.table[i].tail;
      undefine n.table[i].pending;
      undefine n.table[i].queued;
      undefine n.table[i].window;
      undefine n.table[i].inflight;
    end;
  end;

  s := n;
end;

-- A request enters the lookup register at the same edge.
procedure Accept(id: OpId; address: Address; kind: Kind);
begin
  assert !s.lookup.valid & !s.op[id].busy "request without room";
  s.op[id].busy := true;
  s.op[id].address := address;
  s.op[id].kind := kind;
  s.op[id].expected := s.reference[address];
  s.reference[address] := Combine(kind, s.reference[address], Operand(kind));
  s.order[address].ids[s.order[address].count] := id;
  s.order[address].count := s.order[address].count + 1;
  s.lookup.valid := true;
  s.lookup.id := id;
end;

function CanSend(): boolean;
begin
  return (!s.lookup.valid | !LookupStalls()) & exists i: OpId do !s.op[i].busy end;
end;

function ReturnChoiceLegal(choice: 0..SLOT_COUNT): boolean;
begin
  return choice = 0 | s.held[choice - 1].valid;
end;

ruleset returnChoice: 0..SLOT_COUNT; rspReady: boolean; rmwReady: boolean do

  ruleset id: OpId; address: Address; kind: Kind do
    rule "cycle with request"
      ReturnChoiceLegal(returnChoice)
      & (rmwReady | (RMW_BACKPRESSURE & s.outputCount > 0))
      & (rspReady | (RSP_BACKPRESSURE & s.skidCount > 0))
      & !s.op[id].busy & CanSend()
    ==>
    begin
      Cycle(returnChoice, rspReady, rmwReady);
      Accept(id, address, kind);
    end;
  end;

  rule "cycle without request"
    ReturnChoiceLegal(returnChoice)
    & (rmwReady | (RMW_BACKPRESSURE & s.outputCount > 0))
    & (rspReady | (RSP_BACKPRESSURE & s.skidCount > 0))
  ==>
  begin
    Cycle(returnChoice, rspReady, rmwReady);
  end;

end;

startstate
begin
  undefine s;
  for i: OpId do s.op[i].busy := false; end;
  for a: Address do
    s.order[a].count := 0;
    s.reference[a] := 0;
    s.memory[a] := 0;
  end;
  for t: SlotIndex do
    s.held[t].valid := false;
    s.slot[t].valid := false;
  end;
  s.lookup.valid := false;
  s.push.valid := false;
  s.read.valid := false;
  for e: EntryIndex do s.table[e].valid := false; end;
  for i: NodeIndex do s.node[i].state := NODE_FREE; end;
  s.lastPushBank := 1;
  for w: WindowIndex do s.window[w].state := WINDOW_EMPTY; end;
  s.operand.valid := false;
  s.fold.valid := false;
  s.issue.valid := false;
  s.returnCredits := RETURN_CREDITS;
  s.outputCredits := OUTPUT_CREDITS;
  s.outputCount := 0;
  s.returnRegister.valid := false;
  s.returnCount := 0;
  s.slotRead.valid := false;
  s.rebuild.valid := false;
  s.skidCount := 0;
end;

-- PROPERTIES

function RankHolds(w: WindowIndex): boolean;
var older: Rank;
begin
  if s.window[w].state != WINDOW_WAITING then return true; end;
  older := 0;
  for v: WindowIndex do
    if s.window[v].state = WINDOW_WAITING & s.window[v].entry = s.window[w].entry
       & s.window[v].age < s.window[w].age then
      older := older + 1;
    end;
  end;
  return s.window[w].rank = older & older < ADDRESS_DEPTH;
end;

function QueuedTotal(): Count;
var n: Count;
begin
  n := 0;
  for e: EntryIndex do
    if s.table[e].valid then n := n + s.table[e].queued; end;
  end;
  return n;
end;

function NodesIn(state: NodeState): Count;
var n: Count;
begin
  n := 0;
  for i: NodeIndex do
    if s.node[i].state = state then n := n + 1; end;
  end;
  return n;
end;

-- An entry allocated by a miss gets its tail at the push.
function EntriesWithTail(): Count;
var n: Count;
begin
  n := 0;
  for e: EntryIndex do
    if s.table[e].valid & !(s.push.valid & s.push.miss & s.push.entry = e) then n := n + 1; end;
  end;
  return n;
end;

invariant "ranks count the older entries of the address"
  forall w: WindowIndex do RankHolds(w) end;

invariant "window count covers the op from its read to its pick"
  VARIANT = 3 | forall e: EntryIndex do
    s.table[e].valid -> s.table[e].window = WindowOfEntry(e)
  end;

invariant "every full node is queued once and every entry owns one tail"
  NodesIn(NODE_FULL) = QueuedTotal() & NodesIn(NODE_TAIL) = EntriesWithTail();

invariant "memory matches one-by-one order when idle"
  (forall i: OpId do !s.op[i].busy end) ->
    forall a: Address do s.memory[a] = s.reference[a] end;

liveness "every op is answered"
  forall i: OpId do !s.op[i].busy end;
