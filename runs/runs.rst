.. ----------------------------------------------------------------------------
.. runs.rst: table of flow runs
.. ----------------------------------------------------------------------------

==========
Flow runs
==========

Every run that reached a stage is listed below, newest last. Timing is at SS
against the functional SDC, with placement parasitics and ideal clocks until a
clock tree exists. 

=============  ===========  =========  ==========  ========  ========  =====  ========  ====================
Run            Stage        core WNS   core TNS    link WNS  Hold      DRC    Overflow  Design area (um2)
=============  ===========  =========  ==========  ========  ========  =====  ========  ====================
synth-sizing   synthesis    n/a        n/a         n/a       n/a       n/a    n/a       17,299 cells (64)
place-64a      placement    -180 ps    -61.8 ns    +69.2 ps  n/a       n/a    n/a       61,021 (62 %)
place-64b      placement    -131 ps    -90.7 ns    -11.9 ps  -6.6 ps   n/a    0         not recorded (62 %)
place-24       placement    -133 ps    -23.2 ns    +78.3 ps  -6.6 ps   n/a    0         56,761 (62 %)
place-24b      placement    -37.5 ps   -3.25 ns    +15.2 ps  -6.6 ps   n/a    0         56,774 (61 %)
place-24c      placement    -83.6 ps   -4.11 ns    +71.5 ps  -6.6 ps   n/a    0         57,318 (61 %)
route-1        GDS          +17.7 ps   0           +81.7 ps  -0.97 ps  1      0         58,816 (63 %)
route-2        GDS          +6.0 ps    0           +104.3    -0.30 ps  0      0         not recorded
route-2b       GDS          +6.0 ps    0           +104.3    +9.98 ps  0      0         not recorded
ci-5a0e380     GDS          +6.0 ps    0           +104.3    +9.98 ps  0      0         not recorded
synth-regs     synthesis    n/a        n/a         n/a       n/a       n/a    n/a       96,846 cells (24)
route-3        GDS          +9.76 ps   0           n.r.      >= 0      0      n.r.      not recorded
route-4        GDS          +20.1 ps   0           +51.2 ps  +10.0 ps  0      0         59,224 (63 %)
ci-afe9316     GDS          +20.1 ps   0           +51.2 ps  +10.0 ps  0      0         59,224 (63 %)
place-chan-a   placement    -109.4 ps  -3.33 ns    -8.2 ps   n.r.      n/a    n.r.      57,718 (n.r.)
place-chan-b   placement    -44.8 ps   -0.37 ns    -25.5 ps  n.r.      n/a    n.r.      not recorded
place-chan-c   placement    -24.8 ps   -0.04 ns    +21.5 ps  n.r.      n/a    0         57,586 (n.r.)
route-5        GDS          +21.95 ps  0           +83.95    +3.95 ps  0      0         59,244 (63 %)
route-5b       GDS          +22.08 ps  0           +83.93    +10.02    0      0         59,244 (63 %)
ci-ffc6d64     GDS          +22.08 ps  0           +83.93    +10.02    0      0         59,244 (63 %)
ir-a1          GDS          +12.60 ps  0           +72.71    +10.01    0      0         n.r.
ir-a2          GDS          +16.79 ps  0           +65.15    +9.99     0      0         59,092 (63 %)
ci-1548637     GDS          +16.79 ps  0           +65.15    +9.99     0      0         59,092 (63 %)
feco-1         ECO          -39.69 ps  -0.05 ns    +65.38    +10.00    0      n.r.      n.r.
feco-2         ECO          -59.27 ps  -0.11 ns    +64.86    +10.00    0      n.r.      n.r.
feco-3         ECO          +12.73 ps  0           +65.38    +10.00    0      n.r.      n.r.
signoff-7      ECO          +9.64 ps   0           +65.38    +9.99     0      n.r.      n.r.
signoff-8      ECO          +9.64 ps   0           +65.38    +9.99     0      n.r.      n.r.
signoff-9      ECO          +9.64 ps   0           +65.38    +9.99     0      n.r.      n.r.
route-6        GDS          +3.68 ps   0           +88.66    +10.02    0      0         59,273 (63 %)
route-7        GDS          +18.55 ps  0           +85.13    +3.01     0      0         59,208 (63 %)
route-8        GDS          +2.69 ps   0           +86.07    +10.01    0      0         59,248 (63 %)
signoff-10     GDS          +2.69 ps   0           +86.07    +10.01    0      0         59,248 (63 %)
=============  ===========  =========  ==========  ========  ========  =====  ========  ====================

Design area counts cells, taps and macros; the macros take 39,666 um2. For
the route runs, WNS and hold are the flow's extracted figures after routing
(setup at SS, hold at FF); route-1's placement gave -22.6 ps. Run
ci-5a0e380 is ``make ci`` in a clean clone of commit 5a0e380 (17 minutes, every
step passed): its placement gave core_clk -31.8 ps and link_clk +21.2 ps, and
its routed figures equal route-2b's, on the same netlist and floorplan.

Run synth-regs is a synthesis of a trial RTL that registered the macro
inputs of the reorder banks and the row map (92,099 cells without; plan,
section 5.1); the trial was not kept. From route-3 on, hold is the worst of
func, shift and capture at FF, and n.r. marks a figure that was not recorded.
Run ci-afe9316 is ``make ci`` in a clean clone of commit afe9316 (30 minutes
beside a sign-off run, every step passed, the floorplan check with its one
open item), and a clean clone of commit 8456901 rebuilt route-4's final DEF,
netlist and GDS byte for byte. Sign-off runs
signoff-2, signoff-3 and signoff-4 (SIGNOFF PASS) are described in
``route_modes.rst`` and ``signoff_whole.rst``.

