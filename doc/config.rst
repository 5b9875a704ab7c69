Step configuration and clock crossings
======================================

``osu_config`` holds the APB register file in the ``pclk`` domain and carries a step start to the ``clk`` domain
and the end of a step back. A start crosses as a four-phase request and acknowledge, with the step registers as
qualified data. The step-done status and its error count cross back the same way, and ``BUSY`` crosses as a level.
Each side also tells the other whether it is out of reset, as a level of its own, so that a reset of one domain
alone never looks like an event to the other. The registers seen by software are defined in ``doc/interface.rst``
(Registers, Step control, Resets). This note gives how the unit implements them.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 59

   * - port
     - dir
     - width
     - domain
     - function
   * - ``pclk``
     - in
     - 1
     -
     - APB clock
   * - ``presetn``
     - in
     - 1
     - pin
     - ``pclk`` domain reset, synchronized inside (``u_preset_sync``)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address; bits 1:0 are not read
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data in the access phase of a read, 0 there for an address not listed
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - the output of ``u_preset_sync``, so low from the fall of ``presetn`` to the third ``pclk`` edge after it
       rises
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - error response in the access phase
   * - ``clk``
     - in
     - 1
     -
     - main clock
   * - ``rst``
     - in
     - 1
     - ``clk``
     - the top's registered synchronous reset, active high
   * - ``rst_n``
     - in
     - 1
     - pin
     - ``clk`` domain reset pin, synchronized into ``pclk`` inside (``u_clk_reset_sync``)
   * - ``step_idle``
     - in
     - 1
     - ``clk``
     - no step is running
   * - ``step_done``
     - in
     - 1
     - ``clk``
     - one-cycle pulse at the end of a step
   * - ``step_errors``
     - in
     - 16
     - ``clk``
     - error count, stable from ``step_done`` until the next start
   * - ``start``
     - out
     - 1
     - ``clk``
     - one-cycle pulse; ``const_q``, ``first_q`` and ``num_q`` hold the step's values in the same cycle
   * - ``const_q``
     - out
     - 320
     - ``clk``
     - constants, cfg index ``i`` in bits ``32i+31:32i``
   * - ``first_q``
     - out
     - 18
     - ``clk``
     - ``FIRST_CHUNK`` of the step
   * - ``num_q``
     - out
     - 19
     - ``clk``
     - ``NUM_CHUNKS`` of the step

The unit contains ``osu_apb_regs`` (``pclk``), ``osu_cdc_start`` and ``osu_cdc_done`` (``clk``), two
``osu_reset_sync`` and eight ``osu_sync2``. Only the six flops of the two reset synchronizers have an asynchronous
clear. Every other flop resets synchronously or is pure data.

Register access
---------------

Every access completes in its first access cycle. The address, the direction and bit 0 of the write data are
registered at the end of every ``pclk`` cycle, so in the access phase ``apb_prdata`` and ``apb_pslverr`` come from
registers and no input reaches an output in the same cycle. The 5 ns input and output budgets of the APB ports
would leave nothing for such a path. A write takes effect at the edge that ends its access phase, and the refusal
that ``apb_pslverr`` shows in that cycle is the one the write obeys.

Beyond ``doc/interface.rst`` the register file does the following:

- A write to ``ID`` or ``ERRORS`` is ignored without an error.
- A write to ``CTRL`` with bit 0 low has no effect and no error.
- ``STATUS`` writes act only on ``DONE`` (bit 2) and ``CANCELLED`` (bit 4). A flag that is set at the same edge as
  it is written with 1 stays set.
- ``ERRORS`` is cleared by ``presetn`` and loaded when ``DONE`` is set.
- The ``START`` range check refuses ``FIRST_CHUNK + NUM_CHUNKS > 2^18``, so a step may end at the last chunk.

Step start
----------

The ``pclk`` side holds ``PENDING`` and a request line ``req_q``. A ``START`` that is not refused sets both at the
edge of the write. While ``PENDING`` is high the step registers can't be written, so they are stable whenever the
request is high. A new request is raised only once the acknowledge of the one before has fallen.

