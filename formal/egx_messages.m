-- -----------------------------------------------------------------------------
-- egx_messages.m: grant, data and return messages on one pair
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes and link partner rules
-- =============================================================================

const
  CHUNKS           : 2;
  PEERS            : 2;
  DEVICES          : 2;
  XFERS            : 2;
  ENTRIES          : 1;
  ROOM             : 1;
  MAX_ROWS         : 1;
  REORDER_SLOTS    : 2;
  RX_DEPTH         : 2;
  TX_DEPTH         : 2;
  PEER_DEPTH       : 3;
  PAIR_ORDER_RULE  : true;
  GRANT_ORDER      : 2;
  PAIR_CHECK       : true;
  GRANT_LEAD_RULE  : true;
  OPEN_GRANT_RULE  : true;

  SLOTS   : CHUNKS * PEERS * MAX_ROWS;
  RUNS    : XFERS * CHUNKS * DEVICES;
  HELD    : ROOM * MAX_ROWS;

-- =============================================================================
-- Types
-- =============================================================================

type
  chunk_t    : 0..CHUNKS-1;
  peer_t     : 0..PEERS-1;
  device_t   : 0..DEVICES-1;
  xfer_t     : 0..XFERS;
  plane_t    : 0..1;
  slot_t     : 0..SLOTS-1;
  rows_t     : 0..MAX_ROWS;
  run_t      : 0..RUNS-1;
  run_ptr_t  : 0..RUNS;
  count_t    : 0..2*PEERS*MAX_ROWS;

  kind_t : enum { MSG_GRANT, MSG_RETURN };

  message_t : record
    kind  : kind_t;
    xfer  : xfer_t;
    chunk : chunk_t;
    peer  : peer_t;
    slot  : slot_t;
  end;

  half_t : record
    xfer  : xfer_t;
    chunk : chunk_t;
    peer  : peer_t;
    slot  : slot_t;
  end;

  run_state_t : enum { OPEN, GRANTED, DELIVERED, FINISHED };

  held_t : record
    segment : half_t;
    present : array [plane_t] of boolean;
  end;

  peer_state_t : record
    room      : 0..ROOM;
    next_run  : run_ptr_t;
    run       : array [run_t] of run_state_t;
    left      : array [run_t] of rows_t;
    got       : array [run_t] of 0..2*MAX_ROWS;
    held      : array [0..HELD-1] of held_t;
    held_used : 0..HELD;
    out       : array [0..PEER_DEPTH-1] of message_t;
    out_used  : 0..PEER_DEPTH;
    taken     : array [plane_t] of 0..PEER_DEPTH;
  end;

  entry_t : record
    waiting     : array [peer_t] of boolean;
    outstanding : count_t;
  end;

  grant_record_t : record
    granted : boolean;
    xfer    : xfer_t;
  end;

  packer_t : record
    active : boolean;
    chunk  : chunk_t;
    peer   : peer_t;
    row    : rows_t;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  rows        : array [xfer_t] of array [chunk_t] of array [peer_t] of rows_t;

  xfer_id     : xfer_t;
  started     : xfer_t;
  busy        : boolean;
  alloc_next  : 0..CHUNKS;
  launch_next : 0..CHUNKS;
  free_next   : 0..CHUNKS;
  entry       : array [chunk_t] of entry_t;
  credit      : array [chunk_t] of array [peer_t] of grant_record_t;
  packer      : packer_t;
  sent        : array [slot_t] of boolean;
  written     : array [slot_t] of boolean;

  tx          : array [plane_t] of array [0..TX_DEPTH-1] of half_t;
  tx_used     : array [plane_t] of 0..TX_DEPTH;
  rx          : array [plane_t] of array [0..RX_DEPTH-1] of message_t;
  rx_used     : array [plane_t] of 0..RX_DEPTH;
  reorder     : array [plane_t] of array [0..REORDER_SLOTS-1] of message_t;
  reorder_used: array [plane_t] of 0..REORDER_SLOTS;

  peer        : array [peer_t] of peer_state_t;

  other_xfer  : 1..XFERS+1;
  other_next  : chunk_t;

