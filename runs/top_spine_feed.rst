Top clock: where the spine is fed
=================================

In the closure build of ``runs/closure_build.rst`` the spine's registers were fed through two taps at the middle
of the spine, at the end of the trunk (199.4 ps at SS). The tree below them reached its latest register, before
any delay buffer, at 626.9 ps, against a target of 522.0 ps (the slice pins' mean arrival plus the slice's mean
latency), so ``clock_balance.tcl`` moved the target there (``FLW 938``). Sign-off's flat clock check then gave
631.5 ps of insertion and 142.0 ps of skew at SS, over the 600 ps and 100 ps limits.

Three trials ran the clock-tree stage (``do-cts``, 8 threads) on the placed top of that build (its
``3_place.odb``, commit 0992a3c with the spine balance of e527231), each with the changed ``cts.tcl`` and
``clock_balance.tcl`` only. Figures are the stage's own log lines at SS, on estimated parasitics.

Cause
-----

The closure build's tree below each clock gate spanned the whole spine, since the gates' registers spread along
it: ``u_egress.ag_port_clk`` had 280 registers over 296 um by 71 um, and ``g_st_entry`` 537 over the width. A
register path then ran through the middle tap, two levels to the gates, the gate, and four or five levels of the
gated tree.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - feed
     - gates
     - target (ps)
     - latest leaf before delays (ps)
     - tree repair WNS (ps)
     - tree repair TNS (ns)
   * - closure build: two taps at the middle
     - 31
     - 522.0
     - 626.9
     - -85.8
     - -11.43
   * - 1: one gate tap and one free tap per column buffer, a gate copy per quarter with 16 registers or more
     - 119
     - 523.1
     - 607.1
     - -88.8
     - -10.84
   * - 2: as 1, the gates' registers halved down to 60 um
     - 324
     - 523.1
     - 585.2
     - -90.5
     - -11.11
   * - 3: as 2, two gate taps per column (west and east), no first delay buffer within 20 ps of the target
     - 324
     - 527.2
     - 569.8
     - -80.6
     - -10.98

In trial 1 the latest leaf was ``u_egress.ag_port[111]`` behind the quarter copy of ``u_ag_port_gate``: its 131
registers spanned 100 um by 69 um, and the builder gave them five levels below the gate. In trial 2 it was
``u_egress.tag_offset[20]``: the tap of its quarter fed about 80 gates through four levels of buffers before the
gate. Trial 2 also showed that a tap's first delay buffer was added on any gap: two gate taps went 23 ps past
the target. Trial 3 splits each quarter's gates over two taps and adds a tap's first delay buffer only for a gap
over 20 ps.

The gate copies move the gate away from its enable logic. The tree repair's first pass in trial 1 started at
-578.8 ps on a copy's enable (``u_ingress.g_entry[3].u_icg.u_icg_q2/ENA``), against -209.5 ps in the closure
build, and ended within 3 ps of the closure build's WNS.

Global route
------------

Trial 3's database did not route globally as the closure build's did. The closure build cleared its overflow
in 10 extra iterations; trial 3 was still overflowed after 30, and the router then disabled the non-default rule
of 14 nets (``GRT-0273``) and started again. Every overflowed cell of its congestion report after 25 iterations
carried usage 200 against a capacity of 14 to 22, each from one or two nets, and every such net carried a rule:
the root nets of the gated trees (``clknet_0_*``, the gates' output nets) and the delay-buffer nets inserted on
them. The tree builder gives each tree's root its own rule (338 rules against 35 in the closure build), and the
gate copies put up to four gates and their root buffers within 2 um. The spine's trees span at most 60 um, so
the flow now builds them with ``-apply_ndr none``. The trunk and H-tree keep their own double-width rule.

Trial 4 repeated trial 3 with ``-apply_ndr none`` (commit 2364c1d) and went on to global route (``do-grt``). Its
tree stage gave the same balance and repair as trial 3, and global route cleared its overflow in 10 extra
iterations, as the closure build's did. The flow's stage report (``stage_timing.tcl``) on its global route:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - global route, estimated parasitics
     - closure build
     - trial 4
   * - setup WNS, TNS at SS
     - -94.5 ps, -42,330 ps
     - -92.0 ps, -30,644 ps
   * - hold WNS at FF
     - +4.4 ps
     - +5.0 ps
   * - slice clock pins at SS
     - 324.6 to 335.8 ps
     - 323.5 to 335.5 ps
   * - spine registers at SS
     - 623.2 to 677.0 ps, mean 646.2
     - 561.9 to 605.5 ps, mean 583.1
   * - both levels at SS, with the slice view's 174.8 to 224.3 ps
     - insertion 677.0 ps, skew 177.6 ps
     - insertion 605.5 ps, skew 107.2 ps
   * - spine registers at FF
     - 392.8 to 449.8 ps
     - 365.3 to 403.7 ps

Result
------

Trials 3 and 4 reached the closest target and the best repair: WNS -80.6 ps and TNS -10.98 ns after the tree, against
-85.8 ps and -11.43 ns in the closure build, with the state-out port (``u_egress.st_port``) still the worst
endpoint. Their feed is the flow's (``flow/osu_top/cts.tcl``, ``TOP_CLOCK_GATE_SPAN_UM`` = 60,
``TOP_CLOCK_GATE_MIN_SINKS`` = 16, ``-apply_ndr none``). Its figures after routing are in ``runs/spine_build.rst``.
