Fifth closing run: the control branches judged from both sides
==============================================================

Run closing-5 built both levels with ``make signoff`` from a clean clone
of commit d34deaf, with an empty ``build/`` and an empty home folder, and
ran to its end without a stop or a change of commit. It differs from run
closing-4 only in the cluster's ECO: each control branch is now judged by
the worse of the setup slack into and out of its registers, and the first
round repairs setup to 36 ps in place of 30 ps (trial
cluster-eco-two-sided-36, ``runs/margin_recovery.rst``). Both levels passed
sign-off and every project check passed in that one pass.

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
     - 20:40 to 23:32 (172 min)
     - every step passes (summary below)
   * - ``signoff run signoff/tile.toml`` (inside ``make signoff``)
     - ended 21:29, at 6 threads beside the cluster's flow
     - ``SIGNOFF PASS tile: 28 passed``
   * - ``signoff run signoff/cluster.toml`` (inside ``make signoff``)
     - ended 23:13, at 12 threads
     - ``SIGNOFF PASS cluster: 30 passed``
   * - ``signoff run signoff/tile.toml --release``
     - 21:30 to 21:52 at 3 threads, beside the cluster's flow
     - ``SIGNOFF PASS tile: 28 passed``
   * - ``signoff run signoff/cluster.toml --release``
     - 23:15 to 23:58 at 6 threads, beside the project checks and the hand-off
     - ``SIGNOFF PASS cluster: 30 passed``
   * - ``make handoff``
     - 23:32 to 23:39
     - 24 files and the manifest, ``handoff_views`` and ``handoff_arcs`` pass (cluster within 1.37 ps, tile 0.46 ps)
   * - ``.ci/run`` on a clean clone of d34deaf
     - 21:15 to 21:30, beside the tile's flow and the trial
     - passes in 14 min 43 s

The tile's inputs are those of run closing-4, and the tile's sign-off
figures and worst paths equal closing-4's. The cluster's stages up to the
routed database also have closing-4's inputs, and its routed database has
the same bytes as closing-4's. The ECO chose these roots and buffers for the control branches,
the same lines as the trial on closing-4's routed database:

.. code-block:: text

   5_eco: routed WNS -10.1 ps, hold -7.8 ps, 1 slew and capacitance misses
   5_eco: clock_controls_0 -47.9 ps from the mean, root BUFx8_ASAP7_75t_SL, 1 delay buffers (BUFx6f_ASAP7_75t_SL), now -37.6 ps with 11.6 ps of setup slack
   5_eco: clock_controls_1 -52.4 ps from the mean, root BUFx8_ASAP7_75t_L, 1 delay buffers (BUFx6f_ASAP7_75t_SL), now -38.6 ps with 61.5 ps of setup slack
   5_eco: clock_controls_2 -54.0 ps from the mean, root BUFx10_ASAP7_75t_R, 1 delay buffers (BUFx6f_ASAP7_75t_SL), now -36.9 ps with 63.3 ps of setup slack
   5_eco: clock_controls_3 -56.2 ps from the mean, root BUFx5_ASAP7_75t_SL, 3 delay buffers (BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL), now -17.6 ps with 48.0 ps of setup slack
   5_eco: 0 router violations
   5_eco: extracted again, WNS 29.7 ps, hold 14.5 ps

Cause and fix
-------------

In closing-4 the cluster's worst setup path at SS ended on
``u_power_seq.tile_reset_n[7]`` at +23.9 ps. That register hangs on the
control branch of column 3, and the ECO had given the branch a fast SLVT
root because it weighed only the paths leaving the branch's registers
(73.5 ps there). The branch's clock came 38.7 ps ahead of the mean, so
the path from ``u_cfg_loader.done`` was captured early. The ECO now takes
the setup slack at each register's D pin as well, which the timing update
of each choice already holds, so the search costs no more than before.
Branch 3 took a weaker root and a third buffer and sits 17.6 ps ahead of
the mean. The path into ``tile_reset_n[7]`` is no longer among the worst,
and the cluster's worst setup path is a channel enable into tile r0c0:

.. code-block:: text

   slack setup/func/SS pass 0.029707 ns (at least 0), u_power_seq.channel_open[4]$_DFF_P_/QN to u_tile_r0c0/s_out_ready[3]

The ECO's whole-design reroute took 6 to 7 ps from paths that its first
round had repaired to 30 ps, so that round now works to 36 ps. It resized
174 cells in place of 122, 160 of them to a faster Vt, and the top's SLVT
share rose from 2.0% to 2.2%.

Results by class
----------------

The figures of runs tile-signoff, cluster-signoff and closing-4 are from
their records, this run's from its ``report.json`` files and its project
checks.

