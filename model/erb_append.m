-- ============================================================================
-- erb_append.m : append pipeline and context table, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and fault switch
-- ----------------------------------------------------------------------------
const
  NUM_LINKS          : 2;
  NUM_CONTEXTS       : 2;
  NUM_CELLS          : 3;
  NUM_CLASSES        : 1;
  RING_ENTRIES       : 2;
  SEQ_MOD            : 2;
  MAX_CELLS          : 2;

  FAULT_NONE         : 0;
  FAULT_STALE_GRANT  : 1;
  FAULT_NO_READ_EDGE : 2;
  FAULT_NO_LOAD_EDGE : 3;
  FAULT_STALE_SCAN   : 4;
  FAULT_SCAN_RACE    : 5;

  -- A nonzero value breaks one rule on purpose, so that a run shows the
  -- checks below catching it.
  FAULT              : FAULT_NONE;

  -- Reader numbers: one slot for each port, then the scanner
  SCANNER            : NUM_LINKS;
  NO_GRANT           : NUM_LINKS + 1;

  -- Port actions in one cycle
  ACT_IDLE           : 0;
  ACT_HEADER         : 1;
  ACT_BAD_CRC        : ACT_HEADER + NUM_CONTEXTS;
  ACT_END            : ACT_BAD_CRC + 1;
  ACT_LAST           : ACT_END + 3;

  -- Steps that give undefined read data a value
  GARBAGE_NONE       : 0;
  GARBAGE_OPEN       : 1;
  GARBAGE_HEAD       : 2;
  GARBAGE_TAIL       : 3;
  GARBAGE_COUNT      : 4;
  GARBAGE_SEQ        : 5;

  -- Scanner actions in one cycle
  SCAN_IDLE          : 0;
  SCAN_READ          : 1;
  SCAN_EXPIRE        : SCAN_READ + NUM_CONTEXTS;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  link_t    : 0..NUM_LINKS-1;
  reader_t  : 0..NUM_LINKS;
  grant_t   : 0..NO_GRANT;
  context_t : 0..NUM_CONTEXTS-1;
  cell_t    : scalarset(NUM_CELLS);
  class_t   : 0..NUM_CLASSES-1;
  count_t   : 1..NUM_CELLS;
  pos_t     : 0..NUM_CELLS-1;
  seq_t     : 0..SEQ_MOD-1;
  fill_t    : 0..RING_ENTRIES;
  action_t  : ACT_IDLE..ACT_LAST;
  scan_t    : SCAN_IDLE..SCAN_EXPIRE;
  reserve_t : 0..2*NUM_LINKS+5;
  chain_t   : array[pos_t] of cell_t;
  tally_t   : array[cell_t] of 0..2;

  phase_t : enum { IDLE, ASKING, LATCHED, HELD };

  record_t : record
    open    : boolean;
    head    : cell_t;
    tail    : cell_t;
    count   : count_t;
    exp_seq : seq_t;
    failed  : boolean;
  end;

  write_t : record
    valid : boolean;
    index : context_t;
    value : record_t;
  end;

  copy_t : record
    phase   : phase_t;
    index   : context_t;
    value   : record_t;
    garbage : boolean;
  end;

  port_t : record
    busy : boolean;
    cell : cell_t;
  end;

  request_t : record
    valid  : boolean;
    index  : context_t;
    cell   : cell_t;
    seq    : seq_t;
    crc_ok : boolean;
    sop    : boolean;
    eop    : boolean;
    value  : record_t;
    waited : 0..NUM_LINKS;
  end;

  scanner_t : record
    waiting : boolean;
    touched : boolean;
  end;

  link_write_t : record
    valid : boolean;
    cell  : cell_t;
    next  : cell_t;
  end;

  drop_t : record
    valid : boolean;
    cell  : cell_t;
  end;

  entry_t : record
    valid    : boolean;
    index    : context_t;
    head     : cell_t;
    count    : count_t;
    discard  : boolean;
    appended : chain_t;
  end;

  ring_t : record
    fill : fill_t;
    slot : array[0..RING_ENTRIES-1] of entry_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  context_ram : array[context_t] of record_t;
  write_reg   : write_t;
  copy        : array[reader_t] of copy_t;
  port        : array[link_t] of port_t;
  request     : array[link_t] of request_t;
  scanner     : scanner_t;
  round_robin : link_t;

  link_stage2 : link_write_t;
  link_stage3 : link_write_t;
  link_memory : array[cell_t] of cell_t;
  drop_stage2 : drop_t;
  drop_stage3 : drop_t;
  entry_stage2 : entry_t;
  entry_stage3 : entry_t;
  ring        : array[class_t] of ring_t;
  done_stage2 : boolean;
  done_stage3 : boolean;
  reserved    : reserve_t;

  free_cell   : array[cell_t] of boolean;
  cell_seq    : array[cell_t] of seq_t;
  sender_seq  : array[context_t] of seq_t;
  appended    : array[context_t] of chain_t;
  resolving   : GARBAGE_NONE..GARBAGE_SEQ;

