Trial synthesis and the choice of ITERATIONS
============================================

The plan put a lane at about 24,000 cells with two cancellation iterations,
and allowed one to three after a trial synthesis. We synthesized the full lane
with ORFS (hierarchical, no full-adder map, ``-noabc``, DFFHQx4 barred, slow
corner) and counted cells per module from the netlist.

.. list-table:: Lane cells by unit
   :header-rows: 1

   * - unit
     - ITERATIONS = 2 (LVT, RVT, SLVT)
     - ITERATIONS = 1 (LVT, RVT)
   * - cancellation iterations
     - 36,918 (two)
     - 18,061 (one)
   * - of which pulse generator
     - 21,764
     - 10,570
   * - of which delay line
     - 9,762
     - 4,881
   * - of which peak detector
     - 4,926
     - 2,377
   * - gain multiplier
     - 11,452
     - 7,781
   * - peak estimator
     - 1,186
     - 1,080
   * - lane registers
     - 981
     - 952
   * - readout, requantizer, block writer
     - 1,711
     - 2,125
   * - total standard cells
     - 52,305
     - 30,053
   * - flip-flops
     - 6,695
     - 4,200
   * - cell area
     - 6,775 um2
     - 3,979 um2

A second run at ITERATIONS = 1 with the first run's Vt mix gave 33,090 cells,
so the Vt choice moves the count by about 10%. The stock full-adder map with
ABC was tried once at two iterations to see whether the count came from the
adder mapping. It gave 44,691 cells but 13% more area, so it was not taken.

Each iteration costs about 18,000 cells, three times what the plan assumed,
mostly in the eight 15 x 12 Booth multipliers of the pulse generator and in
the 11-word delay line with its landing subtractors. With two iterations the
lane is more than twice the planned size. One iteration comes nearest to
24,000, so ITERATIONS is 1. The lane is still 25% above its estimate at
30,053 cells, and we report that figure rather than cut function.

The same run gave 12,508 cells for the top's own logic (2,601 flip-flops)
against the planned 12,000, so the whole block is about 132,700 cells against
the plan's 108,000.

The first synthesis with SLVT allowed put 33% of the cells on SLVT, over the
25% cap. Synthesis now maps to LVT and RVT only, and SLVT enters through setup
repair on critical paths alone (0 to 10 cells in the placed lane).

Not checked: the counts are pre-scan. Scan replacement keeps the cell count
and adds area, and repair adds buffers (1,537 in the placed base lane).