-- =============================================================================
-- Helpers
-- =============================================================================

function run_index(x : xfer_t; c : chunk_t; d : device_t) : run_t;
begin
  return ((x - 1) * CHUNKS + c) * DEVICES + d;
end;

function run_xfer(r : run_t) : xfer_t;
begin
  return r / (CHUNKS * DEVICES) + 1;
end;

function run_chunk(r : run_t) : chunk_t;
begin
  return (r / DEVICES) % CHUNKS;
end;

function run_device(r : run_t) : device_t;
begin
  return r % DEVICES;
end;

function run_rows(r : run_t; p : peer_t) : rows_t;
begin
  if run_device(r) = 0 then
    return rows[run_xfer(r)][run_chunk(r)][p];
  else
    return 1;
  end;
end;

-- Slots are numbered chunk-major, then peer, as the exclusive prefix sum.
function slot_base(x : xfer_t; c : chunk_t; p : peer_t) : 0..SLOTS;
var
  sum : 0..SLOTS;
begin
  sum := 0;
  for cc : chunk_t do
    for pp : peer_t do
      if cc < c | (cc = c & pp < p) then
        sum := sum + rows[x][cc][pp];
      end;
    end;
  end;
  return sum;
end;

function chunk_total(x : xfer_t; c : chunk_t) : 0..PEERS*MAX_ROWS;
var
  sum : 0..PEERS*MAX_ROWS;
begin
  sum := 0;
  for p : peer_t do
    sum := sum + rows[x][c][p];
  end;
  return sum;
end;

function transfer_slots(x : xfer_t) : 0..SLOTS;
var
  sum : 0..SLOTS;
begin
  sum := 0;
  for c : chunk_t do
    sum := sum + chunk_total(x, c);
  end;
  return sum;
end;

function has_entry(c : chunk_t) : boolean;
begin
  return busy & free_next <= c & c < alloc_next;
end;

function same_header(a : message_t; b : message_t) : boolean;
begin
  return a.xfer = b.xfer & a.chunk = b.chunk & a.peer = b.peer & a.slot = b.slot;
end;

function earlier_runs_granted(p : peer_t; r : run_t) : boolean;
begin
  return forall e : run_t do
    (e < r & run_device(e) = run_device(r) & run_rows(e, p) > 0) -> peer[p].run[e] != OPEN
  endforall;
end;

-- Run (x-1, c) of this device has no rows for the peer, or all of its data
-- has reached the peer.
function previous_run_received(p : peer_t; r : run_t) : boolean;
var
  e : run_t;
begin
  e := r - CHUNKS * DEVICES;
  return run_rows(e, p) = 0 | peer[p].got[e] = 2 * run_rows(e, p);
end;

procedure skip_empty_runs(p : peer_t);
begin
  while peer[p].next_run < RUNS & run_rows(peer[p].next_run, p) = 0 do
    peer[p].next_run := peer[p].next_run + 1;
  end;
end;

-- Queue removal keeps idle places undefined to hold the state count down.
procedure pop_rx(pl : plane_t);
begin
  for i := 0 to RX_DEPTH - 1 do
    if i + 1 < RX_DEPTH then
      rx[pl][i] := rx[pl][i + 1];
    end;
  end;
  undefine rx[pl][RX_DEPTH - 1];
  rx_used[pl] := rx_used[pl] - 1;
end;

procedure pop_tx(pl : plane_t);
begin
  for i := 0 to TX_DEPTH - 1 do
    if i + 1 < TX_DEPTH then
      tx[pl][i] := tx[pl][i + 1];
    end;
  end;
  undefine tx[pl][TX_DEPTH - 1];
  tx_used[pl] := tx_used[pl] - 1;
end;

