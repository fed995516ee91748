.. ==========================================================================
.. integration.rst : Namaka-SDS datasheet for the ASIC top
.. ==========================================================================

=============================
Namaka-SDS Integration Notes
=============================

1. Design
=========

Namaka-SDS is the scan-test data streamer of the tester channel ASIC, with
one instance on the chip. It is delivered as a flat hard macro in IHP
SG13G2, ``namaka_sds``, which holds eight 512x64 SRAMs and is signed off as
one level. Its ports, registers and behaviour are given in the Namaka-SDS
Interface Specification, and its architecture and budgets in the
Namaka-SDS Specification. This datasheet gives what the top needs to place,
supply, clock, connect and time the macro.

Each figure names the run that made it. Run r11 built the layout of
release 1.0, and run r16 that of release 1.1, which places the same netlist
anew inside the same outline, pins and power grid. Releases 1.3 (run r25)
and 1.4 (run r31) are laid out anew in the same outline, pins and grid.
The clock figures of sections 4.2 and 4.3 are release 1.4's. Elsewhere the
figures are those of release 1.1 unless a table names a later run, and
sections 12 and 13 give those of releases 1.3 and 1.4 where they differ.

1.1 Hand-off files
------------------

The following table lists the files handed to the top. ``make handoff``
generates the files of ``handoff/`` from the views of the routed block, and
sign-off holds the committed files equal to a rebuild. The GDS, the netlist
and the SPEF come with the release build.

=====================================  =================================================
file                                   content
=====================================  =================================================
``handoff/namaka_sds.lef``             abstract with outline, signal pins, TopMetal1
                                       supply pins and obstructions
``handoff/namaka_sds_slow.lib``        timing model, mode ``func``, 1.08 V, 125 C
``handoff/namaka_sds_fast.lib``        timing model, mode ``func``, 1.32 V, -40 C (cells)
                                       and -55 C (SRAM)
``handoff/namaka_sds_shift_slow.lib``  timing model, mode ``shift``, slow corner
``handoff/namaka_sds_shift_fast.lib``  timing model, mode ``shift``, fast corner
``handoff/namaka_sds_func.sdc``        the top's constraints of the macro, mode ``func``
``handoff/namaka_sds_shift.sdc``       the top's constraints of the macro, mode ``shift``
GDS, netlist, SPEF                     full layout with the SRAMs merged, routed Verilog
                                       with the scan chains, one SPEF a corner
=====================================  =================================================

The scan models are needed because the functional constraints hold
``test_mode`` and ``test_se`` by case analysis and time ``rst_core_n`` only
into the reset synchronizer. The functional models therefore carry no arc
on ``test_se``. In scan test ``test_se`` reaches every scan flop,
``rst_core_n`` reaches the reset pin of every register, and the fabric and
group trees hang from ``clk_core``, so the top times its scan mode on the
scan models.

2. Outline and pins
===================

2.1 Outline
-----------

The outline is 2,525.28 x 1,693.44 um, with its origin at the southwest
corner (fixed since RTL freeze). The block routes signals on Metal1 to
Metal5 and its supply straps on TopMetal1. The LEF obstructs Metal1 to
TopMetal1 over the outline less the keep-out, and leaves TopMetal2 to the
top.

2.2 Pins
--------

The pins are placed as follows. The fill and request ports are on the west
edge, the AHB-Lite ports, clocks and resets in the east half of the south
edge, the group ports on the east edge below the keep-out with group 0
southmost, and the scan ports on the north edge west of the keep-out.

The following tables are generated from the LEF.

.. include:: pin_table.rst

2.3 Keep-out
------------

A keep-out of 200 x 200 um at the northeast corner, from x = 2,325.28 um and
y = 1,493.44 um to the corner, holds the ASIC's fuse bank with the timing
trims of the pin electronics. The block places no cell, row, signal wire or
supply strap in it, and the LEF has no shape in it. The keep-out meets the
north and east edges, so the top reaches the fuse bank without crossing the
block. The fuse bank lies inside the rectangle of the macro, and the top's
placement checks must accept that one overlap.

