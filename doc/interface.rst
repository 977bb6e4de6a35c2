==============================
Gaugeglass-EGX interface
==============================

1. Design
=========

The ``egx`` block is the gradient exchange engine of a scale-up endpoint. In the
backward pass it reads output-gradient rows from the tensor fabric, sends each
row to the peer device that holds its expert, and writes the input gradients
that the peers return into the fabric at their token rows. Two fabric read
streams and two fabric write streams of 512 bits run on ``core_clk``. Four link
planes of 256 bits in each direction run on ``link_clk`` and use credits. A
request/acknowledge register port on ``reg_clk`` loads the tables and controls
transfers. The floorplan, clocking and budgets are given in the plan.

The parameters and constants below are used throughout this document.

=================== ==========================================================
Name                Value
=================== ==========================================================
TRACKER_ENTRIES     parameter of ``egx``, default 24, legal range 24 to 64
PEERS, CHUNKS       64 and 64
SLOTS               8,192 (slot number of 13 bits)
XFER_BITS           6 (transfer numbers 0 to 63, arithmetic modulo 64)
R                   segments per row, 1 to 8 (register field holds R-1)
SCAN_CHAINS         80
TX_CREDITS_INIT     32 credits per transmit plane after a link reset
RX_CREDITS_PARTNER  64 credits per receive plane held by the partner after a
                    link reset
=================== ==========================================================

A segment is 4 KB, which is 64 fabric beats of 512 bits or 64 payload flits of
256 bits on each of the two planes of a pair. Times are given in cycles of the named
clock.

2. Ports
========

The ports are listed below in the order of the module header. A row that
names several ports (``fab_in{0,1}_data``) stands for those ports in index
order (``fab_in0_data``, ``fab_in1_data``). Buses are declared ``[MSB:0]``, and
the edge column gives the side of the block on which the pin is placed. The
test pins are static in functional mode (section 7).

============================================= === ===== ======== ============ ==========================
Port                                          Dir Width Clock    Edge         Function
============================================= === ===== ======== ============ ==========================
``core_clk``, ``link_clk``                    in  1              south centre core and link clocks
``reg_clk``, ``scan_clk``                     in  1              north        register and scan clocks
``rst_core_n``, ``rst_link_n``, ``rst_reg_n`` in  1     async    north        domain resets, active low
``test_mode``, ``scan_en``, ``occ_start``     in  1     async    north        test controls
``scan_in``                                   in  80    scan_clk north        scan chain inputs
``scan_out``                                  out 80    scan_clk north        scan chain outputs
``fab_in{0,1}_data``                          in  512   core_clk south        read stream beat
``fab_in{0,1}_valid``, ``fab_in{0,1}_last``   in  1     core_clk south        beat valid, beat 63
``fab_in{0,1}_ready``                         out 1     core_clk south        beat taken
``fab_out{0,1}_data``                         out 512   core_clk south        write stream beat
``fab_out{0,1}_valid``, ``fab_out{0,1}_last`` out 1     core_clk south        beat valid, beat 63
``fab_out{0,1}_row``                          out 13    core_clk south        token row
``fab_out{0,1}_seg``                          out 3     core_clk south        segment within the row
``fab_out{0,1}_beat``                         out 6     core_clk south        beat within the segment
``fab_out{0,1}_ready``                        in  1     core_clk south        beat taken
``lnk_tx{0..3}_data``                         out 256   link_clk south        transmit flit
``lnk_tx{0..3}_valid``                        out 1     link_clk south        transmit flit valid
``lnk_tx{0..3}_credit``                       in  1     link_clk south        one credit returned
``lnk_rx{0..3}_data``                         in  256   link_clk south        receive flit
``lnk_rx{0..3}_valid``                        in  1     link_clk south        receive flit valid
``lnk_rx{0..3}_credit``                       out 1     link_clk south        one credit returned
``csr_req``, ``csr_write``                    in  1     reg_clk  north        request, write (1) or read
``csr_addr``                                  in  12    reg_clk  north        word address
``csr_wdata``                                 in  32    reg_clk  north        write data
``csr_ack``                                   out 1     reg_clk  north        access done
``csr_rdata``                                 out 32    reg_clk  north        read data
============================================= === ===== ======== ============ ==========================

Every fabric, link and register port is registered next to its pin, with
nothing but a buffer between pin and flop. The one exception is
``fab_out{0,1}_ready``, which also reaches the load enable of the write
stream's output register through one gate, because a full-rate valid/ready
output cannot keep both the output and ready purely in flops. ``scan_out`` is
tied to 0 in the RTL, and the chains are added by the implementation flow.

No port accepts a transfer while the logic behind it is in reset.
``fab_in*_ready`` and ``fab_out*_valid`` are low during a core reset, and
``lnk_tx*_valid`` and ``lnk_rx*_credit`` are low during a link reset. ``csr_ack``
is low during a register reset, and during a core reset except for the
acknowledge of an access that the core side had completed before it (section
4.1). Each is low from the second rising edge of its clock after the reset pin
falls (at power-up, by the end of the 8-cycle minimum reset) until the reset is
released.

3. Normal operation
===================

3.1 Transfer
------------

Software loads the split table and the row map, writes ``XFER`` with the
transfer number N and the row length R, and writes ``COMMAND.start``. A transfer
moves the rows of 64 chunks to 64 peers. The split table holds count(c, p), the
number of rows that chunk c sends to peer p. The pair (c, p) is called a run.

