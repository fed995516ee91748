# Namaka-SDS

Namaka-SDS is the scan-test data streamer of the tester channel ASIC. Eight
512x64 SRAM banks, filled by the pattern-memory controller over a 64-bit
valid/ready port, feed 16 scan-in and 16 scan-out tester pins in four scan
groups. Groups 0 and 1 shift on a half-rate clock and groups 2 and 3 on a
quarter-rate clock, both divided on the block from the 117.5 MHz core clock.
Responses are compared under a mask, and per-pin fail counters are read over
a 32-bit AHB-Lite slave at 50 MHz. The block is built flat in IHP SG13G2 as
one level, `namaka_sds`, and handed to the ASIC top as a hard macro.

![Routed layout of namaka_sds, run r25](runs/layout.png)

The routed block of run r25 (release 1.3), without its wires and grid: two
columns of four SRAMs in the north with the bank channels between facing
pairs, the scheduler, registers, fail counters and AHB-Lite bridge in the
south band, and in the east strip the crossbar beside the channel mouths
and groups 0 to 3 stacked from the south beside their ports. The keep-out
(hatched) is at the northeast corner. The fill and request ports lie on
the west edge, AHB-Lite on the south edge and the group ports on the east
edge. [runs/units.png](runs/units.png) colours the cells by unit and marks
the 16 spare cell groups in black, and [runs/density.png](runs/density.png)
gives the cell density.

## Releases

