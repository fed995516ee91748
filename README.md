# Namaka-SDS

Namaka-SDS is the scan-test data streamer of the tester channel ASIC. Eight
512x64 SRAM banks, filled by the pattern-memory controller over a 64-bit
valid/ready port, feed 16 scan-in and 16 scan-out tester pins in four scan
groups. Groups 0 and 1 shift on a half-rate clock and groups 2 and 3 on a
quarter-rate clock, both divided on the block from the 117.5 MHz core clock.
Responses are compared under a mask, and per-pin fail counters are read over
a 32-bit AHB-Lite slave at 50 MHz. The block is built flat in IHP SG13G2 as
one level, `namaka_sds`, and handed to the ASIC top as a hard macro.

![Routed layout of namaka_sds, run r16](runs/layout.png)

The routed block of run r16 (release 1.1), without its wires and grid: two
columns of four SRAMs in the north with the bank channels between facing
pairs, the scheduler, registers, fail counters and AHB-Lite bridge in the
south band, and in the east strip the crossbar beside the channel mouths
and groups 0 to 3 stacked from the south beside their ports. The keep-out
(hatched) is at the northeast corner. The fill and request ports lie on
the west edge, AHB-Lite on the south edge and the group ports on the east
edge. [runs/units.png](runs/units.png) colours the cells by unit, and
[runs/density.png](runs/density.png) gives the cell density.

## Releases

