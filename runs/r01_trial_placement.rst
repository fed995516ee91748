.. ==========================================================================
.. r01_trial_placement.rst : first synthesis and placement of namaka_sds
.. ==========================================================================

======================================
Run r01: first synthesis and placement
======================================

1. What ran
===========

The full RTL at ``SLICE_DEPTH`` 2 and 3 was synthesized at the slow corner,
and the depth-2 netlist was taken through floorplan, scan flop swap, power
grid, global placement and chain stitching (``make place``, commit
``e129b8c``). Timing was read at the slow corner with ideal clocks, 5% derates
and the setup uncertainties of the specification.

2. Size
=======

The following table gives the synthesized counts at both depths.

=============  =======  ========  ===============  ======  ================
SLICE_DEPTH    cells    buffers   without buffers  flops   cell area (um2)
=============  =======  ========  ===============  ======  ================
2              34,279   2,295     31,984           10,677  749,606
3              39,247   2,422     36,825           12,861  882,136
=============  =======  ========  ===============  ======  ================

Depth 2 comes nearest the planned 31,000 cells, so ``SLICE_DEPTH`` is set
to 2. The pin buffers (12,400 cells), the scheduler (8,700) and the
crossbar (4,100) are the largest units.

3. Placement
============

The outline came to 2525.28 x 1693.44 um at 51.96% utilization after scan
insertion, with 10,677 flops in eight chains of 1,334 or 1,335 and three
lockup latches. The following table gives the placed slack by clock.

=============  ==========  =====
clock          WNS (ns)    TNS
=============  ==========  =====
core_clk       +0.051      0
half_clk       +1.925      0
quarter_clk    +3.415      0
fabric_clk     +7.757      0
=============  ==========  =====

The worst core path is the SRAM read of ``u_bank5`` (6.75 ns clock to
output) into its read-data register through a ``buf_1`` driving 0.156 pF.
The read-data registers sit away from the DOUT pins, which the clock tree
and repair stages must watch. Core WNS lies well inside the -0.43 ns
allowed at this stage, so no RTL change was needed for long paths.

4. Not checked
==============

No clock tree, routing or extraction was run, and the scan group logic did
not land stacked south to north as the plan places it.