-- ----------------------------------------------------------------------------
-- Common functions
-- ----------------------------------------------------------------------------
function class_of(x : context_t) : class_t;
begin
  return x % NUM_CLASSES;
end;

function free_count() : 0..NUM_CELLS;
var n : 0..NUM_CELLS;
begin
  n := 0;
  for c : cell_t do
    if free_cell[c] then n := n + 1; end;
  end;
  return n;
end;

function ring_free(k : class_t) : fill_t;
var n : 0..RING_ENTRIES+1;
begin
  n := ring[k].fill;
  if entry_stage3.valid then
    if class_of(entry_stage3.index) = k then n := n + 1; end;
  end;
  return RING_ENTRIES - n;
end;

function min_ring_free() : fill_t;
var n : fill_t;
begin
  n := RING_ENTRIES;
  for k : class_t do
    if ring_free(k) < n then n := ring_free(k); end;
  end;
  return n;
end;

function is_header(a : action_t) : boolean;
begin
  return a >= ACT_HEADER & a < ACT_BAD_CRC;
end;

function is_end(a : action_t) : boolean;
begin
  return a >= ACT_BAD_CRC;
end;

function closed_record() : record_t;
var r : record_t;
begin
  undefine r;
  r.open := false;
  return r;
end;

-- Newest value of a context: the write register ahead of the SRAM
function context_now(x : context_t) : record_t;
begin
  if write_reg.valid & write_reg.index = x then
    return write_reg.value;
  end;
  return context_ram[x];
end;

-- Newest next pointer: link writes in flight ahead of the link memory
function next_now(t : cell_t) : cell_t;
begin
  if link_stage2.valid & link_stage2.cell = t then
    return link_stage2.next;
  end;
  if link_stage3.valid & link_stage3.cell = t then
    return link_stage3.next;
  end;
  return link_memory[t];
end;

function next_is_set(t : cell_t) : boolean;
begin
  return (link_stage2.valid & link_stage2.cell = t)
       | (link_stage3.valid & link_stage3.cell = t)
       | !isundefined(link_memory[t]);
end;

-- The value that a grant computes from: the copy, overtaken by the write
-- register of the same cycle when both hold the same context.
function grant_view(value : record_t; x : context_t; w : write_t) : record_t;
begin
  if FAULT != FAULT_STALE_GRANT & w.valid & w.index = x then
    return w.value;
  end;
  return value;
end;

function pick_free_cell() : cell_t;
var pick : cell_t;
begin
  undefine pick;
  for c : cell_t do
    if free_cell[c] & isundefined(pick) then
      pick := c;
    end;
  end;
  return pick;
end;

