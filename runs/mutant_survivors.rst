Surviving mutants of release 1.0
================================

The sign-off's mutant check leaves five survivors on release 1.0: four in the
top's draw and one in the lane's. We ran the check again on the released
sources, one level at a time, and got the same five:

.. code-block:: text

   signoff run signoff/cfr_top.toml --only mutants --out build/survivors/top -j 3
   PASS  mutants      2 of 2 items passed, 502 s
   signoff run signoff/cfr_lane.toml --only mutants --out build/survivors/lane -j 3
   PASS  mutants      2 of 2 items passed, 195 s

.. list-table::
   :header-rows: 1
   :widths: 8 26 38 28

   * - draw
     - place
     - change
     - kept as
   * - top 24
     - ``u_lane3.u_bank_b_low.u_macro``
     - ``we_in`` stuck at 1, so every read of bank b also writes its low
       half with the writer's current word
     - ``survivor_bank_write.patch``
   * - top 28
     - ``u_lane0 ... u_pulse.tap``
     - bit 0 of lane 0 of ``shadow_kernel[0]`` stuck at 0 in the tap that
       is taken while the kernel loads
     - ``survivor_load_tap.patch``
   * - top 105
     - ``u_lane3 ... u_delay.first``
     - reset condition inverted, so ``first`` is cleared outside reset and
       shifts only while ``rst_n`` is low
     - ``survivor_first_reset.patch``
   * - top 108
     - ``u_lane3.u_requantizer.clip_count``
     - ``count_add`` stuck at 1, so the count takes every word's clips
     - ``survivor_clip_count.patch``
   * - lane 28
     - ``iteration[0] ... u_detector.peak_last``
     - stuck at 0, so no product of a block's last window is dropped
     - ``survivor_peak_last.patch``

Each patch applies to ``rtl/`` and is applied to a copy under
build/survivors. The patches change the lane RTL as a whole, which covers any
instance, since the four lanes of the top are instances of the same module.

Why the ports cannot show them
------------------------------

With one iteration (``cfr_pkg::ITERATIONS = 1``) all five changes stay in
places that no port reads:

- Every read of a bank address is followed by a write of that address before
  the next read of it, because a bank is read only once all 256 of its
  words have been written. The extra writes of mutant 24 only spoil words
  that are read no more, and the data that the readout takes after a write
  or an idle cycle travels as words that are not valid.
- The tap taken while the kernel loads is step 0 of a block's first window.
  Lane 0 of that tap lands only on words 0 and 1 of the block, which the
  requantizer drops.
- The requantizer counts valid words modulo 256 from reset, and every block
  is 256 words long, so its word index is already 0 when a block's first
  word arrives and ``first`` changes nothing.
- Inside a block the requantizer's kept words follow each other with no gap,
  so the extra additions of mutant 108 fall only between blocks, while
  ``clip_valid`` is low. The top stores a lane's clip count only while
  ``clip_valid`` is high.
- Products of a block's last window that fall past word 255 land on words 0
  and 1 of the next block, or on words that are not valid, and the
  requantizer drops both.

The arguments for mutant 28 and the lane's survivor rely on one iteration.
With two, the second iteration's detector would see the spoiled words 0 and
1.

Proofs
------

Each mutant has a sequential equivalence proof of the mutated lane against
the released lane (scripts/survivors). Both sides start with every flop at 0,
and every input, ``rst_n`` and ``scan_en`` included, is free in every cycle.
The bank macros are cut out: their outputs are free inputs that both sides
share, and their inputs are compared in every enabled cycle (write data only
when writing). The miter also carries invariants of the released lane's word
pipeline, which follow each word's address from the readout to the
requantizer, and for each mutant the invariants its induction needs. ABC
merges the flops that the mutant leaves alone, checks the base case by BMC
over 24 cycles and the inductive step at increasing depth.

.. code-block:: text

   make check-survivors          # the five proofs and the lane symmetry proof
   make check-survivors-bad      # passes only when the check fails on a visible mutant

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 12 12 12

   * - draw
     - make target
     - result
     - flops left after merging
     - induction depth
     - run time
   * - top 24
     - ``check-survivor-bank_write``
     - EQUIVALENT
     - 5269
     - 3
     - 88 s
   * - top 28
     - ``check-survivor-load_tap``
     - EQUIVALENT
     - 3651
     - 6
     - 80 s
   * - top 105
     - ``check-survivor-first_reset``
     - EQUIVALENT
     - 4137
     - 4
     - 54 s
   * - top 108
     - ``check-survivor-clip_count``
     - EQUIVALENT (clip count compared with ``clip_valid``)
     - 3963
     - 2
     - 50 s
   * - top 108
     - ``check-survivors-symmetry``
     - EQUIVALENT (``clip_valid`` of two lanes)
     - 0
     - none needed
     - 5 s
   * - lane 28
     - ``check-survivor-peak_last``
     - EQUIVALENT
     - 4933
     - 11
     - 1392 s

