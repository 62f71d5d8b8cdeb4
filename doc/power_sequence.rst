Power sequence
==============

The eight tiles run on VDD_ARR, which the chip's power manager switches through a package rail. The power sequencer in the always-on top (``power_seq``) isolates, resets, reloads and releases them. The manager drives ``pwr_req`` (1 asks for the array on) and ``pwr_good`` (VDD_ARR is within its range) and reads ``pwr_ack``, which comes straight from a register. Both inputs pass two-stage synchronizers on ``clk``. Cycles below are ``clk`` cycles of 1 ns, counted from the edge at which the first synchronizer stage takes the new level of the pin. A change that falls inside that edge's setup window may be taken one edge later. The state codes, which ``STATUS`` shows, are given in the Interface specification (section Power sequence).

Power-up
--------

The manager raises ``pwr_req``, turns VDD_ARR on and raises ``pwr_good`` once the rail is good. Two cycles after it takes ``pwr_req`` the sequencer leaves ``OFF`` for ``WAIT_GOOD``. Cycle 0 below is the edge that takes ``pwr_good`` = 1.

.. list-table::
   :header-rows: 1

   * - cycle
     - state
     - what happens
   * - 0
     - ``WAIT_GOOD``
     - ``pwr_good`` = 1 enters the synchronizer
   * - 2
     - ``RESET``
     - tile clock gates open, tile reset held, edge stages held clear; the tiles see their reset at edges 3 to 10
   * - 10
     - ``RELEASE``
     - tile reset released; the tile registers run from edge 13, after the tile's own two-stage reset pipeline
   * - 14
     - ``RING_OPEN``
     - ring and scan clamps open
   * - 16
     - ``LOAD``
     - the loader starts; the ring shifts at edges 23 to 790, all 384 image bytes twice, and the bytes returning on the second pass are compared into ``VERIFY``
   * - 791
     - ``LOAD``
     - every tile commits its configuration, and every edge stage takes the width of its channel
   * - 793
     - ``OPEN``
     - channel clamps open, edge stages still stopped
   * - 795
     - ``ON``
     - edge stages run, ``pwr_ack`` = 1

A power-up takes 795 cycles (0.8 us) from the edge that takes ``pwr_good``. The commit follows whatever the comparison found.

Power-down
----------

The manager lowers ``pwr_req`` and keeps VDD_ARR on. Cycle 0 is the edge that takes ``pwr_req`` = 0.

.. list-table::
   :header-rows: 1

   * - cycle
     - state
     - what happens
   * - 0
     - ``ON``
     - ``pwr_req`` = 0 enters the synchronizer
   * - 2
     - ``CLOSE``
     - edge stages stop: outside inbound ready at 0 and no word passes between a stage and its tile; a word held in an outbound skid is still offered outside
   * - 3
     - ``CLOSE``
     - both clamp enables asserted, every tile output held at 0
   * - 4
     - ``DOWN``
     - tile reset asserted, seen by the tiles at edges 5 to 12; edge stages cleared at edge 5, so a word that the outside has not taken by then is dropped
   * - 12
     - ``OFF``
     - tile clocks stopped after edge 12, ``pwr_ack`` = 0; VDD_ARR may be cut

Reload
------

Software asks for a reload by writing 1 to bit 0 of ``CTRL`` while the sequencer is in ``ON``. It enters ``CLOSE`` at cycle 0, closes the clamps at 1 and enters ``DOWN`` at 2, with the tile clocks running. ``RESET`` follows at 10 and the steps of a power-up from its ``RESET`` row, so ``ON`` returns at cycle 803. ``pwr_ack`` stays at 1 and the manager does nothing. The boundary channels stop for those 803 cycles, and words held in the edge stages at cycle 3 are dropped. An image write while the ring load runs is refused with ``PSLVERR``.

Loss of ``pwr_good``
--------------------

Cycle 0 is the edge that takes ``pwr_good`` = 0 in any state but ``OFF``, ``WAIT_GOOD`` and ``DOWN``. At cycle 2 the sequencer enters ``DOWN``: both clamp enables and the tile reset are asserted, the edge stages stop and ``pwr_ack`` falls. The edge stages are cleared at cycle 3. At 10 it enters ``OFF`` and stops the tile clocks. With ``pwr_req`` still 1 it enters ``WAIT_GOOD`` at 11 and powers up again as above once ``pwr_good`` returns, loading the tiles from the image as it stands. A fall in ``DOWN`` lowers ``pwr_ack`` at cycle 2 and cancels a reload, which then ends in ``OFF``. ``DOWN`` keeps its count. A fall in ``OFF`` or ``WAIT_GOOD`` changes nothing. The clamp enable registers take the synchronized ``pwr_good`` themselves, so they hold every clamp closed while it is low.

The clamps close at cycle 2, so tile outputs reach the top for up to three cycles after the pin falls, four if the first edge misses it. ``pwr_good`` must therefore fall at least four cycles before VDD_ARR leaves its range.

Other events
------------

A fall of ``pwr_req`` during a power-up breaks the four-phase rule. The sequencer acts on it at once and enters ``CLOSE`` two cycles later, then ``DOWN`` and ``OFF``. A fall of ``pwr_req`` during a reload is allowed, since ``pwr_ack`` is 1, and the reload ends in ``OFF`` with ``pwr_ack`` falling there. At the edge at which a ``clk`` domain reset acts (Interface specification, section Cluster, Resets) the sequencer enters ``OFF``, the clamps close, the edge stages are cleared and ``pwr_ack`` falls, and the tile clocks stop after that edge. The tiles keep their state until the ``RESET`` step of the next power-up.

Rules for the manager
---------------------

* Keep VDD_ARR off and ``pwr_good`` low from chip power-on until ``rst_n`` has been held for its minimum length with ``clk`` running and has risen.
* Change ``pwr_req`` only while ``pwr_ack`` equals it.
* Drive ``pwr_good`` to 1 only while VDD_ARR is within its range, and lower it at least four ``clk`` cycles before the rail leaves that range.
* Cut VDD_ARR only while ``pwr_req`` and ``pwr_ack`` are both 0.
* Read ``pwr_ack`` = 0 with ``pwr_req`` = 1, after ``pwr_ack`` had been 1, as a lost array: keep ``pwr_req`` at 1 and restore the rail and ``pwr_good``.
* Keep ``test_mode`` at 0 outside scan test, since it opens every clamp and runs the tile clocks whatever the sequencer's state.