-- ----------------------------------------------------------------------------
-- Legal inputs in one cycle
-- ----------------------------------------------------------------------------
function port_may(l : link_t; a : action_t) : boolean;
begin
  if a = ACT_IDLE then
    return true;
  elsif is_header(a) then
    return !port[l].busy & copy[l].phase = IDLE;
  else
    return port[l].busy & copy[l].phase = HELD & !request[l].valid;
  end;
end;

-- Credits are taken at the header. Two headers of one cycle see each
-- other, because at most one credit is given a cycle, and a credit counts
-- a timeout reserved in the same cycle.
function headers_fit(a0 : action_t; a1 : action_t; s : scan_t) : boolean;
var
  h : 0..NUM_LINKS;
  r : 0..2*NUM_LINKS+6;
begin
  h := 0;
  if is_header(a0) then h := h + 1; end;
  if is_header(a1) then h := h + 1; end;
  if h = 0 then return true; end;
  r := reserved + h - 1;
  if s = SCAN_EXPIRE & FAULT != FAULT_SCAN_RACE then
    r := r + 1;
  end;
  return free_count() >= h & min_ring_free() > r;
end;

function scanner_may(s : scan_t) : boolean;
begin
  if s = SCAN_IDLE then
    return true;
  elsif s = SCAN_EXPIRE then
    return copy[SCANNER].phase = HELD
         & !scanner.waiting
         & copy[SCANNER].value.open
         & ring_free(class_of(copy[SCANNER].index)) > reserved;
  else
    return copy[SCANNER].phase = IDLE & !scanner.waiting;
  end;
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
    if i < count then c := next_now(c); end;
  end;
end;

function one_owner_each() : boolean;
var
  seen : tally_t;
  r    : record_t;
begin
  for c : cell_t do
    seen[c] := 0;
    if free_cell[c] then tally(seen, c); end;
  end;

  for l : link_t do
    if port[l].busy then tally(seen, port[l].cell); end;
    if request[l].valid then tally(seen, request[l].cell); end;
  end;

  if drop_stage2.valid then tally(seen, drop_stage2.cell); end;
  if drop_stage3.valid then tally(seen, drop_stage3.cell); end;

  for x : context_t do
    r := context_now(x);
    if r.open then tally_chain(seen, r.head, r.count); end;
  end;

  if entry_stage2.valid then
    tally_chain(seen, entry_stage2.head, entry_stage2.count);
  end;
  if entry_stage3.valid then
    tally_chain(seen, entry_stage3.head, entry_stage3.count);
  end;
  for k : class_t do
    for s := 0 to RING_ENTRIES - 1 do
      if s < ring[k].fill then
        tally_chain(seen, ring[k].slot[s].head, ring[k].slot[s].count);
      end;
    end;
  end;

  return forall c : cell_t do seen[c] = 1 end;
end;

function chain_matches(head : cell_t; count : count_t; cells : chain_t) : boolean;
var c : cell_t;
begin
  c := head;
  for i := 0 to count - 1 do
    if c != cells[i] then return false; end;
    if i < count - 1 then c := next_now(c); end;
  end;
  return true;
end;

function chains_hold_appended_cells() : boolean;
var r : record_t;
begin
  for x : context_t do
    r := context_now(x);
    if r.open then
      if !chain_matches(r.head, r.count, appended[x])
         | appended[x][r.count - 1] != r.tail then
        return false;
      end;
    end;
  end;
  if entry_stage2.valid then
    if !chain_matches(entry_stage2.head, entry_stage2.count, entry_stage2.appended) then
      return false;
    end;
  end;
  if entry_stage3.valid then
    if !chain_matches(entry_stage3.head, entry_stage3.count, entry_stage3.appended) then
      return false;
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

function in_flight() : reserve_t;
var n : reserve_t;
begin
  n := 0;
  for l : link_t do
    if port[l].busy then n := n + 1; end;
    if request[l].valid then n := n + 1; end;
  end;
  if scanner.waiting then n := n + 1; end;
  if done_stage2 then n := n + 1; end;
  if done_stage3 then n := n + 1; end;
  return n;
