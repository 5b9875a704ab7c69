Top trial: slew ECO on the routed database
==========================================

The strip tap trial's routed top (``runs/top_strip_taps.rst``) had 178 pins over the 320 ps slew limit at SS in
sign-off, where its estimate at global route had none. This trial tried a scripted ECO on that routed database
(``5_2_route.odb``, before the fill cells): repair on the top's own extraction, then placement and routing of what
changed. The scripts are ``flow/osu_top/eco_slew.tcl``, ``eco_slew_extract.tcl`` and ``eco_slew_route.tcl``. They
ran at eight threads in build folders of their own, beside two other routes of the top (24 threads on 15 cores),
so the times below are long.

What the misses are
-------------------

A probe on the routed database with sign-off's ``SS.spef`` listed each net behind a violating pin. All but a few
are single-load crossings of a slice row, 130 to 175 um from driver to load, driven by ``BUFx3`` to ``BUFx6f``
buffers, or by ``BUFx16f`` on the scan enable of 63 ingress entry registers. Detailed routing took them through the
channels on M4 and M5, about 230 um in all for a crossing of 155 um. ``runs/top_m7_crossings.rst`` has the cause.

Resizing each driver in place in that probe, with the SPEF kept, gave at best ``BUFx16f_ASAP7_75t_SL``: 141 of the
178 pins came under the limit, and 37 stayed over it (363 ps at best on ``output1709/A``). The wire's own resistance
sets their slew, and no row lies over a slice row or in its channels for a repeater.

Repair
------

The ECO extracts the routed database with OpenRCX in a session of its own, since extraction drops the routes'
patches from the database it runs on. Its SPEF gives the same total capacitance per net as sign-off's (0.0491335 pF
on ``net8153`` at SS, TT and FF), and the same count::

    [INFO FLW-0948] Slew ECO: extracted, 178 slew, 0 capacitance violations at the limits
    [INFO RSZ-0034] Found 211 slew violations.
    [INFO RSZ-0038] Inserted 123 buffers in 211 nets.
    [INFO FLW-0949] Slew ECO: after repair, 66 slew, 0 capacitance violations at the limits (new nets estimated)
    [INFO FLW-0964] Slew ECO: 123 cells added, 0 resized, placed with at most 48.4 um of displacement

``repair_design`` ran 5% inside the limits. It put load-isolating buffers (``BUFx12f`` and ``BUFx16f``) beside the
drivers in the spine, which does what the resize did. The 66 pins still over the limit are the wire-limited
crossings, such as ``wire14394/A`` at 399.1 ps behind a ``BUFx6f``. The new nets had no parasitics in this count.
It rests on the wire-load fallback (EST-0027).

Routing
-------

Every cell but the new ones was locked for legalisation. The nets of the new cells, and the nets whose pins had
changed, had their wires removed, and global routing ran incrementally.

- With those 246 nets alone, detailed routing stopped at the start of its first pass: DRT-1231, no access point
  for ``u_ingress.g_entry[11].entry_data[0]$_DFF_P_/SE``. That pin's net (63 pins) was not one the ECO had touched.
- With the nets of every cell within 1 um of a changed cell removed as well (1,542 nets, 878 cells), the router
  stopped on the same pin.
- From the placed ECO database, a session of its own ran the router with retries. On each DRT-1231 it removed the
  named pin's wire and started again:

  - Try 1 stopped on the same pin.
  - Try 2 passed it. It stopped on ``u_ingress.port_data[135]$_DFF_P_/SE`` after 80% of the first pass (4,986
    violations), 52 minutes in.
  - Try 3 had reached 50% of its first pass with 8,490 violations after about 40 minutes. The trial was stopped
    there to give the machine to the state-in valid pin trial's route.

Result
------

The ECO is not in the flow. Each pin that the router finds without an access point costs up to a pass of the
whole top, and the new buffers among the spine's routed cells leave thousands of violations for the router to
clear. A final slew count after the ECO was not reached. The cheaper fix is at the cause: the crossings' length and
layer at global route (``runs/top_m7_crossings.rst``).
