-- ============================================================================
-- erb_messages.m : buffer management messages, cell ownership
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and fault switch
-- ----------------------------------------------------------------------------
const
  NUM_LINKS          : 2;
  NUM_CELLS          : 4;
  NUM_CLASSES        : 1;
  RING_ENTRIES       : 2;
  CREDIT_LIMIT       : 2;
  MAX_CELLS          : 3;
  CORE_RESETS        : 1;

  FAULT_NONE         : 0;
  FAULT_NO_CREDIT    : 1;
  FAULT_CLOSED_LINK  : 2;
  FAULT_NO_RESERVE   : 3;
  FAULT_STALE_SCAN   : 4;
  FAULT_LIMIT_ONLY   : 5;
  FAULT_NO_TIMEOUT   : 6;

  -- A nonzero value breaks one rule on purpose, so that a run shows the
  -- checks below catching it.
  FAULT              : FAULT_NONE;

  STREAM             : 0;
  DISCARD            : 1;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  link_t    : scalarset(NUM_LINKS);
  cell_t    : scalarset(NUM_CELLS);
  class_t   : 0..NUM_CLASSES-1;
  count_t   : 1..NUM_CELLS;
  pos_t     : 0..NUM_CELLS-1;
  fill_t    : 0..RING_ENTRIES;
  engine_t  : STREAM..DISCARD;
  credit_t  : -CREDIT_LIMIT..CREDIT_LIMIT;
  flight_t  : 0..NUM_CELLS+NUM_LINKS+2;
  chain_t   : array[pos_t] of cell_t;
  tally_t   : array[cell_t] of 0..2;

  record_t : record
    open     : boolean;
    head     : cell_t;
    tail     : cell_t;
    count    : count_t;
    failed   : boolean;
    appended : chain_t;
  end;

  entry_t : record
    context  : link_t;
    head     : cell_t;
    count    : count_t;
    discard  : boolean;
    appended : chain_t;
  end;

  rx_t : record
    busy : boolean;
    cell : cell_t;
  end;

  request_t : record
    valid  : boolean;
    cell   : cell_t;
    crc_ok : boolean;
    sop    : boolean;
    eop    : boolean;
    gap    : boolean;
  end;

  scanner_t : record
    pending : boolean;
    context : link_t;
    touched : boolean;
    copy    : record_t;
  end;

  outbox_t : record
    valid : boolean;
    entry : entry_t;
  end;

  ring_t : record
    fill : fill_t;
    slot : array[0..RING_ENTRIES-1] of entry_t;
  end;

  walk_t : record
    busy      : boolean;
    cell      : cell_t;
    pos       : pos_t;
    remaining : 0..NUM_CELLS;
    appended  : chain_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
-- Each link carries one context, indexed like the link.
var
  free_cell       : array[cell_t] of boolean;
  pushing         : array[cell_t] of boolean;
  link_next       : array[cell_t] of cell_t;
  context         : array[link_t] of record_t;
  context_class   : array[link_t] of class_t;
  partner_credits : array[link_t] of 0..2*CREDIT_LIMIT;
  rx              : array[link_t] of rx_t;
  request         : array[link_t] of request_t;
  outstanding     : array[link_t] of credit_t;
  in_flight       : flight_t;
  scanner         : scanner_t;
  outbox          : outbox_t;
  ring            : array[class_t] of ring_t;
  walker          : array[engine_t] of walk_t;
  resets_left     : 0..CORE_RESETS;

-- ----------------------------------------------------------------------------
-- Counts
-- ----------------------------------------------------------------------------
function free_count() : 0..NUM_CELLS;
var n : 0..NUM_CELLS;
begin
  n := 0;
  for c : cell_t do
    if free_cell[c] then n := n + 1; end;
  end;
  return n;
end;

function promised() : -NUM_LINKS*CREDIT_LIMIT..NUM_LINKS*CREDIT_LIMIT;
var n : -NUM_LINKS*CREDIT_LIMIT..NUM_LINKS*CREDIT_LIMIT;
begin
  n := 0;
  for l : link_t do n := n + outstanding[l]; end;
  return n;
end;

function reserved() : -NUM_LINKS*CREDIT_LIMIT..NUM_LINKS*CREDIT_LIMIT+NUM_CELLS+NUM_LINKS+2;
begin
  return promised() + in_flight;
end;

function ring_free(k : class_t) : fill_t;
begin
  return RING_ENTRIES - ring[k].fill;
end;

-- A credit needs a free entry in every class for each reserved cell,
-- because the class of a promised cell is not known yet.
function rings_have_room() : boolean;
begin
  if FAULT = FAULT_LIMIT_ONLY then
    return true;
  end;
  return forall k : class_t do ring_free(k) > reserved() end;