Each release is handed to the ASIC top as the files of
[handoff/](handoff) (abstract LEF, Liberty models of `func` and `shift` at
slow and fast, the top's constraints by mode), with the GDS, the routed
netlist and the SPEF of each corner rebuilt by `make views` at the
release's commit. Release 1.2's files stand in
[handoff/release-1.2/](handoff/release-1.2), as released. The top's
integration is described in
[doc/integration.rst](doc/integration.rst).

| release | commit | release run | layout |
|---|---|---|---|
| 1.0 | `5dcb13b` | r12 (`SIGNOFF_ARGS=--release make signoff` at `d70e67c`, whose design, layout and views `5dcb13b` holds) | groups in the south band and the channels (runs r11 to r14) |
| 1.1 | `0b62db1` | r18 (`SIGNOFF_ARGS=--release make signoff` at `0b62db1`) | groups in the east strip beside their ports (runs r16 and r18) |
| 1.2 | `e92de2e` | r21 (`SIGNOFF_ARGS=--release make signoff` at `e92de2e`) | release 1.1's layout with `STATUS.FAIL` added by an ECO (runs r19 to r21) |

The head of `main` now carries release 1.2's function in `rtl/` and
`tb/` and builds the next base-layer revision from it, so it no longer
rebuilds the earlier layouts. Each earlier release is rebuilt from its own
commit in a clean checkout:

| release | checkout | command | what it rebuilds |
|---|---|---|---|
| 1.0 | `git checkout 5dcb13b` | `make views` (`make signoff` for the whole sign-off) | the routed block, GDS, netlist, SPEF and the views of `handoff/` |
| 1.1 | `git checkout 0b62db1` | `make views` (`make signoff` for the whole sign-off) | the same for release 1.1 |
| 1.2 | `git checkout e92de2e` | `make eco1-views` (`make signoff` for release 1.1 and then the ECO's sign-off) | release 1.1's layout, then the ECO on it, with its GDS, netlist, SPEF and views |

The release runs of 1.0 and 1.1 gave **SIGNOFF PASS** with the release
bars and nothing open, and every own script passed (runs/r12_release.rst,
runs/r18_release.rst). Release 1.2's release run r21 rebuilt release 1.1
and then the ECO, and gave **SIGNOFF PASS** with the release bars for
both configurations, `namaka_sds` and `namaka_sds-eco1`, with nothing open
and every own script passing on both layouts (runs/r21_release.rst). Its
figures are those that run r20 recorded for both configurations at
`6fc6310`, whose design, layouts and views `e92de2e` holds. After
`5dcb13b` the commits added testbench checks, proofs and the `drc-extra`
target and then release 1.1's placement; after `0b62db1` they add release
1.2; after `e92de2e` they add the `eco1-drc-extra` target and change only
documents and run records.

Release 1.1 is a layout revision of the same netlist: the RTL, the
constraints, the outline, the pins, the SRAM places and the power grid are
those of 1.0. Global placement now holds each group to an area of the east
strip beside its ports, the crossbar to the band between the channel
mouths and the groups, the bank cells to their own channels and the fill
unit to the fill strip (runs/r16_group_placement.rst). Its LEF differs from
1.0's only in the antenna figures of the wires behind the pins, and the
pin table is unchanged.

Release 1.2 adds `STATUS.FAIL` (bits 15:12, a group's bit is 1 while any
of its four fail counters is nonzero) and reads version 2 in `ID`, as a
functional ECO on release 1.1's routed database (specification, section
15; runs/r19_eco1.rst). At its commit `rtl/` and `tb/` stay as in 1.1,
and the RTL, model and testbench changes are patches in `eco/` that make
applies to a copy; on the head they stand merged into `rtl/` and `tb/`.
The ECO stage copies the
patched cones of the six changed read-data bits into the routed database
(628 cells added with 19 buffers, 260 removed, none moved or resized),
reroutes only the touched nets and their neighbours, and has its own
sign-off configuration, `signoff/namaka_sds-eco1.toml`, with the same
limits, a `[frozen]` table against release 1.1's layout and bounds on the
ECO's size. Its LEF equals release 1.1's, and its new cells are shown in
[runs/eco1_cells.png](runs/eco1_cells.png).

## Status

Run r20 (`SIGNOFF_ARGS=--record make signoff` in a clean clone at commit
`6fc6310`, with an empty `HOME`) rebuilt release 1.1 and then the release
1.2 ECO, and gave **SIGNOFF PASS** for `namaka_sds` (30 checks) and for
`namaka_sds-eco1` (31 checks, `frozen` and `lock` among them), with
every own script passing on both layouts, so `make signoff` exits with
success, and `signoff/pending` is empty. Run r21, the release run
(`SIGNOFF_ARGS=--release make signoff` in a clean clone at `e92de2e`),
rebuilt both routed DEFs file for file and gave **SIGNOFF PASS** with the
release bars for `namaka_sds` (31 checks) and `namaka_sds-eco1` (32
checks), every own script passing on both layouts. Release 1.1's routed
DEF in r20 and r21 is the file of runs r16 and r18, and its figures are
theirs. The figures below come from r20, repeated by r21, unless the
table names another run.

Closed:
- release 1.2 (`STATUS.FAIL`, ID version 2) as an ECO on release 1.1's
  routed database, signed off with the release bars (run r21): the ECO
  netlist is proved equal to the patched RTL by the sign-off (`equiv`,
  `rtl`) and in `make ci`; the `frozen` check holds
  ports, pin shapes and order, outline, clock tree and every start cell's
  place, with the 260 removed cells listed; the ECO's goals bound cells
  added (628 of at most 700), removed (260 of 526), moved and resized (0)
  and nets rerouted (1,758 of at most 3,974);
- release 1.2's testbench: eleven runs, which hold every run of release
  1.1's bench and six new ones (each group failing alone and all together,
  counters cleared one pin at a time, a mismatch on each core edge around
  a `STATUS` read and a clear, each reset alone in mid-traffic with a
  `STATUS` access in the first cycle after it ends, and 32 core resets in
  scan test), coverage 100% of lines and branches, and 29 of 30 mutants
  caught (96.7%) with 20 of 20 in control logic. Mutant 7 is caught by the
  scan-test reset run, which the Interface Specification (section 6.4)
  now defines;
- the review of release 1.2 (Namaka-SDS Design Review, rows E-1 to E-8),
  whose fixes stand in the specifications, the ECO stage and the bench;
- the groups' place: each group's registers stand in their area of the
  east strip (1,228 or 1,229 of 1,229 in each), the channels and the rows
  above the SRAMs hold bank registers alone (with one clock gate fixed
  there by the tree step, listed below), and the floorplan check fails
  when a group leaves its area (on release 1.0's placement and on a
  damaged copy, in `make ci`);
- slack, load, slew and fanout limits, port buffers, clock trees, DRC,
  LVS, antennas, IR drop, equivalence, crossings, gate simulation,
  coverage and mutants in the sign-off command, in both modes at both
  corners;
- hold cells: 4,107 (41,500 um2, 4.0% of the cell area) against 7,218 in
  release 1.0, of which those on core-to-divided loads fell from 4,857 to
  1,875;
