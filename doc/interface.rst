PVD interface
=============

This document gives what is seen at the ports and registers of ``pvd``. The
behaviour behind them is in the PVD block specification.

Ports
-----

================  =====  ======  ==========  =====================================================
port              dir    width   clock       function
================  =====  ======  ==========  =====================================================
lane_clkN         in     1       own         recovered lane clock, 100 MHz, N = 0 to 3
lane_dataN        in     16      lane_clkN   lane word
lane_markN        in     1       lane_clkN   control word flag
lane_rst_nN       in     1       async       lane N reset, active low
stream_hold       out    1       core_clk    source pause request, asynchronous at the source
pin_out           out    256     core_clk    pin p in bits 8p+7:8p, see below
vec_strobe        out    1       core_clk    a vector is on ``pin_out``
pclk              in     1       own         APB clock, 50 MHz
presetn           in     1       async       APB reset, active low
psel              in     1       pclk        APB select
penable           in     1       pclk        APB enable
pwrite            in     1       pclk        APB write
paddr             in     12      pclk        APB byte address
pwdata            in     32      pclk        APB write data
prdata            out    32      pclk        APB read data
pready            out    1       pclk        APB ready
pslverr           out    1       pclk        APB error
core_clk          in     1       own         core clock, 80 MHz, and scan clock in shift mode
core_rst_n        in     1       async       core reset, active low
sync_strobe       in     1       core_clk    tester sync strobe
test_mode         in     1       static      1 in scan modes
scan_en           in     1       core_clk    scan shift enable
scan_in           in     8       core_clk    scan chain inputs
scan_out          out    8       core_clk    scan chain outputs, low until the chains are stitched
================  =====  ======  ==========  =====================================================

Lane N's input budget is 4.5 ns maximum and 1.0 ns minimum from the lane clock
pin. The east outputs have 5.5 ns to the timing generators, APB has 9 ns in
and out, and ``sync_strobe`` arrives 6 ns after the core clock.

Pin byte
~~~~~~~~

====  ==============
bit   function
====  ==============
0     drive
1     drive enable
2     expect
3     mask
7:4   edge set
====  ==============

The safe value of a pin byte is ``8'h08``. It is driven on every pin while
no pattern runs, while the core is in reset, after an error, and on a pin
whose symbol is at or above ``WT_DEPTH``.

Lane words
~~~~~~~~~~

==========  =============  ==========================================
lane_mark   lane_data      word
==========  =============  ==========================================
0           any            data
1           ``16'h0F0F``   IDLE
1           ``16'hA55A``   ALIGN
1           ``16'hA5F0``   START
1           other          invalid code, the lane loses lock
==========  =============  ==========================================

A marker (ALIGN or START) stands in every 256th word slot of each lane.

Output timing
~~~~~~~~~~~~~

If ``sync_strobe`` is sampled high at core clock edge t while the block is
armed and primed, the first vector of the pattern is on ``pin_out`` with
``vec_strobe`` high from edge t+4, and one vector follows at each later edge
until the pattern ends. ``vec_strobe`` is low and every pin byte is safe from
the edge after the last vector. After a pattern error or an underrun, the
vectors issued before the faulting group still reach the pins and nothing
follows them. Any other error bit (0 and 2 to 6) is set at the same edge
that makes the pins safe. An ABORT of an armed or running pattern makes every
pin safe, with ``vec_strobe`` low, before its write ends, and the vectors in
flight are dropped.

APB
---

An access that reaches the core takes at least three pclk cycles: the setup
phase, and wait states with ``pready`` low until the core clock side has
answered. An access that is refused at once (an unmapped address, or the core
side not ready) ends in its first access cycle, two pclk cycles in all, with
``pslverr`` high. The
address is a byte address; bits 1:0 are ignored. An access to an unmapped
address, or one made while the core or APB side of the bridge is in reset,
ends with ``pslverr`` high, writes nothing and reads zero. An access set up
while ``presetn`` is low is held until ``presetn`` rises and then ends with
``pslverr``. An access that the core side has not yet carried out when either
side is reset ends with ``pslverr``. One that it has carried out keeps its
effect and may end normally.

Register map
~~~~~~~~~~~~

===========  ============  ====  =======================================================
address      name          type  content
===========  ============  ====  =======================================================
0x000        ID            RO    ``32'h5056_4401``
0x004        CTRL          WO    bit 0 ARM, bit 1 ABORT (write 1); reads zero
0x008        STATUS        RO    see below
0x00C        ERROR         W1C   sticky error bits, see below
0x010        PREFILL       RW    bits 8:0, words; reset 64; at most ``HOLD_LEVEL``
0x014        HOLD_LEVEL    RW    bits 8:0, words; reset 160; 36 to 181
0x018        FIFO_LEVEL    RO    bits 8:0, stream FIFO words including the window (0 to 269)
0x01C        EB_HWM        RO    lane N high-water mark in bits 8N+6:8N (0 to 80 words); cleared at arm
0x020        CAUSE         RO    bits 3:0, cause of the first pattern error; cleared with ERROR bit 7
0x024        LANES         W1C   lane flags that refuse an arm, see below; bits 3:0 read 1 after reset
0x400-0x7FC  DESC[n]       RW    descriptor n at 0x400 + 4n
0x800-0x9FC  WT            RW    pin p, entries 4k to 4k+3 at 0x800 + 16p + 4k; entry 4k+j in bits 8j+7:8j
===========  ============  ====  =======================================================

