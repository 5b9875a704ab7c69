Shift constraints with free clock gates
=======================================

Both levels' ``shift.sdc`` held the ``scan_en`` port at 1 by case analysis. ``scan_en`` drives the ``SE`` pin of
every ``osu_icg`` (``ICGx1_ASAP7_75t_R``) as well as every scan flop. In the kit's Liberty the gate's ``CLK`` to
``GCLK`` arcs carry a ``when`` condition, and OpenSTA then passes no clock edge through a gate whose ``SE`` is held.
The port itself was held at 0 in the
functional mode and at 1 in shift, so it was timed in neither.

What read the constraints
-------------------------

A guard at the end of both shift SDCs stops the reading when a register has no clock edge. It was run on the
slice's floorplan netlist (scan flops swapped in) with the kit's SS Liberty. With the old case on the port
it stopped::

    Error: slice_shift_before.sdc, 46 shift: 3492 registers have no clock edge

out of 3,504 register clock pins. On the top's placed netlist of the same build, with the slice's slow view, it
stopped on 10,707 of 13,774 (the eight slices included). The flow reads only ``func.sdc``, but the hand-off timing script reads
``shift.sdc`` with the kit's Liberty and carried its own work-round for this.

Sign-off is different. Its timing sessions read their own copy of the SEQ Liberty, in which those arcs have no
``when``. In the slice's ``shift/SS`` session on the old constraints every one of the 3,504 register clock pins was
clocked (``sta.tsv`` of ``signoff run signoff/osu_slice.toml --only slack``), and the worst shift hold path ran
between two gated registers of ``u_adam``. So sign-off's shift mode already timed the gated registers, and what it
missed was ``scan_en`` itself.

Fix
---

The shift SDCs now hold the scan flops' ``SE`` pins at 1. The port stays free, so it is timed into the clock gates'
``SE`` pins, and at the top into the slices' ``scan_en`` pins, against the specification's 5 ns shift budget, and
every register has a clock edge with either Liberty. (The top first held the slices' ``scan_en`` pins too; see
below.) The guard stays. With the new constraints the guard passes on
both netlists, and the hand-off script's work-round is gone.

Results
-------

Slice, from the clean build of commit ``48c7ce4`` at the pinned eight threads (setup +3.4 ps, hold +7.9 ps, the
same as the build of ``c2e2d6a``). The old constraints ran as ``--only slack`` on the same database, the new ones
in the full run::

    SIGNOFF PASS osu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - slice, shift mode
     - ``scan_en`` held at the port
     - ``SE`` pins held
   * - endpoints at SS (setup, hold)
     - 7,411
     - 7,440
   * - ``scan_en`` into the 29 gates, setup at SS
     - not timed
     - +4,467.3 ps
   * - ``scan_en`` into the gates, hold at SS and FF
     - not timed
     - +228.1 ps, +126.0 ps
   * - worst setup at SS, hold at FF
     - +4,384.5 ps, +7.9 ps
     - +4,384.5 ps, +7.9 ps
   * - port skew at SS
     - not compared
     - 22.5 ps of 500 ps

Every other shift item of the slice was unchanged to the ps.

Top, from the same clean build of ``48c7ce4``, with the slices' ``scan_en`` pins held: its detailed route at
fourteen threads reached no violation after seven passes, and the flow finished it at the pinned eight threads (``runs/make_signoff.rst``). The flow's own
report then read setup +34.6 ps at SS and hold +2.0 ps at FF. ``signoff run signoff/osu_top.toml --only
slack,clocks,electrical`` with the new shift constraints::

    PASS  electrical   13 of 13 items passed, 196 s
    PASS  slack        36 of 36 items passed, 198 s

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - top, from ``timing/*/sta.tsv`` of that run
     - func
     - shift
   * - setup endpoints at SS
     - 29,606
     - 29,959
   * - worst setup at SS
     - +43.4 ps, ``ag_credit`` to ``u_egress.credit_in``
     - +298.6 ps, ``scan_en`` to ``u_ingress.g_entry[8].u_icg.u_icg_c3/SE``
   * - worst hold at SS, FF
     - +17.0 ps, +2.0 ps
     - +17.0 ps, +2.0 ps
   * - ``scan_en`` into the 353 clock gates, setup at SS, hold at FF
     - held at 0
     - +298.6 ps, +1,440.7 ps
   * - register clock pins clocked, shift at SS
     -
     - 13,774 of 13,774

The release's shift figures, with the old constraints, were +576.7 ps setup at SS and +11.4 ps and +2.1 ps hold at
SS and FF.

``scan_en`` into the slices
---------------------------

The run above held the slices' ``scan_en`` pins at 1 as well, so sign-off made no check at them. The slices'
timing views carry a setup and a hold constraint from ``scan_en`` to ``clk`` (262.9 ps setup in the slow view) and
contain no clock gate, so the case there removed only those two checks. A probe read the same sign-off database,
the SS parasitics of the run above and the Liberty list of its ``shift/SS`` session in OpenROAD, with the top's
shift SDC less the line that added the slices' pins to the case::

    read_sdc shift_noslice.sdc
    report_checks -path_delay max -to [get_pins u_slice_*/scan_en] -group_path_count 8 -format end
    report_checks -path_delay min -to [get_pins u_slice_*/scan_en] -group_path_count 8 -format end

Setup at SS missed at two slices::

    u_slice_4/scan_en  required 9995.2  arrival 11217.6  slack -1222.4 (VIOLATED)
    u_slice_0/scan_en  required 10001.8 arrival 10367.6  slack  -365.8 (VIOLATED)
    u_slice_1/scan_en                                    slack   850.7
    u_slice_3/scan_en                                    slack  3996.4