- the bridge's reset race (Namaka-SDS Design Review, row V-1): a write
  taken in the few `hclk` cycles after a core reset begins is answered
  ERROR and no longer performed; `+test=reset_access` passes and its sweep
  runs inside `+test=core_reset`;
- clock trees that hold their balance when the netlist changes: the tree
  step measures each tree after the build and holds back the early ones
  at their roots (runs/r10_tree_balance.rst);
- mutants of release 1.1, with its frozen bench: 28 of 30 caught (93.3%,
  bar 85%) and 20 of 20 in control logic. Mutant 29, which reloads the request address while the port is
  idle, is caught by `+test=fill_order` since the Interface Specification
  states that the idle port holds the last request. Mutants 7 and 10 are
  proved equivalent in functional mode by the project's own proofs
  (`make formal`, below);
- the project's own scripts: group outputs against their forwarded clocks,
  insertion delay, skew within each clock, core-to-divided skew with its
  list of exceptions (none between these clocks), the scan flush of all
  eight chains of the routed netlist, the four-state check of the RTL and
  of the routed netlist, the floorplan and scan targets (27 of 27), and the
  view check (18 of 18), each seen to fail on a damaged copy or, for the
  clock scripts, on the layout of r11 with a tightened limit
  (`TIMING_LIMIT`);
- the kit's extra DRC rules on release 1.1's layout (run r17,
  `make drc-extra`, 274 minutes): all 862 rules, the main deck and the
  six extra parts, gave no marker, the two long parts after 174 and 265
  minutes (runs/r17_extra_drc.rst), and on release 1.2's layout (run r22,
  `make eco1-drc-extra`, 261 minutes), with no marker either, the long
  parts after 179 and 254 minutes (runs/r22_extra_drc.rst). The sign-off
  runs leave these rules out, as the configuration does above 10,000
  cells;
- hand-off views in [handoff/](handoff) and, for release 1.2, in
  [handoff/release-1.2/](handoff/release-1.2), within 7.3 and 7.4 ps of
  the routed blocks' own timing and held equal to the rebuilt ones by the sign-off's
  `rebuilt` check, and the integration notes for the ASIC top in
  [doc/integration.rst](doc/integration.rst).

Open:
- The kit's extra DRC rules were never finished on release 1.0's layout:
  in run r15 two of their six parts had not ended after 180 minutes.
- Mutant 10 survives in both configurations' counts, and mutant 7 in
  release 1.1's, whose bench is frozen. Mutant 10 takes the reset from the
  fill unit's input address, which only a reset valid bit qualifies and
  which reloads at every clock edge, so no port tells it apart; the
  project's proofs (tests/formal) show the fill unit equal to it in
  functional mode. Mutant 7 is caught by release 1.2's scan-test reset
  run.
- Several RTL assertions of the frozen RTL misfire after a scan-test reset
  pulse without a clock edge, as they compare values across it (design
  review row V-2). `+test=scan_reset` therefore stops the clock only where
  they hold, and half-rate lane reads are never in flight at its pulses.
- A transfer whose request rises at the `hclk` edge at which `hresetn` is
  sampled low may be lost (design review row E-8). The Interface
  Specification (section 6.3) now says so, and no test places a request on
  that edge.
- The floorplan check on a routed layout lists apart one scheduler clock
  gate that release 1.1's tree step fixed at the east end of a bank
  channel (`u_sched/g_copy[3].u_copy_gate`), where its sinks are.
- The total wire length grew by 16% (4.60 to 5.35 m in the sign-off's
  count), on the scheduler's nets to the groups, registers and bridge and
  inside the crossbar's band. No target limits it, and the power fell
  (runs/r16_group_placement.rst, section 6).

## Targets and results

The following table gives the specification's targets against the measured
figures of release 1.2 (run r20, repeated by the release run r21) and release 1.1 (run r16, whose layout
r20 rebuilt file for file), with those of runs r11 to r14 (release 1.0)
beside them.