.. list-table::
   :header-rows: 1

   * - class
     - tile-signoff, cluster-signoff
     - closing-4
     - closing-5
   * - tile setup at SS, hold at FF
     - +6.0 ps, +7.7 ps
     - +21.3 ps, +8.6 ps
     - +21.3 ps, +8.6 ps
   * - tile static IR (limit 0.3%)
     - 0.19%
     - 0.157%
     - 0.157%
   * - cluster setup at SS
     - +25.3 ps
     - +23.9 ps
     - +29.7 ps
   * - cluster hold at FF
     - +9.9 ps
     - +13.8 ps
     - +13.5 ps
   * - static IR, cluster VDD / VDD_ARR / VSS (limit 2.1%)
     - 2.09 / 0.55 / 0.92%
     - 1.11 / 0.54 / 0.81%
     - 1.11 / 0.54 / 0.81%
   * - IR sums, tile and top, against 2.4%
     - VDD_ARR 0.74%, VSS 1.11%
     - VDD_ARR 0.70%, VSS 0.97%
     - VDD_ARR 0.70%, VSS 0.97%
   * - cluster clock slew at TT (limit 60 ps)
     - 198.8 ps
     - 43.2 ps
     - 43.2 ps
   * - cluster port registers from the mean at SS (limit 50 ps)
     - 51.0 ps
     - 38.6 ps
     - 38.1 ps
   * - cluster worst data slew at SS (limit 320 ps)
     - 347 ps
     - 293.3 ps
     - 286.2 ps
   * - flat timing, setup at SS and hold at FF
     - -2.6 ps, drivers unannotated
     - +21.4 ps, +6.4 ps
     - +21.4 ps, +7.4 ps
   * - SLVT share, tile / top / whole (limit 35%)
     - 21.8 / 2.5 / 19.5%
     - 6.2 / 2.0 / 5.7%
     - 6.2 / 2.2 / 5.7%
   * - top cell area, cells
     - not recorded
     - 4,715.0 um2, 33,712
     - 4,715.1 um2, 33,713
   * - power at the stressmark (TT)
     - 102.8 mW
     - 102.6 mW
     - 102.6 mW

Slack by mode and corner
------------------------

Worst slack in ps as sign-off reports it at each level, and from flat
timing of both levels with every tile's parasitics under its instance
path. Flat timing runs SS and FF only. The tile's figures equal
closing-4's.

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
     - +29.7
     - +19.8
     - +21.4
     - +19.8
   * - ``func``
     - TT
     - +76.2
     - +16.0
     - +201.0
     - +16.9
     -
     -
   * - ``func``
     - FF
     - +106.9
     - +8.6
     - +262.7
     - +13.5
     - +262.7
     - +7.4
   * - ``off``
     - SS
     - +21.4
     - +26.4
     - +45.0
     - +19.8
     - +21.4
     - +19.8
   * - ``off``
     - TT
     - +76.2
     - +16.0
     - +205.0
     - +16.9
     -
     -
   * - ``off``
     - FF
     - +106.9
     - +8.6
     - +288.2
     - +14.1
     - +288.2
     - +8.6
   * - ``shift``
     - SS
     - +4,371
     - +26.4
     - +214.3
     - +19.8
     - +214.3
     - +19.8
   * - ``shift``
     - TT
     - +4,545
     - +16.0
     - +417.3
     - +16.9
     -
     -
   * - ``shift``
     - FF
     - +4,637
     - +8.6
     - +535.3
     - +13.5
     - +535.3
     - +7.9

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
     - +29.7 ps, ``u_power_seq.channel_open[4]`` to ``u_tile_r0c0/s_out_ready[3]``
     - +13.5 ps, ``ch_w_in_valid[1]`` to ``g_stage[10].u_edge_stage.head_valid[3]``
   * - cluster, ``off``
     - +45.0 ps, ``ch_n_in_valid[13]`` to ``g_stage[3].u_edge_stage.tail_data[17]``
     - +14.1 ps, ``ch_w_out_ready[4]`` to ``g_stage[11].u_edge_stage.skid_valid[0]``
   * - cluster, ``shift``
     - +214.3 ps, ``pwr_req`` to its synchronizer
     - +13.5 ps, the same path as in ``func``

Flat hold at FF reads +7.4 ps on tile r0c1's output register
``g_port[0].u_chan_out.g_lane[1].data_q[7]`` into the north edge stage's
``skid_data[15]``. It is again a tile output into an edge stage, which the
cluster's sign-off reads through the tile's fast timing model. That model
gives each output one clock-to-output arc, from its latest path, so the
top's hold repair sees those outputs later than they are.

Margins
-------

Against runs tile-signoff and cluster-signoff every margin is kept or
gained. The tile gains 15.3 ps of setup, 0.9 ps of hold, 0.03 points of
IR headroom and 15.6 points of SLVT headroom. The cluster gains 4.4 ps of
setup (+29.7 against +25.3 ps), 3.6 ps of hold (+13.5 against +9.9 ps), IR
headroom on every rail (VDD 1.11 against 2.09%, VDD_ARR 0.54 against
0.55%, VSS 0.81 against 0.92%) and SLVT headroom (whole cluster 5.7
against 19.5%).

Against closing-4 the cluster's hold at FF is 0.3 ps lower (+13.5 against
+13.8 ps) and the top's SLVT share 0.2 points higher, both from the
first round's wider setup repair. Flat hold at FF gained 1.0 ps.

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
   PASS flat_timing setup/tns/hold_ps func/slow:21.4/0.0/19.8 func/fast:262.7/0.0/7.4 off/slow:21.4/0.0/19.8 off/fast:288.2/0.0/8.6 shift/slow:214.3/0.0/19.8 shift/fast:535.3/0.0/7.9
   PASS clock_tree insertion/skew_ps tile/slow:294.7/57.5 tile/fast:172.6/34.2 cluster/slow:696.8/66.9 tiles/slow:659.1/4.3 link/slow:59.9 cluster/fast:416.3/44.9 tiles/fast:389.0/2.8 link/fast:30.2
   PASS vt_share slvt tile:6.2% cluster:2.2% whole:5.7%
   PASS utilization tile:54.4% cluster:17.1%
   PASS scan_shift_tile scan shift through 4 chains of 3442 scan flops in final (20 s)
   PASS scan_shift_cluster chains=40/40 scan_flops=32682
   PASS floorplan_tile all checks
   PASS floorplan_cluster all checks

Not run
-------

Flat timing is SS and FF only. The flat hold at the tile outputs rests
on the top's hold repair through the tile's fast model; no margin for the
model's late clock-to-output was added. The routed pictures were drawn
again from this run's GDS; the tile's is unchanged.
