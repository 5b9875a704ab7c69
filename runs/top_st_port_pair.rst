Top trial: a pair of state-out port registers
=============================================

The worst path of the spine build (``runs/spine_build.rst``) ran from ``st_out_ready`` into the 537-bit select of
the state-out port register::

    fail setup/func/SS: -0.090704 ns (at least 0), st_out_ready to u_egress.st_port[60]$_DFF_P_/D; 595 of 27528 endpoints miss

``st_out_ready`` arrives with 375 ps of input delay, crosses the south slice row and then chose between the head
that stays and the one that follows it for every bit of the port register. The fix replaces the register with a
pair that takes turns (``doc/top.rst``, ``doc/spec.rst`` changes after the freeze). The spare is loaded with the
beat after the head from register states only, so ``st_out_ready`` drives only the show select, its 16 copies, the
counters and the advance rule.

The trial built the top with ``make top-grt`` and then ``make top-final TOP_GRT_GATE=0`` in ``build/``, at eight
threads under ``nice``, on commit 977bc0f with the new ``rtl/osu_egress.v``. It used the slice views of the clean
build of 977bc0f (``runs/release_1_0.rst``), and that build's top, which has the same flow and the old egress, is
the reference below. Both were built at the same time, so neither ran alone.

Stages
------

Setup at SS and hold at FF from the flow's stage reports (``stage_timing.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 28

   * - stage
     - clean build of 977bc0f
     - port pair
     - clock, port pair
   * - placement
     - -5.1 ps, TNS -92.8 ps, hold -0.5 ps
     - +61.5 ps, hold -0.3 ps
     -
   * - tree
     - -82.0 ps, TNS -30,093 ps, hold +2.9 ps
     - -14.9 ps, TNS -328 ps, hold +3.4 ps
     - spine 560.0 to 598.2 ps (13,074 pins), skew over both levels 98.2 ps
   * - global route
     - -84.2 ps, TNS -34,078 ps, hold +4.2 ps
     - -106.7 ps, TNS -997 ps, hold +4.8 ps
     - spine 575.2 to 617.4 ps, skew over both levels 114.9 ps
   * - extracted, after the Vt ECO
     - -90.7 ps, TNS -30,933 ps, hold +2.1 ps
     - -107.8 ps, TNS -903.5 ps (17 endpoints), hold -1.1 ps
     - spine 522.7 to 587.5 ps, skew over both levels 118.8 ps (stage estimate)

The flow's own reports list only the worst endpoints, so the classes below come from a probe of each global-route
database (worst slack at SS and failing ``D`` pins of each register group, the same SDC and parasitics as the
stage report):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - endpoints
     - clean build of 977bc0f
     - port pair
   * - state-out port registers (537 or 1,074 pins)
     - -84.2 ps, 534 failing
     - +67.7 ps
   * - ``u_window`` registers (1,255)
     - -28.2 ps, 19 failing
     - +22.9 ps
   * - ``u_ingress.port_slot`` (8)
     - -37.0 ps, 4 failing
     - -106.7 ps, 8 failing
   * - ``u_ingress.port_data`` (256)
     - -58.5 ps, 15 failing
     - -70.5 ps, 3 failing
   * - ``u_ingress.port_flit`` (64)
     - -59.6 ps, 64 failing
     - -7.0 ps, 4 failing
   * - ``u_ingress.port_offset`` (24)
     - -23.0 ps, 2 failing
     - -68.0 ps, 4 failing
   * - output ``ag_data``
     - -70.7 ps
     - +29.6 ps
   * - output ``st_out_data``
     - +123.3 ps
     - -5.1 ps

The state-out class is gone, and with it most of the total negative slack. The ingress port paths are left, and
they moved by up to 70 ps either way between two placements of the same ingress logic, so they are not an effect of
the change. Their worst path runs from ``grad_offset[8]`` (north edge, x = 305 um) down through the north slice
row to a buffer at the spine's south side (305.8, 149.6 um), then back west and north to the slot logic at (201.0,
182.0 um). The buffer ``place11408`` that drives the slot logic stands 80 um from all five of its loads, and the
slot register's ``OR3x1`` takes 63 ps of wire and 66 ps of its own. That placement was already there after the
placement stage.

