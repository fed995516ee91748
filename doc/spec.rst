.. ==========================================================================
.. spec.rst : Namaka-SDS architecture, floorplan, clocking and budgets
.. ==========================================================================

========================
Namaka-SDS Specification
========================

1. Design
=========

Namaka-SDS is the scan-test data streamer of the tester channel ASIC. It
holds scan patterns in eight 512x64 SRAM banks, which the pattern-memory
controller fills through a 64-bit fill port, and streams them to 16 scan-in
and 16 scan-out tester pins in four scan groups. Groups 0 and 1 shift at half
the core clock (58.75 MHz) and groups 2 and 3 at a quarter of it
(29.375 MHz). Responses are compared with expected data under a mask, and a
fail counter for each scan-out pin is read over a 32-bit AHB-Lite slave.

The block is built flat, as one level named ``namaka_sds``, in IHP SG13G2,
and is handed to the ASIC top as a hard macro. What is seen at its ports and
registers is given in the Namaka-SDS Interface Specification. This document
gives the architecture, the floorplan, the clocking and the budgets.

The following table lists the main figures.

=======================  ==========================================================
item                     value
=======================  ==========================================================
core clock               117.5 MHz (8.51 ns), 25 MHz (40 ns) in scan shift
divided clocks           58.75 MHz (groups 0, 1) and 29.375 MHz (groups 2, 3)
fabric clock             50 MHz, asynchronous to the core
banks                    8 x ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 784.48 x 191.34 um
drain rate               6 slices in 16 core cycles with all groups shifting
fill rate                one word per core cycle
cells                    34,279 synthesized at ``SLICE_DEPTH`` 2 (section 13)
``SLICE_DEPTH``          2, set at first synthesis (section 13)
outline                  2,525.28 x 1,693.44 um (die), set at first synthesis
slow corner              1.08 V, 125 C, setup and hold
fast corner              1.32 V, -40 C (cells) and -55 C (SRAM), hold
=======================  ==========================================================

The kit characterizes its SRAM fast view at -55 C and its cells at -40 C.
Sign-off pairs the two as one fast corner.

2. Data flow
============

2.1 Slices and banks
--------------------

Each bank word is one slice, 32 shifts of one pin. The slice formats and
the slot map are given in the Interface Specification, section 1.2. The map
rotates consecutive slices of one pin over all eight banks and puts pins at
the same slot number in different banks, so that no bank is asked for by all
pins at once. The 32 x 128 slots fill the 8 x 512 rows.

2.2 Write path
--------------

A fill word is taken into the fill input register at the west edge. The fill
unit compares its address with the oldest requested and unfilled slot of its
pin, which the scheduler keeps, and in the next cycle either loads it into
the write register of its bank or drops it and counts it in ``FILL_DROPS``
(Interface Specification, section 3.2). Writes have priority at a bank, so
the fill port takes a word in each cycle. The scheduler sees the bank of the
word in the fill input register and grants no read of that bank in the same
cycle. The read goes to the bank in the next cycle instead.

2.3 Read pipeline
-----------------

Each lane offers one read at a time, taking its four pins in round-robin
order. The scheduler grants reads earliest deadline first, so half-rate
pins are served ahead of quarter-rate pins at a coincidence. A fill write
takes its bank ahead of any read. A read refused because its bank is
written or granted to another lane gives way to the lane's next pin with a
slice to read, so a bank that is written for many cycles in a row holds
back only the pins whose next slice lies in it. A granted read reaches the
holding register of its pin in six core cycles, as follows.

=====  ==============================================  ====================
cycle  stage                                           place
=====  ==============================================  ====================
0      scheduler grants bank, row, lane and pin        south band
1      address register                                bank channel
2      SRAM access                                     SRAM
3      read-data register under the DOUT pins          bank channel
4      crossbar 8:1 select, wire to the lane register  east strip
5      holding register of the pin                     group area
=====  ==============================================  ====================

The clock-to-output of the SRAM at the slow corner is 6.31 to 6.73 ns over its
Liberty table and 6.48 ns at a clock slew of 0.15 ns into 6 fF. The
read-data register therefore sits directly under the DOUT pins, so that the
access cycle holds no wire. Lane ``2g`` carries the scan-in slices of group
``g`` and lane ``2g + 1`` its scan-out slices. A lane register feeds the
holding registers of its four pins, and each pin loads only the words
addressed to it.

A holding register feeds divided logic, so it may change only on an edge
that the phase rule allows (section 4.3). The scheduler places each grant so
that the load in cycle 5 falls on such an edge, and the lane register does
not wait.

2.4 Pin buffers and groups
--------------------------

Each pin buffers ``SLICE_DEPTH`` slices, counting its shift register. The
``SLICE_DEPTH - 1`` holding entries run on the core clock and the shift
register on the group clock. At ``SLICE_DEPTH`` 3 the entry is chosen by bit 0
of the slot number, not by arrival order, so that two reads of one pin that
return out of order are still shifted in order.

The shift register takes its next slice by a parallel load on the group-clock
edge after it has used its 32 bits. That load is the core-to-divided
crossing. A scan-in pin shifts stimulus and drive enable into its two output
registers. A scan-out pin shifts expected data and mask, and compares them
with its response input register.

A group waits for data as the Interface Specification, section 4.3,
states. In wait cycles
the forwarded-clock gate, the shift counters and the compare of all pins of
the group stop together, and each pin's stream continues across loads as the
Interface Specification, section 1.3, requires.

2.5 Compare and fail counting
-----------------------------

The fail bit of a scan-out pin is registered on the group clock and held
for one group cycle. The fail counters run on the core clock and count each
fail bit once, in the core cycle in which the phase signal of its clock is
high, at the core edge that ends the group cycle. That is the
divided-to-core crossing.

3. Units
========

The RTL has one module per file. The following table lists the units,
hardest first, which is the order in which they are written.

=================  =========================  ===============  =========================================================
unit               module                     clock            function
=================  =========================  ===============  =========================================================
shift scheduler    ``sds_sched``              core             sequencing, slot accounting, read arbitration, requests
crossbar           ``sds_xbar``               core             64-bit 8x8 select into eight lane registers
bank               ``sds_bank`` (x8)          core             SRAM wrapper, address, write and read-data registers
fill               ``sds_fill``               core             fill input register, address check, write steering
scan-in pin        ``sds_pin_stim`` (x16)     core, divided    holding entries, shift register, output registers
scan-out pin       ``sds_pin_resp`` (x16)     core, divided    holding entries, shift register, compare, fail bit
group              ``sds_group`` (x4)         divided          four pins of each kind, shift control, clock gate, ``gN_se``
fail counters      ``sds_failcnt``            core             one saturating counter per scan-out pin
registers          ``sds_regs``               core             configuration, status and counter read-out
AHB-Lite bridge    ``sds_ahb``                fabric, core     AHB-Lite slave and four-phase handshake
clock and reset    ``sds_clkrst``             core             dividers, phase machine, bypass muxes, reset synchronizer
wrappers           ``sds_clkgate``,           (cell)           each clock gate, clock mux, synchronizer and SRAM
                   ``sds_clkmux``,
                   ``sds_sync2``,
                   ``sds_sram_512x64``
