Transmit CFR and DAC scaler: specification
==========================================

The block sits in the transmit path of an 800G coherent DSP, between the DSP
core and the DAC interface. It takes four real lanes (X-I, X-Q, Y-I, Y-Q) of
12-bit samples, eight samples per lane per cycle, scales all four lanes by one
gain, removes peaks above a threshold by subtracting band-limited pulses, and
returns 8-bit DAC codes. The chip has 16 such slices, and each slice takes
every 16th block of 2,048 samples.

A block is 256 words of 8 samples per lane. The 32 samples at each end
overlap the neighbouring blocks. They are processed for context and then
dropped, so a slice returns 1,984 samples per lane and block. With a block
every 264 cycles at 1.1 GHz that is 1,984 / (264 x 0.909 ns) = 8.27 GS/s per
lane for one slice, and 132.3 GS/s for sixteen.

The ports, register ring, register map and resets are in the interface
document. This document gives the function, the timing of the data path, the
floorplan and the clocks, with the sizes and margins derived from them.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - SRAMs
   * - partition
     - ``cfr_lane``
     - ``u_lane0`` to ``u_lane3``, all R0
     - about 29,500
     - 2 x ``fakeram_256x64``, 2 x ``fakeram7_256x32``
   * - top
     - ``cfr_top``
     - one
     - about 12,500 of its own
     - 2 x ``fakeram_256x64``

``cfr_lane`` is hardened once and placed four times. Its one parameter,
ITERATIONS, is the number of cancellation iterations (1 to 3). It is set in
the module's own default, because the top instantiates the lanes without an
override. It was planned at 2 and is 1, for the reason below. Throughput is
the same either way.

Planned sizes
~~~~~~~~~~~~~

The first plan put a lane at 24,000 cells (18,000 to 30,000) with two
iterations and the top at 12,000 cells of its own, so 108,000 for the block.
The trial synthesis (its record gives the counts by unit) showed that an
iteration costs about 18,000 cells, three times the estimate. Most of them
are in the pulse generator's eight 15 x 12 Booth multipliers and in the
11-word delay line with its landing subtractors. A lane came to 52,305 cells
with two iterations and 30,053 with one (33,090 with SLVT allowed in
synthesis), and the top to 12,508. ITERATIONS = 1 is the count nearest the
first plan, and we took it rather than cut function.

The planned sizes are now the synthesized ones at ITERATIONS = 1. In the
release 1.0 build (``make signoff`` at 9987184) the lane synthesizes to
29,566 cells (4,140 flip-flops) and the top to 12,520 (2,607 flip-flops).
The lane moved from the trial's count with later RTL corrections, and ABC's
mapping alone moves it by a few hundred cells from one synthesis to the
next.

.. list-table:: Planned cells
   :header-rows: 1

   * - level
     - first plan
     - corrected plan
     - synthesized, release 1.0
   * - lane
     - 24,000
     - 29,500
     - 29,566
   * - top, own cells
     - 12,000
     - 12,500
     - 12,520
   * - block (4 lanes and the top)
     - 108,000
     - 130,500
     - 130,784

These counts are taken before scan, the clock tree and hold repair. Scan
replaces flops in place and keeps the count. After synthesis the flow takes
out buffers that synthesis left on module ports, and adds clock tree buffers
and dummy loads, repair buffers (fanout, slew, wire length and port
buffers), hold buffers and the scan-in buffers. We counted the routed base
levels of the release 1.0 build by the instance names that the flow gives
inserted buffers (``hold``, ``clkbuf``, ``clkload``, ``place``, ``fanout``,
``load_slew``, ``wire``, ``input``, ``output``, ``scan_in_buffer``), with
registers of the same prefix left with the synthesized cells. Fill, decap and
tap cells and the macros are not counted.

