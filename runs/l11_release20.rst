.. ============================================================================
.. l11_release20.rst
.. Layout of release 2.0, runs L1 to L11
.. ============================================================================

======================================
L1 to L11: layout of release 2.0
======================================

1 Runs
======

Runs L1 to L11 laid out release 2.0 from its RTL (*Deneb-BFA Specification*,
section 11) with the stage estimates of run R13, on the outline and
floorplan of release 1.1. Both levels were laid out again, since the
flow's wire values reach the partition too. The block's clock gates are
cloned down to leaf size before the clock tree, each copy with a buffer
of its own (``flow/deneb_bfa/clock_gates.tcl``). The table gives what each
run changed and what it showed.

=====  ===============================================  ===========================================
Run    Change                                           Result
=====  ===============================================  ===========================================
L1     release 2.0 RTL, R13's flow, gate copies that    partition: one Metal2 edge one track over its
       drive their registers directly                   adjusted capacity after the repairs on the
                                                        global routes (GRT-9010: free tracks left);
                                                        block: the clock tree hook stopped on
                                                        ``MIN_ROUTING_LAYER``, which the stock flow
                                                        passes only to its routing steps; then 1.7 ns
                                                        of slew at the gated registers (CTS-0901)
L2     Metal2 adjustment 0.45 in the partition, the     slew at registers 0.45 ns, 22 gates in 496
       layers under names of the project's, a buffer    copies with 518 buffers
       behind each gate copy
L3     platform clock wire values for the block         tree unchanged to the picosecond: the
                                                        builder reads the layer values; taken back
L4     builder on the platform's layer values           taken back (see below)
L5     tree without ``sg13g2_buf_1``, skew aim 0.3 ns   taken back (see below)
L6     L2 with an insertion target of 4.85 ns           every own target met; sign-off's clock check
                                                        failed on 85 register pins over 150 ps of
                                                        slew at the typical corner, behind 24 copies
                                                        whose registers lay up to 1.5 mm apart
L7     copies also split while their registers span     1,038 copies; the check before detailed
       more than 80 um                                  routing read -0.18 ns
L8     span limit 150 um                                577 copies, slew at most 91 ps; insertion
                                                        4.78 to 5.06 ns, near the upper limit
L9     insertion target 4.75 ns                         insertion 4.69 to 4.97 ns; sign-off setup
                                                        +1.00 ns, but the tree step read +0.41 ns
L10    repair after the tree with a setup margin of     tree step +0.94 ns before its shift-mode
       0.7 ns                                           pass; one global-route edge a track over
L11    margin 0.5 ns                                    every target met at both levels
=====  ===============================================  ===========================================

The clock reports of runs L1 to L5 read a block netlist that an earlier
session had written, with the new layout's parasitics, and showed up to
1.97 ns of skew with late leaves behind ``sg13g2_buf_1`` cells that the
new layout did not contain. The changes of L4 and L5 rested on those
reports and were taken back. With the netlists written again, L5's tree
spread 0.465 ns, from 4.258 ns at an SRAM clock pin to 4.723 ns, and
the block's own registers averaged 4.63 ns where the flow had estimated
4.70 ns, so L6 raised the target to 4.85 ns. Every later change of the
tree's sinks moved that relation by up to 0.1 ns, and L9 set the target
to 4.75 ns to centre the window again. The netlist checks now stop
when a netlist is older than its database (``checks.mk``), which was seen
to fail on L6's database before its netlist was written.

2 Results
=========

The final layouts of L11 give these figures; the partition's is that of
L6, which L7 to L11 rebuilt byte for byte. Sign-off's come from runs of
the sign-off command on them that wrote the record (``--record``), without
DRC and LVS, the block's after the partition's release run, whose power it
takes in; the release runs follow in the record of the release. The
block's power target is 131.0 mW.

==============================================  ==============  ==============
Figure                                          Release 1.1     L11
==============================================  ==============  ==============
top synthesis cells                             21,534          14,246
top placed cells (fill aside)                   29,987          22,238
partition placed cells                          15,898          15,729
top wire length                                 2,501,920 um    2,199,800 um
clk_core insertion, slow, ``hr``                4.627-4.869 ns  4.687-4.956 ns
clk_core skew across the block                  0.241 ns        0.270 ns
clk_core skew within a partition                0.084 ns        0.096 ns
port registers against the mean                 0.103 ns        0.169 ns
block power, workload (sign-off)                137.93 mW       125.07 mW
top's own power (block less four partitions)    36.79 mW        24.31 mW
partition power, workload (sign-off)            25.29 mW        25.19 mW
longest scan chain                              687             689
==============================================  ==============  ==============

