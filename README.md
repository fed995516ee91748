# Namaka-SDS

Namaka-SDS is the scan-test data streamer of the tester channel ASIC. Eight
512x64 SRAM banks, filled by the pattern-memory controller over a 64-bit
valid/ready port, feed 16 scan-in and 16 scan-out tester pins in four scan
groups. Groups 0 and 1 shift on a half-rate clock and groups 2 and 3 on a
quarter-rate clock, both divided on the block from the 117.5 MHz core clock.
Responses are compared under a mask, and per-pin fail counters are read over
a 32-bit AHB-Lite slave at 50 MHz. The block is built flat in IHP SG13G2 as
one level, `namaka_sds`, and handed to the ASIC top as a hard macro.

![Routed layout of namaka_sds, run r11](runs/layout.png)

The routed block of run r11, without its wires and grid: two columns of
four SRAMs in the north with the bank channels between facing pairs, logic
to the south and east, and the keep-out (hatched) at the northeast corner.
The fill and request ports lie on the west edge, AHB-Lite on the south
edge and the group ports on the east edge. The cell density of the same
layout is in [runs/density.png](runs/density.png).

## Release 1.0

The tag `v1.0` marks release 1.0, handed to the ASIC top. Its release run,
r12 (`SIGNOFF_ARGS=--release make signoff` from a clean clone at commit
`d70e67c`), gave **SIGNOFF PASS** with the release bars and nothing open,
and every own script passed (runs/r12_release.rst). The commits from
`d70e67c` to the tag change only documents and run records. The commits
after the tag add testbench checks, proofs and records and leave the
design, the layout and the views unchanged (run r14). The
views are the files of [handoff/](handoff) (abstract LEF, Liberty models of
`func` and `shift` at slow and fast, the top's constraints by mode), with
the GDS, the routed netlist and the SPEF of each corner rebuilt by
`make views` at the tag. The top's integration is described in
[doc/integration.rst](doc/integration.rst).

## Status

Run r14 (`SIGNOFF_ARGS=--record make signoff` in a clean clone at commit
`17f355a`) gave **SIGNOFF PASS** with every own script passing, so
`make signoff` exits with success, and `signoff/pending` is empty. It built
the same layout, file for file, as runs r11 (`05b2ade`), r12 (the release
run) and r13 (the release commit again, with the sign-off command as
updated since), each of which passed too. The figures of these runs are
equal, and all figures below come from them unless the table names another
run. The commits after `17f355a` change only documents, run records and
the `drc-extra` target.

Closed:
- slack, load, slew and fanout limits, port buffers, clock trees, DRC,
  LVS, antennas, IR drop, equivalence, crossings, gate simulation,
  coverage and mutants in the sign-off command, in both modes at both
  corners;
- the bridge's reset race (Namaka-SDS Design Review, row V-1): a write
  taken in the few `hclk` cycles after a core reset begins is answered
  ERROR and no longer performed; `+test=reset_access` passes and its sweep
  runs inside `+test=core_reset`;
- clock trees that hold their balance when the netlist changes: the tree
  step measures each tree after the build and holds back the early ones
  at their roots (runs/r10_tree_balance.rst);
- mutants: 28 of 30 caught (93.3%, bar 85%) and 20 of 20 in control
  logic. Mutant 29, which reloads the request address while the port is
  idle, is caught by `+test=fill_order` since the Interface Specification
  states that the idle port holds the last request. Mutants 7 and 10 are
  proved equivalent in functional mode by the project's own proofs
  (`make formal`, below);
- the project's own scripts: group outputs against their forwarded clocks,
  insertion delay, skew within each clock, core-to-divided skew with its
  list of exceptions (none between these clocks), the scan flush of all
  eight chains of the routed netlist, the four-state check of the RTL and
  of the routed netlist, the floorplan and scan targets (22 of 22), and the
  view check (18 of 18), each seen to fail on a damaged copy or, for the
  clock scripts, on the layout of r11 with a tightened limit
  (`TIMING_LIMIT`);
- hand-off views in [handoff/](handoff): abstract LEF, Liberty models for
  `func` and `shift` at slow and fast, within 6 ps of the routed block's
  own timing, and the top's constraints by mode, held equal to the rebuilt
  ones by the sign-off's `rebuilt` check; GDS, netlist and SPEF are rebuilt
  by `make views`;
- the integration notes for the ASIC top in
  [doc/integration.rst](doc/integration.rst).

Open:
- Mutants 7 and 10 still count as survivors in the sign-off, whose proof
  gives up on the whole design. They take the reset from the valid bit of
  a bank's read tag and from the fill unit's input address. The project's
  proofs (tests/formal) show each unit equal to its mutant at its outputs
  in functional mode, with the core reset as its synchronizer gives it.
  In test mode, where the reset bypasses the synchronizer, mutant 7
  differs after a reset pulse without a clock edge. Streaming in test mode
  is not specified, and no test covers it.
- The kit's extra DRC rules, which the configuration leaves out as a
  release does above 10,000 cells, were not part of runs r11 to r14. Run
  r15 ran them on the same layout: four of their six parts gave no
  marker, and two (179 front-end, seal ring, pad and device rules, and the
  two latch-up rules) had not finished when the sign-off's time-out
  stopped them after 180 minutes (runs/r15_extra_drc.rst). `make
  drc-extra` raises that time-out for the next attempt.

## Targets and results

The following table gives the specification's targets against the measured
figures of runs r11 to r14, which are equal.

| target | limit | measured | source |
|---|---|---|---|
| setup, slow corner, both modes | slack >= 0 | +0.937 ns | sign-off |
| hold, slow and fast, both modes | slack >= 0 | +0.073 ns | sign-off |
| core insertion delay | <= 2.7 ns | 2.561 ns (slow) | own script |
| divided insertion delay from the core root | <= 3.2 ns | half 2.687, quarter 2.749 ns (slow) | own script |
| skew within each clock | <= 0.6 ns | 0.216 ns (core, slow) | own script |
| core to divided skew over crossing registers | <= 0.6 ns | 0.413 ns (core to quarter, `func`, slow) | own script |
| group outputs against `gN_sclk` | <= 0.5 ns | 0.360 ns (slow) | own script |
| timing models against the routed block | 25 ps or 2% | within 6 ps | own script |
| static IR drop per rail | <= 3% | 0.16% (1.95 mV), estimate | sign-off |
| drain rate, all groups shifting | >= 375 per 1000 cycles | 375 | bench `test=workload` |
| fill rate | >= 1000 per 1000 cycles | 1000 | bench `test=workload` |
| size | about 31,000 cells | 34,268 synthesized (`SLICE_DEPTH` 2) | sign-off |
| starting utilization | 52% | 52.16% placed | floorplan check |
| die | <= 4,276,500 um2 | 2,525.28 x 1,693.44 um (4,276,410 um2) | sign-off |
| DRC, LVS, router markers | none | clean, pass, 0 | sign-off |

The IR figure and the 29.45 mW of power behind it use the SRAMs'
typical-only power model, so they are estimates.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs `signoff run signoff/namaka_sds.toml --only lock,design,bench`
(with coverage and mutants), synthesis, the layout flow through global placement, the
sign-off command's early check on the placed design, an equivalence proof of
the placed netlist against the RTL, and the floorplan and scan target check.
`make signoff` rebuilds the block from a clean checkout to GDS and runs the
whole sign-off and the project's own scripts; with `SIGNOFF_ARGS=--record`
in the environment it also renews `runs/signoff.csv`. `make formal` runs
the proofs of the lost-reset mutants, which `make ci` and `make signoff`
include, and `make drc-extra` runs the kit's extra DRC rules on the routed
block, which takes one to two hours. `make handoff`
rebuilds the files of `handoff/` and the pin table, `make check-views`
compares the views, and `make pictures` draws the pictures in `runs/`.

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
| `tests/` | four-state reset check, scan shift harnesses, proofs of the lost-reset mutants, and their broken-copy checks |
| `handoff/` | hand-off views for the ASIC top, generated by `make handoff` |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | layout settings and hooks: floorplan, pins, macros, power grid, scan, clock tree |
| `scripts/` | floorplan and view checks, clock and skew reports, scan shift check, pin table, pictures |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and their records |
| `tools/` | synthesis script and the tool-specific commands |
