Cluster margins: the ECO's hold repair and the M9 straps over the tiles
=======================================================================

Runs cluster-eco-hold16, cluster-eco-estimates, cluster-eco-groutes,
cluster-eco-split-nets and cluster-grid-vss. Each starts from a database of run closing (RTL 89fc2ab,
flow 72aa392): the ECO trials run the cluster's ECO stage and its finish
again on that run's routed database, and the grid trial builds the
floorplan, placement and tree again with one change to the grid. None is
from a clean checkout, and none was signed off. Their figures are the
flow's own, from the stage logs. Trials cluster-eco-kept-wires and
cluster-eco-hold-extracted start from the ECO result of run closing-2.

Run closing signed off the cluster with three margins smaller than in run
cluster-signoff: setup +20.2 ps against +25.3 ps at SS, hold +8.0 ps
against +9.9 ps at FF, and a VDD_ARR drop of 0.57% against 0.55%.

Setup: a hold buffer on an enable's trunk
-----------------------------------------

The worst setup path of run closing runs from the channel enable copy of
tile r1c0 to the ready input of tile r0c0 across the spine. Its second
cell is a hold buffer that the ECO's hold repair put on the register's
output, ahead of the whole fan-out, and it takes 22 ps:

.. code-block:: text

   0.6831 ^ u_power_seq.channel_open[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.7468 ^ u_power_seq.channel_open[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   0.7686 ^ hold10481/Y (BUFx2_ASAP7_75t_SL)
   ...
   1.0113 v u_tile_r0c0/s_out_ready[2] (tile)
   0.0202   slack (MET)

The buffer is not in the routed database that the ECO reads, so the
ECO's hold round placed it. That round ran with the resizer's default
setup margin of zero, so it could spend any setup slack above zero. The
hold round now keeps the same 30 ps of setup margin as the setup rounds
around it.

Hold: a split net keeps its extracted load
------------------------------------------

The worst hold path of run closing is a scan input between two image
registers, +8.0 ps at FF. The ECO met hold to 12 ps on the extracted
wires before its reroute, so the first trial raised the hold margin to
16 ps, with the setup margin above (run cluster-eco-hold16). It inserted
1,556 hold buffers against 209. Setup came out at +27.0 ps, on a south
boundary input, and the enable path above no longer limits it. The same
hold path ended at +8.3 ps, while every other endpoint ended at +14.3 ps or
more.

The path's net was wrong in the ECO's view. The first round's slew repair
had split the register's output net, leaving the next register's scan
input and two buffers on it. The net kept its extracted parasitics, 18.7 fF
of the wire that reached all eleven loads, so the ECO read 42 ps of hold
where the rerouted net, 1.8 fF, gives 8.3 ps:

.. code-block:: text

   on the ECO's view after the slew repair
     18.72  102.45   58.73  439.22 v u_cfg_image.read_select[44]$_SDFF_PN0_/QN
                             42.08   slack (MET)
   with placement estimates under the extracted parasitics
      2.78   21.51   33.80  414.29 v u_cfg_image.read_select[44]$_SDFF_PN0_/QN
                             10.63   slack (MET)

With placement estimates loaded before the extracted parasitics, the
resizer estimates every net that it changes again, and the hold round
mends the path (run cluster-eco-estimates). Hold came out at +14.2 ps, but
setup fell to +8.9 ps, on a path from the loader's running flag through
two long select nets of the image (52.6 fF with 37 loads, 48.0 fF with
66 loads), whose routed wires add 60 and 67 ps. Every net that the repairs
resize or split takes a placement estimate, which reads such nets faster
than they route; which repair touched the nets of this path was not
traced. The ECO stays on the extracted parasitics alone, and its comment
states the trade-off.

Run cluster-eco-groutes took the resizer's estimates from global routes
instead, since those follow the layers and detours of a route. The global
route of the routed database routed no net (``GRT-0014 Routed nets: 0``),
so only the nets that the repairs changed got such estimates, from the
incremental global route. Setup came out at +11.6 ps, on the same cone
from the loader's running flag into the image.

Run cluster-eco-split-nets was to estimate again only the nets of the
slew repair's new buffers (``est::estimate_parasitic_net``, which stops
with signal 11 until ``estimate_parasitics`` has set up the estimator), and to keep the resizer
from estimating any other net by setting the parasitics source to
detailed routing, since no source "none" is accepted (EST-0019). The
resizer then builds its trees from global routes, and the slew repair
stopped:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'g_stage\[9\].u_edge_stage.g_617/Y' and net '_08523_' at grid (401565, 52725): found route to 1 pins, expected 2

The flow keeps run cluster-eco-hold16's stage: the 30 ps setup margin in
the hold repair and a hold margin of 16 ps on the extracted parasitics
alone. Hold at the cluster stays below run cluster-signoff's on the one
scan input, with the three attempts above. Run closing-2 built this stage
from a clean clone, and its sign-off reads setup +27.1 ps and hold +8.3 ps
(``runs/closing_2.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - ECO change
     - hold buffers
     - setup at SS
     - hold at FF
   * - closing
     - setup 30 ps, hold 12 ps
     - 209
     - +20.2 ps
     - +8.0 ps
   * - cluster-eco-hold16
     - hold 16 ps, keeping 30 ps of setup
     - 1,556
     - +27.0 ps
     - +8.3 ps
   * - cluster-eco-estimates
     - as above, placement estimates under the extracted parasitics
     - 1,442
     - +8.9 ps
     - +14.2 ps
   * - cluster-eco-groutes
     - as above, global-route estimates in their place
     - 1,439
     - +11.6 ps
     - +14.7 ps
   * - cluster-eco-split-nets
     - as cluster-eco-hold16, only the slew repair's nets estimated again
     - stopped (RSZ-0074)
     -
     -

The setup and hold figures are the finish stage's, on the extracted
wires (``6_final: ... (func, worst of both corners)``), which agreed
with sign-off to 0.1 ps in run closing.

Hold: a second look after the route
-----------------------------------

The split net reads right once it has its own wires. Trial
cluster-eco-hold-extracted runs the new end of the ECO on run closing-2's
ECO result (flow fcfde95, tile of run closing-2): extract the routed
wires, read hold again, and where any endpoint is under 12 ps, repair hold
to 12 ps with every other cell locked and route again. The flow's
extraction read the path as sign-off did:

.. code-block:: text

   5_eco: extracted again, WNS 25.2 ps, hold 8.3 ps
           0 |       0 |       0 |            0 |    +0.0% |   8.257 |   0.000 | u_cfg_image.read_select[18]$_SDFF_PN0_/SI
       final |       0 |       1 |            0 |    +0.0% |  14.256 |   0.000 | u_cfg_image.image[336]$_DFFE_PP_/SI

One hold buffer was placed. The first attempt kept every other wire and
cleared only the new buffer's two nets before the detailed route, which
started from 656,002 violations at 60% of its first pass and ended that
pass with 1,063,965 (trial cluster-eco-kept-wires, stopped there). The
route from the updated guides with every signal wire cleared, as in the
first round, ended with no violation in 44 minutes at 7 threads, and the
flow's extraction of the result reads:

.. code-block:: text

   measure: WNS 25.7 ps, hold 14.7 ps
   Startpoint: u_cfg_image.write_select[81]$_SDFF_PN0_
   Endpoint: u_cfg_image.image[1978]$_DFFE_PP_

.. list-table::
   :header-rows: 1

   * - database
     - hold buffers
     - setup at SS
     - hold at FF
   * - run closing-2, ECO result
     - 1,556
     - +25.2 ps
     - +8.3 ps
   * - cluster-eco-hold-extracted
     - 1,557
     - +25.7 ps
     - +14.7 ps

These are the flow's figures (``extract_parasitics`` with the kit's rules
and both corners loaded), not sign-off's. On run closing-2's ECO result
the flow read the same hold as sign-off, +8.3 ps, and 1.9 ps less setup.
The second look is now the end of the ECO stage. The trial's database was
written after that extraction, which drops the router's patches; run
closing-3's first sign-off showed the faults that follow, and the stage
now writes its database before the extraction (``runs/closing_3.rst``).

VDD_ARR: the straps that carry VDD over the tiles
-------------------------------------------------

Run closing's grid gives every third VDD_ARR strap on M9 over the tiles to
VDD, which took VDD from 2.09% to 1.28%. The same straps can come from VSS,
whose drop was below that of run cluster-signoff. Trial cluster-grid-vss
built the floorplan, placement and tree again with that one change;
placement and the tree came out the same as run closing's. The drops below
are sign-off's IR analysis of run closing, with its layer resistances, bump
sources and powers, repeated on each tree-stage database (the routed
database adds the ECO's buffers, and read VDD 1.28% and VSS 0.85% on run
closing's grid).

.. list-table::
   :header-rows: 1

   * - M9 straps over the tiles
     - VDD
     - VDD_ARR
     - VSS
   * - VDD_ARR and VSS in turn (run cluster-signoff's grid)
     - not built
     - 3.88 mV, 0.55%
     - not built
   * - every third VDD_ARR strap on VDD (run closing)
     - 8.75 mV, 1.25%
     - 3.98 mV, 0.57%
     - 6.30 mV, 0.90%
   * - every third VSS strap on VDD (cluster-grid-vss)
     - 8.76 mV, 1.25%
     - 3.88 mV, 0.55%
     - 6.55 mV, 0.94%

The first row was built to the floorplan only, where VDD_ARR feeds only
the tiles and reads the same as with placed cells. The grid of
cluster-grid-vss is now the flow's, and sign-off of run closing-2 reads
VDD 1.29%, VDD_ARR 0.554% and VSS 0.89% on it.
