Release 1.7: spare cells, decap, output arcs at the pin, scan hold on its branch
================================================================================

Run release-1.7 built both levels with ``make signoff`` from a clean clone
with an empty ``build/`` and an empty home folder, in a checkout where the
lock check applies. It was started at 00:28 on commit 5a8e05b. At 01:20,
while the tile was in detailed routing and before the cluster's build had
begun, the clone was brought forward to commit aed0ad8, which changes the
cluster's tree stage (the spare flip-flops' trunk), documents, run records
and the pending list, which it empties; no
stage that had run or was running reads a changed file. The cluster was
therefore built from aed0ad8's flow, and the tile's files are those that a
clean run of aed0ad8 makes.

Both levels' sign-offs inside ``make signoff`` failed the ``record`` check
alone, because ``runs/signoff.csv`` still held release 1.6.1's figures and
the spares moved the cell area by more than 2%. Each level was then run
with ``--record`` on the same build, the file was committed (b82f982 for
the tile, 6cc8386 for the cluster), and both levels passed sign-off
and ``--release`` on that build.

.. code-block:: text

   FAIL signoff_tile SIGNOFF FAIL tile (not signed off): 28 passed; failed: record; ...
   FAIL signoff_cluster SIGNOFF FAIL cluster (not signed off): 30 passed; failed: record; ...
   fail cell_area_um2: 3940.4, recorded as 3852.7 (within 77.1)
   fail cell_area_um2: 4933.1, recorded as 4730.4 (within 94.6)
   fail wire_length_um: 2.4764e+05, recorded as 2.4042e+05 (within 4.81e+03)

Commands and verdicts
---------------------

.. list-table::
   :header-rows: 1

   * - command
     - wall time
     - verdict
   * - ``make signoff``
     - 00:28 to 05:18
     - builds and all 15 project checks pass; both sign-offs fail ``record`` only
   * - tile flow and views (inside ``make signoff``)
     - 00:28 to 01:29, at 8 threads
     - setup +25.1 ps, hold +10.3 ps on the flow's extraction, 1 net routed again by the fix stage
   * - cluster flow (inside ``make signoff``)
     - 01:30 to 04:21, at 8 threads
     - ECO: two routes with 0 router violations each, then 39 threshold swaps
   * - ``signoff run signoff/tile.toml --record``
     - 01:50 to 02:04, at 4 threads beside the cluster's flow
     - ``SIGNOFF PASS tile: 28 passed``, record not applicable while recording
   * - ``signoff run signoff/tile.toml`` (after b82f982)
     - 02:07 to 02:21, at 4 threads
     - ``SIGNOFF PASS tile: 29 passed``
   * - ``signoff run signoff/tile.toml --release``
     - 02:21 to 02:35, at 4 threads
     - ``SIGNOFF PASS tile: 29 passed``
   * - ``signoff run signoff/cluster.toml`` (inside ``make signoff``)
     - 04:21 to 04:41, at 12 threads
     - ``SIGNOFF FAIL cluster: 30 passed; failed: record``
   * - ``signoff run signoff/cluster.toml --record``
     - 04:52 to 05:25, at 10 threads beside the project checks
     - ``SIGNOFF PASS cluster: 30 passed``, record not applicable while recording
   * - ``signoff run signoff/cluster.toml --release`` (on d0efab7, after 6cc8386)
     - 05:27 to 06:04, at 10 threads beside the hand-off
     - ``SIGNOFF PASS cluster: 31 passed``
   * - ``make handoff HANDOFF_UPDATE_LEVELS=0``, the levels as built
     - 05:27 to 06:09, at 2 threads beside the cluster's ``--release``
     - 30 files and the manifest, ``handoff_views`` and ``handoff_arcs`` pass (worst delay 0.28 ps at 10 fF and 0.56 ps at 30 fF, worst slew 1.48 ps)

