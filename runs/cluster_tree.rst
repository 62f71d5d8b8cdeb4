Cluster clock tree: trunks for the tile clock gates and control registers
========================================================================

Run cluster-tree-trunks. Flow commits 3a6ad24 (first trunk) and the tree
step as committed with this record; RTL 89fc2ab.

Cause
-----

The sign-off run cluster-signoff failed two clock items:

.. code-block:: text

   slew/func/TT          198.84 ps (at most 60), u_cfg_loader.ring_shift[7]$_DFF_P_/CLK; 20 of 5152 pins over
   port_skew/func/SS/clk 0.051007 ns (at most 0.05), u_power_seq.channel_open[3]$_DFF_P_/CLK at 0.7142, mean 0.6632

Every pin over the slew limit was a tile clock gate or one of the six
registers that the top keeps for each tile (clock enable, tile reset, ring
shift and commit, ring and channel enables). The tree builder ran the spine
as one branch. Its H-tree subdivides by sink count, so the sparse east half
of the spine, which holds only these registers, became a few leaves 100 to
150 um wide. The tree's own long-wire repair then put ``wire*`` buffers on
those leaf nets (``net3801``: 5 loads, 149.7 um from its buffer). The eight
clock gates formed a branch of their own, which the builder served with two
leaf nets of four gates each, 133 um across. The same leaves set the late
channel enable copy of tile 3.

Trials
------

All trials start from the same placed cluster and stop after the tree is
balanced. Figures are at the slow corner with placement parasitics, from
the tree step's own report, and the leaf spans from the placed database.

.. list-table::
   :header-rows: 1

   * - tree
     - insertion (ps)
     - register skew (ps)
     - port registers from the mean (ps)
     - leaf nets over 60 um (longest)
   * - builder, one spine branch (cluster-signoff)
     - 683.0
     - 95.3
     - 66.4
     - 13 (149 um)
   * - builder with sink clustering, 20 sinks, 40 um
     - 660.2
     - 139.1
     - 57.4
     - 26 (149 um)
   * - trunks, control registers on their own trunk
     - 804.6
     - 25.5
     - 16.1
     - 2 (78 um)
   * - trunks, control registers on the tiles' taps
     - 701.3
     - 27.8
     - 17.2
     - 1 (66 um)

Sink clustering made it worse. The clusters are formed by count, so the
strips joined the stages of two boundary channels 100 um apart under one
buffer, and the east spine kept its long leaves.

The tree step now builds the tile clock gates' branch itself: a balanced
binary trunk over the four tile columns, one tap a column between its two
clock gates, and a buffer at least every trunk segment. Each tile's control
registers are moved to its clock gate. The first version gave them a trunk
of their own and cut the long leaves and the skew, but the 50 um segments
added 116 ps to the tiles' branch and so to every branch balanced to it. At
global route the boundary inputs, whose hold takes the on-chip variation of
the whole insertion, carried three hold buffers each and missed setup:

.. code-block:: text

   5_1_grt: WNS -55.7 ps, TNS -1536.6 ps, hold 11.8 ps (func, worst of both corners)

Flat timing of the earlier build also found the channel enable path into
tile r0c0 failing by 2.6 ps, with 55 ps of on-chip variation between the
enable register's clock and the tile's, which shared only the clock port.
The control registers of each column now hang on that column's tap of the
tiles' trunk, behind a root and a delay chain of their own, so that their
clock and the tile's share the trunk. The trunk segment is 100 um. The
delay chains are balanced after the other branches, since a delay added to
the tiles moves them too, and the delay step is 26 ps, the measured delay
of a chain buffer, in place of 22 ps, with which the chains overshot.

.. code-block:: text

   4_cts: clock at slow, insertion 701.3 ps, register skew 27.8 ps, port registers within 17.2 ps of the mean, 0 outside 25 ps
   4_cts: clock at fast, insertion 418.6 ps, register skew 42.3 ps, port registers within 24.0 ps of the mean, 0 outside 25 ps
   5_1_grt: WNS -1.5 ps, TNS -1.5 ps, hold 11.0 ps (func, worst of both corners)

Routing and the ECO stage
-------------------------

The cluster was built again from its floorplan with this tree, the VDD straps of the grid record and the tile views without the output load. Detailed routing ended with no violation. The ECO stage extracts the routed cluster and repairs only what it finds:

