======================
Gaugeglass-EGX plan
======================

1. Design
=========

Gaugeglass-EGX (top module ``egx``) is the gradient exchange engine of a
training accelerator's scale-up endpoint. In the backward pass it reverses a
mixture-of-experts layer's forward all-to-all. It reads output-gradient rows
from the tensor fabric, sends every row to the device that holds its expert,
and writes the input gradients that come back into the fabric at their token
rows. Completion is flagged chunk by chunk, so expert compute on one chunk
overlaps the transfer of the next. The block is implemented flat on ASAP7 at a
core clock of 1.475 GHz, with about 86,000 cells and 48 SRAM macros, and two
copies sit on every die.

This plan and the interface specification together form the specification.
The interface specification gives everything seen at the ports and registers.
This plan gives the structure, the clocking, the budgets and the floorplan.
The findings of the design review are listed, with their fixes and tests, in
the design review table.

1.1 Units
---------

The block is divided into the units below. Module names are fixed.

.. list-table::
   :header-rows: 1
   :widths: 30 8 17 45

   * - Module
     - Count
     - Clock
     - Contents
   * - ``egx``
     - 1
     - all
     - clock muxes and gates, reset synchronizers, unit wiring
   * - ``egx_csr``
     - 1
     - reg_clk, core_clk
     - register port, register file, handshake
   * - ``egx_split``
     - 1
     - core_clk
     - split table, prefix sums, descriptors
   * - ``egx_tracker``
     - 1
     - core_clk
     - TRACKER_ENTRIES entries, allocation, grant and return match, launch, completion
   * - ``egx_credit``
     - 1
     - core_clk
     - credit table, grant decode and routing
   * - ``egx_packer``
     - 2
     - core_clk
     - fab_in port registers, header insertion, beat split
   * - ``egx_cdc_fifo``
     - 8
     - both
     - dual-clock FIFO of 64 x 256 bits, Gray pointers, join handshake
   * - ``egx_link_tx``
     - 4
     - link_clk
     - output register, credit counter, framing, padding
   * - ``egx_link_rx``
     - 4
     - link_clk
     - input register, framing, drop mode, credit return
   * - ``egx_reorder``
     - 4
     - core_clk
     - header decode, grant forwarding, return drop, two banks
   * - ``egx_writeback``
     - 2
     - core_clk
     - half join, row map lookup, fab_out port registers, return tags
   * - ``egx_rowmap``
     - 1
     - core_clk
     - row map, two lookup ports
   * - ``egx_occ``
     - 2
     - free port clock
     - capture clock control
   * - ``egx_sync2``, ``egx_rst_sync``, ``egx_icg``, ``egx_clkmux``
     - many
     -
     - synchronizers, reset synchronizers, clock gates, clock muxes
   * - ``egx_sram_256x256``, ``egx_sram_256x128``, ``egx_sram_256x64``, ``egx_sram_rf64x64``
     - 48
     -
     - SRAM wrappers

1.2 Data flow
-------------

The offset generator walks the split table of a launched chunk and issues one
descriptor (peer, chunk, transfer, slot, segment) for every segment. The packer
of pair q takes the segment's 64 beats from read stream q, splits each beat into
a low and a high flit, puts a header in front of each half, and writes the two
halves to the transmit FIFOs of planes 2q and 2q+1. The link transmitter of
each plane sends its FIFO's flits as credits allow.

On the receive side, each link receiver writes its plane's flits into a
receive FIFO. The reorder of each plane decodes the headers, forwards grants to
the credit unit, and stores returned halves in its two banks. The writeback of
pair q joins the halves of planes 2q and 2q+1, looks up the token row in the row
map, and writes the segment to write stream q. The tracker allocates chunks,
collects grants, launches the oldest chunk that is fully granted, and counts
return tags to completion.

2. Targets
==========

The targets of the specification are listed below. Setup is checked at SS,
0.63 V, 100 C with 5 % OCV, and hold also at FF.

======================================== ==========================================
Target                                   Value
======================================== ==========================================
core_clk, link_clk                       1.475 GHz, 1.40 GHz
Setup uncertainty                        20 ps core and link, 150 ps reg, 300 ps scan
Hold uncertainty                         8 ps
Fabric input and output delay            260 ps, 270 ps
Link input and output delay              250 ps, 270 ps
Register port input and output delay     2.75 ns
Clock insertion delay, core and link     at most 380 ps, clock controller included
Clock skew, core and link                at most 60 ps
SLVT cells                               at most 35 %
Start utilization, aspect ratio          60 %, about 2.7:1
Static IR drop                           at most 3 % per rail
Signal layers                            M1 to M7
Link utilization, transmit and receive   100 % (tx_link_util_pct, rx_link_util_pct)
Scan chains                              at most 400 flops, one domain each
Synthesized cells                        about 86,000 (estimate), at most 172,000
Die area                                 at most 97,000 um2, outline fixed at the RTL freeze
======================================== ==========================================

