-- -----------------------------------------------------------------------------
-- egx_tracker_pipe.m: tracker and grant path, cycle by cycle
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes
-- =============================================================================

const
  CHUNKS          : 2;
  PEERS           : 2;
  PLANES          : 4;
  ENTRIES         : 1;
  XFERS           : 2;
  GRANTS          : XFERS * CHUNKS;
  WRITE_DEPTH     : 4;
  RELEASE_BOUND   : 6;
  OPEN_GRANT_RULE : true;
  DIRECT_GRANT    : true;

-- =============================================================================
-- Types
-- =============================================================================

type
  chunk_t  : 0..CHUNKS-1;
  peer_t   : 0..PEERS-1;
  plane_t  : 0..PLANES-1;
  pair_t   : 0..PLANES/2-1;
  xfer_t   : 1..XFERS;
  step_t   : 0..GRANTS;
  tag_t    : 0..2*PLANES;
  age_t    : 0..RELEASE_BOUND+1;

  grant_t : record
    valid : boolean;
    xfer  : xfer_t;
    chunk : chunk_t;
    peer  : peer_t;
  end;

  write_t : record
    xfer  : xfer_t;
    chunk : chunk_t;
    peer  : peer_t;
  end;

  record_t : record
    granted : boolean;
    xfer    : xfer_t;
  end;

  entry_t : record
    reading     : boolean;
    waiting     : array [peer_t] of boolean;
    outstanding : tag_t;
  end;

  read_t : enum { READ_IDLE, READ_WAIT, READ_ISSUED, READ_DATA };

  state_t : record
    xfer_id      : xfer_t;
    busy         : boolean;
    alloc_next   : 0..CHUNKS;
    launch_next  : 0..CHUNKS;
    free_next    : 0..CHUNKS;
    entry        : array [chunk_t] of entry_t;

    flit         : array [plane_t] of grant_t;
    decoded      : array [plane_t] of grant_t;
    hit          : array [plane_t] of grant_t;
    launch       : grant_t;

    credit       : array [chunk_t] of array [peer_t] of record_t;
    writes       : array [0..WRITE_DEPTH-1] of write_t;
    write_used   : 0..WRITE_DEPTH;
    read_state   : read_t;
    read_word    : array [peer_t] of record_t;

    next_grant   : array [plane_t] of step_t;
    popped       : array [chunk_t] of array [peer_t] of boolean;
    returns_left : array [chunk_t] of array [pair_t] of 0..1;
    watch_chunk  : chunk_t;
    watch_age    : age_t;
    watching     : boolean;
    finished     : boolean;
  end;

var
  s : state_t;

-- =============================================================================
-- Helpers
-- =============================================================================

-- Peer p sends its grants on pair p, in order (xfer, chunk), on both planes.
function plane_peer(pl : plane_t) : peer_t;
begin
  return pl / 2;
end;

function step_xfer(k : step_t) : xfer_t;
begin
  return k / CHUNKS + 1;
end;

function step_chunk(k : step_t) : chunk_t;
begin
  return k % CHUNKS;
end;

-- Every chunk has rows for every peer, one segment on each pair.
function has_rows(c : chunk_t; p : peer_t) : boolean;
begin
  return true;
end;

function may_pop(pl : plane_t) : boolean;
var
  k : step_t;
begin
  k := s.next_grant[pl];
  if k = GRANTS then
    return false;
  end;
  if step_xfer(k) = 1 | !OPEN_GRANT_RULE then
    return true;
  end;
  -- The peer grants (2, c) only after the data of (1, c) has reached it.
  return s.xfer_id = 2 | s.launch_next > step_chunk(k);
end;

function pop_bit(pops : 0..15; pl : plane_t) : boolean;
var
  v : 0..15;
begin
  v := pops;
  for i := 1 to PLANES - 1 do
    if i <= pl then
      v := v / 2;
    end;
  end;
  return v % 2 = 1;
end;

-- A grant is popped only when the queue has room for every grant already
-- popped and not yet decoded.
function room_for_pops(pops : 0..15) : boolean;
var
  need : 0..2*PLANES;
begin
  need := 0;
  for pl : plane_t do
    if pop_bit(pops, pl) then
      need := need + 1;
    end;
    if s.flit[pl].valid then
      need := need + 1;
    end;
  end;
  return need + s.write_used <= WRITE_DEPTH;
end;

function tag_bit(tags : 0..3; q : pair_t) : boolean;
begin
  return (q = 0 & tags % 2 = 1) | (q = 1 & tags >= 2);
end;

-- With one entry a single launched chunk has returns due.
function returns_due(q : pair_t) : boolean;
begin
  return exists c : chunk_t do s.returns_left[c][q] > 0 endexists;
end;

function entry_allocated(c : chunk_t) : boolean;
begin
  return s.busy & s.free_next <= c & c < s.alloc_next;
end;

function chunk_tags(c : chunk_t) : tag_t;
var
  sum : tag_t;