=================  =========================  ===============  =========================================================

4. Clocks
=========

4.1 Clock names
---------------

The clocks carry the following names in the constraint files and in the
sign-off limits. Setup uncertainty is 3% of each period and hold uncertainty
50 ps.

==========================  ===============================  ==========  ======  ======================================
clock                       source                           func        shift   serves
==========================  ===============================  ==========  ======  ======================================
``core_clk``                port ``clk_core``                8.51 ns     40 ns   banks, fill, scheduler, crossbar,
                                                                                 holding entries, counters, registers
``half_clk``                divider in ``sds_clkrst``        17.02 ns    (core)  groups 0 and 1
``quarter_clk``             divider in ``sds_clkrst``        34.04 ns    (core)  groups 2 and 3
``fabric_clk``              port ``hclk``                    20 ns       (core)  AHB-Lite slave
``g0_sclk``, ``g1_sclk``    group clock gate, on the port    17.02 ns    40 ns   DUT scan clock of groups 0 and 1
``g2_sclk``, ``g3_sclk``    group clock gate, on the port    34.04 ns    40 ns   DUT scan clock of groups 2 and 3
==========================  ===============================  ==========  ======  ======================================

In functional mode ``fabric_clk`` is asynchronous to the others. In shift
mode all trees are fed from ``clk_core`` and are timed as ``core_clk``
(section 6).

4.2 Divider
-----------

The two divider registers form a closed two-bit state machine on the core
clock with no input from other registers. The half-rate register toggles on
every core edge. The quarter-rate register toggles on the edges at which the
half-rate register rises. Both are cleared by the synchronized core reset.
The following table gives their values after each core edge from the
release of reset.

===========  ============  ===============  =====================
core edge    ``half_clk``  ``quarter_clk``  rising edges
===========  ============  ===============  =====================
(reset)      0             0
1            1             1                half and quarter
2            0             1
3            1             0                half
4            0             0
5            1             1                half and quarter
===========  ============  ===============  =====================

The sequence repeats every four edges. Every quarter-rate rising edge is
therefore a half-rate rising edge, from the first divided edge after reset.
The divider registers take an early tap of the core tree (section 10), and no
other register reads them.

4.3 Phase signals and the phase rule
------------------------------------

A second state machine, identical to the divider, runs on the balanced core
tree and is released by the same reset edge. From it come ``half_phase`` and
``quarter_phase``, which are high in the core cycle that ends on a rising
edge of the half-rate or quarter-rate clock. In the state of that machine,
``half_phase`` is the inverse of its half-rate bit, and ``quarter_phase`` is
high when both bits are 0.

A core register that feeds a divided register loads only in a cycle in
which the phase signal of the destination clock is low. These are the
holding entries, the holding pointers and the commands from the scheduler
to a group. The rule is needed because the divided clocks are register
outputs. In RTL simulation a divided register then samples on a shared edge
after the core registers have changed, while in silicon it samples their old
values. Under the rule no such register changes on a shared edge, so RTL and
gates agree. The testbench asserts the rule on each such register.

The rule also gives each core-to-divided transfer one full core cycle from
launch to capture, which the default single-cycle check of the timer covers.
In the other direction, a fail bit is counted at the edge that ends its group
cycle, two or four core cycles after its launch, and the timer checks it
against the nearer core edge one cycle after launch. No multicycle path is
therefore needed.

5. Resets
=========

The two reset domains behave as follows when reset alone. No port accepts a
transfer while the logic behind it is in reset, as the Interface
Specification, section 6, states from the ports' side.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - reset
     - assertion and release
     - while asserted, and until released
   * - ``rst_core_n``
     - asserted asynchronously, released through a two-stage synchronizer on
       ``clk_core`` (bypassed when ``test_mode`` is 1)
     - ``fill_ready`` and ``req_valid`` are 0. ``gN_stim``, ``gN_stim_oe``,
       ``gN_se`` and ``gN_sclk`` are 0. Both divided clocks are low. All
       groups are idle, and slot pointers, counters and registers take their
       reset values. The fabric side keeps answering, with ERROR.
   * - ``hresetn``
     - synchronous to ``hclk``, clears the fabric side of the bridge directly,
       with recovery and removal timed
     - The fabric side is cleared and samples the first address phase after
       the reset. Streaming, counters and registers run on. A write in
       flight takes effect once or not at all (Interface Specification,
       section 6.3).

The divided domains are reset by the synchronized core reset. The core side
of the bridge accepts a request only after it has seen the fabric's request
level low since the core reset. Its request synchronizer is therefore reset to
the request-high value, so that only a low level sampled from the fabric can
arm it. Until it is armed, the core side drives its ready level low, and the
bridge answers ERROR to any access. The core-side read-data register is
not reset, so that a reset after an acknowledge cannot clear the data that
the fabric is about to return.

The fabric side's acknowledge and ready synchronizers are reset to their
high values for the same reason. After a fabric reset alone, the first
access waits in its data phase, with ``hreadyout`` low, until the bridge has
sampled the acknowledge low, and is then carried out. The bridge therefore
never takes an acknowledge that was left high from before the reset as the
answer to a new request, even after a one-cycle ``hresetn`` pulse.

The pattern-memory controller must be reset with ``rst_core_n`` and discard
all requests that it had accepted, with their fill words (Interface
Specification, section 3.3).

6. Modes
========

The block has two modes, ``func`` and ``shift``, which differ as follows.

================================  ==================================  ===================================
item                              ``func``                            ``shift``
================================  ==================================  ===================================
``test_mode``                     0                                   1
``test_se``                       0                                   free (shift and capture)
``clk_core``                      117.5 MHz                           25 MHz
half, quarter and fabric trees    dividers and ``hclk``               ``clk_core`` through matched taps
core reset synchronizer           in use                              bypassed
timed as                          four clocks and forwarded clocks    ``clk_core`` at 40 ns, group copies
================================  ==================================  ===================================

In shift mode each divided clock mux takes its shift input from the divider
registers' tap through an ``sg13g2_dlygate4sd2_1``. Its delay matches
the divider's clock-to-output within 0.02 ns at both corners (0.34 against
0.36 ns at slow, 0.16 against 0.17 ns at fast, into 5 fF). An
``sg13g2_buf_1`` would be 0.22 ns short at slow and 0.10 ns at fast. The
fabric mux takes a tap of the core tree chosen so that the fabric sinks land
on the core sinks. Each tree thus keeps its functional latency in shift mode.

