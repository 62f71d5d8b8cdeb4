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

The flow's figures equalled sign-off's in release-1.0 to the tenth of a
picosecond. This run's sign-off, flat timing and the ``off`` mode's loader
path had not been read when this record was written, and the build is not
yet from a clean checkout. The setup margin is 1.0 ps.
