.. ==========================================================================
.. r02_clock_trees.rst : clock tree structure of namaka_sds
.. ==========================================================================

=================================
Run r02: clock tree structure
=================================

1. What ran
===========

The placed design of r01 was taken through the clock tree step alone, many
times, each tree judged by the project's insertion, crossing and skew
scripts on placement parasitics (``func`` and ``shift``, slow and fast). A
tree took about 10 s, so each fix was tried on its own before it went into
``flow/cts.tcl``.

2. Failures and fixes
=====================

**Divider balanced with the core sinks.** With the trees left to the tree
builder, the divider registers were balanced like any core sink at about
2.0 ns, and the divided trees started from there. Their sinks landed at
4.3 to 4.9 ns (half) and 4.4 to 5.0 ns (quarter) at slow, against 3.2 ns.
The divider output also drove a scan wire of 0.18 pF, which made its
clock-to-output 0.98 ns. The divider registers, their next-state gates, the
shift-mode taps and the clock muxes were moved beside ``clk_core``, the
registers' clock pins and the taps were moved to an early tap of their own
at the root, and every divider load but the mux went behind a buffer.

**Divided trees as deep as the core tree.** The divided trees leave their
muxes a clock-to-output and a mux behind the root, and were still about as
deep as the core tree, so the quarter-rate sinks came 0.6 ns after the core
holding registers. A ``buf_2`` and a ``buf_16`` at the core root
(``CTS_CORE_DELAY``) hold the core tree back by about 0.25 ns at slow. A
single delay gate there was tried first; it drove the root with a slew of
0.62 ns and put the core tree 0.6 ns later.

**Slew aim.** The builder aims leaves at about 84 ps of slew by itself.
Bounds of 0.16 to 0.20 ns put the core sinks 0.3 to 0.8 ns earlier at slow,
and 0.18 ns was kept, which leaves room under the 150 ps that sign-off
allows at the typical corner.

**Forwarded clocks.** The nine output registers and the clock gate of each
group stood 750 um from their ports. They are moved to the ports, hang from
two matched ``buf_4`` leaves of one ``buf_8``, and are held in place after
legalization, because timing repair had moved them 790 um back towards
their logic. Each register's scan path leaves through a buffer of its own.

**Clock gates far from their registers.** The placer had put some gates up
to 2 mm from the registers they clock (a group 3 shift gate in the
northwest corner). All 220 gates are moved to the middle of their registers
before the trees are built.

**Inverter cloning after the hook.** The flow clones tree inverters next to
their loads after the hook returns. On these trees it merged leaves behind
the gates (15 loads on one) and put the core tree 0.85 ns and the
quarter-rate tree 0.5 ns later at slow. The step is now a no-op.

3. Figures
==========

The following table gives the insertion delay at slow (ns, from the core
root) and the worst crossing skew over both corners, as the project's
scripts read them on placement parasitics. The first row is the timer's
own latency report, taken before those scripts existed.

==============================================  ==========  ==========  ===========  ==============
tree                                            core        half        quarter      crossing worst
==============================================  ==========  ==========  ===========  ==============
builder alone, divider balanced                 2.11        4.30-4.87   4.40-5.00    (not run)
early tap, leaf slew 84 ps, after repair        2.85        2.05-2.76   2.49-3.24    0.99
early tap, leaf slew 0.18 ns                    2.24        2.20-2.37   2.52-2.77    0.68
and core root delay                             2.40        2.02-2.19   2.34-2.59    0.38
r04 placement, with inverter cloning            3.67        2.12-2.49   2.77-3.84    1.11
r04 placement, without                          2.82        2.10-2.39   2.62-3.33    0.69
==============================================  ==========  ==========  ===========  ==============

The last two rows are on the placement of r04, whose pin channels are kept
clear of the crossbar (r03). Its core tree is 0.4 ns later than on the r01
placement, so the tree misses the 2.7 ns and 3.2 ns insertion limits and the
0.6 ns crossing limit at slow on placement parasitics, while the fast
corner meets all three. Section 4 of r04 gives the routed figures, which
meet them.

4. Not checked
==============

The shift-mode taps were judged only through the ``shift`` runs of the
scripts. The fabric tree's shift-mode landing (one ``dlygate4sd3_1`` ahead
of its tap) was set from a single run.
