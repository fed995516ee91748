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

The release 1.2 testbench found one more fault, in the RTL assertions,
which the following table lists.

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
       reset, so the checks hold as before. The logic is unchanged, and
       the synthesized netlist is the same file as before the fix.
     - ``scan_reset_tb`` (``+seed=1``, at ``SLICE_DEPTH`` 2 and 3): 16
       pulses, 4 after each core edge of the quarter-rate cycle, each with
       half-rate lane reads in flight and a request waiting, and a complete
       run checked after each. Also ``+test=scan_reset``.
     - passed, bench at ``9fbbb73``
