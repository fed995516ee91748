.. ==========================================================================
.. r21_release.rst : release run of version 1.2
.. ==========================================================================

===============================
Run r21: release of version 1.2
===============================

1. What ran
===========

``SIGNOFF_ARGS=--release make signoff`` in a clean clone of commit
``e92de2e``: the flow from synthesis to the hand-off views of release 1.1,
the whole sign-off of ``signoff/namaka_sds.toml`` with its release bars
and the project's own scripts on release 1.1's layout, then the release
1.2 ECO on that routed database, the whole sign-off of
``signoff/namaka_sds-eco1.toml`` with its release bars and the same
scripts on the ECO's layout. The commit holds the figures that run r20
recorded in ``runs/signoff.csv`` for both configurations, and
``signoff/pending`` is empty. The routed DEFs are the files of run r20
(release 1.1's, md5 ``32aca364...``, also that of runs r16 and r18; the
ECO's, md5 ``66033dee...``). ``make signoff`` took 101 minutes and exited
with success.

2. Result
=========

Both configurations gave SIGNOFF PASS with the release bars and nothing
open, and every own script passed on both layouts.

::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  bench        16 of 16 items passed, 116 s
    PASS  slack        42 of 42 items passed, 247 s
    PASS  mutants      2 of 2 items passed, 613 s
    PASS  lvs          10 of 10 items passed, 1149 s
    PASS  drc          3 of 3 items passed, 1449 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=1.0414e+06 wire_length_um=5.3534e+06 power_mw=28.613 period_ns=8.51 setup_slack_ns=0.87211 hold_slack_ns=0.10618 ...
    SIGNOFF PASS namaka_sds: 31 passed; not applicable: frozen, levels, faults

    PASS  lock         2 of 2 items passed, 2 s
    PASS  bench        15 of 15 items passed, 238 s
    PASS  slack        42 of 42 items passed, 318 s
    PASS  frozen       7 of 7 items passed, 424 s
    PASS  mutants      2 of 2 items passed, 838 s
    PASS  lvs          10 of 10 items passed, 1310 s
    PASS  drc          3 of 3 items passed, 1624 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=1.0445e+06 wire_length_um=5.4037e+06 power_mw=28.628 period_ns=8.51 setup_slack_ns=0.8755 hold_slack_ns=0.10418 ...
    SIGNOFF PASS namaka_sds-eco1: 32 passed; not applicable: levels, faults

The ECO's goals read cells added 628 (at most 700), removed 260 (at most
526), moved 0, resized 0 and nets rerouted 1,758 (at most 3,974); the
``frozen`` items ports, pins, pin order, outline, clock tree and placement
read 0 changes, with the 260 removed cells under ``except``.

The own scripts gave, on each layout::

    PASS clock_skew.tcl
    PASS crossing_skew.tcl
    PASS insertion.tcl
    PASS forwarded.tcl
    scan flush: PASS lengths 1335 1335 1335 1335 1335 1335 1335 1336, 5 lockup latches, spread 0.07%
    fourstate: rtl PASS ... fourstate: netlist PASS
    PASS check_views: 18 passed, 0 failed
    check_floorplan: 27 passed, 0 failed

with the damaged copies of the scan, four-state and view checks failing as
they must, and, after release 1.1's checks, ``check_floorplan`` on the
copy with group 2 moved failing and ``formal: 5 passed`` (two proofs,
three broken inputs seen to fail). Every figure equals that of run r20
(release 1.2) and of run r16 (release 1.1).

3. Not checked
==============

The kit's extra DRC rules were not run by the sign-off, which leaves them
out of a release of over 10,000 cells; run r17 ran them on release 1.1's
layout, and run r22 on release 1.2's (runs/r22_extra_drc.rst), with no
marker. Mutant 10
survives in both configurations' counts and mutant 7 in release 1.1's,
each argued in the README. Both ``lock`` checks found none of the 24
locked files missing or changed.
