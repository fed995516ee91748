.. ==========================================================================
.. r25_release13.rst : sign-off of release 1.3
.. ==========================================================================

==================================
Run r25: sign-off of release 1.3
==================================

1. What ran
===========

``SIGNOFF_ARGS=--record make signoff`` in a clean clone at commit
``d5fec38``, with an empty ``HOME``, four threads a stage. The target
built the block from the RTL to GDS (the routed DEF, md5 ``40a7b385...``,
equals the one of trial M1 in run r24, file for file), ran the whole
sign-off, the project's own scripts, the damaged floorplan copies, the
proofs of the lost-reset mutants and ``make release-equivalence``, and
renewed ``runs/signoff.csv``. It took about 36 minutes.

2. Result
=========

The sign-off passed with the release 1.3 goals, and every own script and
proof passed.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  slack        42 of 42 items passed, 288 s
    PASS  clocks       25 of 25 items passed, 474 s
    PASS  power        4 of 4 items passed, 647 s
    PASS  lvs          10 of 10 items passed, 916 s
    PASS  mutants      2 of 2 items passed, 970 s
    PASS  drc          3 of 3 items passed, 1052 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS namaka_sds: 30 passed; not applicable: frozen, levels, faults, record

    goals: power_mw 23.193 (at most 27.2), cell_area_um2 1.0105e+06 (at most 1.013e+06),
           wire_length_um 4.7859e+06 (at most 4.9e+06), setup_slack_func_slow_1p08V_125C_ns 0.43816 (at least 0.3)

    PASS clock_skew.tcl, crossing_skew.tcl, insertion.tcl, forwarded.tcl
    scan flush: PASS lengths 1335 1335 1335 1335 1335 1335 1335 1336, 4 lockup latches
    fourstate: rtl PASS, netlist PASS; damaged copies fail as they must
    views: timing func and shift, slow and fast, 0 figures beyond 25 ps or 2% (worst 11.9 ps)
    floorplan and scan targets: every item passes, 16 spare groups as planned
    PASS  hold cells   1882 (at most 3000)
    PASS  size, pins and obstructions equal (the abstract against release 1.2's)
    release equivalence: EQUIVALENT; the damaged netlist fails, as it must

3. Breakdown before and after
=============================

The following table gives power, cell count and area by class, from
``scripts/power_breakdown.py`` on release 1.2's layout and instance power
(run r23) and on this run's. Power is an estimate.

::

                                           release 1.2 (r20/r21)             release 1.3 (r25)
                                       cells        mW       um2     cells        mW       um2
    registers core free                 2024    10.067    128634      1096     5.507     69642
    clock tree buffers                  2134     6.882     21903      2197     5.976     25933
    registers half gated                1024     2.928     65030      1024     2.928     65028
    registers core gated                5812     1.815    369488      6740     1.806    428184
    repair buffers                      9739     1.477     73926      8592     1.494     66315
    registers quarter gated             1024     1.463     65028      1024     1.466     65028
    registers half free                  360     1.054     22872       360     1.056     22867
    SRAM                                   8     0.772   1200819         8     0.773   1200819
    logic                              21166     0.687    200426     19382     0.725    184907
    registers quarter free               360     0.530     22881       360     0.529     22883
    clock gates                          224     0.417      6909       285     0.521      8791
    registers fabric free                 77     0.153      4895        77     0.154      4895
    hold cells, core to divided         1875     0.124     13623         0     0.000         0
    hold cells, SRAM inputs             1656     0.108     22695      1348     0.092     18763
    clock root delay cells                16     0.075       203        17     0.094       279
    hold cells, ports                    193     0.039      2027       318     0.045      2870
    logic, drive 2 and up                226     0.015      2402        59     0.002       615
    hold cells, scan                     291     0.013      2408       192     0.017      1667
    lockup latches                         5     0.009       145         4     0.007       116
    hold cells, other                     91     0.001       704        22     0.001       160
    hold cells, divided to core            1     0.000         7         2     0.000        22
    spare cells                            0     0.000         0       240     0.000      3338
    antenna diodes                         1     0.000         5         1     0.000         5
    tie cells                           2518     0.000     18275      2510     0.000     18217

The same by unit:

::

                                           release 1.2 (r20/r21)             release 1.3 (r25)
                                       cells        mW       um2     cells        mW       um2
    clock tree                          2148     6.950     22092      2212     6.065     26198
    u_sched                            10411     3.563    237935     10093     3.575    235168
    u_regs                              2700     3.468     59783      1092     0.211     48238
    u_group1                            4094     2.352    101864      3862     2.321    100155
    u_group0                            4143     2.348    102256      3877     2.319    100329
    u_group2                            4696     1.225    106375      3874     1.187    100358
    u_group3                            4497     1.224    104998      3890     1.187    100509
    u_fill                              1249     1.178     33164      1281     1.127     33441
    u_failcnt                           1402     1.143     26791      1100     0.037     23761
    u_xbar                              5787     0.999     83299      5582     0.953     81180
    (none)                              3755     0.936   1239208      3713     0.932   1237539
    shared                              1806     0.616     15212      1656     0.671     14931
    u_ahb                               1694     0.343     22014      1536     0.344     20661
    u_bank3                              309     0.281     11316       252     0.282     10817
    u_bank2                              315     0.281     11329       249     0.284     10812
    u_bank0                              292     0.278     11099       236     0.268     10694
    u_bank4                              298     0.277     11200       274     0.278     10977
    u_bank1                              300     0.277     11153       249     0.266     10808
    u_bank7                              294     0.277     11111       245     0.278     10761
    u_bank6                              308     0.276     11202       247     0.278     10765
    u_bank5                              308     0.276     11309       254     0.273     10919
    u_clkrst                              12     0.052       435        13     0.050       445
    other                                  7     0.009       160        71     0.007      1880

The free-running core registers fell from 10.07 to 5.51 mW: the register
file took 3.47 mW and now takes 0.21, the fail counters 1.14 and now 0.04.
The clock tree's buffers fell from 6.88 to 5.98 mW, as the sinks behind
the new gates toggle only when they load, though the tree has 63 more
buffers for the new gated branches. The 1,875 hold cells on
core-to-divided paths are gone, and the SRAM inputs carry 1,348 against
1,656. Tie cells stay at one a tied pin (2,510), and the spare cells add
240 cells and 3,338 um2.

4. Before and after
===================

The following table compares the run with run r20 (release 1.2). Slack,
power, IR drop, wire and cell area are the sign-off's, skew, insertion and
alignment the project's scripts', and hold cells the layout report's.

=====================================  ======================  ======================
figure                                 r20 (release 1.2)       r25 (release 1.3)
=====================================  ======================  ======================
setup slack, ``func``, slow            +0.876 ns               +0.438 ns
setup slack, ``func``, fast            +3.295 ns               +2.668 ns
setup slack, ``shift``, slow           +16.781 ns              +17.218 ns
setup slack, ``shift``, fast           +18.044 ns              +18.156 ns
hold slack, ``func``, slow             +0.302 ns               +0.247 ns
hold slack, ``func``, fast             +0.104 ns               +0.055 ns
hold slack, ``shift``, slow            +0.302 ns               +0.247 ns
hold slack, ``shift``, fast            +0.104 ns               +0.055 ns
core insertion, slow                   2.436 ns                2.666 ns
half-rate, quarter-rate insertion      2.280, 2.344 ns         2.428, 2.372 ns
skew within core, slow                 0.288 ns                0.497 ns
crossing skew, worst                   0.289 ns                0.381 ns
forwarded alignment, slow              0.243 to 0.275 ns       0.237 to 0.257 ns
wire length                            5,403,738 um            4,785,906 um
cell area                              1,044,487 um2           1,010,526 um2
hold cells                             4,107                   1,882
power (estimate)                       28.63 mW                23.19 mW
clock, sequential, combinational,      7.38, 18.02, 2.46,      6.60, 13.45, 2.37,
SRAMs (estimate)                       0.77 mW                 0.77 mW
static IR drop, worse rail (estimate)  0.06% (0.75 mV)         0.11% (1.28 mV)
placed cells                           50,817                  45,850
=====================================  ======================  ======================

Setup at slow fell by 0.44 ns. The worst path runs from the reset
synchronizer through the reset's buffer tree to the output ``fill_ready``
(+0.438 ns), and the next, from a bank's data tag to a crossbar lane,
keeps +1.048 ns; why the reset path lost its slack against release 1.2 was
not analysed beyond that. The core insertion rose by 0.23 ns because the
tree step now holds the core tree back until the divided trees land ahead
of it, and the skew within the core clock is set by the SRAM clock step:
the write-data registers stand 0.497 ns after their SRAM's clock at slow,
inside the 0.6 ns limit. The IR drop rose from 0.06% to 0.11% of the
supply, an estimate, far inside the 3% limit.

5. Layout
=========

``runs/layout.png`` shows the routed block and ``runs/units.png`` its
cells by unit, with the 16 spare cell groups in black: eight in the south
band, four in the crossbar band and one in each group's area. The groups'
registers stand in their areas (1,229 of 1,229 each), and the channels
hold bank registers alone.

6. Not run
==========

The kit's extra DRC rules are left out, as the configuration does above
10,000 cells; ``make drc-extra`` runs them on this layout (run r27). The
release bars are the release run's (run r26).
