.. ============================================================================
.. g1_release31.rst
.. Layout runs G1 to G7 of release 3.1
.. ============================================================================

=====================================
G1 to G7: release 3.1's layouts
=====================================

1 Runs
======

Release 3.1 keeps release 3.0's RTL, constraints, outline and pins. Its
layouts change in four places: the partition shares its SRAM ties, the
block builds balanced buffer trees for its wide reset, enable and test
nets, and the block fills its rows with the widest fill cells first. The
partition was laid out once (G1) and the block six times. Every run is
deterministic at the flow's six threads: G1 gave the same partition DEF
(``01bc7749…``) each time a later change rebuilt it, and G6 the same block
DEF (``83ae4b06…``) before and after a change of the Makefile's stage
inputs.

The table gives the runs. Setup is the flow's own figure in mode ``shift``
at the slow corner after the ECO stage.

=====  =========  ==================================================  ==========  ==================================
Run    Level      Change                                              Shift       Result
=====  =========  ==================================================  ==========  ==================================
G1     tone_chan  SRAM ties shared (``share_ties.tcl``)               .           1,024 SRAM ties became 208; no
                                                                                  overflow, ECO stage unchanged
G2     deneb_bfa  trees for the enables and the three resets          .           stopped before global routing: a
                                                                                  partition diode met a tree net
G3     deneb_bfa  trees for ``scan_en`` and ``ring_capture``,         .           stopped in the clock tree stage: a
                  following inverters                                             gate copy's scan enable met a tree
                                                                                  net
G4     deneb_bfa  the gates' scan enables get a tree of their own     .           stopped in the clock tree stage:
                  after the cloning; groups cut as full as 8 allows               a root of G3's tree was moved
G5     deneb_bfa  pins on the source net stay; pins of dont_touch     .           12 fanout misses left (9 loads on
                  cells may move                                                  four reset nets)
G6     deneb_bfa  a partition pin counts as two loads                 +3.484      no miss; SIGNOFF PASS but for the
                                                                                  record check
G7     deneb_bfa  fill cells ``sg13g2_fill_8`` first                  +3.484      SIGNOFF PASS (release bars)
=====  =========  ==================================================  ==========  ==================================

G2 to G4 stopped on errors of the database: a dont_touch net refuses a
new pin and a dont_touch cell a move of its pins, so the partition diodes
(``pre_global_route.tcl``) now lift it for their one connection, and the
tree builder lifts a cell's dont_touch only while it moves that cell's
pin. G6's record check failed because the block had been recorded before
the partition's sign-off run of G1 existed, without the partitions' power;
the block was recorded again on G7.

2 Trees of the block's wide nets
================================

Release 3.0's worst path in ``shift`` (+0.789 ns at the slow corner) ran
from ``ring_rst_n`` through the enable gate of the held bank's clock gate
into a ladder of 30 buffers and inverters in 9 levels, which the repair
after the clock tree built in mode ``hr``, where the path has a whole
period. The enable exists only once the clock gates are cloned at the
clock tree stage, so run D9's reset tree, built before the placement
repair, never covered it. A read of release 3.0's final database for
every net whose buffers reach more than 32 pins gave the table below, with
each net's worst slack through its driver at the slow corner on D13's
extraction.

======================  ======  =======  ======  =========  ======  =======
Net                     Pins    Buffers  Levels  Drive-1    hr      shift
======================  ======  =======  ======  =========  ======  =======
``scan_en``             6,476   1,199    58      1,143      static  static
core reset (bypass)     939     218      25      150        +1.946  +1.482
``ring_capture``        1,572   326      20      304        +15.15  +15.15
system reset (bypass)   62      15       12      6          +3.905  +4.215
held bank's enable      124     30       9       26         +15.00  +0.795
chain bank's enable     136     37       6       34         +17.57  +2.817
stage bank's enable     130     29       6       25         +2.724  +33.11
work bank's enable      120     26       6       23         +2.503  +2.047
======================  ======  =======  ======  =========  ======  =======

