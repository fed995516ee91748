# Namaka-SDS

Namaka-SDS is the scan-test data streamer of the tester channel ASIC. Eight
512x64 SRAM banks, filled by the pattern-memory controller over a 64-bit
valid/ready port, feed 16 scan-in and 16 scan-out tester pins in four scan
groups. Groups 0 and 1 shift on a half-rate clock and groups 2 and 3 on a
quarter-rate clock, both divided on the block from the 117.5 MHz core clock.
Responses are compared under a mask, and per-pin fail counters are read over
a 32-bit AHB-Lite slave at 50 MHz. The block is built flat in IHP SG13G2 as
one level, `namaka_sds`, and handed to the ASIC top as a hard macro.

![Routed layout of namaka_sds, run r31](runs/layout.png)

The routed block of run r31 (release 1.4), without its wires and grid: two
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
release's commit. [handoff/](handoff) holds release 1.4's files, and
release 1.2's stand in [handoff/release-1.2/](handoff/release-1.2), as
released. The top's integration is described in
[doc/integration.rst](doc/integration.rst).

| release | commit | release run | layout |
|---|---|---|---|
| 1.0 | `5dcb13b` | r12 (`SIGNOFF_ARGS=--release make signoff` at `d70e67c`, whose design, layout and views `5dcb13b` holds) | groups in the south band and the channels (runs r11 to r14) |
| 1.1 | `0b62db1` | r18 (`SIGNOFF_ARGS=--release make signoff` at `0b62db1`) | groups in the east strip beside their ports (runs r16 and r18) |
| 1.2 | `e92de2e` | r21 (`SIGNOFF_ARGS=--release make signoff` at `e92de2e`) | release 1.1's layout with `STATUS.FAIL` added by an ECO (runs r19 to r21) |
| 1.3 | `bfcca2e` | r26 (`SIGNOFF_ARGS=--release make signoff` at `bfcca2e`, whose design, layout and views are those of r25 at `d5fec38`) | base-layer revision of 1.2: clock gates, lighter hold padding, spare cells (runs r23 to r29) |
| 1.4 | `164ee67` | r32 (`SIGNOFF_ARGS=--release make signoff` at `164ee67`, whose design, layout and views are those of r31 at `cdd2049`) | 1.3 with the read-lane and scan-shift assertion mends, laid out anew (runs r30 to r32) |

The head of `main` builds release 1.4. Each earlier release is rebuilt
from its own commit in a clean checkout:

| release | checkout | command | what it rebuilds |
|---|---|---|---|
| 1.0 | `git checkout 5dcb13b` | `make views` (`make signoff` for the whole sign-off) | the routed block, GDS, netlist, SPEF and the views of `handoff/` |
| 1.1 | `git checkout 0b62db1` | `make views` (`make signoff` for the whole sign-off) | the same for release 1.1 |
| 1.2 | `git checkout e92de2e` | `make eco1-views` (`make signoff` for release 1.1 and then the ECO's sign-off) | release 1.1's layout, then the ECO on it, with its GDS, netlist, SPEF and views |
| 1.3 | `git checkout bfcca2e` | `make views` (`make signoff` for the whole sign-off) | the routed block, GDS, netlist, SPEF and the views of `handoff/` |
| 1.4 | `git checkout 164ee67` | `make views` (`make signoff` for the whole sign-off) | the same for release 1.4 |

The release runs of 1.0, 1.1 and 1.2 gave **SIGNOFF PASS** with the
release bars and nothing open, and every own script passed
(runs/r12_release.rst, runs/r18_release.rst, runs/r21_release.rst; release
1.2's run covered both its configurations, `namaka_sds` for release 1.1's
layout and `namaka_sds-eco1` for the ECO). Release 1.3's release run r26 (`SIGNOFF_ARGS=--release make signoff` in
a clean clone at `bfcca2e`) rebuilt r25's routed DEF file for file and
gave **SIGNOFF PASS** with the release bars (31 checks, `record` among
them) and nothing open, and every own script and proof passed
(runs/r26_release.rst). Run r29 (`make signoff` at `3a8fb1c`) rebuilt
r25's routed DEF file for file after the release and passed
(runs/r29_signoff.rst). Release 1.4's release run r32 is described under
Status.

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

