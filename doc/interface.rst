.. ==========================================================================
.. interface.rst : Namaka-SDS ports, registers and behaviour
.. ==========================================================================

==========================================
Namaka-SDS Interface Specification
==========================================

Namaka-SDS streams scan patterns from eight 512x64 SRAM banks to 16 scan-in
and 16 scan-out tester pins in four scan groups. This document gives what is
seen at the ports and in the registers, fully enough to build a testbench
from. The architecture, floorplan and budgets are in the Namaka-SDS
Specification.

1. Terms
========

1.1 Pins and groups
-------------------

The streamer serves 32 pins. Pin number ``p = 8g + k`` belongs to group
``g`` (0 to 3). Pins ``k = 0..3`` are the scan-in pins of the group and drive
``gN_stim[k]`` and ``gN_stim_oe[k]``. Pins ``k = 4..7`` are its scan-out pins
and read ``gN_resp[k-4]``. Groups 0 and 1 run on the half-rate clock, groups
2 and 3 on the quarter-rate clock.

1.2 Slices and slots
--------------------

A slice is one 64-bit word that carries 32 shifts of one pin. Bit ``i`` of a
slice belongs to the ``i``-th shift that uses the slice (bit 0 first).

The following table gives the slice formats.

============  ====================  =====================================
pin kind      bits 31:0             bits 63:32
============  ====================  =====================================
scan-in       stimulus              drive enable (1 drives the pin)
scan-out      expected data         mask (1 = bit is not compared)
============  ====================  =====================================

Each pin owns 128 slots, numbered 0 to 127 and used as a ring. Slot ``s`` of
pin ``p`` lies in bank ``(s + p) mod 8``, row ``16p + floor(s / 8)``. A
12-bit slot address holds the bank in bits 2:0 and the row in bits 11:3.
The pin is therefore ``addr[11:7]`` and the slot is
``{addr[6:3], (addr[2:0] - p) mod 8}``.

1.3 Bit streams
---------------

Each pin consumes its slices as one continuous stream of bits. A load
(section 4) of a pin with chain length ``L`` consumes the next ``L`` bits of
its stream. The next load continues at the next unused bit, even inside a
slice, and pad, capture and pause cycles consume no bits. A run (section 4)
starts each pin at bit 0 of its next slot, so the unused bits of the last
slice of a run are discarded.

2. Ports
========

All ports are single-bit or packed vectors. Edges are those of the block
outline. The following table lists every port.

=====================  =====  ======  ===========  ==================================================
port                   dir    width   clock        function
=====================  =====  ======  ===========  ==================================================
``clk_core``           in     1       (clock)      core clock, 117.5 MHz; 25 MHz in scan shift
``rst_core_n``         in     1       async        core reset, active low
``hclk``               in     1       (clock)      AHB-Lite clock, asynchronous to the core (section 6.1)
``hresetn``            in     1       hclk         AHB-Lite reset, active low, synchronous to ``hclk``
``fill_valid``         in     1       core         fill word offered
``fill_ready``         out    1       core         fill word accepted in this cycle
``fill_addr``          in     12      core         slot address of the fill word
``fill_data``          in     64      core         the slice
``req_valid``          out    1       core         prefetch request offered
``req_ready``          in     1       core         prefetch request taken in this cycle
``req_pin``            out    5       core         pin number ``p`` of the request
``req_addr``           out    12      core         slot address requested
``hsel``               in     1       hclk         AHB-Lite slave select
``haddr``              in     32      hclk         address
``htrans``             in     2       hclk         transfer type
``hwrite``             in     1       hclk         write
``hsize``              in     3       hclk         transfer size
``hwdata``             in     32      hclk         write data
``hready``             in     1       hclk         bus ready in
``hreadyout``          out    1       hclk         slave ready out
``hrdata``             out    32      hclk         read data
``hresp``              out    1       hclk         0 OKAY, 1 ERROR
``gN_stim``            out    4       group        stimulus of the scan-in pins
``gN_stim_oe``         out    4       group        drive enable of the scan-in pins
``gN_resp``            in     4       group        response of the scan-out pins
``gN_se``              out    1       group        scan enable to the DUT
``gN_sclk``            out    1       group        forwarded scan clock
``test_mode``          in     1       static       1 in scan test: dividers bypassed, reset synchronizer bypassed
``test_se``            in     1       core         scan enable of the block's own chains
``test_si``            in     8       core         scan chain inputs
``test_so``            out    8       core         scan chain outputs
=====================  =====  ======  ===========  ==================================================

