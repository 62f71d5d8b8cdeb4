Margins recovered: the tile's SLVT cells, the top's M5 pitch and the control branches
=====================================================================================

Trials tile-vt-recover, cluster-grid-m5-shift, cluster-grid-m5-pitch and
cluster-eco-control-drive. Each starts from a database of run closing-3
(flow cd42b29) and changes one stage: the tile's finish, the top's grid or
the top's ECO. None is from a clean checkout. The figures are the flow's
own, from the stage logs, except where sign-off's checks or sign-off's IR
setup are named. Run closing-3 left four figures worse than in runs
tile-signoff and cluster-signoff: the tile's SLVT share (22.3% against
21.8%), the whole cluster's (19.6% against 19.5%), the cluster's VSS drop
(1.13% against 0.92%) and its setup at SS (+17.5 ps against +25.3 ps).

Tile: SLVT cells with slack to spare
------------------------------------

Timing repair takes SLVT cells wherever a path is short at the moment of
repair, and most of them keep a wide margin once the tile is routed. On
closing-3's routed tile, with its extracted parasitics, the SLVT cells
had this worst setup slack at SS on their outputs:

.. list-table::
   :header-rows: 1

   * - setup slack above
     - SLVT cells
   * - 0 ps
     - 6,361
   * - 50 ps
     - 6,080
   * - 100 ps
     - 4,577
   * - 150 ps
     - 2,950
   * - 300 ps
     - 622

Moving every cell above 40 ps to its LVT twin took the tile to -33.3 ps,
and every cell above 80 ps to +11.7 ps. Above 100 ps, 4,577 cells moved
and setup stayed at +20.7 ps (+20.4 ps before). The ASAP7 LVT and SLVT
layouts differ only in the threshold implant, so the routed wires stand.
The finishing stage now makes that move before the fill (542f82d), with
the threshold raised to 150, 200 or 300 ps should setup, hold or the
electrical limits suffer. Sign-off's layout and timing checks on the trial
(``--only equiv,placement,routing,power,ir,drc,lvs,slack,clocks,electrical,parasitics``)
all passed:

.. list-table::
   :header-rows: 1

   * - tile
     - closing-3
     - tile-vt-recover
   * - SLVT share
     - 22.3%
     - 6.2%
   * - setup at SS
     - +21.0 ps
     - +21.3 ps
   * - hold at FF
     - +8.6 ps
     - +8.6 ps
   * - power, of it leakage
     - 11.059 mW, 0.094 mW
     - 10.824 mW, 0.044 mW
   * - IR drop
     - 0.160%
     - 0.157%

Each tile counts in the cluster's power with its own run's figure, so the
cluster's recorded power falls by 8 x 0.235 mW. Both records were renewed
with ``--record`` runs of the power check, the cluster's on closing-3's
top with this tile (102.58 mW, c655646).

Cluster: the VSS drop at the west strip
---------------------------------------

Sign-off of closing-3 put the worst VSS point at the east end of a west
strip row beside tile r1c0, among the west clock tree's last buffers:

.. code-block:: text

   clkload227,VSS,M1,21.6000,92.3400,0.007905
   clkbuf_7_59_0_clock_west,VSS,M1,21.7080,92.3400,0.007905

The row ends at x = 22.68 um, short of the tile's halo. The always-on M5
pairs stood 5.4 um apart from the core's edge, so the last pair inside the
row lay at 17.5 um and the pair at 22.9 um fell just past the rails' end.
The rails carried those buffers' current 5 um to the strap, and the drop
rose along them from 6.6 mV at 19.3 um to 7.9 mV at the row's end.

Both trials built the floorplan, placement and tree again with one change
to the grid, and the placement and tree stages printed the same summary
lines as in closing-3. The drops below are sign-off's IR analysis of
closing-3 (its layer resistances, bump sources and instance powers)
repeated on each tree-stage database.

.. list-table::
   :header-rows: 1

   * - M5 pairs
     - VDD
     - VDD_ARR
     - VSS
     - worst VSS point
   * - 5.4 um from the core's edge (closing-3)
     - 1.36%
     - 0.56%
     - 1.08%
     - ``clkload227`` at (21.60, 92.34)
   * - 5.4 um, one pair 1 um inside the west strip's row end (cluster-grid-m5-shift)
     - 1.19%
     - not run
     - 1.03%
     - ``clock_delay_buffer_79`` at (1.16, 107.46)
   * - 5.3 um from the core's edge (cluster-grid-m5-pitch)
     - 1.09%
     - 0.56%
     - 0.79%
     - ``clkbuf_4_8_0_clock_west`` at (9.94, 123.12)

Moving the pattern east moved the drop to the clock's root at the west
edge, where the first pair now fell 4.8 um in. At 5.3 um a pair stands at
both ends of the west strip's rows and within 2 um of every other row end
in the always-on regions, since 18 pitches come within 0.3 um of the tile
column pitch (95.664 um). The flow's grid is now the second trial's
(7d94d57).

Cluster: the control branches' delay
------------------------------------

Closing-3's ECO brought each column's control branch, more than 40 ps
ahead of the mean clock arrival on the routed clock, into the window with
one 26 ps LVT buffer. Column 0 needed 15 ps, and its channel enable path
into tile r1c0 set the cluster's setup at +17.5 ps. The trials tune each
such branch on the extracted routed database, aiming at -39 ps.

The first version chose, among the root's eight LVT drives and then with
one buffer more, the choice nearest the target from above. It brought
column 0 only to -34.8 ps, and was stopped to add the other Vts. The
second read the registers' arrivals without a timing update, so every
choice cost the same and each branch took three BUFx2 buffers; the stage
now asks for the worst slack before it reads them. The third, with the
three Vts, chose a weak RVT root and no buffer for columns 0 and 1:

