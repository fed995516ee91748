.. ==========================================================================
.. r28_extra_drc.rst : the kit's extra DRC rules on release 1.3's layout
.. ==========================================================================

==========================================================
Run r28: the kit's extra DRC rules on release 1.3's layout
==========================================================

1. What ran
===========

``make drc-extra`` in a clean clone at commit ``3b84784``, whose design,
flow and configuration are those of the release run r26 (``bfcca2e``).
The target built the block from the RTL to GDS and ran the sign-off's
``drc`` check alone with a copy of the configuration in which
``extra_rules`` is true and the patience is 12. The routed DEF is the file
of runs r25, r26 and r29 (md5 ``40a7b385...``). It started at 23:50, ran
the check from 23:56 to 02:48 at a lower priority, beside the sign-off
run r29 and two CI runs, and took 178 minutes in all.

Run r27 ran the same check on the same layout and was stopped with parts 0
and 4 unfinished; this run finished them.

2. Result
=========

The check passed: the main deck and all six parts of the extra rules gave
no marker on release 1.3's layout.

::

    PASS  drc          3 of 3 items passed, 10508 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL drc_extra (not signed off): 1 passed; not run: lock, design, ...

``SIGNOFF PARTIAL`` stands because only ``drc`` was asked for; the whole
sign-off of this layout is run r25's, repeated by r26 and r29.

======  ======================================================  ====================
part    rules                                                   result
======  ======================================================  ====================
0       179 rules, front end, seal ring, pads and devices       0 markers, 115 min
1       LU.a (latch-up)                                         0 markers, 13 min
2       LU.d (latch-up)                                         0 markers, 11 min
3       LU.d1 (latch-up)                                        0 markers, 14 min
4       LU.c and LU.c1 (latch-up)                               0 markers, 172 min
5       88 rules, among them the slot rules of each metal       0 markers, 9 min
======  ======================================================  ====================

The last lines of the two long parts read::

    Number of DRC errors for maximum rule set: 0
    ... KLayout DRC run for maximum ruleSet completed in 6876.04 seconds
    Rule LU.c: 0 error(s)
    Rule LU.c1: 0 error(s)
    Number of DRC errors for maximum rule set: 0
    ... KLayout DRC run for maximum ruleSet completed in 10304.3 seconds

The logs of parts 0 and 5 have 194 and 93 rule lines, some of which name a
rule twice, for 179 and 88 rules.

3. Not checked
==============

The SRAMs are the kit's black boxes and are not checked inside, and the
check does not judge density, as in every sign-off run. Release 1.0's
layout (run r15) has still not been checked against parts 0 and 4.