In the GDS the n-well of the fill cells beside the keep-out's west edge
reaches 0.08 um into it (seen in the GDS of a build before run r08, and
not measured again). The fuse bank must
keep the kit's well spacing from that edge.

3. Power
========

The block has one supply, ``VDD`` at 1.2 V, and ground, ``VSS``. Its supply
pins are vertical TopMetal1 straps, 2.2 um wide, one of each net every
75.6 um (33 ``VDD`` and 34 ``VSS`` straps, counted on a build before run
r08 with the same grid script).
They run the height of the core and stop below the keep-out. The top joins
them from its horizontal TopMetal2 straps by TopVia2 where the two cross.
Sign-off feeds each rail at those crossings in rows 200 um apart, so the
top's TopMetal2 straps must cross the block at least that often.

The static IR drop may be at most 3% of the supply on each rail, 36 mV at
1.2 V, from the chip's pads to any cell. The drops of the top and of the
block add, so the top's own drop, from its pads to the crossings, may use
what the block leaves. The following table gives the block's share.

====================================  ==================================  ==========================
figure                                value                               run
====================================  ==================================  ==========================
power in the workload                 28.61 mW, estimate                  r16
static IR drop of the block, VDD      0.69 mV (0.06% of the supply,       r16
                                      2% of the limit), estimate
static IR drop of the block, VSS      0.75 mV (0.06% of the supply),      r16
                                      estimate
left to the top, a rail               35.2 mV (2.9% of the supply),       r16
                                      estimate
power in the workload, release 1.3    23.19 mW, estimate                  r25
static IR drop of the block, worse    1.28 mV (0.11% of the supply),      r25
rail, release 1.3                     estimate
left to the top, a rail, release 1.3  34.7 mV (2.9% of the supply),       r25
                                      estimate
power in the workload, release 1.4    22.58 mW, estimate                  r31
static IR drop of the block, worse    0.80 mV (0.07% of the supply),      r31
rail, release 1.4                     estimate
left to the top, a rail, release 1.4  35.2 mV (2.9% of the supply),       r31
                                      estimate
====================================  ==================================  ==========================

The power and IR figures rest on the SRAMs' typical-only power data, so they
are estimates.

4. Clocks
=========

4.1 Clock inputs
----------------

The block needs the following clocks from the top.

============  =================================  ====================================  ======================
pin           functional mode                    scan test                             uncertainty (setup)
============  =================================  ====================================  ======================
``clk_core``  117.5 MHz (8.51 ns)                25 MHz (40 ns) from the tester        3% of the period
``hclk``      50 MHz (20 ns), asynchronous to    not used                              0.6 ns
              ``clk_core``
============  =================================  ====================================  ======================

Hold uncertainty is 50 ps on every clock. The half-rate and quarter-rate
clocks are made inside the block from ``clk_core``, and no divided clock
enters it.

4.2 Insertion delays
--------------------

The top balances its own registers on the fill, request and AHB-Lite ports
against the block's registers behind them. The port budgets of section 6
count from the mean arrival of the block's clock at its port registers. The
following table gives the clock latency of the block's registers from the
clock pin in mode ``func``, earliest to latest with the mean, in release
1.4's layout (run r31). The earliest core sinks are the two divider
registers, which sit on an early tap of the core tree by design.

=================  =======  ============================  ============================
tree               sinks    slow (ns)                     fast (ns)
=================  =======  ============================  ============================
core               7,845    0.081 to 2.296, mean 2.037    0.038 to 1.021, mean 0.888
half-rate          1,386    1.708 to 2.077, mean 1.907    0.734 to 0.888, mean 0.818
quarter-rate       1,385    1.744 to 2.122, mean 1.963    0.757 to 0.926, mean 0.854
fabric (``hclk``)  78       0.667 to 0.797, mean 0.748    0.276 to 0.335, mean 0.313
=================  =======  ============================  ============================

4.3 Forwarded clocks
--------------------

