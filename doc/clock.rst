Top clock tree
==============

``clk`` enters the top on M7 at the south edge, 5.0 um from the south-west corner. The top drives it to the eight
slice clock pins through a buffered trunk and an H-tree of equal branches, and to its own registers through a tree
of its own that is delayed until the spine's registers are clocked together with the registers inside the slices.
``flow/osu_top/cts.tcl`` (``PRE_CTS_TCL``) builds the trunk and the H-tree by query from the placed database and
hands only the spine's nets to the tree builder. ``flow/osu_top/clock_balance.tcl`` runs once the tree exists and
balances it. ``pclk`` gets an ordinary tree.

Trunk and H-tree
----------------

The first buffer stands on the lowest row of the south edge strip, straight above the pin. From there the trunk rises
through the west strip beside the slices, which has no rows, to the spine's centre line and runs east to its middle,
between the two middle slice columns. At the middle it splits west and east to the channel between each pair of
columns, then to the centre line of every column, where one buffer drives the clock pins of the south and the north
slice of that column. Every slice pin stands at the middle of its pin edge and the two rows mirror each other, so all
eight paths have the same wire and the same buffers.

The places below come from the placed top (slice abstract 126.576 x 126.630 um) of the trial in the run record
"Top trial: port buffers in the edge strips", the first with rows in the edge strips.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - segment
     - length
     - buffers
     - place
   * - pin to the south strip's lowest row
     - 2.2 um
     - 1
     - M7, first strip row at y = 2.16 um
   * - up to the centre line and east to the middle
     - 477.2 um
     - 4
     - ``TOP_CLOCK_STEP_UM`` = 120 gives four equal steps of 119.3 um, each buffer on the row nearest its place
   * - middle to the channel of columns 0/1 and 2/3
     - 138.5 um
     - 2 a side
     - one repeater halfway, one buffer at the channel
   * - channel to the column
     - 69.2 um
     - 1 a column
     - column buffer on the centre line, y = 187.38 um
   * - column buffer to the slice pins
     - 50.8 um
     - none
     - to y = 136.58 (south) and 238.18 um (north)
   * - pin to any slice clock pin
     - 737.9 um
     - 8 in series
     - 13 buffers in all

The trunk and H-tree buffers are ``BUFx12f_ASAP7_75t_SL`` (``TOP_CLOCK_TRUNK_CELL``). The trunk carries every
register of the design in series, so we give its thirteen cells the fast flavour. In LVT the same trunk reached the
slice pins 52 ps later. Their nets are marked don't-touch, so that no later repair buffers them. Clock wires are
estimated on M6 (horizontal) and M7 (vertical), the layers that the trunk must be routed on. The platform's figure
(51 ohm/um) or M5 would make the trunk 50 to 105 ps slower than these layers give, so the routing stage must hold
the trunk nets to M6 and M7.

Spine registers
---------------

The spine is fed from the four column buffers of the H-tree, not from the middle, so that no tree below a tap
spans more than a quarter of the spine. Each quarter (the registers nearest one column) has three taps beside
its column buffer: one for the registers that no gate drives, and two for the clock gates west and east of the
column. A clock gate's registers are first halved along the longer side of their bounding box, at the median,
until each part spans at most ``TOP_CLOCK_GATE_SPAN_UM`` (60 um) or holds fewer than twice
``TOP_CLOCK_GATE_MIN_SINKS`` (16) registers. The largest part keeps the gate; every other part gets a copy of the
gate with the same enable and test inputs. Each gate stands at the middle of its registers and hangs on the gate
tap of its side of its quarter. On the placement of ``runs/closure_build.rst`` this made 324 gates of the 31
(``FLW 930``). The tree builder is given only the tap nets, the gated nets and ``pclk`` (``-clk_nets``), so it
leaves the trunk alone. The spine's trees use ``BUFx12f_ASAP7_75t_L`` (``TOP_CLOCK_TREE_CELL``). They are built without the
builder's non-default rule on each tree's root (``-apply_ndr none``): with one rule for each of the 338 roots,
global route could not clear its overflow where gate copies stood together (``runs/top_spine_feed.rst``). The
trunk and the H-tree keep their own double-width rule.

The slice's Liberty view carries its internal clock latency only when it is written from the slice's tree database.
Its clock pin then gives the earliest and the latest arrival at the slice's registers (``min_clock_tree_path`` and
``max_clock_tree_path``), and ``slice_latency.tcl`` takes their middle at SS as the slice's mean latency, unless
``TOP_SLICE_LATENCY_PS`` sets one. The spine's registers are balanced to the slice's registers, so their target is
the mean late arrival at the eight slice pins plus that latency. ``clock_balance.tcl`` then works in this order:

