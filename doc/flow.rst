Flow notes
==========

Both levels run on OpenROAD-flow-scripts with the ASAP7 platform as it is installed, through a platform copy that
``make kit`` writes into ``build/kit``. The slice partition (``osu_slice``) is hardened once, placed eight times by
the top, and given to the top as a LEF and Liberty abstract. Every stage of each level must meet its own setup-slack
margin. The top's floorplan is in the top floorplan note.

Kit set-up
----------

``flow/kit/make_kit.tcl`` links every file of ``$FLOW_HOME/platforms/asap7`` into ``build/kit/asap7`` and writes a
``config.mk`` there that includes the stock one and then only tightens it. The kit's LEF, Liberty, GDS and decks are
used unchanged. Every name or pattern in the lists must match a cell of the kit, or the script stops.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - setting
     - value
   * - Vt flavours
     - ``ASAP7_USE_VT = LVT RVT SLVT``. LVT comes first, so flops and ties are LVT.
   * - no scan twin
     - ``DFFHQx4``, ``DFFLQx4``, ``DHLx*``, ``DLLx*`` are added to the don't-use list. Only ``DFFHQN`` and
       ``DFFLQN`` have a scan flop (SDFH, SDFL). ``DFFASRHQNx1`` stays usable for the reset synchronizers, the only
       flops with an asynchronous clear, which stay out of the chains.
   * - SLVT split
     - SLVT flops, clock gates, clock inverters and delay cells are don't-use. SLVT serves logic and repair buffers.
   * - SLVT cap
     - ``SLVT_MAX_PCT = 28``, held by ``flow/common/vt_recover.tcl`` after every repair, which stops the stage above it.
   * - clock tree
     - ``CTS_BUF_LIST = BUFx4 BUFx8 BUFx12f`` (SLVT). The top's trunk takes about 330 ps of the 600 ps insertion
       limit, so the slice tree must be fast. The tree buffers count under the SLVT cap, and SLVT recovery leaves
       every cell that drives a clock net alone.
   * - hold repair
     - ``HOLD_BUF_CELL = BUFx2`` (LVT), with ``BUFx3`` listed in ``HOLD_BUF_CELLS``
   * - scan flop
     - ``SCAN_FLOP_CELL = SDFHx1`` (LVT)

``build/kit/osu_slice.mk`` and ``build/kit/osu_top.mk`` set each level's layers. The slice routes signals on M2 to M5
(clock from M4) and ends its grid on M6. The top routes signals up to M7 and keeps M8 and M9 for power.

Repair moves Vt freely, even onto don't-use cells, so ``vt_recover.tcl`` runs after every repair. It first returns
SLVT clock gates, clock inverters and delay cells to LVT. A flop that repair moved to SLVT keeps it and counts under
the cap. Holding the flops by ``set_dont_touch`` stops buffering on their output nets (ODB-0370), since each ``SI``
shares the net, and returning them to LVT after repair cost 16 ps at placement. The script then swaps SLVT cells to
their LVT twins (same footprint), the most slack first and a quarter of the excess a round, until SLVT is one point
under the cap. Swaps on one path add up within a round, so a swapped cell whose slack ends under 12.5 ps goes back
to SLVT and keeps it. A cell with less than 25 ps of setup slack keeps SLVT, and the stage then fails its own SLVT
check instead of losing timing silently. The floorplan check counts the share again.

Before the SLVT rounds, RVT cells with under 25 ps of setup slack go to LVT, which has no cap. A swap drops the
parasitics of the cell's nets from the session. On global routes the session then timed those nets without their
wires, so the recovery judged its swaps as free and the stage lost 55 to 80 ps once it was read again
(``runs/slice_run10.rst``). The caller therefore names the command that restores them (``::vt_parasitics``, set to
``estimate_parasitics -global_routing`` by ``flow/osu_slice/grt_done.tcl``), and the script runs it after every
batch of swaps. Each twin is taken from the SS library.

Vt ECO on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fill step of each level sources ``flow/common/eco_vt_apply.tcl`` (``POST_DENSITY_FILL_TCL``) on the routed
database. It runs ``flow/common/eco_vt.tcl`` in a session of its own, which extracts with OpenRCX, reads the SPEF for
each corner and chooses Vt swaps in five phases:

- RVT cells with under 25 ps of setup slack go to LVT.
- LVT cells with under 2 ps go to SLVT, worst first, while SLVT cells with over 15 ps go back to LVT so that the
  share stays a tenth of a point under the cap. An LVT flop that launches a failing path goes to SLVT once every
  other cell on the path is SLVT.
- Any swapped cell (or swapped flop's data input) left with under 5 ps of hold slack returns to its first Vt.
- Endpoints under 2 ps of hold slack at either corner get one cell of their worst hold path a Vt slower (SLVT to
  LVT, LVT to RVT), the cell with the most setup slack and at least 25 ps of it, the launching flop included. Paths
  from input ports are held to 14 ps, since sign-off picks the ports' reference register from its own parasitics
  and that register's clock came about 10 ps earlier there than in the flow. A swap that leaves under 10 ps of
  setup is undone.
- A cell whose output slew is over 304 ps (5% under the kit's 320 ps) goes a Vt faster, RVT to LVT or LVT to
  SLVT under the cap. Repair judged those nets on estimated parasitics, and on the committed top the extracted
  slew of one spine buffer driving two slices came out at 324.1 ps (``runs/top_m7_crossings.rst``). On that
  database the phase swapped two cells and left no driver over 304 ps. A swap does nothing for the slew that a
  long wire adds at its far end, so load pins are not taken.

Clock gates, delay cells, ties and cells on clock nets keep their Vt. The SPEF is read again after every batch.
The swaps go to ``6_eco_swaps.txt`` under the database's own instance names, and the fill step applies them with
``swapMaster``, since each pair of flavours shares its footprint and pins: every wire stands, and no router runs.
The choice needs its own session because extraction drops the routes' patches from the database it runs on, and a
database written after it lost them (sign-off's ``routing`` check then found 15,131 M2 minimum-area errors and
``lvs`` three missing wires).

Scan enable ECO on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's functional constraints drop ``scan_en``'s setup into ``clk`` in the flow, so repair buffers that net for
fanout, slew and hold alone. Its paths to the far slices come out as long buffer chains: 68 buffers in series to
``u_slice_4/scan_en``. Where ``ECO_SHIFT_SDC`` names the shift constraints (the top's ``config.mk``), the fill step
runs ``flow/common/eco_scan_en.tcl`` in a session of its own after the Vt ECO has chosen its swaps. That session
applies those swaps, reads the Vt ECO's SPEF for each corner and then ``shift.sdc``, so that the port budgets count
from the extracted tree as in sign-off. It then times ``scan_en``:

- Each cell on the worst path of a ``scan_en`` endpoint with under 20 ps of setup slack goes a Vt faster, RVT to
  LVT or LVT to SLVT under the cap, for up to two rounds. Flops, clock gates, ties and clock cells keep their Vt.
- A path that then has under 2 ps of hold slack at either corner gets its swapped cells back.
- A warning (FLW-0988) names the count of ``scan_en`` endpoints that still miss setup.

Its swaps go to ``6_eco_scan_swaps.txt``, which the fill step applies after ``6_eco_swaps.txt``. The ECO changes
no wire, so it cannot shorten the chain. It can only make its cells faster, and a chain longer than this one
would still miss.

Slew ECO on the routed top (not in the flow)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/osu_top/eco_slew.tcl`` repairs slew and capacitance on the routed top's own extraction, places the new cells
with every other cell locked and routes their nets again. It is not part of the flow. On the strip tap trial's
routed top, ``repair_design`` put 123 buffers beside crossing drivers. The detailed router then stopped twice on
pins without access points, on nets that the ECO had not touched, each time up to a pass of the whole top into
its run (``runs/top_slew_eco.rst``).

Slice flow
----------

``make slice-place`` runs synthesis, sizes the core, draws the floorplan and places the slice. Each stage keeps its
database in ``build/osu_slice/results/asap7/osu_slice/base`` (``1_synth``, ``2_floorplan``, ``3_place``).

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - stage
     - script or setting
     - what it does
   * - synthesis
     - ``CORNER = WC``, empty ``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc``, ``ABC_AREA = 1``
     - maps at SS with one ABC pass for delay against 800 ps
   * - core size
     - ``flow/osu_slice/core_size.tcl``
     - core from the synthesized area, see below
   * - scan swap
     - ``flow/common/scan_swap.tcl`` (``POST_FLOORPLAN_TCL``)
     - every ``DFFHQN`` becomes ``SDFHx1``
   * - banks
     - ``flow/osu_slice/macros.tcl`` (``MACRO_PLACEMENT_TCL``)
     - four banks flush with the corners
   * - grid
     - ``flow/osu_slice/pdn.tcl`` (``PDN_TCL``)
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
   * - pins
     - ``flow/osu_slice/pins.tcl`` (``PRE_IO_PLACEMENT_TCL``)
     - every pin on the north edge, centred
   * - placement repair
     - ``flow/osu_slice/place_repair.tcl`` (``POST_RESIZE_TCL``)
     - setup repair and SLVT recovery before legalisation
   * - end of placement
     - ``flow/osu_slice/place_done.tcl`` (``POST_DETAIL_PLACE_TCL``)
     - setup repair on the legal placement, SLVT recovery, supplies of new cells
   * - clock tree
     - ``flow/common/cts_timing.tcl`` (``POST_CTS_TCL``, with ``SKIP_CTS_REPAIR_TIMING = 1``)
     - SDC read again with the tree built, setup and hold repair, SLVT recovery

Placement and repair see both corners (``CORNERS = slow fast``), the SS and FF Liberty of all three flavours with
the SRAM's single view. ``make slice-timing`` then times the placed slice one corner a session, as sign-off does,
and writes ``3_place_slow_*.rpt`` and ``3_place_fast_*.rpt`` beside the flow's reports. ``make slice-cts`` builds
and repairs the tree and times ``4_cts`` the same way. The placed and tree figures are in the run records.

Synthesis target
~~~~~~~~~~~~~~~~

ABC sees neither the clock uncertainty nor the scan flop nor any wire, so it is given a shorter period than the
clock's. ABC's area script is used because it maps for delay (``map -B 0.9``, then buffering and sizing) and came
out 390 ps faster on the Adam datapath than the speed script (run record "Slice synthesis: ABC script").

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - ps
     - note
   * - clock period
     - 937.5
     -
   * - setup uncertainty
     - -28
     -
   * - SDFHx1 against DFFHQNx1 (clock to ``QN`` with a fanout, setup)
     - -40
     - about 25 and 15
   * - wires and placement buffers
     - -70
     - 8% of the period
   * - ABC target (``ABC_CLOCK_PERIOD_IN_PS``)
     - 800
     -

Scan swap
~~~~~~~~~

Synthesis maps every register to ``DFFHQN``, because ``DFFHQx4`` is barred. The swap replaces each one with
``SDFHx1`` of the same flavour and keeps ``CLK``, ``D`` and ``QN`` on their nets, so the function does not change.
``SE`` joins ``scan_en``. Until the chains are stitched, each ``SI`` takes its own flop's ``QN``: that loads every
``QN`` as a chain will, and needs no tie cells. The script stops if any other flop or latch is left. Clock gates
come from the RTL (``osu_icg``), with ``SE`` on ``scan_en``. The swap runs before placement, so placed timing
includes the scan flop's slower setup.

Core size
~~~~~~~~~

The core is drawn for 54% utilization from the synthesized netlist, with every flop counted at the area of
``SDFHx1`` (0.3645 um2 against 0.2916 um2 for ``DFFHQNx1``), plus the four banks.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - figure
   * - bank
     - 16.72 x 42.00 um, 702.2 um2
   * - four banks
     - 2,808.9 um2
   * - core area
     - (cell area with scan + 2,808.9 um2) / 0.54
   * - core shape
     - square, at least 2 x 42.0 + 4 x 2.0 + 10 rows = 94.7 um high
   * - die margin
     - 2.16 um (8 rows) on every side

The core is snapped to whole sites (0.054 um) and rows (0.270 um). Taps, port buffers and repair then add a few points:
the floorplan check allows 52% to 62% at the end of placement. For the current RTL the figures are:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - figure
   * - synthesized cells
     - 40,795, of them 3,500 flops and 29 clock gates
   * - cell area with scan
     - 5,264.7 um2
   * - core
     - 122.256 x 122.310 um (14,953 um2)
   * - die
     - 126.576 x 126.630 um
   * - utilization after placement
     - 56.4% (44,341 cells, 1,656 taps, four banks)

The core is larger than the plan's 103 x 120 um because the datapath has 40,795 cells where the plan assumed about
25,000. The top reads the outline from the slice LEF.

Floorplan
~~~~~~~~~

The banks sit in the four corners of the core, flush with its edges, so that no short row beside a bank loses its
taps. The first two by name are on the west edge, mirrored (MY) so that their pins face east. The other two are on
the east edge in R0, with their pins facing west. The bank controller sits against the bank pins, and the Adam
datapath fills the middle. A keep-out of 3.0 um (x) and 2.0 um (y) around every bank has no rows, which leaves the
bank pins on M4 room to escape.

All 261 signal pins are on the north edge on M5, centred, at 0.192 um (four M5 tracks) at least, over a span of
1.2 times the pin count at that distance. The pin placer orders them against the placed logic. The top places the
south row R0 and the north row MX, so that every slice faces the spine with this edge.

The grid has M1 and M2 rails on every row, M5 straps (0.12 um, pitch 5.4 um) and M6 straps (0.288 um, pitch 5.4 um).
The M6 straps are the slice's supply pins, which the top joins from its M7 straps. The banks' supply bars on M4 are
joined by the M5 straps that cross them.

Slice port budgets
------------------

Every slice input comes from a spine register of the top (the top keeps one ``advance`` copy per slice beside its
pins), and every output goes to one. Budgets count from the mean clock arrival at the slice's registers, through
``at_mean_arrival clk``. The figures are at SS with the 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - input path item
     - ps
     - note
   * - spine register clock to ``QN`` (SDFHx1)
     - 65
     - 63 ps at SS with a light load
   * - spine to the slice pin, repeated
     - 60
     - up to 150 um on M7 and M5, two buffers
   * - clock skew between the levels
     - 100
     - the specification's skew limit
   * - top's margin
     - 75
     -
   * - input budget (outside the slice)
     - 300
     - leaves 610 ps inside after uncertainty

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - output path item
     - ps
     - note
   * - slice output register clock to ``QN``
     - 65
     -
   * - register to the north edge, with an output buffer
     - 70
     - up to 120 um
   * - slice margin
     - 174
     -
   * - inside the slice
     - 309
     - 937.5 - 600 - 28
   * - output budget (outside the slice)
     - 600
     - pin to spine register with setup, skew and the gather logic

Inputs take ``-min 0``, since the top times the boundary's hold in its flat run and pads on its own side. In shift
mode every port has 5.0 ns each way, as at the top. Every input is driven by ``BUFx4_ASAP7_75t_L`` (the top's repeater)
and every output has a load of 10 fF (about 50 um of M5 or M7 and a buffer). The abstract is written without the
driver on ``clk``, which the timing model would add to every arc. The budgets stand in ``signoff/osu_slice.toml``.

Constraints
-----------

``flow/osu_slice/func.sdc`` and ``flow/osu_slice/shift.sdc`` are in ps and fF. Both give ``clk`` with 28 ps of setup
and 8 ps of hold uncertainty and a 5% derate on cells and nets, early and late. The SRAM's Liberty has a typical
corner only, so its arcs take 10%. The flow reads ``func.sdc`` with ``scan_en`` free, so that placement and repair
see the shift paths at the functional period. Sign-off's ``func`` mode holds ``scan_en`` at 0. ``shift`` runs every
clock at 10 ns and holds the scan flops' ``SE`` pins at 1, not ``scan_en``, because OpenSTA with the kit's Liberty
passes no clock edge through a clock gate whose ``SE`` is held. ``scan_en`` is then timed into the gates, and at the top into the slices' ``scan_en`` pins, against its 5 ns port budget,
and reading ``shift.sdc`` fails if any register is left without a clock edge. There are no other exceptions.

Stage margins
-------------

A stage's margin is the setup slack at SS that it must hold so that what the later stages cost still leaves
sign-off at zero or better. Sign-off reads the routed design after the Vt ECO, so each cost runs from the end of
the stage to the extracted design after that ECO, in the level's own build, and the margin is that cost floored
at zero. The ECO is a flow stage like the others: what it gains counts.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 16 16 16

   * - level (build)
     - placement
     - tree
     - global route
     - after the Vt ECO
     - margins (place, tree, route)
     - repair aims at
   * - ``osu_slice`` (``runs/slice_vt_recovery.rst``)
     - +11.2 ps
     - +0.2 ps
     - -2.6 ps
     - +3.4 ps
     - 8, 0, 0 ps
     - 0 ps at every stage
   * - ``osu_top`` (``runs/top_m7_crossings.rst``)
     - +74.4 ps
     - +14.2 ps
     - +12.1 ps
     - +42.2 ps
     - 33, 0, 0 ps
     - 105 ps after placement, 30 ps after the tree and global route

The slice loses 7.8 ps from placement to sign-off and gains from the tree on, because the Vt ECO takes back
27.5 ps that extraction costs. Its placement repair still aims at 0 ps: a trial that aimed both placement repairs
at 8 ps ended placement at +15.3 ps and the tree at +2.6 ps, but global route at -3.4 ps instead of -2.6 ps
(``runs/slice_vt_recovery.rst``), so the aim was not raised. Placement meets its floor of 8 ps without it. Global
route misses its floor of 0 ps by 2.6 ps in that build.

The top loses 60.2 ps to the clock tree and 2.1 ps to global route, and gains 30.1 ps from global route to
sign-off: 32.2 ps in all from placement. Its figures come from the committed top routed from synthesis at eight threads, whose route was stopped after
six passes with 108 violations and finished at 15 threads; sign-off's setup at SS is the last column. The repair
aims stay where that run had them, above the floors, and every stage of that run meets its floor. The floors
before it (105, 30 and 25 ps) came from the build of ``runs/make_signoff.rst``, measured to the extraction before
the Vt ECO.

The floors are ``SLICE_MARGIN_PLACE_PS``, ``SLICE_MARGIN_CTS_PS`` and ``SLICE_MARGIN_GRT_PS`` in
``flow/osu_slice/config.mk`` and ``TOP_MARGIN_*_PS`` in ``flow/osu_top/config.mk``. Each stage's timing report
states whether its floor is met, and ``make margin-check`` reads those reports.

Threads
-------

Global placement, the tree builder and repair give other results at another thread count. One slice commit came
out with a clock latency of 214 to 311 ps at eight threads and 320 to 416 ps at twelve. Both levels therefore set
``NUM_CORES`` to eight in their ``config.mk`` with ``override``, so every stage, ``make signoff`` and every record
run at eight threads whatever make is given. Records made before this rule name their own thread count.

Abstract
--------

``make slice-abstract`` writes ``build/osu_slice/abstract/osu_slice.lef`` and one Liberty file a corner
(``osu_slice_slow.lib``, ``osu_slice_typical.lib``, ``osu_slice_fast.lib``), each in a session of its own. With
several corners loaded, every view would take the slow corner's clock-to-output and hide hold at the top. Views
from the placed database have ideal clocks, so they leave out the slice's own insertion delay. Figures that the top
takes from them are estimates until the views come from the routed slice.

Floorplan check
---------------

``make slice-check`` runs ``flow/check_floorplan.tcl`` on the placed database with the slice's flow settings. It
prints every rule with PASS or FAIL and exits with 1 on a failure: utilization, core shape, bank count, edges,
orientation, status and legality, keep-outs, pin side and centring, the top signal layer, signal wires above it,
the grid's top layer and supply pins, unconnected supply pins, the share of SDFH among flops and the SLVT cap.
``make slice-check-bad`` breaks three rules in a copy of the database (``tests/cases/slice_bad_floorplan.tcl``) and
passes only if the check fails on it.
