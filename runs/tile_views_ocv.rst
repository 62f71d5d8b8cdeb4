Tile views without on-chip variation, and flat timing's port reference
=====================================================================

Read on the cluster of run cluster-tree-trunks and the tile of run
tile-signoff-2 (RTL 89fc2ab). The fixes are in flow commits e32f850 (views)
and 3b82c2c (flat timing). No database was rebuilt for this record.

Setup into the tiles
--------------------

Flat timing of that cluster missed setup by 2.9 ps in ``func`` at SS on the
channel enable of tile r0c0, which enters the tile's fused-ready cone at
``s_out_ready[2]``. The cluster's own sign-off passed the same path with
30.1 ps to spare, reading the tile through its timing model:

.. code-block:: text

   flat    u_power_seq.channel_open[4] -> u_tile_r0c0/g_fifo[1].u_fifo.occupied[0]   -2.9 ps
   top     u_power_seq.channel_open[4] -> u_tile_r0c0/s_out_ready[2] (tile)        30.1 ps
           -269.7 1065.2   library setup time

The tile alone, timed with its own constraints and 5% derates, needs
301.5 ps between the pin and the capturing clock on that input, against
269.7 ps in the model. A model written again with the derates set to 1.0
gave the same arc to the last digit, so ``write_timing_model`` leaves out
the derates, and every setup and hold arc of the tile carried no on-chip
variation.

The views script now measures each input's worst internal path twice, with
the 5% derates and without, and moves that input's setup and hold arcs by
the difference in required time less the data's delay inside the tile.
Clock-to-output arcs are left as written, since the top's derates apply to
them as to any cell arc.

.. list-table::
   :header-rows: 1

   * - view
     - setup arcs moved (ps)
     - hold arcs moved (ps)
   * - SS
     - 8.9 to 39.5, mean 22.2
     - 9.0 to 24.9, mean 20.4
   * - FF
     - 5.4 to 22.6, mean 12.5
     - 5.5 to 15.0, mean 11.8

With the corrected views read in place of the old ones on the same routed
cluster, the top's own timing has one setup miss, the flat path's, at
-8.0 ps, and no hold miss (worst +10.8 ps at FF, as before). The cluster
built from the corrected views is in the release record.

Port budgets in flat timing
---------------------------

The same flat run missed hold by 16.9 ps in every mode at SS and FF, on
paths that lie wholly in the top (``ch_w_in_data[22]`` into an edge stage).
The cluster's SDC refers the boundary ports to the register nearest the
mean clock arrival. Sign-off reads the tiles as models, so that mean covers
the top's registers only. The flat session sourced the same SDC and took
the mean over the tiles' registers too, which arrive earlier, and referred
the ports 28 ps too early for hold.

Flat timing now reads the constraints that the cluster's sign-off run wrote
for each mode and corner, so both refer the ports to the same register.

.. list-table::
   :header-rows: 1

   * - flat timing on cluster-tree-trunks
     - before
     - after
   * - setup, ``func`` at SS
     - -2.9 ps
     - -2.9 ps
   * - hold, ``func`` at SS
     - -16.9 ps (top only)
     - +22.2 ps
   * - hold, ``func`` at FF
     - -16.9 ps (top only)
     - +4.5 ps, tile r0c0 output into an edge stage
   * - hold, ``shift`` at FF
     - -16.9 ps (top only)
     - +4.9 ps, the same path

The other modes and corners were not run again for this record. The bad
case ``flat_timing_output_delay`` still fails (-1,122.8 ps in ``func`` at
SS).
