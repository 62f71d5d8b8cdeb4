Fourth closing run: one uninterrupted make signoff
==================================================

Run closing-4 built both levels with ``make signoff`` from a clean clone
of commit c655646, with an empty ``build/`` and an empty home folder, and
ran to its end without a stop or a change of commit. It is the first build
with the tile's Vt recovery, the top's M5 pitch of 5.3 um and the ECO that
tunes each control branch by the setup slack of its paths
(``runs/margin_recovery.rst``). Both levels passed sign-off and every
project check passed in that one pass.

.. code-block:: text

   PASS signoff_tile SIGNOFF PASS tile: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
   PASS signoff_cluster SIGNOFF PASS cluster: 30 passed; not applicable: lock, frozen, antenna, rebuilt

Commands and verdicts
---------------------

.. list-table::
   :header-rows: 1

   * - command
     - wall time
     - verdict
   * - ``make signoff``
     - 16:04 to 19:07 (183 min)
     - every step passes (summary below)
   * - ``signoff run signoff/tile.toml`` (inside ``make signoff``)
     - ended 16:59, at 6 threads beside the cluster's flow
     - ``SIGNOFF PASS tile: 28 passed``
   * - ``signoff run signoff/cluster.toml`` (inside ``make signoff``)
     - 18:30 to 18:52 at 12 threads
     - ``SIGNOFF PASS cluster: 30 passed``
   * - ``signoff run signoff/tile.toml --release``
     - 16:59 to 17:20 at 3 threads, beside the cluster's flow
     - ``SIGNOFF PASS tile: 28 passed``
   * - ``signoff run signoff/cluster.toml --release``
     - 18:52 to 19:34 at 6 threads, beside the project checks and the hand-off
     - ``SIGNOFF PASS cluster: 30 passed``
   * - ``make handoff``
     - 18:52 to 19:03
     - 24 files and the manifest, ``handoff_views`` and ``handoff_arcs`` pass (cluster within 1.36 ps, tile 0.46 ps)
   * - ``.ci/run`` on a clean clone of c655646
     - 16:40 to 16:57
     - passes in 16 min 59 s

The tile's stages up to the routed database have the same inputs as in
run closing-3 and ran at the same thread count. Its Vt recovery printed
the same line as trial tile-vt-recover on closing-3's routed tile, and the
tile's sign-off figures equal the trial's:

.. code-block:: text

   5_vt: above 100 ps, 4577 SLVT cells to LVT: setup 20.7 ps (was 20.4), hold 8.6 ps (was 8.6), 0 slew and capacitance misses (was 0)

The cluster's ECO chose these roots and buffers for the control branches:

.. code-block:: text

   5_eco: routed WNS -10.1 ps, hold -7.8 ps, 1 slew and capacitance misses
   5_eco: clock_controls_0 -47.9 ps from the mean, root BUFx8_ASAP7_75t_SL, 1 delay buffers (BUFx6f_ASAP7_75t_SL), now -37.6 ps with 11.6 ps of setup slack
   5_eco: clock_controls_1 -52.4 ps from the mean, root BUFx8_ASAP7_75t_L, 1 delay buffers (BUFx6f_ASAP7_75t_SL), now -38.6 ps with 61.5 ps of setup slack
   5_eco: clock_controls_2 -54.0 ps from the mean, root BUFx10_ASAP7_75t_R, 1 delay buffers (BUFx6f_ASAP7_75t_SL), now -36.9 ps with 63.3 ps of setup slack
   5_eco: clock_controls_3 -56.2 ps from the mean, root BUFx6f_ASAP7_75t_SL, 2 delay buffers (BUFx6f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL), now -38.7 ps with 73.5 ps of setup slack
   5_eco: 0 router violations
   5_eco: extracted again, WNS 23.9 ps, hold 13.8 ps

Results by class
----------------

The figures of runs tile-signoff, cluster-signoff and closing-3 are from
their records, this run's from its ``report.json`` files and its project
checks.

