Sign-off checks
===============

Both levels are signed off by the ``signoff`` command, one run per level, and by the project's own checks for what that command does not judge: the four-state isolation and reset simulations, flat timing across the hierarchy, the SLVT share, utilization, the clock trees seen across both levels, scan shift through every chain, the spare cells, the scan inputs' hold buffers and the power window. Only a run that ends in ``SIGNOFF PASS`` at both levels, with every check below passing, signs the design off.

Running
-------

``make signoff`` removes the build folders of both levels and rebuilds them from the checkout in order: the tile to its final database and GDS, the tile's abstract and timing views from that database, then the cluster to its final database and merged GDS. It then runs ``signoff run signoff/tile.toml`` and ``signoff run signoff/cluster.toml`` whole, each with its own output folder under ``build/signoff``, and last every check below. Every step runs even when an earlier one has failed, so that each figure is produced. The run takes hours and is not part of CI.

``make checks`` runs only the checks, on what is built. They read the netlists and parasitics that sign-off writes (``build/signoff/LEVEL/layout/final.v`` and ``build/signoff/LEVEL/parasitics/SS.spef`` and ``FF.spef``) and the flow's final databases (``build/LEVEL/final.odb``). Other inputs can be named through ``CHECK_ENV``.

Each step writes its log to ``build/checks/logs`` and adds one line to the summary, ``PASS name figure`` or ``FAIL name figure reason``. The summary of ``make checks`` is ``build/checks/summary.txt``, and that of ``make signoff`` is ``build/signoff/summary.txt``, which adds the build steps and the two sign-off verdicts. A sign-off run counts as passed only on ``SIGNOFF PASS``. A step without a summary line, or with a non-zero exit status, fails. Both targets exit non-zero when any line is a failure.

