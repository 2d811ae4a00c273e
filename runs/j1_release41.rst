.. ============================================================================
.. j1_release41.rst
.. Runs of release 4.1: hand-off figures and test gaps
.. ============================================================================

===================================================
J1 and J2: release 4.1's hand-off figures and tests
===================================================

1 Runs
======

Release 4.1 changes no layout. It measures the figures of *Deneb-BFA
Integration Notes* on the two delivered builds with a generator of the
project, explains sign-off's clock latency of the top, and closes test gaps
that the notes listed as known limits. Run J1 rebuilt both builds from an
empty build on a new machine with ``make signoff`` and ``make signoff
MEMORY=1024x32`` side by side, each with an empty ``HOME``, and the work
below read its layouts, sign-off runs and checks. F9 is the clean rebuild
of the release commit.

The table gives the runs.

=====  =========  ==================================================  ============================================
Run    Level      Work                                                Result
=====  =========  ==================================================  ============================================
J1     both       ``make signoff`` of both builds side by side,       same final DEFs as F7 and H3, SIGNOFF PASS
                  then the generator's first sets                     four times, own checks passed
J2     deneb_bfa  study: sign-off's ``clock_latency_ns`` of the top   mode ``shift``, slow corner, the
                                                                      ``scan_clk`` wire to the mux
M1-M5  tone_chan  RTL: drain-counter mutants, large sums, SRAM bits   every drawn mutant caught outside a release
                                                                      (record of M1)
N36    deneb_bfa  ``capture-timing``, 512x32                          3 corners, no miss, hold +0.009 ns
N37    deneb_bfa  ``capture-timing``, 1024x32                         3 corners, no miss, hold +0.049 ns
N38    deneb_bfa  ``capture-timing-fails``, both builds               4 bad inputs caught in each
N40    deneb_bfa  ``clock-switch-settle``, 512x32                     1,084 runs, every switch in the limits
N42    deneb_bfa  ``clock-switch-settle-fails``, first draw           bypass not caught, draw changed
N43    deneb_bfa  ``clock-switch-settle-fails``                       bypass caught in 4 of 174 runs
N45    deneb_bfa  ``clock-switch-settle``, 1024x32                    1,186 runs, every switch in the limits
N46    deneb_bfa  clock report on sign-off parasitics, 512x32         ``lr`` up to 5.117 ns, over 5.1 ns
N47    deneb_bfa  clock report on sign-off parasitics, 1024x32        ``hr`` up to 5.127 ns, over 5.1 ns
N48    both       ``views-corners`` after the typical views           every corner equals the slow view
N49    deneb_bfa  ``views-corners`` on release 4.0's typical views    199 arcs against 247, area low
N50    deneb_bfa  ``views-corners-fails``, both builds                dropped scan input caught
F9     both       clean ``make signoff`` of the release commit, both  same DEFs, SIGNOFF PASS four times; own
                  builds side by side                                 checks pass but the clock report
=====  =========  ==================================================  ============================================

2 Rebuild
=========

J1 ran on a machine of the same kind as F8's, with the same tool versions
(``tools/README.rst``). Both builds gave their release DEFs, and ``make
check-defs`` passed against ``runs/final_defs_512x32.sha256`` (F7) and
``runs/final_defs_1024x32.sha256`` (H3 and F8). Both levels of both builds
ended SIGNOFF PASS with the release bars::

   check-defs: both final DEFs equal final_defs_512x32.sha256
   SIGNOFF PASS tone_chan: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS deneb_bfa: 31 passed; not applicable: frozen, rebuilt, faults
   check-defs: both final DEFs equal final_defs_1024x32.sha256
   SIGNOFF PASS tone_chan-sram1024: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS deneb_bfa-sram1024: 32 passed; not applicable: frozen, rebuilt

