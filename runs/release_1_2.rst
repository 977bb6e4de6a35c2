.. ----------------------------------------------------------------------------
.. release_1_2.rst: release 1.2 of egx, its layout and sign-off
.. ----------------------------------------------------------------------------

==============================================
Release 1.2: mends of findings R5-1 to R5-3
==============================================

Release 1.2 mends review findings R5-1 (a lost early grant), R5-2 (a chunk of
more than 8,192 rows flagged complete) and R5-3 (a register read of 0 at a
core reset), and it is laid out anew from its RTL. It is commit 2746ae0. The
router gate of the flow now reads the report of every routing stage that
leads to ``final.odb``. Run signoff-10 is its whole sign-off (section 1).

1. Run signoff-10
=================

Run signoff-10 is ``make signoff SIGNOFF_FLAGS="-j 9 --record"`` in a clean
clone of commit 2746ae0, into which the build folder of run route-8 (``make
all`` of the same commit in the working checkout, 21:31 to 21:58) was copied
first. The make found every stage current and redid none. Its own checks ran
from 22:00 to 22:11 and all passed. Its sign-off part then reported the lock
check as not applicable, because no copy of the specification's lock lay
beside the clone, so it was stopped six minutes in. With the lock copied
beside the clone, ``signoff run signoff/egx.toml -j 9 --record --out
build/signoff/egx`` was run again in the same clone from 22:17 on.

The sign-off printed the lines below (notes shortened to those that bear on
the release).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 50 s
   PASS  placement    4 of 4 items passed, 70 s
   PASS  structure    6 of 6 items passed, 90 s
   PASS  design       14 of 14 items passed, 117 s
   PASS  grid         7 of 7 items passed, 119 s
   PASS  equiv        6 of 6 items passed, 665 s
   PASS  lvs          7 of 7 items passed, 732 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    12 of 12 items passed, 1084 s
   PASS  rtl          6 of 6 items passed, 1310 s
   PASS  bench        18 of 18 items passed, 1678 s
   PASS  parasitics   3 of 3 items passed, 1742 s
   PASS  electrical   19 of 19 items passed, 1743 s
   PASS  slack        57 of 57 items passed, 1752 s
   PASS  corners      14 of 14 items passed, 1752 s
   PASS  power        5 of 5 items passed, 1793 s
   PASS  macros       19 of 19 items passed, 1837 s
   PASS  coverage     3 of 3 items passed, 2174 s
   PASS  ir           2 of 2 items passed, 2298 s
           note: static, with ideal supplies: VDD over its 46 pin shapes on M9; VSS over its 47 pin shapes on M9
   PASS  gatesim      24 of 24 items passed, 2707 s
   PASS  routing      5 of 5 items passed, 3314 s
   PASS  drc          3 of 3 items passed, 3476 s
           note: the deck ran on 204 of the die's 1020 windows; --seed draws others
           note: 161314 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3586 s
           note: survivor 6 (all): rtl/egx_sram_256x128.sv:14: u_split.macro_ce_q[1] stuck at 1 at pin ce_in of u_split.u_table_odd.u_macro
           note: survivor 10 (all): rtl/egx_reorder.sv:371: 'rd_flit[0] == 1'(b)' stuck at 1, in the logic of u_reorder3.g_bank[0].read_hit
           note: survivor 91 (control): rtl/egx_tracker.sv:290: 'credit_valid_q && credit_index_q == 3'(w)' stuck at 1, in the logic of u_tracker.early_seen_q
           note: survivor 101 (control): rtl/egx_tracker.sv:287: u_tracker.split_valid_q stuck at 1 in 'split_valid_q && split_index_q == 3'(w)', in the logic of u_tracker.rows_seen_q
           note: survivor 107 (control): rtl/egx_tracker.sv:287: 'split_index_q == 3'(w)' inverted in 'split_valid_q && split_index_q == 3'(w)', in the logic of u_tracker.rows_seen_q
   PASS  exceptions   3 of 3 items passed, 6734 s
   PASS  clocks       27 of 27 items passed, 6736 s
   PASS  constrained  26 of 26 items passed, 6736 s
   PASS  sdc          35 of 35 items passed, 6741 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS egx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   sign-off exit 0 (22:17:41 to 00:10:16)


The own checks printed the lines below (the equivalence verdicts shortened).

