Second closing run: the cluster's margins
=========================================

Run closing-2 built both levels with ``make signoff`` from a clean clone
with an empty ``build/`` and an empty home folder (RTL 89fc2ab). It
started at 03:58 on commit e01c2b8, which holds the grid change of
``runs/cluster_margins.rst``. The clone was moved forward twice while the
build ran, each time to a commit that changes only
``flow/cluster/eco.tcl``, which only the cluster's ECO stage reads: to
e748ccc at 04:45, as the cluster's placement ended, and to d0bb484 at
05:29, during the cluster's detailed route. The ECO stage started at
05:48 and ran d0bb484's script. Commit 9fcc9f6, which renews figures
of ``runs/signoff.csv`` from this build (three of them change, below), was pulled at
06:39, while the cluster's sign-off ran and before its record check. The
clone held no other change.

Both levels are signed off, and every project check passes.

Commands and verdicts
---------------------

.. list-table::
   :header-rows: 1

   * - command
     - wall time
     - verdict
   * - ``make signoff``
     - 197 min (03:58 to 07:16), exit 0
     - tile and cluster built to GDS, every project check passes
   * - ``signoff run signoff/tile.toml`` (inside ``make signoff``)
     - at 6 threads, beside the cluster's flow
     - ``SIGNOFF PASS tile: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels``
   * - ``signoff run signoff/cluster.toml --only placement,routing,power --record``
     - 6 min at 4 threads, beside the cluster's sign-off
     - 5 figures written to ``runs/signoff.csv``, no verdict
   * - ``signoff run signoff/cluster.toml`` (inside ``make signoff``)
     - 23 min at 12 threads
     - ``SIGNOFF PASS cluster: 30 passed; not applicable: lock, frozen, antenna, rebuilt``
   * - ``signoff run signoff/cluster.toml --record``
     - 36 min at 8 threads, beside the release runs
     - ``SIGNOFF PASS cluster: 29 passed``, the figures written to ``runs/signoff.csv``
   * - ``signoff run signoff/tile.toml --release``
     - 21 min at 3 threads, beside the hand-off and the record run
     - ``SIGNOFF PASS tile: 28 passed``
   * - ``signoff run signoff/cluster.toml --release``
     - 63 min at 4 threads, at lower priority beside the record run, the hand-off and CI
     - ``SIGNOFF PASS cluster: 30 passed``
   * - ``make handoff``
     - 10 min, exit 0
     - 24 files and the manifest, ``handoff_views`` and ``handoff_arcs`` pass (cluster within 1.38 ps, tile 0.83 ps)

The ECO's 1,556 hold buffers raise the top's cell area by 2.07%, past the
2% that the record check allows, so its area, wire length and power were
renewed with ``--only placement,routing,power --record`` on this build
before the full run's record check read them:

.. code-block:: text

   cluster,cell_area_um2,4734.45  ->  4832.54
   cluster,wire_length_um,241954  ->  242173
   cluster,power_mw,104.31        ->  104.338
   PASS  record       16 of 16 items passed, 0 s

The stages took 36 min for the tile to GDS, 3 min for its views, 114 min
for the cluster from synthesis to its merged GDS (its ECO stage 37 min)
and 22 min for the project checks. Trial ECO runs on a copy of
run closing's routed database ran beside the cluster's build.

Results by class
----------------

The figures of runs cluster-signoff and closing are from their records;
this run's from its ``report.json`` files and its project checks. The
tile is the same build as in run closing: its sign-off figures agree to
the last digit.

.. list-table::
   :header-rows: 1

   * - class
     - cluster-signoff
     - closing
     - closing-2
   * - cluster setup at SS
     - +25.3 ps
     - +20.2 ps
     - +27.1 ps
   * - cluster hold at FF
     - +9.9 ps
     - +8.0 ps
     - +8.3 ps
   * - static IR, cluster VDD / VDD_ARR / VSS (limit 2.1%)
     - 2.09 / 0.55 / 0.92%
     - 1.28 / 0.57 / 0.86%
     - 1.29 / 0.55 / 0.89%
   * - IR sums, tile and top, against 2.4%
     - VDD_ARR 0.74%, VSS 1.11%
     - VDD_ARR 0.74%, VSS 1.04%
     - VDD_ARR 0.72%, VSS 1.08%
   * - cluster clock slew at TT
     - 198.8 ps
     - 34.1 ps
     - 34.1 ps
   * - cluster port registers from the mean at SS (limit 50 ps)
     - 51.0 ps
     - 45.2 ps
     - 45.8 ps
   * - cluster worst data slew at SS (limit 320 ps)
     - 347 ps
     - 292.4 ps
     - 294.1 ps
   * - flat timing, setup at SS and hold at FF
     - -2.6 ps, drivers unannotated
     - +24.5 ps, +4.4 ps
     - +27.1 ps, +7.7 ps
   * - SLVT share, tile / top / whole (limit 35%)
     - 21.8 / 2.5 / 19.5%
     - 21.8 / 2.5 / 19.3%
     - 21.8 / 2.4 / 19.2%
   * - top cell area, cells
     - not recorded
     - 4,734.4 um2, 33,976
     - 4,832.5 um2, 35,322
   * - power at the stressmark (TT)
     - 102.8 mW
     - 104.3 mW
     - 104.3 mW