begin
  sum := 0;
  for p : peer_t do
    if has_rows(c, p) then
      sum := sum + 2;
    end;
  end;
  return sum;
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate "transfer 1 started"
  undefine s;
  s.xfer_id := 1;
  s.busy := true;
  s.alloc_next := 0;
  s.launch_next := 0;
  s.free_next := 0;
  for pl : plane_t do
    s.flit[pl].valid := false;
    s.decoded[pl].valid := false;
    s.hit[pl].valid := false;
    s.next_grant[pl] := 0;
  end;
  s.launch.valid := false;
  for c : chunk_t do
    for p : peer_t do
      s.credit[c][p].granted := false;
      s.popped[c][p] := false;
    end;
    for q : pair_t do
      s.returns_left[c][q] := 0;
    end;
  end;
  s.write_used := 0;
  s.read_state := READ_IDLE;
  s.watching := false;
  s.finished := false;
end;

-- =============================================================================
-- One core clock edge
-- =============================================================================

ruleset pops : 0..15; tags : 0..3 do
rule "core clock edge"
  (forall pl : plane_t do pop_bit(pops, pl) -> may_pop(pl) endforall)
  & room_for_pops(pops)
  & (forall q : pair_t do tag_bit(tags, q) -> returns_due(q) endforall)
==>
var
  n : state_t;
  k : step_t;
  c : chunk_t;
  p : peer_t;
  g : grant_t;
  tags_in : tag_t;
  write_done : boolean;
  last_pop : boolean;
