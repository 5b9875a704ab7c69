Link, flit buffer and window
============================

The gradient link, the flit buffer and the head check live in ``osu_ingress``. The state-in port, the write
register to the slices and the window of eight slots live in ``osu_window``. Both sit in the spine and run on
``clk``. The behaviour seen at the ports is given in the interface note (sections Gradient link, State streams and
Link reset handshake). This note gives the structure behind it, the decisions we had to take and how they were
checked.

Gradient path
-------------

A flit is sampled into the edge registers at edge ``t`` and moves into the port register at ``t+1``. The edge
registers take the pins with no reset and no gate ahead of them, because they stand beside the pins in the north
edge strip, which holds no logic. ``link_active`` is delayed by one edge in ``link_late``, and the port register
takes a flit only with ``link_late`` high, so a flit still counts exactly when ``link_active`` is high in the cycle
that it is offered. If the buffer is empty the flit goes straight on into the head entry at ``t+2``, together with
the result of its head check. The first half of the flit is loaded into the dispatch register at ``t+3`` and the
second half at ``t+4``. The slices' 20 advance edges and the egress' 3 cycles then put its all-gather flit out at
``t+27``, inside the 28 cycles of the specification.

The flit buffer has 16 entries: the head entry and a 15-entry circular queue behind it. Every entry has its own
``osu_icg`` and is written only when it takes a flit. While the head entry is busy, flits from the port register go
into the queue, and the head entry reloads from the queue when it frees. A flit that arrives while all 16 entries
are full breaks the credit rule and is dropped without a credit.

The head entry is freed in one of two ways:

- dispatch, which takes two advance edges (elements 0 to 7, then 8 to 15), so one flit leaves every two cycles at
  most
- drop, which takes one cycle and raises one ``error`` pulse

Credits
-------

While ``link_active`` is low the ingress holds 16 credits owed and drives no pulse. When it rises, the owed
credits go out one per cycle on ``grad_credit``. After that one credit is owed for each flit that leaves the head
entry, dispatched or dropped. The owed count is five bits, because the sender's credits, the flits on the wire,
the flits held and the owed credits always add up to 16.

Error pulses are counted the same way, in an eight-bit count that saturates at 255, because a head drop and an
overflow can fall in one cycle.

Head check
----------

The head flit with offset ``F`` belongs to chunk ``k = F[23:6]``, slot ``k mod 8`` and flit ``F[5:0]`` of its
chunk. It is checked against the base ``B``, the chunks left in the step and the slot's state.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - condition
     - result
     - note
   * - ``k < B``, ``k >= B+16`` or ``k`` at or beyond the step's last chunk
     - drop
     - ``k < FIRST`` is always below ``B``
   * - ``B <= k <= B+7`` and the seen bit of ``F`` set
     - drop
     - duplicate
   * - ``B <= k <= B+7``, seen bit clear, slot beat count at least ``2*F[5:0]+2``
     - dispatch
     - once ``advance`` is high
   * - ``B <= k <= B+7``, a beat still missing
     - wait
     -
   * - ``B+8 <= k <= B+15``, within the step
     - wait
     - until the window reaches ``k``

The check runs a cycle ahead: the flags for the next head are computed from the window state of the current cycle
and registered with it. The queue head's offset has its own register for the same reason. Three copies of the check run in parallel, one each for the held head, the queue's head and
the port register, so the late head decision only selects a result. Because every flag is one cycle stale, we
checked which state changes it can miss:

- A beat count only grows while its chunk is in the window, and the base only grows, so a stale flag can only
  show a wait that has already turned into a dispatch.
- A seen bit is set at the edge where the first half is dispatched. The head entry holds that flit for one more
  cycle, so the next flit's flags already see it.
- A slot retires at one edge, where the base, the slot's beat count, its read count and its 64 seen bits all
  change together. A flit of the retiring chunk was dispatched already, so a stale check still drops it.

The flags do not depend on whether the head flit is dispatched in the same cycle, so the check never gives a stale
dispatch or drop.

The three offset registers also hold the flit's slot and its flit within the chunk as one-hot fields, decoded when
the register loads. The seen bit and the slot's beat count are then picked by AND-OR, because a select tree on the
offset puts a fanout of several hundred on its low bits. The chunk distance is split at bit 4 and compared with
``chunk - 16``, which comes from the registered offset, so no carry chain follows ``win_base``.

