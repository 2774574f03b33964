PVD block specification
=======================

The ``pvd`` block is the pattern vector decompressor and per-pin format
expander of one 32-pin tester channel ASIC. It takes a compressed pattern
stream on four recovered-clock lanes, lines the lanes up, decodes tokens,
replays loop bodies from an on-chip vector cache and produces, once per core
cycle, drive and compare data for 32 pins. A 256-pin tester card carries
eight of these ASICs, and all eight start a pattern on the same vector after
the tester sync strobe.

The block is one flat level in sky130hd with seven sky130 SRAMs, clocked by
four lane clocks (100 MHz), the core clock (80 MHz) and the APB clock
(50 MHz). It sustains one vector per core cycle, 80 Mvectors/s, whenever the
stream compresses at least 2:1. Port and register tables are in the PVD
interface document, which is the reference for verification.

Data flow
---------

.. code-block:: text

   lane_data0..3 -> pvd_lane_rx -> pvd_elastic_buffer -> pvd_deskew
        -> pvd_stream_fifo (256 x 64 SRAM + read-ahead window)
        -> pvd_token_decoder -> pvd_loop_engine -> pvd_vector_cache
        -> pvd_format_expander -> pin_out, vec_strobe

=========================  ============  ===================================================
unit                       clock         function
=========================  ============  ===================================================
``pvd_lane_rx`` (x4)       lane_clkN     marker lock, drops IDLE and markers, tags data
``pvd_elastic_buffer`` x4  lane / core   80 x 18 flop FIFO, 8-bit Gray pointers modulo 160
``pvd_deskew``             core_clk      START hunt, one word per lane per cycle, marker check
``pvd_stream_fifo``        core_clk      256 x 64 in two 256x32 SRAMs, 13-word read-ahead window
``pvd_token_decoder``      core_clk      token groups, repeat, loop token checks, vector issue
``pvd_loop_engine``        core_clk      8-level stack, descriptor table SRAM, next-line decision
``pvd_vector_cache``       core_clk      512 x 128 in four 512x32 SRAMs, capture and bypass
``pvd_format_expander``    core_clk      32 ``pvd_waveform_table`` slices, table read registers, east register
``pvd_run_control``        core_clk      arm, start on the sync strobe, end, sticky errors
``pvd_apb_regs``           pclk / core   APB slave, bridge to the core clock, registers
=========================  ============  ===================================================

The wrappers ``pvd_sram_256x32``, ``pvd_sram_512x32``, ``pvd_clock_gate``
(sdlclkp), ``pvd_clock_mux``, ``pvd_sync`` and ``pvd_reset_sync`` hold every
kit cell, so that the rest of the RTL names no library cell.

Size
----

``WT_DEPTH`` is the sizing parameter of the waveform tables (8 to 16
entries per pin). The first synthesis of the complete RTL gave these logic
cells (buffers and ties left out). The row for 8 is the netlist that run
place-1 placed.

==========  =======  ========  ===========  =======  =======  =====
WT_DEPTH    total    engine    expander     FIFO     decoder  lanes
==========  =======  ========  ===========  =======  =======  =====
8           42,146   17,420    5,866        6,333    5,839    5,522
12          45,034   17,587    7,957        6,333    6,249    5,742
16          45,803   17,620    9,315        6,376    5,801    5,525
==========  =======  ========  ===========  =======  =======  =====

``WT_DEPTH`` is 8, the nearest to the planned 35,000 cells, and the planned
size is corrected to about 42,000 cells. Most of the difference is the loop
engine: each of its eight levels keeps a saved copy of seven descriptors
(1,920 flops), which the one-cycle pushes of loops that share a first line
need. A symbol of 8 or more drives the safe value on its pin. After the
engine's later timing changes and the 80-entry elastic buffers, the RTL
synthesizes to 47,480 logic cells, 14,669 of them in the engine and 12,275
in the four buffers (run lag-1).

Lane protocol
-------------

Each lane carries a 16-bit word and a flag, ``lane_markN``, launched on the
lane's own recovered clock. A word with the flag low is a data word. A word
with the flag high is a control word:

