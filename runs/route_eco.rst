.. ----------------------------------------------------------------------------
.. route_eco.rst: routed layout after the ECO stage and the credit gap
.. ----------------------------------------------------------------------------

=====================================================
Runs route-2 and route-2b: ECO stage and credit gap
=====================================================

Run route-1 left one hold endpoint 0.97 ps short at FF and one router marker at
the seam of the stacked credit macros. Two changes followed, and the flow was
run again from the floorplan on the same netlist (92,099 cells, commit 6905531
RTL), eight threads, seed 2.

The marker had one cause. The upper credit macro has an M4 pin
(``rd_out[0]``) 48 nm above its lower edge, and the kit asks 72 nm between the
lower macro's wide obstruction and any wire, so no route to that pin could be
legal. The lower macro now stands one row (0.27 um) lower. The hold miss gets a
scripted ECO stage on the routed database (``flow/eco.tcl``): delay cells at the
load pins of endpoints under the margin, every other cell locked, incremental
reroute of the touched nets.

Run route-2 used a 5 ps ECO margin. The ECO lifted its seven endpoints by about
30 ps each, but the reroute moved a neighbouring endpoint,
``u_reorder3.g_bank[0].u_sram.u_macro/wd_in[197]``, from above the margin to
-0.30 ps at FF. Run route-2b sets the margin to 10 ps, which covers that move.

The figures of the flow's own extracted timing are given below.

=================================  ============  ============  ============
Figure                             route-1       route-2       route-2b
=================================  ============  ============  ============
Router violations                  1             0             0
core_clk setup, SS                 +17.7 ps      +6.0 ps       +6.0 ps
core_clk hold, FF                  -0.97 ps      -0.30 ps      +9.98 ps
link_clk setup, SS                 +81.7 ps      +104.3 ps     +104.3 ps
link_clk hold, FF                  +6.0 ps       +7.7 ps       +10.0 ps
reg_clk hold, FF                   +11.2 ps      +8.6 ps       +11.6 ps
ECO delay cells                    none          7             155
=================================  ============  ============  ============

The 155 cells of route-2b sit on SRAM write-data inputs of the reorder banks,
which need about 50 ps of hold at every corner. Setup at SS is the same with
and without them. The sign-off command's own timing of this layout was not run
before it landed; its figures belong to the next record.