At 04:21 a ``make -B spare-tables spare-images`` in the clone began to
rebuild the tile's stages, since ``-B`` also remakes the tables' inputs. It
was stopped at 04:50 in the tile's detailed route. The tile's final
database, GDS, parasitics and views had not been touched (their files keep
their times of 01:07 to 01:29), and the rebuilt ``1_synth.v``,
``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb`` and ``5_1_grt.odb`` are
byte for byte those of development run release-1.7-dev4, made from the
same flow files. The tile's ``5_route.log`` of this run was lost. The
tables and pictures were then written by the recipes' own commands, with
no make.

Spare clocks
------------

The cluster's tree now clocks the 92 spare flip-flops from a trunk of
their own (trial ``cluster-spare-trunk`` in ``runs/release_1_7_dev.rst``).
Sign-off's clock slew fell from 43.1 ps in release 1.6.1 and 201.6 ps in
release-1.7-dev4 to 32.8 ps, with no clock pin over 60 ps. On the routed
top a spare flip-flop can be clocked well before the register that its
scan output feeds, and the worst hold after the route was such a scan
path, which the ECO's scan-input repair took up:

.. code-block:: text

   5_eco: routed WNS -28.3 ps, hold -52.8 ps, 3 slew and capacitance misses
   Startpoint: spare_2_flop_1   clock network delay 632.9
   Endpoint: u_cfg_image.boundary_width[9]$_SDFFE_PN0P_/SI   clock network delay 768.9
   5_eco: extracted again, WNS 23.2 ps, hold 14.3 ps

The control branches also came out nearer the mean after the route than in
release-1.7-dev4 (columns 0 to 3 at -54.7, -58.6, -50.6 and -50.4 ps,
against -68 to -73 ps there and -48 to -56 ps in release 1.6.1), and the
ECO's first route left +23.2 ps against +4.4 ps in release-1.7-dev4. Between
the two the flow changed only in the spare clocks and in the tile's route
fix, which routes one net again, so the spare flip-flops on long leaf nets
are the likeliest cause of the earlier branches there. That was not tried
alone.

Cluster setup
-------------

Setup at SS in ``func`` is +26.0 ps, against +40.4 ps in release 1.6.1. The
limiting path is the same, the channel enable of column 0 into tile r0c0:

