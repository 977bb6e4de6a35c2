.. ----------------------------------------------------------------------------
.. release_1_1.rst: release 1.1 of egx, state of its sign-off
.. ----------------------------------------------------------------------------

==========================================
Release 1.1: functional ECO for R4-1
==========================================

Release 1.1 fixes review finding R4-1 (an abort left up to two queued segments
in the packers) as a functional ECO on release 1.0's routed layout
(``runs/func_eco_1_1.rst``). Its whole sign-off is not complete: run signoff-7
checked the layout but stopped short of a single passing run, as section 1
states. Release 1.0 (commit 0360a9e, run signoff-6) stays the signed-off
release until a whole run of ``make signoff SIGNOFF_FLAGS="-j 6 --record"`` on
a clean checkout of the release 1.1 commit ends in SIGNOFF PASS.

1. Run signoff-7
================

Run signoff-7 was made in steps, because faults turned up while it ran:

1. ``make signoff SIGNOFF_FLAGS="-j 6 --record"`` in a clean clone of commit
   205a199 built the flow (32 minutes to the hand-off). Its own checks were
   stopped when a later change of ``tools/tools.mk`` made the clock tree stage
   stale, since that stage's stamp reads the whole file.
2. The sign-off's netlist reader refused the layout, because each new cell of
   the patch drove a net of its own name. Commit 8e650f4 renamed the nets; the
   stages from 10_func_eco on were rebuilt in the same build with ``make -o
   build/flow/9_eco.odb all`` (10 minutes).
3. ``signoff run signoff/egx.toml -j 6 --record`` on that layout, from 19:04,
   with release 1.0's lock beside the clone. Its mutant check failed to build
   the forced-abort bench (section 3). Commit 12217c3 takes that bench out of
   the sign-off, and ``signoff run --only mutants`` with the fixed
   configuration passed on its own (455 s).
4. The own checks (``make -k`` of every own check, with the flow's outputs held
   by ``-o``) all passed except the routed-layout check, which found the 48
   macros PLACED instead of fixed. Commit 40138e9's fix was built from the same
   9_eco in a second build: its hand-off views (GDS, LEF, netlist, SPEF,
   Liberty at three corners, the three SDCs and the chain table) equal
   signoff-7's byte for byte, its final DEF differs only in the FIXED status
   of 13,114 macros and tap cells, and the routed-layout check passes on it.

The lines of the whole run as far as it had come when this record was
written are given below (notes shortened).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 62 s
   PASS  placement    4 of 4 items passed, 72 s
   PASS  structure    6 of 6 items passed, 87 s
   PASS  design       14 of 14 items passed, 171 s
   PASS  equiv        6 of 6 items passed, 255 s
   PASS  frozen       4 of 4 items passed, 266 s
   PASS  lvs          7 of 7 items passed, 997 s
   PASS  rtl          6 of 6 items passed, 1008 s
   PASS  grid         7 of 7 items passed, 1022 s
   PASS  coverage     3 of 3 items passed, 1196 s
           note: lines: 99.2% by the design's own bench alone
           note: branches: 97.8% by the design's own bench alone
   PASS  bench        18 of 18 items passed, 1418 s
   PASS  crossings    12 of 12 items passed, 1501 s
   PASS  power        5 of 5 items passed, 1591 s
   ERROR mutants      0 of 1 items passed, 1634 s
           error run: the bench does not build: %Error: tb/egx_abort_tb.sv:34:41:
           Can't find definition of 'u_packer0' in dotted scope/variable: 'bench.dut.u_packer0'
   PASS  parasitics   3 of 3 items passed, 1676 s
   PASS  electrical   19 of 19 items passed, 1678 s
   PASS  slack        57 of 57 items passed, 1689 s
   PASS  corners      14 of 14 items passed, 1689 s
   PASS  macros       19 of 19 items passed, 1722 s
   PASS  ir           2 of 2 items passed, 2136 s
   PASS  gatesim      24 of 24 items passed, 2298 s
   PASS  routing      5 of 5 items passed, 2845 s
   PASS  drc          3 of 3 items passed, 3584 s
           note: the deck ran on 204 of the die's 1020 windows; --seed draws others
           note: 160133 markers lie in 15 rules that stock blocks break too, and are not judged

Run on its own with the configuration of commit 12217c3:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 455 s
           note: survivor 5 (all): rtl/egx_sram_256x128.sv:14: u_split.macro_ce_q[1] stuck at 1
           note: survivor 9 (all): rtl/egx_reorder.sv:371: 'rd_flit[0] == 1'(b)' stuck at 1