============  =======  ==============================================================
code          name     meaning
============  =======  ==============================================================
``16'h0F0F``  IDLE     no data; dropped
``16'hA55A``  ALIGN    alignment marker; dropped, the next data word is tagged
``16'hA5F0``  START    start-of-pattern marker; dropped, the next data word is tagged
other         invalid  a code error; the lane loses lock
============  =======  ==============================================================

The source sends a marker (ALIGN or START) in every 256th word slot of a lane,
counting every word, idles included. Markers are sent on all four lanes in the
same slot of each lane's own word count. A pattern's stream begins with a
START on all four lanes, and every other marker is an ALIGN.

The lane receiver hunts for lock after reset. It is locked after two markers
exactly 256 words apart. While locked, a missing marker in its slot, a marker
outside its slot or an invalid code drops lock and the receiver hunts again.
Data words are passed to the elastic buffer only while locked. The first data
word after a marker carries a 2-bit tag (1 for ALIGN, 2 for START). When a
second marker comes before any data word, START takes precedence over ALIGN.

Elastic buffers and deskew
--------------------------

Each elastic buffer is an 80 x 18 flop FIFO (16 data bits and the tag) with
8-bit Gray pointers, written on the lane clock and read on the core clock. A
write into a full buffer drops the word and sets a sticky overflow flag. Each
buffer keeps a high-water mark of its core-side level, cleared when a pattern
is armed.

The deskew runs on the core clock in three states:

``HUNT``
  entered when a pattern is armed. A lane whose head word is not START-tagged
  is popped (the word is discarded). When all four heads carry the START tag,
  the deskew enters RUN.
``RUN``
  when all four buffers are non-empty, one word is popped from each and the
  four form a 64-bit stream word (lane 0 in bits 15:0) that is written to the
  stream FIFO. The ALIGN tags must pop together: a word group in which some
  but not all lanes carry a tag is a marker error. A START tag on any head
  ends RUN without popping: that is the next pattern, which waits in the
  buffers for the next arm (state PARK).
``STOP``
  entered on a stream error or an abort; nothing is popped until the next arm.

After an abort, the words of the old stream still in the buffers are
discarded by the next HUNT, so the next pattern always begins at its own
START and never inside the old stream.

Arm check
~~~~~~~~~

The HUNT can only line the lanes up if every lane received the pattern's
START and every word after it. Four things break that without any error
inside a pattern. A START that arrives at an unlocked lane is dropped, so the
deskew hunts on to the next pattern's START on that lane alone. A lost lock,
a lane reset or a buffer overflow between patterns drops words of a stream
that is already waiting in the buffers. An abort (or a START error) during
HUNT leaves the old START at the heads, and the next arm would take it.

The run control therefore keeps a flag per lane in ``LANES``. It is set in
every cycle in which the lane is unlocked, its buffer is reset or its buffer
drops a word, and cleared by writing 1 to it, which takes only while the
lane is locked. A pattern that ends while the deskew hunts sets the ``CUT``
flag. An arm is refused while any of these flags is set, any lane is
unlocked or the deskew hunts. The refused arm sets ``ERROR`` bit 9 and does nothing else, so no
stream is flushed and no pattern can start from it.

Software clears ``LANES`` once all four lanes are locked and before the
source sends the next pattern's START. A flag cleared after a START has
been sent no longer covers that pattern. After a refused arm, software
resets the lanes and stops the source, waits for lock, clears ``LANES`` and
restarts the source. For example, a START sent while lane 1 still hunts for
lock leaves lane 1's flag set, even if software writes the clear in between,
so the arm that follows is refused instead of running lane 1 a pattern
behind the others.

