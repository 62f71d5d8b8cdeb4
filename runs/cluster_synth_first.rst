Cluster synthesis with the tile as a black box
==============================================

The top was synthesized with the tile's settings (``flow/lib/synth.tcl``, LVT, RVT and SLVT at SS, the delay script of ABC) and the tile kept as a cell. The library script elaborates every file it is given, so ``make cluster-synth`` first writes the tile's ports from its own RTL as a black box (``flow/cluster/blackbox.tcl``) and hands that file to the synthesis in place of ``rtl/tile.sv``. Elaborating the tile with ``--blackboxed-module`` instead left parameters on the eight instances, which OpenSTA cannot read.

.. code-block:: text

   cluster synthesis: 31053 cells, 4.24E+03 um2, tiles aside
   Chip area for module '\cluster': 4241.482380
     of which used for sequential elements: 1502.323200 (35.42%)

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - synthesized
   * - cells of the top
     - about 14,000
     - 31,045
   * - of them buffers
     -
     - 7,635
   * - cells without buffers and ties
     -
     - 23,402
   * - flip-flops
     -
     - 5,152
   * - cell area
     -
     - 4,241 um2

The top is well over its plan. Its flip-flops are mostly the configuration image (8 x 48 bytes, 3,072 bits) and the twelve edge stages (two entries and a skid per lane); ABC's delay mapping adds the buffers, which placement removes again. Placement ends at 25,586 cells (see the record of the placed cluster). The estimate of 14,000 is the requirements' own; nothing in the top was cut to reach it.

``signoff run signoff/cluster.toml --early build/cluster/synth.v`` passed lock, sdc, constrained and exceptions while no tile Liberty existed. With the tile views present it reads the tile's arcs; see the record of the placed cluster.
