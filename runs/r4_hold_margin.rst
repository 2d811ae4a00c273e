.. ============================================================================
.. r4_hold_margin.rst
.. Hold margin of both levels from flat timing
.. ============================================================================

==============================================
R4: both levels, hold repaired to 0.2 ns
==============================================

1 Cause
=======

The partition of run R3 missed hold in sign-off by 0.030 ns at the fast
corner, from ``u_accum/sum_pos[1]`` to the address pin ``A_ADDR[1]`` of
``u_accum/u_sum3/u_mem``, where the flow had read +0.049 ns. The path holds
four buffers that setup repair had put in, and the SRAM wants 0.327 ns of
hold. Sign-off extracts the layout itself and takes 0.88 of the capacitance
at the fast corner, while the flow times its own extraction at every
corner, so the flow's hold reads about 0.08 ns better at the SRAM pins.

The new flat timing check (``make flat-timing``, both routed netlists with
the sign-off parasitics of both levels) read the same path 0.016 ns worse
again inside the block (-0.046 ns), and a loop SRAM address pin at the top
at -0.002 ns once the partitions were mended. It also read the port paths
up to 0.304 ns short of hold in mode ``shift``, where the block's own
sign-off passed them. Their budgets count from the mean clock arrival, and
flat timing takes the partitions' registers into that mean, which lie about
0.09 ns before the block's own at the fast corner.

2 Fix
=====

Both levels repair hold to 0.2 ns (``HOLD_SLACK_MARGIN``, from 0.1). The
table gives the flow's figures in mode ``hr`` and those of the sign-off
slack check (``--only slack``, and ``--only parasitics,slack`` at the
block) before and after.

=========  ======================  ================  ================
Level      Figure                  R3 (0.1 ns)       R4 (0.2 ns)
=========  ======================  ================  ================
tone_chan  flow, final setup       +0.831 (R1)       +0.601
tone_chan  flow, final hold        +0.049 (R1)       +0.128
tone_chan  sign-off setup / hold   . / -0.030        +0.641 / +0.109
deneb_bfa  flow, final setup       +0.951 (R2)       +0.949
deneb_bfa  flow, final hold        +0.046 (R2)       +0.121
deneb_bfa  sign-off setup / hold   pass              +0.923 / +0.102
=========  ======================  ================  ================

The partition's hold repair after the tree added 923 buffers and the
block's 3,158. The final netlists hold 16,413 cells in the partition and
31,102 in the top, diodes and fill aside, against 15,700 and 28,370 before.

Flat timing then passed in all nine pairs of mode and corner:

::

   mode   corner    setup     hold  failing port setup  port hold  failing
   hr     slow      0.609    0.139        0      2.078      0.265        0
   hr     fast      3.790    0.053        0      3.072      0.104        0
   shift  slow      3.293    0.238        0      0.622      0.001        0
   shift  fast      3.790    0.053        0      5.133      0.015        0
   flat timing: PASS

3 Checks on the netlists
========================

``make netlist-checks`` on the final layouts of this run passed the scan
shift of all 26 chains and the clock report (insertion 4.561 to 5.027 ns at
the slow corner, skew 0.465 ns, partition skew 0.064 ns, port-path
registers within 0.051 ns of the mean).

The clock switch simulation first failed 4 of its 18 runs (slow and typical
at offsets 0 and 7300 ps), each on a setup check at
``u_clkmux/u_sync_hr/stage[0]`` that made the cell model's output unknown,
as in run R2. The block's SDF now drops the setup and hold checks of the 25
synchronizer first stages, and the recovery and removal checks of those
that take in a reset (``scripts/sdf_async_stages.py``). With that all 18
runs passed, with a shortest ``clk_core`` phase of 4.338 ns and switches of
at most 68.5 ns (4.3 ``clk_lr`` cycles).

4 Not checked
=============

The figures above come from sign-off's slack check alone. The full runs
of both levels are in the README with the commit they come from. A first
stage now settles to the new value at once in simulation, so a late
settling is not simulated.
