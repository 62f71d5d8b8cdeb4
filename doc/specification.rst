Specification
=============

The cluster is the switchable array domain of one of the sixteen clusters of a 4D imaging-radar processor. Eight tiles on a 4 x 2 mesh route and multiply data in 32-bit channels whose width is set per channel. An always-on top around them holds the APB4 slave, the configuration image and its ring loader, the elastic stages of the twelve boundary channels, the isolation clamps and the power sequencer. The tiles run on the switched rail VDD_ARR, which the chip's power manager turns off through a package rail in short-range modes, and the top runs on VDD. The design is built in ASAP7 for a 1.0 GHz clock, at about 214,000 placed cells with no macros. All storage is flip-flops.

What is seen at the ports and registers is specified in the Interface specification, and this document does not repeat it. The plan sized the design from the cell estimate. The sizes below are as built, corrected from the first synthesis and from the first routed tile, and every measured figure names the run, recorded in ``runs/``, that produced it.

Levels
------

The tile is hardened and signed off whole before the cluster, which reads the tile's LEF, Liberty (one view per corner) and GDS.

.. list-table::
   :header-rows: 1

   * - level
     - kind
     - instances
     - placed cells (estimate)
     - signal layers
     - supplies
   * - ``tile``
     - hardened partition
     - ``u_tile_r0c0`` to ``u_tile_r1c3`` (row, column)
     - about 25,000 each
     - M1 to M6
     - VDD_ARR, VSS
   * - ``cluster``
     - top, with eight tile views
     - one
     - about 14,000 of its own, 214,000 in all
     - M1 to M7
     - VDD, VSS, and VDD_ARR passed to the tiles

M8 and M9 carry power only.

The tile is near its estimate: 25,581 placed cells with scan, and 28,648 after the clock tree and repair, taps and fill aside (run ``tile-signoff``). The top is about twice its estimate. Synthesis gave 31,045 cells, 23,402 of them neither buffers nor ties, with 5,152 flip-flops (run ``cluster-synth-first``). Placement before scan left 25,586 cells (run ``cluster-place-1ghz``), and the routed top has 30,695 cells of 4,474 um2 (run ``cluster-signoff``). The configuration image makes most of the difference. It holds a copy of the 48 configuration bytes of every tile, 3,072 flip-flops with a write enable per byte, read through a one-hot select of its 96 words, and it placed as 12,467 cells, nearly the whole estimate of the top (run ``cluster-place-1ghz``). The twelve edge stages hold 1,392 flip-flops more, so the two units hold 4,464 of the top's 5,152. The image is what every reload reads, and no unit of the top was cut to reach the estimate. With its eight tiles the cluster has 259,879 routed cells, taps and fill aside (8 x 28,648 + 30,695, runs ``tile-signoff`` and ``cluster-signoff``), against the 214,000 planned, and 217,034 synthesized cells without buffers and ties (run ``cluster-signoff``).

The tile's parameter ``RETIME_DEPTH`` sets its size. It is planned at 4 and may be set from 2 to 6 after the first synthesis, to the value that comes nearest 25,000 placed cells. It is the default of the tile's RTL, so the cluster instantiates the tile without an override. The compiler's balancing range follows the depth, and the throughput does not depend on it.

Tile
----

A word enters a tile through the input FIFO of its channel, crosses the byte crossbar to an output lane, waits in the retiming bank for the depth configured for that lane and leaves from the output register. The PE is the crossbar's fifth port. Its input is fed by the crossbar and its output buffer is a crossbar source.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - module
     - function
   * - 1
     - input FIFO, one per neighbour channel
     - ``chan_fifo``
     - four entries per byte lane, one registered ready per input sub-channel
   * - 2
     - byte crossbar
     - ``byte_xbar``
     - each of 20 output lanes selects one of 20 input lanes (four channels and the PE output)
   * - 3
     - retiming bank
     - ``retime_bank``
     - 0 to ``RETIME_DEPTH`` registers per output sub-channel, one depth and one stall enable shared by its lanes
   * - 4
     - output register
     - ``chan_out``
     - drives every tile output from a flip-flop
   * -
     - PE
     - ``pe_cmac``
     - one 16-bit complex multiply-accumulate per cycle, or two 8-bit ones in split mode, about four pipeline stages and an output buffer per half
   * -
     - configuration ring
     - ``cfg_ring``
     - byte-wide shadow shift chain and active copy

