Full build and sign-off from a clean checkout
=============================================

``make signoff`` rebuilt both levels from a fresh clone of commit ``2a57745``, with an empty ``HOME`` and a
``build`` folder of the clone's own, and ran both sign-off runs and every own check on the result::

    make signoff SIGNOFF_CORES=12 SIGNOFF_RUN_CORES=8

The flow ran at twelve threads, not the eight of the earlier records, so its results differ from theirs from
placement on. The slice's sign-off ran at four cores beside the top's flow, and the top's at eight.

A first clone of ``1f00209`` stopped after 45 minutes, because the slice's global route (-27.5 ps at SS) missed
its stage margin of -19 ps and the route step's gate stopped the build. ``make signoff`` now passes
``SLICE_GRT_GATE=0`` and ``TOP_GRT_GATE=0``, since the build must reach GDS to be judged, and ``margin-check``
reports the miss.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 39

   * - stage
     - slice setup (ps)
     - top setup (ps)
     - top hold (ps)
     - notes
   * - placement
     - -1.2
     - +18.0
     - -0.5
     -
   * - clock tree
     - -10.1
     - -56.7
     - +1.0
     - top: insertion 647.5 to 761.2 ps and skew 113.7 ps over both levels
   * - global route
     - -27.5
     - -61.3
     - -34.9
     - no overflow at either level (slice 22.44%, top 13.58% of resources used)
   * - routed, 0 router violations
     -
     -
     -
     - slice 19 min, top 46 min of detailed routing
   * - finished with the Vt ECO
     - +2.9
     - -100.9
     - -10.0
     - slice hold +4.0 ps, SLVT 27.3%; top SLVT 6.0%, its ECO left hold at -33.5 ps at SS

Times are the flow's own reports at SS (setup) and FF (hold). The slice took 62 minutes from synthesis to its
views, and the top 113 minutes from synthesis to GDS.

The slice's internal clock latency is 320.2 to 416.4 ps here, against 213.6 to 311.4 ps for the slice of run 10, so
the top's registers, balanced to it, come about 100 ps later and the flat insertion delay grows by as much.

Sign-off
--------

The slice passed::

    SIGNOFF PASS osu_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The top did not::

    SIGNOFF FAIL osu_top (not signed off): 24 passed; failed: ir; open: slack, clocks, electrical; not applicable:
    lock, frozen, antenna, rebuilt, faults, record

DRC passed on the top in 3,601 s, and LVS, routing, parasitics, levels, equivalence, gate-level simulation,
crossings and mutants passed. The open and failed items, with sign-off's own lines:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - check
     - sign-off's line
   * - ``slack``
     - ``setup/func/SS: -0.10087 ns (at least 0), grad_data[152] to u_ingress.port_data[152]$_DFF_P_/D; 114 of
       26158 endpoints miss``; ``hold/func/SS: -0.022301 ns, scan_in[37] to u_egress.st_port[405]$_DFF_P_/SI; 2
       of 26150 endpoints miss``; ``hold/func/FF: -0.009985 ns, grad_data[120] to
       u_ingress.port_data[120]$_DFF_P_/D; 21 of 26150 endpoints miss``
   * - ``electrical``
     - ``slew/func/SS: 985 pins over; worst input153/A 0.597 ns (at most 0.32)``; ``port_buffers: 1 ports meet
       logic with no buffer or pad between: scan_out[33]``
   * - ``clocks``
     - ``slew/func/TT: 75.613 ps (at most 60), u_egress.pack_high[0]$_DFF_P_/CLK; 23 of 12390 pins over``
   * - ``ir``
     - ``drop/VDD: 2.4364 % (at most 1.5), 17.1 mV at u_slice_6 (349.152, 301.233)``; ``drop/VSS: 2.3973 %
       (at most 1.5), 16.8 mV at u_slice_1``

The run's figures are in ``runs/signoff.csv``.

Own checks
----------

