.. ============================================================================
.. k1_release42.rst
.. Runs of release 4.2: apply mend and new block layouts
.. ============================================================================

======================================================
K1 to K7: release 4.2, the apply mend on new layouts
======================================================

1 Runs
======

Release 4.2 mends the sequencer and the loop state, which took the
sequencer's own apply strobe as an applied update even where a ring reset
had kept the ring from loading the working copy. The mend is in the RTL of
the top alone, so both builds' blocks were laid out again with the flow of
release 4.1, and the partitions came out as released. The table gives the
runs.

=====  =========  ==================================================  ============================================
Run    Level      Work                                                Result
=====  =========  ==================================================  ============================================
N51    deneb_bfa  ``ci-ring-reset-apply`` on the mended RTL, both     every point old or new
                  builds
N52    deneb_bfa  the same bench on a sequencer that acts on its      10 points of each sweep with neither outcome
                  own strobe
N53    deneb_bfa  the same bench on release 4.1's RTL                 the same 10 points fail, as reported
K1     both       ``make signoff`` of both builds side by side        512x32: new block, partition as released;
                                                                      1024x32: global route 12 tracks over
K2     deneb_bfa  1024x32, soft blockages in all four corridors       5 tracks over in the strip under ``u_tone1``
                  beside the loop SRAMs
K3     deneb_bfa  1024x32, blockages beside the top SRAM only         1 track over at ``u_tone1``'s corner
K4     deneb_bfa  1024x32, K3 and a blockage along the partitions'    1,118 tracks over, not kept
                  south edges
K5     deneb_bfa  1024x32, K3 and Metal4 to TopMetal1 adjusted by     no overflow; sign-off fails two slew limits
                  0.05
K6     deneb_bfa  1024x32, K5 and the ECO stage freeing tree nets     slew limits met
K7     deneb_bfa  512x32, the block again with K6's ECO stage         same final DEF as K1
F10    both       clean ``make signoff`` of the release commit, both  same DEFs, SIGNOFF PASS four times; own
                  builds side by side                                 checks pass but the clock report
=====  =========  ==================================================  ============================================

2 The mend
==========

The sequencer registers ``cfg_apply`` from the ring's pending flag, and
the ring loads the working copy only while the transfer is held and its
ring-reset synchronizer reads the ring as up. A ring reset that the core
saw at the edge that raised ``cfg_apply``, or in the cycle after it, left
the working copy alone, while the sequencer still cleared the early-start
window, set ``trace_index`` to 0 and restarted the drain, and
``fll_state`` took the strobe as a new configuration. The configuration in
use stayed, but its average restarted at the next trace, and the trace
taken before the update was thrown away with no counter or flag to show
it. The ring now exports ``cfg_loaded``, its own load of the working copy,
and the sequencer and both builds' ``fll_state`` act on it in place of
``cfg_apply`` (commit ``6627c7d``). ``u_gate_work`` keeps its enable.

The block testbench's cases move the ring reset in whole cycles and
average one trace, so a restarted average changed none of their results.
The extra bench ``ring_reset_apply_tb`` (*Deneb-BFA Netlist Verification*,
section 2.8) sweeps the reset in fifths of a ``clk_core`` cycle across the
commit and the apply with two traces an average, with the stream stopped
and with a trace holding the apply back, in modes ``hr`` and ``lr``. The
table gives where the outcome changes, in ``clk_core`` cycles after the
``ring_clk`` edge R0 that takes the update, and the points that gave
neither allowed outcome on the RTL of release 4.1 (commit ``3724aeb``).
Both builds gave the same figures.

=========  ================  =====================  ==========================
Sweep      Points            Old to new (N51)       Neither, release 4.1 (N53)
=========  ================  =====================  ==========================
hr idle    72, 0.2 to 14.4   6.000 to 6.214         10, from 4.228 to 6.000
hr trace   96, 54.2 to 73.2  64.8 to 65.0           10, from 63.0 to 64.8
lr idle    72, 0.2 to 14.4   6.4 to 6.6             10, from 4.6 to 6.4
lr trace   96, 57.2 to 76.2  67.4 to 67.6           10, from 65.6 to 67.4
=========  ================  =====================  ==========================

At each failing point the first trace after the reset gave no result and
the second gave the old configuration's 41, as the fault predicts. Every
case of the block testbench passed on the mended RTL in both builds, the
twelve of sign-off's bench among them. After a core reset, apply requests
that meet no held transfer now come every other cycle in place of every
34, and the first that meets the resend loads it as before.

3 Layouts
=========

