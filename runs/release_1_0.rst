.. ----------------------------------------------------------------------------
.. release_1_0.rst: release 1.0 of egx
.. ----------------------------------------------------------------------------

=====================================
Release 1.0: run signoff-6 and views
=====================================

Release 1.0 is commit 0360a9e. The repository keeps no tags, so releases are
named by commit in the README's release table. Run signoff-6 is ``make signoff
SIGNOFF_FLAGS="-j 6 --record"`` in a clean clone of that commit, with the flow's
thread count pinned at eight (``NUM_CORES``). The clone rebuilt run ir-a2's
layout: its final GDS, DEF, netlist and SPEF equal ir-a2's byte for byte, and
so do the GDS, DEF and netlist that CI run ci-1548637 built from a later
commit. The flow took
19 minutes to the GDS and the hand-off two more. The sign-off part took
10,568 s at six jobs, and the whole make 205 minutes. The run wrote
``runs/signoff.csv``.

1. Sign-off
===========

Every own check passed, the floorplan check with no failed and no open item.
The run's lines are given below (notes left out but for the mutant survivors
and the DRC windows).

.. code-block:: text

   PASS floorplan check, 0 failed, 0 open
   check_clock: PASS
   PASS scan: 80 chains, 28236 flops, 398 edges, 6 s, final.v
   PASS capture: 15 clocks, two pulses at each of 13 gates, 400 and 16 shift edges, 10 s, final.v
   PASS cells: SLVT 3.2 % of 124863 cells, limit 35 %
   xprop: PASS
   PASS lef_order: 12 checks of build/handoff/egx.lef, 4419 pins
   PASS chain_table: 80 chains, 28236 flops, lengths 128 to 358, 46 complementing, equal to build/flow/scan_chains.txt, 7 s
   check_handoff_sdc: PASS
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    6 of 6 items passed, 81 s
   PASS  design       14 of 14 items passed, 129 s
   PASS  grid         7 of 7 items passed, 185 s
   PASS  placement    4 of 4 items passed, 236 s
   PASS  equiv        6 of 6 items passed, 445 s
   PASS  rtl          6 of 6 items passed, 466 s
   PASS  lvs          7 of 7 items passed, 677 s
   PASS  crossings    12 of 12 items passed, 875 s
   PASS  bench        18 of 18 items passed, 1106 s
   PASS  coverage     3 of 3 items passed, 1107 s
   PASS  parasitics   3 of 3 items passed, 1427 s
   PASS  electrical   19 of 19 items passed, 1428 s
   PASS  slack        57 of 57 items passed, 1433 s
   PASS  corners      14 of 14 items passed, 1434 s
   PASS  power        5 of 5 items passed, 1434 s
   PASS  ir           2 of 2 items passed, 1738 s
   PASS  macros       19 of 19 items passed, 1801 s
   PASS  gatesim      24 of 24 items passed, 1909 s
   PASS  routing      5 of 5 items passed, 2150 s
   PASS  mutants      2 of 2 items passed, 3031 s
           note: survivor 5 (all): rtl/egx_sram_256x128.sv:14: u_split.macro_ce_q[1] stuck at 1 at pin ce_in of u_split.u_table_odd.u_macro
           note: survivor 9 (all): rtl/egx_reorder.sv:371: 'rd_flit[0] == 1'(b)' stuck at 1, in the logic of u_reorder3.g_bank[0].read_hit
   PASS  drc          3 of 3 items passed, 3036 s
           note: the deck ran on 204 of the die's 1020 windows; --seed draws others
           note: 160089 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed, 10560 s
   PASS  clocks       27 of 27 items passed, 10562 s
   PASS  constrained  26 of 26 items passed, 10563 s
   PASS  sdc          35 of 35 items passed, 10568 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS egx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: exit 0, sign-off: exit 0

The figures of the run are listed below.

===================================  ==========================================
Figure                               Value
===================================  ==========================================
Setup slack, func, SS / TT / FF      +23.4 / +138.9 / +194.0 ps
Hold slack, func, SS / TT / FF       +20.5 / +13.8 / +8.2 ps
Shift setup SS, hold FF              +106.8 ps, +8.2 ps
Capture setup SS, hold FF            +23.4 ps, +8.2 ps
Static drop at SS, VDD               9.29 mV (1.47 %) at _109014_
Static drop at SS, VSS               10.8 mV (1.71 %) at clkbuf_leaf_10__033263_
Power at SS                          481.9 mW, 417.5 mW of it macros
Die and core area                    96,581 um2 (goal at most 97,000), 93,585 um2
Placed cells, cell area              124,863, 19,045 um2 (63.1 % utilization)
Synthesized cells                    92,099
Signal wire length                   1,215,590 um
Router violations, DRC markers       0, 0 in judged rules
Mutants killed, all and control      93.3 % (28 of 30), 100 % (20 of 20)
Link utilization, transmit, receive  100 %, 100 %
===================================  ==========================================

