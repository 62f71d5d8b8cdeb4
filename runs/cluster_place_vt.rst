SLVT share of the top
=====================

With the test controls repaired the placed top had 37.6% SLVT cells against the specification's 35%. Synthesis maps with every flavour available and ABC picks SLVT for speed almost everywhere, although at global placement the worst slack of the top is +119 ps and no SLVT cell sits on a path with less than 100 ps of slack.

.. code-block:: text

   3_place: WNS 42.8 ps, TNS 0.0 ps, hold 9.5 ps (slow corner, func)
   3_place: 25499 cells, 68038.7 um2, SLVT share 0.376

A first fix ran ``repair_timing -recover_power 100`` after setup repair. It brought the share to 20.5% but took 13 minutes and left 971 slew violations, mostly in the configuration image, because it resizes without looking at slew.

The flow now starts from RVT instead. After global placement every SLVT cell whose worst slack exceeds 150 ps is replaced by its RVT twin, and ``repair_design`` and ``repair_timing`` then run as before; the repair may give SLVT back where a path needs it. No path needed it.

.. list-table::
   :header-rows: 1

   * - run
     - SLVT share
     - slew violations
     - WNS at SS (ps)
     - placement stage (min)
   * - synthesis as mapped
     - 37.6%
     - 3,380 (``test_mode``)
     - +42.8
     - 3
   * - power recovery
     - 20.5%
     - 971
     - +50.4
     - 16.5
   * - RVT start
     - 0.0%
     - 0
     - +41.5
     - 8.5

These three runs used the tile of 89.792 um. On the final tile of 87.872 um the same flow gives 0.3% and +37.3 ps. The loop of 9,500 ``replace_cell`` calls takes most of the stage's eight minutes on 4 threads, since each swap updates timing.
