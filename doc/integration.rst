Integration notes
=================

The cluster is a hard block of 406.836 x 219.510 um with two supply domains: the always-on top on VDD and the eight tiles on VDD_ARR, which the chip's power manager switches through a package rail. It connects to the chip through twelve boundary channels to its neighbours, an APB4 slave, the power handshake, two clocks with their resets, and the scan pins. Port functions are given in the Interface specification (section Cluster, Ports). These notes give what chip integration must provide and what it receives.

Each figure names the run that produced it. Both levels' figures are from run ``release-1.6.1``, one ``make signoff`` from a clean clone in which both levels passed sign-off (see Open items), unless a figure names another run.

Outline and layers
------------------

The die is 406.836 x 219.510 um and its core 405.108 x 217.350 um (run ``release-1.6.1``). Signals are routed on M2 to M7, the tiles' own signals on M2 to M6. M8 and M9 carry only the supply meshes, and the supply pins lie on M9 under the bump sites. The tiles stand in two rows of four on either side of a horizontal spine, and the floorplan is derived in the Specification (section Floorplan).

Pins
----

The 1,137 signal pins are 0.024 um wide and 0.2 um deep, each on a routing track: on M4 at the west and east edges and on M5 at the north and south edges. Positions are pin centres in um from the south-west corner, read from the routed database of run ``release-1.6.1``. The cluster has no abstract of its own (see Hand-off views).

.. list-table::
   :header-rows: 1

   * - side
     - span along the edge (um)
     - pins
     - count
     - bumps beside the span
   * - west, x = 0
     - 36.060 to 69.612
     - ``ch_w`` channel 1, serving ``u_tile_r1c0``
     - 80
     - row y = 59.404
   * - west
     - 70.716 to 95.532
     - ``apb_*``
     - 88
     - between rows 59.404 and 109.404
   * - west
     - 95.820 to 107.244
     - ``scan_in[0]`` to ``scan_in[39]``, in that order
     - 40
     - below the spine row
   * - west
     - 107.580 to 111.180
     - ``clk``, ``pclk``, ``presetn``, ``pwr_ack``, ``pwr_good``, ``pwr_req``, ``rst_n``, ``scan_en``, ``test_mode``, in that order
     - 9
     - spine row y = 109.404
   * - west
     - 111.516 to 122.940
     - ``scan_out[0]`` to ``scan_out[39]``, in that order
     - 40
     - above the spine row
   * - west
     - 149.196 to 182.748
     - ``ch_w`` channel 0, serving ``u_tile_r0c0``
     - 80
     - row y = 159.404
   * - north, y = 219.510
     - 49.836 to 83.388, 145.740 to 179.292, 241.644 to 275.196, 337.116 to 370.668
     - ``ch_n`` channels 0 to 3, serving ``u_tile_r0c0`` to ``u_tile_r0c3``
     - 320
     - columns x = 53.418, 153.418, 253.418, 353.418, one in each span
   * - south, y = 0
     - as on the north side
     - ``ch_s`` channels 0 to 3, serving ``u_tile_r1c0`` to ``u_tile_r1c3``
     - 320
     - as on the north side
   * - east, x = 406.836
     - 36.060 to 69.612
     - ``ch_e`` channel 1, serving ``u_tile_r1c3``
     - 80
     - row y = 59.404
   * - east
     - 149.196 to 182.748
     - ``ch_e`` channel 0, serving ``u_tile_r0c3``
     - 80
     - row y = 159.404

A boundary channel has 80 pins: 32 data, 4 valid and 4 ready in each direction. Each pin lies opposite the tile pin that it serves, bit for bit. The bottom tile row is mirrored, so on the west and east sides the pins of channel 1 run in the opposite order to those of channel 0. The power, clock, reset and test pins lie around the spine's centre line, at the height of the spine's bump row.

Supplies and bumps
------------------

Every site of a 50 um grid whose 16 um pad lies inside the die carries a bump, with one row on the spine's centre line and the columns centred on the outline. This gives seven columns at x = 53.418 + 50k um (k = 0 to 6) and five rows at y = 9.404 + 50j um (j = 0 to 4). A bump connects to the M9 straps of its net under its pad, and sign-off takes the M8 to M9 via arrays under each pad as its source points (63 for VDD, 127 for VDD_ARR, 233 for VSS). The cluster must be placed so that its bump sites fall on the chip's bump grid.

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