The shift constraints hold ``test_mode`` at 1 and leave ``test_se`` free.
The timer then checks shift paths and capture paths together at 40 ns. All
trees trace back to ``clk_core`` in this mode, so capture paths between the
core and fabric trees get setup and hold checks like any other. The half
and quarter trees carry undivided copies of ``clk_core`` (``half_clk`` and
``quarter_clk`` on the mux outputs), and the group ports are timed against
them as in functional mode. The group trees land about 1.2 ns ahead of the
mean core arrival, so budgets counted from ``core_clk`` made hold repair
pad every group output, which moved the outputs 0.73 to 0.86 ns away from
their forwarded clocks (run r04). The functional constraints hold
``test_mode`` and ``test_se`` at 0.

7. Crossings
============

The following table lists the crossings between clocks and how it is
timed.

.. list-table::
   :header-rows: 1
   :widths: 20 32 48

   * - crossing
     - paths
     - timing
   * - ``core_clk`` to ``half_clk``, ``quarter_clk``
     - holding entries to shift registers, holding pointers, group commands
     - synchronous, single cycle, no exception (section 4.3)
   * - ``half_clk``, ``quarter_clk`` to ``core_clk``
     - fail bits, group status
     - synchronous, single cycle, no exception
   * - ``core_clk`` and ``fabric_clk``, both ways
     - request, acknowledge and ready levels through ``sds_sync2``, address,
       write data and read data beside them
     - In ``func``, ``set_max_delay 8.51 -ignore_clock_latency`` and
       ``set_false_path -hold`` on these paths. In ``shift``, one clock and
       no exception.
   * - ``rst_core_n`` to the reset synchronizer
     - asynchronous assertion
     - In ``func``, bounded as above. In ``shift`` the synchronizer is
       bypassed, and ``rst_core_n`` is a core input with 10 ns of input delay
       whose recovery and removal are timed.

There is no false path and no multicycle path between the core and divided
clocks. Only the fabric crossing uses synchronizers, in a four-phase
handshake. Its bound of one core period is chosen because the address and
data words are launched no later than the level that they travel with, and
stay unchanged until that level has passed two synchronizer stages. With
their delay under one core period they are settled before the far side
uses them.

8. Floorplan
============

8.1 Outline
-----------

The outline is a rectangle of width ``W`` and height ``H = W / 1.5``.
Utilization counts the standard-cell area after scan insertion (``A``) and
the eight SRAMs (8 x 150,102.4 = 1,200,819 um2) over the core area less the
keep-out, and starts at 52%. The keep-out is 200 x 200 um at the northeast
corner of the die, and 35,800 um2 of it lies inside the core::

    W x H = (A + 1,200,819) / 0.52 + 35,800 um2

The following table gives the outline for the planned cell area and for the
two estimates of section 13.

===================  ===========  ===============  ===========  ============  ============
case                 A (um2)      W x H (um)       fill strip   east strip    cell density
===================  ===========  ===============  ===========  ============  ============
planned              700,000      2,353 x 1,569    60 um        624 um        29%
``SLICE_DEPTH`` 2    781,000      2,402 x 1,601    60 um        673 um        30%
``SLICE_DEPTH`` 3    951,000      2,502 x 1,668    60 um        773 um        32%
===================  ===========  ===============  ===========  ============  ============

The macro row sets a lower bound. A 60 um fill strip, two SRAM columns, the
100 um gap and a 600 um east strip need 2,329 um of width, which the formula
reaches at 661,000 um2 of cells. Below that the outline stays at
2,329 x 1,553 um and utilization falls under 52%. Cell density outside the
SRAMs and the keep-out is about 30%, which leaves room for the 15 to 20% that
the clock tree and repair add and for the channels' routing. The outline is
set at first synthesis.

8.2 SRAM columns and channels
-----------------------------

The SRAM is 784.48 x 191.34 um. All its signal pins lie on Metal2 along its
bottom edge, with address and clock near the middle (376 to 409 um from its
west end) and data across the width (3 to 781 um). It blocks Metal1 to Metal3
over its whole area, and Metal4 carries its supply pins from edge to edge.
No signal therefore crosses it vertically, and only Metal5 crosses it
horizontally.

The SRAMs stand in two columns of four, ten rows (37.8 um) below the north
edge of the core. In each column two facing pairs share a horizontal pin
channel of 110 um, with the upper SRAM in R0 (pins down) and the lower one
in MX (pins up), and the pairs stand back to back. A column is
4 x 191.34 + 2 x 110 = 985.36 um tall without a gap between the pairs.
Snapping each SRAM to the 3.78 um rows widens the channels to 111.06 um,
and the pairs stand 5.22 um apart, the first row boundary beyond the kit's
1.8 um n-well spacing (rule NW.b1), so a column is 992.70 um tall. The
channels of the two columns are aligned, and a 100 um gap separates the
columns. One row along each pin edge is kept free of cells for the pin
escapes, and the gap is kept free of cells for wiring.

Each channel holds the address, write and read-data registers of its two
SRAMs directly under their pins (2 x 140 flops) and their hold delay cells
(2 x 149), about 22,400 um2 in 86,300 um2. Its height is set by routing.
Read data leaves each channel eastward, and a centre channel also carries
the west column's read data, about 290 wires at its east mouth. A 110 um
channel has 262 tracks on each of Metal3 and Metal5, 524 in all, before
cell pins and the 15 or so Metal5 tracks that the straps take. West-column
data can also continue on Metal5 over the centre SRAMs. The 100 um gap has
208 tracks on each of Metal2 and Metal4 for the jog of the west-column data
and the address lines from the scheduler.

8.3 Regions
-----------