Updates to the seen bits are registered first and applied one edge late, so neither ``advance`` nor a window input
drives the 512 bits. The check reads the bits through the pending update: a slot cleared at the last edge (reset,
``step_start`` or retirement) reads as clear, and the flit whose first half went at the last edge reads as seen.
The check therefore sees exactly the bits that it saw with the bits updated at the edge itself.

Step boundaries
---------------

A flit is checked only while a step runs (``step_active`` and the window open) and while the step still has flits
to dispatch. The ingress loads ``64*NUM`` at ``step_start`` and counts down at each dispatch. Once the count
reaches zero the remaining flits wait at the head, unchecked and uncredited, until the next start loads ``B``.
Without this, a flit of the next step that reaches the head between the step's last dispatch and the retirement of
its last chunk is checked against the old window and dropped, and the next step never completes. The link model
found this case (see below).

A consequence is that a duplicate sent after the last flit of its step is checked against the next step. If the
next step covers its offset, it is dispatched there in place of the real flit, which is then dropped as the
duplicate. A flit carries only its offset, so no design can tell such a copy from an early flit of the next step,
which must be held. The sender rule therefore sends a flit once per step, and the interface takes a late copy as a
flit of the next step.

Window and state-in
-------------------

``st_in`` beats are taken in order. The n-th beat after ``step_start`` is beat ``n mod 128`` of chunk
``FIRST + n/128``, so the window keeps only a beat counter within the chunk, the chunk's slot, the number of
chunks that the next beat lies ahead of ``B``, and the number of chunks still to be taken.

A beat is written into the port register at an edge where ``st_in_valid`` and ``st_in_ready`` are both high. It
then moves to the write register, which drives ``wr_valid``, ``wr_addr`` and ``wr_data`` to every slice. The
write register raises ``wr_valid`` at an edge only when the AND of all ``wr_ready`` was high just before it, so
each slice takes the write at the next edge. A beat whose slices were not ready waits in the write register, and the
next beat waits in the port register. ``st_in_ready`` is registered. It is computed from the state after the coming
edge and is high only when all of these hold:

- ``link_active`` is high and the step's window is open
- not every beat of the step has been taken
- the next beat's chunk is below ``B+8``
- the port register will be free or will move on at the following edge

Each slot holds a beat count from 0 to 128. A beat is counted at the edge where it is presented to the slices.
The head check therefore sees the count one cycle later and the dispatch register loads one cycle after that, so
the write is always in the slice's write input register at least two edges before the read reaches S0.

A slot retires when all 64 reads of its chunk have passed S1. The window follows the second half of every
dispatched flit through two advance-gated token registers that match S0 and S1, and counts it in its slot at the
next edge. When the count of slot ``B mod 8`` reaches 64, ``win_retire`` is raised for one cycle. At that edge
``B`` rises, the slot's counts clear, the ingress clears the slot's seen bits, and the next chunk's beats may enter
the slot. Its first write reaches a slice no earlier than four edges later. ``window_done`` is raised when the
last chunk retires and is held until the next ``step_start``.

Resets
------

``rst`` clears both units. The credit count is held at 16 and the state-in port is closed while ``link_active`` is
low, and ``link_active`` rises 32 cycles after reset (the link round trip). A flit or beat offered in the cycle
after reset is ignored. A step in progress is abandoned, and the window stays closed until the next
``step_start``.

Ports
-----

.. list-table:: osu_ingress
   :header-rows: 1
   :widths: 24 6 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - 1
     - clock, synchronous reset, clock gate test enable
   * - ``link_active``
     - in
     - 1
     - the value driven on ``grad_active``
   * - ``grad_valid``, ``grad_data``, ``grad_offset``
     - in
     - 1, 256, 24
     - gradient link pins
   * - ``grad_credit``
     - out
     - 1
     - registered credit pulse
   * - ``step_active``, ``step_start``, ``step_num``
     - in
     - 1, 1, 19
     - from ``osu_step_ctrl``
   * - ``advance``
     - in
     - 1
     - from ``osu_egress``
   * - ``win_open``, ``win_base``, ``win_left``, ``win_beats``, ``win_retire``
     - in
     - 1, 18, 5, 64, 1
     - window state from ``osu_window``
   * - ``rd_valid``, ``rd_addr``, ``rd_grad``, ``rd_offset``
     - out
     - 8, 80, 128, 224
     - dispatch register, slice ``s`` in bits ``[w*s +: w]``
   * - ``disp_valid``, ``disp_half``, ``disp_flit_offset``
     - out
     - 1, 1, 24
     - dispatch register, to the egress and the window
   * - ``error``
     - out
     - 1
     - one pulse per dropped flit

