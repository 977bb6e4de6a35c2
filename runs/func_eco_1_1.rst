.. ----------------------------------------------------------------------------
.. func_eco_1_1.rst: functional ECO of release 1.1 on the 1.0 layout
.. ----------------------------------------------------------------------------

=====================================
Functional ECO of release 1.1 (R4-1)
=====================================

1. Change
=========

Review finding R4-1 needed an RTL change after the freeze: an abort now drops
the packers' queued descriptors whose segments have not begun, a header waits
for its segment's first beat, and STATUS bit 3 shows the packers' remaining
work (interface specification, section 4.3). The change went into release
1.0's routed database as a scripted stage, 10_func_eco (``flow/func_eco.tcl``),
with the patch ``eco/func_eco_1_1.tcl``. The flow rebuilds release 1.0's
netlist and layout up to 9_eco byte for byte from ``eco/rtl_1_0``, so the base
is rebuilt from committed files.

The patch adds 56 cells and moves 20 pins, as the table below sums up per
group. Net and instance names are those of the 1.0 netlist.

=========================== ===== ===================================================
Group                       Cells What it does
=========================== ===== ===================================================
cmd_abort_after             2     new scan flop (SDFHx1) and its reset gate, on chain
                                  36 right after cmd_abort, whose next SI it takes
Ready holds, per packer     5     ready_q D gated by cmd_abort's D, cmd_abort and the
                                  cut with no beat owed
Cut, per packer             13    desc_count_q, desc_wr_q and owed_q[7:6] D pins take
                                  the cut from owed_q and cmd_abort_after
Header wait, per packer     2     write_header gated by a buffered or arriving beat,
                                  its loads moved to the new net
Activity, per packer        3     descriptor or owed beat held
STATUS bit 3                6     draining into reply_q[3]
=========================== ===== ===================================================

2. Runs
=======

Four layouts were made, all in the stage 10_func_eco on the same 9_eco. The
first three ran in a working build with the patch of their time, the last is
run signoff-7's clean build. Timing is the stage's own, after detailed route
and extraction, at SS (setup) and FF (hold), worst over func, shift and
capture. Before the patch the stage read core_clk +16.87 ps, link_clk +65.38
ps and hold +10.00 ps.

=========== ======================================================= ===== ====== ========= ========= =====
Run         Patch                                                   Cells Nets   core WNS  Hold      DRC
=========== ======================================================= ===== ====== ========= ========= =====
feco-1      cut in the abort cycle from owed_next, no new flop      90    164    -39.69 ps +10.00 ps 0
feco-2      cut in the cycle after from owed_q, new flop            91    149    -59.27 ps +10.00 ps 0
feco-3      as feco-2, new cells placed within their unit           73    130    +12.73 ps +10.00 ps 0
signoff-7   as feco-3, owed_q[7:6] kept exactly as the RTL states   80    137    +9.64 ps  +9.99 ps  0
=========== ======================================================= ===== ====== ========= ========= =====

In feco-1 the cut was taken from owed_next, the output of the owed adder,
which already arrives late (u_packer1 at 877 ps against 942 ps required). Three
more gates on it gave -39.7 ps at u_packer1.desc_count_q[1]. The cut was moved
to the cycle after the abort, where owed_q holds every beat taken, which needs
the new register cmd_abort_after (specification, section 4.3). In feco-2 each
new cell started at the mean of all pins on its nets, which pulled the packer
cells 26 um towards the register block through the shared abort nets, and the
long wires gave -59.3 ps at u_packer1.owed_q[7]. From feco-3 on, nets that run
between units are left out of that mean (``eco_remote`` in the patch). The
last patch keeps owed_q[7:6] where the cut takes nothing, as the RTL does; the
two agree in every reachable state, but the netlist has to match the RTL in
every state.

The worst setup endpoint of signoff-7's stage is u_packer1.desc_count_q[1] at
+9.64 ps. Repair added 27 cells (14 buffers on long new nets, 8 slew buffers,
5 cells rebuilt from 3 patch cells) and resized 80 new cells. Legalization
moved 4 new cells by up to 13.2 um, since no site was free nearer in the
packer's rows.

3. What stayed
==============

The stage writes the placement before and after (``reports/10_func_eco.before.tsv``
and ``.after.tsv``). In signoff-7's build: 137,977 instances before and 138,057
after, 80 added, none removed, none moved, none given another master. Only the
137 nets in ``reports/10_func_eco.nets.txt`` were rerouted. Sign-off's frozen
check compares the final layout with 9_eco.def in the release run.

One thing did change that should not have. The stage locks every placed cell
before it legalizes the new ones and afterwards sets every locked cell back to
placed, which also releases the 13,114 cells that 9_eco held locked (the 48
macros and the tap cells). Their places are unchanged, but the final DEF gives
them as PLACED instead of FIXED. The fix, which restores only the cells that
the stage locked, changes the layout and was left for the next layout change.

The slew and load repair without case analysis found no net over a limit,
before or after the patch, so it changed nothing.

4. Equivalence
==============

The direct eqcheck job of the patched netlist against the RTL ended
INCONCLUSIVE ("no relation between the registers was found") after about 15
minutes, with the new synthesis's hints, with release 1.0's and with none. The
final netlist is therefore proved against the synthesized netlist of the new
RTL, EQUIVALENT in about 2 minutes, and ``make equiv-synth`` proves that
netlist against the RTL, EQUIVALENT in about 1 minute. Both certificates were
checked. Five bench runs (workload, reset_core, reset_reg, hold_fabric and
random seed 11) passed in the simulator on feco-2's patch, applied to the 1.0
netlist, and sign-off's gatesim runs every bench run on the final netlist.

5. Not done
===========

* No placement of the patch cells other than the mean of their unit's pins
  was tried.
* The shift flush check (``make check-scan``) proves the new flop's place on
  chain 36, but no capture pattern for it was written.