The channel and sub-channel rules, the crossbar selection, the retiming latency and the PE arithmetic are given in the Interface specification (sections Channels and Tile). A hop between two tiles with no retiming takes two cycles, one into the FIFO and one into the output register, against a limit of three. With every crossbar output busy a tile moves five words per cycle.

The critical path of the tile is the ready of a fused output sub-channel. It arrives from a register in the neighbour, enables every retiming register of the sub-channel and returns through the crossbar to the pop of each source FIFO lane, all within the cycle in which it arrives, because the compiler models a stall as one cycle. The PE's input ready comes from its output buffer's state, so every ready path crosses the crossbar once. The path is budgeted under Timing budgets.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - placed in
   * - APB4 slave on ``pclk``, with a request and acknowledge bridge to ``clk``
     - ``apb_slave``, ``apb_bridge``
     - west strip
   * - configuration image and ring loader
     - ``cfg_image``, ``cfg_loader``
     - west strip
   * - power sequencer
     - ``power_seq``
     - west strip
   * - elastic stage of each boundary channel (inbound two entries per lane, outbound a skid that passes data through when empty)
     - ``edge_stage``
     - the strip on the channel's side
   * - isolation clamps, AND gates with the active-low enable
     - ``iso_clamp``
     - beside the receiving pins
   * - clock gate of each tile's clock
     - ``clock_gate``
     - spine

Synchronizers (``sync_cell``), clock gates and clamps are wrappers, one module per file. The ring runs from the loader through the tiles and back, and its order and the verify pass are given in the Interface specification (section Ring load).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk``
     - 1.0 ns, 10 ns in ``shift``
     - tiles, edge stages, image, loader, sequencer, ``clk`` side of the APB bridge
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - APB slave and the ``pclk`` side of the bridge

Clock uncertainty is 30 ps for setup and 8 ps for hold in every mode. OCV is 5% early and late on cells and nets. Setup and hold are signed off at SS (0.63 V, 100 C), and hold also at FF.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - what is timed
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0, isolation enables free
     - every path at speed, including the paths from the isolation enable registers through the clamps
   * - ``off``
     - ``scan_en`` = 0, ``test_mode`` = 0, channel enable asserted, ring enable released
     - the reload window: channel clamps at 0 and the ring running through the tiles; at the tile, the ring with every channel valid and ready input at 0
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - the scan chains at 100 MHz on ``clk`` and ``pclk``

``clk`` enters on the west side and runs as a trunk along the spine to the eight tile clock gates. The eight tile clock pins are balanced at the top, and the top's registers that face a tile are clocked with the tile's insertion delay added, so that both ends of a tile link see the same clock. Clock gating is used throughout. Every clock gate is the ASAP7 integrated clock gate behind ``clock_gate``, with its test enable on ``scan_en``, and every gate enable includes the synchronous reset so that reset reaches the registers behind it. In ``test_mode`` the clamps are transparent and the tile clocks run.

The only clock-domain crossings are the APB bridge, which passes one request at a time between ``pclk`` and ``clk`` by a request and acknowledge pair, and the two-stage synchronizers of ``rst_n``, ``presetn``, ``pwr_req`` and ``pwr_good``.

Resets
------

ASAP7 scan flip-flops have no reset pin, so every register has a synchronous reset. ``rst_n`` and ``presetn`` are asynchronous at the cluster pins, and each passes a two-stage synchronizer before it is distributed. The tile reset is a registered output of the sequencer. It is a synchronous input of the tile and is pipelined inside the tile. The minimum length of each reset and what a reset of one domain alone does to the other are given in the Interface specification (sections Resets and Tile, Reset).

Power domains and isolation
---------------------------