Depth of the elastic buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A buffer must take every word that the source may still send once it has
been asked to pause, with nothing popped: the deskew pops nothing in PARK
and STOP, and a lane whose head is a START waits in HUNT. ``stream_hold``
asks for the pause when a buffer holds 24 words. Counted from the slot of
the word that takes the buffer to 24, the word is written three lane cycles
after it is launched (input register, receiver output register, write),
reaches the core-side pointer register after at most four core cycles (two
into the first synchronizer stage, one of them for a missed edge, then the
second stage and the binary register) and ``stream_hold`` one core cycle
later. That is 30 + 62.5 = 92.5 ns, and the source may go on for 400 ns
after the rise. A source that has paused may send data in all of those
49 slots (its rule allows 85 in any 100), so the buffer reaches at most
24 + 49 = 73 words, 7 under its 80 entries. The head register holds the
oldest word, which keeps its entry until it is popped, so it is among the
73. The pause level itself is set by the resume after a pause (section
Stream FIFO, read-ahead window and flow control).

Lane skew does not add to this. The lane that leads holds the most words
and reaches 24 first, and the bound counts from there. In RUN the deskew
pops 80 words per microsecond against at most 100 written, so a running
buffer stays well below the depth. After an error or an abort the buffers
are in STOP, hold the rest of the old stream up to the same bound, and the
next HUNT discards it.

Each side counts its pointer modulo 160, twice the depth, and passes it to
the other side as an 8-bit Gray code. The code of pointer p is the standard
Gray code of p + 48, XORed with the code of 48. The codes of 48 to 207 are
the middle 160 of the 256, and the codes of k and 255 - k differ only in
the top bit, so every step changes one bit, the wrap from 159 to 0
included. The XOR gives pointer 0 the code 0, which is the synchronizers'
reset value. The write side keeps the code of its pointer plus 80 beside
it, and the buffer is full when the synchronized read code equals it. The
storage is indexed 0 to 79, and the level is the pointer difference modulo
160, 0 to 80 in 7 bits.

The head register keeps each buffer's storage out of the deskew's decision,
so the storage reaches a core flop through the read multiplexer alone.

Stream FIFO, read-ahead window and flow control
-----------------------------------------------

The stream FIFO holds 256 words of 64 bits in two 256x32 SRAMs, port 0 writing
and port 1 reading. SRAM read data arrives after the falling edge and is
captured on the next rising edge into the read-ahead window, a shift register
of 13 words. The FIFO level in the interface document is the number of words
in the SRAMs, in the read in flight and in the window, at most 256 + 13 = 269.

The decoder parses one group per cycle from the head of the window into its
two-entry parse register (E1). In a run of one-vector groups it runs one group
ahead of E2, so each group must be complete in the window two cycles before it
issues. A refill read is issued in every cycle in which the window has room
for its word, counting the read in flight and the words popped in that cycle,
and the word can be parsed two cycles after the read is issued. A full window
holds 52 units, of which up to 3 of the head word may already be used. A run
that starts from it gets its first refill word in its third cycle.

This gives the rule that a pattern compiler checks. Let a group have u units
(every PAD, loop token and vector token in it, a LITERAL counting 9) and issue
v vectors (1 for a LITERAL, N for a REPEAT N). The decoder keeps the engine
fed at one vector per cycle if, for every run of consecutive groups
g(i) to g(j),

.. code-block:: text

   u(i) + ... + u(j)  <=  4 x (v(i) + ... + v(j-1)) + 45

that is, the 49 units left in a full window and a refill word in each cycle
but the first. A stream that compresses exactly 2:1 carries 4 units a vector,
and the rule lets it run up to 45 units ahead of that in any stretch. Eight
literals take 72 units against 4 x 7 + 45 = 73, so a run of eight literals
keeps the rule on its own at any unit offset, and a run of nine does not. The
groups before the run count as well, since the rule covers every stretch that
ends in it. Runs of eight literals that alternate with REPEATs keep the rule
when every REPEAT is at least 11, since each run and its REPEAT then carry
73 units for 19 vectors. The rule assumes that the SRAMs hold the words to
refill from, which the FIFO level and ``PREFILL`` provide.