procedure pop_reorder(pl : plane_t);
begin
  for i := 0 to REORDER_SLOTS - 1 do
    if i + 1 < REORDER_SLOTS then
      reorder[pl][i] := reorder[pl][i + 1];
    end;
  end;
  undefine reorder[pl][REORDER_SLOTS - 1];
  reorder_used[pl] := reorder_used[pl] - 1;
end;

procedure compact_out(p : peer_t);
begin
  if peer[p].taken[0] > 0 & peer[p].taken[1] > 0 then
    for i := 0 to PEER_DEPTH - 1 do
      if i + 1 < PEER_DEPTH then
        peer[p].out[i] := peer[p].out[i + 1];
      end;
    end;
    undefine peer[p].out[PEER_DEPTH - 1];
    peer[p].out_used := peer[p].out_used - 1;
    peer[p].taken[0] := peer[p].taken[0] - 1;
    peer[p].taken[1] := peer[p].taken[1] - 1;
  end;
end;

procedure push_out(p : peer_t; m : message_t);
begin
  assert peer[p].out_used < PEER_DEPTH "peer output queue overflow";
  peer[p].out[peer[p].out_used] := m;
  peer[p].out_used := peer[p].out_used + 1;
end;

procedure push_rx(pl : plane_t; m : message_t);
begin
  rx[pl][rx_used[pl]] := m;
  rx_used[pl] := rx_used[pl] + 1;
end;

procedure store_record(c : chunk_t; p : peer_t; x : xfer_t);
begin
  if credit[c][p].granted then
    if credit[c][p].xfer != x then
      error "credit collision: record holds a grant of another transfer";
    end;
  else
    credit[c][p].granted := true;
    credit[c][p].xfer := x;
  end;
end;

-- Grant decode of the credit unit and broadcast to the tracker.
procedure take_grant(m : message_t);
begin
  if m.xfer = xfer_id then
    if has_entry(m.chunk) then
      entry[m.chunk].waiting[m.peer] := false;
    elsif (!busy & started != xfer_id) | (busy & m.chunk >= alloc_next) then
      store_record(m.chunk, m.peer, m.xfer);
    end;
  elsif m.xfer = xfer_id + 1 then
    store_record(m.chunk, m.peer, m.xfer);
  elsif m.xfer + 1 != xfer_id then
    error "grant of another transfer dropped";
  end;
end;

procedure stop_packer();
begin
  packer.active := false;
  undefine packer.chunk;
  undefine packer.peer;
  undefine packer.row;
end;

procedure seek_packer(first : peer_t);
var
  found : boolean;
begin
  found := false;
  for p : peer_t do
    if !found & p >= first & rows[xfer_id][packer.chunk][p] > 0 then
      packer.peer := p;
      packer.row := 0;
      found := true;
    end;
  end;
  if !found then
    stop_packer();
  end;
end;

procedure advance_packer();
begin
  if packer.row + 1 < rows[xfer_id][packer.chunk][packer.peer] then
    packer.row := packer.row + 1;
  elsif packer.peer < PEERS - 1 then
    seek_packer(packer.peer + 1);
  else
    stop_packer();
  end;
end;

function runs_held(p : peer_t) : 0..RUNS;
var
  sum : 0..RUNS;
begin
  sum := 0;
  for r : run_t do
    if peer[p].run[r] = GRANTED | peer[p].run[r] = DELIVERED then
      sum := sum + 1;
    end;
  end;
  return sum;
end;

-- =============================================================================
-- Start
-- =============================================================================

ruleset r0 : rows_t; r1 : rows_t; r2 : rows_t; r3 : rows_t;
        r4 : rows_t; r5 : rows_t; r6 : rows_t; r7 : rows_t do