The cell count of the requirements is an estimate, not a bound. The locked
limits cap the synthesized count at 172,000, twice the estimate, because
synthesis settings alone can move the count by about half; synthesis gives
92,099 cells at 24 tracker entries (section 3.1).

3. Tracker and grant path
=========================

3.1 Tracker
-----------

The tracker holds TRACKER_ENTRIES entries of flops. Each entry holds the tag
{transfer, chunk}, a waiting-peer mask of 64 bits, an outstanding count and its
state. Every entry compares the four return tags of a core cycle with its tag
and subtracts the number of matches from its count. This wakeup loop (tag
match, count and mask update, ready select) closes in one core cycle. Its next
state is precomputed, so the loop holds only the compares, a small select and
the zero test.

TRACKER_ENTRIES has a legal range of 24 to 64. Because a new start and every
table write are refused until all 64 chunks of the current transfer are
complete, no more than 64 chunks are ever in flight, and entries above 64 would
never fill. Fewer entries shorten the window in which transfer overlaps expert
compute but do not reduce the line rate.

The block was synthesized at four sizes, with the results below (SS corner,
LVT, RVT and SLVT cells, before scan insertion).

=============== =========
TRACKER_ENTRIES Cells
=============== =========
64              111,563
48              103,177
32              94,236
24              87,687
=============== =========

At 64 entries the tracker alone took 43,962 cells, and the block held 31,043
flip-flops. That size exceeds what one sign-off run can take (about 110,000
cells). The default is therefore 24, the size nearest the planned 86,000
cells.

3.2 Grant path
--------------

A chunk must be released within six core cycles of the pop of its last grant
from the link-to-core FIFO. The path is counted in core clock edges from the
pop, as listed below.

==== =============================================================================
Edge Registered result
==== =============================================================================
1    popped flit, in the reorder
2    decoded grant, in the credit unit after its trip north
3    match of the grant against the tracker entries
4    cleared bit of the granting peer
5    launch
==== =============================================================================

This leaves one edge of margin against the bound of six. The credit table write
runs beside this path and is not part of it. An assertion in the tracker checks
its part of the path (grant in, launch within 3 edges).

The bound applies to the last grant that the oldest unlaunched chunk waits for,
popped after the chunk's allocation read has finished, as the interface
specification states (section 5). A grant popped earlier is bounded by the
allocation read instead.

A grant is popped only when the credit unit's write queue of its plane has room
for it and for every grant already popped but not yet decoded. A queue depth of
4 suffices. A grant can also wait in its receive FIFO behind a RETURN header
that waits for a free reorder slot. In both cases the count starts at the pop.

The credit table serves its users in the order below, so that an allocation
never reads a record that a queued grant is about to write.

1. The hardware clear, after a core reset or ``COMMAND.clear_tables``.
2. The allocation read of a chunk. It waits until no queued or in-flight grant
   write is for its chunk, and a new allocation starts only after the previous
   read has finished.
3. Queued grant writes, round robin over the four planes.
4. Register-port reads.

4. Throughput
=============

4.1 Rates
---------

Each link direction carries one flit per plane per link cycle. The rates that
follow from it are derived below.

========================================== ========================================= ================
Quantity                                   Derivation                                Value
========================================== ========================================= ================
Link rate, each direction                  4 x 256 bit x 1.40 GHz                    1,433.6 Gbit/s
Payload rate, each direction               1,433.6 x 64 / 65                         1,411.5 Gbit/s
Fabric rate, two streams                   2 x 512 bit x 1.475 GHz                   1,510.4 Gbit/s
Fabric duty needed                         1,411.5 / 1,510.4                         93.5 %
Transmit FIFO read rate per core cycle     1.40 / 1.475                              0.949 flits
Receive payload per plane per core cycle   0.949 x 64 / 65                           0.935 flits
Reorder bank accesses per plane and cycle  0.935 writes + 0.935 reads                1.87 of 2
========================================== ========================================= ================

