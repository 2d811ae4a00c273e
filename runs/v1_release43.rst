.. ============================================================================
.. v1_release43.rst
.. Runs of release 4.3: the clk_core insertion window
.. ============================================================================

===================================================
V1 to V3: release 4.3, the ``clk_core`` insertion
===================================================

1 Runs
======

Release 4.2's blocks (runs K1 and K6) passed sign-off, but the project's
clock report put the latest ``clk_core`` sinks past the window's 5.1 ns
ceiling at the slow corner with sign-off's parasitics, in both builds and
in both functional modes of the 512x32 build (run K8). Release 4.3 mends
the block's clock-tree step and lays out both blocks again with the RTL
of release 4.2. The table gives the runs.

=====  =========  ==================================================  ============================================
Run    Level      Work                                                Result
=====  =========  ==================================================  ============================================
V1     deneb_bfa  study: the tree step's estimate against K8's        middle of the sinks 0.235 ns later routed;
                  routed arrivals, both builds                        SRAM pins on clock-gate leaves 0.22 ns early
V2     deneb_bfa  both blocks with the new tree step                  insertion in the window; 512x32 setup lost
                                                                      0.67 ns in the ECO stage
V3     both       both blocks with the ECO stage's setup take-back,   window met; SIGNOFF PASS four times; own
                  sign-off of both levels and own checks              checks pass
X9     deneb_bfa  kit's extra DRC rules on V3's 512x32 block          862 rules, no marker
X10    deneb_bfa  kit's extra DRC rules on V3's 1024x32 block         862 rules, none counted; one ``M3.d``
                                                                      marker inside ``u_tone2``
F11    both       clean ``make signoff`` of the release commit, both  same DEFs, SIGNOFF PASS four times; every
                  builds side by side                                 own check passes
=====  =========  ==================================================  ============================================

2 Cause (V1)
============

The block's tree step (``flow/deneb_bfa/post_cts.tcl``) put delay cells
behind the clock mux's root buffer until the mean ``clk_core`` arrival at
the top's registers, estimated from placement at the slow corner in mode
``hr``, lay within 0.05 ns of 4.75 ns. V1 timed the tree step's saved
database (``4_cts``) and the final database of K1 and K6 with the same
session, and the final netlists flat with the partitions' netlists as the
clock report reads them, all at the slow corner without derates. The
table gives the top's registers in ns.

========  ====  ==================  ==================  ==================  ==============
Build     Mode  Tree step,          Global routes       Routed, sign-off    Flat, K8's
                placement estimate  (global-route       extraction          clock report
                                    estimate)
========  ====  ==================  ==================  ==================  ==============
512x32    hr    4.697 to 4.832      4.831 to 4.981      4.817 to 5.022      4.884 to 5.089
512x32    lr    4.796 to 4.932      4.928 to 5.078      4.914 to 5.118      4.990 to 5.195
1024x32   hr    4.647 to 4.855      4.752 to 4.932      4.860 to 5.029      4.939 to 5.114
1024x32   lr    4.664 to 4.872      4.771 to 4.952      4.883 to 5.052      4.961 to 5.136
========  ====  ==================  ==================  ==================  ==============

The trunk from the mux to the hub read 0.03 ns (512x32) and 0.07 ns
(1024x32) later routed than estimated (hub buffer output 3.291 against
3.262 ns and 3.072 against 3.002 ns, ``hr``), and the branches below the
hub 0.15 and 0.12 ns later. Reading the partitions flat, as the clock
report does, adds another 0.07 and 0.09 ns to the top's registers. Mode
``lr`` adds 0.10 ns (512x32) and 0.02 ns (1024x32) at the mux, which the
step did not time.

The estimate saw neither the partitions' registers nor the SRAM clock
pins. The shared step hangs each SRAM clock pin on the nearest leaf of
the register tree with room, and a leaf that drives clock gates counts as
one. In K1 three SRAM clock pins of the 512x32 loop hung on such leaves
and arrived a gate and a buffer ahead of the registers: 4.663 to 4.697 ns
in ``hr`` on K8's clock report, against 4.884 ns for the earliest
register. In the 1024x32 build the option moves each SRAM read clock pin
one level up the tree after the repair (``flow/sram1024/read_clock.tcl``),
so ``u_fll_state/u_state0``'s read clock came at 4.539 ns in ``hr``, 0.40
ns before the earliest register.