Each release is handed to the ASIC top as the files of
[handoff/](handoff) (abstract LEF, Liberty models of `func` and `shift` at
slow and fast, the top's constraints by mode), with the GDS, the routed
netlist and the SPEF of each corner rebuilt by `make views` at the
release's commit. [handoff/](handoff) holds release 1.3's files, and
release 1.2's stand in [handoff/release-1.2/](handoff/release-1.2), as
released. The top's integration is described in
[doc/integration.rst](doc/integration.rst).

| release | commit | release run | layout |
|---|---|---|---|
| 1.0 | `5dcb13b` | r12 (`SIGNOFF_ARGS=--release make signoff` at `d70e67c`, whose design, layout and views `5dcb13b` holds) | groups in the south band and the channels (runs r11 to r14) |
| 1.1 | `0b62db1` | r18 (`SIGNOFF_ARGS=--release make signoff` at `0b62db1`) | groups in the east strip beside their ports (runs r16 and r18) |
| 1.2 | `e92de2e` | r21 (`SIGNOFF_ARGS=--release make signoff` at `e92de2e`) | release 1.1's layout with `STATUS.FAIL` added by an ECO (runs r19 to r21) |
| 1.3 | `bfcca2e` | r26 (`SIGNOFF_ARGS=--release make signoff` at `bfcca2e`, whose design, layout and views are those of r25 at `d5fec38`) | base-layer revision of 1.2: clock gates, lighter hold padding, spare cells (runs r23 to r29) |

The head of `main` builds release 1.3. Each earlier release is rebuilt
from its own commit in a clean checkout:

| release | checkout | command | what it rebuilds |
|---|---|---|---|
| 1.0 | `git checkout 5dcb13b` | `make views` (`make signoff` for the whole sign-off) | the routed block, GDS, netlist, SPEF and the views of `handoff/` |
| 1.1 | `git checkout 0b62db1` | `make views` (`make signoff` for the whole sign-off) | the same for release 1.1 |
| 1.2 | `git checkout e92de2e` | `make eco1-views` (`make signoff` for release 1.1 and then the ECO's sign-off) | release 1.1's layout, then the ECO on it, with its GDS, netlist, SPEF and views |
| 1.3 | `git checkout bfcca2e` | `make views` (`make signoff` for the whole sign-off) | the routed block, GDS, netlist, SPEF and the views of `handoff/` |

The release runs of 1.0, 1.1 and 1.2 gave **SIGNOFF PASS** with the
release bars and nothing open, and every own script passed
(runs/r12_release.rst, runs/r18_release.rst, runs/r21_release.rst; release
1.2's run covered both its configurations, `namaka_sds` for release 1.1's
layout and `namaka_sds-eco1` for the ECO). Release 1.3's release run r26 (`SIGNOFF_ARGS=--release make signoff` in
a clean clone at `bfcca2e`) rebuilt r25's routed DEF file for file and
gave **SIGNOFF PASS** with the release bars (31 checks, `record` among
them) and nothing open, and every own script and proof passed
(runs/r26_release.rst). After `bfcca2e` the commits change documents, run
records and the project's own checks: each proof task in a folder of its
own, a damaged copy for `crossing_skew.tcl`, and a print of each mode's
hold in the ECO stage. Run r29 (`make signoff` at `3a8fb1c`) rebuilt
r25's routed DEF file for file with them and passed
(runs/r29_signoff.rst).

Release 1.1 is a layout revision of release 1.0's netlist: global
placement holds each group to an area of the east strip beside its ports,
the crossbar to the band between the channel mouths and the groups, the
bank cells to their own channels and the fill unit to the fill strip
(runs/r16_group_placement.rst). Release 1.2 adds `STATUS.FAIL` (bits 15:12,
a group's bit is 1 while any of its four fail counters is nonzero) and
reads version 2 in `ID`, as a functional ECO on release 1.1's routed
database (specification, section 15; runs/r19_eco1.rst). Its patches now
stand merged into `rtl/` and `tb/`.

Release 1.3 is the next base-layer revision: release 1.2's function
(`ID` still reads version 2), outline, keep-out, SRAM places, power grid
and ports, with less power and cell area (specification, section 16). A
clock gate now stands for the load enable of each configuration word, of
the fill-drop counter and of each fail counter, which ran free on the core
clock; the RTL is proved equal to release 1.2's in functional mode by
`make release-equivalence`. The clock tree step lands the divided trees
ahead of the core tree at the crossings, moves the SRAMs' clock pins one
level up the tree and delays each bank's write-data registers by a
buffer, and hold is repaired on routed wires with a margin of 0.05 ns. The
ports are placed from release 1.2's abstract, so the LEF equals release
1.2's in size, pins and obstructions (the antenna figures of the wires
behind the pins differ), and the pin table is unchanged. The block carries
16 groups of 15 spare cells for metal-only fixes (specification, section
8.6), marked in [runs/units.png](runs/units.png). The breakdown of release
1.2 that chose these levers is runs/r23_breakdown.rst, and the trials are
runs/r24_levers.rst.

## Status

Run r25 (`SIGNOFF_ARGS=--record make signoff` in a clean clone at commit
`d5fec38`, with an empty `HOME`) built release 1.3 from the RTL
to GDS and gave **SIGNOFF PASS** for `namaka_sds` (30 checks),
with the release 1.3 goals met and every own script passing, so `make
signoff` exits with success, and `signoff/pending` is empty
(runs/r25_release13.rst).
Run r26, the release run at `bfcca2e`, rebuilt the same routed DEF and
gave **SIGNOFF PASS** with the release bars (31 checks) and every own
script passing. Run r29 (`make signoff` in a clean clone at `3a8fb1c`)
rebuilt the same routed DEF after the release and gave **SIGNOFF PASS**
(30 checks) with every own script, damaged copy and proof passing. The
figures below come from r25 unless the table names another run.

Closed:
- release 1.3's goals (specification, section 16.2), bound in the
  sign-off configuration with their reasons: power 23.19 mW
  against 27.2 (release 1.2: 28.63, estimates), cell area 1,010,526 um2
  with the spare cells against 1,013,000 (1,044,487), wire 4.79 m
  against 4.9 (5.40; the scheduler's nets and the register file's
  fell with the new netlist and placement, and a placement lever for the
  scheduler was not needed and not tried) and setup at `func`, slow,
  +0.438 ns against at least +0.30; hold cells 1,882 against at most 3,000
  (4,107), bounded by the own checks with the layout report, which fails
  at a bound of 100;
- the breakdown of release 1.2 by unit and class that chose the levers
  (run r23), the trials of each lever with their figures (run r24), and
  the levers that did not pay and were dropped: shared tie cells (twice),
  power recovery by downsizing, a larger write-data delay, a slew limit of
  2.0 ns in the routed repair and a lighter clock tree;
- clock gates in place of the load enables of the configuration words,
  the fill-drop counter and the fail counters, proved equal to release
  1.2's RTL in functional mode by `make release-equivalence` (in `make
  ci` and `make signoff`), which fails on a copy with two gate enables
  swapped;
- the review of release 1.3 (Namaka-SDS Design Review, rows P-1 to P-18),
  worked by a review that had no part in the change, whose findings stand
  in the design, the scripts and the records; the fail-count crossing now
  ends at the counters' gates, and `crossing_skew.tcl` pairs those gates
  too, and fails on a copy with the gates' enables cut (run r29); the ECO
  stage prints each mode's hold against its repair margin (row P-4, run
  r29);
- spare cells: 16 groups of 15 cells (two NAND2, two NOR2, two inverters, a
  MUX2, an AND-OR, a buffer of drive 4, a scan flop with reset and a clock
  gate, with their tie cells), 240 cells and 3,338 um2, on a 400 um grid
  over the south band (8), the crossbar band (4) and each group area (1),
  inputs tied, outputs open, clocks tied low, on no scan chain; the
  floorplan check counts them by area and fails on a copy without group
  2's spares. They are fixed after global placement and before
  legalization, not before global placement as planned, because fixed
  before it they shifted the placement so that legalization dropped
  scheduler registers into a bank channel;
- the RTL assertions of review row V-2, which misfired across a
  scan-test reset pulse without a clock edge, corrected; `scan_reset_tb`
  stops `clk_core` at each core edge of the quarter-rate cycle with
  half-rate reads in flight and pulses `rst_core_n` in scan test, at both
  slice depths;
- the testbench: the locked bench's eleven runs at both slice depths, the
  scan-test reset bench and `fail_saturation_tb`, which counts every fail
  counter into saturation and catches mutant 5; coverage 100% of lines
  and branches, and 29 of 30 mutants caught with 20 of 20 in
  control logic;
- slack, load, slew and fanout limits, port buffers, clock trees, DRC,
  LVS, antennas, IR drop, equivalence, crossings, gate simulation,
  coverage and mutants in the sign-off command, in both modes at both
  corners;
- the project's own scripts on release 1.3's layout: group outputs against
  their forwarded clocks, insertion delay, skew within each clock,
  core-to-divided skew with its list of exceptions (none between these
  clocks), the scan flush of all eight chains, the four-state check of the
  RTL and of the routed netlist, the floorplan and scan targets, the view
  check, the hold cell bound and the abstract against release 1.2's
  (size, pins and obstructions equal), each seen to fail on a damaged copy,
  a tightened bound or a failing trial layout;
- hand-off views of release 1.3 in [handoff/](handoff), held equal to the
  rebuilt ones by the sign-off's `rebuilt` check, and the integration notes
  for the ASIC top in [doc/integration.rst](doc/integration.rst)
  (section 12: power, Liberty, spare cells);
- the kit's extra DRC rules on release 1.3's layout: `make drc-extra` in a
  clean clone at `3b84784` (run r28, runs/r28_extra_drc.rst) ran the main
  deck and all six parts to their end, 178 minutes, with no marker, on the
  routed DEF of r25 and r26 (run r27 had been stopped with parts 0 and 4
  unfinished).

Open:
- The kit's extra DRC rules were never run to their end on release 1.0's
  layout (run r15: parts 0 and 4 not ended). They are clean on releases
  1.1, 1.2 and 1.3 (runs r17, r22 and r28).
- Mutant 10 survives, and at a release, where only the design's own bench
  counts, mutant 5 does too (28 of 30, bar 85%), since the fail counters
  reach saturation only in `fail_saturation_tb`. Mutant 10 takes the reset
  from the fill unit's input address, which only a reset valid bit
  qualifies, so no port tells it apart; the project's proofs
  (tests/formal) show the fill unit equal to it in functional mode.
- A transfer whose request rises at the `hclk` edge at which `hresetn` is
  sampled low may be lost (design review row E-8). The Interface
  Specification (section 6.3) says so, no test places a request on that
  edge, and it is the candidate for the first metal-only fix on this
  revision.
- The tree step's root steps are coarse (review rows P-10 and P-11): its
  estimate put the half-rate tree 0.02 ns and the quarter-rate tree 0.12
  ns ahead of the core tree, where 0.15 ns was aimed at (the sign-off
  measures 0.13 and 0.15 ns at the port registers), and layouts that
  differ only in such steps spread over some 5,000 um2 of buffers and
  hold cells, more than the 2,474 um2 by which the area goal is met.
- The spare cells, once a metal-only fix uses one, fail the floorplan
  check's contents item and the spare check, which must then list the
  used cell.
- Hold at fast is +0.055 ns, the margin that the repair keeps, and
  no more.

## Targets and results

The following table gives the specification's targets against the measured
figures of release 1.3 (run r25), release 1.2 (run r20,
repeated by the release run r21) and release 1.1 (run r16).

| target | limit | release 1.3 (r25) | release 1.2 (r20) | release 1.1 (r16) | source |
|---|---|---|---|---|---|
| setup, slow corner, both modes | slack >= 0 | +0.438 ns | +0.876 ns | +0.872 ns | sign-off |
| hold, slow and fast, both modes | slack >= 0 | +0.055 ns | +0.104 ns | +0.106 ns | sign-off |
| core insertion delay | <= 2.7 ns | 2.666 ns (slow) | 2.436 ns (slow) | 2.433 ns (slow) | own script |
| divided insertion delay from the core root | <= 3.2 ns | half 2.428, quarter 2.372 ns (slow) | half 2.280, quarter 2.344 ns (slow) | half 2.280, quarter 2.343 ns (slow) | own script |
| skew within each clock | <= 0.6 ns | 0.497 ns (core, write data to SRAM, slow) | 0.288 ns (core, slow) | 0.288 ns (core, slow) | own script |
| core to divided skew over crossing registers | <= 0.6 ns | 0.381 ns (core to quarter, `shift`, slow) | 0.289 ns (core to half, `shift`, slow) | 0.280 ns (core to half, `shift`, slow) | own script |
| group outputs against `gN_sclk` | <= 0.5 ns | 0.257 ns (slow) | 0.275 ns (slow) | 0.275 ns (slow) | own script |
| group registers in their areas | >= 90% a group | 100% | 99.9 to 100% | 99.9 to 100% | floorplan check |
| timing models against the routed block | 25 ps or 2% | within 11.9 ps | within 7.4 ps | within 7.3 ps | own script |
| static IR drop per rail | <= 3% | 0.11% (1.28 mV), estimate | 0.06% (0.75 mV), estimate | 0.06% (0.75 mV), estimate | sign-off |
| drain rate, all groups shifting | >= 375 per 1000 cycles | 375 | 375 | 375 | bench `test=workload` |
| fill rate | >= 1000 per 1000 cycles | 1000 | 1000 | 1000 | bench `test=workload` |
| size | about 31,000 cells | 32,429 synthesized | 34,377 synthesized | 34,268 synthesized | sign-off |
| die | <= 4,276,500 um2 | 2,525.28 x 1,693.44 um (4,276,410 um2) | same | same | sign-off |
| DRC, LVS, router markers | none | clean, pass, 0; extra DRC rules clean (r28) | clean, pass, 0; extra DRC rules clean (r22) | clean, pass, 0; extra DRC rules clean (r17) | sign-off |

The following table gives release 1.3's recovery goals against release
1.2. Power and IR use the SRAMs' typical-only power model, so they are
estimates.

| figure | release 1.2 (r20) | goal | release 1.3 (r25) | source |
|---|---|---|---|---|
| power, `func` workload | 28.63 mW | at most 27.2 mW | 23.19 mW | sign-off `power` |
| of which clock, sequential, combinational, SRAMs | 7.38, 18.02, 2.46, 0.77 mW | | 6.60, 13.45, 2.37, 0.77 mW | sign-off `power` |
| cell area, spare cells included | 1,044,487 um2 | at most 1,013,000 um2 | 1,010,526 um2 | sign-off `placement` |
| wire length | 5,403,738 um | at most 4,900,000 um | 4,785,906 um | sign-off `routing` |
| hold cells | 4,107 | at most 3,000 | 1,882 | layout report |
| setup slack, `func`, slow | +0.876 ns | at least +0.30 ns | +0.438 ns | sign-off `slack` |

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs `signoff run signoff/namaka_sds.toml --only lock,design,bench`
(with coverage and mutants, which run the extra benches of
`signoff/bench.toml` too), synthesis, the layout flow through global
placement, the sign-off command's early check on the placed design, an
equivalence proof of the placed netlist against the RTL, the floorplan and
scan target check and its runs on a copy with group 2 moved out of its
area and on a copy without group 2's spare cells, which must fail, the
proofs of the lost-reset mutants, and `make release-equivalence`, which
proves the synthesized netlist equal to release 1.2's RTL in functional
mode and must fail on a copy with two gate enables swapped. It took 12
minutes in a clean clone at `d5fec38`, 10 at `c26feb6` and 10 at
`3b84784`. At `ec3789b` it failed once: two proof tasks of one file,
run side by side, shared the prover's status database, and one stopped
without a verdict; from `3b84784` on each task has its own.
`make signoff` rebuilds the block from a clean checkout to GDS, runs the
whole sign-off and the project's own scripts, the damaged floorplan
copies, the proofs and the release proof; with `SIGNOFF_ARGS=--record` in
the environment it also renews `runs/signoff.csv`. `make drc-extra` runs
the kit's extra DRC rules on the routed block, which took three to four
and a half hours (runs r22 and r28). `make handoff` rebuilds the files of `handoff/` and the pin table,
`make check-views` compares the views, `make layout-report` gives each
unit's place, the tile densities, the hold cells by path class, the spare
cells by area and the wire length of the routed block, and `make pictures`
draws the pictures in `runs/`. `scripts/power_breakdown.py` gives power,
area and wire by unit and cell class from the sign-off's instance power
table (runs/r23_breakdown.rst).

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. Synthesis, the layout tool, the simulator
and the equivalence checker are described in [tools/README.rst](tools/README.rst),
which also gives their versions and which tool runs each step. The flow
runs on OpenROAD-flow-scripts (`$FLOW_HOME`) with the IHP SG13G2 kit
(`$PDK_ROOT`). `.ci/run` installs the Debian packages listed in
`flow/apt-packages.txt`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `namaka_sds` |
| `tb/` | reference model, self-checking testbench, scan-test reset and fail saturation benches |
| `tests/` | four-state reset check, scan shift harnesses, proofs of the lost-reset mutants, the damaged placements for the floorplan check, the broken-copy checks, and release 1.2's RTL for the release proof (`tests/cases/release-1.2`) |
| `handoff/` | hand-off views for the ASIC top, generated by `make handoff` |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | layout settings and hooks: floorplan, pins, macros, power grid, scan, clock tree |
| `scripts/` | floorplan and view checks, clock and skew reports, scan shift check, pin table, layout report, pictures |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and their records |
| `tools/` | synthesis script and the tool-specific commands |
