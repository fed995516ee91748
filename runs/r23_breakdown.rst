.. ==========================================================================
.. r23_breakdown.rst : power, area and wire of release 1.2 by unit and class
.. ==========================================================================

=====================================================================
Run r23: power, area and wire of release 1.2 by unit and class
=====================================================================

1. What ran
===========

``scripts/power_breakdown.py`` read release 1.2's routed DEF and the
instance power table (``power/instances.tsv``) of the sign-off's ``power``
check on it, both from the release run r21 at ``e92de2e``, whose figures
equal those of run r20: 28.63 mW on the sign-off's workload at 117.5 MHz,
1,044,487 um2 of standard cells and 5.40 m of wire. The power rests on the
SRAMs' typical-only power model, so all power figures here are estimates.
The script was run as

::

    openroad -python -no_init -exit scripts/power_breakdown.py -- \
      namaka_sds.def power/instances.tsv TECH.lef STDCELL.lef SRAM.lef --synth namaka_sds.v

A register is free-running when no clock gate lies between it and its
clock root, and each class of the table is defined in the script. A hold
cell's path class follows it to the pins it drives and back to the
registers that feed it, as in ``make layout-report``. The layout renames
unnamed logic cells, so upsizing shows only as the count of logic cells of
drive 2 and more (226, against 2,055 in the synthesized netlist, most of
which were buffers that the repair replaced).

2. Breakdown
============

The following tables give the cell count, power and area by class and by
unit. Area shares are of all cells with the SRAMs (2,245,306 um2), and the
sign-off's cell area is the total without the SRAMs.

::

    By class
                                                 cells        mW   share    area um2   share
    registers core free                           2024    10.067   35.2%      128634    5.7%
    clock tree buffers                            2134     6.882   24.0%       21903    1.0%
    registers half gated                          1024     2.928   10.2%       65030    2.9%
    registers core gated                          5812     1.815    6.3%      369488   16.5%
    repair buffers                                9739     1.477    5.2%       73926    3.3%
    registers quarter gated                       1024     1.463    5.1%       65028    2.9%
    registers half free                            360     1.054    3.7%       22872    1.0%
    SRAM                                             8     0.772    2.7%     1200819   53.5%
    logic                                        21166     0.687    2.4%      200426    8.9%
    registers quarter free                         360     0.530    1.9%       22881    1.0%
    clock gates                                    224     0.417    1.5%        6909    0.3%
    registers fabric free                           77     0.153    0.5%        4895    0.2%
    hold cells, core to divided                   1875     0.124    0.4%       13623    0.6%
    hold cells, SRAM inputs                       1656     0.108    0.4%       22695    1.0%
    clock root delay cells                          16     0.075    0.3%         203    0.0%
    hold cells, ports                              193     0.039    0.1%        2027    0.1%
    logic, drive 2 and up                          226     0.015    0.1%        2402    0.1%
    hold cells, scan                               291     0.013    0.0%        2408    0.1%
    lockup latches                                   5     0.009    0.0%         145    0.0%
    hold cells, other                               91     0.001    0.0%         704    0.0%
    tie cells                                     2518     0.000    0.0%       18275    0.8%
    hold cells, divided to core                      1     0.000    0.0%           7    0.0%
    antenna diodes                                   1     0.000    0.0%           5    0.0%

::

    By unit
                                                 cells        mW   share    area um2   share
    clock tree                                    2148     6.950   24.3%       22092    1.0%
    u_sched                                      10411     3.563   12.4%      237935   10.6%
    u_regs                                        2700     3.468   12.1%       59783    2.7%
    u_group1                                      4094     2.352    8.2%      101864    4.5%
    u_group0                                      4143     2.348    8.2%      102256    4.6%
    u_group2                                      4696     1.225    4.3%      106375    4.7%
    u_group3                                      4497     1.224    4.3%      104998    4.7%
    u_fill                                        1249     1.178    4.1%       33164    1.5%
    u_failcnt                                     1402     1.143    4.0%       26791    1.2%
    u_xbar                                        5787     0.999    3.5%       83299    3.7%
    (none)                                        3755     0.936    3.3%     1239208   55.2%
    shared                                        1806     0.616    2.2%       15212    0.7%
    u_ahb                                         1694     0.343    1.2%       22014    1.0%
    u_bank2                                        315     0.281    1.0%       11329    0.5%
    u_bank3                                        309     0.281    1.0%       11316    0.5%
    u_bank0                                        292     0.278    1.0%       11099    0.5%
    u_bank7                                        294     0.277    1.0%       11111    0.5%
    u_bank4                                        298     0.277    1.0%       11200    0.5%
    u_bank1                                        300     0.277    1.0%       11153    0.5%
    u_bank6                                        308     0.276    1.0%       11202    0.5%
    u_bank5                                        308     0.276    1.0%       11309    0.5%
    u_clkrst                                        12     0.052    0.2%         435    0.0%
    other                                            7     0.009    0.0%         160    0.0%

