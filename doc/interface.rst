Interface specification
=======================

This manual gives what is seen at the ports and registers of the two levels, the tile and the cluster, fully enough to verify the design from it. Where two requests can meet on one address or resource it gives the outcome, or says that the order is free. The reference model in ``model/`` follows it, and the benches check the RTL against that model.

Conventions
-----------

Every port of both levels is active high unless its name ends in ``_n``. A transfer happens at a rising edge of ``clk``. Bit 0 is the least significant bit, and byte ``b`` of a 32-bit word is bits ``8b+7`` to ``8b``. Signed values are two's complement.

Channels
--------

Every channel, at a tile or at the cluster boundary, is 32 bits wide and is split into four byte lanes. Each lane has its own valid and ready. Lane ``b`` carries byte ``b`` of the data word.

Sub-channels
~~~~~~~~~~~~

A channel's width code divides its lanes into sub-channels. Both ends of a link must be given the same code.

.. list-table::
   :header-rows: 1

   * - code
     - sub-channels
     - lanes of each
   * - 0
     - four of 8 bits
     - {0}, {1}, {2}, {3}
   * - 1
     - two of 16 bits
     - {0, 1}, {2, 3}
   * - 2 or 3
     - one of 32 bits
     - {0, 1, 2, 3}

A sub-channel moves as a whole. The sender drives the same valid on every lane of a sub-channel and holds valid and data steady until the transfer. The receiver drives the same ready on every lane of a sub-channel, and that ready comes straight from a register. A transfer on a sub-channel happens at an edge where every lane of it is valid and the ready of its lowest lane is high. The sender reads only that lowest lane's ready. A sub-channel that is valid on only some of its lanes makes no transfer.

A receiver never takes a transfer while the logic behind the port is in reset, and while isolated a tile's ports see valid and ready at 0.

Tile
----

The tile holds four input FIFOs, a 5 x 5 byte crossbar, a retiming bank, the output registers, one complex multiply-accumulate unit (the PE) and its share of the configuration ring. It has one clock, ``clk``, and a synchronous reset, ``rst_n``.

Ports
~~~~~

``X`` stands for each of the four channels ``n``, ``e``, ``s`` and ``w``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, low active
   * - ``X_in_data``
     - in
     - 32
     - inbound data of channel X
   * - ``X_in_valid``
     - in
     - 4
     - inbound valid per lane
   * - ``X_in_ready``
     - out
     - 4
     - inbound ready per lane, registered
   * - ``X_out_data``
     - out
     - 32
     - outbound data, registered
   * - ``X_out_valid``
     - out
     - 4
     - outbound valid per lane, registered
   * - ``X_out_ready``
     - in
     - 4
     - outbound ready per lane
   * - ``cfg_in_data``
     - in
     - 8
     - configuration ring input
   * - ``cfg_shift``
     - in
     - 1
     - shifts the ring by one byte
   * - ``cfg_commit``
     - in
     - 1
     - copies the shadow configuration into the active one
   * - ``cfg_out_data``
     - out
     - 8
     - configuration ring output, registered
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs

Every tile output is driven by a flip-flop. Until scan is inserted ``scan_out`` is tied to 0 and ``scan_in`` is unread.

Lane numbers
~~~~~~~~~~~~

The crossbar has 20 input lanes and 20 output lanes, numbered by port and lane. Port numbers are ``n`` 0, ``e`` 1, ``s`` 2, ``w`` 3 and PE 4.

.. list-table::
   :header-rows: 1

   * - lanes
     - input lanes (sources)
     - output lanes (destinations)
   * - 4p + b, p = 0 to 3
     - lane b of channel p's input FIFO
     - lane b of channel p's output register
   * - 16 + b
     - lane b of the PE's output buffer
     - lane b of the PE's input

Configuration
~~~~~~~~~~~~~