Rows are numbered by slot in chunk-major, then peer order. The rows of run
(c, p) take the slots ``slot_base(c, p)`` to ``slot_base(c, p) + count(c, p) - 1``,
where ``slot_base(c, p)`` is the sum of the counts of all runs before (c, p) in
that order. Slot s travels on read stream s mod 2 and on link pair s mod 2
(planes 2q and 2q+1 for pair q). A row whose slot number would exceed 8,191 is
not sent and sets ``ERROR.slot_overflow``.

Chunks are allocated to tracker entries in order 0 to 63. At allocation the
entry reads the chunk's 64 counts and 64 grant records, and waits for a grant
from every peer with a nonzero count. Only the oldest allocated chunk that has
not launched may launch, once it waits for no grant. Launch issues one
descriptor for every segment of the chunk's rows in slot order, and the packer
of the slot's pair sends that segment when the fabric delivers it.

The peer returns every segment on the pair that carried it. The block joins the
two halves, looks up the token row of the slot in the row map, and writes the
segment to the write stream of that pair. Each plane sends a return tag to the
tracker when the fabric has accepted beat 63 of the segment that holds its half.
An entry expects S x R x 2 tags, where S is the sum of the chunk's counts,
saturated at 16,383, so a chunk of more than 8,192 rows never completes. A
launched chunk whose tags have
all arrived is complete. Its bit in ``COMPLETE_LO`` or ``COMPLETE_HI`` is then
set and ``COMPLETE_COUNT`` is incremented. A chunk without rows is complete as
soon as it launches. Entries are freed in allocation order, the oldest once complete.
When all 64 chunks are complete, ``STATUS.busy`` falls and ``STATUS.done``
rises.

3.2 Fabric read streams
-----------------------

A beat is transferred in a cycle in which ``fab_inS_valid`` and
``fab_inS_ready`` are both high. Stream S carries, in slot order, the rows of
the slots s with s mod 2 = S, each row as R segments in order, each segment as
64 beats. ``fab_inS_last`` is high on beat 63 of every segment. The block raises
``fab_inS_ready`` only when the packer of pair S holds a descriptor and both
transmit FIFOs of its pair have room.

``last`` on any other beat, or missing on beat 63, sets ``ERROR.fab_framing``.
The block keeps counting 64 beats per segment regardless of ``last``.

A segment has begun on stream S once its beat 0 has been transferred. The
packer writes a segment's header flits into the transmit FIFOs only once the
segment has begun, so every header in a transmit FIFO belongs to a begun
segment and is followed by its 64 payload flits. An abort ends the stream at
the end of the segment that has begun (section 4.3).

3.3 Fabric write streams
------------------------

Write stream Q carries the returned segments of pair Q in the order in which
the pair's messages arrive. For beat k (0 to 63) of a segment, the fields are
given below.

======================= ===========================================================
Signal                  Value
======================= ===========================================================
``fab_outQ_data``       {payload flit k of plane 2Q+1, payload flit k of plane 2Q}
``fab_outQ_row``        token row of the segment's slot, from the row map
``fab_outQ_seg``        segment number from the header
``fab_outQ_beat``       k
``fab_outQ_last``       1 when k = 63
======================= ===========================================================

Once ``fab_outQ_valid`` is high, the beat and all its fields stay stable until
``fab_outQ_ready`` is high. The fabric may hold ready low for any time.

3.4 Link planes and credits
---------------------------

Transmit plane P sends a flit (``lnk_txP_valid`` high for one cycle with
``lnk_txP_data``) only when it holds a credit. It holds TX_CREDITS_INIT = 32
credits after a link reset, and every cycle with ``lnk_txP_credit`` high returns
one credit. The partner must never return more credits than it has freed.

The partner sends a flit on receive plane P only when it holds a credit. It
starts with 64 credits after a link reset, and every cycle with
``lnk_rxP_credit`` high returns one credit to it. The block never drops a
credited flit, except as section 8 states for resets.

The block assumes the partner latencies below. Within them every plane carries
one flit per link cycle in each direction.

* The partner returns a transmit credit at most 16 link cycles after it has
  taken the flit that frees it.
* The partner sends a granted flit within 16 link cycles of holding a credit
  for it.

3.5 Flit format
---------------

Every message begins with a header flit, whose fields are given below.

=========== ==================================================================
Bits        Field
=========== ==================================================================
[3:0]       type (1 DATA, 2 GRANT, 3 RETURN). The values 0 and 4 to 15
            are invalid.
[9:4]       xfer, the transfer number
[15:10]     chunk
[21:16]     peer (the destination on DATA, the granting or returning peer
            on GRANT and RETURN)
[34:22]     slot
[37:35]     seg, the segment number within the row
[38]        half (0 on the even plane of a pair, 1 on the odd plane)
[255:39]    zero
=========== ==================================================================

DATA and RETURN messages are 65 flits, the header followed by 64 payload
flits. A GRANT is the header flit alone, with slot, seg and half zero. DATA is
sent on the transmit planes only, and GRANT and RETURN arrive on the receive
planes only.

Segment (slot s, seg g) of run (c, p) in transfer N is sent on pair q = s mod 2.
Plane 2q carries the header with half 0 followed by bits [255:0] of fabric
beats 0 to 63, and plane 2q+1 carries the header with half 1 followed by bits
[511:256]. Pad flits are all zero.

3.6 Link partner rules
----------------------