Both rails are 0.70 V. Power is that of the stressmark (every PE multiplying random data, every channel fused and toggling) in ``func`` at TT, over the measured window of each level's workload run alone. The top's cells take the activity of the cluster's own run. Each tile counts with the 11.21 mW of the tile's own run. Static drop is given against 0.70 V. The figures are from run ``release-1.8``.

.. list-table::
   :header-rows: 1

   * - rail
     - domain
     - bumps
     - power (mW)
     - current (mA)
     - static drop at the cluster
     - static drop inside the tile
   * - VDD
     - always-on top
     - 4
     - 19.5
     - 27.9
     - 1.32% (9.23 mV)
     -
   * - VDD_ARR
     - tiles, switched by a package rail
     - 14
     - 89.7, eight tiles of 11.21
     - 128.1
     - 0.57% (3.97 mV)
     - 0.19%
   * - VSS
     - common ground, joined in metal
     - 17
     - 109.2 returned
     - 156.0
     - 0.86% (6.01 mV)
     - 0.18%

The limit is 3% on each rail at 1.25 times the stressmark power, which is 2.4% at the stressmark, shared as 2.1% at the cluster and 0.3% inside the tile (Specification, section Power grid and IR budget). VDD has the most drop, 0.78% below its share, at a clock buffer of the west strip.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - mean arrival at the registers, SS / TT / FF (ps)
     - relation
   * - ``clk``
     - 1.0 GHz, 100 MHz during scan shift
     - 696.4 / 518.6 / 415.7
     - reference of every boundary channel, of the power pins and of ``rst_n``
   * - ``pclk``
     - 100 MHz
     - 72.6 / 53.4 / 42.7
     - asynchronous to ``clk``, with no frequency or phase relation; APB and scan chain 39

At SS the ``clk`` registers lie within 66.7 ps of one another, and the registers on port paths within 38.0 ps of the mean (24.7 ps at FF). The boundary budgets below count from the mean arrival, so the chip's clock tree must bring ``clk`` to the cluster pin that much ahead of the point that it balances with the outside logic, with the remaining skew counted inside the outside budgets. Both clocks must run whenever their domain is in use or in reset, also while VDD_ARR is off.

Boundary timing
---------------

Budgets are outside the cluster, counted from the mean arrival of the port's clock, with a BUFx4_ASAP7_75t_R driver at every input and a 10 fF load at every output. A wire longer than that load belongs to the outside budget. Uncertainty is 30 ps for setup and 8 ps for hold in every mode.

.. list-table::
   :header-rows: 1

   * - ports
     - ``func`` and ``off``
     - ``shift``
   * - ``ch_*``
     - 400 ps input and output delay on ``clk``
     - 5 ns on ``clk`` at 10 ns
   * - ``apb_*``
     - 5 ns input and output delay on ``pclk``
     - 5 ns on ``pclk``
   * - ``scan_in``, ``scan_out``
     - no function while ``scan_en`` is 0 and false-pathed in the constraints; sign-off holds them to the shift budget
     - 5 ns, chains 0 to 38 on ``clk`` and chain 39 on ``pclk``
   * - ``rst_n``, ``presetn``, ``pwr_req``, ``pwr_good``
     - asynchronous, at most 1 ns from the pin to the first synchronizer stage, no hold check
     - the same
   * - ``pwr_ack``
     - from a register, at most 1 ns to the pin, no hold check; the manager synchronizes it
     - the same
   * - ``scan_en``, ``test_mode``
     - held at 0
     - held at 1

No mode times a change of ``scan_en`` or ``test_mode``, so each must settle before the next clock edge that uses it. A word handed to the cluster at one edge is in the facing tile's output register two edges later, and an outbound word leaves in the cycle of the tile's output register, so a hop from one cluster to the next takes three cycles. Neighbouring clusters connect channel to channel with the same width code at both ends. The APB slave starts an access at ``PSEL``, holds ``PREADY`` low until the access has crossed to ``clk`` and back, and reads neither ``PENABLE`` nor ``PPROT`` nor the two low address bits.

Resets
------

