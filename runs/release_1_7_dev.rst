Release 1.7 development: spare cells, decap, output arcs and scan hold
======================================================================

Release 1.7 adds spare cells and decap at both levels, times each output
of the timing models at its pin, and repairs scan-input hold on the scan
branch. This record covers the trials and development runs made in the
main checkout's build folder, not a clean release run. Release 1.7 has not
been built from a clean clone, and no figure here is signed off.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it built
   * - tile-spares-place
     - a clone of commit 46d1a19, the tile through placement with spares, at 4 threads; sign-off's ``structure``, ``equiv``, ``rtl`` and ``gatesim`` on that placed database, and an early run
   * - cluster-spares-place
     - a copy of release-1.6.1's cluster inputs through placement and the tree with spares, 4 threads
   * - tile-decap-none, tile-decap-half
     - the route stage on release-1.6.1's tile tree database, without decap and with half the free area in decap, 3 threads each
   * - cluster-decap-none, cluster-decap-half
     - the same for the cluster
   * - tile-scan-hold-branch, cluster-scan-hold-branch
     - the global route and its repair on release-1.6.1's tree databases with the scan-branch hold repair, 2 threads
   * - release-1.7-dev to release-1.7-dev4
     - the tile with every change of its time, to its final database, 8 threads; dev4 also through ``signoff run`` and the cluster from its views
   * - tile-route-fix
     - the new stage after the route on release-1.7-dev4's routed tile, then finishing and sign-off's routing, DRC and LVS checks, at 4 threads

Spare cells
-----------

``flow/lib/spares.tcl`` adds the groups after global placement and
stitches nothing itself: the scan stitcher takes the spare flip-flops into
the chains, and the tree clocks them. On the tile of run tile-spares-place
the first sign-off attempt stopped at the netlist reader.