``flow/common/buffer_tree.tcl`` builds one tree for such a net. It takes
out the buffers and inverters behind the driver, keeps apart the pins that
sat behind an odd number of inverters, cuts each set along its wider side
into as few groups of at most 8 pins as the fanout allows, sizes each
group's buffer (``sg13g2_buf_2`` to ``_16``) by its wire and pins, and
repeats up to a root beside the source: an ``sg13g2_buf_16`` for the
driver's polarity and an ``sg13g2_inv_16`` for the other. A partition pin
counts twice, since a diode joins it before global routing. Cells and
nets are dont_touch. The block calls it from ``reset_tree.tcl`` before the
placement repair for the three bypassed resets, ``scan_en`` and
``ring_capture``, and from ``clock_gates.tcl`` right after the cloning for
every enable and scan enable that reaches more than 32 gate copies. In G7
the trees hold:

======================  ======  ===============  =====  ===========
Net                     Pins    Inverted pins    Cells  Taken out
======================  ======  ===============  =====  ===========
ring reset              1,584   0                228    260
core reset              934     0                135    177
system reset            61      0                9      11
``scan_en``             5,762   0                831    1,010
``ring_capture``        788     786              230    286
chain bank's enable     136     0                21     .
held bank's enable      126     0                19     .
stage bank's enable     131     0                21     .
work bank's enable      124     0                19     .
gates' scan enable      694     0                101    .
======================  ======  ===============  =====  ===========

The block's worst slack of every mode and corner in G7, as its sign-off
gives it, is below. Setup is the worst of the setup, recovery and gating
checks.

=====  ======  ======  ======  ============================================================
Mode   Corner  Setup   Hold    Worst setup path
=====  ======  ======  ======  ============================================================
hr     slow    +1.019  +0.268  ``u_fll_state/u_state0/u_mem`` B_DOUT[0] to ``rd_data_q[0]``
hr     typ     +2.700  +0.153  ``res_tready`` to ``u_axis/res_tdata[12]``
hr     fast    +3.059  +0.084  ``res_tready`` to ``u_axis/res_tdata[12]``
lr     slow    +1.636  +0.268  ``u_fifo/rd_bin[0]`` to ``u_axis/res_tlast``
lr     typ     +2.700  +0.153  ``res_tready`` to ``u_axis/res_tdata[12]``
lr     fast    +3.059  +0.084  ``res_tready`` to ``u_axis/res_tdata[12]``
shift  slow    +3.484  +0.268  ``u_clkmux/en_hr`` to ``u_clkmux/u_nand_hr/u_cell/B`` (gating)
shift  typ     +3.717  +0.153  ``u_clkmux/u_sync_hr/stage[1]`` to ``u_clkmux/en_hr``
shift  fast    +3.851  +0.084  ``u_clkmux/u_sync_hr/stage[1]`` to ``u_clkmux/en_hr``
=====  ======  ======  ======  ============================================================

Shift's setup at the slow corner rose from +0.789 to +3.484 ns, above
release 1.1's +2.867 ns. Its worst path is now the clock mux's half-cycle
enable of the ``hr`` branch, which no tree touches, and the reset pins'
paths follow at +3.857 ns (recovery of ``u_ring/cfg_work[1]`` from
``core_rst_n``). In G7's final database the widest ladders left are on
datapath nets: ``_11949_`` (69 pins, 8 levels), ``u_axis``'s
``_09262_`` (77 pins, 8 levels) and two ring configuration bits,
``u_ring/cfg_work[6]`` and ``[10]`` (34 pins, 4 to 5 levels), whose worst
paths have +4.86 and +5.09 ns in ``hr`` and over 35 ns in ``shift``. They
were left to the repair.

3 Partition ties
================

Release 3.0's partition kept one tie cell a SRAM pin, 1,024 of its 1,266
tie cells. ``share_ties.tcl``, the top's script, now runs in the partition
too (shared up to 8 pins within 40 um, dont_touch). The table compares the
partition of G1 with release 3.0's (D13), from the final DEFs and both
sign-off runs.