A transmit FIFO is written with at most one flit per core cycle and read with
0.949, so the packer is never the limit. The two single-port banks of a plane
serve 1.87 accesses per core cycle, provided that a write can always go to the
bank that the read does not use (section 4.3).

4.2 Credit loops
----------------

A transmit plane holds 32 credits. A credit comes back within one cycle of
output register, at most 16 cycles of partner latency, one cycle of input
register and one cycle of counter update, about 19 link cycles in all, so 32
credits keep the plane busy in every cycle.

A receive plane grants the partner 64 credits, one for each FIFO entry. A credit
goes back when the core side frees an entry. The loop consists of the input
register and FIFO write (2 link cycles), the Gray pointer crossing to the core
and back (about 6 link cycles), the credit output register (1) and the partner's
16 cycles, about 25 link cycles in all, well inside 64.

4.3 Reorder banks and skew
--------------------------

Each plane has two single-port banks of 256 flits and eight half-segment slots
of 64 flits. Every slot is interleaved over both banks by flit parity: flit f
of slot s is stored in bank f[0] at address {s[2:0], f[5:1]}. Payload flits
enter a write buffer of two flits. Two consecutive flits always fall in
different banks, so in every cycle at least one buffered flit can be written to
the bank that the reader leaves free. The reader wins a bank conflict. It reads
one flit per core cycle, alternating between the banks, so it drains a half
faster than the writer fills one.

A slot is freed when the writeback has read the last flit of its half, before
the fabric has accepted the beat. The return tags still wait for the fabric
(interface specification, section 3.8).

The halves of a pair are read together, so the leading plane of a skewed pair
holds the halves that wait for their partners, and its eight slots absorb the
skew. A skew of two half-segments (130 link cycles) is the rule L6 of the
interface specification and is what the top-level testbench runs at full rate.
A larger skew, up to the pair timeout (interface specification, section 6),
fills the slots and then the FIFO of the leading plane, which slows that plane,
but the lagging plane keeps delivering its halves, so the pair never hangs.

5. Memories
===========

5.1 Macros
----------

The 48 macros are the kit's ASAP7 views, each behind a wrapper. Their sizes and
the power assumed for IR analysis are listed below.

=================== ===== ============== ========= =========== ======= =====================
Macro               Count Size (um)      Area each Area total  Power   Use
=================== ===== ============== ========= =========== ======= =====================
fakeram7_256x256    8     33.25 x 84     2,793.00  22,344.00   6 mW    reorder, two a plane
fakeram_256x128     6     16.72 x 84     1,404.48  8,426.88    3 mW    split table 2, row map 4
fakeram_256x64      2     16.72 x 42     702.24    1,404.48    1.5 mW  credit table
fakeregfile_64x64   32    8.36 x 28      234.08    7,490.56    1 mW    FIFOs, four each
Total               48                             39,665.92   101 mW
=================== ===== ============== ========= =========== ======= =====================

The SRAM views are typical-only, so their timing carries a 10 % derate and all
figures that depend on them are estimates. Read data (218 ps before derate) is
registered before any other logic, except that a single-bit field of the credit
table may pass one gate first. Every SRAM path has a register on each side,
but on the input side the reorder banks, the row map and the FIFO register
files take their address, enables and write data through a few gates of
selection after the register (a bank's choice between its users, a FIFO's
write enable from its pointer logic). Registering those inputs was tried in
synthesis (run synth-regs): it added 4,747 cells (5.2 %) for the reorder
and row map alone, and the FIFOs would need several thousand more, against a
block of about 86,000 cells. Every path into a macro meets setup and hold in
the routed layout (run route-4), so the inputs stay as they are.
Every macro pin is on the macro's west edge (M4). Each macro input needs about
50 ps of hold buffering at every corner, and the cell area allows for it.

5.2 Organization
----------------

The tables are laid out over the macros as follows.

