.. ----------------------------------------------------------------------------
.. release_1_1.rst: release 1.1 of egx, its sign-off
.. ----------------------------------------------------------------------------

==========================================
Release 1.1: functional ECO for R4-1
==========================================

Release 1.1 fixes review finding R4-1 (an abort left up to two queued segments
in the packers) as a functional ECO on release 1.0's routed layout
(``runs/func_eco_1_1.rst``). Its layout, views and figures come from commit
cb79e44. Run signoff-8 is its whole sign-off: ``make signoff
SIGNOFF_FLAGS="-j 6 --record"`` in a clean clone of that commit, with the
specification's lock copied beside the clone again and an empty build folder.
The run had not ended when this record was written: every check that had
ended passed, and the constraint audit of the capture mode was still running
(section 1). Release 1.1 is therefore not yet signed off, and release 1.0
(commit 0360a9e, run signoff-6) stays the current release.

1. Run signoff-8
================

The make rebuilt the block from the committed files: both syntheses (the new
RTL and release 1.0's RTL as the ECO base), the flow to the stage 9_eco, the
functional ECO stage 10_func_eco, fill, the GDS and the hand-off views took 45
minutes (21:33 to 22:18), and the project's own checks 18 minutes. The
sign-off run started at 22:37 and was still running when this record was written (03:13). The
sign-off runs its constraint audits at SS two at a time, in the order of the
modes in the configuration: those of func and shift ran from 23:17 to 01:30
and to 01:24, and that of capture started at 01:24. Seen from its report
file, the capture audit traced 30 to 170 ports a minute; it ended its first
pass over the 4,247 ports at 02:22, and at 03:13 it had passed 2783 ports of
the second. The ECO stage's own line:

.. code-block:: text

   func_eco: 80 cells added, 137 nets rerouted, 0 router violations, 0 nets over the slew or load limit without case analysis

The ECO stage's figures equal those of run signoff-7's build (core_clk +9.64
ps at SS, hold +9.99 ps at FF), and so do all the sign-off figures in
section 2.

The sign-off printed these lines (notes shortened to those that bear on the
release):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 119 s
   PASS  placement    4 of 4 items passed, 157 s
   PASS  structure    6 of 6 items passed, 166 s
   PASS  design       14 of 14 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 462 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  grid         7 of 7 items passed, 545 s
   PASS  frozen       4 of 4 items passed, 564 s
   PASS  lvs          7 of 7 items passed, 1592 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    12 of 12 items passed, 1842 s
   PASS  parasitics   3 of 3 items passed, 2453 s
   PASS  electrical   19 of 19 items passed, 2455 s
   PASS  rtl          6 of 6 items passed, 2457 s
   PASS  slack        57 of 57 items passed, 2469 s
           note: paths that touch fakeram7_256x256, fakeram_256x128, fakeram_256x64 and 1 more are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 2469 s
   PASS  power        5 of 5 items passed, 2502 s
   PASS  coverage     3 of 3 items passed, 2572 s
   PASS  bench        18 of 18 items passed, 2702 s
           note: no run toggles the clock scan_clk
   PASS  ir           2 of 2 items passed, 3516 s
   PASS  routing      5 of 5 items passed, 3579 s
   PASS  macros       19 of 19 items passed, 3704 s
   PASS  gatesim      24 of 24 items passed, 3799 s
   PASS  mutants      2 of 2 items passed, 5436 s
           note: survivor 5 (all): rtl/egx_sram_256x128.sv:14: u_split.macro_ce_q[1] stuck at 1 at pin ce_in of u_split.u_table_odd.u_macro
           note: survivor 9 (all): rtl/egx_reorder.sv:371: 'rd_flit[0] == 1'(b)' stuck at 1, in the logic of u_reorder3.g_bank[0].read_hit
   PASS  drc          3 of 3 items passed, 5449 s
           note: the deck ran on 204 of the die's 1020 windows; --seed draws others
           note: 160133 markers lie in 15 rules that stock blocks break too, and are not judged
   (sdc, constrained, exceptions, clocks, levels, goals, faults, record and
    the verdict had not been printed)

The two surviving mutants are release 1.0's, both equivalent (plan, section
12). The own checks, run by the same make before the sign-off, printed the
lines below (two of the routed-layout check's 22 passing items shown). Both
equivalence jobs, the synthesized netlist against the RTL and the final
netlist against the synthesized one, ended equivalent with exit 0.

.. code-block:: text

   PASS floorplan check, 0 failed, 0 open
   PASS flow_unrouted
   PASS flow_macros
   check_clock: PASS
   PASS scan: 80 chains, 28237 flops, 399 edges, 32 s, final.v
   PASS capture: 15 clocks, two pulses at each of 13 gates, 400 and 16 shift edges, 21 s, final.v
   PASS cells: SLVT 3.3 % of 124943 cells, limit 35 %
   xprop: PASS
   equivalence: netlist against the reference
   equivalence: final netlist against the synthesized netlist, which equiv-synth proved
   PASS lef_order: 12 checks of build/handoff/egx.lef, 4419 pins
   PASS chain_table: 80 chains, 28237 flops, lengths 128 to 359, 47 complementing, equal to build/flow/10_func_eco.chains.txt, 11 s
   check_handoff_sdc: PASS
   PASS abort mutants

``runs/signoff.csv`` holds the figures that the run recorded.

2. Figures
==========

From run signoff-8's reports and the own checks of the same make. Each equals
run signoff-7's and agrees with release 1.0's (run signoff-6) within 0.2 ps
or is equal, because the patch sits off the worst paths.

===================================  ==========================================
Figure                               Value
===================================  ==========================================
Setup slack, func, SS / TT / FF      +23.4 / +138.7 / +194.3 ps
Hold slack, func, SS / TT / FF       +20.4 / +13.8 / +8.3 ps
Shift setup SS / TT / FF             +106.8 / +193.2 / +228.3 ps
Shift hold SS / TT / FF              +20.4 / +13.8 / +8.3 ps
Capture setup SS, hold FF            +23.4 ps, +8.3 ps
Static drop at SS, VDD and VSS       9.29 mV (1.47 %), 10.8 mV (1.71 %)
Power at SS, sustained workload      not read: the run writes its figures at its end
Insertion delay and skew at SS       core_clk 342.7 / 23.8 ps, link_clk 271.5 / 17.1 ps
Insertion delay and skew at FF       core_clk 224.1 / 22.1 ps, link_clk 179.7 / 14.9 ps
Cells in the final netlist           124,943 (80 more than release 1.0), SLVT 3.3 %
Synthesized cells of the new RTL     92,211, 28,261 flops
Scan                                 80 chains, 28,237 flops, 128 to 359 a chain
Router violations                    0
===================================  ==========================================

Each slack is the smallest over the whole report file
(``timing/MODE/CORNER/setup.rpt`` or ``hold.rpt``), not its first path.

3. Worst paths
==============

The worst setup path at SS and the worst hold path at FF of each mode, as
lines cut from run signoff-8's reports (``timing/MODE/SS/setup.rpt`` and
``timing/MODE/FF/hold.rpt``): the start and end points, the clock pins of the
launching and capturing registers, the terms of the required time and the
slack. Times are in ns.

