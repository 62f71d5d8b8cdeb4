Specification
=============

The cluster is the switchable array domain of one of the sixteen clusters of a 4D imaging-radar processor. Eight tiles on a 4 x 2 mesh route and multiply data in 32-bit channels whose width is set per channel. An always-on top around them holds the APB4 slave, the configuration image and its ring loader, the elastic stages of the twelve boundary channels, the isolation clamps and the power sequencer. The tiles run on the switched rail VDD_ARR, which the chip's power manager turns off through a package rail in short-range modes, and the top runs on VDD. The design is built in ASAP7 for a 1.0 GHz clock, at about 214,000 placed cells with no macros. All storage is flip-flops.

What is seen at the ports and registers is specified in the Interface specification, and this document does not repeat it. The sizes given here follow from the cell estimate and will be corrected from the first synthesis and from the first routed tile. Measured figures are filled in from the runs recorded in ``runs/``.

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

M8 and M9 carry power only. The tile's parameter ``RETIME_DEPTH`` sets its size. It is planned at 4 and may be set from 2 to 6 after the first synthesis, to the value that comes nearest 25,000 placed cells. It is the default of the tile's RTL, so the cluster instantiates the tile without an override. The compiler's balancing range follows the depth, and the throughput does not depend on it.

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

rounded up to a multiple of 0.064 um, the track pitch of M6 and M7 across their direction. The side is set from the first synthesis and corrected once from the first routed tile. The estimate gives 66 to 76 um, which corresponds to a synthesized area of 1,880 to 2,500 um2 (for example 0.54 x 76 x 76 / 1.25 = 2,495 um2). The dimensions below follow from 76 um.

The first synthesis gave 3,337.1 um2 and a side of 87.872 um. Scan, the tree and repair then added only a sixth, so the first routed tile filled 51% of its core with 3,866 um2 of cells and taps. The side was corrected once from that area, to the multiple of 0.064 um nearest to the core that 3,866 um2 fills at 54%, plus the two core margins of 0.54 um: 85.696 um. The signed-off tile fills 54.4% of its 84.51 um core (run tile-signoff). The cluster outline follows from the tile's abstract, so its dimensions grow with the side as the formulas below give.

Cluster outline
~~~~~~~~~~~~~~~

The tiles stand in two rows of four facing a horizontal spine. Top-row tiles are placed R0 and bottom-row tiles MX, so every tile's south edge faces the spine, and the bottom row's ``n`` channels face the south boundary.

.. list-table::
   :header-rows: 1

   * - region
     - size
     - holds
   * - west strip
     - 24 um wide
     - APB, power control, clocks, resets and test pins, the two west boundary channels, the sequencer, image and loader
   * - east strip
     - 10 um wide
     - the two east boundary channels and their stages
   * - north and south strips
     - 10 um tall
     - four boundary channels each and their stages
   * - channels between tile columns
     - 10 um wide
     - clamps of the east-west tile links
   * - spine
     - 28 um tall, full width
     - clamps of the vertical tile links, clock trunk, tile clock gates, ring and reset routing
   * - keep-out
     - 20 x 20 um in the spine
     - the thermal diode and process monitor; no cells and no signal wires on M1 to M7

The width is 24 + 4 x 76 + 3 x 10 + 10 = 368 um and the height is 10 + 76 + 28 + 76 + 10 = 200 um, an aspect ratio of 1.84, near the 2:1 asked for. For a general side ``s`` the width is 64 + 4s and the height 48 + 2s. Tile column ``C`` starts at x = 24 + 86C, so the columns span 24 to 100, 110 to 186, 196 to 272 and 282 to 358 um. The rows span y = 10 to 86 (bottom) and 114 to 190 (top), and the spine y = 86 to 114.

