Channel protocol model check
============================

The channel protocol of the Interface specification (sections Channels and Tile) is checked by two Murphi models, verified exhaustively with rumur. The link model follows the messages of one link between two tiles, from the sender's output register to the receiver's input FIFOs and the output sub-channels that pop them. The pipeline model follows one tile's datapath cycle by cycle, from the input FIFO through the crossbar, the retiming bank and the output registers, with the PE and its output buffer. Both are run at reduced sizes at which requests still collide. ``make model`` runs them through ``murphi/run.sh``, which builds each verifier in ``build/murphi/`` and fails on any error, time-out or missing result.

Models
------

.. list-table::
   :header-rows: 1

   * - model
     - file
     - holds
     - configurations
   * - link
     - ``murphi/channel.m``
     - sender output register with per-lane valid and data, one link of four lanes, receiver FIFO per lane with one registered ready per input sub-channel, two output sub-channels popping their lanes independently
     - width codes 0, 1 and 2, each lane unrouted or popped by either output sub-channel: 120
   * - pipeline
     - ``murphi/pipeline.m``
     - sender on the ``w`` link, ``w`` input FIFO, crossbar with the select table and the conflict rule, retiming bank and output registers of the ``e`` output and of the PE port, PE pipeline per half, PE output buffer with its registered ready as pipeline enable
     - the nine listed below

One rule firing is one rising edge of ``clk``. Every register takes its next value from the values before the edge, and the only paths that act within the edge are the ones the specification states: a receiver's ready into the sender's pipeline enable and from there into the crossbar's pops. The environment is free at every edge. A sender may offer a new word or a bubble whenever its register advances, and the receiver on the ``e`` output may hold its ready high or low. Choices that cannot change the next state are not enumerated.

Link model
~~~~~~~~~~

The sender holds one word per sub-channel in its output register and advances it when it is empty or when the ready of the sub-channel's lowest lane is high. A transfer happens when every lane of a sub-channel is valid and that ready is high. The receiver pushes the routed lanes of the sub-channel together and drops its unrouted lanes, and registers one ready per input sub-channel from the counts left after the edge's pops and push. Each of the two output sub-channels pops all of its lanes at once when each holds a byte, at any edge it chooses, so one can stall while the other drains. Width code 3 acts as code 2 and is not run separately. Configurations with no routed lane, and the mirror image of each configuration with the two output sub-channels swapped, are left out.

Pipeline model
~~~~~~~~~~~~~~

The model holds the lanes of one input channel (``w``), one output channel (``e``) and the PE port. The crossbar decodes the tile's own select and depth bytes, so the conflict rule is applied by tile lane number.

.. list-table::
   :header-rows: 1

   * - model lanes
     - as sources
     - as destinations
   * - 0 to 3
     - ``w`` input FIFO, input lanes 12 to 15
     - ``e`` output register, output lanes 4 to 7
   * - 4 to 7
     - PE output buffer, input lanes 16 to 19
     - PE input, output lanes 16 to 19

Each output sub-channel has a retiming pipeline of the depth of its lowest lane, limited to ``RETIME_DEPTH``, and one enable for all of its registers. It takes a word from the FIFOs when that enable is high and every input lane that its used lanes select holds a byte. The PE port's ready is the registered ready of the PE output buffer half it feeds, which is also that half's pipeline enable. The PE runs in running mode and each result carries the tag of its sample.

