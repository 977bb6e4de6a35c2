==================================
Gaugeglass-EGX integration notes
==================================

1. Block
========

``egx`` is a flat ASAP7 hard block with its long edge south, and two copies
sit on every die. Each copy abuts the endpoint's on-die switch with its south
edge. The switch carries both fabric streams and all four link planes, so every
wide port sits on the south edge in the switch's pin order. The register port,
the register and scan clocks, the resets and the test pins are on the north
edge. The pin order, outline and budgets are derived in the plan, and the
behaviour at every port is given in the interface specification. The figures
below are those of release 1.2 (README).

2. Views
========

The views handed over for each copy are listed below. ``make handoff`` writes
them into ``build/handoff`` from one clean build, and ``make
check-handoff-views check-handoff-sdc`` checks them.

==================================== =================================================
File                                 Contents
==================================== =================================================
``egx.gds``                          full layout, cells merged, macros as the kit's
                                     abstracts
``egx.lef``                          abstract with the outline, the supply mesh as
                                     pins and the signal pins in the switch's pin
                                     order
``egx_slow.lib``                     timing model at SS (0.63 V, 100 C)
``egx_typical.lib``                  timing model at TT (0.7 V, 25 C)
``egx_fast.lib``                     timing model at FF (0.77 V, 0 C)
``egx.v``                            routed Verilog netlist with the scan chains
                                     stitched
``egx.spef``                         extracted parasitics of the routed layout, for
                                     every corner
``sdc/egx_func.sdc``                 functional mode constraints
``sdc/egx_shift.sdc``                scan shift constraints
``sdc/egx_capture.sdc``              at-speed capture constraints
``egx_scan_chains.txt``, ``.csv``    scan chain table (section 7)
==================================== =================================================

The kit has one set of extraction rules, which give one set of parasitics for
every corner, so one SPEF is handed over and each corner's timing reads it with
that corner's Liberty. Release 1.0 shipped three equal copies under corner
names.
Each Liberty view is written in a session of its own, from constraints without
a driving cell on the clock ports, so that no corner's delays leak into
another's and no driver is counted into the arcs. The timing model leaves out
path exceptions that name a -through or -to point, so it can be tighter than
the block's own timing.

The SDC files are plain SDC in ps and fF, written from the sign-off
constraints on the final database (``flow/handoff_sdc.tcl``). Each one reads in
a timer with the netlist, one SPEF and the kit's Liberty alone. They name leaf
pins of ``egx.v`` in two places. The clock test muxes are held by case
analysis on their pins, because their select comes from a flop of the clock
controller. In func, test_mode is held low at the 18 pins where its constant
leaves the enable logic of the five always-open branch gates, not at the port,
because OpenSTA drops the clock behind an integrated clock gate whose enable is
held constant. Every other pin keeps the value that test_mode = 0 gives it. A
timer that propagates the clock through such a gate may hold test_mode at the
port instead.

3. Placement
============

The outline is fixed since the RTL freeze, and the LEF gives it. The table below
lists it.

==================== ================================================
Item                 Value
==================== ================================================
Die                  507.384 x 190.350 um (96,581 um2), origin at its
                     south-west corner
Core                 (2.160, 2.160) to (505.224, 188.190) um
South edge           4,170 pins on M3, M5 and M7: fabric and link
                     ports of the four plane columns, core_clk and
                     link_clk at the centre
North edge           247 pins on M5 and M7: register port, reg_clk,
                     scan_clk, resets, test pins and scan ports
==================== ================================================

Each copy is placed R0, with its south edge against the switch's port edge so
that pin k of the block meets pin k of the switch. A mirrored copy would
reverse the pin order and needs a mirrored switch port. The block uses M8 and
M9 for its supply mesh over its whole area, so no chip signal may be routed
across it.

4. Supply
=========

The block has one supply (``VDD``) and one ground (``VSS``). Both are brought
out as an M8 and M9 mesh of 1.6 um straps at 10.8 um pitch over the whole
block, which the chip grid connects to from above on M9. Inside the block the
grid descends through M7, M6 and M5 straps to the M1 and M2 rails and the
macros' M4 rails, with extra M7 straps over every register file.

The static IR drop limit of 3 % per rail at SS (18.9 mV of 0.63 V) is shared
between the block and the chip. The block's share is 2 % (12.6 mV), from its M9
pins to the cell rails, and the chip grid's the other 1 % (6.3 mV) to the
block's M9 pins. Release 1.2 keeps VDD within its share, but its VSS drop
exceeds the share by 0.5 mV, so the chip grid must deliver VSS within 5.8 mV
until the block's grid is reworked. The block's figures are given below.

