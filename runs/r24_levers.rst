.. ==========================================================================
.. r24_levers.rst : trials of release 1.3's power and area levers
.. ==========================================================================

==================================================
Run r24: trials of release 1.3's power and area levers
==================================================

1. What ran
===========

Each trial ran the whole flow, from synthesis to the routed GDS, in a copy
of the working tree with its own build folder, four threads a stage, and
took four to six minutes. Each was judged by the layout report on the
routed DEF (``make layout-report``: hold cells by path class, cell area
without the spare cells, wire) and, where the row gives power and slack,
by the sign-off's ``power``, ``slack``, ``clocks`` and ``electrical``
checks (``signoff run ... --only``, each with its own output folder). The
levers are those that run r23 chose from release 1.2's breakdown. No trial
is a commit; the commits that carry the kept levers name the trials.

Power rests on the SRAMs' typical-only power model, so it is an estimate.
The cell area of the layout report leaves out the spare cells, which the
last trial adds (3,338 um2).

2. Trials
=========

The following table gives each trial with its change against the row
above it and its figures. Hold cells count the SRAM inputs apart. Release
1.2 (run r20) had 4,107 hold cells, of which 1,656 on the SRAM inputs,
1,044,487 um2 of cells, 5.40 m of wire and 28.63 mW.

=====  ===============================================  ============  =========  =======  =======  ========  ========
trial  change                                           hold cells    cell area  wire     power    setup     hold
                                                        (SRAM)        (um2)      (m)      (mW)     (ns)      (ns)
=====  ===============================================  ============  =========  =======  =======  ========  ========
rg1    clock gates for the configuration words, the     6,856         1,048,366  4.839    23.40    +0.992    +0.101
       fill-drop counter and the fail counters          (1,981)
A1     a buffer after each root delay cell              4,209         1,025,673  4.808    \-       \-        \-
                                                        (2,199)
B1     divided trees 0.15 ns ahead, hold margin         2,220         1,011,125  4.803    23.09    +0.554    +0.078
       0.05 ns                                          (1,722)
A2     tie cells shared by up to eight neighbouring     1,745         1,006,792  4.789    \-       \-        \-
       tied pins (dropped)                              (1,467)
C1     power recovery by downsizing after the tree      \-            \-         \-       \-       \-        \-
       to a setup slack of 0.5 ns (dropped)
D1     ports fixed from release 1.2's abstract          2,108         1,016,077  4.768    23.43    +1.118    +0.081
                                                        (1,467)
E1     SRAM clock pins one level up, a delay cell       2,183         1,016,191  4.771    \-       \-        \-
       behind each write-data gate                      (1,456)
E2     E1, hold repaired on routes only                 2,053         1,012,789  4.767    \-       \-        \-
                                                        (1,438)
E3     a larger write-data delay, no SRAM pin step,     2,559         1,017,467  4.773    \-       \-        \-
       hold on routes only (dropped)                    (1,267)
E5     D1, hold repaired on routes only                 2,428         1,018,125  4.770    \-       \-        \-
                                                        (1,771)
E4     E5, routed repair's slew limit 1.5 ns            2,427         1,013,589  4.764    \-       \-        \-
                                                        (1,772)
F1     E2 with the slew limit of E4 and the spare       2,024         1,002,327  4.712    see r25  see r25   see r25
       cells                                            (1,100)
=====  ===============================================  ============  =========  =======  =======  ========  ========

3. Causes and findings
======================

The clock gates took the power from 28.63 to 23.4 mW at once, as the
breakdown foresaw. They also moved the clock tree: the core tree's median
sink came out 0.27 ns ahead of the quarter-rate tree, and the tree step
held it back with a delay cell at the root that drove the tree's whole
first level and added 0.71 ns for a nominal 0.25 ns. The step then raised
every other tree to the core's, and hold repair padded 3,963 core-to-divided
paths. With a strong buffer after each root delay cell (A1) the step
lands within its 0.05 ns tolerance, and 907 such cells remain. Landing the
divided trees 0.15 ns ahead of the core tree (B1) takes the rest, as the
core-to-divided paths have a whole divided period for setup, and a hold
margin of 0.05 ns in place of 0.1 ns took some 480 cells off the SRAM
inputs.

Sharing tie cells (A2) merged 1,440 tie cells at legalization, but the
clock tree stage's repair gave the tied reset pins their own tie cells
again, for the wire that a shared tie puts on an asynchronous reset pin,
and the routed block had 2,519 tie cells as before. The lever was dropped.
Power recovery by downsizing after the tree (C1) changed no cell: the worst
setup slack was then 0.537 ns against the 0.5 ns kept, and the logic is of
drive 1 almost throughout. It was dropped too.

The new netlist moved 182 of the 281 ports under the pin placer, so the
ports are now fixed from release 1.2's abstract (D1). The cell area of D1
and of the runs after it lies 5,000 to 10,000 um2 above B1. Against a run
of the same flow without fixed ports, D1 has 4,600 um2 more of load
buffers and 3,700 um2 more of fanout buffers, and its group port paths
grew from 16,000 to 18,600 um.

The SRAMs hold their data inputs 1.03 ns past the clock at the slow corner,
against 0.34 ns of clock-to-output, so every input carried two delay
cells. Moving each SRAM's clock pin one level up the tree and delaying each
bank's write-data tree by a dlygate4sd1_1 changed nothing while hold was
repaired on placement estimates after the tree (E1 against D1), because
those estimates padded the inputs twice. With hold repaired on routes only
(at global routing and in the routed repair) the same step took the SRAM
inputs from 1,771 to 1,438 cells (E2 against E5). A larger write-data delay
without the pin step (E3) took more off the SRAM inputs but put 430 more
cells on the scan paths into the write-data registers, and was dropped.
The routed repair's slew limit of 1 ns (E5) added 4,500 um2 of buffers
against 1.5 ns (E4), with 1.17 ns of setup slack at slow in hand by the
flow's own estimate.

