.. ==========================================================================
.. design_review.rst : Namaka-SDS review findings, fixes and covering tests
.. ==========================================================================

==========================
Namaka-SDS Design Review
==========================

1. Method
=========

The architecture was reviewed before any design work by three reviewers who
had no part in it and were given only the requirements and the architecture
plan. Each looked for one kind of failure across the whole design: ordinary
operation, limits, errors and mode changes, and the budgets. They worked
concrete cases through the plan step by step, recomputed its budgets from
the PDK files, and reported only faults that they could show with a failing
case. The plan was then fixed, and the fixes stand in the Namaka-SDS
Specification and the Namaka-SDS Interface Specification. The fixed plan and
the Interface Specification were then reviewed again in the same way, and
that second review gave the R2 rows. A row stays open until the test or run
that covers it has passed. Run r04 is the first routed layout and its whole
sign-off, recorded with the runs.

2. Findings
===========

The following table lists the findings of the first review. Runs named
``+test=NAME`` are testbench runs, made at ``SLICE_DEPTH`` 2, and for
``+test=coincidence`` and ``+test=workload`` at 3 as well.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - With slice ``s`` of every pin in bank ``s mod 8``, all 32 pins want
       one bank at once every 1,024 cycles, and at ``SLICE_DEPTH`` 2 a
       half-rate holding register is filled at T+65, after its load edge at
       T+64.
     - high
     - Slot ``s`` of pin ``p`` lies in bank ``(s + p) mod 8``, a read that
       loses to a write retries its bank, and grants go earliest deadline
       first.
     - ``+test=coincidence``, ``+test=workload``
     - passed, bench at ``c761944``
   * - DR-2
     - The divided clocks are register outputs, so in RTL a holding register
       popped on a shared edge gives the shift register slice 7 while the
       gates give slice 6.
     - high
     - Core registers that feed divided registers change only on core edges
       that are not divided rising edges.
     - RTL assertions in every bench run, ``tools/fourstate.sh``
     - passed, bench at ``c761944``
   * - DR-3
     - Half and quarter taken from bits 0 and 1 of a binary counter put every
       quarter-rate rise on a half-rate fall.
     - high
     - A closed two-bit state machine in which half toggles on every edge and
       quarter toggles when half rises, both low in reset.
     - RTL assertions in every bench run, ``tools/fourstate.sh``
     - passed, bench and four-state check
   * - DR-4
     - The counter of the phase enables sat on the early tap, so its paths to
       balanced flops carried 0.72 to 1.7 ns of skew and about 1 ns of hold
       padding.
     - high
     - Only the two divider registers take the early tap and read nothing but
       each other. The phase enables come from a copy on the balanced tree.
     - run r04, the first routed layout
     - passed, r04
   * - DR-5
     - Nine output registers and the clock gate of a group on one leaf are 10
       clock pins against the fanout limit of 8.
     - high
     - Two matched leaves from one parent buffer at the group's ports,
       alignment measured at both corners.
     - run r04, the first routed layout
     - open: r04 aligns 0.73 to 0.86 ns
   * - DR-6
     - With a synchronizer on ``hresetn``, the bridge leaves reset two
       ``hclk`` edges late while ``hreadyout`` is high, so the first two
       accesses complete OKAY and do nothing.
     - high
     - ``hresetn`` is synchronous to ``hclk`` and clears the bridge directly,
       with recovery and removal timed.
     - ``+test=fabric_reset``
     - passed, bench at ``c761944``
   * - DR-7
     - A core reset after the acknowledge was sampled clears the read
       register, and a request raised before a short reset is carried out
       after it while the fabric answers ERROR.
     - high
     - The core-side read register is not reset, the core accepts a request
       only after seeing it low since its reset, and a synchronized ready
       level makes the bridge answer ERROR.
     - ``+test=core_reset`` in each handshake phase
     - passed, bench at ``c761944``
   * - DR-8
     - Pin 5 requests slots 40 and 41, the controller returns 41 first, and
       the pin shifts a stale slice.
     - medium
     - Fills of one pin return in request order, and pins may interleave.
     - ``+test=fill_order``
     - passed. Until the bench of run r11 the out-of-order word was queued
       but never offered, because the offer check held back every word
       whose slot was still open. It is now offered, and a copy of
       ``sds_fill`` that takes any open slot fails the run.
   * - DR-9
     - A fill requested before a core reset and returned after it counts as
       the first fill of the new pattern and shifts every later slice by one.
     - medium
     - A fill that is not its pin's next outstanding slot is accepted,
       dropped and counted, and the controller is reset with ``rst_core_n``.
     - ``+test=reset_fills``
     - passed, bench at ``c761944``
   * - DR-10
     - At ``SLICE_DEPTH`` 3, slice n loses to a write and slice n+1 of the
       same pin is granted first, so entries filled in arrival order shift
       them swapped.
     - medium
     - Holding entries are chosen by slot number, and losing reads retry
       their own bank.
     - ``+test=coincidence`` at ``SLICE_DEPTH`` 3
     - passed, bench at ``c761944``
   * - DR-11
     - Counting holding-register loads over a window reads 374.94 against 375,
       and a fill burst that starts while ``fill_ready`` is low reads 999.76.
     - medium
     - The drain figure counts shift-register loads over exactly 16,384
       cycles from a quarter-rate edge, and the fill figure counts from the
       first word offered while ``fill_ready`` is high.
     - ``+test=workload``
     - passed, bench at ``c761944``
   * - DR-12
     - About 290 read-data wires leave a centre channel at its east mouth
       against about 230 tracks in an 80 um channel.
     - medium
     - Channels of at least 110 um, aligned across the columns, and a gap of
       100 um between the columns.
     - run r04, the first routed layout
     - passed, r04 routed with no marker
   * - DR-13
     - Bypassing the divider moves the divided sinks about 0.4 ns earlier at
       slow, and feeding the fabric mux from ``clk_core`` lands fabric sinks
       about 1 ns before core sinks.
     - medium
     - Each bypass mux takes its shift input from a tap matched to the
       functional latency, lockup latches stand where a chain changes tree,
       and hold is repaired in both modes.
     - run r04, the first routed layout
     - passed, r04 slack and skew
   * - DR-14
     - ``A_DIN`` needs over 1 ns of hold at slow against 0.36 ns of
       clock-to-output, so each data and address input needs about two delay
       cells, 1,200 cells not in the estimate.
     - medium
     - Counted in the estimate and the channel height, byte masks tied high,
       hold repaired with a margin.
     - run r04, the first routed layout
     - passed, r04 hold