end;

-- ----------------------------------------------------------------------------
-- Context updates
-- ----------------------------------------------------------------------------
procedure forget(var r : record_t);
begin
  if FAULT != FAULT_CLOSED_LINK then
    undefine r;
  end;
  r.open := false;
end;

procedure push_cell(c : cell_t);
begin
  if pushing[c] then
    error "cell pushed twice";
  end;
  pushing[c] := true;
end;

procedure close_context(x : link_t; discard : boolean);
begin
  if outbox.valid then
    error "completion entry before the last one left";
  end;
  outbox.valid          := true;
  outbox.entry.context  := x;
  outbox.entry.head     := context[x].head;
  outbox.entry.count    := context[x].count;
  outbox.entry.discard  := discard;
  outbox.entry.appended := context[x].appended;
  forget(context[x]);
end;

procedure touch(x : link_t);
begin
  if scanner.pending & scanner.context = x then
    scanner.touched := true;
  end;
end;

-- Sequence errors are not computed from sequence numbers. A request
-- carries a gap flag that the partner chooses freely.
procedure append_cell(x : link_t);
var
  c : cell_t;
  r : request_t;
begin
  r := request[x];
  c := r.cell;

  if !r.crc_ok then
    push_cell(c);
    in_flight := in_flight - 1;

  elsif !context[x].open
        & !r.sop
        & (FAULT != FAULT_CLOSED_LINK | isundefined(context[x].tail)) then
    push_cell(c);
    in_flight := in_flight - 1;

  elsif !context[x].open & r.sop then
    context[x].open        := true;
    context[x].head        := c;
    context[x].tail        := c;
    context[x].count       := 1;
    context[x].failed      := false;
    undefine context[x].appended;
    context[x].appended[0] := c;
    touch(x);

  else
    if !isundefined(link_next[context[x].tail]) then
      error "tail linked twice";
    end;
    link_next[context[x].tail] := c;
    context[x].open   := true;
    context[x].tail   := c;
    context[x].count  := context[x].count + 1;
    context[x].failed := context[x].failed
                         | r.sop
                         | r.gap
                         | context[x].count > MAX_CELLS;
    context[x].appended[context[x].count - 1] := c;
    touch(x);
  end;

  if r.crc_ok & context[x].open then
    if r.eop then
      close_context(x, context[x].failed);
    else
      in_flight := in_flight - 1;
    end;
  end;

  undefine request[x];
  request[x].valid := false;
end;

-- ----------------------------------------------------------------------------
-- Whole-state checks
-- ----------------------------------------------------------------------------
procedure tally(var seen : tally_t; c : cell_t);
begin
  if seen[c] < 2 then seen[c] := seen[c] + 1; end;
end;

procedure tally_chain(var seen : tally_t; head : cell_t; count : count_t);
var c : cell_t;
begin
  c := head;
  for i := 1 to count do
    tally(seen, c);
    if i < count then c := link_next[c]; end;
  end;
end;

function one_owner_each() : boolean;
var seen : tally_t;
begin
  for c : cell_t do seen[c] := 0; end;

  for c : cell_t do
    if free_cell[c] then tally(seen, c); end;
    if pushing[c] then tally(seen, c); end;
  end;

  for l : link_t do
    if rx[l].busy then tally(seen, rx[l].cell); end;
    if request[l].valid then tally(seen, request[l].cell); end;
    if context[l].open then
      tally_chain(seen, context[l].head, context[l].count);
    end;
  end;

  if outbox.valid then
    tally_chain(seen, outbox.entry.head, outbox.entry.count);
  end;

  for k : class_t do
    for s := 0 to RING_ENTRIES - 1 do
      if s < ring[k].fill then
        tally_chain(seen, ring[k].slot[s].head, ring[k].slot[s].count);
      end;
    end;
  end;

  for e : engine_t do
    if walker[e].busy then
      tally_chain(seen, walker[e].cell, walker[e].remaining);
    end;
  end;

  return forall c : cell_t do seen[c] = 1 end;
end;

function chain_matches(head : cell_t; count : count_t; appended : chain_t) : boolean;
var c : cell_t;
begin
  c := head;
  for i := 0 to count - 1 do
    if c != appended[i] then return false; end;
    if i < count - 1 then c := link_next[c]; end;
  end;
  return true;
end;