=========== ===================================================================
Table       Organization
=========== ===================================================================
Split       512 words of eight 16-bit counts. Word address {chunk[5:0],
            peer[5:3]}, macro peer[3], macro address {chunk, peer[5:4]}. The
            count of peer {peer[5:3], 3'd0} + i is in bits [16i+15:16i].
Credit      As the split table, with 8-bit records in 256x64 macros.
Row map     Even slots in macros 0 and 1, odd slots in macros 2 and 3. Slot s
            gives h = s >> 1 (0 to 4,095), word h >> 3 (512 words, macro
            word[8] within its pair, address word[7:0]) and entry h[2:0] in
            bits [16i+15:16i]. Each write stream has its own pair of macros.
Reorder     Eight half-segment slots of 64 flits per plane over two banks.
            Flit f of slot s is in bank f[0] at address {s[2:0], f[5:1]}.
FIFO        64 entries of 256 bits, four 64x64 register files side by side
            with the write mask tied to ones.
=========== ===================================================================

6. Clocks
=========

6.1 Clocks and modes
--------------------

The block has four clocks, listed below. core_clk, link_clk and reg_clk are
asynchronous to one another. The modes func, shift and capture are set by
``test_mode`` and ``scan_en`` (interface specification, section 7), and each
mode has its own constraint file that holds them by case analysis.

========= ====================== ===================== =========== =======================
Clock     Source                 Period                Uncertainty Modes
                                                       setup/hold
========= ====================== ===================== =========== =======================
core_clk  fabric PLL             677.966 ps, 1.475 GHz 20 / 8 ps   all (shift: controller)
link_clk  link PLL               714.286 ps, 1.40 GHz  20 / 8 ps   all (shift: controller)
reg_clk   register master        5 ns, 200 MHz         150 / 8 ps  func, capture
scan_clk  tester                 10 ns, 100 MHz        300 / 8 ps  shift
========= ====================== ===================== =========== =======================

The clock controllers run on core_clk and link_clk in shift too, so the shift
constraints define both clocks at their functional periods. In shift they
reach only the controllers, ahead of the test muxes.

Paths between domains are constrained with ``set_max_delay
-ignore_clock_latency`` of 600 ps, below one core period, and with
``set_false_path -hold``, each with a written reason. In shift the same bound
applies from the controllers to the scan_clk domain.

Every single-bit crossing uses a two-flop synchronizer with nothing between the flops, multi-bit values cross by
a level handshake or as Gray-coded FIFO pointers, as "Metastability and
synchronizers" describes (sections "The two-flip-flop synchronizer" and
"Multi-bit crossings need more than a synchronizer"). The settling time of a
full period is what keeps the failure rate negligible ("What Metastability
Means in Practice", section "What the chance of failure depends on").

6.2 Clock structure
-------------------

Each fast domain (core_clk, link_clk) is built as follows. The port feeds a
test clock mux (``egx_clkmux``) that selects scan_clk in shift. The mux drives
the domain root, and the root drives one level of branch clock gates
(``egx_icg``), which clock every flop and macro of the domain. The only flops
outside a gate are those of ``egx_occ``, which run on the free port clock and
are not scanned, and those of ``egx_rst_sync``, which sit on the root and are
not scanned. The register domain has a clock mux and no gate, and captures with
reg_clk.

The branch gates and their functional enables are listed below. The FIFO
pointers, their synchronizers and the join logic of every FIFO run on the
ungated branches (core common and link rx p), so a FIFO side keeps its state
and sees the other side while its plane gate is closed. Only the memory ports
and the read output registers of the FIFOs sit on the plane gates.

====== ========== ============================================= ================================
Domain Gate       Clocks                                        Functional enable
====== ========== ============================================= ================================
core   common     core side pointers and join logic of all      1
                  eight FIFOs, all other core logic
core   plane p    transmit FIFO p write port, receive FIFO p    plane_enable[p], or reorder p
                  read port and output registers, reorder p     holds data, or receive FIFO p
                                                                has data to read, or the packer
                                                                writes transmit FIFO p, or core
                                                                reset
link   tx p       transmit FIFO p read port and output          plane_enable[p] synchronized, or
                  registers, link_tx p framing and output path  transmit FIFO p has data to
                                                                read, or link_tx p active, or
                                                                link reset
link   rx p       input register, framing, credit return,       1
                  link side pointers and join logic of both
                  FIFOs of plane p, transmit credit counter
====== ========== ============================================= ================================

The packer's write valid is part of the core plane enable, and the link
transmitter's active output (a segment in progress or a flit in its output
register) is part of the link tx enable, so that no input of a gated branch is
lost while its gate is closed. A receive plane is never gated in functional
mode because grants can arrive on any plane. Each gate opens while its domain
is in reset, so that the synchronous resets reach every flop.

6.3 Capture control
-------------------

In test mode every gate enable is ``test_gate_en`` from the domain's
``egx_occ``, and the functional enable is ignored. ``egx_occ`` runs on the free
port clock F of its domain and takes ``scan_en`` and ``occ_start`` through
two-flop synchronizers.