The largest consumers, by unit and class:

::

    Largest consumers, unit and class
                                                 cells        mW   share    area um2   share
    clock tree: clock tree buffers                2134     6.882   24.0%       21903    1.0%
    u_regs: registers core free                    696     3.468   12.1%       44210    2.0%
    u_sched: registers core free                   571     2.779    9.7%       36301    1.6%
    u_group1: registers half gated                 512     1.467    5.1%       32516    1.4%
    u_group0: registers half gated                 512     1.461    5.1%       32514    1.4%
    u_failcnt: registers core free                 256     1.137    4.0%       16257    0.7%
    u_fill: registers core free                    159     0.896    3.1%       10112    0.5%
    (none): SRAM                                     8     0.772    2.7%     1200819   53.5%
    u_group3: registers quarter gated              512     0.733    2.6%       32514    1.4%
    u_group2: registers quarter gated              512     0.730    2.6%       32514    1.4%
    shared: repair buffers                        1615     0.609    2.1%       13811    0.6%
    u_group1: registers half free                  180     0.528    1.8%       11436    0.5%

Wire by the unit that drives each net:

::

    Wire by net class: total 5421207 um
    signal, driven by u_xbar                       1421848 um   26.2%
    signal, driven by u_sched                      1312792 um   24.2%
    signal, driven by shared                        530767 um    9.8%
    clock                                           348590 um    6.4%
    signal, driven by u_regs                        320330 um    5.9%
    signal, driven by u_group3                      188794 um    3.5%
    signal, driven by u_fill                        184013 um    3.4%
    signal, driven by u_group2                      164881 um    3.0%
    signal, driven by u_ahb                         144826 um    2.7%
    signal, driven by u_group0                      138746 um    2.6%
    signal, driven by u_group1                      136701 um    2.5%
    signal, driven by (none)                         92484 um    1.7%
    signal, driven by u_failcnt                      55453 um    1.0%
    signal, driven by port                           50669 um    0.9%
    signal, driven by u_bank0                        41969 um    0.8%
    signal, driven by u_bank2                        41795 um    0.8%
    signal, driven by u_bank1                        40895 um    0.8%
    signal, driven by u_bank7                        40306 um    0.7%
    signal, driven by u_bank3                        39269 um    0.7%
    signal, driven by u_bank6                        35392 um    0.7%
    signal, driven by u_bank4                        31352 um    0.6%
    signal, driven by u_bank5                        31247 um    0.6%
    scan                                             24871 um    0.5%
    signal, driven by other                           1989 um    0.0%
    signal, driven by u_clkrst                        1227 um    0.0%

3. Largest consumers and levers
===============================

Registers that run free on the core clock take 10.1 mW, 35% of the block,
at 4.5 to 5.6 uW each whatever their data do, so the clock pin and not
the data sets their power. A gated register that is idle takes about 0.3
uW. The free-running core registers are the configuration words of the
register file (656 bits that load only when software writes them, and the
fill-drop counter), the 16 fail counters (256 bits that load only on a
counted fail or a clear), the scheduler's working registers (571 bits)
and the fill unit's input stage (159 bits, which loads every cycle at the
full fill rate). The clock tree's buffers take a further 6.9 mW.

The following table gives the lever chosen for each large consumer and
its expected saving, estimated from the tables above.

=========================================  ================================================  ========================
consumer                                   lever                                             expected saving
=========================================  ================================================  ========================
register file words, 3.47 mW              a clock gate per word in the RTL, in place of     about 3.1 mW, and the
                                           the load enable                                   656 enable multiplexers
fail counters, 1.14 mW                     a clock gate per counter in the RTL               about 0.9 mW and 256
                                                                                             multiplexers
clock tree buffers, 6.88 mW                fewer sinks toggling behind the new gates, and    0.3 to 0.6 mW
                                           no delay cell driving a whole tree level
hold cells, 4,107 cells, 41,500 um2        useful skew at the crossings (the divided trees   about 1,500 cells and
                                           ahead of the core tree) and a hold margin of      15,000 um2
                                           0.05 ns in place of 0.1 ns
tie cells, 2,518 cells, 18,275 um2         neighbouring tied pins share a tie cell           about 2,200 cells and
                                                                                             16,000 um2
=========================================  ================================================  ========================

The other consumers are left as they are. The group shift registers
(5.9 mW) already stand behind the slice gates of the RTL and load at their
group's rate. The scheduler's working registers load in most cycles while
groups run, and the fill unit's input stage loads every cycle at the full
fill rate, so gates would not stop them in the workload. The SRAMs (0.77
mW) are macros. The repair buffers (1.48 mW, 73,926 um2) follow from the
load and slew repair that sign-off's setup correlation needs (1 ns slew
limit in the routed repair), and the bridge's registers (0.34 mW) sit on
the fabric clock and its crossings, where a gate would add a clock path
that the crossing checks would have to cover.