.. code-block:: text

   PASS floorplan check, 0 failed, 0 open
   PASS flow_router_drc
   check_clock: PASS
   PASS scan: 80 chains, 28373 flops, 400 edges, 7 s, final.v
   PASS capture: 15 clocks, two pulses at each of 13 gates, 400 and 16 shift edges, 4 s, final.v
   PASS cells: SLVT 4.2 % of 126535 cells, limit 35 %
   xprop: PASS
   build/equiv/equiv.log: Verdict: EQUIVALENT (exit 0)
   build/equiv_final/equiv.log: Verdict: EQUIVALENT (exit 0)
   PASS lef_order: 12 checks of build/handoff/egx.lef, 4419 pins
   PASS chain_table: 80 chains, 28373 flops, lengths 128 to 360, 45 complementing, equal to build/flow/scan_chains.txt, 7 s
   check_handoff_sdc: PASS
   PASS abort mutants

2. Figures
==========

From run signoff-10's reports and the own checks of the same clone.

===================================  ==========================================
Figure                               Value
===================================  ==========================================
Setup slack, func, SS / TT / FF      +14.3 / +132.3 / +190.5 ps
Hold slack, func, SS / TT / FF       +21.4 / +16.6 / +9.2 ps
Shift setup SS / TT / FF             +74.2 / +191.6 / +228.4 ps
Shift hold SS / TT / FF              +21.4 / +16.6 / +9.2 ps
Capture setup SS, hold FF            +14.3 ps, +9.2 ps
Static drop at SS, VDD and VSS       12.1 mV (1.92 %), 13.1 mV (2.07 %)
Power at SS, sustained workload      482.6 mW, 417.5 mW of it macros
Insertion delay and skew at SS       core_clk 345.9 / 27.7 ps, link_clk 272.1 / 14.9 ps
Insertion delay and skew at FF       core_clk 228.0 / 26.0 ps, link_clk 181.9 / 15.5 ps
Cells in the final netlist           126,535, SLVT 4.2 %
Synthesized cells                    93,028
Scan                                 80 chains, 28,373 flops, 128 to 360 a chain
Mutants killed, all and control      93.3 % (28 of 30), 85 % (17 of 20, 1 proved equivalent)
Coverage, lines and branches         99.24 %, 97.95 %
Router violations, 8_route, 9_eco    0, 0
===================================  ==========================================

Each slack is the smallest over the whole report file
(``timing/MODE/CORNER/setup.rpt`` or ``hold.rpt``). The worst setup path at
SS runs from ``u_packer1.beat_count_q[0]`` into write data pin 25 of transmit
FIFO 3's register file 2 through four hold delay cells that the flow's hold
repair put there for the macro's hold requirement at FF. The
worst hold path at FF is ``u_tracker.upper_less_q[335]`` to
``u_tracker.count_q[56]`` (+9.2 ps):

.. code-block:: text

   Startpoint: u_packer1.beat_count_q[0]$_SDFF_PP0_
   Endpoint: u_tx_fifo3.u_ram2.u_macro
                                           0.9206   data arrival time
                                           0.9350   data required time
                                           0.0143   slack (MET)
   Startpoint: u_tracker.upper_less_q[335]$_DFF_P_
   Endpoint: u_tracker.count_q[56]$_DFF_P_
                                           0.2080   data required time
                                          -0.2172   data arrival time
                                           0.0092   slack (MET)

The static drop on VSS is within the sign-off's 3 % limit but 0.5 mV over the
block's 2 % share of it (integration notes, section 4), at the clock leaf
buffer ``clkbuf_leaf_46__033390_`` at (87.9, 31.9) um. Release 1.1, on release
1.0's placement with the same grid, gave 10.8 mV. The grid was not reworked
for the new placement.

The mutant check passed, but three of its survivors lie in the tracker's new
check of early grants (91, 101 and 107 in the control set; 6 and 10 are
release 1.0's equivalent mutants). Section 6 gives the test that followed.

3. A new layout, not a functional ECO
=====================================

Release 1.1 went into release 1.0's routed layout as a functional ECO. The
mends of release 1.2 add 136 flops to the tracker and change the reset of the
register block's reply and access state, which a patch of that layout would
have had to carry, so the block was laid out anew from its RTL with the same
flow and floorplan scripts. Run route-6, the same flow on
release 1.1's RTL, closed at +3.68 ps at SS with no router violation and no
overflow, so the flow was taken as it stood. The functional ECO stage
(``flow/func_eco.tcl``, ``eco/``) stays in the tree, outside the build and
CI, and runs at commit 970969b.

=========  ===========================  ==========  =========  ========  ======
Run        RTL                          core WNS    link WNS   Hold FF   Cells
=========  ===========================  ==========  =========  ========  ======
route-6    release 1.1                  +3.68 ps    +88.66 ps  +10.02    92,211
route-7    mends without the check      +18.55 ps   +85.13 ps  +3.01     91,908
route-8    release 1.2                  +2.69 ps    +86.07 ps  +10.01    93,028
=========  ===========================  ==========  =========  ========  ======

The figures are the flow's final stage at SS (setup) and FF (hold, worst of
the three modes), and the cells those of synthesis. Route-7's ECO stage left
two hold endpoints below its 10 ps margin at +3.01 ps. It was superseded by
route-8 before it was looked into, because the tracker's check of early
grants (finding R5-1) was added to the RTL then. Route-8's placement gave
core_clk -5.7 ps, its global route +12.96 ps after repair with no overflow,
and its detailed route +2.75 ps and no violation, before the ECO stage added
198 hold delay cells.