Every check fails when it cannot run: a missing file, tool or netlist object, a bench without a verdict, a crash or a time-out (30 minutes a simulation or timing session by default, ``TIME_LIMIT`` in seconds).

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - script
     - what it measures
     - limit
     - bad case, which must fail
   * - isolation simulation
     - ``tests/isolation_sim.tcl``, ``tests/isolation_sim.sv``
     - the cluster netlist with the tile netlists, four-state, from an unknown start, through a power-up and a reload
     - no unknown at any cluster output or always-on register after reset, every tile register known in the cycle before its channel enable opens, ``STATUS`` and ``VERIFY`` correct after each ring load, the image read back, 16 words through a tile after each
     - ``clamp_bypassed.tcl``, the clamp of bit 0 of ``u_tile_r0c0`` ``n_out_data`` bypassed
   * - reset simulation, tile
     - ``tests/reset_outputs.tcl`` with ``LEVEL=tile``, ``tests/reset_outputs_tile.sv``
     - the tile netlist from an unknown start, reset at its minimum length, then random traffic and ring activity, a second reset in mid-traffic
     - no unknown control output in any cycle after the first reset
     - ``reset_cut_tile.tcl``, the register behind ``n_out_valid[0]`` holding its state through reset
   * - reset simulation, cluster
     - ``tests/reset_outputs.tcl`` with ``LEVEL=cluster``, ``tests/reset_outputs_cluster.sv``
     - the cluster netlist with the tile netlists from an unknown start, both resets at their minimum length together, then APB accesses and random boundary traffic with the array off
     - as for the tile
     - ``reset_cut_cluster.tcl``, the register behind ``pwr_ack`` holding its state
   * - flat timing
     - ``tests/flat_timing.tcl``
     - setup and hold in ``func``, ``off`` and ``shift`` at the slow and fast corners, one session each, with each tile's netlist and parasitics by its instance path and the constraints that the cluster's sign-off run applied in that mode and corner, so that the boundary ports count from the mean arrival of the top's registers, as sign-off measures it
     - no negative setup or hold slack in any mode and corner, and every driver with a load fully annotated (drivers without a load, such as the trees' dummy loads, are counted apart)
     - ``flat_timing_output_delay.tcl``, 900 ps of output delay on the boundary valids, and ``flat_timing_spef_missing.tcl``, the parasitics of tile r1c2 left out
   * - clock trees
     - ``tests/clock_tree.tcl``
     - mean insertion delay and register skew of the tile alone and of the top, each tile's mean insertion in the flat cluster, and the worst delay from a tile output through its clamp to the next tile's input plus the two tiles' difference in insertion (lanes 0 and 3 of valid and ready and bits 0 and 31 of data on every link), at SS and FF
     - the link with skew within the top's 150 ps budget between tiles; the other figures are reported
     - ``tile_clock_late.tcl``, 24 buffers ahead of the clock pin of ``u_tile_r0c0``
   * - SLVT share
     - ``tests/vt_share.tcl``
     - SLVT cells over the cells of the tile, of the top, and of the cluster with its eight tiles, taps, fill and decap aside
     - at most 35% at each level
     - ``vt_all_slvt.tcl``, every tile cell swapped to SLVT
   * - utilization
     - ``tests/utilization.tcl``
     - the tile's cell area over its core, taps included, and the top's cell area over the always-on area beside the tiles and the keep-out, each with and without the spare cells
     - tile 54% within 6 points, top at most its placement density of 60%
     - ``tile_overfilled.tcl``, 4,000 cells added to the tile
   * - scan shift, tile
     - ``tests/scan_shift.tcl``
     - the final tile, as described in the Scan document (section Shift check)
     - every chain shifts, every scan flop reached
     - ``scan_chain_cut.tcl``
   * - scan shift, cluster
     - ``tests/cluster_scan_shift.tcl``, with the bench of the tile check
     - the cluster netlist with the tile netlists through the cluster's 40 scan pins, both clocks shifting together, ``test_mode`` and ``scan_en`` at 1
     - every chain shifts, every scan flop of both levels reached
     - ``cluster_scan_open.tcl``, tile 1's ``scan_in[1]`` cut from cluster chain 5
   * - floorplan, both levels
     - ``tests/check_floorplan.tcl``, ``tests/check_cluster_floorplan.tcl``
     - the CI floorplan checks, on the final databases
     - as in CI
     - as in CI
   * - spare cells, both levels
     - ``tests/spares.tcl``
     - each level's spare groups in the final database against the placed one: groups and members, reach of every standard cell to a complete group, place and orientation, masters, connections beyond the group's ties, clock and chain, and dont_touch; in CI the placed database against the global placement
     - the plan's groups (tile 9, top 46) each complete, every cell within 30 um, nothing moved, resized or connected beyond its ties
     - ``spares_group_removed.tcl``, ``spares_resized.tcl``, ``spares_disturbed.tcl`` (``make check-spares-bad``, in CI on the placed tile)
   * - scan-input hold, both levels
     - ``tests/scan_hold_branch.tcl``
     - every buffer that hold repair added (``hold*``, ``scan_hold_*``) whose fan-out, through further buffers, reaches both a scan input and a functional input
     - none
     - ``scan_hold_shared.tcl``; the check also failed on the ECO database of trial ``cluster-eco-final-swap`` (``hold4955``, ``hold6890``) and on release-1.6.1's tile (36 buffers)
   * - power window, both levels
     - ``tests/power_window.py``
     - each level's sign-off configuration with its included files: the ``[power]`` table's ``from_ns`` and ``to_ns``, and the bench's print of every figure that they name
     - both set, so that power and IR come from the workload's stressmark window
     - ``tile_power_no_window.toml``, the tile's configuration of release 1.7, which had no window (``make check-power-window-bad``, in CI)

Each bad case is a Tcl file in ``tests/cases``, named by ``CASE``. It edits the netlists or databases in memory after they are read, so nothing built is changed, and the check writes into a folder of its own, for example:

.. code-block:: sh

   CASE=tests/cases/clamp_bypassed.tcl TILE_NETLIST=... CLUSTER_NETLIST=... \
     sta -no_init -no_splash -exit tests/isolation_sim.tcl

Four-state simulations
----------------------

The simulations run in Icarus on the kit's RVT Verilog models, as the tile's scan check does, with every Vt mapped to its RVT name, 50 ps on every flop output so that a register behind a clock gate takes its neighbour's old value, and the models' timing checks removed. Every register starts unknown. Unknown values are found by a reduction over the values, because Icarus can keep the first result of ``$isunknown`` over a concatenation of nets. A net named like an instance of its own module is renamed in the simulation's copy of the netlist, since Icarus takes it for a redeclaration.

In the isolation simulation each tile's channel outputs are forced to X while its channel enable register is closed or unknown, and its ring and scan outputs while its ring enable register is, from time 0. An enable's closed value is read once after reset, when the sequencer holds every tile isolated. The script finds the enable registers by name in the sequencer (``u_power_seq.channel_open`` and ``ring_open``), one of each per tile, and every register of both levels from the timing libraries. The bench writes a random image for every tile but tile 0, which passes ``ch_w`` 0 to ``ch_n`` 0, raises ``pwr_req`` and ``pwr_good``, waits for ``pwr_ack``, reads ``STATUS``, ``VERIFY`` and the image, and sends 16 words. A reload through ``CTRL`` follows with ``pwr_ack`` held at 1, and the same checks. The always-on side is checked at every falling edge of ``clk`` from the end of reset.

The control outputs of the reset simulations are these.

.. list-table::
   :header-rows: 1

   * - level
     - control outputs
   * - tile
     - ``n_in_ready``, ``e_in_ready``, ``s_in_ready``, ``w_in_ready``, ``n_out_valid``, ``e_out_valid``, ``s_out_valid``, ``w_out_valid``, ``cfg_out_data``, ``scan_out``
   * - cluster
     - ``ch_n_in_ready``, ``ch_s_in_ready``, ``ch_e_in_ready``, ``ch_w_in_ready``, ``ch_n_out_valid``, ``ch_s_out_valid``, ``ch_e_out_valid``, ``ch_w_out_valid``, ``pwr_ack``, ``apb_pready``, ``apb_pslverr``, ``scan_out``

What the checks do not cover
----------------------------

The simulations have no delays. They show that unknowns stay behind the clamps and that reset reaches every register, but not the timing of the enable's release, which is sign-off's in ``func``. The isolation simulation starts the tiles unknown only at the first power-up. At the reload the tiles stay powered, so only their outputs are forced. Traffic passes one tile and two boundary channels. Tile-to-tile paths are timed only by flat timing. The utilization band of 6 points is the floorplan check's allowance for one run's repair, not a figure of the specification. The cluster's scan check needs the top's chains, which the flow stitches only once the cluster's scan insertion is in place.

Known limits
------------

The cluster's ECO stage routes the whole top again after its repairs. It clears the wires of every net but the supplies, clock nets included, and the detailed router starts afresh from the global routes, which the incremental global route has brought up to date for the cells that the repairs placed or resized. The router has failed whenever it was left to work around kept wires. In run ``cluster-signoff`` an incremental detailed route took the old wires as obstacles and began with 345,000 violations. Trial ``cluster-eco-clock-wires`` kept the wires of the 981 clock nets and cleared the other 33,404. Its first pass ended with 39,116 violations, against 9,141 in run ``cluster-eco-margin``, which cleared every wire, and the route stopped on ``[ERROR DRT-0206] checkConnectivity error`` with pins of clock delay buffers and leaf registers left unconnected beside the kept wires. Trial ``cluster-eco-kept-wires`` cleared only the two nets of one new hold buffer and ended its first pass with 1,063,965 violations, where trial ``cluster-eco-hold-extracted`` cleared every wire and ended with none.

The full route costs run time. The ECO stage took 37 minutes in run ``closing-2`` and 40 in run ``closing-3``, and the hold check after the route routes the whole top again for even one new buffer, which took 44 minutes at 7 threads in trial ``cluster-eco-hold-extracted``. It also costs margin, because the route moves every path, the clock's among them. In trial ``cluster-eco-control-drive`` the repairs left every path at +30 ps or more, and the flow's extraction after the route read +23.8 ps. In run ``closing-3`` the limiting path, met at 30 ps before the route, reads +17.5 ps at sign-off. The worst hold path at FF of run ``cluster-scan-hold``, a scan input of the image's read select, ended at +7.6 ps whatever margin its repair had. The first round therefore repairs setup to 36 ps, and run ``closing-5`` was signed off with it at +29.7 ps. Against run ``closing-4``, that round resized 174 cells in place of 122, 160 of them to a faster Vt, which raised the top's SLVT share from 2.0% to 2.2%. Both costs are a known limit of this flow. No incremental detailed route has worked on the cluster's routed database, so every change after the route pays for a full one. Repairs made before a route do not survive it reliably: in trial ``cluster-eco-second-setup`` a repair to 36 ps on the extraction after the first route read +29.0 ps after the second, and in trial ``cluster-eco-second-margin`` a repair to 44 ps read +27.1 ps. The stage therefore ends with a repair by threshold swaps alone on the extraction after its last route. A swap keeps the cell's outline and pins, because the kit's threshold flavours differ only in their implant layers, so the routed wires stand and no route follows. In trial ``cluster-eco-final-swap`` seven swaps took setup from +29.0 ps to +40.2 ps with hold unchanged, and the written database differs from the routed one only in those cells' masters.

The tile's detailed route counted no violation where sign-off's routing check found one corner-spacing fault on M3 in run ``release-1.7-dev4``, between a scan-enable net and the stub of a tree net, which carries the clock spacing rule. The stage after the route (``flow/lib/route_fix.tcl``) routes the nets that it lists again with every other wire kept, and with that net listed the check passed in run ``tile-route-fix``. The list names nets of one route. The route repeats exactly at a fixed thread count, so the stage stops when a listed net is missing, and any change upstream of the tile's route means that the routing check must be read again and the list made anew.

The tile's last setup repair is by threshold swaps on the extraction after the route, as in the cluster's ECO. From the same global-route estimate the tile's detailed route gave +20.4 ps in run ``release-1.6.1`` and +11.2 ps in run ``release-1.7-dev``. The swaps took release-1.7-dev4's tile from +5.8 ps after the threshold recovery to +20.4 ps in the same session, and to +25.1 ps once the finishing stage had extracted it again. Where the cells of the limiting path are already SLVT, a swap gains nothing, so the stage's target of 30 ps is not always met.
