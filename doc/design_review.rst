Design review
=============

The plan was reviewed before any design work, against the requirements alone, by working concrete cases through it: area and pins against the floorplan, budgets across boundaries and corners, the clock and power plans and the design's own hazards. Each finding below was shown by a failing case and was fixed. Runs are named as in ``runs/runs.csv``; ``make checks`` names the project's own checks of ``doc/signoff.rst`` on the final netlists.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 32-bit word from a neighbour is split in the receiving tile into two 16-bit sub-channels, one of which stalls. With a push per lane, the lanes that stay ready take the held word again in every stalled cycle, and the two outputs fall out of step for good.
     - high
     - A sub-channel moves as a whole at both ends of a link. The receiver drives one registered ready on all its lanes and pushes them together. Edge stages, benches and the model follow the same rule, and both ends of a link have the same width code.
     - tile bench run ``fanout``, a fused word fanned to two sub-channels with one stalled; model check of the channel (no duplicate word, lanes aligned)
   * - R2
     - The PE feeds an output and is fed from a FIFO. A stall at that output had to stop the PE pipeline and then the source FIFO in the same cycle, crossing the crossbar twice, about twice the budgeted path.
     - high
     - The PE has an output buffer whose registered state gives both the pipeline enable and the PE port's ready.
     - tile bench run ``pe_stall``, a PE-fed output stalled while the PE is fed every cycle, no result lost; signed-off tile timing of the ready paths in every mode and corner (run ``tile-signoff``)
   * - R3
     - The ring passes through the isolation clamps, which are closed during the reload, so every tile after the first commits an all-zero configuration. The ring hops were also untimed, since ``off`` closed every clamp.
     - high
     - The ring and scan outputs have their own clamp enable, released after the tile reset ends and before the reload. ``off`` is timed with the ring clamps open and the channel clamps closed.
     - cluster bench run ``powerup``, traffic through every tile as configured and ``VERIFY`` at 0; ``off`` timing of the ring hops at the cluster (run ``cluster-signoff``)
   * - R4
     - A power-up can end on a dead rail: ``pwr_good`` falls during the reload and the sequencer still commits and opens the clamps; the manager lowers ``pwr_req`` mid-sequence, sees ``pwr_ack`` equal to it and cuts the rail; at chip power-on the isolation registers are random until ``clk`` has run with reset held.
     - high
     - Four-phase rule for ``pwr_req``. A fall of ``pwr_good`` in any state returns the sequencer to isolated and reset. The clamp enables are forced to isolate while the synchronized ``pwr_good`` is low. VDD_ARR stays off until the cluster reset has ended, a requirement of chip integration.
     - cluster bench run ``power``, ``pwr_good`` dropped in each sequencer state and ``pwr_req`` toggled mid-sequence; four-state isolation simulation of the final netlists (``make checks``, passed: no unknown at a cluster port or always-on register over 7,434 isolated cycles)
   * - R5
     - A channel powers off with partial words held in its inbound lanes and powers on at another width. One lane stays ahead of the others and every word is wrong until the next cluster reset. While off, the stage also accepts words that nothing can take.
     - high
     - An edge stage holds its outside ready at 0 unless the array is on, and the stages are cleared while the tile reset is held.
     - cluster bench run ``width``, power-off with partial words held, width change, power-on and a check of the new stream
   * - R6
     - Gated registers (retiming, output valids, FIFO pointers) see no clock edge during the power-up reset, because the top holds the tile's ready inputs at 0 and the stall enables hold. A random output valid leaves the tile at release.
     - medium
     - Every clock gate enable includes the synchronous reset.
     - four-state isolation simulation of the final netlists, every tile register known before the channel enable is released (``make checks``); gate-level bench runs from three random starts and all ones at both levels (sign-off check gatesim, runs ``tile-signoff`` and ``cluster-signoff``)
   * - R7
     - The change of the isolation enable was timed in no mode, since ``func`` held it released and ``off`` held it asserted. The ready clamp and the valid clamp of one link can open in different cycles, and an edge stage then hands over a word that the tile does not take.
     - high
     - The enables are free in ``func`` and timed at speed, with one register copy per tile, and the sequencer stops the edge stages for two cycles around each change.
     - cluster bench run ``isolation``, traffic waiting at every edge stage across the isolation release; ``func`` timing of the enable paths at the cluster (run ``cluster-signoff``)
   * - R8
     - At SS the fused-ready path takes 582 ps, 621 ps with OCV, against a 420 ps share for the receiving tile.
     - high
     - The AND of the lanes moves into the receiver's registered ready (R1). The tile budgets are 200 ps out, 150 ps in the top and 620 ps in. The ready cone may use LVT and SLVT cells within the SLVT share.
     - tile sign-off timing with these port budgets (run ``tile-signoff``); flat timing across the hierarchy (``make checks``)
   * - R9
     - A hop across the cluster boundary passes the tile's output register, its outbound stage, the next cluster's inbound stage, its FIFO and its output register, four cycles against a limit of three.
     - high
     - The outbound stage is a skid that passes data through when empty, so the tile's output, the bypass and the 400 ps outside fit in one cycle.
     - cluster bench run ``latency``, latency from a boundary input to a boundary output; cluster timing of the bypass against the 400 ps output budget (run ``cluster-signoff``)
   * - R10
     - The bump field gives about 21 sites. With VDD_ARR and VSS alternating over the tiles each VDD_ARR bump serves about 7,250 um2, and the top's drop approaches 3.8% against the 1.8% planned for it.
     - high
     - The bump map is fixed (50 um grid, a row on the spine, checkerboards), the budget is split 0.3% in the tile and 2.1% at the cluster, and the M8 and M9 straps are wide.
     - IR check of both levels on the stressmark activity, the cluster's with the bumps as sources (runs ``tile-signoff`` and ``cluster-signoff``)
   * - R11
     - Sizing the side from the synthesized area ends at 62 to 72% utilization after scan and repair. At smaller sides the column-2 channel pins come within a micron of the keep-out.
     - medium
     - The side is sized from 1.25 times the synthesized area and corrected once from the first routed tile. Channel pins lie in the western 40% of the south edge and control pins in its eastern 12%, which leaves at least 5 um for any side from 66 to 80 um.
     - floorplan checks in CI, ``tests/check_floorplan.tcl`` at the tile and ``tests/check_cluster_floorplan.tcl`` at the cluster (utilization, keep-out, pin sides), each seen failing on its broken case in ``tests/cases/``

