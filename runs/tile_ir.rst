Tile static IR drop from its M6 pins
=====================================

The first routed tile (side 87.872 um, crossbar straps thinned) was judged with
``signoff run signoff/tile.toml --only power,ir``. The workload run is the
tile bench's stressmark, and sign-off feeds each rail over its 16 M6 pin
shapes. The power check passed and the drop did not:

.. code-block:: text

   PASS  power        3 of 3 items passed, 109 s
   FAIL  ir           0 of 2 items passed, 164 s
           fail drop/VDD_ARR: 0.61929 % (at most 0.3), 4.33 mV at clkbuf_4_9_0_u_pe_cmac.g_half[1].u_pipeline_gate.gated_clk (60.264, 46.71)
           fail drop/VSS: 0.55257 % (at most 0.3), 3.87 mV at clkbuf_4_9_0_u_pe_cmac.g_half[1].u_pipeline_gate.gated_clk (60.264, 46.44)
   figures: power_mw=10.854

The worst cell is a PE pipeline clock buffer at (60.3, 46.7) um. It lies in
the box between 0.3 and 0.7 of the side west to east and between half the
side and 0.7 of it south to north, where the grid kept every fourth M5 strap
of each net, so that its rails ran up to 5.4 um to the nearest M2 to M5 via
stack. A scratch analysis of the placed tile (report_power with a 10% input
toggle rate, 51 mW, worst drop 7.35 mV), in which layers were made ideal one
at a time, showed where the drop lies: with M1 and M2 ideal the worst
drop fell to 27% of its value, with V1 to V4 ideal to 64%, with M5
ideal to 76% and with V5 ideal to 95%. The rails' length between via stacks
is the cause, and M5 strap pitch sets it.

The fix keeps the M5 straps at 2.7 um over the whole tile, as the tile grid
script now does (the thinning is gone). To judge it before the tile is built
again, the grid of a copy of the routed database was removed and rebuilt with
that script, and the same two checks were run on the copy through a scratch
configuration that differs from the tile's only in the database:

.. code-block:: text

   PASS  power        3 of 3 items passed, 144 s
   PASS  ir           2 of 2 items passed, 206 s
   figures: power_mw=10.855, ir_drop_pct=0.187, ir_drop_mv=1.307

.. list-table::
   :header-rows: 1

   * - rail
     - M5 thinned to 10.8 um in the centre
     - M5 at 2.7 um everywhere
     - limit
   * - VDD_ARR
     - 0.619% (4.33 mV)
     - 0.183% (1.28 mV)
     - 0.3%
   * - VSS
     - 0.553% (3.87 mV)
     - 0.187% (1.31 mV)
     - 0.3%

The rebuilt copy is not a routable layout: its new straps cross the signal
wires already on M5. It measures the grid only. The tile was then built again
at its corrected side of 85.696 um with that grid, and the same checks on its
routed database passed:

.. code-block:: text

   PASS  power        3 of 3 items passed, 208 s
   PASS  ir           2 of 2 items passed, 263 s
   figures: power_mw=10.937, ir_drop_pct=0.186, ir_drop_mv=1.301

VDD_ARR read 0.17% (1.19 mV) and VSS 0.19% (1.30 mV). A scratch analysis
that set every cell's power from sign-off's per-instance list read 30% on the
same database and did not correlate, so only sign-off's figures are used here.