.. list-table:: osu_window
   :header-rows: 1
   :widths: 24 6 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst``, ``scan_en``, ``link_active``
     - in
     - 1
     - as for ``osu_ingress``
   * - ``step_start``, ``step_first``, ``step_num``
     - in
     - 1, 18, 19
     - from ``osu_step_ctrl``
   * - ``st_in_valid``, ``st_in_data``
     - in
     - 1, 512
     - state-in pins
   * - ``st_in_ready``
     - out
     - 1
     - registered ready
   * - ``wr_ready``
     - in
     - 8
     - one per slice
   * - ``wr_valid``, ``wr_addr``, ``wr_data``
     - out
     - 8, 80, 512
     - write register, slice ``s`` in bits ``[w*s +: w]``
   * - ``advance``, ``disp_valid``, ``disp_half``, ``disp_flit_offset``
     - in
     - 1, 1, 1, 24
     - for the read tokens (only bits 8:6 of the offset are used)
   * - ``win_open``, ``win_base``, ``win_left``, ``win_beats``, ``win_retire``
     - out
     - 1, 18, 5, 64, 1
     - to ``osu_ingress``. ``win_left`` is the chunks left, saturated at 16. ``win_beats`` holds the beat count
       of slot ``s`` in bits ``[8*s +: 8]``.
   * - ``window_done``
     - out
     - 1
     - every chunk of the step has retired

Protocol model
--------------

``model/link.m`` is a Murphi model of the messages, written before the RTL and checked with rumur
(``make -f model/link.mk link``). It contains the sender with its credits and the sender rule, the gradient link
in order, the flit buffer, the head check, the window with retirement, the state-in stream, the egress, the
all-gather credits and transmit queue, the reset handshake on both links, and step starts with flits that may
arrive before them. Its sizes are the smallest at which requests collide:

.. list-table::
   :header-rows: 1

   * - item
     - model
     - design
   * - window slots
     - 2
     - 8
   * - flits per chunk
     - 2
     - 64
   * - chunks per step
     - 3
     - up to 2^19
   * - flit buffer and credits
     - 2
     - 16
   * - transmit queue entries
     - 1
     - set by the link
   * - steps, ``rst_n`` pulses, duplicate flits
     - 2, 1, 1
     -

With two slots, chunk ``B+2`` waits at the head and a straggler of chunk ``B`` can be followed at once by a flit
of ``B+2``. The two steps cover the same chunks, so a flit dispatched in the wrong step is caught. Any order
allowed by the sender rule is explored. A message that a state does not expect fails an assertion.

The model checks:

- ownership: the sender never holds more credits than the buffer has entries, the buffer and the transmit queue
  never overflow, and credits in flight plus credits held never exceed either
- data: every flit of a step is dispatched exactly once, in its own step, after its state beat was taken
- liveness: from every reachable state both steps can still complete

The reset run cannot check liveness alone, because a reset abandons the step and so escapes any hang before it.
The run without a reset covers those states. Order of outputs follows from the in-order egress and is not
checked separately.

.. list-table:: Model runs (rumur, 4 threads)
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - one ``rst_n`` pulse
     - 3,604,370
     - 18,410,171
     - 43 s
     - no error
   * - no reset
     - 1,699,470
     - 7,877,206
     - 24 s
     - no error

Each design choice is a constant in the model, and ``make -f model/link.mk link-variants`` turns each one off
and expects a counterexample. Each counterexample is covered by a bench run.

