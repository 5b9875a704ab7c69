Slice: parasitics after the SLVT recovery
=========================================

In release 1.0 (commit 977bc0f) the slice missed its tree and global-route margins of 0 ps, with -9.7 ps at SS
after the tree and -3.4 ps after global route. The repair after the tree had ended at +0.010 ns::

    final |       1 |      55 |        6 |      0 |    12 |    +0.0% |    0.010 |        0.0 |        0.0 |      0 | ...
    [INFO FLW-0931] SLVT recovery round 3: 62 cells to LVT (0 undone), 62 over the goal before
    4_cts_slow max: WNS -9.7 ps, TNS -18.7 ps

Cause
-----

``vt_recover.tcl`` moves SLVT cells with more than 25 ps of slack back to LVT, in batches. Each swap drops the
parasitics of the cell's nets, so the caller must name the command that restores them in ``::vt_parasitics``.
``grt_done.tcl`` did so, but ``place_repair.tcl``, ``place_done.tcl`` and ``cts_timing.tcl`` did not. After each
batch the session therefore timed the swapped cells' nets without wires, and the next batch took cells whose
slack only looked large. We reran the release's tree stage with a report after each step: the worst slack stayed
at +10 ps through legalisation and the chain rebuffering, and only the recovery took it below zero (-5.7 ps on the
worst path in the session, -9.7 ps once the stage report estimated every net again).

Fix
---

The three callers now set ``::vt_parasitics`` to ``estimate_parasitics -placement`` before they source the
recovery. Nothing else changed.

Figures
-------

The trial ran the slice from the release's floorplan (the slice's flow and RTL are unchanged since 977bc0f) at
eight threads, through detailed routing, the Vt ECO and the views. Timing is the flow's own stage reports, setup
at SS and hold at FF, and the final row is extracted after the Vt ECO.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - stage
     - release 1.0
     - this change
   * - placement
     - +11.2 ps
     - +11.2 ps
   * - clock tree
     - -9.7 ps
     - +0.2 ps
   * - global route
     - -3.4 ps
     - -2.6 ps
   * - extracted, before the Vt ECO
     - -22.4 ps
     - -24.1 ps
   * - extracted, after the Vt ECO
     - +2.0 ps, hold +7.9 ps
     - +3.4 ps, hold +7.9 ps
   * - SLVT share after the Vt ECO
     - 27.3%
     - 27.4%
   * - detailed routing
     - 0 violations
     - 0 violations

Sign-off on the trial's slice passed every check but two::

    SIGNOFF FAIL osu_slice (not signed off): 25 passed; failed: drc, lvs, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    fail bench_flit_latency_cycles: 27, recorded as 26 (within 0.52)

``drc`` and ``lvs`` failed only because the trial's script had not written the GDS; with it they passed in a run
of their own (``SIGNOFF PARTIAL osu_slice: 2 passed``). ``record`` compares with ``runs/signoff.csv``, which still
holds the release's 26-cycle flit latency from before the gradient edge registers. ``lock`` had no locked limits
to read in the trial's checkout. ``slack``, ``clocks`` and ``electrical`` passed.

Still open
----------

Global route still misses its margin, by 2.6 ps. The repair at global route stopped at -1.7 ps, on the 20% of
the violating endpoints that it works on, and the recovery that follows cost another 0.9 ps. The worst path runs
from ``u_adam.u_mul_square.product_1[25]`` to ``u_adam.u_mul_square.y[22]`` through a 26-stage NAND/NOR carry
chain. Both of its registers hang on the same clock gate (``u_adam.g_gate[0]``) and part at its last branch
buffer. The capture clock's early arrival is 34.7 ps ahead of the launch clock's late one, of which 28.9 ps comes
back as common-path pessimism, so the skew costs the path 5.9 ps. A second setup repair in
``grt_done.tcl`` after the recovery, without Vt moves, stopped with ``EST-0104`` ("inconsistent parasitics state")
whether it ran inside an incremental global route or before one, so it is not in the flow. The same repair in a
session of its own, on the trial's global-route database with its guides, took the worst slack from -2.6 to -0.7
ps and no further, so a second repair alone would not meet the margin either.

A further trial made both placement repairs aim at 8 ps, the placement-to-sign-off loss of the run above
(+11.2 to +3.4 ps). Placement then ended at +15.3 ps and the tree at +2.6 ps, but global route at -3.4 ps, so the
change was not kept. The stage margins have not been derived again from this run.