end;

-- Entries that ring k may still have to take
function ring_claims(k : class_t) : 0..RING_ENTRIES+2*NUM_LINKS+3;
var n : 0..RING_ENTRIES+2*NUM_LINKS+3;
begin
  n := RING_ENTRIES - ring_free(k);
  for l : link_t do
    if port[l].busy then n := n + 1; end;
    if request[l].valid then n := n + 1; end;
  end;
  if scanner.waiting then
    if class_of(copy[SCANNER].index) = k then n := n + 1; end;
  end;
  if entry_stage2.valid then
    if class_of(entry_stage2.index) = k then n := n + 1; end;
  end;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Grant
-- ----------------------------------------------------------------------------
procedure send_entry(x : context_t; r : record_t; discard : boolean);
begin
  entry_stage2.valid    := true;
  entry_stage2.index    := x;
  entry_stage2.head     := r.head;
  entry_stage2.count    := r.count;
  entry_stage2.discard  := discard;
  entry_stage2.appended := appended[x];
  undefine appended[x];
end;

procedure write_context(var next : write_t; x : context_t; r : record_t);
begin
  next.valid := true;
  next.index := x;
  next.value := r;
end;

procedure grant_port(l : link_t; w : write_t; var next : write_t);
var
  q : request_t;
  k : record_t;
  n : record_t;
  x : context_t;
  c : cell_t;
begin
  q := request[l];
  x := q.index;
  c := q.cell;
  k := grant_view(q.value, x, w);

  if !q.crc_ok | (!k.open & !q.sop) then
    drop_stage2.valid := true;
    drop_stage2.cell  := c;
    return;
  end;

  if !k.open then
    undefine n;
    n.open    := true;
    n.head    := c;
    n.tail    := c;
    n.count   := 1;
    n.exp_seq := (q.seq + 1) % SEQ_MOD;
    n.failed  := false;
    undefine appended[x];
    appended[x][0] := c;
  else
    if next_is_set(k.tail) then
      error "tail linked twice";
    end;
    link_stage2.valid := true;
    link_stage2.cell  := k.tail;
    link_stage2.next  := c;
    n := k;
    n.tail    := c;
    n.count   := k.count + 1;
    n.failed  := k.failed | q.sop | q.seq != k.exp_seq | n.count > MAX_CELLS;
    n.exp_seq := (q.seq + 1) % SEQ_MOD;
    appended[x][n.count - 1] := c;
  end;

  if q.eop then
    send_entry(x, n, n.failed);
    write_context(next, x, closed_record());
  else
    write_context(next, x, n);
  end;
end;

-- A timeout is dropped when its context was written after the scanner read
-- it, because the context is then no longer idle.
procedure grant_scanner(w : write_t; var next : write_t);
var
  x       : context_t;
  k       : record_t;
  touched : boolean;
begin
  x := copy[SCANNER].index;
  if FAULT = FAULT_STALE_SCAN then
    k := copy[SCANNER].value;
    touched := false;
  else
    k := grant_view(copy[SCANNER].value, x, w);
    touched := scanner.touched | (w.valid & w.index = x);
  end;

  if k.open & !touched then
    send_entry(x, k, true);
    write_context(next, x, closed_record());
  end;
end;

-- ----------------------------------------------------------------------------
-- Copies and the broadcast
-- ----------------------------------------------------------------------------
function broadcast_hits(i : reader_t; w : write_t) : boolean;
begin
  if copy[i].phase = IDLE | (i = SCANNER & FAULT = FAULT_STALE_SCAN) then
    return false;
  end;
  return w.valid & w.index = copy[i].index;
end;

