Scan
====

Every register of the tile is a scan flip-flop, and the tile's 3,442 scan flops form four chains, each from ``scan_in[i]`` to ``scan_out[i]``. A scan flop is the mux-D flop of the kit (SDFH) with the drive of the flop it replaces. It has no reset pin, which the synchronous resets of the RTL allow. The clock gates take ``scan_en`` on their test enable, so that every gated register shifts while ``scan_en`` is 1. The tile has no synchronizers. Elsewhere the first stage of each ``sync_cell`` stays a plain flop and joins no chain. The tile does not use ``test_mode``, which opens the clamps and tile clocks at the cluster.

Insertion
---------

Scan is inserted in two steps of the flow, each an OpenROAD script that reads a database and writes it back.

.. list-table::
   :header-rows: 1

   * - step
     - script
     - when
     - what it does
   * - replacement
     - ``flow/lib/scan_replace.tcl``
     - after the floorplan, before global placement
     - recreates every DFFHQN and DFFLQN flop on its scan twin of the same drive (x1 to x3), with its connections, region and placement
   * - stitching
     - ``flow/lib/scan_stitch.tcl``
     - after global placement, before repair and legalization
     - orders the scan flops by location into chains, connects each scan input to the previous flop's QN, connects the scan pins and buffers the scan enable

Replacement stops with an error on any other register, so that no flop is left out of scan unnoticed (DFFHQx4 has no twin and is barred in synthesis). Stitching stops on a falling-edge scan flop, on a synchronizer's first stage, on flops of more than one clock and on a database that is stitched already.

The chains take vertical strips of equal flop count, chain 0 in the west. Each chain runs north through the western half of its strip and back south through the eastern half, crossing bands of eight rows in alternate directions, so that it starts and ends at the south edge, where the scan pins lie. A BUFx2 at the pin drives each chain's first scan input, and a BUFx2 beside the last flop drives each ``scan_out`` pin, which leaves the tie-low net of the RTL. A tie net that then has no load is removed with its tie cell.

Every mode holds ``scan_en`` constant, so the flow's repair leaves its net alone. Stitching therefore buffers it, in groups of 24 pins taken in a location order and level by level up to the pin. The test enables of the 99 clock gates join the 3,442 scan enables in this tree, which has 150 buffers in two levels (run ``closing-5``).

From release 1.7 the spare cells' two scan flip-flops a group are placed before stitching, with scan input, scan enable and clock open, and the stitcher takes them into the chains like any other register: 18 in the tile and 92 in the top (run ``release-1.7-dev4``). The tile's chains then hold 865 flops each, an odd length, so chains 0 and 2 now invert where they did not.

Hold at the scan inputs is repaired on the scan branch alone. The resizer's hold repair buffers every load of the first driver whose hold is short, so a scan input short of hold would put a buffer ahead of its driver's functional loads too. ``repair_scan_hold`` (``flow/lib/scan_hold.tcl``) runs before and after every ``repair_timing -hold`` of both levels. It takes scan branches off hold buffers that also feed other inputs, and puts delay buffers named ``scan_hold_N`` ahead of each scan input short of its margin, each on the free site nearest to that input, while the input's setup in the flow's view keeps its own margin. The tile's scan inputs are repaired to 16 ps, 4 ps above the flow's hold margin, because the extraction read up to 6 ps less hold than the global route's estimate on paths from one flop's QN straight into the next one's scan input (run ``release-1.7-dev``). A scan input has the whole shift period for setup, so these buffers cost no functional path. The project's check ``tests/scan_hold_branch.tcl`` lists any hold buffer whose fan-out reaches both a scan input and a functional input.

Chains
------

A scan flop has only QN, so each flop inverts. A chain of odd length gives its input pattern inverted. The wire lengths are estimates from the flops' centres after global placement of run ``closing-5``.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - output
     - estimated wire (um)
   * - 0
     - 860
     - as loaded
     - 1,377
   * - 1
     - 861
     - inverted
     - 1,326
   * - 2
     - 860
     - as loaded
     - 1,280
   * - 3
     - 861
     - inverted
     - 1,302

Stitching writes this table for every run to ``scan_chains.rpt`` in the build folder, with each chain's first and last flop.

Cluster chains
--------------

