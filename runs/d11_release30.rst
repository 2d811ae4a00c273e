.. ============================================================================
.. d11_release30.rst
.. Layout runs D1 to D11 of release 3.0
.. ============================================================================

=====================================
D1 to D11: release 3.0's layouts
=====================================

1 Runs
======

Release 3.0 lays release 2.0's netlist into the outline of specification
section 12. Every run below started from the synthesis of release 2.0 with
the flow of the named commit's parent and the change in the table, and ran
to global routing, which the flow's own check stops at any gcell edge over
its adjusted capacity. The partition was laid out once (D1, with its
passage blockage), and the block eleven times. Setup is the flow's worst
in mode ``hr`` at the slow corner after the tree's repair and its
shift-mode pass, on placement estimates.

The table gives the block's runs.

=====  =================================================  ==========  =================================
Run    Change                                             Setup, CTS  Global route
=====  =================================================  ==========  =================================
D1     first form: loop column 690.72 um, 15 um strip     .           569 congested places, south strip
                                                                      and loop column edges
D2     partitions 7 rows higher (41.58 um strip)          +0.543      2 places in the strip (FIFO)
D3     soft blockages over the strips, taken back         +0.237      295 places in the channels
D4     partitions 3 rows higher again (52.92 um strip)    +0.630      51 places beside the stack
D5     two 30 um corridors (loop column 745.92 um)        +0.429      1 place, top SRAM's pin corner
D6     Metal2 adjustment 0.15                             +0.477      1 place, the same corner
D7     SRAM pairs facing each other, none facing the      +0.621      1 place in the band above the
       band; spare rows through both channels                         east corridor
D8     Metal3 adjustment 0.15                             +0.623      1 place in the band
D9     ring reset tree, shared ties at SRAM pins          +0.699      1 place, the same edge
D10    Metal4 and Metal5 adjustment 0.10                  +0.750      2 places, the same column
D11    soft blockage over the band's lowest 15.12 um      +0.610      no overflow
=====  =================================================  ==========  =================================

The loop column one SRAM wide (D1) left only TopMetal1 and the 22.6 um
channels beside the stack for the nets between the band, the loop
column's channels and the south pins. The global router counted 405 nets
across the column's edge against 423 tracks, and took the 15 um strip
below the partitions to reach the channels, 44% over at x = 2,800 um.
Raising the partitions emptied the strip (D2, D4), and soft blockages
there only pushed the FIFO into the channels (D3). The corridors (D5) gave
the stack's nets their own path. The edge left in D5 and D6 lay at the
top SRAM's pin corner, where its 376 pins met the band's densest cut, as
the design review had warned (finding 51). Turning the pairs to face each
other (D7) cleared it, and the one edge left then lay in the band's lowest
rows right above the east corridor, whose capacity a TopMetal1 strap's via
stacks hold at 20 tracks whatever the adjustments (D8 to D10). With cells
kept out of the band's lowest four rows (D11) the routes had no overflow.