A CTRL write with both ARM and ABORT set arms the block. If that arm is
refused, the ABORT acts.

``stream_hold`` rises at the core clock edge after ``FIFO_LEVEL`` reaches
``HOLD_LEVEL`` or the core-side level of any elastic buffer (the level that
``EB_HWM`` records) reaches 24 words, and falls at the edge after both are
below. With a source at the pacing limits of the PVD integration notes,
``HOLD_LEVEL`` must be at least 36, so that a pause that the FIFO level asked
for cannot underrun a pattern at lane skews of up to eight words, and at most
181, so that the words that follow a pause cannot overflow the FIFO; and
``PREFILL`` must be at most ``HOLD_LEVEL``, or the block may never prime (the
PVD block specification, section Stream FIFO, read-ahead window and flow
control).

STATUS:

====  ======================================================
bit   meaning
====  ======================================================
0     ARMED: armed and not started
1     PRIMED: a strobe now would start the pattern
2     RUNNING: vectors are being driven
3     DONE: the last pattern ended with HALT, cleared when the next arm is taken
7:4   lane N locked, in bit 4+N
8     deskew is hunting for START
9     deskew is parked at the next START
====  ======================================================

ERROR, each bit sticky until written with 1:

====  ==========  ===============================================
bit   name        set by
====  ==========  ===============================================
0     START       strobe while armed and not primed
1     UNDERRUN    no streamed vector when the engine needs one
2     LOCK        a lane lost lock during a pattern
3     EB_RESET    a lane reset, either side, during a pattern
4     EB_OVF      an elastic buffer overflowed during a pattern
5     FIFO_OVF    the stream FIFO overflowed
6     MARKER      ALIGN tags did not pop together
7     PATTERN     a token or shape error; CAUSE gives which
8     SYMBOL      a symbol at or above ``WT_DEPTH`` reached a pin
9     ARM         an arm was refused (see LANES)
====  ==========  ===============================================

Bits 0 to 7 end the pattern. Bits 8 and 9 do not. Bit 9 is set at any time,
the others only from arm to the end of a pattern.

LANES, each bit sticky until written with 1:

====  ======  ===================================================================
bit   name    set by
====  ======  ===================================================================
3:0   LOST    lane N (bit N) unlocked, its buffer reset from either side, or a
              word dropped by its buffer, at any time since the bit was last
              cleared
4     CUT     a pattern ended by ABORT or an error while the deskew was hunting
====  ======  ===================================================================

A LOST bit is set again in every cycle in which its lane is unlocked, so a
write of 1 clears it only while the lane is locked. An arm is refused while
any LANES bit is set, any lane is unlocked or the deskew is hunting (STATUS
bit 8). A refused arm sets ERROR bit 9 and changes nothing else: no flush,
and a pattern that was armed or running goes on.

CAUSE:

=====  =========================================================
code   cause
=====  =========================================================
1      invalid opcode
2      REPEAT before the first literal, or REPEAT of 0
3      loop-begin names a descriptor out of program order
4      group does not fit in 20 units
5      ninth nested level
6      descriptor not yet in the queue
7      end line beyond 511
8      nested start line differs from the line written
9      loop-end count differs from the levels that ended
10     HALT with open levels
=====  =========================================================

Descriptor word: bits 8:0 start line, 17:9 body length minus one, 29:18 count
minus one, 31:30 stored and read back, ignored by the engine. Waveform table
entries are pin bytes as above. Entries at or above ``WT_DEPTH`` are not
stored: writes to them are ignored, and they read zero.

Where requests meet
-------------------

=====================================================  ===============================================================
requests                                               outcome
=====================================================  ===============================================================
APB write to a descriptor while a pattern runs         the engine may use the old or the new value; order is free.
                                                       Software writes descriptors only while no pattern is armed.
APB write to a waveform table while a pattern runs     every vector that enters E6 after the write's ``pready`` rises
                                                       uses the new entry, and a vector in flight during the write may
                                                       see either value
APB read of a table or descriptor while running        returns the value stored at the core-side access cycle
FIFO write and read on one cycle                       a word written at edge t can be read from edge t+1; the level
                                                       counts it from edge t+1
cache write and replay read                            never on one cycle: the engine either streams (writes) or
                                                       replays (reads) in a cycle
ARM while a pattern runs                               the pattern is aborted and the block re-armed, unless refused
ARM while the deskew hunts                             refused, ERROR bit 9; the armed pattern goes on hunting
ABORT and an error on one edge                         the error bit is set and the pattern ends
APB access during a reset of either bridge side        ``pslverr``, nothing written, unless the core side has already
                                                       carried it out, in which case it keeps its effect and may end
                                                       normally
APB access in the first pclk cycle after presetn ends  ``pslverr`` until the core side has left reset and reported
                                                       ready, then normal
lane words during lane or core reset                   dropped
strobe during reset of the core                        ignored
=====================================================  ===============================================================