==========================  ============  ============
Item                        Release 3.0   Release 3.1
==========================  ============  ============
tie cells                   1,266         450
SRAM ties                   1,024         208
cell area                   230,516 um2   223,951 um2
wire                        673,340 um    667,724 um
power, sign-off workload    25.266 mW     25.189 mW
worst setup / hold          +0.755 /      +0.765 /
                            +0.050 ns     +0.048 ns
==========================  ============  ============

The partition places 15,036 cells against 15,992 in release 3.0.

4 Partition stage estimate
==========================

The partition's setup on global-route parasitics reads 0.383 ns below its
sign-off in release 3.0 (+0.372 against +0.755 ns, ``hr``, slow). The gap
is set by two different paths. The estimate's worst path,
``u_cic/g_rail[1].result[2]`` to ``u_power/high_low_q[25]`` (37 stages of
drive-1 gates), has +1.074 ns at sign-off, and sign-off's worst path,
``cfg_tone_freq[0]`` to ``u_nco/triple_freq[23]``, reads +0.407 ns on the
estimate. Clock arrivals agree within 0.01 ns. On the first path the
estimate gives the nets 163 fF of wire against 92 fF extracted, which adds
0.70 ns of cell delay; wire delay differs by 5 ps. Over every signal net,
the estimate adds 1.2 to 1.9 fF to each net below 20 fF of extracted wire
(2.8 times the extraction below 1 fF), while route lengths are within 4%.
The excess is a fixed amount at the pins, not along the route. The layer
figures of ``layer_rc.tcl`` are not the cause: the placement estimate uses
them and reads within 0.03 ns of sign-off. Neither the north passage, which
lies far from both paths, nor the SRAM pins (their paths agree within
0.004 ns) take part.

Release 2.0, rebuilt from its commit with run F6's DEF digest and
extracted as sign-off does, reads 0.419 ns on the same estimate, set by
the same paths. The 0.012 ns that release 3.0's README gave for release
2.0 was the placement estimate read after global routing, another figure;
it is 0.007 ns in release 3.0. The gap is the router's estimate of short
nets and was not changed in the flow, since the flow's repair after global
routing works on it and only gains margin.

In release 3.1 the stage reports read, in mode ``hr`` at the slow corner:

=========  =========  ==================  ===============  ========
Level      After the  After global        On the global    Sign-off
           tree       routing (placement  routes
                      estimate)
=========  =========  ==================  ===============  ========
tone_chan  +0.788     +0.785              +0.418           +0.765
deneb_bfa  +1.041     +1.041              +0.576           +1.019
=========  =========  ==================  ===============  ========

The stage figures that the flow checks are within 0.023 ns of sign-off at
both levels. On the global routes' own estimate the block reads 0.443 ns
low, 0.013 ns past the 0.43 ns bar, because its sign-off rose by 0.056 ns
while the estimate fell by 0.044 ns against release 3.0. That reading is
listed as open; no attempt was made on it in this release.

5 Extra DRC rules
=================

The kit's extra rules ran four times at the block and once at the
partition in this release, each as ``signoff run ... --only drc`` with an
``--out`` folder of its own. The table lists the runs.

=====  ===========  ==================================  =====  ==============================
Run    Level        Layout                              Jobs   Result
=====  ===========  ==================================  =====  ==============================
X3     deneb_bfa    release 3.0 (D13), from a copy of   4      stopped after 37 min, see below
                    its final files
X4     deneb_bfa    the same, with the partition's      4      seven groups passed; two had no
                    release run beside it                      verdict at 00:25
X5     deneb_bfa    release 3.1 (G7)                    4      passed, 862 rules, no marker
X6     tone_chan    release 3.1 (G1)                    2      passed, 862 rules, no marker
=====  ===========  ==================================  =====  ==============================

X3 read release 3.0's final block and partition files copied to a folder
of their own, without the partition's sign-off run. The command then has
no run that judged the partition's GDS, so it keeps the partitions whole
in the layout that its DRC reads: 192 MB and 42.2 million contacts,
against 8.3 million with the partitions reduced to the shapes near the
top's routing. Four groups grew to 10.6 to 11.4 GB each, and at 18:56 the
kernel stopped ``extra0`` at 13.6 GB for want of memory (47 GB in all).
X3 was stopped and X4 started with the partition's release run of D13
copied beside the layout.