.. list-table:: Cells after routing, release 1.0 base
   :header-rows: 1

   * - cells
     - lane
     - top, own cells
   * - other cells, nearly all from synthesis
     - 27,634
     - 11,896
   * - hold buffers
     - 1,666
     - 2,376
   * - clock tree buffers and loads
     - 730
     - 444
   * - repair and port buffers
     - 1,892
     - 2,929
   * - scan-in buffers
     - 16
     - 8
   * - routed
     - 31,938
     - 17,653

The block then has 4 x 31,938 + 17,653 = 145,405 cells in the base and
4 x 31,656 + 17,168 = 143,792 in the strip, as ``make check-slvt`` counted
them on the routed levels in the release run (its ``slvt`` and
``strip_slvt`` steps). That is 11% above the 130,784 synthesized cells in the
base. Note that the flow's hold-buffer report counts only hold buffers at
the top of the hierarchy, so it gives 1,545 for the lane and 2,203 for the
top, and misses those placed inside a module (``u_writer/hold4559``).

The sign-off's locked limits keep planned sizes of their own, 48,000 cells
for the lane and 24,000 for the top's own cells, which is twice the first
plan. The project cannot change them, and this correction leaves them as
they are. The sign-off's ``size`` check allows 1.5 times these, so 72,000
and 36,000 synthesized cells. Both netlists are well inside that, and also
inside 1.5 times the corrected plan (44,250 and 18,750).

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - domain
   * - ``clk``
     - 0.909 ns
     - 10 ns
     - lanes, gain loop, log, configuration registers
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - ring node and the ring end of the bridge, asynchronous to ``clk``

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for
hold, with 30 ps of setup and 8 ps of hold uncertainty and 5% on-chip
variation on cells and nets. The SRAM views are typical only, so they carry
10%, and every figure that rests on them is an estimate.

Control state (valid bits, counters, state machines, bank states and
registers with a reset value) has a synchronous reset. Datapath registers
(delay lines, multiplier pipelines, SRAM data registers) have none. A reset
gate on each of them would cost about a fifth of a partition's cells and a
gate delay on every data path. No control output depends on an unreset
register once the reset has run.

Lane data path
--------------

Data flows north to south through a lane. The lane input register takes each
word from the top's input staging flops. The block writer puts it into the
free bank, with bits 63 to 0 (samples 0 to 4 and the low 4 bits of sample 5)
in the 256x64 macro and bits 95 to 64 in the 256x32 macro, both at the word's
index as address. The peak estimator watches the same words. At the end of
the block the lane sends its peak to the gain unit and waits for the block's
gain. The readout then reads the bank, one word a cycle for 256 cycles, and
the words pass through the gain multiplier, the cancellation iterations and
the requantizer to the south edge. Every stage after the bank advances every
cycle and carries a valid bit, so the read side never stalls.

Peak estimator
~~~~~~~~~~~~~~

The peak of a block is the largest of min(\|x\|, 2047) over its 2,048 raw
12-bit samples, so it fits in 11 bits. It leaves the lane three cycles after
the bank write of the last word.

Gain multiplier
~~~~~~~~~~~~~~~

Each sample x of a read word is scaled by the block's gain g (16 bits
unsigned, 14 fraction bits)::

    y = sat14((x * g + 2^13) >> 14)

where ``>>`` is an arithmetic shift and sat14 clamps to -8192..8191. Internal
samples are 14-bit two's complement, in the units of the input, so a gain of
1.0 (0x4000) gives y = x. The multiplier has 3 register stages.

Cancellation iteration
~~~~~~~~~~~~~~~~~~~~~~

An iteration divides the block into 64 aligned windows of 4 words (32
samples). In window k, which holds samples 32k to 32k+31 of the block, its
detector picks the sample whose magnitude is largest, the first one on a tie,
at position p (0 to 31). If its magnitude is greater than the iteration's
threshold t, the excess with the sample's sign is::

    e = sign(x) * (|x| - t)          (-8192 <= e <= 8192)

