Cluster routed, ECO and sign-off
================================

The cluster was built with ``make cluster-finish`` on 8 threads from the signed-off tile's views (side 85.696 um): scan, the branch clock tree of ``flow/cluster/cts.tcl``, global and detailed routing, the ECO stage of ``flow/cluster/eco.tcl`` and the finish with the merged GDS. It was signed off whole with ``signoff run signoff/cluster.toml --record`` on commit 4edfc59, and the project's checks ran with ``make checks`` on that run's netlists and parasitics.

Routing
-------

.. code-block:: text

   5_1_grt: overflow 0, 9.45% of the tracks used on M2 to M7
   5_route: 0 router violations
   6_final: clock at slow, insertion 655.9 ps, register skew 109.9 ps, port registers within 52.5 ps of the mean
   6_final: slow WNS -0.4 ps, TNS -0.6 ps, hold 0.6 ps (func, extracted)

A first sign-off run on this database stopped in every netlist check:

.. code-block:: text

   ERROR rtl   yosys exited with 1: .../layout/final.v:32775: ERROR: Cannot add cell `\clock_delay_0' because a signal with the same name was already created

The tree step names each delay buffer and its output net alike, which a Verilog netlist cannot hold. The same run failed slack (setup -0.4 ps, and hold -96 ps in ``shift`` from ``scan_in[32]`` to the first flop of its chain, since the functional SDC false-paths the scan inputs and the flow never repaired them), electrical (455 ps at the port buffer of a scan input) and clocks. DRC passed on 181 of 902 windows in 37 minutes.

ECO stage
---------

``flow/cluster/eco.tcl`` renames the 77 delay-buffer nets, extracts the routed wires, repairs slew and setup, lifts the scan inputs' false path to repair their hold (211 hold buffers), and routes again. Its first version also buffered long leaf clock wires at 40 um for the clock slew limit; that spread the top's register arrivals and was taken out:

.. list-table::
   :header-rows: 1

   * - run
     - register skew at SS (ps)
     - port registers from the mean (ps)
     - WNS at SS (ps)
     - hold (ps)
   * - routed, before the ECO
     - 109.9
     - 52.5
     - -0.4
     - +0.6
   * - ECO with long clock wires buffered
     - 308.6
     - 118.5
     - -40.1
     - -68.5
   * - ECO as committed
     - 111.2
     - 51.0
     - +25.3
     - +11.3

An incremental detailed route took the old wires as obstacles and began with 345,000 violations, so the stage clears every signal wire and routes again from the guides (0 violations).

Sign-off
--------

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  ir           3 of 3 items passed       VDD 2.09 %, VDD_ARR 0.55 %, VSS 0.92 % (limit 2.1)
   PASS  drc          3 of 3 items passed       181 of 902 windows
   PASS  gatesim      24 of 24 items passed
   FAIL  clocks       port_skew/func/SS/clk: 0.051007 ns (at most 0.05), u_power_seq.channel_open[3]
                      slew/func/TT: 198.84 ps (at most 60), u_cfg_loader.ring_shift[7]; 20 of 5152 pins over
   FAIL  electrical   slew/func/SS: 1 pins over; worst input551/Y 0.3472 ns (at most 0.32)
   SIGNOFF FAIL cluster (not signed off): 25 passed; failed: structure, crossings, clocks, electrical

Structure named six APB inputs that the slave does not read, and crossings the scan inputs that go straight to the tiles' scan pins, which the functional modes false-path. Both were listed with their reasons, and ``signoff run signoff/cluster.toml --only structure,crossings`` then passed. The clock and electrical misses are in ``signoff/pending``. VDD passes by 0.01%; a grid with every third M9 strap over the tiles on VDD read 1.23% on a copy of the database (``runs/cluster_ir.rst``) and is the next grid change.

Project checks
--------------

.. code-block:: text

   PASS isolation_sim unknowns=0 isolated_cycles=7434 top_registers=5152 tile_registers=3442 releases=16 verify=0 words=32
   PASS reset_outputs_tile outputs=60 cycles=804 unknown_cycles=0
   PASS reset_outputs_cluster outputs=139 cycles=609 unknown_cycles=0
   FAIL flat_timing func/slow setup -2.6 ps, TNS -4.3 ps; hold +4.7 ps at FF; 1944 unannotated drivers
   PASS clock_tree tile/slow 289.2/64.6, cluster/slow 663.2/111.2, tiles/slow 677.9/44.9, link/slow 89.8 ps
   PASS vt_share slvt tile 21.8%, cluster 2.5%, whole 19.5%
   PASS utilization tile 54.4%, cluster 16.3%
   PASS scan_shift_tile 4 chains of 3442 scan flops
   PASS scan_shift_cluster chains=40/40 scan_flops=32682
   FAIL floorplan_tile scan chains of 249, 77, 45, 861 flops
   FAIL floorplan_cluster always-on utilization 89.2%

The two floorplan checks failed on faults of their own on the final databases: the tile's chain trace followed the first buffer on a flop's output, which can be a repair buffer of the functional path, and the cluster's utilization counted the fill. Both were mended, and run again by hand on the same databases they pass (chains of 860 and 861 flops, always-on utilization 16.3%).

Flat timing misses setup by 2.6 ps where the cluster's run with the tile's views passes, and 1,944 drivers inside the tile netlists carry no parasitics in the flat session, so its figures are not final.
