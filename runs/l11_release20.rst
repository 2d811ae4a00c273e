.. ============================================================================
.. l6_release20.rst
.. Layout of release 2.0, runs L1 to L6
.. ============================================================================

=====================================
L1 to L6: layout of release 2.0
=====================================

1 Runs
======

Runs L1 to L6 laid out release 2.0 from its RTL (*Deneb-BFA Specification*,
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
L6     L2 with an insertion target of 4.85 ns           every target met at both levels
=====  ===============================================  ===========================================

The clock reports of runs L1 to L5 read a block netlist that an earlier
session had written, with the new layout's parasitics, and showed up to
1.97 ns of skew with late leaves behind ``sg13g2_buf_1`` cells that the
new layout did not contain. The changes of L4 and L5 rested on those
reports and were taken back. With the netlists written again, L5's tree
spread 0.465 ns, from 4.258 ns at an SRAM clock pin to 4.723 ns, and
the block's own registers averaged 4.63 ns where the flow had estimated
4.70 ns, so L6 raised the target to 4.85 ns. The netlist checks now stop
when a netlist is older than its database (``checks.mk``), which was seen
to fail on L6's database before its netlist was written.

2 Results
=========

The final layouts of L6 give these figures. Sign-off's come from runs of
the sign-off command on them that wrote the record (``--record``), without
DRC and LVS, the block's after the partition's release run, whose power it
takes in; the release runs follow in the record of the release. The
block's power target is 131.0 mW.

==============================================  ==============  ==============
Figure                                          Release 1.1     L6
==============================================  ==============  ==============
top synthesis cells                             21,534          14,246
top placed cells (fill aside)                   29,987          21,954
partition placed cells                          15,898          15,729
top wire length                                 2,501,920 um    2,215,100 um
clk_core insertion, slow, ``hr``                4.627-4.869 ns  4.546-4.933 ns
clk_core skew across the block                  0.241 ns        0.387 ns
clk_core skew within a partition                0.084 ns        0.096 ns
port registers against the mean                 0.103 ns        0.185 ns
block power, workload (sign-off)                137.93 mW       125.49 mW
top's own power (block less four partitions)    36.79 mW        24.73 mW
partition power, workload (sign-off)            25.29 mW        25.19 mW
longest scan chain                              687             689
==============================================  ==============  ==============

The gated banks add a gate and a buffer behind a leaf of the tree, which
the builder starts early by the delay behind them; the skew grew from
0.241 to 0.387 ns, inside the limit of 0.8 ns.

The table gives sign-off's worst setup slack of every mode and corner, in
ns, against release 1.1's (block with ECO 1).

=========  ===========  ======  ======  ======  ===========  ======  ======
Mode       Block 1.1                            Block 2.0
---------  ---------------------------  ------------------------------------
.          slow         typ     fast    .       slow         typ     fast
=========  ===========  ======  ======  ======  ===========  ======  ======
``hr``     +0.811       +2.613  +3.030  .       +0.878       +2.770  +3.106
``lr``     +1.887       +2.613  +3.030  .       +2.170       +2.770  +3.106
``shift``  +2.867       +3.748  +3.869  .       +1.268       +3.764  +3.875
=========  ===========  ======  ======  ======  ===========  ======  ======

Every figure but one is as good or better. In ``shift`` at the slow corner
the worst path is the ring reset pin's maximum delay of 8 ns to the reset
pins of the held copy, through the bypassed synchronizer. It now crosses
20 buffers of the reset tree, 12 of them ``sg13g2_buf_1``, in 6.43 ns. In
release 1.1 the shift-mode repair after the clock tree resized 1,208 cells
although shift met timing, and left ``hr`` at -1.12 ns (run R13). It now
runs only when shift misses, so this path keeps the buffers of the repair
in ``hr``. No cell was removed to gain area here, and the path keeps
1.268 ns of its 8 ns.

The partition's worst setup is +0.882 ns at the slow corner in ``hr``
(+0.826 ns in release 1.1), and its worst hold +0.059 ns (+0.048 ns). The
block's worst hold is +0.064 ns (+0.070 ns).

3 Stage timing
==============

The table gives the worst setup slack in ``hr`` after the clock tree and
after global routing, as the flow's stage reports read it, against the
level's sign-off figure at the slow corner. The goal is 0.43 ns (5% of the
period).

=========  =============  ==========  ===========  =========  ======
Level      Stage          R12         gap          L6         gap
=========  =============  ==========  ===========  =========  ======
tone_chan  clock tree     +0.776      0.050        +0.897     0.015
tone_chan  global route   +0.275      0.551        +0.894     0.012
tone_chan  sign-off       +0.826      .            +0.882     .
deneb_bfa  clock tree     -1.119      1.930        +0.662     0.216
deneb_bfa  global route   +0.409      0.402        +0.993     0.115
deneb_bfa  sign-off       +0.811      .            +0.878     .
=========  =============  ==========  ===========  =========  ======

After global routing the figure is the placement estimate, which the flow
checks before detailed routing; the estimate on the global routes reads
+0.463 ns in the partition and +0.971 ns in the block, and the stage
report gives both. Every gap is within the goal.

The table gives the cells that each repair step added, from the stage
logs, before and after.

===========================  ================  ================
Step                         1.1 part. / top   L6 part. / top
===========================  ================  ================
placement repair             168 / 422         182 / 216
clock tree buffers           262 / 1,909       265 / 877
gate copies and buffers      . / .             . / 1,014
timing repair after tree     176 / 340         125 / 773
hold repair after tree       192 / 229         181 / 170
timing repair, global route  43 / 389          20 / 115
hold repair, global route    85 / 226          48 / 157
ECO stage                    0 / 3             0 / 16
===========================  ================  ================

The block's repair after the tree inserted more buffers than in release
1.1, mostly on the enables and scan enables of the 518 gate copies, whose
pins the repair fans out under the kit's limit of 8. The thin leaves of
release 1.1's tree (3 to 4 registers a leaf, run B1) are gone: its 877
tree buffers serve the same registers as 1,909 did.

4 What was not run
==================

Sign-off's DRC, LVS and extra DRC rules were not part of the runs above;
they are in the release runs. The partition was laid out again with the
block, and its layout differs from release 1.1's. The picture of the
routed block is ``doc/images/deneb_bfa_routed.png``.