begin
  n := s;

  -- edge 1: grant flits popped into the reorder register
  last_pop := false;
  for pl : plane_t do
    if pop_bit(pops, pl) then
      k := s.next_grant[pl];
      n.flit[pl].valid := true;
      n.flit[pl].xfer := step_xfer(k);
      n.flit[pl].chunk := step_chunk(k);
      n.flit[pl].peer := plane_peer(pl);
      n.next_grant[pl] := k + 1;
      if s.busy & step_xfer(k) = s.xfer_id & !s.popped[step_chunk(k)][plane_peer(pl)] then
        n.popped[step_chunk(k)][plane_peer(pl)] := true;
        c := step_chunk(k);
        -- start the release clock on the last grant that the oldest entry waits for
        if c = s.launch_next & entry_allocated(c) & !s.entry[c].reading then
          if s.entry[c].waiting[plane_peer(pl)] then
            last_pop := forall q : peer_t do !s.entry[c].waiting[q] | n.popped[c][q] endforall;
          end;
        end;
      end;
    else
      n.flit[pl].valid := false;
      undefine n.flit[pl].xfer;
      undefine n.flit[pl].chunk;
      undefine n.flit[pl].peer;
    end;
  end;

  -- edge 2: credit unit decode, record writes queued
  for pl : plane_t do
    g := s.flit[pl];
    n.decoded[pl].valid := false;
    undefine n.decoded[pl].xfer;
    undefine n.decoded[pl].chunk;
    undefine n.decoded[pl].peer;
    if g.valid then
      if g.xfer = s.xfer_id & s.busy then
        n.decoded[pl] := g;
        if g.chunk >= s.alloc_next then
          assert n.write_used < WRITE_DEPTH "credit write queue overflow";
          n.writes[n.write_used].xfer := g.xfer;
          n.writes[n.write_used].chunk := g.chunk;
          n.writes[n.write_used].peer := g.peer;
          n.write_used := n.write_used + 1;
        end;
      elsif g.xfer = s.xfer_id + 1 then
        assert n.write_used < WRITE_DEPTH "credit write queue overflow";
        n.writes[n.write_used].xfer := g.xfer;
        n.writes[n.write_used].chunk := g.chunk;
        n.writes[n.write_used].peer := g.peer;
        n.write_used := n.write_used + 1;
      end;
    end;
  end;

  -- edge 3: tracker tag match
  for pl : plane_t do
    g := s.decoded[pl];
    n.hit[pl].valid := false;
    undefine n.hit[pl].xfer;
    undefine n.hit[pl].chunk;
    undefine n.hit[pl].peer;
    if g.valid & DIRECT_GRANT then
      if entry_allocated(g.chunk) & g.xfer = s.xfer_id then
        n.hit[pl] := g;
      end;
    end;
  end;

  -- edge 4: waiting bits cleared
  for pl : plane_t do
    g := s.hit[pl];
    if g.valid then
      if entry_allocated(g.chunk) then
        n.entry[g.chunk].waiting[g.peer] := false;
      end;
    end;
  end;

  -- edge 5: launch of the oldest entry
  n.launch.valid := false;
  undefine n.launch.xfer;
  undefine n.launch.chunk;
  undefine n.launch.peer;
  if s.busy & s.launch_next < s.alloc_next then
    c := s.launch_next;
    if !s.entry[c].reading & forall q : peer_t do !s.entry[c].waiting[q] endforall then
      n.launch.valid := true;
      n.launch.xfer := s.xfer_id;
      n.launch.chunk := c;
      n.launch_next := c + 1;
      for q : pair_t do
        n.returns_left[c][q] := 1;
      end;
    end;
  end;

  -- release bound
  if n.launch.valid & s.watching then
    assert n.launch.chunk = s.watch_chunk "launch of another chunk while one is due";
    n.watching := false;
    undefine n.watch_chunk;
    undefine n.watch_age;
  elsif s.watching then
    assert s.watch_age + 1 < RELEASE_BOUND "grant to launch takes more than six edges";
    n.watch_age := s.watch_age + 1;
  end;
  if last_pop then
    assert !s.watching "two release clocks at once";
    n.watching := true;
    n.watch_chunk := s.launch_next;
    n.watch_age := 1;
  end;

  -- return tags, four in one cycle at most
  for cc : chunk_t do
    tags_in := 0;
    for q : pair_t do
      if tag_bit(tags, q) & s.returns_left[cc][q] > 0 then
        n.returns_left[cc][q] := 0;
        tags_in := tags_in + 2;
      end;
    end;
    if tags_in > 0 then
      assert entry_allocated(cc) & cc < s.launch_next "return tag without a launched entry";
      assert s.entry[cc].outstanding >= tags_in "outstanding count below zero";
      n.entry[cc].outstanding := n.entry[cc].outstanding - tags_in;
    end;
  end;

  -- credit table port: allocation read before queued writes
  write_done := false;
  if s.read_state = READ_DATA then
    c := s.alloc_next - 1;
    for q : peer_t do
      if s.read_word[q].granted then
        if s.read_word[q].xfer = s.xfer_id then
          n.entry[c].waiting[q] := false;
        end;
      end;
    end;
    n.entry[c].reading := false;
    n.read_state := READ_IDLE;
    undefine n.read_word;
  elsif s.read_state = READ_ISSUED then
    n.read_state := READ_DATA;
  elsif s.read_state = READ_WAIT then
    c := s.alloc_next - 1;
    if !exists i : 0..WRITE_DEPTH-1 do i < s.write_used & s.writes[i].chunk = c endexists then
      n.read_word := s.credit[c];
      for q : peer_t do
        if s.credit[c][q].granted then
          if s.credit[c][q].xfer != s.xfer_id + 1 then
            n.credit[c][q].granted := false;
            undefine n.credit[c][q].xfer;
          end;
        end;
      end;
      n.read_state := READ_ISSUED;
      write_done := true;
    end;
  end;
  if !write_done & s.write_used > 0 then
    c := s.writes[0].chunk;
    p := s.writes[0].peer;
    if n.credit[c][p].granted then
      if n.credit[c][p].xfer != s.writes[0].xfer then
        error "credit collision: record holds a grant of another transfer";
      end;
    else
      n.credit[c][p].granted := true;
      n.credit[c][p].xfer := s.writes[0].xfer;
    end;
    for i := 0 to WRITE_DEPTH - 1 do
      if i + 1 < WRITE_DEPTH then
        n.writes[i] := n.writes[i + 1];
      end;
    end;
    undefine n.writes[WRITE_DEPTH - 1];
    n.write_used := n.write_used - 1;
  end;

  -- allocation of the next chunk
  if s.busy & s.alloc_next < CHUNKS & s.alloc_next - s.free_next < ENTRIES
     & s.read_state = READ_IDLE & n.read_state = READ_IDLE then
    c := s.alloc_next;
    n.entry[c].reading := true;
    for q : peer_t do
      n.entry[c].waiting[q] := has_rows(c, q);
    end;
    n.entry[c].outstanding := chunk_tags(c);
    n.alloc_next := c + 1;
    n.read_state := READ_WAIT;
  end;

  -- completion, freed in allocation order
  if s.busy & s.free_next < s.launch_next then
    c := s.free_next;
    if n.entry[c].outstanding = 0 then
      undefine n.entry[c];
      n.free_next := c + 1;
      if c = CHUNKS - 1 then
        n.busy := false;
      end;
    end;
  end;

  -- software start of the next transfer, one edge after done
  if !s.busy & s.xfer_id < XFERS then
    n.xfer_id := s.xfer_id + 1;
    n.busy := true;
    n.alloc_next := 0;
    n.launch_next := 0;
    n.free_next := 0;
    undefine n.entry;
    for cc : chunk_t do
      for q : peer_t do
        n.popped[cc][q] := false;
      end;
    end;
  end;

  s := n;
end;
endruleset;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "tracker pointers ordered"
  s.free_next <= s.launch_next & s.launch_next <= s.alloc_next
  & s.alloc_next - s.free_next <= ENTRIES;

-- The last state toggles a flag so that only a hang in the middle of a
-- transfer shows up as a state with no change.
rule "all transfers finished"
  s.xfer_id = XFERS & !s.busy
==>
begin
  s.finished := !s.finished;
end;
