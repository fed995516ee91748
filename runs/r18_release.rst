.. ==========================================================================
.. r18_release.rst : release run of version 1.1
.. ==========================================================================

===============================
Run r18: release of version 1.1
===============================

1. What ran
===========

``SIGNOFF_ARGS=--release make signoff`` in a clean clone of commit
``0b62db1``: the flow from synthesis to the hand-off views, the whole
sign-off with its release bars, and the project's own scripts. The commit
holds the figures that run r16 recorded in ``runs/signoff.csv``, and
``signoff/pending`` is empty. The routed DEF is the same file as that of
run r16.

2. Result
=========

The sign-off gave SIGNOFF PASS with the release bars, 30 checks passed and
nothing open, and every own script passed. ``make signoff`` took 48
minutes and exited with success.

::

    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  bench        16 of 16 items passed, 152 s
    PASS  slack        42 of 42 items passed, 210 s
    PASS  mutants      2 of 2 items passed, 524 s
    PASS  lvs          10 of 10 items passed, 1061 s
    PASS  drc          3 of 3 items passed, 1344 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=1.0414e+06 wire_length_um=5.3534e+06 power_mw=28.613 period_ns=8.51 setup_slack_ns=0.87211 hold_slack_ns=0.10618 ...
    SIGNOFF PASS namaka_sds: 30 passed; not applicable: lock, frozen, levels, faults

    PASS clock_skew.tcl
    PASS crossing_skew.tcl
    PASS insertion.tcl
    PASS forwarded.tcl
    scan flush: PASS lengths 1335 1335 1335 1335 1335 1335 1335 1336, 5 lockup latches, spread 0.07%
    fourstate: rtl PASS ... fourstate: netlist PASS
    PASS check_views: 18 passed, 0 failed
    check_floorplan: 27 passed, 0 failed
    check_floorplan on the copy with group 2 moved: FAIL, as it must
    formal: 5 passed, 0 failed

Every figure equals that of run r16 (section 6 of its record).

3. Not checked
==============

The kit's extra DRC rules were not run, as the sign-off leaves them out of
a release of over 10,000 cells. Run r17 ran them on the same layout and
found no marker.
Mutants 7 and 10 survive in the sign-off's count (28 of 30, 93.3%), each
argued in the README. The check ``lock`` had nothing to compare in the
clone.
