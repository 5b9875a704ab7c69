Shift constraints with free clock gates
=======================================

Both levels' ``shift.sdc`` held the ``scan_en`` port at 1 by case analysis. ``scan_en`` drives the ``SE`` pin of
every ``osu_icg`` (``ICGx1_ASAP7_75t_R``) as well as every scan flop. In the kit's Liberty the gate's ``CLK`` to
``GCLK`` arcs carry a ``when`` condition, and OpenSTA then passes no clock edge through a gate whose ``SE`` is held.
The port itself was held at 0 in the
functional mode and at 1 in shift, so it was timed in neither.

What read the constraints
-------------------------

We added a guard at the end of both shift SDCs, which stops the reading when a register has no clock edge, and
read the slice's floorplan netlist (scan flops swapped in) with the kit's SS Liberty. With the old case on the port
it stopped::

    Error: slice_shift_before.sdc, 46 shift: 3492 registers have no clock edge

out of 3,504 register clock pins. On the top's placed netlist of the same build, with the slice's slow view, it
stopped on 10,707 of 13,774 (the eight slices included). The flow reads only ``func.sdc``, but the hand-off timing script reads
``shift.sdc`` with the kit's Liberty and carried its own work-round for this.

Sign-off is different. Its timing sessions read their own copy of the SEQ Liberty, in which those arcs have no
``when``. In the slice's ``shift/SS`` session on the old constraints every one of the 3,504 register clock pins was
clocked (``sta.tsv`` of ``signoff run signoff/osu_slice.toml --only slack``), and the worst shift hold path ran
between two gated registers of ``u_adam``. So sign-off's shift mode already timed the gated registers, and what it
missed was ``scan_en`` itself.

Fix
---

The shift SDCs now hold the scan flops' ``SE`` pins at 1, and at the top also the slices' ``scan_en`` pins. The
port stays free, so it is timed into the clock gates' ``SE`` pins against the specification's 5 ns shift budget, and
every register has a clock edge with either Liberty. The guard stays. With the new constraints the guard passes on
both netlists, and the hand-off script's work-round is gone.

Results
-------

Slice, from the clean build of commit ``48c7ce4`` at the pinned eight threads (setup +3.4 ps, hold +7.9 ps, the
same as the build of ``c2e2d6a``). The old constraints ran as ``--only slack`` on the same database, the new ones
in the full run::

    SIGNOFF PASS osu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - slice, shift mode
     - ``scan_en`` held at the port
     - ``SE`` pins held
   * - endpoints at SS (setup, hold)
     - 7,411
     - 7,440
   * - ``scan_en`` into the 29 gates, setup at SS
     - not timed
     - +4,467.3 ps
   * - ``scan_en`` into the gates, hold at SS and FF
     - not timed
     - +228.1 ps, +126.0 ps
   * - worst setup at SS, hold at FF
     - +4,384.5 ps, +7.9 ps
     - +4,384.5 ps, +7.9 ps
   * - port skew at SS
     - not compared
     - 22.5 ps of 500 ps

Every other shift item of the slice was unchanged to the ps.

Not run
-------

The old constraints were not run through sign-off at the top.