==================== ============= ============= ==================
Rail                 Drop at SS    Share         Worst place
==================== ============= ============= ==================
VDD                  12.1 mV       1.92 %        clock buffers
VSS                  13.1 mV       2.07 %        clock buffers
==================== ============= ============= ==================

The block draws 482 mW at SS on the testbench's sustained workload. The
sign-off analysis feeds each rail at all of the block's M9 pins as ideal
sources and gives each macro its own Liberty power plus the locked macro power
(6, 3, 1.5 and 1 mW per macro type), which makes 417 mW of macro power. The
macros' Liberty views are typical-only, so the drop is an estimate (section 8).

5. Clocks and resets
====================

The block expects the clocks below. Jitter and other clock uncertainty must
stay within the setup uncertainty, which the constraints already subtract.

========= ======================== ================= ===================
Clock     Source                   Frequency         Setup uncertainty
========= ======================== ================= ===================
core_clk  fabric PLL               1.475 GHz         20 ps
link_clk  link PLL, asynchronous   1.40 GHz          20 ps
reg_clk   asynchronous             200 MHz           150 ps
scan_clk  tester, shift only       100 MHz           300 ps
========= ======================== ================= ===================

``core_clk`` and ``link_clk`` enter at the centre of the south edge. Their
insertion delay at the port registers, clock controller included, and the
skew among those registers are given below for each corner. The switch's port
flops must be clocked with the same insertion delay, so that the port budgets
of section 6 hold between the two blocks.

========= ======= ================ ============
Clock     Corner  Insertion delay  Skew
========= ======= ================ ============
core_clk  SS      345.9 ps         27.7 ps
core_clk  TT      267.7 ps         25.3 ps
core_clk  FF      228.0 ps         26.0 ps
link_clk  SS      272.1 ps         14.9 ps
link_clk  TT      212.4 ps         14.6 ps
link_clk  FF      181.9 ps         15.5 ps
========= ======= ================ ============

The limits are 380 ps of insertion delay and 60 ps of skew. Each reset is
active low, asserted asynchronously and released synchronously inside the
block. ``rst_link_n`` must be shared with the link partner, which resets its
own link state and credits at the same time. A reset must be held for the
minimum width given in the interface specification (section 8), with its
clock running.

The switch and the peers must keep the link partner rules of the interface
specification (section 3.6). In particular, every peer grants in the one
common order of transfer, chunk and device, grants at most one transfer ahead,
and never grants to a copy whose core side is down.

6. Port timing
==============

The port budgets are given against the mean clock arrival at the block's
registers of each clock. The hand-off SDC states each budget against the clock
pin of the register whose arrival is nearest that mean at both SS and FF,
listed below for release 1.2.

========= ============= ============== ============ ==========================================
Ports     Input delay   Output delay   Clock        Reference register
========= ============= ============== ============ ==========================================
fab_*     260 ps        270 ps         core_clk     ``u_writeback0.skid_q[1][181]$_DFFE_PP_``
lnk_*     250 ps        270 ps         link_clk     ``u_tx_fifo2.w_pointer_at_r_q[2]$_DFF_P_``
csr_*     2.75 ns       2.75 ns        reg_clk      ``u_csr.wdata_pin_q[15]$_DFF_P_``
scan_*    2.0 ns        2.0 ns         scan_clk     ``u_writeback0.skid_q[0][275]$_DFFE_PP_``
========= ============= ============== ============ ==========================================

In shift, every fabric, link and register port is timed against scan_clk with
its functional budget. Every fabric, link and register port is registered
next to its pin, except that ``fab_out*_ready`` also reaches the write
stream's output register through one gate, as the plan derives. The inputs are
modelled as driven by a ``BUFx2_ASAP7_75t_R`` (``BUFx4_ASAP7_75t_R`` on the
register, scan and control ports) and the outputs as loaded with 3 fF (10 fF on
the register and scan ports).

7. Test
=======

The 80 scan chains are reached through ``scan_in[79:0]`` and ``scan_out[79:0]``
on the north edge and are shifted at 100 MHz on ``scan_clk``, with test_mode
and scan_en high and the resets released. ``core_clk`` and ``link_clk`` must
run freely in shift and capture, because the clock controllers switch the test
muxes on them. In capture, test_mode stays high and scan_en low, and each clock
controller passes exactly two functional pulses after ``occ_start``.
``reg_clk`` supplies the register domain's capture edges. The tester protocol
for ``scan_en`` and ``occ_start`` is given in the interface specification
(section 7). ``test_mode`` is held at 0 in functional operation.

