.. ==========================================================================
.. r32_release.rst : release run of version 1.4
.. ==========================================================================

====================================
Run r32: release run of version 1.4
====================================

1. What ran
===========

``SIGNOFF_ARGS=--release make signoff`` in a clean clone at commit
``164ee67``, with an empty ``HOME``, from 22:49 to 23:27 (38 minutes).
The commit holds the design, flow and views of run r31 (``cdd2049``) with
``runs/signoff.csv`` renewed by r31, its records and the documents. The
target built the block from the RTL to GDS, ran the whole sign-off with
the release bars, the project's own scripts, the damaged floorplan
copies, the proofs and ``make release-equivalence``. A CI run
(``.ci/run``, empty ``HOME``, clean clone) at the same commit passed in
12 minutes beside it.

2. Result
=========

The routed DEF is r31's, file for file (md5 ``af4a9512...``). The
sign-off passed with the release bars and nothing open, and every own
script, damaged copy and proof passed.

::

    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  slack        42 of 42 items passed, 192 s
    PASS  mutants      2 of 2 items passed, 657 s
            note: survivor 5 (all): rtl/sds_failcnt.sv:28: u_failcnt.g_pin[11].count_q[6] stuck at 1 in 'count_q != 16'hFFFF' ...
            note: survivor 10 (all): rtl/sds_fill.sv:42: u_fill.input_addr_q is never reset
            note: survivor 91 (control): rtl/sds_sched.sv:616: ... stuck at 1 ..., in the logic of u_sched.lane_last_q
    PASS  drc          3 of 3 items passed, 914 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS namaka_sds: 30 passed; not applicable: lock, frozen, levels, faults

At a release only the design's own bench counts for mutants: 28 of 30
(bar 85%) and 19 of 20 in control logic (bar 70%). Mutant 5 is caught by
``fail_saturation_tb``, which a release does not count, and mutants 10
and 91 survive every bench (runs r14 and r31).

3. Not run
==========

The kit's extra DRC rules were not run on release 1.4's layout.
