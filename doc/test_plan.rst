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
     - every input lane to every output lane, PE lanes on every port, a fused input with only its high bytes routed, PE results with unused lanes, conflicting selects (S3, D1)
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
     - The pin is low for four cycles during random traffic while the neighbours run on. They keep their width codes and hold the words they offer through the reset and the reload. From the edge at which the reset acts, every ready and valid is 0, every output lane carries 0 and ``cfg_out_data`` is 0. No word is taken before the reload's commit, no word from before the reset leaves the tile, and the held words are taken after the commit and leave as the model gives. Each round needs one held word and 100 words taken in the 200 cycles after the reload.
   * - tile reset in mid-traffic, neighbours reset with it
     - ``reset``, first part
     - As above for a reset of six cycles, with the neighbours dropping their words at the release.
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

Two checks were changed to serve these cases and were seen to fail on bad copies of the RTL. Before, the first ring byte after a reset was 0, so a tile that drops the shift of its first cycle out of reset passed every run; the ``reset`` run now fails on it. Before, the opening reset was seven cycles long and judged from its fifth edge; a tile whose reset pipeline has three stages now fails every run from an all-ones start, at the third edge. A presented word may drop its valid at the edge at which the reset acts, which the per-cycle check now allows, since that edge must clear every valid.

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

``signoff run signoff/tile.toml --only bench,faults`` passes the faults check, 3 of 3.

Mutants
~~~~~~~

The table gives sign-off's mutant draw with the default seed, before and after the ``pe_stall`` buffer test and the reset cases above.

.. list-table::
   :header-rows: 1

   * - draw
     - caught before
     - caught after
     - survivors after
   * - all modules, 30
     - 27 (survivors 1, 21, 25)
     - 28
     - 1, 25
   * - control logic, 20
     - 19 (survivor 108)
     - 20
     - none

Mutant 21 inverts bit 0 of ``NEARLY_FULL_COUNT`` in one lane of the PE output buffer, so that a buffer holding one word and taking none refuses the next. The ``pe_stall`` run now catches it, since a half then takes about 57 samples behind a stopped output instead of the 80 that two buffer words allow. Mutant 108 was a survivor in the first run and was set aside by sign-off's rule, without proof, in the second. It is equivalent by the reading below either way.

The remaining survivors were checked against the RTL line by line.

Mutant 1 (``rtl/chan_out.sv`` line 33, the PE port) inverts ``lowest[1][1]``, which is ``active[1] & width[0]`` and is 0 on the PE port, whose width never has the 8-bit bit. Lane 1's advance becomes ``(active[1] & lane_open[0]) | lane_open[1]`` in place of ``active[1] & lane_open[0]``. Lanes 0 and 1 of the PE port are always in one sub-channel, of 16 or 32 bits. Their readies are two bits of the PE buffer's registered ready, formed by one expression over equal sub-channel masks and reset together. Their valids are loaded on the same advance from retiming stages fed by equal ``lane_valid`` bits, since ``active[16]`` equals ``active[17]``, and are reset together. So ``lane_open[1]`` equals ``lane_open[0]``, and while the sub-channel is active the advance is unchanged. While it is inactive, lane 1 is clocked with ``lane_valid`` and ``lane_data`` both 0. That changes nothing unless the lane held a word when a commit made it inactive, a commit with traffic in flight, which the Interface specification excludes. Stale data with valid 0 reaches no tile output, since the PE accumulates and pushes only valid samples.

Mutant 25 (``rtl/chan_out.sv`` line 23) holds ``active[11]``, lane 3 of ``s``, at 1 in the lowest-lane terms of that port. While the sub-channel is active nothing changes. While it is inactive, the lane's retiming stages and output register are clocked with zeros. From reset they hold zeros already, so the mutant shows only after a commit without a reset that makes the sub-channel inactive, and there it gives data 0 on the unused lane, as the Interface specification asks, where the RTL keeps the byte its output register last took. No test that passes on the RTL can catch it. The run ``recommit`` below shows the RTL's behaviour and is listed as a miss.

Mutant 108 (``rtl/cfg_ring.sv`` line 41) removes the reset from the clock gate of the active copy, so reset leaves the copy as it was. The active copy feeds only the PE's ``split``, ``running``, ``shift``, ``length`` and coefficients. The decoded copy in ``tile_config`` has its own gate with the reset, so after reset nothing is routed or used. The PE port's output register is never clocked and stays empty, the PE buffer routes nothing, takes nothing and shows ready 0, and its entries are cleared. Every PE output is therefore constant until the next commit, which loads the active copy from the shadow at the same edge as the decoded copy. No tile output changes.

Misses
~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - case
     - seen on the RTL at 89fc2ab
   * - ``recommit``
     - A commit with no reset before it, after every word has left. The first image routes whole words one to one, so the drain leaves no byte in a FIFO. The second image, with the same widths, leaves about half the output lanes unused.
     - Output lanes that the new image leaves unused keep stale bytes. In an inactive sub-channel the byte stays for good, since ``chan_out`` clocks a lane only while its sub-channel is active. In an active one it stays for up to the depth of its retiming stages. In the first cycle after the commit, input sub-channels that the new image no longer routes still show ready, which was registered under the old image.

``recommit`` is not among the sign-off runs, since the RTL fails it and the bench check must pass. It is run with ``+test=recommit +seed=13`` on the binary that the bench check builds (``bench/obj/bench`` in the run's folder). The Interface specification excludes only a commit with traffic in flight, and the cluster commits only just out of reset, where neither effect arises. Either the specification limits commits to that case or the RTL clears unused lanes at a commit. The RTL is frozen, so the run stays failing until one of them changes.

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