The regions are placed as follows, with ``x`` from the west edge and ``y``
from the south edge of the core. Section 8.4 gives the areas that the
placement holds each unit to.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - region
     - place
     - contents
   * - fill strip
     - ``x`` 0 to 60 um, full height
     - fill unit (fill input register, address check, write steering) and
       the fill and request port buffers
   * - west column
     - east of the fill strip, ``y`` from ``H - 1,027`` to ``H - 38``
     - four SRAMs and two channels, each channel with the registers and
       hold delay cells of its two banks
   * - gap
     - 100 um between the columns
     - vertical wiring, column-to-column jogs
   * - centre column
     - east of the gap, same rows as the west column
     - four SRAMs and two channels, as in the west column
   * - north rows
     - the ten rows above both columns
     - no logic, routing only
   * - east strip
     - ``x`` from 1,729 um to ``W``, ``y`` from 0 to ``H - 200``
     - 80 um kept clear beside the channel mouths, then the crossbar and
       lane registers, then groups 0 to 3 stacked from the south, each a
       quarter of the strip's height and 515 um wide at the east edge
   * - keep-out
     - ``x`` from ``W - 200``, ``y`` from ``H - 200``
     - nothing (the ASIC's fuse bank)
   * - south band
     - below the columns, 639 um tall
     - scheduler south of both columns, registers and AHB bridge east of
       it beside the AHB ports, fail counters between the two, clock and
       reset unit

Width beyond the planned outline goes to the east strip, because the pin
buffers are what grows with ``SLICE_DEPTH``.

8.4 Placement areas
-------------------

Global placement holds each group, the crossbar, the cells of each pair of
banks and the fill unit to an area of its own. A unit's cells are its
registers and the logic that feeds only them. The placer also keeps every
other cell out of these areas, so the areas alone decide where each unit
stands. The areas are removed before legalization, so that the clock
trees, repair buffers and hold cells added later can stand beside the cells
they serve.

Each group area spans a quarter of the east strip's height below the
keep-out (1,482.10 / 4 = 370.53 um) and reaches in from the core's east
edge as far as the group's cells need at 55% density. A group's cells come
to about 105,000 um2 after scan insertion, which gives 105,000 / 0.55 /
370.53 = 515 um. The flow computes each group's width from its own cells
(514 to 516 um). The 45% left free takes the group's share of the clock
trees, repair and hold cells, which bring the areas to 55 to 57% in run
r16, and the routing of the lane data and the shift chains. The crossbar
area fills the band between the clear 80 um at the channel mouths and the
group areas.

The following table gives each area in die coordinates, as the layout of
run r16 reports them, with the unit's cell area at global placement.

=================  ======================  ======================  ===========  =======
area               x (um)                  y (um)                  cells (um2)  density
=================  ======================  ======================  ===========  =======
group 0            2,000.0 to 2,515.2      11.3 to 381.9           105,000      55%
group 1            2,001.0 to 2,515.2      381.9 to 752.4          104,800      55%
group 2            1,999.4 to 2,515.2      752.4 to 1,122.9        105,100      55%
group 3            1,999.6 to 2,515.2      1,122.9 to 1,493.4      105,100      55%
crossbar           1,819.2 to 1,999.4      11.3 to 1,493.4         73,200       27%
channel of a pair  a column, 784.5 wide    a channel, 111.1 tall   22,500       26%
fill strip         10.1 to 70.1            11.3 to 1,682.1         31,600       32%
clear, north rows  70.1 to 1,739.2         1,642.9 to 1,682.1      none         0%
clear, mouths      1,739.2 to 1,819.2      650.2 to 1,493.4        none         0%
=================  ======================  ======================  ===========  =======

The scheduler, the registers, the AHB bridge, the fail counters and the
clock and reset unit have no area. In the placed netlist of run r14 a
group shares about 195 nets with the scheduler and 135 with its lanes, and
the scheduler 780 with the registers, 660 with the bridge and 500 with the
fill unit, so the placer puts the scheduler where these paths are
shortest, south of both columns, and the fail counters where the compare
bits and the bus read path meet. The row
under the keep-out east of ``W - 200`` has no VSS rail, because the rails
stop short of the keep-out's obstruction, and is blocked.

8.5 Pins and layers
-------------------

The ports are placed on the edges as follows.

=======  ====================================================  =====  ======
edge     ports                                                 count  layer
=======  ====================================================  =====  ======
west     ``fill_*``, ``req_*``                                 97     Metal3
south    AHB-Lite, ``clk_core``, ``rst_core_n``, ``hclk``,      110    Metal2
         ``hresetn``, in the east half
east     ``g0_*`` to ``g3_*``, south of the keep-out           56     Metal3
north    ``test_*``, west of the keep-out                      18     Metal2
=======  ====================================================  =====  ======

Each group has a quarter of the east edge below the keep-out, g0
southmost. Its 14 ports sit together, with ``gN_sclk`` in the middle of its
nine outputs, so that the wires from its two clock leaves to the ports are of
similar length. Signals route on
Metal1 to Metal5. TopMetal1 carries the vertical supply straps, and
TopMetal2 is left to the top.

8.6 Spare cells
---------------

Groups of spare cells stand over the logic areas, so that a later logic
fix can be made in the metal and via layers alone. Each group holds the
cells below, 15 in all, in two rows of 32.64 um (208.7 um2).

=====================  =====  ================================================
cell                   count  inputs
=====================  =====  ================================================
``sg13g2_nand2_1``     2      tied low
``sg13g2_nor2_1``      2      tied low
``sg13g2_inv_1``       2      tied low
``sg13g2_mux2_1``      1      tied low
``sg13g2_a21o_1``      1      tied low
``sg13g2_buf_4``       1      tied low
``sg13g2_sdfrbpq_1``   1      ``D``, ``SCD``, ``SCE`` and ``CLK`` low,
                              ``RESET_B`` high
``sg13g2_slgcp_1``     1      ``GATE``, ``SCE`` and ``CLK`` low
``sg13g2_tielo``       3      none, eight loads each
``sg13g2_tiehi``       1      none, the flop's ``RESET_B``
=====================  =====  ================================================

Every input is tied through a tie cell of its own group, and no tie cell
drives more than the library's fanout limit of 8. ``RESET_B`` is tied high
so that a glitch can never reset the flop. The clock pins of the flop and
the gate are tied low, so the spares draw no clock power, and every output
is open. The flop and the gate are on no scan chain (section 11).

Each logic area gets a grid of groups at a pitch of about 400 um: its width
and its height are each divided by 400 um and rounded, with at least one
column and one row. The areas are those of sections 8.3 and 8.4, with the
group areas 515 um wide, as the floorplan check counts them. The
following table gives the grid of each area.

==============  ===================  ======  ======
area            size (um)            grid    groups
==============  ===================  ======  ======
south band      1,669.1 x 638.9      4 x 2   8
crossbar        181.0 x 1,482.1      1 x 4   4
group 0 to 3    515.0 x 370.5        1 x 1   1 each
total                                        16
==============  ===================  ======  ======

The 16 groups hold 240 cells and 3,338 um2: 176 spare gates, 0.5% of the
34,377 synthesized cells, and 64 tie cells. No logic cell is more than
about 320 um from a group, the farthest being in the corners of a group
area.

A group stands at the centre of its grid cell, moved by whole sites or rows
to the nearest place that is clear of the SRAMs, the keep-out and the
TopMetal1 straps with 1 um on each side, since the rails' via stacks under
those straps take the pin tracks. Its cells are fixed on the sites of two
rows, in each row's orientation, after global placement and before repair
and legalization, so that global placement is the same as without them.
Every spare but the flop is kept from buffer removal and repair
(``dont_touch``), as are the tie nets that do not reach the flop. The flop
is not, because the tree builder stops on a kept flop. The flow checks after
placement, after the clock-tree repair and after the repair of the routed
design that each spare keeps its cell, its place and its ties.

A metal-only fix takes the unused cells of the nearest group. Each input
that the fix needs is cut from its tie net and wired to the fix's net, and
the output is wired to its loads. The cells stay where they are, so only the
metal and via layers change, which the fix's sign-off holds with the
``frozen`` check of the base layers. The ``buf_4`` can drive a long new
wire. A flop taken into use needs its clock from a leaf of its tree with a
free pin, since a leaf holds at most eight, or through the group's
``buf_4`` as a new leaf, and it stays off the chains with its scan enable
low. A tie cell whose loads have all been taken is left in place.

9. Power grid
=============

The grid uses the following layers. ``VDDARRAY!`` of each SRAM joins
``VDD``.

===========  ==========  ===================================================================
layer        direction   use
===========  ==========  ===================================================================
Metal1       horizontal  rails, 0.44 um, on every cell row (3.78 um)
Metal4       vertical    SRAM supply pins ``VDD!``, ``VDDARRAY!``, ``VSS!`` (in the macro)
Metal5       horizontal  straps, 2 um, each net every 75.6 um over the core and every
                         40 um over each SRAM, crossing its Metal4 supply pins
TopMetal1    vertical    straps, 2.2 um, each net every 75.6 um, the block's supply pins
TopMetal2    horizontal  the top's straps, crossing the TopMetal1 straps
===========  ==========  ===================================================================

The Metal1 rails join the TopMetal1 straps by via stacks at each crossing,
and the Metal5 straps join them where they cross. No strap of any layer
enters the keep-out, and no cell row is drawn in it.

Static IR drop is at most 3% of the supply on each rail, 36 mV at 1.2 V,
fed at the points where the top's TopMetal2 straps cross the block's
TopMetal1 straps. Sign-off feeds each rail at those crossings in rows 200 um
apart. At an estimated 40 mW (33 mA), a TopMetal1 strap collects about
0.7 uA per um, and its drop between feeds 200 um apart is about 0.03 mV.
Fed only at the north and south ends it would be about 2 mV. The drop along
a Metal1 rail between straps is about 0.01 mV. The static drop is therefore
set by vias and by the SRAMs' local current, and is expected at a few mV.
These figures are estimates, and the power figure rests on typical power
data of the SRAM.

10. Clock trees
===============

The core tree is rooted at ``clk_core`` on the south edge. It drives about
7,000 sinks at ``SLICE_DEPTH`` 2. The library's fanout limit of 8 binds
clock nets too, which gives five levels of buffers below the trunk. An
``sg13g2_buf_8`` drives 55 to 100 fF in 0.18 to 0.22 ns at slow. Five such
levels and a trunk of about 1.5 mm come to about 2.0 ns, against a limit of
2.7 ns (estimate).

The two divider registers take an early tap from the first branch of the
core trunk, and they are left out of core balancing. The divided path adds
the divider's clock-to-output (0.36 ns at slow into 5 fF,
``sg13g2_sdfrbpq_1``) and the bypass mux, so the tap must arrive that much
ahead of the core leaves for the divided sinks to land on the core sinks. The
divided trees must land within 0.6 ns of the core sinks over the crossing
registers, in both modes and at both corners. Their insertion delay is at
most 3.2 ns from the core root.

