Cluster grid for the bump map
=============================

The cluster's grid was judged before routing in scratch OpenROAD sessions on
a copy of the cluster placed without timing repair (the floorplan scripts with
the tile views of the placed tile, then global and detailed placement). Each
variant of the grid was built on that copy and analyzed with
``analyze_power_grid`` per net. The sources were the bumps as the plan draws
them, given as points at the M8 to M9 via arrays of each bump's net under its
16 um pad. M8 and M9 had ``set_layer_rc -resistance 0.01``, the value that
sign-off uses, and the other layers the platform's values. The top's cells took
``report_power`` with a 10% input toggle rate (8.2 mW), which is not the
stressmark. Each tile took a fixed power on its pins, first 51 mW from the
same kind of estimate on the placed tile, then 10.854 mW, the stressmark power
that sign-off measured on the routed tile. Drops are against 0.7 V, and the
limit at the cluster is 2.1%.

With the outline of 415.5 x 223.7 um, the bump rows 100 um from the spine's
centre line lie inside the die, so the map has five rows of seven bumps: 4 VDD,
14 VDD_ARR and 17 VSS.

Cause
-----

The first grid ran every M9 strap over the full height, 1.6 um wide at a
4 um pitch, with the nets in the order VDD_ARR, VSS, VDD, VSS. A 16 um pad
covered one strap of its own net, or two for VSS, so a bump fed 1.6 um of
M9. M8 gave each net one 1.6 um strap in 8 um over the tile rows. Each net
therefore had 10% to 20% of M8 and M9, whose sheet resistance is 0.4 ohm per
square, while each VDD_ARR bump feeds about 5,000 um2 of tile. Made ideal,
M8 and M9 took VDD_ARR from 6.59% to 0.84% at 51 mW a tile, so these two
layers held most of the drop. The first grid also left VDD_ARR M9 straps in the
west and east strips, where no VDD_ARR M8 crosses them; they float,
and the connectivity check stopped on them:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_tile_r1c0/VDD_ARR at location (67.635um, 55.385um).
   [ERROR PSM-0069] Check connectivity failed on VDD_ARR.

Those straps were removed in the scratch copy to measure the first grid.

Fix
---

The grid script now computes the bump map from the outline and the spine
found by query. Under each column of pads, the M9 straps are cut at the
spine's edges and halfway between two tile-row bumps, and every piece takes
the net of its bump, so a pad covers only straps of its own net. Each bump is
one supply pin with a box on every strap under its pad, and the sign-off
sources are written from those pins. Elsewhere M9 runs the full height with
VDD_ARR and VSS in turn over the tile columns and VDD and VSS in turn over the
channels and outer strips, and M8 carries VDD_ARR and VSS over the tile rows
and VDD and VSS over the spine and the north and south strips. Straps on both
layers are 1.92 um wide at a 2.96 um pitch, the widest that the deck's 2 um
limit and 1 um wide-metal spacing allow, 65% of each layer. The remaining
VSS drop then sat in the M7 straps over the tiles: at a 10.8 um pitch VSS read 31.2 mV
at 51 mW a tile, at 5.4 um 21.6 mV and at 2.7 um 16.1 mV, so the M7 straps
over the tiles are at 2.7 um. A 5.4 um pitch of M7 in the always-on regions
changed VDD by 0.1% and was not kept.

.. list-table::
   :header-rows: 1

   * - rail
     - first grid, 51 mW a tile
     - new grid, 51 mW a tile
     - first grid, 10.854 mW a tile
     - new grid, 10.854 mW a tile
   * - VDD_ARR
     - 6.59%
     - 2.15%
     - 1.40%
     - 0.46%
   * - VSS
     - 5.63%
     - 2.40%
     - 2.23%
     - 1.84%
   * - VDD
     - 3.87%
     - 3.64%
     - 3.87%
     - 3.64%

At the stressmark power of the tiles, VDD_ARR reaches the tile pins within
0.46% (3.2 mV), and with the tile's own 0.19% that is 0.65% against the
plan's 2.4%. The worst VDD and VSS figures are not at the tiles. Both lie at
three gates of the power sequencer at (22.4, 80.7) um, beside the west edge
of tile ``u_tile_r1c0``, which drive the long control nets of the sequencer
(20 to 50 uW each at the assumed 10% toggle rate). Their rail ends at the
tile's halo, 5.3 um past the last M2 to M5 via stack, because the next M5
strap lies in the halo. In the stressmark those nets hold still. Apart from
that spot, VDD reads at most 7.2 mV (1.0%) at the edge stages of the south
strip. M5 straps at 2.7 um in the always-on regions took that spot from
3.64% to 2.24% for VDD and from 1.84% to 1.08% for VSS; that change was not
made, since it costs the top half of its M5 tracks for a drop that rests on
an assumed toggle rate.

Corrected tile side
-------------------

The tile was rebuilt at its corrected side of 85.696 um, which gives an
outline of 406.8 x 219.5 um with the same 35 bumps. The sources were written
again, and the same analysis on a placed copy of that floorplan, with each
tile at the 10.937 mW that sign-off measured on the rebuilt tile, read:

.. code-block:: text

   Net              : VDD_ARR
   Total power      : 8.75e-02 W
   Worstcase IR drop: 3.94e-03 V
   Percentage drop  : 0.56 %
   Net              : VSS
   Worstcase IR drop: 5.52e-03 V
   Percentage drop  : 0.79 %
   Net              : VDD
   Worstcase IR drop: 9.15e-03 V
   Percentage drop  : 1.31 %

