Cluster ECO: repair to the full setup margin before the reroute
===============================================================

Run cluster-eco-margin. Flow commit 72aa392, the cluster's ECO stage and
its finish run again on the routed database of run cluster-scan-hold
(tile and views of run release-1.0, RTL 89fc2ab). It is not from a clean
checkout.

Run cluster-scan-hold passed sign-off's slack by 0.955 ps at SS, against
+25.3 ps in run cluster-signoff. Its ECO stage repaired setup to a margin
of 5 ps and hold to 5 ps on the extracted wires, and then cleared every
signal wire and routed the database again. That reroute moves every path:
the worst setup path lost 4 ps between the ECO's repair and the final
extraction, and the worst hold path at FF (a scan input of the image's read
select) ended at +7.6 ps whatever margin its repair had, since the clock
nets are routed again with the rest.

The first ECO round now repairs setup to 30 ps, then hold to 12 ps, then
setup to 30 ps again, so that the hold buffers cannot take back what the
setup round gained. The round met both margins before the reroute:

.. code-block:: text

   5_eco: routed WNS -18.1 ps, hold -6.3 ps, 12 slew and capacitance misses
   [INFO RSZ-0051] Resized 105 instances: 1 up, 0 up match, 0 down, 104 VT
   [INFO RSZ-0032] Inserted 209 hold buffers.
       final |  ... |   30.016 |  ... | u_tile_r0c0/s_out_ready[2]
   5_eco: 0 router violations
   6_final: WNS 20.2 ps, TNS 0.0 ps, hold 8.0 ps (func, worst of both corners)

The stage took 35 minutes at 8 threads beside another build, against 41.

Sign-off of this build (``signoff run signoff/cluster.toml -j 8``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       24 of 24 items passed
   PASS  ir           3 of 3 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       15 of 16 items passed
           fail power_mw: 16.046, recorded as 104.23 (within 2.08)
   SIGNOFF FAIL cluster (not signed off): 28 passed; failed: levels, record; not applicable: lock, frozen, antenna, rebuilt

As in run cluster-scan-hold, levels and record fail because this tree held
the release's tile by link with no sign-off run of its own, so the power
figure lacks the tiles. Flat timing (``tests/flat_timing.tcl`` with the
release's tile sign-off) passes.

.. list-table::
   :header-rows: 1

   * - figure
     - cluster-signoff
     - cluster-scan-hold
     - cluster-eco-margin
   * - sign-off setup, ``func`` at SS
     - +25.3 ps
     - +0.955 ps
     - +20.2 ps, ``channel_open[4]`` into tile r0c0
   * - sign-off setup, ``off`` at SS
     - not recorded
     - +0.955 ps
     - +28.6 ps, a south boundary input
   * - sign-off hold at FF
     - +9.9 ps
     - +7.6 ps
     - +8.0 ps, ``read_select[44]`` into ``read_select[18]`` (scan input)
   * - flat setup, ``func`` at SS
     - -2.6 ps, 1,944 drivers unannotated
     - +1.0 ps
     - +24.5 ps
   * - flat hold, worst mode at FF
     - not measured
     - +4.2 ps
     - +4.4 ps, tile r1c0 into an edge stage
   * - port registers from the mean at SS
     - 51.0 ps
     - 45.0 ps
     - 45.2 ps
   * - worst data slew at SS
     - 347 ps
     - 298.0 ps
     - 292.4 ps
   * - IR drop VDD
     - 2.09%
     - 1.28%
     - 1.28%

Setup recovers 19 ps of the 24 given away since cluster-signoff, and hold
stays 1.9 ps short of it. The hold path is a scan input between two image
registers, met at 12 ps before the reroute; the margin it loses comes
from the rerouted clock wires. Setup below +25.3 ps comes from the
channel enable of tile r0c0, which crosses the spine to the tile's ready
input.

A copy of the stage that kept the wires of the 981 clock nets and cleared
only the other 33,404 was tried on the same database. The router's first
pass ended with 39,116 violations, against 9,141 with every wire cleared,
and the route stopped at its end:

.. code-block:: text

   5_eco: wires of 33404 nets cleared, 981 clock nets kept
       Completing 100% with 39116 violations.
   INSTTERM: (INST/CELL/TERM/NET) clock_delay_buffer_119 BUFx4_ASAP7_75t_L A clock_delay_net_118
   [ERROR DRT-0206] checkConnectivity error.

The router left pins of clock delay buffers and leaf registers unconnected
next to the kept wires, so the stage keeps clearing every wire, and the
copy was not committed.