The table gives each group of X4 and X5: the time from its start to its
report, its peak resident memory as ``scripts/sample_memory.sh`` sampled
it every 30 s, and its markers. X4 ran from 19:29 (groups from 19:34),
with layout runs G1 to G7, sign-off runs and the clip runs of this section
beside it on the 15 cores. The machine's one-minute load ranged from 1 to
20.5, and at most 26 GB of its 47 GB were in use.

======  ==================  =================  ======  ==================  =================  ======
Group   X4 time             X4 memory          X4      X5 time             X5 memory          X5
======  ==================  =================  ======  ==================  =================  ======
extra0  over 4 h 51 min     3.4 GB             .       59 min              2.7 GB             none
extra1  19 min              1.3 GB             none    5 min               1.0 GB             none
extra2  10 min              1.8 GB             none    7 min               1.3 GB             none
extra3  9 min               2.0 GB             none    7 min               1.4 GB             none
extra4  over 4 h 51 min     1.5 GB             .       32 min              1.5 GB             none
extra5  6 min               2.2 GB             none    5 min               1.9 GB             none
wells   6 min               1.8 GB             none    3 min               1.0 GB             none
front   5 min               2.4 GB             none    4 min               2.1 GB             none
back    9 min               1.8 GB             none    5 min               1.4 GB             none
======  ==================  =================  ======  ==================  =================  ======

``extra0`` and ``extra4`` of X4 had no verdict after 4 h 51 min at 00:25,
within the 3.8 to 6.0 h that the clips below give them, and were left
running when the work was landed; a run that ends with the machine's runs
gives no verdict, so release 3.0's extra rules stay open.

The command writes no log of a group's rules (its log is ``/dev/null``),
so the rule that X4's two long groups were on was read from their call
stacks, taken with a debugger at 20:25 and 22:15: ``extra4`` in a compound
local operation, the form of ``ext_interacting``, and ``extra0`` in the
edge processor of a flat width or space check. The time of each rule was
measured apart. The group decks that X4's
command generated were run on clips of X4's layout, each group on one
thread in flat mode as the command runs it, with a line clock added in a
wrapper that includes the deck in place. Clips of 200 to 1,600 um were
cut over the band, over the loop column and over a partition, and the
runs were made from a scratch folder whose scripts are not kept in the
repository. The table gives the slow items on the 1,600 um clips, which
take the die's full height.

==============================================  ==========  =====================  =========
Item                                            Group       Band / column clip     Memory
==============================================  ==========  =====================  =========
``Abut_PWell_Tie_NAct`` (``NAct`` interacting   extra4      758 / 770 s            0.8 /
with abutted substrate ties), feeds ``LU.c1``                                      1.0 GB
``LU.c`` and ``LU.c1`` themselves               extra4      55 + 27 / 66 + 35 s    .
``Act.c`` (gate enclosed by active, projection) extra0      642 / 631 s            1.2 /
                                                                                   1.7 GB
``pSD.d``                                       extra0      89 / 92 s              .
rest of the group                               both        128 to 342 s           .
==============================================  ==========  =====================  =========

Clips over a partition ran in 7 to 46 s whatever their size, because the
reduced partitions hold no shape below Metal1, and the SRAM abstracts
none either. The slow items grow with the square of the row length, not
with area: each ``sg13g2_fill_2`` draws a stub of Activ on its substrate
tie, so the 324,959 of them in release 3.0's top merge each filled row
into one comb of Activ as long as the die (the largest 52,780 vertices
over 6,598 um), and both operations test every small shape of a row
against its comb. Without the fill cells the largest merged Activ shape
has 412 vertices. Summed over the merged shapes, the square of the vertex
count predicted the clips' times within about 20%, and it scales the two
groups to 3.8 to 5.4 h (``extra4``) and 3.8 to 6.0 h (``extra0``) on the
whole die. Deep mode took ``Act.c`` from 144 to 2 s on an 800 um clip but
left ``Abut_PWell_Tie_NAct`` as slow as flat mode, and two threads gained
nothing. These are the kit's rules run as the command runs them, so the
cause lies in the layout's fill.

