.. ==========================================================================
.. r17_extra_drc.rst : the kit's extra DRC rules on release 1.1's layout
.. ==========================================================================

==========================================================
Run r17: the kit's extra DRC rules on release 1.1's layout
==========================================================

1. What ran
===========

``make drc-extra`` in a clean worktree of commit ``7fc0897``, whose
routed DEF is the same file as that of runs r16 and r18. The target
rebuilt the block to GDS and ran the sign-off's ``drc`` check alone with a
copy of the configuration in which ``extra_rules`` is true and the
patience is 12. The check started at 03:28 and the two long parts of the
extra rules at 03:33, each on one core, beside the sign-off runs r16 and
r18.

2. Result
=========

The main deck and five of the six parts of the extra rules finished
without a marker. Part 0, which had not finished within the 180 minutes of
run r15, ran 174 minutes and gave no marker on any of its rules. Part 4
was still running when this record was written.

::

    Number of DRC errors for maximum rule set: 0
    2026-12-21 06:27:20 +0000: Memory Usage (5714972K) : KLayout DRC run for maximum ruleSet completed in 10425.72 seconds

======  ======================================================  ====================
part    rules                                                   result
======  ======================================================  ====================
0       179 rules, front end, seal ring, pads and devices       0 markers, 174 min
1       LU.a (latch-up)                                         0 markers, 21 min
2       LU.d (latch-up)                                         0 markers, 18 min
3       LU.d1 (latch-up)                                        0 markers, 17 min
4       LU.c and LU.c1 (latch-up)                               running
5       93 rules, among them the slot rules of each metal       0 markers
======  ======================================================  ====================

3. Not checked
==============

Part 4 of the extra rules (LU.c and LU.c1) is unchecked until it
finishes.
