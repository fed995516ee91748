.. ==========================================================================
.. r12_release.rst : release run of version 1.0
.. ==========================================================================

===============================
Run r12: release of version 1.0
===============================

1. What ran
===========

``SIGNOFF_ARGS=--release make signoff`` in a clean clone of commit
``d70e67c``: the flow from synthesis to the hand-off views, the whole
sign-off with its release bars, and the project's own scripts. The commit
holds the figures that run r11 recorded in ``runs/signoff.csv``, and
``signoff/pending`` is empty. The routed DEF is the same file as that of
run r11.

2. Result
=========

The sign-off gave SIGNOFF PASS with the release bars, 30 checks passed and
nothing open, and every own script passed. ``make signoff`` took 44
minutes and exited with success.

::

    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  bench        16 of 16 items passed, 104 s
    PASS  slack        42 of 42 items passed, 200 s
    PASS  mutants      2 of 2 items passed, 492 s
    PASS  lvs          10 of 10 items passed, 924 s
    PASS  drc          3 of 3 items passed, 1140 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=29.449 period_ns=8.51 setup_slack_ns=0.93707 hold_slack_ns=0.07329 ...
    SIGNOFF PASS namaka_sds: 30 passed; not applicable: lock, frozen, levels, faults

    PASS clock_skew.tcl
    PASS crossing_skew.tcl
    PASS insertion.tcl
    PASS forwarded.tcl
    scan flush: PASS lengths 1335 1335 1335 1335 1335 1335 1335 1336, 3 lockup latches, spread 0.07%
    fourstate: rtl PASS ... fourstate: netlist PASS
    bad_reset: PASS: the copy fails with 'unknown divided clock'
    PASS check_views: 18 passed, 0 failed
    check_floorplan: 22 passed, 0 failed

Every figure equals that of run r11 (section 3 of its record).

3. Not checked
==============

The kit's extra DRC rules were not run, as the sign-off leaves them out of
a release of over 10,000 cells. Mutants 7, 10 and 29 survive (27 of 30,
90%), each argued in the README. The check ``lock`` had nothing to compare
in the clone.
