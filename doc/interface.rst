Interface of the transmit CFR block
===================================

This document gives what is seen at the ports of ``cfr_top`` and of the lane
partition ``cfr_lane``, the register ring's frames, the register map, the
resets, and the outcome wherever two requests can meet on one resource. The
function behind the ports (arithmetic, gain loop, cancellation) is in the plan.
Both documents together are meant to be enough to write a testbench from.

Notation
--------

Cycles are counted in rising edges of ``clk``. "Edge 0" of a block is the
rising edge of ``clk`` at which the top samples ``in_start`` high, and word
``w`` of the block is sampled at edge ``w``. A value "after edge k" is stable
from just after edge k until edge k+1. Ring cycles are rising edges of
``ring_clk``.

Samples are two's complement, and so are the DAC codes unless
OUTPUT_FORMAT selects offset binary. Multi-byte ring fields are sent most
significant byte first.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - port
     - dir
     - width
     - edge
     - use
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 1.1 GHz (0.909 ns) in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, active low, asynchronous at the pin
   * - ``ring_clk``
     - in
     - 1
     - west
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - west
     - ring reset, active low, asynchronous at the pin
   * - ``ring_in_data``
     - in
     - 8
     - west
     - ring bytes from the previous block, on ``ring_clk``
   * - ``ring_in_frame``
     - in
     - 1
     - west
     - high for every byte of a frame
   * - ``ring_out_data``
     - out
     - 8
     - east
     - ring bytes to the next block, one ring cycle after they arrive
   * - ``ring_out_frame``
     - out
     - 1
     - east
     - frame flag to the next block
   * - ``in_valid``
     - in
     - 1
     - north
     - a sample word is present on ``in_data``
   * - ``in_start``
     - in
     - 1
     - north
     - first word of a block, only together with ``in_valid``
   * - ``in_data``
     - in
     - 384
     - north
     - lane L in bits 96L+95 to 96L, sample s of the word in bits
       96L+12s+11 to 96L+12s, 12-bit two's complement
   * - ``out_valid``
     - out
     - 1
     - south
     - a word of DAC codes is present on ``out_data``, for all lanes
   * - ``out_data``
     - out
     - 256
     - south
     - lane L in bits 64L+63 to 64L, sample s in bits 64L+8s+7 to
       64L+8s, 8-bit codes in the format that OUTPUT_FORMAT selects
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 72
     - west
     - scan chain inputs (chains 16L to 16L+15 are lane L's, 64 to 71
       the top's own)
   * - ``scan_out``
     - out
     - 72
     - west
     - scan chain outputs, tied low in the RTL until scan insertion

The lanes are X-I, X-Q, Y-I and Y-Q for L = 0 to 3, in the DSP's order. North
and south pins of lane L lie above and below partition ``u_laneL``.

Sample input
~~~~~~~~~~~~

A block is 256 words. The source raises ``in_start`` and ``in_valid`` with
word 0 and holds ``in_valid`` high for 256 consecutive cycles. Between blocks
it leaves at least 8 idle cycles (``in_valid`` low), so a block starts every
264 cycles at most. There is no backpressure: a word is taken when
``in_valid`` is high or not at all.

Normal operation has blocks every 264 cycles or slower. The cases below are
errors of the source, and their outcomes are stated so that a testbench can
check them.

- ``in_start`` while a block is still being written (fewer than 256 valid
  words since the last ``in_start`` that began a block, accepted or
  discarded) is ignored, and that word is taken as the next word of the block
  in progress.
- ``in_valid`` low during a block pauses it. The word count holds, and the
  block ends after its 256th valid word.
- ``in_valid`` without a block in progress, and ``in_start`` without
  ``in_valid``, are ignored.
- A block whose bank is not free is discarded whole (see the bank rule in the
  plan). It is written nowhere, sends no peak to the gain unit and produces
  no output, and STATUS.OVERRUN is set within 8 edges after the discarded
  block's ``in_start``.

Sample output
~~~~~~~~~~~~~

Of each accepted block, words 4 to 251 leave on ``out_data``, 248 words in
248 consecutive cycles, and ``out_valid`` is high for exactly those cycles.
Word ``w`` is on ``out_data`` after edge ``280 + 12 x ITERATIONS + w`` of its
block, so with ITERATIONS = 1 word 4 appears after edge 296 and word 251 after
edge 543. For a block that ``in_valid`` paused, E is the edge that writes its
256th valid word, and every later edge counts from it: word ``w`` leaves after
edge ``E + 23 + 12 x ITERATIONS + w``. All four lanes change in the same
cycle. While ``out_valid`` is low,
every byte of ``out_data`` holds mid-scale in the format that the output
staging applies in that cycle: 0x00 in two's complement and 0x80 in offset
binary.

Output format
~~~~~~~~~~~~~

OUTPUT_FORMAT (0x0047) selects the code format of ``out_data``. With 0, the
reset value, the codes are two's complement, as in release 1.0. With 1 they
are offset binary, in which the MSB of every 8-bit code is inverted, so a
lane's code for the value v leaves as v + 128.

.. list-table::
   :header-rows: 1

   * - value
     - two's complement (0)
     - offset binary (1)
   * - -128
     - 0x80
     - 0x00
   * - -1
     - 0xFF
     - 0x7F
   * - 0 (mid-scale, idle)
     - 0x00
     - 0x80
   * - 127
     - 0x7F
     - 0xFF

The lanes always produce two's complement. The output staging keeps the
applied format in flops of its own, which take the register only at edges
after which ``out_valid`` is low. A block is therefore sent in one format
from its first word to its last, and the idle codes follow a change once no
block is on ``out_data``.

The timing rule counts from edge A, the edge at the end of the cycle that
applies the WRITE in the core, at which OUTPUT_FORMAT takes the new value. Like
every command, it comes within 40 ns after the end of the WRITE's frame (70 ns
with the core clock at 10 ns). The rule is:

    A WRITE of OUTPUT_FORMAT applied at edge A appears on ``out_data`` after
    edge k + 1, where k is the first edge from A + 1 on after which
    ``out_valid`` is low. Every earlier code is in the previous format.

