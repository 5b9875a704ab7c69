Chip integration notes
======================

Deggendorf-OSU is delivered as one hard block, ``osu_top``, of 560.196 x 373.680 um in ASAP7. It contains eight
copies of the hardened slice ``osu_slice`` in two rows around a spine that holds the top's own logic. Signals are
routed up to M7, and M8 and M9 carry only the supply mesh. The block has two clocks, ``clk`` (0.9375 ns) and
``pclk`` (10 ns), and two resets, ``rst_n`` and ``presetn``. The ports and registers are specified in
``doc/interface.rst``, which is binding. These notes give what the chip needs beyond it: where the pins are, what
the clock and supply must provide, and which figures are measured and which are estimates.

The block is not signed off. Sign-off leaves the top's ``slack`` and ``electrical`` checks open
(``signoff/pending``), and the slice passes. The figures below describe release 1.0, the clean build of commit
``977bc0f`` (``runs/release_1_0.rst``), except in Pins and Scan, which give the later build that each names.

Runs
----

Each figure names one of these runs in its ``run`` column, so that it can be found and replaced.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what was run
   * - ``signoff``
     - ``make signoff`` on a clean checkout of commit ``977bc0f`` (``runs/release_1_0.rst``), sign-off's report of
       each level
   * - ``clock-check``
     - ``make clock-check`` in that build
   * - ``handoff``
     - ``make handoff`` on that build, with the timing summaries and the pin list it writes (Hand-off views below)
   * - ``bumps``
     - ``signoff/osu_top.power.toml``, written by ``make top-bumps`` (``flow/osu_top/bumps.tcl``) from the placed
       top of the same outline

Pins
----

Every signal pin sits on the die's edge. The north and south data bits stand over or under the slice column that
holds their elements, so each bus spreads along most of its edge (``doc/floorplan.rst``, Ports). The control
ports of the two links and of the state streams sit together near the middle of their edge.

.. list-table::
   :header-rows: 1
   :widths: 12 40 9 8 31

   * - edge
     - ports
     - pins
     - layer
     - span (um)
   * - north
     - ``grad_data``, ``ag_data``
     - 512
     - M7
     - x = 119.8 to 440.5
   * - north
     - ``grad_offset``, ``grad_valid``, ``grad_credit``, ``grad_active``, ``ag_offset``, ``ag_valid``,
       ``ag_credit``, ``ag_active``
     - 54
     - M7
     - x = 275.3 to 306.1
   * - south
     - ``st_in_data``, ``st_out_data``
     - 1,024
     - M7
     - x = 38.8 to 523.4
   * - south
     - ``st_in_valid``, ``st_in_ready``, ``st_active``, ``st_out_valid``, ``st_out_ready``, ``st_out_offset``
     - 30
     - M7
     - x = 278.1 to 306.1
   * - south
     - ``clk``
     - 1
     - M7
     - x = 5.008
   * - west
     - ``apb_*``, ``pclk``, ``presetn``, ``rst_n``
     - 84
     - M6
     - y = 196.1 to 236.9
   * - east
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 91
     - M6
     - y = 136.7 to 236.9
   * - whole die
     - ``VDD``, ``VSS``
     - 2
     - M9
     - straps 1.6 um wide, 12.48 um pitch

The figures are read from the pins of the top's final DEF (``6_final.def``) in the clean build of commit
``48c7ce4``, finished again at commit ``5e90fbb``. The east edge holds ``scan_en`` and both ends of the 45 scan chains.

Clocks
------

``clk`` enters on M7 at the south edge, 5.008 um from the south-west corner, where the chip's clock spine is
expected to end. A buffered trunk and an H-tree inside the block drive the eight slice clock pins, and the top's
own registers are balanced to the registers inside the slices (``doc/clock.rst``). ``pclk`` enters on the west
edge at y = 173.328 um and drives only the register file. The two clocks are asynchronous.