The ``clk`` side takes the request when all of these hold: the synchronized request is high, its own acknowledge is
low, it is ready after its last reset, the ``pclk`` side is ready, ``step_idle`` is high and no step it started is
still running. The take is registered (``take_q``). One cycle later ``start`` pulses and the constants,
``FIRST_CHUNK`` and ``NUM_CHUNKS`` are copied into ``const_q``, ``first_q`` and ``num_q``. The acknowledge rises one
cycle after that and stays high until the request falls. ``PENDING`` clears when the ``pclk`` side sees the
acknowledge.

A start is taken at least three ``clk`` edges after the request rises, and the step registers were last written at
least two ``pclk`` cycles before that, because a ``START`` is an APB transfer of its own.

Normal start, as seen at the two clocks:

#. ``pclk`` edge 0: the ``START`` write ends, ``PENDING`` and ``req_q`` rise.
#. ``clk`` edges 1 and 2 after it: the request passes ``u_start_req_sync``.
#. Next ``clk`` edge: ``take_q`` and the ``clk`` side's busy level rise.
#. Next ``clk`` edge: ``start`` pulses with the step's values.
#. Next ``clk`` edge: the acknowledge rises.
#. Two or three ``pclk`` edges later: ``PENDING`` and ``req_q`` fall and ``BUSY`` reads 1.

Step done and BUSY
------------------

A ``step_done`` pulse, while the ``pclk`` side is ready and no request is in progress, copies ``step_errors`` into
a ``clk`` register and raises the done request. The ``pclk`` side sets ``DONE``, loads ``ERRORS`` from that register
and raises its acknowledge at the same edge. The request falls when the acknowledge is seen, and the acknowledge
falls when the request is seen low. The round trip is at most about 66 ns (three ``pclk`` and three ``clk`` cycles
each way). A step takes at least 128 cycles, because it needs 128 state-in beats, so a second ``step_done`` never
meets a request in progress.

The ``clk`` side keeps a busy level from the take until the cycle after ``step_done``. It crosses through
``u_busy_sync`` and one more ``pclk`` register, so ``BUSY`` lags by up to three ``pclk`` cycles. The level rises one
``clk`` cycle before the start acknowledge and falls one ``clk`` cycle after the done request rises. Whenever the
acknowledge or the request is sampled by ``pclk``, the busy level has been stable for a whole ``clk`` period, so
software never reads ``PENDING`` and ``BUSY`` both low while a start is taken, nor ``BUSY`` low before ``DONE``.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 13 8 38

   * - signal (source register)
     - from
     - to
     - scheme
     - depth
     - qualifier or note
   * - ``u_apb_regs.req_q``
     - pclk
     - clk
     - synchronizer
     - 2
     - start request
   * - ``u_apb_regs.seen_q``
     - pclk
     - clk
     - synchronizer
     - 2
     - ``pclk`` has seen the ``clk`` domain down and its request is low
   * - ``u_apb_regs.ready_q``
     - pclk
     - clk
     - synchronizer
     - 2
     - ``pclk`` domain is out of reset and its done receiver is clear
   * - ``u_apb_regs.ack_q``
     - pclk
     - clk
     - synchronizer
     - 2
     - done acknowledge
   * - ``u_apb_regs.constants``, ``first_q``, ``num_q``
     - pclk
     - clk
     - qualified
     -
     - loaded by ``u_cdc_start.take_q``, which follows from ``u_start_req_sync``; stable while the request is high
   * - ``u_cdc_start.ack_q``
     - clk
     - pclk
     - synchronizer
     - 2
     - start acknowledge
   * - ``u_cdc_start.ready_q``
     - clk
     - pclk
     - synchronizer
     - 2
     - ``clk`` side ready after its reset
   * - ``u_cdc_start.busy_q``
     - clk
     - pclk
     - synchronizer
     - 2 + 1
     - ``BUSY`` level
   * - ``u_cdc_done.req_q``
     - clk
     - pclk
     - synchronizer
     - 2
     - done request
   * - ``u_cdc_done.errors``
     - clk
     - pclk
     - qualified
     -
     - loaded into ``ERRORS`` on the synchronized done request; stable until the acknowledge is seen
   * - ``presetn``
     - pin
     - pclk
     - reset
     - 3
     - ``u_preset_sync``
   * - ``rst_n``
     - pin
     - pclk
     - reset
     - 3
     - ``u_clk_reset_sync``; the top holds the ``clk`` domain's own synchronizer

