.. ==========================================================================
.. r16_group_placement.rst : groups placed in the east strip, release 1.1
.. ==========================================================================

=========================================================
Run r16: groups placed in the east strip, for release 1.1
=========================================================

1. What ran
===========

``SIGNOFF_ARGS=--record make signoff`` in a clean clone of commit
``853b181``: the flow from synthesis to the hand-off views, the whole
sign-off with ``--record``, and the project's own scripts. The netlist,
the constraints, the outline, the pins, the SRAM places and the power grid
are those of release 1.0. Only global placement changed, as section 3
describes. The routed DEF is the same file as that of the trials of
section 4 (run 4) and of ``make drc-extra`` in run r17.

2. Cause
========

In the layout of release 1.0 (runs r11 to r14) the standard cells did not
stand where the Namaka-SDS Specification, section 8.3, placed them. Groups
0 and 1 lay in the south band at ``x`` 920 to 1,770 um, up to 1,600 um
west of their ports, group 2 in the gap and the centre column's channels,
and group 3 along the ten rows above the SRAMs. The east sixth of the die
held under 1,000 cells.

The first cause was the crossbar's region. It covered the whole east strip
below the keep-out (``x`` from 1,819 um), and the placer keeps every cell
that is not a member out of a region. Global placement therefore had no
room for any group cell in the strip, and the strip's 1.03 mm2 took only
the crossbar's 69,400 um2. The log of that placement reads::

    [INFO GPL-0014] Region name: top-level.
    [INFO GPL-0018] Movable instances area:     877231.595 um^2
    [INFO GPL-0019] Utilization:                    49.797 %
    [INFO GPL-0014] Region name: east_strip.
    [INFO GPL-0018] Movable instances area:      69422.575 um^2
    [INFO GPL-0019] Utilization:                     6.730 %

Outside the strip each group went where its nets pulled it. The following
table counts the nets of the placed netlist of run r14 that each unit
shares with others, leaving out the scan connections, which are stitched
after global placement, and nets of over 64 pins (reset, scan enable).
The last column gives the unit's own ports.

=========  =========  =========  =========  ============  ======  =====
unit       scheduler  crossbar   registers  fail counter  bridge  ports
=========  =========  =========  =========  ============  ======  =====
group 0    196        136        17         9             8       14
group 1    191        134        9          4             0       14
group 2    190        139        3          4             0       14
group 3    194        135        5          4             0       14
scheduler  \-         0          782        12            664     19
=========  =========  =========  =========  ============  ======  =====

The scheduler's nets to a group are the run command, the copies of the
group's configuration and the group's state. With about 195 of them
against 135 to its lanes and 14 to its ports, each group settled between
the scheduler and the west edge of the crossbar's region. The scheduler
itself was held south of the west column by its 782 nets to the registers,
664 to the bridge and 499 to the fill unit (the fill unit's column is left
out of the table). At the target density of 0.60 the south band filled up,
and groups 2 and 3 took the nearest free rows: the centre column's
channels and the rows above the SRAMs, which the SRAMs cut off from every
layer below Metal5. The scan order had no part in this, since the chains
are stitched after global placement, and the north-edge scan ports reach
only the eight chain ends.

3. Fix
======

``flow/regions.tcl`` now gives each unit with a planned place an
inclusive region for global placement, sized from its own cells, and
``flow/release_regions.tcl`` removes them all before legalization, so
that tree, repair and hold cells can stand beside the cells they serve. A
unit's cells are its registers and the logic that feeds them alone.

* Groups 0 to 3: a quarter of the strip's height each, from the south,
  reaching in from the east edge as far as the group's 105,000 um2 need at
  55% density (515 um).
* Crossbar: the band between 80 um clear of the channel mouths and the
  group areas.
* Banks: each column's channel takes the cells of the two banks that face
  it.
* The rows above the columns and the 80 um at the mouths: a region without
  members, which keeps every cell out.