The block relies on the partner rules below. A test that breaks one of them
must expect the error handling of section 6, not correct data.

L1 (pair order)
   On the two planes of a pair the partner sends the same sequence of
   messages, GRANTs and RETURN segments, message for message. The two RETURN
   halves of a segment carry equal xfer, chunk, peer, slot and seg.
L2 (grants on both planes)
   Every GRANT is sent on both planes of one pair. The block acts on the copy
   that arrives first, and the second copy has no further effect.
L3 (returns on the same pair)
   A returned segment comes back on the pair that carried it, with the header
   fields of the DATA message, type RETURN, half 0 on the even plane and half
   1 on the odd plane.
L4 (grant meaning)
   A GRANT (xfer N, chunk c, peer p) means that peer p can take every row of
   run (c, p) of transfer N. One GRANT is sent per run, and a repeated GRANT
   has no further effect. A peer may also grant a run without rows, and such
   a grant has no effect.
L5 (grant order)
   Every peer reserves room and grants in one common order (transfer, chunk,
   device) and never grants a later run before an earlier one that has rows
   for it. Without this rule two devices can deadlock.
L6 (skew)
   The two planes of a pair may be skewed by up to 130 link cycles (two
   half-segments) with no loss of throughput. A larger skew, up to the pair
   timeout of section 6, may slow the receive side but never hangs it.
L7 (early grants)
   A peer may grant transfer N+1 before this device has started it, and such
   grants are recorded. A peer is at most one transfer ahead. It grants
   transfer N+2 only once this device has started N+1, because an earlier grant
   of N+2 is dropped and the transfer can then hang.
L8 (one open grant per run)
   A peer grants run (c, p) of transfer N+1 only after all data of run (c, p)
   of transfer N has reached it, or if that run had no rows. Without this rule
   the grant of N+1 can meet the record of N's grant of the same run, and the
   grant of N is then lost (section 3.7).
L9 (device down)
   No peer grants to this device while the link partner reports its core side
   down, because messages that arrive then are dropped, grants included
   (section 8.1).

3.7 Grants
----------

Every GRANT copy that is taken from a receive plane is routed by its xfer
field, with N the value of ``XFER.xfer_id``, as the table below shows.

======================== =====================================================
GRANT xfer               Action
======================== =====================================================
N                        Passed to every tracker entry. If the chunk has not
                         yet been allocated in transfer N, it is also written
                         to the credit table.
N+1 (modulo 64)          Written to the credit table.
any other                Dropped, and ``DROPPED_GRANTS`` is incremented.
======================== =====================================================

Between a write of ``XFER`` and ``COMMAND.start`` every chunk counts as not yet
allocated. After transfer N has finished, a grant of N can only be a late
second copy (rule L2), and it has no effect. After an abort, a grant of the
aborted transfer may be recorded or have no effect. Order is free, and the
``clear_tables`` before the next start removes it.

A credit table record is written as the table below shows, where N is
``XFER.xfer_id``. Transfer N counts as started from a ``COMMAND.start`` with
``XFER.xfer_id`` = N until the next write of ``XFER`` or core reset.

=================================================== ============================
Record before the write                             Result
=================================================== ============================
no grant                                            (granted 1, duplicate 0,
                                                    xfer)
grant of the same xfer                              duplicate bit set
grant of N or N+1, other than the grant's xfer,     kept, and
before transfer N has started                       ``ERROR.credit_collision``
                                                    set
grant of N, written by a grant of N+1 after         overwritten by the grant of
transfer N has started                              N+1
grant of N+1, written by a grant of N after         kept
transfer N has started
grant of any other xfer (stale)                     overwritten as if empty
=================================================== ============================

Rule L7 lets no peer grant N+1 before transfer N has started, so a meeting of
the two live grants of one run is a collision until then. After the start,
rules L5 and L8 let the two grants of one run meet only while the chunk is not
yet allocated and only for a run without rows in transfer N. No entry waits for
that grant of N, so the grant of N+1 is kept in either order and no error is
set. A grant of N+1 that breaks rule L8 on a run with rows is found when the
chunk is allocated in transfer N. A record of the chunk that holds a grant of
N+1 for a peer with a nonzero count then sets ``ERROR.credit_collision``, and
the chunk waits for a grant of N that the record no longer holds.

When chunk c of transfer N is allocated, a record counts as a grant if it is
granted and its xfer is N. In the same read the credit unit clears every record
of chunk c except those of transfer N+1. A grant of transfer N that arrives
from the start of the allocation on is applied to the entry directly. A grant
for a chunk whose entry has been freed has no effect.

The credit table is cleared by hardware after a core reset and by
``COMMAND.clear_tables``. Grants wait in their receive FIFOs until the clear is
done, and the messages behind them wait too. A grant also waits in its FIFO
behind a RETURN header that waits for a free reorder slot, and while the credit
unit's write queue for its plane is full.

3.8 Returns
-----------

A RETURN header whose xfer differs from ``XFER.xfer_id`` is dropped with its 64
payload flits, and ``DROPPED_RETURNS`` is incremented once for that half. The
half bit of a RETURN header is not checked, because the plane that carried it
decides its place in the beat.

The writeback joins the next half of plane 2Q with the next half of plane
2Q+1. A half whose xfer differs from ``XFER.xfer_id`` at the join is discarded
first, without a count. Such halves belong to a transfer that was aborted or
interrupted and are still queued after a link reset or an abort. If the two
headers then differ in xfer, chunk, peer, slot or seg, both halves are
discarded and ``ERROR.pair_mismatch`` is set. A half that waits more than 4,096
core cycles for its partner is discarded and ``ERROR.pair_timeout`` is set. A
returned segment of the current transfer whose chunk has no entry (after an
abort) is still written to the fabric, and its tags have no effect.

