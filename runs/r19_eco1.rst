.. ==========================================================================
.. r19_eco1.rst : runs r19 and r20, release 1.2 as an ECO
.. ==========================================================================

=================================================
Runs r19 and r20: release 1.2 as an ECO on 1.1
=================================================

1. Change
=========

Release 1.2 adds ``STATUS.FAIL`` and reads version 2 in ``ID`` (Namaka-SDS
Interface Specification, section 5.2). Release 1.1's layout is frozen, so
the change is made as an ECO on its routed database (Namaka-SDS
Specification, section 15). The RTL patch changes only the register read
mux, and an equivalence check of the two synthesized netlists, with
registers paired by name, finds six changed registers: bits 8, 9 and 12
to 15 of ``u_ahb.read_q``. Their patched fan-in cones hold 609 cells with
524 inputs, and their old cones 526 cells of the routed netlist.

2. Development
==============

Run r19 built the ECO with ``make eco1-gds`` in the working tree and judged
it with the sign-off command's layout, logic and timing groups and with the
project's scripts. Four faults were found and fixed before run r20.

- A comparison of each register's cone by structure flagged thousands of
  registers, because synthesis restructures logic far from the change (a
  slot check of the fill unit came out as a ``nand3`` where it had been an
  ``or3``). The changed registers now come from the equivalence check,
  which lists every compare point that differs.
- The copied decode added loads to the address registers: six pins broke
  the fanout limit (``cross_addr_q[3]`` 13 against 8). A load repair now
  buffers the touched nets alone, with every start cell and every other
  net held (19 buffers).
- The antenna repair on the incremental global route flagged 374 nets
  and added jumpers, and after detailed routing 565 nets that the ECO had
  not touched had new wires, 59 port nets among them, which changed the
  antenna figures of the LEF. The repair now runs on the detailed wires, and the LEF equals
  release 1.1's.
- The floorplan check on the ECO's routed database failed its channel
  item on a scheduler clock gate (``u_sched/g_copy[3].u_copy_gate``) that
  release 1.1's tree step had fixed at the east end of a bank channel. The
  release 1.1 check reads the placed database, where the gate still stood
  in the south band, so it had not seen this. The channel item now lists
  gates fixed by the tree step apart (Namaka-SDS Specification, section
  8.4).

The stage that reads the changed registers was seen to fail on two bad
inputs: the frozen netlist compared with itself (``exit 0: no difference
found``) and a report whose list of differences is marked truncated.

3. Runs
=======

The following table lists the runs.

=====  ===========  =====================================================  ==========================
run    commit       command                                                result
=====  ===========  =====================================================  ==========================
r19    ``754dd63``  ``make eco1-gds`` and ``signoff run --only`` with the  every group run passes
                    layout, logic, timing, decks and project groups of
                    ``namaka_sds-eco1``, own scripts on the ECO's layout
r20    ``6fc6310``  ``SIGNOFF_ARGS=--record make signoff`` in a clean      SIGNOFF PASS for both
                    clone with an empty ``HOME``
=====  ===========  =====================================================  ==========================

Run r20 rebuilt release 1.1 first, whose routed DEF is the file of runs
r16 and r18 (md5 ``32aca364...``), and then the ECO, whose DEF equals that
of run r19 (md5 ``66033dee...``). It gave SIGNOFF PASS for both
configurations, and every own script passed on both layouts. ``make
signoff`` took 136 minutes. The sign-off's lines of the ECO
configuration, and the summary lines of both:

::

    PASS  lock         2 of 2 items passed, 2 s
    PASS  rebuilt      8 of 8 items passed, 5 s
    PASS  equiv        6 of 6 items passed, 396 s
    PASS  bench        15 of 15 items passed, 478 s
    PASS  frozen       7 of 7 items passed, 572 s
    PASS  rtl          6 of 6 items passed, 717 s
    PASS  slack        42 of 42 items passed, 812 s
    PASS  mutants      2 of 2 items passed, 1172 s
            note: survivor 10 (all): .../eco1/src/rtl/sds_fill.sv:42: u_fill.input_addr_q is never reset
    PASS  lvs          10 of 10 items passed, 1934 s
    PASS  drc          3 of 3 items passed, 2238 s
    PASS  goals        9 of 9 items passed, 0 s
    figures: cells_added=628 cells_removed=260 cells_resized=0 cells_moved=0 nets_rerouted=1758
    SIGNOFF PASS namaka_sds: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS namaka_sds-eco1: 31 passed; not applicable: levels, faults, record

The project's scripts on the ECO's layout:

::

    PASS clock_skew.tcl
    PASS crossing_skew.tcl
    PASS insertion.tcl
    PASS forwarded.tcl
    scan flush: PASS lengths 1335 1335 1335 1335 1335 1335 1335 1336, 5 lockup latches, spread 0.07%
    broken_copies: 3 passed, 0 failed
    fourstate: rtl PASS ... fourstate: netlist PASS
    bad_reset: PASS: the copy fails with 'unknown divided clock'
    PASS check_views: 18 passed, 0 failed
    PASS  channels     3 channels and rows above the columns: 1279 bank registers, 0 others: ;
          clock gates fixed by the tree step: 1 {u_sched/g_copy[3].u_copy_gate/u_cell}
    check_floorplan: 27 passed, 0 failed

4. ECO figures
==============

The following table gives the ECO's figures from the sign-off's ``frozen``
check and goals in run r20, with their bounds.

===================  =======  =====  ===================================================
figure               r20      bound  made of
===================  =======  =====  ===================================================
``cells_added``      628      700    609 cone cells and 19 buffers of the load repair
``cells_removed``    260      526    the part of the old cones that served only the six bits
``cells_resized``    0        0      start cells are held in the repair
``cells_moved``      0        0      start cells are locked in legalization
``nets_rerouted``    1,758    3,974  1,293 nets that the ECO touched (628 of them new),
                                     260 nets of removed cells, and 205 neighbours that
                                     the detailed router rerouted to clear its own
                                     violations
===================  =======  =====  ===================================================

The new cells stand in the south band between the fail counters and the
registers and bridge (``runs/eco1_cells.png``, new cells in red).

.. image:: eco1_cells.png

5. Before and after
===================

The following table compares release 1.2 (run r20) with release 1.1 (run
r16, whose layout run r20 rebuilt file for file before the ECO).

===============================================  ==================  ==================
figure                                           release 1.1 (r16)   release 1.2 (r20)
===============================================  ==================  ==================
setup, ``func``, slow (ns)                       +0.872              +0.876
setup, ``func``, typical (ns)                    +2.787              +2.786
setup, ``func``, fast (ns)                       +3.297              +3.295
setup, ``shift``, slow (ns)                      +16.782             +16.781
setup, ``shift``, typical (ns)                   +17.583             +17.583
setup, ``shift``, fast (ns)                      +18.044             +18.044
hold, both modes, slow (ns)                      +0.302              +0.302
hold, both modes, typical (ns)                   +0.199              +0.199
hold, both modes, fast (ns)                      +0.106              +0.104
skew within a clock, worst (ns)                  0.288               0.288
core to divided skew, worst (ns)                 0.280               0.289
core insertion, slow (ns)                        2.433               2.436
half and quarter insertion, slow (ns)            2.280, 2.343        2.280, 2.344
group outputs against ``gN_sclk``, worst (ns)    0.275               0.275
timing models against the routed block (ps)      7.3                 7.4
wire, sign-off's count (m)                       5.353               5.404
cell area (um2)                                  1,041,368           1,044,487
placed cells                                     50,449              50,817
power, estimate (mW)                             28.61               28.63
static IR drop, estimate                         0.06% (0.75 mV)     0.06% (0.75 mV)
===============================================  ==================  ==================

The hold figure at the fast corner fell by 2 ps on a scan path into a fail
counter (``u_sched/g_remaining[8]`` to ``u_failcnt/count[250]``), whose
wires the router moved beside the new cells. The core to divided skew rose
by 9 ps, because the router also rerouted 26 clock leaf nets among the
neighbours. The tree's cells, places and sinks are unchanged, as the
``frozen`` check holds. Every
figure keeps its limit with the margin it had.

6. Not checked
==============

The kit's extra DRC rules were not run on release 1.2's layout. Mutant 10
survives in the ECO's count, as no port can tell it apart; the proofs of
``tests/formal`` show the fill unit equal to it in functional mode. The RTL's assertions
that compare values across a core reset misfire after a scan-test reset
without a clock edge (design review row V-2), so ``+test=scan_reset``
stops the clock only where they hold. No release-bar run
(``SIGNOFF_ARGS=--release``) was made of release 1.2, because the sign-off
command refuses ``--release`` together with ``--record``, the record of
the ECO configuration had to be written first, and a whole run of both
configurations takes about two and a half hours. The first start of run
r20 gave both flags and stopped with ``SIGNOFF ERROR: CI and releases
compare figures with the record``, and was started again with
``--record`` alone. Run r21 made the release-bar run of release 1.2 afterwards, at
``e92de2e``, and passed (runs/r21_release.rst).
