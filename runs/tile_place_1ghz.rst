Tile placed at 1.0 GHz
======================

The tile was built from a clean checkout with ``make`` (synthesis, floorplan, global placement, repair and detailed placement, then the floorplan check) on 8 threads. Timing is at the slow corner (SS, 0.63 V, 100 C) in the functional mode, with 5% derates early and late on cells and nets, 30 ps of setup uncertainty and ideal clocks, since the tree is not built yet. ``make ci-tile`` and ``signoff run signoff/tile.toml --early build/tile/3_place.odb`` passed on the same database.

.. code-block:: text

   3_place: WNS 21.5 ps, TNS 0.0 ps, hold -5.2 ps (slow corner, func)
   3_place: 25190 cells, 3233.3 um2, SLVT share 0.244
   PASS utilization 43.5% at 3_place (band 37 to 49%)
   SIGNOFF PARTIAL tile (not signed off): 5 passed

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - placed
   * - WNS at SS, func
     - no worse than -50 ps
     - +21.5 ps
   * - TNS at SS, func
     - 
     - 0
   * - placed cells (taps aside)
     - about 25,000
     - 25,190
   * - cell area
     - 
     - 3,233.3 um2
   * - utilization over the core, taps included
     - 43% before scan and the tree
     - 43.5%
   * - SLVT share
     - at most 35%
     - 24.4%
   * - slew, capacitance and fanout violations
     - none
     - none

Worst paths
-----------

The worst path of each class, all within the tile's FIFOs, crossbar and output registers:

.. list-table::
   :header-rows: 1

   * - class
     - start
     - end
     - logic levels
     - arrival (ps)
     - slack (ps)
   * - register to output
     - ``g_fifo[0].u_fifo.ready_q[3]`` (``chan_fifo``)
     - ``n_in_ready[3]``
     - 2 (inverter after QN, port buffer)
     - 178.5
     - +21.5
   * - input to register
     - ``n_out_ready[3]``
     - ``g_fifo[1].u_fifo.count[1][1]`` (``chan_fifo``)
     - 12 (port buffer, ``chan_out`` stall, ``byte_xbar`` pop select, ``chan_fifo`` count update)
     - 881.2, of which 531 in the tile
     - +72.4
   * - register to register
     - ``g_fifo[1].u_fifo.occupied[1]`` (``chan_fifo``)
     - ``g_fifo[3].u_fifo.count[1][1]`` (``chan_fifo``)
     - 14 (valid through ``byte_xbar`` to the pop of another FIFO)
     - 840.2
     - +113.4

The output budget binds first: ``DFFHQNx1`` has only QN, so every registered output passes an inverter and the port buffer, 109 ps after the clock-to-output of 69 ps, against the 200 ps that the budget leaves. The fused ready path of the plan (an outbound ready through the output register's stall, the crossbar's reverse select and the source FIFO's pop) takes 531 ps of its 620 ps.

Run times
---------

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 53 s
   * - floorplan, taps and grid
     - 13 s
   * - global placement
     - 67 s
   * - repair and detailed placement
     - 38 s
   * - whole build from a clean checkout
     - 2 min 52 s
   * - ``make ci-tile`` with synthesis done, early sign-off included
     - 3 min 11 s

Layout
------

``runs/tile_place.png`` (``make image``) shows the placed cells by unit: PE red in the south-east quadrant, crossbar blue and configuration brown in the centre and west, FIFOs green and retiming banks orange against their own edges, the ring teal along the south edge, with the M5 (green) and M6 (purple) straps. The north-east quadrant is left mostly empty at this stage, since the placer packs to its target density of 66%, which the PE region needs.

Not checked
-----------

No clock tree, scan chains, global route or extraction yet. Hold is at ideal clocks and is not a figure of this stage. The port budgets count from the mean clock arrival, which before the tree is the clock's own edge, so registered outputs will lose or gain the difference between their flop's insertion delay and the mean after the tree.
