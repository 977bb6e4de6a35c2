==========================
Functional ECO of egx 1.1
==========================

Release 1.1 changes release 1.0's routed layout in place. Later releases are
laid out anew from the RTL, so this folder and ``flow/func_eco.tcl`` are
outside the build and CI, and they run as described below at commit 970969b,
release 1.1, whose make files still name them. There the flow builds the
layout from the RTL in ``eco/rtl_1_0``, which holds release 1.0's versions of
the three files that release 1.1 changed (``egx.sv``, ``egx_csr.sv`` and
``egx_packer.sv``, as of commit 0360a9e), with the other files from ``rtl/``.
Up to the stage 9_eco this gives release 1.0's netlist and layout byte for
byte. The stage 10_func_eco (``flow/func_eco.tcl``) then applies the patch
``eco/func_eco_1_1.tcl``.

The patch is written by ``eco/make_patch.py`` from the net and instance names
of release 1.0's netlist, and is not edited by hand. It holds three kinds of
line, which the stage reads as commands:

================ ==============================================================
Command          Meaning
================ ==============================================================
eco_cell         a new cell, its master and the nets on its pins
eco_pin          an existing pin moved to another net
eco_chain_after  a new scan flop placed on its chain after the named flop
eco_remote       a net that runs between units, left out when cells are placed
================ ==============================================================

``make equiv-final`` proves the patched final netlist against the RTL in
``rtl/``.
