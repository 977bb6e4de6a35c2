.. ----------------------------------------------------------------------------
.. synth_sizing.rst: tracker sizing at the first synthesis
.. ----------------------------------------------------------------------------

=======================================
Run synth-sizing: tracker entry count
=======================================

The first full synthesis was run at the planned 64 tracker entries and then at
48, 32 and 24 (``make synth TRACKER_ENTRIES=N``, SS corner, LVT, RVT and SLVT
cells, effort high, RTL of the first complete integration). The requirements
plan about 86,000 cells, and the machine's sign-off fits about 110,000 in one
level.

The cell counts are given below.

=================  ========  ===========
TRACKER_ENTRIES    Cells     Flip-flops
=================  ========  ===========
64                 111,563   31,043
48                 103,177   not recorded
32                  94,236   not recorded
24                  87,687   not recorded
=================  ========  ===========

Each entry costs about 600 cells, most of it the 64-bit waiting mask with four
grant clears per bit. At 64 entries the tracker alone was 43,962 cells, and the
block was above the 110,000 that sign-off fits. The legal range is 24 to 64
(the table writes and starts are refused while a transfer is busy, so entries
above 64 would never fill), and 24 is the count nearest 86,000. The RTL default
became 24.

The same RTL at 24 entries, synthesized again in run place-24, gave 86,634
cells and 26,523 flip-flops, with SLVT at 3.8 % of cells.
