Cluster ECO: the scan-input hold round keeps other paths' setup
===============================================================

Run cluster-scan-hold. Flow commit ed15969, the cluster built again from
global placement on the tile and views of run release-1.0 (RTL 89fc2ab).

Release 1.0 missed setup by 23.7 ps in ``func`` at SS on the channel enable
of tile r0c0, which left the ECO stage with two hold buffers at its driver
(``runs/release_1_0.rst``). The ECO's second hold round, for the scan
inputs, lifts their false path and repairs hold to 12 ps with setup misses
allowed, and that allowance held for every path in the design. The round
now gives the scan inputs alone a setup false path and repairs without the
allowance, so every other path keeps its setup.

Both runs reached the ECO stage with the same routed timing (WNS -18.1 ps,
hold -6.3 ps, 12 slew and capacitance misses), and the ECO inserted the
same numbers of buffers (57 and 151 hold buffers, 5 for slew), so the
rounds placed them differently:

.. code-block:: text

   release-1.0         6_final: WNS -23.7 ps, TNS -55.4 ps, hold 8.1 ps (func, worst of both corners)
   cluster-scan-hold   6_final: WNS 1.0 ps, TNS 0.0 ps, hold 7.6 ps (func, worst of both corners)

.. list-table::
   :header-rows: 1

   * - figure, flow's extracted timing in ``func``
     - release-1.0
     - cluster-scan-hold
   * - setup at SS
     - -23.7 ps, TNS -55.4 ps
     - +1.0 ps, TNS 0
   * - hold at FF
     - +8.1 ps
     - +7.6 ps
   * - port registers from the mean at SS
     - 45.9 ps
     - 45.0 ps
   * - router violations
     - 0
     - 0

Sign-off of this build (``signoff run signoff/cluster.toml -j 12``, 29 min)
passed slack in every mode and corner, setup +0.955 ps at SS and hold
+7.6 ps at FF, with electrical, clocks, IR, DRC, LVS and the faults:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 430 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail tile: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       15 of 16 items passed, 0 s
           fail power_mw: 16.043, recorded as 104.23 (within 2.08)
   SIGNOFF FAIL cluster (not signed off): 28 passed; failed: levels, record

The two failures belong to how this run was set up: its tree held the
release's tile by link and no sign-off run of the tile, so the levels check
found no run that judged the tile's GDS, and the power figure lacks the
tiles' 88 mW. The ``off`` mode's loader path passes with the rest of slack.
Flat timing was not run on this build, and it is not from a clean
checkout. The setup margin is 1.0 ps.
