Cluster placed at 1.0 GHz
=========================

``make cluster-place`` ran the top's synthesis, the tile views from the placed tile (side 87.872 um, its ``3_place.odb``), the cluster floorplan with its power grid, and placement with repair, on 4 threads. Timing is at SS (0.63 V, 100 C) in ``func`` with 5% derates, 30 ps of setup uncertainty and ideal clocks, and the tiles are timed by their models written from the placed tile, so every figure that crosses a tile pin is an estimate until the tile is routed.

.. code-block:: text

   2_floorplan: 31053 cells, 66013.4 um2, SLVT share 0.510
   3_1_global_place: WNS 54.8 ps, TNS 0.0 ps, hold 9.5 ps (slow corner, func)
   SLVT cells moved to RVT: 9514
   3_place: WNS 37.3 ps, TNS 0.0 ps, hold 14.7 ps (slow corner, func)
   3_place: 25594 cells, 65320.1 um2, SLVT share 0.003

Floorplan
---------

The outline follows from the tile's side as 64 + 4s by 48 + 2s um, rounded up to the site and row, so 415.53 x 223.83 um (1.86 to 1). Each tile sits on the site and row grid nearest its planned corner; the bottom row is MX and the top row R0. Top-row pins lie on the M4 and M5 tracks. The bottom row's M4 pins lie 2 nm off the M4 tracks, because with a side that is not a multiple of 0.048 um no row of an MX tile puts them on the tracks.

.. list-table::
   :header-rows: 1

   * - region
     - plan (um)
     - placed (um)
   * - west strip
     - 24
     - 23.76
   * - east strip
     - 10
     - 10.14
   * - south strip
     - 10
     - 9.45
   * - north strip
     - 10
     - 10.68
   * - spine
     - 28
     - 27.96 (y 97.32 to 125.28)
   * - channels between columns
     - 10
     - 10.19, 10.19, 9.76
   * - keep-out
     - 20 x 20, centre at 2/3 of the width on the spine's centre line
     - x 267.02 to 287.02, y 101.30 to 121.30

The keep-out is a placement blockage with routing blockages on M1 to M7 and no rows, so it holds no cell, tap, rail or strap; only the M8 and M9 mesh passes over it. It lies over column 2, 12.0 um east of the end of the tiles' ``s`` channel pins and 10.2 um west of their control pins. Every boundary channel pin lies at the x (north, south) or y (east, west) of the tile pin that its edge stage serves. APB pins lie on the west edge between the lower ``ch_w`` channel and the spine, clocks, resets, power control and test in the middle of the spine, and the 80 scan pins around them.

The stock tap command put an endcap tap at both ends of every row, the 10 um channel rows included, so the scripted pass added no tap; 25,586 of 25,586 cells have a tap within 25 um.

The grid has M1 and M2 rails, M5 and M6 straps and M7 straps (0.544 um, 10.8 um pitch) in the always-on regions, M7 straps of VDD_ARR and VSS over each tile on its M6 pins, and a mesh of 1.6 um M8 and M9 straps at a 4 um pitch over the whole cluster. M9 carries VDD_ARR, VSS, VDD and VSS in turn over the full height, and is the cluster's supply pin layer. M8 carries VDD_ARR and VSS over the tile rows and channels, VDD and VSS over the spine and the strips. Cut pitches are 0.078 um for M6 to M7 and M7 to M8, and 0.114 um for M8 to M9.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - placed
   * - WNS at SS, func
     - 0 or better
     - +37.3 ps
   * - TNS at SS, func
     - 0
     - 0
   * - hold at SS (ideal clocks)
     -
     - +14.7 ps
   * - cells of the top (taps aside)
     - about 14,000
     - 25,586
   * - cell area of the top
     -
     - 3,548 um2
   * - always-on utilization, tiles and keep-out aside
     - under the placement density of 60%
     - 12.8%
   * - SLVT share of the top
     - at most 35%
     - 0.3%
   * - slew, capacitance and fanout violations
     - none
     - none

The worst paths of each class:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
   * - channel enable register in the sequencer, the clamps of ``u_tile_r0c1``, the outbound bypass, ``ch_n_out_data[50]``
     - +37.3
   * - spine clamp of a vertical link into ``u_tile_r1c0/s_out_ready[2]``
     - +42.5
   * - ``ch_w_out_valid[7]`` through the outbound bypass
     - +43.1
   * - ``ch_n_in_data`` into the inbound stage of channel 1
     - +56.2

The placer put each tile's channel enable register in a channel beside its tile (the one of ``u_tile_r0c1`` at x 209.8, y 121.2 um), and the path still runs about 100 um up to the clamps on the tile's north edge and on through the outbound bypass. It is the path that the specification times in ``func`` so that isolation can be released at speed. No region is fenced. The APB slave, the bridge and the loader came out in the west strip as planned, but of the image's 12,467 cells only 2,570 are there and 9,837 lie in the west end of the spine, and the sequencer's state sits in the spine west of column 1, as the picture shows.

Checks
------

``make cluster-check-floorplan`` passed all ten checks, and ``make cluster-check-floorplan-bad`` failed five of them as it must.

``signoff run signoff/cluster.toml --early`` on ``build/cluster/synth.v`` passed while no tile Liberty existed. With the tile views present, on the synthesized netlist and on ``3_place.odb`` alike, it passes lock, placement (taps) and sdc, and fails two items that come from the tile view:

.. code-block:: text

   FAIL  constrained  24 of 26 items passed
           fail endpoints/off: 32 endpoints are unconstrained: scan_out[0], scan_out[10], ...
           fail endpoints/shift: 32 endpoints are unconstrained: scan_out[0], scan_out[10], ...
   FAIL  exceptions   2 of 3 items passed
           fail paths: 1 of 16 exceptions match no path in any mode: set_false_path at flow/cluster/cluster.sdc:93

The placed tile has no scan chains yet, so its model has no arc to ``scan_out`` or from ``scan_in``: the 32 tile chain outputs of the cluster have no timed driver, and the false path from ``scan_in`` finds no path. Both go once the tile's views come from a stitched tile.

Run times on 4 threads: synthesis 76 s, floorplan and grid 22 s, global placement 3 min, repair and detailed placement 6.5 min, the floorplan check 4 s, early sign-off 70 s on the netlist and 100 s on the placed database.

.. image:: cluster_place.png