``N`` is 0 to 3. The group clock of groups 0 and 1 is the half-rate clock,
and of groups 2 and 3 the quarter-rate clock. In functional use
``test_mode``, ``test_se`` and ``test_si`` are 0. In the RTL the scan chains
are not yet stitched and ``test_so`` is 0.

3. Streaming ports
==================

3.1 Request port
----------------

The streamer requests slices on the request port. A request is taken on a
rising ``clk_core`` edge with ``req_valid`` and ``req_ready`` both high.
Once ``req_valid`` is high, it stays high and ``req_pin`` and ``req_addr``
stay unchanged until the request is taken. While ``req_valid`` is low,
``req_pin`` and ``req_addr`` hold the last request (0 after core reset), so
the port does not toggle while idle. For each pin the slots are
requested in ring order. The order of requests of different pins is free.

A pin is requested only while it belongs to a running group and needs more
slices in the current run, and while fewer than 128 - ``SLICE_DEPTH`` of its
slots are requested and not yet read from their bank. With nothing filled a
pin therefore has 126 (``SLICE_DEPTH`` 2) or 125 (``SLICE_DEPTH`` 3) requests
outstanding. Each run requests exactly
``ceil(min(CHAIN_LEN, SHIFT_LEN) x LOADS / 32)`` slices for each pin
(section 5), and none for a pin with ``CHAIN_LEN`` 0.

3.2 Fill port
-------------

The pattern-memory controller answers each request with one fill word of
the same address. A word is taken on a rising ``clk_core`` edge with
``fill_valid`` and ``fill_ready`` both high. ``fill_ready`` is high in every
cycle outside core reset, so the port takes one word every cycle.

For each pin, the controller returns fill words in request order. A word
may be taken from the edge that takes its request on. Words of different
pins may interleave freely. A fill word whose address is the
oldest requested and not yet filled slot of its pin is written to its bank.
Any other fill word (an address that was never requested, a repeat, or one
out of order) is accepted and dropped, and ``FILL_DROPS`` counts it. A
dropped word changes nothing else.

A fill word and a bank read that meet on one bank in one cycle are both
served: the write goes first and the read is made in a later cycle. A read
never returns a slot before its fill word has been written.

3.3 Requests across a core reset
--------------------------------

A core reset clears every slot pointer. The controller must be reset with
``rst_core_n`` and must discard every request that it accepted before the
reset, with its fill words. A word of an older request that still arrives
after the reset is accepted and is dropped unless it happens to match a new
request; the integration notes make discarding them a rule of the
controller for that reason.

4. Group operation
==================

4.1 Runs, loads and cycles
--------------------------

Writing 1 to ``CTRL.START[g]`` starts a run of group ``g``. The group then
copies its configuration registers, so a later write to them takes effect
at the next run. A start of a busy group is ignored.

After a start the scheduler counts the slices of each of the group's eight
pins in turn, in at least 34 core cycles a pin, and requests a pin once its
count is known. It counts for one group at a time, the lowest waiting group
first, so with four groups started together the last group's first request
comes about 1,100 core cycles after the start.

A run is ``LOADS`` loads. A load is ``SHIFT_LEN`` shift cycles followed by
``CAPTURE`` capture cycles. A cycle is one period of the group clock, from
one rising edge to the next.