For example, with the write applied at edge A:

- In idle time, k = A + 1, and the new mid-scale code is on ``out_data`` after
  edge A + 2.
- A block whose first word is on ``out_data`` after edge S is sent in the new
  format only if A <= S - 2. With A = S - 1 or later, the whole block keeps the
  previous format.
- For a block whose last word is after edge X and A <= X, k = X + 1. The
  first idle code after the block, after edge X + 1, is still in the block's
  format, and the new mid-scale code follows after edge X + 2. This holds
  also for A = X, a write applied at the block's last word.

A WRITE takes bit 0 of its data, and a READ of 0x0047 returns the register in
bit 0 and zero above. The READ returns the register, not the format on
``out_data``, so right after a WRITE it can return the new value while a block
is still being sent in the old one. A WRITE of OUTPUT_FORMAT is not a shadow
write, so it applies while a commit is pending and sets no REFUSED.

.. list-table:: A WRITE of OUTPUT_FORMAT and the resets
   :header-rows: 1
   :widths: 18 41 41

   * - reset
     - WRITE whose frame ends during the reset
     - WRITE in the first cycle after the reset
   * - ``rst_n``
     - has no lasting effect, because the reset flushes it from the queue
       or clears the register after it. OUTPUT_FORMAT reads 0 after the
       reset, and ``out_data`` is at 0x00 from at most 8 edges after
       ``rst_n`` falls
     - a frame that ends in the first ring cycle after ``rst_n`` rises may be
       applied or dropped, since the core is ready for ring commands only
       within 12 ring cycles. A WRITE after that time applies
   * - ``ring_rst_n``
     - a frame cut by the reset is not acted on. OUTPUT_FORMAT and the
       applied format are kept, and a block in flight goes on in its format
     - a frame that starts in the first ring cycle after ``ring_rst_n``
       rises is not acted on, because the node first waits for
       ``ring_in_frame`` low (see Resets)

The ring has no command that resets the core, so ``rst_n`` is the only core
reset. The format flops have no reset of their own. The lanes' valid is low
throughout a core reset, so the flops take the register's reset value one
edge after it, also after a scan shift has left them at random.

Lane partition ports
--------------------

