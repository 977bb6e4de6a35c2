.. ----------------------------------------------------------------------------
.. route_modes.rst: test modes in the flow, scan clock tree and macro straps
.. ----------------------------------------------------------------------------

=====================================================================
Runs route-3, signoff-2 and route-4: test modes, scan tree and straps
=====================================================================

Run signoff-1 left shift hold, one capture setup path, slew, port buffers and
static IR drop open. All of them trace back to the flow. It repaired and
reported the functional mode alone, it balanced scan_clk as one net, the
controller flops sat deep in the balanced tree, and an 8.36 um register file
met a single pair of M6 straps.

Run route-3 added the test modes to the flow from the clock tree on, the
controller flops on the test muxes' functional inputs, the scan_clk tree with
per-domain delay buffers, and buffers on every switching input and on the
scan-enable trunk. Run signoff-2 was the timing and electrical part of the
sign-off command (``--only slack,electrical,clocks,constrained,exceptions,sdc,crossings``)
on that layout. Its lines were read from its log while the run folder existed
and are given below.

.. code-block:: text

   PASS  electrical   (slew and port buffers now pass)
   FAIL  slack        hold/shift/FF: -0.0028 ns, 9 endpoints, scan_in to SI pins
   FAIL  crossings    the test-mode entry for the resets matched nothing
   ERROR sdc, exceptions, clocks, constrained: time-out of the constraint audit at 60 minutes

Capture setup passed, with 25 ps to spare. The scan-input hold miss comes from
the reference register for the mean clock arrival, which differs between the
flow (all corners loaded) and the sign-off command (one corner at a time), so
the ECO stage now keeps 25 ps on scan-input endpoints. The reset crossing entry
for the test modes was removed, since the resets are held there by case
analysis, and the configuration sets ``patience = 6``.

Run route-4 adds the ECO margin and the macro grid's M5 straps (2.16 um pitch).
It is ``make all`` with four jobs on commit 3cf9448's flow, from synthesis to
the hand-off views, in 20 minutes. The flow's extracted figures are below.

=================================  ============  ============
Figure                             route-3       route-4
=================================  ============  ============
core_clk setup, SS, func           +9.76 ps      +20.10 ps
link_clk setup, SS, func           not recorded  +51.18 ps
core_clk hold, FF, func            not recorded  +10.00 ps
core_clk setup, SS, capture        +9.76 ps      +20.10 ps
scan_clk hold, FF, shift           >= +10 ps     +10.00 ps
ECO delay cells                    112           168
Router violations                  0             0
Global route overflow              not recorded  0
Design area, utilization           not recorded  59,224 um2, 63 %
=================================  ============  ============

In route-4 the scan_clk tree put the domains' mean register arrivals at
440.4 ps (link), 437.1 ps (core) and 429.2 ps (register), with three and two
delay buffers ahead of the link and register muxes. The project's checks on
route-4 gave the following.

======================  ==========================================================
Check                   Result
======================  ==========================================================
check-routed            every key passed, the test modes' included
check-clock             core 342.1 ps insertion and 26.6 ps skew at SS, link
                        268.2 ps and 13.8 ps (FF: 232.1 and 28.3, 178.8 and 15.1)
check-scan              80 chains, 28,236 flops flushed in the final netlist
check-capture           two pulses at each of the 13 branch gates, none in shift
check-cells             SLVT 4.0 % of 125,185 cells
check-xprop             planes off and on, no control output unknown
equiv-final             equivalent
check-floorplan         one open item: the cells served by u_rx_fifo1.u_ram0
                        centre on the macro's west edge (185.2 um), not east of
                        it, its pin side
======================  ==========================================================

The floorplan check passed in run ci-5a0e380. The placement has changed since,
with the port buffers and the stronger enable trunk, and the cause of the move
was not traced further. The item stands in the pending list.