The following table lists the kinds of group cycle and the ports in each.

=========  ===========  ========  ===================================  ==================
cycle      gN_sclk      gN_se     gN_stim, gN_stim_oe                  response compared
=========  ===========  ========  ===================================  ==================
idle       no pulse     0         0, 0                                 no
wait       no pulse     1         0, 0                                 no
shift      one pulse    1         the bit of each scan-in pin, or pad  see 4.2
capture    one pulse    0         0, 0                                 no
=========  ===========  ========  ===================================  ==================

A pulse of ``gN_sclk`` rises with the group clock at the start of its cycle
and falls half a group period later. ``gN_stim``, ``gN_stim_oe`` and
``gN_se`` change only at the start of a cycle, edge-aligned with the pulse,
and the pin electronics place the DUT's clock edge inside that window. A
receiver in the testbench samples them at the falling edge of ``gN_sclk``.

4.2 Padding and compare
-----------------------

A pin with ``CHAIN_LEN`` ``L`` below ``SHIFT_LEN`` ``S`` is padded so that
all chains of the group end together. A scan-in pin drives pad (stimulus 0,
drive enable 1) in the first ``S - L`` shift cycles of each load and its
next stream bits in the last ``L``. A scan-out pin compares in the first
``L`` shift cycles of each load and ignores the rest. A pin with ``L`` 0
drives 0 with drive enable 0, or compares nothing. A ``CHAIN_LEN`` above
``SHIFT_LEN`` acts as ``SHIFT_LEN``.

``gN_resp[j]`` is sampled at the rising group-clock edge that ends each
shift cycle. The sample that ends the ``i``-th compared shift cycle is
compared with the ``i``-th bit of the pin's stream. Where the mask bit is 0
and the sample differs from the expected bit, the pin's fail counter counts
one.

4.3 Waiting for data
--------------------

A group waits only at a run's start and before a shift cycle in which a
pin needs a stream bit that has not arrived, never before a capture cycle.
At a run's start the group is in wait cycles until every active pin holds
its first slice. When a later shift cycle
would need a slice that has not arrived (an underrun), the group holds in
wait cycles: the forwarded clock, shift counters and compare of all its
pins stop together, and ``STATUS.UNDERRUN[g]`` is set. The group continues
with the next shift cycle once the slice is there, so no bit is lost or
repeated. ``STATUS.WAITING[g]`` shows a group in wait cycles.

4.4 End of a run
----------------

After the last capture cycle of the last load the group goes idle.
``STATUS.BUSY[g]`` falls once the group is idle and the counts of its eight
pins (section 4.1) are done, so a short run can end before ``BUSY`` falls,
and a start in that time is ignored. With ``SHIFT_LEN`` 0 or ``LOADS`` 0 a start does
nothing.

4.5 Throughput
--------------

With all groups shifting, each half-rate pin uses one slice every 64 core
cycles and each quarter-rate pin one every 128, so the 32 pins drain six
slices every 16 core cycles (375 per 1000 cycles). The fill port takes a
word in every core cycle.

5. Registers
============

5.1 Access
----------

The registers are read and written over AHB-Lite with 32-bit transfers.
``haddr[11:0]`` selects the register and the upper bits are ignored. A
transfer with ``hsize`` other than 2 (word) gets an ERROR response and does
nothing. An unmapped address reads 0 and ignores writes. IDLE and BUSY
transfers get a zero-wait OKAY response. An access takes a few ``hclk``
cycles with ``hreadyout`` low, because it crosses into the core clock.

5.2 Register map
----------------

The following table lists the registers. Unlisted bits read 0. ``g`` is 0
to 3 and ``k`` is 0 to 7.

