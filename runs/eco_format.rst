Output format ECO on both released tops (release 1.1)
=====================================================

Release 1.1 adds OUTPUT_FORMAT (0x0047), which turns the DAC codes into
offset binary, as an ECO on the routed top of each revision. The same ECO
moves the ring reset synchronizer into the hub. The lanes and every released
database stay as they are. ``make eco-top`` and ``make strip-eco-top`` run
the ECO from the released ``final.odb`` of each revision, in
``build/cfr_top/<revision>/eco/``, with ``flow/cfr_top/eco_format.tcl`` and
then the released Vt, finish, GDS, extraction and timing stages. The figures
below come from the runs at 39afaac (both revisions, 8 routing threads each,
side by side with other work on the machine). The release runs from an
empty build folder at 40289a0 and at 653b24e rebuilt both ECO'd tops to the
same DEF, netlist, SPEF and GDS (runs/signoff_run.rst), so they stand for
them too.

What was added and where
------------------------

The logic is the same in both revisions, cell by cell and name by name (the
plan's section on release 1.1 lists it). The new flops go into the top's
chains after named released flops, as the script's log shows for both
revisions:

.. code-block:: text

   scan: u_config_bridge/entry_valid$_SDFF_PN0_ -> u_config_bridge/output_format$_SDFFE_PN0P_ -> u_config_bridge/hub_cfg_data\[5\]$_DFFE_PP_
   scan: u_output_stage/out_data\[7\]$_SDFF_PN0_ -> u_output_stage/format_applied\[0\]$_DFFE_PN_ -> u_output_stage/out_data\[8\]$_SDFF_PN0_
   scan: u_output_stage/out_data\[71\]$_SDFF_PN0_ -> u_output_stage/format_applied\[1\]$_DFFE_PN_ -> u_output_stage/out_data\[72\]$_SDFF_PN0_
   scan: u_output_stage/out_data\[135\]$_SDFF_PN0_ -> u_output_stage/format_applied\[2\]$_DFFE_PN_ -> u_output_stage/out_data\[137\]$_SDFF_PN0_
   scan: u_output_stage/out_data\[199\]$_SDFF_PN0_ -> u_output_stage/format_applied\[3\]$_DFFE_PN_ -> u_output_stage/out_data\[200\]$_SDFF_PN0_

The bridge's cells sit beside the address flops at about (620, 91) um in the
base, the read-back beside the answer flop, and each lane's format flop,
mux and XNORs in the south channel under its code flops. The synchronizer
went to the centre of the ring node's 117 flops:

.. code-block:: text

   base:  moved: u_ring_reset_sync/u_sync/meta$_DFF_P_ to 627.318 83.025, clock clknet_leaf_22_clkring_cluster_net
          moved: u_ring_reset_sync/u_sync/data_out$_DFF_P_ to 628.371 85.455, clock clknet_leaf_22_clkring_cluster_net
          moved: u_ring_reset_sync/reset_n_out$_DFF_P_ to 631.314 85.725, clock clknet_leaf_23_clkring_cluster_net
   strip: moved: u_ring_reset_sync/u_sync/meta$_DFF_P_ to 588.492 73.035, clock clknet_leaf_21_clkring_cluster_net

Their two released clock buffers (``clone_1`` and ``clone_2`` of the ring
cluster) lost their only loads. They stay in place with their outputs
unconnected, since the frozen placement allows no other released cell to go.

Buffering at SS and hold at FF ran on the ECO's nets only: every other
released net was dont_touch, and so was every released cell that no ECO net
enters. Where the resizer still sized a released cell, the script put its
master back (one inverter of the synchronizer's path in the base, two in the
strip):

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - strip
   * - logic cells added
     - 60
     - 60
   * - repeaters (``wire*``, ``load_slew*``) and other buffers
     - 94
     - 67
   * - hold cells
     - 3
     - 1
   * - cells added, in all
     - 157
     - 128
   * - released cells moved
     - 3
     - 3
   * - released fillers removed (``make eco-check-fillers``)
     - 914, all under ECO cells
     - 749, all under ECO cells
   * - fillers added in the gaps left
     - 147
     - 121
   * - released nets whose routing changed (DEF compared)
     - 291
     - 289
   * - new nets
     - 157
     - 128
   * - new wire, by layer
     - 5,298 um: M2 50%, M3 24%, M4 17%, M5 3%, M6 6%
     - 3,499 um: M2 57%, M3 19%, M4 20%, M5 3%, M6 1%
   * - detailed route: violations by iteration
     - 2,369, 403, 373, 1, 0
     - 1,334, 389, 364, 2, 0
   * - detailed route time, peak memory (second session)
     - 2,976 s, 19.9 GB
     - 2,914 s, 19.6 GB

The released nets that were rerouted are those that the ECO joined (the 32
code flops' D nets, the address, entry and waiting flops' outputs, the lane
valids, the scan hops and the synchronizer's nets) and those that the router
moved around the new cells' pins.

Timing before and after
-----------------------

``make eco-top-report`` reads the released and the ECO'd top at each corner,
with extracted parasitics (``eco_timing_*.rpt``, ``released_timing_*.rpt``),
in ps. "Before" has no format flops.

.. list-table::
   :header-rows: 1

   * - path
     - base before
     - base after
     - strip before
     - strip after
   * - OUTPUT_FORMAT and the four format flops, setup at SS (worst)
     -
     - +166.2 (lane 0)
     -
     - +62.8 (lane 0)
   * - the same, hold at FF (worst)
     -
     - +33.3
     -
     - +29.4
   * - 32 code MSB flops, setup at SS
     - +278.2
     - +244.7
     - +232.2
     - +199.6
   * - 32 code MSB flops, hold at FF
     - +30.5
     - +18.0
     - +25.7
     - +25.6
   * - answer bit 0 (read-back), setup at SS
     - +77.4
     - +40.8
     - +72.8
     - +39.4
   * - answer bit 0, hold at FF
     - +42.9
     - +43.0
     - +44.3
     - +44.3
   * - whole top, func: setup at SS, hold at SS, hold at FF
     - +6.7, +9.0, +8.5
     - +6.7, +13.4, +7.9
     - +34.1, +27.4, +5.6
     - +34.1, +26.1, +5.9
   * - whole top, shift: setup at SS, hold at FF
     - +605.0, +8.5
     - +112.2, +7.9
     - +568.7, +1.4
     - +308.4, +1.5

The format line is a plain one-cycle path. It meets setup at SS by 166 ps to
lane 0 in the base and by 63 ps in the strip, and its repeaters run on the
lower layers (see below). The code MSB flops lose hold at FF to the short
path from their lane's format flop through one XNOR, and keep 18 ps. The
read-back OR costs the answer bit about 35 ps of setup, which leaves about
40 ps. In shift mode the
worst setup is now the ring reset's path from its west pin to the moved
first stage, which the SDC limits to 909 ps (771.8 ps of arrival in the
base).

The strip's FF hold (+5.6 ps at release 1.0 sign-off, on the input ports'
paths) is +5.9 ps after the ECO. The ECO repairs its own paths only, so it
left those paths as they were.

Ring reset synchronizer, clock pin slew
---------------------------------------

.. list-table::
   :header-rows: 1

   * - corner
     - base before
     - base after
     - strip before
     - strip after
   * - SS
     - 13.2, 57.6, 57.6
     - 19.2, 19.1, 18.0
     - 14.4, 14.4, 14.4
     - 18.6, 19.8, 18.3
   * - TT
     - 9.5, 50.5, 50.5
     - 13.9, 13.7, 12.9
     - 10.4, 10.4, 10.4
     - 13.2, 14.2, 13.3
   * - FF
     - 8.0, 47.1, 47.1
     - 11.4, 11.1, 10.6
     - 8.8, 8.8, 8.8
     - 10.7, 11.6, 11.0

Each cell gives ``meta``, ``data_out`` and ``reset_n_out`` in ps. The
base's 57.6 ps at SS came from one cloned buffer driving two of the flops
145 um apart. On the ring node's leaves the three now see 18 to 20 ps at SS
in both revisions. The strip's released flops sat together on a buffer of
their own, so there the move costs 4 to 5 ps of slew.

What failed on the way
----------------------

- The first routing session started the global router incrementally, as
  the lane's post-route repair does, after two sessions that had made the
  edits. The incremental router had no global routes to extend and routed
  none of the new nets, and the detailed router then left all 157 (128 in
  the strip) open while it reported no violation. The sign-off's
  ``parasitics`` and ``lvs`` checks found them. The route session now runs
  the global router, which routes only the nets without wires, and fails on
  any net left open.
- The released rule of the finish stage reads the routed database only
  through the Vt swap list. After the second routing the list was the same
  (empty), so make took the old ``final.odb`` as current. The ECO's rule now
  names the routed database too.
- The first target for the synchronizer was fixed coordinates of the base's
  hub, which in the strip lie outside the ring node. It is now the centre of
  the ring node's flops in each revision.

Not done or not met
-------------------

- The plan asks for the format line's repeaters on M6 or M7. OpenROAD gives
  no layer range for one net, and the repeaters were placed for the
  placement estimate's lower-layer wires, one every 30 um or so, so the
  router kept the new nets on M2 to M4 (over 90% of their length). Setup
  on the line is met by 63 ps in the strip and 166 ps in the base.
- The synchronizer's released inverters and buffers stay where they were,
  so its hops still run out to them and back (up to about 450 um). Its
  first stage now sits about 620 um from the ``ring_rst_n`` pin.
- The detailed router reworks the neighbourhood of every new cell, so 291
  released nets of the base (289 of the strip) changed their routing, of
  some 18,500.
