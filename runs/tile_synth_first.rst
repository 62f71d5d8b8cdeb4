First synthesis of the tile
===========================

The first synthesis of the full tile RTL sets the tile side and gives the cell counts from which ``RETIME_DEPTH`` is chosen. It was run with ``make synth``, and at the two other depths with ``make synth RETIME_DEPTH=2`` and ``make synth RETIME_DEPTH=6``, which write to their own folders under ``build/tile``. Each depth was also placed (``make place RETIME_DEPTH=N``) to count placed cells.

Synthesis maps for delay at the slow corner: no adder map (Kogge-Stone carry and Booth multipliers from Yosys), the speed script of ABC with a 1000 ps target, Vt order LVT, RVT, SLVT, flops of LVT ``DFFHQNx1`` with ``DFFHQx4`` barred, and the chosen units (FIFOs, crossbar, retiming banks, output registers, ring, configuration, PE) mapped as separate modules and flattened afterwards, so that every gate keeps its unit's instance path.

Counts
------

.. list-table::
   :header-rows: 1

   * - ``RETIME_DEPTH``
     - synthesized cells
     - cell area (um2)
     - flops
     - placed cells
     - placed cell area (um2)
     - placed WNS at SS (ps)
   * - 2
     - 24,566
     - 3,099.0
     - 3,046
     - 23,561
     - 3,011.8
     - +17.1
   * - 4 (RTL default)
     - 26,293
     - 3,337.1
     - 3,442
     - 25,190
     - 3,233.3
     - +21.5
   * - 6
     - 28,004
     - 3,571.6
     - 3,838
     - 26,877
     - 3,463.1
     - +28.4

Placement removes the synthesis buffers and adds port buffers, so it ends about 1,100 cells below synthesis. Placed cells are counted without taps and before scan insertion and the clock tree. Each step of two in depth adds about 1,700 cells. Depth 4 comes nearest 25,000 placed cells at this stage. If the planned figure is read as the final count, with scan, the tree and hold repair on top (about 5 to 8%), depth 2 comes nearer.

Tile side
---------

The first synthesis gave 26,243 cells and 3,334.9 um2; mapping every constant to its own tie cell later added 50 cells and 2.2 um2, which leaves the side unchanged.

.. code-block:: text

   side = sqrt(1.25 x 3,337.1 / 0.54) = 87.89 um
   87.89 / 0.064 = 1,373.3  ->  1,373 x 0.064 = 87.872 um

The side is a whole number of M6 and M7 pitches (0.064 um). The core is a square of 321 rows and 1,605 sites (86.67 um), its corner at 0.54 um on the row and site grid, so utilization over the core is 2.7% above that over the die. The plan's estimate was 66 to 76 um; the synthesized area is 20 to 44% over the plan's bottom-up count of 2,320 to 2,770 um2, so the cluster floorplan, which assumed a side of at most 80 um, needs its tile pitch rechecked.

Hierarchy
---------

Keeping the units apart through ABC does not help timing; it is kept for the names. With a flat netlist the combinational gates lose their instance paths, the PE region then holds only the PE's flops, and the placer parks them on the region's edge with their logic outside it.

.. list-table::
   :header-rows: 1

   * - synthesis
     - synthesized cells
     - placed cells
     - placed WNS (ps)
     - SLVT share
   * - flat
     - 24,896
     - 23,008
     - +30.2
     - 19.7%
   * - PE kept apart
     - 25,606
     - 23,959
     - +21.0
     - 16.3%
   * - all units kept apart (chosen)
     - 26,293
     - 25,190
     - +21.5
     - 24.4%

The SLVT share stays under the specification's 35% in every case.
