.. ==========================================================================
.. r15_extra_drc.rst : the kit's extra DRC rules on the routed block
.. ==========================================================================

========================================================
Run r15: the kit's extra DRC rules on the release layout
========================================================

1. What ran
===========

The configuration leaves the kit's extra DRC rules out, as a release of
over 10,000 cells does, so runs r11 to r14 did not check them. Run r15 ran
the sign-off's ``drc`` check alone on the GDS of run r12 (commit
``d70e67c``), whose routed DEF is the same file as those of runs r11, r13
and r14, with a copy of the configuration in which ``extra_rules`` is
true. ``make drc-extra`` now makes that copy and runs the check.

2. Result
=========

The check ended in ERROR after 185 minutes. The main deck and four of the
six parts of the extra rules ran and gave no marker. The other two parts,
which run on one core each, had not finished when the sign-off's time-out
of 180 minutes stopped them.

::

    ERROR drc          2 of 3 items passed, 11105 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see build/so_drc_extra/drc/extra4.log

The following table lists the parts of the extra rules.

======  ======================================================  ==============
part    rules                                                   result
======  ======================================================  ==============
0       179 rules, front end, seal ring, pads and devices       not finished
1       1 rule                                                  0 markers
2       1 rule                                                  0 markers
3       1 rule                                                  0 markers
4       2 latch-up rules (LU)                                   not finished
5       88 rules, among them the slot rules of each metal       0 markers
======  ======================================================  ==============

3. Not checked
==============

Parts 0 and 4 of the extra rules are unchecked. ``make drc-extra`` raises
the sign-off's patience to 12 for the next attempt, which needs a run of
several hours on its own.