K1 ran ``make signoff`` for both builds side by side on a new machine.
Both partitions came out with release 4.1's DEFs, since nothing of theirs
changed. The 512x32 block routed with no overflow. The 1024x32 block's
global route ended 12 tracks over the adjusted capacity on 11 vertical
gcell edges, with free tracks on each, in the 50.2 um corridor between
the top loop SRAM and ``u_tone2``, along the SRAM's upper 80 um::

   [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 12 tracks; all have free tracks.
   [ERROR FLW-0970] global route: 11 congested places, listed in .../congestion_final.rpt

The corridors carry the nets that climb from the loop column to the band,
and the placer had filled them with the ring's and the loop's cells. The
flow keeps cells out of channels beside a loop SRAM up to 40 um wide, which
left the option's corridors open. K2 blocked all four corridors. The south
pins sit at the foot of the west corridors, and their logic then moved
into the strip under ``u_tone1``, which overflowed there by 5 horizontal
tracks. K3 blocked only the corridors beside the top SRAM, and one Metal5
edge at the south-east corner of ``u_tone1``, half under the partition,
stayed a track over (11 of 10, with free tracks). K4 added a blockage of
7.56 um along the partitions' south edges, after which global routing did
not converge (1,118 tracks over) and the change was dropped. K5 took K3's
placement and adjusted Metal4 to TopMetal1 by 0.05 in place of 0.10, as
releases 3.0 and 4.0 did for single edges with free tracks, and the global
route had no overflow. Detailed routing then cleared its first 1,077
violations in six passes and 12 seconds. The settings are in the option's
``flow/sram1024/deneb_bfa``.

Two variants of K3 were also started in build folders of their own with
the partition's folder linked in. Their placement density, given on make's
command line, reached the partition, which was laid out again into the
linked folder. Both were stopped, and the option's partition was rebuilt
from an empty folder with its release DEF before K4.

K5's block failed sign-off's slew limit at two pins, both inputs of
buffers of the clock gates' enable trees, which span the die from the
ring's working copy to the gate copies beside the partitions::

   FAIL  electrical   22 of 28 items passed
   slew/hr/slow_1p08V_125C: 2 pins over; worst enable_tree_70/A 3.172 ns (at most 2.507),
   enable_tree_47/A 2.649 ns (at most 2.507)

The ECO stage had seen both and left them, since the trees' cells and nets
are dont_touch and ``repair_design`` passes over them. From its second
round the stage now frees, with its driver, each tree net that the last
round left over the slew limit (``flow/common/eco.tcl``). In K6 the second
round buffered both nets, and the stage left no violation::

   [INFO FLW-0974] eco: tree net enable_tree_net_71 freed for repair, over the slew limit at enable_tree_70/A
   [INFO FLW-0974] eco: tree net enable_tree_net_48 freed for repair, over the slew limit at enable_tree_47/A
   [INFO FLW-0969] eco: round 2 leaves 0 setup and 0 hold endpoints
   [INFO FLW-0964] eco: changed, 27 cells changed

The 512x32 block's ECO stage ends after its first round, so the change
does not reach it, and K7 gave K1's final DEF again. The pins of both
blocks moved within their windows, since the pin placer orders them by the
new placement (*Deneb-BFA Integration Notes*, section 3).

4 Sign-off
==========

K8 ran sign-off at both levels of both builds on the final layouts. The
partitions' runs used the release bars. The blocks' runs wrote the
figures of ``runs/signoff.csv`` (``--record``), which the command refuses
to do with the release bars, so the release bars were applied to the
blocks in F10::

   SIGNOFF PASS tone_chan: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS deneb_bfa: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS tone_chan-sram1024: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS deneb_bfa-sram1024: 31 passed; not applicable: frozen, rebuilt, record

The table gives the blocks' figures against release 4.1's.

========================  ==================  ==================  ==================  ==================
Figure                    512x32, 4.1 (F7)    512x32, 4.2 (K8)    1024x32, 4.1 (H3)   1024x32, 4.2 (K8)
========================  ==================  ==================  ==================  ==================
Setup, worst              +1.019 ns           +0.819 ns           +0.295 ns           +0.318 ns
Hold, worst               +0.084 ns           +0.061 ns           +0.080 ns           +0.077 ns
Placed cells              20,576              20,595              20,478              20,916
Cell area                 536,050 um2         536,369 um2         532,142 um2         539,713 um2
Wire length               2,212,840 um        2,193,859 um        2,171,410 um        2,393,359 um
Power                     124.92 mW           124.98 mW           128.83 mW           129.24 mW
Static IR drop            0.087%              0.114%              0.097%              0.074%
Clock latency             5.826 ns            5.436 ns            7.919 ns            5.639 ns
========================  ==================  ==================  ==================  ==================

The 1024x32 block's wire grew by 10% with its top corridors blocked. Its
worst setup path is the loop SRAM's read into ``u_state1/rd_data_q[9]``.
Sign-off's clock latency is the mean ``clk_core`` arrival at the top's
registers in mode ``shift``, which the ``scan_clk`` wire from the south
pin to the mux sets (record of J1, section 4). That wire was routed and
buffered anew in both blocks, and was not studied again.

5 Own checks
============

``make signoff-checks`` passed in K8 on both builds except the clock
report and the notes check, and the notes check passed once ``make
notes-update`` had written the tables of the new layouts. The table gives
the main figures.

==========================================  ====================  ====================
Check                                       512x32                1024x32
==========================================  ====================  ====================
Four-state check                            32 results, PASS      32 results, PASS
Scan shift, longest chain                   686 flops, PASS       678 flops, PASS
Clock switch, 18 runs                       4.335 ns, 67.335 ns   4.337 ns, 67.949 ns
Clock switch, late settling                 1,114 runs, PASS      1,093 runs, PASS
Flat timing, register setup / hold          +0.528 / +0.023 ns    +0.232 / +0.021 ns
Flat timing, port setup / hold              +2.076 / +0.064 ns    +1.439 / +0.043 ns
Capture timing, setup / hold                +16.730 / +0.023 ns   +14.232 / +0.021 ns
ECO stage's hold case                       mended                mended
Views check, pins and 9 mode-corner pairs   PASS                  PASS
Strict antenna check, both levels           no marker             no marker
Clock report, ``lr`` slow insertion         4.769 to 5.216 ns     4.561 to 5.136 ns
==========================================  ====================  ====================

The clock report fails in both builds: with sign-off's slow-corner
parasitics the ``clk_core`` insertion passes the 5.1 ns ceiling at 7,100
of 10,253 sinks in ``lr`` and 15 in ``hr`` (512x32), and at 877 and 126
of 9,905 (1024x32)::

   mode    corner   sinks          insertion (ns)       skew  partition skew  port offset
   hr      slow     10253          4.663 to 5.110      0.446           0.061        0.085
   lr      slow     10253          4.769 to 5.216      0.446           0.061        0.085
   FAIL lr/slow: insertion 4.769 to 5.216 ns outside 4.3 to 5.1 ns

In release 4.1 the same check read 5.117 and 5.127 ns at most. The
ceiling bounds the chip's budgets, not the block's own timing, which
sign-off passes with the budgets that follow the tree. The miss stands in
``signoff/pending`` with its figures, under keys of the project's own.

The block's mutant check in K8 caught 29 of 30 mutants and 18 of 20
control mutants in both builds. Besides the proved ``seq_last_trace``
mutant, two control mutants of the changed RTL survive: the ``!cfg_apply``
term of the sequencer's apply request held at 1, and the idle and ring-up
terms of the ring's ``start_capture`` held at 1. Both passed
``ring_reset_apply_tb`` unchanged in run N54 (every point old or new).
The first only repeats a request after the load, when the transfer is no
longer held, so nothing loads and no unit acts. The second only captures
the held copy again into the staging copy while a transfer waits or a
seen ring reset has not yet lowered the request, and neither capture is
committed. No proof of either was run.

6 Clean rebuild and CI
======================

F10 cloned commit ``4416c94`` into a new folder with its own empty build
folder and ran ``make signoff`` and ``make signoff MEMORY=1024x32`` side by
side from 20:09, each with an empty ``HOME`` of its own::

   check-defs: both final DEFs equal final_defs_512x32.sha256
   SIGNOFF PASS tone_chan: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS deneb_bfa: 30 passed; not applicable: lock, frozen, rebuilt, faults
   check-defs: both final DEFs equal final_defs_1024x32.sha256
   SIGNOFF PASS tone_chan-sram1024: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS deneb_bfa-sram1024: 31 passed; not applicable: lock, frozen, rebuilt

The sign-off command's lock check has nothing to compare in a clone
outside the project's folder, and ``signoff lock`` passes in the
repository. Both runs took 78 and 72 minutes. Every own check passed
(four-state, floorplan, scan shift, clock switch with and without late
settling, flat timing, capture timing, the ECO stage's hold case, the
hand-off and views check, the notes check against the committed tables,
the strict antenna check with no marker) except the clock report, so
both ``make signoff`` runs ended with exit status 1 on it alone.

CI ran ``.ci/run`` on the same commit from another clean clone with an
empty ``HOME`` beside F10, and passed in 1,056 seconds. Among its steps,
``ci-ring-reset-apply`` passed on both builds' RTL and failed on the
changed sequencer first at 4.228 cycles (``hr``, stream stopped), and the
planted mutants were all killed (11 of 11 and 10 of 10).

7 Open and not done
===================

* The ``clk_core`` insertion ceiling of 5.1 ns is missed at the slow corner
  with sign-off's parasitics in both builds, by 0.116 ns (512x32) and
  0.036 ns (1024x32); the miss stands in ``signoff/pending``.
* The kit's extra DRC rules did not run on the new blocks. The partitions
  keep their GDS, on which they passed.
* The blocks' stage figures were not measured as the records of G1 and H1
  measured them.
* The two new control survivors are not proved equivalent.
* The eco-plan trial of the metal change rules ran on release 4.1's blocks
  only.
* Study J2's breakdown of the ``scan_clk`` path was measured again for the
  notes on K8's netlists, not in a run of its own.
* The supply straps still end 4.80 um inside the blocks' west and east
  edges, and the 1024x32 build's SRAM power still lies 11.0% under the
  figure from the kit's access energies.
