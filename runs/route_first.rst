.. ----------------------------------------------------------------------------
.. route_first.rst: first routed layout of the full design
.. ----------------------------------------------------------------------------

==========================================
Run route-1: first routed layout to GDS
==========================================

Run route-1 took the RTL after the second timing round (commit 6905531, with
the north-row gaps and the mouth blockage fix of commit bb454eb) through the
whole flow: ``make check-floorplan check-routed flow-gds`` from a clean clone,
eight threads, seed 2. Synthesis gave 92,099 cells and 28,260 flip-flops; the
core came out at 503.1 x 186.0 um (2.70:1). Floorplan to GDS took about four
minutes.

At placement core_clk missed by 22.6 ps (TNS -70 ps, 7 endpoints) and link_clk
by 31.1 ps (2 endpoints), within the 5 % of the period that the placement
target allows. After the clock trees, repair at both corners and routing, the
flow's own extracted timing gave the slack below.

=========  ============  ===========  ============  ===========
Clock      Setup, SS     Hold, SS     Setup, FF     Hold, FF
=========  ============  ===========  ============  ===========
core_clk   +17.7 ps      +14.2 ps     +195.0 ps     -0.97 ps
link_clk   +81.7 ps      +24.2 ps     +252.9 ps     +6.0 ps
reg_clk    +1,734 ps     +36.6 ps     +1,928 ps     +11.2 ps
=========  ============  ===========  ============  ===========

One hold endpoint misses at FF, ``u_reorder0.g_bank[0].u_sram.u_macro/wd_in[172]``,
where every SRAM input needs about 50 ps of hold. Global routing ended with no
overflow and no antenna violation (the kit has no antenna rules). The detailed
router left one M4 spacing marker at the seam of the two stacked credit
macros, where two 42 um macros abut in one 84 um slot:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_032165_ inst:u_credit.u_table_odd.u_macro
       bbox = (278.7040, 146.1600) - (278.7280, 146.2080) on Layer M4

Before the north-row gaps, run route-0 (the same stages on the RTL before the
second timing round) left 17 such markers, 16 of them where neighbouring north-row groups nearly touched
(0.014 to 0.020 um apart). Both open items stand in the pending list with their
figures; the scan, capture and cell checks pass on the final netlist (80
chains, 28,236 flops; exactly two pulses at each of the 13 gates; SLVT 4.8 % of
121,189 cells, hold cells included).
