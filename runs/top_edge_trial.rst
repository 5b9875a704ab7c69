Top trial: port buffers in the edge strips
==========================================

The routed top of the second pass (``runs/top_route2.rst``, run 12) failed sign-off's slew check on 935 pins, nearly
all on port nets. Each north or south port pin drove its whole crossing to a buffer in the spine, and each output
buffer in the spine drove its pin across the slice row. The worst was ``input435/A`` at 659 ps on
``st_in_data[121]``. A port net is never repaired, since its driver is the port, so no repair stage could mend these.

The trial keeps rows in the north and south edge strips and moves every north and south port's buffer to the strip
row beside its pin after global placement (``flow/osu_top/rows.tcl``, ``place_repair.tcl``). Repair then sizes and
repeats the long nets behind the buffers. The routing bands now close M2 and M3 over the channels only. The first
trial was built from the synthesized netlist of run 12 (same RTL, same slice views) to global route with ``make
top-grt NUM_CORES=3`` in a work folder of its own, with the flow of commit ``7fb673f`` (its RTL change came later).
It was not routed further.

First attempts
--------------

- Leaving the placement blockages in place and marking the strips as an exclusive region of the port buffers made
  ``check_placement`` crash (``vector::_M_range_check``, a row index out of range). Without the region, the
  blockages are removed after global placement.
- The global placer had left 1,292 spine cells (80 flops among them) over the blocked strips. With the blockages
  gone, legalization put 53 flops and 101 inverters into the strip rows, up to 130 um from their logic, and the
  floorplan check failed (``spine_only``). ``place_repair.tcl`` now moves them to the spine's edge first.
- The clock step's leaf split was first repeated on the new leaves (three rounds, 443 splits). The tree's skew at SS
  rose to 154 ps and setup to -95.0 ps at the tree. The split now runs once, at the widest gap between a leaf's
  registers. A second trial from the same placement with the old split at the middle register gave 158.3 ps of skew
  and -94.9 ps, against 133.1 ps and -88.5 ps with the gap.

Results
-------

Setup at SS and hold at FF, read by ``top-stage-timing`` at each stage. Slew violations are those of the flow's
electrical report at global route (estimated parasitics), which counted 115 on run 12 where sign-off later found
935 on the extracted top.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - figure
     - run 12
     - trial
   * - placement setup WNS
     - +16.7 ps
     - -19.9 ps (``st_in_valid``), TNS -154.4 ps
   * - clock tree setup WNS, TNS
     - -47.3 ps, -1,678 ps
     - -88.5 ps, -2,771 ps
   * - clock tree insertion, skew (both levels, SS)
     - 541.6 to 657.3 ps, 115.7 ps
     - 535.6 to 668.7 ps, 133.1 ps
   * - global route setup WNS, TNS
     - -78.7 ps, -1,689 ps
     - -100.3 ps, -2,379 ps
   * - global route hold WNS (FF)
     - -24.9 ps
     - +4.6 ps
   * - slew violations at global route, SS (worst)
     - 115 (``input435/A``, 550 ps)
     - 20 (``place12319/A``, 402 ps)
   * - hold buffers added at global route
     - 934
     - 546
   * - overflow, usage
     - 0, 13.51%
     - 0, 12.84%

The worst setup paths in both runs run from ``st_in_valid`` into the state-in counters (``u_window.in_left``):
19 of the 33 and 36 failing endpoints that the reports list. The trial's path from its port::

         375.0  965.1 v input external delay
     1    2.9   17.0    4.9  970.0 v st_in_valid (in)
     1    3.6   10.6   21.0  991.1 v wire13377/Y (BUFx16f_ASAP7_75t_SL)
     1   40.2   18.9   25.3 1016.4 v wire13636/Y (BUFx16f_ASAP7_75t_SL)
     1   11.5   35.1  177.6 1193.9 v wire8849/Y (BUFx16f_ASAP7_75t_SL)

That class is a logic-depth matter, not a wiring one: after the take's fan-out buffers the path still held four
gates of the reset and step-start logic. ``rtl/osu_window.v`` now folds reset and step start into both next states
(``doc/spec.rst``, changes after the freeze). Synthesized alone and timed without wires at SS, the worst path from
``st_in_valid`` has 319.5 ps of slack instead of 263.7 ps.

Third trial: all three changes
------------------------------

A third trial ran at commit ``7fb673f`` from synthesis (so with the state-in change) to global route, with ``make
top-grt NUM_CORES=3`` in a work folder of its own, on the same slice views as run 12.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - figure
     - run 12
     - third trial
   * - placement setup WNS
     - +16.7 ps
     - +17.1 ps
   * - clock tree setup WNS, TNS
     - -47.3 ps, -1,678 ps
     - -48.7 ps, -1,772 ps
   * - clock tree insertion, skew (both levels, SS)
     - 541.6 to 657.3 ps, 115.7 ps
     - 535.6 to 640.6 ps, 105.0 ps
   * - global route setup WNS, TNS
     - -78.7 ps, -1,689 ps
     - -75.3 ps, -321 ps
   * - global route hold WNS (FF)
     - -24.9 ps
     - +3.2 ps
   * - global route insertion, skew (both levels, SS)
     - 578.9 to 737.7 ps, 158.8 ps
     - 597.8 to 736.4 ps, 138.6 ps
   * - slew violations at global route, SS (worst)
     - 115 (``input435/A``, 550 ps)
     - 26 (``place12004/A``, 436 ps)
   * - overflow, usage
     - 0, 13.51%
     - 0, 12.76%

No ``u_window.in_left`` endpoint fails any more. The report lists 12 failing endpoints: eight ``u_ingress.port_slot``
and one ``port_offset`` from ``grad_offset[7]`` (worst -35.8 ps), and three from ``st_out_ready`` into the
state-out port's clock gate and ``u_egress.advance_copy``. The worst::

     1    2.6   42.7   37.4  469.0 ^ u_ingress.u_dispatch_icg.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                29.1    7.1  686.2 ^ u_ingress.dispatch_grad[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                      375.0 1061.2 ^ input external delay
     1    3.0   17.8    5.6 1066.7 ^ st_out_ready (in)
     1    6.0   11.0   19.5 1086.2 ^ wire9018/Y (BUFx16f_ASAP7_75t_SL)
     3   36.1   17.8   26.1 1112.3 ^ wire17895/Y (BUFx16f_ASAP7_75t_SL)
     2    3.5   23.9  104.9 1217.2 ^ _43696_/Y (OR2x6_ASAP7_75t_SL)
     1    4.4   31.8   31.0 1248.2 ^ _43698_/Y (OA21x2_ASAP7_75t_SL)
                32.4    2.5 1250.7 ^ u_egress.u_st_port_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                34.1    3.8 1271.6 ^ u_egress.u_st_port_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
                      -68.2 1175.4   library setup time
                             -75.3   slack (VIOLATED)

The clock gate is clocked 352 ps before the port budget's reference register, and its enable still comes from
``st_out_ready``. This is the structure that ``osu_window`` had on the state-in side before its first change.

Not run
-------

Detailed routing, extraction and sign-off of the trials were not run, and neither were the flat timing and clock
checks. The slew figures above are the flow's estimates, which undercounted run 12's by a factor of eight.