The top's 5,152 registers but the six synchronizer first stages are replaced by the same script after the cluster's floorplan. ``flow/lib/scan_stitch.tcl`` stitches them after global placement. The cluster's setup gives its chains by clock (``scan_chains_by_clock``) rather than as a count, so the script builds chains of one clock each: seven ``clk`` chains on ``scan_in[32]`` to ``scan_in[38]`` and one ``pclk`` chain on ``scan_in[39]``, each in a sector around the scan pins on the west side. The tiles' 32 chains pass from the cluster's pins through each tile's own pins, and their outputs through the ring clamp, which ``test_mode`` opens. The table below is the chain report of the cluster build (``scan_chains.rpt`` in its build folder).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - estimated wire (um)
   * - 32 to 38
     - ``clk``
     - 722 or 723 each, 5,059 in all
     - 3,252 to 3,992 each
   * - 39
     - ``pclk``
     - 87
     - 377
   * - 0 to 31
     - ``clk``, in the tiles
     - 860 or 861 each
     - see above

Cost
----

The placed tile with scan was compared with the flow's placed tile without it, both from the same floorplan, with ideal clocks and placement parasitics in ``func``.

.. list-table::
   :header-rows: 1

   * - figure
     - without scan
     - with scan
   * - cells
     - 25,203
     - 25,353
   * - cell area (um2)
     - 3,236.7
     - 3,503.5
   * - utilization at placement
     - 41.7%
     - 45.1%
   * - WNS at SS (ps)
     - +13.9
     - +5.7
   * - worst register-to-register slack at SS (ps)
     - +119.5
     - +76.9
   * - worst hold slack at SS (ps)
     - +6.9
     - +11.6
   * - worst hold slack at FF (ps)
     - -5.0
     - -0.3

The worst path in both is a FIFO's registered ready to its ``s_in_ready`` pin against the 200 ps output budget, and it loses 8.2 ps to the scan input's load on the flop and to placement. Register-to-register paths lose about 43 ps to the scan flop's longer setup through its input mux. With ``scan_en`` released, the shift paths from QN to the next scan input have a hold slack of +3.3 ps at FF with ideal clocks.

Shift check
-----------

``tests/scan_shift.tcl`` runs in OpenROAD on a database of the build folder (``STAGE``, by default ``3_place``). It writes the netlist, simulates it in Icarus with the bench ``tests/scan_shift.sv``, and passes when every chain shifts and the chains together hold every scan flop of the netlist. It fails, with a non-zero exit, when a tool, model, report line or the database is missing, when compiling fails, or when the simulation runs past 300 s.

The cells are the kit's RVT Verilog models, which serve every Vt since the function is the same, so the netlist is simulated on RVT names. A cell without a model fails the check unless it has no signal pins. In a run-time copy of the models every flop output gets 50 ps of delay, so that a flop behind a clock gate, whose clock rises a few zero-delay events later, still takes its neighbour's old value. The timing checks and path delays are removed from that copy, which halves the run time.

The bench holds ``scan_en`` and ``test_mode`` at 1 and every other input at 0, and shifts a random pattern into each ``scan_in`` at 100 MHz, sampling each ``scan_out`` before every rising edge. A chain of length L shows the bit loaded in cycle t at its output in cycle t + L, inverted for an odd number of inversions. The bench finds each chain's length as the first delay at which 128 consecutive output bits agree with the pattern in one polarity, which a wrong length matches with odds of 2^-128. Each bit of the window has then passed through every flop of the chain. Shifting stops once every chain has its length, or once no chain left without one can be longer than the scan flops not yet accounted for, so a broken chain costs no more cycles than a good one.

.. code-block:: sh

   DESIGN=tile BUILD_DIR=build/tile openroad -no_init -no_splash -exit tests/scan_shift.tcl

.. list-table::
   :header-rows: 1

   * - database
     - result
     - cycles
     - run time
   * - placed tile with scan
     - four chains of 860, 861, 860 and 861 flops, PASS
     - 990
     - 17 to 25 s
   * - the same with chain 2 cut (``tests/cases/scan_chain_cut.tcl``)
     - chains 0, 1 and 3 PASS, chain 2 FAIL, 2,582 of 3,442 flops reached
     - 990
     - 18 to 21 s

The broken case disconnects the scan input of the 400th flop of chain 2 before the netlist is written, and the check must fail on it:

.. code-block:: sh

   CASE=tests/cases/scan_chain_cut.tcl DESIGN=tile BUILD_DIR=build/tile \
     openroad -no_init -no_splash -exit tests/scan_shift.tcl

What the check does not cover
-----------------------------

The simulation has no delays, so it shows the chains' connections and order but not their timing. Hold on the shift paths after the clock tree is sign-off's, in ``shift``. The check does not capture through the functional D inputs, does not toggle ``scan_en`` between shift and capture, and grades no faults. It does not show that the chain order follows the placement, which only the wire estimate reflects. The cluster's 40 chains are shifted through the cluster's pins by ``tests/cluster_scan_shift.tcl``, one of the sign-off checks.
