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

Run D12 kept the shared ties (section 3), and D13 renamed the reset
tree's nets, whose names equalled their buffers' names, which broke the
sign-off's netlist reader and its parasitic annotation of those 293 nets.
Both runs routed without overflow.

2 Ring reset in shift
=====================

In release 2.0 the worst path in mode ``shift`` at the slow corner
(+1.489 ns) ran from the ring reset pin through the bypass mux of its
synchronizer to the enable of a clock-gate copy of the held bank
(``u_ring/u_gate_held/u_cell_leaf27/GATE``), against the 8 ns budget of
the constraints' ``set_max_delay`` on the reset pins. The mux output drives
1,584 reset pins and three enable gates. Timing-driven global placement,
which times mode ``hr`` where the net has a whole ``ring_clk`` period,
had buffered it as a ladder of 290 buffers up to 23 deep (249 of them
``sg13g2_buf_1``), and the 3.69 ns spent on 1.67 mm of ladder before the
enable gate 27 um from the mux set the path. The shift-mode repair ran only
on a miss, so nothing rebuilt it.

``flow/deneb_bfa/reset_tree.tcl`` now runs before the placement repair. It
takes the old buffers out, groups the reset pins by median cuts into
groups of at most 8, sizes each buffer (``sg13g2_buf_2`` to ``_16``) by its
group's wire and pins, repeats up to an ``sg13g2_buf_16`` root beside the
mux, keeps the enable gates on the mux ahead of the root and marks the
tree dont_touch. In release 3.0 it built 293 buffers in four levels. On
release 2.0's placement the same tree took that path from +0.98 to
+4.51 ns on the flow's estimate. Shift's worst path then moves elsewhere,
as section 4 gives.

3 Tie cells
===========

Release 2.0's top held 1,593 tie cells, 46 of them in the spare groups.
Of the other 1,547, 523 tied 3,189 pins of registers without a reset
(their ``RESET_B`` high) and 3 data pins, shared up to 8 pins a tie by the
placement repair, and 1,024 tied the SRAMs' pins, one each: ``A_BM``,
``B_BM``, ``A_DLY`` and ``B_DLY`` high, every BIST pin, ``B_DIN``,
``A_REN`` and ``B_WEN`` low (256 a SRAM). The floorplan's
``repair_tie_fanout`` gives every pin a tie, and the repair shares those of
standard cells but not those at macro pins. The kit's tie cells carry no
fanout or capacitance limit of their own, so the library's default fanout
of 8 holds, and one tie a pin is not needed.

``flow/deneb_bfa/share_ties.tcl`` groups each SRAM's tied pins by median
cuts into groups of at most 8 pins within 40 um and keeps the tie nearest
each group's centre, which took the top's 1,024 SRAM ties to 208. The
repair after the tree then judged the shared nets too long or too loaded
and gave 816 ties back (D11), so the kept ties and their nets are
dont_touch since D12. Release 3.0's top holds 759 ties, 64 of them in its
32 spare groups, against 1,547 and 46. The partition keeps its one tie a
SRAM pin (1,024 of its 1,222 ties), because it was not laid out again for
this.

4 Result of D13
===============

The block's record run on D13 (``signoff run signoff/deneb_bfa.toml
--record``) gave the worst path of each mode at the slow corner below. Its
figures are in ``runs/signoff.csv``.

=====  ======  ==========================================  ================================================
Mode   Setup   Start                                       End
=====  ======  ==========================================  ================================================
hr     +0.963  ``u_fll_state/u_state0/u_mem`` (SRAM read)  ``u_fll_state/u_state0/rd_data_q[28]``
lr     +2.122  ``res_tready``                              ``u_axis/res_tdata[12]``
shift  +0.789  ``ring_rst_n``                              ``u_ring/u_gate_held/u_cell_leaf123/GATE``
=====  ======  ==========================================  ================================================

