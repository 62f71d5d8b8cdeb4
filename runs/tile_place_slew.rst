Electrical repair before the tree
=================================

After the first legal placement ``repair_design`` changed nothing, yet the report showed slew violations.

.. code-block:: text

   g_fifo[3].u_fifo.g_lane[3].g_entry[3].u_entry_gate.u_icg/SE  320.00  701.17 -381.17 (VIOLATED)
   g_port[3].u_chan_out.g_lane[3].u_lane_gate.u_icg/SE          320.00  700.59 -380.59 (VIOLATED)

``scan_en`` drives the test enable of every clock gate. The functional SDC holds it at 0, and the resizer neither buffers a port nor repairs a net under case analysis, so the net stayed one unbuffered wire across the tile. The flow now reads the functional SDC and then removes the case analysis of ``scan_en`` and ``test_mode`` (the setting ``flow_free_inputs``), so that the port is buffered and its net repaired. Sign-off's modes still hold both inputs.

The next run showed a second kind.

.. code-block:: text

   u_byte_xbar.g_2525/B2                 320.00  380.36  -60.36 (VIOLATED)

Synthesis had mapped every constant to one tie cell (``hilomap -singleton``), whose net reached 51 loads across the tile and the four ``scan_out`` ports. Each constant now has its own tie cell, which added 50 cells.

.. list-table::
   :header-rows: 1

   * - run
     - slew violations
     - WNS at SS (ps)
     - placed cells
   * - before
     - about 100 (``scan_en``)
     - +19.7
     - 25,162
   * - test inputs free
     - 51 (tie net)
     - +14.7
     - 25,163
   * - one tie cell per constant
     - 0
     - +21.5
     - 25,190