``stream_hold`` tells the source to pause. It is registered on the core clock,
set while the FIFO level is at or above ``HOLD_LEVEL`` (default 160) or any
elastic buffer holds 24 or more words, and cleared otherwise. The source
treats it as asynchronous. It stops sending data words (IDLE and markers stay
in their slots) within 400 ns of the rise and resumes within 50 ns of the fall,
and it sends at most 85 data words in any 100 slots of a lane, so after a pause
it may send up to 85 back to back. The lanes then deliver at most 85 Mwords/s
against 80 Mwords/s of deskew pops over any long stretch.

After the FIFO term rises, the words still to come are those in the buffers
and receivers and those sent in the reaction. A buffer held under 24 words as
its level was last seen, plus at most 7 written since, the receivers hold 3
and the source sends at most 40, so at most 73 words a lane follow. With one
word in the deskew's output register and one that the registered compare lets
in, the level peaks at ``HOLD_LEVEL`` + 75, or 235 words by default, 21 below
the 256 that the SRAMs hold even with an empty window. ``HOLD_LEVEL`` must
therefore be at most 181. A pattern that replays from the cache consumes no
input, so without this output the source would overflow the FIFO in about
3 us, and a source whose clock is 200 ppm fast would overflow it after about
8 ms of a 2:1 pattern.

The pause level of 24 words is set by the resume. When ``stream_hold`` falls
at the end of a pause that the buffers asked for, each buffer holds 22 words
(the compare saw 23, and the register falls one pop later), which last
21 pops, or 262.5 ns, before the head register needs the next word. A word
sent 50 ns after the fall reaches the core-side pointer register after at
most 50 + 10 + 30 + 25 + 25 = 140 ns (the rest of its slot, the receiver and
write, two core cycles into the first synchronizer stage, the second stage
and the binary register). A lane that lags by s words gets its words 10s ns
later, so a pause costs no word for s up to 12, which covers the eight words
of skew that the deskew absorbs. This holds at any compression. At exactly
2:1 the pattern consumes one word per cycle, the deskew's maximum rate, so
the FIFO level cannot rise after the start and every cycle in which a buffer
is empty would cost a word of it, but by this count no pause leaves a buffer
empty there either.

A pause that the FIFO term asked for can end with the buffers empty, since
the deskew pops on through it. The first word sent after the fall then
reaches the binary register by the 12th core edge after the fall on an
aligned lane (140 ns) and by the 18th on a lane eight words behind (220 ns),
and the head register, the deskew's output register and the SRAM write take
three edges more, so for the first 21 cycles after the fall (15 on aligned
lanes) every refill read takes a word that the SRAMs already hold. Two cycles before the fall
the level was at least ``HOLD_LEVEL``, of which the window and the read in
flight hold at most 13, and the SRAMs give up at most one word a cycle, so
at the fall they hold at least ``HOLD_LEVEL`` - 15. ``HOLD_LEVEL`` must
therefore be at least 36 (30 with aligned lanes): a pattern that keeps the
window rule then gets a refill word in every cycle across the pause. Such a
pause costs FIFO words, up to 21 of them at exactly 2:1, where the level
cannot rise again; a pause that the buffers asked for costs none.
``PREFILL`` must be at most ``HOLD_LEVEL``: the FIFO term stops the source
once the level reaches ``HOLD_LEVEL``, and a source that stops soon after
the rise can leave the level short of a larger ``PREFILL``, so that the
block never primes.

Tokens
------

A token unit is 16 bits. A stream word holds four units, lane 0 first. The
opcode is in bits 15:12 of the first unit of a token.

======  ============  =======  ===============================================
opcode  token         units    meaning
======  ============  =======  ===============================================
0       PAD           1        skipped
1       LITERAL       9        the next eight units are a vector
2       REPEAT        1        bits 11:0 give N (1 to 4095): the last vector N more times
3       LOOP_BEGIN    1        bits 7:0 give the descriptor number
4       LOOP_END      1        closes the innermost open loop
5       HALT          1        ends the pattern
6-15    invalid       1        pattern error
======  ============  =======  ===============================================