``cfr_lane`` sees only ``clk``. All its inputs come from top-level flip-flops
and all its outputs go to top-level flip-flops, so every lane port is
registered on both sides of the boundary.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset distribution
   * - ``in_valid``, ``in_start``
     - in
     - 1, 1
     - as at the top, one cycle later (after edge 0 for word 0)
   * - ``in_tag``
     - in
     - 1
     - commit tag, meaningful with ``in_start``
   * - ``in_data``
     - in
     - 96
     - this lane's 96 bits of ``in_data``
   * - ``cfg_valid``
     - in
     - 1
     - write strobe of the lane register bus
   * - ``cfg_addr``
     - in
     - 6
     - lane register address: 0 to 31 kernel taps, 32 to 34 thresholds
   * - ``cfg_data``
     - in
     - 13
     - write data, low bits of the ring's 32-bit word
   * - ``peak_valid``
     - out
     - 1
     - one-cycle strobe: the block's peak is on ``peak``
   * - ``peak``
     - out
     - 11
     - the block's peak magnitude
   * - ``peak_tag``
     - out
     - 1
     - the block carries a commit tag
   * - ``gain_valid``
     - in
     - 1
     - one-cycle strobe: the oldest waiting block's gain is on ``gain``
   * - ``gain``
     - in
     - 16
     - unsigned, 14 fraction bits
   * - ``out_valid``
     - out
     - 1
     - a word of DAC codes is on ``out_data``
   * - ``out_data``
     - out
     - 64
     - eight 8-bit two's complement codes, sample s in bits 8s+7 to 8s,
       undefined while ``out_valid`` is low
   * - ``clip_valid``
     - out
     - 1
     - one-cycle strobe: the block's clip count is on ``clip_count``
   * - ``clip_count``
     - out
     - 12
     - saturated output samples of the block's kept words
   * - ``overrun``
     - out
     - 1
     - one-cycle strobe: a block was discarded
   * - ``cfg_switched``
     - out
     - 1
     - one-cycle strobe: the last iteration has applied a committed set
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains; ``scan_out`` is tied low in the RTL

Lane timing, with edge 0 the top's sampling of ``in_start``. For a block that
``in_valid`` paused, E is the edge that writes its 256th valid word, and the
rows from ``peak_valid`` on count from E (word ``w`` leaves after
``E + 22 + 12 x ITERATIONS + w`` at the lane port):

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - lane input register takes word ``w``
     - ``w + 1``
   * - bank write of word ``w``
     - ``w + 2`` (last word, E = 257)
   * - ``peak_valid`` high
     - after ``E + 3`` = 260
   * - ``gain_valid`` high at the lane port
     - after ``E + 14`` = 271
   * - lane gain register loaded
     - ``E + 15`` = 272
   * - bank read of word ``w``
     - ``E + 16 + w`` = ``273 + w``
   * - ``out_valid`` high with word ``w``
     - after ``279 + 12 x ITERATIONS + w``
   * - ``clip_valid`` high
     - after ``280 + 12 x ITERATIONS + 251``
   * - ``overrun`` high (discarded block)
     - after 2
   * - ``cfg_switched`` high (block that took a tag)
     - after ``271 + 12 x ITERATIONS``

Register ring
-------------

The ring is a chain of blocks that all run ``ring_clk``. A frame is a run of
consecutive cycles with ``ring_in_frame`` high, one byte a cycle. Frames are
separated by at least one cycle with ``ring_in_frame`` low. Two frames with no
gap are one frame.

Every byte leaves on ``ring_out_data`` and ``ring_out_frame`` exactly one ring
cycle after it arrives, with two changes. The first byte of a frame is the hop
count H, and the node forwards it as H - 1 (modulo 256). A frame whose first
byte arrived with H = 0 is addressed to this node. The node acts on it at its
end (the first cycle with ``ring_in_frame`` low), and only if its length
matches its command. Any other addressed frame is dropped and counted in the
frame error count. Unaddressed frames are forwarded with only the hop count
changed. ``ring_out_data`` is 0 while ``ring_out_frame`` is low.

