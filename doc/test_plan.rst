Test plan
=========

The design is verified by two self-checking benches, one for each level. The tile bench drives one tile through its ports and the cluster bench drives the cluster through its ports, and both compare what leaves the design with the reference model of the Interface specification. Sign-off runs each bench in its checks bench, coverage and mutants on the RTL and in gatesim on the netlists, and CI runs the first three at both levels.

Tile bench
----------

The tile bench, ``tb/tile_tb.sv``, plays the four neighbours and the configuration ring of one tile. Every sender holds valid and data on all lanes of a sub-channel until the transfer, and every receiver drives one ready per sub-channel, with random values on the lanes the sender does not read in some runs. The reference model, ``model/puffin_model_pkg.sv``, gives the word stream of every output sub-channel from the words taken at the inputs.

In every cycle after the reset has acted the bench checks the following.

* Every word that leaves equals the model's next word for that output sub-channel, and no word leaves that the model does not expect.
* Valid is alike on the lanes of an output sub-channel and ready on the lanes of an input sub-channel.
* An inactive output sub-channel is never valid, an input sub-channel with no routed lane never ready, and an unused output lane carries data 0.
* No input lane is ready in the cycle before an edge at which the reset acts, so no word is taken at the edge that clears the FIFOs. The first such edge is the second after the first edge that samples the pin low.
* A presented word holds its valid and data until it is taken.
* No output changes within a cycle after the inputs change.
* ``cfg_out_data`` equals the ring model's shadow byte 47.
* While the PE is out of the path, a cycle model of the FIFOs and pipelines gives valid and ready exactly, from the third cycle after a commit on.

A run stops after 40 errors, and a watchdog ends it after 200,000 cycles. Every run passes on the RTL.

Runs
~~~~

Each run is one entry of the plusargs in ``designs/tile.json``, named by its test and seed.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - checked beyond the per-cycle checks
   * - ``smoke``
     - fused channels routed round the tile with lane permutations, the commit in the cycle of a shift, then random traffic
     - the model's arithmetic against worked examples, the first word of each channel out two cycles after it went in
   * - ``widths``
     - eight rotations of the width codes with random routes
     - 2,000 words out
   * - ``stalls``
     - random widths and routes, partial valids, random ready on the unread lanes, long stalls
     - 1,200 words out
   * - ``retime``
     - every depth field from 0 to 7 at 32 and 16 bits, lone words and a stream with a one-cycle stall
     - the latency of every word, ``d + 2`` cycles, one more after the stall
   * - ``pe``
     - eight jobs in 16-bit mode and nine in split mode, per sample and per block, with rounding and saturating data
     - at least 250 results and one saturation in each mode
   * - ``fanout``
     - a fused input fanned to two 16-bit outputs, one of them stalled in bursts (design review R1)
     - the input held back, the two outputs within eight words of each other, equal counts after the drain
   * - ``pe_stall``
     - a PE-fed output stalled while the PE is fed every cycle, in both modes (R2), then blocks of 24 samples into an output that never takes a word
     - in split mode the free half gives 1,150 results in 1,200 cycles; behind the stopped output each half takes at least 72 samples, three blocks for its two buffer words and the output register
   * - ``split``
     - the halves fed from separate sources at different rates and fused at the output, then a job on one half with the other half's results unused (S2)
     - 196 fused results in 200 cycles with both halves fed every cycle, 200 results from the lone half
   * - ``routing``
     - every input lane to every output lane, PE lanes on every port, a fused input with only its high bytes routed, PE results with unused lanes, conflicting selects (S3, D1), then six commits without a reset (below)
     - 280 of 300 offered words taken by the partly routed input, 250 PE results in 300 cycles, the lowest output lane winning a shared input lane
   * - ``reset``
     - the reset cases below
     - see the table of reset cases
   * - ``random``
     - twelve random configurations with the PE, stray selects, partial valids and random ready on the unread lanes
     - 2,000 words out
   * - ``workload``
     - every channel fused and busy, the PE multiplying random data
     - the figure ``words_per_cycle``, 5.0

Reset cases
~~~~~~~~~~~

