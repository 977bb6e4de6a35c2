.. ----------------------------------------------------------------------------
.. signoff_whole.rst: whole sign-off runs on route-4's layout
.. ----------------------------------------------------------------------------

==========================================================
Runs signoff-3 and signoff-4: whole sign-off of route-4
==========================================================

Run signoff-3 is ``signoff run signoff/egx.toml -j 6`` on the layout of run
route-4, with the configuration and pending list of commit 3b6a44d. It took
173 minutes, of which the constraint audits of func, shift and capture at SS
took about 90 minutes each, two at a time. Its lines are given below (notes
left out).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    6 of 6 items passed, 61 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  placement    4 of 4 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 268 s
   PASS  crossings    12 of 12 items passed, 277 s
   FAIL  lvs          7 of 8 items passed, 444 s
           fail pending/*: nothing fails under the pending row egx:lvs: remove the row
   PASS  grid         7 of 7 items passed, 757 s
   PASS  coverage     3 of 3 items passed, 907 s
   PASS  rtl          6 of 6 items passed, 925 s
   PASS  bench        18 of 18 items passed, 934 s
   PASS  power        5 of 5 items passed, 934 s
   PASS  parasitics   3 of 3 items passed, 1159 s
   FAIL  electrical   19 of 21 items passed, 1160 s
           fail pending/slew/*: nothing fails under the pending row egx:electrical:slew/*: remove the row
           fail pending/port_buffers: nothing fails under the pending row egx:electrical:port_buffers: remove the row
   FAIL  slack        57 of 59 items passed, 1165 s
           fail pending/hold/shift/*: nothing fails under the pending row egx:slack:hold/shift/*: remove the row
           fail pending/setup/capture/SS: nothing fails under the pending row egx:slack:setup/capture/SS: remove the row
   PASS  corners      14 of 14 items passed, 1165 s
   PASS  macros       19 of 19 items passed, 1260 s
   FAIL  ir           2 of 3 items passed, 1336 s
           fail pending/drop/*: nothing fails under the pending row egx:ir:drop/*: remove the row
   PASS  gatesim      24 of 24 items passed, 1830 s
   PASS  routing      5 of 5 items passed, 1912 s
   PASS  mutants      2 of 2 items passed, 2836 s
   FAIL  drc          3 of 4 items passed, 2885 s
           fail pending/*: nothing fails under the pending row egx:drc: remove the row
   PASS  exceptions   3 of 3 items passed, 10325 s
   PASS  clocks       27 of 27 items passed, 10328 s
   PASS  constrained  26 of 26 items passed, 10334 s
   PASS  sdc          35 of 35 items passed, 10341 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for egx: run once with --record, and commit it
   figures: ... synth_cells=92099 die_area_um2=96581 core_area_um2=93585 cell_area_um2=19177
            wire_length_um=1.2118e+06 power_mw=496.16 period_ns=0.67797 setup_slack_ns=0.024815
            hold_slack_ns=0.006487 timed_endpoints=1.9273e+05 exceptions=26 excepted_endpoints=1284
   SIGNOFF FAIL egx (not signed off): 23 passed; failed: ir, drc, lvs, slack, electrical, record

Every design item passed. The five failed checks failed only on pending rows
under which nothing failed any more (timing, slew, port buffers, IR drop, DRC
and LVS were met), and the record check on the missing ``runs/signoff.csv``.
The rows were removed in commits 8f13135 and afe9316, and the record is
written by a run with ``--record``.

The worst paths of the slack check are listed below.

========  =======  ===============  ====================================================================
Mode      Corner   Slack            Path
========  =======  ===============  ====================================================================
func      SS       +24.8 ps setup   ``fab_out1_ready`` to ``u_writeback1.out_tag_q[4]``
capture   SS       +24.8 ps setup   as in func
shift     SS       +127.0 ps setup  ``u_occ_core.select_q`` (falling edge) to ``u_occ_core.pulse_q[0]``
func      FF       +6.5 ps hold     ``u_credit.macro_address_q[1]`` to ``u_credit.u_table_even``
shift     FF       +6.5 ps hold     as in func
capture   FF       +6.5 ps hold     as in func
========  =======  ===============  ====================================================================

Static drop was 20.97 mV on VDD (3.00 % of 0.7 V, at the limit) and 20.54 mV on
VSS (2.93 %). The analysis gives each macro its Liberty power plus the locked
macro power (8.83 mW for a register file, 10.09 mW for a 256x256 SRAM), so the
figure is pessimistic against the requirements' macro powers. DRC ran its deck
on 204 of the die's 1,020 windows, and 126,066 markers in 16 stock rules were
not judged. LVS traced metal and vias to the cells' pins, since the kit has no
LVS deck, with the macros as black boxes.

Run signoff-4 is ``make signoff SIGNOFF_FLAGS="-j 4 --record"`` in a clean
clone of commit 8456901, whose pending list holds only the floorplan item and
the cell limit. It rebuilt route-4's layout byte for byte, passed every own
check (the floorplan check with its open item) and ran the whole sign-off in
about 190 minutes. It wrote ``runs/signoff.csv``, and its last lines are given
below.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 282 s
   PASS  electrical   19 of 19 items passed, 1418 s
   PASS  slack        57 of 57 items passed, 1424 s
   PASS  ir           2 of 2 items passed, 1925 s
   PASS  drc          3 of 3 items passed, 5401 s
   PASS  sdc          35 of 35 items passed, 11375 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS egx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: exit 0, sign-off: exit 0

Its figures equal signoff-3's. The record check compares later runs with
``runs/signoff.csv``.