The output of ``u_clk_reset_sync`` asserts asynchronously. One ``pclk`` flop (``clk_down``) samples it together with
the synchronized ``clk`` ready level, and only ``clk_down`` is read by other logic. It has a full 10 ns period to
settle, so ``PENDING`` and ``CANCELLED`` can't disagree after a reset.

Sign-off entries
~~~~~~~~~~~~~~~~

``signoff/osu_top.toml`` needs these entries. Names assume the instance ``u_config`` in ``osu_top`` and must be
checked against the final netlist's names.

.. code-block:: toml

   [[crossing]]
   scheme = "reset"
   from = ["rst_n", "presetn"]
   reason = "reset pins; each reaches only osu_reset_sync chains (u_rst_sync, u_config.u_clk_reset_sync, u_config.u_preset_sync)"

   [[crossing]]
   scheme = "synchroniser"
   from = ["u_config.u_apb_regs.req_q", "u_config.u_apb_regs.seen_q", "u_config.u_apb_regs.ready_q", "u_config.u_apb_regs.ack_q"]
   reason = "pclk to clk handshake levels, each into its own osu_sync2"

   [[crossing]]
   scheme = "synchroniser"
   from = ["u_config.u_cdc_start.ack_q", "u_config.u_cdc_start.ready_q", "u_config.u_cdc_start.busy_q", "u_config.u_cdc_done.req_q"]
   reason = "clk to pclk handshake and status levels, each into its own osu_sync2"

   [[crossing]]
   scheme = "qualified"
   from = ["u_config.u_apb_regs.constants", "u_config.u_apb_regs.first_q", "u_config.u_apb_regs.num_q"]
   reason = "step registers, not writable while PENDING; loaded in clk by take_q, which follows from u_start_req_sync"

   [[crossing]]
   scheme = "qualified"
   from = ["u_config.u_cdc_done.errors"]
   reason = "error count held from the done request until its acknowledge; loaded in pclk on the output of u_done_req_sync"

``apb_paddr[1:0]`` is not read, so the structure check needs an ``[[allow]]`` of ``unread_input`` for it, with the
reason that ``doc/interface.rst`` ignores those bits.

Timing constraints
~~~~~~~~~~~~~~~~~~

``clk`` and ``pclk`` are asynchronous. Every path between them, in either direction, is bounded rather than cut:
``set_max_delay 937.5 -ignore_clock_latency`` (one ``clk`` period) with ``set_false_path -hold``, in both modes. The
bound covers each first synchronizer stage and the qualified data. The step registers are stable for at least three
``clk`` periods before ``const_q``, ``first_q`` and ``num_q`` load them, and the held error count for at least two
``pclk`` periods before ``ERRORS`` loads it.

The handshakes rest on three relations between the ``pclk`` period ``Tp`` and the ``clk`` period ``Tc``. Each
crossing takes at most ``Tc`` of wire and logic and two edges of its synchronizer, so a level is seen at most
``3*Tc`` (``3*Tp`` into ``pclk``) after it changes.

- ``presetn`` clears the step registers one ``pclk`` period after ``req_q`` falls. A take that saw the request just
  before it fell copies them at most ``4*Tc`` after the fall (three to see it low, one from ``take_q`` to the copy),
  so ``Tp > 4*Tc``.