The halves of a segment leave the reorder when their last flit has been read,
and their slots take new halves from then on. The return tags of the segment
are sent only when the fabric accepts beat 63 (section 3.1).

3.9 Throughput
--------------

In steady state every transmit plane sends a flit in every link cycle, and every
receive plane can take a flit in every link cycle while ``fab_out*_ready`` is
held high and the partner sends continuously. The testbench's sustained
workload measures both as the share of link cycles in the steady-state window
in which the worst plane carries a flit, and both must be 100 %.

4. Register port
================

4.1 Protocol
------------

The master raises ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata``
stable and holds them until it sees ``csr_ack`` high. ``csr_ack`` is high for
exactly one ``reg_clk`` cycle per request. On a read, ``csr_rdata`` is valid in
that cycle. ``csr_rdata`` is 0 in every cycle other than the acknowledge
cycle of a read. The master must hold ``csr_req``
low for at least one cycle after the ack before its next request.

Addresses are word addresses. Unmapped addresses read 0 and ignore writes. The
registers are held in the core domain. Each access crosses into it by a
four-phase level handshake through two-flop synchronizers, with address and
data held in reg-side registers while the request level is high. An access
that the core side has completed when ``rst_core_n`` falls is still
acknowledged once, on the third rising edge of ``reg_clk`` after the fall at
the latest (the fourth where the acknowledge level meets a ``reg_clk`` edge in
its synchronizer), and it is not performed again. ``csr_rdata`` then carries
the value read before the reset, or 0 for a write. Apart from this, ``csr_ack``
stays low while the core domain is in reset, and a request made then completes
after the core leaves reset.

4.2 Register map
----------------

The registers are listed below. Fields reset to 0 unless stated.

======= ================== ====== ==============================================
Address Name               Access Fields
======= ================== ====== ==============================================
0x000   ID                 RO     [31:0] 32'h4547_5801
0x001   CONTROL            RW     [0] enable, [7:4] plane_enable[3:0]
0x002   XFER               RW     [5:0] xfer_id, [10:8] row_segments_m1 (R-1)
0x003   COMMAND            WO     [0] start, [1] abort, [2] clear_tables.
                                  Writing 1 acts. Reads 0.
0x004   STATUS             RO     [0] busy, [1] done, [2] clearing,
                                  [3] draining (section 4.3),
                                  [7:4] link_up[3:0], [14:8] entries_free
                                  (reset value TRACKER_ENTRIES)
0x005   ERROR              RW1C   error flags, table in section 6
0x006   DROPPED_GRANTS     RO     [15:0] grants of another transfer,
                                  saturating
0x007   DROPPED_RETURNS    RO     [15:0] returned halves of another transfer,
                                  saturating
0x008   COMPLETE_LO        RO     [31:0] chunks 0 to 31 complete
0x009   COMPLETE_HI        RO     [31:0] chunks 32 to 63 complete
0x00A   COMPLETE_COUNT     RO     [6:0] chunks complete
0x00B   SEGMENTS_SENT      RO     [31:0] segments whose two halves entered the
                                  transmit FIFOs, wrapping
0x00C   SEGMENTS_RETURNED  RO     [31:0] segments written to the fabric,
                                  wrapping
0x010   TABLE_INDEX        RW     [12:0] index, [17:16] table (0 split,
                                  1 row map, 2 credit)
0x011   TABLE_DATA         RW     table access, section 4.4
======= ================== ====== ==============================================

Bits not listed read 0 and ignore writes. The counters are cleared only by a
core reset. ``COMPLETE_LO``, ``COMPLETE_HI`` and ``COMPLETE_COUNT`` refer to the
last transfer started.

4.3 Control and commands
------------------------

``CONTROL.enable`` allows ``COMMAND.start``, and clearing it during a transfer
does not stop that transfer. ``CONTROL.plane_enable[p]`` lets the clocks of
plane p run while the plane is idle. Transfers always use all four planes, and
a plane whose bit is 0 is clocked whenever it holds or expects data. A write to
``XFER`` while ``STATUS.busy`` is high is ignored and sets
``ERROR.busy_write``.

The commands are described below.

============== ================================================================
Command        Effect
============== ================================================================
start          Accepted when enable is 1 and busy and clearing are 0, else
               ignored with ``ERROR.start_refused``. Clears ``COMPLETE_*``,
               done, the slot base and the tracker, sets busy, and allocates
               chunks 0 to 63 of transfer ``xfer_id``.
abort          Stops allocation and launch and frees every entry. busy and
               done become 0. A segment that a read stream has begun is taken
               to its beat 63 and sent, every segment that has not begun is
               dropped with its descriptor, and the transmit FIFOs drain.
               ``STATUS.draining`` is high until the begun segments are
               written. ``COMPLETE_*`` keep their values. The abort
               in detail is given below.
clear_tables   Writes zero to every entry of the split table, row map and
               credit table in about 256 core cycles, with ``STATUS.clearing``
               high meanwhile. Refused while busy (``ERROR.start_refused``).
               A clear_tables during a clear starts the clear again.
============== ================================================================

