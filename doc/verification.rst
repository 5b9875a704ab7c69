Verification
============

The top testbench (``tb/osu_tb.sv``, top module ``osu_tb``) drives ``osu_top`` at its ports only, from the rules
in ``doc/interface.rst``. It does not compute the arithmetic. Expected state-out beats and all-gather weights come
from the reference model's vectors in ``tests/cases/`` (written by ``tests/gen_cases.py``), so every data check is
bit-exact against the model. The bench reads no signal inside ``dut``, overrides no parameter, uses no DPI and
writes no file.

Each run is selected with ``+test=NAME``. ``clk`` runs at ``+period_ns`` (0.9375 ns), and ``pclk`` at 10 ns with a
3.3 ns offset, so that no ``pclk`` edge meets a ``clk`` edge. Both resets are applied at power-up and released
between clock edges. They start high and fall at 0.1 ns, ahead of the first edge of either clock: a simulated
asynchronous reset acts on its falling edge only, and a reset held low from time 0 left the netlist's random start
states in the reset synchronizers until their first clock edge. Sign-off's gate-level runs, which start every
flop at random, failed the check "a handshake output is not low while rst_n is low" at 0.469 ns for that reason;
with the falling edge, the 12 runs on the slice's synthesized netlist passed (``signoff run signoff/osu_slice.toml
--only gatesim`` at commit ``f3541f4``, before the routed slice existed).

Partner models
--------------

Every partner follows the interface note and keeps its own view of the link. None of them is reset by ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - partner
     - behaviour
   * - gradient link sender
     - Counts credits from ``grad_credit`` and sends a flit only while it holds one. While ``grad_active`` is low it
       clears its count and waits for the grant. Send orders: in order, shuffled within a span of chunks,
       shuffled with flit 0 and the last two flits of each chunk held back until just before the first flit eight
       chunks on (the tightest legal straggler), even flits of each chunk before its odd flits, chunk ``FIRST+15``
       ahead of chunks ``FIRST+8`` to ``FIRST+14``, and flit 46 of each chunk right behind flit 40. Every order is
       checked against the sender rule before it is used. The flits of a step can be queued right behind those of
       the step before, as the sender rule allows. Flits that the block must drop carry inverted gradients.
       Optional idle gaps, a hold until enough state has streamed, and one flit at a time for latency.
   * - all-gather transmit queue
     - Has a fixed depth per run (32, or 12 in ``backpressure`` and 300 in ``credits``). Grants its free entries
       when ``ag_active`` rises, and returns one credit per drained entry after a random delay. It can be stalled,
       and it tracks the block's credit count as the note defines it (cleared in reset, capped at 255).
   * - HBM fabric, state in
     - Streams the state of each started step in shard order from beat 0, with random valid gaps on request, and
       can stop once a given number of beats has been taken. When ``st_active`` falls it drops its stream and the
       beat on ``st_in``, and restarts at the next step that software starts.
   * - HBM fabric, state out
     - Drives ``st_out_ready`` always high, in random stalls of up to 12 cycles, or held low.
   * - APB master
     - APB4 accesses from a task. Wait states are accepted only in the first six ``pclk`` cycles after ``presetn``.

Checks
------

The bench counts every failed check and ends each run with ``BENCH PASS`` or ``BENCH FAIL`` as its last line. The
first 40 failures are printed with the time and ``clk`` cycle.

- Every state-out beat and every all-gather flit is compared bit for bit with the vectors of the step that software
  started. Each offset must arrive exactly once per step, and nothing may arrive while no step output is due.
- The n-th all-gather flit of a step must be flit ``F`` where the (2n)-th and (2n+1)-th state-out beats are
  ``2F`` and ``2F+1``.
- ``st_out_valid`` stays high and its data and offset stay stable until the beat leaves.
- The sender never holds more than 16 credits. The queue never receives a flit beyond its credits or its depth.
  ``grad_credit`` and ``ag_valid`` are never high while their ``*_active`` output is low.
- A state-in beat is taken only while the fabric owes one, and the first beat of a step is taken only after the
  last output of the previous step has left. ``st_in_ready`` is never high while ``st_active`` is low.
- Every handshake output is low 10 ps after ``rst_n`` falls and at every edge while it is low. ``st_in_ready``,
  ``grad_credit``, ``ag_valid`` and ``st_out_valid`` are low for three edges after ``rst_n`` rises. The three
  ``*_active`` outputs move together and rise no earlier than 32 cycles after the release.
- ``apb_pready`` is low while ``presetn`` is low. ``pslverr``, read data and ``STATUS`` bits are checked as the
  register table states. ``ERRORS`` is read after every step.