.. code-block:: text

   5_eco: clock_controls_0 -54.9 ps from the mean, root BUFx4_ASAP7_75t_R, 0 delay buffers (), now -36.2 ps
   5_eco: clock_controls_1 -59.1 ps from the mean, root BUFx2_ASAP7_75t_R, 0 delay buffers (), now -37.2 ps

The flow's setup after the ECO and the finish rose to +21.8 ps (row
``cluster-eco-control-drive-3``), still on column 0's
enable. The weak root gave the registers a 46 ps edge at SS, and the
enable's clock-to-output grew from 98.9 to 103.5 ps:

.. code-block:: text

   649.4 ^ clock_controls_0_root/A (BUFx4_ASAP7_75t_R)
   701.5 ^ u_power_seq.channel_open[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   805.0 ^ u_power_seq.channel_open[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   ...
   21.8   slack (MET)

The flow's ECO now judges each choice inside the window by the worst setup
slack from the branch's registers, and tries a delay buffer even when the
root alone reaches the window, keeping it only if the branch gains
(7d94d57):

.. code-block:: text

   5_eco: clock_controls_0 -54.9 ps from the mean, root BUFx10_ASAP7_75t_R, 1 delay buffers (BUFx6f_ASAP7_75t_SL), now -38.1 ps with 18.3 ps of setup slack
   5_eco: clock_controls_1 -59.1 ps from the mean, root BUFx12_ASAP7_75t_SL, 2 delay buffers (BUFx6f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL), now -37.8 ps with 31.7 ps of setup slack

A fourth version, judged by the same setup slack but with a buffer tried
only where the root fell short of the window, made the third version's
choices and was stopped after them. Column 0's enable paths gain 7 ps over
the third version at that point.
After the ECO's repairs, route and second extraction the flow read
+23.8 ps, still on column 0's enable into ``u_tile_r1c0/s_out_ready[3]``,
with the next endpoints at +28.2 ps (``g_stage[3].u_edge_stage.in_ready[0]``)
and +28.6 ps (``u_tile_r1c0/s_out_ready[2]``). The repairs before the route
had left every path at +30 ps or more on the first extraction, so the
route took about 6 ps from that path, as it took 12 ps in closing-3.

.. list-table::
   :header-rows: 1

   * - ECO on closing-3's routed database
     - control branches
     - setup at SS (flow)
     - hold at FF (flow)
   * - closing-3
     - one LVT BUFx4 each
     - +17.5 ps
     - +14.6 ps
   * - third version
     - root drive and Vt, buffer where the root falls short
     - +21.8 ps
     - +13.9 ps
   * - flow (7d94d57)
     - root and buffers judged by the branch's setup slack
     - +23.8 ps
     - +14.7 ps

One more trial, cluster-eco-margin-36, ran the flow's ECO (7d94d57) on
the same database with the first round's setup margin at 36 ps in place of
30 ps, at 4 threads where the flow runs 8. The setup repair resized 150
cells in place of 115 (140 of them to a faster Vt) and the hold repair
placed 1,578 buffers, and the flow read +25.4 ps of setup and +14.3 ps of
hold after the second extraction. The flow kept 30 ps at first, since the
gain was 1.6 ps on one trial and was not signed off. Commit d34deaf took
36 ps together with the two-sided cost below.

A trial of the next change, on closing-4's routed database, judged each
choice by the worse of the paths leaving and entering the branch's
registers, the second found by ``find_timing_paths -to`` the registers'
instances. It was stopped after 15 minutes with no branch chosen, and gave
no figure; that search needs a cheaper form before it can run in the ECO.

Trial cluster-eco-two-sided-36 ran the ECO of commit d34deaf on closing-4's
routed database at the flow's 8 threads. It reads the entering side as the
setup slack at the D pin of each of the branch's registers, which the
timing update of each choice already holds, and takes the worse of that
and the worst path leaving the branch. The first round's setup margin is
36 ps. Branches 0 to 2 kept closing-4's choices. Branch 3 took a weaker
root and a third buffer and now sits 17.6 ps ahead of the mean, where
closing-4 left it 38.7 ps ahead:

.. code-block:: text

   5_eco: clock_controls_3 -56.2 ps from the mean, root BUFx5_ASAP7_75t_SL, 3 delay buffers (BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL), now -17.6 ps with 48.0 ps of setup slack
   [INFO RSZ-0051] Resized 174 instances: 14 up, 0 up match, 0 down, 160 VT
   [INFO RSZ-0032] Inserted 1430 hold buffers.
   5_eco: 0 router violations
   5_eco: extracted again, WNS 29.7 ps, hold 14.5 ps

.. list-table::
   :header-rows: 1

   * - ECO on closing-4's routed database
     - setup at SS (flow)
     - hold at FF (flow)
     - cells resized by the setup repair
   * - closing-4 (7d94d57)
     - +23.9 ps
     - +13.8 ps
     - 122
   * - cluster-eco-two-sided-36 (d34deaf)
     - +29.7 ps
     - +14.5 ps
     - 174

The change went into the flow, and run closing-5 builds it from a clean
checkout.

What was not run
----------------

The grid trials stop at the tree, so routing and DRC of the new M5 pitch
were first seen in run closing-4. The ECO trials stop at the flow's own
timing; no sign-off ran on them. The tree stage's rewrite (one proc for the
delay buffers of the tree and the ECO) gave the same summary lines as
closing-3 at the tree stage of cluster-grid-m5-shift; the databases were
not compared cell by cell.
