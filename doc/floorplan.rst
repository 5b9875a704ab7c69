Top floorplan, clocks and power
===============================

The top places the hardened slice eight times, in two rows of four, around a horizontal spine that holds every top
unit. Each slice has its pins centred on its north edge, so the south row is placed R0 and the north row MX, and
every slice faces the spine with its pin edge. Flit ports sit on the north edge and state ports on the south edge,
with their port buffers in the edge strips beside the pins, and their buses reach the spine through the channels.
The slices stop at M6, the top's signals at M7, and M8 and M9 carry only the supply mesh under the bumps.

The scripts in ``flow/osu_top`` read the slice's size from its LEF and derive every place from it, so a new slice
abstract changes the numbers below and not the scripts. We give them for the slice of the plan (103.032 x
120.150 um) and for the first slice abstract (126.576 x 126.630 um, near-square as the slice's own target asks).

Outline
-------

We fix the channels and the edge strips, make the outline 3:2 from the width of a slice row, and give the spine the
height that is left.

.. list-table::
   :header-rows: 1
   :widths: 26 20 20 34

   * - size
     - planned slice
     - slice abstract
     - how it is set
   * - slice ``W`` x ``H``
     - 103.032 x 120.150 um
     - 126.576 x 126.630 um
     - slice LEF, by query
   * - channel ``c``
     - 11.880 um
     - 11.880 um
     - ``TOP_CHANNEL_UM`` = 11.9, on whole sites (0.054 um)
   * - edge strip ``e``
     - 9.990 um
     - 9.990 um
     - ``TOP_EDGE_UM`` = 10, on whole rows (0.270 um)
   * - slice row width
     - 447.768 um
     - 541.944 um
     - ``4W + 3c``
   * - die width
     - 467.748 um
     - 561.924 um
     - ``4W + 3c + 2e``
   * - die height
     - 311.850 um
     - 374.760 um
     - width / 1.5, rounded up to whole rows
   * - spine
     - 51.570 um
     - 101.520 um
     - ``height - 2H - 2e``, at least ``TOP_SPINE_MIN_UM`` = 40
   * - spine rows
     - 47.25 um (175 rows)
     - 97.20 um (360 rows)
     - spine less a 2 um keep-out at each slice's pin edge
   * - strip rows, north and south
     - 5.67 um (21 rows each)
     - 5.67 um (21 rows each)
     - edge strip less 2 um at the die's edge and 2 um at the slices

If a larger slice left less than 40 um of spine, the spine would keep 40 um and the outline would widen, with the
extra width split between the two side strips.

The spine's minimum comes from the top's logic and its wiring. The first synthesis of the top RTL has 33,870
standard cells, 12,104 of them flops, in 5,445 um2. The scan swap adds about 880 um2 (SDFHx1 against DFFHQNx1),
and the tree and repair about 20%, so we plan for 7,600 um2. At the slices' 54% that needs 14,100 um2 of rows, or
31 um over the 448 um row. The wiring that runs along the spine is the per-slice traffic from the central units:
dispatch (55 bits), state writes (75 bits) and results (81 bits) to each of eight slices, plus the 37-bit constant
bus. About 880 of these nets cross the spine's middle. With M2, M4 and M6 at half, two thirds and three fifths of
their tracks free, the spine offers about 38 horizontal tracks a micron, so 23 um. Logic, wiring and the two
keep-outs fit in 40 um with a margin.

The 3:2 outline gives more than that. With the planned slice the spine is 51.6 um, and the placed cells fill a
quarter of it (before the scan swap). A square slice widens the row by 94 um and so raises the die by 63 um, all
of which goes to the spine: 101.5 um, a tenth filled. The spare height costs only area, since the channels and
strips are fixed and the outline follows from the slice row.

Channels carry routing only and have no rows. The north and south edge strips have rows for the port buffers
and the repeaters that repair puts on their nets, but no logic. Two hard placement blockages cover everything south
and north of the spine during global placement. After it, ``place_repair.tcl`` removes them, moves each north and
south port's buffer to the strip row beside its pin, and sends back to the spine's edge the few spine cells that the
global placer left over the strips. The side strips beside the spine are part of the spine.

The gradient inputs are captured in edge registers (``u_ingress.edge_*``), which are the only flops outside the
spine. ``place_edge.tcl`` moves each one after global placement to the north strip beside its pin, four rows below
the port buffers' row in turn, before the scan chains are stitched. The chains take the edge registers as a group
of their own along the strip, so a chain crosses the slice row into the strip once. The floorplan check allows
flops in a strip only under these names, and only in the north strip.

Slice places
------------

``flow/osu_top/slices.tcl`` places the slices by ``place_macro``, which also puts each one on its tracks. That move
is at most one M5 pitch, which is why the channel is set to 11.9 um rather than 12.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - instances
     - row
     - orientation
     - lower left
   * - ``u_slice_0`` to ``u_slice_3``
     - south
     - R0
     - x = e + k (W + c), y = e
   * - ``u_slice_4`` to ``u_slice_7``
     - north
     - MX
     - x = e + k (W + c), y = height - e - H

Slice ``s`` stands in column ``k = s mod 4``, from west to east. The slices of one column share their x, so the
eight clock pins sit in four pairs about the spine's centre line.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 12 38 10 10 30

   * - edge
     - ports
     - count
     - layer
     - span
   * - north
     - ``grad_*``, ``ag_*``
     - 566
     - M7
     - data by column, control in the middle
   * - south
     - ``st_*``
     - 1,054
     - M7
     - data by column, control in the middle, ``st_out_ready`` and ``st_in_valid`` in the middle channel
   * - west
     - ``apb_*``, ``pclk``, ``presetn``, ``rst_n``
     - 84
     - M6
     - spine only
   * - east
     - ``scan_*``
     - 89
     - M6
     - spine only
   * - south-west
     - ``clk``
     - 1
     - M7
     - south edge, centre of the west strip (x = 5.0 um)

Every data bit is placed over or under the column of the slice that holds its element, so its port register, its
slice pins and its pin stand in one column. Flit bit ``b`` carries element ``b/16`` and state bit ``b`` element
``b/64``, and element ``e`` lives in slice ``e mod 8``, which stands in column ``e mod 4``. Each column therefore
takes 128 flit bits on the north edge and 256 state bits on the south edge. The valid, ready, credit, active and
offset ports go between the two middle columns, within 20 um of the middle channel, beside the central units.
``flow/osu_top/pins.tcl`` places ``clk``, ``st_out_ready`` and ``st_in_valid`` and gives every other group its
span, and the pin placer orders the pins within it. ``st_out_ready`` and ``st_in_valid`` stand in the middle
channel, 2 um either side of its centre line, because each reaches registers along the whole spine in its own
cycle. Placed over a slice, ``st_out_ready``'s port buffer drove 154 um of unbuffered wire over the south slice row,
with 213 ps of slew at SS, and ``st_in_valid`` missed setup after routing (``runs/top_ready_pin.rst``).

The north and south ports cross a slice row, 130 um (planned slice) or 137 um from pin to spine. The port budgets
leave at least 250 ps for that wire, which costs about 15 ps repeated. With the pin placer free along the whole
edge, a square-slice run placed ``ag_data[76]`` 200 um east of its port register, and the output missed its budget
by 108 ps at placement. With the pins by column no all-gather output missed by more than 13 ps.

In the routed tops the global router did not use M7 over the slices. It gives a block-class instance no M7 track:
with every obstruction deleted from the slice's master, a global route of the placed top came out the same in every
figure, and with the master read as a core cell, M7's routing resources went from 2.15 to 5.13 million and M7's
guides from 46 to 202 mm, 198 mm of them over the slices (``runs/top_m7_crossings.rst``). The north and south ports
therefore reached the spine through the channels and along the edge strips. On M3 such a crossing ran 130 um beside
a slice and broke the slew limit (736 ps at SS), so ``flow/osu_top/rows.tcl`` closes M2 and M3 over the channels and
the crossings take M4 to M7. With M2 to M5 closed the router fell back on the 2 um fringe that the slice's
obstruction leaves along its edges, and the ports missed setup by 250 ps at global route, so M4 and M5 stay open.
``flow/osu_top/grt_setup.tcl`` now reads the slice master as a core cell from the first global route on, and
``grt_crossings.tcl`` again for the route after the crossing rule. The crossings then take M7 over the slices
(198 of 230 mm of their guides), and the repair at global route sees them there. The top grid's M7 straps in the
spine and the edge strips end within 72 nm of the slice rows. A wide strap keeps 72 nm from every wire along it,
so the track beside it is closed in the spine and open over the slice, and a crossing on that track cannot leave
M7 at the row's edge. ``grt_setup.tcl`` first carried each such strap end 0.3 um over the slice as an M7
obstruction of its width. Routed so, the north row's edge was clean, but 105 violations stayed at the south row's
(``runs/top_m7_crossings.rst``), all on the tracks in line with the top grid's ``VDD`` straps, which run the
spine's whole height and end 72 nm from both rows. A crossing over the slice on such a track met the carried end
and dropped to M6 inside the slice. A trial with the south row 16 nm lower, on the north edge's M6 track phase,
left as many. The obstruction now covers the slice's whole height (``TOP_STRIPE_END_UM`` = 126.63), which takes
7% of the global router's M7 capacity, and the router left 4 violations after six passes, none at a slice
edge. The rows stay on the row grid.

With the port buffers in the spine, each port pin drove its whole crossing, and each output buffer drove the pin
across it. The routed top of the second pass had 935 slew violations at sign-off, nearly all on those nets (worst
659 ps on ``st_in_data[121]``). The buffers therefore stand in the edge strips beside their pins, where repair can
size them and repeat the nets behind them. In a trial to global route this left 20 slew violations at SS instead
of 115 (run record "Top trial: port buffers in the edge strips").

Clocks
------

``clk`` enters at the south-west corner, where the chip's clock spine ends. The trunk rises on M7 through the west
strip to the spine's centre line and runs east along it on M6, the highest horizontal signal layer, to the middle
of the spine. From there a two-level H-tree of equal branches reaches the eight slice clock pins. The lengths below
take the slice's clock pin at the middle of its pin edge. Any other place moves the whole tree by the same amount,
since every slice has the pin at the same x.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - segment
     - planned slice
     - slice abstract
     - note
   * - pin to the spine's centre line
     - 156 um
     - 187 um
     - M7, west strip; half the die height
   * - along the spine to its middle
     - 229 um
     - 276 um
     - M6
   * - middle to the channel of columns 0/1 and 2/3
     - 115 um
     - 138 um
     - ``W + c``
   * - channel to the column centre
     - 57 um
     - 69 um
     - ``(W + c) / 2``
   * - centre line to a slice pin edge
     - 26 um
     - 51 um
     - half the spine
   * - pin to any slice clock pin
     - 583 um
     - 722 um
     - equal for all eight

At about 0.41 ps/um for repeated M7 at SS, the top's part of the insertion delay is about 240 ps with the planned
slice, which leaves about 360 ps for the slice's own tree within the 600 ps limit. With the square slice it is
about 300 ps, which leaves about 300 ps. Every branch to a slice has the same length and the same buffers, so the
top adds no skew between slices. The top's own flops get a tree of their own from the spine's middle, balanced to
the slices' internal latency as their Liberty gives it, so that the 100 ps skew holds across both levels. This
tree is not built yet; the flow has been run through detailed placement.

Power
-----

The static IR-drop limit of 2.5% is shared: 1.0% inside a slice and 1.5% (10.5 mV at 0.7 V) at the top. The top is
fed from bumps on a 50 um pitch per rail, given to sign-off as power sources, since the chip's bump map is not yet
known. A slice draws 32.9 mW in its own sign-off run (2.0 mW for each SRAM included), about 2.1 W/mm2 over its
outline, so the eight slices take 263 of the top's 286 mW, and the grid is sized for them.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 16 40

   * - layer
     - width
     - pitch
     - direction
     - use
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rows
     - rails of the spine rows
   * - M5
     - 0.12 um
     - 5.4 um
     - vertical
     - straps outside the slices
   * - M6
     - 0.288 um
     - 5.4 um
     - horizontal
     - straps outside the slices
   * - M7
     - 0.544 um
     - 10.8 um
     - vertical
     - spine, channels and strips, counted from the die's origin
   * - M7
     - 0.544 um
     - 10.8 um
     - vertical
     - over each slice, counted from the slice (its own macro grid), landing on its M6 pins
   * - M8
     - 2.0 um
     - 6.24 um
     - horizontal
     - mesh
   * - M9
     - 1.6 um
     - 12.48 um
     - vertical
     - mesh and bump landing

- A VDD bump sits on every fourth VDD strap of M9, 49.92 um apart in x and y. VSS bumps sit half a bump pitch off
  in both axes.
- A bump is a 16 um pad, so it feeds its M9 strap at five points 4 um apart. ``flow/osu_top/bumps.tcl`` reads the
  placed grid and writes these points into ``signoff/osu_top.power.toml``; it must be run again whenever the
  outline or the M9 straps change (``make top-bumps``).
- Sign-off's drop analysis (OpenROAD's) ties a slice's supply to the middle of each of its M6 pin straps, so a
  slice's whole current enters on its vertical centre line. Over every slice one VSS and one VDD strap of M7 pass
  0.4 um either side of that line, and the other M7 straps follow at 10.8 um. ``pdn.tcl`` takes the line from the
  slice LEF's pins. These straps end at the first M8 strap past the slice, up to 1.3 um beyond its outline.