Each group forwards its shift clock on ``gN_sclk``, half the core rate for
groups 0 and 1 and a quarter for groups 2 and 3. The functional models hold
no arc from ``clk_core`` to these pins, so the top adds their insertion as
the source latency of its generated clocks at each corner. The following
table gives the arrival of the rising edge at each ``gN_sclk`` pin from
``clk_core``, earliest and latest, in release 1.4's layout (run r31). The
top takes the earliest as the early and the latest as the late source
latency at each corner.

===========  ===============  ===============
pin          slow (ns)        fast (ns)
===========  ===============  ===============
``g0_sclk``  2.105 to 2.331   0.900 to 0.998
``g1_sclk``  2.092 to 2.317   0.895 to 0.992
``g2_sclk``  2.163 to 2.395   0.936 to 1.038
``g3_sclk``  2.140 to 2.369   0.919 to 1.019
===========  ===============  ===============

In scan test the forwarded clocks pass ``clk_core`` undivided, and the scan
models carry the arc to each ``gN_sclk`` pin.

5. Pin electronics
==================

The group outputs ``gN_stim``, ``gN_stim_oe`` and ``gN_se`` change with the
rising edge of ``gN_sclk`` and are edge-aligned with it at the block's pins
within 0.5 ns at both corners. The pin electronics place the DUT's clock
edge inside the window that follows (Interface Specification, section 4.1).
The block samples ``gN_resp`` at the rising edge of its group clock that
ends each shift cycle.

The following table gives the alignment at the block's pins, as the
largest time by which an output of a group follows its ``gN_sclk``, each
arrival taken midway between early and late. The range runs over the four
groups, in mode ``func``.

=====  ======================  ======================  ==============================
run    slow                    fast                    note
=====  ======================  ======================  ==============================
r04    0.73 to 0.86 ns         0.29 to 0.36 ns         missed, hold cells on outputs
r11    0.233 to 0.360 ns       0.094 to 0.149 ns       met, worst on ``g2_stim_oe[2]``
r16    0.243 to 0.275 ns       0.098 to 0.111 ns       met, worst on ``g2_stim[0]``
r25    0.237 to 0.257 ns       0.096 to 0.104 ns       met, release 1.3
=====  ======================  ======================  ==============================

The 14 pins of a group lie together on 11 um of the east edge, with
``gN_sclk`` among its nine outputs (section 2.2). The top keeps the
alignment by routing each ``gN_sclk`` with its nine outputs as one bundle
to the pin electronics. The ten wires run on the same layers, have matched
lengths and carry the same repeaters at the same points, so that the top
adds no skew between the clock and its data. Whatever mismatch the bundle
has adds to the block's alignment above. The four ``gN_resp`` inputs route
back beside the bundle.

The group ports are timed against the group's own clock with the following
budgets, which leave the stated share of each period to the top and the
pin electronics.

=============  =========  ===================  ==================
groups         period     output delay (max)   input delay (max)
=============  =========  ===================  ==================
0 and 1        17.02 ns   7.7 ns               8.5 ns
2 and 3        34.04 ns   15.3 ns              17.0 ns
=============  =========  ===================  ==================

6. Streaming and bus ports
==========================

The pattern-memory controller drives the fill port and answers the request
port (Interface Specification, section 3). It must follow two rules.

* It is reset with ``rst_core_n``, and on that reset it discards every
  request that it had accepted and every fill word still pending. A word of
  an older request that arrived after the reset would otherwise be taken as
  the answer to a new one (Interface Specification, section 3.3).
* For each pin it returns the fill words in the order of the requests.
  Words of different pins may interleave freely.

It may offer a word in every core cycle, since ``fill_ready`` is high in
each cycle outside core reset. The following table gives the budgets of the
other ports in mode ``func``. The minimum delay is 0 on each, and section 8
gives the scan ports' budgets in scan test.

=================================  ===========  ==============  ===============
ports                              clock        input (max)     output (max)
=================================  ===========  ==============  ===============
``fill_*``, ``req_*``              core         3.4 ns          3.8 ns
AHB-Lite, ``hresetn``              ``hclk``     10 ns           10 ns
``test_si``, ``test_so``           core         2.13 ns         2.13 ns
=================================  ===========  ==============  ===============

