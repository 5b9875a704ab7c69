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

The root buffer at the middle also drives two taps. One feeds the 30 clock gates and the other the 2,348 registers
that no gate drives. The tree builder is given only the two tap nets, the 30 gated nets and ``pclk``
(``-clk_nets``), so it leaves the trunk alone. The spine's trees use ``BUFx12f_ASAP7_75t_L``
(``TOP_CLOCK_TREE_CELL``).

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
- Inside each group (the free registers, or the registers of one gate) every leaf buffer whose registers come
  earlier than the group's 90th percentile gets delay buffers (``TOP_CLOCK_DELAY_CELL``) ahead of it.
- If a group already comes later than the target, the target moves to the latest group, so that the groups still
  close up on each other. The slices then come early by the difference, and the step warns (FLW 938).
- Delay buffers go behind the free tap until the free registers' mean is within half a buffer of the target.
- Delay buffers go behind the gate tap until the latest gated group reaches the target, and then ahead of each
  earlier gate.

Setup and hold are repaired after this, on the SDC read again with the tree's mean arrival (``post_cts.tcl``). The
repair keeps 20 ps of setup and 5 ps of hold slack, and may add buffers up to 40% of the cells, because the scan
chains are stitched by place and cross from one clock group to another about every few registers.

Insertion budget
----------------

The specification allows 600 ps from the clock pin to any register, at SS with the 5% derate, and 100 ps of skew
over both levels. The slice's view from its tree database clocks its registers 268 to 331 ps after its clock pin
(299 ps in the middle), so the top may spend at most 269 ps to the slice pins.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - stage (late arrival at SS)
     - arrival
     - stage
     - note
   * - pin driver (``BUFx4``) and the 138.8 um wire
     - 48.4
     - 48.4
     - the SDC's driving cell
   * - first trunk buffer
     - 77.2
     - 28.8
     -
   * - two trunk repeaters
     - 157.9
     - 80.7
     - 110.7 um each
   * - root buffer at the middle
     - 203.3
     - 45.4
     - four loads
   * - halfway repeater and channel buffer
     - 272.5
     - 69.2
     - 69.2 um each
   * - column buffer
     - 308.3
     - 35.8
     -
   * - slice clock pins
     - 326.8 to 329.2
     - 19.7
     - 50.8 um
   * - slice registers
     - 595 to 660
     -
     - slice pin plus 268 to 331 ps
   * - spine registers
     - 600 to 703
     -
     - target 627 ps

The top's share is 329 ps, 0.45 ps/um over the 729.5 um, and the slices' registers reach 660 ps. The 600 ps limit
therefore needs the slice's own tree at 271 ps or less, or a top trunk about 60 ps faster. The pin's place and the
empty south strip fix the first 77 ps, and the path length is the Manhattan distance to the farthest slice pin, so
no other trunk shape is shorter. The spine is balanced to the slices' registers and comes out as late as they do.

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
755.4 ps of insertion with 185.5 ps of skew. On the finished top these nets are not annotated from the SPEF (the
trunk buffers carry their nets' names), so neither the stage report nor ``make clock-check`` gives a routed figure.

Open items
----------

- The slice's tree must come down to about 270 ps from its pin, or the budget be split anew.
- Gated groups are clocked about 290 ps before their registers, the depth of a gated tree across the whole spine.
  Enable paths from ports lose that time (``u_window.u_port_icg`` from ``st_in_valid``, -134 ps after the tree).
  A registered enable, or one gate a slice column near its registers, would remove it.
- Every port path loses about 60 ps to the 5% derates on a 627 ps tree, since the budget counts from a register at
  the mean arrival. The state-in handshake misses by up to 84 ps after the tree.
- The chains cross clock groups, which takes about 14,000 hold buffers at the top. Chains ordered by clock group
  would need far fewer.
- The trunk nets need a routing rule that keeps them on M6 and M7.
- The trunk and H-tree buffers need names of their own, apart from their nets' names, so that the SPEF's pins
  of those nets are matched.
- The top must be balanced again once the slice's views come from its routed database.
