.. ==========================================================================
.. r06_spacing_and_config.rst : SRAM well spacing and sign-off settings
.. ==========================================================================

================================================
Run r06: SRAM well spacing and sign-off settings
================================================

1. Cause
========

The whole sign-off of run r04 left four misses that needed no RTL change:

- ``drc``: 1,552 NW.b1 markers in the 1.44 um gaps between the back-to-back
  SRAM pairs ``u_bank1``/``u_bank2`` and ``u_bank5``/``u_bank6``, whose
  n-wells must abut or stand 1.8 um apart;
- ``clocks``: port skew in ``shift`` of 2.15 ns at slow, because the two
  divider registers sit on the early tap by design and every scan flop
  counts as a port register there;
- ``rtl``: the design file described ``hresetn`` as a synchronous reset,
  while the bridge takes it on asynchronous reset pins;
- the slowest tiles of the kit's extra DRC rules had not ended after 97
  minutes.

2. Fix
======

The back-to-back pairs now stand at the first row boundary beyond 1.8 um,
5.22 um apart, and the floorplan check holds that band. The sign-off
configuration gives the divider registers an offset entry with their
reason, leaves out the extra rules as a release does above 10,000 cells,
and the design file states ``hresetn`` as the RTL uses it. ``make signoff``
then ran from a clean clone at commit ``34bc459``.

3. Result
=========

The following table compares the two whole sign-off runs.

==================  ===================  ===================
figure              r04 (``178f7a1``)    r06 (``34bc459``)
==================  ===================  ===================
setup slack         +0.405 ns            +0.774 ns
hold slack          +0.017 ns            +0.030 ns
DRC                 1,552 NW.b1          clean
LVS                 pass                 pass
router markers      0                    0
static IR drop      0.06%                0.10% (1.18 mV)
power (workload)    not read             28.8 mW
utilization         53%                  53.2%
capacitance         4 pins over          11 pins over
port buffers        4 ports              5 ports
==================  ===================  ===================

The checks ``drc``, ``rtl`` and ``clocks`` failed only on their stale
pending rows, which were then removed. ``mutants`` read 83.3% on the
bench of that commit; the bench at ``88fbbae`` catches 86.7%. ``record``
failed because no ``runs/signoff.csv`` had been recorded yet.

4. Still open
=============

The capacitance misses moved with the layout (worst ``rebuffer17007/X``
at 337.1 fF against 300 fF), and ``g3_resp[1]`` joined the forwarded-clock
ports without a port buffer. The power figure uses the SRAMs' typical-only
power model and is an estimate.
