.. ==========================================================================
.. r11_release_candidate.rst : whole sign-off of the release candidate
.. ==========================================================================

================================================
Run r11: whole sign-off of the release candidate
================================================

1. What ran
===========

``SIGNOFF_ARGS=--record make signoff`` in a clean clone of commit
``05b2ade``: the flow from synthesis to the hand-off views, the whole
sign-off with ``--record``, and the project's own scripts. Against run r09
it adds the bridge fix of review row V-1, the measured tree balance, the
routed repair by corner with data slews held to 1 ns, the corrected timing
models and the stronger testbench (runs/r10_tree_balance.rst). The routed
DEF is the same file as that of run 8 of r10.

2. Result
=========

The sign-off gave SIGNOFF PASS with 29 checks passed and wrote its figures
to ``runs/signoff.csv``. ``make signoff`` took 45 minutes and exited with
success. The following lines are from its report.

::

    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  bench        16 of 16 items passed, 178 s
    PASS  electrical   19 of 19 items passed, 263 s
    PASS  slack        42 of 42 items passed, 267 s
    PASS  clocks       25 of 25 items passed, 459 s
    PASS  mutants      2 of 2 items passed, 532 s
    PASS  ir           2 of 2 items passed, 543 s
    PASS  lvs          10 of 10 items passed, 974 s
    PASS  drc          3 of 3 items passed, 1206 s
    figures: ... synth_cells=34268 ... power_mw=29.449 period_ns=8.51 setup_slack_ns=0.93707 hold_slack_ns=0.07329 ...
    SIGNOFF PASS namaka_sds: 29 passed; not applicable: lock, frozen, levels, faults, record

The project's own scripts ran on the same build, and all passed:

::

    PASS clock_skew.tcl
    PASS crossing_skew.tcl
    PASS insertion.tcl
    PASS forwarded.tcl
    scan flush: PASS lengths 1335 1335 1335 1335 1335 1335 1335 1336, 3 lockup latches, spread 0.07%
    broken_copies: cut as expected ... swap as expected
    fourstate: rtl PASS ... fourstate: netlist PASS
    bad_reset: PASS: the copy fails with 'unknown divided clock'
    PASS check_views: 18 passed, 0 failed
    check_floorplan: 22 passed, 0 failed

The damaged copies of the view check (a renamed LEF pin, a Liberty model
without ``hresp``) failed, as they must.

3. Before and after
===================

The following table compares the run with run r09, the last whole
sign-off before the bridge fix. Slack is the sign-off's, from the worst
path of each report.

=====================================  ==============  ==============
figure                                 r09             r11
=====================================  ==============  ==============
setup slack, ``func``, slow            +0.906 ns       +0.937 ns
setup slack, ``func``, fast            +3.132 ns       +3.325 ns
setup slack, ``shift``, slow           +17.243 ns      +16.483 ns
setup slack, ``shift``, fast           +18.158 ns      +17.971 ns
hold slack, ``func``, slow             +0.240 ns       +0.222 ns
hold slack, ``func``, fast             +0.071 ns       +0.073 ns
hold slack, ``shift``, slow            +0.240 ns       +0.222 ns
hold slack, ``shift``, fast            +0.071 ns       +0.073 ns
capacitance, pins over (sign-off)      0               0
core insertion, slow                   2.239 ns        2.561 ns
divided insertion, slow                2.383 ns        2.749 ns
crossing skew, worst                   0.589 ns        0.413 ns
skew within a clock, worst             0.402 ns        0.216 ns
forwarded clocks, worst at slow        0.320 ns        0.360 ns
timing models against the block        274 ps          6 ps
view check                             fails           passes
mutants caught                         28 of 30        27 of 30
cell area                              1,046,100 um2   1,068,900 um2
power (estimate)                       28.75 mW        29.45 mW
static IR drop, VDD (estimate)         0.21%           0.16%
=====================================  ==============  ==============

The trees are later by 0.3 ns, because every tree is now brought to the
latest one, where r09 left the half-rate tree 0.3 ns early. That costs
insertion margin (0.14 ns left on the core tree) and buys skew margin.

4. Open and not checked
=======================

Mutants 7, 10 and 29 survive. Mutant 13 of r09, a lost reset on the
request synchronizer, is now proved equivalent, because the bridge arms
only after 12 core cycles of quiet. Mutant 29 changes the request address
while ``req_valid`` is low and the order of pins, which the Interface
Specification leaves free. The check ``lock`` had nothing to compare in
the clone and passes in the project tree. The kit's extra DRC rules were
not run, as the sign-off leaves them out above 10,000 cells.