The two crossing directions pull opposite ways at the fast corner. A holding
bit reaches its shift register 0.26 ns after the core edge (clock-to-output
0.17 ns, load mux 0.09 ns), and the hold requirement of the shift register is
-0.09 ns. After derates and uncertainty, hold is met without padding while
the divided sinks land no more than about 0.2 ns after the core sinks. Each
further 0.1 ns costs delay cells on each of the 2,048 core-to-divided
bits (4,096 at ``SLICE_DEPTH`` 3), while divided sinks that land early cost
padding only on the fewer than 100 paths back to the core. The tree is
therefore built to land the divided sinks between 0.3 ns before and 0.2 ns
after the core sinks over the crossing registers.

Skew within each clock is at most 0.6 ns over register pairs that share a
timing path.

The tree builder's insertion moves with the netlist, by up to 0.4 ns
between two builds that differed in a few registers, so no fixed root delay
holds these bounds. After the trees are built, the flow measures the median
sink arrival of the core, half-rate and quarter-rate trees at the slow
corner on placement estimates, and puts delay cells at the roots of the
early trees until every median lies within 0.05 ns of the latest one. The
core tree is held back only until its latest sink reaches 2.78 ns on these
estimates, which routes to about 2.58 ns against the limit of 2.7 ns. The
shift-mode fabric tap is brought to the core median, and each group's
output registers with the clock gate of its ``gN_sclk`` to the median of
their tree, because the port budgets count from the tree's mean arrival.

Clock gates are ``sg13g2_slgcp_1`` cells behind ``sds_clkgate``, with their
test enable on ``test_se``. The forwarded clock of each group comes from such
a gate on the group clock. The gate and the nine output registers of the
group hang from two matched leaves of one parent buffer placed at its
ports, the gate and four registers on one and five registers on the other,
because ten clock pins on one leaf would break the fanout limit. The
clock-to-output of the gate (0.19 ns at slow, 0.10 ns at fast) is 0.17 and
0.07 ns shorter than that of the registers, so the outputs follow
``gN_sclk`` by about that much plus the mismatch of the port wires. Each
``gN_sclk`` and each group output leaves through an ``sg13g2_buf_4`` one
cell from the east edge. These port buffers go in after the trees, since
buffers added before them moved the trees by 0.4 to 0.5 ns (run r05), and
they and the port nets are then held, so that no repair puts a cell
between a group register and its port buffer.

The fabric tree is small (about 90 sinks) and is fed from ``hclk`` through
the fabric mux.

11. Scan
========

Every flop is a scan flop. The flops form eight chains, ``test_si[c]`` to
``test_so[c]``, balanced within 5%, at about 1,220 flops each at
``SLICE_DEPTH`` 2 and 1,470 at ``SLICE_DEPTH`` 3. One load of the longest
chain at 25 MHz then takes 49 or 59 us. The spare flops and clock gates
(section 8.6) are on no chain, with their scan enables tied low.

The chains are stitched by location after the first global placement. Each
chain keeps to one clock tree where balance allows, and a lockup latch
(``sg13g2_dllrq_1`` with ``RESET_B`` tied high) stands wherever it changes
tree. No chain ends on the first stage of a synchronizer. Hold is repaired in
both modes. The clock gates pass the clock while ``test_se`` is 1, so that
the registers behind them shift with the rest.

Each SRAM has ``A_BM`` tied high, so that all bits are written, its BIST inputs
tied inactive, and ``A_DLY`` tied high as its datasheet requires. The scan
ports are in the RTL from the start, with ``test_so`` tied to 0 until the
chains are stitched.

The scan ports are timed against ``core_clk`` with a quarter of the period
each way, because the tester reaches them through the repeaters of the ASIC
top. That is 10 ns in shift mode, on ``test_si``, ``test_se``, ``test_so``
and ``rst_core_n``, and 2.13 ns in functional mode on ``test_si`` and
``test_so``, where the scan flops still check their scan inputs.

12. Timing budgets
==================

Setup is met at the slow corner with 5% derates on cells and nets, early and
late, and hold at both corners. The following table recomputes each budget
of the architecture from the Liberty tables of the PDK. Cell figures are
taken at a clock slew of 0.15 ns, and flop clock-to-output into 6 to 15 fF
(``sg13g2_sdfrbpq_1``, 0.37 to 0.42 ns at slow, 0.17 ns at fast).