A write that sets several command bits is decoded in the order abort,
clear_tables, start. If abort is set, only the abort acts, and the other bits
are ignored without an error. Otherwise, if clear_tables is set, the clear acts
(or is refused while busy), and a start in the same write is refused with
``ERROR.start_refused``. Neither start nor abort clears the counters.

An abort acts in one core cycle, the abort cycle. The table below gives its
effect on each part of a transfer that is still in flight.

=========================== ====================================================
Part                        Effect of the abort
=========================== ====================================================
Read stream S               ``fab_inS_ready`` is low in the abort cycle and in
                            the cycle after. If the
                            beats that stream S has transferred since the last
                            core reset are not a multiple of 64, the stream
                            has begun a segment, and the block takes exactly
                            the beats up to its beat 63. It then holds
                            ``fab_inS_ready`` low until a start has issued new
                            descriptors. A beat that the fabric offers and the
                            block does not take is withdrawn by the fabric.
                            A beat transferred in the cycle before the abort
                            cycle counts as transferred, also when it is beat
                            0 of a segment.
Begun segment               Finished as in a transfer: its header (if not yet
                            written) and its 64 payload flits enter both
                            transmit FIFOs of the pair and are sent. Its
                            descriptor was issued before the abort. A segment
                            that the packer drops because a link is down
                            (section 8.2) is still read to its beat 63.
Header in a transmit FIFO   Cannot exist without its segment having begun
                            (section 3.2), so it is always followed by its
                            payload.
Queued descriptor whose     Dropped, in the split unit's queues and in the
segment has not begun       packer's queue of two. Its segment is not read
                            and not sent.
Link partner                Receives whole DATA messages only: the header
                            followed by 64 payload flits on each plane of the
                            pair, for the begun segments alone.
Write streams               Not stopped. Returns of the aborted transfer are
                            written to the fabric while ``XFER.xfer_id`` is
                            unchanged (section 3.8), and dropped once it holds
                            the next transfer number.
Counters                    ``SEGMENTS_SENT`` counts the begun segments when
                            they are written. ``ERROR.fab_framing`` is checked
                            on their beats as in a transfer. ``COMPLETE_*``
                            and the other counters keep their values.
=========================== ====================================================

``STATUS.draining`` is 1 while ``STATUS.busy`` is 0 and a packer still holds a
descriptor or expects a beat, which after an abort is until every begun segment
has been taken from the fabric and written into the transmit FIFOs. It stays
high while the fabric holds back a beat of a begun segment, while the transmit
FIFOs are full, and while a link of the pair is down with a begun segment whose
header is not yet written, until the link is up again. After a
normal finish it is already 0. Software waits for ``draining`` to be 0 before
it resets the fabric read sources to the next transfer's first row, writes the
tables or starts again. A start while draining is not refused: the new
transfer's segments follow the begun ones on the read streams, which the
fabric source then has to follow without a gap in its row order.

No status bit covers the write streams, because the block cannot know how
many returns of the aborted transfer the peers still send: they come at the
partner's pace after the abort. Software that needs the write streams quiet
waits until ``SEGMENTS_RETURNED`` has caught up with ``SEGMENTS_SENT``, or
writes ``XFER`` with the next transfer number first, so that later returns are
dropped.

Software writes ``XFER`` before every start. Every transfer takes a new number,
the previous one plus 1 (modulo 64), also after a normal finish, so that the
early grants of rule L7 are found. This holds after an abort or a reset too,
because a reused number would let late grants and returns of the old transfer
count. Grant records of an aborted transfer stay in the credit table until
their chunk is next allocated, and late grants of a transfer ended by a core
reset can leave such records too. A record whose xfer is neither the new
transfer nor the one after it is overwritten by the next grant (section 3.7).
Before the first start after an abort or a core reset, software issues
clear_tables, reloads the tables, and only then lets the peers grant the new
transfer.

``STATUS.link_up[p]`` is 1 while the core side of plane p sees both FIFOs of
the plane joined with the link side (section 8.4). ``STATUS.clearing`` is also
high during the 256-cycle clear of the credit table after a core reset, and a
start is refused then.

4.4 Table access
----------------

The three tables are reached through ``TABLE_INDEX`` and ``TABLE_DATA``. Each
access moves a pair of 16-bit entries (split table, row map) or four 8-bit
records (credit table) and then advances the index, as the table below shows.

======== ==================== ========================= ========================= ===========
Table    Index                TABLE_DATA write          TABLE_DATA read           Index step
======== ==================== ========================= ========================= ===========
0 split  chunk x 64 + peer    [15:0] to index,          same pair                 +2
         (even, 0 to 4,094)   [31:16] to index+1
1 rowmap slot (even, 0 to     [15:0] to index,          same pair                 +2
         8,190)               [31:16] to index+1
2 credit chunk x 64 + peer    ignored, index kept       byte i is record          +4
         (multiple of 4,                                index+i
         0 to 4,092)
3        none                 ignored, index kept       0, index kept             none
======== ==================== ========================= ========================= ===========

A split entry is a row count. A row map entry holds the token row in bits
[12:0], and bits [15:13] are stored and read back but not used. A credit record
is [7] granted, [6] duplicate, [5:0] xfer. The index wraps within its 13 bits.

An access to an index outside the range of the table above is completed
without touching the table and still advances the index. This holds for an odd
split index, a credit index that is not a multiple of 4, and a split or credit
index of 4,096 or more. Such an access reads 0 and ignores its write data. For
the row map, bit 0 of the index is ignored, so an odd index accesses the pair
that starts at the even index below it. A credit table write keeps the index,
also at an index out of range. A split table or row map write while busy keeps
the index and sets ``ERROR.busy_write``, also at an index out of range.

