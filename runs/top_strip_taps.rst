Top trial: strip clock taps and crossing rule by span
=====================================================

The edge register trial (``runs/top_edge_registers.rst``) left the gradient pins' hold as the top's main miss.
Sign-off's ``clocks`` check on that build failed as well, on the same registers, which the record had not listed::

    fail hold/func/FF: -0.027006 ns (at least 0), grad_offset[2] to u_ingress.edge_offset[2]$_DFF_P_/D; 85 of 29223 endpoints miss, by 0.7855 ns in all
    fail port_skew/func/SS/clk: 0.052588 ns (at most 0.046875), u_ingress.edge_offset[0]$_DFF_P_/CLK at 0.567, mean 0.5144; 41 of 2245 port registers over
    fail port_skew/func/FF/clk: 0.069715 ns (at most 0.046875), u_ingress.edge_offset[0]$_DFF_P_/CLK at 0.4101, mean 0.3404; 177 of 2245 port registers over

Cause
-----

The edge registers hung on the spine's free taps. Their clock left the spine's tree at its last level and crossed
the north slice row on one wire (``wire15712``, 87.6 ps at FF with its buffer), so they came last at every corner.
The FF hold path into ``u_ingress.edge_offset[2]`` shows it. The input delay counts from the reference register's
early arrival, 316.7 ps, and the edge register's late arrival was 436.3 ps. The path needed about 120 ps of delay
at FF, and its ten hold buffers still left -27.0 ps. Balanced at SS against the spine, the registers could not
also come early enough at FF, because the crossing wire is as slow at FF as at SS.

Fix
---

Each group of edge registers nearest one gap of the north slice row now has a tap of its own (``cts.tcl``). The
tap buffer beside a column buffer feeds a repeater at the spine's edge under the gap. A riser runs from there up
the gap to a strip buffer and a root buffer at the strip's lowest row, and the root drives one leaf buffer for every
24 registers. The feeds and risers are fixed like the trunk. The strip's taps and leaves aim
``TOP_CLOCK_STRIP_LEAD_PS`` ahead of the slices' registers instead of at the spine's target
(``clock_balance.tcl``).

Three attempts stopped on the way and shaped the scripts:

- With the strip nets in the tree builder's list, its latency balancing tried to put delay buffers on the fixed
  riser (``[ERROR RSZ-3006] Failed to insert buffer before loads for net clk_strip_rise_2``). Neither a repeater on
  the riser nor ``-no_insertion_delay`` avoided it. The strip's trees are now built by the script.
- The first tap delay went on the strip buffer's output and drove the whole strip. Strip 1 then came at 556.8 ps
  against a target of 498.4 ps. The strip buffer now drives only the root buffer beside it.
- The crossing rule with M3 in the spacing list stopped global routing after the 41-minute repair
  (``[ERROR ODB-1006] Spacing values [M3:0.036 M4:0.048 M5:0.048 M6:0.064 M7:0.064] are malformed``). The rule is
  back to M4 to M7.

The crossing rule now holds every net whose pins span 100 um or more of a slice row's 126.6 um
(``TOP_CROSSING_RULE_UM``), and not the nets estimated at 180 um or longer. The old rule missed the straight
crossings that the repair at global route had cut between a spine buffer and a strip buffer, and kept only 532 of
1,666 crossings. Run alone on the edge register trial's tree database (``grt_setup.tcl``, then
``grt_crossings.tcl``), the new rule held 1,670 nets, and global routing gave no overflow. It has not yet run after
the repair at global route, where the split crossings appear.

Results at the tree
-------------------

Each run built the tree on the edge register trial's placement, at eight threads under ``nice``, in build folders of
its own, and read the stage reports (``make top-stage-timing``). Setup is at SS and hold at FF, on estimated
parasitics.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - tree, stage estimate
     - edge register trial (free taps)
     - strip taps, lead 30 ps
     - strip taps, lead 10 ps (committed)
   * - setup at SS
     - -21.6 ps, TNS -102.2 ps
     - -17.5 ps, TNS -96.2 ps
     - -21.6 ps, TNS -120.4 ps
   * - hold at FF
     - +7.8 ps
     - +7.9 ps
     - +7.9 ps
   * - edge registers at SS
     - 573.0 to 598.3 ps (first tree)
     - 486.2 to 509.8 ps
     - 509.9 to 521.0 ps
   * - top registers, both levels at SS
     - insertion 591.3 ps, skew 89.9 ps
     - 486.2 to 593.3 ps, skew 107.1 ps
     - 499.6 to 593.3 ps, skew 93.7 ps
   * - hold buffers at the tree
     - 4,392
     - 3,502
     - 3,723

With the 30 ps lead, the hold paths at the pins needed two buffers. In a separate session on the first tree with
that lead (before the root buffer, whose strip 2 had no tap delay either), the worst one (``grad_offset[4]``) met
hold by +9.3 ps at FF, with the edge register's clock at 337.4 ps against the reference's 319.9 ps. The spread over both levels then reached 107.1 ps, because the spine's latest leaf stays at
593.3 ps. The committed lead of 10 ps keeps that spread at 93.7 ps, and hold at FF is still met at the tree.

The tree's setup misses are the same class as before: ``st_out_ready`` into the advance and show select copies
(``u_egress.advance_copy[4]``, -21.6 ps). Their capture clock comes 50 to 64 ps before the input's reference
register, so the copies' placement and clocking stay the next fix for this class.

Global route
------------