-- A copy whose SRAM read is latched at the same edge as a write of its
-- context gets no defined data, so the broadcast must overtake it there too.
procedure update_copy(i : reader_t; w : write_t; served : boolean);
var hit : boolean;
begin
  hit := broadcast_hits(i, w);

  switch copy[i].phase
  case IDLE:

  case ASKING:
    if served then
      copy[i].phase := LATCHED;
      copy[i].value := context_ram[copy[i].index];
      if hit then
        if FAULT = FAULT_NO_READ_EDGE then
          copy[i].garbage := true;
        else
          copy[i].value := w.value;
        end;
      end;
    end;

  case LATCHED:
    copy[i].phase := HELD;
    if hit then
      copy[i].value   := w.value;
      copy[i].garbage := false;
    end;
    if copy[i].garbage then
      resolving := GARBAGE_OPEN;
    end;

  case HELD:
    if hit then
      copy[i].value := w.value;
    end;
  end;
end;

procedure release_copy(i : reader_t);
begin
  undefine copy[i];
  copy[i].phase   := IDLE;
  copy[i].garbage := false;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate "after reset"
begin
  for x : context_t do
    context_ram[x] := closed_record();
    sender_seq[x]  := 0;
    undefine appended[x];
  end;
  undefine write_reg;
  write_reg.valid := false;

  for i : reader_t do
    release_copy(i);
  end;
  for l : link_t do
    undefine port[l];
    port[l].busy := false;
    undefine request[l];
    request[l].valid := false;
  end;
  undefine scanner;
  scanner.waiting := false;
  round_robin := 0;

  undefine link_stage2;
  link_stage2.valid := false;
  undefine link_stage3;
  link_stage3.valid := false;
  undefine link_memory;
  undefine drop_stage2;
  drop_stage2.valid := false;
  undefine drop_stage3;
  drop_stage3.valid := false;
  undefine entry_stage2;
  entry_stage2.valid := false;
  undefine entry_stage3;
  entry_stage3.valid := false;
  for k : class_t do
    undefine ring[k];
    ring[k].fill := 0;
  end;
  done_stage2 := false;
  done_stage3 := false;
  reserved    := 0;

  for c : cell_t do
    free_cell[c] := true;
  end;
  undefine cell_seq;
  resolving := GARBAGE_NONE;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------