A vector is 128 bits, four bits of symbol per pin, pin p in bits 4p+3:4p. Unit
i of a literal's payload (i = 0 to 7) holds vector bits 16i+15:16i.

The decoder takes one group per cycle from the head of the window. A group is
any number of PAD, LOOP_BEGIN and LOOP_END tokens followed by one LITERAL,
REPEAT or HALT, and must fit in 20 units. The loop tokens ride on the vector
of their group: the loop-begins push before the vector, and the loop-ends are
counted and checked by the loop engine. A REPEAT issues the last vector N
times, one per cycle, with the group's loop tokens on the first of them.

Descriptors are numbered in program order, so a pattern's loop-begins name
0, 1, 2 and so on, in the order in which they stand in the stream. A
loop-begin that names any other number is a pattern error. A REPEAT before the
first literal, a REPEAT of 0, an invalid opcode and a group that does not fit
in 20 units while the window holds at least six words are pattern errors.

Loop engine
-----------

A descriptor is one 32-bit word of the descriptor table:

=======  ===============================================
bits     field
=======  ===============================================
8:0      start line in the vector cache
17:9     body length minus one (1 to 512 lines)
29:18    count minus one (1 to 4096 passes)
31:30    stored and read back, ignored by the engine
=======  ===============================================

Every vector issued while at least one loop is open and the engine streams
(first pass) is written to the next cache line, literal or repeated. The
first line of an outermost loop is its descriptor's start line, and every
nested loop's start line must equal the line that its first vector is written
to (else a pattern error). A push whose end line lies beyond 511 is a
pattern error. The engine ends a first pass at the descriptor's end line, so
a body that streams more lines than its descriptor states is flagged by the
loop-end check below when its next streamed vector comes up. A descriptor
holds at most 512 lines, so a body of more than 512 lines is always flagged
and no cache line is overwritten. A long wait inside a body is coded as a
one-line inner loop with a large count.

Each of the eight stack levels is held in flops: descriptor number, start
line, end line (start plus length minus one, formed at push), remaining
passes, reload count, and the saved descriptor queue described below. In
every cycle the line that was just issued is compared with every open level's
end line in parallel. The innermost level that ends on this line and has
passes left jumps back to its start line, and every level inside it that
starts on that same line is re-armed with its full count. Levels that end on
this line with no passes left pop. Loops that begin on the next line are
pushed in the same cycle. A loop with a count of one is pushed like any
other and pops at its end line.

While every open level is in its first pass, the engine streams: the next
vector comes from the decoder. Once a level jumps back, the engine replays
from the cache and takes nothing from the decoder until that level pops. In a
replay, the loops met inside the body are the descriptors after the jumping
level's own, in program order, and a descriptor is pushed when the next line
equals its start line. A descriptor at or beyond the stream's next expected
loop-begin is never pushed during a replay, so a stale table entry after the
last loop is never taken.

Descriptors come from the table through a queue of the next eight in program
order, kept in flops and refilled from SRAM port 1. A read is requested in the
cycle in which a slot becomes free after that cycle's pushes, at most one per
cycle. The SRAM takes the address at the next edge, and the word is written
to the queue at the end of the cycle after, so a descriptor can be pushed in
the third cycle after the one that freed its slot. The queue is full when the
block is primed.

At a push, the level saves the queue entries after its own descriptor, at
most seven, as they stand two cycles later. At a jump, the loops that were
pushed in the same cycle as the jumping level are pushed again, so the loops
that share its first line start again with their full counts, even when later
loops in the body used the same stack levels in between. The queue head then
goes back to the entry after them. The live queue is kept when it continues
the saved copy and its slots still hold it. Otherwise the saved copy is put
back, reads in flight are dropped and the refill restarts at the end of the
copy. The reference model follows this queue cycle by cycle.

The loop-ends of a group must equal the number of levels whose first pass
ended on the previous streamed vector; a mismatch is a pattern error. HALT
with open levels is a pattern error.