- M8 is at the 2.0 um width limit of the technology LEF, with 1.12 um between VDD and VSS (1.0 um is the minimum
  for wide M8).
- M5 to M7 straps stop 1.5 um short of the die's edge (temporary obstructions in ``pdn.tcl``, removed in
  ``pdn_done.tcl``). Straps that reached the edge left 132 router violations between them and the port pins, two of
  them shorts to the supplies.
- The top's M5 and M6 straps stop at the slices' outlines. ``pdn.tcl`` puts M5 and M6 obstructions over each
  slice while pdngen runs, and ``pdn_done.tcl`` removes them, so that the slices' pins stay open to routing. The
  slice's own LEF need not obstruct M6 for this to hold.
- Vias between M6 and M7 are placed at a cut pitch of 0.078 um and between M8 and M9 at 0.114 um, since pdngen's
  own arrays break the deck's cut spacing there. This holds in the slice grids too.
- The platform gives M8 and M9 no resistance, which stops the flow's own drop analysis. ``flow/osu_top/layer_rc.tcl``
  gives them the extraction rules' figures (8.4e-3 and 8.9e-3, in the units of the platform's ``setRC.tcl``).

The first grid had M8 like M9 (1.6 um at 12.48 um) and its M7 counted from the die's origin over the slices too.
Sign-off of the clean build of ``2a57745`` found 2.44% on VDD (17.1 mV in ``u_slice_6``) and 2.40% on VSS. Of the
17 mV, 9 mV built up in the M8/M9 mesh between the bumps and the slice, and 5 mV along the slice's M6 pins between
the nearest M7 straps and its centre line, which fell 3.9 and 7.0 um from them. The present grid was not yet signed
off. On that build's placement, with sign-off's own analysis set-up, it drew 1.20% on VDD (at the spine's port
buffers) and 1.09% on VSS, and 1.12% at the worst slice. With the slice's own 0.44% the worst slice comes to about
1.6% of the 2.5%. The runs are in ``runs/top_ir.rst``.

