.. ============================================================================
.. c1_tone_chan_checks.rst
.. Design checks after global placement and their bad inputs
.. ============================================================================

======================================
C1: tone_chan, checks of the CI flow
======================================

1 Result
========

``make ci-flow`` runs the partition through global placement, checks it in
every mode, proves that netlist equal to the RTL and runs the checker cases.
A hook after global placement (``flow/common/check_place.tcl``) fails the
step when any of these is found:

* a constraint that matches no object, found by reading the project's
  constraints again with the router's warnings captured,
* any finding of ``check_setup -verbose``, such as an unconstrained endpoint,
  a port without delay or an unclocked register, unless every path through
  that port or endpoint is timed by an exception (run T2) or its name is
  waived in the level's configuration,
* a macro that is unplaced, off the manufacturing grid, outside the core,
  turned, or overlapping another macro,
* a supply pin of any instance that is not on a net of its own kind after
  ``global_connect``.

Inside the flow the hook checks mode ``hr``. ``make tone_chan-gp-checks``
runs the same script on the saved database in each of the three modes. All
three passed with 4 macros and 32,018 supply pins at ``OSC_W`` = 8.

The netlist after global placement, with the scan chains stitched, was
proved equivalent to the RTL (exit 0), with ``scan_en`` held at 0, the scan
outputs left out, registers free to be paired and the four SRAMs compared
at their pins. The checker's own lines are kept with the tool files.

2 Bad inputs
============

Each check was seen to fail on a bad input kept in ``tests/cases``. The flow
cases run the partition through global placement in a folder of their own
and must stop in the hook with the failure named in the table, which the
check's report must hold. The unconstrained case lists each of the 33 ports twice,
once without an output delay and once as an unconstrained endpoint.

==================  ==========================================  ===============================================
Case                Bad input                                   Failure reported
==================  ==========================================  ===============================================
unmatched           input delay on ``cfg_tone_phase[*]``        sdc: the port query found nothing
unconstrained       output delays of ``amp_*`` removed          setup: unconstrained endpoints: amp_data[0]
macro_overlap       ``u_sum1`` moved 100 um into ``u_sum0``     macro: u_sum0/u_mem overlaps u_sum1/u_mem
supply_open         grid without the ``VDDARRAY!`` connection   supply: u_sum0/u_mem/VDDARRAY! is not connected
equiv               first NAND2 of the netlist made a NOR2      not equivalent (exit 1)
==================  ==========================================  ===============================================

The equivalence case must end with exit 1. Any other result of the checker,
including no answer, fails the case.

3 Not checked
=============

Supply pins are checked for their logical connection only. The grid's
physical reach to every cell is left to sign-off, because cells are not yet
on their rows after global placement. The macro check does not judge the
keep-outs, which the floorplan check does after detailed placement. The
equivalence proof holds ``scan_en`` at 0, so shift mode is not covered, and
with one clock the checker's control rule is its best-effort guard only.
