.. ============================================================================
.. x2_m2d_cause.rst
.. Cause of release 2.0's two M2.d markers
.. ============================================================================

=========================================
X2: cause of release 2.0's M2.d markers
=========================================

1 Finding
=========

The block's extra DRC run of release 2.0 (record of X1) left two markers of
rule ``M2.d`` (Metal2 area below 0.144 um2): boxes of 0.21 x 0.29 um
(0.061 um2) at (721.035, 1073.735) and (784.875, 1073.735) um, inside
``u_tone0``'s outline, in the 3.78 um between its core and its north edge.
Release 2.0 was rebuilt from commit ``9270d17`` on this machine with both
final DEF digests equal to run F6's (``fba3f4a2…``, ``f02f0512…``), and
its GDS was read with KLayout.

The markers are not in the layout. In the block GDS each marker box is the
Metal2 pad (10/0) of a ``Via2`` cell that the partition's router placed on
its own route, and a Metal2 wire of 0.392 um2 runs under it. Merged, each
shape is over 0.40 um2. The routes are those of the partition's inputs
``cfg_tone_freq[20]`` (Via1, Metal2, Via2, Metal3, Via3 to its Metal4 pin)
and ``seq_pos[6]``. No pin shape, no shape of the top and no SRAM shape
lies there, and all four copies hold identical Metal2 at the same
partition coordinates. Every pin nearby is joined at the top as in the
other copies.

The rule groups ran on the layout that the sign-off command writes for its
DRC (``drc/checked.gds`` of the run). That copy holds the top flat and,
from each partition, only the shapes near the top's routing. In
``u_tone0`` it holds the two via pads without their wires. ``u_tone0``
stands at x = 20.16 um, on the top's 0.42 um Metal2 and Metal4 track grid,
so the top's wires into its north window end 2.995 um above the pads,
against 3.075 um in the other copies, which sit off that grid. The pads
thus fall inside the copy's selection in ``u_tone0`` alone. How the
command selects shapes was not read.

2 Runs
======

The kit's ``M2.d`` steps (raw Metal2 outside the seal ring, merged, area
below 0.144 um2) were run flat on 50 x 50 um clips at both places in all
four copies. The table gives the markers found inside the two windows.

====================================================  =======
Clip taken from                                       Markers
====================================================  =======
block GDS of release 2.0, rebuilt                     0
block GDS given to X1's run                           0
the sign-off command's ``checked.gds`` of X1          2, equal to X1's boxes
block GDS with the wire under the first pad removed   1, at the first box
====================================================  =======

The last row shows that the step fails on a bad input. The same steps over
each copy's whole north strip of the block GDS (partition y 1,030 to
1,064.62 um, full width) found no marker.

3 Result
========

The cause is the sign-off command's reduced copy of the partitions, not
the flow or the layout, so nothing in the flow of release 3.0 is changed
for it. Moving partitions off the track grid would only move such pads
out of the copy and is not done. Release 3.0's extra rules show whether
the copy drops such wires again (record of D11). The south edge, the other
rules and the groups ``extra0`` and ``extra4`` were not examined here.