4. The router gate
==================

``make check-routed`` took its router report from a fixed path, which was
``reports/9_eco.drc.rpt`` while ``final.odb`` came from the functional ECO
stage. It now takes ``ROUTER_REPORTS``, the reports of 8_route and 9_eco, and
fails when any of them holds a violation or is missing. On route-8 it passed.
Given the kept report with one violation in place of 9_eco's, and then a
report that does not exist, it failed:

.. code-block:: text

   $ make check-routed ROUTER_REPORTS="build/flow/reports/8_route.drc.rpt checks/routed/one_violation.rpt"
   FAIL flow_router_drc: 1 item(s)
        1 violations in checks/routed/one_violation.rpt
   make: *** [flow/flow.mk:285: check-routed] Error 1
   $ make check-routed ROUTER_REPORTS="build/flow/reports/8_route.drc.rpt build/flow/reports/10_func_eco.drc.rpt"
   FAIL check_routed could not run: [Errno 2] No such file or directory: 'build/flow/reports/10_func_eco.drc.rpt'

5. Tests of the mends
=====================

Each mend has a test of its own in the testbench. Run alone in the simulator
on release 1.1's RTL (commit 2b6bc89) and on release 1.2's, they gave the
lines below (first errors of each).

.. code-block:: text

   release 1.1, +test=csr_read_core_reset +seed=4
    9952.911 ns ERROR read of 000 with a core reset 15.0 ns into it for 26 cycles returned 00000000 (STATUS 000018f0 before)
   24657.911 ns ERROR 20 of 78 reads cut by a core reset returned a value of no state of the block
   release 1.1, +test=early_grant_empty_run +seed=6
    6913.111 ns ERROR early grant of run (60, 17) after its grant in the transfer without rows: ERROR: register 005 reads 00000020, expected 00000000 (mask ffffffff)
    7303.111 ns ERROR grant of run (61, 20) without rows after its early grant: ERROR: register 005 reads 00000020, expected 00000000 (mask ffffffff)
    8778.111 ns ERROR early grant that followed the grant of its empty run: credit record of chunk 60 peer 17 is 00, expected db (both copies of a grant)
   33998.111 ns ERROR transfer 27 not done after 20.0 us (sent 32 32 30 30, fabric 32 30)
   release 1.1, +test=chunk_over_slots +seed=9
   384503.111 ns ERROR chunk 0 complete with 8192 of 8193 segments in the fabric
   384573.111 ns ERROR COMPLETE ffffffffffffffff after the overflowing run, expected 0000000000fffffe (chunk 0 incomplete)
   384608.111 ns ERROR COMPLETE_COUNT after the overflowing run: register 00a reads 00000040, expected 00000017 (mask ffffffff)
   release 1.2, each of the three
   BENCH PASS

The early-grant test ends with a grant of N+1 that breaks rule L8 on a run
with rows after the start, which must set ``credit_collision``. The credit
unit's mend alone kept that grant without a flag, so the tracker's check at
allocation was added. That check also flags the record of transfer 55 that
the pair_mismatch run leaves on a run with rows into transfer 54, and that
run's expectation at the end of transfer 54 now includes the flag.

Run access-time-1 (``runs/runs.rst``) timed the register master of the
testbench for the interface specification, section 4.5.

6. Surviving mutants of the new check
=====================================

Run signoff-10's mutant check passed its bars (28 of 30, and 17 of 20 in
control with one proved equivalent), but three control survivors lie in the
tracker's new check of early grants:

