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

The main deck and four of the six parts of the extra rules finished
without a marker. Parts 0 and 4 were still running when this record was
written.

======  ======================================================  ====================
part    rules                                                   result
======  ======================================================  ====================
0       179 rules, front end, seal ring, pads and devices       running
1       LU.a (latch-up)                                         0 markers, 21 min
2       LU.d (latch-up)                                         0 markers, 18 min
3       LU.d1 (latch-up)                                        0 markers, 17 min
4       LU.c and LU.c1 (latch-up)                               running
5       93 rules, among them the slot rules of each metal       0 markers
======  ======================================================  ====================

3. Not checked
==============

Parts 0 and 4 of the extra rules are unchecked until they finish.