The last trial, F1, combines the kept levers with the spare cells, at
commit ``b388874``. The corrected RTL assertions of review row V-2, merged
after it, leave the logic as it was, but synthesis then chose another
netlist of the same size (32,429 cells, in a slightly different mix of
cells), so the layout of the sign-off run r25 was built anew from the
merged commit, and its figures stand in for F1's.

4. Trials after the first sign-off
==================================

G1, the layout of F1 rebuilt on the merged commit, passed every check of a
whole sign-off run but ``record`` (cell area 1,011,245 um2 with the spare
cells, 4.784 m of wire, 23.20 mW, setup +0.498 ns, hold +0.050 ns), and
failed two of the project's own scripts: the write-data registers, held
back behind their delay cells, were the core tree's latest sinks at 2.840
ns against the insertion limit of 2.7 ns, and stood 0.603 ns after their
SRAM's clock against the skew limit of 0.6 ns. The core tree itself stood
0.07 ns later than the step aimed, because its root delay cell, a
dlygate4sd2_1 with the buffer behind it, added more than its nominal
delay. The trials below mend both. Each ran the clock scripts
(``clock_skew.tcl``, ``insertion.tcl`` and, where the row says so,
``crossing_skew.tcl`` and ``forwarded.tcl``) and the layout report; the
cell area is without the spare cells, which add 3,338 um2.

=====  ===============================================  ============  =========  =======================================
trial  change                                           hold cells    cell area  clock scripts and sign-off checks
                                                        (SRAM)        (um2)
=====  ===============================================  ============  =========  =======================================
H1     G1 without the write-data delay                  1,872         1,007,652  skew 0.475, insertion 2.715 (fails)
                                                        (1,360)
H2     G1 with a buf_1 as the write-data delay          1,933         1,007,525  skew 0.492, insertion 2.753 (fails)
                                                        (1,353)
I1     root buffer counted at 0.25 ns and a step of     2,068         1,012,709  skew 0.473, insertion 2.634, crossing
       two buf_1, no write-data delay                   (1,548)                  0.575, alignment 0.275, all pass
I2     I1 with a divided lead of 0.12 ns                1,985         1,013,638  all pass, insertion 2.510
                                                        (1,523)
J1     I1, a buf_1 as write-data delay, hold margin     1,827         1,011,390  skew 0.494, insertion 2.660
       0.03 ns                                          (1,349)
J2     I1, a buf_1 as write-data delay, routed slew     1,833         1,011,172  skew 0.497, insertion 2.654; setup
       limit 2.0 ns (dropped)                           (1,283)                  +0.010 ns in sign-off (L2)
J3     J1 with the slew limit of J2                     1,829         1,010,761  not run
                                                        (1,349)
J4     J3 with a hold margin of 0.02 ns                 1,823         1,010,650  not run
                                                        (1,371)
K1     J1's delay, the SRAMs' constant inputs sharing   2,043         1,011,058  not run; the tree stage's repair gave
       tie cells (dropped)                              (1,349)                  the 1,120 pins their own tie cells
                                                                                 again
K2     K1 without the write-data delay                  2,160         1,012,497  not run
                                                        (1,669)
L1     J1's delay, the tree builder's slew aim 0.22     2,283         1,006,112  skew 0.323, insertion 2.630, alignment
       ns in place of 0.18 ns                           (1,529)                  pass; crossing 0.797 (fails); setup
                                                                                 +1.038 ns, hold +0.058 ns, 23.16 mW
                                                                                 and clock checks pass in sign-off
M1     J1's delay with the hold margin of 0.05 ns and   1,882         1,007,183  all four clock scripts pass (skew
       a buf_1 alone at a root below the buffered       (1,348)                  0.497, insertion 2.666, crossing
       step (N1 with the tree slew aim of 0.18 ns)                               0.381, alignment 0.257); the layout
                                                                                 of run r25
=====  ===============================================  ============  =========  =======================================

N1, L1 with a buf_1 alone at a root below the buffered step, raised the
half-rate tree only to 0.15 ns ahead and still missed the crossing skew
(0.608 ns), so the lighter tree was dropped. M1 is the same step with the
tree builder's slew aim of 0.18 ns: it passes every clock script, and its
cell area with the spare cells is 1,010,521 um2.

Up to K2, the trials put the cell area with the spare cells between
1,014,000 and 1,017,000 um2 wherever the clock scripts passed, 1,000 to
4,000 um2 over the goal of 1,013,000 um2, and M1 came to 1,010,521 um2.
Layouts that differ only in small steps of the tree spread over some
5,000 um2 of buffers and hold cells, more than the 2,474 um2 by which the
release meets the goal, so a later revision may miss it again. The routed repair's slew limit of 2.0 ns (J2) saved little and left
only 0.010 ns of setup slack in sign-off, where the block keeps 0.30 ns,
so it was dropped. Sharing tie cells among the SRAMs' constant inputs
(K1) failed as the sharing among reset pins had (A2): the tree stage's
repair gives every tied pin its own tie cell. A lighter tree (L1) took
5,000 um2 off the buffers of the tree and the repair, but with the step
sizes of the tree step the half-rate tree was left 0.35 ns ahead of the
core tree, and the crossing skew came to 0.797 ns.

5. Not run
==========

The trials marked with a dash ran no sign-off check. Their slack comes
from the flow's own reports only and is not given here. No trial ran the
project's own clock scripts except B1, whose scripts ran on a layout that a
later stage rebuilt with other settings and are therefore not reported.
