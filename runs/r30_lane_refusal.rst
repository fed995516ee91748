.. ==========================================================================
.. r30_lane_refusal.rst : read lanes under a bank-clustered fill order
.. ==========================================================================

=================================================================
Run r30: read lanes under a bank-clustered fill order, scan shift
=================================================================

1. Faults
=========

Two faults of release 1.3's RTL were found by benches that the locked
testbench does not hold.

Pins ran dry with their slices in the banks. Each scheduler lane held one
read (pin, slot, bank) until a bank granted it, and a grant is refused
while the fill input register holds a word for that bank. A lane whose
bank was written 16 to 32 cycles in a row therefore read none of its other
three pins, whose banks were free, and a read that lost its bank to a lower
lane waited the same way. The Interface Specification (section 3.2) lets a
controller interleave the words of different pins freely, so a controller
that sends its ready words bank by bank is allowed, and under it groups
went into wait cycles with every slice that they needed in its bank.

The RTL assertions stopped a scan-shift simulation. With ``test_se`` 1
every clock gate opens, so the configuration copies, pointers and holding
entries load at phase edges, and the phase-rule checks of ``sds_sched``
(``a_run_toggle``) and of the pins (``a_hold_data``) failed within two core
cycles of ``test_se`` rising.

2. Mend and benches
===================

A lane whose read is refused in its window, for either cause, now loads
the round robin's next pin when it has one (``6f64ed2``). The checks of
``sds_sched``, ``sds_pin_stim``, ``sds_pin_resp``, ``sds_bank`` and
``sds_xbar`` are off while ``test_se`` is 1 and from the first shift edge
to the next core reset, by simulation-only counters. ``sds_clkrst`` and
``sds_ahb`` hold no gated state and keep theirs.

Two benches of their own, written from the specifications apart from the
RTL, show the faults.
``fill_burst_tb`` starts all four groups with ``SHIFT_LEN`` 9000, one
load and every ``CHAIN_LEN`` 9000, behind a controller that sends among
its ready words the oldest on the bank of the word it sent last, then on
the next bank up, with stalls of 20 to 300 cycles every 200 to 800 cycles
once every pin holds enough filled slices. It checks every stimulus bit
and fail count against the model and fails on any wait cycle after a
group's first shift. Its window is 94 quarter-rate slice periods (12,032
core cycles), so that a run without waits reads exactly 375 slices per
1000 core cycles. ``scan_shift_tb`` holds ``test_mode`` at 1 from power-up,
shifts for 300 cycles at 40 ns with random ``test_si`` (checking that
``test_so`` stays 0 in the RTL), applies the scan-test reset, returns to
functional mode and checks a run of every group exactly, then does the
same again with scan test entered in the middle of a run.

The following table gives the benches on release 1.3's RTL and on the
mended RTL, seeds 1 to 4, in the simulator and in Verilator alike.

=====================  =====  ==============================  ==========================
bench                  depth  release 1.3 RTL                 mended RTL
=====================  =====  ==============================  ==========================
``fill_burst_tb``      2      FAIL, 359.0 to 362.4 slices     PASS, 375 slices, no wait
                              per 1000 cycles, 615 to 800
                              waits in the window
``fill_burst_tb``      3      FAIL, 375 slices, 1 to 12       PASS, 375 slices, no wait
                              waits in the window
``scan_shift_tb``      2, 3   stops at ``a_run_toggle`` 538   PASS
                              ns in, second core edge after
                              ``test_se`` rises
=====================  =====  ==============================  ==========================

The first failing message of ``fill_burst_tb`` at depth 2, seed 1, reads
``group 1: wait cycle at shift 1120 of 9000, core edge 3645``. A damaged
copy of the RTL that drives ``test_so`` from ``test_si`` fails
``scan_shift_tb``, and a corrupted fill bit and a miscounted pin fail
``fill_burst_tb``.

3. Layout
=========

The mended RTL was taken from synthesis to GDS and its views in the work
tree (``make handoff-views`` at ``6f64ed2``, then ``make handoff`` at
``fb37f13``, whose only flow change, a comment in the clock-tree script,
rebuilt the same routed DEF, md5 ``af4a9512...``). The RTL change adds a
few gates a lane, and the new netlist places, builds its trees and routes
differently from release 1.3's. ``signoff run --only
slack,clocks,electrical,power`` and the own checks on it read as follows
(figures of the sign-off run r31, which rebuilt the same layout, stand in
its record).

::

    PASS  electrical   19 of 19 items passed, 111 s
    PASS  slack        42 of 42 items passed, 112 s
    PASS  power        4 of 4 items passed, 266 s
    figures: power_mw=22.581 period_ns=8.51 setup_slack_ns=1.0119 hold_slack_ns=0.071984
    Hold cells by path class ... total 2218
    Wire length: total 4669283 um

The own checks passed on it but for the view check, which compared the
committed release 1.3 views with the new layout and failed as it must
until ``make handoff`` renewed them. After that all 933 ``func`` and 954
``shift`` figures of the models lie within 5.1 ps of the routed block.

4. Not run here
===============

The sign-off's ``mutants`` check on the mended RTL left a new control
mutant alive (number 91: the lane reload condition stuck at 1). Its test
and the whole sign-off are in the record of run r31.