- A branch buffer that drives eight leaves or more over more than ``TOP_CLOCK_BRANCH_SPAN_UM`` (60 um) is split
  into a west and an east half, each behind a buffer of its own.
- A leaf whose registers spread over more than ``TOP_CLOCK_LEAF_SPAN_UM`` (40 um) is split along its longer side,
  at the widest gap between its registers. The builder and its long-wire repair leave a few leaves over 130 um wide,
  whose far registers come 100 ps late with 88 ps of clock slew. A split at the middle register instead left one
  leaf of the second pass's routed top 139 um wide, with 101 ps of clock slew at TT.
  Clock gates stay on their net. A split ahead of a gate adds a buffer to its whole tree, and on the placement of
  ``runs/top_ready_pin.rst`` one such gate (``u_egress.u_tag_gate``) set the latest leaf at 598.6 ps.
- Registers on a net that also drives clock buffers get a leaf buffer of their own at their centre (FLW 943).
  Otherwise a delay put ahead of the parent delays a leaf below it that was already padded.
- The target is raised to the latest leaf before any delay, if that leaf comes later (FLW 938). The slices then
  come early by the difference.
- Each tap is delayed only as far as the latest leaf of its groups allows, and each clock gate is then clocked
  later by whole delay buffers, up to its own latest leaf. A tap gets a first delay buffer only when its latest
  leaf is more than 20 ps short of the target, since one buffer adds about 25 ps.
- Every leaf is padded up to the one target by whole delay buffers, never past it, from the root down, counting the
  delay already put above it, and a second pass catches the leaves that the first one missed. Rounding to the nearest
  buffer took leaves up to 14.7 ps past the target (``runs/top_ready_pin.rst``). Each delay buffer stands on the cell
  it drives, so that it does not drive the branch wire.
- The gradient edge registers in the north strip have taps of their own, one for each gap of the north slice row that
  is nearest some of them (``cts.tcl``). The stretches between the die edges and the outer slices count as gaps too,
  but no group has been nearest one on any placement so far. Each tap buffer stands beside a column buffer and feeds a
  repeater at the spine's edge under its gap. A riser runs from there straight up the gap to a strip buffer and a root
  buffer at the strip's lowest row, and the root drives one leaf buffer for every ``TOP_CLOCK_STRIP_LEAF_SINKS`` (24)
  registers. The feeds and risers are fixed like the trunk. The tree builder does not build these trees, because its
  latency balancing tried to delay them to the spine's on the fixed riser (RSZ-3006).
- The strip's taps and leaves aim ``TOP_CLOCK_STRIP_LEAD_PS`` (25 ps) ahead of the spine's target, taken after the
  target has been raised to the latest leaf (FLW 946). Sign-off's port window is 46.9 ps either side of the mean
  over the top's own registers, and the slices' registers are not part of that mean. On the free taps the strip
  came last at SS (604.1 ps) and 70 ps after the mean at FF, which broke the port window and hold at the pins
  (``runs/top_edge_registers.rst``). Aimed 10 ps ahead of the slices' registers instead, it came 51 to 62 ps ahead
  of the spine's mean at the tree (``runs/top_strip_taps.rst``). The lead leaves room for a strip that comes later
  after routing and makes hold at the pins easier at FF.

On the tree of one placement (``TOP_SLICE_LATENCY_PS`` = 275, estimated parasitics), this took the top's registers
from a spread of 104.6 ps to 28.9 ps at SS (76.6 to 30.6 ps at FF), and the 1,220 registers on port paths from
-17.8 to +45.9 ps around the mean to within 12.2 ps. The earlier order padded each group only to its own 90th
percentile and balanced the groups by their means.

Setup and hold are repaired after this, on the SDC read again with the tree's mean arrival (``post_cts.tcl``). The
repair keeps the tree's setup margin (``doc/flow.rst``) and 10 ps of hold slack (``HOLD_SLACK_MARGIN``), and may
add buffers up to 40% of the cells, because the scan chains are stitched by place and cross from one clock group to
another about every few registers.

Clock budget over both levels
-----------------------------

