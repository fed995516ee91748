.. ==========================================================================
.. r07_closure_trials.rst : port timing, port buffers and routed loads
.. ==========================================================================

=====================================================
Run r07: port timing, port buffers and routed loads
=====================================================

1. What ran
===========

Seven builds of the flow from the frozen netlist, each from the stage that
its change touched, between commits ``72a6c52`` and ``47ac055``, with the
project's clock scripts on the SPEF of ``make views``. The last build of
the working tree, at ``6469a2a`` with the repair rounds of ``47ac055``, went
through the whole sign-off (``signoff run``, output in
``build/so_full1``). The build of ``47ac055`` itself ran in a clean clone.

2. Causes and fixes
===================

Forwarded clocks. In mode ``shift`` the group ports were held against the
mean core arrival, 1.2 ns after the group registers, so hold repair padded
every group output. The shift constraints now time the group ports against
undivided copies of ``clk_core`` on the half and quarter mux outputs. The
outputs still carried one to three hold cells, because the repair keeps a
margin of 0.1 ns and the output registers sit a little ahead of their
tree's mean. The nets from each group register to its port buffer are now
held, and their hold slack at fast without padding is +0.01 to +0.06 ns
(flow estimate).

Placement. Every group port cell stood 600 um from its port (groups 0 and
1 at x = 1,812 um, groups 2 and 3 at y = 1,500 um), because the legalizer
keeps every cell that is not a member out of the east strip region, and
the ports lie inside it. The region is now removed after global placement.

Port buffers. Placement buffers only the ports whose outside the
constraints leave open, so 15 ports met logic directly (``g2_resp[0]`` to
``[3]``, ``g3_resp[1]``, ``g2_se``, five ``test_si`` bits and the four
``gN_sclk``). The clock-tree stage now buffers every switching port after
the trees, with ``sg13g2_buf_4`` on each group output and forwarded clock,
and holds the buffers and the port nets.

Loads. The routed repair read its figures from estimates, because the
router's extraction reaches the timer only through a SPEF file. It now
writes and reads one, repairs loads with 15% of each limit in hand, and
repeats the round while the load repair finds work. In one build the
reroute lengthened ``net16615`` from 210 to 320 fF around an SRAM, and the
second round mended it.

3. Results
==========

The following table gives the worst forwarded-clock offset at slow, in
mode ``func`` (``shift`` gave the same), for each build.

=====================================  ==========  ==========  ==========  ==========
build                                  g0          g1          g2          g3
=====================================  ==========  ==========  ==========  ==========
shift ports on their own trees         0.322       0.230       0.672       0.607
east strip released                    0.363       0.354       0.561       0.522
register-to-buffer net held            0.320       0.258       0.546       0.428
all nets to the port buffer held       0.320       0.258       0.303       0.295
=====================================  ==========  ==========  ==========  ==========

Run r04, as signed off then, gave 0.73 to 0.86 ns over all groups.

The whole sign-off of the working tree (``build/so_full1``) passed 28
checks. Setup slack was +0.769 ns and hold slack +0.073 ns. No pin broke a
load limit and every port had its buffer. The check ``electrical`` failed
only on its two stale pending rows, and ``record`` had no recorded row.
The following lines are from its report.

::

    PASS  slack        42 of 42 items passed, 311 s
    PASS  clocks       25 of 25 items passed, 571 s
    PASS  mutants      2 of 2 items passed, 639 s
    PASS  lvs          10 of 10 items passed, 1113 s
    PASS  drc          3 of 3 items passed, 1364 s
    FAIL  electrical   19 of 21 items passed, 299 s
            fail pending/capacitance/*: nothing fails under the pending row ...
            fail pending/port_buffers: nothing fails under the pending row ...

4. Not checked
==============

The forwarded offsets of the last row come from the clean build of
``47ac055``, which had no whole sign-off of its own. That build is the
layout of the closing run.
