.. ============================================================================
.. x1_extra_drc.rst
.. Runs of the kit's extra DRC rules on the block and the partition
.. ============================================================================

==========================================
X1: the kit's extra DRC rules
==========================================

1 Runs
======

With the release bars the sign-off command leaves out the kit's extra DRC
rules on a level of over 10,000 cells, and release 1.1's block had never
run them. The variant ``signoff/deneb_bfa_extra.toml`` runs them on the
block with ``--only drc``. On this die the command splits them into six
rule groups (``extra0`` to ``extra5``) besides the groups of the main deck
(``wells``, ``front``, ``back``), each a KLayout process in flat
mode on one thread, and runs as many side by side as ``-j`` allows. Every
run below used ``-j 3``. Memory is the resident size of each process,
sampled every 30 s by a loop of the project's, from 13 minutes after the
start of the first run and from its start in the others.

2 Release 1.1
=============

The first run took release 1.1's final block GDS (the block with ECO 1,
DEF sha256 ``c388a7bf…``) from the clean build of run F5, with no layout
flow on the machine, beside RTL, review and simulation work only. It ran
from 02:54 to 03:42 and was stopped then to free the machine for the
layouts of release 2.0. In 48 minutes the groups ``extra0``, ``extra1``
and ``extra4`` ran and none of them finished, so no verdict and no marker
count exist. The table gives the peak memory seen.

=====  ========  ==============================
Group  Peak      State when stopped
=====  ========  ==============================
extra0 6.5 GB    running
extra1 4.1 GB    running
extra4 2.5 GB    running
other  .         not started
=====  ========  ==============================

The machine used at most 16.9 GB in all while it ran.

3 Release 2.0
=============

Release 2.0's block GDS (run L11, DEF sha256 ``f02f0512…``, the same DEF
as run F6's) was checked from the working build. For want of time it did
not run alone: it started at 05:57, beside the record runs of L11 and the
whole of run F6, whose block DRC ran two KLayout processes of its own. Its
processes were given the highest score for the kernel's out-of-memory
killer, so that they would be stopped before any process of F6. The
machine used at most 33.4 GB in all. Earlier starts on the layouts of L6
and L9 were stopped when those layouts changed.

The table gives how far the block's run got. A finished group left its
marker database; the figures of the running groups are their peaks.

=====  ===========  ========  =========================================
Group  Finished     Peak      Markers
=====  ===========  ========  =========================================
extra1 06:54        4.2 GB    none
extra2 07:11        .         none (``LU.d``)
extra3 07:27        .         none
extra5 07:34        .         2 of ``M2.d`` (Metal2 area under 0.144 um2)
wells  07:49        .         none
front  07:57        .         none
back   08:03        .         none
extra0 not finished 6.5 GB    .
extra4 not finished 3.9 GB    .
=====  ===========  ========  =========================================

At 08:20, 2 hours 24 minutes after the start, ``extra0`` and ``extra4``
were still running and were left running when the work was landed.

The two markers are Metal2 shapes of 0.21 x 0.29 um (0.061 um2) at (721.04,
1073.74) and (784.88, 1073.74) um, inside ``u_tone0``'s outline, in the
partition's pin window between its two northern SRAMs and 0.22 um above
their top edge. No net of the top's DEF has a shape there, and the
partition's own run of the same group found none (below), so they come
from the partition as the block's run reads it. The cause was not found:
the partition's run takes the SRAMs as black boxes, and whether the
block's run reads shapes of the SRAM cells or of the partition that the
partition's run does not was not checked. The block's extra rules are
therefore open, with these two markers and two of nine groups unfinished.

The partition's extra rules ran as ``signoff run signoff/tone_chan.toml
--only drc`` without the release bars on L11's partition (the same DEF as
F6's), beside run F6's own checks, from 06:46 to 07:44::

   PASS  drc          3 of 3 items passed, 3459 s
           pass deck: ran 862 KLayout rules; markers in /var/cache/deneb-part-extra/drc
   figures: drc_violations=0
