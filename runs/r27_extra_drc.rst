.. ==========================================================================
.. r27_extra_drc.rst : the kit's extra DRC rules on release 1.3's layout
.. ==========================================================================

==========================================================
Run r27: the kit's extra DRC rules on release 1.3's layout
==========================================================

1. What ran
===========

``make run-drc-extra`` in a copy of the working tree at commit
``d5fec38``, on the routed GDS of trial M1 (run r24), whose DEF equals the
one of the sign-off run r25 file for file (md5 ``40a7b385...``). The
target runs the sign-off's ``drc`` check alone with a copy of the
configuration in which ``extra_rules`` is true and the patience is 12. It
started at 22:07 and ran at a lower priority beside the release run r26.

2. Result
=========

The main deck and four of the six extra parts ended without a marker:

==========  ==========  =======
part        minutes     markers
==========  ==========  =======
main deck   10          0
extra 1     13          0
extra 2     12          0
extra 3     11          0
extra 5     5           0
extra 0     not ended   \-
extra 4     not ended   \-
==========  ==========  =======

Parts 0 and 4 ran 179 and 254 minutes on release 1.2's layout (run r22).
Here they were still running after 68 minutes when this record was
written, and the end of the working session stops them, so the check gave
no verdict. The release 1.3 layout is therefore open
against these two parts of the kit's extra rules. The sign-off runs r25
and r26 leave the extra rules out, as the configuration does above 10,000
cells, and their own DRC check is clean.

Run r28 ran the check again on the same layout, to its end, and found no
marker in any part (runs/r28_extra_drc.rst).