Shapes that the engine rejects
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each raises the sticky pattern error, and the interface document lists the
cause codes. The checks of a group are made in this order: loop-end count,
HALT with open levels, queue, then depth. A faulting group issues no vector.
The start line and end line of a pushed loop are checked in the cycle after
the push, ahead of any check of that cycle, so the vector that carries the
loop-begin is still issued and reaches the pins before the error ends the
pattern.

* A ninth nested level.
* A push whose descriptor is not yet in the queue. Until the first jump of
  a pattern, this allows at most w + 5 loop-begins on any w consecutive
  vectors, for every w of 3 or more. Each repeated copy counts as a vector,
  and the vectors before the start count as carrying none. For example, 4, 2
  and 3 loop-begins on consecutive vectors are rejected, and 4, 2 and 2 are
  not.
  Eight on one vector leave the next two without any, and more than eight
  are always rejected. The pattern compiler keeps this rule over the whole
  stream. A replay between two streamed vectors gives the refill more
  cycles, so some streams that break the rule still run, and the reference
  model decides those exactly. That the rule is enough after a replay too
  has been checked on the random nests of the model tests (``make nests``),
  not proved.
* A group that does not fit in 20 units (more than eleven loop tokens before
  a literal).

Pipeline and latency
--------------------

=====  ====================================================================
edge   stage
=====  ====================================================================
E0     token group at the head of the read-ahead window
E1     realigned group in the decoder's parse register
E2     vector issue register, with pushes and loop-end count
E3     loop engine decision registered into the cache SRAM (write of a
       streamed vector, or read of a replayed line) and the bypass register
E4     128-bit cache capture register, or the bypassed streamed vector
E5     symbol register in each pin slice
E6     east output register (``pin_out``, ``vec_strobe``)
=====  ====================================================================

A streamed vector passes E0 to E6 in six cycles when the engine takes it at
once, and a replayed or repeated vector joins at E3. From E3 to the pins the
pipeline is the same for every vector, so the latency is identical for
streamed and replayed vectors.

A pattern is armed over APB (``CTRL.ARM``), unless the arm check refuses
it (section Arm check). The block is primed when the
deskew has found START, the first vector waits in E2 with its leading pushes
ready, and the FIFO level is at least ``PREFILL`` (default 64 words). These
conditions are registered, so the primed flag seen at an edge reflects the
cycle before it, and ``STATUS.PRIMED`` reads the same flag. Let edge t be the
first core clock edge at which ``sync_strobe`` is sampled high while the block
is armed. If the primed flag is set at that edge, the engine takes the first
vector at edge t+1 and the first vector is on ``pin_out``, with
``vec_strobe`` high, from edge t+4 on. From then on one vector is driven per
cycle until the pattern ends. A pattern whose first group is HALT primes, and
its strobe ends it with ``STATUS.DONE`` and no vector. If the block is not
primed at edge t, it sets the sticky start error and keeps the outputs safe.
Every ASIC on a card therefore either starts on the same vector or reports
that it could not.

The least time from lane lock to the strobe is the time to receive the
START, fill ``PREFILL`` words and prime the decoder: at 2:1 with four lanes
at full rate, 64 words take 64 core cycles, plus about 12 cycles of
synchronizers and pipeline, and a lane that lags by eight words delivers its
START 80 ns later. Software therefore waits for ``STATUS.PRIMED`` or at least
1.1 us after the START has been sent.

Errors
------

During a pattern (from arm to its end) the following set a sticky bit in
``ERROR``, stop FIFO writes and end the pattern: a start error, an underrun
(the engine needs a streamed vector and none waits in E2), a lost lane lock,
an elastic buffer reset from either side, an elastic buffer overflow, a
stream FIFO overflow, a marker error and a pattern error.

A pattern error and an underrun end the pattern at the group that shows
them: every vector issued before that group reaches the pins, and none
after it. The decoder stops at a faulting group and holds its cause. A
decoder fault in the first group is reported at once while the block is
armed. A decoder fault in a later group is reported when the engine reaches
it, that is when it needs the next streamed vector and finds the decoder
stopped, and it is then counted as a pattern error with the decoder's cause
rather than an underrun. The stream errors (lock, buffer reset and overflow,
FIFO overflow, marker) come from outside the vector flow, so the east output
register takes the safe value at the edge that sets their error bit, and the
vectors still in the pipeline are dropped.

