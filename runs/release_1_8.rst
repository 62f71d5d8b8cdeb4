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
its own target on the same checkout.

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

The cluster's IR over the window was not measured. A scratch configuration
that differs from the cluster's only in its database, the routed top before
the ECO (``5_route.odb``), ran ``--only power,ir``, and the workload did not
finish on that netlist:

.. code-block:: text

   [150000.000 ns] 24 words in, 0 words out, 1 errors
   ERROR power        0 of 1 items passed
           error run: the workload test=workload,seed=12 fails on the final netlist: BENCH FAIL (1 errors), after: ERROR 150000.000 ns: watchdog: the run did not finish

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

The hand-off was not built in this run, so the read against the delivered
``cluster.v`` was not made. CI reads the UPF against the synthesized top,
and development reads on netlists written as the hand-off writes them,
from the cluster's floorplan and placed databases, also passed; the final
netlist adds the ECO's buffers, and the enable nets could be renamed there.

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

Commands and verdicts
---------------------

.. list-table::
   :header-rows: 1

   * - command
     - wall time
     - verdict
   * - ``make signoff``
     - 14:03, stopped in the cluster's ECO at the session's end
     - the tile built and signed off; the cluster flow reached its ECO's first route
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
   * - cluster flow (inside ``make signoff``)
     - 15:52 on, at 8 threads
     - placement +0.8 ps, tree -1.5 ps, global route -6.0 ps (no overflow), route 0 violations, ECO's first route started
   * - scratch ``--only power,ir`` and ``--only gatesim`` on the routed top
     - 18:40 to 18:55
     - the workload does not finish; gatesim fails on the synthesized top, see above
   * - scratch ``--only rtl,equiv`` on the routed top
     - 19:15, about 2 minutes
     - both pass, 6 of 6
   * - ``--only faults`` at both levels, on the RTL
     - 15:06 to 15:21
     - 4 of 4 at each level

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
   * - cluster, every figure
     - README
     - not measured

The tile's hold at FF fell from +10.3 to +8.0 ps, the flow's hold margin,
and its setup rose. The cluster's flow stages read as release 1.7's did
(placement +0.8 against +4.1 ps, tree -1.5 against -2.2 ps, global route
-6.0 against -6.2 ps), although at placement the new boundary ready paths
were the worst.

Not done
--------

The cluster has no sign-off of release 1.8: its gate-level simulation
fails as described, and the run was stopped in the ECO when the session
ended. The cluster's static IR over the stressmark window, the UPF's read
against the delivered netlist, the hand-off, the project checks of
``make signoff`` and the ``power_window`` step inside it were therefore not
run on this release. The VDD mesh change was made without a measurement.
The tile's route fix still names ``scan_enable_1_65``; the net exists in
this route and was routed again, and the routing check passed, but whether
the fault would recur without the fix was not tried. ``make signoff`` took
far longer here than for release 1.7 (the tile's flow 109 against 61
minutes, each full route of the cluster about 70 minutes), so a whole run
does not fit in one working session at 8 threads. No layout picture of
release 1.8 was written, since its cluster was not finished; the pictures
in ``runs/`` are release 1.7's.