Each tile holds 48 configuration bytes twice, as a shadow copy in the ring and as the active copy that the datapath uses. Reset clears both copies, which leaves every output lane unused and every input ready at 0.

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - field
     - meaning
   * - 0
     - 1:0, 3:2, 5:4, 7:6
     - width
     - width code of channels ``n``, ``e``, ``s``, ``w``, applied to both directions
   * - 1
     - 0
     - split
     - 0: one 16-bit complex MAC; 1: two 8-bit complex MACs
   * - 1
     - 1
     - running
     - 0: one result per block; 1: one result per sample
   * - 1
     - 6:2
     - shift
     - right shift applied to the accumulator at output
   * - 2
     - 7:0
     - length
     - samples per accumulation block, 0 meaning 256
   * - 3, 4
     - 15:0
     - coefficient real part
     - byte 3 is bits 7:0
   * - 5, 6
     - 15:0
     - coefficient imaginary part
     - byte 5 is bits 7:0
   * - 7 + o
     - 4:0
     - select of output lane o (0 to 19)
     - 0: unused; 1 to 20: input lane (value - 1); 21 to 31: unused
   * - 27 + o
     - 2:0
     - retiming depth of output lane o
     - 0 to ``RETIME_DEPTH``; a larger value acts as ``RETIME_DEPTH``
   * - 47
     - 
     - reserved
     - shifted and stored, not used

Bits that the table does not name are stored and ignored. A new active copy takes effect in the cycle after ``cfg_commit``. The edge of the commit also empties the retiming bank and the output registers and drops every input ready, so in the first cycle of the new configuration every ready and valid output is 0 and every data output is 0. Readies are formed under the new configuration from the second cycle on. A commit while traffic is in flight is not supported, since words held in the retiming bank and output registers are lost and bytes held in the FIFOs stay. The cluster commits only while the tile's channels are isolated and just out of reset.

Configuration ring
~~~~~~~~~~~~~~~~~~

The shadow copy is a byte-wide shift register. At each edge with ``cfg_shift`` high, shadow byte 0 takes ``cfg_in_data`` and byte ``k`` takes byte ``k - 1``. ``cfg_out_data`` is shadow byte 47. Because every tile of a ring shifts in the same cycle, tiles chained output to input form one shift register of 48 bytes a tile. At an edge with ``cfg_commit`` high, the active copy takes the shadow copy. ``cfg_shift`` and ``cfg_commit`` in the same cycle commit the shadow copy as it was before that shift.

Channel widths of the PE port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The PE port has no width field. Its sub-channels, on the input and on the output side, are one of 32 bits when ``split`` is 0 and two of 16 bits when ``split`` is 1 (half 0 on lanes 0 and 1, half 1 on lanes 2 and 3).

Input FIFOs
~~~~~~~~~~~

Each input lane of channels ``n``, ``e``, ``s`` and ``w`` has a FIFO of four bytes. An input lane is *routed* when some output lane uses it (see the crossbar). For an input sub-channel with at least one routed lane:

* the FIFO pushes the routed lanes of the sub-channel together, at a transfer;
* the bytes of its unrouted lanes are discarded;
* its ready is high in a cycle exactly when every routed lane of it had a free entry at the end of the previous cycle, counting the pops and the push of that cycle, except after a commit and at a reset (sections Configuration and Reset).

An input sub-channel with no routed lane holds ready at 0. Each lane is popped on its own by the output sub-channel that uses it, so lanes pushed together may leave in different cycles.

Crossbar
~~~~~~~~

Output lane ``o`` uses input lane ``select - 1``. When several output lanes select one input lane, the lowest-numbered of them uses it, and the others are unused. Such a configuration is not meant to be written, but its outcome is defined. An unused output lane carries data 0.

An *output sub-channel* is active when at least one of its lanes is used. An active output sub-channel takes a word from the FIFOs when its pipeline advances (see the retiming bank) and every input lane that its used lanes select holds a byte. It then pops each of those input lanes once, and its word carries those bytes in its used lanes and 0 in its unused lanes. An output sub-channel that is not active never presents valid.

