.. ==========================================================================
.. r08_clean_signoff.rst : whole sign-off from a clean clone before the RTL fix
.. ==========================================================================

==========================================
Run r08: clean sign-off before the RTL fix
==========================================

1. What ran
===========

``SIGNOFF_ARGS=--record make signoff`` in a clean clone of commit
``dedd8af``, with an empty home folder: the flow from synthesis to the
hand-off views, the whole sign-off and the project's own scripts. It took
47 minutes on four threads, of which the sign-off took 23.

2. Result
=========

Every check of the sign-off passed except ``record``, which failed only on
its own pending row (a recording run must not list it). The layout was the
same, file for file, as that of the clone build of ``47ac055``, so the flow
repeats exactly from its committed inputs. The following lines are from the
report.

::

    PASS  electrical   19 of 19 items passed, 266 s
    PASS  slack        42 of 42 items passed, 276 s
    PASS  ir           2 of 2 items passed, 748 s
    PASS  lvs          10 of 10 items passed, 1125 s
    PASS  drc          3 of 3 items passed, 1388 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row namaka_sds:record: remove the row
    figures: ... setup_slack_ns=0.90637 hold_slack_ns=0.071146 ... power_mw=28.747

Every own script passed: skew within each clock (worst 0.293 ns), crossing
skew (worst 0.589 ns, core to half, ``shift``, slow), insertion (core
2.239 ns, quarter 2.383 ns at slow), forwarded clocks (worst 0.320 ns), the
scan flush of the routed netlist and its broken copies, the four-state run
of the RTL and of the routed netlist and its lost-reset copy, and the
floorplan and scan targets (22 of 22).

3. What followed
================

The bench had meanwhile found the bridge's reset race (Namaka-SDS Design
Review, row V-1), and the hand-off views were not yet committed, so this
run was not taken as the closing run. The crossing skew of 0.589 ns leaves
11 ps to the limit, in mode ``shift`` only.
