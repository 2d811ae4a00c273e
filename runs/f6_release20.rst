.. ============================================================================
.. f6_release20.rst
.. Clean sign-off run of release 2.0
.. ============================================================================

======================================
F6: clean sign-off run of release 2.0
======================================

1 Run
=====

Run F6 cloned commit ``9270d17`` into a new folder with an empty build
folder, set ``HOME`` to an empty folder and ran ``make signoff``, which
applies the release bars since that commit. It built both levels to GDS in
5 minutes, ran the partition's sign-off (5 minutes), the block's (29
minutes) and then the project's own checks, 79 minutes in all, and ended
without an error. The final DEFs are those of
run L11 in the working build, byte for byte::

   fba3f4a2c45dc1add8cdff995fcddc20f41962c5ec3c6973f4977b7f2c8f19a0  build/tone_chan/final/tone_chan.def
   f02f0512a32dd2de3ae89763d2ffe7b1ed40010200ffc5ac576751b821305a22  build/deneb_bfa/final/deneb_bfa.def

The GDS files differ from the working build's in their bytes; they were
not compared shape by shape.

2 Sign-off
==========

Both levels passed with the release bars::

   SIGNOFF PASS tone_chan: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS deneb_bfa: 31 passed; not applicable: frozen, rebuilt, faults

The record check compared every main figure with ``runs/signoff.csv``
(18 of 18 items at the block). The release bars leave out the kit's extra
DRC rules at both levels, since each has over 10,000 cells; they run in
runs of their own (record of X1). The table gives the main figures.

================================  ==============  ==============
Figure                            tone_chan       deneb_bfa
================================  ==============  ==============
setup, worst of modes, corners    +0.882 ns       +0.983 ns
hold, worst of modes, corners     +0.059 ns       +0.084 ns
power at the workload             25.19 mW        125.07 mW
static drop                       0.070%          0.105%
placed cells                      15,729          22,238
synthesis cells                   12,852          14,246
line and branch coverage          98.6% / 97.9%   99.3% / 99.1%
mutants caught, all / control     93.3% / 85%     96.7% / 100%
================================  ==============  ==============

3 Own checks
============

Every own check of ``make signoff`` passed. The table gives their
figures.

===================================  ==============================================
Check                                Result
===================================  ==============================================
four-state check                     32 results, no unknown control output
floorplan and scan checks            PASS at both levels
scan shift                           4 chains in the partition, 26 in the block,
                                     longest 689 flops
clock switch, 18 runs                shortest ``clk_core`` phase 4.322 ns, longest
                                     switch 68.3 ns
clock report, slow                   ``hr`` 4.687 to 4.956 ns, ``lr`` 4.698 to 4.968
                                     ns, skew 0.270 ns, partition 0.096 ns, port
                                     registers 0.169 ns
flat timing, 9 mode-corner pairs     register paths setup +0.628 ns, hold +0.030 ns
ECO stage hold case                  mended as expected
views check of the hand-off          within 0.022 ns of the block's sign-off
strict antenna check                 no marker at either level (4,056 diode shapes in
                                     the block's GDS)
===================================  ==============================================

Flat timing reports port paths without judging them, as in release 1.1.
Two hold figures of port paths at the fast corner are below zero against
the flat mean arrival (``lr`` -0.013 ns, ``shift`` -0.007 ns); sign-off
judges the ports against their budgets and passed them.