and hold at SS had at least 402.3 ps at every slice.

The top's shift SDC now holds only the scan flops' ``SE`` pins, so that ``scan_en`` is bounded at every load.
``signoff run signoff/osu_top.toml --only slack`` on the same database, with that SDC::

    FAIL  slack        35 of 36 items passed, 236 s
            fail setup/shift/SS: -1.2224 ns (at least 0), scan_en to u_slice_4/scan_en; 2 of 29594 endpoints
            miss, by 1.588 ns in all
    figures: period_ns=0.9375 setup_slack_ns=-1.2224 hold_slack_ns=0.001979

The cause is the net itself. The flow reads ``func.sdc`` with ``scan_en`` free, but outside sign-off that file
drops the port's setup into ``clk`` (at the functional period and its 100 ps budget it cannot be met), so repair
buffered the net for fanout, slew and hold alone. The path to ``u_slice_4`` runs through 68 buffers in series, most of them driving 17 to
59 loads, and arrives 5.68 ns after the port at SS. The clock gates at the top sit earlier on that chain and meet
their check with 298.6 ps. At the 5 ns port budget that layout did not deliver ``scan_en`` to slices 4 and 0
within one shift cycle. The probe's SDC equals the committed ``flow/osu_top/shift.sdc``.

Scan enable ECO
---------------

A probe on the same sign-off database and SS parasitics, with the committed shift SDC, made every buffer on the
worst paths into the eight slices SLVT (127 cells, each pair of flavours sharing footprint and pins) and read the
SPEF again: ``u_slice_4/scan_en`` went from -1,222.4 ps to +7.5 ps and ``u_slice_0/scan_en`` to +679.0 ps, and hold
at SS kept at least 313.2 ps at every slice. No wire changes, so nothing is routed again. A new layout with a
timed ``scan_en`` tree would cost a top route of about four hours (``runs/make_signoff.rst``).

The fill step now runs that repair as a stage of the flow (``flow/common/eco_scan_en.tcl``, ``doc/flow.rst``): after
the Vt ECO has chosen its swaps, a session of its own applies them, reads the Vt ECO's SPEF and then the top's
``shift.sdc``, and takes the cells on each ``scan_en`` path under 20 ps of setup slack a Vt faster, for up to two
rounds. The top of the clean build of ``48c7ce4`` was finished again from its routed database (``5_route.odb``,
unchanged) at commit ``5e90fbb``, at the pinned eight threads. The Vt ECO made the same 180 swaps as before, and
then::

    [INFO FLW-0985] Scan enable ECO before: shift setup WNS from scan_en -1223.0 ps, hold WNS 401.5 ps at slow, 215.0 ps at fast
    [INFO FLW-0986] Scan enable ECO round 0: 2 paths under 20.0 ps, 89 cells a Vt faster
    [INFO FLW-0986] Scan enable ECO round 1: 1 paths under 20.0 ps, 26 cells a Vt faster
    [INFO FLW-0987] Scan enable ECO: 0 cells back to their first Vt for hold
    [INFO FLW-0985] Scan enable ECO after: shift setup WNS from scan_en 7.0 ps, hold WNS 312.4 ps at slow, 183.3 ps at fast
    [INFO FLW-0992] Scan enable ECO: 89 swaps written to 6_eco_scan_swaps.txt, SLVT share 4.0% (2115 of 53526 cells)

The 89 cells end as 82 SLVT and 7 LVT. The flow's own report on ``6_final.odb`` then read setup +43.4 ps at SS and
hold +2.0 ps at FF in the functional constraints, as before the ECO.

``signoff run signoff/osu_top.toml -j 12`` then ran every check on that database. It passed every check but
``record``, whose figures were still those of release 1.0 (setup -90.7 ps, 39,085 cells, 56,878 endpoints, 904,211
um of wire). The same run with ``--record`` at fourteen threads renewed ``runs/signoff.csv`` and gave::

    PASS  slack        36 of 36 items passed, 260 s
    PASS  clocks       16 of 16 items passed, 1279 s
    PASS  electrical   13 of 13 items passed, 249 s
    PASS  sdc          23 of 23 items passed, 1282 s
    PASS  exceptions   3 of 3 items passed, 1278 s
    PASS  constrained  19 of 19 items passed, 1279 s
    PASS  lvs          7 of 7 items passed, 1228 s
    PASS  drc          3 of 3 items passed, 3370 s
    PASS  ir           2 of 2 items passed, 1254 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS osu_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Both runs gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - top, from ``timing/*/sta.tsv`` of that run
     - func
     - shift
   * - setup endpoints at SS
     - 29,606
     - 29,967
   * - worst setup at SS
     - +43.4 ps, ``ag_credit`` to ``u_egress.credit_in``
     - +7.6 ps, ``scan_en`` to ``u_slice_4/scan_en``
   * - ``scan_en`` setup at SS into ``u_slice_0`` and into the clock gates
     - held at 0
     - +634.5 ps, +1,159.8 ps
   * - worst hold at SS, FF
     - +17.0 ps, +2.0 ps
     - +17.0 ps, +2.0 ps
   * - ``scan_en`` hold at FF
     - held at 0
     - +183.3 ps, into ``u_slice_3/scan_en``

IR drop is 1.09% on ``VDD`` and 1.07% on ``VSS`` at 283.45 mW, and DRC ran on 434 of the die's 2,166 windows.

Not run
-------

The old constraints were not run through sign-off at the top. No new layout with a timed ``scan_en`` tree was
built: the ECO makes the chain's cells faster and leaves it as long as it was, so the shift margin into
``u_slice_4`` is 7.6 ps. The slice was not signed off again, since its flow and constraints did not change. Neither
a clean ``make signoff`` nor ``make release`` was run.
