.. ----------------------------------------------------------------------------
.. release_1_1.rst: release 1.1 of egx, its sign-off
.. ----------------------------------------------------------------------------

==========================================
Release 1.1: functional ECO for R4-1
==========================================

Release 1.1 fixes review finding R4-1 (an abort left up to two queued segments
in the packers) as a functional ECO on release 1.0's routed layout
(``runs/func_eco_1_1.rst``). It is commit 970969b. Run signoff-9 is its whole
sign-off: ``make signoff SIGNOFF_FLAGS="-j 6 --record"`` in a clean clone of
that commit, with the specification's lock copied beside the clone again, an
empty build folder and no other run on the machine. It ended in SIGNOFF PASS
in func, shift and capture at every corner (section 1), so release 1.1 is
signed off and is the current release.

Commit 970969b differs from commit cb79e44, whose run signoff-8 had not ended
(section 5), only in records and documents. Both clones built the same block:
the final GDS, DEF, netlist, SPEF and the ECO stage's database of signoff-9's
build equal signoff-8's byte for byte, and so does every file of the hand-off
folder (compared by SHA-256).

1. Run signoff-9
================

The make rebuilt the block from the committed files: both syntheses (the new
RTL and release 1.0's RTL as the ECO base), the flow to the stage 9_eco, the
functional ECO stage 10_func_eco, fill, the GDS and the hand-off views, and
then the project's own checks, took 61 minutes (04:32 to 05:33). The sign-off
run started at 05:33 and ended at 10:51 (19,078 s); the whole make took 379
minutes. The sign-off runs its constraint audits at SS two at a time, in the
order of the modes in the configuration: those of func and shift ran from
06:12 to 08:34 and to 08:31, and that of capture from 08:31 to about 10:51.
The ECO stage's own line:

.. code-block:: text

   func_eco: 80 cells added, 137 nets rerouted, 0 router violations, 0 nets over the slew or load limit without case analysis

The sign-off printed these lines (notes shortened to those that bear on the
release):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 140 s
   PASS  placement    4 of 4 items passed, 140 s
   PASS  structure    6 of 6 items passed, 165 s
   PASS  design       14 of 14 items passed, 236 s
   PASS  grid         7 of 7 items passed, 485 s
   PASS  frozen       4 of 4 items passed, 529 s
   PASS  equiv        6 of 6 items passed, 685 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  rtl          6 of 6 items passed, 686 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  lvs          7 of 7 items passed, 879 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  coverage     3 of 3 items passed, 1398 s
   PASS  parasitics   3 of 3 items passed, 2354 s
   PASS  electrical   19 of 19 items passed, 2357 s
   PASS  slack        57 of 57 items passed, 2368 s
           note: paths that touch fakeram7_256x256, fakeram_256x128, fakeram_256x64 and 1 more are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 2368 s
   PASS  bench        18 of 18 items passed, 2590 s
           note: no run toggles the clock scan_clk
   PASS  crossings    12 of 12 items passed, 2596 s
   PASS  power        5 of 5 items passed, 3107 s
           note: the power of fakeram_256x64, fakeram7_256x256, fakeram_256x128, fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  macros       19 of 19 items passed, 3399 s
   PASS  ir           2 of 2 items passed, 3601 s
   PASS  gatesim      24 of 24 items passed, 4207 s
   PASS  routing      5 of 5 items passed, 4400 s
   PASS  mutants      2 of 2 items passed, 5949 s
           note: survivor 5 (all): rtl/egx_sram_256x128.sv:14: u_split.macro_ce_q[1] stuck at 1 at pin ce_in of u_split.u_table_odd.u_macro
           note: survivor 9 (all): rtl/egx_reorder.sv:371: 'rd_flit[0] == 1'(b)' stuck at 1, in the logic of u_reorder3.g_bank[0].read_hit
   PASS  drc          3 of 3 items passed, 6030 s
           note: the deck ran on 204 of the die's 1020 windows; --seed draws others
           note: 160133 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed, 19062 s
   PASS  clocks       27 of 27 items passed, 19066 s
   PASS  constrained  26 of 26 items passed, 19068 s
           note: timed by set_max_delay alone, with no port budget: occ_start, rst_core_n, rst_link_n, rst_reg_n
   PASS  sdc          35 of 35 items passed, 19078 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS egx: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks: exit 0, sign-off: exit 0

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
   PASS scan: 80 chains, 28237 flops, 399 edges, 12 s, final.v
   PASS capture: 15 clocks, two pulses at each of 13 gates, 400 and 16 shift edges, 8 s, final.v
   PASS cells: SLVT 3.3 % of 124943 cells, limit 35 %
   xprop: PASS
   equivalence: netlist against the reference
   equivalence: final netlist against the synthesized netlist, which equiv-synth proved
   PASS lef_order: 12 checks of build/handoff/egx.lef, 4419 pins
   PASS chain_table: 80 chains, 28237 flops, lengths 128 to 359, 47 complementing, equal to build/flow/10_func_eco.chains.txt, 9 s
   check_handoff_sdc: PASS
   PASS abort mutants

``runs/signoff.csv`` holds the figures that the run recorded.

2. Figures
==========

From run signoff-9's reports and the own checks of the same make. Each equals
run signoff-8's, as far as that run read it, and agrees with release 1.0's (run
signoff-6) within 0.2 ps or is equal, because the patch sits off the worst
paths.

===================================  ==========================================
Figure                               Value
===================================  ==========================================
Setup slack, func, SS / TT / FF      +23.4 / +138.7 / +194.3 ps
Hold slack, func, SS / TT / FF       +20.4 / +13.8 / +8.3 ps
Shift setup SS / TT / FF             +106.8 / +193.2 / +228.3 ps
Shift hold SS / TT / FF              +20.4 / +13.8 / +8.3 ps
Capture setup SS, hold FF            +23.4 ps, +8.3 ps
Static drop at SS, VDD and VSS       9.29 mV (1.47 %), 10.8 mV (1.71 %)
Power at SS, sustained workload      481.9 mW, 417.5 mW of it macros
Insertion delay and skew at SS       core_clk 342.7 / 23.8 ps, link_clk 271.5 / 17.1 ps
Insertion delay and skew at FF       core_clk 224.1 / 22.1 ps, link_clk 179.7 / 14.9 ps
Cells in the final netlist           124,943 (80 more than release 1.0), SLVT 3.3 %
Synthesized cells of the new RTL     92,211, 28,261 flops
Scan                                 80 chains, 28,237 flops, 128 to 359 a chain
Mutants killed, all and control      93.3 % (28 of 30), 100 % (20 of 20)
Router violations                    0
===================================  ==========================================

Each slack is the smallest over the whole report file
(``timing/MODE/CORNER/setup.rpt`` or ``hold.rpt``), not its first path.

3. Worst paths
==============

The worst setup path at SS and the worst hold path at FF of each mode, as
lines cut from run signoff-9's reports (``timing/MODE/SS/setup.rpt`` and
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
was +8.2 ps. The worst shift setup path is the capture pulse register into a
clock gate, under the 0.6 ns max_delay that the shift constraints give it.

4. DRC draws
============

The drc check draws 204 of the die's 1,020 windows. Besides run signoff-9's
default draw, ``signoff run signoff/egx.toml --only drc --seed N -j 4`` with
its own ``--out`` drew three others on signoff-8's GDS, which equals
signoff-9's byte for byte. The table below comes from
``flow/drc_windows.py``, which also wrote ``runs/drc_windows_1_1.csv`` (each
window's column and row).

==========  ========  =======  ====  ======  =======
Draw        Status    Windows  New   Judged  Stock
==========  ========  =======  ====  ======  =======
default     pass      204      204   0       160,133
seed-1      pass      204      117   0       160,199
seed-2      pass      204      71    0       160,740
seed-3      pass      204      51    0       158,265
==========  ========  =======  ====  ======  =======

Together the draws reached 443 of the 1,020 windows (43.4 %).

No marker fell in a judged rule in any draw. The stock markers lie in the 15
rules that stock blocks break too, which the check does not judge.

5. Runs signoff-7 and signoff-8
===============================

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

Run signoff-8 was ``make signoff SIGNOFF_FLAGS="-j 6 --record"`` in a clean
clone of commit cb79e44. Its build took 45 minutes and its own checks 18, and
every sign-off check that ended passed with the figures of section 2. Three
DRC draws ran beside it, and its checks ended later than in run signoff-6
(LVS at 1,592 s against 677 s, DRC at 5,449 s against 3,036 s). Its
constraint audits of func and shift ran from 23:17 to 01:30 and to 01:24,
and that of capture, which started at 01:24, was still running at 03:13, and
the run was stopped before it ended, so the checks sdc, constrained,
exceptions, clocks, levels, goals, faults, record and the verdict were not
printed.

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

* The sign-off part took 19,078 s, most of it in the constraint audits,
  which took about 2 h 20 min each on this machine's 2.0 GHz cores.
* Seeds 4 to 6 of the DRC draw were not drawn for release 1.1 (seed 4 was
  stopped beside run signoff-8).
* A trial (``signoff run --only sdc`` with a copy of the configuration that
  lists capture first, stopped once its audits had begun) started the capture
  and func audits together. Whether the mode order changes any other check
  was not tried, and the configuration is unchanged.
* CI (``.ci/run`` on a clean clone) passed on commit cb79e44 in 2,985 s and
  on commit 970969b in 4,022 s; the figures of those runs were not kept.
* Release 1.0's commit was not rebuilt again. Its layout up to 9_eco is
  rebuilt by this flow from release 1.0's RTL (``runs/func_eco_1_1.rst``),
  and that was not compared byte for byte with run signoff-6's in this run.
* Weaknesses of the abort runs, kept as written in the bench: the state
  "header on the link before its payload" is counted but not required, since
  a header now waits for its segment's first beat and the forced decode
  seldom meets the gap; and an abort during a link reset allows up to two
  segments fewer in SEGMENTS_SENT than had begun, since the reset drops the
  segment that each pair was writing and the bench cannot see that from
  outside.