startstate "counts"
  undefine rows;
  rows[1][0][0] := r0;
  rows[1][0][1] := r1;
  rows[1][1][0] := r2;
  rows[1][1][1] := r3;
  rows[2][0][0] := r4;
  rows[2][0][1] := r5;
  rows[2][1][0] := r6;
  rows[2][1][1] := r7;
  for c : chunk_t do
    for p : peer_t do
      rows[0][c][p] := 0;
    end;
  end;

  xfer_id := 0;
  started := 0;
  busy := false;
  alloc_next := 0;
  launch_next := 0;
  free_next := 0;
  undefine entry;
  for c : chunk_t do
    for p : peer_t do
      credit[c][p].granted := false;
      undefine credit[c][p].xfer;
    end;
  end;
  stop_packer();
  for s : slot_t do
    sent[s] := false;
    written[s] := false;
  end;

  undefine tx;
  undefine rx;
  undefine reorder;
  for pl : plane_t do
    tx_used[pl] := 0;
    rx_used[pl] := 0;
    reorder_used[pl] := 0;
  end;

  for p : peer_t do
    peer[p].room := ROOM;
    peer[p].next_run := 0;
    for r : run_t do
      peer[p].run[r] := OPEN;
      peer[p].left[r] := 0;
      peer[p].got[r] := 0;
    end;
    undefine peer[p].held;
    peer[p].held_used := 0;
    undefine peer[p].out;
    peer[p].out_used := 0;
    peer[p].taken[0] := 0;
    peer[p].taken[1] := 0;
    skip_empty_runs(p);
  end;

  other_xfer := 1;
  other_next := 0;
end;
endruleset;

-- =============================================================================
-- Software
-- =============================================================================

rule "write XFER"
  !busy & xfer_id = started & started < XFERS
==>
begin
  xfer_id := xfer_id + 1;
end;

rule "start transfer"
  !busy & xfer_id != started
==>
begin
  started := xfer_id;
  busy := true;
  alloc_next := 0;
  launch_next := 0;
  free_next := 0;
  undefine entry;
  for s : slot_t do
    sent[s] := false;
    written[s] := false;
  end;
end;

-- =============================================================================
-- Tracker
-- =============================================================================

rule "allocate"
  busy & alloc_next < CHUNKS & alloc_next - free_next < ENTRIES
==>
var
  c : chunk_t;
begin
  c := alloc_next;
  for p : peer_t do
    entry[c].waiting[p] := rows[xfer_id][c][p] > 0
                           & !(credit[c][p].granted & credit[c][p].xfer = xfer_id);
    if credit[c][p].granted & credit[c][p].xfer != xfer_id + 1 then
      credit[c][p].granted := false;
      undefine credit[c][p].xfer;
    end;
  end;
  entry[c].outstanding := 2 * chunk_total(xfer_id, c);
  alloc_next := alloc_next + 1;
end;

rule "launch oldest"
  busy & launch_next < alloc_next & !packer.active
  & forall p : peer_t do !entry[launch_next].waiting[p] endforall
==>
var
  c : chunk_t;
begin
  c := launch_next;
  launch_next := launch_next + 1;
  if chunk_total(xfer_id, c) > 0 then
    packer.active := true;
    packer.chunk := c;
    seek_packer(0);
  end;
end;

rule "retire oldest"
  busy & free_next < launch_next & entry[free_next].outstanding = 0
==>
begin
  undefine entry[free_next];
  free_next := free_next + 1;
  if free_next = CHUNKS then
    busy := false;
    for s : slot_t do
      if s < transfer_slots(xfer_id) then
        assert written[s] "slot of the transfer never written";
      end;
    end;
  end;
end;

-- =============================================================================
-- Transmit
-- =============================================================================

rule "packer writes segment halves"
  packer.active & tx_used[0] < TX_DEPTH & tx_used[1] < TX_DEPTH
==>
var
  h : half_t;
begin
  h.xfer := xfer_id;
  h.chunk := packer.chunk;
  h.peer := packer.peer;
  h.slot := slot_base(xfer_id, packer.chunk, packer.peer) + packer.row;
  assert !sent[h.slot] "slot sent twice";
  sent[h.slot] := true;
  for pl : plane_t do
    tx[pl][tx_used[pl]] := h;
    tx_used[pl] := tx_used[pl] + 1;
  end;
  advance_packer();