and the iteration subtracts a 32-tap pulse scaled by e and centred on the
peak. Tap j (0 to 31) of the kernel h lands on block sample n = 32k + p + j -
16, so the pulse reaches from 16 samples before the peak to 15 after::

    prod_j = (e * h[j] + 2^9) >> 10
    y[n]   = sat14(y[n] - prod_j)        for 0 <= n <= 2047

Products that fall outside the block (n < 0 or n > 2047) are dropped. The
detector reads the iteration's input, before any of this iteration's pulses
are subtracted. The pulses land in window order, and each landing saturates,
so a sample that two neighbouring pulses reach takes window k's product
first and window k+1's second. A kernel with h[16] = 1024 (1.0) and zero
elsewhere cuts each peak down to exactly t.

The pulse generator emits eight products a cycle for four cycles: in cycle c
it forms taps 8c to 8c+7, which land on two adjacent words of the delay line.
The detector takes d = 2 cycles after the window's last word, and the product
multiplier has m = 2 stages, followed by one landing stage. The delay line
must still hold the earliest word that the pulse reaches, two words before
the window, when the last product lands, so its length is::

    2 (words before the window) + 4 (window) + d + m + 1 (landing) = 11 words

With its output register the iteration has a latency of exactly 12 cycles.
Each iteration has its own threshold, and all iterations use the same kernel.
One peak per window, and so at most one every four cycles, is cancelled.

Requantizer
~~~~~~~~~~~

The requantizer drops words 0 to 3 and 252 to 255 of every block, and turns
each kept sample into an 8-bit code::

    code = sat8((y + 8) >> 4)

A kept sample clips when (y + 8) >> 4 lies outside -128..127. The clip count
of a block is the number of clipped samples in its 248 kept words (at most
1,984). The requantizer has 2 register stages, the second of which is the
lane's output register.

Lane pipeline
~~~~~~~~~~~~~

Edge 0 is the top's sampling of ``in_start`` and E = 257 is the bank write of
word 255.

.. list-table::
   :header-rows: 1

   * - stage
     - edge for word w
   * - top input staging
     - w
   * - lane input register
     - w + 1
   * - bank write
     - w + 2
   * - bank read (address and enable presented after edge E + 15)
     - E + 16 + w = 273 + w
   * - readout data register
     - 274 + w
   * - gain multiplier output
     - 277 + w
   * - output of iteration i (1 to ITERATIONS)
     - 277 + 12 i + w
   * - requantizer, lane output register
     - 279 + 12 ITERATIONS + w
   * - top output staging
     - 280 + 12 ITERATIONS + w

Bank rule
~~~~~~~~~

Each bank is single-port and holds one block, so a bank must never see a read
and a write in one cycle. Block n writes its last word at E = 257 and is read
at edges 273 to 528. The bank is used again by block n+2, which on time
starts at edge 528 and writes its first word at 530. In general, with a gain
latency L and s cycles from the lane's gain register to the first read, the
last read is at 257 + L + s + 255 and the on-time first write at 530, so L + s
must be at most 17. We have L = 15 and s = 1, which leaves one edge of margin.

A bank is free from the edge after its last read. A block whose bank is not
free at the edge of its first write is discarded: on time (start at edge 528)
it is taken, one cycle early (527) also, and two cycles early (526) it is
discarded. Blocks go to the banks in turn, and a discarded block does not
advance the turn. Discarding is decided in each lane from the same inputs,
so all four lanes agree.

Reads of the two banks never overlap. A block's read starts 16 edges after
its last write, and writes of successive blocks are at least 256 edges apart.
A lane takes ``gain_valid`` only when the bank whose turn it is to be read is
full and the readout is idle or on its last word, and ignores any other gain.
A discarded block still counts its 256 words, so an ``in_start`` among them
is ignored like one inside an accepted block.

Gain loop
---------

The joint gain unit (the hub) sits at the east end of the strip. It receives
the four lane peaks of each accepted block b (counted from 0 after a core
reset) and returns one gain to all four lanes.

