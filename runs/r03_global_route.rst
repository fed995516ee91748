.. ==========================================================================
.. r03_global_route.rst : congestion at the SRAM pin channel mouths
.. ==========================================================================

========================================
Run r03: global routing at the channels
========================================

1. What ran
===========

The design was taken through placement, clock trees and global routing
(``make route``) eleven times, each run judged at global routing before any
detailed routing was started. The flow stops before detailed routing on
overflow, and on setup or hold slack under -0.1 ns.

2. Failing case
===============

The first global route ended with 18,281 tracks of overflow, most of it at
the centre column's lower pin channel (between ``u_bank4`` and
``u_bank5``):

::

    Tightest area (979.2, 950.4) (1008.0, 979.2) um: 171% of what detailed
    routing can fill
    1139 nets must cross the edge of the area from (957.6, 835.2) to
    (1728.0, 957.6) um, but at these settings the router counts 642 tracks

A count of the cells in that channel found 3,059 that belonged to no bank,
1,337 of them ``a22oi`` and 334 ``nand4``: two thirds of the crossbar's
8:1 selects. The placer had pulled them towards the read-data registers, so
the read data of all eight banks ran into the channel and out of its mouths
again. Once the selects were out, group logic and the selects' own wires
crowded the east mouth, where the read data of four channels meet.

3. Fixes
========

The fixes, in the order they went in:

* The crossbar's lane registers and selects are kept in the east strip by
  an inclusive region, starting 80 um east of the SRAM columns so that the
  read data can spread out of the mouths before they meet
  (``flow/regions.tcl``).
* Global routing keeps all tracks of Metal3 to Metal5 and cuts Metal2 by a
  third (``flow/global_route.tcl``). The mouths have only horizontal layers,
  and a cut of 0.15 there cost about 20% of their capacity.
* The forwarded-clock cells are held at their ports (r02).

Two ideas were tried and dropped. Regions for the groups and the scheduler
spread their cells evenly over the whole region: setup fell to -1.29 ns at
placement and global routing overflowed on 60% of the die. A placement
density of 0.35 to 0.45 routed (11 tracks over the cut capacity), but the
spread placement put the core tree 0.4 ns later and left clock gates far
from their registers, so 0.60 was kept.

4. Figures
==========

The following table gives each global route. Overflow is in tracks over the
capacity left by the layer cuts.

====  =======  ====================  ===============================  ==========  =========
run   density  cuts M2 / M3 / M4-5   placement fixes                  overflow    gate
====  =======  ====================  ===============================  ==========  =========
1     0.60     0.65 / 0.50 / 0.15    none                             18,281      stopped
2     0.60     0.50 / 0.15 / 0.15    none                             8,121       stopped
3     0.60     0.50 / 0.15 / 0.15    selects in the east strip        10,497      stopped
4     0.60     0.50 / 0.15 / 0.15    groups and scheduler regions     478,006     stopped
5     0.40     0.50 / 0.15 / 0.15    selects                          5,594       stopped
6     0.40     0.30 / 0.05 / 0.05    selects                          1,799       stopped
7     0.40     0.30 / 0 / 0          selects                          989         stopped
8     0.40     0.30 / 0 / 0          selects 80 um clear, port cells  27          hold -0.115
9     0.35     0.30 / 0 / 0          as 8                             11          passed
10    0.60     0.30 / 0 / 0          as 8                             59          passed
11    0.60     0.30 / 0 / 0          as 8, gates at their registers   32          passed
====  =======  ====================  ===============================  ==========  =========

Run 11 is the global route of r04. Its 32 tracks lie on gcell edges that
still have free tracks, and detailed routing ended with no violation.

5. Not checked
==============

A wider channel, which the floorplan sets, was not tried. The east mouth of
the lower centre channel remains the tightest place of the die.