Both resets are asynchronous and low active. Each passes a two-stage synchronizer and then drives synchronous resets, so its clock must run while it is low.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum low
     - effect
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - image, sequencer, loader, edge stages and the ``clk`` side of the APB bridge cleared; tiles isolated with their clocks stopped; ``pwr_ack`` = 0
   * - ``presetn``
     - ``pclk``
     - 4 ``pclk`` cycles
     - APB slave and the ``pclk`` side of the bridge cleared; the array and the image keep running

``presetn`` acts at the third ``pclk`` edge after the pin falls. For ``rst_n``, the edge at which it acts and the edges at which the boundary readies, the boundary valids and ``pwr_ack`` fall are given in the Interface specification (section Cluster, Resets). The order at chip power-on is fixed:

#. Both clocks run, and ``rst_n`` and ``presetn`` are low. VDD_ARR is off and ``pwr_good`` is 0.
#. ``presetn`` stays low for at least 4 ``pclk`` cycles. ``rst_n`` stays low until then, since the ``clk`` side of the bridge takes a request that it sees high when its reset ends, and the request of an APB side that has not been reset is unknown.
#. ``rst_n`` stays low for at least 4 ``clk`` cycles and then rises.
#. Only then may VDD_ARR be turned on and the power-up of the Power sequence note begin. Until the cluster reset has acted, the sequencer's registers are unknown and the clamps that they drive cannot be relied on.

A reset of one domain alone leaves the other running. A ``clk`` domain reset while the array is on takes the array out of service: ``pwr_ack`` falls with ``pwr_req`` at 1, and the sequencer powers up again with the image cleared, which leaves every tile idle. Software then writes the image again and asks for a reload.

Power manager and isolation
---------------------------

Every tile output passes a clamp, an AND gate in the always-on domain that holds it at 0 while isolated. The channel enable covers the channel outputs, and the ring enable covers the ring and scan outputs. Each enable is one register per tile in the sequencer, cleared while the synchronized ``pwr_good`` is low. While isolated the top drives every tile input valid and ready to 0. ``test_mode`` opens every clamp and runs every tile clock.

The power manager drives ``pwr_req`` and ``pwr_good`` and reads ``pwr_ack``. The handshake is four-phase: the manager changes ``pwr_req`` only while ``pwr_ack`` equals it. ``pwr_good`` must be 1 only while VDD_ARR is within its range.

.. list-table::
   :header-rows: 1

   * - ``pwr_req``
     - ``pwr_ack``
     - meaning
     - the manager may
   * - 0
     - 0
     - array off, VDD_ARR may be off
     - raise ``pwr_req``, then turn VDD_ARR on and raise ``pwr_good``
   * - 1
     - 0
     - power-up running, or the array was lost and is being powered up again
     - keep ``pwr_req`` at 1, keep or restore VDD_ARR and ``pwr_good``, and wait for ``pwr_ack``
   * - 1
     - 1
     - array on, or a software reload running
     - lower ``pwr_req``
   * - 0
     - 1
     - power-down running
     - keep VDD_ARR on and wait for ``pwr_ack`` to fall

``pwr_ack`` rises 795 ``clk`` cycles after the edge that takes ``pwr_good`` = 1, and falls 12 cycles after the edge that takes ``pwr_req`` = 0. After a fall of ``pwr_good`` the clamps close and ``pwr_ack`` falls 2 cycles after the edge that takes it. ``pwr_ack`` = 0 with ``pwr_req`` = 1, after ``pwr_ack`` had been 1, tells the manager that the array was lost, through a fall of ``pwr_good`` or a ``clk`` domain reset. VDD_ARR may be cut only while ``pwr_req`` and ``pwr_ack`` are both 0. The steps, the reload and the loss of ``pwr_good`` are given in the Power sequence note.

Scan
----

``scan_en`` selects shift and ``test_mode`` selects test mode. In ``test_mode`` the clamps are transparent and the tile clocks run, so VDD_ARR must be on and ``pwr_good`` high during scan test. Every chain has its own ``scan_in`` and ``scan_out`` pin, shifts at 100 MHz, and holds registers of one clock and one domain only. Every register is scanned but the first stage of each synchronizer. A scan flop has only an inverted output, so a chain of odd length delivers its pattern inverted.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - registers
     - run
   * - 4t + i (0 to 31)
     - ``clk``
     - 865
     - chain i of tile t (t = 4R + C for ``u_tile_rRcC``)
     - ``release-1.7``
   * - 32 to 38
     - ``clk``
     - 735 (32) or 736 (33 to 38)
     - the top's ``clk`` registers
     - ``release-1.7``
   * - 39
     - ``pclk``
     - 87
     - the top's ``pclk`` registers
     - ``release-1.7``