The safe value of a pin is drive 0, drive enable 0, expect 0, mask 1 and
edge set 0, and ``vec_strobe`` is low. A symbol at or above ``WT_DEPTH``
drives the safe value on its pin and sets the sticky symbol bit, and the
pattern goes on. After HALT, the last vectors drain through the pipeline and
the outputs are safe from the edge after the last one.

Clocks, modes and resets
------------------------

=================  ==========  ========  =====================  ======
clock              source      period    setup uncertainty      mode
=================  ==========  ========  =====================  ======
lane_clk0..3       own pins    10.0 ns   0.30 ns                func
core_clk           core_clk    12.5 ns   0.375 ns               func
pclk               pclk        20.0 ns   0.60 ns                func
scan_clk           core_clk    50.0 ns   1.50 ns                shift
=================  ==========  ========  =====================  ======

Hold uncertainty is 0.05 ns for every clock. In ``shift`` mode ``test_mode``
is 1 and each ``pvd_clock_mux`` passes the core clock pin to the lane and APB
domains. The lane and APB clock muxes sit beside their own clock pins.

Each domain has its own active-low reset pin. Its own logic sees it through
``pvd_reset_sync``: asserted asynchronously, released on the second clock
edge. ``test_mode`` bypasses the synchronizers. Where a reset must also clear
the other side of an elastic buffer or of the APB bridge, it is synchronized
into that side in assertion and release, and used there as a synchronous
clear. This keeps the other side's pointers and status from changing
asynchronously under logic that is not in reset.

=============  ======================================================================  =======
reset          what it clears                                                          minimum
=============  ======================================================================  =======
lane_rst_nN    lane N receiver and lock, both sides of buffer N; during a pattern      50 ns
               it is a stream error
core_rst_n     all core logic including ``PREFILL`` and ``HOLD_LEVEL``, the core side  80 ns
               of every buffer and of the bridge, and through synchronizers the lane
               side of every buffer and the APB side of the bridge
presetn        ``PREFILL``, ``HOLD_LEVEL`` and both sides of the bridge                80 ns
=============  ======================================================================  =======

Each minimum is four periods of the slowest clock that the reset must reach,
which covers the two synchronizer stages, one cycle for the clear to act and
one cycle of margin for the phase between the clocks. While a domain or its
partner side is in reset, the ports in front of it accept nothing: a lane
drops its words, an APB access to the core ends with ``pslverr``, and the
east outputs are safe with ``vec_strobe`` low.

Crossings
---------

===============================================  ===================================
from, to                                         scheme and bound
===============================================  ===================================
lane write pointer (Gray, 8 bits), to core       two-flop synchronizer, 8 ns, skew 1 ns
core read pointer (Gray, 8 bits), to lane        two-flop synchronizer, 8 ns, skew 1 ns
buffer storage, to core read mux                 qualified by the synchronized pointer, 8 ns
lane lock and overflow flags, to core            synchronizer, 8 ns
APB request toggle and held data, to core        synchronizer and qualified, 8 ns
core acknowledge toggle and read data, to pclk   synchronizer and qualified, 8 ns
each reset, and its partner-side copies          reset synchronizer, 8 ns
``stream_hold``, to the source                   asynchronous at the source
===============================================  ===================================

Scan
----

Every flop is a mux-D scan flop (``sdfrtp`` and its kin), swapped in after
the floorplan, and ``scan_en`` reaches them through a two-level inverter
tree. The flow stitches eight chains by location after the first global
placement. Each lane and the APB domain sit in one chain of their own, and
the core domain fills the rest, so five chains change domain twice and
three stay in the core. A ``dlxtn`` lockup latch, clocked by the launching
domain, sits at each change of domain. Each chain starts and ends on a core
flop, so that the scan ports meet only core registers, and a synchronizer's first stage is
always followed by its own second stage, so no chain ends on a first stage.
The flow writes the order of every chain, and the scan flush simulation
shifts a pattern through all eight chains of the final netlist. The table
gives the chains of run lag-5.

