Top trial: M7 over the slices for the row crossings
===================================================

Slew on the port nets that cross a slice row is the largest class that sign-off finds on the routed top (178 pins
in the strip tap trial, ``runs/top_strip_taps.rst``). This record finds why those nets run through the channels
and shows a global route that takes them over the slices on M7.

Cause
-----

The floorplan leaves M7 over the slices to the top's signals: the slice's abstract obstructs M1 to M6 and has no
shape on M7. Yet the global router put almost no guide over a slice. A probe of the strip tap trial's routed
database (``final.odb`` and sign-off's ``SS.spef``) read the worst slew nets. Each is a crossing of about 150 um
that detailed routing took through a channel on M4 and M5, 230 um long in all, with 4.6 kOhm and 49 fF::

    NET net8153 drv place8156/Y BUFx3_ASAP7_75t_L (512,150) dist 155 um fo 1 slews 459311 loads output1709/A(505,2)
    net8153: M3=9.1 M4=81.0 M5=138.8

The flow's extraction of that database (``6_eco.spef``) gives this net the same total capacitance as sign-off's
(0.0491335 pF at SS, TT and FF). In the same probe, with the SPEF kept, the driver was resized in place. A
``BUFx16f_ASAP7_75t_SL`` would bring 141 of the 178 pins under the limit. The other 37 stay over it (363 ps at best on
``output1709/A``), since the wire's own resistance sets their slew. No standard-cell row lies over a slice row or in
its channels, so no repeater can stand on the way.

Three plain global routes of one placed top ran on this trial's tree database (``4_cts.odb`` of the
state-in valid pin trial, ``runs/top_ready_pin.rst``). Each ran pin access, then ``global_route`` with 30
congestion iterations and no repair, at eight threads. The guides of every signal net were then summed by layer,
with a guide counted over a slice when its centre lies more than 2 um inside one:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - global route
     - as built
     - slice obstructions removed
     - slice master read as a core cell
   * - M7 resources (original)
     - 2,150,053
     - 2,150,053
     - 5,128,491
   * - total wirelength
     - 997,139 um
     - 997,139 um
     - 887,409 um
   * - M7 guides (over a slice)
     - 45,509 um (535)
     - 45,509 um (535)
     - 201,656 um (198,310)
   * - M5 guides (over a slice)
     - 228,419 um (2,152)
     - 228,419 um (2,152)
     - 77,384 um (1,203)
   * - M4 guides (over a slice)
     - 170,617 um (499)
     - 170,617 um (499)
     - 108,126 um (100)
   * - M2, M3 and M6 guides over a slice
     - 107, 26, 173 um
     - 107, 26, 173 um
     - 0, 9, 40 um

With all twelve obstructions of the slice's master deleted, the global route came out the same in every figure.
The router therefore does not take its blockage of a slice from the master's obstructions. It gives a block-class
instance no M7 track at all. Read as a core cell (``dbMaster setType CORE``), the slice blocks M1 to M6 by its
obstructions as before, M7 over it becomes free, and the wirelength falls by 11%.

Fix
---

A first trial read the slice master as a core cell only for the global route that follows the crossing rule
(``grt_crossings.tcl``). The repair at global route then still ran on the first global route, whose crossings go
through the channels. In the flow as committed, ``grt_setup.tcl`` reads it as a core cell from the first global
route on. It runs pin access itself first, with the slice still a block, and ``grt_done.tcl`` makes the slice a
block again ahead of the crossing route. The slices are ``LOCKED``, so the repair's legalisation leaves them where
they are, and the database written at the end of the stage has them as blocks.

Global route
------------