.. code-block:: text

   u_power_seq.channel_open[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    67.1
   rebuffer3882/Y (BUFx6f_ASAP7_75t_SL)                           22.1
   u_power_seq.g_123/Y (INVx8_ASAP7_75t_SL)                       15.3
   wire8137/Y (BUFx16f_ASAP7_75t_SL)                              78.0
   place3088/Y (BUFx12f_ASAP7_75t_SL)                             58.0
   place3086/Y (BUFx12f_ASAP7_75t_SL)                             22.3
   g_1659/Y (OA21x2_ASAP7_75t_SL)                                 74.4
   u_tile_r0c0/s_out_ready[3] (tile)                  slack       26.0

After its last route the ECO read +26.0 ps, against +29.0 ps in release
1.6.1. There the last step's threshold swaps took the path to +40.2 ps,
chiefly by swapping the hold buffer ``hold4955`` and ``rebuffer3896`` on
it. Here no hold buffer is on the path, since scan-input hold is now
repaired on the scan branch, and every cell of the path is already SLVT,
so the 39 swaps of the last step gained nothing on it:

.. code-block:: text

   5_eco: extracted after the last route, WNS 26.0 ps, hold 14.8 ps
   5_eco: threshold swaps after the last route, WNS 26.0 -> 26.0 ps, hold 14.8 ps

Setup in ``off`` is +40.7 ps and flat setup at SS is +33.7 ps, both above
release 1.6.1's. The margin in ``func`` stays above 20 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.6.1
     - release-1.7
   * - tile setup at SS, hold at FF
     - +21.3 ps, +8.6 ps
     - +24.7 ps, +10.3 ps
   * - tile static IR, SLVT share, power
     - 0.157%, 6.2%, 10.82 mW
     - 0.180%, 5.8%, 10.90 mW
   * - tile cells, with and without spares (taps and fill aside)
     - 28,575
     - 29,663 and 29,447
   * - tile cell area, utilization with and without spares
     - 3,852.7 um2, 54.4%
     - 3,940.4 um2, 55.6% and 55.3%
   * - cluster setup at SS in ``func``, ``off``, ``shift``
     - +40.4, +40.4, +215.8 ps
     - +26.0, +40.7, +205.4 ps
   * - cluster hold at FF
     - +13.6 ps
     - +14.8 ps
   * - cluster clock slew at TT, port registers from the mean
     - 43.1 ps, 38.0 ps
     - 32.8 ps, 41.1 ps
   * - cluster worst slew
     - 293.0 ps
     - 293.9 ps
   * - cluster static IR, VDD, VDD_ARR, VSS
     - 1.11%, 0.54%, 0.81%
     - 1.18%, 0.55%, 0.81%
   * - cluster power, leakage
     - 102.6 mW, 32.0 uW
     - 104.3 mW, 34.2 uW
   * - top cell area, cells with and without spares
     - 4,735.5 um2, 33,999
     - 4,933.1 um2, 35,846 and 34,742
   * - SLVT share, tile, top and whole
     - 6.2%, 2.1%, 5.7%
     - 5.8%, 2.1%, 5.3%
   * - flat setup at SS, hold at FF
     - +21.4 ps, +8.6 ps
     - +33.7 ps, +10.3 ps
   * - hand-off arcs, worst difference
     - 3.75 ps at 10 fF (11.02 ps at 30 fF)
     - 0.28 ps at 10 fF (0.56 ps at 30 fF)

Static IR rose at the tile and on the cluster's VDD, with both levels'
power (10.90 against 10.82 mW, 104.3 against 102.6 mW); the worst points
are the tile's ``delaybuf_1_clk`` and the top's
``clkbuf_6_7__f_clock_south``. The shares of the spares, the spare trunk
and the decap in that rise were not measured.

The top's cell counts include the eight tiles, and its cell area leaves
out taps, filler and decap, as sign-off counts them. The flat figures are
``flat_timing``'s; the flat hold through a tile output, read in a session
of its own for release 1.6.1, was not read again.

Spares and decap
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - cluster
   * - spare groups, cells, area
     - 9, 216, 23.5 um2
     - 46, 1,104, 120.1 um2
   * - share of the level's cells and cell area
     - 0.73%, 0.60%
     - 3.1%, 2.43%
   * - worst reach of a cell to a complete group
     - 26.5 um
     - 27.6 um
   * - decap cells, area, share of free area
     - 13,466, 1,577.9 um2, 0.498
     - 50,152, 10,357.4 um2, 0.499
   * - decap by rail
     - VDD_ARR and VSS 1,577.9 um2
     - VDD and VSS 10,357.4 um2

The tile's decap went 97.5 um2 beside clock cells, 595.0 um2 in the PE and
885.4 um2 elsewhere. The kit's Liberty has no decap cell, so the power
figures count no decap leakage. The tile's fix stage and the
cluster's two ECO routes ended with 0 router violations, and DRC and LVS
passed at both levels with decap in.

.. image:: tile_route_spares.png
   :width: 400
   :alt: routed tile of release-1.7 with its nine spare groups outlined in red

.. image:: cluster_route_spares.png
   :width: 550
   :alt: routed cluster of release-1.7 with its 46 spare groups outlined in red

Checksums
---------

A later metal-only fix starts from these files; ``sha256sum`` of the
build:

.. code-block:: text

   e9b9772481841c92056efc069691bf23fe8f6fb30c9c353c31b523c5aeaeca22  build/tile/final.odb
   09dee2023d43c3f4e365ca2562b6b20aa7bd5271607a3138292867610240eb92  build/tile/final.gds
   0a8a558e63d7406dc329cb2f0e186b10de2ca25e2b659ef637610b8f778fa38d  build/cluster/final.odb
   830eb4e9ded9b695695a58918668374bfc2241a098d235670ca0942356150918  build/cluster/final.gds

Not done
--------

The tile's ``5_route.log`` of this run was lost as said above. The flat
hold through a tile output was not read in a session of its own. The
spare check's connection item will fail once a fix uses a spare, since it
has no list of used groups. The cluster's ``func`` setup margin stays
below release 1.6.1's, for the cause given above.
