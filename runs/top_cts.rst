Top clock tree in the flow
==========================

The trunk, the H-tree and the balance of the spine now run inside ORFS's tree step: ``flow/osu_top/cts.tcl`` as
``PRE_CTS_TCL`` and ``flow/osu_top/clock_balance.tcl`` from ``post_cts.tcl``, ahead of the repair on the re-read
SDC (``make top-cts``). Every run below starts from the same placed top, built with ``make top-place`` on the
slice views written from the slice's tree database (``abstract-4_cts``). Timing is read afterwards by
``flow/osu_top/stage_timing.tcl``: setup at SS, hold at FF, one corner a session, propagated clocks and placement
wire estimates with the clock nets on M6 and M7. Nothing here is routed, and the slice views are not the final
ones, so every figure is an estimate.

Placement
---------

``make top-place`` stitched the ten top chains after global placement without complaint. It warns that the nine
``clk`` chains hold 1,330 or 1,331 flops, over the 1,200 of the plan::

    [INFO FLW-0957] scan stitch: 10 chains stitched, 10 buffers and ties removed
    [WARNING FLW-0959] scan stitch: chain 32 has 1331 flops, over 1200
    [INFO FLW-0960] scan chain 41  pclk    403 flops  1 inverting  scan_in[41] to scan_out[41]

Placement met timing with ideal clocks (WNS +11.0 ps, TNS 0, worst path ``st_in_valid`` to
``u_window.st_in_ready``) and the floorplan rule script passed.

Slice latency
-------------

The view from the slice's tree database carries the slice's clock latency on its clock pin
(``min_clock_tree_path`` 268.1 ps, ``max_clock_tree_path`` 330.7 ps at SS) and a clock pin load of 9.4 fF. The
balance now reads the middle of the two (299.4 ps) from the view instead of a number in the configuration. A view
from the placed slice has a load of 65.4 fF on the pin and no usable latency, and an earlier trial on such views put
the slice pins at 418 to 423 ps and balanced the spine to them alone, so those views serve for placement only.

Scan enable and the pclk chain
------------------------------

Two trials on the placed slice's views, stopped during repair, showed two faults of the functional SDC.

The first tree started its setup repair at -272 ps on the ``SE`` pins of the clock gates and on the slices'
``scan_en`` pins. ``scan_en`` is timed as a ``clk`` input with the nominal 100 ps of the functional mode, and after
the tree that budget counts from the mean arrival while the gates are clocked about 290 ps earlier. Sign-off holds
``scan_en`` at 0 in the functional mode, and its shift mode times ``scan_en`` into the clock gates and the slices' ``scan_en`` pins at
10 ns against the 5 ns budget, so neither mode has these paths at the functional period.
``flow/osu_top/func.sdc`` now drops two of its paths in the flow only (outside ``SIGNOFF_MODE``): all of
``scan_en`` into ``pclk`` registers, the exception found by the trunk trial, and the setup of ``scan_en`` into
``clk`` endpoints. Hold stays timed. We checked the first one on the placed top: it matches the port and the
clock, and removes 403 paths into the ``SE`` pins of the ``pclk`` chain's registers.

The second trial showed ``scan_in[41]`` into ``u_config.u_apb_regs.word_q[9]`` at -148 ps. Chain 41 belongs to
``pclk``, but the functional SDC timed its ports against ``clk``, so the crossing bound applied with the tree's
latency. Its ports now take their 100 ps against ``pclk``, as in ``shift.sdc``. That is a correction, not an
exception.

Run 1: hold buffers
-------------------

On the tree database's views and the fixed SDC, setup repair ended at -118 ps, and hold repair stopped the step::

    [INFO RSZ-0046] Found 10951 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR RSZ-0060] Max buffer count reached.