The cases follow the Interface specification, sections Resets and Tile, Reset. The tile acts on ``rst_n`` two cycles after the pin, and the minimum length is four cycles.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - what is checked
   * - tile reset alone in mid-traffic
     - ``reset``, second part, three rounds
     - The pin is low for four cycles during random traffic while the neighbours run on. They keep their width codes and hold the words they offer through the reset and the reload. Every input ready is 0 from the cycle before the edge at which the reset acts, and from that edge every valid is 0, every output lane carries 0 and ``cfg_out_data`` is 0. No word is taken before the reload's commit, no word from before the reset leaves the tile, and the held words are taken after the commit and leave as the model gives. Each round needs one held word and 100 words taken in the 200 cycles after the reload.
   * - tile reset in mid-traffic, neighbours reset with it
     - ``reset``, first part
     - As above for a reset of six cycles, with the neighbours dropping their words at the release.
   * - tile reset alone with every input offering
     - ``reset``, fourth part, six rounds (also ``+test=reset_offering`` alone)
     - Every input lane is routed one to one at 32, 16 and 8 bits in turn, every input offers a word in every cycle and every output is ready. The pin falls 8 to 49 cycles after the offers start, later in each round, and stays low for four to six cycles. All 16 input readies are 1 in the cycle after the first edge that samples the pin low and 0 from the next cycle, the one before the edge at which the reset acts, to the end of the reset, so the words taken at the first two edges are dropped by the reset and none is taken at the third. The neighbours hold their words, and the tile, reloaded with the same image, takes 120 words in the 40 cycles after the commit and drains whole. Each later round commits its image after the drain without a reset.
   * - an access in the first cycle after the reset ends
     - ``reset``, first part and every round of the third
     - The ring load starts in the first cycle out of reset, and in the first part every input lane also offers a word in that cycle. The offer is not taken, since reset cleared the configuration and every ready is 0. The shift is taken. Its byte, the reserved byte 47, is not 0 and leaves through ``cfg_out_data`` 47 shifts later, and the configuration it completes carries the traffic that follows.
   * - the reset at its minimum length from a random start state
     - every run, at its start
     - The pin is low for exactly four cycles from the simulator's start state, and every output is judged from the first edge at which the reset acts: ready, valid, output data and ``cfg_out_data`` all 0. The bench check starts from zeros, the mutant runs from all ones, and gatesim from three random starts and from all ones.
   * - the reset at its minimum length from a random operating state
     - ``reset``, third part, six rounds
     - A random configuration, with the PE in every other round, random traffic in flight and the ring part-shifted with random bytes, then four cycles of reset. The cleared shadow leaves through ``cfg_out_data`` during the reload, no stale word leaves, and a new configuration carries 200 cycles of traffic.

The project's reset simulation of the tile netlist (Sign-off checks, section Checks) adds the four-state view: no unknown control output after a reset of minimum length from an unknown start.

Two checks were changed and one was added to serve these cases, and each was seen to fail on a bad copy of the RTL. Before, the first ring byte after a reset was 0, so a tile that drops the shift of its first cycle out of reset passed every run; the ``reset`` run now fails on it. Before, the opening reset was seven cycles long and judged from its fifth edge; a tile whose reset pipeline has three stages now fails every run from an all-ones start, at the third edge. A presented word may drop its valid at the edge at which the reset acts, which the per-cycle check now allows, since that edge must clear every valid. The input ready check fails on the RTL of 9cac1bf, whose input readies fall with the reset itself: ``reset`` fails first at edge 244, lane 2 of ``e`` ready in the cycle before the reset acts, and every round of the fourth part fails on all 16 lanes. Since every reset in ``configure`` then meets the ready of the previous image, all runs fail on that RTL but ``smoke``, ``fanout`` and ``workload``, which configure once. No other check fails on it.

Design review hazards
~~~~~~~~~~~~~~~~~~~~~

Each hazard of the Design review that the tile bench covers is planted by sign-off's faults check as a patch on a copy of the RTL (``tests/cases/faults/``), and the run named in its ``[[fault]]`` entry of ``signoff/tile.toml`` must go from pass to fail.