2. Hand-off
===========

``make signoff`` builds ``make all``, which includes ``make handoff``, so the
views below come from the same build. Their checks (``check-handoff-views``,
``check-handoff-sdc``) passed among the own checks.

==============================  ============  ==================================
File                            Bytes         Contents
==============================  ============  ==================================
``egx.gds``                     172,146,744   layout
``egx.lef``                     713,227       abstract, 4,417 signal pins in
                                              the switch's order, VDD and VSS
``egx.v``                       16,381,580    routed netlist
``egx_slow.lib``                10,975,643    timing model at SS
``egx_typical.lib``             11,272,447    timing model at TT
``egx_fast.lib``                11,267,581    timing model at FF
``egx_slow.spef``               182,482,345   parasitics, one copy a corner,
``egx_typical.spef``            182,482,345   all three equal
``egx_fast.spef``               182,482,345
``sdc/egx_func.sdc``            1,967,302     functional mode
``sdc/egx_shift.sdc``           1,972,542     scan shift
``sdc/egx_capture.sdc``         1,966,296     at-speed capture
``egx_scan_chains.txt``         14,296        chain table for people
``egx_scan_chains.csv``         10,899        chain table for tools
==============================  ============  ==================================

The hand-off SDCs were read in fresh sessions of OpenSTA's ``sta`` with the
hand-off netlist, SPEF and the kit's Liberty alone (``make check-handoff-sdc``
on the release build, against run signoff-6's report). The table below sets
the worst slacks against the sign-off's, in ps.

=======  ======  ==========  ===========  =========  ===========
Mode     Corner  Setup sta   Setup        Hold sta   Hold
                             sign-off                sign-off
=======  ======  ==========  ===========  =========  ===========
func     SS      17.61       23.42        17.09      20.55
func     FF      193.95      193.99       9.98       8.21
shift    SS      101.45      106.78       17.09      20.55
shift    FF      227.66      228.28       9.92       8.21
capture  SS      17.61       23.42        17.09      20.55
capture  FF      193.95      193.99       9.98       8.21
=======  ======  ==========  ===========  =========  ===========

At FF, where hold binds, the plain timer reads 1.7 ps more hold slack than
the sign-off, and at SS 3.5 ps less.

Setup at SS reads 5 to 6 ps less in the plain timer, because the hand-off SPEF
is the flow's extraction and the sign-off extracts its own, with other via
resistances. With the sign-off's SPEF the same SDCs gave the sign-off's figures
within 1.1 ps on run signoff-5's layout.

3. DRC windows
==============

The drc check draws 204 of the die's 1,020 windows, and the draw favours
windows that hold more wires, so draws overlap. Run signoff-6 drew the default
windows, and ``signoff run --only drc --seed N`` with its own ``--out`` and
three jobs drew six others on run ir-a2's GDS, which equals the release GDS. The table below
comes from ``flow/drc_windows.py``.

==========  ========  =======  ====  ======  =======
Run         Status    Windows  New   Judged  Stock
==========  ========  =======  ====  ======  =======
signoff-6   pass      204      204   0       160,089
seed 1      pass      204      117   0       160,143
seed 2      pass      204      71    0       160,708
seed 3      pass      204      51    0       158,223
seed 4      pass      204      40    0       158,497
seed 5      pass      204      33    0       160,704
seed 6      pass      204      25    0       159,886
==========  ========  =======  ====  ======  =======

Together the seven draws reached 541 of the 1,020 windows (53.0 %). Each
window's column and row is listed in ``runs/drc_windows.csv``, which
``flow/drc_windows.py`` generated from the runs' drc folders.

No marker fell in a judged rule in any run. The stock markers lie in 15 rules
that stock blocks break too, which the check does not judge.

4. Not run or open
==================

* 479 of the die's 1,020 windows were never drawn by the DRC check. The draw
  favours windows with more wires, so the rest hold few.
* LVS traces metal and vias to every pin, and no device is extracted, because
  the kit has no LVS deck.
* The timing views of the macros are typical-only, so every macro path and the
  static drop are estimates (integration notes, section 8).
* Review finding R4-1 is open: an abort leaves up to two queued segments in
  the packer, which are still read and sent against the interface
  specification (section 4.3). It is not reproduced by a test, and its fix
  changes the frozen RTL.
* The flow repairs slew with the modes' case analysis applied, so a net held
  constant by it gets no slew repair (run ir-a1, ``route_ir_grid.rst``). The
  release has no such net, as the electrical check shows.
