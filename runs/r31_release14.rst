.. ==========================================================================
.. r31_release14.rst : sign-off of release 1.4
.. ==========================================================================

==================================
Run r31: sign-off of release 1.4
==================================

1. What ran
===========

``SIGNOFF_ARGS=--record make signoff`` in a clean clone at commit
``cdd2049``, with an empty ``HOME``, four threads a stage, from 22:06 to
22:47 (41 minutes). The target built the block from the RTL to GDS, ran
the whole sign-off, the project's own scripts, the damaged floorplan
copies, the proofs of the lost-reset mutants and ``make
release-equivalence``, and renewed ``runs/signoff.csv``. The routed DEF
(md5 ``af4a9512...``) is the file of run r30's work-tree build.

2. Result
=========

The sign-off passed with the release 1.3 goals, and every own script,
damaged copy and proof passed.

::

    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  slack        42 of 42 items passed, 250 s
    PASS  bench        15 of 15 items passed, 295 s
    PASS  clocks       25 of 25 items passed, 418 s
    PASS  power        4 of 4 items passed, 544 s
    PASS  ir           2 of 2 items passed, 665 s
    PASS  gatesim      22 of 22 items passed, 726 s
    PASS  mutants      2 of 2 items passed, 815 s
            note: survivor 10 (all): rtl/sds_fill.sv:42: u_fill.input_addr_q is never reset
            note: survivor 91 (control): rtl/sds_sched.sv:616: '!lane_valid_q[l] || lane_granted[l] ||
                  (lane_refused[l] && lane_pick_valid[l])' stuck at 1 ..., in the logic of u_sched.lane_last_q
    PASS  drc          3 of 3 items passed, 988 s
    PASS  lvs          10 of 10 items passed, 1019 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS namaka_sds: 29 passed; not applicable: lock, frozen, levels, faults, record

    goals: power_mw 22.581 (at most 27.2), cell_area_um2 1.0084e+06 (at most 1.013e+06),
           wire_length_um 4.653e+06 (at most 4.9e+06), setup_slack_func_slow_1p08V_125C_ns 1.0119 (at least 0.3)

    PASS clock_skew.tcl, crossing_skew.tcl, insertion.tcl, forwarded.tcl
    FAIL no half register drives the enable of a core clock gate (fail counters)   [damaged copy, as it must]
    scan flush: PASS lengths 1335 1335 1335 1335 1335 1335 1335 1336, 5 lockup latches
    fourstate: rtl PASS, netlist PASS; bad_reset: the copy fails with 'unknown divided clock'
    PASS check_views: 18 passed, 0 failed (damaged copies: 2 and 1 failed, as they must)
    PASS  hold cells   2218 (at most 3000)
    release equivalence: EQUIVALENT; the damaged netlist fails, as it must

The ``lock`` check is not applicable in a clone that has no lock beside
it, as in CI, and ``record`` wrote the figures rather than compare them.

3. Before and after
===================

The following table gives release 1.3 (run r25) against release 1.4.
Power and IR are estimates.

=====================================  ======================  ======================
figure                                 release 1.3 (r25)       release 1.4 (r31)
=====================================  ======================  ======================
synthesized cells                      32,429                  32,436
cell area, spare cells included        1,010,526 um2           1,008,378 um2
wire length                            4,785,906 um            4,652,969 um
hold cells                             1,882                   2,218
power, ``func`` workload               23.19 mW                22.58 mW
setup slack, ``func``, slow            +0.438 ns               +1.012 ns
hold slack, fast                       +0.055 ns               +0.072 ns
core insertion, slow                   2.666 ns                2.236 ns
divided insertion, slow                2.428 / 2.372 ns        2.029 / 2.071 ns
skew within a clock, worst             0.497 ns                0.379 ns
crossing skew, worst                   0.381 ns                0.428 ns
forwarded outputs, worst               0.257 ns                0.266 ns
models against the block, worst        11.9 ps                 5.1 ps
static IR drop, worse rail             0.11% (1.28 mV)         0.07% (0.80 mV)
=====================================  ======================  ======================

The lane change adds a few cells (32,436 against 32,429 synthesized), and
the new netlist places and builds its trees differently from release 1.3's. The
tree step no longer had to hold the core tree back as far (core insertion
2.236 against 2.666 ns), and the path that bound release 1.3, from the
reset synchronizer to ``fill_ready``, is no longer among the 30 worst of
``func`` at slow. The worst setup path now runs from an SRAM to its
read-data register (``u_bank1/u_sram/u_cell`` to
``u_bank1/read_data[31]``, +1.012 ns), as the plan expects. The worst
crossing skew is the quarter-rate fail bit against its fail counter's
clock gate (0.428 ns, ``func`` at slow), inside the 0.6 ns limit. The hold
cells rose by 336: the SRAM inputs took 1,761 against 1,348, while the
ports (252) and scan (154) took fewer than in release 1.3, and none stand
on the crossings.

4. Mutants
==========

Mutant 91 keeps the condition of the lane reload at 1 for the round-robin
pointer alone (``lane_last_q``). The pointer then also moves in cycles in
which the lane holds a read outside its grant window, so a lane serves its
ready pins in a different order and can pass over some for a few reads.
A pin whose holding entry is full drops out of the candidates, so the pins
passed over are served soon after, and no bench sees a pin run dry.
The ``lone_pin`` case of ``fill_burst_tb`` was written against a wider
reading of the mutant (the reload condition at 1 for every lane register),
which it catches in 40 of 40 seeds at both depths in a copy of the RTL
changed by hand. It does not catch mutant 91, and no proof of it was
tried. Mutant 10 survives as before. The sign-off counts 29 of 30 (all)
and 19 of 20 (control), and by the design's own bench alone 28 of 30 and
19 of 20.

5. Not run
==========

The kit's extra DRC rules (``make drc-extra``) were not run on this
layout.
