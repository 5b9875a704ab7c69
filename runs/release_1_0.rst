Release 1.0
===========

Release 1.0 is commit ``977bc0f``. A fresh clone of it, with a ``build`` folder of its own and an empty ``HOME``,
ran ``make signoff`` at the pinned eight threads, then ``make release`` (sign-off's release bars on both levels)::

    env -i PATH=$PATH HOME=/tmp/relhome FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE TMPDIR=/tmp make signoff
    env -i ... make release RELEASE_TOP_CORES=6 RELEASE_SLICE_CORES=3

``make signoff`` took 4 h 33 min. The slice took 55 minutes from synthesis to its views, and the top 2 h 20 min
from synthesis to its final reports. The checks then ran three at a time. ``make handoff`` ran as one of them. A
top trial (``runs/top_st_port_pair.rst``) ran beside it under ``nice``, so the build did not run alone.

**The design is not signed off.** The slice passes sign-off and its release bars. The top's sign-off leaves
``slack`` and ``electrical`` open. Flat timing, the RC fit of each level and the stage margins fail.

Every flow figure, sign-off figure and own check below equals that of the earlier top build of
``runs/spine_build.rst`` and the slice of ``runs/closure_build.rst``, which ran on the same flow and RTL but not
from a clean checkout. ``runs/signoff.csv`` was rewritten by both sign-off runs with the same values.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - stage
     - slice setup / hold (ps)
     - top setup / hold (ps)
     - top clock at SS (stage estimate)
   * - placement
     - +11.2 / -0.4
     - -5.1, TNS -92.8 / -0.5
     -
   * - clock tree
     - -9.7 / +9.6
     - -82.0, TNS -30,093 / +2.9
     - spine 550.2 to 584.8 ps
   * - global route
     - -3.4 / +9.5
     - -84.2, TNS -34,078 / +4.2
     - spine 561.9 to 605.7 ps
   * - extracted, after the Vt ECO
     - +2.0 / +7.9
     - -90.7, TNS -30,933 / +2.1
     - slice pins 297.4 to 314.4 ps, spine 525.6 to 573.4 ps

Setup is at SS and hold at FF, from the flow's own stage reports. Global route had no overflow at either level.
The slice's Vt ECO made 1,333 swaps and left 27.3% SLVT.

Sign-off
--------

``make signoff`` ran each level's sign-off with ``--record``::

    SIGNOFF PASS osu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN osu_top (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen,
    antenna, rebuilt, faults, record

The top's open items, with sign-off's own lines::

    fail setup/func/SS: -0.090704 ns (at least 0), st_out_ready to u_egress.st_port[60]$_DFF_P_/D; 595 of 27528 endpoints miss
    fail output_setup/func/SS: -0.039887 ns (at least 0), u_egress.ag_port[208]$_DFF_P_/QN to ag_data[208]; 9 of 902 endpoints miss
    fail setup/func/TT: -0.002596 ns (at least 0), grad_offset[3] to u_ingress.port_flit[22]$_DFF_P_/D; 14 of 27528 endpoints miss
    fail slew/func/SS: 217 pins over; worst wire21246/A 0.4609 ns (at most 0.32), output1282/A 0.4537 ns (at most 0.32)

The slew misses repeat at TT (142 pins) and FF (111 pins) and in the shift mode. Hold passes at every corner in
both modes (+2.1 ps at FF), IR drop passes (1.09% ``VDD``, 1.07% ``VSS`` at 286.7 mW), clock slew at TT passes
(51.7 ps), and DRC (4,557 s), LVS, equivalence, gate-level simulation, crossings and mutants pass. The slice's IR
drop is 0.31% ``VDD`` and 0.37% ``VSS`` at 31.91 mW.

Release bars
------------

``make release`` ran both levels side by side in 60 minutes and wrote ``build/release/summary.txt``::

    osu_slice 0 SIGNOFF PASS osu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    osu_top 1 SIGNOFF FAIL osu_top (not signed off): 27 passed; failed: slack, electrical; not applicable: lock,
    frozen, antenna, rebuilt, faults

At a release an open item fails, so the top's ``slack`` and ``electrical`` fail with the same lines as above, and
the target failed. ``record`` passed on both levels: every figure equals that of ``make signoff``'s runs. A first
start of ``make release`` ran beside ``make signoff``'s checks. Its top run was stopped by the kernel for lack of
memory after about 9 minutes (exit 137), and the slice run was then stopped by hand. The run above was started again
once only the top's own sign-off was left.

Own checks
----------

``build/signoff/summary.txt``, with a 0 for each step that passed::

    slice-final 0, slice-abstract 0, top-final 0, signoff-slice 0, signoff-top 0, reset-check 0,
    reset-check-bad 0, slice-check 0, top-check 0, vt-check-slice 0, vt-check-top 0, vt-check-bad 0,
    scan-check-slice 0, scan-check-top 0, scan-check-bad 0, flat-timing 2, flat-timing-bad 0, clock-check 0,
    clock-check-bad 0, rc-fit-slice 2, rc-fit-top 2, rc-fit-bad 0, margin-check 2, margin-check-bad 0, handoff 0

``signoff-top`` counts as passed there, since an open item does not fail the run. ``make signoff`` itself failed
on those four steps.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - check
     - result
     - verdict
   * - flat timing
     - setup WNS -88.1 ps and hold +11.3 ps at SS; setup +27.3 ps and hold +2.1 ps at FF
     - FAIL
   * - clock check
     - insertion 573.0 ps and skew 73.3 ps at SS (499.7 to 573.0 ps over 40,551 sinks); 390.9 ps and 50.7 ps at FF
     - PASS
   * - RC fit
     - slice, fitted RC: 96.3% of 1,915 nets within 10%, WNS 27.1 ps apart (estimated -25.1 ps, extracted +2.0 ps);
       with the flow's RC 88.3% and 5.4 ps. Top: 63.0% of 10,676 nets within 10%, WNS 66.9 ps apart
       (estimated -24.9 ps, extracted -91.7 ps)
     - FAIL
   * - stage margins
     - slice tree -9.7 and global route -3.4 ps against 0; top placement -5.1, tree -82.0 and global route -84.2 ps
       against 105, 30 and 25
     - FAIL
   * - SLVT share
     - slice 27.29%, top 6.74%
     - PASS
   * - scan flush
     - slice 4 chains, 3,500 flops; top 44 chains, 40,919 flops, 2,404 cycles at 100 MHz
     - PASS
   * - floorplan rules
     - slice and top, every rule
     - PASS
   * - four-state reset run
     - every control output known after reset
     - PASS

Every bad case failed as it should.

Views
-----

``make handoff`` wrote ``build/handoff`` (376 MB, 73 files in ``MANIFEST``): for each level the GDS, LEF, netlist
with and without supplies, pin list, SPEF, Liberty at SS, TT and FF, the SDC of each mode as written and as
resolved at SS and FF, and setup at SS and hold at FF in both modes, and the kit set-up. Its top reports repeat the
flow's (setup -90.7 ps at SS, hold +2.1 ps at FF in func; setup +576.7 ps in shift), with no register left without
a clock edge. The views are not committed.

Not run
-------

- No ECO beyond the finish step's Vt ECO was run.
- The release was cut before the top's open items were closed. The pair of state-out port registers that follows
  it (``runs/top_st_port_pair.rst``) is not in this release.
