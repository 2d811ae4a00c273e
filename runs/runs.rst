.. ============================================================================
.. runs.rst
.. Layout runs of Deneb-BFA that decided something
.. ============================================================================

==============
Deneb-BFA Runs
==============

1 Summary
=========

Each run below changed the flow or fixed a figure of the design. Slacks are
in ns in mode ``hr`` (``clk_core`` at 8.680 ns, 5% derates, 0.261 ns setup
uncertainty). Up to placement they are read with placement parasitics and
ideal clocks, so a negative hold there is expected. After the clock tree
the clocks are propagated, and the parasitics are those of the stage:
placement estimates after the tree, global routes after global routing and
extraction at the end. Setup is the worst of the slow corner and hold the
worst of both corners. Overflow is that of the last global placement, or of
the final global route for a routing stage. DRC counts the router's own
violations. The final layout of R1 also passed the kit's DRC and LVS decks
in sign-off. The block's hold in R2 is the worst of its three modes, since
its flow repairs shift-mode hold as well.

The table lists the runs. Each has a record of its own, titled by its run.

=====  =========  =============  ========  ======  ======  ========  =====  ===========
Run    Level      Stage          WNS       TNS     Hold    Overflow  DRC    Area (um2)
=====  =========  =============  ========  ======  ======  ========  =====  ===========
S1     tone_chan  synthesis      -1.452    -55.93  .       .         .      822,068
P1     tone_chan  power grid     .         .       .       .         .      .
P2     tone_chan  pins           .         .       .       .         .      .
P3     tone_chan  SRAM places    .         .       .       .         .      .
P4     tone_chan  placement      +0.910    0.000   -0.455  0.0987    .      866,942
T1     deneb_bfa  placement      .         .       .       0.0979    .      .
P5     tone_chan  placement      +0.836    0.000   -0.424  0.0993    .      822,876
C1     tone_chan  checks         .         .       .       .         .      .
R1     tone_chan  clock tree     +0.763    0.000   +0.102  .         .      .
R1     tone_chan  global route   +0.757    0.000   +0.104  0         .      .
R1     tone_chan  final          +0.831    0.000   +0.049  0         0      829,843
T2     deneb_bfa  placement      +0.244    0.000   -0.413  0.0995    .      .
R2     deneb_bfa  clock tree     +0.983    0.000   +0.046  .         .      .
R2     deneb_bfa  global route   +0.943    0.000   +0.045  0         .      .
R2     deneb_bfa  final          +0.951    0.000   +0.002  0         0      .
R3     deneb_bfa  global route   +0.770    .       .       0         .      .
R3     tone_chan  sign-off       .         .       -0.030  .         .      .
R4     tone_chan  clock tree     +0.422    0.000   +0.171  .         .      .
R4     tone_chan  global route   +0.569    0.000   +0.199  0         .      .
R4     tone_chan  final          +0.601    0.000   +0.128  0         0      .
R4     deneb_bfa  clock tree     +0.953    0.000   +0.165  .         .      .
R4     deneb_bfa  global route   +0.952    0.000   +0.120  0         .      .
R4     deneb_bfa  final          +0.949    0.000   +0.121  0         0      .
R5     tone_chan  final          +1.044    0.000   +0.045  0         0      .
R5     deneb_bfa  final          +1.014    0.000   +0.014  0         0      .
R9     tone_chan  clock tree     +0.776    0.000   +0.060  .         .      .
R9     tone_chan  global route   +0.274    0.000   +0.058  0         .      .
R9     tone_chan  final          +0.829    0.000   +0.053  0         0      832,823
R9     deneb_bfa  clock tree     -0.244    -1.467  +0.066  .         .      .
R9     deneb_bfa  global route   +0.695    0.000   +0.081  0         .      .
R9     deneb_bfa  final          +0.984    0.000   +0.055  0         0      7,318,481
R12    tone_chan  clock tree     +0.776    0.000   +0.060  .         .      .
R12    tone_chan  global route   +0.275    0.000   +0.057  0         .      .
R12    tone_chan  final          +0.815    0.000   +0.055  0         0      833,069
R12    deneb_bfa  clock tree     -1.119    -25.94  +0.055  .         .      .
R12    deneb_bfa  global route   +0.409    0.000   +0.042  0         .      .
R12    deneb_bfa  final          +0.810    0.000   +0.041  0         0      7,321,266
L6     tone_chan  clock tree     +0.897    0.000   +0.048  .         .      .
L6     tone_chan  global route   +0.894    0.000   +0.049  0         .      .
L6     tone_chan  final          +0.881    0.000   +0.054  0         0      832,006
L6     deneb_bfa  clock tree     +0.662    0.000   +0.055  .         .      .
L6     deneb_bfa  global route   +0.993    0.000   +0.066  0         .      .
L6     deneb_bfa  final          +0.878    0.000   +0.063  0         0      7,271,609
L9     deneb_bfa  clock tree     +0.413    0.000   +0.064  .         .      .
L9     deneb_bfa  global route   +0.941    0.000   +0.084  0         .      .
L9     deneb_bfa  final          +0.999    0.000   +0.087  0         0      .
L11    deneb_bfa  clock tree     +0.558    0.000   +0.062  .         .      .
L11    deneb_bfa  global route   +0.941    0.000   +0.084  0         .      .
L11    deneb_bfa  final          +0.983    0.000   +0.080  0         0      .
D1     tone_chan  final          +0.756    0.000   +0.050  0         0      .
D13    deneb_bfa  clock tree     +1.018    .       .       .         .      .
D13    deneb_bfa  global route   +0.620    .       .       0         .      .
D13    deneb_bfa  final          +0.963    0.000   +0.075  0         0      .
G1     tone_chan  final          +0.764    0.000   +0.048  0         0      .
G7     deneb_bfa  clock tree     +1.041    .       .       .         .      .
G7     deneb_bfa  global route   +0.576    .       .       0         .      .
G7     deneb_bfa  final          +1.019    0.000   +0.073  0         0      .
H1     tone_chan  global route   +0.152    0.000   +0.056  0         .      .
H3     tone_chan  clock tree     +0.359    0.000   +0.054  .         .      .
H3     tone_chan  global route   +0.359    0.000   +0.058  0         .      .
H3     tone_chan  final          +0.359    0.000   +0.058  0         0      .
H3     deneb_bfa  clock tree     +0.256    0.000   +0.051  .         .      .
H3     deneb_bfa  global route   +0.256    0.000   +0.053  0         .      .
H3     deneb_bfa  final          +0.295    0.000   +0.062  0         0      .
K1     deneb_bfa  global route   +0.68     .       .       0         .      .
K1     deneb_bfa  final          +0.819    0.000   +0.061  0         0      .
K6     deneb_bfa  global route   +0.32     .       .       0         .      .
K6     deneb_bfa  final          +0.318    0.000   +0.077  0         0      .
V3     deneb_bfa  clock tree     +0.941    0.000   +0.060  .         .      .
V3     deneb_bfa  global route   +0.941    0.000   +0.079  0         .      .
V3     deneb_bfa  final          +0.968    0.000   +0.074  0         0      .
V3     deneb_bfa  clock tree     +0.264    0.000   +0.060  .         .      .
V3     deneb_bfa  global route   +0.264    0.000   +0.078  0         .      .
V3     deneb_bfa  final          +0.270    0.000   +0.077  0         0      .
=====  =========  =============  ========  ======  ======  ========  =====  ===========