Retiming bank and output registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each output sub-channel has a pipeline of ``d`` retiming registers followed by its output register, where ``d`` is the retiming depth of its lowest lane, limited to ``RETIME_DEPTH``. The whole pipeline of a sub-channel, the output register included, advances in a cycle exactly when its output register is empty or the ready of its lowest lane is high. A word taken from the FIFOs at an edge at which the pipeline advances is in the output register ``d`` advancing edges later, so a word pushed into a FIFO at edge ``t`` is in the output register at edge ``t + d + 1`` at the earliest. A hop between two tiles with no retiming takes two cycles, one into the FIFO and one into the output register. A stall of one cycle at an output delays every word of that sub-channel by exactly one cycle, and a word never overtakes another in the same sub-channel.

Outputs of channels ``n``, ``e``, ``s`` and ``w`` are the output registers. The PE port's output register delivers to the PE input, whose ready is the PE's.

``RETIME_DEPTH`` is a parameter of the tile, 4 by default, and the cluster uses the default.

PE
~~

The PE multiplies each input sample by the configured complex coefficient and accumulates the products in blocks of ``length`` samples.

In 16-bit mode (``split`` = 0) a sample is a 32-bit word whose bits 15:0 are the real part ``xr`` and bits 31:16 the imaginary part ``xi``, both signed. With the coefficient ``cr + j ci`` the product is ``pr = xr cr - xi ci`` and ``pi = xr ci + xi cr``. Each accumulator component is 40 bits and wraps. The first sample of a block loads the accumulator with its product, and each later sample adds its product. A result is formed from the new accumulator value, in running mode after every sample and otherwise after the last sample of each block. A result component is ``y = sat16((acc + r) >> shift)``, where ``r`` is ``2^(shift - 1)`` for a non-zero shift and 0 otherwise, the shift is arithmetic, the sum does not overflow, and ``sat16`` limits to the range -32768 to 32767. The result word carries ``yr`` in bits 15:0 and ``yi`` in bits 31:16.

In split mode (``split`` = 1) each half ``h`` works alone on lanes ``2h`` (real) and ``2h + 1`` (imaginary) with 8-bit signed parts. Half 0 uses the coefficient bytes 3 (real) and 5 (imaginary), half 1 bytes 4 and 6. Each accumulator component is 24 bits and wraps, the output limit is -128 to 127, and each half counts its own blocks. Length, running and shift are shared.

The block count restarts at reset and at a commit. A half that is not stalled takes the word in the PE port's output register at the next edge, and its result enters the output buffer three edges later. A half takes one sample per cycle while its output buffer has room, and its results leave in sample order. Its output buffer holds two words per half and works like an input FIFO of two entries: lanes of a result that no output lane uses are discarded, and a half whose result lanes are all unused holds its ready at 0. The PE's input ready of each half comes straight from that half's buffer state, so a stall at a PE-fed output does not pass through the PE in the same cycle. In split mode the two halves stall apart, so a half with no input never blocks the other.

Configurations not meant to be written
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Some configurations are legal to write but stall for good, with the outcome given here. A sender that offers words on a sub-channel that the receiver routes nowhere waits, since that sub-channel's ready stays 0. At the cluster boundary the inbound stage first takes two words, which are dropped at the next power-down or reload. A PE half whose result lanes are all unused holds its ready at 0, so the sub-channel feeding it stops after the PE port's pipeline has filled. A PE half whose input takes its own result lanes never forms a first sample. The compiler must not write these, as it must not write two output lanes selecting one input lane.

Reset
~~~~~

The tile registers ``rst_n`` in two stages and acts on it two cycles after the pin. Every input ready is 0 from the cycle before the edge at which the reset acts. Every register of the tile but the reset pipeline has a synchronous reset. Reset empties the FIFOs, the retiming bank, the output registers and the PE, clears the configuration and drives every ready and valid output to 0. The minimum length of ``rst_n`` low is 4 cycles of ``clk``, with the clock running. In the first cycle after the tile leaves reset an input sub-channel can raise ready only if its configuration routes it; with the configuration cleared by reset, this needs a ring load and commit first.

