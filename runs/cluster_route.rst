Cluster scan, clock tree and routing
====================================

``make cluster-grt`` took the cluster from its synthesis through scan insertion, placement, the clock tree and global routing on 4 threads, with the tiles by their views from the first routed tile (``build/tile/final.odb`` and its SPEF, side 87.872 um). The tile was routed again at its corrected side of 85.696 um while this run went on, and the global-route step read the new tile's timing models against the outline of the old one, whose pins carry the same names; its figures are therefore estimates until the cluster is rebuilt on the corrected tile, which ``make cluster-route`` has started. Timing is in ``func`` at SS and FF with 5% derates, 30 ps of setup and 8 ps of hold uncertainty, and the test inputs free of their case analysis, as the flow repairs.

Scan
----

``flow/lib/scan_replace.tcl`` served the cluster as it is, and made 5,146 flops scan flops, leaving the six ``meta`` stages of the synchronizers plain. ``flow/cluster/scan_stitch.tcl`` stitches the top's chains after global placement. The flops of each clock take sectors of equal count around their scan pins on the west edge, and each chain runs out through the southern half of its sector and back through the northern half, so it starts and ends at the pins. The table is ``build/cluster/scan_chains.rpt``.

.. code-block:: text

   chain  clock  flops  inverting    wire_um input         output
   32     clk      722         no     3420.5 scan_in[32]   scan_out[32]
   33     clk      723        yes     4060.1 scan_in[33]   scan_out[33]
   34     clk      723        yes     3677.8 scan_in[34]   scan_out[34]
   35     clk      722         no     3683.9 scan_in[35]   scan_out[35]
   36     clk      723        yes     3556.5 scan_in[36]   scan_out[36]
   37     clk      723        yes     3677.2 scan_in[37]   scan_out[37]
   38     clk      723        yes     3604.3 scan_in[38]   scan_out[38]
   39     pclk      87        yes      367.9 scan_in[39]   scan_out[39]

The floorplan check traces every top chain from its ``scan_in`` to its ``scan_out`` pin and fails on a chain with a flop of another clock, a synchronizer stage, more than 1,000 flops, a scan flop in no chain, or a break. Its bad case splices the first flop of the ``pclk`` chain into chain 34, and the check then fails on both chains. Scan cost the placed top 19 ps of WNS (+37.3 to +18.2 ps) with placed tile views.

Clock tree
----------

The first tree, built with views of the placed tile, was one TritonCTS tree over all 5,063 ``clk`` registers of the top. It put the sparse strips up to 175 ps after the dense west end, and the register skew was 222 ps at SS:

.. code-block:: text

   4_cts_tree: clock at slow, insertion 451.8 ps, register skew 222.2 ps, port registers within 193.6 ps of the mean, 650 outside 25 ps

``flow/cluster/cts.tcl`` now splits the clock at the port into a branch to the eight tile clock gates and one for the top's registers in each region around the tile array (west, north, south, east and the spine), and builds a tree on each. The tile's timing model gives its own tree as the clock pin's minimum and maximum clock tree path (210.6 and 297.3 ps at SS), and the midpoint counts as the tile's insertion delay. Every branch is then brought to the latest by a chain of BUFx4 behind its root, and the first buffer of each chain takes the drive that leaves the branch closest. The tile branch was the latest, so the tiles' registers and the top's registers now see the clock together:

.. code-block:: text

   cts_built: branch arrivals at slow (ps): tiles 640.2, north 397.4, west 220.6, south 372.9, east 390.6, spine 344.4
   4_cts: branch arrivals at slow (ps): tiles 687.6, north 690.2, west 691.0, south 689.8, east 682.3, spine 687.3
   4_cts: clock at slow, insertion 688.4 ps, register skew 99.5 ps, port registers within 77.3 ps of the mean, 4 outside 25 ps
   4_cts: WNS -0.3 ps, TNS -0.3 ps, hold 12.0 ps (func, worst of both corners)

Repair after the tree, with the SDC read again and the test inputs free, inserted hold buffers mostly on shift paths into scan inputs (802 in the run before the pin fix below).

Pin access of the mirrored tiles
--------------------------------

The first global route stopped in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_tile_r1c0/e_in_data[0] (tile).

The bottom-row tiles are mirrored, and with a side of 87.872 um no row puts their M4 pins on the top's M4 tracks: the row step is 0.270 um and the track pitch 0.048 um, so a row moves the pins in steps of 6 nm against the tracks, and the best row leaves them 2 nm off. The abstract covers the tile's M4 around each pin, so a wire on the track beside it breaks spacing. The floorplan now moves each mirrored tile off its row by that offset (2 nm), which puts every M4 pin on a track, and the floorplan check allows a tile within half an M4 pitch of its row.

Global route
------------

With the mirrored tiles on their tracks the global route passed with no overflow, using 9.2% of the routing resources on M2 to M7. Global-route parasitics spread the registers further, and repair closed setup and hold again:

.. code-block:: text

   Total          4478373        410381            9.16%             0 /  0 /  0
   5_1_grt_first: clock at slow, insertion 716.4 ps, register skew 147.2 ps, port registers within 109.6 ps of the mean, 4 outside 25 ps
   5_1_grt: WNS 7.1 ps, TNS 0.0 ps, hold 11.8 ps (func, worst of both corners)
   5_1_grt: 33191 cells, 66429.8 um2, SLVT share 0.041

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - top cells
     - top cell area (um2)
   * - placed, ideal clocks
     - +5.3
     - 0
     - -1.3
     -
     - 25,949
     - 3,966
   * - clock tree, repaired
     - -0.3
     - -0.3
     - +12.0
     -
     - 30,180
     - 4,420
   * - global route, repaired
     - +7.1
     - 0
     - +11.8
     - 0
     - 33,183
     - 4,657

Figures are the worst of SS and FF with the test inputs free; cell counts and areas leave out the eight tiles (7,721.6 um2 each).

Open
----

The register skew of 147 ps after global routing is large: the tile branch reaches the tile pins 385 ps after the port at SS, so every other branch carries a delay chain and the whole tree sits near 700 ps, and within the spine branch the registers for the eastern tiles are about 85 ps late. Port registers are outside the 30 ps window that sign-off holds them to (4 at SS and 162 at FF after global routing). A faster tile branch, for example a trunk of larger buffers on M7, would shorten every chain. The tiles' insertion delay is the midpoint of the model's minimum and maximum clock tree path (253.9 ps at SS), which lies 27.6 ps below the routed tile's own mean register arrival (281.5 ps), so the top's registers are clocked that much early against the tile's registers. Detailed routing, finishing and the sign-off run had not completed when this record was written.