.. list-table::
   :header-rows: 1

   * - domain
     - supply
     - contents
   * - always-on
     - VDD, VSS
     - the top: APB slave and bridge, image, loader, sequencer, edge stages, clamps, clock gates
   * - array
     - VDD_ARR, VSS
     - the eight tiles

The UPF declares the two domains, each with its own grid. VDD_ARR is switched off the die, by a package rail, so the design has no power switches. Both rails have the same voltage, so no level shifters are needed. The clamps are ordinary AND gates of the always-on domain, written in the RTL, and every tile output passes one, data as well as valid and ready, so that no always-on gate takes a floating input. The channel enable covers the channel outputs, and the ring enable covers the ring and scan outputs and is released before the reload. Each enable is one register per tile, timed at speed in ``func``, and both are forced to isolate while the synchronized ``pwr_good`` is low. While isolated the top drives every tile input valid and ready to 0.

The power sequence, the four-phase handshake with the power manager and the reload are specified in the Interface specification (section Power sequence). The Power sequence note gives them as timelines for chip integration.

Floorplan
---------

Tile size
~~~~~~~~~

Tiles are square and placed at 54% utilization, which leaves the wire-bound crossbar its tracks. Scan flip-flops, repair buffers and the clock tree add about a quarter to the synthesized area, so the side is

.. math::

   s = \sqrt{1.25 \, A_{synth} / 0.54}

rounded up to a multiple of 0.064 um, the track pitch of M6 and M7 across their direction. The side is set from the first synthesis and corrected once from the first routed tile. The plan's estimate gave 66 to 76 um, for a synthesized area of 1,880 to 2,500 um2.

The first synthesis gave 3,337.1 um2 and a side of 87.872 um (run ``tile-synth-first``). Scan, the tree and repair then added only a sixth, so the first routed tile filled 51% of its core with 3,866 um2 of cells and taps (run ``tile-route-first``). The side was corrected once from that area, to the multiple of 0.064 um nearest to the core that 3,866 um2 fills at 54%, plus the two core margins of 0.54 um: 85.696 um. The signed-off tile fills 54.4% of its 84.51 um core (run ``tile-signoff``). The cluster outline follows from the tile's abstract, and every dimension below follows from the side of 85.696 um.

Cluster outline
~~~~~~~~~~~~~~~

The tiles stand in two rows of four facing a horizontal spine. Top-row tiles are placed R0 and bottom-row tiles MX, so every tile's south edge faces the spine, and the bottom row's ``n`` channels face the south boundary.

The plan sets the regions around the tiles: a west strip 24 um wide, an east strip 10 um wide, north and south strips 10 um tall, channels 10 um wide between the tile columns and a spine 28 um tall. For a side ``s`` the width is then 64 + 4s and the height 48 + 2s. The floorplan rounds the width up to the 0.054 um site and the height up to the 0.270 um row, so the side of 85.696 um gives a die of 406.836 x 219.510 um (from 406.784 and 219.392 um), an aspect ratio of 1.85, near the 2:1 asked for. The core is inset 0.864 um at the west and east edges and 1.080 um at the south and north edges, on the row grid, and measures 405.108 x 217.350 um. Each tile then moves from its planned corner by up to eight sites and eight rows, to the position at which its pins lie on the top's M5 and M4 tracks, and each mirrored tile moves 2 nm off its row so that its M4 pins lie exactly on tracks. The regions as built are these (run ``cluster-signoff``).

