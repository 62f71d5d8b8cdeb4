Closing run: both levels signed off from one clean rebuild
==========================================================

Run closing built both levels with ``make signoff`` from a clean clone
with an empty ``build/`` and an empty home folder (RTL 89fc2ab). The clone
was made at commit 00cdf79 at 22:13 and moved forward to commit 72aa392 at
23:48, while the cluster was in detailed routing. That commit changes only
``flow/cluster/eco.tcl``, which only the ECO stage reads (its input hash),
and the ECO stage had not started, so the run built commit 72aa392. The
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
     - 221 min (22:13 to 01:54), exit 0
     - tile and cluster built to GDS, every project check passes
   * - ``signoff run signoff/tile.toml`` (inside ``make signoff``)
     - 11 min at 6 threads, beside the cluster's flow
     - ``SIGNOFF PASS tile: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels``
   * - ``signoff run signoff/cluster.toml`` (inside ``make signoff``)
     - 27 min at 12 threads
     - ``SIGNOFF PASS cluster: 30 passed; not applicable: lock, frozen, antenna, rebuilt``
   * - ``signoff run signoff/cluster.toml --record``
     - 27 min at 12 threads, beside the project checks
     - ``SIGNOFF PASS cluster: 29 passed``, the figures written to ``runs/signoff.csv``
   * - ``signoff run signoff/tile.toml --release``
     - 21 min at 3 threads, beside the project checks
     - ``SIGNOFF PASS tile: 28 passed``
   * - ``signoff run signoff/cluster.toml --release``
     - 52 min at 6 threads, beside CI
     - ``SIGNOFF PASS cluster: 30 passed``
   * - ``make handoff``
     - 10 min, exit 0
     - 24 files and the manifest, ``handoff_views`` and ``handoff_arcs`` pass

Neither level compared the lock, since the clean clone has no lock beside
it; the lock check passes in the working tree. The cluster's record check
passed against the figures of cluster-tree-trunks (setup 20.2 ps against
5.1, within the 20 ps that 2% of the period allows), and
``runs/signoff.csv`` was then renewed from this build with
``signoff run signoff/cluster.toml --record``.

The stages took 43 min for the tile to GDS, 2 min for its views and
114 min for the cluster from synthesis to its merged GDS, beside the sign-off of
run cluster-eco-margin and a failed copy of its ECO stage, both at lower
priority, and 35 min for the project checks.

Results by class
----------------

The run that the closure started from is cluster-signoff for the cluster
and tile-signoff for the tile. Their figures are taken from their records
in ``runs/``; the closing run's from its ``report.json`` files and its
flat timing check.

.. list-table::
   :header-rows: 1

   * - class
     - before (tile-signoff, cluster-signoff)
     - closing
   * - verdicts
     - tile ``SIGNOFF PASS``; cluster ``SIGNOFF FAIL``, 25 passed, failed structure, crossings, clocks, electrical
     - ``SIGNOFF PASS`` at both levels
   * - cluster clock slew at TT
     - 198.8 ps, 20 of 5,152 pins over 60
     - 34.1 ps, none over
   * - cluster port registers from the mean at SS
     - 51.0 ps (limit 50)
     - 45.2 ps
   * - cluster electrical at SS
     - 347 ps at the port buffer of ``scan_in[25]``, 1 pin over 320
     - 0 pins over, worst 292.4 ps
   * - static IR, cluster VDD / VDD_ARR / VSS
     - 2.09 / 0.55 / 0.92% (limit 2.1)
     - 1.28 / 0.57 / 0.86%
   * - static IR, tile VDD_ARR / VSS
     - 0.19% on the worse rail (limit 0.3)
     - 0.17 / 0.19%
   * - IR sums, tile and top, against 2.4%
     - VDD_ARR 0.74%, VSS 1.11%, VDD 2.09% (top only), with the tile's worse rail
     - VDD_ARR 0.74%, VSS 1.04%, VDD 1.28% (top only)
   * - flat timing
     - -2.6 ps, 1,944 tile drivers without parasitics
     - setup +24.5 ps at SS, hold +4.4 ps at FF, every loaded driver annotated
   * - tile setup at SS, hold at FF
     - +6.0 ps, +7.7 ps
     - +6.0 ps, +7.7 ps
   * - cluster setup at SS, hold at FF
     - +25.3 ps, +9.9 ps
     - +20.2 ps, +8.0 ps
   * - SLVT share, tile / top / whole
     - 21.8 / 2.5 / 19.5%
     - 21.8 / 2.5 / 19.3%
   * - power at the stressmark (TT)
     - 102.8 mW
     - 104.3 mW