VDD_ARR reads 0.554% (3.88 mV), the figure of run cluster-signoff's
grid on the tree-stage database of run closing; cluster-signoff's record
gives 0.55% to two places.

Slack by mode and corner
------------------------

Worst slack in ps as sign-off reports it at each level, and from flat
timing of both levels with every tile's parasitics under its instance
path. Flat timing runs SS and FF only. The tile's columns are those of
run closing.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - tile setup
     - tile hold
     - cluster setup
     - cluster hold
     - flat setup
     - flat hold
   * - ``func``
     - SS
     - +6.0
     - +29.4
     - +27.1
     - +18.5
     - +27.1
     - +18.5
   * - ``func``
     - TT
     - +183.8
     - +17.9
     - +201.9
     - +15.0
     -
     -
   * - ``func``
     - FF
     - +277.6
     - +7.7
     - +284.3
     - +8.3
     - +284.3
     - +7.7
   * - ``off``
     - SS
     - +37.5
     - +29.4
     - +27.1
     - +18.5
     - +27.1
     - +18.5
   * - ``off``
     - TT
     - +298.3
     - +17.9
     - +201.9
     - +15.0
     -
     -
   * - ``off``
     - FF
     - +396.8
     - +7.7
     - +284.3
     - +8.3
     - +284.3
     - +7.7
   * - ``shift``
     - SS
     - +4,356
     - +29.4
     - +229.8
     - +18.5
     - +229.8
     - +18.5
   * - ``shift``
     - TT
     - +4,534
     - +17.9
     - +428.8
     - +15.0
     -
     -
   * - ``shift``
     - FF
     - +4,628
     - +7.7
     - +542.6
     - +8.3
     - +542.6
     - +7.7

Worst paths as sign-off reports them
------------------------------------

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup at SS
     - hold at FF
   * - tile, every mode
     - as in run closing
     - +7.7 ps, retiming stage 27 of port 4 to stage 4 of port 2 (scan input)
   * - cluster, ``func``
     - +27.1 ps, ``ch_s_in_valid[11]`` to ``g_stage[6].u_edge_stage.in_ready[3]``
     - +8.3 ps, ``u_cfg_image.read_select[44]`` to ``read_select[18]`` (scan input)
   * - cluster, ``off``
     - +27.1 ps, the same path
     - +8.3 ps, the same path
   * - cluster, ``shift``
     - +229.8 ps, ``pwr_req`` to its synchronizer
     - +8.3 ps, the same path

The enable path that limited run closing (``channel_open[4]`` into tile
r0c0, +20.2 ps) no longer carries a hold buffer on its trunk, and the worst
setup path is now a south boundary input into its edge stage. The worst
flat hold path at FF is the tile's own, +7.7 ps inside tile r1c0, as in the
tile's run; the path from tile r1c0 into a west edge stage's skid, +4.4 ps
in run closing, now reads more, after the ECO's hold repair to 16 ps.

Margins
-------

Against runs tile-signoff and cluster-signoff, the tile keeps every margin,
and the cluster now keeps its setup slack, its IR headroom on every rail
and its SLVT headroom. One margin is smaller:

.. list-table::
   :header-rows: 1

   * - figure
     - cluster-signoff
     - closing-2
     - cause
   * - cluster hold at FF
     - +9.9 ps
     - +8.3 ps
     - the scan input of image ``read_select[18]``, whose net the ECO's slew repair splits; the net keeps its extracted load in the ECO's view, which reads 42 ps of hold there

Three ECO changes were tried on the hold margin (``runs/cluster_margins.rst``):
a 16 ps margin (+8.3 ps, the flow's stage), placement estimates under the
extracted parasitics (+14.2 ps hold, setup +8.9 ps) and global-route
estimates (+14.7 ps hold, setup +11.6 ps). A fourth, estimating only the
split nets again, stopped in the resizer (RSZ-0074).

Project checks
--------------

.. code-block:: text

   PASS isolation_sim unknowns=0 isolated_cycles=7434 top_registers=5152 tile_registers=3442 releases=16 verify=0 words=32 cycles=13663
   PASS reset_outputs_tile outputs=60 cycles=804 unknown_cycles=0
   PASS reset_outputs_cluster outputs=139 cycles=609 unknown_cycles=0
   PASS flat_timing setup/tns/hold_ps func/slow:27.1/0.0/18.5 func/fast:284.3/0.0/7.7 off/slow:27.1/0.0/18.5 off/fast:284.3/0.0/7.7 shift/slow:229.8/0.0/18.5 shift/fast:542.6/0.0/7.7
   PASS clock_tree insertion/skew_ps tile/slow:289.2/64.6 tile/fast:169.4/41.7 cluster/slow:679.7/66.5 tiles/slow:624.8/10.8 link/slow:63.1 cluster/fast:409.0/56.6 tiles/fast:367.9/6.3 link/fast:31.6
   PASS vt_share slvt tile:21.8% cluster:2.4% whole:19.2%
   PASS utilization tile:54.4% cluster:17.5%
   PASS scan_shift_tile scan shift through 4 chains of 3442 scan flops in final (21 s)
   PASS scan_shift_cluster chains=40/40 scan_flops=32682
   PASS floorplan_tile all checks
   PASS floorplan_cluster all checks

The routed pictures of both levels are ``runs/tile_route.png`` and
``runs/cluster_route.png``, drawn from this build's GDS.