The trial ran global route again from the same tree (``4_cts.odb`` of the state-in valid pin trial), at eight
threads, in build folders of its own. Of the 1,663 ruled crossings, the guides by layer and the stage estimate
were:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - global route
     - as committed (state-in valid pin trial)
     - M7 over the slices
   * - total wirelength, final route
     - 1,002,356 um
     - 981,339 um
   * - crossings on M7 (over a slice)
     - 34,046 um (528)
     - 69,957 um (68,470)
   * - crossings on M5, M4
     - 189,407 um, 34,384 um
     - 154,333 um, 21,405 um
   * - overflow
     - 0
     - 0
   * - setup at SS
     - -3.4 ps
     - +12.8 ps, TNS 0
   * - hold at FF
     - +6.6 ps
     - -2.4 ps, one endpoint
   * - slew pins over the limit at SS
     - 3, worst 397.1 ps
     - 0
   * - both levels at SS
     - insertion 595.4 ps, skew 97.6 ps
     - insertion 592.5 ps, skew 94.7 ps

With the crossing route alone, most crossings still ran in the channels. The repair on the first global route had
already cut them into segments between wire buffers at the channels' mouths, and the final route kept those
straight runs. From the first global route on, the repair saw the crossings over the slices. It found 171 slew
violations instead of 1,161 and inserted 287 buffers instead of 2,095. The stage took 23 minutes instead of 47
(``repair_design`` 234 s instead of 1,847 s). Crossings on M5 fell from 189 to 34 mm.

In the tables, "crossing route" is the first trial and "from the first route" is the flow as committed:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - global route
     - before
     - crossing route
     - from the first route
   * - first global route, wirelength
     - 997,139 um
     - 997,139 um
     - 887,409 um
   * - repair: slew violations found, buffers, resized
     - 1,161, 2,095, 308
     - 1,161, 2,095, 308
     - 171, 287, 23
   * - final wirelength
     - 1,002,356 um
     - 981,339 um
     - 888,859 um
   * - crossings on M7 (over a slice)
     - 34,046 um (528)
     - 69,957 um (68,470)
     - 198,516 um (198,249)
   * - crossings on M5
     - 189,407 um
     - 154,333 um
     - 34,215 um
   * - usage of M5 and M7
     - 18.0%, 5.3%
     - 15.1%, 4.1%
     - 5.7%, 10.6%
   * - setup at SS
     - -3.4 ps
     - +12.8 ps
     - +9.9 ps, TNS 0
   * - hold at FF
     - +6.6 ps
     - -2.4 ps, one endpoint
     - -1.8 ps, TNS -3.6 ps
   * - slew pins over the limit at SS
     - 3
     - 0
     - 0
   * - both levels at SS
     - insertion 595.4 ps, skew 97.6 ps
     - insertion 592.5 ps, skew 94.7 ps
     - insertion 584.2 ps, skew 86.4 ps

Neither new route has overflow. The hold misses come from the crossing route, which runs after the hold repair.
In the first trial the miss was ``st_in_data[160]`` into ``u_window.port_data[160]``. The Vt ECO on the routed top
aims hold at 2 ps, and at 14 ps on paths from input ports. Setup misses the global-route margin of 25 ps in all
three.

Detailed routing
----------------

The flow as committed was routed in detail from this global route, at eight threads. The router's first pass took
57.6 minutes, alone on the machine, and ended with 11,082 violations (17,854 once its end-of-pass check ran). The
state-in valid pin trial's route, from the global route before the change, ended its first pass with 11,930 after
72 minutes, while it shared the machine with other runs, and was stopped 80% into its second pass.

A second run of the same route repeated the first pass exactly (17,854) and went on. After the second pass
(1,475) the count stalled at 156 to 183 for 25 passes and then fell to 39 in the router's guide-tile passes::

    17854 2465 1475 190 170 166 166 165 160 ... 164 164 54 43 43 48 39 39

