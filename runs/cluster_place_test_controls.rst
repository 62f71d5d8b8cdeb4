Test controls under case analysis at the cluster
================================================

The first placement of the cluster met timing at SS (WNS +42.8 ps) but the stage report listed 3,380 slew violations, every one on one net.

.. code-block:: text

   g_607/A1                              320.00 22221.63 -21901.63 (VIOLATED)
   g_608/A1                              320.00 22221.53 -21901.53 (VIOLATED)

   Net test_mode
    Total capacitance: 1044.95-1232.23
    Number of loads: 1392
    Driver pins
     test_mode input port (0, 115)

``test_mode`` opens every clamp, so it reaches 1,392 gates spread over the whole cluster. The functional SDC holds it at 0, and the resizer neither buffers a port nor repairs a net under case analysis, so the net stayed one unbuffered wire from the west edge (22 ns of slew). ``scan_en`` is held alike. The placement script now lifts the case analysis of both ports after reading the SDC, lets ``buffer_ports`` and ``repair_design`` build their trees, and sets it again before timing repair, so that setup repair still sees the functional mode. Sign-off's modes hold both inputs as before.

.. list-table::
   :header-rows: 1

   * - run
     - slew violations
     - worst slew (ps)
     - WNS at SS (ps)
   * - before
     - 3,380
     - 22,222
     - +42.8
   * - test controls repaired, RVT start
     - 0
     - under 320
     - +41.5