Worst hold is +0.075 ns at the fast corner in every mode
(``u_ring/cfg_held[15]`` to ``u_ring/chain[15]``). The reset tree moved
the ring reset's ``RESET_B`` paths off the worst list, but the shift path
to the held bank's clock-gate enables got worse: +0.789 ns against release
2.0's +1.489 ns and release 1.1's +2.867 ns. The reset reaches the bypass
mux at 1.08 ns after an input buffer and four repair buffers from the
south pin, and the enable gate (``_09175_``, ``sg13g2_o21ai_1``) at
2.25 ns. From there a chain of ten buffers and inverters, four of them of
drive 1, carries the enable to the 119 copies of the held bank's gate over
the band in 4.69 ns. That chain is the placer's, as the reset net's was,
and the enable net needs the same kind of tree. It was not built in this
release, so the finding stays open with +0.789 ns.

5 Sign-off and own checks of D13
================================

Both levels ran ``signoff run ... --release`` on D13's build, the
partition first: ``SIGNOFF PASS tone_chan: 31 passed`` and ``SIGNOFF PASS
deneb_bfa: 31 passed``, each record check against ``runs/signoff.csv`` as
re-recorded from the same layouts (14 of 14 and 18 of 18 items). The
final DEFs' sha256 are::

   f938afc94f38b37b3af40f1b9bfc170412e0af6625a3f3a95dd69b0015f2b16a  build/tone_chan/final/tone_chan.def
   0a7df07346d63235cfe2b926cebd16f41bfd66585da7742fa7ce57888f77b76c  build/deneb_bfa/final/deneb_bfa.def

The project's own checks ran on the same build. The table gives their
results.

=======================  ======  ==================================================================
Check                    Result  Figures
=======================  ======  ==================================================================
four-state               pass    32 results, no unknown control output after reset
floorplan and scan       pass    both levels; north band 181.4 um to the die edge, chains of 374
                                 to 375 flops (partition) and 63 to 685 (block)
scan shift               pass    4 and 26 chains
clock switch             pass    shortest phase 4.328 ns, longest switch 68.05 ns
clock report             pass    hr 4.453 to 4.874 ns, lr 4.368 to 4.789 ns, skew 0.421 ns,
                                 partition 0.076 ns, port registers 0.116 ns
flat timing              pass    setup +0.706 ns, hold +0.038 ns; port hold +0.007 ns (shift, fast)
ECO stage's hold case    pass    ``u_accum/u_sum3/u_mem/A_ADDR[1]`` mended with 2 changed cells
views check              pass    within 0.009 ns of the block's sign-off in every mode and corner
strict antenna           pass    no marker at either level (31 rules); bad-input cases caught
=======================  ======  ==================================================================

The floorplan check now also judges the die's area and aspect and the
channels' widths, with the loop column's corridors counted as column; it
was seen to fail on a loop column without corridors. The clean
``make signoff`` of the release commit was not run in this release.

6 Release 3.0 against release 2.0
=================================

