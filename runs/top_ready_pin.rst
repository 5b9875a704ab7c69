Top trial: state-out ready pin and strip target
===============================================

The strip tap trial (``runs/top_strip_taps.rst``) left ``st_out_ready`` as the worst setup path at the tree, and a
review of the strip taps found that they aimed at the wrong reference for sign-off's port window. This trial fixes
both and two faults in the spine's balance that the new placement exposed.

Causes
------

``st_out_ready`` feeds the ``advance`` and show select copies along the whole spine in the cycle it arrives. Left
to the pin placer, its pin stood at x = 302.6 um, over the third column of the south row. Its port buffer stayed
in the south strip and drove one wire of 154 um over ``u_slice_1`` into the spine. The gate at its end saw 213 ps
of slew, and the path into ``u_egress.advance_copy[4]`` spent 138 ps on that wire and gate alone::

    31.9   19.4   28.0 1051.6 v rebuffer17806/Y (BUFx24_ASAP7_75t_SL)
          213.2   70.5 1122.1 v _46167_/A2 (OA211x2_ASAP7_75t_SL)
     0.5   26.3   67.8 1189.9 v _46167_/Y (OA211x2_ASAP7_75t_SL)

The earlier record put the miss down to the copies' early clock. Their late arrival is close to the mean, and the
gap seen in the path report is the 5% derate between the reference register's late arrival and the copy's early
one, which every input path pays.

Sign-off takes the port window's mean over the top's own registers, and the slices' registers are not part of it.
The strip taps aimed 10 ps ahead of the slices' registers, so the edge registers came 51 to 62 ps ahead of the
spine's mean at the tree, outside the 46.9 ps window.

The new placement also raised the spine's latest leaf from 574.9 to 598.6 ps, and with it every padded leaf. The
latest leaf was ``u_egress.u_tag_gate``, whose gate the wide-leaf split had put behind an extra buffer
(``clk_leaf_split_234``). Leaf padding rounded to the nearest delay buffer and took leaves up to 14.7 ps past the
target, to 613.3 ps.

Fixes
-----

- ``pins.tcl`` places ``st_out_ready`` on the centre line of the middle channel, so that its net rises through the
  channel, where repair can buffer it.
- The strip's target is taken after the target floor, 25 ps ahead of the spine's target
  (``TOP_CLOCK_STRIP_LEAD_PS``, FLW 946).
- The wide-leaf split leaves clock gates on their net, and leaf padding never passes the target.

Results at the tree
-------------------

The trial placed the top again from the edge register trial's floorplan (``3_1_place_gp_skip_io.odb``) and built
the tree at eight threads under ``nice`` on the release's slice views, in build folders of its own, beside the strip
tap trial's routing. Setup is at SS and hold at FF, on the stage estimate (``make top-stage-timing``).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - stage estimate
     - strip tap trial
     - ready pin, old balance
     - ready pin, new balance
   * - placement, setup
     - +74.0 ps
     - +84.5 ps
     - +84.5 ps
   * - tree, setup
     - -21.6 ps, TNS -120.4 ps
     - -3.4 ps, TNS -3.4 ps
     - +6.2 ps
   * - tree, hold
     - +7.9 ps
     - +7.6 ps
     - +8.1 ps
   * - spine target after the floor
     - 574.9 ps
     - 598.6 ps
     - 580.7 ps
   * - spine registers at SS
     - 509.8 to 593.3 ps, mean 572.0 ps
     - 568.7 to 613.3 ps, mean 596.4 ps
     - 530.1 to 583.2 ps, mean 565.9 ps
   * - both levels at SS
     - insertion 593.3 ps, skew 93.7 ps
     - insertion 613.3 ps, skew 113.4 ps
     - insertion 583.2 ps, skew 83.4 ps
   * - leaf delay buffers
     - 1,364
     - not read
     - 435

The path from ``st_out_ready`` into ``u_egress.advance_copy[0]``, now the longest of the copies, takes 401 ps from
the pin (464 ps before). The edge registers came at 529.4 to 540.1 ps at SS, 26 to 37 ps ahead of the spine's mean
of 565.9 ps. Their target was 555.7 ps, but since padding never passes the target, the strip's leaves land up to one
delay buffer (27.0 ps) short of it. That leaves 10 ps to the window's early edge at SS, where rounding to the
nearest buffer would have centred them.

Clock layers at global route
----------------------------

On the strip tap trial's global route the spine's registers came 16.6 ps later on average than at the tree, and
the trunk and H-tree guides still ran partly on M2 and M3. A first global route of this trial held every clock net
to M4 through M7 (``set_routing_layers -clock M4-M7`` in ``grt_setup.tcl``). The router then put the trunk and the
H-tree on M4 and M5 instead of M6 and M7, and the clock came much later::

    [INFO FLW-0939] Trunk and H-tree guides by layer (um): M1 40 M2 293 M3 301 M4 873 M5 344
    5_1_grt_slow max: WNS -16.7 ps, TNS -16.7 ps
    clock slice pins: 8 pins, 389.1 to 404.0 ps, mean 398.2
    clock both levels (slice latency 174.8 to 224.3 ps): insertion 563.9 to 672.1 ps, skew 108.2 ps