G7 fills the top with ``sg13g2_fill_8`` first (76,833 of them, then 4,747
``_4``, 5,334 ``_2`` and 6,009 ``_1``), which draws one stub per 3.84 um
where ``sg13g2_fill_2`` drew four, and keeps every row filled as before.
In X5 ``extra4`` finished in 32 minutes with no marker.

X5 read G7's final GDS, copied with the partition's release run of G1 to a
folder of its own, from 21:38 to 22:43. It passed: ``PASS drc 3 of 3 items
passed, 3837 s``, ``ran 862 KLayout rules``, and no group's report holds a
marker. ``extra0`` took 59 minutes and ``extra4`` 32, against the 3.8 to
6.0 hours that the clips gave for release 3.0's fill. The layout it
checked has the final DEF of the clean run F7 (``3b231405…``), and F7's
GDS holds the same shapes (KLayout's layout comparison; the files differ
only in their time stamps).

X6 ran the partition's extra rules on G1's final GDS, whose DEF is F7's
(``01bc7749…``), from 20:59 to 22:47 beside the other runs: ``PASS drc 3
of 3 items passed, 6506 s``, ``ran 862 KLayout rules``, no marker. The
command ran the whole extra deck there as one KLayout process (3.1 GB).
Release 2.0's partition took 58 minutes in X1; the partition's own fill is
still ``sg13g2_fill_2``, and its rows are 1.43 mm long.

6 Sign-off and own checks of G7
===============================

Both levels ran ``signoff run ... --release`` on G7's build, the partition
on G1's layout first: ``SIGNOFF PASS tone_chan: 31 passed`` and ``SIGNOFF
PASS deneb_bfa: 31 passed``, each record check against ``runs/signoff.csv``
as recorded from the same layouts. The project's own checks ran on the
same build. The table gives their results.

=======================  ======  ==================================================================
Check                    Result  Figures
=======================  ======  ==================================================================
four-state               pass    32 results, no unknown control output after reset
floorplan and scan       pass    both levels
scan shift               pass    4 chains of 374 to 375 flops (partition), 26 of 63 to 685 (block)
clock switch             pass    shortest phase 4.331 ns, longest switch 67.96 ns
clock report             pass    hr 4.583 to 4.982 ns, lr 4.612 to 5.012 ns, skew 0.400 ns,
                                 partition 0.059 ns, port registers 0.113 ns
flat timing              pass    setup +0.809 ns, hold +0.009 ns; port hold -0.011 ns (shift, fast)
ECO stage's hold case    fail,   the case's 0.65 ns minimum delay was met by 0.070 ns at the fast
                         then    corner, so the case tested nothing; at 1.00 ns the pin missed by
                         pass    0.280 ns and the stage mended it with 2 changed cells
views check              pass    setup within 0.001 ns of the block's sign-off, hold up to 0.081 ns
                                 lower (shift, slow), tolerance 0.174 ns
strict antenna           pass    no marker at either level (31 rules); bad-input cases caught
=======================  ======  ==================================================================

Flat timing's least register hold (+0.009 ns, ``hr``, fast) lies on the
ring's bank-to-bank paths from ``u_ring/cfg_held[525]`` to ``cfg_held[621]`` and
from ``chain[638]`` to ``cfg_held[638]``, where the block's own sign-off
reads +0.084 ns or more; the partitions load the top's clock tree with
their real networks only in the flat run. Port paths are reported by that
check and not judged, since sign-off judges them against the port budgets:
three hold paths in ``shift`` at the fast corner, from ``scan_in[4]``,
``[6]`` and ``[10]`` to a partition's first scan flop, read -0.011,
-0.009 and -0.007 ns against the flat mean arrival (+0.007 ns in release
3.0). They are listed as a weakness of the scan inputs' budget.