A dot marks a figure that the run did not reach or that is not meaningful.
The flow's stage reports were not written in run R3, so its rows give the
global route's own setup check and the partition's hold from sign-off's
slack check at the fast corner.
From R5 on, the block's hold is the worst of its three modes. R5's final
rows scale the router's own extraction by corner. From R6 on the final rows
use parasitics extracted as sign-off extracts them and come after the ECO
stage. Runs R6 to R8 are given in the records of R5 and R9, and R10 to R12
in the record of R12. The block's setup after the tree is read with the
slow corner's capacitance scale on placement estimates, which global
routing and extraction do not bear out. From L6 (release 2.0) the global
route rows give the placement estimate that the flow checks before
detailed routing; the estimate on the global routes is in the record of
L11, with runs L1 to L10. L11 is release 2.0's layout. Release 3.0's
outline (specification, section 12) was laid out in runs D1 to D13, whose
record is that of D11. D1 is the partition's layout and D13 the block's.
Their clock-tree and global-route figures are the flow's own after the
shift-mode pass, and their final figures the ECO stage's extracted ones.
Release 3.1 was laid out in runs G1 to G7, whose record is that of G1, in
the same way: G1 is the partition's layout and G7 the block's.
Release 4.0's 1024x32 option was laid out in runs H1 to H3, whose record
is that of H1; H3 is its layout at both levels, and its global-route rows
give the placement estimate after global routing as the flow checks it.
Release 4.2's blocks were laid out in runs K1 to K7, whose record is that
of K1: K1 is the 512x32 block and K6 the 1024x32 block. Their global-route
rows give the flow's report after global routing, and their final rows
sign-off's slacks of run K8.
Release 4.3's blocks were laid out in runs V2 and V3, whose record is
that of V1. V3's first three rows are the 512x32 block and the last three
the 1024x32 block; their clock-tree and global-route rows give the flow's
stage reports on placement estimates, and their final rows sign-off's
slacks of V3.
S1's slacks come from the synthesis estimate without wires. T1 placed a
stand-in netlist of the top, so none of its timing describes the design.
Areas are those of cells and SRAMs without fill.

