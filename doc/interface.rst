Deggendorf-OSU interface
========================

Deggendorf-OSU applies one Adam step to every element of its shard of the optimizer state. Gradients arrive from
the scale-up link as 256-bit flits, state streams in and out over 512-bit valid/ready ports to the HBM fabric, and
the updated BF16 weights leave as 256-bit all-gather flits. This note gives what is seen at the ports and registers,
fully enough to verify the block from. The arithmetic of one element is defined in the specification
(section Arithmetic); here it is only named ``update``.

Clocks are ``clk`` (0.9375 ns) for everything but the register file and ``pclk`` (10 ns, asynchronous to ``clk``)
for the APB register file. The crossings between them are specified for a ``pclk`` period of more than 4 and at most
20 ``clk`` periods (derived in the note on step configuration and clock crossings, section Timing constraints). A
cycle below is a ``clk`` cycle unless it says otherwise.

Terms
-----

We use these terms throughout.

- An element is 64 bits: FP32 master weight ``w`` in bits 31:0, BF16 first moment ``m`` in bits 47:32 and BF16
  second moment ``v`` in bits 63:48. Elements are numbered by their shard offset ``e`` (28 bits).
- A flit with offset ``F`` carries the gradients of elements ``16F`` to ``16F+15``, element ``16F+i`` in bits
  ``16i+15:16i``.
- A state beat with offset ``S`` carries elements ``8S`` to ``8S+7``, element ``8S+i`` in bits ``64i+63:64i``.
- A chunk is 1024 elements, that is 64 flits or 128 beats. Chunk ``k`` holds flits ``64k`` to ``64k+63``, so the
  chunk of a flit is ``grad_offset[23:6]``.
- A step updates chunks ``FIRST`` to ``FIRST+NUM-1``, as loaded into the registers ``FIRST_CHUNK`` and
  ``NUM_CHUNKS``.
- The window is eight consecutive chunks ``B`` to ``B+7`` whose state is, or may be, resident. ``B`` is ``FIRST``
  when the step starts and rises by one each time chunk ``B`` retires.

Ports
-----

The handshake outputs of the ``clk`` domain (``grad_credit``, ``grad_active``, ``ag_valid``, ``ag_active``,
``st_in_ready``, ``st_active`` and ``st_out_valid``) are forced low combinationally while ``rst_n`` is low and
stay low until the logic behind them leaves reset. ``apb_pready`` is likewise low while ``presetn`` is low. So no
port accepts or offers a transfer while the logic behind it is in reset, from the first cycle of the reset.

.. list-table:: Top ports
   :header-rows: 1
   :widths: 22 6 7 65

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - main clock, rising edge
   * - ``rst_n``
     - in
     - 1
     - ``clk`` domain reset, active low, asynchronous assertion; synchronized inside (3 stages)
   * - ``pclk``
     - in
     - 1
     - APB clock, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - ``pclk`` domain reset, active low, asynchronous assertion; synchronized inside (3 stages)
   * - ``grad_valid``
     - in
     - 1
     - a gradient flit is on ``grad_data`` and ``grad_offset`` in this cycle
   * - ``grad_data``
     - in
     - 256
     - sixteen BF16 gradients
   * - ``grad_offset``
     - in
     - 24
     - flit offset ``F`` in the shard
   * - ``grad_credit``
     - out
     - 1
     - each cycle high returns one flit credit to the sender
   * - ``grad_active``
     - out
     - 1
     - high when the gradient link is up (see Link reset handshake)
   * - ``ag_valid``
     - out
     - 1
     - an all-gather flit is on ``ag_data`` and ``ag_offset`` in this cycle
   * - ``ag_data``
     - out
     - 256
     - sixteen BF16 updated weights, in flit order
   * - ``ag_offset``
     - out
     - 24
     - the offset ``F`` of the gradient flit that the weights belong to
   * - ``ag_credit``
     - in
     - 1
     - each cycle high returns one transmit-queue credit to the block
   * - ``ag_active``
     - out
     - 1
     - high when the all-gather link is up
   * - ``st_in_valid``
     - in
     - 1
     - valid of the state-in stream; may rise and fall in any cycle
   * - ``st_in_ready``
     - out
     - 1
     - ready of the state-in stream; a beat is taken at an edge where both are high
   * - ``st_in_data``
     - in
     - 512
     - eight elements of the next beat of the step, in shard order
   * - ``st_active``
     - out
     - 1
     - high when the state-in stream is up (see State stream reset)
   * - ``st_out_valid``
     - out
     - 1
     - valid of the state-out stream
   * - ``st_out_ready``
     - in
     - 1
     - ready of the state-out stream; a beat leaves at an edge where both are high
   * - ``st_out_data``
     - out
     - 512
     - eight updated elements
   * - ``st_out_offset``
     - out
     - 25
     - beat offset ``S`` of ``st_out_data``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB4 control (no ``pprot``, no ``pstrb``)
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``
     - out
     - 1
     - high outside reset: every access completes in its first access phase
   * - ``apb_pslverr``
     - out
     - 1
     - error response (see Registers)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; held low in functional mode
   * - ``scan_in``
     - in
     - 45
     - scan chain inputs
   * - ``scan_out``
     - out
     - 45
     - scan chain outputs