Taking the middle of all sinks (without K1's three early SRAM pins, which
the mend removes) against the middle of the estimate over both modes, with
the SRAM pins where they end up, the routed blocks read 0.2355 ns
(512x32: 5.050 against 4.8145 ns) and 0.2345 ns (1024x32: 4.8375 against
4.603 ns) later.

3 Mend
======

The tree step of both builds (commit ``47e3ac7``) now

* hangs each SRAM clock pin on the nearest leaf below the hub whose every
  load is a register clock pin, neither a clock gate nor a partition, and
  in the 1024x32 build counts each read clock pin on the net that
  ``read_clock.tcl`` will move it to;
* times the earliest and latest ``clk_core`` arrival at the top's
  registers and SRAM clock pins in ``hr`` and in ``lr``, each mode with its
  own constraints;
* adds delay cells until the middle of that spread, plus the allowance
  ``CLOCK_INSERTION_ALLOWANCE`` = 0.235 ns for routing, extraction and the
  partitions, lies within 0.05 ns of ``CLOCK_INSERTION_TARGET`` = 4.70 ns,
  the window's middle.

The block's insertion case (``make check-case-insertion``, target 2.0 ns)
still stops the step, now on the message ``clock trunk: middle 3.002 ns
not within 0.05 ns of 2.0 ns``.

4 Layouts
=========

The block's configuration is an input of every layout stage, so both
blocks were laid out from the netlist again, and their placement came out
as before. The 1024x32 partition's tree step reads the block's hook as
well, so in V2 it ran again from the tree and gave its release DEF. The
ECO stage is a stage of both levels, so in V3 both partitions ran it again
and gave their release DEFs.

V2 hung the SRAM pins and sized the delay as follows::

   512x32:  clock trunk: delay cells sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd1_1, sg13g2_buf_2,
            middle of clk_core with allowance 4.685 ns (estimate 4.314 to 4.586 ns)
   1024x32: clock trunk: delay cells sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd3_1, sg13g2_buf_2,
            middle of clk_core with allowance 4.687 ns (estimate 4.342 to 4.562 ns)

On the flow's own slow-corner extraction, which read the same arrivals as
sign-off's in V1, the 512x32 block's sinks lay at 4.505 to 4.731 ns in
``hr`` and 4.611 to 4.837 ns in ``lr``. The 1024x32 block of V2 is that
of V3, whose figures follow in section 6.

V2's 512x32 block ended the ECO stage with a worst ``hr`` setup of
+0.297 ns, against +0.941 ns after the tree. The stage had met six slew
limits with ``repair_design``, which buffers the nets and sizes their
drivers to the new load: the inverter ``rebuffer6944``, which drives
0.9 mm of wire towards ``u_adc_in/seq_pos``, went from ``sg13g2_inv_8`` to
``sg13g2_inv_1``, and the path from ``u_seq/window[0]`` to
``u_adc_in/seq_pos[33]`` fell from +3.04 ns on the global routes to
+0.297 ns, with 2.0 ns of slew at the register. The stage repairs setup
only below 0 ns, so it kept the loss. After ``repair_design`` it now
repairs setup back to the worst slack that the round started from, where
that was above 0 ns (commit ``a52fc5a``)::

   [INFO FLW-0975] eco: worst setup 0.258 ns after the electrical repair, repaired to 0.968 ns

V3 reran the ECO stage of both levels. The repair resized two cells, and
the 512x32 block's worst setup after the stage is +0.968 ns. The 1024x32
block's round started at -0.131 ns, so the new step did not act, and its
final DEF is V2's. The partitions' stages found nothing to repair and
their DEFs are those of releases 3.1 and 4.0. In the 512x32 block the
latest sinks, in ``u_tone3``, came 0.076 ns later in ``lr`` than in V2 on
the flow's extraction, though the ECO stage resized no clock cell; the
cause was not looked into. The final DEFs are::

   01bc7749b7498cc718da426ef62d2e9cbd8733454b3e71efbdba16ba7dc6a4af  build/tone_chan/final/tone_chan.def
   9732f0bd20412e742b0421c4df99203af710f2c24bb0787846e34ad9a4e25d8d  build/deneb_bfa/final/deneb_bfa.def
   1d007ed74642efc95cd132a3229fa77af397e8c8763a09629f148cf6660afd33  build/sram1024/tone_chan/final/tone_chan.def
   3a14130004a384c6b19b8f88567bb01b045e036c99f040c1a5eb878c276d86e8  build/sram1024/deneb_bfa/final/deneb_bfa.def

5 Sign-off (V3)
===============

