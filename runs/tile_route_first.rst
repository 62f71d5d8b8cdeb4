Tile, first routed run
======================

The first tile taken to GDS, with scan wired into the flow (scan replacement after the floorplan, stitching after global placement), the clock tree of ``flow/lib/cts.tcl``, global and detailed routing, fill, GDS and extraction, at the side set from the first synthesis (87.872 um). It was built with ``make DESIGN=tile THREADS=8 finish`` on commit c0c9547 and signed off whole with ``signoff run signoff/tile.toml --out build/signoff/tile-first``.

.. code-block:: text

   3_place: 25412 cells, 3506.9 um2, SLVT share 0.241
   4_cts: WNS 12.4 ps, TNS 0.0 ps, hold 11.9 ps
   5_1_grt: overflow 0, 27.95% of the tracks used (M2 45%, M3 41%, M4 23%, M5 14%, M6 4%)
   5_route: 0 router violations
   6_final: slow WNS 14.7 ps, TNS 0.0 ps, hold 25.6 ps (func, extracted)
   6_final: fast WNS 100.7 ps, TNS 0.0 ps, hold 8.0 ps (func, extracted)
   6_final: 28285 cells, 3833.4 um2, SLVT share 0.220
   SIGNOFF FAIL tile (not signed off): 23 passed; failed: gatesim, structure, ir, electrical, record

Sign-off passed slack in every mode and corner (45 items), clocks, routing, drc, lvs, equivalence, crossings, power (10.85 mW), coverage and mutants. Five checks failed, each with its cause and the fix that followed.

.. list-table::
   :header-rows: 1

   * - check
     - report
     - cause
     - fix
   * - ir
     - ``drop/VDD_ARR: 0.61929 % (at most 0.3)``, ``drop/VSS: 0.55257 %``
     - The worst drop lay in the crossbar centre, where the M5 straps were thinned to 10.8 um, and reached 0.56% under the 5.4 um straps elsewhere, against 0.145% in the PE quadrant at 2.7 um. The drop is mostly along the M1 and M2 rails between straps.
     - M5 straps at 2.7 um over the whole tile. Routing used 28% of the tracks, so the crossbar does not need the tracks that thinning kept.
   * - electrical
     - ``slew/func/SS: 21 pins over; worst u_pe_cmac.g_3221/A1 0.3415 ns (at most 0.32)``
     - One BUFx6f drove 63 PE gates. Repair passed it on estimated wires, and the extracted slew reached 347 ps.
     - The flow sets a fanout limit of 24 for repair (not in the SDC).
   * - gatesim
     - ``BENCH FAIL edge 0 (1000): port 0 output sub-channel 0 sent 1bd95322 with no word expected``
     - The bench counted an output transfer at the first edge, while the netlist's registers still held their random start and the reset had not acted.
     - Output transfers are counted only once the bench's checks are on, after the reset has acted.
   * - structure
     - ``1 unread inputs not listed under [[allow]] what = "unread_input": test_mode``
     - The tile has the cluster's ``test_mode`` port and does not read it.
     - Listed under ``[[allow]]`` with that reason.
   * - record
     - ``runs/signoff.csv has no row for tile``
     - No run had been recorded.
     - Recorded from the signed-off run.

Utilization
-----------

The routed cells and taps took 3,866 um2, 51% of the 7,512 um2 core. As the plan prescribes, the side was corrected once from this figure to 85.696 um, so that the same area fills 54% of the core. A run at the corrected side reached 54% at global route (3,875 um2) with 29.9 ps between the mean clock arrival and the farthest port register at SS, against 38.8 ps at the first side.

.. list-table::
   :header-rows: 1

   * - figure
     - first side, 87.872 um
     - corrected side, 85.696 um
   * - utilization at global route
     - 51%
     - 54%
   * - WNS at global route (ps)
     - 10.1
     - 18.0
   * - port registers from the mean at SS (ps)
     - 39.9
     - 29.9