.. list-table::
   :header-rows: 1

   * - region
     - as built (um)
     - holds
   * - west strip
     - x = 0 to 23.760
     - APB, power control, clocks, resets and test pins, the two west boundary channels, the sequencer, image and loader
   * - tile columns 0 to 3
     - x from 23.760, 119.664, 215.568 and 311.040, each 85.696 wide
     - ``u_tile_r0cC`` above the spine and ``u_tile_r1cC`` below it
   * - channels between tile columns
     - 10.208, 10.208 and 9.776 wide, west to east
     - clamps of the east-west tile links
   * - east strip
     - x = 396.736 to 406.836
     - the two east boundary channels and their stages
   * - south strip
     - y = 0 to 9.992
     - four boundary channels and their stages
   * - bottom tile row
     - y = 9.992 to 95.688
     - the tiles of row 1, MX
   * - spine
     - y = 95.688 to 123.120, 27.432 tall, full width
     - clamps of the vertical tile links, clock trunk, tile clock gates, ring and reset routing
   * - top tile row
     - y = 123.120 to 208.816
     - the tiles of row 0, R0
   * - north strip
     - y = 208.816 to 219.510
     - four boundary channels and their stages
   * - keep-out
     - x = 261.224 to 281.224, y = 99.404 to 119.404
     - the thermal diode and process monitor; no cells and no signal wires on M1 to M7

The keep-out is 20 x 20 um, centred on the spine's centre line with its centre one third of the width from the east edge, at x = 406.836 x 2/3 = 271.224 um and y = 109.404 um. It lies within the x span of column 2, 215.568 to 301.264 um. Horizontal routes in the spine pass it in two bands of 3.716 um above and below it. The rows stop at its edges, so it holds no rail, tap or cell, and a routing obstruction covers it on M1 to M7.

The plan expected the stock tap command to leave rows under 14 um without taps, so the floorplan adds a tap wherever a row runs longer than the tap distance without one. The stock command put taps at both ends of every row, the 10 um channel rows included, and the floorplan added none (runs ``cluster-place-1ghz`` and ``cluster-signoff``).

Pins
~~~~

Each channel's pins lie on its own edge. The south edge carries the ``s`` channel and the control pins (clock, reset, ring and scan). The channel pins lie within the western 40% of the south edge and the control pins within its eastern 12%, so that the vertical links of column 2 pass west and east of the keep-out. Output and input pins of facing edges sit on matching tracks so that links are straight. The ``e`` and ``w`` pins share their offsets along the edge, so each east-west link crosses its channel straight. On the south edge both rows use one tile view at the same x positions, so each ``s`` output pin and the ``s`` input pin that it feeds in the facing tile are on adjacent tracks, and the link moves by one track at its clamp in the spine.

For a side ``s`` the keep-out spans x = (98 + 8s)/3 to (158 + 8s)/3 and column 2 starts at 44 + 2s. The margins to the keep-out are then

* channel pins, ending at 44 + 2.4s: margin (0.8s - 34)/3,
* control pins, starting at 44 + 2.88s: margin (0.64s - 26)/3.

.. list-table::
   :header-rows: 1

   * - side (um)
     - channel pin margin (um)
     - control pin margin (um)
   * - 66
     - 6.3
     - 5.4
   * - 76
     - 8.9
     - 7.5
   * - 80
     - 10.0
     - 8.4

Both margins grow with the side, so every side from 66 to 80 um leaves at least 5 um, and the built side of 85.696 um more. The pins fit in their spans at the smallest side. A channel has 80 pins (32 data, 4 valid and 4 ready in each direction), which at one pin every four M5 tracks (0.192 um) take 15.4 um of the 26.4 um western span. The 30 control pins take 5.8 um of the 7.9 um eastern span. In the built tile the channel pins' centres span x = 0.396 to 33.900 um along the south edge and the control pins' 75.564 to 85.548 um (run ``tile-signoff``). In column 2 the channel pins therefore end 11.756 um west of the keep-out and the control pins begin 9.908 um east of it (run ``cluster-signoff``).

Boundary channel pins of the cluster lie in the strip of their side, over the tile channel that they serve (see the Interface specification, section Boundary channels). APB, power control, clocks, resets and test pins are on the west side.

Tile floorplan
~~~~~~~~~~~~~~

Each channel's FIFO and output register sit against its own edge, and the crossbar and retiming bank fill the centre. The PE takes the south-east quadrant. The ring runs along the south edge, beside its pins. The plan gave the crossbar area lighter M5 straps than the PE, to leave it tracks. In the first routed tile the straps 10.8 um apart over the crossbar dropped 0.62% against the tile's 0.3%, while routing used 28% of the tracks, so the M5 straps are 2.7 um apart over the whole tile (run tile-route-first).