.. list-table::
   :header-rows: 1

   * - hazard
     - fault
     - run that must fail
     - first failure seen
     - other runs that fail
   * - R1
     - each receiving lane pushes on its own valid and its own ready, ``tile_r1_lane_push.patch``
     - ``fanout``
     - input sub-channel 0 of ``w`` with ready 0011, not alike on its lanes
     - ``widths``, ``stalls``, ``routing``, ``reset``, ``random``
   * - S2
     - one stall for both PE halves in split mode, the AND of their buffer readies as the enable of both halves, the ready of every PE port lane and the push of the buffer, ``tile_s2_shared_stall.patch``
     - ``split``
     - the halves fused at the output deadlock, one word still owed after the drain
     - ``pe_stall`` (172 results of the free half in 1,200 cycles), ``random``
   * - S3
     - the unrouted lanes of a routed sub-channel pushed with it and counted in its ready, ``tile_s3_unrouted_ready.patch``
     - ``routing``
     - ready 0 where the cycle model has 1, as the unrouted lanes fill
     - ``widths``, ``stalls``, ``reset``, ``random``
   * - reset edge
     - the input FIFO's ready cleared by the reset alone, ``tile_reset_edge_ready.patch``
     - ``reset``
     - edge 244, lane 2 of ``e`` ready in the cycle before the edge at which the reset acts
     - every run that configures more than once, all but ``smoke``, ``fanout`` and ``workload``

``signoff run signoff/tile.toml --only faults`` passes, 4 of 4.

Mutants
~~~~~~~

The table gives sign-off's mutant draw with the default seed on the RTL of 89fc2ab, before and after the ``pe_stall`` buffer test and the reset cases above, and on the RTL that clears the retiming bank and output registers at a commit (the tile's sign-off in run closing-3, which gave the same draw as ``signoff run signoff/tile.toml --only design,bench,coverage,mutants`` at commit 393965e but for mutant 108). Each RTL change draws its own mutants, so the numbers of the two draws do not name the same changes.

.. list-table::
   :header-rows: 1

   * - draw
     - 89fc2ab, before
     - 89fc2ab, after
     - clearing at a commit
   * - all modules, 30
     - 27 caught, survivors 1, 21, 25
     - 28 caught, survivors 1, 25
     - 29 caught, survivor 1, set aside 13 and 24
   * - control logic, 20
     - 19 caught, survivor 108
     - 20 caught
     - 19 caught, survivor 108 (set aside by rule in the first run)

Mutant 21 of the first draw inverts bit 0 of ``NEARLY_FULL_COUNT`` in one lane of the PE output buffer, so that a buffer holding one word and taking none refuses the next. The ``pe_stall`` run catches it, since a half then takes about 57 samples behind a stopped output instead of the 80 that two buffer words allow. Mutant 108 survives or is set aside by sign-off's rule, without proof, from one run to the next. It is equivalent by the reading below either way.

The remaining survivors were checked against the RTL line by line.

Mutant 1 (``rtl/chan_out.sv`` line 33, the PE port, in every draw) inverts ``lowest[1][1]``, which is ``active[1] & width[0]`` and is 0 on the PE port, whose width never has the 8-bit bit. Lane 1's advance becomes ``(active[1] & lane_open[0]) | lane_open[1]`` in place of ``active[1] & lane_open[0]``. Lanes 0 and 1 of the PE port are always in one sub-channel, of 16 or 32 bits. Their readies are two bits of the PE buffer's registered ready, formed by one expression over equal sub-channel masks and reset together. Their valids are loaded on the same advance from retiming stages fed by equal ``lane_valid`` bits, since ``active[16]`` equals ``active[17]``, and are reset and cleared at a commit together. So ``lane_open[1]`` equals ``lane_open[0]``, and while the sub-channel is active the advance is unchanged. While it is inactive, lane 1 is clocked with ``lane_valid`` and ``lane_data`` both 0, which it already holds from the reset or commit that made it inactive.

Mutant 25 of the 89fc2ab draws (``rtl/chan_out.sv`` line 23, drawn again as mutant 24 and set aside) holds ``active[11]``, lane 3 of ``s``, at 1 in the lowest-lane terms of that port. While the sub-channel is active nothing changes. While it is inactive, the lane's retiming stages and output register are clocked with zeros. On 89fc2ab that showed only after a commit without a reset that made the sub-channel inactive, where the RTL kept the byte that its output register last took and the mutant gave data 0. The ``routing`` run's recommit rounds (below) found that fault of the RTL. Since the commit clears those registers, they hold zeros from the commit on and the mutant changes nothing.

A commit without a reset
~~~~~~~~~~~~~~~~~~~~~~~~