end;

ruleset pl : plane_t do
rule "switch delivers data half"
  tx_used[pl] > 0
==>
var
  h : half_t;
  p : peer_t;
  r : run_t;
  found : boolean;
begin
  h := tx[pl][0];
  p := h.peer;
  r := run_index(h.xfer, h.chunk, 0);
  if peer[p].run[r] != GRANTED | peer[p].got[r] = 2 * run_rows(r, p) then
    error "data for a run that the peer has not granted";
  end;
  peer[p].got[r] := peer[p].got[r] + 1;
  found := false;
  for i := 0 to HELD - 1 do
    if i < peer[p].held_used & !found then
      if peer[p].held[i].segment.slot = h.slot & peer[p].held[i].segment.xfer = h.xfer
         & !peer[p].held[i].present[pl] then
        peer[p].held[i].present[pl] := true;
        found := true;
      end;
    end;
  end;
  if !found then
    assert peer[p].held_used < HELD "peer holds more segments than its room";
    peer[p].held[peer[p].held_used].segment := h;
    peer[p].held[peer[p].held_used].present[pl] := true;
    peer[p].held[peer[p].held_used].present[1 - pl] := false;
    peer[p].held_used := peer[p].held_used + 1;
  end;
  pop_tx(pl);
end;
endruleset;

-- =============================================================================
-- Peers
-- =============================================================================

ruleset p : peer_t; r : run_t do
rule "peer grants run"
  peer[p].room > 0 & peer[p].run[r] = OPEN & run_rows(r, p) > 0
  & (GRANT_ORDER = 2 -> peer[p].next_run = r)
  & (GRANT_ORDER = 1 -> earlier_runs_granted(p, r))
  & (GRANT_LEAD_RULE & run_device(r) = 0 -> run_xfer(r) <= started + 1)
  & (OPEN_GRANT_RULE & run_device(r) = 0 & run_xfer(r) > 1 -> previous_run_received(p, r))
  & (run_device(r) = 0 -> peer[p].out_used < PEER_DEPTH)
==>
var
  m : message_t;
begin
  peer[p].room := peer[p].room - 1;
  peer[p].run[r] := GRANTED;
  peer[p].left[r] := run_rows(r, p);
  if GRANT_ORDER = 2 then
    peer[p].next_run := peer[p].next_run + 1;
    skip_empty_runs(p);
  end;
  if run_device(r) = 0 then
    m.kind := MSG_GRANT;
    m.xfer := run_xfer(r);
    m.chunk := run_chunk(r);
    m.peer := p;
    undefine m.slot;
    push_out(p, m);
  end;
end;

rule "peer finishes other device run"
  peer[p].run[r] = DELIVERED
==>
begin
  peer[p].run[r] := FINISHED;
  peer[p].left[r] := 0;
  peer[p].room := peer[p].room + 1;
end;
endruleset;

ruleset p : peer_t do
rule "peer returns segment"
  peer[p].held_used > 0 & peer[p].out_used < PEER_DEPTH
  & peer[p].held[0].present[0] & peer[p].held[0].present[1]
==>
var
  h : half_t;
  m : message_t;
  r : run_t;
begin
  h := peer[p].held[0].segment;
  m.kind := MSG_RETURN;
  m.xfer := h.xfer;
  m.chunk := h.chunk;
  m.peer := p;
  m.slot := h.slot;
  push_out(p, m);
  for i := 0 to HELD - 1 do
    if i + 1 < HELD then
      peer[p].held[i] := peer[p].held[i + 1];
    end;
  end;
  undefine peer[p].held[HELD - 1];
  peer[p].held_used := peer[p].held_used - 1;
  r := run_index(h.xfer, h.chunk, 0);
  peer[p].left[r] := peer[p].left[r] - 1;
  if peer[p].left[r] = 0 then
    peer[p].run[r] := FINISHED;
    peer[p].room := peer[p].room + 1;
  end;
end;