Scan chains ``4s+c`` (``s`` = 0 to 7, ``c`` = 0 to 3) are chain ``c`` of slice ``s``, taken to the top ports
unchanged. Chains 32 to 43 are the top's ``clk`` domain chains and chain 44 its ``pclk`` domain chain.

Normal operation
----------------

A step runs as follows.

1. Software writes the constants, ``FIRST_CHUNK`` and ``NUM_CHUNKS``, then writes ``CTRL.START``. The start is
   taken by the ``clk`` domain when no step is running (see Step control). ``STATUS.BUSY`` then reads 1.
2. The HBM fabric streams the state of chunks ``FIRST`` to ``FIRST+NUM-1`` on ``st_in``, beat offset ``128*FIRST``
   first and in shard order, ``128*NUM`` beats in all. ``st_in`` carries no offset: the n-th beat taken after the
   start is beat offset ``128*FIRST + n``.
3. The link sends the step's gradient flits, one for each flit offset of the step, in any order within the sender
   rule below, each when it holds a credit.
4. For each flit taken, the block emits two state-out beats (offsets ``2F`` and ``2F+1``, elements of the flit in
   order) and one all-gather flit (offset ``F``). Outputs leave in the order in which the flits leave the flit
   buffer.
5. The step is done when every chunk has retired and the last state-out beat and the last all-gather flit have left
   the block. ``STATUS.BUSY`` then reads 0, ``STATUS.DONE`` is set and ``ERRORS`` holds the step's error count.

Every element gets exactly one ``update`` per step, so the results do not depend on the order of flits or beats.

Gradient link
-------------

The sender holds credits. It may drive ``grad_valid`` high in a cycle only while it holds a credit, and each flit
costs one. The block holds a 16-entry flit buffer, in order.

- Credits. When ``grad_active`` rises, the block returns 16 credits as 16 cycles of ``grad_credit``. After that it
  returns one credit for each flit that leaves the buffer, whether dispatched or dropped, and ``grad_credit`` is
  high for at most one cycle for each credit.
- Sender rule. A flit of chunk ``k`` must not be sent before every flit of every chunk up to ``k-8`` of the step has
  been sent. Within that rule flits may come in any order. A flit is sent once per step. Every flit of a step is sent
  before any flit of the next step, so a flit of the next step reaches the head of the buffer only after the running
  step's last dispatch. A copy sent after the last flit of its step is taken as a flit of the next step.
- Head of the buffer. While no step is running, flits are held in the buffer, unchecked and not credited. Once a
  step runs, the flit at the head with chunk ``k`` is treated as follows.

  .. list-table::
     :header-rows: 1
     :widths: 40 60

     * - head flit
       - outcome
     * - ``B <= k <= B+7``, its two state beats taken, first flit for its offset in the step
       - dispatched over two cycles, then credited
     * - ``B <= k <= B+7``, a state beat still missing
       - waits at the head
     * - ``B+8 <= k <= B+15``, ``k < FIRST+NUM``
       - waits at the head until the window reaches ``k``
     * - ``k < B``, ``k >= B+16``, ``k < FIRST`` or ``k >= FIRST+NUM``
       - error: dropped and credited, counted in ``ERRORS``
     * - a second flit for one offset in one step, at the head before the step's last dispatch
       - error: dropped and credited, counted in ``ERRORS``

  A flit that is dropped does not count as the first flit for its offset, so a later legal flit for that offset is
  dispatched. Once the running step has dispatched its last flit, the flits behind it are held unchecked until the
  next step starts.

- Dispatch. A dispatched flit leaves the buffer in two cycles (elements 0 to 7, then 8 to 15). One flit leaves
  every two cycles at most, and only while the egress advances (see Back-pressure).
- Overflow. A flit offered while the buffer is full breaks the credit rule. It is dropped, not credited, and counted
  in ``ERRORS``. The buffer is judged full by the state after the first edge from the one that samples the flit. A
  flit offered while 16 are held is therefore taken and credited like any other if the head leaves at that edge.
- A flit offered while ``grad_active`` is low is ignored and not counted.

