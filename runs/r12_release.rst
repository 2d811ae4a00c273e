.. ============================================================================
.. r12_release.rst
.. Final layouts and their release runs
.. ============================================================================

=======================================
R10 to R12: final layouts, release runs
=======================================

1 Changes
=========

Sign-off's electrical check on the layouts of run R9 found the partition's
``scan_in[2]`` and ``scan_in[3]`` on their chains' first flops with no port
buffer, and with the lower hold margin no hold cell stood between them
either. The port-buffer pass before global routing, which the block had,
now runs at both levels (R10).

The block's global route then overflowed in the 20 um channel between
``u_tone1`` and the loop column, by one or two tracks on up to 13 vertical
gcell edges between y = 850 and 1,071 um, where the ring's and the core's
nets climb past the loop SRAMs to the band::

   comment: capacity:13 usage:15 congestion:2
   bbox = (2954.7000, 850.5000) - (2961.0000, 856.8000) on Layer -

The channels beside the loop SRAMs now take no cells (soft blockages, R11),
band spare groups stand at least 60 um above the partitions, since one
30 um above them left a horizontal gcell edge a track over (R9, R11), and
the block's Metal2 adjustment is 0.20 (R12). Of the capacity settings
tried on the tree of R12 at global route, Metal2 at 0.20 or 0.30 and
Metal3 at 0.25 routed without overflow, and Metal4 and above at 0.10 did
not. R12 routed both levels with no overflow. Its ECO stage changed nothing
in the partition and added three hold cells in the block.

2 Release runs
==============

Both levels ran ``signoff run signoff/NAME.toml --release`` on the build of
commit ``d8e580c`` in the working tree, as ``make signoff-release`` runs
them, after the figures had been recorded from runs on the same layouts. A release of over 10,000 cells leaves out the kit's extra DRC
rules, and an extra bench does not count, so the partition's mutant and
coverage figures rest on its own testbench.

The partition's run ended::

   PASS  mutants      3 of 3 items passed, 48 s
   PASS  lvs          10 of 10 items passed, 197 s
   PASS  drc          3 of 3 items passed, 209 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   figures: ... power_mw=25.286 period_ns=8.68 setup_slack_ns=0.82592 hold_slack_ns=0.047814 ...
   SIGNOFF PASS tone_chan: 31 passed; not applicable: frozen, rebuilt, levels

The block's run ended::

   PASS  lvs          11 of 11 items passed, 972 s
   figures: ... power_mw=137.93 period_ns=8.68 setup_slack_ns=0.81063 hold_slack_ns=0.070407 ...
   SIGNOFF PASS deneb_bfa: 31 passed; not applicable: frozen, rebuilt, faults

Its static drop was 0.160% and its mutant check caught 96.7% and 100%.

Then ``make signoff`` ran from a clean checkout of commit ``f8f1536`` in 70
minutes. It rebuilt both levels and ended ``SIGNOFF PASS tone_chan: 31
passed`` (extra DRC rules included) and ``SIGNOFF PASS deneb_bfa: 31
passed``, and every own check passed, the views check among them
(``views timing: PASS``).

3 Own checks
============

The project's checks ran on the same layouts, with the parasitics of the
release runs for flat timing.

=======================  ==================================================  =======
Check                    Result                                              Verdict
=======================  ==================================================  =======
four-state               32 results, no unknown control output               PASS
floorplan and scan       both levels                                         PASS
scan shift               26 chains, longest 687 flops                        PASS
clock switch             18 runs, shortest phase 4.334 ns, longest switch    PASS
                         68.3 ns
clock report             insertion 4.653 to 4.868 ns in hr at the slow       PASS
                         corner, skew 0.216 ns, port offset 0.080 ns
flat timing              9 pairs, register setup +0.520 ns, hold +0.043 ns   PASS
ECO hold case            ``A_ADDR[1]`` mended with three cells               PASS
views check              pins and timing of the hand-off, clean run          PASS
=======================  ==================================================  =======

4 Not run
=========

The release runs ran on the working build of ``d8e580c`` and not on the
clean build of ``f8f1536``, so release 1.0 is not tagged. The clean run's
layouts were not compared byte for byte with the working build's.
