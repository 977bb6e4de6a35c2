.. ----------------------------------------------------------------------------
.. place_rtl_timing.rst: first round of RTL timing fixes
.. ----------------------------------------------------------------------------

=================================================
Run place-24b: RTL timing fixes and FIFO channels
=================================================

Run place-24 missed the core clock by 133 ps at placement in four path groups
(``place_baseline.rst``), and synthesis showed a fifth: the transmit FIFO's
full flag chained through the packer's ready into the other FIFO's write
pointer (-440 ps in synthesis's estimate). The RTL was changed at each cause:

- the FIFO write ready and read fill state became flops prepared from pointer
  copies, and the packer decides on the two registered readies alone;
- the link credit counter picks precomputed counts, and its framing state is
  registered;
- the tracker's count sum is formed as two registered four-count halves and a
  total, and return tags are counted into a registered three-bit step before
  the count update.

The floorplan check then failed on every placement seed, because both stacks of
each FIFO faced west while the FIFO's own logic sat in the channel to their
east. Each FIFO now stands as a mirrored west stack and an unmirrored east stack
around one 24 um channel.

Run place-24b is ``make ci`` on commit 2d3e5ec in a clean clone (seed 2). The
figures before and after are given below.

==================  ==============  ==============
Figure              place-24        place-24b
==================  ==============  ==============
Netlist cells       86,634          90,068
Flip-flops          26,523          26,646
core_clk WNS        -133 ps         -37.5 ps
core_clk TNS        -23.2 ns        -3.25 ns
Failing endpoints   1,292           174
link_clk WNS        +78.3 ps        +15.2 ps
Hold (ideal)        -6.6 ps         -6.6 ps
Overflow            0               0
==================  ==============  ==============

Over placement seeds 1 to 4 the new floorplan gave core WNS between -26.5 and
-49.2 ps, against -36.6 to -59.9 ps before, and the floorplan check passed on all
four with at least 5.7 um of margin. The remaining paths are the tracker's
ready select, the reorder's write buffer enable and the writeback's output
register enable, which the next RTL round addresses. Nothing was run past
placement.
