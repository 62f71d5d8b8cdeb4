Tile signed off
===============

The tile at the corrected side of 85.696 um, with M5 straps at 2.7 um over the whole tile and a fanout limit of 24 in repair (see the first routed run), built with ``make DESIGN=tile THREADS=8 finish`` on commit 0d9f6ab and signed off with ``signoff run signoff/tile.toml --record``. Every check passed.

.. code-block:: text

   3_place: 25581 cells, 3514.5 um2, SLVT share 0.240
   4_cts: clock at slow, insertion 307.3 ps, register skew 65.5 ps, port registers within 31.7 ps of the mean
   5_1_grt: overflow 0, 30.3% of the tracks used, 54% utilization
   5_route: 0 router violations
   6_final: slow WNS 5.9 ps, TNS 0.0 ps, hold 29.4 ps (func, extracted)
   6_final: fast WNS 109.0 ps, TNS 0.0 ps, hold 7.7 ps (func, extracted)
   6_final: 28648 cells, 3856.7 um2, SLVT share 0.218
   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - first routed run (87.872 um)
     - signed-off run (85.696 um)
   * - setup slack at SS, worst mode (ps)
     - 14.7
     - 6.0
   * - hold slack at FF (ps)
     - 8.0
     - 7.7
   * - utilization over the core, taps included
     - 51%
     - 54.4%
   * - static IR drop, worst rail
     - 0.62% (limit 0.3%)
     - 0.19%
   * - slew violations
     - 21 pins, worst 347 ps
     - none
   * - power on the stressmark (TT)
     - 10.85 mW
     - 10.94 mW
   * - clock insertion at SS, register skew (ps)
     - 281.5, 73.8
     - 289.2, 64.6
   * - port registers from the mean clock arrival at SS (ps)
     - 38.8
     - 31.0
   * - placed cells (taps and fill aside), cell area
     - 28,285, 3,833.4 um2
     - 28,648, 3,856.7 um2
   * - SLVT share
     - 22.0%
     - 21.8%

Setup is met in every mode with 6.0 ps to spare at SS in ``func``, on the ready path of design review finding R8: from ``n_out_ready[3]``, which arrives 350 ps after the mean clock arrival, to the registered ready of the PE's output buffer. Hold is 7.7 ps at FF, between two retiming registers of ports 4 and 2. The DRC deck ran on 36 of the die's 81 windows, as sign-off draws them, and left 21,214 markers in the 15 rules that stock blocks break too, which sign-off does not judge. ASAP7 has no LVS deck, so lvs traced the GDS's metal and vias to the cells' pins and extracted no device.

Mutant survivors, listed by sign-off and not yet given better tests: an inverted term of ``lowest`` in ``chan_out`` of the PE port, a constant bit of the FIFO's nearly-full compare as used by the PE buffer, and a stuck configuration bit in ``chan_out`` of port 2.

Second run after the shared back-end scripts
--------------------------------------------

Run tile-signoff-2. The finishing, global route and repair steps and the timing summary became procs shared with the cluster (commit 013e11c), which changed the inputs of the tile's tree stage, so the tile was built again from its placed database with 8 threads. The DEF and the netlist came out byte for byte the same as before, and the SPEF differed only in its date line. The tile's views were then written again without the output load (commit b21807a), which moved every clock-to-output arc 27 ps earlier at SS. ``signoff run signoff/tile.toml --record`` on the rebuilt tile, with the bench's new reset cases and the three design-review faults:

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
   figures: ... power_mw=11.033 period_ns=1 setup_slack_ns=0.006001 hold_slack_ns=0.007704 ...

Setup, hold, area and cells are those of run tile-signoff. Power moved from 10.94 to 11.03 mW because the workload's activity follows the bench's new opening reset.