The window memory (one 256x64) stores the peaks of each block as one word,
lane L in bits 16L+10 to 16L, at an address that advances once a block. For
each lane the hub keeps S_L, the sum of that lane's last 256 peaks (19 bits).
The word that the new block replaces is read ahead of time, so each update is
one add and one subtract::

    old_L = (b >= 256) ? window[b mod 256] lane L : 0
    S_L   = S_L + peak_L - old_L
    window[b mod 256] = peaks of block b
    W     = max over L of S_L

For blocks 0 to 254 the window is not full and the block's gain is the
active GAIN_INIT. From block 255 on, with g the previous gain (the gain of
block b-1, or for b = 255 the active GAIN_INIT, after a tag on block 255 has
taken the new set)::

    est = (g * W) >> 14                 estimate, in sum units
    err = (TARGET_PEAK << 8) - est      signed
    if err < 0:          g' = g + (err >> ATTACK_SHIFT)
    else if W < FLOOR:   g' = g
    else:                g' = g + (err >> RELEASE_SHIFT)
    g' = min(g', GAIN_MAX)
    g' = max(g', GAIN_MIN)
    g' = min(max(g', 0), 65535)

Shifts are arithmetic, so a negative error always steps down by at least one
LSB. When GAIN_MIN is above GAIN_MAX the result is GAIN_MIN. The update uses
one multiply and shifts, with no divider. The floor stops a long run of quiet
blocks from winding the gain up to GAIN_MAX (review case R7), and the clamps
bound it either way.

The loop runs the length of the block, from the farthest lane to the hub and
back. Its latency L, from the bank write of a block's last word (E) to its
gain in all four lanes' gain registers, is 15 cycles:

.. list-table::
   :header-rows: 1

   * - edge
     - where
     - step
   * - E + 1 to E + 3
     - lane
     - peak final reduction, lane output register
   * - E + 4, E + 5
     - top
     - two repeater stages for ``u_lane0``, delay flops for the nearer lanes
   * - E + 6
     - hub
     - hub input register
   * - E + 7 to E + 12
     - hub
     - window update, worst lane, multiply, step, clamp, gain register
   * - E + 13, E + 14
     - top
     - two repeater stages
   * - E + 15
     - lane
     - lane gain register
   * - E + 16
     - lane
     - first read of the bank (s = 1)

The repeater and delay stages are the same in number for every lane, so all
four peaks reach the hub in one cycle and the gain reaches all four lanes in
one cycle.

Configuration
-------------

Writes from the ring reach the core through the configuration bridge (see
below) and go out on a core-domain bus that is broadcast to the four lanes
(kernel and thresholds) and to the hub (target and loop constants). All lanes
share one kernel and one threshold per iteration. The bridge keeps a copy of
every lane register for reads.

Kernel, thresholds, target and loop constants are double-buffered. A commit
cannot switch every unit at one instant, because at a block boundary the end
of one block is still in the iterations and the hub is in the middle of its
update while the next block is being written. Instead:

- COMMIT sets COMMIT_PENDING, and the input staging tags the next ``in_start``
  that it samples with ``in_valid`` high, at an edge after the one at which
  the commit reached it. An ``in_start`` without ``in_valid`` never takes the
  tag. An ``in_start`` sampled more than 4 edges after the edge that applies
  the COMMIT takes the tag if none has taken it yet; one sampled earlier may
  or may not.
- The tag travels with the block into the lanes. A lane that ignores or
  discards a tagged block keeps the tag for its next accepted block.
- The tag travels with the block's peaks to the hub, which takes its active
  constants from the shadow registers for that block's update.
- In each iteration the detector takes its threshold from the shadow when
  word 0 of the tagged block enters the iteration, and the pulse generator
  takes the kernel when it starts window 0 of the tagged block, whether or
  not that window has a peak. A pulse of the previous block that is still
  being generated keeps the old kernel.
- The last iteration of each lane raises ``cfg_switched`` when it has taken
  the kernel. COMMIT_PENDING clears once the hub and all four lanes have
  switched.