.. list-table:: Counterexamples
   :header-rows: 1
   :widths: 20 50 30

   * - choice turned off
     - what the model finds
     - covered by
   * - ``HOLD_AFTER_LAST``
     - a flit of the next step reaches the head after the last dispatch but before the last chunk retires, is
       dropped, and the next step never completes (8.1 million states, 230 s)
     - ``tests/link`` run random (steps back to back, sender runs ahead)
   * - ``AHEAD_WAITS``
     - a flit of ``B+2`` behind a straggler of ``B`` is dropped. The step hangs, and the same offset of the
       next step is then dispatched in its place
     - ``tests/link`` runs random and errors (stragglers at a reorder span of eight chunks)
   * - ``ROUND_TRIP``
     - the link rises while an all-gather grant from before the reset is still in flight, so the block holds two
       credits for one queue entry
     - ``tests/link`` run reset, and the top bench's reset runs with partner models
   * - ``GRANT_FREE``
     - the queue grants its depth at the rise while entries still hold flits, and the queue overflows
     - the top bench's reset run with the egress stalled

The model leaves out cycle timing, the two beats per flit, the slice pipeline (the pipeline model covers it), the
back-pressure of ``st_out_ready`` beyond a two-entry egress, errors other than duplicates, and sender faults. It
assumes that the 32 cycles of the handshake cover the link round trip.

Unit bench
----------

``tests/link/run.sh`` builds ``osu_ingress`` and ``osu_window`` with stand-ins for the slices and the egress
(``tests/link/link_slices.sv`` and the ``advance`` driver in ``link_tb.sv``) under Verilator. The slice stand-in
stores every write and checks each read twice: at S0 its element must already be stored, and at S1 it must not yet
be overwritten. It also checks that no write comes without ``wr_ready``. The bench checks that every flit of a step
is dispatched once and in two halves, that each slice gets its own gradient, that the sender never holds more than
16 credits, and that the error pulses match the error flits sent.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 15 55 30

   * - run
     - stimulus
     - result
   * - rate
     - 16 chunks in order, state resident, no stalls
     - 0.500 flits per cycle, 2 cycles from port register to dispatch register
   * - random
     - four steps back to back (3 to 14 chunks, one crossing the top of the chunk range), random legal order
       with stragglers, flits 150 cycles before the first start, random stalls on ``advance``, ``st_in`` and
       ``wr_ready``
     - pass
   * - errors
     - as random, with duplicate, stale and far flits (2%)
     - pass, one pulse per error flit
   * - reset
     - ``rst`` alone in mid-step, flit and beat offered in the first cycle after it, step run again, then a
       further step
     - pass

Mutations of the RTL that remove the beat check, the duplicate check, the hold after the last dispatch, or change
the credit grant each fail a run. Retiring a slot one advance edge early passes every run, because the next
chunk's write needs at least four more edges to reach a slice.

Synthesis
---------

``tests/link/synth.sh`` synthesizes each unit with yosys on the ASAP7 RVT cells at the SS corner, then buffers and
sizes it with OpenROAD after a rough placement, and times it at 0.9375 ns with 28 ps uncertainty and 200 ps at the
unit's ports. The flops are plain flops, so about 18 ps of scan penalty is still to come.

.. list-table::
   :header-rows: 1

   * - unit
     - cells after yosys
     - flops
     - clock gates
     - area after buffering
     - worst slack
   * - ``osu_ingress``
     - 11,994
     - 5,762
     - 18
     - 2,721 um2
     - +0.7 ps (queue fill count)
   * - ``osu_window``
     - 2,022
     - 1,255
     - 2
     - 525 um2
     - +20.5 ps (``rst`` to a window counter)

The first version of the ingress missed by 55.5 ps (TNS -60 ps) on the head check, from ``port_offset`` through the
seen-bit select tree to ``flag_go``. The one-hot fields, the split chunk distance and the late seen update above
bring the check paths to +16 ps (port register), +175 ps (``win_base``) and +234 ps (held head). The ingress now
meets timing, but not with the 40 ps that the scan flops need.

Note that ``repair_timing`` stops once an endpoint meets, so every endpoint that fails after buffering ends a few
picoseconds positive and the worst slack says little about the margin. The buffer trees that OpenROAD builds with
hold buffers (``HB1xp67`` to ``HB3xp67``, 150 to 260 ps per level) set the remaining paths. These are the queue
fill count through the empty decode, the port register check, the seen bits from ``seen_set``, and the head data
selects. Each one starts at a net with a fanout of 30 to 350.