Runs place-chan-a to route-5b hold the FIFO read registers in their channels
(``route_fifo_channels.rst``); the placement rows give the placement stage's
figures, and place-chan-c's overflow is that of its congestion report. For
route-5 and route-5b the table gives the ECO stage's figures; the final
stage's extraction of route-5b gives core_clk +21.95 ps and link_clk
+83.95 ps. Run ci-ffc6d64 is ``.ci/run`` in a clean clone of commit ffc6d64
(31 minutes beside a sign-off run, every step passed); its final DEF,
netlist and GDS equal byte for byte those that run signoff-5 built from
another clean clone of the same commit, and that build's figures equal
route-5b's (207 ECO cells, 125,945 cells). Runs ir-a1 and ir-a2 are
``make all`` with four jobs on the fixed outline with a new supply grid, and
give the final stage's figures; ir-a2 has 160 ECO cells and 124,863 cells,
and its grid stage's database equals that of the commit that keeps its grid.
Run signoff-6, the whole sign-off of release 1.0 (commit 0360a9e), rebuilt
ir-a2's final GDS, DEF, netlist and SPEF byte for byte, and CI run
ci-1548637 (``.ci/run`` in a clean clone of commit 1548637, 35 minutes,
every step passed) rebuilt the same GDS, DEF and netlist.

Runs feco-1 to feco-3 are the functional ECO stage of release 1.1 on 9_eco in
a working build, and the rows of signoff-7, signoff-8 and signoff-9 give that
stage in the builds of those sign-off runs (``release_1_1.rst``); each row
gives the stage's own figures after detailed route (``func_eco_1_1.rst``).
Run signoff-9, the whole sign-off of release 1.1 (commit 970969b), built a
final GDS, DEF, netlist, SPEF and hand-off folder equal byte for byte to
signoff-8's. CI (``.ci/run`` on a clean clone) passed on commit cb79e44 in
2,985 s and on commit 970969b in 4,022 s; their figures were not kept.

Records: ``synth_sizing.rst`` (tracker entry count), ``place_baseline.rst``
(first placements and the failing path groups), ``place_rtl_timing.rst`` (the
first round of RTL timing fixes and the FIFO stacks facing their channels),
``route_first.rst`` (the first routed layout and GDS), ``route_eco.rst`` (the
ECO stage and the credit macro gap), ``signoff_first.rst`` (the first whole
sign-off run), ``route_modes.rst`` (test modes in the flow, the scan clock
tree and the macro straps), ``signoff_whole.rst`` (the whole sign-off runs on
route-4), ``route_fifo_channels.rst`` (the FIFO read registers held in their
channels) and ``signoff_channels.rst`` (the whole sign-off run on route-5b's
layout) and ``route_ir_grid.rst`` (the supply grid for the static drop at SS,
runs ir-ss0, ir-a1 and ir-a2) and ``release_1_0.rst`` (run signoff-6, the
hand-off views and the DRC windows of release 1.0), ``func_eco_1_1.rst`` (the
functional ECO of release 1.1), ``release_1_1.rst`` (runs signoff-7,
signoff-8 and signoff-9, and the DRC draws of release 1.1) and
``release_1_2.rst`` (runs route-6 to route-8, signoff-10 and fn-11, the
router gate and the DRC draws of release 1.2).

Runs route-6 to route-8 lay the block out anew from the RTL, with the
flow of release 1.1's base layout and the final stage after 9_eco. Route-6
is release 1.1's RTL (a trial of the flow, not kept), route-7 the RTL with
the mends of findings R5-1 to R5-3 before the tracker's check of early grants
was added (its ECO stage left two hold endpoints below its 10 ps margin), and
route-8 is release 1.2, the build of commit 2746ae0 that run signoff-10 signs
off. The table gives the final stage's figures. Route-8's placement gave
core_clk -5.7 ps, its global route +12.96 ps after repair, and its detailed
route +2.75 ps before the ECO stage added 198 hold delay cells.

Run signoff-10 is the whole sign-off of release 1.2 on route-8's build
(``release_1_2.rst``). Runs fn-11 and fn-13 are the sign-off's function
checks (``--only lock,design,bench,mutants,coverage``) on commits ee099a6
and ca976d5, whose bench cases widen the early-grant test against mutants
that signoff-10 left alive; both passed, fn-11 with all three alive and
fn-13 with mutant 101 alone. A run between them (fn-12) tried a case that
was then replaced.

Run access-time-1 is a simulator run of the testbench's workload test (seed 1)
with ``tb/egx_tb_access_time.sv`` as a second top, which times the register
master's requests and the block's acknowledges. Its lines:

.. code-block:: text

   ACCESS request_spacing_ns 35.0 count 385
   ACCESS request_spacing_ns 40.0 count 156
   ACCESS request_spacing_ns 185.0 count 1
   ACCESS request_spacing_ns 10875.0 count 2
   ACCESS request_spacing_ns 10975.0 count 1
   ACCESS ack_after_request_ns 24.8 count 390
   ACCESS ack_after_request_ns 29.8 count 156

The bench's ``table_access_ns`` figure (38 in the sign-off runs) is the mean
over the table load, with the clear before it counted in.
