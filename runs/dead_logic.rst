Dead flops in the lane
======================

The lane runs one cancellation iteration, whose output register feeds the
requantizer. The requantizer reads no tag, and it rounds each 14-bit sample
as ``(x + 8) >> 4``, so bits 2:0 never reach a DAC code. The lane is
synthesized hierarchically, so the iteration and its delay line kept every
flop behind those unread bits, because each drives an output port of its
own module.

Finding them
------------

``scripts/dead_flops.py`` flattens a synthesized netlist in memory, takes
the pin directions from the LEFs, and traces back from the top's output
ports and the macro inputs. A flop outside that cone is dead, so a chain
that ends unloaded is listed whole. On the lane netlist of record
(build/synth/cfr_lane.v) it exits 1 with 60 flops:

.. code-block:: text

   python3 scripts/dead_flops.py build/synth/cfr_lane.v cfr_lane <kit and SRAM LEFs>
   cfr_lane: 29409 standard cells, 4200 flops; 60 flops and 301 cells reach no output

.. list-table::
   :header-rows: 1

   * - register (RTL)
     - netlist name
     - flops
   * - delay line tag flags ``tag[10:0]``
     - ``u_delay/tag[*]``
     - 11
   * - iteration output ``out_tag``
     - ``out_tag``
     - 1
   * - delay line last word ``word[10]``, bits 2:0 of 8 samples
     - ``u_delay/tail_data[*]``
     - 24
   * - iteration output ``out_data``, bits 2:0 of 8 samples
     - ``out_data[*]``
     - 24

The sample bits are 0 to 2, 14 to 16 and so on up to 98 to 100 of the
112-bit word.

Change
------

``cfr_cancel_iteration`` and ``cfr_delay_line`` take a parameter ``LAST``,
which the lane sets for its last iteration. In that iteration the delay
line shifts no tag, the output register keeps no tag, and a constant mask
(``14'h3FF8`` a sample) clears bits 2:0 before they are registered. Yosys
then removes the constant flops and those without a load inside their
module. Earlier iterations are unchanged, and so are the lane's ports.

The output register alone sweeps 36 of the 60 flops. The other 24 form the
delay line's last word, which leaves the module through ``tail_data``, so
the delay line masks that output with the same constant. The Icarus rewrite
for the four-state simulation replaces that line, and its hunk changed in
the same commit. Yosys's cross-boundary optimization (``SYNTH_OPT_HIER =
1``) alone swept the same 36 flops and left the same 24, so it is no
substitute for the RTL change.

Results
-------

Synthesis with ``make synth-lane synth-top`` (ORFS, lane configuration
unchanged). The cell counts move by ABC's mapping as much as by the flops
removed, so the area change is within that noise.

.. list-table::
   :header-rows: 1

   * - lane netlist
     - cells
     - flops
     - cell area (um2)
     - dead flops
     - dead cells
   * - of record
     - 29,409
     - 4,200
     - 3,914.9
     - 60
     - 301
   * - this change
     - 29,362
     - 4,164
     - 3,905.2
     - 24
     - 248
   * - with the delay line mask (committed)
     - 29,566
     - 4,140
     - 3,915.6
     - 0
     - 156

The cells left without a path to an output are buffers that synthesis puts
on module ports (most on the detector's unread bits of ``head_data``) and a
tie cell for the constant bits. The top's netlist is unchanged (12,520
cells). The check also lists 13 flops of the top's own: bits 31:19 of the
ring node's command data, which the configuration bridge does not read.

Checks
------

The sign-off runs used copies of the two configurations whose ``synth``
file is the netlist of the same column, with the limits untouched
(``signoff run <copy> --only lock,design,bench,coverage,mutants,size,equiv``).
For the last column the design files named a copy of the RTL with the two
delay line lines, so ``lock`` was left out there. The four-state simulation
of that column ran from a copy of its scripts with the rewrite above.

.. list-table::
   :header-rows: 1

   * - run
     - this change
     - with the delay line mask
   * - sign-off function checks, lane
     - 7 passed
     - 5 passed (no lock)
   * - sign-off function checks, top
     - 7 passed
     - 5 passed (no lock)
   * - four-state reset simulation, and its bad input
     - 6 passed; fails as it must
     - 6 passed; fails as it must

The bench's exact output timing and the lane's bank assertion hold in
every case, and throughput stays 132.28 GS/s a lane. Mutants are as
before: the lane catches 29 of 30 (96.7%) and 20 of 20 control mutants,
the top 28 of 30 and 17 of 20, with the same survivors. Branch coverage
counts one more branch, the new ``LAST`` condition (lane 149 of 150, was
148 of 149; top 396 of 397, was 395 of 396), and lines stay at 100%.

The sign-off's ``gatesim``, ``rtl`` and ``structure`` checks also pass on
the netlists of this change, at both levels. They were not run for the last
column, and placement, routing and timing were run for neither.
