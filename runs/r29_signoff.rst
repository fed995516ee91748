.. ==========================================================================
.. r29_signoff.rst : sign-off of release 1.3's layout after its release
.. ==========================================================================

=============================================================
Run r29: sign-off of release 1.3's layout after its release
=============================================================

1. What ran
===========

``make signoff`` in a clean clone at commit ``3a8fb1c``, with an empty
``HOME``, from 00:04 to 00:38 (34 minutes). Three changes since the
release run r26 (``bfcca2e``) are under test:

* ``tests/formal/run.sh`` gives each prover task a folder and status
  database of its own (``3b84784``). Before, two tasks of one ``.sby``
  file that ran side by side shared one database, which each task removed
  at its start; a task then stopped with an SQLite I/O error and wrote no
  status, which the script counts as a failure. That happened to the bank
  proof in CI after ``ec3789b``, and in 2 of 8 runs of the old script on
  this machine; the new script passed 11 of 11 runs before this one.
* ``make own-checks`` runs ``crossing_skew.tcl`` on a copy of the routed
  DEF whose clock gates have their enables cut
  (``tests/timing/cut_gate_enables.py``), and fails unless the script
  fails with the message of its missing-pairs branch (``6f40bae``).
* ``flow/eco.tcl`` prints the hold of each mode against the repair margin
  ``HOLD_SLACK_MARGIN`` at each of its runs (``3a8fb1c``, review row P-4).
  The stage's repairs and checks are unchanged.

2. Result
=========

The routed DEF is the file of runs r25 and r26 (md5 ``40a7b385...``): the
changed ECO stage ran again and gave the same layout. The sign-off passed
with 30 checks and the figures recorded in ``runs/signoff.csv`` by r25
(its ``record`` check compared them), and every own script, the damaged
copies, the proofs and the release proof passed.

::

    PASS  bench        15 of 15 items passed, 184 s
    PASS  slack        42 of 42 items passed, 275 s
    PASS  mutants      2 of 2 items passed, 698 s
            note: survivor 10 (all): rtl/sds_fill.sv:42: u_fill.input_addr_q is never reset
    PASS  drc          3 of 3 items passed, 794 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS namaka_sds: 30 passed; not applicable: lock, frozen, levels, faults

The ``lock`` check is not applicable in a clone that has no lock beside
it, as in CI. The new lines of the run, from the ECO stage's log and the
own checks, read::

    Hold, func at slow: 0.220 ns, repair margin 0.050 ns
    Hold, shift at slow: 0.220 ns, repair margin 0.050 ns
    Hold, func at fast: 0.073 ns, repair margin 0.050 ns
    Hold, shift at fast: 0.073 ns, repair margin 0.050 ns
    Hold, func at slow: 0.133 ns, repair margin 0.050 ns
    Hold, shift at slow: 0.141 ns, repair margin 0.050 ns
    PASS crossing_skew.tcl
    cut_gate_enables.py: cut the enables of 301 of 301 clock gates
    FAIL no half register drives the enable of a core clock gate (fail counters)
    formal: bank:proof PASS in 1 s
    formal: fill:proof PASS in 21 s
    5 passed, 0 failed

The first four hold lines come from the ECO stage's slow and fast runs on
the flow's nominal extraction, the last two from its final slow run, which
only checks what the fast run changed. Sign-off reads +0.055 ns at fast.
The ``FAIL`` line is the damaged copy's, which must fail; the target
passes only on that line.

3. Not checked
==============

The kit's extra DRC rules are left out of the sign-off, as the
configuration does above 10,000 cells; they ran apart, in run r28. Run r29
was not made with ``--release`` or ``--record``; release 1.3 remains
``bfcca2e`` with release run r26.
