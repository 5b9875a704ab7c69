Top routing: first pass
=======================

The top was built from synthesis to GDS with ``make top-final NUM_CORES=8 TOP_GRT_GATE=0`` at commit ``36f35ff``
(the finish step on the Vt ECO of ``80c083e``), on the slice views written from the finished slice of
``runs/slice_run10.rst``. Views written again from the slice's last finished database were byte for byte the same
as the ones the top was built on. Timing is ``make top-stage-timing`` (setup at SS, hold at FF, one corner a
session, slice views from the routed slice); the finished row reads OpenRCX's SPEF of the top with the slices as
their Liberty views.

Changes against the top of ``runs/top_cts.rst``:

- 44 scan ports: eleven ``clk`` chains of 1,089 flops at most and the ``pclk`` chain of 403;
- the chains are stitched by clock net before location (``flow/common/scan_stitch.tcl``). On the placed top this
  took the chain links between flops of different clock nets from 8,443 to 30, for about three times the scan
  wire. The tree step then needed 1,286 hold buffers, against 9,868 with the earlier order;
- the slice views come from the routed slice, so the top's tree is balanced to the slice's final latency.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 12 40

   * - stage
     - WNS at SS (ps)
     - TNS at SS (ps)
     - hold at FF (ps)
     - notes
   * - placement (ideal clocks)
     - -0.4
     -
     -
     - 64% of the core; state-in port path -0.3 ps
   * - clock tree
     - -139.7
     - -3,515
     - +0.5
     - 1,286 hold buffers; margin -28 missed
   * - global route
     - -204.4
     - -5,805
     - -21.6
     - no overflow (M2 13.5%, M3 17.7%, M7 2.2%); margin -19 missed, routed with ``TOP_GRT_GATE=0``
   * - finished (``6_final``), after the Vt ECO
     - -162.5
     - -5,742
     - -4.1
     - 132 router violations left after 64 iterations (2 h 6 min); 45,047 standard cells, SLVT 6.1%

Setup: the misses are the port paths into the spine's clock gates and the state-in window
(``u_window.u_port_icg.u_icg/ENA`` -194.7 ps after the repair at global route, ``u_window.in_left``), as in
``runs/top_cts.rst``: each gate drives over 500 registers across the spine and is clocked about 290 ps ahead of
them, so an input that arrives at its budget has no time left for the logic. Neither the tree's settings nor repair
mend that; it needs a registered enable or a gate near each group of registers (``doc/clock.rst``, "Open items").

Hold: after global route seven input-port paths into ``u_ingress.port_data`` and ``u_window.port_data`` miss by up
to 21.6 ps at FF. Repair in the flow's session had reported them met (+5.0 ps).

Clock (estimates of the stage reports, slice registers at the slice pin plus the view's latency): slice pins 356.3
to 370.5 ps at SS after global route, spine registers 616.5 to 755.4 ps, insertion over both levels 569.8 to
755.4 ps and skew 185.5 ps. The flat figures are in ``doc/clock.rst``.

Detailed routing
----------------

Detailed routing ran its 64 iterations at eight threads in 2 hours 6 minutes and did not converge: 19,208
violations after the first iteration, 2,636 after the second, about 200 from the fifth on, and 132 at the end.
Sign-off's ``lvs`` found two shorts that touch the supplies (``VDD`` to ``ag_data[11]``, ``VSS`` to
``apb_prdata[8]``), and its ``parasitics`` check found the 14 trunk and H-tree nets (``clk_trunk_0`` to
``clk_trunk_3``, ``clk_htree_west`` and 9 more) without full parasitics. Where the violations lie was not examined
in this pass.

Vt ECO
------

The same fill-step ECO as on the slice (``doc/flow.rst``) found little to do at the top, whose misses are port
paths through few cells::

    [INFO FLW-0970] Vt ECO before: setup WNS -172.2 ps, TNS -7277.1 ps, hold WNS -4.1 ps
    [INFO FLW-0971] Vt ECO: 52 RVT cells to LVT
    [INFO FLW-0972] Vt ECO round 0: 44 cells to SLVT, 0 to LVT (0 undone)
    [INFO FLW-0970] Vt ECO after: setup WNS -172.2 ps, TNS -6932.0 ps, hold WNS -4.1 ps
    [INFO FLW-0975] Vt ECO: SLVT share 6.1% (2730 of 45055 cells)

Timing reports on the finished top
----------------------------------

The stage report of ``6_final`` reads OpenRCX's SPEF and warns ``STA-1652`` over 1,000 times (``pin clk_trunk_2:44
not found``, ``pin clk_htree_column_2:8 not found``): the trunk and H-tree buffers carry the names of the nets they
drive, and the SPEF's pins of those nets are not matched. Those nets are then timed without their wires, so the
clock figures of this report (slice pins 156.4 ps at SS, spine registers 437.3 to 550.3 ps) are too early and are
not used. For the same reason ``make flat-timing`` and ``make clock-check`` stop with ``FAIL flat: 14 drivers are
only partly annotated``, and insertion delay and skew over both levels stay unmeasured. The trunk's instance names
need to differ from its net names.

Picture
-------

The layout picture of this run was ``make top-image`` on ``6_final.odb``: the eight slices in two rows, the north
row mirrored, facing the spine. ``runs/top_route.png`` now shows the clean build of ``runs/make_signoff.rst``.
