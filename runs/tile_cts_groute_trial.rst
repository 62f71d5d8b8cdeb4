Tile clock tree and global route trial
======================================

The placed tile of the first synthesis (side 89.792 um, before the side was set from the rule again and before scan) was taken through a trial clock tree and global route in a scratch folder, to judge whether the floorplan routes before the back end was written. The tree used LVT BUFx4, BUFx8 and BUFx12 with sink clustering and the clock wire estimated on M5. The SDC was read again with the tree built, and setup and hold were repaired at both corners before a global route with a layer adjustment of 0.25 on M2 to M6.

.. code-block:: text

   4_cts: WNS 0.1 ps, TNS 0.0 ps, hold 9.2 ps (slow corner, func)
   4_cts: 26654 cells, 3444.2 um2, SLVT share 0.233
   Total          1017957        226941           22.29%             0 /  0 /  0
   5_grt: WNS -12.1 ps, TNS -12.5 ps, hold 9.7 ps (slow corner, func)

The global route had no overflow and used 22% of the routing resources, with M6 at 1.6%. The worst path after global routing is an output valid register to ``s_out_valid[0]`` against the 200 ps output budget, so the remaining miss is at a port and not in the ready cone. The setup report showed 236 ps of clock skew between the tree's branches, which the back end has to bring down, since sign-off holds registers on port paths within 30 ps of the mean arrival.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - cell area (um2)
   * - placed, ideal clock
     - +13.9
     - 0
     - -5.0
     - 
     - 3,236.7
   * - clock tree, propagated
     - +0.1
     - 0
     - +9.2
     - 
     - 3,444.2
   * - global route
     - -12.1
     - -12.5
     - +9.7
     - 0
     - 3,444.2

What was not run: detailed routing, extraction and the fast corner after the tree. The light routing load says the tile side can shrink toward the 54% the plan asks for once the first routed tile is in.
