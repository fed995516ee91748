.. ==========================================================================
.. r04_routed_signoff.rst : first routed design and its whole sign-off
.. ==========================================================================

======================================
Run r04: routed design and sign-off
======================================

1. What ran
===========

``make signoff`` at commit ``178f7a1``: the flow from a clean build folder
through synthesis, placement, clock trees, global and detailed routing, the
repair of the routed design, GDS and hand-off views, then the whole
sign-off and the project's own checks. The flow itself took 8 minutes on
four threads.

2. Layout
=========

The following table gives the figures of the layout at each stage. Slack is
the worst over both modes and both corners, on placement estimates up to
global routing and on extracted wires after it.

=====================  ==========  ==========  ===================================
stage                  setup (ns)  hold (ns)   other
=====================  ==========  ==========  ===================================
clock trees            +0.00       +0.10       3,466 hold cells
global route           +0.86       +0.10       32 tracks over the cut capacity
detailed route         +1.16       -0.37       0 violations, 4.60 m of wire
repair on extraction   +0.98       +0.10       0 violations after rerouting
=====================  ==========  ==========  ===================================

Hold fell to -0.37 ns on extracted wires, mostly at the SRAM inputs and in
shift mode. The scripted repair (``flow/eco.tcl``) inserted hold cells on
the routed database, placed and routed only what it touched, and closed it.
The cell area is 1,030,859 um2 (2,231,678 um2 with the SRAMs, 53%).

3. Sign-off
===========

The whole sign-off passed 23 checks: equivalence, crossings, placement,
routing (no marker), antenna, LVS, IR drop, the grid, slack in all 42 items
(both modes, three corners), gate simulation, power and the constraint
checks among them. The following table gives each check that did not pass.

==============  ==================================================================
check           result
==============  ==================================================================
electrical      capacitance: ``rebuffer17163/X`` drives 342.5 fF against 300 fF at
                slow, four pins in all; no buffer at ``g0_sclk`` to ``g3_sclk``
clocks          port skew in ``shift``: the divider registers on the early tap lie
                2.15 ns before the mean of the port registers (limit 1.2 ns)
drc             rule NW.b1 in the wells deck: 1,552 markers in a line at
                y = 1147.68 to 1149.12 um, between back-to-back SRAMs
rtl             ``hresetn`` is declared synchronous in the design file but resets
                the bridge's registers through their asynchronous pins
mutants         the bench's ``coincidence`` run fails on the RTL before any mutant
==============  ==================================================================

The NW.b1 markers fill the 1.44 um gap between ``u_bank1`` and ``u_bank2``
and between ``u_bank5`` and ``u_bank6``: the pairs meet back to back at the
next row boundary, which leaves their n-wells closer than the 1.8 um that
the rule asks between wells of different nets.

4. Own checks
=============

The following table gives the project's own scripts on the routed design,
with the SPEF of ``make views``.

==================  ========  =======================================================
script              result    figures
==================  ========  =======================================================
insertion           pass      core 2.50 ns, half 2.03 ns, quarter 2.83 ns at slow
crossing_skew       pass      worst 0.58 ns (core to quarter, slow, ``func``)
clock_skew          pass      worst 0.54 ns (core, slow)
forwarded           fail      0.73 to 0.86 ns at slow (limit 0.5), 0.29 to 0.36 at fast
check-floorplan     pass      21 of 21, eight chains of 1,334 or 1,335 flops
scan flush          fail      the chain tracer stops at hold cells on the scan paths
fourstate           pass      no control output unknown after reset (on the RTL)
==================  ========  =======================================================

On extracted wires the trees came out 0.3 ns earlier than the placement
estimates of r02 (core 2.50 against 2.82 ns), so every clock target but the
forwarded-clock alignment is met.

5. Causes and next steps
========================

**Forwarded clocks.** Each group output carries hold cells (a
``dlygate4sd2_1`` and a ``buf_1`` on ``g0_stim[1]``) that the repair put in
for shift mode. There the outputs are held against the mean arrival of
``core_clk``, about 1.2 ns after the groups' port registers at slow, which
hang from early leaves beside their ports. The cells cost 0.1 ns at fast and
0.5 ns at slow. Holding the outputs in shift mode against the group's own
clock, as functional mode does, would leave them without cells.

**Divider registers as port registers.** In shift mode every scan flop is a
port register, and the divider registers sit on the early tap by design.
They need an offset entry in the sign-off configuration.

**Capacitance and port buffers.** A follow-up (r05) gave every port a buffer
once the trees stand and kept a fifth of each load limit in hand in the
routed repair. It cleared the port buffers, but the repair on global-route
estimates left eight pins over the limit on extracted wires and a hold miss
of 6 ps, so it was not taken.

**NW.b1.** The back-to-back SRAMs must abut exactly or stand at least
1.8 um apart, which the macro placement sets.

**Scan flush.** The script follows buffers along a chain but not the delay
gates that hold repair puts on scan paths.

6. Not checked
==============

The two slowest tiles of the extra DRC rules had not ended when this record
was written; section 3 lists what the other tiles and the main deck found.
The ``shift`` run of ``forwarded`` is not part of that script. The own
checks were run on the same build beside the sign-off, as ``make signoff``
runs them only after it.