- While no step runs, flits queued for the next step get no credit and give no output. Where a run queues the
  next step's flits, at least one of them must have been sent before the running step's last output left, or the
  run fails as a bench fault.
- No handshake output is unknown after reset. Verilator is two-state, so this check only bites in four-state
  simulation.

Every ``rst_n`` in ``credits``, ``rst_mid``, ``rst_pulse`` and ``early`` is followed by a transfer on every ``clk``
port in the two cycles after the release (a flit of the step with ``grad_valid``, a beat with ``st_in_valid``,
``st_out_ready`` and an ``ag_credit`` pulse), and by an APB read of ``STATUS`` whose setup phase starts at the
release. The flit and the credit must be ignored, which the run shows later by ``ERRORS`` = 0 and by a stalled queue
that would overflow on one extra credit. The ``presetn`` runs start an APB access at the release of ``presetn``, so
that it is sampled at the first ``pclk`` edge after it.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 13 30 35 22

   * - run
     - drives
     - checks
     - covers
   * - ``workload``
     - ``workload`` case (``FIRST`` 5, 16 chunks), both steps. Flits in order at full rate, held until 256 state
       beats have been taken, every output ready.
     - All results, ``ERRORS`` = 0, all 16 credits back. Prints ``FIGURE throughput_pct``, the lower of the two
       steps, and the steady window as ``FIGURE steady_start_ns`` and ``steady_end_ns``.
     - throughput, activity for power; R6 (sixteen chunks through eight slots)
   * - ``latency``
     - ``special`` case (one chunk). The whole state is taken first, then one flit at a time, each after the
       previous flit came back.
     - Results. Latency from the edge that samples ``grad_valid`` to the edge that raises ``ag_valid`` for the
       flit, at most 28 on every flit. Prints ``FIGURE flit_latency_cycles``.
     - latency budget
   * - ``reorder``
     - ``workload`` step 0, shuffled over two chunks. Flit 0 and the last two flits of each chunk ``k`` are held
       back and sent just before the first flit of chunk ``k+8``. 10% valid gaps on the state stream. Step 1's
       flits, in order, are queued right behind step 0's, and its ``START`` is written only after ``DONE``.
     - Results of both steps, ``ERRORS`` = 0 for both, no credit and no output for the queued flits in the 300
       cycles with no step running, all credits back.
     - R2, next step's flits behind the last dispatch
   * - ``collisions``
     - ``workload`` step 0, even flits of each chunk before its odd flits, full rate, state ahead. Then step 1
       as a bypass sweep, one attempt per chunk (see Write-buffer bypass).
     - Results of both steps, and at least 95% throughput of step 0 over the steady window.
     - S5, write-buffer bypass
   * - ``backpressure``
     - ``workload`` step 0 with state ahead, random ``st_out_ready`` stalls (8%, up to 12 cycles) and queue stalls
       (12 entries, drain 1 to 24 cycles, 3% stalls up to 40 cycles). Step 1 is started during step 0 and held,
       and its flits, shuffled, are queued right behind step 0's. It runs with the state just in time (30% valid
       gaps) and long stalls of each port alone.
     - Results, order, stability, the held start taken only after the last output of step 0, ``ERRORS`` = 0 for
       both steps, all credits back.
     - R1, next step's flits behind the last dispatch
   * - ``credits``
     - Idle grant; a 300-entry queue, stalled; the overflow flit; ``rst_n`` with the queue holding 255 flits.
     - 16 grants after each rise of ``grad_active``; at most 255 all-gather flits on 300 granted entries; the
       overflow flit dropped, uncredited and counted (``ERRORS`` = 1); after reset at most the 45 free entries
       are used.
     - R4
   * - ``errors``
     - ``long`` case (``FIRST`` 13, 18 chunks) with chunk ``FIRST+15`` sent ahead of ``FIRST+8``, and nine error
       flits: chunk ``FIRST-1``, chunk ``FIRST+NUM``, chunk 0 and offset 0xFFFFFF outside the step, two duplicates
       in resident chunks, one stale flit of chunk ``FIRST`` behind a chunk ``FIRST+9`` flit, and two far flits
       inside the step. These are a flit of chunk ``FIRST+16`` at the start, while ``B`` is ``FIRST``, and one of
       chunk ``FIRST+17`` right after the last flit of chunk ``FIRST``, while ``B`` is ``FIRST`` or ``FIRST+1``.
     - ``ERRORS`` = 9, every error flit credited, no output for them, all results. The error flits carry inverted
       gradients, so one that was dispatched would show as a wrong result.
     - R2 (a flit of ``B+8`` waits at the head), far flits inside a step of more than 16 chunks
   * - ``apb``
     - Every register, five unlisted addresses, refused starts (``NUM_CHUNKS`` 0, ``FIRST+NUM`` over 2^18, while
       ``CLK_RESET``, while ``PENDING``), register writes while ``PENDING``, a start held behind a running step.
     - Reset values, read-back with unused bits at 0, bits 1:0 of the address ignored, ``pslverr`` with no
       effect, ``STATUS`` bits, ``DONE`` write-one-to-clear, the held start taken after the first step's
       outputs, both steps correct.
     - register table, step control
   * - ``rst_mid``
     - ``small`` case. ``rst_n`` in mid-traffic with both egress ports stalled, a start pending and the state
       stream unfinished; rerun with the queue stalled; ``rst_n`` again with the egress running and nothing
       pending; rerun.
     - Handshake outputs low at once, nothing from before the reset leaves, start cancelled (``CANCELLED``), no
       start and no ``DONE`` arise, registers kept, 16 fresh credits, both reruns correct.
     - R3, R4, R5, S1
   * - ``rst_pulse``
     - ``small`` case. 5 ns and 100 ns ``rst_n`` pulses, each once with a start held behind a running step and
       five times after a ``START`` on an idle block, 2, 8, 14, 20 and 26 ns after the write. The sweep crosses
       the point where the ``clk`` domain has taken the start but ``pclk`` has not yet seen it taken.
     - A held start is cancelled (``CANCELLED``). After every pulse ``BUSY``, ``PENDING`` and ``DONE`` read 0, no
       state beat is taken, and ``CANCELLED`` is not set again after clearing. Both steps run correctly
       afterwards.
     - S4
   * - ``preset``
     - ``small`` case. ``presetn`` for 33 ns in mid-traffic with no start pending, then for 47 ns with a start
       pending.
     - The first access after the release completes correctly; every step register reads 0 after both pulses,
       apart from the one written first; the running step completes with its own constants and sets ``DONE``;
       the pending start is not taken; a later step runs correctly.
     - R3
   * - ``early``
     - ``small`` case. Flits sent before ``START``; ``rst_n`` while the fabric holds a beat; rerun with early
       flits and 30% valid gaps. Near the end of step 0 the queue stops until the block has no all-gather credit
       left, then ``st_out_ready`` falls, and ``START`` of step 1 is written. State-out is released first and the
       queue 300 cycles later.
     - No credit or output before the start; results after it; the held start stays ``PENDING`` while either
       port holds outputs back and is taken only after they left; step 0 ends with its own constants, step 1 with
       its own.
     - S2, S3, S1