Throughput
~~~~~~~~~~

With every output sub-channel fused, every output ready held high and every input offering a word each cycle, a tile moves five words per cycle: four channel words and one PE sample. This is the figure ``words_per_cycle``.

Cluster
-------

The cluster holds eight tiles, named ``u_tile_rRcC`` for row R (0 north, 1 south) and column C (0 west to 3 east), and the always-on top: the APB slave and its bridge, the configuration image and ring loader, the power sequencer, the edge stages of the twelve boundary channels, the isolation clamps and the tile clock gates. Tile index ``t`` is ``4R + C``.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - array clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain, asynchronous, low active
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - reset of the ``pclk`` domain, asynchronous, low active
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - write byte strobes
   * - ``apb_pprot``
     - in
     - 3
     - protection type, ignored
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``
     - out
     - 1
     - transfer done
   * - ``apb_pslverr``
     - out
     - 1
     - transfer error
   * - ``pwr_req``
     - in
     - 1
     - 1 asks for the array on, asynchronous
   * - ``pwr_good``
     - in
     - 1
     - VDD_ARR is good, asynchronous
   * - ``pwr_ack``
     - out
     - 1
     - 1 when the array is on, registered
   * - ``ch_n_*``, ``ch_s_*``
     - 
     - 
     - four boundary channels each, channel ``c`` in bits ``32c+31:32c`` of data and ``4c+3:4c`` of valid and ready
   * - ``ch_e_*``, ``ch_w_*``
     - 
     - 
     - two boundary channels each, bit slices as above
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40 each
     - scan chains

Each boundary side has ``ch_SIDE_in_data``, ``ch_SIDE_in_valid`` and ``ch_SIDE_out_ready`` as inputs and ``ch_SIDE_in_ready``, ``ch_SIDE_out_data`` and ``ch_SIDE_out_valid`` as outputs, with the channel rules above.

Boundary channels
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - boundary channel
     - tile channel
   * - ``ch_n`` c
     - ``u_tile_r0cC`` ``n``
   * - ``ch_s`` c
     - ``u_tile_r1cC`` ``n`` (the bottom row is mirrored)
   * - ``ch_e`` 0, 1
     - ``u_tile_r0c3`` ``e``, ``u_tile_r1c3`` ``e``
   * - ``ch_w`` 0, 1
     - ``u_tile_r0c0`` ``w``, ``u_tile_r1c0`` ``w``

Tiles in a row are linked east to west (``e`` of column C to ``w`` of column C+1), and the two tiles of a column are linked south to south.

Scan chains
~~~~~~~~~~~

``scan_in[4t+i]`` and ``scan_out[4t+i]`` are chain ``i`` of tile ``t``. Bits 32 to 38 are the top's ``clk`` chains and bit 39 its ``pclk`` chain. No chain crosses from a tile to the top or between clocks. Until scan is inserted the top's scan outputs are tied to 0.

Edge stages
~~~~~~~~~~~

Each boundary channel has an inbound stage of two registered entries per lane and an outbound skid of one entry that passes data straight through when empty. Both follow the channel's active width, a copy of the facing tile channel's width code taken from the image at the tiles' commit. Image writes after that take effect only at the next reload.

A stage runs while the sequencer is in ``ON``. The inbound stage's outside ready is high in a cycle exactly when the stage runs, is not cleared at the next edge, and every lane of the sub-channel had a free entry after the previous edge, counting that edge's push and pop. The outbound stage presents the tile's word at the boundary in the same cycle, and holds it in its skid when the outside ready is low. Its ready to the tile is registered, and is high exactly when the stage runs and its skid is empty. Both stages are cleared at the edge after the tile reset is asserted (cycle 5 of a power-down, cycle 3 after a loss of ``pwr_good``), so a word still in an outbound skid may be taken until then. A word that the outside has not taken by then is dropped and its valid falls. A new stream after power-on starts with its own first word.