Table reads are allowed at any time. A write to the split table or row map
while busy is ignored, leaves the index unchanged and sets
``ERROR.busy_write``. A write to the credit table is ignored at any time,
leaves the index unchanged and sets no error. A table access is held while its
own table is being cleared and is performed when that clear is done. The clear
after a core reset covers the credit table alone, so a split table or row map
access made then is performed at once although ``STATUS.clearing`` is high. An
access that is completed without touching the table, as described above, is not
held. After power-up the split table and row map hold unknown values until they
are written or cleared.

4.5 Table load
--------------

A full load writes ``TABLE_INDEX`` with table 0 and index 0, then 2,048 words to
``TABLE_DATA`` (4,096 counts), then ``TABLE_INDEX`` with table 1 and index 0,
then 4,096 words (8,192 token rows), 6,144 data writes in all.

Each access crosses into the core domain and back by the four-phase handshake
of section 4.1. A master that keeps that protocol, with ``csr_req`` low for one
cycle after the acknowledge and the next request at once after that, takes 7
or 8 ``reg_clk`` cycles (35 or 40 ns) per access, as the phase of ``core_clk``
falls. In run access-time-1, which timed the testbench's master in the workload
run, 385 of the 541 back-to-back accesses took 35 ns and 156 took 40 ns, with
the acknowledge 24.8 or 29.8 ns after the request. A full load, 6,144 data
writes and its two index writes, therefore takes at most 6,146 x 40 ns =
245.8 us.

5. Requests that meet
=====================

The outcome is given below for every case in which requests can meet on one
address, entry or resource. Where the order is free, either order is correct.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Grant of chunk c while c is being allocated
     - Applied to the entry directly. The grant is never lost, whether it reaches the entry by its record or directly.
   * - Grant of transfer N for chunk c in the cycle of ``COMMAND.start``
     - Recorded, and the allocation reads it after the credit unit's write queue holds no write for c.
   * - Grant of one live transfer (N or N+1) for run (c, p) while the record of (c, p) holds a grant of the other
     - Before transfer N has started, the record is kept, the new grant is not recorded, and ``ERROR.credit_collision`` is set. Rule L7 prevents it. After the start, the record ends holding the grant of N+1 in either order, and no error is set. Rules L5 and L8 allow this only for a run without rows in transfer N. For a run with rows, the allocation of chunk c sets ``ERROR.credit_collision`` (section 3.7).
   * - Grant of transfer N or N+1 meets a record of any other transfer
     - The record is overwritten.
   * - Grant behind a RETURN header that waits for a free reorder slot
     - The grant waits in its FIFO. The launch bound counts from its pop.
   * - Two copies of one grant, or two grants of one run, in one cycle
     - The peer's bit is cleared once. A record ends granted with duplicate set. Order is free.
   * - Grants of one chunk on all four planes in one cycle
     - All are applied in that cycle, and the launch bound below holds from the last pop.
   * - GRANT and RETURN on one plane
     - Handled in arrival order. A GRANT behind a RETURN takes effect after that RETURN's header.
   * - Four return tags to one entry in one cycle
     - The outstanding count falls by four in that cycle.
   * - Several chunks complete in one cycle
     - Reported one per core cycle, lowest entry number (chunk modulo TRACKER_ENTRIES) first. ``COMPLETE_COUNT`` therefore grows by at most one per core cycle.
   * - Events of several planes or streams that step one counter in one cycle
     - All are counted in that cycle. ``DROPPED_GRANTS`` and ``DROPPED_RETURNS`` can grow by four at once, ``SEGMENTS_SENT`` and ``SEGMENTS_RETURNED`` by two, and the saturating counters stop at 0xFFFF.
   * - GRANT or RETURN header decoded within one core cycle of an ``XFER`` write
     - Judged against the old or the new ``xfer_id``. Order is free.
   * - Return tag in the cycle its entry launches
     - Counted. The chunk completes when it is launched and its count is zero, in either order.
   * - Table write while busy
     - Ignored, ``ERROR.busy_write``.
   * - ``XFER`` write while busy
     - Ignored, ``ERROR.busy_write``.
   * - Table access while clearing
     - Held until the clear of its own table is done, then performed (section 4.4).
   * - start while clearing or while busy
     - Refused, ``ERROR.start_refused``.
   * - start while the credit table is cleared after a core reset
     - Refused, ``ERROR.start_refused``.
   * - clear_tables while busy
     - Refused, ``ERROR.start_refused``.
   * - clear_tables while clearing
     - The clear starts again from the first word.
   * - clear_tables while the credit unit holds grants that it has taken from the receive FIFOs but not yet written
     - The grants are dropped with the records, without a count or an error. Grants still in the receive FIFOs wait for the clear and are then handled as section 3.7 states.
   * - Core reset during clear_tables
     - The credit table is cleared again from its first word. The clear of the split table and row map stops, and the words that it had not reached keep their contents.
   * - Several command bits in one write
     - As section 4.3 states.
   * - Row map write or clear_tables while a segment of an aborted transfer is written back
     - The segment's row is taken from the old entry, or from the new entry or 0 if the write or the clear has reached it. Order is free.
   * - Error set by the block in the cycle in which software clears it
     - The flag stays set.
   * - Counter or status change in the cycle in which it is read
     - The read returns the old or the new value. Order is free.
   * - Register access during a core reset
     - An access that the core side had completed before ``rst_core_n`` fell is acknowledged once during the reset, with the value read before it (section 4.1), and is not performed again. Any other access is not acknowledged until the core leaves reset, then performed on the reset state and acknowledged once. A ``TABLE_DATA`` access that was waiting for its table when the reset came can be performed a second time in this way. A ``TABLE_DATA`` access performed after the reset reaches split table entries 0 and 1, because ``TABLE_INDEX`` has been reset.
   * - Register access during a register reset
     - Performed once or not at all, and never acknowledged.
   * - Access in the first cycle after a reset ends
     - Served normally (section 8).
   * - Transmit credit returned in the cycle in which the plane sends a flit
     - Both are counted, and the plane's credit count is unchanged. When a plane holds no credit, a credit returned in link cycle t lets ``lnk_txP_valid`` rise in cycle t+3 at the earliest.
   * - Receive flits freed by the core side and dropped by the link side in one link cycle
     - All are credited, one credit per link cycle on ``lnk_rxP_credit``.
   * - Receive flit while the receive FIFO is full
     - Possible only when the partner sends without a credit. The flit is lost, no credit is returned for it, and no error flag is set for the loss.