The gated banks add a gate and a buffer behind a leaf of the tree, which
the builder starts early by the delay behind them; the skew grew from
0.241 to 0.270 ns, inside the limit of 0.8 ns. The 22 gates of the RTL
stand as 577 copies, each with its buffer, and the worst clock slew at a
register is 91 ps at the typical corner (limit 150 ps).

The table gives sign-off's worst setup slack of every mode and corner, in
ns, against release 1.1's (block with ECO 1).

=========  ===========  ======  ======  ======  ===========  ======  ======
Mode       Block 1.1                            Block 2.0
---------  ---------------------------  ------------------------------------
.          slow         typ     fast    .       slow         typ     fast
=========  ===========  ======  ======  ======  ===========  ======  ======
``hr``     +0.811       +2.613  +3.030  .       +0.983       +2.786  +3.126
``lr``     +1.887       +2.613  +3.030  .       +2.193       +2.786  +3.126
``shift``  +2.867       +3.748  +3.869  .       +1.489       +3.765  +3.875
=========  ===========  ======  ======  ======  ===========  ======  ======

Every figure but one is as good or better. In ``shift`` at the slow corner
the worst path is the ring reset pin's maximum delay of 8 ns to the reset
pins of the held copy, through the bypassed synchronizer. In L6 it crossed
20 buffers of the reset tree, 12 of them ``sg13g2_buf_1``, in 6.43 ns, and
it keeps 1.489 ns in L11. In
release 1.1 the shift-mode repair after the clock tree resized 1,208 cells
although shift met timing, and left ``hr`` at -1.12 ns (run R13). It now
runs only when shift misses, so this path keeps the buffers of the repair
in ``hr``. No cell was removed to gain area here.

The partition's worst setup is +0.882 ns at the slow corner in ``hr``
(+0.826 ns in release 1.1), and its worst hold +0.059 ns (+0.048 ns). The
block's worst hold is +0.084 ns (+0.070 ns).

3 Stage timing
==============

The table gives the worst setup slack in ``hr`` after the clock tree and
after global routing, as the flow's stage reports read it, against the
level's sign-off figure at the slow corner. The goal is 0.43 ns (5% of the
period).

=========  =============  ==========  ===========  =========  ======
Level      Stage          R12         gap          L11        gap
=========  =============  ==========  ===========  =========  ======
tone_chan  clock tree     +0.776      0.050        +0.897     0.015
tone_chan  global route   +0.275      0.551        +0.894     0.012
tone_chan  sign-off       +0.826      .            +0.882     .
deneb_bfa  clock tree     -1.119      1.930        +0.558     0.425
deneb_bfa  global route   +0.409      0.402        +0.941     0.042
deneb_bfa  sign-off       +0.811      .            +0.983     .
=========  =============  ==========  ===========  =========  ======

After global routing the figure is the placement estimate, which the flow
checks before detailed routing; the estimate on the global routes reads
+0.463 ns in the partition and +0.992 ns in the block, and the stage
report gives both. Every gap is within the goal, the block's after the
tree by 5 ps only. The tree step's repair aims for 0.5 ns of setup in the
block; it ended at +0.94 ns, and the shift-mode hold pass that follows in
the same step took the worst ``hr`` path to +0.56 ns. In L9, without that
margin, the step ended at +0.41 ns, 0.59 ns below sign-off.

The table gives the cells that each repair step added, from the stage
logs, before and after.

===========================  ================  ================
Step                         1.1 part. / top   L11 part. / top
===========================  ================  ================
placement repair             168 / 422         182 / 216
clock tree buffers           262 / 1,909       265 / 911
gate copies and buffers      . / .             . / 1,176
timing repair after tree     176 / 340         125 / 837
hold repair after tree       192 / 229         181 / 180
timing repair, global route  43 / 389          20 / 92
hold repair, global route    85 / 226          48 / 216
ECO stage                    0 / 3             0 / 12
===========================  ================  ================

The block's repair after the tree inserted more buffers than in release
1.1, on the enables and scan enables of the 577 gate copies, whose pins
the repair fans out under the kit's limit of 8, and for its setup margin
of 0.5 ns. The thin leaves of release 1.1's tree (3 to 4 registers a
leaf, run B1) are gone: its 911 tree buffers serve the same registers as
1,909 did.

4 What was not run
==================

Sign-off's DRC, LVS and extra DRC rules were not part of the runs above;
they are in the release runs. The partition was laid out again with the
block, and its layout differs from release 1.1's. The picture of the
routed block is ``doc/images/deneb_bfa_routed.png``.