-- Under the pair order rule the switch forwards a message on both planes of
-- the pair together, so the planes carry the same sequence.
rule "switch forwards message on pair"
  PAIR_ORDER_RULE
  & peer[p].taken[0] = peer[p].taken[1] & peer[p].taken[0] < peer[p].out_used
  & rx_used[0] < RX_DEPTH & rx_used[1] < RX_DEPTH
==>
var
  m : message_t;
begin
  m := peer[p].out[peer[p].taken[0]];
  push_rx(0, m);
  push_rx(1, m);
  peer[p].taken[0] := peer[p].taken[0] + 1;
  peer[p].taken[1] := peer[p].taken[1] + 1;
  compact_out(p);
end;
endruleset;

ruleset p : peer_t; pl : plane_t do
rule "switch forwards message on one plane"
  !PAIR_ORDER_RULE
  & peer[p].taken[pl] < peer[p].out_used & rx_used[pl] < RX_DEPTH
==>
begin
  push_rx(pl, peer[p].out[peer[p].taken[pl]]);
  peer[p].taken[pl] := peer[p].taken[pl] + 1;
  compact_out(p);
end;
endruleset;

-- =============================================================================
-- Device sharing the peers
-- =============================================================================

rule "other device launches oldest chunk"
  other_xfer <= XFERS
  & forall p : peer_t do peer[p].run[run_index(other_xfer, other_next, 1)] = GRANTED endforall
==>
begin
  for p : peer_t do
    peer[p].run[run_index(other_xfer, other_next, 1)] := DELIVERED;
  end;
  if other_next = CHUNKS - 1 then
    other_next := 0;
    other_xfer := other_xfer + 1;
  else
    other_next := other_next + 1;
  end;
end;

-- =============================================================================
-- Receive
-- =============================================================================

ruleset pl : plane_t do
rule "reorder takes grant"
  rx_used[pl] > 0 & rx[pl][0].kind = MSG_GRANT
==>
begin
  take_grant(rx[pl][0]);
  pop_rx(pl);
end;

rule "reorder takes return half"
  rx_used[pl] > 0 & rx[pl][0].kind = MSG_RETURN & reorder_used[pl] < REORDER_SLOTS
==>
begin
  if !busy | rx[pl][0].xfer != xfer_id then
    error "return of another transfer";
  end;
  reorder[pl][reorder_used[pl]] := rx[pl][0];
  reorder_used[pl] := reorder_used[pl] + 1;
  pop_rx(pl);
end;
endruleset;

rule "writeback joins halves"
  reorder_used[0] > 0 & reorder_used[1] > 0
  & (PAIR_CHECK | same_header(reorder[0][0], reorder[1][0]))
==>
var
  m : message_t;
begin
  m := reorder[0][0];
  if !same_header(m, reorder[1][0]) then
    error "pair mismatch: heads of the two planes differ";
  end;
  if !sent[m.slot] then
    error "return of a slot that was never sent";
  end;
  if written[m.slot] then
    error "slot written twice";
  end;
  written[m.slot] := true;
  if !has_entry(m.chunk) | m.chunk >= launch_next then
    error "return tag for a chunk without a launched entry";
  end;
  entry[m.chunk].outstanding := entry[m.chunk].outstanding - 2;
  pop_reorder(0);
  pop_reorder(1);
end;

-- =============================================================================
-- End of the run
-- =============================================================================

rule "all transfers finished"
  started = XFERS & !busy & other_xfer = XFERS + 1
  & rx_used[0] = 0 & rx_used[1] = 0 & tx_used[0] = 0 & tx_used[1] = 0
  & forall p : peer_t do peer[p].out_used = 0 & peer[p].held_used = 0 endforall
==>
begin
end;

invariant "tracker pointers ordered"
  free_next <= launch_next & launch_next <= alloc_next & alloc_next - free_next <= ENTRIES;

invariant "peer room conserved"
  forall p : peer_t do peer[p].room + runs_held(p) = ROOM endforall;