The launch of the oldest chunk is registered within 6 core cycles of the pop
of the last grant that it waits for, and within 3 core cycles of that grant
reaching the tracker. The bound applies when that grant is popped after the
chunk's allocation read has finished and the offset generator can take the
launch. A grant popped before or during the allocation read takes effect once
the read has finished. A grant is popped from its FIFO only when the credit
unit's write queue of its plane has room for it and for every grant popped but
not yet decoded, so the bound holds from the pop.

The tables and the reorder banks are held in single-port macros, each of which
serves one access per core cycle. Their users are served in the order of
priority given below. A user that loses the arbitration waits and is not
dropped, and a read never passes a write to the same word that was issued
before it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Memory
     - Users, highest priority first
   * - Split table
     - clear, offset generator of pair 0, offset generator of pair 1, allocation read, register-port access
   * - Credit table
     - clear, allocation read, grant writes in round robin over the planes, register-port read
   * - Row map
     - lookups of both write streams, clear, register-port access
   * - Reorder banks of one plane
     - writeback read, payload write

A register-port access to the split table issues only while the table's
pipeline is empty and holds it until the access is done, so a read made while
busy waits for a gap in the offset generators' and the allocation's reads. A
credit table read issues only in a cycle in which no grant write can issue. It
returns each record as it stands after the writes issued before it, and a grant
that is still queued can land after the read. A grant write that would meet an
earlier write to its word, or a write to its macro in that cycle, is passed
over for another plane's grant in that cycle. The two write streams look up the
row map in separate macros and are both served in the same cycle. A row map
write whose write cycle meets a lookup starts again from its read, and the
clear pauses in every cycle with a lookup. Every plane has its own two banks,
so no two planes contend for a bank. Within a plane, a payload flit that meets
the writeback's read of its bank waits in the plane's two-flit write buffer,
which does not stop the receive FIFO. The dual-clock FIFOs are register files
with a write port and a read port on their own clocks. An entry is read only
after its write pointer has crossed to the read side, so no entry is read and
written in the same cycle.

6. Errors and counters
======================

The flags of ``ERROR`` are listed below. Each is set by the event shown and
cleared by writing 1 to it.

=== ================= ==========================================================
Bit Flag              Set when
=== ================= ==========================================================
0   fab_framing       ``fab_in*_last`` is high on a beat other than 63, or low on
                      beat 63
1   rx_framing        a receive header has a type other than GRANT or RETURN.
                      The flit is dropped alone, and the next flit is taken as
                      a header.
2   pair_mismatch     the two halves of a returned segment differ in xfer,
                      chunk, peer, slot or seg. Both halves are discarded.
3   pair_timeout      a returned half waits more than 4,096 core cycles for its
                      partner. It is discarded.
4   slot_overflow     a row's slot number would exceed 8,191. The row is not
                      sent, so its chunk never completes.
5   credit_collision  before transfer N has started, a grant meets a credit
                      record that holds the other live transfer's grant (N or
                      N+1) of the same run, and the record is kept. Or the
                      allocation of a chunk finds a grant of N+1 recorded for
                      a run with rows in transfer N (section 3.7).
6   busy_write        a split table, row map or ``XFER`` write arrives while
                      busy
7   start_refused     start or clear_tables is refused
8   link_down         a link reset occurs while busy
=== ================= ==========================================================

``DROPPED_GRANTS`` counts every GRANT copy of a transfer other than N and N+1.
``DROPPED_RETURNS`` counts every RETURN half that the reorder drops because its
xfer differs from N. Halves discarded at the join (section 3.8) are not
counted. Both counters saturate at 0xFFFF. ``SEGMENTS_SENT`` and
``SEGMENTS_RETURNED`` wrap. After an error that discards data, the affected
chunks stay incomplete, and software aborts and starts again with a new
``xfer_id``.

7. Test mode
============

The test pins select one of three modes, each held by case analysis in its own
constraint file, as the table below shows.

========= ============= =========== ==========================================
Mode      ``test_mode`` ``scan_en`` Clocks
========= ============= =========== ==========================================
func      0             0           core_clk, link_clk, reg_clk
shift     1             1           scan_clk in every domain, 100 MHz, and
                                    core_clk and link_clk in the clock
                                    controllers