Write-buffer bypass
~~~~~~~~~~~~~~~~~~~

An update read takes its state from the write buffer (``hit`` in ``osu_bank_ctrl``) when the write of that
element still waits there. A write waits only while a read holds its bank, and reads alternate between the even
and the odd banks, so at full rate no write waits long enough. A stall does it. While ``advance`` is low the bank
of the read in S1 stays closed to writes, but the state stream goes on, so every fourth beat piles up in the write
buffer.

Step 1 of ``collisions`` builds that case in every chunk. Flit 46 is queued right behind flit 40, and the fabric
stops after beat 83 of the chunk, so flit 40 goes and flit 46 waits at the head for beats 92 and 93.
``st_out_ready`` then falls for 46 cycles, and 6 cycles later the state streams on. When the egress stops the
pipeline with flit 40's first half in S1, bank 0 stays closed. The writes of beats 84, 88 and 92 wait in the write
buffer, two of them drain after the stall, and the first read of flit 46 takes beat 92 from the buffer. The ports
cannot show when the egress stops, so ``st_out_ready`` falls one cycle later in each chunk, 0 to 15 cycles after
the edge that takes beat 76. Every result of the step is checked against the model, the bypassed ones included.

An instrumented copy of the RTL (not part of the bench) printed every read that took the bypass. With the RTL of
commit ``0992a3c`` the attempt of chunk 14 (``st_out_ready`` falling 9 cycles after beat 76) took the bypass for
beat 92 in all eight slices, from a buffer entry. The egress of commits ``94cbf0f`` and ``32368ad`` gave the same
attempt. The other attempts stop the pipeline one or more reads too early or too late, so the sweep still hits if
the stall moves by up to 9 cycles earlier or 6 cycles later. With ``hit`` stuck at 0 in a copy of the RTL (egress
of ``32368ad``), ``collisions`` fails on state-out beat 1884 (beat 92 of chunk 14) and the other eleven runs pass.
The bench before this change passed all twelve runs on that copy.

Running
-------

``make bench`` runs the twelve runs through ``signoff run signoff/osu_top.toml --only lock,design,bench``. By hand,
from the project root, with ``FILES`` the RTL list of ``design.json``::

    verilator --binary --timing -Wno-fatal -j 4 --top-module osu_tb -Mdir build/tb/obj \
        tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v $FILES tb/osu_tb.sv
    build/tb/obj/Vosu_tb +test=workload +period_ns=0.9375

