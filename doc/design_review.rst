Design review
=============

The plan was reviewed against the requirements before design work, and again
after the specification was written. Rows R13 and R14 are faults found at the
ports of the frozen RTL with a source at the pacing limits. Their mend (64-entry
elastic buffers, a 13-word window and the window rule) was reviewed in the
changed specification in the same way, which gave rows R15 and R16. R15 is
mended by 80-entry buffers with the pause at 24 words. Each row gives the
failing case, its severity, the fix or the reason for none, and the test or
run that covers it.
Bench runs are named as in the testbench (``+test=NAME``), and cases as in
``tests/cases``. The status column gives the result of the covering test on the design at
commit 25bd822 (``signoff run --only lock,design,bench``, all 19 items
passing), except where a row names its own commit or run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR1
     - Nested loops that share a first or last line, for example A x2 { a,
       B x3 { b, c } } with B ending on A's last line (14 vectors), or
       A x2 { B x3 { X } }, lose a cycle or a pass when the engine keeps only
       the stack top and one next-inner start.
     - high
     - All eight levels in flops, end line formed at push, parallel end
       compares, re-arm of levels that share the start, pushes from flopped
       descriptors, a descriptor queue and a saved copy per level.
     - ``+test=loops`` with ``dr1_*``; engine unit bench; engine Murphi model
     - passes
   * - DR2
     - "a, b, repeat 3" is 2.1:1, but with the fixed latency starting at the
       FIFO read the second literal comes two reads later, so 5 vectors take
       6 cycles.
     - high
     - A read-ahead window after the FIFO, counted in the deskew buffer. The
       fixed pipeline runs from the window head to the east register.
     - ``+test=workload`` (``FIGURE mvectors_per_s``), ``+test=literal_runs``
     - passes
   * - DR3
     - Loop tokens that take a vector issue slot leave two empty cycles in
       "z, repeat 7, loop-begin A, loop-begin B, a, loop-end, loop-end".
     - high
     - Loop tokens are parsed with the next vector token in one group and
       ride on its issue.
     - ``+test=loops`` with ``dr3_loop_tokens``
     - passes
   * - DR4
     - A start gated on the prefill level lets two ASICs with skews 0 and 8
       start up to 8 cycles apart, silently.
     - high
     - Start a fixed number of cycles after the registered strobe. If not
       primed, set the sticky start error and keep the outputs safe.
     - ``+test=latency`` (skews 0 to 8, +-200 ppm, strobe stepped across the
       fill window), ``+test=errors``
     - passes, one instance (the bench can hold only one)
   * - DR5
     - A 16-entry elastic buffer overflows at 8 words of skew with bursts of
       24 data words.
     - high
     - Sticky overflow and high-water marks, and a depth derived in the
       specification: 32 entries first, 64 since R13 and 80 since R15.
     - ``+test=errors`` (skew 8 with the source at its limits, single drops
       at the first word past a full buffer)
     - passes (R13)
   * - DR6
     - A lane reset or lost lock during a pattern splices the stream.
     - high
     - Lost lock, buffer reset or overflow, FIFO overflow and marker error end
       the pattern with a sticky error and safe outputs.
     - ``+test=resets``, ``+test=errors``; lanes Murphi model
     - passes
   * - DR7
     - A marker that takes a FIFO slot makes an exactly 2:1 stream underrun.
     - medium
     - Markers are dropped at the receiver and tag the next data word.
     - ``+test=long`` (``long_2to1`` at +200 and -200 ppm)
     - passes
   * - DR8
     - A repeat inside a body fills cache lines, and a body over 512 lines
       overwrites line 0.
     - medium
     - Every first-pass vector takes a line. A body longer than its
       descriptor is a pattern error, and a descriptor cannot describe more
       than 512 lines.
     - ``+test=loops`` (511, 512), ``+test=body_errors`` (513, 602)
     - passes
   * - DR9
     - ``presetn`` alone after an odd number of accesses flips the request
       toggle, and the core repeats the held write.
     - medium
     - Both bridge sides are cleared by either reset, and an access in flight
       ends with ``pslverr``.
     - ``+test=reset_phase``
     - passes
   * - DR10
     - 142 nets cross a 60 um channel of 88 met3 tracks, and the soft
       blockage keeps the capture flops away from ``dout0``.
     - low to medium
     - A 120 um cache channel; the plan's placement region for the capture
       and bypass registers was not built, and the placer put them freely.
       Global routing then overflowed at the channel's
       mouths, where all four macros' data pins and the west macros' address
       pins meet (945 in run signoff-1; 2,030 and 2,269 in two trials with
       the slices moved off and the placement density at 0.40 and 0.35). The
       rows now face their port-0 edges outwards, the upper row north and
       the lower south, into the wide strips that carry the engine's and the
       slices' traffic; the channel between the rows holds only the tied pins
       of the unused port 1.
     - Floorplan check and global-route overflow map (scripts/layout_image.py
       --congestion)
     - see the run records
   * - R1
     - A 2:1 pattern from a source whose clock is 200 ppm fast overflows a
       half-full FIFO after about 8 ms, and a replay with the source still
       sending fills it in 3.2 us. No port paces the source.
     - high
     - ``stream_hold`` output from the FIFO and buffer levels, with the
       source's response time and the threshold derived in the
       specification.
     - ``+test=long`` (stream_hold exercised), ``+test=loops``
     - passes
   * - R2
     - After an abort, the next ALIGN inside the old stream looks like the
       start of the next pattern, so the decoder starts in the middle of old
       data with no error.
     - high
     - A START marker of its own. Arming flushes the FIFO and window, and the
       deskew discards words until START stands at all four heads.
     - ``+test=apb`` (ARM while a pattern runs), lanes Murphi model
     - passes
   * - R3
     - With one-ahead prefetch, an outer loop over lines 0 to 2 with loops 1
       to 7 on line 1 and loops 8 to 14 on line 2 cannot push seven
       descriptors when it jumps back.
     - high
     - A queue of the next eight descriptors in flops, saved by each level at
       its push and restored at its jump.
     - ``+test=loops`` with ``dr1_queue``; engine unit bench
     - passes
   * - R4
     - A lane or APB reset alone clears the other side of its buffer or
       bridge asynchronously, under deskew or core logic that is not in
       reset, so pointers and status can be captured half-changed.
     - high
     - Each reset reaches the other side through a synchronizer in assertion
       and release and acts there as a synchronous clear. Minimum reset
       lengths cover the synchronizers.
     - ``+test=resets``, ``+test=reset_phase``; lanes Murphi model
     - passes
   * - R5
     - An eight-word read-ahead window cannot sustain eight back-to-back
       literals: after k literals it holds 32 + 4k - 9k units, too few for
       the sixth.
     - medium
     - Twelve words first, thirteen since R14, derived in the specification.
     - ``+test=literal_runs``
     - passes (R14)
   * - R6
     - An APB access in the first cycles after ``presetn`` ends, while the
       core side still sees the synchronized reset, would be dropped and
       leave ``pready`` low for ever.
     - medium
     - The APB side answers ``pslverr`` until the core side reports ready
       through a synchronized flag.
     - ``+test=reset_phase``, ``+test=resets``
     - passes
   * - R7
     - The overflow flag crossed as a toggle, so two words dropped within
       one core period cancelled and the overflow went unseen (lanes Murphi
       model).
     - medium
     - A 2-bit Gray count of dropped words crosses instead.
     - Lanes Murphi model with two overruns (dropped by whichever lane is full) and a four-word first
       pattern (``make model-findings``, r7_count and r7_toggle); front-end
       unit bench
     - fixed. The count passes (2,308,600 states) and the toggle still fails
       ("lanes popped apart with no error"), commit dd5f3b7
   * - R8
     - A lost lock or a lane reset between patterns, while the next pattern
       waits parked in the buffers, leaves a spliced stream that runs with no
       error (lanes Murphi model). With the check below, the model found the
       same for a word dropped by an overrun between patterns.
     - medium
     - A ``LANES`` flag per lane, set while the lane is unlocked, its buffer
       is reset or drops a word, and cleared by a write of 1 only while the
       lane is locked. An arm is refused with ``ERROR`` bit 9 while a flag is
       set or a lane is unlocked.
     - ``+test=errors`` (bad marker on lane 2 with a stream waiting);
       register unit bench; lanes Murphi model (``make model``, and
       r8_lock and r8_overflow of ``make model-findings`` without the check)
     - fixed. No error in 3,039,429 states; without the check both
       counterexamples come back, commit dd5f3b7
   * - R9
     - A START sent before every lane is locked, or an abort during HUNT,
       lets the next arm run the wrong pattern's stream (lanes Murphi model).
     - medium
     - The flags of R8 cover a START sent to an unlocked lane, because a
       clear does not take while the lane is unlocked. A pattern that ends
       while the deskew hunts sets ``LANES`` bit 4 (CUT), and an arm is
       refused while CUT is set or the deskew hunts. Software clears
       ``LANES`` after lock and before the next START.
     - ``+test=errors`` (START before lane 1 locks, re-arm and abort during
       HUNT, START error during HUNT); register unit bench; lanes Murphi
       model (r9_start and r9_abort of ``make model-findings`` without the
       check)
     - fixed. No error with the check; without it both counterexamples
       come back, commit dd5f3b7
   * - R10
     - Eight loop-begins on one line followed by one on the next line is
       rejected, because a descriptor fetch takes two cycles from request to
       use (engine Murphi model with a smaller queue).
     - low
     - The specification gives the exact rule for a stream (at most w + 5
       loop-begins on any w of 3 or more consecutive vectors), which also
       keeps the line after next free. The engine Murphi model now reads
       the table in two stages, as the RTL does.
     - Engine Murphi model (``make model``, no error in 7,077 states, broken
       copy fails); engine unit bench (4, 2, 3 and 4, 2, 2 loop-begins);
       ``make nests``
     - specification and models fixed
   * - R11
     - The reference model refills the descriptor queue one entry a cycle
       with no fetch delay, while the RTL's fetch takes two cycles. Of about
       500 random nests that the model accepts, the RTL rejected 2 with cause
       6 (not fetched), for example 4, 2 and 3 loop-begins on consecutive
       lines.
     - low
     - No RTL change. A bypass of the table read into the push would put
       the SRAM's address setup after the next-line decision and its read
       data, valid only after the falling edge, in front of the stack
       registers, on the engine's critical path at ss. The model now follows
       the engine's queue cycle by cycle, checks a group in the engine's
       order and issues the vector whose loop-begin fails its start or end
       line check, as the engine does.
     - ``make nests`` (300 random nests of seed 1 through the engine unit,
       compared with the model). Before the model change, 58 disagreements,
       40 of them nests that the model accepted and the engine rejected with
       cause 6. After it, none, and none in seeds 2 to 11 (300 each) and in
       2,000 nests of seed 100 (323 before)
     - fixed in the model and specification
   * - R12
     - The APB table readback runs from ``u_regs/command_addr_q`` through
       the 32 slices' read muxes into ``u_regs/core_rdata_q`` in one core
       cycle and crosses the die twice, with routed hops of 1.1 to 1.5 ns.
       Setup failed by -1.55 ns on 197 endpoints at ss_100C_1v60 (run
       signoff-2).
     - high
     - A read register per group of eight slices in the expander, taken
       into ``core_rdata_q`` one cycle later, so a table read takes the wait
       state of a descriptor read. No timing exception. 128 flops, and the
       expander grew from 5,866 to 6,635 logic cells (``make synth`` at
       commit 8acd23a, 39,470 in all against 38,974).
     - ``+test=apb`` and the register unit bench read every table word in a
       random order, back to back
     - bench passes. In run closure-11 the table read meets setup at ss
       with +2.124 ns into the group registers, and every
       ``core_rdata_q`` endpoint with at least +0.088 ns
   * - R13
     - A source that keeps the pacing rules overflows the 32-entry buffers.
       The pause at 24 words left 8 entries, but after the rise the source
       may send 40 slots of data (85 in any 100 is a window rule) and the
       level reaches the compare about four core cycles late. A 2.2:1
       pattern ended after 125 of 6,001 vectors with ``EB_OVF`` and
       ``EB_HWM`` at 32 on every lane, a pattern with the next one parked
       behind it after 163 of 1,802, and a lane leading by eight words
       overflowed before the FIFO reached ``PREFILL`` 200.
     - high
     - A depth derived in the specification from the 49 slots that may
       follow the word that reaches the pause level: 64 entries with the
       pause at 15 words, then 80 entries with the pause at 24 since R15.
       The source resumes within 50 ns of the fall.
     - ``+test=pacing`` (paced_run, parked_first and parked_next with and
       without skew, skew_prime), bench source at the limits in every run
     - passes at commit 91445fc (sign-off bench, 20 of 20
       items)
   * - R14
     - The parse register runs one group ahead of E2 once a REPEAT ends, and
       a refill read lands two edges after the pop that frees its slot, so k
       literal cycles bring k - 1 words. After LITERAL, REPEAT 40 and three
       REPEAT 1, a run of eight literals from unit 1 of the head word
       underran after 51 of 94 vectors with a 12-word window.
     - high
     - A 13-word window, and a rule per group in units that a pattern
       compiler checks, derived in the specification. The rule is exact from
       a full window at offset 3: a stream one unit over starves one cycle.
     - window cases of ``+test=literal_runs`` (offsets 0 to 3 after zero to
       three REPEAT 1); decoder and FIFO unit bench, 40 random streams at the
       rule's limit and 32 directed ones, and three past it that must starve
     - passes at commit 91445fc; unit bench 0 gaps at the
       limit, one gap one unit past it
   * - R15
     - With 64 entries and the pause at 15 words, a lane that lags the other
       three by eight words runs dry after every pause: the buffers hold
       13 words when ``stream_hold`` falls, and the lagging lane's next word
       comes 220 ns after the fall against 150 ns of pops. Each empty cycle
       is a word that the FIFO never gets, so a pattern at 2:1 to about
       2.13:1 underruns. A 2.04:1 pattern (5,000 groups of LITERAL, REPEAT 2
       and PAD, with a second PAD in three of every four) underran after
       2,400 to 3,100 of its 15,000 vectors with one lane eight words behind,
       and a 2.09:1 pattern after 8,400 to 12,600.
     - high
     - 80 entries with the pause at 24 words, derived in the specification.
       At the fall each buffer holds 22 words, 262.5 ns of pops, which
       bridge the 220 ns to a lane that lags by eight words, and
       24 + 49 = 73 words fit in 80 entries with nothing popped. 128 entries
       with the same pause would have left 43 um between the FIFO column and
       the cache macros in the fixed die.
     - ``+test=pacing`` (lagging_204 and lagging_209, 15,000 vectors each at
       2.04:1 and 2.09:1, lane 3 eight words behind, the source at its
       limits); ``+test=long`` (long_2to1, its third pass with lane 3 eight
       words behind)
     - passes at commit 9dc8980 (sign-off bench, 20 of 20 items). On the
       RTL of b13951c the three cases underran after 2,730, 9,741 and
       2,821 vectors
   * - R16
     - Software waits at least 1 us after START before the strobe, but a
       lane that lags by eight words delivers its START 80 ns later, and
       64 + 12 core cycles after it end at about 1.03 us.
     - medium
     - The wait is 1.1 us, or ``STATUS.PRIMED`` on every ASIC.
     - ``+test=latency`` (the strobe stepped onto the first cycle that
       starts, skews 0 to 8)
     - passes at commit 91445fc, 4 cycles in every trial