.. list-table::
   :header-rows: 1
   :widths: 12 10 8 70

   * - command
     - byte 1
     - length
     - bytes
   * - WRITE
     - 0x01
     - 8
     - H, 0x01, A1, A0, D3, D2, D1, D0: write 32-bit D to address A
   * - READ
     - 0x02
     - 4
     - H, 0x02, A1, A0: read address A into the node's read buffer
   * - FETCH
     - 0x03
     - 8
     - H, 0x03, then six bytes that the addressed node replaces with
       S, C, D3, D2, D1, D0 as it forwards them
   * - COMMIT
     - 0x04
     - 2
     - H, 0x04: apply the shadow registers from the next block on
   * - CLEAR
     - 0x05
     - 2
     - H, 0x05: clear the ring status flags and the frame error count

WRITE, READ and COMMIT go to the core through one first-in first-out queue,
so the core sees them in ring order, and a READ returns the value left by
every earlier WRITE. FETCH and CLEAR are served in the ring domain.

In a FETCH, S is the ring status byte and C the frame error count (8 bits,
saturating at 255). A frame error is counted at the end of its frame, so a
FETCH that follows it reports it in C. D is the read buffer. The substitution is made byte by
byte as the frame passes, so a FETCH cut short still forwards the bytes it
had, has no other effect and counts as a frame error.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - S bit
     - name
     - meaning
   * - 0
     - DATA_VALID
     - the read buffer holds the answer to the latest READ (low after a
       dropped READ until a later READ is answered)
   * - 1
     - READ_BUSY
     - a READ has been taken and its answer has not arrived yet (a dropped
       READ clears it)
   * - 2
     - CORE_RESET
     - sticky: the core was reset since the last CLEAR or ring reset
   * - 3
     - DROPPED
     - sticky: a WRITE, READ or COMMIT was dropped because the bridge was
       flushing or its queue was full
   * - 4
     - FRAME_ERROR
     - sticky: the frame error count is not zero
   * - 7 to 5
     - 
     - zero

In ``func`` a command is applied in the core within 40 ns after the end of
its frame, and a READ's answer is in the read buffer within 50 ns after the
end of its frame, when the queue holds nothing else. With the core clock at
10 ns (``shift``) the bounds are 70 ns to apply and 130 ns for an answer.
Each command ahead of it in the queue adds up to 10 core cycles, and a READ
ahead of it up to 100 ns in ``func`` and 200 ns with the core clock at
10 ns. CLEAR clears CORE_RESET, DROPPED
and the frame error count, and an event in the same ring cycle wins. It
leaves DATA_VALID and READ_BUSY as they are. An addressed frame with an
unknown command byte, or one byte long, is a frame error. FETCH takes S, C
and D as each byte passes, and D changes inside a FETCH only while
DATA_VALID is 0.

With several READs in flight, every answer loads the read buffer, but only
the one that leaves none in flight sets DATA_VALID. A flush that abandons
READs in flight clears them all at once. S.CORE_RESET is set when the ring
end sees the core's reset flag drop, after the core reset has ended (within
12 ring cycles after ``rst_n`` rises, 16 with the core clock at 10 ns), and
commands that reach the queue between a core reset and that moment are
flushed without setting DROPPED. REFUSED is decided on COMMIT_PENDING as it
stands at the start of the cycle that applies the entry.

A READ clears DATA_VALID and sets READ_BUSY when it enters the queue. Its
answer sets DATA_VALID and clears READ_BUSY. A READ that is dropped, or lost
because a reset flushed the bridge before the answer came back, leaves
DATA_VALID low and clears READ_BUSY. A dropped READ clears READ_BUSY at once,
also with earlier READs in flight. Their answers still load the read buffer,
but DATA_VALID stays low until a later READ is answered. A second READ before the first's answer
waits in the queue, and the read buffer then holds the later answer.

Register map
------------

Addresses are 16 bits and data 32 bits. A register narrower than 32 bits
takes the low bits of a write and reads its unused bits as zero. An unmapped
address reads as zero and ignores writes.

