Tile clock tree for the port window
===================================

Sign-off holds every register on a port path within 30 ps of the mean clock arrival at each corner, since the port budgets count from that mean. Of the tile's 3,442 registers, 838 are on port paths: the FIFO entries and ready registers behind the input pins, the retiming registers that the fused ready reaches, and the output registers. 3,354 registers sit behind the 99 clock gates, most of them eight to a gate (one FIFO entry of one lane). The tree was built on the placed tile (``build/tile/3_place.odb``, 25,190 cells) with LVT BUFx4, BUFx8 and BUFx12, the clock wire estimated with M5's resistance and level balancing, and each variant was measured with the SDC read again on the built tree and placement parasitics.

Sink clustering
---------------

With sink clustering (24 sinks, 30 um) the builder gave each gate's eight registers their own two-level subtree, so gated registers arrived up to 50 ps after the mean and some output registers 33 ps before it.

.. code-block:: text

   clustered  slow: registers -32.8 to +50.3 ps of the mean, 315 port registers beyond 30 ps
   unclustered slow: registers -24.7 to +24.1 ps of the mean, none beyond 25 ps

Without clustering, the leaf buffers serve the registers behind each gate as they serve free ones, and gated and free branches end within 25 ps of the mean. The tree has 833 buffers against 607, about 30 um2 more.

Legalization and the PE region
------------------------------

The first legalization after the tree moved clock buffers by up to 24 um, and the register skew at SS rose from 49 to 75 ps. The buffers that the builder placed inside the PE's placement region belong to no group, so the legalizer moved them out of the region. Adding them to the region's group kept them in place but made the legalizer move 7,900 cells (45,000 um in all) and grow the wire length by 59%, and global routing then overflowed in the PE quadrant at any layer adjustment from 0.15 to 0.25, with WNS near -300 ps from detours of up to eight times a net's bounding box. Releasing the region once the cells are placed cured both.

.. list-table::
   :header-rows: 1

   * - run
     - legalizer displacement (um)
     - HPWL change
     - register skew at SS (ps)
     - worst port register (ps)
     - global-route overflow
   * - clustered tree
     - 2,593
     - +3%
     - 83
     - 50.3
     - 
   * - unclustered, region kept
     - 2,593
     - +3%
     - 75.2
     - 28.1
     - 
   * - unclustered, new cells in the group
     - 44,959
     - +59%
     - 48.5
     - 24.5
     - overflow, WNS -322 ps
   * - unclustered, region released
     - 1,312
     - +3%
     - 49.6
     - 24.4
     - 0

After repair at both corners (setup margin 10 ps, hold margin 12 ps, 558 hold buffers, mostly at the input ports, whose minimum input delay is 0 from the mean) the tree stage gave:

.. code-block:: text

   4_cts: clock at slow, insertion 302.0 ps, register skew 49.6 ps, port registers within 24.4 ps of the mean, 0 outside 25 ps
   4_cts: clock at fast, insertion 174.0 ps, register skew 29.3 ps, port registers within 14.5 ps of the mean, 0 outside 25 ps
   4_cts: WNS 12.3 ps, TNS 0.0 ps, hold 12.1 ps (slow corner, func)
   4_cts: 26605 cells, 3455.5 um2, SLVT share 0.233

Note that ``report_clock_skew`` gives 240 ps on the same tree, since it counts the clock gates' own clock pins and mixes the corners. The figures above are each register's arrival, midway between early and late, against the mean of all registers at one corner, as the port budgets take it. The placed tile has no scan chains yet, so the scan flops' larger clock pins and the shift paths' hold are not in these figures.