- A ``START`` request rises at least ``Tp`` after ``seen_q`` falls, and must come later than the fall of ``seen_q``
  is seen in ``clk``, which needs ``Tp > 3*Tc``.
- The done round trip, ``6*Tp + 6*Tc`` at most, must end before the next ``step_done``, at least 128 cycles later,
  so ``Tp <= 20*Tc``.

The crossings are therefore specified for ``4*Tc < Tp <= 20*Tc``, that is 3.75 ns to 18.75 ns at ``Tc`` = 0.9375
ns. At the 10 ns of ``pclk`` the margins are 6.25 ns and 54 ns.

Resets
------

Both resets
~~~~~~~~~~~

After both resets the ``clk`` side is not ready, so ``CLK_RESET`` reads 1 and ``START`` is refused. The ready
exchange below then runs once, and ``CLK_RESET`` falls about four ``pclk`` cycles after both domains are out of
reset.

rst_n alone
~~~~~~~~~~~

The ``clk`` side clears its request and acknowledge state, its busy level and its ready flag with ``rst``. The ready
flag stays low as a level until the ``pclk`` side confirms that it has seen the reset. A short ``rst_n`` pulse can
fall between two ``pclk`` edges, so the ``pclk`` side never has to sample the pulse itself. Sequence for a 5 ns pulse
with a start pending:

#. ``rst_n`` falls. ``u_clk_reset_sync`` clears at once; ``u_rst_sync`` in the top clears ``rst_n_sync``.
#. Next ``pclk`` edge: ``clk_down`` rises, so ``CLK_RESET`` reads 1.
#. Next ``pclk`` edge: ``PENDING`` and ``req_q`` clear, ``CANCELLED`` is set, and ``seen_q`` rises. ``seen_q`` is
   high only at edges where ``req_q`` is already low.
#. ``rst`` has meanwhile risen and fallen. The ``clk`` side leaves reset with its ready flag low and takes nothing.
#. The ``clk`` side sees ``seen_q`` high and the request low, and sets its ready flag.
#. Three ``pclk`` edges after ``rst_n`` rose, ``u_clk_reset_sync`` releases. Once the ready flag has crossed,
   ``clk_down`` falls, then ``seen_q``. ``CLK_RESET`` reads 0 only when both are low.

With a 100 ns pulse the order is the same, and the ``clk`` side simply leaves reset after ``seen_q`` has risen.

If the ``clk`` side had taken the start before the reset and the acknowledge had not yet crossed, the start is still
cancelled on the ``pclk`` side, and the step it began is abandoned by the reset. It is never taken a second time,
because the ``clk`` side becomes ready only with the request low.

A ``START`` is accepted only after ``CLK_RESET`` has been low for a whole ``pclk`` cycle. Its request therefore
rises at least one ``pclk`` period after ``seen_q`` falls, which is longer than the synchronizer delay into ``clk``.
A ``clk`` side that leaves a later reset can't see a stale ``seen_q`` together with a request that is about to be
cancelled.

A step running at the reset is abandoned, so ``DONE`` is not set and ``BUSY`` falls. ``DONE`` events are blocked
while ``clk_down`` is high. Register values are kept.

presetn alone
~~~~~~~~~~~~~

The ``clk`` side is not reset. A running step goes on with the values it took, and ``BUSY`` follows it.

#. ``presetn`` falls. ``u_preset_sync`` clears at once, so ``apb_pready`` falls.
#. First ``pclk`` edge in reset: ``PENDING``, ``req_q``, ``DONE``, ``CANCELLED``, ``ERRORS`` and the ``pclk`` ready
   flag clear. The step registers are kept at this edge because ``req_q`` was high before it.
#. Second ``pclk`` edge: the step registers clear. The ``clk`` side saw the request fall at least 7 ns earlier.
#. The ``clk`` side sees the ``pclk`` ready flag low. It drops its done request and clears its start acknowledge.
#. Three ``pclk`` edges after ``presetn`` rose, ``apb_pready`` rises. The ``pclk`` ready flag is set at the next edge
   at which the synchronized done request is low, and reaches ``clk`` two ``clk`` edges later.