OUTPUT_FORMAT is a plain core register in the configuration bridge, and a
WRITE to it applies like a WRITE of STATUS. Kernel, thresholds, target and
loop constants are shadow registers. A WRITE
changes the shadow copy. COMMIT tags the next block at the input, and each
unit that uses a set copies the shadow into its active copy when the tagged
block reaches it (see the plan). A READ of a shadow register returns the
shadow value. Lane registers are broadcast to all four lanes and read back
from a copy kept in the configuration bridge.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 10 10 10 28

   * - address
     - name
     - bits
     - access
     - kind
     - reset
     - meaning
   * - 0x0000 to 0x001F
     - KERNEL[j]
     - 12
     - RW
     - shadow, lane
     - 0
     - pulse tap j, signed, 10 fraction bits; tap j lands on the sample
       j - 16 from the peak
   * - 0x0020 to 0x0022
     - THRESHOLD[i]
     - 13
     - RW
     - shadow, lane
     - 0x1FFF
     - magnitude threshold of cancellation iteration i; entries past
       ITERATIONS are stored and read back but have no effect
   * - 0x0040
     - TARGET_PEAK
     - 13
     - RW
     - shadow, hub
     - 1536
     - mean block peak that the gain loop aims for, after gain
   * - 0x0041
     - ATTACK_SHIFT
     - 5
     - RW
     - shadow, hub
     - 5
     - gain step shift when the estimate is above target
   * - 0x0042
     - RELEASE_SHIFT
     - 5
     - RW
     - shadow, hub
     - 8
     - gain step shift when the estimate is at or below target
   * - 0x0043
     - GAIN_MIN
     - 16
     - RW
     - shadow, hub
     - 0x1000
     - lowest gain (0.25)
   * - 0x0044
     - GAIN_MAX
     - 16
     - RW
     - shadow, hub
     - 0x8000
     - highest gain (2.0)
   * - 0x0045
     - GAIN_INIT
     - 16
     - RW
     - shadow, hub
     - 0x4000
     - gain while the window is not yet full (1.0)
   * - 0x0046
     - FLOOR
     - 19
     - RW
     - shadow, hub
     - 256
     - worst-lane window sum below which the gain is not raised
   * - 0x0047
     - OUTPUT_FORMAT
     - 1
     - RW
     - core
     - 0
     - code format of ``out_data``: 0 two's complement, 1 offset binary
       (see Output format)
   * - 0x0080
     - STATUS
     - 4
     - see below
     - status
     - 0
     - core status
   * - 0x0081
     - GAIN
     - 16
     - RO
     - status
     - 0x4000
     - the gain sent with the latest block
   * - 0x0082
     - BLOCK_COUNT
     - 16
     - RO
     - status
     - 0
     - blocks accepted since the core reset, modulo 65536
   * - 0x0083
     - LOG_POINTER
     - 8
     - RO
     - status
     - 0
     - log entry that the next block will write
   * - 0x0084
     - BUILD
     - 8
     - RO
     - status
     - ITERATIONS
     - number of cancellation iterations built
   * - 0x0100 to 0x02FF
     - LOG[e]
     - 32
     - RO
     - log
     - none
     - entry e = (A - 0x0100) / 2, low word at even A, high word at odd A

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 8 22 10 60

   * - bit
     - name
     - access
     - meaning
   * - 0
     - COMMIT_PENDING
     - RO
     - a COMMIT has been taken and not every unit has applied it yet;
       clears by 16 edges after the last word of the block that took the
       tag has left on ``out_data``
   * - 1
     - OVERRUN
     - W1C
     - sticky: a block was discarded because its bank was not free
   * - 2
     - REFUSED
     - W1C
     - sticky: a shadow WRITE or a COMMIT came while a commit was pending
       and was refused
   * - 3
     - WINDOW_FULL
     - RO
     - the gain loop has taken 256 or more blocks since the core reset

A log entry holds the gain that scaled the block in bits 15 to 0 and the clip
counts of lanes 0 to 3 in bits 27 to 16, 39 to 28, 51 to 40 and 63 to 52. The
log has 256 entries, written in turn from entry 0 after a core reset. An
entry that has not been written since power-up reads an undefined value.

Resets
------