The 40 chains hold 32,918 scan flip-flops, the 236 spare flip-flops of the tiles and the top among them (release 1.6.1 had 32,682). The project's shift check passed through all 40 at the cluster's pins on the netlist of run ``release-1.7``. The tile chains reach the tiles from the cluster's pins and return through the ring clamps.

Keep-out
--------

A keep-out of 20 x 20 um in the spine, at x = 261.224 to 281.224 um and y = 99.404 to 119.404 um, holds the chip's thermal diode and process monitor at the predicted hot spot. Its centre lies on the spine's centre line, one third of the width from the east edge. It takes no cells and no signals: the cluster's rows, rails and taps stop at its edges, a placement blockage covers it, and a routing obstruction on M1 to M7 keeps out every wire of those layers, supply straps included. Only the M8 and M9 supply meshes cross it. The cluster has no port for the diode or the monitor, and its netlist holds neither. The routed database of run ``release-1.6.1`` has no cell and no wire of M1 to M7 inside it.

Corners, derates and models
---------------------------

Setup and hold are timed in ``func``, ``off`` and ``shift`` at three corners of the kit's libraries. OCV is a derate of 5%, early and late, on cells and nets at every corner, and clock uncertainty is 30 ps for setup and 8 ps for hold.

.. list-table::
   :header-rows: 1

   * - corner
     - library conditions
     - used for
   * - SS
     - 0.63 V, 100 C
     - setup and hold in sign-off and in the flow's repair
   * - TT
     - 0.70 V, 25 C
     - setup and hold in sign-off, power, clock slew
   * - FF
     - 0.77 V, 0 C
     - setup and hold in sign-off and in the flow's repair

The cluster times the tiles through the tile's late and early timing models at each corner, written as described under Hand-off views. These views rest on a typical-only or estimated model:

* Parasitics. The kit has one set of RC rules, so one extraction serves SS, TT and FF, and wire capacitance is the same at every corner (39.1 pF in the cluster and 28.9 pF in the tile). Every timing view, the tile's models included, has the same wires at its slow and fast corner, so no corner covers a change of the wires.
* Power and IR. Power is at TT only, and its activity comes from a simulation without cell delays, so glitch power is left out. The cluster counts each tile with the fixed 11.21 mW of the tile's own workload run, not with the tile's activity in the cluster's run, so the VDD_ARR figures at the cluster are estimates.
* Clock slew is judged at TT only.
* Flat timing across both levels reads every tile's parasitics by its instance path, and its check fails on any loaded driver without them. It counts the 1,841 drivers that have no load separately and does not fail on them.

The design has no memory macro and no other model of its own; all storage is flip-flops.

Hand-off views
--------------

``make handoff`` writes the views below from the routed, extracted databases and collects them into ``build/handoff``, with a manifest that names the commit, the databases and the read-back results.

.. list-table::
   :header-rows: 1

   * - level
     - file
     - contents
   * - tile
     - ``tile.lef``
     - abstract of the tile, its occupied layers covered
   * - tile
     - ``tile_ss_late.lib``, ``tile_ss_early.lib``, and the same at TT and FF
     - late and early timing models at SS, TT and FF
   * - tile
     - ``tile.v``, ``tile.spef``, ``tile.gds``
     - netlist after scan and routing with taps and fill removed, extracted parasitics and layout
   * - tile
     - ``tile_func.sdc``, ``tile_off.sdc``, ``tile_shift.sdc``
     - the constraints of each mode as the timer read them
   * - cluster
     - ``cluster.lef``
     - abstract of the cluster
   * - cluster
     - ``cluster_ss_late.lib``, ``cluster_ss_early.lib``, and the same at TT and FF
     - late and early timing models of the cluster at SS, TT and FF
   * - cluster
     - ``cluster.v``, ``tile.v``
     - netlist of the routed top with the tiles as instances, and the tile's netlist
   * - cluster
     - ``cluster.spef``, ``tile.spef``
     - parasitics of the top and of the tile, to be read under each tile's instance path
   * - cluster
     - ``cluster_func.sdc``, ``cluster_off.sdc``, ``cluster_shift.sdc``
     - the constraints of each mode
   * - cluster
     - ``cluster.gds``, ``cluster.upf``
     - the layout with the tile merged, and the two domains with their supplies and isolation (see Power intent)

