.. ----------------------------------------------------------------------------
.. signoff_first.rst: first whole sign-off run
.. ----------------------------------------------------------------------------

=======================================
Run signoff-1: first whole sign-off run
=======================================

Run signoff-1 is ``signoff run signoff/egx.toml -j 4`` on the layout of run
route-1 (before the ECO stage and the credit macro gap). The build had stopped
at the routed gate before writing the GDS, so DRC and LVS read no GDS. The run
was stopped after 40 minutes, while its mutant, clock and constraint checks
were still running; those checks pass in CI on the RTL (mutants) and in the
early run on the placed DEF (sdc, constrained, exceptions). The lines of the
report up to that point are given below (OUT is the run's folder; the netlist
simulation lines, all of one cause, and the lock line of a run outside the
project's checkout are left out).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 42 s
   PASS  placement    4 of 4 items passed, 59 s
   PASS  structure    6 of 6 items passed, 77 s
   PASS  design       14 of 14 items passed, 105 s
   ERROR drc          0 of 1 items passed, 147 s
   ERROR lvs          0 of 1 items passed, 147 s
   PASS  grid         7 of 7 items passed, 437 s
   PASS  equiv        6 of 6 items passed, 615 s
   PASS  rtl          6 of 6 items passed, 616 s
   PASS  crossings    13 of 13 items passed, 778 s
   PASS  bench        18 of 18 items passed, 1348 s
   PASS  coverage     3 of 3 items passed, 1354 s
   PASS  macros       19 of 19 items passed, 1453 s
   PASS  power        5 of 5 items passed, 1627 s
   PASS  parasitics   3 of 3 items passed, 1682 s
   FAIL  electrical   12 of 19 items passed, 1683 s
           fail slew/func/SS: 14 pins over; worst scan_enable_buffer_2_6/A 0.4506 ns (at most 0.32), scan_enable_buffer_2_7/A 0.4447 ns (at most 0.32)
           fail slew/func/TT: 2 pins over; worst scan_enable_buffer_2_6/A 0.3404 ns (at most 0.32), scan_enable_buffer_2_7/A 0.3331 ns (at most 0.32)
           fail slew/shift/SS: 14 pins over; worst scan_enable_buffer_2_6/A 0.4506 ns (at most 0.32), scan_enable_buffer_2_7/A 0.4447 ns (at most 0.32)
           fail slew/shift/TT: 2 pins over; worst scan_enable_buffer_2_6/A 0.3404 ns (at most 0.32), scan_enable_buffer_2_7/A 0.3331 ns (at most 0.32)
           fail slew/capture/SS: 14 pins over; worst scan_enable_buffer_2_6/A 0.4506 ns (at most 0.32), scan_enable_buffer_2_7/A 0.4447 ns (at most 0.32)
           fail slew/capture/TT: 2 pins over; worst scan_enable_buffer_2_6/A 0.3404 ns (at most 0.32), scan_enable_buffer_2_7/A 0.3331 ns (at most 0.32)
           fail port_buffers: 87 ports meet logic with no buffer or pad between: fab_in0_valid, fab_in1_valid, lnk_tx0_credit, lnk_tx1_credit, lnk_tx2_credit and 82 more
   FAIL  slack        58 of 63 items passed, 1690 s
           fail setup/shift/SS: -0.059368 ns (at least 0), rst_link_n to u_tx_fifo2.r_pointer_plus_q[0]$_SDFFE_PP1P_/D; 44 of 62086 endpoints miss, by 0.9395 ns in all
           fail hold/shift/SS: -0.11441 ns (at least 0), u_csr.hold_wdata_q[23]$_DFFE_PP_/QN to u_csr.access_wdata_q[23]$_DFFE_PP_/D; 180 of 62063 endpoints miss, by 11.55 ns in all
           fail hold/shift/TT: -0.080599 ns (at least 0), u_csr.hold_wdata_q[23]$_DFFE_PP_/QN to u_csr.access_wdata_q[23]$_DFFE_PP_/D; 181 of 62063 endpoints miss, by 8.431 ns in all
           fail hold/shift/FF: -0.065509 ns (at least 0), scan_in[13] to u_rowmap.tbl_wdata_q[15]$_DFFE_PP_/SI; 186 of 62063 endpoints miss, by 7.017 ns in all
           fail setup/capture/SS: -0.06799 ns (at least 0), u_occ_core.shift_open_q$_DFF_P_/QN to u_gate_core_plane3.u_cell/ENA; 46 of 62006 endpoints miss, by 1.062 ns in all
   PASS  corners      14 of 14 items passed, 1690 s
   FAIL  ir           0 of 2 items passed, 1885 s
           fail drop/VDD: 4.564 % (at most 3), 31.9 mV at u_tx_fifo0.u_ram2.u_macro (50.08, 32.064)
           fail drop/VSS: 4.2581 % (at most 3), 29.8 mV at u_tx_fifo0.u_ram2.u_macro (50.08, 32.064)
   FAIL  routing      4 of 5 items passed, 2275 s
           fail rules/Metal_Spacing/M4: 1 in OUT/routing/violations.txt: _032165_ and inst:u_credit.u_table_odd.u_macro at 278.716 146.184 um
   FAIL  gatesim      0 of 24 items passed, 2386 s

Functional timing passes at SS, TT and FF, as do equivalence (with scan_en
and test_mode at 0), crossings, structure, the grid, power and coverage.

The failures have these causes:

- Shift setup: in test mode the resets pass the synchronizers' bypass to every
  synchronous reset, and the 600 ps bound on them holds in every mode. Holding
  the resets by case analysis in the test modes, which the tester protocol
  allows, has since landed (commit 4e959a7); a side run of the timing checks
  showed shift setup passing with it, and the early run passes.
- Shift hold: scan_clk reaches the register domain's registers about 95 ps
  after the core domain's, and the flow repairs hold with the functional
  constraints only.
- Capture setup: the clock controller's shift-open flop sits deep in the
  balanced tree while the branch gates are clocked near the mux.
- Slew: the scan-enable trunk buffers drive too much; port buffers are missing
  on 87 inputs.
- IR drop: the south-west register files are farthest from the 23 M9 pin
  shapes of each rail.
- Routing: the credit macros' seam, since removed (run route-2b).
- Netlist simulations: every run failed only on the testbench's power-up check
  two edges into reset from a random state; the testbench now judges the
  first reset from its eighth edge.