* Fill unit: the fill strip.
* The row segment under the keep-out, which has no VSS rail because the
  rails stop short of the keep-out's obstruction, is blocked. Cells placed
  there in run 1 of section 4 failed the grid check.
* Timing-driven placement no longer buffers (``GPL_KEEP_OVERFLOW = 0``),
  because its buffers belong to no region and were pushed out of all of
  them. The repair after placement buffers instead.

The scheduler, registers, bridge, fail counters and clock and reset unit
have no region, and the placer puts them where their nets are shortest.
The floorplan check (``scripts/check_floorplan.tcl``) now fails when fewer
than 90% of a group's registers stand in its area, or when any other
register stands in a channel or in the rows above the columns.

4. Trials
=========

Each idea was judged at global placement in a worktree apart from the
main build, and the last at global route, before any detailed routing.
Slack is the placed estimate of the flow's report at the slow corner.

===  ==================================================  =========================================================
run  regions                                             result
===  ==================================================  =========================================================
1    groups and crossbar                                 groups in their areas; scheduler and registers spread
                                                         into the centre channels and the mouths; cells on the
                                                         rail-less row under the keep-out failed the grid check
2    as 1, with one region of the channels, the rows     bank cells spread over every box, the rows above the
     above the columns and the mouths for all banks      SRAMs included; bank 7's enable -0.239 ns
3    as 1, one two-box region of the channels and an     channels and rows clean; bank 1's read-data register
     empty region for the rows and mouths                in the upper channel, and the placer's buffer before it
                                                         700 um away outside every region: -0.820 ns
4    one region per column channel, fill strip, no       all units in place; placed -0.307 ns on ``fill_ready``,
     buffering in global placement                       which hangs off the reset tree, mended by the repair
                                                         after the trees; global route setup +0.833 ns, hold
                                                         +0.100 ns, 3 tracks over on 3 gcell edges
===  ==================================================  =========================================================

Run 4 went on through detailed routing (0 router markers), the routed
repair and the sign-off checks ``slack``, ``electrical``, ``power``,
``clocks``, ``placement`` and ``crossings``, which all passed, and the
project's four timing scripts, which passed. Its flow was then committed
unchanged and rebuilt in this run.

5. Result
=========

The sign-off gave SIGNOFF PASS with 29 checks passed and wrote its figures
to ``runs/signoff.csv``. ``make signoff`` took 45 minutes and exited with
success. The following lines are from its report.

::

    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  bench        16 of 16 items passed, 150 s
    PASS  electrical   19 of 19 items passed, 274 s
    PASS  slack        42 of 42 items passed, 280 s
    PASS  clocks       25 of 25 items passed, 488 s
    PASS  mutants      2 of 2 items passed, 538 s
    PASS  ir           2 of 2 items passed, 635 s
    PASS  lvs          10 of 10 items passed, 1004 s
    PASS  drc          3 of 3 items passed, 1248 s
    figures: ... cell_area_um2=1.0414e+06 wire_length_um=5.3534e+06 power_mw=28.613 period_ns=8.51 setup_slack_ns=0.87211 hold_slack_ns=0.10618 ...
    SIGNOFF PASS namaka_sds: 29 passed; not applicable: lock, frozen, levels, faults, record

The project's own scripts ran on the same build, and all passed:

::

    PASS clock_skew.tcl
    PASS crossing_skew.tcl
    PASS insertion.tcl
    PASS forwarded.tcl
    scan flush: PASS lengths 1335 1335 1335 1335 1335 1335 1335 1336, 5 lockup latches, spread 0.07%
    broken_copies: real as expected ... cut as expected ... swap as expected
    fourstate: rtl PASS ... fourstate: netlist PASS
    PASS check_views: 18 passed, 0 failed
    check_floorplan: 27 passed, 0 failed
    PASS  groups       group 0: 1229 of 1229 registers in x 2000.2 to 2515.2 um, y 11.3 to 381.9 um (100.0%, at least 90%)
    PASS  groups       group 1: 1228 of 1229 registers in x 2000.2 to 2515.2 um, y 381.9 to 752.4 um (99.9%, at least 90%)
    PASS  groups       group 2: 1229 of 1229 registers in x 2000.2 to 2515.2 um, y 752.4 to 1122.9 um (100.0%, at least 90%)
    PASS  groups       group 3: 1229 of 1229 registers in x 2000.2 to 2515.2 um, y 1122.9 to 1493.4 um (100.0%, at least 90%)
    PASS  channels     3 channels and rows above the columns: 1279 bank registers, 0 others:
    formal: 5 passed, 0 failed