Shadow writes and COMMIT are refused while a commit is pending, so the shadow
registers cannot change under a unit that has not switched yet.

Ring and crossing
-----------------

The ring node runs on ``ring_clk`` and forwards every byte one ring cycle
later. WRITE, READ and COMMIT commands go from the ring node to the core
through an 8-entry asynchronous queue with Gray-coded pointers, each pointer
bit through a two-flop synchronizer. Each entry holds the command, the
16-bit address and the low 19 bits of the data, since no register is wider. The core end takes one entry at a time.
A READ's answer returns through a four-phase request and acknowledge
handshake with the data held steady, and the core takes the next entry only
when that handshake is idle.

Either reset flushes the queue and the answer handshake, through a second
four-phase handshake between the two ends:

1. The ring end enters the flush when its own reset is active or when it sees
   the core's reset flag, but only from normal running. A cause that arrives
   while it waits for the end of a flush waits for that first. It stops
   writing the queue, holds its write pointer and raises ``flush_req``.
2. The core end sees ``flush_req``, stops reading the queue, clears its read
   pointer and its answer handshake, and raises ``flush_ack``. Its own reset
   does not raise ``flush_ack``. The reset flag alone stops it reading and
   holds its read pointer at zero.
3. The ring end sees ``flush_ack``, clears its write pointer, and clears its
   answer handshake. It keeps ``flush_req`` high while its own reset or the
   core's reset flag is active, and then drops it.
4. The core end sees ``flush_req`` low and a synchronized write pointer of
   zero, drops ``flush_ack`` and reads the queue again. The ring end sees
   ``flush_ack`` low and writes the queue again.

The core's reset flag is set by a core reset and stays set until the core
end has seen ``flush_req``, so a short core reset is never missed by the
slower ring clock. A ring reset alone therefore changes no core register: the
core stops reading before the write pointer moves, and no stale entry can
appear between the two pointers (review case S1). The ring node's own state
(frame handling, read buffer, flags) is on ``ring_rst_n`` alone and the
configuration registers on ``rst_n`` alone.

Floorplan
---------

The outline runs east-west at about 5.5 to 1 in the transmit strip, between
the DSP core (north) and the DAC interface (south). From west to east it holds
the west pin channel, the four partitions in lane order with channels between
them, and the hub. North and south pin channels run the whole length and hold
the input and output staging flops under their pins.

.. list-table:: Sizing of the base revision
   :header-rows: 1

   * - item
     - value
     - derivation
   * - partition core
     - 133.974 x 98.82 um (13,240 um2)
     - the first routed lane held 6,881 um2 of cells and SRAMs, 371 um2 of
       them hold buffers for a 22 ps margin; at 15 ps and with the kit's
       hold delay cells about 6,620 um2, at 50% utilization
   * - SRAMs in a partition
     - 2 x 16.72 x 42 + 2 x 8.36 x 42 um
     - one bank's two macros stacked at the west edge (MY, pins east), the
       other's at the east edge (R0, pins west)
   * - channels
     - 10.8 um north and south, 10.6 um between partitions
     - staging flops: 386 north and 257 south, about 1 um2 each with their
       buffers, fill 8% of a 12 um channel
   * - hub
     - 82.6 um long, at the east end
     - window memory, log memory, joint gain unit, ring node, bridge
   * - die
     - 665.28 x 120.96 um (80,472 um2)
     - 11.7 + 4 x 134.5 + 3 x 10.6 + 82.6 + 1.1 wide, 10.8 + 99.4 + 10.8
       high (5.5 to 1)
   * - east keep-out for north and south pins
     - the east 33 um (5% of the length)
     - handed to the DAC calibration block in the strip revision

.. list-table:: Pins per edge of the top
   :header-rows: 1

   * - edge
     - pins
     - pitch available
   * - north
     - 386 (``in_data``, ``in_valid``, ``in_start``)
     - 96 a lane over 134 um, 1.344 um
   * - south
     - 257 (``out_data``, ``out_valid``)
     - 64 a lane over 134 um, 2.064 um
   * - west
     - 159 (clocks, resets, ring in, scan)
     - 121 um, 0.768 um for scan on M4, clocks and ring on M6
   * - east
     - 9 (ring out)
     - 