The ``routing`` run ends with six recommit rounds. Each round routes whole words one to one, drains the stream so that no byte stays in a FIFO, and commits a new image with the same widths that leaves about half the output lanes unused, with no reset before it. On 89fc2ab the run failed (``port 0 unused output lane 0 carries 4e`` and ``port 0 input sub-channel 2 ready with no routed lane`` at edge 9179): output lanes that the new image left unused kept stale bytes, for good in an inactive sub-channel and for up to the depth of its retiming stages in an active one, and input sub-channels that the new image no longer routed showed ready for one cycle. The commit now empties the retiming bank and the output registers and drops every input ready for one cycle (Interface specification, section Configuration), and the run passes. The rounds stand in the ``routing`` run because the bench check allows twelve runs. They can also be run alone with ``+test=recommit``.

Run time
~~~~~~~~

The times are those of ``signoff run signoff/tile.toml --only lock,design,bench,coverage,mutants -j 2``, the tile's part of CI's ``make ci-function``.

.. list-table::
   :header-rows: 1

   * - tile bench
     - bench
     - coverage
     - mutants
     - whole run
   * - before these tests
     - 93 s
     - 97 s
     - 293 s
     - 4 min 55 s
   * - after
     - 123 s
     - 126 s
     - 260 s
     - 4 min 22 s

The checks run side by side, so the whole run is shorter than their sum. Bench and coverage time is mostly the Verilator build and moves with the machine's load (100 s and 102 s in an earlier run of the same bench).

Cluster bench
-------------

The cluster bench, ``tb/cluster_tb.sv``, drives the cluster through its ports alone. It is the APB master on ``pclk``, the power manager on ``pwr_req`` and ``pwr_good``, the source of both resets and the far end of the twelve boundary channels, each with a source and a sink per sub-channel. The model is eight tile models of the reference package joined as the array is, east to west in each row and south to south in each column. The bench carries each word that a tile model gives over its link to the next tile model or into a queue per boundary output sub-channel, and compares the boundary outputs in order with those queues. The streams do not depend on timing, so the model runs untimed. An APB model holds the image as written, with its strobes, and the register map.

