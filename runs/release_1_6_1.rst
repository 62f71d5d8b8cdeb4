Release 1.6.1: the cluster's setup after the last route
=======================================================

Run release-1.6.1 built both levels with ``make signoff`` from a clean
clone of commit 1488423, with an empty ``build/`` and an empty home folder,
in a checkout where the lock check applies, and ran to its end without a
stop or a change of commit. It differs from run release-1.6 only in the
cluster's ECO stage. Its second round now repairs setup on the extraction
after the first route before it routes again, as in trial
cluster-eco-second-setup, and the stage ends with a repair by threshold
swaps on the extraction after its last route, written to the routed
database with no route after it.

.. code-block:: text

   PASS signoff_tile SIGNOFF PASS tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   PASS signoff_cluster SIGNOFF PASS cluster: 31 passed; not applicable: frozen, antenna, rebuilt

Commands and verdicts
---------------------

.. list-table::
   :header-rows: 1

   * - command
     - wall time
     - verdict
   * - ``make signoff``
     - 12:14 to 15:55 (221 min)
     - every step passes: 5 build and sign-off steps and 11 project checks
   * - ``signoff run signoff/tile.toml`` (inside ``make signoff``)
     - ended 13:02, at 6 threads beside the cluster's flow
     - ``SIGNOFF PASS tile: 29 passed``
   * - cluster ECO stage (inside ``make signoff``)
     - 13:51 to 14:57, at 8 threads
     - two routes, 0 router violations each, then 7 threshold swaps
   * - ``signoff run signoff/cluster.toml`` (inside ``make signoff``)
     - 14:59 to 15:26, at 12 threads
     - ``SIGNOFF PASS cluster: 31 passed``
   * - ``signoff run signoff/tile.toml --release``
     - 13:09 to 13:27 at 3 threads, beside the cluster's flow
     - ``SIGNOFF PASS tile: 29 passed``
   * - ``signoff run signoff/cluster.toml --release``
     - 15:19 to 16:04 at 6 threads, beside the cluster's sign-off and checks
     - ``SIGNOFF PASS cluster: 31 passed``
   * - ``make handoff``
     - 15:28 to 15:45
     - 30 files and the manifest, ``handoff_views`` and ``handoff_arcs`` pass (cluster within 3.65 ps, tile 3.75 ps)

Run release-a33135e-stopped, a clean run of commit a33135e, whose ECO
repaired setup to 44 ps before its second route and had no last step, was
started at 11:09 and stopped in its cluster's global route at 12:14, once
trial cluster-eco-second-margin had shown that margin reading +27.1 ps
after the route. Its tile had passed sign-off with the same 29 checks, and
its cluster's tree-step report is byte-identical to release-1.6.1's.

The tile's figures are those of run release-1.6 and closing-5: its report
differs from release-1.6's only in the simulation's run time.

Cause
-----

In run release-1.6 the cluster's setup at SS fell from +29.7 ps (closing-5)
to +11.1 ps on the channel enable of tile r0c0. The ECO's first round
repairs setup to 36 ps on the extracted wires and then routes the whole top
again, and that route took 23 ps from this path. Repairing setup again
before a second route did not hold either, because the route moves the path
by as much as the repair gains:

.. list-table::
   :header-rows: 1

   * - repair on the extraction after the first route
     - repaired to
     - flow's extraction after the second route
   * - trial cluster-eco-second-setup (19 threshold swaps, 2 pin swaps)
     - +36.4 ps
     - +29.0 ps
   * - trial cluster-eco-second-margin (71 threshold swaps, 2 sizes, 6 pin swaps)
     - +44.3 ps
     - +27.1 ps

Both trials started from release-1.6's database after its first route
(+13.2 ps, hold +10.0 ps) at 8 threads. In both the limiting path after
the route is the same one, with the same cells; the delays below are
cluster-eco-second-margin's:

.. code-block:: text

   u_power_seq.channel_open[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    62.0
   hold4955/Y (BUFx2_ASAP7_75t_R)                                 32.7
   rebuffer3896/Y (BUFx6f_ASAP7_75t_L)                            23.2
   u_power_seq.g_123/Y (INVx4_ASAP7_75t_SL)                       24.1
   place3083/Y (BUFx4f_ASAP7_75t_SL)                              69.3
   place3080/Y (BUFx3_ASAP7_75t_SL)                               36.6
   g_849/Y (OA21x2_ASAP7_75t_SL)                                 106.0
   u_tile_r0c0/s_out_ready[2] (tile)                 slack         27.1

``hold4955`` is a hold buffer of the first round. The enable register's
only load was then ``rebuffer3896``, which drives both the enable tree and
the scan path to ``u_power_seq.count[2]``'s scan input, so the hold repair
of that scan path put its first buffer ahead of the whole fan-out. On
cluster-eco-second-setup's database the scan path has five more hold
buffers after the split and 21.0 ps of hold at FF.

Fix
---

A threshold swap keeps a cell's outline and pins, since the kit's VT
flavours differ only in their implant layers, so the routed wires stand.
The ECO stage therefore ends with a repair by threshold swaps alone on the
extraction after its last route, to 40 ps, and makes no route after it.
The extraction has dropped the router's patches from the session's
database, so the swaps are applied by name to the routed database read
again from its file. Ending the global router's incremental session would
clear the swapped cells' wires (three nets lost theirs in a trial), so the
session is started for the swaps and left open.

Trial cluster-eco-final-swap ran this step on trial
cluster-eco-second-setup's database: 7 swaps, ``hold4955`` and
``rebuffer3896`` among them, took the flow's setup from +29.0 ps to
+40.2 ps with hold at +13.6 ps, and a DEF written from the result differs
from the routed database's only in those 7 cells' masters.

The release run's ECO repeated trials cluster-eco-second-setup and
cluster-eco-final-swap to the figure, and its last step also swapped seven
cells; their names were not compared with the trial's:

.. code-block:: text

   5_eco: extracted again, WNS 13.2 ps, hold 10.0 ps
   5_eco: extracted after the last route, WNS 29.0 ps, hold 13.6 ps
   [INFO RSZ-0051] Resized 7 instances: 0 up, 0 up match, 0 down, 7 VT
   5_eco: threshold swaps after the last route, WNS 29.0 -> 40.2 ps, hold 13.6 ps
   5_eco: 7 threshold swaps written to the routed database

The resizer's line after the swaps also says ``Swapped pins on 2
instances``. Its counters run on from the second round's repair in the
same session, whose table starts this repair at 2 pin swaps and ends it
there, so the last step swapped no pins. Sign-off reads the written
database at +40.4 ps, against the flow's +40.2 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - closing-5
     - release-1.6
     - release-1.6.1
   * - tile setup at SS, hold at FF
     - +21.3 ps, +8.6 ps
     - +21.3 ps, +8.6 ps
     - +21.3 ps, +8.6 ps
   * - tile static IR, SLVT share, power
     - 0.157%, 6.2%, 10.82 mW
     - 0.157%, 6.2%, 10.82 mW
     - 0.157%, 6.2%, 10.82 mW
   * - cluster setup at SS in ``func``, ``off``, ``shift``
     - +29.7, +45.0, +214.3 ps
     - +11.1, +38.3, +215.7 ps
     - +40.4, +40.4, +215.8 ps
   * - cluster hold at FF
     - +13.5 ps
     - +13.6 ps
     - +13.6 ps
   * - cluster clock slew at TT, port registers from the mean
     - 43.2 ps, 38.1 ps
     - 43.1 ps, 38.4 ps
     - 43.1 ps, 38.0 ps
   * - cluster worst slew
     - 286.2 ps
     - 293.0 ps
     - 293.0 ps
   * - cluster static IR, VDD, VDD_ARR, VSS
     - 1.11%, 0.54%, 0.81%
     - 1.11%, 0.54%, 0.81%
     - 1.11%, 0.54%, 0.81%
   * - cluster power, leakage, top cell area, cells
     - 102.6 mW, -, 4,715.1 um2, 33,713
     - 102.6 mW, 31.8 uW, 4,735.5 um2, 33,999
     - 102.6 mW, 32.0 uW, 4,735.5 um2, 33,999
   * - SLVT share, top and whole
     - 2.2%, 5.7%
     - 2.1%, 5.7%
     - 2.1%, 5.7%
   * - flat setup at SS, hold at FF
     - +21.4 ps, +7.4 ps
     - +15.7 ps, +8.6 ps
     - +21.4 ps, +8.6 ps
   * - flat hold at FF through a tile output
     - +7.4 ps
     - +16.2 ps
     - +16.8 ps
   * - hand-off arcs, worst difference
     - 1.27 ps (late arcs only)
     - 3.75 ps
     - 3.75 ps

The cluster's worst setup path at SS is now
``u_cfg_loader.done`` into ``u_power_seq.tile_reset_n[7]``, in ``func`` and
``off`` alike:

.. code-block:: text

   slack setup/func/SS pass 0.040353 ns (at least 0), u_cfg_loader.done$_SDFF_PP0_/QN to u_power_seq.tile_reset_n[7]$_DFF_P_/D
   slack setup/off/SS pass 0.040353 ns (at least 0), u_cfg_loader.done$_SDFF_PP0_/QN to u_power_seq.tile_reset_n[7]$_DFF_P_/D
   PASS flat_timing setup/tns/hold_ps func/slow:21.4/0.0/26.3 func/fast:261.9/0.0/8.6 off/slow:21.4/0.0/26.3 off/fast:288.9/0.0/8.6 shift/slow:215.8/0.0/26.3 shift/fast:536.6/0.0/8.6

Flat setup at SS is limited inside tile r0c1 in both ``func`` and ``off``,
from ``u_cfg_ring.active[8]`` to a PE product register, the path that
limits the tile's own sign-off in ``off`` (+21.4 ps there), and the channel
enable of tile r0c0 no longer limits it. The hold through a tile output was read as in
release-1.6, in one flat ``func`` session at FF with a report through the
tiles' output pins added.

Models
------

The tile's six models are byte-identical to release-1.6's. The cluster's
differ, and the ranges of their corrections and early tables lie within
0.5 ps of release-1.6's (``runs/release_1_6.rst`` gives the full tables);
the arcs were not compared one by one:

.. code-block:: text

   views: cluster slow func shifts, setup 532, 0.8 to 50.5 ps, hold 528, 6.2 to 46.3 ps, early delay tables 1028, -318.0 to -8.9 ps
   views: cluster fast func shifts, setup 532, 0.5 to 30.1 ps, hold 528, 3.5 to 28.0 ps, early delay tables 1028, -210.7 to -4.4 ps
   views: cluster fast shift shifts, setup 42, 3.6 to 27.0 ps, hold 42, 3.7 to 24.2 ps, early delay tables 144, -108.2 to -3.4 ps

``handoff_arcs`` gives the same worst differences as in release-1.6:

.. code-block:: text

   PASS handoff_arcs worst_delta_ps cluster/ss:3.65 cluster/tt:3.05 cluster/ff:3.25 tile/ss:2.66 tile/tt:3.22 tile/ff:3.75 over 24 ports, tolerance 4.0

Not run or not checked
----------------------

- Setup in ``off`` is +40.4 ps, 4.6 ps below closing-5's +45.0 ps. The
  last step repairs to 40 ps in the flow's own constraints, where the
  loader's ``done`` path reads +40.2 ps, and that path limits ``func`` and
  ``off`` alike at sign-off. The worst slew (293.0 ps against 286.2 ps, of
  320 ps) is as in release-1.6.
- The scan path's hold buffer ``hold4955`` still stands ahead of the
  enable tree of column 0. The last step made it faster (SLVT) rather
  than moving it onto the scan branch.
- The models' output arcs leave out the resistance of the wire from the
  driving cell to the pin under an added load, so the scan outputs read up
  to 3.75 ps early at 10 fF (Integration notes, section Hand-off views).
  The check's tolerance of 4 ps stays.
- The second round still runs two incremental global-route cycles, one
  for the setup repair and one for the hold buffers.