The slice pins came 65 ps later than on the strip tap trial's global route (333.3 ps). The setting was dropped
and global route ran again from the same tree.

Global route
------------

Global route ran again from the same tree without the clock layer setting. The crossing rule held 1,665 nets
after the repair, with no overflow::

    grt: double spacing on 1665 nets across at least 100 um of a slice row
    [INFO FLW-0939] Trunk and H-tree guides by layer (um): M1 40 M2 297 M3 297 M4 30 M5 182 M6 864 M7 188
    5_1_grt_slow max: WNS -20.6 ps, TNS -20.6 ps
    5_1_grt_fast min: WNS 8.3 ps, TNS 0.0 ps
    clock both levels (slice latency 174.8 to 224.3 ps): insertion 498.9 to 606.2 ps, skew 107.3 ps

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - global route, stage estimate
     - strip tap trial
     - this trial
   * - setup at SS
     - -11.7 ps, TNS -59.1 ps
     - -20.6 ps, one endpoint
   * - hold at FF
     - +6.9 ps
     - +8.3 ps
   * - spine registers at SS
     - 519.3 to 612.1 ps, mean 588.6 ps
     - 538.4 to 606.2 ps, mean 581.9 ps
   * - both levels at SS
     - insertion 612.1 ps, skew 113.8 ps
     - insertion 606.2 ps, skew 107.3 ps
   * - slew, capacitance and fanout
     - none
     - 17 pins over the slew limit

The one setup miss is the output ``ag_data[224]``. Its crossing net is driven by ``wire12045``
(``BUFx12f_ASAP7_75t_R``) with 46.8 fF, and its port buffer ``output1065`` sees 439.9 ps of slew at SS and takes
209.0 ps. The other 16 slew pins are within 7 ps of the limit, on the scan enable of the ingress entries' third gate
copies and one wire buffer. ``st_out_ready`` no longer appears among the worst paths.

On the global route's parasitics the spine's clock again comes later than at the tree, by 16.0 ps on average, so
the tree's 583.2 ps becomes 606.2 ps and the skew over both levels 107.3 ps. Neither limit holds at global route.
The tree is balanced on clock wires estimated on M6 and M7, and the trunk's guides stay mostly on M6. The layers of
the spine's own tree nets were not read, so which of them carry the lag is still open.

State-in valid pin
------------------

The routed strip tap trial missed setup at SS from ``st_in_valid`` (-10.9 ps, ``runs/top_strip_taps.rst``), whose
pin also stood over a south slice, with 136.5 ps of unrepeated crossing wire. ``pins.tcl`` now places it in the
middle channel too, 2 um west of the centre line, with ``st_out_ready`` 2 um east of it. The top was placed again
from the same floorplan and its tree built, in build folders of its own:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - stage estimate
     - ready pin only
     - ready and valid pins
   * - placement, setup
     - +84.5 ps
     - +71.0 ps
   * - tree, setup and hold
     - +6.2 ps, +8.1 ps
     - +1.6 ps, +8.4 ps
   * - spine registers at SS
     - 530.1 to 583.2 ps, mean 565.9 ps
     - 514.3 to 566.2 ps, mean 548.8 ps
   * - both levels at SS
     - insertion 583.2 ps, skew 83.4 ps
     - insertion 566.2 ps, skew 66.4 ps

No path from ``st_in_valid`` is among the tree's worst. The worst are from ``st_out_ready`` again (+1.6 ps). This
placement's latest leaf came at 565.6 ps, so the lower insertion is the placement's as much as the pins'. The edge
registers came at 513.8 to 540.6 ps, up to 35 ps ahead of the mean. Global route did not run on this placement.

Global route of both pins
-------------------------

The placement with both pins then ran global route from its tree, in the same build folders, at eight threads. The
crossing rule held 1,663 nets, with no overflow::

    grt: double spacing on 1663 nets across at least 100 um of a slice row
    5_1_grt_slow max: WNS -3.4 ps, TNS -3.4 ps
    5_1_grt_fast min: WNS 6.6 ps, TNS 0.0 ps
    clock spine registers: 13357 pins, 524.2 to 595.4 ps, mean 564.0
    clock both levels (slice latency 174.8 to 224.3 ps): insertion 497.8 to 595.4 ps, skew 97.6 ps

The one setup miss is the output ``ag_data[37]`` (-3.4 ps). Three pins are over the slew limit on the stage
estimate, worst ``output1113/A`` at 397.1 ps. The spine's clock came 15.2 ps later on average than at the tree
(548.8 ps), so insertion and skew over both levels rose to 595.4 ps and 97.6 ps. The margin of 25 ps at global
route is missed.

Not run
-------

The detailed route of the placement with both pins was started from this global route, at eight threads, beside
two other routes of the top. It ended its first pass with 11,930 violations after 72 minutes. It was stopped 80%
into its second pass (5,061 violations) for the global-route change of ``runs/top_m7_crossings.rst``, so this
placement has no extracted figures or sign-off.

Detailed routing did not finish on either placement of this trial, and the final report and sign-off did not run on
them. The first placement was not routed in detail at all.