.. list-table::
   :header-rows: 1
   :widths: 20 22 40 18

   * - path
     - first estimate
     - recomputed
     - difference
   * - SRAM clock to read-data register
     - 8.51 - 0.26 - 6.6 x 1.05 = 1.32 ns for wire, setup and skew
     - 8.51 - 0.26 - 6.48 x 1.05 = 1.45 ns. Less the register's setup of
       0.32 ns, 1.13 ns remain for wire and skew.
     - clock-to-output 6.48, not 6.6 ns. 6.6 ns needs a clock slew above
       0.35 ns or 30 fF of load.
   * - register to SRAM input, hold at slow
     - 1.05 ns on ``A_DIN``, 1.0 ns on ``A_ADDR``, two delay cells per
       input, 1,200 cells
     - Hold is 1.03 ns on ``A_DIN``, 0.91 ns on ``A_ADDR`` and 0.44 to
       0.48 ns on ``A_WEN``, ``A_MEN``, ``A_REN``. With 0.35 ns of
       clock-to-output, 0.05 ns of uncertainty and a 0.1 ns margin,
       ``dlygate4sd3_1`` plus ``dlygate4sd1_1`` (0.86 ns after derate) serve
       each data and address input and one ``dlygate4sd2_1`` each control
       input. That is 149 cells per SRAM, 1,192 in all, 18,400 um2.
     - ``A_ADDR`` needs 0.1 ns less. Count unchanged.
   * - register to SRAM input, hold at fast
     - (not given)
     - Hold is 0.38 to 0.40 ns. The same cells give 0.42 ns plus 0.17 ns of
       clock-to-output.
     - met with the slow-corner cells
   * - crossbar, read register to lane register
     - about 3.5 ns of 8.51 ns
     - clock-to-output 0.42, 2.8 mm of wire with ``buf_8`` every 600 um
       1.31, 8:1 select 0.56, setup 0.32 ns. With derate and uncertainty,
       3.0 ns (estimate).
     - 0.5 ns less
   * - fill and request inputs
     - 8.51 - 0.26 - 3.4 = 4.85 ns
     - 4.85 ns, less an input buffer (0.19) and setup (0.32), leaves 4.3 ns
       of wire to the first register
     - none
   * - ``fill_ready``, ``req_valid`` and other core outputs
     - 8.51 - 0.26 - 3.8 = 4.45 ns
     - 4.45 ns, less clock-to-output and an output buffer, leaves 3.8 ns of
       wire
     - none
   * - group outputs
     - 17.02 - 0.51 - 7.7 = 8.81 ns (half-rate)
     - 8.81 ns half-rate, 34.04 - 1.02 - 15.3 = 17.72 ns quarter-rate. The
       0.5 ns alignment with ``gN_sclk`` binds instead. Output hold against
       ``gN_sclk`` at fast is about 0 ns without padding, so each data
       output gets one ``buf_1`` (0.09 ns at fast, 0.18 ns at slow), which
       leaves the outputs 0.35 ns behind the clock at slow.
     - alignment and hold bind, one buffer per data output
   * - group inputs (``gN_resp``)
     - (not given)
     - 17.02 - 0.51 - 8.5 = 8.01 ns half-rate and 34.04 - 1.02 - 17.0 =
       16.02 ns quarter-rate, less setup
     - none
   * - AHB-Lite inputs and outputs
     - (not given)
     - 20 - 0.6 - 10 = 9.4 ns each way
     - none
   * - holding entry to shift register
     - one core cycle, hold at fast with the divided trees later
     - Setup has 6.4 ns to spare with the divided sinks 0.6 ns early. Hold
       needs no padding while the divided sinks land at most 0.2 ns after the
       core sinks at fast (section 10).
     - tree target of 0.2 ns

Port budgets count from the mean clock arrival at the port registers. The
figures of this section are derived from the Liberty and LEF files of the
PDK and the wire model of the flow only. No synthesis or layout has yet been
run to confirm them.

13. Sizing
==========

``SLICE_DEPTH`` is the number of slices buffered per pin, counting the shift
register. It is 2 or 3, chosen at first synthesis to come nearest 31,000
cells, and both values are tested. The following table estimates flops,
other cells and area at ``SLICE_DEPTH`` 2 from the register inventory, with
63.5 um2 per scan flop, 18.1 um2 per ``mux2``, 38.1 um2 per ``mux4`` and
9 um2 for other logic.

=====================  =======  ===========  ===========
unit                   flops    other cells  area (um2)
=====================  =======  ===========  ===========
pin buffers (32)       4,288    2,700        315,000
groups (4)             240      400          19,000
banks (8)              1,120    1,260        90,000
crossbar and lanes     552      1,600        84,000
fill                   90       200          8,000
scheduler              1,650    3,000        132,000
fail counters          256      350          19,000
registers              1,400    1,500        102,000
AHB-Lite bridge        140      250          11,000
clock and reset        6        10           1,000
total                  9,742    11,270       781,000
=====================  =======  ===========  ===========

At ``SLICE_DEPTH`` 3 a second holding entry adds 2,048 flops, 2,048 select
muxes and some control, about 4,400 cells and 170,000 um2. The clock tree
and repair add about 1,400 clock buffers and 2,500 other buffers, most of
them on the long read-data wires. The estimate is therefore about 25,000
cells at ``SLICE_DEPTH`` 2 and 29,000 at ``SLICE_DEPTH`` 3, which points to
3. The cell count, the choice of ``SLICE_DEPTH`` and the outline are set at
first synthesis.

The first synthesis (run r01) gave the counts below, at the slow corner.
The estimate above was low by about 9,000 cells, mainly in the scheduler's
per-pin slice counts and copied configuration and in the crossbar's select
logic.

=============  =======  ========  ===============  ======  ================
SLICE_DEPTH    cells    buffers   without buffers  flops   cell area (um2)
=============  =======  ========  ===============  ======  ================
2              34,279   2,295     31,984           10,677  749,606
3              39,247   2,422     36,825           12,861  882,136
=============  =======  ========  ===============  ======  ================

``SLICE_DEPTH`` is therefore set to 2, which comes nearest 31,000 cells.
Counting each flop at its scan twin's area gives 955,503 um2 of cells, and
the outline formula of section 8.1 then gives a core of 2,505.12 x
1,670.76 um and a die of 2,525.28 x 1,693.44 um at 51.96% utilization. The
east strip is about 776 um wide rather than 600 um.

14. Verification and sign-off
=============================

The RTL was frozen at commit ``cccf5cb``, once the first routed sign-off
(run r04) called for no RTL change. Every later RTL change needs a reason
from a report, a review or a failing test, named in its commit message.
One change followed. The bridge's core side waits 12 core cycles after a
core reset before it arms, because ``+test=reset_access`` showed a write
answered ERROR and still performed (Namaka-SDS Design Review, row V-1).

14.1 Testbench
--------------