2 Cell counts
=============

The counts below are those of synthesis, before scan insertion and
placement repair.

=========  ======  =========  ==========  =========================  ======
Level      Run     Cells      Registers   Area (um2)                 Plan
=========  ======  =========  ==========  =========================  ======
tone_chan  S1      17,219     1,454       822,068 (SRAM 602,600)     17,000
tone_chan  P5      12,856     1,498       784,756 (SRAM 602,600)     17,000
deneb_bfa  T2      21,601     5,764       7,016,713 (with boxes)     14,000
=========  ======  =========  ==========  =========================  ======

The partition's count is that of ``OSC_W`` = 8. The top's count includes
its four SRAMs and the four partitions, which count as one cell each, and
is 54% over the plan.

3 Sign-off record
=================

``runs/signoff.csv`` holds the main figures of the last sign-off runs of
both levels. It is written by the sign-off command with ``--record``, and the
command's record check compares each later run with it. Its row
``tone_chan`` holds release 3.1's figures, recorded on the layout of run
G1, and ``tone_chan-sram1024`` those of release 4.0's partition (H3). The
rows ``deneb_bfa`` and ``deneb_bfa-sram1024`` hold release 4.3's blocks,
recorded in run V3.

4 Clean rebuilds
================

Runs F1 and F2 ran ``make signoff`` from clean checkouts and rebuilt the
layouts of run R4 exactly, and F3 repeated the block's sign-off on the
build of F2. They have one record together, which gives the
sign-off verdicts of both levels.

Run F4 is release 1.0. It ran ``make signoff`` and then ``make
signoff-release`` from a clean checkout of commit ``84c791f``, rebuilt the
layouts of run R12 with the same final DEF at both levels, and passed at
both levels with and without the release bars (record of F4).

Run F5 is release 1.1, commit ``8c2b9ca``. It ran ``make signoff`` from a
clean checkout: it rebuilt release 1.0's final DEFs with the sha256 of
``runs/release_1.0.sha256``, ran ECO 1 on the block's final database (run
E1), and passed the sign-off of the partition, of release 1.0's block and
of the block with ECO 1, and every own check (record of E1).

Run F7 is release 3.1. It ran ``make signoff`` from a clean clone of its
commit with an empty ``HOME`` and rebuilt the final DEFs of runs G1 and G7
with the same sha256 at both levels (record of G1).

Run F8 is release 4.0 and rebuilt both builds side by side from a clean
clone with the release DEFs (record of H1). Run J1 rebuilt them again on a
new machine before release 4.1's work, and F9 is release 4.1's clean
rebuild of both builds (record of J1).

Run F10 is release 4.2's clean rebuild of both builds (record of K1), and
F11 release 4.3's (record of V1).

On main, ``make signoff`` builds both levels of the 512x32 build, and
``make signoff MEMORY=1024x32`` those of the 1024x32 build. Each compares
its final DEFs with the build's release digests, runs the sign-off of the
partition and of the block, and runs the project's own checks. Releases
4.2, 4.1, 4.0, 3.1, 3.0, 2.0 and 1.1 are rebuilt by ``make signoff`` in a clean
clone of their own commits (README, section 2).

5 ECO runs
==========

Run E1 made ECO 1, the loop freeze, on the block of release 1.0 with 11
spare cells and 27 rerouted nets, and no cell added, removed, moved or
resized (record of E1).

6 Baselines
===========

Run B1 measured release 1.1 before any change that gives back area or
power of the top: its cells by unit of the RTL at synthesis, the cells
that each stage of the flow adds, and the block's power by unit and by
clock domain at the sign-off workload (record of B1).

7 Bench runs
============

Runs M1 to M5 worked on the RTL alone. They found the cause of the five
drain-counter mutants that survived sign-off's mutant check of the
partition in both builds, killed them with a bench that measures the clock
gate's cycles, built large sums in the 512x32 build's upper sum SRAMs and
all three pairs in the loop's upper SRAMs, and tabled the SRAM word bits
that the bench runs carry (record of M1).

8 Hand-off runs
===============

Run J1 measured the figures of *Deneb-BFA Integration Notes* on both
builds with the project's generator, and study J2 found the clock, mode
and sink behind sign-off's clock latency of the top: the ``clk_core`` mean
in ``shift`` at the slow corner, late by the ``scan_clk`` wire to the mux
(record of J1).