The mux select is registered on the falling edge of F, when both mux inputs
are low (scan_clk is held low around every ``scan_en`` edge), so the root never
carries a runt pulse. It is the AND of ``test_mode`` with the OR of the
synchronized ``scan_en`` and the shift-open level. The shift-open level is the
AND of the synchronized ``scan_en`` and the mux select, registered on the rising
edge of F. On entry to shift the select therefore rises half a cycle before the
gates open. On exit the shift-open level falls first and closes every gate, and
it holds the select up until the next falling edge.

In capture, a rising edge of the synchronized ``occ_start``, with the
synchronized ``scan_en`` and the select low, opens the gates for exactly two F
cycles, so two functional-rate pulses reach every gated branch.
``test_gate_en`` is the shift-open level or the capture enable. Each controller
pulses only its own domain, so paths between domains are excepted in capture
as in func.

In the layout the controllers' flops are clocked from the port clock at the
test mux's functional input, not from the balanced tree, so that their enables
reach the branch gates ahead of the clock edge that the gates pass. With the
controllers deep in the tree, capture setup from the shift-open flop to the
gate enables missed by 68 ps (run signoff-1).

scan_clk has a tree of its own: a strong buffer at the port, one at each test
mux's scan input, and per-domain delay buffers ahead of the muxes that bring
each domain's mean register arrival to the latest domain's. In run route-4 the
means were 374.9 ps (link), 437.1 ps (core) and 385.7 ps (register) before the
delay buffers, and 440.4, 437.1 and 429.2 ps after them. Shift-mode hold
between the domains' chains depends on this; in run signoff-1, before this
tree, the register domain was clocked 95 ps after the core domain and shift
hold missed by 114 ps.

The flow times shift and capture from the clock tree on, with their own
constraint files at the slow and fast corners, so that timing repair and the
ECO stage see every mode that sign-off judges.

6.4 Insertion and skew
----------------------

core_clk and link_clk enter at the south centre and pass the test mux there.
An M7 trunk with SLVT clock buffers carries each clock to the branch gates, and
the leaf trees run from the gates to the flops. The farthest corner is about
430 um from the entry. The insertion budget of 380 ps is divided as below.

========================= ========
Stage                     Budget
========================= ========
Test mux and branch gate  70 ps
Trunk, about 430 um       200 ps
Leaf trees                110 ps
Total                     380 ps
========================= ========

Skew is held to 60 ps across each domain, the port registers included.

7. Resets
=========