3. Second review
================

The following table lists the cases of the second review and their
outcomes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - id
     - failing case
     - severity
     - outcome
     - covered by
     - status
   * - R2-1
     - After a long controller stall the next slice of a pin has not arrived
       at a slice boundary, and the plan said only that the holding register
       is loaded.
     - high
     - Fixed. At each slice boundary the whole group waits, with forwarded
       clock, shift counters and compare stopped together, until every pin
       that needs a slice has one. ``STATUS.UNDERRUN`` and
       ``STATUS.WAITING`` show it (Interface Specification, section 4.3).
     - ``+test=underrun``
     - passed, bench at ``c761944``
   * - R2-2
     - A 33-cell chain leaves a partly used slice at the end of each load,
       and the plan did not say where the next load starts.
     - medium
     - Fixed. The bits of each pin run on across loads, pad, launch and
       capture cycles use none, and a run starts at bit 0 of the pin's next
       slot (Interface Specification, section 1.3).
     - ``+test=chains`` with lengths that are not multiples of 32
     - passed, bench at ``c761944``
   * - R2-3
     - Scan capture is untimed in both sign-off modes, since ``func`` holds
       ``test_mode`` at 0 and a shift mode with ``test_se`` held at 1 times
       only shift paths.
     - medium
     - Fixed. The shift constraints hold ``test_mode`` at 1, leave
       ``test_se`` free and time all trees as one clock from ``clk_core``,
       so capture paths, core to fabric included, get setup and hold.
     - shift-mode timing in the sign-off of run r04
     - passed, r04 shift-mode slack
   * - R2-4
     - After a core reset, fill words of requests made before it are taken
       as the answers to new requests.
     - medium
     - Already handled. The controller is reset with ``rst_core_n`` and
       discards the requests that it had accepted, now stated in the
       Interface Specification, section 3.3, and in the Namaka-SDS
       Integration Notes.
     - ``+test=reset_fills`` with slot 0 outstanding
     - passed, bench at ``c761944``
   * - R2-5
     - A core reset clears the core-side request synchronizer to 0, which
       reads as the request seen low and re-arms the bridge while a request
       from before the reset is still high.
     - high
     - Fixed. The core-side request synchronizer resets to the request-high
       value, so only a low level sampled from the fabric arms it.
     - ``+test=core_reset`` in each handshake phase
     - passed, bench at ``c761944``

4. Checked and found sound
==========================

The reviewers also checked the following and found no fault: the drain
arithmetic (6 slices in 16 cycles), the slot map (32 x 128 = 8 x 512), the
SRAM read budget, the periods and uncertainties against the limits, the port
budget arithmetic, the outline arithmetic, the reset release to the divided
registers, the six-cycle read path, the crossbar cycle at the real wire
length, the IR estimate, and the recovery of the four-phase handshake from a
fabric reset.

