.. ============================================================================
.. s1_tone_chan_synth.rst
.. First synthesis of the tone-channel partition
.. ============================================================================

===============================
S1: tone_chan, first synthesis
===============================

1 Result
========

The first synthesis of the partition's RTL (``make tone_chan-synth``) gave
17,219 cells against the planned 17,000. The synthesis log reads:

::

   cells 17219
   registers 1454
   area 822067.888
   worst slack -1.4517
   total negative slack -55.9336

Of the area, 602,600 um2 are the four SRAMs, so the cells take 219,468 um2,
well below the 380,000 um2 that the floorplan was planned for.

2 Worst path
============

The worst slack is that of the synthesis timing without wires. The path runs
from the port ``cfg_tone_freq[0]`` (3.0 ns input budget) through 30 gates of
an adder chain to ``u_nco/next_phase[71]``. The same synthesis' own layout
estimate reports the clock of 8.68 ns met with 0.14 ns to spare, for 17,219
cells with 1,454 registers. Its note is kept in
``tools/logs/p1_p2_p3_s1_t1.txt``.

A path of the same kind, from ``cfg_tone_freq`` into ``u_nco``, is still the
partition's worst after placement (run P4).

3 Not checked
=============

The netlist was not proved equal to the RTL in this run.