V3 ran sign-off of both levels of both builds on the final layouts, the
builds side by side with ``-j 7`` each. The partitions' runs used the
release bars. The blocks' runs wrote the figures of ``runs/signoff.csv``
(``--record``), which the command does not do with the release bars, so
the release bars were applied to the blocks in F11::

   SIGNOFF PASS tone_chan: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS deneb_bfa: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS tone_chan-sram1024: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS deneb_bfa-sram1024: 31 passed; not applicable: frozen, rebuilt, record

The table gives the blocks' figures against release 4.2's.

========================  ==================  ==================  ==================  ==================
Figure                    512x32, 4.2 (K8)    512x32, 4.3 (V3)    1024x32, 4.2 (K8)   1024x32, 4.3 (V3)
========================  ==================  ==================  ==================  ==================
Setup, worst              +0.819 ns           +0.968 ns           +0.318 ns           +0.270 ns
Hold, worst               +0.061 ns           +0.074 ns           +0.077 ns           +0.077 ns
Placed cells              20,595              20,547              20,916              20,919
Cell area                 536,369 um2         535,807 um2         539,713 um2         539,809 um2
Wire length               2,193,859 um        2,202,816 um        2,393,359 um        2,391,117 um
Power                     124.98 mW           124.95 mW           129.24 mW           129.21 mW
Static IR drop            0.114%              0.120%              0.074%              0.071%
Clock latency             5.436 ns            5.178 ns            5.639 ns            5.136 ns
========================  ==================  ==================  ==================  ==================

The 1024x32 block's worst setup path is now the read of
``u_fll_state/u_state0``'s SRAM into ``rd_data_q[21]`` (+0.270 ns, mode
``hr``, slow corner). Its read clock pin hangs one level above a register
leaf as before, and the path was not studied further. The block's mutant
check caught 29 of 30 mutants and 18 of 20 control mutants in both
builds, with the same survivors as K8: the proved ``seq_last_trace``
mutant, the ``!cfg_apply`` term of the sequencer's apply request and the
idle and ring-up terms of the ring's ``start_capture``.

6 Own checks (V3)
=================

``make -k signoff-checks`` ran on both builds side by side with
``THREADS=4``. Every check passed except the notes check, whose committed
tables were those of release 4.2; ``make notes-update`` then wrote the
tables of the new layouts into ``doc/figures``, and F11's notes check
compares them with a build of its own (section 9). The clock report passes in
both builds::

   mode    corner   sinks          insertion (ns)       skew  partition skew  port offset
   hr      slow     10253          4.509 to 4.808      0.299           0.061        0.097
   lr      slow     10253          4.614 to 4.913      0.299           0.061        0.097
   CLOCKS PASS parasitics of the sign-off runs                                    (512x32)
   hr      slow      9905          4.489 to 4.757      0.268           0.197        0.149
   lr      slow      9905          4.506 to 4.774      0.268           0.197        0.149
   CLOCKS PASS parasitics of the sign-off runs                                    (1024x32)

The middle of the sinks' spread over both modes lies at 4.711 ns
(512x32) and 4.632 ns (1024x32), against 4.685 and 4.687 ns aimed at in
the tree step. The table gives the other checks' main figures.

==========================================  ====================  ====================
Check                                       512x32                1024x32
==========================================  ====================  ====================
Four-state check                            32 results, PASS      32 results, PASS
Scan shift, longest chain                   686 flops, PASS       678 flops, PASS
Clock switch, 18 runs                       4.337 ns, 67.488 ns   4.333 ns, 68.086 ns
Clock switch, late settling                 1,114 runs, PASS      1,081 runs, PASS
Flat timing, register setup / hold          +0.788 / +0.026 ns    +0.197 / +0.017 ns
Flat timing, port setup / hold              +2.080 / +0.073 ns    +1.792 / +0.069 ns
Capture timing, setup / hold                +15.876 / +0.026 ns   +14.843 / +0.017 ns
ECO stage's hold case                       mended, 2 cells       mended, 4 cells
Views check, pins and 9 mode-corner pairs   PASS                  PASS
Strict antenna check, both levels           no marker             no marker
``make eco-plan``, small plan               groups and bits,      groups and bits,
                                            nothing changed       nothing changed
==========================================  ====================  ====================

The 1024x32 build's flat register setup of +0.197 ns is the loop SRAM's
read above, timed with the partitions' netlists; sign-off reads +0.270 ns
on the block with the partitions' views.

7 Stage figures
===============