The self-checking testbench is written from the Interface Specification,
apart from the RTL, and checks the ports against a reference model. Each of
the following runs is made at ``SLICE_DEPTH`` 2, and ``+test=coincidence``
and ``+test=workload`` at 3 as well. Each run also checks
the RTL assertions of the phase rule (section 4.3) and of the divider
sequence (section 4.2), and the request port's handshake, with the port
held while ``req_valid`` is low (Interface Specification, section 3.1).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - case
   * - ``+test=workload``
     - all groups shifting equal chains, multiples of 32, at least 8,192
       shifts on half-rate and 4,096 on quarter-rate groups. Gives the
       throughput figures below and the activity for power.
   * - ``+test=core_reset``
     - ``rst_core_n`` alone in mid-traffic and in each phase of the AHB
       handshake, with an access in the first cycle after release
   * - ``+test=fabric_reset``
     - ``hresetn`` alone in mid-traffic, including a one-cycle pulse in each
       handshake phase, with an access in the first cycle after release
   * - ``+test=reset_fills``
     - fill words of requests made before a core reset, with slot 0
       outstanding
   * - ``+test=fill_order``
     - fills in request order per pin and interleaved across pins, with
       repeated and out-of-order words dropped and counted
   * - ``+test=coincidence``
     - all 32 pins at one slot number, a fill and a read on one bank in one
       cycle, and out-of-order return at ``SLICE_DEPTH`` 3
   * - ``+test=chains``
     - chain lengths below ``SHIFT_LEN`` and not multiples of 32 (33 among
       them), streams continuing across loads
   * - ``+test=fails``
     - mismatches under the mask, saturation at 0xFFFF, a write and a count
       in one cycle
   * - ``+test=underrun``
     - a controller stall at a slice boundary, with wait cycles,
       ``STATUS.UNDERRUN`` and ``STATUS.WAITING``, and no bit lost or
       repeated
   * - ``+test=registers``
     - the register map, ERROR on sizes other than a word, unmapped
       addresses, write-1-to-clear
   * - ``+test=random``
     - random configurations and traffic against the reference model

The workload run prints two figures.
``FIGURE drain_words_per_kcycle N`` is the number of parallel loads into the
32 shift registers over exactly 16,384 core cycles, starting on a
quarter-rate rising edge, times 1000 / 16,384. It must be at least 375.
``FIGURE fill_words_per_kcycle N`` is the number of fill words accepted per
1000 core cycles over a burst of at least 1,024 words offered in each cycle
inside the drain window after a controller stall, counted from the first word
offered while ``fill_ready`` is high. It must be 1000.

Benches of their own run beside these, as ``signoff/bench.toml`` lists,
each at both slice depths. ``scan_reset_tb`` pulses the core reset in
scan test at each core phase, and ``fail_saturation_tb`` counts every fail
counter into saturation. ``fill_burst_tb`` runs all groups behind a
controller that sends its ready words bank by bank, with stalls, and must
show no wait cycle after a group's first shift and 375 slices per 1000
core cycles over 94 quarter-rate slice periods (12,032 core cycles). Its
``+test=lone_pin`` case gives each lane a single active pin.
``scan_shift_tb`` shifts 300 cycles in the RTL with ``test_se`` 1, then
applies the scan-test reset and checks a functional run exactly.

14.2 Project checks
-------------------

The sign-off command (``signoff``, configured in ``signoff/namaka_sds.toml``
with the modes ``func`` and ``shift``) checks the testbench on RTL and
netlists, equivalence, crossings, timing, electrical limits, layout, power
and IR drop, DRC and LVS. Scripts of the project cover the rest, as
follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - check
     - pass condition
   * - scan shift simulation through every chain
     - a pattern shifted through each chain of the netlist arrives intact
   * - four-state reset and divided-edge check (``tools/fourstate.sh``)
     - no control output is unknown after reset, and each quarter-rate
       rising edge falls on a half-rate rising edge from the first divided
       edge after reset
   * - core-to-divided skew over the crossing registers
     - within 0.6 ns in both modes at both corners, with each exception
       between these clocks listed with its reason (none expected)
   * - insertion delay from the core root
     - core at most 2.7 ns, divided at most 3.2 ns
   * - forwarded-clock alignment
     - each group output within 0.5 ns of its ``gN_sclk`` at both corners
   * - floorplan and scan targets
     - utilization, keep-out, pin sides, macro orientation, eight chains
       within 5%, routing layers, at least 90% of each group's registers
       in its area (section 8.4) and only bank registers in the channels
       and the north rows (clock gates that the tree step fixed there are
       listed apart), and in each logic area at least its grid's count of
       spare groups, each with its cells, ties, open outputs and a fixed
       place on the rows clear of the straps (section 8.6), failing on a
       copy with group 2 moved out and on a copy without the spares of
       group 2's area
   * - proofs of the lost-reset mutants that the sign-off leaves undecided
       (mutants 7 and 10)
     - each unit with the mutant equal to the original at its outputs in
       functional mode, and three broken inputs failing with a
       counterexample

14.3 Runs
---------

CI runs on every landing. It runs ``signoff run --only lock,design,bench``,
with mutants from the first landing whose testbench passes and coverage from
RTL freeze. It then runs the flow through global placement, which fails on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply, and proves the last netlist of that flow
equal to the RTL. It also runs ``signoff run --early`` on the placed design
and the floorplan and scan target check with its runs on two damaged
copies, and the proofs of the lost-reset mutants. For release 1.2 it applies the
patches, runs ``lock``, ``design`` and ``bench`` of the ECO's configuration,
and builds the ECO on the routed release 1.1 database and proves its netlist
equal to the patched RTL.

``make signoff`` rebuilds the block from a clean checkout to GDS outside CI
and runs the sign-off command and the scripts above. It then builds the
release 1.2 ECO on that database and runs its configuration
(``signoff/namaka_sds-eco1.toml``) and the same scripts on the ECO's
layout. Until one such run
passes, each miss is listed in ``signoff/pending`` with its figure. Each run
is recorded with its commit and figures in the run table of the repository.

15. Release 1.2
===============

15.1 Change
-----------

Release 1.2 adds a group fail summary to ``STATUS`` and reads version 2 in
``ID`` (Namaka-SDS Interface Specification, sections 5.2 and 6.4). Both are
combinational terms of the register read mux in ``sds_regs``, so the change
adds no port, clock, flop, crossing or SRAM. ``FAIL[g]`` is the OR of the 64
counter bits of group ``g``'s four scan-out pins. The only registers whose
next state changes are bits 8, 9 and 12 to 15 of the bridge's read-data
register (``u_ahb.read_q``), which samples the read mux on the core clock
when the bridge strobes a read. The crossing of that register to the fabric
clock is unchanged, because it is held from the strobe until the
acknowledge, as every read bit is.

Release 1.1's layout is frozen, so the change is made as an ECO on its
routed database. ``rtl/`` and ``tb/`` stay as they are, and make still
rebuilds release 1.1 from them. The RTL, model and testbench changes are
patches in ``eco/`` that make applies to a copy in the build folder.
After release 1.2 the patches were merged into ``rtl/`` and ``tb/``, and
the ECO is rebuilt only from release 1.2's commit (``e92de2e``).

