Placement at the control corner
===============================

The first placement with the PE region failed in detailed placement.

.. code-block:: text

   [INFO DPL-0035]  u_cfg_ring.shadow\[377\]$_SDFF_PP0_
   [INFO DPL-0035]  output174
   ...
   [ERROR DPL-0036] Detailed placement failed.

Seventeen cells could not be legalized: the last shadow bytes of the configuration ring and the port buffers of ``cfg_out_data``. The control pins sit in the eastern 12% of the south edge, which lies inside the south-east quadrant. The PE region covered the whole quadrant, and global and detailed placement keep other cells out of a region, so the cells that belong at those pins had no legal site near them.

The region now leaves out a corner under the control pins, 12% of the side wide and 24 rows tall, made of two boxes. Detailed placement then passed, and the whole PE stays in the quadrant.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS at SS (ps)
     - placed cells
   * - region over the whole quadrant
     - global placement
     - +19.2
     - 25,165
   * - region without the control corner
     - detailed placement and repair
     - +19.7
     - 25,162

The same run reported the slew of the scan enable net, recorded in the run on electrical repair.