ruleset a0 : action_t; a1 : action_t; s : scan_t do
  rule "clock"
    resolving = GARBAGE_NONE
    & port_may(0, a0)
    & port_may(1, a1)
    & scanner_may(s)
    & headers_fit(a0, a1, s)
  ==>
  var
    action    : array[link_t] of action_t;
    w         : write_t;
    next      : write_t;
    grant     : grant_t;
    served    : grant_t;
    held      : array[link_t] of copy_t;
    scanning  : boolean;
    scan_held : boolean;
    c         : cell_t;
    x         : context_t;
    k         : class_t;
  begin
    action[0] := a0;
    action[1] := a1;
    w := write_reg;
    for l : link_t do
      held[l] := copy[l];
    end;
    scanning := scanner.waiting;
    scan_held := copy[SCANNER].phase = HELD;

    -- Arbiter: ports by round robin, the scanner only when no port waits
    grant := NO_GRANT;
    for i := 0 to NUM_LINKS - 1 do
      if grant = NO_GRANT & request[(round_robin + i) % NUM_LINKS].valid then
        grant := (round_robin + i) % NUM_LINKS;
      end;
    end;
    if grant = NO_GRANT & scanning then
      grant := SCANNER;
    end;

    -- Read port: prefetches first, lowest link first, then the scanner
    served := NO_GRANT;
    for i := 0 to NUM_LINKS do
      if served = NO_GRANT & copy[i].phase = ASKING then
        served := i;
      end;
    end;

    -- Stages past the grant
    if done_stage3 then
      reserved := reserved - 1;
    end;
    done_stage3 := done_stage2;
    done_stage2 := grant != NO_GRANT;

    if link_stage3.valid then
      if !isundefined(link_memory[link_stage3.cell]) then
        error "link memory entry written twice";
      end;
      link_memory[link_stage3.cell] := link_stage3.next;
    end;
    link_stage3 := link_stage2;
    undefine link_stage2;
    link_stage2.valid := false;

    if drop_stage3.valid then
      if free_cell[drop_stage3.cell] then
        error "dropped cell already free";
      end;
      free_cell[drop_stage3.cell] := true;
      undefine cell_seq[drop_stage3.cell];
    end;
    drop_stage3 := drop_stage2;
    undefine drop_stage2;
    drop_stage2.valid := false;

    if entry_stage3.valid then
      k := class_of(entry_stage3.index);
      ring[k].slot[ring[k].fill] := entry_stage3;
      ring[k].fill := ring[k].fill + 1;
    end;
    entry_stage3 := entry_stage2;
    if entry_stage3.valid then
      if ring[class_of(entry_stage3.index)].fill = RING_ENTRIES then
        error "completion entry met a full ring";
      end;
    end;
    undefine entry_stage2;
    entry_stage2.valid := false;

    -- Grant, computed from the registers before this edge
    undefine next;
    next.valid := false;
    if grant = SCANNER then
      grant_scanner(w, next);
    elsif grant != NO_GRANT then
      grant_port(grant, w, next);
      round_robin := (grant + 1) % NUM_LINKS;
    end;

    -- Copies, before the SRAM takes the write of this edge
    for i : reader_t do
      update_copy(i, w, served = i);
    end;
    if w.valid then
      context_ram[w.index] := w.value;
    end;
    write_reg := next;

    -- Registered append requests
    for l : link_t do
      if request[l].valid then
        if grant = l then
          undefine request[l];
          request[l].valid := false;
        else
          if request[l].waited = NUM_LINKS - 1 then
            error "append request waited too long";
          end;
          request[l].waited := request[l].waited + 1;
          if w.valid & w.index = request[l].index then
            request[l].value := w.value;
          end;
        end;
      end;

      if is_end(action[l]) then
        request[l].valid  := true;
        request[l].index  := held[l].index;
        request[l].cell   := port[l].cell;
        request[l].seq    := cell_seq[port[l].cell];
        request[l].crc_ok := action[l] != ACT_BAD_CRC;
        undefine request[l].sop;
        undefine request[l].eop;
        if action[l] != ACT_BAD_CRC then
          request[l].sop  := (action[l] - ACT_END) >= 2;
          request[l].eop  := (action[l] - ACT_END) % 2 = 1;
        end;
        request[l].value  := held[l].value;
        request[l].waited := 0;
        if FAULT != FAULT_NO_LOAD_EDGE & w.valid & w.index = held[l].index then
          request[l].value := w.value;
        end;
        undefine port[l];
        port[l].busy := false;
        release_copy(l);
      end;
    end;

    -- Scanner
    if grant = SCANNER then
      undefine scanner;
      scanner.waiting := false;
      release_copy(SCANNER);
    elsif scanning then
      if broadcast_hits(SCANNER, w) then
        scanner.touched := true;
      end;
    elsif s = SCAN_EXPIRE then
      scanner.waiting := true;
      scanner.touched := false;
      reserved := reserved + 1;
    elsif s >= SCAN_READ then
      copy[SCANNER].phase := ASKING;
      copy[SCANNER].index := s - SCAN_READ;
    elsif scan_held then
      release_copy(SCANNER);
    end;

    -- Headers: a cell is allocated and the context read is asked for
    for l : link_t do
      if is_header(action[l]) then
        x := action[l] - ACT_HEADER;
        c := pick_free_cell();
        free_cell[c]  := false;
        cell_seq[c]   := sender_seq[x];
        sender_seq[x] := (sender_seq[x] + 1) % SEQ_MOD;
        port[l].busy  := true;
        port[l].cell  := c;
        copy[l].phase := ASKING;
        copy[l].index := x;
        reserved := reserved + 1;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Walker