A word that the outside hands to an inbound stage at edge ``t`` enters the tile's FIFO at edge ``t + 1`` and, with no retiming, its output register at edge ``t + 2``. An outbound stage shows the tile's output register at the boundary in the same cycle, so a hop from one cluster to the next takes three cycles, one more than between tiles.

Isolation
~~~~~~~~~

Every tile output passes a clamp, an AND gate in the always-on domain, that holds it at 0 while isolated. The channel enable covers the channel outputs (data, valid and ready). The ring enable covers ``cfg_out_data`` and ``scan_out`` and is released before the reload. Each enable is one register per tile. The registers are cleared while the synchronized ``pwr_good`` is low, and ``test_mode`` opens every clamp. While isolated, every tile input valid and ready is 0, since the tile's neighbours are isolated too and the edge stages and loader drive 0.

Power sequence
~~~~~~~~~~~~~~

The power manager and the sequencer use a four-phase handshake. The manager may change ``pwr_req`` only while ``pwr_ack`` equals it.

.. list-table::
   :header-rows: 1

   * - state
     - code
     - action
     - next
   * - ``OFF``
     - 0
     - isolated, tile reset held, tile clocks stopped, ``pwr_ack`` = 0
     - ``WAIT_GOOD`` when ``pwr_req`` = 1
   * - ``WAIT_GOOD``
     - 1
     - waits for ``pwr_good``
     - ``RESET``
   * - ``RESET``
     - 2
     - tile clocks run, tile reset held 8 cycles
     - ``RELEASE``
   * - ``RELEASE``
     - 3
     - tile reset released, waits 4 cycles
     - ``RING_OPEN``
   * - ``RING_OPEN``
     - 4
     - ring enable released, waits 2 cycles
     - ``LOAD``
   * - ``LOAD``
     - 5
     - ring loaded from the image, then loaded again while the returning bytes are compared, then committed
     - ``OPEN``
   * - ``OPEN``
     - 6
     - edge stages stopped for 2 cycles, channel enable released in the first
     - ``ON``
   * - ``ON``
     - 7
     - array on
     - ``CLOSE`` when ``pwr_req`` = 0 or a reload is asked
   * - ``CLOSE``
     - 8
     - edge stages stopped for 2 cycles, both enables asserted in the second
     - ``DOWN``
   * - ``DOWN``
     - 9
     - tile reset held 8 cycles, edge stages cleared, then tile clocks stopped
     - ``OFF``, or ``RESET`` for a reload with ``pwr_req`` = 1

A fall of the synchronized ``pwr_good`` in any state but ``OFF``, ``WAIT_GOOD`` and ``DOWN`` asserts both enables and the tile reset in the next cycle and goes to ``DOWN``; ``pwr_ack`` falls. With ``pwr_req`` still 1 the sequencer then powers up again from ``WAIT_GOOD``, so ``pwr_ack`` = 0 with ``pwr_req`` = 1 tells the manager that the array was lost. A fall of ``pwr_req`` during a power-up, which breaks the four-phase rule, is acted on at once: the sequencer goes to ``CLOSE``. A fall of ``pwr_req`` during a reload is handled the same way and ends in ``OFF``. A rise of ``pwr_req`` during a power-down is acted on from ``OFF``. ``pwr_ack`` rises on entering ``ON``. After a requested power-down it falls only on entering ``OFF``, once the tiles are isolated, reset and their clocks stopped, so that the manager never cuts the rail early. After a ``pwr_good`` fault it falls in the next cycle.

A reload asked by software in ``ON`` runs ``CLOSE`` and ``DOWN`` with the tile clocks kept running, then ``RESET`` to ``ON`` again, with ``pwr_ack`` held at 1 throughout.

Ring load
~~~~~~~~~

The ring runs from the loader through tiles 0, 1, 2, 3, 7, 6, 5 and 4 and back to the loader. The loader sends 384 bytes, last ring position first and byte 47 of each tile first, so that each tile ends up holding its own image. It then sends the same 384 bytes again and compares each byte that returns from tile 4 with the image byte it should be. The number of mismatches is kept in the register ``VERIFY``. The commit follows in all cases.

