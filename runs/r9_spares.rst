.. ============================================================================
.. r9_spares.rst
.. Spare cells in both levels
.. ============================================================================

==================================
R8 and R9: spare cells, ECO rounds
==================================

1 Change
========

Both levels now carry spare-cell groups for metal-only changes after
release (*Deneb-BFA Specification*, section 7.6). The groups are made after
scan stitching on a 200 um grid and fixed in place before detailed
placement::

   [INFO FLW-0960] spares: 21 groups (21 in the logic, 0 in the band), 168 cells, 2362.3 um2, flops by clock net: _00257_ 21
   [INFO FLW-0960] spares: 43 groups (23 in the logic, 20 in the band), 344 cells, 4837.2 um2, flops by clock net: _00600_ 36, ring_clk 6, clk_sys 1

The nets ``_00257_`` and ``_00600_`` are the partition's gated ``clk_core``
and the block's ``clk_core`` behind the mux. In R8 every block spare flop
was on ``clk_core``. R9 gives each flop the clock of most registers in its
grid cell, and hands ``clk_sys`` the flop of the group nearest to its
registers.

2 Findings on the way
=====================

In R8 the block's ECO stage sized one buffer for a hold miss of -0.024 ns
in mode ``shift``. The estimate read +0.060 ns after the change and the
extraction +0.038 ns, below the stage's margin of 0.06 ns. The stage now
repeats its repair on the extracted layout, up to three rounds, and took
two there.

In the first layout of R9 one horizontal gcell edge just above
``u_tone2``'s north edge stayed a track over after global routing (16 of
15 tracks at x = 4,700 um), and the flow stopped before detailed routing.
The block's Metal3 adjustment went from 0.25 to 0.20, and the route then
had no overflow.

3 Results
=========

The table gives the final layouts before and after the spares. Placed
cells are without fill and with the antenna diodes. Slacks are sign-off's
(``--only parasitics,slack``).

=========  ==============  ========  ========
Level      Figure          R7        R9
=========  ==============  ========  ========
tone_chan  placed cells    15,691    15,899
tone_chan  hold cells      249       281
tone_chan  setup slack     +1.043    +0.838
tone_chan  hold slack      +0.042    +0.046
deneb_bfa  placed cells    28,829    28,954
deneb_bfa  hold cells      365       308
deneb_bfa  setup slack     +0.839    +0.984
deneb_bfa  hold slack      +0.061    +0.077
=========  ==============  ========  ========

The partition's worst setup path moved to the port path from
``cfg_tone_freq[2]`` to ``u_nco/triple_freq[23]``, which lost 0.2 ns with
the new placement. Its cause was not studied further, since it keeps
0.838 ns. In R9 the ECO stage changed no cell in
the partition and added two hold cells in the block. Flat timing passed all
nine pairs, with register hold +0.064 ns and setup +0.939 ns.

4 Not checked
=============

No metal-only change has been made with the spares yet, so the procedure
in the integration notes is untried. The slacks come from the slack check
alone; the full runs are in the README.
