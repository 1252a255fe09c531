Lane placement
==============

The lane was taken through our own stages (floorplan, taps, power grid, scan
flop swap, timing-driven global placement, repair, detailed placement) with
the scan flops in, so the timing below includes their mux delay. The report
is ``build/cfr_lane/<variant>/place_timing.rpt`` of ``make lane-place``.

First run, two iterations
-------------------------

With ITERATIONS = 2 the netlist had 52,305 cells, and the core had to grow to
233.4 x 105.0 um to hold it at 38.6%. Detailed placement ended at WNS
-49.9 ps and TNS -937.6 ps. Every failing path ran from the readout's gain
register into the gain multiplier's low partial products, 22 to 25 levels
deep::

   -49.9    22  u_readout/word_gain[1]$_DFFE_PP_/QN   u_multiplier/low_part[87]$_DFF_P_/D
   -38.1    24  u_readout/word_gain[1]$_DFFE_PP_/QN   u_multiplier/low_part[51]$_DFF_P_/D

The gain register fanned out to all eight multipliers before the first
partial-product stage. The multiplier was rewritten with the samples
recoded to Booth digits in the readout data register, so that no kept sum
in the first stage uses an adder wider than 8 bits, and the gain is copied
with word 0 of each block. The trial synthesis then set ITERATIONS to 1.

One iteration
-------------

.. list-table::
   :header-rows: 1

   * - 
     - base
     - strip
   * - core
     - 147.20 x 105.03 um
     - 133.81 x 105.03 um
   * - standard cells, taps included
     - 30,969
     - 30,848
   * - buffers
     - 1,537
     - 1,577
   * - SLVT cells
     - 0
     - 0
   * - cell area
     - 4,293 um2
     - 4,293 um2
   * - utilization at placement
     - 41.4%
     - 45.5%
   * - setup WNS
     - +76.6 ps
     - +28.9 ps
   * - setup TNS
     - 0
     - 0

The core width comes from the synthesized cell area times 1.4 plus the
2,107 um2 of SRAM, at 50%, over the fixed height of 105.03 um. The strip
revision is the base width times 50/55. The margin of 1.4 is not used yet,
since scan stitching, the tree and hold repair are still to come.

The worst paths of both revisions start at the lane's ``rst_n`` port, which
has 0.40 ns of its period outside the lane and then fans out to every reset
register::

    76.6     6  rst_n   u_requantizer/out_data[44]$_SDFF_PN0_/D     (base)

The worst register-to-register path is the landing in the delay line
(+91.0 ps, 14 levels, ``u_pulse/land[6]`` to ``u_delay/tail_data[91]``).
A first strip run on an RTL snapshot a few commits older read +4.2 ps on
the same reset path into the kernel registers; rerun on the committed lane
RTL it reads +28.9 ps. A local reset register inside the lane would
take the reset fan-out off the port budget at the cost of one cycle of reset
latency.

Not run: scan stitching, clock tree, hold repair, routing. The SRAM timing
views are typical only, so every path through a macro is an estimate.