.. list-table::
   :header-rows: 1

   * - configuration
     - widths (``w``, ``e``, PE)
     - routing
     - exercises
     - states
   * - 0
     - 32, 32, fused
     - ``w`` to ``e`` straight, depth 2 on lane 0 and 1 on lane 1
     - depth taken from the lowest lane only
     - 161
   * - 1
     - 8, 8, fused
     - ``w`` lanes 0 and 1 crossed to ``e`` lanes 1 and 0, depths 1 and 7, ``e`` lane 2 select 25
     - independent 8-bit sub-channels, a depth above ``RETIME_DEPTH``, a select above 20
     - 12,801
   * - 2
     - 32, 16, split
     - ``w`` lanes 0 and 1 to ``e`` lanes 0 and 1, ``w`` lanes 2 and 3 to PE half 1, its result lane 3 to ``e`` lane 3, ``e`` lane 2 unused
     - a fused input popped by two output sub-channels (R1), a PE-fed output with its lowest lane unused
     - 10,625
   * - 3
     - 32, 32, fused
     - ``w`` to the PE, PE to ``e``
     - a stall at a PE-fed output while the PE is fed (R2)
     - 1,409
   * - 4
     - 16, 32, split
     - ``e`` lanes 0 and 1 from ``w`` lanes 0 and 1, ``e`` lane 2 from PE lane 1, PE lane 0 also selecting ``w`` lane 1, PE lane 1 from ``w`` lane 2, ``w`` lane 3 unrouted
     - the conflict rule, a partly used PE half, an output joining input and PE lanes
     - 19,201
   * - 5
     - 32, 16, split
     - ``w`` to both PE halves, half 1 to ``e`` lanes 0 and 1, half 0 to ``e`` lanes 2 and 3
     - PE halves stalling apart
     - 36,353
   * - 6
     - 32, 32, split
     - ``w`` to both PE halves, both results joined at ``e``
     - split halves joined at one output
     - 5,153
   * - 7
     - 32, 32, split
     - ``w`` lanes 0 and 1 straight to ``e``, ``w`` lanes 2 and 3 through PE half 1 to ``e`` lanes 2 and 3
     - a fork and join of unequal latency on one fused word
     - 361
   * - 8
     - 16, 16, split
     - ``w`` lanes 0 and 1 to PE half 0, its result to PE half 1, its result to ``e`` lanes 2 and 3
     - the PE buffer popped by the PE port
     - 23,233

Checks
------

Word ``k`` of every input sub-channel carries the tag ``k`` mod 4 on each of its lanes. Each lane is popped by one output sub-channel only, so word ``k`` taken by an output sub-channel must carry tag ``k`` on every lane it uses, which checks loss, repetition, order and the alignment of fused lanes in one comparison. Fields of empty entries and registers are left undefined, which keeps the state count down and makes a read of an empty entry an error.

.. list-table::
   :header-rows: 1

   * - property
     - check
     - message
   * - no loss, no repetition, order, fused lanes aligned
     - word ``k`` taken from an output register or FIFO carries tag ``k`` mod 4 on every used lane
     - ``byte lost, repeated or out of line``, ``word lost, repeated or out of line``
   * - unused lanes
     - an unused lane of an active output sub-channel carries data 0
     - ``unused lane does not carry 0``
   * - one valid per sub-channel
     - every lane shows the valid of its sub-channel's lowest lane, at the link and at the output registers
     - ``valid on only some lanes of ...``
   * - one ready per sub-channel
     - every lane shows the ready of its sub-channel's lowest lane
     - ``ready differs between lanes of ...``
   * - no transfer without a route
     - no transfer on an input sub-channel with no routed lane
     - ``transfer on a sub-channel with no routed lane``
   * - no overflow or underflow
     - a push finds a free entry and a pop finds a byte, in the FIFOs and the PE output buffer
     - ``push into a full ...``, ``pop of an empty ...``
   * - PE stall
     - a sample is taken only while its half is enabled
     - ``PE took a sample while stalled``
   * - deadlock
     - From every reachable state, each active output sub-channel's expected tag can reach 0 and can reach 2, so it can still take words (rumur ``liveness``). A state whose every successor is itself is also an error.
     - ``liveness property ... violated``, ``deadlock``

The deadlock check needs no fairness assumption, because the path on which every ready is high and every sender offers is one of the paths the environment can take.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - parameter
     - tile
     - link model
     - pipeline model
   * - input FIFO entries per lane
     - 4
     - 2
     - 2
   * - PE output buffer entries per half
     - 2
     - 
     - 2
   * - ``RETIME_DEPTH``
     - 4
     - 
     - 2
   * - PE pipeline stages
     - 4
     - 
     - 2
   * - data per lane
     - 8 bits
     - 2-bit tag
     - 2-bit tag
   * - output sub-channels per link
     - up to 4 popping one input
     - 2
     - 3 (``e`` and two PE halves)

Two FIFO entries let a lane fill, take a push and a pop at one edge, and drop its sub-channel's ready while another lane of it is empty. Two retiming registers let a stalled sub-channel hold a word and a bubble behind its output register, and make the limit of a larger depth setting visible. A two-stage PE holds a result in flight while its buffer fills. With 2-bit tags a fault is missed only if every path that shows it loses or repeats a multiple of four words of one lane in a row.

Results
-------

Run by ``make model`` with rumur 2025.02.02, four verifier threads and gcc ``-O2 -mcx16``.

.. list-table::
   :header-rows: 1

   * - model
     - state size
     - states
     - rules fired
     - run time
     - result
   * - link
     - 132 bits
     - 214,520
     - 4,139,792
     - 95 s
     - no error
   * - pipeline
     - 558 bits
     - 109,297
     - 573,246
     - 52 s
     - no error
   * - link with per-lane push
     - 132 bits
     - stops at the first error
     - 
     - 2 s
     - error found, as required