``build/signoff/summary.txt`` of the run, with a 0 for each step that passed::

    slice-final 0, slice-abstract 0, top-final 0, signoff-slice 0, signoff-top 2, reset-check 0,
    reset-check-bad 0, slice-check 0, top-check 0, vt-check-slice 0, vt-check-top 0, vt-check-bad 0,
    scan-check-slice 0, scan-check-top 0, scan-check-bad 0, flat-timing 2, flat-timing-bad 0, clock-check 2,
    clock-check-bad 0, rc-fit-slice 2, rc-fit-top 2, rc-fit-bad 0, margin-check 2, margin-check-bad 0

Flat timing and the clock check ran side by side on the same two sessions, and both started them. The two wrote
one log at once: the clock check stopped (``cat: .../session_fast.log.part: No such file or directory``), and
flat timing's fast log was garbled. Both were run again one after the other on the same build, with the same
commit, and those figures stand below. ``flow/signoff.mk`` now orders the two (and their bad cases).

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - check
     - result
     - verdict
   * - flat timing (run again)
     - setup WNS -110.5 ps and hold +0.9 ps at SS; setup -18.0 ps and hold -10.3 ps at FF
     - FAIL
   * - clock check (run again)
     - insertion 764.3 ps at SS (``u_slice_5`` SRAM clock pin), 529.9 ps at FF; skew 124.1 ps at SS and
       131.3 ps at FF over 40,013 sinks
     - FAIL
   * - RC fit
     - slice 88.2% of 1,960 nets within 10%, WNS 3.8 ps apart; top 65.6% of 7,611 nets, WNS 94.4 ps apart
       (estimated -10.7 ps, extracted -105.1 ps)
     - FAIL
   * - stage margins
     - slice global route -27.5 ps (floor -19); top clock tree -56.7 ps (floor -28), global route -61.3 ps
       (floor -19)
     - FAIL
   * - SLVT share
     - slice 27.27% (12,267 of 44,983), top 6.03% (2,708 of 44,937)
     - PASS
   * - scan flush
     - slice 4 chains of 875; top 44 chains, 40,381 flops
     - PASS
   * - floorplan rules, reset check
     - slice utilization 55.5%, core 121.82 x 122.31 um; top outline 1.499, channels 11.856 um
     - PASS

Every bad case failed as it should.

Causes
------

- The top's setup and hold misses are input-port paths, as in run 12, and the slews are on the same port nets.
  The flow since this commit puts the port buffers in the edge strips and changes the state-in counters
  (``runs/top_edge_trial.rst``). Neither is in this build.
- The IR drop failed here and passed in run 12. This run's analysis drew 286 mW, with the slices' current, and
  run 12's 23.2 mW, about the top's cells alone. The slice's own run had finished before the top's this time,
  while in run 12 the two ran at once, but we have not confirmed that this is why. The worst drop lies inside the
  slices, so the top's M7 straps over them are the first suspect. It was not analysed further, and run 12's
  ``ir`` pass should not be relied on.
- ``scan_out[33]`` meeting logic without a buffer is new in this build and was not looked into.
- The hold miss at SS from ``scan_in[37]`` is in shift timing's scan path into the state-out port register.
  The top's Vt ECO left hold at -33.5 ps at SS in its own session, so its hold phase did not reach it.

Not run or not judged
---------------------

- No ECO beyond the finish step's Vt ECO was run on this build.
- The IR drop, the ``scan_out[33]`` port and the SS hold path were read from the report only.
- ``make signoff`` was run once. Its status was FAIL (the make target fails when a step fails).

Clean build of c2e2d6a, stopped in the top's detailed route
-----------------------------------------------------------

``make signoff SIGNOFF_SLICE_CORES=2`` ran on a fresh clone of commit ``c2e2d6a`` with an empty ``HOME``, the flow
at the pinned eight threads. The slice was built to its views in 70 minutes, and its sign-off, beside the top's
flow, gave::

    PASS  slack        36 of 36 items passed, 1241 s
    PASS  clocks       10 of 10 items passed, 1472 s
    PASS  drc          3 of 3 items passed, 1890 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS osu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with setup +3.4 ps and hold +7.9 ps, 31.95 mW and 5,519.1 um2 of cells. ``lock`` had nothing to compare, since
the clone has no locked copy beside it. The figures are in ``runs/signoff.csv``.