Each domain has its own reset (``rst_core_n``, ``rst_link_n``, ``rst_reg_n``),
passed through ``egx_rst_sync`` on the domain root. It is asserted
asynchronously and released after two edges of the domain clock, and it is
bypassed when ``test_mode`` is set ("Reset synchronizer with asynchronous
assert and synchronous release", section "Full specification"). Every other
flop uses a synchronous reset from that output or none, because the kit's scan
flop has no asynchronous reset. Synchronizer flops have no reset, so nothing
stands between their two stages. What a reset of one domain alone does to
traffic is given in section 8 of the interface specification.

8. Scan
=======

Full scan is inserted by the flow. Scan flops replace the flops after the
floorplan, and the chains are stitched by location within each domain. A chain
holds at most 400 flops and never ends on the first stage of a synchronizer.
The kit's scan flop has only an inverted output, so chains may invert.

The block has 80 chains, which hold up to 32,000 flops. Synthesis at 64
tracker entries gave 31,043 flip-flops, so every legal size fits, and the
default of 24 entries leaves room for each domain to have whole chains of its
own. Each domain d gets at least
ceil(F_d / 400) chains for its F_d flops, and the remaining chains go to the
core domain to shorten its chains. The longest chain sets the shift length, at
most 400 cycles or 4 us at 100 MHz. The flop count of each domain is taken from
the synthesized netlist.

9. Timing budgets
=================

9.1 Register to register
------------------------

The logic budget of a core cycle is derived below. The flops are LVT, and SLVT
is kept for critical logic and the clock tree.

====================================================== ==========
Item                                                   core_clk
====================================================== ==========
Period                                                 677.966 ps
Setup uncertainty                                      -20 ps
Derate, 5 % of the period on each side                 -68 ps
LVT scan flop clock-to-output and setup at SS          -105 ps
Logic and wire                                         485 ps
====================================================== ==========

The RTL is pipelined for about 480 ps of logic and wire, which keeps a few
picoseconds in reserve. The link cycle of 714.286 ps leaves about 520 ps by the
same count.

9.2 Ports
---------

Port delays are given against the mean clock arrival at the port registers.
The time left inside the block is derived below, first from the period and
then after the setup uncertainty and half of the 60 ps skew budget.

============ ======== =============== ============== ================
Interface    Period   Input / output  Left inside    After
                      delay           in / out       uncertainty and
                                                     half skew
============ ======== =============== ============== ================
Fabric       678 ps   260 / 270 ps    418 / 408 ps   368 / 358 ps
Link         714 ps   250 / 270 ps    464 / 444 ps   414 / 394 ps
Register     5 ns     2.75 / 2.75 ns  2.25 / 2.25 ns 2.07 / 2.07 ns
============ ======== =============== ============== ================

A port register takes at most 105 ps of this for its own setup or clock-to-output
time, so more than 250 ps remain for the buffer and the wire between pin and
register, which in the 16 um port band is short. Every fabric and link port is
therefore a register next to its pin, with no logic in between.

``fab_out0_ready`` and ``fab_out1_ready`` are the one exception. A valid/ready
output at full rate cannot have both its output and its ready purely in flops,
because a registered ready would repeat or drop a beat. The pin therefore
reaches the output register's load enable and the skid queue's pop through one
gate. Ready is also registered at the pin, and that copy drives the return
tags. Of the 368 ps left inside the block after the input delay, about 260 ps
remain after the register's setup for this gate, the wire and the buffer tree
to the output register.

10. Floorplan
=============

10.1 Outline
------------

The die is a rectangle of about 2.7:1 with its long edge south, sized for 60 %
utilization at the start, with the macros counted in the utilized area. The
plan estimated 15,000 um2 of cells after scan. Until the RTL freeze the
floorplan script derived the outline from each synthesized netlist, adding the
area that the scan flop swap will take. The table below is the record of that
derivation, for the first synthesis at 24 tracker entries (run place-24).

================================ ============================= ==============
Quantity                         Derivation                    Value
================================ ============================= ==============
Macro area                       section 5.1                   39,666 um2
Cell area                        synthesis, 86,634 cells       13,775 um2
Scan swap                        flops to scan flops           1,932 um2
Core area                        (39,666 + 15,707) / 0.60      92,288 um2
Core height                      sqrt(92,288 / 2.7)            about 185 um
Core width                       2.7 x 185                     about 499 um
Core as placed                   snapped to rows and sites     499.4 x 184.7 um
================================ ============================= ==============

The script snapped the core to the placement rows (0.27 um) and sites
(0.054 um). Later netlists moved the outline by a few um with their cell area.

Since the RTL freeze the outline is fixed, because the chip floorplan, the
switch's pin edge and the LEF depend on it. The settings hold the outline that
the frozen netlist gave in run signoff-5 as numbers, and the floorplan script
no longer derives it:

================================ ============================================
Item                             Value
================================ ============================================
Die                              (0, 0) to (507.384, 190.350) um, 96,581 um2
Core                             (2.160, 2.160) to (505.224, 188.190) um,
                                 503.064 x 186.030 um, 2.70:1
Margin                           2.16 um, eight rows, on every side
================================ ============================================

The floorplan script logs the start utilization of the netlist in this core.
In run signoff-5 the placed design filled 61.5 % of it, and the final layout
63.3 %. The floorplan check holds the placed die and
the span of the rows to these numbers, and the locked limits cap the die area at
97,000 um2.

10.2 Bands and columns
----------------------

The die is cut into four plane columns of about 124 um, planes 0 to 3 from west
to east. Every data bit flows north and south within its column, and no data
bus crosses the die. From south to north the core holds the bands below.

============== ======= ===========================================================
Band           Height  Contents
============== ======= ===========================================================
Port           16 um   port registers of every south pin
Register file  56 um   each column's eight register files in stacks of two, with
                       the packer, FIFO control and writeback beside them
Logic          28 um   reorder control, tracker at the centre, offset generator,
                       register port, including the halos of both macro bands
Macro row      84 um   each column's two reorder banks, the split, credit and
                       row map macros between the columns
Total          184 um
============== ======= ===========================================================

Only one row of 84 um macros fits in this height. In the north row the two
reorder banks of a column are mirrored about a shared channel (one R0, one MY),
so that their west-edge pins face it. The split, credit and row map macros sit
between the columns, the row map's even half on the west and its odd half on the
east, and the two credit macros are stacked in one 84 um slot. The macros of
the north row take 8 x 33.25 + 7 x 16.72 = 383 um of the 496 um width, and the
rest forms the channels. The register files of a column take four stacks of
8.36 um. Return tags and grants reach the tracker through one register stage.
Soft blockages cover only the mouths of the macro channels, and all placement
is scripted from the data flow.

The two stacks of a FIFO face the channel between them, which holds the FIFO's
pointers, synchronizers and read register. In planes 0 and 1 the reorder
channel lies about 35 um west of the receive FIFO's channel, because the north
row is full and the transmit FIFO stays over its pins. Global placement then
draws part of the read register behind the west stack, so the placement stage
moves the read registers and the gates at the register files' outputs into
their channels, holds them there and places the rest again (run route-5b).

10.3 Pin order
--------------

All 4,168 signal pins of the fabric and link ports and the two fast clock pins
are placed on the south edge, in the order below from west to east. Bus bits
ascend from west to east within each group.

========================= ============================================================ =====
Group                     Pins                                                         Count
========================= ============================================================ =====
Column 0                  fab_in0_data[255:0], lnk_tx0_data, lnk_tx0_valid,            1,028
                          lnk_tx0_credit, lnk_rx0_data, lnk_rx0_valid, lnk_rx0_credit,
                          fab_out0_data[255:0]
Pair 0 sidebands          fab_in0_valid, _last, _ready, fab_out0_valid, _last,         28
                          _row, _seg, _beat, _ready
Column 1                  as column 0 with fab_in0_data[511:256], plane 1 and          1,028
                          fab_out0_data[511:256]
Clocks                    core_clk, link_clk                                           2
Column 2                  as column 0 with fab_in1_data[255:0], plane 2 and            1,028
                          fab_out1_data[255:0]
Pair 1 sidebands          as pair 0 for streams fab_in1 and fab_out1                   28
Column 3                  as column 0 with fab_in1_data[511:256], plane 3 and          1,028
                          fab_out1_data[511:256]
Total                                                                                  4,170
========================= ============================================================ =====

The register port, the register and scan clocks, the resets and the test pins
(247 pins) are placed on the north edge.

10.4 Pin pitch
--------------

South pins are placed on M5, whose tracks have a pitch of 0.048 um. At one pin
on every second track (0.096 um), the 4,170 pins need 400 um of the south edge,
which is about 500 um long, and a column's 1,028 pins need 99 um of its 124 um. The remaining 20 % of each
column spreads the pins towards the register files they feed.

10.5 Power grid and IR drop
---------------------------

The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um pitch that cross the
macros' M4 rails, M5 straps at 2.16 um pitch over each macro, M7 straps at
10.8 um pitch, and an M8 and M9 mesh at 10.8 um pitch that forms the block's
supply pins. Each register file also gets M7 straps at 2.7 um pitch, joined to
the M6 straps below and the M8 mesh above. The M6 to M7 and M8 to M9 vias use a
cut pitch that the rule deck accepts. Signals use M1 to M7.

The register files set the grid. Each draws about 14 mA at SS, and they stand
in stacks of two, 8.36 um wide, in a 56 um band. With M7 straps 10.8 um apart
and the mesh at 21.6 um, a register file's current ran along M6 to the M7
straps beside it and along M8 to the next M9 strap, and the drop reached
22.7 mV at SS (run ir-ss0). The denser mesh and the M7 straps over the register
files bring it to 10.8 mV, and the M7 straps take no track outside the
register file stacks (``runs/route_ir_grid.rst``).

Static IR drop is limited to 3 % per rail at the SS corner (18.9 mV of
0.63 V). This limit is shared between this block's grid and the chip grid
above it, because their drops add. The shares are given below.

================================== ====== ========
Part                               Share  Drop
================================== ====== ========
Block grid, M9 pins to cell rails  2 %    12.6 mV
Chip grid, bumps to the M9 pins    1 %    6.3 mV
Total per rail                     3 %    18.9 mV
================================== ====== ========

The block takes the larger share because its current passes down through every
layer to the thin M1 and M2 rails, while the chip grid is thick top metal. The
sign-off analysis feeds each rail at the block's M9 pins as ideal sources, takes
the cells' power at SS from the sustained workload, and gives each macro its
own Liberty power plus the locked macro power. A 64x64 register file therefore
counts 8.84 mW (7.84 mW from its typical-only Liberty view and 1.0 mW locked),
and a 256x256 SRAM 10.09 mW (4.09 mW and 6.0 mW). Of the block's 482 mW at SS,
417 mW are macro power, and 251 mW of it is the register files' Liberty power,
so the drop figure rests on those views. Run ir-a2 and release 1.0's run
signoff-6 measured 9.3 mV on VDD and 10.8 mV on VSS at SS (1.47 % and
1.71 %), within the block's share, which
leaves the chip grid 8.1 mV of VSS drop to the block's M9 pins.

11. Protocol models
===================

11.1 Models
-----------

The link protocol and the grant path are checked with two Murphi models
(``make model``) at the smallest size at which requests collide. The message
model covers the grant, data and return messages between this device, its
peers and a second device under the link partner rules of the interface
specification. The pipeline model covers the grant path, the credit table and the tracker
cycle by cycle, with the tables and only the stalls and bypasses that this plan
states. Both check ownership, data, order and deadlock. Each model is also run
with one rule or mechanism removed, and must then report the expected
counterexample. The runs are listed below.

======================================== ====================================== =========
Run                                      Result                                 States
======================================== ====================================== =========
Message model                            no error, 16 s                         623,760
Message model without L1                 pair mismatch, and deadlock when the
                                         pair check is also removed
Message model without L5                 deadlock across two devices
Message model with L7 unlimited          grant of another transfer dropped
Message model without L8                 credit collision
Pipeline model                           no error, 168 s                        1,575,306
Pipeline model without the direct grant  deadlock
Pipeline model without L8                credit collision
======================================== ====================================== =========

The counterexamples are kept as test cases and replayed by the testbench, as
the design review table lists.

11.2 What the models leave out
------------------------------

The message model uses R = 1 and one pair, moves whole messages, and counts
credits as queue depths. It has no resets, abort, timeout, row map or fabric
back-pressure. The pipeline model has no split words, its offset generator
always accepts a launch, a record write is one masked write, and it models
neither other peer groups nor late grant copies.

11.3 Findings
-------------

The models led to the decisions below. Each is stated once where it applies.

* Rule L7 limits a peer to one transfer ahead, and rule L8 allows one open
  grant per run (interface specification, section 3.6).
* A grant of the current transfer is recorded only while its chunk has not been
  allocated in this transfer (interface specification, section 3.7).
* The six-edge bound holds only for a grant popped after the allocation read,
  and a grant is popped only when the write queue has room (section 3.2).
* The allocation read waits until no queued write is for its chunk
  (section 3.2).
* The direct path from a grant to the entry under allocation (DR-11) is
  needed, because without it the pipeline model deadlocks.
* Every transfer takes a new transfer number, also after a normal finish
  (interface specification, section 4.3).

12. RTL freeze
==============

The RTL is frozen at commit 6905531, the last change to ``rtl/``. The routed
layout of that RTL meets timing in func, shift and capture at every corner,
and its netlists pass the testbench and are proven equal to the RTL. From here
on, an RTL change needs a reason from a sign-off report, a design review
finding or a failing test, and its commit gives that reason.

Release 1.1 is the first change since the freeze. Review finding R4-1 and its
failing testbench runs (commit 05b07d4) gave the reason, and commit 85c5f42
changes the packer, the register block and their wiring. The change went into
release 1.0's routed layout as a functional ECO (``eco/README.rst``), so the
floorplan, pins and every cell of release 1.0 stay where they were.

Release 1.2 changes the credit unit, the tracker, the register block and their
wiring for review findings R5-1 to R5-3, each with a testbench test that
failed on release 1.1's RTL. It is laid out anew from its RTL with the
floorplan, pin and flow scripts of release 1.1's base layout.

The RTL is frozen with the deviations below, each measured and kept.

* Macro inputs of the reorder banks, the row map and the FIFO register files
  pass a few gates after their registers (section 5.1).
* Two mutants of the mutation check survive the testbench, and both are
  equivalent, so no test can catch them. The first holds the odd split
  macro's chip enable at 1. The macro then also reads in idle cycles, but a
  write still needs its write enable, which is only set with the chip enable,
  and every read whose data is used happens on the same edge at the same
  address, while the extra data stays behind the stage-3 valid. The second
  holds a reorder bank-0 read-hit compare at 1, so bank 0 also reads during an
  odd-flit read from bank 1. That read sets the data select to bank 1 on the
  same edge, so its data is never chosen, and because the writeback reads a
  head's beats in order it returns the word just read. In each case the port
  values of all twelve testbench runs were equal between the RTL and a
  hand-made copy of the mutant, in both simulators, and a k-induction proof
  on the RTL showed the extra read data never reaching a used value. The
  mutant copies and the proofs are not kept in the repository.