Run F7 cloned commit ``3e1017c`` into a new folder with an empty build
and an empty ``HOME`` and ran ``make signoff``. It rebuilt both final DEFs
with the working build's digests::

   01bc7749b7498cc718da426ef62d2e9cbd8733454b3e71efbdba16ba7dc6a4af  build/tone_chan/final/tone_chan.def
   3b231405c6597ad5d218d23266781c120c0293666093deca0343f414026440e3  build/deneb_bfa/final/deneb_bfa.def

Both sign-off runs ended SIGNOFF PASS with the release bars. Their figures
equal the working build's but for the block's power, 124.920 against
124.921 mW, whose workload simulation differs in its last digits.
The run's own checks, the hold case with its new constraint among them,
gave the figures of the table above, and ``make signoff`` ended with exit
status 0 after 54 minutes (22:07 to 23:01), with the extra DRC runs X4 to
X6 beside it. CI (``.ci/run`` in a clean clone of the same commit, with
no ``HOME``) passed in 292 s.


7 Release 3.1 against release 3.0
=================================

The table compares the final layouts of G7 and D13, from the sign-off runs
of both, ``make area-power`` on each build and the clock report.

=====================================  ======================  ======================
Item                                   Release 3.0 (D13)       Release 3.1 (G7)
=====================================  ======================  ======================
top placed cells                       21,032                  20,576
top synthesis logic and registers      7,787 + 5,764           7,780 + 5,764
top timing repair buffers              2,925                   1,231
top design repair buffers              230                     92
top hold cells                         268                     285
top buffer trees (class "other")       1,721                   3,012
top clock tree buffers                 612                     636
top tie cells (spares' apart)          695                     741
top fill cells                         330,993                 92,923
partition placed cells                 15,992                  15,036
block power                            125.28 mW               124.92 mW
top's own power                        24.22 mW                24.17 mW
top's clock networks                   8.04 mW                 7.96 mW
top, ``clk_core`` / ``ring_clk``       22.09 / 1.40 mW         22.09 / 1.40 mW
top, ``clk_sys`` / ``clk_hr``          0.63 / 0.06 mW          0.60 / 0.04 mW
partition power                        25.27 mW                25.19 mW
block wire                             2,126,700 um            2,212,838 um
clk_core insertion, hr, slow           4.453 to 4.874 ns       4.583 to 4.982 ns
clk_core insertion, lr, slow           4.368 to 4.789 ns       4.612 to 5.012 ns
skew, block / partition / ports        0.421 / 0.076 / 0.116   0.400 / 0.059 / 0.113
static drop, partition / block         0.077% / 0.074%         0.059% / 0.087%
=====================================  ======================  ======================

The table gives the block's worst setup and hold of every mode and corner
in both releases, as the block's sign-off gives them.

=====  ======  ===============  ===============
Mode   Corner  Release 3.0      Release 3.1
=====  ======  ===============  ===============
hr     slow    +0.963 / +0.254  +1.019 / +0.268
hr     typ     +2.751 / +0.142  +2.700 / +0.153
hr     fast    +3.105 / +0.075  +3.059 / +0.084
lr     slow    +2.122 / +0.254  +1.636 / +0.268
lr     typ     +2.751 / +0.142  +2.700 / +0.153
lr     fast    +3.105 / +0.075  +3.059 / +0.084
shift  slow    +0.789 / +0.254  +3.484 / +0.268
shift  typ     +3.684 / +0.142  +3.717 / +0.153
shift  fast    +3.835 / +0.075  +3.851 / +0.084
=====  ======  ===============  ===============

The trees hold 1,614 cells (release 3.0's ring reset tree 293), and the
repairs added 1,832 fewer buffers, so the top lost 456 cells. ``lr`` at the slow corner fell from +2.122 to
+1.636 ns on ``u_fifo/rd_bin[0]`` to ``u_axis/res_tlast``, far from its
limit. The block was synthesized again in G2, because its synthesis reads
the partition's slow view, and its netlist holds 22 cells more than D13's;
sign-off's equivalence checks pass on it. The block's static drop rose
from 0.074% to 0.087%, far below the 1.5% limit; its cause was not read.