Power intent
~~~~~~~~~~~~

``cluster.upf`` is written by hand in the names of the delivered ``cluster.v``, whose top is flat around the eight tile instances. It declares the supplies VDD, VDD_ARR and VSS with their states and power state table, the always-on domain TOP over the top and the switched domain ARRAY over ``u_tile_r0c0`` to ``u_tile_r1c3``, and no level shifter, since both rails have the same voltage. Every tile output is an element of one of two isolation strategies of its tile, which describe the clamps already in the top, so no tool inserts isolation cells.

.. list-table::
   :header-rows: 1

   * - strategy
     - elements, on tile i
     - isolation signals, both active low
   * - ``channel_u_tile_rXcY``
     - ``n_``, ``e_``, ``s_`` and ``w_`` ``out_data``, ``out_valid`` and ``in_ready``
     - ``channel_open[i]``, ``test_mode``
   * - ``ring_u_tile_rXcY``
     - ``cfg_out_data``, ``scan_out``
     - ``ring_open[i]``, ``test_mode``

Tile i counts from 0 in the order r0c0, r0c1, r0c2, r0c3, r1c0 to r1c3. ``channel_open[i]`` and ``ring_open[i]`` are nets of the top, each driven through an inverter by the tile's enable register in the sequencer (``u_power_seq.channel_open[i]$_DFF_P_`` and ``u_power_seq.ring_open[i]$_DFF_P_``, whose flip-flops have only an inverted output), and ``test_mode`` is the cluster's port. Each clamp is one gate of the top, after any buffers, with the tile output and the two signals as its inputs. It holds the output at 0 only while both signals are 0 and passes it while either is 1, so the two signals of a strategy isolate together. In ``cluster.v`` the enable nets, like every flat name with brackets, are escaped identifiers (``\channel_open[4]``), which the UPF names without the escape.

Timing models
~~~~~~~~~~~~~

Both levels' models are written by one script (``flow/lib/views.tcl``) with ``write_timing_model``, at each corner in OpenROAD sessions with that corner alone loaded, from the extracted parasitics and the built clock tree. The cluster's sessions read each tile by its own pair of models. A first session reads the ``func`` constraints without the port drivers and loads, which the user of the model gives. A second reads the ``shift`` constraints with ``scan_en`` and ``test_mode`` left free, and its arcs of the test ports replace those of the first: ``scan_in`` and ``scan_out`` of every chain, ``scan_en`` and ``test_mode``, each against its clock at 10 ns (``pclk`` for chain 39 of the cluster). The tile reads no ``test_mode``, so that pin has no arc. The cluster's ``test_mode`` also has a combinational arc to each tile chain's ``scan_out``, through the ring clamp that it opens.

.. list-table::
   :header-rows: 1

   * - arc
     - late model
     - early model
   * - clock-to-output, and combinational from ``test_mode``
     - from the latest path, timed at the pin, without derates
     - from the earliest path, timed at the pin, without derates
   * - setup and hold at inputs
     - corrected for on-chip variation
     - the same as in the late model
   * - clock tree of the clock pin
     - minimum and maximum path
     - the same as in the late model

A user reads the pair at each corner, the late model for maximum paths and the early one for minimum paths::

    read_liberty -corner ff -max tile_ff_late.lib
    read_liberty -corner ff -min tile_ff_early.lib

Both files hold the same cell, pins and arcs, so that OpenSTA pairs them, and either also serves alone. The delay arcs carry no derate, because a reader's ``set_timing_derate -cell_delay`` applies to a model's arcs as to any cell's, and the cluster's own constraints apply 5% early and late to them. Each output's delay and slew tables are timed at the pin, over the extracted wire from its driving cell, at seven loads from 0 to 92.16 fF added to the pin's own capacitance. The late model takes the latest path and the pin's maximum slew at each load, the early model the earliest path and the minimum slew, for a rising and a falling output separately. An output that only a ``set_max_delay`` bound constrains has no minimum path and keeps its late arc in the early model (``pwr_ack`` of the cluster).