Second review
-------------

A second review of the plan found the cases S1 to S5, listed with their resolution as built in the Interface specification. Rows D1 to D6 are further decisions that the Interface specification makes as new architecture, each with the reason for it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case or reason
     - severity
     - resolution
     - covered by
   * - S1
     - A word left in an outbound edge stage when the array powers off survives and is sent as the first word of the next stream.
     - high
     - Outbound stages are cleared with the inbound ones while the tile reset is held, and a word that the outside has not taken is dropped.
     - cluster bench run ``drop``, power-off with the outside ready held low
   * - S2
     - In split mode a single PE stall shared by both halves can deadlock them when one half waits for input that the other half's stall holds back.
     - high
     - Each half has its own buffer occupancy, enable and ready in split mode.
     - tile bench run ``split``, the two halves fed from separate sources at different rates
   * - S3
     - A byte lane of a fused input that no output lane uses is never popped, so its FIFO fills and the whole sub-channel stops after four words.
     - high
     - Unrouted lanes are discarded and left out of the ready, and the PE output buffer does the same with unused result lanes.
     - tile bench run ``routing``, a fused input with only its high bytes routed
   * - S4
     - The edge stages had no defined active width, so an image write while the array runs could change a stage's width under live data.
     - high
     - Each edge stage takes a copy of the facing tile channel's width at the tiles' commit. Image writes take effect only at the next reload.
     - cluster bench run ``image``, width written to the image while traffic runs
   * - S5
     - The PE's accumulation had no defined start, end or output rule, so the model and the RTL could differ.
     - medium
     - Blocks of a configured length, running or per-block output, a coefficient per half in split mode, accumulator widths, rounding and saturation are specified. Running mode sustains one result per cycle.
     - tile bench run ``pe``, PE runs in both modes and at both widths
   * - D1
     - Several output lanes select the same input lane, which the plan forbids but a written image can contain.
     - decision
     - The lowest-numbered output lane uses the input lane and the others are unused, so the outcome is defined and no byte is sent twice.
     - tile bench run ``routing``, conflicting selects
   * - D2
     - A fault on the ring (a clamp, a hop that fails timing) commits a wrong configuration without any sign.
     - decision
     - The loader shifts the image through the ring a second time and compares the returning bytes, counting mismatches in ``VERIFY``. The commit follows in all cases, so the sequence never stalls on a fault.
     - cluster bench runs ``powerup`` and ``reload``, ``VERIFY`` read as 0; a mismatching ring cannot be made from the ports, so the failing count is not covered by a bench test
   * - D3
     - Software needs a new configuration without a power cycle, but a commit with traffic in flight is not supported.
     - decision
     - A write to ``CTRL`` asks for a reload, which runs the power-down and power-up states with the tile clocks running and ``pwr_ack`` held at 1.
     - cluster bench run ``reload``, reload asked during traffic
   * - D4
     - An APB write to the image during a ring load would give the tiles a mix of old and new bytes and a false verify mismatch.
     - decision
     - Such a write completes with ``PSLVERR`` and leaves the image unchanged. Reads during a load return the image.
     - cluster bench run ``reload``, image write and read during a reload
   * - D5
     - The manager lowers ``pwr_req`` during a power-up, against the four-phase rule.
     - decision
     - The sequencer acts on it at once and goes to ``CLOSE``, so the array is isolated and reset before ``pwr_ack`` can be read as off.
     - cluster bench run ``power``, ``pwr_req`` toggled mid-sequence
   * - D6
     - A ``clk`` domain reset arrives while the array is on.
     - decision
     - The sequencer returns to ``OFF`` and powers up again from ``WAIT_GOOD`` with the image cleared, leaving every tile idle, and ``pwr_ack`` reads 0 while ``pwr_req`` is 1.
     - cluster bench run ``resets``, ``rst_n`` alone in mid-traffic
   * - D7
     - At power-on both domains start unknown. If ``rst_n`` ends before ``presetn`` has acted, the ``clk`` side of the bridge sees the APB side's unknown request and can start an access with unknown fields, such as an image write after the image was cleared. The four-state reset simulation of the cluster showed the bridge's state unknown after ``rst_n`` at its minimum length.
     - decision
     - At power-on ``rst_n`` stays low until ``presetn`` has been low for its minimum length, a requirement on chip integration stated in the Interface specification (section Resets) and the integration notes.
     - four-state reset simulation of the cluster (``tests/reset_outputs.tcl``), which resets in that order

