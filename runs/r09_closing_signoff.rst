.. ==========================================================================
.. r09_closing_signoff.rst : closing sign-off with the hand-off views
.. ==========================================================================

=============================================
Run r09: closing sign-off with hand-off views
=============================================

1. What ran
===========

``SIGNOFF_ARGS=--record make signoff`` in a clean clone of commit
``20f0485``, with an empty home folder: the flow from synthesis to the
hand-off views, the whole sign-off with ``--record``, and the project's own
scripts. Against run r08 it adds the scan-mode timing models, the abstract
that leaves the keep-out and TopMetal2 open, the committed views under
``[[rebuilt]]``, the view check, and a pending list without the ``record``
row. The RTL and the layout flow are those of r08, and the routed DEF is
the same file.

2. Result
=========

The sign-off gave SIGNOFF PASS with 29 checks passed, and wrote its 18
figures to ``runs/signoff.csv``. The following lines are from its report.

::

    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       25 of 25 items passed, 610 s
    PASS  mutants      2 of 2 items passed, 628 s
    PASS  ir           2 of 2 items passed, 764 s
    PASS  lvs          10 of 10 items passed, 1152 s
    PASS  drc          3 of 3 items passed, 1390 s
    figures: ... setup_slack_ns=0.90637 hold_slack_ns=0.071146 ... power_mw=28.747
    SIGNOFF PASS namaka_sds: 29 passed; not applicable: lock, frozen, levels, faults, record

The check ``lock`` had nothing to compare in the clone, and passes in the
project tree. The project's own scripts then ran on the same build. All
passed except the view check:

::

    PASS clock_skew.tcl
    PASS crossing_skew.tcl
    PASS insertion.tcl
    PASS forwarded.tcl
    scan flush: PASS lengths 1334 1335 1334 1335 1335 1334 1335 1335, 3 lockup latches, spread 0.07%
    broken_copies: 3 passed, 0 failed
    fourstate: rtl PASS ... fourstate: netlist PASS
    bad_reset: PASS: the copy fails with 'unknown divided clock'
    FAIL check_views: 14 passed, 4 failed
    check_floorplan: 22 passed, 0 failed

``make signoff`` took 50 minutes and exited with a failure, from the view
check alone.

3. Before and after
===================

The following table compares the closing run with the first whole
sign-off (run r06) and the run before the RTL fix was tried (run r08).

=====================================  ==============  ==============  ==============
figure                                 r06             r08             r09
=====================================  ==============  ==============  ==============
setup slack, worst mode and corner     +0.774 ns       +0.906 ns       +0.906 ns
hold slack, worst mode and corner      +0.030 ns       +0.071 ns       +0.071 ns
capacitance, pins over                 11              0               0
ports without a buffer                 5               0               0
forwarded clocks, worst at slow        0.73-0.86 ns    0.320 ns        0.320 ns
core insertion, slow                   2.50 ns (r04)   2.239 ns        2.239 ns
crossing skew, worst                   0.58 ns (r04)   0.589 ns        0.589 ns
skew within a clock, worst             0.42 ns         0.402 ns        0.402 ns
scan flush of the routed netlist       fails           passes          passes
static IR drop, VDD (estimate)         0.10%           0.21%           0.21%
=====================================  ==============  ==============  ==============

4. Not met or not checked
=========================

The view check fails on timing: the models lie up to 274 ps on the
optimistic side of the block (``func``, slow), beyond its tolerance of
25 ps or 2%. It passes on ports, directions, widths, outline, keep-out and
layers, and ``check-views-damage`` sees it fail on a renamed LEF pin and a
missing Liberty pin. The bench run ``+test=reset_access`` fails on the
RTL and is not in the bench's list. ``signoff run --release`` was not run.

Two checks of the project were seen to fail on a bad input on the same
layout, outside the run: ``crossing_skew.tcl`` with ``TIMING_LIMIT=0.3``
(``FAIL core-half ... worst 0.492 (limit 0.3)``), and the floorplan check
with a frozen die 3.44 um lower than the real one
(``FAIL  frozen_outline die 2525.28 x 1693.44 um, frozen 2525.28 x
1690.00 um``).
