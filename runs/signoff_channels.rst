.. ----------------------------------------------------------------------------
.. signoff_channels.rst: whole sign-off run on route-5b's layout
.. ----------------------------------------------------------------------------

==================================================
Run signoff-5: whole sign-off of route-5b's layout
==================================================

Run signoff-5 is ``make signoff SIGNOFF_FLAGS="-j 6 --record"`` in a clean
clone of commit ffc6d64, whose pending list holds only the cell limit. The
clone rebuilt the layout of run route-5b (FIFO read registers held in their
channels, two ECO rounds; ``route_fifo_channels.rst``), with its figures:
207 ECO cells, 125,945 cells, 0 router violations. Every own check passed,
the floorplan check with no failed and no open item. The whole make took
about 180 minutes, of which the sign-off run took 9,310 s, at six jobs, and
the run wrote ``runs/signoff.csv``. Its lines are given below (notes left
out but for the mutant survivors and the DRC windows).

.. code-block:: text

   PASS floorplan check, 0 failed, 0 open
   check_clock: PASS
   PASS scan: 80 chains, 28236 flops, 398 edges, 7 s, final.v
   PASS capture: 15 clocks, two pulses at each of 13 gates, 400 and 16 shift edges, 4 s, final.v
   PASS cells: SLVT 3.6 % of 125945 cells, limit 35 %
   xprop: PASS
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 42 s
   PASS  placement    4 of 4 items passed, 56 s
   PASS  structure    6 of 6 items passed, 68 s
   PASS  grid         7 of 7 items passed, 112 s
   PASS  design       14 of 14 items passed, 128 s
   PASS  crossings    12 of 12 items passed, 490 s
   PASS  lvs          7 of 7 items passed, 536 s
   PASS  equiv        6 of 6 items passed, 588 s
   PASS  coverage     3 of 3 items passed, 1036 s
   PASS  rtl          6 of 6 items passed, 1058 s
   PASS  power        5 of 5 items passed, 1058 s
   PASS  parasitics   3 of 3 items passed, 1152 s
   PASS  electrical   19 of 19 items passed, 1154 s
   PASS  slack        57 of 57 items passed, 1158 s
   PASS  corners      14 of 14 items passed, 1158 s
   PASS  macros       19 of 19 items passed, 1178 s
   PASS  bench        18 of 18 items passed, 1221 s
   PASS  ir           2 of 2 items passed, 1371 s
   PASS  routing      5 of 5 items passed, 1767 s
   PASS  gatesim      24 of 24 items passed, 2022 s
   PASS  mutants      2 of 2 items passed, 2960 s
           note: survivor 5 (all): rtl/egx_sram_256x128.sv:14: u_split.macro_ce_q[1] stuck at 1 at pin ce_in of u_split.u_table_odd.u_macro
           note: survivor 9 (all): rtl/egx_reorder.sv:371: 'rd_flit[0] == 1'(b)' stuck at 1, in the logic of u_reorder3.g_bank[0].read_hit
   PASS  drc          3 of 3 items passed, 2968 s
           note: the deck ran on 204 of the die's 1020 windows; --seed draws others
           note: 128484 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed, 9299 s
   PASS  clocks       27 of 27 items passed, 9300 s
   PASS  constrained  26 of 26 items passed, 9301 s
   PASS  sdc          35 of 35 items passed, 9310 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_table_access_ns=38 bench_cycles=9390 bench_tx_link_util_pct=100 bench_rx_link_util_pct=100
            synth_cells=92099 die_area_um2=96581 core_area_um2=93585 cell_area_um2=19197 wire_length_um=1.2337e+06
            power_mw=495.81 period_ns=0.67797 setup_slack_ns=0.030818 hold_slack_ns=0.009262
            timed_endpoints=1.9273e+05 exceptions=26 excepted_endpoints=1284 max_delays_ns=0.6
   SIGNOFF PASS egx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: exit 0, sign-off: exit 0

Both mutant survivors are the equivalent mutants of the plan, section 12.
The worst paths of the slack check, read from its setup and hold reports, are
listed below with signoff-3's figures on route-4 beside them.

========  =======  ==========  ==========  ===============================================================
Mode      Corner   signoff-5   signoff-3   Worst path of signoff-5
========  =======  ==========  ==========  ===============================================================
func      SS       +30.8 ps    +24.8 ps    setup, ``u_packer1.beat_count_q[0]`` to ``u_tx_fifo2.u_ram0``
func      TT       +143.4 ps   +135.1 ps   setup, ``fab_out0_ready`` to ``u_writeback0.out_row_q[5]``
func      FF       +197.7 ps   +191.9 ps   setup, ``fab_out0_ready`` to ``u_writeback0.out_tag_q[8]``
func      FF       +9.3 ps     +6.5 ps     hold, ``u_reorder3.buffer_data_q[326]`` to ``buffer_data_q[259]``
func      TT       +16.2 ps    +15.9 ps    hold, ``u_tracker.grant_hit_q[731]`` to ``grant_hit_q[723]``
func      SS       +24.8 ps    +22.2 ps    hold, as at TT
shift     SS       +124.6 ps   +127.0 ps   setup, ``u_occ_link.pulse_q[0]`` to ``u_gate_link_tx3``
shift     FF       +9.3 ps     +6.5 ps     hold, as in func
capture   SS       +30.8 ps    +24.8 ps    setup, as in func
capture   FF       +9.3 ps     +6.5 ps     hold, as in func
========  =======  ==========  ==========  ===============================================================

Static drop was 20.0 mV on VDD (2.86 % of 0.7 V) and 20.5 mV on VSS
(2.93 %), against 3.00 % and 2.93 % in signoff-3; where the VDD drop moved
in the new placement was not looked at. The analysis
still gives each macro its Liberty power plus the locked macro power, so the
figure is pessimistic against the requirements' macro powers. DRC ran its
deck on 204 of the die's 1,020 windows, and the markers in 16 stock rules
were not judged. LVS traced metal and vias to the cells' pins, since the kit
has no LVS deck, with the macros as black boxes.
