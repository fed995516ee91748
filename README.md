# Namaka-SDS

Namaka-SDS is the scan-test data streamer of the tester channel ASIC. Eight
512x64 SRAM banks, filled by the pattern-memory controller over a 64-bit
valid/ready port, feed 16 scan-in and 16 scan-out tester pins in four scan
groups. Groups 0 and 1 shift on a half-rate clock and groups 2 and 3 on a
quarter-rate clock, both divided on the block from the 117.5 MHz core clock.
Responses are compared under a mask, and per-pin fail counters are read over
a 32-bit AHB-Lite slave at 50 MHz. The block is built flat in IHP SG13G2 as
one level, `namaka_sds`, and handed to the ASIC top as a hard macro.

![Routed layout of namaka_sds, run r04](runs/layout.png)

The routed block of run r04: two columns of four SRAMs in the north with the
bank channels between facing pairs, logic to the south and east, the
keep-out at the northeast corner, and the Metal5 and TopMetal1 grid.

## Status

The block is **not signed off**. The whole sign-off has run on the routed
layout twice; the latest, run r06 (`make signoff` from a clean clone at
commit `34bc459`), passed 23 checks: slack in both modes at every corner,
DRC, LVS, routing, antennas, IR drop, equivalence, crossings, gate
simulation and coverage among them. What it missed stands in
`signoff/pending` with its figure and cause. The RTL is frozen at commit
`cccf5cb`; a later RTL change needs a reason from a report, a review or a
failing test.

Closed:
- full-size RTL of every unit, the reference model and the self-checking
  testbench (16 of 16 runs pass, both throughput figures met, 100% of lines
  and branches covered, 26 of 30 mutants and 20 of 20 control mutants
  caught);
- constraints for modes `func` and `shift`, the layout flow from synthesis
  to GDS and hand-off views, and CI through global placement, the early
  sign-off check, equivalence and the floorplan and scan target check;
- the project's own scripts for insertion delay, skew within each clock,
  core-to-divided skew, the floorplan and scan targets and the four-state
  reset check.

Open (each in `signoff/pending`):
- forwarded-clock alignment: group outputs reach their ports 0.73 to
  0.86 ns after `gN_sclk` at slow in run r04, against 0.5 ns, because the
  hold repair of mode `shift` puts delay cells on the outputs;
- electrical: 11 pins over their capacitance limit (worst 337.1 fF against
  300 fF) and no port buffer on the four `gN_sclk` ports and `g3_resp[1]`;
- the scan flush script, which does not yet follow the hold cells on routed
  scan paths (it passes on the placed netlist);
- `runs/signoff.csv`, which the record check needs and no run has written.

## Targets and results

The following table gives the specification's targets against the latest
measured figures. Sign-off figures come from run r06 (commit `34bc459`),
the clock scripts from runs r04 (commit `178f7a1`) and r06, and testbench
figures from the bench at commit `88fbbae`.

| target | limit | measured | run |
|---|---|---|---|
| setup, slow corner, both modes | slack >= 0 | +0.774 ns | r06 sign-off |
| hold, slow and fast, both modes | slack >= 0 | +0.030 ns | r06 sign-off |
| core insertion delay | <= 2.7 ns | 2.50 ns (slow) | r04 own script |
| divided insertion delay from the core root | <= 3.2 ns | half 2.03, quarter 2.83 ns (slow) | r04 own script |
| skew within each clock | <= 0.6 ns | 0.42 ns (core, slow) | r06 own script |
| core to divided skew over crossing registers | <= 0.6 ns | 0.58 ns | r04 own script |
| group outputs against `gN_sclk` | <= 0.5 ns | 0.73 to 0.86 ns (slow), missed | r04 own script |
| static IR drop per rail | <= 3% | 0.10% (1.18 mV), estimate | r06 sign-off |
| drain rate, all groups shifting | >= 375 per 1000 cycles | 375 | bench `test=workload` |
| fill rate | >= 1000 per 1000 cycles | 1000 | bench `test=workload` |
| size | about 31,000 cells | 34,279 synthesized, 31,979 logic cells (`SLICE_DEPTH` 2) | r01, r06 |
| starting utilization | 52% | 51.96% at floorplan, 53.2% routed | r01, r06 |
| DRC, LVS, router markers | none | clean, pass, 0 | r06 sign-off |

The IR figure and the 28.8 mW of power behind it use the SRAMs'
typical-only power model, so they are estimates.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs `signoff run signoff/namaka_sds.toml --only lock,design,bench`
(with coverage and mutants), synthesis, the layout flow through global placement, the
sign-off command's early check on the placed design, an equivalence proof of
the placed netlist against the RTL, and the floorplan and scan target check.
`make signoff` rebuilds the block from a clean checkout to GDS and runs the
whole sign-off and the project's own scripts.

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
| `tests/` | four-state reset check and scan shift harnesses |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | layout settings and hooks: floorplan, pins, macros, power grid, scan, clock tree |
| `scripts/` | floorplan check, clock and skew reports, scan shift check |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and their records |
| `tools/` | synthesis script and the tool-specific commands |