=====  =====  =======  ========================================
chain  flops  lockups  domains, in shift order
=====  =====  =======  ========================================
0      1748   2        core, lane 0 (1549), core
1      1747   2        core, lane 1 (1549), core
2      1748   2        core, lane 2 (1549), core
3      1748   2        core, lane 3 (1549), core
4      1747   2        core, pclk (91), core
5      1748   0        core
6      1747   0        core
7      1748   0        core
=====  =====  =======  ========================================

In ``shift`` mode ``test_mode`` selects the core clock pin into every domain
and bypasses the reset synchronizers. In functional mode ``scan_en`` and
``test_mode`` are held low.

Floorplan
---------

.. code-block:: text

    north: APB, pclk, presetn
    +--------+------------+-----------+ - - north strip: capture, write data - - +---------+
    | lane 0 | fifo0 (MX) |           |  cache0 (MX)  :  cache1 (MX)   port 0 ^  |  pin    |
    | lane 1 |  read ports|  decoder  |  ....... port-1 channel (tied) .......  |  slices |
    | lane 2 | fifo1 (R0) |  loop     |  cache2 (R0)  :  cache3 (R0)   port 0 v  |  0..31  |
    | lane 3 |   desc     |  engine   | - - south strip: capture, write data - - | + output|
    +--------+------------+-----------+------------------------------------------+---------+
    south: core_clk, sync_strobe, core_rst_n, test and scan

Utilization is standard cells plus SRAMs over the core area, aimed at 46%
at the floorplan on the scan netlist. The outline is fixed at an aspect of
1.6:1 and a die within the sign-off goal of 5.10e6 um2, so it cannot grow for
the 80-entry elastic buffers, which take the core to 49.2%, 3.2 points over
the aim. The SRAMs take about
1.71 mm2 (three of 479.8 x 397.5 um and four of 683.1 x 416.5 um). Each lane's
receiver, buffer and pointer synchronizers are meant to sit beside its pins
on the west edge, lane 0 northmost. The placer is not held to that (it stops
on placement regions beside the soft blockages), and it puts the lanes'
buffers in another order in the strip, with lane 2's partly in the north
strip. The FIFO macros face their read ports into
the channel between them. The cache macros form a 2 x 2 block whose rows face
their port-0 edges outwards: the upper row (MX) north and the lower row (R0)
south, each into a strip that carries the write data in, the read data to
the capture registers and on to the slices. The plan had the
port-0 edges face one central channel of about 120 um; global routing
overflowed at that channel's mouths, where all four macros' data pins and
the west macros' address pins met (run signoff-1; see the design review,
DR10). The channel between the rows, 60 um or more, holds only the tied pins
of the unused port 1. A 60 um channel separates the block from the slices.
All channels between macros carry soft blockages. The ``core_clk`` pin is on
the south edge under the gap between the two lower cache macros, so that the
clock trunk runs up the gap to the hub between the cache rows.

In run lag-5 the die is 2849.24 x 1789.76 um and the core
2829.00 x 1768.00 um, and the cells and SRAMs take 49.2% of the core at the
floorplan (the floorplan script's figure). The north strip is 391 um high
and the south strip 471 um. The lane strip is 300 um wide, sized for a cell
density of 0.55 in each lane's quarter at a placement density of 0.60, the
slices take 150 um at 0.43 and spill into the north and south strips beside
them, the column between the FIFO macros and the cache keeps 353 um, and
the ``core_clk`` pin is at x = 1916.13 um.

Power
-----

VDD and VSS run on met1 rails, met4 vertical straps and met5 horizontal
straps. The SRAMs' ``vccd1`` and ``vssd1`` rings on met4 are reached by the
met5 straps. Signals route on met1 to met4. The static drop is at most 3% per
rail with each SRAM taken at 5 mW, with the block fed at the ends of its met5
straps.