All-gather link
---------------

The block holds transmit-queue credits and sends an all-gather flit only while it holds one. Its count is cleared in
reset. When ``ag_active`` rises the queue grants its free entries by pulses on ``ag_credit``; later pulses return
one credit each. ``ag_credit`` while ``ag_active`` is low is ignored. The block never holds more than 255 credits;
further pulses are ignored.

State streams
-------------

A state-in beat is taken (``st_in_ready`` high) only when a step runs, not all of the step's beats have been taken,
the beat's chunk lies in the window (its slot was freed by the chunk eight below), and every slice can take a write.

A state-out beat is offered on ``st_out`` with ``st_out_offset``; it leaves at an edge where ``st_out_ready`` is
high. ``st_out_valid`` stays high and ``st_out_data`` and ``st_out_offset`` stay stable until the beat leaves.
While ``st_out_valid`` is low, ``st_out_data`` and ``st_out_offset`` carry no beat. Their registers have no reset,
so they are unknown after power-up until the first beat.
All-gather flits likewise wait for a credit, and ``ag_valid`` is high for exactly one cycle per flit.

Back-pressure
-------------

When the egress runs short of room (``st_out_ready`` low for a while, or no all-gather credits), dispatch stops and
the slice pipelines stop. Beats and flits already in flight are kept, and none is lost or repeated. Dispatch
resumes when room returns.

Latency and throughput
----------------------

With state resident, empty buffers and credits available, a flit whose ``grad_valid`` is sampled at edge ``t``
appears on ``ag_valid`` at edge ``t+L`` with ``L`` at most 28 (27 in this design).

At steady state the block takes one flit every two cycles and updates eight elements per cycle, while
``st_in_valid`` and ``st_out_ready`` stay high and all-gather credits are available. Full rate also needs the sender
to keep within four chunks (a flit of chunk ``k`` only after every flit of chunk ``k-4`` has been sent). At the
sender rule's full span of eight chunks the rate falls to about two thirds. The state of chunk ``k`` can enter only
after chunk ``k-8`` retires and then takes 128 cycles, so with more chunks open its flits reach the head first and
block the flits behind them. No data is lost and nothing hangs.

The 16 credits cover a credit loop of 32 cycles at that rate. Full rate needs each flit to be sampled at most 26
edges after the edge that samples the credit it answers (review finding E7).

Registers
---------

The register file is in the ``pclk`` domain. Accesses take no wait state. An access to an address not listed
returns ``pslverr`` and has no effect; reads of it return 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - address
     - name
     - access
     - function
   * - 0x000
     - ``ID``
     - RO
     - 0x05D0_0001
   * - 0x004
     - ``CTRL``
     - WO
     - bit 0 ``START``: request a step start (see Step control). Reads return 0.
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - bit 0 ``BUSY``, bit 1 ``PENDING``, bit 2 ``DONE`` (W1C), bit 3 ``CLK_RESET``, bit 4 ``CANCELLED`` (W1C)
   * - 0x00C
     - ``ERRORS``
     - RO
     - bits 15:0: flits dropped as errors in the last completed step
   * - 0x010
     - ``BETA1``
     - RW
     - FP32 ``b1``
   * - 0x014
     - ``OM_BETA1``
     - RW
     - FP32 ``1-b1``
   * - 0x018
     - ``BETA2``
     - RW
     - FP32 ``b2``
   * - 0x01C
     - ``OM_BETA2``
     - RW
     - FP32 ``1-b2``
   * - 0x020
     - ``C1``
     - RW
     - FP32 ``lr/(1-b1^t)``
   * - 0x024
     - ``C2``
     - RW
     - FP32 ``1/(1-b2^t)``
   * - 0x028
     - ``EPS``
     - RW
     - FP32 ``eps``
   * - 0x02C
     - ``DECAY``
     - RW
     - FP32 ``1-lr*wd``
   * - 0x030
     - ``SEED``
     - RW
     - seed of the stochastic rounding
   * - 0x034
     - ``STEP``
     - RW
     - step number ``t``
   * - 0x038
     - ``FIRST_CHUNK``
     - RW
     - bits 17:0: first chunk of the step
   * - 0x03C
     - ``NUM_CHUNKS``
     - RW
     - bits 18:0: number of chunks in the step

All RW registers reset to 0 on ``presetn``. Unused bits read 0.

``STATUS`` bits:

- ``BUSY`` is high while a step runs in the ``clk`` domain (synchronized to ``pclk``, so it lags by up to three
  ``pclk`` cycles). Before ``clk`` has run in reset, ``BUSY`` is unknown.