5. Findings after RTL freeze
============================

The following table lists faults that the testbench found in the frozen
RTL, which were fixed in the RTL after the freeze.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - V-1
     - A short core reset (1.3 to 16.3 ns) lands 7 to 19 ns before a
       write's address phase. The fabric side still sees the core side
       ready through ``u_ready_sync``, takes the write and raises its
       request. The core side comes out of reset, sees the request low,
       arms, and performs the write. The fabric side then sees the ready
       level fall, drops the request and answers ERROR. The write has
       taken effect although the Interface Specification, section 5.3,
       has an access answered ERROR do nothing (16 of 40 points of the
       sweep).
     - medium
     - Fixed. The fabric side decides ERROR from a ready level that lags
       the core reset by up to three ``hclk`` edges (60 ns). The core side
       now arms only on a low request seen 12 core cycles (102 ns) or more
       after its reset, when a request raised in that lag has been
       answered ERROR and dropped (Interface Specification, section 5.3).
       No crossing is added.
     - ``+test=reset_access``, also run inside ``+test=core_reset``
     - passed, bench of runs r11 and r12

6. Review of release 1.2
========================

The release 1.2 change (``STATUS.FAIL`` and ID version 2, Interface
Specification, sections 5.2, 6.2 to 6.4) and its ECO plan (Namaka-SDS
Specification, section 15) were reviewed in the same way by a reviewer who
had no part in the change and was given the requirements, the specification
change and the plan. The following table lists the faults found and their
fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E-1
     - The plan took a register as changed when its cone differed in any
       cell or connection between the frozen and patched synthesized
       netlists. Synthesis restructures logic far from the change, so
       5,878 of 10,681 registers differed, with 22,602 cells in their new
       cones, and 1,378 of them had a hold cell on the data pin that the
       copy would have orphaned.
     - high
     - Fixed. An equivalence check with registers paired by name finds the
       changed registers, and the stage fails unless it lists every
       differing compare point and each is a register's data input. It
       finds the six read bits (specification, section 15.2).
     - ECO stage ``eco1-changed``
     - passed, run r19
   * - E-2
     - Copying whole cones duplicates the read mux's address decode, which
       the other 26 read bits keep, so 609 cells come in and 260 go.
       ``cross_addr_q[3]`` goes from 8 to 13 loads and five more address
       nets pass the fanout limit of 8. The bound on rerouted nets named
       only the counters.
     - medium
     - Fixed in the plan. The copy is the union of the six cones, a load
       repair buffers only the touched nets (19 buffers), and the bound on
       rerouted nets counts the address and configuration registers. A
       smaller patch, cut at internal nets that match, is not attempted.
     - sign-off ``electrical`` and ``goals`` of ``namaka_sds-eco1``
     - passed, run r19
   * - E-3
     - A STATUS read is sampled with ``FAIL[1]`` at 1, and its acknowledge
       is on its way to the fabric. A short core reset then clears the
       counters, but the read-data register has no reset and keeps the
       sample, so the read completes OKAY with ``STATUS[13]`` at 1 while
       every counter is 0, against section 6.2 as first written.
     - medium
     - Fixed in the specification. A read whose sample was taken before
       the reset returns that sample; every read whose address phase
       follows the release reads ``FAIL`` 0 or is answered ERROR.
     - ``+test=status_core_reset`` (a read in the first ``hclk`` cycle
       after the release is answered ERROR, and the first OKAY reads 0)
     - passed, bench of run r19
   * - E-4
     - The release 1.2 design file listed six bench runs that did not yet
       exist, and the bench's STATUS check still required bits 31:12 to be
       0, so ``+test=fails`` and any random run that leaves a counter
       nonzero would fail. Release 1.1 software that compares a whole
       STATUS word fails the same way.
     - medium
     - Fixed. The model gives ``FAIL``, the STATUS check compares it, the
       six runs are written, and the Interface Specification (section 5.2)
       tells software to mask bits 15:12.
     - every bench run of ``namaka_sds-eco1``; ``+test=fail_status`` and
       ``+test=fail_clear``
     - passed, bench of run r19
   * - E-5
     - A repair after the copy may upsize a start cell that gains loads,
       such as ``cross_addr_q[3]``, which then overlaps a neighbour or
       moves, against a bound of no moved cell.
     - low
     - Fixed. Every start cell and every untouched net is held in the ECO's
       load repair, and start cells are locked in legalization.
     - sign-off ``frozen`` and the ``cells_resized`` and ``cells_moved``
       goals
     - passed, run r19
   * - E-6
     - The ordering of a STATUS read against a count was given in core
       cycles, which the ports cannot see. A mismatch reaches its counter
       two group clock periods after it is sampled (34.04 ns for groups 0
       and 1, 68.08 ns for groups 2 and 3).
     - low
     - Fixed. Section 5.2 states the window at the ports: a mismatch
       sampled more than two group periods before the address phase is
       seen, one after ``hreadyout`` rises is not, and the order is free in
       between.
     - ``+test=status_coincidence``, with one mismatch placed on each core
       edge from 13 before to 16 after the address phase
     - passed, bench of run r19
   * - E-7
     - The ECO configuration had no ``[frozen]`` table, and its hand-off
       entries compared release 1.1's views, so release 1.2's were never
       built or checked.
     - low
     - Fixed. The configuration freezes ports, pins, pin order, outline,
       clock tree and placement, and compares the views in
       ``handoff/release-1.2`` with those built from the ECO's layout.
     - sign-off ``frozen`` and ``rebuilt`` of ``namaka_sds-eco1``
     - passed, run r19
   * - E-8
     - A FAIL_COUNT clear whose request rises at the same ``hclk`` edge at
       which ``hresetn`` is sampled low: the request register is cleared
       asynchronously, so the request becomes a pulse under 1 ns and the
       clear is usually lost, against section 6.3 as first written.
     - low
     - Fixed in the specification. A transfer whose request reached the
       core side before that edge completes, and one whose request rises
       at that edge may be lost. The frozen RTL is unchanged.
     - not tested, as the bench cannot place a request on that edge
       without reading the bridge's internals
     - open as a documented limit

