.. ==========================================================================
.. r10_tree_balance.rst : bridge fix, measured tree balance, per-corner ECO
.. ==========================================================================

==========================================================
Run r10: bridge fix with measured tree balance
==========================================================

1. What ran
===========

Eight flow runs, ``make views``, on the bridge fix of review row V-1
(commit ``79a5479``), each from the stage that its change touched. The
changes that they tried were committed as ``ed492ec``, ``77d84b1``,
``64cff47`` and ``1bf6794``. Each run ended with the routed repair, and the
later ones also with the project's timing scripts and the view check on
the routed block. The layout of run 6 also went through a whole
``SIGNOFF_ARGS=--record make signoff`` in a clean clone of commit
``90e3b03`` (section 5), and that of run 8 through the sign-off's slack
and electrical checks; run r11 is the whole sign-off of run 8.

2. Cause
========

With the fix, the flow of run r09 built trees whose insertion had moved.
At placement estimates the half-rate tree came 0.74 ns ahead of the core
tree, where r09 had 0.32 ns. The core tree then sat behind a fixed chain of
root delay cells (``sg13g2_buf_2``, ``sg13g2_buf_16``), which held it back
by the amount that r09 needed, and no more. The build of the earlier
session missed the core-to-half crossing skew (0.79 ns in ``shift`` at
slow) and the core skew in ``shift`` (0.73 ns, fabric tap to core).

The tree step now measures the median sink arrival of the core, half-rate
and quarter-rate trees at the slow corner, on placement estimates, and
puts delay cells at the roots of the early trees until each median is
within 0.05 ns of the latest one. The core tree is held back only until its
latest sink reaches 2.78 ns (estimate). The shift-mode fabric tap follows
the core tree, and each group's forward branch (output registers and clock
gate of ``gN_sclk``) follows its own tree.

The following lines are from the tree step of the last run.

::

    Tree medians at slow, round 0: core 2.541 core_latest 2.639 half 1.802 quarter 2.846 fabric 1.710 g0 1.779 ...
    Tree medians at slow, round 3: core 2.655 core_latest 2.753 half 2.827 quarter 2.846 fabric 2.588 g0 2.803 ...
    Tree balance: 6 delay cells at the tree roots

3. Hold at the routed repair
============================

The first balanced runs stopped in the routed repair on hold. The first
(trees held to the core median) missed by 0.105 ns. A session of the fast
corner alone found its worst paths from ``test_se`` into scan flops of the
quarter-rate tree (-0.14 ns at global-route estimates), which stayed 0.3 ns
behind the core tree. Balancing to the latest tree took that away. The next miss, 0.063 ns
on ``g3_stim[0]``, was not real. With both corners loaded, the output
delay at the fast corner took the quarter clock's slow latency up to the
divider (1.25 ns against 1.13 ns with the fast corner alone), which sign-off
never does. The same path had 0.06 ns of slack with the fast corner alone.
The routed repair therefore runs once for each corner, and a last run of
the slow corner checks what the fast run changed.

4. Before and after
===================

The following table gives the figures of each run, routed and extracted.
Trees and scripts are at the slow corner, and hold is the routed repair's
last figure.

=====  ==============================  ===========  ===========  =========  ==========  =========  ==========
run    change                          setup (ns)   hold (ns)    core ins.  crossing    in-clock   forwarded
=====  ==============================  ===========  ===========  =========  ==========  =========  ==========
\-     fixed root delays (earlier)     \-           \-           \-         0.794       0.729      \-
1      half and fabric to core         +0.944       -0.105       \-         \-          \-         \-
2      every tree to the latest        +0.891       -0.063       \-         \-          \-         \-
3      forward branches too            +0.891       -0.063       \-         \-          \-         \-
4, 5   routed repair by corner         +0.891       +0.057       2.647      0.313       0.228      0.368
6      core held to 2.78 ns            +0.718       +0.059       2.560      0.413       0.216      0.360
7      setup margin 0.5 ns in repair   +0.718       +0.059       2.560      \-          \-         \-
8      data slews held to 1 ns         +0.948       +0.059       2.561      0.413       0.216      0.360
=====  ==============================  ===========  ===========  =========  ==========  =========  ==========

Limits: insertion 2.7 ns, crossing skew and skew within a clock 0.6 ns,
forwarded clocks 0.5 ns. Run 6 left 140 ps on the core insertion, where
run 5 left 53 ps. The view check passed on runs 6 and 8 (18 of 18).

5. Setup at sign-off
====================

The whole sign-off of run 6 (commit ``90e3b03``, 51 minutes) gave SIGNOFF
PASS with 29 checks passed, and every own script passed: scan flush
(chains of 1,335 and 1,336 flops, 3 lockup latches) with its broken copies,
four-state runs of the RTL and the routed netlist with the lost-reset copy,
the view check (18 of 18) with its damaged copies, and the floorplan check
(22 of 22). Its mutants stood at 27 of 30 (90%), with 7, 10 and 29
surviving.

::

    PASS  slack        42 of 42 items passed, 461 s
    PASS  mutants      2 of 2 items passed, 691 s
    PASS  drc          3 of 3 items passed, 1450 s
    figures: ... power_mw=29.423 period_ns=8.51 setup_slack_ns=0.20994 hold_slack_ns=0.073338 ...
    SIGNOFF PASS namaka_sds: 29 passed; not applicable: lock, frozen, levels, faults, record

Its setup at slow, +0.210 ns, lay 0.5 ns under the routed repair's
+0.718 ns. The worst path, from
``u_fill/input_addr_q[2]`` to ``u_sched/grant_row[27]``, ran through a
``sg13g2_nand4_1`` and two ``sg13g2_inv_1`` driving 66 to 243 fF with slews
of 1.2 to 1.6 ns, inside the library's limit. Sign-off extracts with the
maximum RC rules, which lengthen such edges most. A setup margin of 0.5 ns
in the repair (run 7) changed nothing, since the stage's own slack was
above it. Run 8 holds data slews to 1 ns in the routed repair, which
changed 981 cells, and the slack check then gave:

::

    PASS  electrical   19 of 19 items passed, 175 s
    PASS  slack        42 of 42 items passed, 176 s
    figures: period_ns=8.51 setup_slack_ns=0.93707 hold_slack_ns=0.07329

6. Not checked
==============

The figures that the sign-off of ``90e3b03`` recorded were not committed,
because run 8 changed the layout after it. The ratio of 0.91 to 0.93
between placement estimates and routed trees rests on run r09 and runs 6
and 8 only.
