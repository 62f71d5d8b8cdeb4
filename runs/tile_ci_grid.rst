Power grid check in CI
======================

The first ``make ci-tile`` failed its grid check on the globally placed tile.

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD_ARR at (0.838um, 56.790um) - (1.162um, 56.795um), layer: M1.
   FAIL power grid VDD_ARR: 1
     PSM-0069

Two faults showed. Cells are not on rows after global placement, so their M1 supply pins miss the rails. The check now runs ``check_power_grid -floorplanning``, which judges the grid alone, while a separate check holds every supply pin of every cell to its net. With that, 2,132 shapes remained per net, all on M3 and M4.

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD_ARR at (9.087um, 9.433um) - (9.177um, 9.467um), layer: M3.

These are the landing pads of the M2 to M5 via stacks under the straps that the grid script thins. The script removed the straps' M5 and the cuts, and left the pads, which pdngen writes as separate shapes. It now removes the M3 and M4 pads with them, and both nets pass.

.. list-table::
   :header-rows: 1

   * - run
     - VDD_ARR
     - VSS
   * - first
     - fail (unplaced cells and pads)
     - fail
   * - grid without cells
     - fail (2,132 pads)
     - fail (2,132 pads)
   * - pads removed
     - pass
     - pass