7. Resets
=========

Both resets are active low. ``rst_core_n`` is asserted asynchronously and
released inside the block through a two-stage synchronizer on
``clk_core``. ``hresetn`` is synchronous to ``hclk`` and clears the fabric
side of the AHB-Lite bridge directly. The top brings the block up as
follows.

#. Start ``clk_core`` and ``hclk`` with both resets asserted and
   ``test_mode`` at 0.
#. Release ``hresetn`` on an ``hclk`` edge, and ``rst_core_n`` together
   with the reset of the pattern-memory controller, in either order. The
   core side leaves reset on the second ``clk_core`` edge of its
   synchronizer, raises ``fill_ready`` and starts the dividers.
#. Until the core side has seen the fabric's request level low, no
   earlier than 12 core cycles (102 ns) after its own reset is released,
   the bridge answers every access with ERROR and does nothing. Accesses
   then complete with OKAY.

Either reset may be asserted alone at any time. While ``rst_core_n`` is
asserted, ``fill_ready``, ``req_valid`` and every group output are 0 and
the fabric side answers ERROR. A core reset also clears the block's slot
pointers, so the controller's accepted requests and their fill words must
be dropped with it, as section 6 requires. A fabric reset alone leaves
streaming, counters and registers running.

8. Scan test
============

``test_mode`` is a static input, 0 in functional use and 1 for the whole of
a scan test. With ``test_mode`` at 1 every clock tree of the block is fed
from ``clk_core``, which the tester drives at 25 MHz, ``hclk`` is not used,
and ``rst_core_n`` acts directly on the registers as an input timed
against ``clk_core``. ``test_se`` is 1 while the chains shift and 0 for
capture. Only scan shift, capture and the scan-test reset are specified in
test mode (Interface Specification, section 6.4). The scan ports, ``test_se`` and ``rst_core_n`` have a quarter of
the 40 ns period each way (10 ns) for the tester's path through the top's
repeaters.

The flops form eight chains, from ``test_si[c]`` to ``test_so[c]``, of the
following lengths.

===========  ==================================  =========
chains       flops a chain                       run
===========  ==================================  =========
0 to 7       1,335 or 1,336                      r16
0 to 7       1,335 or 1,336                      r25, release 1.3
0 to 7       1,335 or 1,336                      r31, release 1.4
===========  ==================================  =========

One load of a 1,335-flop chain at 25 MHz takes 53.4 us. In functional use
``test_mode``, ``test_se`` and ``test_si`` are held at 0, and ``test_so``
follows the last flop of each chain.

From release 1.3 on, the block holds 16 groups of spare cells for
metal-only fixes (Namaka-SDS Specification, section 8.6). Their
flops and clock gates are on no chain, and their inputs are tied and their
outputs open, so the ports, the chain lengths and the timing models do not
change with them.

9. Timing model
===============

9.1 Contents
------------

The models are extracted from the routed block with its extracted wires,
one corner and mode at a time, each in a session that holds only that
corner's libraries, so that the fast models carry fast delays throughout
(clock-to-output of ``g0_se`` 1.21 ns fast against 2.84 ns slow). Their
constraints leave out ``set_driving_cell``, so that no port driver is
counted into the arcs, and the top adds its own drivers. The models hold
the following.

* Setup and hold of every data input, related to ``clk_core`` or ``hclk``
  in mode ``func`` and to ``clk_core`` in mode ``shift``.
* Clock-to-output of every data output, early and late, the early delays
  in the timing groups that carry an ``sdf_cond``.
* The clock tree paths, minimum pulse width and minimum period of each
  clock pin, and the capacitance and limits of each pin.
* In mode ``shift``, the setup and hold of ``test_se`` and of
  ``rst_core_n`` (its recovery and removal), the arc from ``clk_core`` to
  each ``gN_sclk``, and the arc from ``rst_core_n`` to ``fill_ready``.