15.2 ECO steps
--------------

The ECO runs as a make stage on a copy of release 1.1's routed database and
saves a database after each step.

1. The patched RTL is synthesized with the project's synthesis script and
   settings, as release 1.1 was.
2. The changed registers are found by an equivalence check of release
   1.1's synthesized netlist against the patched one, with registers
   paired by name. Synthesis restructures logic far from the change (a
   structural comparison of the cones flags 5,878 of 10,681 registers), so
   only a functional comparison finds the six bits of section 15.1. The
   check must list every compare point that differs, and the stage fails
   on any difference that is not a register's data input.
3. The union of the changed registers' fan-in cones, cut at registers,
   ports and macros, is copied from the patched netlist into the database.
   Register and port names match between the netlists, while gate and net
   names do not, so the cone's inputs are joined to the nets of the same
   registers and ports in the database, and each register's data pin is
   moved to the copy's output. Cells that then drive nothing are removed,
   repeatedly, which takes out the old cone as far as it served only the
   changed registers. The address decode of the read mux is shared with
   the other 26 read bits, so most of it stays, and the copy adds its own.
4. The new cells start at the mean place of the pins they connect to and
   are legalized with every start cell locked. The copy adds loads to
   address register outputs that already drive up to the fanout limit
   (``cross_addr_q[3]`` from 8 to 13), so a load repair buffers the nets
   that the ECO touched. Every other net, and every start cell, is held
   unchanged in that repair.
5. Only the nets whose pins changed or moved are routed again, globally
   and then in detail. Antennas are repaired, and timing and load limits
   are repaired on extracted wires where needed, as in release 1.1's last
   stage. Fill goes back in and the GDS is written.

15.3 Size and frozen items
--------------------------

The following table gives the bounds that the release 1.2 sign-off
configuration sets, with their reasons. The cone figures come from the
patched netlist of the ECO run.

==================  ==========================================================
figure              bound and reason
==================  ==========================================================
``cells_added``     the copied cones, plus buffers and antenna diodes that
                    the repairs may add
``cells_removed``   the old cones of the same registers
``cells_moved``     0, because every start cell is locked
``nets_rerouted``   the nets of the new cells, the register outputs that
                    gain a load (counters, address and configuration
                    registers), the changed data pins' nets and the removed
                    cells' input nets
==================  ==========================================================

Ports, pin shapes and order, outline, clock tree and the placement of every
start cell that stays are kept, and the frozen check compares each of them
with release 1.1's routed database.

16. Release 1.3
===============

16.1 Change
-----------

Release 1.3 is a base-layer revision with release 1.2's function, pins,
outline, SRAM places and power grid. It spends less power and cell area,
and carries the spare cells of section 8.6 for later metal-only fixes. The
following table gives its changes and their reasons. The figures behind
each reason come from the breakdown of release 1.2 (run r23) and the
trials of run r24.

==========================================  ==========================================================
change                                      reason
==========================================  ==========================================================
clock gate per configuration word           656 configuration bits, the fill-drop counter and the
(``sds_regs_word``), for the fill-drop      256 fail counter bits ran free on the core clock at
counter and per fail counter                about 5 uW each, 4.6 mW in all, and load seldom. A
                                            gate stands in for each load enable, so the enable
                                            multiplexers go too.
buffer after each root delay cell, counted  a delay cell alone at the core root drove the tree's
at 0.25 ns, and a buf_1 alone below that    first level and added 0.71 ns for 0.25 ns, and with
step                                        the buffer a dlygate4sd1_1 added 0.505 ns
divided trees 0.15 ns ahead of the core     hold on the core-to-divided crossing paths, which
tree (``CTS_DIVIDED_LEAD``; 0.13 and 0.15   are short, so their one core cycle of setup
ns at the port registers in run r25)        (section 4.3) pays for the lead
SRAM clock pins one level up the tree, and  the SRAMs' hold times (1.03 ns at slow on the data
a buf_1 behind each write-data gate         inputs) padded every input with two or three delay
                                            cells
hold repair on routed wires only, with a    sign-off's hold slack came within 5 ps of the margin
margin of 0.05 ns                           in releases 1.1 and 1.2, and placement estimates
                                            padded the SRAM inputs twice
routed repair's slew limit 1.5 ns           1 ns was set when setup at slow had 0.2 to 0.9 ns in
                                            hand
ports fixed from release 1.2's abstract     the pin placer moved 182 ports for the new netlist
                                            (``FIXED_PINS_LEF``)
==========================================  ==========================================================

The ``ID`` register still reads version 2, because the function is release
1.2's. Every RTL change is proved equal to release 1.2's RTL in functional
mode (``test_se`` and ``test_mode`` at 0) by ``make release-equivalence``,
which takes release 1.2's RTL from ``tests/cases/release-1.2`` and lets a
clock gate of the netlist stand for a load enable of the reference.

16.2 Bounds
-----------

The sign-off configuration binds release 1.3's figures as goals. Hold
cells are counted by the layout report, and the own checks bound them.

=====================================  ===================  =====================
figure                                 release 1.2 (r20)    release 1.3 bound
=====================================  ===================  =====================
power, ``func``, workload (estimate)   28.63 mW             at most 27.2 mW
cell area, spare cells included        1,044,487 um2        at most 1,013,000 um2
wire length                            5,404,000 um         at most 4,900,000 um
hold cells                             4,107                at most 3,000
setup slack, ``func``, slow            +0.876 ns            at least +0.30 ns
=====================================  ===================  =====================

The setup bound keeps 0.3 ns for metal-only fixes on this revision. Every
other target of sections 10 to 13 holds as in release 1.2.

17. Release 1.4
===============

17.1 Change
-----------

Release 1.4 mends two faults of release 1.3's RTL and is laid out anew with
release 1.3's floorplan, pins, power grid, spare cells and flow settings.
The following table gives the changes.

=====================================  =====================================================
change                                 reason
=====================================  =====================================================
a lane read refused in its window      a lane kept its refused read on the same bank, so a
gives way to the lane's next pin       bank written 16 to 32 cycles in a row held back the
(section 2.3)                          lane's other three pins, and groups waited with their
                                       slices in the banks (359.0 to 362.4 slices per 1000
                                       core cycles in ``fill_burst_tb``, run r30)
RTL checks of the scheduler, pins,     with ``test_se`` 1 every clock gate opens, so the
banks and crossbar off from the first  gated state is arbitrary until the next core reset,
scan-shift edge to the next core       and the checks stopped a scan-shift simulation
reset
=====================================  =====================================================

The second change touches only simulation code, which synthesis removes.
The ``ID`` register still reads version 2. ``make release-equivalence``
proves the synthesized netlist equal, in functional mode, to release 1.2's
RTL with the lane change applied (``tests/cases/release-1.2``).

17.2 Bounds
-----------

Release 1.3's bounds of section 16.2 hold for release 1.4 unchanged, and
so does every other target of sections 10 to 13.