Review of spare cells and decap
-------------------------------

The plan's section on ECO readiness and decoupling was reviewed against the requirements, the plan and the design as built. Decap showed no failing case. Each spare-cell finding was fixed in the plan before the flow was written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A spare flip-flop with its clock pin tied is an unclocked register, so the constraint check fails in every mode at both levels.
     - high
     - Spare flip-flops are clocked from the level's ``clk`` tree, and only their data input is tied.
     - sign-off's ``constrained`` check on a placed tile with spares (run ``tile-spares-place``, early run) and on the routed levels (sign-off of both levels in run ``release-1.7``)
   * - E2
     - A flip-flop that is never clocked stays unknown in the four-state simulation, which breaks its rules for always-on registers and for tile registers before the channel enable opens.
     - high
     - With the clock of E1 and a tied data input, each spare loads a known value in reset. The isolation simulation covers the spares with no exclusion.
     - four-state isolation simulation of the final netlists (``make checks``; run ``release-1.7``: no unknown over 7,434 isolated cycles, 5,244 top and 3,460 tile registers)
   * - E3
     - Spares added after stitching are on no chain, so the floorplan and shift checks count more scan flip-flops than the chains hold. Added before stitching with a tied scan input, they stop the stitcher.
     - high
     - Spares are added after global placement and before stitching, with scan input, scan enable and clock left to the stitcher and the tree.
     - shift simulation through every chain of both levels and the floorplan checks' chain counts (``make checks``, and CI on the placed levels; run ``release-1.7``: 40 chains of 32,918 flip-flops)
   * - E4
     - The east-west clamps sit in the channels between tile columns. The middle of a channel is about 43 um from both the spine and the north strip, so without a group there a fix to such a clamp has no spare within 30 um.
     - medium
     - One group per tile row in each channel between tile columns and in the east strip, level with the link pins.
     - the spare check on each level's placed and final databases (``tests/spares.tcl``); with any one channel group taken out of the placed top of run ``cluster-spares-place``, it read a worst reach of 52.1 to 53.3 um and failed
