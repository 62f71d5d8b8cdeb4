Power sequence
==============

The cluster's tiles run on VDD_ARR, which the chip's power manager switches through a package rail. The power sequencer in the always-on top isolates, resets, reloads and releases the tiles, and talks to the manager through ``pwr_req`` (1 asks for the array on), ``pwr_good`` (VDD_ARR is good) and ``pwr_ack`` (1 when the array is on). The inputs pass two-stage synchronizers, so the sequencer sees a change two to three ``clk`` cycles after the pin. The cycle counts below are those of the state table in the Interface specification (section Power sequence), at 1.0 GHz.

Power-up
--------

The manager raises ``pwr_req``, turns VDD_ARR on and raises ``pwr_good`` when the rail is good. The sequencer leaves ``OFF`` and waits in ``WAIT_GOOD`` until it sees ``pwr_good``.

.. list-table::
   :header-rows: 1

   * - state
     - cycles
     - from ``RESET``
     - action
   * - ``RESET``
     - 8
     - 0
     - tile clocks start, tile reset held
   * - ``RELEASE``
     - 4
     - 8
     - tile reset released
   * - ``RING_OPEN``
     - 2
     - 12
     - ring clamps open
   * - ``LOAD``
     - about 770
     - 14
     - 384 bytes shifted in, shifted again and compared, then committed
   * - ``OPEN``
     - 2
     - about 784
     - edge stages stopped, channel clamps open in the first cycle
   * - ``ON``
     -
     - about 786
     - ``pwr_ack`` rises, boundary channels run

A power-up takes about 790 cycles (0.8 us) after ``pwr_good`` is seen.

Power-down
----------

The manager lowers ``pwr_req`` and keeps VDD_ARR on.

.. list-table::
   :header-rows: 1

   * - state
     - cycles
     - from ``CLOSE``
     - action
   * - ``CLOSE``
     - 2
     - 0
     - edge stages stopped, both clamp enables asserted in the second cycle
   * - ``DOWN``
     - 8
     - 2
     - tile reset held, edge stages cleared, then tile clocks stopped
   * - ``OFF``
     -
     - about 11
     - ``pwr_ack`` falls, VDD_ARR may be cut

A word that the outside has not taken from an outbound edge stage is dropped. A power-down takes about 14 cycles from the pin.

Reload
------

Software asks for a reload by writing 1 to bit 0 of ``CTRL`` while the array is on. The sequencer runs ``CLOSE`` and ``DOWN`` with the tile clocks running, then ``RESET`` to ``ON`` as in a power-up, about 800 cycles in all, with ``pwr_ack`` held at 1. The boundary channels stop for that time. ``STATUS`` shows the state and the load, and an image write during the load is refused with ``PSLVERR``. The manager sees no change and does nothing.

Fault
-----

If the synchronized ``pwr_good`` falls in any state but ``OFF`` and ``WAIT_GOOD``, the clamp enables and the tile reset are asserted in the next cycle, ``pwr_ack`` falls, and the sequencer goes through ``DOWN`` to ``OFF``. With ``pwr_req`` still 1 it then powers up again from ``WAIT_GOOD`` and reloads the tiles from the image. The clamps close at most four cycles after ``pwr_good`` falls at the pin, and until then the tile outputs pass to the top, so ``pwr_good`` must fall while VDD_ARR can still hold the tile outputs.

The manager
-----------

The manager must:

* keep VDD_ARR off and ``pwr_good`` low from chip power-on until ``rst_n`` has been held for its minimum length with ``clk`` running and has ended
* change ``pwr_req`` only while ``pwr_ack`` equals it
* raise ``pwr_good`` only when VDD_ARR is good, and lower it as soon as the rail leaves its range
* cut VDD_ARR only when ``pwr_req`` and ``pwr_ack`` are both 0
* read ``pwr_ack`` = 0 with ``pwr_req`` = 1, after ``pwr_ack`` had been 1, as a lost array, keep ``pwr_req`` at 1 and restore the rail

The manager must not:

* cut VDD_ARR while ``pwr_ack`` is 1, including during a reload and between lowering ``pwr_req`` and the fall of ``pwr_ack``
* lower ``pwr_req`` during a power-up (the sequencer then closes at once, but the rule is broken)
* raise ``pwr_good`` before the rail is good, or hold it high after the rail has failed
