Release 1.8: no transfer at the reset's edge, IR over the stressmark window, a UPF that the netlist resolves
============================================================================================================

Run release-1.8 built both levels with ``make signoff`` from a clean clone
with an empty ``build/`` and an empty home folder, in a checkout where the
lock check applies. It was started at 14:03 on commit e052253, which holds
the RTL, flow and power configuration of this release. At 15:25, while the
tile was in its route fix stage, the clone was brought forward to commit
1f4ef5f, which adds the reset tests to both benches and the reset faults to
both configurations, and changes documents, CI, the hand-off's makefiles,
the UPF and its check. No stage that had run or was running reads a
changed file, so the tile's and the cluster's files are those that a clean
run of 1f4ef5f makes. The tile's sign-off inside ``make signoff`` ran the
new benches. The project check ``power_window`` joined ``make signoff``'s
checks in 76c8844, after the make had read its makefiles, so it was run by
its own target on the same checkout, and again with the checks of the
resumed part.

The run was stopped at 19:35, in the second detailed route of the
cluster's ECO, and resumed on the same build at 20:08 with the clone at
38a11b1, which changes documents and records alone. The ECO's database of
its first round was removed, so that the stage ran again from the routed
top, and the rest of ``make signoff`` followed as its own targets
(``make signoff-cluster-branch``, then ``make checks-run``). Before the
cluster's sign-off began, the clone was brought to 2c02f83, whose cluster
bench writes the channel inputs through copies (section Gate-level
simulation of the top); no flow stage reads the bench. The cluster's
stages and sign-off therefore ran on what a clean run of 2c02f83 builds.

The reset edge
--------------

A channel's registered ready was cleared by the same reset edge that
clears the storage behind it, so it was still 1 in the cycle in which that
reset is asserted, and a word offered then was taken at the clearing edge
and lost. At the tile each input FIFO's ready is now cleared from the first
stage of the reset pipeline (``rst_next``), one edge ahead of the reset, and
at the cluster the inbound edge stage's outside ready is gated with the
stage's clear (commit f7abac7). The APB slave was read for the same
pattern: its ``PREADY`` rises only once the ``clk`` side has carried out the
access, so an access that completes at the edge at which ``presetn`` acts
loses nothing. The outbound stage's ready to the tile is inside the
cluster, and a word that it takes at the clearing edge comes from a tile
whose own reset follows.

Both benches gained checks, written from the Interface specification, that
fail on the RTL of release 1.7 (9cac1bf) and pass on the mended RTL. The
faults check now plants each half of the fault again (``reset_edge_ready``
at both levels) and passes 4 of 4 at each level:

.. code-block:: text

   BENCH FAIL edge 244 (245000): port 1 input lane 2 ready 1 in the cycle before the edge at which the reset acts
   ERROR 4070.500 ns: ch_n0 in_ready 1111 in the cycle before the edge at which rst_n acts
   PASS  faults       4 of 4 items passed, 267 s      (tile)
   PASS  faults       4 of 4 items passed, 491 s      (cluster)

The gate puts the synchronized ``rst_n`` onto the 48 boundary input
readies, whose output budget is 400 ps. At the cluster's placement those
paths came out worst, at +0.8 ps against 570 ps required, from the
synchronizer in the west strip to the east stages:

.. code-block:: text

   u_reset_sync.q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)       77.7   77.7
   place3394/Y (BUFx12f_ASAP7_75t_SL)                    35.1  317.7
   g_1689/Y (OR2x2_ASAP7_75t_SL)                         28.5  352.5
   g_stage[8].u_edge_stage.g_90/Y (AND3x1_ASAP7_75t_R)   40.5  535.7
   ch_e_in_ready[1] (out)                                      569.2
   slack (MET)                                                   0.8

After the tree's repair they were above its 10 ps margin, and the worst
path at global route was again a boundary valid into an inbound stage, as
in release 1.7 (-6.0 ps against -6.2 ps).

Power and IR over the stressmark window
---------------------------------------

Sign-off took power and IR over each level's whole workload run. The
cluster's run writes the image and powers the array up before its 3,000
measured cycles and drains after them, so the top's data power was counted
at about 40% of its stressmark value. Both benches now print the bounds of
the measured window (``stressmark_start_ns``, ``stressmark_end_ns``), and
both ``[power]`` tables take them, the cluster's through its bump
generator. The project check ``power_window`` fails when a level's
configuration has no window or names a figure that its bench does not
print:

