.. ----------------------------------------------------------------------------
.. route_fifo_channels.rst: FIFO read registers held in their channels
.. ----------------------------------------------------------------------------

==================================================================
Runs place-chan-a to route-5b: FIFO read registers in their channels
==================================================================

Run route-4 left one item of the floorplan check open. The cells served by
u_rx_fifo1.u_ram0, whose pins face east, centred at 185.2 um, on the macro's
west edge (185.2 to 193.6 um). The 79 loads of its read data lay at 156 to
181 um (mean 169.9 um), behind the west stack, and its write side at about
196 um. In planes 0 and 1 the reorder channel, which takes the receive FIFO's
read data, lies about 35 um west of the receive FIFO's channel (42.9 against
78.7 um, and 172.8 against 205.6 um). The north row is full, with channels of
14.85 um against a minimum of 14, and the transmit FIFO's channel sits on its
first data pin, so neither side can move. The wire length from the FIFO pins
to the reorder channel is the same wherever the read register sits between
them, and global placement put about half of it behind the stack.

Three ways of keeping the read register and the gates at the register files'
outputs in the channel were tried at placement, on route-4's netlist and
floorplan. The figures are the placement stage's, at SS with ideal clocks.

=============  ====================================  ========  =========  ========  ============  ==========
Run            Change                                core WNS  core TNS   link WNS  Wire length   Facing
=============  ====================================  ========  =========  ========  ============  ==========
route-4        none                                  -30.4 ps  -61 ps     +32.9 ps  1,410,635 um  1 open
place-chan-a   an inclusive region over each FIFO    -109.4    -3,327     -8.2      1,680,805     pass
               channel for its 512 read cells
place-chan-b   cells outside the channel moved into  -44.8     -369       -25.5     1,415,124     pass
               it after global placement (1,297)
place-chan-c   as place-chan-b, the moved cells      -24.8     -40        +21.5     1,429,501     pass
               held and the rest placed again
=============  ====================================  ========  =========  ========  ============  ==========

The placer treats each region as a placement of its own, and the other logic
of the channels was pushed out of them, so place-chan-a lengthened the whole
placement by 19 %. In place-chan-b the worst paths were the load enables of
the moved read registers (u_rx_fifo1 and u_tx_fifo2 output_data_q), whose
drivers stayed where the registers had been. Place-chan-c places the rest
again incrementally around the held cells, and was kept (``flow/place.tcl``).
Its route estimate at placement ended its iterations 16 gcell edges short,
against 1 for route-4, and its congestion report showed no overflow.

Run route-5 is ``make all`` with four jobs from place-chan-c on. Hold at FF
came out at +3.95 ps at u_reorder0.g_bank[0].u_sram.u_macro/wd_in[140], under
the flow's 10 ps margin. The ECO stage had put a delay cell before bank 1's
pin on the same net, which took that load off the driver and sped up bank 0's
pin. The ECO stage now looks at the endpoints a second time before routing,
and run route-5b added the one cell that was missing.

=================================  ============  ============  ============
Figure                             route-4       route-5       route-5b
=================================  ============  ============  ============
core_clk setup, SS, func           +20.10 ps     +21.95 ps     +22.08 ps
link_clk setup, SS, func           +51.18 ps     +83.95 ps     +83.93 ps
Hold, FF, worst of the modes       +10.00 ps     +3.95 ps      +10.02 ps
ECO delay cells                    168           206           207
Global route overflow              0             0             0
Router violations                  0             0             0
Design area, utilization           59,224 um2    59,244 um2    59,244 um2
                                   63 %          63 %          63 %
Cells in the final netlist         125,185       125,944       125,945
=================================  ============  ============  ============

In route-5b every own check passed, the floorplan check with no open item:
80 chains of 28,236 flops flushed, two capture pulses at each of the 13 branch
gates, SLVT 3.6 % of the cells, the four-state simulation and equivalence of
the final netlist. The clock check of that build timed the slow and fast
corners in one session and gave core_clk 332.1 ps of insertion and 23.5 ps of
skew at SS, link_clk 275.0 ps and 18.3 ps. The setup figures in the table
are the ECO stage's; the final stage's extraction of route-5b gives
core_clk +21.95 ps and link_clk +83.95 ps.

A clean clone of commit ffc6d64 rebuilt the same figures under ``make
signoff`` (run signoff-5, ``signoff_channels.rst``), where the clock check
timed each corner in a session of its own: core_clk 332.1, 259.2 and
222.0 ps of insertion with 23.5, 21.7 and 21.6 ps of skew at SS, TT and FF,
link_clk 275.0, 213.8 and 180.9 ps with 18.3, 17.2 and 16.2 ps.