====================  ==========  ======  ===================================================================================================
address               name        access  function
====================  ==========  ======  ===================================================================================================
0x000                 ID          R       [31:16] 0x4E4B, [15:8] version (1 in release 1.1, 2 in release 1.2), [7:0] SLICE_DEPTH
0x004                 CTRL        W       [3:0] START: 1 starts group g; reads 0
0x008                 STATUS      R/W1C   [3:0] BUSY (R), [7:4] UNDERRUN (W1C), [11:8] WAITING (R), [15:12] FAIL (R, release 1.2; reads 0 in release 1.1)
0x00C                 FILL_DROPS  R/W     [15:0] fill words dropped, saturating at 0xFFFF; a write clears
0x040 + 0x40 g        SHIFT_LEN   R/W     [15:0] shift cycles in each load
0x044 + 0x40 g        LOADS       R/W     [15:0] loads in a run
0x048 + 0x40 g        CAPTURE     R/W     [3:0] capture cycles after each load
0x050 + 0x40 g + 4 k  CHAIN_LEN   R/W     [15:0] chain length of pin 8g + k
0x200 + 4 j           FAIL_COUNT  R/W     [15:0] mismatches of scan-out pin j (gN_resp[j mod 4], N = j div 4), saturating at 0xFFFF; a write clears
====================  ==========  ======  ===================================================================================================

Every register resets to 0 with the core reset, except ID. A write to a
register and a count into it in the same core cycle: the write wins.
Writing 1 to a ``STATUS.UNDERRUN`` bit in the cycle in which it is set
again leaves it set. A start leaves ``STATUS.UNDERRUN`` as it is. The bit is
cleared only by writing 1 to it or by a core reset.

``STATUS.FAIL[g]`` is 1 while any ``FAIL_COUNT`` of group ``g``'s scan-out
pins (``j`` = 4g to 4g+3) is nonzero. It has no storage of its own, so
clearing a pin's counter clears that pin's share of it, and a core reset
clears it with the counters. Writes to it are ignored. Release 1.1 has no
such field and reads 0 in ``STATUS[15:12]``.

A register read is sampled in one core cycle, some cycles after the
address phase, while the transfer waits with ``hreadyout`` low. A
mismatch reaches its counter within two group clock periods after it is
sampled on ``gN_resp``. A ``STATUS`` read therefore shows every mismatch
sampled more than two group clock periods before its address phase, and
none sampled after ``hreadyout`` rises to end it. Whether a mismatch
sampled in between is seen is free, so a test program should read
``FAIL`` while the groups it reads are idle, or allow for a count in
flight. A clear has taken effect when its write completes with OKAY, so a
``STATUS`` read issued after that returns the cleared share unless the
pin has counted again since. A count and a clear of one pin in the same
core cycle leave the counter at 0, as every write does against a count.
Two transfers never meet in one core cycle, because the bridge carries one
transfer at a time.

``STATUS.BUSY``, ``WAITING`` and ``UNDERRUN`` follow the group's cycles
within two group clock periods, as a mismatch reaches ``FAIL``. A
``STATUS`` read issued after a ``CTRL.START`` write has completed shows
``BUSY`` unless the start was ignored or does nothing.

Release 1.1 software that compares a whole ``STATUS`` word must mask bits
15:12 in release 1.2.

5.3 Handshake and errors
------------------------

A transfer crosses to the core clock by a four-phase request and
acknowledge handshake. The bridge answers ERROR, and does nothing, to every
access while the core side is not ready. The core side is not ready from
the assertion of ``rst_core_n`` until it has seen the fabric's request level
low, no earlier than 12 core cycles after its own reset has been released.
An access is judged at its address phase. One whose address phase comes
before the core side is ready is answered ERROR, even if the core side
becomes ready during it. Every access whose address phase comes 16 core
cycles and three ``hclk`` cycles or more after ``rst_core_n`` rises is
answered OKAY. The 12 cycles (102 ns) cover the three ``hclk`` edges (60 to
102 ns over the allowed ``hclk`` periods) in which the fabric side can
still take an access as ready after a core reset has begun. Such an access
is answered ERROR and dropped before the core side can arm.

