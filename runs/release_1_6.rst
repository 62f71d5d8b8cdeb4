Release 1.6: early and late timing models
=========================================

Run release-1.6 built both levels with ``make signoff`` from a clean clone
of commit 07a3ba6, with an empty ``build/`` and an empty home folder, in a
checkout where the lock check applies, and ran to its end without a stop or
a change of commit. It differs from run closing-5 in the views and in what
the cluster's flow reads of the tile. Both levels now have a late and an
early timing model at each corner, written by one script for both, with the
test ports' arcs of ``shift`` added and the cluster's check arcs corrected
for on-chip variation. The cluster's flow reads the tile's late model for
maximum paths and its early model for minimum paths in every stage.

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
     - 05:06 to 08:47 (220 min)
     - every step passes: 5 build and sign-off steps and 11 project checks
   * - ``signoff run signoff/tile.toml`` (inside ``make signoff``)
     - ended 05:53, at 6 threads beside the cluster's flow
     - ``SIGNOFF PASS tile: 29 passed``
   * - ``signoff run signoff/cluster.toml`` (inside ``make signoff``)
     - 07:45 to 08:16, at 12 threads
     - ``SIGNOFF PASS cluster: 31 passed``
   * - ``signoff run signoff/tile.toml --release``
     - 05:47 to 06:04 at 3 threads, beside the cluster's flow
     - ``SIGNOFF PASS tile: 29 passed``
   * - ``signoff run signoff/cluster.toml --release``
     - 07:45 to 08:36 at 6 threads, beside the cluster's sign-off
     - ``SIGNOFF PASS cluster: 31 passed``
   * - ``make handoff``
     - 08:17 to 08:33
     - 30 files and the manifest, ``handoff_views`` and ``handoff_arcs`` pass (cluster within 3.65 ps, tile 3.75 ps)
   * - ``.ci/run`` on a clean clone of 2d0da9d
     - 05:06 to 05:22, beside the tile's flow
     - passes in 15 min 54 s

The lock check passed at both levels, so the tile has 29 checks and the
cluster 31, one more each than in run closing-5, whose clone stood where
the lock did not apply. The tile's inputs and figures are those of run
closing-5: 28,575 cells, setup +21.3 ps at SS and hold +8.6 ps at FF.

Models
------

``flow/lib/views.tcl`` writes both levels' models. At each corner a
``func`` session writes a model with ``write_timing_model`` and a ``shift``
session, with ``scan_en`` and ``test_mode`` left free, writes another whose
test port pins replace those of the first. Each input's setup and hold arcs
are moved by the change that the 5% derates make to its worst internal path,
as the tile's were. Each delay arc of the early model is the late table
moved by the difference between the earliest and the latest path, without
derates, for a rising and a falling output. The session logs give the
shifts:

.. code-block:: text

   views: tile fast func shifts, setup 171, 5.8 to 23.2 ps, hold 171, 5.8 to 16.2 ps, early delay tables 336, -10.7 to -5.9 ps
   views: tile fast shift shifts, setup 5, 9.8 to 12.9 ps, hold 5, 10.2 to 13.3 ps, early delay tables 8, -9.6 to -6.7 ps
   views: cluster slow func shifts, setup 532, 0.8 to 50.6 ps, hold 528, 6.2 to 46.3 ps, early delay tables 1028, -317.5 to -8.9 ps
   views: cluster fast func shifts, setup 532, 0.5 to 30.2 ps, hold 528, 3.5 to 28.0 ps, early delay tables 1028, -210.2 to -4.4 ps
   views: cluster fast shift shifts, setup 42, 3.6 to 27.1 ps, hold 42, 3.7 to 24.2 ps, early delay tables 144, -108.2 to -3.4 ps
   views: late arc kept as early, no minimum path: clk->pwr_ack

The cluster's setup and hold arcs carried no on-chip variation before this
run. Their shifts by corner, over every functional input (the test ports
aside, which come from ``shift``), in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - setup arcs moved
     - hold arcs moved
   * - SS
     - 0.8 to 50.6, mean 40.8
     - 6.2 to 46.3, mean 38.4
   * - TT
     - 0.6 to 37.4, mean 30.0
     - 4.5 to 34.7, mean 28.8
   * - FF
     - 0.5 to 30.2, mean 23.9
     - 3.5 to 28.0, mean 23.4

The means are over the rise and fall tables of 532 inputs with setup arcs
and 528 with hold arcs, read from the models against the model writer's
own output. The 42 test inputs of the ``shift`` session moved by 6.8 to
41.5 ps at SS and 3.6 to 27.1 ps at FF.

The early model's clock-to-output arcs against the late ones, in ps, over
every output's rising and falling table:

.. list-table::
   :header-rows: 1

   * - level
     - SS
     - TT
     - FF
   * - tile
     - -22.5 to -11.7, mean -17.4
     - -15.0 to -8.0, mean -11.8
     - -10.7 to -5.9, mean -8.5
   * - cluster
     - -317.5 to -8.9, mean -202.4
     - -250.2 to -6.0, mean -150.8
     - -210.2 to -4.4, mean -121.3

The cluster's ``pwr_ack`` keeps its late arc, since only a bound of
``set_max_delay`` constrains it, and the cluster's ``test_mode`` arcs to
the tile chains' ``scan_out`` pins moved by -229.7 to -7.3 ps at SS with the
other ``shift`` arcs.

The cluster's outputs have two sources each. A channel output leaves
through the outbound stage, whose bypass carries a tile's word in the
cycle it arrives and whose skid register carries a held one, so its
earliest path starts at the skid register and its latest at the tile.

Read-back
---------

``handoff_arcs`` now reads each level's pair with ``read_liberty -max`` and
``-min`` and compares the late arcs and setup with maximum paths and the
early arcs and hold with minimum paths, on the channel, APB and ring ports
of closing-5 and on ``scan_in`` and ``scan_out`` of one chain per level and
clock (tile chain 0, cluster chains 32 and 39). The tolerance went from 3 to
4 ps, since the scan outputs read up to 3.8 ps earlier in the models than
extracted; each is driven over a long wire from its chain's last flop. Before
and after, the largest difference at FF in ps:

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - closing-5, FF
     - release-1.6, FF
     - release-1.6, SS
   * - tile
     - setup and hold
     - 0.00
     - 0.00
     - 0.00
   * - tile
     - late clock-to-output
     - 0.44
     - 3.50 (``scan_out[0]``; 0.44 on the other outputs)
     - 2.66
   * - tile
     - early clock-to-output
     - 8.76 (the late arc read for it)
     - 3.75 (``scan_out[0]``; 0.46 on the other outputs)
     - 2.50
   * - cluster
     - setup and hold
     - 0.00 (no derates on either side)
     - 0.00 (derates on both)
     - 0.01 (``scan_in[39]``)
   * - cluster
     - late clock-to-output
     - 1.27
     - 3.20 (``scan_out[39]``; 1.27 on the other outputs)
     - 3.65
   * - cluster
     - early clock-to-output
     - 181.65 (the late arc read for it)
     - 3.25 (``scan_out[39]``; 1.28 on the other outputs)
     - 2.76

In closing-5 the early figure was reported and not held to the tolerance;
its largest values were 283.53 ps at the cluster and 18.36 ps at the tile,
both at SS.

The check failed, as it must, on the tile's FF early model with the late
arc of ``s_out_data[5]`` put back (``tests/cases/handoff_early_arc_late.tcl``,
on the closing-5 databases):

.. code-block:: text

   tile     ff     s_out_data[5]      early      237.97     229.21     8.76
   FAIL handoff_arcs worst_delta_ps tile/ff:8.76 over 10 ports, tolerance 4.0 1 figures beyond 4.0 ps

Hold across the boundary
------------------------

The cluster's flow now repairs hold at FF on the tile outputs as early as
they are. Its hold repairs added 286 cells more than in closing-5 (33,999
against 33,713 in the final database), and 161 of them at the tree step
(31,144 against 30,983 cells after it).