| target | limit | release 1.2 (r20) | release 1.1 (r16) | release 1.0 (r11 to r14) | source |
|---|---|---|---|---|---|
| setup, slow corner, both modes | slack >= 0 | +0.876 ns | +0.872 ns | +0.937 ns | sign-off |
| hold, slow and fast, both modes | slack >= 0 | +0.104 ns | +0.106 ns | +0.073 ns | sign-off |
| core insertion delay | <= 2.7 ns | 2.436 ns (slow) | 2.433 ns (slow) | 2.561 ns | own script |
| divided insertion delay from the core root | <= 3.2 ns | half 2.280, quarter 2.344 ns (slow) | half 2.280, quarter 2.343 ns (slow) | 2.687, 2.749 ns | own script |
| skew within each clock | <= 0.6 ns | 0.288 ns (core, slow) | 0.288 ns (core, slow) | 0.263 ns (quarter) | own script |
| core to divided skew over crossing registers | <= 0.6 ns | 0.289 ns (core to half, `shift`, slow) | 0.280 ns (core to half, `shift`, slow) | 0.413 ns | own script |
| group outputs against `gN_sclk` | <= 0.5 ns | 0.275 ns (slow) | 0.275 ns (slow) | 0.360 ns | own script |
| group registers in their areas | >= 90% a group | 99.9 to 100% | 99.9 to 100% | 0% | floorplan check |
| timing models against the routed block | 25 ps or 2% | within 7.4 ps | within 7.3 ps | within 6 ps | own script |
| static IR drop per rail | <= 3% | 0.06% (0.75 mV), estimate | 0.06% (0.75 mV), estimate | 0.16% (1.95 mV) | sign-off |
| drain rate, all groups shifting | >= 375 per 1000 cycles | 375 | 375 | 375 | bench `test=workload` |
| fill rate | >= 1000 per 1000 cycles | 1000 | 1000 | 1000 | bench `test=workload` |
| size | about 31,000 cells | 34,377 synthesized (patched RTL) | 34,268 synthesized (`SLICE_DEPTH` 2) | same netlist | sign-off |
| starting utilization | 52% | 52.43% placed (release 1.1's placement) | 52.43% placed | 52.16% | floorplan check |
| die | <= 4,276,500 um2 | 2,525.28 x 1,693.44 um (4,276,410 um2) | same | same | sign-off |
| DRC, LVS, router markers | none | clean, pass, 0; extra DRC rules clean (r22) | clean, pass, 0; extra DRC rules clean (r17) | clean, pass, 0 | sign-off |

The IR figure and the power behind it (28.63 mW in release 1.2, 28.61
mW in release 1.1, 29.45 mW in 1.0) use the SRAMs' typical-only power
model, so they are estimates. Release 1.2 has 1,044,487 um2 of cells
against release 1.1's 1,041,368 um2 and 5.40 m of wire against 5.35 m in
the sign-off's count. Release 1.1 carries 4,107 hold cells against 7,218
in 1.0 and 1,041,368 um2 of cells against 1,068,887 um2, and its wire is
16% longer (runs/r16_group_placement.rst, section 6).

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs `signoff run signoff/namaka_sds.toml --only lock,design,bench`
(with coverage and mutants), synthesis, the layout flow through global
placement, the sign-off command's early check on the placed design, an
equivalence proof of the placed netlist against the RTL, the floorplan and
scan target check and its run on a copy with group 2 moved out of its
area, which must fail, and the proofs of the lost-reset mutants. It took
12 minutes in a clean clone at `bc15566`, before the merge of release 1.2
into `rtl/` and `tb/`.
`make signoff` rebuilds the block from a clean checkout to GDS, runs the
whole sign-off and the project's own scripts; with
`SIGNOFF_ARGS=--record` in the environment it also renews
`runs/signoff.csv`. `make formal` runs
the proofs of the lost-reset mutants, which `make ci` and `make signoff`
include, and `make drc-extra` runs the kit's extra DRC rules on the routed
block, which takes several hours.
`make handoff` rebuilds the files of
`handoff/` and the pin table, `make check-views` compares the views,
`make layout-report` gives each unit's place, the tile densities, the hold
cells by path class and the wire length of the routed block, and
`make pictures` draws the pictures in `runs/`.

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
| `tb/` | reference model and self-checking testbench |
| `tests/` | four-state reset check, scan shift harnesses, proofs of the lost-reset mutants, the damaged placement for the floorplan check, and the broken-copy checks |
| `handoff/` | hand-off views for the ASIC top, generated by `make handoff` |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | layout settings and hooks: floorplan, pins, macros, power grid, scan, clock tree |
| `scripts/` | floorplan and view checks, clock and skew reports, scan shift check, pin table, layout report, pictures |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and their records |
| `tools/` | synthesis script and the tool-specific commands |