The chain table ``egx_scan_chains.txt`` (``.csv`` for tools) is traced from the
final netlist by ``flow/chain_table.py``. For each chain it gives the scan_in
and scan_out port, the clock domain, the length, the number of inversions and
the polarity, and the first and last flop. The kit's scan flop has only an
inverted output, so a chain of odd length returns the complement of the bit
shifted in. The table below sums it up for release 1.2.

========= ====== ====== ============ ==========================
Domain    Chains Flops  Length       Polarity
========= ====== ====== ============ ==========================
core_clk  68     24,437 359 to 360   complement when odd
link_clk  11     3,808  346 to 347   complement when odd
reg_clk   1      128    128          same
Total     80     28,373 128 to 360   45 complementing
========= ====== ====== ============ ==========================

8. Estimates
============

The figures below rest on models or assumptions and are estimates.

* The SRAM and register file views are typical-only. Their timing carries a
  10 % derate at every corner, so every path into or out of a macro is an
  estimate, and so are the block's Liberty arcs that pass through one.
* The static IR drop of section 4 rests on the macros' typical-only Liberty
  power, which is 251 mW of the 482 mW for the register files alone, plus the
  locked macro power, and on the switching activity of the testbench's
  sustained workload.
* The macros' hold requirement is taken as about 50 ps at every corner.

9. Changes between releases
===========================

9.1 Release 1.1
---------------

Release 1.1 fixes review finding R4-1 as a functional ECO on release 1.0's
routed layout (``eco/README.rst``). The behaviour at the ports changes only
after an abort, as the table below lists. The interface specification,
section 4.3, gives the whole rule.

========================= ============================================================
Port or register          Change
========================= ============================================================
``fab_in{0,1}_ready``     Low in the abort cycle and the cycle after. After an abort
                          the stream takes exactly the rest of the segment that it has
                          begun, then stays low until a start issues new descriptors.
                          Release 1.0 went on to read up to two segments that had not
                          begun.
``lnk_tx{0..3}_*``        After an abort, only the begun segments are sent, each as a
                          whole DATA message. A header is now sent only once its
                          segment's first beat has been taken, which delays the first
                          header of a transfer by a few core cycles.
``STATUS`` bit 3          New, draining: high while busy is low and a packer still holds
                          a descriptor or expects a beat. Software waits for it to fall
                          before it resets the fabric read sources, writes the tables or
                          starts again. It read 0 in release 1.0.
========================= ============================================================

The views change as the table below lists.

========================= ============================================================
View                      Change
========================= ============================================================
``egx.gds``               80 cells added (53 of the patch and 27 of its repair), 137
                          nets rerouted, every other cell and wire kept in place; the
                          macros and tap cells stay FIXED (``runs/func_eco_1_1.rst``)
``egx.lef``               unchanged, byte for byte
``egx_*.lib``             rewritten from the new layout
``egx.v``                 the patched netlist, with the new scan flop
                          ``u_csr.cmd_abort_after`` on chain 36
``egx.spef``              one file for every corner, in place of three equal copies
``sdc/*.sdc``             rewritten from the new layout, with the same constraints
``egx_scan_chains.*``     chain 36 is 359 flops long and complements
========================= ============================================================

9.2 Release 1.2
---------------

Release 1.2 fixes review findings R5-1 to R5-3 and is laid out anew from its
RTL with the same floorplan scripts, outline and pin order. The behaviour at
the ports changes as the table below lists. The interface specification gives
the whole rules in sections 3.7, 3.1 and 4.1.

=========================== ============================================================
Port or register            Change
=========================== ============================================================
``ERROR.credit_collision``  After the start of transfer N, a grant of N+1 that meets the
                            record of N's grant of the same run, or the other way round,
                            leaves the grant of N+1 recorded and sets no error. The flag
                            is set instead when a chunk's allocation finds a grant of N+1
                            recorded for a run with rows. Release 1.1 set the flag at
                            the meeting and kept the older record.
``COMPLETE_*``              A chunk of more than 8,192 rows never completes and keeps its
                            tracker entry. Release 1.1 flagged it complete once the rows
                            that fit had returned.
``csr_ack``, ``csr_rdata``  An access that the core side had completed before a core reset
                            is acknowledged during the reset with the value read before it.
                            Release 1.1 could acknowledge it with 0.
=========================== ============================================================

Every view is rewritten from the new layout. The outline, the pin order and
the pins' places are those of the floorplan scripts, which did not change, and
``make check-handoff-views`` checks the LEF against them. The scan chains hold
136 flops more (section 7), all of them in the tracker's check of early
grants at allocation.