The tile is the same build as tile-signoff-2 and release-1.0: its figures
agree to the last digit and its routed picture is byte-identical.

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
     - +6.0
     - +29.4
     - +20.2
     - +17.7
     - +24.5
     - +17.7
   * - ``func``
     - TT
     - +183.8
     - +17.9
     - +206.7
     - +14.8
     -
     -
   * - ``func``
     - FF
     - +277.6
     - +7.7
     - +290.4
     - +8.0
     - +281.1
     - +4.4
   * - ``off``
     - SS
     - +37.5
     - +29.4
     - +28.6
     - +17.7
     - +28.6
     - +17.7
   * - ``off``
     - TT
     - +298.3
     - +17.9
     - +206.7
     - +14.8
     -
     -
   * - ``off``
     - FF
     - +396.8
     - +7.7
     - +290.4
     - +8.0
     - +290.4
     - +7.7
   * - ``shift``
     - SS
     - +4,356
     - +29.4
     - +230.5
     - +17.7
     - +230.5
     - +17.7
   * - ``shift``
     - TT
     - +4,534
     - +17.9
     - +429.0
     - +14.8
     -
     -
   * - ``shift``
     - FF
     - +4,628
     - +7.7
     - +543.0
     - +8.0
     - +543.0
     - +4.9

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
     - +20.2 ps, ``u_power_seq.channel_open[4]`` to ``u_tile_r0c0/s_out_ready[2]``
     - +8.0 ps, ``u_cfg_image.read_select[44]`` to ``read_select[18]`` (scan input)
   * - cluster, ``off``
     - +28.6 ps, ``ch_s_in_valid[11]`` to ``g_stage[6].u_edge_stage.in_ready[3]``
     - +8.0 ps, the same path
   * - cluster, ``shift``
     - +230.5 ps, ``pwr_req`` to its synchronizer
     - +8.0 ps, the same path

The worst flat hold path, +4.4 ps at FF, runs from an output register of
tile r1c0 into the skid register of a west edge stage. The cluster's own
run times it through the tile's model and reads more, since a model's
clock-to-output arc is its latest.

Margins
-------

Against tile-signoff and cluster-signoff, the tile keeps every margin and
the cluster keeps its SLVT headroom, its VDD and VSS drop, and gains on
every check that failed there. Three margins are smaller:

.. list-table::
   :header-rows: 1

   * - figure
     - cluster-signoff
     - closing
     - cause
   * - cluster setup at SS
     - +25.3 ps
     - +20.2 ps
     - the tree now holds every port register within 45 ps of the mean, so the boundary inputs carry hold buffers against the whole insertion's on-chip variation, and the ECO's reroute moves every path
   * - cluster hold at FF
     - +9.9 ps
     - +8.0 ps
     - a scan input between two image registers, met at 12 ps before the ECO's reroute, which routes the clock nets again too
   * - cluster VDD_ARR drop
     - 0.55%
     - 0.57%
     - every third M9 strap over the tiles now carries VDD, which took VDD from 2.09 to 1.28%

Three runs worked at the cluster's setup margin after the tree change:
cluster-tree-trunks (+5.1 ps, ``runs/cluster_tree.rst``), cluster-scan-hold
(+0.955 ps, the ECO's hold round kept from setup misses,
``runs/cluster_scan_hold.rst``) and cluster-eco-margin (+20.2 ps, the ECO
repairing to 30 ps before the reroute, ``runs/cluster_eco_margin.rst``).
A copy of the ECO stage that kept the clock nets' wires, to hold the hold
margin through the reroute, stopped the router (DRT-0206).

Project checks
--------------

.. code-block:: text

   PASS isolation_sim unknowns=0 isolated_cycles=7434 top_registers=5152 tile_registers=3442 releases=16 verify=0 words=32 cycles=13663
   PASS reset_outputs_tile outputs=60 cycles=804 unknown_cycles=0
   PASS reset_outputs_cluster outputs=139 cycles=609 unknown_cycles=0
   PASS flat_timing setup/tns/hold_ps func/slow:24.5/0.0/17.7 func/fast:281.1/0.0/4.4 off/slow:28.6/0.0/17.7 off/fast:290.4/0.0/7.7 shift/slow:230.5/0.0/17.7 shift/fast:543.0/0.0/4.9
   PASS clock_tree insertion/skew_ps tile/slow:289.2/64.6 tile/fast:169.4/41.7 cluster/slow:679.0/66.6 tiles/slow:624.6/11.2 link/slow:64.2 cluster/fast:408.6/57.0 tiles/fast:367.9/6.8 link/fast:32.6
   PASS vt_share slvt tile:21.8% cluster:2.5% whole:19.3%
   PASS utilization tile:54.4% cluster:17.2%
   PASS scan_shift_tile scan shift through 4 chains of 3442 scan flops in final (39 s)
   PASS scan_shift_cluster chains=40/40 scan_flops=32682
   PASS floorplan_tile all checks
   PASS floorplan_cluster all checks

``make handoff`` on this build, with the levels as built, collected 24
files and the manifest in 10 minutes:

.. code-block:: text

   PASS handoff_views tile 350 signal pins, supplies VSS/VDD_ARR; cluster 1137 signal pins, supplies VDD/VDD_ARR/VSS; cluster macro 1140 pins; cluster netlist 33976 instances, 8 tiles, 2800 tile pins; flat 263152 instances, 28648 a tile
   PASS handoff_arcs worst_delta_ps cluster/ss:1.37 cluster/tt:1.29 cluster/ff:1.28 tile/ss:0.83 tile/tt:0.81 tile/ff:0.82 over 18 ports, tolerance 3.0

The routed pictures of both levels are ``runs/tile_route.png`` and
``runs/cluster_route.png``, drawn from this build's GDS.