The kit's Verilog model of ``ICGx1_ASAP7_75t_R`` builds under Verilator but never passes the clock, because its
delayed nets come from the specify block. A hand build therefore uses the behavioural model
``tb/models/ICGx1_ASAP7_75t_R.v`` in its place (a latch open while ``CLK`` is low on ``ENA | SE``, and
``GCLK = CLK & latch``). The sign-off bench check supplies kit cells itself. The build takes about 2.5 minutes.

Results
-------

The bench was run by ``signoff run signoff/osu_top.toml --only lock,design,bench -j 4 --out
/var/cache/osu-verif/bench`` on the RTL of commit ``0992a3c``, with the case vectors from ``tests/gen_cases.py``.
Times are the Verilator run times of that check's build, one thread each, without the build.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 12 46

   * - run
     - result
     - simulated
     - run time
     - figures and notes
   * - ``workload``
     - pass
     - 6 us
     - 0.25 s
     - ``throughput_pct`` 100.00 (state-out beats 256 to 1792 of each step, 988 ns to 2429 ns in step 0)
   * - ``latency``
     - pass
     - 5 us
     - 0.17 s
     - ``flit_latency_cycles`` 26, worst of 128 flits
   * - ``reorder``
     - pass
     - 6 us
     - 0.24 s
     - 16 flits of step 1 sent before the last output of step 0
   * - ``collisions``
     - pass
     - 7 us
     - 0.28 s
     - 100.00% over state-out beats 256 to 1792 of step 0
   * - ``backpressure``
     - pass
     - 8 us
     - 0.27 s
     - 16 flits of step 1 sent before the last output of step 0
   * - ``credits``
     - pass
     - 7 us
     - 0.26 s
     -
   * - ``errors``
     - pass
     - 4 us
     - 0.17 s
     - ``long`` case, nine error flits, two of them far flits inside the step
   * - ``apb``
     - pass
     - 7 us
     - 0.18 s
     -
   * - ``rst_mid``
     - pass
     - 5 us
     - 0.18 s
     - first reset with 104 state beats of the step still to stream
   * - ``rst_pulse``
     - pass
     - 16 us
     - 0.53 s
     - pulses 2 to 14 ns after ``START`` cancel it, pulses at 20 and 26 ns abandon a taken start
   * - ``preset``
     - pass
     - 5 us
     - 0.15 s
     -
   * - ``early``
     - pass
     - 4 us
     - 0.13 s
     -

All twelve runs take about 3 s together. The check passed 16 of 16 items in 45 s with its build and gave
``bench_throughput_pct`` 100 and ``bench_flit_latency_cycles`` 26. The lock and design checks passed. The links
came up 37 edges after every ``rst_n`` release, inside the 32-cycle round trip plus the three-stage synchronizer.

We checked that the bench sees a wrong result by flipping one bit of one expected weight (``workload``) and one of
one expected state word (``special``) in a scratch copy of the vectors. Both runs failed at the flit and element
that had been changed. The same was done for ``long``, with weight 5 of flit 1920 and element 4 of state-out beat
3749 (both in chunk ``FIRST+16`` or above), and ``errors`` failed on exactly those two.

Each new check was also run on a copy of the RTL of commit ``32368ad`` with one change, built with the bench of
this note and with the bench before it:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - change in the copy
     - this bench
     - bench before
   * - no far flit: a chunk of ``B+16`` to ``B+31`` counts as near in the head check
     - ``errors`` fails (chunk ``FIRST+16`` dispatched with wrong state)
     - ``errors`` fails (the flit of chunk ``FIRST+NUM``)
   * - ``issue_done`` left out of ``flag_check``
     - ``reorder`` and ``backpressure`` fail (``ERRORS`` 6 in step 0)
     - all twelve pass
   * - flits checked while no step is active after a step's last dispatch
     - ``reorder`` fails (300 credits returned with no step running), ``backpressure`` and ``collisions`` fail
     - ``preset`` and ``rst_pulse`` fail
   * - ``hit`` stuck at 0
     - ``collisions`` fails
     - all twelve pass

After the 47 ns ``presetn`` pulse, ``preset`` reads the step registers from 0x014 to 0x03C as well as the
``BETA1`` that it has just written. We ran the twelve runs on a copy of the RTL of commit ``d061e78`` in which
``req_q`` is left out of the ``pclk`` reset of ``osu_apb_regs``. The request of the start held at that pulse then
stays high through the reset, so the step registers are never cleared. ``preset`` fails on the eleven registers,
which still hold step 1's values, and the other eleven runs pass. With the bench before, which read only
``BETA1`` after that pulse, all twelve passed. ``make reset-check`` passes on that copy too, since no start is
outstanding at its ``presetn`` pulse.

