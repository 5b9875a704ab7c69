Slice layer RC: why the fit and the WNS pull apart
===================================================

``make rc-fit-slice`` fits one resistance and one capacitance a layer to the nets over 20 um of the routed slice,
and judges two things: each such net's stage delay within 10% of extraction, and the estimated WNS within 15 ps of
the extracted one. This record reads why a better fit moves the WNS away.

The runs
--------

All three read the routed slice of the SLVT recovery trial (``runs/slice_vt_recovery.rst``: ``6_final.odb`` and
the flow's ``6_final.spef``, after the Vt ECO, extracted setup +3.4 ps at SS). "Flow RC" is the committed
``flow/osu_slice/layer_rc_fit.tcl``, fitted on the build of ``runs/make_signoff.rst``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - run
     - flow RC
     - fitted on nets over 20 um (``make rc-fit-slice``)
     - fitted on nets over 3 um (probe)
   * - M2 R, C (ohm/um, fF/um)
     - 35.9, 0.119
     - 47.1, 0.177
     - 42.4, 0.150
   * - M3 R, C
     - 37.7, 0.160
     - 35.4, 0.150
     - 32.4, 0.145
   * - nets over 20 um, stage delay within 10%
     - 87.7%
     - 96.5%
     - 91.3%
   * - estimated setup WNS at SS
     - -2.6 ps (6.0 ps from extraction)
     - -24.9 ps (28.3 ps)
     - -11.8 ps (15.1 ps)

The probe is a copy of ``flow/checks/rc_fit.tcl`` with the sample's floor at 3 um instead of 20 um. On its own
sample of 11,321 nets over 3 um it reached 97.4% within 10% (95.8% with the flow's figures). The right column is
``make rc-fit-slice``'s own judgement of those figures on the 1,917 nets over 20 um, run with them as the base
figures.

Where the WNS goes
------------------

A second probe timed the estimate's worst path with the fitted figures of the 20 um fit, then read the SPEF and
timed the same path (``u_adam.u_mul_grad.y[26]`` into ``u_adam.u_add_moment.sum_1[20]``, 37 stages). Estimated,
it has -24.9 ps; extracted, +8.6 ps. The 33.5 ps is spread over every stage: each net's load is 0.1 to 1.8 fF
higher in the estimate (10.2 against 8.4 fF at ``clk``), and each stage 0.5 to 2 ps slower, on the launch clock,
the data path and the capture clock alike. Most of those nets are shorter than 20 um and not in the fit's sample.

The fit raises M2's capacitance by half because a long net's extracted capacitance also holds its pin access and
via stacks, which the estimate has no term for, and M2 carries the lengths that grow with a net's pin count. On a
short net the same figure overstates the wire. A wider sample (3 um) moves M2 back towards the flow's figure, but
not far enough for the WNS. With per-layer figures alone, the two criteria pull apart on this slice: the flow's
figures meet the WNS and miss the delays, the fitted ones the other way round.

Not done
--------

No fit with a per-pin or per-via capacitance was tried (the estimate has no such term). The committed layer
figures were not changed.