Power grid and IR budget
------------------------

Bumps lie on a 50 um grid with one row on the spine's centre line and the columns centred on the outline. The cluster carries a bump at every site whose pad, 16 um square, lies inside its outline. The rows 100 um from the spine's centre line are present when the tile side ``s`` is at least 84 um, and a fourth column on each side when ``s`` is at least 88 um, so the built side of 85.696 um gives five rows of seven bumps. Over the tile rows VDD_ARR and VSS alternate in a checkerboard, which the outer rows continue, and along the spine VDD and VSS alternate. The map below is the built one (run ``cluster-signoff``), with the columns at x = 53.418 + 50k um (k = 0 to 6) and the rows at y = 9.404 + 50j um (j = 0 to 4). The column offset must match the chip's bump grid.

.. list-table::
   :header-rows: 1

   * - y (um)
     - over
     - x = 53.418
     - 103.418
     - 153.418
     - 203.418
     - 253.418
     - 303.418
     - 353.418
   * - 209.404
     - top tile row, north edge
     - VSS
     - VDD_ARR
     - VSS
     - VDD_ARR
     - VSS
     - VDD_ARR
     - VSS
   * - 159.404
     - top tile row
     - VDD_ARR
     - VSS
     - VDD_ARR
     - VSS
     - VDD_ARR
     - VSS
     - VDD_ARR
   * - 109.404
     - spine
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 59.404
     - bottom tile row
     - VSS
     - VDD_ARR
     - VSS
     - VDD_ARR
     - VSS
     - VDD_ARR
     - VSS
   * - 9.404
     - bottom tile row, south edge
     - VDD_ARR
     - VSS
     - VDD_ARR
     - VSS
     - VDD_ARR
     - VSS
     - VDD_ARR

This gives 35 bumps: 14 VDD_ARR, 4 VDD and 17 VSS. Each VDD_ARR bump serves about 8 x 85.696 x 85.696 / 14 = 4,200 um2 of tile. VDD_ARR bumps are about 50 x 1.41 = 71 um apart, so the M8 and M9 straps are wide. The bumps are given to sign-off as source points on the M9 straps under their pads.

The M9 straps under a pad are cut to the length of their bump row and belong to the bump's net, so every strap under a pad is a strap of its own net. The bump's source points for sign-off are the centres of the M8 to M9 via arrays of its net under the pad. They are written from the cluster's floorplan database, and a check compares the committed points with those written from the current floorplan.

The tile grid has M1 and M2 rails and M5 and M6 straps, and its M6 straps are its supply pins. The top has rails and M5 and M6 straps in the always-on regions, and M7, M8 and M9 meshes over the whole cluster, with M7 landing on the tiles' M6 pins. The top's M5 straps stand in VDD and VSS pairs 5.3 um apart, which puts a pair within 2 um of every end of a row in the always-on regions and at both ends of the west strip's rows, where the clock enters and where the west clock tree's last buffers sit beside tile column 0.

The limit is 3% static drop on each rail at 1.25 times the stressmark power. Static drop is proportional to current, so at the stressmark's own power, where it is measured, the limit is 3 / 1.25 = 2.4%. A tile cell's drop is the sum of the drop from the bumps to the tile pins and the drop inside the tile, so the 2.4% is shared between the levels as 0.3% inside the tile and 2.1% at the cluster, from the bumps to the tile pins and to the top's cells. The cluster takes the larger share because its bump spacing, not its straps, sets its drop. These are the two levels' IR limits.

Scan
----

Every register but the first stage of each synchronizer is scanned. Each tile has four chains, stitched inside the tile by location. The top has seven chains of ``clk`` registers and one of ``pclk`` registers. No chain crosses from a tile to the top or between clocks. Every chain has its own ``scan_in`` and ``scan_out`` pin at the cluster (see the Interface specification, section Scan chains), and no chain is longer than about 1,000 flip-flops, so four chains serve a tile of up to 4,000 flip-flops. The chains shift at 100 MHz.

