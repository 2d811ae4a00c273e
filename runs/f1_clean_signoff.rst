.. ============================================================================
.. f1_clean_signoff.rst
.. Clean rebuild and full sign-off of both levels
.. ============================================================================

==================================================
F1 to F3: make signoff from a clean checkout
==================================================

1 Runs
======

Each run cloned the repository into a new folder, linked ``build/`` to an
empty folder under ``/var/cache`` and ran ``make signoff``. That builds both
levels from synthesis to GDS and their views, runs the sign-off command on
the partition and then on the block, and then the project's checks on the
routed netlists: the four-state check, the floorplan and scan checks of
both levels, scan shift, clock switch, clock report and flat timing.

The table gives the three runs.

=====  ===========  ============================================  =================
Run    Commit       Sign-off                                      Own checks
=====  ===========  ============================================  =================
F1     ``8620b34``  partition: 29 checks pass, record fails;      all pass
                    block: stopped after the partition's result
F2     ``821b452``  partition: SIGNOFF PASS (30 checks);          all pass
                    block: 30 checks pass, record fails on power
F3     ``cc34717``  block again, on the build of F2:             not run again
                    SIGNOFF PASS (31 checks)
=====  ===========  ============================================  =================

Both rebuilt the layouts of run R4 exactly: the final DEF and netlist of
each level have the same SHA-256 as those built step by step in the working
tree. The build took about 6 minutes, the partition's sign-off 42 minutes,
40 of them in DRC with the kit's extra rules.

2 F1
====

The partition's record check failed on three figures that
``runs/signoff.csv`` lacked (``timed_endpoints``, ``exceptions``,
``excepted_endpoints``), and the block's would have failed on those and
``max_delays_ns``, as its run on the layout of run R3 had. Every other
check of the partition passed. The block's run was stopped, since its
levels check and LVS need the partition's run to pass, and the figures were
recorded from the same layouts (commit ``821b452``).

3 F2 and F3
===========

F2 ended as below for the partition, with extra DRC rules included and
density not checked.

::

   PASS  mutants      3 of 3 items passed, 108 s
   PASS  lvs          10 of 10 items passed, 198 s
   PASS  drc          3 of 3 items passed, 2240 s
   PASS  faults       6 of 6 items passed, 21 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=7.6455 period_ns=8.68 setup_slack_ns=0.6408 hold_slack_ns=0.10851 ...
   SIGNOFF PASS tone_chan: 30 passed; not applicable: frozen, rebuilt, levels, goals

The block failed only its record check::

   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 66.587, recorded as 36.005 (within 0.72)
   SIGNOFF FAIL deneb_bfa (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

A block run that finds the partition's passing run adds the partitions'
own power (7.65 mW each) to the block's, and the recorded 36.0 mW came from
runs with ``--only`` that had no such run. The power was recorded again
beside the partition's run of F2 (commit ``cc34717``), and the block's full
sign-off was repeated on the same build, with the same command as in
``make signoff`` (F3).

F3 passed every check of the block. Its levels check read the partition's
passing run of F2, and LVS took the partition as signed off. The kit's
extra DRC rules were not run at the block (``decks.extra_rules`` is false,
with its reason in the configuration), and density was not checked at
either level.

::

   PASS  mutants      3 of 3 items passed, 81 s
   PASS  lvs          11 of 11 items passed, 873 s
   PASS  drc          3 of 3 items passed, 1138 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=66.587 period_ns=8.68 setup_slack_ns=0.92287 hold_slack_ns=0.10208 ...
   SIGNOFF PASS deneb_bfa: 31 passed; not applicable: frozen, rebuilt, faults

The block's mutant check caught 29 of 30 and 20 of 20, its coverage was
99.3% of lines and 99.2% of branches, and its static drop 0.072%. ``make
handoff`` then collected both levels' GDS, LEF, Liberty views, netlists,
SDC and the SPEF of each corner from these runs.

The final DEFs' sha256 were not written down in F1 to F3, and those
layouts are older than release 1.0.
