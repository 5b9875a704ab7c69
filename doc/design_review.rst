Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases through it.
A second set of cases came from a later reading of the plan against the requirements. Each row gives the failing
case, its severity, the fix and the test or run that covers it. Test names are runs of the top testbench
(``tb/osu_tb.sv``, ``+test=NAME``) or Murphi models (``make model``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A stall of ``advance`` leaves a bank read uncaptured. The write buffer then drains into that bank, and read
       before write replaces ``rd_out`` with another row, so one element per slice is updated with the wrong state.
     - serious
     - Each bank has its own clock gate, opened only for an access. A bank whose read result is not yet captured
       gets no edge while ``advance`` is low. The bypass decision and data are registered with the read.
     - pipeline model; ``backpressure``
   * - R2
     - With the window at chunks 0 to 7, a legal flit of chunk 8 sent right after the last flit of chunk 0 is
       matched before slot 0 frees, dropped as outside the window, and the step hangs.
     - serious
     - Sender rule over every older chunk. The flit buffer is in order, and a flit of chunks ``B+8`` to ``B+15``
       waits at the head. Only chunks below ``B`` or at ``B+16`` and above are errors.
     - link model (straggler of the oldest chunk); ``reorder``, ``errors``
   * - R3
     - ``presetn`` alone clears the start toggle, and the ``clk`` side sees a start with cleared constants
       (every weight NaN). ``rst_n`` alone makes a false step-done.
     - serious
     - Start and status cross by request and acknowledge. Each reset is synchronized into the other domain, and a
       receiver makes no event while the other side is in reset and for the synchronizer depth after.
     - ``preset``, ``rst_mid``
   * - R4
     - ``rst_n`` alone flushes buffered flits without credit and then grants 16, so the sender holds 21 credits
       against 16 entries. ``st_in_ready`` stays high for up to three edges after ``rst_n`` falls.
     - serious
     - Link reset handshake on ``grad_active`` and ``ag_active``. Every handshake output is forced low from the
       first cycle of reset.
     - ``rst_mid``, ``credits``
   * - R5
     - A reset while ``advance`` is low gives the gated stages no edge, so stale elements leave after reset and
       overwrite HBM state.
     - serious
     - Every stage gate is enabled by ``advance`` or by reset.
     - ``rst_mid`` (egress stalled)
   * - R6
     - The kit's SRAM model ORs each write into the row, so slot reuse turns 1.0 rewritten with 2.0 into +Inf.
     - moderate
     - The project's own model of ``fakeram_256x64`` (overwrite, read before write, X when not enabled), used by
       every simulation and named as the macro's model in both sign-off configurations.
     - ``workload`` (sixteen chunks through eight slots)
   * - R7
     - The slice cell area left 0.087 um2 for each non-flop cell of an FP32 datapath, so both outlines were too
       small.
     - moderate
     - 0.106 um2 per non-flop cell until the first synthesis; the top reads the slice outline from its LEF.
     - first synthesis cell report; floorplan rule script

Second review
-------------

These cases were found by reading the plan and the requirements. Each held for the plan and was fixed in the
specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After ``rst_n`` alone the fabric still holds beat 300 of the step. ``st_in`` carries no offset, so a rerun
       of the step takes that beat as beat 0 and every element is updated with the state of the element 2,400
       places later, without an error.
     - serious
     - A third reset handshake output, ``st_active``, low in reset and for the round trip after. While it is low
       the fabric discards its stream and restarts at the first beat of the next step.
     - ``rst_mid`` (fabric model not reset)
   * - S2
     - The last elements of step ``t`` are held in the slices by missing all-gather credits when software starts
       step ``t+1``. The new constants reach the slices and the held elements finish with a mixture.
     - serious
     - A step is done only when its last state beat and all-gather flit have left the block. A new start, with its
       constant writes, is held until then.
     - ``early``
   * - S3
     - The link sends the first flit of step ``t+1`` while software is still writing registers. Its chunk is below
       the old ``B``, so it is dropped as an error, and the step hangs.
     - serious
     - While no step runs, flits are held in the buffer unchecked and uncredited. Checks begin once the start has
       loaded ``B``.
     - ``early``; link model (flits before the start)
   * - S4
     - A 5 ns ``rst_n`` pulse with a start taken but not yet acknowledged clears the ``clk`` side while the
       ``pclk`` side still holds the request, so the start is made twice. A 100 ns pulse loses it instead.
     - serious
     - After ``rst_n`` the ``clk`` side holds a not-ready level until it sees the request low. The ``pclk`` side
       cancels a pending start when it sees that level. So ``rst_n`` always cancels a pending start exactly once.
     - ``rst_pulse``
   * - S5
     - Even flits of a chunk before its odd flits read only banks 0 and 1 on alternate edges. A rule of "busy until
       captured" then refuses writes on the free edges too, the write buffer fills and throughput halves.
     - moderate
     - A bank is busy only while ``advance`` is low. When Adam stage 1 captures at the coming edge, a write may take
       that same edge, since read before write keeps the captured data intact.
     - ``collisions``; pipeline model

Review of the closure changes
-----------------------------

The changes made during closure (state-out buffer without a port register, SRAM clock drivers ahead of the slice's
tree, trunk wire rule, scan-out buffers, fixed thread count, fitted layer RC and stage margins) were given, with the
requirements and the plan, to a reviewer who had no part in them and saw no other project file. The change list it
read left out the all-gather term of the advance rule, the gather register's own valid logic and the reset gating of
``st_out_valid``, so three of its cases describe the change list rather than the design. They are kept with the
reason.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - If the gather register holds its valid bit while ``advance`` is low, the state-out buffer loads the same beat
       on every edge after a stop and overwrites its head.
     - serious as read, no fault in the design
     - None needed. The gather's valid bit is a plain register whose next value is ``moved`` and any
       ``out_valid`` (``doc/top.rst``), so it is high for one cycle per result whatever ``advance`` does.
     - ``backpressure``; the co-simulation of the old and new ``osu_egress`` with random stalls
       (``doc/spec.rst``, changes after the freeze)
   * - C2
     - Trunk 330 ps to the slice pins and the slice's latest register at 256 ps give 586 ps at the tree stage,
       14 ps under the 600 ps limit before routing and extraction.
     - serious
     - The budget in ``doc/clock.rst`` gives the trunk and the slice each a share with margin, from routed
       figures. The slice's tree figures already include the 5% late derate of the SDC.
     - ``make clock-check`` on the routed build
   * - C3
     - The advance rule shown has no all-gather term, so a missing credit would not stop dispatch.
     - moderate as read, no fault in the design
     - None needed. ``advance`` is the AND of the state-out rule and the all-gather rule (``doc/top.rst``).
     - ``credits``; ``backpressure``; link model
   * - C4
     - ``st_out_valid`` as a plain register offers a beat in the first cycle of reset.
     - moderate as read, no fault in the design
     - None needed. The port is the register ANDed with the synchronized reset, which asserts asynchronously.
     - ``rst_mid``; ``make reset-check``
   * - C5
     - A margin from the change of WNS hides paths that move a lot, such as a gate enable that looks safe with
       ideal clocks. The slice's zero margins come from a build with the old tree.
     - moderate
     - The margins are derived again from the build that carries the new tree and the fitted layer RC.
     - ``make margin-check`` on that build
   * - C6
     - Slice chains reach top ports unchanged, and a slice's last chain flop may also drive logic, so the port load
       meets logic the slice never timed.
     - moderate
     - None in the slice: the top's flow buffers every top port that a slice pin drives, and the slice's SDC loads
       its outputs. Sign-off's electrical check covers both levels.
     - sign-off ``electrical`` at both levels
   * - C7
     - Skew is shown only at SS. The trunk, the slices and the spine scale differently to FF.
     - moderate
     - Insertion and skew are measured at SS and FF by flat timing.
     - ``make clock-check``
   * - C8
     - The state-out data path now runs from the buffer registers through the read-pointer select and a 4:1
       multiplexer to pins across the south slice row, within 534.5 ps, and no figure shows it.
     - minor
     - The path is timed at every stage with the port budgets and reported in the run record.
     - stage timing reports; sign-off ``slack``
   * - C9
     - The top's route-to-extraction change (25 ps) exceeds the 15 ps correlation limit if that limit compares
       stage figures.
     - minor, no fault
     - None needed. The correlation compares the estimate and the extraction on one routed database.
     - ``make rc-fit-top``

Review of the spine feed and the state-out port pair
----------------------------------------------------

The spine's feed from the H-tree columns (``doc/clock.rst``) and the pair of state-out port registers that take
turns (``doc/spec.rst``, changes after the freeze) were given as a change list, with the requirements and the plan,
to a reviewer who had no part in them and saw no other project file. It also compared short and random sequences
of the port pair with a plain FIFO and found no difference at the port. The change list left out the ``pclk``
tree and the derates in the clock figures, so two of its cases describe the change list rather than the design.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The spine's taps take every register near a column that no gate drives, so an APB register would be
       clocked by ``clk``, or ``pclk`` would get no tree.
     - serious as read, no fault in the design
     - None needed. The taps take only ``clk`` sinks, and ``pclk`` gets a tree of its own (``-clk_nets``).
     - sign-off ``crossings`` and ``clocks``; ``make scan-check-top`` (the ``pclk`` chain)
   * - D2
     - With the 5% late derate on the whole path, 573.0 ps of insertion becomes 601.7 ps, over 600 ps.
     - moderate as read, no fault in the design
     - None needed. The clock check's figures are late arrivals with the SDC's derates already applied.
     - ``make clock-check``
   * - D3
     - A gate of 62 registers spread over 400 um splits once into two parts of 31, which both stop, so one gate
       copy drives leaves about 200 um apart from one column's tap.
     - minor
     - None made. The leaf split of ``clock_balance.tcl`` (40 um) still splits such a part below its gate, and
       clock skew passes. No check lists the span of each gate copy.
     - ``make clock-check`` (skew)
   * - D4
     - The clock figures come from a build without the port pair, which adds 554 registers to the spine.
     - as read, no fault shown
     - The top is built again with both changes.
     - the trial of the port pair (``runs/top_st_port_pair.rst``); the next clean ``make signoff``
   * - D5
     - Neither port register's gate opens in reset, so both keep their old beat or stay unknown after power-up.
     - minor
     - The data has no reset, as before the change. ``doc/interface.rst`` now says that the data carries no beat
       and is unknown after power-up while ``st_out_valid`` is low.
     - ``make reset-check`` (control outputs known after reset)
   * - D6
     - Synthesis could merge the 16 equal copies of the show select into one register driving 537 multiplexers.
     - as read, no fault shown
     - The copies are kept (``keep``), as the ``advance`` copies are.
     - the copy count in the trial's synthesized netlist (``runs/top_st_port_pair.rst``)

Review of the gradient edge registers
-------------------------------------

The edge registers in front of every gradient input, their place in the north strip and the placement, scan and
floorplan scripts around them were given with the requirements, the plan and the project's documents to a reviewer
who had no part in them. It ran the top bench, the reset run and unit co-simulations of the old and new ingress on
copies of the RTL, and OpenROAD probes on the release build's databases. It did not run the flow on the change. The
scripts changed while it read them, so some findings name a version that no longer stands.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The first placement script required each edge register's ``D`` net to be the port's, but the flow buffers
       the ports before global placement, so it stopped at the first register.
     - serious
     - ``place_edge.tcl`` walks back through buffers to the pin.
     - the placement of the trial (``runs/top_edge_registers.rst``)
   * - E2
     - Timing-driven placement keeps one or two repair buffers between the port buffer and the edge register.
       ``place_repair.tcl`` sent them back to the spine, so most gradient paths crossed the north slice row twice.
     - serious
     - ``place_repair.tcl`` moves every buffer on an edge register's path to the pin. The floorplan rule
       ``edge_registers`` requires every cell between a gradient pin and its register in the north strip. It
       failed on the trial's first placement (267 paths) and passed on the second.
     - ``make top-check``; ``make top-check-bad-strip``
   * - E3
     - The 281 edge registers raise the top's eleven ``clk`` chains to 1,214 flops, over 1,200.
     - serious
     - 45 scan ports and twelve ``clk`` chains of 1,113 flops at most (``doc/scan.rst``).
     - ``make scan-check-top``
   * - E4
     - On the free taps, with the clock crossing the north slice row, the strip registers could come after the
       600 ps insertion limit, and sign-off holds them within 46.9 ps of the mean arrival as port registers.
     - serious (estimate)
     - Measured on the trial's tree they came at 573.0 to 598.3 ps at SS, within the limit. Their leaves now aim
       30 ps ahead of the spine's target, because at FF they were late (E5), and ``doc/clock.rst`` describes it.
     - ``make clock-check``; sign-off ``clocks`` on the trial
   * - E5
     - Hold at the edge registers. The path from the pin is a buffer and a few micrometres, and the input's
       minimum delay is 0 from the mean arrival.
     - minor
     - Confirmed in the trial, worse than estimated: the strip's clock came up to 65 ps after the spine at FF,
       hold repair put ten buffers on ``grad_data[178]``, and its setup at SS fell to -18.7 ps. The strip's leaves
       now aim 30 ps early (E4).
     - the trial's tree and global-route reports
   * - E6
     - A flit sent without a credit into a full buffer is dropped one cycle later than before, so one whose head
       leaves in the offer cycle is now taken and credited instead of dropped.
     - minor
     - ``doc/interface.rst`` states by which edge the buffer is judged full. No bench case for the boundary was
       added.
     - none
   * - E7
     - The credit loop inside the block grows from 6 to 7 cycles, so 16 credits carry full rate only while the
       link returns a flit within 25 cycles of a credit. The reviewer's unit bench held full rate with up to 25
       cycles of added credit delay, and 26 before the change.
     - minor
     - The figure is stated in ``doc/interface.rst``. The credit count is unchanged.
     - none
   * - E8
     - The first ``edge_registers`` rule passed a register far from its pin, a missing register and the double
       crossing of E2.
     - minor
     - The rule counts one register per gradient input, each within 20 um of its pin in x, with its buffers in
       the strip. ``tests/cases/top_strip_bad.tcl`` breaks it on a copy of the placed top.
     - ``make top-check-bad-strip``
   * - E9
     - Comments said that ``link_late`` stands beside the edge registers, and that consecutive bits take the strip
       rows in turn. ``link_late`` stands in the spine, and the rows go by database order.
     - note
     - The comments are corrected.
     - none
   * - E10
     - Flit latency is now 27 of 28 cycles, so a register stage on the all-gather side would use the last cycle.
     - note
     - None needed now.
     - ``+test=latency``
   * - E11
     - The chain order was not described, and the edge group sits between the ungated and the gated flops, so a
       chain may enter and leave the strip through a channel, and one that ends inside the group puts its
       ``scan_out`` buffer in the strip.
     - note
     - ``doc/scan.rst`` describes the group. The chains are not cut at the group's ends.
     - ``make scan-check-top``

Review of the strip clock taps
------------------------------

The strip clock taps of the gradient edge registers and the crossing rule by row span (``doc/clock.rst``,
``runs/top_strip_taps.rst``) were given with the requirements, the plan, the flow scripts and the trial records to
a reviewer who had no part in them. It read sign-off's help and the SDC's mean arrival procedure, and ran no flow
and no probe. Figures in the failing cases are its estimates from the records.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Sign-off's port window is centred on the mean over the top's own registers, and the slices' registers are
       not part of it. The strip aimed 10 ps ahead of the slices' registers, before the target floor raised the
       spine's target, so the edge registers came 51 to 62 ps ahead of the spine's mean at the tree, outside the
       46.9 ps window.
     - serious
     - The strip's target is taken after the floor, ``TOP_CLOCK_STRIP_LEAD_PS`` (25 ps) ahead of the spine's
       target. On the ready pin trial's tree the edge registers came 26 to 37 ps ahead of the mean.
     - ``runs/top_ready_pin.rst`` (tree); sign-off ``clocks`` on its routed top
   * - T2
     - The lead is set at SS on the tree's estimate. The strip's path has about 250 um of clock wire that no spine
       path has, so it can drift against the spine after routing and at FF, as the free taps did (52.6 ps after
       the mean at SS and 69.7 ps at FF after extraction). One SS lead may not suit the window at every corner,
       hold at the pins at FF and the skew over both levels at once.
     - serious (estimate)
     - The strip trials are routed and the edge registers' offsets read at SS, TT and FF from sign-off's
       ``clocks`` check before the lead is changed again.
     - sign-off ``clocks`` and ``slack`` on the routed trials; ``make clock-check``
   * - T3
     - Hold on the crossing from the edge registers to the port registers is repaired at global route before the
       crossing rule routes those nets again with double spacing, which lowers their coupling and their minimum
       delay. No repair follows before detailed routing.
     - minor
     - Hold on ``u_ingress.port_*`` is read in the global-route stage report at FF and in sign-off's hold check.
       With the strip moved to the spine (T1) the launch no longer leads the capture by the old gap.
     - ``make top-stage-timing`` at global route; sign-off ``slack`` on the routed trials
   * - T4
     - The plan spoke of the gaps between the north slices, but ``cts.tcl`` also counts the die edges, so a group
       nearest an edge would get a riser beside the outer slice, where there are no rows. The wide-leaf split can
       add a buffer level to some strip leaves, and the strip adds about 34 SLVT buffers to the trunk's.
     - note
     - No group has been nearest a die edge on any placement so far (three strip taps). The wide-leaf split and
       the strip's padding order are as in the scripts.
     - none
   * - T5
     - E4 and E5 and the edge register record still describe the 30 ps lead against the spine's target.
     - note
     - They describe that trial, which used that lead. ``doc/clock.rst`` gives the present lead and reference.
     - none