.. list-table::
   :header-rows: 1

   * - class
     - tile-signoff, cluster-signoff
     - closing-3
     - closing-4
   * - tile setup at SS, hold at FF
     - +6.0 ps, +7.7 ps
     - +21.0 ps, +8.6 ps
     - +21.3 ps, +8.6 ps
   * - tile static IR (limit 0.3%)
     - 0.19%
     - 0.16%
     - 0.157%
   * - cluster setup at SS
     - +25.3 ps
     - +17.5 ps
     - +23.9 ps
   * - cluster hold at FF
     - +9.9 ps
     - +14.6 ps
     - +13.8 ps
   * - static IR, cluster VDD / VDD_ARR / VSS (limit 2.1%)
     - 2.09 / 0.55 / 0.92%
     - 1.35 / 0.56 / 1.13%
     - 1.11 / 0.54 / 0.81%
   * - IR sums, tile and top, against 2.4%
     - VDD_ARR 0.74%, VSS 1.11%
     - VDD_ARR 0.71%, VSS 1.29%
     - VDD_ARR 0.70%, VSS 0.97%
   * - cluster clock slew at TT (limit 60 ps)
     - 198.8 ps
     - 29.3 ps
     - 43.2 ps
   * - cluster port registers from the mean at SS (limit 50 ps)
     - 51.0 ps
     - 41.5 ps
     - 38.6 ps
   * - cluster worst data slew at SS (limit 320 ps)
     - 347 ps
     - 291.7 ps
     - 293.3 ps
   * - flat timing, setup at SS and hold at FF
     - -2.6 ps, drivers unannotated
     - +21.7 ps, +8.0 ps
     - +21.4 ps, +6.4 ps
   * - SLVT share, tile / top / whole (limit 35%)
     - 21.8 / 2.5 / 19.5%
     - 22.3 / 2.0 / 19.6%
     - 6.2 / 2.0 / 5.7%
   * - top cell area, cells
     - not recorded
     - 4,730.4 um2, 33,928
     - 4,715.0 um2, 33,712
   * - power at the stressmark (TT)
     - 102.8 mW
     - 104.5 mW
     - 102.6 mW

Slack by mode and corner
------------------------

Worst slack in ps as sign-off reports it at each level, and from flat
timing of both levels with every tile's parasitics under its instance
path. Flat timing runs SS and FF only.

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
     - +21.3
     - +26.4
     - +23.9
     - +18.6
     - +21.4
     - +18.6
   * - ``func``
     - TT
     - +76.2
     - +16.0
     - +205.1
     - +16.4
     -
     -
   * - ``func``
     - FF
     - +106.9
     - +8.6
     - +271.9
     - +13.8
     - +271.9
     - +6.4
   * - ``off``
     - SS
     - +21.4
     - +26.4
     - +23.9
     - +18.6
     - +21.4
     - +18.6
   * - ``off``
     - TT
     - +76.2
     - +16.0
     - +205.1
     - +16.4
     -
     -
   * - ``off``
     - FF
     - +106.9
     - +8.6
     - +288.9
     - +13.9
     - +288.9
     - +8.6
   * - ``shift``
     - SS
     - +4,371
     - +26.4
     - +214.7
     - +18.6
     - +214.7
     - +18.6
   * - ``shift``
     - TT
     - +4,545
     - +16.0
     - +417.0
     - +16.4
     -
     -
   * - ``shift``
     - FF
     - +4,637
     - +8.6
     - +535.3
     - +13.9
     - +535.3
     - +6.8

Worst paths as sign-off reports them
------------------------------------

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup at SS
     - hold at FF
   * - tile, ``func``
     - +21.3 ps, ``n_out_ready[3]`` to the PE buffer's ``count[1][1]``
     - +8.6 ps, ``u_tile_config.routed[1]`` to ``hit[95]`` (scan input)
   * - tile, ``off``
     - +21.4 ps, ``u_cfg_ring.active[8]`` to ``u_pe_cmac.u_products.partial_re_high[20]``
     - +8.6 ps, the same path
   * - tile, ``shift``
     - +4,371 ps, ``n_out_ready[3]`` to the PE buffer's ``count[1][1]``
     - +8.6 ps, the same path
   * - cluster, ``func``
     - +23.9 ps, ``u_cfg_loader.done`` to ``u_power_seq.tile_reset_n[7]``
     - +13.8 ps, ``u_tile_r0c2/n_out_data[8]`` to ``g_stage[2].u_edge_stage.skid_data[8]``
   * - cluster, ``off``
     - +23.9 ps, the same path
     - +13.9 ps, ``ch_w_out_ready[4]`` to ``g_stage[11].u_edge_stage.skid_valid[0]``
   * - cluster, ``shift``
     - +214.7 ps, ``pwr_req`` to its synchronizer
     - +13.9 ps, the same path as in ``off``