Almost every violation was on a scan input. The chains are stitched by place, so neighbours in a chain often
belong to different clock groups (free registers, or different gates). Their clocks part near the root, about
400 ps apart at FF, so the 5% derates alone cost about 40 ps, and the groups still spread by up to 60 ps. For
run 2 we lowered the top's hold margin from 15 to 5 ps (sign-off's 8 ps uncertainty is in the SDC already) and
allowed the resizer 40% of the cells as buffers. The step then finished with 13,310 hold buffers.

Run 3: wide leaves
------------------

The worst hold path of run 2 (-45.5 ps at ``u_egress.gather_state[64]/SI``) ended at a register whose clock came
88 ps late with 88 ps of slew. Its leaf (``clkbuf_leaf_116_clk_spine_free``) drove 14 registers spread over 130 um,
and 136 register clock pins had more than 60 ps of slew at FF. ``clock_balance.tcl`` now also splits every leaf
whose registers spread over more than ``TOP_CLOCK_LEAF_SPAN_UM`` (40 um), before the leaves are balanced::

    [INFO FLW-0942] Wide clock leaves split: 334
    [INFO FLW-0931] Slice clock pins: 326.8 to 329.2 ps, slice latency 299.4 ps, target at the spine's registers 627.3 ps
    [INFO FLW-0937] Leaf delay buffers: 638, 25.3 ps each

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - run 2
     - run 3
     - note
   * - WNS at SS
     - -119.3 ps
     - -134.4 ps
     - margin -28 ps, missed
   * - TNS at SS
     - -2,342 ps
     - -2,214 ps
     -
   * - hold WNS at FF
     - -45.5 ps
     - -46.3 ps
     -
   * - hold TNS at FF
     - -980 ps
     - -368 ps
     -
   * - hold buffers
     - 13,310
     - 14,330
     -
   * - slice clock pins at SS
     - 326.8 to 329.2 ps
     - 326.8 to 329.2 ps
     -
   * - spine registers at SS
     - 591.8 to 700.0 ps
     - 600.3 to 702.5 ps
     - target 627.3 ps
   * - both levels at SS
     - 591.8 to 700.0 ps
     - 594.8 to 702.5 ps
     - slice registers at pin plus 268 to 331 ps

The remaining hold miss is one leaf behind a long-wire repair buffer (``wire13262``), whose two registers come
702 ps late. We kept run 3.

Setup after the tree
--------------------

Two kinds of path miss, and neither is a matter of the tree's settings.

- Clock gate enables from ``st_in_valid`` (-134.4 ps at ``u_window.u_port_icg``, and the three
  ``u_egress.g_st_entry`` gates at -78 to -98 ps). Each gate drives 522 or 537 registers across the whole spine, so
  its clock comes about 290 ps ahead of its registers, and the ICG's enable setup is 92 ps at SS. The input arrives
  375 ps after the mean clock, and its way from the south edge pin into the spine takes about 200 ps, which leaves
  nothing for the logic::

      375.0  998.7 ^ input external delay
      81.5 1080.2 ^ st_in_valid (in)
      ...
      18.9 1396.3 ^ u_window.u_port_icg.u_icg/ENA (ICGx1_ASAP7_75t_R)
      -91.7 1158.3   library setup time
      -238.0   slack (VIOLATED)    (before repair)

- The state-in handshake into ``u_window`` (-84 ps at ``st_in_ready``, -80 to -67 ps at ``in_left``). These met
  at placement (+11 ps). With a tree of 627 ps the 5% derates take about 60 ps from every port path, because the
  port budget counts from a register at the mean arrival on the late side, and the capture register is taken on
  the early side with no common path credited.

Both follow from the RTL and the clock plan: a port valid that enables a clock gate in the same cycle, and port
registers clocked as deep as the slices' registers. A registered enable, or gates kept near their registers, would
remove the first. The second needs the state-in accept logic to be shorter or the budget at the port to change.

Not checked
-----------

Nothing is routed, so the M6/M7 clock estimate is unconfirmed. Insertion and skew over both levels are estimates
from the view's latency, not flat timing. The slice's final views were not yet written. Shift mode was not timed.