The worst VDD and VSS points are again the power sequencer's gates, now
placed away from the tile's halo. With the tile's own 0.19%, a tile cell sees
at most 0.56 + 0.19 = 0.75% on VDD_ARR against the plan's 2.4%.

Sign-off on the routed cluster
------------------------------

``signoff run signoff/cluster.toml --only power,ir`` on the routed cluster
stopped before any figure, because the netlist written from the database
holds a net and a cell both named ``clock_delay_0`` (77 such names from the
clock delay chains), which the flattening rejects:

.. code-block:: text

   ERROR power        0 of 1 items passed, 64 s
           error run: yosys exited with 1: .../layout/final.v:32775: ERROR: Cannot add cell `\clock_delay_0' because a signal with the same name was already created at .../layout/final.v:13452.7-13452.20!

The same checks were then run through a scratch configuration that differs
from the cluster's only in the database: a copy of the routed database with
those 77 nets renamed. The workload's own activity gives the top 15.3 mW, and
each tile counts with the 10.94 mW of its own run:

.. code-block:: text

   PASS  power        4 of 4 items passed, 180 s
   PASS  ir           3 of 3 items passed, 549 s
           drop/VDD 2.0907 % (at most 2.1), 14.6 mV at clkbuf_6_38__f_clock_south (269.298, 4.59)
           drop/VSS 0.92243 % (at most 2.1), 6.46 mV at clkbuf_7_56_0_clock_west (22.086, 91.8)
           drop/VDD_ARR 0.54914 % (at most 2.1), 3.84 mV at u_tile_r1c0 (66.555, 53.751)

VDD passed by 0.01%. Its worst cell is a clock buffer of the south strip
under the keep-out's column, 36 um from the nearest full-height VDD strap on
M9, which ran only over the channels and the west and east strips, since
VDD has bumps only on the spine. Every third VDD_ARR strap of M9 over the
tiles now carries VDD, which gives the north and south strips a vertical VDD
path about every 18 um. The grid of a copy of the routed database was rebuilt
with the old and the new script, and the same checks were run on each: the
old script gave the figures above again, and the new one

.. code-block:: text

   drop/VDD 1.2323 % (at most 2.1), 8.63 mV at clkbuf_7_121_0_clock_west (20.952, 159.03)
   drop/VSS 0.92243 % (at most 2.1), 6.46 mV at clkbuf_7_56_0_clock_west (22.086, 91.8)
   drop/VDD_ARR 0.56329 % (at most 2.1), 3.94 mV at u_tile_r1c0 (66.555, 53.751)

.. list-table::
   :header-rows: 1

   * - rail
     - VDD over channels and strips only
     - every third tile strap VDD
     - limit
   * - VDD
     - 2.09% (14.6 mV)
     - 1.23% (8.63 mV)
     - 2.1%
   * - VDD_ARR
     - 0.55% (3.84 mV)
     - 0.56% (3.94 mV)
     - 2.1%
   * - VSS
     - 0.92% (6.46 mV)
     - 0.92% (6.46 mV)
     - 2.1%

The source points are the same with both scripts. The rebuilt copies measure
the grid only; the cluster built again from its floorplan must pass the
check itself. It did, when the cluster was built again from its floorplan
with this grid (run cluster-tree-trunks): VDD 1.34%, VDD_ARR 0.57% and VSS
0.90% against 2.1%. With the tile's own 0.19%, a tile cell sees at most
0.57 + 0.19 = 0.76% on VDD_ARR and 0.90 + 0.19 = 1.09% on VSS, against the
2.4% derived in the specification.

Via arrays at the keep-out
--------------------------

The supply shapes of M7 to M9 of the cluster's floorplan database, cuts and
via enclosures included, were written to a GDS file and checked with the
kit's KLayout rules for M7, V7, M8, V8 and M9 (a run-time copy of those
sections of the deck). Two V7 arrays failed:

.. code-block:: text

   V7.AUX.1 : V7 must be inside M7 and M8      14 cuts at x = 271.6 and 282.4 um, y = 121.37 um

Two M7 straps of the always-on grid end at the keep-out's north edge, 28 nm
below the top edge of a VSS strap on M8, and pdngen put a row of 32 nm cuts
into that 28 nm overlap. Whether an M8 edge falls that close to the keep-out
depends on the outline, so the grid script now removes, after pdngen, every
V6, V7 or V8 array whose cuts leave a strap of its own net on either layer.
It removed those two arrays, the rule passed, and every net stayed connected.
The one class the rules still report, V7.M8.AUX.2 (a V7 cut as wide as its
M8 across that wire), flags every cut inside a wide M8 strap; the first grid
had it on all of its 313,768 V7 cuts as well.

Open
----

Sign-off on the routed cluster, with the workload's own activity for the top
and the tile's measured power, decides these figures; the scratch figures
are estimates. The sources in the sign-off configuration follow the outline,
and were written from a scratch floorplan of the corrected outline, built by
the cluster's own floorplan scripts. ``make cluster-power-check`` compares them
with those written from the cluster's floorplan database and fails until
``make cluster-power`` is run and its output committed; ``make
cluster-power-check-bad`` shows the check failing on stale sources and on a
pad with no via array under it.
