.. ==========================================================================
.. r14_mutant_checks.rst : runs r13 and r14, idle request port and proofs
.. ==========================================================================

=========================================================
Runs r13 and r14: idle request port and lost-reset proofs
=========================================================

1. Cause
========

Run r12 left three survivors of the sign-off's mutation analysis, which
the README argued but no test or proof settled.

- Mutant 29 loads ``req_addr`` while ``req_valid`` is low. The RTL holds
  the address while the port is idle, but the Interface Specification did
  not say so, and the testbench checked the port only while a request was
  offered.
- Mutants 7 (``sram_tag_q.valid`` of bank 6 without reset) and 10
  (``input_addr_q`` of the fill unit without reset) change no port in
  functional use. The sign-off's own proof gave up on the whole design after
  its time limit.

The sign-off command had also been updated since r12, so run r13 repeated
the release commit with it.

2. Fix
======

The Interface Specification (section 3.1) now states that ``req_pin`` and
``req_addr`` hold the last request while ``req_valid`` is low, and every
testbench run checks it. The RTL is unchanged.

``tests/formal`` copies the fill unit and the bank channel with and without
the lost reset from the RTL at run time, and proves each pair equal at the
unit's outputs in functional mode. The core reset is modelled as the
synchronizer gives it, with at least one clock edge inside each reset, the
clock gates as latches, and the SRAM cut out with one shared read-data
input. Three broken inputs must fail: a reset released without a clock
edge, as test mode allows; ``read_data`` compared without ``read_tag.valid``,
which is how the crossbar reads it; and ``input_valid_q`` without reset.
``make ci`` and ``make signoff`` run the proofs.

3. Runs
=======

The following table lists the two runs. Both were made in a clean clone
with an empty ``HOME``.

=====  ========  ==========================================  ======  =========================
run    commit    command                                     time    verdict
=====  ========  ==========================================  ======  =========================
r13    5dcb13b   ``make signoff``                            41 min  SIGNOFF PASS, 30 checks
r14    17f355a   ``SIGNOFF_ARGS=--record make signoff``      48 min  SIGNOFF PASS, 29 checks
=====  ========  ==========================================  ======  =========================

The routed DEF of both runs is the same file as that of runs r11 and r12,
so every layout, timing and clock figure equals that of r11, and the
recorded figures in ``runs/signoff.csv`` did not change. Every own script
passed in both runs, and in r14 the proofs as well.

::

    PASS  bench        16 of 16 items passed, 168 s
    PASS  slack        42 of 42 items passed, 296 s
    PASS  mutants      2 of 2 items passed, 596 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 7 (all): rtl/sds_bank.sv:43: u_bank6.u_rdata_gate.enable is never reset
            note: survivor 10 (all): rtl/sds_fill.sv:42: u_fill.input_addr_q is never reset
    PASS  drc          3 of 3 items passed, 1295 s
    SIGNOFF PASS namaka_sds: 29 passed; not applicable: lock, frozen, levels, faults, record

    formal: bank:proof PASS in 1 s
    formal: fill:proof PASS in 32 s
    formal: bank:free_release seen to fail, counterexample on a_read_tag
    formal: fill:valid_reset seen to fail, counterexample on a_write_next
    formal: bank:unqualified seen to fail, counterexample on a_read_data

The following table gives the mutant figures before and after.

========================  ======================  ================================
figure                    r12                     r14
========================  ======================  ================================
mutants caught            27 of 30 (90.0%)        28 of 30 (93.3%)
control mutants caught    20 of 20                20 of 20
mutant 29                 survives                caught by ``test=fill_order``
mutants 7 and 10          survive, argued         survive, proved equal in
                                                  functional mode
========================  ======================  ================================

4. Not checked
==============

Mutants 7 and 10 still count as survivors in the sign-off, which cannot
decide them. The project's proofs cover functional mode only. In test mode
the reset bypasses the synchronizer, and mutant 7 then differs after a
reset pulse without a clock edge, but streaming in test mode is not
specified and the testbench makes none. The proofs take the reset
synchronizer's behaviour from its RTL and assume its timing is met. The
kit's extra DRC rules were not part of either run.