Coverage and mutants
--------------------

``signoff run signoff/osu_top.toml --only coverage -j 4 --out /var/cache/osu-verif/coverage`` passes with 904 of
908 lines and 476 of 479 branches, on the RTL of commit ``0992a3c`` and the bench of this note. The branches left
unreached are an error count above 255 waiting to be credited (``osu_ingress.v``) and the overflow and underflow
branches of ``osu_fp_add.v``. The step with more than 16 chunks left and the write-buffer branches that the run
before missed are now reached, by ``errors`` and ``collisions``.

``signoff run signoff/osu_top.toml --only mutants -j 4 --out build/signoff/mut-vec`` passes both bars: 27 of 30
drawn mutants are caught (26 needed) and 16 of 20 in control logic (14 needed). Every drawn mutant sits in one
slice instance, so the ``special`` case repeats each corner over eight consecutive elements, which puts it in every
slice (element e lives in slice e mod 8). The case also holds the following:

- ``OM_BETA2`` with the exponent 0xBF, one bit away from the special exponent.
- weights whose exponent is 0xFF with one bit cleared.
- pairs of a negative v and a gradient for which v1 cancels 12 to 24 leading bits.
- exact ties in ``mul(C2, v1)`` that reach r, seen with w = 0 (``C2`` is 1.5).
- weights whose low half puts w1 just below or exactly at the carry of its own Rw, and where the search finds one,
  m1 and v1 at the carry of Rm and Rv.

The previous vectors caught 23 of 30. The five arithmetic survivors of that run are now caught by ``latency``:

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - mutant
     - change
     - caught by
   * - 1
     - ``u_mul_square`` special test fires on the exponent 0xBF
     - ``OM_BETA2``, every element
   * - 10
     - ``random_weight_13[4]`` stuck at 1
     - w1 at the carry of Rw
   * - 25
     - ``u_mul_correct`` sticky term inverted
     - ties in ``mul(C2, v1)``
   * - 26
     - ``u_add_weight`` special test fires on the exponent 0xF7
     - weight exponent 0xF7
   * - 28
     - bit 3 of the ``u_add_second`` leading-zero count stuck at 0
     - v1 cancelling 24 bits

One mutant was lost in exchange. Mutant 24 (``~exponent[9]`` stuck at 1 in the overflow test of
``u_mul_square``) needs ``mul(OM_BETA2, q)`` to underflow, which the old ``OM_BETA2`` of 0.001 gave for the
smallest gradients. With an ``OM_BETA2`` near 2^64 that product can never underflow, and ``workload`` and
``small`` hold no gradient small enough. A few gradients between 2^-63 and 2^-58 in magnitude in ``small`` would
catch it again.

With the two-chunk ``special`` case of commit 253666c (m1 and w1 cancelling at every depth, eight elements each),
the same draw at the top again catches 27 of 30 and 16 of 20
(``signoff run signoff/osu_top.toml --only mutants -j 6``). The slice's own draw
(``signoff run signoff/osu_slice.toml --only mutants -j 6``, same commit) catches 26 of 30 and 15 of 20, which
meets both bars. Before the egress took the slices' ``out_valid`` and before the cancellations were added it
caught 25 of 30 and 12 of 20. Its survivors are the special test of ``u_mul_step`` stuck at 0, one reset term and
one address bit of the write buffer's bypass path, the bit 2 constant of ``u_add_weight``'s leading-zero count,
the bypass data gate, two terms of the buffer's load and match conditions, and the ``valid_group_4`` and
``out_valid`` resets, which show only for a reset of exactly three edges.

The other two survivors of the full draw are a clock gate whose clock pin is inverted, which zero-delay
simulation cannot show, and the ordering of two write-buffer entries for one address. Of the control survivors,
``hit`` stuck at 0 in ``osu_bank_ctrl`` meant that no run read an element while its write was still buffered. No
variant of the runs then reached the bypass, and it was thought unreachable. It is reachable through a stall, and
``collisions`` now reaches it (see Write-buffer bypass). The other control survivors are a literal edit of the
``reads_done`` start value (mutant 95, caught by ``reorder`` in our own build but not as drawn), one term of the
slot load condition and a stuck reset of ``valid_group_4`` in one slice. The control draw differs from the earlier
run, because ``osu_egress.v`` changed in between.