The limiting cluster path has moved from the channel enables into the
tiles to a path into a control register. ``tile_reset_n[7]`` hangs on the
control branch of column 3, whose root the ECO made an SLVT BUFx6f behind
two SLVT delay buffers. The ECO judged each choice by the setup slack of
the paths that leave the branch's registers (73.5 ps there), not of those
that end on them, and the faster root clocks ``tile_reset_n[7]`` earlier:

.. code-block:: text

   1.5388 v u_power_seq.tile_reset_n[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  data arrival
   1.6198 ^ clock_controls_3_root/Y (BUFx6f_ASAP7_75t_SL)
   1.6211 ^ u_power_seq.tile_reset_n[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.0239   slack (MET)

The enable path of column 0 into tile r1c0, which limited closing-3 at
+17.5 ps, is no longer among the worst five.

Flat hold reads +6.4 ps at FF on the tile output ``n_out_data[8]`` of tile
r0c2 into the north edge stage, which the cluster's sign-off reads at
+13.8 ps through the tile's fast timing model. The model's earliest
clock-to-output at that port is 7.4 ps later than the flat netlist's, so
the top's hold repair, which works from the model, stopped short there.
Closing-3 read +8.0 ps flat on another path.

Margins
-------

Against runs tile-signoff and cluster-signoff, the tile gains 15 ps of
setup, 0.9 ps of hold, 0.03 points of IR headroom and 15.6 points of SLVT
headroom, and the cluster gains hold (+13.8 against +9.9 ps), IR headroom
on every rail (VDD 1.11 against 2.09%, VDD_ARR 0.54 against 0.55%, VSS
0.81 against 0.92%) and SLVT headroom (whole cluster 5.7 against 19.5%).
One figure is worse:

.. list-table::
   :header-rows: 1

   * - figure
     - cluster-signoff
     - closing-4
     - cause
   * - cluster setup at SS
     - +25.3 ps
     - +23.9 ps
     - the ECO's choice for control branch 3 weighed only the paths leaving the branch, and its fast root clocks ``tile_reset_n[7]`` early; the paths ending on a branch belong in the same measure

Flat hold at FF fell from +8.0 ps in closing-3 to +6.4 ps, on a tile
output whose early clock-to-output the tile's fast model gives 7.4 ps
late. The cluster-signoff run had no flat figure to compare.

The cluster's clock slew at TT rose from 29.3 to 43.2 ps, at
``u_power_seq.stage_clear[0]``, a control register, within the 60 ps limit.

Project checks
--------------

.. code-block:: text

   PASS tile_finish built
   PASS tile_views built
   PASS signoff_tile SIGNOFF PASS tile: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
   PASS cluster_finish built
   PASS signoff_cluster SIGNOFF PASS cluster: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   PASS isolation_sim unknowns=0 isolated_cycles=7434 top_registers=5152 tile_registers=3442 releases=16 verify=0 words=32 cycles=13663
   PASS reset_outputs_tile outputs=60 cycles=804 unknown_cycles=0
   PASS reset_outputs_cluster outputs=139 cycles=609 unknown_cycles=0
   PASS flat_timing setup/tns/hold_ps func/slow:21.4/0.0/18.6 func/fast:271.9/0.0/6.4 off/slow:21.4/0.0/18.6 off/fast:288.9/0.0/8.6 shift/slow:214.7/0.0/18.6 shift/fast:535.3/0.0/6.8
   PASS clock_tree insertion/skew_ps tile/slow:294.7/57.5 tile/fast:172.6/34.2 cluster/slow:697.0/67.8 tiles/slow:659.0/4.2 link/slow:60.2 cluster/fast:416.5/45.4 tiles/fast:389.1/2.8 link/fast:30.3
   PASS vt_share slvt tile:6.2% cluster:2.0% whole:5.7%
   PASS utilization tile:54.4% cluster:17.1%
   PASS scan_shift_tile scan shift through 4 chains of 3442 scan flops in final (21 s)
   PASS scan_shift_cluster chains=40/40 scan_flops=32682
   PASS floorplan_tile all checks
   PASS floorplan_cluster all checks

Not run
-------

No trial of this run's ECO weighed the paths into a branch's registers;
the next change does. Flat timing is SS and FF only. The Vt recovery was
judged at the tile only; flat timing and the cluster's sign-off read its
arcs through the rebuilt views.