The damaged copies of the view check, of the four-state check and of the
floorplan check failed, as they must. The chains, stitched by location,
now change clock tree at five lockup latches instead of three.

6. Before and after
===================

The following table compares the run with run r14, the last sign-off of
release 1.0. Slack is the sign-off's, skew and insertion the project's
scripts', and the other figures come from ``make layout-report`` on each
routed DEF unless the row names the source. Power and IR rest on the
SRAMs' typical-only power data, so they are estimates.

=====================================  ======================  ======================
figure                                 r14 (release 1.0)       r16 (release 1.1)
=====================================  ======================  ======================
setup slack, ``func``, slow            +0.937 ns               +0.872 ns
setup slack, ``func``, fast            +3.325 ns               +3.297 ns
setup slack, ``shift``, slow           +16.483 ns              +16.782 ns
setup slack, ``shift``, fast           +17.971 ns              +18.044 ns
hold slack, ``func``, slow             +0.222 ns               +0.302 ns
hold slack, ``func``, fast             +0.073 ns               +0.106 ns
hold slack, ``shift``, slow            +0.222 ns               +0.302 ns
hold slack, ``shift``, fast            +0.073 ns               +0.106 ns
core insertion, slow / fast            2.561 / 1.103 ns        2.433 / 1.065 ns
half-rate insertion, slow / fast       2.687 / 1.140 ns        2.280 / 0.973 ns
quarter-rate insertion, slow / fast    2.749 / 1.209 ns        2.343 / 1.013 ns
skew within core, slow / fast          0.216 / 0.100 ns        0.288 / 0.147 ns
skew within half-rate, slow / fast     0.130 / 0.051 ns        0.086 / 0.038 ns
skew within quarter-rate, slow / fast  0.263 / 0.150 ns        0.103 / 0.045 ns
skew within fabric, slow / fast        0.025 / 0.011 ns        0.057 / 0.026 ns
crossing skew, ``func``, slow / fast   0.413 / 0.226 ns        0.208 / 0.109 ns
crossing skew, ``shift``, slow / fast  0.345 / 0.203 ns        0.280 / 0.134 ns
forwarded alignment, slow              0.233 to 0.360 ns       0.243 to 0.275 ns
forwarded alignment, fast              0.094 to 0.149 ns       0.098 to 0.111 ns
wire length (sign-off)                 4,596,496 um            5,353,450 um
group port paths, port to register     47,869 um               18,757 um
global route overflow                  208 tracks, 107 edges   3 tracks, 3 edges
tightest gcell (global route)          124% at (57.6, 691.2)   117% at (1,872.0, 676.8)
share of the die above 100%            1.9%                    2.3%
peak cell density, 6 x 4 tiles         64.8%                   57.1%
hold cells                             7,218 (73,051 um2)      4,107 (41,463 um2)
hold, SRAM inputs                      1,521                   1,656
hold, core to divided                  4,857                   1,875
hold, divided to core                  0                       1
hold, scan                             422                     291
hold, ports                            197                     193
hold, other                            221                     91
cell area                              1,068,887 um2           1,041,368 um2
placed cells (sign-off)                53,135                  50,449
static IR drop, VDD / VSS (estimate)   1.95 / 1.61 mV          0.69 / 0.75 mV
power (estimate)                       29.45 mW                28.61 mW
=====================================  ======================  ======================