The top ran to the first pass of detailed routing with the same figures as the seven-thread trial of that commit
(``runs/top_m7_crossings.rst``, "South row on the north edge's track phase"), whose route had by then stalled at
the south row's edge. The build was stopped in the top's second pass, so the top was not signed off and no own
check ran on this build.

Clean build of 48c7ce4 with the mended shift constraints
--------------------------------------------------------

A fresh clone of commit ``48c7ce4`` was built with an empty ``HOME`` by ``make slice-final slice-abstract
SLICE_GRT_GATE=0`` and ``make top-grt``, at the pinned eight threads. Every stage gave the figures of the earlier
builds and trials to the tenth of a ps::

    slice  3_place_slow max: WNS 11.2 ps    4_cts_slow max: WNS 0.2 ps    5_1_grt_slow max: WNS -2.6 ps
    slice  6_final_slow max: WNS 3.4 ps     6_final_fast min: WNS 7.9 ps   (route 8913 ... 3 3 0 violations)
    top    3_place_slow max: WNS 74.4 ps    4_cts_slow max: WNS 14.2 ps   5_1_grt_slow max: WNS 11.7 ps
    top    5_1_grt_fast min: WNS 5.0 ps     insertion 500.2 to 582.1 ps, skew 81.9 ps over both levels

The slice's sign-off ran at five cores beside the top's flow, with the shift constraints of
``runs/shift_constraints.rst`` (commit ``0904549`` of that clone, the same constraints as ``f267c70``)::

    SIGNOFF PASS osu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with setup +3.4 ps, hold +7.9 ps, 31.95 mW and 40,619 synthesized cells. The top's detailed route ran in the same
folders at fourteen threads with ``NUM_CORES`` edited in the clone, since the router has given the same result at
seven, eight and fifteen threads (``runs/top_m7_crossings.rst``).

The first pass took 1 h 36 min, about 40 minutes of it beside a CI run, and counted the trial's figure::

    [INFO DRT-0199]   Number of violations = 17663.

That build was stopped in the second pass.

The top's detailed route was then run again in the same folders from the same global route database, at fourteen
threads on an otherwise idle machine, with the router's limit of sixteen passes. It took 3 h 59 min, the first
pass 1 h 41 min and the second 1 h 54 min, and counted::

    17663 1969 1203 20 4 4 0

The first six passes repeat the trial that was stopped after six (``runs/top_m7_crossings.rst``); the seventh, a
stubborn-tile pass, cleared the four spine violations. The flow then finished the top at the pinned eight
threads in 21 minutes. Its Vt ECO read setup +34.6 ps at SS and hold -5.4 ps at FF, made 178 swaps to a slower Vt
for hold and two to a faster one for slew, and ended at hold +2.0 ps, SLVT 3.8% of 53,526 cells, as in the
trial. Sign-off's slack, clocks and electrical checks with the mended shift constraints::

    PASS  electrical   13 of 13 items passed, 196 s
    PASS  slack        36 of 36 items passed, 198 s
    PASS  clocks       16 of 16 items passed, 1184 s

with setup +43.4 ps at SS and hold +2.0 ps at FF in the func mode. That run's shift constraints still held the
slices' ``scan_en`` pins. With them free, as committed, ``--only slack,sdc,exceptions,constrained`` on the same
database fails ``slack`` in shift on ``scan_en`` into two slices (``runs/shift_constraints.rst``) and passes the
rest::

    PASS  constrained  19 of 19 items passed, 1176 s
    PASS  exceptions   3 of 3 items passed, 1177 s
    PASS  sdc          23 of 23 items passed, 1178 s

``--only drc,lvs`` at seven cores, beside the other runs::

    PASS  lvs          7 of 7 items passed, 949 s

    FAIL  drc          3 of 4 items passed, 4855 s
            fail pending/*: nothing fails under the pending row osu_top:drc: remove the row
            note: the deck ran on 434 of the die's 2166 windows; --seed draws others

Every DRC rule that sign-off judges passed, and only the stale pending row failed, so ``osu_top:drc`` was removed
from ``signoff/pending``. The finished top is ``runs/top_route_48c7ce4.png``
(``make top-image`` in the clone).