-- ----------------------------------------------------------------------------
-- The walker takes an entry after the queue SRAM has latched it and frees
-- the whole chain at once. A delivered packet must hold its cells in the
-- order that the fabric sent them.
ruleset k : class_t do
  rule "walker takes entry"
    resolving = GARBAGE_NONE & ring[k].fill > 0
  ==>
  var
    e    : entry_t;
    c    : cell_t;
    next : cell_t;
  begin
    e := ring[k].slot[0];
    c := e.head;
    for i := 0 to e.count - 1 do
      if c != e.appended[i] then
        error "walked cell differs from the appended one";
      end;
      if !e.discard & i > 0 then
        if cell_seq[c] != (cell_seq[e.appended[i - 1]] + 1) % SEQ_MOD then
          error "delivered cells out of order";
        end;
      end;
      undefine next;
      if i < e.count - 1 then
        next := link_memory[c];
      end;
      if free_cell[c] then
        error "walked cell already free";
      end;
      free_cell[c] := true;
      undefine link_memory[c];
      if i < e.count - 1 then
        c := next;
      end;
    end;
    for i := 0 to e.count - 1 do
      undefine cell_seq[e.appended[i]];
    end;

    for s := 0 to RING_ENTRIES - 2 do
      if s + 1 < ring[k].fill then
        ring[k].slot[s] := ring[k].slot[s + 1];
      end;
    end;
    undefine ring[k].slot[ring[k].fill - 1];
    ring[k].fill := ring[k].fill - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Undefined read data
-- ----------------------------------------------------------------------------
-- A copy left with undefined data takes any value, one field at a time,
-- before the next clock edge.
function garbage_reader() : reader_t;
var pick : reader_t;
begin
  undefine pick;
  for i : reader_t do
    if isundefined(pick) & copy[i].garbage then pick := i; end;
  end;
  return pick;
end;

ruleset open : boolean do
  rule "undefined data: valid bit"
    resolving = GARBAGE_OPEN
  ==>
  var i : reader_t;
  begin
    i := garbage_reader();
    copy[i].value := closed_record();
    if open then
      copy[i].value.open := true;
      resolving := GARBAGE_HEAD;
    else
      copy[i].garbage := false;
      resolving := GARBAGE_NONE;
    end;
  end;
end;

ruleset c : cell_t do
  rule "undefined data: head"
    resolving = GARBAGE_HEAD
  ==>
  begin
    copy[garbage_reader()].value.head := c;
    resolving := GARBAGE_TAIL;
  end;

  rule "undefined data: tail"
    resolving = GARBAGE_TAIL
  ==>
  begin
    copy[garbage_reader()].value.tail := c;
    resolving := GARBAGE_COUNT;
  end;
end;

ruleset n : count_t do
  rule "undefined data: count"
    resolving = GARBAGE_COUNT
  ==>
  begin
    copy[garbage_reader()].value.count := n;
    resolving := GARBAGE_SEQ;
  end;
end;

ruleset e : seq_t; failed : boolean do
  rule "undefined data: sequence and error"
    resolving = GARBAGE_SEQ
  ==>
  var i : reader_t;
  begin
    i := garbage_reader();
    copy[i].value.exp_seq := e;
    copy[i].value.failed  := failed;
    copy[i].garbage       := false;
    resolving := GARBAGE_NONE;
  end;
end;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------
invariant "every cell has exactly one owner"
  resolving != GARBAGE_NONE | one_owner_each();

invariant "chains hold the appended cells in order"
  resolving != GARBAGE_NONE | chains_hold_appended_cells();

invariant "reserved count matches the cells and timeouts in flight"
  reserved = in_flight();

invariant "no ring is claimed beyond its size"
  forall k : class_t do ring_claims(k) <= RING_ENTRIES end;

liveness "buffer can drain"
  free_count() = NUM_CELLS;