function chains_hold_appended_cells() : boolean;
begin
  for l : link_t do
    if context[l].open then
      if !chain_matches(context[l].head, context[l].count, context[l].appended)
         | context[l].appended[context[l].count - 1] != context[l].tail then
        return false;
      end;
    end;
  end;
  for k : class_t do
    for s := 0 to RING_ENTRIES - 1 do
      if s < ring[k].fill then
        if !chain_matches(ring[k].slot[s].head, ring[k].slot[s].count,
                          ring[k].slot[s].appended) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function cells_in_flight() : flight_t;
var n : flight_t;
begin
  n := 0;
  for l : link_t do
    if rx[l].busy then n := n + 1; end;
    if request[l].valid then n := n + 1; end;
  end;
  if outbox.valid then n := n + 1; end;
  if scanner.pending then n := n + 1; end;
  return n;
end;

-- Entries that ring k may still have to take
function ring_claims(k : class_t) : 0..RING_ENTRIES+NUM_LINKS*CREDIT_LIMIT+NUM_CELLS+NUM_LINKS+2;
var n : 0..RING_ENTRIES+NUM_LINKS*CREDIT_LIMIT+NUM_CELLS+NUM_LINKS+2;
begin
  n := ring[k].fill;
  for l : link_t do
    if outstanding[l] > 0 then n := n + outstanding[l]; end;
    if rx[l].busy then n := n + 1; end;
    if request[l].valid then n := n + 1; end;
  end;
  if outbox.valid then
    if context_class[outbox.entry.context] = k then n := n + 1; end;
  end;
  if scanner.pending then
    if context_class[scanner.context] = k then n := n + 1; end;
  end;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Start and core reset
-- ----------------------------------------------------------------------------
procedure reset_core();
begin
  for c : cell_t do
    free_cell[c] := true;
    pushing[c]   := false;
  end;
  undefine link_next;

  for l : link_t do
    undefine context[l];
    context[l].open := false;
    undefine rx[l];
    rx[l].busy := false;
    undefine request[l];
    request[l].valid := false;
    outstanding[l] := 0;
  end;
  in_flight := 0;

  undefine scanner;
  scanner.pending := false;
  undefine outbox;
  outbox.valid := false;

  for k : class_t do
    undefine ring[k];
    ring[k].fill := 0;
  end;

  for e : engine_t do
    undefine walker[e];
    walker[e].busy := false;
  end;
end;

startstate "empty buffer"
begin
  reset_core();
  for l : link_t do
    partner_credits[l] := 0;
    context_class[l]   := 0;
  end;
  resets_left := CORE_RESETS;
end;

-- The partner keeps its credits and its place in a packet.
rule "core reset"
  resets_left > 0
==>
begin
  reset_core();
  resets_left := resets_left - 1;
end;

-- ----------------------------------------------------------------------------
-- Credits and headers
-- ----------------------------------------------------------------------------
ruleset l : link_t do

  rule "credit"
    outstanding[l] < CREDIT_LIMIT
    & free_count() > promised()
    & rings_have_room()
  ==>
  begin
    outstanding[l]     := outstanding[l] + 1;
    partner_credits[l] := partner_credits[l] + 1;
  end;

  rule "header without credit"
    partner_credits[l] > 0
    & !rx[l].busy
    & outstanding[l] <= 0
    & FAULT != FAULT_NO_CREDIT
  ==>
  begin
    partner_credits[l] := partner_credits[l] - 1;
  end;

  rule "header meets empty free list"
    partner_credits[l] > 0
    & !rx[l].busy
    & (outstanding[l] > 0 | FAULT = FAULT_NO_CREDIT)
    & free_count() = 0
  ==>
  begin
    error "header met an empty free list";
  end;

  ruleset c : cell_t do
    rule "header allocates"
      partner_credits[l] > 0
      & !rx[l].busy
      & (outstanding[l] > 0 | FAULT = FAULT_NO_CREDIT)
      & free_cell[c]
    ==>
    begin
      partner_credits[l] := partner_credits[l] - 1;
      free_cell[c]       := false;
      outstanding[l]     := outstanding[l] - 1;
      in_flight          := in_flight + 1;
      rx[l].busy         := true;
      rx[l].cell         := c;
    end;
  end;

-- ----------------------------------------------------------------------------
-- Cell end and append
-- ----------------------------------------------------------------------------
  rule "cell fails CRC"
    rx[l].busy & !request[l].valid
  ==>
  begin
    request[l].valid  := true;
    request[l].cell   := rx[l].cell;
    request[l].crc_ok := false;
    undefine rx[l];
    rx[l].busy := false;
  end;

  ruleset sop : boolean; eop : boolean; gap : boolean do
    rule "cell ends"
      rx[l].busy & !request[l].valid
    ==>
    begin
      request[l].valid  := true;
      request[l].cell   := rx[l].cell;
      request[l].crc_ok := true;
      request[l].sop    := sop;
      request[l].eop    := eop;
      request[l].gap    := gap;
      undefine rx[l];
      rx[l].busy := false;
    end;
  end;

  rule "append"
    request[l].valid & !outbox.valid
  ==>
  begin
    append_cell(l);
  end;