``write_timing_model`` leaves the derates out of its setup and hold arcs. Each input's arcs are therefore moved by the change that the 5% derates make to the required time less the data's delay on that input's worst internal path, at both levels and every corner. The manifest and the release record give the shifts.

The cluster's flow reads the tile's late model for maximum and its early model for minimum paths at SS and FF, in every stage from the floorplan to the ECO, so its hold repair sees each tile output as early as it is. ``signoff run`` takes one Liberty file a corner for a hardened block, so the cluster's sign-off reads the tile's late model at SS and TT, where setup is signed off, and its early model at FF, where hold is least. Its hold at SS through a tile output is therefore read with the late arc. Flat timing of the netlists with the parasitics of every tile by its instance path reads both levels whole at SS and FF and is the measure of record across the boundary.

Every view is read back once. The abstracts and both models of every corner are read into OpenROAD with the netlists, which must link with no missing pin (``handoff_views``). The UPF is read by OpenROAD's ``read_upf`` with ``cluster.v`` linked and the tiles from ``tile.lef`` (``handoff_upf``). OpenROAD takes the domains and strategies into its database but looks up none of their names and has no commands for supplies and power states, so the check defines those commands and looks up every instance, pin, net and port that the file names. It also requires every tile output in exactly one strategy and follows each one through buffers and inverters to its clamp, which must take no input but the strategy's signals and must give the clamp value exactly while all of them are at their sense. CI reads the UPF in the same way against the synthesized top, with the tiles from the placed tile's abstract. The model arcs of named ports are compared at each corner with the extracted timing of the block they model, the late arcs and setup against maximum paths and the early arcs and hold against minimum paths (``handoff_arcs``). Each output is compared with the budget's 10 fF at its pin and again with 30 fF, slew as well as delay, within 1.0 ps of delay and 2.0 ps of slew. The ports are channel inputs and outputs, APB and ring ports, and ``scan_in`` and ``scan_out`` of one chain per level and clock.

The models still leave out the following. They carry no power and list the supplies as plain inputs. SS, TT and FF share one extraction, because the kit has one rule set. ``off`` has no models of its own: its paths are those of ``func`` with the clamps held, so the ``func`` arcs cover them. Between the load points a reader interpolates, which put the worst delay 0.58 ps and the worst slew 1.50 ps from extracted timing at 30 fF, on the tile's ``s_out_data[5]``, whose table points lie at 23 and 46 fF. The models of release 1.6.1 took each output's tables from the driving cell with no load at the pin, so they left out the wire to the pin and read up to 3.75 ps early at 10 fF and 11.02 ps at 30 fF, on the tile's scan outputs (``runs/release_1_7_dev.rst``, on copies of release-1.6.1's databases). The clock pin's common path is not credited back across the boundary, so hold read through a model is up to a few ps pessimistic against flat timing.

Spare cells
-----------

From release 1.7 both levels carry spare cells, so that a later functional fix can be made in metal alone. The flow adds them after global placement and before scan stitching, in groups of 24 cells of the level's first threshold flavour, LVT at both levels, each at the smallest drive that the flow allows. A group is placed and fixed as a block of four rows about 2.5 um wide and holds 2.61 um2 of cells. The tile's spares are on VDD_ARR and the top's on VDD, both with VSS. No later stage moves, resizes, removes or uses them. Release 1.6.1 has no spare cells.

.. list-table::
   :header-rows: 1

   * - kind
     - master
     - count
     - instances
     - pins on the group's tie nets
   * - NAND2
     - ``NAND2x1_ASAP7_75t_L``
     - 4
     - ``spare_K_nand2_0`` to ``spare_K_nand2_3``
     - A, B
   * - NOR2
     - ``NOR2x1_ASAP7_75t_L``
     - 4
     - ``spare_K_nor2_0`` to ``spare_K_nor2_3``
     - A, B
   * - inverter
     - ``INVx1_ASAP7_75t_L``
     - 4
     - ``spare_K_inv_0`` to ``spare_K_inv_3``
     - A
   * - buffer
     - ``BUFx2_ASAP7_75t_L``
     - 2
     - ``spare_K_buf_0``, ``spare_K_buf_1``
     - A
   * - AOI21
     - ``AOI21x1_ASAP7_75t_L``
     - 2
     - ``spare_K_aoi21_0``, ``spare_K_aoi21_1``
     - A1, A2, B
   * - OAI21
     - ``OAI21x1_ASAP7_75t_L``
     - 2
     - ``spare_K_oai21_0``, ``spare_K_oai21_1``
     - A1, A2, B
   * - XOR2
     - ``XOR2x1_ASAP7_75t_L``
     - 1
     - ``spare_K_xor2_0``
     - A, B
   * - AO22
     - ``AO22x1_ASAP7_75t_L``
     - 1
     - ``spare_K_ao22_0``
     - A1, A2, B1, B2
   * - scan flip-flop
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - ``spare_K_flop_0``, ``spare_K_flop_1``
     - D
   * - tie low
     - ``TIELOx1_ASAP7_75t_L``
     - 2
     - ``spare_K_tie_0``, ``spare_K_tie_1``
     - none, L drives ``spare_K_low_0`` or ``spare_K_low_1``