.. code-block:: text

   ERROR: Cannot add cell `\spare_0_tie_0' because a signal with the same name was already created

The tie nets had their cells' names, which clash in Verilog. Named
``spare_K_low_0`` and ``spare_K_low_1``, the placed tile passed every check
that could run on it.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        5 of 5 items passed
   PASS  rtl          5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  constrained  26 of 26 items passed    (early run on the placed database)

``constrained`` needs extracted wires in a full run, so on the placed
database it was judged by the early run, with ideal clocks. ``structure``
noted only the listed unread input (``test_mode``), and ``equiv`` and
``rtl`` compared in functional mode as before. In release-1.7-dev4's
sign-off of the routed tile every one of these checks passed again.

A dont_touch spare flip-flop stops the resizer (RSZ-3006, RSZ-3009) and
the tree builder (ODB-0369, ODB-0370), so the flops lose the flag while
placement repairs and from the tree to the finishing stage. Being fixed and
of dont_use scan masters, they are neither moved nor resized meanwhile.
The cluster's tree took the spare flops as ordinary sinks at first, and
they came out up to 111 ps late, so its tree script now puts each on the
leaf net of its nearest register once the tree is built.

.. list-table::
   :header-rows: 1

   * - figure
     - tile (release-1.7-dev4)
     - cluster (release-1.7-dev4, placed)
   * - groups
     - 9
     - 46
   * - spare cells, area
     - 216, 23.5 um2
     - 1,104, 120.1 um2
   * - share of the level's cells and cell area
     - 0.73% and 0.60%
     - 4.1% and 2.97%
   * - worst reach of a cell to a complete group
     - 26.5 um
     - 28.5 um
   * - utilization of the tile's core with and without spares
     - 55.6% and 55.3%
     - not applicable

The plan asked for about twenty-five groups in the top and about 1% of its
cells. The 30 um reach sets the pitch instead: in the 10 um edge strips a
group reaches about 25 um along the strip, so the strips take nine groups
each, the spine fourteen and the channels six. With any one channel group
removed from the placed top of run cluster-spares-place, the spare check
read 52.1 to 53.3 um of reach and failed.

Decap
-----

The global route gives M1 no capacity, so decap placed before it left the
global route unchanged even at 89.5% of the free area: the same demand
and a byte-identical congestion report. Decap therefore goes in after the
global route's repairs, which need the free sites for their buffers, and
the detailed router is the test.

.. list-table::
   :header-rows: 1

   * - figure
     - tile-decap-none
     - tile-decap-half
     - cluster-decap-none
     - cluster-decap-half
   * - global route overflow
     - 0
     - 0
     - 0
     - 0
   * - router violations per iteration
     - 12,891 / 3,113 / 2,768 / 106 / 4 / 0
     - 12,862 / 3,070 / 2,794 / 165 / 12 / 1 / 1 / 0
     - 13,710 / 1,458 / 912 / 17 / 4 / 4 / 0
     - 13,700 / 1,443 / 919 / 20 / 4 / 4 / 0
   * - decap cells and area
     - none
     - 13,879, 1,622.5 um2
     - none
     - 49,784, 10,442.8 um2
   * - share of the free area
     - 0
     - 0.498
     - 0
     - 0.499
   * - detailed route time
     - 60 min
     - 62 min
     - 80 min
     - 81 min
   * - extracted setup, hold before threshold recovery
     - +21.3, +8.6 ps
     - +18.3, +8.8 ps
     - not extracted
     - not extracted

The share is half of the free area: the clock-tree neighbourhoods and the
tile's PE are filled whole, and the other half stays open for later
placement, chiefly the cluster's ECO, which added 1,457 hold buffers in
release 1.6.1. Every decap cell connects to both supplies of its level, so
its area counts on both rails: VDD_ARR and VSS in the tile, VDD and VSS in
the top. The kit's Liberty has no decap cell, so sign-off's power figures
give decap no leakage, although the kit's transistor netlists give the
cells real devices. The cluster's ECO was not run on the decap trial.

Output arcs under load
----------------------

``flow/lib/views.tcl`` now times each output's delay and slew tables at
the pin, over the extracted wire from its driving cell, at seven loads from
0 to 92.16 fF, with the parasitics read again after each ``set_load``. The
late model takes the latest path and the pin's maximum slew, the early one
the earliest path and the minimum slew. ``handoff_arcs`` compares each
output at the budget's 10 fF and at 30 fF, slew as well as delay. The
figures below are the worst difference between model and extracted timing,
on copies of release-1.6.1's databases, with the views of commit 0e94f9d
(before) and of commit 8358ed1 (after).

.. list-table::
   :header-rows: 1

   * - level, corner, load
     - functional before
     - functional after
     - scan before
     - scan after
   * - tile, SS, 10 fF
     - 0.46 ps
     - 0.03 ps
     - 2.66 ps
     - 0.02 ps
   * - tile, SS, 30 fF
     - 2.36 ps
     - 0.58 ps
     - 6.89 ps
     - 0.25 ps
   * - tile, FF, 10 fF
     - 0.46 ps
     - 0.01 ps
     - 3.75 ps
     - 0.02 ps
   * - tile, FF, 30 fF
     - 2.37 ps
     - 0.57 ps
     - 11.02 ps
     - 0.06 ps
   * - cluster, SS, 30 fF
     - 3.84 ps
     - 0.04 ps
     - 8.74 ps
     - 0.15 ps
   * - cluster, FF, 30 fF
     - 3.38 ps
     - 0.05 ps
     - 8.95 ps
     - 0.17 ps

The worst after the fix is 0.58 ps of delay and 1.50 ps of slew, at 30 fF
on the tile's ``s_out_data[5]``, where the table interpolates between its
23 and 46 fF points. The tolerance is therefore 1.0 ps of delay and 2.0 ps
of slew, from 4.0 ps. The early arc replaced by its late value still fails
(9.15 ps at 10 fF, 8.53 ps at 30 fF), and a new case that halves the slope
of ``scan_out[0]``'s tables passes at 10 fF and fails at 30 fF. With the
new tile models the cluster's own worst setup and hold did not move;
paths through tile outputs moved by at most 0.22 ps.

Scan hold on its own branch
---------------------------

``hold4955``, the buffer ahead of column 0's channel-enable fan-out in
release 1.6.1, was not put in by the ECO, as that record says, but by the
hold repair of the tree stage: it is already in the tree database of the
build that release 1.6.1 repeated. OpenSTA's hold repair buffers every
load of the first driver whose hold slack is short, so a scan input short
of hold puts a buffer ahead of the driver's functional loads too.
``repair_scan_hold`` now runs before and after every ``repair_timing
-hold``. It first takes scan branches off hold buffers that also feed
other inputs, then puts ``scan_hold_N`` buffers ahead of each scan input
short of its margin alone.

.. list-table::
   :header-rows: 1

   * - figure at global route
     - tile, release 1.6.1
     - tile-scan-hold-branch
     - cluster, release 1.6.1
     - cluster-scan-hold-branch
   * - setup, hold
     - +9.2, +12.0 ps
     - +9.2, +12.0 ps
     - +2.0, +7.5 ps
     - +2.0, +7.9 ps
   * - buffers for scan inputs alone
     - 92 (``hold*``)
     - 121 (``scan_hold_*``) and 1
     - 141 (``hold*``)
     - 138 (``scan_hold_*``) and 3
   * - shared buffers undone
     - none
     - 36
     - none
     - 2 (``hold4955``, ``hold6890``)

``tests/scan_hold_branch.tcl`` failed on the ECO database of trial
cluster-eco-final-swap, whose ECO release 1.6.1 repeated figure for figure
(``hold4955`` and ``hold6890``), since release 1.6.1's own build was not
kept. It also failed on release-1.6.1's tile (36 buffers) and passed on
both trials.

The tile's threshold swaps and scan hold after the route
--------------------------------------------------------

With spares, decap and the scan-branch repair, the tile of run
release-1.7-dev read +11.6 ps of setup at SS and +6.3 ps of hold at FF,
against +21.3 and +8.6 ps in release 1.6.1. Its global route had read +9.5
ps, against +9.2 ps in release 1.6.1, whose detailed route then gained 11
ps where this one gained 2. The worst hold paths went from one flop's QN
straight into the next one's SI with no buffer, repaired to 12 ps on the
global route's estimate and 6 ps less once extracted.

.. code-block:: text

   u_pe_cmac.u_products.partial_im_high[17]$_SDFF_PP0_/SI  201.8  208.0  6.3 (MET)

Two changes followed. The threshold recovery ends with ``repair_timing
-sequence vt_swap`` to 30 ps on the extraction after the route, as the
cluster's ECO does, and the scan inputs' own repair works to 16 ps in the
tile. Swapping the launching flop of a short scan path to RVT instead was
tried in a scratch session and rejected: the RVT flop is about 60 ps slower
at SS, and setup fell from +23.4 to -5.9 ps. Run release-1.7-dev3 then
kept the recovery's old rule, which took the 150 ps threshold and left
11.5% SLVT. The recovery now takes the lowest threshold that leaves setup
met and lets the swaps win the rest back.

.. list-table::
   :header-rows: 1

   * - tile
     - release-1.6.1
     - release-1.7-dev
     - release-1.7-dev2
     - release-1.7-dev3
     - release-1.7-dev4
   * - setup at SS (flow, extracted)
     - +21.4 ps
     - +11.6 ps
     - +23.4 ps
     - +25.1 ps
     - +25.1 ps
   * - hold at FF
     - +8.6 ps
     - +6.3 ps
     - +6.9 ps
     - +10.3 ps
     - +10.3 ps
   * - SLVT share
     - 6.2%
     - 6.0%
     - 6.2%
     - 11.5%
     - 5.8%
   * - cells, cell area
     - 28,575, 3,852.7 um2
     - 28,820, 3,878.7 um2
     - 28,818, 3,878.6 um2
     - 29,663, 3,940.4 um2
     - 29,663, 3,940.4 um2

Run release-1.7-dev2 had the setup swaps but the 12 ps scan margin, and
read the scan inputs from an earlier version of the scan-branch repair.

.. image:: tile_route_spares.png
   :width: 400
   :alt: routed tile of release-1.7-dev4 with its nine spare groups outlined in red

The picture is the routed tile of run release-1.7-dev4, written by
``flow/lib/route_image.py`` with the spare groups of
``doc/spare_groups_tile.rst`` outlined 2 um outside their boxes (``make
spare-images`` writes it and the cluster's from the final databases).

Sign-off of release-1.7-dev4's tile
-----------------------------------

.. code-block:: text

   SIGNOFF FAIL tile (not signed off): 27 passed; failed: routing, record
   fail rules/Corner_Spacing/M3: 1 ... clknet_0_g_port[4].u_chan_out.g_lane[2].u_lane_gate.gated_clk and scan_enable_1_65 at 28.179 25.666 um
   fail cell_area_um2: 3940.4, recorded as 3852.7 (within 77.1)

The router had counted no violation. The scan-enable net's M3 wire started
one track beside the end of a tree net's M3 stub. Tree nets carry the
clock spacing rule, and the router seems not to hold them to the layer's
corner rule. ``flow/lib/route_fix.tcl`` now routes listed nets again on
the routed database with every other wire kept. With scan_enable_1_65
listed, run tile-route-fix (the stage of commit 3c4cc96 on
release-1.7-dev4's routed tile, at 4 threads) ended with 0 router
violations, passed sign-off's routing, DRC and LVS checks, and timing
stayed at +25.1 and +10.3 ps. The route is repeatable at a fixed thread count, so
the stage stops if a listed net is missing. ``record`` fails because the
README still gives release 1.6.1's cell area. Every other check passed:
setup +24.7 ps at SS, hold +10.3 ps at FF (a ring register's shadow into
its active copy), IR 0.180%, 10.90 mW, 29,663 cells, DRC and LVS with the
decap in.

Cluster of release-1.7-dev4
---------------------------

The cluster was built from release-1.7-dev4's tile views, whose outputs
are timed at the pin. At global route it read -12.8 ps of setup (TNS -245
ps) and +11.8 ps of hold, against +2.0 and +7.5 ps in release 1.6.1. The
worst path is an east boundary input into its edge stage with three hold
buffers on it. The register skew rose from 57.9 to 115.3 ps at SS, with
the spare flip-flops of four groups far from any register clocked up to
34 ps late at SS and 62 ps at FF.

.. list-table::
   :header-rows: 1

   * - cluster ECO
     - release-1.6.1
     - release-1.7-dev4
   * - routed, before the ECO
     - -10.2 ps setup, -7.8 ps hold
     - -33.2 ps setup, -18.2 ps hold
   * - control branches from the mean, routed
     - -48.1 to -55.8 ps
     - -67.9 to -72.6 ps
   * - after the first ECO route
     - +13.2, +10.0 ps
     - +4.4, +14.2 ps
   * - after the last route
     - +29.0, +13.6 ps
     - +0.5, +13.7 ps
   * - after the final threshold swaps
     - +40.2 ps (7 swaps)
     - +21.2 ps (16 swaps)
   * - final cells, spare cells
     - 33,999, none
     - 35,776, 1,104

The column-0 control branch, tuned with three delay buffers to 38.3 ps
ahead of the mean, left -7.8 ps on its own registers' paths, and the
limiting path at the end is the channel enable of column 0 into tile r0c0
(``u_power_seq.channel_open[4]``), which the final swaps took to +21.2 ps.
Why the control branches came out about 17 ps earlier than in release
1.6.1 was not found. Decap is not the cause: extracted after their routes,
the tops of trials cluster-decap-none and cluster-decap-half, which have
no spares, put ``u_power_seq.channel_open[4]`` 48.0 and 47.9 ps ahead of
the mean at SS. The spare flops on the top's leaf nets, the scan-branch
hold repair and the tile views timed at the pin all changed since, and
each remains to be tried alone. On the final databases the spare
check passed at both levels (top: 46 groups, 1,104 spares, 2.44% of the
top's cell area, worst reach 27.8 um) and the scan-input hold check found
no shared buffer at either level.

Sign-off of that cluster, with the tile views of release-1.7-dev4 and that
tile's report (which failed on its routing fault), passed 28 checks.

.. code-block:: text

   SIGNOFF FAIL cluster (not signed off): 28 passed; failed: clocks, levels, record
   fail slew/func/TT: 201.61 ps (at most 60), spare_20_flop_1/CLK; 14 of 5244 pins over
   fail tile: build/signoff/tile-dev/report.json says FAIL
   fail cell_area_um2: 4911.3, recorded as 4730.4 (within 94.6)

The worst clock slew is at a spare flip-flop far from any register. The
tree puts each spare flip-flop on the leaf net of its nearest register,
which for the groups along the spine and in the east strip can lie 100 um
away, so that leaf drives a long wire. The 14 pins over the limit were not
listed one by one here; the latest clocked sinks of the top are the spare
flip-flops of groups 15 to 20 and 45. Such groups need a clock buffer of
their own or a branch of the tree. A clock buffer beside each group whose
clock pins read over 40 ps on the placement estimate was tried in a scratch
session on release-1.7-dev4's tree database. On the north leaf net
``clknet_6_35__leaf_clock_north`` the spare clock pin of group 18 went from
202.6 to 20.9 ps, but the new buffers on the spine's leaf nets read no
arrival at their inputs, and their groups kept their old slew (group 17 at
84.4 ps). The change did not land. The miss stood in ``signoff/pending`` under ``cluster:clocks:slew/*/TT``, and a clocks-only sign-off of that cluster read it as open. ``levels`` fails because the tile's report did,
and ``record`` because the README still gives release 1.6.1's cell area and
wire length. Everything else passed: setup +21.2 ps at SS, hold +13.7 ps at
FF, port skew 39.4 ps, IR 1.09%, 103.5 mW, DRC and LVS with 49,591 decap
cells in the top.

.. image:: cluster_route_spares.png
   :width: 550
   :alt: routed cluster of release-1.7-dev4 with its 46 spare groups outlined in red

Spare clock trunk
-----------------

Loaded afresh, the scratch session's database showed the buffer of group 14
working (39.6 ps at its input, 14.0 ps at its flip-flops). Groups 15 to 19
and 45 had been given no buffer, since their pins read under 40 ps in that
session, and they read 66 to 194 ps once the database was loaded again. Why
the session's reading differed was not found. The distances show the cause
plainly: on release-1.7-dev4's tree database, 25 of the 46 groups lie 24 to
132 um from the nearest leaf buffer of any branch, most of them along the
spine east of x = 200 um, in the channels and at the strips' ends.

Two ways of clocking the spares were tried on the placed top of
release-1.7-dev4 (run ``cluster-spare-branch`` and run
``cluster-spare-trunk``, 6 threads each), each read on its tree database
with a placement estimate:

* The spares as the sinks of a branch of their own, built by the tree
  builder. The branch came out at 394.1 ps and was balanced to the mean,
  but the builder served the sparse groups by leaf nets that reach two or
  three groups each.
* The spares on a trunk built like the tiles' trunk, halving the groups
  across the wider side of their spread, each half branching at its group
  nearest the half's centre, so that every group ends at a BUFx12 of its
  own. This is what ``flow/cluster/cts.tcl`` now does.

.. code-block:: text

   cts: 91 trunk buffers for 46 spare groups, 0 moved off a tile or the keep-out
   cts_built: branch arrivals at slow (ps): tiles 701.5, ..., spares 514.8, ...
   4_cts: branch arrivals at slow (ps): tiles 723.4, ..., spares 731.0, ...
   4_cts: WNS -2.0 ps, TNS -8.8 ps, hold 12.0 ps (func, worst of both corners)

.. list-table::
   :header-rows: 1

   * - spare clocks
     - worst spare clock pin slew
     - pins over 60 ps
     - tree stage WNS, hold
   * - leaf net of the nearest register (release-1.7-dev4)
     - 201.6 ps at TT in sign-off
     - 14
     - -0.1 ps, 11.9 ps
   * - branch of the tree builder (cluster-spare-branch)
     - 186.5 ps
     - 72
     - 0.0 ps, 11.7 ps
   * - trunk (cluster-spare-trunk)
     - 20.0 ps
     - 0
     - -2.0 ps, 12.0 ps

The two trial figures are the worst of the slow corner's rise and fall on
the placement estimate, not sign-off's TT on extracted wires. On the trunk
the worst input slew of a trunk buffer is 137.3 ps at SS (the tiles' trunk
gives 91.3 ps), within the 320 ps limit, and sign-off's clock slew counts
register clock pins only. The trunk is not balanced on wire length, so its
spare flip-flops arrive from 701.4 to 835.7 ps at SS against a branch mean
of 731.0 ps, and the top's register skew at SS is 126.8 ps (122.7 ps with
the tree builder's branch).
The late spares make the scan hold repair at the tree stage start from
-27.5 ps at ``spare_11_flop_0/SI``, which it repaired. The spare flip-flops
are not on port paths in ``func`` or ``off``, and sign-off's port
registers stayed within 18.0 ps of the mean.

Not done
--------

No clean run of release 1.7 was made, and no figure here is signed off. The tile's routing fix was run on the development database
only. The decap trial did not include the cluster's ECO.