end;

-- ----------------------------------------------------------------------------
-- Timeouts
-- ----------------------------------------------------------------------------
ruleset x : link_t do
  rule "scanner finds idle context"
    FAULT != FAULT_NO_TIMEOUT
    & !scanner.pending
    & context[x].open
    & (ring_free(context_class[x]) > reserved() | FAULT = FAULT_NO_RESERVE)
  ==>
  begin
    scanner.pending := true;
    scanner.context := x;
    scanner.touched := false;
    if FAULT = FAULT_STALE_SCAN then
      scanner.copy := context[x];
    end;
    in_flight := in_flight + 1;
  end;
end;

-- Port requests win over the scanner.
rule "timeout granted"
  scanner.pending
  & !outbox.valid
  & forall l : link_t do !request[l].valid end
==>
var x : link_t;
begin
  x := scanner.context;
  if FAULT = FAULT_STALE_SCAN then
    context[x] := scanner.copy;
    close_context(x, true);
  elsif scanner.touched | !context[x].open then
    in_flight := in_flight - 1;
  else
    close_context(x, true);
  end;
  undefine scanner;
  scanner.pending := false;
end;

-- ----------------------------------------------------------------------------
-- Completion queue
-- ----------------------------------------------------------------------------
rule "completion entry reaches ring"
  outbox.valid
==>
var k : class_t;
begin
  k := context_class[outbox.entry.context];
  if ring[k].fill = RING_ENTRIES then
    error "completion entry met a full ring";
  end;
  ring[k].slot[ring[k].fill] := outbox.entry;
  ring[k].fill := ring[k].fill + 1;
  in_flight := in_flight - 1;
  undefine outbox;
  outbox.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Walker and frees
-- ----------------------------------------------------------------------------
ruleset k : class_t do
  rule "walker takes entry"
    ring[k].fill > 0
    & !walker[ring[k].slot[0].discard ? DISCARD : STREAM].busy
  ==>
  var
    e     : engine_t;
    entry : entry_t;
  begin
    entry := ring[k].slot[0];
    e := entry.discard ? DISCARD : STREAM;
    walker[e].busy      := true;
    walker[e].cell      := entry.head;
    walker[e].pos       := 0;
    walker[e].remaining := entry.count;
    walker[e].appended  := entry.appended;

    for s := 0 to RING_ENTRIES - 2 do
      if s + 1 < ring[k].fill then
        ring[k].slot[s] := ring[k].slot[s + 1];
      end;
    end;
    undefine ring[k].slot[ring[k].fill - 1];
    ring[k].fill := ring[k].fill - 1;
  end;
end;

-- The next pointer is read before the cell is freed, because a freed cell
-- can be allocated and linked again at once.
ruleset e : engine_t do
  rule "walker frees cell"
    walker[e].busy
  ==>
  var
    c    : cell_t;
    next : cell_t;
  begin
    c := walker[e].cell;
    if c != walker[e].appended[walker[e].pos] then
      error "walked cell differs from the appended one";
    end;

    undefine next;
    if walker[e].remaining > 1 then
      next := link_next[c];
    end;
    undefine link_next[c];
    push_cell(c);

    walker[e].remaining := walker[e].remaining - 1;
    if walker[e].remaining = 0 then
      undefine walker[e];
      walker[e].busy := false;
    else
      walker[e].cell := next;
      walker[e].pos  := walker[e].pos + 1;
    end;
  end;
end;

ruleset c : cell_t do
  rule "free list push"
    pushing[c]
  ==>
  begin
    if free_cell[c] then
      error "cell pushed onto a free list that holds it";
    end;
    free_cell[c] := true;
    pushing[c]   := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------
invariant "every cell has exactly one owner"
  one_owner_each();

invariant "chains hold the appended cells in order"
  chains_hold_appended_cells();

invariant "promised count never below zero"
  forall l : link_t do outstanding[l] >= 0 end;

invariant "free cells cover the promised cells"
  free_count() >= promised();

invariant "partner holds every promised credit"
  forall l : link_t do partner_credits[l] >= outstanding[l] end;

invariant "in-flight count matches the cells in flight"
  in_flight = cells_in_flight();

invariant "no ring is claimed beyond its size"
  forall k : class_t do ring_claims(k) <= RING_ENTRIES end;

liveness "buffer can drain"
  free_count() = NUM_CELLS;