.. code-block:: text

   == timing/func/SS/setup.rpt
   Startpoint: u_tracker.split_word_q[94]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_tracker.quad_sum_q[29]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Type: max
                       0.0492    0.0015    0.3293 ^ u_tracker.split_word_q[94]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                           0.9340   data arrival time
                       0.0426    0.0026    0.9613 ^ u_tracker.quad_sum_q[29]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0200    0.9413   clock uncertainty
                                 0.0385    0.9798   clock reconvergence pessimism
                                -0.0225    0.9574   library setup time
                                           0.9574   data required time
                                          -0.9340   data arrival time
                                           0.0234   slack (MET)

   == timing/shift/SS/setup.rpt
   Startpoint: u_occ_core.pulse_q[0]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_gate_core_plane2.u_cell
             (rising edge-triggered flip-flop clocked by scan_clk)
   Path Type: max
                       0.0173    0.0000    0.0000 ^ u_occ_core.pulse_q[0]$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_SL)
                                           0.4394   data arrival time
                                 0.6000    0.6000   max_delay
                                -0.0538    0.5462   library setup time
                                           0.5462   data required time
                                          -0.4394   data arrival time
                                           0.1068   slack (MET)

   == timing/capture/SS/setup.rpt
   Startpoint: u_tracker.split_word_q[94]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_tracker.quad_sum_q[29]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Type: max
                       0.0492    0.0015    0.3293 ^ u_tracker.split_word_q[94]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                           0.9340   data arrival time
                       0.0426    0.0026    0.9613 ^ u_tracker.quad_sum_q[29]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0200    0.9413   clock uncertainty
                                 0.0385    0.9798   clock reconvergence pessimism
                                -0.0225    0.9574   library setup time
                                           0.9574   data required time
                                          -0.9340   data arrival time
                                           0.0234   slack (MET)

   == timing/func/FF/hold.rpt
   Startpoint: u_packer0.in_segment_q$_SDFFE_PP0P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_tx_fifo0.u_ram2.u_macro
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Type: min
                       0.0258    0.0018    0.1785 ^ u_packer0.in_segment_q$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                                           0.3018   data arrival time
                       0.0304    0.0024    0.2422 ^ u_tx_fifo0.u_ram2.u_macro/wclk (fakeregfile_64x64)
                                 0.0080    0.2502   clock uncertainty
                                -0.0067    0.2435   clock reconvergence pessimism
                                 0.0500    0.2935   library hold time
                                           0.2935   data required time
                                          -0.3018   data arrival time
                                           0.0083   slack (MET)

   == timing/shift/FF/hold.rpt
   Startpoint: u_packer0.in_segment_q$_SDFFE_PP0P_
               (rising edge-triggered flip-flop clocked by scan_clk)
   Endpoint: u_tx_fifo0.u_ram2.u_macro
             (rising edge-triggered flip-flop clocked by scan_clk)
   Path Type: min
                       0.0258    0.0018    0.2252 ^ u_packer0.in_segment_q$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                                           0.3485   data arrival time
                       0.0304    0.0024    0.2945 ^ u_tx_fifo0.u_ram2.u_macro/wclk (fakeregfile_64x64)
                                 0.0080    0.3025   clock uncertainty
                                -0.0122    0.2903   clock reconvergence pessimism
                                 0.0500    0.3403   library hold time
                                           0.3403   data required time
                                          -0.3485   data arrival time
                                           0.0083   slack (MET)

   == timing/capture/FF/hold.rpt
   Startpoint: u_packer0.in_segment_q$_SDFFE_PP0P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_tx_fifo0.u_ram2.u_macro
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Type: min
                       0.0258    0.0018    0.1785 ^ u_packer0.in_segment_q$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                                           0.3018   data arrival time
                       0.0304    0.0024    0.2422 ^ u_tx_fifo0.u_ram2.u_macro/wclk (fakeregfile_64x64)
                                 0.0080    0.2502   clock uncertainty
                                -0.0067    0.2435   clock reconvergence pessimism
                                 0.0500    0.2935   library hold time
                                           0.2935   data required time
                                          -0.3018   data arrival time
                                           0.0083   slack (MET)