The constraint audits (sdc, constrained, exceptions, clocks), goals and record
had not ended. In run signoff-6 the audits took until about 10,500 s.

The own checks printed these lines:

.. code-block:: text

   PASS floorplan check, 0 failed, 0 open
   FAIL flow_macros: 48 item(s)          (u_credit.u_table_even.u_macro is PLACED, not fixed, ...)
   check_clock: PASS
   PASS scan: 80 chains, 28237 flops, 399 edges, 10 s, final.v
   PASS capture: 15 clocks, two pulses at each of 13 gates, 400 and 16 shift edges, 5 s, final.v
   PASS cells: SLVT 3.3 % of 124943 cells, limit 35 %
   xprop: PASS
   equivalence: synthesized netlist against the RTL: EQUIVALENT (exit 0)
   equivalence: final netlist against the synthesized netlist: EQUIVALENT (exit 0)
   PASS lef_order: 12 checks of build/handoff/egx.lef, 4419 pins
   PASS chain_table: 80 chains, 28237 flops, lengths 128 to 359, 47 complementing
   check_handoff_sdc: PASS
   PASS abort mutants

and on the second build, with the status fix: ``PASS flow_macros`` and every
other item of ``make check-routed``.

2. Figures
==========

The figures below are from signoff-7's reports and the own checks. Each
agrees with release 1.0's within 0.2 ps or is equal, because the patch sits
off the worst paths.

===================================  ==========================================
Figure                               Value
===================================  ==========================================
Setup slack, func, SS / TT / FF      +23.4 / +138.7 / +194.3 ps
Hold slack, func, SS / TT / FF       +20.4 / +13.8 / +8.3 ps
Shift setup SS, hold FF              +106.8 ps, +8.3 ps
Capture setup SS, hold FF            +23.4 ps, +8.3 ps
Static drop at SS, VDD and VSS       9.29 mV (1.47 %), 10.8 mV (1.71 %)
Insertion delay and skew at SS       core_clk 342.7 / 23.8 ps, link_clk 271.5 / 17.1 ps
Placed cells                         124,943 in the final netlist (80 more than 1.0)
Synthesized cells of the new RTL     92,211
Router violations                    0
===================================  ==========================================

The worst paths of each mode, from the sign-off's timing reports
(``timing/MODE/SS/setup.rpt`` and ``timing/MODE/FF/hold.rpt``):

.. code-block:: text

   func SS setup:    +23.4 ps  u_tracker.split_word_q[94] -> u_tracker.quad_sum_q[29]
                               arrival 0.9340 ns, required 0.9574 ns
   func FF hold:     +8.3 ps   u_packer0.in_segment_q -> u_tx_fifo0.u_ram2.u_macro
                               arrival 0.3018 ns, required 0.2935 ns
   shift SS setup:   +106.8 ps u_occ_core.pulse_q[0] -> u_gate_core_plane2.u_cell
                               arrival 0.4394 ns, required 0.5462 ns
   shift FF hold:    +8.3 ps   u_packer0.in_segment_q -> u_tx_fifo0.u_ram2.u_macro
                               arrival 0.3485 ns, required 0.3403 ns
   capture SS setup: +23.4 ps  u_tracker.split_word_q[94] -> u_tracker.quad_sum_q[29]
                               arrival 0.9340 ns, required 0.9574 ns
   capture FF hold:  +8.3 ps   u_packer0.in_segment_q -> u_tx_fifo0.u_ram2.u_macro
                               arrival 0.3018 ns, required 0.2935 ns

3. Faults found on the way
==========================

* The forced-abort bench reaches into the block, which the sign-off's mutant
  check cannot build, because it flattens the design. It was registered as an
  extra bench and is now run by ``make check-abort-mutants`` alone.
* Each new cell drove a net of its own name, which the sign-off's netlist
  reader refuses.
* The ECO stage released the macros and tap cells that 9_eco held locked.
* The clock tree stage's stamp reads all of ``tools/tools.mk``, so a change to
  the equivalence recipe there makes the whole layout stale. A clean build is
  not affected, but a build in progress is.

4. Not run
==========

* No single whole sign-off run of the release 1.1 commit. It is the next step.
* DRC draws with other seeds.
* CI (``.ci/run``) on the release 1.1 commit.
