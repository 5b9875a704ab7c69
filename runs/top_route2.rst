Top routing: second pass
========================

This pass mends the causes found in the first one (``runs/top_route.rst``) and closes the slice. The slice's
routed database of run 10 was finished again with the extended Vt ECO, its views were written again, and the top
was built on them from synthesis with ``make top-grt NUM_CORES=8`` and the ORFS ``route`` and ``finish`` steps at
eight threads, in a work folder of its own (``TOP_WORK=build/osu_top12``), at commit ``cbe7610`` (the finish step's
ECO script as of ``44b5ce8``, which changed only a log line). The slice was finished at ``ca9d621``.

Causes and changes
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - first-pass finding
     - cause
     - change
   * - netlist readers of sign-off (``rtl``, ``equiv``, ``gatesim``, ``power``) stop on ``Cannot add cell
       \clk_htree_column_0``; 14 nets without parasitics; flat timing cannot annotate
     - the trunk and H-tree buffers carried the names of the nets they drive
     - buffers are named ``NET_buf`` (``flow/osu_top/cts.tcl``)
   * - setup -162.5 ps from ``st_in_valid`` into ``u_window.u_port_icg``, 118 endpoints
     - the port register's clock gate took the taken beat as its enable; the gate is clocked about 290 ps before
       its registers
     - ``rtl/osu_window.v``: the gate is enabled by ``st_in_ready``, and the counters' next states are prepared
       from registers (``doc/spec.rst``, changes after the freeze)
   * - (after the above, at the clock tree) setup -52.0 ps from ``st_out_ready`` into the state-out FIFO gates
       and ``advance_copy``
     - the same structure on the egress side
     - ``rtl/osu_egress.v``: the FIFO entry gates load every offered beat, and the room is selected by
       ``st_out_ready``
   * - 832 slew violations, worst 736 ps on ``st_in_data[236]``
     - port nets crossed the channels unbuffered on M2 and M3 (one ran 130 um up a channel on M3)
     - M2 and M3 closed over the channels and edge strips (``flow/osu_top/rows.tcl``)
   * - 132 router violations at the north and west edges, two supply shorts
     - M6 and M7 straps ran to the die's edge beside the port pins
     - straps stop 1.5 um short of the edge (``flow/osu_top/pdn.tcl``, ``pdn_done.tcl``)
   * - hold -12.3 ps at SS on input ports, -4.1 ps at FF on 68 register paths
     - the Vt ECO only undid its own swaps for hold
     - the ECO slows cells on failing hold paths by one Vt, launching flops included, and holds input-port paths
       to 14 ps (``doc/flow.rst``)

An intermediate top (``build/osu_top``, same RTL as the first pass plus the window change) closed M2 to M5 over the
channels and edge strips. It showed that the global router keeps every layer over a slice closed, M7 included:
no guide lay inside a slice, and a trial global route with every obstruction taken out of the slice's master gave
the same resources per layer. Port nets then took the 2 um fringe along the slices' edges, and setup at global
route fell to -249.9 ps at ``u_ingress.port_data[239]`` (``grad_data[239]`` 368 ps into 64.8 fF). That run was
stopped after global route and the bands were narrowed to M2 and M3.

Slice
-----

The ECO on the slice's routed database of run 10 (``make`` of the ORFS ``finish`` step at four threads)::

    [INFO FLW-0970] Vt ECO before: setup WNS -67.3 ps, TNS -2056.0 ps, hold WNS 5.6 ps
    [INFO FLW-0971] Vt ECO: 1784 RVT cells to LVT
    [INFO FLW-0972] Vt ECO round 0: 806 cells to SLVT (0 launching flops), 629 to LVT (73 undone)
    [INFO FLW-0972] Vt ECO round 1: 28 cells to SLVT (2 launching flops), 28 to LVT (0 undone)
    [INFO FLW-0981] Vt ECO hold round 0: 37 paths under 2.0 ps, 35 cells a Vt slower (0 launching flops), 0 undone
    [INFO FLW-0970] Vt ECO after: setup WNS 2.1 ps, TNS 0.0 ps, hold WNS 5.6 ps
    [INFO FLW-0975] Vt ECO: SLVT share 27.9% (13100 of 46956 cells)

The 37 hold paths are input-port paths under the 14 ps port target (the log line of this run printed only the
2 ps target). The two flops are ``g_cfg[4].value[4]``, which launched the first pass's -0.7 ps path, and
``u_adam.u_mul_moment.y[30]``. The first try of this step stopped with ``FLW-0978 cannot swap
g_cfg[4].value[4]$_DFF_P_``: the swap list held STA's name, whose brackets lose the database's escapes. The list now
holds the database's names.

``signoff run signoff/osu_slice.toml -j 4 --record`` on the finished slice::

    SIGNOFF PASS osu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run before it failed only on ``slack``, for the pending row ``osu_slice:slack`` that no longer had a miss