The block's stage reports (``make deneb_bfa-reports``) read, in mode
``hr`` at the slow corner, against sign-off's worst ``hr`` setup at the
slow corner. They are measured as the record of G1 measured them.

=========  =========  ==================  ===============  ========  ============  ============
Build      After the  After global        On the global    Sign-off  Tree against  Global
           tree       routing (placement  routes                     sign-off      routes
                      estimate)                                                    against
                                                                                   sign-off
=========  =========  ==================  ===============  ========  ============  ============
512x32     +0.941     +0.941              +0.587           +0.968    0.027         0.381
1024x32    +0.264     +0.264              +0.262           +0.270    0.006         0.008
=========  =========  ==================  ===============  ========  ============  ============

All lie within the 0.43 ns bar. In V2, before the ECO stage's take-back,
the 512x32 block's final setup was +0.297 ns, 0.644 ns under its tree step.

8 Extra DRC rules (X9, X10)
===========================

X9 and X10 ran the kit's extra rules on V3's block GDS of each build,
``signoff run signoff/deneb_bfa_extra.toml --only drc -j 3`` and the
option's configuration, side by side and beside V3's own checks, each with
its partition's V3 sign-off run as the black box's verdict. The machine
used at most 19.7 GB in all, and no process of either run more than
3.6 GB. X9 took 74 minutes and X10 62::

   X9  (512x32):  PASS  drc          3 of 3 items passed, 4420 s
   X10 (1024x32): PASS  drc          3 of 3 items passed, 3706 s

Both runs count no violation. X9's marker databases hold no marker. X10's
group ``extra5`` holds one ``M3.d`` marker (Metal3 area under 0.144 um2),
a polygon of 0.665 by 0.20 um at (4653.92, 1080.38) um, inside
``u_tone2``'s outline and 0.5 um below its north edge, where the
partition's pins ``smp_data[25]`` (Metal4) and ``smp_data[28]`` (Metal2)
stand one over the other. In the merged block GDS the Metal3 polygon
there is the partition's own pad, 0.71 by 0.21 um and 0.1449 um2, with no
top-level Metal3 touching it, and the partition's own run of the same
rules passed on that GDS (run X7). The marker is that pad cut at the
pins' west edge, x = 4653.92 um, as the block's run reads the partition as
a black box; how the run cuts the partition was not looked into.

9 Clean rebuild and CI
======================

F11 cloned the release commit ``cdbf8ca`` into a new folder with its own
empty build folder and ran ``make signoff`` and ``make signoff
MEMORY=1024x32`` side by side from 00:38, each with an empty ``HOME`` of
its own::

   check-defs: both final DEFs equal final_defs_512x32.sha256
   SIGNOFF PASS tone_chan: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS deneb_bfa: 30 passed; not applicable: lock, frozen, rebuilt, faults
   notes-check: all 17 tables equal doc/figures/512x32
   check-defs: both final DEFs equal final_defs_1024x32.sha256
   SIGNOFF PASS tone_chan-sram1024: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS deneb_bfa-sram1024: 31 passed; not applicable: lock, frozen, rebuilt
   notes-check: all 17 tables equal doc/figures/1024x32

The sign-off command's lock check has nothing to compare in a clone
outside the project's folder. Both runs took 79 and 73 minutes, every own
check passed, the clock report with V3's figures among them, and both
ended with exit status 0.

CI ran ``.ci/run`` on the same commit from another clean clone with an
empty ``HOME`` beside F11 and passed in 1,116 seconds. Among its steps,
the planted mutants were all killed (11 of 11 and 10 of 10), and
``ci-ring-reset-apply`` passed on both builds' RTL and failed on the
changed sequencer first at 4.228 cycles (``hr``, stream stopped).

10 Open and not done
====================

* The supply straps still end 4.80 um inside the blocks' west and east
  edges, and the 1024x32 build's SRAM power still lies 11.0% under the
  figure from the kit's access energies.
* The two control survivors of release 4.2's RTL are not proved
  equivalent.
* The allowance of 0.235 ns rests on the two layouts of K1 and K6 and held
  on V3 (4.711 and 4.632 ns against 4.70 ns). A layout whose tree or
  partitions change much may need it measured again: the clock report of
  ``make signoff`` is the check.
* The 1024x32 block's read clock pins one level up the tree, and the
  1024x32 worst setup path through ``u_state0``'s read, were not studied
  on the new layout.
* How the block's extra DRC run cuts a partition at its pins, which gives
  X10's marker, was not looked into.
* No ECO scripts or metal patches were made for these layouts, so none
  had to move out of the build.
