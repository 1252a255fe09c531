Design review
=============

The plan was reviewed twice against the requirements alone, each time by
working concrete cases through it. The first round (R1 to R10) looked at
ordinary operation, at limits, errors and mode changes, and at the budgets.
The second round (S1 to S4) came back to resets, power, the commit scheme and
the strip revision. Every finding below showed a failing case, and the plan
was changed before the RTL was written. A third round (E1 to E4) read the
plan for release 1.1, the output format change made as an ECO on both
signed-off tops, before the ECO was written. A fourth round (P1 to P6) read
the plan for release 1.2, the power recovery, with the release figures and
the flow's ordinary operation, before its first run. The last column names the test or run
that covers the case; the status of each is kept in the README's table of
open items.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A commit that switches every unit at one block start splits a block,
       since the lane pipeline is longer than the 8 idle cycles. A write that
       lands after the commit joins it in some units and not others.
     - The bridge tags the next ``in_start``. The tag travels with the block,
       and each iteration and the hub switch when the tagged block reaches
       them. Shadow writes are refused while a commit is pending.
     - bench ``commit``: commit in traffic, every kept sample against the
       model, and a write sent while a commit is pending
   * - R2
     - high
     - A ring read of a kernel tap or threshold has no return path, since the
       lane bus is outbound only and four lanes answer to one address.
     - The lane configuration is one broadcast set, and lane registers are
       read back from a copy in the bridge.
     - bench ``registers``: read-back of every register
   * - R3
     - high
     - A peak at sample 0 of a window starts its pulse two words before the
       window. A delay line sized for the detector alone has passed those
       words when the products arrive.
     - The delay line holds 2 + 4 + d + m + 1 = 11 words with d = 2 and
       m = 2.
     - bench ``positions``: a peak at each sample position of a window
   * - R4
     - high
     - Single-port banks: with L + s above 17, an early block or an
       ``in_valid`` gap, a read and a write meet in one cycle.
     - L = 15 and s = 1. A block whose bank is not free at its first write is
       discarded by every lane, sends no peak and sets STATUS.OVERRUN.
     - RTL assertion on every bank; bench ``inputs``: blocks at 527 and 526,
       short gaps and pauses
   * - R5
     - high
     - A reset of one domain alone puts the queue pointers out of step, so
       the core sees stale entries or replays old writes. A short ``rst_n``
       can miss the ring end.
     - Either reset flushes both ends through a handshake. Each reset has a
       minimum length of 4 ring cycles, and the core's reset flag is held
       until the ring end has seen it.
     - bench ``core_reset``, ``ring_reset``, ``crossing`` and
       ``crossing_core``: each reset alone in traffic and in each cycle of a
       transfer, at minimum length, with an access in the first cycle after,
       and both resets together from a random start
   * - R6
     - high
     - A ring node whose reset ends inside a frame takes a data byte as the
       hop count, and a cut frame can half-write a register.
     - After reset the node waits for ``ring_in_frame`` low, and it acts only
       at the end of a frame whose length matches its command.
     - bench ``ring_reset``: reset ending at each byte of a frame; bench
       ``ring_frames``: every command cut after each byte and one byte too
       long
   * - R7
     - medium
     - A long run of zero blocks lets the release step raise the gain until
       the next full-scale traffic clips for tens of blocks.
     - The gain is clamped between GAIN_MIN and GAIN_MAX, and release is
       skipped while the worst-lane sum is below FLOOR.
     - bench ``gain_loop``: zero blocks, then full-scale blocks, both clamps;
       bench ``gain_exact``: every gain against the model to the LSB
   * - R8
     - high
     - A partition sized at 50% from synthesized area ends at 57 to 63% once
       scan, the tree and repairs are in, which breaks 50% and the strip
       revision's 55% cap.
     - 50% is the routed figure. The core is sized from synthesized area
       times 1.4 and then from the first placed run with scan flops.
     - floorplan check on the placed and routed layouts of both revisions
   * - R9
     - medium
     - A top fed at one point a bump reads about twice the real drop, and a
       partition's own drop adds to the top's.
     - The 3% is split as 0.6% in a partition and 2.4% at the top, and each
       pad is fed as points under its whole width.
     - sign-off ``ir`` at both levels, and the IR split script
   * - R10
     - medium
     - A synchronous reset on every flop adds a gate before about 4,000 data
       flops a partition, a fifth of its cells.
     - Only control state is reset.
     - four-state simulation: no control output unknown after reset
   * - S1
     - high
     - A ring reset alone clears the write pointer while the core is still
       reading. With an 8-entry queue after 12 writes, the zero pointer can
       cross before the reset indication and the core pops four stale
       entries, which stay in registers that only ``rst_n`` clears.
     - The ring end holds its write pointer until the core end acknowledges
       that it has stopped reading, and the core end reads again only after
       the zero pointer has crossed.
     - bench ``crossing``: 12 writes, ring reset alone, no register changes
   * - S2
     - medium
     - The top's drop could be computed without the lanes' current, since the
       top's power table lists only the hub SRAMs, and both levels would
       pass while the sum exceeds 3%.
     - At the top each lane counts with the power of its own sign-off run
       (20 mW of SRAM plus logic and clock from the workload), and the IR
       split script adds the two levels' drops and fails on a macro without
       power.
     - sign-off ``ir`` at the top, and the IR split script
   * - S3
     - high
     - A commit tagged to a block that is then discarded never reaches the
       iterations or the hub, so COMMIT_PENDING never clears and every later
       write is refused.
     - A lane keeps the tag of an ignored or discarded block for its next
       accepted block, and COMMIT_PENDING clears only once the hub and all
       four lanes have switched.
     - bench ``commit``: a commit tagged to a discarded block
   * - S4
     - high
     - If the strip revision reruns synthesis and stitching by location, its
       scan chains differ from the signed-off base, and base patterns load
       the wrong flops.
     - The strip revision starts from the base's scan-stitched netlist, skips
       synthesis and stitching, and the build fails on any change of a logic
       cell or scan connection.
     - sign-off ``frozen`` on the strip revision against the base netlist
   * - E1
     - high
     - One ECO script run on each revision repairs the long format path
       differently (the strip's hub sits about 35 um further west and its
       lane buses are longer), and the nearest chain of a new flop can
       differ, so the ECO'd strip would no longer keep the base's netlist.
     - The logic change is made once, with fixed instance names and fixed
       chain positions, and applied to both revisions. Only buffering,
       sizing, placement and routing may differ. The strip's ECO'd top is
       compared with the base's ECO'd top for logic and scan connections.
     - ``make eco-check-netlist-frozen-top`` on both ECO'd tops, and its bad
       input ``eco-check-netlist-frozen-bad``
   * - E2
     - medium
     - The plan said that the ECO closes the 57.6 ps clock slew at the ring
       reset synchronizer, which reads as an open miss of release 1.0, so the
       ECO's frozen start would be no signed-off top.
     - Reworded. Release 1.0 passes those pins at TT (50.5 ps against 60 ps),
       and 57.6 ps at SS is a listed weakness that the ECO removes. The
       frozen start is the released routed top, rebuilt by make.
     - sign-off ``clocks`` and ``electrical`` on both ECO'd tops, and the
       three pins' slew at SS, TT and FF before and after in the ECO's run
       record
   * - E3
     - low
     - A format written in mid-block reaches the format flop at the end of
       the block's first idle cycle, so that cycle's idle code is still in
       the old format. An idle-code check that follows the register fails.
     - The applied format changes only between blocks, idle codes are
       mid-scale in the format applied in that cycle, and the interface
       document gives the exact cycle at which the applied format follows a
       write.
     - release 1.1 bench ``format_blocks``: every idle code against the
       applied format, with writes in mid-block, at a block's last word and
       in idle cycles (``format_resets`` adds writes around each reset)
   * - E4
     - low
     - Empty sites of a routed ASAP7 top hold fillers, so the ECO's cells
       remove released fillers, which a placement comparison counts as
       removed start cells.
     - Fillers are removed only at the ECO's sites and refilled afterwards.
       The frozen placement excepts them by name, and removed fillers are
       counted apart from moved cells.
     - sign-off ``frozen`` on both ECO'd tops with the ECO's figures, and
       ``make eco-check-frozen-except`` (with its bad input), which holds the
       excepted names to the ECO's own list
   * - P1
     - high
     - The lane's outline is fixed, with 4,570 um2 of cells and 2,107 um2 of
       SRAM in a 13,239 um2 core (50.75%), so the 49% floor leaves about
       230 um2 to remove. Hop buffers (about 1,385 at 0.10 um2) and a 3%
       downsizing of the rest take 275 um2 and fail the floorplan check.
     - Utilization wins. Recovery removes at most what keeps each lane in
       its band, and where the power goal would need more, the goal is
       listed as missed with its figure and cause. No lane is padded.
     - the floorplan check's routed utilization of every release 1.2 lane
       (``check-floorplan-lane``), the sign-off goal on ``utilisation_pct``
       of ``cfr_lane_power``, and the lane trials' records
   * - P2
     - high
     - Chains stitched after the tree by clock leaf follow the base's tree.
       The strip keeps the base's chains but places every flop anew, so its
       hops cross leaves again and their hold buffers return, at the level
       with the least hold margin.
     - The hold margin is set per path class, which helps both revisions
       alike, and the chain order is taken from what both revisions share:
       place, and the clock gate where flops are gated.
     - hold buffers by class (``check-hold-count-lane``/``-top``) and the
       shift-mode FF hold at all four levels, and the strip's frozen netlist
       check
   * - P3
     - high
     - The analysis and the calibration need routed release databases,
       which are not committed and take 3 h 21 min to rebuild, and margins
       measured on one run apply to the next. Two full runs of four levels
       after a rebuild exceed one session.
     - Each measure is judged on the lane alone first, in under an hour a
       trial. The calibration and margin tables are committed as data beside
       the scripts that derive them, and the full run starts once the lane's
       figures are in hand.
     - the lane trials' records, and the release run from a clean checkout
   * - P4
     - high
     - CI holds the placed lane to the scan targets, chains included. If the
       chains are stitched after the tree, a placed release 1.2 lane has
       none, and a check that cannot run fails every landing.
     - CI takes the release 1.2 lane as far as its chains exist and holds
       them to the scan targets there, within its 20 minutes.
     - CI: the release 1.2 lane through scan stitching, its floorplan and
       scan check, and the early checks of the four levels
   * - P5
     - low
     - The plan took 221.9 mW less the specification's 92 mW as
       recoverable, but the SRAM views' own clock energy (about 12.5 mW a
       lane) is fixed too, so about 72 mW can be recovered for the block.
     - The baseline of each level is the sign-off's non-macro power
       (``power_mw`` less ``macro_power_mw``).
     - the power analysis of release 1.1 with both figures per level
   * - P6
     - none
     - No released netlist of the patched top was thought to exist, so
       starting release 1.2's top from it would be a new synthesis.
     - Not a fault. Release 1.1 already resynthesizes the patched RTL with
       the released settings for its equivalence check, and release 1.2's
       top starts from that output.
     - sign-off ``equiv`` and ``bench`` on the release 1.2 tops
