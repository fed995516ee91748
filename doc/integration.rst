.. ==========================================================================
.. integration.rst : Namaka-SDS notes for the ASIC top owner
.. ==========================================================================

=============================
Namaka-SDS Integration Notes
=============================

1. Design
=========

Namaka-SDS is the scan-test data streamer of the tester channel ASIC, with
one instance on the chip. It is delivered as a hard macro in IHP SG13G2,
built flat and signed off as one level, ``namaka_sds``. Its ports, registers
and behaviour are given in the Namaka-SDS Interface Specification, and its
architecture, floorplan and budgets in the Namaka-SDS Specification. These
notes give what the top needs to place, supply, clock and connect it.

2. Hand-off views
=================

The block is handed over as the following views. They are built from the
final routed database, and each timing view is written in a session of its
own, so that the fast view does not carry slow clock-to-output figures.

=====================  ======================================================
view                   content
=====================  ======================================================
GDS                    full layout with the eight SRAMs merged
LEF                    outline, signal pins, TopMetal1 supply pins, and
                       obstructions on Metal1 to Metal5, none in the keep-out
Liberty, slow          1.08 V, 125 C, port timing with the internal clock
                       insertion included
Liberty, fast          1.32 V, -40 C (cells) and -55 C (SRAM), the same
netlist                routed Verilog with scan chains and lockup latches
SPEF                   one for each corner
SDC                    ``func`` and ``shift``, the block's own constraints
=====================  ======================================================

The block is not yet signed off. Until it is, each view comes from the best
routed database, and the figures of section 9 are to be filled from the
first routed run.

3. Outline, pins and keep-out
=============================

The outline is a rectangle of about 1.5:1, about 2,350 x 1,570 um as
planned. It is set at first synthesis. The ports lie on the edges as
follows.

=======  ==============================================================  ======
edge     ports                                                           layer
=======  ==============================================================  ======
west     fill and request ports (``fill_*``, ``req_*``)                  Metal3
south    AHB-Lite, ``clk_core``, ``rst_core_n``, ``hclk``, ``hresetn``,  Metal2
         in the east half
east     group ports ``g0_*`` to ``g3_*``, g0 southmost, south of the    Metal3
         keep-out
north    scan ports ``test_*``, west of the keep-out                     Metal2
=======  ==============================================================  ======

A 200 x 200 um keep-out at the northeast corner of the outline is left for
the ASIC's fuse bank, which holds the timing trims of the pin electronics.
The block places no cells, no signal wires and no power straps in it, and
its GDS and LEF have no shapes there on any layer. The fuse bank therefore
lies inside the rectangle of the block, and the placement checks of the top
must accept that one overlap. The keep-out meets the north and east edges,
so the top reaches the fuse bank without crossing the block.

4. Power
========

The block has one supply, ``VDD`` at 1.2 V, and ground, ``VSS``. Its supply
pins are vertical TopMetal1 straps, 2.2 um wide, one for each net every
75.6 um. The top joins them from its own horizontal TopMetal2 straps, by
TopVia2 where the two cross. The block leaves TopMetal2 free.

The block is signed off to a static IR drop of 3% of the supply on each
rail, measured from those crossings, with the crossings taken in rows 200 um
apart. The top's TopMetal2 straps must therefore cross the block's straps at
least that often. The top's own drop, from its pads to the crossings, adds
to the block's, and the chip's budget must allow for both. The power is
about 40 mW as estimated, and the block's drop a few mV. Both figures are to
be filled from the first routed run.

5. Clocks and resets
====================

The block needs two clocks and two resets from the top, as follows.

================  ==========================================================
port              source and use
================  ==========================================================
``clk_core``      ASIC clock generator, 117.5 MHz in functional use, 25 MHz
                  from the tester in scan test
``hclk``          fabric clock, 50 MHz, asynchronous to ``clk_core``, unused
                  in scan test
``rst_core_n``    core reset, asserted asynchronously, released inside the
                  block through a two-stage synchronizer
``hresetn``       AHB-Lite reset, synchronous to ``hclk``
================  ==========================================================

The half-rate and quarter-rate clocks are made inside the block, and no
divided clock enters it. The core tree inside the block has up to 2.7 ns of
insertion delay, and the Liberty views carry it. The top's clock tree must
allow for that latency at the ``clk_core`` pin when it balances the block
against the top's own registers on the fill and request ports.

6. Pattern-memory controller
============================

The controller drives the fill port and answers the request port (Interface
Specification, section 3). It must follow two rules.

* It is reset with ``rst_core_n``. On that reset it discards every request
  that it had accepted and every fill word still pending, because a word of
  an older request that arrives after the reset would otherwise be taken as
  the answer to a new one (Interface Specification, section 3.3).
* For each pin it returns the fill words in the order of the requests.
  Words of different pins may interleave freely (Interface Specification,
  section 3.2).

It may offer a word in every core cycle, since ``fill_ready`` is high in
each cycle outside core reset. The fill and request ports are timed with
3.4 ns of input delay and 3.8 ns of output delay on the core clock, and the
AHB-Lite ports with 10 ns each way on ``hclk``.

7. Pin electronics
==================

Each group forwards its shift clock on ``gN_sclk``. ``gN_stim``,
``gN_stim_oe`` and ``gN_se`` change with the rising edge of ``gN_sclk`` and
are edge-aligned with it at the ports, within 0.5 ns at both corners. The
pin electronics place the DUT's clock edge inside the window that follows
(Interface Specification, section 4.1). The block samples ``gN_resp`` at the
rising edge of its group clock that ends each shift cycle.

The group ports are timed as follows.

=============  ==========  ==============  =============
groups         clock       output delay    input delay
=============  ==========  ==============  =============
0 and 1        17.02 ns    7.7 ns          8.5 ns
2 and 3        34.04 ns    15.3 ns         17.0 ns
=============  ==========  ==============  =============

The group ports of a group are placed together at the east edge, so that
the top's wires to the pin electronics can be matched within each group.

8. Scan test
============

``test_mode`` is a static input. It is 0 in functional use and 1 for the
whole of a scan test, in which ``clk_core`` comes from the tester at 25 MHz,
every clock tree of the block is fed from it, ``hclk`` is not used, and
``rst_core_n`` acts directly on the registers. ``test_se`` is 1 while the
chains shift and 0 for capture. The eight chains run from ``test_si[c]`` to
``test_so[c]``. The scan ports have a quarter of the clock period each way,
10 ns at 25 MHz. In functional use ``test_mode``, ``test_se`` and
``test_si`` are held at 0.

9. Figures to be filled
=======================

The following figures are to be filled from the first routed run.

==================================================  ============================
figure                                              value
==================================================  ============================
outline (um)                                        to be filled
pin coordinates                                     to be filled (LEF)
core insertion delay at slow and fast (ns)          to be filled
alignment of group outputs to ``gN_sclk`` (ns)      to be filled
power in the workload (mW)                          to be filled
static IR drop of the block, each rail (mV)         to be filled
scan chain lengths (flops)                          to be filled
==================================================  ============================