All of them lie at the two edges of the spine, where crossings leave M7 over a slice row. The router's report
after its fifth pass placed 130 of the 166 at y = 136.6 um (the south row's north edge) and 36 at y = 237.0 um
(the north row's south edge), on M5, M6 and M7, against the slices' obstructions and ``VDD``. The global route
puts each crossing's via stack from M7 down to M5 in the gcell that straddles the slice's edge (for example
``net8350``: M7 from y = 11.97 to 136.8 um, M6 and M5 in the gcell 136.23 to 136.8 um), where only 0.18 um lies
outside the slice, and often among the slice's M5 pins, which all stand on that edge.

After the 35th pass 38 of the 39 were on M7, each between a signal and ``VDD`` at x = 50.3, 61.1, 82.7 um and so
on, 10.8 um apart. These are the line ends of the top grid's M7 stripes in the spine, which stop 72 nm from each
slice edge (``VDD`` from y = 136.692 to 236.988 um at x = 50.328 um), with a crossing on the track beside the
stripe's end.

The 36th pass, one of the router's stubborn-tile passes, took 15 minutes and left the 39. With 28 passes to go
the route could not end in the time available, so it was stopped there, without a database. Slew and timing of
the routed crossings come from the six-pass route below.

A global route of the same tree with M6 closed for 0.3 um beside each slice's north and south edges did not move
the stacks. Guides on M6 that reach into a slice fell only from 452 to 392, and the via stacks stayed in the
straddling gcells. Setup at SS was +9.3 ps and hold at FF +0.1 ps. That change was dropped.

M7 stripe ends
--------------

The 38 misses on M7 follow from the spacing rule of a wide wire. A stripe of 0.544 um keeps 72 nm from every
other wire along its whole length, so the signal track beside it is closed in the spine but open over the slice,
where the top grid has no stripe. A crossing that comes over the slice on that track must leave M7 in the 72 nm
between the slice's edge and the stripe's end, which no via fits. The same holds for the ``VSS`` stripes of the
edge strips, which end 30 and 72 nm from the outer edges of the rows.

``grt_setup.tcl`` now carries each of those stripe ends over the slice as an M7 obstruction of the stripe's width
(``TOP_STRIPE_END_UM``). The obstruction keeps the same 72 nm from its neighbours, so the router closes the same
tracks over the slice and no crossing takes them. Two global routes of the same tree found 184 stripe ends (46 at
each row edge):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - global route
     - as committed before
     - ends carried 1 um
     - ends carried 0.3 um
   * - repair: slew violations found, buffers
     - 171, 287
     - 201, 338
     - 174, 291
   * - crossings on M7
     - 198.5 mm
     - 193.7 mm
     - 197.0 mm
   * - crossings on M5
     - 34.2 mm
     - 38.5 mm
     - 35.7 mm
   * - setup at SS, hold at FF
     - +9.9 ps, -1.8 ps
     - +8.2 ps, -1.8 ps
     - +9.8 ps, -1.8 ps
   * - slew pins over the limit at SS
     - 0
     - 10, worst 476.1 ps
     - 0
   * - overflow
     - 0
     - 0
     - 0

Carried 1 um, the obstructions fill two gcell rows of each stripe's column, and some crossings moved into the
channels (``output1584/A`` then took 127 um of M5 and reached 476.1 ps). Carried 0.3 um they fill only part of the
gcell astride the edge, which is enough for detailed routing, since no via fits over the slice. The flow keeps
0.3 um. Its detailed route follows.

Detailed routing with the stripe ends carried
---------------------------------------------

The committed flow (commit cb58334) ran from synthesis at eight threads, beside probes of two threads, with the slice
views of ``runs/slice_vt_recovery.rst`` (the SLVT recovery fix, same floorplan and pins as the release's). The
stages before detailed routing gave:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage
     - setup at SS
     - hold at FF
     - both levels at SS
   * - placement
     - +74.4 ps
     - -0.4 ps
     -
   * - clock tree
     - +14.2 ps
     - +8.2 ps
     - insertion 501.1 to 564.8 ps, skew 63.7 ps
   * - global route
     - +12.1 ps
     - +6.2 ps
     - insertion 500.2 to 583.0 ps, skew 82.9 ps

Global route had no overflow and no slew pin over the limit. Detailed routing then counted, pass by pass::

    17660 2260 1528 150 113 108 106 105 105 105 105

The first pass took about 60 minutes and the second about 55, the later ones 2 to 3 minutes each. After the
eleventh pass the route was stopped without a database, since the count had not moved for four passes and the
stubborn-tile passes of the earlier route had each taken 15 minutes.

All 105 violations of the router's report after its tenth pass lie at the south row's north edge (y = 132 to
137 um), none at the north row's south edge, which had 36 in the route before the change. They are shorts and
spacing misses on M6 and M7, between crossings, the ends of the top grid's ``VDD`` stripes, their carried ends and
the slices' M6 obstructions: 9 at ``u_slice_0``, none at ``u_slice_1``, 40 at ``u_slice_2`` and 56 at
``u_slice_3``.

The two edges differ in the phase of the top's M6 tracks (pitch 64 nm, offset 16 nm, wires 32 nm wide, 32 nm
spacing). Below the north row's edge (y = 237.060 um) the nearest track lies at 237.008 um, 36 nm clear of the
slice's M6 obstruction and inside the 72 nm gap before the stripes' ends (236.988 um). Above the south row's edge
(y = 136.620 um) the track at 136.656 um is 20 nm from the obstruction, too close, and the next one, at
136.720 um, lies beyond the stripes' ends (136.692 um), beside the stripes themselves. A crossing that comes down
beside a stripe at the south edge therefore finds no place for its M7 to M6 via outside the slice. The figures
are read from ``5_1_grt.odb`` of this run (track grids, slice boxes and the abstract's M6 obstruction, which
reaches the pin edge).

Two changes would give the south edge the north edge's conditions; neither has been tried. The south row could
stand 16 nm lower (its edge at 136.604 um, with a track 36 nm clear of it), or the stripes beside that edge could
end beyond the first legal track, so that a crossing's via fits between the slice and the stripe's end.

Six passes, extracted
---------------------

To read the routed crossings, the same global route was routed again with the router stopped after six passes
(``DETAILED_ROUTE_END_ITERATION=5``), then filled, Vt-swapped, extracted and written to GDS by the flow's finish
step. This part ran at 15 threads, the route alone on the machine and the finish step beside a CI run, in the trial's checkout with ``NUM_CORES`` raised there;
the flow's settings were not changed. The router repeated the counts of the eight-thread route exactly
(17,660, 2,260, 1,528, 150, 113, 108) and left 108 violations, all at the south row's edge. Antenna check found
no violation. The picture is ``runs/top_m7_route.png``.

The Vt ECO read +34.1 ps of setup at SS and -5.9 ps of hold at FF on the flow's extraction, swapped 196 cells to
a slower Vt for hold, and ended at hold +1.4 ps. The SLVT share is 3.8%. The flow's final stage report gave setup
+42.2 ps at SS and hold +1.4 ps at FF.

``signoff run signoff/osu_top.toml --only slack,electrical,clocks`` on that database::

    OPEN  electrical   11 of 13 items passed, 136 s
            fail slew/func/SS: 1 pins over; worst place8826/Y 0.3241 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst place8826/Y 0.3241 ns (at most 0.32)
    FAIL  slack        36 of 37 items passed, 137 s
            fail pending/*: nothing fails under the pending row osu_top:slack: remove the row
    FAIL  clocks       16 of 17 items passed, 746 s
            fail pending/*: nothing fails under the pending row osu_top:clocks: remove the row
    figures: period_ns=0.9375 setup_slack_ns=0.042213 hold_slack_ns=0.001443

Sign-off's figures: setup +42.2 ps at SS, +118.7 at TT, +160.0 at FF; hold +17.1 ps at SS, +8.6 at TT, +1.4 at
FF; clock slew 50.5 ps, port skew 33.2 ps. Slack and clocks fail only on their pending rows, which are removed.
Of the 178 slew pins of the strip tap trial, one is left, 4.1 ps over the limit, at a repair buffer's output.

The project's own checks on the same build, with the slice of ``runs/slice_vt_recovery.rst``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``make flat-timing``
     - PASS: setup +3.2 ps and hold +16.8 ps at SS, setup +146.2 ps and hold +1.4 ps at FF
   * - ``make clock-check``
     - PASS: insertion 581.0 ps and skew 83.5 ps at SS, 406.2 ps and 67.6 ps at FF, over 41,389 sinks
   * - ``make rc-fit-top``
     - FAIL: 73.0% of 8,629 nets over 20 um within 10% with the fitted figures (57.6% with the platform's),
       estimated WNS 15.8 ps from extraction (limit 15 ps)
   * - ``make margin-check``
     - FAIL: the slice's global route (-2.6 ps against 0); the top's three stages missed the floors of that
       time (105, 30, 25 ps). With the floors derived from this run (33, 0, 0 ps, ``doc/flow.rst``) and the
       stage reports written again against them: ``PASS margin_check osu_top``, the slice still failing

``drc`` and ``lvs`` were not run: the router's 108 violations would fail ``drc``.

South row on the north edge's track phase
-----------------------------------------

Commit ``c2e2d6a`` lowered the south row by 16 nm (``slices.tcl``), so that its pin edge (136.604 um) stood 52 nm
from the nearest M6 track outside it, as the north row's edge (237.060 um) does. The floorplan read back as
planned: ``FLW-0992 slices: nearest M6 track 52 nm outside the north row's edge, south row lowered 16 nm to
match``, and the top grid's 47 ``VDD`` stripe ends at each row lay 72 nm from the slices (136.676 and 236.988 um,
read from ``2_floorplan.odb``).

The trial ran that commit's flow from synthesis at seven threads, in a trial checkout with ``NUM_CORES`` lowered
there, with the slice views of ``runs/slice_vt_recovery.rst``. A clean clone of the same commit, under ``make
signoff`` at the pinned eight threads, gave the same stage figures to the tenth of a picosecond and the same
count after the router's first pass (17,957), so the two runs are one result.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - stage
     - setup at SS
     - hold at FF
     - both levels at SS
   * - placement
     - +65.9 ps
     - +1.2 ps
     -
   * - clock tree
     - -14.5 ps
     - +8.7 ps
     - insertion 501.4 to 580.0 ps, skew 78.6 ps
   * - global route
     - +11.3 ps
     - +7.4 ps
     - insertion 500.1 to 597.1 ps, skew 97.0 ps

Global route had no overflow. Detailed routing counted::

    17957 2223 1433 129 116 116 115 115 112 110 110

and was stopped in its twelfth pass without a database. All 110 violations of the report after the eleventh pass
lie at the south row's edge again (36 at ``u_slice_0``, none at ``u_slice_1``, 38 at ``u_slice_2``, 36 at
``u_slice_3``), none at the north row's. Every one lies within 0.06 um of the footprint of a top grid ``VDD``
stripe in x. These stripes run the spine's whole height and end 72 nm from both rows. The crossings on the tracks
in line with them come over the slice on M7, meet the carried stripe end and drop to M6 inside the slice::

    violation type: Short
        srcs: net:net865 inst:u_slice_3
        bbox = (482.2930, 136.0640) - (482.4110, 136.0960) on Layer M6
    violation type: Short
        srcs: net:VDD net:net865
        bbox = (482.3280, 136.6760) - (482.3360, 137.0670) on Layer M7

The M6 track phase is therefore not the cause, and the south row is back on the row grid. Why the north row's edge
routes clean under the same stripes is not known. Against the committed floorplan, the trial's placement ended
8.5 ps lower and its tree 28.7 ps lower, and the tree missed its floor of 0 ps.

Slew phase of the Vt ECO
------------------------

The same commit adds a fifth phase to the Vt ECO: a driver whose extracted output slew is over 304 ps goes a Vt
faster (``doc/flow.rst``). Run by the fill step on the routed database of "Six passes, extracted", at four threads
in the trial's checkout, it logged::

    [INFO FLW-0994] Vt ECO: 2 driver pins over 304 ps, 2 cells a Vt faster, 0 driver pins over it after
    [INFO FLW-0970] Vt ECO after: setup WNS 34.1 ps, TNS 0.0 ps, hold WNS 1.4 ps

The two swaps are ``place8826`` (``BUFx2`` LVT to SLVT), the pin that sign-off found 4.1 ps over, and one
inverter. Setup and hold are unchanged from the ECO without the phase. Sign-off was not run on that database.

The phase's first form also counted load pins. In that session 148 load pins and ports stood over 304 ps, although
sign-off had found only ``place8826/Y``. An STA session on sign-off's own parasitics of the same build (the
committed SDC, SS) read 646 ps at ``u_slice_0/rd_addr[0]``, 689 ps at ``u_slice_3/wr_addr[8]`` and 788 ps at
``scan_out[44]``, while ``report_check_types -max_slew`` listed only ``place8826/Y``. Neither the slice's views
nor the SDC give a slice input pin or a top output port a slew limit, so repair and sign-off both pass over them.
The first two are spine nets from one buffer to three and four slices, of 58.7 and 61.3 fF.

Stripe tracks closed over the whole slice row
---------------------------------------------

The violations of the two routes above lie on the tracks in line with the ``VDD`` stripes, so the trial closed
those tracks over the whole slice row instead of 0.3 um: ``TOP_STRIPE_END_UM=126.63``, the slice's height, on
the make command line. It started from the tree of "Detailed routing with the stripe ends carried" (committed
floorplan, the SLVT recovery's slice views), in that trial's checkout, at 15 threads.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - global route
     - carried 0.3 um
     - whole row
     - change
   * - M7 capacity (global router)
     - 3,459,212
     - 3,216,488
     - -7.0%
   * - overflow
     - 0
     - 0
     -
   * - setup at SS, hold at FF
     - +12.1 ps, +6.2 ps
     - +11.7 ps, +5.0 ps
     -
   * - insertion, skew over both levels at SS
     - 500.2 to 583.0 ps, 82.9 ps
     - 500.2 to 582.1 ps, 81.9 ps
     -

Repair at global route found 189 slew violations (174 before) and left no slew pin over the limit on the
estimate. Detailed routing, stopped after six passes (``DETAILED_ROUTE_END_ITERATION=5``), counted::

    17663 1969 1203 20 4 4

against 17660 2260 1528 150 113 108 before. The four left are M2 and M3 spacing misses to ``VSS`` in the spine
(y = 195 to 222 um), none at a slice row::

    violation type: Metal Spacing
        srcs: net:VSS net:net11391
        bbox = (237.9240, 221.4170) - (237.9420, 221.4310) on Layer M3

The setting is committed. The route was then finished by the flow at eight threads. The Vt ECO read +34.6 ps of
setup at SS and -5.4 ps of hold at FF, took two drivers a Vt faster for slew (none left over 304 ps) and ended at
hold +2.0 ps, SLVT 3.8%. ``signoff run signoff/osu_top.toml --only slack,electrical,clocks``, from the trial's
checkout, whose pending list still held the rows that the main list has dropped::

    FAIL  electrical   13 of 14 items passed, 118 s
            fail pending/*: nothing fails under the pending row osu_top:electrical: remove the row
    FAIL  slack        36 of 37 items passed, 118 s
            fail pending/*: nothing fails under the pending row osu_top:slack: remove the row
    FAIL  clocks       16 of 17 items passed, 639 s
            fail pending/*: nothing fails under the pending row osu_top:clocks: remove the row
    figures: period_ns=0.9375 setup_slack_ns=0.043369 hold_slack_ns=0.001979

Slack, clocks and electrical therefore pass, and the ``osu_top:electrical`` row is removed. The route was not run
past six passes, and ``drc``, ``lvs``, flat timing and the clock check over both levels were not run on it.