Release 1.4 mends two faults of release 1.3's RTL and is laid out anew
with release 1.3's floorplan, pins, power grid, spare cells and flow
settings (specification, section 17). A scheduler lane whose bank read is
refused, because a fill word takes the bank or a lower lane wins it, now
gives way to its next pin with a slice to read. Before, the lane kept the
refused read, so under a fill order clustered by bank (allowed by the
Interface Specification, section 3.2) groups waited with their slices in
the banks (run r30). The RTL checks of the scheduler, pins, banks and
crossbar are off from the first scan-shift edge to the next core reset,
so a scan-shift simulation runs on. The netlist is proved equal in
functional mode to release 1.2's RTL with the lane change applied. `ID`
still reads version 2.

## Status

Run r31 (`SIGNOFF_ARGS=--record make signoff` in a clean clone at commit
`cdd2049`, with an empty `HOME`) built release 1.4 from the RTL to GDS and
gave **SIGNOFF PASS** for `namaka_sds` (29 checks; `record` renewed
`runs/signoff.csv`), with the release 1.3 goals met and every own script,
damaged copy and proof passing, so `make signoff` exits with success, and
`signoff/pending` is empty (runs/r31_release14.rst). Run r32, the release
run (`SIGNOFF_ARGS=--release make signoff` in a clean clone at `164ee67`),
rebuilt r31's routed DEF file for file and gave **SIGNOFF PASS** with the
release bars (30 checks, `record` among them) and nothing open, and every
own script, damaged copy and proof passed (runs/r32_release.rst). Release
1.4 is `164ee67`; later commits change documents and records only. The
figures
below come from r31 unless the table names another run.

Closed:
- pins running dry under a fill order clustered by bank: a refused lane
  read gives way to the lane's next pin (`sds_sched`), and
  `fill_burst_tb` (all groups shifting, controller sending its ready words
  bank by bank, with stalls) fails on release 1.3's RTL at both slice
  depths (359.0 to 362.4 slices per 1000 core cycles at depth 2) and
  passes with 375 and no wait cycle (run r30);
- RTL assertions that stopped a scan-shift simulation: the checks of
  `sds_sched`, `sds_pin_stim`, `sds_pin_resp`, `sds_bank` and `sds_xbar`
  are off while `test_se` is 1 and until the next core reset after a
  shift, by simulation-only counters (the netlist is unchanged by them);
  `scan_shift_tb` stops at `a_run_toggle` on release 1.3's RTL and passes
  after the mend, at both slice depths (run r30);
- the release proof: `make release-equivalence` proves the synthesized
  netlist equal in functional mode to release 1.2's RTL with the lane
  change applied (`tests/cases/release-1.2/lane_refusal.patch`), and fails
  on a copy with two gate enables swapped; against release 1.2's RTL
  alone it gives no proof (run r30);
- the hand-off: the `func` constraints cite section 4.3 of the
  integration notes for the forwarded clocks' latency, and sections 4.2
  and 4.3 give release 1.4's insertion and `gN_sclk` arrivals at slow and
  fast in one table each; views rebuilt and held equal by the sign-off's
  `rebuilt` check; LEF equal to release 1.2's in size, pins and
  obstructions; pin table unchanged;
- the specification's reason for `CTS_DIVIDED_LEAD` (section 16.1) and the
  clock-tree script's comment: the core-to-divided paths are short and
  timed in one core cycle, so their setup pays for the lead;
- the Interface Specification's start latency and `BUSY`, test mode,
  request depth, a word taken with its request, when a group waits,
  `UNDERRUN` across a start, the timing of the status bits, `OKAY` after a
  core reset, the `hclk` period (20 to 34 ns) and a write in flight at a
  fabric reset (sections 3.1 to 6.4), with the Specification's section 5
  referring to section 6.3;
- release 1.3's goals (specification, section 16.2), which bind release
  1.4 too: power 22.58 mW against 27.2 (estimate), cell area 1,008,378 um2
  with the spare cells against 1,013,000, wire 4.65 m against 4.9, setup
  at `func`, slow, +1.012 ns against at least +0.30, and hold cells 2,218
  against at most 3,000 (own check with the layout report, which fails at
  a bound of 100);
- carried from release 1.3 and run again in r31: clock gates on the
  configuration words and counters, spare cells (16 groups of 15 cells,
  3,338 um2, counted by the floorplan check, which fails on a copy without
  group 2's), the review of release 1.3 (Namaka-SDS Design Review, rows
  P-1 to P-18), `scan_reset_tb` and `fail_saturation_tb`;
