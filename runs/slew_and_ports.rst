Slew and port buffers
=====================

The last routed pass failed ``electrical`` at both levels: the lane had 37
pins over the 0.32 ns slew limit at FF, the top 32 at SS, and 33 of the top's
ports met logic with no buffer between.

Lane slew at FF
---------------

All 37 pins were loads of one 106-pin net of the pulse generator, driven by
``place1998`` (a BUFx10). The same pin read 316.6 ps at SS, 319.3 ps at TT
and 338.3 ps at FF. The net was at the limit at every corner, and FF read
worst because the fast corner's pin capacitances are higher (the sign-off's
worst capacitance on the lane was 12.4 fF at SS and 14.6 fF at FF). Repair ran
at SS only, with no margin, so a net that just passed there could fail at FF.

The flow now splits wide nets at placement (``set_max_fanout 32`` before
``repair_design``) and keeps a fifth of the slew limit in hand at every
repair: after placement and at global routing at SS, and in the hold stages
at FF, each time before hold repair.

Top slew and port buffers
-------------------------

The top's 32 slew misses lay on long channel nets that passed repair on
estimated wires. The same margins now apply at the top. We also tried
repeaters by wire length (``repair_design -max_wire_length 150``) on the
top. OpenROAD warned that 150 um was shorter than the optimum
(RSZ-0065, 151 to 173 um), and the repeaters cost the scan paths that cross
the strip about 60 ps: the top's trial run read -146.9 ps of setup at
global routing, on lane 3's scan output to the west pins through six
``wire*`` repeaters. We took the option out again.

A probe of the routed top listed every port whose net reaches anything but
one buffer: the ring outputs (``ring_out_data``, ``ring_out_frame``) left
AND2 gates, and the scan ports of lane 0's chains met the lane's pins
directly. The top's repair stage now runs ``buffer_ports`` on inputs and
outputs with a BUFx4 (with scan_en freed, since ``buffer_ports`` skips an
input under case analysis) and stops if any switching port is left without
its buffer after setup repair. The port buffers are ``dont_touch`` during
setup repair only: with ``dont_touch`` set, ``repair_design`` cannot buffer
the input of such a cell and stops (RSZ-3006 on ``output2671``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - last routed pass
     - `make signoff` at e2e4f8b
   * - lane pins over 0.32 ns (SS, TT, FF)
     - 0, 0, 37 (338.3 ps)
     - 0, 0, 0
   * - top pins over 0.32 ns
     - 32 at SS (408.9 ps), 1 at TT and FF
     - 0
   * - top ports without a buffer
     - 33
     - 0
   * - sign-off ``electrical``
     - FAIL at both levels
     - lane PASS (13 of 13); top 13 of 15, failing only on the two
       pending rows with nothing left under them

Three drivers of the routed top were still over the limit at SS, and the
SLVT swap stage moved them to SLVT, which brought them under it
(``vt_swaps.rpt`` of the run).