The state-out outputs lost 128 ps. Their worst path now starts at a copy of the show select, which stands about
80 um from its 34 multiplexers: three buffers (77 ps on one wire) and a chain of four ``rebuffer`` cells from
timing repair lie between them, before the multiplexer, the output buffer and the 141 ps crossing of the south
slice row that every state-out output has.

Verification of the change
--------------------------

- ``signoff run signoff/osu_top.toml --only lock,design,bench`` passed (100% throughput, flit latency 26 cycles),
  and ``--only coverage,mutants`` passed both bars. One new control survivor was drawn, mutant 103
  (``st_spare_full`` stuck at 0). It reloads the spare with the same beat on every edge while the head waits,
  which changes no output. Sign-off's own proof of it stayed undecided.
- The unit test (``tests/top/run.sh``) now counts the loads of both port registers, which must equal the beats
  taken. It passes with 1,920 loads for 1,920 beats and fails on mutant 103 (5,074 loads).
- The side-by-side run of the old and new module is described in ``doc/spec.rst``.
- The trial's synthesized netlist (``1_2_yosys.v``) holds ``st_show`` and its 16 copies as 17 separate registers
  (review finding D6 in ``doc/design_review.rst``).

Next
----

- The ingress port paths are now the worst class. The fix that the floorplan allows is a capture register for
  each flit port bit in the north edge strip, so that the slice-row crossing is timed register to register, at one
  cycle of flit latency (26 to 27 cycles, within 28). The strips now hold buffers only.
- The show select wants more copies (one per eight port bits or so), each placed beside its multiplexers, or the
  multiplexer folded into the output buffer's place.

- The four worst slew pins of the trial (``wire19716``, ``place12543``, ``wire14419``, ``wire19944``) are each the
  only load of a net that crosses the north slice row, between y = 234 and 371 um. Each driver stands in the north
  strip and each load at the spine's north edge, and three of the four pairs stand 31 to 67 um apart in x, so the
  net takes an L of up to 200 um. Two of the drivers are small (the port input buffer ``input113``, a ``BUFx2``, and
  ``place9547``, a ``BUFx3``), and the other two are ``BUFx16f`` cells whose nets still reach 405 ps. Only these
  four nets were read. A straight crossing, with the spine-side buffer placed under its strip driver and the strip
  driver sized for the crossing, is the fix to try next.

Not run
-------

Detailed routing took 28 minutes, as in the reference. Every one of the 17 extracted setup misses is an ingress
port register (``port_slot``, ``port_offset``, ``port_data``), and the hold miss at FF is one scan path
(``u_ingress.g_entry[1].entry_data[164]`` ``SI``, -1.1 ps). The stage estimate of skew over both levels
(118.8 ps) counts each slice at its view's latency and is no flat figure. Sign-off's ``slack`` and ``electrical`` checks alone (``signoff run signoff/osu_top.toml --only
slack,electrical``, 3.5 minutes) gave on the trial::

    fail setup/func/SS: -0.1078 ns (at least 0), grad_offset[8] to u_ingress.port_slot[0]$_SDFF_PP0_/D; 17 of 28644 endpoints miss, by 0.9035 ns in all
    fail setup/func/TT: -0.037516 ns (at least 0), grad_offset[8] to u_ingress.port_slot[0]$_SDFF_PP0_/D; 8 of 28644 endpoints miss
    fail setup/func/FF: -0.004849 ns (at least 0), grad_offset[8] to u_ingress.port_slot[0]$_SDFF_PP0_/D; 1 of 28644 endpoints miss
    fail hold/func/FF: -0.001148 ns (at least 0), u_ingress.g_entry[1].entry_data[33]$_DFF_P_/QN to u_ingress.g_entry[1].entry_data[164]$_DFF_P_/SI; 1 of 28636 endpoints miss
    fail slew/func/SS: 190 pins over; worst wire19716/A 0.4263 ns (at most 0.32), place12543/A 0.4204 ns (at most 0.32)

Output setup passes at every corner, with ``ag_data`` no longer among the misses (-39.9 ps in the release). The
partial run is no sign-off. The full sign-off run, flat timing, the clock check and the other own checks were not
run on the trial.