The reviewer also checked and found sound: the counters' fanout (at most
6 loads, 7 after the change), the distance from the counters to the bridge
(about 450 um, with 1.24 ns of setup to spare after synthesis), ``BUSY``
against the last count, the crossing of the new bits to the fabric clock,
a clear against its OKAY, an access in the first ``hclk`` cycle after a
core reset, and the cone copy's hazards for the six bits (register names,
scan multiplexers, multi-output cells, clock gates and tie cells).

The release 1.2 testbench found one more fault, in the frozen RTL, which
the following table lists.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - V-2
     - A core reset in scan test, with ``clk_core`` stopped. Several RTL
       assertions of the form ``a |=> $stable(b)`` with ``disable iff`` on
       the core reset compare a value sampled before the pulse with one
       after it, with no clock edge between (``a_run_*``,
       ``a_half_phase_before_rise``, ``a_quarter_phase_before_rise``,
       ``a_hold_*``, ``a_request_stable``), because the simulator of the
       sign-off evaluates ``disable iff`` only at the clock.
       ``a_run_toggle`` of ``sds_sched`` fired when the clock stopped just
       after a half-rate phase.
     - low
     - Fixed in the RTL assertions. Each module with such a check counts
       the assertions of its core reset, and the check passes the first
       core edge after one. In functional mode that edge lies inside the
       reset, so the checks hold as before. The logic is unchanged. On
       release 1.2's RTL the synthesized netlist was the same file before
       and after the fix; on release 1.3's RTL synthesis gives a netlist
       of the same size in another mix of cells, which ``make
       release-equivalence`` proves equal to release 1.2's RTL.
     - ``scan_reset_tb`` (``+seed=1``, at ``SLICE_DEPTH`` 2 and 3): 16
       pulses, 4 after each core edge of the quarter-rate cycle, each with
       half-rate lane reads in flight and a request waiting, and a complete
       run checked after each. Also ``+test=scan_reset``.
     - passed, bench at ``9fbbb73``

7. Review of release 1.3
========================

Release 1.3 is a base-layer revision with release 1.2's function in the
same outline, pins and SRAM places. It aims at less power, cell area, wire
and hold cells, and adds spare cells for later metal-only fixes. Its levers
are clock gates in place of the load enables of the configuration words,
the fill-drop counter and the fail counters, root buffers and a lead of the
divided trees in the clock tree step, a hold repair margin of 0.05 ns, one
tie cell per tied pin, and a grid of spare cell groups. The change at
commit ``2e74c9b`` was reviewed in the same way, by a review independent of
its design work, against the requirements, both specifications and the
breakdown of run r23. No layout was built for the review. The bench passed
in every run, ``make release-equivalence`` gave equivalent and, on its
damaged copy, not equivalent, and ``tools/fourstate.sh`` passed on the RTL
and on the synthesized netlist. Timer queries with OpenSTA 3.1 were made on
the synthesized netlist and on small netlists of a few cells.