After the state-in window's change (``doc/spec.rst``, changes after the freeze) the top's full sign-off run of
``runs/top_route2.rst`` drew a new control survivor: mutant 94, ``open_next`` stuck at 1 in ``ready_taken``. That
term only matters when a beat is taken in the cycle that retires the step's last chunk. By then every beat of the
step has been taken, so ``in_all`` is set and ``st_in_ready`` is low, and no beat can be taken. This is now
proven (see Formal proof of mutant 94). Sign-off's own proof of the mutant stays undecided, so it still counts
the mutant as a survivor.

The second change to the state-in counters (reset and step start folded into both next states) was followed by
``signoff run signoff/osu_top.toml --only mutants``, which passed with the same six survivors (4, 12, 24, 93, 94 and
100).

With the bench of this note and the RTL of commit ``0992a3c``, ``signoff run signoff/osu_top.toml --only mutants -j
4 --out /var/cache/osu-verif/mutants`` passes both bars in 586 s: 27 of 30 drawn mutants are caught and 17 of 20
in control logic. The egress change moved the control draw by one number. ``hit`` stuck at 0 (now mutant 99) is
caught by ``collisions``. The survivors are:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - mutant
     - change
     - status
   * - 4
     - ``slot_match[1]`` stuck at 1 in ``slot_newest`` (slice 3)
     - open. It changes the bypassed data only when entry 1 is newer than the matching entry, and the bypass that
       ``collisions`` reaches was not built for that.
   * - 12
     - clock pin of a clock gate inverted (slice 0)
     - zero-delay simulation cannot show it
   * - 24
     - ``~exponent[9]`` stuck at 1 in the overflow test of ``u_mul_square``
     - open, needs a gradient between 2^-63 and 2^-58 (see above)
   * - 93
     - ``in_valid`` stuck at 1 in the write buffer (slice 6)
     - open, the input register then rewrites its last write
   * - 94
     - ``open_next`` stuck at 1 in ``ready_taken``
     - proven equivalent
   * - 109
     - ``~slot_open[1]`` stuck at 1 in ``slot_load[3]`` (slice 4)
     - open, newly drawn. Entries 1 and 3 then take the same write, which is written twice with the same data. We
       did not look further.

With the pair of state-out port registers (``runs/top_st_port_pair.rst``), ``signoff run signoff/osu_top.toml
--only coverage,mutants -j 4`` passes both bars in 559 s: 27 of 30 drawn mutants are caught and 17 of 20 in
control logic. The survivors are 4, 12, 24, 93 and 94 as above, and mutant 103, ``st_spare_full`` stuck at 0 in
``osu_egress``. That mutant reloads the spare with the same beat on every edge while the head waits, which changes
no output, and sign-off's proof of it stayed undecided. The unit test of ``osu_egress`` (``tests/top/run.sh``) now
counts the loads of both port registers, which must equal the beats taken, and fails on the mutant (5,074 loads
for 1,920 beats). Sign-off's mutant run does not include the unit test, so it still counts the mutant as a
survivor. The draw moved with the change to ``osu_egress.v``, and mutant 109 of the earlier draw is not among its
survivors.

Formal proof of mutant 94
-------------------------

Mutant 94 sets ``open_next`` to 1 in ``ready_taken`` of ``osu_window``. ``make formal-window`` proves that the
mutant changes no register and no output of the window in any cycle, for any inputs at the block's ports. The
proof cannot be made on the window alone. With free dispatch inputs a read can be counted twice, the last chunk
then retires before its last beat was taken, and the mutant takes one beat more. It holds only with the
ingress, whose seen bits and beat check allow each flit of a slot to be read once, and only after both of its
beats were presented.

The harness ``tests/formal/window_env.sv`` holds ``osu_step_ctrl``, ``osu_ingress``, ``osu_window`` and the
mutant, a copy of ``rtl/osu_window.v`` that ``tests/formal/mutant94.sed`` makes at the start of every run. They
are wired as in ``osu_top``, and both windows see the same inputs. The slices, the egress and the register file
are cut out, and everything they drive is a free input in every step: ``advance``, ``egress_idle``, the slices'
``wr_ready``, and ``start``, ``first_q`` and ``num_q`` of the register file. The ports, ``link_active`` and the
unit reset are free as well (the top's reset copies come from one register, so one input drives all three
units). Every behaviour of ``osu_top`` is therefore one of the harness, and what holds for the harness holds for
the block. Three constraints narrow it:

- the reset is high in the first cycle.
- ``num_q`` is not 0 when a step starts. The register file refuses a ``START`` with ``NUM_CHUNKS`` 0 (``apb``).
- ``scan_en`` is 0, as in functional mode. Every register starts at 0, as in sign-off's own equivalence proofs.

