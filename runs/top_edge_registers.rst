Top trial: gradient edge registers
==================================

The port pair trial (``runs/top_st_port_pair.rst``) left the ingress port paths worst. Each ran from a north pin
across the north slice row to the port register in the spine::

    fail setup/func/SS: -0.1078 ns (at least 0), grad_offset[8] to u_ingress.port_slot[0]$_SDFF_PP0_/D; 17 of 28644 endpoints miss, by 0.9035 ns in all

Every gradient input is now captured first in an edge register beside its pin in the north strip, so the crossing
runs from register to register (``doc/link.rst``, ``doc/floorplan.rst``). Flit latency grows from 26 to 27 cycles.
The same trial also brought four other changes, each at its cause:

- The 281 edge registers raised the eleven ``clk`` chains to 1,214 flops, so the top has 45 scan ports and twelve
  ``clk`` chains of 1,113 flops at most.
- The show select's copies each served bits from two slice columns at opposite ends of the die. They now serve 32
  data bits of one column (and one copy the offset), and the placement moves each copy to its multiplexers.
- The strip's clock is wire-heavy and came late at FF, so its leaves aim 30 ps ahead of the spine's target.
- The slice fringes close on M2 and M3 before global routing, and crossings estimated at 180 um or more get double
  spacing after the repair at global route.

The trial built the top at eight threads under ``nice`` on the release's slice views (``runs/release_1_0.rst``),
in build folders of its own. It ran beside probes and a second top flow for part of the time.

Placement and the tree
----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - stage, setup at SS and hold at FF
     - first placement (edge registers, old copies)
     - final trial
     - port pair trial
   * - placement
     - +48.9 ps, hold -0.5 ps
     - +74.0 ps, hold -0.4 ps
     - +61.5 ps, hold -0.3 ps
   * - tree
     - -18.7 ps (one endpoint), hold +8.4 ps
     - -21.6 ps, TNS -102.2 ps, hold +7.8 ps
     - -14.9 ps, TNS -328 ps, hold +3.4 ps
   * - clock, both levels (stage estimate at SS)
     - insertion 599.2 ps, skew 97.5 ps
     - insertion 591.3 ps, skew 89.9 ps
     - insertion 598.2 ps, skew 98.2 ps

In the first placement the worst endpoints after placement were the state-out outputs (``st_out_data[268]``,
+48.9 ps). The path left ``u_egress.st_show_copy[7]`` through four repair buffers and 230 ps of wire, because copy
7 served bits 235 to 268, which stand over column 3 and column 0. With the copies by column and moved to their
multiplexers, the outputs start at +74.0 ps. No ingress path is among the worst at placement in either run.

On the first tree the edge registers came at 573.0 to 598.3 ps at SS, within the spine's 568.2 to 599.2 ps, but at
391.9 to 413.2 ps at FF, after the spine's port registers (379.9 to 392.6 ps). Their clock crosses the north slice
row on one wire of about 50 ps at both corners. Hold at the pins counts from the early arrival at the budget's
reference register (329.6 ps at FF), so ``grad_data[178]`` needed 96 ps of delay at FF. Hold repair put ten
buffers on it, which made 333 ps at SS, and its setup fell to -18.7 ps::

    u_ingress.edge_data[178]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1413.7 1432.4  -18.7 (VIOLATED)

With the strip's leaves 30 ps early, the final trial's spine and strip registers come at 357.7 to 391.6 ps at FF,
and the tree's worst setup paths are ``st_out_ready`` into ``u_egress.advance_copy`` and the show select copies
(-21.6 ps). Hold repair at the tree inserted 4,392 buffers with the hold margin now at 10 ps (1,380 in the release
at 5 ps).

Global route
------------

The first global route of the final trial stopped in the repair after global route::

    [CRITICAL ODB-0445] No undo_updateField support for type dbTechNonDefaultRule

repair_timing cannot undo a move on a net with a non-default rule, and the crossing rule had been assigned before
global routing. It is now assigned after the repair, and the design is routed globally again with it
(``grt_crossings.tcl``). A run of that step alone on the tree database gave no overflow, with 1,352 crossings under
the rule and M5 at 17.9% of its resources.

The repair after global route found 1,177 slew violations on the estimate (four in the port pair trial) and took
29 minutes to buffer them. Hold repair there stopped at -19.2 ps on ``u_ingress.edge_data[85]`` (RSZ-0064), since a
hold buffer on a pin path now costs the same path's setup at SS. After the crossing rule (532 crossings, since the
repair had split many) and the second global route, the stage report read setup -33.4 ps at SS (``ag_data[97]``,
TNS -61.2 ps) and hold +3.8 ps at FF, with no overflow.

Routed and extracted
--------------------

