.. ==========================================================================
.. r26_release.rst : release run of version 1.3
.. ==========================================================================

======================================
Run r26: release run of version 1.3
======================================

1. What ran
===========

``SIGNOFF_ARGS=--release make signoff`` in a clean clone at commit
``bfcca2e``, with an empty ``HOME``. The commit holds the design, flow,
layout settings and views of run r25 (``d5fec38``) and adds only
documents, run records and the figures that r25 recorded in
``runs/signoff.csv``. The target rebuilt the block from the RTL to GDS,
ran the whole sign-off with the release bars, the project's own scripts,
the damaged floorplan copies, the proofs of the lost-reset mutants and
``make release-equivalence``.

2. Result
=========

The routed DEF is the file of run r25 (md5 ``40a7b385...``), and the
sign-off passed with the release bars and nothing open. Every own script
and proof passed, as in r25.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  coverage     3 of 3 items passed, 130 s
    PASS  mutants      2 of 2 items passed, 592 s
    PASS  drc          3 of 3 items passed, 959 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS namaka_sds: 31 passed; not applicable: frozen, levels, faults

Its figures are those of run r25. At the release bars the mutant check
counts the design's own bench alone, where mutants 5 and 10 survive (28
of 30, 93.3%, against the bar of 85%; the fail saturation bench catches
mutant 5 in r25's count). The kit's extra DRC rules are run apart, in run
r27.