The following table lists the cases worked. A case with severity none was
worked through and holds.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P-1
     - A fail counter's gate (``u_failcnt/g_pin[j].u_count_gate``) takes
       its enable from the fail bit of a half-rate or quarter-rate register,
       where release 1.2 took that bit into the counter's data pins. The
       enable meets a gating check at the gate's clock pin, and
       ``CTS_DIVIDED_LEAD`` launches the bit 0.15 ns earlier at slow. With
       ideal clocks the synthesized netlist gives 5.27 ns of gating setup
       and 0.41 ns of gating hold at slow from
       ``u_group0/g_resp[0].u_pin/fail_q`` (clock-to-output 0.225 ns and
       two gates).
     - none
     - None needed. The check is single-cycle against the next core edge,
       as the Namaka-SDS Specification, section 4.3, gives for the fail
       bits. The gate's clock pin lies one gate delay (0.19 ns at slow) and
       a leaf ahead of the counters' sinks, which gives hold back more than
       the lead takes from it.
     - sign-off ``slack`` (gating, setup and hold items, both modes, slow
       and fast)
     - holds: the gating, setup and hold items pass in run r25
   * - P-2
     - ``crossing_skew.tcl`` pairs a divided launch with a core register
       through the register's data pins. The 16 fail bits now reach only
       the 16 gate enables, and the counters' 256 data pins start only at
       the counters and at ``u_regs/fail_clear`` (timer query on the
       synthesized netlist). The script still finds the group status pairs
       and passes, so it no longer measures the crossing that the
       Namaka-SDS Specification, section 7, names first in this direction.
     - low
     - ``crossing_skew.tcl`` also takes a path that ends at a clock gate's
       enable as a pair, with the gate's clock pin as the capture, and
       fails when the fail-count pairs are missing.
     - ``crossing_skew.tcl`` in ``make signoff`` (eight gate pairs a
       divided clock in run r25), and from ``6f40bae`` on its run on a copy
       with the gates' enables cut, which must fail
     - fixed, passed in run r25; the missing-pairs branch failed the cut
       copy in run r29
   * - P-3
     - The 61 new gates (44 configuration words, the fill-drop counter and
       16 fail counters) against the sign-off's ``crossings`` and
       ``structure`` checks, against scan shift with ``test_se`` at 1, and
       against capture with ``test_se`` at 0.
     - none
     - None needed. A gated clock belongs to its master in the crossings
       check, so the fail bits stay inside ``core_clk`` as before. The
       gates are the cell of the 224 that release 1.2 signed off, and the
       timer finds no loop and no unclocked register in the synthesized
       netlist. In shift the test enable opens every gate, so each gated
       register shifts on every core edge as the free-running ones did. In
       capture a word or counter loads only when its functional enable is
       set, which the scan cells that drive the enable control.
     - sign-off ``crossings`` and ``structure``; scan flush and the
       floorplan check's scan items on the first layout;
       ``tools/fourstate.sh`` (passed on the RTL and the synthesized
       netlist)
     - holds; ``crossings``, ``structure`` and the scan flush pass in run
       r25
   * - P-4
     - The routed repair pads hold to ``HOLD_SLACK_MARGIN``, now 0.05 ns,
       at each corner in both modes on the flow's extraction, while
       sign-off extracts afresh with minimum RC at fast. Release 1.0's
       repair fell short of its 0.1 ns margin (+0.057 to +0.059 ns, run
       r10), and sign-off read +0.071 to +0.073 ns at fast. Releases 1.1
       and 1.2 read +0.106 and +0.104 ns at fast and +0.302 ns at slow, the
       same in both modes. Sign-off has read at or above the repair's
       figure (1.0) or its margin (1.1 and 1.2) in each release, so about
       +0.05 ns is expected at fast. ``eco.tcl`` stops only on
       negative hold, so a shortfall such as release 1.0's (41 ps) would
       leave about +0.01 ns unseen until sign-off.
     - low
     - ``eco.tcl`` prints the worst hold of each mode against
       ``HOLD_SLACK_MARGIN`` in its check, so that a repair that falls
       short shows in the stage log.
     - sign-off ``slack`` (hold at slow and fast in both modes)
     - hold +0.055 ns at fast and +0.247 ns at slow in run r25; the
       stage prints each mode's hold against the margin from ``3a8fb1c``
       on (run r29: +0.073 ns at fast in both modes against 0.050 ns),
       closed
   * - P-5
     - A later power recovery downsizes cells after the trees while it
       keeps about 0.5 ns of setup (``RECOVER_SETUP_MARGIN``). A downsized
       load takes capacitance off its driver's net, so at fast the driver
       gets faster and every other branch of that net loses some hold. A
       hold cell swapped for a smaller cell of the same function can lose
       its padding. The resizer judges recovery by setup slack, and the flow's
       own recovery (``RECOVER_POWER``) runs in the global-route stage
       after hold repair.
     - medium
     - Recover power in ``post_cts.tcl`` before its hold repair, with every
       hold and delay cell held during recovery, and keep
       ``RECOVER_POWER`` at 0. The routed repair then repairs hold again
       at each corner, as it does now.
     - sign-off ``slack`` (hold at fast, both modes); hold cells by class
       in ``make layout-report``; no test of the step yet, as it does not
       exist
     - closed: power recovery was dropped (run r24, trial C1), so no step
       runs after hold repair
   * - P-6
     - A spare group's scan flop with its clock tied low is an unclocked
       register to the timer. In a netlist of a few cells, ``check_setup``
       lists the tied clock pin as an unclocked register pin, also with
       case analysis on the pin, and lists nothing once the flop is clocked
       through a clock gate whose enable is tied low. The sign-off's
       ``constrained`` check requires a clean ``check_setup``. A spare gate
       with its clock tied low is not listed.
     - medium
     - Clock each group's spare flop from its spare gate, with the gate's
       clock pin on a core tree leaf and its enable tied low, so that the
       flop is clocked and never pulses. This adds one sink a group to the
       core tree, at about 2 uW a group (224 gates took 0.417 mW in run
       r23).
     - sign-off ``constrained`` (run r25)
     - closed: ``constrained`` passes with the spare flops' clocks tied
       low (run r25)
   * - P-7
     - ``scan_swap.tcl`` stops the flow on a clock gate whose test enable
       is not on ``test_se``, ``scan_stitch.tcl`` stitches every
       ``sg13g2_sdf*`` cell by place, ``run_flush.py`` fails on a scan
       register on no chain, and ``check_floorplan.tcl`` fails on a scan
       flop off the chains and on an ``SCE`` pin not driven by
       ``test_se``. A spare flop and gate with tied test pins and on no
       chain fail each of these. A spare flop that the stitch took into a
       chain with its clock tied would break that chain.
     - medium
     - Put both spare ``SCE`` pins on ``test_se``. Place the spares after
       the stitch, or have both scan scripts pass over ``spare_*`` cells.
       ``run_flush.py`` and ``check_floorplan.tcl`` accept off the chains
       only the cells named ``spare_*``, with the reason written beside the
       name, and each is seen to fail on a copy with another flop taken
       off its chain. Stitching the spare flops into the chains would need
       no exception at all.
     - the scan flush, the stitching and ``make check-floorplan`` leave
       ``spare_*`` out, and pass in run r25
     - fixed
   * - P-8
     - Spare cells against the other checks. The ``structure`` items
       ``unread_input`` and ``constant_output`` concern ports, and the
       timer's fanout check passes over tie nets (a tie cell with ten loads
       was not flagged where a buffer with ten was). ``tools/fourstate.sh``
       watches ports, which no spare drives. The sign-off's ``equiv`` and
       ``rtl`` compare the final netlist with a synthesized netlist and RTL
       that have no spares, and whether they take the spare flops as
       unobservable or list them as unmatched registers is not settled.
       ``make equivalence`` meets the same question if the spares go in
       before placement. ``regions.tcl`` keeps every other cell out of the
       group and crossbar areas during global placement, so spares placed
       there before it would be pushed out.
     - low
     - Place the spares fixed, or after ``release_regions.tcl``. Run
       ``equiv``, ``rtl`` and ``make equivalence`` on the first layout with
       spares before the grid is settled.
     - sign-off ``structure``, ``equiv`` and ``rtl``, ``make equivalence``
       and ``tools/fourstate.sh`` on run r25's layout
     - settled: all pass in run r25
   * - P-9
     - Trial A2 (commit ``2e74c9b``) gave 1,006,792 um2 of cells at
       placement-to-route, 6,208 um2 under the target of 1,013,000 um2,
       before the routed repair and without spares. A spare group holds
       about 165 um2 of cells (``nand2_1`` 7.26, ``nor2_1`` 7.26, two
       ``inv_1`` 10.89, ``mux2_1`` 18.14, ``a21o_1`` 12.70, ``buf_4``
       14.52, ``sdfrbpq_1`` 63.50 and ``slgcp_1`` 30.84 um2) and 21 tied
       pins. With a 7.26 um2 tie cell on each pin it takes about 318 um2,
       so 20 groups use up the headroom. The 16,000 um2 that shared tie
       cells were to save is gone with that lever.
     - medium
     - Count the grid against the target before it is drawn: at most
       about 19 groups with a tie cell on each pin, or 34 with one high
       and one low tie cell a group. Add a ``[[goal]]`` on
       ``cell_area_um2`` (at most 1,013,000) to the sign-off configuration,
       so that a miss fails.
     - sign-off ``goals`` (``cell_area_um2`` at most 1,013,000)
     - closed: 1,010,526 um2 with the spare cells in run r25
   * - P-10
     - The tree step now follows each root delay cell with a ``buf_16``
       (0.10 ns nominal), so the smallest root chain, ``buf_1`` and
       ``buf_16``, adds 0.20 ns and is taken only for a deficit of
       0.17 ns or more, where ``buf_1`` alone was taken from 0.07 ns. With
       the lead, a divided median then lands anywhere from 0.35 ns ahead
       of the core median to 0.05 ns behind it, against the window of
       0.3 ns ahead to 0.2 ns behind in the Namaka-SDS Specification,
       section 10. Release 1.2's worst crossing skew, 0.289 ns (core to
       half, ``shift``, slow), was measured with the medians within
       0.07 ns. An offset of 0.35 ns in the adverse direction could bring
       it to about 0.57 ns against the limit of 0.6 ns.
     - medium
     - Allow the ``buf_16`` alone (0.10 ns) as the smallest root step,
       which brings the step back to 0.07 ns, and have the tree step stop
       when a divided median ends outside ``CTS_DIVIDED_LEAD`` by more than
       0.05 ns. Section 10 of the specification gives the lead and its
       window.
     - ``crossing_skew.tcl`` in ``make signoff`` (run r25)
     - closed: the root buffer is counted at 0.25 ns and a buf_1 alone
       serves below that step; crossing skew 0.381 ns in run r25
   * - P-11
     - The lead comes only from delay added at a root. When a divided
       median plus the lead is later than the core median, the target
       rises and the core must be held back, which it may be only until
       its latest sink reaches 2.78 ns at placement estimates. Release
       1.1's core ends at 2.433 ns routed, 2.62 to 2.67 ns at estimates,
       which leaves 0.11 to 0.16 ns, less than the 0.17 ns that the
       smallest root chain needs. If the builder puts the divided trees
       level with the core, as in release 1.1, no cell is added, the lead
       is 0 and the hold cells on core-to-divided loads stay near release
       1.2's 1,875. The builder moves by up to 0.4 ns between builds that
       differ in a few registers (section 10), and the spares change the
       netlist after trial A2.
     - medium
     - The tree step prints the lead that it reached at placement
       estimates, and the run record gives it with the hold cells by
       class. The ``buf_16`` step of row P-10 lets the core be held back by
       0.10 ns inside its cap.
     - hold cells by class in ``make layout-report``; the tree step's
       printed medians
     - the lead lands at 0.13 ns (half-rate) and 0.15 ns (quarter-rate)
       at the port registers in run r25, with 2 hold cells on
       core-to-divided paths; the steps stay coarse, listed
   * - P-12
     - The tree change against the insertion limits and the forwarded-clock
       alignment at the group ports.
     - none
     - None needed. The core is held back at most to 2.78 ns at estimates
       with 0.03 ns of overshoot, about 2.56 to 2.61 ns routed against
       2.7 ns. The divided trees land ahead of the core, far under 3.2 ns.
       Each group's forward parent is balanced to its own tree's median
       without a ``buf_16``, and ``gN_sclk`` and the nine output registers
       hang from that parent, so the lead moves clock and outputs together
       and the alignment stays at release 1.2's 0.275 ns. The group ports
       count from the divided trees' mean arrival, which moves about
       0.15 ns earlier, so the latency tables of the Namaka-SDS
       Integration Notes, sections 4.2 and 4.3, change with the release's
       views.
     - ``insertion.tcl`` and ``forwarded.tcl`` in ``make signoff``; the
       sign-off's ``rebuilt`` check of the views
     - holds
   * - P-13
     - About 2,500 reset pins of flops without a reset keep a tie cell
       each (2,518 tie cells, run r23). A metal-only fix must free one,
       for example to give a register the core reset that it lacks.
     - none
     - None needed. Freeing the pin cuts a net of one load and leaves the
       tie cell as a constant source beside it, while a shared tie net
       would have to be cut inside a routed tree whose other branches stay.
       The new reset load goes on a spare ``buf_4``, because the reset
       buffers may already drive eight pins. The area cost is row P-9's.
     - sign-off ``frozen`` (base layers) of a later metal-only fix; none yet
     - holds
   * - P-14
     - The configuration words after a core reset, a fabric reset and a
       scan-test reset (Interface Specification, sections 6.2 to 6.4), and
       a write in the cycle of a core reset release.
     - none
     - None needed. Every word keeps its asynchronous reset on
       ``core_rst_n``, so a core reset and a scan-test reset with
       ``clk_core`` stopped low clear it without a clock edge, and a fabric
       reset leaves it alone. No write can fall in the release cycle,
       because the bridge arms 12 core cycles after it (section 5.3).
       ``fill_drop``, ``fail_clear`` and the fail bits are reset too, so
       every new gate is closed at the release edge. While ``clk_core`` is
       low the gate's latch follows an enable that the reset holds at 0.
     - ``+test=core_reset``, ``+test=fabric_reset``, ``+test=scan_reset``,
       ``+test=registers``; ``make release-equivalence``
     - holds
   * - P-15
     - A word's gate enable decodes ``u_ahb.cross_addr_q``, a register of
       the fabric clock that changes while the core side's request is low,
       two core edges or more before ``reg_valid`` can rise. A decode
       hazard that met a rising ``clk_core`` would clock the word with the
       next transfer's data. ``make release-equivalence`` leaves glitches
       on clocks out of its proof, as its verdict states.
     - none
     - None needed. Release 1.2's load multiplexer had the same select
       from the same registers. ``reg_valid`` qualifies the decode as the
       qualified scheme requires, the crossing's ``set_max_delay`` bounds
       it to 8.51 ns, and the gate's latch passes its enable only while
       ``clk_core`` is low.
     - sign-off ``crossings`` (qualified scheme of ``u_ahb.cross_addr_q``)
       and ``slack`` (gating)
     - holds
   * - P-16
     - Release 1.3's wire target is 4.90 m against 5.40 m in release 1.2,
       and none of the levers acts on wire. The gates take out local enable
       multiplexers, the hold cells that go stood in line on nets that keep
       their length, and the spares add tie wiring. Trial A2 gave no wire
       figure. Release 1.1's placement added the wire, 660 mm on the
       scheduler's nets to the groups, registers and bridge and 200 mm in
       the crossbar band (run r16).
     - high
     - A lever for wire is needed on those nets, or the target is moved.
       Add a ``[[goal]]`` on ``wire_length_um`` (at most 4,900,000) to the
       sign-off configuration, so that a miss fails.
     - sign-off ``goals`` (``wire_length_um`` at most 4,900,000)
     - closed: 4.79 m in run r25; the wire fell with the new netlist and
       placement (the scheduler's nets 230 mm and the register file's
       160 mm shorter than in release 1.2), without a lever aimed at it
   * - P-17
     - Release 1.3 reads version 2 in ``ID``, as release 1.2 does, because
       the release proof holds its function equal to release 1.2's, ``ID``
       included. Software and the tester cannot tell the base-layer
       revision from the ECO.
     - low
     - The Interface Specification, section 5.2, states that release 1.3
       reads version 2. A revision that software must tell apart needs a
       field of its own, left out of the release proof.
     - ``+test=registers`` (reads version 2)
     - kept: release 1.3 carries release 1.2's function, so ``ID``
       reads version 2 (Specification, section 16.1)
   * - P-18
     - Mutant 5, a fail counter's saturation compare, survives (28 of 30
       caught). The compare now also closes the counter's gate.
       ``+test=fails`` saturates the counters of group 1 alone (pins 4 to
       7).
     - low
     - None in the bench, as a saturation at the quarter rate takes some
       262,000 core cycles more. ``make release-equivalence`` proves all
       16 compares equal to release 1.2's.
     - ``fail_saturation_tb`` (``signoff/bench.toml``)
     - fixed for the sign-off's count (29 of 30); at a release only the
       design's own bench counts (28 of 30), listed

The power target was also checked and found sound. Run r23 expects 3.1 mW
from the configuration words, 0.9 mW from the fail counters and 0.3 to
0.6 mW from the tree, and the 61 new gates cost about 0.12 mW, which puts
the estimate between 24.2 and 24.5 mW against 27.2 mW. The setup target
of +0.30 ns at ``func`` and slow was found sound as well, since the new
gate enables keep 5.27 ns of setup with ideal clocks and the lead takes
0.15 ns only from core-to-divided paths that have a whole core period.

Three questions were left open for the first layout with the change and
the spares: the crossing skew that the tree step reaches (rows P-10 and
P-11), whether ``equiv`` and ``rtl`` accept the spare flops (row P-8), and
whether the sign-off's ``electrical`` check, like the timer, passes over
tie nets with more than eight loads, should the spare groups share their
tie cells (row P-9).
