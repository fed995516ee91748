.. ==========================================================================
.. runs.rst : table of layout runs of namaka_sds
.. ==========================================================================

===================
Namaka-SDS Runs
===================

Each row is one run of the flow on the full design. Slack figures are at the
slow corner in mode ``func`` unless the record says otherwise, hold at the
worse of slow and fast. A dash means the stage was not reached. The record
of each run that decided something is in its own file in this folder.

===  =======  ================  ========  ========  =========  ========  ============  ==========  ==========================
run  commit   stage reached     WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC           area (um2)  record
===  =======  ================  ========  ========  =========  ========  ============  ==========  ==========================
r01  e129b8c  global placement  +0.051    0         \-         \-        \-            749,606     r01_trial_placement.rst
r02  5f11f0e  clock tree        +0.000    0         +0.100     \-        \-            988,043     r02_clock_trees.rst
r03  5f11f0e  global route      +0.859    0         +0.100     32        \-            1,036,315   r03_global_route.rst
r04  178f7a1  sign-off          +0.405    0         +0.017     32        0             1,030,859   r04_routed_signoff.rst
r05  178f7a1  sign-off (part)   +0.416    0         -0.006     \-        \-            \-          r05_port_buffers.rst
r06  34bc459  sign-off          +0.774    0         +0.030     \-        0             1,026,372   r06_spacing_and_config.rst
r07  6469a2a  sign-off          +0.769    0         +0.073     \-        0             1,046,902   r07_closure_trials.rst
r08  dedd8af  sign-off          +0.906    0         +0.071     \-        0             1,046,100   r08_clean_signoff.rst
r09  20f0485  sign-off          +0.906    0         +0.071     \-        0             1,046,100   r09_closing_signoff.rst
r10  90e3b03  sign-off          +0.210    0         +0.073     \-        0             1,063,300   r10_tree_balance.rst
r11  05b2ade  sign-off          +0.937    0         +0.073     \-        0             1,068,900   r11_release_candidate.rst
r12  d70e67c  release sign-off  +0.937    0         +0.073     \-        0             1,068,900   r12_release.rst
r13  5dcb13b  sign-off          +0.937    0         +0.073     \-        0             1,068,900   r14_mutant_checks.rst
r14  17f355a  sign-off          +0.937    0         +0.073     \-        0             1,068,900   r14_mutant_checks.rst
r15  d70e67c  extra DRC rules   \-        \-        \-         \-        2 parts open  \-          r15_extra_drc.rst
r16  853b181  sign-off          +0.872    0         +0.106     3         0             1,041,368   r16_group_placement.rst
r17  7fc0897  extra DRC rules   \-        \-        \-         \-        0             \-          r17_extra_drc.rst
r18  0b62db1  release sign-off  +0.872    0         +0.106     3         0             1,041,368   r18_release.rst
r19  754dd63  ECO, groups only  +0.876    0         +0.104     \-        0             1,044,487   r19_eco1.rst
r20  6fc6310  ECO sign-off      +0.876    0         +0.104     \-        0             1,044,487   r19_eco1.rst
r21  e92de2e  release sign-off  +0.876    0         +0.104     \-        0             1,044,487   r21_release.rst
r22  b2c1a44  extra DRC rules   \-        \-        \-         \-        0             \-          r22_extra_drc.rst
r23  e92de2e  breakdown         +0.876    0         +0.104     \-        0             1,044,487   r23_breakdown.rst
r24  various  trial layouts     \-        \-        \-         \-        \-            \-          r24_levers.rst
r25  d5fec38  sign-off          +0.438    0         +0.055     \-        0             1,010,526   r25_release13.rst
r26  bfcca2e  release sign-off  +0.438    0         +0.055     \-        0             1,010,526   r26_release.rst
r27  d5fec38  extra DRC rules   \-        \-        \-         \-        2 parts open  \-          r27_extra_drc.rst
r28  3b84784  extra DRC rules   \-        \-        \-         \-        0             \-          r28_extra_drc.rst
r29  3a8fb1c  sign-off          +0.438    0         +0.055     \-        0             1,010,526   r29_signoff.rst
r30  6f64ed2  sign-off (part)   +1.012    0         +0.072     \-        \-            1,005,040   r30_lane_refusal.rst
r31  cdd2049  sign-off          +1.012    0         +0.072     \-        0             1,008,378   r31_release14.rst
r32  164ee67  release sign-off  +1.012    0         +0.072     \-        0             1,008,378   r32_release.rst
===  =======  ================  ========  ========  =========  ========  ============  ==========  ==========================

The area of r01 is the standard-cell area of the synthesized netlist, before
scan insertion, and from r02 on that of the layout at the stage reached. The
SRAMs add 1,200,819 um2. From r02 on, slack is the worst over both modes and
both corners, r04's from sign-off on extracted wires, and DRC counts the
router's markers. The row of r10 gives the whole sign-off of its run 6,
whose layout run 8 of the same record changed before r11. Run r15 ran the
DRC check alone, with the kit's extra rules, on the layout of r12. Run r16
built the layout of release 1.1, with the groups in the east strip, and
its overflow is that of its global route. Run r17 ran the DRC check alone,
with the kit's extra rules, on the same layout, and found no marker. Run
r18 is the release run of version 1.1. Runs r19 and r20 built release 1.2
as an ECO on release 1.1's routed database; their rows give the ECO's
layout, r19 from the sign-off's layout, logic and timing groups alone and
r20 from a whole sign-off of both configurations. Run r21 is the release
run of version 1.2, which rebuilt both layouts file for file; its row
gives the ECO's layout. Run r22 ran the DRC check alone, with the kit's extra
rules, on release 1.2's layout, and found no marker. Run r23 read release 1.2's layout and the instance power of its release
run r21 by unit and cell class, as the start of release 1.3, and ran no
flow.
Run r24 is a set of trial layouts of release 1.3's levers in working
copies between commits ``2609938`` and ``d5fec38``, each from the RTL to
GDS; its record gives each trial's figures. Run r25 is the sign-off of
release 1.3 with ``--record``. Run r26 is the release run of version 1.3, which rebuilt
r25's layout file for file. Run r27 ran the DRC check alone with the kit's
extra rules on the same layout; two of its six parts had not ended when
the work landed. Run r28 ran it again on the same layout, in a clean
clone at ``3b84784``, to its end, and found no marker. Run r29
is a sign-off of the same layout after the release, with the proofs'
runner, a damaged copy for ``crossing_skew.tcl`` and the ECO stage's hold
print changed; it rebuilt r25's layout file for file. Run r30 built
release 1.4's layout from the mended RTL in the work tree and timed it
with the sign-off's slack, clock, electrical and power checks alone; its
area is the layout report's cell area. Run r31 is the sign-off of release
1.4 with ``--record``, on the same layout. Run r32 is the release run of
version 1.4, which rebuilt r31's layout file for file.