A start pending when ``presetn`` falls is withdrawn. If the ``clk`` side was taking it in the first ``pclk`` cycle
of the reset, it is taken once with the values written before the reset, and ``BUSY`` shows it. A start never
arises from ``presetn``.

A step that ends while the ``pclk`` side is in reset, or before its ready flag has reached ``clk``, does not set
``DONE``, and ``BUSY`` shows its end. An APB transfer started in the first ``pclk`` cycle after ``presetn`` rises
waits in its access phase until ``apb_pready`` rises, then completes normally.

Decisions
---------

- ``osu_sync2`` has no reset. A synchronous reset would put a gate in front of the first stage, and the chain would
  no longer be a plain synchronizer. Each chain is flushed within two edges, and every reset lasts at least three.
- The ``presetn`` view in ``clk`` is the ``pclk`` ready flag through ``u_pclk_ready_sync``, with synchronous
  assertion. We use no second reset synchronizer for ``presetn`` in ``clk``, because the ``clk`` domain is not reset
  by ``presetn``, and an asynchronously asserted clear would reach handshake flops that are running.
- The ``pclk`` side sees ``rst_n`` through ``u_clk_reset_sync`` as well as through the ``clk`` ready level. The
  reset synchronizer makes ``CLK_RESET`` rise at the next ``pclk`` edge, so a ``START`` during ``rst_n`` is refused
  instead of accepted and then cancelled. The ready level alone would already give the right outcome.
- A take is registered before ``start`` and the copy, which keeps the take logic off the 357 load enables within the
  0.94 ns period.
- ``const_q``, ``first_q``, ``num_q`` and the held error count are pure data with no reset.
- The done request is not repeated. A ``step_done`` that meets a request in progress would be lost, which the step
  length rules out.

Verification
------------

``tests/config/osu_config_tb.v`` is a unit testbench. It models the top's ``clk`` reset (``osu_reset_sync`` and
one register) and a step control that runs a set number of cycles and reports an error count made from its
constants. A monitor checks that every ``start`` answers an open request, with that request's values, while
``step_idle`` is high. ``make -C tests/config test`` runs it with Verilator, and ``test-icarus`` with Icarus (four
states), each at pclk offsets of 0, 130, 290, 470, 610, 800, 3300 and 7100 ps.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - checked
   * - power-up
     - ``CLK_RESET`` falls; outputs known; ``ID``, ``CTRL``, ``STATUS``, ``ERRORS``
   * - register access
     - read back, masks of ``FIRST_CHUNK`` and ``NUM_CHUNKS``, address bits 1:0, unlisted addresses, writes to
       ``ID`` and ``CTRL``
   * - ``START`` refused
     - ``NUM_CHUNKS`` of 0, range above 2^18, while ``PENDING``, while ``CLK_RESET``; range exactly 2^18 accepted
   * - start while busy
     - held, ``START`` and register writes refused while ``PENDING``, taken once after ``step_idle`` rises late
   * - ``presetn`` alone in mid-step
     - with a start outstanding and with none: registers cleared, step continues, ``DONE`` and ``ERRORS`` at its
       end, no start
   * - ``presetn`` across a step's end
     - four placements, 20 to 2 cycles before ``step_done``: ``DONE`` clear; the next step sets ``DONE``
   * - ``rst_n`` alone with a start pending
     - 5 ns and 100 ns pulses: ``CANCELLED``, no start within 2 us, no ``DONE``
   * - ``rst_n`` just after a start is taken
     - twelve delays from 0.4 to 29 ns, both pulse widths: exactly one start, never a second
   * - ``rst_n`` alone with none pending
     - no event; ``START`` refused during and just after the reset, accepted once ``CLK_RESET`` falls
   * - first cycle after a reset
     - a transfer issued in the first ``pclk`` cycle after ``presetn`` rises, and one in the first cycle with
       ``apb_pready`` high