North pins run west to east in lane order, each lane's 96 bits above its own
partition, and south pins in the same order. Partitions route signals on M1
to M5 and the top on M1 to M7. Top-level signals pass over a partition on M6
between its supply straps and on M7. M8 and M9 carry power only.

Inside a partition, the writer sits at the north edge between the banks and
the read side runs down the middle to the south edge. The pulse generators'
products land on delay-line taps beside the SRAM pins, so the iterations are
placed between the two banks.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

A partition has M1 and M2 rails, M5 straps, and M6 straps that are its supply
pins. The top adds M7, M8 and M9 straps and is fed from bumps: VDD and VSS
pads alternate every 50 um along two rows, one a quarter and one three
quarters of the way up the strip. Each pad is 16 um square and is fed as
points 2 um apart along the M9 straps of its net under its whole area, not as
one point, which would read about twice the drop.

The static drop limit of 3% per rail is shared between the levels, since the
drops add: 0.6% inside a partition and 2.4% at the top. The SRAMs are taken
as 6 mW per 256x64 and 4 mW per 256x32. A lane's SRAMs alone draw 20 mW, and
its logic and clock power come from the sustained workload.

Clocks
~~~~~~

``clk`` enters on the west edge and runs along the strip on a spine with
balanced taps at each partition's clock pin and at the staging clusters, so
that port registers stay within 5% of the period (45 ps) of the mean arrival.
``ring_clk`` enters on the west edge and reaches only the ring node and the
ring end of the bridge at the east end.