These come from one ``make -k -j3 check-survivors check-survivors-bad`` on
this machine, with its work folders under build/survivors/final. The flops
left are those of the miter after ABC has merged the ones the mutant leaves
alone (each side of the lane has about 3,900), the depth is the number of
cycles of the inductive step that closed, and the time includes the two
Yosys reads of the lane.

What each proof adds
~~~~~~~~~~~~~~~~~~~~

Mutant 24 needs a model of the mutated bank, since its memory contents do
differ. The mutated side's ``u_bank_b_low`` returns the released side's data
in every cycle after a read, and any data of its own after a write or an
idle cycle. A watched address, chosen freely in the first cycle, shows that
the released lane never reads an address that it has read since its last
write; its invariants tie the watched address to the writer's word count,
the readout's address and the state of bank b. Together these say that the
mutated macro returns the released data after every read, which is what the
model assumes. The gain multiplier's output is cut out of both sides and
shared for valid words only, and the detector's ``peak_excess`` is cut out and
shared. The miter checks that the two sides agree on every valid word's
digits and on the window excess at every window end.

Mutant 28 (``survivor_load_tap``) has the pulse generator's ``product``
register cut out and shared, except that the mutated side takes its own value
on the sample that carries lane 0 of the tap, two edges after any tap that
the mutant can change. The miter checks that the tap in question is always
step 0 of a block's first window (or follows a reset, when the pulse
generator is idle), that the two sides agree on every window result and
landing mask, and that any product that differs lands on word 0 or 1.

Mutants 28 and the lane's survivor also check that the two sides' words
differ only in words 0 and 1 of a block, in every stage from the delay line
to the requantizer, and the lane's survivor that the two landing masks differ
only over such words.

Mutant 108 compares ``clip_count`` only while ``clip_valid`` is high. The
lane symmetry proof (``check-survivors-symmetry``) shows that two released
lanes with the same control inputs and different samples and bank data have
the same ``clip_valid`` in every cycle. The four lanes of the top get the
same control inputs, and their resets come from four flops with the same
input, so they agree on it.

From the lane to the top
~~~~~~~~~~~~~~~~~~~~~~~~

A lane reaches the rest of the top only through its ports, so a lane whose
ports behave alike under every input sequence leaves the top's ports alike.
That covers mutants 24, 28, 105 and the lane's survivor.

For mutant 108 the lane's ports differ in ``clip_count`` while ``clip_valid``
is low. In the top, ``cfr_gain_pipe`` delays the four counts by two stages
with no condition and ``cfr_block_log`` uses them only as the write data of
its log macro, which is written only while the delayed ``clip_valid`` of lane
0 is high. By the symmetry proof that is exactly when lane 3's own
``clip_valid`` was high two cycles earlier, where the lane proof makes the
counts equal. We read this step from the RTL and did not prove it by
machine.

Bad case
--------

``survivor_bad_overrun.patch`` drops the ``!`` from the writer's discard
condition, so every accepted block also pulses ``overrun``. The check must
fail on it:

.. code-block:: text

   NOT EQUIVALENT tests/cases/survivor_bad_overrun.patch: cfr_block_writer.sv on cfr_lane by induction in 45 s
   Output 0 of miter ".../bad_overrun/miter" was asserted in frame 2.
   check-survivors-bad: the check failed as it must

We also ran a mutant that only shows after a whole block (the requantizer
keeps words from 5 instead of 4) with the inductive step cut at 8 cycles. It
came out UNDECIDED, as it must, since no trace of 24 cycles reaches a kept
word and the induction does not close. That patch is not kept.

Limits
------

- Every flop starts at 0 on both sides, as in the sign-off's own proofs.
  States that only a power-up without reset reaches are not covered.
- Yosys's x for a branch that the RTL leaves unassigned is 0 on both sides.
- The ICG cells are modelled as enable flops that load when ENA or SE is
  high before the edge. A bank macro is trusted to return the stored word
  after a read; what it returns after a write or while idle is left free. No
  timing is modelled.
- Two steps are argued and not proved: that the gain multiplier and the
  pulse generator are pipelines with no feedback whose output follows from
  their input two or three edges earlier (mutants 24 and 28), and the top's
  use of the clip counts (mutant 108).
- The invariants were written for these mutants and are proved with them.
  A change to the lane's pipeline depth or counters will break them, and the
  check then reports UNDECIDED rather than a pass.
