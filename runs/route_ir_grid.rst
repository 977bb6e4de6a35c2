.. ----------------------------------------------------------------------------
.. route_ir_grid.rst: supply grid for the SS drop limit
.. ----------------------------------------------------------------------------

===============================================================
Runs ir-ss0 to ir-a2: supply grid for the static drop at SS
===============================================================

The locked limits measure power and static drop at SS, so the 3 % limit is
18.9 mV of 0.63 V. Run ir-ss0 is ``signoff run --only power,ir`` on run
signoff-5's build (commit ffc6d64) with the new limits. Its power is 482.9 mW
at SS, of which 251 mW are the 32 register files' Liberty power and 101 mW the
locked macro power, and the drop failed on both rails.

::

    FAIL  ir           0 of 2 items passed, 794 s
            fail drop/VDD: 3.5159 % (at most 3), 22.2 mV at u_rx_fifo0.u_ram0.u_macro (62.5, 32.064)
            fail drop/VSS: 3.5975 % (at most 3), 22.7 mV at u_rx_fifo0.u_ram0.u_macro (62.5, 32.064)

1. Cause
========

Every register file draws about 14 mA at SS (7.84 mW from its Liberty view and
1.0 mW locked, at 0.63 V), and the sixteen stacks of two stand in a 56 um band.
The worst pins of both rails are the register files' of the south row, at
20 to 22 mV, against 4 to 7 mV for the cells of the logic band. The current
files of ir-ss0, summed by ``flow/ir_layers.py`` within 12 um of the worst pin,
show where the register file's current goes.

========  ========  =======  =======
Layer     Segments  Sum mA   Max mA
========  ========  =======  =======
M4        80        21.17    0.664
M5        158       26.95    0.801
M5-M6     28        16.92    1.392
M6        28        14.15    1.547
M6-M7     8         12.57    3.458
M7        14        10.09    1.746
M7-M8     24        10.60    2.060
M8        43        72.09    5.412
M8-M9     54        19.81    0.995
========  ========  =======  =======

The register file is 8.36 um wide, and no core M7 strap of the 10.8 um pitch
crosses it. Its current climbs from the M5 macro straps into the M6 straps,
runs along them to the M7 straps on either side, and reaches M7 through only
eight M6-M7 via arrays, which carry up to 3.5 mA each. On M8 it then runs up
to 10.8 um sideways to the nearest M9 strap of the 21.6 um mesh, and M8 carries
the largest current of any layer there.

2. Probes
=========

``make ir-probe`` repeats the sign-off's analysis on ir-ss0's layout and
power, with the grid of the settings rebuilt on that placement
(``IR_PROBE_REGRID = 1``), so a grid can be judged in five minutes before it
is routed. Without a rebuilt grid it gives the sign-off's 22.2 mV on VDD. The
table below lists the probes, VDD unless noted.

=========  ===========================================================  ========
Probe      Grid change                                                  Drop
=========  ===========================================================  ========
base       none                                                         22.1 mV
e1         M8 and M9 pitch 21.6 to 10.8 um                              13.4 mV,
                                                                        VSS 14.8
e2         core M7 pitch 10.8 to 5.4 um                                 16.3 mV
e3         core M6 straps 0.288 to 0.576 um wide                        20.3 mV
e5         macro M5 straps at 1.08 um in place of 2.16 um               19.9 mV
e6         core M6 pitch 5.4 to 2.7 um                                  18.1 mV
e7         M8 and M9 pitch 5.4 um                                       12.1 mV
e8         e1 and core M7 at 5.4 um                                     10.3 mV
e9         e1 and macro M5 at 1.08 um                                   11.3 mV
e10        e1 and core M6 at 2.7 um                                     11.1 mV
t2         e1 and M7 straps at 2.7 um over each register file           10.9 mV,
                                                                        VSS 10.0
t4         t2 with macro M5 at 1.08 um                                  10.8 mV
t5         e1 and M7 straps at 5.4 um over each register file           11.1 mV,
                                                                        VSS 12.1
=========  ===========================================================  ========

The M8 and M9 mesh carries no signals, so its pitch is free, and it takes the
largest share. A denser core M6 or M7 takes signal tracks over the whole die
for less than the M7 straps over the register files alone, which leave the
port band and its M7 pins untouched. Over a register file M1 to M4 are the
macro's, and the channels between the stacks keep the core's M7 pitch.

3. Routed attempts
==================

Both attempts are ``make all`` with four jobs on the frozen netlist, judged by
``signoff run --only power,ir,grid,routing,slack,electrical`` with their own
``--out``.

* **ir-a1**: the M8 and M9 mesh at 10.8 um pitch.
* **ir-a2**: as ir-a1, and a macro grid for the register files that adds M7
  straps of 0.544 um at 2.7 um pitch over each of them, joined to the core's
  M6 straps below and the M8 mesh above (``flow/pdn_grid.tcl``).

The table below sets them against signoff-5's layout.

==================================  ============  ============  ============
Figure                              ir-ss0        ir-a1         ir-a2
==================================  ============  ============  ============
Static drop VDD at SS               22.2 mV       13.4 mV       9.29 mV
                                    3.52 %        2.13 %        1.47 %
Static drop VSS at SS               22.7 mV       14.8 mV       10.8 mV
                                    3.60 %        2.35 %        1.71 %
Setup, SS, worst of the modes       +30.8 ps      +19.4 ps      +23.4 ps
Hold, FF, worst of the modes        +9.3 ps       +8.9 ps       +8.2 ps
Electrical (slew, capacitance)      pass          fail          pass
M7 routing resource at global       2,293,180     2,293,180     2,246,801
route (tracks)
Flow setup at SS, core_clk          +21.95 ps     +12.60 ps     +16.79 ps
ECO delay cells                     207           122           160
Router violations                   0             0             0
==================================  ============  ============  ============

ir-ss0's timing figures are those of run signoff-5 on the same layout. ir-a2
was kept. Its worst pins are now cells of the port band just south of the
register files (10.8 mV on VSS at clkbuf_leaf_10__033263_, 9.29 mV on VDD at
_109014_), and the register files' own pins lie below them. Both rails are
within the block's share of 12.6 mV (plan, section 10.5).

Run ir-a1 failed the electrical check. An INVx1 that timing repair had put on
a test_mode net (rebuffer10736) drove eight loads over 156 um with 0.77 ns of
slew at SS. The flow repairs slew with the mode's case analysis applied, and
OpenSTA leaves a net that case analysis holds constant without a slew, so the
flow did not see it, while the sign-off's check did. Run ir-a2 has no such
net and passes, but the flow's blind spot stays (README, open items).

4. Not checked
==============

The probe rebuilds the grid on ir-ss0's placement, and its figures are
estimates for choosing a grid. The figures of record are the sign-off's on the
routed layout. Current density is not judged, because the kit's technology LEF
gives no limit. DRC of the new grid runs with the whole sign-off and on four
further seeds (``runs/release_1_0.rst``).