APB registers
~~~~~~~~~~~~~

The slave has no wait states of its own beyond the crossing to ``clk``. At the rated clocks an access phase takes 4 to 6 ``pclk`` cycles while its request crosses to the ``clk`` domain and its answer returns, unless a ``clk`` domain reset meets it. Accesses are 32 bits wide and word aligned; the low two address bits are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x5046_4301
   * - 0x004
     - ``CTRL``
     - W
     - bit 0 written as 1 asks for a reload; reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - bits 3:0 sequencer state code, bit 4 ``pwr_ack``, bit 5 load busy, set at cycle 17 of a power-up and cleared at cycle 792, bit 6 last verify failed, bit 7 ``pwr_good`` and bit 8 ``pwr_req`` as synchronized
   * - 0x00C
     - ``VERIFY``
     - RO
     - bits 8:0 mismatches of the last complete ring load; a load cut short leaves ``VERIFY`` and ``STATUS`` bit 6 unchanged
   * - 0x400 + 0x40 t + 4 w
     - ``IMAGE`` of tile t, word w (0 to 11)
     - RW
     - configuration bytes 4w to 4w + 3 of tile t, byte 4w in bits 7:0

Reads of other addresses, and of words 12 to 15 of an image window, return 0 with ``PSLVERR`` = 1; writes there are ignored with ``PSLVERR`` = 1, as are writes to read-only registers. A write to the image takes only the bytes whose strobes are set.

A write to the image while a ring load is running (``STATUS`` bit 5) completes with ``PSLVERR`` = 1 and leaves the image unchanged, so a reload always loads the image as it was when it started. Reads during a load return the image. Writes while the array is off or on take effect in the image at once and reach the tiles and edge stages only at the next reload. A reload asked while the sequencer is not in ``ON`` is ignored. ``CTRL`` written while a reload is already running is ignored.

Resets
~~~~~~

``rst_n`` and ``presetn`` each pass a two-stage synchronizer. Every register but those of the synchronizers and the bridge's answer, which falls with the request, has a synchronous reset, applied after that synchronizer.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low
     - effect
   * - ``rst_n``
     - 4 ``clk`` cycles
     - clears the image, sequencer, loader, edge stages and the ``clk`` side of the APB bridge; the sequencer returns to ``OFF``, isolates the tiles and holds their reset, and ``pwr_ack`` falls
   * - ``presetn``
     - 4 ``pclk`` cycles
     - clears the APB slave and the ``pclk`` side of the bridge; the array and the image keep running and their state
   * - tile reset
     - 4 ``clk`` cycles at the tile's ``rst_n``
     - held by the sequencer for 8 cycles, with the clock running

At power-on every register of both domains is unknown, and ``rst_n`` must stay low until ``presetn`` has been low for its minimum length. The ``clk`` side of the bridge takes a request that it sees high when its reset ends, and the request of an APB side that has not been reset is unknown, so it could otherwise start an access with unknown fields.

A reset of one domain alone leaves the other running. An APB access that the ``clk`` side has answered before a ``clk`` domain reset acts completes with that answer, even while ``rst_n`` is low, and is ordered before the reset. Any other access that meets the reset waits, with ``PREADY`` low, until it ends, and is then carried out on the reset state. An access cut by ``presetn`` is abandoned; if its request had already reached the ``clk`` domain, a write may have taken effect. The bridge starts a new request only after the answer to the previous one has returned to 0, so an access in the first cycle after either reset completes normally. After ``rst_n`` falls the reset acts at the third ``clk`` edge. The boundary inbound readies are 0 from the cycle before that edge, and words that the edge stages take at the first two edges are dropped. At the third edge the edge stages are cleared, the clamps close and ``pwr_ack`` falls, so no boundary output is valid from that edge until the array is on again.

A ``clk`` domain reset while the array is on leaves ``pwr_req`` at 1 and ``pwr_ack`` at 0, so the sequencer powers up again from ``WAIT_GOOD`` with the image cleared, which configures every tile as idle.