The specification allows 600 ps from the ``clk`` pin to any register or SRAM clock pin, and 100 ps of skew over
both levels, at SS and at FF with the 5% derates. The budget splits this into three parts: the top's delay from the
pin to each slice clock pin, the slice's own window from its clock pin to its earliest and latest sink, and the
window into which the spine's registers are balanced. All figures are late arrivals with the SDC's driving cell and
derates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - part
     - budget (SS)
     - measured (SS)
     - measured (FF)
   * - top, pin to slice clock pins
     - at most 320 ps, pins within 15 ps
     - 324.6 to 335.8 ps (global route estimate); 300.3 to 315.8 ps extracted in ``runs/make_signoff.rst``
     - 233.4 to 245.9 ps (global route estimate)
   * - slice, clock pin to registers and SRAMs
     - at most 255 ps, spread at most 50 ps
     - 211.2 to 255.3 ps, extracted (routed slice, ``runs/closure_build.rst``)
     - 110.8 to 146.2 ps (the slice's fast view)
   * - spine registers
     - slice pin mean plus the slice's mean latency, within 20 ps
     - 623.2 to 677.0 ps (global route estimate)
     - 392.8 to 449.8 ps
   * - over both levels
     - insertion at most 575 ps, skew at most 75 ps
     - 499.4 to 677.0 ps, skew 177.6 ps (global route estimate)
     -

The slice's window comes from its own tree. Its largest gated groups (``u_adam.g_gate[0]`` to ``[5]``, 204 to 654
registers) have their gate clocked 109 to 117 ps after the slice pin and their registers 222 to 249 ps after it,
the bank clocks come through a ``BUFx12f`` beside each SRAM (``runs/slice_clock_budget.rst``), and the smaller
gated groups are padded by the tree builder to the same arrival. The slice's registers therefore span 44 ps at
SS, about half the skew limit, and the top's trunk may spend 320 ps to the slice pins with 25 ps of the insertion
limit left for routing and extraction.

The spine's registers must come within the slices' window, at 522 ps at SS in the build of
``runs/closure_build.rst``. They did not: fed from the middle of the spine (199.4 ps), the spine's tree reached its
latest register, before any delay buffer, at 626.9 ps, so ``clock_balance.tcl`` moved the target there (FLW 938)
and the spine came about 100 ps after the slices. Three trials on that build's placement (``runs/top_spine_feed.rst``)
led to the feed above: from the column buffers (305 ps) with one copy of a gate per quarter the latest leaf came
at 607.1 ps; with the gates' registers halved down to 60 um it came at 585.2 ps, behind a gate tap whose tree to
about 80 gates took four levels; with two gate taps a quarter it came at 569.8 ps, against a target of 527.2 ps.

Results
-------

The figures are from run 3 of ``runs/top_cts.rst`` (``make top-cts`` on the slice views from the slice's tree
database) and from ``runs/top_route.rst``. Arrivals over both levels take a slice's registers at its pin plus the
latency of its view, so they are estimates until flat timing is run.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - target
     - after the tree
   * - spread of the slice pin arrivals (SS)
     - under 10 ps
     - 2.4 ps (326.8 to 329.2)
   * - slice pin arrival (FF)
     -
     - 227.4 to 230.0 ps
   * - spine registers, late arrival at SS
     - 627 ps mean
     - 600.3 to 702.5 ps, mean 624.3
   * - insertion delay over both levels at SS
     - 600 ps
     - 594.8 to 702.5 ps
   * - skew over both levels at SS
     - 100 ps
     - 107.6 ps
   * - hold at FF
     - 0 ps
     - -46.3 ps

Routed top
~~~~~~~~~~

On the top of ``runs/top_route.rst``, built on the routed slice's views, the stage estimates after global route
were: slice pins 356.3 to 370.5 ps at SS, spine registers 616.5 to 755.4 ps, and over both levels 569.8 to
755.4 ps of insertion with 185.5 ps of skew. The clean build of ``runs/make_signoff.rst`` gave 764.3 ps of
insertion and 124.1 ps of skew by flat timing.

Open items
----------

- Fed from the columns, the spine's latest leaf comes at 569.8 ps before delays, still 43 ps after the slices'
  target (527.2 ps), and the flat clock check passes at 573.0 ps of insertion and 73.3 ps of skew at SS
  (``runs/spine_build.rst``). Every port path still loses about 55 ps to the 5% derates on a 570 ps tree, since
  the budget counts from a register at the mean arrival.
- The trunk nets now carry a double-width rule, and the top's clock nets above the leaves are held to M6 and M7
  (``flow/kit/make_kit.tcl``). Their effect on the extracted trunk is not measured yet.
- Clock-pin slew at TT reached 62.2 ps on 21 register pins of the ``dispatch_icg``, ``pack_high``, ``pack_low``
  and ``write_icg`` leaves in the spine balance's trial, over the 60 ps limit.
