.. ============================================================================
.. p5_tone_chan_outline.rst
.. Partition height for 53% utilization
.. ============================================================================

=====================================
P5: tone_chan, height for 53% at start
=====================================

1 Cause
=======

Run P4 placed the partition at 46% of its core, where the statement of
work asks for 53% at the start of placement. The outline of P4 had been
planned for 380,000 um2 of cells, and synthesis gave about 224,000 um2.

2 Fix
=====

The width stays at 3,023 sites, since it is set by the two SRAMs and the
pin window of an edge. The height is derived from the area that placement
starts with: the synthesized cells, the four SRAMs and the extra area of the
scan flops, over 0.53. ``scripts/size_partition.py`` prints the derivation
from the synthesis report. The run was made twice, because the oscillator
width ``OSC_W`` went from 10 to 8 between them. The derivation at
``OSC_W`` = 8, which the flow now uses, reads:

::

   SRAMs               602,600.6 um2
   cells               182,155.3 um2
   scan flops           21,852.6 um2
   placed area         806,608.5 um2
   core width           1,451.04 um
   rows                      277
   core height          1,047.06 um
   utilization              53.1 %

The rows that the partition gave up went to the top's north band, which
grows from 154.98 um to 396.90 um, so the block keeps its outline of
7,400.16 x 1,481.76 um.

The table compares the placements in mode ``hr`` at the slow corner, with
placement parasitics and ideal clocks. P4 had the slow corner alone, and
both runs of P5 had the slow and fast corners loaded (run R1).

==============================  ===================  ===================  ===================
Item                            P4                   P5, OSC_W = 10       P5, OSC_W = 8
==============================  ===================  ===================  ===================
synthesized cells               17,095               17,089               12,856
registers                       1,586                1,586                1,498
core rows                       341                  292                  277
core (um)                       1,451.04 x 1,288.98  1,451.04 x 1,103.76  1,451.04 x 1,047.06
utilization at start            about 46%            53.0%                53.1%
utilization after placement     46.4%                54.0%                54.2%
placed cells                    19,605               19,485               15,117
overflow of global placement    0.0987               0.0987               0.0993
worst setup slack (ns)          +0.910               +0.883               +0.836
total negative slack (ns)       0.000                0.000                0.000
worst hold slack, ideal (ns)    -0.455               -0.351               -0.424
==============================  ===================  ===================  ===================

The floorplan check passes every group on the placed partition at
``OSC_W`` = 8:

::

   note utilization 0.542 of 1519326 um2
   note chain scan_in[0] -> scan_out[0]: 375 flops, clk_core
   note chain scan_in[3] -> scan_out[3]: 373 flops, clk_core
   PASS tone_chan: size, utilization, macros, keepouts, columns, pins, layers, chains

3 Not checked
=============

The height follows the synthesis of the day. A later change of the RTL
that moves the cell area by more than about 2,900 um2, one row at 53%,
needs the derivation run again, and the top's north band changes with it.
The placed cell count of P4 is its record's 19,609 instances less the four
SRAMs.