Both resets are active low and asynchronous at the pins, and each is taken
into its own clock domain through a synchronizer. Both clocks must run during
a reset. Each reset must be held low for at least 4 ring cycles (40 ns),
which is longer than every synchronizer and handshake that it must start.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - 
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
   * - clears
     - every core register with a reset value: lane pipelines' valid bits,
       banks' states, gain loop (window count, sums, gain), block log
       pointer, shadow and active configuration, status, OUTPUT_FORMAT,
       bridge's lane register copy
     - ring node (frame state, hop handling, read buffer, status flags,
       frame error count), ring output register
   * - keeps
     - ring node state
     - every core register; blocks in flight continue
   * - crossing
     - the queue is flushed: entries not yet applied are discarded
     - the queue is flushed: entries not yet applied are discarded
   * - seen at ports
     - ``out_valid`` low and ``out_data`` at 0x00 from at most 8 edges after
       ``rst_n`` falls; a
       block in flight produces no further output; S.CORE_RESET set
     - ``ring_out_frame`` low from the third ring cycle after
       ``ring_rst_n`` falls (the fourth when the synchronizer's first stage
       resolves late); a frame in flight is cut short

A flush discards queue entries and a READ in flight without applying them,
so no reset of one domain changes a register of the other. The flush is a
handshake that either reset starts. The ring end stops writing the queue,
the core end stops reading it and sets its read pointer to zero, and only
then does the ring end set its write pointer to zero. The core end reads the
queue again only once it has seen the ring end release the flush and the
zero write pointer arrive. A command that reaches its frame end during a
flush is dropped and sets S.DROPPED.

After a reset ends:

- An ``in_start`` sampled at fewer than 8 edges after the first edge with
  ``rst_n`` high is ignored, together with its block. One sampled 10 or more
  edges after it is accepted. The core is ready for ring commands within 12
  ring cycles after both resets have ended in ``func``, and within 16 with
  the core clock at 10 ns.
- The ring node forwards nothing and acts on nothing until it has seen
  ``ring_in_frame`` low on a ring cycle that is at least 3 ring cycles after
  the first with ``ring_rst_n`` high. The frame in progress at that time is
  neither forwarded nor acted on, so a reset that ends inside a frame can
  never turn a data byte into a hop count. A frame that ends on the ring
  cycle at which the node becomes ready is not acted on.
- After both resets together, S.CORE_RESET may read either value until the
  next CLEAR. Resets count as together when one falls before the other has
  been high for 12 ring cycles.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - bank read and write in one cycle
     - cannot happen: a block whose bank is not free at the edge of its
       first write is discarded (bank rule in the plan)
   * - WRITE while a commit is pending
     - a shadow register WRITE is refused, changes nothing and sets
       STATUS.REFUSED; a WRITE of STATUS or OUTPUT_FORMAT is applied
   * - COMMIT while a commit is pending
     - refused, sets STATUS.REFUSED
   * - WRITE of OUTPUT_FORMAT while a block is on ``out_data``
     - the block ends in its own format, and the new one follows after the
       first idle cycle (see Output format)
   * - commit tag on a discarded or ignored block
     - the tag moves to the next accepted block, and COMMIT_PENDING stays set
       until that block has reached every unit
   * - log write and log READ in one cycle
     - the write is made first and the read one cycle later, so a READ of
       the entry being written returns the new entry
   * - READ of a register that an earlier WRITE changes
     - the READ returns the written value (one queue, ring order)
   * - READ of GAIN, BLOCK_COUNT or STATUS while a block updates it
     - the value before or after that block's update; the order is free. A
       block has made its updates of GAIN, BLOCK_COUNT, LOG_POINTER and
       WINDOW_FULL, and written its log entry, by 16 edges after its last
       word leaves on ``out_data``
   * - two frames with no idle cycle between them
     - one frame, dropped as a frame error if addressed to this node
   * - WRITE, READ or COMMIT while the queue holds eight entries
     - dropped: it changes nothing and sets S.DROPPED, and a dropped READ
       leaves DATA_VALID low and clears READ_BUSY. Every command before and
       after it is applied once, in ring order. The time the core end takes
       for an entry is not specified, so which command of a dense run is
       dropped is not either. A READ holds the core end for one answer
       handshake, about 6 ring cycles, so READs one idle cycle apart can fill
       the queue. An entry that the core end has taken counts for up to 3
       more ring cycles, so a command may also be dropped while seven
       entries wait.
   * - FETCH before the READ's answer
     - returns DATA_VALID = 0 and the previous buffer contents
   * - W1C write and a new OVERRUN or REFUSED event in one cycle
     - the bit ends set