- the testbench: the locked bench's eleven runs at both slice depths and
  the extra benches of `signoff/bench.toml` (scan-test reset, fail
  saturation, fill burst and lone pin, scan shift, each at both depths);
  coverage 100% of lines and branches, and 29 of 30 mutants caught with 19
  of 20 in control logic;
- slack, load, slew and fanout limits, port buffers, clock trees, DRC,
  LVS, antennas, IR drop, equivalence, crossings, gate simulation,
  coverage and mutants in the sign-off command, in both modes at both
  corners;
- the project's own scripts on release 1.4's layout: group outputs against
  their forwarded clocks, insertion delay, skew within each clock,
  core-to-divided skew with its list of exceptions (none between these
  clocks), the scan flush of all eight chains, the four-state check of the
  RTL and of the routed netlist, the floorplan and scan targets, the view
  check, the hold cell bound and the abstract against release 1.2's, each
  seen to fail on a damaged copy, a tightened bound or a failing trial
  layout.

Open:
- The kit's extra DRC rules have not run on release 1.4's layout (`make
  drc-extra`, three to four and a half hours); they were clean on
  releases 1.1, 1.2 and 1.3 (runs r17, r22 and r28), and were never run
  to their end on release 1.0's layout (run r15).
- Mutant 91 survives every bench: it lets the lane's round-robin pointer
  move also in cycles in which the lane waits for its grant window, which
  changes only the order in which a lane serves its ready pins. A pin
  whose holding entry is full leaves the candidates, so the skipped pins
  are served a few cycles later and no bench sees a pin run dry. The
  `lone_pin` case of `fill_burst_tb` was written for it, catches a wider
  fault of the same reload condition (planted by hand, 40 of 40 seeds at
  both depths), but not this mutant; no proof of it was tried.
- Mutant 10 survives, and at a release, where only the design's own bench
  counts, mutant 5 does too (28 of 30, bar 85%, and 19 of 20 in control
  logic with mutant 91, run r32), since the fail counters reach
  saturation only in `fail_saturation_tb`. Mutant 10 takes the reset
  from the fill unit's input address, which only a reset valid bit
  qualifies, so no port tells it apart; the project's proofs
  (tests/formal) show the fill unit equal to it in functional mode.
- `fill_burst_tb` sees the lane fault only while requests run at one per
  cycle (about core edges 3,000 to 11,000), keeps `req_ready` high, drops
  no word and runs equal chains with no capture; at slice depth 3 the
  fault shows as wait cycles only, at an unchanged 375 slices.
  `scan_shift_tb` sees the assertion fault only through the RTL
  assertions, and runs on the RTL alone (in a netlist `test_so` moves).
- `fail_saturation_tb` reports four errors at 1 ns in a four-state
  simulation, where each `gN_sclk` falls from X to 0, and passes in the
  two-state simulation that the sign-off runs; the bench is unchanged.
- `ID` reads version 2 in releases 1.2, 1.3 and 1.4 (the locked bench
  checks it), so software cannot tell them apart.
- A transfer whose request rises at the `hclk` edge at which `hresetn` is
  sampled low may be lost or carried out (design review row E-8). The
  Interface Specification (section 6.3) allows either, no test places a
  request on that edge, and it is the candidate for the first metal-only
  fix.
- The tree step's root steps are coarse (review rows P-10 and P-11), so
  layouts that differ only in such steps spread over some 5,000 um2 of
  buffers and hold cells, more than the 4,622 um2 by which the area goal
  is met.
- The spare cells, once a metal-only fix uses one, fail the floorplan
  check's contents item and the spare check, which must then list the
  used cell.
- Hold at fast is +0.072 ns, 0.022 ns above the margin that the repair
  keeps.

## Targets and results

The following table gives the specification's targets against the measured
figures of release 1.4 (run r31), release 1.3 (run r25) and release 1.2
(run r20, repeated by the release run r21).

