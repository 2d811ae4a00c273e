.. ============================================================================
.. r5_hold_cause.rst
.. Hold repaired at its cause instead of by a blanket margin
.. ============================================================================

============================================
R5 to R7: hold at its cause, ECO after route
============================================

1 Cause
=======

Run R4 repaired hold to 0.2 ns at both levels to cover misses of 0.030 to
0.046 ns at SRAM address pins. Sign-off extracts each layout once and
scales the capacitance by corner, 1.12 at the slow corner and 0.88 at the
fast one, while the flow used one value for every corner. At the fast
corner the flow's wires were therefore 14% heavier than sign-off's, and its
hold read about 0.08 ns better.

2 Fix
=====

The flow now scales the capacitance of its placement and global-route
estimates by corner as sign-off does (``RC_CAP_SCALE``), and the final
layout's parasitics are extracted as sign-off extracts them. Hold repair
aims for 0.05 ns at every endpoint (``HOLD_SLACK_MARGIN``, from 0.2).

Run R5 showed what was left. The partition's flow read hold +0.065 ns on the
global routes and -0.026 ns after detailed routing, and sign-off read
-0.043 ns. All eight failing endpoints were SRAM inputs
(``u_accum/u_sum3/u_mem/B_ADDR[8]`` the worst), where the hold time of about
0.34 ns follows the slews at the pin. Register paths kept their margin. The
SRAM clock pins now carry 0.17 ns of hold uncertainty during repair
(``sram_hold.tcl``), and sign-off then passed at +0.042 ns.

In the block, mode ``shift`` read -0.574 ns of setup on the reset pins'
bounded paths past the synchronizers, which exist only in that mode. The
block's shift-mode pass now repairs setup as well as hold, and runs after
every repair of mode ``hr`` (run R6), because the hr repair on the global
routes had taken out buffers that only those paths need (-1.866 ns).

After detailed routing the ECO stage times all three modes with sign-off's
parasitics. It changed nothing in the partition. In the block it added
hold cells for misses of up to -0.063 ns in mode ``shift`` (R6, two cells).
Flat timing then read ``u_fll_pi/context_26[20]`` 0.041 ns worse than the
block's sign-off (-0.001 ns), so the block's stage repairs to 0.06 ns and
the partition's to 0.04 ns (R7, nine cells at the block)::

   cell  added    hold13280      -    sg13g2_dlygate4sd2_1
   ...
   cells changed             9
   nets routed              18
   routing faults            0

3 Results
=========

The table gives the final layouts of runs R4 and R7. Placed cells are
without fill and with the antenna diodes, and hold cells are those that
hold repair named ``hold*``. Slacks are sign-off's (``--only
parasitics,slack``), the worst of every mode and corner.

=========  ================  ===========  ===========
Level      Figure            R4 (0.2 ns)  R7
=========  ================  ===========  ===========
tone_chan  placed cells      16,506       15,691
tone_chan  hold cells        1,049        249
tone_chan  setup slack       +0.641       +1.043
tone_chan  hold slack        +0.109       +0.042
deneb_bfa  placed cells      31,718       28,829
deneb_bfa  hold cells        3,553        365
deneb_bfa  setup slack       +0.923       +0.839
deneb_bfa  hold slack        +0.102       +0.061
=========  ================  ===========  ===========

Flat timing passed all nine pairs of mode and corner in R7, with register
hold +0.017 ns at the fast corner and setup +0.618 ns at the slow one. Its
port paths are reported and not judged, and read up to -0.017 ns of hold
in mode ``shift``.

In the shift-mode timing of the block's sign-off on R7 the partitions'
scan arcs are timed, for instance ``scan_in[3]`` to ``u_tone0/scan_in[3]``
(setup +26.076 ns at the slow corner, hold +0.349 ns at the fast one) and
``u_tone3/scan_out[2]`` to ``scan_out[14]`` (setup +26.092 ns at the slow
corner, hold +0.808 ns at the fast one)::

   slack  max  setup         0  26.076007  u_tone0/scan_in[3]  scan_in[3]
   slack  min  hold          0   0.349126  u_tone0/scan_in[3]  scan_in[3]
   slack  max  output setup  1  26.092334  scan_out[14]        u_tone3/scan_out[2]
   slack  min  output hold   1   0.807799  scan_out[14]        u_tone3/scan_out[2]

These arcs were in the views of mode ``hr`` already, since the timing model
keeps them under the case on ``scan_en``. The view for every mode adds only the
setup and hold arcs of ``scan_en`` itself.

4 Not checked
=============

The slacks above come from sign-off's slack check alone. The full runs of
both levels on the final layouts are in the README with their commit.