K is the group's index. The 40 gate inputs and the two data inputs share the group's two tie nets, 21 pins on each, and no gate output is connected. A tie net is not named like its tie cell, since the two names would clash in the written Verilog. The spare flip-flops are registers like any other. CLK is on the level's ``clk`` tree and the stitcher puts SI, SE and QN on a scan chain, so in functional mode each loads the tie's 0 at its first clock edge, and the scan and isolation checks cover it.

Placement
~~~~~~~~~

Every standard cell of a level lies within 30 um of a complete group, measured from the cell's centre to the nearest point of the group's box, Manhattan. The tile has nine groups on a 3 x 3 grid over its core, numbered by rows from the south-west, so group 3r + c is in grid row r, counted from the south, and column c, counted from the west. The cluster's flow places 46 groups. They are numbered along the south strip first, then along the spine, along the north strip, in the west region and in the east strip, and last one per tile row in each channel between tile columns, level with the link pins. Tile row 0 is the top row (``u_tile_r0c0`` to ``u_tile_r0c3``). A grid point that falls in the keep-out gives way to a group at each side of it, and no group lies in the keep-out or under a tile.

The tables below give each group's box in um from the south-west corner of the die and the net that clocks its two flip-flops, traced back to its port. After the clock tree it is a leaf net of the ``clk`` tree. The tile's tree takes the spare flip-flops as sinks. In the cluster about half the groups lie 24 to 132 um from any leaf buffer of the tree, so the spare flip-flops have a branch of their own, a trunk of buffers that halves the groups across the wider side of their spread until each group has a buffer beside it driving its two flip-flops. The branch is brought to the mean arrival like the others. Where a group's two flip-flops are on different leaf nets, both are named. ``make spare-tables`` writes the tables from each level's final database with ``doc/spare_groups.tcl``.

The tile's table is from the final database of run ``release-1.7``. There the 216 spare cells, 23.5 um2, are 0.73% of the tile's 29,663 cells and 0.60% of its 3,940.4 um2 of cell area (taps, filler and decap aside), and the project's spare check finds every cell within 26.5 um of a complete group.

.. include:: spare_groups_tile.rst

The cluster's table is from the final database of the same run. Its 1,104 spare cells, 120.1 um2, are 2.43% of the top's 4,933 um2 of cell area, and the spare check finds every cell within 27.6 um of a complete group. The plan expected about twenty-five groups and 1% of the top's cells, but the 30 um reach sets the pitch in the 10 um edge strips and the 28 um spine.

.. include:: spare_groups_cluster.rst

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix in metal alone changes connections only. Every cell keeps its place and its master, the spares included. The spare cells and their tie nets are dont_touch in the released database, and OpenROAD refuses to disconnect a pin of a dont_touch cell or from a dont_touch net (ODB-0370, ODB-0372), so a fix clears the flag on the cells and tie nets that it changes.

.. list-table::
   :header-rows: 1

   * - cell
     - pin
     - as released
     - in a fix that uses the cell
   * - gate
     - inputs
     - on a tie net of the group
     - disconnected from the tie net and connected to the fix's nets
   * - gate
     - output
     - open
     - connected to the net that the gate drives
   * - flip-flop
     - D
     - on a tie net of the group
     - disconnected from the tie net and connected to the fix's net
   * - flip-flop
     - CLK
     - on a leaf net of the ``clk`` tree
     - unchanged
   * - flip-flop
     - SI, SE
     - on the scan chain
     - unchanged
   * - flip-flop
     - QN
     - drives the chain's next scan input or its scan output
     - unchanged, and drives the fix's loads too
   * - tie
     - L
     - drives the tie net
     - unchanged