.. code-block:: text

   5_eco_routed: clock at slow, insertion 671.5 ps, register skew 67.0 ps, port registers within 40.6 ps of the mean, 39 outside 25 ps
   5_eco: routed WNS -4.3 ps, hold -24.4 ps, 8 slew and capacitance misses

The hold miss was a shift path from an image register in the spine to the first register of a west-strip chain, which the earlier ECO did not repair, since it repaired hold only on the scan inputs. Its first attempt also stopped in OpenSTA while counting fanout misses, which the top has no limit for, and its second repair round, on global-route parasitics, stopped on nets whose incremental routes reached only part of their pins (RSZ-0074). The committed stage counts slew and capacitance only, repairs hold on every path, and judges the changed nets in its second round on placement parasitics. It inserted 247 hold buffers and 5 slew buffers, and the detailed route after it ended with no violation.

.. code-block:: text

   6_final: slow WNS 5.2 ps, TNS 0.0 ps, hold 22.2 ps (func, extracted)
   6_final: fast WNS 245.5 ps, TNS 0.0 ps, hold 10.8 ps (func, extracted)
   6_final: 33459 cells, 63433.3 um2, SLVT share 0.028

Register skew reads 67 ps at SS on the extracted routing against 27.8 ps at the tree step's placement estimate, since the tree was balanced with M5's resistance while its wires route on M4 to M7.

Sign-off
--------

``signoff run signoff/cluster.toml --record`` on the rebuilt cluster:

.. code-block:: text

   slew/func/TT          pass 34.383 ps (at most 60), u_cfg_image.boundary_width[9]$_SDFFE_PN0P_/CLK; 0 of 5152 pins over
   port_skew/func/SS/clk pass 0.041386 ns (at most 0.05), u_power_seq.channel_open[5]$_DFF_P_/CLK at 0.6304, mean 0.6718
   slew/func/SS          1 pins over; worst input564/Y 0.3206 ns (at most 0.32)
   drop/VDD 1.3386 %, drop/VSS 0.90029 %, drop/VDD_ARR 0.56829 % (at most 2.1)
   SIGNOFF FAIL cluster (not signed off): 28 passed; failed: clocks; open: electrical

The clocks check failed only because its two pending rows no longer matched anything, and they are removed. The port buffer of ``scan_in[8]`` is 0.6 ps over the slew limit and stays pending.

.. list-table::
   :header-rows: 1

   * - figure
     - cluster-signoff
     - cluster-tree-trunks
   * - clock slew at TT, worst clock pin
     - 198.8 ps (20 pins over 60)
     - 34.4 ps
   * - port registers from the mean at SS
     - 51.0 ps
     - 41.4 ps
   * - setup at SS, hold at FF
     - +25.3 ps, +9.9 ps
     - +5.1 ps, +10.8 ps
   * - IR drop VDD, VDD_ARR, VSS
     - 2.09%, 0.55%, 0.92%
     - 1.34%, 0.57%, 0.90%
   * - worst slew at a port buffer (SS)
     - 347 ps
     - 320.6 ps
   * - power at the stressmark (TT)
     - 102.8 mW
     - 104.2 mW

Setup lost 20 ps against cluster-signoff. The boundary inputs now carry hold buffers against the on-chip variation of the whole insertion, since every port register lies within 41 ps of the mean and no longer gains from an early or late clock, and the worst setup path runs from ``ch_e_in_valid[2]`` through three of them. That is a margin given away, against the aim of this work, and it is open.

Project checks
--------------

``make checks`` on the rebuilt cluster passed the isolation and both reset simulations, the clock trees (top insertion 671.8 ps and register skew 67.4 ps at SS, tile links 61.6 ps against 150), the SLVT share (19.4% of the whole) and utilization. Flat timing failed:

.. code-block:: text

   func   slow  setup    -2.9 u_power_seq.channel_open[4]$_DFF_P_/QN u_tile_r0c0/g_fifo[1].u_fifo.occupied[0]$_SDFF_PP0_/D top>u_tile_r0c0
   func   slow  hold    -16.9 ch_w_in_data[22] g_stage[10].u_edge_stage.head_data[22]$_SDFFE_PP0P_/D top

The setup path is the one flat timing failed on before the rebuild (-2.6 ps), so hanging the control registers on the tiles' taps did not mend it. The hold paths are top-only inputs that sign-off passes; the flat session refers the port budgets to a mean arrival that includes the tiles' registers, which moves them. The cluster's scan-shift and floorplan checks were not run to their end.
