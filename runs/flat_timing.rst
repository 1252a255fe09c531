Flat timing across the hierarchy
================================

`make check-flat-timing` reads both routed netlists with their SPEFs in one
sta session (each lane copy with the lane's SPEF), in both modes at SS and FF,
and compares the result with the top's own timing on the lane's views.

The last routed pass
--------------------

The last pass read -17.8 ps of setup at SS into
u_lane0/u_readout/gain_register[0], while the top with the lane's view read
+33.2 ps as its worst path. The 51 ps between them was two things. The two
figures were not the same path: +33.2 ps was the top's worst path (lane 3 to
a scan output), and the gain path read better than that in the top. And the
gain path itself read better in the top than flat, because the lane's timing
view does not follow the slew at the lane's pin. The gain broadcast runs the
length of the strip and reaches lane 0 with 145 ps of slew, and the first cell
inside the pin is a hold delay cell (HB4xp67), whose delay at that slew is
159 ps. The view's setup arc was written with the pin driven by the lane's
own budget cell, so it does not carry that delay. On the present layout the
same path reads:

.. code-block:: text

   flat, func SS, through u_lane0/gain[0]
     place2181/Y (BUFx2)                        832.2 ^   slew 144.6
     u_lane0/hold3664/Y (HB4xp67)      158.9    991.1 ^
     ...gain_register[0]/D                     1068.2
     slack (MET)                                287.0

   top with the lane's view, same path to u_lane0/gain[0]
     place2181/Y (BUFx2)                        804.1 v
     u_lane0/gain[0]                            828.5 v   slew 126.9
     library setup time (view)                  -24.8
     slack (MET)                                344.3

So the view reads 57 ps better than the flat run on a lane input that arrives
slowly. Both runs come from the layout of `make signoff` at e2e4f8b, the flat
one with scripts/flat_timing/session.tcl at SS and the other with the top's
stage setup and its final SPEF.

The balanced spine (record top_clock.rst) removed the path's failure rather
than the difference. The launching flop in the hub now clocks at 539 ps and
lane 0's pin at 312 ps on the early edge of the capture path, where the
hub had clocked 87 ps after lane 0's registers, and the worst flat setup path is now in the hub
(+15.6 ps, the top's own worst as well). The gain broadcast keeps 287 ps, so
the loop needs no pipeline stage.

This run
--------

.. code-block:: text

   mode   corner  setup WNS   hold WNS  lane hold   top ports      lane ports
   func   SS           15.6       24.5       28.6   -34.3 +11.2    -22.7 +46.1
   func   FF          244.3        3.6        8.3   -25.9 +11.0    -10.5 +21.0
   shift  SS          598.4       35.1       35.1   -31.6 +13.9    -20.1 +26.5
   shift  FF          755.6        3.6        8.3   -24.6 +12.3     -9.2 +14.1
   FAIL func SS: 1180 port registers of u_lane0 at +9.5 to +46.1 ps from the mean arrival, limit 45

Setup and hold pass everywhere, and the lanes' own hold reads as in the lane
alone (+8.3 ps at FF). One group misses: lane 0's port registers come up to
46.1 ps after the mean arrival over all registers at SS, 1.1 ps over the
limit. Lane 0's tap chain has ten delay cells, and its pin's latency at SS is
332.9 ps against 300.4 to 314.2 ps at the other three (the top's clock
report of the routed run). The chains are sized on global
routing parasitics, and the spine routed and extracted is faster than its
estimate (top_clock.rst), which leaves the partition pins late at the west
end. The top with the lane's view passes its own port skew check
(-13.2 / +32.3 ps), since it sees the lane's registers through the view's
insertion delay only.

Chains on placement parasitics
------------------------------

The top's delay chains are now sized on placement parasitics, which track
the extracted partition pins within 3 ps of each other where global routing
was 13 ps apart (top_clock.rst). The top rebuilt from the signed-off
stitched database with that change, hold swaps included, reads in
``make check-flat-timing``:

.. code-block:: text

   mode   corner  setup WNS   hold WNS  lane hold   top ports      lane ports
   func   SS           13.9       28.1       28.6   -34.3  +0.4    -20.8 +34.6
   func   FF          244.3        2.0        8.3   -33.3 +18.0    -17.7 +27.8
   shift  SS          594.6       25.1       35.1   -31.4  +3.3    -17.9 +15.3
   shift  FF          753.9        2.0        8.3   -31.8 +19.5    -16.2 +21.1
   4 sessions, 0 misses

Lane 0's port registers now come at most 34.6 ps after the mean. The
figures of the release run are in signoff_run.rst.

Still open
----------

- The lane's view reads up to 57 ps better than flat timing on inputs that
  arrive slowly. Repair at the top that holds the slew at the lanes' input
  pins near the budget cell's, or hold delay cells one stage inside the pin,
  would bring the two together.