Placement
---------

The spine is placed at a target density of 0.55. ORFS repairs setup only after the tree, so the top repairs it
twice at placement as well, keeping the 20 ps placement margin (``TOP_PLACE_SETUP_MARGIN``): once after the
resizer's electrical repair (``place_repair.tcl``) and once after legalization (``place_finish.tcl``). The second
pass matters for the port nets, which cross a slice row and lose up to 15 ps when legalization moves their
drivers. Both passes connect the cells they add to the supplies. The SDC is read again once the tree
exists (``post_cts.tcl``), so that the port budgets count from the tree's mean arrival.

Floorplan rules
---------------

``flow/osu_top/check_floorplan.tcl`` holds the placed database and the flow's settings to the plan, prints PASS or
FAIL for each rule, and exits with 1 on any failure. ``make top-check`` runs it on the placed top, and
``make top-check-bad`` shows it failing on ``tests/cases/top_floorplan_bad`` (a 5:3 outline, a 27 um channel, an
upright north slice, clk in the north-east corner, a flit port on the south edge and on M9, and no supply mesh).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - rule
     - holds
   * - settings
     - ``MAX_ROUTING_LAYER`` is M7, ``SUPPLY_LAYERS`` are M8 and M9, ``TOP_ASPECT`` is 1.5, ``TOP_CHANNEL_UM`` at most 12
   * - outline
     - die aspect 1.5 within 5%
   * - slices
     - eight, fixed and inside the die, four south of the spine and four north, each row at one height
   * - orientation
     - south row R0, north row MX
   * - channel
     - every gap between neighbours in a row at most 12 um
   * - spine only
     - every row and standard cell lies between the slice rows
   * - port edges
     - each port on its edge by prefix (table above) on M7 or below, ``clk`` on the south edge west of the slices
   * - port columns
     - every flit and state data bit within its slice column, control ports within 20 um of the middle channel
   * - signal layers
     - no signal wire above M7
   * - supply mesh
     - VDD and VSS straps on M8 and M9
   * - slice keep-out
     - no top strap on M5 or M6 over a slice
   * - supply pins
     - every supply pin of every instance is on a supply net
   * - slice grid
     - M6-M7 vias of both supplies inside every slice