The committed tree (lead 10 ps) was routed globally in a later session, on the same placement and build folders.
The crossing rule held 1,670 nets after the repair at global route, with no overflow, and the stage report found no
slew, capacitance or fanout violation::

    grt: double spacing on 1670 nets across at least 100 um of a slice row
    5_1_grt_slow max: WNS -11.7 ps, TNS -59.1 ps
    5_1_grt_fast min: WNS 6.9 ps, TNS 0.0 ps
    clock both levels (slice latency 174.8 to 224.3 ps): insertion 498.2 to 612.1 ps, skew 113.8 ps

On the global route's parasitics the spine's registers came 16.6 ps later on average than at the tree, and the
latest at 612.1 ps, past the 600 ps limit. A review of the change found that the strip aimed at the wrong reference
for the port window (T1 in ``doc/design_review.rst``). Both are taken up in ``runs/top_ready_pin.rst``.

Routed
------

The same tree was then routed in detail (2 h 38 min, 0 violations), filled and reported to GDS by the flow's final
stage, in the trial's build folders. Sign-off's ``slack``, ``electrical`` and ``clocks`` checks ran on it alone
(``signoff run signoff/osu_top.toml --only slack,electrical,clocks``), and the clock and flat timing checks on both
levels' final netlists and extraction (``make clock-check``, ``make flat-timing``)::

    fail setup/func/SS: -0.010912 ns (at least 0), st_in_valid to u_window.in_left[17]$_DFFE_PP_/D; 16 of 29231 endpoints miss, by 0.07542 ns in all
    fail slew/func/SS: 178 pins over; worst output1709/A 0.4593 ns (at most 0.32), output1279/A 0.4529 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.055863 ns (at most 0.046875), u_ingress.edge_data[176]$_DFF_P_/CLK at 0.4705, mean 0.5264; 150 of 2245 port registers over
    PASS insertion slow: 591.5 ps at u_ingress.g_entry[13].entry_data[204]$_DFF_P_/CLK (limit 600 ps)
    PASS skew slow: 90.3 ps over 41389 sinks, 501.2 to 591.5 ps (limit 100 ps)
    PASS insertion fast: 410.5 ps at u_slice_5/u_bank_ctrl.slot_valid[1]$_SDFF_PP0_/CLK (limit 600 ps)
    PASS skew fast: 64.1 ps over 41389 sinks, 346.4 to 410.5 ps (limit 100 ps)
    FAIL flat_timing slow: setup WNS -0.1 ps, hold WNS 11.7 ps
    PASS flat_timing fast: setup WNS 138.8 ps, hold WNS 2.3 ps

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - routed and extracted
     - edge register trial (free taps)
     - strip taps, lead 10 ps
   * - sign-off setup at SS
     - -29.2 ps, 9 endpoints
     - -10.9 ps, 16 endpoints
   * - sign-off hold at FF
     - -27.0 ps, 85 endpoints
     - +2.2 ps
   * - sign-off slew at SS
     - 229 pins, worst 477 ps
     - 178 pins, worst 459 ps
   * - sign-off port window
     - missed at SS, TT and FF, worst 69.7 ps after the mean at FF
     - missed at SS only, worst 55.9 ps ahead of the mean
   * - clock slew at TT
     - not read
     - 50.2 ps (limit 60 ps)
   * - clock check, SS
     - insertion 604.1 ps (failed)
     - insertion 591.5 ps, skew 90.3 ps (passed)
   * - flat timing
     - setup -22.8 ps at SS, hold -19.1 ps at FF
     - setup -0.1 ps at SS, hold +2.3 ps at FF

Hold at the pins is met at every corner, and the clock check passes over both levels at both corners, which
neither the release nor the edge register trial did. The port window misses on the early side, as the review predicted (T1), and by about as much
as at the tree: the strip did not drift against the spine after routing. The strip of ``runs/top_ready_pin.rst``
comes 26 to 37 ps ahead of the mean at the tree, inside the window.

The setup misses moved to ``st_in_valid``, the other state-in control input. Its pin also stands over a slice of
the south row, and its strip buffer drives the crossing alone (``wire14198``, 136.5 ps). The slew misses are the
port nets across the slice rows, as before. The layout picture is ``runs/top_strip_taps_route.png``.

``make margin-check`` on the same build failed at every stage of the top, against floors of 105, 30 and 25 ps::

    place   3_place          105       74.0        0.0  missed
    cts     4_cts             30      -21.6     -120.4  missed
    grt     5_1_grt           25      -11.7      -59.1  missed

Sign-off's -10.9 ps is 0.8 ps better than the global route's estimate, so on this build routing and extraction
cost nothing on the worst path, while the tree cost 95.6 ps against placement.

Other checks on the edge register build
---------------------------------------

On the edge register trial's routed databases and the release's slice:

- ``make scan-check-top`` passed, with the slice database given by path::

      PASS scan flush, 45 chains, 41757 flops, 2354 cycles at 100 MHz

- ``make flat-timing`` on the sessions of its clock check failed::

      FAIL flat_timing slow: setup WNS -22.8 ps, hold WNS 12.1 ps
      FAIL flat_timing fast: setup WNS 139.5 ps, hold WNS -19.1 ps

Not run
-------

The first session ended after the trees. Global route, detailed routing, the final stage and the checks above
ran later, in a second session. The RC fit and the full sign-off were not
run on it. The change to the clock structure was reviewed afterwards
(T1 to T5 in ``doc/design_review.rst``).
