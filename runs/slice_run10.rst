Slice run 10: gradient square, Vt ECO on the routed slice
==========================================================

This run rebuilt the slice from synthesis at eight threads, on commit ``7cb13f6`` for synthesis through detailed
routing; the finish step ran on the Vt ECO as committed with this record. It differs from run 9 (``runs/slice_route.rst``) in three ways:

- ``rtl/osu_fp_square.v`` takes the square's top product bit from a compare of the fraction with 54 (the change
  table of ``doc/spec.rst``), so the exponent and class logic no longer wait for the multiply;
- ``SLEW_MARGIN = 20`` in the slice settings, for the three clock-gate enables that sign-off found over the slew
  limit in run 9;
- the north banks sit on the M4 track grid from the floorplan on (``flow/osu_slice/macros.tcl``), so no bank snap
  ran.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - stage (report)
     - WNS at SS (ps)
     - TNS at SS (ps)
     - hold at FF (ps)
     - notes
   * - placement (``3_place``)
     - -2.6
     - -10.2
     - -0.1 (ideal clocks)
     - 43,406 cells, SLVT 27.0%; margin -47 met
   * - clock tree (``4_cts``)
     - -8.9
     - -53.1
     - +9.8
     - 46,645 cells, SLVT 27.0%; margin -28 met
   * - global route (``5_1_grt``)
     - -102.7
     - -7,111.1
     - +10.0
     - no overflow; margin -19 missed, routed with ``SLICE_GRT_GATE=0``
   * - routed, extracted, before the Vt ECO
     - -67.3
     - -2,056.0
     - +5.6
     - 0 router violations after 27 minutes of detailed routing
   * - finished (``6_final``), after the Vt ECO
     - -0.7
     - -0.7
     - +5.6
     - 46,956 cells, SLVT 27.9%, 58.4% of the core, 201.5 mm of wire, 414,191 vias

The first four rows are ``make slice-timing`` at each stage (one corner a session). The finished row is the same
report on ``6_final.odb`` with OpenRCX's SPEF. After the square change the square's paths no longer lead; the worst
paths at placement end in the adders' first stages (``u_adam.u_add_*.sum_1``), and on the finished slice in the
step multiply's first stage (``u_adam.u_mul_step.product_1[24]`` from ``g_cfg[4].value``, -0.7 ps).

Global route: the recovery that only looked free
------------------------------------------------

Repair on the global routes ended at -22.6 ps in the flow's session, and the stage report read -102.7 ps::

    final | 6 | 2592 | 264 | 18 | 276 | +0.4% | -22.588 | -2478.2 | -1738.7 | 231 | u_adam.u_rsqrt.correction_2\[16\]$_DFF_P_/D
    [INFO FLW-0931] SLVT recovery round 0: 520 cells to LVT (1 undone), 2085 over the goal before
    [INFO FLW-0932] SLVT share 27.5% (12923 of 46956 cells), cap 28%
    5_1_grt_slow max: WNS -102.7 ps, TNS -7111.1 ps

A fresh session on ``5_1_grt.odb`` with the flow's own SDC gave the same -102.7 ps, so the report was right and the
flow's session was not. The Vt ECO script (below), tried on this database with ``ECO_ESTIMATE=1``, showed the cause.
Without a new estimate after its swaps it reported -14.5 ps, and a fresh session read the same database at
-54.4 ps. With ``estimate_parasitics -global_routing`` after every batch of swaps, the session and a fresh one
agreed (-21.6 ps). A swapped cell's nets lose their global-route parasitics in the session, so the recovery in
``flow/common/vt_recover.tcl`` judged each swap on wires that were missing, kept almost every swap (1 to 47 undone
a round) and cost about 80 ps once the stage was read again. Run 9 lost 55 ps the same way.

``vt_recover.tcl`` now runs the caller's parasitics command (``::vt_parasitics``, set by
``flow/osu_slice/grt_done.tcl``) after every batch of swaps, takes each twin from the SS library, and first moves RVT
cells with under 25 ps of slack to LVT, which has no cap. This run's databases were made before that change, so a
rebuild on the committed flow will differ from them from placement on.

Vt ECO on the routed slice
--------------------------