The worst hold path in every mode ends at a transmit FIFO register file,
whose timing view asks for 50 ps of hold, and starts at a packer register
whose net is not among those that the ECO stage touched
(``build/flow/reports/10_func_eco.nets.txt``); release 1.0's worst hold at FF
was +8.2 ps. The worst
shift setup path is the capture pulse register into a clock gate, under the
0.6 ns max_delay that the shift constraints give it.

4. DRC draws
============

The drc check draws 204 of the die's 1,020 windows. Besides run signoff-8's
default draw, ``signoff run signoff/egx.toml --only drc --seed N -j 4`` with
its own ``--out`` drew three others on the same build's GDS, beside the
whole run. The table below comes from ``flow/drc_windows.py``, which also
wrote ``runs/drc_windows_1_1.csv`` (each window's column and row).

==========  ========  =======  ====  ======  =======
Draw        Status    Windows  New   Judged  Stock
==========  ========  =======  ====  ======  =======
seed-1      pass      204      204   0       160,199
seed-2      pass      204      108   0       160,740
seed-3      pass      204      77    0       158,265
==========  ========  =======  ====  ======  =======

Together the draws reached 389 of the 1,020 windows (38.1 %).

No marker fell in a judged rule in any draw. The stock markers lie in the 15
rules that stock blocks break too, which the check does not judge.

5. Run signoff-7
================

Run signoff-7 was the first sign-off of release 1.1's layout and was made in
steps; it found the faults of section 6, whose fixes are in commit cb79e44.

1. ``make signoff SIGNOFF_FLAGS="-j 6 --record"`` in a clean clone of commit
   205a199 built the flow (32 minutes to the hand-off). Its own checks were
   stopped when a later change of ``tools/tools.mk`` made the clock tree stage
   stale, since that stage's stamp reads the whole file.
2. The sign-off's netlist reader refused the layout, because each new cell of
   the patch drove a net of its own name. Commit 8e650f4 renamed the nets; the
   stages from 10_func_eco on were rebuilt in the same build.
3. ``signoff run`` on that layout passed every check that ended except
   mutants, which could not build the forced-abort bench. Commit 12217c3 took
   that bench out of the sign-off, and ``signoff run --only mutants`` then
   passed. The constraint audits had not ended when the run was stopped.
4. The routed-layout check found the 48 macros PLACED instead of FIXED. Commit
   40138e9's fix, built from the same 9_eco, gave hand-off views equal to
   signoff-7's byte for byte.

Every figure of signoff-7 that was read equals signoff-8's.

6. Faults found on the way
==========================

* The forced-abort bench reaches into the block, which the sign-off's mutant
  check cannot build, because it flattens the design. It was registered as an
  extra bench and is now run by ``make check-abort-mutants`` alone.
* Each new cell drove a net of its own name, which the sign-off's netlist
  reader refuses.
* The ECO stage released the macros and tap cells that 9_eco held locked.
* The clock tree stage's stamp reads all of ``tools/tools.mk``, so a change to
  the equivalence recipe there makes the whole layout stale. A clean build is
  not affected, but a build in progress is. Open.

7. Not run or open
==================

* The end of run signoff-8: the constraint audit of capture, and with it
  the checks sdc, constrained, exceptions and clocks, then levels, goals,
  faults, record and the verdict. Release 1.1 is not signed off until a whole
  run ends in SIGNOFF PASS.
* A trial (``signoff run --only sdc`` with a copy of the configuration that
  lists capture first, stopped once its audits had begun) started the capture
  and func audits together. Listing capture first would shorten a whole run
  by the length of one audit, but whether the mode order changes any other
  check was not tried, and the configuration is unchanged.
* The DRC draws ran beside the sign-off from 22:42 to 01:46. Its checks ended
  later than in run signoff-6 (LVS at 1,592 s against 677 s, DRC at 5,449 s
  against 3,036 s), which the draws beside it probably caused in part. A whole
  run is best made alone.
* The default DRC draw of signoff-8 is not in the windows table, since its
  report file is written only at the run's end; its line above gives 204
  windows and no judged marker. Seeds 4 to 6 were not drawn (seed 4 was
  stopped).
* CI (``.ci/run`` on a clean clone of commit cb79e44) passed in 2,985 s.
* Release 1.0's commit was not rebuilt again. Its layout up to 9_eco is
  rebuilt by this flow from release 1.0's RTL (``runs/func_eco_1_1.rst``),
  and that was not compared byte for byte in this run.