.. code-block:: text

   FAIL power_window signoff/tile.toml -, signoff/cluster.toml -        (release 1.7's configuration)
   FAIL power_window tests/cases/tile_power_no_window.toml -            (its bad case, in CI)
   PASS power_window signoff/tile.toml stressmark_start_ns to stressmark_end_ns, signoff/cluster.toml stressmark_start_ns to stressmark_end_ns

The windows are 149.3 to 3,149.3 ns at the tile (its sign-off) and 4,400
to 7,400 ns at the cluster (the RTL bench in CI). No other figure averages over set-up or idle time: the
throughput figures were already taken over the same windows, and the top
counts each tile with its own run's power, now that of its window.

Release 1.7's VDD figure of 1.18% rested on the whole run, and VDD had read
2.09% before its grid was last strengthened, so the top's M9 mesh now also
gives every sixth VDD_ARR strap over the tiles to VDD, besides every third
VSS strap there. That change was made before this run, from that reasoning
alone, since no routed top of release 1.7 was left on this machine to
measure the window on.

At the tile the window raised the power from 10.90 to 11.21 mW and the
static IR from 0.180% to 0.185% on VDD_ARR, against 0.3%:

.. code-block:: text

   total        11.21 mW on the run test=workload,seed=12, mode func, corner TT     (workload_ns 3000)
   drop/VDD_ARR 0.18514 % (at most 0.3), 1.3 mV at clkbuf_4_10_0_u_pe_cmac.g_half[1].u_pipeline_gate.gated_clk (61.938, 47.25)
   drop/VSS     0.17914 % (at most 0.3), 1.25 mV at clkbuf_3_4__f_clk (67.5, 45.36)

At the cluster the workload first did not finish on the top's netlist, for
the cause given under Gate-level simulation of the top. With the bench
mended, the cluster's sign-off measured 109.21 mW over the window (104.28
mW over the whole run in release 1.7) and every rail within 2.1%:

.. code-block:: text

   drop/VDD     1.319 % (at most 2.1), 9.23 mV at clkbuf_7_34_0_clock_west (19.494, 51.57)
   drop/VSS     0.859 % (at most 2.1), 6.01 mV at clkbuf_7_86_0_clock_west (2.916, 128.52)
   drop/VDD_ARR 0.56771 % (at most 2.1), 3.97 mV at u_tile_r1c0 (66.555, 53.751)

Release 1.7 read 1.18%, 0.81% and 0.55% over its whole run. The window and
the VDD mesh change both act on VDD here, and no run separates them: a
scratch run on the routed top before the ECO read 1.280% on VDD, and the
mesh was not built without the change.

Hand-off UPF
------------

``upf/cluster.upf`` named ``u_power_seq/channel_open[i]``, a path of the RTL
hierarchy that the flat netlist lacks, and left out the ``test_mode`` term
of every clamp. It now names the nets ``channel_open[i]`` and
``ring_open[i]`` and the port ``test_mode``, both active low, and the
hand-off reads it against the delivered ``cluster.v`` (``handoff_upf``).
OpenROAD's ``read_upf`` looks up none of the names that it stores, so the
check defines the supply and state commands that OpenROAD lacks, looks up
every object, and follows each tile output to its clamp. On the synthesized
top in CI:

.. code-block:: text

   PASS handoff_upf cluster.upf on 1_synth.v: 2 power domains, 16 isolation strategies, 1376 pins, 1376 clamps as described
   FAIL handoff_upf cluster_release_1_7.upf on 1_synth.v: 2 power domains, 16 isolation strategies, 1376 pins, 0 clamps as described 16 problems

``make handoff`` on this build read it against the delivered ``cluster.v``,
and the bad cases of ``make handoff-check-bad`` against the same netlist,
release 1.7's UPF among them, fail:

.. code-block:: text

   PASS handoff_upf cluster.upf on cluster.v: 2 power domains, 16 isolation strategies, 1376 pins, 1376 clamps as described
   FAIL handoff_upf cluster_release_1_7.upf on cluster.v: 2 power domains, 16 isolation strategies, 1376 pins, 0 clamps as described 16 problems
   FAIL handoff_upf cluster_test_mode_left_out.upf on cluster.v: 2 power domains, 16 isolation strategies, 1376 pins, 0 clamps as described 16 problems
   FAIL handoff_upf cluster_sense_high.upf on cluster.v: 2 power domains, 16 isolation strategies, 1376 pins, 0 clamps as described 16 problems

The other hand-off files name no RTL hierarchy: the constraints are written
from the same database as ``cluster.v``, and the abstracts, models,
parasitics and GDS come from the databases.

Gate-level simulation of the top
--------------------------------

The workload's failure on the routed top led to a scratch gate-level
simulation (``--only gatesim``, same scratch configuration). On the
synthesized top every bench run failed, from every start state, in the
same way: after the power-up some inbound stages took two words and their
readies then stayed at 0, and words were lost on others.

.. code-block:: text

   [7030.270 ns] power-up took 797 edges from pwr_good
   ERROR 19670.000 ns: first image: ch_n0 sub-channel 0 still has 46 words to send after 6880 cycles (ready 0000)
   ERROR 19670.000 ns: first image: ch_s0 sub-channel 0 lost 2 words (next 00009c70)

The top synthesized from release 1.7's RTL (9cac1bf) passed every run, with
the mended tile RTL and the new cluster bench too, while the top
synthesized from the mended ``edge_stage`` equals the RTL: on the routed
top ``rtl`` and ``equiv`` pass (6 of 6 each), and the RTL bench passes every
run. A probe of the simulation showed lanes of a fused inbound stage that
did not push while all four valids and readies had been 1 for half a cycle.

The cause is the simulator's, and the bench now avoids it. A second probe,
on edge stage 8 (``ch_e0``) of the flattened model that gatesim compiles,
displayed every input of the next ``head_valid[1]`` 0.1 ns after the falling
edge at which the bench had raised the four valids, and again at the
rising edge. The AND5 of ``in_ready[0]``, the width bit and three of the
valids (``g_stage[8].u_edge_stage.g_165``) read 0 at both times, and with
it the next state, though each of its inputs read 1:

.. code-block:: text

   N 2549100 v=1111 g165=0 g168=1 g169=0 g167=0 g386=0 clr=0 D=0
   P 2549500 v=1111 g165=0 g168=1 g169=0 g167=0 g386=0 clr=0 D=0
   N 2550100 v=1111 g165=0 g168=1 g169=0 g167=0 g386=0 clr=0 D=0

The bench writes the boundary inputs from a class through a virtual
interface, and Verilator 5.046 does not evaluate again the combinational
logic that reads a signal written so. In the RTL every boundary input is
read by a register at the clock edge, which reads the variable itself,
so nothing is stale there; in the netlist, gates that only boundary inputs
and quiet registers feed keep their old value until something else wakes
them. Of the five cell types new in this netlist, named before as
suspects, the expressions of four in edge stage 0 were read and match
their Liberty functions, and the inverter is folded into its readers. A
model of the same synthesized netlist built apart from sign-off's, from
the kit's Liberty functions by Yosys and compiled with the same bench,
passed the ``width`` and ``traffic`` runs, which had failed; compiled
together with sign-off's model in one simulation, driving the bench, it
failed as well, which fits logic whose evaluation depends on how the
simulator groups it.