| target | limit | release 1.4 (r31) | release 1.3 (r25) | release 1.2 (r20) | source |
|---|---|---|---|---|---|
| setup, slow corner, both modes | slack >= 0 | +1.012 ns | +0.438 ns | +0.876 ns | sign-off |
| hold, slow and fast, both modes | slack >= 0 | +0.072 ns | +0.055 ns | +0.104 ns | sign-off |
| core insertion delay | <= 2.7 ns | 2.236 ns (slow) | 2.666 ns (slow) | 2.436 ns (slow) | own script |
| divided insertion delay from the core root | <= 3.2 ns | half 2.029, quarter 2.071 ns (slow) | half 2.428, quarter 2.372 ns (slow) | half 2.280, quarter 2.344 ns (slow) | own script |
| skew within each clock | <= 0.6 ns | 0.379 ns (core, write data to SRAM, slow) | 0.497 ns (core, write data to SRAM, slow) | 0.288 ns (core, slow) | own script |
| core to divided skew over crossing registers | <= 0.6 ns | 0.428 ns (quarter to fail-count gate, `func`, slow) | 0.381 ns (core to quarter, `shift`, slow) | 0.289 ns (core to half, `shift`, slow) | own script |
| group outputs against `gN_sclk` | <= 0.5 ns | 0.266 ns (slow) | 0.257 ns (slow) | 0.275 ns (slow) | own script |
| group registers in their areas | >= 90% a group | 99.8 to 100% | 100% | 99.9 to 100% | floorplan check |
| timing models against the routed block | 25 ps or 2% | within 5.1 ps | within 11.9 ps | within 7.4 ps | own script |
| static IR drop per rail | <= 3% | 0.07% (0.80 mV), estimate | 0.11% (1.28 mV), estimate | 0.06% (0.75 mV), estimate | sign-off |
| drain rate, all groups shifting | >= 375 per 1000 cycles | 375; 375 under a fill order clustered by bank | 375 | 375 | benches `test=workload`, `fill_burst_tb` |
| fill rate | >= 1000 per 1000 cycles | 1000 | 1000 | 1000 | bench `test=workload` |
| size | about 31,000 cells | 32,436 synthesized | 32,429 synthesized | 34,377 synthesized | sign-off |
| die | <= 4,276,500 um2 | 2,525.28 x 1,693.44 um (4,276,410 um2) | same | same | sign-off |
| DRC, LVS, router markers | none | clean, pass, 0; extra DRC rules not run | clean, pass, 0; extra DRC rules clean (r28) | clean, pass, 0; extra DRC rules clean (r22) | sign-off |

The following table gives release 1.3's recovery goals against release
1.2, which bind release 1.4 too. Power and IR use the SRAMs' typical-only
power model, so they are estimates.

| figure | release 1.2 (r20) | goal | release 1.3 (r25) | release 1.4 (r31) | source |
|---|---|---|---|---|---|
| power, `func` workload | 28.63 mW | at most 27.2 mW | 23.19 mW | 22.58 mW | sign-off `power` |
| of which clock, sequential, combinational, SRAMs | 7.38, 18.02, 2.46, 0.77 mW | | 6.60, 13.45, 2.37, 0.77 mW | 6.06, 13.50, 2.24, 0.77 mW | sign-off `power` |
| cell area, spare cells included | 1,044,487 um2 | at most 1,013,000 um2 | 1,010,526 um2 | 1,008,378 um2 | sign-off `placement` |
| wire length | 5,403,738 um | at most 4,900,000 um | 4,785,906 um | 4,652,969 um | sign-off `routing` |
| hold cells | 4,107 | at most 3,000 | 1,882 | 2,218 | layout report |
| setup slack, `func`, slow | +0.876 ns | at least +0.30 ns | +0.438 ns | +1.012 ns | sign-off `slack` |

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
proves the synthesized netlist equal in functional mode to release 1.2's
RTL with release 1.4's lane change applied, and must fail on a copy with
two gate enables swapped. It took 12 minutes in a clean clone at
`164ee67`, beside the release run, and 10 at `3b84784`.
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
| `tb/` | reference model, self-checking testbench, and the extra benches: scan-test reset, fail saturation, fill burst (with the lone-pin case) and scan shift |
| `tests/` | four-state reset check, scan shift harnesses, proofs of the lost-reset mutants, the damaged placements for the floorplan check, the broken-copy checks, and release 1.2's RTL with release 1.4's lane change for the release proof (`tests/cases/release-1.2`) |
| `handoff/` | hand-off views for the ASIC top, generated by `make handoff` |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | layout settings and hooks: floorplan, pins, macros, power grid, scan, clock tree |
| `scripts/` | floorplan and view checks, clock and skew reports, scan shift check, pin table, layout report, pictures |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and their records |
| `tools/` | synthesis script and the tool-specific commands |