- ``PENDING`` is high from a ``START`` write until the ``clk`` domain has taken the start or it is cancelled.
- ``DONE`` is set when a step completes, and cleared by writing 1.
- ``CLK_RESET`` is high while the ``clk`` domain is in reset, or out of reset but not yet ready to take a start.
- ``CANCELLED`` is set when a pending start is cancelled by ``rst_n``, and cleared by writing 1.

Step control
------------

- A write of ``CTRL.START`` = 1 sets ``PENDING``. It is refused with ``pslverr`` (and has no effect) while
  ``PENDING`` is already high, while ``CLK_RESET`` is high, when ``NUM_CHUNKS`` is 0, or when
  ``FIRST_CHUNK + NUM_CHUNKS`` exceeds 2^18.
- While ``PENDING`` is high, writes to the registers 0x010 to 0x03C are refused with ``pslverr``, so the values that
  the start takes stay stable.
- The ``clk`` domain takes a pending start only when no step is running. A start written while a step runs is
  therefore held until that step is done, including its last state-out beat and all-gather flit; the running step's
  constants are not changed.
- Taking a start copies the constants into the slices and loads the window (``B`` = ``FIRST``), then sets ``BUSY``
  and clears ``PENDING``.

Resets
------

A pulse of either reset, of any length, is a full reset. ``rst_n`` alone clears the ``clk`` domain: the flit buffer,
the window, the pipelines and the egress. A running step is abandoned. ``grad_active``, ``ag_active`` and
``st_active`` fall at once, and every handshake output is low from the first cycle. In the ``pclk`` domain a pending
start is cancelled (``PENDING`` cleared, ``CANCELLED`` set) and ``CLK_RESET`` is high until the ``clk`` domain is
ready again. Register values are kept. The ``clk`` domain takes no start until the ``pclk`` domain has seen the
reset and cleared its request, whatever the length of the ``rst_n`` pulse, so a reset never repeats or makes up a
start.

``presetn`` alone clears the registers to 0 and leaves traffic running. A start that is pending when ``presetn``
falls is withdrawn (``PENDING`` and ``CANCELLED`` read 0 after the reset), unless the ``clk`` domain is already
taking it in the first ``pclk`` cycle of the reset, in which case it is taken once with the values written before. A running step continues with the constants
it took. A step that completes while the ``pclk`` domain is in reset, or within the synchronizer depth after, does not
set ``DONE``; ``BUSY`` shows its end. A start request never arises from ``presetn``.

Link reset handshake
--------------------

``grad_active``, ``ag_active`` and ``st_active`` are low in reset and for 32 cycles after the ``clk`` domain leaves
reset (the link round trip), then rise together.

- While ``grad_active`` is low the sender clears its credit count and sends nothing. The block returns its 16
  credits after ``grad_active`` rises.
- While ``ag_active`` is low the block's all-gather credit count is 0. When it rises the queue grants its free
  entries.
- State stream reset. While ``st_active`` is low the HBM fabric discards its state-in read stream and any beat it
  holds on ``st_in``. It restarts at the first beat of the next step that software starts. State-out beats in flight
  at the reset are lost, and the step is run again by software.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a prefetch write and an update read on one bank in one cycle
     - the read goes first; the write waits in the slice's write buffer. Not visible at the ports.
   * - an update read of an element whose state is still in the write buffer
     - the read takes the buffered state. Results are those of ``update`` on the beat's state.
   * - a flit of chunks ``B+8`` to ``B+15``
     - waits at the head of the buffer until the window reaches it; flits behind it wait too
   * - a duplicate before the step's last dispatch, a stale (``k < B``) or a far (``k >= B+16``) flit
     - dropped and credited, counted in ``ERRORS``, no output
   * - ``st_out_ready`` low or no all-gather credit while a flit is dispatched
     - the flit's second half and all results in flight are kept, dispatch stops, order is kept
   * - an APB access while the ``clk`` domain is in reset
     - completes normally; a ``START`` is refused with ``pslverr`` while ``CLK_RESET`` is high
   * - ``START`` while a step runs
     - held as ``PENDING`` and taken when the running step is done
   * - ``START`` while ``PENDING``
     - refused with ``pslverr``
   * - flits that arrive before the step that they belong to starts
     - held unchecked and uncredited at the head; checked once the start has loaded ``B``
   * - ``rst_n`` while a start is pending, short or long pulse
     - the start is cancelled exactly once, ``CANCELLED`` is set, no start follows
   * - a port in the cycle after ``rst_n`` rises
     - ``st_in_ready``, ``grad_credit``, ``ag_valid`` and ``st_out_valid`` stay low; the ``*_active`` outputs are
       low for 32 cycles
