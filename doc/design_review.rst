=============================
Gaugeglass-EGX design review
=============================

1. Findings
===========

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Findings DR-1 to DR-18
come from the first review, and R2-1 to R2-6 from a second review of the
revised plan. Findings R3-1 to R3-5 are faults of the plan that were found
while implementing it, by the protocol models, the testbench and a unit
testbench of the reorder. Findings R4-1 and R4-2 were found by reading the
RTL while every place where requests meet on one resource was written into
the interface specification. Findings R5-1 to R5-3 are faults of release 1.1
that directed runs against the interface specification showed. Every fix is part of the specification. Each finding
is listed below with its failing case, its severity, the fix or the reason for
none, and the test or run that covers it.

The testbench has twelve runs: workload, reset_core, reset_link, reset_reg,
hold_fabric (with aborts while the streams are busy), grant_order,
pair_mismatch, late_enable, back_to_back, long_run and random (two seeds).
Three of them run a second test after their own, from a reset of all three
domains: reset_reg runs csr_read_core_reset, grant_order runs
early_grant_empty_run, and back_to_back runs chunk_over_slots. The
extra bench egx_abort_tb forces aborts in chosen core cycles. The model counterexamples are kept as test cases and
replayed by grant_order (credit collision), late_enable (grant lead) and
pair_mismatch (pair order). All twelve runs pass on the RTL. The capture
findings are also covered by the project's own netlist checks (checks/capture,
checks/scan).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The last grant of a chunk passed a register on the way north and one on
       each side of the credit SRAM, so release took 7 or 8 core cycles
       against 6.
     - Serious
     - The grant is decoded on its way north and matched by the tracker
       directly, and the credit write runs beside the path. Launch is
       registered on the fifth edge after the pop.
     - Run grant_order (grants of one chunk on all four planes in one
       cycle), tracker assertion, routed timing
   * - DR-2
     - The last segment of chunk 7 arrives while ``fab_out0_ready`` is low for
       10,000 cycles, and the chunk was flagged complete within a few cycles.
     - Serious
     - Each plane sends its return tag when the fabric accepts beat 63 of its
       half.
     - Run hold_fabric
   * - DR-3
     - Two peers return on pair 0, the switch forwards them in opposite order
       on the two planes, and all slots fill with unmatched halves.
     - Serious
     - Rules L1 and L2. The receive side flags a mismatch or timeout and
       never waits without limit.
     - Message model, runs workload (skew at the bound) and pair_mismatch
   * - DR-4
     - A core reset alone dropped received flits without credit, cut a sent
       segment short, and let late returns complete a chunk of the next
       transfer.
     - Serious
     - The link side keeps its protocol through a core reset, the FIFO
       pointers rejoin by a handshake, and headers carry the transfer number.
     - Runs reset_core, reset_link and reset_reg, each in mid-traffic with an
       access in the first cycle after the reset and a full transfer after it.
   * - DR-5
     - At power-up with plane 2 disabled, the flops behind its closed gate
       never saw the synchronous reset, and a gated receive plane dropped
       grants.
     - Serious
     - Every gate is open in reset and in shift, and a receive plane is never
       gated in functional mode.
     - Four-state check with all planes disabled, run late_enable (fails on
       the current RTL)
   * - DR-6
     - Two rows of 84 um macros above the port band needed 188 um of a 184 um
       core.
     - Serious
     - One north macro row, register files in stacks of two, and a logic band
       between.
     - Floorplan run, floorplan check
   * - DR-7
     - The logic budget assumed 60 ps of flop overhead, where the scan flop at
       SS takes about 105 ps (LVT) or 140 ps (RVT).
     - Serious
     - About 480 ps of logic and wire with LVT flops, SLVT kept for critical
       logic.
     - Placed and routed timing at SS with scan flops, gates, derates and
       uncertainty
   * - DR-8
     - A test mux, a capture gate and a plane gate in series with a 430 um
       trunk exceeded the 380 ps insertion budget (estimate).
     - Serious
     - The capture and plane gates are one cell, so the root has one mux and
       one gate level, and the trunk runs on M7 with SLVT buffers.
     - Clock tree run, clock check of insertion and skew at the port
       registers
   * - DR-9
     - A synchronous reset on a synchronizer put a gate between its flops.
     - Minor
     - Synchronizer flops have no reset.
     - Sign-off crossing check
   * - DR-10
     - Tracker entries above 64 could never fill, because tags named only
       chunks 0 to 63.
     - Minor
     - Tags are {transfer, chunk}. After R2-3 entries above 64 still never
       fill, so TRACKER_ENTRIES is at most 64.
     - Run back_to_back
   * - DR-11
     - A chunk whose grants arrived before its entry was allocated never
       launched.
     - Minor
     - The entry reads the chunk's grant records at allocation, and a grant
       during that read is applied to it directly.
     - Run grant_order (chunks granted before the start and around their
       allocation)
   * - DR-12
     - scan_clk clocked the register domain in capture, where it is for shift
       only.
     - Minor
     - The register domain captures with reg_clk.
     - Capture-mode timing, capture check
   * - DR-13
     - The grid's layers did not connect, because M6 and M8 are both
       horizontal.
     - Minor
     - M7 straps, with a via cut pitch that the deck accepts.
     - Sign-off grid check
   * - DR-14
     - Soft blockages covered the channels meant for logic, and the hold
       buffers at macro inputs were not in the area.
     - Minor
     - Soft blockages at channel mouths only, and area for about 50 ps of
       hold buffering at every macro input.
     - Floorplan run (density and congestion)
   * - DR-15
     - The reorder's bank choice failed under a small plane skew, for example
       ten grant flits on one plane only.
     - Minor
     - A new half goes to the bank that holds neither the half being read nor
       the next, grants travel on both planes, and rule L6 states the skew.
       The bank rule was replaced by R3-2.
     - Run workload with skew at the bound (100 %)
   * - DR-16
     - Loading the tables takes about 6,144 register writes.
     - Minor
     - None. The tables are loaded before the backward transfer while other
       backward work runs, and the specification states the load time.
     - Every run loads its tables through the register port. The workload
       run measured 38 ns per access, about 233 us for a full load.
   * - DR-17
     - An 8-bit credit could not count a run of more than 255 rows.
     - Minor
     - A grant covers a whole run, and the credit entry is a grant record.
     - Run long_run (300 rows from one chunk to one peer)
   * - DR-18
     - The fabric read streams carry no slot number, so chunks launched out of
       order send rows under wrong headers.
     - Minor
     - Only the oldest unlaunched chunk may launch.
     - Run grant_order (chunk 1 granted before chunk 0)
   * - R2-1
     - Two devices whose peers reserve room and grant in different orders
       each wait for a grant that the other holds back, and both hang.
     - Serious
     - Rule L5 (one common grant order).
     - Message model with the rule dropped (deadlock found) and with it (none).
       Not testable with one device.
   * - R2-2
     - A grant for transfer N+1 that arrived before this device started N+1
       was dropped as another transfer, and its chunk never launched.
     - Serious
     - Grants of N+1 are recorded in the credit table (rule L7).
     - Run grant_order (grants of the next transfer while one runs)
   * - R2-3
     - A second transfer started while returns of the first were outstanding
       overwrote the row map that those returns need.
     - Serious
     - Table writes and start are refused while busy, and TRACKER_ENTRIES is
       at most 64.
     - Run back_to_back (start and table write while busy)
   * - R2-4
     - After the transfer number wraps, or after power-up, a stale record with
       a matching number let a chunk launch without its peer's grant.
     - Serious
     - The credit table is cleared after a core reset and by clear_tables,
       and records are cleared when read at allocation.
     - Runs late_enable (clear_tables), reset_core
       and back_to_back (transfer number wrap)
   * - R2-5
     - In capture a functional enable ORed into a gate, ungated receive logic,
       or a mux switching while gates were open passed more than two pulses.
     - Serious
     - In test mode every gate follows only its clock controller, gates close
       before the mux switches, and receive logic stands behind a gate that is
       always open in functional mode.
     - checks/capture on the final netlist (two pulses at each of the 13 gates,
       none in shift) and the capture sequence of run long_run
   * - R2-6
     - After a core reset alone the receive FIFO resumed in the middle of a
       returned half, and a payload flit was decoded as a header.
     - Serious
     - Framing is tracked in the link receiver, which runs through a core
       reset and resumes FIFO writes only at a header.
     - Run reset_core with the reset inside a returned half
   * - R3-1
     - The FIFO join used one up level per side. A side that left reset after
       the other had raised its level waited for that level to fall, which
       never happened, and the FIFO hung.
     - Serious
     - A two-bit Gray-coded join state per side (DOWN, READY, UP, LEAVING).
       The write side takes data straight after its own reset.
     - Runs reset_core and reset_link
   * - R3-2
     - With one half per bank, whenever the half being read and the next half
       to be read sat in different banks, no bank could take a new half. The
       writer stopped, and under plane skew the leading plane's FIFO filled.
     - Serious
     - Every half is interleaved over both banks by flit parity, with a
       two-flit write buffer, and reads win a bank conflict.
     - Run workload (130 cycles of skew, both link figures 100 %)
   * - R3-3
     - A partner that keeps rules L1 to L7 granted run (c, p) of transfer N+1
       while the record of transfer N for (c, p) was still unread. The two
       grants collided in the credit table, one was lost, and its chunk never
       launched.
     - Serious
     - Rule L8 (one open grant per run). Stale records of other transfers are
       overwritten. The other live transfer's grant is a collision before
       transfer N has started, and a grant of N+1 for a run with rows is
       flagged when its chunk is allocated (finding R5-1).
     - Message and pipeline models with the rule dropped (credit collision
       found) and with it (none), run grant_order (model case)
   * - R3-4
     - Rule L7 set no limit on how far a peer may run ahead. A grant of
       transfer N+2 that arrived before this device started N+1 was dropped,
       and the transfer hung.
     - Serious
     - Rule L7 limits a peer to one transfer ahead.
     - Message model with the limit removed (grant dropped), run late_enable
       (model case)
   * - R3-5
     - Every fabric port was to be a register next to its pin, but a write
       stream at full rate cannot keep both its output and ``fab_out*_ready``
       purely in flops without repeating or dropping a beat.
     - Minor
     - ``fab_out*_ready`` reaches the output register's load enable and the
       skid queue's pop through one gate. A registered copy drives the return
       tags.
     - Runs workload (receive utilization 100 %) and hold_fabric, port timing
   * - R4-1
     - An abort flushes the split unit's descriptor queues, but the packer has
       no abort input. Its two-entry descriptor queue and its count of owed
       beats survive the abort, so up to two segments that the read stream has
       not begun are still read from the fabric and sent, where the interface
       specification (section 4.3) issues no further descriptor. The fabric
       cannot tell where the aborted stream ends, and the next transfer's
       beats can be framed wrongly.
     - Serious
     - Fixed in release 1.1. An abort is seen by the packer in three cycles:
       the cycle before it (the decoded command write), which holds ready
       low in the abort cycle, the abort cycle, which holds it low in the
       cycle after, and the cycle after, a new register in the register
       block. In the cycle after, owed_q holds every beat taken, so its low
       six bits are the rest of the begun segment and each 64 above them is
       a queued descriptor not begun, which the packer drops from its queue.
       A header is written only once its segment's first beat has been
       taken, so no header waits in a transmit FIFO for a segment that the
       abort ends. STATUS.draining shows the packers' remaining work. The
       change went into release 1.0's routed layout as a functional ECO.
     - Bench run hold_fabric (aborts through the register port while the
       streams are held at chosen beats) and the extra bench egx_abort_tb
       (aborts forced in chosen core cycles, runs abort_cycle with seeds 14
       and 15). Both failed on release 1.0's RTL and pass on release 1.1's.
   * - R4-2
     - A flit that reaches a full receive FIFO, which a partner can cause
       only by sending without a credit, is lost without an error flag.
     - Minor
     - Kept. The interface specification (section 5) states it, and its
       credit rule of section 3.4 forbids the cause. The link receiver's
       assertion catches it in simulation.
     - Assertion in the link receiver in every run
   * - R5-1
     - A peer that kept every rule granted run (c, p) of transfer N without
       rows and then run (c, p) of N+1 early, while chunk c of N was not yet
       allocated. The grant of N+1 was taken as a collision and dropped, the
       allocation of c then cleared N's record, and chunk c of N+1 never
       launched. In the other order, which rule L5 allows, credit_collision
       was set for a partner that broke no rule.
     - Serious
     - Fixed in release 1.2. After the start of transfer N the credit unit
       keeps the grant of N+1 in either order and sets no error. A grant of
       N+1 for a run with rows, which breaks rule L8, is flagged by the
       tracker when the chunk is allocated (interface specification,
       section 3.7).
     - Test early_grant_empty_run, both orders and an L8 break after the
       start; failed on release 1.1's RTL
   * - R5-2
     - Each count and a chunk's total were clamped to 8,192, so a chunk whose
       own rows exceed 8,192 expected exactly the rows that fit, got them
       all, and was flagged complete although its last rows were never sent.
     - Serious
     - Fixed in release 1.2. Counts and totals saturate at 16,383, so such a
       chunk expects more tags than can be sent and never completes. A count
       of 8,192 still expects 8,192 rows.
     - Test chunk_over_slots, counts of 8,192 and 8,193; failed on release
       1.1's RTL
   * - R5-3
     - A core reset that came after the core side had raised its acknowledge
       level cleared the reply word, but the level already in the register
       side's synchronizer was still acknowledged, so a read returned 0, a
       value that no state of the block gives.
     - Serious
     - Fixed in release 1.2. The reply word has no reset, and a core reset
       holds a raised acknowledge level and the done state until the request
       falls, so the access is acknowledged once with its own reply and the
       reply never changes while the register side may take it (interface
       specification, section 4.1).
     - Test csr_read_core_reset, 78 reads of ID and STATUS with the reset
       swept from 0 to 38 ns after the request; failed on release 1.1's RTL