The fill step (``POST_DENSITY_FILL_TCL``) runs ``flow/common/eco_vt_apply.tcl`` on the routed database
(``doc/flow.rst``, "Vt ECO on the routed database"). ``flow/common/eco_vt.tcl`` chooses the swaps in a session of its
own from an OpenRCX extraction read for each corner, and the fill step applies them with ``swapMaster``, so every
route stands and no router runs:

1. RVT cells whose output has less than 25 ps of setup slack become LVT;
2. LVT cells with less than 2 ps of setup slack become SLVT, worst first, while SLVT cells with more than 15 ps go
   back to LVT, so that the share stays a tenth of a point under the cap;
3. a swapped cell whose output then has less than 5 ps of hold slack returns to its first Vt.

Its lines on the finished slice (``6_eco_vt.log``)::

    [INFO FLW-0970] Vt ECO before: setup WNS -67.3 ps, TNS -2056.0 ps, hold WNS 5.6 ps
    [INFO FLW-0971] Vt ECO: 1784 RVT cells to LVT
    [INFO FLW-0970] Vt ECO after RVT to LVT: setup WNS -45.6 ps, TNS -1370.7 ps, hold WNS 5.6 ps
    [INFO FLW-0972] Vt ECO round 0: 806 cells to SLVT, 629 to LVT (73 undone)
    [INFO FLW-0972] Vt ECO round 1: 26 cells to SLVT, 26 to LVT (0 undone)
    [INFO FLW-0970] Vt ECO after: setup WNS -0.7 ps, TNS -0.7 ps, hold WNS 5.6 ps
    [INFO FLW-0975] Vt ECO: SLVT share 27.9% (13100 of 46956 cells)
    [INFO FLW-0976] Vt ECO: 3100 swaps written to 6_eco_swaps.txt

The one endpoint left at -0.7 ps starts at a configuration register (``g_cfg[4].value[4]``, an LVT scan flop, which
the kit bars from SLVT) and runs through SLVT cells only, so no Vt swap can mend it; sizing on the routed database
could, and was not tried.

Three tries came before this one:

- The first stopped with ``FLW-0974`` (SLVT share 58.3%), since the count took in the SLVT fill cells of the routed
  database. The count now leaves taps, fill and decaps aside, as ``make vt-check-slice`` does.
- The second ran the choice in the fill step's own session and wrote that database. It reached the same -0.7 ps,
  but sign-off's ``routing`` check found 15,131 M2, 547 M3 and 201 M4 minimum-area errors and ``lvs`` three wires
  missing from the GDS, with the note "no wire has a patch: extract_parasitics drops them, so write the database and
  the DEF before it". The choice now runs in a session of its own.
- Before that, the trial on the global-route database above.

Checks on the finished slice
----------------------------

Run on the finished database of this record:

- ``make slice-check SLICE_PLACED=.../6_final.odb``: FLOORPLAN CHECK PASS (58.4% of the core, banks, keep-outs, pins,
  layers, 3,500 of 3,500 flops SDFH, SLVT 27.9%).
- ``make vt-check-slice VT_STAGE=6_final``: 13,100 of 46,956 cells SLVT, 27.90%, PASS.
- ``make scan-check-slice``: ``PASS scan flush, 4 chains, 3500 flops, 1878 cycles at 100 MHz``, four chains of 875,
  all inverting. ``make scan-check-bad`` failed on both broken copies, as it must.
- ``make rc-fit-slice``: FAIL. The fitted figures bring 90.9% of the 1,980 nets over 20 um within 10% of
  extraction in stage delay (89.5% with the flow's figures), worst -24.2% (``net12052``), and the estimated WNS
  (-16.1 ps) lies 15.4 ps from the extracted -0.7 ps, against a limit of 15 ps::

      layer        R flow     R fitted       C flow     C fitted     route um
      M2            46.23        38.02       0.1845       0.1277        24629
      M3            36.33        36.84       0.1540       0.1585        44129
      M4            20.31        19.13       0.1894       0.1547        21566
      M5            19.30        18.57       0.1716       0.1093         8845

  Why the nets outside 10% miss was not examined in this pass; the flow keeps the platform's figures.
- The layout picture of this run was ``make slice-image SLICE_IMAGE_STAGE=6_final``; ``runs/slice_route.png`` now shows the clean build of ``runs/make_signoff.rst``.

The sign-off run on this database is recorded in ``runs/signoff_first_pass.rst``.