capture   1             0           two core_clk and two link_clk pulses per
                                    ``occ_start``, reg_clk free
========= ============= =========== ==========================================

In test mode the three reset synchronizers are bypassed, so each reset pin acts
directly. The 80 scan chains each lie within one clock domain and hold at most
400 flops. The kit's scan flop has only an inverted output, so a chain
may invert, and the chain order and polarity are handed over with the netlist.

In capture, the clock controller of each fast domain passes exactly two
functional-rate pulses to every gated branch after a rising edge of
``occ_start``, and none in shift. The register domain has no clock controller
and captures on every ``reg_clk`` edge while ``scan_en`` is low. The tester
must keep to the rules below.

* ``scan_clk`` stays low for at least 8 cycles of the slower fast clock
  (``link_clk``) before and after every edge of ``scan_en``.
* ``reg_clk`` is also held low from before to after every edge of ``scan_en``,
  because the register domain's mux select follows ``test_mode`` and
  ``scan_en`` directly and has no gate behind it.
* ``core_clk`` and ``link_clk`` run throughout shift and capture, because the
  clock controllers switch the muxes and pass the capture pulses on them.
* ``rst_core_n``, ``rst_link_n`` and ``rst_reg_n`` are static through the shift
  and through the two capture pulses. In test mode they bypass the reset
  synchronizers and reach every register's synchronous reset, so they change
  only while ``scan_clk`` is stopped and no capture pulse is due. The timing of
  the test modes takes them as released.
* ``occ_start`` rises at least 8 ``link_clk`` cycles after ``scan_en`` falls.
* ``occ_start`` is held high until both pulses have passed and is lowered
  before ``scan_en`` rises.

8. Reset of one domain
======================

At power-up all three resets are asserted together. Each reset is asserted
asynchronously and released on the second edge of its own clock. A reset must
be held low for at least 8 cycles of its own clock with that clock running,
because every flop other than the synchronizers resets synchronously. The
subsections below give what a reset of one domain alone does to the traffic in
flight.

8.1 Core reset
--------------

Every core register returns to its reset value, and the transfer in flight ends
(busy 0). The register port's access state and its reply are kept until the
acknowledge of a completed access (section 4.1). The split table and row map
keep their contents, and the credit table
is cleared by hardware after the reset. Late grants and returns of the old
transfer are then dropped by their transfer number, so the next transfer must
take a new number (section 4.3).

While the core side is down, each receive plane keeps taking flits, drops them
and returns their credit. It tracks message framing throughout, and once the
core side is up and the FIFO has joined, it resumes writing its FIFO at the
next message header. Each transmit plane pads a segment that it has begun with
zero flits up to its 65 flits, as credits allow, and then sends nothing until
the core side is up. Messages that arrive while the core side is down are
dropped, grants included, which is why rule L9 forbids grants then. The fabric
read streams restart at the first row of the next transfer.

At power-up the receive FIFOs are empty and never joined, so flits that arrive
after the link side has left reset are kept even while the core is still in
reset, and they are delivered once the core side is up. A link reset released
while the core side is down keeps the flits that arrive after the release, as
at power-up.

8.2 Link reset
--------------

The partner resets its own link state and credits together with
``rst_link_n``. The link side restarts with 32 transmit credits per plane and
the partner with 64 per receive plane. Flits in the FIFOs and on the link are
lost. The core side of each FIFO is flushed by the join handshake. A packer
that is in the middle of a segment takes the rest of that segment's beats from
the fabric, so fabric framing holds, discards them, and waits for the link.
The receive side drops a half-segment that it had begun. A returned half whose
partner was lost is discarded after the pair timeout. ``ERROR.link_down`` is
set if a transfer was busy. Chunks whose data was lost stay incomplete, and
software aborts and starts a new transfer with a new ``xfer_id``.

Flits that the partner sends from the first link cycle after the release are
kept. Each receive FIFO takes them straight after its reset (section 8.4) and
delivers them once its two sides have joined.

8.3 Register reset
------------------

Only the reg-side port logic is reset. An access in flight is performed once or
not at all, and is never acknowledged. The first request after the reset is
served normally once the core side's acknowledge level has returned to 0.

8.4 FIFO join
-------------

Each side of a dual-clock FIFO holds a two-bit join state, which is DOWN in
reset. The state is Gray-coded in the order DOWN, READY, UP, LEAVING and passed
to the other side through two-flop synchronizers. Each side moves as the table
below shows, from the other side's state as it sees it.

======== ========================================= ==========
State    Condition                                 Next state
======== ========================================= ==========
DOWN     other side not UP                         READY
READY    other side READY or UP                    UP
UP       other side DOWN or LEAVING                LEAVING
LEAVING  always                                    DOWN
======== ========================================= ==========

A side stays in its state otherwise. The FIFO carries data while both sides
are UP and see each other UP. A side that leaves UP resets its pointer. A reset
of either side therefore brings both pointers to 0. The handshake cannot hang,
because a side in DOWN waits only until the other side has left UP, and the
other side leaves UP as soon as it sees DOWN or LEAVING. When the core side
leaves, the link side of a receive FIFO returns the credits of the flushed
flits, and it writes no data until the two sides have joined again. The
pointers are Gray-coded and cross through two-flop synchronizers.

After its own reset, the write side takes data at once, before the join,
because the read side will restart at pointer 0. It holds the flits until the
two sides have joined.