6. Clocks and resets
====================

6.1 Clocks
----------

The following table lists the clocks.

================  =================  =========  ===========================================
clock             source             period     serves
================  =================  =========  ===========================================
``core_clk``      ``clk_core``       8.51 ns    banks, fill, requests, holding registers, counters, registers
``half_clk``      divider, core/2    17.02 ns   groups 0 and 1
``quarter_clk``   divider, core/4    34.04 ns   groups 2 and 3
``fabric_clk``    ``hclk``           20-34 ns   AHB-Lite slave
``gN_sclk``       group clock gate   group's    DUT scan clock
================  =================  =========  ===========================================

Both divided clocks are low in core reset. The first core edge after the
reset releases raises both, and from then on every quarter-rate rising edge
is a half-rate rising edge.

6.2 Core reset alone
--------------------

``rst_core_n`` is asserted asynchronously and released through a two-stage
synchronizer on ``clk_core``. From its assertion until the synchronizer
releases: ``fill_ready`` and ``req_valid`` are 0, ``gN_stim``,
``gN_stim_oe``, ``gN_se`` and ``gN_sclk`` are 0, every group is idle, every
slot pointer and counter is cleared and the registers take their reset
values. The fabric side keeps answering, with ERROR, until the core side
is ready again. A write that was in flight when the reset came has either
taken effect before the reset or not at all, and is answered ERROR if its
acknowledge did not reach the fabric before the core side lost ready.
Every ``FAIL_COUNT`` is cleared, so ``STATUS.FAIL`` reads 0 in every
read whose address phase follows the release of ``rst_core_n`` and which
is answered OKAY. A read whose register sample was taken before the reset
began can still complete with OKAY during or after a short reset, and then
returns the values sampled before the reset. An access in the first
``hclk`` cycle after ``rst_core_n`` is released is answered ERROR, because
the core side is not yet ready (section 5.3).

6.3 Fabric reset alone
----------------------

``hresetn`` clears the bridge's fabric side at an ``hclk`` edge, as
AHB-Lite requires, and the slave samples the first address phase after the
reset. Streaming, counters and registers are unaffected, ``STATUS.FAIL``
included. A write under way when ``hresetn`` is asserted takes effect once
or not at all, and has settled before the first access after the reset
completes. An address phase in the first ``hclk`` cycle after ``hresetn`` is released
is taken, and a ``STATUS`` read there returns the current ``FAIL``.

6.4 Scan test
-------------

With ``test_mode`` 1 the divided and fabric clocks come from ``clk_core``
through the bypass muxes and the core reset synchronizer is bypassed. With
``test_se`` 1 every register of the block shifts on its chain from
``test_si[c]`` to ``test_so[c]``.

In scan test ``test_mode`` stays at 1 and changes only while ``clk_core``
is stopped. A tester applies a core reset there with ``clk_core`` stopped
low, ``test_se`` 0 and a pulse on ``rst_core_n``. Because the synchronizer
is bypassed, the reset acts at once and needs no clock edge. While
``rst_core_n`` is low, and after it is released until the next
``clk_core`` edge, the fill, request and group outputs hold their values in
core reset (section 6.2), except that ``fill_ready`` follows
``rst_core_n``. The pulse ends every
bank read in flight: once ``clk_core`` runs again, in test mode with
``test_se`` 0, no bank delivers a slice that was read before the pulse,
and every pin buffer is empty.

In test mode only scan shift, capture and the scan-test reset are
specified. Streaming, fail counting and register access are free there,
because the group trees run at the core rate while the phase signals keep
dividing. Once any of them has been used, or the chains have shifted, a
core reset (the scan-test pulse or a functional one) must come before
functional use. With ``test_mode`` returned to 0 while ``clk_core`` is
stopped after such a reset, a run that is configured and started over the
bus streams exactly as one after a functional core reset.