The crossing skew is the worst over both directions and both divided
clocks. The forwarded alignment runs over the four groups, and the hold
classes follow each hold cell to the pins it drives and back to the
registers that feed it. The tightest gcell of run r16 lies in the
crossbar's band beside group 1.

Shorter group wires lowered the power by 0.84 mW although the total wire
grew by 16%. The added wire lies on the scheduler's nets to the groups,
the registers, the bridge and the fill unit and on its own nets (660 mm
more), and inside the crossbar, whose band now runs the full height of
the strip (200 mm more). Most of these
nets carry the run command and configuration copies, which change once a
run, and the scheduler's slot state. The nets that toggle on every load
and shift, the lane data to the holding registers, the holding registers
to the shift registers and the clock nets, became shorter: wire inside
the groups fell by 266 mm, clock wire by 31 mm and the group port paths
from 47.9 to 18.8 mm. Combinational power, in which the hold cells count,
fell by 0.49 mW. By component the sign-off gives:

=================  =========  =========
power (mW)         r14        r16
=================  =========  =========
clock network      7.67       7.36
sequential         18.06      18.02
combinational      2.94       2.46
SRAMs              0.77       0.77
total              29.45      28.61
=================  =========  =========

The hold cells fell from 7,218 to 4,107. Release 1.0 padded 4,857 of them
onto core-to-divided loads, with a group's registers spread over up to
1.5 mm (group 3 from ``x`` 725 to 2,180 um) and a crossing skew of up to
0.413 ns. With each group in one area, both trees end in the same rows,
the crossing skew stays within 0.28 ns, and the padding of these loads
fell to 1,875 cells.

The channels and the rows above the columns now hold the banks' 2,269
cells, 3,600 cells that feed no register (the SRAMs' input delay cells and
the bank registers' clock leaves), 542 reset and scan-enable buffers that
several units share, 517 repeaters on the read data toward the crossbar,
and 33 cells of other units. In release 1.0 they also held 2,968 cells of
groups 2 and 3, 712 of the scheduler and 243 of the fill unit.

``runs/units_r14.png`` and ``runs/units.png`` colour the cells of each
unit in the two layouts (``make layout-report`` with ``LAYOUT_PNG``).

7. Checks on release 1.0
========================

The extended floorplan check, run on the placed database of run r14,
fails as it must::

    FAIL  groups       group 0: 0 of 1229 registers in x 2000.2 to 2515.2 um, y 11.3 to 381.9 um (0.0%, at least 90%)
    FAIL  groups       group 1: 0 of 1229 registers in x 2000.2 to 2515.2 um, y 381.9 to 752.4 um (0.0%, at least 90%)
    FAIL  groups       group 2: 0 of 1229 registers in x 2000.2 to 2515.2 um, y 752.4 to 1122.9 um (0.0%, at least 90%)
    FAIL  groups       group 3: 0 of 1229 registers in x 2000.2 to 2515.2 um, y 1122.9 to 1493.4 um (0.0%, at least 90%)
    FAIL  channels     3 channels and rows above the columns: 1230 bank registers, 1121 others: ...
    22 passed, 5 failed

``make check-floorplan-damage`` moves group 2 of the new placement 800 um
west in a copy, and the check fails on it with ``group 2: 0 of 1229``.

8. Hand-off views
=================

``make handoff`` rebuilt the views. The LEF keeps its size, pins and
obstructions, and only its antenna figures changed (partial metal and cut
areas, gate and diffusion areas and their ratios), because they follow
the wires behind each pin. The pin table is unchanged. The Liberty models
follow the new trees and paths.

9. Not checked
==============

The kit's extra DRC rules are not part of this run, as the sign-off leaves
them out of a release of over 10,000 cells. Run r17 ran them on this
layout and found no marker. Mutants 7 and 10 remain survivors in the sign-off's count, as in
release 1.0.