The own checks passed up to the views check in both builds: scan shift,
clock switch (18 runs each, shortest phase 4.331 and 4.316 ns, longest
switch 67.962 and 68.536 ns), the clock report on the layout's own
extraction (section 8 gives it on sign-off's), flat timing and the views
check. The notes check had been added to ``make signoff`` while the runs
were under way, and it stopped both, since the committed sets of the
generator did not yet exist. The strict antenna check and its bad inputs,
which follow it, were then run on their own on the same layouts, with no
marker at either level of either build.

3 Figures of the integration notes
==================================

``scripts/notes_figures.py`` and ``scripts/notes_timing.py`` (``make
notes-figures``) write the tables of the notes for one build from its
final DEFs, LEFs and merged GDS, both levels' sign-off runs and the
project's scan, clock, flat timing and area and power reports, and the
timing part runs a flat timing session of its own for each mode and
corner. Each table names its inputs. ``make notes-check``, which ``make
signoff`` runs, writes them again and compares them with
``doc/figures/512x32`` or ``doc/figures/1024x32``. The tables cross-check
their sources where two of them give one figure: the DEF's pins against
the LEF, the chain trace against the flow's scan report, the spare cells'
report against the DEF, the power by unit against both sign-off reports,
and each sign-off report's DEF digest against the build's final DEF.

``make notes-check-fails`` runs five bad inputs. A DEF with ``test_mode``
moved by 2 um and an unchanged LEF stops on their disagreement, and the
same move in both fails the comparison in ``pins.rst`` and
``pin_positions.rst`` alone::

   notes-check: 2 of 11 tables differ from doc/figures/512x32: pin_positions.rst pins.rst

The constraints without ``scan_clk``'s clock and a change report with a
cell of another master each stop the generator, and the unchanged copy
compares equal. ``make notes-timing-fails`` runs ten bad dumps and
reports, each of which stops the timing part.

The timing part's means of the top's registers differ from sign-off's
``clock_arrival`` figures by up to 0.043 ns, since it reads the
partitions' netlists and its own session. The notes give sign-off's means
as the budgets' reference and the generator's figures for the spread. Run
J1 also compared the partition's timing views of both builds corner by
corner: the fast view carries the fast figures, for instance 0.686 ns from
the clock to ``amp_valid`` at the first table entry against 1.670 ns in
the slow view in the 512x32 build.

4 Sign-off's clock latency (J2)
===============================

Sign-off's ``clock_latency_ns`` of the top, 5.826 ns in the 512x32 build
and 7.919 ns in the 1024x32 build, is the largest of its mean clock
arrivals: that of ``clk_core`` at the top's own registers in mode
``shift`` at the slow corner, without derates. The register nearest the
mean is ``u_ring/cfg_stage[648]`` (512x32) and
``u_fll_div/g_stage[4].g_mid.divisor_q[1]`` (1024x32). The table gives the
arrival at the mux's output and the mean at the top's registers, in ns.

=======  ========  ============  ========  ============  ==========
Build    Mux, hr   Mux, shift    Mean, hr  Mean, shift   Sinks
=======  ========  ============  ========  ============  ==========
512x32   0.380     1.263         4.944     5.826         4,134
1024x32  0.435     3.348         5.006     7.919         4,074
=======  ========  ============  ========  ============  ==========

The tree after the mux adds 4.563 to 4.571 ns in every mode and both
builds, so the 2.09 ns lie before the mux, on the wire from the
``scan_clk`` pin on the south edge to the mux's test gate. A session on
the routed layout and sign-off's parasitics gave these paths at the slow
corner::

   512x32   input4546 sg13g2_buf_4 0.322, 2,858.6 um to u_test_nand_scan/A 0.929, mux 1.274
   1024x32  input3975 sg13g2_buf_1 0.623, rebuffer7812 sg13g2_inv_1 1.921,
            rebuffer7813 sg13g2_inv_4 2.860, u_test_nand_scan/A 3.048, mux 3.353

The trunk script moves every cell of the clock mux next to ``clk_hr`` and
``clk_lr`` in the north-west, the test gate on ``scan_clk`` among them,
while the ``scan_clk`` pin stays on the south edge, about 3 mm away. The
flow times mode ``hr``, where ``scan_clk`` is no clock, so the tree
builder does not take the net, and the repair after the tree treated it
as an untimed signal: it sized the pin's buffer up in the 512x32 build
and split the longer net of the 1024x32 build into three stages within
their drivers' limits. No tree was built for the wrong sinks, and the
partitions play no part. No limit applies to the latency in ``shift``,
the port budgets count from this mean, and both builds meet shift.

The next layout would give ``scan_clk`` a trunk of its own from the pin's
buffer to the mux's test gate in ``flow/deneb_bfa/clock_trunk.tcl``, with
``sg13g2_buf_16`` at most 450 um apart, the trunk's wide spacing rule and
dont_touch against later repair. From the trunk's stages of these layouts
that gives an estimated 1.0 to 1.2 ns from pin to mux in both builds. It
was not run, and the layouts of release 4.1 stay as released.

5 Capture cycle
===============

The capture constraints (*Deneb-BFA Timing Constraints*, section 9) hold
``test_mode`` and the resets high and ``scan_en`` low, run the three shift
clocks at 40 ns and pulse ``scan_clk`` alone or ``clk_sys`` with
``ring_clk`` in one capture cycle. Hold between the two groups is false by
that plan, and setup between them is timed at one period. ``make
capture-timing`` timed the flat block with the sign-off runs' parasitics
at every corner on both builds (N36, N37), and every corner passed with
the eight endpoints that the plan leaves untimed
(``tests/capture/unconstrained.txt``): the six flops on ``clk_hr`` and
``clk_lr``, whose clocks are held low, and the first stages of the
running-source synchronizers, whose data comes only from the held
enables. The least hold is the scan path
``u_ring/cfg_held[525]`` to ``cfg_held[621]`` at +0.009 ns in the 512x32
build, the same path that flat timing reads in every mode. If the groups
pulsed together, the ``clk_core`` tree's late arrival would make 712
crossing endpoints miss hold by up to 5.2 ns (512x32) and 7.3 ns
(1024x32), which is why the plan pulses them apart. Four bad inputs,
among them every hold delay cell of the block swapped for a buffer, were
caught in each build (N38).

6 Clock switch with late settling
=================================

``make clock-switch-settle`` replaces the mux's two first stages on
``clk_hr`` and ``clk_lr`` with a model that keeps, takes or resolves late
to either value where its data changes within the setup and hold window of
the layout's SDF (*Deneb-BFA Netlist Verification*, section 2.10). It
starts ``clk_lr`` at every 50 ps over one of its periods at the slow and
the fast corner, and runs each offset that hit a window with three more
seeds. The table gives the runs on the routed netlists of J1.

=======  =====  ==========  =====  ==============  ==============  ==========
Run      Build  Runs        Hits   Shortest phase  Longest switch  Time
=======  =====  ==========  =====  ==============  ==============  ==========
N40      512    1,084       658    4.331 ns        68.06 ns        23.8 min
N45      1024   1,186       845    4.316 ns        68.78 ns        15.8 min
=======  =====  ==========  =====  ==============  ==============  ==========

Every run met the limits, and ``clk_core`` never went unknown, so no
design fault was found. The first bad input, a mux with ``en_hr`` taken
from the first stage of its synchronizer, passed all 174 runs (N42): the
model drew each outcome from the edge time alone, so every run that hit
the same edge drew the same outcome. The draw now also takes in the time
of the data change, and with it the bad input fails (N43, ``clk_core``
unknown in 4 of 174 runs). N41, the 1024x32 build's first run, used the
earlier draw and passed, and N45 repeated it with the present one.

7 Mutants, SRAM bits and the ring reset in ``lr``
=================================================

The record of M1 gives the partition's work: the gate timing bench kills
the five drain-counter survivors in both builds, the upper-sums bench and
the case ``long_pairs`` close the SRAM bits that no bench carried at 1,
and ``make mutants`` applies 11 (512x32) and 10 (1024x32) patches and
fails a survivor. At the block, sign-off's mutant check leaves
``u_adc_in.seq_last_trace`` without its reset alive in both builds. The
equivalence checker gave no answer on it after 21 minutes (and on the
flat block after 8 and 12 minutes), and model checking proves the unit of
``u_adc_in`` and the four partitions equal at every output and SRAM pin
in 17 and 22 frames (``make mutant-proof``). A flag taken from the first
trace's flag is told apart in frame 21 and 23. In the 1024x32 build a
second survivor, ``u_fll_state.read_en[0]`` held at 1, makes the loop's
lower SRAM read in every cycle (11,943 reads against 4,096 writes in the
workload). No port shows it, and the bench ``fll_state_enables_tb``
fails it at its first cycle. A monitor of reads against writes at every
SRAM, an extra bench of the option's block, catches it in sign-off's
check outside a release.

The run ``apply_reset_lr`` places a ring reset 1 cycle before, at and 1
cycle after the apply of an update in mode ``lr``. It passes on both
builds' RTL, and a ring that loads the working configuration from its
held copy fails it from the round at 0, as it fails the ``hr`` part. CI
runs it on both builds.

8 Review of the hand-off
========================

A review round read the rewritten notes, the README and the hand-off views
of both builds as the chip's integration would, and checked them against
the final DEFs, GDS and sign-off reports (*Deneb-BFA Design Review*,
findings 62 to 75). Three findings were serious.

The block's typical views of both builds had no arc through the
partitions: the typical sessions read the partition's view of no corner,
so ``scan_in[0:15]`` and ``scan_out[0:15]`` lost their arcs (199 arcs
against 247 in mode ``hr``) and the cell's area fell from 8,310,926 to
2,319,253 um2. The views check had timed the block from its netlist and
the partitions' views and never loaded the block's own Liberty. The
sessions now read the partition's typical view, the views were written
again, and ``make views-check`` compares every corner's view with the
slow view (N48 to N50). The views of release 4.0 carry the fault.

The clock report had judged the insertion window on the layout's own
extraction, whose capacitance is nominal, while sign-off's slow corner
scales it by 1.12. On sign-off's parasitics the window's 5.1 ns ceiling
is missed in both builds. The table gives the clock report's figures in
ns at the slow corner.

=======  ====  ==============  ==============  ===============
Build    Mode  Nominal RC      Sign-off RC     Sinks over 5.1
=======  ====  ==============  ==============  ===============
512x32   hr    4.583 to 4.982  4.672 to 5.085  0
512x32   lr    4.612 to 5.012  4.704 to 5.117  61
1024x32  hr    4.673 to 4.946  4.803 to 5.127  31
1024x32  lr    4.655 to 4.928  4.778 to 5.102  5
=======  ====  ==============  ==============  ===============

The clock report of ``make signoff`` now reads the sign-off runs'
parasitics and fails, and the miss stays open with the layouts. The tree
reaches the window through delay cells after the mux's root buffer, chosen
on the nominal extraction. The next layout would choose them on the slow
corner's capacitance and aim the middle of the sinks' spread at 4.7 ns.

The block's TopMetal2 supply straps end 4.80 um inside the west and east
edges, under the abstract's TopMetal2 obstruction, so a chip strap cannot
meet them at the edge, and one more ``VDD`` strap lies at y = 18.00 um.
The notes now give the chip's hookup, and the next layout would run the
straps to the die edges. The other findings changed the notes, the
interface and the hand-off (the capture constraints), and are listed with
their fixes in the review table.

9 Clean rebuild
===============

F9 cloned the release commit ``252f12a`` into a new folder and ran ``make
signoff`` and ``make signoff MEMORY=1024x32`` side by side, each with an
empty ``HOME`` of its own, from 07:02. Both builds gave their release
DEFs, and all four sign-off runs ended SIGNOFF PASS with the release bars.
The clone holds no copy of the locked limits, so sign-off's lock check was
not applicable there, and ``signoff lock`` passes in the repository::

   check-defs: both final DEFs equal final_defs_512x32.sha256
   SIGNOFF PASS tone_chan: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS deneb_bfa: 30 passed; not applicable: lock, frozen, rebuilt, faults
   check-defs: both final DEFs equal final_defs_1024x32.sha256
   SIGNOFF PASS tone_chan-sram1024: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS deneb_bfa-sram1024: 31 passed; not applicable: lock, frozen, rebuilt

Every own check passed in both builds but the clock report of the block,
which now judges the sign-off runs' parasitics and failed on the
insertion ceiling as in N46 and N47, so both ``make signoff`` runs ended
with exit status 1. The generated notes equalled the committed sets
(``notes-check: all 17 tables equal doc/figures/512x32`` and
``doc/figures/1024x32``), and the late-settling switch gave the figures of
N40 and N45 run for run, in 21.7 and 22.8 minutes. The two builds' checks
ran 12 simulations at a time on 15 cores, so those times are those of an
oversubscribed machine. The 512x32 build took 67 minutes and the 1024x32 build 65. CI passed on the release commit from
a clean clone with an empty ``HOME`` in 600 seconds, beside F9.

10 Not run or open
==================

The trunk for ``scan_clk`` of section 4 was not tried, and the layouts keep
their latency in ``shift``. A capture with both groups pulsed together, a
second capture pulse and a capture at the functional period are not timed.
The late-settling model covers only the mux's two first stages on
``clk_hr`` and ``clk_lr``, and not the typical corner. The former mutant
survivors are caught only by extra benches, which a release run does not
count. The 1024x32 build's SRAM power against its derived figure and
release 3.0's two long DRC groups stay open as in release 4.0.
