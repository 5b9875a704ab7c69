Runs
====

One line per run that decided something. Timing is at SS (setup) and FF (hold), read by the flow's own reports at
the stage named, so no figure here is a sign-off figure. The DRC count is the detailed router's own. Sign-off runs
are recorded in ``runs/signoff_first_pass.rst``, ``runs/top_route2.rst``, ``runs/make_signoff.rst``, ``runs/closure_build.rst``, ``runs/release_1_0.rst`` and ``runs/shift_constraints.rst``.

.. list-table::
   :header-rows: 1
   :widths: 20 12 10 10 10 9 7 22

   * - run (record)
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - slice ABC study, area script (slice synthesis ABC script)
     - synthesis, osu_adam
     - -10.6
     -
     -
     -
     -
     - 36,771 cells, 4,435 um2
   * - slice run 1 (slice placement)
     - placement
     - -60.8
     - -8,207
     -
     -
     -
     -
   * - slice run 2
     - placement
     - -57.1
     - -11,988
     -
     -
     -
     -
   * - slice run 3
     - placement
     - -32.9
     - -4,057
     -
     -
     -
     -
   * - slice run 4
     - placement
     - -22.4
     - -1,490
     -
     -
     -
     -
   * - slice run 5
     - placement
     - -16.5
     - -829
     -
     -
     -
     -
   * - slice run 6
     - placement
     - -3.8
     - -44.5
     -
     -
     -
     -
   * - slice run 7 (slice placement)
     - placement
     - -2.9
     - -30.0
     - -0.2 (ideal clocks)
     -
     -
     - 44,341 cells, 56.4% of 122.3 x 122.3 um
   * - slice clock-tree trial (slice clock tree)
     - clock tree
     - -36.1
     - -1,046
     - +9.8
     -
     -
     - 999 hold buffers added
   * - top runs 1 to 5, stand-in slice (top first placement)
     - placement
     - -276.2 to -84.2
     -
     -
     -
     -
     -
   * - top run 6, earlier slice views
     - placement
     - -13.0
     - -33.3
     -
     -
     -
     -
   * - top run 7, plain flops
     - placement
     - +15.5
     - 0
     -
     -
     -
     - 38,186 cells, 561.9 x 374.8 um
   * - top with scan flops (top placement with scan flops)
     - placement
     - -20.1
     - -67.9
     -
     -
     -
     - 38,910 cells, 561.9 x 374.8 um
   * - slice run 8, bank gates on ungated leaves (slice clock tree)
     - clock tree
     - -50.4
     - -145.3
     - -11.6
     -
     -
     - 51,125 cells
   * - slice run 9, bank gates on group gates' net (slice clock tree)
     - clock tree
     - -1.9
     - -10.9
     - +9.5
     -
     -
     - 48,463 cells, SLVT 27.0%
   * - slice run 9, global route (slice routing)
     - global route
     - -84.4
     - -5,652
     - +6.4
     - 0
     -
     - 48,911 cells, SLVT 27.6%
   * - slice run 9, routed and extracted (slice routing)
     - detailed route, finish
     - -60.3
     - -1,100
     - +5.6
     - 0
     - 0 (router)
     - 59.4% of 122.3 x 122.3 um
   * - slice run 10, placement (slice run 10)
     - placement
     - -2.6
     - -10.2
     - -0.1 (ideal clocks)
     -
     -
     - 43,406 cells, SLVT 27.0%
   * - slice run 10, clock tree
     - clock tree
     - -8.9
     - -53.1
     - +9.8
     -
     -
     - 46,645 cells, SLVT 27.0%
   * - slice run 10, global route
     - global route
     - -102.7
     - -7,111
     - +10.0
     - 0
     -
     - 46,956 cells, SLVT 27.5%
   * - slice run 10, routed, before the Vt ECO
     - detailed route, extracted
     - -67.3
     - -2,056
     - +5.6
     - 0
     - 0 (router)
     -
   * - slice run 10, finished with the Vt ECO
     - finish
     - -0.7
     - -0.7
     - +5.6
     - 0
     - 0 (router)
     - 58.4% of 121.8 x 122.3 um, SLVT 27.9%
   * - top, placement (top routing)
     - placement
     - -0.4
     -
     -
     -
     -
     - 64% of the core
   * - top, clock tree
     - clock tree
     - -139.7
     - -3,515
     - +0.5
     -
     -
     - 1,286 hold buffers
   * - top, global route
     - global route
     - -204.4
     - -5,805
     - -21.6
     - 0
     -
     -
   * - top, finished with the Vt ECO
     - finish
     - -162.5
     - -5,742
     - -4.1
     - 0
     - 132 (router)
     - 45,047 cells, SLVT 6.1%
   * - slice run 10, finished again with the extended Vt ECO (top routing: second pass)
     - finish
     - +2.1
     - 0
     - +5.6
     - 0
     - 0 (router)
     - 46,956 cells, SLVT 27.9%; SIGNOFF PASS
   * - top, M2 to M5 closed over channels and strips (top routing: second pass)
     - global route
     - -249.9
     - -5,042
     -
     - 0
     -
     - stopped after global route
   * - top run 12, placement (top routing: second pass)
     - placement
     - +16.7
     - 0
     -
     -
     -
     - 64% of the core
   * - top run 12, clock tree
     - clock tree
     - -47.3
     - -1,678
     - +4.1
     -
     -
     -
   * - top run 12, global route
     - global route
     - -78.7
     - -1,689
     - -24.9
     - 0
     -
     -
   * - top run 12, finished with the Vt ECO
     - finish
     - -67.3
     - -975
     - -2.7
     - 0
     - 0 (router)
     - 45,261 cells, SLVT 6.1%; SIGNOFF FAIL (slack, clocks, electrical open)
   * - top trial, port buffers in the edge strips (top trial: port buffers in the edge strips)
     - global route
     - -100.3
     - -2,379
     - +4.6
     - 0
     -
     - 20 slew violations (flow estimate); stopped after global route
   * - top third trial, strip buffers, gap split and state-in change
     - global route
     - -75.3
     - -321
     - +3.2
     - 0
     -
     - 26 slew violations (flow estimate); stopped after global route
   * - clean build, slice (full build and sign-off from a clean checkout)
     - finish
     - +2.9
     - 0
     - +4.0
     - 0
     - 0 (router)
     - 44,983 cells, SLVT 27.3%; SIGNOFF PASS
   * - clean build, top, global route
     - global route
     - -61.3
     - -1,317
     - -34.9
     - 0
     -
     -
   * - clean build, top, finished with the Vt ECO
     - finish
     - -100.9
     - -4,621
     - -10.0
     - 0
     - 0 (router)
     - 44,937 cells, SLVT 6.0%; SIGNOFF FAIL (ir failed; slack, clocks, electrical open)
   * - slice clock drivers ahead of the tree (slice clock: bank drivers ahead of the tree)
     - tree only
     -
     -
     -
     -
     -
     - registers 253 to 294 ps from the pin, against 400 to 442 ps
   * - closure build, slice (closure build at eight threads)
     - finish
     - +2.0
     - 0
     - +6.2
     - 0
     - 0 (router)
     - die 15,974 um2, SLVT 27.29%; SIGNOFF PASS
   * - closure build, top, first start
     - placement repair
     - -242.3
     -
     -
     -
     -
     - stopped: state-out port from the read multiplexer
   * - closure build, top
     - global route
     - -94.5
     - -42,330
     - +4.4
     - 0
     -
     - insertion 677.0 ps, skew 177.6 ps (stage estimate)
   * - top grid with M8 at 6.24 um (top IR drop)
     - drop analysis only
     -
     -
     -
     -
     -
     - 1.20% VDD, 1.09% VSS (estimate; 2.44%, 2.40% before)
   * - top spine feed trials 1 to 3 (``runs/top_spine_feed.rst``)
     - clock tree, on the closure build's placement
     - -80.6
     - -10,984
     -
     -
     -
     - latest spine leaf 569.8 ps before delays (626.9 before)
   * - top with the spine fed from the columns (``runs/spine_build.rst``)
     - extracted, sign-off
     - -90.7
     - -30,933
     - +2.1
     - 0
     - 0
     - clock check PASS (573.0 ps, skew 73.3 ps at SS); IR 1.09%; SIGNOFF open on slack and electrical
   * - state-out port register pair (``runs/top_st_port_pair.rst``)
     - global route
     - -106.7
     - -997
     - +4.8
     - 0
     -
     - state-out class +67.7 ps (-84.2 ps in the clean build of 977bc0f); ingress port paths worst
   * - state-out port register pair, routed (``runs/top_st_port_pair.rst``)
     - extracted, after the Vt ECO
     - -107.8
     - -903.5
     - -1.1
     - 0
     - 0
     - 17 setup endpoints, all ingress port registers; sign-off's slack check alone gives the same
   * - release 1.0, clean ``make signoff`` of 977bc0f (``runs/release_1_0.rst``)
     - extracted, sign-off
     - -90.7
     - -30,933
     - +2.1
     - 0
     - 0
     - slice SIGNOFF PASS; top SIGNOFF OPEN on slack and electrical; the same figures as ``runs/spine_build.rst``
   * - gradient edge registers (``runs/top_edge_registers.rst``)
     - global route
     - -33.4
     - -61.2
     - +3.8
     - 0
     -
     - ingress port class gone; hold repair stopped at -19.2 ps on the gradient pins
   * - gradient edge registers, routed (``runs/top_edge_registers.rst``)
     - extracted, after the Vt ECO
     - -29.2
     - -112.1
     - -27.0
     - 0
     - 0
     - sign-off's slack and electrical checks alone: 9 setup and 85 hold endpoints, 229 slew pins
   * - strip clock taps, lead 10 ps (``runs/top_strip_taps.rst``)
     - clock tree
     - -21.6
     - -120.4
     - +7.9
     -
     -
     - edge registers 509.9 to 521.0 ps at SS, skew over both levels 93.7 ps; not routed
   * - strip clock taps, lead 10 ps (``runs/top_strip_taps.rst``)
     - global route
     - -11.7
     - -59.1
     - +6.9
     - 0
     -
     - 1,670 crossings ruled after the repair; skew over both levels 113.8 ps, insertion 612.1 ps on the stage estimate
   * - state-out ready pin, old balance (``runs/top_ready_pin.rst``)
     - clock tree
     - -3.4
     - -3.4
     - +7.6
     -
     -
     - spine's latest leaf 598.6 ps; insertion 613.3 ps, skew 113.4 ps
   * - state-out ready pin, strip after the floor, no overshoot (``runs/top_ready_pin.rst``)
     - clock tree
     - +6.2
     - 0
     - +8.1
     -
     -
     - insertion 583.2 ps, skew 83.4 ps; edge registers 26 to 37 ps ahead of the spine's mean
   * - state-out ready pin, clock nets held to M4 to M7 (``runs/top_ready_pin.rst``)
     - global route
     - -16.7
     - -16.7
     - +6.0
     - 0
     -
     - trunk and H-tree moved to M4 and M5, slice pins 65 ps later, insertion 672.1 ps; setting dropped
   * - state-out ready pin (``runs/top_ready_pin.rst``)
     - global route
     - -20.6
     - -20.6
     - +8.3
     - 0
     -
     - one output (ag_data[224]) behind a 440 ps slew crossing; insertion 606.2 ps, skew 107.3 ps
   * - strip clock taps, lead 10 ps, routed (``runs/top_strip_taps.rst``)
     - extracted, after the Vt ECO
     - -10.9
     - -75.4
     - +2.2
     - 0
     - 0
     - sign-off's slack, electrical and clocks checks alone: 16 setup endpoints, 178 slew pins, port window missed at SS; clock check passed
   * - state-out ready and state-in valid pins (``runs/top_ready_pin.rst``)
     - clock tree
     - +1.6
     - 0
     - +8.4
     -
     -
     - insertion 566.2 ps, skew 66.4 ps; placement +71.0 ps
   * - M7 over the slices at the crossing global route (``runs/top_m7_crossings.rst``)
     - global route
     - +12.8
     - 0
     - -2.4
     - 0
     -
     - from the state-in valid pin trial's tree; crossings on M7 over the slices 68.5 mm (was 0.5); no slew pin over the limit (was 3); insertion 592.5 ps, skew 94.7 ps
   * - state-out ready and state-in valid pins (``runs/top_ready_pin.rst``)
     - global route
     - -3.4
     - -3.4
     - +6.6
     - 0
     -
     - insertion 595.4 ps, skew 97.6 ps; 3 slew pins over the limit on the stage estimate
   * - slew ECO on the strip tap trial's routed top (``runs/top_slew_eco.rst``)
     - routed, ECO
     -
     -
     -
     -
     -
     - 178 slew pins extracted; repair added 123 buffers, 66 pins left on the estimate; detailed routing stopped twice on DRT-1231 and did not finish
   * - M7 over the slices from the first global route (``runs/top_m7_crossings.rst``)
     - global route
     - +9.9
     - 0
     - -1.8
     - 0
     -
     - repair found 171 slew violations (was 1,161) and added 287 buffers (was 2,095); crossings on M7 over the slices 198.2 mm; insertion 584.2 ps, skew 86.4 ps
   * - slice, parasitics restored after the SLVT recovery (``runs/slice_vt_recovery.rst``)
     - routed, extracted
     - +3.4
     - 0
     - +7.9
     - 0
     - 0
     - tree +0.2 ps (was -9.7), global route -2.6 ps (was -3.4); sign-off passes but for the record of the flit latency
   * - M7 over the slices, detailed route (``runs/top_m7_crossings.rst``)
     - detailed route, stopped
     -
     -
     -
     -
     - 39
     - 17,854 after the first pass, 156 to 183 from the fourth to the 30th, 39 after the 35th; all at the spine's edges; stopped in the 36th pass without a database
   * - M6 closed beside the slice edges (``runs/top_m7_crossings.rst``)
     - global route
     - +9.3
     - 0
     - +0.1
     - 0
     -
     - via stacks stayed in the gcells astride the slice edges (392 M6 guides into a slice, was 452); dropped
   * - M7 stripe ends carried 1 um over the slices (``runs/top_m7_crossings.rst``)
     - global route
     - +8.2
     - 0
     - -1.8
     - 0
     -
     - 184 stripe ends; 10 slew pins over the limit on the estimate (was 0), crossings on M7 193.7 mm (was 198.5)
   * - M7 stripe ends carried 0.3 um over the slices (``runs/top_m7_crossings.rst``)
     - global route
     - +9.8
     - 0
     - -1.8
     - 0
     -
     - 184 stripe ends; 174 slew violations found, 291 buffers; crossings on M7 197.0 mm; no slew pin over the limit; routed from synthesis in the rows below
   * - committed top from synthesis, slice views with the SLVT recovery fix (``runs/top_m7_crossings.rst``)
     - global route
     - +12.1
     - 0
     - +6.2
     - 0
     -
     - placement +74.4 ps, tree +14.2 ps; insertion 500.2 to 583.0 ps, skew 82.9 ps over both levels; no slew pin over the limit
   * - the same, detailed route (``runs/top_m7_crossings.rst``)
     - detailed route, stopped
     -
     -
     -
     -
     - 105
     - 17,660 after the first pass, 105 from the eighth to the eleventh; all at the south row's north edge, none at the north row's; stopped in the twelfth pass without a database
   * - slice layer RC fitted on nets over 20 um and over 3 um (``runs/rc_fit_sample.rst``)
     - routed, extracted
     - +3.4
     -
     -
     -
     -
     - nets over 20 um within 10%: 96.5% and 91.3% (flow's figures 87.7%); estimated WNS 28.3 and 15.1 ps from extraction (flow's 6.0)
   * - the same, route stopped after six passes at 15 threads, extracted (``runs/top_m7_crossings.rst``)
     - routed, extracted
     - +42.2
     - 0
     - +1.4
     - 0
     - 108
     - sign-off's slack and clocks met, one slew pin 4.1 ps over; flat timing +3.2 ps at SS, hold +1.4 ps at FF; insertion 581.0 ps, skew 83.5 ps at SS; SLVT 3.8%
   * - south row lowered 16 nm onto the north edge's M6 track phase, seven threads (``runs/top_m7_crossings.rst``)
     - global route
     - +11.3
     - 0
     - +7.4
     - 0
     -
     - placement +65.9 ps, tree -14.5 ps; insertion 500.1 to 597.1 ps, skew 97.0 ps over both levels; the clean build of the same commit at eight threads gave the same figures
   * - the same, detailed route (``runs/top_m7_crossings.rst``)
     - detailed route, stopped
     -
     -
     -
     -
     - 110
     - 17,957 after the first pass, 110 after the eleventh; all at the south row's edge, within 0.06 um of a VDD stripe's footprint; stopped in the twelfth pass without a database; the row went back to the row grid
   * - slew phase of the Vt ECO on the six-pass top (``runs/top_m7_crossings.rst``)
     - routed, ECO session
     - +34.1
     - 0
     - +1.4
     -
     -
     - 2 drivers over 304 ps taken a Vt faster (place8826 to SLVT), none left; not signed off
   * - M7 stripe tracks closed over the whole slice row, from the committed top's tree, 15 threads (``runs/top_m7_crossings.rst``)
     - global route
     - +11.7
     - 0
     - +5.0
     - 0
     -
     - M7 capacity -7.0%; insertion 500.2 to 582.1 ps, skew 81.9 ps over both levels; no slew pin over the limit
   * - the same, detailed route stopped after six passes (``runs/top_m7_crossings.rst``)
     - detailed route
     -
     -
     -
     -
     - 4
     - 17,663 after the first pass, 4 after the sixth, M2 and M3 in the spine, none at a slice row (108 with the ends carried 0.3 um)
   * - the same, finished and extracted (``runs/top_m7_crossings.rst``)
     - routed, extracted
     - +43.4
     - 0
     - +2.0
     - 0
     - 4
     - sign-off's slack, clocks and electrical met (no slew pin over the limit); drc, lvs, flat timing and the clock check not run
   * - clean build of 48c7ce4, slice (``runs/make_signoff.rst``)
     - routed, extracted
     - +3.4
     - 0
     - +7.9
     - 0
     - 0
     - SIGNOFF PASS with the mended shift constraints (``runs/shift_constraints.rst``); ``scan_en`` into the clock gates +4,467.3 ps setup at SS, +126.0 ps hold at FF
   * - clean build of 48c7ce4, top (``runs/make_signoff.rst``)
     - global route
     - +11.7
     - 0
     - +5.0
     - 0
     -
     - placement +74.4 ps, tree +14.2 ps; insertion 500.2 to 582.1 ps, skew 81.9 ps over both levels, as in the trial of the stripe track closure
   * - the same, detailed route at fourteen threads (``runs/make_signoff.rst``)
     - detailed route, stopped
     -
     -
     -
     -
     - 17,663
     - first pass as in the trial at fifteen threads; stopped in the second pass, not finished or signed off
   * - the same, routed again from its global route at fourteen threads (``runs/make_signoff.rst``)
     - detailed route
     -
     -
     -
     -
     - 0
     - 17,663, 1,969, 1,203, 20, 4, 4 and 0 after the seven passes; 3 h 59 min
   * - the same, finished and extracted (``runs/make_signoff.rst``, ``runs/shift_constraints.rst``)
     - routed, extracted
     - +43.4
     - 0
     - +2.0
     - 0
     - 0
     - sign-off's slack, clocks, electrical and lvs met with the slices' ``scan_en`` pins held in shift; with them
       free, slack fails: shift setup -1,222.4 ps at SS, ``scan_en`` into ``u_slice_4/scan_en``; drc met on 434 of 2,166 windows
   * - the same, finished again at commit 5e90fbb with the scan enable ECO (``runs/shift_constraints.rst``)
     - routed, extracted
     - +43.4
     - 0
     - +2.0
     - 0
     - 0
     - 89 Vt swaps on ``scan_en``'s paths, SLVT 4.0% of 53,526 cells; ECO's own shift setup +7.0 ps into ``u_slice_4/scan_en``