- The sign-off still lists these five as survivors, since this check does
  not feed back into it. Its bars allow them at both levels (the top catches
  18 of its 20 control mutants).

Release 1.1
-----------

The sign-off's mutant check on the ECO'd tops (``cfr_top_eco`` and
``cfr_top_strip_eco``) draws from the patched RTL. Both revisions draw the
same mutants and leave the same five survivors (their runs'
``mutants/mutants.csv``): 28 of 30 caught in the draw over all logic and 17
of 20 in the control draw.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - draw
     - change
     - outcome
   * - all 24
     - ``u_lane3.u_bank_b_low`` write enable stuck at 1
     - release 1.0's top 24; ``check-survivor-bank_write``
   * - all 28
     - lane 0 bit of ``shadow_kernel[0]`` stuck at 0 in the load tap
     - release 1.0's top 28; ``check-survivor-load_tap``
   * - control 94
     - ``u_lane3.u_requantizer``: the reset term of ``out_valid`` stuck at 1
       (``rtl/cfr_requantizer.sv`` line 84)
     - new; killed by ``check-survivor-late-reset`` below
   * - control 106
     - ``u_delay.first`` with its reset condition inverted
     - release 1.0's top 105; ``check-survivor-first_reset``
   * - control 109
     - ``clip_count`` with ``count_add`` stuck at 1
     - release 1.0's top 108; ``check-survivor-clip_count`` and
       ``check-survivors-symmetry``

The ECO changes no lane source (it patches the configuration bridge, the
output staging and the top), so the four proofs of the lane above stand for
the same changes in release 1.1. Their step from the lane to the top uses
the lane ports (24, 28, 106) or the gain pipe and the block log (109), none
of which the ECO touches.

Mutant 94: out_valid without reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the mutant, lane 3's ``out_valid`` takes ``code_keep`` at the first edge
at which the lane sees its reset, instead of 0, so a lane that is sending a
block keeps its valid high for one edge more. ``out_data`` of the lane is
still cleared. In release 1.0 that edge cannot show at the ports: the output
staging's reset comes from a flop with the same input as the lane's and
clears the codes at the same edge. In release 1.1 the output staging's
format flops take OUTPUT_FORMAT only while their lane's valid is low, so lane
3's flop takes the register's reset value one edge later than the other
lanes', and lane 3 sends one more idle code in the old format.

The plain bench cannot see that code. After a fall of ``rst_n`` the bench
leaves edges ``fall`` to ``fall + 6`` unchecked, as the interface allows
(``out_data`` at 0x00 from at most 8 edges after ``rst_n`` falls); with the
synchronizer resolving at the first edge the released top sends its last
old-format code after ``fall + 5`` and the mutant after ``fall + 6``. The
reset pin is asynchronous, so the synchronizer's first stage may resolve one
edge late, and the interface's bound still holds then for the released top:
its last old-format code moves to ``fall + 6``, while the mutant's moves to
``fall + 7``, the first edge that the bench checks. A probe of the four
cases (released and mutant, on time and late; lane 3's first code after each
edge of ``format_resets``, not kept) gave exactly these edges.

``make check-survivor-late-reset`` (scripts/survivors/late_reset.sh) runs
release 1.1's bench with the core reset synchronizer's first stage forced to
resolve late at every fall of ``rst_n``. The mutant is the sign-off's, lane 3
alone (the patch gives the lane a parameter that only ``u_lane3`` sets).
From one run on this machine, in 21 s:

.. code-block:: text

   PASS  patched RTL, +case=workload +case_dir=build/eco/src/tests/cases
   ...   (all 12 runs of eco/design.json pass)
   PASS  mutant failed the bench: ERROR 1212000 ps: edge 1333: out_valid 0
         out_data 8080808080808080000000000000000000000000000000000000000000000000
         while no word is due, expected two's complement mid-scale

In ``format_resets`` the core reset falls at 1,204,725 ps, whose first edge
is 1326, during an offset-binary block; edge 1333 is ``fall + 7``, and only
lane 3's eight codes (the high 64 bits) are still 0x80. ``make
check-survivor-late-reset-bad`` runs the same with the synchronizer on time;
the mutant then passes and the check fails as it must:

.. code-block:: text

   FAIL  mutant passed the bench, .../late_reset_on_time/mutant.log
   check-survivor-late-reset-bad: the check failed as it must

The twelve runs passing with late resolution also show that release 1.1 meets
every checked rule of the bench with the synchronizer resolving late at each
fall of ``rst_n``; the rise is left on time. Both targets run in CI. The
sign-off's draw still counts mutant 94 as a survivor, since its bench
resolves on time.