The clock gates are simulated with the behavioural model ``tb/models/ICGx1_ASAP7_75t_R.v``, a latch, so the run
uses sby's multiclock mode and one ``clk`` cycle takes two solver steps. The harness reads the units' registers
through wires that ``tests/formal/window_connect.ys`` connects after flattening, so the RTL is read exactly as
written. Yosys's ``connect -set`` had to be given ``-nounset``, because without it the command cut the wires' other
connections. ``check -assert`` then confirms that no wire is left without a driver or has two.

The harness states 88 checks, 32 for the whole block and 7 for each slot:

- step control and window: a step starts only with the window closed, an open window has chunks left and the
  right ``win_left``, and a chunk retires only after 64 counted reads.
- state-in counters: chunks not fully taken plus chunks taken ahead of ``B`` make up the chunks left, ``in_all``
  means none is left, and ``st_in_ready`` only while the window is open, beats remain and the port can hold one.
- ingress registers: the one-hot slot and flit of the port, queue head and head entry match their offsets, a
  flit is never flagged both to go and to drop, and a first half in the dispatch register belongs to the head.
- per slot: the beats presented plus those waiting in the port and write registers equal the beats taken of
  the slot's chunk. The reads counted plus the second halves on their way equal the number of seen bits, and no
  flit is seen before both of its beats were presented. A head about to go is unseen and has its beats.
- the last chunk retires only once every beat of the step was taken, which is the reason the mutant never differs.
- the miter: every register of the two windows (clock-gate latches included) and every output agree.

Proved all at once by k-induction the checks did not finish within an hour, nor with the seen-bit count written
as a chain of 64 adds. The parameter ``PROVE`` therefore splits them. Task ``main`` proves 80 checks, and tasks
``count0`` to ``count7`` each prove the read count of one slot. In every task the checks it does not prove are
assumed to have held one solver step earlier. Every check is proved by some task, so by induction over time all
of them hold in every step. Each task is a k-induction over two steps (one ``clk`` cycle) with
yices. ``make -f tests/formal.mk formal-window FORMAL_WORK=/var/cache/osu-verif/formal/final`` passed every
task, on the RTL of commit ``0992a3c``:

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - task
     - proves
     - result
     - seconds
   * - ``main``
     - 80 checks, the miter and the last-chunk check among them
     - pass
     - 65
   * - ``count0`` to ``count7``
     - the read count of slot 0 to 7, one each
     - pass
     - 25 to 148

The failing case is ``tests/cases/window_mutant_link.sed``, which drops ``link_active`` from the same term
instead. That mutant is not equivalent, since it takes a beat while the link is down. ``make formal-window-bad``
runs the bounded task (40 steps) on it and passes only if that task fails. It failed at step 29 on the miter of
the outputs, with the mutant's ``st_in_ready`` high and the block's low, in 18 s.

The targets are in ``tests/formal.mk``, which writes to ``build/formal`` unless ``FORMAL_WORK`` is given. The
tasks run one after another, since sby keeps one status file per folder and two tasks side by side in one folder
crashed it.

Open points
-----------

- A flit of chunks ``B+8`` and above reaches the head only in the few cycles between the dispatch of a chunk's
  last flit and its bank read, or during a stall. ``reorder`` and ``errors`` make this likely but cannot force
  it, and the ports do not show whether it happened.
- The ports cannot show whether ``collisions`` reached the write-buffer bypass. If a change to the egress moves
  the stall by more than 9 cycles earlier or 6 cycles later, the run still passes but no longer reaches it. Only
  the mutant run shows this, through ``hit`` stuck at 0.
- Every bypass seen came from a buffer entry. No run reads an element while its write is still in the buffer's
  input register (``in_match``), and neither a stimulus nor a proof for that case exists.
- The far flits inside the step are sent while ``B`` is ``FIRST`` or ``FIRST+1``. A far flit later in a longer
  step, or one whose chunk wraps past a multiple of 16 relative to ``B`` (chunk ``B+19`` with ``FIRST`` 13, for
  instance), is not sent.
- The proof of mutant 94 uses the behavioural clock-gate model and starts from registers at 0. It says nothing
  about the kit cell itself or about random start states before the reset.
- After ``presetn`` with a start pending, the bench expects the start to be dropped (``PENDING`` and
  ``CANCELLED`` read 0 and no step follows), as the interface note now states.
- The bench is two-state under Verilator, so the check that no control output is unknown after reset only works
  in four-state simulation.

Own checks
----------

Two short scripts cover targets that sign-off does not measure. Each has a case in ``tests/cases/`` on which it
must fail, and their make targets are in ``tests/checks.mk``.

Reset in four-state simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make reset-check`` builds ``osu_top`` with Icarus Verilog 13 (``iverilog -g2012``) from the RTL list of
``design.json``, the two models in ``tb/models/`` and the testbench ``tests/reset/osu_reset_tb.v``, and runs it.
Both clocks run and every input is driven to a known value from time 0. The run applies three resets:

- ``rst_n`` and ``presetn`` together at 3.2 ns. ``presetn`` is released at 98.3 ns and ``rst_n`` at 154.2 ns.
- ``rst_n`` alone for 20 cycles in the middle of a one-chunk step, after 44 flits were sent.
- ``presetn`` alone for 40.7 ns in the middle of the next step.

An APB read of ``STATUS`` starts its setup phase at every release, and reads of ``ID``, ``ERRORS``, ``BETA1`` and
``NUM_CHUNKS`` follow. In the two cycles after each ``rst_n`` release a flit and an ``ag_credit`` pulse are
offered while the links are down. The state-in stream offers beats throughout the steps, ``st_out_ready`` is held
high and the gradient sender keeps the credit rule.

Every checked output is sampled at each falling edge of ``clk``. The seven handshake outputs of the ``clk`` domain
and ``apb_pready`` are checked from the first cycle of the power-up reset, and ``apb_pslverr`` and ``apb_prdata``
from three ``pclk`` cycles after it. Checking then continues without a gap until 256 ``clk`` cycles (240 ns) after
the last release, so every reset is covered from its first cycle to at least 256 cycles after its release. A
sample with any bit at x or z fails the output, and ``apb_prdata`` also fails if no read access was sampled. The
testbench prints one PASS or FAIL line per output and stops with ``$fatal`` on a failure, so ``vvp`` exits with 1.

The run simulates 1.385 us in about 3 s, build included. Every output passes:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - output
     - samples
     - result
   * - ``grad_credit``, ``grad_active``, ``ag_valid``, ``ag_active``, ``st_in_ready``, ``st_active``,
       ``st_out_valid``, ``apb_pready``
     - 1474 each
     - PASS
   * - ``apb_pslverr``, ``apb_prdata``
     - 1449 each
     - PASS

In that run 192 state beats were taken, 165 state-out beats and 82 all-gather flits left, and 139 cycles of
read accesses were sampled.

The failing case is ``tests/cases/reset_bad_link_count.patch``, which removes the reset of ``link_count`` in
``osu_top.v``. ``make reset-check-bad`` applies it to a copy of ``rtl/`` in ``build/checks/reset-bad/``, runs the
same testbench on the copy and passes only if the check fails on ``grad_active``. It does:

.. code-block:: text

   FAIL grad_credit  unknown in 1281 of 1474 samples, first at 160.312 ns
   FAIL grad_active  unknown in 1287 of 1474 samples, first at 157.500 ns
   FAIL ag_active  unknown in 1287 of 1474 samples, first at 157.500 ns
   FAIL st_in_ready  unknown in 528 of 1474 samples, first at 521.250 ns
   FAIL st_active  unknown in 1287 of 1474 samples, first at 157.500 ns

Note that this is an RTL simulation, so an x on the condition of an ``if`` takes the ``else`` branch and can hold
a register at its old value instead of spreading. A reset that is missing behind such a condition can therefore
pass here. The check does not test that the handshake outputs are low in reset, which the bench does.

SLVT share
~~~~~~~~~~

``flow/check_vt.tcl`` runs in OpenROAD on a placed or routed database (``VT_ODB``), or on a DEF with its LEFs
(``VT_DEF`` and ``VT_LEFS``). It counts the instances whose master class is ``CORE``, tie cells included, and
those among them whose master name ends in ``_SL``. Taps, fill and decap (classes ``CORE WELLTAP`` and
``CORE SPACER`` in the ASAP7 LEF) and blocks (the SRAM macros, and the slices at the top) are set aside. The
script prints the share and PASS when it is at most 28%. It exits with 1 above the limit or when it counts no
cell.

``make vt-check-slice`` and ``make vt-check-top`` copy ``3_place.odb`` of the level to ``build/checks/vt/`` and
run the script on the copy. The top's count leaves out the slices' cells, which their own level counts.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 16 16 16

   * - level
     - standard cells
     - SLVT
     - share
     - set aside
     - result
   * - ``osu_slice``
     - 44,341
     - 11,518
     - 25.98%
     - 1,656 and 4 macros
     - PASS
   * - ``osu_top``
     - 38,910
     - 2,311
     - 5.94%
     - 4,702 and 8 slices
     - PASS

The failing case is ``tests/cases/vt_bad/cells.def``, read with the kit's technology LEF and its R and SL cell
LEFs. It places nine logic cells, four of them SLVT, and an SLVT tap, filler and decap. ``make vt-check-bad``
passes only if the script fails and counts exactly nine cells and four SLVT, which shows that the three physical
cells were set aside. It printed ``FAIL slvt_share 44.44% (limit 28.0%)``.