The keep-out is centred on the spine, with its centre one third of the width from the east edge, at x = 368 x 2/3 = 245.3 um and y = 100 um. It spans x = 235.3 to 255.3 um and y = 90 to 110 um, which lies within the x span of column 2. Horizontal routes in the spine pass it in the two bands of (28 - 20) / 2 = 4 um above and below it. The 10 um channels are narrower than the 14 um below which the stock command places no taps, so their taps are placed by script.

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

Both margins grow with the side, so every side from 66 to 80 um leaves at least 5 um. The pins fit in their spans at the smallest side. A channel has 80 pins (32 data, 4 valid and 4 ready in each direction), which at one pin every four M5 tracks (0.192 um) take 15.4 um of the 26.4 um western span. The 30 control pins take 5.8 um of the 7.9 um eastern span.

Boundary channel pins of the cluster lie in the strip of their side, over the tile channel that they serve (see the Interface specification, section Boundary channels). APB, power control, clocks, resets and test pins are on the west side.

Tile floorplan
~~~~~~~~~~~~~~

Each channel's FIFO and output register sit against its own edge, and the crossbar and retiming bank fill the centre. The PE takes the south-east quadrant. The ring runs along the south edge, beside its pins. The plan gave the crossbar area lighter M5 straps than the PE, to leave it tracks. In the first routed tile the straps 10.8 um apart over the crossbar dropped 0.62% against the tile's 0.3%, while routing used 28% of the tracks, so the M5 straps are 2.7 um apart over the whole tile (run tile-route-first).

Power grid and IR budget
------------------------

Bumps lie on a 50 um grid with one row on the spine's centre line. Over the tile rows VDD_ARR and VSS alternate in a checkerboard, and along the spine VDD and VSS alternate. The map below assumes columns centred on the outline at x = 34 + 50k um (k = 0 to 6). The column offset is set by the chip's bump grid.

.. list-table::
   :header-rows: 1

   * - y (um)
     - over
     - x = 34
     - 84
     - 134
     - 184
     - 234
     - 284
     - 334
   * - 150
     - top tile row
     - VDD_ARR
     - VSS
     - VDD_ARR
     - VSS
     - VDD_ARR
     - VSS
     - VDD_ARR
   * - 100
     - spine
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 50
     - bottom tile row
     - VSS
     - VDD_ARR
     - VSS
     - VDD_ARR
     - VSS
     - VDD_ARR
     - VSS

This gives 21 bumps: 7 VDD_ARR, 4 VDD and 10 VSS. Each VDD_ARR bump serves about 8 x 76 x 76 / 7 = 6,600 um2 of tile. VDD_ARR bumps are about 50 x 1.41 = 71 um apart, so the M8 and M9 straps are wide. The bumps are given to sign-off as source points on the M9 straps under their pads.

The cluster carries a bump at every site of this grid whose pad, 16 um square, lies inside its outline. The rows 100 um from the spine's centre line are therefore present when the tile side ``s`` is at least 84 um, and a fourth column on each side when ``s`` is at least 88 um. For the sides from 84 to 88 um the map has five rows of seven bumps. The two outer rows continue the checkerboard of the tile rows.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps, three rows (s below 84 um)
     - bumps, five rows (s from 84 to 88 um)
   * - VDD
     - 4
     - 4
   * - VDD_ARR
     - 7
     - 14
   * - VSS
     - 10
     - 17

The M9 straps under a pad are cut to the length of their bump row and belong to the bump's net, so every strap under a pad is a strap of its own net. The bump's source points for sign-off are the centres of the M8 to M9 via arrays of its net under the pad. They are written from the cluster's floorplan database, and a check compares the committed points with those written from the current floorplan.

The tile grid has M1 and M2 rails and M5 and M6 straps, and its M6 straps are its supply pins. The top has rails and M5 and M6 straps in the always-on regions, and M7, M8 and M9 meshes over the whole cluster, with M7 landing on the tiles' M6 pins.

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

Cells are RVT by default. LVT and SLVT cells may be used where timing needs them, most of all in the ready cone, and SLVT cells are at most 35% of the placed cells of each level.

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
