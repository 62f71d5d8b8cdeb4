Release 1.0: both levels from one clean rebuild
===============================================

Run release-1.0 built commit e32f850 (RTL 89fc2ab) from a clean clone with
an empty ``build/`` and an empty home folder. The tile is signed off. The
cluster is not: it misses setup at SS by 23.7 ps on one channel enable and
by 1.9 ps on one loader path, and flat timing shows the same two paths.

Commands and verdicts
---------------------

.. list-table::
   :header-rows: 1

   * - command
     - wall time
     - verdict
   * - ``make signoff``
     - 219 min (15:53 to 19:32), exit 2
     - tile and cluster built to GDS; every project check passes except flat timing
   * - ``signoff run signoff/tile.toml`` (inside ``make signoff``)
     - 11 min at 6 threads, beside the cluster's flow
     - ``SIGNOFF PASS tile: 28 passed``
   * - ``signoff run signoff/cluster.toml`` (inside ``make signoff``)
     - 29 min at 12 threads
     - ``SIGNOFF FAIL cluster (not signed off): 28 passed; failed: slack, record``
   * - ``signoff run signoff/tile.toml --release``
     - 11 min at 6 threads
     - ``SIGNOFF PASS tile: 28 passed``
   * - ``signoff run signoff/cluster.toml --release``
     - 61 min at 5 threads, beside other runs
     - ``SIGNOFF FAIL cluster (not signed off): 28 passed; failed: slack, record``
   * - ``make handoff``
     - 10 min, exit 2
     - 24 files and the manifest collected; ``handoff_views`` passes, ``handoff_arcs`` fails

The tile's ``--release`` run was started once the tile's own sign-off had
ended, while the cluster was still being built, rather than after
``make signoff`` as a whole. It read the same finished tile. Neither
level compared the lock, since the clean clone has no lock beside it; the
lock check passes in the working tree.

The hand-off's arcs check at e32f850 compared the tile's setup and hold
arcs with the tile's timing without derates, so the views that now carry
on-chip variation read up to 38.0 ps apart at SS. The check now figures the
tile's inputs with the derates and every output without them, as the views
are written. Run from the working tree on the same collected files, it
passes: the tile's arcs within 0.83 ps and the cluster's within 1.37 ps of
their extracted timing at every corner, and its bad case
``handoff_wrong_corner`` still fails.

``make signoff`` at e32f850 summed the tile's verdict up as a fail, because
it compared the whole verdict line with ``SIGNOFF PASS`` and the line goes
on with the level and its counts. Commit b114202 compares the line's start.
The tool's own lines above are the verdicts.

The stages took 42 min for the tile to GDS, 3 min for its views, and
113 min for the cluster from synthesis to its merged GDS: 37 min to the
routed database after global routing, and 41 min in the ECO stage. The
project checks took 33 min.

Results against the closure run
-------------------------------

The closure run is cluster-tree-trunks (cluster) and tile-signoff-2
(tile). Sign-off figures are from each run's ``report.json``; flat timing
is from ``make checks`` on each.

.. list-table::
   :header-rows: 1

   * - class
     - cluster-tree-trunks
     - release-1.0
   * - tile sign-off
     - ``SIGNOFF PASS``, setup +6.0 ps SS, hold +7.7 ps FF
     - the same to the last digit; the route picture is byte-identical
   * - cluster setup, ``func`` at SS
     - +5.1 ps
     - -23.7 ps, 5 endpoints, ``channel_open[4]`` into tile r0c0
   * - cluster setup, ``off`` at SS
     - +33.0 ps (flat)
     - -1.9 ps, 2 endpoints, ``u_cfg_loader.running`` into the image
   * - cluster hold, every mode at FF
     - +10.8 ps
     - +8.1 ps
   * - electrical, SS
     - 1 pin over, 320.6 ps at the port buffer of ``scan_in[8]``
     - 0 pins over, worst 292.7 ps
   * - clock slew at TT, port registers at SS
     - 34.4 ps, 41.4 ps from the mean
     - 38.3 ps, 45.9 ps from the mean
   * - static IR, VDD / VDD_ARR / VSS
     - 1.34 / 0.57 / 0.90%
     - 1.28 / 0.57 / 0.85%
   * - DRC, LVS, faults
     - pass
     - pass
   * - power at the stressmark
     - 104.2 mW
     - 104.3 mW
   * - flat timing setup, ``func`` at SS
     - -2.9 ps
     - -18.9 ps, TNS -213.6 ps
   * - flat timing hold, worst of every mode and corner
     - -16.9 ps, read against the wrong mean
     - +4.3 ps, tile r1c0 into an edge stage at FF
   * - placed cells of the top
     - 33,451
     - 33,965