Timing budgets
--------------

Budgets are counted from the mean clock arrival and include the 30 ps setup uncertainty once per path. At the cluster boundary each port has a BUFx4 driver and a 10 fF load.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - derivation
   * - tile output, clock to tile pin
     - 200 ps
     - project budget
   * - top, tile pin to tile pin (clamp and wire, skew included)
     - 150 ps
     - project budget
   * - tile input, pin to register, ready fan-out included
     - 620 ps
     - 1000 - 200 - 150 - 30
   * - boundary channel, outside
     - 400 ps input and output delay
     - the specification's
   * - boundary outbound, tile pin through the outbound bypass to the cluster pin
     - 370 ps
     - 1000 - 200 - 400 - 30
   * - boundary inbound, cluster pin to the inbound stage
     - 570 ps
     - 1000 - 400 - 30
   * - APB ports, outside
     - 5 ns input and output delay
     - the specification's, 4.97 ns left inside
   * - ``pwr_req``, ``pwr_good``, resets
     - at most 1 ns by ``set_max_delay``
     - asynchronous
   * - every port in ``shift``
     - 5 ns
     - half the 10 ns shift period

At the tile these budgets become an input delay of 350 ps and an output delay of 770 ps on every port but the clock in ``func`` and ``off``, each with the 30 ps uncertainty. A top register that drives a tile input is held to the same 350 ps arrival as a path from another tile. An outbound boundary word passes the tile's output register, the outbound stage's bypass and the 400 ps outside in one cycle, so a hop between clusters takes three cycles, within the limit for a hop.

Threshold voltage
-----------------

Cells are RVT by default. LVT and SLVT cells may be used where timing needs them, most of all in the ready cone, and SLVT cells are at most 35% of the placed cells of each level. Timing repair takes SLVT cells wherever a path is short at the moment of repair, and many keep a wide margin once the tile is routed. After routing, each tile SLVT cell whose outputs have more than 100 ps of setup slack at SS goes to its LVT twin, whose layout differs only in the threshold implant. The threshold rises to 150, 200 or 300 ps if the change would cost setup or hold slack or add a slew or capacitance miss.

Verification
------------

The Interface specification and a SystemVerilog reference model (``puffin_model_pkg``) come before the RTL. The tile bench and the cluster bench are self-checking, are written from the Interface specification apart from the RTL, and compare against the model. The workload run of each is the stressmark, in which every PE multiplies random data and every channel is fused and toggling. It gives the activity for power and IR, and prints the throughput: ``FIGURE words_per_cycle`` at the tile (defined in the Interface specification, section Throughput) and ``FIGURE boundary_words_per_cycle`` at the cluster, whose goal is 12.0, a word per cycle on each boundary channel.

Each reset is tested alone, in mid-traffic, at its minimum length, together with the other, from a random start state, in each cycle of a transfer across the APB bridge, and with an access in the first cycle after it ends.

The channel protocol is model-checked in Murphi before its RTL, at the smallest size at which requests collide. The models, what they leave out and their results are described in the Model check document.

The ``signoff`` command checks each level in ``func``, ``off`` and ``shift``. The project's own scripts cover what it does not measure.

.. list-table::
   :header-rows: 1

   * - check
     - what passes
   * - scan shift simulation
     - a pattern shifts through every chain of both levels
   * - four-state isolation simulation (Icarus, final netlists)
     - with each tile output forced to X while its clamp is closed, no cluster port and no always-on register is unknown, every tile register is known before the channel enable is released, and the power-up and reload that follow pass the bench
   * - four-state reset simulation
     - no control output is unknown after reset
   * - flat timing across the hierarchy
     - setup and hold met with the tiles' netlists and parasitics in place
   * - SLVT share and utilization
     - as given above
   * - clock skew and insertion delay
     - tile clock pins balanced within the 150 ps top budget
   * - floorplan check (CI)
     - utilization, keep-out, pin sides, tile orientation, scan chains and routing layers as specified here

Every finding of the design review is covered by a bench test or a run, listed in the Design review.