Detailed routing ended with no violations. The stage report of ``6_final.odb`` and sign-off's ``slack``,
``electrical`` and ``clocks`` checks (``signoff run signoff/osu_top.toml --only slack,electrical,clocks``) gave:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - port pair trial
     - edge register trial
   * - setup at SS (sign-off)
     - -107.8 ps, 17 endpoints, TNS -903.5 ps
     - -29.2 ps, 9 endpoints, TNS -112.1 ps
   * - hold at FF (sign-off)
     - -1.1 ps, 1 endpoint
     - -27.0 ps, 85 endpoints, TNS -785.5 ps
   * - slew at SS (sign-off)
     - 190 pins, worst 426 ps
     - 229 pins, worst 477 ps
   * - clock, both levels (stage estimate at SS)
     - insertion 587.5 ps, skew 118.8 ps
     - insertion 604.5 ps, skew 125.2 ps

::

    fail setup/func/SS: -0.029238 ns (at least 0), st_out_ready to u_egress.st_show_copy[6]$_SDFFE_PP0P_/D; 9 of 29231 endpoints miss, by 0.1121 ns in all
    fail hold/func/FF: -0.027006 ns (at least 0), grad_offset[2] to u_ingress.edge_offset[2]$_DFF_P_/D; 85 of 29223 endpoints miss, by 0.7855 ns in all
    fail slew/func/SS: 229 pins over; worst output1616/A 0.4765 ns (at most 0.32), output1460/A 0.471 ns (at most 0.32)

The ingress port class is gone: no setup miss ends at an ingress register. The setup misses left run from
``st_out_ready`` to the show select copies and the advance copies, which now stand beside their multiplexers and
slice pins, 270 um from the pin's logic. The hold misses are the gradient pins themselves: the edge registers'
clock is late at FF against the budget's reference register, and their setup at SS leaves no room for the delay.
Slew did not improve. The worst pins are output buffers in the north strip at the end of a crossing, which the
repair at global route had buffered on the estimate but whose crossings were then split into pieces shorter than
the rule's 180 um.

The clock check over both levels' final netlists and extraction (``make clock-check`` in a separate checkout on
this build and the release's slice) failed at SS on insertion and passed the rest::

    FAIL insertion slow: 604.1 ps at u_ingress.edge_offset[0]$_DFF_P_/CLK (limit 600 ps)
    PASS skew slow: 94.7 ps over 41389 sinks, 509.4 to 604.1 ps (limit 100 ps)
    PASS insertion fast: 436.1 ps at u_ingress.edge_offset[0]$_DFF_P_/CLK (limit 600 ps)
    PASS skew fast: 92.1 ps over 41389 sinks, 344.1 to 436.1 ps (limit 100 ps)

The latest register is an edge register, at the end of the strip's wire through a channel.

Next
----

- Clock the edge registers from a tap of their own early in the tree, balanced at FF rather than at SS, so that
  hold at the pins needs no delay that setup at SS cannot pay.
- Assign the crossing rule by the net's crossing, not by its estimated length, and keep the repair at global route
  from splitting crossings that the rule serves.
- Compute the advance and show select next states from ``st_out_ready`` at each copy, or bring the copies' logic
  nearer the pin.

RC fit
------

In a later session ``make rc-fit-top`` ran on this trial's final database and OpenRCX SPEF, at the flow's RC (the
platform's figures) and with the figures it fitted. It was not applied to the flow::

    stage delay within 10%              53.2%        60.8%
      clock nets (1414)                 93.3%        97.2%
      port nets (119)                   32.8%        37.0%
      other nets (8659)                 46.9%        55.1%
    setup WNS ps                        -33.4         -7.1  (extracted -24.4 ps)
    FAIL rc_fit osu_top delays: 60.8% of 10192 nets within 10%, worst +86.7% (apb_pwdata[8])
    FAIL rc_fit osu_top WNS: estimated -7.1 ps, extracted -24.4 ps, apart 17.3 ps (limit 15 ps)

The misfit is spread over the spine's own nets, not only the crossings. Only 30.3% of nets have their wire
capacitance within 10% at the flow's RC, so the spread is in coupling from net to net, which no per-layer figure
follows. With the flow's RC the WNS is 9.0 ps apart, within the 15 ps limit, and the fit widens that gap.

Not run
-------

The full sign-off run, flat timing, the margin check and the other own checks besides the clock check and the RC
fit were not run on this trial. ``make scan-check-top`` was started on it in a separate checkout whose slice folder is a link, and stopped
on a copy of the slice database. The trial's floorplan check (``make top-check``) passed, and
``make top-check-bad-strip`` failed on exactly ``spine_only`` and ``edge_registers``, as it must.