The models carry the block's own on-chip variation. Its constraints derate
cell and net delays by 0.95 early and 1.05 late, and the models hold the
derated figures in every arc: the model writer applies the derate to
setup, hold, pulse width and period, and ``make handoff`` multiplies the
writer's delay arcs and clock tree paths by the same factors, which the
writer leaves out. The top must therefore not derate the macro's arcs
again (``set_timing_derate`` of 1.0 on the cell ``namaka_sds``).

9.2 What the models leave out
-----------------------------

The models leave out the following, which the top's constraints and this
datasheet supply.

* In mode ``func``, the arc from ``clk_core`` to ``gN_sclk`` (section 4.3).
* ``test_mode`` in both modes and ``test_se`` in mode ``func``, which the
  constraints hold by case analysis.
* The rate of the group ports. Their arcs relate to every edge of
  ``clk_core``, and the top's constraints give the multicycle paths.
* ``haddr[1:0]``, ``haddr[31:12]``, ``htrans[0]`` and ``hwdata[31:16]``,
  which the block does not read.

The model writer keeps a hold arc on ``test_si[0]``, related to ``hclk``,
which the block does not check, because its chain starts on the fabric
tree and the false path from ``core_clk`` to ``fabric_clk`` removes hold
there. ``make handoff`` leaves that arc out, and the model's header says
so.

9.3 Accuracy
------------

The project's view check times the routed block with the SPEF of each
corner, with the same libraries as the flow and sign-off, and compares
every model figure with the block's own. A figure passes within 25 ps or 2%
of the block's, whichever is larger. The following table gives the model
less the block in the layout of run r16.

==========================  ==================  ==================
figure                      slow (ps)           fast (ps)
==========================  ==================  ==================
setup of inputs             -0.6 to +0.8        -0.9 to +0.4
hold of inputs              -3.4 to +7.3        -2.1 to +0.9
earliest clock-to-output    -1.0 to +3.6        -0.1 to +1.5
latest clock-to-output      -3.0 to +4.2        -2.0 to +2.3
clock tree paths            -1.7 to +0.2        -2.0 to +0.6
==========================  ==================  ==================

These are mode ``func``. Mode ``shift`` lies within the same 7.3 ps, and all
933 figures of ``func`` and 954 of ``shift`` pass at both corners.

9.4 The top's constraints
-------------------------

The top sources ``handoff/namaka_sds_func.sdc`` or
``handoff/namaka_sds_shift.sdc`` in the matching mode after it has created
its clocks, with ``sds_instance`` set to the instance name of the macro and
``sds_core_clock`` to the name of its clock at ``clk_core``. Each file
gives the clocks that the block was closed with, creates the forwarded
clocks on the ``gN_sclk`` pins, lists the port budgets, and holds the
exceptions at the macro pins, each with its reason. In mode ``func`` these
are the case analysis on ``test_mode`` and ``test_se``, the multicycle
paths of the group ports (two core periods for groups 0 and 1, four for
groups 2 and 3) and no hold check into ``rst_core_n``. In mode ``shift`` it
is the case analysis on ``test_mode``.

10. Estimates and open figures
==============================

The power and static IR figures of section 3 rest on the SRAMs'
typical-only power data and are estimates. All timing figures use the
SRAMs' slow and fast Liberty views, and the kit characterizes the SRAM's
fast view at -55 C against the cells' -40 C.

The timing models agree with the routed block within 7.3 ps (section 9.3).

11. Release 1.2
===============