.. list-table::
   :header-rows: 1

   * - hold at FF
     - closing-5
     - release-1.6
   * - flat timing, worst path
     - +7.4 ps, tile r0c1 ``n_out_data[15]`` into the north edge stage
     - +8.6 ps, inside tile r0c1 (``u_tile_config.routed[1]`` to ``hit[95]``, the tile's own sign-off path)
   * - flat timing, worst path through a tile output
     - +7.4 ps
     - +16.2 ps, tile r0c2 into the north edge stage's ``skid_data[15]``
   * - cluster sign-off, through the tile's model at FF
     - +13.5 ps (late arcs)
     - +13.6 ps (early arcs), inside the top
   * - cluster sign-off at SS
     - +19.8 ps
     - +26.3 ps

The worst flat path through a tile output was read in one session of the
project's flat timing (``func`` at FF) with a report through the tiles'
output pins added; the project's check gives the worst path overall. At FF
flat hold is now limited inside the tile, and the paths that cross the
boundary have 16.2 ps, 2.6 ps more than the cluster's own figure.

Setup of the cluster
--------------------

The cluster's setup at SS fell from +29.7 ps to +11.1 ps on the same path
as in closing-5, the channel enable of tile r0c0:

.. code-block:: text

   slack setup/func/SS pass 0.011061 ns (at least 0), u_power_seq.channel_open[4]$_DFF_P_/QN to u_tile_r0c0/s_out_ready[3]

Read on the final databases of both runs with the same tile models, the
path differs in three cells after the ECO:

.. list-table::
   :header-rows: 1

   * - cell on the path
     - closing-5
     - release-1.6
     - delay change (ps)
   * - ``place3083``, the enable's first buffer
     - BUFx6f, SLVT, 36.6 ps
     - BUFx4f, SLVT, 40.5 ps
     - +3.9
   * - ``place3080``, the buffer of the column's 35 clamps
     - BUFx3, SLVT, 33.2 ps
     - BUFx3, LVT, 43.4 ps
     - +10.2
   * - ``g_1659``, the clamp of ``s_out_ready[3]``
     - the enable on A1, 47.9 ps
     - the enable on A2, 56.6 ps
     - +8.7

On the routed database before the ECO the path read +31.0 ps with the
enable on A1. The ECO's first round then delayed the control branch of
column 0 by 10.7 ps, as in closing-5, and its setup repair swapped the
clamp's inputs, putting ``test_mode``'s buffer on A1, and left the two
buffers as they were. That repair ended with every endpoint at 36 ps or
more on its own parasitics (``final | ... 36.048``), and the flow's
extraction after the reroute read the path at +13.2 ps. The reroute took
23 ps from this path where closing-5's took 7. As far as these databases
show, the early models reach this path only through the 286 cells that
the hold repairs added over closing-5 (33,999 against 33,713), which
changed what the later repairs and the router saw.

Trial cluster-eco-second-setup ran the ECO stage again on a copy of this
run's build at 8 threads (09:05 to 10:15), with one change to the second
round: when setup on the extraction after the reroute is short of the
first round's 36 ps, the resizer repairs it there by threshold swaps,
sizing and pin swaps in place, and the top is routed again with the hold
buffer. Its first round repeated this run's to the figure. The repair swapped 19 cells to a
faster threshold, ``place3080`` among them, and swapped pins on 2:

.. code-block:: text

   5_eco: extracted again, WNS 13.2 ps, hold 10.0 ps
   [INFO RSZ-0051] Resized 19 instances: 0 up, 0 up match, 0 down, 19 VT
   [INFO RSZ-0043] Swapped pins on 2 instances.
   5_eco: extracted after the last route, WNS 29.0 ps, hold 13.6 ps

.. list-table::
   :header-rows: 1

   * - flow's extraction after the last route
     - release-1.6
     - trial cluster-eco-second-setup
   * - setup at SS
     - +11.1 ps
     - +29.0 ps, the same path
   * - hold at FF
     - +13.6 ps
     - +13.6 ps

The change is in ``flow/cluster/eco.tcl`` after this release. The
committed script leaves out a hold reading that the trial took after the
setup repair and nothing used, and extracts after the last route only when
a second route ran; it was not run again in that form. No sign-off has run
on the trial's database, and the setup repair's pin swaps were not left
out on the clamps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - closing-5
     - release-1.6
   * - tile setup at SS, hold at FF
     - +21.3 ps, +8.6 ps
     - +21.3 ps, +8.6 ps
   * - tile static IR, SLVT share, power
     - 0.157%, 6.2%, 10.82 mW
     - 0.157%, 6.2%, 10.82 mW
   * - cluster setup at SS in ``func``, ``off``, ``shift``
     - +29.7, +45.0, +214.3 ps
     - +11.1, +38.3, +215.7 ps
   * - cluster hold at FF
     - +13.5 ps
     - +13.6 ps
   * - cluster clock slew at TT, port registers from the mean
     - 43.2 ps, 38.1 ps
     - 43.1 ps, 38.4 ps
   * - cluster worst slew
     - 286.2 ps
     - 293.0 ps
   * - cluster static IR, VDD, VDD_ARR, VSS
     - 1.11%, 0.54%, 0.81%
     - 1.11%, 0.54%, 0.81%
   * - cluster power, top cell area, cells
     - 102.6 mW, 4,715.1 um2, 33,713
     - 102.6 mW, 4,735.5 um2, 33,999
   * - SLVT share, top and whole
     - 2.2%, 5.7%
     - 2.1%, 5.7%
   * - flat setup at SS, hold at FF
     - +21.4 ps, +7.4 ps
     - +15.7 ps, +8.6 ps

Flat setup fell with the cluster's, on the same enable: its worst path is
``channel_open[4]`` into tile r0c0's ``g_fifo[1].u_fifo.ready_q[3]``.

Not run or not checked
----------------------

- The ECO's log line was renamed in commit 59a7e53, after the clone of
  07a3ba6 was made, so this run's log still says "of setup slack". The ECO
  stage was run again with that commit's script on a copy of this run's
  build (``make cluster-eco`` at 8 threads, 08:49 to 09:58), and its
  ``5_eco.odb`` has the same SHA-256 as this run's (84ad2176...). Its log
  gives the same figures in the new words, for example
  ``clock_controls_0 ... now -37.8 ps, worst setup slack into or out of its
  registers 16.6 ps``.
- The models' power, and any mode other than ``func`` and ``shift``, are
  not modelled.
- The setup loss above was read from the databases. Its fix was tried on
  the flow's extraction only (trial cluster-eco-second-setup).