under it. Both runs are in ``runs/signoff.csv``. The views written again from this slice differ from the first
pass's in the slow and fast Liberty files, so the top was built again from synthesis.

Top stages
----------

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 12 40

   * - stage
     - WNS at SS (ps)
     - TNS at SS (ps)
     - hold at FF (ps)
     - notes
   * - placement (ideal clocks)
     - +16.7
     - 0
     -
     - 64% of the core
   * - clock tree
     - -47.3
     - -1,678
     - +4.1
     - 40 endpoints: ``u_window.in_left`` (17), ``u_ingress.port_flit`` (20), ``u_egress.u_st_port_gate`` -30.0
   * - global route
     - -78.7
     - -1,689
     - -24.9
     - no overflow (M2 17.2%, M3 19.7%, M5 14.8%, M7 4.1%); 115 slew violations, worst 550 ps on a port net

Setup after global route is the state-in counters again (``u_window.in_left``, -78.7 ps). ``st_in_valid`` spends
about 180 ps between its pin and the spine (three wire buffers), and its capture registers are clocked about
80 ps before the reference register of the port budgets, with the derates. Hold at FF misses on input-port paths
into ``u_window.port_data`` (-24.9 ps, 11 endpoints), which the ECO's hold phase is meant to take.

Clock (stage estimates, slice registers at the pin plus the view's latency): slice pins 365.3 to 374.0 ps at SS
after global route, spine registers 615.6 to 737.7 ps, over both levels 578.9 to 737.7 ps with 158.8 ps of skew.

Detailed routing and finish
---------------------------

Detailed routing converged: 18,043 violations after the first iteration, 2,419 after the second, 3 in the guides
tiles iterations and 0 after the sixth stubborn-tiles iteration, in about 75 minutes at eight threads (the first
pass ran 64 iterations in 2 hours 6 minutes and left 132). The finish step's Vt ECO on the routed top::

    [INFO FLW-0970] Vt ECO before: setup WNS -88.5 ps, TNS -3453.1 ps, hold WNS -8.1 ps
    [INFO FLW-0971] Vt ECO: 107 RVT cells to LVT
    [INFO FLW-0972] Vt ECO round 0: 90 cells to SLVT (0 launching flops), 0 to LVT (0 undone)
    [INFO FLW-0981] Vt ECO hold round 0: 245 paths under 2.0 ps (14.0 ps from a port), 195 cells a Vt slower (169 launching flops), 0 undone
    [INFO FLW-0982] Vt ECO: 207 swaps to a slower Vt for hold (0 undone)
    [INFO FLW-0980] Vt ECO after hold repair, slow corner: setup WNS -88.5 ps, hold WNS 8.5 ps
    [INFO FLW-0980] Vt ECO after hold repair, fast corner: setup WNS 26.3 ps, hold WNS -2.7 ps
    [INFO FLW-0975] Vt ECO: SLVT share 6.1% (2752 of 45269 cells)

The stage report of ``6_final`` (OpenRCX SPEF, no ``STA-1652`` warnings now) gives setup -67.3 ps at SS (TNS -975
ps, 40 endpoints: ``u_window.in_left`` 19, ``u_ingress.port_data`` 9, ``u_ingress.port_flit`` 6) and hold -2.7 ps
at FF.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - first pass
     - second pass
   * - setup at SS, flow's final report
     - -162.5 ps
     - -67.3 ps
   * - hold at FF, flow's final report
     - -4.1 ps
     - -2.7 ps
   * - router violations
     - 132
     - 0
   * - slew violations at SS (flow)
     - 832
     - 935
   * - standard cells, SLVT
     - 45,047, 6.1%
     - 45,261, 6.1%

Slew got no better. The worst, ``st_in_data[121]`` into ``input435`` (659 ps at SS), runs 114 um of M2 and 129 um
of M3 in its guides: the router took the 2 um fringe along the slice's edge that the slice's obstruction leaves
open and the bands do not cover. Closing M2 and M3 over those fringes too (outside the slices' pin edge) is the
next change; it was not run in this session.

Own checks on the second pass
-----------------------------

``make signoff SIGNOFF_FLOW= SIGNOFF_JOBS=4 SIGNOFF_RUN_CORES=6`` ran every check side by side on the finished
databases (the flow steps were left out, as the databases had just been built). Status by step:

.. list-table::
   :header-rows: 1
   :widths: 25 12 63

   * - step
     - status
     - figure
   * - ``signoff-slice``
     - 0
     - ``SIGNOFF PASS osu_slice``
   * - ``flat-timing``
     - 2
     - setup WNS -100.9 ps at SS (``grad_data[146]`` into ``u_ingress.port_data[146]``, 142 endpoints), hold WNS
       -16.1 ps at FF (``u_ingress.dispatch_grad[95]`` into ``u_slice_5/s0_grad[15]``, 46 endpoints)
   * - ``clock-check``
     - 2
     - insertion 674.5 ps at SS (``u_slice_5/g_cfg[4].value[4]``), 461.7 ps at FF; skew 126.4 ps at SS, 103.6 ps
       at FF over 40,013 register clock pins
   * - ``rc-fit-slice``
     - 2
     - 91.0% of 1,980 nets within 10%, WNS 18.2 ps apart
   * - ``rc-fit-top``
     - 2
     - 67.5% of 7,590 nets within 10%, WNS 56.0 ps apart
   * - ``margin-check``
     - 2
     - slice global route -102.7 ps (run 10); top clock tree -47.3 ps, global route -78.7 ps. The check still
       stopped on the top's ``clock slice pins:`` lines in this run; its pattern was corrected afterwards and
       ``make margin-check`` then read every line and gave the same misses
   * - ``scan-check-top``, ``scan-check-slice``
     - 0
     - 44 chains, 40,381 flops, longest 1,089; slice 4 chains
   * - ``vt-check-top``, ``vt-check-slice``
     - 0
     - 6.08% (2,752 of 45,261); 27.90%
   * - ``top-check``, ``slice-check``, ``reset-check``
     - 0
     -
   * - every ``*-bad`` case
     - 0
     - each check failed on its bad input

Flat timing now annotates every net, since the trunk buffers no longer share their nets' names. Its insertion delay
and skew replace the stage estimates of the first pass, which were 81 ps and 59 ps higher.

Top sign-off
------------

``signoff run signoff/osu_top.toml -j 6 --record``, started by ``make signoff`` at the same time as the slice's run,
ended in 70 minutes (``drc`` took 4,199 s on 434 of 2,166 windows)::

    FAIL  parasitics   3 of 4 items passed, 408 s
            fail pending/*: nothing fails under the pending row osu_top:parasitics: remove the row
    OPEN  electrical   7 of 13 items passed, 434 s
            fail slew/func/SS: 935 pins over; worst input435/A 0.6591 ns (at most 0.32), input146/A 0.5513 ns (at most 0.32)
    OPEN  slack        31 of 36 items passed, 445 s
            fail setup/func/SS: -0.067283 ns (at least 0), grad_data[146] to u_ingress.port_data[146]$_DFF_P_/D; 54 of 26158 endpoints miss, by 0.9609 ns in all
            fail output_setup/func/SS: -0.007655 ns (at least 0), u_egress.ag_port[96]$_DFF_P_/QN to ag_data[96]; 3 of 902 endpoints miss, by 0.01394 ns in all
            fail hold/func/FF: -0.002719 ns (at least 0), u_ingress.port_data[134]$_DFF_P_/QN to u_ingress.g_entry[0].entry_data[134]$_DFF_P_/D; 6 of 26150 endpoints miss, by 0.009268 ns in all
    FAIL  lvs          7 of 8 items passed, 830 s
            fail pending/*: nothing fails under the pending row osu_top:lvs: remove the row
    OPEN  clocks       14 of 16 items passed, 1072 s
            fail slew/func/TT: 100.92 ps (at most 60), u_window.write_data[411]$_DFF_P_/CLK; 26 of 12390 pins over
    FAIL  routing      6 of 7 items passed, 1173 s
            fail pending/*: nothing fails under the pending row osu_top:routing: remove the row
    PASS  drc          3 of 3 items passed, 4199 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail osu_slice: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL osu_top (not signed off): 22 passed; failed: routing, lvs, parasitics, levels; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The verdict is recorded in ``runs/signoff.csv``. Three of its four failures are pending rows of the first pass
(``osu_top:parasitics``, ``osu_top:lvs``, ``osu_top:routing``) under which nothing failed any more: the trunk nets
are annotated, the two supply shorts and the router violations are gone. The rows were removed after the run
started. The fourth, ``levels``, failed because the slice's own run, started beside it, had emptied its folder;
``signoff run signoff/osu_top.toml --only levels`` afterwards passed, and ``make signoff`` now starts the top's run
after the slice's. ``rtl``, ``equiv``, ``gatesim``, ``power``, ``ir``, ``crossings`` and ``structure``, which
stopped on the trunk's names in the first pass, all passed. What stays open is slack, electrical and clocks, in
``signoff/pending``. No full top run was made after the rows were removed. With the rows gone,
``signoff run signoff/osu_top.toml --only parasitics,routing,lvs -j 6`` gave::

    PASS  parasitics   3 of 3 items passed, 107 s
    PASS  lvs          7 of 7 items passed, 427 s
    PASS  routing      6 of 6 items passed, 678 s

Not run in this pass: ``make signoff`` from a clean checkout, a third top build with the slices' fringes closed,
and an ECO for the port paths' setup.