The top's wires are slow: a repeater on M7 every 70 um costs about 43 ps at
SS, so the hub is about 500 ps from the west pin whatever the tree. A single
tree from the pin reached it 700 ps late with 110 ps of skew, so the top
builds its own. A root buffer sits at the pin, and a spine of BUFx12
repeaters runs east in the inner rows of the north channel. The top's clock
sinks fall into clusters by channel (north, south, or between the
partitions), by 80 um of length, and by whether a clock gate stands in front
of the registers. Each cluster gets a root buffer at its centroid and a local
tree from the tree builder. Each cluster root and each partition clock pin
taps the nearest spine node through a chain of BUFx4 delay buffers. The
chains are sized until every cluster's mean arrival meets the latest
cluster's, and every partition pin comes the partition's own insertion delay
earlier (195 ps at SS from the lane's view). The lane's port registers and
the top's staging flops then see the same edge, which the 0.40 ns split of
the lane budgets assumes. Clusters north and south of a partition tap the
same node, so their clock paths part there and not at the root. The SRAMs
hang on the register tree at the registers' depth, never behind a clock
gate. ``ring_clk`` gets a chain of repeaters along the south channel to one
cluster at its registers' centroid in the hub.

The scan chains of the top run through these clusters one after another, so
that a shift path seldom joins two clusters, whose clocks part at the spine.
The top's ``clk`` chains are 64 to 69 and its ``ring_clk`` chains 70 and 71.

The core reset leaves its synchronizer through one repeater flop for each
region (each partition, the input staging, the output staging, the gain pipe
and the hub). All of them take the synchronizer's output at the same edge,
so every unit leaves reset together. A single repeater for the whole strip
missed setup by 50 ps reaching the output staging.

Port budgets count from the mean clock arrival at the port registers. At the
top, inputs have 0.450 ns of external delay and outputs 0.320 ns in ``func``,
and the ring ports 4 ns each way against ``ring_clk``. Every top data port is
registered at its pin by a staging flop, so the partitions never see a
chip-level budget. A lane port goes between a top flop and a lane flop, and
the 0.909 ns period minus 30 ps of uncertainty is split between the two
sides: 0.40 ns outside the lane for inputs and outputs alike, which leaves
0.48 ns for the wire from the lane pin to its register inside.

Scan
~~~~

Scan uses mux-D flops in chains of at most 400, each in one clock domain,
stitched by location within a level. A lane has 16 chains (6,400 flops at
most) and the top 8 of its own. The top's ``scan_in`` and ``scan_out`` carry
the lanes' chains at 16L to 16L+15 and the top's at 64 to 71. Clock gates are
ICG cells with their test enable on ``scan_en``. A synchronizer's first stage
never ends a chain.

Strip revision
--------------

After base sign-off the east 5% of the length goes to the DAC calibration
block, and both revisions are delivered. The netlist stays frozen: the strip
revision starts from the base's signed-off, scan-stitched netlist and skips
synthesis and stitching. North, south and west pins keep their name, layer
and position, and ``ring_out`` moves with the east edge. The partitions are
reshaped to at most 55% utilization at the same height, which frees about
13 um a partition, 53 um in all, against the 35 um that the cut takes. The
hub moves west into it, and the lane buses run from the fixed pins to
partitions that no longer sit under them, through the same staging flops.
Both revisions are built from one set of scripts, with the outlines and the
hub position as parameters and the pins from one table.

Building the strip
~~~~~~~~~~~~~~~~~~

The strip's start is the base's ``scan_stitch.odb`` of each level, taken
only if the base's clock tree stage was built from that same database. Its
taps are removed and it is written twice: as the frozen start
(``cfr_lane_stitched.v``, and ``cfr_top_stitched.def``, which also keeps the
pins) and without the base's buffers for the strip's floorplan, since those
were sized and placed for the base's outline. The start is flat Verilog, so
the strip restores the hierarchical names right after linking (a name such as
``u_writer/_231_`` would otherwise read back as ``u_writer\/_231_``).

.. list-table:: Strip stages that differ from the base
   :header-rows: 1

   * - stage
     - base
     - strip
   * - synthesis
     - ORFS
     - none, the start netlist is read
   * - scan swap
     - mux-D flops in place of plain ones
     - the floorplan's database is handed on unchanged
   * - scan stitch
     - chains by location
     - the placed netlist is compared with the start, and the clock tree is
       built only if nothing differs

The comparison looks at the logic cells by name and function (the master
without its drive and Vt), at what drives each of their inputs seen through
buffers and inverters with the inversions counted, at the ports, and at every
scan chain element by element from ``scan_in`` to ``scan_out``. At the top a
chain passes through a partition from its ``scan_out`` to its ``scan_in``.
Inputs that the cell's function lets the resizer swap are compared as a set.
The base's own routed lane passes against its start, so sizing, buffering,
the clock tree and fill leave the comparison clean.

After routing, the sign-off configurations of the strip (``cfr_lane_strip``
and ``cfr_top_strip``) hold the layout to the start with their ``[frozen]``
table, the lane to 55% routed utilization and the top die to 95% of the
base's length. The floorplan figures check the same length against the
base's routed top and the channels against 12 um, and the pin comparison
holds every top pin to the base's routed top.

.. code-block:: sh

    make strip-start                  # start netlists from the base
    make strip-lane-route strip-top-route
    make check-netlist-frozen-lane check-netlist-frozen-top
    make check-pins-strip check-floorplan-figures VARIANT=strip
    make strip-lane-signoff-files strip-top-signoff-files

Each check has a bad case that must fail: ``check-netlist-frozen-bad`` swaps
the SI nets of two lane flops and changes one gate, and
``check-pins-strip-bad`` moves ``in_data[100]`` one track east.

Release 1.1: output format ECO
------------------------------

Release 1.1 adds one register, OUTPUT_FORMAT at 0x0047, which turns the DAC
codes from two's complement into offset binary by inverting the MSB of every
8-bit code. The interface document gives its function and the exact cycle
at which a write reaches ``out_data``. The change is made as an ECO on the
signed-off routed top of each revision. The lanes, the released databases
and the released scripts stay as they are, and ``make`` still rebuilds
release 1.0 exactly.

The RTL change is a patch (``eco/rtl.patch``) that make applies to a copy of
``rtl/`` in ``build/eco/src``, beside the patch of the model and testbench.
The patched top is synthesized again with the released settings, and that
netlist is what the sign-off's ``equiv`` proves each ECO'd top against.

Logic
~~~~~

The script (``flow/cfr_top/eco_format.tcl``) adds the cells by fixed name,
the same in both revisions. Our flops have only an inverted output (QN), so
the new logic takes the inverted values that are there already.

.. list-table::
   :header-rows: 1

   * - where
     - cells
     - function
   * - bridge, beside the address flops
     - 1 scan flop, OR4, three AND4, NAND3, two NOR2, AND3, two INV, AO22,
       NOR2
     - decode of 0x0047 from the entry's address, a WRITE entry loads bit 0,
       the core reset clears it
   * - bridge, beside the answer flop
     - INV, AND4, OR2
     - read-back into bit 0 of the answer when no hub or log read waits
   * - output staging, under each lane
     - 1 scan flop, INV, AOI22, eight XNOR2
     - the format flop loads the register while the lane's ``out_valid`` is
       low, and an XNOR with its QN sits in front of each code MSB flop

That is 60 cells. The format line runs from the bridge along the south
channel to the four format flops, up to about 620 um, and is buffered as a
plain one-cycle path at SS. Each new flop goes into the top's chains right
after a named released flop of its own unit: the OUTPUT_FORMAT flop after
``entry_valid``, and lane L's format flop after the code flop of bit
64 L + 7. That puts one in chain 67 and four in chain 69, which grows to
364 flops.

The ring reset synchronizer's three flops move from the strip, where the
released placement spread them between the west pin and the hub, to the
centre of the ring node's flops in the hub, on the ring node's clock leaves.
They are the only released cells that move. The released inverters and
buffers between them stay where they are, so the synchronizer's hops still
run out to them and back.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The ECO runs in three sessions on the released ``final.odb``. The first
takes out the fillers, adds and connects the cells, moves the synchronizer,
legalizes the new cells with every released cell locked, and buffers the
ECO's nets at SS on placement parasitics. Every released net outside the ECO
is dont_touch, and so is every released cell that no ECO net enters. The
second repairs hold at FF the same way and puts back every released filler
that no new cell covers. The third routes: a fresh session has no global
routes to extend, so the global router routes every net without wires (the
new ones and the changed released ones), and the detailed router starts from
the released wires of the rest. The released Vt, fill, extraction, GDS and
timing stages then run in the ECO's own folder.

The ECO's figures are bounded from this plan in the sign-off configuration
of each ECO'd top. Cells added: the 60 logic cells, about 130 repeaters for
some 3,800 um of new or longer wire at one repeater per 30 um on the
placement estimate (the format line, the ring reset from its west pin to the
hub, and the synchronizer's hops out to its released inverters and scan
neighbours), and up to 10 hold cells, so at most 200. Cells moved: 3. Nets
rerouted: those of the added cells and the released nets that they join, at
most 450. Removed fillers are counted apart, by ``make eco-check-fillers``.

Verification
------------

The reference model in ``model/`` is bit-exact to this document and writes
the testbench's stimulus and expected outputs into ``tests/cases/``. The
top-level testbench checks every output word, the ring answers and the
register read-back against the model, and asserts on every block:

- the gain loop latency is at most 16 cycles (15 by design);
- no bank is read and written in one cycle;
- all four lanes' outputs are valid in the same cycle.

Its runs are a sustained workload of at least 20 blocks that prints
``FIGURE gsps_per_lane`` and gives the activity for power, each reset alone
in mid-traffic at its minimum length, both resets together from a random
start, a reset in each cycle of a ring-to-core transfer, an access in the
first cycle after each reset, a read-back of every register, and the cases of
the design review.
