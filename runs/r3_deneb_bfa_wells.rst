.. ============================================================================
.. r3_deneb_bfa_wells.rst
.. Block SRAM keep-out and TopMetal1 capacity
.. ============================================================================

==============================================
R3: deneb_bfa, SRAM keep-out for rule NW.b1
==============================================

1 Cause
=======

The sign-off DRC of run R2 found 60 markers of rule NW.b1 (p-well width
between n-wells, at least 1.8 um) along x = 3,738.89 um. The eastern SRAMs
of the loop column have their west edge at x = 3,739.79 um, off the 0.48 um
site grid, and their n-well reaches that edge. The 2 um keep-out ended at
3,737.79 um, so the legalizer put the last cells' outlines at 3,737.76 um.
A standard cell's n-well reaches 0.24 um past its outline (the kit's GDS of
``sg13g2_fill_2``, ``sg13g2_inv_1`` and ``sg13g2_sdfrbpq_1``), which left
1.79 um of p-well. The western SRAMs end 2 um short of a site edge and were
clean, as are the partition's SRAMs.

2 Fix
=====

The block's SRAMs keep cells 2.5 um off their sides
(``SRAM_HALO_SIDES``), one site more than the 2.04 um that the rule needs.
Their pin edges keep 6 um, and the partitions keep 2 um.

The first routes of the new placement stopped the flow at global routing.
With a 4 um side keep-out, two nets from the north band to the pin channel
of the north-western SRAM crossed it on TopMetal1, the only vertical layer
over an SRAM, where the stock adjustment of 0.15 left one track in a
6.3 um gcell (3 gcell edges over by one track). TopMetal1 carries no pin
escapes, so the block now gives it its full capacity. The table gives the
steps.

=================  ====================  ===========================================
Side keep-out      TopMetal1, Metal2     Global route
=================  ====================  ===========================================
2 um (R2)          0.15, 0.30            no overflow, NW.b1 markers in sign-off
4 um               0.15, 0.30            3 edges over the north-western SRAM
4 um               0.00, 0.30            1 edge below the north-eastern SRAM's pins
4 um               0.00, 0.25            the same edge (Metal2 was not its limit)
2.5 um             0.00, 0.30            no overflow, worst setup +0.770 ns
=================  ====================  ===========================================

The Metal2 trial was taken back. The final route had no overflow and
detailed routing ended with no violation.

3 Partition
===========

The partition was laid out again in this run from the same netlist,
because the scan stitching of run R2 (synchronizer stages kept together)
had not yet been run on it. Sign-off's slack check at the fast corner
read hold -0.030 ns at ``u_accum/u_sum3/u_mem/A_ADDR[1]`` (4 of 3,199
endpoints, in every mode). Run R4 takes that up.

4 Not checked
=============

The flow's stage reports (``make deneb_bfa-reports``) were not written for
this layout, so its timing is that of the global route's own check and of
the sign-off run. The block's sign-off run on this layout passed its slack
check and every other check up to LVS, which stopped because the
partition's run had been stopped. The router's log lines were not kept for
this run.