Three runs took 88 to 95 s for the link model and 52 to 55 s for the pipeline model, against a limit of 300 s for each. The liveness proof runs on one thread after the search and takes about 70 s of the link model's time. In the link model width code 0 gives 199,720 states, code 1 12,600 and code 2 2,200.

The third run checks that the link model still sees finding R1 of the design review. ``LANE_PUSH`` set to true gives each receiving lane its own ready and push, with the sender reading the lowest lane's ready, and the run must fail with ``byte lost, repeated or out of line``.

Findings
--------

The models pass on the rules of the specification. The counterexamples below come from the rejected per-lane push and from one configuration that the specification defines but that stalls for good. Each is a bench test. The word counts are for the tile's FIFO depth of 4.

.. list-table::
   :header-rows: 1

   * - case
     - configuration and stimulus
     - outcome required
   * - fused word split with one half stalled (R1)
     - Link width code 2. The receiver routes lanes 0 and 1 to one 16-bit output and lanes 2 and 3 to another. The sender offers a word every cycle. The ready of the output fed by lanes 2 and 3 is low until those FIFO lanes are full, then high.
     - The input ready falls on all four lanes once lanes 2 and 3 are full, and both outputs deliver words 0, 1, 2 and so on with no gap and no repeat. Under per-lane push the upper output skips the word taken while its lanes were full.
   * - partly routed 16-bit sub-channel
     - Link width code 1. The receiver routes lanes 0, 1 and 3 to one 32-bit output and leaves lane 2 unrouted. The sender offers on both sub-channels.
     - The upper sub-channel's ready is lane 3's free space, driven on lanes 2 and 3. Output lane 3 carries each upper word once and output lane 2 carries 0. Under per-lane push lane 3 takes the held word again every cycle.
   * - PE fed, results unrouted
     - Width code 2 on ``w`` and 1 on ``e``, PE split. ``e`` lanes 0 and 1 take ``w`` lanes 0 and 1, PE input lanes 2 and 3 take ``w`` lanes 2 and 3, and no output lane selects PE output lanes 2 and 3. ``w`` offers a word every cycle and the ``e`` ready is high.
     - As specified, PE half 1 holds its ready at 0 and the PE port keeps word 0. ``w`` lanes 2 and 3 fill, the ``w`` ready falls for good and ``e`` delivers exactly 5 + d words in order, where d is the PE port's retiming depth.

What the models leave out
-------------------------

The link model leaves out reset, isolation and commit during traffic, the edge stages of the cluster boundary, links whose two ends have different width codes or routing, more than two output sub-channels on one link, and timing and throughput. A consumer that waits for another link is covered by the free stall of each output sub-channel.

The pipeline model holds one input and one output channel of four, so a fully loaded tile and the figure ``words_per_cycle`` are not checked. It leaves out the PE's block mode and arithmetic, ``RETIME_DEPTH`` and FIFO depths of 3 and 4, select tables other than the nine above, PE loops other than half 0 feeding half 1, configurations whose PE results are unrouted (see Findings), the configuration ring, commit and reset, and the latency figures of the retiming bank (a word in the output register ``d + 1`` edges after its push, and a one-cycle stall delaying a sub-channel by exactly one cycle).

Modelling decisions
-------------------

* A sender offers only on sub-channels with at least one routed lane at the receiver. The specification holds such a ready at 0, so a word sent there waits forever and stalls the sender's pipeline. Matching routing at both ends is taken as a configuration rule, like matching width codes.
* Readies are 0 in the start state and are computed from the configuration at the first edge, as after reset and commit. The configuration does not change during a run, since a commit is made only while the channels are isolated.
* An unused lane of an active output sub-channel is valid together with the sub-channel and carries 0. It is modelled as a value distinct from every tag.
* The PE is modelled in running mode, so each sample gives one result. In fused mode half 0's pipeline carries the whole sample and the output buffer is one 32-bit sub-channel whose ready is the AND of its routed lanes' free space, as for an input FIFO.
* The PE pipeline has two stages against the tile's four, to keep the state space small. Further stages share the same enable and add registers of the same kind.
* The model runs the PE loop from half 0 into half 1, in split mode.
* The conflict rule compares tile output lane numbers, so an ``e`` output lane (4 to 7) wins over a PE input lane (16 to 19).
* In the link model every assignment of lanes to the two output sub-channels is run. In the pipeline model the nine configurations above were chosen so that each rule of the crossbar, the retiming bank and the PE buffer is met at least once.