The table compares the final layouts of D13 and of release 2.0 (rebuilt
with run F6's DEF digests). Wire lengths were summed from each final DEF's
routed segments and equal sign-off's totals. Cells and power come from
``make area-power`` on D13's build and sign-off runs and, for release 2.0,
from the record of B2.

=====================================  ======================  ======================
Item                                   Release 2.0             Release 3.0
=====================================  ======================  ======================
die                                    7,400.16 x 1,481.76 um  6,607.68 x 1,311.66 um
die area                               10,965,261 um2          8,667,030 um2
partition                              1,455.84 x 1,054.62 um  1,435.20 x 1,069.74 um
block wire, Metal2                     329,484 um              306,293 um
block wire, Metal3                     626,504 um              660,798 um
block wire, Metal4                     333,374 um              261,658 um
block wire, Metal5                     841,739 um              825,930 um
block wire, TopMetal1                  68,719 um               72,022 um
partition wire, Metal2 to Metal5       642,319 um              673,340 um
top placed cells                       22,238                  21,032
top tie cells (spares' included)       1,593                   759
top timing repair buffers              3,383                   2,925
top clock tree buffers                 911                     612
partition placed cells                 15,729                  15,992
block power                            125.07 mW               125.28 mW
top's own power                        24.31 mW                24.22 mW
top's clock networks                   .                       8.04 mW
clk_core insertion, hr, slow           4.687 to 4.956 ns       4.453 to 4.874 ns
clk_core insertion, lr, slow           4.698 to 4.968 ns       4.368 to 4.789 ns
skew, block / partition / ports        0.270 / 0.096 / 0.169   0.421 / 0.076 / 0.116
worst setup, partition / block         +0.882 / +0.983 ns      +0.755 / +0.789 ns
worst hold, partition / block          +0.059 / +0.084 ns      +0.050 / +0.075 ns
setup in shift, slow                   +1.489 ns               +0.789 ns
static drop, partition / block         0.070% / 0.105%         0.077% / 0.074%
=====================================  ======================  ======================

The block's worst setup and hold of every mode and corner in D13, as the
block's sign-off gives them, are below. Release 2.0's per mode and corner
were not read again for this record.

=====  ======  ======  ======
Mode   Corner  Setup   Hold
=====  ======  ======  ======
hr     slow    +0.963  +0.254
hr     typ     +2.751  +0.142
hr     fast    +3.105  +0.075
lr     slow    +2.122  +0.254
lr     typ     +2.751  +0.142
lr     fast    +3.105  +0.075
shift  slow    +0.789  +0.254
shift  typ     +3.684  +0.142
shift  fast    +3.835  +0.075
=====  ======  ======  ======

The top's clock tree lost a third of its buffers on the shorter strip, and
the block-wide skew grew from 0.270 to 0.421 ns (limit 0.8 ns), because the
band and the loop column's corridors spread the top's registers over a
longer, thinner region than release 2.0's loop column.

7 Extra DRC rules on D13
========================

The block's extra rules ran on D13's final GDS with ``signoff run
signoff/deneb_bfa_extra.toml --only drc -j 4`` and an ``--out`` of their
own, after every other run of the release had ended and with nothing else
heavy on the machine (47 GB, 15 cores). The command wrote its reduced
layout (``checked.gds``, 161 MB against X1's 218 MB) from 16:11 to 16:17
and then ran four rule groups side by side, each a KLayout process on one
thread. ``scripts/sample_memory.sh`` sampled each process's resident
memory every 30 s from 16:20, three minutes after the groups started; its
first two forms matched no KLayout process and were fixed. ``front`` and
``back`` run the same tiled deck one after the other, so their peak is
given once. A group's markers were counted in its report database. The
table gives each group's state at 17:27.

======  ============  ===================  ==========================================
Group   Time          Peak memory          State
======  ============  ===================  ==========================================
extra0  over 70 min   3.2 GB               running, no rule reported yet
extra1  19 min        2.0 GB               finished, no marker
extra2  11 min        1.6 GB               finished, no marker
extra3  9 min         1.6 GB               finished, no marker
extra4  over 70 min   1.5 GB               running, no rule reported yet
extra5  5 min         2.1 GB               finished, no marker
wells   5 min         1.7 GB               finished, no marker
front   5 min         2.1 GB (one deck)    finished, no marker
back    4 min         2.1 GB (one deck)    finished, no marker
======  ============  ===================  ==========================================

Seven of the nine groups finished without a marker, among them
``extra5``, which holds ``M2.d``: release 2.0's two markers (record of X2)
do not recur in release 3.0's reduced layout, whose partition routes and
top wires differ; no flow change was made for them, so this shows only
that this layout is clean of them. ``extra0`` and ``extra4`` were still
running at 17:50, after 93 minutes, when the session's runs had to end, so
they have no verdict and stay open. Release 2.0's same two groups ran over 2 h 24 min in X1 without
finishing. The partition's extra rules were not run on release 3.0's
partition.

