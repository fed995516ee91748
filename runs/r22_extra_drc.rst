.. ==========================================================================
.. r22_extra_drc.rst : the kit's extra DRC rules on release 1.2's layout
.. ==========================================================================

==========================================================
Run r22: the kit's extra DRC rules on release 1.2's layout
==========================================================

1. What ran
===========

``make eco1-drc-extra`` in the working tree at commit ``b2c1a44``, whose
design, flow and configurations are those of the release run r21
(``e92de2e``). The target built release 1.1's layout and the release 1.2
ECO to GDS and ran the sign-off's ``drc`` check alone with a copy of the
ECO's configuration in which ``extra_rules`` is true and the patience is
12. The routed DEF is the file of runs r20 and r21 (md5 ``66033dee...``),
and the GDS holds the same layout as r21's (KLayout's layout comparison
found them equal; the files differ only in their structures' dates). It
ran beside run r21 and took 261 minutes.

2. Result
=========

The check passed: 862 KLayout rules, the main deck and all six parts of
the extra rules, gave no marker on release 1.2's layout.

::

    PASS  drc          3 of 3 items passed, 15643 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL namaka_sds-eco1 (not signed off): 1 passed; not run: lock, design, ...

``SIGNOFF PARTIAL`` stands because only ``drc`` was asked for; the whole
sign-off of this layout is run r21's.

======  ======================================================  ====================
part    rules                                                   result
======  ======================================================  ====================
0       179 rules, front end, seal ring, pads and devices       0 markers, 179 min
1       LU.a (latch-up)                                         0 markers, 24 min
2       LU.d (latch-up)                                         0 markers, 21 min
3       LU.d1 (latch-up)                                        0 markers, 21 min
4       LU.c and LU.c1 (latch-up)                               0 markers, 254 min
5       93 rules, among them the slot rules of each metal       0 markers, 11 min
======  ======================================================  ====================

The last lines of the two long parts read::

    Number of DRC errors for maximum rule set: 0
    ... KLayout DRC run for maximum ruleSet completed in 10752.13 seconds
    Rule LU.c: 0 error(s)
    Rule LU.c1: 0 error(s)
    Number of DRC errors for maximum rule set: 0
    ... KLayout DRC run for maximum ruleSet completed in 15213.5 seconds

3. Not checked
==============

The SRAMs are the kit's black boxes and are not checked inside, and the
check does not judge density, as in every sign-off run. Release 1.0's
layout (run r15) has still not been checked against parts 0 and 4.
