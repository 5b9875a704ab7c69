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
their check with 298.6 ps. At the 5 ns port budget the top does not deliver ``scan_en`` to slices 4 and 0 within
one shift cycle. Mending it takes a new top layout whose flow times ``scan_en``'s setup against its shift budget; none
was built. The probe's SDC equals the committed ``flow/osu_top/shift.sdc``.

Not run
-------

The old constraints were not run through sign-off at the top. The top's ``drc`` and ``lvs`` on the same
database, both met, are recorded in ``runs/make_signoff.rst``. No new layout with a timed ``scan_en`` tree was built.