The port budgets count from the mean clock arrival at the top's port registers. To balance the block against the
HBM controller and the link, the chip's tree should clock their interface registers at that arrival, taking the
``clk`` pin as a sink with the insertion delay below. Every arrival includes the SDC's ``BUFx4_ASAP7_75t_L`` on the
``clk`` pin, and the late arrivals include the 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 12 16

   * - figure (ps, from the ``clk`` pin)
     - SS
     - FF
     - kind
     - run
   * - port registers, mean of early and late arrival (the budgets' reference)
     - 510.1
     - 334.8
     - measured
     - ``signoff``
   * - port registers, furthest from that mean (limit 46.88, 5% of the period)
     - 15.3
     - 12.4
     - measured
     - ``signoff``
   * - the top's 12,519 ``clk`` register clock pins, late arrival
     - 525.6 to 573.4
     - 345.3 to 373.5
     - measured
     - ``handoff``
   * - the eight slice clock pins
     - 297.4 to 314.4
     - 214.4 to 229.4
     - measured
     - ``handoff``
   * - every register and SRAM clock pin of both levels (40,551), late arrival
     - 499.7 to 573.0
     - 340.2 to 390.9
     - measured, flat
     - ``clock-check``
   * - skew over both levels (limit 100)
     - 73.3
     - 50.7
     - measured, flat
     - ``clock-check``
   * - insertion over both levels from the slice's view, pin arrival plus its 174.8 to 224.3 ps
     - 472.2 to 573.4
     -
     - estimate
     - ``handoff``

Both levels together meet the insertion limit of 600 ps with 27.0 ps to spare at SS, and the skew limit of 100 ps
with 26.7 ps. The latest sink at SS is a register of the top's flit buffer (``u_ingress.g_entry[1]``), and at FF a
register inside ``u_slice_5``. The slices' SRAM clock pins take their load from the SRAM's typical-only view. ``pclk`` reaches its 394 port registers at a mean of 108.2 ps at SS
and 63.9 ps at FF, none of them more than 14.4 ps from that mean (``signoff``).

The chip's driver on ``clk`` replaces the SDC's ``BUFx4``, so a stronger driver brings every arrival above a little
earlier. We have not measured by how much.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both are active low, asserted
asynchronously and released through a three-stage synchronizer inside the block, so each clock must run for its
reset to be released. No order between them is required: either can be applied alone, and at power-up both are
applied together. After both, ``STATUS.CLK_RESET`` reads 1 until both domains are out of reset and falls about four
``pclk`` cycles later, and ``START`` is refused until then (``doc/config.rst``, Resets).

What each port does in and after reset is specified in ``doc/interface.rst`` (Ports, Resets, Link reset
handshake). In short:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - ports
     - in and after reset
   * - ``grad_credit``, ``ag_valid``, ``st_in_ready``, ``st_out_valid``
     - forced low from the fall of ``rst_n``, without a clock, and still low in the first cycle after it rises
   * - ``grad_active``, ``ag_active``, ``st_active``
     - low in reset and for 32 ``clk`` cycles after the domain leaves it, then rise together
   * - ``grad_credit`` after ``grad_active`` rises
     - 16 credits, one a cycle
   * - ``apb_pready``
     - low from the fall of ``presetn`` to the third ``pclk`` edge after it rises
   * - registers 0x010 to 0x03C
     - cleared by ``presetn``, kept through ``rst_n``

Both pins are constrained as asynchronous inputs: at most 937.5 ps from the pin to the synchronizers
(``set_max_delay -ignore_clock_latency``) and no hold or removal check. Recovery at the ``rst_n`` synchronizer
passes with 729.8 ps at SS (``signoff``). The nine flops of the three synchronizers are the only ones without a
scan twin and stay out of the scan chains.

Port budgets
------------

The budgets below are those of ``flow/osu_top/func.sdc`` and ``flow/osu_top/shift.sdc``, which
``signoff/osu_top.limits.toml`` holds them to. A budget counts from the mean arrival at the top's port registers
of the port's clock (``at_mean_arrival``), so an outside register clocked at that arrival may spend the input
budget up to the pin, and the outside path from the pin may take the output budget. Every input, ``clk`` and
``pclk`` included, is taken as driven by ``BUFx4_ASAP7_75t_L``, and every output drives 5 fF. Both modes carry 28
ps of setup and 8 ps of hold uncertainty and 5% derates.

.. list-table::
   :header-rows: 1
   :widths: 34 10 20 20 16

   * - ports
     - clock
     - input max / min (ps)
     - output max / min (ps)
     - mode
   * - ``grad_*``, ``ag_*``
     - ``clk``
     - 515 / 0
     - 470 / 0
     - func
   * - ``st_*``
     - ``clk``
     - 375 / 0
     - 375 / 0
     - func
   * - ``apb_*``
     - ``pclk``
     - 5,000 / 0
     - 5,000 / 0
     - func
   * - ``scan_en``, ``scan_in[42:0]``, ``scan_out[42:0]``
     - ``clk``
     - 100 / 0
     - 100 / 0
     - func, nominal
   * - ``scan_in[43]``, ``scan_out[43]``
     - ``pclk``
     - 100 / 0
     - 100 / 0
     - func, nominal
   * - every port but the clocks and resets
     - ``clk`` or ``pclk``
     - 5,000 / 0
     - 5,000 / 0
     - shift, both clocks at 10 ns
   * - ``rst_n``, ``presetn``
     -
     - 937.5 from the pin, no hold
     -
     - both

In this build two port budgets are not met in the func mode (``signoff``). Setup misses by 90.7 ps at SS from
``st_out_ready`` into the state-out port register (595 endpoints), so the HBM controller's ready has about 284 ps
rather than 375 ps. The ``ag_data`` outputs miss by 39.9 ps at SS (9 endpoints), so the link's receiver has about
430 ps rather than 470 ps. The link inputs miss by 2.6 ps at TT (``grad_offset[3]``, 14 endpoints) and meet the
budget at SS and FF. Hold is met on every port at every corner.

Supply
------

``VDD`` and ``VSS`` are the M9 straps of the top's mesh, 1.6 um wide at a pitch of 12.48 um, over M8 straps 2.0 um
wide at a pitch of 6.24 um (``flow/osu_top/pdn.tcl``). M7 straps (0.544 um, pitch 10.8 um) reach down into every slice's M6 grid. The chip's bump
map is not yet known, so sign-off feeds the mesh from assumed bump sites:

.. list-table::
   :header-rows: 1
   :widths: 44 40 16

   * - feed
     - figure
     - run
   * - bumps a rail
     - 77, in 11 columns of 7
     - ``bumps``
   * - bump pitch a rail, x and y
     - 49.92 um, every fourth M9 strap of the rail
     - ``bumps``
   * - ``VSS`` against ``VDD``
     - half a bump pitch off in y, on the nearest ``VSS`` strap in x
     - ``bumps``
   * - one bump
     - a 16 um pad feeding its M9 strap at five points 4 um apart, 385 points a rail
     - ``bumps``

A chip whose bumps stand further apart, or off the straps, will see more drop than below.

.. list-table::
   :header-rows: 1
   :widths: 44 20 16 20

   * - power and drop
     - figure
     - kind
     - run
   * - ``osu_top`` on the ``workload`` test (TT, 5,603 ns)
     - 286.7 mW
     - estimate
     - ``signoff``
   * - of which the eight slices
     - 255.3 mW (8 x 31.91, the slice's own run)
     - estimate
     - ``signoff``
   * - of which the top's own cells
     - 31.4 mW
     - measured
     - ``signoff``
   * - static drop in a slice (limit 1.0%)
     - 0.31% ``VDD``, 0.37% ``VSS``
     - estimate
     - ``signoff``
   * - static drop at the top, slices' current included (limit 1.5%)
     - 1.09% ``VDD`` (7.63 mV in ``u_slice_6``), 1.07% ``VSS``
     - estimate
     - ``signoff``

The static drop limit of 2.5% of 0.7 V is split 1.0% inside a slice and 1.5% at the top, and both levels meet
their share, so the two together stay under about 1.5%. Power is taken from a simulation without delays, so glitch power is left out, and every figure
that includes the SRAM banks rests on their typical-only view.

Scan
----

Every flop of both levels is an ``SDFHx1`` scan flop, except the nine of the reset synchronizers. Each chain runs
from ``scan_in[c]`` to ``scan_out[c]``. The chains of the slices pass through the top unchanged, and the Chains table
of ``doc/scan.rst`` gives every chain's clock, length and inversion.

Shift runs with ``scan_en`` high at 100 MHz on both clocks. ``scan_en`` also opens every clock gate through its
``SE`` pin. It must be held low in the functional mode. Sign-off's ``shift`` mode times the block at 10 ns. On the
top routed from commit ``48c7ce4`` and finished at commit ``5e90fbb`` (``runs/shift_constraints.rst``), the worst
shift setup is +7.6 ps at SS, from ``scan_en`` into ``u_slice_4/scan_en``. The top's ``scan_en`` net is a chain of
68 buffers to that slice, since the flow's constraints drop its setup into ``clk``, and the fill step's scan enable
ECO makes the cells on its slowest paths a Vt faster. ``scan_en`` into the top's 353 clock gates has
+1,159.8 ps, and shift hold is +17.0 ps at SS and +2.0 ps at FF. The top of that build has not been flushed in
simulation. The last flush of the top passed on all 45 chains (41,757 flops) of the edge register trial's routed
top, with the slice of release 1.0 (``make scan-check-top``, ``runs/top_strip_taps.rst``). No test patterns have
been generated and no fault coverage measured.

Registers
---------

The APB register file is in the ``pclk`` domain, at byte addresses 0x000 to 0x03C, with no wait states. Its map,
the step control and the reset values are in ``doc/interface.rst`` (Registers, Step control).

Hand-off views
--------------

``make handoff`` writes every view of both levels into ``build/handoff`` from the final databases
(``6_final.odb`` and its GDS, netlist and SPEF). ``HANDOFF_BUILD`` points it at another build, and nothing is
written outside its ``handoff`` folder. A view that cannot be written stops the target with a message that names
it, and so does a missing source, before anything is written. ``MANIFEST`` lists every file with its size,
sha256 and sources, and the sha256 of each level's database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file (for each level)
     - made from
   * - ``LEVEL.gds``, ``LEVEL.v``, ``LEVEL.spef``
     - copies of the flow's ``6_final`` files. The top's GDS holds the slice's.
   * - ``LEVEL_pg.v``
     - ``write_verilog -include_pwr_gnd`` on ``6_final.odb``, the same cells as ``LEVEL.v``
   * - ``LEVEL_pins.csv``
     - every pin shape of ``6_final.odb``, with its layer, centre and edge
   * - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on ``6_final.odb``
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model`` on ``6_final.odb`` with its SPEF, one corner a session
   * - ``sdc/LEVEL_MODE.sdc``
     - the level's own SDC of each mode, which sources sign-off's ``sdc.tcl``
   * - ``sdc/LEVEL_MODE_CORNER.sdc``
     - the same constraints as resolved in the timing session, port budgets with their reference pins
   * - ``timing/MODE/6_final_slow_*.rpt``, ``timing/MODE/6_final_fast_*.rpt``
     - setup at SS and hold at FF, one mode and corner a session, by the level's own report script with the SDC
       read as sign-off reads it
   * - ``kit/``
     - ``flow/kit/make_kit.tcl`` and the set-up it wrote in ``build/kit``, checked against a fresh run of it, so a
       build made before a change to the generator stops the hand-off

Limits of the views:

- The kit's extraction rules have one corner, so one SPEF a level serves SS, TT and FF. Sign-off notes the same.
- The slice's Liberty comes from its own abstract script and equals ``build/osu_slice/abstract``, the views the top
  was built with. It has no driver on ``clk``, but keeps ``BUFx4`` on the data inputs. The top's Liberty is read
  from a copy of its func SDC without any ``set_driving_cell``, since the chip drives the ports with its own cells.
  Both are written with ``scan_en`` free, as the flow reads the func SDC.
- On the top's ``clk`` pin, ``min_clock_tree_path`` is the slices' clock pins (269.4 ps rising at SS, without
  derate) and ``max_clock_tree_path`` the top's latest register (561.6 ps falling), since ``write_timing_model``
  leaves out the slices' own tree. The latest arrival over both levels is in the Clocks table above.
- In shift, OpenSTA with the kit's Liberty passes no clock edge through a gate whose ``SE`` is held at 1 (sign-off
  reads its own copy, without that condition). The shift SDCs therefore hold the scan flops' ``SE`` pins instead of
  ``scan_en`` and leave the gates free, and reading them fails if any register is left without a clock edge. At
  the top ``scan_en`` is timed into the slices' ``scan_en`` pins too, whose views carry its setup and hold.
- An empty ``*_electrical.rpt`` means no slew, capacitance or fanout violation.

On the build of ``runs/make_signoff.rst`` the target took 3.2 to 3.5 minutes in three runs, at three sessions of one
thread at a time, and wrote 355 MB.

Estimates and unchecked items
-----------------------------

These figures rest on the SRAM's typical-only view (``fakeram_256x64`` has one timing view, taken with 10% derates
each way at every corner) and are estimates:

- every slice path into or out of a bank, at SS and FF, and the slice's minimum period at the bank clock
- the slices' power with 2.0 mW for each bank (8 mW a slice), and so the block's power and both levels' IR drop
- the latest clock sinks, which are the bank clock pins

These were not checked:

- the block against the chip's own bump map, clock driver and floorplan
- electromigration, since the ASAP7 kit gives no current limits, and antennas, since it has no antenna rules
- flat timing in the shift mode. Flat timing and the clock check were run in the func mode only.
- capture in test, test patterns and fault coverage (``doc/scan.rst``, What is not checked)
- the share of the SRAM banks in a slice's power, which this run did not separate
- the pair of state-out port registers made after the release (``runs/top_st_port_pair.rst``), which changes the
  top's timing but not its ports, and has not been through sign-off's full run or the hand-off
