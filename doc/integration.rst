Integration notes
=================

The cluster is a hard block of about 368 x 200 um with two supply domains: the always-on top on VDD and the eight tiles on VDD_ARR, which the chip's power manager switches through a package rail. It connects to the chip through twelve boundary channels to its neighbours, an APB4 slave, the power handshake, two clocks with their resets and the scan pins. Port functions are given in the Interface specification (section Cluster, Ports). These notes give what chip integration must provide and what it receives.

Pins
----

Layers and exact positions are given in the LEF. Boundary channel pins lie over the tile channel they serve, so channel 0 of a north or south side is at the west end and channel 0 of an east or west side serves the top row.

.. list-table::
   :header-rows: 1

   * - side
     - pins
     - count
   * - west
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - 4
   * - west
     - ``apb_*`` (APB4 slave)
     - 88
   * - west
     - ``pwr_req``, ``pwr_good``, ``pwr_ack``
     - 3
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in[39:0]``, ``scan_out[39:0]``
     - 82
   * - west
     - ``ch_w_*``, channels 0 (top row) and 1 (bottom row)
     - 160
   * - north
     - ``ch_n_*``, channels 0 to 3, west to east
     - 320
   * - south
     - ``ch_s_*``, channels 0 to 3, west to east
     - 320
   * - east
     - ``ch_e_*``, channels 0 (top row) and 1 (bottom row)
     - 160

Each boundary channel has 80 pins: 32 data, 4 valid and 4 ready in each direction. The cluster has 1,137 signal pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - relation
   * - ``clk``
     - 1.0 GHz, 100 MHz during scan shift
     - the reference of every boundary channel and of the power pins' synchronizers
   * - ``pclk``
     - 100 MHz
     - asynchronous to ``clk``, with no frequency or phase relation needed

The boundary channel budgets are counted from the mean arrival of ``clk`` at the cluster. The chip's clock tree must deliver ``clk`` to neighbouring clusters with their skew counted inside the budgets of the outside logic.

Resets
------

``rst_n`` (``clk`` domain) and ``presetn`` (``pclk`` domain) are asynchronous and low active. They may be asserted at any time, alone or together, and must each be held low for the minimum length given in the Interface specification (section Resets) with its clock running. At power-on ``rst_n`` must stay low until ``presetn`` has been low for its minimum length. A ``clk`` domain reset while the array is on takes the array out of service. The sequencer then powers it up again with the image cleared, which leaves every tile idle.

VDD_ARR must stay off, and ``pwr_good`` low, from chip power-on until ``rst_n`` has been held for its minimum length with ``clk`` running and has ended. Until then the isolation registers are not known, and the clamps that they drive cannot be relied on.

Power manager
-------------

The power manager drives ``pwr_req`` and ``pwr_good`` and reads ``pwr_ack``. The handshake is four-phase: the manager changes ``pwr_req`` only while ``pwr_ack`` equals it. ``pwr_good`` must be 1 only while VDD_ARR is within its operating range.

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

``pwr_ack`` = 0 with ``pwr_req`` = 1 after ``pwr_ack`` had been 1 tells the manager that the array was lost, either because ``pwr_good`` fell or because of a ``clk`` domain reset. The sequencer powers up again as soon as ``pwr_good`` is 1. After a fall of ``pwr_good`` the tiles are reloaded from the image as it stands. After a ``clk`` domain reset the image is cleared, so software writes it again and asks for a reload. VDD_ARR may be cut only when both ``pwr_req`` and ``pwr_ack`` are 0. The timelines, the reload and the fault case are given in the Power sequence note.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1

   * - supply
     - domain
     - bumps over
   * - VDD
     - always-on top
     - the spine row
   * - VDD_ARR
     - tiles, switched by a package rail
     - the tile rows, in a checkerboard with VSS
   * - VSS
     - common ground, joined in metal
     - all three rows

Both rails have the same voltage. The bumps lie on a 50 um grid, with one row on the spine's centre line (y = 100 um from the south edge) and rows 50 um above and below it. The cluster must be placed so that a bump row of the chip lies on that line. The IR analysis assumes bump columns at x = 34 + 50k um (k = 0 to 6) from the west edge. The full map and the IR budget are given in the Specification (section Power grid and IR budget). Supplies are connected at M9 under each bump.

Boundary timing
---------------

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget outside the cluster
   * - ``ch_*``
     - ``func``, ``off``
     - 400 ps input delay and 400 ps output delay
   * - ``apb_*``
     - ``func``, ``off``
     - 5 ns input and output delay on ``pclk``
   * - ``pwr_req``, ``pwr_good``, ``rst_n``, ``presetn``
     - every mode
     - asynchronous, synchronized inside
   * - every port
     - ``shift``
     - 5 ns

The budgets are counted from the mean clock arrival and assume a BUFx4 driver and a 10 fF load at each pin. A wire longer than that load belongs to the outside budget. A word handed to the cluster at one edge is in the facing tile's output register two edges later, and an outbound word leaves in the cycle of the tile's output register, so a hop from one cluster to the next takes three cycles. Neighbouring clusters connect channel to channel with the same width code at both ends.

Scan
----

``scan_en`` enables shift and ``test_mode`` sets test mode. In ``test_mode`` the clamps are transparent and the tile clocks run, so VDD_ARR must be on and ``pwr_good`` high during scan test. There are 40 chains, each with its own ``scan_in`` and ``scan_out`` pin, mapped in the Interface specification (section Scan chains). Chains 0 to 31 are the tiles', 32 to 38 the top's ``clk`` chains and 39 its ``pclk`` chain. No chain crosses between domains or clocks, and no chain is longer than about 1,000 flip-flops. Chains shift at 100 MHz on ``clk`` and ``pclk``.

Hand-off views
--------------

Every view is built by the Makefile from a clean checkout. None exists yet, and each is planned for the hand-off milestone.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the cluster, with the tiles merged
   * - LEF
     - abstract of the cluster, and of the tile
   * - Liberty
     - timing model of the cluster and of the tile, one file per corner (SS 0.63 V 100 C, FF), each written in a session of its own
   * - netlist
     - Verilog of the cluster and the tile after scan insertion and routing
   * - SPEF
     - parasitics of each level, per corner
   * - SDC
     - constraints by mode (``func``, ``off``, ``shift``)
   * - UPF
     - the two domains, their supplies and supply states
   * - power-sequence note
     - the Power sequence note, one page

The design is not signed off until a full sign-off run passes at both levels. The state of each view and its figures are recorded in ``runs/``.