Release 1.2 adds ``STATUS.FAIL`` (bits 15:12, one bit a group, 1 while any
of the group's four ``FAIL_COUNT`` registers is nonzero) and reads version
2 in ``ID`` (Namaka-SDS Interface Specification, section 5.2). Software
that compares a whole ``STATUS`` word must mask bits 15:12. The change is an
ECO on release 1.1's routed layout (Namaka-SDS Specification, section 15),
so the following holds for the top.

- The LEF of release 1.2 equals release 1.1's, antenna figures included,
  and so do the pin table, the outline, the keep-out and the power pins.
- No port, clock, reset, crossing or scan chain changed. The chains keep
  their lengths (section 8), and the top's constraints by mode are
  unchanged.
- The Liberty models are rebuilt from the ECO's layout and stand in
  ``handoff/release-1.2/``. The changed paths run from the address and
  counter registers to the bridge's read-data register inside the core
  clock, so no port arc depends on them.
- The scan-test reset is now specified (Interface Specification, section
  6.4): with ``test_mode`` 1 and ``clk_core`` stopped low, a pulse on
  ``rst_core_n`` resets the core side at once and ends every bank read in
  flight, as a functional core reset does.

At commit ``e92de2e``, ``make eco1-views`` rebuilds the GDS, the routed
netlist and the SPEF of each corner of release 1.2, and ``make
eco1-handoff`` the files of ``handoff/release-1.2/``. Later commits carry
release 1.2's RTL in ``rtl/`` and no longer build the ECO.

12. Release 1.3
===============

Release 1.3 is a base-layer revision of release 1.2 with the same
function (``ID`` still reads version 2), outline, keep-out, SRAM places,
power grid and ports (Namaka-SDS Specification, section 16). The top takes
it with its new Liberty models and GDS alone, and the following holds.

- The LEF of release 1.3 equals release 1.2's in size, pins (names,
  directions, layers and shapes) and obstructions, which the project's own
  checks compare. It differs only in the antenna figures of the wires
  behind the pins, which a new routing gives. The pin table is unchanged.
- No port, clock input, reset or crossing changed, and the top's
  constraints by mode are unchanged. The eight scan chains keep their
  ports and lengths (1,335 or 1,336 flops); their order of flops is new, so
  scan patterns are generated anew for this revision.
- The Liberty models were rebuilt from release 1.3's layout. The block's
  clock insertion changed: at slow, the core tree's registers saw 0.134 to
  2.666 ns and the group ports' forwarded clocks 2.632 to 2.679 ns. The
  models agreed with the routed block within 11.9 ps.
- Power in the workload is 23.19 mW against 28.63 mW in release 1.2
  (estimates, on the SRAMs' typical-only power data), and the block's
  static IR drop 0.11% (1.28 mV) (estimate), so the top's share of the 3% limit
  grows.
- The block holds 16 groups of spare cells (Namaka-SDS Specification,
  section 8.6): a later metal-only fix of the block changes its GDS, its
  netlist and perhaps its models, but not its LEF, pins or base layers.
  The first candidate is the bridge's reset race of design review row E-8.

All figures of this section come from run r25.

13. Release 1.4
===============

Release 1.4 mends two faults of release 1.3's RTL and is laid out anew
with release 1.3's outline, keep-out, SRAM places, power grid, ports and
spare cells (Namaka-SDS Specification, section 17). A lane of the
scheduler whose bank read is refused now gives way to its next pin, so
pins no longer wait while their slices sit in the banks under a fill order
clustered by bank, and the RTL checks no longer stop a scan-shift
simulation. ``ID`` still reads version 2. The top takes release 1.4 with
its new Liberty models and GDS alone, and the following holds.

- The LEF of release 1.4 equals release 1.2's in size, pins and
  obstructions, which the project's own checks compare. Only the antenna
  figures of the wires behind the pins differ. The pin table is
  unchanged.
- No port, clock input, reset or crossing changed, and the top's
  constraints by mode are unchanged but for the section that the ``func``
  constraints cite for the forwarded clocks' latency (section 4.3). The
  eight scan chains keep their ports and lengths, and their order of flops
  is new, so scan patterns are generated anew for this revision.
- The Liberty models are rebuilt from release 1.4's layout and stand in
  ``handoff/``. Sections 4.2 and 4.3 give the block's clock insertion.
  The models agree with the routed block within 5.1 ps.
- Power in the workload is 22.58 mW (estimate, on the SRAMs' typical-only
  power data), and the block's static IR drop 0.07% (0.80 mV, estimate).
- The spare cells stand as in release 1.3.

All figures of this section come from run r31.