The cluster bench now connects the channel inputs (data, valid, and the
outputs' ready) through copies that its interface writes 0.1 ns after the
bench's writes at the falling edge (commit 2c02f83), so the cluster sees an
ordinary write. Every sampling edge and every check are as before, and the
RTL bench passes. On the same build:

.. code-block:: text

   FAIL  gatesim      2 of 24 items passed, 344 s      (before, 18:50)
   PASS  gatesim      24 of 24 items passed, 236 s     (commit 2c02f83, on the synthesized and routed tops)

The APB, power and reset inputs are still written through the virtual
interface; every run passes with them, but a gate that only they feed
would show the same fault. The tile bench drives its ports from module
variables and is not exposed.

The cluster after its ECO
-------------------------

The ECO's first round left -1.6 ps of setup and +12.9 ps of hold on its
extraction, so a second round repaired setup and routed again, and the
threshold swaps after the last route took setup from +38.0 to +40.1 ps
and hold from +13.7 to +11.1 ps:

.. code-block:: text

   5_eco: routed WNS -11.9 ps, hold -46.9 ps, 2 slew and capacitance misses
   5_eco: extracted again, WNS -1.6 ps, hold 12.9 ps
   5_eco: extracted after the last route, WNS 38.0 ps, hold 13.7 ps
   5_eco: threshold swaps after the last route, WNS 38.0 -> 40.1 ps, hold 11.1 ps
   5_eco: 11 threshold swaps written to the routed database

Sign-off reads +39.9 ps of setup at SS in ``func`` and ``off`` (release
1.7: +26.0 and +40.7 ps), now limited by a boundary input
(``ch_e_in_valid[5]`` into stage 9's ``tail_data[25]``), and +11.1 ps of
hold at FF (release 1.7: +14.8 ps), from tile r0c3's ``e_out_valid[1]``
into stage 8's ``out_ready[2]``. The hold margin went to the swaps.

The clock slew at TT rose from 32.8 to 57.3 ps, against 60 ps, at the
clock pin of ``u_power_seq.stage_clear[10]``. That register lies at
(117.1, 201.4) um, near the north edge, on a leaf net whose buffer
(``clkbuf_8_159__f_clock_spine``) and 15 other sinks, registers of the
configuration image, lie in the spine about 79 um south of it. Why
placement took the register there was not looked into. Port registers lie
within 37.6 ps of the mean (release 1.7: 41.1 ps, limit 50 ps).

Flat timing across both levels fell from +33.7 to +12.5 ps of setup at
SS. Its worst path is the commit from the loader into tile r1c3's output
data registers, which the cluster's sign-off reads through the tile's SS
model at +46.6 ps, with a setup arc of 204.2 ps at ``cfg_commit``:

.. code-block:: text

   func   slow  setup    12.5 u_cfg_loader.ring_commit[7]$_DFF_P_/QN u_tile_r1c3/g_port[1].u_chan_out.g_lane[2].data_q[7]$_SDFF_PP0_/D top>u_tile_r1c3
   func   fast  hold      7.7 u_tile_r1c3/u_pe_cmac.u_accumulate.combined_im_low[6]$_SDFF_PP0_/QN u_tile_r1c3/spare_8_flop_0/SI u_tile_r1c3

The model is therefore about 34 ps optimistic at that input. Why was not
looked into; the hand-off's arc check compares only the output arcs.

Project checks
--------------

The summary of ``make signoff`` (``build/signoff/summary.txt``), the
tile's lines from the first part of the run and the rest from the resumed
part. Both sign-off failures are the ones described above; every project
check passes:

.. code-block:: text

   PASS tile_finish built
   PASS tile_views built
   FAIL signoff_tile SIGNOFF FAIL tile (not signed off): 28 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, see build/signoff/tile/report.json
   PASS cluster_finish built
   FAIL signoff_cluster SIGNOFF FAIL cluster (not signed off): 27 passed; failed: gatesim, power, ir, record; not applicable: frozen, antenna, rebuilt, see build/signoff/cluster/report.json
   PASS power_window signoff/tile.toml stressmark_start_ns to stressmark_end_ns, signoff/cluster.toml stressmark_start_ns to stressmark_end_ns
   PASS isolation_sim unknowns=0 isolated_cycles=7434 top_registers=5244 tile_registers=3460 releases=16 verify=0 words=32 cycles=13663
   PASS reset_outputs_tile outputs=60 cycles=804 unknown_cycles=0
   PASS reset_outputs_cluster outputs=139 cycles=609 unknown_cycles=0
   PASS flat_timing setup/tns/hold_ps func/slow:12.5/0.0/14.0 func/fast:254.9/0.0/7.7 off/slow:12.5/0.0/14.0 off/fast:254.9/0.0/7.7 shift/slow:241.4/0.0/14.0 shift/fast:541.8/0.0/7.7
   PASS clock_tree insertion/skew_ps tile/slow:291.7/54.9 tile/fast:170.5/29.2 cluster/slow:670.2/121.6 tiles/slow:633.2/4.3 link/slow:62.9 cluster/fast:410.7/85.7 tiles/fast:380.5/5.6 link/fast:31.8
   PASS vt_share slvt tile:7.2% cluster:3.0% whole:6.6%
   PASS utilization tile:55.5% tile_without_spares:55.2% cluster:18.1% cluster_without_spares:17.7%
   PASS scan_shift_tile scan shift through 4 chains of 3460 scan flops in final (47 s)
   PASS scan_shift_cluster chains=40/40 scan_flops=32918
   PASS floorplan_tile all checks
   PASS floorplan_cluster all checks
   PASS spares_tile 9/9 groups 216 spares 0.60% reach 26.4um
   PASS spares_cluster 46/46 groups 1104 spares 2.40% reach 27.8um
   PASS scan_hold_branch_tile hold_buffers 2915 scan_branch 2356 shared 0
   PASS scan_hold_branch_cluster hold_buffers 8122 scan_branch 2995 shared 0

Commands and verdicts
---------------------

.. list-table::
   :header-rows: 1

   * - command
     - wall time
     - verdict
   * - ``make signoff``
     - 14:03 to 19:35, stopped in the cluster's ECO
     - the tile built and signed off; the cluster flow reached its ECO's second route
   * - tile flow and views (inside ``make signoff``)
     - 14:03 to 15:52, at 8 threads
     - setup +24.5 ps, hold +8.0 ps on the flow's extraction, 1 net routed again by the fix stage
   * - ``signoff run signoff/tile.toml`` (inside ``make signoff``)
     - 15:52 to 16:13, at 6 threads beside the cluster's flow
     - ``SIGNOFF FAIL tile: 28 passed; failed: record`` (power over the window, and two new figures)
   * - ``signoff run signoff/tile.toml --record``
     - 16:13 to 16:34, at 6 threads
     - ``SIGNOFF PASS tile: 28 passed``, record not applicable while recording (commit cfb1bda)
   * - ``signoff run signoff/tile.toml --release`` (on cfb1bda)
     - 16:34 to 16:55, at 6 threads
     - ``SIGNOFF PASS tile: 29 passed``
   * - cluster flow to the route (inside ``make signoff``)
     - 15:52 to 18:00, at 8 threads
     - placement +0.8 ps, tree -1.5 ps, global route -6.0 ps (no overflow), route 0 violations
   * - scratch ``--only power,ir`` and ``--only gatesim`` on the routed top
     - 18:40 to 18:55
     - the workload does not finish; gatesim fails on the synthesized top, see above
   * - scratch ``--only rtl,equiv`` on the routed top
     - 19:15, about 2 minutes
     - both pass, 6 of 6
   * - ``--only faults`` at both levels, on the RTL
     - 15:06 to 15:21
     - 4 of 4 at each level
   * - ``make signoff-cluster-branch`` (resumed): the ECO again from the routed top, then finishing
     - 20:08 to 23:20, at 8 threads
     - two ECO rounds, each route 0 violations; final setup +39.0 ps, hold +11.9 ps on the flow's extraction
   * - scratch ``--only gatesim`` on the synthesized and routed tops, bench of 2c02f83
     - 20:37 to 20:41, at 5 threads
     - ``PASS gatesim 24 of 24 items``
   * - scratch ``--only power,ir`` on the routed top before the ECO, bench of 2c02f83
     - 20:42 to 20:53, at 5 threads
     - 109.02 mW; VDD 1.280%, VSS 0.855%, VDD_ARR 0.568%
   * - ``signoff run signoff/cluster.toml`` (inside the resumed branch)
     - 23:20 to 23:56, at 12 threads
     - ``SIGNOFF FAIL cluster: 27 passed; failed: gatesim, power, ir, record``; the first three only on their pending rows, under which nothing failed
   * - ``signoff run signoff/cluster.toml --record --only bench,power``
     - 23:56 to 00:00, at 10 threads
     - 4 figures written (commit 775db8f), after the pending list was emptied (87173f2)
   * - ``signoff run signoff/cluster.toml --release`` (on 775db8f)
     - 00:00 to 00:50, at 10 threads beside the project checks and the hand-off
     - ``SIGNOFF PASS cluster: 31 passed``
   * - ``make checks-run`` (resumed)
     - 23:56 to 00:43, at one thread a check
     - every project check passes, 16 of 16
   * - ``make handoff HANDOFF_UPDATE_LEVELS=0``
     - 00:01 to 00:54, at 2 threads beside the release run, then ``make handoff-check-bad`` to 01:01
     - 30 files and the manifest; ``handoff_views``, ``handoff_arcs`` (worst delay 0.14 ps at 10 fF and 0.64 ps at 30 fF, worst slew 1.69 ps) and ``handoff_upf`` pass, and each of the seven bad cases fails its check

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.7
     - release-1.8
   * - tile setup at SS, hold at FF
     - +24.7 ps, +10.3 ps
     - +26.8 ps, +8.0 ps
   * - tile static IR, power (release 1.8 over the window)
     - 0.180%, 10.90 mW
     - 0.185%, 11.21 mW
   * - tile cells with spares, cell area
     - 29,663, 3,940.4 um2
     - 29,595, 3,932.6 um2
   * - tile clock slew at TT, port registers from the mean
     - not listed
     - 30.6 ps, 27.3 ps
   * - cluster setup at SS in ``func``, ``off``, ``shift``
     - +26.0, +40.7, +205.4 ps
     - +39.9, +39.9, +241.4 ps
   * - cluster hold at FF
     - +14.8 ps
     - +11.1 ps
   * - cluster static IR on VDD, VDD_ARR, VSS (release 1.8 over the window)
     - 1.18%, 0.55%, 0.81%
     - 1.319%, 0.568%, 0.859%
   * - cluster power (release 1.8 over the window)
     - 104.28 mW
     - 109.21 mW
   * - cluster clock slew at TT, port registers from the mean
     - 32.8 ps, 41.1 ps
     - 57.3 ps, 37.6 ps
   * - cluster placed cells, cell area (tiles aside)
     - 35,854, 4,933.1 um2
     - 36,809, 4,998.7 um2
   * - cluster worst slew (limit 320 ps)
     - 293.9 ps
     - 302.6 ps at FF, 297.3 ps at SS

The tile's hold at FF fell from +10.3 to +8.0 ps, the flow's hold margin,
and its setup rose. The cluster's flow stages read as release 1.7's did
(placement +0.8 against +4.1 ps, tree -1.5 against -2.2 ps, global route
-6.0 against -6.2 ps), although at placement the new boundary ready paths
were the worst. The cluster's setup rose and its hold and clock slew
margins fell, for the causes given under The cluster after its ECO.

No ECO script or patch was left behind by this layout: the cluster's ECO
is a stage of the flow and ran in this build.

Layout
------

``runs/cluster_route.png`` is drawn from this build's cluster GDS by
``make cluster-route-image``'s script (``flow/lib/route_image.py``).

.. image:: cluster_route.png
   :width: 480
   :alt: routed cluster of release-1.8

Checksums
---------

A later metal-only fix starts from these files; ``sha256sum`` of the
build:

.. code-block:: text

   779a175840a5d51a165fd13c6f8d87b318eeca6d9e6f9b35430088a2a5015d46  build/tile/final.odb
   6f5110fe7e15f621af08401b22c263d1206186891d3812c639920f968013d0c0  build/tile/final.gds
   e3854dee46dcfe40e7abb403645f10132398d6333a65122ef724adc2ece29ff8  build/cluster/final.odb
   72336dafa58951c6e18db5fd6aa66e858cbf85cb014885f7a9737ceb555beb77  build/cluster/final.gds

Not done
--------

``make signoff`` did not run through in one piece: it was stopped in the
cluster's ECO and resumed on the same build, with that stage run again
from the routed top, as described at the top. At 8 threads on the present
machine the whole run takes longer than one working session (the tile's
flow 109 minutes against 61 for release 1.7, each full route of the
cluster about 70 minutes, the cluster's ECO with its two routes 3 hours).

Not looked into: why the tile's SS model is about 34 ps optimistic in
setup at ``cfg_commit`` against flat timing; why placement put
``u_power_seq.stage_clear[10]`` 79 um from its leaf buffer, which sets the
cluster's clock slew at 57.3 of 60 ps; and how much of the VDD drop's rise
the mesh change and the window each make. The cluster bench still writes
its APB, power and reset inputs through the virtual interface. The tile's
route fix still names ``scan_enable_1_65``; the net exists in this route
and was routed again, and the routing check passed, but whether the fault
would recur without the fix was not tried. How tools other than OpenROAD
read the UPF's isolation strategy with two signals was not tried.
