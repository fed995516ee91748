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
patience is 12. It ran on its own beside the sign-off runs r16 and r18,
and took 274 minutes in all.

2. Result
=========

The check passed: 862 KLayout rules, the main deck and all six parts of
the extra rules, gave no marker on release 1.1's layout.

::

    PASS  drc          3 of 3 items passed, 16195 s
            deck: ran 862 KLayout rules

The following table lists the parts of the extra rules. Parts 0 and 4,
which run on one core each and had not finished within the 180 minutes of
run r15, ran 174 and 265 minutes.

======  ======================================================  ====================
part    rules                                                   result
======  ======================================================  ====================
0       179 rules, front end, seal ring, pads and devices       0 markers, 174 min
1       LU.a (latch-up)                                         0 markers, 21 min
2       LU.d (latch-up)                                         0 markers, 18 min
3       LU.d1 (latch-up)                                        0 markers, 17 min
4       LU.c and LU.c1 (latch-up)                               0 markers, 265 min
5       93 rules, among them the slot rules of each metal       0 markers
======  ======================================================  ====================

The last lines of the two long parts read::

    Number of DRC errors for maximum rule set: 0
    ... KLayout DRC run for maximum ruleSet completed in 10425.72 seconds
    Rule LU.c: 0 error(s)
    Rule LU.c1: 0 error(s)
    Number of DRC errors for maximum rule set: 0
    ... KLayout DRC run for maximum ruleSet completed in 15882.83 seconds

3. Not checked
==============

Release 1.0's layout (run r15) has still not been checked against parts 0
and 4. The sign-off runs r16 and r18 leave the extra rules out, as the
configuration does for a release of over 10,000 cells, so the result
rests on this run alone.
