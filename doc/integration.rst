==================================
Gaugeglass-EGX integration notes
==================================

1. Block
========

``egx`` is a flat ASAP7 hard block of about 500 by 188 um with its long edge
south, and two copies sit on every die. Each copy abuts the endpoint's on-die
switch with its south edge. The switch carries both fabric streams and all four
link planes, so every wide port sits on the south edge in the switch's pin
order. The register port, the register and scan clocks, the resets and the test
pins are on the north edge. The pin order, outline and budgets are derived in
the plan, and the behaviour at every port is given in the interface
specification.

2. Views
========

The views handed over for each copy are listed below. They are all built by the
repository's Makefile from one clean build.

============== ==================================================================
View           Contents
============== ==================================================================
GDS            full layout, cells and macros merged
LEF            abstract with the outline and the pins in the switch's pin
               order
Liberty        timing model of the block at the SS (0.63 V, 100 C) and FF
               corners
Netlist        routed Verilog netlist with the scan chains stitched
SPEF           extracted parasitics at each corner
SDC            one constraint file for each mode (func, shift, capture)
============== ==================================================================

3. Placement
============

Each copy is placed R0, with its south edge against the switch's port edge so
that pin k of the block meets pin k of the switch. A mirrored copy would
reverse the pin order and needs a mirrored switch port. The block uses M8 and
M9 for its supply mesh over its whole area, so no chip signal may be routed
across it.

4. Supply
=========

The block has one supply (``VDD``) and one ground (``VSS``). Both are brought
out as the M8 and M9 mesh, which the chip grid connects to from above. Inside
the block the grid descends through M7, M6 and M5 straps to the M1 and M2 rails
and the macros' M4 rails.

The static IR drop limit of 3 % per rail is shared between the block and the
chip. The block keeps its own drop, from its M9 pins to the cell rails, within
2 % (12.6 mV at 0.63 V). The chip grid must deliver each rail to the block's M9
pins within the other 1 % (6.3 mV). The block's drop is computed with the SRAM
powers of the plan (6, 3, 1.5 and 1 mW per macro type), which are assumptions.

5. Clocks and resets
====================

The block expects the clocks below. Jitter and other clock uncertainty must
stay within the setup uncertainty, which the constraints already subtract.

========= ======================== ================= ===================
Clock     Source                   Frequency         Setup uncertainty
========= ======================== ================= ===================
core_clk  fabric PLL               1.475 GHz         20 ps
link_clk  link PLL, asynchronous   1.40 GHz          20 ps
reg_clk   asynchronous             200 MHz           150 ps
scan_clk  tester, shift only       100 MHz           300 ps
========= ======================== ================= ===================

``core_clk`` and ``link_clk`` enter at the centre of the south edge. Their
insertion delay inside the block is at most 380 ps, clock controller included,
with at most 60 ps of skew at the port registers. The switch's port flops must
be clocked with the same insertion delay, so that the port budgets below hold
between the two blocks.

Each reset is active low, asserted asynchronously and released synchronously
inside the block. ``rst_link_n`` must be shared with the link partner, which
resets its own link state and credits at the same time. The switch and the
peers must keep the link partner rules of the interface specification (section
3.6). In particular, no peer may grant to a copy whose core side is down. A
reset must be held for the minimum width given in the interface specification
(section 8), with its clock running.

6. Port timing
==============

The port budgets are given against the mean clock arrival at the block's port
registers. The external input and output delays below are what the switch and
the register master may use, and they are the delays in the block's
constraints.

========= ============= ============== ======================================
Ports     Input delay   Output delay   Remarks
========= ============= ============== ======================================
fab_*     260 ps        270 ps         core_clk, switch side
lnk_*     250 ps        270 ps         link_clk, switch side
csr_*     2.75 ns       2.75 ns        reg_clk, master across the die
========= ============= ============== ======================================

Every fabric, link and register port is registered next to its pin, except
that ``fab_out*_ready`` also reaches the write stream's output register through
one gate, as the plan derives. The inputs are modelled as driven by a
``BUFx2_ASAP7_75t_R`` (``BUFx4_ASAP7_75t_R`` on the register port) and the
outputs as loaded with 3 fF (10 fF on the register port).

7. Test
=======

The 80 scan chains are reached through ``scan_in[79:0]`` and ``scan_out[79:0]``
on the north edge and are shifted at 100 MHz on ``scan_clk``. Each chain lies in
one clock domain and holds at most 400 flops. Because the kit's scan flop has
only an inverted output, a chain may invert, and its length and polarity are
part of the netlist's hand-off. ``test_mode`` is held at 0 in functional
operation. ``core_clk`` and ``link_clk`` must run freely in capture and also
in shift, because the clock controllers switch the test muxes on them.
``reg_clk`` supplies the register domain's capture edges. The tester protocol
for ``scan_en`` and ``occ_start`` is given in the interface specification
(section 7).

8. Estimates
============

The figures below rest on models or assumptions and are estimates.

* The SRAM views are typical-only. Their timing carries a 10 % derate at every
  corner, so every path into or out of a macro is an estimate, and so are the
  block's Liberty arcs that pass through one.
* The static IR drop uses the assumed SRAM powers of section 4 and the switching
  activity of the testbench's sustained workload.
* The macros' hold requirement is taken as about 50 ps at every corner.