The bench writes the channel inputs (data, valid and the outputs' ready) at the falling edge of ``clk``, and they reach the cluster through copies that the bench's interface writes 0.1 ns later. Verilator does not evaluate again the combinational logic that reads a signal written through a virtual interface: without the copies, gates of the synthesized top that only boundary inputs feed kept their old value for whole cycles in gatesim, and fused inbound stages lost lanes. The APB, power and reset inputs are still written through the virtual interface. Every gatesim run passes with them, but the same hazard applies to any gate that only they feed.

In every cycle the bench checks the following.

* Every word that leaves a boundary output sub-channel equals the model's next word for it, and no word leaves that the model does not expect.
* Valid is alike on the lanes of an output sub-channel and ready on the lanes of an input sub-channel, and a sub-channel whose lanes are all unused never presents valid.
* A presented word holds its valid and data until it is taken, except across a power-off, a reload or a reset, where it may be dropped.
* Every inbound ready is 0 from the cycle before the third ``clk`` edge after a fall of ``rst_n``, the edge at which the synchronized reset clears the edge stages, until the second edge after ``rst_n`` rises, so no word is taken at the edge that clears the stages.
* While ``rst_n`` is held, from the fourth edge after its fall, ``pwr_ack`` is 0, no boundary output is valid and every boundary output carries data 0.
* While the array is not on, every inbound ready is 0 from the second cycle after ``pwr_ack`` falls, and from the sixteenth no boundary output is valid and every one carries data 0, the clamped tile word that an empty outbound stage passes through.
* ``pwr_ack`` rises only with ``pwr_req`` and ``pwr_good`` high and no sooner than a whole power-up with its ring load. It falls only after ``pwr_req`` or ``pwr_good`` fell or a reset, within five cycles of a fall of ``pwr_good``, and after a requested power-down not before the tiles can have been isolated and reset, with every boundary channel closed.

Every APB access is checked for ``PSLVERR`` and its read data. The bench prints the first 40 errors, and a watchdog ends a run after 150 us. Every run passes on the RTL.

Runs
~~~~

Each run is one entry of the plusargs in ``designs/cluster.json``, named by its test and seed.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - checked beyond the per-cycle checks
   * - ``smoke``
     - the APB map with the array off: ``ID`` at each byte offset, writes to read-only registers, ``STATUS`` with ``pwr_good`` alone, a reload asked while off, every image word written from the first up and then from the last down, back to back, unmapped addresses and words 12 to 15 of each image window, 80 strobed writes, then the back-to-back transfers below
     - every read against the map and the image model, ``PSLVERR`` on every refused access with read data 0, the sequencer still in ``OFF`` after the reload request
   * - ``powerup``
     - two random images with the PE, each through a power cycle, ``pwr_req`` first and then ``pwr_good``, the same image again (design review R3)
     - ``STATUS`` read back to back through the sequence in the state table's order, ``VERIFY`` 0, the image read back, the traffic of each image
   * - ``traffic``
     - each width code in every link, then random widths with sparse and shared selects, changed by reloads and power cycles, and a fused word split into two sub-channels with one of them stalled (R1)
     - the stalled half moves no word in 400 cycles and both halves give 60 words after the release
   * - ``power``
     - ``pwr_good`` lost in ``ON`` with traffic, at each cycle of the first 20 of a power-up, in ``LOAD``, in each of the last eight cycles before ``ON``, at ten steps through ``CLOSE`` and ``DOWN``, and in ``OFF``. ``pwr_req`` withdrawn in each of the first 20 cycles of a power-up, in ``LOAD`` and just before ``ON``, and raised again during a power-down (R4, D5)
     - the state reached in each case, ``pwr_ack`` at every step, and the final stream whole
   * - ``width``
     - byte lanes of one channel filled while stalled, power-off with the partial words held, the channel fused in the new image, and the same with random fills and widths over the array (R5)
     - the number of words each stalled stage takes, 40 fused words after the change
   * - ``drop``
     - every boundary output held with a word while the outside ready is low, then a power-off, and then a reload in the same state (S1)
     - every outbound word gone after the power-off, and new streams that start with their own first words
   * - ``image``
     - the width of one channel and then every image word rewritten while that channel carries data (S4)
     - the 400 bytes arrive under the old width, and the new image takes effect at the reload
   * - ``isolation``
     - words waiting at every edge stage across a power-up, a reload, a power cycle and a lost rail (R7)
     - no word lost or repeated at the release of the clamps
   * - ``latency``
     - each boundary channel looped back through its own tile, lone words and streams, depths 0 to 4 and 7, then paths through two and four tiles (R9)
     - three cycles from boundary to boundary plus the depth, two more for each hop between tiles, and a one-cycle stall that leaves exactly one gap of one cycle
   * - ``reload``
     - image writes and reads during a reload's ring load, a second reload asked during the first, ``CTRL`` written with bit 0 clear, a new image loaded by ``CTRL``, ``pwr_req`` lowered during a reload (D2, D3, D4)
     - ``PSLVERR`` and an unchanged image for writes during the load, ``STATUS`` in ``ON`` after one reload only, ``pwr_ack`` held at 1 through a reload
   * - ``resets``
     - the reset cases below (D6)
     - see the table of reset cases
   * - ``workload``
     - the stressmark: every channel fused and busy, every PE multiplying random data
     - the figure ``boundary_words_per_cycle``, 12.0

APB transfers
~~~~~~~~~~~~~

The slave starts an access on ``PSEL`` and does not read ``PENABLE``, so a master that holds ``PSEL`` from one transfer to the next must start exactly one access per transfer. In ``smoke`` the bench runs 64 transfers back to back with ``PSEL`` high from the first setup phase to the last access phase, reads and writes mixed over ``ID``, ``CTRL``, ``STATUS``, ``VERIFY``, the image windows and unmapped addresses, with random strobes and byte offsets. About three writes in ten are followed at once by a read of the same address. Each outcome is checked against the register map and the image model: read data, ``PSLVERR``, and every image byte as its strobes allow. It then writes every one of the 96 image words back to back with no strobe set and the inverse of its value, and reads the image: no byte may change.

Reset cases
~~~~~~~~~~~

The cases follow the Interface specification, sections Resets and Power sequence. ``rst_n`` is at its minimum when low for four ``clk`` cycles and ``presetn`` when low for four ``pclk`` cycles. Unless the row says otherwise the case is in ``resets``, in which twelve fused paths without the PE carry traffic at random rates.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - what is checked
   * - ``rst_n`` alone in mid-traffic
     - ``resets``, first part, two resets
     - ``rst_n`` at its minimum, first at random rates, then with every input offering a word in every cycle and every output taking, its fall and rise late in a ``clk`` cycle. Every inbound ready is 0 from the cycle before the third edge after the fall to the second edge after the rise, and in the second reset all twelve are 1111 in the cycle before the second edge, so the words taken at the first two edges are dropped with the stages and none is taken at the third. While ``rst_n`` is held ``pwr_ack`` is 0, no output is valid and every output carries data 0. The image reads 0 afterwards, and with ``pwr_req`` still 1 the sequencer powers up again from ``WAIT_GOOD`` with the cleared image and ``VERIFY`` at 0. After the image is rewritten and reloaded the traffic drains whole.
   * - ``presetn`` alone in mid-traffic
     - ``resets``, second part
     - ``presetn`` at its minimum while an image write is in flight and all twelve paths run at full rate. Every boundary input takes a word in every ``clk`` cycle from the fall of ``presetn`` to the first cycle after it rises, ``pwr_ack`` stays 1, the image word holds its old or its new value, and the traffic drains whole.
   * - an access in the first cycle after ``rst_n`` ends
     - ``resets``, first part
     - An APB read of ``ID`` starts in the first ``pclk`` cycle and completes with its value. A word is offered on every boundary input sub-channel in the first ``clk`` cycle. None is taken while the array is off, and each is taken within eight cycles of ``pwr_ack`` rising.
   * - an access in the first cycle after ``presetn`` ends
     - ``resets``, second part and every step of the ``presetn`` sweep
     - An APB read starts in the first ``pclk`` cycle and completes with the image value or ``ID``. Every boundary input takes a word in the first ``clk`` cycle, as in the row above.
   * - channel words across the end of the tile reset
     - ``isolation``
     - Words wait at every inbound stage from before the power-up, through the tile reset and its end, with inbound ready 0 until ``ON``. They are then taken and arrive whole and in order.
   * - an access that meets ``rst_n``
     - ``resets``, third part
     - ``rst_n`` held for 120 cycles while an image read waits and every input offers a word in every cycle. ``PREADY`` stays low while ``rst_n`` is low, and the read returns the reset state, 0. Every inbound ready is 1111 in the cycle before the second edge after the fall and 0 from the cycle before the third to the end of the reset.
   * - both resets together in mid-traffic and mid-access
     - ``resets``, fourth and fifth parts
     - Both at their minimum at a random cycle of traffic with an image write in flight, and again at a random cycle of a power-up. The next access completes, the image word reads 0 or the new value, and the array powers up and carries traffic.
   * - a reset in each cycle of an APB transfer
     - ``resets``, array off
     - ``rst_n`` at its minimum from each ``clk`` edge of an image write and of an image read, from its start to four edges after it ends, about 50 edges. No access ends with ``PSLVERR``. A write reads 0 or its value afterwards, and 0 if it completed before the reset. A read gives the old value or 0, and the old value if it completed before. Then ``presetn`` at its minimum from each ``pclk`` cycle of a write and of a read: a write that completed reads its value, one that was cut reads the old or the new value, a read that completed gives the image value, and an access in the first cycle after completes.
   * - both resets on one transfer
     - ``resets``, array off
     - A write waits in ``rst_n``, ``presetn`` cuts it, and ``rst_n`` ends in each of 15 ``clk`` cycles around the fall of its request. The write is abandoned at the APB side, its word reads 0 or its value, and a write driven on the bus with ``PSEL`` low to another word never takes effect.
   * - each reset at its minimum from a random state
     - ``resets``, last part, five rounds
     - ``rst_n``, ``presetn`` or both at a random cycle of a power-up, a reload, a power-down, or an image access with the array on. An access in the first cycle after completes. After ``rst_n`` the sequencer is back in ``OFF``, or powers up again from the cleared image with ``VERIFY`` 0, and the image reads 0. After ``presetn`` alone the interrupted sequence ends as it would have, in ``ON`` with ``VERIFY`` 0 or in ``OFF``. An access is abandoned only by ``presetn``, and a write lands whole or not at all.
   * - both resets at their minimum from the start state
     - every run, at its start
     - ``presetn`` low for four ``pclk`` cycles and ``rst_n`` until then, the order that chip integration keeps at power-on, with the ports judged from the fourth ``clk`` edge. The bench check starts from zeros, the mutant runs from all ones and gatesim from three random starts and from all ones.

The project's four-state reset simulation of the cluster netlist (Sign-off checks, section Checks) adds the view of an unknown start.

Three checks were added to serve these cases and were seen to fail on bad copies of the RTL. The boundary data check fails the ``resets`` run when one tile output's clamp is removed, since after ``rst_n`` the tiles keep their words with their clocks stopped. The write on the idle bus fails it when the slave loads its request fields outside an access (mutant 99). The inbound ready check fails it on the RTL of 9cac1bf, whose inbound stages gate their outside ready with ``run`` alone, at every ``rst_n`` with traffic: in the first part at the third edge after the fall (11 channels ready 1111 at 4,070.5 ns, the twelfth stalled by the random rates), and then on all twelve channels in the second reset, the long ``rst_n``, both resets together and every later ``rst_n`` with traffic. No other run fails on that RTL, and no other check of ``resets`` fails.

Design review hazards
~~~~~~~~~~~~~~~~~~~~~

Each hazard that the cluster bench covers is planted by sign-off's faults check as a patch on a copy of the RTL (``tests/cases/faults/``), and the run named in its ``[[fault]]`` entry of ``signoff/cluster.toml`` must go from pass to fail.

.. list-table::
   :header-rows: 1

   * - hazard
     - fault
     - run that must fail
     - first failure seen
     - other runs that fail
   * - R3
     - the ring outputs of each tile clamped by its channel enable instead of its ring enable, ``cluster_ring_clamp_enable.patch``
     - ``powerup``
     - ``STATUS`` after the power-up shows the last verify failed
     - every run with a power-up, all but ``smoke``
   * - S1
     - the outbound stages cleared by ``rst_n`` alone and not while the tile reset is held, ``cluster_outbound_kept.patch``
     - ``drop``
     - ``pwr_ack`` falls while a boundary output is still valid
     - ``power``, ``width``, ``isolation``
   * - isolation
     - the channel clamp of tile r0c0's ``n`` port left open, ``cluster_clamp_removed.patch``
     - ``resets``
     - ``ch_n`` 0 carries data while ``rst_n`` is low
     - none
   * - reset edge
     - the inbound stage's outside ready not gated by its clear, ``cluster_reset_edge_ready.patch``
     - ``resets``
     - at 4,070.5 ns ``ch_n0`` shows ready 1111 in the cycle before the edge at which ``rst_n`` acts
     - none

``signoff run signoff/cluster.toml --only faults`` passes, 4 of 4. In RTL simulation a tile output is never unknown, so a removed clamp shows at the ports only where a tile output holds a word while its clamp is closed. That is the case after ``rst_n`` in mid-traffic, since the tile clocks stop before the tile reset can act, and the data of a boundary-facing output then reaches the port through the empty outbound stage. A removed clamp on a valid or ready, or on a link between two tiles, leaves no trace at the ports in RTL simulation, because the edge stages move no word while the array is not on and both tiles of a link are isolated and reset together. The four-state isolation simulation of the final netlists (Sign-off checks, section Four-state simulations), which forces each tile output unknown while its clamp is closed, is the check for a clamp on a path to a cluster port or an always-on register. A clamp between two tiles is checked by neither.

Mutants
~~~~~~~

Sign-off's mutant draw with the default seed, before and after the tests above. The tile RTL that clears its registers at a commit (commit 393965e) draws the same survivors, with mutant 19 on line 127, and 26 of 30 and 18 of 20 caught.

.. list-table::
   :header-rows: 1

   * - draw
     - caught before
     - caught after
     - survivors after
   * - all modules, 30
     - 26 (survivors 9, 19, 20, 22)
     - 26
     - 9, 19, 20, 22
   * - control logic, 20
     - 16 (survivors 91, 97, 99, 106)
     - 18
     - 97, 106

Mutant 91 holds the strobe of byte 2 at 1 in the write of one image word, and mutant 99 loads the slave's request fields in every ``pclk`` cycle instead of at the start of an access. The write with no strobes in ``smoke`` catches the first. The second shows only when the ``clk`` side takes a request after the APB side has abandoned it, and the case of both resets on one transfer, with a write on the idle bus, catches it.

Mutant 2 makes the write decode of one image word, tile 2 word 7, also take writes to tile 0 word 7. Before, only a random strobed write in ``smoke`` caught it, and when the opening reset changed, which moves every later random draw, it survived. ``smoke`` now writes every image word a second time from the last word down and reads the image back. A write that also lands in another word is overwritten in one of the two orders but not in the other, so the case is caught whatever the seed.

The remaining survivors were checked against the RTL line by line.

Mutant 9 (``rtl/pe_accumulate.sv`` line 53, tile r0c2) inverts bit 15 of the reset value of ``combined_im_low``. The register is clocked only with its half's pipeline, and on every such edge out of reset it takes the new sum, as ``valid_stage`` does in the same gate. The accumulators read it only on an edge at which ``valid_stage[1]`` is 1, which the pipeline edge that loaded the sample's product also set, and a reset clears ``valid_stage`` again. So the reset value never reaches an accumulator, and nothing else reads the register.

Mutant 19 (``rtl/tile.sv`` line 129, tile r1c1) holds ``restart`` at 0, so a commit no longer clears the PE's block counts. In the cluster a tile's ``cfg_commit`` comes only from the loader at the end of ``LOAD``, and every ``LOAD`` follows ``RESET``, where the tile reset clears the counts. From the tile reset to the commit the tile takes no word: its channel clamps are closed until ``OPEN``, the edge stages do not run, and the cleared configuration routes nothing to the PE. The counts are therefore 0 at the commit, and no sample reaches the PE in the cycle of ``restart``. The tile bench, where commits follow traffic, covers the register.

Mutant 20 (``rtl/apb_slave.sv`` line 78) clears the request fields in the first cycle of ``presetn`` instead of one cycle later, in the same edge as the request falls. It differs only when the ``clk`` side leaves its reset in the two cycles in which its synchronized request is still high after the fall. The RTL then carries out the abandoned write, and the mutant reads ``ID`` in its place, with no effect. The case of both resets on one transfer shows this at two of its 15 ``rst_n`` ends: the RTL's word reads the written value, the mutant's reads 0. The Interface specification allows either for an access cut by ``presetn`` ("a write may have taken effect"), so no test drawn from it can tell them apart. The hold of the fields is a crossing rule, that they stay put while the other side may sample them, and sign-off's crossings check holds the netlist to the qualified scheme listed for these fields.

Mutant 22 (``rtl/cfg_ring.sv`` line 21, tile r0c2) holds the shadow copy's clock enable at 1, so the shadow shifts in every cycle that the tile clock runs, taking the ring byte of tile r0c1. The shadow matters only at the commit, which copies it, and to the next tile, which takes its byte only when it shifts itself. The loader's shift enable is one unbroken run of 768 cycles in each load, in which the RTL shifts in every cycle too, and the commit follows in the next cycle, taking the shadow as it was before that edge. Before the run the tile has been reset and tile r0c1 has not shifted, so the extra shifts move zeros into zeros. After it the shadow changes, but nothing reads it until the next load, which starts with a tile reset.

Mutant 97 (``rtl/cfg_image.sv`` line 94) holds ``read_valid`` at 1, so the image's read pipeline loads ``read_half`` and ``read_data`` in every cycle instead of only behind a read. The loader takes ``read_data`` three steps after each of its reads and the bridge at ``bridge_done``, three cycles after its grant. In both cycles ``read_data`` comes from the same select register, loaded at the read, through the same ``read_half`` load, in the RTL and the mutant alike. Only the values between those cycles differ, and nothing reads them.

Mutant 106 (``rtl/pe_cmac.sv`` line 92, tile r0c2) removes the reset from the enable of half 0's accumulator clock gate, so a tile reset leaves that half's accumulator as it was. The first sample after a reset has a block count of 0, so ``first`` is set and the accumulator takes the product with a base of 0, ignoring its old value. A result is pushed only from ``result_stage``, which is set on the same edge as that accumulation. The old value therefore never reaches a result.

Misses
~~~~~~

None. No test added here fails on the RTL at 89fc2ab.

Run time
~~~~~~~~

``signoff run signoff/cluster.toml --only lock,design,bench,coverage,mutants -j 2``, the cluster's part of CI's ``make ci-function``:

.. list-table::
   :header-rows: 1

   * - cluster bench
     - runs, simulated
     - bench
     - coverage
     - mutants
     - whole run
   * - before these tests
     - 28.6 s
     - 265 s
     - 314 s
     - 1,975 s
     - 32 min 57 s
   * - after
     - 28.2 s
     - 249 s
     - 285 s
     - 1,878 s
     - 31 min 21 s

The twelve runs simulate 288 us of cluster time before and 333 us after, 16% more, most of it in ``smoke`` (35 to 68 us) and ``resets`` (47 to 60 us). Wall times move with the machine's load, which was lighter in the second run, so the measured times did not grow with the runs. The checks run side by side, so the whole run is shorter than their sum.
