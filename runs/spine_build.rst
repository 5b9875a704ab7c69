Top build with the spine fed from the columns
=============================================

The top was built again in ``build/`` with ``make top-final TOP_GRT_GATE=0`` at commit 2364c1d (eight threads),
on the slice of ``runs/closure_build.rst`` (commit 69e999f, SIGNOFF PASS, its views unchanged). It carries the
spine feed of ``runs/top_spine_feed.rst`` (taps at the four column buffers, clock gates copied per 60 um part, no
builder rule on the spine's tree roots) and the power grid of commit 33e86a5 (``runs/top_ir.rst``), built here for
the first time. The RTL is that of the closure build. The build was not made from a clean checkout, and the slice
was not rebuilt. The closure build's top was kept beside it for the comparisons below.

Stages
------

The flow's own stage reports (``stage_timing.tcl``), setup at SS and hold at FF, clock arrivals late at SS:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - stage
     - closure build
     - this build
     - clock, this build
   * - placement
     - -5.1 ps, hold -0.5 ps
     - -5.1 ps, hold -0.5 ps (the same placement)
     -
   * - tree
     - -86.9 ps, TNS -36,364 ps, hold +3.3 ps
     - -82.0 ps, TNS -30,093 ps, hold +2.9 ps
     - slice pins 324.6 to 328.5 ps, spine 550.2 to 584.8 ps
   * - global route
     - -94.5 ps, TNS -42,330 ps, hold +4.4 ps
     - -84.2 ps, TNS -34,078 ps, hold +4.2 ps
     - slice pins 323.5 to 335.5 ps, spine 561.9 to 605.7 ps
   * - extracted, after the Vt ECO
     - -111.6 ps, TNS -43,428 ps, hold -7.3 ps
     - -90.7 ps, TNS -30,933 ps, hold +2.1 ps
     - slice pins 297.4 to 314.4 ps, spine 525.6 to 573.4 ps

Global route cleared its overflow in 10 extra iterations. Detailed routing took 30 minutes (56 in the closure
build). The spine balance's target was 569.8 ps (``FLW 938``, latest leaf before delays), against 626.9 ps in the
closure build.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - check
     - closure build
     - this build
   * - ``make clock-check``, SS
     - FAIL: 631.5 ps, skew 142.0 ps
     - PASS: insertion 573.0 ps, skew 73.3 ps over 40,551 sinks (499.7 to 573.0 ps)
   * - ``make clock-check``, FF
     - PASS: 406.0 ps, skew 71.7 ps
     - PASS: insertion 390.9 ps, skew 50.7 ps (340.2 to 390.9 ps)
   * - ``make flat-timing``, SS
     - FAIL: setup -58.6 ps, hold -13.7 ps
     - FAIL: setup -88.1 ps (598 endpoints), hold +11.3 ps
   * - ``make flat-timing``, FF
     - FAIL: hold -7.3 ps
     - PASS: setup +27.3 ps, hold +2.1 ps
   * - ``make vt-check-top``
     - PASS 6.29%
     - PASS 6.74%
   * - ``make top-check``
     - not run
     - PASS, every rule (outline 560.196 x 373.680 um, channels 11.856 to 11.904 um, 253 M6-M7 via arrays per
       rail on every slice)
   * - ``make scan-check-top``
     - not run
     - PASS: 44 chains, 40,919 flops, 2,404 cycles at 100 MHz
   * - ``make rc-fit-top``
     - FAIL: 62.4% within 10%, 20.3 ps apart
     - FAIL: 63.0% of 10,676 nets within 10% (worst +67.5%, ``apb_pwdata[23]``), estimated -24.9 ps against
       -91.7 ps extracted (66.9 ps apart)
   * - ``make margin-check``
     - FAIL, and refused the re-dated top reports
     - FAIL: slice tree -9.7 and global route -3.4 ps against 0; top placement -5.1, tree -82.0 and global route
       -84.2 ps against 105, 30 and 25

Flat setup at SS (-88.1 ps, 598 endpoints) is worse than the closure build's flat figure (-58.6 ps), although the
top's own extracted report improved from -111.6 to -90.7 ps. The check's log names only the paths across the
slice boundary, which all pass (58.3 ps and more); its worst path was not read, so the cause of the difference
is not known.

Sign-off
--------

``make signoff-top`` (``-j 10``, 45 minutes) gave::

    SIGNOFF FAIL osu_top (not signed off): 25 passed; failed: ir, clocks; open: slack, electrical

``ir`` and ``clocks`` failed only on their rows in ``signoff/pending``, which nothing failed under any more::

    fail pending/*: nothing fails under the pending row osu_top:ir: remove the row
    fail pending/*: nothing fails under the pending row osu_top:clocks: remove the row

The new grid drops 7.63 mV on ``VDD`` (1.09%) and 7.50 mV on ``VSS`` (1.07%) at the 286.7 mW of the workload,
within the top's 1.5% (2.37% and 2.34% in the closure build), and no register clock pin is over the 60 ps clock
slew limit at TT any more (11 pins in the closure build). Both rows were removed. DRC, LVS, routing, levels,
equivalence and the die-area goal pass. What stays open::

    fail slew/func/SS: 217 pins over; worst wire21246/A 0.4609 ns (at most 0.32), output1282/A 0.4537 ns (at most 0.32)
    fail setup/func/SS: -0.090704 ns (at least 0), st_out_ready to u_egress.st_port[60]$_DFF_P_/D; 595 of 27528 endpoints miss
    fail output_setup/func/SS: -0.039887 ns (at least 0), u_egress.ag_port[208]$_DFF_P_/QN to ag_data[208]; 9 of 902 endpoints miss
    fail setup/func/TT: -0.002596 ns (at least 0), grad_offset[3] to u_ingress.port_flit[22]$_DFF_P_/D; 14 of 27528 endpoints miss

Hold now passes at every corner (+2.1 ps at sign-off; -7.3 ps at FF and -0.7 ps at TT in the closure build). The
slew pins went from 153 to 217 and the worst from 407 to 461 ps; the output setup at ``ag_data`` went from -1.5 to
-39.9 ps. The paths behind these two changes were not read. The figures went to ``runs/signoff.csv``.

Not run
-------

``make reset-check``, ``make handoff`` and the slice's checks were not run on this build, and the build was not
made from a clean checkout.

With the two rows removed, ``signoff run signoff/osu_top.toml --only ir,clocks`` on the same build gave::

    PASS  ir           2 of 2 items passed, 796 s
    PASS  clocks       16 of 16 items passed, 809 s
    SIGNOFF PARTIAL osu_top (not signed off): 2 passed

A full run with the present ``signoff/pending`` has not been made, so this build's verdict stays the FAIL above.