The ties give only 0, and an input left on a tie net reads 0. A NOR2 with B left there is an inverter, an AO22 with B1 and B2 left there is an AND2, and a spare inverter left on the tie net gives a constant 1.

A fix is judged by sign-off's ``frozen`` check against the released database with ``base_layers`` kept. Every cell, filler and decap included, must then stand in its place with its master, so that the change lies in metal and vias alone. Every spare is named ``spare_*`` as the table of kinds gives, so a fix finds a group's cells by name. A fix then runs again:

* the routes of the nets that it changed, by an incremental global route and detailed routing
* extraction of the level
* the level's timing views (see Hand-off views)
* sign-off of the level
* for a tile fix, which changes all eight tiles, sign-off of the cluster with the new tile views and flat timing across both levels

Decap and filler
~~~~~~~~~~~~~~~~

Decap cells of the level's first threshold flavour, ``DECAPx10`` down to ``DECAPx1``, go into the free row space before detailed routing, after the repairs at global route. They go first beside the cells that drive clock nets, then in the tile among the cells of the PE quadrant (``u_pe_cmac``), then evenly elsewhere, up to half of the free area. Filler takes the rest after routing. Decap is on the level's rails, VDD_ARR and VSS in the tile and VDD and VSS in the top, and the flow logs its area per rail. In run ``release-1.7-dev4`` the tile took 13,466 decap cells of 1,577.9 um2 on VDD_ARR and VSS, and the top 49,591 cells of 10,366.5 um2 on VDD and VSS. The kit's Liberty has no decap cell, so the power figures count no decap leakage, and the hand-off netlists leave decap out with taps and filler. Decap cells stay placed rather than fixed, so that a legalization may shift them for new buffers. A metal-only fix therefore runs no legalization and moves neither decap nor filler.

Open items
----------

Both levels of release 1.8 are signed off from run ``release-1.8``, one ``make signoff`` on a clean clone, stopped in the cluster's ECO and resumed on its build (``runs/release_1_8.rst``). Both levels gave ``SIGNOFF PASS`` once ``--record`` runs on that build had renewed the figures that the stressmark window moved and the pending list was emptied, every project check passed, both levels pass ``signoff run --release`` there, and ``make handoff`` collected the views from that build. The cluster's setup at SS is +39.9 ps in ``func`` and in ``off``, on a boundary input into edge stage 9, and its hold at FF +11.1 ps. Flat setup at SS is +12.5 ps, on the commit from the loader into the output data registers of tile r1c3, which the cluster's sign-off reads through the tile's SS model at +46.6 ps: the tile's models are about 34 ps optimistic in setup at ``cfg_commit``, so a user who times the tiles through them should keep that margin on that input. Flat hold at FF is +7.7 ps, inside tile r1c3. Release 1.7 (run ``release-1.7``, ``runs/release_1_7.rst``) had +26.0 ps of setup at the cluster in ``func``, on the channel enable of column 0 into tile r0c0, +40.7 ps in ``off``, and flat setup of +33.7 ps on the same enable. Figures not read again in releases 1.7 and 1.8 keep their runs' names: the outline, pins, grids and bump map did not change. Release 1.6.1 (run ``release-1.6.1``) has no spare cells and no decap, and its models leave out the wire from an output's driving cell to its pin; its cluster had +40.4 ps of setup. Release 1.6 (run ``release-1.6``) came from the same flow but for the cluster's ECO, and had +11.1 ps of setup at the cluster. Release 1.5 and its views, with one timing model a corner, come from run ``closing-5``, release 1.4 from run ``closing-4``, whose cluster differs only in its ECO, release 1.3 from run ``closing-3``, whose cluster's last stages were made again after its first sign-off, and release 1.2 from run ``closing-2``, built from the RTL before the commit clearing below. The views of release 1.0 come from run ``release-1.0``, whose cluster missed setup inside the top. Those paths touch no port of the cluster, so its models do not show them.

A commit clears the tile's retiming bank and output registers and drops its input readies for one cycle (Interface specification, section Configuration). The cluster commits only just out of reset, where those registers are already clear, so the clearing changes nothing that the cluster does.
