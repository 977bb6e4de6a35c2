.. ----------------------------------------------------------------------------
.. place_baseline.rst: first placements of the full design
.. ----------------------------------------------------------------------------

=============================================
Runs place-64 and place-24: first placements
=============================================

The flow was run through placement (``make flow-place``) on the 64-entry
netlist and then on the 24-entry netlist, with the scan flops swapped in and
the 80 chains stitched after the timing-driven global placement. Timing is at
SS with placement parasitics and ideal clocks, against the functional SDC.

The results are given below.

===========  ==============  =========  ==========  ===========  =========  ========
Run          Netlist cells   core WNS   core TNS    link WNS     Overflow   Util.
===========  ==============  =========  ==========  ===========  =========  ========
place-64a    about 111,000   -180 ps    -61.8 ns    +69.2 ps     n/a        62 %
place-64b    111,611         -131 ps    -90.7 ns    -11.9 ps     0          62 %
place-24     86,634          -133 ps    -23.2 ns    +78.3 ps     0          62 %
===========  ==============  =========  ==========  ===========  =========  ========

Run place-64a used the first integrated netlist and place-64b the one after
the reset bypass fix, with the chains stitched after the timing-driven
placement instead of before it.

The failing core paths at place-64a fall into four groups, each a deep
condition driving a wide register:

- ``u_tracker.grant_hit_q`` to ``u_tracker.ready_q`` (-180 ps on the first
  64-entry netlist): the ready select of the wakeup loop, eight gate levels
  after the registered match.
- ``u_tracker.split_word_q`` to ``word_sum_q`` (-177 ps): the sum of eight
  16-bit counts in one cycle.
- ``u_reorder2.payload_left_q`` to ``buffer_data_q`` (-127 ps): a chain of
  AND gates forms the load enable of the 512-bit write buffer, which then fans
  out through three buffer levels.
- ``u_writeback1.out_q`` (-117 ps): the output register's load enable, which
  the fabric write stream's ready feeds.

Fewer entries cut TNS by three quarters but not WNS, since the same paths
remain. The fix is in the RTL: register the conditions a cycle early, split the
count sum over two cycles, and keep the ready select to a few gate levels. Hold
was -6.6 ps with ideal clocks. Global routing ended with no overflow, and the
tightest spot (120 % of what detailed routing can fill, 0.9 % of the die above
100 %) lies at the register files of plane 3.