Three changes separate the runs: long wires split at placement (the slew
miss closed), flat timing reading sign-off's own constraints (the hold
misses were its reference, see the views record), and tile views that carry
on-chip variation on their setup and hold arcs.

The setup misses
----------------

The flow's own extracted timing before the ECO stage read -18.1 ps on a
boundary input and -6.3 ps of hold, and 12 slew misses:

.. code-block:: text

   5_eco: routed WNS -18.1 ps, hold -6.3 ps, 12 slew and capacitance misses
   [INFO RSZ-0032] Inserted 57 hold buffers.
   [INFO RSZ-0032] Inserted 151 hold buffers.
   6_final: WNS -23.7 ps, TNS -55.4 ps, hold 8.1 ps (func, worst of both corners)

The ECO met the boundary input path but left the channel enable of tile
r0c0 with two hold buffers at its driver:

.. code-block:: text

   683.4 ^ u_power_seq.channel_open[4]$_DFF_P_/CLK
   747.4 ^ u_power_seq.channel_open[4]$_DFF_P_/QN
   780.1 ^ hold10561/Y (BUFx2_ASAP7_75t_R)
   809.9 ^ hold10435/Y (BUFx2_ASAP7_75t_R)
   ...
  1055.6 v u_tile_r0c0/s_out_ready[2] (tile)
         -23.7   slack (VIOLATED)

By their numbers, ``hold10435`` came from the ECO's first hold round
(margin 5 ps, setup kept) and ``hold10561`` from the second, the round for
the scan inputs. That round lifts the scan inputs' false path and repairs
hold to 12 ps with setup misses allowed, and it applies to every path, not
only to the scan inputs. Both rounds judged setup on the parasitics of
the wires before they were cleared and routed again. After
this release the second round keeps the setup of every other path and
leaves out only the scan inputs' functional-period setup. That change
reruns the cluster from placement and has not yet been built from a clean
checkout.

Worst paths as sign-off reports them
------------------------------------

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup at SS
     - hold at FF
   * - tile, ``func``
     - +6.0 ps, ``n_out_ready[3]`` to ``u_pe_cmac.u_buffer.ready_q[0]``
     - +7.7 ps, retiming stage 27 of port 4 to stage 4 of port 2 (scan input)
   * - tile, ``off``
     - +37.5 ps, ``u_cfg_ring.active[8]`` to the PE buffer
     - +7.7 ps, the same path
   * - tile, ``shift``
     - +4,356 ps, ``n_out_ready[3]`` to the PE buffer's ready
     - +7.7 ps, the same path
   * - cluster, ``func``
     - -23.7 ps, ``u_power_seq.channel_open[4]`` to ``u_tile_r0c0/s_out_ready[2]``
     - +8.1 ps, ``u_cfg_image.read_select[44]`` to ``read_select[18]`` (scan input)
   * - cluster, ``off``
     - -1.9 ps, ``u_cfg_loader.running`` to ``u_cfg_image.image[2399]``
     - +8.1 ps, the same path
   * - cluster, ``shift``
     - +228.5 ps, ``pwr_req`` to its synchronizer
     - +8.1 ps, the same path

Project checks
--------------

Every check of ``doc/signoff.rst`` ran on the release build. All pass
but flat timing: isolation (no unknown over 7,434 isolated cycles),
reset outputs at both levels, clock trees (tile links within 64.9 ps),
SLVT share (tile 21.8%, top 2.3%, whole 19.3%), utilization (tile 54.4%),
scan shift through the tile's 4 chains and the cluster's 40, and the
floorplan checks of both levels.

The routed pictures of both levels are ``runs/tile_route.png`` and
``runs/cluster_route.png``, drawn from this build's GDS.