.. code-block:: text

   survivor 91 (control): rtl/egx_tracker.sv:290: 'credit_valid_q && credit_index_q == 3'(w)' stuck at 1, in the logic of u_tracker.early_seen_q
   survivor 101 (control): rtl/egx_tracker.sv:287: u_tracker.split_valid_q stuck at 1 in 'split_valid_q && split_index_q == 3'(w)', in the logic of u_tracker.rows_seen_q
   survivor 107 (control): rtl/egx_tracker.sv:287: 'split_index_q == 3'(w)' inverted in 'split_valid_q && split_index_q == 3'(w)', in the logic of u_tracker.rows_seen_q

Commit ee099a6 gave chunk 60 of the case empty_run a row at the peer in peer
17's place of every other word of eight peers. With each change made by hand
to all eight words of the loop, early_grant_empty_run failed in the
simulator, and it passed on the RTL. Run fn-11, the sign-off's function
checks on that commit (00:07 to 00:28), passed, but the same three mutants
survived. The sign-off's mutated model showed why: mutant 107 inverts the
word index in the enable of one bit only (bit 60, word 7 place 4), and the
case had early records in one word. Commit ca976d5 gives chunk 60 a row at
every peer of word 7 and chunk 61 at every peer of word 6, and every peer
whose runs with rows in transfer 26 are granted grants its run of chunk 60
(peers below 56) or 61 (56 to 63) without rows early in 27 before either
chunk is allocated. A count taken from the wrong word then meets an early
record at every place but those of peers 3 and 30. The test passed on the
RTL and failed with the inversion of bit 60 made by hand. Run fn-13 on that
commit (01:05 to 01:17) passed with 28 of 30 and 19 of 20 in control:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 491 s
   PASS  coverage     3 of 3 items passed, 504 s
   PASS  mutants      2 of 2 items passed, 732 s
           note: survivor 6 (all): rtl/egx_sram_256x128.sv:14: u_split.macro_ce_q[1] stuck at 1 at pin ce_in of u_split.u_table_odd.u_macro
           note: survivor 10 (all): rtl/egx_reorder.sv:371: 'rd_flit[0] == 1'(b)' stuck at 1, in the logic of u_reorder3.g_bank[0].read_hit
           note: survivor 101 (control): rtl/egx_tracker.sv:287: u_tracker.split_valid_q stuck at 1 in 'split_valid_q && split_index_q == 3'(w)', in the logic of u_tracker.rows_seen_q

Mutant 101 stays open. The valid qualifier matters only when another split
unit operation with the same word index follows the allocation's read
within three cycles, which no test arranges. A run between fn-11 and fn-13
(fn-12) tried rows at peer 9w and was replaced.

7. DRC draws
============

The drc check draws 204 of the die's 1,020 windows. Besides run signoff-10's
default draw, ``signoff run signoff/egx.toml --only drc --seed N -j 4`` with
its own ``--out`` drew three others in the same clone, beside the sign-off.

==========  ========  =======  ======  =======
Draw        Status    Windows  Judged  Stock
==========  ========  =======  ======  =======
default     pass      204      0       161,314
seed-1      pass      204      0       160,323
seed-2      pass      204      0       161,096
seed-3      pass      204      0       160,394
==========  ========  =======  ======  =======

No marker fell in a judged rule in any draw. The stock markers lie in the 16
rules that stock blocks break too, which the check does not judge.
``flow/drc_windows.py``, which places each drawn window on the die's grid from
the median centre of its shapes, stopped on seed-1 with ``window201.gds lands
on window 18,8 a second time``, so the union of the draws was not counted and
no window table was written for release 1.2.

8. Not run or open
==================

* Release 1.2's static drop on VSS (13.1 mV, 2.07 %) is within the 3 % limit
  but over the block's 2 % share. The grid was not reworked for the new
  placement.
* Mutant 101 survives (section 6). The whole sign-off was not run again on
  commit ca976d5, whose change is to the bench case alone.
* The sign-off part was run again without the make, in the same clone, after
  the first start found no lock beside the clone (section 1). The own checks
  ran once, in that make.
* The flow does not check slew and load without case analysis. Release 1.1's
  functional ECO stage did, and that stage is not part of release 1.2's flow.
* Route-7's two hold endpoints below the ECO stage's margin were not looked
  into, because route-8 superseded it.
* The layout was built once per RTL. Whether a clean ``make all`` of commit
  2746ae0 rebuilds route-8's final DEF and GDS byte for byte was not
  compared; CI runs such a build.
* The hand-off LEF was not compared with release 1.1's, whose build was not
  at hand. ``make check-handoff-views`` checked it against the pin order,
  ports and die.
* The union of the four DRC draws was not counted (section 7).
